#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from views import ViewError, liberty_pins, read_lef, read_liberty

MACRO = "tpmon"

# Timing groups that are checks against a clock or another pin. The monitor has no clock, so
# its view may hold delays of the handshake only.
CHECKS = re.compile(r"^(setup|hold|recovery|removal|skew|nochange|non_seq|min_pulse|minimum_period|min_clock|max_clock)")

POWER_UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3, "1W": 1.0}


# SPECIFICATION
def read_interface(interface, specification):
    """The monitor's pins, their directions and the handshake's figures, from the documents."""
    text = Path(interface).read_text()
    section = re.search(r"^Monitor pins\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n|\Z)", text, re.S | re.M)
    if not section:
        raise ViewError(f"{interface}: no section Monitor pins")
    body = section.group(1)
    pins = {}
    for names, direction, function in re.findall(r"\* - (``[^\n]+)\n\s+- (\w+)\n\s+- ([^\n]+)", body):
        for name in re.findall(r"``([^`]+)``", names):
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            bits = [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(3)), int(bus.group(2)) + 1)] if bus else [name]
            for bit in bits:
                pins[bit] = (direction, function)
    window = re.search(r"stable from ([\d.]+) ns before ``(\w+)`` rises until ``(\w+)`` is seen", body)
    supply = re.search(r"([\d.]+) V on (\w+), ([\d.]+) mA", body)
    edge = re.search(r"its pins are on its (\w+) edge", body)
    if not pins or not window or not supply or not edge:
        raise ViewError(f"{interface}: the Monitor pins section lacks the pins, the data window, the supply or the pin edge")
    spec = Path(specification).read_text()
    size = re.search(rf"\* - ``{MACRO}``\s*\n\s*- \d+\s*\n\s*- ([\d.]+) x ([\d.]+)", spec)
    layers = re.search(r"Signals use (\w+) to (\w+)", spec)
    if not size or not layers:
        raise ViewError(f"{specification}: no size of {MACRO} or no signal layers")
    return {
        "pins": pins,
        "window": float(window.group(1)), "ready": window.group(2), "ack": window.group(3),
        "voltage": float(supply.group(1)), "supply_layer": supply.group(2), "current": float(supply.group(3)) * 1e-3,
        "edge": edge.group(1), "size": (float(size.group(1)), float(size.group(2))),
        "signal_layers": (layers.group(1), layers.group(2)),
    }


def routing_layers(tech_lef):
    """The routing layers of the technology from the bottom up, with their default widths."""
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", Path(tech_lef).read_text(), re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            layers[name] = float(width.group(1)) if width else 0.0
    return layers


# ABSTRACT AND TIMING VIEWS AGAINST THE SPECIFICATION
def check_abstract(macro, spec, layers, faults):
    names = list(layers)
    low, high = (names.index(layer) for layer in spec["signal_layers"])
    if macro["size"] != spec["size"]:
        faults.append(f"abstract: size {macro['size']} um, the specification gives {spec['size']}")
    for name in sorted(set(spec["pins"]) ^ set(macro["pins"])):
        faults.append(f"abstract: pin {name} is {'missing' if name in spec['pins'] else 'not in the specification'}")
    for name, pin in macro["pins"].items():
        if name not in spec["pins"]:
            continue
        direction = spec["pins"][name][0]
        rects = [rect for port in pin["ports"] for rect in port]
        if not rects:
            faults.append(f"abstract: {name} has no shape")
        if direction == "supply":
            want = "GROUND" if name.endswith("SS") else "POWER"
            if pin["use"] != want or any(rect[0] != spec["supply_layer"] for rect in rects):
                faults.append(f"abstract: {name} is {pin['use']} on {sorted({r[0] for r in rects})}, "
                              f"not {want} on {spec['supply_layer']}")
            continue
        if pin["direction"] != {"in": "INPUT", "out": "OUTPUT"}[direction]:
            faults.append(f"abstract: {name} is {pin['direction']}, the specification gives {direction}")
        for layer, x0, y0, x1, y1 in rects:
            if layer not in names or not low <= names.index(layer) <= high:
                faults.append(f"abstract: {name} is on {layer}, outside {spec['signal_layers'][0]} to "
                              f"{spec['signal_layers'][1]}")
            on_edge = {"south": y0 == 0, "north": y1 == macro["size"][1], "west": x0 == 0, "east": x1 == macro["size"][0]}
            if not on_edge.get(spec["edge"]):
                faults.append(f"abstract: {name} does not reach the {spec['edge']} edge")


def table_values(arc, kinds):
    values = []
    for kind in kinds:
        for table in arc.find(kind):
            rows = table.attrs["values"]
            for row in rows if isinstance(rows, list) else [rows]:
                values += [float(value) for value in row.replace(" ", "").split(",") if value]
    return values


def check_timing_view(path, spec, faults):
    library = read_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.name() == MACRO]
    if not cells:
        raise ViewError(f"{path}: no cell {MACRO}")
    cell = cells[0]
    pins, supplies = liberty_pins(library, cell)
    name = Path(path).name
    signals = {pin: value for pin, value in spec["pins"].items() if value[0] != "supply"}
    for pin in sorted(set(signals) ^ set(pins)):
        faults.append(f"{name}: pin {pin} is {'missing' if pin in signals else 'not in the specification'}")
    for pin in sorted((set(spec["pins"]) - set(signals)) ^ set(supplies)):
        faults.append(f"{name}: supply pin {pin} differs from the specification")
    arcs = []
    for pin, group in pins.items():
        if pin in signals and group.attrs.get("direction") != {"in": "input", "out": "output"}[signals[pin][0]]:
            faults.append(f"{name}: {pin} is {group.attrs.get('direction')}, the specification gives {signals[pin][0]}")
        if group.attrs.get("clock") == "true":
            faults.append(f"{name}: {pin} is a clock, and the monitor has none")
        for arc in group.find("timing"):
            kind = arc.attrs.get("timing_type", "combinational")
            for related in arc.attrs.get("related_pin", "").split():
                arcs.append((related, pin, kind, arc))

    # Data is stable from the window before ready rises until ack is seen, and ready drops after
    # ack. Arcs may only say that: ready and data follow start, and follow ack, never the
    # reverse, and no check binds an input.
    ready, ack = spec["ready"], spec["ack"]
    starts = [pin for pin, value in signals.items() if value[0] == "in" and pin != ack]
    data = [pin for pin, value in signals.items() if value[0] == "out" and pin != ready]
    ready_after_start, data_after_start = [], []
    for related, pin, kind, arc in arcs:
        label = f"{name}: {kind} arc from {related} to {pin}"
        if CHECKS.match(kind) or pin not in [ready, *data] or related not in [ack, *starts]:
            faults.append(f"{label} is not part of the handshake")
            continue
        delays = table_values(arc, ("cell_rise", "cell_fall"))
        if delays and min(delays) < 0:
            faults.append(f"{label} has a negative delay, so {pin} would move before {related}")
        if related in starts and pin == ready:
            ready_after_start += table_values(arc, ("cell_rise",))
        elif related in starts:
            data_after_start += delays
    if ready_after_start and data_after_start:
        window = min(ready_after_start) - max(data_after_start)
        if window < spec["window"]:
            faults.append(f"{name}: data settles {window:g} ns before {ready} rises, the specification asks "
                          f"{spec['window']:g} ns")

    # SUPPLY
    maps = re.findall(r"voltage_map\s*\(\s*\"?(\w+)\"?\s*,\s*([\d.]+)\s*\)", Path(path).read_text())
    voltages = {supply: float(value) for supply, value in maps}
    nominal = float(library.attrs.get("nom_voltage", "nan"))
    power = [pin for pin, value in spec["pins"].items() if value[0] == "supply" and not pin.endswith("SS")]
    for supply in power:
        if voltages.get(supply) != nominal:
            faults.append(f"{name}: {supply} is at {voltages.get(supply)} V in a library at {nominal} V")
        leakage = [group for group in cell.find("leakage_power") if group.attrs.get("related_pg_pin") == supply]
        unit = POWER_UNITS.get(library.attrs.get("leakage_power_unit", "").replace('"', ""))
        if not leakage or unit is None or supply not in voltages:
            faults.append(f"{name}: no supply current on {supply}")
            continue
        current = sum(float(group.attrs["value"]) for group in leakage) * unit / voltages[supply]
        if abs(current - spec["current"]) > 0.01 * spec["current"]:
            faults.append(f"{name}: {supply} draws {current * 1e3:.3f} mA, the specification gives "
                          f"{spec['current'] * 1e3:g} mA")
    return sorted((related, pin, kind) for related, pin, kind, _ in arcs), len(pins) + len(supplies)


# PLACED MACRO IN THE ROUTED DEF
def read_def(path, master):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = re.findall(rf"^\s*- (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    if len(placed) != 1:
        raise ViewError(f"{path}: {len(placed)} placed instances of {master}, not one")
    instance, x, y, orient = placed[0]
    return text, units, instance, (float(x) / units, float(y) / units), orient


def place(rect, size, origin, orient):
    """A rectangle of the abstract where the DEF places the macro."""
    layer, x0, y0, x1, y1 = rect
    width, height = size
    maps = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }
    corners = [maps[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs, ys = sorted(point[0] + origin[0] for point in corners), sorted(point[1] + origin[1] for point in corners)
    return (layer, xs[0], ys[0], xs[1], ys[1])


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise ViewError(f"the DEF has no {name} section")
    return text[start:end]


def route_shapes(statement, units, widths, special):
    """Rectangles of a net's wiring, in microns, by layer."""
    words = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    shapes = []
    layer = width = None
    last = None
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD") and at + 1 < len(words):
            layer, last = words[at + 1], None
            at += 2
            if special and at < len(words) and re.fullmatch(r"\d+", words[at]):
                width = float(words[at]) / units
                at += 1
            else:
                width = widths.get(layer, 0.0)
            continue
        if word == "(" and layer:
            x, y = words[at + 1], words[at + 2]
            point = (float(x) / units if x != "*" else last[0], float(y) / units if y != "*" else last[1])
            half = width / 2
            extension = 0.0 if special else half
            if last is not None and point != last:
                xs, ys = sorted((last[0], point[0])), sorted((last[1], point[1]))
                if xs[0] == xs[1]:
                    shapes.append((layer, xs[0] - half, ys[0] - extension, xs[1] + half, ys[1] + extension))
                else:
                    shapes.append((layer, xs[0] - extension, ys[0] - half, xs[1] + extension, ys[1] + half))
            elif last is None and not special:
                shapes.append((layer, point[0] - half, point[1] - half, point[0] + half, point[1] + half))
            last = point
            at = words.index(")", at) + 1
            continue
        if word == "RECT" and layer and last is not None and not special:
            dx0, dy0, dx1, dy1 = (float(value) / units for value in words[at + 2:at + 6])
            shapes.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            at += 7
            continue
        at += 1
    return shapes


def overlaps(a, b):
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def check_placement(macro, spec, def_path, widths, faults):
    text, units, instance, origin, orient = read_def(def_path, MACRO)
    placed = {name: [place(rect, macro["size"], origin, orient) for port in pin["ports"] for rect in port]
              for name, pin in macro["pins"].items()}
    joined = {}
    for title, special in (("NETS", False), ("SPECIALNETS", True)):
        for statement in re.split(r"\n\s*- ", section(text, title))[1:]:
            pins = re.findall(rf"\( (?:{re.escape(instance)}|\*) (\S+) \)", statement)
            for pin in pins:
                if pin in macro["pins"] or re.search(rf"\( {re.escape(instance)} {re.escape(pin)} \)", statement):
                    joined.setdefault(pin, []).append((statement.split()[0], route_shapes(statement, units, widths, special)))
    for pin in sorted(set(joined) - set(macro["pins"])):
        faults.append(f"placement: the DEF joins {instance}/{pin}, which the abstract does not have")
    reached = 0
    for name, rects in placed.items():
        nets = joined.get(name, [])
        if len(nets) != 1:
            faults.append(f"placement: {instance}/{name} is on {len(nets)} nets, not one")
            continue
        net, shapes = nets[0]
        if not any(overlaps(shape, rect) for shape in shapes for rect in rects):
            faults.append(f"placement: the wiring of {net} does not reach {instance}/{name} where the abstract puts it")
        else:
            reached += 1
    print(f"placement: {instance} at {origin[0]:.3f} {origin[1]:.3f} um, {orient}, {reached} of "
          f"{len(placed)} pins reached by the wiring of their own net")
    return instance, origin, orient, placed


# FINAL GDS
def layer_map(path):
    layers = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and "NET" in words[1].split(","):
            layers[words[0]] = (int(words[2]), int(words[3]))
    return layers


def check_gds(gds, macro, placed, layers, faults):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(MACRO)
    if cell is None:
        raise ViewError(f"{gds}: no cell {MACRO}")
    instances = list(cell.each_parent_inst())
    if len(instances) != 1:
        faults.append(f"gds: {len(instances)} instances of {MACRO}, not one")
        return
    parent = layout.cell(instances[0].parent_cell_index())
    transform = instances[0].child_inst().dcplx_trans
    outline = transform * db.DBox(0, 0, *macro["size"])
    window = outline.enlarged(100, 100)
    reached = 0
    for name, pin in macro["pins"].items():
        rects = [rect for port in pin["ports"] for rect in port]
        for rect, where in zip(rects, placed[name]):
            box = transform * db.DBox(*rect[1:])
            if max(abs(a - b) for a, b in zip((box.left, box.bottom, box.right, box.top), where[1:])) > 0.001:
                faults.append(f"gds: {name} lies at {box}, the DEF places it at {where[1:]}")
            if rect[0] not in layers:
                faults.append(f"gds: no GDS layer for {rect[0]}")
                continue
            index = layout.find_layer(*layers[rect[0]])
            if index is None:
                faults.append(f"gds: no {rect[0]} shapes at all")
                continue
            metal = db.Region(parent.begin_shapes_rec_touching(index, window.to_itype(layout.dbu)))
            reaching = metal.merged().interacting(db.Region(box.to_itype(layout.dbu)))
            bounds = reaching.bbox().to_dtype(layout.dbu)
            if reaching.is_empty() or bounds.inside(outline):
                faults.append(f"gds: no {rect[0]} wire leaves the macro from {name}")
            else:
                reached += 1
    print(f"gds: {MACRO} at {transform}, {reached} pin shapes reached by wires that leave the macro")


def main():
    parser = argparse.ArgumentParser(description="The monitor's views against the layout and the specification")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--specification", required=True)
    args = parser.parse_args()
    faults = []
    try:
        for path in [args.lef, *args.liberty, args.def_file, args.gds, args.layer_map, args.tech_lef,
                     args.interface, args.specification]:
            if not Path(path).is_file():
                raise ViewError(f"no {path}")
        if not args.liberty:
            raise ViewError("give the timing views")
        spec = read_interface(args.interface, args.specification)
        widths = routing_layers(args.tech_lef)
        macros = read_lef(args.lef)
        if MACRO not in macros:
            raise ViewError(f"{args.lef}: no macro {MACRO}")
        macro = macros[MACRO]
        check_abstract(macro, spec, widths, faults)
        arc_sets = {}
        for path in args.liberty:
            arc_sets[path], pin_count = check_timing_view(path, spec, faults)
            print(f"timing view: {Path(path).name}, {pin_count} pins, {len(arc_sets[path])} arcs")
        if len({tuple(arcs) for arcs in arc_sets.values()}) > 1:
            faults.append("timing views: the corners differ in their arcs")
        instance, origin, orient, placed = check_placement(macro, spec, args.def_file, widths, faults)
        check_gds(args.gds, macro, placed, layer_map(args.layer_map), faults)
    except ViewError as error:
        print(f"monitor_views: cannot run: {error}, FAIL")
        return 1
    for fault in faults:
        print(f"mismatch: {fault}")
    arcs = sum(len(arcs) for arcs in arc_sets.values())
    verdict = "FAIL" if faults else "PASS"
    print(f"monitor_views: {len(macro['pins'])} pins against the specification, the DEF and the GDS, "
          f"{arcs} arcs in {len(args.liberty)} timing views, {len(faults)} mismatches, {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
