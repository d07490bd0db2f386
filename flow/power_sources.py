#!/usr/bin/env python3
"""Print the sign-off supply sources of a routed DEF: where each finger of a supply pad's stub lands on its pin."""
import re
import sys

# net: pad cell, layer of the landing, depth into the pad from its core-side edge (um)
LANDING = {
    "VDD": ("sg13g2_IOPadVdd", "TopMetal2", 26.75),
    "VSS": ("sg13g2_IOPadVss", "TopMetal1", 6.5),
    "AVDD": ("sg13g2_IOPadAnalog", "Metal3", 0.14),
    "AVSS": ("sg13g2_IOPadAnalog", "Metal3", 0.14),
}
PAD_HEIGHT = 180.0
PAD_WIDTH = 80.0
MIN_LANDING = 3.0


def main():
    text = open(sys.argv[1]).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = int(re.search(r"DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \)", text).group(1)) / dbu

    pads = {}
    for name, cell, x, y, orient in re.findall(
            r"- (u_pad_\S+) (sg13g2_IOPad\w+) \+ FIXED \( (\d+) (\d+) \) (\S+)", text):
        pads[name] = (cell, int(x) / dbu, int(y) / dbu, orient)

    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    nets = {}
    for block in re.split(r"\n    - ", special)[1:]:
        net = block.split()[0]
        segments = []
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(\w+) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            segments.append((layer, int(width) / dbu, int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu))
        nets[net] = segments

    lines = []
    for net, (cell, layer, depth) in LANDING.items():
        points = []
        for name, (pad_cell, x, y, orient) in sorted(pads.items(), key=lambda item: (-item[1][2], item[1][1])):
            if pad_cell != cell or (cell == "sg13g2_IOPadAnalog" and name != f"u_pad_{net.lower()}"):
                continue
            # edge, pad box and the point at the landing depth along the edge's normal
            if abs(y - 140.0) < 0.5:
                edge, inner = "south", 320.0
            elif abs(y - (die - 320.0)) < 0.5:
                edge, inner = "north", die - 320.0
            elif abs(x - 140.0) < 0.5:
                edge, inner = "west", 320.0
            else:
                edge, inner = "east", die - 320.0
            if edge in ("north", "south"):
                span = (x, x + PAD_WIDTH)
                across = inner + depth if edge == "north" else inner - depth
            else:
                span = (y, y + PAD_WIDTH)
                across = inner + depth if edge == "east" else inner - depth
            landings = set()
            for seg_layer, width, x0, y0, x1, y1 in nets.get(net, []):
                if seg_layer != layer:
                    continue
                if y0 == y1:
                    box = (min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2)
                elif x0 == x1:
                    box = (x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1))
                else:
                    continue
                if edge in ("north", "south"):
                    low, high, across_low, across_high = box[0], box[2], box[1], box[3]
                else:
                    low, high, across_low, across_high = box[1], box[3], box[0], box[2]
                low, high = max(low, span[0]), min(high, span[1])
                if high - low < MIN_LANDING or not across_low < across < across_high:
                    continue
                landings.add(round((low + high) / 2, 2))
            if not landings:
                sys.exit(f"power_sources: no {net} shape on {layer} lands in {name}")
            # one source for each finger of the stub
            for middle in sorted(landings):
                point = (middle, across) if edge in ("north", "south") else (across, middle)
                points.append(f'["{layer}", {point[0]:.2f}, {point[1]:.2f}]')
        if not points:
            sys.exit(f"power_sources: no pad for {net}")
        lines.append(f"sources.{net} = [{', '.join(points)}]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
