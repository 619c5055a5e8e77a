#!/usr/bin/env python3

import argparse
import csv
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import cell_counts  # noqa: E402

LABELS = {
    "clock": "clock tree",
    "sequential": "registers and clock gates",
    "sram": "SRAMs",
    "logic": "logic",
    "hold": "hold buffers",
    "port": "port buffers",
    "repair": "repair buffers",
    "repeater": "mesh repeaters",
    "tie": "ties",
    "tap": "taps",
    "fill": "fill",
    "partition": "partitions",
}
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


def read(path, blocks):
    sums = {}
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        missing = [column for column in ("instance", "cell") + COLUMNS if column not in rows.fieldnames]
        if missing:
            raise ValueError(f"{path}: no column {', '.join(missing)}")
        count = 0
        for row in rows:
            name = row["instance"].replace("\\", "")
            kind = cell_counts.kind_of(name, row["cell"], blocks)
            entry = sums.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, column in enumerate(COLUMNS):
                entry[index + 1] += float(row[column])
            count += 1
    if count == 0:
        raise ValueError(f"{path}: no instances")
    return sums


def main():
    parser = argparse.ArgumentParser(description="Sum sign-off's power per instance by kind of cell.")
    parser.add_argument("table", help="instances.tsv of a sign-off power run")
    parser.add_argument("--block-master", action="append", default=["lane_module"])
    parser.add_argument("--rst", help="write the sums as a list-table to this file")
    parser.add_argument("--caption", default="")
    args = parser.parse_args()
    try:
        sums = read(args.table, set(args.block_master))
    except (OSError, ValueError) as error:
        print(f"power_by_kind: {error}", file=sys.stderr)
        return 1

    order = [kind for kind in LABELS if kind in sums]
    total = [sum(sums[kind][index] for kind in order) for index in range(5)]
    lines = []
    for kind in order + ["total"]:
        entry = total if kind == "total" else sums[kind]
        cells, internal, switching, leakage, power = entry
        share = 100.0 * power / total[4] if total[4] else 0.0
        lines.append((LABELS.get(kind, kind), cells, internal * 1e3, switching * 1e3, leakage * 1e3, power * 1e3, share))
    print(f"{'kind':<26}{'cells':>9}{'internal mW':>13}{'switching mW':>14}{'leakage mW':>12}{'total mW':>10}{'share':>8}")
    for label, cells, internal, switching, leakage, power, share in lines:
        print(f"{label:<26}{cells:>9,}{internal:>13.3f}{switching:>14.3f}{leakage:>12.4f}{power:>10.3f}{share:>7.1f}%")
    if args.rst:
        with open(args.rst, "w") as out:
            out.write(f".. list-table:: {args.caption}\n" if args.caption else ".. list-table::\n")
            out.write("   :header-rows: 1\n\n")
            heads = ["Kind", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"]
            for index, head in enumerate(heads):
                out.write(("   * - " if index == 0 else "     - ") + head + "\n")
            for label, cells, internal, switching, leakage, power, share in lines:
                out.write(f"   * - {label}\n     - {cells:,}\n     - {internal:.3f}\n     - {switching:.3f}\n"
                          f"     - {leakage:.4f}\n     - {power:.3f}\n     - {share:.1f}%\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
