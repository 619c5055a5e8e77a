#!/usr/bin/env python3
# usage: review13_t0_advance.py BOUND_PS CORNER=ARRIVALS.tsv[:ADVANCE_PS] ...
import re
import statistics
import sys

T0 = re.compile(r"u_stream\d\.tx_\w+_out")
PORT_REGISTERS = re.compile(r"u_stream\d\.(tx|rx)_\w+_out|u_mesh\.")


def load(path):
    arrivals = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"{path}: unreadable line {line!r}")
            arrivals[fields[0]] = float(fields[1])
    if not arrivals:
        raise SystemExit(f"{path}: no registers")
    return arrivals


def spread(arrivals, advance):
    moved = {pin: time - advance if T0.match(pin) else time for pin, time in arrivals.items()}
    mean = statistics.mean(moved.values())
    t0 = [abs(time - mean) for pin, time in moved.items() if T0.match(pin)]
    others = [abs(time - mean) for pin, time in moved.items() if PORT_REGISTERS.match(pin) and not T0.match(pin)]
    if not t0 or not others:
        raise SystemExit("no T0 or no other port registers among the arrivals")
    return mean, max(t0), max(others), sum(gap > BOUND for gap in t0), sum(gap > BOUND for gap in others)


def largest_advance(arrivals):
    advance = 0.0
    while advance < 100 and max(spread(arrivals, advance + 0.1)[1:3]) <= BOUND:
        advance += 0.1
    return advance


BOUND = float(sys.argv[1])
for argument in sys.argv[2:]:
    corner, _, rest = argument.partition("=")
    path, _, advance = rest.partition(":")
    arrivals = load(path)
    t0 = [time for pin, time in arrivals.items() if T0.match(pin)]
    print(f"{corner}: {len(arrivals)} registers, mean {statistics.mean(arrivals.values()):.1f} ps, "
          f"{len(t0)} in T0 from {min(t0):.1f} to {max(t0):.1f} ps")
    for shift in [0.0] + ([float(advance)] if advance else []):
        mean, t0_gap, other_gap, t0_over, other_over = spread(arrivals, shift)
        print(f"  T0 {shift:4.1f} ps ahead: mean {mean:.1f} ps, T0 up to {t0_gap:.1f} ps from it ({t0_over} beyond "
              f"{BOUND:g}), other port registers up to {other_gap:.1f} ps ({other_over} beyond)")
    print(f"  largest advance within {BOUND:g} ps: {largest_advance(arrivals):.1f} ps")
