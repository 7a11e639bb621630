// Operand columns, newest-entry substitution and the shifted rewrite of the history memory.
module history_control #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 eng_clear,

    // Pass start
    input  logic [3:0]           pass_pop,          // one-hot, the edge that pops the sample
    input  logic [55:0]          smp_data,
    input  logic [3:0]           sym_valid,
    input  logic [23:0]          sym_level,
    input  logic [23:0]          last_decision,     // per pair

    // Operand stage
    input  logic [31:0]          history_word,      // capture register of the history memory
    input  logic [5:0]           op_marks,          // {23, 16, 15, 8, 7, 0}
    input  logic                 sweep_write,

    output logic [13:0]          column0,
    output logic [LANES-1:1][5:0] columns,
    output logic [31:0]          wr_data
);

    localparam int WORD_BITS = 14 + 6 * (LANES - 1);
    localparam int LAST = LANES - 1;

    // CYCLE MARKS
    logic at_sample;
    logic at_ec_end;
    logic at_decision;
    logic at_ffe_end;
    logic at_symbol;
    logic at_last;

    assign {at_last, at_symbol, at_ffe_end, at_decision, at_ec_end, at_sample} = op_marks;

    // NEWEST ENTRIES
    logic [13:0] new_sample_q;
    logic [5:0]  new_symbol_q;
    logic [5:0]  new_decision_q;
    logic [13:0] pop_sample;
    logic [5:0]  pop_symbol;
    logic [5:0]  pop_decision;

    always_comb begin
        pop_sample   = '0;
        pop_symbol   = '0;
        pop_decision = '0;
        for (int pair = 0; pair < 4; pair++) begin
            if (pass_pop[pair]) begin
                pop_sample   = smp_data[14*pair +: 14];
                pop_symbol   = sym_valid[pair] ? sym_level[6*pair +: 6] : 6'd0;
                pop_decision = last_decision[6*pair +: 6];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_sample_q   <= '0;
            new_symbol_q   <= '0;
            new_decision_q <= '0;
        end else if (eng_clear) begin
            new_sample_q   <= '0;
            new_symbol_q   <= '0;
            new_decision_q <= '0;
        end else if (pass_pop != 4'd0) begin
            new_sample_q   <= pop_sample;
            new_symbol_q   <= pop_symbol;
            new_decision_q <= pop_decision;
        end
    end

    // OPERAND SELECT
    always_comb begin
        if (at_sample) begin
            column0 = new_sample_q;
        end else if (at_symbol) begin
            column0 = {new_symbol_q, 8'd0};
        end else begin
            column0 = history_word[13:0];
        end
        for (int column = 1; column < LANES; column++) begin
            columns[column] = history_word[14+6*(column-1) +: 6];
        end
        if (at_decision) begin
            columns[LAST] = new_decision_q;
        end
    end

    // REWRITE
    // Word j + 1 gets this cycle's operands, and after cycle 23 word 0 gets them one column to the right.
    logic [WORD_BITS-1:0] shifted_word;

    always_comb begin
        shifted_word = '0;
        if (at_last) begin
            shifted_word[19:14] = column0[13:8];
            for (int column = 2; column < LANES; column++) begin
                shifted_word[14+6*(column-1) +: 6] = columns[column-1];
            end
        end else begin
            shifted_word[13:0] = at_ffe_end ? 14'd0 : column0;
            for (int column = 1; column < LANES; column++) begin
                shifted_word[14+6*(column-1) +: 6] = columns[column];
            end
            if (at_ec_end) begin
                shifted_word[14+6*(LAST-1) +: 6] = 6'd0;
            end
        end
        if (sweep_write) begin
            shifted_word = '0;
        end
    end

    assign wr_data = 32'(shifted_word);

endmodule
