r30: level-2 trunk buffers trimmed to the latest
================================================

Inputs: r20's placement (bit for bit that of r28), the flow of b9ea081 with the change in
runs/r30-level2-trim.patch (``TREE_TRIM=1``), ``make grt FLOW_DIR=build/flow_r30
NUM_CORES=8 TREE_TRIM=1``, then ``make final FLOW_DIR=build/flow_r30 NUM_CORES=14
TREE_TRIM=1``. The change is kept beside this record; the committed flow does not carry it.

Why
---

r28's routed tree spreads the clk_core registers from 267.3 to 373.3 ps at SS. Grouped by
the top trunk buffer above them (signoff's parasitics):

===============  =========  ==============  ==============  ==============
Top trunk        Registers  Earliest (ps)   Median (ps)     Latest (ps)
===============  =========  ==============  ==============  ==============
``clktree_3_0``  5,459      315.6           342.1           373.3
``clktree_3_1``  6,143      292.5           316.7           349.3
``clktree_3_2``  7,345      267.3           297.5           334.7
===============  =========  ==============  ==============  ==============

The root branches have equal stage counts but not equal delays (r29), and the level-3 wires
to the west banks are the longest, so whole subtrees arrive early. The fix delays the early
subtrees instead of speeding the late one, which the distance does not allow.

The change
----------

After the tree and before the divided roots are trimmed, flow/post_cts.tcl measures the
latest register under each of the 21 level-2 buffers (placement parasitics, SS), puts one
BUFx16f in front of the earliest to measure the step, then gives every level-2 buffer as
many more as bring its latest register to the latest of the tree. The log:

::

  [INFO FLW-0536] level-2 trim: 44 buffers of 17.2 ps; latest registers of 21 level-2
  buffers spread 72.6 ps before, 13.8 ps after
  [INFO FLW-0423] clk_half root: 2 trim buffers for 44.3 ps, 38.2 ps added
  [INFO FLW-0423] clk_qtr root: 3 trim buffers for 53.8 ps, 58.7 ps added

Tree and global routing
-----------------------

=============================================  ===============  ===============
Figure                                         r20              r30
=============================================  ===============  ===============
clk_core insertion at the tree                 458.2 ps         458.7 ps
clk_core skew at the tree                      156.2 ps         96.4 ps
clk_half crossing skew at the tree             117.4 ps         96.8 ps
hold buffers at the tree                       4,351            4,945
setup before global-route repair               -232.7 ps, 282   -119.7 ps, 317
setup after it                                 +0.08 ps         +0.03 ps
hold at FF before the global-route session     -27.9 ps         -36.3 ps
hold buffers in that session                   1,169            1,997
hold at FF after it                            +4.3 ps          -8.2 ps
overflow                                       0                0
=============================================  ===============  ===============

The figures at the tree come from scripts/clock_report.tcl with placement parasitics, which
read about 85 ps more insertion and 60 ps more skew than the routed tree (r20 routed: 373.6
and 94.4 ps).

Routed
------

Detailed routing ended clean in 48 minutes (14 threads, 24.1 GB at its peak). The ECO's
sessions, then scripts/clock_report.tcl on the final database with its SPEF:

============================================  ===============  ===============
Figure (final database, SPEF)                 r28              r30
============================================  ===============  ===============
clk_core skew, SS / FF                        93.2 / 81.9 ps   62.0 / 52.4 ps
clk_core insertion, SS / FF                   373.3 / 267.4    394.1 / 275.3
clk_half / clk_qtr insertion, SS              332.8 / 295.2    357.0 / 358.3
crossing skew clk_half / clk_qtr, SS          49.3 / 51.4 ps   31.4 / 32.2 ps
crossing skew clk_half / clk_qtr, FF          38.2 / 61.8 ps   38.4 / 35.5 ps
ECO threshold swaps (flow/eco.tcl)            146              165
setup at SS before / after the setup session  -2.54 / +0.57    -12.87 / -3.27
hold in shift at FF before / after            -5.23 / +0.52    -9.82 / +0.50
                                              (48 endpoints)   (161 endpoints)
============================================  ===============  ===============

The skew now meets 80 ps at both corners, and both crossings improved. Insertion grew by
21 ps at SS, and the latest register moved from bank 5 to bank 7
(``g_bank[7].u_bank.wb_upper_q[2]``). The trim was measured with placement parasitics, so
it may overshoot on the routed wires; the path to that register was not traced.

Setup at SS is left at -3.27 ps on three endpoints, the result registers of banks 6 and 7
(``g_bank[7].u_bank.result_kind[4]``, ``[3]`` and ``res_flag_q``), whose capture registers
the setup session had already swapped to SLVT. These are SRAM read paths. Bank 7's state
macro had been clocked 13.9 ps before its registers' mean in r20 (flow/post_cts.tcl's
report at the tree), and the trim took that margin to 3.1 ps, because the macros' taps are
trimmed with the registers beside them.

``signoff run signoff/merger.toml -D flow=build/flow_r30 --only clocks,slack,electrical -j 6
--out build/signoff_r30``:

::

  FAIL  clocks       16 of 17 items passed, 1230 s
        fail pending/*: nothing fails under the pending row merger:clocks: remove the row
  FAIL  slack        41 of 42 items passed, 464 s
        fail setup/func/SS: -0.003274 ns (at least 0), g_bank[7].u_bank.u_state_ram.u_macro/rd_out[0]
        to g_bank[7].u_bank.res_flag_q$_DFF_P_/D; 3 of 42556 endpoints miss, by 0.007426 ns in all
  OPEN  electrical   11 of 13 items passed, 463 s
        fail slew/func/SS: 2 pins over; worst u_clock_reset.u_half_mux.u_select_inv/A 0.3354 ns

The clocks check passes on r30, every item of it (``FAIL  clocks`` above only because the
pending row merger:clocks then has nothing under it):

::

  port_skew/func/SS/clk_core pass 0.034448 ns (at most 0.047059), u_clock_reset.qtr_phase$_SDFF_PN0_/CLK
  at 0.2948, mean 0.3293; 0 of 29 port registers over
  slew/func/TT pass 57.098 ps (at most 60), u_merge.g_path[2].g_entry[0].data_q[205]$_DFF_P_/CLK;
  0 of 19990 pins over

The port registers' mean clock moved from 292.9 to 329.3 ps at SS, next to the west banks'
registers. The register clock-pin slew at TT fell from 61.5 to 57.1 ps; the gate copies are
the same as r28's, so this comes from the new wires, which were not examined further.

Hold passes at every corner (worst +1.2 ps, shift and func at FF). The test_mode slew is
down to two pins at SS (335.4 ps) and none at TT. Nothing in the change aims at that net,
and why its slew fell on the new wires was not examined.

Decided
-------

* Not adopted for release 1.0, which was built before it: r30 misses setup by 3.27 ps and
  raises insertion by 21 ps.
* r30 is the first routed database on which sign-off's clocks check and the clock report's
  skew pass. The trim's next form must leave each SRAM tap its early clock (trim a macro's
  tap by its read paths, not with the registers beside it), and then go through a full run.
