#!/usr/bin/env python3
"""Write a corner's SPEF from a nominal one: capacitance scaled, named nets emptied."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--empty", default="", help="comma-separated names of nets that keep no wire")
parser.add_argument("nominal")
parser.add_argument("out")
arguments = parser.parse_args()

# An emptied net keeps its section, with no capacitance and a negligible resistance, so that a
# session that already holds parasitics for it takes the pins' load alone, as a missing net gives.
empty = set(filter(None, arguments.empty.split(",")))
names = {}
section = None
emptying = False
with open(arguments.nominal) as source, open(arguments.out, "w") as target:
    for line in source:
        match = re.match(r"(\*\d+) (\S+)$", line.strip())
        if match and section is None:
            names[match.group(1)] = match.group(2).replace("\\", "")
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            line = f"*C_UNIT {float(value) * arguments.scale:g} {unit}\n"
        if line.startswith("*D_NET"):
            net = line.split()[1]
            emptying = names.get(net, net).replace("\\", "") in empty
            section = "head"
            if emptying:
                line = f"*D_NET {net} 0\n"
        elif line.startswith(("*CONN", "*CAP", "*RES")):
            section = line.strip()
        elif line.startswith("*END"):
            emptying = False
            section = "between"
        elif emptying and section in ("*CAP", "*RES") and line.strip():
            fields = line.split()
            fields[-1] = "0" if section == "*CAP" else "0.001"
            line = " ".join(fields) + "\n"
        target.write(line)
