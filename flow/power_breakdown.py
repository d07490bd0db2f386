#!/usr/bin/env python3
"""Break a signed-off build's power down by group, unit, clock tree, clock gate and SRAM."""
import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys

IDLE_SHARE = 0.05
GRADES = {"137": ("full", "137.5"), "160": ("full_160", "160")}
VOLTAGE = 1.2
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")


def signoff_setting(script, name):
    text = open(script).read()
    match = re.search(r"^set ::so::%s (.*)$" % name, text, re.M)
    value = match.group(1).strip()
    if value.startswith("[list"):
        return re.findall(r'"([^"]*)"', value)
    return value.strip('"')


def run_timer(signoff, out):
    corners = sorted(os.listdir(os.path.join(signoff, "timing/func")))
    for corner in [c for c in corners if c.startswith(("slow", "fast"))]:
        script = os.path.join(signoff, "timing/func", corner, "sta.tcl")
        env = dict(os.environ)
        env.update(
            LIBS=" ".join(signoff_setting(script, "libs")),
            ODB=signoff_setting(script, "odb"),
            SPEF=signoff_setting(script, "spef"),
            SDC=" ".join([signoff_setting(script, "helper")] + signoff_setting(script, "sdc")),
            OUT=out,
            CORNER=corner.split("_")[0],
            NETLIST="1" if corner.startswith("slow") else "0")
        with open(os.path.join(out, "timer_%s.log" % corner), "w") as log:
            subprocess.run(["openroad", "-no_splash", "-exit", SCRIPT], env=env, stdout=log,
                           stderr=subprocess.STDOUT, check=True,
                           cwd=signoff_setting(script, "root"))


def read_activity(path):
    activity = {}
    for name, toggles, probability in re.findall(
            r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', open(path).read(), re.M):
        activity[name.replace("\\", "")] = (float(toggles), float(probability))
    return activity


def read_clock_wires(def_path, nets):
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    lengths = {}
    for block in section.split("\n    - ")[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if name not in nets:
            continue
        total = 0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            statement = re.sub(r"RECT \( [^)]* \)", "", statement)
            last = None
            for point in re.findall(r"(VIRTUAL )?\( (\S+) (\S+)(?: \S+)? \)", statement):
                virtual, x, y = point
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last and not virtual:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        lengths[name] = total / dbu
    return lengths


def liberty_clock_caps(path, cells):
    text = open(path).read()
    caps = {}
    for cell in cells:
        start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
        if not start:
            continue
        body = text[start.end():start.end() + 200000]
        match = re.search(r"pin\s*\(\s*\"?(CLK|GATE|GATE_N)\"?\s*\)\s*\{[^}]*?capacitance\s*:\s*([\d.]+)", body)
        if match:
            caps[cell] = float(match.group(2)) * 1e-12
    return caps


def rst_table(title, header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(h)), *(len(r[i]) for r in rows)) if rows else len(str(h))
              for i, h in enumerate(header)]
    line = " ".join("=" * w for w in widths)
    text = [title, "", line, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), line]
    text += [" ".join(value.ljust(w) for value, w in zip(row, widths)) for row in rows]
    return "\n".join(text + [line, ""])


def mw(watts):
    return "%.3f" % (watts * 1e3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("BUILD"))
    parser.add_argument("--grade", choices=sorted(GRADES), default="160", help="the speed grade of the sign-off run")
    parser.add_argument("--signoff", default=os.environ.get("SIGNOFF"), help="default: the grade's run in the build")
    parser.add_argument("--out", default=os.environ.get("OUT"))
    parser.add_argument("--tables-only", action="store_true", help="reuse the timer's files in --out")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    signoff = os.path.abspath(args.signoff or os.path.join(build, "signoff", GRADES[args.grade][0]))
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # The power was simulated at the run's clock period, so the run must be of the grade named.
    # A run that lists no grade file predates the grades and was timed at 137.5 MHz.
    script = os.path.join(signoff, "timing/func/slow_1p08V_125C/sta.tcl")
    named = [re.search(r"grade_(\d+)\.sdc$", sdc) for sdc in signoff_setting(script, "sdc")]
    run_grade = ([match.group(1) for match in named if match] or ["137"])[0]
    if run_grade != args.grade:
        sys.exit("power_breakdown: %s was run at grade %s, not %s" % (signoff, run_grade, args.grade))

    def graded(title):
        return "%s, %s MHz grade" % (title, GRADES[args.grade][1])
    if not args.tables_only:
        run_timer(signoff, out)

    # POWER AND ACTIVITY
    power = {}
    for row in csv.DictReader(open(os.path.join(signoff, "power/instances.tsv")), delimiter="\t"):
        power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                  float(row["leakage_w"]), float(row["total_w"]))
    activity = read_activity(os.path.join(signoff, "activity/activity.tcl"))
    report = json.load(open(os.path.join(signoff, "report.json")))["figures"]

    # NETLIST
    cells, kinds = {}, {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    driver, loads = {}, collections.defaultdict(list)
    for row in csv.DictReader(open(os.path.join(out, "netlist.tsv")), delimiter="\t"):
        inst, net = row["instance"], row["net"]
        cells[inst] = row["cell"]
        kinds[inst] = row["kind"]
        clocks = set(row["clocks"].split())
        if row["direction"] == "output" and row["cell"] != "port":
            outputs[inst].append((row["pin"], net, clocks))
            driver[net] = inst
        else:
            inputs[inst].append((row["pin"], net, clocks))
            loads[net].append(inst)

    def is_pad(inst):
        return cells[inst].startswith(("sg13g2_IOPad", "bondpad")) or cells[inst] == "port"

    def is_clock_cell(inst):
        return not is_pad(inst) and any(clocks for _, _, clocks in outputs[inst])

    # GROUPS
    out_clk_pads = {inst for inst in cells if cells[inst].startswith("sg13g2_IOPad")
                    and any(net == "out_clk" for _, net, _ in outputs[inst])}

    def group(inst):
        cell = cells.get(inst, power[inst][0])
        if cell.startswith(("sg13g2_IOPad", "bondpad")):
            if inst in out_clk_pads:
                return "pad out_clk"
            return "pad analog" if cell == "sg13g2_IOPadAnalog" else "pad other"
        if cell.startswith("RM_"):
            return "sram"
        if cell == "tpmon":
            return "tpmon"
        if inst in cells and is_clock_cell(inst):
            if "lgcp" in cell:
                return "clock gate"
            if "mux" in cell:
                return "clock mux"
            if re.match(r"sg13g2_(buf|inv)", cell):
                return "clock buffer"
            return "clock other"
        kind = kinds.get(inst, "-")
        if kind in ("flop", "latch"):
            return "register " + kind
        return "combinational"

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst, (cell, internal, switching, leakage, total) in power.items():
        name = inst if group(inst) != "sram" else "sram " + inst
        entry = groups[group(inst) if group(inst) != "sram" else name]
        entry[0] += 1
        for i, value in enumerate((internal, switching, leakage, total)):
            entry[i + 1] += value
    total = sum(entry[4] for entry in groups.values())
    pads = sum(entry[4] for name, entry in groups.items() if name.startswith("pad"))
    order = sorted(groups, key=lambda name: -groups[name][4])
    rows = [[name, groups[name][0], mw(groups[name][1]), mw(groups[name][2]), mw(groups[name][3]),
             mw(groups[name][4])] for name in order if groups[name][4] > 0]
    rows.append(["core (total less pads)", "", "", "", "", mw(total - pads)])
    rows.append(["total", "", "", "", "", mw(total)])
    rows.append(["sign-off total", "", "", "", "", "%.3f" % report["power_mw"]])
    text = [rst_table(graded("Power by group (mW)"), ["group", "cells", "internal", "switching", "leakage", "total"],
                      rows)]

    # UNITS
    # A cell that synthesis or the layout named afresh belongs to the units its outputs feed, shared
    # by the number of loads, so a clock buffer goes with the registers below it.
    def named_unit(inst):
        if cells.get(inst) == "port" or inst.startswith(("u_pad_", "IO_")):
            return "pads"
        if "." in inst:
            return inst.split(".", 1)[0]
        match = re.match(r"(u_[a-z]+(?:_[a-z]+)*?)(?:_(?:lnk_[a-d]|sys|spi|miso|core_\w+|\d+))?$", inst)
        if match and inst.startswith("u_"):
            return match.group(1)
        return None

    shares = {}

    def unit_share(inst, path=()):
        if inst in shares:
            return shares[inst]
        unit = named_unit(inst)
        if unit or kinds.get(inst) in ("flop", "latch"):
            shares[inst] = {unit or "top": 1.0}
            return shares[inst]
        if inst in path:
            return {}
        found = collections.Counter()
        targets = [load for _, net, _ in outputs.get(inst, []) for load in loads.get(net, [])]
        for load in targets:
            for unit, share in unit_share(load, path + (inst,)).items():
                found[unit] += share / len(targets)
        shares[inst] = dict(found) or {"top": 1.0}
        return shares[inst]

    sys.setrecursionlimit(100000)
    columns = ["clock tree", "register", "combinational", "macro"]
    units = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    for inst, (cell, internal, switching, leakage, power_total) in power.items():
        name = group(inst)
        if name.startswith("pad") or inst not in cells:
            continue
        column = ("clock tree" if name.startswith("clock") else "register" if name.startswith("register")
                  else "macro" if name in ("sram", "tpmon") else "combinational")
        for unit, share in unit_share(inst).items():
            units[unit][column] += power_total * share
    rows = []
    for unit in sorted(units, key=lambda u: -sum(units[u].values())):
        values = units[unit]
        rows.append([unit] + [mw(values[c]) for c in columns] + [mw(sum(values.values()))])
    text.append(rst_table(graded("Core power by unit (mW)"), ["unit"] + columns + ["total"], rows))

    # CLOCK TREES
    def trace(inst, pin, clock):
        net = dict((p, n) for p, n, _ in inputs[inst])[pin]
        path = []
        while net in driver and not is_pad(driver[net]) and is_clock_cell(driver[net]):
            cell = driver[net]
            path.append(cell)
            following = [n for p, n, clocks in inputs[cell] if clock in clocks]
            if not following:
                break
            net = following[0]
        return path

    latency = {}
    for corner in ("slow", "fast"):
        for row in csv.DictReader(open(os.path.join(out, "latency_%s.tsv" % corner)), delimiter="\t"):
            latency.setdefault((row["clock"], corner), {})[row["pin"]] = float(row["latency_ns"])
    clock_names = sorted({clock for clock, _ in latency}, key=lambda c: (c != "clk_core", c))
    sinks = {}
    for clock in clock_names:
        sinks[clock] = [pin for pin in latency[(clock, "slow")]
                        if not cells[pin.rsplit("/", 1)[0]].startswith(("RM_", "tpmon"))
                        and "lgcp" not in cells[pin.rsplit("/", 1)[0]]]
    clock_nets = {}
    for inst in cells:
        if is_clock_cell(inst) or (cells[inst].startswith("sg13g2_IOPad") and any(c for _, _, c in outputs[inst])):
            for _, net, clocks in outputs[inst]:
                for clock in clocks:
                    clock_nets.setdefault(clock, set()).add(net)
    wires = read_clock_wires(os.path.join(build, "route/chervil_ctp.def"),
                             set().union(*clock_nets.values()))
    behind = collections.defaultdict(list)
    gate_of = {}
    tree_rows, buffer_rows, lead_rows = [], [], []
    for clock in clock_names:
        levels = []
        for pin in sinks[clock]:
            inst, name = pin.rsplit("/", 1)
            path = trace(inst, name, clock)
            levels.append(sum(1 for cell in path if re.match(r"sg13g2_(buf|inv)", cells[cell])))
            gates = [cell for cell in path if "lgcp" in cells[cell]]
            if gates:
                behind[gates[0]].append(inst)
                gate_of[inst] = gates[0]
        tree = [inst for inst in cells if is_clock_cell(inst)
                and any(clock in clocks for _, _, clocks in outputs[inst])]
        count = collections.Counter(cells[inst] for inst in tree)
        buffer_rows.append([clock, ", ".join("%s %d" % item for item in sorted(count.items()))])
        wire = sum(wires.get(net, 0.0) for net in clock_nets.get(clock, ()))
        for corner in ("slow", "fast"):
            values = [latency[(clock, corner)][pin] for pin in sinks[clock] if pin in latency[(clock, corner)]]
            mean = sum(values) / len(values)
            tree_rows.append([clock, corner, len(values), "%.3f" % min(values), "%.3f" % mean,
                              "%.3f" % max(values), "%.3f" % (max(values) - min(values)),
                              "%d/%.1f/%d" % (min(levels), sum(levels) / len(levels), max(levels)),
                              len(tree), "%.0f" % wire])
            for pin, value in sorted(latency[(clock, corner)].items()):
                if cells[pin.rsplit("/", 1)[0]].startswith("RM_"):
                    lead_rows.append([pin, clock, corner, "%.3f" % value, "%.3f" % (mean - value)])
    text.append(rst_table(graded("Clock trees from the pad (ns, um)"),
                          ["clock", "corner", "sinks", "min", "mean", "max", "skew", "buffer levels",
                           "tree cells", "wire"], tree_rows))
    text.append(rst_table(graded("Clock tree cells"), ["clock", "cells"], buffer_rows))
    text.append(rst_table(graded("SRAM clock pins (ns)"), ["pin", "clock", "corner", "latency", "lead"],
                          lead_rows))

    # CLOCK GATES
    rows = []
    for gate in sorted(inst for inst in cells if "lgcp" in cells[inst]):
        toggles, probability = activity.get(gate + ".GATE", (0.0, 0.0))
        clock = " ".join(sorted(set().union(*(c for p, _, c in inputs[gate] if p == "CLK"))))
        rows.append([gate, named_unit(gate), clock, len(behind[gate]), "%.4f" % probability,
                     "%.3g" % toggles, "%.4f" % (power[gate][4] * 1e3)])
    text.append(rst_table(graded("Clock gates"), ["gate", "unit", "clock", "registers", "enable probability",
                                                  "enable toggles/s", "mW"], rows))

    # REGISTERS THAT HOLD
    # A register's clock pin costs its internal power, nearly all of it clock when Q stands still,
    # and the switching of its pin capacitance, which the timer books on the leaf buffer.
    registers = [inst for inst in cells if kinds[inst] in ("flop", "latch")
                 and not cells[inst].startswith(("RM_", "tpmon"))]
    library = [lib for lib in signoff_setting(os.path.join(signoff, "power/power.tcl"), "libs")
               if "stdcell" in lib][0]
    caps = liberty_clock_caps(library, {cells[inst] for inst in registers})
    per_unit = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0, 0.0])
    for inst in registers:
        clock_pins = [p for p, _, clocks in inputs[inst] if clocks]
        clock_rate = activity.get("%s.%s" % (inst, clock_pins[0]), (0.0, 0.0))[0] / 2 if clock_pins else 0.0
        data_rate = max([activity.get("%s.%s" % (inst, p), (0.0, 0.0))[0] for p, _, _ in outputs[inst]] or [0.0])
        unit = named_unit(inst) or "top"
        entry = per_unit[unit]
        entry[0] += 1
        if inst not in gate_of:
            entry[1] += 1
        if clock_rate > 0 and data_rate < IDLE_SHARE * clock_rate:
            entry[2] += 1
            entry[3] += power[inst][1] + 0.5 * caps.get(cells[inst], 0.0) * VOLTAGE ** 2 * 2 * clock_rate
            if inst not in gate_of:
                entry[4] += 1
                entry[5] += power[inst][1] + 0.5 * caps.get(cells[inst], 0.0) * VOLTAGE ** 2 * 2 * clock_rate
    rows = [[unit] + values[:3] + [mw(values[3]), values[4], mw(values[5])]
            for unit, values in sorted(per_unit.items(), key=lambda item: -item[1][3])]
    sums = [sum(values[i] for values in per_unit.values()) for i in range(6)]
    rows.append(["all", sums[0], sums[1], sums[2], mw(sums[3]), sums[4], mw(sums[5])])
    text.append(rst_table(graded("Registers clocked while holding (Q toggles in under %d%% of their clock cycles)"
                                 % (IDLE_SHARE * 100)),
                          ["unit", "registers", "ungated", "holding", "holding mW", "holding ungated",
                           "holding ungated mW"], rows))

    # SRAMS
    rows = []
    for inst in sorted(i for i in cells if cells[i].startswith("RM_")):
        for port in ("A", "B"):
            clock_toggles = activity.get("%s.%s_CLK" % (inst, port), (0.0, 0.0))[0]
            if not clock_toggles or "%s.%s_MEN" % (inst, port) not in activity:
                continue
            rate = clock_toggles / 2
            enable = activity["%s.%s_MEN" % (inst, port)][1]
            write = activity.get("%s.%s_WEN" % (inst, port), (0, 0.0))[1]
            read = activity.get("%s.%s_REN" % (inst, port), (0, 0.0))[1]
            rows.append([inst, port, "%.1f" % (rate / 1e6), "%.4f" % enable, "%.3f" % (enable * rate / 1e6),
                         "%.4f" % write, "%.4f" % read, mw(power[inst][1]) if port == "A" else ""])
    text.append(rst_table(graded("SRAM enables (rates in M/s)"), ["macro", "port", "clock MHz", "MEN probability",
                                                                  "accesses", "WEN probability", "REN probability",
                                                                  "internal mW"], rows))
    words = [[port, "%.2f" % (activity[port][0] / 2e6)] for port in sorted(activity)
             if re.fullmatch(r"lnk_[a-d]_frame|out_frame", port)]
    text.append(rst_table(graded("Words and events at the pads (M/s, rising edges of the frame bits)"),
                          ["port", "rate"], words))

    open(os.path.join(out, "power_breakdown.rst"), "w").write("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    main()
