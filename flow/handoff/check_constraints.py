#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOLERANCE = 0.01
SCRIPT = Path(__file__).with_name("constraints_timing.tcl")
SIDES = {"setup": "max", "hold": "min"}
SLACK = re.compile(r"^worst slack (max|min) (\S+)$")
FIGURE = re.compile(r"^(setup|hold)_slack_([a-z]+)_(.+)_ns$")


class CheckError(Exception):
    pass


def signoff_figures(run):
    """Worst setup and hold slack of each mode and corner, as sign-off wrote them."""
    report = Path(run) / "report.json"
    if not report.is_file():
        raise CheckError(f"no {report}")
    try:
        figures = json.loads(report.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"{report} holds no figures ({error})")
    found = {}
    for name, value in figures.items():
        match = FIGURE.match(name)
        if match and isinstance(value, (int, float)):
            side, mode, corner = match.groups()
            found[mode, corner, side] = float(value)
    return found


def time_session(mode, corner, netlist, spef, sdc, log, timeout):
    """Worst setup and hold slack from one fresh timer session, or the reason it gave none."""
    environment = dict(os.environ, CORNER=corner, NETLIST=netlist, SPEF=spef, SDC=sdc)
    command = ["openroad", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"
    except OSError as error:
        return None, str(error)
    lines = Path(log).read_text().splitlines()
    errors = [line for line in lines if line.startswith(("[ERROR", "Error"))]
    if status != 0 or errors:
        return None, f"exit status {status}{', ' + errors[0] if errors else ''}"
    if "constraints: end" not in lines:
        return None, "the session ended before its last report"
    slacks = {}
    for line in lines:
        match = SLACK.match(line.strip())
        if match:
            try:
                slacks.setdefault(match.group(1), []).append(float(match.group(2)))
            except ValueError:
                return None, f"cannot read '{line.strip()}'"
    if sorted(slacks) != ["max", "min"] or any(len(values) != 1 for values in slacks.values()):
        return None, "no single worst setup and hold slack in its log"
    return {side: slacks[delay][0] for side, delay in SIDES.items()}, None


def main():
    parser = argparse.ArgumentParser(description="Worst slack with the hand-off SDC views against the sign-off figures")
    parser.add_argument("--grade", required=True, help="the speed grade of the SDC views and the run, 137 or 160")
    parser.add_argument("--signoff", required=True, help="the sign-off run of the build at that grade")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, the written SDC of the mode")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one session")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        spefs = dict(entry.partition("=")[::2] for entry in args.spef)
        sdcs = dict(entry.partition("=")[::2] for entry in args.sdc)
        if not spefs or not sdcs:
            raise CheckError("give the parasitics of each corner and the SDC of each mode")
        for path in [args.netlist, *spefs.values(), *sdcs.values()]:
            if not Path(path).is_file():
                raise CheckError(f"no {path}")
        reference = signoff_figures(args.signoff)
        if not reference:
            raise CheckError(f"{args.signoff}/report.json holds no slack figures")
    except CheckError as error:
        print(f"handoff_constraints: cannot run at grade {args.grade}: {error}, FAIL")
        return 1

    # SESSIONS
    Path(args.work).mkdir(parents=True, exist_ok=True)
    sessions = [(mode, corner) for mode in sdcs for corner in spefs]
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        futures = {(mode, corner): pool.submit(time_session, mode, corner, args.netlist, spefs[corner], sdcs[mode],
                                               Path(args.work) / f"{mode}_{corner}.log", args.timeout)
                   for mode, corner in sessions}
        results = {key: future.result() for key, future in futures.items()}

    # COMPARISON
    # A session or a sign-off figure that is missing leaves the check unable to judge, which
    # fails it apart from the differences.
    print(f"{'mode':6} {'corner':16} {'side':5} {'sign-off':>10} {'hand-off':>10} {'diff':>10}")
    missing = []
    misses = 0
    compared = 0
    worst = 0.0
    for mode, corner in sessions:
        slacks, problem = results[mode, corner]
        if problem:
            missing.append(f"{mode} {corner}: the session gave no figures: {problem}")
            continue
        for side in SIDES:
            expected = reference.get((mode, corner, side))
            if expected is None:
                missing.append(f"{mode} {corner}: sign-off wrote no {side} slack")
                continue
            difference = slacks[side] - expected
            compared += 1
            worst = max(worst, abs(difference))
            mark = ""
            if not abs(difference) <= TOLERANCE:
                misses += 1
                mark = "  beyond tolerance"
            print(f"{mode:6} {corner:16} {side:5} {expected:10.6f} {slacks[side]:10.6f} {difference:+10.6f}{mark}")

    # Sign-off may time a mode or corner that the hand-off has no view of.
    for mode, corner in sorted({(mode, corner) for mode, corner, _ in reference} - set(sessions)):
        missing.append(f"{mode} {corner}: timed by sign-off, not with the hand-off views")

    for problem in missing:
        print(f"missing: {problem}")
    seconds = time.monotonic() - started
    if missing:
        print(f"handoff_constraints: cannot run at grade {args.grade}: {len(missing)} figures or sessions missing, "
              "FAIL")
        return 1
    verdict = "FAIL" if misses else "PASS"
    print(f"handoff_constraints: {len(sessions)} sessions of {len(sdcs)} modes at {len(spefs)} corners of grade "
          f"{args.grade}, worst difference {worst:.6f} ns, {misses} of {compared} slacks beyond {TOLERANCE} ns, "
          f"{seconds:.0f} s, {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
