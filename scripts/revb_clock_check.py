#!/usr/bin/env python3
"""Clock branches of the RETRIED flops of revision B, and the sources of their netlist simulation."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402
from scan_shift import BUFFER, CLOCK_GATE, INVERTER, NetlistError  # noqa: E402

# Flop, role and the clock port that its branch must reach without a clock gate
FLOPS = (
    ("Sticky", "spare_chi_27_9_dffhqnx1", "clk_core"),
    ("First", "spare_regs_38_9_dffhqnx1", "pclk"),
    ("Second", "spare_regs_56_9_dffhqnx1", "pclk"),
)

# Registers that the checker samples, by the name that synthesis gave them
REGISTERS = (
    ("REVB_RETRY_TAKEN", "u_commit.u_chi_link.response_opcode_q[3]"),
    ("REVB_CORE_RESET_SYNC", "u_reset_sync_core.shift_q[1]"),
)

# Regional gates whose state the checker reports
GATES = (
    ("REVB_GATE_SCHED", "u_gate_ctrl.u_gate_sched.u_icg"),
    ("REVB_GATE_STORE", "u_gate_ctrl.u_gate_store.u_icg"),
)

BENCH_TOP = "iocb_tb.dut"


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    """A netlist name as a Verilog identifier inside a hierarchical path."""
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else "\\%s " % plain(name)


def find_instance(design, wanted):
    """Index of the top instance called wanted, or of the register that synthesis named wanted$suffix."""
    top = design.modules[design.top]
    for number, (cell, name, pins) in enumerate(top.instances):
        bare = plain(name)
        if bare == wanted or bare.split("$", 1)[0] == wanted:
            return number
    raise NetlistError("the top netlist has no instance %s" % wanted)


def branch(design, scope, net):
    """Cells from a clock pin's net back to a port: (instance, cell, net it drives), the port, the clock gates."""
    steps, gates = [], []
    for _ in range(10000):
        if net is None:
            return steps, None, gates
        module = design.module_of(scope)
        if net in module.inputs:
            if not scope:
                return steps, net, gates
            net, scope = design.outer_net(scope, net), scope[:-1]
            continue
        driver = module.drivers.get(net)
        if driver is None:
            return steps, None, gates
        number, pin = driver
        cell, name, pins = module.instances[number]
        if cell in design.modules:
            scope, net = scope + (number,), pin
            continue
        where = "/".join(filter(None, [design.name_of(scope), plain(name)]))
        steps.append((where, cell, net))
        if CLOCK_GATE.match(cell):
            gates.append(where)
        elif not (BUFFER.match(cell) or INVERTER.match(cell)):
            return steps, None, gates
        source = pins.get("CLK") or pins.get("A")
        net = source[0] if source else None
    return steps, None, gates


def describe(steps, root, flop):
    parts = [root or "no port"]
    for where, cell, net in reversed(steps):
        parts.append("%s (%s)" % (where, scan_shift.KIT_NAME.sub(r"\1", cell)))
    return " > ".join(parts + [flop])


def prepare(options):
    os.makedirs(options.out, exist_ok=True)
    for stale in ("branches.svh", "branches.json", "sources.f"):
        if os.path.exists(os.path.join(options.out, stale)):
            os.remove(os.path.join(options.out, stale))
    design = scan_shift.load_design([options.top_netlist, options.port_netlist], options.out, options.kit,
                                    options.icg_model, options.sram_model, "iocb")
    top = design.modules["iocb"]

    faults, lines, report = [], [], {}
    for role, flop, clock in FLOPS:
        number = find_instance(design, flop)
        cell, name, pins = top.instances[number]
        clock_net = (pins.get("CLK") or [None])[0]
        steps, root, gates = branch(design, (), clock_net)
        text = describe(steps, root, flop)
        problems = []
        if root != clock:
            problems.append("reaches %s, not %s" % (root or "no clock port", clock))
        if gates:
            problems.append("passes through the clock gate %s" % ", ".join(gates))
        print("%-7s %-26s %s" % (role.lower(), flop, text))
        print("%-7s %-26s %s" % ("", "", "FAIL: " + "; ".join(problems) if problems else
                                 "PASS: %s, %d buffers, no clock gate" % (clock, len(steps))))
        faults += ["%s %s" % (flop, problem) for problem in problems]
        report[flop] = {"role": role, "clock": clock, "root": root, "gates": gates, "net": clock_net,
                        "branch": [list(step) for step in steps]}
        lines.append('localparam string %sBranch = "%s";' % (role, text))
        lines.append('localparam string %sRoot = "%s";' % (role, root or ""))
        lines.append('localparam string %sGates = "%s";' % (role, " ".join(gates)))

    for macro, register in REGISTERS + GATES:
        name = top.instances[find_instance(design, register)][1]
        lines.append("`define %s %s.%s" % (macro, BENCH_TOP, escaped(name)))

    with open(os.path.join(options.out, "branches.svh"), "w") as handle:
        handle.write("// Clock branches traced in %s\n" % options.top_netlist)
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(options.out, "branches.json"), "w") as handle:
        json.dump({"netlist": options.top_netlist, "flops": report, "faults": faults}, handle, indent=1)

    sources = [os.path.join(options.out, "cells.v"), os.path.join(options.out, "gates.sv"), options.icg_model,
               options.sram_model, options.top_netlist, options.port_netlist]
    sources += json.load(open(options.design))["bench"]["files"] + [options.checker]
    with open(os.path.join(options.out, "sources.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")

    print("CLOCK BRANCHES FAIL" if faults else "CLOCK BRANCHES PASS")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--checker", default="tb/iocb_revb_clock_check.sv")
    parser.add_argument("--kit", default=scan_shift.default_kit())
    parser.add_argument("--icg-model", default="sim/icg_cell.sv")
    parser.add_argument("--sram-model", default="sim/fakeram7_64x256.sv")
    options = parser.parse_args()
    try:
        return prepare(options)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print("clock branches: %s" % error)
        print("CLOCK BRANCHES FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
