#!/usr/bin/env python3
# ==========================================================================
# hold_padding.py -- hold buffers that the routed level could spare
# ==========================================================================

import argparse
import collections
import csv
import os
import statistics
import sys

from check_flat_timing import add_design_arguments, design_settings
from check_support import Unreadable, run_timer, section

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_padding.tcl")
CHECK_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_spare.tcl")
HEADER = ["buffer", "cell", "delay_ps", "hold_slack_ps", "setup_slack_ps", "driver", "loads"]


def read_buffers(path):
    buffers = {}
    with open(path, encoding="utf-8") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != HEADER:
            raise Unreadable(f"{path}: unexpected header")
        for number, row in enumerate(reader, 2):
            if len(row) != len(HEADER):
                raise Unreadable(f"{path}:{number}: unparsed line")
            name, cell, delay, hold, setup, driver, loads = row
            buffers[name] = {"cell": cell, "delay": number_or_none(delay), "hold": number_or_none(hold),
                             "setup": number_or_none(setup), "driver": driver, "loads": loads.split()}
    return buffers


def number_or_none(text):
    """A buffer that no timed path crosses reads '-' or INF, and has no figure."""
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e6 else None


def pin_kind(pin, partitions):
    if "/" not in pin:
        return "output port"
    instance, name = pin.rsplit("/", 1)
    if instance.startswith("output") and instance[6:].isdigit():
        return "output port buffer"
    if instance.split("/")[0] in partitions:
        return "partition pin"
    base = name.split("[")[0]
    kinds = {"SI": "scan input (SI)", "D": "data input (D)", "SE": "scan enable (SE)", "ENA": "clock gate enable"}
    if base in kinds:
        return kinds[base]
    if base in ("A", "B", "C", "D", "A1", "A2", "B1", "B2", "C1", "C2", "Y"):
        return "logic input"
    return "macro pin"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of one level and what their removal would leave.")
    add_design_arguments(parser)
    parser.add_argument("--pattern", default="hold*", help="instance names of the hold buffers")
    parser.add_argument("--margin", type=float, default=5.0, help="hold slack (ps) kept in hand at every corner")
    parser.add_argument("--partition-names", nargs="*", default=[], help="partition instances of the level")
    args = parser.parse_args()

    try:
        os.makedirs(args.work, exist_ok=True)
        corners = {}
        for corner in args.corners:
            settings = design_settings(args, corner)
            settings.update({"hold_pattern": args.pattern,
                             "hold_buffers": os.path.join(args.work, f"hold_buffers_{corner}.tsv")})
            log = os.path.join(args.work, f"hold_padding_{corner}.log")
            results, _ = run_timer(args.timer, SCRIPT, settings, log, args.timeout)
            annotation = section(results, "annotation", ["loaded", "partial"], log)
            if annotation["loaded"] or annotation["partial"]:
                raise Unreadable(f"drivers with loads but without parasitics, see {log}")
            count = section(results, "hold_buffers", ["count"], log)["count"]
            corners[corner] = read_buffers(settings["hold_buffers"])
            if len(corners[corner]) != count:
                raise Unreadable(f"{settings['hold_buffers']} holds {len(corners[corner])} buffers, "
                                 f"the timer counted {count:.0f}")
        lines, spare = analyse(corners, args)

        # The spare buffers at no delay, timed again: at each corner, the
        # fast one first, those that a path under its margin needs are given
        # back, and the rest are timed once more at every corner.
        lines.append("")
        order = sorted(args.corners, key=lambda corner: corner != "ff")
        for corner, refine in [(corner, 1) for corner in order] + [(corner, 0) for corner in args.corners]:
            spare_list = os.path.join(args.work, f"spare_{corner}_{refine}.txt")
            with open(spare_list, "w", encoding="utf-8") as stream:
                stream.write("\n".join(f"{name} {corners[corner][name]['delay']:.3f}" for name in sorted(spare)) + "\n")
            settings = design_settings(args, corner)
            kept = os.path.join(args.work, f"kept_{corner}_{refine}.txt")
            settings.update({"spare": spare_list, "margin": args.margin, "refine": refine, "kept": kept})
            log = os.path.join(args.work, f"hold_spare_{corner}_{refine}.log")
            results, _ = run_timer(args.timer, CHECK_SCRIPT, settings, log, args.timeout)
            before = section(results, "before", ["worst", "below_margin"], log)
            after = section(results, "after", ["buffers", "rounds", "unfixed", "lost", "worst", "below_margin"], log)
            with open(kept, encoding="utf-8") as stream:
                spare = set(stream.read().split())
            if len(spare) != after["buffers"]:
                raise Unreadable(f"{kept} holds {len(spare)} buffers, the timer kept {after['buffers']:.0f}")
            # A buffer given back keeps a stand-in delay in that session, so
            # only the sessions that time the list again give the figures.
            if refine:
                lines.append(f"{corner}: {len(spare)} spare after {after['rounds']:.0f} rounds of giving back")
                continue
            lines.append(f"{corner}, timed again: worst hold slack {before['worst']:.1f} ps with every buffer and "
                         f"{after['worst']:.1f} ps without the {len(spare)} spare; endpoints under "
                         f"{args.margin:.1f} ps {before['below_margin']:.0f} and {after['below_margin']:.0f}, "
                         f"of which {after['lost']:.0f} lost slack")
        with open(os.path.join(args.work, "spare_buffers.txt"), "w", encoding="utf-8") as stream:
            stream.write("\n".join(sorted(spare)) + "\n")
    except (Unreadable, OSError) as error:
        print(f"ERROR cannot measure: {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    print(text)
    if args.report:
        with open(args.report, "w", encoding="utf-8") as stream:
            stream.write(text)
    return 0


def analyse(corners, args):
    names = list(corners)
    first = corners[names[0]]
    if any(set(buffers) != set(first) for buffers in corners.values()):
        raise Unreadable("the corners list different hold buffers")

    # Chains: each buffer's hold buffers downstream, and the pins where its
    # chains end
    children = collections.defaultdict(list)
    for name, entry in first.items():
        driver = entry["driver"].rsplit("/", 1)[0]
        if driver in first:
            children[driver].append(name)
    roots = [name for name, entry in first.items() if entry["driver"].rsplit("/", 1)[0] not in first]
    ends = {}

    def end_kinds(name):
        if name not in ends:
            kinds = set()
            for load in first[name]["loads"]:
                instance = load.rsplit("/", 1)[0]
                if instance in first:
                    kinds |= end_kinds(instance)
                else:
                    kinds.add(pin_kind(load, args.partition_names))
            ends[name] = kinds
        return ends[name]

    # Top-down, a buffer goes where every path through it keeps the margin
    # with the delay of the buffers already taken out above it.
    removed = {}
    untimed = 0

    def visit(name, taken):
        nonlocal untimed
        entries = [corners[corner][name] for corner in names]
        if any(entry["delay"] is None or entry["hold"] is None for entry in entries):
            untimed += 1
            removed[name] = False
            below = taken
        else:
            fits = all(entry["hold"] - taken[corner] - entry["delay"] >= args.margin
                       for corner, entry in zip(names, entries))
            removed[name] = fits
            below = {corner: taken[corner] + (entry["delay"] if fits else 0.0) for corner, entry in zip(names, entries)}
        for child in children[name]:
            visit(child, below)

    for root in roots:
        visit(root, {corner: 0.0 for corner in names})
    if len(removed) != len(first):
        raise Unreadable("some hold buffers lie on no chain from a root")

    groups = collections.defaultdict(list)
    for name in first:
        kinds = sorted(end_kinds(name))
        groups[" and ".join(kinds) if kinds else "no load"].append(name)

    lines = [f"Hold buffers ({args.pattern}) of {args.top}: {len(first)} in {len(roots)} chains, "
             f"{untimed} on no timed path; margin {args.margin:.1f} ps at {', '.join(names)}", ""]
    header = ["chains end at", "buffers"] + [f"{corner} delay" for corner in names] + \
             [f"{corner} hold slack" for corner in names] + ["spare", "spare delay"]
    rows = []
    for label, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        row = [label, f"{len(members):,}"]
        for corner in names:
            delays = [corners[corner][name]["delay"] for name in members if corners[corner][name]["delay"] is not None]
            row.append(f"{sum(delays):,.0f}" if delays else "-")
        for corner in names:
            slacks = [corners[corner][name]["hold"] for name in members if corners[corner][name]["hold"] is not None]
            row.append(f"{statistics.median(slacks):.1f}" if slacks else "-")
        spare = [name for name in members if removed[name]]
        row.append(f"{len(spare):,}")
        row.append(" / ".join(f"{sum(corners[corner][name]['delay'] for name in spare):,.0f}" for corner in names))
        rows.append(row)
    total = [name for name in first if removed[name]]
    rows.append(["all", f"{len(first):,}"] +
                [f"{sum(entry['delay'] for entry in corners[corner].values() if entry['delay'] is not None):,.0f}"
                 for corner in names] + ["" for _ in names] + [f"{len(total):,}", ""])
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    lines.append("Delays are early buffer delays and slacks are the worst hold slack through the buffer's output, "
                 "in ps; delay sums are over the group. A spare buffer can be taken out, with those above it that "
                 "are taken out too, leaving every path through it the margin at every corner, wires unchanged.")
    return lines, total


if __name__ == "__main__":
    sys.exit(main())
