module txs_preeq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         win_valid,
  input  logic [119:0] win_data,
  input  logic         tap_read,
  input  logic         tap_write,
  input  logic [5:0]   tap_addr,
  output logic [127:0] eq_data,
  output logic [4:0]   eq_clip,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]   scan_out
);

  // chains are stitched in the layout
  assign scan_out = 6'd0;

  // input registers (edge 4)
  logic         in_rst_n;
  logic         in_valid;
  logic [119:0] in_window;
  logic         in_tap_read;
  logic         in_tap_write;
  logic [5:0]   in_tap_addr;

  always_ff @(posedge clk) begin
    in_rst_n <= rst_n;
    in_window <= win_data;
    in_tap_addr <= tap_addr;
  end

  always_ff @(posedge clk) begin
    if (!in_rst_n) begin
      in_valid <= 1'b0;
      in_tap_read <= 1'b0;
      in_tap_write <= 1'b0;
    end else begin
      in_valid <= win_valid;
      in_tap_read <= tap_read;
      in_tap_write <= tap_write;
    end
  end

  // tap store (edge 5)
  logic         tap_access;
  logic [111:0] tap_data;

  assign tap_access = in_tap_read | in_tap_write;

  txs_tap_ram u_tap_ram_0 (
    .clk        (clk),
    .enable     (tap_access),
    .write      (in_tap_write),
    .address    (in_tap_addr),
    .write_data (in_window[27:0]),
    .read_data  (tap_data[27:0])
  );

  txs_tap_ram u_tap_ram_1 (
    .clk        (clk),
    .enable     (tap_access),
    .write      (in_tap_write),
    .address    (in_tap_addr),
    .write_data (in_window[55:28]),
    .read_data  (tap_data[55:28])
  );

  txs_tap_ram u_tap_ram_2 (
    .clk        (clk),
    .enable     (tap_access),
    .write      (in_tap_write),
    .address    (in_tap_addr),
    .write_data (in_window[83:56]),
    .read_data  (tap_data[83:56])
  );

  txs_tap_ram u_tap_ram_3 (
    .clk        (clk),
    .enable     (tap_access),
    .write      (in_tap_write),
    .address    (in_tap_addr),
    .write_data (in_window[111:84]),
    .read_data  (tap_data[111:84])
  );

  // window delay and tap load enable (edge 5)
  logic         access_valid;
  logic [119:0] access_window;
  logic         tap_load;

  always_ff @(posedge clk) begin
    access_window <= in_window;
  end

  always_ff @(posedge clk) begin
    if (!in_rst_n) begin
      access_valid <= 1'b0;
      tap_load <= 1'b0;
    end else begin
      access_valid <= in_valid;
      tap_load <= in_tap_read;
    end
  end

  // window delay (edge 6)
  logic         load_valid;
  logic [119:0] load_window;

  always_ff @(posedge clk) begin
    load_window <= access_window;
  end

  always_ff @(posedge clk) begin
    if (!in_rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= access_valid;
    end
  end

  // stripes, one for each symbol position
  logic [127:0] stripe_data;
  logic [15:0]  stripe_clip;

  txs_preeq_stripe u_stripe_0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .tap_load  (tap_load),
    .tap_data  (tap_data),
    .window    (load_window[47:0]),
    .equalized (stripe_data[31:0]),
    .clipped   (stripe_clip[3:0])
  );

  txs_preeq_stripe u_stripe_1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .tap_load  (tap_load),
    .tap_data  (tap_data),
    .window    (load_window[71:24]),
    .equalized (stripe_data[63:32]),
    .clipped   (stripe_clip[7:4])
  );

  txs_preeq_stripe u_stripe_2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .tap_load  (tap_load),
    .tap_data  (tap_data),
    .window    (load_window[95:48]),
    .equalized (stripe_data[95:64]),
    .clipped   (stripe_clip[11:8])
  );

  txs_preeq_stripe u_stripe_3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .tap_load  (tap_load),
    .tap_data  (tap_data),
    .window    (load_window[119:72]),
    .equalized (stripe_data[127:96]),
    .clipped   (stripe_clip[15:12])
  );

  // valid of the product stage (edge 7)
  logic product_valid;

  always_ff @(posedge clk) begin
    if (!in_rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= load_valid;
    end
  end

  // clip count
  logic [4:0] clip_count;

  always_comb begin
    clip_count = 5'd0;
    for (int flag = 0; flag < 16; flag++) begin
      clip_count = clip_count + 5'(stripe_clip[flag]);
    end
  end

  // output registers (edge 8)
  always_ff @(posedge clk) begin
    eq_data <= stripe_data;
  end

  always_ff @(posedge clk) begin
    if (!in_rst_n) begin
      eq_clip <= 5'd0;
    end else if (product_valid) begin
      eq_clip <= clip_count;
    end else begin
      eq_clip <= 5'd0;
    end
  end

endmodule
