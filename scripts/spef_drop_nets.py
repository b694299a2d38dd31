#!/usr/bin/env python3
"""Copy a SPEF without the parasitics of the nets named in a list.

The ECO's hold session (flow/eco_hold.tcl) times the nets that the edit session changed by
placement estimate and every other net by the routed parasitics of 5_4_eco.spef, which
still describe the changed nets as they were before their pins changed.

    spef_drop_nets.py IN.spef NETS.txt OUT.spef

NETS.txt holds one net name a line, as the database names it; backslash escapes are
ignored in the comparison. A listed net that the SPEF lacks is a net that the edits made,
and is counted. Exit 0 with the counts; 1 when the SPEF cannot be read (no name map, a
D_NET line without its fields or with an *id outside the name map, a dropped D_NET
without *END).
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"spef_drop_nets: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef")
    source, listing, target = sys.argv[1:]
    try:
        wanted = {plain(line.strip()) for line in open(listing) if line.strip()}
        lines = open(source)
    except OSError as error:
        fail(str(error))
    ids = {}
    names = {}
    dropped = set()
    in_map = False
    seen_map = False
    skipping = False
    found = set()
    with open(target, "w") as out:
        for line in lines:
            if line.startswith("*NAME_MAP"):
                in_map = seen_map = True
                out.write(line)
                continue
            if in_map:
                match = re.match(r"^\*(\d+)\s+(\S+)\s*$", line)
                if match:
                    names[match.group(1)] = plain(match.group(2))
                    out.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3:
                    fail(f"unread line: {line.strip()}")
                key = words[1]
                if key.startswith("*"):
                    if key[1:] not in names:
                        fail(f"D_NET {key} is not in the name map")
                    name = names[key[1:]]
                else:
                    name = plain(key)
                if name in wanted:
                    skipping = True
                    found.add(name)
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    if not seen_map:
        fail(f"{source}: no *NAME_MAP")
    if skipping:
        fail(f"{source}: the last dropped D_NET has no *END")
    print(f"spef_drop_nets: {len(found)} of {len(wanted)} listed nets dropped, "
          f"{len(wanted) - len(found)} not in {source}")


if __name__ == "__main__":
    main()
