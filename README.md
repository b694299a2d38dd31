# merger: sequence-gap merger for the telemetry probe

The merger takes one telemetry stream from two redundant 100GbE feeds, A and B, and gives the
host one copy in which every record appears once, in sequence order for its flow, or is counted
as lost. Records of 64 bytes arrive as two 256-bit beats per feed on clk_half; a flow-ID hash
picks one of eight flow banks, whose state and window macros decide per record whether it is
released, parked in the bank's 32-slot reorder ring or dropped as a duplicate. Direct, released
and configuration-reply records merge by timestamp onto a 512-bit export stream on clk_qtr.
The block is flat, in ASAP7, at clk_core = 1.0625 GHz with clk_half and clk_qtr divided on the
block, 21 SRAM macros, and modes `func` and `shift`.

![Placed layout, run r09](runs/img/place.png)

The specification is [doc/specification.rst](doc/specification.rst); ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and notes for chip integration in
[doc/integration.rst](doc/integration.rst).

## Status

Function figures (bench, coverage, mutants) come from commit f6ed90c, whose RTL is that of
0e1a9aa and unchanged since; layout figures name their run, and run records are in
[runs/](runs/README.rst). Runs r09 and r10 are the current RTL with the floorplan and tree
scripts of the commit that records them (r09: 7b16d74; r10: 42d31dd).

Closed:

* Specification, interface, review table (DR-01 to DR-13 and the second review's five cases),
  protocol models (`make model`), reference model, RTL at full size and the testbench.
* Function: `signoff run --only lock,design,bench,mutants` passes: twelve bench runs, feed rate
  1000 per mille, in-order latency 15 cycles, mutants 27 of 30 and 16 of 20 caught. Coverage
  (run outside CI) is 100% of lines and 99.7% of branches.
* The four-state reset simulation (`tests/reset_sim/run.sh`) passes.
* Placement on the L-shaped polygon die with scan flops in 16 chains; the flow's constraint
  gate, the own floorplan and scan check, and `signoff run --early` pass on the placed
  database (r09). After placement and repair, setup at SS met on every clock (run r03c,
  ideal clocks, placement parasitics; figures through the SRAMs are estimates).
* The scan shift simulation (`scripts/scan_shift/scan_shift.py`) passes through all 16 chains
  of the placed netlist.
* Clock tree (r10, placement parasitics): skew within clk_half, clk_qtr and scan_clk and at
  both crossings is within 80 ps at SS and FF; hold meets at SS and FF after repair with a
  5 ps margin; SLVT share 13.4%. On the tree database, `signoff run --only` equiv,
  structure, crossings, placement, grid and macros pass (r10).

Open (see `signoff/pending`):

* Size. The design synthesizes to 97,841 cells and places 101,433 instances before the clock
  tree (r09) and 115,090 after it (r10), twice the specification's estimate of 50,000 and above
  the limits file's ceiling of 100,000. MERGE_DEPTH is 3, the smallest depth that keeps full
  rate. The logic, not the merge depth, is what is large: the flow banks' slot searches and
  the lack of a MUX2 cell in ASAP7. `signoff`'s own size bar (1.5 times 100,000 synthesized
  cells) is met.
* Clock tree (r10). Insertion delay misses at SS on all three clocks (463, 439 and 476 ps
  against 350, 420 and 420) and meets at FF; the port wire to the generator in the middle of
  the die and the mux take 100 ps, and each tree level 30 ps. clk_core skew reads 380 ps,
  measured against the divider flops on the raw port. Setup after the tree's repair misses
  by 23.7 ps. The reset inputs' 0.94 ns bound missed by 37 ps before repair, because the
  input delay counts from the mean clock arrival.
* Global routing overflows at the ring's west edge (r09: 20,238 tracks), where 2,265 nets
  cross and only M6 runs over the macros; the 26 um ring channels cured the overflow of r08
  inside the ring; a partial placement blockage over the ring (r11) did not reduce the
  crossing. Detailed routing, GDS, IR drop, DRC, LVS, the full `signoff run` in both
  modes and the hand-off views (`make views`) have not run. The design is not signed off,
  and the RTL is not frozen.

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
| Synthesized cells | estimate about 50,000 placed | 97,841 synthesized, 101,433 placed, 115,090 after the tree | r09, r10 |
| SLVT share | at most 28% | 13.4% after the tree | r10 |
| Scan chains | 16, one clock domain each | 16 (14 clk_core, 1 clk_half, 1 clk_qtr), 19,977 flops, shift simulation passes | CI placement |
| Insertion delay clk_core / clk_half / clk_qtr, SS | 350 / 420 / 420 ps | 463 / 439 / 476 ps, open | r10 (placement parasitics) |
| Insertion delay clk_core / clk_half / clk_qtr, FF | 350 / 420 / 420 ps | 333 / 300 / 351 ps | r10 |
| Crossing skew clk_half / clk_qtr, SS | 80 ps | 26 / 60 ps | r10 |
| Skew within clk_half / clk_qtr / scan_clk, SS | 80 ps | 23 / 63 / 63 ps | r10 |
| Skew within clk_core, SS | 80 ps | 380 ps as measured against the divider flops on the raw port, open | r10 |
| Setup / hold after the tree and repair, worst of SS and FF | 0 | -23.7 / +5.0 ps | r10 (placement parasitics, estimate through the SRAMs) |
| Global route overflow | 0 | 20,238 tracks, open | r09 |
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
