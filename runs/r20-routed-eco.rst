r20 to r23: the clock-structure change routed with a full sign-off run, and the ECO with new cells
==================================================================================================

Inputs: RTL bace557, r20's database through global routing (build/flow_r20; runs/r19 has
its tree and global route), and the flow of the commits named below. r21, r22 and r23 are
copies of r20's routed database (``build/flow_r2N``, the base variant linked, not rebuilt),
each with its own ECO stage. All runs at 14 threads unless said otherwise.

=====  =======  ========================================================================
Run    Flow     What
=====  =======  ========================================================================
r20    8f7e524  ``make route``, then the threshold-swap ECO (``ECO_EDIT=0``), the final
                stage and ``make signoff`` (b8f97e0); the ECO and final stages ran again,
                after the ECO scripts changed, with the same 139 swaps, and a second
                ``signoff run --record`` gave the same figures
r21    (a)      the ECO with new cells (``ECO_EDIT=2``), hold repaired in func at the fast
                corner, routed by OpenROAD's incremental ECO route; stopped in the router's
                first pass (DRT-1231)
r22    6c15654  as r21, with hold repaired in shift too; stopped three times on DRT-1231
                (its first two tries ran before the SE nets' release of 6c15654 was
                added)
r23    5506c6f  as r22, with the changed design routed whole and a last round of
                threshold swaps, and six slow clock-gate copies one size up
=====  =======  ========================================================================

(a) r21 ran the ECO scripts between b8f97e0 and 6c15654 in a form that was not committed:
the hold session without its shift pass, and the route without the retry.

r20: detailed routing
---------------------

The router finished in 32 minutes and 23.3 GB at its peak (14 threads), clean after eight
passes (64,659 violations after the first). r15's router took 2 h 55 min for ten passes at
the same thread count and peaked at 47.8 GB, the machine's memory; its first four passes
took 35, 54, 47 and 28 minutes against r20's 9, 9, 8 and 4. r15 had 9,786 hold buffers
against r20's 5,524 and 8% more wire; that r15 swapped is likely from its peak, but was not
examined.

==========================  ===========  ===========
Figure (signoff)            r15          r20
==========================  ===========  ===========
Wire length                 1.346 m      1.255 m
Vias                        1,532,507    1,481,522
Placed cells                n/a          113,625
Cell area                   17,583 um2   17,189 um2
Utilization                 n/a          45.2%
==========================  ===========  ===========

r20: the threshold-swap ECO and sign-off
----------------------------------------

On the routed database with RCX parasitics (flow/eco.tcl), setup at SS read -74.8 ps with
-2,049 ps TNS on 130 endpoints. The worst paths: ``u_merge.select_q[1]`` to
``u_export.hold_q[78]`` (-74.8 ps; 886 ps of data path through the select's fan-out
buffers and an OR4x1 of 108 ps, launched 20 ps after the capture register's clock, on
another top trunk branch), the clock-gate enables of ``u_merge.g_path[1].g_entry[1]`` from
``g_bank[6].u_bank.result_valid`` (-64.0 ps), and ``u_merge.read_q[3]`` to
``u_merge.beats_q[1]`` (-59.5 ps). At global routing r20 had read -21.0 ps, so routing cost
about 50 ps on these paths. 139 threshold swaps brought the session's own figure to -1.9 ps,
and six input pins stayed over Liberty's 320 ps at SS, three of them on ``test_mode``'s
net into the clk_half and clk_qtr muxes (368.3 ps; the port reaches them without a buffer).

The SRAM clocks against the tree hook's plan (each macro 25 ps ahead of the mean of its
core registers): 16 of 21 are more than 20 ps off. The bank macros lie between 20.0 ps
behind and 19.2 ps ahead; the four ring data macros are 24.8 to 43.2 ps behind
(5_4_eco_sram_clocks.txt). No check failed on an SRAM path.

``make signoff FLOW_DIR=build/flow_r20``: SIGNOFF FAIL, 25 checks pass; record fails (the
figures moved from r15's), and slack, clocks and electrical are open.

* rtl passes (6 of 6), for the first time on the current RTL; signoff notes that nothing
  fails under the pending row merger:rtl any more.
* slack: setup func SS -1.9 ps on one endpoint (``g_bank[7]``'s state macro read data to
  ``res_flag_q``; an estimate, through the SRAM's typical view); hold func FF -2.4 ps on four
  SRAM write-data pins; hold shift FF -2.4 ps on four scan inputs at SI pins; output hold
  shift FF -4.9 ps on 54 of 533 outputs. In shift every port counts from the mean scan_clk
  arrival of all registers, and the export registers, on the clk_qtr tree, are clocked
  earlier than that mean.
* electrical: six pins over 320 ps at SS and two at TT, the worst the ``test_mode`` mux
  pins (368.3 ps SS, 323.1 ps TT). r15's pin ``_141843_/B`` (405.9 ps) is gone: the repair
  after global routing now buffers wires over 80 um.
* clocks: slew at register clock pins at TT 60.95 ps against 60 on five pins of two leaf
  nets in the merge's staging entry ``g_path[2].g_entry[1]``, each driven by an ICGx4 copy
  with 11 to 23 registers; port skew at SS 48.9 ps against 47.1 (5% of the period) at
  ``g_bank[5].u_bank.result_window[19]``, a scan chain's last flop before its scan_out port,
  clocked at 341.8 ps against the 29 clk_core port registers' mean of 292.8 ps.
* Mean clock arrival at SS (signoff's figures): clk_core 292.8 ps, clk_half 294.8, clk_qtr
  265.2; at FF 202.7, 200.1 and 169.1.
* Static IR drop 1.74% (12.2 mV), power 136.7 mW at TT, drc clean (0 markers outside the
  stock classes), routing 0 opens and shorts.

The project's own scripts on r20's final database (``make acceptance``): scan shift passes
through all 16 chains (19,979 flops); the four-state reset simulation passes on the RTL, on
r20's synthesized netlist and on its final netlist with the kit's cell models in Icarus;
clock report: see below.

r21 and r22: the incremental ECO route
--------------------------------------

The ECO stage with new cells (``ECO_EDIT=2``) starts from r20's threshold swaps and adds, in
its edit session (flow/eco_edit.tcl, both corners, RCX parasitics for unchanged nets): a
buffer on ``test_mode``; no repeater (no clock net has its driver over 100 um from its
sinks); slew repair (nothing left once the ``test_mode`` buffer was in); setup repair (one
pin swap, the session's figure +0.1 ps). Hold is repaired in sessions of the fast corner
alone (flow/eco_hold.tcl): in func 306 hold buffers (-8.5 ps to +5.0), and in shift, from
r22 on, 32 more (-16.8 ps to +5.0).

The route (flow/eco_reroute.tcl) then ran OpenROAD's incremental ECO route: a global route
of every net, and the detailed router from the wires that the database held, with the
changed nets' wires removed. On the flow's gcd example it routed 28 changed nets clean and
left every other net's DEF entry unchanged word for word. On this design it stopped each
time on a pin that it found without an access point, in a net that no edit had touched:

* r21: ``u_ingress_a.count_q[1]/SE``, in the router's first pass;
* r22, first try: the same pin, in the first pass;
* r22, second try, with that pin's net released: ``g_bank[3].u_bank.g_slot[31].index_q[3]/SE``,
  in the first pass;
* r22, third try, with all 470 nets of SE pins released up front:
  ``u_merge.g_reply[1].reply_q[79]/SI``, in the second pass (1,777 violations after the
  first), 22 minutes in.

No new or moved cell lay within 3 um of the first pin. The router's own pin-access step
counted no pin without an access point before each of these stops. ``signoff help
closing`` names the same remedy as tried here (remove that net's wires and route again),
or a whole route from the guides. Each try cost 10 to 20 minutes, so the stage now routes the
changed design whole by default (``ECO_ROUTE_ATTEMPTS=N`` keeps the incremental form), at
about the cost of r20's route stage, and follows it with a last round of threshold swaps on
the new wires.

r23: the ECO with new cells, routed whole
-----------------------------------------

r23 runs the ECO stage of 5506c6f (``make eco FLOW_DIR=build/flow_r23 ECO_EDIT=2``): r20's
139 threshold swaps; the edit session, which now also sizes up the clock-gate copies behind
register clock pins over 70 ps at SS (six ICGx4 copies in the merge to ICGx5), puts the
buffer on ``test_mode`` and repairs setup; hold at the fast corner in func (306 buffers) and
in shift (32); then every signal wire removed and the design routed whole (40 minutes at 14
threads, clean after the usual passes); then a last round of threshold swaps on the new
wires (flow/eco.tcl with ``MERGER_ECO_PASS=post``).

The whole route moved the parasitics under every repair: setup at SS read -88.1 ps on the
new wires before the last swaps (39 swaps brought the session's figure to -1.4 ps), and 28
input pins were over 320 ps, most of them scan-enable (SE) pins of nets that the route had
laid anew. ``signoff run`` on r23 (with ``--record``, later replaced by r20's figures):
SIGNOFF OPEN, 25 checks pass, slack, clocks and electrical open, as on r20, and worse on
two of the three:

=====================================  =======================  =========================
signoff item                           r20                      r23
=====================================  =======================  =========================
setup, func SS                         -1.9 ps, 1 endpoint      -1.4 ps, 1 endpoint (the
                                                                same SRAM path)
hold, func and shift FF                -2.4 ps, 4 endpoints     -4.6 ps, 14 endpoints
                                       each                     (merge SI pins)
output hold, shift FF                  -4.9 ps, 54 of 533       -2.1 ps, 46 of 533
slew over 320 ps, SS                   6 pins, 368.3 ps         26 pins, 479.2 ps
register clock-pin slew, TT            60.95 ps, 5 pins         81.18 ps, 57 pins
port skew, SS                          48.9 ps                  50.6 ps
=====================================  =======================  =========================

What each change did:

* The BUFx2 that the edit session puts on ``test_mode`` at its port (flow/eco_edit.tcl,
  written for r13's ``scan_in[0]``) is weaker than the BUFx4 that the constraints assume
  outside the port, and it drives the same long net to the clock muxes: 479.2 ps. The
  session's slew repair left the net alone, as the flow's repair does, because case
  analysis holds ``test_mode`` in both modes.
* The whole route laid every net anew, and the repairs that had been judged on r20's wires
  no longer held: the hold buffers of the fast-corner sessions met their own estimate of
  +5.0 ps, but 14 endpoints missed on the new wires; scan-enable nets went over the slew
  limit.
* The six ICGx4 copies sized up to ICGx5 did not mend the clock-pin slew: 57 pins are now
  over at TT, the worst (81.18 ps) in ``u_merge.g_path[2].g_entry[0]``, whose gate was
  one of those sized up. Whether the larger gate or the new route of its leaf net is the
  cause was not examined.

r20 therefore stays the database of the README's figures and of signoff/pending, and
runs/signoff.csv holds r20's figures (``signoff run ... --record`` on r20 after r23's).

Decided
-------

* The default ECO stays the threshold-swap ECO (``ECO_EDIT=0``); ``ECO_EDIT=2`` routes clean
  but needs, before it can close anything: a repeater for ``test_mode`` sized for its net
  (or a buffer by its sinks), a route that keeps the unchanged nets' wires (the incremental
  route, once the DRT-1231 stops are understood) so that the repairs hold, and the
  clock-pin slew judged after routing.
* The remaining rows, each in signoff/pending with its figure and cause: setup -1.9 ps at one
  SRAM path; hold at FF in func and shift, and output hold in shift, where the export
  registers on the clk_qtr tree are clocked before the mean scan_clk arrival; the
  ``test_mode`` slew; the merge's clock-gate copies at 60.95 ps at TT; the port skew at one
  scan chain's last flop; clk_core insertion and skew, where the west banks hang on the
  latest branch.
