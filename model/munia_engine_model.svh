class munia_engine_model;
  localparam int MAX_LANES = 6;
  localparam int WORDS = 24;
  localparam int FFE_TAPS = 16;
  localparam int DFE_TAPS = 16;
  localparam int MAX_EC_TAPS = 24 * MAX_LANES - 32;
  localparam int COEF_ONE = 32'h0040_0000;

  int lanes;
  int ec_taps;
  munia_registers regs;

  // DELAY LINES, newest entry at index 0 (DFE at index 1)
  int ffe_line [4][FFE_TAPS];
  int ec_line [4][MAX_EC_TAPS];
  int dfe_line [4][DFE_TAPS + 1];
  int last_decision [4];

  // COEFFICIENTS AND LMS STATE, by lane and word as the memories hold them
  int coef [4][MAX_LANES][WORDS];
  int previous_operand [4][MAX_LANES][WORDS];
  int previous_error [4];
  bit has_previous [4];
  bit written [4][MAX_LANES][WORDS];

  function new(int lane_count = 4);
    if (lane_count < 3 || lane_count > MAX_LANES)
      $fatal(1, "munia_engine_model: %0d lanes is outside 3 to %0d", lane_count, MAX_LANES);
    lanes = lane_count;
    ec_taps = 24 * lanes - 32;
    regs = new();
    reset();
  endfunction

  function void configure(munia_registers settings);
    regs = settings.copy();
  endfunction

  // END OF AN ENGINE RESET, after the sweep
  function void reset();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < FFE_TAPS; k++)
        ffe_line[p][k] = 0;
      for (int k = 0; k < MAX_EC_TAPS; k++)
        ec_line[p][k] = 0;
      for (int k = 0; k <= DFE_TAPS; k++)
        dfe_line[p][k] = 0;
      last_decision[p] = 0;
      previous_error[p] = 0;
      has_previous[p] = 0;
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        for (int word = 0; word < WORDS; word++) begin
          coef[p][lane][word] = 0;
          previous_operand[p][lane][word] = 0;
          written[p][lane][word] = 0;
        end
      end
      coef[p][0][regs.ffe_ref] = COEF_ONE;
    end
  endfunction

  // TAP MAP
  function void tap_of(int lane, int word, output munia_filter_t filter, output int tap);
    if (lane == 0) begin
      if (word < 16) begin
        filter = FILTER_FFE;
        tap = word;
      end else begin
        filter = FILTER_EC;
        tap = word - 16;
      end
    end else if (lane < lanes - 1) begin
      filter = FILTER_EC;
      tap = 8 + 24 * (lane - 1) + word;
    end else if (word < 8) begin
      filter = FILTER_EC;
      tap = 8 + 24 * (lanes - 2) + word;
    end else begin
      filter = FILTER_DFE;
      tap = word - 7;
    end
  endfunction

  function int operand(int pair, int lane, int word);
    munia_filter_t filter;
    int tap;
    tap_of(lane, word, filter, tap);
    case (filter)
      FILTER_FFE: return ffe_line[pair][tap];
      FILTER_EC: return ec_line[pair][tap] * 256;
      default: return dfe_line[pair][tap] * 256;
    endcase
  endfunction

  function int decide(bit [1:0] mode, int y);
    case (mode)
      2'd1: return 0;
      2'd2: return (y >= 0) ? 16 : -16;
      default: return int'(saturate(2 * (y >>> 9) + 1, -31, 31));
    endcase
  endfunction

  function bit filter_enabled(munia_filter_t filter);
    case (filter)
      FILTER_FFE: return regs.ffe_en;
      FILTER_EC: return regs.ec_en;
      default: return regs.dfe_en;
    endcase
  endfunction

  function int step_shift(munia_filter_t filter);
    case (filter)
      FILTER_FFE: return int'(regs.mu_ffe);
      FILTER_EC: return int'(regs.mu_ec);
      default: return int'(regs.mu_dfe);
    endcase
  endfunction

  // ONE PASS of a pair: the popped sample, the transmitted level (0 when none) and the erased flag the pass sees
  function munia_result_t pass(int pair, int sample, int level, bit erased);
    munia_result_t result;
    int x [MAX_LANES][WORDS];
    longint lane_sum;
    longint total;
    int y;
    int d;
    int e;
    bit adapt;
    munia_filter_t filter;
    int tap;
    int step;

    if (sample < -8192 || sample > 8191)
      $fatal(1, "munia_engine_model: sample %0d is not 14-bit", sample);
    if (level < -31 || level > 31)
      $fatal(1, "munia_engine_model: level %0d is outside -31 to 31", level);

    // newest entries
    ffe_line[pair][0] = sample;
    ec_line[pair][0] = level;
    dfe_line[pair][1] = last_decision[pair];

    // lanes and lane sums
    total = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      lane_sum = 0;
      for (int word = 0; word < WORDS; word++) begin
        x[lane][word] = operand(pair, lane, word);
        lane_sum = sign_extend(lane_sum + longint'(coef[pair][lane][word]) * longint'(x[lane][word]), 40);
      end
      total = total + lane_sum;
    end
    y = int'(saturate(total >>> 22, -32768, 32767));

    // slicer
    d = decide(regs.slicer_mode[pair], y);
    e = y - 256 * d;

    // LMS with the previous pass's error and operands
    adapt = has_previous[pair] && regs.pair_en[pair] && !erased;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int word = 0; word < WORDS; word++) begin
        tap_of(lane, word, filter, tap);
        written[pair][lane][word] = adapt && filter_enabled(filter);
        if (written[pair][lane][word]) begin
          step = previous_operand[pair][lane][word] >>> step_shift(filter);
          if (previous_error[pair] > 0)
            coef[pair][lane][word] = int'(saturate(longint'(coef[pair][lane][word]) - step, -(1 << 23), (1 << 23) - 1));
          else if (previous_error[pair] < 0)
            coef[pair][lane][word] = int'(saturate(longint'(coef[pair][lane][word]) + step, -(1 << 23), (1 << 23) - 1));
        end
        previous_operand[pair][lane][word] = x[lane][word];
      end
    end
    previous_error[pair] = e;
    has_previous[pair] = 1;
    last_decision[pair] = d;

    // shift the lines; the newest places stay zero until the next pass
    for (int k = FFE_TAPS - 1; k > 0; k--)
      ffe_line[pair][k] = ffe_line[pair][k - 1];
    ffe_line[pair][0] = 0;
    for (int k = ec_taps - 1; k > 0; k--)
      ec_line[pair][k] = ec_line[pair][k - 1];
    ec_line[pair][0] = 0;
    for (int k = DFE_TAPS; k > 1; k--)
      dfe_line[pair][k] = dfe_line[pair][k - 1];
    dfe_line[pair][1] = 0;

    result.y = 16'(y);
    result.d = 6'(d);
    result.e = 17'(e);
    result.erased = erased;
    return result;
  endfunction

  // COEFFICIENT WORDS
  function int coefficient(int pair, int lane, int word);
    return coef[pair][lane][word];
  endfunction

  function bit [31:0] coefficient_word(int pair, int lane, int word);
    bit [31:0] value;
    value = 32'(coef[pair][lane][word]);
    return {8'd0, value[23:0]};
  endfunction

  // a software write, taking effect from the pair's next pass
  function void set_coefficient(int pair, int lane, int word, int value);
    coef[pair][lane][word] = int'(sign_extend(longint'(value), 24));
  endfunction

  function bit tap_written(int pair, int lane, int word);
    return written[pair][lane][word];
  endfunction

  // HISTORY WORD that the pair's next pass reads, as the last pass rewrote it
  function bit [63:0] history_word(int pair, int word);
    bit [63:0] value;
    bit [31:0] column;
    value = 0;
    column = 32'(operand(pair, 0, word));
    value[13:0] = column[13:0];
    for (int lane = 1; lane < lanes; lane++) begin
      column = 32'(operand(pair, lane, word) >>> 8);
      value[14 + 6 * (lane - 1) +: 6] = column[5:0];
    end
    return value;
  endfunction
endclass
