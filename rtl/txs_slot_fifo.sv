module txs_slot_fifo (
  input  logic       clk,
  input  logic       reset,
  input  logic       push,
  input  logic [5:0] push_slot,
  input  logic       push_format,
  input  logic       push_first,
  input  logic       push_last,
  input  logic       word_accept,
  output logic [4:0] count,
  output logic       head_valid,
  output logic [5:0] head_slot,
  output logic       head_format,
  output logic       head_first,
  output logic       head_last,
  output logic       head_seen
);

  localparam int Depth = 20;

  logic [8:0] entries [Depth];
  logic [8:0] push_entry;
  logic       pop;

  assign push_entry = {push_slot, push_format, push_first, push_last};

  // second word retires the head
  assign pop = word_accept & head_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_seen <= 1'b0;
    end else if (pop) begin
      head_seen <= 1'b0;
    end else if (word_accept) begin
      head_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (push & ~pop) begin
      count <= count + 5'd1;
    end else if (pop & ~push) begin
      count <= count - 5'd1;
    end
  end

  // shift register, head in entry 0
  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic load_push;

    assign load_push = push & (pop ? (count == 5'(i + 1)) : (count == 5'(i)));

    if (i < Depth - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (load_push) begin
          entries[i] <= push_entry;
        end else if (pop) begin
          entries[i] <= entries[i + 1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (load_push) begin
          entries[i] <= push_entry;
        end
      end
    end
  end

  assign head_valid = (count != 5'd0);
  assign {head_slot, head_format, head_first, head_last} = entries[0];

endmodule
