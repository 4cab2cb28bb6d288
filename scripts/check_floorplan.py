#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py -- placed design against the floorplan targets
# ==========================================================================

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict

# The specification's figures for each level: starting utilization (%),
# widest channel (um), top routing layer and scan chains. The top's clock
# pins stand on the west edge with the links. A partition's clock pin
# faces the top's trunk, which its own settings give.
TARGETS = {
    "tce_slice": {"utilization": 62.0, "channel": 12.0, "top_layer": "M6", "chains": 8},
    "tce_clip": {"utilization": 52.0, "channel": 12.0, "top_layer": "M6", "chains": 4},
    "tce_top": {"utilization": None, "channel": 12.0, "top_layer": "M7", "chains": 4,
                "clock_pins": ("core_clk", "cfg_clk"), "clock_edge": "west"},
}

# The second revision cedes a strip of 17.8 um at the east edge, which
# narrows the clip from 118.496 um and the die from 885.728 um and raises
# the clip's starting utilization to about 65%.
SECOND_REVISION = {
    "tce_clip": {"utilization": 65.0, "width": 100.696},
    "tce_top": {"width": 867.928},
}
SLVT_LIMIT = 32.0

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$")
CLOCK_CELL = re.compile(r"^(ICG|BUF|INV|CKINV|HB)")
EPSILON = 0.02


class Unreadable(Exception):
    pass


# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

def tcl_list(text):
    """Words of a Tcl list written with braces and blanks only."""
    words, depth, word, index = [], 0, "", 0
    while index < len(text):
        char = text[index]
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise Unreadable(f"unbalanced braces in {text!r}")
            if depth > 0:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
        index += 1
    if depth != 0:
        raise Unreadable(f"unbalanced braces in {text!r}")
    if word:
        words.append(word)
    return words


# The top's settings hook the place-and-route tool's parasitics commands,
# which a plain Tcl shell lacks, so they stand there as empty procedures.
TOOL_COMMANDS = ("estimate_parasitics", "extract_parasitics", "read_spef")


def read_settings(paths):
    script = "".join(f"proc {command} {{args}} {{}}\n" for command in TOOL_COMMANDS)
    script += "".join(f"if {{[catch {{source {{{path}}}}} message]}} {{puts stderr $message; exit 1}}\n"
                     for path in paths)
    script += 'foreach name [lsort [info globals]] {\n'
    script += '  if {$name in {env tcl_platform argv argv0 argc auto_path tcl_library tcl_patchLevel tcl_version tcl_interactive tcl_pkgPath errorInfo errorCode}} continue\n'
    script += '  if {[array exists $name]} continue\n'
    script += '  puts "$name\\t[set $name]"\n}\n'
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    except OSError as error:
        raise Unreadable(f"tclsh: {error}") from error
    if result.returncode != 0:
        raise Unreadable(f"settings: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def number(settings, name):
    if name not in settings:
        raise Unreadable(f"settings: {name} is not set")
    try:
        return float(settings[name])
    except ValueError as error:
        raise Unreadable(f"settings: {name} is not a number") from error


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def read_lefs(paths):
    layers, masters, sites = [], {}, {}
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            raise Unreadable(f"lef: {error}") from error
        macro = pin = layer = None
        in_site = None
        in_obs = False
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if macro is None and key == "LAYER" and len(words) >= 2 and pin is None:
                layer = {"name": words[1], "routing": False, "direction": None}
                layers.append(layer)
                continue
            if layer is not None and macro is None:
                if key == "TYPE" and words[1] == "ROUTING":
                    layer["routing"] = True
                elif key == "DIRECTION":
                    layer["direction"] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == layer["name"]:
                    layer = None
                continue
            if key == "SITE" and macro is None:
                in_site = words[1]
                continue
            if in_site is not None:
                if key == "SIZE":
                    sites[in_site] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) > 1 and words[1] == in_site:
                    in_site = None
                continue
            if key == "MACRO":
                macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                masters[words[1]] = macro
                continue
            if macro is None:
                continue
            if key == "CLASS" and pin is None and not in_obs:
                macro["class"] = words[1]
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obs = True
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                pin["layer"] = words[1]
            elif pin is not None and key == "RECT":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin["name"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
                    in_obs = False
            elif key == "END" and in_obs:
                in_obs = False
    routing = [layer for layer in layers if layer["routing"]]
    if not routing:
        raise Unreadable("lef: no routing layer found in the technology LEF")
    return routing, masters, sites


def pin_side(master):
    """The edge of an unrotated master that holds its signal pins."""
    width, height = master["size"]
    sides = defaultdict(int)
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
            sides[min(distances, key=distances.get)] += 1
    if not sides:
        return None
    return max(sides, key=sides.get)


def oriented_side(side, orientation):
    flips = {
        "N": {}, "R0": {},
        "FN": {"west": "east", "east": "west"}, "MY": {"west": "east", "east": "west"},
        "FS": {"north": "south", "south": "north"}, "MX": {"north": "south", "south": "north"},
        "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
        "R180": {"west": "east", "east": "west", "north": "south", "south": "north"},
    }
    if orientation not in flips:
        raise Unreadable(f"orientation {orientation} is not handled")
    return flips[orientation].get(side, side)


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

def read_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {},
              "special_layers": set(), "wire_layers": set(), "rows": 0, "groups": {}}
    try:
        stream = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise Unreadable(f"def: {error}") from error
    with stream:
        text = stream.read()
    statements = text.split(";")
    section = None
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        while len(words) > 1 and words[0] == "END":
            if words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "GROUPS"):
                section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "GROUPS") and len(words) >= 2 and words[1].isdigit():
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"] += 1
            continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            read_component(design, words)
        elif section == "PINS":
            read_pin(design, words)
        elif section == "NETS":
            read_net(design, words)
        elif section == "GROUPS":
            members = []
            for word in words[2:]:
                if word == "+":
                    break
                members.append(word)
            design["groups"][words[1]] = set(members)
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "RECT", "POLYGON") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
                elif word == "SHIELD" and index + 2 < len(words):
                    design["special_layers"].add(words[index + 2])
    if design["units"] is None or design["die"] is None:
        raise Unreadable(f"def: {path} has no UNITS or DIEAREA")
    if not design["components"]:
        raise Unreadable(f"def: {path} has no components")
    return design


def read_component(design, words):
    name, master = words[1], words[2]
    component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            component["status"] = word
            component["x"] = float(words[index + 2])
            component["y"] = float(words[index + 3])
            component["orient"] = words[index + 5]
    design["components"][name] = component


def read_pin(design, words):
    pin = {"net": None, "layer": None, "layers": set(), "x": None, "y": None, "status": "UNPLACED",
           "use": "SIGNAL"}
    name = words[1]
    for index, word in enumerate(words):
        if word == "NET":
            pin["net"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word in ("LAYER", "POLYGON"):
            pin["layers"].add(words[index + 1])
            if pin["layer"] is None:
                pin["layer"] = words[index + 1]
        elif word in ("PLACED", "FIXED", "COVER"):
            pin["status"] = word
            pin["x"] = float(words[index + 2])
            pin["y"] = float(words[index + 3])
    design["pins"][name] = pin


def read_net(design, words):
    name = words[1]
    connections = []
    index = 2
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words):
            connections.append((words[index + 1], words[index + 2]))
            index += 4
            continue
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            design["wire_layers"].add(words[index + 1])
        if words[index] == "+":
            break
        index += 1
    design["nets"][name] = connections


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

class Checker:
    def __init__(self, run="", pending=()):
        self.lines = []
        self.misses = 0
        self.listed = 0
        self.run = run
        self.pending = set(pending)

    def note(self, text):
        self.lines.append(text)

    # A miss whose key floorplan:RUN:ITEM stands in the pending list is
    # reported as open and does not fail the check.
    def result(self, name, passed, detail):
        key = f"floorplan:{self.run}:" + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")
        if passed:
            status = "pass"
        elif key in self.pending:
            status = "open"
            self.listed += 1
            detail = f"{detail} (listed as {key})"
        else:
            status = "MISS"
            self.misses += 1
        self.lines.append(f"{status:<5} {name:<28} {detail}")


def read_pending(path):
    keys = []
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def to_um(design, value):
    return value / design["units"]


def box_of(design, masters, name):
    component = design["components"][name]
    master = masters[component["master"]]
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x = to_um(design, component["x"])
    y = to_um(design, component["y"])
    return (x, y, x + width, y + height)


def box_of_master(design, masters, name):
    width, height = masters[design["components"][name]["master"]]["size"]
    return (0.0, 0.0, width, height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(0.0, width) * max(0.0, height)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def core_box(design, settings):
    margin = number(settings, "core_margin")
    die = [to_um(design, value) for value in design["die"]]
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def standard_cells(design, masters):
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"def: {name} has master {component['master']}, which no LEF holds")
        if master["class"] == "BLOCK" or PHYSICAL.match(component["master"]):
            continue
        cells.append(name)
    return cells


def macro_names(design, masters):
    return sorted(name for name, component in design["components"].items()
                  if masters[component["master"]]["class"] == "BLOCK")


def check_placed(checker, design):
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    checker.result("every instance placed", not unplaced,
                   f"{len(design['components'])} instances, {len(unplaced)} unplaced {unplaced[:3]}")


def check_outline(checker, design, settings, level):
    die = [to_um(design, value) for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    wanted_width, wanted_height = number(settings, "die_width"), number(settings, "die_height")
    checker.result("outline", abs(width - wanted_width) < EPSILON and abs(height - wanted_height) < EPSILON,
                   f"{width:.3f} x {height:.3f} um, settings {wanted_width:.3f} x {wanted_height:.3f} um")
    specified = TARGETS[level].get("width")
    if specified is not None:
        checker.result("outline width (specification)", abs(width - specified) < EPSILON,
                       f"{width:.3f} um, specification {specified:.3f} um")


def union_area(boxes, region):
    """Area of the union of boxes within a region."""
    clipped = [(max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3]))
               for box in boxes]
    clipped = [box for box in clipped if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    ys = sorted({value for box in clipped for value in (box[1], box[3])})
    total = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            middle = ((x1 + x2) / 2, (y1 + y2) / 2)
            if any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in clipped):
                total += (x2 - x1) * (y2 - y1)
    return total


def utilization(design, masters, cells, blocked, region):
    """Standard-cell area over a region less its blocked boxes, in percent."""
    cell_area = 0.0
    for name in cells:
        box = box_of(design, masters, name)
        cell_area += overlap(box, region)
    free = area(region) - union_area(blocked, region)
    return cell_area, free, (100.0 * cell_area / free if free > 0 else float("inf"))


def starting_area(design, start_design, masters, start_list, region):
    """Area in a region of the starting cells, each at its placed place with its starting size."""
    total = 0.0
    for name in start_list:
        component = design["components"].get(name)
        if component is None or component["x"] is None:
            continue
        width, height = masters[start_design["components"][name]["master"]]["size"]
        x, y = to_um(design, component["x"]), to_um(design, component["y"])
        total += overlap((x, y, x + width, y + height), region)
    return total


def check_pin_sides(checker, design, settings, level):
    die = [to_um(design, value) for value in design["die"]]
    edges_of = []
    for edge in ("north", "south", "west", "east"):
        for pattern in tcl_list(settings.get(f"pins_{edge}", "")):
            edges_of.append((pattern, edge))
    clocks = TARGETS[level].get("clock_pins", (settings.get("clock_port", ""),))
    clock_edge = TARGETS[level].get("clock_edge", settings.get("clock_pin_edge"))
    wrong, wrong_clocks, unplaced = [], [], []
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        x, y = to_um(design, pin["x"]), to_um(design, pin["y"])
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        if name in clocks:
            wanted = clock_edge
        else:
            wanted = next((side for pattern, side in edges_of if fnmatch.fnmatchcase(name, pattern)), None)
        counts[edge] += 1
        if wanted != edge or distances[edge] > 1.0:
            (wrong_clocks if name in clocks else wrong).append(f"{name}:{edge}")
    checker.result("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    detail = ", ".join(f"{edge} {counts[edge]}" for edge in ("north", "south", "west", "east"))
    checker.result("pin sides", not wrong, f"{detail}; {len(wrong)} other pins on another edge {wrong[:4]}")
    checker.result("clock pin sides", not wrong_clocks,
                   f"{', '.join(clocks)} wanted {clock_edge}; on another edge {wrong_clocks}")
    return counts


def check_slvt(checker, design, cells):
    flavours = defaultdict(int)
    for name in cells:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", design["components"][name]["master"])
        if match:
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    if total == 0:
        raise Unreadable("def: no standard cell of the kit")
    share = 100.0 * flavours["SL"] / total
    checker.result("SLVT share", share <= SLVT_LIMIT,
                   f"{share:.2f}% of {total} cells (RVT {flavours['R']}, LVT {flavours['L']}, "
                   f"SLVT {flavours['SL']}), limit {SLVT_LIMIT:.0f}%")


def check_layers(checker, design, settings, layers, level):
    order = [layer["name"] for layer in layers]
    top = TARGETS[level]["top_layer"]
    signal = tcl_list(settings.get("signal_layers", ""))
    if len(signal) != 2 or signal[1] not in order:
        raise Unreadable("settings: signal_layers must name two routing layers")
    checker.result("routing layers (settings)", order.index(signal[1]) <= order.index(top),
                   f"signals {signal[0]} to {signal[1]}, limit {top}")
    pin_layers = {pin["layer"] for pin in design["pins"].values()
                  if pin["layer"] and pin["use"] not in ("POWER", "GROUND")}
    wire_layers = design["wire_layers"] | pin_layers
    above = sorted(layer for layer in wire_layers if layer in order and order.index(layer) > order.index(top))
    checker.result("routing layers (design)", not above,
                   f"pins and signal wires on {sorted(wire_layers)}, above {top}: {above}")

    supply_layers = set().union(*(pin["layers"] for pin in design["pins"].values()
                                  if pin["use"] in ("POWER", "GROUND")))
    grid_layers = design["special_layers"] & set(order)
    if not grid_layers or not supply_layers:
        raise Unreadable(f"def: no grid wires ({sorted(grid_layers)}) or no supply pins ({sorted(supply_layers)})")
    if not supply_layers <= set(order):
        raise Unreadable(f"def: supply pins on {sorted(supply_layers - set(order))}, not routing layers")
    above = sorted((layer for layer in grid_layers | supply_layers if order.index(layer) > order.index(top)),
                   key=order.index)
    checker.result("grid layers (design)", not above,
                   f"grid wires on {sorted(grid_layers, key=order.index)}, supply pins on "
                   f"{sorted(supply_layers, key=order.index)}, above {top}: {above}")


# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

def connectivity(design):
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    return pin_net


def net_driver(design, net, pin_net):
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            return ("PIN", pin)
        master = design["components"].get(instance, {}).get("master", "")
        if pin in ("Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"):
            return (instance, master)
    return None


def clock_root(design, instance, pin_net):
    net = pin_net.get((instance, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        driver = net_driver(design, net, pin_net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = driver[1]
        if not CLOCK_CELL.match(master):
            return None
        net = pin_net.get((driver[0], "CLK")) or pin_net.get((driver[0], "A"))
    return None


def scan_loads(design, net, pin_net, flops):
    """Scan flops (at SI) and ports that a net reaches through buffers and
    inverter pairs. A load behind an odd number of inverters is listed as a
    flop of its own, so that the chain shows the fault."""
    reached_flops, reached_ports = [], []
    pending, seen = [(net, False)], set()
    while pending:
        current, inverted = pending.pop()
        if current is None or (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        for instance, pin in design["nets"].get(current, []):
            if instance == "PIN":
                reached_ports.append(pin if not inverted else f"{pin} (inverted)")
                continue
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "SI" and instance in flops:
                reached_flops.append(instance if not inverted else f"{instance} (inverted)")
            elif pin == "A" and re.match(r"^(BUF|HB)", master):
                pending.append((pin_net.get((instance, "Y")), inverted))
            elif pin == "A" and re.match(r"^INV", master):
                pending.append((pin_net.get((instance, "Y")), not inverted))
    return reached_flops, reached_ports


def check_chains(checker, design, settings, level, stitched_required):
    pin_net = connectivity(design)
    flops = {name for name, component in design["components"].items() if SCAN_FLOP.match(component["master"])}
    stitched = any(pin == "SI" and instance in flops
                   for connections in design["nets"].values() for instance, pin in connections)

    spec = tcl_list(settings.get("scan_chains", ""))
    chains_by_clock = dict(zip(spec[0::2], (tcl_list(item) for item in spec[1::2])))
    indexes = [index for values in chains_by_clock.values() for index in values]
    checker.result("scan chains (settings)", len(indexes) == TARGETS[level]["chains"],
                   f"{len(indexes)} chains, specification {TARGETS[level]['chains']}")
    if not stitched:
        checker.result("scan chains (design)", not stitched_required,
                       f"{len(flops)} scan flops, not stitched yet")
        return

    seen = set()
    problems = []
    lengths = {}
    for clock, chain_indexes in chains_by_clock.items():
        for index in chain_indexes:
            net = pin_net.get(("PIN", f"scan_in[{index}]"))
            length, last, ended = 0, None, False
            while net is not None:
                reached, ports = scan_loads(design, net, pin_net, flops)
                if f"scan_out[{index}]" in ports and not reached:
                    ended = True
                    break
                if len(reached) != 1:
                    problems.append(f"{index}: {len(reached)} flops after {last or 'scan_in'}")
                    break
                flop = reached[0]
                if flop in seen:
                    problems.append(f"{index}: {flop} twice")
                    break
                seen.add(flop)
                root = clock_root(design, flop, pin_net)
                if root != clock:
                    problems.append(f"{index}: {flop} on clock {root}")
                length += 1
                last = flop
                net = pin_net.get((flop, "QN"))
            lengths[index] = length
            if not ended:
                problems.append(f"{index}: does not reach scan_out[{index}]")
            if last is not None and fnmatch.fnmatchcase(last, settings.get("synchronizer_pattern", "*stage_q*0*")):
                problems.append(f"{index}: ends on synchronizer stage {last}")
    missing = flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:2]}")
    spread = f"lengths {min(lengths.values())} to {max(lengths.values())}" if lengths else "no chain"
    checker.result("scan chains (design)", not problems,
                   f"{len(flops)} flops, {spread}; {problems[:4]}")


# --------------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------------

def macro_boxes(design, masters, names):
    return {name: box_of(design, masters, name) for name in names}


def check_slice(checker, design, masters, settings, cells, start_cells):
    staging_master = settings["staging_master"]
    tracker_master = settings["tracker_master"]
    names = macro_names(design, masters)
    staging = sorted((name for name in names if design["components"][name]["master"] == staging_master),
                     key=lambda name: design["components"][name]["x"])
    trackers = sorted((name for name in names if design["components"][name]["master"] == tracker_master),
                      key=lambda name: design["components"][name]["x"])
    checker.result("macro count", len(staging) == 8 and len(trackers) == 2,
                   f"{len(staging)} {staging_master}, {len(trackers)} {tracker_master}")
    if len(staging) != 8 or len(trackers) != 2:
        return
    boxes = macro_boxes(design, masters, staging + trackers)
    side = pin_side(masters[staging_master])
    halo = number(settings, "macro_halo")
    band_y = number(settings, "staging_band_y")

    bottoms = {round(boxes[name][1], 3) for name in staging}
    band = (min(boxes[name][0] for name in staging), min(bottoms),
            max(boxes[name][2] for name in staging), max(boxes[name][3] for name in staging))
    checker.result("staging band", len(bottoms) == 1 and abs(band[1] - band_y) < 1.0,
                   f"x {band[0]:.2f} to {band[2]:.2f}, y {band[1]:.2f} to {band[3]:.2f} um (settings y {band_y})")

    facing, channels = [], []
    for pair in range(4):
        west, east = staging[2 * pair], staging[2 * pair + 1]
        west_side = oriented_side(side, design["components"][west]["orient"])
        east_side = oriented_side(side, design["components"][east]["orient"])
        gap = boxes[east][0] - boxes[west][2]
        channels.append(gap)
        if west_side != "east" or east_side != "west":
            facing.append(f"pair {pair}: {design['components'][west]['orient']}/{design['components'][east]['orient']}")
    checker.result("staging orientation", not facing,
                   "pairs MY/R0 with pins facing their channel" if not facing else f"{facing}")
    wanted_channel = number(settings, "staging_channel")
    widest = max(channels)
    checker.result("pin channels", all(abs(gap - wanted_channel) < 0.5 for gap in channels)
                   and widest <= TARGETS["tce_slice"]["channel"],
                   f"{', '.join(f'{gap:.2f}' for gap in channels)} um, limit {TARGETS['tce_slice']['channel']}")

    tracker_problems = []
    west_tracker, east_tracker = trackers
    for name, outer, inward in ((west_tracker, staging[0], "east"), (east_tracker, staging[-1], "west")):
        box = boxes[name]
        if box[1] < band[3]:
            tracker_problems.append(f"{name} not above the band")
        if min(box[2], boxes[outer][2]) - max(box[0], boxes[outer][0]) <= 0:
            tracker_problems.append(f"{name} not above {outer}")
        if oriented_side(pin_side(masters[tracker_master]), design["components"][name]["orient"]) != inward:
            tracker_problems.append(f"{name} pins not {inward}")
    checker.result("trackers", not tracker_problems, tracker_problems or "above the outer staging macros, pins inward")

    check_keep_outs(checker, design, masters, cells, list(boxes.values()), halo,
                    [(boxes[staging[2 * pair]][2], band[1], boxes[staging[2 * pair + 1]][0], band[3])
                     for pair in range(4)])

    # Utilization by the plan's definition, whole and by region
    core = core_box(design, settings)
    channel_boxes = [(boxes[staging[2 * pair]][2] + halo, band[1], boxes[staging[2 * pair + 1]][0] - halo, band[3])
                     for pair in range(4)]
    blocked = [grow(box, halo) for box in boxes.values()] + channel_boxes
    north = (core[0], band[3] + halo, core[2], core[3])
    south = (core[0], core[1], core[2], band[1] - halo)
    report_utilization(checker, design, masters, settings, "tce_slice", cells, start_cells, blocked,
                       [("whole", core), ("north", north), ("south", south)])


def check_clip(checker, design, masters, settings, cells, start_cells):
    master_name = settings["descriptor_master"]
    names = [name for name in macro_names(design, masters) if design["components"][name]["master"] == master_name]
    checker.result("macro count", len(names) == 4, f"{len(names)} {master_name}")
    if len(names) != 4:
        return
    boxes = macro_boxes(design, masters, names)
    side = pin_side(masters[master_name])
    core = core_box(design, settings)
    xs = {round(box[0], 3) for box in boxes.values()}
    east = max(box[2] for box in boxes.values())
    checker.result("descriptor column", len(xs) == 1 and core[2] - east < 1.0,
                   f"one column at x {min(xs):.2f} um, east side {east:.2f}, core edge {core[2]:.2f}")
    facing = [name for name in names if oriented_side(side, design["components"][name]["orient"]) != "west"]
    checker.result("descriptor orientation", not facing, "pins facing west" if not facing else f"{facing}")
    ordered = sorted(boxes.values(), key=lambda box: box[1])
    gaps = [upper[1] - lower[3] for lower, upper in zip(ordered, ordered[1:])]
    checker.result("macro channels", max(gaps) <= TARGETS["tce_clip"]["channel"],
                   f"{', '.join(f'{gap:.2f}' for gap in gaps)} um, limit {TARGETS['tce_clip']['channel']}")
    halo = number(settings, "macro_halo")
    check_keep_outs(checker, design, masters, cells, list(boxes.values()), halo, [])
    blocked = [grow(box, halo) for box in boxes.values()]
    report_utilization(checker, design, masters, settings, "tce_clip", cells, start_cells, blocked,
                       [("whole", core)])


def check_keep_outs(checker, design, masters, cells, macros, halo, channels):
    inside_halo = []
    for name in cells:
        box = box_of(design, masters, name)
        for macro in macros:
            if overlap(box, grow(macro, halo - EPSILON)) > 0:
                inside_halo.append(name)
                break
    checker.result("macro halos clear", not inside_halo,
                   f"{len(inside_halo)} cells within {halo} um of a macro {inside_halo[:3]}")
    if not channels:
        return
    members = set().union(*design["groups"].values()) if design["groups"] else set()
    strangers, held = [], 0
    for name in cells:
        box = box_of(design, masters, name)
        if not any(overlap(box, channel) > 0 for channel in channels):
            continue
        held += 1
        if name not in members:
            strangers.append(name)
    checker.result("pin channels keep-out", not strangers,
                   f"{held} cells of the fences {sorted(design['groups'])} in the channels, "
                   f"{len(strangers)} others {strangers[:3]}")


def report_utilization(checker, design, masters, settings, level, cells, start_cells, blocked, regions):
    target = number(settings, "util_target")
    tolerance = number(settings, "util_tolerance")
    region_limit = float(settings.get("util_region_max", "100"))
    checker.result("utilization target (settings)", abs(target - TARGETS[level]["utilization"]) < EPSILON,
                   f"{target:.1f}%, specification {TARGETS[level]['utilization']:.1f}%")
    if start_cells is None:
        start_design, start_list = design, cells
    else:
        start_design, start_list = start_cells
    for label, region in regions:
        cell_area, free, percent = utilization(design, masters, cells, blocked, region)
        start_area = starting_area(design, start_design, masters, start_list, region)
        checker.note(f"      utilization {label:<6} {percent:6.2f}%  cells {cell_area:9.1f} um2  free {free:9.1f} um2"
                     f"  starting {100.0 * start_area / free:6.2f}%")
        if label != "whole" and percent > region_limit:
            checker.result(f"utilization {label}", False, f"{percent:.2f}% over {region_limit:.1f}%")
    cell_area = sum(area(box_of_master(start_design, masters, name)) for name in start_list)
    free = area(regions[0][1]) - union_area(blocked, regions[0][1])
    percent = 100.0 * cell_area / free
    checker.result("starting utilization", abs(percent - target) <= tolerance,
                   f"{percent:.2f}% of the free core, target {target:.1f} +- {tolerance:.1f}")

    # Outline that the starting cells would need for the target
    blocked_area = union_area(blocked, regions[0][1])
    needed = cell_area / (target / 100.0) + blocked_area
    margin = 2 * number(settings, "core_margin")
    if level == "tce_slice":
        width = number(settings, "die_width")
        checker.note(f"      sized outline  {width:.2f} x {needed / (width - margin) + margin:.2f} um at {target:.0f}%")
    else:
        height = number(settings, "die_height")
        checker.note(f"      sized outline  {needed / (height - margin) + margin:.2f} x {height:.2f} um at {target:.0f}%")


def check_top(checker, design, masters, settings):
    die = [to_um(design, value) for value in design["die"]]
    blocks = {}
    for name, component in design["components"].items():
        if masters[component["master"]]["class"] == "BLOCK":
            blocks[name] = box_of(design, masters, name)
    slices = sorted((name for name in blocks if design["components"][name]["master"] == "tce_slice"),
                    key=lambda name: blocks[name][0])
    clips = [name for name in blocks if design["components"][name]["master"] == "tce_clip"]
    checker.result("partitions", len(slices) == 4 and len(clips) == 1,
                   f"{len(slices)} tce_slice, {len(clips)} tce_clip")
    if len(slices) != 4 or len(clips) != 1:
        return
    pitch = number(settings, "slice_pitch")
    first = number(settings, "slice_x")
    misplaced = [name for index, name in enumerate(slices) if abs(blocks[name][0] - first - index * pitch) > 1.0]
    checker.result("slice row", not misplaced,
                   f"x {', '.join(f'{blocks[name][0]:.2f}' for name in slices)} um {misplaced}")
    clip = blocks[clips[0]]
    checker.result("clip full height at the east end", clip[1] - die[1] < 0.5 and die[3] - clip[3] < 0.5
                   and die[2] - clip[2] < 0.5,
                   f"x {clip[0]:.2f} to {clip[2]:.2f}, y {clip[1]:.2f} to {clip[3]:.2f} um")
    ordered = [blocks[name] for name in slices] + [clip]
    gaps = [right[0] - left[2] for left, right in zip(ordered, ordered[1:])]
    checker.result("channels", max(gaps) <= TARGETS["tce_top"]["channel"] and min(gaps) >= 0,
                   f"{', '.join(f'{gap:.2f}' for gap in gaps)} um, limit {TARGETS['tce_top']['channel']}")

    problems = []
    for name, pin in design["pins"].items():
        if pin["x"] is None or pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = to_um(design, pin["x"]), to_um(design, pin["y"])
        if die[2] - x < 1.0:
            problems.append(f"{name} on the east edge")
        if clip[0] <= x <= clip[2] and (die[3] - y < 1.0 or y - die[1] < 1.0):
            problems.append(f"{name} over the clip")
        match = re.match(r"^(axi|flit)(\d)_", name)
        if match:
            box = blocks[slices[int(match.group(2))]]
            if not box[0] <= x <= box[2]:
                problems.append(f"{name} not over slice {match.group(2)}")
    checker.result("top pins by partition", not problems, f"{len(problems)} misplaced {problems[:4]}")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, shared ones first")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--unstitched", action="store_true", help="scan chains may be unstitched")
    parser.add_argument("--revision", type=int, choices=(1, 2), default=1)
    parser.add_argument("--report")
    parser.add_argument("--pending", help="pending list whose floorplan:RUN:ITEM rows leave a miss open")
    args = parser.parse_args()
    if args.revision == 2:
        for level, targets in SECOND_REVISION.items():
            TARGETS[level].update(targets)

    run = args.level + ("_rev2" if args.revision == 2 else "")
    checker = Checker(run, read_pending(args.pending) if args.pending else ())
    try:
        settings = read_settings(args.settings)
        layers, masters, _ = read_lefs(args.lefs)
        design = read_def(args.def_file)
        cells = standard_cells(design, masters)
        start_cells = None
        if args.start:
            start_design = read_def(args.start)
            start_cells = (start_design, standard_cells(start_design, masters))
        checker.note(f"check_floorplan {args.level} {args.def_file}")
        checker.note(f"      standard cells {len(cells)}, macros {len(macro_names(design, masters))}, "
                     f"rows {design['rows']}")
        check_placed(checker, design)
        check_outline(checker, design, settings, args.level)
        check_pin_sides(checker, design, settings, args.level)
        check_layers(checker, design, settings, layers, args.level)
        check_slvt(checker, design, cells)
        if args.level == "tce_slice":
            check_slice(checker, design, masters, settings, cells, start_cells)
        elif args.level == "tce_clip":
            check_clip(checker, design, masters, settings, cells, start_cells)
        else:
            check_top(checker, design, masters, settings)
        check_chains(checker, design, settings, args.level, not args.unstitched)
    except Exception as error:  # a check that cannot run is a miss
        checker.note(f"ERROR cannot check: {type(error).__name__}: {error}")
        checker.misses += 1

    if checker.misses:
        verdict = f"FAIL ({checker.misses} missed)"
    elif checker.listed:
        verdict = f"OPEN ({checker.listed} listed in {args.pending})"
    else:
        verdict = "PASS"
    checker.note(f"check_floorplan {verdict}")
    text = "\n".join(checker.lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w", encoding="utf-8") as stream:
            stream.write(text)
    return 0 if checker.misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
