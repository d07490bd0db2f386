import os
import re
import time

import klayout.db as db

# FILL PATTERNS
# A pattern is a unit box on a grid over the whole die (pitch and offset, um), the shapes that
# each kept unit draws, the layers to keep clear of with their distances, and the distance
# to cell outlines. Grid boxes need no seams, so the die is filled in one piece.
ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD, NWELL, TRANS, SALBLOCK, PWELL_BLOCK, DFPAD, PASSIV = \
    (1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (31, 0), (26, 0), (28, 0), (46, 21), (41, 0), (9, 0)
EDGE_SEAL = (39, 0)

# Gate poly fill crosses each Activ fill box and ends 0.2 um beyond it, as the kit's fill
# rules allow, since the open area is too small for the two side by side.
device_fill = dict(unit=(4.4, 4.4), pitch=(5.2, 5.4), offset=(0.0, 0.0),
                   shapes=[((1, 22), (0.2, 0.0, 4.2, 4.4)), ((5, 22), (0.0, 0.5, 4.4, 3.9))],
                   clear={ACTIV: 1.1, GATPOLY: 1.1, CONT: 1.1, PSD: 1.1, NSD_BLOCK: 1.1, SALBLOCK: 1.1,
                          NWELL: 1.1, TRANS: 1.1, PWELL_BLOCK: 1.5, (1, 23): 0.0, (5, 23): 0.0},
                   cells=1.1, device=True)


def metal(number, size, pitch, distance):
    return dict(unit=(size, size), pitch=(pitch, pitch), offset=(0.0, 0.0),
                shapes=[((number, 22), (0.0, 0.0, size, size))],
                clear={(number, 0): distance, (number, 2): distance, (number, 22): distance,
                       (number, 23): 0.0, TRANS: 1.0},
                cells=distance, over_memories=number == 67)


# Each layer first takes a coarse grid where it is open. What is left of its free area then takes
# boxes from 4 um down to 1 um, the largest first: each size is laid out afresh in every free
# polygon, and the next size fills what it left, one filler space of 0.42 um away. Boxes keep the
# filler width and space rules by themselves, which shapes cut to the free outline would not.
# Metal1 keeps 0.5 um to its own wires and pins, the other layers 0.45 um. The boxes stay off the
# memories on every layer, since over them Metal5 would pass its global density limit.
FREE_BOXES = [(4.0, 4.0), (4.0, 3.0), (3.0, 4.0), (3.0, 3.0), (4.0, 2.0), (2.0, 4.0), (3.0, 2.0), (2.0, 3.0),
              (2.0, 2.0), (4.0, 1.0), (1.0, 4.0), (3.0, 1.0), (1.0, 3.0), (2.0, 1.0), (1.0, 2.0), (1.5, 1.5),
              (1.0, 1.0)]


def free_metal(number, distance):
    return dict(free=True, layer=(number, 22), boxes=FREE_BOXES, space=0.42,
                clear={(number, 0): distance, (number, 2): distance, (number, 22): 0.45,
                       (number, 23): 0.0, TRANS: 1.0},
                cells=1.0)


metal_fills = [metal(number, 4.0, 5.0, 1.0) for number in (8, 10, 30, 50, 67)]
metal_fills += [free_metal(number, 0.5 if number == 8 else 0.45) for number in (8, 10, 30, 50, 67)]
top_fills = [dict(unit=(8.0, 8.0), pitch=(12.0, 12.0), offset=(2.0, 2.0),
                  shapes=[((number, 22), (0.0, 0.0, 8.0, 8.0))],
                  clear={(number, 0): 3.0, (number, 2): 3.0, (number, 23): 0.0, TRANS: 4.9},
                  cells=3.0, over_memories=True)
             for number in (126, 134)]
fills = [device_fill, *metal_fills, *top_fills]

# Fill keeps this far inside the die edge, clear of the seal ring, and this far from bond
# pads and passivation openings.
EDGE_MARGIN = 50.0
PAD_MARGIN = 5.0
MONITOR_KEEP_OUT = 25.0

# The monitor is an empty cell, so its outline comes from its LEF.
project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
with open(os.path.join(project, "views", "tpmon", "tpmon.lef")) as lef:
    monitor_size = [float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read()).groups()]

gds_file = os.path.abspath(gds_file)
out_file = os.path.abspath(out_file)
top_name = "chervil_ctp"
start = time.time()

layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def index(spec):
    return layout.layer(*spec)


# OUTLINES
# Cells, memories and pads, from the placed instances. The device layers stay off every cell,
# and metal fill stays off pads and off the inside of the memories.
cells, memories, pads = db.Region(), db.Region(), db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name == "sealring" or instance.cell.is_empty() and name != "tpmon":
        continue
    box = instance.bbox()
    if name == "tpmon":
        box = db.Box(0, 0, um(monitor_size[0]), um(monitor_size[1])).transformed(instance.trans)
        monitor = box.enlarged(um(MONITOR_KEEP_OUT), um(MONITOR_KEEP_OUT))
    if name.startswith("RM_IHPSG13"):
        memories.insert(box)
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(box)
    cells.insert(box)
cells.merge()
memories.merge()
pads.merge()

die = top.bbox()
area = db.Region(die.enlarged(-um(EDGE_MARGIN), -um(EDGE_MARGIN)))
blocked = db.Region()
for spec in (DFPAD, PASSIV, EDGE_SEAL):
    blocked += db.Region(top.begin_shapes_rec(index(spec))).sized(um(PAD_MARGIN))
blocked.insert(monitor)
area -= blocked
area.merge()
print(f"fill: {len(list(cells.each()))} cell outlines, area {area.area() * dbu * dbu / 1e6:.2f} mm2")


# FILL
# A unit is kept when it lies inside the free area and, grown by each distance to keep,
# touches no shape of that layer. Growing the units is much quicker than growing the cells'
# shapes.
def grid(fill):
    width, height = (um(value) for value in fill["unit"])
    step_x, step_y = (um(value) for value in fill["pitch"])
    offset_x, offset_y = (um(value) for value in fill["offset"])
    bounds = area.bbox()
    units = db.Region()
    units.merged_semantics = False
    for x in range(bounds.left + offset_x, bounds.right - width, step_x):
        for y in range(bounds.bottom + offset_y, bounds.top - height, step_y):
            units.insert(db.Box(x, y, x + width, y + height))
    return units


def free_fill(fill):
    layer = index(fill["layer"])
    outlines = pads + memories
    free = area - outlines.sized(um(fill["cells"]))
    for spec, distance in fill["clear"].items():
        free -= db.Region(top.begin_shapes_rec(index(spec))).sized(um(distance))
    space = um(fill["space"])

    # Box sizes, largest first
    boxes = layout.create_cell("FREE_FILL")
    for width, height in fill["boxes"]:
        box = db.Box(0, 0, um(width), um(height))
        pattern = layout.create_cell(f"FREE_FILL_{width}x{height}")
        pattern.shapes(layer).insert(box)
        rest, unfilled = db.Region(), db.Region()
        boxes.fill_region(free, pattern.cell_index(), box, db.Vector(box.width() + space, 0),
                          db.Vector(0, box.height() + space), None, rest, db.Vector(space, space), unfilled)
        free = rest + unfilled
    boxes.flatten(True)

    # Each free polygon is filled on its own, and the polygons that one size leaves can lie
    # closer than the filler space, so boxes that come that close to another are dropped.
    # The crowded boxes are found against a copy, as a region tested against itself finds none.
    pieces = db.Region(boxes.shapes(layer))
    pieces.merged_semantics = False
    grown = pieces.sized(space // 2)
    grown.merged_semantics = False
    crowded = grown.overlapping(grown.dup(), 2)
    pieces = pieces.not_interacting(crowded)
    boxes.delete()
    top.shapes(layer).insert(pieces)
    print(f"fill: {pieces.count()} boxes on {fill['layer'][0]}/{fill['layer'][1]}, {crowded.count()} dropped, "
          f"{time.time() - start:.0f} s")


for fill in fills:
    if fill.get("free"):
        free_fill(fill)
        continue
    outlines = cells if fill.get("device") else pads + (db.Region() if fill.get("over_memories") else memories)
    units = grid(fill).inside(area - outlines.sized(um(fill["cells"])))
    for spec, distance in fill["clear"].items():
        shapes = db.Region(top.begin_shapes_rec(index(spec)))
        if shapes.is_empty():
            continue
        grown = units.sized(um(distance)) if distance else units
        grown.merged_semantics = False
        kept = grown.not_interacting(shapes)
        kept.merged_semantics = False
        units = kept.sized(-um(distance)) if distance else kept
        units.merged_semantics = False
    for spec, (left, bottom, right, top_edge) in fill["shapes"]:
        shape = db.Box(um(left), um(bottom), um(right), um(top_edge))
        target = top.shapes(index(spec))
        for unit in units.each():
            corner = unit.bbox().p1
            target.insert(shape.moved(corner.x, corner.y))
    names = " ".join(f"{spec[0]}/{spec[1]}" for spec, _ in fill["shapes"])
    print(f"fill: {units.count()} units on {names}, {time.time() - start:.0f} s")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(out_file, options)
print(f"fill: wrote {out_file}")
