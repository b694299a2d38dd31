#!/usr/bin/env python3
"""Global-route congestion over the L: macros, and each overflowing gcell shaded by its overflow."""
import json
import re
import sys

from layout_image import write_png

MARKER = re.compile(r"violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:(\d+) usage:(\d+) "
                    r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    layout = json.load(open(sys.argv[1]))
    markers = MARKER.findall(open(sys.argv[2]).read())
    if not markers:
        sys.exit(f"no congestion markers read from {sys.argv[2]}")
    width = 800
    dbu = layout["dbu"]
    xs = [p[0] / dbu for p in layout["die"]]
    ys = [p[1] / dbu for p in layout["die"]]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    corner_x, corner_y = sorted(set(xs))[1], sorted(set(ys))[1]
    margin = 8
    scale = (width - 2 * margin) / (x1 - x0)
    height = int((y1 - y0) * scale) + 2 * margin
    pixels = [(255, 255, 255)] * (width * height)

    def fill(box, color):
        left = int(margin + (box[0] - x0) * scale)
        right = int(margin + (box[2] - x0) * scale)
        top = int(height - margin - (box[3] - y0) * scale)
        bottom = int(height - margin - (box[1] - y0) * scale)
        for py in range(max(top, 0), min(bottom + 1, height)):
            for px in range(max(left, 0), min(right + 1, width)):
                pixels[py * width + px] = color

    fill([x0, y0, x1, corner_y], (236, 236, 236))
    fill([x0, corner_y, corner_x, y1], (236, 236, 236))
    for macro in layout["macros"]:
        fill([v / dbu for v in macro["box"]], (200, 120, 60))
    worst = max(int(m[3]) for m in markers)
    for kind, capacity, usage, overflow, *box in markers:
        level = int(overflow) / worst
        fill([float(v) for v in box], (255, int(200 * (1 - level)), int(200 * (1 - level))))
    write_png(sys.argv[3], pixels, width, height)
    print(f"{len(markers)} overflowing gcells, worst overflow {worst}")


if __name__ == "__main__":
    main()
