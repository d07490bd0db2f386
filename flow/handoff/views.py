import bisect
import re
from pathlib import Path


class ViewError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\')


def _unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    words = [word for word in TOKEN.findall(text) if word != "\\"]
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while words[position] != ")":
            if words[position] != ",":
                values.append(_unquote(words[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while words[position] != "}":
            name = words[position]
            position += 1
            if words[position] == ":":
                group.attrs[name] = _unquote(words[position + 1])
                position += 2
            elif words[position] == "(":
                values = arguments()
                if words[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                    continue
                group.attrs.setdefault(name, values)
            else:
                raise ViewError(f"{path}: cannot read the Liberty near '{name} {words[position]}'")
            if words[position] == ";":
                position += 1
        position += 1

    try:
        kind = words[0]
        position = 1
        values = arguments()
        if words[position] != "{":
            raise ViewError(f"{path}: no library group")
        position += 1
        library = Group(kind, values)
        body(library)
    except IndexError:
        raise ViewError(f"{path}: the Liberty ends inside a group") from None
    return library


def liberty_pins(library, cell):
    """Every pin of a cell by name, bus bits included, and its supply pins apart. A bus
    without pins of its own stands for each of its bits."""
    types = {group.name(): group for group in library.find("type")}
    pins = {pin.name(): pin for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.name()] = pin
        if not bus.find("pin"):
            kind = types.get(bus.attrs.get("bus_type"))
            if kind is None:
                raise ViewError(f"bus {bus.name()} has no type")
            low, high = sorted(int(kind.attrs[key]) for key in ("bit_from", "bit_to"))
            for bit in range(low, high + 1):
                pins[f"{bus.name()}[{bit}]"] = bus
    return pins, {pin.name(): pin for pin in cell.find("pg_pin")}


def _numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(number) for number in value.replace(" ", "").split(",") if number]


def _interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = max(1, min(len(index) - 1, bisect.bisect_left(index, x)))
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (x - low) / (high - low)


def lookup(library, table, variables):
    """A table's value at the given variables, by linear interpolation as timers read it."""
    templates = {group.name(): group for group in library.find("lu_table_template")}
    template = templates.get(table.name())
    names = [template.attrs[f"variable_{n}"] for n in (1, 2) if template and f"variable_{n}" in template.attrs]
    rows = table.attrs["values"]
    rows = [_numbers(row) for row in (rows if isinstance(rows, list) else [rows])]
    if not names:
        return rows[0][0]
    indexes = []
    for n in range(1, len(names) + 1):
        source = table if f"index_{n}" in table.attrs else template
        indexes.append(_numbers(source.attrs[f"index_{n}"]))
    missing = [name for name in names if name not in variables]
    if missing:
        raise ViewError(f"no value for the table variable {missing[0]}")
    if len(names) == 1:
        return _interpolate(indexes[0], rows[0], variables[names[0]])
    column = [_interpolate(indexes[1], row, variables[names[1]]) for row in rows]
    return _interpolate(indexes[0], column, variables[names[0]])


# LEF
def read_lef(path):
    """The macros of a LEF file: size, pins with direction, use and rectangles by layer, and obstructions."""
    macros = {}
    macro = pin = None
    layer = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = macros[words[1]] = {"size": None, "pins": {}, "obstructions": []}
        elif macro is None:
            continue
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and section is None:
            pin = macro["pins"][words[1]] = {"direction": None, "use": "SIGNAL", "ports": []}
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "PORT" and section == "pin":
            pin["ports"].append([])
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [float(word) for word in words[1:5] if word != "MASK"]
            if len(values) != 4:
                raise ViewError(f"{path}:{number}: cannot read the rectangle")
            rect = (layer, min(values[0], values[2]), min(values[1], values[3]),
                    max(values[0], values[2]), max(values[1], values[3]))
            if section == "pin" and pin["ports"]:
                pin["ports"][-1].append(rect)
            elif section == "obs":
                macro["obstructions"].append(rect)
        elif keyword == "END":
            if section == "pin" and len(words) > 1 and words[1] in macro["pins"]:
                section = None
            elif section == "obs" and len(words) == 1:
                section = None
            elif len(words) > 1 and words[1] in macros:
                macro = None
    return macros


# VERILOG
def verilog_ports(path, top):
    """The ports of a netlist's top module, bus bits apart, with their directions."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise ViewError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text[start.end():end], re.M):
        for name in names.replace(",", " ").split():
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports, text[start.end():end]


# PAD ORDER
SUPPLY_NAMES = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS", "avdd": "AVDD", "avss": "AVSS"}


def read_pads(path):
    """The pad instances of each edge in the order of the pad row, from the flow's pad script."""
    pads = {edge: names.split() for edge, names in re.findall(r"set\s+pads\((\w+)\)\s*\{([^}]*)\}", Path(path).read_text())}
    if not pads:
        raise ViewError(f"{path}: no pad lists")
    return pads


def pad_pin(instance):
    """The chip pin of a pad instance: its port, or the supply that it carries."""
    name = re.sub(r"^u_pad_", "", instance)
    supply = SUPPLY_NAMES.get(name.split("_")[0])
    if supply:
        return supply, True
    bit = re.fullmatch(r"(\w+?)_(\d+)", name)
    return (f"{bit.group(1)}[{bit.group(2)}]" if bit else name), False
