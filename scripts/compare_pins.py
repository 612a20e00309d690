#!/usr/bin/env python3

import argparse
import re
import sys

PIN = re.compile(r"\s*PIN\s+(\S+)")
END = re.compile(r"\s*END\s+(\S+)")
LAYER = re.compile(r"\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
DIRECTION = re.compile(r"\s*DIRECTION\s+(\S+)\s*;")


def read_pins(path):
    """Pin name -> (direction, sorted shapes as (layer, x0, y0, x1, y1)) of the first macro."""
    pins, name, layer, direction, shapes = {}, None, None, None, []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    for line in lines:
        if name is None:
            match = PIN.match(line)
            if match:
                name, layer, direction, shapes = match.group(1), None, None, []
            continue
        end = END.match(line)
        if end and end.group(1) == name:
            if not shapes:
                sys.exit(f"{path}: pin {name} has no shape")
            pins[name] = (direction, sorted(shapes))
            name = None
            continue
        for pattern in (LAYER, DIRECTION, RECT):
            match = pattern.match(line)
            if not match:
                continue
            if pattern is LAYER:
                layer = match.group(1)
            elif pattern is DIRECTION:
                direction = match.group(1)
            else:
                if layer is None:
                    sys.exit(f"{path}: pin {name} has a shape before its layer")
                shapes.append((layer, *(round(float(value), 3) for value in match.groups())))
    if name is not None:
        sys.exit(f"{path}: pin {name} is not closed")
    if not pins:
        sys.exit(f"{path}: no pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two abstract LEF views")
    parser.add_argument("reference", help="LEF whose pins are the reference")
    parser.add_argument("candidate", help="LEF that must have the same pins")
    arguments = parser.parse_args()
    reference = read_pins(arguments.reference)
    candidate = read_pins(arguments.candidate)

    differences = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            differences.append(f"{name}: missing")
        elif name not in reference:
            differences.append(f"{name}: not in the reference")
        elif reference[name] != candidate[name]:
            differences.append(f"{name}: {reference[name]} in the reference, {candidate[name]} here")

    shapes = sum(len(shapes) for _, shapes in reference.values())
    layers = sorted({shape[0] for _, shapes in reference.values() for shape in shapes})
    if differences:
        for line in differences:
            print(f"DIFFERS {line}")
        print(f"PINS DIFFER: {len(differences)} of {len(reference)} pins")
        return 1
    print(f"PINS EQUAL: {len(reference)} pins, {shapes} shapes on {', '.join(layers)}, "
          f"same names, directions, layers and positions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
