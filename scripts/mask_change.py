#!/usr/bin/env python3
"""Mask change between two merged GDS files"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

# Front-end layers of IHP SG13G2: the wells, buried layers, implants and
# their blocks, thick gate oxide, active, gate poly, salicide block, the
# bipolar, LDMOS and flash layers, and the contacts. They are all processed
# before Metal1, so a change to any of them is not a metal-only ECO. Every
# purpose of these layer numbers counts, pins and OPC markers included,
# because such an ECO has no reason to touch them at all.
FRONT_END = [
    "NWell", "PWell", "isoNWell", "nBuLay", "nBuLayCut", "RedBuLay",
    "ThickGateOx", "Activ", "GatPoly", "pSD", "nSD", "EXTBlock", "SalBlock",
    "BiWind", "BasPoly", "EmWind", "EmWiHV", "EmWind3", "EmWiHV3", "EmPoly",
    "DeepCo", "ColOpen", "ColWind", "Varicap",
    "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV",
    "INLDPWL", "FGEtch", "CtrGat", "FGImp",
    "Cont",
]

# Layers that the kit's layout rules leave out of mask generation
# (section General Requirements), and its recognition and exchange layers
NO_MASK = [
    "DigiBnd", "DigiSub", "dfpad", "EdgeSeal", "HeatRes", "HeatTrans", "IND",
    "NoDRC", "NoMetFiller", "NoRCX", "RadHard", "Recog", "RES", "Scribe",
    "SRAM", "TEXT", "Substrate", "TRANS", "SMOS", "PolyRes", "prBoundary",
    "Exchange0", "Exchange1", "Exchange2", "Exchange3", "Exchange4",
]

# Purposes that end up on a mask
MASK_PURPOSES = ["drawing", "mask", "filler", "block", "slit", "OPC", "iOPC"]

# Back-end masks in process order
BACK_END = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "MIM", "Vmim", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv",
]


class AreaReceiver(db.TileOutputReceiver):
    """Sums the area and extent of the XOR over the tiles"""

    def __init__(self):
        self.area = 0
        self.polygons = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.area += obj.area()
        self.polygons += obj.count()
        self.box += obj.bbox()


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def read_layer_names(path):
    names = {}
    root = xml.etree.ElementTree.parse(path).getroot()
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def read_gds(path, top_name):
    if not os.path.isfile(path):
        fail(f"no GDS file {path}")
    print(f"Reading {path}", flush=True)
    start = time.time()
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no top cell {top_name} in {path}")
    print(f"  {layout.cells()} cells, dbu {layout.dbu} um, {time.time() - start:.1f} s", flush=True)
    return layout, top


def find_layer(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.insert_layer(db.LayerInfo(layer, datatype))
    return index


def xor_area(old, old_top, new, new_top, layer, datatype, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = old.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.input("old", old, old_top.cell_index(), find_layer(old, layer, datatype))
    processor.input("new", new, new_top.cell_index(), find_layer(new, layer, datatype),
                    db.ICplxTrans(new.dbu / old.dbu))
    receiver = AreaReceiver()
    processor.output("difference", receiver)
    processor.queue("_output(difference, _tile & (old ^ new))")
    processor.execute(f"XOR {layer}/{datatype}")
    return receiver


def write_report(path, old_path, new_path, rows, masks, front_end, runtime):
    lines = [
        "Mask change",
        "===========",
        "",
        f"| Old: ``{old_path}``",
        f"| New: ``{new_path}``",
        "",
    ]
    if rows:
        header = ["Layer", "GDS", "Changed area (um2)", "XOR polygons", "Extent (um)", "Mask"]
        table = [header] + [[
            row["name"], row["gds"], f"{row['area']:.3f}", str(row["polygons"]), row["extent"], row["mask"]
        ] for row in rows]
        widths = [max(len(line[column]) for line in table) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines.append(rule)
        lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        lines.append(rule)
        for line in table[1:]:
            lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
        lines.append(rule)
    else:
        lines.append("No layer differs.")
    lines += [
        "",
        f"Masks to remake: {', '.join(masks) if masks else 'none'}.",
        "",
        f"Front-end layers changed: {', '.join(front_end) if front_end else 'none'}.",
        "",
        f"Result: {'FAIL' if front_end else 'PASS'} ({runtime:.0f} s)",
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="merged GDS of the released chip")
    parser.add_argument("new", help="merged GDS of the ECO")
    parser.add_argument("report", help="report to write (reStructuredText)")
    parser.add_argument("--top", default="sanetsch")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0, help="tile size in um")
    parser.add_argument("--layers", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    args = parser.parse_args()
    start = time.time()

    # Name the layers from the kit's layer properties
    if not os.path.isfile(args.layers):
        fail(f"no layer properties {args.layers}")
    names = read_layer_names(args.layers)
    kit_layers = {name.split(".")[0]: layer for (layer, _), name in names.items()}
    missing = [name for name in FRONT_END if name not in kit_layers]
    if missing:
        fail(f"front-end layers not in {args.layers}: {', '.join(missing)}")
    front_end_numbers = {kit_layers[name] for name in FRONT_END}
    print(f"Layer names from {args.layers}: {len(names)} layers, {len(FRONT_END)} front-end", flush=True)

    # Read both files
    old, old_top = read_gds(args.old, args.top)
    new, new_top = read_gds(args.new, args.top)
    pairs = sorted({(info.layer, info.datatype)
                    for layout in (old, new)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # XOR each layer over the die in tiles
    print(f"Comparing {len(pairs)} layers, {args.threads} threads, {args.tile:.0f} um tiles", flush=True)
    area_scale = old.dbu * old.dbu
    rows = []
    for number, (layer, datatype) in enumerate(pairs, 1):
        layer_start = time.time()
        name = names.get((layer, datatype), "(not in the kit)")
        result = xor_area(old, old_top, new, new_top, layer, datatype, args.threads, args.tile)
        area = result.area * area_scale
        print(f"  [{number}/{len(pairs)}] {layer}/{datatype} {name}: {area:.3f} um2 changed, "
              f"{result.polygons} polygons ({time.time() - layer_start:.1f} s)", flush=True)
        if result.polygons == 0:
            continue
        base, _, purpose = name.partition(".")
        if (layer, datatype) not in names:
            mask = "unknown layer"
        elif base in NO_MASK or purpose not in MASK_PURPOSES:
            mask = "none"
        else:
            mask = base
        box = result.box
        extent = (f"({box.left * old.dbu:.1f}, {box.bottom * old.dbu:.1f}) "
                  f"({box.right * old.dbu:.1f}, {box.top * old.dbu:.1f})")
        rows.append({"name": name, "gds": f"{layer}/{datatype}", "area": area, "polygons": result.polygons,
                     "extent": extent, "mask": mask, "front_end": layer in front_end_numbers})

    # Name the masks and judge the front end
    masks = sorted({row["mask"] for row in rows if row["mask"] not in ("none", "unknown layer")},
                   key=lambda mask: (BACK_END.index(mask) if mask in BACK_END else -1, kit_layers.get(mask, 0)))
    front_end = [f"{row['name']} ({row['gds']})" for row in rows if row["front_end"]]
    runtime = time.time() - start
    write_report(args.report, args.old, args.new, rows, masks, front_end, runtime)
    print(f"Wrote {args.report}", flush=True)
    print(f"Masks to remake: {', '.join(masks) if masks else 'none'}", flush=True)
    if front_end:
        fail(f"front-end layers changed: {', '.join(front_end)}; this is not a metal-only change")
    print(f"PASS  no front-end layer changed ({runtime:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
