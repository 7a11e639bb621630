--- a/tb/README.rst
+++ b/tb/README.rst
@@ -158,6 +158,16 @@
      - DR-05, DR-13
      - 81,809
      - 0.52
+   * - ``test=onset``
+     - ``ERASE_HI`` at 0 and ``ERASE_LO`` above any window sum, so that every pair is marked at alternate updates:
+       ``ID``; the onset bits set by the first update after the chip reset, a soft reset and a BIST run, while the
+       clears of the flags by the soft reset and the run set none and leave ``irq`` still; ``irq`` from each enable
+       of bits 9:6 alone and not from those of bits 5:0; write-one-to-clear bit by bit; per pair in locked traffic,
+       writes of 1 two and one cycles before an onset, in its cycle and one after (below); the chip reset clearing
+       bits 9:6 of ``IRQ_STATUS`` and ``IRQ_ENABLE``
+     - \-
+     - 140,095
+     - 1.19
 
 The runs take about 14 seconds together in Verilator and 10 in the simulator. ``make bench`` runs them in Verilator and in the simulator, where the
 random-start runs draw the state of ``munia_core`` word by word (Verilator fills each memory with one drawn word).
@@ -179,6 +189,16 @@
 eighth edge of the first read that finds ``COEF_CMD`` idle must therefore come 182 to 196 cycles after the write's
 48th edge (190 in this run), and a schedule one slot out of place misses that window by 24 cycles.
 
+A write of 1 to an onset bit is placed in the onset's own cycle from what ``irq`` shows. With ``ERASE_HI`` at 0 and
+``ERASE_LO`` above any sum, each pair in locked traffic has an onset every 192 cycles. With the pair's bit alone
+enabled, ``irq`` rises two cycles after an onset whose bit was clear, and falls two cycles after the write that
+clears it. A write whose 48th edge comes a quarter cycle after a ``clk`` edge always acts the same number of cycles
+after it, so one write half-way between two onsets gives that latency (``irq`` falls at the fourth ``clk`` edge after
+the 48th edge in this run), and the next rise gives the onsets' cycles. Four writes of 1 follow, each with the bit
+set, two and one cycles before the onset's cycle, in it and one after. The first two make ``irq`` fall and rise again
+exactly when predicted, the last makes it fall, and the one in the onset's cycle must leave ``irq`` high and the bit
+set, so that the case is met and confirmed on both sides for every pair.
+
 ``test_mode`` is raised twice, each time with the engine idle and no SPI frame in flight. In ``test=bist`` it
 disables every macro for 200 cycles of the march, whose writes of 1 are therefore lost, so the reads of the next
 element fail and ``bist_fail`` rises. In ``test=fifo`` the framer bus is captured on ``clk`` and its write side is
@@ -296,9 +316,10 @@
 - DR-03: BIST with a stuck ``A_DOUT`` bit needs a forced fault inside the macro, which this bench may not reach.
   ``bist_fail`` rises only for macros that missed the writes of a stretch of the march in ``test_mode``, and all
   nine fail together.
-- Outcomes that need one exact cycle inside the chip: a clear-on-write or an ``IRQ_STATUS`` write in the cycle of
-  its event, a symbol reaching its place in the cycle of a take, a coefficient write during the pair's own pass.
-  Only the completion of a coefficient read is found to its cycle.
+- Outcomes that need one exact cycle inside the chip: a clear-on-write or an ``IRQ_STATUS`` write to bits 5:0 in the
+  cycle of its event, an erasure onset in the cycle in which the engine reset begins, a symbol reaching its place in
+  the cycle of a take, a coefficient write during the pair's own pass. Only the completion of a coefficient read and
+  a write of 1 to an onset bit in the onset's cycle are found to their cycle.
 - The burst of three samples met a slot in none of the four pairs in ``test=fifo``, so the case with three samples
   kept ran only in its plan.
 - Pairs 0 and 3 run alone after a reset (``test=spi``), pairs 1 and 2 only in step with another pair, so a
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -16,6 +16,7 @@
     "+test=bist",
     "+test=bist_slots",
     "+test=random_start +verilator+rand+reset+2",
-    "+test=slip"
+    "+test=slip",
+    "+test=onset"
   ]
 }
--- a/tb/gate/reset_x_tb.sv
+++ b/tb/gate/reset_x_tb.sv
@@ -72,11 +72,11 @@
         // register access, then the engine out of reset with its sweep and idle slots
         phase = "register access";
         spi_read(7'h00, id_word);
-        if (id_word !== 32'h4D520001) begin
+        if (id_word !== 32'h4D520002) begin
             $display("reset x: ID reads %h", id_word);
             unknown_count++;
         end
-        spi_write(7'h0C, 32'h3F);
+        spi_write(7'h0C, 32'h3FF);
         spi_write(7'h01, 32'h0);
         phase = "engine running";
         repeat (1000) @(posedge clk);
--- a/tb/munia_tb.sv
+++ b/tb/munia_tb.sv
@@ -281,6 +281,8 @@
         regs.write(address, value);
         if (address == REG_IRQ_ENABLE)
             irq_enable = value;
+        if (address == REG_IRQ_STATUS)
+            model.clear_irq(value);
     endtask
 
     task automatic reg_read(logic [6:0] address, output logic [31:0] value);
@@ -644,8 +646,8 @@
     task automatic check_irq(string what);
         logic [31:0] value;
         reg_read(REG_IRQ_STATUS, value);
-        if (irq !== |(value & irq_enable & 32'h3F))
-            fail($sformatf("%s: irq is %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", what, irq, value, irq_enable));
+        if (irq !== |(value & irq_enable & 32'h3FF))
+            fail($sformatf("%s: irq is %b with IRQ_STATUS %03h and IRQ_ENABLE %03h", what, irq, value, irq_enable));
     endtask
 
     // CHIP RESET at a given length, with the outputs at their reset values while it lasts
@@ -664,6 +666,7 @@
         rst_n = 1;
         regs.set_reset_values();
         irq_enable = 0;
+        model.clear_irq(32'hFFFF_FFFF);
         for (int p = 0; p < 4; p++) begin
             missing_expected[p] = 0;
             dropped_expected[p] = 0;
@@ -854,6 +857,7 @@
             "bist_slots":   run_bist_slots();
             "random_start": run_random_start();
             "slip":         run_slip();
+            "onset":        run_onset();
             default:        fail($sformatf("unknown run %s", test_name));
         endcase
         finish_run();
--- a/tb/munia_tb_runs.svh
+++ b/tb/munia_tb_runs.svh
@@ -330,7 +330,7 @@
         power_up();
 
         // reset values
-        reg_expect(REG_ID, 32'h4D52_0001, 32'hFFFF_FFFF, "spi: ID");
+        reg_expect(REG_ID, 32'h4D52_0002, 32'hFFFF_FFFF, "spi: ID");
         reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "spi: CTRL after reset");
         reg_expect(REG_ADAPT, 32'h0F, 32'hFFFF_FFFF, "spi: ADAPT after reset");
         reg_expect(REG_MU, 32'h888, 32'hFFFF_FFFF, "spi: MU after reset");
@@ -362,7 +362,7 @@
         fields[REG_ERASE_LO] = 32'h3F_FFFF;
         fields[REG_ERASE_MAX] = 32'hFFFF;
         fields[REG_ERASE_WEIGHT] = 32'hF;
-        fields[REG_IRQ_ENABLE] = 32'h3F;
+        fields[REG_IRQ_ENABLE] = 32'h3FF;
         fields[REG_COEF_ADDR] = 32'h731F;
         fields[REG_COEF_DATA] = 32'h0;      // reads the last completed coefficient read
         for (logic [6:0] address = REG_ADAPT; address <= REG_COEF_DATA; address++) begin
@@ -374,7 +374,7 @@
             reg_expect(address, 32'hA5A5_A5A5 & fields[address], 32'hFFFF_FFFF, "spi: field pattern");
         end
         u_spi.write(REG_ID, 32'h0);
-        reg_expect(REG_ID, 32'h4D52_0001, 32'hFFFF_FFFF, "spi: ID after a write");
+        reg_expect(REG_ID, 32'h4D52_0002, 32'hFFFF_FFFF, "spi: ID after a write");
 
         // edges after the 48th, and edges with spi_cs_n high, change nothing
         u_spi.frame({1'b0, REG_ERASE_MAX, 8'h00, 32'h0000_1234}, 53, value);
@@ -389,7 +389,7 @@
         u_spi.write(7'h40, 32'hFFFF_FFFF);
         reg_expect(7'h40, 0, 32'hFFFF_FFFF, "spi: unlisted address after a write");
         reg_expect(REG_ADAPT, 32'h25, 32'hFFFF_FFFF, "spi: ADAPT after a write elsewhere");
-        u_spi.write(REG_IRQ_ENABLE, 32'h3F);
+        u_spi.write(REG_IRQ_ENABLE, 32'h3FF);
         reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "spi: IRQ_STATUS with every source enabled");
         if (irq !== 1'b0)
             fail("spi: irq high with no status bit set");
@@ -534,7 +534,7 @@
         clk_stopped = 0;
         u_dd.restart();
         #(200.0);
-        reg_expect(REG_ID, 32'h4D52_0001, 32'hFFFF_FFFF, "spi: ID after clk runs again");
+        reg_expect(REG_ID, 32'h4D52_0002, 32'hFFFF_FFFF, "spi: ID after clk runs again");
 
         // the AFE FIFO filled while clk is stopped, twice, with the FIFO's pointers one word apart between the two
         stopped_clock_words("spi: eight AFE words with clk stopped");
@@ -964,7 +964,7 @@
         // the engine stays in reset, so these are discarded; the first frame may start 100 ns after the reset
         edge_transfers_push($realtime);
         #(100.0);
-        reg_expect(REG_ID, 32'h4D52_0001, 32'hFFFF_FFFF, "resets: ID in the first frame after the chip reset");
+        reg_expect(REG_ID, 32'h4D52_0002, 32'hFFFF_FFFF, "resets: ID in the first frame after the chip reset");
         reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "resets: CTRL after the chip reset");
         reg_expect(REG_MU, 32'h888, 32'hFFFF_FFFF, "resets: MU after the chip reset");
         regs.write(REG_ADAPT, 32'h7F);
@@ -1027,7 +1027,7 @@
             fail("resets: spi_miso high after a read was cut");
         if (value[31:28] !== 4'b0100)
             fail($sformatf("resets: ID's first data bits %b before the cut", value[31:28]));
-        reg_expect(REG_ID, 32'h4D52_0001, 32'hFFFF_FFFF, "resets: ID in the first frame after a cut read");
+        reg_expect(REG_ID, 32'h4D52_0002, 32'hFFFF_FFFF, "resets: ID in the first frame after a cut read");
     endtask
 
     // ALL RESETS TOGETHER at their minimum length: from the random start, and in traffic with a frame in flight
@@ -1051,7 +1051,7 @@
         u_dd.restart();
         edge_transfers_push($realtime);
         #(100.0);
-        reg_expect(REG_ID, 32'h4D52_0001, 32'hFFFF_FFFF, "reset_all: ID in the first frame allowed");
+        reg_expect(REG_ID, 32'h4D52_0002, 32'hFFFF_FFFF, "reset_all: ID in the first frame allowed");
         u_dd.checking = 1;
         reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "reset_all: CTRL after the random start");
         reg_expect(REG_STATUS, 0, 32'hFFFF_F7FF, "reset_all: STATUS after the random start");
@@ -1269,3 +1269,290 @@
         if (kind != 2)
             wait_cycles(200);
     endtask
+
+    // CHANGES OF irq, seen at each falling clk edge with the count of the rising edge before
+    longint irq_change_cycle [$];
+    logic   irq_change_value [$];
+    logic   irq_seen = 1'b0;
+    int     write_latency = -1;        // cycles from the 48th edge of an IRQ_STATUS write to the fall of irq
+
+    always @(negedge clk)
+        if (irq !== irq_seen) begin
+            irq_change_cycle.push_back(cycle);
+            irq_change_value.push_back(irq);
+            irq_seen = irq;
+        end
+
+    function automatic void irq_changes_clear();
+        irq_change_cycle.delete();
+        irq_change_value.delete();
+    endfunction
+
+    function automatic string irq_changes_text();
+        string text;
+        text = "";
+        foreach (irq_change_cycle[k])
+            text = {text, $sformatf(" %s at %0d", irq_change_value[k] ? "rise" : "fall", irq_change_cycle[k])};
+        return (text == "") ? " none" : text;
+    endfunction
+
+    // ERASURE ONSETS
+    // ERASE_HI at 0 and ERASE_LO above any window sum mark a pair at one update and clear it at the next, so every
+    // pair has an onset at every other pass. The onset bits and their enables, write-one-to-clear, a write of 1 in
+    // the cycle of an onset, the first update after the chip reset, a soft reset and a BIST run, which keep the bits
+    // and whose clears of the flags are no onsets, and the chip reset.
+    task automatic run_onset();
+        logic [3:0] clear_pairs;
+        watchdog_cycles = 200000;
+        for (int p = 0; p < 4; p++)
+            benign_channel(p);
+        regs.write(REG_ADAPT, 32'h7F);
+        regs.write(REG_MU, 32'h444);
+        regs.write(REG_ERASE_HI, 0);
+        regs.write(REG_ERASE_LO, 32'h3F_FFFF);
+        power_up();
+        reg_expect(REG_ID, 32'h4D52_0002, 32'hFFFF_FFFF, "onset: ID");
+        reg_expect(REG_ID, regs.read(REG_ID), 32'hFFFF_FFFF, "onset: ID of the model");
+        reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "onset: IRQ_STATUS after the chip reset");
+        reg_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "onset: IRQ_ENABLE after the chip reset");
+        write_settings();
+        start_engine();
+
+        // the first update after the engine reset marks every pair, and no bit is enabled
+        onset_round("onset: first update after the chip reset", 4'hF);
+        reg_expect(REG_IRQ_STATUS, 32'h3C0, 32'h3FF, "onset: four onset bits");
+        if (irq !== 1'b0)
+            fail("onset: irq high with no bit enabled");
+
+        // each enable alone raises irq, the enables of bits 5:0 do not
+        for (int p = 0; p < 4; p++) begin
+            reg_write(REG_IRQ_ENABLE, 32'h40 << p);
+            if (irq !== 1'b1)
+                fail($sformatf("onset: irq low with the onset bit of pair %0d set and enabled", p));
+            check_irq($sformatf("onset: enable of pair %0d alone", p));
+        end
+        reg_write(REG_IRQ_ENABLE, 32'h3F);
+        if (irq !== 1'b0)
+            fail("onset: irq high with bits 5:0 enabled and only bits 9:6 set");
+
+        // write-one-to-clear, bit by bit
+        reg_write(REG_IRQ_ENABLE, 32'h3C0);
+        reg_expect(REG_IRQ_ENABLE, 32'h3C0, 32'hFFFF_FFFF, "onset: IRQ_ENABLE");
+        onset_clear(32'h0, 32'h3C0, "onset: a write of 0");
+        onset_clear(32'h3F, 32'h3C0, "onset: ones to bits 5:0");
+        onset_clear(32'h40, 32'h380, "onset: a one to bit 6");
+        onset_clear(32'hFFFF_FEBF, 32'h100, "onset: ones to all but bits 8 and 6");
+        onset_clear(32'h100, 32'h0, "onset: a one to bit 8");
+        if (irq !== 1'b0)
+            fail("onset: irq high after every bit was cleared");
+
+        // a write of 1 in the cycle of an onset, pair by pair, in locked traffic
+        fork
+            traffic(1000, 4'hF, 1);
+            begin
+                for (int p = 0; p < 4; p++)
+                    onset_sweep(p);
+                wait_cycles(400);
+                traffic_stop = 1;
+            end
+        join
+        drain();
+        check_counts("onset: locked traffic");
+        check_status("onset: locked traffic");
+        check_coefficients("onset: locked traffic");
+        reg_expect(REG_IRQ_STATUS, 32'h3C0, 32'h3FF, "onset: every pair's bit after the writes");
+        reg_write(REG_IRQ_STATUS, 32'h3C0);
+        onset_expect("onset: every bit cleared");
+
+        // every pair erased, bits 7:6 set and 9:8 clear: the soft reset keeps the bits, and its clear of the flags
+        // is no onset
+        clear_pairs = 0;
+        for (int p = 0; p < 4; p++)
+            clear_pairs[p] = !model.erased(p);
+        if (clear_pairs != 0)
+            onset_round("onset: pairs marked after the locked traffic", clear_pairs);
+        traffic(1, 4'hF, 0);
+        onset_round("onset: every pair marked before the soft reset", 4'hF);
+        drain();
+        reg_write(REG_IRQ_ENABLE, 32'h300);
+        reg_write(REG_IRQ_STATUS, 32'h300);
+        reg_expect(REG_STATUS, 32'hF, 32'hF, "onset: every pair erased before the soft reset");
+        onset_expect("onset: before the soft reset");
+        irq_changes_clear();
+        soft_reset();
+        wait_cycles(100);
+        reg_expect(REG_STATUS, 0, 32'hF, "onset: flags after the soft reset");
+        reg_expect(REG_IRQ_STATUS, 32'h0C0, 32'h3C0, "onset: bits after the soft reset");
+        start_engine();
+        wait_cycles(300);
+        reg_expect(REG_IRQ_STATUS, 32'h0C0, 32'h3C0, "onset: bits after the sweep, before the first update");
+        if (irq_change_cycle.size() != 0)
+            fail($sformatf("onset: irq changed at cycle %0d in the soft reset", irq_change_cycle[0]));
+        onset_round("onset: first update after the soft reset", 4'hF);
+        if (irq !== 1'b1)
+            fail("onset: irq low after the onsets of the first update after the soft reset");
+
+        // a BIST run holds the engine reset, with bits 9:8 set and 7:6 clear this time, and the first update after
+        // the run is an onset
+        drain();
+        reg_write(REG_IRQ_ENABLE, 32'h0C0);
+        reg_write(REG_IRQ_STATUS, 32'h0D0);
+        reg_expect(REG_STATUS, 32'hF, 32'hF, "onset: every pair erased before the BIST run");
+        onset_expect("onset: before the BIST run");
+        irq_changes_clear();
+        bist_run("onset: BIST with every pair erased", -1);
+        reg_expect(REG_IRQ_STATUS, 32'h310, 32'h3F0, "onset: bits after the BIST run");
+        if (irq_change_cycle.size() != 0)
+            fail($sformatf("onset: irq changed at cycle %0d in the BIST run", irq_change_cycle[0]));
+        wait_cycles(300);
+        onset_round("onset: first update after the BIST run", 4'hF);
+        if (irq !== 1'b1)
+            fail("onset: irq low after the onsets of the first update after the BIST run");
+
+        // the chip reset clears bits 9:6 of both registers
+        reg_write(REG_IRQ_ENABLE, 32'h3C0);
+        reg_expect(REG_IRQ_STATUS, 32'h3D0, 32'h3FF, "onset: before the chip reset");
+        reg_expect(REG_IRQ_ENABLE, 32'h3C0, 32'hFFFF_FFFF, "onset: before the chip reset");
+        if (irq !== 1'b1)
+            fail("onset: irq low before the chip reset");
+        drain();
+        check_counts("onset: the end");
+        chip_reset(200.0);
+        reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "onset: IRQ_STATUS after the second chip reset");
+        reg_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "onset: IRQ_ENABLE after the second chip reset");
+        reg_expect(REG_ID, 32'h4D52_0002, 32'hFFFF_FFFF, "onset: ID after the second chip reset");
+        if (irq !== 1'b0)
+            fail("onset: irq high after the second chip reset");
+    endtask
+
+    // one round of the pairs, each pass setting its pair's flag; the bits against the model at a quiet point
+    task automatic onset_round(string what, logic [3:0] pairs);
+        traffic(1, pairs, 0);
+        wait_cycles(300);
+        for (int p = 0; p < 4; p++)
+            if (pairs[p] && !model.onset_event(p))
+                fail($sformatf("%s: pass %0d of pair %0d set no flag, the scenario is wrong", what, passes[p] - 1, p));
+        onset_expect(what);
+        check_status(what);
+    endtask
+
+    task automatic onset_expect(string what);
+        reg_expect(REG_IRQ_STATUS, 32'(model.irq_status), 32'h3CF, what);
+        check_irq(what);
+    endtask
+
+    task automatic onset_clear(logic [31:0] value, logic [31:0] expected, string what);
+        reg_write(REG_IRQ_STATUS, value);
+        reg_expect(REG_IRQ_STATUS, expected, 32'h3FF, what);
+        if (model.irq_status != 10'(expected))
+            fail($sformatf("%s: the model's IRQ_STATUS is %03h", what, model.irq_status));
+        check_irq(what);
+    endtask
+
+    // a write whose 48th edge comes a quarter cycle after the rising clk edge that begins the given cycle
+    task automatic write_in_cycle(logic [6:0] address, logic [31:0] value, longint at, string what);
+        realtime edge_time;
+        edge_time = (real'(at) - 0.25) * period_ns;
+        if (edge_time - u_spi.edge_offset_ns() < $realtime) begin
+            fail($sformatf("%s: no time left for a frame whose 48th edge falls in cycle %0d", what, at));
+            return;
+        end
+        #(edge_time - u_spi.edge_offset_ns() - $realtime);
+        reg_write(address, value);
+        if (u_spi.last_edge_cycle != at)
+            fail($sformatf("%s: the 48th edge fell in cycle %0d, planned %0d", what, u_spi.last_edge_cycle, at));
+    endtask
+
+    // WRITE OF 1 IN THE CYCLE OF AN ONSET
+    // With locked traffic a pair's onsets come every 192 cycles, and a write whose 48th edge has the same clk phase
+    // acts the same number of cycles after it. irq shows both to the cycle, two cycles after an onset whose bit was
+    // clear and two cycles after a write that clears the last enabled bit, so their difference gives the write's
+    // cycle against the onset's. Writes of 1 then come two and one cycles before the onset's cycle, in it and one
+    // after, the bit set before each. The ones before make irq fall and rise again at the predicted cycles, the one
+    // after makes it fall, and the one in the onset's cycle must leave it high and the bit set.
+    task automatic onset_sweep(int p);
+        logic [31:0] bit_mask;
+        longint      rise;
+        longint      at;
+        longint      start;
+        int          latency;
+        int          tries;
+        int          errors_before;
+        string       what;
+        errors_before = errors;
+        bit_mask = 32'h40 << p;
+        what = $sformatf("onset: pair %0d", p);
+        reg_write(REG_IRQ_ENABLE, bit_mask);
+
+        // the onsets' cycles: the bit cleared, then the next rise of irq
+        tries = 0;
+        do begin
+            reg_write(REG_IRQ_STATUS, bit_mask);
+            tries++;
+        end while (irq !== 1'b0 && tries < 4);
+        irq_changes_clear();
+        start = cycle;
+        while (irq !== 1'b1 && cycle < start + 1000)
+            @(posedge clk);
+        if (irq !== 1'b1 || irq_change_cycle.size() != 1) begin
+            fail($sformatf("%s: irq after the bit was cleared:%s, expected one rise", what, irq_changes_text()));
+            return;
+        end
+        rise = irq_change_cycle[0];
+
+        // the write's latency, from a write half-way between two onsets
+        at = rise + 4 * 192 + 96;
+        irq_changes_clear();
+        write_in_cycle(REG_IRQ_STATUS, bit_mask, at, what);
+        wait_until(rise + 5 * 192 + 4);
+        if (irq_change_cycle.size() != 2 || irq_change_value[0] !== 1'b0 || irq_change_value[1] !== 1'b1 ||
+            irq_change_cycle[1] != rise + 5 * 192) begin
+            fail($sformatf("%s: irq after a write in cycle %0d:%s, expected a fall and a rise at %0d", what, at,
+                           irq_changes_text(), rise + 5 * 192));
+            return;
+        end
+        latency = int'(irq_change_cycle[0] - at);
+        if (latency < 1 || latency > 6)
+            fail($sformatf("%s: irq fell %0d cycles after the 48th edge, later than a write four cycles after it",
+                           what, latency));
+        if (write_latency >= 0 && latency != write_latency)
+            fail($sformatf("%s: irq fell %0d cycles after the 48th edge, %0d for the pair before", what, latency,
+                           write_latency));
+        write_latency = latency;
+        rise += 5 * 192;
+
+        for (int offset = -2; offset <= 1; offset++) begin
+            rise += 8 * 192;
+            onset_trial(p, rise - latency + offset, rise, offset, what);
+        end
+        if (errors == errors_before)
+            note($sformatf("%s: irq falls %0d cycles after a write, and a write of 1 due at the onset's rise of irq (%0d) keeps it high",
+                           what, latency, rise - 8 * 192));
+    endtask
+
+    task automatic onset_trial(int p, longint at, longint rise, int offset, string what);
+        logic [31:0] value;
+        bit          ok;
+        what = $sformatf("%s, write %0d cycles %s the onset", what, offset < 0 ? -offset : offset,
+                         offset < 0 ? "before" : "after");
+        if (offset == 0)
+            what = $sformatf("onset: pair %0d, write in the onset's cycle", p);
+        irq_changes_clear();
+        if (irq !== 1'b1)
+            fail($sformatf("%s: irq low before the write", what));
+        write_in_cycle(REG_IRQ_STATUS, 32'h40 << p, at, what);
+        if (offset < 0)
+            ok = irq_change_cycle.size() == 2 && irq_change_value[0] === 1'b0 && irq_change_value[1] === 1'b1 &&
+                 irq_change_cycle[0] == at + write_latency && irq_change_cycle[1] == rise;
+        else if (offset == 0)
+            ok = irq_change_cycle.size() == 0;
+        else
+            ok = irq_change_cycle.size() == 1 && irq_change_value[0] === 1'b0 &&
+                 irq_change_cycle[0] == at + write_latency;
+        if (!ok)
+            fail($sformatf("%s: 48th edge in cycle %0d, onset's irq rise due at %0d, irq changes:%s", what, at, rise,
+                           irq_changes_text()));
+        reg_read(REG_IRQ_STATUS, value);
+        if (value[6 + p] !== (offset <= 0))
+            fail($sformatf("%s: IRQ_STATUS reads %03h", what, value[9:0]));
+    endtask
