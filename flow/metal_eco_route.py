# Metal-only ECO: route the changed nets around everything else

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
print(f"ECO route: {len(changed)} changed nets", flush=True)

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
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("""
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
""")
design.evalTclString(f"global_route -congestion_report_file {out}/eco_congestion.rpt -verbose")
design.evalTclString(f"detailed_route -output_drc {out}/eco_route_drc.rpt  -verbose 1")

# Stop on an antenna violation of a changed net, since a diode would be a new cell
antenna_nets = design.evalTclString(f"check_antennas -report_file {out}/eco_antennas.rpt")
if not antenna_nets.strip().isdigit():
    sys.exit(f"ECO ROUTE FAIL: check_antennas returned {antenna_nets!r}")
print(f"ECO route: {antenna_nets} changed nets over an antenna ratio", flush=True)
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
