#!/usr/bin/env python3
"""Write the routed repair stage's copy of a standard-cell Liberty view.

The copy gives the antenna diode's input a fanout load of 0, so that the
stage's timer counts fanout as sign-off does, which sets antenna diodes
aside; every other line is the view's own. Generated copies live in the
build folder and are made by `make views`.

Usage: python3 flow/eco_view.py IN.lib OUT.lib
"""
import re
import sys


def main(source, target):
    text = open(source).read()
    cell = re.search(r"\n\s*cell \(\"?sg13g2_antennanp\"?\) \{", text)
    if cell is None:
        sys.exit(f"eco_view: {source}: no sg13g2_antennanp cell")
    pin = re.compile(r"\n(\s*)pin \(A\) \{\n").search(text, cell.end())
    if pin is None or re.search(r"\n\s*cell \(", text[cell.end():pin.start()]):
        sys.exit(f"eco_view: {source}: no pin A in sg13g2_antennanp")
    if "fanout_load" in text[pin.end():text.find("\n" + pin.group(1) + "}", pin.end())]:
        sys.exit(f"eco_view: {source}: the diode's pin A already has a fanout load")
    line = f"{pin.group(1)}  fanout_load : 0 ;\n"
    open(target, "w").write(text[:pin.end()] + line + text[pin.end():])
    print(f"eco_view: {target}: sg13g2_antennanp/A fanout_load 0")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
