#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def swap_pins(source, target, first, second):
    """Copies a LEF with the shapes of two pins exchanged."""
    text = Path(source).read_text()
    ports = {}
    for name in (first, second):
        block = re.search(rf"^(\s*PIN {re.escape(name)}\n)(.*?)(^\s*END {re.escape(name)}\n)", text, re.S | re.M)
        if block is None:
            sys.exit(f"faults: {source} has no pin {name}")
        shapes = re.search(r"^\s*PORT\n.*^\s*END\n", block.group(2), re.S | re.M)
        ports[name] = (block, shapes)
    (first_block, first_shapes), (second_block, second_shapes) = ports[first], ports[second]

    def swapped(block, own, other):
        body = block.group(2)
        body = body[:own.start()] + other.group(0) + body[own.end():]
        return block.group(1) + body + block.group(3)

    blocks = sorted([(first_block, swapped(first_block, first_shapes, second_shapes)),
                     (second_block, swapped(second_block, second_shapes, first_shapes))], key=lambda item: item[0].start())
    for block, replacement in reversed(blocks):
        text = text[:block.start()] + replacement + text[block.end():]
    Path(target).write_text(text)
    print(f"faults: {first} and {second} exchange their shapes in {target}")


def short_window(source, target, window):
    """Copies the monitor's Liberty with ready rising only WINDOW ns after its data settles."""
    text = Path(source).read_text()
    settle = 100.0
    arc = "      timing () {{\n        related_pin : \"start\" ;\n        timing_type : combinational ;\n" \
          "        cell_rise (scalar) {{ values (\"{delay}\") ; }}\n" \
          "        cell_fall (scalar) {{ values (\"{delay}\") ; }}\n      }}\n"
    for pin, delay in (("pin (ready)", settle + window), ("bus (temp)", settle)):
        start = text.find(pin)
        if start < 0:
            sys.exit(f"faults: {source} has no {pin}")
        head = text.index("{", start) + 1
        text = text[:head] + "\n" + arc.format(delay=delay) + text[head:]
    Path(target).write_text(text)
    print(f"faults: ready rises {window:g} ns after temp settles in {target}")


def short_period(source, target, clock, cut):
    """Copies an SDC with the period of one clock shortened by CUT ns."""
    text = Path(source).read_text()
    pattern = re.compile(rf"^(create_clock -name {re.escape(clock)} -period )([\d.]+)", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"faults: {source} has {len(found)} clocks named {clock}")
    period = float(found[0][1])
    text = pattern.sub(lambda match: f"{match.group(1)}{period - cut:.6f}", text)
    Path(target).write_text(text)
    print(f"faults: {clock} has a period of {period - cut:g} ns instead of {period:g} ns in {target}")


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of views, for the checks' failing cases")
    commands = parser.add_subparsers(dest="command", required=True)
    swap = commands.add_parser("swap-pins")
    swap.add_argument("source")
    swap.add_argument("target")
    swap.add_argument("first")
    swap.add_argument("second")
    short = commands.add_parser("short-window")
    short.add_argument("source")
    short.add_argument("target")
    short.add_argument("window", type=float)
    period = commands.add_parser("short-period")
    period.add_argument("source")
    period.add_argument("target")
    period.add_argument("clock")
    period.add_argument("cut", type=float)
    args = parser.parse_args()
    if args.command == "swap-pins":
        swap_pins(args.source, args.target, args.first, args.second)
    elif args.command == "short-window":
        short_window(args.source, args.target, args.window)
    else:
        short_period(args.source, args.target, args.clock, args.cut)


if __name__ == "__main__":
    main()
