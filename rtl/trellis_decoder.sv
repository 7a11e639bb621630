// 32-state trellis decoder for the four pairs, with its memories and output FIFOs.
module trellis_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        eng_clear,
    input  logic        test_mode,
    input  logic        in_valid,
    input  logic [1:0]  in_pair,
    input  logic [15:0] in_y,
    input  logic        in_erased,
    input  logic [3:0]  erase_weight,
    output logic [3:0]  ofifo_empty,
    output logic [15:0] ofifo_data,
    input  logic [3:0]  ofifo_pop,
    output logic [3:0]  released,
    output logic [3:0]  ofifo_overflow,
    input  logic [15:0] bist_bus,
    output logic [2:0]  bist_fail           // {psub, pdec, pmet}
);

    // BRANCH METRICS
    logic        metric_valid;
    logic [1:0]  metric_pair;
    logic [39:0] metric;
    logic [11:0] point;

    branch_metric u_branch_metric (
        .clk          (clk),
        .rst_n        (rst_n),
        .eng_clear    (eng_clear),
        .in_valid     (in_valid),
        .in_pair      (in_pair),
        .in_y         (in_y),
        .in_erased    (in_erased),
        .erase_weight (erase_weight),
        .metric_valid (metric_valid),
        .metric_pair  (metric_pair),
        .metric       (metric),
        .point        (point)
    );

    // ADD-COMPARE-SELECT
    logic        pm_rd_en;
    logic [7:0]  pm_rd_addr;
    logic [31:0] pm_rd_data;
    logic        pm_wr_en;
    logic [7:0]  pm_wr_addr;
    logic [31:0] pm_wr_data;
    logic        survivor_valid;
    logic [1:0]  survivor_pair;
    logic [6:0]  survivor_symbol;
    logic        survivor_filled;
    logic [31:0] survivor_decisions;
    logic [11:0] survivor_points;
    logic [4:0]  survivor_best;

    acs_unit u_acs (
        .clk                (clk),
        .rst_n              (rst_n),
        .eng_clear          (eng_clear),
        .metric_valid       (metric_valid),
        .metric_pair        (metric_pair),
        .metric             (metric),
        .point              (point),
        .pm_rd_en           (pm_rd_en),
        .pm_rd_addr         (pm_rd_addr),
        .pm_rd_data         (pm_rd_data),
        .pm_wr_en           (pm_wr_en),
        .pm_wr_addr         (pm_wr_addr),
        .pm_wr_data         (pm_wr_data),
        .survivor_valid     (survivor_valid),
        .survivor_pair      (survivor_pair),
        .survivor_symbol    (survivor_symbol),
        .survivor_filled    (survivor_filled),
        .survivor_decisions (survivor_decisions),
        .survivor_points    (survivor_points),
        .survivor_best      (survivor_best)
    );

    sram_2p_256x32 u_pmet (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rd_en     (pm_rd_en),
        .rd_addr   (pm_rd_addr),
        .rd_data   (pm_rd_data),
        .wr_en     (pm_wr_en),
        .wr_addr   (pm_wr_addr),
        .wr_data   (pm_wr_data),
        .wr_mask   ({32{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[0])
    );

    // SURVIVOR AND SUBSET MEMORIES
    logic        mem_en;
    logic        mem_we;
    logic [7:0]  mem_addr;
    logic [63:0] mem_mask;
    logic [63:0] decision_wr_data;
    logic [63:0] point_wr_data;
    logic [63:0] decision_rd_data;
    logic [63:0] point_rd_data;

    sram_1p_256x64 u_pdec (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .en        (mem_en),
        .we        (mem_we),
        .addr      (mem_addr),
        .wr_data   (decision_wr_data),
        .wr_mask   (mem_mask),
        .rd_data   (decision_rd_data),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[1])
    );

    sram_1p_256x64 u_psub (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .en        (mem_en),
        .we        (mem_we),
        .addr      (mem_addr),
        .wr_data   (point_wr_data),
        .wr_mask   (mem_mask),
        .rd_data   (point_rd_data),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[2])
    );

    // TRACEBACK
    logic [3:0] fifo_room;
    logic       release_valid;
    logic [1:0] release_pair;
    logic [3:0] release_offset;
    logic [3:0] release_nibble;
    logic       release_commit;

    traceback u_traceback (
        .clk                (clk),
        .rst_n              (rst_n),
        .eng_clear          (eng_clear),
        .survivor_valid     (survivor_valid),
        .survivor_pair      (survivor_pair),
        .survivor_symbol    (survivor_symbol),
        .survivor_filled    (survivor_filled),
        .survivor_decisions (survivor_decisions),
        .survivor_points    (survivor_points),
        .survivor_best      (survivor_best),
        .mem_en             (mem_en),
        .mem_we             (mem_we),
        .mem_addr           (mem_addr),
        .mem_mask           (mem_mask),
        .decision_wr_data   (decision_wr_data),
        .point_wr_data      (point_wr_data),
        .decision_rd_data   (decision_rd_data),
        .point_rd_data      (point_rd_data),
        .fifo_room          (fifo_room),
        .release_valid      (release_valid),
        .release_pair       (release_pair),
        .release_offset     (release_offset),
        .release_nibble     (release_nibble),
        .release_commit     (release_commit),
        .overflow           (ofifo_overflow)
    );

    // OUTPUT FIFOS
    for (genvar pair = 0; pair < 4; pair++) begin : g_fifo
        output_fifo u_fifo (
            .clk       (clk),
            .rst_n     (rst_n),
            .eng_clear (eng_clear),
            .wr_en     (release_valid && release_pair == 2'(pair)),
            .wr_offset (release_offset),
            .wr_data   (release_nibble),
            .commit    (release_commit && release_pair == 2'(pair)),
            .room      (fifo_room[pair]),
            .pop       (ofifo_pop[pair]),
            .empty     (ofifo_empty[pair]),
            .rd_data   (ofifo_data[4 * pair +: 4])
        );
    end

    // LINK INDICATION
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released <= 4'd0;
        end else if (eng_clear) begin
            released <= 4'd0;
        end else begin
            for (int pair = 0; pair < 4; pair++) begin
                if (release_commit && release_pair == 2'(pair)) begin
                    released[pair] <= 1'b1;
                end
            end
        end
    end

    // ASSERTIONS
    pmet_ports_apart: assert property (@(posedge clk) disable iff (!rst_n)
        !(pm_rd_en && pm_wr_en && pm_rd_addr == pm_wr_addr));

    // Symbols written per pair since the engine reset, counted apart from the decoder's own counters.
    logic [6:0] written_q [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int pair = 0; pair < 4; pair++) begin
                written_q[pair] <= 7'd0;
            end
        end else if (eng_clear) begin
            for (int pair = 0; pair < 4; pair++) begin
                written_q[pair] <= 7'd0;
            end
        end else if (mem_en && mem_we && written_q[mem_addr[7:6]] != 7'd64) begin
            written_q[mem_addr[7:6]] <= written_q[mem_addr[7:6]] + 7'd1;
        end
    end

    no_release_before_64_symbols: assert property (@(posedge clk) disable iff (!rst_n)
        release_valid |-> written_q[release_pair] == 7'd64);

endmodule
