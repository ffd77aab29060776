#!/usr/bin/env python3
# ============================================================================
# shrink_png.py : rewrite a layout picture with a colour palette
# ============================================================================

import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def unfilter(kind, line, previous, channels):
    stride = len(line)
    if kind == 1:
        for index in range(channels, stride):
            line[index] = (line[index] + line[index - channels]) & 255
    elif kind == 2:
        line = bytearray((value + up) & 255 for value, up in zip(line, previous))
    elif kind == 3:
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            line[index] = (line[index] + ((left + previous[index]) >> 1)) & 255
    elif kind == 4:
        for index in range(stride):
            if index >= channels:
                left = line[index - channels]
                corner = previous[index - channels]
            else:
                left = corner = 0
            up = previous[index]
            guess = left + up - corner
            to_left = abs(guess - left)
            to_up = abs(guess - up)
            to_corner = abs(guess - corner)
            if to_left <= to_up and to_left <= to_corner:
                near = left
            elif to_up <= to_corner:
                near = up
            else:
                near = corner
            line[index] = (line[index] + near) & 255
    return line


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != SIGNATURE:
        sys.exit(f"{path} is not a PNG file")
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
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is handled")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        line = bytearray(raw[start + 1:start + 1 + stride])
        previous = unfilter(raw[start], line, previous, channels)
        rows.append(previous)
    return width, height, channels, rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_palette_png(path, width, height, channels, rows):
    # Low colour bits are dropped until at most 256 colours are left.
    for mask in (0xFF, 0xFE, 0xFC, 0xF8, 0xF0, 0xE0, 0xC0):
        palette = {}
        for line in rows:
            for index in range(0, len(line), channels):
                palette.setdefault(bytes(value & mask for value in line[index:index + 3]), len(palette))
        if len(palette) <= 256:
            break
    indexed = bytearray()
    for line in rows:
        indexed.append(0)
        for index in range(0, len(line), channels):
            indexed.append(palette[bytes(value & mask for value in line[index:index + 3])])
    with open(path, "wb") as handle:
        handle.write(SIGNATURE)
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(sorted(palette, key=palette.get))))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(indexed), 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    write_palette_png(sys.argv[1], *read_png(sys.argv[1]))
