--- a/rtl/afe_receiver.sv
+++ b/rtl/afe_receiver.sv
@@ -11,7 +11,8 @@
     output logic [55:0] smp_data,
     input  logic [3:0]  smp_pop,
     output logic        framing_error,
-    output logic [3:0]  sample_drop
+    output logic [3:0]  sample_drop,
+    input  logic        test_mode       // assertions only
 );
 
     // FALLING-EDGE CAPTURE
@@ -98,7 +99,8 @@
         .rd_clear (eng_clear),
         .rd_en    (1'b1),
         .rd_data  (fifo_data),
-        .rd_empty (fifo_empty)
+        .rd_empty (fifo_empty),
+        .test_mode (test_mode)
     );
 
     // Framing errors cross as a toggle. The toggle is reset with the write side, so a change seen during the
--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -11,7 +11,8 @@
     input  logic             rd_clear,
     input  logic             rd_en,
     output logic [WIDTH-1:0] rd_data,
-    output logic             rd_empty
+    output logic             rd_empty,
+    input  logic             test_mode      // assertions only
 );
 
     // WRITE SIDE
@@ -89,7 +90,8 @@
     end
 
     // ASSERTIONS
-    write_not_full: assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
+    // In test mode the engine reset holds the read side while the write side runs, so a full FIFO refuses writes.
+    write_not_full: assert property (@(posedge wr_clk) disable iff (!wr_rst_n || test_mode)
         wr_en |-> !wr_full);
 
     write_gray_one_bit: assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
--- a/rtl/erasure_detector.sv
+++ b/rtl/erasure_detector.sv
@@ -270,8 +270,9 @@
         return total;
     endfunction
 
+    // In test mode the SRAMs are bypassed and their capture registers hold any value, so no sum is checked.
     always_ff @(posedge clk) begin
-        if (!eng_clear && stage_q[5]) begin
+        if (!eng_clear && !test_mode && stage_q[5]) begin
             window_sum_matches: assert ({1'b0, sum_q[pair]} == shadow_sum(pair, address_q[5:0], fill_q[pair]));
         end
     end
--- a/rtl/filter_engine.sv
+++ b/rtl/filter_engine.sv
@@ -186,8 +186,18 @@
     logic [LANES-1:0]       write_lane;
     logic [23:0]            software_data;
     logic                   sweep_reference;
+    logic [3:0]             sweep_ref_q;
 
-    assign sweep_reference = index == {1'b0, ffe_ref};
+    // The sweep takes FFE_REF once, in the cycle before its first word, and holds it for all 96 words.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sweep_ref_q <= 4'd0;
+        end else if (!sweep_write) begin
+            sweep_ref_q <= ffe_ref;
+        end
+    end
+
+    assign sweep_reference = index == {1'b0, sweep_ref_q};
 
     for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
         localparam int OPERAND_WIDTH = (lane == 0) ? 14 : 6;
--- a/rtl/framer_receiver.sv
+++ b/rtl/framer_receiver.sv
@@ -12,7 +12,8 @@
     output logic [23:0] sym_level,
     input  logic [3:0]  sym_take,
     output logic [3:0]  sym_missing,
-    output logic [3:0]  sym_dropped
+    output logic [3:0]  sym_dropped,
+    input  logic        test_mode       // assertions only
 );
 
     // CAPTURE
@@ -48,7 +49,8 @@
         .rd_clear (eng_clear),
         .rd_en    (1'b1),
         .rd_data  (fifo_data),
-        .rd_empty (fifo_empty)
+        .rd_empty (fifo_empty),
+        .test_mode (test_mode)
     );
 
     // READ STAGE
--- a/rtl/munia_core.sv
+++ b/rtl/munia_core.sv
@@ -136,7 +136,8 @@
         .smp_data      (smp_data),
         .smp_pop       (smp_pop),
         .framing_error (framing_error),
-        .sample_drop   (sample_drop)
+        .sample_drop   (sample_drop),
+        .test_mode     (test_mode)
     );
 
     framer_receiver u_fr (
@@ -152,7 +153,8 @@
         .sym_level   (sym_level),
         .sym_take    (sym_take),
         .sym_missing (sym_missing),
-        .sym_dropped (sym_dropped)
+        .sym_dropped (sym_dropped),
+        .test_mode   (test_mode)
     );
 
     // FILTER ENGINE
