#!/usr/bin/env python3
"""Broken copies of a sign-off run's power, each of which scripts/power_table.py must fail."""

import argparse
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "power_table.py")


def copy_run(source, target):
    os.makedirs(os.path.join(target, "power"), exist_ok=True)
    shutil.copy(os.path.join(source, "report.json"), target)
    shutil.copy(os.path.join(source, "power", "instances.tsv"), os.path.join(target, "power"))


def edit_rows(target, change):
    path = os.path.join(target, "power", "instances.tsv")
    with open(path) as table:
        lines = table.read().split("\n")
    change(lines)
    with open(path, "w") as table:
        table.write("\n".join(lines))


def first_register(lines):
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) == 6 and fields[1].startswith("SDF"):
            return index, fields
    sys.exit("power_table_broken: the run has no scan flop to break")


def no_table(target):
    os.remove(os.path.join(target, "power", "instances.tsv"))


def no_figure(target):
    path = os.path.join(target, "report.json")
    with open(path) as report:
        data = json.load(report)
    del data["figures"]["macro_power_mw"]
    with open(path, "w") as report:
        json.dump(data, report)


def word_for_number(lines):
    index, fields = first_register(lines)
    fields[5] = "n/a"
    lines[index] = "\t".join(fields)


def short_row(lines):
    index, fields = first_register(lines)
    lines[index] = "\t".join(fields[:5])


def extra_power(lines):
    # A milliwatt more on one flop, its kinds kept consistent, so that only
    # the sum against the report can catch it
    index, fields = first_register(lines)
    fields[2] = repr(float(fields[2]) + 1e-3)
    fields[5] = repr(float(fields[5]) + 1e-3)
    lines[index] = "\t".join(fields)


CASES = [
    ("no_table", no_table, "No such file"),
    ("no_figure", no_figure, "no figure macro_power_mw"),
    ("word_for_number", lambda target: edit_rows(target, word_for_number), "is not a number"),
    ("short_row", lambda target: edit_rows(target, short_row), "5 fields where 6"),
    ("extra_power", lambda target: edit_rows(target, extra_power), "the standard cells add to"),
]


def run(folder, level, out):
    return subprocess.run([sys.executable, SCRIPT, folder, "--level", level, "--out", out],
                          capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run folder that passes")
    parser.add_argument("--level", default="iocb_port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failed = 0
    clean = os.path.join(args.out, "clean")
    copy_run(args.run, clean)
    result = run(clean, args.level, os.path.join(clean, "power.rst"))
    if result.returncode != 0:
        print(f"power_table_broken: the clean copy fails: {result.stderr.strip()}")
        failed += 1
    else:
        print("power_table_broken: clean copy passes")
    for name, breaks, message in CASES:
        target = os.path.join(args.out, name)
        copy_run(args.run, target)
        breaks(target)
        result = run(target, args.level, os.path.join(target, "power.rst"))
        caught = result.returncode != 0 and message in result.stderr
        print(f"power_table_broken: {name}: {'caught' if caught else 'MISSED'}: {result.stderr.strip()}")
        failed += not caught
    print(f"{len(CASES) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
