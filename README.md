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

The design is not signed off. The full `signoff run` on run r15 (build folder build/flow_r15,
RTL and flow of commit c12ff30, ECO stage of cee3cd1) gave SIGNOFF FAIL with the pending list
of commit 4102c76: 23 checks pass, slack, electrical and clocks are open (rows of
`signoff/pending`), and three failed. Two of those were the records: constrained, because
the row for the shift crossing that r15 removed had nothing left under it, and record,
because runs/signoff.csv held r13's figures. Both are updated in commit 66abfdf. The third
is signoff's rtl check, which fails on the RTL of c12ff30 and passes on the same netlist
given the RTL of 0e1a9aa; it is a `tool:` row (below). With the pending list of 66abfdf,
`signoff run --only rtl,constrained,record` on the same database (build/signoff/r15_pending)
gives constrained and record PASS and rtl OPEN, and the full run repeated with that list on
the same database (build/signoff/r15_full2) gives SIGNOFF OPEN: 25 pass, and rtl, slack,
clocks and electrical are open.
Function figures (bench, coverage, mutants) come from the same run and equal those of
0e1a9aa. Layout figures name their run, and run records are in [runs/](runs/README.rst). The
RTL is frozen at c12ff30, with the outline ([doc/rtl_freeze.rst](doc/rtl_freeze.rst)).
r13 (RTL 0e1a9aa, build/flow_r13) is the database of the previous figures; r14 (the ECO with
new cells and the held-nets route, [runs/r14](runs/r14-held-nets-eco.rst)) never routed
clean, and `make eco` runs it only with `ECO_EDIT=1`.

Closed:

* Specification, interface, review table (DR-01 to DR-13 and the second review's five cases),
  protocol models (`make model`), reference model, RTL at full size and the testbench.
* Function: bench, coverage and mutants pass in CI (`make test`) and in the full run on r15:
  twelve bench runs, feed rate 1000 per mille, in-order latency 15 cycles, mutants 27 of 30
  and 16 of 20 caught, coverage 100% of lines and 99.7% of branches; gatesim passes on the
  synthesized and final netlists.
* The four-state reset simulation (`tests/reset_sim/run.sh`) passes.
* Layout (r15 in the full run): placement, macros, grid, routing (0 opens, 0 shorts, 0 rule
  violations, 1.35 m of wire), lvs (the GDS traced to the database's pins; the kit has no
  LVS deck), drc (0 violations, on 150 of 748 windows, and no class beyond a stock block's),
  static IR drop 1.76% on VDD and 1.72% on VSS against 3% (supplies ideal at the M9 pins),
  power 140.5 mW at TT on the workload.
* Logic: size, structure, equiv and crossings pass.
* Timing constraints: sdc, exceptions, corners and parasitics pass. The shift crossing from
  the divider to the scan flops is gone: test_mode holds the phase enables at 0 (c12ff30),
  and signoff found nothing under its pending row. Hold meets in both modes at every corner
  (+2.6 ps worst), and setup in shift.
* Scan: 16 chains (14 clk_core, one clk_half, one clk_qtr), 19,977 flops, a buffer at each
  scan_in pin; the scan shift simulation passes through all 16 chains of r15's final netlist.
* Clock tree after routing (r15, `scripts/clock_report.tcl`): skew within clk_half, clk_qtr
  and scan_clk and at both crossings within 80 ps at SS and FF; clk_qtr insertion within
  420 ps at SS; all three insertions within their limits at FF; SLVT share 14.2%.

Open (see `signoff/pending`):

* Setup in func at SS misses by 60.7 ps on 16 endpoints (0.37 ns in all): bank 7's state
  macro read data to its result registers, whose macro clock arrives 43 ps after theirs;
  the merge's read pointer; and the reset inputs' 0.94 ns bound (14.4 and 4.3 ps). r13 had
  -40.4 ps. Figures through the SRAMs are estimates. The ECO applied threshold swaps only.
* Slew: one pin over 320 ps (405.9 ps at SS), and one register clock pin over 60 ps at TT
  (95.2 ps, a leaf net in bank 2's slot logic, where r13's worst was too).
* Insertion delay at SS on clk_core (443.5 ps against 350) and clk_half (458.9 against 420);
  clk_core skew reads 329.4 ps, measured against the divider flops on the port wire.
* signoff's rtl check (`tool:` row): given c12ff30 it finds 7,093 registers different from
  the RTL and gives 119 no partner, on r15's netlist and on r13's alike, while the RTL of
  0e1a9aa, which differs only in the test_mode terms that the check holds at 0, passes on
  r15's. `scripts/rtl_test_mode_equiv.sh` stands in: it proves c12ff30's clock and reset
  module with test_mode at 0 equal to that of 0e1a9aa, and runs in `make test` and
  `make signoff`.
* Size: 97,355 synthesized cells, 119,443 after the tree and repair, against the
  specification's estimate of 50,000 and the limits file's 100,000 (signoff's size bar of
  1.5 times is met).
* The hand-off views (`make views`) were last written from r13, not from r15, and were not
  compared with anything. Their Liberty models carry arcs only for ports timed against
  clk_core. They rest on the typical-only SRAM models.

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Feed rate, full-rate workload | 1000 per mille | 1000 | bench `+test=workload`, r15 signoff |
| In-order latency | at most 20 clk_core cycles | 15 | bench `+test=latency`, r15 signoff |
| RTL line / branch coverage | 90% / 90% | 100% / 99.7% | r15 signoff |
| Mutants caught, all / control | 85% / 70% | 90% / 80% | r15 signoff |
| Outline | L, 1.6:1 box, notch 40% x 45% | die 339.12 x 213.84 um, notch 135.648 x 97.2 um, frozen | flow/outline_frozen.json |
| Utilization over the L, scan flops counted | 52% | 51.4% | floorplan of r15 |
| Cells | estimate about 50,000 | 97,355 synthesized, 119,443 after the tree and repair | r15 |
| SLVT share | at most 28% | 14.2% | r15 |
| Scan chains | 16, one clock domain each | 16, 19,977 flops, shift simulation passes | r15 |
| Setup / hold, worst of modes and corners | 0 | -60.7 ps (func, SS) / +2.6 ps | r15, signoff (estimate through the SRAMs) |
| Setup / hold, previous RTL | 0 | -40.4 ps / -7.6 ps | r13, signoff |
| Insertion delay clk_core / clk_half / clk_qtr, SS | 350 / 420 / 420 ps | 443.5 / 458.9 / 408.7 ps | r15 |
| Insertion delay clk_core / clk_half / clk_qtr, FF | 350 / 420 / 420 ps | 299.4 / 310.9 / 278.9 ps | r15 |
| Skew within clk_half / clk_qtr / scan_clk, SS | 80 ps | 63.6 / 29.9 / 52.0 ps | r15 |
| Skew within clk_core, SS | 80 ps | 329.4 ps, against the divider flops | r15 |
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
From an empty build it took 22 minutes at six threads (commit 66abfdf).

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one flow stage each, into `build/flow/`; a stage is redone when the content of its inputs changes; `eco` and `final` work in the flow variant `eco`; `eco` applies threshold swaps, and with `ECO_EDIT=1` also adds cells and routes the changed nets with every other net held (not converged, runs/r14) |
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
