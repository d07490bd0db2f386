#!/usr/bin/env python3
"""Register depth from each core reset synchronizer to the reset pins it clears."""

import argparse
import re
import sys
from collections import defaultdict

RESETS = ["u_rst_core_regs", "u_rst_core_pipe"]
MAX_DEPTH = 8

SYNC_STAGE = re.compile(r"^u_rst_[a-z_]+\.stage[12]_reg$")
REGISTER = re.compile(r"^sg13g2_s?df")
RESET_PINS = ("RESET_B", "SET_B")
REGISTER_OUTPUTS = ("Q", "Q_N")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK", "p2c"}

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|tpmon)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = []
    for match in INSTANCE.finditer(text):
        kind, name, body = match.groups()
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        cells.append((kind, clean(name).split("$")[0], pins))
    return cells


def transparent(kind):
    # Clock gates, pads and macros end a walk
    return kind.startswith("sg13g2_") and not REGISTER.match(kind) \
        and not kind.startswith(("sg13g2_slgcp", "sg13g2_IOPad", "sg13g2_dl"))


def trace(cells, readers, reset):
    """Return depth and parent stage of every register that the reset clears."""
    outputs = [pins.get("Q") for kind, name, pins in cells
               if REGISTER.match(kind) and name == reset + ".stage2_reg"]
    if len(outputs) != 1 or outputs[0] is None:
        return None, None

    depths = defaultdict(set)
    parents = defaultdict(set)
    frontier = [(outputs[0], reset)]
    for depth in range(MAX_DEPTH):
        reached = {}
        stack = list(frontier)
        visited = set()
        while stack:
            net, origin = stack.pop()
            if (net, origin) in visited:
                continue
            visited.add((net, origin))
            for index, pin in readers.get(net, ()):
                kind, name, pins = cells[index]
                if REGISTER.match(kind):
                    if pin in RESET_PINS and not SYNC_STAGE.match(name):
                        depths[name].add(depth)
                        parents[name].add(origin)
                        reached[name] = index
                elif transparent(kind):
                    stack.extend((out, origin) for pin_out, out in pins.items() if pin_out in OUTPUT_PINS)
        frontier = [(cells[index][2][pin], name) for name, index in reached.items()
                    for pin in REGISTER_OUTPUTS if pin in cells[index][2]]
        if not frontier:
            break
    return depths, parents


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level netlist, for example build/NAME/synth/chervil_ctp.v")
    parser.add_argument("--report", help="register by register listing")
    args = parser.parse_args()

    try:
        cells = read_netlist(args.netlist)
    except OSError as error:
        print(f"reset_depth: {error}: FAIL")
        return 1
    if not cells:
        print(f"reset_depth: no cells in {args.netlist}: FAIL")
        return 1

    readers = defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                readers[net].append((index, pin))

    listing = []
    failures = []
    for reset in RESETS:
        depths, parents = trace(cells, readers, reset)
        if not depths:
            failures.append(f"{reset} has no synchronizer or clears nothing")
            continue

        stages = {origin for origins in parents.values() for origin in origins} - {reset}
        leaves = {name: levels for name, levels in depths.items() if name not in stages}
        count = defaultdict(int)
        for levels in leaves.values():
            for depth in levels:
                count[depth] += 1

        # STAGE TABLE
        print(f"{reset}: {len(leaves)} registers below {len(stages)} stages")
        print(f"  {'stage':40} {'depth':>5} {'registers':>9}")
        for stage in sorted(stages):
            cleared = [name for name, origins in parents.items() if stage in origins]
            print(f"  {stage:40} {min(depths[stage]) + 1:>5} {len(cleared):>9}")
        direct = [name for name in leaves if reset in parents[name]]
        if direct:
            print(f"  {'(synchronizer output)':40} {0:>5} {len(direct):>9}")
        print("  registers by depth: " + ", ".join(f"{depth}: {n}" for depth, n in sorted(count.items())))

        for name in sorted(depths):
            role = "stage" if name in stages else "register"
            levels = ",".join(str(depth) for depth in sorted(depths[name]))
            listing.append(f"{reset}\t{role}\t{levels}\t{','.join(sorted(parents[name]))}\t{name}")

        stage_depths = {depth for stage in stages for depth in depths[stage]}
        if len(count) != 1 or len(stage_depths) > 1:
            failures.append(f"{reset} clears registers at depths {sorted(count)} below stages at depths "
                            f"{sorted(depth + 1 for depth in stage_depths)}")

    if args.report:
        with open(args.report, "w") as report:
            report.write("reset\trole\tdepth\tcleared by\tregister\n")
            report.write("\n".join(listing) + "\n")

    for failure in failures:
        print(f"reset_depth: {failure}: FAIL")
    if failures:
        return 1
    print("reset_depth: every register of each core reset at one depth: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
