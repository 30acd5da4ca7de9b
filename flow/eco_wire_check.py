# Routed repair stage: every wire but the changed nets' is as it was
#
# Compares each signal and clock net's routed shapes in the stage's input
# (ECO_BEFORE, the flow's 6_final.odb) and result (ECO_AFTER), but for the
# nets listed in ECO_OUT/changed_nets.txt and ECO_OUT/released_nets.txt,
# which the stage routed again. Prints the nets compared, those with a
# non-default rule (the clock tree's) among them, and each net that
# differs; exit status 1 where any differs or a listed net is missing.
#
# Usage: ECO_BEFORE=... ECO_AFTER=... ECO_OUT=... openroad -python -exit flow/eco_wire_check.py

import os
import sys

import odb

out = os.environ["ECO_OUT"]
listed = set(open(out + "/changed_nets.txt").read().split())
if os.path.exists(out + "/released_nets.txt"):
    listed |= set(open(out + "/released_nets.txt").read().split())


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def shapes(net):
    wire = net.getWire()
    if wire is None:
        return []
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


before = load(os.environ["ECO_BEFORE"])
after = load(os.environ["ECO_AFTER"])
compared = 0
ruled = 0
differ = []
for net in before.getNets():
    name = net.getName()
    if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK") or name in listed:
        continue
    other = after.findNet(name)
    compared += 1
    if net.getNonDefaultRule() is not None:
        ruled += 1
    if other is None or shapes(net) != shapes(other):
        differ.append(name)
missing = [name for name in sorted(listed) if after.findNet(name) is None]
print(f"ECO wire check: {compared} nets compared, {ruled} of them with a non-default rule; "
      f"{len(differ)} differ; {len(listed)} nets routed again, {len(missing)} of them missing")
for name in differ[:20]:
    print(f"ECO wire check: differs: {name}")
for name in missing:
    print(f"ECO wire check: missing: {name}")
if differ or missing or compared == 0:
    print("ECO wire check: FAIL")
    sys.exit(1)
print("ECO wire check: PASS")
