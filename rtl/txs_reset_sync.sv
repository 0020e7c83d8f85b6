module txs_reset_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= async_in;
    stage_2 <= stage_1;
  end

  assign sync_out = stage_2;

endmodule
