#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

FINDINGS_FOR_DONT_CARE = ("x", "undriven", "full_case", "parallel_case")


def strip_outputs(source, top, names):
    text = open(source).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("equiv: module %s not found in %s" % (top, source))
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(ports) - len(kept) != len(names):
        sys.exit("equiv: %s lacks some of the ports %s" % (source, " ".join(names)))
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(name),
                              lambda match: "wire%s %s;" % (match.group(1) or "", name), text)
        if count != 1:
            sys.exit("equiv: no single output declaration of %s in %s" % (name, source))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--filelist", required=True)
    parser.add_argument("--param", action="append", default=[])
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input=value held in the check")
    parser.add_argument("--reset", action="append", default=[], help="input=level in reset")
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder, so it
    # runs in the real folder with its inputs one folder below
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    reference = [
        "gatesyn", "ref", "--top", args.top, "-f", args.filelist,
        "-o", os.path.join(inputs, "ref.v"),
        "--findings", os.path.join(inputs, "findings.txt"),
        "--threads", str(args.threads),
    ]
    for param in args.param:
        reference += ["-G", param]
    for lib in args.lib:
        reference += ["--lib", lib]
    for name in args.remove_output:
        reference += ["--remove-port", name]
    if subprocess.call(reference) != 0:
        sys.exit("equiv: the reference could not be written")

    with open(os.path.join(inputs, "netlist.v"), "w") as netlist:
        netlist.write(strip_outputs(args.netlist, args.top, args.remove_output))
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    kinds = {line.split()[0] for line in open(os.path.join(inputs, "findings.txt")) if line.strip()}
    loose = sorted(kinds.intersection(FINDINGS_FOR_DONT_CARE))
    if "stop" in kinds:
        sys.exit("equiv: the reference stopped, see in/findings.txt")

    # the findings decide whether an x of the RTL may take any value
    def mapping(pairs):
        return "{" + ", ".join("%s: %s" % tuple(pair.split("=", 1)) for pair in pairs) + "}"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in args.lib),
        "mode: replace",
        "golden_x: %s" % ("dont_care" if loose else "free"),
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in args.clock),
        # with two clocks, glitches and crossings are left to the sign-off checks
        "control_rule: off",
        "hints: ['in/stages']",
        "budget_wall_s: %d" % args.budget,
        "threads: %d" % args.threads,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.hold:
        job.append("constants: %s" % mapping(args.hold))
    if args.reset:
        job.append("reset: %s" % mapping(args.reset))
        job.append("reset_cycles: 4")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    if loose:
        print("equiv: golden_x dont_care, because the findings name %s" % " ".join(loose))

    status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work)
    if status != 0:
        sys.exit("equiv: eqcheck exit %d (0 is a proof, 1 a difference, 2 no answer)" % status)
    print("equiv: proved")


if __name__ == "__main__":
    main()
