# merger: sequence-gap merger for the telemetry probe

The merger takes one telemetry stream from two redundant 100GbE feeds, A and B, and gives the
host one copy in which every record appears once, in sequence order for its flow, or is counted
as lost. Records of 64 bytes arrive as two 256-bit beats per feed on clk_half; a flow-ID hash
picks one of eight flow banks, whose state and window macros decide per record whether it is
released, parked in the bank's 32-slot reorder ring or dropped as a duplicate. Direct, released
and configuration-reply records merge by timestamp onto a 512-bit export stream on clk_qtr.
The block is flat, in ASAP7, at clk_core = 1.0625 GHz with clk_half and clk_qtr divided on the
block, 21 SRAM macros, and modes `func` and `shift`.

![Routed layout, run r15](runs/img/r15_route.png)

The specification is [doc/specification.rst](doc/specification.rst); ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and notes for chip integration in
[doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. Two databases matter now:

* **r15** (build/flow_r15, RTL c12ff30, flow of c12ff30 with the ECO of cee3cd1) is the latest
  routed run with a full `signoff run`: SIGNOFF OPEN with the pending list of commit
  61a0127, 25 checks pass, and rtl, slack, clocks and electrical are open. Every layout,
  timing and function figure below names r15 unless it says otherwise.
* **r19** (build/flow_r19, RTL bace557, flow of 1b0824f) and **r20** (build/flow_r20, flow of
  366faf0, the committed flow: the core root at the clk_core pin) take the current RTL
  through global routing, not yet routed in detail. Since r15 the RTL has a phase counter on the core
  tree, so the divider flops drive only the clock muxes, and test_mode clears the core reset
  synchronizer ([doc/rtl_freeze.rst](doc/rtl_freeze.rst), freeze declared again at
  bace557). The flow builds all three clock trees itself (`flow/clock_tree.tcl`), places the
  divider bits by their trees, repairs hold in a session of each corner alone
  (`flow/hold_repair.tcl`), and puts repeaters on wires over 80 um after global routing.
  Runs r16 to r20 are recorded in [runs/](runs/README.rst). The next step is detailed routing
  of r20 (`make route FLOW_DIR=build/flow_r20`, about three hours), the ECO and a full
  sign-off.

`make test` (CI) passed in a clean clone on commit f7dce8b in 18 minutes; the commits after it
change the tree and global-route stages, the views and documents, none of which CI runs.

Closed:

* Specification, interface, review table (DR-01 to DR-13, the second review's five cases, and
  R3-1 to R3-17 from the review of the clock-structure change), protocol models
  (`make model`), reference model, RTL at full size and the testbench.
* Function: bench, coverage and mutants pass in CI and in r15's full run: feed rate 1000 per
  mille, in-order latency 15 cycles, mutants 27 of 30 and 16 of 20 caught, coverage 100% of
  lines and 99.7% of branches; gatesim passes on r15's synthesized and final netlists. The
  bench, coverage and mutants also pass on bace557's RTL (CI on f7dce8b).
* The four-state reset simulation passes on the RTL and on r16's synthesized netlist with the
  kit's cell models: 41 releases of the core reset over a clk_qtr period and 56 test-mode
  exits, with the phase enables and outputs checked against the divided clocks in every
  cycle. The stand-in proof for the rtl check passes (k-induction, 20 properties).
* Layout (r15): placement, macros, grid, routing (0 opens, shorts and rule violations, 1.35 m
  of wire), lvs (the GDS traced to the database's pins; the kit has no LVS deck), drc,
  static IR drop 1.76% on VDD and 1.72% on VSS against 3%, power 140.5 mW at TT.
* Logic: size, structure, equiv and crossings pass (r15; size, structure and crossings also
  on r16's placement in CI).
* Timing constraints: sdc, exceptions, corners and parasitics pass (r15). Hold meets in both
  modes at every corner (+2.6 ps worst, r15).
* Scan: 16 chains, 19,977 flops, a buffer at each scan_in pin; the scan shift simulation
  passes through all 16 chains of r15's final netlist.
* Size: the specification takes the measured size as its planned size (97,849 synthesized
  cells, with the count by unit from `scripts/size_by_unit.sh`), beside the requirements'
  estimate of about 50,000; `placed_cells` has left `signoff/pending`.
* Hand-off views: `make views` writes standalone SDC per mode and corner, Liberty at SS, TT
  and FF, LEF, both netlists, SPEF, GDS and a pin table, and `make check-views` reads each
  back. They were written from r15's final database (15 of 15 read back).

Open (see `signoff/pending`):

* Setup in func at SS: -60.7 ps on 16 endpoints after r15's ECO (bank 7's state macro read
  data, clocked 43 ps after its registers; the merge's read pointer; the reset inputs' 0.94 ns
  bound). At global route, before detailed routing and the ECO, r19 reads -10.3 ps on six
  endpoints and r20 -21.0 ps (clock-gate enables of the merge's staging entries). Figures
  through the SRAMs are estimates.
* Slew: one pin over 320 ps in r15 (405.9 ps at SS, an 86 um net from an OR4x1; the repair
  after global routing now buffers wires over 80 um), and one register clock pin over 60 ps
  at TT (95.2 ps).
* Clock insertion at SS: r15 443.5 ps on clk_core and 458.9 on clk_half against 350 and 420.
  At global route: r19 (root at the taps' centroid) 405.5 ps at the latest clk_core register
  and 426.5 at a ring SRAM; r20 (root at the pin) 402.8 ps, mean 338.3 (r19: 353.9);
  clk_half and clk_qtr within 345 ps. Three attempts (r15's builder tree, r16 to r19, r20)
  leave clk_core near 400 ps against 350, and the specification's 300 ps budget is not met:
  in r20 the farthest branch takes 189 ps to its top trunk buffer and the trunk groups are
  not bounded in span (runs/r19).
* clk_core skew: the divider flops are now counted as part of the clock path; on r15's routed
  database the clock report then gives 69.8 ps at SS, but the divider's clear input had
  8.6 ps of setup slack against the 50 ps that the specification now asks. Since bace557 that
  input comes from the top of the core reset's buffer tree; not yet measured on a routed run.
* signoff's rtl check (`tool:` row): it fails on the current RTL as on c12ff30, also with
  test_mode taken out of the inserted hold (r15: 7,083 registers differ), while the RTL of
  0e1a9aa passes on r15's netlist. `scripts/rtl_test_mode_equiv.sh` stands in: SymbiYosys
  proves the clock and reset module with test_mode at 0 equal to that of 0e1a9aa, and
  phase_q equal to the divider whenever the core reset is released in func; it runs in
  `make test` and `make signoff`.
* Hand-off: the views are of r15, not of the current RTL. `write_timing_model` gives no arcs
  for ports on the clocks generated inside the block (feeds, export), so their budgets at the
  clk_core pin are in the integration notes; OpenRCX has one RC corner, so one SPEF serves
  every corner. No release has been made.
* The placed count (123,104 after r20's global route) is above the limits file's ceiling of
  100,000 cells; signoff's size bar (1.5 times, on the 97,849 synthesized cells) is met.

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Feed rate, full-rate workload | 1000 per mille | 1000 | bench `+test=workload`, r15 signoff |
| In-order latency | at most 20 clk_core cycles | 15 | bench `+test=latency`, r15 signoff |
| RTL line / branch coverage | 90% / 90% | 100% / 99.7% | r15 signoff |
| Mutants caught, all / control | 85% / 70% | 90% / 80% | r15 signoff |
| Outline | L, 1.6:1 box, notch 40% x 45% | die 339.12 x 213.84 um (72,518 um2 box), notch 135.648 x 97.2 um, frozen | flow/outline_frozen.json |
| Utilization over the L, scan flops counted | 52% | 51.5% | floorplan of r16 to r19 |
| Cells: estimate / planned / measured | about 50,000 / 97,849 synthesized | 97,849 synthesized, 123,104 after global route | specification, r20 |
| SLVT share | at most 28% | 14.2% | r15 |
| Scan chains | 16, one clock domain each | 16, 19,977 flops, shift simulation passes | r15 |
| Setup / hold, worst of modes and corners | 0 | -60.7 ps (func, SS) / +2.6 ps | r15, signoff (estimate through the SRAMs) |
| Setup / hold at global route (SS / SS, FF) | 0 | -10.3 ps / +16.0, +4.0 ps; r20: -21.0 ps / +14.3, +4.3 ps | r19, r20, sessions of one corner |
| Insertion delay clk_core / clk_half / clk_qtr, SS | 350 / 420 / 420 ps | 443.5 / 458.9 / 408.7 ps | r15 |
| Insertion delay, same, SS, global route | 350 / 420 / 420 ps | 405.5 / 337.6 / 332.5 ps; r20: 402.8 / 344.7 / 314.3 ps | r19, r20 (not routed) |
| Insertion delay clk_core / clk_half / clk_qtr, FF | 350 / 420 / 420 ps | 299.4 / 310.9 / 278.9 ps | r15 |
| Skew within clk_half / clk_qtr / scan_clk, SS | 80 ps | 63.6 / 29.9 / 52.0 ps | r15 |
| Skew within clk_core, SS, divider flops apart | 80 ps | 69.8 ps | r15, clock report of f7dce8b |
| Divider clear input, setup slack at SS | at least 50 ps | 8.6 ps | r15, clock report of f7dce8b |
| Crossing skew clk_half / clk_qtr, SS | 80 ps | 58.7 / 32.0 ps | r15 |
| Register clock-pin slew, TT | 60 ps | 95.2 ps on 1 of 19,988 pins | r15, signoff |
| Slew, Liberty limit | 320 ps | 1 pin over at SS (405.9 ps) | r15, signoff |
| Static IR drop per rail | 3% | 1.76% VDD, 1.72% VSS | r15, signoff |
| Power, workload at TT | none | 140.5 mW | r15, signoff |
| Routing: opens, shorts, DRC | 0 | 0, 0, 0 | r15, signoff |
| LVS | pass | pass | r15, signoff |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/merger.toml --only lock,design,bench,mutants,coverage`, the four-state
reset simulation (`tests/reset_sim/run.sh`), the proof that stands in for the rtl check
(`scripts/rtl_test_mode_equiv.sh`), and then `make ci-flow`: the flow through
placement, the flow's constraint gate (no unconstrained endpoint, no constraint that matches
nothing, legal macros, every supply pin connected), the own floorplan and scan check,
`signoff run --early` on the placed database, and `size`, `structure` and `crossings` on it.
From an empty build it took 18 minutes at six threads (commit f7dce8b).

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one flow stage each, into `build/flow/`; a stage is redone when the content of its inputs changes; `cts` and `grt` end with hold repair in a session of each corner alone; `eco` and `final` work in the flow variant `eco`; `eco` applies threshold swaps and lists each SRAM's clock against its registers, and with `ECO_EDIT=1` also adds cells and routes the changed nets with every other net held (not converged, runs/r14) |
| `make flow` | the whole flow to GDS |
| `make ci-flow` | placement and the gates above |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package `rumur`) |
| `make picture` | `runs/img/place.png` from the placed database |
| `make signoff` | the full sign-off run and the project's own scripts |
| `make views` | hand-off views from the final database: LEF, both netlists, SPEF, GDS, pin table, per mode and corner the standalone SDC, per corner the Liberty model of func, and notes; then `make check-views` reads each back |
| `make clock-picture` | `runs/img/clock_tree.png`, the three clock trees of the final database |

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
