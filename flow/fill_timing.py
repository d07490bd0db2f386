#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

PROJECT = Path(__file__).resolve().parent.parent
TOP = "chervil_ctp"
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}
GRADES = {"137": ("full", "137.5"), "160": ("full_160", "160")}
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
VARIANTS = ["bare", "filled"]

# Metal fill as flow/fill.py draws it: datatype 22 on each routing layer of the tech LEF.
# The device fill (Activ and GatPoly) has no layer in the extraction rules.
FILL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
               126: "TopMetal1", 134: "TopMetal2"}
FILL_DATATYPE = 22


def read_fill(gds_file, out_file):
    layout = db.Layout()
    layout.read(str(gds_file))
    top = layout.cell(TOP)
    counts = {}
    with open(out_file, "w") as out:
        for number, name in FILL_LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            counts[name] = 0
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    sys.exit(f"fill_timing: a fill shape on {number}/{FILL_DATATYPE} is not a box")
                box = shape.box
                out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                counts[name] += 1
    return counts


# Each session runs on one thread and reports its time and peak memory.
def run_sessions(sessions, jobs):
    waiting = list(sessions)
    running = {}
    while waiting or running:
        while waiting and len(running) < jobs:
            name, env, log = waiting.pop(0)
            process = subprocess.Popen(
                ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "flow/fill_timing.tcl"],
                cwd=PROJECT, env={**os.environ, **env}, stdout=open(log, "w"), stderr=subprocess.STDOUT)
            running[process.pid] = (name, log, time.time())
        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        name, log, start = running.pop(pid)
        seconds, memory = time.time() - start, usage.ru_maxrss / 1e6
        if status != 0:
            sys.exit(f"fill_timing: {name} failed, see {log}")
        print(f"fill_timing: {name} {seconds:.0f} s, {memory:.1f} GB", flush=True)
        yield name, seconds, memory


def worst(log):
    text = Path(log).read_text()
    setup = float(re.search(r"^worst slack max (\S+)", text, re.M).group(1))
    hold = float(re.search(r"^worst slack min (\S+)", text, re.M).group(1))
    return setup, hold


def endpoints(report):
    slacks = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[5] in ("(MET)", "(VIOLATED)"):
            slack = float(fields[4])
            slacks[fields[0]] = min(slack, slacks.get(fields[0], slack))
    return slacks


def signoff_worst(build, grade, mode, corner):
    facts = build / "signoff" / GRADES[grade][0] / "timing" / mode / corner / "sta.tsv"
    if not facts.is_file():
        return None, None
    found = {}
    with open(facts) as text:
        for line in text:
            if line.startswith("worst\t"):
                _, side, value = line.split("\t")
                found[side] = float(value)
    return found.get("max"), found.get("min")


def net_caps(spef):
    names, caps = {}, {}
    with open(spef) as text:
        for line in text:
            if line.startswith("*D_NET"):
                _, name, cap = line.split()
                caps[names.get(name, name).replace("\\", "")] = float(cap)
            elif line.startswith("*") and not caps:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    return caps


def path_nets(report):
    nets = []
    for line in Path(report).read_text().splitlines():
        match = re.fullmatch(r"\s+(\S+) \(net\)", line)
        if match:
            nets.append(match.group(1).replace("\\", ""))
    return nets


def cell(value, width):
    return f"{value:+.3f}".rjust(width) if value is not None else "".rjust(width)


def main():
    parser = argparse.ArgumentParser(description="Setup and hold with the metal fill in the extraction.")
    parser.add_argument("build", type=Path, help="build folder with gds/filled.gds and gds/chervil_ctp.odb")
    parser.add_argument("--out", type=Path, default=Path("/var/cache/chervil/fill_timing"))
    parser.add_argument("--grade", choices=sorted(GRADES), default="160",
                        help="the speed grade whose constraints and sign-off run are compared")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    grade = arguments.grade
    build = arguments.build.resolve()
    out = arguments.out.resolve() / build.name
    out.mkdir(parents=True, exist_ok=True)
    layout_db = build / "gds" / f"{TOP}.odb"
    started = time.time()

    # FILL SHAPES
    boxes = out / "fill_boxes.txt"
    counts = read_fill(build / "gds" / "filled.gds", boxes)
    print("fill_timing: " + ", ".join(f"{name} {count}" for name, count in counts.items()), flush=True)

    # EXTRACTION
    sessions = []
    for variant in VARIANTS:
        (out / variant).mkdir(exist_ok=True)
        env = {"FILL_STEP": "extract", "OUT_DIR": str(out / variant), "LAYOUT_DB": str(layout_db),
               "FILL_BOXES": str(boxes) if variant == "filled" else ""}
        sessions.append((f"extract {variant}", env, out / variant / "extract.log"))
    usage = {name: (seconds, memory) for name, seconds, memory in run_sessions(sessions, 2)}

    # TIMING
    # The mode files need their grade file first, which setup.tcl reads from GRADE_SDC.
    sessions = []
    for variant in VARIANTS:
        for mode, sdc in MODES.items():
            for corner in CORNERS:
                folder = out / variant / grade / mode / corner
                folder.mkdir(parents=True, exist_ok=True)
                env = {"FILL_STEP": "timing", "OUT_DIR": str(folder), "LAYOUT_DB": str(layout_db),
                       "SPEF": str(out / variant / f"{corner}.spef"), "CORNER": corner,
                       "SDC": str(PROJECT / sdc), "GRADE_SDC": str(PROJECT / f"constraints/grade_{grade}.sdc")}
                sessions.append((f"timing {variant} {mode} {corner}", env, folder / "sta.log"))
    for name, seconds, memory in run_sessions(sessions, arguments.jobs):
        usage[name] = (seconds, memory)

    # SUMMARY
    lines = [f"Worst slack (ns), {GRADES[grade][1]} MHz grade", ""]
    header = f"{'mode':6} {'corner':16} {'check':6} {'sign-off':>9} {'no fill':>9} {'fill':>9} {'change':>9}"
    lines += [header, "-" * len(header)]
    for mode in MODES:
        for corner in CORNERS:
            bare = worst(out / "bare" / grade / mode / corner / "sta.log")
            filled = worst(out / "filled" / grade / mode / corner / "sta.log")
            reference = signoff_worst(build, grade, mode, corner)
            for side, check in enumerate(["setup", "hold"]):
                lines.append(f"{mode:6} {corner:16} {check:6} {cell(reference[side], 9)} {cell(bare[side], 9)} "
                             f"{cell(filled[side], 9)} {cell(filled[side] - bare[side], 9)}")

    lines += ["", f"Worst endpoints (ns), {GRADES[grade][1]} MHz grade: slack without fill, with fill, change", ""]
    for mode in MODES:
        for corner in CORNERS:
            for check in ["setup", "hold"]:
                bare = endpoints(out / "bare" / grade / mode / corner / f"{check}_ends.rpt")
                filled = endpoints(out / "filled" / grade / mode / corner / f"{check}_ends.rpt")
                common = sorted(set(bare) & set(filled), key=lambda end: bare[end])[:3]
                changes = [filled[end] - bare[end] for end in set(bare) & set(filled)]
                lines.append(f"{mode} {corner} {check}: {len(changes)} endpoints in both lists, change "
                             f"{min(changes):+.4f} to {max(changes):+.4f}")
                for end in common:
                    lines.append(f"    {end:60} {bare[end]:+.4f} {filled[end]:+.4f} {filled[end] - bare[end]:+.4f}")

    bare_caps = net_caps(out / "bare" / "typ_1p20V_25C.spef")
    filled_caps = net_caps(out / "filled" / "typ_1p20V_25C.spef")
    nets = [net for net in bare_caps if net in filled_caps and bare_caps[net] > 0]
    ratios = sorted(filled_caps[net] / bare_caps[net] for net in nets)
    total_bare = sum(bare_caps[net] for net in nets)
    total_filled = sum(filled_caps[net] for net in nets)
    lines += ["", "Net capacitance at typ (pF)", "",
              f"{len(nets)} nets, total {total_bare:.3f} without fill, {total_filled:.3f} with fill "
              f"({100 * (total_filled / total_bare - 1):+.2f}%)",
              "ratio percentiles: " + ", ".join(f"{point}% {ratios[int(point / 100 * (len(ratios) - 1))]:.3f}"
                                                for point in (1, 10, 50, 90, 99, 100))]
    shown = []
    for report in ["setup.rpt", "hold.rpt"]:
        for net in path_nets(out / "bare" / grade / "func" / "slow_1p08V_125C" / report):
            if net in bare_caps and net not in shown:
                shown.append(net)
    largest = sorted(nets, key=lambda net: filled_caps[net] - bare_caps[net], reverse=True)[:5]
    lines.append("")
    for net in shown[:12] + [net for net in largest if net not in shown]:
        lines.append(f"    {net:50} {1000 * bare_caps[net]:9.2f} fF {1000 * filled_caps[net]:9.2f} fF "
                     f"{100 * (filled_caps[net] / bare_caps[net] - 1):+7.1f}%")

    lines += ["", "Run time and peak memory", ""]
    for name, (seconds, memory) in usage.items():
        lines.append(f"    {name:40} {seconds:6.0f} s {memory:5.1f} GB")
    lines.append(f"    {'total':40} {time.time() - started:6.0f} s")
    summary = "\n".join(lines) + "\n"
    (out / f"summary_{grade}.txt").write_text(summary)
    print(summary, end="")


if __name__ == "__main__":
    main()
