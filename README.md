# merger: sequence-gap merger for the telemetry probe

The merger takes one telemetry stream from two redundant 100GbE feeds, A and B, and gives the
host one copy in which every record appears once, in sequence order for its flow, or is counted
as lost. Records of 64 bytes arrive as two 256-bit beats per feed on clk_half; a flow-ID hash
picks one of eight flow banks, whose state and window macros decide per record whether it is
released, parked in the bank's 32-slot reorder ring or dropped as a duplicate. Direct, released
and configuration-reply records merge by timestamp onto a 512-bit export stream on clk_qtr.
The block is flat, in ASAP7, at clk_core = 1.0625 GHz with clk_half and clk_qtr divided on the
block, 21 SRAM macros, and modes `func` and `shift`.

![Routed layout of release 1.3 (run r48)](runs/img/r48_route.png)

The specification is [doc/specification.rst](doc/specification.rst); ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and notes for chip integration in
[doc/integration.rst](doc/integration.rst).

**Release 1.3 is commit c4f5a77, and it is signed off.** It mends four faults that lost
delivered records or exported a ring slot that no feed wrote (commits a697555 to 748fa6e): a
feed reset at the edge that granted a waiting record, a lookup granted between the release
steps of a run, a retry under rule 7 that never parked, and a late record below a new flow's
first record taken for a duplicate. Commit d7d5ced then takes the record registers' grants off
the release round robin and the 32-flag OR of the leaving slots, without changing behavior
(`scripts/rtl_grant_path_proof.sh` proves both modules equal to 748fa6e's), so the layout meets
timing on the frozen outline. Run **r48** ([runs/r48-release.rst](runs/r48-release.rst)) is
`make signoff FLOW_DIR=build/flow_r48 NUM_CORES=12` in a clean clone of commit d7d5ced with
the locked limits beside it and an empty HOME, 3 h 17 min from an empty build folder:
SIGNOFF PASS with 28 checks (the lock included), every own script passing, the project's
clock report passing in func and shift at SS and FF, and all 15 hand-off views read back.
Commit c4f5a77 adds r48's sign-off figures (runs/signoff.csv), and `signoff run
signoff/merger.toml --release` on r48's databases at that commit gives SIGNOFF PASS with 29
checks, its record check comparing the figures with runs/signoff.csv. The
commits after d7d5ced add a proof script and its cases to the test command and change
records and documents, and every flow stage's inputs are those of d7d5ced. The figures below are
r48's unless a row names another run.

Release 1.2 (commit a491dae, run r46) was signed off on the RTL before the mends. It moved
clk_core and scan_clk into bank 6's channel, the nearest column to the farthest clock sink,
built the trunks from the root down, routed clock nets on M6 and M7 and put at most 18
registers under one clock-gate copy (`CLOCK_PLAN=2`, the Makefile's default; the
specification's Pins and Clock tree sections), and release 1.3 keeps that flow. Release 1.1
(commit 8dfcac7, run r41) gave SIGNOFF PASS but missed the clk_core insertion limit at SS, and
`make signoff CLOCK_PLAN=1` still builds its clocking. Release 1.0 (commit b9ea081, run r28)
was not signed off.

| Figure at SS unless named | Limit | Release 1.2 (r46) | Release 1.3 (r48) |
|---|---|---|---|
| clk_core insertion, latest register / SRAM | 350 ps | 298.0 / 265.2 ps | 291.3 / 259.1 ps |
| clk_core insertion at FF | 350 ps | 214.5 ps | 213.8 ps |
| clk_core skew, SS / FF | 80 ps | 50.0 / 49.0 ps | 42.6 / 47.4 ps |
| clk_half / clk_qtr insertion | 420 ps | 275.1 / 277.8 ps | 271.9 / 275.1 ps |
| Crossing skew clk_half, SS / FF | 80 ps | 28.3 / 34.9 ps | 26.3 / 33.2 ps |
| Crossing skew clk_qtr, SS / FF | 80 ps | 17.8 / 14.5 ps | 17.7 / 16.1 ps |
| Clock path to the latest register / its distance from the pin | target 1.3 times | 177.3 / 94.1 um | 275.1 / 193.0 um |
| Worst path ratio of sinks 100 um or more from the pin | target 1.3 | 2.11 (5,267 of 16,462 above 1.3) | 1.67 (1,900 of 16,632 above 1.3) |
| Setup / hold, worst of modes and corners | 0 | +0.52 / +0.71 ps | +0.58 / +0.74 ps |
| Register clock-pin slew at TT | 60 ps | 46.5 ps | 45.3 ps |
| Power, workload at TT (SRAM part estimated) | none | 139.9 mW | 140.6 mW |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Feed rate, full-rate workload | 1000 per mille | 1000 | bench `+test=workload`, r48 signoff |
| In-order latency | at most 20 clk_core cycles | 15 | bench `+test=latency`, r48 signoff |
| RTL line / branch coverage | 90% / 90% | 99.8% / 99.7% (863 of 865 lines, 397 of 398 branches; the order-number guard, `rtl/merger_merge.sv` 365 and 366, is not reached) | r48 signoff |
| Mutants caught, all / control | 85% / 70% | 100% / 100% (30 of 30, 20 of 20; one more drawn mutant proved equivalent and one set aside by rule) | r48 signoff |
| Outline | L, 1.6:1 box, notch 40% x 45% | die 339.12 x 213.84 um (72,518 um2 box), notch 135.648 x 97.2 um, frozen | flow/outline_frozen.json |
| Utilization over the L, scan flops counted | 52% | 51.9% | r48, floorplan generator (flow/floorplan.py) |
| Cells: estimate / planned / measured | about 50,000 / 97,849 synthesized | 99,982 synthesized, 116,716 in the final database after routing and ECO | specification, r48 |
| SLVT share | at most 28% | 12.9% | r48, clock report |
| Scan chains | 16, one clock domain each | 16, 20,059 flops, shift simulation passes | r48 |
| Setup, worst of modes and corners | 0 | +0.577 ps (func, SS, `g_bank[3].u_bank.result_kind[1]` to `express_valid_q`) | r48 signoff |
| Hold, worst of modes and corners | 0 | +0.741 ps (func and shift, FF, `u_ingress_b.entry_q[0][203]` to the scan input of `entry_q[1][452]`) | r48 signoff |
| Insertion delay clk_core / clk_half / clk_qtr, SS | 350 / 420 / 420 ps | 291.3 / 271.9 / 275.1 ps | r48, clock report |
| Insertion delay clk_core / clk_half / clk_qtr, FF | 350 / 420 / 420 ps | 213.8 / 179.5 / 188.0 ps | r48, clock report |
| Skew within clk_core, SS / FF, divider flops apart | 80 ps | 42.6 / 47.4 ps | r48, clock report |
| Skew within clk_half / clk_qtr / scan_clk, SS | 80 ps | 9.7 / 15.0 / 38.6 ps | r48, clock report |
| Divider clear input, setup slack at SS | at least 50 ps | 265.2 ps | r48, clock report |
| Crossing skew clk_half / clk_qtr, SS / FF | 80 ps | 26.3 / 17.7 ps; 33.2 / 16.1 ps | r48, clock report |
| Port skew at the clk_core port registers, SS | 5% of the period (47.1 ps) | 19.1 ps | r48 signoff |
| Register clock-pin slew, TT | 60 ps | 45.3 ps, no pin over | r48 signoff |
| Slew, Liberty limit | 320 ps | no pin over (318.9 ps worst, at SS) | r48 signoff |
| Static IR drop | 3% per rail | 2.16% (15.1 mV, VSS) | r48 signoff |
| Power, workload at TT | none | 140.6 mW (the SRAM macros' part is an estimate) | r48 signoff |
| Routing: opens, shorts, DRC | 0 | 0, 0, 0 | r48 signoff |
| LVS | pass | pass (metal traced to the cells' pins; the kit has no LVS deck) | r48 signoff |

Figures through the SRAM macros rest on their typical-only timing views and are estimates.

## Status

Closed in release 1.3 (r48, RTL d7d5ced):

* The four faults are mended at their causes, and each has a directed case that fails on
  the RTL before the mends and passes after them (`export` case 7, `window` cases 21 to 24,
  and case 25 for review row W-1). Four survivors of the first mutant draw on the mended
  RTL got better tests (`window` cases 26 and 27, `timeout` case 16). The bench's new known
  limits are in the specification's verification section.
* `make model`: both protocol models pass with the span, rule 3's below-start case, retries
  that park and the run hold, and fail with each old rule put back.
* Two reviews of the change, each made apart from its writing, gave rows W-1 to W-14, and the specification and interface follow them. The interface also states the
  conflict alternation, the timestamps' time base, which copy of a record carried by both
  feeds wins, and the CONFIG_B count of a feed B record at R - 2.
* The grant path: d7d5ced takes the record registers' grants off the release round robin
  and the OR of the 32 leaving flags. `scripts/rtl_grant_path_proof.sh`, in `make test`,
  proves the arbiter and the flow bank equal to 748fa6e's and fails on a planted fault of
  each. Release 1.3's RTL is frozen at d7d5ced ([doc/rtl_freeze.rst](doc/rtl_freeze.rst)).
* Sign-off command: SIGNOFF PASS on r48 (28 checks pass, the lock included; frozen,
  antenna, rebuilt, levels and faults have nothing to judge, and record is not compared
  because `--record` writes the figures). Nothing is pending. The `--release` run at commit
  c4f5a77 passes with 29 checks (runs/excerpts/r48/release.txt).
* Function: bench, coverage, mutants, gatesim, equiv and the rtl check pass (r48). The
  testbench catches all 30 drawn mutants and all 20 control mutants.
* The four-state reset simulation passes on the RTL and, with the kit's cell models in Icarus,
  on r48's synthesized and final netlists: 41 releases of the core reset over a clk_qtr
  period and 56 test-mode exits, with the phase enables and outputs checked against the
  divided clocks in every cycle.
* Slack: setup, hold, output setup and output hold pass in func and shift at SS, TT and FF
  (r48). The ECO changes threshold flavors only, so no wire changes: 81 cells to SLVT, then
  four cells on paths within 0.5 ps of 0 at SS and one launch register for hold at FF. Its
  timing sessions (flow/eco_timing.tcl) read each mode and corner as sign-off does and
  repair hold in rounds that read the constraints again on the swapped design
  ([runs/r40-eco-rounds.rst](runs/r40-eco-rounds.rst)). No clock driver was swapped.
* Clocks: the project's clock report passes in func and shift at SS and FF (clk_core
  insertion 291.3 ps at SS against 350). Sign-off's clocks check passes with a register
  clock-pin slew of 45.3 ps at TT and port skew of 19.1 ps at SS. Both crossings meet 80 ps
  at SS and FF, and the divider clear input has 265.2 ps of setup slack.
* Electrical: no pin over Liberty's 320 ps. test_mode's select inverters sit by their
  muxes and a buffer drives its far pins, put in after global routing
  (`TEST_MODE_BUFFER=1`, flow/test_mode_fix.tcl).
* Layout (r48): placement, macros, grid, routing (0 opens, shorts and rule violations, 1.26 m
  of wire), lvs, drc, ir, power.
* Logic: size, structure, equiv and crossings pass. Timing constraints: sdc, exceptions,
  constrained, corners and parasitics pass.
* Scan: 16 chains, 20,059 flops; the scan shift simulation passes through all 16 chains of
  r48's final netlist.
* Size: the specification's planned size is run r16's measured 97,849 cells, beside the
  requirements' estimate of about 50,000; r48 synthesized 99,982, 2.2% more, and sign-off's
  size check passes.
* Hand-off views: `make views` wrote them from r48's final database, and all 15 read back
  (`scripts/check_views.py`), every port slack within 0.01 ps of sign-off's in func and shift
  at SS and FF. The Liberty models carry arcs for the feed and export ports, related to
  clk_core, with the multicycles that integration applies stated in the integration notes,
  as a late and an early model per corner. Pins and outline are those of release 1.2.
* Release 1.3: `make signoff` from a clean clone rebuilt every result from committed files
  in 3 h 17 min (r48).

Closed before and still standing: the specification, interface, review table (DR-01 to
DR-13, the second review's five cases, R3-1 to R3-17, C-1 to C-19), reference model and
protocol models; release 1.2 (r46) and its records.

Open:

* The span stops at 63, so a new flow's first records that arrive more than 63 sequences
  below E on the lagging feed are still taken for duplicates (W-7). A gap filler that waits
  for a direct staging credit can still be passed by its gap's timeout closure (W-10).
  Both are stated in the documents.
* The order-number guard in the merge (`rtl/merger_merge.sv` lines 365 and 366) is reached
  by no run. The bench's end-of-run accounting only bounds below-start drops, so rule 3's
  loss is checked by directed cases alone. A closure granted between two steps of another
  flow's run while the filler waits (the W-2 form) has no directed case. The bank_pipeline
  protocol model leaves out the retry park, the hold's last part and the closure hold. The
  specification states each.
* The synthesized decide cycle depends on how ABC maps the whole flattened design: r48's
  synthesis read -5.1 ps there with ideal clocks, and the tree stage's repair closed it
  ([runs/r47-rtl-mends.rst](runs/r47-rtl-mends.rst), runs/r48-release.rst). An RTL edit
  anywhere can move it again.

The items below are of release 1.3 (r48), none of them a limit of the specification:

* The clock path ratio misses its target of 1.3, the tree's construction goal: 1.67 on
  r48's routed database, with 1,900 of 16,632 far sinks above 1.3. The worst sink,
  `u_hash.record_b[82]`, lies 101.5 um from the pin with 169.3 um of clock wire.
* Of r48's 140.6 mW at TT, the SRAM macros' part comes from their Liberty views and the
  limits file's per-macro figures. Whether the two count the same power was not examined;
  the figure is an estimate either way.
* Setup and hold meet with under 1 ps to spare (+0.577 and +0.741 ps). Flat timing at the
  chip, with its own parasitics around the block, can take more than that.
* r48 was built once, on one machine at 12 threads.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/merger.toml --only lock,design,bench,mutants,coverage`, the four-state
reset simulation (`tests/reset_sim/run.sh`), the SymbiYosys proof of the clock and reset
module (`scripts/rtl_test_mode_equiv.sh`: with test_mode at 0 equal to that of 0e1a9aa, and
the phase counter equal to the divider), the proof of d7d5ced's grant-path change
(`scripts/rtl_grant_path_proof.sh`: the arbiter and the flow bank equal to 748fa6e's, with a
planted fault of each that must fail), the own scripts' cases (`scripts/crossing_table.py`
and `scripts/spef_drop_nets.py`, each on a good and a bad input; the clock report and the
clock path table on a small placed and routed design with bad cases,
`tests/cases/clock_report/run.sh`; the Liberty check on a good and an optimistic model),
and then `make ci-flow`:
the flow through placement, the flow's constraint gate (no unconstrained endpoint, no
constraint that matches nothing, legal macros, every supply pin connected), the own
floorplan and scan check, `signoff run --early` on the placed database, and `size`,
`structure` and `crossings` on it. From an empty build, in a clean clone with an empty
HOME, `.ci/run` passed in 22 minutes (commit 6ac0df1, at the lowest priority beside r48's release run).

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
