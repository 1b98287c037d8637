diff -ruN a/rtl/mte_hub_regs.sv b/rtl/mte_hub_regs.sv
--- a/rtl/mte_hub_regs.sv	2026-12-25 17:54:51.423874380 +0000
+++ b/rtl/mte_hub_regs.sv	2026-12-25 17:54:54.048820761 +0000
@@ -20,6 +20,7 @@
   input  logic [7:0]        channel_enable,
   input  logic              trig_fail,
   input  logic              trig_repeat,
+  input  logic              core_busy,
   output logic              total_write,
   output logic [3:0]        total_region,
   output logic              region_enable_write,
@@ -78,7 +79,7 @@
     .core_payload ({core_write, core_addr, write_data}),
     .core_done    (core_done),
     .core_rdata   (read_data),
-    .core_busy    (1'b0)
+    .core_busy    (core_busy)
   );
 
   assign total_table = {total, 32'd0};
diff -ruN a/rtl/mte_top.sv b/rtl/mte_top.sv
--- a/rtl/mte_top.sv	2026-12-25 17:54:51.423798527 +0000
+++ b/rtl/mte_top.sv	2026-12-25 17:54:54.049045602 +0000
@@ -87,7 +87,11 @@
   );
 
   // the channels sweep their count RAMs for 64 cycles after a core reset, so the
-  // replay port stays closed for that time instead of filling the stages
+  // replay port stays closed for that time instead of filling the stages. The
+  // hub's register crossing refuses requests for the same time: a ring reset
+  // whose pin falls before the core reset's pin rises has cleared the ring side
+  // by then, so a request from before both resets is answered with the error
+  // flag and has no effect
   always_ff @(posedge clk) begin
     if (!core_rst_sync_n) begin
       sweep_left <= 7'd64;
@@ -418,6 +422,7 @@
     .channel_enable       (channel_enable),
     .trig_fail            (trig_fail),
     .trig_repeat          (trig_repeat),
+    .core_busy            (!replay_open),
     .total_write          (total_write),
     .total_region         (total_region),
     .region_enable_write  (region_enable_write),
