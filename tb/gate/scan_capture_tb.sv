`timescale 1ns / 1ps

module scan_capture_tb;

    localparam int  CHAINS       = 4;
    localparam int  MAX_PATTERNS = 64;
    localparam int  SHOWN_WRONG  = 20;       // mismatches printed in full
    localparam real PERIOD_NS    = 40.0;     // 25 MHz scan clock

    `include "pins.svh"
    `include "capture_map.svh"

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // The tester drives and strobes a quarter period before the rising edge, since the chains also hold registers
    // that capture on the falling edge.
    task automatic wait_strobe();
        @(negedge clk);
        #(PERIOD_NS / 4.0);
    endtask

    // INPUTS
    // Every data input takes a random value per pattern and holds it through the capture; the interface clocks
    // are replaced by clk in test mode and stay low.
    logic [14:0] inputs;

    task automatic apply_inputs();
        {spi_mosi, spi_cs_n, fr_sym, fr_pair, fr_valid, afe_data, afe_frame} = inputs;
    endtask

    int    patterns;
    int    seed;
    string expected_file;
    int    file;

    initial begin
        rst_n     = 1'b1;
        test_mode = 1'b1;
        scan_en   = 1'b0;
        scan_in   = 4'd0;

        if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns > MAX_PATTERNS) begin
            $display("scan capture: give +patterns=1 to %0d", MAX_PATTERNS);
            $display("BENCH FAIL");
            $finish;
        end
        if (!$value$plusargs("expected=%s", expected_file)) begin
            $display("scan capture: no +expected file");
            $display("BENCH FAIL");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        read_map();
    end

`ifdef CAPTURE_REFERENCE

    // REFERENCE
    // The netlist before scan, with every chained register's output forced to the pattern. Registers on the
    // rising edge are released after it, so that those on the falling edge capture from their new state as they
    // do on the tester; the SRAM capture registers are never set and stay unknown.
    initial begin
        int known;
        int unknown;

        #0;
        file = $fopen(expected_file, "w");
        if (file == 0) begin
            $fatal(1, "scan capture reference: cannot write %s", expected_file);
        end
        known   = 0;
        unknown = 0;
        for (int pattern = 0; pattern < patterns; pattern++) begin
            wait_strobe();
            inputs = 15'($urandom);
            apply_inputs();
            for (int chain = 0; chain < CHAINS; chain++) begin
                for (int position = 1; position <= CHAIN_LENGTH[chain]; position++) begin
                    state[chain][position] = 1'($urandom);
                end
            end
            force_state();
            @(posedge clk);
            #(PERIOD_NS / 4.0);
            release_rising();
            wait_strobe();
            release_falling();
            #1;
            sample_state();

            $fwrite(file, "pattern %0d %h\n", pattern, inputs);
            for (int chain = 0; chain < CHAINS; chain++) begin
                for (int position = 1; position <= CHAIN_LENGTH[chain]; position++) begin
                    $fwrite(file, "%0d %0d %b %b\n", chain, position, state[chain][position], next_state[chain][position]);
                    if ($isunknown(next_state[chain][position])) begin
                        unknown++;
                    end else begin
                        known++;
                    end
                end
            end
        end
        $fclose(file);
        $display("scan capture reference: %0d patterns, %0d next-state bits known, %0d unknown, in %s",
                 patterns, known, unknown, expected_file);
        $finish;
    end

`else

    // EXPECTED STATES
    logic [14:0] pattern_inputs [MAX_PATTERNS];
    logic        loaded [MAX_PATTERNS][CHAINS][1:LONGEST];
    logic        expected [MAX_PATTERNS][CHAINS][1:LONGEST];
    logic        decided [MAX_PATTERNS][CHAINS][1:LONGEST];
    int          decided_bits = 0;

    function automatic bit read_expected();
        int   index;
        int   chain;
        int   position;
        logic state_bit;
        logic next_bit;

        file = $fopen(expected_file, "r");
        if (file == 0) begin
            $display("scan capture: cannot read %s", expected_file);
            return 0;
        end
        for (int pattern = 0; pattern < patterns; pattern++) begin
            if ($fscanf(file, "pattern %d %h\n", index, pattern_inputs[pattern]) != 2 || index != pattern) begin
                $display("scan capture: %s has no pattern %0d", expected_file, pattern);
                return 0;
            end
            for (int wanted_chain = 0; wanted_chain < CHAINS; wanted_chain++) begin
                for (int wanted_position = 1; wanted_position <= CHAIN_LENGTH[wanted_chain]; wanted_position++) begin
                    if ($fscanf(file, "%d %d %b %b\n", chain, position, state_bit, next_bit) != 4
                        || chain != wanted_chain || position != wanted_position) begin
                        $display("scan capture: %s: pattern %0d is cut short at chain %0d position %0d",
                                 expected_file, pattern, wanted_chain, wanted_position);
                        return 0;
                    end
                    loaded[pattern][chain][position]   = state_bit;
                    expected[pattern][chain][position] = next_bit;
                end
            end
        end
        $fclose(file);
        return 1;
    endfunction

    // The bits that the reference leaves unknown but that are the same for every state of the registers off the
    // chains, as scripts/capture_decide.py decides them from the cell functions.
    function automatic bit read_decided();
        string decided_file;
        string name;
        int    pattern;
        int    chain;
        int    position;
        logic  value;
        int    fields;

        if (!$value$plusargs("decided=%s", decided_file)) begin
            return 1;
        end
        file = $fopen(decided_file, "r");
        if (file == 0) begin
            $display("scan capture: cannot read %s", decided_file);
            return 0;
        end
        while (!$feof(file)) begin
            fields = $fscanf(file, "%d %d %d %b %s\n", pattern, chain, position, value, name);
            if (fields <= 0) begin
                break;
            end
            if (fields != 5 || pattern >= patterns || chain >= CHAINS || position < 1 || position > CHAIN_LENGTH[chain]
                || name != register_name[chain][position] || !$isunknown(expected[pattern][chain][position])) begin
                $display("scan capture: %s: line %0d does not name a bit that the reference leaves unknown",
                         decided_file, decided_bits + 1);
                return 0;
            end
            decided[pattern][chain][position] = value;
            decided_bits++;
        end
        $fclose(file);
        return 1;
    endfunction

    // UNLOAD CHECK
    int compared = 0;
    int unknown  = 0;
    int wrong    = 0;

    int decided_compared = 0;

    // The first pass compares the bits that the reference knows. The second, with the registers off the chains
    // set to random states, compares only the decided bits, which the netlist's own unknowns would hide.
    task automatic check_bit(int pattern, int chain, int position, logic unloaded, bit decided_pass);
        logic value;
        logic wanted;
        value  = unloaded ^ inverted_out[chain][position];
        wanted = decided_pass ? decided[pattern][chain][position] : expected[pattern][chain][position];
        if ($isunknown(wanted)) begin
            if (!decided_pass) begin
                unknown++;
            end
            return;
        end
        compared++;
        if (decided_pass) begin
            decided_compared++;
            unknown--;
        end
        if (value !== wanted) begin
            wrong++;
            if (wrong <= SHOWN_WRONG) begin
                $display("scan capture: pattern %0d chain %0d position %0d %s: expected %b%s, unloaded %b",
                         pattern, chain, position, register_name[chain][position], wanted,
                         decided_pass ? " (decided)" : "", value);
            end
        end
    endtask

    // LOAD, CAPTURE, UNLOAD
    // Each pattern's unload shifts in the next one. A chain shorter than the longest takes its bits last.
    task automatic run_patterns(bit decided_pass);
        int position;

        for (int pattern = 0; pattern <= patterns; pattern++) begin
            for (int cycle = 0; cycle < LONGEST; cycle++) begin
                wait_strobe();
                scan_en = 1'b1;
                if (cycle == 0 && pattern < patterns) begin
                    inputs = pattern_inputs[pattern];
                    apply_inputs();
                end
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (pattern > 0 && cycle < CHAIN_LENGTH[chain]) begin
                        check_bit(pattern - 1, chain, CHAIN_LENGTH[chain] - cycle, scan_out[chain], decided_pass);
                    end
                    position = LONGEST - cycle;
                    if (pattern < patterns && position <= CHAIN_LENGTH[chain]) begin
                        scan_in[chain] = loaded[pattern][chain][position] ^ inverted_in[chain][position];
                    end else begin
                        scan_in[chain] = 1'b0;
                    end
                end
            end
            if (pattern < patterns) begin
                wait_strobe();
                scan_en = 1'b0;
                if (decided_pass) begin
                    for (int index = 0; index < UNCHAINED; index++) begin
                        unchained_state[index] = 1'($urandom);
                    end
                    force_unchained();
                    @(posedge clk);
                    #(PERIOD_NS / 4.0);
                    release_unchained();
                end
            end
        end
    endtask

    initial begin
        #0;
        if (!read_expected() || !read_decided()) begin
            $display("BENCH FAIL");
            $finish;
        end
        scan_en = 1'b1;
        run_patterns(1'b0);
        if (decided_bits > 0) begin
            run_patterns(1'b1);
        end

        // RESULT
        $display("scan capture: %0d patterns, %0d bits compared, %0d wrong, %0d unknown in the reference and not compared",
                 patterns, compared, wrong, unknown);
        $display("scan capture: decided bits %0d compared of %0d listed", decided_compared, decided_bits);
        $display("FIGURE capture_bits_compared %0d", compared);
        $display("FIGURE capture_bits_unknown %0d", unknown);
        bench_end(wrong == 0 && compared > 0 && decided_compared == decided_bits);
    end

`endif

    // WATCHDOG
    initial bench_watchdog("scan capture", 2 * (MAX_PATTERNS + 2) * (LONGEST + 2) * PERIOD_NS);

endmodule
