#!/usr/bin/env python3
"""Apply the cell map of the kit update to a gate-level netlist, as the ECO applies it to the layout."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from withdrawn_cells import NetlistError, read_withdrawn, verilog_masters

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


class MapError(Exception):
    pass


def read_map(path):
    cells = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) not in (3, 5):
            raise MapError(f"{path}:{number}: line not parsed")
        parts = []
        for master, pins in zip(fields[1::2], fields[2::2]):
            parts.append((master, [tuple(pair.split("=")) for pair in pins.split(",")]))
        cells[fields[0]] = parts
    if not cells:
        raise MapError(f"{path}: no cell mapped")
    return cells


def suffixed(name, suffix):
    if name.startswith("\\"):
        return name.rstrip() + suffix + " "
    return name + suffix


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("withdrawn", help="withdrawn.txt of the updated platform")
    parser.add_argument("cell_map")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    cells = read_map(args.cell_map)
    text = Path(args.netlist).read_text()
    counts = {"one cell": 0, "pair": 0}

    def replace(match):
        indent, master, name, body = match.groups()
        if master not in cells:
            return match.group(0)
        nets = {pin: net.strip() for pin, net in PIN.findall(body)}
        parts = cells[master]
        link = suffixed(name, "_eco_link")
        lines = []
        if len(parts) == 2:
            lines.append(f"{indent}wire {link};")
        for index, (new_master, pins) in enumerate(parts):
            connections = []
            for new, old in pins:
                net = link if old == "-" else {"0": "1'b0", "1": "1'b1"}.get(old, nets.get(old))
                if net is not None:
                    connections.append(f"    .{new}({net})")
            new_name = name if index == 0 else suffixed(name, "_eco")
            lines.append(f"{indent}{new_master} {new_name.rstrip()}{' ' if new_name.startswith(chr(92)) else ''}(\n"
                         + ",\n".join(connections) + f"\n{indent});")
        counts["pair" if len(parts) == 2 else "one cell"] += 1
        return "\n".join(lines)

    result = INSTANCE.sub(replace, text)
    Path(args.output).write_text(result)
    withdrawn = read_withdrawn(args.withdrawn)
    left = {master: count for master, count in verilog_masters(args.output).items() if master in withdrawn}
    if left:
        Path(args.output).unlink()
        raise MapError(f"{sum(left.values())} instances of withdrawn cells left, such as {sorted(left)[0]}")
    print(f"remap_netlist: {args.output}, {counts['one cell']} instances replaced by one cell, "
          f"{counts['pair']} by a pair")


if __name__ == "__main__":
    try:
        main()
    except (MapError, NetlistError, OSError) as error:
        print(f"remap_netlist: {error}", file=sys.stderr)
        sys.exit(1)
