#!/usr/bin/env python3
"""Spare cell groups of a placed level against the regions that they serve."""

import argparse
import math
import re
import sys
from collections import defaultdict

PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2 and words[-1] == ";":
                section = words[0]
                statement = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    fields = text.split()
                    if fields[0] != "-":
                        raise ValueError("unparsed %s statement: %s" % (section, text[:80]))
                    if section == "COMPONENTS":
                        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                        components[fields[1]] = (fields[2], place and (int(place.group(2)), int(place.group(3))))
                    else:
                        head = text.split("+")[0]
                        nets[fields[1]] = PAIR.findall(head)
    if units is None:
        raise ValueError("no UNITS in " + path)
    return units, components, nets


def read_report(path):
    groups, cells = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "cell":
                cells[words[1]] = words[2]
            elif len(words) == 4 and words[0].startswith("spare_"):
                groups[words[0]] = words[1]
            else:
                raise ValueError("%s:%d: unparsed line" % (path, number))
    if not groups or not cells:
        raise ValueError("%s lists no groups or no region cells" % path)
    return groups, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="spares.txt of the level's placement")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--group-size", type=int, required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="um from a region cell to a group")
    parser.add_argument("--level", required=True)
    options = parser.parse_args()

    sizes = read_lef_sizes(options.lef)
    units, components, nets = read_def(options.def_file)
    groups, region_cells = read_report(options.report)
    faults = []

    def centre(name):
        master, place = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return place[0] / units + width / 2, place[1] / units + height / 2

    # Groups: every cell present, inputs tied low, outputs free
    members = defaultdict(list)
    for name in components:
        if name.startswith("spare_"):
            group = name.rsplit("_", 2)[0]
            members[group].append(name)
    pins_on = defaultdict(list)
    for net, pairs in nets.items():
        for instance, pin in pairs:
            if instance.startswith("spare_"):
                pins_on[instance].append((pin, net, len(pairs)))
    area = 0.0
    where = {}
    for group, region in sorted(groups.items()):
        cells = members.get(group, [])
        if len(cells) != options.group_size:
            faults.append("%s has %d cells, not %d" % (group, len(cells), options.group_size))
            continue
        points = []
        for name in cells:
            master, place = components[name]
            if place is None:
                faults.append("%s is not placed" % name)
                continue
            if master not in sizes:
                faults.append("%s: no LEF size for %s" % (name, master))
                continue
            area += sizes[master][0] * sizes[master][1]
            points.append(centre(name))
            for pin, net, count in pins_on.get(name, []):
                if pin == "CLK":
                    continue
                if master.startswith("TIE") or net == group + "_low":
                    continue
                faults.append("%s pin %s is on %s, not on its group's tie net" % (name, pin, net))
            outputs = [pin for pin, net, count in pins_on.get(name, []) if pin in ("Y", "QN", "Q")]
            if outputs:
                faults.append("%s drives a net from %s" % (name, outputs[0]))
            if master.startswith("DFF") and "CLK" not in [pin for pin, net, count in pins_on.get(name, [])]:
                faults.append("%s has no clock" % name)
        if points:
            where[group] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    for group in sorted(set(members) - set(groups)):
        faults.append("%s is in the layout but not in the report" % group)

    # Distance from each region cell to the nearest group
    worst = defaultdict(lambda: (0.0, ""))
    counted = defaultdict(int)
    missing = 0
    centres = list(where.values())
    for name, region in region_cells.items():
        if name not in components:
            missing += 1
            continue
        x, y = centre(name)
        distance = min(math.hypot(x - gx, y - gy) for gx, gy in centres) if centres else math.inf
        counted[region] += 1
        if distance > worst[region][0]:
            worst[region] = (distance, name)
    # Repair after placement takes out some of its own buffers, but a name
    # that the layout spells otherwise would lose most cells.
    if missing > len(region_cells) // 4:
        faults.append("%d of %d region cells are not in the layout" % (missing, len(region_cells)))

    print("spares %s: %d groups of %d cells, %d cells, %.1f um2" % (
        options.level, len(groups), options.group_size, len(groups) * options.group_size, area))
    for region in sorted(set(groups.values())):
        count = sum(1 for value in groups.values() if value == region)
        distance, name = worst[region]
        print("  region %-10s %3d groups  %6d cells  farthest %5.1f um (%s)" % (
            region, count, counted[region], distance, name))
        if distance > options.limit:
            faults.append("region %s: %s is %.1f um from the nearest group (limit %.1f)" % (
                region, name, distance, options.limit))
    if missing:
        print("  %d region cells are no longer in the layout (taken out by repair, mostly its own buffers)" % missing)
    for fault in faults:
        print("  fault: " + fault)
    print("SPARES %s %s" % ("FAIL" if faults else "PASS", options.level))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("check_spares: %s" % error)
        print("SPARES FAIL")
        sys.exit(1)
