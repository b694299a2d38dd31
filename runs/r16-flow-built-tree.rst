r16: phase counter, the flow-built clk_core tree and per-corner hold repair, to global route
============================================================================================

Input: RTL bace557, flow f7dce8b, ``make grt FLOW_DIR=build/flow_r16 NUM_CORES=14``. Result:
build/flow_r16 through global routing. It was stopped during the last hold session there,
because the tree had a fault that the hold repair was answering with buffers (below), and
the fixes went into run r17.

What changed against r15
------------------------

* RTL: a phase counter ``phase_q`` on the core tree gives the phase enables and outputs, so
  the divider flops drive only the clock muxes; ``test_mode`` also clears the core reset
  synchronizer (design review R3-1).
* The clk_core tree is built by the flow (``flow/clock_tree.tcl``), TritonCTS builds only the
  divided roots, and the divider bits are placed by their trees.
* Hold is repaired in an OpenROAD session of each corner alone (``flow/hold_repair.tcl``);
  the two-corner repairs do setup only.
* Global placement stops at 30% overflow, without routability mode.

Global placement
----------------

On this RTL the global placer diverged three times: with routability mode at 14 and 6
threads, and without it at 7 threads. Each time the overflow stopped falling at about 25%
while the wirelength grew tenfold (HPWL 9.8e5 um at iteration 290, 7.5e6 um at 1,780). r15's
placement of nearly the same netlist had converged. With ``-overflow 0.3`` the placer stops
at iteration 325 (overflow 0.297, HPWL 9.82e5 um), and detailed placement moves no cell more
than 19.4 um. CI's placement at 6 threads ran the same way (``.ci/run`` passed on f7dce8b in
18 minutes).

Clock tree: where the divider goes
----------------------------------

The divided clocks pass the divider flop, its inverter and their mux before their trees
start. The tree hook's root trim, which buffers whichever side is early until the crossing
registers' mean arrivals agree, showed where each divider bit has to sit. Figures are mean
arrivals at SS with placement parasitics:

========================================  ========  ==============  ========  ===============
Divider bits                              clk_half  core at half    clk_qtr   core at qtr
========================================  ========  ==============  ========  ===============
both at the core root                     334.4     325.8           406.5     322.6
both at the clk_core pin                  371.3     326.7           333.4     323.4
clk_half at the root, clk_qtr at the pin  337.4     330.8           333.1     327.6
========================================  ========  ==============  ========  ===============

In the first two the core root took 84 and 45 ps of trim, which every core register pays.
In the third no root needs trim. The core tree itself: 1,036 clock gate copies and 268 tap
buffers (21 of them for SRAMs) under three trunk levels of 163, 21 and 3 BUFx16f and the
root, all four levels deep.

Faults found
------------

* The tree builder moves each divided mux to the middle of its registers. That left 154 um
  of unbuffered wire between the clk_qtr divider's inverter at the pin and its mux.
* The SRAM planning moved late macros' tap buffers up to higher trunk nets. Each such move
  hung a long wire on a net that also clocks about 2,000 registers. At FF one trunk buffer,
  clktree_2_11, took 106.5 ps against 30.2 ps on its neighbour, so registers under it were
  clocked about 75 ps late. Hold repair then found 694 endpoints at SS and 4,160 at FF after
  the tree (7,359 buffers), and 457 and 3,417 after global routing, where it had added 8,900
  buffers at FF when the run was stopped. The worst were scan inputs and wide register
  transfers between the late branch and the rest.
* With the core reset synchronizer moved to the root, the reset inputs' 470 ps from the pin
  missed by 37 ps before repair.

All three are fixed in commit 3658157 (run r17): repeaters from each divider bit to its mux,
SRAM taps left one cell below the same trunk level as the registers and only measured, and
the synchronizer left beside its pin.

Stages
------

Times at 14 threads.

===================  ========  ===============================================================
Stage                Time      Result
===================  ========  ===============================================================
synthesis            4 min     97,849 cells
placement            8 min     global placement stopped at 30% overflow, HPWL 1.11e6 um after
                               detailed placement
tree                 18 min    setup met after repair with placement parasitics (two-corner
                               session); hold sessions 953 buffers at SS, 6,406 at FF
global route         25 min    0 overflow, 1.51 m of wire (r15: 1.60 m); setup -56.6 ps at SS
                               in the slow session after the setup repair; hold 710 buffers at
                               SS, then stopped at FF
===================  ========  ===============================================================

Hold at the fast corner in a session of its own, on r15's global-route database (which
already held r15's 9,785 hold buffers from the two-corner sessions): worst +3.6 ps, four
endpoints under the 5 ps margin. Most of r15's buffers had answered misses that only the
two-corner session saw.

Not checked
-----------

The clock report (``scripts/clock_report.tcl``) was started on the tree-stage database and
stopped after 70 minutes without output; it had been written for the routed database with
SPEF. No detailed routing, ECO or sign-off ran on r16.
