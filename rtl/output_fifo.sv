// Output FIFO of 32 decoded nibbles for one pair, filled 16 at a time.
module output_fifo (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       eng_clear,
    input  logic       wr_en,
    input  logic [3:0] wr_offset,           // place after the last committed nibble
    input  logic [3:0] wr_data,
    input  logic       commit,              // the 16 places after the last committed nibble become visible
    output logic       room,                // at least 16 places free
    input  logic       pop,
    output logic       empty,
    output logic [3:0] rd_data
);

    // POINTERS
    logic [5:0] write_q;
    logic [5:0] read_q;
    logic [5:0] count;

    assign count = write_q - read_q;
    assign room  = count <= 6'd16;
    assign empty = write_q == read_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 6'd0;
            read_q  <= 6'd0;
        end else if (eng_clear) begin
            write_q <= 6'd0;
            read_q  <= 6'd0;
        end else begin
            if (commit) begin
                write_q <= write_q + 6'd16;
            end
            if (pop && !empty) begin
                read_q <= read_q + 6'd1;
            end
        end
    end

    // STORAGE
    logic [3:0] place_q [32];
    logic [4:0] write_place;

    assign write_place = write_q[4:0] + {1'b0, wr_offset};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int place = 0; place < 32; place++) begin
                place_q[place] <= 4'd0;
            end
        end else if (wr_en) begin
            place_q[write_place] <= wr_data;
        end
    end

    assign rd_data = place_q[read_q[4:0]];

endmodule
