// Tentative decision and slicer error, with each pair's last decision and error sign.
module slicer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        eng_clear,
    input  logic        y_valid,
    input  logic [1:0]  y_pair,
    input  logic [15:0] y,
    input  logic [7:0]  slicer_mode,

    output logic        res_valid,
    output logic [1:0]  res_pair,
    output logic [15:0] res_y,
    output logic [5:0]  res_dec,
    output logic [16:0] res_err,

    output logic [23:0] last_decision,
    output logic [3:0]  error_valid,
    output logic [3:0]  error_positive,
    output logic [3:0]  error_zero
);

    // DECISION
    logic [1:0]        mode;
    logic signed [6:0] quotient;
    logic signed [5:0] nearest;
    logic signed [5:0] decision;
    logic signed [16:0] error;

    assign mode     = slicer_mode[2*y_pair +: 2];
    assign quotient = 7'($signed(y) >>> 9);

    always_comb begin
        if (quotient >= 7'sd15) begin
            nearest = 6'sd31;
        end else if (quotient <= -7'sd16) begin
            nearest = -6'sd31;
        end else begin
            nearest = 6'(2 * quotient + 7'sd1);
        end
    end

    always_comb begin
        case (mode)
            2'd1:    decision = 6'sd0;
            2'd2:    decision = y[15] ? -6'sd16 : 6'sd16;
            default: decision = nearest;
        endcase
    end

    assign error = 17'($signed(y)) - (17'(decision) <<< 8);

    // RESULT REGISTERS
    logic        res_valid_q;
    logic [1:0]  res_pair_q;
    logic [15:0] res_y_q;
    logic [5:0]  res_dec_q;
    logic [16:0] res_err_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid_q <= 1'b0;
        end else if (eng_clear) begin
            res_valid_q <= 1'b0;
        end else begin
            res_valid_q <= y_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_pair_q <= '0;
            res_y_q    <= '0;
            res_dec_q  <= '0;
            res_err_q  <= '0;
        end else if (y_valid) begin
            res_pair_q <= y_pair;
            res_y_q    <= y;
            res_dec_q  <= decision;
            res_err_q  <= error;
        end
    end

    assign res_valid = res_valid_q;
    assign res_pair  = res_pair_q;
    assign res_y     = res_y_q;
    assign res_dec   = res_dec_q;
    assign res_err   = res_err_q;

    // PAIR STATE
    logic [5:0] last_decision_q [4];
    logic [3:0] error_valid_q;
    logic [3:0] error_positive_q;
    logic [3:0] error_zero_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_decision_q  <= '{default: '0};
            error_valid_q    <= '0;
            error_positive_q <= '0;
            error_zero_q     <= '0;
        end else if (eng_clear) begin
            last_decision_q  <= '{default: '0};
            error_valid_q    <= '0;
            error_positive_q <= '0;
            error_zero_q     <= '0;
        end else if (y_valid) begin
            last_decision_q[y_pair]  <= decision;
            error_valid_q[y_pair]    <= 1'b1;
            error_positive_q[y_pair] <= ~error[16] & (error != 17'd0);
            error_zero_q[y_pair]     <= error == 17'd0;
        end
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        assign last_decision[6*pair +: 6] = last_decision_q[pair];
    end

    assign error_valid    = error_valid_q;
    assign error_positive = error_positive_q;
    assign error_zero     = error_zero_q;

endmodule
