#!/usr/bin/env python3
"""Two abstracts of one block, equal but for comment lines and the order of their pins and shapes."""

import argparse
import re
import sys
from collections import defaultdict


def read(path):
    """(lines outside pins and obstructions, {pin: its lines}, {layer: its obstruction shapes})."""
    outside, pins, obstructions = [], defaultdict(list), defaultdict(list)
    pin, in_obstruction, layer = None, False, None
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"PIN (\S+)$", text)
        if match and pin is None and not in_obstruction:
            pin = match[1]
            continue
        if pin is not None:
            if text == f"END {pin}":
                pin = None
            else:
                pins[pin].append(text)
            continue
        if text == "OBS":
            in_obstruction = True
            continue
        if in_obstruction:
            if text == "END":
                in_obstruction = False
            elif text.startswith("LAYER"):
                layer = text
            else:
                obstructions[layer].append(text)
            continue
        outside.append(text)
    for name in pins:
        pins[name].sort()
    for name in obstructions:
        obstructions[name].sort()
    return outside, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first, second = read(args.first), read(args.second)
    faults = []
    if first[0] != second[0]:
        faults.append("the lines outside pins and obstructions differ")
    for name in sorted(first[1].keys() | second[1].keys()):
        if first[1].get(name) != second[1].get(name):
            faults.append(f"pin {name} differs")
    for layer in sorted(first[2].keys() | second[2].keys(), key=str):
        if first[2].get(layer) != second[2].get(layer):
            faults.append(f"obstructions on {layer} differ")
    if not first[1]:
        faults.append(f"{args.first} has no pin")
    for fault in faults[:20]:
        print("  " + fault)
    shapes = sum(len(lines) for lines in first[1].values()) + sum(len(lines) for lines in first[2].values())
    print(f"LEF {'EQUAL' if not faults else 'DIFFERS'}: {args.second} against {args.first}, "
          f"{len(first[1])} pins, {shapes} lines of pins and obstructions")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
