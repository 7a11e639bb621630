Pad order
=========

The chip has 72 pad sites: 22 on the north and south edges and 14 on the east and west edges. 71 of them hold a
pad cell of the kit's I/O library and one on the east edge is left unconnected and filled. Every signal pad
connects one chip port to the core port of the same name.

This table is the only record of the pad order. The pad ring script reads it row by row, and stops if a pad
of the netlist is missing from it, listed twice, listed with another cell or another signal, or if an edge does
not number its sites from 1 without a gap.

Cells
-----

* Inputs use ``sg13g2_IOPadIn``.
* Outputs use ``sg13g2_IOPadOut16mA``. At the slow corner and the 10 pF board load it switches in about
  4.2 ns with a 3.7 ns edge. The 4 mA pad needs 8.6 ns and a 14 ns edge, which is a whole half period of
  ``dd_clk``. The 30 mA pad is only 0.1 ns faster into 10 pF, with nearly twice the drive current, which adds to
  the supply noise of the 17 outputs.
* Supply pads are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.
  There are 7 core pairs and 7 I/O pairs. None of them has a signal pin, so the RTL marks them to be kept.

Output pads sit next to an I/O supply pair wherever the edge allows it, and each bus clock sits in the middle
of its data pads. The south edge keeps the inherited order of the three buses, with the decoded-data outputs
next to the edge's only I/O supply pair. The north edge carries three core supply pairs because the south
edge has none.

Placement
---------

The die height is derived in the specification (section Die and core). On the east and west edges the pads
stand on an 85 um pitch, 80 um of pad and a 5 um I/O filler, from the corner on. An IOVdd pad that abuts an
IOVss pad breaks the kit's contact spacing rule, and the 5 um filler was settled by the ring-only DRC run
(run record "Ring-only DRC of the pad ring"). The unconnected east site is filled like a gap.

The north and south edges have room to spare. Their 22 pads are spread evenly on a pitch of whole microns and
the gaps are filled with I/O fillers. The die width is the core partition's width rounded up to a whole micron,
plus 720 um for the two sides, so that every gap is a whole number of microns.

Every pad has a 70 um square bond pad outside it, 5 um in from each side of the pad, over its exit metal. The
bond pad is the kit's bond pad cell.

Order
-----

Sites are numbered from 1 along each edge, from west to east on the north and south edges and from south to
north on the east and west edges. The signal column gives the chip port or the supply net.

=====  ====  ============  ===============  ===================
Edge   Site  Signal        Pad              Cell
=====  ====  ============  ===============  ===================
south  1     afe_data[0]   u_pad_afe_data0  sg13g2_IOPadIn
south  2     afe_data[1]   u_pad_afe_data1  sg13g2_IOPadIn
south  3     afe_clk       u_pad_afe_clk    sg13g2_IOPadIn
south  4     afe_frame     u_pad_afe_frame  sg13g2_IOPadIn
south  5     afe_data[2]   u_pad_afe_data2  sg13g2_IOPadIn
south  6     afe_data[3]   u_pad_afe_data3  sg13g2_IOPadIn
south  7     fr_valid      u_pad_fr_valid   sg13g2_IOPadIn
south  8     fr_pair[0]    u_pad_fr_pair0   sg13g2_IOPadIn
south  9     fr_pair[1]    u_pad_fr_pair1   sg13g2_IOPadIn
south  10    fr_sym[0]     u_pad_fr_sym0    sg13g2_IOPadIn
south  11    fr_clk        u_pad_fr_clk     sg13g2_IOPadIn
south  12    fr_sym[1]     u_pad_fr_sym1    sg13g2_IOPadIn
south  13    fr_sym[2]     u_pad_fr_sym2    sg13g2_IOPadIn
south  14    fr_sym[3]     u_pad_fr_sym3    sg13g2_IOPadIn
south  15    fr_sym[4]     u_pad_fr_sym4    sg13g2_IOPadIn
south  16    IOVDD         u_pad_iovdd6     sg13g2_IOPadIOVdd
south  17    IOVSS         u_pad_iovss6     sg13g2_IOPadIOVss
south  18    dd_data[0]    u_pad_dd_data0   sg13g2_IOPadOut16mA
south  19    dd_data[1]    u_pad_dd_data1   sg13g2_IOPadOut16mA
south  20    dd_clk        u_pad_dd_clk     sg13g2_IOPadOut16mA
south  21    dd_data[2]    u_pad_dd_data2   sg13g2_IOPadOut16mA
south  22    dd_data[3]    u_pad_dd_data3   sg13g2_IOPadOut16mA
east   1     VDD           u_pad_vdd3       sg13g2_IOPadVdd
east   2     VSS           u_pad_vss3       sg13g2_IOPadVss
east   3     IOVDD         u_pad_iovdd2     sg13g2_IOPadIOVdd
east   4     IOVSS         u_pad_iovss2     sg13g2_IOPadIOVss
east   5     spi_sclk      u_pad_spi_sclk   sg13g2_IOPadIn
east   6     spi_cs_n      u_pad_spi_cs_n   sg13g2_IOPadIn
east   7     spi_mosi      u_pad_spi_mosi   sg13g2_IOPadIn
east   8     spi_miso      u_pad_spi_miso   sg13g2_IOPadOut16mA
east   9     irq           u_pad_irq        sg13g2_IOPadOut16mA
east   10    unconnected   none             none
east   11    IOVDD         u_pad_iovdd3     sg13g2_IOPadIOVdd
east   12    IOVSS         u_pad_iovss3     sg13g2_IOPadIOVss
east   13    VDD           u_pad_vdd4       sg13g2_IOPadVdd
east   14    VSS           u_pad_vss4       sg13g2_IOPadVss
north  1     VDD           u_pad_vdd0       sg13g2_IOPadVdd
north  2     VSS           u_pad_vss0       sg13g2_IOPadVss
north  3     scan_in[0]    u_pad_scan_in0   sg13g2_IOPadIn
north  4     scan_in[1]    u_pad_scan_in1   sg13g2_IOPadIn
north  5     scan_in[2]    u_pad_scan_in2   sg13g2_IOPadIn
north  6     scan_in[3]    u_pad_scan_in3   sg13g2_IOPadIn
north  7     IOVDD         u_pad_iovdd0     sg13g2_IOPadIOVdd
north  8     IOVSS         u_pad_iovss0     sg13g2_IOPadIOVss
north  9     scan_en       u_pad_scan_en    sg13g2_IOPadIn
north  10    test_mode     u_pad_test_mode  sg13g2_IOPadIn
north  11    VDD           u_pad_vdd1       sg13g2_IOPadVdd
north  12    VSS           u_pad_vss1       sg13g2_IOPadVss
north  13    bist_done     u_pad_bist_done  sg13g2_IOPadOut16mA
north  14    bist_fail     u_pad_bist_fail  sg13g2_IOPadOut16mA
north  15    IOVDD         u_pad_iovdd1     sg13g2_IOPadIOVdd
north  16    IOVSS         u_pad_iovss1     sg13g2_IOPadIOVss
north  17    scan_out[0]   u_pad_scan_out0  sg13g2_IOPadOut16mA
north  18    scan_out[1]   u_pad_scan_out1  sg13g2_IOPadOut16mA
north  19    scan_out[2]   u_pad_scan_out2  sg13g2_IOPadOut16mA
north  20    scan_out[3]   u_pad_scan_out3  sg13g2_IOPadOut16mA
north  21    VDD           u_pad_vdd2       sg13g2_IOPadVdd
north  22    VSS           u_pad_vss2       sg13g2_IOPadVss
west   1     VDD           u_pad_vdd5       sg13g2_IOPadVdd
west   2     VSS           u_pad_vss5       sg13g2_IOPadVss
west   3     IOVDD         u_pad_iovdd4     sg13g2_IOPadIOVdd
west   4     IOVSS         u_pad_iovss4     sg13g2_IOPadIOVss
west   5     led_sync[0]   u_pad_led_sync0  sg13g2_IOPadOut16mA
west   6     led_sync[1]   u_pad_led_sync1  sg13g2_IOPadOut16mA
west   7     clk           u_pad_clk        sg13g2_IOPadIn
west   8     rst_n         u_pad_rst_n      sg13g2_IOPadIn
west   9     led_sync[2]   u_pad_led_sync2  sg13g2_IOPadOut16mA
west   10    led_sync[3]   u_pad_led_sync3  sg13g2_IOPadOut16mA
west   11    IOVDD         u_pad_iovdd5     sg13g2_IOPadIOVdd
west   12    IOVSS         u_pad_iovss5     sg13g2_IOPadIOVss
west   13    VDD           u_pad_vdd6       sg13g2_IOPadVdd
west   14    VSS           u_pad_vss6       sg13g2_IOPadVss
=====  ====  ============  ===============  ===================
