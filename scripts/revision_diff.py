#!/usr/bin/env python3
"""Registers, macro pins and outputs whose fan-in cone differs between two netlists of one top."""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEGMENT = 4096
SEGMENTS = 24
WORDS = SEGMENT * SEGMENTS


def biased_word():
    """Random bits in segments, each with its own chance of a one (1/16 to 15/16), so that
    wide decodes and rare enables are reached too."""
    word = 0
    for _ in range(SEGMENTS):
        depth = random.choice((-4, -2, -1, 0, 0, 1, 2, 4))
        part = random.getrandbits(SEGMENT)
        for _ in range(abs(depth)):
            part = part & random.getrandbits(SEGMENT) if depth > 0 else part | random.getrandbits(SEGMENT)
        word = (word << SEGMENT) | part
    return word


# Liberty
def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """(name, body) of each group of this kind, at any depth."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth:
            index = text.find("{", index), text.find("}", index)
            opening, closing = index
            if opening != -1 and opening < closing:
                depth, index = depth + 1, opening + 1
            else:
                depth, index = depth - 1, closing + 1
        yield match[1], text[match.end():index - 1]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs, self.outputs = [], {}
        self.state, self.next_state = None, None


def read_cells(paths):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for name, body in groups(text, "cell"):
            cell = Cell(name)
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if flop:
                cell.state = flop[1]
                cell.next_state = re.search(r'next_state\s*:\s*"([^"]+)"', flop[3])[1]
            for pin, pin_body in groups(body, "pin"):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
                if direction and direction[1] == "output":
                    cell.outputs[pin] = function[1] if function else None
                elif direction and direction[1] == "input":
                    cell.inputs.append(pin)
            for bus, bus_body in groups(body, "bus"):
                for pin, pin_body in groups(bus_body, "pin"):
                    direction = re.search(r"direction\s*:\s*(\w+)", bus_body + pin_body)
                    if direction and direction[1] == "output":
                        cell.outputs[pin] = None
                    else:
                        cell.inputs.append(pin)
            if re.search(r"\bstatetable\b|\blatch\s*\(", body):
                cell.outputs = dict.fromkeys(cell.outputs)
            cells.setdefault(name, cell)
    return cells


COMPILED = {}


def run(function, words, masks):
    code = COMPILED.get(function)
    if code is None:
        code = COMPILED[function] = compile(python_of(function), function, "eval")
    return eval(code, {}, {"v": words, "m": masks}) & masks


def python_of(function):
    """A Liberty function as a Python expression over words held in v[...], with m the mask of all ones.
    Precedence, highest first: ' and !, then ^, then * & or a space, then + |."""
    tokens = re.findall(r"\w+|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            text = f"(m ^ {factor()})"
        elif token == "(":
            text = expression()
            take()
        elif token in ("0", "1"):
            text = "m" if token == "1" else "0"
        else:
            text = f"v[{token!r}]"
        while peek() == "'":
            take()
            text = f"(m ^ {text})"
        return text

    def exclusive():
        text = factor()
        while peek() == "^":
            take()
            text = f"({text} ^ {factor()})"
        return text

    def product():
        text = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {exclusive()})"
        return text

    def expression():
        text = product()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {product()})"
        return text

    return expression()


# Netlist
def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.S)[1]
    widths = {}
    inputs, outputs = [], []
    for kind, width, names in re.findall(r"\b(input|output|wire)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if kind == "input":
                inputs += bits
            elif kind == "output":
                outputs += bits
    instances = []
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
        instances.append((cell, name.lstrip("\\"), connections))
    assigns = [(left.strip(), right.strip()) for left, right in re.findall(r"\bassign\s+([^=]+)=\s*([^;]+);", body)]
    return inputs, outputs, instances, assigns


def plain(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def constant(net):
    match = re.fullmatch(r"\d*'b([01])", net)
    return int(match[1]) if match else None


class Design:
    def __init__(self, path, top, cells):
        self.inputs, self.outputs, instances, assigns = read_netlist(path, top)
        self.drivers = {}
        self.sinks = {}
        self.sources = {}
        self.comb = []
        for cell_name, name, connections in instances:
            cell = cells.get(cell_name)
            if cell is None and not connections:
                continue
            if cell is None:
                raise SystemExit(f"revision_diff: {path}: no Liberty cell {cell_name} for {name}")
            nets = {pin: plain(net) for pin, net in connections.items()}
            if cell.state:
                state = f"{name}"
                for pin, function in cell.outputs.items():
                    if pin in nets:
                        self.drivers[nets[pin]] = ("state", name, function, cell.state)
                self.sinks[f"{name}:next"] = (cell.next_state, {pin: nets.get(pin) for pin in cell.inputs}, cell.state)
                self.sources[state] = True
            elif all(function is not None for function in cell.outputs.values()) and cell.outputs:
                for pin, function in cell.outputs.items():
                    if pin in nets:
                        self.drivers[nets[pin]] = ("gate", name, function, {p: nets.get(p) for p in cell.inputs})
            else:
                # Macros and clock gates: outputs are free, inputs are compared.
                for pin in cell.outputs:
                    if pin in nets:
                        self.drivers[nets[pin]] = ("free", f"{name}/{pin}")
                for pin in cell.inputs:
                    if pin in nets:
                        self.sinks[f"{name}/{pin}"] = ("net", nets[pin])
        for left, right in assigns:
            self.drivers[plain(left)] = ("alias", plain(right))
        for port in self.outputs:
            self.sinks[port] = ("net", port)

    def signatures(self):
        """A hash of each sink's cone from the functions of its gates and the names of its sources, with
        buffers passed through, so that sizes and thresholds drop out."""
        memo = {}

        def of(net):
            if net is None or constant(net) is not None:
                return ("const", constant(net))
            if net in memo:
                return memo[net]
            stack = [net]
            while stack:
                top = stack[-1]
                if top in memo:
                    stack.pop()
                    continue
                driver = self.drivers.get(top)
                if driver is None:
                    memo[top] = hash(("port", top)) if top in self.inputs else hash(("undriven",))
                elif driver[0] == "free":
                    memo[top] = hash(("free", driver[1]))
                elif driver[0] == "state":
                    memo[top] = hash(("state", driver[1], driver[2]))
                elif driver[0] == "alias":
                    if driver[1] not in memo and constant(driver[1]) is None:
                        stack.append(driver[1])
                        continue
                    memo[top] = of(driver[1])
                else:
                    _, name, function, pins = driver
                    waiting = [n for n in pins.values() if n is not None and constant(n) is None and n not in memo]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    inputs = [of(n) for _, n in sorted(pins.items())]
                    memo[top] = inputs[0] if function.strip("() ") in pins and len(pins) == 1 else hash((function, *inputs))
                stack.pop()
            return memo[net]

        results = {}
        for key, sink in self.sinks.items():
            if sink[0] == "net":
                results[key] = of(sink[1])
            else:
                function, pins, state = sink
                results[key] = hash((function, *(of(n) for _, n in sorted(pins.items()))))
        return results

    def evaluate(self, shared):
        values = {}
        masks = (1 << WORDS) - 1

        def source(key):
            if key not in shared:
                shared[key] = biased_word()
            return shared[key]

        def net_value(net):
            if net is None:
                return 0
            fixed = constant(net)
            if fixed is not None:
                return masks if fixed else 0
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                fixed = constant(top)
                if fixed is not None:
                    values[top] = masks if fixed else 0
                    stack.pop()
                    continue
                driver = self.drivers.get(top)
                if driver is None:
                    values[top] = source(f"port:{top}") if top in self.inputs else 0
                    stack.pop()
                    continue
                if driver[0] == "free":
                    values[top] = source(f"free:{driver[1]}")
                    stack.pop()
                elif driver[0] == "state":
                    _, name, function, state = driver
                    word = source(f"state:{name}")
                    values[top] = run(function, {state: word}, masks)
                    stack.pop()
                elif driver[0] == "alias":
                    if driver[1] in values or constant(driver[1]) is not None:
                        values[top] = net_value_cached(driver[1])
                        stack.pop()
                    else:
                        stack.append(driver[1])
                else:
                    _, name, function, pins = driver
                    waiting = [n for n in pins.values() if n is not None and n not in values and constant(n) is None]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    words = {pin: net_value_cached(n) for pin, n in pins.items()}
                    values[top] = run(function, words, masks)
                    stack.pop()
            return values[net]

        def net_value_cached(net):
            if net is None:
                return 0
            fixed = constant(net)
            if fixed is not None:
                return masks if fixed else 0
            return values[net]

        results = {}
        for key, sink in self.sinks.items():
            if sink[0] == "net":
                results[key] = net_value(sink[1])
            else:
                function, pins, state = sink
                words = {pin: net_value(n) for pin, n in pins.items()}
                results[key] = run(function, words, masks)
        self.values = values
        return results


def truth_rows(function, pins):
    """ON-set rows of a gate's function over its pins, for BLIF."""
    rows = []
    count = len(pins)
    for index in range(1 << count):
        words = {pin: (index >> (count - 1 - position)) & 1 for position, pin in enumerate(pins)}
        if run(function, words, 1):
            rows.append("".join(str(words[pin]) for pin in pins))
    return rows


def write_blif(design, path, keys, sources):
    """The design cut at its registers and macros: sources are inputs, the keyed sinks outputs."""
    ids = {}

    def name(net):
        return ids.setdefault(net, f"n{len(ids)}")

    lines = [".model cut"]
    gates = []
    inputs = set()
    for net, driver in design.drivers.items():
        if driver[0] == "free":
            source = "free:" + driver[1]
            inputs.add(source)
            gates.append((name(net), [name(source)], ["1"]))
        elif driver[0] == "state":
            _, instance, function, state = driver
            source = "state:" + instance
            inputs.add(source)
            gates.append((name(net), [name(source)], ["1"] if truth_rows(function, [state]) == ["1"] else ["0"]))
        elif driver[0] == "alias":
            gates.append((name(net), [name(driver[1])], ["1"]))
        else:
            _, instance, function, pins = driver
            order = sorted(pins)
            gates.append((name(net), [name(pins[pin]) for pin in order], truth_rows(function, order)))
    for port in design.inputs:
        inputs.add("port:" + port)
        gates.append((name(port), [name("port:" + port)], ["1"]))
    outputs = []
    for key in keys:
        sink = design.sinks[key]
        target = f"key{keys[key]}"
        if sink[0] == "net":
            gates.append((target, [name(sink[1])], ["1"]))
        else:
            function, pins, state = sink
            order = sorted(pins)
            gates.append((target, [name(pins[pin]) for pin in order], truth_rows(function, order)))
        outputs.append(target)
    driven = {gate[0] for gate in gates}
    for net in list(ids):
        fixed = constant(net)
        if fixed is not None and ids[net] not in driven:
            gates.append((ids[net], [], ["1"] if fixed else []))
            driven.add(ids[net])
    lines.append(".inputs " + " ".join(f"source{sources[source]}" for source in sorted(sources, key=sources.get)))
    for source in inputs:
        gates.append((name(source), [f"source{sources[source]}"], ["1"]))
    for net, identifier in ids.items():
        if identifier not in driven and net not in inputs and constant(net) is None:
            gates.append((identifier, [], []))
    lines.append(".outputs " + " ".join(outputs))
    for out, ins, rows in gates:
        lines.append(".names " + " ".join(ins + [out]))
        for row in rows:
            lines.append(f"{row} 1" if ins else "1")
        if not rows and not ins:
            pass
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--first", required=True, help="the netlist before the change")
    parser.add_argument("--second", required=True, help="the netlist after it")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", help="folder for the cut netlists and the proof of the cones that random states did not tell apart")
    args = parser.parse_args()

    random.seed(args.seed)
    cells = read_cells(args.lib)
    first = Design(args.first, args.top, cells)
    second = Design(args.second, args.top, cells)
    shared = {}
    before = first.evaluate(shared)
    after = second.evaluate(shared)

    shapes = first.signatures(), second.signatures()
    changed = sorted(key for key in before.keys() & after.keys() if before[key] != after[key])
    reshaped = sorted(key for key in before.keys() & after.keys()
                      if before[key] == after[key] and shapes[0][key] != shapes[1][key])
    if args.work and reshaped:
        import os
        import subprocess
        os.makedirs(args.work, exist_ok=True)
        keys = {key: index for index, key in enumerate(reshaped)}
        open(f"{args.work}/proof.log", "w").close()
        sources = {}
        for design in (first, second):
            for net, driver in design.drivers.items():
                if driver[0] in ("free", "state"):
                    sources.setdefault(f"{driver[0]}:{driver[1]}", len(sources))
            for port in design.inputs:
                sources.setdefault("port:" + port, len(sources))
        # ABC names one differing output a run, so each found one is taken out and the rest proved again.
        proved_changed = []
        while keys:
            write_blif(first, f"{args.work}/first.blif", keys, sources)
            write_blif(second, f"{args.work}/second.blif", keys, sources)
            result = subprocess.run(["yosys-abc", "-c", f"cec -T 600 {args.work}/first.blif {args.work}/second.blif"],
                                    capture_output=True, text=True)
            with open(f"{args.work}/proof.log", "a") as log:
                log.write(result.stdout[-2000:] + result.stderr[-2000:])
            if "Networks are equivalent" in result.stdout:
                break
            found = re.search(r"Verification failed for at least \d+ outputs:\s+key(\d+)", result.stdout)
            if not found:
                raise SystemExit(f"revision_diff: the proof ended with no answer; see {args.work}/proof.log")
            index = int(found[1])
            name = next(key for key, number in keys.items() if number == index)
            proved_changed.append(name)
            del keys[name]
        changed = sorted(changed + proved_changed)
        reshaped = [key for key in reshaped if key not in proved_changed]
    only_first = sorted(before.keys() - after.keys())
    only_second = sorted(after.keys() - before.keys())
    read_new = sorted(key[6:] for key in shared if key.startswith("state:") and key[6:] + ":next" not in before)
    lines = [f"compared {len(before.keys() & after.keys())} registers, macro pins and outputs "
             f"on {WORDS} random states and inputs"]
    lines += [f"changed {key}" for key in changed]
    lines += [f"cone rebuilt, " + ("proved equal" if args.work else "no difference in the random states") + f" {key}" for key in reshaped]
    lines += [f"only in {args.first}: {key}" for key in only_first]
    lines += [f"only in {args.second}: {key}" for key in only_second]
    lines += [f"register only in {args.second}, read by the changed cones: {name}" for name in read_new]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))
    print(f"revision diff: {len(changed)} changed, {len(reshaped)} rebuilt without a difference seen, {len(only_first)} only before, {len(only_second)} only after")


if __name__ == "__main__":
    sys.exit(main())
