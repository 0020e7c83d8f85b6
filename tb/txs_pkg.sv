package txs_pkg;

  localparam int FIFO_DEPTH = 20;
  localparam int HOLDOFF = 40;
  localparam int LATENCY = 10;
  localparam int ROUND_TRIP_MAX = 32;
  localparam int CEILING_QPSK = 251;
  localparam int CEILING_16QAM = 82;

  localparam bit [7:0] ADDR_RUN = 8'h00;
  localparam bit [7:0] ADDR_PATTERN_LO = 8'h01;
  localparam bit [7:0] ADDR_PATTERN_HI = 8'h02;
  localparam bit [7:0] ADDR_LENGTH = 8'h03;
  localparam bit [7:0] ADDR_COMMIT = 8'h04;
  localparam bit [7:0] ADDR_SCALE_QPSK = 8'h10;
  localparam bit [7:0] ADDR_SCALE_16QAM = 8'h11;
  localparam bit [7:0] ADDR_MIN_QPSK = 8'h12;
  localparam bit [7:0] ADDR_MAX_QPSK = 8'h13;
  localparam bit [7:0] ADDR_MIN_16QAM = 8'h14;
  localparam bit [7:0] ADDR_MAX_16QAM = 8'h15;
  localparam bit [7:0] ADDR_CLIP_HIGH_QPSK = 8'h16;
  localparam bit [7:0] ADDR_CLIP_LOW_QPSK = 8'h17;
  localparam bit [7:0] ADDR_CLIP_HIGH_16QAM = 8'h18;
  localparam bit [7:0] ADDR_CLIP_LOW_16QAM = 8'h19;
  localparam bit [7:0] ADDR_TRIM_STEP = 8'h1A;
  localparam bit [7:0] ADDR_TRIM_ENABLE = 8'h1B;

  typedef enum int {
    PLACE_ANY,
    PLACE_INSIDE,
    PLACE_EDGE
  } placement_t;

  typedef enum int {
    LABEL_RANDOM,
    LABEL_ZERO,
    LABEL_ONE,
    LABEL_ALT5,
    LABEL_ALTA,
    LABEL_TOGGLE,
    LABEL_BYTE,
    LABEL_SPARSE
  } label_t;

  typedef struct packed {
    bit [6:0] qi_0;
    bit [6:0] qi_m1;
    bit [6:0] iq_0;
    bit [6:0] iq_m1;
    bit [6:0] qq_0;
    bit [6:0] qq_m1;
    bit [6:0] ii_0;
    bit [6:0] ii_m1;
  } pol_taps_t;

  localparam int TAP_II_M1 = 0;
  localparam int TAP_II_0 = 1;
  localparam int TAP_QQ_M1 = 2;
  localparam int TAP_QQ_0 = 3;
  localparam int TAP_IQ_M1 = 4;
  localparam int TAP_IQ_0 = 5;
  localparam int TAP_QI_M1 = 6;
  localparam int TAP_QI_0 = 7;

  class txs_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {seed, ~seed};
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next64());
    endfunction

    function bit [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned n);
      bit [63:0] value;
      value = next64();
      return (n == 0) ? 0 : int'(value[63:32] % n);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] bits256();
      return {next64(), next64(), next64(), next64()};
    endfunction
  endclass

  function automatic bit [55:0] pol_taps(int ii_m1, int ii_0, int qq_m1, int qq_0, int iq_m1, int iq_0,
                                        int qi_m1, int qi_0);
    pol_taps_t t;
    t.ii_m1 = ii_m1[6:0];
    t.ii_0 = ii_0[6:0];
    t.qq_m1 = qq_m1[6:0];
    t.qq_0 = qq_0[6:0];
    t.iq_m1 = iq_m1[6:0];
    t.iq_0 = iq_0[6:0];
    t.qi_m1 = qi_m1[6:0];
    t.qi_0 = qi_0[6:0];
    return t;
  endfunction

  function automatic int tap_value(bit [111:0] set, int pol, int index);
    bit [6:0] raw;
    raw = set[56 * pol + 7 * index +: 7];
    return int'($signed(raw));
  endfunction

  function automatic string rail_name(int rail);
    case (rail)
      0: return "XI";
      1: return "XQ";
      2: return "YI";
      default: return "YQ";
    endcase
  endfunction

endpackage
