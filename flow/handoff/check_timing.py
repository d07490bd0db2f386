#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

from views import ViewError, liberty_pins, lookup, read_liberty

TOP = "chervil_ctp"

# The sign-off reports give times to 0.1 ps, but the model's tables are read between their
# points (7 and 12 pF about the 10 pF board load, 0.24 and 0.48 ns about the port slews), and
# the pads are not linear in between. That moved figures by up to 9 ps.
TOLERANCE = 0.01

LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((.+)\)\s*$")
END_LINE = re.compile(r"^\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((.+)\)\s*$")
ING = {"rise": "rising", "fall": "falling"}
EDGE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")


def sdc_figures(path):
    """The global late and early derates and the board load of the outputs."""
    text = Path(path).read_text()
    derate = {}
    for side, kind, value in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([\d.]+)\s*$",
                                        text, re.M):
        derate[side, kind] = float(value)
    load = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
    for side in ("late", "early"):
        if (side, "cell_delay") not in derate or derate[side, "cell_delay"] != derate.get((side, "net_delay")):
            raise ViewError(f"{path}: no common {side} derate of cells and nets")
    if not load:
        raise ViewError(f"{path}: no set_load on all outputs")
    return {"max": derate["late", "cell_delay"], "min": derate["early", "cell_delay"]}, float(load.group(1))


def same_parasitics(ours, theirs):
    """The view's parasitics must be those that sign-off timed, apart from the date of writing."""
    def content(path):
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for line in file:
                if not line.startswith(b"*DATE"):
                    digest.update(line)
        return digest.hexdigest()

    if not Path(theirs).is_file():
        raise ViewError(f"no {theirs}")
    return content(ours) == content(theirs)


def read_paths(report):
    """Each path of a sign-off report: its kind, the rows of the launch and capture halves, and the check."""
    text = Path(report).read_text()
    for block in text.split("\nStartpoint: ")[1:]:
        lines = block.splitlines()
        kind = next((line.split()[-1] for line in lines if line.startswith("Path Type:")), None)
        if any(re.search(r"\b(max|min)_delay$", line) for line in lines):
            continue
        end = next((line.split()[1] for line in lines if line.startswith("Endpoint:")), None)
        path = {"kind": kind, "start": lines[0].split()[0], "end": end, "launch": [], "capture": [], "edges": [],
                "check": None}
        half = "launch"
        for line in lines:
            edge = EDGE.match(line)
            if edge:
                # A primed clock is the inverted one, so its rise is the source's fall.
                name, sense = edge.group(3), edge.group(4)
                if name.endswith("'"):
                    name, sense = name[:-1], {"rise": "fall", "fall": "rise"}[sense]
                path["edges"].append((float(edge.group(2)), name, sense))
                continue
            row = LINE.match(line) or END_LINE.match(line)
            if row:
                path[half].append({"slew": float(row.group(1)), "delay": float(row.group(2)), "time": float(row.group(3)),
                                   "edge": row.group(4), "pin": row.group(5), "cell": row.group(6)})
            elif "data arrival time" in line and half == "launch":
                path["arrival"] = float(line.split()[0])
                half = "capture"
            elif re.search(r"library (setup|hold) time$", line):
                path["check"] = float(line.split()[0])
        if kind and len(path["edges"]) == 2 and path["launch"]:
            yield path


def arcs(pin, related, types):
    return [arc for arc in pin.find("timing") if arc.attrs.get("related_pin") == related
            and arc.attrs.get("timing_type") in types]


def delay_arc(pin, related, types, kind):
    """The model's late arc for setup paths and its early arc, marked by an sdf_cond, for hold paths."""
    found = [arc for arc in arcs(pin, related, types) if ("sdf_cond" in arc.attrs) == (kind == "min")]
    if not found:
        found = arcs(pin, related, types)
    if not found:
        raise ViewError(f"no {'/'.join(types)} arc from {related} at {pin.name()}")
    return found[0]


def compare_corner(corner, library, reports, derates, load):
    cell = next((cell for cell in library.find("cell") if cell.name() == TOP), None)
    if cell is None:
        raise ViewError(f"the {corner} view holds no cell {TOP}")
    pins, _ = liberty_pins(library, cell)
    worst = {}

    # A port's worst path in each report is the one that its arc in the model holds. Other
    # paths of the port reach other registers, or the other edge, and are passed over.
    def keep(key, value, rows):
        side = key[-1]
        if key not in worst or (value > worst[key][0] if side in ("setup", "hold", "max") else value < worst[key][0]):
            worst[key] = (value, rows)

    for report in reports:
        for path in read_paths(report):
            launch, capture = path["launch"], path["capture"]
            start, end = launch[0], launch[-1]
            launch_edge = ING[path["edges"][0][2]]
            capture_edge = ING[path["edges"][1][2]]

            # Inputs: the setup or hold that sign-off's path asks at the pads, counted from the
            # port pins, so that the driving cells' own delays stay out.
            if start["pin"] == path["start"] in pins and start["cell"] == "in" and path["check"] is not None and capture:
                clock = capture[0]
                register = capture[-1]
                data = end["time"] - start["time"]
                latency = register["time"] - clock["time"]
                check = "setup" if path["kind"] == "max" else "hold"
                need = data - latency - path["check"] if check == "setup" else latency + path["check"] - data
                keep(("input", start["pin"], clock["pin"], capture_edge, check), need, (clock, start))

            # Outputs: the delay from the clock port pin to the output, and that of a clock
            # forwarded through an output.
            if end["pin"] == path["end"] in pins and end["cell"] == "out" and start["cell"] == "in":
                keep(("output", end["pin"], start["pin"], launch_edge, path["kind"]), end["time"] - start["time"],
                     (start, end))
            if capture and capture[0]["cell"] == "in" and capture[-1]["cell"] == "out" and capture[-1]["pin"] in pins:
                forwarded = "min" if path["kind"] == "max" else "max"
                keep(("forwarded", capture[-1]["pin"], capture[0]["pin"], capture_edge, forwarded),
                     capture[-1]["time"] - capture[0]["time"], (capture[0], capture[-1]))

    results = []
    for key, (value, rows) in sorted(worst.items()):
        role, port, related, clock_edge, side = key
        clock, pin = rows
        edge = pin["edge"]
        table = "rise" if edge == "^" else "fall"
        if role == "input":
            data = pin
            arc = arcs(pins[port], related, {f"{side}_{clock_edge}"})
            if not arc:
                raise ViewError(f"the {corner} view has no {side}_{clock_edge} check of {port} against {related}")
            tables = arc[0].find(f"{table}_constraint")
            if not tables:
                raise ViewError(f"the {corner} view has no {table} {side} check of {port}")
            model = lookup(library, tables[0], {"related_pin_transition": clock["slew"],
                                                 "constrained_pin_transition": data["slew"]})
        else:
            types = {"combinational"} if role == "forwarded" else {f"{clock_edge}_edge"}
            arc = delay_arc(pins[port], related, types, side)
            tables = arc.find(f"cell_{table}")
            if not tables:
                raise ViewError(f"the {corner} view has no {table} delay of {port} from {related}")
            # The model's delays are nominal, and its user derates them, as sign-off did.
            model = derates[side] * lookup(library, tables[0], {"input_net_transition": clock["slew"],
                                                                 "related_pin_transition": clock["slew"],
                                                                 "total_output_net_capacitance": load})
        results.append((corner, role, side, port, edge, related, value, model))
    return results


def main():
    parser = argparse.ArgumentParser(description="Port timing of the hand-off Liberty against the sign-off reports")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--grade", required=True, help="the speed grade of the views and the run, 137 or 160")
    parser.add_argument("--signoff", required=True, help="the sign-off run of the build at that grade")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE, the parasitics of the view")
    args = parser.parse_args()
    results = []
    misfits = []
    try:
        if not args.liberty:
            raise ViewError("give the timing views")
        derates, load = sdc_figures(args.sdc)
        parasitics = dict(entry.partition("=")[::2] for entry in args.spef)
        for entry in args.liberty:
            corner, _, path = entry.partition("=")
            folder = Path(args.signoff) / "timing" / "func" / corner
            reports = [folder / "setup.rpt", folder / "hold.rpt"]
            for report in reports:
                if not report.is_file():
                    raise ViewError(f"no {report}")
            if not Path(path).is_file() or not Path(parasitics.get(corner, "")).is_file():
                raise ViewError(f"no view or parasitics of {corner}")
            if not same_parasitics(parasitics[corner], Path(args.signoff) / "parasitics" / f"{corner}.spef"):
                misfits.append(f"{corner}: the parasitics differ from those that sign-off timed")
            found = compare_corner(corner, read_liberty(path), reports, derates, load)
            roles = {role for _, role, *_ in found}
            if not {"input", "output"} <= roles:
                raise ViewError(f"the {corner} reports hold no port path of inputs and outputs to compare")
            results += found
    except ViewError as error:
        print(f"handoff_timing: cannot run at grade {args.grade}: {error}, FAIL")
        return 1

    print(f"{'corner':16} {'figure':10} {'side':5} {'port':15} {'edge':4} {'from':12} {'sign-off':>9} {'model':>9} {'diff':>8}")
    misses = 0
    for corner, role, side, port, edge, related, value, model in results:
        difference = model - value
        mark = ""
        if abs(difference) > TOLERANCE:
            misses += 1
            mark = "  beyond tolerance"
        print(f"{corner:16} {role:10} {side:5} {port:15} {edge:4} {related:12} {value:9.4f} {model:9.4f} {difference:+8.4f}{mark}")
    for misfit in misfits:
        print(f"mismatch: {misfit}")
    worst = max(abs(model - value) for *_, value, model in results)
    verdict = "FAIL" if misses or misfits else "PASS"
    print(f"handoff_timing: {len(results)} figures at {len(args.liberty)} corners of grade {args.grade}, "
          f"worst difference {worst:.4f} ns, "
          f"{misses} beyond {TOLERANCE} ns, parasitics as in sign-off at {len(args.liberty) - len(misfits)} "
          f"corners, {verdict}")
    return 1 if misses or misfits else 0


if __name__ == "__main__":
    sys.exit(main())
