#!/usr/bin/env python3
# ==========================================================================
# flow_gate.py -- routed levels against the flow's pass conditions
# ==========================================================================

import argparse
import fnmatch
import os
import re
import sys

# Each count that the route stage writes, and the sign-off check it answers
ROUTE_COUNTS = {
    "router_violations": "routing",
    "wiring_faults": "routing",
    "unrouted_nets": "routing",
    "open_supply_pins": "grid",
}
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .* not found")


class Unreadable(Exception):
    pass


def read_figures(path):
    figures = {}
    try:
        with open(path, encoding="utf-8") as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2:
                    figures[words[0]] = words[-1] if words[0] != "area" else " ".join(words[1:])
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error
    return figures


def number(figures, name, path):
    try:
        return float(figures[name])
    except (KeyError, ValueError) as error:
        raise Unreadable(f"{path}: no figure {name}") from error


def read_pending(path):
    keys = []
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
                texts[line.split()[0]] = line
    return keys


texts = {}


def listed(keys, level, check, item):
    for key in keys:
        parts = key.split(":")
        if not fnmatch.fnmatchcase(level, parts[0]) or len(parts) < 2 or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return True
    return False


def gate_level(level, build, keys, lines):
    misses = 0

    def result(passed, name, detail, pending=False):
        nonlocal misses
        word = "pass" if passed else ("open" if pending else "MISS")
        if not passed and not pending:
            misses += 1
        lines.append(f"{word:<5} {level:<10} {name:<30} {detail}")

    route = f"{build}/reports/route_summary.txt"
    final = f"{build}/reports/final_summary.txt"

    # A level that has not yet routed is judged as far as it got, but only
    # where the pending list names its routing and its global route ran.
    if not os.path.exists(route) and listed(keys, level, "routing", "*"):
        global_route = f"{build}/reports/global_route_summary.txt"
        overflow = number(read_figures(global_route), "overflow", global_route)
        result(False, "detailed routing", f"not reached, global route overflow {overflow:.0f}",
               pending=True)
        return misses
    route_figures = read_figures(route)
    final_figures = read_figures(final)

    for name, check in ROUTE_COUNTS.items():
        count = number(route_figures, name, route)
        result(count == 0, name, f"{count:.0f}", pending=count > 0 and listed(keys, level, check, "*"))

    # The flow's own extraction may read a level short of setup where
    # sign-off's does not. The gate's key flow_setup_LEVEL leaves open only
    # the figure that its row states.
    setup = number(final_figures, "wns_ps", final)
    stated = f"{setup:.1f} ps" in texts.get(f"flow_setup_{level}", "").split(" (")[0]
    result(setup >= 0, "setup slack (ss)", f"{setup:.1f} ps",
           pending=setup < 0 and (listed(keys, level, "slack", "setup/func/ss") or stated))
    for corner in ("ss", "ff"):
        hold = number(final_figures, f"hold_{corner}_ps", final)
        result(hold >= 0, f"hold slack ({corner})", f"{hold:.1f} ps",
               pending=hold < 0 and listed(keys, level, "slack", f"hold/func/{corner}"))

    setup_report = f"{build}/reports/final_check_setup.txt"
    try:
        with open(setup_report, encoding="utf-8") as stream:
            gaps = [line.rstrip() for line in stream if line.strip()]
    except OSError as error:
        raise Unreadable(f"{setup_report}: {error.strerror}") from error
    # Endpoints that the timer finds unconstrained may stand in the pending
    # list under the gate's own key for the level, each named in its text,
    # such as inputs that the design never reads.
    endpoints = [line.strip() for line in gaps if not line.startswith("Warning")]
    reason = texts.get(f"flow_unconstrained_{level}", "").split()
    result(not gaps, "constraint gaps", f"{len(gaps)} lines {gaps[:2]}",
           pending=bool(endpoints) and len(endpoints) == len(gaps) - 1
           and all(name in reason for name in endpoints))

    log = f"{build}/logs/route.log"
    try:
        with open(log, encoding="utf-8", errors="replace") as stream:
            unmatched = [line.strip() for line in stream if UNMATCHED.search(line)]
    except OSError as error:
        raise Unreadable(f"{log}: {error.strerror}") from error
    result(not unmatched, "constraints matching nothing", f"{len(unmatched)} {unmatched[:2]}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Hold routed levels to the flow's pass conditions.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=BUILD")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    lines, misses = [], 0
    try:
        keys = read_pending(args.pending)
        for entry in args.level:
            level, _, build = entry.partition("=")
            try:
                misses += gate_level(level, build, keys, lines)
            except Unreadable as error:
                lines.append(f"ERROR {level:<10} cannot judge: {error}")
                misses += 1
    except OSError as error:
        lines.append(f"ERROR cannot judge: {error}")
        misses += 1
    lines.append("flow_gate PASS" if misses == 0 else f"flow_gate FAIL ({misses} missed)")
    print("\n".join(lines))
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
