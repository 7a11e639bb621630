    // WORKLOAD
    // Four pairs at the full rate of one pass per slot, adapting on a benign channel. The decoded bits must match
    // the model and the data sent, and the pins must deliver one pair-symbol every 24 core cycles.
    task automatic run_workload();
        real per_pair [4];
        real figure;
        int  bursts;
        watchdog_cycles = 90000;
        for (int p = 0; p < 4; p++)
            benign_channel(p);
        regs.write(REG_ADAPT, 32'h7F);
        regs.write(REG_MU, 32'h444);
        power_up();
        write_settings();
        start_engine();
        check_sent = 1;
        traffic(400, 4'hF, 1);
        drain();
        check_counts("workload");
        check_status("workload");
        check_coefficients("workload");
        for (int p = 0; p < 4; p++) begin
            if (sent_mismatches(p, 0, decoded[p] - 1) != 0)
                fail($sformatf("workload: pair %0d decoded %0d symbols unlike the data sent", p,
                               sent_mismatches(p, 0, decoded[p] - 1)));
            if (decoded[p] != 16 * ((400 - 48) / 16))
                fail($sformatf("workload: pair %0d decoded %0d symbols, expected %0d", p, decoded[p],
                               16 * ((400 - 48) / 16)));
        end
        coef_expect(0, 1, 16, "workload EC tap 0");
        coef_expect(3, 2, 9, "workload DFE tap 2");

        // pair-symbols per core cycle at the pins, from the first symbol of the first and the last burst
        figure = 0;
        for (int p = 0; p < 4; p++) begin
            bursts = (symbol_cycles[p].size() - 1) / 16;
            if (bursts < 1) begin
                fail($sformatf("workload: pair %0d gave too few symbols to measure", p));
                per_pair[p] = 0;
            end else begin
                per_pair[p] = real'(symbol_cycles[p][16 * bursts] - symbol_cycles[p][0]) / real'(16 * bursts);
            end
            figure += per_pair[p] / 16.0;
        end
        note($sformatf("cycles per symbol on each pair: %0.2f %0.2f %0.2f %0.2f", per_pair[0], per_pair[1],
                       per_pair[2], per_pair[3]));
        $display("FIGURE cycles_per_pair_symbol %0.2f", figure);
        if (figure > 24.0)
            fail($sformatf("workload: %0.2f core cycles per pair-symbol, above 24", figure));
    endtask

    // IMPULSE NOISE on pair 2
    // A burst erases the pair, freezes its LMS and weights its branch metrics, and hysteresis releases it. A longer
    // burst meets the length limit: the release sets the status bit and irq, and the hold-off lets the pair adapt.
    task automatic run_impulse();
        logic [31:0] value;
        int          first_value;
        int          second_value;
        int          base;
        int          marked_again;
        watchdog_cycles = 200000;
        for (int p = 0; p < 4; p++)
            benign_channel(p);
        regs.write(REG_ADAPT, 32'h7F);
        regs.write(REG_MU, 32'h444);
        irq_enable = 32'h2F;
        power_up();
        write_settings();
        start_engine();

        // short burst, hysteresis only
        channel[2].add_burst(90, 70, 3000);
        fork
            traffic(240, 4'hF, 0);
            begin
                while (!(passes[2] >= 112 && model.erased(2)))
                    @(posedge clk);
                coef_read(0, 2, 0, first_value);
                while (!(passes[2] >= 122))
                    @(posedge clk);
                coef_expect(0, 2, 0, "impulse: FFE tap 0 frozen");
                coef_read(0, 2, 0, second_value);
                if (first_value != second_value)
                    fail($sformatf("impulse: pair 2 FFE tap 0 moved from %0d to %0d while erased", first_value, second_value));
                if (model.erased(2) !== 1'b1)
                    fail("impulse: the scenario lost its erasure before the second read");
                reg_read(REG_STATUS, value);
                if (value[3:0] !== 4'b0100)
                    fail($sformatf("impulse: STATUS erased bits %b inside the burst, expected 0100", value[3:0]));
            end
        join
        if (model.erasure.releases[2] != 0)
            fail("impulse: the short burst met the length limit, the scenario is wrong");
        check_irq("impulse: no timed release yet");
        reg_expect(REG_IRQ_STATUS, 0, 32'h0F, "impulse: no release bits");

        // the length limit and the hold-off
        reg_write(REG_ERASE_MAX, 40);
        model.configure(regs);
        base = passes[2];
        channel[2].add_burst(channel[2].symbol_index + 30, 120, 3000);
        fork
            traffic(280, 4'hF, 0);
            begin
                // the chip's pass follows the model's by up to two rounds
                while (!(model.erasure.releases[2] > 0))
                    @(posedge clk);
                base = passes[2];
                while (!(passes[2] >= base + 3))
                    @(posedge clk);
                reg_expect(REG_IRQ_STATUS, 32'h4, 32'h0F, "impulse: release bit of pair 2");
                if (irq !== 1'b1)
                    fail("impulse: irq low after the timed release");
                coef_read(0, 2, 0, first_value);
                while (!(passes[2] >= base + 16))
                    @(posedge clk);
                coef_expect(0, 2, 0, "impulse: FFE tap 0 in the hold-off");
                coef_read(0, 2, 0, second_value);
                if (first_value == second_value)
                    fail("impulse: pair 2 does not adapt after the timed release");
                reg_write(REG_IRQ_STATUS, 32'h4);
                wait_cycles(4);
                if (irq !== 1'b0)
                    fail("impulse: irq stays high after the release bit is cleared");
            end
        join
        drain();
        check_counts("impulse");
        check_status("impulse");
        check_coefficients("impulse");
        check_irq("impulse");

        // pairs 0, 1 and 3 are untouched; pair 2 is right again after its second burst
        for (int p = 0; p < 4; p++)
            if (p != 2 && sent_mismatches(p, 0, decoded[p] - 1) != 0)
                fail($sformatf("impulse: pair %0d has %0d decoding errors", p, sent_mismatches(p, 0, decoded[p] - 1)));
        if (sent_mismatches(2, decoded[2] - 48, decoded[2] - 1) != 0)
            fail($sformatf("impulse: pair 2 still has decoding errors at the end"));
        note($sformatf("impulse: pair 2 had %0d decoding errors over both bursts", sent_mismatches(2, 0, decoded[2] - 1)));

        // equal thresholds near the window sum of a long burst on pair 1, so the sum crosses them both ways; a
        // pair cleared by hysteresis is marked again at its next symbol when the sum is back above
        reg_write(REG_ERASE_MAX, 0);
        reg_write(REG_ERASE_HI, 1870000);
        reg_write(REG_ERASE_LO, 1870000);
        model.configure(regs);
        base = passes[1];
        channel[1].add_burst(channel[1].symbol_index + 10, 160, 3000);
        traffic(200, 4'hF, 0);
        drain();
        check_counts("impulse: equal thresholds");
        check_status("impulse: equal thresholds");
        check_coefficients("impulse: equal thresholds");
        marked_again = 0;
        for (int m = base + 1; m + 1 < led_history[1].size(); m++)
            if (!led_history[1][m - 1] && led_history[1][m] && !led_history[1][m + 1])
                marked_again++;
        if (marked_again == 0)
            fail("impulse: pair 1 was never marked again at the symbol after a clear, the scenario is wrong");
        note($sformatf("impulse: pair 1 marked again %0d times at the symbol after a clear", marked_again));
    endtask

    // FIFO LIMITS
    // Missing and late framer symbols, an AFE pause with the framer running, bursts of samples faster than the
    // slots, cut AFE words, and floods that saturate every counter; every count and every decoded symbol is
    // checked against the plan and the model.
    task automatic run_fifo();
        logic [31:0] value;
        int          drops;
        int          sample [4][3];
        int          near [4];
        bit [3:0]    nibble [4][3];
        int          taken;
        int          words;
        int          kept;
        int          unused;
        watchdog_cycles = 140000;
        for (int p = 0; p < 4; p++)
            benign_channel(p);
        regs.write(REG_ADAPT, 32'h7F);
        regs.write(REG_MU, 32'h444);
        irq_enable = 32'h20;
        power_up();
        write_settings();
        start_engine();

        // missing, late and paused symbols, and two cut words, while the samples flow
        skip_symbol[0] = '{70, 71, 90};
        late_symbol[1] = '{75, 85};
        skip_symbol[1] = '{86};
        cut_word_at[3] = 60;
        fall_word_at[3] = 66;
        fork
            traffic(110, 4'hF, 0);
            begin
                while (!(passes[2] >= 80))
                    @(posedge clk);
                pause_rounds[2] = 5;
            end
        join
        wait_cycles(300);
        check_counts("fifo: missing, late and paused symbols");
        reg_expect(REG_AFE_ERRORS, 2, 32'hFFFF_FFFF, "fifo: two cut AFE words");
        reg_write(REG_AFE_ERRORS, 0);
        reg_expect(REG_AFE_ERRORS, 0, 32'hFFFF_FFFF, "fifo: AFE_ERRORS cleared on write");
        reg_expect(REG_IRQ_STATUS, 32'h20, 32'h3F, "fifo: input overflow from dropped symbols");
        check_irq("fifo: input overflow");
        reg_write(REG_IRQ_STATUS, 32'h20);
        reg_expect(REG_IRQ_STATUS, 0, 32'h3F, "fifo: input overflow cleared");
        check_irq("fifo: after the clear");

        // three samples of each pair in one slot time, after the pair's symbol
        for (int p = 0; p < 4; p++) begin
            channel_sample(p, sample[p][0], near[p], nibble[p][0]);
            for (int k = 1; k < 3; k++)
                channel_sample(p, sample[p][k], unused, nibble[p][k]);
            u_fr.push(2'(p), near[p], cycle + 10, 0);
        end
        words = u_afe.words_sent;
        wait_cycles(40);
        for (int p = 0; p < 4; p++)
            for (int k = 0; k < 3; k++)
                u_afe.push(2'(p), sample[p][k], cycle, 4, 0);
        while (!(u_afe.words_sent == words + 12))
            @(posedge clk);
        wait_cycles(400);
        for (int p = 0; p < 4; p++) begin
            reg_read(REG_COUNT0 + 7'(p), value);
            reg_write(REG_COUNT0 + 7'(p), 0);
            drops = value[7:0];
            if (drops > 1 || value[23:16] != 0 || value[15:8] != 2 - drops)
                fail($sformatf("fifo: burst on pair %0d gave drops %0d missing %0d dropped %0d", p, drops,
                               value[15:8], value[23:16]));
            note($sformatf("fifo: burst on pair %0d kept %0d of 3 samples", p, 3 - drops));
            symbol_arrives(p, near[p]);
            for (int k = 0; k < 3 - drops; k++) begin
                taken = symbol_taken(p);
                reference_pass(p, sample[p][k], taken, nibble[p][k]);
            end
            missing_expected[p] = 0;
        end
        reg_expect(REG_IRQ_STATUS, 32'h20, 32'h3F, "fifo: input overflow from the bursts");
        reg_write(REG_IRQ_STATUS, 32'h20);

        // floods: 260 cut words before a whole one on pair 0, 260 symbols before one sample on pair 1, and 300
        // copies of one sample on pair 2 with no symbol
        channel_sample(0, sample[0][0], unused, nibble[0][0]);
        for (int k = 0; k < 260; k++)
            u_afe.push(2'd0, 14'h0F0F, cycle, 2, 0);
        u_afe.push(2'd0, sample[0][0], cycle, 4, 0);
        channel_sample(1, sample[1][0], near[1], nibble[1][0]);
        for (int k = 0; k < 260; k++) begin
            u_fr.push(2'd1, (k == 259) ? near[1] : stimulus.level(), cycle, 0);
            symbol_arrives(1, (k == 259) ? near[1] : 0);
        end
        channel_sample(2, sample[2][0], unused, nibble[2][0]);
        for (int k = 0; k < 300; k++)
            u_afe.push(2'd2, sample[2][0], cycle, 4, 0);
        while (!(u_afe.idle() && u_fr.idle()))
            @(posedge clk);
        u_afe.push(2'd1, sample[1][0], cycle);
        wait_cycles(400);
        reference_pass(0, sample[0][0], symbol_taken(0), nibble[0][0]);
        reference_pass(1, sample[1][0], symbol_taken(1), nibble[1][0]);
        reg_read(REG_COUNT0 + 7'd2, value);
        reg_write(REG_COUNT0 + 7'd2, 0);
        kept = value[15:8];
        if (kept < 10 || kept > 40 || value[7:0] != ((300 - kept > 255) ? 255 : 300 - kept) || value[23:16] != 0)
            fail($sformatf("fifo: 300 samples of pair 2 gave drops %0d missing %0d dropped %0d", value[7:0],
                           value[15:8], value[23:16]));
        for (int k = 0; k < kept; k++)
            reference_pass(2, sample[2][0], 0, nibble[2][0]);
        note($sformatf("fifo: the flood of pair 2 kept %0d samples", kept));
        check_counts("fifo: floods");
        reg_expect(REG_AFE_ERRORS, 255, 32'hFFFF_FFFF, "fifo: framing errors saturate");
        reg_write(REG_AFE_ERRORS, 0);

        // one sample of pair 0 every 95 cycles, with no symbol, so that an arrival meets every cycle of the slot,
        // the pop among them
        channel_sample(0, sample[0][0], unused, nibble[0][0]);
        for (int k = 0; k < 100; k++)
            u_afe.push(2'd0, sample[0][0], cycle + 40 + 95 * k, 4, 0);
        while (!u_afe.idle())
            @(posedge clk);
        wait_cycles(400);
        reg_read(REG_COUNT0, value);
        reg_write(REG_COUNT0, 0);
        kept = value[15:8];
        if (value[7:0] != 100 - kept || value[23:16] != 0 || kept < 98)
            fail($sformatf("fifo: 100 samples of pair 0 at 95 cycles gave drops %0d missing %0d dropped %0d", value[7:0],
                           value[15:8], value[23:16]));
        for (int k = 0; k < kept; k++)
            reference_pass(0, sample[0][0], 0, nibble[0][0]);

        // in test mode the framer bus is captured on clk and its write side leaves reset with rst_n alone, so a
        // symbol held for one fr_clk period arrives once at every clk edge it spans, each replacing the one before
        test_mode = 1;
        wait_cycles(20);
        test_captures = 0;
        u_fr.push(2'd3, 5, cycle, 0);
        while (!u_fr.idle())
            @(posedge clk);
        wait_cycles(100);
        test_mode = 0;
        if (test_captures < 2)
            fail($sformatf("fifo: the framer symbol in test mode spanned %0d clk edges", test_captures));
        for (int k = 0; k < test_captures; k++)
            symbol_arrives(3, 5);
        note($sformatf("fifo: the framer symbol in test mode spanned %0d clk edges", test_captures));
        wait_cycles(20);
        check_counts("fifo: framer symbols in test mode");

        // steady traffic again, so that everything above reaches dd_data
        traffic(70, 4'hF, 0);
        drain();
        check_counts("fifo: after the floods");
        reg_expect(REG_AFE_ERRORS, 0, 32'hFFFF_FFFF, "fifo: no framing error in steady traffic");
        check_status("fifo");
        check_coefficients("fifo");
    endtask

    // SPI REGISTERS AND COEFFICIENTS
    // Reset values, read and write of every field, the read-only and unlisted addresses, coefficient reads after
    // the sweep, coefficient writes and reads while the engine runs, and the training slicer modes.
    task automatic run_spi();
        logic [31:0] value;
        logic [31:0] fields [7'h16];
        int          coefficient;
        watchdog_cycles = 360000;
        power_up();

        // reset values
        reg_expect(REG_ID, 32'h4D52_0001, 32'hFFFF_FFFF, "spi: ID");
        reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "spi: CTRL after reset");
        reg_expect(REG_ADAPT, 32'h0F, 32'hFFFF_FFFF, "spi: ADAPT after reset");
        reg_expect(REG_MU, 32'h888, 32'hFFFF_FFFF, "spi: MU after reset");
        reg_expect(REG_SLICER, 0, 32'hFFFF_FFFF, "spi: SLICER after reset");
        reg_expect(REG_FFE_REF, 0, 32'hFFFF_FFFF, "spi: FFE_REF after reset");
        reg_expect(REG_ERASE_HI, 32'h0010_0000, 32'hFFFF_FFFF, "spi: ERASE_HI after reset");
        reg_expect(REG_ERASE_LO, 32'h0008_0000, 32'hFFFF_FFFF, "spi: ERASE_LO after reset");
        reg_expect(REG_ERASE_MAX, 0, 32'hFFFF_FFFF, "spi: ERASE_MAX after reset");
        reg_expect(REG_ERASE_WEIGHT, 4, 32'hFFFF_FFFF, "spi: ERASE_WEIGHT after reset");
        reg_expect(REG_STATUS, 0, 32'hFFFF_F7FF, "spi: STATUS after reset");
        reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "spi: IRQ_STATUS after reset");
        reg_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "spi: IRQ_ENABLE after reset");
        reg_expect(REG_BIST_RESULT, 0, 32'hFFFF_FFFF, "spi: BIST_RESULT after reset");
        reg_expect(REG_COEF_ADDR, 0, 32'hFFFF_FFFF, "spi: COEF_ADDR after reset");
        reg_expect(REG_COEF_DATA, 0, 32'hFFFF_FFFF, "spi: COEF_DATA after reset");
        reg_expect(REG_COEF_CMD, 0, 32'hFFFF_FFFF, "spi: COEF_CMD after reset");
        for (int p = 0; p < 4; p++)
            reg_expect(REG_COUNT0 + 7'(p), 0, 32'hFFFF_FFFF, "spi: COUNT after reset");
        reg_expect(REG_AFE_ERRORS, 0, 32'hFFFF_FFFF, "spi: AFE_ERRORS after reset");
        reg_expect(7'h16, 0, 32'hFFFF_FFFF, "spi: unlisted address 0x16");
        reg_expect(7'h7F, 0, 32'hFFFF_FFFF, "spi: unlisted address 0x7F");

        // every field written with ones and then with a pattern, unlisted bits reading 0
        fields[REG_ADAPT] = 32'h7F;
        fields[REG_MU] = 32'hFFF;
        fields[REG_SLICER] = 32'hFF;
        fields[REG_FFE_REF] = 32'hF;
        fields[REG_ERASE_HI] = 32'h3F_FFFF;
        fields[REG_ERASE_LO] = 32'h3F_FFFF;
        fields[REG_ERASE_MAX] = 32'hFFFF;
        fields[REG_ERASE_WEIGHT] = 32'hF;
        fields[REG_IRQ_ENABLE] = 32'h3F;
        fields[REG_COEF_ADDR] = 32'h731F;
        fields[REG_COEF_DATA] = 32'h0;      // reads the last completed coefficient read
        for (logic [6:0] address = REG_ADAPT; address <= REG_COEF_DATA; address++) begin
            if (address == REG_STATUS || address == REG_IRQ_STATUS || address == REG_BIST_RESULT)
                continue;
            u_spi.write(address, 32'hFFFF_FFFF);
            reg_expect(address, fields[address], 32'hFFFF_FFFF, "spi: field of ones");
            u_spi.write(address, 32'hA5A5_A5A5);
            reg_expect(address, 32'hA5A5_A5A5 & fields[address], 32'hFFFF_FFFF, "spi: field pattern");
        end
        u_spi.write(REG_ID, 32'h0);
        reg_expect(REG_ID, 32'h4D52_0001, 32'hFFFF_FFFF, "spi: ID after a write");

        // edges after the 48th, and edges with spi_cs_n high, change nothing
        u_spi.frame({1'b0, REG_ERASE_MAX, 8'h00, 32'h0000_1234}, 53, value);
        reg_expect(REG_ERASE_MAX, 32'h1234, 32'hFFFF_FFFF, "spi: a write with five edges past the 48th");
        u_spi.frame({1'b1, REG_ERASE_MAX, 8'h00, 32'h0}, 51, value);
        if (value !== 32'h1234)
            fail($sformatf("spi: a read with edges past the 48th returns %08h", value));
        u_spi.stray_edges(20);
        reg_expect(REG_ERASE_MAX, 32'h1234, 32'hFFFF_FFFF, "spi: ERASE_MAX after spi_sclk edges outside a frame");
        u_spi.write(REG_BIST_RESULT, 32'hFFFF_FFFF);
        reg_expect(REG_BIST_RESULT, 0, 32'hFFFF_FFFF, "spi: BIST_RESULT after a write");
        u_spi.write(7'h40, 32'hFFFF_FFFF);
        reg_expect(7'h40, 0, 32'hFFFF_FFFF, "spi: unlisted address after a write");
        reg_expect(REG_ADAPT, 32'h25, 32'hFFFF_FFFF, "spi: ADAPT after a write elsewhere");
        u_spi.write(REG_IRQ_ENABLE, 32'h3F);
        reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "spi: IRQ_STATUS with every source enabled");
        if (irq !== 1'b0)
            fail("spi: irq high with no status bit set");

        // the link settings: pair 0 trains its echo canceller against a silent far end, pair 1 trains against a
        // two-level far end, pair 2 runs the reserved mode, pair 3 runs PAM-32 with its echo loaded over SPI
        regs.set_reset_values();
        irq_enable = 0;
        regs.write(REG_ADAPT, 32'h7F);
        regs.write(REG_MU, 32'h444);
        regs.write(REG_SLICER, 32'h0000_0039);
        regs.write(REG_FFE_REF, 32'h3);
        write_settings();
        u_spi.write(REG_COEF_ADDR, 0);
        u_spi.write(REG_COEF_DATA, 32'h12_3456);

        // a coefficient read while the engine is held in reset waits for the sweep, and a new address, new data
        // or a new command meanwhile is ignored
        u_spi.write(REG_COEF_ADDR, 32'h0203);
        u_spi.write(REG_COEF_CMD, 32'h1);
        reg_expect(REG_COEF_CMD, 32'h100, 32'h100, "spi: coefficient read held while the engine is in reset");
        u_spi.write(REG_COEF_ADDR, 32'h1107);
        u_spi.write(REG_COEF_CMD, 32'h2);
        reg_expect(REG_COEF_ADDR, 32'h0203, 32'h731F, "spi: COEF_ADDR while a command waits");
        far_mode[0] = 1;
        far_mode[1] = 2;
        channel[0].set_echo('{40, -24, 12, -6});
        channel[1].set_echo('{6, -3});
        channel[2].set_echo('{3, -2, 1});
        channel[3].set_echo('{0, 6, -2});
        sent_delay = 3;
        start_engine();
        wait_cycles(200);

        reg_expect(REG_COEF_CMD, 0, 32'h100, "spi: the held coefficient read after the sweep");
        reg_expect(REG_COEF_DATA, 32'h40_0000, 32'hFFFF_FFFF, "spi: the held read returns the preset tap");

        // the sweep's preset: 1.0 on FFE tap 3 of every pair, zero elsewhere
        for (int p = 0; p < 4; p++) begin
            coef_read(0, p, 3, coefficient);
            if (coefficient != 32'h40_0000)
                fail($sformatf("spi: FFE reference tap of pair %0d reads %0d after the sweep", p, coefficient));
        end
        coef_read(0, 1, 0, coefficient);
        if (coefficient != 0)
            fail($sformatf("spi: FFE tap 0 of pair 1 reads %0d after the sweep", coefficient));
        coef_read(3, 2, 23, coefficient);
        if (coefficient != 0)
            fail($sformatf("spi: DFE tap 16 of pair 2 reads %0d after the sweep", coefficient));

        // both command bits make a write; a lane or word that does not exist reads 0 and writes nothing
        u_spi.write(REG_COEF_ADDR, 32'h1207);
        u_spi.write(REG_COEF_DATA, 32'h12_3456);
        u_spi.write(REG_COEF_CMD, 32'h3);
        model.set_coefficient(2, 1, 7, 32'h12_3456);
        coef_read(1, 2, 7, coefficient);
        if (coefficient != 32'h12_3456)
            fail($sformatf("spi: lane 1 word 7 of pair 2 reads %0d after a command with both bits", coefficient));
        coef_command(4, 0, 2, 1, 32'h11_1111);
        coef_command(1, 0, 26, 1, 32'h22_2222);
        coef_read(5, 0, 30, coefficient);
        if (coefficient != 0)
            fail($sformatf("spi: lane 5 word 30 reads %0d", coefficient));
        coef_read(0, 0, 2, coefficient);
        if (coefficient != 0)
            fail($sformatf("spi: lane 0 word 2 of pair 0 reads %0d after a write to lane 4", coefficient));
        coef_read(1, 0, 2, coefficient);
        if (coefficient != 0)
            fail($sformatf("spi: lane 1 word 2 of pair 0 reads %0d after a write to word 26", coefficient));

        // pair 3's echo loaded while pairs 0 to 2 run
        fork
            traffic(120, 4'h7, 0);
            begin
                coef_command(0, 3, 20, 1, -6 * 16384);
                model.set_coefficient(3, 0, 20, -6 * 16384);
                coef_command(0, 3, 21, 1, 2 * 16384);
                model.set_coefficient(3, 0, 21, 2 * 16384);
                coef_read(0, 3, 20, coefficient);
                if (coefficient != -6 * 16384)
                    fail($sformatf("spi: EC tap 4 of pair 3 reads %0d after its write", coefficient));
                coef_expect(1, 0, 4, "spi: EC tap 12 of pair 0 in traffic");
                coef_expect(0, 1, 3, "spi: FFE tap 3 of pair 1 in traffic");
            end
        join
        traffic(90, 4'h8, 0);
        drain();
        check_counts("spi: training");
        for (int k = 16; k < 20; k++)
            coef_expect(0, 0, k, "spi: trained echo canceller of pair 0");
        coef_expect(3, 1, 8, "spi: DFE tap 1 of pair 1 after two-level training");
        if (sent_mismatches(3, 3, decoded[3] - 1) != 0)
            fail($sformatf("spi: pair 3 with its echo loaded has %0d decoding errors", sent_mismatches(3, 3, decoded[3] - 1)));

        // out of training: every pair in PAM-32 with far-end data, the echo canceller on a step shift above 7
        reg_write(REG_SLICER, 0);
        reg_write(REG_MU, 32'h4C4);
        model.configure(regs);
        far_mode[0] = 0;
        far_mode[1] = 0;
        traffic(80, 4'hF, 0);
        drain();
        check_counts("spi: after training");
        check_status("spi");
        coef_expect(1, 2, 5, "spi: EC tap 13 of pair 2 with MU_EC 12");
        coef_expect(2, 1, 20, "spi: EC tap 52 of pair 1 with MU_EC 12");

        // coefficients at their limits: LMS saturates them at 24 bits, and y saturates at 16; the upper threshold
        // at its maximum keeps the pair from being erased and frozen
        reg_write(REG_ERASE_HI, 32'h3F_FFFF);
        model.configure(regs);
        for (int word = 0; word < 4; word++) begin
            coef_command(0, 3, word, 1, (word < 3) ? 32'h7F_FFFF : 32'h80_0000);
            model.set_coefficient(3, 0, word, (word < 3) ? 32'h7F_FFFF : 32'h80_0000);
        end
        traffic(24, 4'h8, 0);
        wait_cycles(300);
        for (int word = 0; word < 4; word++)
            coef_expect(0, 3, word, "spi: FFE tap at its limit");

        // COEF_DATA in the first cycle in which COEF_CMD reads idle
        drain();
        soft_reset();
        coef_done_cycle();
        reg_write(REG_FFE_REF, regs.read(REG_FFE_REF));
        start_engine();

        // pair 0 alone after the reset must release at its symbols 63 and 79, as if the other pairs ran
        traffic(80, 4'h1, 0);
        traffic(24, 4'hE, 0);
        drain();
        if (decoded[0] != 32)
            fail($sformatf("spi: pair 0 running alone decoded %0d symbols, expected 32", decoded[0]));
        check_counts("spi: after the held reads");
        check_coefficients("spi: after the held reads");

        // a read while clk is stopped returns 0, and the next frame with clk running works
        wait_cycles(20);
        clk_stopped = 1;
        #(200.0);
        reg_expect(REG_ID, 0, 32'hFFFF_FFFF, "spi: ID read with clk stopped");
        clk_stopped = 0;
        u_dd.restart();
        #(200.0);
        reg_expect(REG_ID, 32'h4D52_0001, 32'hFFFF_FFFF, "spi: ID after clk runs again");

        // the AFE FIFO filled while clk is stopped, twice, with the FIFO's pointers one word apart between the two
        stopped_clock_words("spi: eight AFE words with clk stopped");
        traffic(1, 4'h1, 0);
        stopped_clock_words("spi: eight AFE words with clk stopped, one word later");
        check_coefficients("spi: after the words sent with clk stopped");
    endtask

    // EIGHT AFE WORDS WITH clk STOPPED
    // The AFE FIFO holds eight words, so two words of each pair sent while clk is held low must all reach the
    // sample buffers once it runs again and make two passes of each pair, with no framer symbol.
    task automatic stopped_clock_words(string what);
        int       sample [4][2];
        int       unused;
        bit [3:0] nibble [4][2];
        while (!(u_afe.idle() && u_fr.idle()))
            @(posedge clk);
        wait_cycles(200);
        clk_stopped = 1;
        for (int k = 0; k < 2; k++)
            for (int p = 0; p < 4; p++) begin
                channel_sample(p, sample[p][k], unused, nibble[p][k]);
                u_afe.push(2'(p), sample[p][k], cycle, 4, 0);
            end
        while (!u_afe.idle())
            @(negedge afe_clk);
        #(100.0);
        clk_stopped = 0;
        u_dd.restart();
        wait_cycles(300);
        for (int p = 0; p < 4; p++)
            for (int k = 0; k < 2; k++)
                reference_pass(p, sample[p][k], symbol_taken(p), nibble[p][k]);
        check_counts(what);
    endtask

    // COEFFICIENT READ DONE, CYCLE BY CYCLE
    // A read of lane 0 pair 3 word 15 waits in COEF_CMD through a soft reset and is served after the sweep, so it
    // completes a fixed time after the write that ends the reset. Each trial repeats that write at one phase of
    // clk and then reads one register, its sampling cycle moved by the trial's offset. Halving finds the first
    // cycle in which COEF_CMD reads idle. From that cycle COEF_DATA must hold the new word, and in the cycle
    // before it the word of the previous read. The sweep presets word 15 to 1.0 only while FFE_REF is 15, so
    // the trials alternate FFE_REF between 15 and 14 and each read returns the other word than the one before.
    int  done_trials = 0;
    real held_read_delay = 0;           // cycles from the 48th edge of the release to the read's eighth edge

    function automatic logic [31:0] held_read_word(int trial);
        return (trial % 2 == 0) ? 32'h40_0000 : 32'h0;
    endfunction

    task automatic held_read_trial(int offset, logic [6:0] address, output logic [31:0] value);
        realtime start;
        realtime released;
        u_spi.write(REG_CTRL, 32'h1);
        u_spi.write(REG_FFE_REF, (done_trials % 2 == 0) ? 32'd15 : 32'd14);
        u_spi.write(REG_COEF_CMD, 32'h1);
        @(posedge clk);
        #(1.0);
        start = $realtime;
        u_spi.write(REG_CTRL, 32'h0);
        released = u_spi.last_edge_time;
        #(start + 5350.0 + real'(offset) * period_ns - $realtime);
        held_read_delay = ($realtime + u_spi.edge_offset_ns(8) - released) / period_ns;
        u_spi.read(address, value);
        wait_cycles(300);
        done_trials++;
    endtask

    task automatic coef_done_cycle();
        logic [31:0] value;
        int          busy_at;
        int          idle_at;
        int          middle;
        real         done_delay;
        done_trials = 0;
        u_spi.write(REG_COEF_ADDR, 32'h030F);
        busy_at = -32;
        idle_at = 31;
        held_read_trial(busy_at, REG_COEF_CMD, value);
        if (!value[8])
            fail("spi: the held read was done before the earliest trial");
        held_read_trial(idle_at, REG_COEF_CMD, value);
        if (value[8])
            fail("spi: the held read was still busy in the latest trial");
        while (idle_at - busy_at > 1) begin
            middle = (busy_at + idle_at) / 2;
            held_read_trial(middle, REG_COEF_CMD, value);
            if (value[8])
                busy_at = middle;
            else
                idle_at = middle;
        end

        // The read is served in cycle 15 of slot 3, 184 cycles after the first edge out of reset, which comes
        // within five cycles of the release's 48th edge. A read samples within four cycles of its eighth edge, so a
        // slot out of place moves the first idle read out of this window by a whole slot.
        held_read_trial(idle_at, REG_COEF_DATA, value);
        done_delay = held_read_delay;
        if (done_delay < 182.0 || done_delay > 196.0)
            fail($sformatf("spi: the held read of pair 3 word 15 was done %0.1f cycles after the release, not in slot 3 (182 to 196)",
                           done_delay));
        if (value !== held_read_word(done_trials - 1))
            fail($sformatf("spi: COEF_DATA reads %08h in the first cycle that COEF_CMD reads idle, expected %08h", value,
                           held_read_word(done_trials - 1)));
        held_read_trial(busy_at, REG_COEF_DATA, value);
        if (value !== held_read_word(done_trials - 2))
            fail($sformatf("spi: COEF_DATA reads %08h in the last busy cycle, expected the previous read's %08h", value,
                           held_read_word(done_trials - 2)));
        note($sformatf("spi: held reads done %0d cycles into the trial window, %0.1f cycles after the release",
                       idle_at + 32, done_delay));
        u_spi.write(REG_CTRL, 32'h1);
    endtask

    // MEMORY BIST
    // A run from idle within 3,000 cycles with its result on the pins and in the registers, a second start
    // request ignored, and runs with afe_clk and with fr_clk stopped, each followed by traffic.
    task automatic run_bist();
        logic [31:0] value;
        longint      start;
        watchdog_cycles = 240000;
        regs.write(REG_ADAPT, 32'h7F);
        regs.write(REG_MU, 32'h444);
        irq_enable = 32'h10;
        for (int p = 0; p < 4; p++)
            benign_channel(p);
        power_up();
        write_settings();
        start_engine();
        traffic(80, 4'hF, 0);
        drain();

        // from traffic to BIST and back; the last symbol decoded before the start is pair 3's symbol 79, which
        // asked for a traceback, and the new session must not repeat it
        bist_run("bist from idle", 2);
        reg_expect(REG_BIST_RESULT, 0, 32'hFFFF_FFFF, "bist: BIST_RESULT");
        reg_expect(REG_STATUS, 32'h200, 32'h700, "bist: STATUS after the run");
        reg_expect(REG_IRQ_STATUS, 32'h10, 32'h3F, "bist: BIST done interrupt");
        check_irq("bist: done");
        reg_write(REG_IRQ_STATUS, 32'h10);
        check_irq("bist: done cleared");
        reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "bist: CTRL after the run");
        traffic(70, 4'hF, 0);
        drain();
        check_counts("bist: traffic after the run");

        // SOFT_RESET set during a run keeps the engine in reset after it, so these words are discarded
        bist_run("bist with SOFT_RESET set in the run", 3);
        reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "bist: CTRL after a run with SOFT_RESET set");
        u_afe.push(2'd0, 100, cycle);
        u_afe.push(2'd1, 200, cycle + 100);
        wait_cycles(400);
        start_engine();
        traffic(70, 4'hF, 0);
        drain();
        check_counts("bist: after the run with SOFT_RESET set");

        // SOFT_RESET cleared during a run: the engine still waits for the end of the run, then sweeps
        bist_run("bist started with SOFT_RESET set and cleared in the run", 0, 32'h3);
        traffic(70, 4'hF, 1);
        drain();
        check_counts("bist: after the run with SOFT_RESET cleared");

        // test_mode high for 200 cycles in the fourth march element disables every macro, so the writes of 1
        // there are lost and the fifth element's reads fail in all nine; the fail stays until the next start
        bist_run("bist with test_mode raised in the march", -1, 32'h2, 1400);
        reg_expect(REG_BIST_RESULT, 32'h1FF, 32'hFFFF_FFFF, "bist: BIST_RESULT after macros missed writes");
        reg_expect(REG_STATUS, 32'h600, 32'h700, "bist: STATUS after the failed run");
        traffic(70, 4'hF, 0);
        drain();
        check_counts("bist: after the failed run");
        if (bist_done !== 1'b1 || bist_fail !== 1'b1)
            fail($sformatf("bist: bist_done %b bist_fail %b in traffic after the failed run", bist_done, bist_fail));
        reg_expect(REG_STATUS, 32'h600, 32'h700, "bist: STATUS in traffic after the failed run");

        // afe_clk stopped: soft reset, BIST and the engine go on
        u_afe.stopped = 1;
        wait_cycles(20);
        soft_reset();
        start_engine();
        wait_cycles(300);
        reg_expect(REG_STATUS, 0, 32'h800, "bist: sweep done with afe_clk stopped");
        bist_run("bist with afe_clk stopped", -1);
        reg_expect(REG_BIST_RESULT, 0, 32'hFFFF_FFFF, "bist: BIST_RESULT after a run that passes again");
        u_afe.stopped = 0;
        wait_cycles(20);
        traffic(70, 4'hF, 0);
        drain();
        check_counts("bist: after afe_clk restarts");

        // fr_clk stopped: the passes take level 0, the missing counts saturate
        u_fr.stopped = 1;
        wait_cycles(20);
        soft_reset();
        start_engine();
        bist_run("bist with fr_clk stopped", -1);
        for (int p = 0; p < 4; p++)
            for (int m = 0; m < 270; m++)
                skip_symbol[p].push_back(m);
        traffic(270, 4'hF, 1);
        drain();
        check_counts("bist: with fr_clk stopped");
        for (int p = 0; p < 4; p++)
            skip_symbol[p].delete();
        u_fr.stopped = 0;
        wait_cycles(20);
        soft_reset();
        start_engine();
        wait_cycles(200);
        traffic(70, 4'hF, 0);
        drain();
        check_counts("bist: after fr_clk restarts");
        check_status("bist");
        check_coefficients("bist");
    endtask

    // one BIST run: the engine drops the link at once, bist_done comes within 3,000 cycles without a fault, and a
    // CTRL write during the run (second_write, when not negative) starts nothing. With test_from set, test_mode
    // is high for 200 cycles from that many cycles after the start, and the run must fail.
    task automatic bist_run(string what, int second_write, logic [31:0] start_value = 32'h2, int test_from = -1);
        logic [31:0] value;
        longint      start;
        longint      done_at;
        engine_reset_write(start_value, start);
        fork
            begin
                wait_until(start + CUT_CYCLES);
                if (dd_data !== 4'h0 || led_sync !== 4'h0)
                    fail($sformatf("%s: dd_data %b led_sync %b after the start", what, dd_data, led_sync));
                if (bist_done !== 1'b0)
                    fail($sformatf("%s: bist_done stays high after the start", what));
            end
            begin
                reg_read(REG_STATUS, value);
                if (value[10:8] !== 3'b001)
                    fail($sformatf("%s: STATUS BIST bits %b during the run", what, value[10:8]));
                if (second_write >= 0)
                    reg_write(REG_CTRL, 32'(second_write));
            end
        join
        if (test_from >= 0) begin
            wait_until(start + test_from);
            test_mode = 1;
            wait_cycles(200);
            test_mode = 0;
        end
        while (bist_done !== 1'b1 && cycle < start + 3400)
            @(posedge clk);
        done_at = cycle;
        note($sformatf("%s: bist_done %0d cycles after the start", what, done_at - start));
        if (done_at - start > 3000)
            fail($sformatf("%s: bist_done after %0d cycles", what, done_at - start));
        if (bist_fail !== (test_from >= 0))
            fail($sformatf("%s: bist_fail is %b", what, bist_fail));
        start_engine_after(done_at);
    endtask

    // the engine starts its sweep when the BIST run ends
    function automatic void start_engine_after(longint done_at);
        model.configure(regs);
        model.reset();
        for (int p = 0; p < 4; p++) begin
            sent[p].delete();
            passes[p] = 0;
            led_history[p].delete();
            first_release[p] = -1;
            decoded[p] = 0;
            decoded_log[p].delete();
            symbol_cycles[p].delete();
            place_valid[p] = 0;
        end
        frame_zero = done_at + BIST_SWEEP_LATENCY;
    endfunction

    // DR-05: ONE EXTRA FRAMER SYMBOL for pair 3
    // The framer stream of pair 3 slips by one symbol in steady traffic, so its echo history is off by a tap. The
    // pair is erased, released by the length limit, kept from a new erasure by the hold-off while its echo
    // canceller moves by one tap, and decodes right again; the other pairs are undisturbed.
    task automatic run_slip();
        int     coefficient;
        int     symbols;
        longint fall;
        longint rise;
        watchdog_cycles = 90000;
        symbols = 420;
        fall = -1;
        rise = -1;
        for (int p = 0; p < 4; p++) begin
            channel[p].set_line('{256});
            channel[p].noise_amplitude = 4;
        end
        channel[3].set_echo('{0, 4, -2});
        regs.write(REG_ADAPT, 32'h2F);
        regs.write(REG_MU, 32'h020);
        regs.write(REG_ERASE_HI, 400000);
        regs.write(REG_ERASE_LO, 250000);
        regs.write(REG_ERASE_MAX, 32);
        irq_enable = 32'h08;
        power_up();
        write_settings();
        start_engine();
        coef_command(0, 3, 17, 1, -4 * 16384);
        model.set_coefficient(3, 0, 17, -4 * 16384);
        coef_command(0, 3, 18, 1, 2 * 16384);
        model.set_coefficient(3, 0, 18, 2 * 16384);
        slip_at[3] = 120;
        check_sent = 1;
        fork
            begin
                while (!(passes[3] > 120))
                    @(posedge clk);
                while (led_sync[3] === 1'b1 && traffic_running)
                    @(posedge clk);
                fall = cycle;
                while (led_sync[3] === 1'b0 && traffic_running)
                    @(posedge clk);
                rise = cycle;
            end
            traffic(symbols, 4'hF, 1);
            begin
                while (!(passes[3] >= 100))
                    @(posedge clk);
                if (led_sync !== 4'hF)
                    fail($sformatf("slip: led_sync %b before the slip", led_sync));
                while (!(model.erasure.releases[3] > 0))
                    @(posedge clk);
                while (!(passes[3] >= 380))
                    @(posedge clk);
                reg_expect(REG_IRQ_STATUS, 32'h08, 32'h0F, "slip: timed release of pair 3");
                if (irq !== 1'b1)
                    fail("slip: irq low after the timed release");
            end
        join
        drain();
        if (fall < 0 || rise <= fall)
            fail("slip: led_sync[3] did not fall and come back after the slip");
        else if (rise - fall > (32 + 8) * 96)
            fail($sformatf("slip: led_sync[3] low for %0d cycles, beyond the length limit of 32 symbols",
                           rise - fall));
        note($sformatf("slip: led_sync[3] low from cycle %0d for %0.1f symbol periods", fall,
                       real'(rise - fall) / 96.0));
        check_counts("slip");
        check_status("slip");
        check_coefficients("slip");
        if (model.erasure.held_off[3])
            fail("slip: the scenario ended before pair 3 left its hold-off");
        coef_expect(0, 3, 16, "slip: EC tap 0 of pair 3 after the slip");
        for (int p = 0; p < 4; p++)
            if (sent_mismatches(p, 0, decoded[p] - 1) != 0)
                fail($sformatf("slip: pair %0d has %0d decoding errors", p, sent_mismatches(p, 0, decoded[p] - 1)));
        slip_at[3] = -1;
    endtask

    // DR-02: RANDOM MEMORY CONTENTS
    // From the simulator's random start, and again after a soft reset inside an impulse burst, nothing stale may
    // reach dd_data, the window sums start from zero, and the decoded symbols match the model.
    task automatic run_random_start();
        watchdog_cycles = 120000;
        for (int p = 0; p < 4; p++)
            benign_channel(p);
        regs.write(REG_ADAPT, 32'h7F);
        regs.write(REG_MU, 32'h444);
        regs.write(REG_ERASE_MAX, 30);
        irq_enable = 32'h03;
        power_up();
        write_settings();
        start_engine();
        channel[0].add_burst(60, 90, 3000);
        channel[1].add_burst(60, 90, 4000);
        fork
            traffic(100, 4'hF, 0);
            begin
                while (!(passes[1] >= 100 && !traffic_running))
                    @(posedge clk);
            end
        join
        if (!model.erased(0) || !model.erased(1))
            fail("random_start: the soft reset is not inside the erasure as planned");
        soft_reset();
        u_afe.flush();
        u_fr.flush();
        wait_cycles(40);
        start_engine();
        traffic(150, 4'hF, 0);
        drain();
        check_counts("random_start");
        check_status("random_start");
        check_coefficients("random_start");
        if (model.erasure.releases[0] == 0 || model.erasure.releases[1] == 0 || model.erasure.releases[2] != 0 ||
            model.erasure.releases[3] != 0)
            fail("random_start: the bursts after the soft reset did not meet the length limit as planned");
        reg_expect(REG_IRQ_STATUS, 32'h03, 32'h3F, "random_start: timed releases of pairs 0 and 1");
        check_irq("random_start: timed releases");
        reg_write(REG_IRQ_STATUS, 32'h01);
        reg_expect(REG_IRQ_STATUS, 32'h02, 32'h3F, "random_start: release bit of pair 0 cleared alone");
        check_irq("random_start: one release bit left");
    endtask

    // EACH RESET ALONE in mid-traffic, with an access in the first cycle after it ends
    task automatic run_resets();
        watchdog_cycles = 260000;
        for (int p = 0; p < 4; p++)
            benign_channel(p);
        regs.write(REG_ADAPT, 32'h7F);
        regs.write(REG_MU, 32'h444);
        power_up();
        write_settings();
        start_engine();

        // chip reset while symbols flow on dd_data
        fork
            traffic(100, 4'hF, 0);
            begin
                while (!(decoded[0] >= 20))
                    @(posedge clk);
                traffic_stop = 1;
                chip_reset(200.0);
            end
        join
        traffic_stop = 0;
        u_afe.flush();
        u_fr.flush();
        for (int p = 0; p < 4; p++) begin
            missing_expected[p] = 0;
            dropped_expected[p] = 0;
            drops_expected[p] = 0;
        end
        // the engine stays in reset, so these are discarded; the first frame may start 100 ns after the reset
        edge_transfers_push($realtime);
        #(100.0);
        reg_expect(REG_ID, 32'h4D52_0001, 32'hFFFF_FFFF, "resets: ID in the first frame after the chip reset");
        reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "resets: CTRL after the chip reset");
        reg_expect(REG_MU, 32'h888, 32'hFFFF_FFFF, "resets: MU after the chip reset");
        regs.write(REG_ADAPT, 32'h7F);
        regs.write(REG_MU, 32'h444);
        write_settings();
        start_engine_with_edge_transfers("resets: chip reset");
        traffic(90, 4'hF, 0);
        drain();
        check_counts("resets: after the chip reset");

        // soft reset while symbols flow, with an AFE word and a framer symbol in the first cycle after it ends
        fork
            traffic(100, 4'hF, 0);
            begin
                while (!(decoded[1] >= 20))
                    @(posedge clk);
                traffic_stop = 1;
                soft_reset();
            end
        join
        traffic_stop = 0;
        u_afe.flush();
        u_fr.flush();
        wait_cycles(60);
        reg_expect(REG_MU, 32'h444, 32'hFFFF_FFFF, "resets: registers kept through the soft reset");
        start_engine_with_edge_transfers("resets: soft reset");
        traffic(90, 4'hF, 0);
        drain();
        check_counts("resets: after the soft reset");

        // SPI frame reset: cut frames do nothing, the link goes on, the next frame works
        fork
            traffic(100, 4'hF, 0);
            begin
                while (!(decoded[2] >= 10))
                    @(posedge clk);
                spi_cut_frames();
            end
        join
        drain();
        check_counts("resets: SPI frame resets");
        reg_expect(REG_AFE_ERRORS, 0, 32'hFFFF_FFFF, "resets: framing errors");
        check_status("resets");
        check_coefficients("resets");
    endtask

    // frames cut by spi_cs_n at several bits: a write of SOFT_RESET and of ERASE_WEIGHT, and a read in its data
    task automatic spi_cut_frames();
        logic [31:0] value;
        int          cuts [] = '{1, 8, 9, 16, 17, 33, 40, 47};
        foreach (cuts[k]) begin
            u_spi.frame({1'b0, REG_CTRL, 8'h00, 32'h1}, cuts[k], value);
            reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, $sformatf("resets: CTRL after a write cut at %0d bits", cuts[k]));
            u_spi.frame({1'b0, REG_ERASE_WEIGHT, 8'h00, 32'h9}, cuts[k], value);
            reg_expect(REG_ERASE_WEIGHT, 4, 32'hFFFF_FFFF, $sformatf("resets: ERASE_WEIGHT after a write cut at %0d bits", cuts[k]));
        end
        // ID bit 27 is 1 and on spi_miso when the frame is cut after the edge of bit 28
        u_spi.frame({1'b1, REG_ID, 8'h00, 32'h0}, 20, value);
        if (spi_miso !== 1'b0)
            fail("resets: spi_miso high after a read was cut");
        if (value[31:28] !== 4'b0100)
            fail($sformatf("resets: ID's first data bits %b before the cut", value[31:28]));
        reg_expect(REG_ID, 32'h4D52_0001, 32'hFFFF_FFFF, "resets: ID in the first frame after a cut read");
    endtask

    // ALL RESETS TOGETHER at their minimum length: from the random start, and in traffic with a frame in flight
    task automatic run_reset_all();
        int       sample;
        int       near;
        bit [3:0] nibble;
        watchdog_cycles = 160000;
        for (int p = 0; p < 4; p++)
            benign_channel(p);

        // the chip reset at 200 ns, with spi_cs_n high, from the random start
        u_dd.checking = 0;
        #(1.0);
        rst_n = 0;
        #(195.0);
        check_reset_outputs("reset_all: end of the first chip reset");
        #(5.0);
        rst_n = 1;
        u_dd.clear();
        u_dd.restart();
        edge_transfers_push($realtime);
        #(100.0);
        reg_expect(REG_ID, 32'h4D52_0001, 32'hFFFF_FFFF, "reset_all: ID in the first frame allowed");
        u_dd.checking = 1;
        reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "reset_all: CTRL after the random start");
        reg_expect(REG_STATUS, 0, 32'hFFFF_F7FF, "reset_all: STATUS after the random start");
        regs.write(REG_ADAPT, 32'h7F);
        regs.write(REG_MU, 32'h444);
        write_settings();
        start_engine();
        traffic(90, 4'hF, 0);
        drain();
        check_counts("reset_all: after the random start");

        // in traffic: a write of SOFT_RESET in flight, cut by spi_cs_n and the chip reset together
        fork
            traffic(100, 4'hF, 0);
            begin
                logic [31:0] value;
                while (!(decoded[3] >= 10))
                    @(posedge clk);
                fork
                    u_spi.frame({1'b0, REG_CTRL, 8'h00, 32'h1}, 30, value);
                join_none
                while (!(u_spi.spi_cs_n === 1'b0))
                    @(posedge clk);
                #(1500.0);
                traffic_stop = 1;
                chip_reset(200.0);
                wait fork;
            end
        join
        traffic_stop = 0;
        u_afe.flush();
        u_fr.flush();
        for (int p = 0; p < 4; p++) begin
            missing_expected[p] = 0;
            dropped_expected[p] = 0;
            drops_expected[p] = 0;
        end
        reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "reset_all: CTRL after the second reset");
        reg_expect(REG_ADAPT, 32'h0F, 32'hFFFF_FFFF, "reset_all: ADAPT after the second reset");
        regs.write(REG_ADAPT, 32'h7F);
        regs.write(REG_MU, 32'h444);
        write_settings();
        start_engine();
        traffic(90, 4'hF, 0);
        drain();
        check_counts("reset_all: after the second reset");
        check_status("reset_all");
        check_coefficients("reset_all");
    endtask

    // DR-06: BIST STARTED AT EACH CYCLE OF A SLOT in sustained traffic
    // Each start falls a whole number of frames plus one more cycle after the end of the previous run, so the 24
    // starts after the first meet the 24 cycle offsets of a slot. Nothing reaches dd_data from a start until 64
    // symbols of a pair after it, and every session decodes as the model does.
    task automatic run_bist_slots();
        longint reference;
        longint start;
        realtime edge_time;
        watchdog_cycles = 330000;
        for (int p = 0; p < 4; p++)
            benign_channel(p);
        regs.write(REG_ADAPT, 32'h7F);
        regs.write(REG_MU, 32'h444);
        power_up();
        write_settings();
        start_engine();
        reference = u_spi.last_edge_cycle;
        for (int offset = -1; offset < 24; offset++) begin
            fork
                traffic(200, 4'hF, 1);
                begin
                    // the 48th edge half a cycle after the edge of the chosen cycle
                    start = reference + 96 * 86 + (offset < 0 ? 0 : offset);
                    edge_time = (real'(start) - 0.5) * period_ns + period_ns / 2.0 + 1.0;
                    #(edge_time - u_spi.edge_offset_ns() - $realtime);
                    bist_run($sformatf("bist at slot offset %0d", offset), -1);
                    reference = cycle;
                end
            join
        end
        traffic(80, 4'hF, 1);
        drain();
        check_counts("bist_slots");
        reg_expect(REG_BIST_RESULT, 0, 32'hFFFF_FFFF, "bist_slots: BIST_RESULT");
        check_status("bist_slots");
        check_coefficients("bist_slots");
    endtask

    // RESETS SWEPT OVER A TRANSFER BETWEEN CLOCKS
    // The chip reset and the soft reset are asserted, and the soft reset is released, at each core cycle of an AFE
    // word of pair 1 (from just before its first nibble until it has reached the sample buffer) and of a framer
    // symbol (from just before its capture until it has reached its place). Between the points pair 1 runs three
    // rounds, and its counts and one coefficient, which with a step shift of 0 carries the samples and symbols
    // exactly, must match the model, so that no cut, stale or doubled transfer goes unseen.
    task automatic run_reset_sweep();
        int  points;
        // A release lets the bus side out of reset on the second edge of its clock after the write acts, so its
        // sweep lies that far before the capture.
        real sweep_first [3][2] = '{'{-10.0, -10.0}, '{-10.0, -10.0}, '{-105.0, -150.0}};
        watchdog_cycles = 520000;
        channel[1].set_echo('{3, -2, 1});
        regs.write(REG_ADAPT, 32'h3F);
        regs.write(REG_MU, 32'h000);
        power_up();
        reg_write(REG_ADAPT, regs.read(REG_ADAPT));
        reg_write(REG_MU, regs.read(REG_MU));
        start_engine();
        points = 0;
        // a word cut by a soft reset, or lost before the write side leaves reset, counts no framing error
        for (int kind = 0; kind < 3; kind++) begin
            for (int bus = 0; bus < 2; bus++)
                for (int step = 0; step < (bus == 0 || kind == 2 ? 11 : 8); step++) begin
                    sweep_point(kind, bus, sweep_first[kind][bus] + real'(step) * period_ns);
                    points++;
                end
            if (kind > 0)
                reg_expect(REG_AFE_ERRORS, 0, 32'hFFFF_FFFF, "reset_sweep: framing errors");
        end
        sweep_session(2, "reset_sweep: last point");
        traffic(70, 4'hF, 0);
        drain();
        check_counts("reset_sweep: the end");
        check_status("reset_sweep");
        check_coefficients("reset_sweep");
        note($sformatf("reset_sweep: %0d points", points));
    endtask

    // three rounds of pair 1, then its counts and the coefficient that carries the bus's transfers
    task automatic sweep_session(int bus, string what);
        logic [31:0] value;
        traffic(3, 4'b0010, 0);
        wait_cycles(250);
        reg_read(REG_COUNT0 + 7'd1, value);
        reg_write(REG_COUNT0 + 7'd1, 0);
        if (value[23:0] !== {8'(dropped_expected[1]), 8'(missing_expected[1]), 8'(drops_expected[1])})
            fail($sformatf("%s: COUNT1 reads %06h, expected drops %0d missing %0d dropped %0d", what, value[23:0],
                           drops_expected[1], missing_expected[1], dropped_expected[1]));
        drops_expected[1] = 0;
        missing_expected[1] = 0;
        dropped_expected[1] = 0;
        if (bus != 1)
            coef_expect(0, 1, 0, {what, ": FFE tap 0 of pair 1"});
        if (bus != 0)
            coef_expect(0, 1, 16, {what, ": EC tap 0 of pair 1"});
    endtask

    // one point: kind 0 asserts the chip reset, 1 the soft reset, 2 releases the soft reset, at delta_ns after the
    // edge that captures the word's first nibble (bus 0) or the symbol (bus 1)
    task automatic sweep_point(int kind, int bus, real delta_ns);
        string       what;
        realtime     capture;
        realtime     edge_at;
        int          sample;
        int          near;
        bit [3:0]    nibble;
        logic [31:0] value;
        what = $sformatf("reset_sweep: %s %0.1f ns after the %s", kind == 0 ? "chip reset" :
                         (kind == 1 ? "soft reset" : "soft reset release"), delta_ns,
                         bus == 0 ? "first nibble" : "framer symbol");
        sweep_session(bus, what);
        if (kind == 2)
            soft_reset();

        // the transfer, far enough ahead for the SPI frame that times the reset
        channel_sample(1, sample, near, nibble);
        if (bus == 0) begin
            capture = u_afe.rising_after($realtime + 5000.0, 1);
            u_afe.push_on_edge(2'd1, sample, capture);
        end else begin
            capture = u_fr.rising_after($realtime + 5000.0, 1);
            u_fr.push_on_edge(2'd1, near, capture);
        end
        edge_at = capture + delta_ns;

        case (kind)
            0: begin
                #(edge_at - $realtime);
                chip_reset(200.0);
                reg_write(REG_ADAPT, 32'h3F);
                reg_write(REG_MU, 32'h000);
                start_engine();
            end
            1: begin
                #(edge_at - u_spi.edge_offset_ns() - $realtime);
                soft_reset();
                start_engine();
            end
            default: begin
                #(edge_at - u_spi.edge_offset_ns() - $realtime);
                start_engine();
                if (u_spi.last_edge_time - edge_at > 0.01 || edge_at - u_spi.last_edge_time > 0.01)
                    fail($sformatf("%s: the release edge came at %0.3f ns, planned %0.3f ns", what,
                                   u_spi.last_edge_time, edge_at));

                // a word may be taken whole, and a symbol may be kept; a probe sample tells which
                wait_until(frame_zero + 150);
                if (bus == 1) begin
                    int unused_near;
                    bit [3:0] unused_nibble;
                    channel_sample(1, sample, unused_near, unused_nibble);
                    u_afe.push(2'd1, sample, cycle);
                end
                wait_cycles(150);
                reg_read(REG_COUNT0 + 7'd1, value);
                reg_write(REG_COUNT0 + 7'd1, 0);
                if (value[7:0] != 0 || value[23:16] != 0 || value[15:8] > 1)
                    fail($sformatf("%s: COUNT1 reads %06h after the release", what, value[23:0]));
                if (bus == 0 && value[15:8] == 1)
                    reference_pass(1, sample, 0, nibble);
                if (bus == 1)
                    reference_pass(1, sample, value[15:8] == 1 ? 0 : near, nibble);
                note($sformatf("%s: %s", what, (bus == 0) == (value[15:8] == 1) ? "taken" : "lost"));
            end
        endcase
        if (kind != 2)
            wait_cycles(200);
    endtask
