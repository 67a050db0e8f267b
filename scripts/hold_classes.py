#!/usr/bin/env python3
"""Hold buffers of a routed level by stage, endpoint and path kind."""
import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)", re.M)
PIN = re.compile(r"\( (\S+) (\S+) \)")


def section(text, name, path):
    start = text.find("\n%s " % name)
    end = text.find("\nEND %s" % name, start)
    if start < 0 or end < 0:
        sys.exit("hold classes: %s has no %s section" % (path, name))
    return text[start:end]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("hold classes: %s" % error)
    cells = dict(COMPONENT.findall(section(text, "COMPONENTS", path)))
    nets = []
    for block in section(text, "NETS", path).split(";")[1:]:
        # Connections come before the first '+', the wiring after it.
        pins = PIN.findall(block.split("+", 1)[0])
        if pins:
            nets.append(pins)
    return cells, nets


def endpoint_class(inst, pin, cells, partition):
    if inst == "PIN":
        return "output port"
    name = inst.replace("\\", "")
    cell = cells.get(inst, "")
    if cell == partition:
        return "partition input %s" % re.sub(r"\[.*", "", pin).split("_")[0] + "_*"
    if cell.startswith("fakeram"):
        return "SRAM input"
    if not re.match(r"(SDF|DFF|ICG)", cell):
        return "logic or buffer, not traced further"
    module = ".".join(name.split(".")[:-1]) or "top"
    module = re.sub(r"\.g_\w+\[\d+\]", "", module)
    kind = "scan input (shift)" if pin == "SI" else "data input (func)"
    return "%s, %s" % (module, kind)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="stage DEFs in flow order, the final one last")
    parser.add_argument("--partition", default="iocb_port")
    parser.add_argument("--out", help="rst table to write")
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        if "=" not in item:
            sys.exit("hold classes: --stage wants NAME=DEF, not %s" % item)
        name, path = item.split("=", 1)
        stages.append((name, path))

    first_seen = {}
    for name, path in stages:
        cells, _ = read_def(path)
        for inst in cells:
            if inst.startswith("hold") and inst not in first_seen:
                first_seen[inst] = name
    cells, nets = read_def(stages[-1][1])
    holds = {inst for inst in cells if inst.startswith("hold")}
    if not holds:
        sys.exit("hold classes: %s has no hold buffers" % stages[-1][1])

    loads = {}
    for pins in nets:
        drivers = [inst for inst, pin in pins if inst in holds and pin == "Y"]
        for driver in drivers:
            loads[driver] = [(inst, pin) for inst, pin in pins if inst != driver]

    def ends(inst, depth=0):
        if depth > 200:
            sys.exit("hold classes: a loop of hold buffers at %s" % inst)
        result = []
        for load, pin in loads.get(inst, []):
            if load in holds and pin == "A":
                result.extend(ends(load, depth + 1))
            else:
                result.append((load, pin))
        return result

    table = collections.Counter()
    for inst in holds:
        found = ends(inst)
        if not found:
            sys.exit("hold classes: hold buffer %s drives nothing" % inst)
        classes = sorted({endpoint_class(load, pin, cells, args.partition) for load, pin in found})
        table[(first_seen.get(inst, "?"), " / ".join(classes))] += 1

    rows = sorted(table.items(), key=lambda item: (-item[1], item[0]))
    width = max(len(key[1]) for key, _ in rows)
    stage_width = max(len(key[0]) for key, _ in rows)
    line = "%s  %s  %s" % ("=" * stage_width, "=" * width, "=" * 6)
    text = [line, "%-*s  %-*s  %6s" % (stage_width, "stage", width, "endpoint", "count"), line]
    for (stage, endpoint), count in rows:
        text.append("%-*s  %-*s  %6s" % (stage_width, stage, width, endpoint, "{:,}".format(count)))
    text.append(line)
    text.append("%-*s  %-*s  %6s" % (stage_width, "all", width, "", "{:,}".format(len(holds))))
    text.append(line)
    output = "\n".join(text) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)
    sys.stdout.write(output)


if __name__ == "__main__":
    main()
