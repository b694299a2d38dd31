r41: release 1.1, make signoff from a clean clone
=================================================

Inputs: a clean clone of commit 20d87e4 under /var/cache, with an empty HOME, run as
``bash scripts/install_deps.sh && make signoff FLOW_DIR=build/flow_r41 NUM_CORES=14``. The
Makefile's defaults at that commit are r39's flow (``TREE_TRIM=1``, ``TEST_MODE_BUFFER=1``,
``GRT_SETUP_MARGIN=10``) with the ECO's hold rounds (``ECO_HOLD_ROUNDS=3``), and its pending
list holds only clock_insertion. The machine also carried r40's sign-off until 01:55 and two
``.ci/run`` checks (02:00 to 02:23 and 03:00 to 03:26). Release 1.1 takes its figures from
this run.

Stage times come from the databases' write times.

=========================  ==========  ============================================
Stage                      Wall time   Note
=========================  ==========  ============================================
synthesis                  3.0 min
floorplan and placement    11.3 min    beside r40's sign-off
tree and hold sessions     17.3 min    beside r40's sign-off
global routing             56.5 min    with its repair, the test_mode session and
                                       the two hold sessions
detailed routing           54.1 min    14 threads, 24.4 GB at its peak
ECO and final              29.2 min    three hold rounds in each mode
sign-off, acceptance and   38.1 min    side by side; r42's first try ran beside it
views                                  for ten minutes, and was stopped when memory
                                       ran low
whole run                  209.5 min
=========================  ==========  ============================================

Reproducibility
---------------

* Synthesis, floorplan and placement databases: byte-identical to r20's (as in r28).
* Tree-stage database: byte-identical to r39's, which ran at 7 threads.
* Global-route database: its bytes differ from r39's, but its log gives the same figures
  line for line (as in r28).
* Routed database (5_route.odb): byte-identical to r39's, which routed at 10 threads.
* ECO: the same 91 first swaps as r40, the same timing swaps in every round, and a final
  database (6_final.odb) and netlist byte-identical to r40's.
* GDS: differs from r40's in 1,320 bytes, the first of them in the library header's date.
  The others were not examined.

So r41 is r40, built from committed files, and r40's record (runs/r40-eco-rounds.rst)
explains its last steps.

Results
-------

``signoff run`` (with ``--record``; the clone's runs/signoff.csv took its figures):
``SIGNOFF PASS merger: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record`` (runs/excerpts/r41/signoff.txt). Lock is not applicable because the clone
holds no lock, and record because ``--record`` writes the figures instead of comparing them.
Every figure is r40's:

=====================================  ==========================  =============================
Item                                   r28 (release 1.0)           r41
=====================================  ==========================  =============================
verdict                                SIGNOFF OPEN (clocks,       SIGNOFF PASS
                                       electrical)
setup, worst of modes and corners      +0.57 ps                    +0.54 ps (func, SS,
                                                                   ``g_bank[0].u_bank.scan_q[0]``
                                                                   to ``pick_index_q[4]``)
hold, worst of modes and corners       +0.52 ps                    +0.50 ps (shift, FF, output
                                                                   hold at ``export_data[193]``)
slew over 320 ps                       6 pins, 377.7 ps            none, 314.1 ps worst (SS)
register clock-pin slew, TT            61.5 ps, 6 pins             58.7 ps, none over 60
port skew, SS (limit 47.06 ps)         48.4 ps                     31.1 ps
IR drop, power, wire                   1.74%, 136.7 mW, 1.255 m    1.74%, 137.3 mW, 1.256 m
routing, drc, lvs                      pass                        pass
=====================================  ==========================  =============================

The worst paths are in runs/excerpts/r41/worst_paths.txt.

``make acceptance`` (runs/excerpts/r41/clock_report.txt, crossing_skew.rst, own_scripts.txt
and reset_sim_final.txt) exits 1 on one figure, as in r40:

* clk_core insertion in func at SS is 387.8 ps against 350, at the ring data macro
  ``u_release.g_ring_data[3]`` (signoff/pending, clock_insertion).
* Every other figure of the four clock reports passes: clk_core skew 67.4 ps at SS and 53.6
  ps at FF, clk_half and clk_qtr insertion 359.8 and 358.2 ps at SS, both crossings within
  80 ps (29.1 and 30.7 ps at SS, 34.3 and 51.5 ps at FF), scan_clk skew 43.3 ps, and an SLVT
  share of 11.6%.
* Scan shift passes through all 16 chains (19,979 flops). The reset simulation passes on the
  RTL, the synthesized and the final netlist.

``make views`` wrote the 15 views and read all of them back.

r42: sign-off with the new testbench
------------------------------------

Commit bb27e42 added checks to the testbench after this clone was taken. They change the
bench, gatesim, coverage and mutants checks, not the design. r42 is
``signoff run signoff/merger.toml -D flow=<r41's flow folder> --record`` at commit bb27e42
on r41's databases, so runs/signoff.csv holds its figures:

``SIGNOFF PASS merger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` (runs/excerpts/r42/signoff.txt, 32 minutes). Lock passes in the working checkout.
Every figure of r41 stands. The new checks change these items:

==========================  ======================  ======================
Item                        r41                     r42
==========================  ======================  ======================
coverage, branches          99.7% (382 of 383)      100% (383 of 383)
mutants, all                27 of 30 caught         29 of 30 caught
mutants, control            16 of 20 caught         20 of 20 caught
gatesim                     24 of 24                24 of 24
==========================  ======================  ======================

The one survivor is bank 0's sweep pointer held at bit 2, which the specification's
verification section lists with its reason.

Its first try ran beside r41's sign-off from 04:10 and was stopped at 04:20, when the two
sign-offs, the views and the acceptance sessions left 1 GB of memory free. It started again
at 04:47, after r41 ended.
