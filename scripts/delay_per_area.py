#!/usr/bin/env python3

import argparse
import bisect
import gzip
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")


def interpolate(index_1, index_2, values, slew, load):
    def bracket(axis, value):
        at = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return at - 1, at, (value - axis[at - 1]) / (axis[at] - axis[at - 1])
    i0, i1, fi = bracket(index_1, slew)
    j0, j1, fj = bracket(index_2, load)
    low = values[i0][j0] + fj * (values[i0][j1] - values[i0][j0])
    high = values[i1][j0] + fj * (values[i1][j1] - values[i1][j0])
    return low + fi * (high - low)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index_1 = re.search(r"index_1\s*\(\s*\"([^\"]+)\"", body)
        index_2 = re.search(r"index_2\s*\(\s*\"([^\"]+)\"", body)
        if index_1 and index_2:
            templates[name] = (numbers(index_1.group(1)), numbers(index_2.group(1)))
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)]
    for number, (start, name) in enumerate(starts):
        if not wanted.match(name):
            continue
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]
        area = float(re.search(r"\barea\s*:\s*([\d.]+)", body).group(1))
        tables = {}
        for kind in ("cell_rise", "cell_fall"):
            match = re.search(kind + r"\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
            if not match:
                raise ValueError(f"{path}: {name} has no {kind}")
            template = match.group(1)
            block = match.group(2)
            axes = templates[template]
            own_1 = re.search(r"index_1\s*\(\s*\"([^\"]+)\"", block)
            own_2 = re.search(r"index_2\s*\(\s*\"([^\"]+)\"", block)
            index_1 = numbers(own_1.group(1)) if own_1 else axes[0]
            index_2 = numbers(own_2.group(1)) if own_2 else axes[1]
            rows = [numbers(row) for row in re.findall(r"\"([^\"]+)\"", re.search(r"values\s*\((.*?)\)\s*;", block, re.S).group(1))]
            tables[kind] = (index_1, index_2, rows)
        cells[name] = (area, tables)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Delay per area of buffers and inverter pairs from Liberty.")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--slew", type=float, default=10.0, help="input slew in ps")
    parser.add_argument("--load", type=float, default=1.0, help="load in fF")
    args = parser.parse_args()
    wanted = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
    rows = []
    for path in args.libs:
        for name, (area, tables) in read(path, wanted).items():
            delays = [interpolate(*tables[kind], args.slew, args.load) for kind in ("cell_rise", "cell_fall")]
            delay = sum(delays) / 2
            if name.startswith("INV"):
                # two inverters in series make a buffer of twice the area
                rows.append((f"2 x {name}", 2 * area, 2 * delay))
            else:
                rows.append((name, area, delay))
    if not rows:
        print("delay_per_area: no buffer or inverter read", file=sys.stderr)
        return 1
    rows.sort(key=lambda row: -row[2] / row[1])
    print(f"{'cell':<30}{'area um2':>10}{'delay ps':>10}{'ps per um2':>12}")
    for name, area, delay in rows:
        print(f"{name:<30}{area:>10.5f}{delay:>10.2f}{delay / area:>12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
