#!/usr/bin/env python3
"""Broken copies of an SDC view, each of which scripts/check_sdc_views.py must fail."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_sdc_views.py")


def fail(message):
    sys.exit("sdc_views_broken: " + message)


def single_port_line(text, command, side):
    pattern = r"^%s -clock (\S+) -reference_pin \[get_pins \{([^}]+)\}\] -%s \S+ \[get_ports \{([^ }]+)\}\]$" % (
        command, side)
    match = re.search(pattern, text, re.M)
    if match is None:
        fail("no %s -%s of a single port against a reference pin in the view" % (command, side))
    return match


def drop_budget(text):
    match = single_port_line(text, "set_input_delay", "max")
    return text[:match.start()] + text[match.end() + 1:], match.group(3), match.group(1)


def source_helper(text):
    match = re.search(r"^set_units .*\n", text, re.M)
    if match is None:
        fail("no set_units in the view")
    return text[:match.start()] + "source /opt/signoff/sdc.tcl\n" + text[match.start():]


def helper_call(text):
    match = single_port_line(text, "set_output_delay", "max")
    line = match.group()
    clock = "-clock %s -reference_pin [get_pins {%s}]" % (match.group(1), match.group(2))
    changed = line.replace(clock, "{*}[at_mean_arrival %s]" % match.group(1))
    return text[:match.start()] + changed + text[match.end():]


def move_reference(text):
    """A budget placed against a register of another clock."""
    match = single_port_line(text, "set_output_delay", "min")
    others = sorted(set(re.findall(r"-clock (?!%s )\S+ -reference_pin \[get_pins \{([^}]+)\}\]" % match.group(1),
                                   text)))
    if not others:
        fail("no reference pin of another clock in the view")
    line = match.group().replace("{%s}" % match.group(2), "{%s}" % others[0])
    return text[:match.start()] + line + text[match.end():], match.group(3), others[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--work", required=True)
    options, check_options = parser.parse_known_args()
    os.makedirs(options.out, exist_ok=True)
    if not os.path.isfile(options.view):
        fail("no view %s" % options.view)
    text = open(options.view).read()
    match = re.fullmatch(r"(\w+)\.(\w+)\.sdc", os.path.basename(options.view))
    if match is None:
        fail("view %s is not named LEVEL.MODE.sdc" % options.view)
    mode = match.group(2)

    def write(name, content):
        path = os.path.join(options.out, "%s.%s" % (name, os.path.basename(options.view)))
        with open(path, "w") as handle:
            handle.write(content)
        return path

    cases = []
    broken, port, clock = drop_budget(text)
    cases.append(("budget dropped", write("budget_dropped", broken),
                  r"^  %s input delay max of %s \(\w+ \w+\) is missing from the view$"
                  % (re.escape(port), re.escape(clock))))
    cases.append(("helper sourced", write("helper_sourced", source_helper(text)),
                  r"^  line \d+: helper call left in: source /opt/signoff/sdc\.tcl$"))
    cases.append(("helper call left in", write("helper_call", helper_call(text)),
                  r"^  line \d+: helper call left in: .*at_mean_arrival"))
    broken, port, pin = move_reference(text)
    cases.append(("reference pin moved", write("reference_moved", broken),
                  r"^  %s output delay min of .* counts from %s in the view, " % (re.escape(port), re.escape(pin))))

    status = 0
    for name, path, expected in cases:
        work = os.path.join(options.work, name.replace(" ", "_"))
        command = [sys.executable, CHECK, "--view", path, "--modes", mode, "--work", work] + check_options
        run = subprocess.run(command, capture_output=True, text=True)
        lines = run.stdout.splitlines()
        if run.returncode != 0 and lines[-1:] == ["SDC VIEWS CHECK FAIL"] and \
                any(re.search(expected, line) for line in lines):
            found = next(line.strip() for line in lines if re.search(expected, line))
            print("%-22s fails, as it must: %s" % (name, found[:150]))
            print("%-22s %s" % ("", lines[0]))
        else:
            print("%-22s was not failed for its fault (exit %d)" % (name, run.returncode))
            print(run.stdout + run.stderr)
            status = 1
    print("SDC VIEWS BROKEN %s" % ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
