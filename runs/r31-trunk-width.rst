r31 to r33: trunk nets at twice the width, ICGx5 gate copies, test_mode buffered
=================================================================================

Inputs: r20's placement (bit for bit that of r28), the flow of 78808fe with its three new
settings. Each run copied r20's synthesis, floorplan and placement stages into its own
folder and ran ``make grt`` from the tree stage:

======  ===========  ======================  ================  ==========================
Run     TRUNK_WIDTH  GATE_CELL               TEST_MODE_BUFFER  Threads (tree / global route)
======  ===========  ======================  ================  ==========================
r31     2            ICGx4_ASAP7_75t_SL      0                 7 / 5
r32     2            ICGx4_ASAP7_75t_SL      1                 r31's tree / 5
r33     2            ICGx5_ASAP7_75t_SL      1                 7 / 5
======  ===========  ======================  ================  ==========================

r33 was then routed, ``make signoff FLOW_DIR=build/flow_r33 NUM_CORES=14`` with these
settings made the Makefile's defaults, and stopped in detailed routing (below). r34 is r33
with the trunk five times the layer's width, the next width that the layers allow.

Why
---

clock_insertion and clock_skew were open at r28's figures: clk_core's latest register at
373.3 ps at SS against 350, and a skew of 93.2 ps at SS and 81.9 at FF against 80. The
path to that register on r28's final database with its SPEF (SS, func), stage by stage:

==============================================  =======================  ===========  ================
Driver                                          Cell, place (um)         Output (ps)  Next input (ps)
==============================================  =======================  ===========  ================
core clock mux                                  AO22x2, (186.7, 4.9)     53.2         53.4
``clktree_root``                                BUFx16f, (186.7, 5.1)    75.7         87.2
``clktree_branch_2_0``                          BUFx16f, (185.9, 65.9)   111.5        125.1
``clktree_branch_2_1``                          BUFx16f, (162.6, 102.9)  150.2        157.2
``clktree_branch_2_2``                          BUFx16f, (101.9, 102.6)  179.6        185.9
``clktree_3_0`` (level 3)                       BUFx16f, (40.9, 102.6)   210.1        249.0
``clktree_2_0`` (level 2)                       BUFx16f, (39.4, 54.0)    285.4        290.0
``clktree_1_0`` (level 1)                       BUFx16f, (42.4, 24.6)    317.7        325.5
``g_bank[5].u_bank.u_count_gate.u_cell_copy1``  ICGx4                    367.8        373.3 (register)
==============================================  =======================  ===========  ================

The wires take 95 ps of the 373: about 330 um of trunk on M5 and M6, whose resistance
the platform's RC table gives as 19.3 and 11.9 ohm/um, and the level-3 net alone, which
spreads over the west banks to eight level-2 buffers, takes 38.9 ps. The merge register
at the other end of the skew is reached over about 100 um of trunk with 30 ps of wire.
The trunk nets already had a rule of their own (double spacing on M5 and M6) but the
layer's width. On r20's global-route database, doubling that width in the rule and
estimating again from the same routes moved the latest clk_core register from 402.8 to
361.1 ps and the mean from 338.3 to 316.4 ps: the global-route parasitics read the rule's
width. That is the change of r31.

Two more fixes went into r32 and r33, for the other open rows:

* electrical: test_mode's net reached the clk_half and clk_qtr muxes, 86 and 30 um either
  side of a cluster 93 um north of its port, with no buffer (377.7 ps at SS in r28, six
  pins). The flow's repair leaves the net alone, since case analysis holds test_mode in
  both modes. In r24 a BUFx6f by the far pins met the limit there, but the clk_qtr mux's
  select inverter, which flow/pre_cts.tcl placed with the clk_qtr divider at the clk_core
  pin, then drove 140 um to its mux alone. With ``TEST_MODE_BUFFER=1``,
  flow/pre_global_route.tcl first moves each divided mux's select inverter to its mux
  cell (r32: 142.3 um for clk_qtr's, 0.2 um for clk_half's), then puts the BUFx6f at the
  middle of the pins more than 40 um from the port (r32: at (159.7, 101.8) um, seven
  pins), and legalizes only those cells.
* clocks: six register clock pins read 61.5 ps of slew at TT in r28 against sign-off's
  60, on leaf nets of ICGx4 gate copies with 11 to 23 registers. ``GATE_CELL`` makes every
  copy an ICGx5 (r33).

At global route
---------------

Figures of each run's global-route database, estimated from its routes (global-route
parasitics, func, all clk_core register and SRAM clock pins but the two divider flops);
the setup and hold lines are the flow's own sessions at the end of the stage.

============================================  =========  =========  =========  =========
Figure                                        r20        r31        r32        r33
============================================  =========  =========  =========  =========
clk_core latest, SS (ps)                      402.8      373.6 [1]  379.3 [1]  354.4
clk_core mean, SS (ps)                        338.3      320.7      319.7      313.8
clk_core spread, SS / FF (ps)                 121.0 /    95.5 /     102.2 /    77.2 /
                                              100.2      82.2       92.3       59.3
clk_half / clk_qtr mean, SS (ps)              332.3 /    320.6 /    308.5 /    326.2 /
                                              303.3      299.9      297.9      297.6
hold buffers at the tree / global route       4,351 /    4,351 /    4,351 /    4,239 /
                                              1,169      1,012      1,202      349
setup at SS after the stage (ps)              -9.24      -5.85      -16.02     -4.28
hold at FF after the stage (ps)               +4.31      -2.24      -7.32      +5.00
test_mode's worst pin slew, SS (ps)           318.0      403.8      132.3      132.3
pins over Liberty's slew limit, SS            7          8          0          0
overflow                                      0          0          0          0
wire length (m)                               1.482      1.481      1.485      1.482
============================================  =========  =========  =========  =========

[1] at the ring SRAM ``u_release.g_ring_data[3].u_data_ram.u_macro``; the latest register
comes earlier.

The tree stage's own figures do not see the width: its parasitics come from the placement
with one clock wire resistance, so r31's tree stage added the same 4,351 hold buffers as
r20's. From global routing on, the estimates read it. The width took 29 ps off the latest
clk_core pin and 26 ps off the spread at SS (r31 against r20). r33 differs from r32 only
in the gate copies, and its spread at SS is 25 ps smaller, its latest pin 24.9 ps earlier,
and it needed 853 fewer hold buffers at global routing. Part of that is the gated
registers' earlier clock, but the ring SRAM that was latest in r32 also came earlier in
r33, which a gate change does not explain; that was not examined. The test_mode buffer took the net's pins from 403.8 to 132.3 ps at SS in the
estimate. r33 carries all three and was the best of the three on every line, so it was
routed.

r33 in detailed routing
-----------------------

The detailed router's passes left (its log, build/flow_r33):

====  ==========  ==================================
Pass  Violations  Rectangle-only rule, M5 / M6
====  ==========  ==================================
0     70,763      6,163 / 398
1     17,303      5,189 / 105
2     15,628      5,118 / 141
3     4,433       3,516 / 100
4     3,046       2,848 / 54
5     2,438       2,379 / 28
====  ==========  ==================================

r30 had 56 violations after its fourth pass and ended clean after its seventh. Here the
violations of M5's rectangle-only rule (``LEF58_RECTONLY``: every merged shape on the layer
must be a rectangle) stayed, so the run was stopped in its sixth pass, 47 minutes into the
route. The cause is in the technology LEF: the via shapes on M5 (``VIA45``, ``VIA56``) are
0.024 um wide and reach 0.023 and 0.027 um along the wire from the cut's centre, while a
0.048 um wire ends 0.024 um past it; the via's end then sticks out of the wide wire, and
the union of the two is not a rectangle. Besides, M5's width table (``LEF58_WIDTHTABLE``)
allows 0.024, 0.12, 0.216 um and so on, and M6's 0.032, 0.16 and on, so twice the width is
not a legal width on either layer. The help text's note that double-width trunks routed
clean on ASAP7 does not hold for these two layers.

r34: five times the width
-------------------------

0.12 um on M5 and 0.16 um on M6 are the next widths that the tables allow, and a wire of
that width ends 0.06 or 0.08 um past a via's centre, beyond the via's own shapes. On r33's
global-route database, setting the rule to each width and estimating again from the same
routes gave (SS, global-route parasitics):

=====================  ===============  ============  ============
Trunk width            Latest (ps)      Mean (ps)     Spread (ps)
=====================  ===============  ============  ============
layer's width          393.2            335.0         109.2
twice (r33)            354.4            313.8         77.2
five times (r34)       331.5            302.2         58.2
=====================  ===============  ============  ============

How the estimate scales a wide wire's capacitance was not checked, so the five-times row
may be optimistic; the extracted figures after routing decide. The wider wires need 0.072 um
of spacing by M5's spacing table, more than the rule's 0.048, which the detailed router
enforces and global routing does not reserve.

r34 at global route
-------------------

``make grt FLOW_DIR=build/flow_r34 NUM_CORES=14`` from r20's placement (tree stage 15:12 to
about 15:25, global routing to 15:59), then ``make signoff`` on it. Figures as in the table
of r31 to r33:

============================================  =========  =========
Figure                                        r33        r34
============================================  =========  =========
clk_core latest, SS (ps)                      354.4      336.7
clk_core mean, SS (ps)                        313.8      302.7
clk_core spread, SS / FF (ps)                 77.2 /     63.1 /
                                              59.3       42.3
clk_core latest, FF (ps)                      241.6      220.5
hold buffers at the tree / global route       4,239 /    4,239 /
                                              349        313
setup at SS after the stage (ps)              -4.28      -3.33
hold at FF after the stage (ps)               +5.00      +2.06
test_mode's worst pin slew, SS (ps)           132.3      132.1
pins over Liberty's slew limit, SS            0          0
overflow                                      0          0
wire length (m)                               1.482      1.490
============================================  =========  =========

r34 routed
----------

Detailed routing took 43 minutes at 14 threads (23.6 GB at its peak) and ended with three
violations, all of M5's rectangle-only rule on the net ``clk_core`` at the clk_core pin
(around (186.72, 0.08) um): the port's own net is a trunk net of the rule, and its 0.12 um
wire meets the pin's 0.024 um shape. The passes fell from 65,879 violations to 4 in pass 9 and to 3
by the end; the rectangle-only ones on M5 went 757, 294, 220, 9, 3 in passes 0 to 4.

The routed clock is r28's, not the estimate's. The latest clk_core register on r34's final
database with its SPEF (SS, func) is ``g_bank[5].u_bank.result_window[20]`` at 374.4 ps
(r28: 373.3), the spread 106.1 ps (r28: 106.0), and stage by stage the path of the table
above differs from r28's by under 2 ps: the level-3 wire to ``clktree_2_0`` takes 39.3 ps
(r28: 38.9). The reason is in the extraction rules (rcx_patterns.rules of the platform),
which both the flow's final report and sign-off's parasitics check read: each layer has one
width, 0.024 um on M5 and 0.032 um on M6, with its resistance per um for that width, so a
wire five times as wide extracts with the same resistance per um. The SPEF of
``clktree_3_0_net`` gives 4,744 ohm and 31.2 fF in r34 against 4,432 ohm and 30.0 fF in
r28. Global routing's estimate, on the other hand, scales the resistance with the rule's
width, which is where most of the 66 ps between r20's and r34's latest register at global
routing came from.

That difference also undid the timing. The repairs of the global-route stage worked on
clocks up to 40 ps earlier than the extraction gives, and after the ECO's threshold swaps
sign-off read (``make signoff FLOW_DIR=build/flow_r34``, build/flow_r34/signoff.log):

* slack: hold at FF -19.3 ps in func (60 endpoints) and in shift (55), mostly scan-in pins
  of neighbouring flops on different branches of the tree, worst
  ``g_bank[5].u_bank.wb_upper_q[9]`` to ``g_bank[5].u_bank.result_window[25]/SI``; setup at SS
  -23.4 ps on 22 endpoints, at clock-gate enables (worst ``u_hash.u_gate_b.u_cell_copy37/ENA``
  from ``g_bank[6].u_bank.result_valid``).
* electrical: no pin of test_mode's net is over 320 ps any more, which is the test_mode fix
  working when routed. Twenty other pins are over at SS: the eight sinks of one SDFHx1's
  net in bank 5 (``g_bank[5].u_bank.wb_loss_q[12]``, 377.3 ps at ``_097001_/B2``), and the
  SE pins of bank 6's slot-tag gate copies, now ICGx5 (up to 336.1 ps at SS and 351.3 ps
  at FF); neither was examined further.

* clocks: register clock-pin slew at TT 67.5 ps on 13 pins against 60 (worst
  ``u_merge.g_path[1].g_entry[1].data_q[193]``; r28 with ICGx4 copies: 61.5 ps on six), and
  port skew 52.6 ps at SS against 47.1 at ``g_bank[5].u_bank.result_window[19]`` (r28:
  48.4). The ICGx5 copies did not bring the clock-pin slew down on routed wires.
* routing: the three rectangle-only violations at the clk_core pin fail sign-off's routing
  check (``rules/Rect_Only/M5``). drc passed.

The verdict: SIGNOFF FAIL, 24 passed; failed routing and slack, open clocks and electrical.
The run's ``--record`` had rewritten runs/signoff.csv; that change was not kept, so the file
still holds r28's figures.

``make acceptance`` on r34 (build/flow_r34/acceptance/): scripts/clock_report.tcl gives
clk_core insertion 374.4 ps at SS and 269.6 at FF, clk_core skew 94.5 and 84.9 ps (r28:
373.3, 267.4, 93.2, 81.9), crossing skew clk_half / clk_qtr 52.0 / 24.2 ps at SS and 40.0 /
41.0 ps at FF; the scan shift passes through all 16 chains and the reset simulation passes
on the RTL and both netlists.

Decided
-------

* The trunk width is not adopted: the kit's extraction, and with it sign-off, does not see
  it, so it buys no insertion, and global routing's estimate, which does, misleads the
  repairs. ``TRUNK_WIDTH`` stays in the flow at 1, with 5 kept as the next legal width; the
  port's own net would need to stay on the default rule at that width (the three
  rectangle-only violations above). Nothing here shows that a wider wire is faster on
  silicon either.
* The Makefile's defaults are r20's flow again. The test_mode fix (``TEST_MODE_BUFFER=1``)
  met the limit on test_mode's net when routed. The ICGx5 copies did not meet the
  clock-pin slew, and their SE pins in bank 6 went over 320 ps, so ``GATE_CELL`` stays at
  ICGx4; whether the gate or the new wires made the slew worse was not examined.
* r35 (r20's placement, ``GATE_CELL=ICGx5_ASAP7_75t_SL TEST_MODE_BUFFER=1``, the layer's
  width) was started at 17:04 and stopped in its global-route repair once r34's clocks
  check had read the ICGx5 copies. r36 (r20's placement, ``TEST_MODE_BUFFER=1`` alone) was
  started at 17:30 in its place, to be routed next. Its tree-stage database is
  byte-identical to r20's (``cmp``), so the hooks as changed here build r20's tree at the
  defaults.
* clk_core insertion and skew stay where r28 left them. What is left is the distance from
  the pin window and the stage count, not the wire's resistance that the width would have
  changed.

r36 at global route
-------------------

``make grt FLOW_DIR=build/flow_r36 NUM_CORES=14 TEST_MODE_BUFFER=1``, 17:30 to 18:34: no
overflow, 1.486 m of wire; the select inverters moved (clk_qtr's by 142.3 um) and the
BUFx6f drives seven pins, as in r32. Setup at SS -0.58 ps after the stage. Hold at FF read
-86.7 ps before the fast-corner session (r20: -27.9, at ``u_export.keep_q[21]/SI`` among
others), and that session added 5,077 hold buffers (r20: 1,169), 9,682 in all, for +0.82 ps.
Why test_mode's buffer should move hold at FF that much was not examined; it must be
understood before r36 is routed. The database stays in build/flow_r36.

The cause, read afterwards from the route guides of r20's and r36's global-route databases
(every net driven by a tree cell, guide boxes summed as width plus height): the tree is the
same cell for cell, but the global router laid two trunk nets of the merge's root branch
longer in r36, ``clktree_3_2`` 413.8 um against 330.0 and ``clktree_2_18`` 371.6 against
311.2, and the clk_core repeater at the pin 83.2 against 123.1; all other tree nets are
within 20 um but for ``clktree_1_82`` (+55.3) and ``clktree_1_153`` (+21.1). The worst hold
endpoints of the two sessions are export registers' scan inputs (``u_export.keep_q[102]/SI``
at SS) and the ring macros' ``wd_in`` pins (at FF); the ring macros hang under
``clktree_2_18``, and so does ``u_export.hold_q[130]``, whose hold path was read: its clock
runs through ``clktree_3_2`` and ``clktree_2_18``, the two longer nets, so the capture
clock of these paths came later. With placement parasitics the clock paths of
``u_export.hold_q[130]`` in the two databases agree to 0.1 ps. So the hold
buffers answer a detour of the global router on two clock nets, which the added buffer and
the moved inverter set off, not the test_mode net itself; nothing in the flow routes the
clock nets first or holds their routes. r36 is not routed.
