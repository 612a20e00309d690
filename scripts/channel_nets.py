#!/usr/bin/env python3
"""Nets routed through each memory channel and gap of a routed DEF, and the tracks there."""

import argparse
import re
import sys

LAYERS = ("met2", "met3", "met4")
PITCH = {"met2": 0.46, "met3": 0.68, "met4": 0.92}
VERTICAL = {"met2", "met4"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = []
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) (sky130_sram\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.S):
        macros.append((match.group(1), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    wires = {}
    for block in nets.split(";\n"):
        name = re.match(r"\s*- (\S+)", block)
        if not name:
            continue
        segments = []
        for layer, points in re.findall(r"(?:ROUTED|NEW) (met\d)((?: \( [-\d* ]+\)(?: \S+)?)+)", block):
            coordinates, last = [], None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                coordinates.append((x, y))
                last = (x, y)
            for first, second in zip(coordinates, coordinates[1:] or coordinates):
                segments.append((layer, first, second))
        wires[name.group(1)] = segments
    return macros, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--width", type=float, default=479.78, help="memory width")
    parser.add_argument("--height", type=float, default=397.5, help="memory height")
    arguments = parser.parse_args()
    macros, wires = read_def(arguments.def_file)
    if not macros or not wires:
        sys.exit("no memories or no routed nets in the DEF")

    # Spaces between memories of one row, and each band memory's channel on its address side.
    boxes = sorted((x, y, x + arguments.width, y + arguments.height, name) for name, x, y, _ in macros)
    spaces = []
    for first in boxes:
        for second in boxes:
            if first[1] == second[1] and 0 < second[0] - first[2] < 200 and \
                    not any(first[2] <= other[0] < second[0] and other[1] == first[1] for other in boxes if other is not second):
                spaces.append((first[2], first[1], second[0], first[3]))
    middle = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
    for box in boxes:
        alone = not any(other is not box and other[1] == box[1] and
                        (0 <= other[0] - box[2] < 200 or 0 <= box[0] - other[2] < 200) for other in boxes)
        if alone:
            x_low = box[2] if box[2] < middle else box[0] - 60.26
            spaces.append((x_low, box[1], x_low + 60.26, box[3]))

    print(f"{'space, x and y (um)':44s} {'width':>6s} {'nets':>5s}  " + "  ".join(f"{l} tracks" for l in LAYERS) + "  (met3 across)")
    for x_low, y_low, x_high, y_high in sorted(spaces, key=lambda s: (-s[1], s[0])):
        crossing = set()
        for net, segments in wires.items():
            for layer, (x1, y1), (x2, y2) in segments:
                if layer in LAYERS and max(x1, x2) > x_low and min(x1, x2) < x_high and max(y1, y2) > y_low and min(y1, y2) < y_high:
                    crossing.add(net)
                    break
        width = x_high - x_low
        tracks = [int(width / PITCH[l]) if l in VERTICAL else int((y_high - y_low) / PITCH[l]) for l in LAYERS]
        print(f"{x_low:8.2f} to {x_high:8.2f}, {y_low:7.2f} to {y_high:7.2f}     {width:6.2f} {len(crossing):5d}  "
              + "  ".join(f"{t:11d}" for t in tracks))


if __name__ == "__main__":
    main()
