"""Draws a placed DEF of the top as a PNG: partitions, placement regions and every cell coloured by its group."""

import argparse
import re
import struct
import sys
import zlib

PALETTE = {
    "background": (16, 16, 16),
    "partition": (70, 70, 80),
    "outline": (150, 150, 150),
    "region": (45, 45, 45),
    "free": (235, 235, 235),
    "tap": (90, 90, 90),
    "north_band": (70, 130, 230),
    "south_band": (80, 200, 220),
    "column": (90, 190, 90),
    "mesh": (240, 150, 40),
    "repeater": (240, 220, 60),
    "register_port": (210, 90, 210),
    "control_hub": (230, 60, 60),
}
GROUP_KINDS = [
    (r"^north_band", "north_band"),
    (r"^south_band", "south_band"),
    (r"_column$", "column"),
    (r"^mesh_channel_4$", "repeater"),
    (r"^mesh_channel", "mesh"),
    (r"^register_port$", "register_port"),
    (r"^control_hub$", "control_hub"),
]


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        sys.exit("picture: no MACRO sizes in the LEF files")
    return sizes


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"picture: {path} has no units or die area")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    components = []
    for statement in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components.append((name, master, int(x) / scale, int(y) / scale, orient))
    regions = {}
    for name, boxes in re.findall(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)",
                                  section("REGIONS")):
        values = [int(value) / scale for value in re.findall(r"-?\d+", boxes)]
        regions[name] = [values[i:i + 4] for i in range(0, len(values), 4)]
    groups = {}
    for statement in section("GROUPS").split(";"):
        members = statement.split("+")[0].split()
        if len(members) >= 2 and members[0] == "-":
            groups[members[1]] = members[2:]
    return die, components, regions, groups


def write_png(path, width, height, pixels, names, comment):
    palette = b"".join(bytes(PALETTE[name]) for name in names)
    rows = b"".join(b"\x00" + bytes(pixels[y * width:(y + 1) * width]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        file.write(chunk(b"PLTE", palette))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pixel", type=float, default=0.25, help="microns a pixel")
    parser.add_argument("--comment", default="")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, regions, groups = read_def(args.def_file)
    if not components:
        sys.exit(f"picture: {args.def_file} has no placed components")
    names = list(PALETTE)
    colour = {name: index for index, name in enumerate(names)}
    width = int((die[2] - die[0]) / args.pixel) + 1
    height = int((die[3] - die[1]) / args.pixel) + 1
    pixels = bytearray([colour["background"]]) * (width * height)

    def fill(x1, y1, x2, y2, index, outline=None):
        left, right = int((x1 - die[0]) / args.pixel), int((x2 - die[0]) / args.pixel)
        top, bottom = int((die[3] - y2) / args.pixel), int((die[3] - y1) / args.pixel)
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(max(right, left), width - 1), min(max(bottom, top), height - 1)
        for row in range(top, bottom + 1):
            if outline is not None and row in (top, bottom):
                pixels[row * width + left:row * width + right + 1] = bytes([outline]) * (right - left + 1)
                continue
            pixels[row * width + left:row * width + right + 1] = bytes([index]) * (right - left + 1)
            if outline is not None:
                pixels[row * width + left] = outline
                pixels[row * width + right] = outline

    for boxes in regions.values():
        for box in boxes:
            fill(*box, colour["region"])
    member_kind = {}
    for group, members in groups.items():
        kind = next((kind for pattern, kind in GROUP_KINDS if re.search(pattern, group)), "free")
        for member in members:
            member_kind[member] = kind
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"picture: no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if w > 20 and h > 20:
            fill(x, y, x + w, y + h, colour["partition"], colour["outline"])
        elif master.startswith(("TAPCELL", "FILLER")):
            fill(x, y, x + w, y + h, colour["tap"])
        else:
            fill(x, y, x + w, y + h, colour[member_kind.get(name, "free")])
    write_png(args.png_file, width, height, pixels, names, args.comment)


if __name__ == "__main__":
    main()
