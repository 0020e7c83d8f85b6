module txs_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import txs_pkg::*;

  typedef enum int {
    TAPS_IDENTITY,
    TAPS_MODERATE,
    TAPS_EMPHASIS,
    TAPS_MIX,
    TAPS_SYMMETRIC
  } tap_style_t;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [51:0] scan_in;
  wire [51:0] scan_out;
  wire enc_valid;
  wire enc_type;
  wire [255:0] enc_data;
  wire fmt_req_valid;
  wire fmt_req_format;
  wire smp_valid;
  wire smp_frame;
  wire [1023:0] smp_data;
  wire exp_fmt_req_valid;
  wire exp_fmt_req_format;
  wire exp_smp_valid;
  wire exp_smp_frame;
  wire [1023:0] exp_smp_data;

  txs_shaper dut (
    .clk(clk),
    .rst_n(rst_n),
    .enc_valid(enc_valid),
    .enc_type(enc_type),
    .enc_data(enc_data),
    .fmt_req_valid(fmt_req_valid),
    .fmt_req_format(fmt_req_format),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .smp_data(smp_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  txs_model model (
    .clk(clk),
    .rst_n(rst_n),
    .enc_valid(enc_valid),
    .enc_type(enc_type),
    .enc_data(enc_data),
    .fmt_req_valid(exp_fmt_req_valid),
    .fmt_req_format(exp_fmt_req_format),
    .smp_valid(exp_smp_valid),
    .smp_frame(exp_smp_frame),
    .smp_data(exp_smp_data)
  );

  txs_encoder encoder (
    .clk(clk),
    .fmt_req_valid(fmt_req_valid),
    .fmt_req_format(fmt_req_format),
    .enc_valid(enc_valid),
    .enc_type(enc_type),
    .enc_data(enc_data)
  );

  real period_ns;
  string test;
  int seed;
  txs_random rng;
  int mismatches;
  int failures;
  int cycle_limit;
  int latency_low;
  int latency_high;
  int latency_words;
  bit latency_reported;
  int accepted_edges[$];
  bit measuring;
  int window_cycles;
  int window_words;
  bit finished;

  // plan items reached
  int inside_writes;
  int edge_writes;
  int same_edge_commits;
  int gap_commits;

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mismatches = 0;
    failures = 0;
    latency_low = 1 << 30;
    latency_high = -1;
    latency_words = 0;
    latency_reported = 0;
    measuring = 0;
    window_cycles = 0;
    window_words = 0;
    finished = 0;
    inside_writes = 0;
    edge_writes = 0;
    same_edge_commits = 0;
    gap_commits = 0;
    cycle_limit = 12000;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    encoder.drive_delay_ns = period_ns / 4.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    @(negedge clk);
    encoder.seed(seed * 7919 + 17);
    $display("run %s seed %0d period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload": test_workload();
      "random": test_random();
      "formats": test_formats();
      "reset": test_reset();
      "commit": test_commit();
      "length": test_length();
      "clip": test_clip();
      "config": test_config();
      "symmetry": test_symmetry();
      "errors": test_errors();
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
  end

  // checking

  function automatic void fail(string what);
    failures++;
    $display("CHECK FAILED edge %0d: %s", model.edge_count, what);
  endfunction

  function automatic void verdict();
    if (finished)
      return;
    finished = 1;
    if (mismatches == 0 && failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches, %0d failed checks", mismatches, failures);
    $finish;
  endfunction

  function automatic void mismatch(int k, string signal, longint expected, longint seen, string detail);
    if (finished)
      return;
    mismatches++;
    $display("MISMATCH set at edge %0d: %s expected %0d seen %0d%s", k, signal, expected, seen, detail);
    if (mismatches >= 12)
      verdict();
  endfunction

  function automatic void compare(int k);
    int first_symbol;
    int first_rail;
    int rails;
    byte expected_rail;
    byte seen_rail;
    string detail;
    if (fmt_req_valid !== exp_fmt_req_valid)
      mismatch(k, "fmt_req_valid", exp_fmt_req_valid, fmt_req_valid, "");
    if (fmt_req_format !== exp_fmt_req_format)
      mismatch(k, "fmt_req_format", exp_fmt_req_format, fmt_req_format, "");
    if (smp_valid !== exp_smp_valid)
      mismatch(k, "smp_valid", exp_smp_valid, smp_valid, "");
    if (smp_frame !== exp_smp_frame)
      mismatch(k, "smp_frame", exp_smp_frame, smp_frame, "");
    if (smp_data !== exp_smp_data) begin
      rails = 0;
      first_symbol = -1;
      first_rail = 0;
      for (int i = 0; i < 128; i++) begin
        if (smp_data[8 * i +: 8] !== exp_smp_data[8 * i +: 8]) begin
          rails++;
          if (first_symbol < 0) begin
            first_symbol = i / 4;
            first_rail = i % 4;
          end
        end
      end
      expected_rail = exp_smp_data[32 * first_symbol + 8 * first_rail +: 8];
      seen_rail = smp_data[32 * first_symbol + 8 * first_rail +: 8];
      if (exp_smp_valid)
        detail = $sformatf(" (word sampled at edge %0d, slot %0d, %s, %0d rails differ)", model.out_edge,
                            model.out_slot, model.out_format ? "16QAM" : "QPSK", rails);
      else
        detail = $sformatf(" (no word, %0d rails differ)", rails);
      mismatch(k, $sformatf("smp_data symbol %0d %s", first_symbol, rail_name(first_rail)),
               expected_rail, seen_rail, detail);
    end
  endfunction

  function automatic void check_cycle();
    int k;
    int t;
    int latency;
    k = model.edge_count;
    if (model.in_reset)
      accepted_edges.delete();
    if (model.accepted_data)
      accepted_edges.push_back(k);
    if (smp_valid === 1'b1 && !model.in_reset) begin
      if (accepted_edges.size() == 0) begin
        if (model.judge)
          fail("sample word with no accepted data word before it");
      end else begin
        t = accepted_edges.pop_front();
        latency = k + 1 - t;
        if (model.judge) begin
          latency_words++;
          if (latency != LATENCY && !latency_reported) begin
            latency_reported = 1;
            fail($sformatf("latency %0d cycles for the word sampled at edge %0d", latency, t));
          end
          if (latency < latency_low)
            latency_low = latency;
          if (latency > latency_high)
            latency_high = latency;
        end
      end
    end
    if (model.judge)
      compare(k);
    if (measuring) begin
      window_cycles++;
      if (smp_valid === 1'b1)
        window_words++;
    end
    if (k > cycle_limit) begin
      fail("watchdog");
      verdict();
    end
  endfunction

  always @(negedge clk)
    if (!finished)
      check_cycle();

  // link words

  function automatic bit [31:0] random32();
    bit [63:0] value;
    value = rng.next64();
    return value[31:0];
  endfunction

  function automatic bit [255:0] register_word(bit [7:0] address, bit [31:0] data);
    bit [255:0] word;
    word = rng.bits256();
    word[0] = 1'b0;
    word[15:8] = address;
    word[63:32] = data;
    return word;
  endfunction

  function automatic bit [255:0] tap_word(int slot, bit [111:0] set);
    bit [255:0] word;
    word = rng.bits256();
    word[0] = 1'b1;
    word[13:8] = slot[5:0];
    word[143:32] = set;
    return word;
  endfunction

  function automatic void write(bit [7:0] address, bit [31:0] data, placement_t placement = PLACE_ANY);
    encoder.push(1'b1, register_word(address, data), placement);
  endfunction

  function automatic void write_taps(int slot, bit [111:0] set, placement_t placement = PLACE_ANY);
    encoder.push(1'b1, tap_word(slot, set), placement);
  endfunction

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic flush(int limit = 3000);
    int waited;
    waited = 0;
    while (encoder.inserts.size() != 0 || encoder.urgent_full) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("configuration words not sent");
        encoder.inserts.delete();
        return;
      end
    end
  endtask

  task automatic send_now(bit kind, bit [255:0] data);
    encoder.push_urgent(kind, data);
    @(negedge clk);
    if (kind && !model.accepted_config)
      fail("configuration word not taken in its cycle");
  endtask

  task automatic write_now(bit [7:0] address, bit [31:0] data);
    send_now(1'b1, register_word(address, data));
  endtask

  // trim thresholds, limits, step and enable stay clear of a trim edge
  task automatic write_control(bit [7:0] address, bit [31:0] data);
    while (model.trim_edge(model.edge_count + 2))
      @(negedge clk);
    write_now(address, data);
  endtask

  task automatic commit();
    flush();
    write_now(ADDR_COMMIT, random32());
  endtask

  task automatic set_frames(bit [63:0] pattern, int length);
    write(ADDR_PATTERN_LO, pattern[31:0]);
    write(ADDR_PATTERN_HI, pattern[63:32]);
    write(ADDR_LENGTH, length);
    commit();
  endtask

  task automatic wait_frames(int n);
    int target;
    int waited;
    target = model.frames_started + n;
    waited = 0;
    while (model.frames_started < target) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        fail("frames not started");
        return;
      end
    end
  endtask

  task automatic wait_slot(int s);
    int waited;
    waited = 0;
    while (!(model.issued && model.issued_slot == s)) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("slot %0d not requested", s));
        return;
      end
    end
  endtask

  task automatic stop_and_drain();
    int waited;
    flush();
    write_now(ADDR_RUN, 0);
    waited = 0;
    while (!(model.quiet() && encoder.idle())) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        fail("traffic did not drain");
        break;
      end
    end
    cycles(16);
  endtask

  task automatic traffic(int n, int churn_percent);
    repeat (n) begin
      @(negedge clk);
      if (rng.chance(churn_percent))
        churn();
    end
  endtask

  // tap sets

  function automatic bit [55:0] random_pol(int main_low, int main_high, int side, int cross_span);
    return pol_taps(rng.range(-side, side), rng.range(main_low, main_high), rng.range(-side, side),
                    rng.range(main_low, main_high), rng.range(-cross_span, cross_span),
                    rng.range(-cross_span, cross_span), rng.range(-cross_span, cross_span),
                    rng.range(-cross_span, cross_span));
  endfunction

  function automatic bit [55:0] emphasis_pol();
    int main;
    main = rng.range(26, 34);
    return pol_taps(-rng.range(4, 10), main, -rng.range(4, 10), main, rng.range(-2, 2), rng.range(-3, 3),
                    rng.range(-2, 2), rng.range(-3, 3));
  endfunction

  function automatic bit [111:0] make_taps(tap_style_t style);
    int pick;
    case (style)
      TAPS_IDENTITY: return {2{pol_taps(0, 16, 0, 16, 0, 0, 0, 0)}};
      TAPS_MODERATE: return {random_pol(10, 22, 4, 3), random_pol(10, 22, 4, 3)};
      TAPS_EMPHASIS: return {emphasis_pol(), emphasis_pol()};
      TAPS_SYMMETRIC: begin
        pick = rng.range(8, 24);
        return {pol_taps(-4, pick, 3, -pick, 2, -2, -2, 2), pol_taps(0, -16, 0, 16, 0, 0, 0, 0)};
      end
      default: begin
        pick = rng.below(10);
        if (pick < 5)
          return {random_pol(10, 22, 4, 3), random_pol(10, 22, 4, 3)};
        if (pick < 8)
          return {emphasis_pol(), emphasis_pol()};
        return {random_pol(-64, 63, 64, 64), random_pol(-64, 63, 64, 64)};
      end
    endcase
  endfunction

  function automatic void load_taps(tap_style_t style);
    for (int s = 0; s < 64; s++)
      write_taps(s, make_taps(style));
  endfunction

  function automatic bit [63:0] random_pattern();
    return rng.next64();
  endfunction

  // random configuration words in traffic
  function automatic placement_t random_placement();
    int pick;
    pick = rng.below(3);
    if (pick == 1)
      return PLACE_INSIDE;
    if (pick == 2)
      return PLACE_EDGE;
    return PLACE_ANY;
  endfunction

  function automatic bit [7:0] unlisted_address();
    bit [7:0] aliases[8];
    bit [7:0] address;
    aliases = '{8'h20, 8'h24, 8'h40, 8'h80, 8'h90, 8'h30, 8'hA1, 8'h3B};
    if (rng.chance(50))
      return aliases[rng.below(8)];
    do
      address = 8'(random32());
    while (address <= 8'h04 || (address >= 8'h10 && address <= 8'h1B));
    return address;
  endfunction

  function automatic void churn();
    placement_t placement;
    placement = random_placement();
    case (rng.below(10))
      0, 1: write(ADDR_SCALE_QPSK, rng.range(120, 255), placement);
      2: write(ADDR_SCALE_16QAM, rng.range(30, 120), placement);
      3, 4: write_taps(rng.below(64), make_taps(TAPS_MIX), placement);
      5: write(unlisted_address(), random32(), placement);
      6: write(rng.chance(50) ? ADDR_PATTERN_LO : ADDR_PATTERN_HI, random32(), placement);
      7: write(ADDR_RUN, 1, placement);
      8: write(ADDR_LENGTH, rng.range(0, 127), placement);
      default: begin
        if (model.head_slot() >= 0)
          write_taps(model.head_slot(), make_taps(TAPS_MIX), PLACE_INSIDE);
      end
    endcase
  endfunction

  // reset and start

  task automatic start_up(int trip);
    encoder.round_trip = trip;
    rst_n = 1'b0;
    cycles(4);
    encoder.listening = 1;
    cycles(16);
    rst_n = 1'b1;
    cycles(3);
  endtask

  // rst_n is sampled 0 at length edges; returns just after edge R+3
  task automatic reset_shaper(int length, bit run_at_release);
    int released;
    flush();
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    released = model.edge_count + 1;
    cycles(3);
    if (run_at_release) begin
      write_now(ADDR_RUN, 1);
      if (model.release_edge != released + 3 || model.edge_count != released + 3)
        fail($sformatf("RUN write sampled at edge %0d, release at %0d", model.edge_count, model.release_edge));
    end else begin
      cycles(1);
    end
  endtask

  task automatic finish_run();
    stop_and_drain();
    if (model.bench_errors != 0)
      fail("model saw stimulus outside the interface");
    $display("words %0d checked, %0d accepted, %0d dropped, %0d clipped; %0d frames; trims %0d lowered, %0d raised; link %0d data, %0d configuration; longest round trip %0d",
             latency_words, model.words_accepted, model.words_dropped, model.clipped_words, model.frames_started,
             model.trims_lowered, model.trims_raised, encoder.data_words, encoder.config_words,
             encoder.longest_round_trip);
    if (latency_words == 0) begin
      fail("no data word was checked");
    end else begin
      if (latency_low != latency_high)
        fail($sformatf("latency from %0d to %0d cycles", latency_low, latency_high));
      $display("FIGURE latency_cycles %0d", latency_high);
    end
    $display("FIGURE cycles %0d", model.edge_count);
    verdict();
  endtask

  function automatic void expect_reached(bit reached, string what);
    if (!reached)
      fail($sformatf("plan item not reached: %s", what));
  endfunction

  // runs

  task automatic test_workload();
    int lengths[4];
    cycle_limit = 6000;
    lengths = '{13, 64, 21, 8};
    start_up(ROUND_TRIP_MAX);
    load_taps(TAPS_MIX);
    write(ADDR_TRIM_STEP, rng.range(2, 12));
    write(ADDR_CLIP_HIGH_QPSK, rng.range(20, 200));
    write(ADDR_CLIP_LOW_QPSK, rng.range(0, 8));
    write(ADDR_CLIP_HIGH_16QAM, rng.range(20, 200));
    write(ADDR_CLIP_LOW_16QAM, rng.range(0, 8));
    write(ADDR_TRIM_ENABLE, 1);
    set_frames(random_pattern(), 8);
    write(ADDR_RUN, 1);
    flush();
    foreach (lengths[i]) begin
      traffic(450, 3);
      write(ADDR_PATTERN_LO, random32());
      write(ADDR_PATTERN_HI, random32());
      write(ADDR_LENGTH, lengths[i]);
      commit();
    end
    flush();
    cycles(200);
    measuring = 1;
    cycles(1000);
    measuring = 0;
    $display("FIGURE symbols_per_cycle %0.2f", 32.0 * window_words / window_cycles);
    if (window_words != window_cycles)
      fail($sformatf("%0d sample words in %0d steady cycles", window_words, window_cycles));
    finish_run();
  endtask

  task automatic test_random();
    cycle_limit = 6000;
    start_up(rng.range(1, ROUND_TRIP_MAX));
    load_taps(TAPS_MIX);
    write(ADDR_TRIM_STEP, rng.range(1, 40));
    write(ADDR_CLIP_HIGH_QPSK, rng.range(0, 100));
    write(ADDR_CLIP_LOW_QPSK, rng.range(0, 60));
    write(ADDR_CLIP_HIGH_16QAM, rng.range(0, 100));
    write(ADDR_CLIP_LOW_16QAM, rng.range(0, 60));
    write(ADDR_MIN_QPSK, rng.range(0, 150));
    write(ADDR_MAX_QPSK, rng.range(150, 255));
    write(ADDR_MIN_16QAM, rng.range(0, 40));
    write(ADDR_MAX_16QAM, rng.range(40, 255));
    write(ADDR_TRIM_ENABLE, 1);
    set_frames(random_pattern(), rng.range(8, 24));
    write(ADDR_RUN, 1);
    flush();
    repeat (6) begin
      encoder.label_mode = rng.chance(70) ? LABEL_RANDOM : label_t'(rng.range(1, 7));
      encoder.gap_percent = rng.chance(30) ? rng.range(1, 20) : 0;
      traffic(rng.range(250, 450), 6);
      encoder.gap_percent = 0;
      case (rng.below(3))
        0: begin
          write(ADDR_PATTERN_LO, random32());
          write(ADDR_PATTERN_HI, random32());
          write(ADDR_LENGTH, rng.range(0, 127));
          commit();
        end
        1: begin
          stop_and_drain();
          encoder.round_trip = rng.range(1, ROUND_TRIP_MAX);
          write(ADDR_PATTERN_LO, random32());
          write(ADDR_LENGTH, rng.range(8, 40));
          write(ADDR_COMMIT, 0);
          write(ADDR_RUN, 1);
        end
        default: begin
          write_control(ADDR_TRIM_STEP, rng.range(1, 255));
          write_control(ADDR_CLIP_HIGH_QPSK, rng.range(0, 100));
          write_control(ADDR_CLIP_LOW_16QAM, rng.range(0, 100));
        end
      endcase
    end
    finish_run();
  endtask

  task automatic test_formats();
    bit [63:0] patterns[6];
    int lengths[6];
    cycle_limit = 5000;
    patterns = '{64'h0, '1, 64'h5555_5555_5555_5555, 64'hAAAA_AAAA_AAAA_AAAA, 64'h0, '1};
    lengths = '{8, 64, 8, 64, 64, 8};
    start_up(rng.range(4, ROUND_TRIP_MAX));
    load_taps(TAPS_MODERATE);
    write(ADDR_SCALE_QPSK, rng.range(150, 251));
    write(ADDR_SCALE_16QAM, rng.range(50, 82));
    foreach (patterns[i]) begin
      write(ADDR_PATTERN_LO, patterns[i][31:0]);
      write(ADDR_PATTERN_HI, patterns[i][63:32]);
      write(ADDR_LENGTH, lengths[i]);
      commit();
      if (i == 0)
        write(ADDR_RUN, 1);
      flush();
      wait_frames(lengths[i] == 8 ? 4 : 2);
    end
    finish_run();
  endtask

  task automatic test_reset();
    int length;
    cycle_limit = 5000;
    start_up(ROUND_TRIP_MAX);
    load_taps(TAPS_MIX);
    set_frames(random_pattern(), rng.range(8, 16));
    write(ADDR_RUN, 1);
    flush();

    // mid-traffic at a random point
    traffic(rng.range(150, 400), 0);
    reset_shaper(16, 1);
    write(ADDR_PATTERN_LO, random32());
    write(ADDR_PATTERN_HI, random32());
    write(ADDR_LENGTH, rng.range(8, 20));
    write(ADDR_COMMIT, 0);
    write(ADDR_SCALE_QPSK, rng.range(150, 255));
    flush();
    wait_frames(3);
    traffic(rng.range(50, 150), 0);

    // twenty requests owed, then configuration words through the hold-off
    stop_and_drain();
    write_now(ADDR_RUN, 1);
    while (model.outstanding() < FIFO_DEPTH)
      @(negedge clk);
    reset_shaper(16, 1);
    repeat (20)
      write_taps(rng.below(64), make_taps(TAPS_MIX));
    flush();
    cycles(rng.range(2, 12));
    write_now(ADDR_PATTERN_LO, random32());
    write_now(ADDR_LENGTH, rng.range(8, 12));
    write_now(ADDR_COMMIT, 0);
    while (!encoder.idle())
      @(negedge clk);
    cycles(rng.range(20, 38));
    send_now(1'b1, tap_word(rng.below(64), make_taps(TAPS_MIX)));
    cycles(rng.range(30, 38));
    write_now(ADDR_SCALE_16QAM, rng.range(40, 82));
    expect_reached(model.outstanding() == 0 && model.holdoff > 0, "hold-off held through configuration words");
    wait_frames(3);

    // longer reset inside a slot, round trip changed
    traffic(rng.range(20, 80), 0);
    encoder.round_trip = rng.range(1, ROUND_TRIP_MAX);
    while (!model.head_inside())
      @(negedge clk);
    length = rng.range(16, 30);
    reset_shaper(length, 1);
    wait_frames(4);
    expect_reached(encoder.longest_round_trip <= ROUND_TRIP_MAX, "encoder within the round trip bound");
    finish_run();
  endtask

  task automatic test_commit();
    bit [63:0] next_pattern;
    cycle_limit = 5000;
    start_up(rng.range(4, ROUND_TRIP_MAX));
    load_taps(TAPS_MODERATE);
    set_frames(random_pattern(), 8);
    write(ADDR_RUN, 1);
    flush();
    wait_frames(2);

    // halves and length on either side of a wrap, committed after it
    write_now(ADDR_PATTERN_LO, random32());
    wait_slot(0);
    write_now(ADDR_PATTERN_HI, random32());
    write_now(ADDR_LENGTH, 12);
    wait_frames(2);
    commit();
    wait_frames(2);

    // length on one side, halves on the other, with no commit
    write_now(ADDR_LENGTH, 9);
    wait_slot(0);
    write_now(ADDR_PATTERN_LO, random32());
    write_now(ADDR_PATTERN_HI, random32());
    wait_frames(2);

    // a commit, then new shadow values before the wrap
    write_now(ADDR_PATTERN_LO, random32());
    write_now(ADDR_LENGTH, 16);
    commit();
    write_now(ADDR_PATTERN_LO, random32());
    write_now(ADDR_PATTERN_HI, random32());
    write_now(ADDR_LENGTH, 10);
    wait_frames(3);

    // two commits before one wrap: the later set wins
    wait_slot(1);
    write_now(ADDR_LENGTH, 11);
    write_now(ADDR_COMMIT, 0);
    write_now(ADDR_PATTERN_HI, random32());
    write_now(ADDR_LENGTH, 14);
    write_now(ADDR_COMMIT, 0);
    wait_frames(3);

    // a commit at the edge of the pending copy
    repeat (3) begin
      next_pattern = random_pattern();
      write_now(ADDR_PATTERN_LO, next_pattern[31:0]);
      write_now(ADDR_PATTERN_HI, next_pattern[63:32]);
      write_now(ADDR_LENGTH, rng.range(8, 12));
      for (int waited = 0; waited < 400 && !model.commit_meets_copy(); waited++)
        @(negedge clk);
      if (model.commit_meets_copy()) begin
        write_now(ADDR_COMMIT, 0);
        same_edge_commits++;
      end
      wait_frames(2);
    end
    expect_reached(same_edge_commits > 0, "commit at the edge of the pending copy");

    // a commit between a wrap's last-slot request and its slot-0 request
    repeat (2) begin
      write_now(ADDR_LENGTH, rng.range(8, 12));
      write_now(ADDR_PATTERN_LO, random32());
      for (int waited = 0; waited < 400 && !model.commit_in_gap(); waited++)
        @(negedge clk);
      if (model.commit_in_gap()) begin
        write_now(ADDR_COMMIT, 0);
        gap_commits++;
      end
      wait_frames(2);
    end
    expect_reached(gap_commits > 0, "commit between a wrap and its slot-0 request");

    // a commit at the edge of a start from idle
    stop_and_drain();
    write_now(ADDR_PATTERN_LO, random32());
    write_now(ADDR_LENGTH, 8);
    write_now(ADDR_COMMIT, 0);
    write_now(ADDR_PATTERN_LO, random32());
    write_now(ADDR_PATTERN_HI, random32());
    write_now(ADDR_LENGTH, 13);
    write_now(ADDR_RUN, 1);
    write_now(ADDR_COMMIT, 0);
    @(negedge clk);
    expect_reached(model.issued && model.issued_slot == 0, "commit at the edge of a start");
    wait_frames(3);
    finish_run();
  endtask

  task automatic test_length();
    cycle_limit = 6000;
    start_up(ROUND_TRIP_MAX);
    for (int s = 0; s < 64; s++)
      write_taps(s, make_taps(s % 4 == 3 ? TAPS_MODERATE : TAPS_EMPHASIS));
    write(ADDR_SCALE_QPSK, 251);
    write(ADDR_SCALE_16QAM, 82);
    write(ADDR_TRIM_STEP, rng.range(6, 12));
    write(ADDR_CLIP_HIGH_QPSK, rng.range(30, 60));
    write(ADDR_CLIP_LOW_QPSK, rng.range(4, 12));
    write(ADDR_CLIP_HIGH_16QAM, rng.range(30, 60));
    write(ADDR_CLIP_LOW_16QAM, rng.range(4, 12));
    write(ADDR_TRIM_ENABLE, 1);
    set_frames(random_pattern(), 8);
    write(ADDR_RUN, 1);
    flush();
    wait_frames(10);

    // 8 to 64 with frames of 8 still owed, then back
    expect_reached(model.outstanding() > 8, "frames of 8 in the queue at the length change");
    write(ADDR_LENGTH, 64);
    commit();
    wait_frames(3);
    write(ADDR_PATTERN_LO, random32());
    write(ADDR_LENGTH, 8);
    commit();
    wait_frames(8);
    write(ADDR_LENGTH, 13);
    commit();
    wait_frames(4);
    write_control(ADDR_CLIP_LOW_QPSK, 4000);
    write_control(ADDR_CLIP_LOW_16QAM, 4000);
    write_control(ADDR_CLIP_HIGH_QPSK, 5000);
    write_control(ADDR_CLIP_HIGH_16QAM, 5000);
    wait_frames(4);

    // one format alone: the absent format keeps its scale
    write_now(ADDR_SCALE_16QAM, 40);
    write_now(ADDR_SCALE_QPSK, 120);
    set_frames(64'h0, 8);
    wait_frames(4);
    set_frames('1, 8);
    wait_frames(4);
    set_frames(64'h0, 10);
    wait_frames(3);
    set_frames(random_pattern(), 9);
    wait_frames(2);
    write_control(ADDR_TRIM_ENABLE, 0);
    wait_frames(2);
    expect_reached(model.trims_lowered > 0 && model.trims_raised > 0, "trims in both directions");
    finish_run();
  endtask

  task automatic test_clip();
    cycle_limit = 5000;
    start_up(rng.range(8, ROUND_TRIP_MAX));
    for (int s = 0; s < 64; s++)
      write_taps(s, make_taps(TAPS_EMPHASIS));
    write(ADDR_SCALE_QPSK, 255);
    write(ADDR_SCALE_16QAM, 200);
    write(ADDR_MAX_QPSK, 255);
    write(ADDR_MAX_16QAM, 255);
    write(ADDR_MIN_QPSK, 40);
    write(ADDR_MIN_16QAM, 9);
    set_frames(64'hF0F0_F0F0_F0F0_F0F0, 8);
    write(ADDR_RUN, 1);
    flush();

    // ceilings, strongest labels
    encoder.label_mode = LABEL_ZERO;
    wait_frames(1);
    encoder.label_mode = LABEL_TOGGLE;
    wait_frames(1);
    encoder.label_mode = LABEL_RANDOM;
    wait_frames(1);

    // any clip lowers by a step larger than the scale
    write_control(ADDR_TRIM_STEP, 255);
    write_control(ADDR_CLIP_HIGH_QPSK, 0);
    write_control(ADDR_CLIP_HIGH_16QAM, 0);
    write_control(ADDR_TRIM_ENABLE, 1);
    wait_frames(4);

    // always raise, again past the limit
    write_control(ADDR_CLIP_HIGH_QPSK, 32767);
    write_control(ADDR_CLIP_HIGH_16QAM, 32767);
    write_control(ADDR_CLIP_LOW_QPSK, 32767);
    write_control(ADDR_CLIP_LOW_16QAM, 32767);
    wait_frames(4);

    // limits above the ceilings and crossed
    write_control(ADDR_TRIM_STEP, 7);
    write_control(ADDR_MIN_QPSK, 255);
    write_control(ADDR_MIN_16QAM, 255);
    write_control(ADDR_CLIP_LOW_QPSK, 0);
    write_control(ADDR_CLIP_LOW_16QAM, 0);
    write_control(ADDR_CLIP_HIGH_QPSK, 0);
    write_control(ADDR_CLIP_HIGH_16QAM, 0);
    wait_frames(3);
    write_control(ADDR_MIN_QPSK, 0);
    write_control(ADDR_MIN_16QAM, 0);
    write_control(ADDR_MAX_QPSK, 100);
    write_control(ADDR_MAX_16QAM, 30);
    write_control(ADDR_CLIP_LOW_QPSK, 32767);
    write_control(ADDR_CLIP_LOW_16QAM, 32767);
    write_control(ADDR_CLIP_HIGH_QPSK, 32767);
    write_control(ADDR_CLIP_HIGH_16QAM, 32767);
    wait_frames(3);
    write_now(ADDR_SCALE_QPSK, 252);
    write_now(ADDR_SCALE_16QAM, 83);
    write_control(ADDR_TRIM_ENABLE, 0);
    wait_frames(3);
    expect_reached(model.trims_lowered > 0 && model.trims_raised > 0, "trims to both limits");
    finish_run();
  endtask

  task automatic test_config();
    int n;
    int pick;
    cycle_limit = 5000;
    start_up(rng.range(6, ROUND_TRIP_MAX));
    load_taps(TAPS_MIX);
    set_frames(random_pattern(), 21);
    write(ADDR_RUN, 1);
    flush();
    repeat (150) begin
      cycles(rng.range(6, 18));
      pick = rng.below(8);
      n = rng.range(1, 3);
      case (pick)
        0, 1: begin
          while (!model.head_inside())
            @(negedge clk);
          write_taps(model.head_slot(), make_taps(TAPS_MIX), PLACE_INSIDE);
          if (n > 1)
            write(ADDR_SCALE_QPSK, rng.range(100, 255), PLACE_INSIDE);
          if (n > 2)
            write_taps(rng.below(64), make_taps(TAPS_MIX), PLACE_INSIDE);
          inside_writes++;
        end
        2: begin
          repeat (n)
            write(rng.chance(50) ? ADDR_SCALE_QPSK : ADDR_SCALE_16QAM, rng.range(20, 255), PLACE_INSIDE);
          inside_writes++;
        end
        3, 4: begin
          repeat (n)
            write_taps(rng.below(64), make_taps(TAPS_MIX), PLACE_EDGE);
          edge_writes++;
        end
        5: begin
          repeat (n)
            write(unlisted_address(), random32(), rng.chance(50) ? PLACE_INSIDE : PLACE_EDGE);
        end
        6: encoder.pause_cycles = n;
        default: begin
          encoder.hold_second = 1;
          cycles(n);
          encoder.hold_second = 0;
        end
      endcase
      flush();
    end
    expect_reached(inside_writes > 10 && edge_writes > 10, "writes inside slots and at slot edges");
    finish_run();
  endtask

  task automatic test_symmetry();
    label_t modes[7];
    cycle_limit = 5000;
    modes = '{LABEL_ZERO, LABEL_ONE, LABEL_ALT5, LABEL_ALTA, LABEL_TOGGLE, LABEL_BYTE, LABEL_SPARSE};
    start_up(rng.range(2, ROUND_TRIP_MAX));
    for (int s = 0; s < 64; s++)
      write_taps(s, make_taps((s % 2) != 0 ? TAPS_SYMMETRIC : TAPS_IDENTITY));
    write(ADDR_SCALE_QPSK, 180);
    write(ADDR_SCALE_16QAM, 61);
    set_frames(64'h3333_3333_3333_3333, 8);
    write(ADDR_RUN, 1);
    flush();
    foreach (modes[i]) begin
      encoder.label_mode = modes[i];
      repeat (3) begin
        write_now(ADDR_SCALE_QPSK, rng.range(0, 251));
        write_now(ADDR_SCALE_16QAM, rng.range(0, 82));
        wait_frames(1);
      end
    end
    encoder.label_mode = LABEL_RANDOM;
    for (int s = 0; s <= 251; s += 9) begin
      write_now(ADDR_SCALE_QPSK, s);
      write_now(ADDR_SCALE_16QAM, s % 83);
      wait_frames(1);
    end
    finish_run();
  endtask

  task automatic test_errors();
    int lengths[6];
    cycle_limit = 7000;
    lengths = '{0, 7, 65, 127, 3, 100};
    start_up(rng.range(4, 16));
    load_taps(TAPS_MODERATE);
    set_frames(random_pattern(), 8);
    flush();

    // stray words with nothing outstanding, in and after the hold-off
    repeat (3) begin
      send_now(1'b0, rng.bits256());
      cycles(rng.range(1, 20));
    end
    while (model.holdoff != 0)
      @(negedge clk);
    send_now(1'b0, rng.bits256());
    send_now(1'b0, rng.bits256());
    cycles(3);
    send_now(1'b0, rng.bits256());
    expect_reached(model.words_dropped >= 6, "stray words dropped");

    // gaps of every length
    write_now(ADDR_RUN, 1);
    encoder.gap_percent = 25;
    wait_frames(8);
    encoder.gap_percent = 0;

    // RUN cleared mid-frame, restart with a pending commit
    set_frames(random_pattern(), 13);
    wait_frames(1);
    wait_slot(rng.range(2, 9));
    write_now(ADDR_RUN, 0);
    while (!model.quiet())
      @(negedge clk);
    cycles(rng.range(1, 30));
    send_now(1'b0, rng.bits256());
    write_now(ADDR_PATTERN_LO, random32());
    write_now(ADDR_PATTERN_HI, random32());
    write_now(ADDR_LENGTH, 10);
    write_now(ADDR_COMMIT, 0);
    cycles(rng.range(0, 5));
    write_now(ADDR_RUN, 1);
    wait_frames(2);

    // RUN cleared and set again inside one frame, and cleared at the last slot
    wait_slot(2);
    write_now(ADDR_RUN, 0);
    cycles(rng.range(0, 3));
    write_now(ADDR_RUN, 1);
    wait_frames(2);
    wait_slot(7);
    write_now(ADDR_RUN, 0);
    while (!model.quiet())
      @(negedge clk);
    write_now(ADDR_RUN, 1);
    wait_frames(1);

    // a word sampled at the edge of its request answers it
    stop_and_drain();
    encoder.round_trip = rng.range(2, 16);
    write_now(ADDR_RUN, 1);
    @(negedge clk);
    send_now(1'b0, rng.bits256());
    expect_reached(model.issued && model.accepted_data, "word sampled at the edge of its request");
    @(negedge clk);
    encoder.first_word_sent();
    wait_frames(2);

    // lengths out of range
    foreach (lengths[i]) begin
      write(ADDR_LENGTH, lengths[i]);
      commit();
      wait_frames(2);
    end

    // unlisted addresses and ignored bits
    repeat (40) begin
      write(unlisted_address(), rng.chance(50) ? 32'h0 : random32(), random_placement());
      cycles(rng.range(1, 8));
    end
    flush();
    wait_frames(2);
    finish_run();
  endtask

endmodule
