#!/usr/bin/env python3
# usage: review13_t0_advance.py BOUND_PS ALIGNMENT_PS CORNER=ARRIVALS.tsv[:ADVANCE_PS] ...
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
    others_mean = statistics.mean(time for pin, time in moved.items() if not T0.match(pin))
    t0 = [time for pin, time in moved.items() if T0.match(pin)]
    others = [time for pin, time in moved.items() if PORT_REGISTERS.match(pin) and not T0.match(pin)]
    if not t0 or not others:
        raise SystemExit("no T0 or no other port registers among the arrivals")
    return {
        "mean": mean,
        "t0": max(abs(time - mean) for time in t0),
        "others": max(abs(time - mean) for time in others),
        "t0 over": sum(abs(time - mean) > BOUND for time in t0),
        "others over": sum(abs(time - mean) > BOUND for time in others),
        "ahead": max(others_mean - time for time in t0),
        "ahead over": sum(others_mean - time > ALIGNMENT for time in t0),
    }


def largest_advance(arrivals, keys, bound):
    advance = 0.0
    while advance < 100 and max(spread(arrivals, advance + 0.1)[key] for key in keys) <= bound:
        advance += 0.1
    return advance


BOUND = float(sys.argv[1])
ALIGNMENT = float(sys.argv[2])
for argument in sys.argv[3:]:
    corner, _, rest = argument.partition("=")
    path, _, advance = rest.partition(":")
    arrivals = load(path)
    t0 = [time for pin, time in arrivals.items() if T0.match(pin)]
    print(f"{corner}: {len(arrivals)} registers, mean {statistics.mean(arrivals.values()):.1f} ps, "
          f"{len(t0)} in T0 from {min(t0):.1f} to {max(t0):.1f} ps")
    for shift in [0.0] + ([float(advance)] if advance else []):
        found = spread(arrivals, shift)
        print(f"  T0 {shift:4.1f} ps ahead: mean {found['mean']:.1f} ps, T0 up to {found['t0']:.1f} ps from it "
              f"({found['t0 over']} beyond {BOUND:g}), other port registers up to {found['others']:.1f} ps "
              f"({found['others over']} beyond), T0 up to {found['ahead']:.1f} ps ahead of the other registers' "
              f"mean ({found['ahead over']} beyond {ALIGNMENT:g})")
    print(f"  largest advance within {BOUND:g} ps of the mean: "
          f"{largest_advance(arrivals, ('t0', 'others'), BOUND):.1f} ps, within {ALIGNMENT:g} ps of the other "
          f"registers' mean: {largest_advance(arrivals, ('ahead',), ALIGNMENT):.1f} ps")
