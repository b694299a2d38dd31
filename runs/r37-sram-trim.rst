r37 and r38: level-2 trim with each SRAM macro's own count
==========================================================

Inputs: r20's placement (bit for bit that of r28), the flow of commit 1b0b1a0, 7 threads
each, side by side:

* r37: ``make grt FLOW_DIR=build/flow_r37 NUM_CORES=7 TREE_TRIM=1 TEST_MODE_BUFFER=1
  GRT_SETUP_MARGIN=10``
* r38: ``make grt FLOW_DIR=build/flow_r38 NUM_CORES=7 TREE_TRIM=1 GRT_SETUP_MARGIN=10``

r38 differs from r37 only in leaving test_mode's net as in r20, as a fallback in case the
global router detours the clock trunk again, as it did in r36 (runs/r31-trunk-width.rst).

Why
---

r30 (runs/r30-level2-trim.rst) trimmed every level-2 buffer of the core tree to the latest
and, routed, met the skew (62.0 ps at SS, 52.4 at FF) and passed sign-off's clocks check,
but three read paths of bank 7's state macro missed setup by 3.27 ps. That macro's clock tap
hangs under ``clktree_2_16``, a level-2 buffer of the merge's root branch that took three
trim buffers, while the result registers that capture its read data (``res_flag_q``,
``result_kind``) hang under level-2 buffers that took one, so the read paths lost two
buffers' delay (about 34 ps) against r20's tree, more than the setup repair made up.

The change
----------

``TREE_TRIM=1`` (flow/post_cts.tcl) trims as r30 did, with two differences:

* Each SRAM macro takes its own count of trim buffers, from none to its level-2 buffer's:
  midway, rounded down, between the smallest count above the registers that capture its
  read data and the largest count above the registers that launch into its inputs. So no
  path through the macro moves by more than half that difference against r20's tree. The
  other cells under the macro's level-2 buffer keep the full count through shared chains
  of trim buffers beside the macro's path (in front of the level-1 buffers and leaf cells
  that do not lead to the macro).
* The step is measured on the earliest level-2 buffer that has no macro under it.

``GRT_SETUP_MARGIN=10`` gives the repair after global routing 10 ps of setup margin: in r28
and r30 the routed worst paths read 10 to 13 ps below global routing's estimate.

Two first forms of the macro count ran the tree stage only and were stopped there. One chose
the count that left the macro's worst read and write path the most slack, from endpoint
slacks at the tree stage; before any setup repair those read -200 to -400 ps on every bank's
macro, set by the unrepaired logic, and it gave bank 7's state macro three of three, as r30.
The other took the read registers' mean count, 2.89 for that macro, since most of its 116
read registers hang under level-2 buffers of three; it too gave three of three.
(``find_timing_paths -from`` the macro's clock pin, which would give the paths through the
macro alone, did not return within 15 minutes on this design.)

The log of the tree stage (r37; r38's is the same):

::

  [INFO FLW-0546] level-2 trim: SRAM g_bank\[7\].u_bank.u_state_ram.u_macro under clktree_2_16
  takes 2 of its 3 buffers (116 read registers, counts 1 to 3, mean 2.89; 187 write registers,
  counts 0 to 3, mean 2.27)
  [INFO FLW-0546] level-2 trim: SRAM g_bank\[7\].u_bank.u_window_ram.u_macro under clktree_2_11
  takes 2 of its 3 buffers (65 read registers, counts 1 to 3, mean 2.71; 155 write registers,
  counts 0 to 3, mean 2.12)
  [INFO FLW-0546] level-2 trim: SRAM g_bank\[3\].u_bank.u_state_ram.u_macro under clktree_2_20
  takes 2 of its 3 buffers (117 read registers, counts 1 to 3, mean 2.01; 187 write registers,
  counts 0 to 3, mean 2.07)
  [INFO FLW-0536] level-2 trim: 47 buffers of 17.2 ps; latest registers of 21 level-2 buffers
  spread 72.6 ps before, 13.4 ps after
  [INFO FLW-0423] clk_half root: 2 trim buffers for 44.5 ps, 38.2 ps added
  [INFO FLW-0423] clk_qtr root: 3 trim buffers for 53.8 ps, 58.7 ps added

The other 18 macros take their level-2 buffer's full count (all of those are 0 to 2).
Hold buffers at the tree stage: 780 at SS and 4,139 at FF, 4,919 in all (r30: 4,945).

Global route
------------

Both took 38 to 46 minutes from the tree stage; no overflow in either final congestion
report (r37 1.480 m of wire, r38 1.484 m). The flow's own figures (its sessions, global-route
parasitics; the setup figure is the slow session's, the hold figures the fast session's):

===============================================  ================  ================  ================
Figure                                           r20               r37               r38
===============================================  ================  ================  ================
setup endpoints missing before the repair        282               490               369
setup at SS after the stage                      +0.08 ps          -12.76 ps         -3.33 ps
hold at FF before the fast session               -27.9 ps          -32.9 ps          -34.7 ps
hold buffers in the fast session                 1,169             1,960             1,455
hold at FF after it                              +4.3 ps           +4.7 ps           -17.9 ps
===============================================  ================  ================  ================

The same databases read with the constraints as sign-off reads them, one corner loaded,
global-route parasitics (an own session, not committed; registers only for the spread, the
divider flops and macros left out):

===============================================  ================  ================  ================
Figure                                           r20               r37               r38
===============================================  ================  ================  ================
clk_core registers, latest at SS                 402.8 ps          431.3 ps          410.3 ps
clk_core registers, spread at SS / FF            121.0 / 100.2     90.5 / 71.4       61.2 / 60.6
worst setup at SS                                -21.0 ps          -30.6 ps          -17.0 ps
worst hold at FF                                 -13.0 ps          +1.0 ps           -17.9 ps
===============================================  ================  ================  ================

r37's latest register is ``u_hash.record_b[107]``, under the merge's root branch, whose
registers were the earliest in r20. The route guides show why: the global router laid
``clktree_3_2`` over 462.8 um of guides in r37 against 337.4 in r38, the same net between the
same seven pins, as it had in r36 (413.8 against r20's 330.0). r37 and r38 have the same tree
(the same tree-stage log, the same hold buffer counts), so the test_mode edit before global
routing, which does not touch that net, changed its global route; in both runs with the edit
it was this net that grew. r37's worst setup path, ``u_merge.read_q[11]`` to
``u_merge.beats_q[3]`` (-30.6 ps), is not explained by it: its capture register hangs under
``clktree_3_2`` (through ``clktree_2_16``), so a later branch there gives it more time, and
its launch register hangs under ``clktree_3_1``. The merge's read pointer to its beat count
was also r28's worst setup path (+0.57 ps).

Decided: r37 is routed (``make signoff FLOW_DIR=build/flow_r37 NUM_CORES=14 TREE_TRIM=1
TEST_MODE_BUFFER=1 GRT_SETUP_MARGIN=10`` from 21:21), since it alone carries the test_mode
fix that sign-off's electrical check needs. The edit moves to a session after global
routing (flow/test_mode_fix.tcl, commit 4acd3c5), which routes only the changed nets
incrementally; run on a copy of r38's global-route database it left every tree net's guides
as they were and read the test_mode pins at 91 to 113 ps (the buffer's input 175 ps).
r39 is r38's tree stage with that session (below).

r37 routed
----------

``make signoff FLOW_DIR=build/flow_r37 NUM_CORES=14 TREE_TRIM=1 TEST_MODE_BUFFER=1
GRT_SETUP_MARGIN=10``, 21:21 to 22:53: detailed routing ended clean in 43.9 minutes (24.3 GB
at its peak). The ECO (flow/eco.tcl) found setup at -48.5 ps at SS on 73 endpoints, led by the
clk_qtr reset synchronizer's first stage (``u_clock_reset.u_qtr_sync.stage_q[0]/RESETN``),
and its 77 threshold swaps left +0.01 ps; the timing sessions then read setup +0.63 ps at SS,
hold +1.01 ps in func and +0.72 ps in shift at FF. Three drivers were swapped to SLVT for slew.

Sign-off (``--record``; runs/signoff.csv was put back afterwards, so it still holds r28's
figures):

::

  FAIL  electrical   13 of 14 items passed, 496 s
        fail pending/*: nothing fails under the pending row merger:electrical: remove the row
  PASS  slack        42 of 42 items passed, 500 s
  OPEN  clocks       14 of 16 items passed, 1719 s
        fail slew/func/TT: 71.375 ps (at most 60), u_merge.g_path[0].g_entry[2].data_q[205]$_DFF_P_/CLK;
        15 of 19990 pins over
  SIGNOFF FAIL merger (not signed off): 26 passed; failed: electrical; open: clocks

So every slew pin meets Liberty's 320 ps (worst 319.7 ps at SS, ``_141960_/B2``; test_mode's
pins are no longer among the worst), the electrical check fails only because its pending row
has nothing left under it, and slack passes at every mode and corner: setup +0.63 ps at SS
(``g_bank[0].u_bank.wb_expected_q[0]`` to ``express_valid_q``), hold +1.01 ps at FF in func,
output hold +0.72 ps at FF in shift. Since every setup path meets at SS, so do the three read
paths of bank 7's state macro that missed in r30; their own slack was not read. Port skew now passes (36.9 ps at SS against 47.1). The clocks
check is open on the register clock-pin slew at TT: 71.4 ps on 15 pins, the worst on
``u_merge.g_path[0].g_entry[2].gclk_copy19``, an ICGx4 copy at (171.7, 85.0) um with 23
registers in an 11 by 15 um box, the same leaf net as in r20 and r30 (r30 routed: 57.1 ps).
Read afterwards at SS on the final databases with their SPEF (an own session, not
committed): the gate copy's input slew is the same in r30 and r37 (25.5 and 25.8 ps), and so
is its output slew at the pin (62.9 and 65.9 ps), but at ``data_q[205]/CLK`` r37 reads 84.8 ps
against r30's 64.0: the routed wire of that one 23-register leaf net lost about 19 ps of slew
in r37 and 1 ps in r30. So the miss is the detailed route of one leaf net on a leaf that had
no margin to lose: the six pins over in r28 (61.5 ps) and r30's 57.1 ps are on leaves of the
same size. The fix at the cause is smaller leaves, gate groups of at most 18 registers as in
r29 (every leaf under 60 ps at SS at the tree stage there), taken without r29's trunk
regrouping, which is what failed there; not tried yet.

The project's clock report with the final SPEF (``make acceptance``):

===============================================  ===================  ===================
Figure                                           r28                  r37
===============================================  ===================  ===================
clk_core insertion, SS / FF                      373.3 / 267.4 ps     394.6 / 275.7 ps
clk_core skew, SS / FF                           93.2 / 81.9 ps       89.6 / 68.3 ps
clk_half / clk_qtr insertion, SS                 332.8 / 295.2 ps     351.7 / 357.1 ps
crossing skew clk_half / clk_qtr, SS             49.3 / 51.4 ps       40.0 / 29.3 ps
crossing skew clk_half / clk_qtr, FF             38.2 / 61.8 ps       44.6 / 27.1 ps
scan_clk skew, SS                                57.8 ps              58.4 ps
SLVT share                                       11.7%                11.7%
===============================================  ===================  ===================

clk_core's latest register is ``u_hash.record_b[107]`` under the grown ``clktree_3_2``
(394.6 ps at SS). The skew pair at both corners is ``g_bank[7].u_bank.wb_upper_q[1]`` to
bank 7's state macro: the report counts the macros as sinks of timed paths, and this macro
takes one trim buffer fewer than its level-2 buffer's registers by design. The registers
among themselves were not reported apart. Scan shift passes through all 16 chains, and the
reset simulation passes on the RTL, the synthesized and the final netlist. ``make views``
passed.

r39: the test_mode edit after global routing
--------------------------------------------

Inputs: r38's tree-stage database (the same as r37's), the flow of commit 3456bef
(flow/test_mode_fix.tcl; its files were run from a separate worktree of the same content,
while r37 was still using the main checkout), ``make grt FLOW_DIR=build/flow_r39 NUM_CORES=7 TREE_TRIM=1 TEST_MODE_BUFFER=1
GRT_SETUP_MARGIN=10`` and then ``make signoff`` with the same settings and ``NUM_CORES=10``.
For this run only, the worktree's signoff/pending had the rows merger:electrical and
merger:clocks taken out, so that sign-off judges those two checks plainly.

Its global-route stage before the test_mode session is r38's: the same repair log to the
last line (setup -3.33 ps at ``u_clock_reset.u_half_sync.stage_q[0]/D``). The session then
moved the two select inverters (clk_qtr's by 141.8 um) and put the BUFx6f at (159.1, 101.5)
um on seven pins, with test_mode's pins at 91 to 113 ps of slew on global-route parasitics.
The hold sessions: 5 buffers at SS and 1,450 at FF (6,374 in all), and -17.9 ps at FF after
the legalization and incremental route that follow the fast session, as in r38.

Detailed routing ended clean in 68.7 minutes at 10 threads (23.3 GB at its peak; r37's
sign-off ran beside it for the first half). The ECO's threshold swaps took setup at SS from
-46.1 to -3.2 ps, and its timing sessions ended with setup +0.54 ps at SS, hold +0.89 ps in
func and +0.50 ps in shift at FF (from -10.0 and -5.7 ps).

The project's clock report with the final SPEF:

===============================================  ===================  ===================  ===================
Figure                                           r28                  r37                  r39
===============================================  ===================  ===================  ===================
clk_core insertion, SS / FF                      373.3 / 267.4 ps     394.6 / 275.7 ps     387.8 / 280.4 ps
clk_core skew, SS / FF                           93.2 / 81.9 ps       89.6 / 68.3 ps       67.4 / 53.6 ps
clk_half / clk_qtr insertion, SS                 332.8 / 295.2 ps     351.7 / 357.1 ps     359.8 / 358.2 ps
crossing skew clk_half / clk_qtr, SS             49.3 / 51.4 ps       40.0 / 29.3 ps       29.1 / 30.7 ps
crossing skew clk_half / clk_qtr, FF             38.2 / 61.8 ps       44.6 / 27.1 ps       34.3 / 51.5 ps
SLVT share                                       11.7%                11.7%                11.6%
===============================================  ===================  ===================  ===================

So clk_core skew meets 80 ps at both corners in r39 (its pair at SS is ``u_hash.index_a[0]``
to bank 3's state macro, at FF the ring macro ``g_ring_data[3]`` to a merge register), and
insertion is the one figure of the report that misses (387.8 ps at SS, at the ring macro
``g_ring_data[3]``). Scan shift passes through all 16 chains, and the reset simulation on the
RTL, the synthesized and the final netlist.

Sign-off:

::

  PASS  electrical   13 of 13 items passed, 624 s
  FAIL  slack        41 of 42 items passed, 642 s
        fail output_hold/shift/FF: -2.4e-05 ns (at least 0), u_export.export_data[242]$_DFFE_PP_/QN
        to export_data[242]; 1 of 533 endpoints miss, by 2.4e-05 ns in all
  PASS  clocks       16 of 16 items passed, 1638 s
  SIGNOFF FAIL merger (not signed off): 26 passed; failed: slack; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record

(lock is not applicable here because the worktree sits where the lock's folder is not
found; in the main checkout it passes.) The clocks check passes every item: register
clock-pin slew 58.7 ps at TT (``u_merge.g_path[2].g_entry[1].data_q[377]``, 0 of 19,990 pins
over), port skew 31.1 ps at SS against 47.1. The electrical check passes with no pending row.
Setup is +0.54 ps at SS and hold +0.89 ps in func at FF. Slack misses by 0.024 ps on one
output-hold path in shift at FF, ``export_data[242]``, which the ECO's own shift session had
read at +0.50 ps or better; where the two readings part was not examined.

Decided
-------

* r39 is one item short of SIGNOFF PASS: 0.024 ps of output hold at one port in shift at FF.
  Its settings do not become the defaults yet, and the pending rows still describe release
  1.0's flow. Next: an output-hold margin for the ECO's shift session (or the swap it would
  make on that path), run as the ECO stage on r39's routed database, then sign-off with the
  electrical and clocks rows taken out; then the same from a clean clone with the settings as
  defaults.
* clk_core insertion stays open: the trim can only delay the early branches, so the latest
  register, and with it the insertion, does not come earlier (387.8 ps at SS).
