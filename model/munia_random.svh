class munia_random;
  bit [63:0] state;

  function new(longint seed = 1);
    state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0)
      state = 64'h1;
  endfunction

  // xorshift64*, so that both simulators draw the same stimulus from a seed
  function bit [31:0] next();
    bit [63:0] product;
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function int range(int low, int high);
    longint span;
    longint draw;
    span = longint'(high) - longint'(low) + 1;
    draw = longint'(next());
    return int'(longint'(low) + draw % span);
  endfunction

  function bit chance(int percent);
    return range(0, 99) < percent;
  endfunction

  function int level();
    return code_to_level(range(0, 31));
  endfunction
endclass
