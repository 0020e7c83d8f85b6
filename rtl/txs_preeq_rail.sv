module txs_preeq_rail (
  input  logic        clk,
  input  logic [11:0] direct_samples,
  input  logic [11:0] cross_samples,
  input  logic [13:0] direct_taps,
  input  logic [13:0] cross_taps,
  output logic [7:0]  equalized,
  output logic        clipped
);

  localparam int TERMS = 4;

  // terms 0 and 1 are the direct offsets -1, 0, terms 2 and 3 the cross offsets -1, 0
  logic [23:0] samples;
  logic [27:0] coefficients;

  assign samples = {cross_samples, direct_samples};
  assign coefficients = {cross_taps, direct_taps};

  // products
  logic signed [5:0]  operand [TERMS];
  logic signed [6:0]  coefficient [TERMS];
  logic signed [12:0] product [TERMS];

  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      operand[term] = samples[6*term +: 6];
      coefficient[term] = coefficients[7*term +: 7];
      product[term] = 13'(operand[term]) * 13'(coefficient[term]);
    end
  end

  // first adder level (edge 7)
  logic signed [13:0] direct_sum;
  logic signed [13:0] cross_sum;

  always_ff @(posedge clk) begin
    direct_sum <= 14'(product[0]) + 14'(product[1]);
    cross_sum <= 14'(product[2]) + 14'(product[3]);
  end

  // final sum with the rounding constant, saturation
  logic signed [14:0] total;
  logic signed [11:0] scaled;
  logic               negative;
  logic [7:0]         saturated;

  assign total = 15'(direct_sum) + 15'(cross_sum) + 15'sd4;
  assign scaled = 12'(total >>> 3);
  assign negative = scaled[11];

  // out of the 8-bit range unless bits 11 to 7 all equal the sign
  assign clipped = scaled[11:7] != {5{negative}};

  assign saturated = negative ? 8'h80 : 8'h7f;
  assign equalized = clipped ? saturated : scaled[7:0];

endmodule
