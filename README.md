# merger: sequence-gap merger for the telemetry probe

The merger takes one telemetry stream from two redundant 100GbE feeds, A and B, and gives the
host one copy in which every record appears once, in sequence order for its flow, or is counted
as lost. Records of 64 bytes arrive as two 256-bit beats per feed on clk_half; a flow-ID hash
picks one of eight flow banks, whose state and window macros decide per record whether it is
released, parked in the bank's 32-slot reorder ring or dropped as a duplicate. Direct, released
and configuration-reply records merge by timestamp onto a 512-bit export stream on clk_qtr.
The block is flat, in ASAP7, at clk_core = 1.0625 GHz with clk_half and clk_qtr divided on the
block, 21 SRAM macros, and modes `func` and `shift`.

![Placed layout, run r12](runs/img/r12_place.png)

The specification is [doc/specification.rst](doc/specification.rst); ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and notes for chip integration in
[doc/integration.rst](doc/integration.rst).

## Status

Function figures (bench, coverage, mutants) come from commit f6ed90c, whose RTL is that of
0e1a9aa and unchanged since; layout figures name their run, and run records are in
[runs/](runs/README.rst). Run r12 is the current RTL with the flow of commit 05929f3 (the
placement region of 66beb60 and the global-route setting of 05929f3); r09 and r10 are the
same RTL with the floorplan and tree scripts of 7b16d74 and 42d31dd.

Closed:

* Specification, interface, review table (DR-01 to DR-13 and the second review's five cases),
  protocol models (`make model`), reference model, RTL at full size and the testbench.
* Function: `signoff run --only lock,design,bench,mutants` passes: twelve bench runs, feed rate
  1000 per mille, in-order latency 15 cycles, mutants 27 of 30 and 16 of 20 caught. Coverage
  (run outside CI) is 100% of lines and 99.7% of branches.
* The four-state reset simulation (`tests/reset_sim/run.sh`) passes.
* Placement on the L-shaped polygon die with scan flops in 16 chains; the flow's constraint
  gate, the own floorplan and scan check, and `signoff run --early` pass on the placed
  database (r12). After placement and repair, setup at SS met on every clock (run r03c,
  ideal clocks, placement parasitics; figures through the SRAMs are estimates).
* The scan shift simulation (`scripts/scan_shift/scan_shift.py`) passes through all 16 chains
  of the placed netlist.
* Global routing with no overflow (r12): a placement region keeps the logic west of the notch
  during global placement (flow/east_region.tcl), so that only the ring's data and the
  export row's inputs cross the ring's west edge (1,763 nets, from 2,248 in r09), and global
  routing holds back a tenth of M6 and M7 instead of a quarter (flow/pre_global_route.tcl).
* Clock tree (r12, placement parasitics): skew within clk_half, clk_qtr and scan_clk and at
  both crossings is within 80 ps at SS and FF; SLVT share 14.2%. On the r12 global-route database,
  `signoff run --only` equiv, structure, crossings, placement, grid and macros pass.

Open (see `signoff/pending`):

* Size. The design synthesizes to 97,841 cells and places 101,773 instances before the clock
  tree, 115,388 after it and 117,612 after the global-route repair (r12), twice the
  specification's estimate of 50,000 and above the limits file's ceiling of 100,000.
  MERGE_DEPTH is 3, the smallest depth that keeps full rate. The logic, not the merge depth,
  is what is large: the flow banks' slot searches and the lack of a MUX2 cell in ASAP7.
  `signoff`'s own size bar (1.5 times 100,000 synthesized cells) is met.
* Clock tree (r12). Insertion delay misses at SS on all three clocks (559, 463 and 493 ps
  against 350, 420 and 420) and on clk_core at FF (431 ps). The worst clk_core sink is ring
  data macro 3's clock: with no logic under the notch, flow/post_cts.tcl hangs the ring
  macros' clocks on tree nets 69 to 157 um away. Before that, in r10, the port wire to the
  generator in the middle of the die and the mux took 100 ps and each tree level 30 ps.
  clk_core skew reads 405 ps, measured against the divider flops on the raw port.
* Timing after the global-route repair (r12, global-route parasitics, worst of SS and FF):
  setup -59.4 ps (37 endpoints, into bank 3's state macro address, arbiter to merge and
  banks, inside the banks) and hold -18.9 ps on a scan input; figures through the SRAMs are
  estimates. The reset inputs' 0.94 ns bound missed before repair, because the input delay
  counts from the mean clock arrival.
* Detailed routing of r12 (12 threads, 3 h 18 min) ended with no violation after seven
  iterations (54,972 after the first), and no antenna violation; memory peaked at 47.7 GB
  (see runs/r12-notch-region.rst). The final stage then stopped in the flow's
  final_report.tcl (ODB-1111, deleting a system-reserved obstruction), so there is no GDS
  yet. IR drop, DRC, LVS, timing after routing, the full `signoff run` in both modes and the
  hand-off views (`make views`) have not run. The design is not signed off, and the RTL is
  not frozen.

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Feed rate, full-rate workload | 1000 per mille | 1000 | bench `+test=workload` |
| In-order latency | at most 20 clk_core cycles | 15 | bench `+test=latency` |
| RTL line / branch coverage | 90% / 90% | 100% / 99.7% | `signoff --only coverage` |
| Mutants caught, all / control | 85% / 70% | 90% / 80% | `signoff --only mutants` |
| Setup at SS after placement, clk_core | within about 5% (-47 ps) | 0.0 ps after repair | r03c (ideal clocks, estimate through the SRAMs) |
| Setup at SS after placement, clk_half / clk_qtr | within about 5% | no failing endpoint | r03c |
| Starting utilization over the L, scan flops counted | 52% | 51.4% (52.4% placed) | r03 |
| Outline | L, 1.6:1 box, notch 40% x 45% | die 339.12 x 213.84 um, notch 135.6 x 97.2 um (1.59:1) | r03 |
| Synthesized cells | estimate about 50,000 placed | 97,841 synthesized, 101,773 placed, 115,388 after the tree, 117,612 after the global-route repair | r12 |
| SLVT share | at most 28% | 14.2% after the tree | r12 |
| Scan chains | 16, one clock domain each | 16 (14 clk_core, 1 clk_half, 1 clk_qtr), 19,977 flops, shift simulation passes | CI placement |
| Insertion delay clk_core / clk_half / clk_qtr, SS | 350 / 420 / 420 ps | 559 / 463 / 493 ps, open | r12 (placement parasitics) |
| Insertion delay clk_core / clk_half / clk_qtr, FF | 350 / 420 / 420 ps | 431 / 329 / 359 ps, clk_core open | r12 |
| Crossing skew clk_half / clk_qtr, SS | 80 ps | 35 / 58 ps | r12 |
| Skew within clk_half / clk_qtr / scan_clk, SS | 80 ps | 32 / 35 / 57 ps | r12 |
| Skew within clk_core, SS | 80 ps | 405 ps as measured against the divider flops on the raw port, open | r12 |
| Setup / hold after the tree and repair, worst of SS and FF | 0 | -61.9 / -11.9 ps | r12 (placement parasitics, estimate through the SRAMs) |
| Setup / hold after the global-route repair, worst of SS and FF | 0 | -59.4 / -18.9 ps | r12 (global-route parasitics, estimate through the SRAMs) |
| Global route overflow | 0 | 0 | r12 |
| Setup and hold after routing, IR drop, DRC, LVS | signoff | not run | |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/merger.toml --only lock,design,bench,mutants`, the four-state
reset simulation (`tests/reset_sim/run.sh`), and then `make ci-flow`: the flow through
placement, the flow's constraint gate (no unconstrained endpoint, no constraint that matches
nothing, legal macros, every supply pin connected), the own floorplan and scan check,
`signoff run --early` on the placed database, and `size`, `structure` and `crossings` on it.
From an empty build it took 29 minutes at six threads (commit 2a5e045).

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each, into `build/flow/`; a stage is redone when the content of its inputs changes |
| `make flow` | the whole flow to GDS |
| `make ci-flow` | placement and the gates above |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package `rumur`) |
| `make picture` | `runs/img/place.png` from the placed database |
| `make signoff` | the full sign-off run and the project's own scripts |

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
