#!/usr/bin/env python3
"""Compare the macros of a layout after the ECO with those of the frozen layout: name, master, place, orientation."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def srams(path, pattern):
    found, inside = {}, False
    try:
        with open(path) as stream:
            for line in stream:
                if not inside:
                    inside = re.match(r"\s*COMPONENTS\s+\d+\s*;", line) is not None
                    continue
                if re.match(r"\s*END\s+COMPONENTS", line):
                    break
                match = COMPONENT.match(line)
                if match and re.fullmatch(pattern, match.group(2)):
                    found[match.group(1)] = match.groups()[1:]
            else:
                sys.exit(f"sram_check: {path} has no complete COMPONENTS section")
    except OSError as error:
        sys.exit(f"sram_check: {error}")
    if not found:
        sys.exit(f"sram_check: {path} holds no instance of {pattern}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("eco", help="DEF of the layout after the ECO")
    parser.add_argument("--master", default="fakeram_.*", help="masters, a regular expression")
    args = parser.parse_args()

    frozen, eco = srams(args.frozen, args.master), srams(args.eco, args.master)
    failures = []
    for name, (master, status, x, y, orient) in sorted(frozen.items()):
        if name not in eco:
            failures.append(f"FAIL {name}: missing after the ECO")
            continue
        if eco[name] != (master, status, x, y, orient):
            failures.append(f"FAIL {name}: {master} {status} ({x} {y}) {orient} became "
                            f"{' '.join(eco[name][:2])} ({eco[name][2]} {eco[name][3]}) {eco[name][4]}")
    for name in sorted(set(eco) - set(frozen)):
        failures.append(f"FAIL {name}: added by the ECO")
    for line in failures:
        print(line)
    if failures:
        print(f"MACRO CHECK FAIL: {len(failures)} of {len(frozen)} instances of {args.master} differ")
        sys.exit(1)
    print(f"MACRO CHECK PASS: {len(frozen)} instances of {args.master} in their frozen places")


if __name__ == "__main__":
    main()
