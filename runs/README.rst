Runs
====

One row per run that decided something. Timing is setup at the slow corner (SS, 0.63 V,
100 C) with placement parasitics and ideal clocks, before repair; figures through the SRAM
macros rest on typical-only views and are estimates. Area is standard-cell area after scan
insertion; utilization counts cells, taps and macros over the L.

====  ===============================  ===========  =========  ==========  ======  ========  =====  =====================
Run   Input                            Stage        WNS (ps)   TNS (ns)    Hold    Overflow  DRC    Area
====  ===============================  ===========  =========  ==========  ======  ========  =====  =====================
r01   placeholder netlist, 24k cells   placement    n/a        n/a         n/a     n/a       n/a    flow bring-up only
r02   RTL, MERGE_DEPTH 4               synthesis    n/a        n/a         n/a     n/a       n/a    103,647 cells
r02   RTL, MERGE_DEPTH 4               placement    -395.9     -440.4      n/a     n/a       n/a    52.8% (placed)
r03   RTL, MERGE_DEPTH 3               placement    -572.2     -659.2      n/a     n/a       n/a    15,451 um2, 52.4%
r03b  RTL, long bank paths registered  placement    -575.9     -236.7      n/a     n/a       n/a    101,417 placed cells
r03c  r03b, arbiter, merge, bypass     placement    -568.9     -174.4      n/a     n/a       n/a    0.0 ps after repair
r04   r03 with planted faults          own check    n/a        n/a         n/a     n/a       n/a    check fails, exit 1
r05   r03 placement                    tree (stop)  -870.7     -1152.5     22,643  n/a       n/a    stopped in repair
r06   r03 placement                    tree (stop)  -633.2     -737.4      -214.8  n/a       n/a    23,332 hold buffers
r07   r03 placement                    tree         -160.6     -55.7       -45.7   n/a       n/a    119,073 cells
r08   r07 tree (t4)                    global (st)  n/a        n/a         n/a     36,453    n/a    stopped, 6,448 gcells
r09   RTL 0e1a9aa, 26 um channels      tree         -91.3      -0.45       -49.0   n/a       n/a    118,758 cells
r09   r09 tree                         global (st)  n/a        n/a         n/a     20,238    n/a    stopped, 9,824 gcells
r10   r09 placement, gate groups       tree         -23.7      -0.08       +5.0    n/a       n/a    115,090 cells
r11   r09 with a ring blockage         place (st)   n/a        n/a         n/a     n/a       n/a    1,000+ cells unplaced
r12   RTL 0e1a9aa, notch region        tree         -61.9      -0.93       -11.9   n/a       n/a    115,388 cells
r12   r12 tree                         global       -59.4      -1.13       -18.9   0         n/a    117,612 cells
r12   r12 global route                 detail       -61.1      -3.77       -0.07   0         0      GDS; signoff: 4 checks fail
r13   r12 routed                       ECO (swaps)  -40.4      -0.38       -7.6    0         0      202 threshold swaps
r14   r13 routed                       ECO (cells)  +0.2 est.  0.00 est.   n/a     n/a       16     route stopped, 5 rounds
r15   RTL c12ff30, test_mode gate      tree         -39.1      -0.18       -28.3   n/a       n/a    116,850 cells
r15   r15 tree                         global       -49.2      -0.45       -23.3   0         n/a    119,443 cells
r15   r15 global route                 ECO (swaps)  -60.7      -0.37       +2.6    0         0      GDS; signoff: 3 fail
r16   RTL bace557, flow-built tree     tree         -7.8       n/a         -96.3   n/a       n/a    7,359 hold buffers
r16   r16 tree                         global (st)  -56.6      n/a         -98.0   0         n/a    stopped in FF hold
r17   r16 placement, hook fixes        tree (st)    -1.5       n/a         -46.7   n/a       n/a    core root trim 42 ps
r18   r16 placement, flow-built        tree (st)    n/a        n/a         n/a     n/a       n/a    core root trim 17 ps
      divided trees
r19   r16 placement, short wires       tree         -1.6       n/a         -42.2   n/a       n/a    3,508 hold buffers
r19   r19 tree                         global       -10.3      -0.02       +4.0    0         n/a    122,527 cells
r20   r19 placement, root at the pin   tree         -1.4       n/a         -38.2   n/a       n/a    4,351 hold buffers
r20   r20 tree                         global       -21.0      -0.08       +4.3    0         n/a    123,104 cells
r20   r20 global route                 ECO (swaps)  -1.9       -0.00       -4.9    0         0      GDS; signoff: 3 open
r23   r20 routed                       ECO (cells)  -1.4       -0.00       -4.6    0         0      whole reroute; 3 open
r24   clean clone, test_mode buffer    ECO (stop)   -7.7       n/a         -25.6   0         0      stopped in ECO; no release
r25   r20 routed                       ECO timing   +0.65      0.00        +0.47   0         0      GDS; signoff: 2 open
r28   clean clone of 952ad2a           ECO timing   +0.57      0.00        +0.52   0         0      release 1.0; 2 open
r29   r20 placement, span-bounded      tree         -0.6       n/a         -42.1   n/a       n/a    4,392 hold buffers
      trunk, gate groups of 18
r29   r29 tree                         global (st)  -114.0     n/a         -173.4  0         n/a    stopped in FF hold
r30   r20 placement, level-2 trim      tree         -2.9       n/a         -33.0   n/a       n/a    4,945 hold buffers
r30   r30 tree                         global       -1.9       n/a         -8.2    0         n/a    7,008 hold buffers
r30   r30 global route                 ECO timing   -3.27      -0.01       +1.2    0         n/a    skew meets; 3 setup misses
r31   r20 placement, 2x wide trunk     global       -5.85      n/a         -2.24   0         n/a    5,377 hold buffers
r32   r31 tree, test_mode buffered     global       -16.02     n/a         -7.32   0         n/a    5,566 hold buffers
r33   r20 placement, 2x wide trunk,    global       -4.28      n/a         +5.00   0         n/a    4,588 hold buffers
      ICGx5, test_mode buffer
r33   r33 global route                 detail (st)  n/a        n/a         n/a     0         2,438  stopped, rectangle-only
r34   r20 placement, 5x wide trunk,    global       -3.33      n/a         +2.06   0         n/a    4,561 hold buffers
      ICGx5, test_mode buffer
r34   r34 global route                 ECO timing   -23.4      -0.19       -19.3   0         3      signoff FAIL: routing, slack
r36   r20 placement, test_mode buffer  global       -0.58      n/a         +0.82   0         n/a    9,682 hold buffers
r37   r20 placement, level-2 trim,     tree         -2.9       n/a         -33.0   n/a       n/a    4,919 hold buffers
      each SRAM's own count
r37   r37 tree, test_mode buffer       global       -12.76     n/a         +4.7    0         n/a    6,922 hold buffers
      before global route, margin 10
r37   r37 global route                 ECO timing   +0.63      0.00        +0.72   0         0      signoff FAIL: clock slew
r38   r37 tree, margin 10              global       -3.33      n/a         -17.9   0         n/a    6,380 hold buffers
r39   r38 tree, test_mode buffer       global       -2.45      n/a         -17.9   0         n/a    6,374 hold buffers
      after global route, margin 10
r39   r39 global route                 ECO timing   +0.54      0.00        -0.02   0         0      signoff FAIL: 1 output hold
r40   r39 routed, hold in rounds       ECO timing   +0.54      0.00        +0.50   0         0      SIGNOFF PASS; insertion open
r41   clean clone of 20d87e4           ECO timing   +0.54      0.00        +0.50   0         0      release 1.1; SIGNOFF PASS
r42   r41, testbench of bb27e42        sign-off     +0.54      0.00        +0.50   0         0      SIGNOFF PASS; csv figures
r43   r20 synthesis, CLOCK_PLAN=2      tree         -2.79      n/a         -29.5   n/a       n/a    5,933 hold buffers
      (clock column, top-down trunk)
r43   r43 tree                         global       +5.41      n/a         +4.39   0         n/a    6,775 hold buffers
r43   r43 global route                 ECO timing   +1.25      0.00        +0.80   0         0      signoff FAIL: clock-pin slew
r44   r43 placement, one SRAM branch   tree         -3.78      n/a         -52.5   n/a       n/a    4,896 hold buffers
r44   r44 tree                         global (st)  n/a        n/a         n/a     0         n/a    stopped after routing
r45   r43 placement, SRAM row          tree         -4.31      n/a         -26.6   n/a       n/a    4,625 hold buffers
      branches, short trunk nets
r45   r45 tree                         global       -1.00      n/a         +4.06   0         n/a    5,651 hold buffers
r46   clean clone of 321f238,          tree         -1.75      n/a         -22.2   n/a       n/a    4,928 hold buffers
      CLOCK_PLAN=2, gate groups of 18
r46   r46 tree                         global       -6.81      n/a         +4.90   0         n/a    5,793 hold buffers
r46   r46 global route                 ECO timing   +0.52      0.00        +0.71   0         0      release 1.2; SIGNOFF PASS
r47   RTL 824ba96, four mends          tree         -95.4      n/a         n/a     n/a       n/a    558 setup endpoints short
r47   RTL 748fa6e, stale table         tree         -54.4      n/a         n/a     n/a       n/a    13 setup endpoints short
r48   clean clone of d7d5ced,          tree         -10.23     n/a         -30.37  n/a       n/a    5,030 hold buffers
      grant path off the round robin
r48   r48 tree                         global       -14.28     n/a         +4.74   0         n/a    5,599 hold buffers
r48   r48 global route                 ECO timing   +0.58      0.00        +0.74   0         0      release 1.3; SIGNOFF PASS
====  ===============================  ===========  =========  ==========  ======  ========  =====  =====================

r05's figures are after the tree with propagated clocks and are dominated by the scan enable
(see its record); its hold figure is a count of failing endpoints. From r06 on, WNS, TNS and
hold are after the tree with propagated clocks and placement parasitics, worst over SS and
FF; r06's are before repair (it stopped in hold repair), r07's after a setup repair of the
worst 10% of endpoints and a full hold repair, r09's, r10's and r12's after a full setup and hold repair; r12's global-route row is after the
global-route stage's repair, with global-route parasitics. Hold is the worst hold slack in ps. r08's
overflow is the total over capacity after 25 of the router's iterations, r09's after 50; DRC is the detailed
router's violation count at its end (r12). The routed rows of r12 and r13 are signoff's own
timing (extracted parasitics, worst of modes and corners; r12's hold is that of func, before
the shift constraints of r13 were changed), and their DRC is signoff's routing and deck
count. r14's WNS and TNS are the ECO session's own estimate after its repair (RCX
parasitics for kept nets, placement estimates for changed ones), and its DRC is the violations
the detailed router left in the last round of the held-nets route; r14 has no routed database. r15's tree and global-route hold figures are
the flow's two-corner session, which gives the divided clocks the slow corner's latency at
the fast one (runs/r15); its last row is signoff's, like r13's. From r16 on, WNS and hold
come from OpenROAD sessions of one corner each, the slow one for setup and both for hold (the
worst, before the hold repair at the tree stage and after it at global route); r16's hold
figures are before repair. The routed rows of r20, r23, r25, r28, r34, r37, r39, r40, r41, r42, r43, r46 and r48 are signoff's own timing, worst of
modes and corners (TNS shown as -0.00 for a single endpoint of 1 to 2 ps), and their DRC is
signoff's routing and deck count. r24's row is its ECO sessions' own timing (one mode and
corner a session, read as sign-off reads them): setup after its setup session, hold (shift,
FF) before the hold session in which it stopped; its DRC is the router's.

Records:

* r01-flow-bringup.rst: grid, pin, placer and supply faults found before the RTL landed
* r02-first-synthesis.rst: first cell count and the outline it gives
* r03-placement.rst: first placement of the RTL and the worst paths by unit
* r03b-rtl-timing.rst: the long bank paths registered in the RTL (r03b, r03c)
* r04-floorplan-check-faults.rst: the own floorplan check failing on a planted bad database
* r05-first-tree.rst: the first tree, stopped; the scan enable was timed against one core period
* r06-tree-structure.rst: the divider's delay chain, the roots, the root trim and the hold margin
* r07-tree-repair.rst: the tree with repair, four ways of clocking the SRAMs, tree figures
* r08-global-route.rst: first global route, stopped with overflow in the ring column
* r09-ring-channels.rst: current RTL through the tree with 26 um ring channels; global route
  stopped with overflow at the ring's west edge
* r10-clock-gate-groups.rst: clock gates copied for groups of at most 32 registers; hold
  meets, insertion still misses at SS; where the core insertion goes
* r11-ring-blockage.rst: a partial placement blockage over the ring area, failed in detailed
  placement, with little change in the demand across the ring's west edge
* r12-notch-region.rst: the logic kept west of the notch in global placement; global routing
  with no overflow
* r13-final-signoff-eco.rst: the final stage past ODB-1111, the first full sign-off, the
  shift constraints at the scan flops' D pins, the ECO stage (buffers and a new route,
  stopped; threshold swaps, kept) and the full sign-off of its result
* r14-held-nets-eco.rst: the ECO with new cells, routed with every other net held as fixed
  metal; the edits, the rounds of the route and why none ended clean
* r15-test-mode-phase.rst: the RTL with test_mode on the phase enables, the flow's scan_in
  buffers, port-wire repeater and slew margin, from synthesis through the full sign-off; the
  rtl check's failure on the new RTL, and the RTL freeze at c12ff30
* r16-flow-built-tree.rst: the phase counter, the clk_core tree built by the flow, hold
  repaired per corner; where the divider bits must sit, and three faults of the tree hook
* r19-divided-trees.rst: r17 to r20, the hook's faults fixed, the divided trees built like
  the core tree, repeaters on long wires, the core root at the pin; r19 and r20 through
  global routing
* r20-routed-eco.rst: r20 routed (32 minutes), its threshold-swap ECO and full sign-off, the
  clock report on the routed tree; the ECO with new cells in r21 to r23: the incremental
  route's stops on pins without access points, and the whole reroute, which routed clean but
  moved the parasitics under its repairs
* r24-release-run.rst: the whole flow from a clean clone (the same databases as r20's
  through the tree), with test_mode buffered before global routing; a new slew pin, output
  hold in shift at -25.6 ps, stopped in the ECO; no release
* r25-timing-eco.rst: threshold swaps judged one mode and corner a session, read as sign-off
  reads them, on r20's routed database: every slack item passes; r26, the ECO with a few
  cells, stopped on the same pins as r21 and r22; r27, test_mode's buffer placed before
  global routing
* r28-release.rst: release 1.0, ``make signoff`` from a clean clone with an empty HOME in
  2 h 39 min; SIGNOFF OPEN with clocks and electrical, as r25; the databases match r20's
  through the tree, and the global-route database differs in bytes though its log does not
* r29-tree-span.rst: clock-gate groups of 18 and trunk groups bounded in span (the change
  in r29-tree-span.patch, not adopted); leaf slew met at the tree stage, but the regrouping
  split neighbouring merge registers over root branches 100 ps apart, and setup read -114 ps
  at global routing, where it was stopped
* r31-trunk-width.rst: r31 to r36; the tree's trunk nets at twice and five times the
  layer's width, ICGx5 gate copies, and test_mode buffered with the select inverters by
  their muxes; twice the width breaks M5's rectangle-only rule in detailed routing (r33,
  stopped); five times routes, but the kit's extraction gives a wide wire the layer's
  resistance per um, so r34's clock came out as r28's, while global routing's estimate,
  which scales with the width, had misled the repairs (hold -19.3 ps, setup -23.4 ps); the
  test_mode fix met the slew limit on its net when routed
* r37-sram-trim.rst: r37 and r38; the level-2 trim as a setting (``TREE_TRIM=1``) with
  each SRAM macro's own count, and 10 ps of setup margin at global route
  (``GRT_SETUP_MARGIN=10``); r37, with test_mode's buffer before global routing, passed
  slack and electrical when routed and missed the clock-pin slew at TT (71.4 ps on 15
  pins); the test_mode edit before global routing grew a trunk net's global route, so it
  moved after global routing (flow/test_mode_fix.tcl); r39, with it there, met the clk_core
  skew (67.4 ps at SS, 53.6 at FF), the electrical and the clocks check (58.7 ps at TT), and
  missed slack by 0.024 ps on one output-hold path in shift at FF
* r40-eco-rounds.rst: the ECO's hold sessions in rounds, each reading the SDC again on the
  swapped design, since the output ports' reference register moves with the swaps; on r39's
  routed database, SIGNOFF PASS; the project's clock report misses clk_core insertion alone
  (387.8 ps at SS)
* r41-release.rst: release 1.1, ``make signoff`` from a clean clone: SIGNOFF PASS, every
  database through the routed one equal to r20's or r39's, and the final database equal to
  r40's; r42, sign-off of its databases with the testbench of commit bb27e42
* r43-clock-entry.rst: r43 to r45, ``CLOCK_PLAN=2``: clk_core and scan_clk in bank 6's
  channel, the trunks built from the root down on M6 and M7, and in r45 the SRAMs on one
  branch per macro row; release 1.1's clock path stage by stage; tree-stage figures (r45:
  291.2 ps insertion at SS, skew 40.5 ps); r43 routed and signed off
* r46-release.rst: release 1.2, ``make signoff`` from a clean clone with ``CLOCK_PLAN=2``
  and clock-gate groups of 18: SIGNOFF PASS with the lock compared, clk_core insertion
  298.0 ps at SS, and the ECO's clock swap on one leaf
* r47-rtl-mends.rst: release 1.3's RTL (four faults mended) on the frozen outline; six
  builds stopped by the tree stage or after it, short in the decide cycle or the grant path
  (-54.4 ps at best), and the decide cycle's slack after synthesis across seven forms of the same function
* r48-release.rst: release 1.3, ``make signoff`` from a clean clone of d7d5ced, whose
  arbiter and flow bank take the record registers' grants off the release round robin and
  the 32-flag OR (proven equal to 748fa6e's): SIGNOFF PASS, setup +0.58 ps and hold +0.74 ps
* r30-level2-trim.rst: every level-2 buffer of the core tree trimmed to the latest (the
  change in r30-level2-trim.patch, not adopted); routed, clk_core skew met 80 ps (62.0 ps at
  SS, 52.4 at FF) and sign-off's clocks check passed, insertion grew to 394.1 ps, and three
  SRAM read paths missed setup by 3.27 ps

Report excerpts of r20 (excerpts/r20/), each cut from the output of a command on
build/flow_r20 and committed unchanged apart from a header line: clock_report.txt (the
figure lines of scripts/clock_report.tcl per mode and corner, ``make acceptance``),
crossing_skew.rst (written by scripts/crossing_table.py from those reports),
reset_sim_final.txt (the whole output of tests/reset_sim/run.sh on r20's final netlist;
the RTL and the synthesized netlist gave the same table), own_scripts.txt (the last lines of
the scan shift and reset simulations), worst_paths.txt (the worst violating path of each
open timing item from signoff's reports).

Report excerpts of r25 (excerpts/r25/), cut the same way from ``make signoff
FLOW_DIR=build/flow_r25``: clock_report.txt, crossing_skew.rst, reset_sim_final.txt,
own_scripts.txt, and worst_paths.txt (the worst setup and hold paths of all modes and
corners, both met, and the pins over the slew limit, from signoff's reports). r25 keeps
r20's wires and clock tree, so r20's pictures show it.

Report excerpts of r28 (excerpts/r28/), cut the same way from ``make signoff
FLOW_DIR=build/flow_r28`` in the clean clone: clock_report.txt, crossing_skew.rst,
reset_sim_final.txt, own_scripts.txt and worst_paths.txt.

Report excerpts of r37 (excerpts/r37/), from ``make signoff FLOW_DIR=build/flow_r37
NUM_CORES=14 TREE_TRIM=1 TEST_MODE_BUFFER=1 GRT_SETUP_MARGIN=10`` at commit 1b0b1a0:
clock_report.txt, own_scripts.txt and signoff_clocks_electrical.txt (every item of
sign-off's clocks and electrical checks). Picture: img/r37_route.png (r37, routed; the
flow's final picture, shrunk by scripts/png_shrink.py).

Report excerpts of r39 (excerpts/r39/), from ``make signoff FLOW_DIR=build/flow_r39
NUM_CORES=10 TREE_TRIM=1 TEST_MODE_BUFFER=1 GRT_SETUP_MARGIN=10`` at commit 3456bef (its flow files
run from a separate worktree): clock_report.txt and signoff_clocks_electrical_slack.txt (every item of those three
checks, run with the pending rows of electrical and clocks taken out). Picture:
img/r39_route.png (r39, routed; the flow's final picture, shrunk by scripts/png_shrink.py).

Report excerpts of r40 (excerpts/r40/), from ``make signoff FLOW_DIR=build/flow_r40
SIGNOFF_FLAGS= NUM_CORES=6`` at commit 20d87e4 on r39's routed database, after the ECO of
commit 4101bf0: signoff.txt (sign-off's whole output) and clock_report.txt. Its wires are
r39's, so img/r39_route.png shows it.

Report excerpts of r43 (excerpts/r43/), from ``make signoff FLOW_DIR=build/flow_r43
CLOCK_PLAN=2 NUM_CORES=8`` in a worktree of commit 97b04f9's flow with a099da8's scripts and
e38f544's clock report: signoff.txt (sign-off's whole output), clock_report.txt,
clock_path_table.rst (the latest register's and SRAM's clock paths stage by stage),
crossing_skew.rst and own_scripts.txt. excerpts/r41/clock_path_table.rst is the same table
for r41, from scripts/clock_path_table.tcl on its final database. Pictures:
img/r43_route.png and img/r43_clock_tree.png.

Report excerpts of r46 (excerpts/r46/), from ``make signoff FLOW_DIR=build/flow_r46
NUM_CORES=14`` in a clean clone of commit 321f238: signoff.txt (sign-off's whole output),
release.txt (the ``--release`` run at commit a491dae on the same databases),
clock_report.txt, clock_path_table.rst, crossing_skew.rst, own_scripts.txt, eco_timing.txt
(the ECO's timing sessions) and worst_paths.txt. Pictures: img/r46_route.png,
img/r46_clock_tree_final.png and img/r46_clock_tree.png (tree stage).

Report excerpts of r41 (excerpts/r41/), from ``make signoff FLOW_DIR=build/flow_r41
NUM_CORES=14`` in a clean clone of commit 20d87e4: signoff.txt (sign-off's whole output),
clock_report.txt, crossing_skew.rst, own_scripts.txt, reset_sim_final.txt and
worst_paths.txt (the worst setup path, the worst output-hold path and the worst hold path
between registers, from signoff's reports). Report excerpt of r42 (excerpts/r42/signoff.txt):
sign-off's whole output at commit bb27e42 on r41's databases. Pictures: img/clock_tree.png (r41's final
database: the three clock trees by level, drawn by ``make clock-picture``); r41's layout is
r39's, so img/r39_route.png shows it.

Pictures: img/r28_route.png (r28, routed; the flow's final picture, shrunk by
scripts/png_shrink.py). img/clock_tree.png showed r28's clock trees up to commit bb27e42.

Pictures: img/r20_route.png (r20, routed; the flow's final picture, shrunk by
scripts/png_shrink.py).

Pictures: img/r16_clock_tree_cts.png (r16 after the tree: the three clock trees by level,
drawn by ``make clock-picture``'s scripts from 4_cts.odb; its long green lines to the die
edges are the SRAM taps moved up the trunk, the fault that r17 removed).

Pictures: img/r15_route.png (r15, routed; the flow's final picture, shrunk by
scripts/png_shrink.py), img/r12_route.png (r12, routed; the flow's final picture, shrunk by
scripts/png_shrink.py), img/r12_place.png (r12, placed), img/place.png (r09, placed; macros brown, cells blue, feed pins green, export pins
magenta, clock, reset and test pins yellow), drawn by ``make picture``; img/grt_congestion.png
(r08, overflowing gcells in red over the macros) and img/r09_grt_congestion.png (r09), drawn by
scripts/congestion_image.py.
