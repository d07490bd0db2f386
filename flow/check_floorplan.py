#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan targets."""

import argparse
import re
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent

# FLOORPLAN TARGETS
DIE_UM = 2445.0
PAD_RING_UM = 320.0
KEEP_OUT_UM = 25.0
MONITOR_SIGNAL_PINS = 25
UTILIZATION_MAX = 0.60
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# Layers that a supply may use inside the monitor keep-out.
KEEP_OUT_TOP_LAYERS = {"TopMetal1", "TopVia2", "TopMetal2"}

# Macro instances (either separator) and the edge that their pins must face.
MACROS = {
    "u_fifo_a.u_ram.u_mem": "east",
    "u_fifo_b.u_ram.u_mem": "east",
    "u_fifo_c.u_ram.u_mem": "north",
    "u_fifo_d.u_ram.u_mem": "north",
    "u_merge.u_skew_table.u_mem": "south",
    "u_out_fifo.u_out_fifo_lo.u_mem": "north",
    "u_out_fifo.u_out_fifo_hi.u_mem": "south",
    "u_estimate.u_walk_table.u_mem": "north",
    "u_estimate.u_weight_table.u_mem": "south",
    "u_tpmon": "south",
}

# The edge that the pins face at R0 is south for every macro. DEF orientations map it:
FACING = {"N": "south", "S": "north", "W": "east", "E": "west",
          "FN": "south", "FS": "north", "FW": "west", "FE": "east"}
QUARTER_TURN = {"W", "E", "FW", "FE"}


def fail(problems, text):
    problems.append(text)


# Shapes that only touch, within a database unit, do not overlap.
GRID_UM = 0.001


def overlaps(a, b):
    return (a[0] < b[2] - GRID_UM and a[2] > b[0] + GRID_UM
            and a[1] < b[3] - GRID_UM and a[3] > b[1] + GRID_UM)


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for match in re.finditer(
            r"^\s*- (\S+) (\S+)(.*?)\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section("COMPONENTS"), re.M):
        name, master, _, status, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)

    blockages = []
    for match in re.finditer(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section("BLOCKAGES")):
        blockages.append((match.group(1), [float(v) / units for v in match.groups()[1:]]))
    placement_blockages = [
        [float(v) / units for v in m.groups()]
        for m in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section("BLOCKAGES"))]

    vias = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section("VIAS"), re.S | re.M):
        name, body = match.groups()
        vias[name] = via_boxes(body, units)

    special = {}
    net = None
    for line in section("SPECIALNETS").splitlines():
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
            continue
        wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \)"
                         r"(?: \( (\S+) (\S+) \))?(?: (\S+))?", line)
        if not wire or net is None:
            continue
        layer, width, shape, x0, y0, x1, y1, via = wire.groups()
        width = float(width) / units
        x0, y0 = float(x0) / units, float(y0) / units
        if x1 is None and via is None and y0 is not None and re.search(r"\) (\S+)\s*;?\s*$", line):
            via = re.search(r"\) (\S+)\s*;?\s*$", line).group(1)
        if x1 is None and via is not None and via != ";":
            if via not in vias:
                special.setdefault(net, []).append((None, via, [x0, y0, x0, y0]))
                continue
            for via_layer, (bx0, by0, bx1, by1) in vias[via]:
                special.setdefault(net, []).append(
                    (via_layer, shape, [x0 + bx0, y0 + by0, x0 + bx1, y0 + by1]))
            continue
        if x1 is not None:
            x1 = x0 if x1 == "*" else float(x1) / units
            y1 = y0 if y1 == "*" else float(y1) / units
            half = width / 2
            if y0 == y1:
                box = [min(x0, x1), y0 - half, max(x0, x1), y0 + half]
            else:
                box = [x0 - half, min(y0, y1), x0 + half, max(y0, y1)]
        else:
            box = [x0, y0, x0, y0]
        special.setdefault(net, []).append((layer, shape, box))

    routed_layers = set(re.findall(r"(?:ROUTED|NEW) (Metal\d|TopMetal\d)", section("NETS")))
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.S | re.M):
        name, _, body = match.groups()
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", body)
        if place and "+ SPECIAL" not in body:
            pins[name] = (float(place.group(1)) / units, float(place.group(2)) / units)
    return die, components, blockages, placement_blockages, special, routed_layers, pins


def via_boxes(body, units):
    """Shapes of one via of the DEF's VIAS section, by layer, relative to its origin."""
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    if rects:
        return [(layer, [float(v) / units for v in box]) for layer, *box in rects]
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)"
                     r"\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?\s*$", body)
    if not rule:
        return None
    cut_x, cut_y, bottom, cut, top, space_x, space_y, bot_x, bot_y, top_x, top_y, rows, cols = rule.groups()
    rows, cols = int(rows or 1), int(cols or 1)
    half_x = (cols * int(cut_x) + (cols - 1) * int(space_x)) / 2 / units
    half_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) / 2 / units
    boxes = [(cut, [-half_x, -half_y, half_x, half_y])]
    for layer, ex, ey in ((bottom, bot_x, bot_y), (top, top_x, top_y)):
        ex, ey = int(ex) / units, int(ey) / units
        boxes.append((layer, [-half_x - ex, -half_y - ey, half_x + ex, half_y + ey]))
    return boxes


def lef_sizes():
    sizes = {}
    setup = (FLOW / "setup.tcl").read_text()
    kit = Path(__import__("os").environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    files = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", FLOW.parent / "views/tpmon/tpmon.lef"]
    for cell in re.search(r"set sram_cells \{(.*?)\}", setup, re.S).group(1).split():
        files.append(kit / f"sg13g2_sram/lef/{cell}.lef")
    for lef in files:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", lef.read_text(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2)).group(1)
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind)
    return sizes


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check(path):
    problems = []
    die, components, blockages, placement_blockages, special, routed_layers, pins = read_def(path)
    sizes = lef_sizes()
    setup = (FLOW / "setup.tcl").read_text()

    # DIE
    if abs(die[2] - die[0] - DIE_UM) > 0.01 or abs(die[3] - die[1] - DIE_UM) > 0.01:
        fail(problems, f"die is {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # MACROS
    boxes = {}
    for name, facing in MACROS.items():
        found = [n for n in components if n.replace("/", ".") == name]
        if not found:
            fail(problems, f"macro {name} is missing")
            continue
        master, x, y, orient = components[found[0]]
        width, height, _ = sizes[master]
        if orient in QUARTER_TURN:
            width, height = height, width
        boxes[name] = [x, y, x + width, y + height]
        if FACING[orient] != facing:
            fail(problems, f"{name} is {orient}, its pins face {FACING[orient]}, not {facing}")
    for a in boxes:
        for b in boxes:
            if a < b and overlaps(boxes[a], boxes[b]):
                fail(problems, f"{a} overlaps {b}")

    # MONITOR KEEP-OUT
    if "u_tpmon" in boxes:
        monitor = boxes["u_tpmon"]
        keep = [monitor[0] - KEEP_OUT_UM, monitor[1] - KEEP_OUT_UM,
                monitor[2] + KEEP_OUT_UM, monitor[3] + KEEP_OUT_UM]
        if monitor[2] < die[2] - PAD_RING_UM - 40 or monitor[3] < die[3] - PAD_RING_UM - 40:
            fail(problems, "u_tpmon is not at the northeast corner of the core")
        for name, (master, x, y, orient) in components.items():
            width, height, kind = sizes.get(master, (0, 0, "PAD"))
            if kind != "CORE":
                continue
            if overlaps([x, y, x + width, y + height], keep):
                fail(problems, f"cell {name} lies in the monitor keep-out")
        for net in ("VDD", "VSS"):
            for layer, shape, box in special.get(net, []):
                if layer is not None and shape != "RING" and overlaps(box, keep):
                    fail(problems, f"{net} {shape.lower()} on {layer} enters the monitor keep-out")
                    break
        for net, shapes in special.items():
            for layer, shape, box in shapes:
                if layer is None:
                    fail(problems, f"{net} uses via {shape}, which the check cannot size")
                elif layer not in KEEP_OUT_TOP_LAYERS and overlaps(box, keep):
                    fail(problems, f"{net} shape on {layer} enters the monitor keep-out "
                                   f"({box[1]:.2f} to {box[3]:.2f} um high, keep-out from "
                                   f"{keep[1]:.2f} to {keep[3]:.2f})")
                    break
        covered = {layer for layer, box in blockages
                   if box[0] <= keep[0] + 0.01 and box[2] >= keep[2] - 0.01 and overlaps(box, keep)}
        for layer in ("Metal1", "Metal3", "Metal4", "Metal5"):
            if layer not in covered:
                fail(problems, f"no {layer} routing blockage over the monitor keep-out")
        below = [box for layer, box in blockages
                 if layer == "Metal2" and abs(box[1] - keep[1]) < 0.01 and abs(box[3] - monitor[1]) < 0.01]
        if len(below) != MONITOR_SIGNAL_PINS + 1:
            fail(problems, f"{len(below) - 1} Metal2 openings below the monitor, "
                           f"not {MONITOR_SIGNAL_PINS}")
        if not any(overlaps(box, keep) for box in placement_blockages):
            fail(problems, "no placement blockage over the monitor keep-out")

    # PADS AND PINS
    pad_lists = dict(re.findall(r"set pads\((\w+)\) \{(.*?)\}", (FLOW / "pads.tcl").read_text(), re.S))
    pad_edge = {}
    for edge, names in pad_lists.items():
        for name in names.split():
            pad_edge[name] = edge
            if name not in components:
                fail(problems, f"pad {name} is missing")
                continue
            master, x, y, orient = components[name]
            centre = (x + 40, y + 40) if edge in ("north", "south") else (x + 90, y + 40)
            if edge_of(x + 1, y + 1, die) != edge and edge_of(*centre, die) != edge:
                fail(problems, f"pad {name} is not on the {edge} edge")
    for name, (x, y) in pins.items():
        pad = "u_pad_" + re.sub(r"\[(\d+)\]", r"_\1", name)
        if pad in pad_edge and edge_of(x, y, die) != pad_edge[pad]:
            fail(problems, f"pin {name} is not on the {pad_edge[pad]} edge")

    # UTILIZATION
    core = [die[0] + PAD_RING_UM, die[1] + PAD_RING_UM, die[2] - PAD_RING_UM, die[3] - PAD_RING_UM]
    used = 0.0
    for name, (master, x, y, orient) in components.items():
        width, height, kind = sizes.get(master, (0, 0, "PAD"))
        if kind in ("CORE", "BLOCK") and overlaps([x, y, x + width, y + height], core):
            used += width * height
    utilization = used / ((core[2] - core[0]) * (core[3] - core[1]))
    print(f"check-floorplan: utilization {100 * utilization:.1f}% of the area inside the pads")
    if utilization > UTILIZATION_MAX:
        fail(problems, f"utilization {100 * utilization:.1f}% is over {100 * UTILIZATION_MAX:.0f}%")

    # SIGNAL LAYERS
    low, high = re.search(r"set signal_layers (\S+)-(\S+)", setup).groups()
    for layer in (low, high):
        if layer not in SIGNAL_LAYERS:
            fail(problems, f"signal routing is set to use {layer}")
    for layer in routed_layers:
        if layer not in SIGNAL_LAYERS:
            fail(problems, f"signal wires on {layer}")

    return problems


def flip(path, macro, out):
    text = Path(path).read_text()
    pattern = re.compile(rf"^(\s*- \S*{re.escape(macro)}[./]\S*u_mem \S+ \+ \w+ \( -?\d+ -?\d+ \) )(\S+)", re.M)
    mirrored = {"N": "FS", "FS": "N", "S": "FN", "FN": "S", "W": "FE", "FE": "W", "E": "FW", "FW": "E"}
    text, count = pattern.subn(lambda m: m.group(1) + mirrored[m.group(2)], text, count=1)
    if count != 1:
        sys.exit(f"check-floorplan: no macro of {macro} to flip")
    Path(out).write_text(text)


def lower_net(path, net, distance_um, out):
    """Moves every special wire and via of one net down, for the check's failing case."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    step = int(round(distance_um * units))
    match = re.search(rf"^\s*- {re.escape(net)} \(.*?;\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"check-floorplan: no special net {net}")

    def lower(point):
        x, y = point.group(1), point.group(2)
        y = y if y == "*" else str(int(y) - step)
        return f"( {x} {y} )"

    body = re.sub(r"\( (-?\d+|\*) (-?\d+|\*) \)", lower, match.group(0))
    Path(out).write_text(text[:match.start()] + body + text[match.end():])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--flip-macro")
    parser.add_argument("--lower-net", nargs=2, metavar=("NET", "UM"))
    parser.add_argument("--write")
    args = parser.parse_args()
    if args.flip_macro:
        flip(args.def_file, args.flip_macro, args.write)
        return 0
    if args.lower_net:
        lower_net(args.def_file, args.lower_net[0], float(args.lower_net[1]), args.write)
        return 0
    problems = check(args.def_file)
    for problem in problems:
        print(f"check-floorplan: {problem}")
    print(f"check-floorplan: {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
