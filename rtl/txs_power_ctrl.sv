module txs_power_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        ret_valid,
  input  logic        ret_format,
  input  logic        ret_last,
  input  logic [39:0] ret_clip,
  input  logic [7:0]  scale_qpsk,
  input  logic [7:0]  scale_16qam,
  input  logic [7:0]  min_qpsk,
  input  logic [7:0]  max_qpsk,
  input  logic [7:0]  min_16qam,
  input  logic [7:0]  max_16qam,
  input  logic [14:0] clip_high_qpsk,
  input  logic [14:0] clip_low_qpsk,
  input  logic [14:0] clip_high_16qam,
  input  logic [14:0] clip_low_16qam,
  input  logic [7:0]  trim_step,
  input  logic        trim_enable,
  output logic        trim_qpsk,
  output logic [7:0]  trim_qpsk_scale,
  output logic        trim_16qam,
  output logic [7:0]  trim_16qam_scale
);

  // clip sum (edge 10)
  logic [7:0] pair_sum [4];
  logic [7:0] clip_total;
  logic [7:0] clip_sum;
  logic       sum_valid;
  logic       sum_format;
  logic       sum_last;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair_sum[i] = 8'(ret_clip[10 * i +: 5]) + 8'(ret_clip[10 * i + 5 +: 5]);
  end

  assign clip_total = (pair_sum[0] + pair_sum[1]) + (pair_sum[2] + pair_sum[3]);

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    clip_sum <= clip_total;
    sum_format <= ret_format;
    sum_last <= ret_last;
  end

  // clip accumulators (edge 11)
  // At the trim edge both accumulators restart, and a count arriving on that
  // edge belongs to the next frame, so it seeds the fresh value.
  logic        frame_end;
  logic        add_qpsk;
  logic        add_16qam;
  logic [14:0] count_qpsk;
  logic [14:0] count_16qam;
  logic        present_qpsk;
  logic        present_16qam;
  logic [14:0] base_qpsk;
  logic [14:0] base_16qam;

  assign add_qpsk = sum_valid & ~sum_format;
  assign add_16qam = sum_valid & sum_format;
  assign base_qpsk = frame_end ? '0 : count_qpsk;
  assign base_16qam = frame_end ? '0 : count_16qam;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_end <= 1'b0;
      count_qpsk <= '0;
      count_16qam <= '0;
      present_qpsk <= 1'b0;
      present_16qam <= 1'b0;
    end else begin
      frame_end <= sum_valid & sum_last;
      count_qpsk <= base_qpsk + (add_qpsk ? 15'(clip_sum) : 15'd0);
      count_16qam <= base_16qam + (add_16qam ? 15'(clip_sum) : 15'd0);
      present_qpsk <= (present_qpsk & ~frame_end) | add_qpsk;
      present_16qam <= (present_16qam & ~frame_end) | add_16qam;
    end
  end

  // trim (edge 12)
  logic       over_qpsk;
  logic       under_qpsk;
  logic       over_16qam;
  logic       under_16qam;
  logic [7:0] lowered_qpsk;
  logic [7:0] raised_qpsk;
  logic [7:0] lowered_16qam;
  logic [7:0] raised_16qam;

  assign over_qpsk = count_qpsk > clip_high_qpsk;
  assign under_qpsk = count_qpsk < clip_low_qpsk;
  assign over_16qam = count_16qam > clip_high_16qam;
  assign under_16qam = count_16qam < clip_low_16qam;

  txs_trim_step u_step_qpsk (
    .scale   (scale_qpsk),
    .step    (trim_step),
    .minimum (min_qpsk),
    .maximum (max_qpsk),
    .lowered (lowered_qpsk),
    .raised  (raised_qpsk)
  );

  txs_trim_step u_step_16qam (
    .scale   (scale_16qam),
    .step    (trim_step),
    .minimum (min_16qam),
    .maximum (max_16qam),
    .lowered (lowered_16qam),
    .raised  (raised_16qam)
  );

  assign trim_qpsk = frame_end & trim_enable & present_qpsk & (over_qpsk | under_qpsk);
  assign trim_16qam = frame_end & trim_enable & present_16qam & (over_16qam | under_16qam);
  assign trim_qpsk_scale = over_qpsk ? lowered_qpsk : raised_qpsk;
  assign trim_16qam_scale = over_16qam ? lowered_16qam : raised_16qam;

endmodule
