// Frame counter, pass decisions, reset sweep and the pipeline stage controls of the filter engine.
module engine_scheduler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        eng_clear,

    input  logic [3:0]  smp_valid,
    output logic [3:0]  pass_pop,          // one-hot, high in the cycle before the pass's first read

    // Pass settings, sampled in cycle 1 of a pass
    input  logic [3:0]  adapt_pair_en,
    input  logic [2:0]  adapt_filt_en,
    input  logic [3:0]  mu_ffe,
    input  logic [3:0]  mu_ec,
    input  logic [3:0]  mu_dfe,
    input  logic [3:0]  erased,
    input  logic [3:0]  error_valid,
    input  logic [3:0]  error_positive,
    input  logic [3:0]  error_zero,
    output logic        adapt,
    output logic        negate,
    output logic [2:0]  filter_enable,
    output logic [3:0]  pass_mu_ffe,
    output logic [3:0]  pass_mu_ec,
    output logic [3:0]  pass_mu_dfe,

    // Read stage: the memories sample these at the next edge
    output logic        running,
    output logic        sweep_busy,
    output logic        sweep_write,
    output logic [1:0]  slot,
    output logic [4:0]  index,
    output logic [6:0]  rd_addr,
    output logic        pass_read,
    output logic        next_running,
    output logic [1:0]  next_slot,
    output logic [4:0]  next_index,

    // Capture stage
    output logic        cap_first,
    output logic [1:0]  cap_pair,

    // Operand stage
    output logic        op_valid,
    output logic [4:0]  op_index,
    output logic [1:0]  op_pair,
    output logic [5:0]  op_marks,          // {23, 16, 15, 8, 7, 0}: cycles with a newest entry or a line end

    // History write, at the end of the operand stage or in the sweep
    output logic        hist_wr_en,
    output logic [6:0]  hist_wr_addr,

    // Coefficient write address, at the end of the LMS stage or in the sweep
    output logic [6:0]  coef_wr_addr,

    // Lane sums
    output logic        sum_valid,
    output logic [1:0]  sum_pair
);

    // FRAME COUNTERS
    logic       sweep_busy_q;
    logic       sweep_write_q;
    logic       running_q;
    logic       pass_q;
    logic [6:0] frame_q;
    logic [1:0] slot_q;
    logic [4:0] index_q;
    logic [3:0] pop_q;

    logic       counting;
    logic       slot_end;
    logic       sweep_end;
    logic       sweep_busy_next;
    logic       sweep_write_next;
    logic       running_next;
    logic       pass_next;
    logic [6:0] frame_next;
    logic [1:0] slot_next;
    logic [4:0] index_next;
    logic [3:0] pop_next;

    assign counting  = sweep_write_q | running_q;
    assign slot_end  = index_q == 5'd23;
    assign sweep_end = sweep_write_q & (frame_q == 7'd95);

    always_comb begin
        sweep_busy_next  = sweep_busy_q & ~sweep_end;
        sweep_write_next = sweep_busy_q & ~sweep_end;
        running_next     = running_q | sweep_end;
        frame_next       = frame_q;
        slot_next        = slot_q;
        index_next       = index_q;
        pass_next        = pass_q;
        pop_next         = 4'd0;
        if (counting) begin
            frame_next = (frame_q == 7'd95) ? 7'd0 : frame_q + 7'd1;
            index_next = slot_end ? 5'd0 : index_q + 5'd1;
            slot_next  = slot_end ? slot_q + 2'd1 : slot_q;
        end
        if (counting && slot_end) begin
            pass_next = running_next & smp_valid[slot_next];
            pop_next[slot_next] = running_next & smp_valid[slot_next];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_busy_q  <= 1'b1;
            sweep_write_q <= 1'b0;
            running_q     <= 1'b0;
            pass_q        <= 1'b0;
            frame_q       <= '0;
            slot_q        <= '0;
            index_q       <= '0;
            pop_q         <= '0;
        end else if (eng_clear) begin
            sweep_busy_q  <= 1'b1;
            sweep_write_q <= 1'b0;
            running_q     <= 1'b0;
            pass_q        <= 1'b0;
            frame_q       <= '0;
            slot_q        <= '0;
            index_q       <= '0;
            pop_q         <= '0;
        end else begin
            sweep_busy_q  <= sweep_busy_next;
            sweep_write_q <= sweep_write_next;
            running_q     <= running_next;
            pass_q        <= pass_next;
            frame_q       <= frame_next;
            slot_q        <= slot_next;
            index_q       <= index_next;
            pop_q         <= pop_next;
        end
    end

    assign pass_pop     = pop_q;
    assign running      = running_q;
    assign sweep_busy   = sweep_busy_q;
    assign sweep_write  = sweep_write_q;
    assign slot         = slot_q;
    assign index        = index_q;
    assign rd_addr      = frame_q;
    assign pass_read    = pass_q;
    assign next_running = running_next;
    assign next_slot    = slot_next;
    assign next_index   = index_next;

    // STAGE PIPELINE
    logic       cap_valid_q;
    logic [4:0] cap_index_q;
    logic [1:0] cap_pair_q;
    logic [6:0] cap_addr_q;
    logic       op_valid_q;
    logic [4:0] op_index_q;
    logic [1:0] op_pair_q;
    logic [6:0] op_addr_q;
    logic [5:0] op_marks_q;
    logic [6:0] rewrite_addr_q;
    logic [6:0] lms_addr_q;
    logic [2:0] last_valid_q;
    logic [1:0] last_pair_q [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_valid_q  <= 1'b0;
            op_valid_q   <= 1'b0;
            last_valid_q <= '0;
        end else if (eng_clear) begin
            cap_valid_q  <= 1'b0;
            op_valid_q   <= 1'b0;
            last_valid_q <= '0;
        end else begin
            cap_valid_q  <= pass_q;
            op_valid_q   <= cap_valid_q;
            last_valid_q <= {last_valid_q[1:0], op_valid_q & (op_index_q == 5'd23)};
        end
    end

    // The first word of a pair is p*24, so the word-0 rewrite after cycle 23 steps back 23 from the last read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_index_q    <= '0;
            cap_pair_q     <= '0;
            cap_addr_q     <= '0;
            op_index_q     <= '0;
            op_pair_q      <= '0;
            op_addr_q      <= '0;
            op_marks_q     <= '0;
            rewrite_addr_q <= '0;
            lms_addr_q     <= '0;
            last_pair_q    <= '{default: '0};
        end else begin
            cap_index_q    <= index_q;
            cap_pair_q     <= slot_q;
            cap_addr_q     <= frame_q;
            op_index_q     <= cap_index_q;
            op_pair_q      <= cap_pair_q;
            op_addr_q      <= cap_addr_q;
            op_marks_q     <= {cap_index_q == 5'd23, cap_index_q == 5'd16, cap_index_q == 5'd15,
                               cap_index_q == 5'd8, cap_index_q == 5'd7, cap_index_q == 5'd0};
            rewrite_addr_q <= (cap_index_q == 5'd23) ? cap_addr_q - 7'd23 : cap_addr_q + 7'd1;
            lms_addr_q     <= op_addr_q;
            last_pair_q[0] <= op_pair_q;
            last_pair_q[1] <= last_pair_q[0];
            last_pair_q[2] <= last_pair_q[1];
        end
    end

    assign cap_first = cap_valid_q & (cap_index_q == 5'd0);
    assign cap_pair  = cap_pair_q;
    assign op_valid  = op_valid_q;
    assign op_index  = op_index_q;
    assign op_pair   = op_pair_q;
    assign op_marks  = op_marks_q;

    assign hist_wr_en   = sweep_write_q | op_valid_q;
    assign hist_wr_addr = sweep_write_q ? frame_q : rewrite_addr_q;
    assign coef_wr_addr = sweep_write_q ? frame_q : lms_addr_q;

    assign sum_valid = last_valid_q[2];
    assign sum_pair  = last_pair_q[2];

    // PASS SETTINGS
    logic       adapt_q;
    logic       negate_q;
    logic [2:0] filter_enable_q;
    logic [3:0] mu_ffe_q;
    logic [3:0] mu_ec_q;
    logic [3:0] mu_dfe_q;
    logic       pass_adapt;

    assign pass_adapt = adapt_pair_en[cap_pair_q] & ~erased[cap_pair_q] & error_valid[cap_pair_q]
                      & ~error_zero[cap_pair_q];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt_q         <= 1'b0;
            negate_q        <= 1'b0;
            filter_enable_q <= '0;
            mu_ffe_q        <= '0;
            mu_ec_q         <= '0;
            mu_dfe_q        <= '0;
        end else if (eng_clear) begin
            adapt_q         <= 1'b0;
            negate_q        <= 1'b0;
            filter_enable_q <= '0;
            mu_ffe_q        <= '0;
            mu_ec_q         <= '0;
            mu_dfe_q        <= '0;
        end else if (cap_valid_q && cap_index_q == 5'd0) begin
            adapt_q         <= pass_adapt;
            negate_q        <= error_positive[cap_pair_q];
            filter_enable_q <= adapt_filt_en;
            mu_ffe_q        <= mu_ffe;
            mu_ec_q         <= mu_ec;
            mu_dfe_q        <= mu_dfe;
        end
    end

    assign adapt         = adapt_q;
    assign negate        = negate_q;
    assign filter_enable = filter_enable_q;
    assign pass_mu_ffe   = mu_ffe_q;
    assign pass_mu_ec    = mu_ec_q;
    assign pass_mu_dfe   = mu_dfe_q;

endmodule
