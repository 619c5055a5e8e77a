#!/usr/bin/env python3
# Writes a copy of a placed DEF with one instance moved and, optionally, turned, as a bad input for
# scripts/check_floorplan.py.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("instance", help="instance name as written in the DEF, a regular expression")
parser.add_argument("--dx", type=float, default=0.0, help="um")
parser.add_argument("--dy", type=float, default=0.0, help="um")
parser.add_argument("--orient", help="new DEF orientation, such as N or FN")
args = parser.parse_args()

text = open(args.source).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"(^\s*- (?:" + args.instance + r") \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)", re.M)
changed = 0


def move(match):
    global changed
    changed += 1
    x = int(match.group(2)) + round(args.dx * scale)
    y = int(match.group(3)) + round(args.dy * scale)
    return f"{match.group(1)}{x} {y}{match.group(4)}{args.orient or match.group(5)}"


text = pattern.sub(move, text)
if changed != 1:
    sys.exit(f"{args.instance} matched {changed} placed instances, not one")
open(args.target, "w").write(text)
