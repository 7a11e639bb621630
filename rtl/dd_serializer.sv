// Decoded-data serializer: forwarded clock at a quarter of clk and one serial line per pair.
module dd_serializer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        eng_clear,
    input  logic [3:0]  ofifo_empty,
    input  logic [15:0] ofifo_data,
    output logic [3:0]  ofifo_pop,
    output logic        dd_clk,
    output logic [3:0]  dd_data
);

    // DIVIDER
    // The divider runs through an engine reset, so dd_clk stays regular; only the chip reset stops it low.
    logic [1:0] div_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            div_q <= 2'd0;
        end else begin
            div_q <= div_q + 2'd1;
        end
    end

    clock_buffer u_div_buf (
        .clk_in  (div_q[1]),
        .clk_out (dd_clk)
    );

    // The lines change only at the edge that follows the rising edge of dd_clk (div_q going from 2 to 3); the output
    // multicycle path of the constraints relies on it.
    logic change;

    assign change = div_q == 2'd2;

    // LINES
    // An engine reset clears the symbol in progress at once, and the line falls at the next change.
    logic [3:0] bits_q [4];
    logic [2:0] left_q [4];

    for (genvar pair = 0; pair < 4; pair++) begin : g_line
        assign ofifo_pop[pair] = change && !eng_clear && left_q[pair] == 3'd0 && !ofifo_empty[pair];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bits_q[pair] <= 4'd0;
                left_q[pair] <= 3'd0;
            end else if (eng_clear) begin
                bits_q[pair] <= 4'd0;
                left_q[pair] <= 3'd0;
            end else if (change) begin
                if (left_q[pair] != 3'd0) begin
                    bits_q[pair] <= {bits_q[pair][2:0], 1'b0};
                    left_q[pair] <= left_q[pair] - 3'd1;
                end else if (!ofifo_empty[pair]) begin
                    bits_q[pair] <= ofifo_data[4 * pair +: 4];
                    left_q[pair] <= 3'd4;
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                dd_data[pair] <= 1'b0;
            end else if (change) begin
                if (eng_clear) begin
                    dd_data[pair] <= 1'b0;
                end else if (left_q[pair] != 3'd0) begin
                    dd_data[pair] <= bits_q[pair][3];
                end else begin
                    dd_data[pair] <= !ofifo_empty[pair];
                end
            end
        end
    end

    // ASSERTIONS
    dd_data_after_dd_clk_rise: assert property (@(posedge clk) disable iff (!rst_n)
        dd_data != $past(dd_data) |-> $past(div_q) == 2'd2);

endmodule
