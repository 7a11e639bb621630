class munia_registers;
  bit [3:0]  pair_en;
  bit        ffe_en;
  bit        ec_en;
  bit        dfe_en;
  bit [3:0]  mu_ffe;
  bit [3:0]  mu_ec;
  bit [3:0]  mu_dfe;
  bit [1:0]  slicer_mode [4];
  bit [3:0]  ffe_ref;
  bit [21:0] erase_hi;
  bit [21:0] erase_lo;
  bit [15:0] erase_max;
  bit [3:0]  erase_weight;

  function new();
    set_reset_values();
  endfunction

  function void set_reset_values();
    write(7'h02, 32'h0000_000F);
    write(7'h03, 32'h0000_0888);
    write(7'h04, 32'h0000_0000);
    write(7'h05, 32'h0000_0000);
    write(7'h06, 32'h0010_0000);
    write(7'h07, 32'h0008_0000);
    write(7'h08, 32'h0000_0000);
    write(7'h09, 32'h0000_0004);
  endfunction

  // same addresses and fields as the register map
  function void write(bit [6:0] address, bit [31:0] data);
    case (address)
      7'h02: begin
        pair_en = data[3:0];
        ffe_en = data[4];
        ec_en = data[5];
        dfe_en = data[6];
      end
      7'h03: begin
        mu_ffe = data[3:0];
        mu_ec = data[7:4];
        mu_dfe = data[11:8];
      end
      7'h04: begin
        for (int p = 0; p < 4; p++)
          slicer_mode[p] = data[2*p +: 2];
      end
      7'h05: ffe_ref = data[3:0];
      7'h06: erase_hi = data[21:0];
      7'h07: erase_lo = data[21:0];
      7'h08: erase_max = data[15:0];
      7'h09: erase_weight = data[3:0];
      default: ;
    endcase
  endfunction

  function bit [31:0] read(bit [6:0] address);
    bit [31:0] data;
    data = 0;
    case (address)
      7'h02: data = {25'd0, dfe_en, ec_en, ffe_en, pair_en};
      7'h03: data = {20'd0, mu_dfe, mu_ec, mu_ffe};
      7'h04: data = {24'd0, slicer_mode[3], slicer_mode[2], slicer_mode[1], slicer_mode[0]};
      7'h05: data = {28'd0, ffe_ref};
      7'h06: data = {10'd0, erase_hi};
      7'h07: data = {10'd0, erase_lo};
      7'h08: data = {16'd0, erase_max};
      7'h09: data = {28'd0, erase_weight};
      default: ;
    endcase
    return data;
  endfunction

  function munia_registers copy();
    munia_registers other;
    other = new();
    for (int address = 2; address <= 9; address++)
      other.write(7'(address), read(7'(address)));
    return other;
  endfunction
endclass
