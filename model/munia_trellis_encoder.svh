class munia_trellis_encoder;
  bit [5:0] h0;
  bit [5:0] h1;
  bit [4:0] state;             // bit 0 is the previous input

  // parity-check polynomials in octal, bit i the coefficient of D^i
  function new(bit [5:0] parity_h0 = 6'o45, bit [5:0] parity_h1 = 6'o10);
    h0 = parity_h0;
    h1 = parity_h1;
    state = 0;
  endfunction

  function void reset();
    state = 0;
  endfunction

  // nibble {u, v[2:0]} to a level; z1 = h0(D) u and z0 = h1(D) u satisfy z0 h0 + z1 h1 = 0
  function int encode(bit [3:0] nibble);
    bit [5:0] inputs;
    bit z1;
    bit z0;
    int subset;
    int index;
    inputs = {state, nibble[3]};
    z1 = ^(h0 & inputs);
    z0 = ^(h1 & inputs);
    subset = 2 * int'(z1) + int'(z0);
    index = 4 * int'(nibble[2:0]) + subset;
    state = {state[3:0], nibble[3]};
    return code_to_level(index);
  endfunction
endclass
