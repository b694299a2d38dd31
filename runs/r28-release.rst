r28: release 1.0, make signoff from a clean clone
=================================================

Inputs: a clean clone of commit 952ad2a under /var/cache, with an empty HOME, run as
``bash scripts/install_deps.sh && make signoff FLOW_DIR=build/flow_r28 NUM_CORES=14``. The
machine carried one other run (r29, eight threads) until the ECO stage. Release 1.0 takes
its figures from this run.

Stage times come from the databases' write times.

=========================  ==========  ============================================
Stage                      Wall time   Note
=========================  ==========  ============================================
synthesis                  2.6 min
floorplan and placement    6.5 min
tree and hold sessions     8.0 min
global routing             53.8 min    with its repair and the two hold sessions
detailed routing           45.3 min    14 threads, 24.0 GB at its peak
ECO and final              9.8 min
sign-off, acceptance and   32.9 min    side by side; the sign-off run took 1,657 s
views
whole run                  2 h 39 min
=========================  ==========  ============================================

Reproducibility
---------------

The synthesis, floorplan, placement and tree databases have the same SHA-1 as r20's, which
earlier commits built stage by stage in the working checkout. The global-route database
does not, although its stage inputs have the same content (the same stamp) and its log
prints the same figures (setup +0.077 ps after repair, 1,169 and 4 hold buffers in the two
corner sessions). Detailed routing then laid slightly different wires, so r28's figures
differ from r25's by up to 10 ps, and its ECO made 146 + 76 swaps against r25's 139 + 73.
What differs inside the global-route database was not examined.

Results
-------

``signoff run`` (with ``--record``; runs/signoff.csv holds its figures): SIGNOFF OPEN, 25
checks pass, clocks and electrical are open, and lock is not applicable since the clone
holds no lock.

=====================================  ==========================  =========================
Item                                   r25                         r28
=====================================  ==========================  =========================
setup, worst of modes and corners      +0.65 ps                    +0.57 ps (func, SS,
                                                                   ``u_merge.read_q[3]`` to
                                                                   ``u_merge.beats_q[1]``)
hold, worst of modes and corners       +0.47 ps                    +0.52 ps (shift, FF,
                                                                   ``u_export.export_data[207]``
                                                                   to its port)
slew over 320 ps, SS                   6 pins, 368.3 ps            6 pins, 377.7 ps, all on
                                                                   test_mode's net
register clock-pin slew, TT            60.95 ps, 5 pins            61.5 ps, 6 pins
port skew, SS (limit 47.06 ps)         48.9 ps                     48.4 ps
IR drop, power, wire                   1.74%, 136.7 mW, 1.255 m    1.74%, 136.7 mW, 1.255 m
routing, drc, lvs                      pass                        pass
=====================================  ==========================  =========================

The ECO's sessions (logs/asap7/merger/eco/5_6_eco_*.log):

* setup, func at SS: -2.54 ps on one endpoint to +0.57 ps, 2 swaps;
* hold, func at FF: -1.33 ps on 4 endpoints to +0.58 ps, 7 swaps;
* hold, shift at FF: -5.23 ps on 48 endpoints to +0.52 ps, 67 swaps.

``make acceptance`` (exit 1, for the clock report only): scan shift passes through 16
chains (19,979 flops); the four-state reset simulation passes on the RTL and on the
synthesized and final netlists, with the same table as r25; the clock report fails on
clk_core insertion at SS (373.3 ps) and clk_core skew (93.2 ps at SS, 81.9 at FF), and every
other figure passes, the crossings at 49.3 and 51.4 ps (SS) and 38.2 and 61.8 ps (FF).

``make views``: 15 of 15 views read back.

``make signoff`` therefore ended with exit status 2.

Report excerpts: runs/excerpts/r28/. Pictures: runs/img/r28_route.png and
runs/img/clock_tree.png.

Not done in this run
--------------------

* No ``signoff run --release``: it passes only when nothing is open.
* The two open sign-off items and the two open clock-report figures are in
  signoff/pending with r28's figures.
