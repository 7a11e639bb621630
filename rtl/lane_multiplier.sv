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

    // CONSTANT BITS
    // A few bits of the tree's outputs are constant (low carry bits, the top sum bit). They get no stage register.
    // The shape of each row is tracked as a mask of bits that vary and the value of the others.
    function automatic logic [2*WIDTH-1:0] output_shape(logic carry_row);
        logic [WIDTH-1:0] varies [ROWS];
        logic [WIDTH-1:0] value [ROWS];
        logic [WIDTH-1:0] next_varies [ROWS];
        logic [WIDTH-1:0] next_value [ROWS];
        int count;
        int groups;
        for (int row = 0; row < ROWS; row++) begin
            varies[row] = '0;
            value[row]  = '0;
        end
        for (int digit = 0; digit < DIGITS; digit++) begin
            varies[digit] = WIDTH'({25{1'b1}}) << (2 * digit);
            if (digit > 0) begin
                varies[digit] = varies[digit] | (WIDTH'(1) << (2 * digit - 2));
            end
        end
        value[DIGITS] = SIGN_CONSTANT;
        varies[DIGITS] = WIDTH'(1) << (2 * DIGITS - 2);
        count = ROWS;
        while (count > 2) begin
            groups = count / 3;
            for (int row = 0; row < ROWS; row++) begin
                next_varies[row] = '0;
                next_value[row]  = '0;
            end
            for (int group = 0; group < groups; group++) begin
                for (int position = 0; position < WIDTH; position++) begin
                    int ones;
                    int zeros;
                    logic any_varies;
                    logic parity;
                    ones       = 0;
                    zeros      = 0;
                    any_varies = 1'b0;
                    parity     = 1'b0;
                    for (int input_row = 3 * group; input_row < 3 * group + 3; input_row++) begin
                        if (varies[input_row][position]) begin
                            any_varies = 1'b1;
                        end else if (value[input_row][position]) begin
                            ones++;
                            parity = ~parity;
                        end else begin
                            zeros++;
                        end
                    end
                    if (any_varies) begin
                        next_varies[2*group] = next_varies[2*group] | (WIDTH'(1) << position);
                    end else if (parity) begin
                        next_value[2*group] = next_value[2*group] | (WIDTH'(1) << position);
                    end
                    if (ones < 2 && zeros < 2) begin
                        next_varies[2*group+1] = next_varies[2*group+1] | (WIDTH'(1) << (position + 1));
                    end else if (ones >= 2) begin
                        next_value[2*group+1] = next_value[2*group+1] | (WIDTH'(1) << (position + 1));
                    end
                end
            end
            for (int row = 3 * groups; row < count; row++) begin
                next_varies[row-groups] = varies[row];
                next_value[row-groups]  = value[row];
            end
            count = 2 * groups + count % 3;
            for (int row = 0; row < ROWS; row++) begin
                varies[row] = next_varies[row];
                value[row]  = next_value[row];
            end
        end
        return {varies[int'(carry_row)], value[int'(carry_row)]};
    endfunction

    function automatic int nth_set(logic [WIDTH-1:0] mask, int number);
        int seen;
        seen = 0;
        for (int position = 0; position < WIDTH; position++) begin
            if (mask[position]) begin
                if (seen == number) begin
                    return position;
                end
                seen++;
            end
        end
        return 0;
    endfunction

    function automatic int set_below(logic [WIDTH-1:0] mask, int position);
        int count;
        count = 0;
        for (int below = 0; below < position; below++) begin
            count += int'(mask[below]);
        end
        return count;
    endfunction

    localparam logic [2*WIDTH-1:0] SUM_SHAPE   = output_shape(1'b0);
    localparam logic [2*WIDTH-1:0] CARRY_SHAPE = output_shape(1'b1);
    localparam logic [WIDTH-1:0]   SUM_VARIES  = SUM_SHAPE[2*WIDTH-1:WIDTH];
    localparam logic [WIDTH-1:0]   CARRY_VARIES = CARRY_SHAPE[2*WIDTH-1:WIDTH];
    localparam int SUM_BITS   = $countones(SUM_VARIES);
    localparam int CARRY_BITS = $countones(CARRY_VARIES);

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
    logic [WIDTH-1:0]      tree_sum;
    logic [WIDTH-1:0]      tree_carry;
    logic [SUM_BITS-1:0]   sum_next;
    logic [CARRY_BITS-1:0] carry_next;
    logic [SUM_BITS-1:0]   sum_q;
    logic [CARRY_BITS-1:0] carry_q;
    logic [WIDTH-1:0]      sum;
    logic [WIDTH-1:0]      carry;
    logic [WIDTH-1:0]      product_q;

    assign tree_sum   = g_level[LEVELS-1].rows_out[0];
    assign tree_carry = g_level[LEVELS-1].rows_out[1];

    for (genvar position = 0; position < SUM_BITS; position++) begin : g_sum_pack
        assign sum_next[position] = tree_sum[nth_set(SUM_VARIES, position)];
    end

    for (genvar position = 0; position < CARRY_BITS; position++) begin : g_carry_pack
        assign carry_next[position] = tree_carry[nth_set(CARRY_VARIES, position)];
    end

    for (genvar position = 0; position < WIDTH; position++) begin : g_unpack
        if (SUM_VARIES[position]) begin : g_sum_register
            assign sum[position] = sum_q[set_below(SUM_VARIES, position)];
        end else begin : g_sum_constant
            assign sum[position] = SUM_SHAPE[position];
        end
        if (CARRY_VARIES[position]) begin : g_carry_register
            assign carry[position] = carry_q[set_below(CARRY_VARIES, position)];
        end else begin : g_carry_constant
            assign carry[position] = CARRY_SHAPE[position];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_q   <= '0;
            carry_q <= '0;
        end else if (load_partial) begin
            sum_q   <= sum_next;
            carry_q <= carry_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_q <= '0;
        end else if (load_product) begin
            product_q <= sum + carry;
        end
    end

    assign product = product_q;

endmodule
