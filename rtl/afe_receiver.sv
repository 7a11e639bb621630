// AFE bus receiver: both-edge capture, word assembly and per-pair sample buffers.
module afe_receiver (
    input  logic        afe_clk,
    input  logic        afe_rst_n,
    input  logic        afe_frame,
    input  logic [3:0]  afe_data,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        eng_clear,
    output logic [3:0]  smp_valid,
    output logic [55:0] smp_data,
    input  logic [3:0]  smp_pop,
    output logic        framing_error,
    output logic [3:0]  sample_drop
);

    // FALLING-EDGE CAPTURE
    logic [3:0] fall_data_q;
    logic       fall_frame_q;

    always_ff @(negedge afe_clk or negedge afe_rst_n) begin
        if (!afe_rst_n) begin
            fall_data_q  <= 4'd0;
            fall_frame_q <= 1'b0;
        end else begin
            fall_data_q  <= afe_data;
            fall_frame_q <= afe_frame;
        end
    end

    // RISING-EDGE CAPTURE
    logic [3:0] rise_data_q;
    logic       rise_frame_q;

    always_ff @(posedge afe_clk or negedge afe_rst_n) begin
        if (!afe_rst_n) begin
            rise_data_q  <= 4'd0;
            rise_frame_q <= 1'b0;
        end else begin
            rise_data_q  <= afe_data;
            rise_frame_q <= afe_frame;
        end
    end

    // WORD ASSEMBLY
    // A beat is a rising nibble and the falling nibble after it, and a word is two beats, the first one framed.
    // A framed beat always starts a word, dropping a partial one. A frame on a falling nibble drops the partial
    // word and starts none. Both count as framing errors.
    logic [7:0]  beat;
    logic        beat_error;
    logic        first_valid_q;
    logic [7:0]  first_beat_q;
    logic        word_valid_q;
    logic [15:0] word_q;
    logic        error_toggle_q;

    assign beat       = {rise_data_q, fall_data_q};
    assign beat_error = fall_frame_q | (rise_frame_q & first_valid_q);

    always_ff @(posedge afe_clk or negedge afe_rst_n) begin
        if (!afe_rst_n) begin
            first_valid_q  <= 1'b0;
            first_beat_q   <= 8'd0;
            word_valid_q   <= 1'b0;
            word_q         <= 16'd0;
            error_toggle_q <= 1'b0;
        end else begin
            word_valid_q <= 1'b0;
            if (beat_error) begin
                error_toggle_q <= ~error_toggle_q;
            end
            if (fall_frame_q) begin
                first_valid_q <= 1'b0;
            end else if (rise_frame_q) begin
                first_valid_q <= 1'b1;
                first_beat_q  <= beat;
            end else if (first_valid_q) begin
                first_valid_q <= 1'b0;
                word_valid_q  <= 1'b1;
                word_q        <= {first_beat_q, beat};
            end
        end
    end

    // CLOCK CROSSING
    logic        fifo_empty;
    logic [15:0] fifo_data;

    async_fifo #(
        .WIDTH (16)
    ) u_fifo (
        .wr_clk   (afe_clk),
        .wr_rst_n (afe_rst_n),
        .wr_en    (word_valid_q),
        .wr_data  (word_q),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_clear (eng_clear),
        .rd_en    (1'b1),
        .rd_data  (fifo_data),
        .rd_empty (fifo_empty)
    );

    // Framing errors cross as a toggle. The toggle is reset with the write side, so a change seen during the
    // engine reset is not counted.
    logic error_toggle_sync;
    logic error_toggle_seen_q;

    sync_cell u_error_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (error_toggle_q),
        .q     (error_toggle_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_toggle_seen_q <= 1'b0;
        end else begin
            error_toggle_seen_q <= error_toggle_sync;
        end
    end

    assign framing_error = (error_toggle_sync ^ error_toggle_seen_q) & ~eng_clear;

    // READ STAGE
    logic        read_valid_q;
    logic [1:0]  read_pair_q;
    logic [13:0] read_sample_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_q  <= 1'b0;
            read_pair_q   <= 2'd0;
            read_sample_q <= 14'd0;
        end else if (eng_clear) begin
            read_valid_q  <= 1'b0;
            read_pair_q   <= 2'd0;
            read_sample_q <= 14'd0;
        end else begin
            read_valid_q  <= ~fifo_empty;
            read_pair_q   <= fifo_data[15:14];
            read_sample_q <= fifo_data[13:0];
        end
    end

    // SAMPLE BUFFERS
    logic [1:0]  count_q  [4];
    logic [13:0] head_q   [4];
    logic [13:0] tail_q   [4];
    logic [3:0]  push;
    logic [3:0]  accept;
    logic [3:0]  drop_q;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        assign push[pair]   = read_valid_q && read_pair_q == pair;
        assign accept[pair] = push[pair] && (count_q[pair] != 2'd2 || smp_pop[pair]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count_q[pair] <= 2'd0;
                head_q[pair]  <= 14'd0;
                tail_q[pair]  <= 14'd0;
                drop_q[pair]  <= 1'b0;
            end else if (eng_clear) begin
                count_q[pair] <= 2'd0;
                head_q[pair]  <= 14'd0;
                tail_q[pair]  <= 14'd0;
                drop_q[pair]  <= 1'b0;
            end else begin
                drop_q[pair] <= push[pair] & ~accept[pair];
                case ({smp_pop[pair], accept[pair]})
                    2'b01: begin
                        if (count_q[pair] == 2'd0) begin
                            head_q[pair] <= read_sample_q;
                        end else begin
                            tail_q[pair] <= read_sample_q;
                        end
                        count_q[pair] <= count_q[pair] + 2'd1;
                    end
                    2'b10: begin
                        head_q[pair]  <= tail_q[pair];
                        count_q[pair] <= count_q[pair] - 2'd1;
                    end
                    2'b11: begin
                        if (count_q[pair] == 2'd1) begin
                            head_q[pair] <= read_sample_q;
                        end else begin
                            head_q[pair] <= tail_q[pair];
                            tail_q[pair] <= read_sample_q;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end

        assign smp_valid[pair]              = count_q[pair] != 2'd0;
        assign smp_data[14*pair +: 14]      = head_q[pair];
        assign sample_drop[pair]            = drop_q[pair];

        pop_only_when_valid: assert property (@(posedge clk) disable iff (!rst_n || eng_clear)
            smp_pop[pair] |-> smp_valid[pair]);
    end

endmodule
