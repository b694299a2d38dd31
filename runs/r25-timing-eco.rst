r25 to r27: threshold swaps judged as sign-off judges, the ECO with a few cells, and test_mode's buffer
========================================================================================================

Inputs: r20's routed database (build/flow_r20; runs/r20-routed-eco.rst), copied with its
base variant linked, not rebuilt. r25 and r26 rerun only the ECO and final stages; r27 only
the start of global routing. The flow is that of the commits named below.

=====  =======  ========================================================================
Run    Flow     What
=====  =======  ========================================================================
r25    4054aee  ``make final``: flow/eco.tcl's 139 swaps as in r20, then the new timing
                sessions (flow/eco_timing.tcl), then ``signoff run signoff/merger.toml
                -D flow=build/flow_r25 -j 6 --out build/signoff_r25``
r26    00b2ac2  ``make final ECO_EDIT=3``: flow/eco_cells.tcl (a buffer on test_mode, 26
                clock gates one size up), routed incrementally; stopped in the router
                (see below) in its form before the port-register move was added
r27    00b2ac2  ``make grt`` from r20's tree, stopped after the new test_mode buffer in
                flow/pre_global_route.tcl was placed (its first form named the buffer
                wrongly and stopped; fixed before 00b2ac2)
=====  =======  ========================================================================

Why r20's ECO left hold misses that sign-off found
--------------------------------------------------

flow/eco.tcl loads the slow and the fast corner in one session and reads the SDC that the
route stage wrote. In that SDC every port delay takes its reference register as
``at_mean_arrival`` chose it when the route stage wrote the file, that is before
extraction; the register nearest the mean then is not the one nearest the mean on the
routed wires. Read the way sign-off reads the design (one corner's libraries, the SPEF,
then constraints/MODE.sdc, so that the port references are taken on the extracted clocks),
r20's final database gave sign-off's own figures to the hundredth of a ps:

=================================  ===============  ===============  ===================
Item (r20 final database)          sign-off r20     one-corner       two-corner session
                                                    session          (SDC read before
                                                                     the SPEF)
=================================  ===============  ===============  ===================
setup, func SS                     -1.92 ps         -1.92 ps         not measured
hold, func FF                      -2.42 ps, 4      -2.42 ps, 4      -13.55 ps
hold and output hold, shift FF     -4.86 ps, 58     -4.86 ps, 58     not measured
                                   (4 + 54)
=================================  ===============  ===============  ===================

In shift, case analysis holds every clock gate's SE at 1, and OpenSTA then passes no edge
through the gate: the kit's ICG arc to GCLK carries ``when : "(ENA) + (!ENA * SE)"``. With
the kit's libraries the shift session first read -8.95 ps on scan inputs; with run-time
copies of the sequential libraries that lack that line (written by the session, never
committed) it read sign-off's -4.86 ps and 58 endpoints.

r25: the timing sessions
------------------------

flow/eco_timing.tcl runs four sessions after flow/eco.tcl's swaps, each of one mode and one
corner, read as above (logs/asap7/merger/eco/5_6_eco_*.log of build/flow_r25):

* setup, func at SS: each endpoint short of +0.5 ps takes, of its path's cells with a faster
  threshold twin, the one swap that gains most, until it meets. -1.92 ps to +0.65 ps with
  four swaps: ``g_bank[7].u_bank.res_flag_q`` (the capture register of the SRAM path, which
  flow/eco.tcl's repair never swaps) from LVT to SLVT (-1.92 to +5.37 ps), and three cells
  on paths that were within 0.3 ps. It then writes the setup slack at SS at every cell
  output and register data input (153,594 pins).
* hold, func at FF: each endpoint short of +0.5 ps takes, of its path's cells (registers
  included) with a slower twin, the swap that gains most, where the setup slack through the
  cell less three times the gain stays above 25 ps (a slower threshold costs about three
  times at SS what it gains at FF). -2.42 ps (4 endpoints) to +0.99 ps with 6 swaps: the
  four launching registers of the SRAM write-data pins, one scan-input repeater and one
  capture register, from LVT to RVT.
* hold, shift at FF: -4.86 ps (54 endpoints) to +0.47 ps with 63 swaps, 62 of them export
  registers from LVT to RVT (their paths to the export ports have a clk_qtr budget with
  hundreds of ps of setup to spare). One endpoint, ``g_bank[7].u_bank.result_window[18]/SI``,
  ended at +0.47 ps, short of the session's 0.5 ps aim, with no swap left within the guard.
* check, func at SS: +0.65 ps after all 73 swaps.

flow/eco_apply.tcl applied the 73 swaps (69 LVT to RVT, 3 LVT to SLVT, 1 RVT to LVT) to the
database on disk, with its proof that no cell moved or changed its outline or pins.

``signoff run`` on r25 (SIGNOFF FAIL only because the pending row merger:slack had nothing
left under it; the row has since gone): slack passes in every mode and corner for the first
time; electrical and clocks are open as on r20 (the six test_mode pins; five register clock
pins at 60.95 ps at TT; port skew 48.9 ps at ``g_bank[5].u_bank.result_window[19]``); every
other check passes.

=====================================  =======================  =========================
signoff item                           r20                      r25
=====================================  =======================  =========================
setup, worst of modes and corners      -1.9 ps, 1 endpoint      pass
hold, func and shift FF                -2.4 ps, 4 endpoints     pass
                                       each
output hold, shift FF                  -4.9 ps, 54 of 533       pass
slew over 320 ps, SS                   6 pins, 368.3 ps         6 pins, 368.3 ps
register clock-pin slew, TT            60.95 ps, 5 pins         60.95 ps, 5 pins
port skew, SS                          48.9 ps                  48.9 ps
=====================================  =======================  =========================

r25 again: ``make signoff`` at 62b08eb
--------------------------------------

After the fixes of 4c4ce89 (the hold session's stop on an output port, found in r24) and the
pending list of 62b08eb, ``make signoff FLOW_DIR=build/flow_r25 NUM_CORES=8`` redid the ECO
and final stages (their inputs had changed), then ran the sign-off with ``--record``, ``make
acceptance`` and ``make views`` side by side:

* The ECO gave the same swap lists and a final database with the same SHA-1 as the first
  r25 run.
* ``signoff run``: SIGNOFF OPEN, 26 checks pass; clocks and electrical are open, with the
  figures of r20 (below); runs/signoff.csv now holds r25's figures. Worst setup +0.65 ps
  (func, SS, ``u_merge.read_q[5]`` to ``u_merge.head_ok_q[1]``), worst hold +0.47 ps
  (shift, FF, ``scan_in[7]`` to a scan flop's SI), output hold in shift at FF +0.57 ps; IR
  drop 1.74%, power 136.7 mW at TT, routing clean.
* ``make acceptance``: scan shift passes through 16 chains (19,979 flops); the reset
  simulation passes on the RTL and on the synthesized and final netlists; the clock report
  fails on clk_core insertion at SS (373.6 ps) and clk_core skew (94.4 ps at SS, 83.0 at FF),
  as on r20; every other figure passes, the crossings at 47.1 and 51.9 ps (SS) and 42.4 and
  62.5 ps (FF). Its exit status, and so that of ``make signoff``, is 1 for those figures.
* ``make views``: 15 of 15 views read back. Against r20's views, only the export outputs'
  minimum clock-to-output moved (346.7 to 352.9 ps at SS), since their registers are RVT now,
  and the clk_qtr reference register of the TT constraints became ``u_export.offered_q``.

Report excerpts: runs/excerpts/r25/.

r26: a few cells, routed incrementally
--------------------------------------

flow/eco_cells.tcl (``ECO_EDIT=3``) follows 'signoff help closing' for an ECO round: fillers
out, ``global_route -start_incremental``, the edits, legalization with every other cell
locked, the wires of each changed net removed, ``global_route -end_incremental``, detailed
route. r26's edits: a BUFx6f on test_mode by its far pins, and 26 clock-gate copies in the
merge from ICGx4 to ICGx5 (register clock pins over 70 ps at SS); 73 nets lost their wires.

The router's pin-access step counted no pin without an access point, then the first pass
stopped on ``u_ingress_a.count_q[1]/SE`` (DRT-1231); with that pin's net released, the
second try stopped on ``g_bank[3].u_bank.g_slot[31].index_q[3]/SE``. These are the same two
pins, in the same order, on which r21 and r22 stopped with a different set of edits (306
hold buffers and other repairs). So the stops follow from r20's routed database and the
router's ECO mode, not from the edits; r22's third try, with all 470 scan-enable nets
released, had stopped later on an SI pin. The router also laid track assignment over all
1.34 million guides, and peaked at 24.1 GB. r26 was stopped during its second try.

A probe after r26 settled the question: the same recipe with no edit at all (r20's routed
database after the threshold swaps; fillers out, ``global_route -start_incremental`` and
``-end_incremental``, then ``detailed_route`` at 8 threads, from a script outside the
repository) stopped on the same pin, ``u_ingress_a.count_q[1]/SE``, 550 s in. The stop comes
from running OpenROAD's detailed router on this routed database at all, not from any edit;
the original route, which found an access point for that pin, ran on the unrouted design.

r27: test_mode buffered before global routing
---------------------------------------------

Since no ECO route on the routed database finishes, test_mode's buffer moved into the flow
before global routing (flow/pre_global_route.tcl; the tree and placement are unchanged, so
the stage works on r20's tree): one BUFx6f at the middle of the six pins more than 40 um
from the port, legalized alone (0.6 um of displacement). On r20's tree it landed at
(159.3, 99.1) um. It goes to detailed routing in the release run, r24.

Decided
-------

* The default ECO (``ECO_EDIT=0``) is flow/eco.tcl's swaps followed by flow/eco_timing.tcl's
  sessions. It closed every slack item on r20's routed database without a wire changed.
* test_mode is buffered before global routing, in the flow of the release run.
* ``ECO_EDIT=3`` stays optional and is not used: its incremental route stops on the same
  pins as r21 and r22. The port-register move (a clk_core port register far from the port
  registers' mean arrival goes to an earlier copy of its own clock gate) is in the script
  but has not run.
