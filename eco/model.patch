--- a/model/README.rst
+++ b/model/README.rst
@@ -24,7 +24,7 @@
    * - ``munia_decoder_model``
      - branch metrics with the erasure weight, add-compare-select, best state, traceback and the released nibbles
    * - ``munia_registers``
-     - the register fields that the path reads, written by address as in the register map
+     - the register fields that the path reads, ``ID`` and ``IRQ_ENABLE``, written by address as in the register map
    * - ``munia_trellis_encoder``
      - far-end transmitter: feedforward encoder of the subset label and PAM-32 mapper
    * - ``munia_channel``
@@ -51,8 +51,11 @@
      - the coefficient word as the memories hold it; a software write takes effect from the pair's next pass
    * - ``released_count(pair)``, ``pop_released(pair)``
      - decoded nibbles ``{u, v[2:0]}`` in the order they enter the pair's output FIFO
-   * - ``erased(pair)``, ``release_event(pair)``, ``led_sync(pair)``
-     - erasure flag, timed release at the last update, and the link indication
+   * - ``erased(pair)``, ``release_event(pair)``, ``onset_event(pair)``, ``led_sync(pair)``
+     - erasure flag, timed release and erasure onset at the last update, and the link indication
+   * - ``irq_status``, ``clear_irq(data)``, ``irq()``
+     - ``IRQ_STATUS`` bits 3:0 and 9:6 as the passes set them, a write of ones that clears them, and ``irq`` with
+       the enables of the last ``configure``; the engine reset keeps them, so a bench clears them at a chip reset
 
 ``munia_engine_model.pass`` takes the erased flag as an argument, for a bench that drives the engine's ``erased``
 input itself. ``history_word(pair, word)`` gives the history word that the pair's next pass reads, and
@@ -100,5 +103,6 @@
 ``make model-test`` builds ``tests/munia_model_selftest.sv`` in Verilator and in the simulator. It checks that coded
 data through an ideal channel with the FFE at 1.0 decodes back to the data sent, that the trained channels above
 decode without error, that an impulse burst on one pair erases that pair alone, freezes its LMS and clears by
-hysteresis, and that the erasure rules follow a hand-worked sequence. The same run with ``+bad_parity`` flips one bit
-of the far end's parity polynomial ``h0`` and must end in ``BENCH FAIL``, which the target requires.
+hysteresis with one onset, and that the erasure rules and onsets follow a hand-worked sequence. The same run with
+``+bad_parity`` flips one bit of the far end's parity polynomial ``h0`` and must end in ``BENCH FAIL``, which the
+target requires.
--- a/model/munia_erasure_model.svh
+++ b/model/munia_erasure_model.svh
@@ -10,6 +10,8 @@
   bit [15:0] count [4];
   bit released [4];            // the last update of the pair was a timed release
   int releases [4];
+  bit onset [4];               // the last update of the pair set its flag
+  int onsets [4];
 
   function new();
     regs = new();
@@ -31,6 +33,8 @@
       count[p] = 0;
       released[p] = 0;
       releases[p] = 0;
+      onset[p] = 0;
+      onsets[p] = 0;
     end
   endfunction
 
@@ -54,6 +58,7 @@
 
     // flag
     released[pair] = 0;
+    onset[pair] = 0;
     if (erased[pair]) begin
       if (sum[pair] < int'(regs.erase_lo)) begin
         erased[pair] = 0;
@@ -73,6 +78,8 @@
       if (!held_off[pair] && sum[pair] > int'(regs.erase_hi)) begin
         erased[pair] = 1;
         count[pair] = 1;
+        onset[pair] = 1;
+        onsets[pair] = onsets[pair] + 1;
       end
     end
     return erased[pair];
--- a/model/munia_model.svh
+++ b/model/munia_model.svh
@@ -3,12 +3,14 @@
   munia_engine_model engine;
   munia_erasure_model erasure;
   munia_decoder_model decoder;
+  bit [9:0] irq_status;        // IRQ_STATUS bits of the path: 3:0 timed releases, 9:6 erasure onsets
 
   function new(int lane_count = 4);
     regs = new();
     engine = new(lane_count);
     erasure = new();
     decoder = new();
+    irq_status = 0;
   endfunction
 
   function void configure(munia_registers settings);
@@ -19,6 +21,7 @@
   endfunction
 
   // ENGINE RESET: soft reset, end of BIST or chip reset, followed by the sweep
+  // The flags clear without an onset, and the interrupt bits keep their values.
   function void reset();
     engine.reset();
     erasure.reset();
@@ -31,6 +34,10 @@
     result = engine.pass(pair, sample, level, erasure.erased[pair]);
     result.erased = erasure.update(pair, int'(result.e));
     decoder.update(pair, int'(result.y), result.erased);
+    if (erasure.released[pair])
+      irq_status[pair] = 1;
+    if (erasure.onset[pair])
+      irq_status[6 + pair] = 1;
     return result;
   endfunction
 
@@ -54,6 +61,19 @@
     return erasure.released[pair];
   endfunction
 
+  function bit onset_event(int pair);
+    return erasure.onset[pair];
+  endfunction
+
+  // IRQ_STATUS write; a chip reset clears as a write of all ones
+  function void clear_irq(bit [31:0] data);
+    irq_status = irq_status & ~data[9:0];
+  endfunction
+
+  function bit irq();
+    return |(irq_status & regs.irq_enable);
+  endfunction
+
   function bit erased(int pair);
     return erasure.erased[pair];
   endfunction
--- a/model/munia_model_pkg.sv
+++ b/model/munia_model_pkg.sv
@@ -1,5 +1,8 @@
 package munia_model_pkg;
 
+  // IDENTIFICATION
+  localparam bit [31:0] CHIP_ID = 32'h4D52_0002;
+
   // RESULT OF ONE PASS
   typedef struct packed {
     bit signed [15:0] y;        // equalized sample
--- a/model/munia_registers.svh
+++ b/model/munia_registers.svh
@@ -12,6 +12,7 @@
   bit [21:0] erase_lo;
   bit [15:0] erase_max;
   bit [3:0]  erase_weight;
+  bit [9:0]  irq_enable;
 
   function new();
     set_reset_values();
@@ -26,6 +27,7 @@
     write(7'h07, 32'h0008_0000);
     write(7'h08, 32'h0000_0000);
     write(7'h09, 32'h0000_0004);
+    write(7'h0C, 32'h0000_0000);
   endfunction
 
   // same addresses and fields as the register map
@@ -51,6 +53,7 @@
       7'h07: erase_lo = data[21:0];
       7'h08: erase_max = data[15:0];
       7'h09: erase_weight = data[3:0];
+      7'h0C: irq_enable = data[9:0];
       default: ;
     endcase
   endfunction
@@ -59,6 +62,7 @@
     bit [31:0] data;
     data = 0;
     case (address)
+      7'h00: data = CHIP_ID;
       7'h02: data = {25'd0, dfe_en, ec_en, ffe_en, pair_en};
       7'h03: data = {20'd0, mu_dfe, mu_ec, mu_ffe};
       7'h04: data = {24'd0, slicer_mode[3], slicer_mode[2], slicer_mode[1], slicer_mode[0]};
@@ -67,6 +71,7 @@
       7'h07: data = {10'd0, erase_lo};
       7'h08: data = {16'd0, erase_max};
       7'h09: data = {28'd0, erase_weight};
+      7'h0C: data = {22'd0, irq_enable};
       default: ;
     endcase
     return data;
@@ -77,6 +82,7 @@
     other = new();
     for (int address = 2; address <= 9; address++)
       other.write(7'(address), read(7'(address)));
+    other.write(7'h0C, read(7'h0C));
     return other;
   endfunction
 endclass
--- a/model/tests/munia_model_selftest.sv
+++ b/model/tests/munia_model_selftest.sv
@@ -174,6 +174,7 @@
     model.configure(regs);
     for (int n = 0; n < 200; n++)
       void'(symbol_all(0, 0));
+    model.clear_irq(32'hFFFF_FFFF);
 
     channel[2].add_burst(channel[2].symbol_index, 40, 4000);
     cleared_at = -1;
@@ -198,6 +199,14 @@
              erased_symbols[2], erased_symbols[0], erased_symbols[1], erased_symbols[3]);
     if (erased_symbols[2] < 40 || erased_symbols[0] + erased_symbols[1] + erased_symbols[3] != 0 || cleared_at < 0)
       fail("impulse noise: the burst did not erase pair 2 alone, or the flag never cleared");
+    if (model.irq_status != 10'h100)
+      fail($sformatf("impulse noise: IRQ_STATUS %03h, expected the onset bit of pair 2 alone", model.irq_status));
+    model.clear_irq(32'h0000_00FF);
+    if (model.irq_status != 10'h100)
+      fail("impulse noise: a write of ones to bits 7:0 cleared the onset bit of pair 2");
+    model.clear_irq(32'h0000_0100);
+    if (model.irq_status != 0)
+      fail("impulse noise: the onset bit of pair 2 stays set after a write of 1");
     else begin
       for (int n = 0; n < 200; n++)
         void'(symbol_all(0, 0));
@@ -224,9 +233,10 @@
     for (int i = 1; i <= 150; i++) begin
       flag = erasure.update(1, (i <= 40) ? 250 : 0);
       expected = i >= 10 && i <= 59;
-      if (flag != expected || erasure.released[1] != (i == 60) || erasure.held_off[1] != (i >= 60 && i <= 102))
-        fail($sformatf("erasure, limited burst symbol %0d: erased %0b released %0b held off %0b, sum %0d", i, flag,
-                       erasure.released[1], erasure.held_off[1], erasure.sum[1]));
+      if (flag != expected || erasure.released[1] != (i == 60) || erasure.held_off[1] != (i >= 60 && i <= 102) ||
+          erasure.onset[1] != (i == 10))
+        fail($sformatf("erasure, limited burst symbol %0d: erased %0b released %0b held off %0b onset %0b, sum %0d", i,
+                       flag, erasure.released[1], erasure.held_off[1], erasure.onset[1], erasure.sum[1]));
       if (erasure.sum[1] != erasure.window_sum(1))
         fail($sformatf("erasure, symbol %0d: sum %0d is not the window's %0d", i, erasure.sum[1],
                        erasure.window_sum(1)));
@@ -238,14 +248,31 @@
     for (int i = 1; i <= 100; i++) begin
       flag = erasure.update(1, (i <= 10) ? 250 : 0);
       expected = i >= 10 && i <= 72;
-      if (flag != expected || erasure.released[1])
-        fail($sformatf("erasure, unlimited burst symbol %0d: erased %0b released %0b, sum %0d", i, flag,
-                       erasure.released[1], erasure.sum[1]));
+      if (flag != expected || erasure.released[1] || erasure.onset[1] != (i == 10))
+        fail($sformatf("erasure, unlimited burst symbol %0d: erased %0b released %0b onset %0b, sum %0d", i, flag,
+                       erasure.released[1], erasure.onset[1], erasure.sum[1]));
     end
-    if (erasure.releases[1] != 1 || erasure.releases[0] != 0)
-      fail($sformatf("erasure: %0d releases on pair 1 and %0d on pair 0, expected 1 and 0", erasure.releases[1],
-                     erasure.releases[0]));
-    $display("erasure rules: hysteresis, length limit and hold-off checked over 350 symbols");
+    if (erasure.releases[1] != 1 || erasure.releases[0] != 0 || erasure.onsets[1] != 2 || erasure.onsets[0] != 0)
+      fail($sformatf("erasure: %0d releases and %0d onsets on pair 1, %0d and %0d on pair 0, expected 1, 2, 0 and 0",
+                     erasure.releases[1], erasure.onsets[1], erasure.releases[0], erasure.onsets[0]));
+
+    // ERASE_HI at 0 and ERASE_LO above any sum: the flag is set and cleared at alternate symbols, and the engine
+    // reset's clear is no onset while the first update after it is one
+    regs.write(7'h06, 32'd0);
+    regs.write(7'h07, 32'h003F_FFFF);
+    erasure.configure(regs);
+    for (int i = 1; i <= 7; i++) begin
+      flag = erasure.update(3, 10);
+      if (flag != i[0] || erasure.onset[3] != i[0])
+        fail($sformatf("erasure, alternating flag symbol %0d: erased %0b onset %0b", i, flag, erasure.onset[3]));
+    end
+    erasure.reset();
+    if (erasure.erased[3] || erasure.onset[3] || erasure.onsets[3] != 0)
+      fail("erasure: the engine reset left a flag or an onset");
+    flag = erasure.update(3, 10);
+    if (!flag || !erasure.onset[3])
+      fail("erasure: the first update after the engine reset set no onset");
+    $display("erasure rules: hysteresis, length limit, hold-off and onsets checked over 358 symbols");
   endtask
 
   initial begin
