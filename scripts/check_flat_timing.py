#!/usr/bin/env python3
"""Judge the summary of flat timing: setup met and hold at least the flow's margin, in every mode and corner."""

import argparse
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
HOLD_MARGIN_PS = 10.0
LINE = re.compile(r"(\w+)\s+(\w+)\s+setup wns\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)\s+hold wns\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+) ps")


class Unreadable(Exception):
    pass


def read_summary(path):
    runs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = LINE.fullmatch(line.strip())
            if match is None:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
            key = (match.group(1), match.group(2))
            if key not in [(mode, corner) for mode in MODES for corner in CORNERS]:
                raise Unreadable(f"{path}:{number}: unknown mode and corner {' '.join(key)}")
            if key in runs:
                raise Unreadable(f"{path}:{number}: {' '.join(key)} given twice")
            runs[key] = tuple(float(value) for value in match.groups()[2:])
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in runs]
    if missing:
        raise Unreadable(f"{path} has no result for {', '.join(missing)}")
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="flat_timing.txt, a line for each mode and corner")
    parser.add_argument("--hold-margin", type=float, default=HOLD_MARGIN_PS, help="least hold slack in ps")
    args = parser.parse_args()
    try:
        runs = read_summary(args.summary)
    except (OSError, Unreadable) as fault:
        print(f"ERROR flat timing: {fault}")
        print("FLAT TIMING FAIL")
        return 2

    failed = 0
    for mode in MODES:
        for corner in CORNERS:
            setup_wns, setup_tns, hold_wns, hold_tns = runs[(mode, corner)]
            met = setup_wns >= 0 and setup_tns == 0 and hold_wns >= args.hold_margin and hold_tns == 0
            failed += not met
            print(f"{'PASS' if met else 'FAIL'} flat {mode} {corner}: setup {setup_wns:+.1f} ps (TNS {setup_tns:.1f}), "
                  f"hold {hold_wns:+.1f} ps (TNS {hold_tns:.1f}); setup at least 0, hold at least {args.hold_margin:g} ps")
    print("FLAT TIMING FAIL" if failed else "FLAT TIMING PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
