r13: final stage, first full sign-off, shift constraints and the ECO on the routed database
===========================================================================================

Input: r12's routed database (build/flow_r12, RTL 0e1a9aa). This record covers the final
stage of r12, the first full ``signoff run`` on it, one change to constraints/shift.sdc, and
the ECO stage (flow/eco.tcl, flow/eco_route.tcl) whose result is r13.

The final stage (ODB-1111)
--------------------------

r12's final stage had stopped in the flow's final_report.tcl::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved)

On 6_final.odb the block holds 37 obstructions: 30 that OpenROAD itself creates over the
notch of the L-shaped die, one on every layer (implant and well layers too) and marked
system-reserved, and the project's seven on M1 to M7 over the same area
(flow/fastroute.tcl). The flow's deleteRoutingObstructions, run just before 6_final.def is
written, deletes all of them. flow/pre_final_report.tcl (PRE_FINAL_REPORT_TCL, which also
gives M8 and M9 their resistance) now makes the deletion skip the system-reserved ones.
With it, ``make final FLOW_DIR=build/flow_r12`` (8 threads) ran the report (6 min 19 s:
extraction, the flow's own IR analysis, 5.7 mV worst on VDD) and the GDS merge; 6_final.gds
is 199 MB.

First full sign-off (r12 as routed)
-----------------------------------

``signoff run signoff/merger.toml -D flow=build/flow_r12 -D variant=base --out
build/signoff/r12_base``, 32 minutes. 25 checks pass, five are not applicable (frozen,
rebuilt, levels and faults have nothing listed; the kit has no antenna rules), four fail:

* slack: setup in func at SS -61.1 ps, 329 endpoints (bank result registers to the merge's
  reply registers, export holding registers, bank state macro addresses); hold in func at
  SS -0.07 ps on scan_in[0] to a scan input; in shift, setup -984 ps on 3,096 endpoints and
  hold -22.8 ps on 1,249 endpoints at FF (see below).
* electrical: slew over the SDC's 320 ps on 365 pins at SS (worst 412 ps, into
  u_hash.record_b[445]), 12 at TT and FF (the select input of merge path clock gates);
  scan_in[0] reaches a scan flop with no buffer.
* clocks: slew at four register clock pins over 60 ps at TT (129 ps worst).
* record: runs/signoff.csv had no row yet.

Passed among others: lvs (7 of 7, metal and vias traced to the cells' pins, since the kit
has no LVS deck), drc (0 violations; the deck ran on 150 of the die's 748 windows, and
88,161 markers of 18 rules that stock blocks break too are not judged), routing (0 opens,
0 shorts, 0 rule violations, 1.351 m of wire), ir (1.75% on VDD and 1.73% on VSS against 3%,
static, the supplies ideal at the 16 pin shapes of each net on M9), power (140.9 mW at TT on
the workload test, 3.2 mW of it leakage), equiv, rtl, gatesim, crossings, constrained,
exceptions, sdc, corners, parasitics, placement, grid, macros. Figures through the SRAMs rest
on their typical-only views and are estimates.

Shift: the functional D paths
-----------------------------

In shift the three clock muxes select scan_clk, clk_core still runs the divider, and
scan_en holds every scan flop on SI. The ASAP7 Liberty has no SE condition on the D checks,
so signoff timed the functional paths into D pins:

* setup, clk_core to scan_clk: ``u_clock_reset.count_q[0]`` through the phase signals into
  ``u_ingress_a.entry_q[1][217]``/D, -984 ps at SS, 3,096 endpoints;
* hold, scan_clk to scan_clk: ``u_ingress_a.beat_data_q[97]`` (the clk_half tree) to
  ``u_ingress_a.entry_q[0][353]``/D (the clk_core tree), -22.8 ps at FF: in shift both trees
  start at the scan_clk mux, and the half tree no longer waits for the divider flop
  (arrivals 195 and 274 ps).

constraints/shift.sdc now sets a false path to the D pin of every scan flop (commit
be5271d), with the reason beside it. The proof is the scan shift simulation, which holds
every scan flop's D at X and passes only if every chain shifts its pattern unchanged; its
chains hold all 19,977 scan flops, and it fails on any scan flop left off a chain. With the
change (``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
on the same database, build/signoff/r12_timing) shift misses only on scan_in[0] (hold
-7.6 ps at SS), exceptions and sdc pass, and constrained now fails on the clk_core to
scan_clk crossing (see the full sign-off on r13 below).

The project's own scripts on r12 as routed
------------------------------------------

* Scan shift (``scripts/scan_shift/scan_shift.py`` on 6_final.odb): PASS, 16 chains,
  19,977 flops, 3 min 23 s.
* Clock report (``scripts/clock_report.tcl`` with 6_final.spef), in ps:

  ===============================  ======  ======  ======  ======  =====
  Figure                           func    func    shift   shift   limit
                                   SS      FF      SS      FF
  ===============================  ======  ======  ======  ======  =====
  clk_core insertion               435.0   301.5                   350
  clk_half insertion               405.0   272.7                   420
  clk_qtr insertion                429.1   297.5                   420
  clk_core skew                    361.4   237.0                   80
  clk_half skew                    31.0    20.1                    80
  clk_qtr skew                     22.5    17.3                    80
  clk_half crossing skew           27.5    17.4                    80
  clk_qtr crossing skew            34.7    31.4                    80
  scan_clk skew                                    58.6    45.1    80
  SLVT share (%)                   14.3    14.3    14.3    14.3    28
  ===============================  ======  ======  ======  ======  =====

  The placement-parasitics figures of r12 had been 559, 463 and 493 ps at SS: the routed
  clock nets, on M5 and M6, are faster than the placement estimate. The latest clk_core and
  scan_clk register is ``g_bank[2].u_bank.g_slot[14].index_q[2]``, on one of the detoured
  leaf nets below. clk_core skew is measured against the divider flops, which the clock
  generator clocks straight from the port.

Clock pins with a slow edge
---------------------------

The four clock pins over 60 ps at TT are, at FF with the flow's extraction: the two divider
flops (106 ps), at the end of the single wire from the clk_core pin on the south edge to the
clock generator in the middle of the die (143 um, one BUFx16f at the pin,
flow/post_cts.tcl); ``g_bank[2].u_bank.g_slot[14].index_q[2]`` (132 ps), whose 7-register
leaf net the router took from the bank up to the die's top edge and back (145 um of wire for
pins 30 um apart); and ``u_export.keep_q[236]`` (76 ps), another leaf net.

The ECO stage
-------------

The last misses were for an ECO on the routed database, scripted as a flow stage that starts
from base/5_route.odb and writes the variant ``eco`` (``make eco``, then ``make final``
there; signoff reads the variant).

First form, stopped: repair with buffers and an incremental route. flow/eco.tcl read the
routed database, extracted it with the flow's RCX rules for both corners, removed the
fillers, opened an incremental global route, ran repair_design, setup and hold repair,
buffered scan_in[0] and test_mode at their pins, legalized only the new and resized cells,
destroyed the wires of every changed net and closed the incremental global route:

* repair_timing on a routed design re-estimates each net it changes from the global routes,
  which a database read from disk does not hold: ``[ERROR RSZ-0074] Failed to build tree
  from global routes for pin '_095067_/Y' ... found route to 1 pins, expected 3``. The
  script then let the repair see the design as unrouted (placement estimates for changed
  nets, the SPEF for the others).
* With that: 117 slew violations repaired (151 buffers), setup from -58.8 ps on 318 endpoints
  to -12.3 ps on 2 (the rst_half_n synchronizer's input bound), 103 hold buffers; 386 cells
  new, resized or moved, 954 nets to route again, 678 wires destroyed (the ECO's own view,
  RCX parasitics).
* Detailed routing in the same session (8 threads) grew to 48.5 GB resident and went to
  swap; 20% of its first iteration took about 30 minutes, with no violation reported so far.
  Stopped.
* Detailed routing in a session of its own, from the database written after the incremental
  global route (12 threads): 47 GB resident and 12 GB of swap, and the first iteration
  reported 2,458,497 violations at 40% and 3,932,746 at 50% (r12's full route: 14,175 and
  26,675 at those points). Stopped. Why the router took the kept wires as violations in a
  fresh session was not found.

On this machine the router needs the whole die's memory even for a few hundred nets, so
an ECO that adds cells costs about as much as r12's route (3 h 18 min). That form is not
in the repository; it is the next step, with the held nets made special as the flow's
notes describe.

Second form, r13: threshold swaps only (flow/eco.tcl now). The kit's LVT, RVT and SLVT cells
of one function and size have the same outline, pins and metal (only the RVTN/RVTP,
SLVTN/SLVTP layers differ), so a swap needs no new routing and the fillers stay. The script
extracts, runs ``repair_timing -setup -sequence vt_swap -match_cell_footprint`` with every
other move off, swaps to SLVT the drivers of input pins over the Liberty limit of 320 ps (two
passes), and then proves that no instance was added, removed, moved or given another
outline or pin set. ``make eco FLOW_DIR=build/flow_r12`` (8 threads), 7 minutes:

* setup, the ECO's own view (RCX, worst of SS and FF): -61.1 ps and -3,768 ps TNS before;
  -40.4 ps and -376 ps after, 27 endpoints left, worst into bank 3's state macro address;
* slew: 305 input pins over 320 ps before, 73 after (worst 361.5 ps);
* 202 swaps: 102 LVT and 100 RVT cells to SLVT.

The first database of this form was written by the session that had extracted it, and
extraction had rewritten the wires' encoding: its 6_final.def was 86 MB instead of 169 MB,
and signoff's lvs found 15 wires, vias or pins of the database missing from the GDS, all
on M2 (``gds/wires``). The ECO now runs in two sessions (commit 768e3a4): flow/eco.tcl
chooses the swaps and writes their list, and flow/eco_apply.tcl applies them to
5_route.odb as read from disk, checks that each keeps the cell's function and size, and that
no instance moved, appeared or changed its outline or pins. r13 is that database (build
folder build/flow_r13, whose stages up to routing are r12's): 202 swaps applied,
6_final.def 169 MB again, 6_final.gds 199 MB. Planted fault: with its first line changed to
give that instance another size as well (``_092355_ BUFx4_ASAP7_75t_SL`` for BUFx3),
flow/eco_apply.tcl stopped with ``[ERROR FLW-0455] ECO: _092355_ would change from
BUFx3_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, not only its threshold`` (run in a scratch variant
of build/flow_r13).

The floorplan stage of build/flow_r13 takes flow/outline_frozen.json since the RTL freeze
(doc/rtl_freeze.rst). ``flow/floorplan.py --frozen`` on r12's netlist writes outline.json,
outline.mk and outline.tcl equal byte for byte to r12's (``cmp``), so the stamps of the
floorplan to route stages of that folder were written anew for the new input list instead
of running those stages again.

Full sign-off on r13
--------------------

``signoff run signoff/merger.toml -D flow=build/flow_r13 --record --out build/signoff/r13``,
about 35 minutes, SIGNOFF FAIL with the pending list of that time: 24 checks pass; not
applicable are frozen, rebuilt, levels and faults (nothing listed), antenna (no rules in the
kit) and record (this run wrote runs/signoff.csv). Four fail:

* slack: setup in func at SS -40.4 ps on 28 endpoints, 0.38 ns in all (was -61.1 ps on 329
  and 3.77 ns), worst ``u_arbiter.init_active`` to ``g_bank[3].u_bank.u_state_ram`` address
  5; among the 28 the reset inputs' bound (rst_half_n -5.3 ps, rst_qtr_n -1.1 ps). Hold: only
  scan_in[0] to its chain's first SI, -0.07 ps in func and -7.6 ps in shift at SS.
* electrical: slew over 320 ps on 76 pins at SS (369.5 ps worst) and on 12 test-enable pins
  of merge clock gates at TT and FF (358 ps); scan_in[0] has no input buffer.
* clocks: the four register clock pins over 60 ps at TT above (129 ps).
* constrained: ``crossings/shift: clk_core to scan_clk: no bound on the paths to
  u_clock_reset.half_phase$_SDFF_PN0_/D, u_clock_reset.qtr_phase$_SDFF_PN0_/D and 3094
  more``. This follows from the D-pin false path in shift: signoff wants a bound on every
  path between clocks, and the divider's paths into those D pins (about 1.2 ns, most of it
  hold buffers on the divider outputs) cannot meet one within the specification's 0.94 ns.
  The same run without the false path failed slack instead (r12). Blocking the phase
  signals with test_mode would remove the crossing from shift.

lvs, drc, routing, ir, power, equiv, rtl, gatesim, crossings, exceptions, sdc, corners and
parasitics pass as on r12. The project's own scripts on r13: scan shift PASS (16 chains,
19,977 flops); the reset simulation PASS; the clock report gives the figures of the table
above unchanged (the swaps touched no clock cell), SLVT share 14.5%.

With the four failing checks as rows of signoff/pending (commit b068516), the same full run
(``--out build/signoff/r13_open``, no ``--record``) gives SIGNOFF OPEN: 25 checks pass, record
among them (the figures within 2% of runs/signoff.csv), and slack, electrical, clocks and
constrained are open. CI's early run on the placed database reads no ordinary pending row,
and failed on the same shift crossing; a row ``early/merger:constrained:crossings/shift``
(commit 5f74270) lists it there.

``make views FLOW_DIR=build/flow_r13`` wrote the LEF, netlist, SPEF, GDS, each mode's SDC
at SS and FF and the func Liberty model at SS and FF, one corner a session. The models
carry arcs only for ports timed against clk_core (half_phase, qtr_phase, scan and reset
ports); the feed and export ports, timed against the clocks divided inside the block, have
none. Nothing compares the views yet.

Decided
-------

* The threshold-swap ECO stays as the flow's ECO stage; the rest needs cells, and so a new
  detailed route. Next: the held-nets form of the ECO (unchanged nets made special so that
  the router handles only the changed ones), or a new run from the tree stage with the fixes
  below, whichever is cheaper on this machine.
* For the next run from the tree stage: a buffer beside the clock generator on the port
  wire (flow/post_cts.tcl), scan_in ports buffered by flow/scan_stitch.tcl, and the ring
  SRAM clock taps earlier in the tree (r12).
* The RTL is frozen (doc/rtl_freeze.rst); gating the phase signals with test_mode would be
  an RTL change with this record as its reason.
