module txs_return (
  input  logic          clk,
  input  logic          reset,
  input  logic          tag_valid,
  input  logic          tag_format,
  input  logic          tag_frame,
  input  logic          tag_last,
  input  logic [1023:0] eq_data,
  input  logic [39:0]   eq_clip,
  output logic          ret_valid,
  output logic          ret_format,
  output logic          ret_frame,
  output logic          ret_last,
  output logic [1023:0] ret_data,
  output logic [39:0]   ret_clip
);

  // Six stages cover the partition's five edges and the capture at edge 9.
  localparam int Stages = 6;

  logic [Stages-1:0] valid_line;
  logic [Stages-1:0] format_line;
  logic [Stages-1:0] frame_line;
  logic [Stages-1:0] last_line;

  // tag delay line
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[Stages-2:0], tag_valid};
    end
  end

  always_ff @(posedge clk) begin
    format_line <= {format_line[Stages-2:0], tag_format};
    frame_line <= {frame_line[Stages-2:0], tag_frame};
    last_line <= {last_line[Stages-2:0], tag_last};
  end

  assign ret_valid = valid_line[Stages-1];
  assign ret_format = format_line[Stages-1];
  assign ret_frame = frame_line[Stages-1];
  assign ret_last = last_line[Stages-1];

  // return capture (edge 9)
  always_ff @(posedge clk) begin
    ret_data <= eq_data;
    ret_clip <= eq_clip;
  end

endmodule
