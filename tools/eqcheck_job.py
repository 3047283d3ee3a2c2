#!/usr/bin/env python3
# ----------------------------------------------------------------
# eqcheck_job.py   Inputs and job file for eqcheck
# ----------------------------------------------------------------
"""Prepare an eqcheck run of a netlist against the RTL reference.

The run folder gets the netlist without the scan outputs and without
instances that connect nothing (taps, fill), the stages of synthesis as
hints, and job.yaml. The reference (ref.v, ref.v.boxes and
ref.found, from gatesyn ref) must already lie in its in/ folder.
Every x of the reference stays free: the netlist must agree whatever
value it takes.
"""

import argparse
import os
import re
import shutil
import sys

# Findings of the reference that stand for an x in it
OPEN_VALUES = ("x", "undriven", "full_case", "parallel_case")


def strip_outputs(text, ports):
    """Turn the named output ports of the top into plain wires."""
    for port in ports:
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        if not match:
            sys.exit("eqcheck_job: no module header in the netlist")
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"eqcheck_job: the netlist has no port {port}")
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"eqcheck_job: no single declaration of output {port}")
    return text


def drop_unconnected(text):
    """Remove instances without connections, such as tap and fill cells."""
    return re.subn(r"^[ \t]*\w+[ \t]+\S+[ \t]*\(\s*\)\s*;[ \t]*\n", "", text, flags=re.M)


def open_findings(path):
    """Kinds of findings that leave values open, as listed by the reference."""
    kinds = set()
    with open(path) as findings:
        for line in findings:
            kind = line.split(None, 1)[0] if line.strip() else ""
            if kind in OPEN_VALUES:
                kinds.add(kind)
    return sorted(kinds)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run folder, not below a symbolic link")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True, help="budget in seconds")
    options = parser.parse_args()

    run = options.run
    if os.path.realpath(run) != os.path.abspath(run):
        sys.exit(f"eqcheck_job: {run} lies below a symbolic link")
    inputs = os.path.join(run, "in")
    for name in ("ref.v", "ref.v.boxes", "ref.found"):
        if not os.path.isfile(os.path.join(inputs, name)):
            sys.exit(f"eqcheck_job: missing {os.path.join(inputs, name)}")

    with open(options.netlist) as netlist:
        text = strip_outputs(netlist.read(), options.remove_port)
    text, dropped = drop_unconnected(text)
    if dropped:
        print(f"eqcheck_job: {dropped} instances without connections left out")
    netlist_name = os.path.basename(options.netlist)
    with open(os.path.join(inputs, netlist_name), "w") as copy:
        copy.write(text)

    stages = os.path.join(inputs, "stages")
    if os.path.isdir(stages):
        shutil.rmtree(stages)
    shutil.copytree(options.stages, stages)

    kinds = open_findings(os.path.join(inputs, "ref.found"))
    constants = dict(item.split("=", 1) for item in options.constant)

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['in/{netlist_name}', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(options.lib)}",
        "mode: replace",
        # Never dont_care, which would let the netlist fill an x of the RTL with any value
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(options.clock)}",
        "control_rule: off",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")
    lines += [
        "hints: ['in/stages']",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(run, "job.yaml"), "w") as job:
        if kinds:
            job.write(f"# reference findings with open values: {', '.join(kinds)} (kept free)\n")
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
