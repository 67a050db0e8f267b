#!/usr/bin/env python3
"""Copy of revision B's top netlist with the RETRIED sticky flop clocked from a leaf of clk_sched."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402

FLOP = "spare_chi_27_9_dffhqnx1"
GATE = "u_gate_ctrl.u_gate_sched.u_icg"


def leaf_behind(design, gate):
    """The first net behind the gate's output, through buffers, that clocks a flop."""
    top = design.modules[design.top]
    number = next((number for number, (cell, name, pins) in enumerate(top.instances) if name == gate), None)
    if number is None:
        sys.exit("no instance %s in the netlist" % gate)
    queue = [top.instances[number][2]["GCLK"][0]]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        outputs = []
        for load, pin in sorted(top.loads.get(net, ())):
            cell, name, pins = top.instances[load]
            if pin == "CLK" and (scan_shift.SCAN_FLOP.match(cell) or scan_shift.PLAIN_FLOP.match(cell)):
                return net
            if scan_shift.BUFFER.match(cell):
                outputs.append(pins["Y"][0])
        queue += sorted(outputs)
    sys.exit("no flop is clocked behind %s" % gate)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: revb_clock_broken.py TOP_NETLIST PORT_NETLIST OUTPUT")
    source, partition, target = sys.argv[1:]
    folder = os.path.dirname(os.path.abspath(target))
    os.makedirs(folder, exist_ok=True)
    design = scan_shift.load_design([source, partition], folder, scan_shift.default_kit(), "sim/icg_cell.sv",
                                    "sim/fakeram7_64x256.sv", "iocb")
    leaf = leaf_behind(design, GATE)

    with open(source) as handle:
        text = handle.read()
    match = re.search(r"[ \t]%s\s+\(" % re.escape(FLOP), text)
    if match is None:
        sys.exit("no instance %s in the netlist" % FLOP)
    stop = text.index(");", match.end()) + 2
    statement, count = re.subn(r"\.CLK\([^()]*\)", ".CLK(%s)" % leaf, text[match.start():stop], count=1)
    if count != 1:
        sys.exit("%s has no CLK connection" % FLOP)
    with open(target, "w") as handle:
        handle.write(text[:match.start()] + statement + text[stop:])
    print("%s moved onto %s behind %s in %s" % (FLOP, leaf, GATE, target))


if __name__ == "__main__":
    main()
