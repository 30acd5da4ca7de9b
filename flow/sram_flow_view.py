#!/usr/bin/env python3
"""Write the flow's copy of an SRAM Liberty view with tighter pin limits.

Usage: sram_flow_view.py INPUT OUTPUT

Generator of build/views/flow/*.lib (make views); the files it writes are
not committed. Only the flow's repair reads them, unless
SANETSCH_FLOW_SRAM_VIEWS=0 (flow/config.mk: tried in runs r10 to r12 and
sv1, off until release 3.0); sign-off, the routed repair stage and the
hand-off views read the kit's views.

Routes to SRAM pins run round the macros and came out of detailed routing
longer than their estimates: in r09-release four SRAM input pins reached up
to 1.057 ns against 0.595 ns and two read-data pins 75.6 fF against 64 fF,
with the flow's 20% margins already applied to its estimates. The copy
scales every pin max_transition below 1 ns (the data, address and control
pins; the 1 ns entries and the library default stay) by 0.75, and every
max_capacitance by 0.75, so that repair gives these nets a further margin.
The 256x48 macro's platform view states its capacitance limit as 6.4e-14, a
unit slip for the kit's 0.064 pF; the copy restores 0.064 before scaling.
The script fails if a view has no limit to scale.
"""
import re
import sys

SCALE = 0.75


def main() -> int:
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    src, dst = sys.argv[1], sys.argv[2]
    text = open(src, encoding="utf-8").read()
    text, slips = re.subn(r'max_capacitance(\s*):(\s*)"6\.4e-14"', r"max_capacitance\1:\2 0.064", text)

    transitions = 0
    capacitances = 0

    def transition(match: re.Match) -> str:
        nonlocal transitions
        value = float(match.group(3))
        if value >= 1.0:
            return match.group(0)
        transitions += 1
        return f'{match.group(1)}:{match.group(2)}"{value * SCALE:.4f}"'

    def capacitance(match: re.Match) -> str:
        nonlocal capacitances
        capacitances += 1
        value = float(match.group(3))
        return f"{match.group(1)}:{match.group(2)}{value * SCALE:.4f}"

    # Pin limits are quoted; default_max_transition is not, and stays
    text = re.sub(r'(\n\s*max_transition\s*):(\s*)"([0-9.]+)"', transition, text)
    text = re.sub(r"(\n\s*max_capacitance\s*):(\s*)([0-9.]+)", capacitance, text)
    if transitions == 0 or capacitances == 0:
        print(f"sram_flow_view: {src}: {transitions} transition and {capacitances} capacitance limits found",
              file=sys.stderr)
        return 1
    header = (f"/* Flow view written by flow/sram_flow_view.py from {src}: pin max_transition below 1 ns "
              f"and max_capacitance scaled by {SCALE} ({transitions} and {capacitances} entries, "
              f"{slips} capacitance unit slips restored). Not a kit file; not for sign-off. */\n")
    with open(dst, "w", encoding="utf-8") as out:
        out.write(header + text)
    print(f"sram_flow_view: {dst}: {transitions} transition and {capacitances} capacitance limits scaled")
    return 0


if __name__ == "__main__":
    sys.exit(main())
