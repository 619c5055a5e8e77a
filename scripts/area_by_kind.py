#!/usr/bin/env python3

import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import cell_counts  # noqa: E402
from check_floorplan import core_utilization, counted, read_def, read_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Cell area of a routed DEF by kind, against its core.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block-master", action="append", default=["lane_module"])
    args = parser.parse_args()
    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"area_by_kind: {error}", file=sys.stderr)
        return 1
    utilization, core_area = core_utilization(design, masters)
    areas = {}
    for name, component in design["components"].items():
        master = component[0]
        if master not in masters:
            print(f"area_by_kind: no LEF for {master}", file=sys.stderr)
            return 1
        kind = cell_counts.kind_of(name, master, set(args.block_master))
        width, height = masters[master]["size"]
        entry = areas.setdefault(kind, [0, 0.0, counted(masters, master)])
        entry[0] += 1
        entry[1] += width * height
    used = sum(area for _, area, within in areas.values() if within)
    print(f"core {core_area:.1f} um2, utilization {utilization:.2f}%")
    print(f"{'kind':<12}{'cells':>9}{'area um2':>11}{'of core':>9}{'of used':>9}")
    for kind, (cells, area, within) in sorted(areas.items(), key=lambda item: -item[1][1]):
        if not within:
            print(f"{kind:<12}{cells:>9,}{area:>11.1f}{'-':>9}{'-':>9}")
            continue
        print(f"{kind:<12}{cells:>9,}{area:>11.1f}{100 * area / core_area:>8.2f}%{100 * area / used:>8.1f}%")
    print(f"{'counted':<12}{'':>9}{used:>11.1f}{100 * used / core_area:>8.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
