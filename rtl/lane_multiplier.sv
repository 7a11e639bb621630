// Signed coefficient by operand multiplier in two pipeline stages.
module lane_multiplier #(
    parameter int OPERAND_WIDTH = 14
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          load_partial,    // first stage
    input  logic                          load_product,    // second stage
    input  logic [23:0]                   coefficient,
    input  logic [OPERAND_WIDTH-1:0]      operand,
    output logic [OPERAND_WIDTH+23:0]     product
);

    localparam int WIDTH  = OPERAND_WIDTH + 24;
    localparam int DIGITS = OPERAND_WIDTH / 2;
    localparam int ROWS   = DIGITS + 1;

    // Each partial product is sign-extended by inverting its sign bit and adding one constant for all rows.
    localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

    function automatic logic [WIDTH-1:0] sign_constant();
        logic [WIDTH-1:0] sum;
        sum = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            sum = sum - (WIDTH'(1) << (24 + 2 * digit));
        end
        return sum;
    endfunction

    function automatic int rows_after(int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int tree_levels();
        int levels;
        levels = 0;
        while (rows_after(levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = tree_levels();

    // BOOTH RADIX-4 DIGITS
    logic [OPERAND_WIDTH:0] operand_padded;
    logic [DIGITS-1:0]      digit_negative;
    logic [WIDTH-1:0]       partial_rows [ROWS];

    assign operand_padded = {operand, 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic [2:0]  bits;
        logic        single;
        logic        double;
        logic [24:0] magnitude;
        logic [24:0] selected;

        assign bits      = operand_padded[2*digit+2:2*digit];
        assign single    = bits[1] ^ bits[0];
        assign double    = (bits == 3'b011) | (bits == 3'b100);
        assign magnitude = ({25{single}} & {coefficient[23], coefficient})
                         | ({25{double}} & {coefficient, 1'b0});
        assign selected  = magnitude ^ {25{bits[2]}};
        assign digit_negative[digit] = bits[2];

        // The negation carry of the row below fills a free bit under this row.
        if (digit == 0) begin : g_first
            assign partial_rows[0] = WIDTH'({~selected[24], selected[23:0]});
        end else begin : g_next
            assign partial_rows[digit] = (WIDTH'({~selected[24], selected[23:0]}) << (2 * digit))
                                  | (WIDTH'(digit_negative[digit-1]) << (2 * digit - 2));
        end
    end

    assign partial_rows[DIGITS] = SIGN_CONSTANT | (WIDTH'(digit_negative[DIGITS-1]) << (2 * DIGITS - 2));

    // CARRY-SAVE TREE
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT  = rows_after(level);
        localparam int GROUPS = COUNT / 3;

        logic [WIDTH-1:0] rows_in [COUNT];
        logic [WIDTH-1:0] rows_out [rows_after(level + 1)];

        if (level == 0) begin : g_partial
            assign rows_in = partial_rows;
        end else begin : g_reduced
            assign rows_in = g_level[level-1].rows_out;
        end

        for (genvar group = 0; group < GROUPS; group++) begin : g_adder
            logic [WIDTH-1:0] first;
            logic [WIDTH-1:0] second;
            logic [WIDTH-1:0] third;

            assign first  = rows_in[3*group];
            assign second = rows_in[3*group+1];
            assign third  = rows_in[3*group+2];
            assign rows_out[2*group]   = first ^ second ^ third;
            assign rows_out[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
        end

        for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
            assign rows_out[row-GROUPS] = rows_in[row];
        end
    end

    // STAGE REGISTERS
    logic [WIDTH-1:0] sum_q;
    logic [WIDTH-1:0] carry_q;
    logic [WIDTH-1:0] product_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_q   <= '0;
            carry_q <= '0;
        end else if (load_partial) begin
            sum_q   <= g_level[LEVELS-1].rows_out[0];
            carry_q <= g_level[LEVELS-1].rows_out[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_q <= '0;
        end else if (load_product) begin
            product_q <= sum_q + carry_q;
        end
    end

    assign product = product_q;

endmodule
