#!/usr/bin/env python3
"""Writes a copy of a DEF with the cells that drive the named nets moved, for the bad inputs
of the floorplan check: each net's driving cell (the first connection whose pin is an output
of the kit's cells: X, Y, Q or Q_N) moves by DX and DY um."""
import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--dx", type=float, default=0.0)
    parser.add_argument("--dy", type=float, default=0.0)
    parser.add_argument("nets", nargs="+")
    arguments = parser.parse_args()
    text = open(arguments.source).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    drivers = []
    for net in arguments.nets:
        escaped = re.escape(net.replace("[", "\\[").replace("]", "\\]"))
        match = re.search(rf"^\s*-\s+{escaped}\s+(.*?);", text, re.M | re.S)
        if not match:
            sys.exit(f"net {net} not in {arguments.source}")
        found = [cell for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(1).split("+", 1)[0])
                 if pin in OUTPUT_PINS and cell != "PIN"]
        if not found:
            sys.exit(f"net {net} has no driving cell in {arguments.source}")
        drivers.append(found[0])
    for cell in drivers:
        pattern = re.compile(rf"^(\s*-\s+{re.escape(cell)}\s+\S+\s+\+\s+PLACED\s+\(\s*)(-?\d+)\s+(-?\d+)", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + round(arguments.dx * units)} "
                                   f"{int(m.group(3)) + round(arguments.dy * units)}", text)
        if count != 1:
            sys.exit(f"cell {cell} is not a placed component of {arguments.source}")
        print(f"moved {cell} by ({arguments.dx:g}, {arguments.dy:g}) um")
    open(arguments.target, "w").write(text)


if __name__ == "__main__":
    main()
