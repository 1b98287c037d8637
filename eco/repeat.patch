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
