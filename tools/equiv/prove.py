#!/usr/bin/env python3
# ==========================================================================
# prove.py -- routed netlist against the RTL, by eqcheck
# ==========================================================================
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"equiv: {message}", file=sys.stderr)
    return 1


def run(command, cwd, log_path, limit=None):
    """Exit status, wall time (s) and peak memory (MB) of one program."""
    start = time.monotonic()
    with open(log_path, "w", encoding="utf-8") as log:
        process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT)
        timer = threading.Timer(limit, process.kill) if limit else None
        if timer:
            timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        if timer:
            timer.cancel()
    return os.waitstatus_to_exitcode(status), time.monotonic() - start, usage.ru_maxrss / 1024.0


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def pinless_instances(netlist):
    """Count the instances without a pin (fill and tap cells)."""
    pattern = re.compile(r"^\s*[A-Za-z_][\w$]*\s+\S+\s*\(\s*\)\s*;", re.M)
    with open(netlist, encoding="utf-8") as stream:
        return len(pattern.findall(stream.read()))


def main():
    parser = argparse.ArgumentParser(description="Prove one level's netlist equal to its RTL.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--blackboxes", nargs="*", default=[])
    parser.add_argument("--parameters", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[])
    parser.add_argument("--drop-ports", nargs="*", default=[])
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reference-tool", default="gatesyn")
    parser.add_argument("--tool", default="eqcheck")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ----------------------------------------------------------------------
    # Inputs
    # ----------------------------------------------------------------------

    if args.parameters:
        return fail(f"{args.level}: the reference takes no parameters ({' '.join(args.parameters)})")
    inputs = [args.netlist, os.path.join(args.stages, "hints.lec")] + args.sources + args.libs
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        return fail(f"{args.level}: missing input {' '.join(missing)}")

    # The checker refuses paths through a symbolic link and inputs in its
    # own folder, so it runs in the resolved folder with its inputs below.
    work = os.path.realpath(args.out)
    if os.path.isdir(work):
        shutil.rmtree(work)
    inputs_dir = os.path.join(work, "in")
    os.makedirs(inputs_dir)
    summary_path = os.path.join(work, "summary.txt")

    # Every key that the hints ask for must be set by the job below.
    job_keys = {"clock_gates": "as_enables"}
    with open(os.path.join(args.stages, "hints.lec"), encoding="utf-8") as stream:
        for line in stream:
            needed = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
            if needed and job_keys.get(needed.group(1)) != needed.group(2):
                return fail(f"{args.level}: the hints need {needed.group(1)}: {needed.group(2)}, which the job lacks")

    # ----------------------------------------------------------------------
    # Reference from the RTL
    # ----------------------------------------------------------------------

    command = [args.reference_tool, "ref", "--top", args.level, "--threads", str(args.threads)]
    for lib in args.libs:
        command += ["--lib", os.path.realpath(lib)]
    for box in args.blackboxes:
        command += ["--blackbox", box]
    for port in args.drop_ports:
        command += ["--remove-port", port]
    command += ["-o", os.path.join(inputs_dir, "ref.v"), "--findings", os.path.join(inputs_dir, "ref.findings")]
    command += [os.path.realpath(source) for source in args.sources]
    status, _, _ = run(command, work, os.path.join(work, "ref.log"))
    if status != 0:
        return fail(f"{args.level}: the reference was not written (exit {status}, see {work}/ref.log)")

    # ----------------------------------------------------------------------
    # Netlist copy and hints
    # ----------------------------------------------------------------------

    netlist = os.path.join(inputs_dir, "net.v")
    command = [sys.executable, os.path.join(HERE, "drop_ports.py"), args.netlist, "--top", args.level, "--out", netlist]
    for port in args.drop_ports:
        command += ["--port", port]
    if subprocess.call(command) != 0:
        return fail(f"{args.level}: the netlist copy was not written")
    fill_cells = pinless_instances(netlist)

    shutil.copytree(args.stages, os.path.join(inputs_dir, "stages"))

    # ----------------------------------------------------------------------
    # Job
    # ----------------------------------------------------------------------

    constants = dict(item.split("=", 1) for item in args.constants)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    lines += [f"{key}: {value}" for key, value in job_keys.items()]

    # With more than one clock the control rule can't be kept for free
    # registers, so it is off, and glitches on clocks and resets and the
    # clock crossings go unchecked here.
    if len(args.clocks) > 1:
        lines.append("control_rule: off")
    lines += [
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")

    # ----------------------------------------------------------------------
    # Proof and verdict
    # ----------------------------------------------------------------------

    # The checker keeps its own budget. The kill after two minutes more is
    # for a run that hangs past it.
    status, wall, peak_mb = run([args.tool, "--config", "job.yaml"], work, os.path.join(work, "run.log"),
                                limit=args.wall + 120)
    report = {}
    report_path = os.path.join(work, "report.json")
    if os.path.isfile(report_path):
        with open(report_path, encoding="utf-8") as stream:
            report = json.load(stream)
    verdict = report.get("verdict", "no report")
    counted = report.get("counted", {})
    dropped = counted.get("instances_dropped", [None, None])

    # Only instances without pins may be dropped from the netlist, and none
    # from the reference.
    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if verdict != "EQUIVALENT":
        problems.append(f"verdict {verdict}")
    if dropped != [0, fill_cells]:
        problems.append(f"instances dropped {dropped}, where the netlist has {fill_cells} without pins")

    text = (f"{args.level}: {'proved' if not problems else 'not proved'} ({verdict}, exit {status}) "
            f"in {wall:.0f} s, peak {peak_mb / 1024:.1f} GB, "
            f"{counted.get('outputs_compared', 0)} outputs and {counted.get('box_pins_compared', 0)} macro "
            f"and partition pins compared, {dropped[1]} fill and tap cells left out")
    if problems:
        text += ". Failed on " + ", ".join(problems)
        if report.get("why"):
            text += ". " + report["why"][0].upper() + report["why"][1:]
    with open(summary_path, "w", encoding="utf-8") as stream:
        stream.write(text + "\n")
    print(text)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
