#!/usr/bin/env python3
"""Sort the failing setup and recovery endpoints of a routed layout by unit and by cause."""
import argparse
import collections
import re
from pathlib import Path

# RULES
LONG_NET_PF = 0.1
SLOW_STAGE = 0.4
NORMAL_STAGE = 0.2
SCAN_SETUP_EXTRA = 0.15   # scan flop's D setup over the plain flop's, slow corner
FLOP_CLOCK_TO_OUTPUT = 0.38
FLOP_SETUP = 0.343
SECOND_CAUSE_FLOOR = 0.02

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
MACRO = re.compile(r"^RM_IHPSG13")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")

CAUSES = ("logic depth", "clock skew", "long net or weak driver", "scan flop setup",
          "SRAM access", "reset recovery")

# The single-cycle loops of the release, by the registers that hold their decisions.
LOOPS = (
    (re.compile(r"^u_merge\.u_reorder\."), "reorder insertion and release"),
    (re.compile(r"^u_merge\."), "merge selection and refill"),
    (re.compile(r"^u_cluster\."), "cluster slot match, open and insert"),
    (re.compile(r"^u_out_fifo\."), "output FIFO credit"),
    (re.compile(r"^u_regs\.u_temp_term\."), "temperature term accumulator"),
)

# Registers of the register file, which software writes while the chip is idle.
SETTING = re.compile(r"^u_regs\.u_\w+\.value_reg")

ROW = re.compile(r"^\s*((?:-?\d+\.\d+|\d+)\s+)+[\^v]\s+\S+")


def parse_row(line):
    fields = line.split()
    edge = next(index for index, field in enumerate(fields) if field in ("^", "v"))
    numbers = [float(value) for value in fields[:edge]]
    pin = fields[edge + 1]
    cell = fields[edge + 2].strip("()") if len(fields) > edge + 2 else ""
    row = {"pin": pin, "cell": cell, "time": numbers[-1], "delay": numbers[-2],
           "slew": numbers[-3], "cap": None, "output": False}
    # Output pins carry the load they drive; input pins only slew, wire delay and time.
    if len(numbers) >= 4:
        row["cap"] = numbers[-4]
        row["output"] = True
    return row


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_paths(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next(line for line in lines if line.startswith("Endpoint: "))
        end = end_line.split()[1]
        kind = lines[lines.index(end_line) + 1]
        role = ("recovery" if "recovery" in kind else "removal" if "removal" in kind
                else "gating" if "gating" in kind else "setup")
        path = {"start": start, "end": end, "role": role, "data": [], "crpr": 0.0,
                "uncertainty": 0.0, "setup": 0.0, "launch": 0.0, "capture": 0.0}
        phase = "launch"
        edge = 0.0
        for line in lines:
            text_line = line.strip()
            match = re.match(r"^(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*)$", text_line)
            label = match.group(3) if match else ""
            if label.startswith("clock ") and label.endswith("edge)"):
                edge = float(match.group(2))
                continue
            if text_line.endswith("data arrival time"):
                if phase == "data":
                    phase = "capture"
                continue
            if label == "clock network delay (propagated)":
                path["capture" if phase == "capture" else "launch"] = float(match.group(1))
                continue
            if label == "clock uncertainty":
                path["uncertainty"] = -float(match.group(1))
            elif label == "clock reconvergence pessimism":
                path["crpr"] = float(match.group(1))
            elif label.startswith("library ") and label.endswith(" time"):
                path["setup"] = -float(match.group(1))
            elif text_line.endswith("slack (VIOLATED)") or text_line.endswith("slack (MET)"):
                path["slack"] = float(text_line.split()[0])
            if not ROW.match(line):
                continue
            row = parse_row(line)
            if phase == "launch":
                if instance(row["pin"]) == instance(start) or row["pin"] == start:
                    path["launch"] = row["time"] - edge
                    phase = "data"
                continue
            if phase == "data":
                path["data"].append(row)
            elif phase == "capture" and instance(row["pin"]) == instance(end):
                path["capture"] = row["time"] - edge
                path["end_cell"] = row["cell"]
                phase = "done"
        paths.append(path)
    return paths


def measure(path):
    rows = path["data"]
    start_row = rows[0]
    stages = []
    for index, row in enumerate(rows):
        if not row["output"]:
            continue
        wire = rows[index + 1]["delay"] if index + 1 < len(rows) and not rows[index + 1]["output"] else 0.0
        stages.append({"pin": row["pin"], "cell": row["cell"], "cap": row["cap"],
                       "delay": row["delay"] + wire})
    cells = stages[1:]
    path["clock_to_output"] = start_row["delay"]
    path["start_cell"] = start_row["cell"]
    path["depth"] = sum(1 for stage in cells if not REPEATER.match(stage["cell"]))
    path["repeaters"] = sum(1 for stage in cells if REPEATER.match(stage["cell"]))
    path["worst_stage"] = max(stages, key=lambda stage: stage["delay"])
    path["largest_net"] = max(stages, key=lambda stage: stage["cap"] or 0.0)
    # The startpoint's own stage is judged by its load alone, against a flop's clock to output.
    flagged = [(stage, NORMAL_STAGE) for stage in cells
               if stage["delay"] > SLOW_STAGE or (stage["cap"] or 0.0) > LONG_NET_PF]
    if (stages[0]["cap"] or 0.0) > LONG_NET_PF:
        flagged.append((stages[0], FLOP_CLOCK_TO_OUTPUT))

    skew = path["launch"] - path["capture"]
    path["skew"] = skew
    costs = {
        "clock skew": max(0.0, skew - path["crpr"]),
        "long net or weak driver": sum(max(0.0, stage["delay"] - normal) for stage, normal in flagged),
        "SRAM access": 0.0,
    }
    if MACRO.match(path["start_cell"]):
        costs["SRAM access"] += max(0.0, start_row["delay"] - FLOP_CLOCK_TO_OUTPUT)
    if MACRO.match(path.get("end_cell", "")):
        costs["SRAM access"] += max(0.0, path["setup"] - FLOP_SETUP)
    # Logic depth takes the rest of the deficit, against a budget that holds the scan flop's
    # setup. That setup is named only where a plain flop would meet the path.
    deficit = -path["slack"]
    costs["logic depth"] = max(0.0, deficit - sum(costs.values()))
    scan_data = SCAN_FLOP.match(path.get("end_cell", "")) and path["end_pin"].endswith("/D")
    costs["scan flop setup"] = SCAN_SETUP_EXTRA if scan_data and deficit <= SCAN_SETUP_EXTRA else 0.0
    path["costs"] = costs
    ranked = sorted(costs, key=lambda cause: -costs[cause])
    if path["role"] in ("recovery", "removal"):
        path["main"] = "reset recovery"
        path["second"] = ranked[0] if costs[ranked[0]] >= SECOND_CAUSE_FLOOR else ""
    else:
        path["main"] = ranked[0]
        path["second"] = ranked[1] if costs[ranked[1]] >= SECOND_CAUSE_FLOOR else ""
    path["ideal_clock_slack"] = path["slack"] + skew - path["crpr"]


def unit_of(pin):
    return pin.split(".", 1)[0].split("/", 1)[0]


def loop_name(pin):
    for pattern, name in LOOPS:
        if pattern.match(pin):
            return name
    return "other"


def signoff_slacks(tsv):
    slacks = {}
    for line in open(tsv):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "max" and fields[2] in ("setup", "recovery"):
            slacks[fields[5]] = float(fields[4])
    return slacks


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of flow/endpoint_causes.tcl")
    parser.add_argument("--signoff", help="sign-off's sta.tsv of the same mode and corner; "
                        "only its failing endpoints are sorted")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    paths = parse_paths((folder / "failing_paths.rpt").read_text())
    loops = {}
    for line in list(open(folder / "failing_loops.tsv"))[1:]:
        fields = line.rstrip("\n").split("\t")
        loops[fields[0]] = (fields[3] == "1", fields[4] == "1", fields[5] == "1")

    signoff = signoff_slacks(arguments.signoff) if arguments.signoff else {}
    kept = []
    for path in paths:
        path["end_pin"] = path["data"][-1]["pin"]
        if signoff:
            if signoff.get(path["end_pin"], 0.0) >= 0:
                continue
            path["signoff_slack"] = signoff[path["end_pin"]]
        measure(path)
        closes, own, leaves = loops.get(path["end_pin"], (False, False, False))
        path["closes"] = closes
        if closes or own:
            path["loop"], path["loop_part"] = loop_name(path["end_pin"]), "in loop"
        elif leaves:
            path["loop"], path["loop_part"] = loop_name(path["start"]), "leaves loop"
        else:
            path["loop"], path["loop_part"] = "", "feed-forward"
        kept.append(path)

    columns = ("endpoint", "startpoint", "role", "slack", "signoff_slack", "launch", "capture", "crpr",
               "skew_cost", "setup", "clock_to_output", "depth", "repeaters", "worst_stage_ns",
               "worst_stage_pin", "largest_net_pf", "largest_net_pin", "long_net_cost", "scan_cost",
               "sram_cost", "logic_cost", "ideal_clock_slack", "main", "second", "loop_part", "loop")
    with open(folder / "causes.tsv", "w") as out:
        out.write("\t".join(columns) + "\n")
        for path in sorted(kept, key=lambda path: path["slack"]):
            costs = path["costs"]
            values = (path["end_pin"], path["start"], path["role"], f"{path['slack']:.3f}",
                      f"{path.get('signoff_slack', path['slack']):.3f}", f"{path['launch']:.3f}",
                      f"{path['capture']:.3f}", f"{path['crpr']:.3f}", f"{costs['clock skew']:.3f}",
                      f"{path['setup']:.3f}", f"{path['clock_to_output']:.3f}", path["depth"],
                      path["repeaters"], f"{path['worst_stage']['delay']:.3f}", path["worst_stage"]["pin"],
                      f"{path['largest_net']['cap']:.3f}", path["largest_net"]["pin"],
                      f"{costs['long net or weak driver']:.3f}", f"{costs['scan flop setup']:.3f}",
                      f"{costs['SRAM access']:.3f}", f"{costs['logic depth']:.3f}",
                      f"{path['ideal_clock_slack']:.3f}", path["main"], path["second"],
                      path["loop_part"], path["loop"])
            out.write("\t".join(str(value) for value in values) + "\n")

    # SUMMARY
    slack_of = lambda path: path.get("signoff_slack", path["slack"])
    units = sorted({unit_of(path["end_pin"]) for path in kept})
    causes = [cause for cause in CAUSES if any(path["main"] == cause for path in kept)]
    rows = []
    for unit in units:
        mine = [path for path in kept if unit_of(path["end_pin"]) == unit]
        rows.append([unit] + [sum(1 for path in mine if path["main"] == cause) or "" for cause in causes]
                    + [len(mine), f"{min(slack_of(path) for path in mine):.3f}"])
    rows.append(["all"] + [sum(1 for path in kept if path["main"] == cause) for cause in causes]
                + [len(kept), f"{min(slack_of(path) for path in kept):.3f}"])
    print("Endpoints by unit and main cause")
    print()
    print(table(["unit"] + causes + ["all", "worst"], rows))
    print()

    rows = []
    for cause in causes:
        mine = sorted((path for path in kept if path["main"] == cause), key=slack_of)
        seconds = collections.Counter(path["second"] or "none" for path in mine)
        rows.append([cause, len(mine), f"{slack_of(mine[0]):.3f}", mine[0]["end_pin"],
                     ", ".join(f"{name} {count}" for name, count in seconds.most_common())])
    print("Worst slack of each class")
    print()
    print(table(["main cause", "endpoints", "worst", "worst endpoint", "second causes"], rows))
    print()

    rows = []
    for unit in units:
        mine = [path for path in kept if unit_of(path["end_pin"]) == unit]
        for part, name in sorted({(path["loop_part"], path["loop"]) for path in mine}):
            group = [path for path in mine if (path["loop_part"], path["loop"]) == (part, name)]
            rows.append([unit, part, name, len(group), f"{min(slack_of(path) for path in group):.3f}",
                         sum(1 for path in group if SETTING.match(path["start"]))])
    print("Loops")
    print()
    print(table(["unit", "part", "loop", "endpoints", "worst", "from a setting"], rows))


main()
