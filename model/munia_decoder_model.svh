class munia_decoder_model;
  localparam int STATES = 32;
  localparam int STORED = 128;
  localparam int DEPTH = 64;
  localparam int RELEASED_PER_TRACEBACK = 16;

  munia_registers regs;

  bit [15:0] metric [4][STATES];
  bit [31:0] decisions [4][STORED];
  bit [11:0] subsets [4][STORED];
  int symbols [4];
  int best [4];
  bit [3:0] output_queue [4][$];
  int released_symbols [4];
  int largest_spread;          // largest metric spread seen, for checks

  function new();
    regs = new();
    reset();
  endfunction

  function void configure(munia_registers settings);
    regs = settings.copy();
  endfunction

  function void reset();
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < STATES; s++)
        metric[p][s] = 0;
      symbols[p] = 0;
      best[p] = 0;
      released_symbols[p] = 0;
      output_queue[p].delete();
    end
    largest_spread = 0;
  endfunction

  // subset of the branch from state s with input u
  function int subset(int s, int u);
    bit [4:0] state;
    bit z1;
    bit z0;
    state = 5'(s);
    z1 = 1'(u) ^ state[1] ^ state[4];
    z0 = state[2];
    return 2 * int'(z1) + int'(z0);
  endfunction

  // BRANCH METRICS of one result, nearest point of every subset
  function void branch_metrics(int y, bit erased, output int metric_of [4], output int point_of [4]);
    int v;
    int level;
    int distance;
    int g;
    int b;
    for (int d = 0; d < 4; d++) begin
      v = int'(saturate((longint'(y) + 256 * (31 - 2 * d) + 1024) >>> 11, 0, 7));
      level = 8 * v + 2 * d - 31;
      distance = y - 256 * level;
      if (distance < 0)
        distance = -distance;
      g = int'(saturate(distance >> 4, 0, 127));
      b = (g * g) >> 4;
      if (erased)
        b = (b * int'(regs.erase_weight)) >> 4;
      metric_of[d] = b;
      point_of[d] = v;
    end
  endfunction

  // modulo compare: a is below b when the 16-bit difference is negative
  function bit below(bit [15:0] a, bit [15:0] b);
    bit [15:0] difference;
    difference = a - b;
    return difference[15];
  endfunction

  // ONE SYMBOL of a pair
  function void update(int pair, int y, bit erased);
    int metric_of [4];
    int point_of [4];
    bit [15:0] next_metric [STATES];
    bit [15:0] candidate0;
    bit [15:0] candidate1;
    bit [31:0] decision;
    bit [11:0] points;
    bit [15:0] spread;
    int n;
    int slot;

    branch_metrics(y, erased, metric_of, point_of);

    // add-compare-select
    for (int t = 0; t < STATES; t++) begin
      candidate0 = metric[pair][t >> 1] + 16'(metric_of[subset(t >> 1, t & 1)]);
      candidate1 = metric[pair][(t >> 1) + 16] + 16'(metric_of[subset((t >> 1) + 16, t & 1)]);
      decision[t] = below(candidate1, candidate0);
      next_metric[t] = decision[t] ? candidate1 : candidate0;
    end
    for (int d = 0; d < 4; d++)
      points[3 * d +: 3] = 3'(point_of[d]);

    // best state, lowest number on a tie
    best[pair] = 0;
    for (int t = 1; t < STATES; t++) begin
      if (below(next_metric[t], next_metric[best[pair]]))
        best[pair] = t;
    end
    for (int t = 0; t < STATES; t++) begin
      spread = next_metric[t] - next_metric[best[pair]];
      if (spread[15])
        $fatal(1, "munia_decoder_model: metric spread of pair %0d exceeds the modulo range", pair);
      if (int'(spread) > largest_spread)
        largest_spread = int'(spread);
      metric[pair][t] = next_metric[t];
    end

    n = symbols[pair];
    slot = n % STORED;
    decisions[pair][slot] = decision;
    subsets[pair][slot] = points;
    symbols[pair] = n + 1;

    if ((n + 1) % RELEASED_PER_TRACEBACK == 0 && n + 1 >= DEPTH)
      traceback(pair, n);
  endfunction

  // TRACEBACK from the best state of symbol n over n down to n - 63, releasing the oldest 16
  function void traceback(int pair, int n);
    bit [3:0] nibble [DEPTH];
    bit [4:0] state;
    bit [4:0] previous;
    bit b;
    bit u;
    int slot;
    int d;
    bit [11:0] points;
    state = 5'(best[pair]);
    for (int age = 0; age < DEPTH; age++) begin
      slot = (n - age) % STORED;
      b = decisions[pair][slot][state];
      u = state[0];
      previous = {b, state[4:1]};
      d = subset(int'(previous), int'(u));
      points = subsets[pair][slot];
      nibble[age] = {u, points[3 * d +: 3]};
      state = previous;
    end
    for (int age = DEPTH - 1; age >= DEPTH - RELEASED_PER_TRACEBACK; age--) begin
      output_queue[pair].push_back(nibble[age]);
      released_symbols[pair] = released_symbols[pair] + 1;
    end
  endfunction

  function int released_count(int pair);
    return output_queue[pair].size();
  endfunction

  function bit [3:0] pop_released(int pair);
    return output_queue[pair].pop_front();
  endfunction
endclass
