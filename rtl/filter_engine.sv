// Time-shared FFE, echo canceller and DFE engine for the four pairs.
module filter_engine #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        eng_clear,
    input  logic        test_mode,
    input  logic [3:0]  adapt_pair_en,
    input  logic [2:0]  adapt_filt_en,      // {DFE, EC, FFE}
    input  logic [3:0]  mu_ffe,
    input  logic [3:0]  mu_ec,
    input  logic [3:0]  mu_dfe,
    input  logic [7:0]  slicer_mode,
    input  logic [3:0]  ffe_ref,
    input  logic [3:0]  erased,
    input  logic [3:0]  smp_valid,
    input  logic [55:0] smp_data,
    output logic [3:0]  smp_pop,
    input  logic [3:0]  sym_valid,
    input  logic [23:0] sym_level,
    output logic [3:0]  sym_take,
    output logic        res_valid,
    output logic [1:0]  res_pair,
    output logic [15:0] res_y,
    output logic [5:0]  res_dec,
    output logic [16:0] res_err,
    input  logic        coef_req,
    input  logic        coef_we,
    input  logic [2:0]  coef_lane,
    input  logic [1:0]  coef_pair,
    input  logic [4:0]  coef_word,
    input  logic [23:0] coef_wdata,
    output logic        coef_done,
    output logic [23:0] coef_rdata,
    output logic        sweep_busy,
    input  logic [15:0] bist_bus,
    output logic [4:0]  bist_fail           // {hist, coef3..coef0}
);

    // PARAMETER CHECKS
    localparam int HISTORY_BITS = 14 + 6 * (LANES - 1);
    localparam int RESULT_LATENCY = 30;

    if (LANES < 3) begin : g_lanes_too_few
        $fatal(1, "filter_engine: LANES = %0d is below the 3 lanes that the FFE, EC and DFE columns need", LANES);
    end

    if (HISTORY_BITS > 32) begin : g_history_too_wide
        $fatal(1, "filter_engine: LANES = %0d needs a %0d-bit history word, wider than the 32-bit history memory u_hist",
               LANES, HISTORY_BITS);
    end

    if (RESULT_LATENCY > 33) begin : g_latency_too_long
        $fatal(1, "filter_engine: result latency of %0d cycles exceeds the 33-cycle budget", RESULT_LATENCY);
    end

    // SCHEDULER
    logic        adapt;
    logic        negate;
    logic [2:0]  filter_enable;
    logic [3:0]  pass_mu_ffe;
    logic [3:0]  pass_mu_ec;
    logic [3:0]  pass_mu_dfe;
    logic        running;
    logic        sweep_write;
    logic [1:0]  slot;
    logic [4:0]  index;
    logic [6:0]  rd_addr;
    logic        pass_read;
    logic        next_running;
    logic [1:0]  next_slot;
    logic [4:0]  next_index;
    logic        cap_first;
    logic [1:0]  cap_pair;
    logic        op_valid;
    logic [4:0]  op_index;
    logic [1:0]  op_pair;
    logic [5:0]  op_marks;
    logic        hist_wr_en;
    logic [6:0]  hist_wr_addr;
    logic [6:0]  coef_wr_addr;
    logic        sum_valid;
    logic [1:0]  sum_pair;
    logic [3:0]  pass_pop;
    logic [23:0] last_decision;
    logic [3:0]  error_valid;
    logic [3:0]  error_positive;
    logic [3:0]  error_zero;

    engine_scheduler u_scheduler (
        .clk            (clk),
        .rst_n          (rst_n),
        .eng_clear      (eng_clear),
        .smp_valid      (smp_valid),
        .pass_pop       (pass_pop),
        .adapt_pair_en  (adapt_pair_en),
        .adapt_filt_en  (adapt_filt_en),
        .mu_ffe         (mu_ffe),
        .mu_ec          (mu_ec),
        .mu_dfe         (mu_dfe),
        .erased         (erased),
        .error_valid    (error_valid),
        .error_positive (error_positive),
        .error_zero     (error_zero),
        .adapt          (adapt),
        .negate         (negate),
        .filter_enable  (filter_enable),
        .pass_mu_ffe    (pass_mu_ffe),
        .pass_mu_ec     (pass_mu_ec),
        .pass_mu_dfe    (pass_mu_dfe),
        .running        (running),
        .sweep_busy     (sweep_busy),
        .sweep_write    (sweep_write),
        .slot           (slot),
        .index          (index),
        .rd_addr        (rd_addr),
        .pass_read      (pass_read),
        .next_running   (next_running),
        .next_slot      (next_slot),
        .next_index     (next_index),
        .cap_first      (cap_first),
        .cap_pair       (cap_pair),
        .op_valid       (op_valid),
        .op_index       (op_index),
        .op_pair        (op_pair),
        .op_marks       (op_marks),
        .hist_wr_en     (hist_wr_en),
        .hist_wr_addr   (hist_wr_addr),
        .coef_wr_addr   (coef_wr_addr),
        .sum_valid      (sum_valid),
        .sum_pair       (sum_pair)
    );

    assign smp_pop  = pass_pop;
    assign sym_take = pass_pop;

    // HISTORY
    logic [31:0]            hist_rd_data;
    logic [31:0]            hist_wr_data;
    logic [13:0]            column0;
    logic [LANES-1:1][5:0]  columns;

    history_control #(
        .LANES (LANES)
    ) u_history (
        .clk           (clk),
        .rst_n         (rst_n),
        .eng_clear     (eng_clear),
        .pass_pop      (pass_pop),
        .smp_data      (smp_data),
        .sym_valid     (sym_valid),
        .sym_level     (sym_level),
        .last_decision (last_decision),
        .history_word  (hist_rd_data),
        .op_marks      (op_marks),
        .sweep_write   (sweep_write),
        .column0       (column0),
        .columns       (columns),
        .wr_data       (hist_wr_data)
    );

    sram_2p_256x32 u_hist (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rd_en     (pass_read),
        .rd_addr   ({1'b0, rd_addr}),
        .rd_data   (hist_rd_data),
        .wr_en     (hist_wr_en),
        .wr_addr   ({1'b0, hist_wr_addr}),
        .wr_data   (hist_wr_data),
        .wr_mask   ({32{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[4])
    );

    // LANES
    logic [LANES-1:0][23:0] coef_captured;
    logic [LANES-1:0][31:0] coef_rd_data;
    logic [LANES-1:0]       coef_rd_en;
    logic [LANES-1:0]       coef_wr_en;
    logic [LANES-1:0][23:0] coef_wr_data;
    logic [LANES-1:0][39:0] accumulators;
    logic [LANES-1:0]       read_lane;
    logic [LANES-1:0]       write_lane;
    logic [23:0]            software_data;
    logic                   sweep_reference;

    assign sweep_reference = index == {1'b0, ffe_ref};

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        localparam int OPERAND_WIDTH = (lane == 0) ? 14 : 6;

        logic [OPERAND_WIDTH-1:0] operand;
        logic [OPERAND_WIDTH-1:0] captured_operand;
        logic [5:0]               next_column;

        if (lane == 0) begin : g_sample_column
            assign operand          = column0;
            assign captured_operand = hist_rd_data[13:0];
        end else begin : g_symbol_column
            assign operand          = columns[lane];
            assign captured_operand = hist_rd_data[14+6*(lane-1) +: 6];
        end

        if (lane < LANES - 1) begin : g_continued
            assign next_column = columns[lane+1];
        end else begin : g_line_end
            assign next_column = 6'd0;
        end

        assign coef_captured[lane] = coef_rd_data[lane][23:0];
        assign coef_rd_en[lane]    = pass_read | read_lane[lane];

        lane #(
            .LANE  (lane),
            .LANES (LANES)
        ) u_lane (
            .clk              (clk),
            .rst_n            (rst_n),
            .eng_clear        (eng_clear),
            .op_valid         (op_valid),
            .op_index         (op_index),
            .op_pair          (op_pair),
            .coefficient      (coef_captured[lane]),
            .operand          (operand),
            .captured_operand (captured_operand),
            .next_column      (next_column),
            .adapt            (adapt),
            .negate           (negate),
            .filter_enable    (filter_enable),
            .mu_ffe           (pass_mu_ffe),
            .mu_ec            (pass_mu_ec),
            .mu_dfe           (pass_mu_dfe),
            .sweep_write      (sweep_write),
            .sweep_reference  (sweep_reference),
            .software_write   (write_lane[lane]),
            .software_data    (software_data),
            .wr_en            (coef_wr_en[lane]),
            .wr_data          (coef_wr_data[lane]),
            .accumulator      (accumulators[lane])
        );
    end

    // COEFFICIENT MEMORIES
    sram_2p_256x32 u_coef0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rd_en     (coef_rd_en[0]),
        .rd_addr   ({1'b0, rd_addr}),
        .rd_data   (coef_rd_data[0]),
        .wr_en     (coef_wr_en[0]),
        .wr_addr   ({1'b0, coef_wr_addr}),
        .wr_data   ({8'd0, coef_wr_data[0]}),
        .wr_mask   ({32{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[0])
    );

    sram_2p_256x32 u_coef1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rd_en     (coef_rd_en[1]),
        .rd_addr   ({1'b0, rd_addr}),
        .rd_data   (coef_rd_data[1]),
        .wr_en     (coef_wr_en[1]),
        .wr_addr   ({1'b0, coef_wr_addr}),
        .wr_data   ({8'd0, coef_wr_data[1]}),
        .wr_mask   ({32{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[1])
    );

    sram_2p_256x32 u_coef2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rd_en     (coef_rd_en[2]),
        .rd_addr   ({1'b0, rd_addr}),
        .rd_data   (coef_rd_data[2]),
        .wr_en     (coef_wr_en[2]),
        .wr_addr   ({1'b0, coef_wr_addr}),
        .wr_data   ({8'd0, coef_wr_data[2]}),
        .wr_mask   ({32{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[2])
    );

    if (LANES > 3) begin : g_coef3
        sram_2p_256x32 u_coef3 (
            .clk       (clk),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .rd_en     (coef_rd_en[3]),
            .rd_addr   ({1'b0, rd_addr}),
            .rd_data   (coef_rd_data[3]),
            .wr_en     (coef_wr_en[3]),
            .wr_addr   ({1'b0, coef_wr_addr}),
            .wr_data   ({8'd0, coef_wr_data[3]}),
            .wr_mask   ({32{1'b1}}),
            .bist_bus  (bist_bus),
            .bist_fail (bist_fail[3])
        );
    end else begin : g_no_coef3
        assign bist_fail[3] = 1'b0;
    end

    // LANE SUMS AND SLICER
    logic        y_valid;
    logic [1:0]  y_pair;
    logic [15:0] y;

    lane_adder #(
        .LANES (LANES)
    ) u_lane_adder (
        .clk          (clk),
        .rst_n        (rst_n),
        .eng_clear    (eng_clear),
        .sum_valid    (sum_valid),
        .sum_pair     (sum_pair),
        .accumulators (accumulators),
        .y_valid      (y_valid),
        .y_pair       (y_pair),
        .y            (y)
    );

    slicer u_slicer (
        .clk            (clk),
        .rst_n          (rst_n),
        .eng_clear      (eng_clear),
        .y_valid        (y_valid),
        .y_pair         (y_pair),
        .y              (y),
        .slicer_mode    (slicer_mode),
        .res_valid      (res_valid),
        .res_pair       (res_pair),
        .res_y          (res_y),
        .res_dec        (res_dec),
        .res_err        (res_err),
        .last_decision  (last_decision),
        .error_valid    (error_valid),
        .error_positive (error_positive),
        .error_zero     (error_zero)
    );

    // SOFTWARE ACCESS
    coef_access #(
        .LANES (LANES)
    ) u_coef_access (
        .clk          (clk),
        .rst_n        (rst_n),
        .eng_clear    (eng_clear),
        .coef_req     (coef_req),
        .coef_we      (coef_we),
        .coef_lane    (coef_lane),
        .coef_pair    (coef_pair),
        .coef_word    (coef_word),
        .coef_wdata   (coef_wdata),
        .coef_done    (coef_done),
        .coef_rdata   (coef_rdata),
        .sweep_busy   (sweep_busy),
        .next_running (next_running),
        .next_slot    (next_slot),
        .next_index   (next_index),
        .captured     (coef_captured),
        .read_lane    (read_lane),
        .write_lane   (write_lane),
        .write_data   (software_data)
    );

    // ASSERTIONS
    // A pass starts only at word p*24 in its pair's slot, and reads the slot's 24 words in order.
    logic pass_start;
    logic frame_steady;

    assign pass_start   = pass_read && index == 5'd0;
    assign frame_steady = running && !eng_clear;

    pass_pops_in_cycle_0: assert property (@(posedge clk) disable iff (!rst_n)
        smp_pop != 4'd0 |-> pass_start && smp_pop == (4'd1 << slot) && rd_addr == 7'(24 * slot));

    pass_start_pops: assert property (@(posedge clk) disable iff (!rst_n)
        pass_start |-> smp_pop == (4'd1 << slot));

    slot_address: assert property (@(posedge clk) disable iff (!rst_n)
        running |-> rd_addr == 7'(24 * slot) + 7'(index));

    frame_advances: assert property (@(posedge clk) disable iff (!rst_n)
        frame_steady && $past(frame_steady) |-> rd_addr == (($past(rd_addr) == 7'd95) ? 7'd0 : $past(rd_addr) + 7'd1));

    one_pass_per_slot: assert property (@(posedge clk) disable iff (!rst_n)
        pass_read && index != 5'd0 |-> $past(pass_read) && $past(slot) == slot && !$past(eng_clear));

    pass_reads_whole_slot: assert property (@(posedge clk) disable iff (!rst_n || eng_clear)
        $past(pass_read) && $past(index) != 5'd23 && !$past(eng_clear) |-> pass_read);

    // The result leaves exactly RESULT_LATENCY edges after the edge at which word p*24 was sampled.
    logic latency_checked;

    assign latency_checked = !eng_clear && !sweep_busy;

    capture_follows_read: assert property (@(posedge clk) disable iff (!rst_n || !latency_checked)
        cap_first == $past(pass_start) && (cap_first -> cap_pair == $past(slot)));

    /* verilator lint_off TICKCOUNT */
    result_latency: assert property (@(posedge clk) disable iff (!rst_n || !latency_checked)
        res_valid == $past(cap_first, RESULT_LATENCY)
        && (res_valid -> res_pair == $past(cap_pair, RESULT_LATENCY)));
    /* verilator lint_on TICKCOUNT */

    // Port B never writes the word that port A reads in the same cycle.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_coef_check
        coef_no_collision: assert property (@(posedge clk) disable iff (!rst_n)
            !(coef_rd_en[lane] && coef_wr_en[lane] && rd_addr == coef_wr_addr));
    end

    hist_no_collision: assert property (@(posedge clk) disable iff (!rst_n)
        !(pass_read && hist_wr_en && rd_addr == hist_wr_addr));

endmodule
