module txs_encoder
  import txs_pkg::*;
(
  input  logic         clk,
  input  logic         fmt_req_valid,
  input  logic         fmt_req_format,
  output logic         enc_valid,
  output logic         enc_type,
  output logic [255:0] enc_data
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    int       request_edge;
    int       busy_at_request;
    bit       format;
    bit [1:0] sent;
  } owed_t;

  typedef struct packed {
    bit         kind;
    bit [255:0] data;
    int         placement;
  } insert_t;

  owed_t owed[$];
  insert_t inserts[$];
  insert_t urgent;
  bit urgent_full;

  // knobs
  bit listening;
  int round_trip;
  int gap_percent;
  int pause_cycles;
  bit hold_second;
  label_t label_mode;
  real drive_delay_ns;

  // counts
  int edge_count;
  int busy_cycles;
  int data_words;
  int config_words;
  int longest_round_trip;
  int errors;
  int word_index;
  bit [7:0] label_byte;

  txs_random rng;

  initial begin
    listening = 0;
    round_trip = ROUND_TRIP_MAX;
    gap_percent = 0;
    pause_cycles = 0;
    hold_second = 0;
    label_mode = LABEL_RANDOM;
    drive_delay_ns = 0.25;
    edge_count = 0;
    busy_cycles = 0;
    data_words = 0;
    config_words = 0;
    longest_round_trip = 0;
    errors = 0;
    word_index = 0;
    urgent_full = 0;
    urgent = '0;
    enc_valid = 0;
    enc_type = 0;
    enc_data = '0;
  end

  function automatic void seed(int unsigned value);
    bit [63:0] value64;
    rng = new(value);
    value64 = rng.next64();
    label_byte = value64[7:0];
  endfunction

  function automatic void push(bit kind, bit [255:0] data, placement_t placement);
    insert_t w;
    w.kind = kind;
    w.data = data;
    w.placement = int'(placement);
    inserts.push_back(w);
  endfunction

  function automatic void push_urgent(bit kind, bit [255:0] data);
    urgent.kind = kind;
    urgent.data = data;
    urgent.placement = int'(PLACE_ANY);
    urgent_full = 1;
  endfunction

  // the first word of the oldest request went out as a test word
  function automatic void first_word_sent();
    owed_t o;
    o = owed[0];
    o.sent = 1;
    owed[0] = o;
  endfunction

  function automatic bit idle();
    return owed.size() == 0 && inserts.size() == 0 && !urgent_full;
  endfunction

  // labels
  function automatic bit [255:0] labels(bit format);
    bit [255:0] data;
    bit [255:0] upper;
    case (label_mode)
      LABEL_ZERO: data = '0;
      LABEL_ONE: data = '1;
      LABEL_ALT5: data = {32{8'h55}};
      LABEL_ALTA: data = {32{8'hAA}};
      LABEL_TOGGLE: data = word_index[0] ? '1 : '0;
      LABEL_BYTE: data = {32{label_byte}};
      LABEL_SPARSE: data = rng.bits256() & rng.bits256() & rng.bits256();
      default: data = rng.bits256();
    endcase
    upper = rng.bits256();
    if (!format)
      data[255:128] = upper[127:0];
    word_index++;
    return data;
  endfunction

  function automatic bit placement_met(int placement);
    bit mid_slot;
    mid_slot = owed.size() > 0 && owed[0].sent == 1;
    case (placement)
      PLACE_INSIDE: return mid_slot;
      PLACE_EDGE: return !mid_slot;
      default: return 1;
    endcase
  endfunction

  function automatic void drive_word(bit kind, bit [255:0] data);
    enc_valid = 1;
    enc_type = kind;
    enc_data = data;
    busy_cycles++;
    if (kind)
      config_words++;
    else
      data_words++;
  endfunction

  function automatic void drive_idle();
    bit [255:0] junk;
    junk = rng.bits256();
    enc_valid = 0;
    enc_type = junk[255];
    enc_data = junk;
  endfunction

  // link cycle edge_count, sampled at the next edge
  function automatic void drive();
    owed_t o;
    int trip;
    if (rng == null)
      seed(1);
    if (urgent_full) begin
      drive_word(urgent.kind, urgent.data);
      urgent_full = 0;
      return;
    end
    if (pause_cycles > 0) begin
      pause_cycles--;
      drive_idle();
      return;
    end
    if (inserts.size() > 0 && placement_met(inserts[0].placement)) begin
      drive_word(inserts[0].kind, inserts[0].data);
      void'(inserts.pop_front());
      return;
    end
    if (owed.size() > 0 && !(gap_percent > 0 && rng.chance(gap_percent))) begin
      o = owed[0];
      if (o.sent == 0 && edge_count >= o.request_edge + round_trip) begin
        trip = edge_count - o.request_edge - (busy_cycles - o.busy_at_request);
        if (trip > longest_round_trip)
          longest_round_trip = trip;
        drive_word(0, labels(o.format));
        o.sent = 1;
        owed[0] = o;
        return;
      end
      if (o.sent == 1 && !hold_second) begin
        drive_word(0, labels(o.format));
        void'(owed.pop_front());
        return;
      end
    end
    drive_idle();
  endfunction

  always @(posedge clk)
    edge_count <= edge_count + 1;

  always @(negedge clk) begin
    owed_t o;
    if (listening && fmt_req_valid) begin
      o.request_edge = edge_count;
      o.busy_at_request = busy_cycles;
      o.format = fmt_req_format;
      o.sent = 0;
      owed.push_back(o);
    end
    #(drive_delay_ns);
    drive();
  end

endmodule
