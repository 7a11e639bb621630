// SPI slave: 48-bit frames on spi_sclk and their crossing to the clk domain.
module spi_slave (
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        arst_n,         // chip reset, not synchronized
    input  logic        test_mode,
    input  logic        clk,
    input  logic        rst_n,
    output logic        req_valid,
    output logic        req_write,
    output logic [6:0]  req_addr,
    output logic [31:0] req_wdata,
    input  logic [31:0] read_data
);

    // FRAME RESET
    // spi_cs_n high resets the bit counter and MISO. In test mode only the chip reset acts.
    logic frame_rst_n;

    assign frame_rst_n = arst_n & (~spi_cs_n | test_mode);

    // FRAME LOGIC
    // The command and data shift registers also hold the last request for the clk side, so they are kept
    // through spi_cs_n high and change again only in the next frame, long after the request was served.
    logic [5:0]  count_q;
    logic        miso_q;
    logic [7:0]  command_q;
    logic [31:0] shift_q;
    logic        request_toggle_q;
    logic        frame_read;
    logic [31:0] held_read_data;
    logic        read_ready;
    logic [31:0] read_word;

    assign frame_read = command_q[7];
    assign read_word  = read_ready ? held_read_data : 32'd0;

    always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            count_q <= 6'd0;
            miso_q  <= 1'b0;
        end else begin
            if (count_q != 6'd48) begin
                count_q <= count_q + 6'd1;
            end
            if (count_q == 6'd15 && frame_read) begin
                miso_q <= read_word[31];
            end else if (count_q >= 6'd16 && count_q <= 6'd46 && frame_read) begin
                miso_q <= shift_q[30];
            end else begin
                miso_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge spi_sclk or negedge arst_n) begin
        if (!arst_n) begin
            command_q        <= 8'd0;
            shift_q          <= 32'd0;
            request_toggle_q <= 1'b0;
        end else if (spi_cs_n == 1'b0 || test_mode) begin
            if (count_q < 6'd8) begin
                command_q <= {command_q[6:0], spi_mosi};
            end
            if (count_q == 6'd15 && frame_read) begin
                shift_q <= read_word;
            end else if (count_q >= 6'd16 && count_q <= 6'd47) begin
                shift_q <= {shift_q[30:0], spi_mosi};
            end
            if (count_q == 6'd7 && command_q[6]) begin
                request_toggle_q <= ~request_toggle_q;
            end
            if (count_q == 6'd47 && !frame_read) begin
                request_toggle_q <= ~request_toggle_q;
            end
        end
    end

    assign spi_miso = miso_q;

    // REQUEST CROSSING
    logic request_sync;
    logic request_seen_q;

    sync_cell u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle_q),
        .q     (request_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen_q <= 1'b0;
        end else begin
            request_seen_q <= request_sync;
        end
    end

    assign req_valid = request_sync ^ request_seen_q;
    assign req_write = ~command_q[7];
    assign req_addr  = command_q[6:0];
    assign req_wdata = shift_q;

    // READ DATA CROSSING
    // The read data is held in the clk domain from a few cycles after the request, and the frame loads it eight
    // spi_sclk edges after the request, once the acknowledge toggle has come back. A read whose data has not
    // arrived by then, because clk is not running, returns 0.
    logic [31:0] read_data_q;
    logic        ack_toggle_q;
    logic        ack_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_q  <= 32'd0;
            ack_toggle_q <= 1'b0;
        end else if (req_valid) begin
            ack_toggle_q <= ~ack_toggle_q;
            if (!req_write) begin
                read_data_q <= read_data;
            end
        end
    end

    assign held_read_data = read_data_q;

    sync_cell u_ack_sync (
        .clk   (spi_sclk),
        .rst_n (arst_n),
        .d     (ack_toggle_q),
        .q     (ack_sync)
    );

    assign read_ready = ack_sync == request_toggle_q;

    // ASSERTIONS
    // The held word must not change while the frame loads it. A read with clk stopped is not ready and loads 0.
    read_data_stable: assert property (@(posedge spi_sclk) disable iff (!frame_rst_n)
        (count_q == 6'd15 && frame_read && read_ready) |-> held_read_data == $past(held_read_data));

endmodule
