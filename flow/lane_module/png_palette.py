#!/usr/bin/env python3
import struct
import sys
import zlib

import numpy

LEVELS = 6


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit("png_palette: %s is no PNG file" % path)
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit("png_palette: %s is not plain 8-bit RGB or RGBA" % path)
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) >> 1
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    guess = (left, up, corner)[distances.index(min(distances))]
                current[x] = (line[x] + guess) & 255
        image[y] = current
        previous = current
    return width, height, image.reshape(height, width, channels)[:, :, :3]


def write_palette_png(path, width, height, pixels, comment):
    step = 255 / (LEVELS - 1)
    levels = numpy.rint(pixels / step).astype(numpy.int32)
    codes = levels[:, :, 0] * LEVELS * LEVELS + levels[:, :, 1] * LEVELS + levels[:, :, 2]
    used, index = numpy.unique(codes, return_inverse=True)
    palette = b"".join(bytes(int(round(step * value)) for value in (code // (LEVELS * LEVELS), code // LEVELS % LEVELS, code % LEVELS))
                       for code in used)
    index = index.reshape(height, width).astype(numpy.uint8)
    raw = b"".join(b"\x00" + index[y].tobytes() for y in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette))
        if comment:
            out.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    width, height, pixels = read_png(sys.argv[1])
    write_palette_png(sys.argv[2], width, height, pixels, " ".join(sys.argv[3:]))
