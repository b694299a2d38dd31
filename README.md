# merger: sequence-gap merger for the telemetry probe

The merger takes one telemetry stream from two redundant 100GbE feeds, A and B, and gives the
host one copy in which every record appears once, in sequence order for its flow, or is counted
as lost. Records of 64 bytes arrive as two 256-bit beats per feed on clk_half; a flow-ID hash
picks one of eight flow banks, whose state and window macros decide per record whether it is
released, parked in the bank's 32-slot reorder ring or dropped as a duplicate. Direct, released
and configuration-reply records merge by timestamp onto a 512-bit export stream on clk_qtr.
The block is flat, in ASAP7, at clk_core = 1.0625 GHz with clk_half and clk_qtr divided on the
block, 21 SRAM macros, and modes `func` and `shift`.

![Routed layout, run r28 (release 1.0)](runs/img/r28_route.png)

The specification is [doc/specification.rst](doc/specification.rst); ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and notes for chip integration in
[doc/integration.rst](doc/integration.rst).

**Release 1.0 is commit b9ea081.** The commits after it add the records of runs r30 to r39,
five settings of the tree and global-route stages (`TRUNK_WIDTH`, `GATE_CELL`,
`TEST_MODE_BUFFER`, `TREE_TRIM`, `GRT_SETUP_MARGIN`), the session that puts test_mode's
buffer in after global routing (flow/test_mode_fix.tcl), and the lines about them here and
in the pending list. At their defaults the hooks do what they did for release 1.0: r36's
tree-stage database, built by the changed hooks from r20's placement with `TRUNK_WIDTH` and
`GATE_CELL` at their defaults, is byte-identical to r20's; the later settings add code that
runs only when they are set. `make` would redo the tree stage onwards, since the hooks'
files changed. **The design is not signed off:** sign-off
gives SIGNOFF OPEN, 25 checks pass and the clocks and electrical checks are open, and the
clock report misses clk_core insertion and skew (see Open below). Every figure here comes from run **r28**
([runs/r28-release.rst](runs/r28-release.rst)) unless a row names another run:
`make signoff FLOW_DIR=build/flow_r28 NUM_CORES=14` in a clean clone of commit 952ad2a with
an empty HOME, which built the design from synthesis to the final database in 2 h 39 min and
then ran the sign-off (`--record`, so runs/signoff.csv holds its figures), `make acceptance`
and `make views` side by side. The commits after 952ad2a change only documents, run records
and the pending list's wording, so release 1.0 builds the same design. The final database
is build/flow_r28/results/asap7/merger/eco/6_final.odb of that run (not committed).

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Feed rate, full-rate workload | 1000 per mille | 1000 | bench `+test=workload`, r28 signoff |
| In-order latency | at most 20 clk_core cycles | 15 | bench `+test=latency`, r28 signoff |
| RTL line / branch coverage | 90% / 90% | 100% / 99.7% | r28 signoff |
| Mutants caught, all / control | 85% / 70% | 90% / 80% | r28 signoff |
| Outline | L, 1.6:1 box, notch 40% x 45% | die 339.12 x 213.84 um (72,518 um2 box), notch 135.648 x 97.2 um, frozen | flow/outline_frozen.json |
| Utilization over the L, scan flops counted | 52% | 51.5% | floorplan of r16 (r20's placement, which r28 rebuilt bit for bit) |
| Cells: estimate / planned / measured | about 50,000 / 97,849 synthesized | 97,828 synthesized, 113,625 placed after routing and ECO | specification, r28 signoff |
| SLVT share | at most 28% | 11.7% | r28, clock report |
| Scan chains | 16, one clock domain each | 16, 19,979 flops, shift simulation passes | r28 |
| Setup, worst of modes and corners | 0 | +0.57 ps (func, SS, the merge's read pointer `read_q[3]` to `beats_q[1]`) | r28 signoff |
| Hold, worst of modes and corners | 0 | +0.52 ps (shift, FF, output hold at `export_data[207]`); between registers +0.6 ps (func, FF, two merge staging registers) | r28 signoff |
| Insertion delay clk_core / clk_half / clk_qtr, SS | 350 / 420 / 420 ps | 373.3 / 332.8 / 295.2 ps | r28, clock report |
| Insertion delay clk_core / clk_half / clk_qtr, FF | 350 / 420 / 420 ps | 267.4 / 227.7 / 190.2 ps | r28, clock report |
| Skew within clk_core, SS / FF, divider flops apart | 80 ps | 93.2 / 81.9 ps | r28, clock report |
| Skew within clk_half / clk_qtr / scan_clk, SS | 80 ps | 17.1 / 12.3 / 57.8 ps | r28, clock report |
| Divider clear input, setup slack at SS | at least 50 ps | 187.6 ps | r28, clock report |
| Crossing skew clk_half / clk_qtr, SS / FF | 80 ps | 49.3 / 51.4 ps; 38.2 / 61.8 ps | r28, clock report |
| Port skew at the clk_core port registers, SS | 5% of the period (47.1 ps) | 48.4 ps | r28 signoff |
| Register clock-pin slew, TT | 60 ps | 61.5 ps on 6 of 19,990 pins | r28 signoff |
| Slew, Liberty limit | 320 ps | 6 pins over at SS (377.7 ps worst), all on test_mode's net to the clock muxes | r28 signoff |
| Static IR drop | 3% per rail | 1.74% (12.2 mV) | r28 signoff |
| Power, workload at TT | none | 136.7 mW (104.5 mW of it in the SRAMs, an estimate) | r28 signoff |
| Routing: opens, shorts, DRC | 0 | 0, 0, 0 | r28 signoff |
| LVS | pass | pass (metal traced to the cells' pins; the kit has no LVS deck) | r28 signoff |

Figures through the SRAM macros rest on their typical-only timing views and are estimates.

## Status

Closed:

* Specification, interface, review table (DR-01 to DR-13, the second review's five cases, and
  R3-1 to R3-17 from the review of the clock-structure change), protocol models
  (`make model`), reference model, RTL at full size and the testbench; the RTL is frozen at
  bace557 ([doc/rtl_freeze.rst](doc/rtl_freeze.rst)).
* Function: bench, coverage, mutants, gatesim and the rtl check pass in r28.
* The four-state reset simulation passes on the RTL and, with the kit's cell models in Icarus,
  on r28's synthesized and final netlists: 41 releases of the core reset over a clk_qtr
  period and 56 test-mode exits, with the phase enables and outputs checked against the
  divided clocks in every cycle.
* Slack: setup, hold, output setup and output hold pass in func and shift at SS, TT and FF
  (r28). The ECO's timing sessions (flow/eco_timing.tcl) read each mode and corner as
  sign-off does and swap thresholds only, so no wire changed: 2 swaps for setup, 74 for hold
  after flow/eco.tcl's 146 ([runs/r28-release.rst](runs/r28-release.rst)).
* Layout (r28): placement, macros, grid, routing (0 opens, shorts and rule violations, 1.26 m
  of wire), lvs, drc, ir, power.
* Logic: size, structure, equiv and crossings pass (r28).
* Timing constraints: sdc, exceptions, constrained, corners and parasitics pass (r28).
* Scan: 16 chains, 19,979 flops; the scan shift simulation passes through all 16 chains of
  r28's final netlist.
* Clocks: clk_half and clk_qtr meet insertion and skew, and both crossings meet 80 ps at SS
  and FF (r28); the divider flops drive only the clock muxes, and their clear input has
  187.6 ps of setup slack.
* Size: the specification takes the measured size as its planned size, beside the
  requirements' estimate of about 50,000.
* Hand-off views: `make views` wrote them from r28's final database, and all 15 read back
  (`scripts/check_views.py`); the standalone SDC gives every port slack as signed off. The
  Liberty models have no arcs for the ports on the divided clocks (`write_timing_model`
  cannot express them), so the integration notes give those ports at the clk_core pin.
* Acceptance: the crossing-skew table (both directions, SS and FF, from r28's clock report)
  and the reset simulation's phase table are in [doc/integration.rst](doc/integration.rst)
  and under [runs/excerpts/r28/](runs/excerpts/r28/).
* Release 1.0: `make signoff` from a clean clone rebuilt every result from committed files
  (r28). Its synthesis, floorplan, placement and tree databases match r20's bit for bit; the
  global-route database differs in bytes although its log gives the same figures, so r28's
  wires and figures differ slightly from r25's. `signoff run signoff/merger.toml --release`
  was not run, because it passes only when nothing is open.

Open (see `signoff/pending`, each row with its figure, cause and the fixes tried):

* Slew (sign-off's electrical check): six pins over 320 ps at SS (377.7 ps), all on
  `test_mode`'s net to the clock muxes, which the flow's repair skips because case analysis
  holds `test_mode` in both modes. A buffer at the port (r23), a buffer by the far pins
  before global routing (r24) and the same buffer in an ECO with incremental route (r26) did
  not close it. The fourth, in r34 and again in r37, also moves the muxes' select inverters
  to their mux cells (`TEST_MODE_BUFFER=1`): routed, no pin of the design is over the limit
  (r37: worst 319.7 ps at SS, on another net). Before global routing the edit grew the global
  route of the clock trunk net `clktree_3_2` (r36, r37), so it now runs after global
  routing (flow/test_mode_fix.tcl). r39 ran it there and passed the electrical check with
  no pending row. It is off by default until a run with it is signed off
  ([runs/r37-sram-trim.rst](runs/r37-sram-trim.rst)).
* Clock-pin slew at TT, 61.5 ps on six pins of two clock-gate copies in the merge, and port
  skew at SS, 48.4 ps against 47.1 at a scan chain's last flop (sign-off's clocks check).
  Both need cell edits with new wires, and no ECO route on the routed database has finished
  (r21, r22, r26: the router stops on pins without access points, DRT-1231, on the same pins
  whatever the edits). Clock-gate groups of 18 registers met the leaf slew at the tree stage
  in r29, but that run's trunk change failed at global routing
  ([runs/r29-tree-span.rst](runs/r29-tree-span.rst)). r30 (below) passes this whole check
  when routed (port skew 34.4 ps, clock-pin slew 57.1 ps at TT), but not slack. r34's ICGx5
  gate copies read 67.5 ps at TT on 13 pins when routed. r37 met the port skew (36.9 ps) and
  read 71.4 ps at TT on 15 pins, on a 23-register merge leaf that r30 had at 57.1 ps: the
  gate copy's slews were r30's, and the leaf's routed wire lost 19 ps more. Smaller leaves
  (gate groups of at most 18 registers, without r29's trunk regrouping) are the fix at the
  cause and are not tried yet.
* clk_core insertion at SS (373.3 ps against 350) and clk_core skew (93.2 ps at SS, 81.9 at
  FF, against 80), from the project's clock report: the west banks hang on the latest branch
  of the tree, about 300 um from the clk_core pin window. Three tree structures were routed
  or taken to global routing (r15, r19, r20), and a fourth, with trunk groups bounded in
  span (r29), was stopped at global routing, where it split neighbouring merge registers
  over root branches of unequal delay. In r33 and r34 the trunk nets were made wider on M5
  and M6: at global routing the latest register came 66 ps earlier, but the kit's
  extraction rules, which sign-off reads too, give each layer one width and its resistance
  per um, so r34's routed clock was r28's (374.4 ps) and the repairs, made on the
  estimate, left hold at -19.3 ps ([runs/r31-trunk-width.rst](runs/r31-trunk-width.rst)).
  What is left of the insertion needs a floorplan change (the pin window or the macro rows
  nearer the west banks) or fewer stages.
  r30, after the release, trimmed every level-2 buffer of the tree to the latest: routed,
  the skew met 80 ps (62.0 ps at SS, 52.4 at FF) and both crossings improved, but insertion
  grew to 394.1 ps and three SRAM read paths missed setup by 3.27 ps, so it is not in the
  release, although sign-off's clocks check passes on it ([runs/r30-level2-trim.rst](runs/r30-level2-trim.rst)).
  `TREE_TRIM=1` is that trim with each SRAM macro's own count (midway between its read and
  its write registers' counts), and `GRT_SETUP_MARGIN=10` gives the repair after global
  routing 10 ps of setup margin. With both and test_mode's buffer, r37 passed slack at every
  mode and corner when routed (setup +0.63 ps at SS), with clk_core insertion 394.6 ps and
  skew 89.6 ps at SS (68.3 at FF), the skew pair being a register and bank 7's state macro,
  which the trim clocks early on purpose ([runs/r37-sram-trim.rst](runs/r37-sram-trim.rst)).
  r39 is r37 with test_mode's buffer put in after global routing: routed, clk_core skew
  meets 80 ps (67.4 ps at SS, 53.6 at FF) and insertion is 387.8 ps at SS, so its clock
  report misses insertion alone; sign-off passes electrical and clocks (clock-pin slew
  58.7 ps at TT, port skew 31.1 ps) with their pending rows taken out, and gives SIGNOFF FAIL
  on slack alone: 0.024 ps on one output-hold path in shift at FF (`export_data[242]`),
  which the ECO's own session read at +0.50 ps or better. r39 was built from r20's placement with the settings on the
  command line, not from a clean clone, and the Makefile's defaults stay release 1.0's.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/merger.toml --only lock,design,bench,mutants,coverage`, the four-state
reset simulation (`tests/reset_sim/run.sh`), the SymbiYosys proof of the clock and reset
module (`scripts/rtl_test_mode_equiv.sh`: with test_mode at 0 equal to that of 0e1a9aa, and
the phase counter equal to the divider), the own scripts' cases (`scripts/crossing_table.py`
and `scripts/spef_drop_nets.py`, each on a good and a bad input), and then `make ci-flow`:
the flow through placement, the flow's constraint gate (no unconstrained endpoint, no
constraint that matches nothing, legal macros, every supply pin connected), the own
floorplan and scan check, `signoff run --early` on the placed database, and `size`,
`structure` and `crossings` on it. From an empty build, in a clean clone with an empty
HOME, `.ci/run` took 24 minutes at six threads (commit 74700f5, beside a routing run).

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one flow stage each, into `build/flow/`; a stage is redone when the content of its inputs or its settings change; `cts` and `grt` end with hold repair in a session of each corner alone; `TRUNK_WIDTH=5` (trunk nets five times the layer's width), `GATE_CELL=` (the clock-gate copies' cell) and `TEST_MODE_BUFFER=1` (test_mode buffered) change the tree and global-route stages, and are off by default (runs/r31-trunk-width.rst); `eco` and `final` work in the flow variant `eco`; `eco` applies threshold swaps, lists each SRAM's clock against its registers, then swaps thresholds for the last setup and hold misses in sessions of one mode and corner each (flow/eco_timing.tcl); with `ECO_EDIT=2` it also adds cells, repairs hold at the fast corner in func and shift, routes the design whole again and swaps thresholds once more (routes clean, closed nothing yet: runs/r20-routed-eco.rst); `ECO_EDIT=1` is the held-nets route of runs/r14 (not converged); `ECO_EDIT=3` adds a few cells (flow/eco_cells.tcl) and routes incrementally (stopped on DRT-1231, runs/r25-timing-eco.rst) |
| `make flow` | the whole flow to GDS |
| `make ci-flow` | placement and the gates above |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package `rumur`) |
| `make picture` | `runs/img/place.png` from the placed database |
| `make signoff` | the flow to GDS, then side by side the full sign-off run (`--record`), `make acceptance` and `make views`, each logged in the flow folder |
| `make acceptance` | the project's own scripts on the final database, outputs kept in `build/flow/acceptance/`: scan shift through every chain, the reset simulation on the RTL and on the synthesized and final netlists, the clock report per mode and corner, and the crossing-skew table |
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
