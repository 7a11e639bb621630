class munia_model;
  munia_registers regs;
  munia_engine_model engine;
  munia_erasure_model erasure;
  munia_decoder_model decoder;

  function new(int lane_count = 4);
    regs = new();
    engine = new(lane_count);
    erasure = new();
    decoder = new();
  endfunction

  function void configure(munia_registers settings);
    regs = settings.copy();
    engine.configure(regs);
    erasure.configure(regs);
    decoder.configure(regs);
  endfunction

  // ENGINE RESET: soft reset, end of BIST or chip reset, followed by the sweep
  function void reset();
    engine.reset();
    erasure.reset();
    decoder.reset();
  endfunction

  // ONE PASS; the pass sees the flag left by the pair's previous symbol
  function munia_result_t pass(int pair, int sample, int level);
    munia_result_t result;
    result = engine.pass(pair, sample, level, erasure.erased[pair]);
    result.erased = erasure.update(pair, int'(result.e));
    decoder.update(pair, int'(result.y), result.erased);
    return result;
  endfunction

  function int coefficient(int pair, int lane, int word);
    return engine.coefficient(pair, lane, word);
  endfunction

  function void set_coefficient(int pair, int lane, int word, int value);
    engine.set_coefficient(pair, lane, word, value);
  endfunction

  function int released_count(int pair);
    return decoder.released_count(pair);
  endfunction

  function bit [3:0] pop_released(int pair);
    return decoder.pop_released(pair);
  endfunction

  function bit release_event(int pair);
    return erasure.released[pair];
  endfunction

  function bit erased(int pair);
    return erasure.erased[pair];
  endfunction

  function bit led_sync(int pair);
    return decoder.released_symbols[pair] > 0 && !erasure.erased[pair];
  endfunction
endclass
