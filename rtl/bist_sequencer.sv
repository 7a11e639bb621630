// March C- sequencer for all nine SRAMs, with the guard cycles around BIST_EN.
module bist_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [8:0]  fail_flags,
    output logic [15:0] bist_bus,
    output logic        busy,
    output logic        done,
    output logic        fail,
    output logic [8:0]  result,
    output logic        hold_engine
);

    import munia_pkg::*;

    typedef enum logic [2:0] {
        IDLE,
        GUARD_IN,
        ISSUE,
        GUARD_OUT_EN,
        GUARD_OUT_BLOCK,
        GUARD_OUT_END,
        FINISH
    } state_t;

    // MARCH POSITION
    // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
    state_t     state_q;
    logic [2:0] element_q;
    logic [7:0] address_q;
    logic       phase_q;
    logic       two_ops;
    logic       descending;
    logic       element_end;
    logic       last_op;
    logic       op_write;
    logic       op_data;

    assign two_ops     = element_q != 3'd0 && element_q != 3'd5;
    assign descending  = element_q == 3'd3 || element_q == 3'd4;
    assign element_end = descending ? address_q == 8'd0 : address_q == 8'd255;
    assign last_op     = element_q == 3'd5 && address_q == 8'd255;
    assign op_write    = element_q == 3'd0 || phase_q;
    assign op_data     = phase_q ? (element_q == 3'd1 || element_q == 3'd3) : (element_q == 3'd2 || element_q == 3'd4);

    // BUS REGISTERS
    logic       bist_en_q;
    logic       block_q;
    logic       men_q;
    logic       wen_q;
    logic       ren_q;
    logic       wdata_q;
    logic       exp_q;
    logic       clear_q;
    logic [7:0] addr_q;

    logic       busy_q;
    logic       done_q;
    logic       fail_q;
    logic [8:0] result_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q   <= IDLE;
            element_q <= 3'd0;
            address_q <= 8'd0;
            phase_q   <= 1'b0;
            bist_en_q <= 1'b0;
            block_q   <= 1'b0;
            men_q     <= 1'b0;
            wen_q     <= 1'b0;
            ren_q     <= 1'b0;
            wdata_q   <= 1'b0;
            exp_q     <= 1'b0;
            clear_q   <= 1'b1;
            addr_q    <= 8'd0;
            busy_q    <= 1'b0;
            done_q    <= 1'b0;
            fail_q    <= 1'b0;
            result_q  <= 9'd0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (start) begin
                        state_q   <= GUARD_IN;
                        element_q <= 3'd0;
                        address_q <= 8'd0;
                        phase_q   <= 1'b0;
                        block_q   <= 1'b1;
                        busy_q    <= 1'b1;
                        done_q    <= 1'b0;
                        fail_q    <= 1'b0;
                        result_q  <= 9'd0;
                    end
                end

                GUARD_IN: begin
                    state_q   <= ISSUE;
                    bist_en_q <= 1'b1;
                end

                ISSUE: begin
                    clear_q <= 1'b0;
                    men_q   <= 1'b1;
                    wen_q   <= op_write;
                    ren_q   <= ~op_write;
                    wdata_q <= op_data;
                    exp_q   <= op_data;
                    addr_q  <= address_q;
                    if (last_op) begin
                        state_q <= GUARD_OUT_EN;
                    end
                    if (two_ops && !phase_q) begin
                        phase_q <= 1'b1;
                    end else begin
                        phase_q <= 1'b0;
                        if (element_end) begin
                            element_q <= element_q + 3'd1;
                            address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
                        end else if (descending) begin
                            address_q <= address_q - 8'd1;
                        end else begin
                            address_q <= address_q + 8'd1;
                        end
                    end
                end

                GUARD_OUT_EN: begin
                    state_q <= GUARD_OUT_BLOCK;
                    men_q   <= 1'b0;
                    wen_q   <= 1'b0;
                    ren_q   <= 1'b0;
                end

                GUARD_OUT_BLOCK: begin
                    state_q   <= GUARD_OUT_END;
                    bist_en_q <= 1'b0;
                end

                GUARD_OUT_END: begin
                    state_q <= FINISH;
                    block_q <= 1'b0;
                end

                // The compare of the last read has reached the collars' sticky bits by now.
                FINISH: begin
                    state_q  <= IDLE;
                    clear_q  <= 1'b1;
                    busy_q   <= 1'b0;
                    done_q   <= 1'b1;
                    fail_q   <= |fail_flags;
                    result_q <= fail_flags;
                end

                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // OUTPUTS
    always_comb begin
        bist_bus                              = 16'd0;
        bist_bus[BIST_EN]                     = bist_en_q;
        bist_bus[BIST_BLOCK]                  = block_q;
        bist_bus[BIST_MEN]                    = men_q;
        bist_bus[BIST_WEN]                    = wen_q;
        bist_bus[BIST_REN]                    = ren_q;
        bist_bus[BIST_WDATA]                  = wdata_q;
        bist_bus[BIST_EXP]                    = exp_q;
        bist_bus[BIST_CLEAR]                  = clear_q;
        bist_bus[BIST_ADDR_MSB:BIST_ADDR_LSB] = addr_q;
    end

    assign busy        = busy_q;
    assign done        = done_q;
    assign fail        = fail_q;
    assign result      = result_q;
    assign hold_engine = busy_q;

    // ASSERTIONS
    march_complete: assert property (@(posedge clk) disable iff (!rst_n)
        state_q == FINISH |-> element_q == 3'd6 && address_q == 8'd0);

    enable_only_under_block: assert property (@(posedge clk) disable iff (!rst_n)
        bist_en_q |-> block_q);

    access_only_while_enabled: assert property (@(posedge clk) disable iff (!rst_n)
        men_q |-> bist_en_q && $past(bist_en_q));

endmodule
