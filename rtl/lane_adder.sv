// Adds the lane accumulators into the saturated equalized sample.
module lane_adder #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   eng_clear,
    input  logic                   sum_valid,
    input  logic [1:0]             sum_pair,
    input  logic [LANES-1:0][39:0] accumulators,
    output logic                   y_valid,
    output logic [1:0]             y_pair,
    output logic [15:0]            y
);

    localparam int HALF = LANES / 2;

    // FIRST STAGE
    // The upper half holds symbol lanes only, whose sums end in eight zero bits that are not registered.
    logic signed [41:0] lower_sum;
    logic signed [33:0] upper_sum;
    logic signed [41:0] lower_q;
    logic signed [33:0] upper_q;

    always_comb begin
        lower_sum = '0;
        upper_sum = '0;
        for (int lane = 0; lane < HALF; lane++) begin
            lower_sum = lower_sum + 42'($signed(accumulators[lane]));
        end
        for (int lane = HALF; lane < LANES; lane++) begin
            upper_sum = upper_sum + 34'($signed(accumulators[lane][39:8]));
        end
    end

    // SECOND STAGE
    logic signed [19:0] scaled;
    logic [15:0]        saturated;

    assign scaled = 20'((lower_q + $signed({upper_q, 8'd0})) >>> 22);

    always_comb begin
        if (scaled[19:15] == 5'b00000 || scaled[19:15] == 5'b11111) begin
            saturated = scaled[15:0];
        end else begin
            saturated = scaled[19] ? 16'h8000 : 16'h7fff;
        end
    end

    // REGISTERS
    logic        lower_valid_q;
    logic [1:0]  lower_pair_q;
    logic        y_valid_q;
    logic [1:0]  y_pair_q;
    logic [15:0] y_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lower_valid_q <= 1'b0;
            y_valid_q     <= 1'b0;
        end else if (eng_clear) begin
            lower_valid_q <= 1'b0;
            y_valid_q     <= 1'b0;
        end else begin
            lower_valid_q <= sum_valid;
            y_valid_q     <= lower_valid_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lower_q      <= '0;
            upper_q      <= '0;
            lower_pair_q <= '0;
            y_q          <= '0;
            y_pair_q     <= '0;
        end else begin
            if (sum_valid) begin
                lower_q      <= lower_sum;
                upper_q      <= upper_sum;
                lower_pair_q <= sum_pair;
            end
            if (lower_valid_q) begin
                y_q      <= saturated;
                y_pair_q <= lower_pair_q;
            end
        end
    end

    assign y_valid = y_valid_q;
    assign y_pair  = y_pair_q;
    assign y       = y_q;

endmodule
