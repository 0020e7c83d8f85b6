module txs_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        link_valid,
  input  logic        link_type,
  input  logic        link_kind,
  input  logic [7:0]  link_address,
  input  logic [31:0] link_value,
  input  logic        pending_take,
  input  logic        trim_qpsk,
  input  logic [7:0]  trim_qpsk_scale,
  input  logic        trim_16qam,
  input  logic [7:0]  trim_16qam_scale,
  output logic        run,
  output logic        pending_full,
  output logic [63:0] pending_pattern,
  output logic [6:0]  pending_length,
  output logic [7:0]  scale_qpsk,
  output logic [7:0]  scale_16qam,
  output logic [7:0]  min_qpsk,
  output logic [7:0]  max_qpsk,
  output logic [7:0]  min_16qam,
  output logic [7:0]  max_16qam,
  output logic [14:0] clip_high_qpsk,
  output logic [14:0] clip_low_qpsk,
  output logic [14:0] clip_high_16qam,
  output logic [14:0] clip_low_16qam,
  output logic [7:0]  trim_step,
  output logic        trim_enable
);

  localparam logic [7:0] CeilingQpsk = 8'd251;
  localparam logic [7:0] Ceiling16qam = 8'd82;

  // write decode
  logic        register_write;
  logic [7:0]  address;
  logic [31:0] data;

  assign register_write = link_valid & link_type & ~link_kind;
  assign address = link_address;
  assign data = link_value;

  logic write_run;
  logic write_pattern_lo;
  logic write_pattern_hi;
  logic write_length;
  logic write_commit;
  logic write_scale_qpsk;
  logic write_scale_16qam;
  logic write_min_qpsk;
  logic write_max_qpsk;
  logic write_min_16qam;
  logic write_max_16qam;
  logic write_clip_high_qpsk;
  logic write_clip_low_qpsk;
  logic write_clip_high_16qam;
  logic write_clip_low_16qam;
  logic write_trim_step;
  logic write_trim_enable;

  assign write_run = register_write & (address == 8'h00);
  assign write_pattern_lo = register_write & (address == 8'h01);
  assign write_pattern_hi = register_write & (address == 8'h02);
  assign write_length = register_write & (address == 8'h03);
  assign write_commit = register_write & (address == 8'h04);
  assign write_scale_qpsk = register_write & (address == 8'h10);
  assign write_scale_16qam = register_write & (address == 8'h11);
  assign write_min_qpsk = register_write & (address == 8'h12);
  assign write_max_qpsk = register_write & (address == 8'h13);
  assign write_min_16qam = register_write & (address == 8'h14);
  assign write_max_16qam = register_write & (address == 8'h15);
  assign write_clip_high_qpsk = register_write & (address == 8'h16);
  assign write_clip_low_qpsk = register_write & (address == 8'h17);
  assign write_clip_high_16qam = register_write & (address == 8'h18);
  assign write_clip_low_16qam = register_write & (address == 8'h19);
  assign write_trim_step = register_write & (address == 8'h1A);
  assign write_trim_enable = register_write & (address == 8'h1B);

  // clamped write data
  logic [6:0] length_clamped;
  logic [7:0] ceiled_qpsk;
  logic [7:0] ceiled_16qam;

  always_comb begin
    if (data[6:0] < 7'd8) begin
      length_clamped = 7'd8;
    end else if (data[6:0] > 7'd64) begin
      length_clamped = 7'd64;
    end else begin
      length_clamped = data[6:0];
    end
  end

  assign ceiled_qpsk = (data[7:0] > CeilingQpsk) ? CeilingQpsk : data[7:0];
  assign ceiled_16qam = (data[7:0] > Ceiling16qam) ? Ceiling16qam : data[7:0];

  // shadow pattern
  logic [31:0] shadow_pattern_lo;
  logic [31:0] shadow_pattern_hi;
  logic [6:0]  shadow_length;
  logic        pattern_lo_clk;
  logic        pattern_hi_clk;

  txs_clock_gate u_gate_pattern_lo (
    .clk       (clk),
    .enable    (reset | write_pattern_lo),
    .scan_en   (scan_en),
    .gated_clk (pattern_lo_clk)
  );

  txs_clock_gate u_gate_pattern_hi (
    .clk       (clk),
    .enable    (reset | write_pattern_hi),
    .scan_en   (scan_en),
    .gated_clk (pattern_hi_clk)
  );

  always_ff @(posedge pattern_lo_clk) begin
    if (reset) begin
      shadow_pattern_lo <= '0;
    end else begin
      shadow_pattern_lo <= data;
    end
  end

  always_ff @(posedge pattern_hi_clk) begin
    if (reset) begin
      shadow_pattern_hi <= '0;
    end else begin
      shadow_pattern_hi <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_length <= 7'd8;
    end else if (write_length) begin
      shadow_length <= length_clamped;
    end
  end

  // pending set
  // A commit at the edge of the sequencer's copy refills the set after the copy
  // has taken the old contents, so the full flag stays set.
  logic pending_clk;

  txs_clock_gate u_gate_pending (
    .clk       (clk),
    .enable    (reset | write_commit),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending_pattern <= '0;
      pending_length <= 7'd8;
    end else begin
      pending_pattern <= {shadow_pattern_hi, shadow_pattern_lo};
      pending_length <= shadow_length;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_full <= 1'b0;
    end else if (write_commit) begin
      pending_full <= 1'b1;
    end else if (pending_take) begin
      pending_full <= 1'b0;
    end
  end

  // run
  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
    end else if (write_run) begin
      run <= data[0];
    end
  end

  // scales, a write wins over a trim
  always_ff @(posedge clk) begin
    if (reset) begin
      scale_qpsk <= 8'd200;
    end else if (write_scale_qpsk) begin
      scale_qpsk <= ceiled_qpsk;
    end else if (trim_qpsk) begin
      scale_qpsk <= trim_qpsk_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_16qam <= 8'd64;
    end else if (write_scale_16qam) begin
      scale_16qam <= ceiled_16qam;
    end else if (trim_16qam) begin
      scale_16qam <= trim_16qam_scale;
    end
  end

  // trim limits
  always_ff @(posedge clk) begin
    if (reset) begin
      min_qpsk <= 8'd64;
    end else if (write_min_qpsk) begin
      min_qpsk <= ceiled_qpsk;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      max_qpsk <= 8'd251;
    end else if (write_max_qpsk) begin
      max_qpsk <= ceiled_qpsk;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      min_16qam <= 8'd16;
    end else if (write_min_16qam) begin
      min_16qam <= ceiled_16qam;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      max_16qam <= 8'd82;
    end else if (write_max_16qam) begin
      max_16qam <= ceiled_16qam;
    end
  end

  // clip thresholds
  always_ff @(posedge clk) begin
    if (reset) begin
      clip_high_qpsk <= 15'h7FFF;
    end else if (write_clip_high_qpsk) begin
      clip_high_qpsk <= data[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clip_low_qpsk <= '0;
    end else if (write_clip_low_qpsk) begin
      clip_low_qpsk <= data[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clip_high_16qam <= 15'h7FFF;
    end else if (write_clip_high_16qam) begin
      clip_high_16qam <= data[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clip_low_16qam <= '0;
    end else if (write_clip_low_16qam) begin
      clip_low_16qam <= data[14:0];
    end
  end

  // trim step and enable
  always_ff @(posedge clk) begin
    if (reset) begin
      trim_step <= 8'd1;
    end else if (write_trim_step) begin
      trim_step <= data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      trim_enable <= 1'b0;
    end else if (write_trim_enable) begin
      trim_enable <= data[0];
    end
  end

endmodule
