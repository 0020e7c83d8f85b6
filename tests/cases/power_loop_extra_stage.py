#!/usr/bin/env python3
import pathlib
import re
import shutil
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
stages = int(sys.argv[3]) if len(sys.argv) > 3 else 1

if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

# the return capture reaches the clip sum through extra registers
control = target / "txs_power_ctrl.sv"
text = control.read_text()
ports_end = text.find("\n);\n")
if ports_end < 0 or not re.search(r"\bret_clip\b", text[ports_end:]):
    sys.exit("power_loop_extra_stage: no return inputs found in %s" % control)
ports_end += len("\n);\n")
body = re.sub(r"\bret_(valid|format|last|clip)\b", r"late_\1", text[ports_end:])
stage = """
  localparam int ExtraStages = %d;

  logic [ExtraStages:1] valid_stage;
  logic [ExtraStages:1] format_stage;
  logic [ExtraStages:1] last_stage;
  logic [39:0]          clip_stage [1:ExtraStages];
  logic                 late_valid;
  logic                 late_format;
  logic                 late_last;
  logic [39:0]          late_clip;

  always_ff @(posedge clk) begin
    valid_stage[1] <= reset ? 1'b0 : ret_valid;
    format_stage[1] <= ret_format;
    last_stage[1] <= ret_last;
    clip_stage[1] <= ret_clip;
    for (int i = 2; i <= ExtraStages; i++) begin
      valid_stage[i] <= reset ? 1'b0 : valid_stage[i - 1];
      format_stage[i] <= format_stage[i - 1];
      last_stage[i] <= last_stage[i - 1];
      clip_stage[i] <= clip_stage[i - 1];
    end
  end

  assign late_valid = valid_stage[ExtraStages];
  assign late_format = format_stage[ExtraStages];
  assign late_last = last_stage[ExtraStages];
  assign late_clip = clip_stage[ExtraStages];
""" % stages
control.write_text(text[:ports_end] + stage + body)
print("power_loop_extra_stage: %s written with %d extra stages before the clip sum" % (target, stages))
