#!/usr/bin/env python3
# ==========================================================================
# cell_growth.py -- cells of each stage by kind, from the DEFs
# ==========================================================================

import argparse
import collections
import os
import re
import sys

STAGES = ["floorplan", "pdn", "place", "cts", "global_route", "routed", "final"]
INSTANCE = re.compile(r"^\s*([A-Za-z][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
LIBRARY_CELL = re.compile(r"^(\w+_ASAP7_75t_(R|L|SL)|fakeram\w*|fakeregfile\w*|tce_slice|tce_clip)$")

# Kinds by instance name, in order; cells of no kind are logic of synthesis
# or of the repair's restructuring.
NAME_KINDS = [
    ("clock tree buffers", re.compile(r"^(clkbuf_|clkload|clock_trunk_buffer_|clock_tap_|clock_delay)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^(input\d|output\d|scan_in_buffer_)")),
    ("repair buffers", re.compile(r"^(rebuffer\d|load_slew\d|max_length\d|max_cap\d|split\d|wire\d|buffer\d)")),
    ("restructured logic", re.compile(r"^remap\d")),
]
MASTER_KINDS = [
    ("fill", re.compile(r"^(FILLER|DECAP)")),
    ("tap", re.compile(r"^TAPCELL")),
    ("tie", re.compile(r"^TIE(HI|LO)")),
    ("macros and partitions", re.compile(r"^(fakeram|fakeregfile|tce_)")),
    ("clock gates", re.compile(r"^ICG")),
]
KINDS = ["logic", "flip-flops", "scan flip-flops", "clock gates", "clock tree buffers", "port buffers",
         "repair buffers", "restructured logic", "hold buffers", "tie", "macros and partitions", "tap", "fill"]
COUNTED = [kind for kind in KINDS if kind not in ("tap", "fill", "macros and partitions")]


def kind_of(name, master):
    for kind, pattern in MASTER_KINDS:
        if pattern.match(master):
            return kind
    for kind, pattern in NAME_KINDS:
        if pattern.match(name):
            return kind
    if master.startswith("SDF"):
        return "scan flip-flops"
    if master.startswith("DFF") or master.startswith("DHLx") or master.startswith("DLLx"):
        return "flip-flops"
    return "logic"


def netlist_cells(path):
    cells = {}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            found = INSTANCE.match(line)
            if found and LIBRARY_CELL.match(found.group(1)):
                cells[found.group(2).lstrip("\\").strip()] = found.group(1)
    return cells


def def_cells(path):
    cells = {}
    with open(path, encoding="utf-8") as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    cells[fields[1].replace("\\", "")] = fields[2]
    if not cells:
        raise ValueError(f"{path}: no components")
    return cells


def counts(cells):
    total = collections.Counter()
    for name, master in cells.items():
        total[kind_of(name, master)] += 1
    return total


def main():
    parser = argparse.ArgumentParser(description="Cells by kind at each stage of a level, and what each stage changed.")
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--report")
    args = parser.parse_args()

    stages = []
    try:
        for stage in STAGES:
            stages.append((stage, def_cells(os.path.join(args.build, f"{stage}.def"))))
        synthesized = netlist_cells(os.path.join(args.build, "synth.v"))
        if not synthesized:
            raise ValueError("no cell in synth.v")
    except (OSError, ValueError) as error:
        print(f"ERROR cannot count: {error}", file=sys.stderr)
        return 1
    stages.insert(0, ("synth", synthesized))

    lines = []
    names = [stage for stage, _ in stages]
    widths = [22] + [max(9, len(name)) for name in names]
    rule = "  ".join("=" * width for width in widths)

    def row(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines += [f"Cells by kind at the end of each stage ({args.build})", "", rule, row(["kind"] + names), rule]
    tallies = [counts(cells) for _, cells in stages]
    for kind in KINDS:
        lines.append(row([kind] + [f"{tally[kind]:,}" for tally in tallies]))
    lines.append(row(["counted"] + [f"{sum(tally[kind] for kind in COUNTED):,}"
                                                               for tally in tallies]))
    lines += [rule, ""]

    # Changes of each stage: new, removed and changed masters, by kind
    lines += ["Changes made by each stage", ""]
    header = ["stage", "kind", "added", "removed", "resized"]
    change_widths = [13, 22, 8, 8, 8]
    change_rule = "  ".join("=" * width for width in change_widths)

    def change_row(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, change_widths)).rstrip()

    lines += [change_rule, change_row(header), change_rule]
    for (_, before), (stage, after) in zip(stages, stages[1:]):
        added = collections.Counter(kind_of(name, master) for name, master in after.items() if name not in before)
        removed = collections.Counter(kind_of(name, master) for name, master in before.items() if name not in after)
        resized = collections.Counter(kind_of(name, master) for name, master in after.items()
                                      if name in before and before[name] != master)
        for kind in KINDS:
            if added[kind] or removed[kind] or resized[kind]:
                lines.append(change_row([stage, kind, f"{added[kind]:,}", f"{removed[kind]:,}", f"{resized[kind]:,}"]))
    lines += [change_rule, ""]

    text = "\n".join(lines) + "\n"
    print(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w", encoding="utf-8") as stream:
            stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
