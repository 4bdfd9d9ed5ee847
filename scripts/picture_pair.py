#!/usr/bin/env python3
"""Set layout pictures of the same scale side by side, bottom-aligned, in one PNG."""

import argparse
import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"
GAP = 16
BACKGROUND = (255, 255, 255)


class PictureError(Exception):
    pass


def paeth(left, up, corner):
    estimate = left + up - corner
    to_left, to_up, to_corner = abs(estimate - left), abs(estimate - up), abs(estimate - corner)
    if to_left <= to_up and to_left <= to_corner:
        return left
    return up if to_up <= to_corner else corner


def read_png(path):
    """Rows of RGB pixels of an 8-bit, non-interlaced RGB or RGBA PNG."""
    with open(path, "rb") as handle:
        data = handle.read()
    if not data.startswith(SIGNATURE):
        raise PictureError(f"{path} is not a PNG")
    position, header, packed = len(SIGNATURE), None, b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            packed += body
        elif kind == b"IEND":
            break
        position += 12 + length
    if header is None:
        raise PictureError(f"{path} has no header")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise PictureError(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour == 2 else 4
    stride = width * channels
    raw = zlib.decompress(packed)
    rows, previous = [], bytearray(stride)
    for line in range(height):
        start = line * (stride + 1)
        kind, row = raw[start], bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = row[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                row[index] = (row[index] + left) & 0xFF
            elif kind == 2:
                row[index] = (row[index] + up) & 0xFF
            elif kind == 3:
                row[index] = (row[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                row[index] = (row[index] + paeth(left, up, corner)) & 0xFF
            elif kind != 0:
                raise PictureError(f"{path}: unknown filter {kind} in row {line}")
        previous = row
        if channels == 4:
            row = bytearray(value for index, value in enumerate(row) if index % 4 != 3)
        rows.append(row)
    return width, height, rows


def shrink(picture, factor):
    """Each factor x factor block of pixels becomes its mean."""
    width, height, rows = picture
    small_width, small_height = width // factor, height // factor
    small = []
    for line in range(small_height):
        row = bytearray()
        for column in range(small_width):
            for channel in range(3):
                total = sum(rows[line * factor + dy][(column * factor + dx) * 3 + channel]
                            for dy in range(factor) for dx in range(factor))
                row.append(total // (factor * factor))
        small.append(row)
    return small_width, small_height, small


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(SIGNATURE + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pictures", nargs="+", help="PNG files, from left to right")
    parser.add_argument("--out", required=True)
    parser.add_argument("--shrink", type=int, default=1, help="draw each picture this many times smaller")
    args = parser.parse_args()
    try:
        pictures = [shrink(read_png(path), args.shrink) for path in args.pictures]
    except (OSError, PictureError, zlib.error) as error:
        print(f"picture_pair: FAIL {error}")
        return 1
    height = max(picture[1] for picture in pictures)
    width = sum(picture[0] for picture in pictures) + GAP * (len(pictures) - 1)
    rows = []
    for line in range(height):
        row = bytearray()
        for number, (picture_width, picture_height, picture_rows) in enumerate(pictures):
            offset = line - (height - picture_height)
            row += picture_rows[offset] if offset >= 0 else bytearray(BACKGROUND * picture_width)
            if number < len(pictures) - 1:
                row += bytearray(BACKGROUND * GAP)
        rows.append(row)
    write_png(args.out, width, height, rows)
    print(f"picture_pair: {args.out}, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
