#!/usr/bin/env python3
"""Where a routed level's cells come from, as a table for the specification."""

import argparse
import collections
import json
import re
import sys

UNITS = ["u_commit.u_sched", "u_commit.u_tracker", "u_commit.u_chi_link",
         "u_commit.u_read_path", "u_line_store", "u_apb_regs", "u_cfg_sync"]
PORT_UNITS = ["u_front", "u_fifo", "u_merge", "u_queue", "u_resp", "u_ctrl"]
OTHERS = "others"
REGISTERS = ("registers", "scan flops")
PARTITION = "iocb_port"
SRAM = "fakeram7_64x256"


class Failure(Exception):
    pass


# Library views

def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z ]+?)\s*;", body)
            if not size or not kind:
                raise Failure(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = {"area": float(size.group(1)) * float(size.group(2)),
                             "class": kind.group(1), "pins": pins}
    return masters


# Layouts

def statements(lines, end):
    """DEF statements of a section, each as its text up to the semicolon."""
    text = []
    for line in lines:
        if line.startswith(end):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise Failure(f"no {end.strip()} line")


def read_def(path, with_nets=True):
    components = {}
    ports = {}
    nets = []
    with open(path) as layout:
        for line in layout:
            declared = re.match(r"(COMPONENTS|PINS|NETS)\s+(\d+)\s*;", line)
            if not declared:
                continue
            section, count = declared.group(1), int(declared.group(2))
            found = 0
            for text in statements(layout, f"END {section}"):
                head = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if not head:
                    raise Failure(f"{path}: unread {section} statement: {text[:80]}")
                found += 1
                if section == "COMPONENTS":
                    components[head.group(1)] = head.group(2)
                elif section == "PINS":
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                    if not direction:
                        raise Failure(f"{path}: pin {head.group(1)} has no direction")
                    ports[head.group(1)] = direction.group(1)
                else:
                    connections = text.split(" +", 1)[0]
                    nets.append((head.group(1),
                                 re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)))
            if found != count:
                raise Failure(f"{path}: {section} declares {count} and holds {found}")
            if section == "COMPONENTS" and not with_nets:
                break
            if section == "NETS":
                break
    if not components:
        raise Failure(f"{path}: no COMPONENTS section")
    if with_nets and not nets:
        raise Failure(f"{path}: no NETS section")
    return components, ports, nets


def read_synth(path):
    """Instance names (as the DEF writes them) and masters of the netlist."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(module|endmodule|input|output|inout|wire|assign)\b",
                                     statement):
            continue
        statement = re.sub(r"^endmodule\s*", "", statement)
        if not statement:
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise Failure(f"{path}: unread statement: {statement[:80]}")
        name = match.group(2)
        if name.startswith("\\"):
            name = re.sub(r"([\[\]/])", r"\\\1", name[1:])
        instances[name] = match.group(1)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


# Classes

def unit_of(name):
    for unit in LEVEL["units"]:
        if name.startswith(unit + "."):
            return unit
    return OTHERS


def port_interface(port):
    name = re.sub(r"\[.*", "", port)
    stream = re.match(r"strm(\d)_", name)
    if stream:
        return f"stream {stream.group(1)} AXI"
    if name.startswith("chi_"):
        return "CHI"
    if name.startswith("apb_"):
        return "APB"
    if name in ("presetn", "rst_core_n") or re.match(r"rst_strm\d_n$", name):
        return "resets"
    if name in ("scan_en", "test_mode", "scan_in", "scan_out"):
        return "scan"
    raise Failure(f"port {port} belongs to no interface")


def partition_interface(partition, pin):
    if pin.startswith("strm_"):
        return f"stream {partition} AXI"
    if pin.startswith("rst_"):
        return "resets"
    if pin.startswith("scan_") or pin == "test_mode":
        return "scan"
    return f"partition {partition} link"


INTERFACE_ORDER = ([f"stream {n} AXI" for n in range(8)] + ["CHI", "APB", "resets", "scan"]
                   + [f"partition {n} link" for n in range(8)]
                   + [f"SRAM {n}" for n in range(8)])


def partition_port_interface(port):
    name = re.sub(r"\[.*", "", port)
    for prefix, interface in (("strm_", "stream AXI"), ("ram_wr_", "row writes"),
                              ("line_", "offers and pops"), ("done_", "completions"),
                              ("cfg_", "configuration")):
        if name.startswith(prefix):
            return interface
    if name in ("rst_core_n", "rst_strm_n"):
        return "resets"
    if name in ("scan_en", "test_mode") or re.match(r"scan_(in|out)$", name):
        return "scan"
    raise Failure(f"port {port} belongs to no interface")


# What differs between the top and the partition. The top's clock cells come
# from the trunk stage and the tree builder, the partition's from the tree
# builder alone, and each region tree is named by the root above it.
LEVELS = {
    "iocb": {
        "units": UNITS,
        "port_interface": port_interface,
        "interfaces": INTERFACE_ORDER,
        "tree_cells": r"(clkbuf_|clock_delay_(top|sched|store)_)",
        "regions": {"clock_tap_top_buffer": "region tree, ungated top", "pclk": "pclk tree",
                    "u_gate_ctrl.u_gate_store.u_icg": "region tree, line store",
                    "u_gate_ctrl.u_gate_sched.u_icg": "region tree, scheduler"},
        "bank_trees": "bank gate trees",
        "hold": "tree and global route stages",
        "scan_flops": False,
    },
    "iocb_port": {
        "units": PORT_UNITS,
        "port_interface": partition_port_interface,
        "interfaces": ["stream AXI", "row writes", "offers and pops", "completions",
                       "configuration", "resets", "scan"],
        "tree_cells": r"clkbuf_",
        "regions": {"clk_strm": "clk_strm tree", "clk_core": "clk_core tree, ungated",
                    "u_gate.u_icg": "clk_core tree, behind the gate"},
        "bank_trees": "clk_core tree, behind a bank gate",
        "hold": "tree and global route stages",
        "scan_flops": True,
    },
}
LEVEL = LEVELS["iocb"]


def classify(components, ports, nets, before_eco, synth, masters):
    for name, master in list(components.items()) + list(synth.items()):
        if master not in masters:
            raise Failure(f"instance {name}: master {master} is in no LEF")

    # Net ends
    drivers = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, ends in nets:
        for inst, pin in ends:
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            if inst not in components:
                raise Failure(f"net {net} reaches {inst}, which is no component")
            direction = masters[components[inst]]["pins"].get(pin)
            if direction is None:
                raise Failure(f"net {net}: {components[inst]} has no pin {pin}")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
                outputs[inst].append(net)
            else:
                loads[net].append((inst, pin))
                inputs[inst].append((pin, net))

    def is_register(inst):
        return "CLK" in masters[components[inst]]["pins"]

    classes = {}

    # Macros, taps and fill, spares, the routed ECO and clean stage
    for name, master in components.items():
        kind = masters[master]["class"]
        if master == PARTITION:
            classes[name] = ("macros", "partitions")
        elif master == SRAM:
            classes[name] = ("macros", "SRAMs")
        elif kind.startswith("BLOCK"):
            raise Failure(f"instance {name}: unknown macro {master}")
        elif kind == "CORE WELLTAP":
            part = "end caps" if name.startswith("PHY_EDGE_ROW_") else "taps"
            classes[name] = ("physical", part)
        elif kind == "CORE SPACER":
            classes[name] = ("physical", "decaps" if master.startswith("DECAP") else "fill")
        elif kind not in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            raise Failure(f"instance {name}: cell class {kind} is not handled")
        elif name.startswith("spare_"):
            classes[name] = ("spares", "spare cells")
        elif name not in before_eco:
            if re.match(r"eco_slew_buffer\d*$", name):
                classes[name] = ("eco", "slew buffers")
            elif re.match(r"clock_eco_slew_buffer\d*$", name):
                classes[name] = ("eco", "clock buffers")
            elif re.match(r"hold\d+$", name):
                classes[name] = ("eco", "hold buffers")
            elif re.match(r"clean_slew_buffer\d*$", name):
                classes[name] = ("eco", "clean stage slew buffers")
            else:
                raise Failure(f"instance {name} ({master}) came after routing under an unknown name")

    # Clock cells, from the trunk stage and the tree builder
    clock_cells = [name for name in components
                   if name not in classes and re.match(r"(clkbuf_|clock_)", name)]
    for name in clock_cells:
        if re.match(r"clock_(trunk|tap)_", name):
            classes[name] = ("clock", "trunk and taps")
        elif re.match(r"clock_(sram|delay_sram)_", name):
            classes[name] = ("clock", "SRAM branch")
        elif re.match(r"clock_port_strm\d+_buffer\d*$", name):
            classes[name] = ("clock", "stream clocks")
        elif re.match(r"clock_(delay_)?store_(row|slice)", name):
            classes[name] = ("clock", "read data rows and slices")

    # A region tree cell takes the root above it: the ungated top tap, a
    # regional gate, a bank gate, or the pclk pin.
    def tree_root(name):
        seen = set()
        while name not in seen:
            seen.add(name)
            clock_input = [net for pin, net in inputs[name]]
            if len(clock_input) != 1 or clock_input[0] not in drivers:
                raise Failure(f"clock cell {name} has no single driven input")
            driver, pin = drivers[clock_input[0]]
            if driver == "PIN":
                return pin
            if re.match(LEVEL["tree_cells"], driver):
                name = driver
                continue
            return driver
        raise Failure(f"clock cell {name} lies on a loop")

    def is_bank_gate(name):
        return name in components and components[name].startswith("ICG") and name.endswith(".u_icg")

    regions = LEVEL["regions"]
    for name in clock_cells:
        if name in classes:
            continue
        if not re.match(LEVEL["tree_cells"], name):
            raise Failure(f"clock cell {name} fits no part of the clock tree")
        root = tree_root(name)
        if root not in regions and is_bank_gate(root):
            classes[name] = ("clock", LEVEL["bank_trees"])
            continue
        if root not in regions:
            raise Failure(f"clock cell {name} hangs below {root}, which is no region root")
        classes[name] = ("clock", regions[root])

    # Synthesized cells
    synthesized = [name for name in components if name not in classes and name in synth]
    for name in synthesized:
        if is_register(name):
            scan = LEVEL["scan_flops"] and components[name].startswith("SDF")
            classes[name] = ("scan flops" if scan else "registers", unit_of(name))

    # Flow-added cells by the names that the tools give them
    repeaters = set()
    for name in components:
        if name in classes or name in synth:
            continue
        if re.match(r"(input|output)\d+$", name) or re.match(r"(scan_en|test_mode)_buffer\d*$", name):
            classes[name] = ("port buffers", None)
            repeaters.add(name)
        elif re.match(r"scan_(enable_buffer_\d+_\d+|out_buffer_\d+)$", name):
            classes[name] = ("scan", "chains and enable tree")
            repeaters.add(name)
        elif re.match(r"(rebuffer|load_slew|max_length)\d+$", name):
            classes[name] = ("repair", None)
            repeaters.add(name)
        elif re.match(r".+_\d+$", name) and masters[components[name]]["pins"].keys() <= {
                "H", "L", "VDD", "VSS"} and components[name].startswith("TIE"):
            # The repair copies a tie cell under its load's name and a number.
            classes[name] = ("repair", "tie cells")
        elif re.match(r"remap\d+$", name):
            classes[name] = ("timing", "logic rebuilt")
        elif re.match(r"hold\d+$", name):
            classes[name] = ("hold", LEVEL["hold"])
            repeaters.add(name)
        elif re.match(r"eco_slew_buffer\d*$", name):
            raise Failure(f"{name} is an ECO buffer but stands in the database before the ECO")
    for name in components:
        if name in classes and classes[name][0] == "eco":
            repeaters.add(name)

    # Anonymous synthesized logic goes to the unit of the nearest register
    # that it feeds, counted in cells, through any logic or buffer. Ties go to
    # the unit of most such loads, then by name. Logic that feeds no register
    # goes to the nearest register that feeds it, and the rest (constants
    # into pins) to others.
    traversed = {name for name in components
                 if classes.get(name, ("",))[0] not in ("macros", "physical", "clock") + REGISTERS
                 and not is_register(name)}

    def spread(seeds, step):
        label = {}
        layer = seeds
        while layer:
            for name, votes in layer.items():
                label[name] = min(votes, key=lambda unit: (-votes[unit], unit))
            following = collections.defaultdict(collections.Counter)
            for name in layer:
                for other in step(name):
                    if other in traversed and other not in label and other not in layer:
                        following[other][label[name]] += 1
            layer = following
        return label

    def fan_in(name):
        return [drivers[net][0] for pin, net in inputs[name] if net in drivers]

    def fan_out(name):
        return [inst for net in outputs[name] for inst, pin in loads[net]]

    backward = collections.defaultdict(collections.Counter)
    forward = collections.defaultdict(collections.Counter)
    for name in components:
        if classes.get(name, ("",))[0] not in REGISTERS:
            continue
        for pin, net in inputs[name]:
            driver = drivers.get(net, ("PIN",))[0]
            if pin != "CLK" and driver in traversed:
                backward[driver][unit_of(name)] += 1
        for other in fan_out(name):
            if other in traversed:
                forward[other][unit_of(name)] += 1
    feeds = spread(backward, fan_in)
    fed = spread(forward, fan_out)
    for name in synthesized:
        if name not in classes:
            classes[name] = ("logic", feeds.get(name) or fed.get(name) or OTHERS)

    # Buffers on nets go to the interface of the nets that they join, in the
    # order of INTERFACE_ORDER: the streams' AXI, CHI, APB, resets and scan
    # (by top port or partition pin), a partition's other pins, an SRAM's
    # pins. Nets that reach none of them give their buffers to the unit of
    # the logic that drives them.
    group = {}

    def find(net):
        while group.setdefault(net, net) != net:
            group[net] = group[group[net]]
            net = group[net]
        return net

    for name in repeaters:
        ends = [net for pin, net in inputs[name]] + outputs[name]
        for net in ends[1:]:
            group[find(net)] = find(ends[0])
    interfaces = collections.defaultdict(set)
    owners = collections.defaultdict(collections.Counter)
    for net, ends in nets:
        if net not in group:
            continue
        root = find(net)
        for inst, pin in ends:
            if inst == "PIN":
                interfaces[root].add(LEVEL["port_interface"](pin))
            elif inst in repeaters:
                continue
            elif components[inst] == PARTITION:
                partition = re.match(r"u_port(\d+)$", inst).group(1)
                interfaces[root].add(partition_interface(partition, pin))
            elif components[inst] == SRAM:
                sram = re.search(r"u_ram(\d+)", inst).group(1)
                interfaces[root].add(f"SRAM {sram}")
            elif drivers.get(net, ("",))[0] == inst:
                if classes.get(inst, ("",))[0] in REGISTERS:
                    owners[root][unit_of(inst)] += 1
                else:
                    owners[root][feeds.get(inst) or fed.get(inst) or OTHERS] += 1

    # A buffer whose outputs reach no load but other such buffers is kept
    # apart: the scan stitch moves the enable pins off the buffers that
    # placement put on scan_en, and those buffers stay behind.
    dead = set()
    changed = True
    while changed:
        changed = False
        for name in repeaters - dead:
            ends = [inst for net in outputs[name] for inst, pin in loads[net]]
            if all(inst in dead for inst in ends):
                dead.add(name)
                changed = True

    for name in repeaters:
        kind, part = classes[name]
        if part is not None:
            continue
        roots = {find(net) for pin, net in inputs[name]} | {find(net) for net in outputs[name]}
        touched = set().union(*(interfaces[root] for root in roots))
        ranked = [interface for interface in LEVEL["interfaces"] if interface in touched]
        if ranked:
            part = ranked[0]
        else:
            votes = sum((owners[root] for root in roots), collections.Counter())
            if not votes:
                raise Failure(f"{name} joins nets with no driver and no pin")
            inside = "inside the top, " if LEVEL is LEVELS["iocb"] else "inside the partition, "
            part = inside + min(votes, key=lambda unit: (-votes[unit], unit))
        classes[name] = (kind, part + (", driving nothing" if name in dead else ""))

    missing = [name for name in components if name not in classes]
    if missing:
        raise Failure(f"{len(missing)} instances fit no class, for example "
                      + ", ".join(f"{name} ({components[name]})" for name in missing[:5]))
    return classes


# Table

GROUPS = [
    ("scan flops", "scan flops"),
    ("registers", "synthesized registers"),
    ("logic", "synthesized logic"),
    ("port buffers", "port buffers"),
    ("repair", "repair buffers"),
    ("scan", "scan"),
    ("clock", "clock tree"),
    ("hold", "hold buffers"),
    ("timing", "timing repair"),
    ("eco", "routed ECO, clean stage"),
    ("spares", "spares"),
]
UNCOUNTED = [("physical", "physical only"), ("macros", "macros")]
RULES = """\
Synthesis names its registers but leaves most logic anonymous, so a cell of
logic is counted with the unit of the nearest register whose inputs it feeds,
or else of the nearest register that feeds it. A buffer is counted with the
interface of the nets that it and its neighbouring buffers join (a top port, a
partition pin or an SRAM pin), or else with the unit of the logic that drives
them."""
PORT_RULES = """\
Synthesis names its registers but leaves most logic anonymous, so a cell of
logic is counted with the unit of the nearest register whose inputs it feeds,
or else of the nearest register that feeds it. A buffer is counted with the
interface of the nets that it and its neighbouring buffers join (by partition
port), or else with the unit of the logic that drives them."""


def part_order(kind, part):
    where = re.sub(r"^inside the (top|partition), |, driving nothing$", "", part)
    interfaces = LEVEL["interfaces"]
    units = LEVEL["units"] + [OTHERS]
    if where in interfaces:
        return (interfaces.index(where), part)
    if where in units:
        return (len(interfaces) + units.index(where), part)
    return (len(interfaces) + len(units), part)


def table(classes, components, masters, synth, before_eco):
    rows = collections.defaultdict(lambda: [0, 0.0])
    for name, (kind, part) in classes.items():
        entry = rows[(kind, part)]
        entry[0] += 1
        entry[1] += masters[components[name]]["area"]
    counted = [key for key in rows if key[0] not in dict(UNCOUNTED)]
    total = sum(rows[key][0] for key in counted)
    total_area = sum(rows[key][1] for key in counted)

    def ordered(kind):
        keys = [key for key in rows if key[0] == kind]
        return sorted(keys, key=lambda key: part_order(*key))

    # A list table, because a simple table takes a row with an empty first
    # column as more text of the row above.
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 24 36 12 14 10", ""]

    def add_row(*cells):
        lines.append(f"   * - {cells[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])

    def literal(part):
        return re.sub(r"\b(u_[\w.]+|others)$", lambda unit: f"``{unit.group(1)}``"
                      if unit.group(1) != OTHERS else OTHERS, part)

    add_row("class", "part", "cells", "area (um2)", "share")
    for kind, label in GROUPS:
        for index, key in enumerate(ordered(kind)):
            count, area = rows[key]
            add_row(label if index == 0 else "", literal(key[1]), f"{count:,}", f"{area:,.1f}",
                    f"{100.0 * count / total:.1f}%")
    add_row("total", "counted as placed cells", f"{total:,}", f"{total_area:,.1f}", "100%")
    for kind, label in UNCOUNTED:
        for index, key in enumerate(ordered(kind)):
            count, area = rows[key]
            add_row(label if index == 0 else "", key[1], f"{count:,}", f"{area:,.1f}", "n/a")
    add_row("all instances", "", f"{len(classes):,}",
            f"{sum(entry[1] for entry in rows.values()):,.1f}", "")

    lines += ["", RULES if LEVEL is LEVELS["iocb"] else PORT_RULES]

    # Changes of master since synthesis and after routing
    scan = [0, 0.0]
    resized = [0, 0.0, 0]
    for name, master in components.items():
        if name not in synth or synth[name] == master:
            continue
        change = masters[master]["area"] - masters[synth[name]]["area"]
        if re.match(r"DFFHQNx", synth[name]) and master.startswith("SDFHx"):
            scan[0] += 1
            scan[1] += change
        else:
            resized[0] += 1
            resized[1] += change
            if re.sub(r"_ASAP7_75t_\w+$", "", master) == re.sub(r"_ASAP7_75t_\w+$", "", synth[name]):
                resized[2] += 1
    eco_resized = sum(1 for name, master in components.items()
                      if before_eco is not None and name in before_eco and before_eco[name] != master)
    standard = [name for name, master in synth.items() if masters[master]["class"].startswith("CORE")]
    removed = sum(1 for name in standard if name not in components)
    notes = [
        ("synthesized standard cells", f"{len(standard):,}", ""),
        ("of them removed by the flow", f"{removed:,}", ""),
        ("plain flops made scan flops", f"{scan[0]:,}", f"{scan[1]:+,.1f}"),
        ("other cells on a new master", f"{resized[0]:,}", f"{resized[1]:+,.1f}"),
        ("of them a threshold change alone", f"{resized[2]:,}", ""),
    ]
    if before_eco is not None:
        notes.append(("cells resized after routing", f"{eco_resized:,}", ""))
    note_width = max(len(note[0]) for note in notes) + 2
    note_rule = "=" * note_width + "  " + "=" * 8 + "  " + "=" * 12
    lines += ["", note_rule,
              f"{'synthesized cells since synthesis':<{note_width}}  {'cells':>8}  {'area (um2)':>12}",
              note_rule]
    lines += [f"{label:<{note_width}}  {count:>8}  {area:>12}".rstrip() for label, count, area in notes]
    lines.append(note_rule)
    return lines, total, total_area


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="final", required=True)
    parser.add_argument("--level", choices=sorted(LEVELS), default="iocb")
    parser.add_argument("--before-eco", help="the layout before the routed ECO (the top's)")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff-report")
    parser.add_argument("--instances-out", help="instance, master, class and part, one row an instance")
    args = parser.parse_args()
    global LEVEL
    LEVEL = LEVELS[args.level]

    try:
        masters = read_lefs(args.lef)
        components, ports, nets = read_def(args.final)
        # The partition's flow has no routed ECO, so without the layout before
        # it every cell is taken as placed before it.
        if args.before_eco:
            before_eco = read_def(args.before_eco, with_nets=False)[0]
        elif args.level == "iocb":
            raise Failure("the top needs --before-eco")
        else:
            before_eco = None
        synth = read_synth(args.synth)
        classes = classify(components, ports, nets, before_eco or components, synth, masters)
        lines, total, total_area = table(classes, components, masters, synth, before_eco)
        if args.signoff_report:
            with open(args.signoff_report) as report:
                figures = json.load(report).get("figures", {})
            if "placed_cells" not in figures or "cell_area_um2" not in figures:
                raise Failure(f"{args.signoff_report}: no placed_cells or cell_area_um2")
            if figures["placed_cells"] != total or abs(figures["cell_area_um2"] - total_area) > 0.05:
                raise Failure(f"counted {total} cells, {total_area:.2f} um2, where sign-off has "
                              f"{figures['placed_cells']} and {figures['cell_area_um2']:.2f} um2")
    except (Failure, OSError, ValueError) as error:
        print(f"top_cells: FAIL: {error}", file=sys.stderr)
        return 1

    layouts = f"{args.final}, {args.before_eco}" if args.before_eco else args.final
    sources = f"{layouts} and {args.synth} with the LEFs of their cells"
    if args.signoff_report:
        sources += f", held to sign-off's placed_cells in {args.signoff_report}"
    header = [f".. Generated by scripts/top_cells.py from {sources}. Do not edit.", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(header + lines) + "\n")
    if args.instances_out:
        # Names as the timer prints them, without the DEF's escapes
        with open(args.instances_out, "w") as out:
            out.write("instance\tcell\tclass\tpart\n")
            for name, (kind, part) in sorted(classes.items()):
                out.write(f"{name.replace(chr(92), '')}\t{components[name]}\t{kind}\t{part or ''}\n")
    print("\n".join(lines))
    print(f"top_cells: {total} cells counted, {len(classes)} instances in all, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
