#!/usr/bin/env python3
# ==========================================================================
# check_flat_timing.py -- setup and hold across the hierarchy
# ==========================================================================

import argparse
import os
import sys

from check_support import Judge, Unreadable, require_files, run_timer, section

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def corner_files(templates, corner):
    return [template.replace("{corner}", corner).replace("{CORNER}", corner.upper()) for template in templates]


def partition_spefs(entries, corner):
    pairs = []
    for entry in entries:
        if "=" not in entry:
            raise Unreadable(f"--partition {entry!r} is not INSTANCE=SPEF")
        instance, spef = entry.split("=", 1)
        pairs += [instance, corner_files([spef], corner)[0]]
    return pairs


def add_design_arguments(parser):
    parser.add_argument("--timer", required=True, help="program and options that run an OpenROAD Tcl script")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True, help="the top's netlist and its partitions'")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="Liberty files; {corner} and {CORNER} stand for the corner")
    parser.add_argument("--spef", required=True, help="the top's parasitics; {corner} stands for the corner")
    parser.add_argument("--partition", action="append", default=[], help="INSTANCE=SPEF of a partition")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--hooks", required=True, help="folder of the timer's own settings (timer.tcl)")
    parser.add_argument("--typical-only", nargs="*", default=[],
                        help="macros with a typical view only, which the partitions derate by 10%%")
    parser.add_argument("--tree-built", type=int, choices=(0, 1), default=1)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--report")


def design_settings(args, corner):
    libs = corner_files(args.liberty, corner)
    spef = corner_files([args.spef], corner)[0]
    partitions = partition_spefs(args.partition, corner)
    require_files(libs + args.netlists + [spef, args.sdc] + partitions[1::2])
    if not os.path.isdir(args.hooks):
        raise Unreadable(f"no folder {args.hooks} of the timer's settings")
    return {"libs": libs, "netlists": args.netlists, "top": args.top, "spef": spef,
            "partition_spefs": partitions, "sdc": os.path.abspath(args.sdc), "tree_built": args.tree_built,
            "typical_only": args.typical_only, "hooks": os.path.abspath(args.hooks), "corner": corner}


def judge_annotation(judge, results, log):
    names = ["unannotated", "partial", "loaded", "unloaded", "constant"]
    annotation = section(results, "annotation", names, log)
    if annotation["unannotated"] < 0 or annotation["partial"] < 0 or annotation["unannotated"] != \
            annotation["loaded"] + annotation["unloaded"] + annotation["constant"]:
        raise Unreadable(f"the timer's annotation report was not read in full, see {log}")
    judge.note(f"     drivers without parasitics: {annotation['unloaded']:.0f} without loads, "
               f"{annotation['constant']:.0f} tied (not judged)")
    judge.judge("other drivers without parasitics", f"{annotation['loaded']:.0f}", "0",
                annotation["loaded"] == 0)
    judge.judge("drivers with part of their parasitics", f"{annotation['partial']:.0f}", "0",
                annotation["partial"] == 0)


def main():
    parser = argparse.ArgumentParser(description="Time the flat hierarchy from every level's netlist and SPEF.")
    add_design_arguments(parser)
    args = parser.parse_args()

    judge = Judge("check_flat_timing")
    try:
        os.makedirs(args.work, exist_ok=True)
        judge.note(f"check_flat_timing {args.top}: {' '.join(args.netlists)}")
        judge.note(f"     constraints {args.sdc}, clock tree {'built' if args.tree_built else 'ideal'}")
        for corner in args.corners:
            settings = design_settings(args, corner)
            settings["paths"] = os.path.join(args.work, f"paths_{corner}.txt")
            log = os.path.join(args.work, f"flat_timing_{corner}.log")
            judge.note(f"---- {corner}: {settings['spef']} " + " ".join(settings["partition_spefs"]))
            results, seconds = run_timer(args.timer, SCRIPT, settings, log, args.timeout)
            linked = section(results, "linked", ["instances"], log)
            judge.note(f"     {linked['instances']:.0f} instances, timed in {seconds:.0f} s, log {log}")
            judge_annotation(judge, results, log)
            hooks = section(results, "hooks", ["timer"], log)
            judge.note(f"     timer settings {os.path.join(args.hooks, 'timer.tcl')}"
                       + ("" if hooks["timer"] else " (none in that folder)"))
            derates = section(results, "derates", ["typical_only"], log)
            if derates["typical_only"] < len(args.typical_only):
                raise Unreadable(f"the macros' derates were not all set, see {log}")
            judge.note(f"     10% derates on {derates['typical_only']:.0f} typical-only macro cells: "
                       + (" ".join(args.typical_only) or "none"))
            slack = section(results, "slack", ["setup_wns", "setup_tns", "hold_wns", "hold_tns"], log)
            failing = section(results, "failing", ["setup_endpoints", "hold_endpoints"], log)
            section(results, "done", ["seconds"], log)
            for check in ("setup", "hold"):
                wns = slack[f"{check}_wns"]
                judge.judge(f"{corner} {check} WNS (TNS {slack[f'{check}_tns']:.1f} ps, "
                            f"{failing[f'{check}_endpoints']:.0f} endpoints)",
                            f"{wns:.1f} ps", "0 ps or more", wns >= 0)
            judge.note(f"     worst paths in {settings['paths']}")
    except Exception as error:  # a check that cannot run is a miss
        judge.error(error)
    return judge.finish(args.report)


if __name__ == "__main__":
    sys.exit(main())
