`timescale 1ns / 1ps

module fourstate_tb;

  localparam int ResetCycles = 16;
  localparam int RoundTrip = 6;
  localparam int TrafficCycles = 400;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          enc_valid = 1'b0;
  logic          enc_type = 1'bx;
  logic [255:0]  enc_data = 'x;
  logic          scan_en = 1'b0;
  logic [51:0]   scan_in = 'x;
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // partition clip counts
  logic [4:0] eq_clip [8];

  assign eq_clip[0] = dut.u_preeq_0.eq_clip;
  assign eq_clip[1] = dut.u_preeq_1.eq_clip;
  assign eq_clip[2] = dut.u_preeq_2.eq_clip;
  assign eq_clip[3] = dut.u_preeq_3.eq_clip;
  assign eq_clip[4] = dut.u_preeq_4.eq_clip;
  assign eq_clip[5] = dut.u_preeq_5.eq_clip;
  assign eq_clip[6] = dut.u_preeq_6.eq_clip;
  assign eq_clip[7] = dut.u_preeq_7.eq_clip;

  always #0.5 clk = ~clk;

  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // checks, once the outputs of an edge have settled
  int checked = 0;
  int unknown = 0;
  int requests = 0;
  int samples = 0;
  int clipped_words = 0;
  bit checking = 0;

  task automatic expect_known(string name, logic [63:0] value, int width);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      if (unknown < 20) begin
        $display("FAIL fourstate: %s unknown (%0h) after edge %0d", name, value & mask, edge_count);
      end
      unknown++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("fmt_req_valid", 64'(fmt_req_valid), 1);
      expect_known("fmt_req_format", 64'(fmt_req_format), 1);
      expect_known("smp_valid", 64'(smp_valid), 1);
      expect_known("smp_frame", 64'(smp_frame), 1);
      expect_known("scan_out", 64'(scan_out), 52);
      for (int k = 0; k < 8; k++) begin
        expect_known($sformatf("u_preeq_%0d eq_clip", k), 64'(eq_clip[k]), 5);
        if (eq_clip[k] !== 5'd0) begin
          clipped_words++;
        end
      end
      checked++;
      requests += (fmt_req_valid === 1'b1);
      samples += (smp_valid === 1'b1);
    end
  end

  // link words
  // Unlisted fields stay unknown, as does every bit of an idle cycle.
  function automatic logic [255:0] register_word(logic [7:0] address, logic [31:0] value);
    logic [255:0] word;
    word = 'x;
    word[0] = 1'b0;
    word[15:8] = address;
    word[63:32] = value;
    return word;
  endfunction

  function automatic logic [255:0] tap_word(int slot, logic [111:0] taps);
    logic [255:0] word;
    word = 'x;
    word[0] = 1'b1;
    word[13:8] = 6'(slot);
    word[143:32] = taps;
    return word;
  endfunction

  function automatic logic [55:0] polarization(logic [6:0] direct, logic [6:0] neighbour, logic [6:0] coupling);
    logic [6:0] minus_coupling;
    minus_coupling = -coupling;
    return {minus_coupling, 7'd0, coupling, 7'd0, direct, neighbour, direct, neighbour};
  endfunction

  function automatic logic [255:0] data_word(logic format);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32 * i +: 32] = $urandom;
    end
    // a QPSK word carries its labels in bits 127:0 only
    if (!format) begin
      word[255:128] = 'x;
    end
    return word;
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
    enc_type = 1'bx;
    enc_data = 'x;
  endtask

  // encoder: two words a request, in order, after the round trip
  int owed_edge [$];
  logic owed_format [$];
  bit second = 0;

  always @(negedge clk) begin
    if (fmt_req_valid === 1'b1) begin
      owed_edge.push_back(edge_count + RoundTrip);
      owed_format.push_back(fmt_req_format);
    end
  end

  task automatic answer(int cycles);
    repeat (cycles) begin
      if (owed_edge.size() > 0 && (second || owed_edge[0] <= edge_count + 1)) begin
        send(1'b0, data_word(owed_format[0]));
        if (second) begin
          void'(owed_edge.pop_front());
          void'(owed_format.pop_front());
        end
        second = !second;
      end else begin
        idle();
      end
    end
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (ResetCycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1;

    // configuration from edge R+3, taps before traffic
    repeat (3) idle();
    for (int slot = 0; slot < 64; slot++) begin
      logic [55:0] x_taps;
      logic [55:0] y_taps;
      x_taps = (slot % 2) ? polarization(48, -20, 12) : polarization(16, 0, 0);
      y_taps = (slot % 2) ? polarization(40, 24, -12) : polarization(16, 0, 0);
      send(1'b1, tap_word(slot, {y_taps, x_taps}));
    end
    send(1'b1, register_word(8'h01, 32'h0000_00a5));
    send(1'b1, register_word(8'h03, 32'd8));
    send(1'b1, register_word(8'h04, 32'd0));
    send(1'b1, register_word(8'h16, 32'd20));
    send(1'b1, register_word(8'h17, 32'd4));
    send(1'b1, register_word(8'h18, 32'd20));
    send(1'b1, register_word(8'h19, 32'd4));
    send(1'b1, register_word(8'h1a, 32'd6));
    send(1'b1, register_word(8'h1b, 32'd1));
    send(1'b1, register_word(8'h00, 32'd1));

    // traffic, a new pattern committed mid-run, then a stop
    answer(TrafficCycles / 2);
    send(1'b1, register_word(8'h01, 32'h0000_0f0f));
    send(1'b1, register_word(8'h03, 32'd13));
    send(1'b1, register_word(8'h04, 32'd0));
    answer(TrafficCycles / 2);
    send(1'b1, register_word(8'h00, 32'd0));
    answer(100);

    $display("fourstate: %0d cycles checked, %0d requests, %0d sample words, %0d clipped partition words",
             checked, requests, samples, clipped_words);
    if (requests == 0 || samples == 0 || clipped_words == 0) begin
      $display("FAIL fourstate: the run did not reach requests, samples and clips");
      unknown++;
    end
    if (unknown == 0) begin
      $display("fourstate: 1 passed, 0 failed");
    end else begin
      $display("fourstate: %0d unknown values; 0 passed, 1 failed", unknown);
    end
    $finish;
  end

endmodule
