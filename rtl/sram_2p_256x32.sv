// Two-port 256x32 SRAM wrapper with capture register and BIST collar.
module sram_2p_256x32 (
    input  logic        clk,
    input  logic        rst_n,          // assertions only
    input  logic        test_mode,
    input  logic        rd_en,          // port A
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        wr_en,          // port B
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic [31:0] wr_mask,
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
    logic port_a_men;
    logic port_b_men;
    logic port_a_bist_men;
    logic port_b_bist_men;

    assign port_a_men      = rd_en & ~bist_block & ~test_mode;
    assign port_b_men      = wr_en & ~bist_block & ~test_mode;
    assign port_a_bist_men = bist_men & bist_ren & ~test_mode;
    assign port_b_bist_men = bist_men & bist_wen & ~test_mode;

    // MACRO
    logic [31:0] port_a_dout;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (port_a_men),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (rd_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (port_a_dout),
        .A_BM        (32'd0),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (port_a_bist_men),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b1),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (port_b_men),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wr_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (wr_mask),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (port_b_bist_men),
        .B_BIST_WEN  (1'b1),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  ({32{bist_wdata}}),
        .B_BIST_BM   ({32{1'b1}})
    );

    // CAPTURE REGISTER
    // No reset and no enable, so nothing sits between DOUT and the flop. The macro holds DOUT between reads.
    always_ff @(posedge clk) begin
        rd_data <= port_a_dout;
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
            read_issued_q     <= bist_en & port_a_bist_men;
            read_captured_q   <= read_issued_q;
            expect_issued_q   <= bist_exp;
            expect_captured_q <= expect_issued_q;
            if (read_captured_q && rd_data != {32{expect_captured_q}}) begin
                fail_q <= 1'b1;
            end
        end
    end

    assign bist_fail = fail_q;

    // ASSERTIONS
    logic       read_access;
    logic       write_access;
    logic [7:0] read_address;
    logic [7:0] write_address;

    assign read_access   = bist_en ? port_a_bist_men : port_a_men;
    assign write_access  = bist_en ? port_b_bist_men : port_b_men;
    assign read_address  = bist_en ? bist_addr : rd_addr;
    assign write_address = bist_en ? bist_addr : wr_addr;

    no_read_write_collision: assert property (@(posedge clk) disable iff (!rst_n)
        !(read_access && write_access && read_address == write_address));

    bist_en_guard: assert property (@(posedge clk) disable iff (!rst_n)
        (bist_en ^ $past(bist_en)) === 1'b1
            |-> !(port_a_men || port_b_men || port_a_bist_men || port_b_bist_men)
                && !$past(port_a_men || port_b_men || port_a_bist_men || port_b_bist_men));

endmodule
