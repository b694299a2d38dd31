r12: the logic kept west of the notch in global placement
==========================================================

The RTL of commit 0e1a9aa, the r09 floorplan, and a placement region under the notch for
global placement only (commit 66beb60): flow/east_region.tcl buffers the ports, then puts
the export row of bits 255:0 (the export, holding and keep registers of those bits, 768 in
all) and the logic between them and their ports (2,016 cells) into a group whose region is
the area under the notch, x = 203.5 to 338.0 um, y = 1.1 to 115.6 um. Global placement
places the group inside the region and every other cell outside it;
flow/pre_detail_place.tcl removes the region before detailed placement. 8 threads, build
folder build/flow_r12 (synthesis and floorplan copied from r09's, unchanged).

Why: in r09, 2,248 signal nets crossed the ring's west edge (x = 216 um), where the ring
macros leave only M6 for horizontal wires below y = 85 um, and global routing overflowed
there by 20,238 tracks. The merge, the hash and the ingress had each been split across that
line (runs/r09), and a partial blockage had not moved them (r11).

Placement
---------

* Global placement: the placer's own estimate of routing overflow at its last iteration
  (GPL-0041) 188, against 700 in r09 and 304 in r11. It took 7 minutes (33 in r09).
* Detailed placement failed twice before the region was taken out ahead of it:
  first with the region kept (DPL-0034/0036, 968 cells not placed: the buffers that the
  repair after global placement put inside the region, mostly on the ring's nets, up to
  60 um from its edge), then with those buffers added to the group (DPL-0017 on a buffer
  beside ring data macro 0). With the region removed before it, detailed placement moved
  cells 0.3 um on average and 21.3 um at most. These detailed placement runs were started
  by hand with the flow's own targets (``do-3_5_place_dp do-3_place``) on the saved
  3_4_place_resized.odb, and the stage's stamp was then written for the committed hooks.
  The whole stage was run once more from the floorplan with the committed files, the way CI
  runs it (``make ci-flow``, 3 threads, scratch build folder): placement, the flow's gate,
  the floorplan check and ``signoff run --early`` pass there too.
* 101,773 instances placed. ``scripts/cut_nets.tcl`` (``CUT_X=216``): 1,776 signal nets
  cross the line on the global placement (2,261 in r09) and 1,763 on the placed database
  (2,248 in r09). East of the line their pins are now the ring macros' (723), the export
  row's (503) and unnamed logic and repair buffers (1,207); the merge's path entries have
  1,876 pins west of it and none east.
* ``make check-floorplan``, ``make check-flow`` and ``signoff run --early`` pass on
  3_place.odb (early: placement, exceptions, constrained and sdc).
* Picture: ``img/r12_place.png``. The area under the notch holds only the ring macros, the
  export row along the notch's edge and the repair buffers of the ring's nets; the rest of
  the logic fills the core west of x = 203 um, the bank channels included.

Tree (4_cts.odb)
----------------

The tree stage with the committed hooks, unchanged since r10 (15.6 minutes). Setup and hold
after the tree with propagated clocks and placement parasitics, worst over SS and FF, from
the stage log, against r10 (same tree scripts, r09 placement):

=======================  ==============  ==============
Figure                   r10             r12
=======================  ==============  ==============
Setup WNS before repair  -496.5 ps       -599.4 ps
Setup WNS after repair   -23.7 ps        -61.9 ps
Setup TNS after repair   -0.08 ns        -0.93 ns
Worst hold after repair  +5.0 ps         -11.9 ps
Hold buffers inserted    8,065           5,366
Cells after the stage    115,090         115,388
=======================  ==============  ==============

Tree figures from scripts/clock_report.tcl on 4_cts.odb, placement parasitics, one corner
a session:

================================  ======  ======  =======
Figure                            SS      FF      Limit
================================  ======  ======  =======
clk_core insertion (worst sink)   559.4   430.5   350
clk_half insertion                463.0   329.4   420
clk_qtr insertion                 492.8   358.5   420
clk_core skew (with the divider)  404.7   278.5   80
clk_half skew                     32.1    31.1    80
clk_qtr skew                      35.4    33.8    80
clk_half crossing skew            34.9    32.0    80
clk_qtr crossing skew             57.9    57.8    80
scan_clk skew (shift)             57.3    55.1    80
SLVT share                        14.2%           28%
================================  ======  ======  =======

The worst clk_core sink is now ring data macro 3's clock pin. flow/post_cts.tcl hangs each
SRAM clock on the nearest tree net that drives clock gates; with no logic under the notch,
the nearest such nets of the ring macros are 69 to 157 um away (FLW-0428), so their clocks
arrive late. This is a consequence of the region that the tree script does not yet handle.

Global route (5_1_grt.odb)
--------------------------

First with the layer adjustment of flow/fastroute.tcl (a quarter of every layer held back):
3,261 overflowing gcells after 5 of the router's extra iterations, 934 after 15 and 710
after 20 (1,059 tracks over), where it was stopped (report kept outside the repository).
All but a few were horizontal, at x = 200 to 240 um and y = 40 to 85 um: over ring data
macro 0 and beside the descriptor macro, which is only 42 um tall, where M6 is the only
horizontal layer; the rest lay west of the descriptor, at x = 160 to 200 um.

Then with a tenth held back on M6 and M7 (flow/pre_global_route.tcl, commit 05929f3; GRT-0053
gives M6 12.3% and M7 11.7% derated where they had 32%): 1,357 overflowing gcells after 5
iterations, 134 after 10, 19 after 15, and none after 19. Pin access took 5.5 minutes and the
route 9.5.

=======  ==========  =========
Layer    Resources   Usage
=======  ==========  =========
M2       1,106,168   47.7%
M3       1,530,309   43.9%
M4       1,176,137   40.5%
M5       1,290,699   21.2%
M6       1,244,497   31.8%
M7       1,349,723   2.5%
=======  ==========  =========

Total wirelength 1,607,905 um. The stage's repair with global-route parasitics, worst over
SS and FF: repair_design inserted 766 buffers for 332 slew and 14 capacitance misses; setup
repair (269 buffers, 750 cells resized) stopped at WNS -59.4 ps, TNS -1.13 ns on 37
endpoints, the worst at bank 3's state macro address (``addr_in[5]``); hold repair inserted
1,219 buffers and stopped at -18.9 ps on a scan input (RSZ-0064). 117,612 cells. The router
found no antenna violation. The whole stage took 45 minutes.

Detailed route
--------------

``make final NUM_CORES=12`` from 5_1_grt.odb, started right after the global-route stage.
Pin access and track assignment took 6 minutes. Violations after each of the router's
iterations, from the stage log:

=========  ==========  =========  ====================================================
Iteration  Violations  Minutes    Most frequent
=========  ==========  =========  ====================================================
0          54,972      41         eolKeepOut on M2 (13,572), Recheck on M2 (6,894), Short on M2 (5,377)
1          8,066       63         eolKeepOut on M2 (2,295), Metal Spacing on M3 (1,173)
2          6,023       51         eolKeepOut on M2 (1,713), Metal Spacing on M3 (869)
3          165         31
4          3           a few
5 to 7     1, 1, 0     a few
=========  ==========  =========  ====================================================

Memory peaked at 44.6 GB in iteration 0 and 47.7 GB in iteration 1, on a machine of 47 GB;
a 16 GB swap file was added by hand during iteration 1 so that the run would not be killed
(not part of the repository). At 12 threads an iteration of this size takes about an hour,
and the route took 3 hours 18 minutes in all. It ended with no violation after iteration 7,
and check_antennas found no net or pin violation. Fill and 5_route.odb followed. The final
stage then stopped in the flow's final_report.tcl, after writing 6_final.odb:
``[ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved)``, in its
deleteRoutingObstructions step, so no GDS or final report exists yet. Two thirds of the
violations of the early iterations were on M2.

On 5_1_grt.odb (``signoff run -D flow=build/flow_r12 -D final=5_1_grt --only
equiv,structure,crossings,placement,grid,macros``): all six pass (equiv 6 of 6 items, compared
with scan_en = 0 and test_mode = 0; structure 6 of 6; crossings 4 of 4; placement, grid 7 of
7, macros 15 of 15), so the ports buffered in the region hook and the regrouped placement
leave the netlist equal to the synthesized one.

Decided
-------

* The region stays, with the lighter adjustment on M6 and M7 at global routing.
* Detailed routing started from this database (timing within 60 ps, no overflow) and ended
  clean; the last setup and hold misses are for an ECO on the routed database. At 12
  threads it needs more memory than 47 GB without swap.
* Next: the final stage's ODB-1111, then GDS and the full signoff run.
* The SRAM clock taps of the ring macros need a change in flow/post_cts.tcl (above). One
  was tried and dropped: a BUFx12 repeater every 40 um on the way from the tap (one to three
  for the four ring data macros), in a tree stage run on the same placement (3 threads, stopped
  after the SRAM step, not committed). The stage's own estimate of the macros' clock against
  the core registers' mean went from +30, +36, +42 and +43 ps to +21, +26, +56 and +80 ps:
  the repeaters cost more than the wire they split. A tap earlier in the tree, nearer the
  ring, is the next thing to try.
