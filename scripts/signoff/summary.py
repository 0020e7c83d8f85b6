import json
import os
import sys

FIGURES = [
    "die_width_um", "die_height_um", "die_area_um2", "placed_cells", "cell_area_um2",
    "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "clock_slew_ps",
    "ir_drop_pct", "power_mw", "drc_violations", "bench_symbols_per_cycle", "bench_latency_cycles",
]


def verdict(run):
    log = os.path.join(run, "..", "status", f"signoff_{os.path.basename(run)}.log")
    if not os.path.exists(log):
        return "not run"
    lines = [line for line in open(log) if line.startswith("SIGNOFF ")]
    if not lines:
        raise SystemExit(f"summary: {log} has no verdict line")
    return lines[-1].strip()


def main(out):
    status = os.path.join(out, "status")
    results = sorted(name[:-7] for name in os.listdir(status) if name.endswith(".result"))
    if not results:
        raise SystemExit(f"summary: no step results in {status}")
    print("Sign-off run")
    print("============")
    print()
    print("=========================== ==========")
    print("step                        result")
    print("=========================== ==========")
    for name in results:
        print(f"{name:<27} {open(os.path.join(status, name + '.result')).read().strip()}")
    print("=========================== ==========")
    for level in ("txs_preeq", "txs_shaper"):
        run = os.path.join(out, level)
        print()
        print(level)
        print("-" * len(level))
        print()
        print(verdict(run))
        report = os.path.join(run, "report.json")
        if not os.path.exists(report):
            print()
            print("no report.json")
            continue
        data = json.load(open(report))
        failed = [name for name, check in data["checks"].items() if check["status"] in ("fail", "error")]
        print()
        print("failed checks: " + (", ".join(failed) if failed else "none"))
        print()
        figures = data["figures"]
        for key in FIGURES:
            if key in figures:
                print(f"- {key}: {figures[key]:.6g}")


if __name__ == "__main__":
    main(sys.argv[1])
