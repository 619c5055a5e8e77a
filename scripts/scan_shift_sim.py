#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import sys

CELL_SUFFIXES = ("R", "L", "SL")
PERIOD_NS = 5
MARGIN_CYCLES = 200


def read_chains(path):
    chains = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"chain (\d+) (\S+) (\d+)$", line.strip())
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        sys.exit("scan_shift_sim: no chain in %s" % path)
    return chains


def read_ports(netlist, top):
    text = open(netlist).read()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not module:
        sys.exit("scan_shift_sim: module %s not found in %s" % (top, netlist))
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", module.group(1), re.M))
    return ports, cells


def write_models(model_dir, work):
    # each Vt gets a copy of the RVT models under its own cell names, with the
    # primitives left in the first copy only; flop outputs get 10 ps so that a
    # zero-delay clock tree can't race the data
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(model_dir, "empty.v"))
    if len(sources) < 2:
        sys.exit("scan_shift_sim: no cell models in %s" % model_dir)
    text = "".join(open(source).read() + "\n" for source in sources)
    text = re.sub(r"(module\s+(?:SDF|DFF)\w+.*?)\bbuf\s*\((QN?),", r"\1buf #0.01 (\2,", text, flags=re.S)
    primitives = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
    models = []
    defined = set()
    for suffix in CELL_SUFFIXES:
        copy = text if suffix == "R" else primitives.sub("", text)
        copy = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, copy)
        path = os.path.join(work, "cells_%s.v" % suffix)
        with open(path, "w") as out:
            out.write(copy)
        models.append(path)
        defined.update(re.findall(r"^\s*module\s+(\w+)", copy, re.M))
    return models, defined


def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)
    ports, cells = read_ports(args.netlist, args.top)
    models, defined = write_models(args.models, args.work)
    missing = sorted(cells - defined)
    if missing:
        sys.exit("scan_shift_sim: no model for %s" % " ".join(missing))

    names = {name for _, _, name in ports}
    for name in ("scan_en", "scan_in", "scan_out", "core_clk", "fwd_clk"):
        if name not in names:
            sys.exit("scan_shift_sim: %s has no port %s" % (args.top, name))
    width = max(chains) + 1
    cycles = max(length for _, length in chains.values()) + MARGIN_CYCLES

    generator = random.Random(args.seed)
    with open(os.path.join(args.work, "pattern.txt"), "w") as pattern:
        for _ in range(cycles):
            pattern.write("".join(generator.choice("01") for _ in range(width)) + "\n")

    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for direction, bits, name in ports:
        lines.append("  %s %s %s;" % ("reg" if direction == "input" else "wire", bits, name))
    lines += [
        "  reg [%d:0] pattern [0:%d];" % (width - 1, cycles - 1),
        "  integer cycle;",
        "  integer observed;",
        "",
        "  %s dut (%s);" % (args.top, ", ".join(".%s(%s)" % (name, name) for _, _, name in ports)),
        "",
        "  initial begin",
    ]
    for direction, bits, name in ports:
        if direction == "input":
            lines.append("    %s = '0;" % name)
    lines += [
        "    scan_en = 1'b1;",
        '    $readmemb("%s", pattern);' % os.path.abspath(os.path.join(args.work, "pattern.txt")),
        '    observed = $fopen("%s", "w");' % os.path.abspath(os.path.join(args.work, "observed.txt")),
        "    #%d;" % PERIOD_NS,
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      scan_in = pattern[cycle];",
        "      #%g core_clk = 1'b1; fwd_clk = 1'b1;" % (PERIOD_NS / 2),
        "      #%g core_clk = 1'b0; fwd_clk = 1'b0;" % (PERIOD_NS / 2),
        '      $fwrite(observed, "%b\\n", scan_out);',
        "    end",
        "    $fclose(observed);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(os.path.join(args.work, "scan_shift_tb.sv"), "w") as bench:
        bench.write("\n".join(lines) + "\n")
    with open(os.path.join(args.work, "files.f"), "w") as files:
        for path in models + [os.path.abspath(args.ram_model), os.path.abspath(args.netlist),
                              os.path.abspath(os.path.join(args.work, "scan_shift_tb.sv"))]:
            files.write(os.path.abspath(path) + "\n")
    print("scan_shift_sim: %d chains, %d cycles, seed %d" % (len(chains), cycles, args.seed))


def best_match(column, source, cycles):
    # the delay and inversion under which the output agrees most with the input
    best = (0, None, None)
    for delay in range(1, cycles):
        for inverted in (0, 1):
            agree = sum(1 for cycle in range(delay - 1, cycles)
                        if column[cycle] == str(int(source[cycle - delay + 1]) ^ inverted))
            share = agree / float(cycles - delay + 1)
            if cycles - delay + 1 >= 32 and share > best[0]:
                best = (share, delay, inverted)
    return best


def check(args):
    chains = read_chains(args.chains)
    width = max(chains) + 1
    pattern = [line.strip() for line in open(os.path.join(args.work, "pattern.txt")) if line.strip()]
    path = os.path.join(args.work, "observed.txt")
    if not os.path.exists(path):
        sys.exit("scan_shift_sim: the simulation wrote no %s" % path)
    observed = [line.strip() for line in open(path) if line.strip()]
    if len(observed) != len(pattern):
        sys.exit("scan_shift_sim: %d cycles observed, %d driven" % (len(observed), len(pattern)))
    if any(len(line) != width for line in observed):
        sys.exit("scan_shift_sim: scan_out is not %d bits wide" % width)

    cycles = len(pattern)
    failed = 0
    for bit in sorted(chains):
        clock, length = chains[bit]
        # the kit's scan flop has only QN, so a chain of odd length inverts
        inverted = length % 2
        # the strings are written with the highest bit first
        source = [line[width - 1 - bit] for line in pattern]
        column = [line[width - 1 - bit] for line in observed]
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if column[cycle] != str(int(source[cycle - length + 1]) ^ inverted)]
        kind = "inverting" if inverted else "not inverting"
        if not wrong:
            print("chain %d (%s): %d flops, %s, %d bits out as shifted in"
                  % (bit, clock, length, kind, cycles - length + 1))
            continue
        failed += 1
        share, delay, found_inverted = best_match(column, source, cycles)
        if share == 1.0:
            seen = "the output is the input after %d flops%s" % (delay, ", inverted" if found_inverted else "")
        else:
            seen = "the output follows no delay of the input (best %.0f%% agreement)" % (100 * share)
        print("chain %d (%s): broken: expected %d flops, %s; %d of %d bits wrong from cycle %d; %s"
              % (bit, clock, length, kind, len(wrong), cycles - length + 1, wrong[0], seen))
    if failed:
        sys.exit("scan_shift_sim: %d of %d chains broken" % (failed, len(chains)))
    print("scan_shift_sim: all %d chains shift" % len(chains))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "check"))
    parser.add_argument("--chains", required=True, help="chain report of the stitching stage")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="lane_module")
    parser.add_argument("--models", help="folder of the kit's cell models")
    parser.add_argument("--ram-model")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.step == "prepare":
        if not (args.netlist and args.models and args.ram_model):
            parser.error("prepare needs --netlist, --models and --ram-model")
        prepare(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
