#!/usr/bin/env python3
"""Table of the flow's routed timing against sign-off's on the same layout."""
import argparse
import collections
import re
from pathlib import Path

MODE_GROUPS = {
    "func": {
        "link_inputs": (re.compile(r"^lnk_[a-d]_(data\[\d\]|frame)$"), "start"),
        "output_link": (re.compile(r"^out_(data\[\d+\]|frame)$"), "end"),
        "spi_inputs": (re.compile(r"^spi_(sclk|cs_n|mosi)$"), "start"),
        "spi_output": (re.compile(r"^spi_miso$"), "end"),
    },
    "shift": {
        "scan_inputs": (re.compile(r"^(lnk_[a-d]_(data\[\d\]|frame)|spi_mosi|spi_cs_n|rst_n|scan_en)$"), "start"),
        "scan_outputs": (re.compile(r"^(out_(data\[\d+\]|frame)|spi_miso|irq)$"), "end"),
    },
}
GROUPS = {}


def signoff_side(folder, mode):
    clocks = {}
    worst = {}
    ports = {}
    for corner, name in (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C")):
        latencies = collections.defaultdict(list)
        for line in open(Path(folder) / "timing" / mode / name / "sta.tsv"):
            fields = line.rstrip("\n").split("\t")
            # SRAM clock pins stand apart, and sign-off times a lockup latch at its active
            # (falling) edge, where the flow's table takes the rising source edge.
            if fields[0] == "sink" and not re.search(r"/(A|B)_CLK$|^scan_lockup", fields[2]):
                latencies[fields[1]].append(float(fields[3]))
            elif fields[0] == "worst":
                worst[(fields[1], corner)] = float(fields[2])
            elif fields[0] == "slack" and fields[2] in ("setup", "hold", "output setup", "output hold"):
                delay, slack, end, start = fields[1], float(fields[4]), fields[5], fields[6]
                for group, (pattern, side) in GROUPS.items():
                    if pattern.match(start if side == "start" else end):
                        key = (group, delay, corner)
                        ports[key] = min(ports.get(key, slack), slack)
        for clock, values in latencies.items():
            clocks[(clock, corner)] = (min(values), sum(values) / len(values), max(values))
    return clocks, worst, ports


def flow_side(folder):
    clocks = {}
    for line in open(Path(folder) / "clocks.rpt"):
        fields = line.split()
        if len(fields) == 7 and fields[2].isdigit():
            clocks[(fields[0], fields[1])] = tuple(float(value) for value in fields[3:6])
    worst = {}
    ports = {}
    for line in open(Path(folder) / "worst.rpt"):
        fields = line.split()
        if fields[0] == "worst":
            worst[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "port" and len(fields) == 5:
            ports[(fields[1], fields[2], fields[3])] = float(fields[4])
    return clocks, worst, ports


def flag(flow, signoff):
    difference = flow - signoff
    return "" if abs(difference) <= max(0.05, 0.05 * abs(signoff)) else "off"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the flow's correlation run")
    parser.add_argument("--signoff", required=True, help="sign-off's run folder")
    parser.add_argument("--mode", default="func", choices=sorted(MODE_GROUPS))
    arguments = parser.parse_args()
    GROUPS.update(MODE_GROUPS[arguments.mode])
    flow = flow_side(arguments.flow)
    signoff = signoff_side(arguments.signoff, arguments.mode)
    rows = []
    for (clock, corner), values in sorted(flow[0].items()):
        if (clock, corner) not in signoff[0]:
            continue
        for index, label in enumerate(("min", "mean", "max")):
            rows.append((f"{clock} {label} {corner}", values[index], signoff[0][(clock, corner)][index]))
        rows.append((f"{clock} skew {corner}", values[2] - values[0],
                     signoff[0][(clock, corner)][2] - signoff[0][(clock, corner)][0]))
    for key, value in sorted(flow[1].items()):
        if key in signoff[1]:
            rows.append((f"worst {'setup' if key[0] == 'max' else 'hold'} {key[1]}", value, signoff[1][key]))
    for key, value in sorted(flow[2].items()):
        if key in signoff[2]:
            rows.append((f"{key[0]} {'setup' if key[1] == 'max' else 'hold'} {key[2]}", value, signoff[2][key]))
    width = max(len(row[0]) for row in rows)
    rule = f"{'=' * width}  ========  ========  ========  ====="
    print(rule)
    print(f"{'figure (ns)':{width}}  flow      sign-off  diff      flag")
    print(rule)
    for name, value, reference in rows:
        print(f"{name:{width}}  {value:8.3f}  {reference:8.3f}  {value - reference:+8.3f}  {flag(value, reference)}")
    print(rule)


main()
