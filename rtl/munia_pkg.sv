// Shared constants of the Munia-RX core.
package munia_pkg;

    // BIST BUS FIELDS
    localparam int BIST_EN    = 0;
    localparam int BIST_BLOCK = 1;
    localparam int BIST_MEN   = 2;
    localparam int BIST_WEN   = 3;
    localparam int BIST_REN   = 4;
    localparam int BIST_WDATA = 5;
    localparam int BIST_EXP   = 6;
    localparam int BIST_CLEAR = 7;
    localparam int BIST_ADDR_LSB = 8;
    localparam int BIST_ADDR_MSB = 15;

endpackage
