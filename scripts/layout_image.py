#!/usr/bin/env python3
"""Small PNG of a placed layout from scripts/layout_dump.tcl's JSON (no imaging library needed)."""
import json
import struct
import sys
import zlib

COLORS = {
    "background": (255, 255, 255), "core": (236, 236, 236), "logic": (120, 150, 200),
    "flop": (40, 90, 170), "macro": (200, 120, 60), "macro_edge": (120, 60, 20),
    "pin_edge": (60, 60, 60), "feed": (0, 150, 0), "export": (200, 0, 160), "south": (220, 160, 0),
}


def write_png(path, pixels, width, height):
    raw = b"".join(b"\0" + bytes(c for rgb in pixels[y * width:(y + 1) * width] for c in rgb) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    layout = json.load(open(sys.argv[1]))
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    xs = [p[0] for p in layout["die"]]
    ys = [p[1] for p in layout["die"]]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    margin = 8
    scale = (width - 2 * margin) / (x1 - x0)
    height = int((y1 - y0) * scale) + 2 * margin
    pixels = [COLORS["background"]] * (width * height)

    def to_pixel(x, y):
        return int(margin + (x - x0) * scale), int(height - margin - (y - y0) * scale)

    def fill(box, color):
        left, top = to_pixel(box[0], box[3])
        right, bottom = to_pixel(box[2], box[1])
        for py in range(max(top, 0), min(bottom + 1, height)):
            for px in range(max(left, 0), min(right + 1, width)):
                pixels[py * width + px] = color

    def inside(x, y):
        # L outline: the die box less the notch at the upper right
        corner_x = sorted(set(xs))[1]
        corner_y = sorted(set(ys))[1]
        return not (x > corner_x and y > corner_y)

    for py in range(height):
        for px in range(width):
            x = x0 + (px - margin) / scale
            y = y0 + (height - margin - py) / scale
            if x0 <= x <= x1 and y0 <= y <= y1 and inside(x, y):
                pixels[py * width + px] = COLORS["core"]
    for x, y, kind in layout["cells"]:
        px, py = to_pixel(x, y)
        if 0 <= px < width and 0 <= py < height:
            pixels[py * width + px] = COLORS[kind]
    for macro in layout["macros"]:
        fill(macro["box"], COLORS["macro_edge"])
        inner = macro["box"]
        shrink = 1.0 / scale
        fill([inner[0] + shrink, inner[1] + shrink, inner[2] - shrink, inner[3] - shrink], COLORS["macro"])
    grow = 2.5 / scale
    for name, box in layout["pins"]:
        color = COLORS["feed"] if name.startswith("feed") else COLORS["export"] if name.startswith("export") else COLORS["south"]
        fill([box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow], color)
    write_png(sys.argv[2], pixels, width, height)


if __name__ == "__main__":
    main()
