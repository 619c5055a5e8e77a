#!/usr/bin/env python3
"""Write the chip integration tables of a routed block: clock insertion at SS and FF, power and rail
currents, and static drop, from the clock reports of the top and the partition and the whole sign-off
runs of both levels."""

import argparse
import csv
import json
import re
import sys

PARTITIONS = 8
RAILS = ("VDD", "VSS")
NUMBER = r"(-?[\d.]+)"
TOP_REGISTERS = re.compile(rf"core_clk top registers (\d+), latency min {NUMBER} mean {NUMBER} max {NUMBER} ps")
PARTITION_PIN = re.compile(rf"u_lane(\d+)/core_clk arrival {NUMBER} ps, slew {NUMBER} ps, partition insertion "
                           rf"{NUMBER} ps, registers at {NUMBER} ps, top registers ([+-][\d.]+) ps")
REGISTER_PORT = re.compile(rf"reg_clk registers (\d+), latency min {NUMBER} mean {NUMBER} max {NUMBER} ps")
FORWARDED = re.compile(rf"fwd_clk(\d+) at u_lane(\d+) {NUMBER} ps, receive bits")
PARTITION_FORWARDED = re.compile(rf"fwd_clk\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}")
DROP = re.compile(r"\s*(-?[\d.]+) %.*?, ([\d.]+) mV at [^(]*\((-?[\d.]+), (-?[\d.]+)\)")


class Unreadable(Exception):
    pass


def read_clocks(path):
    with open(path) as source:
        text = source.read()
    top = TOP_REGISTERS.search(text)
    register_port = REGISTER_PORT.search(text)
    pins = PARTITION_PIN.findall(text)
    forwarded = FORWARDED.findall(text)
    if top is None or register_port is None or len(pins) != PARTITIONS or len(forwarded) != PARTITIONS:
        raise Unreadable(f"{path}: expected the top's registers, the register port and {PARTITIONS} partition "
                         f"and forwarded clock lines, found {len(pins)} and {len(forwarded)}")
    return {
        "top": [float(value) for value in top.groups()[1:]],
        "top_count": int(top.group(1)),
        "pins": [float(pin[1]) for pin in pins],
        "registers": [float(pin[4]) for pin in pins],
        "offsets": [float(pin[5]) for pin in pins],
        "register_port": [float(value) for value in register_port.groups()[1:]],
        "register_count": int(register_port.group(1)),
        "forwarded": [float(clock[2]) for clock in forwarded],
    }


def read_partition_forwarded(path):
    with open(path) as source:
        for line in source:
            found = PARTITION_FORWARDED.match(line.strip())
            if found:
                return float(found.group(3))
    raise Unreadable(f"{path}: no fwd_clk line")


def read_report(path, design):
    with open(path) as source:
        report = json.load(source)
    if report.get("top") != design:
        raise Unreadable(f"{path} is the report of {report.get('top')}, not {design}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise Unreadable(f"{path} has no power_mw figure")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = DROP.match(item.get("text", ""))
        if found is None:
            raise Unreadable(f"{path}: unparsed drop item {item.get('name')}: {item.get('text')}")
        drops[item["name"].split("/", 1)[1]] = tuple(float(value) for value in found.groups())
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Unreadable(f"{path} has no static drop for {', '.join(missing)}")
    return float(power), drops


def read_bumps(path):
    counts = {rail: 0 for rail in RAILS}
    with open(path) as source:
        for row in csv.DictReader(source):
            if row.get("net") not in counts:
                raise Unreadable(f"{path}: bump of unknown net {row.get('net')}")
            counts[row["net"]] += 1
    if not all(counts.values()):
        raise Unreadable(f"{path}: a rail has no bump")
    return counts


def span(values):
    return f"{min(values):.1f} to {max(values):.1f} ps"


def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="the top's clock report at SS")
    parser.add_argument("--fast", required=True, help="the top's clock report at FF")
    parser.add_argument("--partition-clocks", required=True, help="the partition's clock report")
    parser.add_argument("--partition-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--bumps", required=True, help="the top's bumps.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner in V")
    parser.add_argument("--run", required=True, help="the run that made the inputs, for the captions")
    parser.add_argument("--out", required=True, help="prefix of the three tables, PREFIX_insertion.inc and so on")
    args = parser.parse_args()
    try:
        slow = read_clocks(args.slow)
        fast = read_clocks(args.fast)
        inside = read_partition_forwarded(args.partition_clocks)
        partition_power, partition_drops = read_report(args.partition_report, "lane_module")
        block_power, top_drops = read_report(args.top_report, "d2d_adapter")
        bumps = read_bumps(args.bumps)
    except (OSError, ValueError, Unreadable) as fault:
        print(f"ERROR integration figures: {fault}")
        return 2

    insertion = table(
        f"Insertion delay of the routed top ({args.run}), midway between early and late arrival, on the "
        "extracted layout with the partition's view of the same corner",
        ["Clock port", "Reaches", "SS", "FF"],
        [["``core_clk``", f"the top's {slow['top_count']:,} rising-edge registers, mean (least and most)",
          f"{slow['top'][1]:.1f} ps ({slow['top'][0]:.1f} to {slow['top'][2]:.1f})",
          f"{fast['top'][1]:.1f} ps ({fast['top'][0]:.1f} to {fast['top'][2]:.1f})"],
         ["``core_clk``", "the eight partition pins", span(slow["pins"]), span(fast["pins"])],
         ["``core_clk``", "the partitions' registers, pin arrival and the partition's view",
          span(slow["registers"]), span(fast["registers"])],
         ["``fwd_clk<m>``", "the partition pin of module m, through one port buffer",
          span(slow["forwarded"]), span(fast["forwarded"])],
         ["``reg_clk``", f"the {slow['register_count']} register port registers, mean (least and most)",
          f"{slow['register_port'][1]:.1f} ps ({slow['register_port'][0]:.1f} to {slow['register_port'][2]:.1f})",
          f"{fast['register_port'][1]:.1f} ps ({fast['register_port'][0]:.1f} to {fast['register_port'][2]:.1f})"]])

    partitions = PARTITIONS * partition_power
    own = block_power - partitions
    current = {name: power / args.supply for name, power in
               (("partition", partition_power), ("partitions", partitions), ("own", own), ("block", block_power))}
    power = table(
        f"Power of the routed block at the workload ({args.run}), each SRAM at 3 mW, currents at {args.supply} V",
        ["Part", "Power", "Current in each rail"],
        [["one partition, its four SRAMs included", f"{partition_power:.2f} mW", f"{current['partition']:.1f} mA"],
         ["eight partitions", f"{partitions:.1f} mW", f"{current['partitions']:.1f} mA"],
         ["the top's own cells", f"{own:.1f} mW", f"{current['own']:.1f} mA"],
         ["block", f"{block_power:.1f} mW", f"{current['block']:.1f} mA"]]
        + [[f"each {rail} bump, mean over {bumps[rail]}", "", f"{current['block'] / bumps[rail]:.1f} mA"]
           for rail in RAILS])

    def drop_cell(drops, rail):
        percent, millivolts, x, y = drops[rail]
        return f"{percent:.2f}% ({millivolts:.1f} mV) at ({x:.1f}, {y:.1f}) um"

    drop = table(
        f"Static drop at {args.supply} V ({args.run})",
        ["Share", "Limit", "VDD", "VSS"],
        [["partition, from its M5 strap pins to its cells", "0.5%",
          drop_cell(partition_drops, "VDD"), drop_cell(partition_drops, "VSS")],
         ["top, from the bumps to the partitions' pins and the top's cells", "2.0%",
          drop_cell(top_drops, "VDD"), drop_cell(top_drops, "VSS")],
         ["block, bump to cell, the sum of both", "2.5%"]
         + [f"{partition_drops[rail][0] + top_drops[rail][0]:.2f}%" for rail in RAILS]])

    skew = (f"Inside each module ``fwd_clk<m>`` reaches its registers {inside:.1f} ps after the partition pin "
            f"at SS on average (the partition's own clock report). The top's registers are clocked "
            f"{min(slow['offsets']):+.1f} to {max(slow['offsets']):+.1f} ps from the partitions' registers at SS "
            f"and {min(fast['offsets']):+.1f} to {max(fast['offsets']):+.1f} ps at FF, where a positive figure "
            f"means that the top's mean comes later.\n")
    header = f".. generated by make rev13-integration with scripts/integration_figures.py ({args.run})\n\n"
    for name, text in (("insertion", insertion + "\n" + skew), ("power", power), ("drop", drop)):
        with open(f"{args.out}_{name}.inc", "w") as out:
            out.write(header + text)
    print(f"integration figures: {args.out}_*.inc, block {block_power:.1f} mW, insertion {slow['top'][1]:.1f} ps "
          f"at SS and {fast['top'][1]:.1f} ps at FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
