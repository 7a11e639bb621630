// Add-compare-select over the path-metric memory, 16 butterflies a pair-symbol.
module acs_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        eng_clear,
    input  logic        metric_valid,
    input  logic [1:0]  metric_pair,
    input  logic [39:0] metric,
    input  logic [11:0] point,
    output logic        pm_rd_en,
    output logic [7:0]  pm_rd_addr,
    input  logic [31:0] pm_rd_data,
    output logic        pm_wr_en,
    output logic [7:0]  pm_wr_addr,
    output logic [31:0] pm_wr_data,
    output logic        survivor_valid,     // one cycle, with the symbol's best state
    output logic [1:0]  survivor_pair,
    output logic [6:0]  survivor_symbol,    // symbol number modulo 128
    output logic        survivor_filled,    // 64 symbols written with this one
    output logic [31:0] survivor_decisions,
    output logic [11:0] survivor_points,
    output logic [4:0]  survivor_best
);

    // PAIR STATE
    logic [3:0] bank_q;                     // bank read by the next symbol
    logic [3:0] started_q;
    logic [3:0] filled_q;
    logic [6:0] symbol_q [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_q    <= 4'd0;
            started_q <= 4'd0;
            filled_q  <= 4'd0;
            for (int pair = 0; pair < 4; pair++) begin
                symbol_q[pair] <= 7'd0;
            end
        end else if (eng_clear) begin
            bank_q    <= 4'd0;
            started_q <= 4'd0;
            filled_q  <= 4'd0;
            for (int pair = 0; pair < 4; pair++) begin
                symbol_q[pair] <= 7'd0;
            end
        end else if (metric_valid) begin
            bank_q[metric_pair]    <= ~bank_q[metric_pair];
            started_q[metric_pair] <= 1'b1;
            filled_q[metric_pair]  <= filled_q[metric_pair] | (symbol_q[metric_pair] == 7'd63);
            symbol_q[metric_pair]  <= symbol_q[metric_pair] + 7'd1;
        end
    end

    // SYMBOL CONTEXT
    logic        context_first_q;
    logic        context_bank_q;
    logic [39:0] context_metric_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_pair    <= 2'd0;
            survivor_symbol  <= 7'd0;
            survivor_filled  <= 1'b0;
            survivor_points  <= 12'd0;
            context_first_q  <= 1'b0;
            context_bank_q   <= 1'b0;
            context_metric_q <= 40'd0;
        end else if (metric_valid) begin
            survivor_pair    <= metric_pair;
            survivor_symbol  <= symbol_q[metric_pair];
            survivor_filled  <= filled_q[metric_pair] | (symbol_q[metric_pair] == 7'd63);
            survivor_points  <= point;
            context_first_q  <= ~started_q[metric_pair];
            context_bank_q   <= bank_q[metric_pair];
            context_metric_q <= metric;
        end
    end

    // METRIC READS
    // Step r reads word {r[0], r[3:1]}: words j and j + 8 in turn, the inputs of butterflies j and j + 8.
    logic       read_active_q;
    logic [3:0] read_step_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active_q <= 1'b0;
            read_step_q   <= 4'd0;
        end else if (eng_clear) begin
            read_active_q <= 1'b0;
            read_step_q   <= 4'd0;
        end else if (metric_valid) begin
            read_active_q <= 1'b1;
            read_step_q   <= 4'd0;
        end else if (read_active_q) begin
            read_active_q <= read_step_q != 4'd15;
            read_step_q   <= read_step_q + 4'd1;
        end
    end

    assign pm_rd_en   = read_active_q;
    assign pm_rd_addr = {1'b0, survivor_pair, context_bank_q, read_step_q[0], read_step_q[3:1]};

    logic       issued_valid_q;
    logic [3:0] issued_step_q;
    logic       captured_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_valid_q   <= 1'b0;
            captured_valid_q <= 1'b0;
        end else if (eng_clear) begin
            issued_valid_q   <= 1'b0;
            captured_valid_q <= 1'b0;
        end else begin
            issued_valid_q   <= read_active_q;
            captured_valid_q <= issued_valid_q;
        end
    end

    // BRANCH SELECT
    // Butterfly i joins states i and i + 16. From state i the subset is {u ^ i[1], i[2]}, from i + 16 the first bit
    // is inverted, so the two targets use the same two metrics crosswise. They are picked while the word is read.
    logic [1:0] subset_straight;
    logic [1:0] subset_crossed;
    logic [3:0] captured_step_q;
    logic [9:0] branch_straight_q;
    logic [9:0] branch_crossed_q;

    assign subset_straight = {issued_step_q[2], issued_step_q[3]};
    assign subset_crossed  = {~issued_step_q[2], issued_step_q[3]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_step_q     <= 4'd0;
            captured_step_q   <= 4'd0;
            branch_straight_q <= 10'd0;
            branch_crossed_q  <= 10'd0;
        end else begin
            issued_step_q     <= read_step_q;
            captured_step_q   <= issued_step_q;
            branch_straight_q <= context_metric_q[10 * subset_straight +: 10];
            branch_crossed_q  <= context_metric_q[10 * subset_crossed +: 10];
        end
    end

    // ADD
    // The first symbol after the engine reset takes every old metric as 0.
    logic [15:0] old_metric_low;
    logic [15:0] old_metric_high;
    logic [15:0] branch_straight;
    logic [15:0] branch_crossed;

    assign old_metric_low  = context_first_q ? 16'd0 : pm_rd_data[15:0];
    assign old_metric_high = context_first_q ? 16'd0 : pm_rd_data[31:16];
    assign branch_straight = {6'd0, branch_straight_q};
    assign branch_crossed  = {6'd0, branch_crossed_q};

    logic        add_valid_q;
    logic [3:0]  add_step_q;
    logic [15:0] even_from_low_q;           // target 2i
    logic [15:0] even_from_high_q;
    logic [15:0] odd_from_low_q;            // target 2i + 1
    logic [15:0] odd_from_high_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid_q <= 1'b0;
        end else if (eng_clear) begin
            add_valid_q <= 1'b0;
        end else begin
            add_valid_q <= captured_valid_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_step_q       <= 4'd0;
            even_from_low_q  <= 16'd0;
            even_from_high_q <= 16'd0;
            odd_from_low_q   <= 16'd0;
            odd_from_high_q  <= 16'd0;
        end else begin
            add_step_q       <= captured_step_q;
            even_from_low_q  <= old_metric_low + branch_straight;
            even_from_high_q <= old_metric_high + branch_crossed;
            odd_from_low_q   <= old_metric_low + branch_crossed;
            odd_from_high_q  <= old_metric_high + branch_straight;
        end
    end

    // COMPARE AND SELECT
    // Metrics wrap, so a is below b when the 16-bit difference a - b is negative.
    function automatic logic modulo_less(input logic [15:0] a, input logic [15:0] b);
        return 1'((a - b) >> 15);
    endfunction

    logic take_even_high;
    logic take_odd_high;

    assign take_even_high = modulo_less(even_from_high_q, even_from_low_q);
    assign take_odd_high  = modulo_less(odd_from_high_q, odd_from_low_q);

    logic        select_valid_q;
    logic [3:0]  select_step_q;
    logic [15:0] select_even_q;
    logic [15:0] select_odd_q;
    logic        decision_even_q;
    logic        decision_odd_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid_q <= 1'b0;
        end else if (eng_clear) begin
            select_valid_q <= 1'b0;
        end else begin
            select_valid_q <= add_valid_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_step_q   <= 4'd0;
            select_even_q   <= 16'd0;
            select_odd_q    <= 16'd0;
            decision_even_q <= 1'b0;
            decision_odd_q  <= 1'b0;
        end else begin
            select_step_q   <= add_step_q;
            select_even_q   <= take_even_high ? even_from_high_q : even_from_low_q;
            select_odd_q    <= take_odd_high ? odd_from_high_q : odd_from_low_q;
            decision_even_q <= take_even_high;
            decision_odd_q  <= take_odd_high;
        end
    end

    logic [3:0] select_butterfly;

    assign select_butterfly = {select_step_q[0], select_step_q[3:1]};

    // SURVIVOR WORD
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_decisions <= 32'd0;
        end else if (select_valid_q) begin
            survivor_decisions[{select_butterfly, 1'b0}] <= decision_even_q;
            survivor_decisions[{select_butterfly, 1'b1}] <= decision_odd_q;
        end
    end

    // METRIC WRITES
    // Butterfly j (j < 8) fills the low halves of words 2j and 2j + 1, and butterfly j + 8, one cycle later, their
    // high halves. The two words go out in the next two cycles, into the other bank.
    logic [15:0] low_even_q;
    logic [15:0] low_odd_q;
    logic        second_pending_q;
    logic [31:0] second_word_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_even_q <= 16'd0;
            low_odd_q  <= 16'd0;
        end else if (!select_step_q[0]) begin
            low_even_q <= select_even_q;
            low_odd_q  <= select_odd_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pm_wr_en         <= 1'b0;
            second_pending_q <= 1'b0;
        end else if (eng_clear) begin
            pm_wr_en         <= 1'b0;
            second_pending_q <= 1'b0;
        end else begin
            pm_wr_en         <= (select_valid_q && select_step_q[0]) || second_pending_q;
            second_pending_q <= select_valid_q && select_step_q[0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pm_wr_addr    <= 8'd0;
            pm_wr_data    <= 32'd0;
            second_word_q <= 32'd0;
        end else if (second_pending_q) begin
            pm_wr_addr[0] <= 1'b1;
            pm_wr_data    <= second_word_q;
        end else begin
            pm_wr_addr    <= {1'b0, survivor_pair, ~context_bank_q, select_step_q[3:1], 1'b0};
            pm_wr_data    <= {select_even_q, low_even_q};
            second_word_q <= {select_odd_q, low_odd_q};
        end
    end

    // BEST STATE
    // States arrive in increasing order within each half, so a strict compare keeps the lowest state on a tie; the
    // high half wins the final compare only when strictly smaller.
    logic take_odd;

    assign take_odd = modulo_less(select_odd_q, select_even_q);

    logic        pair_valid_q;
    logic        pair_high_q;
    logic        pair_first_q;
    logic        pair_last_q;
    logic [15:0] pair_metric_q;
    logic [4:0]  pair_state_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid_q <= 1'b0;
        end else if (eng_clear) begin
            pair_valid_q <= 1'b0;
        end else begin
            pair_valid_q <= select_valid_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_high_q   <= 1'b0;
            pair_first_q  <= 1'b0;
            pair_last_q   <= 1'b0;
            pair_metric_q <= 16'd0;
            pair_state_q  <= 5'd0;
        end else begin
            pair_high_q   <= select_step_q[0];
            pair_first_q  <= select_step_q[3:1] == 3'd0;
            pair_last_q   <= select_step_q == 4'd15;
            pair_metric_q <= take_odd ? select_odd_q : select_even_q;
            pair_state_q  <= {select_butterfly, take_odd};
        end
    end

    logic [15:0] best_low_metric_q;
    logic [4:0]  best_low_state_q;
    logic [15:0] best_high_metric_q;
    logic [4:0]  best_high_state_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_low_metric_q  <= 16'd0;
            best_low_state_q   <= 5'd0;
            best_high_metric_q <= 16'd0;
            best_high_state_q  <= 5'd0;
        end else if (pair_valid_q) begin
            if (!pair_high_q && (pair_first_q || modulo_less(pair_metric_q, best_low_metric_q))) begin
                best_low_metric_q <= pair_metric_q;
                best_low_state_q  <= pair_state_q;
            end
            if (pair_high_q && (pair_first_q || modulo_less(pair_metric_q, best_high_metric_q))) begin
                best_high_metric_q <= pair_metric_q;
                best_high_state_q  <= pair_state_q;
            end
        end
    end

    logic final_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_valid_q  <= 1'b0;
            survivor_valid <= 1'b0;
        end else if (eng_clear) begin
            final_valid_q  <= 1'b0;
            survivor_valid <= 1'b0;
        end else begin
            final_valid_q  <= pair_valid_q && pair_last_q;
            survivor_valid <= final_valid_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_best <= 5'd0;
        end else if (final_valid_q) begin
            survivor_best <= modulo_less(best_high_metric_q, best_low_metric_q) ? best_high_state_q : best_low_state_q;
        end
    end

    // ASSERTIONS
    // One symbol at a time: the next symbol's metrics must not arrive before this symbol's survivor word is out.
    logic busy_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
        end else if (eng_clear) begin
            busy_q <= 1'b0;
        end else if (metric_valid) begin
            busy_q <= 1'b1;
        end else if (survivor_valid) begin
            busy_q <= 1'b0;
        end
    end

    one_symbol_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
        metric_valid |-> !busy_q);

endmodule
