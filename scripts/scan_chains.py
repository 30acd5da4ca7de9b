#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re
import sys
from collections import defaultdict

PASS_THROUGH = re.compile(r"^sg13g2_(buf|clkbuf|dlygate\w*|inv|clkinv)_")
LATCH = re.compile(r"^sg13g2_dl[hl]r?q?_")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w*")
PAD = re.compile(r"^sg13g2_IOPad")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"sync\.stage")


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    cells = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[identifier(left)] = identifier(right)
            continue
        match = re.match(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)):
            if net.strip():
                pins[pin] = identifier(net)
        cells[identifier(match.group(2))] = (identifier(match.group(1)), pins)
    return cells, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def main():
    parser = argparse.ArgumentParser(description="Trace both scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--order", help="chain order written by the flow, to compare with")
    parser.add_argument("--chains", type=int, default=2)
    arguments = parser.parse_args()

    cells, aliases = read_netlist(arguments.netlist)
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            pins[pin] = resolve(net, aliases)
            loads[pins[pin]].append((name, pin))

    def pad_for(port, pin):
        for name, (cell, pins) in cells.items():
            if PAD.match(cell) and resolve(pins.get("pad", ""), aliases) == resolve(port, aliases):
                return name, pins.get(pin)
        sys.exit(f"FAIL no pad on port {port}")

    scan_out_pads = {pad_for(f"scan_out[{index}]", "c2p")[0] for index in range(arguments.chains)}

    def successors(net):
        """Scan inputs reached from a net through buffers, with their inversion."""
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, pin in loads.get(net, []):
                cell, pins = cells[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append((name, inverted))
                elif LATCH.match(cell) and pin == "D":
                    found.append((name, inverted))
                elif name in scan_out_pads and pin == "c2p":
                    found.append((name, inverted))
                elif PASS_THROUGH.match(cell) and "X" in pins:
                    pending.append((pins["X"], inverted))
                elif PASS_THROUGH.match(cell) and "Y" in pins:
                    pending.append((pins["Y"], inverted ^ 1))
        return found

    # Leave out the spare groups' flip-flops, which stay off the chains until an ECO uses them
    scan_flops = {name for name, (cell, _) in cells.items()
                  if SCAN_FLOP.match(cell) and not name.startswith("spare_")}
    chained = set()
    chains = []
    failed = False
    for index in range(arguments.chains):
        _, net = pad_for(f"scan_in[{index}]", "p2c")
        out_pad, _ = pad_for(f"scan_out[{index}]", "c2p")
        order = []
        inverted = 0
        lockups = 0
        while True:
            found = successors(net) if net else []
            if len(found) != 1:
                where = order[-1] if order else f"scan_in[{index}]"
                names = ", ".join(name for name, _ in found) or "nothing"
                print(f"FAIL chain {index} breaks after {where}: it reaches {names}")
                failed = True
                break
            name, flip = found[0]
            inverted ^= flip
            if name == out_pad:
                break
            if name in chained:
                print(f"FAIL chain {index} passes {name} twice")
                failed = True
                break
            chained.add(name)
            cell = cells[name][0]
            if LATCH.match(cell):
                lockups += 1
            order.append(name)
            net = cells[name][1].get("Q")
        flops = [name for name in order if name in scan_flops]
        chains.append(order)
        if order and order[-1] in scan_flops and SYNCHRONIZER_FIRST_STAGE.search(order[-1]):
            print(f"FAIL chain {index} ends on synchronizer stage {order[-1]}")
            failed = True
        print(f"chain {index}: {len(flops)} flip-flops, {lockups} lockup latches, "
              f"{'inverted' if inverted else 'not inverted'}")
        print(f"CHAIN {index} {len(flops)} {inverted}")

    missing = scan_flops - chained
    if missing:
        print(f"FAIL {len(missing)} scan flip-flops are on no chain, such as {sorted(missing)[0]}")
        failed = True

    if arguments.order:
        expected = defaultdict(list)
        with open(arguments.order) as order_file:
            for line in order_file:
                if line.strip() and not line.startswith("#"):
                    fields = line.split()
                    expected[int(fields[0])].append(fields[4].replace("\\", ""))
        for index, order in enumerate(chains):
            if [name.replace("\\", "") for name in order] != expected[index]:
                print(f"FAIL chain {index} differs from the order in {arguments.order}")
                failed = True
        print(f"chain order compared with {arguments.order}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
