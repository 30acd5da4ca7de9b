#!/usr/bin/env python3
"""Before-and-after tables of two power breakdowns.

Reads two files written by scripts/power_breakdown.py (make power-breakdown)
and writes, for each of its tables below, one reStructuredText table with
the figure of each run and the difference, in mW:

- power by sign-off's group (Total),
- core power by unit (Total),
- clock power by domain and part (Cells and Total),
- flip-flops and latches by unit (Count and Power),
- SRAM power (Power, the first row of each SRAM),
- pad power by port group (Total).

Usage:
    scripts/power_compare.py BEFORE.rst AFTER.rst --before NAME --after NAME [-o OUT.rst]

Exit status 1 if a table, a column or a number is missing or unreadable in
either file; a row found in one run only is shown with '-' for the other.
"""

import argparse
import sys

# (title prefix, key columns, value columns, heading of the output table)
TABLES = [
    ("Power by sign-off's group", ["Group"], ["Total"], "Power by sign-off's group (mW)"),
    ("Core power by unit", ["Unit"], ["Total"], "Core power by unit (mW, pads left out)"),
    ("Clock power by domain and part", ["Domain", "Part"], ["Cells", "Total"], "Clock power by domain and part (mW)"),
    ("Flip-flops and latches by unit", ["Unit"], ["Count", "Power (mW)"], "Flip-flops and latches by unit"),
    ("SRAM power and port activity", ["SRAM"], ["Power (mW)"], "SRAM power (mW)"),
    ("Pad power by port group", ["Group"], ["Total (mW)"], "Pad power by port group (mW)"),
]


class Missing(Exception):
    pass


def read_tables(path):
    """Return {title: (header, rows)} for every list-table in the file."""
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")
    tables = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith(".. list-table::"):
            title = line[len(".. list-table::"):].strip()
            rows = []
            index += 1
            while index < len(lines) and (lines[index].startswith("   ") or lines[index].strip() == ""):
                text = lines[index]
                if text.startswith("   * - "):
                    rows.append([text[len("   * - "):].strip()])
                elif text.startswith("     - ") and rows:
                    rows[-1].append(text[len("     - "):].strip())
                elif text.startswith("       ") and rows and text.strip():
                    rows[-1][-1] += " " + text.strip()
                index += 1
                if index < len(lines) and lines[index].strip() == "" and \
                        (index + 1 >= len(lines) or not lines[index + 1].startswith("   ")):
                    break
            if rows:
                tables[title] = (rows[0], rows[1:])
            continue
        index += 1
    return tables


def find_table(tables, prefix, path):
    for title, table in tables.items():
        if title.startswith(prefix):
            return table
    raise Missing(f"{path}: no table '{prefix}'")


def number(text, path, what):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        raise Missing(f"{path}: '{text}' in {what} is not a number")


def keyed(path, tables, prefix, keys, values):
    header, rows = find_table(tables, prefix, path)
    for column in keys + values:
        if column not in header:
            raise Missing(f"{path}: table '{prefix}' has no column '{column}'")
    key_index = [header.index(column) for column in keys]
    value_index = [header.index(column) for column in values]
    result = {}
    order = []
    for row in rows:
        if len(row) != len(header):
            raise Missing(f"{path}: a row of table '{prefix}' has {len(row)} cells, not {len(header)}")
        key = " / ".join(row[i] for i in key_index if row[i] != "")
        if key == "" or key in result:
            continue
        result[key] = [number(row[i], path, f"'{prefix}', {key}") for i in value_index]
        order.append(key)
    if not result:
        raise Missing(f"{path}: table '{prefix}' has no rows")
    return result, order


def format_value(value, column):
    if value is None:
        return "-"
    if column in ("Cells", "Count"):
        return f"{value:,.0f}"
    return f"{value:.3f}"


def format_difference(before, after, column):
    if before is None or after is None:
        return "-"
    if column in ("Cells", "Count"):
        return f"{after - before:+,.0f}"
    return f"{after - before:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--before-name", "--before", dest="before_name", required=True)
    parser.add_argument("--after-name", "--after", dest="after_name", required=True)
    parser.add_argument("--output", "-o")
    args = parser.parse_args()

    out = []
    try:
        before_tables = read_tables(args.before)
        after_tables = read_tables(args.after)
        for prefix, keys, values, heading in TABLES:
            before, before_order = keyed(args.before, before_tables, prefix, keys, values)
            after, after_order = keyed(args.after, after_tables, prefix, keys, values)
            order = before_order + [key for key in after_order if key not in before]
            out.append(f".. list-table:: {heading}, {args.before_name} against {args.after_name}")
            out.append("   :header-rows: 1")
            out.append("")
            out.append("   * - " + " / ".join(keys))
            for column in values:
                out.append(f"     - {column}, {args.before_name}")
                out.append(f"     - {column}, {args.after_name}")
                out.append("     - Difference")
            for key in order:
                out.append(f"   * - {key}")
                for position, column in enumerate(values):
                    old = before[key][position] if key in before else None
                    new = after[key][position] if key in after else None
                    out.append(f"     - {format_value(old, column)}")
                    out.append(f"     - {format_value(new, column)}")
                    out.append(f"     - {format_difference(old, new, column)}")
            out.append("")
    except Missing as error:
        print(f"power_compare: FAIL {error}", file=sys.stderr)
        return 1

    text = "\n".join(out) + "\n"
    if args.output:
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.write(f"Generated by scripts/power_compare.py from {args.before} ({args.before_name}) and "
                         f"{args.after} ({args.after_name}); do not edit.\n\n" + text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
