#!/usr/bin/env python3
# ==========================================================================
# check_idle_power.py -- idle standard-cell power against full load
# ==========================================================================

import argparse
import gzip
import json
import os
import re
import sys

from check_flat_timing import add_design_arguments, design_settings, judge_annotation
from check_scan_shift import cell_models, read_netlists, simulator_options
from check_support import Judge, Unreadable, require_files, run_timer, run_tool, section, write_if_changed

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")
WINDOWS = {"full": ("window_start_ns", "window_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}

# The bench may write no file, so the harness around it writes the activity
# of one window as a VCD. Tracing is registered at time 0 and the file is
# opened at the window's start, so it holds no toggle from before it.
HARNESS = r"""#include <cstdint>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_vcd_c.h"
#include "V{top}.h"

int main(int argc, char** argv) {{
    std::string file;
    uint64_t start = 0;
    uint64_t end = 0;
    for (int i = 1; i < argc; ++i) {{
        const std::string arg = argv[i];
        if (arg.rfind("+vcd_file=", 0) == 0) file = arg.substr(10);
        if (arg.rfind("+vcd_start_ps=", 0) == 0) start = std::stoull(arg.substr(14));
        if (arg.rfind("+vcd_end_ps=", 0) == 0) end = std::stoull(arg.substr(12));
    }}

    const std::unique_ptr<VerilatedContext> context{{new VerilatedContext}};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<V{top}> top{{new V{top}{{context.get(), "{top}"}}}};
    std::unique_ptr<VerilatedVcdC> vcd;
    if (!file.empty()) {{
        vcd.reset(new VerilatedVcdC);
        top->trace(vcd.get(), 99);
    }}

    bool open = false;
    bool done = false;
    while (!context->gotFinish()) {{
        top->eval();
        const uint64_t now = context->time();
        if (vcd && !open && !done && now >= start) {{
            vcd->open(file.c_str());
            open = true;
        }}
        if (open) {{
            vcd->dump(now);
            if (now >= end) {{
                vcd->close();
                open = false;
                done = true;
            }}
        }}
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }}
    if (open) vcd->close();
    top->final();
    return vcd && !done ? 3 : 0;
}}
"""


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

def read_figures(text, log):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise Unreadable(f"the bench did not pass on the netlists, see {log}")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE\s+(\S+)\s+(-?[\d.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    for names in WINDOWS.values():
        for name in names:
            if name not in figures:
                raise Unreadable(f"the bench printed no FIGURE {name}, see {log}")
    return figures


def build_bench(args, judge):
    modules = read_netlists(args.netlists)
    cell_files, added = cell_models(args.cell_liberty, modules, args.models, args.work)
    judge.note(f"     cells from Liberty, own models for {', '.join(added) or 'none'}, "
               f"macros from {' '.join(args.models) or 'none'}")

    harness = os.path.join(args.work, "power_harness.cpp")
    write_if_changed(harness, HARNESS.format(top=args.bench_top))
    objects = os.path.join(args.work, "obj")

    # Cell models and macro models are left out of the trace, and the nets
    # of the netlists are traced. Gate optimization is off because, with
    # the netlists traced, it stops the simulator's build on the bench's
    # forked tasks with an internal error.
    options = simulator_options(args, modules, args.bench_top, untraced=cell_files + args.models)
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace", "--trace-underscore", "-fno-gate"] \
        + options + ["--top-module", args.bench_top, "--Mdir", objects, "-o", "Vpower"] \
        + cell_files + args.models + args.netlists + args.bench + [harness]
    _, seconds = run_tool(command, os.path.join(args.work, "build.log"), args.timeout)
    judge.note(f"     bench built on the netlists in {seconds:.0f} s")
    return os.path.join(objects, "Vpower")


def simulate(args, binary, judge):
    plusargs = args.plusargs.split()
    log = os.path.join(args.work, "bench.log")
    text, seconds = run_tool([binary] + plusargs, log, args.timeout)
    figures = read_figures(text, log)
    judge.note(f"     bench {' '.join(plusargs)} passed on the netlists in {seconds:.0f} s")

    dumps = []
    for window, (start_name, end_name) in WINDOWS.items():
        start = round(figures[start_name] * 1000)
        end = round(figures[end_name] * 1000)
        if end <= start:
            raise Unreadable(f"the {window} window ends at {end} ps, before its start at {start} ps")
        if window == "full" and args.full_cycles:
            end = min(end, start + round(args.full_cycles * args.period_ps))
        vcd = os.path.join(args.work, f"{window}.vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        log = os.path.join(args.work, f"bench_{window}.log")
        text, seconds = run_tool([binary] + plusargs + [f"+vcd_file={vcd}", f"+vcd_start_ps={start}",
                                                        f"+vcd_end_ps={end}"], log, args.timeout)
        again = read_figures(text, log)
        if again[start_name] != figures[start_name] or again[end_name] != figures[end_name]:
            raise Unreadable(f"the {window} window moved between runs, see {log}")
        require_files([vcd])
        judge.note(f"     {window:<4s} {start / 1000:.1f} to {end / 1000:.1f} ns ({(end - start) / args.period_ps:.0f} "
                   f"cycles) of the bench's {figures[start_name]:.1f} to {figures[end_name]:.1f} ns, {vcd}, "
                   f"in {seconds:.0f} s")
        dumps += [window, vcd]
    return dumps


def design_scope(vcd, instance):
    """The scope of the design instance in a VCD, as the timer names it."""
    scopes = []
    with open(vcd, encoding="utf-8", errors="replace") as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["$scope"] and len(fields) >= 3:
                scopes.append(fields[2])
                if fields[2] == instance:
                    return "/".join(scopes)
            elif fields[:1] == ["$upscope"]:
                scopes.pop()
            elif fields[:1] == ["$enddefinitions"]:
                break
    raise Unreadable(f"{vcd}: no scope {instance}")


# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

def cell_power(path):
    """Standard-cell power and leakage in mW: every group but macros and pads."""
    require_files([path])
    with open(path, encoding="utf-8") as stream:
        try:
            groups = json.load(stream)
        except json.JSONDecodeError as error:
            raise Unreadable(f"{path}: {error}") from error
    try:
        total = float(groups["Total"]["total"])
        macro = float(groups["Macro"]["total"])
        pad = float(groups["Pad"]["total"])
        leakage = sum(float(groups[name]["leakage"]) for name in ("Sequential", "Combinational", "Clock"))
        parts = {name: float(groups[name]["total"]) * 1000 for name in ("Sequential", "Combinational", "Clock")}
    except (KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"{path}: no power group {error}") from error
    return (total - macro - pad) * 1000, leakage * 1000, macro * 1000, parts


def library_conditions(path):
    """Nominal voltage (V) and temperature (C) of a Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    conditions = {}
    with opener(path, "rt", encoding="utf-8", errors="replace") as stream:
        for line in stream:
            match = re.match(r"^\s*nom_(voltage|temperature)\s*:\s*(-?[\d.]+)", line)
            if match:
                conditions[match.group(1)] = float(match.group(2))
            if len(conditions) == 2 or line.lstrip().startswith("cell"):
                break
    if len(conditions) != 2:
        raise Unreadable(f"{path}: no nom_voltage or nom_temperature")
    return conditions["voltage"], conditions["temperature"]


def corner_conditions(libs, typical_only):
    """The one set of conditions of the standard-cell libraries."""
    found = {}
    for path in libs:
        if any(os.path.basename(path).startswith(macro) for macro in typical_only):
            continue
        found.setdefault(library_conditions(path), []).append(path)
    if len(found) != 1:
        raise Unreadable(f"the cell libraries disagree on their conditions: {sorted(found)}")
    return next(iter(found))


def power_parts(results, window, log):
    """Leakage and total power in mW by level, threshold flavour and hold padding."""
    count = section(results, f"parts:{window}", ["count"], log)["count"]
    parts = {}
    for key, values in results.items():
        if key.startswith(f"part:{window}:"):
            level, flavour, kind = key.split(":", 2)[2].split(",")
            figures = section(results, key, ["count", "leakage", "total"], log)
            parts[(level, flavour, kind)] = (figures["count"], figures["leakage"] * 1000, figures["total"] * 1000)
    if not parts or len(parts) != count:
        raise Unreadable(f"{len(parts)} power parts of the {window} window in {log}, {count:.0f} announced")
    return parts


def note_parts(judge, window, parts, leakage):
    def summed(test):
        chosen = [values for key, values in parts.items() if test(*key)]
        return (sum(values[0] for values in chosen), sum(values[1] for values in chosen),
                sum(values[2] for values in chosen))

    flavours = ", ".join(f"{name} {summed(lambda level, flavour, kind, tag=tag: flavour == tag)[1]:.2f}"
                         for name, tag in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")))
    judge.note(f"     {window:<4s} leakage {leakage:.2f} mW by flavour: {flavours}")
    for level in sorted({key[0] for key in parts}):
        by_flavour = ", ".join(
            f"{name} {summed(lambda lv, flavour, kind, tag=tag: lv == level and flavour == tag)[1]:.2f}"
            for name, tag in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")))
        cells, level_leakage, total = summed(lambda lv, flavour, kind: lv == level)
        judge.note(f"     {window:<4s} {level:<9s} {cells:7.0f} cells, power {total:7.2f} mW, leakage "
                   f"{level_leakage:.2f} mW ({by_flavour})")
    for level in sorted({key[0] for key in parts if key[2] == "hold"}):
        for name, tag in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
            cells, hold_leakage, total = summed(lambda lv, flavour, kind: lv == level and flavour == tag
                                                and kind == "hold")
            if cells:
                judge.note(f"     {window:<4s} {level:<9s} hold padding {name:<4s} {cells:7.0f} cells, power "
                           f"{total:6.2f} mW, leakage {hold_leakage:.2f} mW")
    counted = summed(lambda level, flavour, kind: True)[1]
    if abs(counted - leakage) > 0.01 * leakage + 0.01:
        raise Unreadable(f"the {window} window's parts leak {counted:.3f} mW, its groups {leakage:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load, from the workload.")
    add_design_arguments(parser)
    parser.add_argument("--cell-liberty", nargs="+", required=True, help="Liberty files for the cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro simulation models")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench sources")
    parser.add_argument("--bench-top", default="tce_tb")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.64")
    parser.add_argument("--period-ps", type=float, default=640.0)
    parser.add_argument("--instance", default="dut", help="the design's instance in the bench")
    parser.add_argument("--full-cycles", type=int, default=400,
                        help="cycles of the full-load window that are dumped, from its start; 0 for all")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--voltage", type=float, default=0.63, help="supply of the required corner (V)")
    parser.add_argument("--temperature", type=float, default=100.0, help="temperature of the required corner (C)")
    parser.add_argument("--threads", type=int, default=4)
    parser.set_defaults(corners=["ss"])
    args = parser.parse_args()

    judge = Judge("check_idle_power")
    try:
        os.makedirs(args.work, exist_ok=True)
        require_files(args.netlists + args.cell_liberty + args.models + args.bench)
        judge.note(f"check_idle_power {args.top}: {' '.join(args.netlists)}")
        judge.note("     activity from a zero-delay simulation of these netlists under the testbench, so every "
                   "net has its own name and no RTL name is mapped; glitches are not seen")
        binary = build_bench(args, judge)
        dumps = simulate(args, binary, judge)
        scope = design_scope(dumps[1], args.instance)

        if len(args.corners) != 1:
            raise Unreadable(f"one corner is judged, not {' '.join(args.corners)}")
        corner = args.corners[0]
        settings = design_settings(args, corner)
        voltage, temperature = corner_conditions(settings["libs"], args.typical_only)
        condition = f"{corner} {voltage:g} V {temperature:g} C"
        judge.judge("corner of the cell libraries", condition, f"{args.voltage:g} V {args.temperature:g} C",
                    abs(voltage - args.voltage) < 1e-6 and abs(temperature - args.temperature) < 1e-6)
        settings.update({"windows": dumps, "scope": scope, "work": os.path.abspath(args.work)})
        log = os.path.join(args.work, f"idle_power_{corner}.log")
        judge.note(f"---- {corner}: {settings['spef']} " + " ".join(settings["partition_spefs"]))
        results, seconds = run_timer(args.timer, SCRIPT, settings, log, args.timeout)
        judge.note(f"     power read in {seconds:.0f} s, log {log}")
        judge_annotation(judge, results, log)

        power = {}
        for window in WINDOWS:
            counts = results.get(f"annotation:{window}")
            if not counts:
                raise Unreadable(f"no activity annotation of the {window} window in {log}")
            total = sum(int(value) for value in counts.values())
            unannotated = int(counts.get("unannotated", 0))
            share = 100.0 * (total - unannotated) / total if total else 0.0
            sources = ", ".join(f"{name} {value}" for name, value in counts.items())
            judge.note(f"     {window:<4s} pins by activity source: {sources} ({share:.1f}% annotated)")
            section(results, f"power:{window}", ["seconds"], log)
            cells, leakage, macros, parts = cell_power(results[f"power:{window}"]["json"])
            power[window] = cells
            detail = ", ".join(f"{name.lower()} {value:.2f}" for name, value in parts.items())
            judge.note(f"     {window:<4s} standard cells {cells:.2f} mW ({detail}; leakage {leakage:.2f}), "
                       f"macros {macros:.2f} mW (left out)")
            note_parts(judge, window, power_parts(results, window, log), leakage)
        if power["full"] <= 0:
            raise Unreadable("full-load standard-cell power is not positive")
        ratio = 100.0 * power["idle"] / power["full"]
        judge.note(f"     {condition}: idle {power['idle']:.2f} mW of {power['full']:.2f} mW at full load")
        judge.judge(f"{corner} idle standard-cell power, share of full load", f"{ratio:.1f} %",
                    f"{args.limit_pct:g} %", ratio <= args.limit_pct)
    except Exception as error:  # a check that cannot run is a miss
        judge.error(error)
    return judge.finish(args.report)


if __name__ == "__main__":
    sys.exit(main())
