#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan targets of its layout settings.

Usage: check_floorplan.py [--pending FILE] SETTINGS.mk PLACED.def [MACRO.lef ...]

With --pending, a miss whose row (top_NAME or partition_NAME) stands in that
list of open items is reported as open and does not fail the check.
"""

import fnmatch
import os
import re
import sys

DEF_ORIENTS_UNTURNED = {"N", "FN", "S", "FS"}


def read_settings(path):
    """Variables of a make include: NAME = value lines, with $(NAME) expanded."""
    values = dict(os.environ)
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if not match or "$(foreach" in match.group(2):
            continue
        value = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), ""), match.group(2))
        values[match.group(1)] = " ".join(value.split())
    return values


def read_lefs(paths):
    """Layer order, sites, and the size, class and pins of each macro."""
    layers, masters = [], {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            masters["site:" + match.group(1)] = {"width": float(size.group(1)),
                                                 "height": float(size.group(2))}
        for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", text, re.M):
            layers.append(match.group(1))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": re.findall(r"^\s*PIN (\S+)", body, re.M),
            }
    return layers, masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups()[1:])
        rows.append((match.group(1), x, y, count_x, count_y, step_x, step_y))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        body = match.group(3)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body)
        pins[match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "special": "+ SPECIAL" in body or "+ USE POWER" in body or "+ USE GROUND" in body,
        }
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", match.group(2)))
        nets[match.group(1)] = {"connections": connections, "layers": layers}
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section(text, "SPECIALNETS")))
    blockages = []
    for match in re.finditer(r"^\s*- PLACEMENT(.*?);", section(text, "BLOCKAGES"), re.M | re.S):
        density = re.search(r"\+ PARTIAL ([\d.]+)", match.group(1))
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1)):
            blockages.append(([int(v) for v in box], float(density.group(1)) if density else 0.0))
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "special_layers": special_layers, "blockages": blockages}


def unescape(name):
    return name.replace("\\", "")


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message, key=None):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append((key, message))


def pending_rows(path):
    rows = set()
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            rows.add(line.split()[0])
    return rows


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


def main(argv):
    pending = None
    if len(argv) > 2 and argv[1] == "--pending":
        pending = pending_rows(argv[2])
        argv = argv[:1] + argv[3:]
    if len(argv) < 3:
        print(__doc__.strip())
        return 2
    settings = read_settings(argv[1])
    layout = read_def(argv[2])
    lefs = [settings["TECH_LEF"]] + settings["CELL_LEFS"].split() + argv[3:]
    layer_order, masters = read_lefs(lefs)
    units = layout["units"]
    check = Check()

    # Outline and utilization
    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        size = masters["site:" + site]
        width = count_x * step_x if count_x > 1 else round(size["width"] * units)
        height = count_y * step_y if count_y > 1 else round(size["height"] * units)
        rows.append((x, y, x + width, y + height))
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows)]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    boxes = {}
    cell_area = 0.0
    missing = sorted({c["master"] for c in layout["components"].values()} - set(masters))
    check.expect(not missing, "every cell has a LEF view%s" % (
        "" if not missing else ", but not " + " ".join(missing)))
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or component["x"] is None:
            continue
        turned = component["orient"] in ("W", "E", "FW", "FE")
        width = master["height"] if turned else master["width"]
        height = master["width"] if turned else master["height"]
        boxes[name] = (component["x"], component["y"],
                       component["x"] + round(width * units), component["y"] + round(height * units))
        cell_area += width * height
    unplaced = [n for n, c in layout["components"].items() if c["status"] == "UNPLACED"]
    check.expect(not unplaced, "every instance is placed (%d unplaced)" % len(unplaced))

    # A level's own area leaves out its hardened blocks, which are counted in
    # their own level.
    blocks = settings.get("HARDENED_BLOCKS", "").split()
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master and component["master"] in blocks:
            cell_area -= master["width"] * master["height"]
            core_area -= master["width"] * master["height"]
    utilization = 100.0 * cell_area / core_area
    target = float(settings["UTILIZATION_TARGET"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    check.expect(abs(utilization - target) <= tolerance,
                 "utilization %.1f%% within %.0f +- %.0f%% (cells %.0f um2, core %.0f um2)"
                 % (utilization, target, tolerance, cell_area, core_area), key="utilization")

    # Pin sides
    die = layout["die"]
    sides = {"SOUTH_PINS": "south", "NORTH_PINS": "north",
             "WEST_PINS": "west", "EAST_PINS": "east"}

    def side_of(pin):
        distances = {"south": pin["y"] - die[1], "north": die[3] - pin["y"],
                     "west": pin["x"] - die[0], "east": die[2] - pin["x"]}
        return min(distances, key=distances.get)

    signal_pins = {unescape(n): p for n, p in layout["pins"].items() if not p["special"]}
    for key, side in sides.items():
        patterns = settings.get(key, "").split()
        if not patterns:
            continue
        named = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
        wrong = [n for n in named if side_of(signal_pins[n]) != side]
        check.expect(named and not wrong, "%d pins on the %s edge%s" % (
            len(named), side, "" if not wrong else ", but not " + " ".join(sorted(wrong)[:8])))
    unplaced_pins = [n for n, p in signal_pins.items() if p["x"] is None]
    check.expect(not unplaced_pins, "every pin is placed")
    for name in settings.get("CENTRED_PINS", "").split():
        pin = signal_pins.get(name)
        middle = (die[0] + die[2]) / 2
        off = abs(pin["x"] - middle) / units if pin else None
        check.expect(pin is not None and off <= 0.1 * (die[2] - die[0]) / units,
                     "%s lies near the middle of its edge (%s um off)" % (
                         name, "?" if off is None else "%.1f" % off))

    for name in settings.get("EAST_END_PINS", "").split():
        pin = signal_pins.get(name)
        off = (die[2] - pin["x"]) / units if pin else None
        check.expect(pin is not None and off <= 0.1 * (die[2] - die[0]) / units,
                     "%s lies at the east end of its edge (%s um from the corner)" % (
                         name, "?" if off is None else "%.1f" % off))

    # Macros
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            check.expect(component["orient"] in DEF_ORIENTS_UNTURNED,
                         "macro %s is not turned (%s)" % (unescape(name), component["orient"]))

    # Routing layers
    def above(layer, limit):
        return layer in layer_order and layer_order.index(layer) > layer_order.index(limit)

    top_layer = settings["MAX_ROUTING_LAYER"]
    top_supply = settings.get("MAX_SUPPLY_LAYER", top_layer)
    high_pins = [n for n, p in signal_pins.items() if p["layer"] and above(p["layer"], top_layer)]
    check.expect(not high_pins, "signal pins at or below %s" % top_layer)
    high_nets = [n for n, net in layout["nets"].items()
                 if any(above(layer, top_layer) for layer in net["layers"])]
    check.expect(not high_nets, "signal wires at or below %s" % top_layer)
    high_supply = [layer for layer in layout["special_layers"] if above(layer, top_supply)]
    check.expect(not high_supply, "supply wires at or below %s" % top_supply)

    # Keep-outs
    for box, density in layout["blockages"]:
        area = (box[2] - box[0]) * (box[3] - box[1])
        covered = sum(overlap(box, b) for b in boxes.values())
        check.expect(covered <= area * density / 100.0 + 1,
                     "placement blockage %s holds %.0f%% of cells (at most %.0f%%)"
                     % (box, 100.0 * covered / area, density))
    depth = round(float(settings.get("EDGE_KEEPOUT_DEPTH", "0")) * units)
    if depth:
        density = float(settings["EDGE_KEEPOUT_DENSITY"])
        slack = float(settings.get("EDGE_KEEPOUT_ALLOWANCE", "0"))
        for edge, band in (("south", (core[0], core[1], core[2], core[1] + depth)),
                           ("north", (core[0], core[3] - depth, core[2], core[3]))):
            area = (band[2] - band[0]) * (band[3] - band[1])
            covered = sum(overlap(band, b) for b in boxes.values())
            check.expect(100.0 * covered / area <= density + slack,
                         "%s edge band holds %.0f%% of cells (at most %.0f%% and %.0f for port buffers)"
                         % (edge, 100.0 * covered / area, density, slack))
    halo = settings.get("MACRO_HALO", "").split()
    if halo:
        margin = round(float(halo[0]) * units)
        for name, component in layout["components"].items():
            master = masters.get(component["master"])
            if not (master and master["class"].startswith("BLOCK")) or name not in boxes:
                continue
            box = boxes[name]
            ring = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
            inside = [other for other, b in boxes.items() if other != name and overlap(ring, b) > 0
                      and not masters[layout["components"][other]["master"]]["class"].startswith("BLOCK")
                      and "WELLTAP" not in masters[layout["components"][other]["master"]]["class"]]
            check.expect(not inside, "halo of %s is free of cells" % unescape(name))

    # Scan chains
    loads = {}
    drivers = {}
    for net_name, net in layout["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                continue
            master = masters.get(layout["components"].get(instance, {}).get("master"))
            loads.setdefault(net_name, []).append((instance, pin))
            if master and pin in ("QN", "Q", "Y", "GCLK"):
                drivers[(instance, pin)] = net_name
    port_net = {unescape(n): p["net"] for n, p in layout["pins"].items()}
    net_port = {p["net"]: unescape(n) for n, p in layout["pins"].items()}
    driven_by = {net: instance for (instance, pin), net in drivers.items()}
    clock_pin_net = {instance: net for net, pins in loads.items()
                     for instance, pin in pins if pin == "CLK"}

    def clock_port(instance, depth=20):
        """The port behind a clock pin, through buffers, inverters and clock gates."""
        net = clock_pin_net.get(instance)
        while net and depth:
            if net in net_port:
                return net_port[net]
            source = driven_by.get(net)
            if source is None:
                return None
            gate_input = clock_pin_net.get(source)
            net = gate_input if gate_input else next(
                (n for n, pins in loads.items() if (source, "A") in pins), None)
            depth -= 1
        return None

    scan_flops = {name for name, c in layout["components"].items()
                  if "SI" in masters.get(c["master"], {}).get("pins", [])}
    chained = set()
    for entry in settings.get("SCAN_CHAINS", "").split():
        clock, chain = entry.split(":")
        net = port_net.get("scan_in[%s]" % chain)
        end_net = port_net.get("scan_out[%s]" % chain)
        flops = []
        seen = set()

        def through_buffers(net, depth=12):
            """Nets that a net reaches through up to depth buffers (repair can put
            several on a long scan path)."""
            found = [net]
            for instance, pin in loads.get(net, []):
                master = masters[layout["components"][instance]["master"]]
                if depth and instance not in scan_flops and pin == "A" and "Y" in master["pins"]:
                    found += through_buffers(drivers.get((instance, "Y")), depth - 1)
            return found

        while net and net not in seen and net != end_net:
            seen.add(net)
            following = None
            for reach in through_buffers(net):
                following = next((instance for instance, pin in loads.get(reach, [])
                                  if pin == "SI"), None)
                if end_net == reach or following:
                    break
            if end_net in through_buffers(net):
                net = end_net
                break
            if following is None:
                break
            flops.append(following)
            net = drivers.get((following, "QN"))
        reached = net == end_net
        last = unescape(flops[-1]) if flops else ""
        first_stage = settings.get("SCAN_SYNC_FIRST_STAGE", "")
        check.expect(reached and len(flops) > 0,
                     "chain %s (%s) runs from scan_in to scan_out through %d flops"
                     % (chain, clock, len(flops)))
        check.expect(not (first_stage and fnmatch.fnmatchcase(last, first_stage)),
                     "chain %s does not end on a synchronizer's first stage" % chain)
        foreign = [f for f in flops if clock_port(f) != clock]
        check.expect(not foreign, "chain %s holds only %s flops (%d others)"
                     % (chain, clock, len(foreign)))
        chained.update(flops)
    loose = scan_flops - chained
    check.expect(not loose, "every scan flop is on a chain (%d are not)" % len(loose))

    level = "partition" if settings.get("DESIGN") == "iocb_port" else "top"
    listed = [message for key, message in check.failures
              if pending is not None and key and "%s_%s" % (level, key) in pending]
    if check.failures and len(listed) == len(check.failures):
        print("%s: %d of the checks failed, each listed in the open items (OPEN)"
              % (argv[2], len(listed)))
        return 0
    print("%s: %d of the checks failed" % (argv[2], len(check.failures)) if check.failures
          else "%s: floorplan and scan targets met" % argv[2])
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
