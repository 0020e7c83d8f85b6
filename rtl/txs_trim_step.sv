module txs_trim_step (
  input  logic [7:0] scale,
  input  logic [7:0] step,
  input  logic [7:0] minimum,
  input  logic [7:0] maximum,
  output logic [7:0] lowered,
  output logic [7:0] raised
);

  logic [8:0] difference;
  logic [8:0] sum;

  // the difference goes negative when the step exceeds the scale
  assign difference = {1'b0, scale} - {1'b0, step};
  assign sum = {1'b0, scale} + {1'b0, step};

  assign lowered = (difference[8] | (difference[7:0] < minimum)) ? minimum : difference[7:0];
  assign raised = (sum > {1'b0, maximum}) ? maximum : sum[7:0];

endmodule
