class munia_channel;
  typedef struct {
    longint start;
    int length;
    int amplitude;
  } burst_t;

  int line_taps [$];
  int echo_taps [$];
  int noise_amplitude;
  burst_t bursts [$];
  munia_random random;

  int far_history [$];
  int near_history [$];
  longint symbol_index;

  function new(longint seed = 1);
    random = new(seed);
    line_taps.push_back(256);
    noise_amplitude = 0;
    symbol_index = 0;
  endfunction

  function void set_line(int taps [$]);
    line_taps = taps;
  endfunction

  function void set_echo(int taps [$]);
    echo_taps = taps;
  endfunction

  // uniform noise of the given amplitude on length symbols from symbol start on
  function void add_burst(longint start, int length, int amplitude);
    burst_t burst;
    burst.start = start;
    burst.length = length;
    burst.amplitude = amplitude;
    bursts.push_back(burst);
  endfunction

  // one receive sample from this symbol's far-end and transmitted levels
  function int sample(int far_level, int near_level);
    longint value;
    far_history.push_front(far_level);
    near_history.push_front(near_level);
    while (far_history.size() > line_taps.size())
      void'(far_history.pop_back());
    while (near_history.size() > echo_taps.size())
      void'(near_history.pop_back());

    value = 0;
    foreach (far_history[k])
      value = value + longint'(line_taps[k]) * far_history[k];
    foreach (near_history[k])
      value = value + longint'(echo_taps[k]) * near_history[k];
    if (noise_amplitude > 0)
      value = value + random.range(-noise_amplitude, noise_amplitude);
    foreach (bursts[k])
      if (symbol_index >= bursts[k].start && symbol_index < bursts[k].start + bursts[k].length)
        value = value + random.range(-bursts[k].amplitude, bursts[k].amplitude);
    symbol_index = symbol_index + 1;
    return int'(saturate(value, -8192, 8191));
  endfunction
endclass
