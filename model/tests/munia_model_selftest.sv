module munia_model_selftest;
  import munia_model_pkg::*;

  localparam int IDEAL_SYMBOLS = 1000;

  munia_model model;
  munia_registers regs;
  munia_trellis_encoder encoder [4];
  munia_channel channel [4];
  munia_random random;
  int sent [4][$];                   // nibble of every pass, -1 where the far end sent no code
  int popped [4];                    // released nibbles taken so far
  int errors;
  int seed;
  bit [5:0] h0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("MISMATCH %s", message);
  endfunction

  function automatic void start(int noise);
    regs = new();
    model = new(4);
    model.configure(regs);
    model.reset();
    for (int p = 0; p < 4; p++) begin
      encoder[p] = new(h0);
      channel[p] = new(seed * 16 + p);
      channel[p].noise_amplitude = noise;
      sent[p].delete();
      popped[p] = 0;
    end
  endfunction

  function automatic void set_step_shifts(int ffe, int ec, int dfe);
    regs.write(7'h03, {20'd0, 4'(dfe), 4'(ec), 4'(ffe)});
    model.configure(regs);
  endfunction

  // one symbol on every pair; slicer mode 1 silences the far end and mode 2 sends levels +16 and -16
  function automatic int symbol_all(int mode, bit check_ideal);
    int slicer_errors;
    slicer_errors = 0;
    for (int p = 0; p < 4; p++) begin
      bit [3:0] nibble;
      int far_level;
      int near_level;
      int sample;
      munia_result_t result;
      nibble = 4'(random.next());
      near_level = random.level();
      case (mode)
        1: far_level = 0;
        2: far_level = random.chance(50) ? 16 : -16;
        default: far_level = encoder[p].encode(nibble);
      endcase
      sent[p].push_back((mode == 0) ? int'(nibble) : -1);
      sample = channel[p].sample(far_level, near_level);
      result = model.pass(p, sample, near_level);
      if (mode != 1 && int'(result.d) != far_level)
        slicer_errors++;
      if (check_ideal && (int'(result.y) != sample || int'(result.d) != far_level || result.e != 0 || result.erased))
        fail($sformatf("ideal channel, pair %0d symbol %0d: y %0d d %0d e %0d erased %0d, sent level %0d", p,
                       sent[p].size() - 1, result.y, result.d, result.e, result.erased, far_level));
    end
    return slicer_errors;
  endfunction

  // released nibbles against the data sent, from symbol first on
  function automatic void compare_decoded(string name, int first, int expected_count);
    for (int p = 0; p < 4; p++) begin
      int compared;
      int wrong;
      compared = 0;
      wrong = 0;
      if (expected_count >= 0 && model.released_count(p) != expected_count)
        fail($sformatf("%s, pair %0d: released %0d symbols, expected %0d", name, p, model.released_count(p),
                       expected_count));
      while (model.released_count(p) > 0) begin
        bit [3:0] nibble;
        int k;
        k = popped[p];
        nibble = model.pop_released(p);
        popped[p]++;
        if (k >= first && sent[p][k] >= 0) begin
          compared++;
          if (nibble != 4'(sent[p][k])) begin
            wrong++;
            fail($sformatf("%s, pair %0d symbol %0d: decoded %h, sent %h", name, p, k, nibble, sent[p][k]));
          end
        end
      end
      if (compared == 0)
        fail($sformatf("%s, pair %0d: no decoded symbol compared", name, p));
      $display("%s, pair %0d: %0d decoded symbols compared, %0d wrong", name, p, compared, wrong);
    end
  endfunction

  // IDEAL CHANNEL, FFE at 1.0 on tap 0
  task automatic ideal_channel();
    start(0);
    regs.write(7'h02, 32'h0000_007F);
    model.configure(regs);
    for (int n = 0; n < IDEAL_SYMBOLS; n++)
      void'(symbol_all(0, 1));
    compare_decoded("ideal channel", 0, ((IDEAL_SYMBOLS - 64) / 16 + 1) * 16);
  endtask

  // TRAINED CHANNEL: echo training, two-level training, then coded data with noise that the slicer alone gets wrong
  task automatic trained_channel();
    int slicer_errors;
    int first_data;
    start(180);
    channel[0].set_line('{200, 25, -10});
    channel[0].set_echo('{20, -6, 3});
    channel[1].set_line('{220, -15, 6});
    channel[1].set_echo('{16, 6, -3});
    channel[2].set_line('{180, 35, 12, -6});
    channel[2].set_echo('{20, -8, 4, -2});
    channel[3].set_line('{230, 10});
    channel[3].set_echo('{-16, 8});

    // the window sum never exceeds this threshold, so training is never frozen
    regs.write(7'h06, 32'h003F_FFFF);

    regs.write(7'h02, 32'h0000_002F);
    regs.write(7'h04, 32'h0000_0055);
    set_step_shifts(0, 2, 0);
    for (int n = 0; n < 1000; n++)
      void'(symbol_all(1, 0));
    set_step_shifts(0, 5, 0);
    for (int n = 0; n < 1000; n++)
      void'(symbol_all(1, 0));

    regs.write(7'h02, 32'h0000_007F);
    regs.write(7'h04, 32'h0000_00AA);
    set_step_shifts(1, 2, 1);
    for (int n = 0; n < 2000; n++)
      void'(symbol_all(2, 0));
    set_step_shifts(4, 5, 4);
    for (int n = 0; n < 2000; n++)
      void'(symbol_all(2, 0));

    regs.write(7'h04, 32'h0000_0000);
    set_step_shifts(6, 7, 6);
    for (int n = 0; n < 1000; n++)
      void'(symbol_all(0, 0));
    set_step_shifts(8, 9, 8);
    first_data = sent[0].size();
    slicer_errors = 0;
    for (int n = 0; n < 3000; n++)
      slicer_errors += symbol_all(0, 0);
    $display("trained channel: %0d slicer errors in the last 3000 symbols of the four pairs", slicer_errors);
    if (slicer_errors == 0)
      fail("trained channel: the noise caused no slicer error, so the decoder corrected nothing");
    compare_decoded("trained channel", first_data, -1);
    impulse_noise();
  endtask

  // IMPULSE NOISE on pair 2 of the trained channel: erased, frozen, cleared by hysteresis, then decoding again
  task automatic impulse_noise();
    int frozen_coef [24];
    int erased_symbols [4];
    int cleared_at;
    bit was_erased;
    for (int p = 0; p < 4; p++) begin
      channel[p].noise_amplitude = 60;
      erased_symbols[p] = 0;
    end
    regs.write(7'h06, 32'h0010_0000);
    regs.write(7'h07, 32'h0008_0000);
    model.configure(regs);
    for (int n = 0; n < 200; n++)
      void'(symbol_all(0, 0));

    channel[2].add_burst(channel[2].symbol_index, 40, 4000);
    cleared_at = -1;
    was_erased = 0;
    for (int n = 0; n < 400; n++) begin
      void'(symbol_all(0, 0));
      for (int p = 0; p < 4; p++)
        if (model.erased(p))
          erased_symbols[p]++;
      if (model.erased(2) && !was_erased)
        for (int word = 0; word < 24; word++)
          frozen_coef[word] = model.coefficient(2, 1, word);
      if (!model.erased(2) && was_erased) begin
        cleared_at = sent[2].size();
        for (int word = 0; word < 24; word++)
          if (model.coefficient(2, 1, word) != frozen_coef[word])
            fail($sformatf("impulse noise: lane 1 word %0d of pair 2 adapted while erased", word));
      end
      was_erased = model.erased(2);
    end
    $display("impulse noise: pair 2 erased for %0d symbols, pairs 0, 1 and 3 for %0d, %0d and %0d",
             erased_symbols[2], erased_symbols[0], erased_symbols[1], erased_symbols[3]);
    if (erased_symbols[2] < 40 || erased_symbols[0] + erased_symbols[1] + erased_symbols[3] != 0 || cleared_at < 0)
      fail("impulse noise: the burst did not erase pair 2 alone, or the flag never cleared");
    else begin
      for (int n = 0; n < 200; n++)
        void'(symbol_all(0, 0));
      compare_decoded("after the impulse", cleared_at + 64, -1);
    end
  endtask

  // ERASURE RULES on a hand-worked error sequence: bursts of e = 250 (q = 62,500) on a quiet window
  task automatic erasure_rules();
    munia_erasure_model erasure;
    bit flag;
    bit expected;
    regs = new();
    regs.write(7'h06, 32'd600_000);
    regs.write(7'h07, 32'd100_000);
    regs.write(7'h08, 32'd50);
    erasure = new();
    erasure.configure(regs);
    erasure.reset();
    for (int i = 0; i < 100; i++)
      void'(erasure.update(1, 0));

    // 40 symbols of burst: marked at the 10th, released after 50 erased symbols, held off until one entry is left
    for (int i = 1; i <= 150; i++) begin
      flag = erasure.update(1, (i <= 40) ? 250 : 0);
      expected = i >= 10 && i <= 59;
      if (flag != expected || erasure.released[1] != (i == 60) || erasure.held_off[1] != (i >= 60 && i <= 102))
        fail($sformatf("erasure, limited burst symbol %0d: erased %0b released %0b held off %0b, sum %0d", i, flag,
                       erasure.released[1], erasure.held_off[1], erasure.sum[1]));
      if (erasure.sum[1] != erasure.window_sum(1))
        fail($sformatf("erasure, symbol %0d: sum %0d is not the window's %0d", i, erasure.sum[1],
                       erasure.window_sum(1)));
    end

    // without a limit, 10 symbols of burst hold the flag until the ninth leaves the window
    regs.write(7'h08, 32'd0);
    erasure.configure(regs);
    for (int i = 1; i <= 100; i++) begin
      flag = erasure.update(1, (i <= 10) ? 250 : 0);
      expected = i >= 10 && i <= 72;
      if (flag != expected || erasure.released[1])
        fail($sformatf("erasure, unlimited burst symbol %0d: erased %0b released %0b, sum %0d", i, flag,
                       erasure.released[1], erasure.sum[1]));
    end
    if (erasure.releases[1] != 1 || erasure.releases[0] != 0)
      fail($sformatf("erasure: %0d releases on pair 1 and %0d on pair 0, expected 1 and 0", erasure.releases[1],
                     erasure.releases[0]));
    $display("erasure rules: hysteresis, length limit and hold-off checked over 350 symbols");
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed);

    // a flipped bit of h0 makes the far end send sequences that are not code words
    h0 = 6'o45;
    if ($test$plusargs("bad_parity"))
      h0 = h0 ^ 6'o04;

    ideal_channel();
    trained_channel();
    erasure_rules();

    $display("%0d mismatches, largest metric spread %0d", errors, model.decoder.largest_spread);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("model self-test failed");
    end
    $finish;
  end
endmodule
