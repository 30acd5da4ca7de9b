# Seal ring and fill

# Usage, with the kit's KLayout technology loaded:
#   PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
#     klayout -n sg13g2 -zz -r flow/finish_gds.py \
#     -rd input=6_1_merged.gds -rd output=6_final.gds -rd threads=4
# The seal ring and every fill shape go into the top cell as plain shapes, so
# the GDS keeps the database's instances and nothing more. Each fill layer
# runs in a process of its own, threads at a time.

import os
import sys
import time
import traceback

import pya

started = time.time()


def log(message):
    print(f"[{time.time() - started:6.0f} s] {message}", flush=True)


def um(value):
    return int(round(value / layout.dbu))


# Read the merged layout
layout = pya.Layout()
layout.read(input)  # noqa: F821 (set by -rd)
top = layout.top_cell()
die = top.bbox()
log(f"Read {input}: top cell {top.name}, "  # noqa: F821
    f"{die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um")


# Draw the kit's seal ring on the die edge and flatten it into the top cell
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("The SG13_dev library is missing: run klayout -n sg13g2 with KLAYOUT_PATH set.")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(str(defaults["edgeBox"].default).rstrip("u"))
seal_width = die.width() * layout.dbu - 2 * edge_box
seal_height = die.height() * layout.dbu - 2 * edge_box
seal = layout.add_pcell_variant(library, declaration.id(),
                                {"l": f"{seal_width}u", "w": f"{seal_height}u"})
seal_instance = top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))
seal_box = seal_instance.bbox()
seal_instance.flatten()
layout.cleanup()
log(f"Seal ring: {seal_box.width() * layout.dbu:.1f} x {seal_box.height() * layout.dbu:.1f} um")


def layer(number, datatype):
    return layout.layer(number, datatype)


# Collect the cell outlines, which no fill on a device layer may cover, and
# the SRAM outlines
cell_boxes = pya.Region()
sram_boxes = pya.Region()
sram_cells = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    cell_boxes.insert(instance.bbox())
    if name.startswith("RM_IHPSG13_"):
        sram_boxes.insert(instance.bbox())
        sram_cells.add(instance.cell_index)
cell_boxes.merge()
sram_boxes.merge()
log(f"Cell outlines: {cell_boxes.count()} merged areas, {sram_boxes.count()} SRAMs")

# Keep fill off the seal ring, inside the ring of bond pads
fill_area = pya.Box(die.left + um(70), die.bottom + um(70), die.right - um(70), die.top - um(70))


def shapes_near(box, layers, skip):
    # Shapes of the layers near a tile, leaving out the cells in skip, whose
    # outlines are kept clear as a whole
    region = pya.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes = pya.RecursiveShapeIterator(layout, top, index, box, False)
            shapes.unselect_cells(list(skip))
            region.insert(pya.Region(shapes))
    return region


# Place fill boxes on a grid from the die origin, where they fit in the free
# region, and keep those whose lower left corner lies in the tile
scratch = layout.insert_layer(pya.LayerInfo())
holder = layout.create_cell("fill_holder")
units = {}


def grid_boxes(free, box, width, height, pitch_x, pitch_y, offset_x, offset_y):
    if (width, height) not in units:
        unit = layout.create_cell(f"fill_{width}_{height}")
        unit.shapes(scratch).insert(pya.Box(0, 0, width, height))
        units[(width, height)] = unit.cell_index()
    holder.clear_insts()
    holder.fill_region(free, units[(width, height)], pya.Box(0, 0, width, height),
                       pya.Vector(pitch_x, 0), pya.Vector(0, pitch_y),
                       pya.Point(die.left + offset_x, die.bottom + offset_y), None, pya.Vector(), None)

    # Copy the boxes out one by one. A region taken straight from the holder
    # and filtered by select_inside kept boxes from outside the tile, which
    # then broke the fill rules at the tile edges.
    boxes = pya.Region()
    shapes = holder.begin_shapes_rec(scratch)
    while not shapes.at_end():
        found = shapes.shape().bbox().transformed(shapes.trans())
        if box.left <= found.left < box.right and box.bottom <= found.bottom < box.top:
            boxes.insert(found)
        shapes.next()
    return boxes


def thin(boxes, share):
    # Keep an even share of the boxes, in their order along the tile
    kept = pya.Region()
    total = 0.0
    for polygon in boxes.each():
        total += share
        if total >= 1.0:
            total -= 1.0
            kept.insert(polygon)
    return kept


# Fill one layer in tiles
# keep_out lists (layers, space) of shapes to keep clear of, the first being
# the layer's own, outlines lists (region, space) of cell outlines to keep
# clear of, and patterns lists (width, height, pitch x, pitch y, offset x,
# offset y) in the order tried, each kept at least spacing from the ones
# before. With a target, each tile is filled only up to that density of the
# area outside the outlines.
def fill_layer(name, keep_out, outlines, skip, patterns, spacing, target=None, tile=100.0):
    fills = pya.Region()
    placed_in = {}
    margin = um(max([space for _, space in keep_out + outlines]) + 10)
    tile_size = um(tile)
    for column, x in enumerate(range(fill_area.left, fill_area.right, tile_size)):
        for line, y in enumerate(range(fill_area.bottom, fill_area.top, tile_size)):
            box = pya.Box(x, y, min(x + tile_size, fill_area.right), min(y + tile_size, fill_area.top))
            near = box.enlarged(margin, margin)
            blocked = pya.Region()
            own = None
            for layers, space in keep_out:
                shapes = shapes_near(near, layers, skip)
                own = shapes if own is None else own
                blocked += shapes.sized(um(space))
            covered = pya.Region()
            for outline, space in outlines:
                covered += outline & pya.Region(near)
                blocked += (outline & pya.Region(near)).sized(um(space))

            # Keep clear of the fill placed in the tiles before, whose grids
            # need not line up with this tile's
            for neighbour in [(column - 1, line - 1), (column - 1, line), (column - 1, line + 1), (column, line - 1)]:
                if neighbour in placed_in:
                    blocked += placed_in[neighbour].sized(um(spacing) - 1)

            free = (pya.Region(fill_area) & pya.Region(near)) - blocked
            placed = pya.Region()
            for pattern in patterns:
                boxes = grid_boxes(free, box, *[um(value) for value in pattern])
                placed += boxes
                free -= boxes.sized(um(spacing) - 1)
            if target is not None and not placed.is_empty():
                tile_region = pya.Region(box)
                open_area = (tile_region - covered).area()
                needed = target * open_area - (own & tile_region - covered).area()
                placed = thin(placed, max(0.0, min(1.0, needed / placed.area())))
            placed_in[(column, line)] = placed
            fills += placed
    log(f"{name} fill: {fills.count()} shapes, {fills.area() * layout.dbu * layout.dbu / 1e6:.3f} mm2, "
        f"{100.0 * fills.area() / die.area():.1f}% of the die")
    return fills


# Fill Activ and GatPoly around the cells
# Each Activ square carries two GatPoly bars that cross it with 0.4 um of end
# cap, as the kit's own fill does, so that both layers reach their global
# minimum in the little open area that the pad ring and the rows leave.
all_cells = set(range(layout.cells())) - {top.cell_index()}
device_nofill = ([(1, 23), (5, 23)], 0.0)
jobs = [
    ("Activ", (1, 22), ([device_nofill], [(cell_boxes, 1.1)], all_cells,
                        [(5.0, 5.0, 6.6, 5.6, 0.0, 0.0)], 0.6)),
    ("GatPoly", (5, 22), ([device_nofill], [(cell_boxes, 1.1)], all_cells,
                          [(5.8, 1.4, 6.6, 5.6, -0.4, 0.5), (5.8, 1.4, 6.6, 5.6, -0.4, 2.7)], 0.8))]

# Fill the metals up to a target share of each tile, large squares first and
# small ones on four shifted grids in what is left, so that every layer lies
# inside its global and window limits. The fill goes into the pad cells too,
# clear of their own shapes, because the pads alone leave the corner windows
# below the minimum. The SRAM arrays have no room for fill on Metal1 to
# Metal4, so their outlines are kept clear on those layers instead of being
# searched shape by shape.
# Metal2 and Metal3 fill comes to 0.5 um of the wires, and to a higher share,
# because the via pads over the south logic leave few gaps for it, and the
# window there misses its 25% with 1 um.
trans = ([(26, 0)], 1.0)
no_metal = ([(160, 0)], 0.0)
large = [(3.0, 3.0, 4.2, 4.2, 0.0, 0.0)]
small = [(1.0, 1.0, 1.6, 1.6, shift_x, shift_y) for shift_x, shift_y in [(0, 0), (0.8, 0), (0, 0.8), (0.8, 0.8)]]
metals = [(8, "Metal1", 1.0, 0.45), (10, "Metal2", 0.5, 0.55), (30, "Metal3", 0.5, 0.55),
          (50, "Metal4", 1.0, 0.45), (67, "Metal5", 1.0, 0.45)]
for number, name, space, target in metals:
    drawn = ([(number, 0), (number, 2)], space)
    nofill = ([(number, 23)], 0.0)
    if name == "Metal5":
        outlines, skip = [], set()
    else:
        outlines, skip = [(sram_boxes, space)], sram_cells
    jobs.append((name, (number, 22), ([drawn, nofill, trans, no_metal], outlines, skip,
                                      large + small, 0.6, target)))

# Run the layers in parallel processes, each writing its fill to a file of its
# own that is then read into the top cell
parallel = int(globals().get("threads", 4))
running = {}
while jobs or running:
    while jobs and len(running) < parallel:
        name, fill, arguments = jobs.pop(0)
        part = f"{output}.{name}.gds"  # noqa: F821 (set by -rd)
        pid = os.fork()
        if pid == 0:
            try:
                fills = fill_layer(name, *arguments)
                part_layout = pya.Layout()
                part_layout.dbu = layout.dbu
                part_layout.create_cell(top.name).shapes(part_layout.layer(*fill)).insert(fills)
                part_layout.write(part)
                os._exit(0)
            except BaseException:
                traceback.print_exc()
                os._exit(1)
        running[pid] = (name, part)
    pid, status = os.wait()
    name, part = running.pop(pid)
    if status != 0:
        sys.exit(f"The {name} fill failed.")
    layout.read(part)
    os.remove(part)

# Drop the fill helpers and write the finished layout without PCell context
holder.clear_insts()
for unit in units.values():
    layout.delete_cell(unit)
layout.delete_cell(holder.cell_index())
layout.delete_layer(scratch)
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821 (set by -rd)
log(f"Wrote {output}")  # noqa: F821
