#!/usr/bin/env python3
"""Compare the routed repair stage's view before repair with sign-off's.

Reads sign-off's report of the stage's input (signoff run --only
parasitics,slack,electrical) and the stage's view tables
(view_before_MODE.tsv, written by flow/eco_view.tcl), and writes a table of
each mode, corner and check: the worst slack of each check kind, and the
count of slew, capacitance and fanout misses. They agree where the slacks are
equal within 1 ps and the counts are equal. Two parts of sign-off are outside
the stage's view, and are listed as such, not compared: the pixel outputs,
which sign-off times one corner a session while the stage loads two (their
forwarded clock would mix the corners' latencies), and the typical corner,
which the stage does not load. The stage's misses on sign-off's macro pins
([[timing.macro_pin]]) are listed apart, since sign-off holds those pins to
other limits. Exit status 1 where any compared item differs, or where an
item is missing or can't be read.

With --view after, it compares the stage's view after repair (estimates on
the changed nets) with sign-off's report of the stage's result, for the run
record; its exit status means the same.

Usage: python3 scripts/eco_agreement.py REPORT.json VIEW.tsv... [-o OUT.rst] [--view before|after]
"""
import argparse
import csv
import json
import re
import sys

TOLERANCE_NS = 0.001
ELECTRICAL = {"max_slew": "slew", "max_capacitance": "capacitance", "max_fanout": "fanout"}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("views", nargs="+")
    parser.add_argument("-o", "--output")
    parser.add_argument("--view", default="before", choices=["before", "after"])
    args = parser.parse_args()

    problems = []
    report = json.load(open(args.report))
    items = {}
    for check in ("slack", "electrical"):
        if check not in report.get("checks", {}):
            sys.exit(f"eco_agreement: FAIL: sign-off's report has no {check} check")
        for item in report["checks"][check]["items"]:
            items[item["name"]] = item["text"]

    # The stage's view: worst slack by mode, corner and kind; misses by kind
    slacks = {}
    misses = {}
    held = {}
    modes_corners = set()
    for path in args.views:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
        if not rows:
            problems.append(f"{path}: no rows")
        for row in rows:
            if set(row) != {"view", "mode", "corner", "kind", "value", "item"} or None in row.values():
                sys.exit(f"eco_agreement: FAIL: {path}: unread row {row}")
            if row["view"] != args.view:
                continue
            key = (row["mode"], row["corner"])
            modes_corners.add(key)
            kind = row["kind"]
            if kind in ELECTRICAL:
                misses.setdefault(key + (kind,), []).append(row["item"])
            elif kind.endswith("_macro_pin") and kind[: -len("_macro_pin")] in ELECTRICAL:
                held.setdefault(key + (kind[: -len("_macro_pin")],), []).append(row["item"])
            else:
                try:
                    slacks[key + (kind,)] = (float(row["value"]), row["item"])
                except ValueError:
                    sys.exit(f"eco_agreement: FAIL: {path}: unread slack {row['value']!r}")

    title = f"Stage view {args.view} repair against sign-off"
    lines = [title, "=" * len(title), "",
             f"Sign-off report: ``{args.report}``; stage views: "
             + ", ".join(f"``{path}``" for path in args.views) + "; slacks in ns, agreement within "
             f"{TOLERANCE_NS * 1000:.0f} ps.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - mode / corner / check", "     - sign-off", "     - stage", "     - result"]

    def row(name, signoff, stage, result):
        lines.extend([f"   * - {name}", f"     - {signoff}", f"     - {stage}", f"     - {result}"])

    number = re.compile(r"^(-?[0-9.]+(?:e[-+]?\d+)?) ns")
    count = re.compile(r"^(\d+) pins over")
    for name in sorted(items):
        parts = name.split("/")
        if len(parts) != 3:
            continue
        kind, mode, corner = parts
        key = (mode, corner)
        text = items[name]
        if kind in ELECTRICAL.values():
            found = count.match(text)
            if found is None:
                problems.append(f"{name}: unread sign-off text {text!r}")
                continue
            if key not in modes_corners:
                row(name, f"{found.group(1)} over", "not loaded", "outside the stage's view (corner)")
                continue
            stage_kind = {v: k for k, v in ELECTRICAL.items()}[kind]
            stage = len(misses.get(key + (stage_kind,), []))
            apart = len(held.get(key + (stage_kind,), []))
            result = "agrees" if stage == int(found.group(1)) else "DIFFERS"
            if result == "DIFFERS":
                problems.append(f"{name}: sign-off {found.group(1)} over, stage {stage}")
            row(name, f"{found.group(1)} over", f"{stage} over, {apart} on macro pins", result)
            continue
        found = number.match(text)
        if found is None:
            problems.append(f"{name}: unread sign-off text {text!r}")
            continue
        signoff = float(found.group(1))
        if key not in modes_corners:
            row(name, f"{signoff:.4f}", "not loaded", "outside the stage's view (corner)")
            continue
        if kind == "pulse_width":
            row(name, f"{signoff:.4f}", "not judged", "outside the stage's view (pulse width)")
            continue
        stage = slacks.get(key + (kind,))
        pixel = " to pix_" in text
        if stage is None:
            if pixel:
                row(name, f"{signoff:.4f}", "none", "outside the stage's view (pixel outputs)")
            else:
                problems.append(f"{name}: the stage has no {kind} check in {mode} at {corner}")
                row(name, f"{signoff:.4f}", "none", "DIFFERS")
            continue
        if abs(stage[0] - signoff) <= TOLERANCE_NS:
            row(name, f"{signoff:.4f}", f"{stage[0]:.4f}", "agrees")
        elif pixel and stage[0] > signoff:
            row(name, f"{signoff:.4f}", f"{stage[0]:.4f}", "outside the stage's view (pixel outputs)")
        else:
            problems.append(f"{name}: sign-off {signoff:.6f}, stage {stage[0]:.6f} ({stage[1]})")
            row(name, f"{signoff:.4f}", f"{stage[0]:.4f}", "DIFFERS")
    compared = {tuple(name.split("/")[1:]) for name in items if len(name.split("/")) == 3}
    for key in sorted(slacks):
        if key[:2] in compared and f"{key[2]}/{key[0]}/{key[1]}" not in items:
            problems.append(f"{key[2]}/{key[0]}/{key[1]}: the stage has a check that sign-off does not report")
    if not compared or not modes_corners:
        problems.append("nothing compared")

    lines.append("")
    for key in sorted(held):
        lines.append(f"- {' / '.join(key)}: {len(held[key])} misses on sign-off's macro pins, held by sign-off "
                     "to other limits")
    lines.append("")
    lines.append(f"Result: {'AGREE' if not problems else 'DIFFER'}")
    for problem in problems:
        lines.append(f"- {problem}")
    text = "\n".join(lines) + "\n"
    if args.output:
        open(args.output, "w").write(text)
    print(text)
    print(f"eco_agreement: {'PASS' if not problems else 'FAIL'}: {len(problems)} differences")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
