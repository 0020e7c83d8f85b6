module txs_request_seq (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        link_valid,
  input  logic        run,
  input  logic        pending_full,
  input  logic [63:0] pending_pattern,
  input  logic [6:0]  pending_length,
  input  logic [4:0]  outstanding,
  output logic        pending_take,
  output logic        push,
  output logic [5:0]  push_slot,
  output logic        push_format,
  output logic        push_first,
  output logic        push_last,
  output logic        fmt_req_valid,
  output logic        fmt_req_format
);

  localparam logic [5:0] HoldOffCycles = 6'd40;
  localparam logic [4:0] Credits = 5'd20;

  // hold-off count
  // Once the count has reached 0 it stays there until the next reset, so link
  // traffic in normal operation never holds the sequencer back.
  logic [5:0] hold_off;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_off <= HoldOffCycles;
    end else if (hold_off == 6'd0) begin
      hold_off <= 6'd0;
    end else if (link_valid) begin
      hold_off <= HoldOffCycles;
    end else begin
      hold_off <= hold_off - 6'd1;
    end
  end

  // issue decision
  logic        running;
  logic [5:0]  slot;
  logic [63:0] active_pattern;
  logic [5:0]  active_last;
  logic        issue;
  logic        frame_start;
  logic        last_slot;
  logic        slot_format;

  assign issue = (hold_off == 6'd0) & (outstanding < Credits) & (running | run);
  assign frame_start = (slot == 6'd0);
  assign last_slot = (slot == active_last);
  assign pending_take = issue & frame_start & pending_full;

  // Slot 0 reads a full pending pattern directly, because the copy into the
  // active pattern happens at the same edge.
  always_comb begin
    if (frame_start & pending_full) begin
      slot_format = pending_pattern[0];
    end else begin
      slot_format = active_pattern[slot];
    end
  end

  // slot walk
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      slot <= 6'd0;
    end else if (issue) begin
      if (last_slot) begin
        running <= run;
        slot <= 6'd0;
      end else begin
        running <= 1'b1;
        slot <= slot + 6'd1;
      end
    end
  end

  // active pattern and length
  logic active_clk;

  txs_clock_gate u_gate_active (
    .clk       (clk),
    .enable    (reset | pending_take),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset) begin
      active_pattern <= '0;
      active_last <= 6'd7;
    end else begin
      active_pattern <= pending_pattern;
      active_last <= 6'(pending_length - 7'd1);
    end
  end

  // fifo entry
  assign push = issue;
  assign push_slot = slot;
  assign push_format = slot_format;
  assign push_first = frame_start;
  assign push_last = last_slot;

  // request output register
  always_ff @(posedge clk) begin
    if (reset) begin
      fmt_req_valid <= 1'b0;
      fmt_req_format <= 1'b0;
    end else begin
      fmt_req_valid <= issue;
      fmt_req_format <= issue & slot_format;
    end
  end

endmodule
