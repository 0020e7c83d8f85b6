module txs_shaper (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          enc_valid,
  input  logic          enc_type,
  input  logic [255:0]  enc_data,
  output logic          fmt_req_valid,
  output logic          fmt_req_format,
  output logic          smp_valid,
  output logic          smp_frame,
  output logic [1023:0] smp_data,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [51:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [51:0]   scan_out
);

  // reset
  logic       core_reset;
  logic [7:0] preeq_rst_n;

  txs_reset_tree u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_reset  (core_reset),
    .preeq_rst_n (preeq_rst_n)
  );

  // link input register (edge 1)
  logic         link_valid;
  logic         link_type;
  logic [255:0] link_data;

  txs_link_input u_link (
    .clk        (clk),
    .reset      (core_reset),
    .enc_valid  (enc_valid),
    .enc_type   (enc_type),
    .enc_data   (enc_data),
    .link_valid (link_valid),
    .link_type  (link_type),
    .link_data  (link_data)
  );

  // configuration registers
  logic        run;
  logic        pending_full;
  logic [63:0] pending_pattern;
  logic [6:0]  pending_length;
  logic        pending_take;
  logic [7:0]  scale_qpsk;
  logic [7:0]  scale_16qam;
  logic [7:0]  min_qpsk;
  logic [7:0]  max_qpsk;
  logic [7:0]  min_16qam;
  logic [7:0]  max_16qam;
  logic [14:0] clip_high_qpsk;
  logic [14:0] clip_low_qpsk;
  logic [14:0] clip_high_16qam;
  logic [14:0] clip_low_16qam;
  logic [7:0]  trim_step;
  logic        trim_enable;
  logic        trim_qpsk;
  logic [7:0]  trim_qpsk_scale;
  logic        trim_16qam;
  logic [7:0]  trim_16qam_scale;

  txs_config u_config (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .link_valid       (link_valid),
    .link_type        (link_type),
    .link_kind        (link_data[0]),
    .link_address     (link_data[15:8]),
    .link_value       (link_data[63:32]),
    .pending_take     (pending_take),
    .trim_qpsk        (trim_qpsk),
    .trim_qpsk_scale  (trim_qpsk_scale),
    .trim_16qam       (trim_16qam),
    .trim_16qam_scale (trim_16qam_scale),
    .run              (run),
    .pending_full     (pending_full),
    .pending_pattern  (pending_pattern),
    .pending_length   (pending_length),
    .scale_qpsk       (scale_qpsk),
    .scale_16qam      (scale_16qam),
    .min_qpsk         (min_qpsk),
    .max_qpsk         (max_qpsk),
    .min_16qam        (min_16qam),
    .max_16qam        (max_16qam),
    .clip_high_qpsk   (clip_high_qpsk),
    .clip_low_qpsk    (clip_low_qpsk),
    .clip_high_16qam  (clip_high_16qam),
    .clip_low_16qam   (clip_low_16qam),
    .trim_step        (trim_step),
    .trim_enable      (trim_enable)
  );

  // request sequencer and slot fifo
  logic [4:0] outstanding;
  logic       push;
  logic [5:0] push_slot;
  logic       push_format;
  logic       push_first;
  logic       push_last;

  txs_request_seq u_sequencer (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .link_valid      (link_valid),
    .run             (run),
    .pending_full    (pending_full),
    .pending_pattern (pending_pattern),
    .pending_length  (pending_length),
    .outstanding     (outstanding),
    .pending_take    (pending_take),
    .push            (push),
    .push_slot       (push_slot),
    .push_format     (push_format),
    .push_first      (push_first),
    .push_last       (push_last),
    .fmt_req_valid   (fmt_req_valid),
    .fmt_req_format  (fmt_req_format)
  );

  logic       word_accept;
  logic       head_valid;
  logic [5:0] head_slot;
  logic       head_format;
  logic       head_first;
  logic       head_last;
  logic       head_seen;

  txs_slot_fifo u_fifo (
    .clk         (clk),
    .reset       (core_reset),
    .push        (push),
    .push_slot   (push_slot),
    .push_format (push_format),
    .push_first  (push_first),
    .push_last   (push_last),
    .word_accept (word_accept),
    .count       (outstanding),
    .head_valid  (head_valid),
    .head_slot   (head_slot),
    .head_format (head_format),
    .head_first  (head_first),
    .head_last   (head_last),
    .head_seen   (head_seen)
  );

  // decode and map (edge 2)
  logic         map_valid;
  logic         map_tap_read;
  logic         map_tap_write;
  logic [5:0]   map_addr;
  logic         map_format;
  logic         map_frame;
  logic         map_last;
  logic [767:0] map_data;

  txs_decode_map u_decode (
    .clk           (clk),
    .reset         (core_reset),
    .link_valid    (link_valid),
    .link_type     (link_type),
    .link_data     (link_data),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .head_format   (head_format),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_seen     (head_seen),
    .scale_qpsk    (scale_qpsk),
    .scale_16qam   (scale_16qam),
    .word_accept   (word_accept),
    .map_valid     (map_valid),
    .map_tap_read  (map_tap_read),
    .map_tap_write (map_tap_write),
    .map_addr      (map_addr),
    .map_format    (map_format),
    .map_frame     (map_frame),
    .map_last      (map_last),
    .map_data      (map_data)
  );

  // window launch (edge 3)
  logic [7:0]   win_valid;
  logic [959:0] win_data;
  logic [7:0]   tap_read;
  logic [7:0]   tap_write;
  logic [47:0]  tap_addr;
  logic         tag_valid;
  logic         tag_format;
  logic         tag_frame;
  logic         tag_last;

  txs_window u_window (
    .clk           (clk),
    .reset         (core_reset),
    .map_valid     (map_valid),
    .map_tap_read  (map_tap_read),
    .map_tap_write (map_tap_write),
    .map_addr      (map_addr),
    .map_format    (map_format),
    .map_frame     (map_frame),
    .map_last      (map_last),
    .map_data      (map_data),
    .win_valid     (win_valid),
    .win_data      (win_data),
    .tap_read      (tap_read),
    .tap_write     (tap_write),
    .tap_addr      (tap_addr),
    .tag_valid     (tag_valid),
    .tag_format    (tag_format),
    .tag_frame     (tag_frame),
    .tag_last      (tag_last)
  );

  // partitions (edges 4 to 8)
  logic [1023:0] eq_data;
  logic [39:0]   eq_clip;

  assign scan_out[3:0] = 4'd0;

  txs_preeq u_preeq_0 (
    .clk       (clk),
    .rst_n     (preeq_rst_n[0]),
    .win_valid (win_valid[0]),
    .win_data  (win_data[119:0]),
    .tap_read  (tap_read[0]),
    .tap_write (tap_write[0]),
    .tap_addr  (tap_addr[5:0]),
    .eq_data   (eq_data[127:0]),
    .eq_clip   (eq_clip[4:0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:4]),
    .scan_out  (scan_out[9:4])
  );

  txs_preeq u_preeq_1 (
    .clk       (clk),
    .rst_n     (preeq_rst_n[1]),
    .win_valid (win_valid[1]),
    .win_data  (win_data[239:120]),
    .tap_read  (tap_read[1]),
    .tap_write (tap_write[1]),
    .tap_addr  (tap_addr[11:6]),
    .eq_data   (eq_data[255:128]),
    .eq_clip   (eq_clip[9:5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:10]),
    .scan_out  (scan_out[15:10])
  );

  txs_preeq u_preeq_2 (
    .clk       (clk),
    .rst_n     (preeq_rst_n[2]),
    .win_valid (win_valid[2]),
    .win_data  (win_data[359:240]),
    .tap_read  (tap_read[2]),
    .tap_write (tap_write[2]),
    .tap_addr  (tap_addr[17:12]),
    .eq_data   (eq_data[383:256]),
    .eq_clip   (eq_clip[14:10]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[21:16]),
    .scan_out  (scan_out[21:16])
  );

  txs_preeq u_preeq_3 (
    .clk       (clk),
    .rst_n     (preeq_rst_n[3]),
    .win_valid (win_valid[3]),
    .win_data  (win_data[479:360]),
    .tap_read  (tap_read[3]),
    .tap_write (tap_write[3]),
    .tap_addr  (tap_addr[23:18]),
    .eq_data   (eq_data[511:384]),
    .eq_clip   (eq_clip[19:15]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:22]),
    .scan_out  (scan_out[27:22])
  );

  txs_preeq u_preeq_4 (
    .clk       (clk),
    .rst_n     (preeq_rst_n[4]),
    .win_valid (win_valid[4]),
    .win_data  (win_data[599:480]),
    .tap_read  (tap_read[4]),
    .tap_write (tap_write[4]),
    .tap_addr  (tap_addr[29:24]),
    .eq_data   (eq_data[639:512]),
    .eq_clip   (eq_clip[24:20]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[33:28]),
    .scan_out  (scan_out[33:28])
  );

  txs_preeq u_preeq_5 (
    .clk       (clk),
    .rst_n     (preeq_rst_n[5]),
    .win_valid (win_valid[5]),
    .win_data  (win_data[719:600]),
    .tap_read  (tap_read[5]),
    .tap_write (tap_write[5]),
    .tap_addr  (tap_addr[35:30]),
    .eq_data   (eq_data[767:640]),
    .eq_clip   (eq_clip[29:25]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[39:34]),
    .scan_out  (scan_out[39:34])
  );

  txs_preeq u_preeq_6 (
    .clk       (clk),
    .rst_n     (preeq_rst_n[6]),
    .win_valid (win_valid[6]),
    .win_data  (win_data[839:720]),
    .tap_read  (tap_read[6]),
    .tap_write (tap_write[6]),
    .tap_addr  (tap_addr[41:36]),
    .eq_data   (eq_data[895:768]),
    .eq_clip   (eq_clip[34:30]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[45:40]),
    .scan_out  (scan_out[45:40])
  );

  txs_preeq u_preeq_7 (
    .clk       (clk),
    .rst_n     (preeq_rst_n[7]),
    .win_valid (win_valid[7]),
    .win_data  (win_data[959:840]),
    .tap_read  (tap_read[7]),
    .tap_write (tap_write[7]),
    .tap_addr  (tap_addr[47:42]),
    .eq_data   (eq_data[1023:896]),
    .eq_clip   (eq_clip[39:35]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[51:46]),
    .scan_out  (scan_out[51:46])
  );

  // return capture (edge 9)
  logic          ret_valid;
  logic          ret_format;
  logic          ret_frame;
  logic          ret_last;
  logic [1023:0] ret_data;
  logic [39:0]   ret_clip;

  txs_return u_return (
    .clk        (clk),
    .reset      (core_reset),
    .tag_valid  (tag_valid),
    .tag_format (tag_format),
    .tag_frame  (tag_frame),
    .tag_last   (tag_last),
    .eq_data    (eq_data),
    .eq_clip    (eq_clip),
    .ret_valid  (ret_valid),
    .ret_format (ret_format),
    .ret_frame  (ret_frame),
    .ret_last   (ret_last),
    .ret_data   (ret_data),
    .ret_clip   (ret_clip)
  );

  // output register (edge 10)
  txs_sample_output u_out (
    .clk       (clk),
    .reset     (core_reset),
    .ret_valid (ret_valid),
    .ret_frame (ret_frame),
    .ret_data  (ret_data),
    .smp_valid (smp_valid),
    .smp_frame (smp_frame),
    .smp_data  (smp_data)
  );

  // power-ratio control (edges 10 to 12)
  txs_power_ctrl u_power (
    .clk              (clk),
    .reset            (core_reset),
    .ret_valid        (ret_valid),
    .ret_format       (ret_format),
    .ret_last         (ret_last),
    .ret_clip         (ret_clip),
    .scale_qpsk       (scale_qpsk),
    .scale_16qam      (scale_16qam),
    .min_qpsk         (min_qpsk),
    .max_qpsk         (max_qpsk),
    .min_16qam        (min_16qam),
    .max_16qam        (max_16qam),
    .clip_high_qpsk   (clip_high_qpsk),
    .clip_low_qpsk    (clip_low_qpsk),
    .clip_high_16qam  (clip_high_16qam),
    .clip_low_16qam   (clip_low_16qam),
    .trim_step        (trim_step),
    .trim_enable      (trim_enable),
    .trim_qpsk        (trim_qpsk),
    .trim_qpsk_scale  (trim_qpsk_scale),
    .trim_16qam       (trim_16qam),
    .trim_16qam_scale (trim_16qam_scale)
  );

endmodule
