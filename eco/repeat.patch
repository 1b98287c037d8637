--- a/rtl/mte_hub_regs.sv
+++ b/rtl/mte_hub_regs.sv
@@ -19,6 +19,7 @@
   input  logic [14:0]       region_enable,
   input  logic [7:0]        channel_enable,
   input  logic              trig_fail,
+  input  logic              trig_repeat,
   output logic              total_write,
   output logic [3:0]        total_region,
   output logic              region_enable_write,
@@ -96,7 +97,7 @@
       case (core_addr)
         ADDR_REGION_ENABLE:  read_data <= {17'd0, region_enable};
         ADDR_CHANNEL_ENABLE: read_data <= {24'd0, channel_enable};
-        ADDR_FAIL:           read_data <= {31'd0, trig_fail};
+        ADDR_FAIL:           read_data <= {30'd0, trig_repeat, trig_fail};
         default:             read_data <= total_table[core_addr[3:0]];
       endcase
     end
--- a/rtl/mte_stop.sv
+++ b/rtl/mte_stop.sv
@@ -12,12 +12,14 @@
   output logic [14:0]       region_enable,
   output logic [7:0]        channel_enable,
   output logic [7:0]        trig_hit,
-  output logic              trig_fail
+  output logic              trig_fail,
+  output logic              trig_repeat
 );
 
   logic [7:0][14:0] regions;
   logic [7:0]       hit;
   logic             clear;
+  logic             next_fail;
 
   // enabled region in any lane of an enabled channel
   always_comb begin
@@ -29,6 +31,7 @@
 
   // a hit on its way keeps trig_fail set against a clear
   assign clear = fail_write && write_data[0] && hit == 8'd0;
+  assign next_fail = trig_hit != 8'd0 || (trig_fail && !clear);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -36,6 +39,7 @@
       channel_enable <= '1;
       trig_hit       <= '0;
       trig_fail      <= 1'b0;
+      trig_repeat    <= 1'b0;
     end else begin
       if (region_enable_write) begin
         region_enable <= write_data[14:0];
@@ -49,6 +53,9 @@
       end else if (clear) begin
         trig_fail <= 1'b0;
       end
+
+      // a hit while trig_fail is set; cleared with trig_fail, never alone
+      trig_repeat <= next_fail && (trig_repeat || (trig_hit != 8'd0 && trig_fail));
     end
   end
 
--- a/rtl/mte_top.sv
+++ b/rtl/mte_top.sv
@@ -65,6 +65,7 @@
   logic                region_enable_write;
   logic                channel_enable_write;
   logic                fail_write;
+  logic                trig_repeat;
   logic [31:0]         write_data;
 
   assign scan_out[17:16] = 2'b00;
@@ -416,6 +417,7 @@
     .region_enable        (region_enable),
     .channel_enable       (channel_enable),
     .trig_fail            (trig_fail),
+    .trig_repeat          (trig_repeat),
     .total_write          (total_write),
     .total_region         (total_region),
     .region_enable_write  (region_enable_write),
@@ -448,7 +450,8 @@
     .region_enable        (region_enable),
     .channel_enable       (channel_enable),
     .trig_hit             (trig_hit),
-    .trig_fail            (trig_fail)
+    .trig_fail            (trig_fail),
+    .trig_repeat          (trig_repeat)
   );
 
 endmodule
--- a/tests/xprop/mte_top_xprop_tb.sv
+++ b/tests/xprop/mte_top_xprop_tb.sv
@@ -90,6 +90,10 @@
   int errors = 0;
   int hits = 0;
   int answered = 0;
+  int fail_reads = 0;
+
+  // in a netlist scan_out carries the chains, whose flip-flops have no reset
+  bit netlist = $test$plusargs("netlist");
 
   always @(posedge clk) begin
     if (core_rst_n === 1'b0 && core_since < 0) core_since <= 0;
@@ -114,7 +118,7 @@
       check_known("replay_ready", !$isunknown(replay_ready), $sformatf("%b", replay_ready));
       check_known("trig_hit", !$isunknown(trig_hit), $sformatf("%b", trig_hit));
       check_known("trig_fail", !$isunknown(trig_fail), $sformatf("%b", trig_fail));
-      check_known("scan_out", !$isunknown(scan_out), $sformatf("%b", scan_out));
+      if (!netlist) check_known("scan_out", !$isunknown(scan_out), $sformatf("%b", scan_out));
       if (!$isunknown(trig_hit)) hits += $countones(trig_hit);
     end
   end
@@ -155,6 +159,12 @@
         error = ring_rsp_error;
         rdata = ring_rsp_rdata;
         answered++;
+
+        // REPEAT and trig_fail, bits 1 and 0 of FAIL
+        if (!write && target == HUB && addr == ADDR_FAIL) begin
+          fail_reads++;
+          check_known("FAIL", !$isunknown(ring_rsp_rdata[1:0]), $sformatf("%b", ring_rsp_rdata[1:0]));
+        end
         return;
       end
       @(negedge ring_clk);
@@ -248,12 +258,26 @@
     // power-up from an unknown state; the design's assertions mean nothing before the resets
     $assertoff(0, dut);
     #(20ns);
-    fork
-      core_reset();
-      ring_reset();
-    join
+    if ($test$plusargs("ring_first")) begin
+
+      // the power-up order of the integration notes: the ring domain is in
+      // reset before the core reset ends
+      fork
+        ring_reset();
+        begin
+          #(8 * RING_PERIOD);
+          core_reset();
+        end
+      join
+    end else begin
+      fork
+        core_reset();
+        ring_reset();
+      join
+    end
     core_cycles(100);
     $asserton(0, dut);
+    read_value(HUB, ADDR_FAIL, value);
 
     // masks of the replaying channels, and the hub's registers
     foreach (PLAYED[index]) load_masks(PLAYED[index]);
@@ -279,16 +303,18 @@
     // a core reset alone, then traffic again
     core_reset();
     core_cycles(150);
+    read_value(HUB, ADDR_FAIL, value);
     fork
       play_records(PLAYED[0], 3);
       play_records(PLAYED[1], 3);
       read_value(HUB, ADDR_TOTAL + 14'd1, value);
     join
     core_cycles(60);
+    read_value(HUB, ADDR_FAIL, value);
 
-    $display("xprop: %0d core cycles and %0d ring cycles checked, %0d trigger hits, %0d host answers, %0d unknown, %0d errors",
-             core_checked, ring_checked, hits, answered, unknown, errors);
-    if (unknown != 0 || errors != 0 || hits == 0 || core_checked == 0 || ring_checked == 0)
+    $display("xprop: %0d core cycles and %0d ring cycles checked, %0d trigger hits, %0d host answers, %0d FAIL reads, %0d unknown, %0d errors",
+             core_checked, ring_checked, hits, answered, fail_reads, unknown, errors);
+    if (unknown != 0 || errors != 0 || hits == 0 || core_checked == 0 || ring_checked == 0 || fail_reads < 4)
       $error("xprop: mte_top failed");
     else
       $display("xprop: passed");
