`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CLK_NS        = 7.142;   // 140 MHz
    localparam real SCAN_CLK_NS   = 40.0;    // 25 MHz
    localparam real AFE_CLK_NS    = 20.0;
    localparam real FR_CLK_NS     = 40.0;
    localparam real RESET_NS      = 200.0;   // the chip reset's minimum length
    localparam real SETTLE_NS     = 20.0;    // from the fall of rst_n to the first look at the outputs
    localparam int  SCAN_CYCLES   = 1100;    // longer than every chain

    `include "pins.svh"

    real clk_half_ns = CLK_NS / 2.0;

    always #(clk_half_ns) clk = ~clk;
    always #(AFE_CLK_NS / 2.0) afe_clk = ~afe_clk;
    always #(FR_CLK_NS / 2.0) fr_clk = ~fr_clk;

    // OUTPUT WATCH
    // Every control output is read at each falling edge of clk while watching is on.
    bit    watching = 1'b0;
    bit    test_phase = 1'b0;
    int    unknown_count = 0;
    int    samples = 0;
    string phase = "";

    task automatic flag(string name, logic [3:0] value);
        if ($isunknown(value)) begin
            unknown_count++;
            if (unknown_count <= 20) begin
                $display("reset x: %s is unknown (%b) at %0.1f ns (%s)", name, value, $realtime, phase);
            end
        end
    endtask

    always @(negedge clk) begin
        if (watching) begin
            samples++;
            flag("irq", irq);
            flag("led_sync", led_sync);
            flag("bist_done", bist_done);
            flag("bist_fail", bist_fail);
            flag("dd_clk", dd_clk);
            flag("dd_data", dd_data);
            flag("spi_miso", spi_miso);
            if (test_phase) begin
                flag("scan_out", scan_out);
            end
        end
    end

    // SEQUENCE
    logic [31:0] id_word;

    initial begin
        rst_n     = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = 4'd0;

        // functional mode: the chip reset at its minimum length, from an unknown start
        phase = "functional reset";
        #(SETTLE_NS);
        watching = 1'b1;
        #(RESET_NS - SETTLE_NS);
        rst_n = 1'b1;
        phase = "after the chip reset";
        repeat (300) @(posedge clk);

        // register access, then the engine out of reset with its sweep and idle slots
        phase = "register access";
        spi_read(7'h00, id_word);
        if (id_word !== 32'h4D520001) begin
            $display("reset x: ID reads %h", id_word);
            unknown_count++;
        end
        spi_write(7'h0C, 32'h3F);
        spi_write(7'h01, 32'h0);
        phase = "engine running";
        repeat (1000) @(posedge clk);

        // test mode: every flop on its chain, shifting known bits after the reset
        phase = "test-mode reset";
        test_mode = 1'b1;
        scan_en   = 1'b1;
        test_phase = 1'b1;
        @(negedge clk);
        clk_half_ns = SCAN_CLK_NS / 2.0;
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        phase = "scan shift";
        repeat (SCAN_CYCLES) begin
            @(negedge clk);
            scan_in = 4'($urandom);
        end

        $display("reset x: %0d samples of the control outputs, %0d unknown", samples, unknown_count);
        $display("FIGURE unknown_output_samples %0d", unknown_count);
        bench_end(unknown_count == 0 && samples > 0);
    end

    // WATCHDOG
    initial bench_watchdog("reset x", 100_000);

endmodule
