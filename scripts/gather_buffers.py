#!/usr/bin/env python3
"""The top's line store repair buffers by what drives them: the read data OR of
rows 0 to 3, of rows 4 to 7, of both halves, a register, or other logic."""
import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
BUFFER = re.compile(r"(load_slew|rebuffer|max_length|eco_slew_buffer|hold)\d+$")
ROW_BIT = re.compile(r"u_line_store\.row_data_q\\\[(\d+)\\\]")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"gather buffers: {error}")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    nets_start = text.find("\nNETS ")
    nets_end = text.find("\nEND NETS", nets_start)
    if min(start, end, nets_start, nets_end) < 0:
        sys.exit(f"gather buffers: {path} lacks its COMPONENTS or NETS section")
    cells = dict(re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M))
    driver = {}
    inputs = collections.defaultdict(list)
    for block in text[nets_start:nets_end].split(";"):
        head = block.split("+", 1)[0]
        name = re.search(r"-\s+(\S+)", head)
        if not name:
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if pin in OUTPUT_PINS:
                driver[name.group(1)] = inst
            else:
                inputs[inst].append(name.group(1))
    return cells, driver, inputs


def read_table(path, key, value):
    try:
        with open(path) as table:
            return {row["instance"]: row[value] for row in csv.DictReader(table, delimiter="\t")
                    if row.get(key) is not None}
    except (OSError, KeyError) as error:
        sys.exit(f"gather buffers: {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="layout", required=True, help="the routed top's DEF")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv of that layout")
    parser.add_argument("--origin", required=True, help="scripts/top_cells.py --instances-out of it")
    args = parser.parse_args()

    cells, driver, inputs = read_def(args.layout)
    power = read_table(args.power, "instance", "total_w")
    origin = read_table(args.origin, "instance", "part")

    # First logic cell behind a chain of buffers
    def source(net):
        for _ in range(40):
            inst = driver.get(net)
            if inst is None or not BUFFER.match(inst):
                return inst
            if not inputs[inst]:
                return None
            net = inputs[inst][0]
        return None

    # Rows of row_data_q that reach a logic cell within three levels
    def rows(inst, depth=0):
        found = set()
        for net in inputs.get(inst, []):
            cell = source(net)
            if cell is None:
                continue
            bit = ROW_BIT.match(cell)
            if bit:
                found.add(int(bit.group(1)) // 256)
            elif depth < 3 and "_q" not in cell and "$_" not in cell:
                found |= rows(cell, depth + 1)
        return found

    classes = collections.defaultdict(lambda: [0, 0.0])
    for inst in cells:
        name = inst.replace("\\", "")
        if not re.match(r"(load_slew|rebuffer)\d+$", name) or not origin.get(name, "").endswith("u_line_store"):
            continue
        if name not in power:
            sys.exit(f"gather buffers: {name} has no row in {args.power}")
        cell = source(inputs[inst][0]) if inputs[inst] else None
        reached = rows(cell) if cell and "_q" not in cell else set()
        if ROW_BIT.match(cell or ""):
            label = "a row register itself"
        elif reached and max(reached) < 4:
            label = "the OR of rows 0 to 3 alone"
        elif reached and min(reached) >= 4:
            label = "the OR of rows 4 to 7 alone"
        elif reached:
            label = "the OR of both halves"
        else:
            label = "other logic and registers"
        classes[label][0] += 1
        classes[label][1] += float(power[name])
    if not classes:
        sys.exit("gather buffers: no line store buffer found")

    width = max(len(label) for label in classes) + 2
    for label, (count, watts) in sorted(classes.items(), key=lambda item: -item[1][1]):
        print(f"{label:<{width}} {count:6,} {watts * 1e3:8.3f} mW")
    print(f"{'all':<{width}} {sum(c for c, w in classes.values()):6,} "
          f"{sum(w for c, w in classes.values()) * 1e3:8.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
