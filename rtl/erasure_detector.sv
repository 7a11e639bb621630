// Erasure detector: squared slicer error, 64-symbol window sums and the erased flags.
module erasure_detector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        eng_clear,
    input  logic        test_mode,
    input  logic        res_valid,
    input  logic [1:0]  res_pair,
    input  logic [15:0] res_y,
    input  logic [16:0] res_err,
    input  logic [21:0] erase_hi,
    input  logic [21:0] erase_lo,
    input  logic [15:0] erase_max,
    output logic [3:0]  erased,
    output logic [3:0]  release_pulse,
    output logic        out_valid,
    output logic [1:0]  out_pair,
    output logic [15:0] out_y,
    output logic        out_erased,
    input  logic [15:0] bist_bus,
    output logic        bist_fail
);

    // One result is in flight at a time, so the stages share the result's registers.
    logic [6:1]  stage_q;
    logic [16:0] error_q;
    logic [7:0]  address_q;                 // p*64 + w

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_q <= 6'd0;
        end else if (eng_clear) begin
            stage_q <= 6'd0;
        end else begin
            stage_q <= {stage_q[5:1], res_valid};
        end
    end

    // WINDOW STATE
    logic [21:0] sum_q [4];
    logic [6:0]  fill_q [4];
    logic [5:0]  pointer_q [4];

    // CAPTURE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_pair  <= 2'd0;
            out_y     <= 16'd0;
            error_q   <= 17'd0;
            address_q <= 8'd0;
        end else if (res_valid) begin
            out_pair  <= res_pair;
            out_y     <= res_y;
            error_q   <= res_err;
            address_q <= {res_pair, pointer_q[res_pair]};
        end
    end

    // SQUARED ERROR
    logic [16:0] magnitude_q;
    logic [15:0] square_q;
    logic [15:0] square;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_q <= 17'd0;
        end else if (stage_q[1]) begin
            magnitude_q <= error_q[16] ? 17'd0 - error_q : error_q;
        end
    end

    // A magnitude of 256 or more squares to at least 65,536.
    assign square = magnitude_q[16:8] != 9'd0 ? 16'hFFFF : {8'd0, magnitude_q[7:0]} * {8'd0, magnitude_q[7:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_q <= 16'd0;
        end else if (stage_q[2]) begin
            square_q <= square;
        end
    end

    // WINDOW MEMORY
    // The old entry is read in stage 1 and the new one written in stage 4, at the same address.
    logic        mem_en_q;
    logic        mem_we_q;
    logic [7:0]  mem_addr_q;
    logic [15:0] mem_wr_data_q;
    logic [15:0] mem_rd_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_en_q <= 1'b0;
            mem_we_q <= 1'b0;
        end else if (eng_clear) begin
            mem_en_q <= 1'b0;
            mem_we_q <= 1'b0;
        end else begin
            mem_en_q <= res_valid || stage_q[3];
            mem_we_q <= stage_q[3];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_addr_q    <= 8'd0;
            mem_wr_data_q <= 16'd0;
        end else if (res_valid) begin
            mem_addr_q <= {res_pair, pointer_q[res_pair]};
        end else if (stage_q[3]) begin
            mem_addr_q    <= address_q;
            mem_wr_data_q <= square_q;
        end
    end

    sram_1p_256x16 u_erase (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .en        (mem_en_q),
        .we        (mem_we_q),
        .addr      (mem_addr_q),
        .wr_data   (mem_wr_data_q),
        .wr_mask   ({16{1'b1}}),
        .rd_data   (mem_rd_data),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail)
    );

    // WINDOW SUM
    // The old entry is subtracted only once 64 entries have been written since the clear.
    logic [1:0]  pair;
    logic [22:0] added_q;
    logic [15:0] removed_q;
    logic [21:0] new_sum;
    logic [21:0] new_sum_q;

    assign pair    = address_q[7:6];
    assign new_sum = 22'(added_q - {7'd0, removed_q});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            added_q   <= 23'd0;
            removed_q <= 16'd0;
        end else if (stage_q[3]) begin
            added_q   <= {1'b0, sum_q[pair]} + {7'd0, square_q};
            removed_q <= fill_q[pair] == 7'd64 ? mem_rd_data : 16'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_sum_q <= 22'd0;
        end else if (stage_q[4]) begin
            new_sum_q <= new_sum;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 4; index++) begin
                sum_q[index]     <= 22'd0;
                fill_q[index]    <= 7'd0;
                pointer_q[index] <= 6'd0;
            end
        end else if (eng_clear) begin
            for (int index = 0; index < 4; index++) begin
                sum_q[index]     <= 22'd0;
                fill_q[index]    <= 7'd0;
                pointer_q[index] <= 6'd0;
            end
        end else if (stage_q[4]) begin
            sum_q[pair]     <= new_sum;
            fill_q[pair]    <= fill_q[pair] == 7'd64 ? 7'd64 : fill_q[pair] + 7'd1;
            pointer_q[pair] <= address_q[5:0] + 6'd1;
        end
    end

    // THRESHOLDS
    logic [15:0] count_q [4];               // erased symbols since the flag was set
    logic        above_q;
    logic        below_q;
    logic        limit_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            above_q <= 1'b0;
            below_q <= 1'b0;
            limit_q <= 1'b0;
        end else if (stage_q[5]) begin
            above_q <= new_sum_q > erase_hi;
            below_q <= new_sum_q < erase_lo;
            limit_q <= erase_max != 16'd0 && count_q[pair] >= erase_max;
        end
    end

    // ERASED FLAGS
    // A timed release holds the pair off until its sum falls below the lower threshold.
    logic [3:0] holdoff_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            erased        <= 4'd0;
            holdoff_q     <= 4'd0;
            release_pulse <= 4'd0;
            out_valid     <= 1'b0;
            out_erased    <= 1'b0;
            for (int index = 0; index < 4; index++) begin
                count_q[index] <= 16'd0;
            end
        end else if (eng_clear) begin
            erased        <= 4'd0;
            holdoff_q     <= 4'd0;
            release_pulse <= 4'd0;
            out_valid     <= 1'b0;
            out_erased    <= 1'b0;
            for (int index = 0; index < 4; index++) begin
                count_q[index] <= 16'd0;
            end
        end else begin
            release_pulse <= 4'd0;
            out_valid     <= stage_q[6];
            if (stage_q[6]) begin
                out_erased <= erased[pair];
                if (erased[pair]) begin
                    if (below_q) begin
                        erased[pair] <= 1'b0;
                        out_erased   <= 1'b0;
                    end else if (limit_q) begin
                        erased[pair]        <= 1'b0;
                        holdoff_q[pair]     <= 1'b1;
                        release_pulse[pair] <= 1'b1;
                        out_erased          <= 1'b0;
                    end else begin
                        count_q[pair] <= count_q[pair] + 16'd1;
                    end
                end else begin
                    if (below_q) begin
                        holdoff_q[pair] <= 1'b0;
                    end
                    if ((!holdoff_q[pair] || below_q) && above_q) begin
                        erased[pair]  <= 1'b1;
                        out_erased    <= 1'b1;
                        count_q[pair] <= 16'd1;
                    end
                end
            end
        end
    end

    // ASSERTIONS
    // A copy of every window written since the clear, kept for the sum check alone.
    logic [15:0] shadow_q [4][64];

    always_ff @(posedge clk) begin
        if (stage_q[3]) begin
            shadow_q[pair][address_q[5:0]] <= square_q;
        end
    end

    function automatic logic [22:0] shadow_sum(input logic [1:0] window, input logic [5:0] newest,
                                                input logic [6:0] fill);
        logic [22:0] total;
        total = 23'd0;
        for (int age = 0; age < 64; age++) begin
            if (7'(age) < fill) begin
                total = total + {7'd0, shadow_q[window][newest - 6'(age)]};
            end
        end
        return total;
    endfunction

    always_ff @(posedge clk) begin
        if (!eng_clear && stage_q[5]) begin
            window_sum_matches: assert ({1'b0, sum_q[pair]} == shadow_sum(pair, address_q[5:0], fill_q[pair]));
        end
    end

    one_result_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
        stage_q[1] |-> $past(stage_q) == 6'd0);

endmodule
