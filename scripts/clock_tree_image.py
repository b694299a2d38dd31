#!/usr/bin/env python3
"""PNG of the clock trees from scripts/clock_tree_dump.tcl's JSON (no imaging library needed)."""
import argparse
import json
import os
import sys

from png_shrink import write_png

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
TEXT = (40, 40, 40)
DIE = (248, 248, 248)
DIE_EDGE = (175, 175, 175)
MACRO = (244, 236, 226)
MACRO_EDGE = (214, 196, 178)
SRAM_PIN = (90, 60, 30)
REGISTER = (150, 150, 150)
CORE_MARK = (25, 25, 25)
TREE_COLORS = {"clk_half": (232, 90, 20), "clk_qtr": (200, 30, 150)}
# clk_core levels run from dark blue at the root to yellow at the taps
CORE_RAMP = [(25, 45, 125), (30, 110, 205), (0, 165, 160), (95, 185, 60), (215, 185, 0)]

# 5-wide glyphs, one hex byte per row from the top, bit 4 at the left
GLYPHS = {
    " ": "00000000000000", "!": "04040404040004", '"': "0a0a0a00000000", "#": "0a0a1f0a1f0a0a",
    "$": "040f140e051e04", "%": "18190204081303", "&": "0c12140815120d",
    "'": "04040800000000", "(": "02040808080402", ")": "08040202020408", "*": "0004150e150400",
    "+": "0004041f040400", ",": "00000000000c0408", "-": "0000001f000000", ".": "00000000000c0c",
    "/": "00010204081000", "0": "0e11131519110e", "1": "040c040404040e",
    "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", ":": "000c0c000c0c00", ";": "000c0c000c0408",
    "<": "02040810080402", "=": "00001f001f0000", ">": "08040201020408", "?": "0e110102040004",
    "@": "0e11010d15150e", "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e",
    "D": "1c12111111121c", "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f",
    "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211",
    "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e",
    "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e",
    "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a",
    "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f", "[": "0e08080808080e",
    "\\": "00100804020100", "]": "0e02020202020e", "^": "040a1100000000", "_": "000000000000001f",
    "`": "08040200000000", "a": "00000e010f110f", "b": "1010161911111e",
    "c": "00000e1010110e", "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808",
    "g": "00000f11110f010e", "h": "10101619111111", "i": "04000c0404040e", "j": "020006020202120c",
    "k": "10101214181412", "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111",
    "o": "00000e1111110e", "p": "00001e11111e1010", "q": "00000f11110f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "00001111110f010e",
    "z": "00001f0204081f", "{": "02040408040402", "|": "04040404040404", "}": "08040402040408",
    "~": "00000815020000",
}
UNKNOWN = "1f11111111111f"


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.data = bytearray(WHITE * (width * height))

    def dot(self, x, y, color):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = (y * self.width + x) * 3
            self.data[at:at + 3] = bytes(color)

    def blend(self, x, y, color, amount):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = (y * self.width + x) * 3
            for c in range(3):
                self.data[at + c] = int(self.data[at + c] * (1 - amount) + color[c] * amount)

    def rectangle(self, left, top, right, bottom, color):
        left, right = max(left, 0), min(right, self.width - 1)
        top, bottom = max(top, 0), min(bottom, self.height - 1)
        if left > right:
            return
        row = bytes(color) * (right - left + 1)
        for y in range(top, bottom + 1):
            at = (y * self.width + left) * 3
            self.data[at:at + len(row)] = row

    def outline(self, left, top, right, bottom, color):
        self.rectangle(left, top, right, top, color)
        self.rectangle(left, bottom, right, bottom, color)
        self.rectangle(left, top, left, bottom, color)
        self.rectangle(right, top, right, bottom, color)

    def line(self, x0, y0, x1, y1, color, thick=1):
        dx, dy = abs(x1 - x0), -abs(y1 - y0)
        sx, sy = (1 if x0 < x1 else -1), (1 if y0 < y1 else -1)
        error = dx + dy
        while True:
            self.dot(x0, y0, color)
            if thick > 1:
                self.dot(x0 + 1, y0, color)
                self.dot(x0, y0 + 1, color)
            if x0 == x1 and y0 == y1:
                return
            double = 2 * error
            if double >= dy:
                error += dy
                x0 += sx
            if double <= dx:
                error += dx
                y0 += sy

    def disc(self, x, y, radius, color):
        for py in range(y - radius, y + radius + 1):
            for px in range(x - radius, x + radius + 1):
                if (px - x) ** 2 + (py - y) ** 2 <= radius * radius + radius:
                    self.dot(px, py, color)

    def ring(self, x, y, radius, color):
        for py in range(y - radius, y + radius + 1):
            for px in range(x - radius, x + radius + 1):
                distance = (px - x) ** 2 + (py - y) ** 2
                if radius * radius - radius <= distance <= radius * radius + radius:
                    self.dot(px, py, color)

    def square(self, x, y, radius, fill, edge=BLACK):
        self.rectangle(x - radius, y - radius, x + radius, y + radius, edge)
        self.rectangle(x - radius + 1, y - radius + 1, x + radius - 1, y + radius - 1, fill)

    def diamond(self, x, y, radius, fill, edge=BLACK):
        for py in range(y - radius, y + radius + 1):
            for px in range(x - radius, x + radius + 1):
                distance = abs(px - x) + abs(py - y)
                if distance <= radius:
                    self.dot(px, py, edge if distance >= radius - 1 else fill)

    def triangle(self, x, y, size, color):
        for row in range(size):
            half = row // 2
            self.rectangle(x - half, y - size // 2 + row, x + half, y - size // 2 + row, color)

    def text(self, x, y, text, color=TEXT, scale=2):
        for char in text:
            rows = GLYPHS.get(char, UNKNOWN)
            for row in range(len(rows) // 2):
                bits = int(rows[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (16 >> column):
                        self.rectangle(x + column * scale, y + row * scale,
                                       x + column * scale + scale - 1, y + row * scale + scale - 1, color)
            x += 6 * scale
        return x


def ramp(level, top):
    position = min(max((level - 1) / max(top - 1, 1), 0.0), 1.0) * (len(CORE_RAMP) - 1)
    low = min(int(position), len(CORE_RAMP) - 2)
    part = position - low
    return tuple(int(a + (b - a) * part) for a, b in zip(CORE_RAMP[low], CORE_RAMP[low + 1]))


def darker(color, amount=0.7):
    return tuple(int(c * amount) for c in color)


def main():
    parser = argparse.ArgumentParser(description="Clock tree picture from clock_tree_dump.tcl's JSON.")
    parser.add_argument("json")
    parser.add_argument("png")
    parser.add_argument("title", help="run name, printed as the title")
    parser.add_argument("--width", type=int, default=1100, help="width of the layout part in pixels")
    parser.add_argument("--max-kb", type=int, default=600, help="largest PNG accepted")
    arguments = parser.parse_args()

    dump = json.load(open(arguments.json))
    trees = dump["trees"]
    for name in ("clk_core", "clk_half", "clk_qtr"):
        if name not in trees or not trees[name]["nets"]:
            sys.exit(f"{arguments.json}: no {name} tree")

    # geometry
    xs = [p[0] for p in dump["die"]]
    ys = [p[1] for p in dump["die"]]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    margin = 14
    title_height = 70
    legend_width = 360
    scale = (arguments.width - 2 * margin) / (x1 - x0)
    map_height = int((y1 - y0) * scale) + 2 * margin
    canvas = Canvas(arguments.width + legend_width, title_height + max(map_height, 560))

    def to_pixel(point):
        return (int(margin + (point[0] - x0) * scale),
                int(title_height + map_height - margin - (point[1] - y0) * scale))

    # die and macros
    # The outline is filled row by row from its edges, so the L and any other rectilinear
    # die come out right.
    corners = [to_pixel(p) for p in dump["die"]]
    for py in range(min(c[1] for c in corners), max(c[1] for c in corners) + 1):
        crossings = sorted(ax for (ax, ay), (bx, by) in zip(corners, corners[1:] + corners[:1])
                           if ax == bx and min(ay, by) <= py < max(ay, by))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            canvas.rectangle(left, py, right, py, DIE)
    for a, b in zip(corners, corners[1:] + corners[:1]):
        canvas.line(*a, *b, DIE_EDGE)
    for macro in dump["macros"]:
        left, bottom = to_pixel(macro["box"][:2])
        right, top = to_pixel(macro["box"][2:])
        canvas.rectangle(left, top, right, bottom, MACRO_EDGE)
        canvas.rectangle(left + 1, top + 1, right - 1, bottom - 1, MACRO)

    # register density
    # About 20,000 registers would hide the trees as points, so each 4x4 pixel bin is shaded
    # by its register count instead.
    bin_size = 4
    for name in ("clk_core", "clk_half", "clk_qtr"):
        counts = {}
        for net in trees[name]["nets"]:
            for point in net["registers"]:
                px, py = to_pixel(point)
                key = (px // bin_size, py // bin_size)
                counts[key] = counts.get(key, 0) + 1
        color = REGISTER if name == "clk_core" else TREE_COLORS[name]
        for (bx, by), count in counts.items():
            amount = 0.15 + 0.45 * min(count, 4) / 4
            for py in range(by * bin_size, by * bin_size + bin_size):
                for px in range(bx * bin_size, bx * bin_size + bin_size):
                    canvas.blend(px, py, color, amount)

    # nets
    # Driver levels count from 0 at the root, so a tree whose deepest nets sit at level N has
    # N + 1 levels of nets (r20's dump gives levels = 10 with nets at level 10).
    core_levels = max([trees["clk_core"]["levels"]] + [net["level"] + 1 for net in trees["clk_core"]["nets"]])
    for net in sorted(trees["clk_core"]["nets"], key=lambda n: -n["level"]):
        color = ramp(net["level"] + 1, core_levels)
        driver = to_pixel(net["driver"])
        thick = 2 if net["level"] < core_levels - 2 else 1
        for point in net["cells"] + net["macros"]:
            canvas.line(*driver, *to_pixel(point), color, thick)
    for name in ("clk_half", "clk_qtr"):
        for net in trees[name]["nets"]:
            driver = to_pixel(net["driver"])
            for point in net["cells"]:
                canvas.line(*driver, *to_pixel(point), TREE_COLORS[name], 2)

    # cells
    for name in ("clk_core", "clk_half", "clk_qtr"):
        mark = CORE_MARK if name == "clk_core" else darker(TREE_COLORS[name])
        for cell in trees[name]["cells"]:
            point = to_pixel((cell["x"], cell["y"]))
            if cell["kind"] == "gate":
                canvas.disc(*point, 1, mark)
            elif cell["kind"] == "tap":
                canvas.ring(*point, 3, mark)
    for net in trees["clk_core"]["nets"]:
        for point in net["macros"]:
            canvas.square(*to_pixel(point), 2, SRAM_PIN, SRAM_PIN)

    # generator cells
    # Dividers go first and muxes over them, since the flow places some of them together.
    generator = [(name, cell) for name in ("clk_core", "clk_half", "clk_qtr") for cell in trees[name]["cells"]
                 if cell["kind"] in ("divider", "mux") or cell["name"].startswith("u_clock_reset.")]
    order = {"divider": 0, "mux": 1}
    for name, cell in sorted(generator, key=lambda item: order.get(item[1]["kind"], 2)):
        fill = ramp(max(cell["level"], 1), core_levels) if name == "clk_core" else TREE_COLORS[name]
        point = to_pixel((cell["x"], cell["y"]))
        if cell["kind"] == "mux":
            canvas.square(*point, 6, fill)
        elif cell["kind"] == "divider" and name != "clk_core":
            canvas.diamond(*point, 8, fill)
        elif cell["kind"] in ("buffer", "tap"):
            canvas.square(*point, 3, WHITE, fill)

    # labels
    # The flow can place the muxes and dividers within a few microns of each other and of
    # the pin, so a label that would cover another moves up or down and gets a leader line.
    pin = to_pixel(dump["clock_pin"])
    canvas.triangle(pin[0], pin[1] - 6, 14, BLACK)
    short = {"clk_core": "core", "clk_half": "half", "clk_qtr": "qtr"}
    labels = [(pin, "clk_core")] + sorted(
        ((to_pixel((cell["x"], cell["y"])), f"{short[name]} {'mux' if cell['kind'] == 'mux' else 'div'}")
         for name, cell in generator if cell["kind"] == "mux" or (cell["kind"] == "divider" and name != "clk_core")),
        key=lambda item: item[0][1])
    placed = []
    for (x, y), label in labels:
        width = 12 * len(label) + 4
        left = x + 12 if x + 12 + width < arguments.width else x - 12 - width
        for shift in [0] + [step * sign for step in range(18, 400, 18) for sign in (1, -1)]:
            top = y - 8 + shift
            if title_height <= top and top + 18 <= title_height + map_height and not any(
                    left < b[2] and b[0] < left + width and top < b[3] and b[1] < top + 18 for b in placed):
                break
        placed.append((left, top, left + width, top + 18))
        if top != y - 8:
            canvas.line(x, y, left if left > x else left + width, top + 8, BLACK)
        canvas.rectangle(left, top, left + width, top + 17, WHITE)
        canvas.text(left + 2, top + 2, label, BLACK)

    # title
    canvas.text(margin, 12, arguments.title, BLACK, 3)
    source = dump.get("database", "")
    source = "/".join(source.split("/")[-6:]) if source else os.path.basename(arguments.json)
    canvas.text(margin, 46, f"clock trees of {source}", TEXT, 2)

    # legend
    left = arguments.width + 10
    y = title_height + 6
    canvas.text(left, y, "clk_core net, by driver level", TEXT)
    y += 24
    swatch = max(8, min(22, (legend_width - 30) // max(core_levels, 1)))
    for level in range(core_levels):
        canvas.rectangle(left + level * swatch, y, left + level * swatch + swatch - 2, y + 12,
                         ramp(level + 1, core_levels))
        if swatch >= 12 * len(str(level)) or level % 2 == 0:
            canvas.text(left + level * swatch + 1, y + 16, str(level), TEXT)
    y += 42

    def entry(draw, label):
        nonlocal y
        draw(left + 12, y + 7)
        canvas.text(left + 32, y, label)
        y += 24

    for name in ("clk_half", "clk_qtr"):
        entry(lambda x, yy, n=name: canvas.rectangle(x - 10, yy - 1, x + 10, yy, TREE_COLORS[n]), f"{name} net")
    marks = [CORE_MARK] + [darker(TREE_COLORS[name]) for name in ("clk_half", "clk_qtr")]
    entry(lambda x, yy: [canvas.disc(x - 8 + 8 * i, yy, 1, mark) for i, mark in enumerate(marks)], "clock gate")
    entry(lambda x, yy: [canvas.ring(x - 8 + 8 * i, yy, 3, mark) for i, mark in enumerate(marks)], "tap buffer")
    fills = [ramp(core_levels // 2, core_levels), TREE_COLORS["clk_half"], TREE_COLORS["clk_qtr"]]
    entry(lambda x, yy: [canvas.square(x - 8 + 8 * i, yy, 4, fill) for i, fill in enumerate(fills)], "clock mux")
    entry(lambda x, yy: [canvas.diamond(x - 4 + 10 * i, yy, 6, fill) for i, fill in enumerate(fills[1:])],
          "divider flop")
    entry(lambda x, yy: [canvas.square(x - 8 + 8 * i, yy, 3, WHITE, fill) for i, fill in enumerate(fills)],
          "clock generator buffer")
    entry(lambda x, yy: canvas.triangle(x, yy, 14, BLACK), "clk_core pin")
    entry(lambda x, yy: canvas.square(x, yy, 2, SRAM_PIN, SRAM_PIN), "SRAM clock pin")
    entry(lambda x, yy: canvas.rectangle(x - 6, yy - 6, x + 6, yy + 6, (205, 205, 205)), "registers (density)")
    y += 10
    for name in ("clk_core", "clk_half", "clk_qtr"):
        tree = trees[name]
        kinds = {}
        for cell in tree["cells"]:
            kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
        canvas.text(left, y, f"{name}: {tree['levels']} levels", BLACK)
        canvas.text(left, y + 18, f" {kinds.get('buffer', 0)} buffers, {kinds.get('tap', 0)} taps,")
        canvas.text(left, y + 36, f" {kinds.get('gate', 0)} gates, {tree['registers']} registers")
        y += 58
    canvas.text(left, y, f"{trees['clk_core']['macros']} SRAMs on clk_core")

    rows = [canvas.data[row * canvas.width * 3:(row + 1) * canvas.width * 3] for row in range(canvas.height)]
    write_png(arguments.png, canvas.width, canvas.height, rows)
    size = os.path.getsize(arguments.png) // 1024
    if size > arguments.max_kb:
        os.remove(arguments.png)
        sys.exit(f"{arguments.png}: {size} KB, over {arguments.max_kb} KB (draw it narrower with --width)")
    print(f"{arguments.png}: {canvas.width}x{canvas.height}, {size} KB")


if __name__ == "__main__":
    main()
