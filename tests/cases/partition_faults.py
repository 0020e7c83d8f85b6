#!/usr/bin/env python3
import pathlib
import shutil
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
fault = sys.argv[3]

faults = {
    "reset_stuck": ("txs_preeq.sv", "    in_rst_n <= rst_n;", "    in_rst_n <= 1'b1;"),
    "load_valid_reset": ("txs_preeq.sv", "      load_valid <= 1'b0;", "      load_valid <= access_valid;"),
    "tap_read_reset": ("txs_preeq.sv", "      in_tap_read <= 1'b0;", "      in_tap_read <= tap_read;"),
    "tap_write_reset": ("txs_preeq.sv", "      in_tap_write <= 1'b0;", "      in_tap_write <= tap_write;"),
    "tap_load_always": ("txs_preeq.sv", "      tap_load <= in_tap_read;", "      tap_load <= 1'b1;"),
    "scan_enable_inverted": ("txs_clock_gate.sv", "    .SE   (scan_en),", "    .SE   (~scan_en),"),
}
if fault not in faults:
    sys.exit("partition_faults: unknown fault %s, one of %s" % (fault, ", ".join(faults)))

if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

name, before, after = faults[fault]
path = target / name
text = path.read_text()
if text.count(before) != 1:
    sys.exit("partition_faults: '%s' was not found once in %s" % (before.strip(), path))
path.write_text(text.replace(before, after))
print("partition_faults: %s written with %s" % (target, fault))
