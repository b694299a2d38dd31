#!/usr/bin/env python3
"""Shrink a PNG by an integer factor (box filter), with no imaging library.

Used for the flow's final layout pictures (reports/.../final_all.webp.png, which is a PNG
despite its name) before they are committed under runs/img.

    png_shrink.py IN.png OUT.png FACTOR
"""
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG")
    pos, idat, header = 8, b"", None
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        body = data[pos + 8:pos + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        pos += 12 + length
    width, height, depth, color, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    raw = zlib.decompress(idat)
    stride = width * channels
    rows, previous, pos = [], bytearray(stride), 0
    for _ in range(height):
        kind = raw[pos]
        line = bytearray(raw[pos + 1:pos + 1 + stride])
        pos += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                p = left + up - corner
                pa, pb, pc = abs(p - left), abs(p - up), abs(p - corner)
                pred = left if pa <= pb and pa <= pc else (up if pb <= pc else corner)
                line[i] = (line[i] + pred) & 255
            elif kind != 0:
                raise SystemExit(f"{path}: unknown filter {kind}")
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, rows):
    raw = b"".join(b"\0" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
    width, height, channels, rows = read_png(source)
    out_w, out_h = width // factor, height // factor
    out_rows = []
    for oy in range(out_h):
        row = bytearray(out_w * 3)
        for ox in range(out_w):
            total = [0, 0, 0]
            for y in range(oy * factor, oy * factor + factor):
                line = rows[y]
                for x in range(ox * factor, ox * factor + factor):
                    base = x * channels
                    for c in range(3):
                        total[c] += line[base + c]
            for c in range(3):
                row[ox * 3 + c] = total[c] // (factor * factor)
        out_rows.append(row)
    write_png(target, out_w, out_h, out_rows)


if __name__ == "__main__":
    main()
