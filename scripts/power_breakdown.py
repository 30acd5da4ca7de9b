#!/usr/bin/env python3
# Power breakdown of a signed-off layout

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

GROUP_FIGURES = {
    "macro": "macro_power_mw",
    "pad": "pad_power_mw",
    "clock": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
}
UNITS = [
    "arith_decoder", "lossless_builder", "refine_unit", "transform", "color_convert",
    "commit_unit", "packet_parser", "config_regs", "payload_fifo", "pixel_port",
    "rx_link", "mbist_core", "mbist_link", "clock_reset",
]
SHARED_CLOCK = "clock tree shared by units"
PHYSICAL = "fill, decap and antenna cells"
SPARE = "spare cells"
UNATTRIBUTED = "not attributed"
FULL_RATE = 0.99
TOLERANCE_MW = 0.01


class InputError(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def need_file(path):
    if not Path(path).is_file():
        raise InputError(f"missing input file {path}")
    return Path(path)


def mw(value):
    return f"{value * 1e3:.3f}"


def read_instances(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    with open(need_file(path), newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path} is empty")
        missing = [name for name in columns if name not in header]
        if missing:
            raise InputError(f"{path} has no column {', '.join(missing)} (header: {' '.join(header)})")
        index = [header.index(name) for name in columns]
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise InputError(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
            try:
                values = [float(row[i]) for i in index[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse a power value in {row}")
            power[row[index[0]]] = (row[index[1]], *values)
    if not power:
        raise InputError(f"{path} has no instance rows")
    return power


def read_figures(path):
    with open(need_file(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path} has no figures section")
    wanted = ["power_mw", *GROUP_FIGURES.values()]
    missing = [key for key in wanted if key not in figures]
    if missing:
        raise InputError(f"{path} has no figure {', '.join(missing)}")
    return report, {key: float(figures[key]) for key in wanted}


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    trailer = False
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match and not trailer:
                # Undo Tcl's quoting of brackets and dollar signs in the names.
                key = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[key] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot parse {line!r}")
                continue
            # The annotation loop closes the file, after the last pin.
            if line.startswith("foreach ") and activity:
                trailer = True
            if not trailer and line.strip():
                raise InputError(f"{path}:{number}: cannot parse {line!r}")
    if not trailer:
        raise InputError(f"{path} has no annotation loop after its pins, so it may be cut short")
    return activity


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.types = {}
        self.pins = collections.defaultdict(list)
        self.ports = {}
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        ended = False
        count = 0
        with open(need_file(path)) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind.startswith("#") or not line.strip():
                    continue
                if kind == "inst" and len(fields) == 4:
                    self.masters[fields[1]] = fields[2]
                    self.types[fields[1]] = fields[3]
                elif kind == "pin" and len(fields) == 6:
                    _, inst, pin, direction, net, role = fields
                    self.pins[inst].append((pin, direction, net, role))
                    count += 1
                    if net == "-":
                        continue
                    if direction == "output":
                        self.drivers[net].append((inst, pin))
                    else:
                        self.sinks[net].append((inst, pin))
                elif kind == "port" and len(fields) == 5:
                    _, name, direction, _, net = fields
                    self.ports[name] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "input":
                        self.drivers[net].append(("", name))
                    else:
                        self.sinks[net].append(("", name))
                elif kind == "end" and len(fields) == 2:
                    if int(fields[1]) != count:
                        raise InputError(f"{path}:{number}: {fields[1]} pins announced, {count} read")
                    ended = True
                else:
                    raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
        if not ended:
            raise InputError(f"{path} has no end line, so the dump was cut short")
        if not self.masters:
            raise InputError(f"{path} has no instances")

    def is_register(self, inst):
        return self.types.get(inst) in ("flop", "latch")

    def is_macro(self, inst):
        return self.types.get(inst) == "block"

    def is_pad(self, inst):
        return self.types.get(inst, "").startswith("pad")

    def is_physical(self, inst):
        return self.types.get(inst) in ("core_spacer", "core_antennacell", "cover", "core_welltap")

    def is_gate(self, inst):
        return self.masters.get(inst, "").startswith("sg13g2_slgcp")

    def outputs(self, inst):
        return [(pin, net) for pin, direction, net, _ in self.pins[inst] if direction == "output"]

    def inputs(self, inst):
        return [(pin, net) for pin, direction, net, _ in self.pins[inst] if direction != "output"]


def trace_clocks(netlist, sources):
    # Propagate from each clock port through every cell but registers and macros
    domains = collections.defaultdict(set)
    gate_of_net = {}
    clocked = {}
    registers = {}
    macro_pins = []
    queue = collections.deque()
    for domain, port in sources.items():
        if port not in netlist.ports:
            raise InputError(f"clock port {port} is not in the netlist")
        net = netlist.ports[port][1]
        domains[net].add(domain)
        gate_of_net[net] = None
        queue.append(net)
    while queue:
        net = queue.popleft()
        for inst, pin in netlist.sinks[net]:
            if not inst:
                continue
            if netlist.is_register(inst):
                registers[inst] = net
                continue
            if netlist.is_macro(inst):
                macro_pins.append((inst, pin, net))
                continue
            if netlist.is_gate(inst) and pin != "CLK":
                continue
            if netlist.is_physical(inst) or not netlist.outputs(inst):
                continue
            gate = inst if netlist.is_gate(inst) else gate_of_net[net]
            entry = clocked.setdefault(inst, {"domains": set(), "input": net})
            entry["domains"] |= domains[net]
            for _, out in netlist.outputs(inst):
                if out != "-" and not domains[out] >= entry["domains"]:
                    domains[out] |= entry["domains"]
                    gate_of_net.setdefault(out, gate)
                    queue.append(out)
    return domains, gate_of_net, clocked, registers, macro_pins


def read_macro_energies(folder):
    # Clock pin energy per read and per write of each port, in the Liberty's pJ
    energies = {}
    block = re.compile(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)')
    for path in sorted(Path(folder).glob("macro*.lib")):
        text = path.read_text()
        cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
        if not cell:
            raise InputError(f"{path} has no cell")
        for port in ("A", "B"):
            start = text.find(f"pin({port}_CLK)")
            if start < 0:
                continue
            end = text.find("\n   }", start)
            found = {re.sub(r"\s", "", when): float(value) for when, value in block.findall(text[start:end])}
            read = found.get(f"{port}_MEN&!{port}_WEN&{port}_REN")
            write = found.get(f"{port}_MEN&{port}_WEN&!{port}_REN")
            if read is None or write is None:
                raise InputError(f"{path} gives no read or write energy on pin {port}_CLK")
            energies[(cell.group(1), port)] = (read, write)
    return energies


def sram_key(name, macros):
    for macro in macros:
        parent = macro.rsplit(".", 1)[0]
        if name == macro or name.startswith(parent + "."):
            return parent.removeprefix("u_core.")
    return None


def unit_by_name(name, macros):
    if name.startswith("spare_"):
        return SPARE
    sram = sram_key(name, macros)
    if sram:
        return sram
    if name.startswith("u_core."):
        part = name.split(".")[1]
        return re.sub(r"\[\d+\]$", "", part).removeprefix("u_")
    return None


def majority(votes):
    if not votes:
        return None
    return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]


def attribute_logic(netlist, known, candidates):
    # Vote by fan-out in reverse topological order, then by fan-in for the rest
    unit = dict(known)
    fanout = {}
    for inst in candidates:
        targets = []
        for _, net in netlist.outputs(inst):
            if net != "-":
                targets += [sink for sink, _ in netlist.sinks[net] if sink]
        fanout[inst] = targets
    order = topological(candidates, fanout)
    for inst in reversed(order):
        votes = collections.Counter(unit[t] for t in fanout[inst] if unit.get(t))
        if votes:
            unit[inst] = majority(votes)
    fanin = {}
    for inst in candidates:
        sources = []
        for _, net in netlist.inputs(inst):
            if net != "-":
                sources += [driver for driver, _ in netlist.drivers[net] if driver]
        fanin[inst] = sources
    for inst in topological(candidates, {i: [] for i in candidates}, fanin):
        if inst in unit:
            continue
        votes = collections.Counter(unit[s] for s in fanin[inst] if unit.get(s))
        if votes:
            unit[inst] = majority(votes)
    return unit


def topological(nodes, successors, predecessors=None):
    # Kahn's order over the cells in nodes; cells on a loop come last
    if predecessors is not None:
        successors = collections.defaultdict(list)
        for node, sources in predecessors.items():
            for source in sources:
                successors[source].append(node)
    node_set = set(nodes)
    indegree = collections.Counter()
    for node in nodes:
        for target in successors.get(node, []):
            if target in node_set:
                indegree[target] += 1
    queue = collections.deque(node for node in nodes if indegree[node] == 0)
    order = []
    while queue:
        node = queue.popleft()
        order.append(node)
        for target in successors.get(node, []):
            if target in node_set:
                indegree[target] -= 1
                if indegree[target] == 0:
                    queue.append(target)
    placed = set(order)
    order += [node for node in nodes if node not in placed]
    return order


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header, *rows]:
        for column, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else " "
            lines.append(f"   {'*' if column == 0 else ' '} - {text}")
    return "\n".join(lines) + "\n"


def section(title):
    return f"\n{title}\n{'-' * len(title)}\n\n"


def types_text(counter, limit=3):
    parts = [f"{name.removeprefix('sg13g2_')} {count}" for name, count in counter.most_common(limit)]
    if len(counter) > limit:
        parts.append(f"{len(counter) - limit} more")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a signed-off layout")
    parser.add_argument("signoff", nargs="?", default="build/signoff/sanetsch",
                        help="sign-off output folder of one configuration")
    parser.add_argument("netlist", nargs="?", default="build/power/netlist.tsv",
                        help="connectivity dump of scripts/power_netlist.tcl")
    parser.add_argument("--pixel-monitor", help="bench log with the PIXMON lines of tests/pix_idle_monitor.sv")
    parser.add_argument("--run", default=None, help="run name for the table titles")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--link-clock", default="rx_clk")
    parser.add_argument("--output", "-o", help="write the tables here instead of stdout")
    args = parser.parse_args()
    try:
        text, matched = breakdown(args)
    except InputError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1
    if args.output:
        Path(args.output).write_text(text)
        progress(f"tables written to {args.output}")
    else:
        sys.stdout.write(text)
    if not matched:
        print(f"power_breakdown: error: group totals differ from sign-off's by more than {TOLERANCE_MW} mW",
              file=sys.stderr)
        return 2
    return 0


def breakdown(args):
    signoff = Path(args.signoff)
    run = args.run or signoff.name

    # Read sign-off's output
    progress(f"reading {signoff}/power/instances.tsv")
    power = read_instances(signoff / "power" / "instances.tsv")
    report, figures = read_figures(signoff / "report.json")
    progress(f"reading {signoff}/activity/activity.tcl")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    progress(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)
    progress(f"{len(power)} instances with power, {len(netlist.masters)} in the layout, {len(activity)} activities")

    extra = sorted(set(power) - set(netlist.masters))
    if extra:
        raise InputError(f"{len(extra)} instances of instances.tsv are not in the layout, first {extra[0]}")
    for name, row in power.items():
        if row[0] != netlist.masters[name]:
            raise InputError(f"{name} is a {row[0]} in instances.tsv and a {netlist.masters[name]} in the layout")

    def rate(key):
        if key not in activity:
            raise InputError(f"no activity for {key}")
        return activity[key][0]

    clock_rate = {"core": rate(args.core_clock) / 2, "link": rate(args.link_clock) / 2}

    # Trace the clock networks
    progress("tracing the clock networks")
    sources = {"core": args.core_clock, "link": args.link_clock}
    domains, gate_of_net, clocked, registers, macro_pins = trace_clocks(netlist, sources)
    macros = sorted(i for i in netlist.masters if netlist.is_macro(i))

    # Sort into sign-off's groups
    def group(inst):
        if netlist.is_macro(inst):
            return "macro"
        if netlist.is_pad(inst):
            return "pad"
        if inst in clocked:
            return "clock"
        if netlist.is_register(inst):
            return "sequential"
        return "combinational"

    groups = {inst: group(inst) for inst in power}
    totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = collections.Counter()
    for inst, (_, internal, switching, leakage, total) in power.items():
        cell = totals[groups[inst]]
        for i, value in enumerate((internal, switching, leakage, total)):
            cell[i] += value
        counts[groups[inst]] += 1
    matched = True
    group_rows = []
    for name, key in GROUP_FIGURES.items():
        ours = totals[name][3] * 1e3
        difference = ours - figures[key]
        matched &= abs(difference) <= TOLERANCE_MW
        group_rows.append([name, counts[name], mw(totals[name][0]), mw(totals[name][1]), mw(totals[name][2]),
                           f"{ours:.3f}", f"{figures[key]:.3f}", f"{difference:+.4f}"])
    whole = sum(value[3] for value in totals.values()) * 1e3
    matched &= abs(whole - figures["power_mw"]) <= TOLERANCE_MW
    group_rows.append(["total", sum(counts.values()), mw(sum(v[0] for v in totals.values())),
                       mw(sum(v[1] for v in totals.values())), mw(sum(v[2] for v in totals.values())),
                       f"{whole:.3f}", f"{figures['power_mw']:.3f}", f"{whole - figures['power_mw']:+.4f}"])
    progress(f"groups {'match' if matched else 'DIFFER FROM'} sign-off's totals")
    core_power = figures["power_mw"] - figures["pad_power_mw"]

    # Find each clock cell's domain, part and registers
    pix_port = netlist.ports.get("pix_clk", (None, None))[1]
    below = collections.defaultdict(set)
    for register, net in registers.items():
        below[net].add(register)
    for inst, pin, net in macro_pins:
        below[net].add(inst)
    reaches_pix = {inst for inst, _ in netlist.sinks.get(pix_port, []) if inst and netlist.is_pad(inst)}
    downstream = {}
    for inst in topological(list(clocked), {i: [s for _, net in netlist.outputs(i) if net != "-"
                                                  for s, _ in netlist.sinks[net] if s in clocked]
                                             for i in clocked})[::-1]:
        found = set()
        for _, net in netlist.outputs(inst):
            if net == "-":
                continue
            found |= below[net]
            for sink, _ in netlist.sinks[net]:
                if sink in reaches_pix:
                    reaches_pix.add(inst)
                if sink in downstream:
                    found |= downstream[sink]
        downstream[inst] = found

    def clock_domain(inst):
        if inst in reaches_pix and not downstream[inst]:
            return "pix_clk branch"
        if "link" in clocked[inst]["domains"]:
            return "link clock"
        return "core_clk"

    def drives_registers(inst):
        return any(netlist.is_register(s) for _, net in netlist.outputs(inst) if net != "-"
                   for s, _ in netlist.sinks[net])

    def clock_part(inst):
        name = inst
        if name.startswith("core_clk_trunk_"):
            return "trunk"
        if name.startswith("core_clk_htree_"):
            return "H-tree"
        if name.startswith("core_clk_tap_"):
            return "taps"
        if netlist.is_gate(inst):
            return "clock gates"
        if name.startswith("clock_balance"):
            return "balancing heads"
        if name.startswith("clock_delay"):
            return "delay cells"
        if name.startswith(("clock_edge", "clock_far", "clock_split", "clkload")):
            return "other inserted buffers"
        if drives_registers(inst):
            return "leaf buffers"
        if gate_of_net.get(clocked[inst]["input"]):
            return "buffers below clock gates"
        return "buffers below the taps, ungated"

    part_order = ["trunk", "H-tree", "taps", "buffers below the taps, ungated", "buffers below clock gates",
                  "leaf buffers", "balancing heads", "delay cells", "other inserted buffers", "clock gates"]
    domain_order = ["core_clk", "link clock", "pix_clk branch"]

    def out_rate(inst):
        rates = [activity.get(f"{inst}.{pin}", (0.0, 0.0))[0] for pin, net in netlist.outputs(inst)]
        return max(rates) if rates else 0.0

    def full_rate(inst, domain):
        reference = clock_rate["link" if domain != "core_clk" else "core"] * 2
        return out_rate(inst) >= FULL_RATE * reference

    clock_rows = []
    clock_cells = [inst for inst in power if groups[inst] == "clock"]
    by_part = collections.defaultdict(list)
    for inst in clock_cells:
        domain = clock_domain(inst)
        if domain == "core_clk":
            part = clock_part(inst)
        elif netlist.is_gate(inst):
            part = "clock gates"
        elif "mux" in netlist.masters[inst]:
            part = "clock mux"
        elif domain == "link clock" and drives_registers(inst):
            part = "leaf buffers"
        else:
            part = "tree buffers" if domain == "link clock" else "inverter, delay and driver"
        by_part[(domain, part)].append(inst)
    part_order += ["clock mux", "tree buffers", "inverter, delay and driver"]
    keys = [(d, p) for d in domain_order for p in part_order if (d, p) in by_part]
    for domain, part in keys:
        cells = by_part[(domain, part)]
        internal = sum(power[i][1] for i in cells)
        switching = sum(power[i][2] for i in cells)
        total = sum(power[i][4] for i in cells)
        clock_rows.append([domain, part, len(cells), types_text(collections.Counter(netlist.masters[i] for i in cells)),
                           mw(internal), mw(switching), mw(total),
                           sum(full_rate(i, domain) for i in cells)])
    clock_total = sum(power[i][4] for i in clock_cells)
    clock_rows.append(["all", "", len(clock_cells), "", mw(sum(power[i][1] for i in clock_cells)),
                       mw(sum(power[i][2] for i in clock_cells)), mw(clock_total), ""])

    # Find the nets to the SRAM clock pins
    sram_clock_pins = [(inst, pin) for inst in macros for pin, _, net, _ in netlist.pins[inst]
                       if pin.endswith("_CLK") and net != "-"]
    sram_clock_nets = {net for inst in macros for pin, _, net, _ in netlist.pins[inst]
                       if pin.endswith("_CLK") and net != "-"}
    sram_drivers = {d for net in sram_clock_nets for d, _ in netlist.drivers[net] if d}
    only_sram = sum(all(netlist.is_macro(s) for s, _ in netlist.sinks[net]) for net in sram_clock_nets)
    sram_clock_switching = sum(power[d][2] for d in sram_drivers)
    sram_clock_total = sum(power[d][4] for d in sram_drivers)

    # Attribute every instance to a unit
    progress("attributing cells to units")
    unit = {}
    for inst in power:
        if netlist.is_pad(inst) or netlist.is_physical(inst) or not netlist.pins[inst]:
            continue
        named = unit_by_name(inst, macros)
        if named:
            unit[inst] = named
    for inst in clock_cells:
        if inst in unit:
            continue
        owners = {unit_by_name(r, macros) or UNATTRIBUTED for r in downstream[inst]}
        unit[inst] = owners.pop() if len(owners) == 1 else SHARED_CLOCK
    logic = [inst for inst in power if inst not in unit and not netlist.is_pad(inst)
             and not netlist.is_physical(inst) and netlist.pins[inst]]
    unit = attribute_logic(netlist, unit, logic)

    def row_of(inst):
        if netlist.is_pad(inst):
            return None
        if netlist.is_physical(inst) or not netlist.pins[inst]:
            return PHYSICAL
        return unit.get(inst, UNATTRIBUTED)

    unit_power = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_count = collections.Counter()
    for inst, row in power.items():
        key = row_of(inst)
        if key is None:
            continue
        unit_power[key][groups[inst]] += row[4]
        unit_power[key]["total"] += row[4]
        unit_count[key] += 1
    srams = [sram_key(m, macros) for m in macros]
    unit_rows = []
    order = UNITS + [SPARE, SHARED_CLOCK, PHYSICAL, UNATTRIBUTED]
    order += sorted(k for k in unit_power if k not in order and k not in srams)
    order += srams
    for key in order:
        if key not in unit_power and key not in srams:
            continue
        values = unit_power[key]
        unit_rows.append([key, unit_count[key], mw(values["sequential"]), mw(values["clock"]),
                          mw(values["combinational"]), mw(values["macro"]), mw(values["total"]),
                          f"{100 * values['total'] * 1e3 / core_power:.1f}"])
    attributed_total = sum(v["total"] for v in unit_power.values())
    unit_rows.append(["core", sum(unit_count.values()), "", "", "", "", mw(attributed_total), "100.0"])
    flat_logic = logic
    flat_power = sum(power[i][4] for i in flat_logic)
    lost_power = sum(power[i][4] for i in flat_logic if unit.get(i) is None)
    lost_count = sum(1 for i in flat_logic if unit.get(i) is None)

    # Count the flip-flops per unit
    flop_rows = []
    flops = collections.defaultdict(list)
    for register in registers:
        flops[unit.get(register, UNATTRIBUTED)].append(register)
    missing_clock = [r for r in power if netlist.is_register(r) and r not in registers]
    for key in [k for k in order if k in flops] + sorted(k for k in flops if k not in order):
        cells = flops[key]
        ratios = []
        full = 0
        for register in cells:
            net = registers[register]
            domain = "link" if "link" in domains[net] else "core"
            clock_pin = next(pin for pin, _, n, role in netlist.pins[register] if role == "clock")
            ratio = rate(f"{register}.{clock_pin}") / (2 * clock_rate[domain])
            ratios.append(ratio)
            full += ratio >= FULL_RATE
        flop_rows.append([key, len(cells), mw(sum(power[r][4] for r in cells)), full,
                          f"{sum(ratios) / len(ratios):.3f}"])
    flop_rows.append(["all", len(registers), mw(sum(power[r][4] for r in registers)),
                      sum(int(r[3]) for r in flop_rows), ""])

    # Describe each clock gate
    gates = collections.defaultdict(list)
    for inst in clock_cells:
        if netlist.is_gate(inst):
            gates[re.sub(r"_copy\d+$", "", inst)].append(inst)
    tree_power = collections.defaultdict(float)
    for inst in clock_cells:
        owner = inst if netlist.is_gate(inst) else gate_of_net.get(clocked[inst]["input"])
        if owner:
            tree_power[owner] += power[inst][4]
    behind = collections.Counter()
    for register, net in registers.items():
        if gate_of_net.get(net):
            behind[gate_of_net[net]] += 1
    gate_rows = []
    for name in sorted(gates, key=lambda g: -sum(tree_power[c] for c in gates[g])):
        copies = gates[name]
        duties = [activity.get(f"{c}.GATE", (None, None))[1] for c in copies]
        if None in duties:
            raise InputError(f"no activity for the GATE pin of a copy of {name}")
        label = name.removeprefix("u_core.").removesuffix(".u_cell")
        gate_rows.append([label, len(copies), unit.get(copies[0], UNATTRIBUTED), sum(behind[c] for c in copies),
                          f"{min(duties):.3f}" if min(duties) == max(duties) else f"{min(duties):.3f} to {max(duties):.3f}",
                          mw(sum(tree_power[c] for c in copies))])
    families = collections.defaultdict(list)
    for row in gate_rows:
        families[re.sub(r"\[\d+\]", "[*]", row[0])].append(row)
    merged = []
    for row in gate_rows:
        family = re.sub(r"\[\d+\]", "[*]", row[0])
        members = families[family]
        if len(members) <= 4:
            merged.append(row)
        elif row is members[0]:
            duties = [float(d) for m in members for d in m[4].split(" to ")]
            merged.append([f"{family} ({len(members)} gates)", sum(m[1] for m in members), row[2],
                           sum(m[3] for m in members), f"{min(duties):.3f} to {max(duties):.3f}",
                           f"{sum(float(m[5]) for m in members):.3f}"])
    gate_rows = sorted(merged, key=lambda r: -float(r[5]))
    ungated = collections.Counter()
    for register, net in registers.items():
        if not gate_of_net.get(net):
            ungated[unit.get(register, UNATTRIBUTED)] += 1
    ungated_rows = [[key, count] for key, count in sorted(ungated.items(), key=lambda item: -item[1])]

    # Describe each SRAM
    energies = read_macro_energies(signoff / "power")
    sram_rows = []
    access_total = 0.0
    for macro in macros:
        ports = sorted({pin[0] for pin, _, net, _ in netlist.pins[macro] if re.match(r"^[AB]_MEN$", pin)})
        row = power[macro]
        first = True
        for port in ports:
            men, ren, wen = (activity.get(f"{macro}.{port}_{s}", (None, None))[1] for s in ("MEN", "REN", "WEN"))
            clock = activity.get(f"{macro}.{port}_CLK", (None, None))[0]
            if None in (men, ren, wen, clock):
                raise InputError(f"no activity for a pin of port {port} of {macro}")
            domain = "link" if any("link" in domains[n] for p, _, n, _ in netlist.pins[macro] if p == f"{port}_CLK") else "core"
            if (netlist.masters[macro], port) not in energies:
                raise InputError(f"no Liberty energy for port {port} of {netlist.masters[macro]}")
            read, write = energies[(netlist.masters[macro], port)]
            access = clock / 2 * (ren * read + wen * write) * 1e-12
            access_total += access
            sram_rows.append([sram_key(macro, macros) if first else "", mw(row[4]) if first else "", port, domain,
                              f"{men:.3f}", f"{ren:.3f}", f"{wen:.3f}", f"{men * ren * (1 - wen):.3f}",
                              f"{men * wen * (1 - ren):.3f}", f"{read:.1f} / {write:.1f}", mw(access)])
            first = False

    # Sort the pads by port group
    pad_port = {}
    for name, (direction, net) in netlist.ports.items():
        for inst, _ in netlist.sinks.get(net, []) + netlist.drivers.get(net, []):
            if inst and netlist.is_pad(inst):
                pad_port[inst] = name

    def pad_group(inst):
        master = netlist.masters[inst]
        port = pad_port.get(inst, "")
        if re.search(r"IOPad(Vdd|Vss|IOVdd|IOVss)$", master):
            return "supply pads"
        if not port:
            return "corners and pad fillers"
        if port.startswith("pix_data"):
            return "pix_data[31:0]"
        if port in ("pix_valid", "pix_sot", "pix_clk"):
            return "pix_valid, pix_sot, pix_clk"
        if port == "rx_afull":
            return "rx_afull"
        if netlist.ports[port][0] == "output":
            return "status, self-test and scan outputs"
        return "input pads"

    pad_order = ["pix_data[31:0]", "pix_valid, pix_sot, pix_clk", "rx_afull", "status, self-test and scan outputs",
                 "input pads", "supply pads", "corners and pad fillers"]
    pads = collections.defaultdict(list)
    for inst in power:
        if netlist.is_pad(inst):
            pads[pad_group(inst)].append(inst)
    window = float(report["checks"]["power"]["figures"].get("workload_ns", {}).get("value", 0.0)) \
        if isinstance(report.get("checks", {}).get("power", {}).get("figures"), dict) else 0.0
    pad_rows = []
    for key in pad_order + sorted(k for k in pads if k not in pad_order):
        if key not in pads:
            continue
        cells = pads[key]
        toggles = sum(activity.get(f"{i}.c2p", (0.0, 0.0))[0] for i in cells)
        pad_rows.append([key, len(cells), mw(sum(power[i][1] for i in cells)), mw(sum(power[i][2] for i in cells)),
                         mw(sum(power[i][4] for i in cells)),
                         f"{toggles / len(cells) / 1e6:.1f}" if toggles else "0",
                         f"{toggles * window * 1e-9:.0f}" if window else "unknown"])
    pad_rows.append(["all", sum(len(v) for v in pads.values()), "", "",
                     mw(sum(power[i][4] for v in pads.values() for i in v)), "", ""])

    # Read the pixel port monitor
    monitor = None
    if args.pixel_monitor:
        monitor = {}
        pattern = re.compile(r"^PIXMON (valid_low|valid_high) cycles (\d+) toggles (\d+)")
        with open(need_file(args.pixel_monitor)) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    monitor[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        if set(monitor) != {"valid_low", "valid_high"}:
            raise InputError(f"{args.pixel_monitor} has no PIXMON valid_low and valid_high lines")

    # Write the tables
    progress("writing the tables")
    out = []
    out.append(section("Groups"))
    out.append(table(f"Power by sign-off's group, {run} (mW)",
                     ["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Sign-off", "Difference"],
                     group_rows))
    out.append(section("Units"))
    out.append(table(f"Core power by unit, {run} (mW, pads left out)",
                     ["Unit", "Cells", "Flip-flops", "Clock", "Logic", "Macro", "Total", "% of core"], unit_rows))
    out.append(f"\nFlat cells attributed by connectivity: {len(flat_logic)}, {flat_power * 1e3:.3f} mW. "
               f"Not attributed: {lost_count} cells, {lost_power * 1e3:.3f} mW "
               f"({100 * lost_power * 1e3 / core_power:.2f}% of the core).\n")
    out.append(section("Clock network"))
    out.append(table(f"Clock power by domain and part, {run} (mW)",
                     ["Domain", "Part", "Cells", "Types", "Internal", "Switching", "Total", "At full rate"],
                     clock_rows))
    out.append(f"\nSRAM clock pins: {len(sram_clock_pins)} on {len(sram_clock_nets)} nets "
               f"({only_sram} of them reach SRAM pins only), driven by {len(sram_drivers)} cells "
               f"with {sram_clock_switching * 1e3:.3f} mW of switching power "
               f"({sram_clock_total * 1e3:.3f} mW in all). These drivers are also counted in the parts above.\n")
    out.append(section("Flip-flops"))
    out.append(table(f"Flip-flops and latches by unit, {run}",
                     ["Unit", "Count", "Power (mW)", "At full rate", "Mean clock activity"], flop_rows))
    if missing_clock:
        out.append(f"\nRegisters that no clock reaches: {len(missing_clock)} (first {missing_clock[0]}).\n")
    out.append(section("Clock gates"))
    out.append(table(f"Clock gates with their copies, {run}",
                     ["Gate", "Copies", "Unit", "Registers", "Enable duty", "Gate and tree (mW)"], gate_rows))
    out.append("\n")
    out.append(table(f"Registers on no clock gate, {run}", ["Unit", "Registers"], ungated_rows))
    out.append(section("SRAMs"))
    out.append(table(f"SRAM power and port activity, {run}",
                     ["SRAM", "Power (mW)", "Port", "Clock", "MEN duty", "REN duty (reads per cycle)",
                      "WEN duty (writes per cycle)", "Read weight if independent", "Write weight if independent",
                      "Read / write energy (pJ)", "Access power at the duties (mW)"], sram_rows))
    macro_total = sum(power[m][4] for m in macros)
    out.append(f"\nAll SRAMs: {macro_total * 1e3:.3f} mW in sign-off's figure, against {access_total * 1e3:.3f} mW "
               "for the reads and writes alone at the REN and WEN duties.\n")
    out.append(section("Pads"))
    out.append(table(f"Pad power by port group, {run}",
                     ["Group", "Pads", "Internal (mW)", "Switching (mW)", "Total (mW)",
                      "Mean core-side toggles (M/s)", "Toggles in the window"], pad_rows))
    if monitor:
        low, high = monitor["valid_low"], monitor["valid_high"]
        share = low[1] / (low[1] + high[1]) if low[1] + high[1] else 0.0
        out.append("\n")
        out.append(table("pix_data bit transitions in the workload window, RTL bench run",
                         ["pix_valid", "Cycles", "pix_data transitions", "Per cycle"],
                         [["low", low[0], low[1], f"{low[1] / low[0]:.2f}" if low[0] else "0"],
                          ["high", high[0], high[1], f"{high[1] / high[0]:.2f}" if high[0] else "0"],
                          ["both", low[0] + high[0], low[1] + high[1], ""]]))
        data_power = sum(power[i][4] for i in pads.get("pix_data[31:0]", []))
        out.append(f"\nShare of pix_data transitions with pix_valid low: {100 * share:.1f}%, "
                   f"about {data_power * share * 1e3:.3f} mW of the pix_data pads' power if it follows the "
                   "transitions.\n")
    else:
        out.append("\nNo pixel port monitor log was given, so the idle transitions of pix_data were not counted.\n")
    return "".join(out), matched


if __name__ == "__main__":
    sys.exit(main())
