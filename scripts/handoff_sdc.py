#!/usr/bin/env python3
"""Hand-off SDC with the port budgets resolved, and its figures against the constraints'."""

import argparse
import csv
import os
import re
import sys

# OpenSTA keeps times in single precision, which at the 10 ns shift period
# is a step of about 0.001 ps
TOLERANCE_PS = 0.01

REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*) (\[get_\w+ \{[^}]*\}\])$")
SIDES = re.compile(r" -(?:min|max|add_delay)(?= |$)")
LATENCY = re.compile(r"^set_clock_latency -source (\S+) (\[get_clocks .*)$")
CLOCKS = re.compile(r"\[get_clocks \{([^}]+)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^} ]+)\}\]")


class MergeError(Exception):
    pass


def read_commands(path):
    """Commands of a written SDC, each on one line, without comments."""
    commands = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append(" ".join((pending + line).split()))
            pending = ""
    if pending:
        raise MergeError(f"{path}: the last command is cut off")
    return commands


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise MergeError(f"{path}:{number}: expected pin, early and late arrival")
            try:
                arrivals[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                raise MergeError(f"{path}:{number}: arrival is not a number") from None
    return arrivals


def side(command):
    words = command.split()
    if "-max" in words and "-min" not in words:
        return "max"
    if "-min" in words and "-max" not in words:
        return "min"
    return "both"


def shift_delay(command, arrival, wanted, path):
    """The port delay for one side, counted from the clock source."""
    match = DELAY.match(REFERENCE.sub("", command))
    if not match:
        raise MergeError(f"{path}: can't read the port delay: {command}")
    kind, value = match.group(1), float(match.group(2))
    value += arrival if kind == "set_input_delay" else -arrival
    options = SIDES.sub("", " " + match.group(3)).strip()
    return f"{kind} {value:.6f} {options} -{wanted} -add_delay {match.group(4)}"


def virtual_latencies(commands, path):
    """Source latency of each clock without a source, from set_clock_latency."""
    virtual = set()
    for command in commands:
        if command.startswith("create_clock ") and "[get_ports" not in command and "[get_pins" not in command:
            virtual.add(command.split()[2])
    latencies = {}
    for command in commands:
        match = LATENCY.match(command)
        if not match:
            continue
        for clock in CLOCKS.search(match.group(2)).group(1).split():
            if clock not in virtual:
                raise MergeError(f"{path}: {clock} has a source and a source latency, which stays in the SDC")
            latencies[clock] = float(match.group(1))
    return latencies


def merge(args):
    slow = read_commands(args.slow)
    fast = read_commands(args.fast)
    slow_arrivals = read_arrivals(args.slow_refs)
    fast_arrivals = read_arrivals(args.fast_refs)
    slow_latencies = virtual_latencies(slow, args.slow)
    fast_latencies = virtual_latencies(fast, args.fast)
    if len(slow) != len(fast):
        raise MergeError(f"{args.slow} has {len(slow)} commands and {args.fast} {len(fast)}")
    lines = []
    resolved = 0
    for slow_command, fast_command in zip(slow, fast):
        if slow_command.split()[0] == "source":
            raise MergeError(f"{args.slow}: an SDC of the hand-off sources no file: {slow_command}")
        if LATENCY.match(slow_command) and LATENCY.match(fast_command):
            continue
        # A port delay against a reference pin or a virtual clock counts from
        # the pin's clock arrival or the clock's source latency, which is
        # added into the delay, the slow corner's into -max and the fast
        # corner's into -min. Left on the clock as -max and -min source
        # latency, OpenSTA took the -min one for the capturing edge of a
        # setup check.
        clock = CLOCK.search(slow_command)
        clock = clock.group(1) if clock else None
        if REFERENCE.search(slow_command) or REFERENCE.search(fast_command) or clock in slow_latencies:
            if REFERENCE.sub("", slow_command) != REFERENCE.sub("", fast_command):
                raise MergeError(f"the corners differ in more than the reference pin:\n{slow_command}\n{fast_command}")
            wanted = side(slow_command)
            for command, arrivals, latencies, name, path in ((slow_command, slow_arrivals, slow_latencies, "max", args.slow),
                                                             (fast_command, fast_arrivals, fast_latencies, "min", args.fast)):
                if wanted not in (name, "both"):
                    continue
                reference = REFERENCE.search(command)
                if reference:
                    if reference.group(1) not in arrivals:
                        raise MergeError(f"{path}: no arrival measured at {reference.group(1)}")
                    early, late = arrivals[reference.group(1)]
                    arrival = late if name == "max" else early
                else:
                    arrival = latencies[clock]
                lines.append(shift_delay(command, arrival, name, path))
            resolved += 1
            continue
        if slow_command != fast_command:
            raise MergeError(f"the corners differ:\n{slow_command}\n{fast_command}")
        lines.append(slow_command)
    with open(args.out, "w") as handle:
        for line in args.header:
            handle.write(f"# {line}\n" if line else "#\n")
        handle.write("\n")
        for line in lines:
            handle.write(line + "\n")
    print(f"{os.path.basename(args.out)}: {len(lines)} commands, {resolved} port delays resolved, "
          f"{len(slow_latencies)} source latencies taken into them")


def read_figures(path):
    figures = {}
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(handle, delimiter="\t"), 1):
            if len(row) != 4:
                raise MergeError(f"{path}:{number}: expected group, endpoints, WNS and TNS")
            try:
                figures[row[0]] = (row[1], float(row[2]), float(row[3]))
            except ValueError:
                raise MergeError(f"{path}:{number}: WNS or TNS is not a number") from None
    if "all" not in figures:
        raise MergeError(f"{path}: no total")
    return figures


def describe(figure):
    endpoints, wns, tns = figure
    count = "" if endpoints == "-" else f"{endpoints} endpoints, "
    return f"{count}WNS {wns:.3f} ps, TNS {tns:.3f} ps"


def compare(args):
    reference = read_figures(args.reference)
    handoff = read_figures(args.handoff)
    differences = []
    largest = 0.0
    for group in sorted(set(reference) | set(handoff), key=lambda name: (name != "all", name)):
        if group not in handoff:
            differences.append(f"{group}: {describe(reference[group])} with the constraints, none with the hand-off SDC")
        elif group not in reference:
            differences.append(f"{group}: none with the constraints, {describe(handoff[group])} with the hand-off SDC")
        else:
            (count, wns, tns), (other_count, other_wns, other_tns) = reference[group], handoff[group]
            largest = max(largest, abs(wns - other_wns), abs(tns - other_tns))
            if count != other_count or abs(wns - other_wns) > TOLERANCE_PS or abs(tns - other_tns) > TOLERANCE_PS:
                differences.append(f"{group}: {describe(reference[group])} became {describe(handoff[group])}")
    if differences:
        for line in differences:
            print(f"FAIL {args.name}: {line}")
        return 1
    total = reference["all"]
    print(f"PASS {args.name}: WNS {total[1]:.3f} ps, TNS {total[2]:.3f} ps, {len(reference) - 1} groups, "
          f"largest difference {largest:.6f} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    joined = commands.add_parser("merge", help="one SDC from the slow and fast corners' written constraints")
    joined.add_argument("--slow", required=True)
    joined.add_argument("--slow-refs", required=True)
    joined.add_argument("--fast", required=True)
    joined.add_argument("--fast-refs", required=True)
    joined.add_argument("--header", action="append", default=[])
    joined.add_argument("--out", required=True)
    compared = commands.add_parser("compare", help="the hand-off SDC's figures against the constraints'")
    compared.add_argument("name")
    compared.add_argument("reference")
    compared.add_argument("handoff")
    args = parser.parse_args()
    try:
        if args.command == "merge":
            merge(args)
            return 0
        return compare(args)
    except (MergeError, OSError) as error:
        print(f"FAIL handoff sdc: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
