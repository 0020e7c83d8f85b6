#!/usr/bin/env python3
import pathlib
import shutil
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])

if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

# the request count of the slot FIFO loses its reset
fifo = target / "txs_slot_fifo.sv"
text = fifo.read_text()
reset_branch = """    if (reset) begin
      count <= '0;
    end else if (push & ~pop) begin"""
if text.count(reset_branch) != 1:
    sys.exit("fourstate_reset_removed: the reset of count was not found in %s" % fifo)
fifo.write_text(text.replace(reset_branch, "    if (push & ~pop) begin"))
print("fourstate_reset_removed: %s written without the reset of count" % target)
