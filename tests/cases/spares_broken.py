#!/usr/bin/env python3
"""Broken copies of a level's spare groups, each of which scripts/check_spares.py must fail."""

import argparse
import math
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))
import check_spares  # noqa: E402


def fail(message):
    sys.exit("spares_broken: " + message)


def drop_group(def_text, report_text, group):
    lines = def_text.split("\n")
    kept, section, skipping = [], None, False
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        if section == "COMPONENTS" and words[:1] == ["-"]:
            skipping = words[1].startswith(group + "_")
        if not skipping:
            kept.append(line)
        if skipping and line.rstrip().endswith(";"):
            skipping = False
    report = "\n".join(line for line in report_text.split("\n") if not line.startswith(group + " "))
    return "\n".join(kept), report


def tie_output(def_text, group, inverter):
    match = re.search(r"^\s*- %s_low\b" % re.escape(group), def_text, re.M)
    if match is None:
        fail("no tie net %s_low in the DEF" % group)
    return def_text[:match.end()] + " ( %s Y )" % inverter + def_text[match.end():]


def worst_group(options):
    """The group whose loss leaves a region cell farthest from every other group."""
    sizes = check_spares.read_lef_sizes(options.lef)
    units, components, nets = check_spares.read_def(options.def_file)
    groups, cells = check_spares.read_report(options.report)
    centres = {}
    for group in groups:
        points = [components[name][1] for name in components if name.startswith(group + "_")]
        centres[group] = (sum(p[0] for p in points) / len(points) / units,
                          sum(p[1] for p in points) / len(points) / units)
    points = [(components[name][1][0] / units, components[name][1][1] / units) for name in cells if name in components]
    best, best_distance = None, 0.0
    for group in sorted(groups):
        others = [centre for other, centre in centres.items() if other != group]
        near = [p for p in points if math.hypot(p[0] - centres[group][0], p[1] - centres[group][1]) < 3 * options.limit]
        distance = max((min(math.hypot(x - gx, y - gy) for gx, gy in others) for x, y in near), default=0.0)
        if distance > best_distance:
            best, best_distance = group, distance
    return best, best_distance, sizes


def run(arguments):
    result = subprocess.run([sys.executable, os.path.join(HERE, "..", "..", "scripts", "check_spares.py")] + arguments,
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--group-size", required=True)
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--level", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    with open(options.def_file) as handle:
        def_text = handle.read()
    with open(options.report) as handle:
        report_text = handle.read()

    group, distance, sizes = worst_group(options)
    if group is None or distance <= options.limit:
        fail("no single group leaves a cell beyond %.1f um (best %.1f um)" % (options.limit, distance))
    inverter = sorted(name for name in re.findall(r"^\s*- (spare_\S+_invx1)\b", def_text, re.M))[0]
    tied_group = inverter.rsplit("_", 2)[0]

    broken_def, broken_report = drop_group(def_text, report_text, group)
    cases = [
        ("group %s left out" % group, broken_def, broken_report, "from the nearest group"),
        ("%s drives its tie net" % inverter, tie_output(def_text, tied_group, inverter), report_text,
         "drives a net from Y"),
    ]
    common = ["--lef"] + options.lef + ["--group-size", options.group_size, "--limit", str(options.limit),
                                         "--level", options.level]
    failed = False
    for number, (label, text, report, expected) in enumerate(cases):
        def_path = os.path.join(options.out, "case%d.def" % number)
        report_path = os.path.join(options.out, "case%d.txt" % number)
        with open(def_path, "w") as handle:
            handle.write(text)
        with open(report_path, "w") as handle:
            handle.write(report)
        status, output = run(["--def", def_path, "--report", report_path] + common)
        if status != 0 and expected in output:
            print("spares_broken: %s: fails, as it must" % label)
        else:
            print("spares_broken: %s: the check did not fail for it\n%s" % (label, output))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
