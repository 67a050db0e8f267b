#!/usr/bin/env python3
"""Broken copies of an abstract, each of which scripts/same_lef.py must find unequal to the original."""

import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.lef).read()

    # A pin's first shape 1 nm shorter, and the first obstruction gone
    copies = {
        "pin_moved": re.sub(r"(PIN \S+\n(?:(?!END).*\n)*?\s*RECT\s+\S+\s+\S+\s+\S+\s+)(\d+\.\d+)",
                            lambda match: match[1] + f"{float(match[2]) - 0.001:.3f}", text, count=1),
        "obstruction_dropped": re.sub(r"(OBS\n(?:.*\n)*?\s*LAYER \S+ ;\n)\s*RECT[^\n]*\n", r"\1", text, count=1),
    }
    status = 0
    for name, copy in copies.items():
        if copy == text:
            print(f"same_lef_broken: {name} left the abstract as it was")
            status = 1
            continue
        path = os.path.join(args.out, f"{name}.lef")
        with open(path, "w") as handle:
            handle.write(copy)
        result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "same_lef.py"),
                                 args.lef, path], capture_output=True, text=True)
        if result.returncode == 1 and "LEF DIFFERS" in result.stdout:
            print(f"same_lef_broken: {name} fails, as it must")
        else:
            print(f"same_lef_broken: {name} was not found")
            status = 1
    print("SAME LEF BROKEN " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
