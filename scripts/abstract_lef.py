#!/usr/bin/env python3
"""Abstract LEF of the L-shaped block from write_abstract_lef and the database's outline and supply mesh."""
import argparse
import pathlib
import sys

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]


def read_facts(path):
    dbu = None
    outline = []
    supply = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "dbu":
            dbu = int(words[1])
        elif words[0] == "outline":
            values = [int(v) for v in words[1:]]
            outline = list(zip(values[0::2], values[1::2]))
            if outline and outline[0] == outline[-1]:
                outline.pop()
        elif words[0] == "supply":
            net, layer = words[1], words[2]
            supply.setdefault(net, {}).setdefault(layer, []).append(tuple(int(v) for v in words[3:7]))
    if not dbu or len(outline) < 4 or not supply:
        sys.exit(f"{path}: outline, database units or supply shapes missing")
    return dbu, outline, supply


def slabs(outline):
    # Rectangles that tile a rectilinear outline, one horizontal slab between each pair of
    # vertex heights, cut where the vertical edges cross it.
    verticals = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1:
            verticals.append((x0, min(y0, y1), max(y0, y1)))
    heights = sorted({y for _, y in outline})
    rectangles = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in verticals if bottom < middle < top)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rectangles.append((left, low, right, high))
    return rectangles


def macro_parts(lines):
    # The lines before the first pin, each pin as a block of lines, and the lines after OBS.
    head, pins, tail = [], [], []
    block = None
    state = "head"
    for line in lines:
        stripped = line.strip()
        if state in ("head", "pins") and stripped.startswith("PIN "):
            state = "pins"
            block = [line]
            pins.append(block)
        elif state == "pins" and block is not None:
            block.append(line)
            if stripped.startswith("END ") and stripped.split()[1] == block[0].split()[1]:
                block = None
        elif state in ("head", "pins") and stripped == "OBS":
            state = "obs"
        elif state == "obs":
            if stripped == "END":
                state = "tail"
        elif state == "head":
            head.append(line)
        else:
            tail.append(line)
    if state != "tail" or not pins:
        sys.exit("write_abstract_lef output: no pins or no complete OBS section")
    return head, pins, tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="write_abstract_lef output")
    parser.add_argument("--facts", required=True, help="outline and supply shapes from the database")
    parser.add_argument("--origin", required=True, help="header line naming the database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dbu, outline, supply = read_facts(args.facts)
    places = len(str(dbu)) - 1

    def um(value):
        return f"{value / dbu:.{places}f}".rstrip("0").rstrip(".")

    def rect(box):
        return "RECT  " + " ".join(um(v) for v in box) + " ;"

    head, pins, tail = macro_parts(pathlib.Path(args.lef).read_text().splitlines())

    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    vertices = " ".join(f"({um(x)} {um(y)})" for x, y in outline)
    header = [
        "# merger: abstract of the final layout",
        f"# {args.origin},",
        "# through write_abstract_lef and scripts/abstract_lef.py.",
        f"# The outline is the polygon {vertices} um.",
        "# The kit's technology LEF has no OVERLAP layer, so SIZE gives the bounding box, and the",
        "# notch is the part of it that the M1 to M7 obstructions leave free. The supply pins are",
        "# the M8 and M9 mesh.",
    ]

    output = header + head
    written = set()
    for block in pins:
        name = block[0].split()[1]
        uses = [line.split()[1] for line in block if line.strip().startswith("USE ")]
        if uses and uses[0] in ("POWER", "GROUND"):
            if name not in supply:
                sys.exit(f"supply pin {name} has no M8 or M9 shape in the database")
            output += [line for line in block if line.strip().split()[0] in ("PIN", "DIRECTION", "USE")]
            output.append("    PORT")
            for layer in SUPPLY_LAYERS:
                shapes = sorted(supply[name].get(layer, []))
                if not shapes:
                    sys.exit(f"supply pin {name} has no {layer} shape in the database")
                output.append(f"      LAYER {layer} ;")
                output += [f"        {rect(box)}" for box in shapes]
            output.append("    END")
            output.append(f"  END {name}")
            written.add(name)
        else:
            output += block
    missing = set(supply) - written
    if missing:
        sys.exit(f"supply nets without a pin in the tool's LEF: {sorted(missing)}")

    output.append("  OBS")
    for layer in ROUTING_LAYERS:
        output.append(f"    LAYER {layer} ;")
        output += [f"      {rect(box)}" for box in slabs(outline)]
    output.append("  END")
    output += tail
    if min(xs) != 0 or min(ys) != 0:
        sys.exit("outline does not start at the origin")
    pathlib.Path(args.out).write_text("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
