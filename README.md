# merger: sequence-gap merger for the telemetry probe

The merger takes one telemetry stream from two redundant 100GbE feeds, A and B, and gives the
host one copy in which every record appears once, in sequence order for its flow, or is counted
as lost. Records of 64 bytes arrive as two 256-bit beats per feed on clk_half; a flow-ID hash
picks one of eight flow banks, whose state and window macros decide per record whether it is
released, parked in the bank's 32-slot reorder ring or dropped as a duplicate. Direct, released
and configuration-reply records merge by timestamp onto a 512-bit export stream on clk_qtr.
The block is flat, in ASAP7, at clk_core = 1.0625 GHz with clk_half and clk_qtr divided on the
block, 21 SRAM macros, and modes `func` and `shift`.

![Routed layout, run r20 (r25 keeps its wires)](runs/img/r20_route.png)

The specification is [doc/specification.rst](doc/specification.rst); ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and notes for chip integration in
[doc/integration.rst](doc/integration.rst).

**No release has been made, and the design is not signed off.** The figures below come from
run **r25** (build/flow_r25, recorded in [runs/r25-timing-eco.rst](runs/r25-timing-eco.rst)),
unless a row names another run: r20's databases through detailed routing (RTL bace557;
built stage by stage by earlier commits whose stage inputs have the same content as this
commit's, by the flow's content stamps, and a clean clone rebuilt r20's synthesis,
floorplan, placement and tree bit for bit in r24), then `make signoff FLOW_DIR=build/flow_r25`
at commit 62b08eb, which redid the ECO and final stages and ran the sign-off (`--record`),
`make acceptance` and `make views` side by side. Its sign-off gives SIGNOFF OPEN: slack now
passes in every mode and corner, and clocks and electrical are open (runs/signoff.csv holds
its figures). The project's own scripts pass on r25 except the clock report's clk_core
insertion and skew.

r24, the first run of the whole flow from a clean clone (with an empty HOME), was meant as
release 1.0. Its change before global routing (a buffer on `test_mode`) moved the routing
and the scan_clk repeaters so that output hold in shift missed by 25.6 ps, and it stopped in
the ECO on a fault since fixed. That change was taken out again, and the release waits for a
clean-clone `make signoff` of the committed flow ([runs/r24-release-run.rst](runs/r24-release-run.rst)).

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Feed rate, full-rate workload | 1000 per mille | 1000 | bench `+test=workload`, r25 signoff |
| In-order latency | at most 20 clk_core cycles | 15 | bench `+test=latency`, r25 signoff |
| RTL line / branch coverage | 90% / 90% | 100% / 99.7% | r25 signoff |
| Mutants caught, all / control | 85% / 70% | 90% / 80% | r25 signoff |
| Outline | L, 1.6:1 box, notch 40% x 45% | die 339.12 x 213.84 um (72,518 um2 box), notch 135.648 x 97.2 um, frozen | flow/outline_frozen.json |
| Utilization over the L, scan flops counted | 52% | 51.5% | floorplan of r16 (r20's placement) |
| Cells: estimate / planned / measured | about 50,000 / 97,849 synthesized | 97,828 synthesized, 113,625 placed after routing and ECO | specification, r25 signoff |
| SLVT share | at most 28% | 11.7% | r25, clock report |
| Scan chains | 16, one clock domain each | 16, 19,979 flops, shift simulation passes | r25 |
| Setup, worst of modes and corners | 0 | +0.65 ps (func, SS, the merge's read pointer to `head_ok_q[1]`) | r25 signoff |
| Hold, worst of modes and corners | 0 | +0.47 ps (shift, FF, `scan_in[7]` to a scan flop's SI); output hold in shift at FF +0.57 ps | r25 signoff |
| Insertion delay clk_core / clk_half / clk_qtr, SS | 350 / 420 / 420 ps | 373.6 / 331.3 / 295.6 ps | r25, clock report |
| Insertion delay clk_core / clk_half / clk_qtr, FF | 350 / 420 / 420 ps | 267.6 / 226.5 / 190.5 ps | r25, clock report |
| Skew within clk_core, SS / FF, divider flops apart | 80 ps | 94.4 / 83.0 ps | r25, clock report |
| Skew within clk_half / clk_qtr / scan_clk, SS | 80 ps | 19.3 / 12.1 / 59.2 ps | r25, clock report |
| Divider clear input, setup slack at SS | at least 50 ps | 183.9 ps | r25, clock report |
| Crossing skew clk_half / clk_qtr, SS / FF | 80 ps | 47.1 / 51.9 ps; 42.4 / 62.5 ps | r25, clock report |
| Port skew at the clk_core port registers, SS | 5% of the period (47.1 ps) | 48.9 ps | r25 signoff |
| Register clock-pin slew, TT | 60 ps | 60.95 ps on 5 of 19,990 pins | r25 signoff |
| Slew, Liberty limit | 320 ps | 6 pins over at SS (368.3 ps worst), all on test_mode's net to the clock muxes | r25 signoff |
| Static IR drop | 3% per rail | 1.74% (12.2 mV) | r25 signoff |
| Power, workload at TT | none | 136.7 mW (104.5 mW of it in the SRAMs, an estimate) | r25 signoff |
| Routing: opens, shorts, DRC | 0 | 0, 0, 0 | r25 signoff |
| LVS | pass | pass (metal traced to the cells' pins; the kit has no LVS deck) | r25 signoff |

Figures through the SRAM macros rest on their typical-only timing views and are estimates.

## Status

Closed:

* Specification, interface, review table (DR-01 to DR-13, the second review's five cases, and
  R3-1 to R3-17 from the review of the clock-structure change), protocol models
  (`make model`), reference model, RTL at full size and the testbench; the RTL is frozen at
  bace557 ([doc/rtl_freeze.rst](doc/rtl_freeze.rst)).
* Function: bench, coverage, mutants, gatesim and the rtl check pass in r25's full run.
* The four-state reset simulation passes on the RTL and, with the kit's cell models in Icarus,
  on r25's synthesized and final netlists: 41 releases of the core reset over a clk_qtr
  period and 56 test-mode exits, with the phase enables and outputs checked against the
  divided clocks in every cycle.
* Slack: setup, hold, output setup and output hold pass in func and shift at SS, TT and FF
  (r25). The ECO's timing sessions (flow/eco_timing.tcl) read each mode and corner as
  sign-off does and swap thresholds only, so no wire changed: 4 swaps for setup, 69 for hold
  ([runs/r25-timing-eco.rst](runs/r25-timing-eco.rst)).
* Layout (r25): placement, macros, grid, routing (0 opens, shorts and rule violations, 1.26 m
  of wire), lvs, drc, ir, power.
* Logic: size, structure, equiv and crossings pass (r25).
* Timing constraints: sdc, exceptions, constrained, corners and parasitics pass (r25).
* Scan: 16 chains, 19,979 flops; the scan shift simulation passes through all 16 chains of
  r25's final netlist.
* Clocks: clk_half and clk_qtr meet insertion and skew, and both crossings meet 80 ps at SS
  and FF (r25); the divider flops drive only the clock muxes, and their clear input has
  183.9 ps of setup slack.
* Size: the specification takes the measured size as its planned size, beside the
  requirements' estimate of about 50,000.
* Hand-off views: `make views` wrote them from r25's final database, and all 15 read back
  (`scripts/check_views.py`); the standalone SDC gives every port slack as signed off. The
  Liberty models have no arcs for the ports on the divided clocks (`write_timing_model`
  cannot express them), so the integration notes give those ports at the clk_core pin.
* Acceptance: the crossing-skew table (both directions, SS and FF, from r25's clock report)
  and the reset simulation's phase table are in [doc/integration.rst](doc/integration.rst)
  and under [runs/excerpts/r25/](runs/excerpts/r25/).

Open (see `signoff/pending`, each row with its figure, cause and the fixes tried):

* Slew: six pins over 320 ps at SS (368.3 ps), all on `test_mode`'s net to the clock muxes,
  which the flow's repair skips because case analysis holds `test_mode` in both modes. A
  buffer at the port (r23), a buffer by the far pins before global routing (r24) and the same
  buffer in an ECO with incremental route (r26) did not close it; the next fix must also
  place the muxes' select inverters by their mux cells.
* Clock-pin slew at TT, 60.95 ps on five pins of two clock-gate copies in the merge; port skew
  at SS, 48.9 ps against 47.1 at a scan chain's last flop. Both need cell edits with new
  wires, and no ECO route on the routed database has finished (r21, r22, r26: the router stops
  on pins without access points, DRT-1231, on the same pins whatever the edits).
* clk_core insertion at SS (373.6 ps against 350) and clk_core skew (94.4 ps at SS, 83.0 at
  FF, against 80): the west banks hang on the latest branch of the tree. Three tree
  structures were routed or taken to global routing (r15, r19, r20), each recorded.
* Release 1.0: no clean-clone `make signoff` of the committed flow has run to its end. r24
  ran the whole flow from a clean clone with the test_mode buffer and was worse (see above);
  the committed flow is r20's through routing again, which a clean clone reproduces through
  the tree bit for bit (r24), and r25 is that routing with the committed ECO.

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
HOME, `.ci/run` took 20 minutes at six threads (commit ff2acd6).

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one flow stage each, into `build/flow/`; a stage is redone when the content of its inputs changes; `cts` and `grt` end with hold repair in a session of each corner alone; `eco` and `final` work in the flow variant `eco`; `eco` applies threshold swaps, lists each SRAM's clock against its registers, then swaps thresholds for the last setup and hold misses in sessions of one mode and corner each (flow/eco_timing.tcl); with `ECO_EDIT=2` it also adds cells, repairs hold at the fast corner in func and shift, routes the design whole again and swaps thresholds once more (routes clean, closed nothing yet: runs/r20-routed-eco.rst); `ECO_EDIT=1` is the held-nets route of runs/r14 (not converged); `ECO_EDIT=3` adds a few cells (flow/eco_cells.tcl) and routes incrementally (stopped on DRT-1231, runs/r25-timing-eco.rst) |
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
