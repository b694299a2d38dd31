#!/usr/bin/env python3
"""Read-back of the hand-off views: each view is read by a tool, and a missing, empty or unreadable one fails."""
import argparse
import concurrent.futures
import csv
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
THREADS = "4"

FUNC_CORNERS = ["ss", "tt", "ff"]
SHIFT_CORNERS = ["ss", "ff"]
ROUTING_LAYERS = {f"M{i}" for i in range(1, 8)}

# Port slacks as OpenSTA keeps them at a pin carry no common-path pessimism removal, so the
# plain delays of the standalone SDC must give the signed-off port slacks to rounding.
SLACK_TOLERANCE_PS = 0.5

# Timed in a wrapper, the Liberty models may show a sample port at most this much better than
# the block does. The wrapper lumps each pin's net into the model's pin capacitance.
OPTIMISM_LIMIT_PS = 5.0


def views_of(views):
    files = {
        "gds": "merger.gds",
        "lef": "merger.lef",
        "netlist": "merger.v",
        "netlist_pg": "merger_pg.v",
        "spef": "merger.spef",
        "pins": "merger_pins.csv",
        "notes": "merger_notes.rst",
    }
    for corner in FUNC_CORNERS:
        files[f"liberty_{corner}"] = f"merger_{corner}.lib"
        files[f"liberty_early_{corner}"] = f"merger_{corner}_early.lib"
        files[f"sdc_func_{corner}"] = f"merger_func_{corner}.sdc"
    for corner in SHIFT_CORNERS:
        files[f"sdc_shift_{corner}"] = f"merger_shift_{corner}.sdc"
    return {name: views / file for name, file in files.items()}


def outline():
    frozen = json.loads((ROOT / "flow/outline_frozen.json").read_text())
    return frozen["die_w"], frozen["die_h"], frozen["notch_w"], frozen["notch_h"]


def run(command, log, env=None):
    # A tool that crashes, times out or never reaches its last line has not read the view.
    merged = dict(os.environ, **(env or {}))
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=merged, timeout=1800)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out after 1800 s\n", -1
    log.write_text(output)
    errors = [line for line in output.splitlines() if re.match(r"\s*(\[ERROR|Error|ERROR)", line)]
    if code != 0:
        errors.append(f"{command[0]} exited with {code}")
    return output, errors


def lines_of(output, key):
    return [line.split()[1:] for line in output.splitlines() if line.startswith(key + " ")]


def on_outline(box):
    # A pin must touch the L's boundary: the west or south edge, or an inner edge of the notch.
    width, height, notch_w, notch_h = outline()
    x0, y0, x1, y1 = box
    inner_x, inner_y = width - notch_w, height - notch_h
    near = 1e-6
    return (
        abs(x0) < near
        or abs(y0) < near
        or (abs(y1 - inner_y) < near and x0 >= inner_x - near)
        or (abs(x1 - inner_x) < near and y0 >= inner_y - near)
        or (abs(x1 - width) < near and y1 <= inner_y + near)
        or (abs(y1 - height) < near and x1 <= inner_x + near)
    )


def in_notch(box):
    width, height, notch_w, notch_h = outline()
    x0, y0, x1, y1 = box
    return x1 > width - notch_w and y1 > height - notch_h


def pin_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    table = {}
    for row in rows:
        box = tuple(float(row[key]) for key in ("x_min_um", "y_min_um", "x_max_um", "y_max_um"))
        table[row["pin"]] = (row["edge"], int(row["order"]), row["layer"], box)
    return table


def check_pins(files, work):
    problems = []
    table = pin_table(files["pins"])
    if not table:
        return ["the pin table is empty"], ""
    edges = {}
    for name, (edge, order, layer, box) in table.items():
        edges.setdefault(edge, []).append(order)
        if not on_outline(box):
            problems.append(f"{name} is not on the outline")
        if layer not in ROUTING_LAYERS:
            problems.append(f"{name} is on {layer}")
    for edge, orders in edges.items():
        if sorted(orders) != list(range(1, len(orders) + 1)):
            problems.append(f"the order along {edge} is not 1 to {len(orders)}")
    ports = netlist_ports(files["netlist"])
    if set(ports) != set(table):
        problems.append(f"pins and netlist ports differ: {sorted(set(ports) ^ set(table))[:5]}")
    summary = ", ".join(f"{edge} {len(orders)}" for edge, orders in sorted(edges.items()))
    return problems, f"{len(table)} pins ({summary})"


def netlist_ports(path):
    # Port bits from the module header of a write_verilog netlist.
    ports = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                _, high, low, name = match.groups()
                if high is None:
                    ports.append(name)
                else:
                    step = 1 if int(high) >= int(low) else -1
                    ports += [f"{name}[{i}]" for i in range(int(low), int(high) + step, step)]
            elif re.match(r"\s*(wire|[A-Za-z]\w*_ASAP7|fakeram)", line):
                break
    return ports


def check_lef(files, work):
    output, problems = run(["openroad", "-exit", "-no_splash", "-threads", THREADS, str(ROOT / "scripts/check_views.tcl")],
                           work / "check_lef.log", {"CHECK_PART": "lef", "CHECK_VIEWS": str(files["lef"].parent)})
    if "read-back lef done" not in output:
        return problems + ["OpenROAD did not finish reading the LEF"], ""
    width, height, notch_w, notch_h = outline()
    size = lines_of(output, "size")
    if not size or size[0][0] != "BLOCK" or abs(float(size[0][1]) - width) > 1e-6 or abs(float(size[0][2]) - height) > 1e-6:
        problems.append(f"macro size or class is {size}, not BLOCK {width} x {height}")
    signals = {}
    supplies = {}
    for name, kind, _, layer, *box in lines_of(output, "pin"):
        box = tuple(float(v) for v in box)
        if kind in ("POWER", "GROUND"):
            supplies.setdefault(name, set()).add(layer)
        else:
            signals[name] = (layer, box)
    for name in ("VDD", "VSS"):
        if supplies.get(name) != {"M8", "M9"}:
            problems.append(f"supply pin {name} is on {sorted(supplies.get(name, []))}, not M8 and M9")
    table = pin_table(files["pins"]) if files["pins"].exists() else {}
    if set(table) != set(signals):
        problems.append(f"LEF pins and the pin table differ: {sorted(set(table) ^ set(signals))[:5]}")
    for name, (layer, box) in signals.items():
        if name in table and (table[name][2] != layer or max(abs(a - b) for a, b in zip(table[name][3], box)) > 1e-3):
            problems.append(f"{name} is {layer} {box} in the LEF and {table[name][2]} {table[name][3]} in the pin table")
    areas = {}
    for layer, *box in lines_of(output, "obstruction"):
        box = tuple(float(v) for v in box)
        if in_notch(box):
            problems.append(f"obstruction on {layer} reaches into the notch: {box}")
        areas[layer] = areas.get(layer, 0.0) + (box[2] - box[0]) * (box[3] - box[1])
    if set(areas) != ROUTING_LAYERS:
        problems.append(f"obstructions are on {sorted(areas)}, not M1 to M7")
    l_area = width * height - notch_w * notch_h
    for layer, area in areas.items():
        if abs(area - l_area) > 1e-3:
            problems.append(f"obstructions on {layer} cover {area:.3f} um2, not the L's {l_area:.3f}")
    return problems, f"BLOCK {width} x {height}, {len(signals)} signal pins, VDD and VSS on M8 and M9, M1 to M7 obstructed over the L"


def liberty_reads(corner):
    names = []
    for flavor in ("RVT", "LVT", "SLVT"):
        for group, date in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                            ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")):
            names.append(PLATFORM / f"lib/NLDM/asap7sc7p5t_{group}_{flavor}_{corner.upper()}_nldm_{date}")
    names += [PLATFORM / f"lib/NLDM/{macro}.lib" for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeram_256x128")]
    return names


def check_netlist(files, work):
    script = "".join(f"read_liberty -lib {name}; " for name in liberty_reads("ss"))
    script += f"read_verilog {files['netlist']}; hierarchy -check -top merger; stat"
    output, problems = run(["yosys", "-p", script], work / "check_netlist.log")
    cells = re.findall(r"^\s+(\d+)\s+cells$", output, re.M) or re.findall(r"Number of cells:\s+(\d+)", output)
    if not cells:
        problems.append("yosys gave no cell count")
        return problems, ""
    return problems, f"yosys: {cells[-1]} cells, {len(netlist_ports(files['netlist']))} port bits"


def check_netlist_pg(files, work):
    output, problems = run(["openroad", "-exit", "-no_splash", "-threads", THREADS, str(ROOT / "scripts/check_views.tcl")],
                           work / "check_netlist_pg.log", {"CHECK_PART": "netlist", "CHECK_VIEWS": str(files["lef"].parent)})
    if "read-back netlist done" not in output:
        return problems + ["OpenROAD did not finish linking the netlist"], ""
    instances = int(lines_of(output, "instances")[0][0])
    ports = int(lines_of(output, "ports")[0][0])
    supply = {name: int(count) for name, count in lines_of(output, "supply")}
    if ports != len(netlist_ports(files["netlist_pg"])):
        problems.append(f"{ports} ports linked, {len(netlist_ports(files['netlist_pg']))} declared")
    for name in ("VDD", "VSS"):
        if supply.get(name, 0) < instances:
            problems.append(f"{name} reaches {supply.get(name, 0)} cell pins for {instances} instances")
    return problems, f"OpenROAD: {instances} instances, VDD on {supply.get('VDD')} and VSS on {supply.get('VSS')} pins"


def model_error(check, block, model):
    # Positive where the model is pessimistic: it asks more setup or hold, or gives a later
    # latest or an earlier earliest clock-to-output.
    return block - model if check == "delay_min" else model - block


def direction(error):
    if abs(error) < 0.005:
        return "exact"
    return f"{abs(error):.2f} ps {'pessimistic' if error > 0 else 'optimistic'}"


def check_liberty(files, work, records, corner):
    late, early = files[f"liberty_{corner}"], files[f"liberty_early_{corner}"]
    problems = []
    for path in (late, early):
        output, more = run(["yosys", "-p", f"read_liberty -lib {path}"], work / f"check_liberty_{path.stem}_yosys.log")
        problems += more
        if "Imported" not in output and "merger" not in output:
            problems.append(f"yosys read no cell from {path.name}")

    # model against the block's own figures at the clk_core pin
    block = records / f"merger_func_{corner}_clock_pin.csv"
    if not block.exists():
        return problems + [f"{block.name} is missing, so the model cannot be compared"], ""
    with open(block, newline="") as handle:
        samples = [row for row in csv.DictReader(handle) if row["scope"] == "sample"]
    if not samples:
        return problems + [f"{block.name} has no sample ports"], ""
    directions = {row["port"]: ("input" if row["check"] in ("setup", "hold") else "output") for row in samples}
    wrapper = work / "merger_wrapper.v"
    write_wrapper(files["netlist"], wrapper)
    wrapper_sdc = work / f"merger_wrapper_{corner}.sdc"
    with open(files[f"sdc_func_{corner}"]) as sdc:
        wrapper_sdc.write_text("".join(line for line in sdc if line.startswith(("set_load", "set_driving_cell"))))
    output, more = run(["sta", "-no_splash", "-exit", "-threads", THREADS, str(ROOT / "scripts/check_views.tcl")],
                       work / f"check_liberty_{corner}_sta.log",
                       {"CHECK_PART": "model", "CHECK_VIEWS": str(late.parent), "CHECK_CORNER": corner,
                        "CHECK_LATE": str(late), "CHECK_EARLY": str(early),
                        "CHECK_WRAPPER": str(wrapper), "CHECK_WRAPPER_SDC": str(wrapper_sdc),
                        "CHECK_SAMPLES": " ".join(f"{{{port}}} {direction}" for port, direction in directions.items())})
    problems += more
    if "read-back model done" not in output:
        return problems + ["OpenSTA did not finish the model check"], ""
    model = {(port, check): value for port, check, value in lines_of(output, "figure")}
    report = []
    arcs = {}
    for row in samples:
        key = (row["port"], row["check"])
        value = model.get(key)
        if value is None:
            problems.append(f"no model figure for {key}")
        elif row["value_ps"] == "unconstrained":
            report.append(f"{row['port']} {row['check']}: unconstrained in the block, model {value}")
            if value != "none":
                problems.append(f"the model times {row['port']} {row['check']}, which the block leaves unconstrained")
        elif value == "none":
            report.append(f"{row['port']} {row['check']}: block {float(row['value_ps']):.1f} ps on {row['clock']}, no arc in the model")
            problems.append(f"the model has no {row['check']} arc for {row['port']}")
        else:
            error = model_error(row["check"], float(row["value_ps"]), float(value))
            report.append(f"{row['port']} {row['check']}: block {float(row['value_ps']):.1f} ps on {row['clock']}, "
                          f"model {float(value):.1f} ps, {direction(error)}")
            arcs.setdefault((row["interface"], row["check"]), []).append((error, row["port"]))
            if error < -OPTIMISM_LIMIT_PS:
                problems.append(f"{row['port']} {row['check']}: the model is {-error:.1f} ps optimistic "
                                f"(block {float(row['value_ps']):.1f}, model {float(value):.1f})")
    # per arc, the sample farthest from the block
    report += ["", f"{'interface':<14} {'check':<10} {'samples':>7}  {'largest difference':<22} port"]
    for (interface, check), errors in arcs.items():
        error, port = max(errors, key=lambda item: abs(item[0]))
        report.append(f"{interface:<14} {check:<10} {len(errors):>7}  {direction(error):<22} {port}")
    (work / f"check_liberty_{corner}_figures.txt").write_text("\n".join(report) + "\n")
    if not arcs:
        return problems + ["no sample port was compared"], ""
    optimism = min(error for errors in arcs.values() for error, _ in errors)
    pessimism = max(error for errors in arcs.values() for error, _ in errors)
    return problems, (f"yosys and OpenSTA read both views; {sum(len(errors) for errors in arcs.values())} sample arcs "
                      f"within {max(-optimism, 0):.2f} ps optimistic (limit {OPTIMISM_LIMIT_PS:.0f}) and "
                      f"{max(pessimism, 0):.2f} ps pessimistic (check_liberty_{corner}_figures.txt)")


def write_wrapper(netlist, wrapper):
    declarations = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                declarations.append(match.groups())
            elif re.match(r"\s*(wire|[A-Za-z]\w*_ASAP7|fakeram)", line):
                break
    names = [name for _, _, name in declarations]
    text = [f"module merger_wrapper ({', '.join(names)});"]
    text += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    text.append("  merger block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    text.append("endmodule")
    wrapper.write_text("\n".join(text) + "\n")


def check_timing(files, work, records, mode, corner):
    paths = records / f"merger_{mode}_{corner}_paths.csv"
    if not paths.exists():
        return [f"{paths.name} is missing, so the path slacks cannot be compared"], ""
    with open(paths, newline="") as handle:
        path_reference = {row["port"]: (row["slack_max_ps"], row["slack_min_ps"]) for row in csv.DictReader(handle)}
    output, problems = run(["sta", "-no_splash", "-exit", "-threads", THREADS, str(ROOT / "scripts/check_views.tcl")],
                           work / f"check_timing_{mode}_{corner}.log",
                           {"CHECK_PART": "timing", "CHECK_VIEWS": str(files["netlist"].parent),
                            "CHECK_MODE": mode, "CHECK_CORNER": corner,
                            "CHECK_PATH_PORTS": " ".join(f"{{{port}}}" for port in path_reference)})
    warnings = [line for line in output.splitlines() if line.startswith("[WARNING")]
    problems += [f"warning: {line}" for line in warnings[:5]]
    if "read-back timing done" not in output:
        return problems + ["OpenSTA did not finish reading the SDC and SPEF"], ""
    signed_off = records / f"merger_{mode}_{corner}_ports.csv"
    if not signed_off.exists():
        return problems + [f"{signed_off.name} is missing, so the port slacks cannot be compared"], ""
    with open(signed_off, newline="") as handle:
        reference = {row["port"]: (row["slack_max_ps"], row["slack_min_ps"]) for row in csv.DictReader(handle)}
    read = {words[0]: (words[1], words[2]) for words in lines_of(output, "port")}
    # A port held by set_case_analysis has no timed path. OpenROAD then gives it no slack and
    # OpenSTA a meaningless one, so such ports are left out.
    held = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]*)\}\]",
                          files[f"sdc_{mode}_{corner}"].read_text(), re.M))
    worst = {"max": (0.0, ""), "min": (0.0, "")}
    for port, slacks in reference.items():
        if port in held:
            continue
        if port not in read:
            problems.append(f"{port} is missing from the read-back")
            continue
        for side, before, after in zip(("max", "min"), slacks, read[port]):
            if (before == "INF") != (after == "INF"):
                problems.append(f"{port} {side}: constrained in one SDC only ({before} signed off, {after} read back)")
            elif before != "INF":
                difference = float(after) - float(before)
                if abs(difference) > abs(worst[side][0]):
                    worst[side] = (difference, port)
                if abs(difference) > SLACK_TOLERANCE_PS:
                    problems.append(f"{port} {side}: slack {after} ps read back, {before} ps signed off")
    # Path slacks may only lose the common-path pessimism removal that sign-off credited.
    read_paths = {words[0]: (words[1], words[2]) for words in lines_of(output, "path")}
    lost = 0.0
    for port, slacks in path_reference.items():
        for side, before, after in zip(("max", "min"), slacks, read_paths.get(port, ("missing", "missing"))):
            if after == "missing" or (before == "INF") != (after == "INF"):
                problems.append(f"path through {port} {side}: {after} read back, {before} signed off")
            elif before != "INF":
                difference = float(after) - float(before)
                lost = min(lost, difference)
                if difference > SLACK_TOLERANCE_PS:
                    problems.append(f"path through {port} {side} is {difference:+.1f} ps more optimistic than signed off")
    return problems[:20], (f"{len(reference) - len(held)} port slacks as signed off within "
                           f"{worst['max'][0]:+.1f} ps max ({worst['max'][1]}) and {worst['min'][0]:+.1f} ps min ({worst['min'][1]}), "
                           f"{len(held)} held by case analysis; path slacks of {len(path_reference)} ports "
                           f"up to {-lost:.1f} ps more pessimistic")


def check_gds(files, work):
    try:
        import klayout.db as db
    except ImportError:
        return ["the klayout Python module is missing, so the GDS cannot be read"], ""
    layout = db.Layout()
    try:
        layout.read(str(files["gds"]))
    except RuntimeError as error:
        return [f"KLayout cannot read the GDS: {error}"], ""
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["merger"]:
        return [f"top cells are {tops}, not merger"], ""
    top = layout.top_cell()
    width, height, notch_w, notch_h = outline()
    box = top.dbbox()
    problems = []
    if box.left < -1e-6 or box.bottom < -1e-6 or box.right > width + 1e-6 or box.top > height + 1e-6:
        problems.append(f"layout extends to {box}, beyond the die {width} x {height}")
    # Shapes whose box touches the notch, each tested for a real overlap with it. The die area
    # (235/0 in the kit's layer map) is the L, which borders the notch.
    notch = db.DBox(width - notch_w, height - notch_h, width, height)
    notch_region = db.Region(notch.to_itype(layout.dbu))
    inside = []
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec_touching(index, notch)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                hit = notch.contains(shape.dtext.transformed(shapes.dtrans()).position())
            else:
                polygon = shape.polygon.transformed(shapes.trans())
                hit = not (db.Region(polygon) & notch_region).is_empty()
            if hit:
                inside.append(f"{layout.get_info(index)} in {shapes.cell().name}")
            shapes.next()
        if len(inside) > 10:
            break
    if inside:
        problems.append(f"shapes lie in the notch: {inside[:5]}")
    die_layer = layout.find_layer(235, 0)
    die_area = 0.0
    if die_layer is not None:
        die_area = db.Region(top.begin_shapes_rec(die_layer)).area() * layout.dbu ** 2
    if abs(die_area - (width * height - notch_w * notch_h)) > 1e-3:
        problems.append(f"the die area layer 235/0 covers {die_area:.3f} um2, not the L")
    return problems, f"KLayout: top cell merger, {len(layout.layer_indexes())} layers, {layout.cells()} cells, die area the L, notch empty"


def check_headers(files):
    problems = []
    for name, path in files.items():
        if name in ("gds", "pins") or not path.exists():
            continue
        with open(path, errors="replace") as handle:
            head = "".join(handle.readline() for _ in range(12))
        if "Written by scripts/" not in head and "Copied by scripts/" not in head:
            problems.append(f"{path.name} does not say which script wrote it")
        if name.startswith(("liberty", "sdc", "notes")) and "estimate" not in head + path.read_text()[:20000]:
            problems.append(f"{path.name} does not mark the SRAM timing as an estimate")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("--only", action="append", default=[], help="checks to run, by name prefix")
    parser.add_argument("--work", type=pathlib.Path, help="folder for the logs (default: work/check of the views)")
    args = parser.parse_args()
    files = views_of(args.views)
    records = args.views / "work"
    work = args.work or records / "check"
    work.mkdir(parents=True, exist_ok=True)

    checks = {
        "lef": lambda: check_lef(files, work),
        "pins": lambda: check_pins(files, work),
        "netlist": lambda: check_netlist(files, work),
        "netlist_pg": lambda: check_netlist_pg(files, work),
        "gds": lambda: check_gds(files, work),
    }
    for corner in FUNC_CORNERS:
        checks[f"liberty_{corner}"] = lambda corner=corner: check_liberty(files, work, records, corner)
        checks[f"timing_func_{corner}"] = lambda corner=corner: check_timing(files, work, records, "func", corner)
    for corner in SHIFT_CORNERS:
        checks[f"timing_shift_{corner}"] = lambda corner=corner: check_timing(files, work, records, "shift", corner)
    selected = lambda name: not args.only or any(name.startswith(key) for key in args.only)
    checks = {name: check for name, check in checks.items() if selected(name)}

    results = {}
    if selected("files"):
        missing = [path.name for path in files.values() if not path.exists() or path.stat().st_size == 0]
        results["files"] = ([f"{name} is missing or empty" for name in missing], f"{len(files)} views present")
    if selected("headers"):
        results["headers"] = (check_headers(files), "every header names its script, timing views mark estimates")
    if not checks and not results:
        print(f"no check matches {args.only}")
        return 1

    # Two tool sessions at a time: the timing sessions take several GB each.
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {pool.submit(check): name for name, check in checks.items()}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                results[name] = future.result()
            except Exception as error:
                results[name] = ([f"{type(error).__name__}: {error}"], "")

    failed = 0
    for name, (problems, summary) in results.items():
        if problems:
            failed += 1
            print(f"FAIL {name}: " + "; ".join(problems))
        else:
            print(f"PASS {name}: {summary}")
    print(f"views: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
