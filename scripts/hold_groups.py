#!/usr/bin/env python3

import argparse
import csv
import json
import re
import statistics
import sys

HOLD = re.compile(r"^hold\d+$")
FLOW_MARGIN = 10.0
# clocks whose ports count from the mean arrival at the core_clk registers
MEAN_CLOCKS = ("core_clk", "fabric_vclk", "mesh_vclk", "phy_vclk")

# groups of the top's hold buffers, by the source and end that the netlist trace found, first match wins
TOP_GROUPS = [
    ("scan", "scan links and ports", lambda source, end: end.endswith("/SI") or end.startswith("scan_out")
     or source.startswith("scan_in")),
    ("stream_in", "stream inputs to their first register", lambda source, end: re.match(r"st_(tx|frame)", source)),
    ("mesh_in", "mesh link inputs to their first stage", lambda source, end: re.match(r"mesh_[ew]_in", source)),
    ("mesh_stage", "mesh link stage to stage", lambda source, end: "u_mesh." in source and "u_mesh." in end),
    ("outputs", "mesh and stream outputs", lambda source, end: re.match(r"(mesh_[ew]_out|st_rx)", end)),
    ("phy_rx", "PHY receive to the partitions", lambda source, end: source.startswith("phy_rx")),
    ("partition_out", "partition outputs to top registers", lambda source, end: re.match(r"u_lane\d+/", source)),
    ("partition_in", "top to partition inputs", lambda source, end: re.match(r"u_lane\d+/", end)),
    ("register_port", "register port inputs", lambda source, end: source.startswith("reg_")),
    ("other", "other register to register", lambda source, end: True),
]

PARTITION_GROUPS = [
    ("scan", "scan links and ports", lambda source, end: end.endswith("/SI") or end.startswith("scan_out")
     or source.startswith("scan_in")),
    ("phy_rx", "PHY receive on fwd_clk", lambda source, end: source.startswith("phy_rx")),
    ("srams", "SRAM inputs", lambda source, end: re.search(r"u_ram/\w+_in", end)),
    ("core_in", "core_clk input ports", lambda source, end: "/" not in source),
    ("outputs", "output ports", lambda source, end: "/" not in end),
    ("other", "other register to register", lambda source, end: True),
]


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def clean(name):
    return name.replace("\\", "")


def components(check, clock_pins, margin=FLOW_MARGIN):
    """Splits the worst hold path into an end into the terms of its hold need, in ps."""
    points = check["source_path"]
    if not points:
        raise ValueError(f"{check['endpoint']}: path has no points")
    start = clean(check["startpoint"])
    first = points[0]["arrival"] * 1e12
    launch_pin = None
    if "/" in start:
        instance = start.rsplit("/", 1)[0]
        for pin in ("CLK", "clk", "core_clk", "fwd_clk"):
            if f"{instance}/{pin}" in clock_pins:
                launch_pin = f"{instance}/{pin}"
                break
    launch = clock_pins[launch_pin][0] if launch_pin else first
    hold_delay = 0.0
    hold_cells = 0
    cell_delays = []
    for before, point in zip(points, points[1:]):
        if HOLD.match(point.get("instance", "")):
            step = (point["arrival"] - before["arrival"]) * 1e12
            hold_delay += step
            if point["pin"].endswith("/Y"):
                hold_cells += 1
                cell_delays.append((point["cell"], step + pending))
            else:
                pending = step
                continue
        pending = 0.0
    capture_path = check.get("target_clock_path") or []
    capture = capture_path[-1]["arrival"] * 1e12 if capture_path else 0.0
    required = check["required_time"] * 1e12
    arrival = check["data_arrival_time"] * 1e12
    hold_time = check["margin"] * 1e12
    crpr = check["crpr"] * 1e12
    uncertainty = required - capture - hold_time + crpr
    data = arrival - launch - hold_delay
    need = required + margin - launch - data
    # the 5% derates on the clock paths, less what reconvergence gives back
    # a port's launch from a virtual clock is a source latency, which is not derated
    virtual = check.get("source_clock", "").endswith("_vclk")
    launch_derate = 0.0 if "/" not in start and virtual else launch * 0.05 / 0.95
    derate = capture * 0.05 / 1.05 + launch_derate - crpr
    return {
        "end": clean(check["endpoint"]), "start": start, "launch": launch, "capture": capture,
        "skew": capture - launch, "derate": derate, "uncertainty": uncertainty, "hold_time": hold_time,
        "crpr": crpr, "data": data, "need": need, "hold_delay": hold_delay, "hold_cells": hold_cells,
        "slack": check["slack"] * 1e12, "cell_delays": cell_delays, "clock": check.get("source_clock", ""),
    }


def main():
    parser = argparse.ArgumentParser(description="Group hold buffers by the ends they serve and split the hold need.")
    parser.add_argument("folder", help="output folder of hold_groups.tcl")
    parser.add_argument("--level", choices=("top", "partition"), required=True)
    parser.add_argument("--setup", help="sign-off's sta.tsv at SS, for the setup slack of the same ends")
    parser.add_argument("--reports", help="write the worst ends of each group here, for report_checks")
    parser.add_argument("--worst", type=int, default=3)
    parser.add_argument("--margin", type=float, default=FLOW_MARGIN, help="hold margin in ps that the need is taken to")
    parser.add_argument("--cell", default="BUFx4_ASAP7_75t_R", help="the hold repair's cell for the expected counts")
    parser.add_argument("--earlier", action="append", default=[], metavar="GROUP=PS",
                        help="capture clock of a group's ends moved earlier by PS at FF, for the expected counts")
    parser.add_argument("--launch-earlier", type=float, default=0.0, metavar="PS",
                        help="virtual clocks' source latency, the mean arrival, moved earlier by PS")
    args = parser.parse_args()
    groups = TOP_GROUPS if args.level == "top" else PARTITION_GROUPS

    cells = read_tsv(f"{args.folder}/hold_cells.tsv")
    if not cells:
        print("hold_groups: no hold cells read", file=sys.stderr)
        return 1
    behind = {}
    with open(f"{args.folder}/behind_logic.tsv") as handle:
        for line in handle:
            logic, end = line.rstrip("\n").split("\t")
            behind.setdefault(clean(logic), []).append(clean(end))
    clock_pins = {clean(row["pin"]): (float(row["early"]), float(row["late"]))
                  for row in read_tsv(f"{args.folder}/clock_pins.tsv")}
    with open(f"{args.folder}/hold_paths.json") as handle:
        checks = json.load(handle)["checks"]
    paths = {}
    for check in checks:
        if check.get("type") != "check":
            continue
        row = components(check, clock_pins, args.margin)
        paths[row["end"]] = row

    setup = {}
    if args.setup:
        for line in open(args.setup):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                setup[clean(fields[5])] = float(fields[4]) * 1e3

    # each hold cell goes to the group of its first end, and each end to the group of the cells before it
    by_group = {key: {"cells": 0, "masters": {}, "ends": set()} for key, _, _ in groups}
    for cell in cells:
        source = clean(cell["source"])
        ends = [clean(end) for end in cell["ends"].split()]
        if not ends:
            raise ValueError(f"{cell['cell']}: no end")
        key = next(key for key, _, rule in groups if rule(source, ends[0]))
        entry = by_group[key]
        entry["cells"] += 1
        entry["masters"][cell["master"]] = entry["masters"].get(cell["master"], 0) + 1
        for end in ends:
            for timed in behind.get(end, [end]):
                entry["ends"].add(timed)

    terms = ("launch", "capture", "skew", "derate", "uncertainty", "hold_time", "data", "need", "hold_delay", "slack")
    print(f"{'group':<40}{'cells':>7}{'ends':>7}{'timed':>7}" + "".join(f"{term:>12}" for term in terms) + f"{'SS setup':>10}")
    reports = open(args.reports, "w") if args.reports else None
    summary = []
    for key, label, _ in groups:
        entry = by_group[key]
        rows = [paths[end] for end in sorted(entry["ends"]) if end in paths]
        line = f"{label:<40}{entry['cells']:>7}{len(entry['ends']):>7}{len(rows):>7}"
        if rows:
            for term in terms:
                line += f"{statistics.mean(row[term] for row in rows):>12.1f}"
            slacks = [setup[row["end"]] for row in rows if row["end"] in setup]
            line += f"{min(slacks):>10.1f}" if slacks else f"{'-':>10}"
        print(line)
        if rows:
            worst_need = max(row["need"] for row in rows)
            print(f"{'':<40}{'max need':>21}{worst_need:>12.1f} ps, buffers by master "
                  + ", ".join(f"{master} {count}" for master, count in sorted(entry["masters"].items(), key=lambda item: -item[1])))
        if reports:
            for row in sorted(rows, key=lambda row: -row["need"])[:args.worst]:
                reports.write(f"{key}\t{row['end']}\n")
        summary.append((key, label, entry, rows))
    if reports:
        reports.close()

    # expected hold buffers of a repair that mends only the ends under the margin, one chain per port or end
    steps = [delay for row in paths.values() for cell, delay in row["cell_delays"] if cell == args.cell]
    if not steps:
        raise ValueError(f"no {args.cell} in a hold chain, so its delay in place is unknown")
    step = statistics.mean(steps)
    earlier = {key: float(value) for key, value in (item.split("=") for item in args.earlier)}
    print(f"\nexpected hold buffers with {args.cell} only, {step:.1f} ps each in place at FF ({len(steps)} read)")
    print(f"{'group':<40}{'now':>8}{'ends':>7}{'missing':>9}{'expected':>10}{'earlier ps':>11}{'max need':>10}{'expected':>10}")
    for key, label, entry, rows in summary:
        shift = earlier.get(key, 0.0)
        chains = {}
        moved = {}
        for row in rows:
            owner = row["start"] if "/" not in row["start"] else row["end"]
            chains[owner] = max(chains.get(owner, -1e9), row["need"])
            # a capture clock earlier by the shift asks that much less, with its late derate, and a port's
            # launch at the mean arrival moves with the mean
            port_launch = "/" not in row["start"] and row["clock"] in MEAN_CLOCKS
            after = row["need"] - 1.05 * shift + (args.launch_earlier if port_launch else 0.0)
            moved[owner] = max(moved.get(owner, -1e9), after)
        count = sum(max(0, -(-need // step)) for need in chains.values())
        count_moved = sum(max(0, -(-need // step)) for need in moved.values())
        missing = sum(1 for need in chains.values() if need > 0)
        worst = max(moved.values()) if moved else 0.0
        print(f"{label:<40}{entry['cells']:>8}{len(chains):>7}{missing:>9}{int(count):>10}{shift:>11.0f}{worst:>10.1f}{int(count_moved):>10}")
    with open(f"{args.folder}/groups.json", "w") as out:
        json.dump([{"group": key, "label": label, "cells": entry["cells"], "masters": entry["masters"],
                    "ends": len(entry["ends"]),
                    "mean": {term: statistics.mean(row[term] for row in rows) for term in terms} if rows else {},
                    "max": {term: max(row[term] for row in rows) for term in terms} if rows else {},
                    "min": {term: min(row[term] for row in rows) for term in terms} if rows else {},
                    "cell_step": None, "setup_ss_min": min((setup[row["end"]] for row in rows if row["end"] in setup), default=None)}
                   for key, label, entry, rows in summary], out, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
