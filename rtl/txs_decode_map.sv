module txs_decode_map (
  input  logic         clk,
  input  logic         reset,
  input  logic         link_valid,
  input  logic         link_type,
  input  logic [255:0] link_data,
  input  logic         head_valid,
  input  logic [5:0]   head_slot,
  input  logic         head_format,
  input  logic         head_first,
  input  logic         head_last,
  input  logic         head_seen,
  input  logic [7:0]   scale_qpsk,
  input  logic [7:0]   scale_16qam,
  output logic         word_accept,
  output logic         map_valid,
  output logic         map_tap_read,
  output logic         map_tap_write,
  output logic [5:0]   map_addr,
  output logic         map_format,
  output logic         map_frame,
  output logic         map_last,
  output logic [767:0] map_data
);

  // word decode
  logic tap_write_word;
  logic first_word;
  logic frame_start;

  assign word_accept = link_valid & ~link_type & head_valid;
  assign tap_write_word = link_valid & link_type & link_data[0];
  assign first_word = ~head_seen;
  assign frame_start = first_word & head_first;

  // sample magnitudes from the scales, every cycle
  // The scale ceilings keep every rounded sum within eight bits.
  logic [4:0] qpsk_magnitude;
  logic [4:0] one_magnitude;
  logic [4:0] three_magnitude;

  assign qpsk_magnitude = 5'((scale_qpsk + 8'd4) >> 3);
  assign one_magnitude = 5'((scale_16qam + 8'd4) >> 3);
  assign three_magnitude = 5'(((scale_16qam << 1) + scale_16qam + 8'd4) >> 3);

  typedef struct packed {
    logic [5:0] qpsk_pos;
    logic [5:0] qpsk_neg;
    logic [5:0] one_pos;
    logic [5:0] one_neg;
    logic [5:0] three_pos;
    logic [5:0] three_neg;
  } levels_t;

  levels_t live_levels;
  levels_t frame_levels;
  levels_t levels;
  levels_t next_levels;

  assign next_levels.qpsk_pos = {1'b0, qpsk_magnitude};
  assign next_levels.qpsk_neg = -{1'b0, qpsk_magnitude};
  assign next_levels.one_pos = {1'b0, one_magnitude};
  assign next_levels.one_neg = -{1'b0, one_magnitude};
  assign next_levels.three_pos = {1'b0, three_magnitude};
  assign next_levels.three_neg = -{1'b0, three_magnitude};

  always_ff @(posedge clk) begin
    live_levels <= next_levels;
  end

  // per-frame levels
  always_ff @(posedge clk) begin
    if (word_accept & frame_start) begin
      frame_levels <= live_levels;
    end
  end

  assign levels = frame_start ? live_levels : frame_levels;

  // label mapping
  logic [767:0] mapped;

  for (genvar s = 0; s < 32; s++) begin : g_symbol
    for (genvar r = 0; r < 4; r++) begin : g_rail
      logic       qpsk_bit;
      logic [1:0] qam_bits;
      logic [5:0] qpsk_sample;
      logic [5:0] qam_sample;

      assign qpsk_bit = link_data[4 * s + r];
      assign qam_bits = link_data[8 * s + 2 * r +: 2];
      assign qpsk_sample = qpsk_bit ? levels.qpsk_neg : levels.qpsk_pos;

      always_comb begin
        case (qam_bits)
          2'b00: qam_sample = levels.three_pos;
          2'b01: qam_sample = levels.one_pos;
          2'b11: qam_sample = levels.one_neg;
          default: qam_sample = levels.three_neg;
        endcase
      end

      assign mapped[24 * s + 6 * r +: 6] = head_format ? qam_sample : qpsk_sample;
    end
  end

  // decode register (edge 2)
  always_ff @(posedge clk) begin
    if (reset) begin
      map_valid <= 1'b0;
      map_tap_read <= 1'b0;
      map_tap_write <= 1'b0;
    end else begin
      map_valid <= word_accept;
      map_tap_read <= word_accept & first_word;
      map_tap_write <= tap_write_word;
    end
  end

  // tap set rides in the low sample bits
  always_ff @(posedge clk) begin
    map_format <= head_format;
    map_frame <= frame_start;
    map_last <= head_seen & head_last;
    map_addr <= link_type ? link_data[13:8] : head_slot;
    map_data[767:112] <= mapped[767:112];
    map_data[111:0] <= link_type ? link_data[143:32] : mapped[111:0];
  end

endmodule
