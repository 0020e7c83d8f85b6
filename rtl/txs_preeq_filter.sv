module txs_preeq_filter (
  input  logic        clk,
  input  logic [11:0] in_phase,
  input  logic [11:0] quadrature,
  input  logic [55:0] taps,
  output logic [15:0] equalized,
  output logic [1:0]  clipped
);

  // in-phase rail: hII direct, hIQ cross
  txs_preeq_rail u_rail_i (
    .clk            (clk),
    .direct_samples (in_phase),
    .cross_samples  (quadrature),
    .direct_taps    (taps[13:0]),
    .cross_taps     (taps[41:28]),
    .equalized      (equalized[7:0]),
    .clipped        (clipped[0])
  );

  // quadrature rail: hQQ direct, hQI cross
  txs_preeq_rail u_rail_q (
    .clk            (clk),
    .direct_samples (quadrature),
    .cross_samples  (in_phase),
    .direct_taps    (taps[27:14]),
    .cross_taps     (taps[55:42]),
    .equalized      (equalized[15:8]),
    .clipped        (clipped[1])
  );

endmodule
