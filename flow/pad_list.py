#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

PADS_PER_EDGE = 22

# Pads are listed counter-clockwise from the northwest corner: down the west edge, along the
# south edge, up the east edge and back along the north edge.
WALK = ("west", "south", "east", "north")

SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

# Each supply and the supply that names its domain
DOMAINS = {"VDD": "VDD", "VSS": "VDD", "IOVDD": "IOVDD", "IOVSS": "IOVDD", "AVDD": "AVDD", "AVSS": "AVDD"}
SIGNAL_DOMAIN = "IOVDD"

SCAN_INPUTS = ["lnk_a_data[0]", "lnk_a_data[1]", "lnk_b_data[0]", "lnk_b_data[1]",
               "lnk_c_data[0]", "lnk_c_data[1]", "lnk_d_data[0]", "lnk_d_data[1]"]


class PadError(Exception):
    pass


def function_of(signal):
    match = re.fullmatch(r"lnk_([a-d])_(clk|frame|data\[(\d)\])", signal)
    if match:
        link = match.group(1).upper()
        if match.group(2) == "clk":
            return f"link {link} forwarded clock"
        if match.group(2) == "frame":
            return f"link {link} frame"
        text = f"link {link} data bit {match.group(3)}"
        if signal in SCAN_INPUTS:
            text += f", scan-in of chain {SCAN_INPUTS.index(signal)}"
        return text
    match = re.fullmatch(r"out_data\[(\d+)\]", signal)
    if match:
        bit = int(match.group(1))
        text = f"output link data bit {bit}"
        if bit < len(SCAN_INPUTS):
            text += f", scan-out of chain {bit}"
        return text
    fixed = {
        "out_clk": "output link forwarded clock",
        "out_frame": "output link frame",
        "clk_core": "core clock, scan clock in scan mode",
        "clk_sys": "system clock of the output link",
        "spi_sclk": "SPI clock",
        "spi_cs_n": "SPI chip select, active low",
        "spi_mosi": "SPI data in",
        "spi_miso": "SPI data out",
        "rst_n": "reset, asynchronous, active low",
        "scan_en": "scan shift enable",
        "scan_mode": "scan mode",
        "irq": "interrupt, active high",
        "VDD": "core supply",
        "VSS": "core ground",
        "IOVDD": "I/O supply",
        "IOVSS": "I/O ground",
        "AVDD": "monitor supply",
        "AVSS": "monitor ground",
    }
    if signal not in fixed:
        raise PadError(f"{signal}: no function is known for this signal")
    return fixed[signal]


# DEF READING
def statements(lines, section):
    start = re.compile(rf"^{section}\b")
    end = re.compile(rf"^END {section}\b")
    inside = False
    text = []
    for line in lines:
        if not inside:
            if start.match(line):
                inside = True
            continue
        if end.match(line):
            return
        stripped = line.strip()
        if stripped.startswith("- "):
            text = [stripped]
        elif text:
            text.append(stripped)
        if text and stripped.endswith(";"):
            yield " ".join(text)
            text = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as stream:
        lines = stream.readlines()

    units = die = None
    for line in lines[:200]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) for value in match.groups()]
    if units is None or die is None:
        raise PadError(f"{path}: no UNITS or DIEAREA")

    components = {}
    for text in statements(lines, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)

    pins = {}
    for text in statements(lines, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        if not match:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        ports = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
            layer = port.group(1)
            x = (int(port.group(6)) + (int(port.group(2)) + int(port.group(4))) / 2) / units
            y = (int(port.group(7)) + (int(port.group(3)) + int(port.group(5))) / 2) / units
            ports.append((layer, x, y))
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).lower() if use else "",
            "ports": ports,
        }

    # The net on every pad and bond pad pin, and the use of each net
    pad_nets = {}
    net_use = {}
    for section in ("SPECIALNETS", "NETS"):
        for text in statements(lines, section):
            match = re.match(r"- (\S+)", text)
            net = unescape(match.group(1))
            head = text.split(" + ")[0]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                instance = unescape(instance)
                if pin == "pad" and (instance.startswith("u_pad_") or instance.startswith("IO_BOND_")):
                    pad_nets[instance] = net
            use = re.search(r"\+ USE (\S+)", text)
            if use:
                net_use[net] = use.group(1).lower()

    return {"units": units, "die": [value / units for value in die], "components": components,
            "pins": pins, "pad_nets": pad_nets, "net_use": net_use}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_voltages(liberty_files):
    voltages = {}
    for path in liberty_files:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", line)
                if match:
                    voltages[match.group(1).upper()] = float(match.group(2))
    return voltages


def read_pad_order(path):
    text = Path(path).read_text()
    order = {}
    for edge, body in re.findall(r"set pads\((\w+)\) \{([^}]*)\}", text):
        order[edge] = body.split()
    if sorted(order) != sorted(WALK):
        raise PadError(f"{path}: the pad order must name the four edges, found {sorted(order)}")
    return order


# GEOMETRY
def centre(master, x, y, orient, sizes):
    if master not in sizes:
        raise PadError(f"{master}: no SIZE in the LEF files given")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# PAD LIST
def pad_list(layout, sizes, order):
    components = layout["components"]
    die = layout["die"]
    problems = []

    placed = {}
    for name, (master, x, y, orient) in components.items():
        if not name.startswith("u_pad_"):
            continue
        cx, cy = centre(master, x, y, orient, sizes)
        placed[name] = {"instance": name, "cell": master, "x": cx, "y": cy, "edge": edge_of(cx, cy, die)}

    # Each edge in the direction of its row in the pad order: west to east on the north
    # and south edges, south to north on the east and west edges.
    by_edge = {edge: [] for edge in WALK}
    for pad in placed.values():
        by_edge[pad["edge"]].append(pad)
    for edge, pads in by_edge.items():
        horizontal = edge in ("north", "south")
        pads.sort(key=lambda pad: pad["x"] if horizontal else pad["y"])
        found = [pad["instance"] for pad in pads]
        wanted = order[edge]
        for name in wanted:
            if name not in placed:
                problems.append(f"{name}: in the {edge} pad order but not placed in the layout")
            elif placed[name]["edge"] != edge:
                problems.append(f"{name}: in the {edge} pad order but placed on the {placed[name]['edge']} edge")
        for name in found:
            if name not in wanted:
                problems.append(f"{name}: placed on the {edge} edge but not in its pad order")
        if not problems and found != wanted:
            problems.append(f"{edge} edge: pads stand in the order {found}, not {wanted}")
        if len(found) != PADS_PER_EDGE:
            problems.append(f"{edge} edge: {len(found)} pads, not {PADS_PER_EDGE}")

    corners = [name for name, value in components.items() if value[0] == "sg13g2_Corner"]
    if len(corners) != 4:
        problems.append(f"{len(corners)} corner cells, not 4")

    # Signal, direction and port of every pad. The bond pad carries the pad's net in
    # every case, and for signal and analog pads the pad cell's own pin does too.
    pins = layout["pins"]
    pad_nets = layout["pad_nets"]
    for pad in placed.values():
        name = pad["instance"]
        bond = "IO_BOND_" + name
        if bond not in components:
            problems.append(f"{name}: no bond pad {bond}")
            continue
        net = pad_nets.get(bond)
        if net is None:
            problems.append(f"{bond}: its pad pin is on no net")
            continue
        pad["signal"] = net
        cell = pad["cell"]
        if cell in SUPPLY_CELLS:
            if SUPPLY_CELLS[cell] != net:
                problems.append(f"{name}: a {cell} whose bond pad is on {net}")
        elif pad_nets.get(name) != net:
            problems.append(f"{name}: its pad pin is on {pad_nets.get(name)}, its bond pad on {net}")

        bond_master, bx, by, borient = components[bond]
        pad["bond_x"], pad["bond_y"] = centre(bond_master, bx, by, borient, sizes)
        pad["bond_size"] = sizes[bond_master]
        half = sizes[bond_master][0] / 2

        use = layout["net_use"].get(net, "")
        pin = pins.get(net)
        if cell in SUPPLY_CELLS or use in ("power", "ground"):
            pad["direction"] = use if use in ("power", "ground") else "supply"
        elif pin is None:
            problems.append(f"{name}: its net {net} is no port of the design")
            continue
        else:
            pad["direction"] = {"input": "in", "output": "out", "inout": "inout"}.get(pin["direction"], pin["direction"])

        pad["port"] = "none"
        if pin is not None:
            for layer, x, y in pin["ports"]:
                if abs(x - pad["bond_x"]) <= half and abs(y - pad["bond_y"]) <= half:
                    pad["port"] = layer

        match = re.search(r"(\d+)mA$", cell)
        pad["drive"] = f"{match.group(1)} mA" if match else "n/a"
        pad["domain"] = DOMAINS.get(net, SIGNAL_DOMAIN)
        try:
            pad["function"] = function_of(net)
        except PadError as error:
            problems.append(str(error))

    # Every signal port has exactly one pad
    signals = [pad.get("signal") for pad in placed.values()]
    for port, pin in pins.items():
        if pin["use"] in ("power", "ground"):
            continue
        count = signals.count(pin["net"])
        if count != 1:
            problems.append(f"port {port}: {count} pads")

    if problems:
        raise PadError("\n".join(problems))

    walked = []
    for edge in WALK:
        pads = by_edge[edge]
        # The walk runs down the west edge and back along the north edge.
        if edge in ("west", "north"):
            pads = list(reversed(pads))
        for index, pad in enumerate(pads, 1):
            pad["index"] = index
            walked.append(pad)
    for number, pad in enumerate(walked, 1):
        pad["number"] = number
    return walked


# DOCUMENT
def table(header, rows, widths, title=None):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1",
             "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return f"{value:,.0f}" if value == int(value) else f"{value:,.1f}"


def write_document(pads, layout, voltages, command, def_path, out):
    die = layout["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    counts = {}
    for pad in pads:
        kind = pad["direction"] if pad["direction"] in ("power", "ground") else "signal"
        counts[kind] = counts.get(kind, 0) + 1
    missing_ports = [pad["signal"] for pad in pads if pad["port"] == "none"]

    lines = ["Pad list", "========", ""]
    lines += [
        f"chervil-ctp has {len(pads)} pads, {PADS_PER_EDGE} on each edge of a die of "
        f"{number(width)} x {number(height)} um: {counts.get('signal', 0)} signal pads and "
        f"{counts.get('power', 0) + counts.get('ground', 0)} supply pads.",
        "Every pad has a " + " or ".join(f"{number(w)} x {number(h)} um" for w, h in sorted({pad["bond_size"] for pad in pads}))
        + " bond pad outside it, and the signal ports stand on the bond pads.",
        "",
        "This list is generated from the routed layout "
        f"``{def_path}`` by ``{command}`` (``flow/pad_list.py``), "
        "which also checks the layout against the pad order of the floorplan. "
        "It is not edited by hand.",
        "",
        "Coordinates are the centres of the pad cell and of its bond pad in um, from the lower left corner "
        "of the die. Pads are numbered counter-clockwise from the northwest corner: down the west edge, "
        "along the south edge from west to east, up the east edge and along the north edge from east to west. "
        "The index counts along each edge in the same direction.",
        "",
    ]
    if missing_ports:
        lines += [
            "Note that " + " and ".join(f"``{name}``" for name in sorted(missing_ports))
            + (" has" if len(missing_ports) == 1 else " have")
            + " no port in this layout, so the hand-off netlists have no pin for "
            + ("it" if len(missing_ports) == 1 else "them")
            + ". The hand-off LEF abstract places such pins on their bond pads.",
            "",
        ]

    lines += ["Supply domains", "--------------", ""]
    rows = []
    for supply in ("VDD", "IOVDD", "AVDD"):
        members = [pad for pad in pads if pad["domain"] == supply and pad["direction"] in ("power", "ground")]
        signals = [pad for pad in pads if pad["domain"] == supply and pad["direction"] not in ("power", "ground")]
        if supply not in voltages:
            raise PadError(f"{supply}: no voltage in the Liberty files given")
        ground = {"VDD": "VSS", "IOVDD": "IOVSS", "AVDD": "AVSS"}[supply]
        rows.append([f"``{supply}``, ``{ground}``", f"{voltages[supply]:.1f} V", str(len(members)), str(len(signals))])
    lines += table(["domain", "voltage (typical)", "supply pads", "signal pads"], rows, [30, 22, 24, 24])
    lines += ["", "Pads", "----", ""]

    rows = []
    for pad in pads:
        rows.append([
            str(pad["number"]), pad["edge"], str(pad["index"]),
            f"{pad['x']:.1f}, {pad['y']:.1f}", f"{pad['bond_x']:.1f}, {pad['bond_y']:.1f}",
            f"``{pad['instance']}``", f"``{pad['cell']}``", f"``{pad['signal']}``",
            pad["direction"], pad["drive"], pad["domain"], pad["port"], pad["function"],
        ])
    header = ["no.", "edge", "index", "centre", "bond pad centre", "instance", "cell", "signal",
              "dir", "drive", "domain", "port", "function"]
    lines += simple_table(header, rows)
    lines.append("")

    text = "\n".join(lines)
    temporary = Path(str(out) + ".new")
    temporary.write_text(text)
    os.replace(temporary, out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--pad-order", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layout = read_def(args.def_path)
        sizes = read_sizes(args.lef)
        voltages = read_voltages(args.liberty)
        order = read_pad_order(args.pad_order)
        pads = pad_list(layout, sizes, order)
        write_document(pads, layout, voltages, args.command, args.def_path, args.out)
    except (PadError, OSError) as error:
        for line in str(error).splitlines():
            print(f"pad_list: {line}", file=sys.stderr)
        print("pad_list: FAIL", file=sys.stderr)
        return 1

    print(f"pad_list: {len(pads)} pads from {args.def_path} written to {args.out}, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
