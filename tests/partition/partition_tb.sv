module partition_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import txs_pkg::*;

  localparam int OUTPUT_EDGES = 4;
  localparam int STRONG_SLOT = 63;
  localparam int EDGE_LIMIT = 20000;
  localparam int CUT_NONE = 0;
  localparam int CUT_PIN_LOW = 1;
  localparam int CUT_RELEASE = 2;

  logic clk;
  logic rst_n;
  logic win_valid;
  logic [119:0] win_data;
  logic tap_read;
  logic tap_write;
  logic [5:0] tap_addr;
  logic scan_en;
  logic [5:0] scan_in;
  wire [127:0] eq_data;
  wire [4:0] eq_clip;
  wire [5:0] scan_out;

  txs_preeq dut (
    .clk(clk),
    .rst_n(rst_n),
    .win_valid(win_valid),
    .win_data(win_data),
    .tap_read(tap_read),
    .tap_write(tap_write),
    .tap_addr(tap_addr),
    .eq_data(eq_data),
    .eq_clip(eq_clip),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns;
  string test;
  int seed;
  txs_random rng;
  int edge_count;
  int failures;
  int mismatches;
  bit finished;
  event checked;

  // partition state
  bit [111:0] store[64];
  bit known[64];
  bit [111:0] held;
  bit held_valid;
  int held_slot;
  bit [111:0] cut_set;
  int cut_kind;
  bit pin_low;
  int judge_from;
  bit [127:0] expected_data[int];
  int expected_clip[int];

  // plan items reached
  int clipped_words;
  int clean_words;
  int inside_same_slot_writes;
  int write_then_reads;
  int cut_reads;
  int long_resets;
  int edge_resets;
  int cleared_long[OUTPUT_EDGES];
  int cleared_edge[OUTPUT_EDGES];
  int dropped_words;
  int dropped_writes;
  int release_writes;
  int release_words;
  int reset_length;
  int last_write_slot;
  int last_write_edge;
  int reset_reads;
  int release_reads;
  int held_words_cut;
  int held_words_release;
  int rewritten_held_words;

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    win_valid = 1'b0;
    tap_read = 1'b0;
    tap_write = 1'b0;
    win_data = '0;
    tap_addr = '0;
    edge_count = 0;
    failures = 0;
    mismatches = 0;
    finished = 0;
    held_valid = 0;
    held_slot = 0;
    cut_kind = CUT_NONE;
    pin_low = 0;
    judge_from = -1;
    last_write_slot = -1;
    last_write_edge = -10;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test))
      test = "traffic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    $display("partition run %s seed %0d period %0.3f ns", test, seed, period_ns);
    case (test)
      "traffic": test_traffic();
      "reset": test_reset();
      "held": test_held();
      default: fail($sformatf("unknown test %s", test));
    endcase
    verdict();
  end

  // checking

  function automatic void fail(string what);
    failures++;
    $display("CHECK FAILED edge %0d: %s", edge_count, what);
  endfunction

  function automatic void verdict();
    if (finished)
      return;
    finished = 1;
    $display("edges %0d, words %0d clipped and %0d not, resets %0d of one edge and %0d long, words cleared %0d, dropped in reset %0d words and %0d tap writes",
             edge_count, clipped_words, clean_words, edge_resets, long_resets,
             cleared_edge.sum() + cleared_long.sum(), dropped_words, dropped_writes);
    if (mismatches == 0 && failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches, %0d failed checks", mismatches, failures);
    $finish;
  endfunction

  function automatic void mismatch(string signal, longint expected, longint seen, string detail);
    mismatches++;
    $display("MISMATCH set at edge %0d: %s expected %0d seen %0d%s", edge_count, signal, expected, seen, detail);
    if (mismatches >= 12)
      verdict();
  endfunction

  function automatic void expect_reached(bit reached, string what);
    if (!reached)
      fail($sformatf("plan item not reached: %s", what));
  endfunction

  function automatic int sample_at(bit [119:0] window, int position, int rail);
    bit [5:0] raw;
    raw = window[24 * position + 6 * rail +: 6];
    return int'($signed(raw));
  endfunction

  function automatic void equalize(bit [119:0] window, bit [111:0] set, output bit [127:0] data, output int clips);
    int main_rail;
    int cross_rail;
    int sum;
    int shifted;
    int value;
    data = '0;
    clips = 0;
    for (int symbol = 0; symbol < 4; symbol++) begin
      for (int pol = 0; pol < 2; pol++) begin
        for (int out = 0; out < 2; out++) begin
          main_rail = 2 * pol + out;
          cross_rail = 2 * pol + 1 - out;
          sum = tap_value(set, pol, 2 * out) * sample_at(window, symbol, main_rail)
              + tap_value(set, pol, 2 * out + 1) * sample_at(window, symbol + 1, main_rail)
              + tap_value(set, pol, 4 + 2 * out) * sample_at(window, symbol, cross_rail)
              + tap_value(set, pol, 5 + 2 * out) * sample_at(window, symbol + 1, cross_rail)
              + 4;
          shifted = sum >>> 3;
          if (shifted > 127 || shifted < -128)
            clips++;
          value = shifted > 127 ? 127 : (shifted < -128 ? -128 : shifted);
          data[32 * symbol + 8 * main_rail +: 8] = value[7:0];
        end
      end
    end
  endfunction

  // The reset is registered at the boundary, so it acts at the edge after the
  // one at which rst_n is sampled 0, and clears every word still in flight.
  // It clears the registered tap read and write with the valid bits, so a
  // word or tap write sampled while it acts is dropped. The held taps survive
  // it, and a tap read sampled with rst_n at 0 or while it acts leaves them.
  function automatic void sample();
    int k;
    bit acting;
    bit [127:0] data;
    int clips;
    bit [127:0] cut_data;
    int cut_clips;
    k = edge_count;
    acting = pin_low;
    pin_low = rst_n == 1'b0;
    if (acting) begin
      if (judge_from < 0)
        judge_from = k;
      if (tap_read) begin
        if (pin_low) begin
          reset_reads++;
        end else begin
          release_reads++;
          cut_set = store[tap_addr];
          cut_kind = CUT_RELEASE;
        end
      end
      if (win_valid) begin
        dropped_words++;
        if (!pin_low)
          release_words++;
      end
      if (tap_write) begin
        dropped_writes++;
        if (!pin_low)
          release_writes++;
      end
      for (int stage = 0; stage < OUTPUT_EDGES; stage++) begin
        if (expected_clip.exists(k + stage)) begin
          if (expected_clip[k + stage] > 0) begin
            if (reset_length == 1)
              cleared_edge[stage]++;
            else if (reset_length >= 16)
              cleared_long[stage]++;
          end
          expected_clip.delete(k + stage);
          expected_data.delete(k + stage);
        end
      end
      return;
    end
    if (tap_read && tap_write)
      fail("bench: tap read and tap write together");
    // A write sampled with rst_n at 0 before the reset acts is made; the
    // bench sends none.
    if (tap_write) begin
      if (pin_low)
        fail("bench: tap write at the edge before the reset acts");
      store[tap_addr] = win_data[111:0];
      known[tap_addr] = 1;
      last_write_slot = int'(tap_addr);
      last_write_edge = k;
    end
    if (tap_read) begin
      if (!known[tap_addr])
        fail($sformatf("bench: read of slot %0d, never written", tap_addr));
      if (last_write_edge == k - 1 && last_write_slot == int'(tap_addr))
        write_then_reads++;
      if (pin_low) begin
        cut_reads++;
        cut_set = store[tap_addr];
        cut_kind = CUT_PIN_LOW;
      end else begin
        held = store[tap_addr];
        held_valid = 1;
        held_slot = int'(tap_addr);
        cut_kind = CUT_NONE;
      end
    end
    if (win_valid) begin
      if (!held_valid)
        fail("bench: data word with no taps read for its slot");
      equalize(win_data, held, data, clips);
      expected_data[k + OUTPUT_EDGES] = data;
      expected_clip[k + OUTPUT_EDGES] = clips;

      // words after a cut read, and whether its set would show
      if (!tap_read && !pin_low && cut_kind != CUT_NONE) begin
        equalize(win_data, cut_set, cut_data, cut_clips);
        if (cut_data != data || cut_clips != clips) begin
          if (cut_kind == CUT_PIN_LOW)
            held_words_cut++;
          else
            held_words_release++;
        end
        if (held != store[held_slot])
          rewritten_held_words++;
      end

      if (clips > 0)
        clipped_words++;
      else
        clean_words++;
    end
  endfunction

  function automatic void check();
    int k;
    int clips;
    int symbol;
    int rail;
    bit [127:0] data;
    k = edge_count;
    if (k > EDGE_LIMIT) begin
      fail("watchdog");
      verdict();
    end
    if (judge_from < 0 || k < judge_from)
      return;
    if (!expected_clip.exists(k)) begin
      if (eq_clip !== 5'd0)
        mismatch("eq_clip", 0, eq_clip, " (no word)");
      return;
    end
    clips = expected_clip[k];
    data = expected_data[k];
    expected_clip.delete(k);
    expected_data.delete(k);
    if (eq_clip !== 5'(clips))
      mismatch("eq_clip", clips, eq_clip, "");
    if (eq_data !== data) begin
      for (int i = 0; i < 16; i++) begin
        if (eq_data[8 * i +: 8] !== data[8 * i +: 8]) begin
          symbol = i / 4;
          rail = i % 4;
          break;
        end
      end
      mismatch($sformatf("eq_data symbol %0d %s", symbol, rail_name(rail)),
               longint'($signed(data[32 * symbol + 8 * rail +: 8])),
               longint'($signed(eq_data[32 * symbol + 8 * rail +: 8])), "");
    end
  endfunction

  // Sampling and checking run in processes of their own. Verilator inlines
  // step at every call site, and would copy the model into each of them.
  always @(posedge clk) begin
    edge_count++;
    sample();
  end

  always @(negedge clk) begin
    check();
    -> checked;
  end

  task automatic step();
    @(posedge clk);
    @(checked);
  endtask

  // stimulus

  function automatic bit [119:0] random_window(bit clipping);
    bit [119:0] window;
    int value;
    for (int i = 0; i < 20; i++) begin
      if (clipping) begin
        value = rng.range(17, 31);
        if (rng.chance(50))
          value = -value;
      end else begin
        value = rng.range(-31, 31);
      end
      window[6 * i +: 6] = value[5:0];
    end
    return window;
  endfunction

  function automatic bit [111:0] random_set(int low, int high);
    bit [111:0] set;
    int value;
    for (int i = 0; i < 16; i++) begin
      value = rng.range(low, high);
      set[7 * i +: 7] = value[6:0];
    end
    return set;
  endfunction

  function automatic bit [111:0] make_set();
    case (rng.below(4))
      0: return {2{pol_taps(0, 16, 0, 16, 0, 0, 0, 0)}};
      1: return random_set(-6, 6);
      2: return random_set(-24, 24);
      default: return random_set(-64, 63);
    endcase
  endfunction

  function automatic void quiet_pins();
    bit [63:0] bits;
    bits = rng.next64();
    win_valid = 1'b0;
    tap_read = 1'b0;
    tap_write = 1'b0;
    tap_addr = bits[5:0];
    win_data = {bits[55:0], rng.next64()};
  endfunction

  task automatic idle(int n = 1);
    repeat (n) begin
      quiet_pins();
      step();
    end
  endtask

  task automatic write_taps(int slot, bit [111:0] set);
    bit [63:0] bits;
    quiet_pins();
    bits = rng.next64();
    tap_write = 1'b1;
    tap_addr = slot[5:0];
    win_data = {bits[7:0], set};
    step();
  endtask

  task automatic send_word(bit read, int slot, bit clipping);
    quiet_pins();
    win_valid = 1'b1;
    tap_read = read;
    if (read)
      tap_addr = slot[5:0];
    win_data = random_window(clipping);
    step();
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    idle(20);
    rst_n = 1'b1;
    idle(1);
    for (int slot = 0; slot < 64; slot++) begin
      write_taps(slot, slot == STRONG_SLOT ? {2{pol_taps(0, 63, 0, 63, 0, 0, 0, 0)}} : make_set());
      if (rng.chance(10))
        idle(1);
    end
  endtask

  // two words a slot, taps read with the first; the gap inside a slot may
  // carry a tap write, to the slot being answered among others
  task automatic traffic(int slots);
    int slot;
    int other;
    repeat (slots) begin
      slot = rng.below(STRONG_SLOT);
      send_word(1'b1, slot, 1'b0);
      case (rng.below(10))
        0, 1: idle(rng.range(1, 3));
        2: begin
          write_taps(slot, make_set());
          inside_same_slot_writes++;
        end
        3: write_taps(rng.below(STRONG_SLOT), make_set());
        default: ;
      endcase
      send_word(1'b0, slot, 1'b0);
      case (rng.below(8))
        0: idle(rng.range(1, 3));
        1: begin
          other = rng.below(STRONG_SLOT);
          write_taps(other, make_set());
          send_word(1'b1, other, 1'b0);
          send_word(1'b0, other, 1'b0);
        end
        default: ;
      endcase
    end
  endtask

  // Clipping words fill every stage when rst_n falls; rst_n is sampled 0 with
  // the last of them. The reset acts up to the edge at which rst_n is sampled
  // 1 again, and meets one tap write and some clipping words, all dropped.
  // The release edge carries the write or a word, since a command kept there
  // is the one that no later reset edge clears.
  function automatic void count_reset(int length);
    if (length == 1)
      edge_resets++;
    else if (length >= 16)
      long_resets++;
  endfunction

  task automatic reset_in_traffic(int length);
    int words;
    int write_at;
    int slot;
    bit [111:0] set;
    words = rng.chance(50) ? 5 : 4;
    for (int word = 0; word < words; word++) begin
      if (word == words - 1)
        rst_n = 1'b0;
      send_word(word % 2 == 0, STRONG_SLOT, 1'b1);
    end
    reset_length = length;

    // commands while the reset acts
    slot = rng.below(STRONG_SLOT);
    do
      set = make_set();
    while (set == store[slot]);
    write_at = rng.range(1, length);
    for (int at = 1; at <= length; at++) begin
      if (at == length)
        rst_n = 1'b1;
      if (at == write_at)
        write_taps(slot, set);
      else if (at == length || rng.chance(50))
        send_word(1'b0, STRONG_SLOT, 1'b1);
      else
        idle(1);
    end

    // first slot after release, on the set that the dropped write aimed at
    send_word(1'b1, slot, 1'b0);
    send_word(1'b0, slot, 1'b0);
    count_reset(length);
  endtask

  // One slot is read, and a reset cuts off a tap read of another slot,
  // sampled with rst_n at 0, at the release edge or both. The words after
  // release carry no tap read and must use the taps of the first slot, which
  // a tap write may have changed in the store since they were read.
  task automatic reset_after_read(int length, bit at_fall, bit at_release);
    int slot;
    int other;
    bit [111:0] set;
    slot = rng.below(STRONG_SLOT);
    send_word(1'b1, slot, 1'b0);
    if (rng.chance(50)) begin
      do
        set = make_set();
      while (set == store[slot]);
      write_taps(slot, set);
    end
    if (rng.chance(50))
      send_word(1'b0, slot, 1'b0);
    idle(rng.range(0, 2));
    do
      other = rng.below(STRONG_SLOT);
    while (other == slot || store[other] == held);
    reset_length = length;

    // reset with the cut reads
    rst_n = 1'b0;
    if (at_fall)
      send_word(1'b1, other, 1'b0);
    else
      idle(1);
    for (int at = 1; at <= length; at++) begin
      if (at == length)
        rst_n = 1'b1;
      if (at == length && at_release)
        send_word(1'b1, other, 1'b0);
      else if (at < length && rng.chance(30))
        send_word(1'b1, rng.below(STRONG_SLOT), 1'b0);
      else
        idle(1);
    end

    // words without a tap read
    idle(rng.range(0, 2));
    send_word(1'b0, slot, 1'b0);
    if (rng.chance(50))
      send_word(1'b0, slot, 1'b0);
    count_reset(length);
  endtask

  task automatic test_traffic();
    start_up();
    traffic(400);
    idle(8);
    expect_reached(clipped_words > 0, "clipping words");
    expect_reached(clean_words > 0, "words without a clip");
    expect_reached(inside_same_slot_writes > 0, "tap write to the slot being answered, inside the slot");
    expect_reached(write_then_reads > 0, "tap read of a slot at the edge after its write");
  endtask

  task automatic test_reset();
    int length;
    start_up();
    for (int i = 0; i < 12; i++) begin
      traffic(rng.range(4, 16));
      case (i % 3)
        0: length = 1;
        1: length = rng.range(2, 4);
        default: length = rng.range(16, 30);
      endcase
      reset_in_traffic(length);
      if (rng.chance(30))
        idle(rng.range(1, 20));
    end
    traffic(16);
    idle(8);
    expect_reached(edge_resets > 0 && long_resets > 0, "resets of one edge and of 16 or more");
    expect_reached(cut_reads > 0, "tap read sampled with rst_n at 0");
    expect_reached(release_words > 0 && dropped_words > release_words,
                   "data words while the reset acts, at the release edge and before it");
    expect_reached(release_writes > 0 && dropped_writes > release_writes,
                   "tap writes while the reset acts, at the release edge and before it");
    for (int stage = 0; stage < OUTPUT_EDGES; stage++) begin
      expect_reached(cleared_edge[stage] > 0, $sformatf("clipping word %0d edges from eq_clip at a one-edge reset", stage));
      expect_reached(cleared_long[stage] > 0, $sformatf("clipping word %0d edges from eq_clip at a long reset", stage));
    end
  endtask

  task automatic test_held();
    int length;
    start_up();
    for (int i = 0; i < 12; i++) begin
      traffic(rng.range(2, 6));
      case (i / 3 % 3)
        0: length = 1;
        1: length = rng.range(2, 4);
        default: length = rng.range(16, 30);
      endcase
      reset_after_read(length, i % 3 != 1, i % 3 != 0);
    end
    traffic(8);
    idle(8);
    $display("held taps: %0d words after a read cut at the fall of rst_n, %0d after a read at the release edge, %0d on taps rewritten since their read",
             held_words_cut, held_words_release, rewritten_held_words);
    expect_reached(edge_resets > 0 && long_resets > 0, "resets of one edge and of 16 or more");
    expect_reached(cut_reads > 0, "tap read sampled with rst_n at 0");
    expect_reached(release_reads > 0, "tap read at the release edge");
    expect_reached(reset_reads > 0, "tap read while the reset acts, before the release edge");
    expect_reached(held_words_cut > 0, "word without a tap read after a read cut at the fall of rst_n, which the cut set would change");
    expect_reached(held_words_release > 0, "word without a tap read after a read at the release edge, which that set would change");
    expect_reached(rewritten_held_words > 0, "word after a reset whose held taps were rewritten in the store");
  endtask

endmodule
