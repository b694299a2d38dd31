RTL freeze
==========

Release 1.3's RTL is frozen at commit d7d5ced: the sources that design.json lists, with
MERGE_DEPTH 3. It changes the record registers, the bank arbiter and the flow banks for four
faults that lost delivered records or exported a ring slot that was never written (commits
a697555 to 748fa6e, design review W-1 to W-14), and d7d5ced takes the record registers'
grants off the release round robin and the 32-flag OR without changing behavior
(scripts/rtl_grant_path_proof.sh proves the two modules equal to 748fa6e's). That freeze is
declared with run r48, which took it from a clean clone through sign-off: SIGNOFF PASS
(runs/r48-release.rst). Release 1.2's RTL was frozen at commit bace557, declared with runs
r16 to r19 (runs/r16-flow-built-tree.rst, runs/r19-divided-trees.rst). The outline stays
frozen (below). From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit; a change asked for as
an ECO leaves the RTL and the scripts as they are and comes as a script on the frozen
design's database.

History
-------

The third freeze follows r15's clock report, which gave 329.4 ps of clk_core skew at SS
between the two divider flops, clocked from the clk_core pin ahead of the tree, and the core
registers that they fed through the phase enables and the phase outputs. Commit 5b780a9 adds
a phase counter ``phase_q`` on the core tree, which counts in step with the divider from the
same core reset and gives the enables and phase outputs, so the divider flops drive only the
clock muxes. A review of that change found that leaving test mode without a core reset left
the two counters out of step (design review R3-1), and commit bace557 makes ``test_mode``
clear the core reset synchronizer too. In mode func both changes leave the ports' behavior
as it was: the bench, coverage and mutants pass, and ``scripts/rtl_test_mode_equiv.sh``
proves the clock and reset module with test_mode at 0 equal to that of 0e1a9aa.

The RTL was first frozen at 0e1a9aa, with the routed runs r12 and r13. The full ``signoff
run`` on r13 then called for one RTL change: in shift, the clock divider, which the raw
clk_core still runs, reached 3,096 scan flops through the phase enables, a clk_core to
scan_clk crossing that signoff's constrained check wants bounded, and the paths of about
1.2 ns could not meet a bound within the specification's 0.94 ns. Commit c12ff30 makes
test_mode hold the four phase enables and the two phase registers' inputs at 0
(rtl/merger_clock_reset.sv), which removes the crossing; in function mode (test_mode = 0)
the logic is unchanged. Bench, coverage, mutants and the four-state reset simulation give
the same figures as before it. That second freeze, at c12ff30, was declared with r15.

Why now
-------

The runs after the change (r16 to r19) found no fault of the RTL. Their faults were in the
flow: where the divider bits and the divided muxes sit, how the SRAM clocks hang on the
tree, and the hold repair in a session of both corners (runs/r16, runs/r19). In mode func
the RTL's behavior at the ports is that of c12ff30, so r15's full sign-off (passes on equiv,
gatesim, structure, crossings and the function checks) still speaks for it, and ``make
test`` passes on bace557 (CI, f7dce8b).

signoff's rtl check failed on c12ff30's RTL and was a 'tool:' row of signoff/pending, with
scripts/rtl_test_mode_equiv.sh standing in. On this RTL it passes, on r20's final netlist
(full sign-off of r20, runs/r20-routed-eco.rst), and the row is gone; the script stays in
``make test`` as a proof of the clock and reset module. The size of the logic (see below) is
the one figure that the RTL decides; the specification now takes the measured size as its
planned size.

The outline
-----------

The outline is frozen with the RTL. flow/outline_frozen.json holds the die and notch that
flow/floorplan.py sized from the synthesized netlist of this RTL, and the floorplan stage
passes it to flow/floorplan.py with ``--frozen``, which then keeps the outline whatever the
netlist. The outline was sized from the netlist of 0e1a9aa and is the same for c12ff30 and
bace557 (die, core and notch below; r12, r13 and r15 to r19 are built on it).

Figures of the frozen RTL (bace557), from flow/floorplan.py on r16's synthesized netlist
(its outline.json, generated; r19 shares that netlist):

================================================  ===================================
Item                                              Value
================================================  ===================================
Synthesized instances                             97,849
Flops (all swapped for SDFH scan flops)           19,981
Standard-cell area with scan flops                14,841.8 um2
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
