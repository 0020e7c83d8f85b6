module txs_sample_output (
  input  logic          clk,
  input  logic          reset,
  input  logic          ret_valid,
  input  logic          ret_frame,
  input  logic [1023:0] ret_data,
  output logic          smp_valid,
  output logic          smp_frame,
  output logic [1023:0] smp_data
);

  logic sample_valid;

  assign sample_valid = ret_valid & ~reset;

  always_ff @(posedge clk) begin
    smp_valid <= sample_valid;
    smp_frame <= sample_valid & ret_frame;
  end

  // zero samples whenever no word is valid
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      smp_data <= ret_data;
    end else begin
      smp_data <= '0;
    end
  end

endmodule
