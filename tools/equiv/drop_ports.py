#!/usr/bin/env python3
# ==========================================================================
# drop_ports.py -- netlist copy with some top ports made wires
# ==========================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist, turning the named ports of its top into wires.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as stream:
        text = stream.read()

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        print(f"drop_ports: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [name for name in args.port if name not in ports]
    if missing:
        print(f"drop_ports: {args.top} has no port {' '.join(missing)}", file=sys.stderr)
        return 1
    kept = [name for name in ports if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Each dropped port's declaration becomes a wire of the same range.
    body_start = header.start(1)
    for name in args.port:
        declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        found = declaration.search(text, body_start)
        if found is None:
            print(f"drop_ports: no declaration of {name}", file=sys.stderr)
            return 1
        text = text[:found.start()] + found.group(1) + "wire" + found.group(3) + name + ";" + text[found.end():]

    with open(args.out, "w", encoding="utf-8") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
