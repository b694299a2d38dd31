# merger: sequence-gap merger for the telemetry probe

The merger takes one telemetry stream from two redundant 100GbE feeds, A and B, and gives the
host one copy in which every record appears once, in sequence order for its flow, or is counted
as lost. Records of 64 bytes arrive as two 256-bit beats per feed on clk_half; a flow-ID hash
picks one of eight flow banks, whose state and window macros decide per record whether it is
released, parked in the bank's 32-slot reorder ring or dropped as a duplicate. Direct, released
and configuration-reply records merge by timestamp onto a 512-bit export stream on clk_qtr.
The block is flat, in ASAP7, at clk_core = 1.0625 GHz with clk_half and clk_qtr divided on the
block, 21 SRAM macros, and modes `func` and `shift`.

![Routed layout of release 1.2 (run r46)](runs/img/r46_route.png)

The specification is [doc/specification.rst](doc/specification.rst); ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and notes for chip integration in
[doc/integration.rst](doc/integration.rst).

**Release 1.3 is in progress and not signed off.** It mends four faults that lost delivered
records or exported a ring slot that no feed wrote (commits a697555 to 748fa6e): a feed reset
at the edge that granted a waiting record, a lookup granted between the release steps of a
run, a retry under rule 7 that never parked, and a late record below a new flow's first
record taken for a duplicate. The window rules, the reference model, the directed cases, the
protocol models and the review table (W-1 to W-14) follow the mends, and the function checks
pass on this RTL (see Status). Its layout is open: run r47
([runs/r47-rtl-mends.rst](runs/r47-rtl-mends.rst)) built it six times on the frozen outline,
and the best tree stage ended 54.4 ps short in setup (13 endpoints; r46 ended at -1.75 ps).
That build's global routing was still repairing setup at -43.0 ps when the session ended, so
no build reached detailed routing or sign-off. The signed-off layout below, release 1.2, is of
the RTL before the mends, and every layout figure in this file is r46's.

**Release 1.2 is commit a491dae, and it is signed off.** Run **r46**
([runs/r46-release.rst](runs/r46-release.rst)) is `make signoff FLOW_DIR=build/flow_r46
NUM_CORES=14` in a clean clone of commit 321f238 with the locked limits beside it and an
empty HOME. It built the design from synthesis to the final database and then ran the
sign-off, `make acceptance` and `make views` side by side: SIGNOFF PASS with 28 checks
(the lock included), every own script passing, and the project's clock report passing in
func and shift at SS and FF. Commit a491dae adds r46's sign-off figures (runs/signoff.csv)
and removes the last pending row. On that commit, `signoff run signoff/merger.toml
--release` on r46's databases gives SIGNOFF PASS with 29 checks, its record check
comparing the figures with runs/signoff.csv. The flow's
files are the same at 321f238 and a491dae, and the commits after a491dae change records, documents,
a script comment and the hand-off views' shift sessions (6bd76f2). The figures below are r46's unless a row names another run.

Release 1.2 moves clk_core and scan_clk into bank 6's channel, the nearest column to the
farthest clock sink, builds the trunks from the root down, routes clock nets on M6 and M7
and puts at most 18 registers under one clock-gate copy (`CLOCK_PLAN=2`, the Makefile's
default; the specification's Pins and Clock tree sections). Release 1.1 (commit 8dfcac7,
run r41) gave SIGNOFF PASS but missed the clk_core insertion limit at SS, and `make signoff
CLOCK_PLAN=1` still builds its clocking. Release 1.0 (commit b9ea081, run r28) was not
signed off.

| Figure at SS unless named | Limit | Release 1.1 (r41) | Release 1.2 (r46) |
|---|---|---|---|
| clk_core insertion, latest register / SRAM | 350 ps | 384.3 / 387.8 ps | 298.0 / 265.2 ps |
| clk_core insertion at FF | 350 ps | 280.4 ps | 214.5 ps |
| clk_core skew, SS / FF | 80 ps | 67.4 / 53.6 ps | 50.0 / 49.0 ps |
| clk_half / clk_qtr insertion | 420 ps | 359.8 / 358.2 ps | 275.1 / 277.8 ps |
| Crossing skew clk_half, SS / FF | 80 ps | 29.1 / 34.3 ps | 28.3 / 34.9 ps |
| Crossing skew clk_qtr, SS / FF | 80 ps | 30.7 / 51.5 ps | 17.8 / 14.5 ps |
| Clock path to the latest register / its distance from the pin | target 1.3 times | 474.7 / 175.9 um | 177.3 / 94.1 um |
| Worst path ratio of sinks 100 um or more from the pin | target 1.3 | 3.77 | 2.11 (5,267 of 16,462 above 1.3) |
| Setup / hold, worst of modes and corners | 0 | +0.54 / +0.50 ps | +0.52 / +0.71 ps |
| Register clock-pin slew at TT | 60 ps | 58.7 ps | 46.5 ps |
| Power, workload at TT (SRAM part estimated) | none | 137.3 mW | 139.9 mW |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Feed rate, full-rate workload | 1000 per mille | 1000 | bench `+test=workload`, r46 signoff |
| In-order latency | at most 20 clk_core cycles | 15 | bench `+test=latency`, r46 signoff |
| RTL line / branch coverage | 90% / 90% | 100% / 100% | r46 signoff |
| Mutants caught, all / control | 85% / 70% | 100% / 100% (30 of 30, 20 of 20; one more drawn mutant proved equivalent) | r46 signoff |
| Outline | L, 1.6:1 box, notch 40% x 45% | die 339.12 x 213.84 um (72,518 um2 box), notch 135.648 x 97.2 um, frozen | flow/outline_frozen.json |
| Utilization over the L, scan flops counted | 52% | 51.5% | r46, floorplan generator (flow/floorplan.py) |
| Cells: estimate / planned / measured | about 50,000 / 97,849 synthesized | 97,828 synthesized, 114,186 placed after routing and ECO | specification, r46 |
| SLVT share | at most 28% | 11.9% | r46, clock report |
| Scan chains | 16, one clock domain each | 16, 19,979 flops, shift simulation passes | r46 |
| Setup, worst of modes and corners | 0 | +0.515 ps (func, SS, `g_bank[5].u_bank.wb_expected_q[8]` to `result_kind[4]`) | r46 signoff |
| Hold, worst of modes and corners | 0 | +0.71 ps (func, FF, input hold from `feed_b_data[2]`); between registers +0.77 ps (shift, FF, a merge entry register to the next one's scan input) | r46 signoff |
| Insertion delay clk_core / clk_half / clk_qtr, SS | 350 / 420 / 420 ps | 298.0 / 275.1 / 277.8 ps | r46, clock report |
| Insertion delay clk_core / clk_half / clk_qtr, FF | 350 / 420 / 420 ps | 214.5 / 182.2 / 192.3 ps | r46, clock report |
| Skew within clk_core, SS / FF, divider flops apart | 80 ps | 50.0 / 49.0 ps | r46, clock report |
| Skew within clk_half / clk_qtr / scan_clk, SS | 80 ps | 12.5 / 12.8 / 34.8 ps | r46, clock report |
| Divider clear input, setup slack at SS | at least 50 ps | 281.6 ps | r46, clock report |
| Crossing skew clk_half / clk_qtr, SS / FF | 80 ps | 28.3 / 17.8 ps; 34.9 / 14.5 ps | r46, clock report |
| Port skew at the clk_core port registers, SS | 5% of the period (47.1 ps) | 18.9 ps | r46 signoff |
| Register clock-pin slew, TT | 60 ps | 46.5 ps, no pin over | r46 signoff |
| Slew, Liberty limit | 320 ps | no pin over (319.8 ps worst, at SS) | r46 signoff |
| Static IR drop | 3% per rail | 2.16% (15.1 mV, VSS) | r46 signoff |
| Power, workload at TT | none | 139.9 mW (the SRAM macros' part is an estimate) | r46 signoff |
| Routing: opens, shorts, DRC | 0 | 0, 0, 0 | r46 signoff |
| LVS | pass | pass (metal traced to the cells' pins; the kit has no LVS deck) | r46 signoff |

Figures through the SRAM macros rest on their typical-only timing views and are estimates.

## Status

Closed in release 1.3 (commit cbde786, RTL of 748fa6e), function only:

* The four faults are mended at their causes, and each has a directed case that fails on
  the RTL before the mends and passes after them (`export` case 7, `window` cases 21 to 24,
  and case 25 for review row W-1).
* `signoff run signoff/merger.toml --only bench` passes all 12 runs, and `--only
  coverage,mutants` gives 855 of 857 lines, 391 of 392 branches, 30 of 30 drawn and 20 of 20
  control mutants. Four survivors of the first draw on this RTL got better tests (`window`
  cases 26 and 27, `timeout` case 16). The bench's new known limits are in the
  specification's verification section.
* `make model`: both protocol models pass with the span, rule 3's below-start case, retries
  that park and the run hold, and fail with each old rule put back.
* Two reviews of the change by engineers who had no part in it (W-1 to W-14), and the
  specification and interface follow them.

Closed in release 1.2 (r46, RTL bace557):

* Specification, interface, review table (DR-01 to DR-13, the second review's five cases,
  R3-1 to R3-17 from the review of the clock-structure change, C-1 to C-8 from the
  review of `CLOCK_PLAN=2`, and C-9 to C-19 from the review of the gate groups of 18 and
  the ECO's clock swap), protocol models
  (`make model`), reference model, RTL at full size and the testbench. Release 1.2's RTL was
  frozen at bace557; release 1.3's RTL, with the review rows W-1 to W-14, is not frozen
  while its layout misses timing ([doc/rtl_freeze.rst](doc/rtl_freeze.rst)).
* Sign-off command: SIGNOFF PASS on r46 (28 checks pass, the lock included; frozen,
  antenna, rebuilt, levels and faults have nothing to judge, and record is not compared
  because `--record` writes the figures). Nothing is pending, so `signoff/pending` has been
  removed, and the `--release` run at commit a491dae passes with 29 checks
  (runs/excerpts/r46/release.txt).
* Function: bench, coverage, mutants, gatesim and the rtl check pass (r46). The testbench
  catches all 30 drawn mutants and all 20 control mutants: the former survivor, bank 0's
  sweep pointer with `scan_q[2]` stuck at 0, fails the closure-time bound that the
  specification states and the `timeout.hex` run checks. The bench's known limits are
  listed in the specification's verification section.
* The four-state reset simulation passes on the RTL and, with the kit's cell models in Icarus,
  on r46's synthesized and final netlists: 41 releases of the core reset over a clk_qtr
  period and 56 test-mode exits, with the phase enables and outputs checked against the
  divided clocks in every cycle.
* Slack: setup, hold, output setup and output hold pass in func and shift at SS, TT and FF
  (r46). The ECO changes threshold flavors only, so no wire changes. Its timing sessions
  (flow/eco_timing.tcl) read each mode and corner as sign-off does and repair hold in rounds
  that read the constraints again on the swapped design
  ([runs/r40-eco-rounds.rst](runs/r40-eco-rounds.rst)). In r46 the setup session also took
  one clock-gate copy, which drives four registers in bank 7, to LVT, because the endpoint
  behind it had no data-path cell left to gain (-0.17 to +4.77 ps).
* Clocks: the project's clock report passes in func and shift at SS and FF, clk_core
  insertion included (298.0 ps at SS against 350). Sign-off's clocks check passes with a
  register clock-pin slew of 46.5 ps at TT and port skew of 18.9 ps at SS. Both crossings
  meet 80 ps at SS and FF, and the divider clear input has 281.6 ps of setup slack.
* Electrical: no pin over Liberty's 320 ps. test_mode's select inverters sit by their
  muxes and a buffer drives its far pins, put in after global routing
  (`TEST_MODE_BUFFER=1`, flow/test_mode_fix.tcl).
* Layout (r46): placement, macros, grid, routing (0 opens, shorts and rule violations, 1.25 m
  of wire), lvs, drc, ir, power.
* Logic: size, structure, equiv and crossings pass. Timing constraints: sdc, exceptions,
  constrained, corners and parasitics pass.
* Scan: 16 chains, 19,979 flops; the scan shift simulation passes through all 16 chains of
  r46's final netlist.
* Size: the specification takes the measured size as its planned size, beside the
  requirements' estimate of about 50,000.
* Hand-off views: `make views` wrote them from r46's final database, and all 15 read back
  (`scripts/check_views.py`). The Liberty models carry arcs for the feed and export ports,
  related to clk_core, with the multicycles that integration applies stated in the
  integration notes, as a late and an early model per corner. On r46's views the 34 sample arcs
  of every corner are within 0.01 ps of the block, and the check fails an arc more than 5 ps
  optimistic. In shift the views are written and read back with copies of the kit's
  sequential libraries whose clock gates pass the clock with SE held at 1, as sign-off and
  the ECO read them; the set that `make signoff` first wrote lacked them, and its shift
  SDCs missed sign-off's port slacks by up to 13.3 ps. `make views` at commit 6bd76f2
  wrote them again on r46's final database, within 0.01 ps of sign-off
  (runs/r46-release.rst). The LEF changed against release 1.1 on the south edge, where
  clk_core and scan_clk moved (integration notes, Pin map).
* Release 1.2: `make signoff` from a clean clone rebuilt every result from committed files
  in 3 h 21 min (r46), and three builds of it on three machines gave the same figures at
  every stage that each of them finished.

Open:

* Release 1.3's layout. Its RTL (748fa6e) has not been laid out to timing, so setup, the
  sign-off command (with its gatesim, equiv and rtl checks, which need the final netlist),
  `make acceptance` and `make views` have not been run on it, and the
  release 1.2 figures in this file are of the RTL before the mends. The banks' decide cycle
  came out of synthesis between 19 and 77 ps short with ideal clocks across the forms tried,
  where r46's RTL had 50 ps to spare, and the best tree stage ended at -54.4 ps with the
  worst endpoint on the grant path into the feed B record register
  ([runs/r47-rtl-mends.rst](runs/r47-rtl-mends.rst)). This misses the specification's
  clock period.
* The span stops at 63, so a new flow's first records that arrive more than 63 sequences
  below E on the lagging feed are still taken for duplicates (W-7). A gap filler that waits
  for a direct staging credit can still be passed by its gap's timeout closure (W-10).
  Both are stated in the documents.

The items below are of release 1.2 (r46), none of them a limit of the specification:

* The clock path ratio misses its target of 1.3, the tree's construction goal: 2.11 on
  r46's routed database, with 5,267 of 16,462 far sinks above 1.3, against 1.62 and 620 at
  its tree stage. The worst sink, `u_hash.record_a[290]`, lies 100.5 um from the pin with
  212.1 um of clock wire.
* The latest register, `u_merge.g_path[2].g_entry[0].order_q[0]`, sits 94.1 um from the pin
  behind three level-2 trim buffers. The trim counts rest on the placement estimate, on
  which this branch was early: the tree stage's latest register read 288.7 ps, and this
  one reads 298.0 ps routed.
* The SRAM trim leads each macro on the mean of its registers, so a read path into an early
  capture register can stay short after routing (C-19). In r46 one endpoint did, and the
  ECO's clock swap closed it.
* Of r46's 139.9 mW at TT, 104.5 mW is in the SRAM macros: 62.9 mW from their Liberty
  views and 41.6 mW from the limits file's per-macro figures. Whether the two count the
  same power was not examined; the figure is an estimate either way.
* Setup and hold meet with under 1 ps to spare (+0.515 and +0.71 ps). Flat timing at the
  chip, with its own parasitics around the block, can take more than that.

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
HOME, `.ci/run` took 24 minutes (commit 321f238, at the lowest priority beside r46's placement and tree stage).

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one flow stage each, into `build/flow/`; a stage is redone when the content of its inputs or its settings change; `CLOCK_PLAN=2` (the default: clock pins in bank 6's channel, trunks from the root down, clock nets on M6 and M7) with `GATE_GROUP=18` (at most 18 registers under one clock-gate copy), and `CLOCK_PLAN=1` for release 1.1's clocking with groups of 24; `cts` and `grt` end with hold repair in a session of each corner alone; the tree and global-route stages take `TREE_TRIM=1` (level-2 buffers of the core tree trimmed to the latest, each SRAM macro by its own paths), `TEST_MODE_BUFFER=1` (test_mode's select inverters by their muxes and a buffer by its far pins, after global routing) and `GRT_SETUP_MARGIN=10` (10 ps of setup margin in the repair after global routing) by default, and `TRUNK_WIDTH=5` (trunk nets five times the layer's width) and `GATE_CELL=` (the clock-gate copies' cell) when set (runs/r31-trunk-width.rst, runs/r37-sram-trim.rst); `TREE_TRIM=0 TEST_MODE_BUFFER=0 GRT_SETUP_MARGIN=0` give release 1.0's flow; `eco` and `final` work in the flow variant `eco`; `eco` applies threshold swaps, lists each SRAM's clock against its registers, then swaps thresholds for the last setup and hold misses in sessions of one mode and corner each (where a setup miss has no data-path cell left to gain, the capture register's clock driver one threshold slower, within the guards of the specification's ECO paragraph), hold in `ECO_HOLD_ROUNDS` rounds (3) that each read the constraints again on the swapped design (flow/eco_timing.tcl, runs/r40-eco-rounds.rst); with `ECO_EDIT=2` it also adds cells, repairs hold at the fast corner in func and shift, routes the design whole again and swaps thresholds once more (routes clean, closed nothing yet: runs/r20-routed-eco.rst); `ECO_EDIT=1` is the held-nets route of runs/r14 (not converged); `ECO_EDIT=3` adds a few cells (flow/eco_cells.tcl) and routes incrementally (stopped on DRT-1231, runs/r25-timing-eco.rst) |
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
| `signoff/` | the sign-off configuration and the specification's limits (a pending list, `signoff/pending`, stands there while a miss is open) |
| `runs/` | the table of runs, a record per run that decided something, and pictures |
| `doc/` | specification, interface, review table and integration notes |
