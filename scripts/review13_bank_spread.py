#!/usr/bin/env python3
# usage: review13_bank_spread.py FINAL.v SIGNOFF_TIMING_DIR BOUND_PS
import re
import statistics
import sys

netlist, timing, bound = sys.argv[1], sys.argv[2], float(sys.argv[3])
bank = set()
with open(netlist) as text:
    for match in re.finditer(r"\n\s*(\S+)\s+(\S+)\s*\((.*?)\);", text.read(), re.S):
        cell, instance, body = match.groups()
        clock = re.search(r"\.CLK\(([^)]*)\)", body)
        if cell.startswith("SDF") and clock and "clock_bank" in clock.group(1):
            bank.add(instance.replace("\\", "").strip() + "/CLK")
if not bank:
    raise SystemExit(f"{netlist}: no register on the bank's tree")
print(f"bank registers: {len(bank)}")

failed = False
for corner in ("SS", "TT", "FF"):
    arrivals, reference = {}, None
    with open(f"{timing}/func/{corner}/sta.tsv") as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and fields[1] == "core_clk":
                arrivals[fields[2].replace("\\", "")] = float(fields[3]) * 1000
            elif fields[0] == "reference" and fields[1] == "core_clk":
                reference = (fields[2], float(fields[3]) * 1000)
    inside = [time for pin, time in arrivals.items() if pin in bank]
    outside = [time for pin, time in arrivals.items() if pin not in bank]
    if len(inside) != len(bank) or not outside or reference is None:
        raise SystemExit(f"{corner}: the timing run lacks bank arrivals or the reference")
    mean = statistics.mean(arrivals.values())
    worst = max(abs(time - mean) for time in inside)
    failed |= worst > bound
    print(f"{corner}: mean {mean:.1f} ps ({statistics.mean(outside):.1f} without the bank), bank {min(inside):.1f} "
          f"to {max(inside):.1f} ps, {statistics.mean(outside) - statistics.mean(inside):.1f} ps ahead, up to "
          f"{worst:.1f} ps from the mean; reference {reference[0]} at {reference[1]:.1f} ps")
sys.exit(1 if failed else 0)
