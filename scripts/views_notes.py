#!/usr/bin/env python3
"""Integration notes of a view set, from the records that scripts/handoff_views.tcl leaves in work/."""
import argparse
import csv
import pathlib
import re
import sys

CORNERS = ["ss", "tt", "ff"]
INTERFACES = {
    "feed_a": "Feed A inputs",
    "feed_b": "Feed B inputs",
    "feed_ready": "feed_a_ready, feed_b_ready",
    "export_ready": "export_ready",
    "export_data": "export_data, export_valid",
}
CHECKS = {
    "setup": "setup before the edge",
    "hold": "hold after the edge",
    "delay_max": "clock to output, max",
    "delay_min": "clock to output, min",
}


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=pathlib.Path)
    args = parser.parse_args()
    work = args.views / "work"

    origin = None
    for line in (args.views / "merger.lef").read_text().splitlines()[:5]:
        match = re.search(r"from (\S+) \(sha256 (\S+)\)", line)
        if match:
            origin = match.groups()
    if not origin:
        sys.exit("merger.lef names no database")

    figures = {}
    for corner in CORNERS:
        with open(work / f"merger_func_{corner}_clock_pin.csv", newline="") as handle:
            for row in csv.DictReader(handle):
                if row["scope"] == "worst" and row["interface"] in INTERFACES:
                    figures[(row["interface"], row["check"], corner)] = (row["value_ps"], row["clock"], row["port"])

    budget_rows = []
    for interface, label in INTERFACES.items():
        checks = ["setup", "hold"] if (interface, "setup", "ss") in figures else ["delay_max", "delay_min"]
        for check in checks:
            values = [figures.get((interface, check, corner)) for corner in CORNERS]
            if None in values:
                sys.exit(f"no figure for {interface} {check} at every corner")
            budget_rows.append([label, values[0][1], CHECKS[check]] + [f"{float(v[0]):.1f}" for v in values])

    arrival_rows = []
    for mode, corners in (("func", CORNERS), ("shift", ["ss", "ff"])):
        for corner in corners:
            with open(work / f"merger_{mode}_{corner}_arrivals.csv", newline="") as handle:
                for row in csv.DictReader(handle):
                    command = "input" if row["command"] == "set_input_delay" else "output"
                    arrival_rows.append([f"{mode} {corner.upper()}", row["clock"], f"{command} {row['side']}",
                                         f"{float(row['budget_ps']):.0f}", f"{float(row['arrival_ps']):.1f}",
                                         f"``{row['register_pin']}``"])

    text = [
        f".. Written by scripts/views_notes.py from the records of scripts/handoff_views.tcl on {origin[0]}",
        f".. (sha256 {origin[1]}).",
        "",
        "=============================",
        "Merger: notes to the views",
        "=============================",
        "",
        f"The views describe the final layout in ``{origin[0]}``. Every figure below comes from that",
        "database with its extracted parasitics. Timing through the SRAM macros rests on their",
        "typical-only models at every corner, so the Liberty models, the SDC arrivals and the",
        "figures in this file are estimates.",
        "",
        "Views",
        "=====",
        "",
    ]
    text += table(["File", "Contents"], [
        ["``merger.gds``", "layout, with the SRAM macros as the kit's abstracts"],
        ["``merger.v``", "netlist without supply pins or physical-only cells"],
        ["``merger_pg.v``", "netlist with supply pins and every cell"],
        ["``merger.lef``", "abstract: L outline, pins, M1 to M7 obstructions, M8 and M9 supply pins"],
        ["``merger_<corner>.lib``", "late timing model of mode func per corner (SS, TT, FF)"],
        ["``merger_<corner>_early.lib``", "early timing model of mode func per corner"],
        ["``merger_func_<corner>.sdc``, ``merger_shift_<corner>.sdc``", "standalone constraints per mode and corner"],
        ["``merger.spef``", "parasitics, the one RC corner of the kit's extraction rules"],
        ["``merger_pins.csv``", "every signal pin with its edge, order along the edge, layer and position"],
    ], [40, 60])

    text += [
        "Timing models",
        "=============",
        "",
        "Each corner has a late model (``merger_<corner>.lib``) and an early one",
        "(``merger_<corner>_early.lib``), to be read as the maximum and minimum library of the corner",
        "(in OpenSTA ``read_liberty -max`` and ``read_liberty -min``). Every clocked data port has arcs",
        "on the rising edge of ``clk_core``: setup and hold for inputs, clock-to-output for outputs.",
        "They are measured on the block with the constraints' drivers and loads and count from the",
        "clk_core arrival at the pin. The two models differ only in the clock-to-output tables, which",
        "hold the latest and the earliest delay. The arcs include the block's 5% derates but not its",
        "clock uncertainty.",
        "",
        "The feed ports are timed on clk_half and the export ports on clk_qtr, which the block",
        "divides from clk_core. Their arcs count from the clk_core edge that coincides with a rising",
        "edge of the port's clock, which ``half_phase`` and ``qtr_phase`` mark. A chip that times",
        "them against its own clk_half and clk_qtr must therefore move the clk_core edge of each arc",
        "by multicycle paths through the block's pins:",
        "",
    ]
    text += table(["Ports", "Setup", "Hold"], [
        ["feed inputs (data, valid, last)", "``-setup 2 -end``", "``-hold 1 -end``"],
        ["``feed_a_ready``, ``feed_b_ready``", "``-setup 2 -start``", "``-hold 1 -start``"],
        ["``export_ready``", "``-setup 4 -end``", "``-hold 3 -end``"],
        ["``export_data``, ``export_valid``", "``-setup 4 -start``", "``-hold 3 -start``"],
    ], [40, 30, 30])
    text += [
        "For example, ``set_multicycle_path 4 -setup -start -through [get_pins u_merger/export_valid]``",
        "makes the host capture ``export_valid`` four clk_core periods after the block launched it,",
        "and the same with ``3 -hold -start`` keeps its hold check at the launch edge.",
        "The table below gives the worst port of each group at the clk_core pin, with the",
        "SDC's BUFx4_ASAP7_75t_R driver on the clock and the inputs. A negative setup means the data",
        "may arrive after the edge.",
        "",
    ]
    text += table(["Ports", "Clock", "Figure at the clk_core pin", "SS (ps)", "TT (ps)", "FF (ps)"],
                  budget_rows, [26, 10, 28, 12, 12, 12])
    text += [
        "``scripts/check_views.py`` times both models together in a wrapper against the block at",
        "sample ports of every interface and lists the differences in",
        "``work/check/check_liberty_<corner>_figures.txt``.",
        "",
    ]

    text += [
        "Constraints",
        "===========",
        "",
        "The SDC files source nothing. Each port delay is the budget of the project's constraints",
        "plus the clock arrival at the port register that sign-off timed it against, and it counts",
        "from the ideal clock edge at the clock pin. Read with ``merger.v`` and ``merger.spef`` in",
        "OpenSTA, they give the signed-off slack at every port. OpenSTA also removes the",
        "common-path pessimism on the port paths, and a timer that does not will see them worse",
        "by that amount.",
        "",
    ]
    text += table(["Mode, corner", "Clock", "Delay", "Budget (ps)", "Arrival (ps)", "Register"],
                  arrival_rows, [12, 10, 12, 10, 10, 46])

    text += [
        "Parasitics",
        "==========",
        "",
        "The kit's extraction rules (``rcx_patterns.rules``) hold one process model. OpenRCX",
        "skips extraction when asked for a second (RCX-0222), so no minimum or maximum RC SPEF",
        "can be written, and the one SPEF serves every corner.",
        "",
        "Abstract",
        "========",
        "",
        "The kit's technology LEF has no OVERLAP layer, so the LEF gives the bounding box as SIZE",
        "and shows the L through its M1 to M7 obstructions, which leave the notch free. The GDS",
        "holds the L on the die area layer (235/0).",
        "",
    ]
    (args.views / "merger_notes.rst").write_text("\n".join(text))


if __name__ == "__main__":
    main()
