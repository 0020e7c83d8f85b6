import csv
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
NUMBER = r"[-+]?\d[\d.]*(?:[eE][-+]?\d+)?"
ITEM = re.compile(rf"^({NUMBER}) % \(at most {NUMBER}\), ({NUMBER}) mV at (.+) \({NUMBER}, {NUMBER}\)$")


class CannotJudge(Exception):
    pass


def close(a, b, share=0.01):
    return abs(a - b) <= share * max(abs(a), abs(b), 1e-9)


def voltages(path, instance):
    """The voltages of the named instance's rows in a voltage file of the run's ir folder."""
    try:
        with open(path, newline="") as stream:
            rows = [row for row in csv.DictReader(stream) if row.get("Instance", "").replace("\\", "") == instance]
    except OSError as error:
        raise CannotJudge(f"{path}: {error.strerror}") from None
    if not rows:
        raise CannotJudge(f"{path} has no row for {instance}")
    try:
        return [float(row["Voltage"]) for row in rows]
    except (KeyError, TypeError, ValueError):
        raise CannotJudge(f"{path} has an unreadable voltage for {instance}") from None


def read_run(folder):
    """The level's name and, for each rail, its worst drop in % and mV and where."""
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise CannotJudge(f"{path}: {error.strerror}") from None
    except json.JSONDecodeError as error:
        raise CannotJudge(f"{path} is not JSON: {error}") from None
    name = report.get("top")
    check = report.get("checks", {}).get("ir")
    if not name or not isinstance(check, dict) or "ir" in report.get("not_run", []):
        raise CannotJudge(f"{path} holds no ir check")

    rails = {}
    for rail in RAILS:
        items = [item for item in check.get("items", []) if item.get("name") == f"drop/{rail}"]
        if len(items) != 1:
            raise CannotJudge(f"{name}: {len(items)} items drop/{rail} in {path}")
        match = ITEM.match(items[0].get("text", ""))
        if items[0].get("status") == "error" or not match:
            raise CannotJudge(f"{name}: no figure for {rail}: {items[0].get('text', '')!r}")
        share, millivolts, instance = float(match[1]), float(match[2]), match[3]
        if share <= 0:
            raise CannotJudge(f"{name}: a drop of {share} % on {rail} gives no supply")
        rails[rail] = {"pct": share, "mv": millivolts, "at": instance, "supply": millivolts / share / 10}

    # figures of the run
    figures = report.get("figures", {})
    for figure, key in (("ir_drop_pct", "pct"), ("ir_drop_mv", "mv")):
        if not isinstance(figures.get(figure), (int, float)):
            raise CannotJudge(f"{name}: no figure {figure} in {path}")
        if not close(figures[figure], max(entry[key] for entry in rails.values())):
            raise CannotJudge(f"{name}: {figure} {figures[figure]} is not the worst rail's")

    # The item's millivolts have three digits, so the supply is the worst
    # instance's voltage plus its drop, and the share only confirms it.
    power, ground = rails["VDD"], rails["VSS"]
    supply = min(voltages(Path(folder) / "ir" / "VDD.voltage.csv", power["at"])) + power["mv"] / 1e3
    for rail, entry in rails.items():
        if not close(entry["supply"], supply):
            raise CannotJudge(f"{name}: {rail} gives a supply of {entry['supply']:.4g} V, and ir/VDD.voltage.csv {supply:.4g} V")
    found = 1e3 * max(abs(value) for value in voltages(Path(folder) / "ir" / "VSS.voltage.csv", ground["at"]))
    if not close(found, ground["mv"], 0.02):
        raise CannotJudge(f"{name}: VSS rises {found:.3g} mV at {ground['at']} in ir/VSS.voltage.csv, {ground['mv']:.3g} mV in report.json")
    return name, supply, rails


def main(partition_folder, top_folder):
    levels = [read_run(partition_folder), read_run(top_folder)]
    (partition, supply, partition_rails), (top, top_supply, top_rails) = levels
    if partition == top:
        raise CannotJudge(f"both runs are of {top}")
    if not close(supply, top_supply):
        raise CannotJudge(f"{partition} is at {supply:.4g} V and {top} at {top_supply:.4g} V")

    print(f"static IR drop of both levels added, at most {LIMIT_PCT:g}% of the {supply:.3g} V supply "
          f"({10 * LIMIT_PCT * supply:.3g} mV)")
    print(f"     {'rail':<5} {partition:>18} {top:>18} {'sum':>18}")
    failed = 0
    for rail in RAILS:
        low, high = partition_rails[rail], top_rails[rail]
        share, millivolts = low["pct"] + high["pct"], low["mv"] + high["mv"]
        verdict = "pass" if share <= LIMIT_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {rail:<5} " + " ".join(f"{entry['pct']:>7.3f}% {entry['mv']:>6.3g} mV"
                                                for entry in (low, high, {"pct": share, "mv": millivolts})))
    for name, rails in ((partition, partition_rails), (top, top_rails)):
        print(f"     worst in {name}: " + ", ".join(f"{rail} at {rails[rail]['at']}" for rail in RAILS))
    print(f"ir_sum: {len(RAILS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: ir_sum.py PARTITION_RUN TOP_RUN")
    try:
        sys.exit(main(*sys.argv[1:]))
    except CannotJudge as error:
        print(f"ir_sum: cannot judge: {error}")
        sys.exit(2)
