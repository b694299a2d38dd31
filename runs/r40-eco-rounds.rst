r40: the ECO's hold sessions in rounds, on r39's routed database
================================================================

Inputs: r39's routed database (runs/r37-sram-trim.rst), copied with its stamps into
build/flow_r40; the stamps of every stage up to routing matched, so only the ECO and final
stages ran again, with flow/eco_timing.tcl and the Makefile of commit 4101bf0:
``make final FLOW_DIR=build/flow_r40 TREE_TRIM=1 TEST_MODE_BUFFER=1 GRT_SETUP_MARGIN=10``
(26 minutes), then at commit 20d87e4, whose defaults are those settings and whose pending
list has no electrical, clocks or clock_skew row, ``make signoff FLOW_DIR=build/flow_r40
SIGNOFF_FLAGS= NUM_CORES=6`` (sign-off without ``--record``, so runs/signoff.csv was not
rewritten; 33 minutes).

Why
---

r39 missed SIGNOFF PASS on one item: output hold in shift at FF, -0.024 ps at
``export_data[242]``, which the ECO's shift session had left at +0.50 ps or better.

Both read the same parasitics: the ECO's 5_4_eco.spef and sign-off's FF.spef of r39 differ
only in the master names of the swapped cells (``diff`` of the two files past their
headers). The difference is in the constraints. constraints/shift.sdc gives the data
outputs their delays from the scan_clk register nearest the clock's mean arrival
(``at_mean_arrival``), chosen when the SDC is read. The shift session read the SDC before its
90 threshold swaps, most of them export registers from LVT to RVT. A swap changes the
register's clock-pin load, so the arrivals on its leaf net and the mean move. Sign-off reads
the SDC on the swapped design, and took ``u_ingress_a.entry_q[0][20]`` as the reference, at
214.3 ps at FF. Against it, ``export_data[242]`` arrives at 224.3 ps: -0.024 ps.

The change
----------

flow/eco_timing.tcl and the Makefile (commit 4101bf0): the two hold sessions, func and shift
at FF, run in ``ECO_HOLD_ROUNDS`` rounds (default 3). Each later round reads the SDC again on
the design with every earlier swap applied, as sign-off does, and repairs what is then short
of the 0.5 ps margin. A round that swaps nothing reads what sign-off will read. Three check
sessions follow: setup in func at SS, as before, and now also hold in func and in shift at
FF. The round count is in the ECO stage's stamp.

The ECO's log (``grep "^==\|FLW-05" build/flow_r40/logs/asap7/merger/eco/5_6_eco_*.log``,
shortened):

::

  setup_func    at SS: worst setup slack -3.19 ps, 1 endpoint below 0 -> 0.54 ps; 2 swaps
  hold_func     at FF: worst hold slack -10.02 ps, 3 endpoints below 0 -> 0.89 ps; 3 swaps
  hold_shift    at FF: worst hold slack -5.74 ps, 70 endpoints below 0 -> 0.50 ps; 90 swaps
  hold_func_2   at FF: 0.89 ps before and after; 0 swaps
  hold_shift_2  at FF: worst hold slack -0.02 ps, 1 endpoint below 0 -> 0.50 ps; 34 swaps
  hold_func_3   at FF: 0.89 ps; 0 swaps
  hold_shift_3  at FF: 0.50 ps; 0 swaps
  check: func SS setup 0.54 ps; func FF hold 0.89 ps; shift FF hold 0.50 ps

Round 2 in shift reads sign-off's figure for r39 (-0.02 ps, one endpoint). Its 34 swaps
are the endpoints that the new reference put below 0.5 ps. Round 3 swaps nothing in either
mode. The first rounds are r39's: the same swaps and the same figures.

Sign-off
--------

``SIGNOFF PASS merger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
(runs/excerpts/r40/signoff.txt). The figures of the checks that r28 and r39 had open:

=======================================  ======================================  ======================================
Item                                     r39                                     r40
=======================================  ======================================  ======================================
output hold, shift, FF                   -0.024 ps at export_data[242]           +0.503 ps at export_data[193]
worst setup (func, SS)                   +0.54 ps                                +0.537 ps, g_bank[0] scan_q[0] to
                                                                                 pick_index_q[4]
worst hold (func and shift, FF)          +0.89 ps                                +0.886 ps, qtr_phase to a merge SI
slew, Liberty's 320 ps                   0 pins over                             0 pins over (worst 314.1 ps at SS,
                                                                                 u_hash.record_b[135] D)
clock-pin slew, TT                       58.7 ps                                 58.7 ps, 0 of 19,990 pins over 60
port skew, clk_core, SS                  31.1 ps                                 31.1 ps against 47.1
=======================================  ======================================  ======================================

The wires are r39's: the ECO swaps thresholds only, so r39's picture (img/r39_route.png)
shows r40.

The project's own scripts
-------------------------

``make acceptance``, run by the same ``make signoff`` (runs/excerpts/r40/clock_report.txt):
scan shift passes through all 16 chains (19,979 flops), and the reset simulation passes on
the RTL, the synthesized and the final netlist. The clock report passes in shift at SS and
FF and in func at FF. In func at SS it fails on one figure: clk_core insertion is 387.8 ps
against 350, at the ring data macro ``u_release.g_ring_data[3]``. Skew is 67.4 ps at SS and
53.6 ps at FF against 80. Both crossings meet 80 ps (29.1 and 30.7 ps at SS). The SLVT
share is 11.6%. ``make views`` wrote and read back 15 of 15 views.

Insertion was read apart in an own session on the final database with its SPEF (func, SS;
not committed):

* The latest register is ``g_bank[5].u_bank.res_distance_q[29]`` at 384.3 ps, so the
  insertion misses by 34 ps without the macros too.
* The four ring data macros come 17 to 28 ps after the mean of their registers, against the
  plan's 25 ps ahead (5_4_eco_sram_clocks.txt). ``g_ring_data[3]``'s clock runs through
  the root, three branch buffers, ``clktree_3_2``, two trim buffers, ``clktree_2_18``,
  ``clktree_1_122`` and ``clktree_tap_248``: ten buffers after the clock mux.

Decided
-------

The Makefile's defaults become r39's flow (``TREE_TRIM=1``, ``TEST_MODE_BUFFER=1``,
``GRT_SETUP_MARGIN=10``, commit 4101bf0). The pending rows of electrical, clocks and
clock_skew go (commit 20d87e4). clock_insertion stays open. r40 started from r20's
placement and r39's routed database, so the release run is r41: ``make signoff`` in a clean
clone (runs/r41-release.rst).
