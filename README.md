# merger: sequence-gap merger for the telemetry probe

The merger takes one telemetry stream from two redundant 100GbE feeds, A and B, and gives the
host one copy in which every record appears once, in sequence order for its flow, or is counted
as lost. Records of 64 bytes arrive as two 256-bit beats per feed on clk_half; a flow-ID hash
picks one of eight flow banks, whose state and window macros decide per record whether it is
released, parked in the bank's 32-slot reorder ring or dropped as a duplicate. Direct, released
and configuration-reply records merge by timestamp onto a 512-bit export stream on clk_qtr.
The block is flat, in ASAP7, at clk_core = 1.0625 GHz with clk_half and clk_qtr divided on the
block, 21 SRAM macros, and modes `func` and `shift`.

![Routed layout, run r12 (r13 differs from it only in threshold implants)](runs/img/r12_route.png)

The specification is [doc/specification.rst](doc/specification.rst); ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and notes for chip integration in
[doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. The full `signoff run` on run r13 (build folder build/flow_r13,
flow of commit 2a24ebd, RTL of 0e1a9aa) gives SIGNOFF OPEN with the pending list of commit
b068516: 25 checks pass, and slack, electrical, clocks and constrained are open, each a row
of `signoff/pending` with its figures and cause (below). runs/signoff.csv holds that run's
recorded figures.
Function figures (bench, coverage, mutants) come from commit f6ed90c, whose RTL is that of
0e1a9aa and unchanged since; layout figures name their run, and run records are in
[runs/](runs/README.rst). r12 is the routed database (flow of commit 05929f3, the final
stage of e326d52); r13 is r12 after the threshold-swap ECO (commit 768e3a4). The RTL is
frozen at 0e1a9aa, with the outline ([doc/rtl_freeze.rst](doc/rtl_freeze.rst)). r14 (build/flow_r14,
ECO scripts of commits ba023cd to f2005be) is the ECO with new cells on r13; its route
stopped with violations left, so it has no routed database ([runs/r14](runs/r14-held-nets-eco.rst)).

Closed:

* Specification, interface, review table (DR-01 to DR-13 and the second review's five cases),
  protocol models (`make model`), reference model, RTL at full size and the testbench.
* Function: bench, coverage and mutants pass in CI (`make test`) and in the full run on r13:
  twelve bench runs, feed rate 1000 per mille, in-order latency 15 cycles, mutants 27 of 30
  and 16 of 20 caught, coverage 100% of lines and 99.7% of branches; gatesim passes on the
  synthesized and final netlists.
* The four-state reset simulation (`tests/reset_sim/run.sh`) passes.
* Layout (r13 in the full run): placement, macros, grid, routing (0 opens, 0 shorts, 0 rule
  violations, 1.35 m of wire), lvs (the GDS traced to the database's pins; the kit has no
  LVS deck), drc (0 violations, on 150 of 748 windows, and no class beyond a stock block's),
  static IR drop 1.75% on VDD and 1.73% on VSS against 3% (supplies ideal at the M9 pins),
  power 140.9 mW at TT on the workload.
* Logic: size, structure, equiv, rtl and crossings pass.
* Timing constraints: sdc, exceptions, corners and parasitics pass; hold in func and setup
  and hold in shift meet except on scan_in[0] (below).
* Scan: 16 chains (14 clk_core, one clk_half, one clk_qtr), 19,977 flops; the scan shift
  simulation passes through all 16 chains of the final netlist (r13).
* Clock tree after routing (r13, `scripts/clock_report.tcl`): skew within clk_half, clk_qtr
  and scan_clk and at both crossings within 80 ps at SS and FF; clk_half insertion within
  420 ps at SS; all three insertions within their limits at FF; SLVT share 14.5%.

Open (see `signoff/pending`):

* Setup in func at SS misses by 40.4 ps on 28 endpoints (0.38 ns in all), into bank 3's state
  macro address, the merge's reply registers and, by 5.3 and 1.1 ps, the reset inputs'
  0.94 ns bound; hold misses by 7.6 ps in shift on scan_in[0]. Figures through the SRAMs
  are estimates. The threshold swaps of the ECO stage (`flow/eco.tcl`, `flow/eco_apply.tcl`)
  took setup from -61.1 ps on 329 endpoints to r13's figure. The stage now also adds cells
  (`flow/eco_edit.tcl`: a repeater at the clock generator, port buffers on scan_in[0] and
  test_mode, slew and setup repair, new routes for two slow clock leaf nets) and routes only
  the changed nets with every other wire held (`flow/eco_route.tcl`). Its first run, r14,
  reached +0.2 ps of setup in its own estimate, but no round of its route has ended clean
  (7, 1, 141 and 16 violations left in four rounds, 60 when another was stopped; runs/r14), so r13 stays the
  database of the figures here.
* Slew: 76 pins over 320 ps at SS (from 365 before the ECO) and 12 clock-gate test-enable
  pins at TT and FF; scan_in[0] has no input buffer; four register clock pins over 60 ps
  at TT (a detoured leaf net and the divider flops at the end of the port wire).
* In shift, the divider reaches 3,096 scan flops' D pins, which carry a false path (scan_en
  deselects them); signoff's constrained check wants a bound on that clk_core to scan_clk
  crossing, which the paths of about 1.2 ns cannot meet within 0.94 ns.
* Insertion delay at SS on clk_core (435.0 ps against 350) and clk_qtr (429.1 against 420);
  clk_core skew reads 361.4 ps, measured against the divider flops on the raw port.
* Size: 97,841 synthesized cells, 117,612 after the tree and repair, against the
  specification's estimate of 50,000 and the limits file's 100,000 (signoff's size bar of
  1.5 times is met).
* The hand-off views (`make views`) were written from r13 and not compared with anything.
  Their Liberty models carry arcs only for ports timed against clk_core; the feed and export
  ports, on clocks divided inside the block, have none. They rest on the typical-only SRAM
  models.

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Feed rate, full-rate workload | 1000 per mille | 1000 | bench `+test=workload` |
| In-order latency | at most 20 clk_core cycles | 15 | bench `+test=latency` |
| RTL line / branch coverage | 90% / 90% | 100% / 99.7% | `signoff --only coverage` |
| Mutants caught, all / control | 85% / 70% | 90% / 80% | `signoff --only mutants` |
| Outline | L, 1.6:1 box, notch 40% x 45% | die 339.12 x 213.84 um, notch 135.648 x 97.2 um, frozen | r12 netlist |
| Utilization over the L, scan flops counted | 52% | 51.5% | floorplan of r12 |
| Cells | estimate about 50,000 | 97,841 synthesized, 117,612 after the tree and repair | r12 |
| SLVT share | at most 28% | 14.5% | r13 |
| Scan chains | 16, one clock domain each | 16, 19,977 flops, shift simulation passes | r13 |
| Setup / hold, worst of modes and corners | 0 | -40.4 ps (func, SS) / -7.6 ps (shift, SS, scan_in[0]) | r13, signoff (estimate through the SRAMs) |
| Setup / hold before the ECO | 0 | -61.1 ps / -0.07 ps in func | r12, signoff |
| Insertion delay clk_core / clk_half / clk_qtr, SS | 350 / 420 / 420 ps | 435.0 / 405.0 / 429.1 ps | r13 |
| Insertion delay clk_core / clk_half / clk_qtr, FF | 350 / 420 / 420 ps | 301.5 / 272.7 / 297.5 ps | r13 |
| Skew within clk_half / clk_qtr / scan_clk, SS | 80 ps | 31.0 / 22.5 / 58.6 ps | r13 |
| Skew within clk_core, SS | 80 ps | 361.4 ps, against the divider flops | r13 |
| Crossing skew clk_half / clk_qtr, SS | 80 ps | 27.5 / 34.7 ps | r13 |
| Register clock-pin slew, TT | 60 ps | 129 ps on 4 of 19,988 pins | r13, signoff |
| Slew, Liberty limit | 320 ps | 76 pins over at SS (369.5 ps worst) | r13, signoff |
| Static IR drop per rail | 3% | 1.75% VDD, 1.73% VSS | r13, signoff |
| Power, workload at TT | none | 140.9 mW | r13, signoff |
| Routing: opens, shorts, DRC | 0 | 0, 0, 0 | r13, signoff |
| LVS | pass | pass | r13, signoff |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/merger.toml --only lock,design,bench,mutants,coverage`, the four-state
reset simulation (`tests/reset_sim/run.sh`), and then `make ci-flow`: the flow through
placement, the flow's constraint gate (no unconstrained endpoint, no constraint that matches
nothing, legal macros, every supply pin connected), the own floorplan and scan check,
`signoff run --early` on the placed database, and `size`, `structure` and `crossings` on it.
From an empty build it took 29 minutes at six threads (commit 2a5e045).

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one flow stage each, into `build/flow/`; a stage is redone when the content of its inputs changes; `eco` and `final` work in the flow variant `eco` |
| `make flow` | the whole flow to GDS |
| `make ci-flow` | placement and the gates above |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package `rumur`) |
| `make picture` | `runs/img/place.png` from the placed database |
| `make signoff` | the full sign-off run and the project's own scripts |
| `make views` | hand-off views from the final database: LEF, netlist, SPEF, GDS, and per mode and corner the SDC and (func) the Liberty model |

`build/` may be a link to a cache folder; the Makefile creates it if missing.

## Tools

The project needs the `signoff` command installed on the machine (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with
the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog and Python 3.
`scripts/install_deps.sh` installs the Debian packages that may be missing and stops if a tool
is absent.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `merger` |
| `tb/` | the self-checking top-level testbench `merger_tb` |
| `model/` | the Python reference model and case generator, and the Murphi models (`model/murphi/`) |
| `tests/` | test inputs (`tests/cases/`) and the reset simulation (`tests/reset_sim/`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration, Tcl hooks, the floorplan generator and the scan scripts |
| `scripts/` | the project's own checks and triage scripts |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/` | the table of runs, a record per run that decided something, and pictures |
| `doc/` | specification, interface, review table and integration notes |
