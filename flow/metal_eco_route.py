# Metal-only ECO and routed repair stage: route the changed nets around
# everything else

import os
import sys

import odb
from openroad import Design, Tech

out = os.environ["ECO_OUT"]
threads = os.environ.get("ECO_THREADS", "5")
flow = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
pdk_sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
lefs = [
    flow + "/lef/sg13g2_tech.lef",
    flow + "/lef/sg13g2_stdcell.lef",
    flow + "/lef/sg13g2_io.lef",
    flow + "/lef/bondpad_70x70.lef",
    pdk_sram + "/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    pdk_sram + "/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    flow + "/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]

# Read the patched layout from its DEF, since nets can't be made special in a database read whole
tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(out + "/eco_patched.def")
block = design.getBlock()
changed = set(open(out + "/changed_nets.txt").read().split())
# Held nets that an earlier session released (ECO_RELEASE, below)
released = set()
if os.path.exists(out + "/released_nets.txt"):
    released = set(open(out + "/released_nets.txt").read().split())
    changed |= released
print(f"ECO route: {len(changed)} changed nets, {len(released)} of them released held nets", flush=True)

# List a wire's patches from its raw data, since the decoder gives no
# rectangle to Python (opcode 14 holds the first offset, three operands the rest)
def raw_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            if any(wire.getOpcode(index + k) & 0x1F != 11 for k in (1, 2, 3)):
                sys.exit("ECO ROUTE FAIL: a patch without its three operands")
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
    return rects


# Place a wire's patches, each relative to the point before it
def patches(wire):
    rects = raw_rects(wire)
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif op == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = rects.pop(0)
            found.append((decoder.getLayer(), x + x1, y + y1, x + x2, y + y2))
    if rects:
        sys.exit("ECO ROUTE FAIL: patches left over in a held net")
    return found


# Widen a non-default-rule net's shapes by its extra spacing, so that the
# router keeps new wires at that rule's spacing from them
def extra_spacing(net, layer):
    rule = net.getNonDefaultRule()
    if rule is None or layer is None or layer.getType() != "ROUTING":
        return 0
    layer_rule = rule.getLayerRule(layer)
    if layer_rule is None:
        return 0
    return max(0, layer_rule.getSpacing() - layer.getSpacing())


def hold_box(swire, net, layer, x1, y1, x2, y2):
    grow = extra_spacing(net, layer)
    odb.dbSBox_create(swire, layer, x1 - grow, y1 - grow, x2 + grow, y2 + grow, "NONE")


# Hold every other net's wires as special wires, so that the router sees them only as shapes
held = 0
widened = 0
for net in block.getNets():
    name = net.getName()
    if name in changed:
        if net.isSpecial():
            sys.exit(f"ECO ROUTE FAIL: changed net {name} is special")
        continue
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        if net.getNonDefaultRule() is not None:
            widened += 1
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            step = odb.dbWirePathShape()
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia()
                    if via is None:
                        via = shape.getVia()
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                    if net.getNonDefaultRule() is not None:
                        for box in via.getBoxes():
                            if extra_spacing(net, box.getTechLayer()):
                                hold_box(swire, net, box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                else:
                    box = shape.getBox()
                    hold_box(swire, net, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for layer, x1, y1, x2, y2 in patches(wire):
            hold_box(swire, net, layer, x1, y1, x2, y2)
        odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"ECO route: {held} nets held as special wires, {widened} of them widened to their non-default spacing", flush=True)

# Route the changed nets on the flow's layers
# With ECO_RELEASE=1 (the routed repair stage; off for the metal-only ECO),
# a router marker between a changed net and a held signal net that has no
# non-default rule and no port releases the held net: the session adds it to
# released_nets.txt and stops with status 3, and flow/eco.sh runs it again,
# where the released nets are routed with the changed ones. A held clock
# net without a non-default rule (a leaf net of the tree) is released the
# same way: in r31-release a new buffer's input pin lay under such a net's
# Metal2 wire, and the short between them stayed through every session.
# Nets with a non-default rule (the clock trunk and the tree's upper
# levels) are never released. With ECO_ANTENNA_DIODES=1 (the
# routed repair stage) an antenna violation on a routed net gets diodes
# from repair_antennas, with every other cell held in place, and the nets
# are routed again; the new diodes are listed in eco_diodes.txt for the
# splice.
release = os.environ.get("ECO_RELEASE", "0") == "1"
antenna_diodes = os.environ.get("ECO_ANTENNA_DIODES", "0") == "1"
end_iter = os.environ.get("ECO_DROUTE_END_ITER", "")
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("""
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
""")
for net in block.getNets():
    if net.getName() in changed and net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
design.evalTclString(f"global_route -congestion_report_file {out}/eco_congestion.rpt -verbose")
limit = f" -droute_end_iter {end_iter}" if end_iter else ""
design.evalTclString(f"detailed_route -output_drc {out}/eco_route_drc.rpt{limit} -verbose 1")
if not os.path.exists(out + "/eco_route_drc.rpt"):
    sys.exit("ECO ROUTE FAIL: the router wrote no marker report")
report = open(out + "/eco_route_drc.rpt").readlines()
markers = [line for line in report if line.startswith("violation type")]
if markers and release:
    found = set()
    for line in report:
        if line.strip().startswith("srcs:"):
            found.update(source[4:] for source in line.split()[1:] if source.startswith("net:"))
    candidates = []
    for source in sorted(found):
        net = block.findNet(source) or block.findNet(source.replace("\\", ""))
        if net is None or net.getName() in changed or not net.isSpecial():
            continue
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getNonDefaultRule() is not None or net.getBTerms():
            continue
        candidates.append(net.getName())
    print(f"ECO route: {len(markers)} router markers; {len(candidates)} held nets beside them to release", flush=True)
    if candidates:
        with open(out + "/released_nets.txt", "a") as listing:
            listing.write("".join(f"{name}\n" for name in candidates))
        sys.exit(3)

# Antenna check of the routed nets, and diodes where the stage allows them
antenna_nets = design.evalTclString(f"check_antennas -report_file {out}/eco_antennas.rpt")
if not antenna_nets.strip().isdigit():
    sys.exit(f"ECO ROUTE FAIL: check_antennas returned {antenna_nets!r}")
print(f"ECO route: {antenna_nets} changed nets over an antenna ratio", flush=True)
if int(antenna_nets) and antenna_diodes:
    before = {inst.getName() for inst in block.getInsts()}
    for inst in block.getInsts():
        if inst.getPlacementStatus() in ("PLACED", "SUGGESTED"):
            inst.setPlacementStatus("FIRM")
    # One round of repair_antennas on the detailed routes at a time (the
    # tool's advice), at most three rounds
    for antenna_round in range(3):
        design.evalTclString("repair_antennas sg13g2_antennanp -iterations 1")
        design.evalTclString(f"detailed_route -output_drc {out}/eco_route_drc.rpt{limit} -verbose 1")
        antenna_nets = design.evalTclString(f"check_antennas -report_file {out}/eco_antennas.rpt")
        print(f"ECO route: antenna round {antenna_round + 1}: {antenna_nets} changed nets over an antenna ratio",
              flush=True)
        if not antenna_nets.strip().isdigit() or not int(antenna_nets):
            break
    if not antenna_nets.strip().isdigit():
        sys.exit(f"ECO ROUTE FAIL: check_antennas returned {antenna_nets!r}")
    diodes = [inst for inst in block.getInsts() if inst.getName() not in before]
    for inst in diodes:
        if inst.getMaster().getName() != "sg13g2_antennanp":
            sys.exit(f"ECO ROUTE FAIL: antenna repair added {inst.getName()} of {inst.getMaster().getName()}")
    with open(out + "/eco_diodes.txt", "w") as listing:
        for inst in diodes:
            net = inst.findITerm("A").getNet()
            x, y = inst.getLocation()
            listing.write(f"{inst.getName()} {net.getName()} {x} {y} {inst.getOrient()}\n")
    print(f"ECO route: {len(diodes)} antenna diodes added", flush=True)
if int(antenna_nets):
    sys.exit("ECO ROUTE FAIL: antenna violations on changed nets; reroute them on other layers")

# Stop on a changed net left unrouted or a router marker
unrouted = [name for name in sorted(changed) if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"ECO ROUTE FAIL: unrouted nets {unrouted}")
if not os.path.exists(out + "/eco_route_drc.rpt"):
    sys.exit("ECO ROUTE FAIL: the router wrote no marker report")
markers = sum(1 for line in open(out + "/eco_route_drc.rpt") if line.startswith("violation type"))
print(f"ECO route: {markers} router markers", flush=True)
if markers:
    sys.exit("ECO ROUTE FAIL: router markers left")

odb.write_db(block.getDataBase(), out + "/eco_routed.odb")
print("ECO route: wrote eco_routed.odb", flush=True)
