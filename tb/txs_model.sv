module txs_model
  import txs_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          enc_valid,
  input  logic          enc_type,
  input  logic [255:0]  enc_data,
  output logic          fmt_req_valid,
  output logic          fmt_req_format,
  output logic          smp_valid,
  output logic          smp_frame,
  output logic [1023:0] smp_data
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    bit [111:0] taps;
    bit [5:0]   slot;
    bit         format;
    bit         first;
    bit         last;
    bit [1:0]   taken;
  } entry_t;

  localparam int RING = 32;

  // state seen by the bench
  int edge_count;
  bit judge;
  bit in_reset;
  int release_edge;
  bit accepted_data;
  bit dropped_data;
  bit accepted_config;
  bit issued;
  int issued_slot;
  int out_edge;
  int out_slot;
  bit out_format;
  int frames_started;
  int words_accepted;
  int words_dropped;
  int trims_lowered;
  int trims_raised;
  int clipped_words;
  int bench_errors;

  // registers
  bit run;
  bit [63:0] shadow_pattern;
  int shadow_length;
  bit [63:0] pending_pattern;
  int pending_length;
  bit pending_full;
  bit [63:0] active_pattern;
  int active_length;
  int scale[2];
  int scale_min[2];
  int scale_max[2];
  int clip_high[2];
  int clip_low[2];
  int trim_step;
  bit trim_enable;

  // sequencer and stream
  int holdoff;
  bit running;
  int slot;
  entry_t fifo[$];
  bit [111:0] taps[64];
  bit tap_known[64];
  int frame_scale[2];
  int accumulator[2];
  bit present[2];
  bit previous_valid;
  bit previous_type;
  bit [255:0] previous_data;
  bit [3:0] rst_history;

  // words by sampling edge
  bit ring_valid[RING];
  int ring_edge[RING];
  int ring_sample[RING][128];
  bit [111:0] ring_taps[RING];
  bit ring_frame[RING];
  bit ring_last[RING];
  bit ring_format[RING];
  int ring_slot[RING];
  int ring_clip[RING];

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic void reset_state();
    run = 0;
    shadow_pattern = '0;
    shadow_length = 8;
    pending_pattern = '0;
    pending_length = 8;
    pending_full = 0;
    active_pattern = '0;
    active_length = 8;
    scale = '{200, 64};
    scale_min = '{64, 16};
    scale_max = '{251, 82};
    clip_high = '{32767, 32767};
    clip_low = '{0, 0};
    trim_step = 1;
    trim_enable = 0;
    holdoff = HOLDOFF;
    running = 0;
    slot = 0;
    fifo.delete();
    frame_scale = '{200, 64};
    accumulator = '{0, 0};
    present = '{0, 0};
    previous_valid = 0;
    previous_type = 0;
    previous_data = '0;
    for (int i = 0; i < RING; i++) begin
      ring_valid[i] = 0;
      ring_edge[i] = -100;
    end
  endfunction

  initial begin
    edge_count = 0;
    rst_history = 4'b0000;
    in_reset = 1;
    release_edge = 0;
    frames_started = 0;
    words_accepted = 0;
    words_dropped = 0;
    trims_lowered = 0;
    trims_raised = 0;
    clipped_words = 0;
    bench_errors = 0;
    for (int i = 0; i < 64; i++) begin
      taps[i] = '0;
      tap_known[i] = 0;
    end
    reset_state();
    fmt_req_valid = 0;
    fmt_req_format = 0;
    smp_valid = 0;
    smp_frame = 0;
    smp_data = '0;
  end

  // ring access
  function automatic bit word_at(int t);
    int i;
    if (t < 0)
      return 0;
    i = t % RING;
    return ring_valid[i] && ring_edge[i] == t;
  endfunction

  function automatic int rail_sample(int t, int symbol, int rail);
    return ring_sample[t % RING][4 * symbol + rail];
  endfunction

  // mapping
  function automatic int map_rail(bit [255:0] data, int symbol, int rail, bit format, int use_scale);
    int level;
    int magnitude;
    if (!format) begin
      level = data[4 * symbol + rail] ? -1 : 1;
    end else begin
      case (data[8 * symbol + 2 * rail +: 2])
        2'b00: level = 3;
        2'b01: level = 1;
        2'b11: level = -1;
        default: level = -3;
      endcase
    end
    magnitude = ((level < 0 ? -level : level) * use_scale + 4) >> 3;
    return level < 0 ? -magnitude : magnitude;
  endfunction

  // sequencer
  function automatic void load_pending();
    if (pending_full) begin
      active_pattern = pending_pattern;
      active_length = pending_length;
      pending_full = 0;
    end
  endfunction

  function automatic void issue_request();
    entry_t e;
    if (!running) begin
      load_pending();
      running = 1;
      slot = 0;
    end else if (slot == 0) begin
      load_pending();
    end
    e = '0;
    e.slot = slot[5:0];
    e.format = active_pattern[slot];
    e.first = slot == 0;
    e.last = slot == active_length - 1;
    fifo.push_back(e);
    fmt_req_valid = 1;
    fmt_req_format = e.format;
    issued = 1;
    issued_slot = slot;
    if (e.first)
      frames_started++;
    if (e.last) begin
      slot = 0;
      if (!run)
        running = 0;
    end else begin
      slot = slot + 1;
    end
  endfunction

  // registers
  function automatic void write_register(bit [7:0] address, bit [31:0] data);
    case (address)
      ADDR_RUN: run = data[0];
      ADDR_PATTERN_LO: shadow_pattern[31:0] = data;
      ADDR_PATTERN_HI: shadow_pattern[63:32] = data;
      ADDR_LENGTH: shadow_length = clamp(int'(data[6:0]), 8, 64);
      ADDR_COMMIT: begin
        pending_pattern = shadow_pattern;
        pending_length = shadow_length;
        pending_full = 1;
      end
      ADDR_SCALE_QPSK: scale[0] = clamp(int'(data[7:0]), 0, CEILING_QPSK);
      ADDR_SCALE_16QAM: scale[1] = clamp(int'(data[7:0]), 0, CEILING_16QAM);
      ADDR_MIN_QPSK: scale_min[0] = clamp(int'(data[7:0]), 0, CEILING_QPSK);
      ADDR_MAX_QPSK: scale_max[0] = clamp(int'(data[7:0]), 0, CEILING_QPSK);
      ADDR_MIN_16QAM: scale_min[1] = clamp(int'(data[7:0]), 0, CEILING_16QAM);
      ADDR_MAX_16QAM: scale_max[1] = clamp(int'(data[7:0]), 0, CEILING_16QAM);
      ADDR_CLIP_HIGH_QPSK: clip_high[0] = int'(data[14:0]);
      ADDR_CLIP_LOW_QPSK: clip_low[0] = int'(data[14:0]);
      ADDR_CLIP_HIGH_16QAM: clip_high[1] = int'(data[14:0]);
      ADDR_CLIP_LOW_16QAM: clip_low[1] = int'(data[14:0]);
      ADDR_TRIM_STEP: trim_step = int'(data[7:0]);
      ADDR_TRIM_ENABLE: trim_enable = data[0];
      default: ;
    endcase
  endfunction

  // power-ratio control
  function automatic void trim_and_clear();
    for (int f = 0; f < 2; f++) begin
      if (present[f] && trim_enable) begin
        if (accumulator[f] > clip_high[f]) begin
          scale[f] = (scale[f] - trim_step > scale_min[f]) ? scale[f] - trim_step : scale_min[f];
          trims_lowered++;
        end else if (accumulator[f] < clip_low[f]) begin
          scale[f] = (scale[f] + trim_step < scale_max[f]) ? scale[f] + trim_step : scale_max[f];
          trims_raised++;
        end
      end
      accumulator[f] = 0;
      present[f] = 0;
    end
  endfunction

  // pre-equalizer
  function automatic int previous_sample(int t, int symbol, int rail);
    if (symbol > 0)
      return rail_sample(t, symbol - 1, rail);
    if (word_at(t - 1))
      return rail_sample(t - 1, 31, rail);
    if (word_at(t - 2))
      return rail_sample(t - 2, 31, rail);
    return 0;
  endfunction

  function automatic void equalize(int t, output bit [1023:0] data, output int clips);
    bit [111:0] set;
    int i_rail;
    int q_rail;
    int sum;
    int shifted;
    int value;
    set = ring_taps[t % RING];
    data = '0;
    clips = 0;
    for (int symbol = 0; symbol < 32; symbol++) begin
      for (int pol = 0; pol < 2; pol++) begin
        i_rail = 2 * pol;
        q_rail = 2 * pol + 1;
        for (int out = 0; out < 2; out++) begin
          int main_rail;
          int cross_rail;
          main_rail = out != 0 ? q_rail : i_rail;
          cross_rail = out != 0 ? i_rail : q_rail;
          sum = tap_value(set, pol, 2 * out) * previous_sample(t, symbol, main_rail)
              + tap_value(set, pol, 2 * out + 1) * rail_sample(t, symbol, main_rail)
              + tap_value(set, pol, 4 + 2 * out) * previous_sample(t, symbol, cross_rail)
              + tap_value(set, pol, 5 + 2 * out) * rail_sample(t, symbol, cross_rail)
              + 4;
          shifted = sum >>> 3;
          if (shifted > 127 || shifted < -128)
            clips++;
          value = clamp(shifted, -128, 127);
          data[32 * symbol + 8 * main_rail +: 8] = value[7:0];
        end
      end
    end
  endfunction

  function automatic void accept_data(bit [255:0] labels, int scales_before[2]);
    int h;
    int i;
    entry_t e;
    h = -1;
    for (int j = 0; j < fifo.size(); j++) begin
      if (fifo[j].taken < 2) begin
        h = j;
        break;
      end
    end
    if (h < 0) begin
      dropped_data = 1;
      words_dropped++;
      return;
    end
    e = fifo[h];
    e.taken = e.taken + 1;
    if (e.taken == 1) begin
      e.taps = taps[e.slot];
      if (!tap_known[e.slot]) begin
        $display("BENCH ERROR edge %0d: slot %0d uses taps never written", edge_count, e.slot);
        bench_errors++;
      end
      if (e.first)
        frame_scale = scales_before;
    end
    fifo[h] = e;
    i = edge_count % RING;
    ring_valid[i] = 1;
    ring_edge[i] = edge_count;
    ring_taps[i] = e.taps;
    ring_frame[i] = e.taken == 1 && e.first;
    ring_last[i] = e.taken == 2 && e.last;
    ring_format[i] = e.format;
    ring_slot[i] = e.slot;
    ring_clip[i] = 0;
    for (int symbol = 0; symbol < 32; symbol++)
      for (int rail = 0; rail < 4; rail++)
        ring_sample[i][4 * symbol + rail] = map_rail(labels, symbol, rail, e.format, frame_scale[e.format]);
    accepted_data = 1;
    words_accepted++;
  endfunction

  function automatic void step();
    int scales_before[2];
    int count;
    bit issue;
    int t;
    int clips;
    bit [1023:0] data;

    edge_count++;
    rst_history = {rst_history[2:0], rst_n};
    fmt_req_valid = 0;
    fmt_req_format = 0;
    smp_valid = 0;
    smp_frame = 0;
    smp_data = '0;
    accepted_data = 0;
    dropped_data = 0;
    accepted_config = 0;
    issued = 0;
    judge = edge_count >= 6 && !(rst_history[3] && rst_history[2:0] != 3'b111);

    if (!rst_history[3]) begin
      reset_state();
      in_reset = 1;
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      release_edge = edge_count;
    end
    scales_before = scale;

    // request
    count = fifo.size();
    issue = holdoff == 0 && count < FIFO_DEPTH && (running || run);
    while (fifo.size() > 0 && fifo[0].taken == 2)
      void'(fifo.pop_front());
    if (issue)
      issue_request();

    // trim, then the count of the word after it
    if (word_at(edge_count - 11) && ring_last[(edge_count - 11) % RING])
      trim_and_clear();
    t = edge_count - 10;
    if (word_at(t)) begin
      accumulator[ring_format[t % RING]] += ring_clip[t % RING];
      present[ring_format[t % RING]] = 1;
    end

    // word sampled at the previous edge
    if (previous_valid && previous_type && !previous_data[0])
      write_register(previous_data[15:8], previous_data[63:32]);
    if (holdoff != 0)
      holdoff = previous_valid ? HOLDOFF : holdoff - 1;

    // word sampled at this edge
    ring_valid[edge_count % RING] = 0;
    previous_valid = enc_valid;
    previous_type = enc_type;
    previous_data = enc_data;
    if (enc_valid && enc_type) begin
      accepted_config = 1;
      if (enc_data[0]) begin
        taps[enc_data[13:8]] = enc_data[143:32];
        tap_known[enc_data[13:8]] = 1;
      end
    end else if (enc_valid) begin
      accept_data(enc_data, scales_before);
    end

    // samples of the word sampled nine edges ago
    t = edge_count - 9;
    if (word_at(t)) begin
      equalize(t, data, clips);
      ring_clip[t % RING] = clips;
      if (clips != 0)
        clipped_words++;
      smp_valid = 1;
      smp_frame = ring_frame[t % RING];
      smp_data = data;
      out_edge = t;
      out_slot = ring_slot[t % RING];
      out_format = ring_format[t % RING];
    end
  endfunction

  always @(posedge clk)
    step();

  // request prediction for the bench, from the state after this edge
  function automatic bit issue_next();
    return holdoff == 0 && fifo.size() < FIFO_DEPTH && (running || run);
  endfunction

  function automatic bit issue_second();
    int open;
    bit next;
    bit run_then;
    bit running_then;
    if (holdoff != 0)
      return 0;
    next = issue_next();
    open = open_requests();
    if (next)
      open++;
    run_then = run;
    if (previous_valid && previous_type && !previous_data[0] && previous_data[15:8] == ADDR_RUN)
      run_then = previous_data[32];
    running_then = running;
    if (next)
      running_then = !(running && slot == active_length - 1 && !run);
    return open < FIFO_DEPTH && (running_then || run_then);
  endfunction

  // a commit sent now takes effect two edges on, here after the last slot's request and before slot 0's
  function automatic bit commit_in_gap();
    return running && run && slot == active_length - 1 && issue_next() && !issue_second();
  endfunction

  function automatic bit commit_meets_copy();
    if (!running)
      return 0;
    if (slot == 0)
      return !issue_next() && issue_second();
    return 0;
  endfunction

  function automatic bit trim_edge(int e);
    return word_at(e - 11) && ring_last[(e - 11) % RING];
  endfunction

  function automatic int outstanding();
    return fifo.size();
  endfunction

  function automatic int open_requests();
    int open;
    open = 0;
    foreach (fifo[j])
      if (fifo[j].taken < 2)
        open++;
    return open;
  endfunction

  function automatic bit head_inside();
    return fifo.size() > 0 && fifo[0].taken == 1;
  endfunction

  function automatic int head_slot();
    foreach (fifo[j])
      if (fifo[j].taken < 2)
        return fifo[j].slot;
    return -1;
  endfunction

  function automatic bit quiet();
    return fifo.size() == 0 && !running;
  endfunction

endmodule
