`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 6,
  parameter int DEPTH = 2000
);

  // alternating bits, a quiet run, one walking one and a second quiet run;
  // each quiet run is longer than any chain, so only one delay fits the one
  localparam int ALTERNATE = DEPTH;
  localparam int QUIET = DEPTH + 2;
  localparam int CYCLES = ALTERNATE + QUIET + 1 + QUIET;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit stimulus [CYCLES];
  bit response [CHAINS][CYCLES];

`ifdef SCAN_TOP_SHAPER
  txs_shaper dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .enc_valid (1'b0),
    .enc_type  (1'b0),
    .enc_data  (256'd0),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  txs_preeq dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .win_valid (1'b0),
    .win_data  (120'd0),
    .tap_read  (1'b0),
    .tap_write (1'b0),
    .tap_addr  (6'd0),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #5 clk = ~clk;

  initial begin
    int failures;
    int total;

    for (int t = 0; t < CYCLES; t++) begin
      if (t < ALTERNATE) begin
        stimulus[t] = t[0];
      end else begin
        stimulus[t] = (t == ALTERNATE + QUIET);
      end
    end

    // drive at the falling edge, sample once the inputs have settled
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      scan_in = {CHAINS{stimulus[t]}};
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][t] = scan_out[chain];
      end
    end

    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int fits;
      int length;
      bit inverted;

      fits = 0;
      length = -1;
      inverted = 0;
      for (int delay = 0; delay <= DEPTH; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit agrees;
          agrees = 1;
          for (int t = delay; t < CYCLES && agrees; t++) begin
            if (response[chain][t] != (stimulus[t - delay] ^ polarity[0])) begin
              agrees = 0;
            end
          end
          if (agrees) begin
            fits++;
            length = delay;
            inverted = polarity[0];
          end
        end
      end

      if (fits == 1) begin
        if (inverted) begin
          $display("scan_shift: chain %0d length %0d inverting", chain, length);
        end else begin
          $display("scan_shift: chain %0d length %0d not inverting", chain, length);
        end
        total += length;
      end else if (fits == 0) begin
        $display("FAIL scan_shift: chain %0d shows the pattern at no length up to %0d", chain, DEPTH);
        failures++;
      end else begin
        $display("FAIL scan_shift: chain %0d fits %0d lengths", chain, fits);
        failures++;
      end
    end

    $display("scan_shift: %0d chains, %0d flops in all, %0d failed", CHAINS, total, failures);
    $finish;
  end

endmodule
