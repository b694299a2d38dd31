r29: trunk groups bounded in span and clock-gate groups of 18
==============================================================

Inputs: r20's placement (build/flow_r20, bit for bit the placement of every run since), the
flow of 952ad2a with the change in runs/r29-tree-span.patch (``TREE_SPAN=1``), ``make final
FLOW_DIR=build/flow_r29 NUM_CORES=8 TREE_SPAN=1``. The change was not adopted, so the patch is
kept beside this record and the committed flow does not carry it.

Why
---

The latest register of r25's routed tree, ``g_bank[5].u_bank.wb_expected_q[1]`` at 373.6 ps
(SS), gets its clock through these stages (signoff's parasitics, ``report_checks
-format full_clock_expanded``):

==========================================  ==========  ==============================
Stage                                       Delay (ps)  Note
==========================================  ==========  ==============================
port, entry buffer, core mux, root          75.6
three repeaters to the top trunk buffer     104.0       the pin to (40.9, 102.6) um
``clktree_3_0``                             30.6        seven sinks over 160 um
``clktree_2_0``, with the wire above it     75.7        125 ps of slew at the far sinks
``clktree_1_0``                             32.4
clock-gate copy, 24 registers               50.6        58.5 ps of slew at SS
==========================================  ==========  ==============================

The same tree showed two other faults on the routed wires: the three top trunk buffers each
drive seven buffers spread over 144 to 166 um (width plus height), and eleven level-1 groups
span 67 to 155 um. The merge's clock-gate copies with 23 registers give 72 to 77 ps at SS,
and they hold the five register clock pins over signoff's 60 ps at TT.

The change
----------

* Clock-gate groups of at most 18 registers instead of 24 (flow/pre_cts.tcl).
* Trunk groups of the core tree bounded in width plus height: 60 um at level 1 and 100 um at
  level 2 (flow/clock_tree.tcl). The first form of the change also searched the smallest
  span that gave at most eight groups below the root (r29a, tree stage only).

The tree stage
--------------

Judged with ``scripts/clock_report.tcl`` on ``4_1_cts.odb`` with placement parasitics, func,
SS (these read about 85 ps more insertion than the routed tree):

========================================  ==========  ==========  ==========
Figure                                    r20         r29a        r29
========================================  ==========  ==========  ==========
clock-gate copies                         1,036       1,097       1,097
level-1, level-2, level-3 buffers         163, 21, 3  197, 30, 8  197, 30, 4
root branches x repeaters each            3 x 3       8 x 4       4 x 4
clk_core insertion                        458.2 ps    457.6 ps    444.2 ps
clk_core skew                             156.2 ps    160.7 ps    145.8 ps
worst leaf slew under a gate copy         67.4 ps     55.1 ps     55.2 ps
gate-copy leaves over 60 ps               79          0           0
========================================  ==========  ==========  ==========

The gate groups of 18 took every leaf under 60 ps at SS. r29a's eight groups below the root
still spanned up to 170 um, and the root then drove eight repeater chains (58 ps for its
own stage), so it gained nothing. r29 kept four groups there and gained 14 ps of insertion
and 10 ps of skew.

Global routing
--------------

At global routing r29 was far worse than r20 in setup and hold:

========================================  ==============  ==============
Figure (global-route stage, SS)           r20             r29
========================================  ==============  ==============
setup before repair                       -232.7 ps, 282  -332.7 ps,
                                          endpoints       1,195 endpoints
setup after repair                        +0.08 ps        -110.1 ps, 41
hold before the slow-corner session       -11.1 ps        -173.4 ps
hold buffers, slow-corner session         4               3,492
========================================  ==============  ==============

The run was stopped in the fast-corner hold session (-97.1 ps of hold before it), without
detailed routing. The repair began at ``u_merge.beats_q[1]``, as in r20, and its path shows
why. On the tree's database with placement parasitics, ``u_merge.read_q[0]`` to
``u_merge.beats_q[1]`` is launched at 381.4 ps through root branch 3, whose four repeaters take 31 ps each on the
long way west, and captured at 282.5 ps through branch 1, whose repeaters take 16.5 ps each.
In r20 both registers hang on the same branch. Each branch gets as many repeaters as the
longest needs (flow/post_cts.tcl), so the branches have equal stage counts but not equal
delays, and the new grouping split neighbouring merge registers over branches about 100 ps
apart.

Decided
-------

* Not adopted. The gate groups of 18 are kept in mind for the clock-pin slew, but only
  with a top of the tree that balances the root branches in delay (trim on the short
  branches, or repeaters spaced by delay), since any regrouping moves registers between
  branches.
* Insertion at the west banks is bound by distance. The pin window on the south edge lies
  at x = 187 um, and the west banks start about 300 um away (Manhattan). Repeated M5 wire costs
  about 0.5 ps/um, on top of the 75.6 ps up to the root and two levels of leaf stages. A
  tree that meets 350 ps needs a shorter way to the west banks (the pin window or the
  macro rows) or a faster trunk layer. Both are floorplan changes.
