RTL freeze
==========

The RTL is frozen at commit 0e1a9aa: the sources that design.json lists, with MERGE_DEPTH 3.
It is declared with the routed runs r12 and r13 (runs/r12-notch-region.rst,
runs/r13-final-signoff-eco.rst). From here an RTL change needs a reason from a report, a
review or a failing test, named in its commit; a change asked for as an ECO leaves the RTL
and the scripts as they are and comes as a script on the frozen design's database.

Why now
-------

r12 is the first run of this RTL through detailed routing, and r13 the first through the
ECO, GDS and a full ``signoff run``. On r13 the design routes with no violation, and
signoff's equiv, rtl, gatesim, structure, crossings, lvs, drc, routing, ir and power checks
pass (see runs/r13). What is still open is layout and constraints, not logic:

* setup misses of tens of picoseconds at SS after the threshold-swap ECO, on paths that
  the flow's repair shortens with sizing and buffers (the ECO that adds cells is still to
  be built), with the SLVT share at about 14% of the 28% allowed;
* clock-tree figures: insertion delay on clk_core and clk_qtr at SS, clk_core skew against
  the divider flops, slow edges at a few register clock pins;
* the reset inputs' bound.

No report of r09 to r13 names a fault of the RTL. The size of the logic (see below) is the
one figure that the RTL decides; it stays open in signoff/pending.

Coverage now runs in CI with the other function checks (``make test``).

The outline
-----------

The outline is frozen with the RTL. flow/outline_frozen.json holds the die and notch that
flow/floorplan.py sized from the synthesized netlist of this RTL, and the floorplan stage
passes it to flow/floorplan.py with ``--frozen``, which then keeps the outline whatever the
netlist. With it, floorplan.py writes the same outline files, byte for byte, as the run that
r12 and r13 were built from.

Figures of the frozen RTL, from flow/floorplan.py on the synthesized netlist (its outline.json,
generated):

================================================  ===================================
Item                                              Value
================================================  ===================================
Synthesized instances                             97,841
Flops (all swapped for SDFH scan flops)           19,979
Standard-cell area with scan flops                14,860.27 um2
Macro area (21 macros)                            14,747.04 um2
Tap cells (estimate)                              12,135
Utilization over the L (cells, taps, macros)      51.5% (target 52%)
Die, bounding box                                 339.12 x 213.84 um
Die, notch (upper right)                          135.648 x 97.2 um
Core, bounding box (1.08 um margin)               336.96 x 211.68 um, from (1.08, 1.08)
Core, notch                                       135.648 x 97.2 um, from (202.392, 115.56)
Core area                                         58,142.71 um2
================================================  ===================================

Instances against the specification's estimate of about 50,000 (the flow's standard cells;
taps and macros excluded):

================================================  ===========
Database                                          Instances
================================================  ===========
synthesized (1_2_yosys.v)                         97,841
placed, before the tree (r12 3_place.odb)         101,773
after the tree and its repair (r12 4_cts.odb)     115,388
after the global-route repair (r12 5_1_grt.odb)   117,612
================================================  ===========

signoff's size check passes (synthesized cells within 1.5 times the limits file's 100,000),
but the placed design is about twice the estimate and above 100,000 after the tree and
repair. MERGE_DEPTH 2 loses feed rate (runs/r02), and the size comes from the logic (no MUX2
cell in the kit, the banks' slot searches), so it is listed in signoff/pending rather than
cured by the merge depth.
