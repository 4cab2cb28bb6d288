#!/usr/bin/env python3
# ==========================================================================
# check_pins_unmoved.py -- kept-edge pins and slice GDS of two revisions
# ==========================================================================

import argparse
import hashlib
import re
import sys

from check_support import Judge, Unreadable, require_files

KEPT_EDGES = ("north", "south", "west")

# Orientation of a pin's shapes about its placement point
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

def read_def_pins(path):
    """Die area, database units and every pin's ports as absolute shapes."""
    require_files([path])
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, rectangular DIEAREA or PINS section")

    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    pins = {}
    for statement in statements:
        name, pin = read_pin(statement, path)
        if name in pins:
            raise Unreadable(f"{path}: pin {name} is given twice")
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS {section.group(1)} announced, {len(pins)} read")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def read_pin(statement, path):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"{path}: unparsed pin statement {statement[:80]!r}")
    name = tokens[1]
    use = "SIGNAL"
    ports = []
    shapes = []
    index = 2

    def number(at):
        try:
            return int(tokens[at])
        except (IndexError, ValueError) as error:
            raise Unreadable(f"{path}: pin {name}: unparsed coordinates near {' '.join(tokens[at - 2:at + 3])!r}") \
                from error

    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword == "PORT":
                if shapes:
                    raise Unreadable(f"{path}: pin {name}: a port without placement")
                index += 2
            elif keyword == "LAYER":
                layer = tokens[index + 2]
                at = index + 3
                while tokens[at] != "(":
                    at += 1
                if tokens[at + 3] != ")" or tokens[at + 4] != "(" or tokens[at + 7] != ")":
                    raise Unreadable(f"{path}: pin {name}: unparsed layer shape")
                shapes.append((layer, number(at + 1), number(at + 2), number(at + 5), number(at + 6)))
                index = at + 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    raise Unreadable(f"{path}: pin {name}: unparsed placement")
                x, y = number(index + 3), number(index + 4)
                orientation = tokens[index + 6]
                if orientation not in TRANSFORMS:
                    raise Unreadable(f"{path}: pin {name}: orientation {orientation}")
                ports.append(placed_port(shapes, x, y, orientation))
                shapes = []
                index += 7
            elif keyword in ("POLYGON", "VIA"):
                raise Unreadable(f"{path}: pin {name}: {keyword} shapes are not read")
            else:
                index += 2
        else:
            index += 1
    if shapes:
        raise Unreadable(f"{path}: pin {name} has shapes without placement")
    return name, {"use": use, "ports": sorted(ports)}


def placed_port(shapes, x, y, orientation):
    transform = TRANSFORMS[orientation]
    placed = []
    for layer, x1, y1, x2, y2 in shapes:
        ax, ay = transform(x1, y1)
        bx, by = transform(x2, y2)
        placed.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return tuple(sorted(placed))


def pin_edges(pin, die):
    xmin, ymin, xmax, ymax = die
    edges = set()
    for port in pin["ports"]:
        for _, x1, y1, x2, y2 in port:
            if y2 >= ymax:
                edges.add("north")
            if y1 <= ymin:
                edges.add("south")
            if x1 <= xmin:
                edges.add("west")
            if x2 >= xmax:
                edges.add("east")
    return edges


def describe(pin, units):
    return "; ".join(" ".join(f"{layer} ({x1 / units:g} {y1 / units:g}) ({x2 / units:g} {y2 / units:g})"
                              for layer, x1, y1, x2, y2 in port) for port in pin["ports"])


# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

def file_hash(path):
    require_files([path])
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def cell_contents(layout, cell):
    """Each shape by layer and datatype, and each placement by the name of
    the cell placed, without the cell indexes that differ between files."""
    shapes = {}
    for index in layout.layer_indexes():
        found = cell.shapes(index)
        if found.is_empty():
            continue
        info = layout.get_info(index)
        shapes[(info.layer, info.datatype)] = sorted(str(shape) for shape in found.each())
    placements = sorted((layout.cell(instance.cell_index).name, str(instance.cplx_trans), str(instance.a),
                         str(instance.b), instance.na, instance.nb) for instance in cell.each_inst())
    return shapes, placements


def compare_hierarchy(reference_path, merged_path, cell_name):
    """Cells of the hierarchy under cell_name that differ between a
    reference GDS and a merged one, and the number compared."""
    import klayout.db as db

    require_files([reference_path, merged_path])
    reference = db.Layout()
    reference.read(reference_path)
    merged = db.Layout()
    merged.read(merged_path)
    if abs(reference.dbu - merged.dbu) > 1e-12:
        return [f"database units {reference.dbu} and {merged.dbu}"], 0
    top = reference.cell(cell_name)
    if top is None:
        raise Unreadable(f"{reference_path}: no cell {cell_name}")
    if merged.cell(cell_name) is None:
        raise Unreadable(f"{merged_path}: no cell {cell_name}")

    differing = []
    indexes = [top.cell_index()] + sorted(top.called_cells())
    for index in indexes:
        cell = reference.cell(index)
        other = merged.cell(cell.name)
        if other is None:
            differing.append(f"{cell.name}: missing from the merged GDS")
            continue
        shapes, placements = cell_contents(reference, cell)
        other_shapes, other_placements = cell_contents(merged, other)
        if shapes != other_shapes:
            layers = sorted(key for key in set(shapes) | set(other_shapes) if shapes.get(key) != other_shapes.get(key))
            differing.append(f"{cell.name}: shapes differ on layers {layers[:4]}")
        if placements != other_placements:
            differing.append(f"{cell.name}: placements differ")
    merged_cells = {merged.cell(index).name for index in merged.cell(cell_name).called_cells()}
    for name in sorted(merged_cells - {reference.cell(index).name for index in indexes}):
        differing.append(f"{name}: in the merged GDS only")
    return differing, len(indexes)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the kept-edge pins and slice GDS of two revisions.")
    parser.add_argument("--first-def", required=True, help="the first revision's top DEF")
    parser.add_argument("--second-def", required=True, help="the second revision's top DEF")
    parser.add_argument("--first-gds", required=True, help="the first revision's slice GDS")
    parser.add_argument("--second-gds", required=True, help="the slice GDS that the second revision uses")
    parser.add_argument("--merged-gds", required=True, help="the second revision's top GDS")
    parser.add_argument("--slice-cell", default="tce_slice")
    parser.add_argument("--report")
    args = parser.parse_args()

    judge = Judge("check_pins_unmoved")
    try:
        judge.note(f"check_pins_unmoved {args.first_def} against {args.second_def}")
        first_units, first_die, first_pins = read_def_pins(args.first_def)
        second_units, second_die, second_pins = read_def_pins(args.second_def)
        judge.note(f"     first:  {len(first_pins)} pins, die {[value / first_units for value in first_die]} um")
        judge.note(f"     second: {len(second_pins)} pins, die {[value / second_units for value in second_die]} um")
        if first_units != second_units:
            raise Unreadable(f"the DEFs differ in units ({first_units} and {second_units} per micron)")
        if first_die[:2] != second_die[:2]:
            judge.miss(f"the die's origin moved from {first_die[:2]} to {second_die[:2]}")

        # Supply pins are straps across the die, which shrinks from the east.
        kept = {}
        supplies = 0
        for name, pin in first_pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                supplies += 1
                continue
            edges = pin_edges(pin, first_die) & set(KEPT_EDGES)
            if edges:
                kept[name] = edges
        judge.note(f"     {supplies} supply pins are not compared")
        for edge in KEPT_EDGES:
            names = [name for name, edges in kept.items() if edge in edges]
            judge.note(f"     {edge:<6s} {len(names)} signal pins in the first revision")
        if not kept:
            raise Unreadable(f"{args.first_def}: no signal pin on the north, south or west edge")

        # Name, layer, shape and place of every port of each kept pin
        moved = []
        for name in sorted(kept):
            if name not in second_pins:
                moved.append(f"{name}: missing from the second revision")
            elif second_pins[name]["ports"] != first_pins[name]["ports"]:
                moved.append(f"{name}: {describe(first_pins[name], first_units)} became "
                             f"{describe(second_pins[name], second_units)}")
        added = []
        east = []
        for name, pin in second_pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            edges = pin_edges(pin, second_die)
            if "east" in edges:
                east.append(f"{name}: on the east edge in the second revision")
            if name not in kept and edges & set(KEPT_EDGES):
                added.append(f"{name}: on the {' and '.join(sorted(edges))} edge in the second revision only")
        for line in (moved + added + east)[:40]:
            judge.note(f"     {line}")
        judge.judge("kept-edge pins moved, changed or missing", f"{len(moved)}", f"0 of {len(kept)}", not moved)
        judge.judge("pins new on a kept edge", f"{len(added)}", "0", not added)
        judge.judge("signal pins on the east edge", f"{len(east)}", "0", not east)

        # The slice GDS file that the second revision uses, byte for byte
        first_hash = file_hash(args.first_gds)
        second_hash = file_hash(args.second_gds)
        judge.note(f"     {args.first_gds} sha256 {first_hash}")
        judge.note(f"     {args.second_gds} sha256 {second_hash}")
        judge.judge("slice GDS identical", "yes" if first_hash == second_hash else "no", "yes",
                    first_hash == second_hash)

        # The slice cell and every cell under it as the merge wrote them
        # into the top's GDS, against the first revision's slice GDS. The
        # merge writes the records again, so cells are compared by their
        # shapes and placements.
        differing, compared = compare_hierarchy(args.first_gds, args.merged_gds, args.slice_cell)
        judge.note(f"     {args.slice_cell} in {args.merged_gds}: {compared} cells compared")
        for line in differing[:20]:
            judge.note(f"     {line}")
        judge.judge(f"{args.slice_cell} cells differing in the merged GDS", f"{len(differing)}", f"0 of {compared}",
                    not differing and compared > 0)
    except Exception as error:  # a check that cannot run is a miss
        judge.error(error)
    return judge.finish(args.report)


if __name__ == "__main__":
    sys.exit(main())
