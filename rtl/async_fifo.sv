// Eight-entry asynchronous FIFO with Gray-coded pointers.
module async_fifo #(
    parameter int WIDTH = 16
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_clear,
    input  logic             rd_en,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_empty
);

    // WRITE SIDE
    logic [WIDTH-1:0] storage_q [8];
    logic [3:0]       wr_ptr_q;
    logic [3:0]       wr_gray_q;
    logic [3:0]       wr_ptr_next;
    logic             wr_full;
    logic [3:0]       rd_gray_sync;
    logic [3:0]       rd_gray_q;

    assign wr_ptr_next = wr_ptr_q + 4'd1;
    assign wr_full     = wr_gray_q == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_ptr_q  <= 4'd0;
            wr_gray_q <= 4'd0;
        end else if (wr_en && !wr_full) begin
            wr_ptr_q  <= wr_ptr_next;
            wr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            for (int entry = 0; entry < 8; entry++) begin
                storage_q[entry] <= '0;
            end
        end else if (wr_en && !wr_full) begin
            storage_q[wr_ptr_q[2:0]] <= wr_data;
        end
    end

    // POINTER CROSSINGS
    logic [3:0] wr_gray_sync;

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sync
        sync_cell u_wr_sync (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray_q[bit_index]),
            .q     (wr_gray_sync[bit_index])
        );

        sync_cell u_rd_sync (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray_q[bit_index]),
            .q     (rd_gray_sync[bit_index])
        );
    end

    // READ SIDE
    // The write side is reset asynchronously with rd_clear, so its synchronized pointer is zero again before
    // rd_clear ends; rd_clear only has to bring the read pointer back to zero.
    logic [3:0] rd_ptr_q;
    logic [3:0] rd_ptr_next;

    assign rd_ptr_next = rd_ptr_q + 4'd1;
    assign rd_empty    = rd_gray_q == wr_gray_sync;
    assign rd_data     = storage_q[rd_ptr_q[2:0]];

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_ptr_q  <= 4'd0;
            rd_gray_q <= 4'd0;
        end else if (rd_clear) begin
            rd_ptr_q  <= 4'd0;
            rd_gray_q <= 4'd0;
        end else if (rd_en && !rd_empty) begin
            rd_ptr_q  <= rd_ptr_next;
            rd_gray_q <= rd_ptr_next ^ (rd_ptr_next >> 1);
        end
    end

    // ASSERTIONS
    write_not_full: assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
        wr_en |-> !wr_full);

    write_gray_one_bit: assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
        $countones(wr_gray_q ^ $past(wr_gray_q)) <= 1);

    read_gray_one_bit: assert property (@(posedge rd_clk) disable iff (!rd_rst_n || rd_clear)
        !$past(rd_clear) |-> $countones(rd_gray_q ^ $past(rd_gray_q)) <= 1);

endmodule
