"""Summary of the strict antenna deck's report (scripts/antenna_strict.sh).

Each marker of Ant.b_<layer> is a gate whose cumulative metal area, from
Metal1 up to that layer, over its gate area is at least the limit of 200,
counting only the metal that no diode or driver is joined to from below.
Prints every marker with its ratio and place, and exits 1 if a ratio is over
220, if any other rule has a marker, or if a marker's ratio can't be read.
"""
import re
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
ALLOWED = 220.0
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def main(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna_report: can't read {path}: {error}")
        return 1
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None:
        print(f"antenna_report: {path} has no categories or items")
        return 1
    names = [c.findtext("name") for c in categories]
    if not any(n and n.startswith("Ant.b_") for n in names):
        print(f"antenna_report: {path} has no Ant.b category; the deck did not run its ratio rules")
        return 1
    over, failed = [], 0
    for item in items:
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [v.text or "" for v in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon")), "")
        points = [tuple(map(float, p.split(","))) for p in re.findall(r"[-\d.]+,[-\d.]+", polygon)]
        place = "(%.2f, %.2f)" % (min(p[0] for p in points), min(p[1] for p in points)) if points else "?"
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not match or match.group(1) not in CUMULATIVE:
            print(f"FAIL {category} in {cell} at {place}")
            failed += 1
            continue
        key = CUMULATIVE[match.group(1)]
        ratio = None
        for v in values:
            found = re.fullmatch(r"\[#" + key + r"\] float: ([-\d.e+]+)", v)
            if found:
                ratio = float(found.group(1))
        if ratio is None:
            print(f"FAIL {category} in {cell} at {place}: no {key} value")
            failed += 1
            continue
        over.append((ratio, category, cell, place))
    for ratio, category, cell, place in sorted(over, reverse=True):
        verdict = "FAIL" if ratio > ALLOWED else "over 200, within 220"
        print(f"{verdict}: {category} {ratio:.1f} in {cell} at {place}")
        if ratio > ALLOWED:
            failed += 1
    worst = max((o[0] for o in over), default=0.0)
    places = len({(o[2], o[3]) for o in over})
    print(f"antenna ratios: {len(over)} markers at {places} gate shapes at or over {LIMIT:.0f}, "
          f"worst {worst:.1f}; {failed} failing (over {ALLOWED:.0f}, other rules, or unread)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
