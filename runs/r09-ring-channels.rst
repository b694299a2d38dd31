r09: current RTL through the tree, wider ring channels, global route (stopped)
==============================================================================

The RTL of commit 0e1a9aa (the r03c timing fixes), run from synthesis through the clock
tree with the committed hooks, and then global routing, 8 threads (``make final
NUM_CORES=8``; stopped in global routing). The one floorplan change against r08: the two
channels between the mirrored ring data pairs are 26 um wide instead of 10
(``ring_channel`` in flow/layout.tcl), taken from the gap between the south bank row and
the ring. The notch is blocked on M1 to M7 (flow/fastroute.tcl, from r08). Stage times:
floorplan and placement 48 minutes, tree with repair 14 minutes, global routing stopped
after 2 hours 13 minutes.

Floorplan and placement
-----------------------

Ring macros (um, die origin): descriptor 198.4 to 215.2, data 0 217.2 to 233.9, data 1
259.9 to 276.6, data 2 278.6 to 295.3, data 3 321.3 to 338.0, all from the south core edge
to y = 85.1. The own floorplan and scan check (``make check-floorplan``), the flow's
constraint gate (``make check-flow``) and ``signoff run --early`` pass on 3_place.odb.
101,433 instances placed before the tree. Picture: ``img/place.png`` (this run's placement).

Tree (4_cts.odb)
----------------

Setup and hold after the tree with propagated clocks and placement parasitics, worst over
SS and FF, from the stage log:

=======================  ==============  ==============
Figure                   Before repair   After repair
=======================  ==============  ==============
Setup WNS                -503.7 ps       -91.3 ps
Setup TNS                -279.7 ns       -0.45 ns
Worst hold               -215.1 ps       -49.0 ps
=======================  ==============  ==============

Setup repair worked on 3,009 endpoints (300 buffers, 1,492 cells resized, 903 of them to a
faster Vt) and hold repair inserted 12,348 buffers for 8,880 endpoints; both stopped with
misses left (RSZ-0062, RSZ-0064). Before repair, the worst paths were the reset
synchronizers' chains (core synchronizer to the half and qtr synchronizers, -145 ps) and the
reset inputs' bound (``rst_qtr_n`` and ``rst_half_n`` to their first stages, -104 ps): the
0.94 ns bound starts at the port's input delay, which counts from the mean clock arrival
(470 ps), so with a tree the inputs have about 470 ps for 940.

Tree figures from scripts/clock_report.tcl on 4_cts.odb, placement parasitics, one corner a
session (118,758 cells):

================================  ======  ======  =======
Figure                            SS      FF      Limit
================================  ======  ======  =======
clk_core insertion (worst sink)   577.8   434.0   350
clk_half insertion                502.3   341.2   420
clk_qtr insertion                 538.5   390.8   420
clk_core skew (with the divider)  439.4   296.4   80
clk_half skew                     23.3    22.3    80
clk_qtr skew                      63.2    64.1    80
clk_half crossing skew            28.6    26.7    80
clk_qtr crossing skew             62.1    65.3    80
scan_clk skew (shift)             98.9    104.0   80
SLVT share                        12.2%           28%
================================  ======  ======  =======

Against r07 (old placement): clk_qtr skew and crossing skew now meet (63 and 62 ps, from 99
and 105), since the export registers of the new RTL sit together along the notch's inner
edges. Insertion delay still misses on all three clocks; the core registers' mean arrival
is 470 ps at SS, and the root trim then delays the divided roots by 130 and 104 ps to
meet it. The clk_core skew pairs the divider flops, clocked at the port, with the core
registers, as in r07. In shift mode the scan clock reaches the divided domains through
their trim, and the spread over all registers is 99 to 104 ps.

Global route
------------

The router's first 30 extra iterations did not remove the overflow, and the second round
was stopped at its 20th iteration. Report at that point (``congestion-20.rpt``): 9,824
gcells over capacity, total overflow 20,238 tracks (18,498 horizontal), against 36,453 in
r08. ``img/r09_grt_congestion.png`` (scripts/congestion_image.py; the overflow is drawn over
the macros). Overflow per 20 um column: x = 220 to 240 holds 11,566 of it, from the south
edge to y = 140, over data macro 0 and in the band above it; the rest is at x = 200 to 220
and x = 260 to 280. The notch is clear.

Cause, from the placed database:

* 2,265 nets cross the vertical line x = 216 um (the descriptor's east edge), 2,538 cross
  x = 200 and 1,816 cross x = 236, counting every net with pins on both sides, clock nets
  too; without the clock nets, 2,248 cross x = 216 (``scripts/cut_nets.tcl``, with
  ``CUT_ODB`` the placed database and ``CUT_X=216``). Most are unnamed logic nets; of the named ones, the
  ring data (``rdata`` 186, ``wdata`` 92), the feed records (``rec_data_a``/``_b``, 112),
  the descriptor data (48), the export data (37) and the merge's inputs (``record_a``,
  ``reply_entry``, 62).
* Below y = 116.6 (the notch's south edge), the macros block M1 to M4, so over the ring
  only M6 carries horizontal wires. The horizontal tracks across x = 216 after the router's
  derating are about 2,300 (M6 over the macros up to y = 85, M2, M4 and M6 in the 31 um band
  above them), close to the crossing demand before any local wiring.
* The merge's path entries (``u_merge.g_path``, 4,788 named cells) have their centre at
  (236, 75) um, in the first ring channel, so the feed records and bank replies cross the
  west ring macros to reach them.

Which logic crosses
-------------------

``scripts/cut_nets.tcl`` on the placed database, by the named register or macro at each pin
of the 2,248 signal nets (clocks left out) that cross x = 216 um: east of the line, 370 pins belong
to the merge's path entries (``u_merge.g_path``), 267 to its reply entries, 316 to the ring
macros, 225 to the hash's record registers and 145 to feed A's ingress; west of it, 906 to
the merge's path entries, 328 to the hash's records, 205 to the ingress entries and 48 to
the descriptor macro. The rest are unnamed logic pins (3,634 east, 3,892 west). So the
merge, the hash and the ingress are each split across the ring's west edge: the placer
spread the central logic into the free space of the ring channels and the band above the
ring, and their own wiring then has to cross the ring macros.

Decided
-------

* The 26 um channels stay: the channels themselves no longer overflow.
* Detailed routing does not start from this database.
* Next floorplan change, to be judged at global routing: keep the central logic out of the
  ring area (the ring channels and the band between the ring and the notch) with partial
  placement blockages, so that only the ring's own registers sit there and only the ring's
  data crosses its west edge. Taking the descriptor macro out of the ring row alone would
  not help, since the nets would still cross data macro 0. Either change reruns placement
  (48 minutes) and global routing.
