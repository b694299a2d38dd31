#!/usr/bin/env python3
"""Late and early Liberty models of a corner, from write_timing_model's model and the measured port arcs."""
import argparse
import bisect
import csv
import gzip
import pathlib
import re
import sys

GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CONSTRAINTS = {"setup": "setup_rising", "hold": "hold_rising"}


def kit_library(platform, cell, corner):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        sys.exit(f"{cell} is not a cell of the kit")
    flavor = FLAVORS[match.group(1)]
    for group in GROUPS:
        for path in sorted((platform / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{flavor}_{corner.upper()}_nldm_*.lib*")):
            yield path


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    # text[start] is the opening brace of a group
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    sys.exit("unbalanced braces in a Liberty file")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def driver_tables(platform, cell, corner, cache):
    # cell_rise, cell_fall, rise_transition and fall_transition of the cell's single arc
    if cell in cache:
        return cache[cell]
    for path in kit_library(platform, cell, corner):
        text = read_text(path)
        found = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
        if not found:
            continue
        body = group_body(text, found.end() - 1)
        arcs = list(re.finditer(r"\btiming\s*\(\s*\)\s*\{", body))
        if len(arcs) != 1:
            sys.exit(f"{cell} has {len(arcs)} timing arcs, and a port driver must have one")
        timing = group_body(body, arcs[0].end() - 1)
        if "positive_unate" not in timing:
            sys.exit(f"the arc of {cell} is not positive unate")
        tables = {}
        for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            table = re.search(name + r"\s*\([^)]*\)\s*\{", timing)
            content = group_body(timing, table.end() - 1)
            slews = numbers(re.search(r"index_1\s*\(([^)]*)\)", content).group(1))
            loads = numbers(re.search(r"index_2\s*\(([^)]*)\)", content).group(1))
            values = numbers(re.search(r"values\s*\((.*?)\)\s*;", content, re.S).group(1))
            if len(values) != len(slews) * len(loads):
                sys.exit(f"{cell} {name}: {len(values)} values for a {len(slews)} x {len(loads)} table")
            tables[name] = (slews, loads, [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))])
        cache[cell] = tables
        return tables
    sys.exit(f"no Liberty file of the kit holds {cell}")


def segment(axis, value):
    # The two points to interpolate between, or to extrapolate from at either end.
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, slew, load):
    slews, loads, values = table
    row, row_weight = segment(slews, slew)
    column, column_weight = segment(loads, load)
    low = values[row][column] + column_weight * (values[row][column + 1] - values[row][column])
    high = values[row + 1][column] + column_weight * (values[row + 1][column + 1] - values[row + 1][column])
    return low + row_weight * (high - low)


def read_arcs(path):
    arcs = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            arcs.setdefault(row["port"], []).append(row)
    return arcs


def read_loads(sdc):
    loads = {}
    pattern = re.compile(r"^set_load\s+(?:-pin_load\s+)?(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]")
    for line in sdc.read_text().splitlines():
        match = pattern.match(line)
        if match:
            for port in (match.group(2) or match.group(3)).split():
                loads[port] = float(match.group(1))
    return loads


def read_drivers(sdc):
    # lib cell and input transitions of set_driving_cell, by port
    drivers = {}
    pattern = re.compile(r"^set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+\{?(\w+)\}?\s+-input_transition_rise\s+(\S+)"
                         r"\s+-input_transition_fall\s+(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]")
    for line in sdc.read_text().splitlines():
        match = pattern.match(line)
        if match:
            cell, _, rise, fall, braced, bare = match.groups()
            for port in (braced or bare).split():
                drivers[port] = (cell, {"rise": float(rise), "fall": float(fall)})
    return drivers


def driver_delay(port, edge, drivers, caps, platform, corner, cache):
    # The delay that the constraints' driving cell adds into the model's pin, which the
    # integrating level puts in front of every arc. The block's own figures contain it with
    # the real net. OpenSTA counts a driving cell's delay at the load less that at no load.
    if port not in drivers:
        sys.exit(f"the constraints give {port} no driving cell")
    cell, slews = drivers[port]
    table = driver_tables(platform, cell, corner, cache)[f"cell_{edge}"]
    return lookup(table, slews[edge], caps[port]) - lookup(table, slews[edge], 0.0)


def format_values(values):
    return ", ".join(f"{value:.4f}" for value in values)


def constraint_groups(rows, clock_delay, data_delay, indent):
    # Setup and hold count from the data and the clock at the pins, not at the drivers.
    lines = []
    for check in ("setup", "hold"):
        sign = 1 if check == "setup" else -1
        edges = {row["edge"]: float(row["value_ps"]) + sign * (clock_delay - data_delay[row["edge"]])
                 for row in rows if row["check"] == check}
        if not edges:
            continue
        lines += [f"{indent}timing() {{", f'{indent}  related_pin : "clk_core";', f"{indent}  timing_type : {CONSTRAINTS[check]};"]
        for edge in ("rise", "fall"):
            if edge in edges:
                lines += [f"{indent}  {edge}_constraint(scalar) {{", f'{indent}    values("{edges[edge]:.4f}");', f"{indent}  }}"]
        lines.append(f"{indent}}}")
    return lines


def delay_group(rows, side, load_axis, own_cap, sdc_load, tables, clock_delay, indent):
    # The block's delay at its own load, counted from the clock at the pin and moved along the
    # load axis by the port driver's table, so that the value at the constraints' load is the
    # measured one.
    check = "delay_max" if side == "max" else "delay_min"
    slew = float(rows[0][f"slew_{side}_ps"])
    lines = [f"{indent}timing() {{", f'{indent}  related_pin : "clk_core";', f"{indent}  timing_type : rising_edge;"]
    block_load = own_cap + sdc_load
    for edge in ("rise", "fall"):
        value = [float(row["value_ps"]) for row in rows if row["check"] == check and row["edge"] == edge]
        if not value:
            continue
        delay, transition = tables[f"cell_{edge}"], tables[f"{edge}_transition"]
        anchor = lookup(delay, slew, block_load)
        delays = [value[0] - clock_delay + lookup(delay, slew, load) - anchor for load in load_axis]
        slews = [lookup(transition, slew, load) for load in load_axis]
        for name, series in ((f"cell_{edge}", delays), (f"{edge}_transition", slews)):
            lines += [f"{indent}  {name}(load_template) {{", f'{indent}    index_1("{format_values(load_axis)}");',
                      f'{indent}    values("{format_values(series)}");', f"{indent}  }}"]
    lines.append(f"{indent}}}")
    return lines


def build(tool_text, arcs, loads, drivers, platform, corner, side, name, header):
    text = tool_text.replace("library (merger_" + corner + ")", f"library ({name})", 1)
    if f"library ({name})" not in text:
        sys.exit("the tool's model names another library")
    template = ("  lu_table_template(load_template) {\n    variable_1 : total_output_net_capacitance;\n"
                "    index_1(\"1.44, 2.88, 5.76, 11.52, 23.04, 46.08, 92.16\");\n  }\n")
    text, count = re.subn(r"\n(  cell \()", "\n" + template + r"\1", text, count=1)
    if not count:
        sys.exit("the tool's model has no cell group")
    cache = {}
    caps = {match.group(1): float(match.group(2)) for match in
            re.finditer(r"pin\(\"([^\"]+)\"\)\s*\{\s*direction\s*:\s*\w+;\s*(?:clock\s*:\s*true;\s*)?capacitance\s*:\s*([\d.]+)", text)}
    clock_delay = driver_delay("clk_core", "rise", drivers, caps, platform, corner, cache)
    output = []
    done = set()
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(\s*)pin\(\"([^\"]+)\"\)\s*\{\s*$", line)
        if not match or match.group(2) not in arcs:
            output.append(line)
            index += 1
            continue
        indent, port = match.groups()
        rows = arcs[port]
        body = []
        depth = 1
        index += 1
        while depth:
            depth += lines[index].count("{") - lines[index].count("}")
            body.append(lines[index])
            index += 1
        closing = body.pop()
        # the tool's arcs of this port give way to the measured ones
        kept = []
        skip = 0
        for entry in body:
            if skip or re.match(r"^\s*timing\(\)\s*\{", entry):
                skip += entry.count("{") - entry.count("}")
                continue
            kept.append(entry)
        own_cap = float(re.search(r"capacitance\s*:\s*([\d.]+)", "\n".join(kept)).group(1))
        output += [line] + kept
        inner = indent + "  "
        if any(row["check"] in CONSTRAINTS for row in rows):
            data_delay = {edge: driver_delay(port, edge, drivers, caps, platform, corner, cache) for edge in ("rise", "fall")}
            output += constraint_groups(rows, clock_delay, data_delay, inner)
        if any(row["check"].startswith("delay") for row in rows):
            if port not in loads:
                sys.exit(f"the constraints give {port} no load")
            tables = driver_tables(platform, rows[0]["driver"], corner, cache)
            load_axis = sorted({1.44, 2.88, 5.76, 11.52, 23.04, 46.08, 92.16, round(own_cap + loads[port], 4)})
            output += delay_group(rows, side, load_axis, own_cap, loads[port], tables, clock_delay, inner)
        output.append(closing)
        done.add(port)
    missing = sorted(set(arcs) - done)
    if missing:
        sys.exit(f"the tool's model has no pin for {missing[:5]}")
    return "\n".join(header + output) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", type=pathlib.Path, required=True, help="model from write_timing_model")
    parser.add_argument("--arcs", type=pathlib.Path, required=True, help="port arcs measured on the block")
    parser.add_argument("--sdc", type=pathlib.Path, required=True, help="standalone SDC of the corner, for drivers and loads")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--platform", type=pathlib.Path, required=True)
    parser.add_argument("--header", required=True, help="comment lines, separated by newlines")
    parser.add_argument("--late", type=pathlib.Path, required=True)
    parser.add_argument("--early", type=pathlib.Path, required=True)
    args = parser.parse_args()

    tool_text = args.tool.read_text()
    arcs = read_arcs(args.arcs)
    loads = read_loads(args.sdc)
    drivers = read_drivers(args.sdc)
    for side, path, suffix, role in (("max", args.late, "", "late"), ("min", args.early, "_early", "early")):
        header = ["/*"] + [f" * {line}".rstrip() for line in args.header.replace("@ROLE@", role).split("\n")] + [" */"]
        path.write_text(build(tool_text, arcs, loads, drivers, args.platform, args.corner, side, f"merger_{args.corner}{suffix}", header))


if __name__ == "__main__":
    main()
