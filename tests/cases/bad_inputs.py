#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def broken_chain(source, target):
    """Ties the scan input of the middle flop of chain 3 low."""
    sys.dont_write_bytecode = True
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks" / "scan_shift"))
    from trace_chains import read_netlist, trace

    cells, drivers = read_netlist(source)
    net = cells["u_scan_out_mux_3"][1]["A1"]
    chain = []
    while True:
        driver, net, _ = trace(cells, drivers, net)
        if driver is None or cells[driver][0] == "sg13g2_IOPadIn":
            break
        master, pins = cells[driver]
        if master.startswith("sg13g2_sdf"):
            chain.append(driver)
            net = pins["SCD"]
        else:
            net = pins["D"]
    victim = chain[len(chain) // 2]
    text = Path(source).read_text()
    escaped = "\\" + victim + " " if re.search(r"[^\w$]", victim) else victim
    start = text.index(f" {escaped} (")
    end = text.index(";", start)
    statement = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
    Path(target).write_text(text[:start] + statement + text[end:])
    print(f"bad_inputs: {victim} on chain 3 takes its scan input from a constant")


def missing_reset(source, target):
    """Copies the RTL with the reset of the monitor's start register removed."""
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = Path(target) / "ctp_monitor_if.sv"
    text = path.read_text()
    pattern = re.compile(r"(if \(!rst_n\) begin\n)(\s*start_reg <= 1'b0;\n)")
    if not pattern.search(text):
        sys.exit("bad_inputs: no reset of start_reg in ctp_monitor_if.sv")
    path.write_text(pattern.sub(r"\1", text, count=1))
    print("bad_inputs: start_reg in ctp_monitor_if.sv has no reset")


def avdd_on_vdd(source, target):
    """Adds to AVDD a copy of the first TopMetal1 stripe of VDD."""
    text = Path(source).read_text()
    vdd = re.search(r"^ *- VDD \( PIN VDD \)", text, re.M)
    stripe = re.compile(r"(?:ROUTED|NEW) (TopMetal1 \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))")
    match = stripe.search(text, vdd.end())
    avdd = re.search(r"^\s*- AVDD .*\n\s*\+ ROUTED [^\n]*\n", text, re.M)
    if not match or not avdd:
        sys.exit("bad_inputs: no VDD stripe on TopMetal1 or no routed AVDD")
    line = f"      NEW {match.group(1)}\n"
    Path(target).write_text(text[:avdd.end()] + line + text[avdd.end():])
    print(f"bad_inputs: AVDD gets the VDD stripe {match.group(1)}")


def shrunk_core(source, target):
    """Keeps the rows in the middle half of the core's height, which halves the core."""
    lines = Path(source).read_text().splitlines(keepends=True)
    rows = [index for index, line in enumerate(lines) if line.startswith("ROW ")]
    if not rows:
        sys.exit("bad_inputs: no rows")
    heights = [int(lines[index].split()[4]) for index in rows]
    low, high = min(heights), max(heights)
    keep = {index for index, y in zip(rows, heights)
            if low + (high - low) / 4 <= y <= high - (high - low) / 4}
    Path(target).write_text("".join(line for index, line in enumerate(lines)
                                    if index not in rows or index in keep))
    print(f"bad_inputs: {len(keep)} of {len(rows)} rows kept")


CASES = {
    "broken-chain": broken_chain,
    "missing-reset": missing_reset,
    "avdd-on-vdd": avdd_on_vdd,
    "shrunk-core": shrunk_core,
}

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=sorted(CASES))
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()
CASES[args.case](args.source, args.target)
