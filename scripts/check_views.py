#!/usr/bin/env python3
"""Hold a level's hand-off views to its final netlist.

Usage: check_views.py --top NAME --netlist FINAL.v [--lef ABSTRACT.lef --def FINAL.def
       --obstruct M1-M7] [--lib VIEW.lib ...] [--gds FINAL.gds [--allow-empty REGEX]]
"""

import argparse
import os
import re
import sys
import time

MOST_SHOWN = 10


class ParseError(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


class LineOf:
    """'line N' of a position, counted only when a message needs it."""

    def __init__(self, text, position):
        self.text, self.position = text, position

    def __str__(self):
        return "line %d" % line_of(self.text, self.position)


def bus_name(name):
    """Base name and bit of a pin such as scan_in[3], or the name and None."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bit_range(first, last):
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


# Netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<bad>.)
""", re.S | re.X)

DIRECTIONS = {"input", "output", "inout"}


def verilog_statements(text):
    """Statements as lists of (kind, value) with their first position."""
    tokens, start = [], None
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            raise ParseError("line %d: unexpected %r" % (line_of(text, match.start()), match.group()))
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        if start is None:
            start = match.start()
        if kind == "name" and value == "endmodule" and not tokens:
            yield [(kind, value)], start
            start = None
            continue
        if value == ";" and kind == "symbol":
            yield tokens, start
            tokens, start = [], None
            continue
        tokens.append((kind, value))
    if tokens:
        raise ParseError("line %d: statement without ';' at the end of the file" % line_of(text, start))


def is_expression(tokens):
    depth = 0
    for kind, value in tokens:
        if kind in ("name", "number") or value in ("[", "]", ":", ","):
            continue
        if value == "{":
            depth += 1
        elif value == "}":
            depth -= 1
            if depth < 0:
                return False
        else:
            return False
    return depth == 0


def check_connections(tokens):
    """A named connection list: .PIN(expression), ... with nothing else."""
    position = 0
    while position < len(tokens):
        if position and tokens[position] != ("symbol", ","):
            return False
        if position:
            position += 1
        if len(tokens) < position + 3 or tokens[position] != ("symbol", ".") \
                or tokens[position + 1][0] != "name" or tokens[position + 2] != ("symbol", "("):
            return False
        depth, end = 1, position + 3
        while depth:
            if end >= len(tokens):
                return False
            depth += {"(": 1, ")": -1}.get(tokens[end][1], 0)
            end += 1
        if not is_expression(tokens[position + 3:end - 1]):
            return False
        position = end
    return True


def read_netlist(path, top):
    """Ports of the top module ({name: (direction, bits or None)}) and the cells it instantiates."""
    text = open(path).read()
    modules, module, order = {}, None, []
    for tokens, start in verilog_statements(text):
        where = LineOf(text, start)
        if not tokens:
            raise ParseError("%s: empty statement" % where)
        values = [value for kind, value in tokens]
        head = values[0]
        if head == "module":
            if module is not None or len(values) < 3 or tokens[1][0] != "name":
                raise ParseError("%s: module statement not understood" % where)
            module = {"ports": {}, "cells": set()}
            modules[values[1]] = module
            order = [value for kind, value in tokens[2:] if kind == "name"]
            if values[2] != "(" or values[-1] != ")" or not is_expression(tokens[3:-1]):
                raise ParseError("%s: port list of %s not understood" % (where, values[1]))
            module["order"], module["declared"] = order, set(order)
            continue
        if module is None:
            raise ParseError("%s: %s outside a module" % (where, head))
        if head == "endmodule":
            missing = [name for name in module["order"] if name not in module["ports"]]
            if missing:
                raise ParseError("%s: ports without a direction: %s" % (where, " ".join(missing[:MOST_SHOWN])))
            module = None
        elif head in DIRECTIONS or head == "wire":
            rest, bits = tokens[1:], None
            if rest[:1] == [("symbol", "[")]:
                if len(rest) < 5 or [kind for kind, value in rest[1:5]] != ["number", "symbol", "number", "symbol"] \
                        or rest[2][1] != ":" or rest[4][1] != "]":
                    raise ParseError("%s: range of %s not understood" % (where, head))
                bits = bit_range(int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            names = [value for kind, value in rest[0::2]]
            if not rest or any(kind != "name" for kind, value in rest[0::2]) \
                    or any(token != ("symbol", ",") for token in rest[1::2]) or len(rest) % 2 == 0:
                raise ParseError("%s: %s declaration not understood" % (where, head))
            if head in DIRECTIONS:
                for name in names:
                    if name not in module["declared"]:
                        raise ParseError("%s: %s is declared but not in the port list" % (where, name))
                    if name in module["ports"]:
                        raise ParseError("%s: %s is declared twice" % (where, name))
                    module["ports"][name] = (head, bits)
        elif head == "assign":
            if ("symbol", "=") not in tokens:
                raise ParseError("%s: assignment not understood" % where)
            split = tokens.index(("symbol", "="))
            if not is_expression(tokens[1:split]) or not is_expression(tokens[split + 1:]):
                raise ParseError("%s: assignment not understood" % where)
        else:
            rest = tokens[1:]
            if rest[:1] == [("symbol", "#")]:
                raise ParseError("%s: parameterized instance of %s" % (where, head))
            if len(rest) < 3 or rest[0][0] != "name" or rest[1] != ("symbol", "(") or rest[-1] != ("symbol", ")") \
                    or not check_connections(rest[2:-1]):
                raise ParseError("%s: statement beginning '%s' not understood" % (where, " ".join(values[:4])))
            module["cells"].add(head)
    if module is not None:
        raise ParseError("module without endmodule")
    if top not in modules:
        raise ParseError("no module %s (found %s)" % (top, " ".join(sorted(modules)) or "none"))
    return modules[top]["ports"], modules[top]["cells"]


# Comparison with the netlist

def compare_pins(ports, pins, supplies):
    """Faults of {pin name: direction} against the netlist's ports."""
    faults, seen = [], set()
    for name, (direction, bits) in sorted(ports.items()):
        expected = [name] if bits is None else ["%s[%d]" % (name, bit) for bit in bits]
        for pin in expected:
            seen.add(pin)
            if pin not in pins:
                faults.append("%s (%s in the netlist) is missing" % (pin, direction))
            elif pins[pin] != direction:
                faults.append("%s is %s, the netlist's port is %s" % (pin, pins[pin], direction))
    for pin in sorted(set(pins) - seen):
        if pin in supplies:
            continue
        base, bit = bus_name(pin)
        if base in ports and ports[base][1] is not None:
            faults.append("%s lies outside the netlist's bus %s[%d:%d]"
                          % (pin, base, ports[base][1][0], ports[base][1][-1]))
        else:
            faults.append("%s is not a port of the netlist" % pin)
    return faults


# LEF

LEF_STATEMENTS = {
    "top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"},
    "MACRO": {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ"},
    "PIN": {"DIRECTION", "USE", "SHAPE", "PROPERTY", "MUSTJOIN", "TAPERRULE", "NETEXPR",
            "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPARTIALMETALAREA",
            "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
            "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
            "ANTENNAMAXCUTCAR"},
    "PORT": {"CLASS", "LAYER", "WIDTH", "RECT", "POLYGON", "PATH", "VIA"},
    "OBS": {"LAYER", "WIDTH", "RECT", "POLYGON", "PATH", "VIA"},
    "UNITS": {"DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"},
}
SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}


def lef_tokens(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in re.finditer(r'"[^"]*"|#.*|\S+', line):
            if not match.group().startswith("#"):
                tokens.append((match.group(), number))
    return tokens


def read_lef(path, top):
    """Size, pins ({name: (direction, use, layers)}) and obstructed layers of the macro named top."""
    tokens = lef_tokens(open(path).read())
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position][0] != ";":
            position += 1
            if position >= len(tokens):
                raise ParseError("line %d: statement without ';'" % tokens[start][1])
        position += 1
        return [word for word, line in tokens[start:position - 1]]

    def expect_end(name):
        nonlocal position
        if tokens[position][0] != "END" or (name and tokens[position + 1][0] != name):
            raise ParseError("line %d: END %s expected" % (tokens[position][1], name))
        position += 2 if name else 1

    def shapes(context):
        """LAYER and shape statements up to END; {layer: shape count}."""
        nonlocal position
        layers, layer = {}, None
        while tokens[position][0] != "END":
            word, line = tokens[position]
            if word not in LEF_STATEMENTS[context]:
                raise ParseError("line %d: '%s' not understood in %s" % (line, word, context))
            words = statement()
            if word == "LAYER":
                layer = words[1]
                layers.setdefault(layer, 0)
            elif word in SHAPES:
                if layer is None and word != "VIA":
                    raise ParseError("line %d: %s before any LAYER" % (line, word))
                if layer is not None:
                    layers[layer] += 1
        expect_end(None)
        return layers

    macros = {}
    while position < len(tokens):
        word, line = tokens[position]
        if word in LEF_STATEMENTS["top"]:
            statement()
        elif word == "UNITS":
            position += 1
            while tokens[position][0] != "END":
                if tokens[position][0] not in LEF_STATEMENTS["UNITS"]:
                    raise ParseError("line %d: '%s' not understood in UNITS" % tokens[position][::-1])
                statement()
            expect_end("UNITS")
        elif word == "MACRO":
            name = tokens[position + 1][0]
            position += 2
            macro = {"size": None, "pins": {}, "obstructions": {}}
            macros[name] = macro
            while tokens[position][0] != "END":
                word, line = tokens[position]
                if word == "PIN":
                    pin = tokens[position + 1][0]
                    position += 2
                    direction, use, layers = None, "SIGNAL", {}
                    while tokens[position][0] != "END":
                        word, line = tokens[position]
                        if word == "PORT":
                            position += 1
                            for layer, count in shapes("PORT").items():
                                layers[layer] = layers.get(layer, 0) + count
                        elif word in LEF_STATEMENTS["PIN"]:
                            words = statement()
                            if word == "DIRECTION":
                                direction = words[1].lower()
                            elif word == "USE":
                                use = words[1]
                        else:
                            raise ParseError("line %d: '%s' not understood in PIN %s" % (line, word, pin))
                    expect_end(pin)
                    if pin in macro["pins"]:
                        raise ParseError("line %d: PIN %s appears twice" % (line, pin))
                    macro["pins"][pin] = (direction, use, layers)
                elif word == "OBS":
                    position += 1
                    for layer, count in shapes("OBS").items():
                        macro["obstructions"][layer] = macro["obstructions"].get(layer, 0) + count
                elif word in LEF_STATEMENTS["MACRO"]:
                    words = statement()
                    if word == "SIZE":
                        if len(words) != 4 or words[2] != "BY":
                            raise ParseError("line %d: SIZE not understood" % line)
                        macro["size"] = (float(words[1]), float(words[3]))
                else:
                    raise ParseError("line %d: '%s' not understood in MACRO %s" % (line, word, name))
            expect_end(name)
        elif word == "END" and position + 1 < len(tokens) and tokens[position + 1][0] == "LIBRARY":
            position += 2
            if position != len(tokens):
                raise ParseError("line %d: text after END LIBRARY" % tokens[position][1])
        else:
            raise ParseError("line %d: '%s' not understood" % (line, word))
    if top not in macros:
        raise ParseError("no MACRO %s (found %s)" % (top, " ".join(sorted(macros)) or "none"))
    return macros[top]


def read_die(path):
    """Die width and height in microns from a DEF's header."""
    units, die = None, None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                xs, ys = [x for x, y in points], [y for x, y in points]
                die = (max(xs) - min(xs), max(ys) - min(ys))
            if line.lstrip().startswith(("COMPONENTS", "PINS", "ROW")):
                break
    if units is None or die is None:
        raise ParseError("no UNITS or DIEAREA ahead of the DEF's rows")
    return die[0] / units, die[1] / units


def layer_range(text):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)-\1(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError("give a layer range such as M1-M7, not %s" % text)
    return ["%s%d" % (match.group(1), level) for level in range(int(match.group(2)), int(match.group(3)) + 1)]


def check_lef(path, top, ports, die, obstruct):
    macro = read_lef(path, top)
    faults = []
    if macro["size"] is None:
        faults.append("no SIZE")
    elif die is not None and any(abs(a - b) > 5e-4 for a, b in zip(macro["size"], die)):
        faults.append("SIZE %g BY %g, the die is %g by %g" % (macro["size"] + die))
    supplies = {name for name, (direction, use, layers) in macro["pins"].items() if use in ("POWER", "GROUND")}
    signals = {name: direction for name, (direction, use, layers) in macro["pins"].items()}
    for name, (direction, use, layers) in sorted(macro["pins"].items()):
        if direction is None:
            faults.append("%s has no DIRECTION" % name)
        if not any(layers.values()):
            faults.append("%s has no shape on any layer" % name)
    faults += compare_pins(ports, {name: direction for name, direction in signals.items() if name not in supplies},
                           supplies)
    missing = [layer for layer in obstruct if not macro["obstructions"].get(layer)]
    if missing:
        faults.append("no obstruction on %s" % " ".join(missing))
    pin_layers = sorted({layer for direction, use, layers in macro["pins"].values() for layer in layers})
    summary = "%d signal and %d supply pins on %s, obstructions on %s" % (
        len(signals) - len(supplies), len(supplies), " ".join(pin_layers), " ".join(sorted(macro["obstructions"])))
    return faults, summary


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>[ \t\r]+)
  | (?P<newline>\n)
  | (?P<continued>\\[ \t]*\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<bad>.)
""", re.S | re.X)


def liberty_tokens(text):
    """(kind, value, line); a newline is kept, since a simple attribute must end on its own line."""
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        kind, value = match.lastgroup, match.group()
        if kind == "bad":
            raise ParseError("line %d: unexpected %r" % (line, value))
        if kind == "space":
            continue
        if kind in ("continued", "comment"):
            line += value.count("\n")
            continue
        if kind == "newline":
            yield "newline", value, line
            line += 1
            continue
        yield kind, value.strip('"') if kind == "string" else value, line


def read_liberty(path, top):
    """Pins of the cell named top ({name: direction}), its supply pins, and the library's name."""
    tokens = list(liberty_tokens(open(path).read()))
    position, stack = 0, []
    libraries, cells, types = [], {}, {}
    current_type, current_cell, current_bus = None, None, None

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position][0] == "newline":
            position += 1

    while True:
        skip_newlines()
        if position >= len(tokens):
            break
        kind, value, line = tokens[position]
        if value == "}" and kind == "symbol":
            if not stack:
                raise ParseError("line %d: '}' without a group" % line)
            group = stack.pop()
            if group[0] == "bus":
                current_bus = None
            position += 1
            continue
        if kind not in ("word", "string"):
            raise ParseError("line %d: '%s' not understood" % (line, value))
        name = value
        position += 1
        kind, value, line = tokens[position]
        if value == ":" and kind == "symbol":
            # Simple attribute: name : value ; on one line
            if tokens[position + 1][0] not in ("word", "string") or tokens[position + 2][1] != ";" \
                    or tokens[position + 2][0] != "symbol":
                raise ParseError("line %d: attribute %s not understood" % (line, name))
            attribute = tokens[position + 1][1]
            position += 3
            if stack and stack[-1][0] == "type" and name in ("bit_from", "bit_to"):
                types[current_type][name] = int(attribute)
            elif stack and stack[-1][0] == "pin" and name == "direction":
                for pin in stack[-1][1]:
                    current_cell["pins"][pin] = attribute
            elif stack and stack[-1][0] == "bus" and name in ("direction", "bus_type"):
                current_bus[name] = attribute
            continue
        if value != "(" or kind != "symbol":
            raise ParseError("line %d: '%s' not understood" % (line, name))
        # Group or complex attribute: name ( arguments ) followed by { or ;
        arguments = []
        position += 1
        while True:
            kind, value, line = tokens[position]
            position += 1
            if kind == "symbol" and value == ")":
                break
            if kind == "newline" or (kind == "symbol" and value not in (",",)):
                raise ParseError("line %d: arguments of %s not understood" % (line, name))
            if kind != "symbol":
                arguments.append(value)
        kind, value, line = tokens[position]
        position += 1
        if kind == "symbol" and value == ";":
            continue
        if kind != "symbol" or value != "{":
            raise ParseError("line %d: %s ( ... ) is followed by '%s'" % (line, name, value))
        stack.append((name, arguments))
        if name == "library":
            libraries.append(arguments[0] if arguments else "")
        elif name == "type":
            current_type = arguments[0]
            types[current_type] = {}
        elif name == "cell":
            current_cell = {"pins": {}, "buses": {}, "supplies": []}
            cells[arguments[0]] = current_cell
        elif name == "pg_pin":
            current_cell["supplies"] += arguments
        elif name == "bus":
            current_bus = {"name": arguments[0], "bits": []}
            current_cell["buses"][arguments[0]] = current_bus
        elif name == "pin" and current_bus is not None:
            current_bus["bits"] += arguments
    if stack:
        raise ParseError("group %s is not closed at the end of the file" % stack[-1][0])
    if len(libraries) != 1:
        raise ParseError("%d library groups" % len(libraries))
    if top not in cells:
        raise ParseError("no cell %s (found %s)" % (top, " ".join(sorted(cells)) or "none"))

    # Bits of each bus take the bus's direction unless they state their own
    cell = cells[top]
    pins, faults = dict(cell["pins"]), []
    for name, bus in cell["buses"].items():
        kind = types.get(bus.get("bus_type"))
        if kind is None or "bit_from" not in kind or "bit_to" not in kind:
            faults.append("bus %s has no type with bit_from and bit_to" % name)
            continue
        bits = bit_range(kind["bit_from"], kind["bit_to"])
        for pin in bus["bits"]:
            if bus_name(pin)[0] != name or bus_name(pin)[1] not in bits:
                faults.append("%s lies outside bus %s[%d:%d] of its type" % (pin, name, bits[0], bits[-1]))
        for bit in bits:
            pin = "%s[%d]" % (name, bit)
            if pin in pins and "direction" in bus and pins[pin] != bus["direction"]:
                faults.append("%s is %s inside bus %s, which is %s" % (pin, pins[pin], name, bus["direction"]))
            pins.setdefault(pin, bus.get("direction"))
    return libraries[0], pins, cell["supplies"], faults


def check_liberty(path, top, ports):
    library, pins, supplies, faults = read_liberty(path, top)
    for name, direction in sorted(pins.items()):
        if direction is None:
            faults.append("%s has no direction" % name)
    faults += compare_pins(ports, {name: direction for name, direction in pins.items() if name not in supplies},
                           set(supplies))
    return faults, "library %s, %d pins, %d supply pins" % (library, len(pins), len(supplies))


# GDS

def check_gds(path, top, cells, allow_empty):
    try:
        import klayout.db as layout_db
    except ImportError as error:
        raise ParseError("the layout reader can't be loaded (%s)" % error)
    layout = layout_db.Layout()
    layout.read(path)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        faults.append("top cells are %s, not %s alone" % (" ".join(tops) or "none", top))
    layers = list(layout.layer_indexes())
    empty, allowed = [], []
    for name in sorted(cells):
        cell = layout.cell(name)
        if cell is None:
            faults.append("cell %s of the netlist is absent" % name)
            continue
        if cell.child_cells() == 0 and not any(cell.shapes(layer).size() for layer in layers):
            if allow_empty and re.fullmatch(allow_empty, name):
                allowed.append(name)
            else:
                empty.append(name)
    if empty:
        faults.append("cells of the netlist without layout: %s" % " ".join(empty))
    summary = "%d cells of the netlist hold layout" % (len(cells) - len(empty) - len(allowed))
    if allowed:
        summary += ", empty as allowed: %s" % " ".join(allowed)
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--obstruct", type=layer_range, default=[])
    parser.add_argument("--lib", nargs="+", default=[])
    parser.add_argument("--gds")
    parser.add_argument("--allow-empty")
    options = parser.parse_args()

    failed = False

    def report(label, path, work):
        nonlocal failed
        start = time.time()
        try:
            if not os.path.isfile(path):
                raise ParseError("no such file")
            faults, summary = work()
        except (ParseError, OSError, ValueError, RuntimeError) as error:
            faults, summary = ["not read: %s" % error], ""
        except IndexError:
            faults, summary = ["not read: the file ends inside a statement or group"], ""
        verdict = "FAIL" if faults else "PASS"
        print("%s %s %s: %s%s (%.1f s)" % (options.top, label, path, summary and summary + ": ", verdict,
                                          time.time() - start))
        for fault in faults[:MOST_SHOWN]:
            print("  " + fault)
        if len(faults) > MOST_SHOWN:
            print("  and %d more" % (len(faults) - MOST_SHOWN))
        failed = failed or bool(faults)

    netlist = {}

    def load_netlist():
        netlist["ports"], netlist["cells"] = read_netlist(options.netlist, options.top)
        bits = sum(1 if bits is None else len(bits) for direction, bits in netlist["ports"].values())
        return [], "%d ports in %d names, %d kinds of cell" % (bits, len(netlist["ports"]), len(netlist["cells"]))

    report("netlist", options.netlist, load_netlist)
    if "ports" not in netlist:
        print("VIEWS CHECK FAIL")
        return 1

    if options.lef or options.def_file:
        if not (options.lef and options.def_file):
            parser.error("--lef and --def go together")
        die = []

        def load_die():
            die.extend(read_die(options.def_file))
            return [], "die %g by %g um" % tuple(die)

        report("DEF", options.def_file, load_die)
        report("LEF", options.lef, lambda: check_lef(options.lef, options.top, netlist["ports"],
                                                     tuple(die) if die else None, options.obstruct))
    for path in options.lib:
        report("Liberty", path, lambda: check_liberty(path, options.top, netlist["ports"]))
    if options.gds:
        report("GDS", options.gds, lambda: check_gds(options.gds, options.top, netlist["cells"], options.allow_empty))

    print("VIEWS CHECK FAIL" if failed else "VIEWS CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
