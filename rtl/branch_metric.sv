// Branch metrics of the four subsets for one pair-symbol, one subset a cycle.
module branch_metric (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        eng_clear,
    input  logic        in_valid,
    input  logic [1:0]  in_pair,
    input  logic [15:0] in_y,
    input  logic        in_erased,
    input  logic [3:0]  erase_weight,
    output logic        metric_valid,       // one cycle, all four subsets done
    output logic [1:0]  metric_pair,
    output logic [39:0] metric,             // subset D in bits 10D+9:10D
    output logic [11:0] point               // v_D in bits 3D+2:3D
);

    // SYMBOL
    logic        symbol_erased_q;
    logic [3:0]  symbol_weight_q;
    logic [15:0] symbol_y_q;
    logic        issue_q;
    logic [1:0]  issue_subset_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_pair     <= 2'd0;
            symbol_erased_q <= 1'b0;
            symbol_weight_q <= 4'd0;
            symbol_y_q      <= 16'd0;
        end else if (in_valid) begin
            metric_pair     <= in_pair;
            symbol_erased_q <= in_erased;
            symbol_weight_q <= erase_weight;
            symbol_y_q      <= in_y;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_q        <= 1'b0;
            issue_subset_q <= 2'd0;
        end else if (eng_clear) begin
            issue_q        <= 1'b0;
            issue_subset_q <= 2'd0;
        end else if (in_valid) begin
            issue_q        <= 1'b1;
            issue_subset_q <= 2'd0;
        end else if (issue_q) begin
            issue_q        <= issue_subset_q != 2'd3;
            issue_subset_q <= issue_subset_q + 2'd1;
        end
    end

    // NEAREST POINT
    // y + 256 * (31 - 2D) + 1024 is y + 256 * (35 - 2D); the clamp needs only the sign and bits 17:11.
    logic [17:0] offset_y;
    logic [17:0] subset_offset;
    logic [2:0]  nearest;

    assign subset_offset = 18'd8960 - {7'd0, issue_subset_q, 9'd0};
    assign offset_y      = {{2{symbol_y_q[15]}}, symbol_y_q} + subset_offset;

    always_comb begin
        if (offset_y[17]) begin
            nearest = 3'd0;
        end else if (offset_y[16:14] != 3'd0) begin
            nearest = 3'd7;
        end else begin
            nearest = offset_y[13:11];
        end
    end

    logic        stage1_valid_q;
    logic [1:0]  stage1_subset_q;
    logic [2:0]  stage1_point_q;
    logic [17:0] stage1_offset_y_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid_q <= 1'b0;
        end else if (eng_clear) begin
            stage1_valid_q <= 1'b0;
        end else begin
            stage1_valid_q <= issue_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_subset_q   <= 2'd0;
            stage1_point_q    <= 3'd0;
            stage1_offset_y_q <= 18'd0;
        end else begin
            stage1_subset_q   <= issue_subset_q;
            stage1_point_q    <= nearest;
            stage1_offset_y_q <= offset_y;
        end
    end

    // DISTANCE
    // y - 256 * P is (offset_y - 1024) - 2048 * v_D.
    logic [17:0] distance;

    assign distance = stage1_offset_y_q - 18'd1024 - {4'd0, stage1_point_q, 11'd0};

    logic        stage2_valid_q;
    logic [1:0]  stage2_subset_q;
    logic [2:0]  stage2_point_q;
    logic [17:0] stage2_distance_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid_q <= 1'b0;
        end else if (eng_clear) begin
            stage2_valid_q <= 1'b0;
        end else begin
            stage2_valid_q <= stage1_valid_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_subset_q   <= 2'd0;
            stage2_point_q    <= 3'd0;
            stage2_distance_q <= 18'd0;
        end else begin
            stage2_subset_q   <= stage1_subset_q;
            stage2_point_q    <= stage1_point_q;
            stage2_distance_q <= distance;
        end
    end

    // MAGNITUDE
    logic [17:0] magnitude;
    logic [6:0]  scaled_distance;

    assign magnitude       = stage2_distance_q[17] ? 18'd0 - stage2_distance_q : stage2_distance_q;
    assign scaled_distance = magnitude >= 18'd2048 ? 7'd127 : 7'(magnitude >> 4);

    logic       stage3_valid_q;
    logic [1:0] stage3_subset_q;
    logic [2:0] stage3_point_q;
    logic [6:0] stage3_distance_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid_q <= 1'b0;
        end else if (eng_clear) begin
            stage3_valid_q <= 1'b0;
        end else begin
            stage3_valid_q <= stage2_valid_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_subset_q   <= 2'd0;
            stage3_point_q    <= 3'd0;
            stage3_distance_q <= 7'd0;
        end else begin
            stage3_subset_q   <= stage2_subset_q;
            stage3_point_q    <= stage2_point_q;
            stage3_distance_q <= scaled_distance;
        end
    end

    // SQUARE
    logic [13:0] square;

    assign square = {7'd0, stage3_distance_q} * {7'd0, stage3_distance_q};

    logic       stage4_valid_q;
    logic [1:0] stage4_subset_q;
    logic [2:0] stage4_point_q;
    logic [9:0] stage4_metric_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid_q <= 1'b0;
        end else if (eng_clear) begin
            stage4_valid_q <= 1'b0;
        end else begin
            stage4_valid_q <= stage3_valid_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_subset_q <= 2'd0;
            stage4_point_q  <= 3'd0;
            stage4_metric_q <= 10'd0;
        end else begin
            stage4_subset_q <= stage3_subset_q;
            stage4_point_q  <= stage3_point_q;
            stage4_metric_q <= 10'(square >> 4);
        end
    end

    // ERASURE WEIGHT
    logic [13:0] weighted;
    logic [9:0]  final_metric;

    assign weighted     = {4'd0, stage4_metric_q} * {10'd0, symbol_weight_q};
    assign final_metric = symbol_erased_q ? 10'(weighted >> 4) : stage4_metric_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric <= 40'd0;
            point  <= 12'd0;
        end else if (stage4_valid_q) begin
            for (int subset = 0; subset < 4; subset++) begin
                if (stage4_subset_q == 2'(subset)) begin
                    metric[10 * subset +: 10] <= final_metric;
                    point[3 * subset +: 3]    <= stage4_point_q;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
        end else if (eng_clear) begin
            metric_valid <= 1'b0;
        end else begin
            metric_valid <= stage4_valid_q && stage4_subset_q == 2'd3;
        end
    end

endmodule
