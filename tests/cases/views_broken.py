#!/usr/bin/env python3
"""Broken copies of a level's views, each of which scripts/check_views.py must fail."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_views.py")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


def fail(message):
    sys.exit("views_broken: " + message)


# LEF cases

def drop_pin(text):
    match = re.search(r"^  PIN (\S+\[\d+\])\n.*?^  END \1\n", text, re.M | re.S)
    if match is None:
        fail("no bus pin in the LEF")
    return text[:match.start()] + text[match.end():], match.group(1)


def drop_obstruction(text, layer):
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if match is None:
        fail("no OBS in the LEF")
    body = re.sub(r"^ *LAYER %s ;\n(?: *(?:RECT|POLYGON)[^\n]*\n)*" % layer, "", match.group(1), flags=re.M)
    if body == match.group(1):
        fail("no obstruction on %s in the LEF" % layer)
    return text[:match.start(1)] + body + text[match.end(1):]


def widen(text):
    match = re.search(r"^(  SIZE )([\d.]+)( BY [\d.]+ ;)$", text, re.M)
    if match is None:
        fail("no SIZE in the LEF")
    width = "%g" % (float(match.group(2)) + 0.054)
    return text[:match.start()] + match.group(1) + width + match.group(3) + text[match.end():]


def misspell_lef(text):
    match = re.search(r"^  PIN \S+\n", text, re.M)
    return text[:match.end()] + "    DIRECTON INPUT ;\n" + text[match.end():]


# Liberty cases

def flip_direction(text):
    match = re.search(r'^    pin\("([^"\[]+)"\) \{\n      direction : input;', text, re.M)
    if match is None:
        fail("no input pin at the cell's level in the Liberty view")
    flipped = match.group().replace("direction : input;", "direction : output;")
    return text[:match.start()] + flipped + text[match.end():], match.group(1)


def narrow_bus(text):
    match = re.search(r'^  type \("([^"]+)"\) \{\n(?:.*\n)*?    bit_from : (\d+);', text, re.M)
    if match is None:
        fail("no bus type in the Liberty view")
    start = match.end() - len(match.group(2)) - 1
    narrowed = text[:start] + str(int(match.group(2)) - 1) + text[start + len(match.group(2)):]
    return narrowed, "%s[%s]" % (match.group(1), match.group(2))


def misspell_liberty(text):
    match = re.search(r"^    pin\(\S+\) \{\n", text, re.M)
    return text[:match.end()] + "      direction input;\n" + text[match.end():]


# Netlist and GDS cases

def extra_statement(text):
    match = re.search(r"^module [^;]*;\n", text, re.M)
    if match is None:
        fail("no module in the netlist")
    return text[:match.end()] + " supply1 VDD;\n" + text[match.end():]


def empty_cell(source, target, top):
    import klayout.db as layout_db
    layout = layout_db.Layout()
    layout.read(source)
    names = sorted({instance.cell.name for instance in layout.cell(top).each_inst()})
    cells = [name for name in names if name.endswith("_ASAP7_75t_R") and layout.cell(name).child_cells() == 0]
    if not cells:
        fail("no cell to empty in the GDS")
    cell = layout.cell(cells[0])
    cell.clear_shapes()
    layout.write(target)
    return cells[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--obstruct", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--allow-empty")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    def out(name):
        return os.path.join(options.out, name)

    good = {"netlist": options.netlist, "lef": options.lef, "def": options.def_file, "lib": list(options.lib),
            "gds": options.gds}
    lef, lib, netlist = read(options.lef), read(options.lib[-1]), read(options.netlist)
    layer = options.obstruct.split("-")[-1]
    cases = []

    text, pin = drop_pin(lef)
    cases.append(("LEF pin dropped", {"lef": write(out("pin_dropped.lef"), text)},
                  r"^  %s \(\w+ in the netlist\) is missing$" % re.escape(pin)))
    cases.append(("LEF obstruction dropped", {"lef": write(out("obstruction_dropped.lef"),
                                                           drop_obstruction(lef, layer))},
                  r"^  no obstruction on %s$" % layer))
    cases.append(("LEF wider than the die", {"lef": write(out("widened.lef"), widen(lef))},
                  r"^  SIZE [\d.]+ BY [\d.]+, the die is"))
    cases.append(("LEF line not understood", {"lef": write(out("misspelt.lef"), misspell_lef(lef))},
                  r"^  not read: line \d+: 'DIRECTON' not understood in PIN"))

    text, pin = flip_direction(lib)
    cases.append(("Liberty direction flipped", {"lib": good["lib"][:-1] + [write(out("flipped.lib"), text)]},
                  r"^  %s is output, the netlist's port is input$" % re.escape(pin)))
    text, pin = narrow_bus(lib)
    cases.append(("Liberty bus narrowed", {"lib": good["lib"][:-1] + [write(out("narrowed.lib"), text)]},
                  r"^  %s lies outside bus " % re.escape(pin)))
    cases.append(("Liberty line not understood",
                  {"lib": good["lib"][:-1] + [write(out("misspelt.lib"), misspell_liberty(lib))]},
                  r"^  not read: line \d+: 'direction' not understood"))
    cases.append(("Liberty file missing", {"lib": good["lib"][:-1] + [out("absent.lib")]},
                  r"^  not read: no such file$"))

    cases.append(("netlist statement not understood",
                  {"netlist": write(out("extra_statement.v"), extra_statement(netlist))},
                  r"^  not read: line \d+: statement beginning 'supply1 VDD' not understood$"))
    cell = empty_cell(options.gds, out("emptied.gds"), options.top)
    cases.append(("GDS cell emptied", {"gds": out("emptied.gds")},
                  r"^  cells of the netlist without layout: .*\b%s\b" % re.escape(cell)))

    status = 0
    for name, change, expected in cases:
        inputs = dict(good, **change)
        command = [sys.executable, CHECK, "--top", options.top, "--netlist", inputs["netlist"],
                   "--lef", inputs["lef"], "--def", inputs["def"], "--obstruct", options.obstruct,
                   "--lib"] + inputs["lib"] + ["--gds", inputs["gds"]]
        if options.allow_empty:
            command += ["--allow-empty", options.allow_empty]
        run = subprocess.run(command, capture_output=True, text=True)
        lines = run.stdout.splitlines()
        if run.returncode != 0 and lines[-1:] == ["VIEWS CHECK FAIL"] and \
                any(re.search(expected, line) for line in lines):
            found = next(line.strip() for line in lines if re.search(expected, line))
            print("%-34s fails, as it must: %s" % (name, found))
        else:
            print("%-34s was not failed for its fault (exit %d)" % (name, run.returncode))
            print(run.stdout + run.stderr)
            status = 1
    print("VIEWS BROKEN %s" % ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
