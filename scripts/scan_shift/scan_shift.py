#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)", re.M)
SCAN_IN = re.compile(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "endmodule", "reg"}


class Failure(Exception):
    pass


def read_netlist(path):
    if not path.is_file():
        raise Failure("no netlist %s" % path)
    text = path.read_text()
    module = MODULE.search(text)
    if not module:
        raise Failure("no module in %s" % path)
    masters = [match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]
    scan_in = SCAN_IN.search(text)
    return {
        "name": module.group(1),
        "masters": masters,
        "chains": int(scan_in.group(1)) + 1 if scan_in else 0,
        "flops": sum(1 for master in masters if master.startswith("SDFH")),
    }


def run(command, log, limit):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise Failure("%s timed out after %d s, see %s" % (command[0], limit, log))
    if result.returncode != 0:
        raise Failure("%s stopped with status %d, see %s" % (command[0], result.returncode, log))


def check(arguments):
    output = pathlib.Path(arguments.out).resolve()
    output.mkdir(parents=True, exist_ok=True)
    for tool in ("verilator", "make", "g++"):
        if shutil.which(tool) is None:
            raise Failure("%s is not installed" % tool)

    # netlists and the flops they hold
    top = read_netlist(pathlib.Path(arguments.netlist))
    netlists = [pathlib.Path(arguments.netlist).resolve()]
    expected = top["flops"]
    depth = top["flops"]
    masters = set(top["masters"])
    if top["name"] == "txs_shaper":
        partition = read_netlist(pathlib.Path(arguments.partition))
        if partition["name"] != "txs_preeq":
            raise Failure("%s holds %s, not txs_preeq" % (arguments.partition, partition["name"]))
        copies = top["masters"].count("txs_preeq")
        if copies == 0:
            raise Failure("no txs_preeq instance in %s" % arguments.netlist)
        expected += copies * partition["flops"]
        depth = max(depth, partition["flops"])
        masters |= set(partition["masters"])
        netlists.append(pathlib.Path(arguments.partition).resolve())
        print("scan_shift: %s with %d own scan flops and %d copies of txs_preeq with %d each" %
              (top["name"], top["flops"], copies, partition["flops"]))
    elif top["name"] == "txs_preeq":
        print("scan_shift: txs_preeq with %d scan flops" % top["flops"])
    else:
        raise Failure("unknown top module %s" % top["name"])
    if top["chains"] == 0 or expected == 0:
        raise Failure("%s has no scan_in bus or no scan flops" % arguments.netlist)

    # cell models from Liberty, the macro from the repository
    cells = sorted(master for master in masters if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")))
    others = sorted(masters - set(cells) - {"txs_preeq", "fakeram7_64x28"})
    if others:
        raise Failure("no model for %s" % " ".join(others))
    models = output / "cells.sv"
    run([sys.executable, str(HERE / "cell_models.py"), "--platform", arguments.platform, "--output", str(models)] + cells,
        output / "cells.log", 300)

    # build and shift
    build = output / "obj"
    shutil.rmtree(build, ignore_errors=True)
    command = [
        "verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_shift_tb",
        "-GCHAINS=%d" % top["chains"], "-GDEPTH=%d" % (depth + 8),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--Mdir", str(build), "-o", "scan_shift", "--stats",
        # the model runs a few thousand cycles, so an unoptimized build is quicker overall
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
    ]
    if top["name"] == "txs_shaper":
        command.append("-DSCAN_TOP_SHAPER")
    command += [str(HERE / "scan_shift.vlt"), str(HERE / "scan_shift_tb.sv"), str(models)] + [str(netlist) for netlist in netlists]
    command.append(str(pathlib.Path(arguments.macro_model).resolve()))
    run(command, output / "build.log", arguments.build_limit)
    simulation = output / "simulation.log"
    run([str(build / "scan_shift")], simulation, arguments.run_limit)

    # verdict
    text = simulation.read_text()
    lengths = {int(chain): (int(length), inverting == "inverting")
               for chain, length, inverting in re.findall(r"^scan_shift: chain (\d+) length (\d+) (inverting|not inverting)$",
                                                          text, re.M)}
    failures = re.findall(r"^FAIL .*$", text, re.M)
    if not re.search(r"^scan_shift: %d chains, \d+ flops in all, \d+ failed$" % top["chains"], text, re.M):
        failures.append("FAIL scan_shift: the simulation gave no summary, see %s" % simulation)
    for chain in range(top["chains"]):
        if chain in lengths:
            length, inverting = lengths[chain]
            print("scan_shift: chain %2d length %5d %s" % (chain, length, "inverting" if inverting else "not inverting"))
    found = sum(length for length, _ in lengths.values())
    broken = {int(chain) for chain in re.findall(r"^FAIL scan_shift: chain (\d+) ", text, re.M)}
    if set(lengths) | broken != set(range(top["chains"])):
        failures.append("FAIL scan_shift: %d of %d chains reported, see %s" % (len(lengths) + len(broken), top["chains"],
                                                                             simulation))
    elif len(lengths) == top["chains"] and found != expected:
        failures.append("FAIL scan_shift: the chains hold %d flops, the netlist has %d scan flops" % (found, expected))
    for failure in failures:
        print(failure)
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition")
    parser.add_argument("--macro-model", default="models/fakeram7_64x28.sv")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--build-limit", type=int, default=1500)
    parser.add_argument("--run-limit", type=int, default=600)
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except Failure as failure:
        print("FAIL scan_shift: %s" % failure)
        passed = False
    print("scan_shift: %d passed, %d failed" % (passed, not passed))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
