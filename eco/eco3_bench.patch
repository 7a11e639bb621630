--- a/tb/README.rst
+++ b/tb/README.rst
@@ -118,10 +118,16 @@
        samples dropped and symbols dropped on every pair and the framing errors, the overflow interrupt; with
        ``test_mode`` high, a framer symbol held for one ``fr_clk`` period is captured at every ``clk`` edge it spans
        (six), each replacing the one before in ``COUNT3``, and ``afe_frame`` high only around a falling ``clk``
-       edge counts one framing error
+       edge counts one framing error; then from a chip reset, scan capture (below) with the engine held in reset, a
+       framer symbol on every ``clk`` cycle and an AFE word every two cycles, so that both input FIFOs are offered
+       more than eight words, and 10,000 cycles of random pattern data on every input with ``rst_n`` pulsed low now
+       and then, in the last 6,000 each pulse followed by an SPI write frame on ``clk``, one of which clears
+       ``SOFT_RESET`` and another starts BIST, so that the engine and BIST run in capture. No assertion may fail
+       and every output is known at the strobe (``scan_out`` carries the chains' last flops in the netlist, so its
+       value is free); ``ID`` and ``CTRL`` read their reset values after the chip reset that ends the run
      - DR-04, DR-12
-     - 130,268
-     - 0.94
+     - 141,875
+     - 0.79
    * - ``test=spi``
      - reset value, fields and unlisted bits of every register, each field written with ones, a pattern and its
        complement; read-only and unlisted addresses; a ``COEF_CMD`` write of 0, which starts nothing; after a BIST
@@ -143,10 +149,16 @@
        meanwhile, which is ignored, returning the preset tap after the run; ``SOFT_RESET`` set and cleared during a
        run; a run with ``test_mode`` high for 200 cycles in its fourth element, which must fail in all nine macros and
        keep ``bist_fail`` and the ``STATUS`` fail bit through traffic until the next start; soft reset and BIST with
-       ``afe_clk`` and with ``fr_clk`` stopped, then traffic; missing counts saturating
+       ``afe_clk`` and with ``fr_clk`` stopped, then traffic; missing counts saturating; then from a chip reset,
+       ``FFE_REF`` written while the reset sweep after a BIST run is going on (below): from 2 to 14 with its 48th
+       edge 12 cycles after ``bist_done`` rises, with all 24 words of lane 0 of every pair read back, and 16 BIST
+       runs that alternate 14 to 2 and 2 to 14, the write 4 to 94 cycles after ``bist_done`` in steps of 6, so that
+       it falls between the two words of every pair once in each direction. Every sweep must preset one tap a
+       pair, at the value that ``FFE_REF`` had when the sweep began, and the next sweep, after a run or a soft
+       reset, the new value
      - DR-03, DR-06, DR-14
-     - 225,139
-     - 1.63
+     - 943,943
+     - 4.83
    * - ``test=bist_slots``
      - 25 BIST runs in locked traffic, each started one cycle later in the slot than the one before, so 24 of them
        meet the 24 cycle offsets; no symbol on ``dd_data`` from a start until 64 symbols of the pair after it
@@ -177,7 +189,7 @@
      - 140,095
      - 1.10
 
-The runs take about 17 seconds together in Verilator and 12 in the simulator, timed while other jobs loaded the
+The runs take about 16 seconds together in Verilator and 11 in the simulator, timed while other jobs loaded the
 machine. ``make bench`` runs them in Verilator and in the simulator, where the random-start runs draw the state of
 ``munia_core`` word by word (Verilator fills each memory with one drawn word).
 
@@ -208,15 +220,38 @@
 exactly when predicted, the last makes it fall, and the one in the onset's cycle must leave ``irq`` high and the bit
 set, so that the case is met and confirmed on both sides for every pair.
 
-``test_mode`` is raised twice, each time with the engine idle and no SPI frame in flight. In ``test=bist`` it
-disables every macro for 200 cycles of the march, whose writes of 1 are therefore lost, so the reads of the next
-element fail and ``bist_fail`` rises. In ``test=fifo`` the framer bus is captured on ``clk`` and its write side is
-out of reset with ``rst_n`` high, whatever the engine reset. The AFE bus is captured on ``clk`` too, its
-falling-edge flops on the falling edge. ``afe_frame`` is then raised alone for 3 ns around a falling ``clk`` edge,
-about 2 ns clear of the rising edges on both sides, so only the falling-edge capture sees it, and the frame on a
-falling nibble must count exactly one framing error and make no word. With the AFE side on inverted ``clk`` the
-same pulse would start a word and count no error. The SPI frame logic runs on ``clk`` while ``test_mode`` is high
-and makes one write of zeros to ``ID``, which has no effect.
+A write to ``FFE_REF`` is placed on a chosen word of the reset sweep that follows a BIST run, which starts by
+itself. A start whose 48th edge comes a quarter cycle after a ``clk`` edge gives ``bist_done`` the same number of
+cycles later in every run (2,568.75 in this run), measured first on a run without a write. The ``FFE_REF`` frame must
+begin before ``bist_done`` rises, so its 48th edge is placed from that measure, and each trial confirms at the pin
+that the edge came the intended number of cycles and a quarter after ``bist_done``. The sweep writes word ``w`` at
+the ``(w + 2)``-th edge after the engine reset ends and a write acts within four cycles, so an edge ``d`` cycles
+after ``bist_done`` meets about word ``d + 2``. On the RTL before ECO 3 the taps show where each write acted: pair 0
+had both words or neither with the edge 4 to 12 cycles after ``bist_done``, and pairs 1, 2 and 3 at 28 and 34, 52
+and 58, and 76 and 82 cycles.
+
+``test_mode`` is raised three times. In the first two the engine is idle and no SPI frame is in flight. In
+``test=bist`` it disables every macro for 200 cycles of the march, whose writes of 1 are therefore lost,
+so the reads of the next element fail and ``bist_fail`` rises. In ``test=fifo`` the framer bus is captured on
+``clk`` and its write side is out of reset with ``rst_n`` high, whatever the engine reset. The AFE bus is captured
+on ``clk`` too, its falling-edge flops on the falling edge. ``afe_frame`` is then raised alone for 3 ns around a
+falling ``clk`` edge, about 2 ns clear of the rising edges on both sides, so only the falling-edge capture sees it,
+and the frame on a falling nibble must count exactly one framing error and make no word. With the AFE side on
+inverted ``clk`` the same pulse would start a word and count no error. The SPI frame logic runs on ``clk`` while
+``test_mode`` is high and makes one write of zeros to ``ID``, which has no effect.
+
+The capture part of ``test=fifo`` holds the pins as the integration notes give them for capture: ``test_mode`` 1, ``scan_en`` 0,
+``clk`` at 25 MHz, ``afe_clk``, ``fr_clk`` and ``spi_sclk`` low, and ``rst_n`` and the other inputs set 10 ns after
+the rising edge of ``clk``. ``test_mode`` changes while ``clk`` is low, so that the clock muxes make no edge. In the
+first two phases ``SOFT_RESET`` keeps its reset value, so the engine reset holds the read sides of the input FIFOs
+while their write sides run on ``clk`` with ``rst_n`` alone, and a full FIFO must refuse further words. For the AFE
+words ``afe_frame`` is high from 10 ns before to 10 ns after every other rising edge and low at the falling edges,
+and ``afe_data`` changes 10 ns after each edge. The random phase has four parts with seeds of their own, in which
+the AFE pins change 10 ns after both edges. In the last two parts each pulse of ``rst_n`` is followed by a write
+frame, which starts as ``rst_n`` rises and holds ``spi_cs_n`` low for its 48 ``clk`` edges. The first frame of the
+third part writes 0 to ``CTRL``, so the engine sweeps and makes passes on the random AFE words with the macros
+disabled, and the first of the fourth part writes 2, so BIST runs its march and the engine follows (``bist_done``
+must rise). No pulse of ``rst_n`` comes in the first 1,000 and 3,000 cycles of those parts.
 
 Mutants
 -------
@@ -378,6 +413,17 @@
   detector's ``window_sum_matches`` and the AFE FIFO's ``write_not_full`` failed on the first ``clk`` edges from a
   random start, before the reset had acted.
 
+The RTL before ECO 3 fails the last parts of two runs, which pass with its patch:
+
+- ``test=bist``: a write to ``FFE_REF`` that acted during the sweep gave the pair being swept two reference taps
+  (2 to 14) or none (14 to 2), and the pairs after it the new value.
+- ``test=fifo``: the framer FIFO's ``write_not_full`` assertion failed at the ninth symbol after ``rst_n`` rose, and
+  the AFE FIFO's at the ninth word, on capture input that the integration notes allow. Once a write frame had
+  cleared ``SOFT_RESET`` in capture, the erasure detector's ``window_sum_matches`` failed too, in the simulator
+  alone, at every pass result: the passes read the SRAM capture registers, which are on no chain and, with the
+  macros disabled, keep the unknown value that they had from power-up, and the four-state simulator carries it into
+  the window sum. Verilator has two-state values, so there the sum and the assertion's own copy agree.
+
 The SPI frame reset acts on an edge of ``spi_cs_n`` or ``rst_n`` in simulation. The bench therefore starts with
 ``spi_cs_n`` low and ``rst_n`` high and changes both 1 ns into the run, so that a random start cannot leave the bit
 counter of the first frame uncleared.
@@ -401,4 +447,7 @@
 - The unlisted addresses are written and read while the engine is held in reset, so the counts, ``COEF_DATA`` and
   ``BIST_RESULT`` are 0. An alias in the read decode of those registers, or in the clearing decode of the counts,
   would not show there.
-- Scan and the netlists have benches of their own. ``test_mode`` is raised here only in the two cases above.
+- Scan and the netlists have benches of their own. ``test_mode`` is raised here only in the three cases above.
+  The bench cannot load the scan chains, which are stitched in the layout, so in the capture part of ``test=fifo``
+  the state before each capture cycle is the one that the inputs made from a chip reset, not a random scan load.
+- Other lane counts: the chip instantiates the core with its default ``LANES`` of 4, and the model is set up for 4.
--- a/tb/afe_driver.sv
+++ b/tb/afe_driver.sv
@@ -87,6 +87,12 @@
         pending.delete();
     endfunction
 
+    // pins set by the bench while afe_clk is stopped, as in scan capture
+    function automatic void pattern(logic frame, logic [3:0] data);
+        afe_frame = frame;
+        afe_data = data;
+    endfunction
+
     function automatic bit idle();
         return pending.size() == 0 && !busy;
     endfunction
--- a/tb/framer_driver.sv
+++ b/tb/framer_driver.sv
@@ -70,6 +70,13 @@
         pending.delete();
     endfunction
 
+    // pins set by the bench while fr_clk is stopped, as in scan capture
+    function automatic void pattern(logic valid, logic [1:0] pair, logic [4:0] code);
+        fr_valid = valid;
+        fr_pair = pair;
+        fr_sym = code;
+    endfunction
+
     function automatic bit idle();
         return pending.size() == 0;
     endfunction
--- a/tb/munia_tb.sv
+++ b/tb/munia_tb.sv
@@ -851,9 +851,15 @@
             "resets":       run_resets();
             "reset_all":    run_reset_all();
             "reset_sweep":  run_reset_sweep();
-            "fifo":         run_fifo();
+            "fifo": begin
+                run_fifo();
+                run_capture();
+            end
             "spi":          run_spi();
-            "bist":         run_bist();
+            "bist": begin
+                run_bist();
+                run_sweep_reference();
+            end
             "bist_slots":   run_bist_slots();
             "random_start": run_random_start();
             "slip":         run_slip();
--- a/tb/munia_tb_runs.svh
+++ b/tb/munia_tb_runs.svh
@@ -1662,3 +1662,271 @@
         if (value[6 + p] !== (offset <= 0))
             fail($sformatf("%s: IRQ_STATUS reads %03h", what, value[9:0]));
     endtask
+
+    // FFE_REF WRITTEN DURING THE RESET SWEEP
+    // The sweep after a BIST run starts by itself, one word a cycle from about the cycle in which bist_done rises,
+    // so a write to FFE_REF can be placed on a chosen word of it. Whatever word the write meets, every pair must
+    // get exactly one reference tap, at the value that FFE_REF had when the sweep began, and the next engine reset
+    // must preset the new value. Each trial's new value is therefore the next trial's old one, the values
+    // alternate between 2 and 14, and the write steps over the sweep so that it falls between the two words in
+    // every pair, once in each direction.
+    realtime bist_latency = 0;          // from the start's 48th edge to the rise of bist_done
+
+    task automatic run_sweep_reference();
+        watchdog_cycles = cycle + 800000;
+        power_up();
+        reg_write(REG_FFE_REF, 2);
+
+        // the time from a start to bist_done, on a run without a write in its sweep
+        sweep_trial(2, -1, 0, 0);
+
+        // FFE_REF from 2 to 14 at about word 14 of pair 0, with every word of lane 0 read back
+        sweep_trial(2, 14, 12, 1);
+        for (int step = 0; step < 16; step++)
+            sweep_trial((step % 2 == 0) ? 14 : 2, (step % 2 == 0) ? 2 : 14, 4 + 6 * step, 0);
+
+        // a soft reset after the last trial presets its new value
+        reg_write(REG_CTRL, 32'h1);
+        reg_write(REG_CTRL, 32'h0);
+        wait_cycles(150);
+        sweep_taps(14, 2, 0, "sweep_reference: soft reset after the last trial");
+    endtask
+
+    // One BIST run whose start has its 48th edge a quarter cycle after a clk edge, so that the run always takes the
+    // same number of cycles, then FFE_REF written with its 48th edge the given number of cycles (and a quarter)
+    // after bist_done rises. A new value of -1 writes nothing and measures the run.
+    task automatic sweep_trial(int old_ref, int new_ref, int offset, bit all_words);
+        realtime start_edge;
+        realtime done_time;
+        real     measured;
+        int      lead;
+        lead = int'($ceil(u_spi.edge_offset_ns() / period_ns)) + 2;
+        @(posedge clk);
+        #(real'(lead) * period_ns + period_ns / 4.0 - u_spi.edge_offset_ns());
+        reg_write(REG_CTRL, 32'h2);
+        start_edge = u_spi.last_edge_time;
+        if (bist_done !== 1'b0)
+            fail("sweep_reference: bist_done still high after the start");
+        fork
+            begin
+                @(posedge bist_done);
+                done_time = $realtime;
+            end
+            if (new_ref >= 0) begin
+                #(start_edge + bist_latency + (real'(offset) + 0.25) * period_ns - u_spi.edge_offset_ns() - $realtime);
+                reg_write(REG_FFE_REF, new_ref);
+            end
+        join
+        if (new_ref < 0) begin
+            bist_latency = done_time - start_edge;
+            note($sformatf("sweep_reference: bist_done %0.2f cycles after the start's 48th edge",
+                           bist_latency / period_ns));
+        end else begin
+            measured = (u_spi.last_edge_time - done_time) / period_ns;
+            if (measured < real'(offset) || measured > real'(offset) + 0.5)
+                fail($sformatf("sweep_reference: the write's 48th edge came %0.2f cycles after bist_done, not %0d",
+                               measured, offset));
+        end
+        wait_until(cycle + 150);
+        if (bist_fail !== 1'b0)
+            fail("sweep_reference: bist_fail after a run");
+        sweep_taps(old_ref, new_ref, all_words, (new_ref < 0) ? "sweep_reference: sweep after a BIST run" :
+                   $sformatf("sweep_reference: FFE_REF %0d to %0d, 48th edge %0.2f cycles after bist_done",
+                             old_ref, new_ref, measured));
+    endtask
+
+    // lane 0 of every pair: 1.0 at the old reference word and 0 elsewhere, read at the old and new words or at all 24
+    task automatic sweep_taps(int old_ref, int new_ref, bit all_words, string what);
+        int    value;
+        string taps;
+        for (int p = 0; p < 4; p++) begin
+            taps = "";
+            for (int word = 0; word < 24; word++) begin
+                if (!all_words && word != old_ref && word != new_ref)
+                    continue;
+                coef_read(0, p, word, value);
+                if (value == 32'h40_0000)
+                    taps = {taps, $sformatf(" %0d", word)};
+                if (value != ((word == old_ref) ? 32'h40_0000 : 0))
+                    fail($sformatf("%s: pair %0d word %0d reads %06h, expected %06h", what, p, word,
+                                   value & 24'hFF_FFFF, (word == old_ref) ? 24'h40_0000 : 24'h0));
+            end
+            note($sformatf("%s: pair %0d taps at 1.0:%s", what, p, (taps == "") ? " none" : taps));
+        end
+    endtask
+
+    // SCAN CAPTURE
+    // test_mode high, scan_en low, clk at 25 MHz, afe_clk, fr_clk and spi_sclk held low, and rst_n and every other
+    // input pattern data set 10 ns after the rising edge of clk. While SOFT_RESET keeps its reset value the engine
+    // holds the read sides of the input FIFOs and their write sides run on clk, so a framer symbol on every cycle,
+    // and an AFE word every two cycles, fill the FIFOs, which must refuse the words beyond eight. Then every input
+    // is random on every cycle, with rst_n pulsed low now and then, and in the last two parts SPI frames on clk
+    // start the engine and BIST. No assertion may fail, and every output is known at the tester's strobe, 10 ns
+    // before the next rising edge. scan_out is the last flop of each chain in the netlist, so only its value is free.
+    localparam real CAPTURE_PERIOD = 40.0;
+    bit capture_strobe = 0;
+    int capture_unknown = 0;
+    int capture_bist_ends = 0;
+
+    always @(posedge bist_done)
+        if (capture_strobe)
+            capture_bist_ends++;
+
+    always @(negedge clk)
+        if (capture_strobe) begin
+            #(CAPTURE_PERIOD / 2.0 - 10.0);
+            if ($isunknown({spi_miso, irq, dd_clk, dd_data, led_sync, bist_done, bist_fail, scan_out})) begin
+                capture_unknown++;
+                if (capture_unknown == 1)
+                    note($sformatf("capture: unknown output, spi_miso %b irq %b dd_clk %b dd_data %b led_sync %b bist_done %b bist_fail %b scan_out %b",
+                                   spi_miso, irq, dd_clk, dd_data, led_sync, bist_done, bist_fail, scan_out));
+            end
+        end
+
+    task automatic run_capture();
+        watchdog_cycles = cycle + 60000;
+        power_up();
+        capture_enter();
+
+        // a framer symbol on every cycle
+        capture_reset(10);
+        for (int k = 0; k < 40; k++) begin
+            capture_cycle();
+            u_fr.pattern(1'b1, 2'(stimulus.next()), 5'(stimulus.next()));
+        end
+        capture_cycle();
+        u_fr.pattern(1'b0, 2'd0, 5'd0);
+
+        // AFE words, afe_frame high around every other rising edge and low at the falling edges
+        capture_reset(10);
+        for (int k = 0; k < 40; k++) begin
+            capture_cycle();
+            u_afe.pattern(1'b0, 4'(stimulus.next()));
+            #(CAPTURE_PERIOD / 2.0);
+            u_afe.pattern(k % 2 == 0, 4'(stimulus.next()));
+        end
+        capture_cycle();
+        u_afe.pattern(1'b0, 4'd0);
+
+        // every input random, the AFE pins on both halves of the cycle, for four seeds; in the last two each
+        // pulse of rst_n is followed by an SPI write frame on clk, the first clearing SOFT_RESET, with BIST_START
+        // in the last part, so that the engine and BIST run in capture
+        capture_random(seed * 16, 2000);
+        capture_random(seed * 16 + 1, 2000);
+        capture_random(seed * 16 + 2, 2000, 0, 1000);
+        capture_random(seed * 16 + 3, 4000, 2, 3000);
+        if (capture_bist_ends == 0)
+            fail("capture: no BIST run ended after the frame that started one");
+
+        capture_leave();
+        reg_expect(REG_ID, 32'h4D52_0002, 32'hFFFF_FFFF, "capture: ID after leaving test mode");
+        reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "capture: CTRL after leaving test mode");
+        if (capture_unknown != 0)
+            fail($sformatf("capture: %0d strobes found an unknown output", capture_unknown));
+    endtask
+
+    // interface clocks stopped low, then the slower clk and the test pins; test_mode changes while clk is low, so
+    // that the clock muxes make no edge
+    task automatic capture_enter();
+        u_afe.stopped = 1;
+        u_fr.stopped = 1;
+        wait_cycles(20);
+        u_dd.checking = 0;
+        discard_from = cycle;
+        discard_until = NEVER;
+        period_ns = CAPTURE_PERIOD;
+        wait_cycles(2);
+        capture_cycle();
+        #(CAPTURE_PERIOD / 2.0);
+        test_mode = 1;
+        scan_en = 0;
+        capture_strobe = 1;
+        wait_cycles(4);
+    endtask
+
+    // the chip reset in functional mode, with the clocks running again
+    task automatic capture_leave();
+        capture_cycle();
+        capture_strobe = 0;
+        u_afe.pattern(1'b0, 4'd0);
+        u_fr.pattern(1'b0, 2'd0, 5'd0);
+        u_spi.pattern(1'b1, 1'b0);
+        scan_in = 4'h0;
+        rst_n = 0;
+        #(20.0);
+        test_mode = 0;
+        period_ns = 7.142;
+        u_afe.stopped = 0;
+        u_fr.stopped = 0;
+        #(200.0);
+        rst_n = 1;
+        u_dd.clear();
+        u_dd.restart();
+        u_dd.checking = 1;
+        discard_until = cycle;
+        #(100.0);
+    endtask
+
+    // the next pattern time, 10 ns after a rising edge of clk
+    task automatic capture_cycle();
+        @(posedge clk);
+        #(10.0);
+    endtask
+
+    task automatic capture_reset(int cycles);
+        capture_cycle();
+        rst_n = 0;
+        repeat (cycles)
+            capture_cycle();
+        rst_n = 1;
+    endtask
+
+    // Random pattern data on every input, with rst_n low for 1 to 4 cycles at about one cycle in 200 from the
+    // quiet cycle on. With a CTRL value given, the pulses come at about one cycle in 400, and one more at once, and
+    // each is followed by a write frame of 48 clk cycles with spi_cs_n low: the first writes that value to CTRL,
+    // the others random data to a register of the map, CTRL at every other frame.
+    task automatic capture_random(int draw_seed, int cycles, int first_ctrl = -1, int quiet = 0);
+        munia_random draw;
+        int          low_cycles;
+        int          frame_bit;
+        logic [47:0] frame;
+        bit          frames;
+        bit          pulse;
+        draw = new(draw_seed);
+        frames = first_ctrl >= 0;
+        low_cycles = 0;
+        frame_bit = -1;
+        for (int k = 0; k < cycles; k++) begin
+            capture_cycle();
+            pulse = draw.chance(1) && draw.chance(frames ? 25 : 50) && k >= quiet;
+            if (low_cycles > 0) begin
+                low_cycles--;
+                if (low_cycles == 0 && frames) begin
+                    frame = {1'b0, draw.chance(50) ? REG_CTRL : 7'(draw.range(0, 21)), 8'h00, draw.next()};
+                    if (first_ctrl >= 0)
+                        frame = {1'b0, REG_CTRL, 8'h00, 32'(first_ctrl)};
+                    first_ctrl = -1;
+                    frame_bit = 47;
+                end
+            end else if (pulse || (frames && k == 0)) begin
+                low_cycles = draw.range(1, 4);
+            end
+            rst_n = (low_cycles == 0);
+            u_fr.pattern(draw.next() % 2, 2'(draw.next()), 5'(draw.next()));
+            if (frame_bit >= 0) begin
+                u_spi.pattern(1'b0, frame[frame_bit]);
+                frame_bit--;
+            end else begin
+                u_spi.pattern(draw.next() % 2, draw.next() % 2);
+            end
+            scan_in = 4'(draw.next());
+            u_afe.pattern(draw.next() % 2, 4'(draw.next()));
+            #(CAPTURE_PERIOD / 2.0);
+            u_afe.pattern(draw.next() % 2, 4'(draw.next()));
+        end
+        capture_cycle();
+        rst_n = 1;
+        u_fr.pattern(1'b0, 2'd0, 5'd0);
+        u_spi.pattern(1'b1, 1'b0);
+        u_afe.pattern(1'b0, 4'd0);
+    endtask
--- a/tb/spi_master.sv
+++ b/tb/spi_master.sv
@@ -62,6 +62,12 @@
         #(gap_ns);
     endtask
 
+    // pins set by the bench between frames with spi_sclk low, as in scan capture
+    function automatic void pattern(logic cs_n, logic mosi);
+        spi_cs_n = cs_n;
+        spi_mosi = mosi;
+    endfunction
+
     task automatic write(input logic [6:0] address, input logic [31:0] value);
         logic [31:0] unused;
         frame({1'b0, address, 8'h00, value}, 48, unused);
