module txs_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic       core_reset,
  output logic [7:0] preeq_rst_n
);

  logic sync_rst_n;

  txs_reset_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (sync_rst_n)
  );

  // tree stage, top logic and partitions
  always_ff @(posedge clk) begin
    core_reset <= ~sync_rst_n;
    preeq_rst_n <= {8{sync_rst_n}};
  end

endmodule
