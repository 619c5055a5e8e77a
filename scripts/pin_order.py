#!/usr/bin/env python3
"""Write the pin order of a routed DEF as CSV."""

import argparse
import csv
import re
import sys

EDGES = ["N", "E", "S", "W"]
FIELDS = ["edge", "order", "name", "direction", "use", "layer", "x", "y", "width", "height", "shapes"]

# DEF orientations as (a, b, c, d) in x' = a x + b y, y' = c x + d y
ORIENT = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}


class DefError(Exception):
    pass


def read_statements(path):
    """The units, die area and pin statements of a DEF, which may be gzipped."""
    opener = open
    if path.endswith(".gz"):
        import gzip
        opener = gzip.open
    units = None
    die = None
    pins = []
    count = None
    with opener(path, "rt") as handle:
        in_pins = False
        statement = []
        for line in handle:
            text = line.strip()
            if not in_pins:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise DefError(f"{path}: DIEAREA is not a rectangle: {text}")
                    die = values
                elif text.startswith("PINS "):
                    count = int(text.split()[1])
                    in_pins = True
                continue
            if text.startswith("END PINS"):
                break
            if not text:
                continue
            statement.append(text)
            if text.endswith(";"):
                pins.append(" ".join(statement))
                statement = []
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA before the pins")
    if count is None:
        raise DefError(f"{path}: no PINS section")
    if len(pins) != count:
        raise DefError(f"{path}: PINS declares {count} pins, {len(pins)} read")
    return units, die, pins


def parse_pin(statement):
    head = re.match(r"-\s+(\S+)", statement)
    if not head:
        raise DefError(f"unparsed pin statement: {statement[:80]}")
    pin = {"name": head.group(1), "direction": "", "use": "SIGNAL", "shapes": []}
    field = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    if field:
        pin["direction"] = field.group(1)
    field = re.search(r"\+\s+USE\s+(\w+)", statement)
    if field:
        pin["use"] = field.group(1)

    # each port is its shapes, then where it is placed
    ports = re.split(r"\+\s+PORT\b", statement)
    if len(ports) == 1:
        ports = [statement]
    else:
        ports = ports[1:]
    for port in ports:
        layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                            r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if re.search(r"\+\s+(POLYGON|VIA)\b", port):
            raise DefError(f"pin {pin['name']}: polygon and via shapes are not read")
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not layers:
            continue
        if not placed:
            raise DefError(f"pin {pin['name']}: shapes without a placement")
        px, py, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        if orient not in ORIENT:
            raise DefError(f"pin {pin['name']}: unknown orientation {orient}")
        a, b, c, d = ORIENT[orient]
        for layer, x1, y1, x2, y2 in layers:
            corners = [(int(x1), int(y1)), (int(x2), int(y2))]
            xs = [px + a * x + b * y for x, y in corners]
            ys = [py + c * x + d * y for x, y in corners]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not pin["shapes"]:
        raise DefError(f"pin {pin['name']}: no shapes")
    return pin


def pin_rows(path):
    units, die, statements = read_statements(path)
    x0, y0, x1, y1 = die
    rows = []
    for statement in statements:
        pin = parse_pin(statement)
        shapes = pin["shapes"]
        left = min(s[1] for s in shapes)
        bottom = min(s[2] for s in shapes)
        right = max(s[3] for s in shapes)
        top = max(s[4] for s in shapes)
        cx = (left + right) / 2
        cy = (bottom + top) / 2
        layers = sorted({s[0] for s in shapes})
        if pin["use"] in ("POWER", "GROUND"):
            edge = "-"
        else:
            gaps = {"N": y1 - top, "S": bottom - y0, "E": x1 - right, "W": left - x0}
            edge = min(EDGES, key=lambda side: gaps[side])
            if gaps[edge] != 0:
                raise DefError(f"pin {pin['name']}: does not reach the die edge ({gaps[edge] / units} um from {edge})")
        rows.append({
            "edge": edge, "name": pin["name"], "direction": pin["direction"], "use": pin["use"],
            "layer": " ".join(layers), "cx": cx, "cy": cy,
            "x": f"{cx / units:.4f}", "y": f"{cy / units:.4f}",
            "width": f"{(right - left) / units:.4f}", "height": f"{(top - bottom) / units:.4f}",
            "shapes": len(shapes),
        })

    # North and south pins are ordered from west to east, east and west pins
    # from south to north. Supply pins have no edge and come last, each with
    # the box around all of its shapes.
    def key(row):
        if row["edge"] == "-":
            return (len(EDGES), 0, row["name"])
        along = row["cx"] if row["edge"] in ("N", "S") else row["cy"]
        return (EDGES.index(row["edge"]), along, row["name"])

    rows.sort(key=key)
    counters = {}
    for row in rows:
        counters[row["edge"]] = counters.get(row["edge"], 0) + 1
        row["order"] = counters[row["edge"]]
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    args = parser.parse_args()
    try:
        rows = pin_rows(args.def_file)
    except (OSError, ValueError, DefError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 2
    with open(args.csv_file, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    summary = ", ".join(f"{edge} {sum(1 for r in rows if r['edge'] == edge)}" for edge in EDGES + ["-"])
    print(f"pin_order: {len(rows)} pins ({summary}) from {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
