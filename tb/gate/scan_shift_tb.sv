`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS       = 4;
    localparam int  MAX_SPREAD   = 10;
    localparam int  EXTRA_CYCLES = 64;       // pattern bits checked after the first one arrives
    localparam real PERIOD_NS    = 40.0;     // 25 MHz scan clock

    `include "pins.svh"

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // PATTERN
    // Every flop starts unknown and no reset is applied, so the first known bit at scan_out marks the length.
    int   expected [CHAINS];
    int   measured [CHAINS];
    int   wrong [CHAINS];
    bit   pattern [CHAINS][$];
    int   cycles;
    int   seed;

    initial begin
        int longest;
        int shortest;
        int failures;

        rst_n     = 1'b1;
        test_mode = 1'b1;
        scan_en   = 1'b1;
        scan_in   = 4'bxxxx;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), expected[chain])) begin
                $display("scan shift: no +chain_length%0d", chain);
                $display("BENCH FAIL");
                $finish;
            end
            measured[chain] = -1;
            wrong[chain]    = 0;
        end
        longest = expected[0];
        foreach (expected[chain]) begin
            longest = expected[chain] > longest ? expected[chain] : longest;
        end
        cycles = longest + EXTRA_CYCLES;

        // SHIFT
        // scan_in changes at the falling edge; scan_out is read there too, after each rising edge.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle > 0) begin
                    check_output(chain, cycle - 1);
                end
                pattern[chain].push_back(1'($urandom));
                scan_in[chain] = pattern[chain][cycle];
            end
        end
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
            check_output(chain, cycles - 1);
        end

        // RESULT
        failures = 0;
        shortest = measured[0];
        longest  = measured[0];
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan shift: chain %0d: %0d registers in the layout, first bit out after %0d cycles, %0d bits wrong",
                     chain, expected[chain], measured[chain], wrong[chain]);
            if (measured[chain] != expected[chain] || wrong[chain] != 0) begin
                failures++;
            end
            shortest = measured[chain] < shortest ? measured[chain] : shortest;
            longest  = measured[chain] > longest ? measured[chain] : longest;
        end
        $display("FIGURE scan_chain_lengths %0d %0d %0d %0d", measured[0], measured[1], measured[2], measured[3]);
        if (shortest < 0) begin
            $display("scan shift: a chain gave no known bit in %0d cycles", cycles);
            failures++;
        end else if (longest - shortest > MAX_SPREAD) begin
            $display("scan shift: lengths differ by %0d, more than %0d", longest - shortest, MAX_SPREAD);
            failures++;
        end
        bench_end(failures == 0);
    end

    // The output read after rising edge n carries the bit shifted in before edge n - length + 1.
    task automatic check_output(int chain, int edge_count);
        logic value;
        int   source;
        value = scan_out[chain];
        if (measured[chain] < 0) begin
            if (!$isunknown(value)) begin
                measured[chain] = edge_count + 1;
            end else begin
                return;
            end
        end
        source = edge_count + 1 - expected[chain];
        if (source < 0 || source >= pattern[chain].size() || value !== pattern[chain][source]) begin
            wrong[chain]++;
        end
    endtask

    // WATCHDOG
    initial bench_watchdog("scan shift", PERIOD_NS * 4000.0);

endmodule
