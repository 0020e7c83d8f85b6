#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys

VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]

TOKEN = re.compile(
    r"\s+|/\*.*?\*/|//[^\n]*"
    r"|(?P<open>\w+)\s*\((?P<open_args>[^)]*)\)\s*\{"
    r"|(?P<complex>\w+)\s*\((?P<complex_args>(?:\"[^\"]*\"|[^)\"])*)\)\s*;?"
    r"|(?P<attr>\w+)\s*:\s*(?P<value>\"(?:[^\"\\]|\\.)*\"|[^;{}\n]*?)[ \t]*(?:;|\n|$)"
    r"|(?P<close>\})",
    re.S,
)
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
BRACE = re.compile(r"[{}]")
EXPRESSION_TOKEN = re.compile(r"\s*(\w+|[!*+^()&|'])")


class Failure(Exception):
    pass


def library_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read().replace("\\\n", " ")


def cell_body(text, start):
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start:brace.start()]
    raise Failure("unbalanced braces after offset %d" % start)


def parse_groups(text):
    root = {"type": "root", "args": "", "attrs": {}, "children": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise Failure("cannot parse Liberty near: %r" % text[position:position + 60])
        position = match.end()
        if match.group("open"):
            group = {"type": match.group("open"), "args": match.group("open_args").strip(' "'),
                     "attrs": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise Failure("unbalanced group")
        elif match.group("attr"):
            stack[-1]["attrs"][match.group("attr")] = match.group("value").strip().strip('"')
    if len(stack) != 1:
        raise Failure("unclosed group")
    return root


def expression(text, cell):
    verilog = []
    previous_operand = False
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Failure("%s: cannot read function %r" % (cell, text))
        token = match.group(1)
        position = match.end()
        operand = re.fullmatch(r"\w+", token) is not None or token == ")"
        if (re.fullmatch(r"\w+", token) or token in "(!") and previous_operand:
            raise Failure("%s: implicit operator in function %r" % (cell, text))
        if token == "'":
            raise Failure("%s: postfix negation in function %r" % (cell, text))
        verilog.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        if token in ("0", "1"):
            verilog[-1] = "1'b" + token
        previous_operand = operand
    return " ".join(verilog).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def cell_module(name, cell):
    pins = [child for child in cell["children"] if child["type"] == "pin"]
    ports = [pin for pin in pins if pin["attrs"].get("direction") in ("input", "output")]
    if not ports:
        raise Failure("%s: no signal pins" % name)
    lines = ["module %s (%s);" % (name, ", ".join(pin["args"] for pin in ports))]
    for pin in ports:
        lines.append("  %s %s;" % (pin["attrs"]["direction"], pin["args"]))

    if "clock_gating_integrated_cell" in cell["attrs"]:
        kind = cell["attrs"]["clock_gating_integrated_cell"]
        if kind != "latch_posedge_precontrol":
            raise Failure("%s: clock gate kind %s" % (name, kind))
        role = {}
        for pin in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin["attrs"].get(key) == "true":
                    role[key] = pin["args"]
        if len(role) != 4:
            raise Failure("%s: clock gate pins not found" % name)
        # the enable latch is open while the clock is low
        lines += [
            "  reg enabled;",
            "  always_latch if (!%s) enabled = %s | %s;" % (
                role["clock_gate_clock_pin"], role["clock_gate_enable_pin"], role["clock_gate_test_pin"]),
            "  assign %s = %s & enabled;" % (role["clock_gate_out_pin"], role["clock_gate_clock_pin"]),
            "endmodule",
        ]
        return "\n".join(lines)

    for child in cell["children"]:
        if child["type"] == "ff":
            state, inverse = [part.strip() for part in child["args"].split(",")]
            for key in ("clear", "preset"):
                if key in child["attrs"]:
                    raise Failure("%s: flop with %s is not modelled" % (name, key))
            clock = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", child["attrs"]["clocked_on"])
            if not clock:
                raise Failure("%s: clock %r is not modelled" % (name, child["attrs"]["clocked_on"]))
            lines += [
                "  reg %s;" % state,
                "  wire %s = ~%s;" % (inverse, state),
                "  always @(%s %s) %s <= %s;" % ("negedge" if clock.group(1) else "posedge", clock.group(2),
                                               state, expression(child["attrs"]["next_state"], name)),
            ]
        elif child["type"] == "latch":
            state, inverse = [part.strip() for part in child["args"].split(",")]
            for key in ("clear", "preset"):
                if key in child["attrs"]:
                    raise Failure("%s: latch with %s is not modelled" % (name, key))
            lines += [
                "  reg %s;" % state,
                "  wire %s = ~%s;" % (inverse, state),
                "  always_latch if (%s) %s = %s;" % (
                    expression(child["attrs"]["enable"], name), state, expression(child["attrs"]["data_in"], name)),
            ]
        elif child["type"] == "statetable":
            raise Failure("%s: state table is not modelled" % name)

    for pin in ports:
        if pin["attrs"]["direction"] != "output":
            continue
        function = pin["attrs"].get("function")
        if function is None:
            raise Failure("%s: output %s has no function" % (name, pin["args"]))
        lines.append("  assign %s = %s;" % (pin["args"], expression(function, name)))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--output", required=True)
    parser.add_argument("cells", nargs="+")
    arguments = parser.parse_args()

    library_dir = pathlib.Path(arguments.platform) / "lib" / "NLDM"
    wanted = {}
    for cell in arguments.cells:
        match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", cell)
        if not match:
            raise Failure("%s is not an ASAP7 standard cell" % cell)
        wanted.setdefault(VT_OF_SUFFIX[match.group(1)], set()).add(cell)

    modules = {}
    for vt, cells in sorted(wanted.items()):
        for family in FAMILIES:
            paths = sorted(library_dir.glob("asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (family, vt, arguments.corner)))
            paths = [path for path in paths if "FAKE" not in path.name]
            if len(paths) != 1:
                raise Failure("expected one %s %s %s library, found %d" % (family, vt, arguments.corner, len(paths)))
            text = library_text(paths[0])
            for match in CELL.finditer(text):
                if match.group(1) in cells and match.group(1) not in modules:
                    group = parse_groups(cell_body(text, match.end()))
                    modules[match.group(1)] = cell_module(match.group(1), group)

    missing = sorted(set(arguments.cells) - set(modules))
    if missing:
        raise Failure("no Liberty cell for %s" % " ".join(missing))
    pathlib.Path(arguments.output).write_text("\n\n".join(modules[cell] for cell in sorted(modules)) + "\n")
    print("cell_models: %d cells written to %s" % (len(modules), arguments.output))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print("FAIL cell_models: %s" % failure)
        sys.exit(1)
