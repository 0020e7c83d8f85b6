module txs_preeq_stripe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         tap_load,
  input  logic [111:0] tap_data,
  input  logic [47:0]  window,
  output logic [31:0]  equalized,
  output logic [3:0]   clipped
);

  // tap register (edge 6)
  logic         tap_clk;
  logic [111:0] taps;

  txs_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (tap_load),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    taps <= tap_data;
  end

  // rails of symbols n-1 and n
  logic [11:0] x_in_phase;
  logic [11:0] x_quadrature;
  logic [11:0] y_in_phase;
  logic [11:0] y_quadrature;

  assign x_in_phase = {window[29:24], window[5:0]};
  assign x_quadrature = {window[35:30], window[11:6]};
  assign y_in_phase = {window[41:36], window[17:12]};
  assign y_quadrature = {window[47:42], window[23:18]};

  // polarization filters
  txs_preeq_filter u_filter_x (
    .clk        (clk),
    .in_phase   (x_in_phase),
    .quadrature (x_quadrature),
    .taps       (taps[55:0]),
    .equalized  (equalized[15:0]),
    .clipped    (clipped[1:0])
  );

  txs_preeq_filter u_filter_y (
    .clk        (clk),
    .in_phase   (y_in_phase),
    .quadrature (y_quadrature),
    .taps       (taps[111:56]),
    .equalized  (equalized[31:16]),
    .clipped    (clipped[3:2])
  );

endmodule
