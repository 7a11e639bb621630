`timescale 1ns / 1ps

module munia_tb;
    import munia_model_pkg::*;

    // REGISTER MAP
    localparam logic [6:0] REG_ID           = 7'h00;
    localparam logic [6:0] REG_CTRL         = 7'h01;
    localparam logic [6:0] REG_ADAPT        = 7'h02;
    localparam logic [6:0] REG_MU           = 7'h03;
    localparam logic [6:0] REG_SLICER       = 7'h04;
    localparam logic [6:0] REG_FFE_REF      = 7'h05;
    localparam logic [6:0] REG_ERASE_HI     = 7'h06;
    localparam logic [6:0] REG_ERASE_LO     = 7'h07;
    localparam logic [6:0] REG_ERASE_MAX    = 7'h08;
    localparam logic [6:0] REG_ERASE_WEIGHT = 7'h09;
    localparam logic [6:0] REG_STATUS       = 7'h0A;
    localparam logic [6:0] REG_IRQ_STATUS   = 7'h0B;
    localparam logic [6:0] REG_IRQ_ENABLE   = 7'h0C;
    localparam logic [6:0] REG_BIST_RESULT  = 7'h0D;
    localparam logic [6:0] REG_COEF_ADDR    = 7'h0E;
    localparam logic [6:0] REG_COEF_DATA    = 7'h0F;
    localparam logic [6:0] REG_COEF_CMD     = 7'h10;
    localparam logic [6:0] REG_COUNT0       = 7'h11;
    localparam logic [6:0] REG_AFE_ERRORS   = 7'h15;

    localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;
    localparam int     ROUND = 150;          // loose pacing: a pair's rounds never share a slot window
    localparam int     SWEEP_LATENCY = 102;  // clearing SOFT_RESET to slot 0: the register crossing and the sweep
    localparam int     BIST_SWEEP_LATENCY = 98;  // bist_done to slot 0
    localparam int     CUT_CYCLES = 24;      // a symbol on dd_data lasts 20 cycles

    // CLOCK AND CYCLE COUNT
    real    period_ns = 7.142;
    logic   clk = 0;
    bit     clk_stopped = 0;                 // held low while set
    longint cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.142;
        forever begin
            #(period_ns / 2.0);
            if (!clk_stopped || clk)
                clk = ~clk;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // PINS
    logic       rst_n = 1;
    logic       afe_clk;
    logic       afe_frame;
    logic [3:0] afe_data;
    logic       fr_clk;
    logic       fr_valid;
    logic [1:0] fr_pair;
    logic [4:0] fr_sym;
    logic       spi_sclk;
    logic       spi_cs_n;
    logic       spi_mosi;
    wire        spi_miso;
    wire        irq;
    wire        dd_clk;
    wire  [3:0] dd_data;
    wire  [3:0] led_sync;
    logic [3:0] scan_in = 4'h0;
    wire  [3:0] scan_out;
    logic       scan_en = 0;
    logic       test_mode = 0;
    wire        bist_done;
    wire        bist_fail;

    munia_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .afe_clk   (afe_clk),
        .afe_frame (afe_frame),
        .afe_data  (afe_data),
        .fr_clk    (fr_clk),
        .fr_valid  (fr_valid),
        .fr_pair   (fr_pair),
        .fr_sym    (fr_sym),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .dd_clk    (dd_clk),
        .dd_data   (dd_data),
        .led_sync  (led_sync),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .bist_done (bist_done),
        .bist_fail (bist_fail)
    );

    // BUS MODELS
    afe_driver u_afe (
        .cycle     (cycle),
        .afe_clk   (afe_clk),
        .afe_frame (afe_frame),
        .afe_data  (afe_data)
    );

    framer_driver u_fr (
        .cycle    (cycle),
        .fr_clk   (fr_clk),
        .fr_valid (fr_valid),
        .fr_pair  (fr_pair),
        .fr_sym   (fr_sym)
    );

    spi_master u_spi (
        .cycle    (cycle),
        .spi_sclk (spi_sclk),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    dd_receiver u_dd (
        .clk       (clk),
        .period_ns (period_ns),
        .cycle     (cycle),
        .dd_clk    (dd_clk),
        .dd_data   (dd_data)
    );

    // RESULT OF THE RUN
    string  test_name = "";
    int     seed = 1;
    int     bad_reference = -1;
    int     errors = 0;
    string  first_failure = "";
    longint watchdog_cycles = 400000;

    function automatic void fail(string message);
        errors++;
        if (errors == 1)
            first_failure = $sformatf("cycle %0d: %s", cycle, message);
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function automatic void note(string message);
        $display("cycle %0d: %s", cycle, message);
    endfunction

    task automatic wait_cycles(longint count);
        longint target;
        target = cycle + count;
        while (cycle < target)
            @(posedge clk);
    endtask

    task automatic wait_until(longint target);
        while (cycle < target)
            @(posedge clk);
    endtask

    // REFERENCE
    munia_model           model;
    munia_registers       regs;
    munia_trellis_encoder encoder [4];
    munia_channel         channel [4];
    munia_random          stimulus;
    logic [31:0]          irq_enable = 0;

    // PER-PAIR BOOKKEEPING since the last engine reset
    int       far_mode [4] = '{0, 0, 0, 0};        // 0 trellis-coded data, 1 silent, 2 two levels
    bit [3:0] sent [4][$];                         // far-end nibbles by pass
    int       passes [4] = '{0, 0, 0, 0};          // passes given to the model
    bit       led_history [4][$];                  // the model's led_sync after each pass
    int       first_release [4] = '{-1, -1, -1, -1};
    int       decoded [4] = '{0, 0, 0, 0};         // symbols checked on dd_data
    int       sent_errors [4] = '{0, 0, 0, 0};
    longint   symbol_cycles [4][$];
    bit [3:0] decoded_log [4][$];
    longint   quiet_from [4] = '{0, 0, 0, 0};      // dd_data must stay quiet from here
    longint   quiet_until [4] = '{NEVER, NEVER, NEVER, NEVER};
    longint   discard_from = -1;                   // symbols cut by a reset
    longint   discard_until = -1;
    bit       check_sent = 0;
    int       sent_delay = 0;

    // expected status counts since they were last cleared
    int       missing_expected [4] = '{0, 0, 0, 0};
    int       dropped_expected [4] = '{0, 0, 0, 0};
    int       drops_expected [4] = '{0, 0, 0, 0};

    // framer stream options
    int       skip_symbol [4][$];                  // passes whose framer symbol is withheld
    int       late_symbol [4][$];                  // passes whose symbol comes after the pass
    int       slip_at [4] = '{-1, -1, -1, -1};     // from this pass on the framer stream lags one symbol
    int       previous_near [4] = '{0, 0, 0, 0};
    bit       place_valid [4] = '{0, 0, 0, 0};
    int       place_level [4] = '{0, 0, 0, 0};
    int       pause_rounds [4] = '{0, 0, 0, 0};    // rounds with a framer symbol and no sample
    int       cut_word_at [4] = '{-1, -1, -1, -1};  // pass whose AFE word follows a word cut at two nibbles
    int       fall_word_at [4] = '{-1, -1, -1, -1}; // pass whose AFE word follows one framed on a falling edge

    // one coefficient followed pass by pass, for reads over SPI
    int       watch_pair = 0;
    int       watch_lane = 0;
    int       watch_word = 0;
    int       coef_trace [$];

    // framer symbols captured on clk while test_mode is high
    int       test_captures = 0;

    always @(posedge clk)
        if (test_mode && fr_valid)
            test_captures++;

    // traffic control
    longint   frame_zero = 0;                      // estimated cycle of slot 0
    bit       traffic_stop = 0;
    bit       traffic_running = 0;
    longint   last_sample_at [4] = '{0, 0, 0, 0};

    // SCOREBOARD OF dd_data
    // A symbol is compared once the model has released it; the model can trail the chip where a run learns a
    // pass's inputs from the counts, so a symbol waits in the receiver until then.
    function automatic bit check_symbol(int p, logic [3:0] nibble, longint start);
        logic [3:0] expected;
        int         k;
        if (start >= discard_from && start < discard_until)
            return 1;
        if (start >= quiet_from[p] && start < quiet_until[p]) begin
            fail($sformatf("pair %0d: symbol on dd_data at cycle %0d, before 64 symbols of the pair after the reset",
                           p, start));
            return 1;
        end
        if (model.released_count(p) == 0)
            return 0;
        expected = model.pop_released(p);
        if (nibble !== expected)
            fail($sformatf("pair %0d: decoded symbol %0d is %h, expected %h", p, decoded[p], nibble, expected));
        k = decoded[p] - sent_delay;
        if (check_sent && k >= 0 && k < sent[p].size() && nibble !== sent[p][k]) begin
            sent_errors[p]++;
            if (sent_errors[p] <= 3)
                note($sformatf("pair %0d: decoded symbol %0d is %h, the far end sent %h", p, decoded[p], nibble,
                               sent[p][k]));
        end
        decoded[p]++;
        decoded_log[p].push_back(nibble);
        symbol_cycles[p].push_back(start);
        return 1;
    endfunction

    always @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            while (u_dd.symbols[p].size() != 0) begin
                if (!check_symbol(p, u_dd.symbols[p][0].nibble, u_dd.symbols[p][0].start_cycle))
                    break;
                void'(u_dd.symbols[p].pop_front());
            end
        end
    end

    // symbols that the model never released
    function automatic void check_unmatched(string what);
        for (int p = 0; p < 4; p++) begin
            if (u_dd.symbols[p].size() != 0)
                fail($sformatf("%s: pair %0d gave %0d symbols on dd_data beyond the model's, first %h at cycle %0d",
                               what, p, u_dd.symbols[p].size(), u_dd.symbols[p][0].nibble,
                               u_dd.symbols[p][0].start_cycle));
            u_dd.symbols[p].delete();
        end
    endfunction

    // SPI ACCESS
    task automatic reg_write(logic [6:0] address, logic [31:0] value);
        u_spi.write(address, value);
        regs.write(address, value);
        if (address == REG_IRQ_ENABLE)
            irq_enable = value;
    endtask

    task automatic reg_read(logic [6:0] address, output logic [31:0] value);
        u_spi.read(address, value);
    endtask

    task automatic reg_expect(logic [6:0] address, logic [31:0] expected, logic [31:0] mask, string what);
        logic [31:0] value;
        u_spi.read(address, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("%s: register 0x%02h reads %08h, expected %08h (mask %08h)", what, address, value,
                           expected, mask));
    endtask

    // writes every register that the model reads, from the mirror
    task automatic write_settings();
        reg_write(REG_ADAPT, regs.read(REG_ADAPT));
        reg_write(REG_MU, regs.read(REG_MU));
        reg_write(REG_SLICER, regs.read(REG_SLICER));
        reg_write(REG_FFE_REF, regs.read(REG_FFE_REF));
        reg_write(REG_ERASE_HI, regs.read(REG_ERASE_HI));
        reg_write(REG_ERASE_LO, regs.read(REG_ERASE_LO));
        reg_write(REG_ERASE_MAX, regs.read(REG_ERASE_MAX));
        reg_write(REG_ERASE_WEIGHT, regs.read(REG_ERASE_WEIGHT));
        reg_write(REG_IRQ_ENABLE, irq_enable);
        for (logic [6:0] address = REG_ADAPT; address <= REG_ERASE_WEIGHT; address++)
            reg_expect(address, regs.read(address), 32'hFFFF_FFFF, "settings read back");
        reg_expect(REG_IRQ_ENABLE, irq_enable, 32'hFFFF_FFFF, "settings read back");
    endtask

    // COEFFICIENT ACCESS
    task automatic coef_command(int lane, int p, int word, bit write, int value);
        logic [31:0] status;
        reg_write(REG_COEF_ADDR, (32'(lane) << 12) | (32'(p) << 8) | 32'(word));
        if (write)
            reg_write(REG_COEF_DATA, 32'(value) & 32'h00FF_FFFF);
        reg_write(REG_COEF_CMD, write ? 32'h2 : 32'h1);
        for (int poll = 0; poll < 4; poll++) begin
            reg_read(REG_COEF_CMD, status);
            if (!status[8])
                return;
        end
        fail($sformatf("coefficient access lane %0d pair %0d word %0d still busy after four polls", lane, p, word));
    endtask

    task automatic coef_read(int lane, int p, int word, output int value);
        logic [31:0] data;
        coef_command(lane, p, word, 0, 0);
        reg_read(REG_COEF_DATA, data);
        if (data[31:24] != 0)
            fail($sformatf("COEF_DATA reads %08h, bits 31:24 set", data));
        value = int'(sign_extend(longint'(data[23:0]), 24));
    endtask

    // the value must be the model's after one of the passes around the access
    task automatic coef_expect(int lane, int p, int word, string what);
        int value;
        int lowest;
        bit found;
        watch_pair = p;
        watch_lane = lane;
        watch_word = word;
        coef_trace.delete();
        coef_trace.push_back(model.coefficient(p, lane, word));
        lowest = passes[p];
        coef_read(lane, p, word, value);
        found = 0;
        foreach (coef_trace[k])
            if (coef_trace[k] == value)
                found = 1;
        if (!found)
            fail($sformatf("%s: coefficient lane %0d pair %0d word %0d reads %0d, the model has %0d to %0d over passes %0d to %0d",
                           what, lane, p, word, value, coef_trace[0], coef_trace[$], lowest, passes[p]));
        watch_lane = -1;
    endtask

    // ENGINE START: clears SOFT_RESET and restarts the reference
    task automatic start_engine();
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
            quiet_until[p] = NEVER;
            place_valid[p] = 0;
        end
        reg_write(REG_CTRL, 32'h0);
        frame_zero = u_spi.last_edge_cycle + SWEEP_LATENCY;
    endtask

    // ENGINE RESET seen at the pins: symbols in flight may be cut, nothing new until 64 symbols a pair
    function automatic void engine_reset_seen(longint at);
        for (int p = 0; p < 4; p++) begin
            while (u_dd.symbols[p].size() != 0 && u_dd.symbols[p][$].start_cycle >= at - CUT_CYCLES)
                void'(u_dd.symbols[p].pop_back());
        end
        check_unmatched("engine reset");
        discard_from = at - CUT_CYCLES;
        discard_until = at + CUT_CYCLES;
        for (int p = 0; p < 4; p++) begin
            quiet_from[p] = at + CUT_CYCLES;
            quiet_until[p] = NEVER;
        end
        model.reset();
        for (int p = 0; p < 4; p++) begin
            passes[p] = 0;
            led_history[p].delete();
            first_release[p] = -1;
            decoded[p] = 0;
            decoded_log[p].delete();
            symbol_cycles[p].delete();
            sent[p].delete();
            place_valid[p] = 0;
        end
    endfunction

    // NEWEST-SYMBOL PLACE of each pair, as the framer receiver keeps it
    function automatic void symbol_arrives(int p, int level);
        if (place_valid[p])
            dropped_expected[p]++;
        place_valid[p] = 1;
        place_level[p] = level;
    endfunction

    function automatic int symbol_taken(int p);
        if (!place_valid[p]) begin
            missing_expected[p]++;
            return 0;
        end
        place_valid[p] = 0;
        return place_level[p];
    endfunction

    // TRAFFIC
    // One round of a pair: its framer symbol, then its AFE sample, and the pass that the model expects. Rounds of
    // a pair are spaced so that exactly one pass falls between a symbol and the next, which the missing and dropped
    // counts confirm at the end of each run.
    function automatic void round(int p, longint at, bit locked);
        bit [3:0]      nibble;
        int            near;
        int            framer;
        int            taken;
        int            sample;
        int            m;
        bit            send_symbol;
        bit            late;

        m = passes[p];
        channel_sample(p, sample, near, nibble);

        // framer stream
        framer = near;
        if (slip_at[p] >= 0 && m == slip_at[p])
            framer = stimulus.level();
        else if (slip_at[p] >= 0 && m > slip_at[p])
            framer = previous_near[p];
        previous_near[p] = near;
        send_symbol = 1;
        late = 0;
        for (int k = 0; k < skip_symbol[p].size(); k++)
            if (skip_symbol[p][k] == m)
                send_symbol = 0;
        for (int k = 0; k < late_symbol[p].size(); k++)
            if (late_symbol[p][k] == m)
                late = 1;
        if (send_symbol && !late) begin
            u_fr.push(2'(p), framer, at - 20);
            symbol_arrives(p, framer);
        end
        taken = symbol_taken(p);

        // the AFE word, after a cut one if asked
        if (m == cut_word_at[p])
            u_afe.push(2'(p), 14'h2AAA, at, 2);
        if (m == fall_word_at[p])
            u_afe.push(2'(p), 14'h1555, at, 2, 1, 1);
        u_afe.push(2'(p), sample, at);
        last_sample_at[p] = at;
        if (m == 63)
            quiet_until[p] = at;

        // a late symbol comes after the pass and before the next round's
        if (send_symbol && late) begin
            u_fr.push(2'(p), framer, at + 115);
            symbol_arrives(p, framer);
        end

        reference_pass(p, sample, taken, nibble);
    endfunction

    // the pass as the model sees it, with the bookkeeping of the checks
    function automatic void reference_pass(int p, int sample, int taken, bit [3:0] nibble);
        munia_result_t result;
        int            given;
        // +bad_reference=N gives the model a wrong sample at pass N of pair 0, which the checks must catch
        given = sample;
        if (p == 0 && passes[p] == bad_reference)
            given = (sample > 0) ? sample - 512 : sample + 512;
        result = model.pass(p, given, taken);
        sent[p].push_back(nibble);
        passes[p]++;
        led_history[p].push_back(model.led_sync(p));
        if (first_release[p] < 0 && model.decoder.released_symbols[p] > 0)
            first_release[p] = passes[p] - 1;
        if (watch_lane >= 0 && p == watch_pair)
            coef_trace.push_back(model.coefficient(watch_pair, watch_lane, watch_word));
    endfunction

    // the next sample of a pair's channel, with the far-end nibble it carries
    function automatic void channel_sample(int p, output int sample, output int near, output bit [3:0] nibble);
        int far;
        nibble = 4'(stimulus.next());
        case (far_mode[p])
            1: far = 0;
            2: far = stimulus.chance(50) ? 16 : -16;
            default: far = encoder[p].encode(nibble);
        endcase
        near = stimulus.level();
        sample = channel[p].sample(far, near);
    endfunction

    // a round with a framer symbol and no sample: the pass does not happen
    function automatic void paused_round(int p, longint at);
        int       sample;
        int       near;
        bit [3:0] nibble;
        channel_sample(p, sample, near, nibble);
        previous_near[p] = near;
        u_fr.push(2'(p), near, at - 20);
        symbol_arrives(p, near);
    endfunction

    // led_sync just before a round: the state after one of the two passes before
    function automatic void check_led(int p);
        int  m;
        bit  allowed [2];
        bit  ok;
        m = passes[p];
        for (int back = 1; back <= 2; back++) begin
            if (m - back < 0)
                allowed[back - 1] = 0;
            else
                allowed[back - 1] = led_history[p][m - back];
        end
        ok = (led_sync[p] === allowed[0]) || (led_sync[p] === allowed[1]);
        // the first traceback may take up to 16 symbols to release
        if (!ok && led_sync[p] === 1'b0 && first_release[p] >= 0 && m - first_release[p] <= 18)
            ok = 1;
        if (!ok)
            fail($sformatf("pair %0d: led_sync is %b before pass %0d, the model has %b after pass %0d and %b after pass %0d",
                           p, led_sync[p], m, allowed[1], m - 2, allowed[0], m - 1));
    endfunction

    task automatic traffic(int symbols, logic [3:0] pairs, bit locked);
        longint at [4];
        int     count [4];
        int     next;
        longint frame;
        traffic_stop = 0;
        traffic_running = 1;
        for (int p = 0; p < 4; p++) begin
            count[p] = 0;
            if (locked) begin
                frame = (cycle + 80 - frame_zero - 24 * p + 48 + 95) / 96;
                at[p] = frame_zero + 96 * frame + 24 * p - 48;
            end else begin
                at[p] = cycle + 80 + 36 * p;
            end
        end
        forever begin
            next = -1;
            for (int p = 0; p < 4; p++)
                if (pairs[p] && count[p] < symbols && (next < 0 || at[p] < at[next]))
                    next = p;
            if (next < 0)
                break;
            while (cycle < at[next] - 40 && !traffic_stop)
                @(posedge clk);
            if (traffic_stop)
                break;
            if (pause_rounds[next] > 0) begin
                paused_round(next, at[next]);
                pause_rounds[next]--;
            end else begin
                check_led(next);
                round(next, at[next], locked);
                count[next]++;
            end
            at[next] += locked ? 96 : ROUND;
        end
        traffic_running = 0;
        traffic_stop = 0;
    endtask

    // waits for the last traceback and its symbols on dd_data
    task automatic drain();
        wait_cycles(2600);
        check_unmatched("drain");
        for (int p = 0; p < 4; p++)
            if (model.released_count(p) != 0)
                fail($sformatf("pair %0d: %0d decoded symbols expected on dd_data never came", p,
                               model.released_count(p)));
    endtask

    // decoded symbols from..to that differ from the data the far end sent
    function automatic int sent_mismatches(int p, int from, int to);
        int count;
        count = 0;
        for (int k = from; k <= to && k < decoded_log[p].size(); k++)
            if (k - sent_delay >= 0 && decoded_log[p][k] !== sent[p][k - sent_delay])
                count++;
        return count;
    endfunction

    // STATUS COUNTS, cleared on write
    task automatic check_counts(string what);
        logic [31:0] value;
        for (int p = 0; p < 4; p++) begin
            reg_read(REG_COUNT0 + 7'(p), value);
            if (value[7:0] != 8'(drops_expected[p] > 255 ? 255 : drops_expected[p]) ||
                value[15:8] != 8'(missing_expected[p] > 255 ? 255 : missing_expected[p]) ||
                value[23:16] != 8'(dropped_expected[p] > 255 ? 255 : dropped_expected[p]))
                fail($sformatf("%s: COUNT%0d reads drops %0d missing %0d dropped %0d, expected %0d %0d %0d", what, p,
                               value[7:0], value[15:8], value[23:16], drops_expected[p], missing_expected[p],
                               dropped_expected[p]));
            reg_write(REG_COUNT0 + 7'(p), 0);
            drops_expected[p] = 0;
            missing_expected[p] = 0;
            dropped_expected[p] = 0;
        end
    endtask

    // the FFE reference tap of every pair, which every pass with FFE adaptation moves, against the model
    task automatic check_coefficients(string what);
        for (int p = 0; p < 4; p++)
            coef_expect(0, p, int'(regs.ffe_ref), {what, ": FFE reference tap"});
    endtask

    // STATUS against the model at a quiet point
    task automatic check_status(string what);
        logic [31:0] value;
        reg_read(REG_STATUS, value);
        for (int p = 0; p < 4; p++) begin
            if (value[p] !== model.erased(p))
                fail($sformatf("%s: STATUS erased bit of pair %0d is %b, the model has %b", what, p, value[p],
                               model.erased(p)));
            if (value[4 + p] !== led_sync[p])
                fail($sformatf("%s: STATUS led_sync bit of pair %0d is %b, the pin is %b", what, p, value[4 + p],
                               led_sync[p]));
            if (led_sync[p] !== model.led_sync(p))
                fail($sformatf("%s: led_sync[%0d] is %b, the model has %b", what, p, led_sync[p], model.led_sync(p)));
        end
    endtask

    // irq against the enabled status bits
    task automatic check_irq(string what);
        logic [31:0] value;
        reg_read(REG_IRQ_STATUS, value);
        if (irq !== |(value & irq_enable & 32'h3F))
            fail($sformatf("%s: irq is %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", what, irq, value, irq_enable));
    endtask

    // CHIP RESET at a given length, with the outputs at their reset values while it lasts
    task automatic chip_reset(real length_ns);
        if (traffic_running)
            traffic_stop = 1;
        rst_n = 0;
        u_dd.checking = 0;
        engine_reset_seen(cycle);
        u_afe.flush();
        u_fr.flush();
        #(1.0);
        check_reset_outputs("chip reset");
        #(length_ns - 1.0);
        check_reset_outputs("end of chip reset");
        rst_n = 1;
        regs.set_reset_values();
        irq_enable = 0;
        for (int p = 0; p < 4; p++) begin
            missing_expected[p] = 0;
            dropped_expected[p] = 0;
            drops_expected[p] = 0;
        end
        u_dd.restart();
        u_dd.checking = 1;
        #(100.0);
    endtask

    function automatic void check_reset_outputs(string what);
        if (dd_data !== 4'h0 || dd_clk !== 1'b0 || spi_miso !== 1'b0 || irq !== 1'b0 || led_sync !== 4'h0 ||
            bist_done !== 1'b0 || bist_fail !== 1'b0)
            fail($sformatf("%s: outputs dd_data %b dd_clk %b spi_miso %b irq %b led_sync %b bist_done %b bist_fail %b",
                           what, dd_data, dd_clk, spi_miso, irq, led_sync, bist_done, bist_fail));
    endfunction

    // A register write that resets the engine: traffic stops a little before the 48th edge, and the reset is seen
    // at that edge
    task automatic engine_reset_write(logic [31:0] value, output longint at);
        longint edge_at;
        fork
            reg_write(REG_CTRL, value);
            begin
                #(u_spi.edge_offset_ns() - 400.0);
                if (traffic_running)
                    traffic_stop = 1;
            end
            begin
                @(u_spi.full_frame);
                edge_at = cycle;
                engine_reset_seen(edge_at);
            end
        join
        at = edge_at;
        wait (!traffic_running);
        u_afe.flush();
        u_fr.flush();
    endtask

    // SOFT RESET in traffic: set and seen at the pins
    task automatic soft_reset();
        longint at;
        engine_reset_write(32'h1, at);
        wait_until(at + CUT_CYCLES);
        if (dd_data !== 4'h0 || led_sync !== 4'h0)
            fail($sformatf("soft reset: dd_data %b led_sync %b a few cycles after the write", dd_data, led_sync));
        u_dd.restart();
    endtask

    // TRANSFERS AT THE END OF AN ENGINE RESET
    // At the 48th edge of the write that ends the reset, a word for pair 0 and a symbol for pair 1 go on the first
    // rising edges of their clocks, where they may be taken whole or lost. A word for pair 2 and a symbol for pair 3
    // go on the third edge after the write has surely acted (four cycles and the register of eng_clear), where they
    // must be taken.
    int       edge_sample [4] = '{0, 0, 0, 0};
    int       edge_near [4] = '{0, 0, 0, 0};
    bit [3:0] edge_nibble [4] = '{0, 0, 0, 0};

    function automatic void edge_transfers_push(realtime at);
        realtime ended;
        ended = at + 5.0 * period_ns;
        for (int p = 0; p < 4; p++)
            channel_sample(p, edge_sample[p], edge_near[p], edge_nibble[p]);
        u_afe.push_on_edge(2'd0, edge_sample[0], u_afe.rising_after(at, 1));
        u_fr.push_on_edge(2'd1, edge_near[1], u_fr.rising_after(at, 1));
        u_afe.push_on_edge(2'd2, edge_sample[2], u_afe.rising_after(ended, 3));
        u_fr.push_on_edge(2'd3, edge_near[3], u_fr.rising_after(ended, 3));
    endfunction

    task automatic start_engine_with_edge_transfers(string what);
        fork
            start_engine();
            begin
                @(u_spi.full_frame);
                edge_transfers_push($realtime);
            end
        join
        edge_transfers_resolve(what);
    endtask

    // the symbols are probed by one sample each; the counts tell which transfers were taken
    task automatic edge_transfers_resolve(string what);
        logic [31:0] value [4];
        int          missing;
        wait_until(frame_zero + 150);
        u_afe.push(2'd1, edge_sample[1], cycle);
        u_afe.push(2'd3, edge_sample[3], cycle);
        wait_cycles(150);
        for (int p = 0; p < 4; p++) begin
            reg_read(REG_COUNT0 + 7'(p), value[p]);
            reg_write(REG_COUNT0 + 7'(p), 0);
            if (value[p][7:0] != 0 || value[p][23:16] != 0 || value[p][15:8] > 1)
                fail($sformatf("%s: transfers at the end of the reset gave COUNT%0d %06h", what, p, value[p][23:0]));
        end
        missing = value[0][15:8];
        if (missing == 1)
            reference_pass(0, edge_sample[0], 0, edge_nibble[0]);
        note($sformatf("%s: AFE word on the first edge %s", what, missing == 1 ? "taken" : "lost"));
        missing = value[1][15:8];
        reference_pass(1, edge_sample[1], missing == 1 ? 0 : edge_near[1], edge_nibble[1]);
        note($sformatf("%s: framer symbol on the first edge %s", what, missing == 1 ? "lost" : "taken"));
        if (value[2][15:8] != 1)
            fail($sformatf("%s: AFE word on the third edge after the reset was lost", what));
        else
            reference_pass(2, edge_sample[2], 0, edge_nibble[2]);
        if (value[3][15:8] != 0)
            fail($sformatf("%s: framer symbol on the third edge after the reset was lost", what));
        reference_pass(3, edge_sample[3], value[3][15:8] != 0 ? 0 : edge_near[3], edge_nibble[3]);
    endtask

    // SETUP SHARED BY THE RUNS
    task automatic setup_reference();
        regs = new();
        model = new(4);
        stimulus = new(seed);
        for (int p = 0; p < 4; p++) begin
            encoder[p] = new();
            channel[p] = new(seed * 16 + p);
            channel[p].set_line('{256});
            channel[p].echo_taps.delete();
            skip_symbol[p].delete();
            late_symbol[p].delete();
        end
        watch_lane = -1;
    endtask

    // the channel of the workload: a slight line tail, a short echo and a little noise
    function automatic void benign_channel(int p);
        channel[p].set_line('{252, 4});
        channel[p].set_echo('{3, -2, 1});
        channel[p].noise_amplitude = 8;
    endfunction

    // first chip reset at its minimum length; the first frame may start 100 ns after it
    // The reset falls 1 ns into the run, because an asynchronous reset acts in simulation only on its edge, and the
    // SPI clock does not run to clear its domain otherwise.
    task automatic power_up();
        u_dd.checking = 0;
        #(1.0);
        rst_n = 0;
        #(200.0);
        rst_n = 1;
        u_dd.clear();
        u_dd.restart();
        u_dd.checking = 1;
        #(100.0);
    endtask

    // the end of a run: the bus drivers kept their timing, and every check passed
    task automatic finish_run();
        if (u_afe.late_words != 0 || u_fr.late_symbols != 0)
            fail($sformatf("the bench missed its own timing: %0d late AFE words, %0d late framer symbols",
                           u_afe.late_words, u_fr.late_symbols));
        if (u_dd.timing_errors != 0 || u_dd.clock_errors != 0)
            fail($sformatf("dd_clk or dd_data timing: %0d data moves and %0d clock periods out of place (%s)",
                           u_dd.timing_errors, u_dd.clock_errors, u_dd.first_error));
        $display("run %s: %0d cycles, %0d SPI frames, %0d AFE words, %0d framer symbols, decoded %0d %0d %0d %0d",
                 test_name, cycle, u_spi.frames, u_afe.words_sent, u_fr.symbols_sent, decoded[0], decoded[1],
                 decoded[2], decoded[3]);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d errors, first at %s", test_name, errors, first_failure);
        $finish;
    endtask

    `include "munia_tb_runs.svh"

    // RUN SELECTION AND WATCHDOG
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("bad_reference=%d", bad_reference))
            bad_reference = -1;
        setup_reference();
        case (test_name)
            "workload":     run_workload();
            "impulse":      run_impulse();
            "resets":       run_resets();
            "reset_all":    run_reset_all();
            "reset_sweep":  run_reset_sweep();
            "fifo":         run_fifo();
            "spi":          run_spi();
            "bist":         run_bist();
            "bist_slots":   run_bist_slots();
            "random_start": run_random_start();
            "slip":         run_slip();
            default:        fail($sformatf("unknown run %s", test_name));
        endcase
        finish_run();
    end

    initial begin
        longint limit;
        if ($value$plusargs("watchdog=%d", limit))
            watchdog_cycles = limit;
        wait (cycle >= watchdog_cycles);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
        finish_run();
    end

endmodule
