package munia_model_pkg;

  // RESULT OF ONE PASS
  typedef struct packed {
    bit signed [15:0] y;        // equalized sample
    bit signed [5:0]  d;        // tentative decision, a level
    bit signed [16:0] e;        // slicer error
    bit               erased;   // flag after this symbol's window update
  } munia_result_t;

  // FILTER OF A TAP
  typedef enum int {FILTER_FFE = 0, FILTER_EC = 1, FILTER_DFE = 2} munia_filter_t;

  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint sign_extend(longint value, int width);
    return (value <<< (64 - width)) >>> (64 - width);
  endfunction

  function automatic int code_to_level(int code);
    return 2 * code - 31;
  endfunction

  `include "munia_random.svh"
  `include "munia_registers.svh"
  `include "munia_engine_model.svh"
  `include "munia_erasure_model.svh"
  `include "munia_decoder_model.svh"
  `include "munia_model.svh"
  `include "munia_trellis_encoder.svh"
  `include "munia_channel.svh"

endpackage
