r14: the ECO with new cells, routed with every other wire held
===============================================================

Input: r13 (build/flow_r13: r12's routed database, RTL 0e1a9aa, and its 202 threshold
swaps). Result: build/flow_r14, flow variant ``eco``. This record covers the two new ECO
sessions (flow/eco_edit.tcl, flow/eco_route.tcl) and the route in rounds, none of which
ended clean; r14 reached no final stage and no sign-off.

Why a held route
----------------

r13 showed that repair with new cells reaches about -12 ps, but that the detailed router,
given the edited database, either grew to 48 GB in the session that made the edits or, in
a session of its own, started over on every net (3.9 million violations at half of its
first pass). A full route of this die costs 3 h 18 min. The stage now shows the router
only the nets that changed: every other net that has wires becomes a special net for the
length of the route, its wires copied as special wiring, which the router keeps as fixed
metal, and its own wire is set aside and given back afterwards.

A trial on the flow's small example design (gcd, ASAP7) decided two details before the
stage was written:

* From the flow's database read from disk, the router crashed at its end, in
  ``drt::io::Writer::updateDbAccessPoints`` (signal 11): the database holds the access
  points of the earlier route. From a DEF of the same design it finished, with 0
  violations, and every held net's NETS entry in the DEF written afterwards was equal word
  for word to the one before (438 of 438).
* The wire path iterator of the database's Tcl interface returns segments and vias but not
  the wiring's RECT patches. The stage reads those from the DEF's NETS section; it stops on
  a RECT entry it cannot parse, and did so on the trial's first DEF, whose patches carry
  the ``TAPER`` keyword (``[ERROR FLW-0463] ECO: unread RECT entry in the DEF's NETS:
  NEW M2 TAPER ( 4401 4167 ) RECT ( -23 -9 0 9 )``); the pattern was then widened.

The sessions
------------

The eco stage now runs four sessions (``make eco``); the first two are r13's:

1. flow/eco.tcl: RCX extraction of base/5_route.odb at both corners (5_4_eco.spef) and the
   threshold swaps (5_4_eco_swaps.txt).
2. flow/eco_apply.tcl: the swaps applied to the routed database as read from disk
   (5_5_eco_swapped.odb).
3. flow/eco_edit.tcl: the edits, on 5_5_eco_swapped.odb with 5_4_eco.spef for the nets
   that keep their wires. It writes the edited design as DEF with the wires of every
   changed net removed, and the list of those nets.
4. flow/eco_route.tcl: the route of the listed nets with everything else held, fillers,
   supplies, 6_1_fill.odb.

For r14 the first two were not run again: their scripts changed only in the name of the
second one's output, and 5_5_eco_swapped.odb is r13's 6_1_fill.odb.

The edits (flow/eco_edit.tcl, 12 threads)
-----------------------------------------

* A repeater, BUFx12 SLVT, beside the clock generator on the wire from the clk_core port
  buffer (143 um to its three sinks: the two divider flops and the core clock mux). This is
  done before any timing is computed: inserted after, in the first try of this session,
  the timer crashed in ``sta::Genclks::copyGenClkSrcPaths`` (signal 11), since the divided
  clocks are generated from those flops. The rule is a register clock net whose driver is
  more than 100 um from the middle of its sinks; at 40 um it also took a leaf net of 11
  registers whose pins were all under 55 ps.
* Buffers on the two input ports that reached logic without one: scan_in[0] and
  test_mode.
* New routes for the two other clock nets with a register pin over 55 ps at SS: the leaf
  net of ``g_bank[2].u_bank.g_slot[14]`` (132 ps) and that of ``u_export.keep_q[236]``
  (76 ps).
* repair_design: 37 slew violations, 48 buffers.
* repair_timing for setup: 6 buffers, 5 cells sized up, 13 pin swaps; the session's own
  view (RCX parasitics for kept nets, placement estimates for changed ones) went from
  -40.8 ps and -378 ps TNS to +0.2 ps.
* No hold repair. With both corners loaded, a divided clock takes the slow corner's
  latency up to its divider at the fast corner too (``signoff help closing`` notes this), so the
  session saw hold misses that sign-off does not: ``u_export.export_data[124]``/SI at
  -7.7 ps, met in r13's sign-off, took 87 buffers without moving in the first try. The
  edits add delay to data paths or move all three clocks alike; hold is left to sign-off.
* Legalization moved only new and resized cells (62 cells, 10.4 um at most; a first try
  locked the clock repeater with the rest, which left it off the site grid, DPL-0033).
  141 nets to route again.

The route (flow/eco_route.tcl, 12 threads)
------------------------------------------

The session reads the DEF (its trunk rule lacks widths for M8 and M9, so the reader goes on
past ODB-0387 and the stage then compares the numbers of cells, pins, nets and rules with
the DEF's own), holds every other net with wires (about 2.96 million shapes and 215,083
patches), runs a global route and a detailed route with the flow's settings, and gives
each held net its wire back.

Rounds, each a session of its own (12 threads):

====================  =====  =====================  ==================  ==========================
Try                   Nets   Released               Violations, pass 1  Left
====================  =====  =====================  ==================  ==========================
first form            141    none                   1,584               7 to 11 (stopped, pass 21)
in-session rounds     141    none                   1,584               7 after 12 passes; the
                                                                        second route stopped
                                                                        (DRT-0218)
round 1               570    429 over new cells     3,712               7 (64 passes)
round 2               602    457, and 4 from        3,763               1 (64 passes)
                             round 1
round 3               1017   799, and 4, and 74     5,457               141 (64 passes)
                             within 1 um
round 4               763    596, and 4, and 23     4,720               60 (stopped, pass 36)
                             within 0.3 um
round 5               595    428, and round 4's 26  3,755               16 (64 passes)
====================  =====  =====================  ==================  ==========================

The first form and the in-session rounds were earlier versions of flow/eco_route.tcl that
were not committed; rounds 1 and 2 ran the script of commit ba023cd, round 3 that of
dc31fd6, round 4 that of e20e83d and round 5 that of f2005be (rounds 1 and 2 without the list of routed nets,
5_7_eco_routed.txt, which was added while round 2 ran).

* First form: all violations left were shorts on M2 between the nets of new buffers and
  held wires. The stage then changed in two ways. A held net whose metal on M1, or whose
  via to M2, reaches over a cell of a changed net (with 36 nm around it) is routed again
  instead of held. And a second route in the same session, with the nets named in the
  first report released, did not work: the global router gave the released nets guides
  that reach none of their pins (``[ERROR DRT-0218] Guide is not connected to design``),
  so a round that leaves violations against held nets lists those nets in
  5_7_eco_release.txt and stops, and the Makefile runs the session again (up to three
  times).
* Round 1: 3 shorts on M2 between new nets and held wires (at x 145.0 um y 75.8, x 198.3
  y 82.8 and x 120.3 y 139.1), and 4 end-of-line violations on M2 between a routed net,
  ``g_bank[2].u_bank.grant_index[4]``, and a held one, net1474 (x 104.9, y 153.0). The
  four held nets went to the release list.
* Round 2: one short on M2 between ``g_bank[2].u_bank.grant_index[4]`` and net1474, both
  routed now, at x 104.94 um, y 152.96 (in bank 2's logic, below its macros). No held net
  was named, so the rule was added that such a violation releases the held nets with metal
  near it, on its layer or the next. Its list for round 3 was made by the same rule, run
  by a query on the DEF's wires after the round (the rule did not exist yet when round 2
  ran).
* Round 3, with 1 um of room: 74 nets were released there, and the round ended with 141
  violations (42 shorts, 69 end-of-line keep-outs, 11 spacing and 10 end-of-line spacing on
  M2 to M6, 9 on cuts), almost all within 2 um of that place. More freedom in a dense spot
  made it worse. The room is now 0.3 um (commit e20e83d).
* Round 4 started again from round 2's list with the 23 nets within 0.3 um. It came down
  to 7 violations by its 19th pass, rose to 86 and 60 in the 34th and 35th, and was
  stopped in its 36th to land this record.
* The M1 test had taken the cells of the released nets too, so its set grew with every
  round (429, 457, 799, 596 held nets); it now takes only the cells of the nets that
  flow/eco_edit.tcl changed. The room rule's box test called a method that special-wiring
  boxes lack; it had never run on r14, and a planted report on the trial design showed it
  (fixed, commit f2005be; there it then released 12 held nets, and the next round routed
  33 nets with no violation). Round 5 is round 4's list with that script. It ended with
  16 violations (6 shorts, 7 end-of-line, 2 spacing, 1 cut spacing on M2 to M5), 12 of them
  within 2 um of x 105, y 153 um in bank 2's logic, the place of rounds 2 to 4, and 4 at
  x 79.7, y 153.8; three held nets went to the release list.

The place in bank 2 has stopped every round since the second. What sits there (which new
or resized cells, which pins) was not examined in this session.



What r14 did not reach
----------------------

None of the five rounds ended with a clean route, so r14 has no 6_1_fill.odb, no final stage and no
sign-off; r13 stays the database of the README's figures and of signoff/pending. What the
edits would give is known only from the edit session's own estimate above (setup +0.2 ps,
37 slew violations repaired, the port buffers and the repeater in place); hold after the
edits was not judged.

The held route itself worked as meant where the router had room: on the trial design
every held net came back unchanged (scripts/eco_held_check.py, which the final stage now
runs, compares each held net's DEF entry before and after; seen failing on a planted
one-coordinate change). In rounds 1 and 2 the router was down to 4 and 14 violations after
seven passes. A round took about 35 minutes (27 of them in the router's passes, which
visit the whole die however few nets change) and peaked at 35 to 41 GB, against the full
route's 3 h 18 min and 48 GB. What it leaves are places where a new or resized cell, or a
rerouted net, sits in a spot that the held wires leave too narrow.

Decided
-------

* The held-nets form of the ECO stays in the flow; a clean route is the next step. First,
  what sits at x 105, y 153 um in bank 2, where rounds 2 to 5 stopped. Then, in this
  order: keep repair from placing cells where the held metal
  leaves no room (legalize new cells away from the router's first-round violations, or mark
  such places as placement blockages for the ECO's legalization); release only the nets of
  a violation itself and its direct neighbours on the same layer; and, failing those, the
  full route of every net from the existing guides that ``signoff help closing`` describes.
* The RTL change for the shift crossing (the phase enables gated with test_mode) waits for
  the next run from synthesis.
