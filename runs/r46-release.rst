r46: CLOCK_PLAN=2 with gate groups of 18, make signoff from a clean clone
=========================================================================

Inputs: a clean clone of commit 321f238 under /var/cache, with the locked limits beside it
and an empty HOME, run as ``make signoff FLOW_DIR=build/flow_r46 NUM_CORES=14``. The
Makefile's defaults are ``CLOCK_PLAN=2`` with ``GATE_GROUP=18`` (commit d32c777), the
level-2 and SRAM trim, ``TEST_MODE_BUFFER=1``, ``GRT_SETUP_MARGIN=10`` and three hold rounds
in the ECO, whose setup session may take a capture register's clock driver one threshold
slower (commits 2aeb74b and 321f238).

This is the third build of r46. The first, from a clean clone of d32c777, reached the ECO
and ended its setup session at -0.17 ps (below). The second, from a clean clone of
2aeb74b moved to 321f238 before its ECO, was stopped in its detailed routing. Each time
the machine was replaced, and nothing of the build was kept but the figures in this
record. All three gave the same figures at every stage that each of them finished, from
synthesis to global routing (the tables below), at 14 threads on three machines.

Why
---

r43, the first routed form of ``CLOCK_PLAN=2``, met the clk_core insertion limit (317.9 ps
at SS) but failed sign-off's clocks check on the register clock-pin slew at TT (69.0 ps
against 60), under a clock-gate copy of 23 registers. Leaves of 23 and 24 registers had
little margin in every tree, so the copies now take at most 18 registers. The SRAM macros
hang on one branch per macro row (r45), which no run had routed before.

Stage times
-----------

Wall time of the third build, with ``.ci/run`` beside it at the lowest priority during
placement and the tree stage. The second build's machine took 5, 18, 17 and 98 minutes for
the first four rows.

=========================  ==========  ============================================
Stage                      Wall time   Note
=========================  ==========  ============================================
synthesis                  3 min
floorplan and placement    9 min
tree and hold sessions     11 min      repair_timing 233 s, post_cts.tcl 440 s
global routing             64 min      pin access 249 s, global route 796 s,
                                       repair_design 2,171 s, repair_timing 334 s
detailed routing           51 min      0 violations after the 18th pass
ECO                        17 min      72 swaps, then the timing sessions
final report and GDS       7 min
sign-off and views         38 min      side by side: acceptance 15 min, sign-off
                                       36 min, views 38 min
=========================  ==========  ============================================

From an empty build folder to the end of ``make signoff``: 3 h 21 min.

Tree stage
----------

The clock report on the tree-stage database at SS and FF, clock wires estimated on M6 and
M7 (``CLOCK_WIRE_LAYERS="M6 M7"``), against r43 and r45 at the same stage
(runs/r43-clock-entry.rst):

.. list-table:: Tree stage, func
   :header-rows: 1
   :widths: 40 15 15 15

   * - Figure
     - r43
     - r45
     - r46
   * - Gate copies, largest group
     - 24
     - 24
     - 18 (799 copies of 302 gates)
   * - clk_core insertion at SS, latest register (ps)
     - 304.9
     - 291.2
     - 288.7
   * - clk_core insertion at SS, latest SRAM (ps)
     - 299.1
     - 270.1
     - 270.1
   * - clk_core insertion at FF (ps)
     - 216.7
     - 206.6
     - 204.3
   * - clk_core skew, SS / FF (ps)
     - 53.5 / 39.1
     - 40.5 / 32.3
     - 38.3 / 35.2
   * - Crossing skew clk_half, SS / FF (ps)
     - 30.3 / 26.2
     - 22.7 / 26.2
     - 19.8 / 27.5
   * - Crossing skew clk_qtr, SS / FF (ps)
     - 28.5 / 23.1
     - 21.5 / 10.3
     - 23.9 / 9.8
   * - clk_half / clk_qtr insertion at SS (ps)
     - 293.5 / 284.8
     - 274.6 / 284.8
     - 274.6 / 284.9
   * - Path ratio, worst / 99th percentile / far sinks above 1.3
     - 2.22 / 1.39 / 477
     - 1.62 / 1.36 / 500
     - 1.62 / 1.38 / 620
   * - Level-2 trim buffers (spread before, after)
     - 106 (61.2, 16.2 ps)
     - 55 (45.6, 16.8 ps)
     - 64 (47.8, 16.8 ps)
   * - Hold buffers at the tree stage (SS + FF)
     - 796 + 5,137
     - 415 + 4,625
     - 272 + 4,656
   * - Setup and hold at the tree stage, SS session, before hold repair (ps)
     - -2.79 / -29.5
     - -4.31 / -26.6
     - -1.75 / -22.2
   * - Setup and hold after global routing's repairs, SS / FF session (ps)
     - +5.41 / +4.39
     - -1.00 / +4.06
     - -6.81 / +4.90
   * - Hold buffers after global routing, in all
     - 6,775
     - 5,651
     - 5,793

The core tree has 1,101 gate copies and 263 tap buffers (21 of them for the SRAM macros)
under 252, 42 and 6 trunk buffers and the root, and the two SRAM branches have 4, 2 and 1
(north) and 7, 3 and 1 (south) buffers with 49 trim buffers in front of the macro taps.
Every macro's clock comes 10 to 19 ps ahead of its registers' mean at SS (``FLW-0429``).
r29, the one earlier tree with groups of 18, also bounded the trunk groups in span and put
neighbouring registers on unequal branches; here the trunk keeps its equal levels and the
skew is lower than r45's at SS.

Global route
------------

The global router dropped the double-spacing rule on two level-1 trunk nets
(``GRT-0273``) and ended without overflow; 317 short trunk nets had been released from it
beforehand (``FLW-0564``). M7 carries 2.4% of its capacity. Setup after global routing's
repairs read -6.81 ps at SS, 5.8 ps worse than r45, and 865 hold buffers were added at FF.
The ECO has closed misses of this size in every routed run.

Detailed route
--------------

The router ended its 18th pass with no violation, at 1.25 m of wire, 16,750 um of it
on M7. Its first passes left 62,262, 11,426, 9,597, 517 and 56 violations.

ECO
---

The ECO's threshold swaps (flow/eco.tcl) took 72 cells to SLVT, 21 from LVT and 51 from
RVT, three of them for slew, and found every SRAM clock within 20 ps of its planned lead.
The setup session then read -8.13 ps at SS on two endpoints in bank 7, both behind the
state macro's read data, and took their capture registers to SLVT, besides three cells on paths within 0.5 ps of
the margin. That closed
``res_flag_q`` and left ``result_kind[4]`` at -0.17 ps, as in the first build. With no data
cell left to gain, the session took the endpoint's capture clock driver one threshold
slower (excerpts/r46/eco_timing.txt):

::

  setup g_bank[7].u_bank.result_kind[4]$_SDFF_PP0_/D: capture clock driver g_bank\[7\].u_bank.u_window_gate.u_cell_copy5
    to ICGx4_ASAP7_75t_L, -0.17 -> 4.77 ps; other endpoints 0.52 -> 0.52 ps; leaf of 4 registers, slew 26.9 ps,
    latest 286.3 ps (design 298.0), 688 pairs, worst over the guard 0.0 ps, hold at D 77.05 -> 70.62 ps: taken
  == after (func, SS): worst setup slack 0.52 ps, 0 endpoints below 0

The first of three hold rounds at FF in func took one launch register to RVT (-0.72 to
+0.71 ps), and the other five rounds found nothing. The check sessions read +0.52 ps setup
at SS and +0.71 and +0.77 ps hold at FF in func and shift.

Sign-off
--------

``SIGNOFF PASS merger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` (excerpts/r46/signoff.txt). The lock compared the project's limits with the locked
ones and passed. ``make acceptance`` passes (excerpts/r46/own_scripts.txt), and ``make
views`` wrote its views and passed all 15 read-back checks. The worst paths are in
excerpts/r46/worst_paths.txt.

.. list-table:: Routed, with the SPEF: release 1.1 (r41), the first routed CLOCK_PLAN=2 (r43) and r46
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - r41
     - r43
     - r46
   * - clk_core insertion at SS, latest register / SRAM (ps)
     - 384.3 / 387.8
     - 317.9 / 287.3
     - 298.0 / 265.2
   * - clk_core insertion at FF, latest register / SRAM (ps)
     - 280.4 / n/a
     - 224.2 / n/a
     - 214.5 / 191.5
   * - clk_core skew, SS / FF (ps)
     - 67.4 / 53.6
     - 77.8 / 51.9
     - 50.0 / 49.0
   * - clk_half / clk_qtr insertion at SS (ps)
     - 359.8 / 358.2
     - 293.0 / 275.3
     - 275.1 / 277.8
   * - Crossing skew clk_half, SS / FF (ps)
     - 29.1 / 34.3
     - 35.3 / 24.8
     - 28.3 / 34.9
   * - Crossing skew clk_qtr, SS / FF (ps)
     - 30.7 / 51.5
     - 30.5 / 23.1
     - 17.8 / 14.5
   * - scan_clk skew, SS / FF (ps)
     - 43.3 / 40.9
     - 46.7 / 37.9
     - 34.8 / 24.9
   * - Path ratio, worst / 99th percentile / far sinks above 1.3
     - 3.77 / n/a / n/a
     - 2.50 / 1.54 / 1,880
     - 2.11 / 1.72 / 5,267
   * - Latest register: routed clock path / distance from the pin (um)
     - 474.7 / 175.9
     - 206.8 / 139.5
     - 177.3 / 94.1
   * - Register clock-pin slew at TT (ps)
     - 58.7
     - 69.0
     - 46.5
   * - Hold buffers after global routing
     - 6,374
     - 6,775
     - 5,793
   * - Setup / hold, worst of modes and corners (ps)
     - +0.54 / +0.50
     - +1.25 / +0.80
     - +0.52 / +0.71
   * - Power, workload at TT (mW, SRAM part estimated)
     - 137.3
     - 139.5
     - 139.9
   * - IR drop, worst rail
     - 1.74%
     - n/a
     - 2.16% (VSS, 15.1 mV)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS

The groups of 18 met the clock-pin slew with 13.5 ps to spare, against r43's miss of 9.0
ps, and the skew fell by 27.8 ps at SS. The latest register is now
``u_merge.g_path[2].g_entry[0].order_q[0]``, 94.1 um from the pin, behind three level-2
trim buffers (57 ps) and its own clock gate (excerpts/r46/clock_path_table.rst). As in r43,
the trim counts come from the placement estimate. The tree stage's latest register
(``g_bank[1].u_bank.result_feed``) read 288.7 ps, and this near one reads 298.0 ps routed.
Why routing moved this branch past the far ones was not examined. The latest SRAM is bank 0's state macro, 301.2 um from the pin
with a path ratio of 1.18.

The routed path ratio, 2.11 with 5,267 far sinks above 1.3, is worse than the tree stage's
1.62 with 620, because it sums the routed wire of each net on the path. The worst sink,
``u_hash.record_a[290]``, is 100.5 um from the pin with 212.1 um of clock wire. The ratio
is the tree's construction target and no limit of the specification.

Pictures: img/r46_route.png (the flow's final picture, shrunk by scripts/png_shrink.py),
img/r46_clock_tree_final.png (the three trees of the final database, from ``make
clock-picture``) and img/r46_clock_tree.png (the tree stage).

.. image:: img/r46_clock_tree_final.png

.. image:: img/r46_route.png

Release run
-----------

Commit a491dae writes r46's sign-off figures into runs/signoff.csv and removes
``signoff/pending``, whose one row, the clk_core insertion, r46 meets. The clone was moved
to that commit, whose flow files are those of 321f238, and ``signoff run
signoff/merger.toml -D flow=build/flow_r46 --release --out build/signoff/release`` ran on
r46's databases with the locked limits beside it (excerpts/r46/release.txt). It ends
``SIGNOFF PASS merger: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, and its report marks the run as a release. The record check compared the 19
figures with runs/signoff.csv and passed. The run took 40 minutes beside a test of the
views.

Shift views
-----------

The views that ``make signoff`` wrote passed their read-back, but their shift SDCs did not
give sign-off's shift slacks. In shift, ``scan_en`` holds every clock gate's SE at 1, and
OpenSTA passes no edge through the kit's ICG arc, which carries ``when : "(ENA) + (!ENA *
SE)"``. The views' session therefore lost the clock of every gated register and took the
port delays from other reference registers than sign-off's (``u_ingress_a.entry_q[0][116]``
at SS and ``u_ingress_b.entry_q[1][312]`` at FF, against ``u_ingress_a.entry_q[0][415]``
and ``g_bank[4].u_bank.express_index_q[5]``). Every timed shift port was off by 7.4 to
13.3 ps, ``scan_in[12]`` read -0.20 ps of hold at FF against sign-off's +7.16 ps, and 23
scan ports had no timed path. The read-back compares the SDC with the same session, so it
passed.

Since commit 6bd76f2, scripts/handoff_views.tcl and scripts/check_views.tcl read shift
with run-time copies of the sequential libraries without that line, as flow/eco_timing.tcl
does. The new
check_views.tcl fails on the first set (``FAIL timing_shift_ff: scan_in[0] max: constrained
in one SDC only``, 26 port sides). The views were written again from r46's final database
with the new scripts, first in a scratch folder and then by ``make views`` in r46's clone:
15 of 15 checks pass, the func views are unchanged but for the header's path, and on the
32 shift port sides that sign-off's timing lists, the new ports differ from sign-off's by
less than 0.01 ps at SS and FF, with none left untimed.

What failed or went unchecked
-----------------------------

* Setup and hold meet with under 1 ps to spare (+0.515 ps at SS in func, +0.71 ps input
  hold at FF in func).
* The path ratio stays above its 1.3 target (2.11 routed).
* The SRAM trim leads each macro on the mean of its registers, so a read path into an early
  capture register can stay short after routing. The ECO's clock swap closed the one such
  endpoint here, and the trim itself was not changed.
* The ECO's clock swap was judged in func at SS, with hold at its D pins at SS only. Sign-off
  read shift at SS and every mode at FF afterwards, and passed.
* The total clock wire length was not measured.
* The shift views that ``make signoff`` wrote missed sign-off's shift slacks (Shift views
  above); they were written again with the fixed scripts.
* Stage figures from synthesis to global routing agree between the three builds. The
  first build's route and ECO agree with this one's as far as its record goes, but its
  databases were lost with its machine, so that was not compared further.
