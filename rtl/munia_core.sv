// Munia-RX core: clocks, resets and the receive units of all four pairs.
module munia_core #(
    parameter int LANES = 4
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       afe_clk,
    input  logic       afe_frame,
    input  logic [3:0] afe_data,
    input  logic       fr_clk,
    input  logic       fr_valid,
    input  logic [1:0] fr_pair,
    input  logic [4:0] fr_sym,
    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq,
    output logic       dd_clk,
    output logic [3:0] dd_data,
    output logic [3:0] led_sync,
    input  logic [3:0] scan_in,     // chains stitched in the layout
    output logic [3:0] scan_out,
    input  logic       scan_en,
    input  logic       test_mode,
    output logic       bist_done,
    output logic       bist_fail
);

    if (LANES < 3 || LANES > 6) begin : g_lanes_out_of_range
        $error("munia_core: LANES must be 3 to 6");
    end

    // TEST-MODE CLOCK SELECTS
    logic afe_clk_muxed;
    logic fr_clk_muxed;
    logic spi_clk_muxed;

    clock_mux u_afe_clk_mux (
        .clk0    (afe_clk),
        .clk1    (clk),
        .sel     (test_mode),
        .clk_out (afe_clk_muxed)
    );

    clock_mux u_fr_clk_mux (
        .clk0    (fr_clk),
        .clk1    (clk),
        .sel     (test_mode),
        .clk_out (fr_clk_muxed)
    );

    clock_mux u_spi_clk_mux (
        .clk0    (spi_sclk),
        .clk1    (clk),
        .sel     (test_mode),
        .clk_out (spi_clk_muxed)
    );

    // RESETS
    // The engine reset also resets the write sides of the input FIFOs. It is masked in test mode, where
    // rst_n must reach those flops alone.
    logic clk_rst_n;
    logic afe_rst_n;
    logic fr_rst_n;
    logic eng_clear_q;
    logic input_arst_n;
    logic soft_reset;
    logic hold_engine;

    assign input_arst_n = rst_n & ~(eng_clear_q & ~test_mode);

    reset_sync u_rst_clk (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (clk_rst_n)
    );

    reset_sync u_rst_afe (
        .clk       (afe_clk_muxed),
        .arst_n    (input_arst_n),
        .test_mode (test_mode),
        .rst_n     (afe_rst_n)
    );

    reset_sync u_rst_fr (
        .clk       (fr_clk_muxed),
        .arst_n    (input_arst_n),
        .test_mode (test_mode),
        .rst_n     (fr_rst_n)
    );

    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            eng_clear_q <= 1'b1;
        end else begin
            eng_clear_q <= soft_reset | hold_engine;
        end
    end

    // REGISTER SETTINGS
    logic [3:0]  adapt_pair_en;
    logic [2:0]  adapt_filt_en;
    logic [3:0]  mu_ffe;
    logic [3:0]  mu_ec;
    logic [3:0]  mu_dfe;
    logic [7:0]  slicer_mode;
    logic [3:0]  ffe_ref;
    logic [21:0] erase_hi;
    logic [21:0] erase_lo;
    logic [15:0] erase_max;
    logic [3:0]  erase_weight;

    // INPUT RECEIVERS
    logic [3:0]  smp_valid;
    logic [55:0] smp_data;
    logic [3:0]  smp_pop;
    logic        framing_error;
    logic [3:0]  sample_drop;
    logic [3:0]  sym_valid;
    logic [23:0] sym_level;
    logic [3:0]  sym_take;
    logic [3:0]  sym_missing;
    logic [3:0]  sym_dropped;

    afe_receiver u_afe (
        .afe_clk       (afe_clk_muxed),
        .afe_rst_n     (afe_rst_n),
        .afe_frame     (afe_frame),
        .afe_data      (afe_data),
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .eng_clear     (eng_clear_q),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .smp_pop       (smp_pop),
        .framing_error (framing_error),
        .sample_drop   (sample_drop)
    );

    framer_receiver u_fr (
        .fr_clk      (fr_clk_muxed),
        .fr_rst_n    (fr_rst_n),
        .fr_valid    (fr_valid),
        .fr_pair     (fr_pair),
        .fr_sym      (fr_sym),
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .eng_clear   (eng_clear_q),
        .sym_valid   (sym_valid),
        .sym_level   (sym_level),
        .sym_take    (sym_take),
        .sym_missing (sym_missing),
        .sym_dropped (sym_dropped)
    );

    // FILTER ENGINE
    logic [15:0] bist_bus;
    logic [3:0]  erased;
    logic        res_valid;
    logic [1:0]  res_pair;
    logic [15:0] res_y;
    logic [5:0]  res_dec;
    logic [16:0] res_err;
    logic        coef_req;
    logic        coef_we;
    logic [2:0]  coef_lane;
    logic [1:0]  coef_pair;
    logic [4:0]  coef_word;
    logic [23:0] coef_wdata;
    logic        coef_done;
    logic [23:0] coef_rdata;
    logic        sweep_busy;
    logic [4:0]  engine_bist_fail;

    filter_engine #(
        .LANES (LANES)
    ) u_engine (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .eng_clear     (eng_clear_q),
        .test_mode     (test_mode),
        .adapt_pair_en (adapt_pair_en),
        .adapt_filt_en (adapt_filt_en),
        .mu_ffe        (mu_ffe),
        .mu_ec         (mu_ec),
        .mu_dfe        (mu_dfe),
        .slicer_mode   (slicer_mode),
        .ffe_ref       (ffe_ref),
        .erased        (erased),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .smp_pop       (smp_pop),
        .sym_valid     (sym_valid),
        .sym_level     (sym_level),
        .sym_take      (sym_take),
        .res_valid     (res_valid),
        .res_pair      (res_pair),
        .res_y         (res_y),
        .res_dec       (res_dec),
        .res_err       (res_err),
        .coef_req      (coef_req),
        .coef_we       (coef_we),
        .coef_lane     (coef_lane),
        .coef_pair     (coef_pair),
        .coef_word     (coef_word),
        .coef_wdata    (coef_wdata),
        .coef_done     (coef_done),
        .coef_rdata    (coef_rdata),
        .sweep_busy    (sweep_busy),
        .bist_bus      (bist_bus),
        .bist_fail     (engine_bist_fail)
    );

    // ERASURE DETECTOR
    logic [3:0]  release_pulse;
    logic        erasure_valid;
    logic [1:0]  erasure_pair;
    logic [15:0] erasure_y;
    logic        erasure_erased;
    logic        erasure_bist_fail;

    erasure_detector u_erasure (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .eng_clear     (eng_clear_q),
        .test_mode     (test_mode),
        .res_valid     (res_valid),
        .res_pair      (res_pair),
        .res_y         (res_y),
        .res_err       (res_err),
        .erase_hi      (erase_hi),
        .erase_lo      (erase_lo),
        .erase_max     (erase_max),
        .erased        (erased),
        .release_pulse (release_pulse),
        .out_valid     (erasure_valid),
        .out_pair      (erasure_pair),
        .out_y         (erasure_y),
        .out_erased    (erasure_erased),
        .bist_bus      (bist_bus),
        .bist_fail     (erasure_bist_fail)
    );

    // TRELLIS DECODER
    logic [3:0]  ofifo_empty;
    logic [15:0] ofifo_data;
    logic [3:0]  ofifo_pop;
    logic [3:0]  released;
    logic [3:0]  ofifo_overflow;
    logic [2:0]  decoder_bist_fail;

    trellis_decoder u_decoder (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .eng_clear      (eng_clear_q),
        .test_mode      (test_mode),
        .in_valid       (erasure_valid),
        .in_pair        (erasure_pair),
        .in_y           (erasure_y),
        .in_erased      (erasure_erased),
        .erase_weight   (erase_weight),
        .ofifo_empty    (ofifo_empty),
        .ofifo_data     (ofifo_data),
        .ofifo_pop      (ofifo_pop),
        .released       (released),
        .ofifo_overflow (ofifo_overflow),
        .bist_bus       (bist_bus),
        .bist_fail      (decoder_bist_fail)
    );

    // DECODED-DATA OUTPUT
    dd_serializer u_dd (
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .eng_clear   (eng_clear_q),
        .ofifo_empty (ofifo_empty),
        .ofifo_data  (ofifo_data),
        .ofifo_pop   (ofifo_pop),
        .dd_clk      (dd_clk),
        .dd_data     (dd_data)
    );

    // REGISTER PORT
    logic        req_valid;
    logic        req_write;
    logic [6:0]  req_addr;
    logic [31:0] req_wdata;
    logic [31:0] read_data;
    logic        bist_start;
    logic        bist_busy;
    logic [8:0]  bist_result;

    spi_slave u_spi (
        .spi_sclk  (spi_clk_muxed),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .clk       (clk),
        .rst_n     (clk_rst_n),
        .req_valid (req_valid),
        .req_write (req_write),
        .req_addr  (req_addr),
        .req_wdata (req_wdata),
        .read_data (read_data)
    );

    register_file u_regs (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .req_valid     (req_valid),
        .req_write     (req_write),
        .req_addr      (req_addr),
        .req_wdata     (req_wdata),
        .read_data     (read_data),
        .soft_reset    (soft_reset),
        .bist_start    (bist_start),
        .adapt_pair_en (adapt_pair_en),
        .adapt_filt_en (adapt_filt_en),
        .mu_ffe        (mu_ffe),
        .mu_ec         (mu_ec),
        .mu_dfe        (mu_dfe),
        .slicer_mode   (slicer_mode),
        .ffe_ref       (ffe_ref),
        .erase_hi      (erase_hi),
        .erase_lo      (erase_lo),
        .erase_max     (erase_max),
        .erase_weight  (erase_weight),
        .coef_req      (coef_req),
        .coef_we       (coef_we),
        .coef_lane     (coef_lane),
        .coef_pair     (coef_pair),
        .coef_word     (coef_word),
        .coef_wdata    (coef_wdata),
        .coef_done     (coef_done),
        .coef_rdata    (coef_rdata),
        .erased        (erased),
        .released      (released),
        .sweep_busy    (sweep_busy),
        .bist_busy     (bist_busy),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .bist_result   (bist_result),
        .release_pulse (release_pulse),
        .sample_drop   (sample_drop),
        .sym_missing   (sym_missing),
        .sym_dropped   (sym_dropped),
        .framing_error (framing_error),
        .led_sync      (led_sync),
        .irq           (irq)
    );

    // MEMORY BIST
    bist_sequencer u_bist (
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .start       (bist_start),
        .fail_flags  ({erasure_bist_fail, decoder_bist_fail, engine_bist_fail}),
        .bist_bus    (bist_bus),
        .busy        (bist_busy),
        .done        (bist_done),
        .fail        (bist_fail),
        .result      (bist_result),
        .hold_engine (hold_engine)
    );

    // SCAN
    assign scan_out = 4'd0;

    // ASSERTIONS
    // The serializer drains a pair's output FIFO faster than traceback fills it.
    no_output_overflow: assert property (@(posedge clk) disable iff (!clk_rst_n)
        ofifo_overflow == 4'd0);

endmodule
