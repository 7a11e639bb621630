// Simulation model of the flow platform's 70 x 70 um bond pad: a passive metal plate with one terminal, which
// the kit ships with layout and LEF but no Verilog. The chip's netlist places one on every pad cell.
module bondpad_70x70 (
  inout pad
);
endmodule
