#!/usr/bin/env python3
# ==========================================================================
# clock_parts.py -- clock insertion delay measured part by part
# ==========================================================================

import argparse
import csv
import os
import re
import statistics
import sys

from check_flat_timing import add_design_arguments, design_settings
from check_support import Unreadable, require_files, run_timer, section

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_parts.tcl")
DEF_UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+)")
REFERENCE = re.compile(r"-clock \[get_clocks \{?(\w+)\}?\] .*-reference_pin \[get_pins \{([^}]+)\}\]")


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def reference_pin(sdc, clock):
    """The register pin from which the top's port delays count, as its hand-off constraints name it."""
    with open(sdc, encoding="utf-8") as stream:
        for line in stream:
            found = REFERENCE.search(line)
            if found and found.group(1) == clock:
                return found.group(2)
    raise Unreadable(f"{sdc}: no -reference_pin on {clock}")


def read_table(path, header):
    with open(path, encoding="utf-8") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != header:
            raise Unreadable(f"{path}: unexpected header")
        rows = list(reader)
    if not rows or any(len(row) != len(header) for row in rows):
        raise Unreadable(f"{path}: empty or unparsed line")
    return rows


def read_paths(path):
    paths = {}
    for name, _, pin, kind, cell, late, early in read_table(
            path, ["path", "index", "pin", "kind", "cell", "late_ps", "early_ps"]):
        paths.setdefault(name, []).append((pin, kind, cell, float(late), float(early)))
    return paths


def read_arrivals(path):
    return [(name, float(late), float(early), gated == "1")
            for name, late, early, gated in read_table(path, ["register", "late_ps", "early_ps", "gated"])]


def routed_nets(def_path, wanted):
    """Connections and routed length by layer (um) of the nets that wanted() accepts."""
    nets = {}
    scale = None
    with open(def_path, encoding="utf-8") as stream:
        inside = False
        text = None
        for line in stream:
            if scale is None and line.startswith("UNITS"):
                scale = float(DEF_UNITS.search(line).group(1))
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if text is None and stripped.startswith("- "):
                name = stripped.split()[1]
                text = [] if wanted(name) else None
                current = name
                if text is None and not stripped.endswith(";"):
                    text = False
            if text is False:
                if stripped.endswith(";"):
                    text = None
                continue
            if text is not None:
                text.append(stripped)
                if stripped.endswith(";"):
                    nets[current] = parse_net(" ".join(text), scale)
                    text = None
    if scale is None:
        raise Unreadable(f"{def_path}: no DEF units")
    return nets


def parse_net(text, scale):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    pins = []
    lengths = {}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        pins.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token == "RECT":
            index += 7
        elif token == "(" and layer is not None:
            x = tokens[index + 1]
            y = tokens[index + 2]
            end = tokens.index(")", index)
            point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
            if last is not None:
                length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                lengths[layer] = lengths.get(layer, 0.0) + length / scale
            last = point
            index = end + 1
        else:
            index += 1
    return {"pins": pins, "lengths": lengths}


# --------------------------------------------------------------------------
# Parts
# --------------------------------------------------------------------------

def stats(values):
    return statistics.fmean(values), min(values), max(values)


def arrival(path, pin):
    for name, _, _, late, early in path:
        if name == pin:
            return late, early
    raise Unreadable(f"no arrival at {pin} on the clock path")


def stages(path):
    """Cells along a clock path as name, cell, input pin arrival and output pin arrival (late)."""
    cells = []
    for position in range(1, len(path) - 1):
        pin, kind, cell, late, _ = path[position]
        after = path[position + 1]
        if kind == "input" and after[1] == "output" and after[0].rsplit("/", 1)[0] == pin.rsplit("/", 1)[0]:
            cells.append((pin.rsplit("/", 1)[0], cell, late, after[3]))
    return cells


def owner(name, partitions):
    for instance in partitions:
        if name.startswith(instance + "/"):
            return instance
    return "top"


def corner_parts(corner, paths, pins, registers, partitions, split):
    parts = {"corner": corner, "partitions": {}}
    any_path = paths[partitions[0]]
    split_late, split_early = arrival(any_path, split)
    parts["split"] = split_late
    groups = {instance: [] for instance in partitions + ["top"]}
    for register in registers:
        groups[owner(register[0], partitions)].append(register)
    for instance in partitions:
        path = paths[instance]
        pin_late = pins[instance][0]
        gate_clock = path[-2]
        gate_output = path[-1]
        members = groups[instance]
        gated = [late for _, late, _, behind in members if behind]
        ungated = [late for _, late, _, behind in members if not behind]
        if not gated or not ungated:
            raise Unreadable(f"{instance}: no gated or no ungated register")
        ahead = [cell for cell in stages(path) if cell[0].startswith(instance + "/")]
        parts["partitions"][instance] = {
            "pin": pin_late, "pin_early": pins[instance][1], "split_to_pin": pin_late - split_late,
            "taps": [cell for cell in stages(path) if cell[0].startswith("clock_tap_")],
            "ahead": ahead, "pin_to_gate": gate_clock[3] - pin_late,
            "gate": gate_output[3] - gate_clock[3], "gate_cell": gate_clock[2],
            "gated": [value - gate_output[3] for value in gated],
            "ungated": [value - pin_late for value in ungated],
            "all": [late - pin_late for _, late, _, _ in members],
            "all_early": [early for _, _, early, _ in members],
            "all_late": [late for _, late, _, _ in members],
        }
    reference = paths["reference"]
    parts["reference"] = reference[-1]
    parts["reference_stages"] = stages(reference)
    parts["top"] = groups["top"]
    return parts


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def table(lines, header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")


def spread_text(values):
    mean, least, most = stats(values)
    return f"{mean:.1f} ({least:.1f} to {most:.1f})"


def report(corners, nets, partitions, reference_name):
    lines = []
    names = [corner["corner"] for corner in corners]

    lines.append("Clock insertion by part, late rising arrivals in ps, derates included")
    lines.append("")
    rows = [["port to split"] + [f"{corner['split']:.1f}" for corner in corners]]
    for instance in partitions:
        rows.append([f"split to {instance} pin"] +
                    [f"{corner['partitions'][instance]['split_to_pin']:.1f}" for corner in corners])
    for instance in partitions:
        rows.append([f"{instance} pin"] + [f"{corner['partitions'][instance]['pin']:.1f}" for corner in corners])
    for instance in partitions:
        rows.append([f"{instance} pin to root gate"] +
                    [f"{corner['partitions'][instance]['pin_to_gate']:.1f}" for corner in corners])
        rows.append([f"{instance} root gate"] +
                    [f"{corner['partitions'][instance]['gate']:.1f}" for corner in corners])
        rows.append([f"{instance} gate to gated registers"] +
                     [spread_text(corner["partitions"][instance]["gated"]) for corner in corners])
        rows.append([f"{instance} pin to ungated registers"] +
                     [spread_text(corner["partitions"][instance]["ungated"]) for corner in corners])
        rows.append([f"{instance} pin to all registers"] +
                     [spread_text(corner["partitions"][instance]["all"]) for corner in corners])
    table(lines, ["part"] + names, rows)

    lines.append("Cells ahead of each root gate inside the partition, late delay in ps")
    lines.append("")
    rows = []
    for instance in partitions:
        for position, (name, cell, _, _) in enumerate(corners[0]["partitions"][instance]["ahead"]):
            delays = []
            for corner in corners:
                entry = corner["partitions"][instance]["ahead"][position]
                delays.append(f"{entry[3] - entry[2]:.1f}")
            rows.append([name, cell] + delays)
        rows.append([f"{instance} root gate", corners[0]["partitions"][instance]["gate_cell"]] +
                    [f"{corner['partitions'][instance]['gate']:.1f}" for corner in corners])
    table(lines, ["cell", "master"] + names, rows)

    lines.append("Delay cells of the partition taps, late delay in ps")
    lines.append("")
    rows = []
    for instance in partitions:
        taps = [corner["partitions"][instance]["taps"] for corner in corners]
        if not taps[0]:
            continue
        rows.append([instance, len(taps[0]), " ".join(sorted({cell for _, cell, _, _ in taps[0]}))] +
                    [f"{sum(out - into for _, _, into, out in tap):.1f}" for tap in taps])
    table(lines, ["pin", "cells", "masters", *names], rows)

    # Trunk stages: the cell of each buffer and the wire into the next
    lines.append("Trunk stages: buffer delay, wire delay and routed length of the net it drives")
    lines.append("")
    rows = []
    for net_name in sorted(nets, key=trunk_order):
        net = nets[net_name]
        drivers = [inst for inst, pin in net["pins"] if pin == "Y"]
        if len(drivers) != 1 or not drivers[0].startswith("clock_trunk_buffer_"):
            continue
        driver = drivers[0]
        length = sum(net["lengths"].values())
        layers = " ".join(f"{layer} {value:.0f}" for layer, value in sorted(net["lengths"].items()) if value >= 0.5)
        for inst, pin in net["pins"]:
            if pin == "Y":
                continue
            row = [short_name(driver), short_name(inst), f"{length:.0f}", layers]
            for corner in corners:
                out, load = load_arrival(corner, driver, inst)
                cell = out - stage_input(corner, driver)
                wire = load - out
                per_micron = f"{(cell + wire) / length:.3f}" if inst.startswith("clock_trunk_buffer_") else "-"
                row += [f"{cell:.1f}", f"{wire:.1f}", per_micron]
            rows.append(row)
    header = ["driver", "next", "um", "layers (um)"]
    for name in names:
        header += [f"{name} cell", f"{name} wire", f"{name} ps/um"]
    table(lines, header, rows)

    lines.append(f"Top register tree and the parting of the derates from the reference register {reference_name}")
    lines.append("")
    rows = []
    for corner in corners:
        top = corner["top"]
        chain = [entry for entry in corner["reference_stages"] if entry[0].startswith("clock_delay")]
        tree = [entry for entry in corner["reference_stages"] if not entry[0].startswith("clock_delay")]
        root_input = tree[0][2]
        late = [value for _, value, _, _ in top]
        rows.append([corner["corner"], len(top), len(chain), f"{chain[-1][3] - chain[0][2]:.1f}", len(tree),
                     spread_text([value - root_input for value in late]), spread_text(late)])
    table(lines, ["corner", "registers", "delay cells", "chain ps", "tree levels to reference",
                  "root to registers", "port to registers"], rows)

    rows = []
    for corner in corners:
        _, _, _, ref_late, ref_early = corner["reference"]
        ref_share = (ref_late - ref_early) / 2
        for instance in partitions:
            part = corner["partitions"][instance]
            pin_share = (part["pin"] - part["pin_early"]) / 2
            shares = [(late - early) / 2 for late, early in zip(part["all_late"], part["all_early"])]
            mean, least, most = stats(shares)
            rows.append([corner["corner"], instance, f"{ref_late:.1f} / {ref_early:.1f}", f"{ref_share:.1f}",
                         f"{part['pin']:.1f} / {part['pin_early']:.1f}", f"{pin_share:.1f}",
                         f"{ref_share + pin_share:.1f}", f"{mean:.1f} ({least:.1f} to {most:.1f})",
                         f"{ref_share + mean:.1f} ({ref_share + least:.1f} to {ref_share + most:.1f})"])
    table(lines, ["corner", "partition", "reference late / early", "reference share", "pin late / early",
                  "pin share", "parting at pin", "register share", "parting at registers"], rows)
    return lines


def short_name(name):
    return name.replace("clock_trunk_buffer_", "").replace("clock_tap_", "tap ")


def stage_input(corner, driver):
    for path in corner["paths"].values():
        for name, _, into, _ in path:
            if name == driver:
                return into
    raise Unreadable(f"{driver} is on no clock path")


def load_arrival(corner, driver, load):
    """Arrival at a driver's output and at one of its loads; a partition pin is read at the first cell inside."""
    for path in corner["paths"].values():
        for position, (name, _, _, out) in enumerate(path[:-1]):
            following = path[position + 1][0]
            if name == driver and (following == load or following.startswith(load + "/")):
                return out, path[position + 1][2]
    raise Unreadable(f"no clock path from {driver} to {load}")


def trunk_order(name):
    order = ["core_clk", "clock_trunk_root", "clock_trunk_spine", "clock_trunk_west", "clock_trunk_east"]
    for position, prefix in enumerate(order):
        if name.startswith(prefix):
            return (position, name)
    return (len(order), name)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay of each part of the tree, one session a corner.")
    add_design_arguments(parser)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--root-gate", action="append", default=[], help="INSTANCE=GATE, the root clock gate")
    parser.add_argument("--def", dest="def_path", help="the top's routed DEF, for the table of the trunk's wires")
    parser.add_argument("--reference-sdc", required=True, help="the top's constraints that name its reference register")
    args = parser.parse_args()

    try:
        os.makedirs(args.work, exist_ok=True)
        require_files([args.reference_sdc] + ([args.def_path] if args.def_path else []))
        gates = dict(entry.split("=", 1) for entry in args.root_gate)
        partitions = [entry.split("=", 1)[0] for entry in args.partition]
        if sorted(gates) != sorted(partitions):
            raise Unreadable("every partition needs its root gate")
        reference_name = reference_pin(args.reference_sdc, args.clock)
        corners = []
        for corner in args.corners:
            settings = design_settings(args, corner)
            settings.update({"clock": args.clock, "reference": reference_name,
                             "root_gates": [value for instance in partitions for value in (instance, gates[instance])],
                             "paths": os.path.join(args.work, f"paths_{corner}.tsv"),
                             "arrivals": os.path.join(args.work, f"arrivals_{corner}.tsv")})
            log = os.path.join(args.work, f"clock_parts_{corner}.log")
            results, seconds = run_timer(args.timer, SCRIPT, settings, log, args.timeout)
            annotation = section(results, "annotation", ["loaded", "partial"], log)
            if annotation["loaded"] or annotation["partial"]:
                raise Unreadable(f"drivers with loads but without parasitics, see {log}")
            count = section(results, "registers", ["count"], log)["count"]
            pins = {}
            for instance in partitions:
                values = section(results, f"block_pin:{instance}", ["late", "early"], log)
                pins[instance] = (values["late"], values["early"])
            paths = read_paths(settings["paths"])
            registers = read_arrivals(settings["arrivals"])
            if len(registers) != count:
                raise Unreadable(f"{settings['arrivals']} holds {len(registers)} registers, the timer counted {count:.0f}")
            print(f"{corner}: {len(registers)} registers in {seconds:.0f} s, log {log}", flush=True)
            parts = corner_parts(corner, paths, pins, registers, partitions, f"{split_buffer(paths)}/Y")
            parts["paths"] = {name: stages(path) for name, path in paths.items()}
            corners.append(parts)
        nets = routed_nets(args.def_path, lambda name: name.startswith("clock_trunk_")) if args.def_path else {}
        lines = report(corners, nets, partitions, reference_name)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"ERROR cannot measure: {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    print(text)
    if args.report:
        with open(args.report, "w", encoding="utf-8") as stream:
            stream.write(text)
    return 0


def split_buffer(paths):
    """The last buffer that every partition's path shares."""
    names = [[name.rsplit("/", 1)[0] for name, kind, _, _, _ in path if kind == "output"]
             for key, path in paths.items() if key != "reference"]
    shared = None
    for position in range(min(len(entry) for entry in names)):
        if len({entry[position] for entry in names}) != 1:
            break
        shared = names[0][position]
    if shared is None:
        raise Unreadable("the partitions' clock paths share no buffer")
    return shared


if __name__ == "__main__":
    sys.exit(main())
