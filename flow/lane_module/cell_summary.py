#!/usr/bin/env python3
import re
import sys

counts = {"L": 0, "R": 0, "SL": 0}
cells = flops = 0
area = 0.0
for line in open(sys.argv[1]):
    fields = line.split()
    if len(fields) != 3 or not re.fullmatch(r"\d+", fields[0]) or not re.fullmatch(r"[\d.]+", fields[1]):
        continue
    count, cell_area, name = int(fields[0]), float(fields[1]), fields[2]
    if name == "cells":
        continue
    cells += count
    area += cell_area
    flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
    if flavour:
        counts[flavour.group(1)] += count
    if re.match(r"(DFF|SDF)", name):
        flops += count
if not cells:
    sys.exit("cell_summary: no cells in %s" % sys.argv[1])
print("cells %d, flops %d, area %.1f um2 (SRAMs included), LVT %d, RVT %d, SLVT %d (%.1f%%)" % (
    cells, flops, area, counts["L"], counts["R"], counts["SL"], 100.0 * counts["SL"] / cells))
