#!/usr/bin/env python3
"""Check that the held-nets ECO route changed only the nets it was meant to route.

flow/eco_route.tcl routes the nets that flow/eco_edit.tcl changed and holds every other
wire. This compares the NETS section of the edited design (5_6_eco_edit.def, before the
route) with that of the final design (6_final.def): every net must be in both, each net
outside the routed set must have the same connections and the same wiring, word for word,
and each routed net must have wiring. The routed set is the route stage's own list,
5_7_eco_routed.txt (the changed nets and the held nets it released); ROUTE.log is the
route stage's log, which must show that the route finished (FLW-0469). Supply nets are
left out.

    eco_held_check.py EDIT.def FINAL.def ROUTED.txt ROUTE.log

Exit 0 when all holds, 1 on any difference, 2 when an input cannot be read.
"""
import re
import sys


def nets_section(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail(f"{path}: no NETS section")
    count = int(match.group(1))
    nets = {}
    for entry in match.group(2).split(";\n"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"{path}: unread NETS entry: {' '.join(words)[:120]}")
        nets[words[1]] = " ".join(words[2:])
    if len(nets) != count:
        fail(f"{path}: NETS lists {count}, {len(nets)} read")
    supplies = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not supplies:
        fail(f"{path}: no SPECIALNETS section")
    special = set(re.findall(r"^\s*- (\S+)", supplies.group(1), re.M))
    return nets, special


def fail(message):
    print(f"eco_held_check: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) != 5:
        fail("usage: eco_held_check.py EDIT.def FINAL.def ROUTED.txt ROUTE.log")
    edit_def, final_def, routed_file, log_file = sys.argv[1:]
    try:
        routed = {line.strip() for line in open(routed_file) if line.strip()}
        log = open(log_file).read()
    except OSError as error:
        fail(str(error))
    if "FLW-0469" not in log:
        fail(f"{log_file}: the route did not finish (no FLW-0469)")
    before, special = nets_section(edit_def)
    after, _ = nets_section(final_def)
    # Supply nets are also in NETS where some pins join them as ordinary connections;
    # the route stage connects the fillers to them, so they are not compared.
    for name in special:
        before.pop(name, None)
        after.pop(name, None)
    problems = []
    if set(before) != set(after):
        problems.append(f"nets only before: {sorted(set(before) - set(after))[:5]}, "
                        f"only after: {sorted(set(after) - set(before))[:5]}")
    same = 0
    for name, entry in before.items():
        if name not in after:
            continue
        if name in routed:
            if "+ ROUTED" not in after[name] and after[name].count("(") > 1:
                problems.append(f"routed net {name} has no wiring")
            continue
        if entry != after[name]:
            problems.append(f"held net {name} changed")
        else:
            same += 1
    missing = sorted(name for name in routed if name not in before)
    if missing:
        problems.append(f"routed nets not in the design: {missing[:5]}")
    print(f"eco_held_check: {same} held nets unchanged, {len(routed)} routed")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"eco_held_check: FAIL, {len(problems)} differences")
        sys.exit(1)
    print("eco_held_check: PASS")


if __name__ == "__main__":
    main()
