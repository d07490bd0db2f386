#!/usr/bin/env python3
"""Compares the registers of an ECO's routed DEF with those of the new synthesized netlist.

    check_registers.py NEW_NETLIST BASE_DEF ECO_DEF

Registers are flip-flop instances, matched by name. The layout's lockup latches come from
scan stitching and are left out. The check passes when the ECO's layout holds exactly the new
netlist's registers, and prints those that the ECO removed from the base.
"""
import re
import sys

FLOP = re.compile(r"^sg13g2_(s?dfr\w*|dfrbp\w*|sdf\w*)$")


def netlist_registers(path):
    registers = set()
    with open(path) as f:
        for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", f.read(), re.M):
            if FLOP.match(match.group(1)):
                registers.add(match.group(2).lstrip("\\").replace("\\", ""))
    return registers


def def_registers(path):
    registers = set()
    with open(path) as f:
        text = f.read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        if FLOP.match(match.group(2)):
            registers.add(match.group(1).replace("\\", ""))
    return registers


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    new, base, eco = netlist_registers(sys.argv[1]), def_registers(sys.argv[2]), def_registers(sys.argv[3])
    if not new or not base or not eco:
        print("registers: a file holds no register: FAIL")
        return 1
    for name in sorted(base - eco):
        print(f"registers: removed by the ECO {name}")
    missing, extra = sorted(new - eco), sorted(eco - new)
    for name in missing:
        print(f"registers: in the new netlist, not in the layout {name}")
    for name in extra:
        print(f"registers: in the layout, not in the new netlist {name}")
    verdict = "PASS" if not missing and not extra else "FAIL"
    print(f"registers: {len(new)} in the new netlist, {len(eco)} in the ECO layout, {len(base)} in the base: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
