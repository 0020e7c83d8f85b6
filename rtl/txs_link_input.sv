module txs_link_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         enc_valid,
  input  logic         enc_type,
  input  logic [255:0] enc_data,
  output logic         link_valid,
  output logic         link_type,
  output logic [255:0] link_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= enc_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_type <= enc_type;
    link_data <= enc_data;
  end

endmodule
