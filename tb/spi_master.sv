`timescale 1ns / 1ps

module spi_master (
    input  longint cycle,              // core cycles since time zero
    output logic   spi_sclk,
    output logic   spi_cs_n,
    output logic   spi_mosi,
    input  logic   spi_miso
);

    real    half_ns = 50.0;
    real    gap_ns = 100.0;
    longint last_edge_cycle = -1;      // core cycle of the last rising edge of a frame
    realtime last_edge_time = 0;
    int     frames = 0;
    event   full_frame;                // the 48th rising edge of a frame

    // spi_cs_n rises 1 ns into the run, with the chip reset falling, so that the frame reset has an edge to act on
    // from a random start
    initial begin
        spi_sclk = 0;
        spi_cs_n = 0;
        spi_mosi = 0;
        #(1.0);
        spi_cs_n = 1;
    end

    // ONE FRAME; fewer than 48 edges end it early, edges past the 48th carry ones
    task automatic frame(input logic [47:0] bits, input int edges, output logic [31:0] data);
        data = 0;
        spi_cs_n = 0;
        for (int i = 47; i > 47 - edges; i--) begin
            spi_mosi = (i >= 0) ? bits[i] : 1'b1;
            #(half_ns);
            if (i < 32 && i >= 0)
                data[i] = spi_miso;
            spi_sclk = 1;
            last_edge_cycle = cycle;
            last_edge_time = $realtime;
            if (i == 0)
                -> full_frame;
            #(half_ns);
            spi_sclk = 0;
        end
        #(half_ns);
        spi_cs_n = 1;
        spi_mosi = 0;
        #(gap_ns);
        frames++;
    endtask

    // clock pulses with spi_cs_n high, which the frame logic ignores
    task automatic stray_edges(int count);
        for (int k = 0; k < count; k++) begin
            spi_mosi = k[0];
            #(half_ns);
            spi_sclk = 1;
            #(half_ns);
            spi_sclk = 0;
        end
        spi_mosi = 0;
        #(gap_ns);
    endtask

    task automatic write(input logic [6:0] address, input logic [31:0] value);
        logic [31:0] unused;
        frame({1'b0, address, 8'h00, value}, 48, unused);
    endtask

    task automatic read(input logic [6:0] address, output logic [31:0] value);
        frame({1'b1, address, 8'h00, 32'h0}, 48, value);
    endtask

    // time from the start of a frame to its nth rising edge, the 48th unless told
    function automatic real edge_offset_ns(int number = 48);
        return real'(number) * 2.0 * half_ns - half_ns;
    endfunction

endmodule
