`timescale 1ns / 1ps

module dd_receiver (
    input  logic       clk,
    input  var real    period_ns,
    input  longint     cycle,
    input  logic       dd_clk,
    input  logic [3:0] dd_data
);

    typedef struct {
        logic [3:0] nibble;
        longint     start_cycle;       // core cycle of the start bit's sampling edge
    } symbol_t;

    symbol_t symbols [4][$];
    int      received [4];
    int      bit_count [4];
    logic [3:0] shift [4];
    longint  start_cycle [4];
    int      timing_errors = 0;
    int      clock_errors = 0;
    string   first_error = "";
    realtime last_rise = 0;
    realtime previous_rise = 0;
    bit      checking = 0;             // outputs are judged only after the chip reset has acted

    // CUT SYMBOLS: a reset may end a symbol early, so the part in progress is dropped
    function automatic void cut();
        for (int p = 0; p < 4; p++)
            bit_count[p] = 0;
    endfunction

    // a reset may stop or restart the divider, so the next period is not judged
    function automatic void restart();
        last_rise = 0;
        previous_rise = 0;
        cut();
    endfunction

    function automatic void clear();
        for (int p = 0; p < 4; p++) begin
            symbols[p].delete();
            bit_count[p] = 0;
        end
    endfunction

    initial begin
        for (int p = 0; p < 4; p++) begin
            received[p] = 0;
            bit_count[p] = 0;
            shift[p] = 0;
            start_cycle[p] = 0;
        end
    end

    // SERIAL LINES
    always @(posedge dd_clk) begin
        symbol_t symbol;
        previous_rise = last_rise;
        last_rise = $realtime;
        if (checking && previous_rise != 0) begin
            if ($realtime - previous_rise < 3.9 * period_ns || $realtime - previous_rise > 4.1 * period_ns) begin
                clock_errors++;
                if (first_error == "")
                    $sformat(first_error, "dd_clk period %0.3f ns, not 4 core cycles", $realtime - previous_rise);
            end
        end
        for (int p = 0; p < 4; p++) begin
            if (bit_count[p] == 0) begin
                if (dd_data[p] === 1'b1) begin
                    bit_count[p] = 1;
                    start_cycle[p] = cycle;
                end
            end else begin
                shift[p] = {shift[p][2:0], dd_data[p] === 1'b1};
                bit_count[p]++;
                if (bit_count[p] == 5) begin
                    symbol.nibble = shift[p];
                    symbol.start_cycle = start_cycle[p];
                    symbols[p].push_back(symbol);
                    received[p]++;
                    bit_count[p] = 0;
                end
            end
        end
    end

    // OUTPUT TIMING: dd_data moves one core cycle after the rising edge of dd_clk
    always @(dd_data) begin
        if (checking && last_rise != 0) begin
            if ($realtime - last_rise < 0.5 * period_ns || $realtime - last_rise > 1.5 * period_ns) begin
                timing_errors++;
                if (first_error == "")
                    $sformat(first_error, "dd_data moved %0.3f ns after the rising edge of dd_clk", $realtime - last_rise);
            end
        end
    end

endmodule
