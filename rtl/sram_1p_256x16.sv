// Single-port 256x16 SRAM wrapper with capture register and BIST collar.
module sram_1p_256x16 (
    input  logic        clk,
    input  logic        rst_n,          // assertions only
    input  logic        test_mode,
    input  logic        en,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [15:0] wr_data,
    input  logic [15:0] wr_mask,
    output logic [15:0] rd_data,
    input  logic [15:0] bist_bus,
    output logic        bist_fail
);

    import munia_pkg::*;

    // BIST BUS
    logic       bist_en;
    logic       bist_block;
    logic       bist_men;
    logic       bist_wen;
    logic       bist_ren;
    logic       bist_wdata;
    logic       bist_exp;
    logic       bist_clear;
    logic [7:0] bist_addr;

    assign bist_en    = bist_bus[BIST_EN];
    assign bist_block = bist_bus[BIST_BLOCK];
    assign bist_men   = bist_bus[BIST_MEN];
    assign bist_wen   = bist_bus[BIST_WEN];
    assign bist_ren   = bist_bus[BIST_REN];
    assign bist_wdata = bist_bus[BIST_WDATA];
    assign bist_exp   = bist_bus[BIST_EXP];
    assign bist_clear = bist_bus[BIST_CLEAR];
    assign bist_addr  = bist_bus[BIST_ADDR_MSB:BIST_ADDR_LSB];

    // MACRO ENABLES
    logic func_men;
    logic bist_mem_en;

    assign func_men    = en & ~bist_block & ~test_mode;
    assign bist_mem_en = bist_men & (bist_wen | bist_ren) & ~test_mode;

    // MACRO
    logic [15:0] dout;

    // A write does not read, so DOUT keeps the last read word.
    RM_IHPSG13_1P_256x16_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (func_men),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (wr_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_mem_en),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({16{bist_wdata}}),
        .A_BIST_BM   ({16{1'b1}})
    );

    // CAPTURE REGISTER
    // No reset and no enable, so nothing sits between DOUT and the flop. The macro holds DOUT between reads.
    always_ff @(posedge clk) begin
        rd_data <= dout;
    end

    // BIST COMPARE
    logic read_issued_q;
    logic read_captured_q;
    logic expect_issued_q;
    logic expect_captured_q;
    logic fail_q;

    always_ff @(posedge clk) begin
        if (bist_clear) begin
            read_issued_q     <= 1'b0;
            read_captured_q   <= 1'b0;
            expect_issued_q   <= 1'b0;
            expect_captured_q <= 1'b0;
            fail_q            <= 1'b0;
        end else begin
            read_issued_q     <= bist_en & bist_mem_en & bist_ren;
            read_captured_q   <= read_issued_q;
            expect_issued_q   <= bist_exp;
            expect_captured_q <= expect_issued_q;
            if (read_captured_q && rd_data != {16{expect_captured_q}}) begin
                fail_q <= 1'b1;
            end
        end
    end

    assign bist_fail = fail_q;

    // ASSERTIONS
    bist_en_guard: assert property (@(posedge clk) disable iff (!rst_n)
        (bist_en ^ $past(bist_en)) === 1'b1
            |-> !(func_men || bist_mem_en) && !$past(func_men || bist_mem_en));

endmodule
