// Munia-RX chip: the pad ring around the core partition.
module munia_chip (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       afe_clk,
    input  wire       afe_frame,
    input  wire [3:0] afe_data,
    input  wire       fr_clk,
    input  wire       fr_valid,
    input  wire [1:0] fr_pair,
    input  wire [4:0] fr_sym,
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       irq,
    output wire       dd_clk,
    output wire [3:0] dd_data,
    output wire [3:0] led_sync,
    input  wire [3:0] scan_in,
    output wire [3:0] scan_out,
    input  wire       scan_en,
    input  wire       test_mode,
    output wire       bist_done,
    output wire       bist_fail
);

    // CORE SIDE OF THE PADS
    wire       clk_core;
    wire       rst_n_core;
    wire       afe_clk_core;
    wire       afe_frame_core;
    wire [3:0] afe_data_core;
    wire       fr_clk_core;
    wire       fr_valid_core;
    wire [1:0] fr_pair_core;
    wire [4:0] fr_sym_core;
    wire       spi_sclk_core;
    wire       spi_cs_n_core;
    wire       spi_mosi_core;
    wire       spi_miso_core;
    wire       irq_core;
    wire       dd_clk_core;
    wire [3:0] dd_data_core;
    wire [3:0] led_sync_core;
    wire [3:0] scan_in_core;
    wire [3:0] scan_out_core;
    wire       scan_en_core;
    wire       test_mode_core;
    wire       bist_done_core;
    wire       bist_fail_core;

    // CLOCK AND RESET
    sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));

    // AFE BUS
    sg13g2_IOPadIn u_pad_afe_clk (.pad(afe_clk), .p2c(afe_clk_core));
    sg13g2_IOPadIn u_pad_afe_frame (.pad(afe_frame), .p2c(afe_frame_core));
    sg13g2_IOPadIn u_pad_afe_data0 (.pad(afe_data[0]), .p2c(afe_data_core[0]));
    sg13g2_IOPadIn u_pad_afe_data1 (.pad(afe_data[1]), .p2c(afe_data_core[1]));
    sg13g2_IOPadIn u_pad_afe_data2 (.pad(afe_data[2]), .p2c(afe_data_core[2]));
    sg13g2_IOPadIn u_pad_afe_data3 (.pad(afe_data[3]), .p2c(afe_data_core[3]));

    // FRAMER SYMBOL BUS
    sg13g2_IOPadIn u_pad_fr_clk (.pad(fr_clk), .p2c(fr_clk_core));
    sg13g2_IOPadIn u_pad_fr_valid (.pad(fr_valid), .p2c(fr_valid_core));
    sg13g2_IOPadIn u_pad_fr_pair0 (.pad(fr_pair[0]), .p2c(fr_pair_core[0]));
    sg13g2_IOPadIn u_pad_fr_pair1 (.pad(fr_pair[1]), .p2c(fr_pair_core[1]));
    sg13g2_IOPadIn u_pad_fr_sym0 (.pad(fr_sym[0]), .p2c(fr_sym_core[0]));
    sg13g2_IOPadIn u_pad_fr_sym1 (.pad(fr_sym[1]), .p2c(fr_sym_core[1]));
    sg13g2_IOPadIn u_pad_fr_sym2 (.pad(fr_sym[2]), .p2c(fr_sym_core[2]));
    sg13g2_IOPadIn u_pad_fr_sym3 (.pad(fr_sym[3]), .p2c(fr_sym_core[3]));
    sg13g2_IOPadIn u_pad_fr_sym4 (.pad(fr_sym[4]), .p2c(fr_sym_core[4]));

    // DECODED DATA
    sg13g2_IOPadOut16mA u_pad_dd_clk (.pad(dd_clk), .c2p(dd_clk_core));
    sg13g2_IOPadOut16mA u_pad_dd_data0 (.pad(dd_data[0]), .c2p(dd_data_core[0]));
    sg13g2_IOPadOut16mA u_pad_dd_data1 (.pad(dd_data[1]), .c2p(dd_data_core[1]));
    sg13g2_IOPadOut16mA u_pad_dd_data2 (.pad(dd_data[2]), .c2p(dd_data_core[2]));
    sg13g2_IOPadOut16mA u_pad_dd_data3 (.pad(dd_data[3]), .c2p(dd_data_core[3]));

    // SPI AND INTERRUPT
    sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
    sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
    sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));

    // SYNC LEDS
    sg13g2_IOPadOut16mA u_pad_led_sync0 (.pad(led_sync[0]), .c2p(led_sync_core[0]));
    sg13g2_IOPadOut16mA u_pad_led_sync1 (.pad(led_sync[1]), .c2p(led_sync_core[1]));
    sg13g2_IOPadOut16mA u_pad_led_sync2 (.pad(led_sync[2]), .c2p(led_sync_core[2]));
    sg13g2_IOPadOut16mA u_pad_led_sync3 (.pad(led_sync[3]), .c2p(led_sync_core[3]));

    // TEST
    sg13g2_IOPadIn u_pad_scan_in0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
    sg13g2_IOPadIn u_pad_scan_in1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
    sg13g2_IOPadIn u_pad_scan_in2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
    sg13g2_IOPadIn u_pad_scan_in3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
    sg13g2_IOPadOut16mA u_pad_scan_out0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
    sg13g2_IOPadOut16mA u_pad_scan_out1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
    sg13g2_IOPadOut16mA u_pad_scan_out2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
    sg13g2_IOPadOut16mA u_pad_scan_out3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
    sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_core));
    sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));

    // CORE SUPPLY
    // Supply pads have no signal pin, so keep stops synthesis from removing them.
    (* keep *) sg13g2_IOPadVdd u_pad_vdd0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd2 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd3 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd4 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd5 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd6 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss3 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss4 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss5 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss6 ();

    // I/O SUPPLY
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd3 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd4 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd5 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd6 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss3 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss4 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss5 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss6 ();

    // CORE PARTITION
    munia_core u_core (
        .clk(clk_core),
        .rst_n(rst_n_core),
        .afe_clk(afe_clk_core),
        .afe_frame(afe_frame_core),
        .afe_data(afe_data_core),
        .fr_clk(fr_clk_core),
        .fr_valid(fr_valid_core),
        .fr_pair(fr_pair_core),
        .fr_sym(fr_sym_core),
        .spi_sclk(spi_sclk_core),
        .spi_cs_n(spi_cs_n_core),
        .spi_mosi(spi_mosi_core),
        .spi_miso(spi_miso_core),
        .irq(irq_core),
        .dd_clk(dd_clk_core),
        .dd_data(dd_data_core),
        .led_sync(led_sync_core),
        .scan_in(scan_in_core),
        .scan_out(scan_out_core),
        .scan_en(scan_en_core),
        .test_mode(test_mode_core),
        .bist_done(bist_done_core),
        .bist_fail(bist_fail_core)
    );

endmodule
