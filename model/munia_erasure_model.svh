class munia_erasure_model;
  munia_registers regs;

  int window [4][64];
  int pointer [4];
  int fill [4];
  int sum [4];
  bit erased [4];
  bit held_off [4];
  bit [15:0] count [4];
  bit released [4];            // the last update of the pair was a timed release
  int releases [4];

  function new();
    regs = new();
    reset();
  endfunction

  function void configure(munia_registers settings);
    regs = settings.copy();
  endfunction

  // the window memory is not cleared, and the fill count keeps its old words out of the sum
  function void reset();
    for (int p = 0; p < 4; p++) begin
      pointer[p] = 0;
      fill[p] = 0;
      sum[p] = 0;
      erased[p] = 0;
      held_off[p] = 0;
      count[p] = 0;
      released[p] = 0;
      releases[p] = 0;
    end
  endfunction

  function int squared_error(int e);
    return int'(saturate(longint'(e) * longint'(e), 0, 65535));
  endfunction

  // ONE SYMBOL of a pair; returns the flag after the update
  function bit update(int pair, int e);
    int q;
    int old;
    q = squared_error(e);

    // window
    old = window[pair][pointer[pair]];
    window[pair][pointer[pair]] = q;
    pointer[pair] = (pointer[pair] + 1) % 64;
    sum[pair] = sum[pair] + q - ((fill[pair] == 64) ? old : 0);
    if (fill[pair] < 64)
      fill[pair] = fill[pair] + 1;

    // flag
    released[pair] = 0;
    if (erased[pair]) begin
      if (sum[pair] < int'(regs.erase_lo)) begin
        erased[pair] = 0;
        count[pair] = 0;
      end else if (regs.erase_max != 0 && count[pair] >= regs.erase_max) begin
        erased[pair] = 0;
        count[pair] = 0;
        held_off[pair] = 1;
        released[pair] = 1;
        releases[pair] = releases[pair] + 1;
      end else begin
        count[pair] = count[pair] + 1;
      end
    end else begin
      if (held_off[pair] && sum[pair] < int'(regs.erase_lo))
        held_off[pair] = 0;
      if (!held_off[pair] && sum[pair] > int'(regs.erase_hi)) begin
        erased[pair] = 1;
        count[pair] = 1;
      end
    end
    return erased[pair];
  endfunction

  // window sum from the entries written since the clear, for checks
  function int window_sum(int pair);
    int total;
    total = 0;
    for (int k = 0; k < fill[pair]; k++)
      total = total + window[pair][(pointer[pair] - 1 - k + 64) % 64];
    return total;
  endfunction
endclass
