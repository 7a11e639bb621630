// Register file: control and coefficient-access registers, status, counters and interrupt.
module register_file (
    input  logic        clk,
    input  logic        rst_n,

    // Register requests from the SPI slave
    input  logic        req_valid,
    input  logic        req_write,
    input  logic [6:0]  req_addr,
    input  logic [31:0] req_wdata,
    output logic [31:0] read_data,

    // Controls
    output logic        soft_reset,
    output logic        bist_start,
    output logic [3:0]  adapt_pair_en,
    output logic [2:0]  adapt_filt_en,
    output logic [3:0]  mu_ffe,
    output logic [3:0]  mu_ec,
    output logic [3:0]  mu_dfe,
    output logic [7:0]  slicer_mode,
    output logic [3:0]  ffe_ref,
    output logic [21:0] erase_hi,
    output logic [21:0] erase_lo,
    output logic [15:0] erase_max,
    output logic [3:0]  erase_weight,

    // Coefficient access
    output logic        coef_req,
    output logic        coef_we,
    output logic [2:0]  coef_lane,
    output logic [1:0]  coef_pair,
    output logic [4:0]  coef_word,
    output logic [23:0] coef_wdata,
    input  logic        coef_done,
    input  logic [23:0] coef_rdata,

    // Status and events
    input  logic [3:0]  erased,
    input  logic [3:0]  released,
    input  logic        sweep_busy,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic        bist_fail,
    input  logic [8:0]  bist_result,
    input  logic [3:0]  release_pulse,
    input  logic [3:0]  sample_drop,
    input  logic [3:0]  sym_missing,
    input  logic [3:0]  sym_dropped,
    input  logic        framing_error,
    output logic [3:0]  led_sync,
    output logic        irq
);

    // ADDRESSES
    localparam logic [6:0] ADDR_ID           = 7'h00;
    localparam logic [6:0] ADDR_CTRL         = 7'h01;
    localparam logic [6:0] ADDR_ADAPT        = 7'h02;
    localparam logic [6:0] ADDR_MU           = 7'h03;
    localparam logic [6:0] ADDR_SLICER       = 7'h04;
    localparam logic [6:0] ADDR_FFE_REF      = 7'h05;
    localparam logic [6:0] ADDR_ERASE_HI     = 7'h06;
    localparam logic [6:0] ADDR_ERASE_LO     = 7'h07;
    localparam logic [6:0] ADDR_ERASE_MAX    = 7'h08;
    localparam logic [6:0] ADDR_ERASE_WEIGHT = 7'h09;
    localparam logic [6:0] ADDR_STATUS       = 7'h0A;
    localparam logic [6:0] ADDR_IRQ_STATUS   = 7'h0B;
    localparam logic [6:0] ADDR_IRQ_ENABLE   = 7'h0C;
    localparam logic [6:0] ADDR_BIST_RESULT  = 7'h0D;
    localparam logic [6:0] ADDR_COEF_ADDR    = 7'h0E;
    localparam logic [6:0] ADDR_COEF_DATA    = 7'h0F;
    localparam logic [6:0] ADDR_COEF_CMD     = 7'h10;
    localparam logic [6:0] ADDR_COUNT0       = 7'h11;
    localparam logic [6:0] ADDR_COUNT1       = 7'h12;
    localparam logic [6:0] ADDR_COUNT2       = 7'h13;
    localparam logic [6:0] ADDR_COUNT3       = 7'h14;
    localparam logic [6:0] ADDR_AFE_ERRORS   = 7'h15;

    localparam logic [31:0] ID_VALUE = 32'h4D52_0001;

    logic write;

    assign write = req_valid & req_write;

    // CONTROL REGISTERS
    logic        soft_reset_q;
    logic        bist_start_q;
    logic [6:0]  adapt_q;
    logic [11:0] mu_q;
    logic [7:0]  slicer_q;
    logic [3:0]  ffe_ref_q;
    logic [21:0] erase_hi_q;
    logic [21:0] erase_lo_q;
    logic [15:0] erase_max_q;
    logic [3:0]  erase_weight_q;
    logic [5:0]  irq_enable_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_reset_q   <= 1'b1;
            bist_start_q   <= 1'b0;
            adapt_q        <= 7'h0F;
            mu_q           <= 12'h888;
            slicer_q       <= 8'd0;
            ffe_ref_q      <= 4'd0;
            erase_hi_q     <= 22'h10_0000;
            erase_lo_q     <= 22'h08_0000;
            erase_max_q    <= 16'd0;
            erase_weight_q <= 4'h4;
            irq_enable_q   <= 6'd0;
        end else begin
            bist_start_q <= write && req_addr == ADDR_CTRL && req_wdata[1];
            if (write) begin
                case (req_addr)
                    ADDR_CTRL:         soft_reset_q   <= req_wdata[0];
                    ADDR_ADAPT:        adapt_q        <= req_wdata[6:0];
                    ADDR_MU:           mu_q           <= req_wdata[11:0];
                    ADDR_SLICER:       slicer_q       <= req_wdata[7:0];
                    ADDR_FFE_REF:      ffe_ref_q      <= req_wdata[3:0];
                    ADDR_ERASE_HI:     erase_hi_q     <= req_wdata[21:0];
                    ADDR_ERASE_LO:     erase_lo_q     <= req_wdata[21:0];
                    ADDR_ERASE_MAX:    erase_max_q    <= req_wdata[15:0];
                    ADDR_ERASE_WEIGHT: erase_weight_q <= req_wdata[3:0];
                    ADDR_IRQ_ENABLE:   irq_enable_q   <= req_wdata[5:0];
                    default: begin
                    end
                endcase
            end
        end
    end

    assign soft_reset    = soft_reset_q;
    assign bist_start    = bist_start_q;
    assign adapt_pair_en = adapt_q[3:0];
    assign adapt_filt_en = adapt_q[6:4];
    assign mu_ffe        = mu_q[3:0];
    assign mu_ec         = mu_q[7:4];
    assign mu_dfe        = mu_q[11:8];
    assign slicer_mode   = slicer_q;
    assign ffe_ref       = ffe_ref_q;
    assign erase_hi      = erase_hi_q;
    assign erase_lo      = erase_lo_q;
    assign erase_max     = erase_max_q;
    assign erase_weight  = erase_weight_q;

    // COEFFICIENT ACCESS
    // COEF_ADDR, COEF_DATA and COEF_CMD ignore writes while an access is pending, so the request stays stable
    // until the engine's done pulse. A command with both bits set is a write.
    logic        coef_busy_q;
    logic        coef_we_q;
    logic [2:0]  coef_lane_q;
    logic [1:0]  coef_pair_q;
    logic [4:0]  coef_word_q;
    logic [23:0] coef_wdata_q;
    logic [23:0] coef_rdata_q;
    logic        coef_idle_write;

    assign coef_idle_write = write & ~coef_busy_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_busy_q  <= 1'b0;
            coef_we_q    <= 1'b0;
            coef_lane_q  <= 3'd0;
            coef_pair_q  <= 2'd0;
            coef_word_q  <= 5'd0;
            coef_wdata_q <= 24'd0;
            coef_rdata_q <= 24'd0;
        end else begin
            if (coef_busy_q && coef_done) begin
                coef_busy_q <= 1'b0;
                if (!coef_we_q) begin
                    coef_rdata_q <= coef_rdata;
                end
            end
            if (coef_idle_write && req_addr == ADDR_COEF_CMD && req_wdata[1:0] != 2'b00) begin
                coef_busy_q <= 1'b1;
                coef_we_q   <= req_wdata[1];
            end
            if (coef_idle_write && req_addr == ADDR_COEF_ADDR) begin
                coef_word_q <= req_wdata[4:0];
                coef_pair_q <= req_wdata[9:8];
                coef_lane_q <= req_wdata[14:12];
            end
            if (coef_idle_write && req_addr == ADDR_COEF_DATA) begin
                coef_wdata_q <= req_wdata[23:0];
            end
        end
    end

    assign coef_req   = coef_busy_q;
    assign coef_we    = coef_we_q;
    assign coef_lane  = coef_lane_q;
    assign coef_pair  = coef_pair_q;
    assign coef_word  = coef_word_q;
    assign coef_wdata = coef_wdata_q;

    // COUNTERS
    // A clearing write counts an event of the same cycle after the clear, so no event is lost.
    logic [7:0] drop_count_q    [4];
    logic [7:0] missing_count_q [4];
    logic [7:0] dropped_count_q [4];
    logic [7:0] framing_count_q;

    for (genvar pair = 0; pair < 4; pair++) begin : g_count
        logic clear;

        assign clear = write && req_addr == ADDR_COUNT0 + 7'(pair);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                drop_count_q[pair]    <= 8'd0;
                missing_count_q[pair] <= 8'd0;
                dropped_count_q[pair] <= 8'd0;
            end else if (clear) begin
                drop_count_q[pair]    <= {7'd0, sample_drop[pair]};
                missing_count_q[pair] <= {7'd0, sym_missing[pair]};
                dropped_count_q[pair] <= {7'd0, sym_dropped[pair]};
            end else begin
                if (sample_drop[pair] && drop_count_q[pair] != 8'hFF) begin
                    drop_count_q[pair] <= drop_count_q[pair] + 8'd1;
                end
                if (sym_missing[pair] && missing_count_q[pair] != 8'hFF) begin
                    missing_count_q[pair] <= missing_count_q[pair] + 8'd1;
                end
                if (sym_dropped[pair] && dropped_count_q[pair] != 8'hFF) begin
                    dropped_count_q[pair] <= dropped_count_q[pair] + 8'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing_count_q <= 8'd0;
        end else if (write && req_addr == ADDR_AFE_ERRORS) begin
            framing_count_q <= {7'd0, framing_error};
        end else if (framing_error && framing_count_q != 8'hFF) begin
            framing_count_q <= framing_count_q + 8'd1;
        end
    end

    // INTERRUPT
    // An event in the cycle of a write-one-to-clear stays set.
    logic       bist_done_q;
    logic [5:0] irq_events;
    logic [5:0] irq_status_q;
    logic [5:0] irq_clear;
    logic       irq_q;

    assign irq_events = {|sample_drop | |sym_dropped, bist_done & ~bist_done_q, release_pulse};
    assign irq_clear  = (write && req_addr == ADDR_IRQ_STATUS) ? req_wdata[5:0] : 6'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_done_q  <= 1'b0;
            irq_status_q <= 6'd0;
            irq_q        <= 1'b0;
        end else begin
            bist_done_q  <= bist_done;
            irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
            irq_q        <= |(irq_status_q & irq_enable_q);
        end
    end

    assign irq = irq_q;

    // LINK INDICATION
    logic [3:0] led_sync_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            led_sync_q <= 4'd0;
        end else begin
            led_sync_q <= released & ~erased;
        end
    end

    assign led_sync = led_sync_q;

    // READ MULTIPLEXER
    logic [31:0] status_word;

    assign status_word = {20'd0, sweep_busy, bist_fail, bist_done, bist_busy, led_sync_q, erased};

    always_comb begin
        read_data = 32'd0;
        case (req_addr)
            ADDR_ID:           read_data = ID_VALUE;
            ADDR_CTRL:         read_data = {31'd0, soft_reset_q};
            ADDR_ADAPT:        read_data = {25'd0, adapt_q};
            ADDR_MU:           read_data = {20'd0, mu_q};
            ADDR_SLICER:       read_data = {24'd0, slicer_q};
            ADDR_FFE_REF:      read_data = {28'd0, ffe_ref_q};
            ADDR_ERASE_HI:     read_data = {10'd0, erase_hi_q};
            ADDR_ERASE_LO:     read_data = {10'd0, erase_lo_q};
            ADDR_ERASE_MAX:    read_data = {16'd0, erase_max_q};
            ADDR_ERASE_WEIGHT: read_data = {28'd0, erase_weight_q};
            ADDR_STATUS:       read_data = status_word;
            ADDR_IRQ_STATUS:   read_data = {26'd0, irq_status_q};
            ADDR_IRQ_ENABLE:   read_data = {26'd0, irq_enable_q};
            ADDR_BIST_RESULT:  read_data = {23'd0, bist_result};
            ADDR_COEF_ADDR:    read_data = {17'd0, coef_lane_q, 2'd0, coef_pair_q, 3'd0, coef_word_q};
            ADDR_COEF_DATA:    read_data = {8'd0, coef_rdata_q};
            ADDR_COEF_CMD:     read_data = {23'd0, coef_busy_q, 8'd0};
            ADDR_COUNT0:       read_data = {8'd0, dropped_count_q[0], missing_count_q[0], drop_count_q[0]};
            ADDR_COUNT1:       read_data = {8'd0, dropped_count_q[1], missing_count_q[1], drop_count_q[1]};
            ADDR_COUNT2:       read_data = {8'd0, dropped_count_q[2], missing_count_q[2], drop_count_q[2]};
            ADDR_COUNT3:       read_data = {8'd0, dropped_count_q[3], missing_count_q[3], drop_count_q[3]};
            ADDR_AFE_ERRORS:   read_data = {24'd0, framing_count_q};
            default: begin
            end
        endcase
    end

    // ASSERTIONS
    done_only_when_requested: assert property (@(posedge clk) disable iff (!rst_n)
        coef_done |-> coef_req);

endmodule
