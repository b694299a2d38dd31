RTL freeze
==========

The RTL is frozen at commit c12ff30: the sources that design.json lists, with MERGE_DEPTH 3.
It is declared with the routed run r15 (runs/r15-test-mode-phase.rst). From here an RTL
change needs a reason from a report, a review or a failing test, named in its commit; a
change asked for as an ECO leaves the RTL and the scripts as they are and comes as a script
on the frozen design's database.

History
-------

The RTL was first frozen at 0e1a9aa, with the routed runs r12 and r13. The full ``signoff
run`` on r13 then called for one RTL change: in shift, the clock divider, which the raw
clk_core still runs, reached 3,096 scan flops through the phase enables, a clk_core to
scan_clk crossing that signoff's constrained check wants bounded, and the paths of about
1.2 ns could not meet a bound within the specification's 0.94 ns. Commit c12ff30 makes
test_mode hold the four phase enables and the two phase registers' inputs at 0
(rtl/merger_clock_reset.sv), which removes the crossing; in function mode (test_mode = 0)
the logic is unchanged. Bench, coverage, mutants and the four-state reset simulation give
the same figures as before it.

Why now
-------

r15 is the run of c12ff30 through detailed routing, the ECO and a full ``signoff run``.
Its full sign-off (runs/r15) passes equiv, gatesim, structure, crossings, exceptions, sdc,
lvs, drc, routing, ir and power, among others; its constrained check failed only because the
pending row of the shift crossing matched nothing, and the row was removed. What is still
open is layout and timing, not logic:

* setup at SS, -60.7 ps on 16 endpoints, mostly from bank 7's state macro read data, whose
  clock arrives 43 ps after that of the registers it feeds; the reset inputs' bound;
* one pin over the slew limit and one register clock pin over 60 ps at TT;
* clock-tree figures: insertion delay on clk_core and clk_half at SS, clk_core skew
  against the divider flops.

signoff's rtl check fails on c12ff30; it passes between the RTL of 0e1a9aa and the same
netlist, and the two RTL versions differ only in the test_mode terms that the check holds
at 0. That is a 'tool:' row of signoff/pending, with scripts/rtl_test_mode_equiv.sh standing
in. No report of r15 names a fault of the RTL. The size of the logic (see below) is the one
figure that the RTL decides; it stays open in signoff/pending.

Coverage now runs in CI with the other function checks (``make test``).

The outline
-----------

The outline is frozen with the RTL. flow/outline_frozen.json holds the die and notch that
flow/floorplan.py sized from the synthesized netlist of this RTL, and the floorplan stage
passes it to flow/floorplan.py with ``--frozen``, which then keeps the outline whatever the
netlist. The outline was sized from the netlist of 0e1a9aa and is the same for c12ff30 (die,
core and notch below; r12, r13 and r15 are built on it).

Figures of the frozen RTL (c12ff30), from flow/floorplan.py on r15's synthesized netlist (its
outline.json, generated):

================================================  ===================================
Item                                              Value
================================================  ===================================
Synthesized instances                             97,376
Flops (all swapped for SDFH scan flops)           19,979
Standard-cell area with scan flops                14,792.8 um2
Macro area (21 macros)                            14,747.04 um2
Tap cells (estimate)                              12,135
Utilization over the L (cells, taps, macros)      51.4% (target 52%)
Die, bounding box                                 339.12 x 213.84 um
Die, notch (upper right)                          135.648 x 97.2 um
Core, bounding box (1.08 um margin)               336.96 x 211.68 um, from (1.08, 1.08)
Core, notch                                       135.648 x 97.2 um, from (202.392, 115.56)
Core area                                         58,142.71 um2
================================================  ===================================

Instances against the specification's estimate of about 50,000 (the flow's standard cells;
taps and macros excluded):

================================================  ===========  ===========
Database                                          r15          r12
================================================  ===========  ===========
synthesized (1_2_yosys.v)                         97,376       97,841
placed, before the tree (3_place.odb)             102,622      101,773
after the tree and its repair (4_cts.odb)         116,850      115,388
after the global-route repair (5_1_grt.odb)       119,443      117,612
================================================  ===========  ===========

r15 places more cells than r12 because its repair aims 20% under the slew limit (4,215
buffers in placement against 2,917) and the tree stage added 8,524 hold buffers against
5,366. The flow's session loads both corners and gives the divided clocks the slow
corner's latency up to the divider at the fast corner too; the one hold miss that repair
left (scan_in[15] to ``u_export.offered_q``, on clk_qtr) reads so. How many of the hold
buffers answer such misses was not counted.

signoff's size check passes (synthesized cells within 1.5 times the limits file's 100,000),
but the placed design is about twice the estimate and above 100,000 after the tree and
repair. MERGE_DEPTH 2 loses feed rate (runs/r02), and the size comes from the logic (no MUX2
cell in the kit, the banks' slot searches), so it is listed in signoff/pending rather than
cured by the merge depth.
