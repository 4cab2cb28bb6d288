#!/usr/bin/env python3
# ==========================================================================
# trunk_what_if.py -- trunk parasitics scaled as for a wider rule
# ==========================================================================

import argparse
import fnmatch
import sys


def scale(lines, names, resistance, capacitance):
    """Scales every resistor and grounded capacitor of the named nets."""
    codes = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and any(fnmatch.fnmatchcase(fields[1], name) for name in names):
            codes[fields[0]] = fields[1]
    scaled = set()
    net = None
    section = None
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            net = codes.get(fields[1])
            section = None
            if net:
                scaled.add(net)
                line = f"*D_NET {fields[1]} {float(fields[2]) * capacitance:.6g}"
        elif line.startswith(("*CONN", "*CAP", "*RES")):
            section = line[1:4]
        elif line.startswith("*END"):
            net = None
        elif net and section == "RES" and len(fields) == 4:
            line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * resistance:.6g}"
        elif net and section == "CAP" and len(fields) == 3:
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * capacitance:.6g}"
        yield line
    if not scaled:
        raise ValueError(f"no net matches {' '.join(names)}")
    print(f"scaled {len(scaled)} nets: {' '.join(sorted(scaled))}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description="Writes a SPEF with the trunk's R and C scaled.")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", nargs="+", default=["clock_trunk_*"], help="net name patterns")
    parser.add_argument("--skip", nargs="*", default=[], help="nets left as they are")
    parser.add_argument("--resistance", type=float, required=True, help="factor on every resistor")
    parser.add_argument("--capacitance", type=float, required=True, help="factor on every grounded capacitor")
    args = parser.parse_args()

    try:
        with open(args.spef, encoding="utf-8") as stream:
            lines = stream.read().split("\n")
        names = [name for name in args.nets]
        kept = set(args.skip)
        selected = [line.split()[1] for line in lines if line.startswith("*") and len(line.split()) == 2
                    and line.split()[1] not in kept
                    and any(fnmatch.fnmatchcase(line.split()[1], name) for name in names)]
        text = "\n".join(scale(lines, selected, args.resistance, args.capacitance))
    except (OSError, ValueError, IndexError) as error:
        print(f"ERROR cannot scale: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w", encoding="utf-8") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
