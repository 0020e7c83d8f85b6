#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) ?\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^ assign (\S+) = (.*?)\s*;", re.M)


def fail(message):
    sys.exit("FAIL scan_broken_chain: %s" % message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--fault", choices=["tie", "swap"], default="tie")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = dict(PIN.findall(body))
        instances[name] = (master, pins, match.span())
        for pin in ("QN", "Y"):
            if pin in pins:
                driver[pins[pin]] = name
    aliases = dict(ASSIGN.findall(text))

    # walk the chain back from its output
    port_in = "scan_in[%d]" % arguments.chain
    net = aliases.get("scan_out[%d]" % arguments.chain, "scan_out[%d]" % arguments.chain)
    chain = []
    while net != port_in:
        name = driver.get(net)
        if name is None:
            fail("no driver of %s on chain %d" % (net, arguments.chain))
        master, pins, _ = instances[name]
        if master.startswith("SDFH"):
            chain.append(name)
            net = pins["SI"]
        elif master.startswith(("BUF", "INV", "HB")):
            net = pins["A"]
        else:
            fail("chain %d passes %s %s" % (arguments.chain, master, name))
        if len(chain) > 100000:
            fail("chain %d does not end" % arguments.chain)
    chain.reverse()
    if len(chain) < 20:
        fail("chain %d has only %d flops" % (arguments.chain, len(chain)))

    # new SI nets by flop
    middle = len(chain) // 2
    if arguments.fault == "tie":
        changes = {chain[middle]: "1'b0"}
    else:
        first, second = chain[middle], chain[middle + 10]
        changes = {first: instances[second][1]["SI"], second: instances[first][1]["SI"]}

    pieces = []
    position = 0
    for name, net in sorted(changes.items(), key=lambda item: instances[item[0]][2][0]):
        start, end = instances[name][2]
        block = text[start:end]
        # an escaped name ends at white space
        written = net + " " if net.startswith("\\") else net
        block, count = re.subn(r"\.SI\([^()]*\)", lambda _: ".SI(%s)" % written, block)
        if count != 1:
            fail("no SI pin on %s" % name)
        pieces += [text[position:start], block]
        position = end
        print("scan_broken_chain: chain %d flop %d of %d, %s, SI now %s" %
              (arguments.chain, chain.index(name), len(chain), name, net))
    pieces.append(text[position:])
    pathlib.Path(arguments.output).write_text("".join(pieces))


if __name__ == "__main__":
    main()
