`timescale 1ns / 1ps

module power_loop_tb;

  localparam int ResetCycles = 16;
  localparam int RoundTrip = 4;
  localparam int FrameSlots = 8;
  localparam logic [7:0] StartScale = 8'd200;
  localparam logic [7:0] TrimStep = 8'd10;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          enc_valid = 1'b0;
  logic          enc_type = 1'b0;
  logic [255:0]  enc_data = '0;
  logic          fmt_req_valid;
  logic          fmt_req_format;
  logic          smp_valid;
  logic          smp_frame;
  logic [1023:0] smp_data;
  logic [51:0]   scan_out;

  txs_shaper dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .enc_valid      (enc_valid),
    .enc_type       (enc_type),
    .enc_data       (enc_data),
    .fmt_req_valid  (fmt_req_valid),
    .fmt_req_format (fmt_req_format),
    .smp_valid      (smp_valid),
    .smp_frame      (smp_frame),
    .smp_data       (smp_data),
    .scan_en        (1'b0),
    .scan_in        (52'd0),
    .scan_out       (scan_out)
  );

  // probes: the partitions' clip counts and the scale that the mapper reads
  logic [39:0] eq_clip;
  logic [7:0]  scale_qpsk;

  assign eq_clip = {dut.u_preeq_7.eq_clip, dut.u_preeq_6.eq_clip, dut.u_preeq_5.eq_clip, dut.u_preeq_4.eq_clip,
                    dut.u_preeq_3.eq_clip, dut.u_preeq_2.eq_clip, dut.u_preeq_1.eq_clip, dut.u_preeq_0.eq_clip};
  assign scale_qpsk = dut.u_config.scale_qpsk;

  always #0.5 clk = ~clk;

  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // link words
  function automatic logic [255:0] register_word(logic [7:0] address, logic [31:0] value);
    logic [255:0] word;
    word = '0;
    word[15:8] = address;
    word[63:32] = value;
    return word;
  endfunction

  function automatic logic [255:0] tap_word(int slot, logic [55:0] taps);
    logic [255:0] word;
    word = '0;
    word[0] = 1'b1;
    word[13:8] = 6'(slot);
    word[143:32] = {taps, taps};
    return word;
  endfunction

  function automatic logic [55:0] polarization(logic [6:0] direct, logic [6:0] neighbour);
    return {7'd0, 7'd0, 7'd0, 7'd0, direct, neighbour, direct, neighbour};
  endfunction

  task automatic send(logic kind, logic [255:0] word);
    @(negedge clk);
    enc_valid = 1'b1;
    enc_type = kind;
    enc_data = word;
  endtask

  task automatic idle();
    @(negedge clk);
    enc_valid = 1'b0;
    enc_type = 1'b0;
    enc_data = '0;
  endtask

  // requests, numbered from the first
  int owed_edge [$];
  int owed_slot [$];
  int request_count = 0;

  always @(negedge clk) begin
    if (fmt_req_valid === 1'b1) begin
      owed_edge.push_back(edge_count + RoundTrip);
      owed_slot.push_back(request_count % FrameSlots);
      request_count++;
    end
  end

  // loop edges
  int last_word_edge = -1;
  int clip_edge = -1;
  int scale_edge = -1;
  logic [7:0] scale_seen;

  // frames at the samples: symbol 0 XI of a frame's first word is twice the
  // QPSK magnitude under unity taps
  int frame_start_edge [$];
  int first_new_frame_edge = -1;
  int frame_errors = 0;

  always @(negedge clk) begin
    if (smp_valid === 1'b1 && smp_frame === 1'b1 && frame_start_edge.size() > 0) begin
      int start;
      logic [7:0] expected;
      start = frame_start_edge.pop_front();
      expected = (scale_edge >= 0 && start - 1 >= scale_edge) ? 8'd48 : 8'd50;
      if (smp_data[7:0] !== expected) begin
        $display("FAIL power_loop: frame from edge %0d has sample %0d, %0d expected", start, smp_data[7:0], expected);
        frame_errors++;
      end
      if (expected == 8'd48 && first_new_frame_edge < 0) begin
        first_new_frame_edge = start;
      end
    end
  end

  always @(negedge clk) begin
    if (clip_edge < 0 && eq_clip !== '0) begin
      clip_edge = edge_count;
    end
    if (scale_edge < 0 && scale_qpsk !== StartScale && last_word_edge >= 0) begin
      scale_edge = edge_count;
      scale_seen = scale_qpsk;
    end
  end

  initial begin
    int limit;
    int watchdog;
    int second;
    int failures;

    limit = 8;
    void'($value$plusargs("limit=%d", limit));
    failures = 0;

    repeat (ResetCycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) idle();

    // slot 7 differences neighbours at full gain; only its second word has
    // unequal neighbours, so it is the frame's one clipping word
    for (int slot = 0; slot < FrameSlots; slot++) begin
      send(1'b1, tap_word(slot, slot == FrameSlots - 1 ? polarization(7'sd63, -7'sd63) : polarization(7'd16, 7'd0)));
    end
    send(1'b1, register_word(8'h16, 32'd0));
    send(1'b1, register_word(8'h17, 32'd0));
    send(1'b1, register_word(8'h1a, 32'(TrimStep)));
    send(1'b1, register_word(8'h1b, 32'd1));
    send(1'b1, register_word(8'h00, 32'd1));

    // answer until a frame has been sampled with the trimmed scale
    second = 0;
    watchdog = 0;
    while (first_new_frame_edge < 0 && frame_errors == 0 && watchdog < 1000) begin
      if (owed_edge.size() > 0 && (second || owed_edge[0] <= edge_count + 1)) begin
        logic [255:0] labels;
        bit last;
        last = second && owed_slot[0] == FrameSlots - 1 && last_word_edge < 0;
        labels = last ? {128'd0, {16{8'hf0}}} : '0;
        send(1'b0, labels);
        if (!second && owed_slot[0] == 0) begin
          frame_start_edge.push_back(edge_count + 1);
        end
        if (last) begin
          last_word_edge = edge_count + 1;
        end
        if (second) begin
          void'(owed_edge.pop_front());
          void'(owed_slot.pop_front());
        end
        second = !second;
      end else begin
        idle();
      end
      watchdog++;
    end
    idle();

    if (last_word_edge < 0) begin
      $display("FAIL power_loop: the first frame's last word was never sent");
      failures++;
    end else if (clip_edge < 0) begin
      $display("FAIL power_loop: no partition reported a clip");
      failures++;
    end else if (scale_edge < 0) begin
      $display("FAIL power_loop: the QPSK scale never changed");
      failures++;
    end else begin
      $display("power_loop: last word sampled at edge %0d, first clip count at edge %0d, scale %0d to %0d at edge %0d",
               last_word_edge, clip_edge, StartScale, scale_seen, scale_edge);
      $display("power_loop: FIGURE link_to_trim_cycles %0d", scale_edge - last_word_edge);
      $display("power_loop: FIGURE loop_cycles %0d (limit %0d)", scale_edge - clip_edge, limit);
      if (clip_edge <= last_word_edge) begin
        $display("FAIL power_loop: a clip count came before the clipping word");
        failures++;
      end
      if (scale_seen != StartScale - TrimStep) begin
        $display("FAIL power_loop: scale %0d after the trim, %0d expected", scale_seen, StartScale - TrimStep);
        failures++;
      end
      if (first_new_frame_edge < 0) begin
        $display("FAIL power_loop: no frame was sampled with the trimmed scale");
        failures++;
      end else begin
        $display("power_loop: FIGURE first_frame_with_trim T+%0d", first_new_frame_edge - last_word_edge);
      end
      failures += frame_errors;
      if (scale_edge - clip_edge > limit) begin
        $display("FAIL power_loop: %0d cycles from partition output to scale, above the limit of %0d",
                 scale_edge - clip_edge, limit);
        failures++;
      end
    end
    $display("power_loop: %0d passed, %0d failed", failures == 0, failures != 0);
    $finish;
  end

endmodule
