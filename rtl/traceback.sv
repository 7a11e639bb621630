// Survivor and subset writes, and the traceback that releases decoded nibbles.
module traceback (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        eng_clear,
    input  logic        survivor_valid,
    input  logic [1:0]  survivor_pair,
    input  logic [6:0]  survivor_symbol,
    input  logic        survivor_filled,
    input  logic [31:0] survivor_decisions,
    input  logic [11:0] survivor_points,
    input  logic [4:0]  survivor_best,
    output logic        mem_en,             // shared by the survivor and subset memories
    output logic        mem_we,
    output logic [7:0]  mem_addr,
    output logic [63:0] mem_mask,
    output logic [63:0] decision_wr_data,
    output logic [63:0] point_wr_data,
    input  logic [63:0] decision_rd_data,
    input  logic [63:0] point_rd_data,
    input  logic [3:0]  fifo_room,          // 16 free places
    output logic        release_valid,
    output logic [1:0]  release_pair,
    output logic [3:0]  release_offset,     // place after the FIFO's committed nibbles
    output logic [3:0]  release_nibble,
    output logic        release_commit,     // with the last nibble of a traceback
    output logic [3:0]  overflow
);

    // REQUESTS
    // A traceback is due after symbols 63, 79, 95 and so on of a pair; it starts from that symbol's best state.
    logic [3:0] pending_q;
    logic [4:0] pending_state_q [4];
    logic [2:0] pending_block_q [4];        // bits 6:4 of the symbol number
    logic       request;

    assign request = survivor_valid && survivor_filled && survivor_symbol[3:0] == 4'hF;

    logic       active_q;
    logic       start;
    logic [1:0] start_pair;

    always_comb begin
        start_pair = 2'd0;
        for (int pair = 3; pair >= 0; pair--) begin
            if (pending_q[pair]) begin
                start_pair = 2'(pair);
            end
        end
    end

    assign start = !active_q && pending_q != 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 4'd0;
        end else if (eng_clear) begin
            pending_q <= 4'd0;
        end else begin
            for (int pair = 0; pair < 4; pair++) begin
                if (request && survivor_pair == 2'(pair)) begin
                    pending_q[pair] <= 1'b1;
                end else if (start && start_pair == 2'(pair)) begin
                    pending_q[pair] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int pair = 0; pair < 4; pair++) begin
                pending_state_q[pair] <= 5'd0;
                pending_block_q[pair] <= 3'd0;
            end
        end else if (request) begin
            pending_state_q[survivor_pair] <= survivor_best;
            pending_block_q[survivor_pair] <= survivor_symbol[6:4];
        end
    end

    // A release needs 16 free places in the pair's FIFO; without them the traceback is dropped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow <= 4'd0;
        end else if (eng_clear) begin
            overflow <= 4'd0;
        end else begin
            for (int pair = 0; pair < 4; pair++) begin
                overflow[pair] <= start && start_pair == 2'(pair) && !fifo_room[pair];
            end
        end
    end

    // TRACEBACK STATE
    logic [1:0] trace_pair_q;
    logic [5:0] trace_word_q;               // next word to read
    logic [5:0] reads_issued_q;
    logic [5:0] steps_q;                    // symbols traced so far
    logic [4:0] state_q;
    logic       read_presented_q;
    logic       read_waiting_q;
    logic       step_high_q;
    logic       step_low_q;
    logic       issue;
    logic       step;

    // Writes go first. A read waits one cycle after the last so that its word stays in the capture register for
    // both halves.
    assign issue = active_q && !reads_issued_q[5] && !survivor_valid && !read_presented_q;
    assign step  = step_high_q || step_low_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q         <= 1'b0;
            reads_issued_q   <= 6'd0;
            steps_q          <= 6'd0;
            read_presented_q <= 1'b0;
            read_waiting_q   <= 1'b0;
            step_high_q      <= 1'b0;
            step_low_q       <= 1'b0;
        end else if (eng_clear) begin
            active_q         <= 1'b0;
            reads_issued_q   <= 6'd0;
            steps_q          <= 6'd0;
            read_presented_q <= 1'b0;
            read_waiting_q   <= 1'b0;
            step_high_q      <= 1'b0;
            step_low_q       <= 1'b0;
        end else begin
            if (start) begin
                active_q       <= fifo_room[start_pair];
                reads_issued_q <= 6'd0;
                steps_q        <= 6'd0;
            end else begin
                if (issue) begin
                    reads_issued_q <= reads_issued_q + 6'd1;
                end
                if (step) begin
                    steps_q <= steps_q + 6'd1;
                end
                if (step && steps_q == 6'd63) begin
                    active_q <= 1'b0;
                end
            end
            read_presented_q <= issue;
            read_waiting_q   <= read_presented_q;
            step_high_q      <= read_waiting_q;
            step_low_q       <= step_high_q;
        end
    end

    // MEMORY COMMAND
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_en <= 1'b0;
            mem_we <= 1'b0;
        end else if (eng_clear) begin
            mem_en <= 1'b0;
            mem_we <= 1'b0;
        end else begin
            mem_en <= survivor_valid || issue;
            mem_we <= survivor_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_addr <= 8'd0;
        end else if (survivor_valid) begin
            mem_addr <= {survivor_pair, survivor_symbol[6:1]};
        end else if (issue) begin
            mem_addr <= {trace_pair_q, trace_word_q};
        end
    end

    // Symbol n goes to bits 31:0 when n is even and 63:32 when odd; the subset half holds v_0 to v_3 in bits 11:0.
    // The data come straight from the add-compare-select registers, which hold them until the next symbol's
    // decisions, far beyond the write.
    logic odd_half_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_half_q <= 1'b0;
        end else begin
            odd_half_q <= survivor_symbol[0];
        end
    end

    assign mem_mask         = odd_half_q ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    assign decision_wr_data = {survivor_decisions, survivor_decisions};
    assign point_wr_data    = {20'd0, survivor_points, 20'd0, survivor_points};

    // STEP
    // One symbol a cycle: the odd symbol of a word from its high half, then the even one from its low half.
    logic [31:0] half_decisions;
    logic [11:0] half_points;
    logic        decision;
    logic [1:0]  branch_subset;
    logic [3:0]  nibble;

    assign half_decisions = step_high_q ? decision_rd_data[63:32] : decision_rd_data[31:0];
    assign half_points    = step_high_q ? 12'(point_rd_data >> 32) : 12'(point_rd_data);
    assign decision       = half_decisions[state_q];
    assign branch_subset  = {state_q[0] ^ state_q[2] ^ decision, state_q[3]};
    assign nibble         = {state_q[0], half_points[3 * branch_subset +: 3]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_pair_q <= 2'd0;
            trace_word_q <= 6'd0;
            state_q      <= 5'd0;
        end else if (start) begin
            trace_pair_q <= start_pair;
            trace_word_q <= {pending_block_q[start_pair], 3'b111};
            state_q      <= pending_state_q[start_pair];
        end else begin
            if (issue) begin
                trace_word_q <= trace_word_q - 6'd1;
            end
            if (step) begin
                state_q <= {decision, state_q[4:1]};
            end
        end
    end

    // RELEASE
    // Steps 48 to 63 are symbols n - 48 down to n - 63, so step s fills place 63 - s and the oldest lands first.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid  <= 1'b0;
            release_commit <= 1'b0;
        end else if (eng_clear) begin
            release_valid  <= 1'b0;
            release_commit <= 1'b0;
        end else begin
            release_valid  <= step && steps_q[5:4] == 2'd3;
            release_commit <= step && steps_q == 6'd63;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_pair   <= 2'd0;
            release_offset <= 4'd0;
            release_nibble <= 4'd0;
        end else if (step) begin
            release_pair   <= trace_pair_q;
            release_offset <= ~steps_q[3:0];
            release_nibble <= nibble;
        end
    end

    // ASSERTIONS
    survivor_data_held: assert property (@(posedge clk) disable iff (!rst_n)
        mem_en && mem_we |-> $stable(survivor_decisions) && $stable(survivor_points));

endmodule
