#!/usr/bin/env python3
"""Write a corner's SPEF from a nominal one: scaled capacitance, named nets dropped."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--drop", default="", help="comma-separated net names")
parser.add_argument("nominal")
parser.add_argument("out")
arguments = parser.parse_args()

drop = set(filter(None, arguments.drop.split(",")))
names = {}
skipping = False
with open(arguments.nominal) as source, open(arguments.out, "w") as target:
    for line in source:
        match = re.match(r"(\*\d+) (\S+)$", line.strip())
        if match and not skipping:
            names[match.group(1)] = match.group(2).replace("\\", "")
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            line = f"*C_UNIT {float(value) * arguments.scale:g} {unit}\n"
        if line.startswith("*D_NET"):
            net = line.split()[1]
            skipping = names.get(net, net).replace("\\", "") in drop
        if not skipping:
            target.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
