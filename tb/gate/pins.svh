// PORTS
// Each bench sets the reset and the test inputs at time 0, so no edge reaches the flops before it does.
logic       clk = 1'b0;
logic       rst_n;
logic       afe_clk = 1'b0;
logic       afe_frame = 1'b0;
logic [3:0] afe_data = 4'd0;
logic       fr_clk = 1'b0;
logic       fr_valid = 1'b0;
logic [1:0] fr_pair = 2'd0;
logic [4:0] fr_sym = 5'd0;
logic       spi_sclk = 1'b0;
logic       spi_cs_n = 1'b1;
logic       spi_mosi = 1'b0;
logic [3:0] scan_in;
logic       scan_en;
logic       test_mode;
wire        dd_clk;
wire  [3:0] dd_data;
wire        spi_miso;
wire        irq;
wire  [3:0] led_sync;
wire  [3:0] scan_out;
wire        bist_done;
wire        bist_fail;

`ifndef DUT_MODULE
`define DUT_MODULE munia_core
`endif

`DUT_MODULE dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .afe_clk   (afe_clk),
    .afe_frame (afe_frame),
    .afe_data  (afe_data),
    .fr_clk    (fr_clk),
    .fr_valid  (fr_valid),
    .fr_pair   (fr_pair),
    .fr_sym    (fr_sym),
    .dd_clk    (dd_clk),
    .dd_data   (dd_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .led_sync  (led_sync),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
);

// SPI FRAMES
// 48 rising edges of a 10 MHz spi_sclk. MOSI changes while the clock is low, and MISO is read just before
// the rising edge that samples the same bit of MOSI.
localparam real SPI_HALF_NS = 50.0;

realtime last_frame_end;

task automatic spi_frame(input bit read, input logic [6:0] address, input logic [31:0] write_data,
                         output logic [31:0] read_data);
    logic [47:0] frame;
    frame     = {read, address, 8'd0, read ? 32'd0 : write_data};
    read_data = 'x;
    spi_cs_n  = 1'b0;
    for (int edge_number = 1; edge_number <= 48; edge_number++) begin
        spi_mosi = frame[48 - edge_number];
        #(SPI_HALF_NS);
        if (edge_number >= 17) begin
            read_data[48 - edge_number] = spi_miso;
        end
        spi_sclk = 1'b1;
        #(SPI_HALF_NS);
        spi_sclk = 1'b0;
    end
    last_frame_end = $realtime - SPI_HALF_NS;
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF_NS);
endtask

task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    spi_frame(1'b0, address, data, ignored);
endtask

task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame(1'b1, address, 32'd0, data);
endtask

// VERDICT
// Every bench ends on one verdict line, which make reads. The watchdog ends a bench that hangs, with its name.
task automatic bench_end(input bit pass);
    if (pass) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL");
    end
    $finish;
endtask

task automatic bench_watchdog(input string name, input realtime limit_ns);
    #(limit_ns);
    $display("%s: watchdog", name);
    bench_end(1'b0);
endtask
