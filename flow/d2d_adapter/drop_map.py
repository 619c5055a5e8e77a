"""Static drop map of the top from the voltage file of a drop analysis.

Each pin of the top's own cells is drawn at its place, and each partition as its outline in the colour of the
one voltage that the analysis gives for it. The colour scale runs from no drop (blue) to the top's 2.0% (red),
and darker red beyond it.
"""

import argparse
import csv
import struct
import zlib

DIE = (739.584, 185.76)
PARTITION = (79.488, 159.84)
PARTITION_ORIGIN = (15.552, 6.48)
PARTITION_PITCH = 89.856


def colour(fraction):
    if fraction > 1.0:
        shade = max(0.0, 1.0 - 0.5 * (fraction - 1.0))
        return (int(110 + 90 * shade), 0, 0)
    stops = [(0.0, (40, 60, 200)), (0.5, (60, 200, 90)), (0.75, (240, 220, 40)), (1.0, (230, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height, comment):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--scale", type=float, default=1.5, help="pixels per um")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--comment", default="")
    args = parser.parse_args()

    width = int(DIE[0] * args.scale)
    height = int(DIE[1] * args.scale)
    limit_mv = args.supply * args.limit_pct * 10
    nominal = args.supply if args.net == "VDD" else 0.0
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    worst = {}
    partition_mv = {}
    with open(args.voltage_csv) as source:
        for row in csv.DictReader(source):
            drop_mv = abs(float(row["Voltage"]) - nominal) * 1000
            name = row["Instance"]
            if name.startswith("u_lane") and "/" not in name and name[6:].isdigit():
                partition_mv[int(name[6:])] = drop_mv
                continue
            x = int(float(row["X location"]) * args.scale)
            y = height - 1 - int(float(row["Y location"]) * args.scale)
            if 0 <= x < width and 0 <= y < height:
                worst[(x, y)] = max(worst.get((x, y), 0.0), drop_mv)
    if len(partition_mv) != args.partitions or not worst:
        raise SystemExit(f"drop_map: {len(partition_mv)} partitions and {len(worst)} top pixels in {args.voltage_csv}")

    for number, drop_mv in partition_mv.items():
        x0 = PARTITION_ORIGIN[0] + number * PARTITION_PITCH
        rgb = colour(drop_mv / limit_mv)
        for y in range(int(PARTITION_ORIGIN[1] * args.scale), int((PARTITION_ORIGIN[1] + PARTITION[1]) * args.scale)):
            row = pixels[height - 1 - y]
            for x in range(int(x0 * args.scale), int((x0 + PARTITION[0]) * args.scale)):
                row[x] = rgb
    for (x, y), drop_mv in worst.items():
        pixels[y][x] = colour(drop_mv / limit_mv)

    write_png(args.png, pixels, width, height, args.comment)
    top_mv = max(worst.values())
    print(f"{args.png}: {args.net} worst at partitions {max(partition_mv.values()):.2f} mV, "
          f"at top cells {top_mv:.2f} mV, red at {limit_mv:.1f} mV")


if __name__ == "__main__":
    main()
