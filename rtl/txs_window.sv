module txs_window (
  input  logic         clk,
  input  logic         reset,
  input  logic         map_valid,
  input  logic         map_tap_read,
  input  logic         map_tap_write,
  input  logic [5:0]   map_addr,
  input  logic         map_format,
  input  logic         map_frame,
  input  logic         map_last,
  input  logic [767:0] map_data,
  output logic [7:0]   win_valid,
  output logic [959:0] win_data,
  output logic [7:0]   tap_read,
  output logic [7:0]   tap_write,
  output logic [47:0]  tap_addr,
  output logic         tag_valid,
  output logic         tag_format,
  output logic         tag_frame,
  output logic         tag_last
);

  // symbol -1 history
  logic [23:0] last_symbol;
  logic [1:0]  recent_valid;
  logic [23:0] previous_symbol;

  always_ff @(posedge clk) begin
    if (map_valid) begin
      last_symbol <= map_data[767:744];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[0], map_valid};
    end
  end

  assign previous_symbol = (recent_valid != 2'b00) ? last_symbol : '0;

  // launch registers (edge 3), one set per partition
  for (genvar k = 0; k < 8; k++) begin : g_launch
    logic [119:0] window;

    if (k == 0) begin : g_first
      assign window[23:0] = previous_symbol;
    end else begin : g_inner
      assign window[23:0] = map_data[96 * k - 24 +: 24];
    end

    assign window[119:24] = map_data[96 * k +: 96];

    always_ff @(posedge clk) begin
      if (reset) begin
        win_valid[k] <= 1'b0;
        tap_read[k] <= 1'b0;
        tap_write[k] <= 1'b0;
      end else begin
        win_valid[k] <= map_valid;
        tap_read[k] <= map_tap_read;
        tap_write[k] <= map_tap_write;
      end
    end

    always_ff @(posedge clk) begin
      tap_addr[6 * k +: 6] <= map_addr;
      win_data[120 * k + 112 +: 8] <= window[119:112];
      win_data[120 * k +: 112] <= map_tap_write ? map_data[111:0] : window[111:0];
    end
  end

  // word tags beside the partitions
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= map_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_format <= map_format;
    tag_frame <= map_frame;
    tag_last <= map_last;
  end

endmodule
