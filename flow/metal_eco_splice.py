# Metal-only ECO and routed repair stage: copy the new routes into the
# patched database

import os
import sys

import odb

out = os.environ["ECO_OUT"]

patched_db = odb.dbDatabase.create()
odb.read_db(patched_db, out + "/eco_patched.odb")
routed_db = odb.dbDatabase.create()
odb.read_db(routed_db, out + "/eco_routed.odb")
block = patched_db.getChip().getBlock()
routed = routed_db.getChip().getBlock()
tech = patched_db.getTech()
changed = open(out + "/changed_nets.txt").read().split()


# Find a via of the patched database by the routed one's name
def block_via(via):
    found = block.findVia(via.getName())
    if found is None:
        sys.exit(f"ECO SPLICE FAIL: via {via.getName()} is not in the patched database")
    return found


def tech_via(via):
    found = tech.findVia(via.getName())
    if found is None:
        sys.exit(f"ECO SPLICE FAIL: via {via.getName()} is not in the technology")
    return found


def layer(source):
    return tech.findLayer(source.getName())


# List a wire's patches from its raw data, since the decoder gives no
# rectangle to Python (opcode 14 holds the first offset, three operands the rest)
def raw_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            if any(wire.getOpcode(index + k) & 0x1F != 11 for k in (1, 2, 3)):
                sys.exit("ECO SPLICE FAIL: a patch without its three operands")
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
    return rects


# List a wire's shapes by layer and box
def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append(("via " + via.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            else:
                found.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


# Re-encode one net's wire, mapping junctions, layers, vias and pins by name
def copy_wire(name):
    source = routed.findNet(name)
    target = block.findNet(name)
    if source is None or target is None or source.getWire() is None:
        sys.exit(f"ECO SPLICE FAIL: net {name} missing or unrouted")
    if target.getWire() is not None:
        sys.exit(f"ECO SPLICE FAIL: net {name} still has a wire in the patched database")
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(target))
    junctions = {}
    rects = raw_rects(source.getWire())
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            encoder.newPath(layer(decoder.getLayer()), decoder.getWireType())
        elif op == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif op == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer(decoder.getLayer()), decoder.getWireType())
        elif op == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer(decoder.getLayer()), decoder.getWireType())
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
        elif op == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech_via(decoder.getTechVia()))
        elif op == odb.dbWireDecoder.RECT:
            if not rects:
                sys.exit(f"ECO SPLICE FAIL: net {name} has more patches than its raw data")
            x1, y1, x2, y2 = rects.pop(0)
            junctions[decoder.getJunctionId()] = encoder.addRect(x1, y1, x2, y2)
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif op == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif op == odb.dbWireDecoder.RULE:
            sys.exit(f"ECO SPLICE FAIL: net {name} has a non-default rule in its new route")
        else:
            sys.exit(f"ECO SPLICE FAIL: net {name}: unknown wire opcode {op}")
    encoder.end()
    if rects:
        sys.exit(f"ECO SPLICE FAIL: net {name} has patches left over")
    if shapes(target.getWire()) != shapes(source.getWire()):
        sys.exit(f"ECO SPLICE FAIL: net {name} differs from its route after the copy")
    return target.getWire().getLength()


# With the routed repair stage: add the antenna diodes that the routing
# session placed (eco_diodes.txt), and take off the old wires of the held
# nets that it released and routed again (released_nets.txt)
diodes = []
if os.path.exists(out + "/eco_diodes.txt"):
    diode_master = patched_db.findMaster("sg13g2_antennanp")
    for line in open(out + "/eco_diodes.txt"):
        name, net_name, x, y, orient = line.split()
        if block.findInst(name) is not None:
            sys.exit(f"ECO SPLICE FAIL: diode {name} is already in the patched database")
        net = block.findNet(net_name)
        if net is None or net_name not in changed:
            sys.exit(f"ECO SPLICE FAIL: diode {name} on net {net_name}, which was not routed again")
        inst = odb.dbInst_create(block, diode_master, name)
        inst.setOrient(orient)
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")
        inst.findITerm("A").connect(net)
        diodes.append(name)
released = []
if os.path.exists(out + "/released_nets.txt"):
    released = open(out + "/released_nets.txt").read().split()
    for name in released:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"ECO SPLICE FAIL: released net {name} missing or without its old wire")
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getNonDefaultRule() is not None:
            sys.exit(f"ECO SPLICE FAIL: released net {name} is not a signal or clock net without a non-default rule")
        odb.dbWire.destroy(net.getWire())
    changed = changed + [name for name in released if name not in changed]
print(f"ECO splice: {len(diodes)} antenna diodes added, {len(released)} released nets", flush=True)

# Copy each changed net and compare its wire length with the routed one
total = 0
for name in changed:
    length = copy_wire(name)
    if length != routed.findNet(name).getWire().getLength():
        sys.exit(f"ECO SPLICE FAIL: net {name} copied at {length} against {routed.findNet(name).getWire().getLength()} dbu")
    total += length
print(f"ECO splice: {len(changed)} nets copied, {total / block.getDbUnitsPerMicron():.1f} um of wire", flush=True)

odb.write_db(patched_db, os.environ["ECO_RESULT"])
