`timescale 1ns / 1ps

// Functional models of the kit cells in the RTL, for the bench's own builds only. The kit's Verilog routes its
// sequential cells through timing-check delayed nets that Verilator leaves undriven, and its pads are inout.

module sg13g2_IOPadIn (
    input  wire pad,
    output wire p2c
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
    output wire pad,
    input  wire c2p
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_buf_2 (
    output wire X,
    input  wire A
);
    assign X = A;
endmodule

module sg13g2_mux2_2 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);
    assign X = S ? A1 : A0;
endmodule

// the enable latch is open while CLK is low
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);
    logic enable_q;

    always_latch begin
        if (!CLK)
            enable_q = GATE | SCE;
    end

    assign GCLK = CLK & enable_q;
endmodule
