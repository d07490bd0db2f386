#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from views import ViewError, liberty_pins, pad_pin, read_lef, read_liberty, read_pads, verilog_ports

TOP = "chervil_ctp"

# The specification's pad count: 22 pads on each edge, of which 68 carry signals.
PADS = 88
SIGNAL_PORTS = 68

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def edge_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(gaps, key=gaps.get)


def check(args):
    faults = []
    pads = read_pads(args.pads)
    expected = {edge: [pad_pin(name)[0] for name in names] for edge, names in pads.items()}
    signals = sorted({pad_pin(name)[0] for names in pads.values() for name in names if not pad_pin(name)[1]})
    supplies = sorted({pad_pin(name)[0] for names in pads.values() for name in names if pad_pin(name)[1]})
    count = sum(len(names) for names in pads.values())
    if count != PADS or len(signals) != SIGNAL_PORTS:
        faults.append(f"pad list: {count} pads and {len(signals)} signal ports, not {PADS} and {SIGNAL_PORTS}")

    # ABSTRACT
    macros = read_lef(args.lef)
    if TOP not in macros:
        raise ViewError(f"{args.lef}: no macro {TOP}")
    macro = macros[TOP]
    width, height = macro["size"]
    found = {edge: [] for edge in expected}
    for name, pin in macro["pins"].items():
        for port in pin["ports"]:
            layers = {rect[0] for rect in port}
            if len(port) != 1 or len(layers) != 1:
                faults.append(f"abstract: {name} has a port of {len(port)} shapes, not one bond pad")
                continue
            edge = edge_of(port[0], width, height)
            if edge not in found:
                faults.append(f"abstract: {name} lies on the {edge} edge, which the pad list does not name")
                continue
            _, x0, y0, x1, y1 = port[0]
            along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
            found[edge].append((along, name))
    for edge, names in expected.items():
        order = [name for _, name in sorted(found[edge])]
        if order != names:
            wrong = [f"{want} at {place + 1} has {have}" for place, (want, have) in
                     enumerate(zip(names, order)) if want != have]
            if len(order) != len(names):
                wrong.append(f"{len(order)} pins for {len(names)} pads")
            faults.append(f"abstract: {edge} edge differs from the pad order: {'; '.join(wrong[:6])}")
    lef_names = sorted(macro["pins"])
    if lef_names != sorted(signals + supplies):
        extra = sorted(set(lef_names) - set(signals + supplies))
        missing = sorted(set(signals + supplies) - set(lef_names))
        faults.append(f"abstract: pins beyond the pad list {extra}, pad pins missing {missing}")
    for name in supplies:
        use = macro["pins"].get(name, {}).get("use")
        want = "GROUND" if name.endswith("SS") else "POWER"
        if name in macro["pins"] and use != want:
            faults.append(f"abstract: {name} is USE {use}, not {want}")

    # NETLISTS
    # The netlist without supplies gives the direction of each port, which every view must share.
    directions = None
    for path in args.netlist:
        ports, body = verilog_ports(path, TOP)
        signal_ports = sorted(name for name in ports if name not in supplies)
        supply_ports = sorted(name for name in ports if name in supplies)
        if signal_ports != signals:
            faults.append(f"{path}: ports {sorted(set(signal_ports) ^ set(signals))} differ from the pad list")
        if supply_ports and supply_ports != supplies:
            faults.append(f"{path}: supply ports {supply_ports}, not the pad list's {supplies}")
        if directions is None and not supply_ports:
            directions = {name: ports[name] for name in signal_ports}
        instances = {match.group(1): match.group(2) for match in
                     re.finditer(r"^\s*\w+\s+(u_pad_\w+)\s*\((.*?)\);", body, re.M | re.S)}
        for names in pads.values():
            for instance in names:
                pin, supply = pad_pin(instance)
                if instance not in instances:
                    if supply_ports or not supply:
                        faults.append(f"{path}: no pad instance {instance}")
                elif not supply and not re.search(rf"\.pad\(\s*{re.escape(pin)}\s*\)", instances[instance]):
                    faults.append(f"{path}: {instance} does not join its pad pin to port {pin}")
    if directions is None:
        raise ViewError("no netlist without supply ports was given")
    for name in signals:
        if name not in directions:
            continue
        pin = macro["pins"].get(name)
        if pin and DIRECTIONS.get(pin["direction"]) != directions[name]:
            faults.append(f"abstract: {name} is {pin['direction']}, the netlist has {directions[name]}")

    # TIMING VIEWS
    for path in args.liberty:
        library = read_liberty(path)
        cells = [cell for cell in library.find("cell") if cell.name() == TOP]
        if not cells:
            raise ViewError(f"{path}: no cell {TOP}")
        pins, supply_pins = liberty_pins(library, cells[0])
        if sorted(pins) != signals:
            faults.append(f"{path}: pins {sorted(set(pins) ^ set(signals))} differ from the pad list")
        if set(supply_pins) - set(supplies):
            faults.append(f"{path}: supply pins {sorted(set(supply_pins) - set(supplies))} are none of the pad list's")
        for name, pin in pins.items():
            if name in directions and pin.attrs.get("direction") != directions[name]:
                faults.append(f"{path}: {name} is {pin.attrs.get('direction')}, the netlist has {directions[name]}")
    return faults, count, len(signals)


def main():
    parser = argparse.ArgumentParser(description="Pins of the hand-off views against the pad list")
    parser.add_argument("--pads", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--netlist", action="append", default=[])
    args = parser.parse_args()
    try:
        for path in [args.pads, args.lef, *args.liberty, *args.netlist]:
            if not Path(path).is_file():
                raise ViewError(f"no {path}")
        if not args.liberty or not args.netlist:
            raise ViewError("give the timing views and the netlists")
        faults, pads, signals = check(args)
    except ViewError as error:
        print(f"handoff_ports: cannot run: {error}, FAIL")
        return 1
    for fault in faults:
        print(f"mismatch: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"handoff_ports: {pads} pads, {signals} signal ports in the abstract, {len(args.liberty)} timing views "
          f"and {len(args.netlist)} netlists, {len(faults)} mismatches, {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
