#!/usr/bin/env python3
"""Summarize a global-route congestion map over the regions named in the floorplan notes."""
import argparse
import csv
import re
import sys

MACROS = {
    "weight": "u_estimate.u_weight_table.u_mem",
    "walk": "u_estimate.u_walk_table.u_mem",
    "out_hi": "u_out_fifo.u_out_fifo_hi.u_mem",
    "out_lo": "u_out_fifo.u_out_fifo_lo.u_mem",
    "skew": "u_merge.u_skew_table.u_mem",
    "fifo_b": "u_fifo_b.u_ram.u_mem",
    "fifo_c": "u_fifo_c.u_ram.u_mem",
}
SIZES = {}


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    places = {}
    for key, name in MACROS.items():
        pattern = r"- " + re.escape(name).replace(r"\.", r"[./\\]+") + r" (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
        match = re.search(pattern, text, re.S)
        if not match:
            sys.exit(f"congestion: {name} not found in {path}")
        places[key] = (match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4))
    return die, places


def macro_box(place, lef_sizes):
    master, x, y, orient = place
    width, height = lef_sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def inside(cell, macro):
    return cell[0] < macro[2] and cell[2] > macro[0] and cell[1] < macro[3] and cell[3] > macro[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    args = parser.parse_args()

    lef_sizes = {
        "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97),
        "RM_IHPSG13_1P_256x16_c2_bm_bist": (236.8, 118.78),
        "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78),
        "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78),
    }
    die, places = read_def(args.def_file)
    box = {key: macro_box(place, lef_sizes) for key, place in places.items()}

    # REGIONS
    weight = box["weight"]
    walk = box["walk"]
    out_hi = box["out_hi"]
    skew = box["skew"]
    regions = {
        "weight table west corner": (weight[0] - 200, weight[1] - 150, weight[0] + 100, weight[3]),
        "output FIFOs to walk table": (out_hi[0] - 50, out_hi[3], walk[0] + 50, walk[3]),
        "merge to cluster builder": (skew[0], skew[3], skew[2] + 250, skew[3] + 350),
    }

    cells = []
    with open(args.csv_file) as handle:
        for row in csv.DictReader(handle):
            cells.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]),
                          float(row["value (%)"])))
    if not cells:
        sys.exit("congestion: empty map")

    over = sum(1 for cell in cells if cell[4] > 100.0)
    print(f"congestion: {len(cells)} gcells, {over} over 100%")
    for name, (x0, y0, x1, y1) in regions.items():
        values = sorted((cell[4] for cell in cells
                         if cell[0] >= x0 and cell[2] <= x1 and cell[1] >= y0 and cell[3] <= y1
                         and not any(inside(cell, macro) for macro in box.values())), reverse=True)
        if not values:
            sys.exit(f"congestion: region {name} holds no gcell")
        top = values[:max(1, len(values) // 20)]
        hot = sum(1 for value in values if value >= 90.0)
        print(f"congestion: {name:28s} ({x0:7.1f} {y0:7.1f} {x1:7.1f} {y1:7.1f}) mean {sum(values) / len(values):5.1f}%,"
              f" top 5% {sum(top) / len(top):5.1f}%, {hot} of {len(values)} gcells at 90% or more")


if __name__ == "__main__":
    main()
