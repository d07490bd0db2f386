#!/usr/bin/env python3
"""How far each capture clock arrives before its launch clock in the worst clk_core setup paths."""
import argparse
import re
import sys

LIMIT_NS = 0.2
PATHS = 100


def read_paths(path):
    """Launch and capture clock network delays and the reconvergence credit of each path."""
    text = open(path).read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        delays = [float(v) for v in re.findall(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock network delay \(propagated\)",
                                               block, re.M)]
        credit = re.findall(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", block, re.M)
        if len(delays) != 2 or len(credit) != 1:
            sys.exit(f"capture_early: cannot read a path in {path}:\n{block[:400]}")
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        paths.append((start, end, delays[0], delays[1], float(credit[0])))
    if len(paths) < PATHS:
        sys.exit(f"capture_early: {path} holds {len(paths)} paths, not {PATHS}")
    return paths[:PATHS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--derated", required=True)
    args = parser.parse_args()
    for label, report, use_credit in (("nominal arrivals", args.nominal, False),
                                      ("derated arrivals less the reconvergence credit", args.derated, True)):
        early = []
        for start, end, launch, capture, credit in read_paths(report):
            early.append((launch - capture - (credit if use_credit else 0.0), start, end))
        early.sort(reverse=True)
        over = [e for e in early if e[0] > LIMIT_NS]
        print(f"capture early, {label}: {len(over)} of {PATHS} paths over {LIMIT_NS} ns, "
              f"largest {early[0][0]:.3f} ns ({early[0][1]} to {early[0][2]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
