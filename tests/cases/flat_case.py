import argparse
from collections import defaultdict
from pathlib import Path

BUFFER = {"A": ("input",), "Y": ("output",)}
GATE = {"A": ("input",), "B": ("input",), "Y": ("output",)}
CELLS = {
    "BUFx4_ASAP7_75t_R": BUFFER,
    "BUFx12f_ASAP7_75t_R": BUFFER,
    "BUFx2_ASAP7_75t_R": BUFFER,
    "HB4xp67_ASAP7_75t_R": BUFFER,
    "INVx1_ASAP7_75t_R": BUFFER,
    "NAND2x1_ASAP7_75t_R": GATE,
    "AND2x2_ASAP7_75t_R": GATE,
    "DFFHQNx1_ASAP7_75t_R": {"CLK": ("input",), "D": ("input",), "QN": ("output",)},
    "ICGx1_ASAP7_75t_R": {"CLK": ("input",), "ENA": ("input",), "SE": ("input",), "GCLK": ("output",)},
    "TIELOx1_ASAP7_75t_R": {"L": ("output",)},
    "fakeram7_64x28": {
        "clk": ("input",),
        "ce_in": ("input",),
        "we_in": ("input",),
        "addr_in": ("input", 5, 0),
        "wd_in": ("input", 27, 0),
        "rd_out": ("output", 27, 0),
    },
}

# parasitics of every net: a star from the driver through one node
DRIVER_RESISTANCE = 12.0
LOAD_RESISTANCE = 25.0
NODE_CAPACITANCE = 0.3
NODE_CAPACITANCE_PER_LOAD = 0.15
PIN_CAPACITANCE = 0.1

# late_window takes about 280 ps of setup at SS from one instance's
# win_data, leaving it some 100 ps worse than alone yet positive flat
VARIANTS = {
    "slow": ("flat_top_slow.spef", {("window_1", None): 3000000.0}, ()),
    "late_window": ("flat_top_late_window.spef", {("window_1", "u_preeq_1:win_data[1]"): 300000.0}, ()),
    "unannotated": ("flat_top_unannotated.spef", {}, ("link_type",)),
    "clock_late": ("clock_tree_late.spef", {("clk", "u_clkroot:A"): 800000.0}, ()),
    "clock_skew": ("clock_tree_skew.spef", {("clk_spine", "u_preeq_1:clk"): 60000.0}, ()),
}


def bits(name, msb, lsb):
    return [f"{name}[{index}]" for index in range(msb, lsb - 1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.wires = []
        self.groups = [[]]

    def port(self, direction, name, msb=None, lsb=None):
        self.ports.append((direction, name, msb, lsb))

    def wire(self, name, msb=None, lsb=None):
        self.wires.append((name, msb, lsb))

    def cell(self, cell, name, **connections):
        self.groups[-1].append((cell, name, connections))

    def group(self):
        self.groups.append([])

    def pins(self):
        return {name: (direction,) if msb is None else (direction, msb, lsb) for direction, name, msb, lsb in self.ports}

    def ranges(self):
        found = {name: (msb, lsb) for name, msb, lsb in self.wires}
        found.update({name: (msb, lsb) for _, name, msb, lsb in self.ports})
        return found

    def instances(self):
        return [instance for group in self.groups for instance in group]


def preeq():
    module = Module("txs_preeq")
    module.port("input", "clk")
    module.port("input", "rst_n")
    module.port("input", "win_valid")
    module.port("input", "win_data", 1, 0)
    module.port("input", "tap_read")
    module.port("input", "tap_write")
    module.port("input", "tap_addr", 1, 0)
    module.port("output", "eq_data", 1, 0)
    module.port("output", "eq_clip", 1, 0)
    module.port("input", "scan_en")
    module.port("input", "scan_in", 0, 0)
    module.port("output", "scan_out", 0, 0)

    for name in ["clk_local", "clk_ram", "scan_held", "scan_delayed"]:
        module.wire(name)
    module.wire("window_held", 2, 0)
    for name in ["read_held", "read_delayed", "write_held"]:
        module.wire(name)
    module.wire("address_held", 1, 0)
    for name in ["clk_gated", "enable", "window_0", "window_1", "tie_low", "read_0"]:
        module.wire(name)
    module.wire("read_unused", 27, 1)
    module.wire("mixed")
    module.wire("out_1")

    module.cell("BUFx4_ASAP7_75t_R", "u_clkbuf", A="clk", Y="clk_local")
    module.cell("BUFx12f_ASAP7_75t_R", "u_clkbuf_ram", A="clk_local", Y="clk_ram")
    module.cell("AND2x2_ASAP7_75t_R", "u_enable", A="win_valid", B="rst_n", Y="enable")
    module.cell("ICGx1_ASAP7_75t_R", "u_icg", CLK="clk_local", ENA="enable", SE="scan_en", GCLK="clk_gated")
    module.group()

    module.cell("DFFHQNx1_ASAP7_75t_R", "u_win_0", CLK="clk_local", D="win_data[0]", QN="window_0")
    module.cell("DFFHQNx1_ASAP7_75t_R", "u_win_1", CLK="clk_gated", D="win_data[1]", QN="window_1")
    module.group()

    # hold buffers on the port inputs and ahead of the tap macro
    module.cell("BUFx2_ASAP7_75t_R", "u_window_hold_0", A="window_0", Y="window_held[0]")
    module.cell("BUFx2_ASAP7_75t_R", "u_window_hold_1", A="window_held[0]", Y="window_held[1]")
    module.cell("HB4xp67_ASAP7_75t_R", "u_window_hold_2", A="window_held[1]", Y="window_held[2]")
    module.cell("BUFx2_ASAP7_75t_R", "u_read_delay", A="tap_read", Y="read_delayed")
    module.cell("HB4xp67_ASAP7_75t_R", "u_read_hold", A="read_delayed", Y="read_held")
    module.cell("HB4xp67_ASAP7_75t_R", "u_write_hold", A="tap_write", Y="write_held")
    for bit in range(2):
        module.cell("HB4xp67_ASAP7_75t_R", f"u_address_hold_{bit}", A=f"tap_addr[{bit}]", Y=f"address_held[{bit}]")
    module.cell("TIELOx1_ASAP7_75t_R", "u_tie", L="tie_low")
    module.cell("fakeram7_64x28", "u_ram", clk="clk_ram", ce_in="read_held", we_in="write_held",
                addr_in=["tie_low"] * 4 + bits("address_held", 1, 0),
                wd_in=["tie_low"] * 27 + ["window_held[2]"],
                rd_out=bits("read_unused", 27, 1) + ["read_0"])
    module.group()

    module.cell("NAND2x1_ASAP7_75t_R", "u_mix", A="window_1", B="read_0", Y="mixed")
    module.cell("DFFHQNx1_ASAP7_75t_R", "u_out_0", CLK="clk_local", D="mixed", QN="eq_data[0]")
    module.cell("DFFHQNx1_ASAP7_75t_R", "u_out_1", CLK="clk_gated", D="window_0", QN="out_1")
    module.cell("BUFx2_ASAP7_75t_R", "u_outbuf_1", A="out_1", Y="eq_data[1]")
    module.cell("DFFHQNx1_ASAP7_75t_R", "u_clip_0", CLK="clk_local", D="window_1", QN="eq_clip[0]")
    module.cell("INVx1_ASAP7_75t_R", "u_clip_1", A="mixed", Y="eq_clip[1]")
    module.cell("BUFx2_ASAP7_75t_R", "u_scan_hold_0", A="scan_in[0]", Y="scan_delayed")
    module.cell("HB4xp67_ASAP7_75t_R", "u_scan_hold_1", A="scan_delayed", Y="scan_held")
    module.cell("DFFHQNx1_ASAP7_75t_R", "u_scan", CLK="clk_local", D="scan_held", QN="scan_out[0]")
    return module


def top(partitions):
    module = Module("txs_shaper")
    module.port("input", "clk")
    module.port("input", "rst_n")
    module.port("input", "enc_valid")
    module.port("input", "enc_type")
    module.port("input", "enc_data", 1, 0)
    module.port("output", "fmt_req_valid")
    module.port("output", "fmt_req_format")
    module.port("output", "smp_valid")
    module.port("output", "smp_frame")
    module.port("output", "smp_data", 1, 0)
    module.port("input", "scan_en")
    module.port("input", "scan_in", partitions - 1, 0)
    module.port("output", "scan_out", partitions - 1, 0)

    for name in ["clk_root", "clk_west", "clk_spine", "clk_link", "clk_return"]:
        module.wire(name)
    module.wire("link_held", 3, 0)
    module.wire("link_delayed", 3, 0)
    for name in ["reset_0", "reset_sync", "link_0", "link_1", "link_valid", "link_type", "mapped_0",
                 "window_0", "window_1", "tap_command", "tap_write", "valid_held", "tap_delayed", "tap_held"]:
        module.wire(name)
    module.wire("address_held", 1, 0)
    module.wire("scan_return", partitions - 1, 0)
    for name in ["eq_data", "eq_clip"]:
        for copy in range(partitions):
            module.wire(f"{name}_{copy}", 1, 0)
    for name in ["return_0", "return_1", "return_2", "return_3", "clip_sum", "clip_late", "clip_held"]:
        module.wire(name)

    # clock tree: the link flops hang off the west branch, the partitions
    # and the return flops off the spine
    module.cell("BUFx4_ASAP7_75t_R", "u_clkroot", A="clk", Y="clk_root")
    module.cell("BUFx4_ASAP7_75t_R", "u_clkbuf_west", A="clk_root", Y="clk_west")
    module.cell("BUFx4_ASAP7_75t_R", "u_clkbuf_spine", A="clk_root", Y="clk_spine")
    module.cell("BUFx4_ASAP7_75t_R", "u_clkbuf_link", A="clk_west", Y="clk_link")
    module.cell("BUFx4_ASAP7_75t_R", "u_clkbuf_return", A="clk_spine", Y="clk_return")
    module.group()

    module.cell("DFFHQNx1_ASAP7_75t_R", "u_reset_0", CLK="clk_link", D="rst_n", QN="reset_0")
    module.cell("DFFHQNx1_ASAP7_75t_R", "u_reset_1", CLK="clk_link", D="reset_0", QN="reset_sync")
    module.group()

    link_inputs = ["enc_data[0]", "enc_data[1]", "enc_valid", "enc_type"]
    for bit, port in enumerate(link_inputs):
        module.cell("BUFx2_ASAP7_75t_R", f"u_link_delay_{bit}", A=port, Y=f"link_delayed[{bit}]")
        module.cell("HB4xp67_ASAP7_75t_R", f"u_link_hold_{bit}", A=f"link_delayed[{bit}]", Y=f"link_held[{bit}]")
    for bit, name in enumerate(["u_link_0", "u_link_1", "u_link_valid", "u_link_type"]):
        module.cell("DFFHQNx1_ASAP7_75t_R", name, CLK="clk_link", D=f"link_held[{bit}]", QN=name[2:])
    module.cell("NAND2x1_ASAP7_75t_R", "u_map", A="link_0", B="link_type", Y="mapped_0")
    module.cell("DFFHQNx1_ASAP7_75t_R", "u_window_0", CLK="clk_return", D="mapped_0", QN="window_0")
    module.cell("DFFHQNx1_ASAP7_75t_R", "u_window_1", CLK="clk_return", D="link_1", QN="window_1")
    module.cell("DFFHQNx1_ASAP7_75t_R", "u_tap", CLK="clk_return", D="link_type", QN="tap_command")
    module.group()

    # hold buffers on the partition ports, without which their hold paths at
    # FF are more than 25 ps worse flat than alone
    module.cell("HB4xp67_ASAP7_75t_R", "u_valid_hold", A="link_valid", Y="valid_held")
    module.cell("HB4xp67_ASAP7_75t_R", "u_tap_hold_0", A="tap_command", Y="tap_delayed")
    module.cell("HB4xp67_ASAP7_75t_R", "u_tap_hold_1", A="tap_delayed", Y="tap_held")
    module.cell("INVx1_ASAP7_75t_R", "u_tap_write", A="tap_held", Y="tap_write")
    for bit in range(2):
        module.cell("HB4xp67_ASAP7_75t_R", f"u_address_hold_{bit}", A=f"window_{bit}", Y=f"address_held[{bit}]")
    for copy in range(partitions):
        module.cell("HB4xp67_ASAP7_75t_R", f"u_scan_hold_{copy}", A=f"scan_return[{copy}]", Y=f"scan_out[{copy}]")
    module.group()

    window = ["window_1", "window_0"]
    for copy in range(partitions):
        module.cell("txs_preeq", f"u_preeq_{copy}", clk="clk_spine", rst_n="reset_sync", win_valid="valid_held",
                    win_data=window, tap_read="tap_held", tap_write="tap_write", tap_addr=bits("address_held", 1, 0),
                    eq_data=bits(f"eq_data_{copy}", 1, 0), eq_clip=bits(f"eq_clip_{copy}", 1, 0),
                    scan_en="scan_en", scan_in=f"scan_in[{copy}]", scan_out=f"scan_return[{copy}]")
    module.group()

    returned = ["eq_data_0[0]", "eq_data_1[0]", "eq_data_0[1]", "eq_data_1[1]"]
    for bit, data in enumerate(returned):
        module.cell("DFFHQNx1_ASAP7_75t_R", f"u_return_{bit}", CLK="clk_return", D=data, QN=f"return_{bit}")
    module.cell("NAND2x1_ASAP7_75t_R", "u_clip_sum", A="eq_clip_0[1]", B="eq_clip_1[1]", Y="clip_sum")
    module.cell("NAND2x1_ASAP7_75t_R", "u_clip_late", A="eq_clip_0[0]", B="eq_clip_1[0]", Y="clip_late")
    module.cell("DFFHQNx1_ASAP7_75t_R", "u_clip_0", CLK="clk_return", D="clip_sum", QN="clip_held")
    module.cell("DFFHQNx1_ASAP7_75t_R", "u_clip_1", CLK="clk_return", D="clip_late", QN="fmt_req_valid")
    module.group()

    samples = [("u_smp_0", "return_0", "smp_data[0]"), ("u_smp_1", "return_1", "smp_data[1]"),
               ("u_smp_valid", "link_valid", "smp_valid"), ("u_smp_frame", "return_2", "smp_frame"),
               ("u_req_format", "return_3", "fmt_req_format"), ("u_clip_2", "clip_held", None)]
    for name, data, output in samples:
        module.cell("DFFHQNx1_ASAP7_75t_R", name, CLK="clk_link", D=data, QN=output)
    return module


def pin_bits(pin, spec, value):
    values = value if isinstance(value, list) else [value]
    names = [pin] if len(spec) == 1 else bits(pin, spec[1], spec[2])
    if len(names) != len(values):
        raise SystemExit(f"pin {pin} has {len(names)} bits and {len(values)} nets")
    return zip(names, values)


# bus runs as a slice or as the whole bus
def expression(value, ranges):
    if not isinstance(value, list):
        return value or ""
    runs = []
    for net in value:
        name, _, index = net.partition("[")
        index = int(index[:-1]) if index else None
        if runs and index is not None and runs[-1][0] == name and runs[-1][2] == index + 1:
            runs[-1][2] = index
        else:
            runs.append([name, index, index])
    parts = []
    for name, high, low in runs:
        if high is None:
            parts.append(name)
        elif ranges.get(name) == (high, low):
            parts.append(name)
        elif high == low:
            parts.append(f"{name}[{high}]")
        else:
            parts.append(f"{name}[{high}:{low}]")
    return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"


def wrap(statement, width=110):
    lines = []
    while len(statement) > width:
        cut = statement.rfind(", .", 0, width) + 1 or statement.rfind(", ", 0, width) + 1
        lines.append(statement[:cut])
        statement = "    " + statement[cut:].lstrip()
    return lines + [statement]


def verilog(module, cells):
    ranges = module.ranges()
    lines = [f"module {module.name} ({', '.join(name for _, name, _, _ in module.ports)});"]
    for direction, name, msb, lsb in module.ports:
        lines.append(f"  {direction} {name};" if msb is None else f"  {direction} [{msb}:{lsb}] {name};")
    lines.append("")
    for name, msb, lsb in module.wires:
        lines.append(f"  wire {name};" if msb is None else f"  wire [{msb}:{lsb}] {name};")
    for group in module.groups:
        lines.append("")
        for cell, name, connections in group:
            for pin in connections:
                if pin not in cells[cell]:
                    raise SystemExit(f"{cell} has no pin {pin}")
            parts = [f".{pin}({expression(value, ranges)})" for pin, value in connections.items()]
            lines += wrap(f"  {cell} {name} (" + ", ".join(parts) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(module, cells, resistances=None, left_out=()):
    resistances = resistances or {}
    pins = defaultdict(list)
    for cell, name, connections in module.instances():
        for pin, value in connections.items():
            spec = cells[cell][pin]
            for bit, net in pin_bits(pin, spec, value):
                if net:
                    pins[net].append((f"{name}:{bit}", spec[0]))
    ports = {}
    for direction, name, msb, lsb in module.ports:
        for bit in [name] if msb is None else bits(name, msb, lsb):
            ports[bit] = direction

    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{module.name}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{port} {'I' if direction == 'input' else 'O'}" for port, direction in sorted(ports.items())]

    for net in sorted(set(pins) | set(ports)):
        if net in left_out:
            continue
        connected = [("*I", pin, direction) for pin, direction in reversed(pins[net])]
        if net in ports:
            connected.append(("*P", net, ports[net]))
        drivers = [pin for kind, pin, direction in connected
                   if (kind == "*I" and direction == "output") or (kind == "*P" and direction == "input")]
        if len(drivers) != 1:
            raise SystemExit(f"net {net} has drivers {drivers}")
        loads = [pin for _, pin, _ in connected if pin != drivers[0]]
        node = NODE_CAPACITANCE + NODE_CAPACITANCE_PER_LOAD * len(loads)
        lines += ["", f"*D_NET {net} {node + PIN_CAPACITANCE * len(loads):.3f}", "*CONN"]
        lines += [f"{kind} {pin} {'I' if direction == 'input' else 'O'}" for kind, pin, direction in connected]
        lines += ["*CAP", f"1 {net}:1 {node:.3f}"]
        lines += [f"{number} {load} {PIN_CAPACITANCE:.3f}" for number, load in enumerate(loads, 2)]
        lines += ["*RES", f"1 {drivers[0]} {net}:1 {DRIVER_RESISTANCE:.1f}"]
        for number, load in enumerate(loads, 2):
            resistance = resistances.get((net, load), resistances.get((net, None), LOAD_RESISTANCE))
            lines.append(f"{number} {net}:1 {load} {resistance:.1f}")
        lines.append("*END")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the small two-partition case of the timing checks.")
    parser.add_argument("directory", type=Path)
    parser.add_argument("--variant", action="append", default=[], choices=sorted(VARIANTS),
                        help="also write the top parasitics with this fault")
    arguments = parser.parse_args()

    partition = preeq()
    design = top(partitions=2)
    cells = dict(CELLS, txs_preeq=partition.pins())
    files = {
        "flat_preeq.v": verilog(partition, cells),
        "flat_top.v": verilog(design, cells),
        "flat_preeq.spef": spef(partition, cells),
        "flat_top.spef": spef(design, cells),
    }
    for variant in arguments.variant:
        name, resistances, left_out = VARIANTS[variant]
        files[name] = spef(design, cells, resistances, left_out)

    arguments.directory.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (arguments.directory / name).write_text(text)


if __name__ == "__main__":
    main()
