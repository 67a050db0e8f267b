#!/usr/bin/env python3
"""Power of a signed-off level by kind, group, module and threshold, as rst tables."""

import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import top_cells  # noqa: E402

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["internal", "switching", "leakage"]
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SLVT_MOST = 28.0
PARTITION = top_cells.PARTITION

# Figures of the report are rounded to no more than this (mW).
TOLERANCE = 0.001

GROUPS = ["clock network", "clock gates", "registers", "combinational", "repair buffers"]
REPAIR = [
    (r"hold\d+$", "hold buffers"),
    (r"(rebuffer|max_length)\d+$", "rebuffers"),
    (r"load_slew\d+$", "load and slew buffers"),
    (r"(input|output)\d+$", "port buffers"),
    (r"eco_slew_buffer\d*$", "routed ECO slew buffers"),
    (r"clean_slew_buffer\d*$", "clean stage slew buffers"),
]
REGIONAL_GATES = {"u_gate.u_icg", "u_gate_ctrl.u_gate_store.u_icg", "u_gate_ctrl.u_gate_sched.u_icg"}
# Tree leaves, the read data slices' buffers and the routed ECO's clock buffers
# drive register clock pins.
LEAF_BUFFERS = r"(clkbuf_leaf|clock_store_slice_buffer|clock_eco_slew_buffer)"
COMBINATIONAL = [
    (r"spare_", "spare cells"),
    (r"(scan_|test_mode_buffer)", "scan enable and output buffers"),
    (r"remap\d+$", "logic rebuilt by repair"),
]


class Failure(Exception):
    pass


# Inputs

def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: {text!r} is not a finite number")
    return value


def read_report(folder):
    path = os.path.join(folder, "report.json")
    with open(path) as report:
        try:
            data = json.load(report)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: not JSON ({error})")
    figures = data.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    values = {}
    for name in FIGURES:
        if name not in figures:
            raise Failure(f"{path}: no figure {name}")
        if isinstance(figures[name], bool) or not isinstance(figures[name], (int, float)):
            raise Failure(f"{path}: figure {name} is {figures[name]!r}, not a number")
        values[name] = float(figures[name])

    # The power check names the run, mode and corner, and how a partition counts.
    check = data.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise Failure(f"{path}: no power check")
    run = None
    for item in check.get("items", []):
        if item.get("name") == "total":
            run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", item.get("text", ""))
    if not run:
        raise Failure(f"{path}: the power check names no run, mode and corner")
    partition_mw = {}
    for note in check.get("notes", []):
        counted = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if counted:
            partition_mw[counted.group(1)] = float(counted.group(2))
    return {"name": data.get("name", "?"), "top": data.get("top", "?"), "figures": values,
            "workload": run.group(1), "mode": run.group(2), "corner": run.group(3),
            "partition_mw": partition_mw, "path": path}


def read_table(path, columns, numeric):
    """Rows of a tab-separated table with the given header, numbers in W."""
    rows = []
    names = set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Failure(f"{path}: header is {header}, not {columns}")
        for number_of_line, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {number_of_line}"
            if len(fields) != len(columns):
                raise Failure(f"{where}: {len(fields)} fields where {len(columns)} are expected")
            if not fields[0] or not fields[1]:
                raise Failure(f"{where}: no instance or cell name")
            if fields[0] in names:
                raise Failure(f"{where}: {fields[0]} is listed twice")
            names.add(fields[0])
            row = dict(zip(columns, fields))
            for column in numeric:
                row[column] = number(row[column], f"{where}, {column}")
                if row[column] < 0:
                    raise Failure(f"{where}: {column} is negative")
            rows.append(row)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    rows = read_table(path, COLUMNS, ["internal_w", "switching_w", "leakage_w", "total_w"])
    for row in rows:
        parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        if abs(parts - row["total_w"]) > 1e-12 + 1e-6 * row["total_w"]:
            raise Failure(f"{path}: {row['instance']} totals {row['total_w']} W, "
                          f"where its kinds add to {parts} W")
    return rows


def read_leakage(path):
    """The table of scripts/leakage_ss.tcl, with its corner from the header."""
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
    corner = re.match(r"leakage_(\w+)_w$", header[-1]) if header else None
    if not corner:
        raise Failure(f"{path}: no leakage column in the header {header}")
    column = header[-1]
    rows = read_table(path, ["instance", "cell", "threshold", "area_um2", column],
                      ["area_um2", column])
    for row in rows:
        row["leakage_w"] = row.pop(column)
    return corner.group(1).upper(), rows


def read_origin(path):
    rows = read_table(path, ["instance", "cell", "class", "part"], [])
    return {row["instance"]: (row["class"], row["part"]) for row in rows}


# Classes

def group_of(name, cell):
    """Group and part of a standard cell, by master and by the flow's names."""
    if cell.startswith("ICG"):
        return "clock gates", "regional gates" if name in REGIONAL_GATES else "bank gates"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "registers", "spare flops" if name.startswith("spare_") else "synthesized registers"
    if re.match(r"(clkbuf_|clock_)", name):
        leaf = ("leaf buffers" if re.match(LEAF_BUFFERS, name)
                else "trunk, taps and tree above the leaves")
        return "clock network", leaf
    for pattern, part in REPAIR:
        if re.match(pattern, name):
            return "repair buffers", part
    for pattern, part in COMBINATIONAL:
        if re.match(pattern, name):
            return "combinational", part
    return "combinational", "synthesized logic"


def module_of(name, units, origin):
    """The unit of a synthesized cell (the origin's for anonymous logic), else the
    first one or two levels of its name."""
    if origin and name in origin and origin[name][0] in ("registers", "scan flops", "logic"):
        return origin[name][1]
    for unit in units:
        if name.startswith(unit + "."):
            return unit
    if "." in name:
        return name.split(".")[0]
    return None


# Tables

def rst_table(header, rows, align=None):
    align = align or ["<"] + [">"] * (len(header) - 1)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{str(cell):{side}{width}}" for cell, side, width in
                         zip(cells, align, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def tables(report, instances, leakage, partition, origin, level):
    figures = report["figures"]
    lines = []
    standard = [row for row in instances if STANDARD.search(row["cell"])
                and not PHYSICAL.match(row["cell"])]
    macros = [row for row in instances if not STANDARD.search(row["cell"])
              and not PHYSICAL.match(row["cell"])]
    for row in instances:
        if PHYSICAL.match(row["cell"]) and row["total_w"] != 0.0:
            raise Failure(f"{row['instance']} ({row['cell']}) is a physical cell with power")

    def total(rows, column="total_w"):
        return sum(row[column] for row in rows)

    # The level's own cells, partitions and SRAMs
    own = total(standard)
    own_report = figures["power_mw"] - figures["macro_power_mw"]
    if abs(own * 1e3 - own_report) > TOLERANCE:
        raise Failure(f"the standard cells add to {own * 1e3:.4f} mW, where power_mw less "
                      f"macro_power_mw is {own_report:.4f} mW")
    by_macro = collections.defaultdict(list)
    for row in macros:
        by_macro[row["cell"]].append(row)
    split = [["own standard cells", f"{len(standard):,}", f"{own * 1e3:.3f}", "instances.tsv"]]
    macro_mw = 0.0
    for cell, rows in sorted(by_macro.items()):
        if cell == PARTITION:
            if partition:
                each = partition["figures"]["power_mw"]
                if cell in report["partition_mw"] and abs(report["partition_mw"][cell] - each) > 0.0005:
                    raise Failure(f"sign-off counts each {cell} as {report['partition_mw'][cell]} mW, "
                                  f"its own run has {each:.4f} mW")
                source = f"{len(rows)} x power_mw of {partition['path']}"
            elif cell in report["partition_mw"]:
                each = report["partition_mw"][cell]
                source = f"{len(rows)} x the figure in sign-off's note"
            else:
                raise Failure(f"{cell} has no power of its own run in {report['path']}")
            split.append([f"partitions ({cell})", f"{len(rows)}", f"{len(rows) * each:.3f}", source])
            macro_mw += len(rows) * each
        else:
            liberty = total(rows) * 1e3
            split.append([f"SRAMs ({cell}), Liberty", f"{len(rows)}", f"{liberty:.3f}", "instances.tsv"])
            macro_mw += liberty
    stated = figures["macro_power_mw"] - macro_mw
    if stated < -TOLERANCE:
        raise Failure(f"the macros add to {macro_mw:.4f} mW, over macro_power_mw "
                      f"({figures['macro_power_mw']:.4f} mW)")
    if macros:
        if stated > TOLERANCE:
            split.append(["SRAMs, stated beyond Liberty", "", f"{stated:.3f}",
                          "macro_power_mw less the rows above"])
        split.append(["total", "", f"{figures['power_mw']:.3f}", "power_mw"])
        lines += rst_table(["part", "instances", "power (mW)", "source"], split,
                           ["<", ">", ">", "<"])
        lines += ["", f"The level's own cells take {own_report:.3f} mW (power_mw less macro_power_mw), "
                  f"and its instances add to {own * 1e3:.3f} mW.", ""]

    # Kinds
    sram_rows = [row for row in macros if row["cell"] != PARTITION]
    kind_rows = []
    for kind in KINDS:
        column = f"{kind}_w"
        reported = figures[f"{kind}_power_mw"]
        counted = total(standard, column) + total(sram_rows, column)
        if abs(counted * 1e3 - reported) > TOLERANCE:
            raise Failure(f"{kind} power adds to {counted * 1e3:.4f} mW, where the report has "
                          f"{reported:.4f} mW")
        row = [kind, mw(total(standard, column))]
        if sram_rows:
            row.append(mw(total(sram_rows, column)))
        row += [f"{reported:.3f}", share(total(standard, column), own)]
        kind_rows.append(row)
    header = ["kind", "own cells (mW)"] + (["SRAMs (mW)"] if sram_rows else []) + \
        ["sign-off (mW)", "share of own"]
    lines += rst_table(header, kind_rows)
    if sram_rows:
        lines += ["", "Sign-off's kinds take in the SRAMs' Liberty power but not the partitions' "
                  "power or the SRAMs' stated power."]
    lines.append("")

    # Groups
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for row in standard:
        group, part = group_of(row["instance"], row["cell"])
        groups[group][part].append(row)
    group_rows = []
    for group in GROUPS:
        parts = groups.get(group, {})
        rows = [row for part_rows in parts.values() for row in part_rows]
        group_rows.append([group, f"{len(rows):,}"] + [mw(total(rows, f"{kind}_w")) for kind in KINDS]
                          + [mw(total(rows)), share(total(rows), own)])
        if len(parts) > 1 or group in ("repair buffers", "combinational"):
            for part, part_rows in sorted(parts.items(), key=lambda item: -total(item[1])):
                group_rows.append([f"  {part}", f"{len(part_rows):,}"]
                                  + [mw(total(part_rows, f"{kind}_w")) for kind in KINDS]
                                  + [mw(total(part_rows)), share(total(part_rows), own)])
    group_rows.append(["own cells", f"{len(standard):,}"]
                      + [mw(total(standard, f"{kind}_w")) for kind in KINDS] + [mw(own), "100%"])
    lines += rst_table(["group", "cells", "internal", "switching", "leakage", "total (mW)", "share"],
                       group_rows)

    def group_sum(*names):
        return sum(total(rows) for name in names for rows in groups.get(name, {}).values()) * 1e3
    checks = [("clock network and clock gates", group_sum("clock network", "clock gates"),
               "clock_power_mw"),
              ("registers", group_sum("registers"), "sequential_power_mw"),
              ("combinational and repair buffers", group_sum("combinational", "repair buffers"),
               "combinational_power_mw")]
    for label, counted, figure in checks:
        if abs(counted - figures[figure]) > TOLERANCE:
            raise Failure(f"{label} add to {counted:.4f} mW, where sign-off's {figure} is "
                          f"{figures[figure]:.4f} mW")
    lines += ["", "The groups add up to sign-off's own: " + ", ".join(
        f"{label} to {figure} ({figures[figure]:.3f} mW)" for label, counted, figure in checks)
        + ", within 1 uW.", ""]

    # Modules
    units = top_cells.LEVELS[level]["units"]
    modules = collections.defaultdict(list)
    for row in standard:
        module = module_of(row["instance"], units, origin)
        if module is None:
            group, part = group_of(row["instance"], row["cell"])
            if part in ("synthesized registers", "regional gates"):
                module = "registers of the level itself"
            elif part == "synthesized logic":
                module = "unnamed synthesized logic"
            else:
                module = f"flow: {part}"
        modules[module].append(row)
    module_rows = [[f"``{name}``" if name.startswith("u_") else name, f"{len(rows):,}",
                    mw(total(rows, "internal_w")), mw(total(rows, "switching_w")),
                    mw(total(rows, "leakage_w")), mw(total(rows)), share(total(rows), own)]
                   for name, rows in sorted(modules.items(), key=lambda item: -total(item[1]))]
    lines += rst_table(["module", "cells", "internal", "switching", "leakage", "total (mW)", "share"],
                       module_rows)
    if origin:
        lines += ["", "Anonymous logic goes with the unit that scripts/top_cells.py gives it, "
                  "others being registers and logic of no unit."]
    lines.append("")

    # Thresholds
    if leakage:
        corner, leakage_rows = leakage
        typical = {row["instance"]: row["leakage_w"] for row in standard}
        mix = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        macro_leakage = 0.0
        for row in leakage_rows:
            suffix = STANDARD.search(row["cell"])
            if not suffix:
                macro_leakage += row["leakage_w"]
                continue
            if row["instance"] not in typical:
                raise Failure(f"{row['instance']} is in the leakage table but not in instances.tsv")
            entry = mix[THRESHOLDS[suffix.group(1)]]
            entry[0] += 1
            entry[1] += row["area_um2"]
            entry[2] += typical.pop(row["instance"])
            entry[3] += row["leakage_w"]
        if typical:
            raise Failure(f"{len(typical)} standard cells of instances.tsv are not in the leakage "
                          f"table, for example {sorted(typical)[0]}")
        lines += threshold_table(mix, report["corner"], corner)
        cells = sum(entry[0] for entry in mix.values())
        slvt = 100.0 * mix["SLVT"][0] / cells
        lines += ["", f"SLVT cells: {slvt:.2f}% of {cells:,} (limit {SLVT_MOST:.0f}%), "
                  f"{'met' if slvt <= SLVT_MOST else 'MISSED'}."]
        if partition and partition.get("leakage"):
            lines += both_levels(mix, by_macro, partition, corner, macro_leakage)
        lines.append("")
    return lines


def threshold_table(mix, typical_corner, corner):
    cells = sum(entry[0] for entry in mix.values())
    area = sum(entry[1] for entry in mix.values())
    typical = sum(entry[2] for entry in mix.values())
    slow = sum(entry[3] for entry in mix.values())
    rows = []
    for name in THRESHOLDS.values():
        count, vt_area, vt_typical, vt_slow = mix.get(name, [0, 0.0, 0.0, 0.0])
        rows.append([name, f"{count:,}", share(count, cells), f"{vt_area:,.1f}", share(vt_area, area),
                     mw(vt_typical), mw(vt_slow), share(vt_slow, slow)])
    rows.append(["all", f"{cells:,}", "100%", f"{area:,.1f}", "100%", mw(typical), mw(slow), "100%"])
    return rst_table(["threshold", "cells", "share", "area (um2)", "share",
                      f"leakage {typical_corner} (mW)", f"leakage {corner} (mW)", "share"], rows)


def both_levels(mix, by_macro, partition, corner, macro_leakage):
    """The top's own cells with every partition's, and the leakage of the whole."""
    count = len(by_macro.get(PARTITION, []))
    inner_corner, inner_rows = partition["leakage"]
    if inner_corner != corner:
        raise Failure(f"the partition's leakage is at {inner_corner}, the level's at {corner}")
    inner = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in inner_rows:
        suffix = STANDARD.search(row["cell"])
        if suffix:
            entry = inner[THRESHOLDS[suffix.group(1)]]
            entry[0] += 1
            entry[1] += row["area_um2"]
            entry[2] += row["leakage_w"]
    rows = []
    cells = sum(mix[name][0] + count * inner[name][0] for name in THRESHOLDS.values())
    for name in THRESHOLDS.values():
        vt_cells = mix[name][0] + count * inner[name][0]
        rows.append([name, f"{vt_cells:,}", share(vt_cells, cells),
                     f"{mix[name][1] + count * inner[name][1]:,.1f}",
                     mw(mix[name][3] + count * inner[name][2])])
    own = sum(mix[name][3] for name in THRESHOLDS.values())
    partitions = count * sum(entry[2] for entry in inner.values())
    rows.append(["all", f"{cells:,}", "100%",
                 f"{sum(mix[n][1] + count * inner[n][1] for n in THRESHOLDS.values()):,.1f}",
                 mw(own + partitions)])
    slvt = 100.0 * (mix["SLVT"][0] + count * inner["SLVT"][0]) / cells
    return (["", f"Both levels, the top's own cells and {count} partitions:", ""]
            + rst_table(["threshold", "cells", "share", "area (um2)", f"leakage {corner} (mW)"], rows)
            + ["", f"SLVT cells over both levels: {slvt:.2f}% (limit {SLVT_MOST:.0f}%). Leakage at "
               f"{corner}: {mw(own)} mW own cells, {mw(partitions)} mW partitions, {mw(macro_leakage)} "
               f"mW SRAMs (their typical view), {mw(own + partitions + macro_leakage)} mW in all."])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder (report.json, power/instances.tsv)")
    parser.add_argument("--level", choices=sorted(top_cells.LEVELS), default="iocb")
    parser.add_argument("--leakage", help="the level's table from scripts/leakage_ss.tcl")
    parser.add_argument("--origin", help="the level's table from scripts/top_cells.py --instances-out")
    parser.add_argument("--partition-run", help="the partition's sign-off run folder, at the top")
    parser.add_argument("--partition-leakage", help="the partition's table from scripts/leakage_ss.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        report = read_report(args.run)
        instances = read_instances(args.run)
        leakage = read_leakage(args.leakage) if args.leakage else None
        origin = read_origin(args.origin) if args.origin else None
        partition = None
        if args.partition_run:
            partition = read_report(args.partition_run)
            if args.partition_leakage:
                partition["leakage"] = read_leakage(args.partition_leakage)
        elif args.partition_leakage:
            raise Failure("--partition-leakage needs --partition-run")
        lines = tables(report, instances, leakage, partition, origin, args.level)
    except (Failure, OSError) as error:
        print(f"power_table: FAIL: {error}", file=sys.stderr)
        return 1

    sources = [args.run]
    sources += [path for path in (args.leakage, args.origin, args.partition_run, args.partition_leakage)
                if path]
    header = [f".. Generated by scripts/power_table.py from {', '.join(sources)}. Do not edit.", "",
              f"Power of {report['name']} (top {report['top']}) on the run {report['workload']}, mode "
              f"{report['mode']}, at the {report['corner']} corner, from {report['path']}.", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(header + lines))
    print("\n".join(header + lines))
    print(f"power_table: {report['name']} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
