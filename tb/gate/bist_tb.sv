`timescale 1ns / 1ps

module bist_tb;

    localparam real CLK_NS       = 7.142;    // 140 MHz
    localparam real AFE_CLK_NS   = 20.0;
    localparam real FR_CLK_NS    = 40.0;
    localparam real RESET_NS     = 200.0;
    localparam int  LIMIT_CYCLES = 3000;     // from the start request to bist_done
    localparam int  MACROS       = 9;

    `include "pins.svh"

    always #(CLK_NS / 2.0) clk = ~clk;
    always #(AFE_CLK_NS / 2.0) afe_clk = ~afe_clk;
    always #(FR_CLK_NS / 2.0) fr_clk = ~fr_clk;

    // MACRO SCOPE
    // The core's macros sit at the top of its netlist; a chip netlist has them under u_core.
    `ifndef CORE
    `define CORE dut
    `endif

    // FORCED READ DATA
    // One A_DOUT bit of a macro, stuck at a value; BIST_RESULT bit i belongs to macro i. The first six are the
    // two-port macros of the design review's twelve runs, the last three the one-port macros.
    string macro_name [MACROS] = '{"coef0", "coef1", "coef2", "coef3", "hist", "pmet", "pdec", "psub", "erase"};
    int    forced_bit [MACROS] = '{0, 7, 13, 23, 31, 16, 41, 58, 9};
    logic  stuck_value;

    task automatic force_dout(int macro, bit value);
        stuck_value = value;
        case (macro)
            0: force `CORE.\u_engine.u_coef0.u_mem .A_DOUT[0] = stuck_value;
            1: force `CORE.\u_engine.u_coef1.u_mem .A_DOUT[7] = stuck_value;
            2: force `CORE.\u_engine.u_coef2.u_mem .A_DOUT[13] = stuck_value;
            3: force `CORE.\u_engine.g_coef3.u_coef3.u_mem .A_DOUT[23] = stuck_value;
            4: force `CORE.\u_engine.u_hist.u_mem .A_DOUT[31] = stuck_value;
            5: force `CORE.\u_decoder.u_pmet.u_mem .A_DOUT[16] = stuck_value;
            6: force `CORE.\u_decoder.u_pdec.u_mem .A_DOUT[41] = stuck_value;
            7: force `CORE.\u_decoder.u_psub.u_mem .A_DOUT[58] = stuck_value;
            8: force `CORE.\u_erasure.u_erase.u_mem .A_DOUT[9] = stuck_value;
        endcase
    endtask

    task automatic release_dout(int macro);
        case (macro)
            0: release `CORE.\u_engine.u_coef0.u_mem .A_DOUT[0];
            1: release `CORE.\u_engine.u_coef1.u_mem .A_DOUT[7];
            2: release `CORE.\u_engine.u_coef2.u_mem .A_DOUT[13];
            3: release `CORE.\u_engine.g_coef3.u_coef3.u_mem .A_DOUT[23];
            4: release `CORE.\u_engine.u_hist.u_mem .A_DOUT[31];
            5: release `CORE.\u_decoder.u_pmet.u_mem .A_DOUT[16];
            6: release `CORE.\u_decoder.u_pdec.u_mem .A_DOUT[41];
            7: release `CORE.\u_decoder.u_psub.u_mem .A_DOUT[58];
            8: release `CORE.\u_erasure.u_erase.u_mem .A_DOUT[9];
        endcase
    endtask

    // RUN
    // Starts BIST over SPI and waits for bist_done; cycles count from the request's 48th spi_sclk edge.
    int misses = 0;

    task automatic bist_run(string name, logic [8:0] expected_result);
        logic [31:0] result;
        int          cycles;
        logic        fail_pin;

        spi_write(7'h01, 32'h2);
        cycles = 0;
        while (bist_done !== 1'b0 && cycles < 2 * LIMIT_CYCLES) begin
            @(posedge clk);
            cycles++;
        end
        while (bist_done !== 1'b1 && cycles < 2 * LIMIT_CYCLES) begin
            @(posedge clk);
            cycles++;
        end
        cycles = int'(($realtime - last_frame_end) / CLK_NS);
        fail_pin = bist_fail;
        spi_read(7'h0D, result);

        if (bist_done !== 1'b1) begin
            $display("bist: %s: bist_done is %b after %0d cycles", name, bist_done, cycles);
            misses++;
        end else if (cycles > LIMIT_CYCLES) begin
            $display("bist: %s: bist_done after %0d cycles, over %0d", name, cycles, LIMIT_CYCLES);
            misses++;
        end else if (fail_pin !== |expected_result || result[8:0] !== expected_result || result[31:9] !== 23'd0) begin
            $display("bist: %s: bist_fail %b, BIST_RESULT %h, expected fail %b and result %h after %0d cycles",
                     name, fail_pin, result, |expected_result, expected_result, cycles);
            misses++;
        end else begin
            $display("bist: %s: bist_done after %0d cycles, bist_fail %b, BIST_RESULT %h",
                     name, cycles, fail_pin, result);
        end
        if (name == "clean") begin
            $display("FIGURE bist_cycles %0d", cycles);
        end
    endtask

    // SEQUENCE
    // +runs=clean gives the clean run alone; by default the eighteen forced runs follow it.
    string runs;

    initial begin
        rst_n     = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = 4'd0;
        if (!$value$plusargs("runs=%s", runs)) begin
            runs = "all";
        end

        #(RESET_NS);
        rst_n = 1'b1;
        repeat (20) @(posedge clk);
        spi_write(7'h01, 32'h0);
        repeat (200) @(posedge clk);

        bist_run("clean", 9'd0);

        if (runs == "all") begin
            for (int macro = 0; macro < MACROS; macro++) begin
                for (int value = 0; value < 2; value++) begin
                    force_dout(macro, 1'(value));
                    bist_run($sformatf("%s A_DOUT[%0d] stuck at %0d", macro_name[macro], forced_bit[macro], value),
                             9'(1 << macro));
                    release_dout(macro);
                end
            end
        end

        $display("FIGURE bist_runs_wrong %0d", misses);
        bench_end(misses == 0);
    end

    // WATCHDOG
    initial bench_watchdog("bist", 1_000_000);

endmodule
