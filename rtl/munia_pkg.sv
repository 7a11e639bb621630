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

    // FAIL FLAG ORDER
    localparam int FAIL_COEF0 = 0;
    localparam int FAIL_HIST  = 4;
    localparam int FAIL_PMET  = 5;
    localparam int FAIL_PDEC  = 6;
    localparam int FAIL_PSUB  = 7;
    localparam int FAIL_ERASE = 8;

endpackage
