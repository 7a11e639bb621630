// Framer symbol receiver: capture, clock crossing and newest-symbol places.
module framer_receiver (
    input  logic        fr_clk,
    input  logic        fr_rst_n,
    input  logic        fr_valid,
    input  logic [1:0]  fr_pair,
    input  logic [4:0]  fr_sym,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        eng_clear,
    output logic [3:0]  sym_valid,
    output logic [23:0] sym_level,
    input  logic [3:0]  sym_take,
    output logic [3:0]  sym_missing,
    output logic [3:0]  sym_dropped
);

    // CAPTURE
    logic       valid_q;
    logic [1:0] pair_q;
    logic [4:0] code_q;

    always_ff @(posedge fr_clk or negedge fr_rst_n) begin
        if (!fr_rst_n) begin
            valid_q <= 1'b0;
            pair_q  <= 2'd0;
            code_q  <= 5'd0;
        end else begin
            valid_q <= fr_valid;
            pair_q  <= fr_pair;
            code_q  <= fr_sym;
        end
    end

    // CLOCK CROSSING
    logic       fifo_empty;
    logic [6:0] fifo_data;

    async_fifo #(
        .WIDTH (7)
    ) u_fifo (
        .wr_clk   (fr_clk),
        .wr_rst_n (fr_rst_n),
        .wr_en    (valid_q),
        .wr_data  ({pair_q, code_q}),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_clear (eng_clear),
        .rd_en    (1'b1),
        .rd_data  (fifo_data),
        .rd_empty (fifo_empty)
    );

    // READ STAGE
    // Code c becomes level 2c - 31, which is {c, 1} - 32 in six bits.
    logic       read_valid_q;
    logic [1:0] read_pair_q;
    logic [5:0] read_level_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
            read_pair_q  <= 2'd0;
            read_level_q <= 6'd0;
        end else if (eng_clear) begin
            read_valid_q <= 1'b0;
            read_pair_q  <= 2'd0;
            read_level_q <= 6'd0;
        end else begin
            read_valid_q <= ~fifo_empty;
            read_pair_q  <= fifo_data[6:5];
            read_level_q <= {~fifo_data[4], fifo_data[3:0], 1'b1};
        end
    end

    // NEWEST-SYMBOL PLACES
    // A take in the same cycle as an arrival takes the old content; the arrival waits for the next pass.
    logic [3:0] place_valid_q;
    logic [5:0] place_level_q [4];
    logic [3:0] missing_q;
    logic [3:0] dropped_q;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        logic arrive;

        assign arrive = read_valid_q && read_pair_q == pair;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                place_valid_q[pair] <= 1'b0;
                place_level_q[pair] <= 6'd0;
                missing_q[pair]     <= 1'b0;
                dropped_q[pair]     <= 1'b0;
            end else if (eng_clear) begin
                place_valid_q[pair] <= 1'b0;
                place_level_q[pair] <= 6'd0;
                missing_q[pair]     <= 1'b0;
                dropped_q[pair]     <= 1'b0;
            end else begin
                missing_q[pair] <= sym_take[pair] & ~place_valid_q[pair];
                dropped_q[pair] <= arrive & place_valid_q[pair] & ~sym_take[pair];
                if (arrive) begin
                    place_valid_q[pair] <= 1'b1;
                    place_level_q[pair] <= read_level_q;
                end else if (sym_take[pair]) begin
                    place_valid_q[pair] <= 1'b0;
                end
            end
        end

        assign sym_valid[pair]         = place_valid_q[pair];
        assign sym_level[6*pair +: 6]  = place_level_q[pair];
        assign sym_missing[pair]       = missing_q[pair];
        assign sym_dropped[pair]       = dropped_q[pair];
    end

endmodule
