r43 to r45: clk_core at bank 6's channel, a top-down trunk on M6 and M7, SRAM branches
======================================================================================

Inputs: synthesis of r20 (copied with its stamp), the flow with ``CLOCK_PLAN=2`` from
floorplan on, 8 threads for the first two runs and fewer where they ran side by side.

* r43, commit 97b04f9 (the first form): ``make grt FLOW_DIR=build/flow_r43 CLOCK_PLAN=2
  NUM_CORES=8``, from floorplan, then ``make final`` and ``make signoff`` at 12 and 8
  threads in a worktree that held commit 97b04f9's flow and a099da8's scripts, with the
  clock report of e38f544.
* r44, r43's placement with the SRAM taps on one branch of their own: tree stage and
  global routing, then stopped.
* r45, commit d123e5f: r43's placement with one SRAM branch per macro row and trunk nets
  within 20 um released from the double-spacing rule, ``make grt`` at 4 and 8 threads.

Why
---

Release 1.1 (r41) missed the clk_core insertion limit at SS: 387.8 ps at ring data macro 3
and 384.3 ps at the latest register, against 350. Its path to that register, from the final
database and SPEF (``scripts/clock_path_table.tcl``, excerpts/r41/clock_path_table.rst):

.. list-table:: Release 1.1's latest clk_core register at SS, stage by stage (r41)
   :header-rows: 1
   :widths: 40 14 14 32

   * - Stage
     - Delay (ps)
     - Wire (um)
     - Layers
   * - Port, entry buffer and core mux
     - 53.1
     - 5.9
     - M2 to M5
   * - Root buffer and its wire
     - 33.0
     - 62.2
     - M5
   * - Three root-branch repeaters with their wires
     - 99.8
     - 214.1
     - M5, M6
   * - Level-3 buffer and its wire (to the west banks)
     - 64.9
     - 132.6
     - M5, M6
   * - Level-2 trim buffer
     - 29.9
     - 0.4
     -
   * - Level-2 and level-1 buffers with their wires
     - 60.7
     - 46.0
     - M5, M6
   * - Clock gate copy and leaf wire
     - 43.0
     - 13.4
     - M2 to M4
   * - Total
     - 384.3
     - 474.7
     -

The register lies 175.9 um from the pin, but its clock ran 474.7 um of wire through ten
buffers after the core mux: the trunk was built from the taps up, each buffer at its
group's centroid, so the path to the south-west banks rose to the middle band and came back
down. The latest macro, ring data 3, lies 136.0 um from the pin and its clock ran 436.8 um.
Trunk wires were on M5 (19.3 ohm/um) and M6, and M7 carried no clock.

The change
----------

``CLOCK_PLAN=2`` (flow/layout.tcl, flow/pins.tcl, flow/clock_tree.tcl, flow/post_cts.tcl,
flow/pre_cts.tcl, flow/fastroute.tcl, flow/pre_global_route.tcl; the specification's Pins
and Clock tree sections):

* clk_core and scan_clk enter in bank 6's channel (x = 108.6 um). flow/layout.tcl takes the
  south-edge column of standard-cell rows from which the farthest SRAM clock pin or free
  core point is nearest: 343.6 um, against 397.9 um from the old window
  (``FLW-0560``). The other south pins stay in the window.
* The trunk is built from the root down, every tap the same number of levels below it, each
  buffer a share of the way from its parent toward its group's centroid. The core tree has
  the root and three levels, so a register is five cells after the core mux before trim.
* The clk_qtr tree starts at its divider by the pin.
* Clock nets route on M6 and M7, trunk nets with the double-spacing rule there, and the tree
  stage estimates clock wires on them.
* r44 and r45: the SRAM taps on branches of their own, each macro trimmed to 10 ps ahead of
  its registers' mean. r45: one branch per macro row, and trunk nets within 20 um without
  the double-spacing rule.

Tree stage
----------

The clock report (scripts/clock_report.tcl) on each tree-stage database at SS and FF, clock
wires estimated on the layers the tree was built for (``CLOCK_WIRE_LAYERS``: M5 for r41,
``M6 M7`` for the rest). r41's figures are release 1.1's tree at the same stage.

.. list-table:: Tree stage, func
   :header-rows: 1
   :widths: 40 15 15 15

   * - Figure
     - r41
     - r43
     - r45
   * - clk_core insertion at SS, latest register (ps)
     - 382.6
     - 304.9
     - 291.2
   * - clk_core insertion at SS, latest SRAM (ps)
     - 382.0
     - 299.1
     - 270.1
   * - clk_core insertion at FF (ps)
     - 267.8
     - 216.7
     - 206.6
   * - clk_core skew, SS / FF (ps)
     - 58.2 / 38.4
     - 53.5 / 39.1
     - 40.5 / 32.3
   * - Crossing skew clk_half, SS / FF (ps)
     - 30.6 / 32.7
     - 30.3 / 26.2
     - 22.7 / 26.2
   * - Crossing skew clk_qtr, SS / FF (ps)
     - 27.0 / 23.5
     - 28.5 / 23.1
     - 21.5 / 10.3
   * - clk_half / clk_qtr insertion at SS (ps)
     - 360.6 / 369.6
     - 293.5 / 284.8
     - 274.6 / 284.8
   * - Path ratio, worst / 99th percentile / far sinks above 1.3
     - 3.09 / 2.62 / 9,673
     - 2.22 / 1.39 / 477
     - 1.62 / 1.36 / 500
   * - Level-2 trim buffers (spread before, after)
     - 47 (72.6, 13.4 ps)
     - 106 (61.2, 16.2 ps)
     - 55 (45.6, 16.8 ps)
   * - Hold buffers at the tree stage (SS + FF)
     - 780 + 4,139
     - 796 + 5,137
     - 415 + 4,625
   * - Setup and hold at the tree stage, SS session, before hold repair (ps)
     - see r37
     - -2.79 / -29.5
     - -4.31 / -26.6
   * - Setup and hold after global routing's repairs, SS / FF session (ps)
     - see r37
     - +5.41 / +4.39
     - -1.00 / +4.06
   * - Hold buffers after global routing, in all
     - 6,374 (r39)
     - 6,775
     - 5,651

The path ratio counts the sinks at least 100 um from the pin (16,139 in r41, 16,462 with
the new pin), with Manhattan distance per net at this stage. The trim and hold counts come
from the stage logs. r41's tree stage is r39's, whose trim and hold counts are r37's
(runs/r37-sram-trim.rst).

The first tree stage of r43 put the clk_qtr mux at the middle of the export registers,
behind three repeaters from the divider by the new pin. clk_qtr then came 57 ps after the
core registers it meets, and the root trim delayed the whole core tree by 60 ps
(``cts_root_trim.txt``: core_clk_qtr 271.7 ps against clk_qtr 328.7 ps). That run was
stopped, and the clk_qtr tree now starts at its divider, where its own levels carry the
230 um: clk_qtr 280.7 ps against 271.6 ps, and no core trim.

r44 hung the 21 SRAM taps on one branch whose groups were split by x first, so bank 3's
state macro on the north edge shared a level-1 buffer with ring data 2 and 3 on the south
edge, and came 63.6 ps after its registers' mean at SS, with 87.8 ps of skew on a write
path (review finding C-2, doc/design_review.rst). It was stopped after global routing. r45
splits the SRAM taps by row, and every macro comes 2 to 18 ps ahead of its registers' mean
(``FLW-0429``).

Global route
------------

r43's global router cleared its overflow only after it dropped the double-spacing rule on
three level-1 trunk nets whose pins lie within 6 um (``GRT-0273``), in three extra rounds:
26 minutes, against 4 for r41. Every overflowing edge was on a trunk net. r44 and r45
release such nets from the rule first (``FLW-0564``: 214 and 261 nets) and routed in
4 min 52 s and 4 min 36 s, with no overflow. M7, empty in r41 (1.5%), carries 2.5%.

A global-route estimate of the clock from a fresh session (``read_guides`` and
``estimate_parasitics -global_routing``) read r41's insertion at 316.9 ps, 71 ps below its
routed figure, so the runs were judged at the tree stage and routed.

r43 routed
----------

r43 was routed (0 violations after the router's eighth pass), its ECO swapped 87 cells to
SLVT for the slack that the extraction left (setup -5.37 to +1.25 ps at SS, hold -0.64 to
+0.80 ps at FF, in three rounds), and ``make signoff`` ran sign-off, ``make acceptance`` and
``make views`` on it. ``make grt``, which also repeated the tree stage, took 1 h 46 min
with the extra rounds above, and ``make final`` 1 h 44 min beside r45's global routing.

The project's clock report passes in func and shift at SS and FF (excerpts/r43/clock_report.txt):

.. list-table:: Clocks after routing, with the SPEF (release 1.1 is r41)
   :header-rows: 1
   :widths: 50 20 20

   * - Figure
     - r41
     - r43
   * - clk_core insertion at SS, latest register (ps)
     - 384.3
     - 317.9
   * - clk_core insertion at SS, latest SRAM (ps)
     - 387.8
     - 287.3
   * - clk_core insertion at FF (ps)
     - 280.4
     - 224.2
   * - clk_core skew, SS / FF (ps)
     - 67.4 / 53.6
     - 77.8 / 51.9
   * - clk_half / clk_qtr insertion at SS (ps)
     - 359.8 / 358.2
     - 293.0 / 275.3
   * - Crossing skew clk_half, SS / FF (ps)
     - 29.1 / 34.3
     - 35.3 / 24.8
   * - Crossing skew clk_qtr, SS / FF (ps)
     - 30.7 / 51.5
     - 30.5 / 23.1
   * - scan_clk skew, SS / FF (ps)
     - 43.3 / 40.9
     - 46.7 / 37.9
   * - Divider clear, setup slack at SS (ps)
     - 110.6
     - 237.2
   * - Path ratio, worst / 99th percentile / far sinks above 1.3
     - 3.77 / n/a / n/a
     - 2.50 / 1.54 / 1,880
   * - Latest register: routed clock path / distance from the pin (um)
     - 474.7 / 175.9
     - 206.8 / 139.5
   * - SLVT share
     - 11.6%
     - 11.8%

r41's FF clk_qtr crossing figure is the pair to the port ``scan_out[15]``, which the
report no longer counts; with the fix it reads 7.2 ps the other way and 51.5 ps from core
to clk_qtr, as before. r41's path ratio is from the new report on its final database.

The latest register is now ``u_merge.g_path[0].g_entry[0].data_q[208]``, 139.5 um from the
pin, on a branch near the pin that took three level-2 trim buffers (excerpts/r43/clock_path_table.rst).
Its level-2 net, ``clktree_2_31_net``, was routed on M4 and M5 (62.1 um, 23.6 ps), and the
same register pair sets the skew of 77.8 ps at SS against ``u_export.hold_q[209]``. The trim
counts come from the tree stage's placement estimate, where this branch was 16 ps earlier,
so routing put it over the latest far branch. The skew is within its limit by 2.2 ps, the
thinnest margin of the clock report.

Sign-off of r43: ``SIGNOFF FAIL merger (not signed off): 26 passed; failed: clocks``
(excerpts/r43/signoff.txt). Setup +1.25 ps and hold +0.80 ps, worst of modes and corners;
electrical, routing (0 violations), drc, lvs, ir, power (139.51 mW), gatesim 24 of 24 and
mutants pass. The clocks check fails on the register clock-pin slew at TT:

::

  fail slew/func/TT: 69.023 ps (at most 60), u_merge.g_path[0].g_entry[1].data_q[262]$_DFF_P_/CLK; 25 of 19990 pins over

The worst pin hangs with 22 other registers on one clock gate copy,
``u_merge.g_path[0].g_entry[1].u_gate.u_cell_copy6``. The gate's output slew at TT is
47.0 ps and its clock input's 12.6 ps, and the leaf wire takes the far register to
69.0 ps, although the leaf's pins lie within 11.2 by 16.2 um. Leaf nets route on M2 to M4
(the latest register's leaf: 31.2 um, 14.1 ps). The other 24 pins were not traced. r41 passed with 58.7 ps and r37 failed with 71.4 ps on such leaves, so
groups of 23 and 24 registers have had little margin in every tree. Why this leaf loses more
than r41's worst was not examined. Gate groups of at most 18 registers, the fix at the
cause, were not tried.

``make acceptance`` passes: the clock reports, scan shift through all 16 chains, the reset
simulation on the RTL, the synthesized and the final netlist, and the crossing table (8 of
8 within 80 ps). ``make views`` writes 18 views and passes its 15 checks; the pin table
shows clk_core and scan_clk at x = 108.300 and 108.588 um, and doc/integration.rst gives
r43's port figures at the clk_core pin.

Pictures: img/r43_route.png (the flow's final picture, shrunk by scripts/png_shrink.py) and
img/r43_clock_tree.png (the three trees of the final database by level, from ``make
clock-picture``'s scripts).

.. image:: img/r43_clock_tree.png

.. image:: img/r43_route.png

What failed or went unchecked
-----------------------------

* r43 misses SIGNOFF PASS on the TT clock-pin slew above.
* r43's skew at SS is 77.8 ps, 2.2 ps inside the limit, set by a near branch whose level-2
  trim was counted on the placement estimate.
* The path ratio stays above its 1.3 target (2.50 routed in r43, 1.62 at r45's tree stage).
* r45 was not routed. Its route started beside r43's sign-off and was stopped in its first
  pass, when the machine's free memory reached zero; its global-route database is kept.
  r45's clock figures are tree-stage estimates.
* r43's flow files are commit 97b04f9's, run from a worktree; the hold session's clock wire
  RC changed to M6 and M7 while r43's tree stage ran, and its first tree-stage attempt was
  stopped (above), so r43's stamps do not describe one clean build. No clean-clone build
  of ``CLOCK_PLAN=2`` was run.
* The global-route estimate of the clock from a fresh session was not usable (71 ps below
  r41's routed figure), so no run was judged at global routing on its clock.
