#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

# JOB TEMPLATES
# RTL against a netlist. Registers are free because the reference holds x where a context read passes
# the last word, and dont_care lets the netlist give any value there.
RTL_JOB = """\
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libs}]
mode: strict
registers: free
golden_x: dont_care
coarse_cells: true
clock: [{clocks}]
{extra}threads: {threads}
budget_wall_s: {budget}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""

# Netlist against netlist, register by register. Port timing is left to the timer, which the sign-off
# SDC covers, because scan stitching feeds each flop's SI from a flop of another clock gate.
NETLIST_JOB = """\
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libs}]
mode: strict
controls: plain
ports: timed
clock: [{clocks}]
{extra}threads: {threads}
budget_wall_s: {budget}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""


def quoted(names):
    return ", ".join(f"'{name}'" for name in names)


def remove_ports(text, top, ports):
    """Turns the named outputs of the top module into plain wires."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv: {port} is no port of {top}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of this proof")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden-rtl", nargs="+", help="RTL sources, written as the reference")
    parser.add_argument("--golden-netlist")
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--define", nargs="*", default=[], help="NAME=VALUE, for the RTL")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--const", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--ignore-cell", nargs="*", default=[])
    parser.add_argument("--control-rule-off", action="store_true",
                        help="for several clocks, whose glitches and crossings are then unchecked")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200)
    args = parser.parse_args()

    # FOLDERS
    # The checker refuses a path through a symbolic link and inputs beside its job, so the proof runs in
    # the resolved folder with its inputs in in/.
    work = os.path.realpath(args.out)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.lib]

    # GOLDEN
    golden = os.path.join(inputs, "golden.v")
    if args.golden_rtl:
        command = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads), "-o", golden,
                   "--findings", golden + ".findings"]
        for lib in libs:
            command += ["--lib", lib]
        for box in args.blackbox:
            command += ["--blackbox", box]
        for port in args.remove_port:
            command += ["--remove-port", port]
        for define in args.define:
            command += ["-D", define]
        subprocess.run(command + args.golden_rtl, check=True)
    else:
        with open(args.golden_netlist) as source:
            text = source.read()
        with open(golden, "w") as target:
            target.write(remove_ports(text, args.top, args.remove_port))

    # CANDIDATE
    with open(args.candidate) as source:
        text = source.read()
    with open(os.path.join(inputs, "candidate.v"), "w") as target:
        target.write(remove_ports(text, args.top, args.remove_port))

    # JOB
    extra = ""
    if args.const:
        extra += "constants: {" + ", ".join(item.replace("=", ": ") for item in args.const) + "}\n"
    if args.ignore_cell:
        extra += f"ignored_cells: [{quoted(args.ignore_cell)}]\n"
    if args.control_rule_off:
        extra += "control_rule: off\n"
    template = RTL_JOB if args.golden_rtl else NETLIST_JOB
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write(template.format(top=args.top, libs=quoted(libs), clocks=quoted(args.clock), extra=extra,
                                  threads=args.threads, budget=args.budget))

    # PROOF
    # Only exit 0 is a proof. A budget that runs out ends as 2, which fails like a difference.
    start = time.monotonic()
    with open(os.path.join(work, "run.log"), "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    verdict = ""
    with open(os.path.join(work, "run.log")) as log:
        for line in log:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    with open(os.path.join(work, "summary.txt"), "w") as summary:
        summary.write(f"exit {result.returncode}\nseconds {seconds:.0f}\nverdict {verdict}\n")
    print(f"{args.out}: exit {result.returncode} after {seconds:.0f} s: {verdict or 'no verdict'}")
    sys.exit(0 if result.returncode == 0 and verdict.startswith("EQUIVALENT") else 1)


if __name__ == "__main__":
    main()
