import argparse
from pathlib import Path

import flat_case


# The small top drives scan_en straight into the partitions, which leaves its
# hold at FF in mode shift some 50 ps worse flat than alone. This top holds it
# back by a buffer, as it does the other partition inputs.
def top(partitions):
    module = flat_case.top(partitions)
    module.wire("scan_enable_held")
    module.group()
    module.cell("HB4xp67_ASAP7_75t_R", "u_scan_enable_hold", A="scan_en", Y="scan_enable_held")
    for cell, _, connections in module.instances():
        if cell == "txs_preeq":
            connections["scan_en"] = "scan_enable_held"
    return module


def main():
    parser = argparse.ArgumentParser(description="Writes the small case's top with a hold buffer on scan_en.")
    parser.add_argument("directory", type=Path)
    arguments = parser.parse_args()

    design = top(partitions=2)
    cells = dict(flat_case.CELLS, txs_preeq=flat_case.preeq().pins())
    arguments.directory.mkdir(parents=True, exist_ok=True)
    (arguments.directory / "flat_top_scan_enable.v").write_text(flat_case.verilog(design, cells))
    (arguments.directory / "flat_top_scan_enable.spef").write_text(flat_case.spef(design, cells))


if __name__ == "__main__":
    main()
