--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -76,7 +76,7 @@
     localparam logic [6:0] ADDR_COUNT3       = 7'h14;
     localparam logic [6:0] ADDR_AFE_ERRORS   = 7'h15;
 
-    localparam logic [31:0] ID_VALUE = 32'h4D52_0001;
+    localparam logic [31:0] ID_VALUE = 32'h4D52_0002;
 
     logic write;
 
@@ -93,7 +93,7 @@
     logic [21:0] erase_lo_q;
     logic [15:0] erase_max_q;
     logic [3:0]  erase_weight_q;
-    logic [5:0]  irq_enable_q;
+    logic [9:0]  irq_enable_q;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -107,7 +107,7 @@
             erase_lo_q     <= 22'h08_0000;
             erase_max_q    <= 16'd0;
             erase_weight_q <= 4'h4;
-            irq_enable_q   <= 6'd0;
+            irq_enable_q   <= 10'd0;
         end else begin
             bist_start_q <= write && req_addr == ADDR_CTRL && req_wdata[1];
             if (write) begin
@@ -121,7 +121,7 @@
                     ADDR_ERASE_LO:     erase_lo_q     <= req_wdata[21:0];
                     ADDR_ERASE_MAX:    erase_max_q    <= req_wdata[15:0];
                     ADDR_ERASE_WEIGHT: erase_weight_q <= req_wdata[3:0];
-                    ADDR_IRQ_ENABLE:   irq_enable_q   <= req_wdata[5:0];
+                    ADDR_IRQ_ENABLE:   irq_enable_q   <= req_wdata[9:0];
                     default: begin
                     end
                 endcase
@@ -241,23 +241,27 @@
     end
 
     // INTERRUPT
-    // An event in the cycle of a write-one-to-clear stays set.
+    // An event in the cycle of a write-one-to-clear stays set. The engine reset clears the erased flags, which is no
+    // onset; a flag set again after it is one.
     logic       bist_done_q;
-    logic [5:0] irq_events;
-    logic [5:0] irq_status_q;
-    logic [5:0] irq_clear;
+    logic [3:0] erased_q;                   // erased flags of the previous cycle
+    logic [9:0] irq_events;
+    logic [9:0] irq_status_q;
+    logic [9:0] irq_clear;
     logic       irq_q;
 
-    assign irq_events = {|sample_drop | |sym_dropped, bist_done & ~bist_done_q, release_pulse};
-    assign irq_clear  = (write && req_addr == ADDR_IRQ_STATUS) ? req_wdata[5:0] : 6'd0;
+    assign irq_events = {erased & ~erased_q, |sample_drop | |sym_dropped, bist_done & ~bist_done_q, release_pulse};
+    assign irq_clear  = (write && req_addr == ADDR_IRQ_STATUS) ? req_wdata[9:0] : 10'd0;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             bist_done_q  <= 1'b0;
-            irq_status_q <= 6'd0;
+            erased_q     <= 4'd0;
+            irq_status_q <= 10'd0;
             irq_q        <= 1'b0;
         end else begin
             bist_done_q  <= bist_done;
+            erased_q     <= erased;
             irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
             irq_q        <= |(irq_status_q & irq_enable_q);
         end
@@ -297,8 +301,8 @@
             ADDR_ERASE_MAX:    read_data = {16'd0, erase_max_q};
             ADDR_ERASE_WEIGHT: read_data = {28'd0, erase_weight_q};
             ADDR_STATUS:       read_data = status_word;
-            ADDR_IRQ_STATUS:   read_data = {26'd0, irq_status_q};
-            ADDR_IRQ_ENABLE:   read_data = {26'd0, irq_enable_q};
+            ADDR_IRQ_STATUS:   read_data = {22'd0, irq_status_q};
+            ADDR_IRQ_ENABLE:   read_data = {22'd0, irq_enable_q};
             ADDR_BIST_RESULT:  read_data = {23'd0, bist_result};
             ADDR_COEF_ADDR:    read_data = {17'd0, coef_lane_q, 2'd0, coef_pair_q, 3'd0, coef_word_q};
             ADDR_COEF_DATA:    read_data = {8'd0, coef_rdata_q};
