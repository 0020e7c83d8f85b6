#!/usr/bin/env python3
"""Second partition budget from a flat run's port slack tables.

Reads the per-instance port slack tables that `make port-slack` writes
(port_slack_SS.csv for setup, port_slack_FF.csv for hold), the partition's
port directions from its RTL and the first budget, and writes the second
budget as a Tcl file of per-group figures.

For each port group the top's share of the path in the flat run is the first
budget's figure plus what the worst instance lost flat against the partition
alone (alone slack minus flat slack, setup at SS). The second budget gives the
top that share and 10 ps more, so that the partition, re-closed alone on it,
is timed 10 ps harder than it stands in the worst place. For hold the share
is taken at FF the same way and 10 ps less is budgeted.

Usage: second_budget.py FIRST_BUDGET RTL SS_CSV FF_CSV LATENCY_SS OUT_TCL OUT_CSV
Exits non-zero on a missing file, an unparsed row or a group without rows.
"""
import csv
import re
import sys

MARGIN = 10.0


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_budget(path):
    values = {}
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"missing {path}: {error}")
    for name, value in re.findall(r"^set\s+(preeq_\w+)\s+([-\d.]+)", text, re.M):
        values[name] = float(value)
    for name in ("preeq_input_max", "preeq_input_min", "preeq_output_max", "preeq_output_min"):
        if name not in values:
            stop(f"{path} has no {name}")
    return values


def read_directions(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"missing {path}: {error}")
    directions = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text, re.M):
        directions[name] = direction
    if not directions:
        stop(f"no ports found in {path}")
    return directions


def read_table(path):
    rows = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        stop(f"missing {path}: {error}")
    with stream:
        reader = csv.DictReader(stream)
        need = {"instance", "port", "setup_flat", "setup_alone", "hold_flat", "hold_alone"}
        if not reader.fieldnames or not need <= set(reader.fieldnames):
            stop(f"{path} lacks the columns {sorted(need)}")
        for number, row in enumerate(reader, start=2):
            for key in ("setup_flat", "setup_alone", "hold_flat", "hold_alone"):
                if row[key] == "none":
                    row[key] = None
                    continue
                try:
                    row[key] = float(row[key])
                except ValueError:
                    stop(f"{path} line {number}: unparsed {key} '{row[key]}'")
            rows.append(row)
    if not rows:
        stop(f"{path} holds no rows")
    return rows


def worst_loss(rows, group, kind):
    worst = None
    for row in rows:
        if row["port"] != group or row[f"{kind}_flat"] is None or row[f"{kind}_alone"] is None:
            continue
        loss = row[f"{kind}_alone"] - row[f"{kind}_flat"]
        if worst is None or loss > worst[0]:
            worst = (loss, row["instance"], row[f"{kind}_flat"], row[f"{kind}_alone"])
    return worst


def main():
    if len(sys.argv) != 8:
        stop(__doc__.strip().splitlines()[-2])
    budget_path, rtl, ss_path, ff_path, latency_path, out_tcl, out_csv = sys.argv[1:]
    first = read_budget(budget_path)
    directions = read_directions(rtl)
    setup_rows = read_table(ss_path)
    hold_rows = read_table(ff_path)
    try:
        latency = float(open(latency_path).read().strip())
    except (OSError, ValueError) as error:
        stop(f"no latency in {latency_path}: {error}")

    groups = sorted({row["port"] for row in setup_rows})
    lines = []
    table = []
    for group in groups:
        if group not in directions:
            stop(f"{group} is not a port of the partition's RTL")
        direction = directions[group]
        setup = worst_loss(setup_rows, group, "setup")
        hold = worst_loss(hold_rows, group, "hold")
        if setup is None and hold is None:
            # a group with no constrained path keeps the first budget
            continue
        max_name, min_name = f"preeq_{direction}_max", f"preeq_{direction}_min"
        entry = {"group": group, "direction": direction}
        if setup is not None:
            entry.update(max_first=first[max_name], max_second=round(first[max_name] + setup[0] + MARGIN, 1),
                         max_instance=setup[1], max_flat=setup[2], max_alone=setup[3])
        if hold is not None:
            # hold: the flat run's share is the first figure less the loss
            entry.update(min_first=first[min_name], min_second=round(first[min_name] - hold[0] - MARGIN, 1),
                         min_instance=hold[1], min_flat=hold[2], min_alone=hold[3])
        table.append(entry)
        parts = []
        if "max_second" in entry:
            parts.append(f"max {entry['max_second']}")
        if "min_second" in entry:
            parts.append(f"min {entry['min_second']}")
        lines.append(f"  {group:<12} {{{' '.join(parts)}}}")

    with open(out_tcl, "w") as stream:
        stream.write("# Second partition budget, generated by scripts/timing/second_budget.py from\n")
        stream.write(f"# {ss_path} (setup) and {ff_path} (hold); do not edit by hand.\n")
        stream.write("# Per port group, ps from the mean register clock arrival: the top's share\n")
        stream.write("# of the path in the flat run's worst instance, with 10 ps of margin.\n")
        stream.write(f"set preeq_clock_latency_second {latency:.1f}   ;# pin to mean register at SS, as routed\n")
        stream.write("set preeq_budget_second {\n")
        stream.write("\n".join(lines) + "\n}\n")
    with open(out_csv, "w", newline="") as stream:
        fields = ["group", "direction", "max_first", "max_second", "max_instance", "max_flat", "max_alone",
                  "min_first", "min_second", "min_instance", "min_flat", "min_alone"]
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        for entry in table:
            writer.writerow(entry)
    print(f"second budget: {len(table)} port groups written to {out_tcl} and {out_csv}")


if __name__ == "__main__":
    main()
