#!/usr/bin/env python3
"""Hold a level's SDC views to the project's SDC as sign-off reads it."""

import argparse
import collections
import os
import re
import subprocess
import sys
import time

MOST_SHOWN = 10
SLACK_TOLERANCE = 0.5
DELAY_TOLERANCE = 0.001
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_view_session.tcl")
GENERATOR = "scripts/sdc_views.tcl"

SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "create_clock", "create_generated_clock", "current_design",
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports",
    "group_path", "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
    "set_wire_load_mode", "set_wire_load_model", "list",
}
HELPER = {"source", "at_mean_arrival", "mean_clock_arrival", "pin_hold_delay"}
EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing", "set_clock_groups"}
DELAYS = {"set_input_delay": "input", "set_output_delay": "output"}
NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")


class ParseError(Exception):
    pass


# Tcl words

def split_words(text):
    """Words of one command: braces and brackets nested, quotes, bare words."""
    words, position = [], 0
    while True:
        while position < len(text) and text[position] in " \t":
            position += 1
        if position >= len(text):
            return words
        start = position
        if text.startswith("{*}", position) and position + 3 < len(text) and text[position + 3] not in " \t":
            position += 3
        if text[position] in "{[":
            depth = 0
            while True:
                if position >= len(text):
                    raise ParseError("unbalanced %s" % text[start])
                character = text[position]
                if character == "\\":
                    position += 2
                    continue
                if character in "{[":
                    depth += 1
                elif character in "}]":
                    depth -= 1
                position += 1
                if depth == 0:
                    break
            if position < len(text) and text[position] not in " \t":
                raise ParseError("text after a closing %s" % text[position - 1])
            words.append(text[start:position])
        elif text[position] == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise ParseError("unbalanced quote")
            words.append(text[start:end + 1])
            position = end + 1
        else:
            while position < len(text) and text[position] not in " \t":
                position += 1
            words.append(text[start:position])


def commands(text):
    """(line number, words) of every command, continuation lines joined, comments dropped."""
    found, pending, first = [], "", None
    for number, line in enumerate(text.splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if first is None:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        pending += line
        try:
            found.append((first, split_words(pending.strip())))
        except ParseError as error:
            raise ParseError("line %d: %s" % (first, error))
        pending, first = "", None
    if pending:
        raise ParseError("line %d: command continues past the end" % first)
    return found


def objects(word):
    """[(kind, name)] of an object word: [get_ports {a b}], [list [...] [...]], a bare clock name."""
    if not word.startswith("["):
        return [("clock", word.strip("{}"))]
    inner = split_words(word[1:-1].strip())
    if not inner:
        raise ParseError("empty brackets")
    if inner[0] == "list":
        return [found for part in inner[1:] for found in objects(part)]
    kinds = {"get_ports": "port", "get_pins": "pin", "get_clocks": "clock", "get_cells": "cell",
             "get_nets": "net", "get_lib_cells": "lib_cell", "get_lib_pins": "lib_pin"}
    if inner[0] not in kinds or len(inner) != 2:
        raise ParseError("objects not understood: %s" % word)
    names = inner[1][1:-1] if inner[1].startswith("{") else inner[1]
    return [(kinds[inner[0]], name) for name in names.split()]


def normal(words):
    """A command's text with numbers rounded and objects sorted, to compare."""
    parts = []
    for word in words:
        if NUMBER.match(word):
            parts.append("%.3f" % float(word))
        elif word.startswith("["):
            parts.append("[%s]" % " ".join("%s:%s" % pair for pair in sorted(objects(word))))
        else:
            parts.append(word)
    return " ".join(parts)


# Constraints as the timer wrote them

def read_dump(path):
    """Port delays {(port, kind, clock, clock edge, edge, side): (value, reference pin)},
    exceptions and other constraints as Counters of their normal text."""
    delays, exceptions, others = {}, collections.Counter(), collections.Counter()
    for line, words in commands(open(path).read()):
        command = words[0]
        if command in DELAYS:
            value, clock, reference, ports = None, None, None, None
            sides, edges, clock_edge = [], [], "rise"
            position = 1
            while position < len(words):
                word = words[position]
                if word in ("-clock", "-reference_pin"):
                    if position + 1 >= len(words):
                        raise ParseError("line %d: %s without a value" % (line, word))
                    named = objects(words[position + 1])
                    if len(named) != 1:
                        raise ParseError("line %d: %s names %d objects" % (line, word, len(named)))
                    if word == "-clock":
                        clock = named[0][1]
                    else:
                        reference = named[0][1]
                    position += 2
                    continue
                if word in ("-min", "-max"):
                    sides.append(word[1:])
                elif word in ("-rise", "-fall"):
                    edges.append(word[1:])
                elif word == "-clock_fall":
                    clock_edge = "fall"
                elif word == "-add_delay":
                    pass
                elif NUMBER.match(word) and value is None:
                    value = float(word)
                elif word.startswith("[") and ports is None:
                    ports = [name for kind, name in objects(word) if kind == "port"]
                else:
                    raise ParseError("line %d: '%s' not understood in %s" % (line, word, command))
                position += 1
            if value is None or ports is None:
                raise ParseError("line %d: %s without a value or ports" % (line, command))
            for port in ports:
                for side in sides or ["min", "max"]:
                    for edge in edges or ["rise", "fall"]:
                        delays[(port, DELAYS[command], clock or "", clock_edge, edge, side)] = (value, reference)
        elif command in EXCEPTIONS:
            exceptions[normal(words)] += 1
        else:
            others[normal(words)] += 1
    return delays, exceptions, others


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            raise ParseError("%s line %d not understood" % (path, number))
        values = []
        for field in fields[1:]:
            if field == "-":
                values.append(None)
                continue
            try:
                value = float(field)
            except ValueError:
                raise ParseError("%s line %d: slack '%s' not understood" % (path, number, field))
            values.append(None if abs(value) >= 1e29 or value != value else value)
        slacks[fields[0]] = values
    return slacks


# The view's own text

def lint(path, source, netlist, spef):
    """Faults of a view that a plain timer session could not read as SDC."""
    text = open(path).read()
    faults = []
    head = text.splitlines()[:1]
    expected = "# Generated by %s from %s, %s and %s" % (GENERATOR, source, netlist, spef)
    if not head or not head[0].startswith(expected):
        faults.append("line 1 does not say '%s'" % expected)
    for line, words in commands(text):
        named = words[0]
        if named in HELPER:
            faults.append("line %d: helper call left in: %s" % (line, " ".join(words)[:120]))
            continue
        if named not in SDC_COMMANDS:
            faults.append("line %d: not an SDC command: %s" % (line, named))
            continue
        for word in words[1:]:
            bare = re.sub(r"\{[^{}]*\}", "", word)
            if "{*}" in word or "$" in bare:
                faults.append("line %d: Tcl substitution left in: %s" % (line, word[:80]))
            for inner in re.findall(r"\[\s*([^\s\]]+)", bare):
                if inner in HELPER:
                    faults.append("line %d: helper call left in: %s" % (line, word[:80]))
                elif inner not in SDC_COMMANDS:
                    faults.append("line %d: not an SDC command: %s" % (line, inner))
    return faults


# Sessions

def run_sessions(jobs, options):
    """Run (name, timer, environment, log) sessions two at a time; {name: fault or None}."""
    results, running, waiting = {}, [], list(jobs)
    deadline = {}
    while waiting or running:
        while waiting and len(running) < 2:
            name, timer, environment, log = waiting.pop(0)
            handle = open(log, "w")
            process = subprocess.Popen([timer, "-threads", "1", "-no_init", "-no_splash", "-exit", SESSION],
                                       env=dict(os.environ, **environment), stdout=handle,
                                       stderr=subprocess.STDOUT)
            running.append((name, process, handle, log))
            deadline[name] = time.time() + options.timeout
        time.sleep(0.5)
        for entry in list(running):
            name, process, handle, log = entry
            code = process.poll()
            if code is None and time.time() < deadline[name]:
                continue
            if code is None:
                process.kill()
                process.wait()
                code = "time-out after %d s" % options.timeout
            handle.close()
            running.remove(entry)
            lines = open(log).read().splitlines()
            errors = [line for line in lines if line.startswith(("Error", "[ERROR", "HELPER LOADED"))]
            if code != 0 or "SESSION DONE" not in lines or errors:
                shown = errors[:3] or lines[-3:]
                results[name] = "%s session failed (exit %s, %s): %s" % (name, code, log, " | ".join(shown))
            else:
                results[name] = None
    return results


def compare(mode, view, options):
    """Faults and summary of one mode's view against its source."""
    source = os.path.join(options.sources, "%s.%s.sdc" % (options.top, mode))
    for path in (view, source, options.netlist, options.spef, *options.lib, *options.lef):
        if not os.path.isfile(path):
            return ["not read: %s: no such file" % path], ""
    try:
        faults = lint(view, source, options.netlist, options.spef)
    except ParseError as error:
        return ["not read: %s" % error], ""

    os.makedirs(options.work, exist_ok=True)
    # The source is read as sign-off reads it, in OpenROAD with the abstracts,
    # where the helper leaves the macros out of the clock sinks. The view is
    # read by OpenSTA alone, as a timer that has only the netlist, the SPEF
    # and the Liberty views.
    jobs = []
    for name, timer, sdc, helper, lefs in (("source", "openroad", source, "1", options.lef),
                                           ("view", "sta", view, "0", [])):
        dump = os.path.join(options.work, "%s.%s.%s" % (options.top, mode, name))
        for suffix in (".sdc", ".slack"):
            if os.path.exists(dump + suffix):
                os.remove(dump + suffix)
        environment = {"SDC_CHECK_DESIGN": options.top, "SDC_CHECK_SDC": sdc, "SDC_CHECK_DUMP": dump,
                       "SDC_CHECK_HELPER": helper, "SDC_CHECK_LIBS": " ".join(options.lib),
                       "SDC_CHECK_LEFS": " ".join(lefs),
                       "SDC_CHECK_NETLIST": options.netlist, "SDC_CHECK_SPEF": options.spef}
        jobs.append((name, timer, environment, dump + ".log"))
    sessions = run_sessions(jobs, options)
    faults += [fault for fault in sessions.values() if fault]
    if any(sessions.values()):
        return faults, ""

    read = {}
    for name in ("source", "view"):
        dump = os.path.join(options.work, "%s.%s.%s" % (options.top, mode, name))
        try:
            read[name] = read_dump(dump + ".sdc") + (read_slacks(dump + ".slack"),)
        except (OSError, ParseError) as error:
            faults.append("%s dump not read: %s" % (name, error))
    if len(read) != 2:
        return faults, ""
    delays, exceptions, others, slacks = read["source"]
    view_delays, view_exceptions, view_others, view_slacks = read["view"]

    # Port delays
    ports = {key[0] for key in delays} | {key[0] for key in view_delays}
    for key in sorted(set(delays) | set(view_delays)):
        port, kind, clock, clock_edge, edge, side = key
        label = "%s %s delay %s of %s (%s %s)" % (port, kind, side, clock, edge, clock_edge)
        if key not in view_delays:
            faults.append("%s is missing from the view" % label)
        elif key not in delays:
            faults.append("%s is not in the source" % label)
        else:
            (value, reference), (view_value, view_reference) = delays[key], view_delays[key]
            if abs(value - view_value) > DELAY_TOLERANCE:
                faults.append("%s is %g in the view, %g in the source" % (label, view_value, value))
            if reference != view_reference:
                faults.append("%s counts from %s in the view, %s in the source" % (label, view_reference, reference))

    # Exceptions and the rest
    for kind, ours, theirs in (("exception", exceptions, view_exceptions), ("constraint", others, view_others)):
        for text in sorted((ours - theirs).elements()):
            faults.append("%s missing from the view: %s" % (kind, text[:160]))
        for text in sorted((theirs - ours).elements()):
            faults.append("%s not in the source: %s" % (kind, text[:160]))

    # Worst slack of every port. The clock ports and the ports held by case
    # analysis are compared too, but left out of the worst data port slack.
    held = set()
    for text in list(others) + list(exceptions):
        if text.startswith(("create_clock ", "set_case_analysis ")):
            held.update(name for name in re.findall(r"port:(\S+?)[\] ]", text))
    worst = {}
    largest, compared = 0.0, 0
    for port in sorted(set(slacks) | set(view_slacks)):
        if port not in slacks or port not in view_slacks:
            faults.append("port %s timed in one session only" % port)
            continue
        for check, ours, theirs in zip(("setup", "hold"), slacks[port], view_slacks[port]):
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                shown = ["no path" if value is None else "%.2f ps" % value for value in (theirs, ours)]
                faults.append("%s slack of %s is %s in the view, %s in the source" % (check, port, *shown))
                continue
            compared += 1
            largest = max(largest, abs(ours - theirs))
            if port not in held:
                for name, value in (("source", ours), ("view", theirs)):
                    worst[(name, check)] = min(worst.get((name, check), value), value)
            if abs(ours - theirs) > SLACK_TOLERANCE:
                faults.append("%s slack of %s is %.2f ps in the view, %.2f ps in the source"
                              % (check, port, theirs, ours))
    if not ports or not compared:
        faults.append("nothing compared: %d ports with delays, %d slacks" % (len(ports), compared))
    summary = "%d ports, %d exceptions, %d other constraints, %d port slacks, largest slack difference %.3f ps" % (
        len(ports), sum(exceptions.values()), sum(others.values()), compared, largest)
    if len(worst) == 4:
        summary += ", worst data port setup / hold %.1f / %.1f ps (source %.1f / %.1f)" % (
            worst[("view", "setup")], worst[("view", "hold")], worst[("source", "setup")], worst[("source", "hold")])
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cells and macros")
    parser.add_argument("--views", help="folder of the views, LEVEL.MODE.sdc")
    parser.add_argument("--view", help="one view file, with exactly one mode")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sources", default="constraints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    if bool(options.view) == bool(options.views) or (options.view and len(options.modes) != 1):
        parser.error("give --views, or --view with one mode")

    failed = False
    for mode in options.modes:
        start = time.time()
        view = options.view or os.path.join(options.views, "%s.%s.sdc" % (options.top, mode))
        try:
            faults, summary = compare(mode, view, options)
        except Exception as error:
            faults, summary = ["check stopped: %r" % error], ""
        verdict = "FAIL" if faults else "PASS"
        print("%s %s %s: %s%s (%.0f s)" % (options.top, mode, view, summary and summary + ": ", verdict,
                                          time.time() - start))
        for fault in faults[:MOST_SHOWN]:
            print("  " + fault)
        if len(faults) > MOST_SHOWN:
            print("  and %d more" % (len(faults) - MOST_SHOWN))
        failed = failed or bool(faults)
    print("SDC VIEWS CHECK FAIL" if failed else "SDC VIEWS CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
