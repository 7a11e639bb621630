`timescale 1ns / 1ps

module engine_tb;
  import munia_model_pkg::*;

  localparam int LANES = 4;
  localparam int MEMORIES = LANES + 1;        // coefficient lanes, then history
  localparam int HISTORY = LANES;
  localparam int WORDS = 24;
  localparam int RESULT_DELAY = 31;           // registered at edge t + 30, seen at the next edge
  localparam int WRITE_DELAY = 3;
  localparam longint WATCHDOG_CYCLES = 400_000;
  localparam int ACCESS_LIMIT = 96 + WRITE_DELAY + 2;   // a frame to reach its cycle, the write, the strobe

  // CLOCK
  real period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT PORTS
  logic        rst_n;
  logic        eng_clear;
  logic [3:0]  adapt_pair_en;
  logic [2:0]  adapt_filt_en;
  logic [3:0]  mu_ffe;
  logic [3:0]  mu_ec;
  logic [3:0]  mu_dfe;
  logic [7:0]  slicer_mode;
  logic [3:0]  ffe_ref;
  logic [3:0]  erased;
  logic [3:0]  smp_valid;
  logic [55:0] smp_data;
  logic [3:0]  smp_pop;
  logic [3:0]  sym_valid;
  logic [23:0] sym_level;
  logic [3:0]  sym_take;
  logic        res_valid;
  logic [1:0]  res_pair;
  logic [15:0] res_y;
  logic [5:0]  res_dec;
  logic [16:0] res_err;
  logic        coef_req;
  logic        coef_we;
  logic [2:0]  coef_lane;
  logic [1:0]  coef_pair;
  logic [4:0]  coef_word;
  logic [23:0] coef_wdata;
  logic        coef_done;
  logic [23:0] coef_rdata;
  logic        sweep_busy;
  logic [4:0]  bist_fail;

  filter_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .eng_clear     (eng_clear),
    .test_mode     (1'b0),
    .adapt_pair_en (adapt_pair_en),
    .adapt_filt_en (adapt_filt_en),
    .mu_ffe        (mu_ffe),
    .mu_ec         (mu_ec),
    .mu_dfe        (mu_dfe),
    .slicer_mode   (slicer_mode),
    .ffe_ref       (ffe_ref),
    .erased        (erased),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_pop       (smp_pop),
    .sym_valid     (sym_valid),
    .sym_level     (sym_level),
    .sym_take      (sym_take),
    .res_valid     (res_valid),
    .res_pair      (res_pair),
    .res_y         (res_y),
    .res_dec       (res_dec),
    .res_err       (res_err),
    .coef_req      (coef_req),
    .coef_we       (coef_we),
    .coef_lane     (coef_lane),
    .coef_pair     (coef_pair),
    .coef_word     (coef_word),
    .coef_wdata    (coef_wdata),
    .coef_done     (coef_done),
    .coef_rdata    (coef_rdata),
    .sweep_busy    (sweep_busy),
    .bist_bus      (16'd0),
    .bist_fail     (bist_fail)
  );

  // MEMORY PORT PROBES, lanes 0 to 3 then history
  logic        probe_rd_en [MEMORIES];
  logic [7:0]  probe_rd_addr [MEMORIES];
  logic        probe_wr_en [MEMORIES];
  logic [7:0]  probe_wr_addr [MEMORIES];
  logic [31:0] probe_wr_data [MEMORIES];
  logic [31:0] probe_wr_mask [MEMORIES];

  assign probe_rd_en[0] = dut.u_coef0.rd_en;
  assign probe_rd_addr[0] = dut.u_coef0.rd_addr;
  assign probe_wr_en[0] = dut.u_coef0.wr_en;
  assign probe_wr_addr[0] = dut.u_coef0.wr_addr;
  assign probe_wr_data[0] = dut.u_coef0.wr_data;
  assign probe_wr_mask[0] = dut.u_coef0.wr_mask;
  assign probe_rd_en[1] = dut.u_coef1.rd_en;
  assign probe_rd_addr[1] = dut.u_coef1.rd_addr;
  assign probe_wr_en[1] = dut.u_coef1.wr_en;
  assign probe_wr_addr[1] = dut.u_coef1.wr_addr;
  assign probe_wr_data[1] = dut.u_coef1.wr_data;
  assign probe_wr_mask[1] = dut.u_coef1.wr_mask;
  assign probe_rd_en[2] = dut.u_coef2.rd_en;
  assign probe_rd_addr[2] = dut.u_coef2.rd_addr;
  assign probe_wr_en[2] = dut.u_coef2.wr_en;
  assign probe_wr_addr[2] = dut.u_coef2.wr_addr;
  assign probe_wr_data[2] = dut.u_coef2.wr_data;
  assign probe_wr_mask[2] = dut.u_coef2.wr_mask;
  assign probe_rd_en[3] = dut.g_coef3.u_coef3.rd_en;
  assign probe_rd_addr[3] = dut.g_coef3.u_coef3.rd_addr;
  assign probe_wr_en[3] = dut.g_coef3.u_coef3.wr_en;
  assign probe_wr_addr[3] = dut.g_coef3.u_coef3.wr_addr;
  assign probe_wr_data[3] = dut.g_coef3.u_coef3.wr_data;
  assign probe_wr_mask[3] = dut.g_coef3.u_coef3.wr_mask;
  assign probe_rd_en[4] = dut.u_hist.rd_en;
  assign probe_rd_addr[4] = dut.u_hist.rd_addr;
  assign probe_wr_en[4] = dut.u_hist.wr_en;
  assign probe_wr_addr[4] = dut.u_hist.wr_addr;
  assign probe_wr_data[4] = dut.u_hist.wr_data;
  assign probe_wr_mask[4] = dut.u_hist.wr_mask;

  // REFERENCE MODEL
  munia_engine_model model;
  munia_registers regs;
  munia_random random;
  int seed;

  // STIMULUS STATE, changed by the test sequence and the monitor on rising edges, driven on falling edges
  int sample_queue [4][$];
  bit feed [4];                      // refill a pair's sample buffer at every pass
  int sample_amplitude;
  bit symbol_present [4];
  int symbol_level [4];
  int withhold [4];                  // passes left that find no framer symbol
  bit erased_drive [4];
  bit [3:0] pair_en_drive;
  bit [2:0] filter_en_drive;
  bit [3:0] mu_drive [3];
  bit [1:0] slicer_drive [4];
  bit [3:0] ffe_ref_drive;
  bit clear_drive;
  bit reset_drive;
  int constant_sample [4];           // nonzero: every sample of the pair takes this value

  // software coefficient access, one at a time
  bit access_drive;
  bit access_we;
  bit [2:0] access_lane;
  bit [1:0] access_pair;
  bit [4:0] access_word;
  bit [23:0] access_data;
  bit access_open;
  bit access_served;
  longint access_start;
  longint access_longest;
  int accesses_done;
  bit [31:0] last_read_value [MEMORIES][256];
  longint last_read_edge [MEMORIES][256];

  always @(negedge clk) begin
    rst_n <= reset_drive;
    eng_clear <= clear_drive;
    adapt_pair_en <= pair_en_drive;
    adapt_filt_en <= filter_en_drive;
    mu_ffe <= mu_drive[0];
    mu_ec <= mu_drive[1];
    mu_dfe <= mu_drive[2];
    ffe_ref <= ffe_ref_drive;
    coef_req <= access_drive;
    coef_we <= access_we;
    coef_lane <= access_lane;
    coef_pair <= access_pair;
    coef_word <= access_word;
    coef_wdata <= access_data;
    for (int p = 0; p < 4; p++) begin
      slicer_mode[2*p +: 2] <= slicer_drive[p];
      erased[p] <= erased_drive[p];
      smp_valid[p] <= sample_queue[p].size() > 0;
      smp_data[14*p +: 14] <= (sample_queue[p].size() > 0) ? 14'(sample_queue[p][0]) : 14'd0;
      sym_valid[p] <= symbol_present[p];
      sym_level[6*p +: 6] <= symbol_present[p] ? 6'(symbol_level[p]) : 6'd0;
    end
  end

  // CHECK STATE
  longint cycle;
  int errors;
  int print_limit;
  int trace_pair;
  bit wrong_sample;
  int checks;
  longint passes_run [4];
  longint results_seen;
  longint coefficient_compares;
  longint history_compares;

  bit in_flight [4];
  longint start_edge [4];
  bit [31:0] expected_coef [4][LANES][WORDS];
  bit expected_write [4][LANES][WORDS];  // the pass may write the word back
  bit expected_change [4][LANES][WORDS]; // and must, because LMS changed it
  bit [31:0] expected_history [4][WORDS];
  munia_result_t expected_result [4];
  int pass_sample [4];
  int pass_level [4];

  // setting changes planned against a pass start
  int erased_offset [4];             // 1: seen at the pass's cycle-1 edge, 2: one edge later
  bit erased_value [4];
  bit pair_en_value [4];
  longint erased_edge [4];
  int settings_offset;
  int settings_pair;
  bit [2:0] settings_filter;
  bit [3:0] settings_mu [3];
  longint settings_edge;

  bit [31:0] completed [MEMORIES][4][WORDS];   // model words after each pair's last finished pass
  bit [31:0] shadow [MEMORIES][256];
  bit shadow_known [MEMORIES][256];

  bit slot_known;
  longint slot_base;
  bit clearing;
  int valid_run [4];                 // edges for which smp_valid has been high
  int clear_edges;
  bit sweeping;
  longint sweep_start;
  longint sweep_busy_cycles;
  longint sweep_end;                 // first edge with sweep_busy low, cycle 0 of slot 0
  longint sweep_first_write;
  longint sweep_last_write;
  bit sweep_written [MEMORIES][4 * WORDS];
  int sweeps_checked;

  function automatic void mismatch(string message);
    errors++;
    if (errors <= print_limit)
      $display("MISMATCH at edge %0d: %s", cycle, message);
  endfunction

  function automatic void load_settings_from_ports();
    regs.pair_en = adapt_pair_en;
    regs.ffe_en = adapt_filt_en[0];
    regs.ec_en = adapt_filt_en[1];
    regs.dfe_en = adapt_filt_en[2];
    regs.mu_ffe = mu_ffe;
    regs.mu_ec = mu_ec;
    regs.mu_dfe = mu_dfe;
    for (int p = 0; p < 4; p++)
      regs.slicer_mode[p] = slicer_mode[2*p +: 2];
    regs.ffe_ref = ffe_ref;
    model.configure(regs);
  endfunction

  function automatic void take_completed(int pair);
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < WORDS; word++)
        completed[lane][pair][word] = model.coefficient_word(pair, lane, word);
    for (int word = 0; word < WORDS; word++)
      completed[HISTORY][pair][word] = model.history_word(pair, word)[31:0];
  endfunction

  // every coefficient word of every pair, and the history words of one pair
  function automatic void compare_memories(int history_pair, string when);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      for (int p = 0; p < 4; p++) begin
        if (memory == HISTORY && p != history_pair && history_pair >= 0)
          continue;
        for (int word = 0; word < WORDS; word++) begin
          int address;
          bit [31:0] mask;
          address = p * WORDS + word;
          mask = (memory == HISTORY) ? 32'hFFFF_FFFF : 32'h00FF_FFFF;
          if (memory == HISTORY)
            history_compares++;
          else
            coefficient_compares++;
          if (!shadow_known[memory][address] || ((shadow[memory][address] ^ completed[memory][p][word]) & mask) != 0)
            mismatch($sformatf("%s: %s word %0d (pair %0d, word %0d) holds %h, model %h", when,
                               (memory == HISTORY) ? "history" : $sformatf("lane %0d coefficient", memory),
                               address, p, word, shadow[memory][address], completed[memory][p][word]));
        end
      end
    end
  endfunction

  function automatic int next_sample_of(int pair);
    if (constant_sample[pair] != 0)
      return constant_sample[pair];
    return random.range(-sample_amplitude, sample_amplitude - 1);
  endfunction

  function automatic int next_sample();
    return random.range(-sample_amplitude, sample_amplitude - 1);
  endfunction

  function automatic bit access_in_range();
    return int'(access_lane) < LANES && int'(access_word) < WORDS;
  endfunction

  function automatic int access_address();
    return int'(access_pair) * WORDS + int'(access_word);
  endfunction

  // cycle j (plus an offset) of one of the pair's slots
  function automatic bit in_slot_cycle(int pair, int word, int offset);
    return slot_known && ((cycle - slot_base - 24 * pair - word - offset) % 96 + 96) % 96 == 0;
  endfunction

  // a software write replaces the LMS write-back of its word, or is written alone in an idle slot
  function automatic bit software_write(int memory);
    if (!access_open || !access_we || access_served || !access_in_range() || memory != int'(access_lane))
      return 0;
    if (int'(probe_wr_addr[memory]) != access_address() || probe_wr_data[memory][23:0] != access_data)
      return 0;
    if (!in_slot_cycle(int'(access_pair), int'(access_word), WRITE_DELAY))
      mismatch($sformatf("software write of word %0d in lane %0d outside cycle j + 3 of its pair's slot",
                         access_address(), memory));
    access_served = 1;
    model.set_coefficient(int'(access_pair), memory, int'(access_word), int'($signed(access_data)));
    expected_coef[access_pair][memory][access_word] = model.coefficient_word(int'(access_pair), memory,
                                                                             int'(access_word));
    completed[memory][access_pair][access_word] = expected_coef[access_pair][memory][access_word];
    return 1;
  endfunction

  function automatic bit software_read(int memory);
    return access_open && !access_we && access_in_range() && memory == int'(access_lane) &&
           int'(probe_rd_addr[memory]) == access_address() &&
           in_slot_cycle(int'(access_pair), int'(access_word), 0);
  endfunction

  function automatic void check_access();
    if (coef_done && !access_open)
      mismatch("coef_done with no request");
    if (!access_open)
      return;
    if (cycle - access_start > 200) begin
      mismatch($sformatf("coefficient access to lane %0d word %0d not done after 200 cycles", access_lane,
                         access_address()));
      access_open = 0;
      access_drive = 0;
      return;
    end
    if (!coef_done)
      return;
    if (cycle - access_start > access_longest)
      access_longest = cycle - access_start;
    if (cycle - access_start > ACCESS_LIMIT)
      mismatch($sformatf("coefficient access took %0d cycles, more than %0d", cycle - access_start, ACCESS_LIMIT));
    if (!access_in_range()) begin
      if (!access_we && coef_rdata != 0)
        mismatch($sformatf("read of lane %0d word %0d returned %h, not 0", access_lane, access_word, coef_rdata));
    end else if (access_we) begin
      if (!access_served)
        mismatch($sformatf("coef_done for a write of lane %0d word %0d that never reached port B", access_lane,
                           access_address()));
    end else begin
      longint read_edge;
      read_edge = last_read_edge[access_lane][access_address()];
      if (read_edge <= access_start)
        mismatch($sformatf("coef_done for a read of lane %0d word %0d with no port A read since the request",
                           access_lane, access_address()));
      else if (!in_slot_cycle(int'(access_pair), int'(access_word), int'(cycle - read_edge)))
        mismatch($sformatf("software read of lane %0d word %0d at edge %0d, not in cycle j of the pair's slot",
                           access_lane, access_address(), read_edge));
      else if (coef_rdata != last_read_value[access_lane][access_address()][23:0])
        mismatch($sformatf("read of lane %0d word %0d returned %h, the memory held %h", access_lane,
                           access_address(), coef_rdata, last_read_value[access_lane][access_address()][23:0]));
    end
    accesses_done++;
    access_open = 0;
    access_drive = 0;
  endfunction

  // PASS START: the sample and symbol as the engine sampled them at this edge
  function automatic void start_pass(int pair);
    int sample;
    int level;
    munia_result_t result;

    sample = int'($signed(smp_data[14*pair +: 14]));
    level = sym_valid[pair] ? int'($signed(sym_level[6*pair +: 6])) : 0;

    if (!smp_valid[pair])
      mismatch($sformatf("pair %0d popped an empty sample buffer", pair));
    if (!sym_take[pair])
      mismatch($sformatf("pair %0d started a pass without sym_take", pair));
    if (in_flight[pair])
      mismatch($sformatf("pair %0d started a pass while its previous one is in flight", pair));
    if (sweeping || clearing)
      mismatch($sformatf("pair %0d started a pass during the engine reset or sweep", pair));

    // fixed slots
    if (!slot_known) begin
      slot_known = 1;
      slot_base = cycle - 24 * pair;
      if (sweeps_checked > 0 && ((slot_base - sweep_end) % 96 + 96) % 96 != 0)
        mismatch($sformatf("frame starts at edge %0d, not in step with the sweep's end at edge %0d", slot_base,
                           sweep_end));
    end else if (((cycle - slot_base - 24 * pair) % 96) != 0)
      mismatch($sformatf("pair %0d pass at edge %0d is off its slot (frame base %0d)", pair, cycle, slot_base));

    // stimulus bookkeeping
    if (sample_queue[pair].size() > 0)
      void'(sample_queue[pair].pop_front());
    if (feed[pair])
      sample_queue[pair].push_back(next_sample_of(pair));
    if (sym_valid[pair])
      symbol_present[pair] = 0;
    if (withhold[pair] > 0)
      withhold[pair]--;
    if (withhold[pair] == 0) begin
      symbol_present[pair] = 1;
      symbol_level[pair] = random.level();
    end

    in_flight[pair] = 1;
    start_edge[pair] = cycle;
    pass_sample[pair] = sample;
    pass_level[pair] = level;
    passes_run[pair]++;

    // planned setting changes, seen from the cycle-1 edge on or from the edge after it
    if (erased_offset[pair] > 0)
      erased_edge[pair] = cycle + erased_offset[pair] - 1;
    if (settings_offset > 0 && settings_pair == pair)
      settings_edge = cycle + settings_offset - 1;
  endfunction

  // MODEL PASS at the cycle-1 edge, where the pass samples its step sizes, enables and erased flag
  function automatic void model_pass(int pair);
    int sample;
    munia_result_t result;
    sample = pass_sample[pair];

    // bad input for the bench itself, the model gets another sample once
    if (wrong_sample && pair == 2 && passes_run[pair] == 51)
      sample = (sample == 8191) ? 8190 : sample + 1;

    load_settings_from_ports();
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < WORDS; word++)
        expected_coef[pair][lane][word] = model.coefficient_word(pair, lane, word);
    result = model.pass(pair, sample, pass_level[pair], erased[pair]);
    if (trace_pair == pair)
      $display("trace: edge %0d pair %0d pass %0d sample %0d level %0d erased %0b: y %0d d %0d e %0d",
               start_edge[pair], pair, passes_run[pair] - 1, sample, pass_level[pair], erased[pair], result.y,
               result.d, result.e);
    expected_result[pair] = result;
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < WORDS; word++) begin
        expected_change[pair][lane][word] = expected_coef[pair][lane][word] != model.coefficient_word(pair, lane, word);
        expected_coef[pair][lane][word] = model.coefficient_word(pair, lane, word);
        expected_write[pair][lane][word] = model.tap_written(pair, lane, word);
      end
    for (int word = 0; word < WORDS; word++)
      expected_history[pair][word] = model.history_word(pair, word)[31:0];
  endfunction

  function automatic void apply_plans();
    for (int p = 0; p < 4; p++)
      if (erased_offset[p] > 0 && erased_edge[p] == cycle) begin
        erased_drive[p] = erased_value[p];
        pair_en_drive[p] = pair_en_value[p];
        erased_offset[p] = 0;
      end
    if (settings_offset > 0 && settings_edge == cycle) begin
      filter_en_drive = settings_filter;
      for (int f = 0; f < 3; f++)
        mu_drive[f] = settings_mu[f];
      settings_offset = 0;
    end
  endfunction

  // READS: port A of every memory follows the passes in flight
  function automatic void check_reads();
    for (int memory = 0; memory < MEMORIES; memory++) begin
      bit expected;
      int address;
      expected = 0;
      address = 0;
      for (int p = 0; p < 4; p++) begin
        if (in_flight[p] && cycle - start_edge[p] >= 0 && cycle - start_edge[p] < WORDS) begin
          expected = 1;
          address = p * WORDS + int'(cycle - start_edge[p]);
        end
      end
      if (expected && (!probe_rd_en[memory] || int'(probe_rd_addr[memory]) != address))
        mismatch($sformatf("memory %0d: read of word %0d expected, port A has enable %0b address %0d", memory,
                           address, probe_rd_en[memory], probe_rd_addr[memory]));
      if (probe_rd_en[memory]) begin
        last_read_value[memory][probe_rd_addr[memory]] = shadow[memory][probe_rd_addr[memory]];
        last_read_edge[memory][probe_rd_addr[memory]] = cycle;
      end
      if (!expected && probe_rd_en[memory] && !sweeping && !clearing && !software_read(memory))
        mismatch($sformatf("memory %0d: read of word %0d outside any pass", memory, probe_rd_addr[memory]));
    end
  endfunction

  // WRITES: LMS write-back in cycle j + 3, history word j in cycle j + 1 and word 0 in cycle 25
  function automatic void check_writes();
    for (int memory = 0; memory < MEMORIES; memory++) begin
      bit expected;
      bit optional;
      bit frozen;
      int address;
      bit [31:0] data;
      bit [31:0] mask;
      int pair;
      int word;
      expected = 0;
      optional = 0;
      frozen = 0;
      address = 0;
      data = 0;
      pair = 0;
      word = 0;
      for (int p = 0; p < 4; p++) begin
        longint age;
        if (!in_flight[p])
          continue;
        age = cycle - start_edge[p];
        if (memory < LANES && age >= WRITE_DELAY && age < WRITE_DELAY + WORDS) begin
          word = int'(age) - WRITE_DELAY;
          pair = p;
          address = p * WORDS + word;
          expected = expected_change[p][memory][word];
          optional = expected_write[p][memory][word] && !expected;
          frozen = !expected_write[p][memory][word];
          data = expected_coef[p][memory][word];
        end
        if (memory == HISTORY && ((age >= 2 && age <= WORDS) || age == WORDS + 1)) begin
          word = (age == WORDS + 1) ? 0 : int'(age) - 1;
          pair = p;
          address = p * WORDS + word;
          expected = 1;
          data = expected_history[p][word];
        end
      end

      mask = (memory == HISTORY) ? 32'hFFFF_FFFF : 32'h00FF_FFFF;
      if (probe_wr_en[memory]) begin
        for (int b = 0; b < 32; b++)
          if (probe_wr_mask[memory][b])
            shadow[memory][probe_wr_addr[memory]][b] = probe_wr_data[memory][b];
        if ((probe_wr_mask[memory] & mask) == mask)
          shadow_known[memory][probe_wr_addr[memory]] = 1;
        if (memory < LANES && (probe_wr_mask[memory] & probe_wr_data[memory] & 32'hFF00_0000) != 0)
          mismatch($sformatf("lane %0d: coefficient write sets bits 31:24 (%h)", memory, probe_wr_data[memory]));
      end

      if (sweeping || clearing) begin
        if (sweeping && probe_wr_en[memory]) begin
          if (probe_wr_addr[memory] < 4 * WORDS)
            sweep_written[memory][probe_wr_addr[memory]] = 1;
          if (sweep_first_write < 0)
            sweep_first_write = cycle;
          sweep_last_write = cycle;
          if (int'(probe_wr_addr[memory]) != int'(cycle - sweep_start) - 1)
            mismatch($sformatf("memory %0d: sweep writes word %0d at the %0d-th edge out of reset", memory,
                               probe_wr_addr[memory], cycle - sweep_start + 1));
          if (!sweep_busy)
            mismatch($sformatf("memory %0d: sweep write of word %0d while sweep_busy is low", memory,
                               probe_wr_addr[memory]));
        end
        continue;
      end

      // an unchanged word may be written back or not
      if (optional && probe_wr_en[memory] && int'(probe_wr_addr[memory]) == address)
        expected = 1;

      if (probe_wr_en[memory] && memory < LANES && software_write(memory)) begin
        checks++;
      end else if (optional && !probe_wr_en[memory]) begin
        checks++;
      end else if (expected) begin
        if (!probe_wr_en[memory] || int'(probe_wr_addr[memory]) != address)
          mismatch($sformatf("memory %0d: write of word %0d (pair %0d, word %0d) expected, port B has enable %0b address %0d",
                             memory, address, pair, word, probe_wr_en[memory], probe_wr_addr[memory]));
        else if (((probe_wr_data[memory] ^ data) & mask & probe_wr_mask[memory]) != 0 ||
                 (probe_wr_mask[memory] & mask) != mask)
          mismatch($sformatf("%s word %0d (pair %0d, word %0d, pass %0d): written %h mask %h, model %h",
                             (memory == HISTORY) ? "history" : $sformatf("lane %0d coefficient", memory),
                             address, pair, word, passes_run[pair] - 1, probe_wr_data[memory],
                             probe_wr_mask[memory], data));
        checks++;
      end else if (probe_wr_en[memory]) begin
        if (frozen)
          mismatch($sformatf("lane %0d: coefficient word %0d (pair %0d, word %0d) written while the tap is frozen",
                             memory, probe_wr_addr[memory], pair, word));
        else
          mismatch($sformatf("memory %0d: write of word %0d outside any pass", memory, probe_wr_addr[memory]));
      end
    end
  endfunction

  // RESULTS: one strobe per pass, registered 30 edges after the pass's first read
  function automatic void check_results();
    bit expected;
    int pair;
    expected = 0;
    pair = 0;
    for (int p = 0; p < 4; p++)
      if (in_flight[p] && cycle - start_edge[p] == RESULT_DELAY) begin
        expected = 1;
        pair = p;
      end
    if (expected && !res_valid)
      mismatch($sformatf("pair %0d: no result 30 edges after the pass at edge %0d", pair, start_edge[pair]));
    if (!expected && res_valid)
      mismatch($sformatf("result for pair %0d with no pass due", res_pair));
    if (expected && res_valid) begin
      results_seen++;
      if (int'(res_pair) != pair || res_y != expected_result[pair].y || res_dec != expected_result[pair].d ||
          res_err != expected_result[pair].e)
        mismatch($sformatf("pair %0d pass %0d: result pair %0d y %0d d %0d e %0d, model y %0d d %0d e %0d", pair,
                           passes_run[pair] - 1, res_pair, $signed(res_y), $signed(res_dec), $signed(res_err),
                           expected_result[pair].y, expected_result[pair].d, expected_result[pair].e));
      checks++;
    end
  endfunction

  // SWEEP: every word of every engine memory written with its start value
  function automatic void finish_sweep();
    for (int memory = 0; memory < MEMORIES; memory++)
      for (int address = 0; address < 4 * WORDS; address++)
        if (!sweep_written[memory][address]) begin
          mismatch($sformatf("reset sweep left word %0d of memory %0d unwritten", address, memory));
          break;
        end
    for (int p = 0; p < 4; p++)
      take_completed(p);
    compare_memories(-1, "after the reset sweep");
    sweeps_checked++;
  endfunction

  // MONITOR
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $fatal(1, "engine bench watchdog");
    end

    if (rst_n === 1'b1) begin
      // engine reset and sweep
      if (!eng_clear)
        clear_edges = 0;
      if (eng_clear) begin
        clearing = 1;
        for (int p = 0; p < 4; p++)
          in_flight[p] = 0;
        slot_known = 0;
        if (access_open) begin
          access_open = 0;
          access_drive = 0;
        end
        // registers set before the reset may still show at its first edge, where both sides are cleared
        if (res_valid && clear_edges > 0)
          mismatch("result strobe during the engine reset");
        if (smp_pop != 0 && clear_edges > 0)
          mismatch("sample popped during the engine reset");
        clear_edges++;
      end else if (clearing) begin
        clearing = 0;
        sweeping = 1;
        sweep_start = cycle;
        sweep_busy_cycles = 0;
        sweep_first_write = -1;
        sweep_last_write = -1;
        for (int memory = 0; memory < MEMORIES; memory++)
          for (int address = 0; address < 4 * WORDS; address++)
            sweep_written[memory][address] = 0;
        load_settings_from_ports();
        model.reset();
      end


      if (!eng_clear) begin
        for (int p = 0; p < 4; p++) begin
          if (smp_pop[p])
            start_pass(p);
          else if (in_flight[p] && cycle - start_edge[p] == 1)
            model_pass(p);
        end
        apply_plans();

        // a slot whose pair has held a sample for a whole slot runs a pass
        for (int p = 0; p < 4; p++) begin
          if (slot_known && !sweeping && ((cycle - slot_base - 24 * p) % 96 + 96) % 96 == 0 && valid_run[p] >= 24 &&
              !smp_pop[p])
            mismatch($sformatf("pair %0d held a sample but its slot at edge %0d ran no pass", p, cycle));
          valid_run[p] = smp_valid[p] ? valid_run[p] + 1 : 0;
        end
        check_reads();
        check_writes();
        check_results();
        check_access();

        for (int p = 0; p < 4; p++) begin
          if (in_flight[p] && cycle - start_edge[p] == WRITE_DELAY + WORDS - 1) begin
            take_completed(p);
            compare_memories(p, $sformatf("after pass %0d of pair %0d", passes_run[p] - 1, p));
          end
          if (in_flight[p] && cycle - start_edge[p] == RESULT_DELAY)
            in_flight[p] = 0;
        end

        if (sweeping) begin
          if (sweep_busy)
            sweep_busy_cycles++;
          if ((sweep_busy_cycles > 0 && !sweep_busy) || cycle - sweep_start > 300) begin
            sweeping = 0;
            if (sweep_busy_cycles == 0)
              mismatch("sweep_busy never rose after the engine reset");
            if (sweep_busy_cycles != 97 || cycle - sweep_start != 97)
              mismatch($sformatf("sweep_busy high for %0d edges and low at the %0d-th edge out of reset, not 97 and 98",
                                 sweep_busy_cycles, cycle - sweep_start + 1));
            sweep_end = cycle;
            if (sweeps_checked == 0)
              $display("reset sweep: sweep_busy high %0d cycles, writes from edge %0d to %0d after the reset ended",
                       sweep_busy_cycles, sweep_first_write - sweep_start, sweep_last_write - sweep_start);
            finish_sweep();
          end
        end
      end
    end
  end

  // TEST SEQUENCE HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_passes(int pair, int count);
    longint target;
    target = passes_run[pair] + count;
    while (passes_run[pair] < target)
      @(posedge clk);
  endtask

  // a per-pair change lands between the pair's result and its next pass
  task automatic wait_safe(int pair);
    wait_passes(pair, 1);
    wait_cycles(48);
  endtask

  task automatic wait_all_passes(int count);
    longint target [4];
    for (int p = 0; p < 4; p++)
      target[p] = passes_run[p] + count;
    while (passes_run[0] < target[0] || passes_run[1] < target[1] || passes_run[2] < target[2] ||
           passes_run[3] < target[3])
      @(posedge clk);
  endtask

  task automatic fill_all();
    for (int p = 0; p < 4; p++) begin
      feed[p] = 1;
      while (sample_queue[p].size() < 2)
        sample_queue[p].push_back(next_sample());
    end
  endtask

  // all pairs idle for two frames, then settings that every pass reads can change
  task automatic quiet_engine();
    for (int p = 0; p < 4; p++)
      feed[p] = 0;
    while (sample_queue[0].size() + sample_queue[1].size() + sample_queue[2].size() + sample_queue[3].size() > 0)
      @(posedge clk);
    wait_cycles(192);
  endtask

  task automatic engine_reset(int length);
    @(posedge clk);
    clear_drive = 1;
    for (int p = 0; p < 4; p++) begin
      sample_queue[p].delete();
      feed[p] = 0;
    end
    wait_cycles(length);
    clear_drive = 0;
    wait_cycles(2);
    while (sweeping || clearing)
      @(posedge clk);
  endtask

  // CASES
  task automatic case_adaptation(int pass_count);
    $display("case adaptation: independent random data on four pairs, every filter adapting");
    fill_all();
    wait_all_passes(pass_count);
  endtask

  task automatic case_withheld_symbols();
    $display("case withheld framer symbols: pair 1 for one pass, pair 2 for 100 passes");
    fill_all();
    wait_safe(1);
    withhold[1] = 1;
    symbol_present[1] = 0;
    wait_safe(2);
    withhold[2] = 100;
    symbol_present[2] = 0;
    wait_passes(2, 100 + 64);
  endtask

  task automatic case_erased(int pass_count);
    $display("case erased pairs: LMS frozen while marked erased");
    fill_all();
    for (int n = 0; n < pass_count; n++) begin
      int pair;
      pair = random.range(0, 3);
      wait_safe(pair);
      if (random.chance(50)) begin
        erased_drive[pair] = random.chance(40);
        if (random.chance(20))
          pair_en_drive[pair] = ~pair_en_drive[pair];
      end else begin
        // change in the edges around the next pass's cycle-1 edge, where the pass samples it
        erased_value[pair] = random.chance(40);
        pair_en_value[pair] = random.chance(80);
        erased_offset[pair] = random.range(1, 2);
        while (erased_offset[pair] != 0)
          @(posedge clk);
      end
    end
    wait_safe(0);
    for (int p = 0; p < 4; p++) begin
      erased_drive[p] = 0;
      pair_en_drive[p] = 1;
    end
    wait_all_passes(4);
  endtask

  task automatic case_slicer(int pass_count);
    $display("case slicer modes: PAM-32, zero, two-level and reserved, changed per pair");
    fill_all();
    for (int n = 0; n < pass_count; n++) begin
      int pair;
      pair = random.range(0, 3);
      wait_safe(pair);
      slicer_drive[pair] = 2'(random.range(0, 3));
    end
    wait_all_passes(4);
  endtask

  task automatic case_idle_slots(int pause_count);
    $display("case idle slots: pairs run out of samples for some frames");
    fill_all();
    for (int n = 0; n < pause_count; n++) begin
      int pair;
      int frames;
      pair = random.range(0, 3);
      frames = random.range(1, 4);
      wait_safe(pair);
      feed[pair] = 0;
      while (sample_queue[pair].size() > 0)
        @(posedge clk);
      // refill in the middle of another pair's slot
      wait_cycles(96 * frames);
      while (((cycle - slot_base - 24 * pair) % 96 + 96) % 96 != 48)
        @(posedge clk);
      sample_queue[pair].push_back(next_sample());
      feed[pair] = 1;
    end
    wait_all_passes(4);
  endtask

  task automatic case_settings(int rounds);
    $display("case step sizes and filter enables, changed in quiet frames and at a pass's cycle-1 edge");
    for (int n = 0; n < rounds; n++) begin
      if (n % 2 == 0) begin
        quiet_engine();
        filter_en_drive = 3'(random.range(0, 7));
        for (int f = 0; f < 3; f++)
          mu_drive[f] = 4'(random.range(0, 15));
        fill_all();
      end else begin
        settings_pair = random.range(0, 3);
        settings_filter = 3'(random.range(0, 7));
        for (int f = 0; f < 3; f++)
          settings_mu[f] = 4'(random.range(0, 15));
        wait_safe(settings_pair);
        settings_offset = random.range(1, 2);
        while (settings_offset != 0)
          @(posedge clk);
      end
      wait_all_passes(8);
    end
    quiet_engine();
    filter_en_drive = 3'b111;
    fill_all();
  endtask

  task automatic case_mid_traffic_reset();
    $display("case engine reset in mid-traffic and the reset sweep");
    fill_all();
    wait_all_passes(2);
    wait_cycles(random.range(0, 95));
    ffe_ref_drive = 4'(random.range(0, 15));
    engine_reset(random.range(1, 4));
    fill_all();
    wait_all_passes(40);

    // a second reset cuts the sweep short, and a one-cycle reset follows traffic at once
    @(posedge clk);
    clear_drive = 1;
    wait_cycles(2);
    clear_drive = 0;
    wait_cycles(random.range(4, 90));
    ffe_ref_drive = 4'(random.range(0, 15));
    engine_reset(1);
    fill_all();
    wait_all_passes(40);
    engine_reset(1);
    fill_all();
    wait_all_passes(20);
  endtask

  task automatic coefficient_access(bit write, int lane, int pair, int word, int data);
    @(posedge clk);
    access_we = write;
    access_lane = 3'(lane);
    access_pair = 2'(pair);
    access_word = 5'(word);
    access_data = 24'(data);
    access_served = 0;
    access_open = 1;
    access_start = cycle + 1;
    access_drive = 1;
    while (access_open)
      @(posedge clk);
  endtask

  task automatic case_coefficient_access(int count);
    $display("case software coefficient access in busy and idle slots, and coefficients at full scale");
    fill_all();
    for (int n = 0; n < count; n++) begin
      int lane;
      int word;
      int data;
      int pair;
      pair = random.range(0, 3);
      lane = random.chance(10) ? random.range(0, 7) : random.range(0, LANES - 1);
      word = random.chance(10) ? random.range(0, 31) : random.range(0, WORDS - 1);
      data = random.chance(30) ? random.range(-(1 << 23), (1 << 23) - 1) : random.range(-65536, 65535);
      if (pair == 2 && random.chance(50))
        feed[2] = !feed[2];
      if (feed[2] && sample_queue[2].size() == 0) begin
        while (((cycle - slot_base - 48) % 96 + 96) % 96 != 48)
          @(posedge clk);
        sample_queue[2].push_back(next_sample());
      end
      coefficient_access(random.chance(50), lane, pair, word, data);
      wait_cycles(random.range(0, 40));
    end

    // full-scale FFE on pair 3 with a constant sample wraps the lane sum and saturates y and the LMS
    wait_safe(3);
    constant_sample[3] = 8191;
    for (int word = 0; word < 16; word++)
      coefficient_access(1, 0, 3, word, (1 << 23) - 1);
    for (int word = 0; word < 8; word++)
      coefficient_access(1, 1, 3, word, -(1 << 23));
    wait_passes(3, 20);
    constant_sample[3] = -8192;
    wait_passes(3, 20);
    constant_sample[3] = 0;
    fill_all();
    wait_all_passes(4);
  endtask

  // SEQUENCE
  string test;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "all";
    if (!$value$plusargs("print=%d", print_limit))
      print_limit = 12;
    if (!$value$plusargs("trace=%d", trace_pair))
      trace_pair = -1;
    wrong_sample = $test$plusargs("wrong_sample");
    random = new(seed);
    model = new(LANES);
    regs = new();

    cycle = 0;
    errors = 0;
    checks = 0;
    results_seen = 0;
    coefficient_compares = 0;
    history_compares = 0;
    sweeps_checked = 0;
    slot_known = 0;
    clearing = 0;
    clear_edges = 0;
    sweeping = 0;
    sample_amplitude = 8192;
    access_drive = 0;
    access_we = 0;
    access_lane = 0;
    access_pair = 0;
    access_word = 0;
    access_data = 0;
    access_open = 0;
    access_served = 0;
    access_longest = 0;
    accesses_done = 0;
    for (int p = 0; p < 4; p++) begin
      constant_sample[p] = 0;
      feed[p] = 0;
      symbol_present[p] = 1;
      symbol_level[p] = random.level();
      withhold[p] = 0;
      erased_drive[p] = 0;
      slicer_drive[p] = 0;
      in_flight[p] = 0;
      passes_run[p] = 0;
      valid_run[p] = 0;
      erased_offset[p] = 0;
      erased_value[p] = 0;
      pair_en_value[p] = 1;
      erased_edge[p] = 0;
    end
    for (int memory = 0; memory < MEMORIES; memory++)
      for (int address = 0; address < 256; address++) begin
        shadow[memory][address] = 0;
        shadow_known[memory][address] = 0;
        last_read_value[memory][address] = 0;
        last_read_edge[memory][address] = -1;
      end
    settings_offset = 0;
    settings_pair = 0;
    settings_edge = 0;
    pair_en_drive = 4'hF;
    filter_en_drive = 3'b111;
    mu_drive[0] = 4'(random.range(0, 4));
    mu_drive[1] = 4'(random.range(0, 4));
    mu_drive[2] = 4'(random.range(0, 4));
    ffe_ref_drive = 4'(random.range(0, 15));
    reset_drive = 0;
    clear_drive = 1;
    $display("engine bench: seed %0d, test %s, step shifts %0d %0d %0d, FFE reference tap %0d", seed, test,
             mu_drive[0], mu_drive[1], mu_drive[2], ffe_ref_drive);

    wait_cycles(5);
    reset_drive = 1;
    engine_reset(4);

    if (test == "all" || test == "adaptation")
      case_adaptation(200);
    if (test == "all" || test == "withheld")
      case_withheld_symbols();
    if (test == "all" || test == "erased")
      case_erased(60);
    if (test == "all" || test == "slicer")
      case_slicer(40);
    if (test == "all" || test == "idle")
      case_idle_slots(20);
    if (test == "all" || test == "settings")
      case_settings(12);
    if (test == "all" || test == "access")
      case_coefficient_access(60);
    if (test == "all" || test == "reset")
      case_mid_traffic_reset();

    quiet_engine();
    $display("passes %0d %0d %0d %0d, results %0d, coefficient words compared %0d, history words compared %0d, sweeps %0d",
             passes_run[0], passes_run[1], passes_run[2], passes_run[3], results_seen, coefficient_compares,
             history_compares, sweeps_checked);
    $display("coefficient accesses %0d, longest %0d cycles from request to coef_done", accesses_done,
             access_longest);
    if (results_seen == 0 || sweeps_checked == 0)
      mismatch("the bench saw no result or no sweep");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
      $error("engine bench failed");
    end
    $finish;
  end
endmodule
