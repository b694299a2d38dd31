# merger: sequence-gap merger for the telemetry probe

The merger takes one telemetry stream from two redundant 100GbE feeds, A and B, and gives the
host one copy in which every record appears once, in sequence order for its flow, or is counted
as lost. Records of 64 bytes arrive as two 256-bit beats per feed on clk_half; a flow-ID hash
picks one of eight flow banks, whose state and window macros decide per record whether it is
released, parked in the bank's 32-slot reorder ring or dropped as a duplicate. Direct, released
and configuration-reply records merge by timestamp onto a 512-bit export stream on clk_qtr.
The block is flat, in ASAP7, at clk_core = 1.0625 GHz with clk_half and clk_qtr divided on the
block, 21 SRAM macros, and modes `func` and `shift`.

![Routed layout of release 1.1 (run r41, whose wires are r39's)](runs/img/r39_route.png)

The specification is [doc/specification.rst](doc/specification.rst); ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and notes for chip integration in
[doc/integration.rst](doc/integration.rst).

**Release 1.1 is commit 8dfcac7. `signoff run` gives SIGNOFF PASS on it, but the design is
not signed off,** because the project's clock report still misses one target of the
specification: clk_core insertion at SS, 387.8 ps against 350 (see Open below). Every other
check of the sign-off command and of the project's own scripts passes. The figures below come from run **r41**
([runs/r41-release.rst](runs/r41-release.rst)) unless a row names another run:
`make signoff FLOW_DIR=build/flow_r41 NUM_CORES=14` in a clean clone of commit 20d87e4 with
an empty HOME, which built the design from synthesis to the final database and then ran
the sign-off, `make acceptance` and `make views` side by side. Its routed database is
byte-identical to r39's, so its wires and its ECO are r40's. The commits after 20d87e4
add checks to the testbench (commit bb27e42), records and documents; the flow's files are
unchanged, so they build the same design. **r42** is sign-off at commit bb27e42 on r41's
database, which judges the new testbench too: SIGNOFF PASS, and its figures are in
runs/signoff.csv. Release 1.0 (commit b9ea081, run r28) was not signed off.

**The clocking for release 1.2 is `CLOCK_PLAN=2`, which is not released yet.** clk_core and
scan_clk enter in bank 6's channel, the nearest column to the farthest clock sink, the
trunks are built from the root down, and clock nets route on M6 and M7
([runs/r43-clock-entry.rst](runs/r43-clock-entry.rst), the specification's Pins and Clock
tree sections). Run **r43**, its first form (the flow of commit 97b04f9, from r20's
synthesis), was routed and run through `make signoff` in a worktree. The project's clock
report passes in func and shift at SS and FF, with clk_core insertion at 317.9 ps at SS
and skew 77.8 ps, and every own script passes, but sign-off gives SIGNOFF FAIL on one
check: clocks, with the register clock-pin slew at TT at 69.0 ps against 60 on 25 pins,
the worst of them under one clock-gate copy of 23 registers in the merge (table below). The committed form (commit d123e5f) also
hangs the SRAM macros on one branch per macro row; at the tree stage it reads better in
every clock figure (run **r45**: 291.2 ps, skew 40.5 ps), but it has been taken through
global routing only. The Makefile's default is now `CLOCK_PLAN=2`, with clock-gate groups
of at most 18 registers against r43's slew miss (`GATE_GROUP`); `make signoff
CLOCK_PLAN=1` builds release 1.1's clocking. Until a `make signoff` from a clean clone of
this default passes, release 1.1 stays the shipped design.

| Figure at SS unless named | Limit | Release 1.1 (r41) | `CLOCK_PLAN=2` (r43) |
|---|---|---|---|
| clk_core insertion, latest register / SRAM | 350 ps | **384.3** / **387.8** ps | 317.9 / 287.3 ps |
| clk_core insertion at FF | 350 ps | 280.4 ps | 224.2 ps |
| clk_core skew, SS / FF | 80 ps | 67.4 / 53.6 ps | 77.8 / 51.9 ps |
| clk_half / clk_qtr insertion | 420 ps | 359.8 / 358.2 ps | 293.0 / 275.3 ps |
| Crossing skew clk_half, SS / FF | 80 ps | 29.1 / 34.3 ps | 35.3 / 24.8 ps |
| Crossing skew clk_qtr, SS / FF | 80 ps | 30.7 / 51.5 ps | 30.5 / 23.1 ps |
| Clock path to the latest register / its distance from the pin | target 1.3 times | 474.7 / 175.9 um | 206.8 / 139.5 um |
| Worst path ratio of sinks 100 um or more from the pin | target 1.3 | 3.77 | 2.50 (1,880 of 16,462 above 1.3) |
| Setup / hold, worst of modes and corners | 0 | +0.54 / +0.50 ps | +1.25 / +0.80 ps |
| Register clock-pin slew at TT | 60 ps | 58.7 ps | **69.0 ps**, 25 pins over |
| Power, workload at TT (SRAM part estimated) | none | 137.3 mW | 139.5 mW |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL (clocks) |

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Feed rate, full-rate workload | 1000 per mille | 1000 | bench `+test=workload`, r41 signoff |
| In-order latency | at most 20 clk_core cycles | 15 | bench `+test=latency`, r41 signoff |
| RTL line / branch coverage | 90% / 90% | 100% / 100% | r42 signoff (r41: 100% / 99.7%) |
| Mutants caught, all / control | 85% / 70% | 100% / 100% (30 of 30, 20 of 20; one more drawn mutant proved equivalent) | r43 signoff, bench of 27d485e (r42: 96.7% / 100%) |
| Outline | L, 1.6:1 box, notch 40% x 45% | die 339.12 x 213.84 um (72,518 um2 box), notch 135.648 x 97.2 um, frozen | flow/outline_frozen.json |
| Utilization over the L, scan flops counted | 52% | 51.5% | floorplan of r16 (r20's placement, which r28 and r41 rebuilt bit for bit) |
| Cells: estimate / planned / measured | about 50,000 / 97,849 synthesized | 97,828 synthesized, 114,512 placed after routing and ECO | specification, r41 |
| SLVT share | at most 28% | 11.6% | r41, clock report |
| Scan chains | 16, one clock domain each | 16, 19,979 flops, shift simulation passes | r41 |
| Setup, worst of modes and corners | 0 | +0.54 ps (func, SS, `g_bank[0].u_bank.scan_q[0]` to `pick_index_q[4]`) | r41 signoff |
| Hold, worst of modes and corners | 0 | +0.50 ps (shift, FF, output hold at `export_data[193]`); between registers +0.89 ps (func and shift, FF, `qtr_phase` to a merge staging register's scan input) | r41 signoff |
| Insertion delay clk_core / clk_half / clk_qtr, SS | 350 / 420 / 420 ps | **387.8** / 359.8 / 358.2 ps | r41, clock report |
| Insertion delay clk_core / clk_half / clk_qtr, FF | 350 / 420 / 420 ps | 280.4 / 245.3 / 232.7 ps | r41, clock report |
| Skew within clk_core, SS / FF, divider flops apart | 80 ps | 67.4 / 53.6 ps | r41, clock report |
| Skew within clk_half / clk_qtr / scan_clk, SS | 80 ps | 18.1 / 14.2 / 43.3 ps | r41, clock report |
| Divider clear input, setup slack at SS | at least 50 ps | 110.6 ps | r41, clock report |
| Crossing skew clk_half / clk_qtr, SS / FF | 80 ps | 29.1 / 30.7 ps; 34.3 / 51.5 ps | r41, clock report |
| Port skew at the clk_core port registers, SS | 5% of the period (47.1 ps) | 31.1 ps | r41 signoff |
| Register clock-pin slew, TT | 60 ps | 58.7 ps, no pin over | r41 signoff |
| Slew, Liberty limit | 320 ps | no pin over (314.1 ps worst, at SS) | r41 signoff |
| Static IR drop | 3% per rail | 1.74% (12.2 mV) | r41 signoff |
| Power, workload at TT | none | 137.3 mW (the SRAM macros' part is an estimate) | r41 signoff |
| Routing: opens, shorts, DRC | 0 | 0, 0, 0 | r41 signoff |
| LVS | pass | pass (metal traced to the cells' pins; the kit has no LVS deck) | r41 signoff |

Figures through the SRAM macros rest on their typical-only timing views and are estimates.

## Status

Closed:

* Specification, interface, review table (DR-01 to DR-13, the second review's five cases,
  R3-1 to R3-17 from the review of the clock-structure change, and C-1 to C-8 from the
  review of `CLOCK_PLAN=2`), protocol models
  (`make model`), reference model, RTL at full size and the testbench; the RTL is frozen at
  bace557 ([doc/rtl_freeze.rst](doc/rtl_freeze.rst)).
* Sign-off command: SIGNOFF PASS on r41 (27 checks pass; frozen, antenna, rebuilt, levels
  and faults have nothing to judge, lock is not applicable in a clone without the lock, and
  record because `--record` writes the figures) and on r42 in the working checkout.
* Function: bench, coverage, mutants, gatesim and the rtl check pass. The testbench catches
  all 30 drawn mutants and all 20 control mutants (r43's sign-off, with the bench of commit
  27d485e): the former survivor, bank 0's sweep pointer with `scan_q[2]` stuck at
  0, fails the closure-time bound that the specification now states and the `timeout.hex`
  run checks. The bench's known limits are listed in the specification's verification
  section.
* The four-state reset simulation passes on the RTL and, with the kit's cell models in Icarus,
  on r41's synthesized and final netlists: 41 releases of the core reset over a clk_qtr
  period and 56 test-mode exits, with the phase enables and outputs checked against the
  divided clocks in every cycle.
* Slack: setup, hold, output setup and output hold pass in func and shift at SS, TT and FF
  (r41). The ECO swaps thresholds only, so no wire changes. Its timing sessions
  (flow/eco_timing.tcl) read each mode and corner as sign-off does and repair hold in rounds
  that read the constraints again on the swapped design, since the output ports' reference
  register moves with the swaps (r39 missed output hold by 0.024 ps for that reason:
  [runs/r40-eco-rounds.rst](runs/r40-eco-rounds.rst)).
* Clocks (sign-off's check): register clock-pin slew 58.7 ps at TT and port skew 31.1 ps at
  SS. The level-2 trim of the core tree (`TREE_TRIM=1`, each SRAM macro by its own paths)
  brought the clk_core skew under 80 ps at both corners, and clk_half and clk_qtr meet
  insertion and skew ([runs/r37-sram-trim.rst](runs/r37-sram-trim.rst)). Both crossings
  meet 80 ps at SS and FF; the divider flops drive only the clock muxes, and their clear
  input has 110.6 ps of setup slack.
* Electrical: no pin over Liberty's 320 ps. test_mode's select inverters sit by their
  muxes and a buffer drives its far pins, put in after global routing so that the clock
  trunk's global routes stay as without it (`TEST_MODE_BUFFER=1`, flow/test_mode_fix.tcl).
* Layout (r41): placement, macros, grid, routing (0 opens, shorts and rule violations, 1.26 m
  of wire), lvs, drc, ir, power.
* Logic: size, structure, equiv and crossings pass. Timing constraints: sdc, exceptions,
  constrained, corners and parasitics pass.
* Scan: 16 chains, 19,979 flops; the scan shift simulation passes through all 16 chains of
  r41's final netlist.
* Size: the specification takes the measured size as its planned size, beside the
  requirements' estimate of about 50,000.
* Hand-off views: `make views` wrote them from r41's final database, and all 15 read back
  (`scripts/check_views.py`). The Liberty models now carry arcs for the feed and export
  ports too, related to clk_core, with the multicycles that integration applies stated in
  the integration notes, as a late and an early model per corner. On r41's final database
  every sample arc of every interface is within 0.01 ps of the block at SS, TT and FF, and
  the check fails an arc more than 5 ps optimistic (commit a099da8, views written in a
  scratch folder). r43's `make signoff` wrote them as well, with 15 of 15 checks passing.
* Release 1.1: `make signoff` from a clean clone rebuilt every result from committed files
  (r41). Its synthesis, floorplan, placement and tree databases match r20's and r39's bit for
  bit, and its routed database matches r39's. `signoff run signoff/merger.toml --release` was
  not run, because it passes only when nothing is open.

Open (see `signoff/pending`, with its figures, cause and the fixes tried):

* clk_core insertion at SS, 387.8 ps against 350 (r41, at the ring data macro
  `u_release.g_ring_data[3]`; 384.3 ps at the latest register, in bank 5). The west banks
  hang on the tree's farthest branch, about 300 um from the clk_core pin window, ten buffers
  after the clock mux. Six tree structures were tried and recorded: TritonCTS's (r15), the
  root at the taps' centroid (r19), the root at the pin (r20, release 1.0: 373.3 ps),
  span-bounded trunk groups (r29), wide trunk wires (r34, which the extraction rules read as
  narrow ones) and the level-2 trim (r30, r37, r39 to r41), which met the skew but delays the
  early branches to the latest. The seventh and eighth tries, `CLOCK_PLAN=2` (r43 and r45,
  above), move the clock pins and build the trunk from the root down with five cells after
  the mux: r43 meets the limit routed (317.9 ps), and the row stays open until release 1.2.
* r43's sign-off fails its clocks check on the register clock-pin slew at TT: 69.0 ps
  against 60 ps on 25 pins, the registers of `u_merge.g_path[0].g_entry[1]`'s gate copy
  6 at the worst, whose output slew is 47.0 ps at the gate and 69.0 ps at its far register after the
  leaf wire. Leaves of 23 and 24 registers had little margin in every run (r37 71.4 ps,
  r41 58.7 ps). Not fixed: gate groups of at most 18 registers are the fix at the cause,
  untried with `CLOCK_PLAN=2`.
* Release 1.2: `make signoff CLOCK_PLAN=2` from a clean clone has not been run. It builds
  the committed form with the SRAM row branches (r45), which no run has routed yet. r45's
  route was started beside r43's sign-off and stopped in its first pass to keep the
  machine's memory for the sign-off; its global-route database is kept. Setup after r45's
  global routing read -1.00 ps at SS, which the ECO's swaps have closed in earlier runs.
* The clock path ratio misses its target of 1.3 (the tree's construction goal, not a
  limit of the specification): 2.50 in r43 routed, with 1,880 of 16,462 far sinks above
  1.3, and 1.62 in r45 at the tree stage, with 500 above. The worst are sinks near 100 um
  from the pin whose top-level group's centroid lies elsewhere, and in r43 the SRAM taps
  grouped with registers.
* r43's clk_core skew at SS is 77.8 ps, 2.2 ps inside the limit. The latest register sits
  on a near branch that took three level-2 trim buffers at the tree stage and whose level-2
  net was routed on M4 and M5. The trim counts rest on the placement estimate.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/merger.toml --only lock,design,bench,mutants,coverage`, the four-state
reset simulation (`tests/reset_sim/run.sh`), the SymbiYosys proof of the clock and reset
module (`scripts/rtl_test_mode_equiv.sh`: with test_mode at 0 equal to that of 0e1a9aa, and
the phase counter equal to the divider), the own scripts' cases (`scripts/crossing_table.py`
and `scripts/spef_drop_nets.py`, each on a good and a bad input; the clock report and the
clock path table on a small placed and routed design with bad cases,
`tests/cases/clock_report/run.sh`; the Liberty check on a good and an optimistic model),
and then `make ci-flow`:
the flow through placement, the flow's constraint gate (no unconstrained endpoint, no
constraint that matches nothing, legal macros, every supply pin connected), the own
floorplan and scan check, `signoff run --early` on the placed database, and `size`,
`structure` and `crossings` on it. From an empty build, in a clean clone with an empty
HOME, `.ci/run` took 28 minutes at six threads (commit a6defc8, beside r43's ECO and r45's first routing pass).

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one flow stage each, into `build/flow/`; a stage is redone when the content of its inputs or its settings change; `cts` and `grt` end with hold repair in a session of each corner alone; the tree and global-route stages take `TREE_TRIM=1` (level-2 buffers of the core tree trimmed to the latest, each SRAM macro by its own paths), `TEST_MODE_BUFFER=1` (test_mode's select inverters by their muxes and a buffer by its far pins, after global routing) and `GRT_SETUP_MARGIN=10` (10 ps of setup margin in the repair after global routing) by default, and `TRUNK_WIDTH=5` (trunk nets five times the layer's width) and `GATE_CELL=` (the clock-gate copies' cell) when set (runs/r31-trunk-width.rst, runs/r37-sram-trim.rst); `TREE_TRIM=0 TEST_MODE_BUFFER=0 GRT_SETUP_MARGIN=0` give release 1.0's flow; `eco` and `final` work in the flow variant `eco`; `eco` applies threshold swaps, lists each SRAM's clock against its registers, then swaps thresholds for the last setup and hold misses in sessions of one mode and corner each, hold in `ECO_HOLD_ROUNDS` rounds (3) that each read the constraints again on the swapped design (flow/eco_timing.tcl, runs/r40-eco-rounds.rst); with `ECO_EDIT=2` it also adds cells, repairs hold at the fast corner in func and shift, routes the design whole again and swaps thresholds once more (routes clean, closed nothing yet: runs/r20-routed-eco.rst); `ECO_EDIT=1` is the held-nets route of runs/r14 (not converged); `ECO_EDIT=3` adds a few cells (flow/eco_cells.tcl) and routes incrementally (stopped on DRT-1231, runs/r25-timing-eco.rst) |
| `make flow` | the whole flow to GDS |
| `make ci-flow` | placement and the gates above |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package `rumur`) |
| `make picture` | `runs/img/place.png` from the placed database |
| `make signoff` | the flow to GDS, then side by side the full sign-off run (`--record`), `make acceptance` and `make views`, each logged in the flow folder |
| `make acceptance` | the project's own scripts on the final database, outputs kept in `build/flow/acceptance/`: scan shift through every chain, the reset simulation on the RTL and on the synthesized and final netlists, the clock report per mode and corner (insertion at the latest register and the latest SRAM of each domain, skew, crossing skew, the clk_core path ratio against its 1.3 target), the clock path table of the latest register and SRAM, and the crossing-skew table |
| `make views` | hand-off views from the final database: LEF, both netlists, SPEF, GDS, pin table, per mode and corner the standalone SDC, per corner the late and early Liberty models of func with arcs for every interface, and notes; then `make check-views` reads each back and times the models against the block |
| `make clock-picture` | `runs/img/clock_tree.png`, the three clock trees of the final database |

`build/` may be a link to a cache folder; the Makefile creates it if missing.

## Tools

The project needs the `signoff` command installed on the machine (the project's sign-off; the
design is signed off only when it gives SIGNOFF PASS and the project's own scripts pass), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with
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
