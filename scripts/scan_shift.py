#!/usr/bin/env python3
"""Scan shift simulation of the final netlists, with a trace of every chain."""

import argparse
import glob
import json
import os
import random
import re
import shutil
import sys
import time

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF\w*|DHL\w*|DLL\w*)_ASAP7_75t_\w+$")
RESET_FLOP = re.compile(r"^DFFASRHQN\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w*|HB\dxp\d+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
KIT_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
RESET = re.compile(r"(^|_)(rst|reset|preset)\w*n$")
FLOP_DELAY = "0.01"
PERIOD = 10
PORT_CHAINS = 4
PARTITIONS = 8
MARGIN = 200
SRAM = "fakeram7_64x256"


class NetlistError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"\\(\S+)|(//[^\n]*|/\*.*?\*/)|(\d+'[bB][01xXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, comment, constant, word, number, mark = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif constant:
            yield ("const", constant)
        elif word:
            yield ("name", word)
        elif number:
            yield ("num", number)
        else:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.widths = {}
        self.instances = []
        self.loads = {}
        self.drivers = {}

    def bits(self, name):
        return self.widths.get(name, [name])


def bit_range(name, high, low):
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.stream = tokens(handle.read())
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, ("end", None))
        return self.ahead

    def take(self, kind=None, value=None):
        token = self.peek()
        self.ahead = None
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError("%s: expected %s, found %r" % (self.path, value or kind, token[1]))
        return token[1]

    def range(self):
        if self.peek() != ("mark", "["):
            return None
        self.take()
        high = int(self.take("num"))
        self.take("mark", ":")
        low = int(self.take("num"))
        self.take("mark", "]")
        return high, low

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take("mark") == "}":
                    return bits
        if kind == "const":
            self.take()
            width, digits = value.split("'")
            digits = digits[1:].replace("_", "").lower().rjust(int(width), "0")
            return ["'" + digit for digit in digits[-int(width):]]
        name = self.take("name")
        if self.peek() != ("mark", "["):
            return module.bits(name)
        self.take()
        high = int(self.take("num"))
        low = high
        if self.peek() == ("mark", ":"):
            self.take()
            low = int(self.take("num"))
        self.take("mark", "]")
        return bit_range(name, high, low)

    def module(self):
        module = Module(self.take("name"))
        self.take("mark", "(")
        while self.peek() != ("mark", ")"):
            module.order.append(self.take("name"))
            if self.peek() == ("mark", ","):
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        while True:
            word = self.take("name")
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.take("name")
                    if span:
                        module.widths[name] = bit_range(name, *span)
                    if word != "wire":
                        module.ports[name] = (word, module.bits(name))
                    if self.take("mark") == ";":
                        break
                continue
            if word in ("assign", "reg", "supply0", "supply1", "tri", "parameter", "defparam"):
                raise NetlistError("%s: module %s has a '%s' statement, which this script does not read"
                                   % (self.path, module.name, word))
            name = self.take("name")
            self.take("mark", "(")
            pins = {}
            while self.peek() != ("mark", ")"):
                self.take("mark", ".")
                pin = self.take("name")
                self.take("mark", "(")
                pins[pin] = [] if self.peek() == ("mark", ")") else self.expression(module)
                self.take("mark", ")")
                if self.peek() == ("mark", ","):
                    self.take()
            self.take("mark", ")")
            self.take("mark", ";")
            module.instances.append((word, name, pins))


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError("netlist %s is missing" % path)
    reader = Reader(path)
    modules = {}
    while reader.peek()[0] != "end":
        reader.take("name", "module")
        module = reader.module()
        modules[module.name] = module
    return modules


# Cell models

def model_blocks(text):
    return {match.group(2): match.group(0) for match in re.finditer(
        r"^(module|primitive)\s+(\w+).*?^end\1\b", text, re.M | re.S)}


def pin_directions(text):
    directions = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)[;,)]?\s*$",
                             text, re.M):
        for name in match.group(2).replace(",", " ").split():
            directions[name] = match.group(1)
    return directions


def write_models(cells, kit, icg_model, out, gate_out):
    """Kit models renamed for every threshold flavour in use.

    The kit has RVT models alone, so each _L and _SL cell takes the body of its
    _R twin. Clock gates take the project's own model. Flops get a 10 ps
    clock-to-output delay, because the models have none outside their specify
    blocks, and a zero-delay flop behind a deeper clock branch could otherwise
    take its neighbour's new output on the same edge.
    """
    library = {}
    for path in sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v"))) + [os.path.join(kit, "empty.v")]:
        if not os.path.isfile(path):
            raise NetlistError("cell models %s are missing" % path)
        with open(path) as handle:
            for name, block in model_blocks(handle.read()).items():
                library.setdefault(name, block)
    with open(icg_model) as handle:
        icg_text = handle.read()
    icg_block = model_blocks(icg_text)
    icg_name = next(iter(icg_block))

    primitives = [block for name, block in library.items() if block.startswith("primitive")]
    modules, gates, directions, missing = [], [], {}, []
    for cell in sorted(cells):
        if CLOCK_GATE.match(cell):
            block = icg_block[icg_name].replace(icg_name, cell, 1)
            if cell != icg_name:
                gates.append(block)
            directions[cell] = pin_directions(block)
            continue
        match = KIT_NAME.match(cell)
        block = library.get("%s_ASAP7_75t_R" % match.group(1)) if match else None
        if block is None:
            missing.append(cell)
            continue
        block = block.replace("%s_ASAP7_75t_R" % match.group(1), cell, 1)
        if SCAN_FLOP.match(cell) or "altos_dff" in block:
            block = re.sub(r"^(\s*)buf \((Q\w*),", r"\1buf #%s (\2," % FLOP_DELAY, block, flags=re.M)
        modules.append("`celldefine\n%s\n`endcelldefine" % block)
        directions[cell] = pin_directions(block)
    if missing:
        raise NetlistError("no cell model for %s" % ", ".join(missing))

    with open(out, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        handle.write("\n\n".join(primitives + modules) + "\n")
    with open(gate_out, "w") as handle:
        handle.write("\n\n".join(gates) + "\n")
    return directions


# Connectivity

class Design:
    def __init__(self, modules, top, directions):
        self.modules = modules
        self.top = top
        self.directions = directions
        self.scopes = {(): modules[top]}
        for module in modules.values():
            self.index(module)
        self.partitions = [(number,) for number, instance in enumerate(modules[top].instances)
                           if instance[0] in modules]

    def index(self, module):
        module.inputs = {bit for direction, bits in module.ports.values() if direction == "input" for bit in bits}
        module.outputs = {bit for direction, bits in module.ports.values() if direction == "output" for bit in bits}
        for number, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                if not bits:
                    continue
                if cell in self.modules:
                    port = self.modules[cell].ports.get(pin)
                    if port is None or len(port[1]) != len(bits):
                        raise NetlistError("%s/%s: pin %s does not match module %s" % (module.name, name, pin, cell))
                    direction, inner = port
                else:
                    direction = self.directions.get(cell, {}).get(pin)
                    if direction is None:
                        raise NetlistError("%s/%s: no direction for pin %s of %s" % (module.name, name, pin, cell))
                    inner = [pin] * len(bits)
                for bit, inner_bit in zip(bits, inner):
                    if bit.startswith("'"):
                        continue
                    if direction == "output":
                        module.drivers[bit] = (number, inner_bit)
                    else:
                        module.loads.setdefault(bit, []).append((number, inner_bit))

    def module_of(self, scope):
        module = self.scopes.get(scope)
        if module is None:
            parent = self.module_of(scope[:-1])
            module = self.modules[parent.instances[scope[-1]][0]]
            self.scopes[scope] = module
        return module

    def name_of(self, scope):
        names, module = [], self.modules[self.top]
        for number in scope:
            cell, name, pins = module.instances[number]
            names.append(name)
            module = self.modules.get(cell)
        return "/".join(names)

    def outer_net(self, scope, bit):
        """The net on the instance's pin for a port bit of the module inside."""
        parent = self.module_of(scope[:-1])
        cell, name, pins = parent.instances[scope[-1]]
        for pin, (direction, bits) in self.modules[cell].ports.items():
            if bit in bits:
                outer = pins.get(pin, [])
                return outer[bits.index(bit)] if outer else None
        return None

    def pin_net(self, scope, pin):
        parent = self.module_of(scope[:-1])
        bits = parent.instances[scope[-1]][2].get(pin, [])
        return bits[0] if bits and not bits[0].startswith("'") else None

    def forward(self, scope, net):
        """Scan inputs and top scan outputs that a net reaches through buffers and inverters."""
        hits, seen, stack = [], set(), [(scope, net, 0)]
        while stack:
            scope, net, inverted = stack.pop()
            if net is None or (scope, net) in seen:
                continue
            seen.add((scope, net))
            module = self.module_of(scope)
            for number, pin in module.loads.get(net, ()):
                cell = module.instances[number][0]
                if cell in self.modules:
                    stack.append((scope + (number,), pin, inverted))
                elif SCAN_FLOP.match(cell):
                    if pin == "SI":
                        hits.append(("flop", scope + (number,), inverted))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    outputs = [bits for output, bits in module.instances[number][2].items()
                               if self.directions[cell].get(output) == "output"]
                    if outputs and outputs[0]:
                        stack.append((scope, outputs[0][0], inverted ^ bool(INVERTER.match(cell))))
            if net in module.outputs:
                if scope:
                    stack.append((scope[:-1], self.outer_net(scope, net), inverted))
                elif net.startswith("scan_out["):
                    hits.append(("port", net, inverted))
        return hits

    def clock_root(self, scope, net):
        """The port behind a clock net, through buffers, inverters and clock gates."""
        for _ in range(10000):
            if net is None:
                return None
            module = self.module_of(scope)
            if net in module.inputs:
                if not scope:
                    return net
                net, scope = self.outer_net(scope, net), scope[:-1]
                continue
            driver = module.drivers.get(net)
            if driver is None:
                return None
            number, pin = driver
            cell, name, pins = module.instances[number]
            if cell in self.modules:
                scope, net = scope + (number,), pin
                continue
            if not (BUFFER.match(cell) or INVERTER.match(cell) or CLOCK_GATE.match(cell)):
                return None
            source = pins.get("CLK") or pins.get("A")
            net = source[0] if source else None
        return None

    def scan_flops(self, scope=()):
        module = self.module_of(scope)
        for number, (cell, name, pins) in enumerate(module.instances):
            if cell in self.modules:
                yield from self.scan_flops(scope + (number,))
            elif SCAN_FLOP.match(cell):
                yield scope + (number,)

    def plain_flops(self, scope=()):
        """Flops without a scan input, as (name, leaf name, cell)."""
        module = self.module_of(scope)
        for number, (cell, name, pins) in enumerate(module.instances):
            if cell in self.modules:
                yield from self.plain_flops(scope + (number,))
            elif PLAIN_FLOP.match(cell):
                yield self.name_of(scope + (number,)), name.replace("\\", ""), cell, pins

    def trace(self, chain):
        """Flops that the netlist connects from scan_in[chain], and where the chain ends."""
        flops, visited, inverted = [], set(), 0
        hits = self.forward((), "scan_in[%d]" % chain)
        while True:
            where = self.name_of(flops[-1]) if flops else "scan_in[%d]" % chain
            if not hits:
                return flops, None, inverted, "cut after %s" % where
            if len(hits) > 1:
                return flops, None, inverted, "%s drives %d scan inputs" % (where, len(hits))
            kind, place, flip = hits[0]
            inverted ^= flip
            if kind == "port":
                return flops, place, inverted, None
            if place in visited:
                return flops, None, inverted, "loops back to %s" % self.name_of(place)
            visited.add(place)
            flops.append(place)
            hits = self.forward(place[:-1], self.pin_net(place, "QN"))


def cell_names(modules):
    return {cell for module in modules.values() for cell, name, pins in module.instances if cell not in modules}


def default_kit():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")


def load_design(paths, folder, kit, icg_model, sram_model, top=None):
    """Netlists with their cell models written to the folder, and the design they make."""
    modules = {}
    for path in paths:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise NetlistError("module %s is defined twice" % name)
            modules[name] = module
    if top is None:
        used = {cell for module in modules.values() for cell, name, pins in module.instances}
        top = next((name for name in modules if name not in used), None)
    if top not in modules:
        raise NetlistError("no module %s in the netlists" % top)
    directions = write_models(cell_names(modules) - {SRAM}, kit, icg_model,
                              os.path.join(folder, "cells.v"), os.path.join(folder, "gates.sv"))
    with open(sram_model) as handle:
        directions[SRAM] = pin_directions(handle.read())
    return Design(modules, top, directions)


# Chain lists

def read_chain_list(path):
    if not os.path.isfile(path):
        raise NetlistError("chain list %s is missing" % path)
    chains = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if (len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit()
                    or int(fields[2]) != len(fields) - 3):
                raise NetlistError("%s:%d: unparsed line: %s" % (path, line_number, line.strip()[:100]))
            number = int(fields[0])
            if number in chains:
                raise NetlistError("%s:%d: chain %d listed twice" % (path, line_number, number))
            chains[number] = {"clock": fields[1], "length": int(fields[2]),
                              "flops": [flop.replace("\\", "") for flop in fields[3:]]}
    if not chains:
        raise NetlistError("chain list %s lists no chain" % path)
    return chains


def write_chain_list(design, path):
    """Chain list in the stitch stages' format, traced from the netlist."""
    count = len(design.modules[design.top].ports["scan_in"][1])
    with open(path, "w") as handle:
        for chain in range(count):
            flops, end, inverted, fault = design.trace(chain)
            if fault or end != "scan_out[%d]" % chain:
                raise NetlistError("chain %d: %s" % (chain, fault or "ends at %s" % end))
            if any(len(flop) > 1 for flop in flops):
                continue
            clock = design.clock_root(flops[0][:-1], design.pin_net(flops[0], "CLK")) if flops else "none"
            names = [design.name_of(flop) for flop in flops]
            handle.write("%d %s %d %s\n" % (chain, clock, len(names), " ".join(names)))


# Expected chains of a level

def expected_chains(design, level, port_list, top_list):
    """Chains by number: clock, length and flop names as the stitch stages listed them.

    Top chains 4p to 4p+3 are partition p's chains 0 to 3, so they take the
    partition's list with the instance name in front, and the clock port that
    feeds the partition's clock pin.
    """
    if level == "iocb_port":
        return port_list
    chains = dict(top_list)
    for number, chain in port_list.items():
        for partition in range(PARTITIONS):
            top_number = PORT_CHAINS * partition + number
            if top_number in chains:
                raise NetlistError("chain %d is listed by the top and by the partition" % top_number)
            instance = "u_port%d" % partition
            scope = next((scope for scope in design.partitions if design.name_of(scope) == instance), None)
            if scope is None:
                raise NetlistError("the top netlist has no partition %s" % instance)
            clock = design.clock_root((), design.pin_net(scope, chain["clock"]))
            chains[top_number] = {"clock": clock or "none", "length": chain["length"],
                                  "flops": ["%s/%s" % (instance, flop) for flop in chain["flops"]]}
    return chains


def structure(design, chains):
    """Per chain faults found in the netlist, and the faults of the flop coverage."""
    count = len(design.modules[design.top].ports["scan_in"][1])
    faults = {number: [] for number in range(count)}
    for number in chains:
        if number not in faults:
            faults[number] = ["listed, but the netlist has no scan_in[%d]" % number]
    traced_chain, clocks = {}, set()
    for number in range(count):
        chain = chains.get(number)
        if chain is None:
            faults[number].append("not in the chain list")
            continue
        flops, end, inverted, fault = design.trace(number)
        names = [design.name_of(flop) for flop in flops]
        for name in names:
            traced_chain.setdefault(name, []).append(number)
        if fault:
            faults[number].append(fault)
        elif end != "scan_out[%d]" % number:
            faults[number].append("reaches %s" % end)
        if inverted:
            faults[number].append("an odd number of inverters on the scan path")
        if len(flops) != chain["length"]:
            faults[number].append("the netlist connects %d flops from scan_in[%d]" % (len(flops), number))
        else:
            for position, (listed, traced) in enumerate(zip(chain["flops"], names), 1):
                if listed != traced:
                    faults[number].append("flop %d is %s in the netlist, %s in the list" % (position, traced, listed))
                    break
        roots = [design.clock_root(flop[:-1], design.pin_net(flop, "CLK")) for flop in flops]
        clocks.update(root for root in roots if root)
        others = [name for root, name in zip(roots, names) if root != chain["clock"]]
        if others:
            faults[number].append("%d flops not clocked by %s (first %s)" % (len(others), chain["clock"], others[0]))

    # Flop coverage
    flops = [design.name_of(flop) for flop in design.scan_flops()]
    listed_chain = {}
    for number, chain in chains.items():
        for name in chain["flops"]:
            listed_chain.setdefault(name, []).append(number)
    coverage = []
    for label, where in (("chain list", listed_chain), ("netlist trace", traced_chain)):
        outside = [name for name in flops if name not in where]
        twice = [name for name in flops if len(where.get(name, ())) > 1]
        if outside:
            coverage.append("%d scan flops in no chain of the %s (first %s)" % (len(outside), label, outside[0]))
        if twice:
            coverage.append("%d scan flops in two chains of the %s (first %s)" % (len(twice), label, twice[0]))
    unknown = sorted(set(listed_chain) - set(flops))
    if unknown:
        coverage.append("%d listed flops are no scan flops of the netlist (first %s)" % (len(unknown), unknown[0]))

    # Flops outside the chains
    # Spare flops are kept free for metal-only fixes, and the reset
    # synchronizers have an asynchronous clear and no scan twin. A spare flop
    # whose D has left its tie serves a metal-only patch, and stays out of
    # the chains because the spare cell has no scan input. Any other flop
    # without a scan input is a fault.
    spare, reset, other, used = 0, 0, [], []
    for name, leaf, cell, pins in design.plain_flops():
        if leaf.startswith("spare_") and not any(str(net).endswith("_low") for net in pins.get("D", [])):
            used.append(leaf)
        elif leaf.startswith("spare_"):
            spare += 1
        elif RESET_FLOP.match(cell):
            reset += 1
        else:
            other.append(name)
    outside = "flops outside the chains: %d spare flops (spare_*, kept free for metal-only fixes), " \
              "%d reset synchronizer flops (asynchronous clear, no scan twin)" % (spare, reset)
    if used:
        outside += ", %d spare flops used by a metal-only patch (%s; the spare cell has no scan input, " \
                   "so a patch cannot stitch it)" % (len(used), ", ".join(sorted(used)))
    if other:
        coverage.append("%d flops without a scan input that are neither spares nor reset synchronizers (first %s)"
                        % (len(other), other[0]))
    return faults, coverage, len(flops), clocks, outside


# Testbench

def testbench(design, clocks, cycles, folder):
    top = design.modules[design.top]
    count = len(top.ports["scan_in"][1])
    connections = []
    for name in top.order:
        direction, bits = top.ports[name]
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction != "input":
            continue
        elif name in clocks:
            value = "clock"
        elif name in ("scan_en", "test_mode") or RESET.search(name):
            value = "1'b1"
        else:
            value = "'0"
        connections.append("    .%s(%s)" % (name, value))
    return """`timescale 1ns/10ps
module scan_shift_tb;
  localparam int Chains = %(count)d;
  localparam int Cycles = %(cycles)d;

  logic [Chains-1:0] stimulus [Cycles];
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;
  logic clock = 1'b0;
  integer result;

  %(top)s dut (
%(connections)s
  );

  // Every clock shifts on the same edge, and scan_out is sampled just before the next one
  initial begin
    $readmemb("%(folder)s/stimulus.mem", stimulus);
    result = $fopen("%(folder)s/shift.txt", "w");
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #%(half)d clock = 1'b1;
      #%(sample)d $fdisplay(result, "%%0d %%b", cycle, scan_out);
      #1 clock = 1'b0;
    end
    $fdisplay(result, "end %%0d", Cycles);
    $fclose(result);
    $finish;
  end
endmodule
""" % {"count": count, "cycles": cycles, "top": design.top, "folder": os.path.abspath(folder),
       "connections": ",\n".join(connections), "half": PERIOD // 2, "sample": PERIOD // 2 - 1}


# Commands

def prepare(options):
    start = time.time()
    folder = options.out
    os.makedirs(folder, exist_ok=True)
    for stale in ("shift.txt", "plan.json"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))

    # Copies of the inputs
    netlists = [("iocb_port", options.port_netlist)]
    lists = [("iocb_port", options.port_chains)]
    if options.level == "iocb":
        netlists.append(("iocb", options.top_netlist))
        lists.append(("iocb", options.top_chains))
    for label, path in netlists + lists:
        if path is None:
            raise NetlistError("the top level needs the top netlist and its chain list")
        if not os.path.isfile(path):
            raise NetlistError("%s is missing" % path)
    copies = {}
    for label, path in netlists:
        copies[label] = os.path.join(folder, "%s.v" % label)
        shutil.copyfile(path, copies[label])
    for label, path in lists:
        copies[label + "_chains"] = os.path.join(folder, "%s_chains.txt" % label)
        shutil.copyfile(path, copies[label + "_chains"])
    netlist_copies = [copies[label] for label, path in netlists]
    design = load_design(netlist_copies, folder, options.kit, options.icg_model, options.sram_model,
                         options.level)

    # Chains and their structure
    port_list = read_chain_list(copies["iocb_port_chains"])
    top_list = read_chain_list(copies["iocb_chains"]) if options.level == "iocb" else {}
    chains = expected_chains(design, options.level, port_list, top_list)
    faults, coverage, flop_count, clocks, outside = structure(design, chains)
    clocks.update(chain["clock"] for chain in chains.values())
    clocks &= set(design.modules[options.level].ports)

    # Stimulus and testbench
    count = len(design.modules[options.level].ports["scan_in"][1])
    cycles = max([chain["length"] for chain in chains.values()] + [0]) + MARGIN
    draw = random.Random(options.seed)
    stimulus = ["".join(draw.choice("01") for _ in range(count)) for _ in range(cycles)]
    with open(os.path.join(folder, "stimulus.mem"), "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(os.path.join(folder, "scan_shift_tb.sv"), "w") as handle:
        handle.write(testbench(design, clocks, cycles, folder))
    sources = [os.path.join(folder, "cells.v"), os.path.join(folder, "gates.sv"), options.icg_model,
               options.sram_model] + netlist_copies + [os.path.join(folder, "scan_shift_tb.sv")]
    with open(os.path.join(folder, "sources.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")

    plan = {"level": options.level, "start": start, "inputs": count, "cycles": cycles, "flops": flop_count,
            "coverage": coverage, "outside": outside, "clocks": sorted(clocks),
            "chains": {str(number): {"clock": chains.get(number, {}).get("clock", "none"),
                                     "length": chains.get(number, {}).get("length", 0),
                                     "faults": faults[number]}
                       for number in sorted(faults)}}
    with open(os.path.join(folder, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    print("scan shift %s: %d chains, %d scan flops, %d cycles, clocks %s"
          % (options.level, count, flop_count, cycles, " ".join(sorted(clocks))))


def read_shift(path, count, cycles):
    """scan_out of every cycle, as one string a chain."""
    if not os.path.isfile(path):
        raise NetlistError("the simulation wrote no %s" % path)
    rows, ended = [], False
    pattern = re.compile(r"^(\d+) ([01xz]{%d})$" % count)
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.strip().lower()
            match = pattern.match(line)
            if match and not ended and int(match.group(1)) == len(rows):
                rows.append(match.group(2))
            elif line == "end %d" % cycles and len(rows) == cycles and not ended:
                ended = True
            else:
                raise NetlistError("%s:%d: unparsed line: %s" % (path, line_number, line[:100]))
    if not ended:
        raise NetlistError("%s stops after %d of %d cycles" % (path, len(rows), cycles))
    return ["".join(row[count - 1 - chain] for row in rows) for chain in range(count)]


def follows(inputs, outputs):
    """The delay and inversion under which an output repeats its input, if any."""
    for delay in range(1, len(inputs) - MARGIN // 2):
        for inverted in (0, 1):
            if all(outputs[cycle] == str(int(inputs[cycle - delay + 1]) ^ inverted)
                   for cycle in range(delay - 1, len(inputs))):
                return delay, inverted
    return None


def check(options):
    finish = time.time()
    folder = options.folder
    with open(os.path.join(folder, "plan.json")) as handle:
        plan = json.load(handle)
    count, cycles = plan["inputs"], plan["cycles"]
    with open(os.path.join(folder, "stimulus.mem")) as handle:
        rows = handle.read().split()
    inputs = ["".join(row[count - 1 - chain] for row in rows) for chain in range(count)]

    problems = []
    if options.sim_status == 124:
        problems.append("the simulation timed out")
    elif options.sim_status != 0:
        problems.append("the simulator exited with %d, see %s" % (options.sim_status, options.sim_log))
    outputs = None
    if not problems:
        try:
            outputs = read_shift(os.path.join(folder, "shift.txt"), count, cycles)
        except NetlistError as error:
            problems.append(str(error))

    failed = bool(problems)
    for number in sorted(int(key) for key in plan["chains"]):
        chain = plan["chains"][str(number)]
        faults = list(chain["faults"])
        length = chain["length"]
        if outputs is None:
            faults.append("not simulated")
        elif length and number < count:
            expected = "".join(str(int(inputs[number][cycle - length + 1]) ^ (length & 1))
                               for cycle in range(length - 1, cycles))
            observed = outputs[number][length - 1:]
            if observed != expected:
                wrong = sum(1 for seen, wanted in zip(observed, expected) if seen != wanted)
                found = follows(inputs[number], outputs[number])
                if found is None:
                    shape = "scan_out does not follow scan_in"
                else:
                    shape = "scan_out follows scan_in after %d cycles%s" % (found[0], ", inverted" if found[1] else "")
                faults.append("%d of %d shifted bits wrong, %s" % (wrong, len(expected), shape))
        failed |= bool(faults)
        print("chain %2d  %-10s %5d  %s" % (number, chain["clock"], length,
                                            "FAIL: " + "; ".join(faults) if faults else "PASS"))
    print("scan flops %d, %s" % (plan["flops"], "; ".join(plan["coverage"]) or "each in exactly one chain"))
    print(plan["outside"])
    failed |= bool(plan["coverage"])
    for problem in problems:
        print(problem)
    simulation = finish - os.path.getmtime(os.path.join(folder, "plan.json"))
    print("level %s, %d cycles, wall time %.0f s, simulation %.0f s"
          % (plan["level"], cycles, time.time() - plan["start"], simulation))
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


def trace(options):
    os.makedirs(options.out, exist_ok=True)
    design = load_design([options.netlist] + ([options.partition] if options.partition else []),
                         options.out, options.kit, options.icg_model, options.sram_model)
    write_chain_list(design, os.path.join(options.out, "%s_chains.txt" % design.top))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("prepare", "trace"):
        command = commands.add_parser(name)
        command.add_argument("--kit", default=default_kit())
        command.add_argument("--icg-model", default="sim/icg_cell.sv")
        command.add_argument("--sram-model", default="sim/fakeram7_64x256.sv")
        command.add_argument("--out", required=True)
    prepare_command, trace_command = commands.choices["prepare"], commands.choices["trace"]
    prepare_command.add_argument("--level", choices=("iocb_port", "iocb"), required=True)
    prepare_command.add_argument("--port-netlist", required=True)
    prepare_command.add_argument("--port-chains", required=True)
    prepare_command.add_argument("--top-netlist")
    prepare_command.add_argument("--top-chains")
    prepare_command.add_argument("--seed", type=int, default=1)
    trace_command.add_argument("--netlist", required=True)
    trace_command.add_argument("--partition")
    check_command = commands.add_parser("check")
    check_command.add_argument("folder")
    check_command.add_argument("--sim-status", type=int, required=True)
    check_command.add_argument("--sim-log", default="")
    options = parser.parse_args()

    try:
        if options.command == "prepare":
            prepare(options)
            return 0
        if options.command == "trace":
            trace(options)
            return 0
        return check(options)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print("scan shift: %s" % error)
        print("SCAN SHIFT FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
