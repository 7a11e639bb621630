// One multiply-accumulate lane with its sign-error LMS update.
module lane #(
    parameter int LANE          = 0,
    parameter int LANES         = 4,
    parameter int OPERAND_WIDTH = (LANE == 0) ? 14 : 6
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     eng_clear,

    // Operand stage (capture registers hold the tap's words)
    input  logic                     op_valid,
    input  logic [4:0]               op_index,
    input  logic [1:0]               op_pair,
    input  logic [23:0]              coefficient,
    input  logic [OPERAND_WIDTH-1:0] operand,
    input  logic [OPERAND_WIDTH-1:0] captured_operand, // the same column before substitution
    input  logic [5:0]               next_column,      // column LANE+1, for the line continuation

    // Pass settings
    input  logic                     adapt,
    input  logic                     negate,
    input  logic [2:0]               filter_enable,    // {DFE, EC, FFE}
    input  logic [3:0]               mu_ffe,
    input  logic [3:0]               mu_ec,
    input  logic [3:0]               mu_dfe,

    // Coefficient write port
    input  logic                     sweep_write,
    input  logic                     sweep_reference,
    input  logic                     software_write,
    input  logic [23:0]              software_data,
    output logic                     wr_en,
    output logic [23:0]              wr_data,

    output logic [39:0]              accumulator
);

    localparam int SCALE = 14 - OPERAND_WIDTH;      // symbol levels sit in bits 13:8 of a 14-bit operand
    localparam int PRODUCT_WIDTH = OPERAND_WIDTH + 24;
    localparam int ACCUMULATOR_WIDTH = 40 - SCALE;
    localparam logic [23:0] UNITY = 24'h400000;

    // TAP CLASS
    logic       tap_is_ffe;
    logic       tap_is_dfe;
    logic       tap_enabled;
    logic [3:0] tap_mu;
    logic       tap_takes_latch;
    logic       tap_keeps_ffe;
    logic       tap_keeps_ec;
    logic       tap_keeps_dfe;

    always_comb begin
        tap_is_ffe      = 1'b0;
        tap_is_dfe      = 1'b0;
        tap_takes_latch = 1'b0;
        tap_keeps_ffe   = 1'b0;
        tap_keeps_ec    = 1'b0;
        tap_keeps_dfe   = 1'b0;
        if (LANE == 0) begin
            tap_is_ffe    = op_index < 5'd16;
            tap_keeps_ffe = op_index == 5'd15;
        end
        if (LANE == LANES - 1) begin
            tap_is_dfe    = op_index >= 5'd8;
            tap_keeps_ec  = op_index == 5'd7;
            tap_keeps_dfe = op_index == 5'd23;
        end else begin
            tap_takes_latch = op_index == 5'd23;
        end
    end

    always_comb begin
        if (tap_is_ffe) begin
            tap_enabled = filter_enable[0];
            tap_mu      = mu_ffe;
        end else if (tap_is_dfe) begin
            tap_enabled = filter_enable[2];
            tap_mu      = mu_dfe;
        end else begin
            tap_enabled = filter_enable[1];
            tap_mu      = mu_ec;
        end
    end

    // MULTIPLY
    logic [PRODUCT_WIDTH-1:0] product;
    logic                     partial_valid_q;
    logic                     partial_first_q;
    logic                     product_valid_q;
    logic                     product_first_q;

    lane_multiplier #(
        .OPERAND_WIDTH (OPERAND_WIDTH)
    ) u_multiplier (
        .clk          (clk),
        .rst_n        (rst_n),
        .load_partial (op_valid),
        .load_product (partial_valid_q),
        .coefficient  (coefficient),
        .operand      (operand),
        .product      (product)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid_q <= 1'b0;
            partial_first_q <= 1'b0;
            product_valid_q <= 1'b0;
            product_first_q <= 1'b0;
        end else if (eng_clear) begin
            partial_valid_q <= 1'b0;
            partial_first_q <= 1'b0;
            product_valid_q <= 1'b0;
            product_first_q <= 1'b0;
        end else begin
            partial_valid_q <= op_valid;
            partial_first_q <= op_index == 5'd0;
            product_valid_q <= partial_valid_q;
            product_first_q <= partial_first_q;
        end
    end

    // ACCUMULATE
    // A symbol lane's products have eight zero bits at the bottom, so its accumulator leaves them out.
    logic [ACCUMULATOR_WIDTH-1:0] product_term;
    logic [ACCUMULATOR_WIDTH-1:0] accumulator_q;

    assign product_term = ACCUMULATOR_WIDTH'($signed(product));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_q <= '0;
        end else if (product_valid_q) begin
            accumulator_q <= product_first_q ? product_term : accumulator_q + product_term;
        end
    end

    assign accumulator = 40'(accumulator_q) << SCALE;

    // KEPT OPERANDS AND LATCH
    // A line's oldest tap has no next tap in this pass, so its operand is kept per pair for the next pass.
    // Lane 0 keeps FFE tap 15, and the last lane keeps the EC's last tap and DFE tap 16.
    logic [OPERAND_WIDTH-1:0] kept_line;
    logic [OPERAND_WIDTH-1:0] kept_dfe;
    logic [OPERAND_WIDTH-1:0] latch_operand;
    logic                     keeps_operand;

    assign keeps_operand = tap_keeps_ffe | tap_keeps_ec | tap_keeps_dfe;

    if (LANE == 0 || LANE == LANES - 1) begin : g_kept_line
        logic [OPERAND_WIDTH-1:0] kept_q [4];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                kept_q <= '{default: '0};
            end else if (eng_clear) begin
                kept_q <= '{default: '0};
            end else if (op_valid && (tap_keeps_ffe || tap_keeps_ec)) begin
                kept_q[op_pair] <= operand;
            end
        end

        assign kept_line = kept_q[op_pair];
    end else begin : g_no_kept_line
        assign kept_line = '0;
    end

    if (LANE == LANES - 1) begin : g_kept_dfe
        logic [OPERAND_WIDTH-1:0] kept_q [4];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                kept_q <= '{default: '0};
            end else if (eng_clear) begin
                kept_q <= '{default: '0};
            end else if (op_valid && tap_keeps_dfe) begin
                kept_q[op_pair] <= operand;
            end
        end

        assign kept_dfe      = kept_q[op_pair];
        assign latch_operand = '0;
    end else begin : g_latch
        logic [5:0] latch_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                latch_q <= '0;
            end else if (eng_clear) begin
                latch_q <= '0;
            end else if (op_valid && op_index == 5'd0) begin
                latch_q <= next_column;
            end
        end

        assign kept_dfe      = '0;
        assign latch_operand = OPERAND_WIDTH'({latch_q, 8'd0} >> SCALE);
    end

    // LMS STAGE REGISTERS
    logic [OPERAND_WIDTH-1:0] special_operand;
    logic [23:0]              coefficient_q;
    logic                     lms_write_q;
    logic [3:0]               mu_q;
    logic                     negate_q;
    logic                     special_q;
    logic [OPERAND_WIDTH-1:0] special_operand_q;

    always_comb begin
        if (tap_takes_latch) begin
            special_operand = latch_operand;
        end else if (tap_keeps_dfe) begin
            special_operand = kept_dfe;
        end else begin
            special_operand = kept_line;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lms_write_q <= 1'b0;
        end else if (eng_clear) begin
            lms_write_q <= 1'b0;
        end else begin
            lms_write_q <= op_valid & adapt & tap_enabled;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_q     <= '0;
            mu_q              <= '0;
            negate_q          <= 1'b0;
            special_q         <= 1'b0;
            special_operand_q <= '0;
        end else if (op_valid) begin
            coefficient_q     <= coefficient;
            mu_q              <= tap_mu;
            negate_q          <= negate;
            special_q         <= tap_takes_latch | keeps_operand;
            special_operand_q <= special_operand;
        end
    end

    // LMS UPDATE
    // The old operand of a tap is the next tap's operand, in the capture register one cycle after the tap's own.
    // It is taken before substitution to keep the path short, since a tap followed by a newest entry keeps its own.
    logic [OPERAND_WIDTH-1:0] old_operand;
    logic signed [23:0]       old_value;
    logic signed [23:0]       step;
    logic [23:0]              step_term;
    logic [24:0]              update_sum;
    logic [23:0]              updated;

    assign old_operand = special_q ? special_operand_q : captured_operand;
    assign old_value   = 24'($signed(old_operand)) <<< SCALE;
    assign step        = old_value >>> mu_q;
    assign step_term   = step ^ {24{negate_q}};
    assign update_sum  = {coefficient_q[23], coefficient_q} + {step_term[23], step_term} + 25'(negate_q);

    always_comb begin
        if (update_sum[24] != update_sum[23]) begin
            updated = update_sum[24] ? 24'h800000 : 24'h7fffff;
        end else begin
            updated = update_sum[23:0];
        end
    end

    // WRITE PORT
    assign wr_en = sweep_write | software_write | lms_write_q;

    always_comb begin
        if (sweep_write) begin
            wr_data = (LANE == 0 && sweep_reference) ? UNITY : 24'd0;
        end else if (software_write) begin
            wr_data = software_data;
        end else begin
            wr_data = updated;
        end
    end

endmodule
