r15: the RTL with test_mode on the phase enables, from synthesis to sign-off
============================================================================

Input: RTL c12ff30, flow of commits c12ff30 and cee3cd1 (whose ECO stage applies the threshold swaps
only), ``make route FLOW_DIR=build/flow_r15 NUM_CORES=14``, then ``make final``. Result:
build/flow_r15. It is the first run since r12 that starts from synthesis.

What changed against r12/r13
----------------------------

Each change answers a miss of r13's full sign-off (runs/r13-final-signoff-eco.rst):

* RTL (rtl/merger_clock_reset.sv): test_mode holds the four phase enables and the inputs of
  the two phase registers at 0. In shift the divider, which the raw clk_core still runs, had
  reached 3,096 scan flops' D pins, a clk_core to scan_clk crossing that signoff's
  constrained check wants bounded (merger:constrained).
* Scan stitching (flow/scan_stitch.tcl): a BUFx2 beside each scan_in pin drives the chain's
  first SI. scan_in[0] had hung straight on its port (hold -7.6 ps in shift, and signoff's
  port buffer rule).
* Tree hook (flow/post_cts.tcl): a BUFx12 halfway along the wire from the entry buffer at the
  clk_core pin to the clock generator, put in through the database before timing is read.
  Unbroken, the wire left the divider flops' clock pins over signoff's 60 ps at TT.
* flow/config.mk: SLEW_MARGIN = 20, so that repair aims at 256 ps; r12 had read up to 412 ps
  at SS after routing against the 320 ps that repair had met with estimated wires.
* Makefile: the ECO stage applies the threshold swaps only, unless ECO_EDIT=1 (runs/r14).

Stages
------

Times at 14 threads.

=====================  ==========  ===============================================================
Stage                  Time        Result
=====================  ==========  ===============================================================
synthesis              4 min       97,355 cells (signoff's count; 97,376 instances in
                                   floorplan.py's), 19,979 flops; 27,783.7 um2 with macros
floorplan, placement   12 min      102,622 instances without taps, 52.8% over the L; 16 chains
                                   (14 x 1,353 on clk_core, 520 on clk_half, 515 on clk_qtr)
tree                   15 min      setup -39.1 ps after repair (r12: -61.9), 8,524 hold buffers
                                   (r12: 5,366); 116,850 instances
global route           about 45    0 overflow, 1.60 m of wire; setup -49.2 ps on 19 endpoints,
                       min         -0.45 ns (r12: -59.4 ps, -0.59 ns), 1,262 hold buffers;
                                   119,443 instances
=====================  ==========  ===============================================================

The tree hook's root trim: clk_half 3 buffers (45.7 ps), clk_qtr 4 (41.3 ps); the crossing
registers' mean arrivals then agree within 5 ps at SS with placement parasitics. The core
registers' mean arrival is 414.9 ps at SS with placement parasitics.

The hold that repair left at the tree and at global route is one miss,
scan_in[15] to ``u_export.offered_q`` (clk_qtr), -28.3 and -23.3 ps in the flow's session.
Reported at the tree stage it reads -52.7 ps at FF, and the clk_qtr side of it carries slow
delays up to the divider (the repeater 56 ps where the clk_core side has 39, the divider
flop's clock to output 64 ps): the session holds both corners, and gives the divided
clocks the slow corner's latency at the fast one. Signoff times one corner at a time.

Early sign-off and the CI gates on the placed database
------------------------------------------------------

``signoff run --early`` on 3_place.odb (build/signoff/early_r15): lock, placement,
exceptions and sdc pass; constrained failed only because the pending row
``early/merger:constrained:crossings/shift`` found nothing to fail under it, and the row
was removed (commit 4102c76). ``make check-flow`` and ``check-floorplan`` pass, and
``--only size,structure,crossings`` on 3_place.odb passes (synth_cells 97,355).

Detailed route, ECO and final stage
-----------------------------------

Detailed routing took 3 h 00 min at 14 threads (peak 48.9 GB) and ended with 0 violations
(56,230 after the first pass, 9,571 after the second, 7,084 after the third), 1.346 m of
wire and 1,532,507 vias. ``make final`` then ran the ECO stage, swaps only (its session
reads -67.1 ps of setup as routed and -60.7 ps after 193 swaps for setup and 3 for slew; 7
input pins over 320 ps before the slew swaps and 2 after), the report and the GDS, in
9 min 38 s.

.. image:: img/r15_route.png

The routed layout (the flow's final picture, shrunk by scripts/png_shrink.py).

Full sign-off
-------------

``signoff run signoff/merger.toml -D flow=build/flow_r15 --out build/signoff/r15``, 26 min,
with the pending list of commit 4102c76: SIGNOFF FAIL. 23 checks pass, five are not
applicable, slack, clocks and electrical are open (their rows), and three fail:

* constrained: nothing failed under the row merger:constrained any more, so the row is
  removed (the shift crossing is gone);
* record: runs/signoff.csv held r13's figures (setup -40.4 ps); it now holds r15's;
* rtl: 7,093 of 19,898 registers' next states and 200 macro inputs differ from the RTL
  of c12ff30, and 119 RTL registers have no partner.

The rtl failure is the check's, not the design's. ``--only rtl`` on the same r15 database
from a copy of the tree whose merger_clock_reset is that of 0e1a9aa passes (6 of 6 items,
348 s); ``--only rtl`` on r13's database, which has no test_mode gating, with the RTL of
c12ff30 fails the same way (7,086 registers, 382 s). The two RTL versions differ only in
the ``~test_mode`` terms, and the check notes that it holds test_mode at 0. It is a 'tool:'
row of signoff/pending; scripts/rtl_test_mode_equiv.sh stands in for it and proves the two
modules equal with test_mode at 0 (97 points, by induction in Yosys). It failed, as it
should, on two planted changes (a wrong decode of qtr_edge, and the gate's polarity).

With the pending list of commit 66abfdf (the row removed, the new figures recorded, the
rtl row added), ``--only rtl,constrained,record`` on the same database
(build/signoff/r15_pending) gave constrained PASS (19 of 19 items), record PASS and rtl
OPEN. The full run repeated with that list (build/signoff/r15_full2, 27 min) gives SIGNOFF
OPEN: 25 checks pass, and rtl, slack, clocks and electrical are open.

Figures (signoff, r15):

* slack: setup in func at SS -60.7 ps on 16 endpoints, -0.37 ns in all: bank 7's state
  macro read data to its result registers, whose clock the macro's own buffer delivers 43 ps
  after the capturing registers' (clkbuf_sram_14 on clknet_leaf_132, which also feeds the
  ring macros), then the merge's read pointer to its beat count and the reset inputs'
  0.94 ns bound (-14.4 and -4.3 ps). Hold meets in every mode and corner (+2.6 ps worst, FF);
  in shift, scan_in[0] now meets. Setup in shift meets (+376 ps). Paths through the SRAMs
  are estimates.
* electrical: one pin over 320 ps, ``_141843_/B`` (405.9 ps at SS, 325.3 at TT), against 76
  at SS and 12 at TT and FF in r13; the port buffer rule passes.
* clocks: one register clock pin over 60 ps at TT, 95.2 ps at
  ``g_bank[2].u_bank.g_slot[12].index_q[7]``, a leaf net in bank 2's slot logic; the divider
  flops now meet.
* routing 0 opens, 0 shorts, 0 violations; drc 0; lvs passes (the GDS traced to the pins);
  ir 1.76% (12.3 mV); power 140.5 mW at TT on the workload, 3.2 mW of it leakage.

The project's own scripts on r15
--------------------------------

* Scan shift (``scripts/scan_shift/scan_shift.py`` on 6_final.odb): PASS, 16 chains, 19,977
  flops, 3 min 21 s.
* Reset simulation: PASS. rtl_test_mode_equiv: PASS.
* Clock report (``scripts/clock_report.tcl`` with 6_final.spef), in ps:

  ===============================  ======  ======  ======  ======  =====
  Figure                           func    func    shift   shift   limit
                                   SS      FF      SS      FF
  ===============================  ======  ======  ======  ======  =====
  clk_core insertion               443.5   299.4                   350
  clk_half insertion               458.9   310.9                   420
  clk_qtr insertion                408.7   278.9                   420
  clk_core skew                    329.4   212.4                   80
  clk_half skew                    63.6    56.3                    80
  clk_qtr skew                     29.9    30.4                    80
  clk_half crossing skew           58.7    49.3                    80
  clk_qtr crossing skew            32.0    25.4                    80
  scan_clk skew                                    52.0    44.8    80
  SLVT share (%)                   14.2    14.2    14.2    14.2    28
  ===============================  ======  ======  ======  ======  =====

  Against r13: clk_core and clk_half insertion grew (435.0 and 405.0 ps), clk_qtr's now
  meets (429.1), and clk_core skew fell from 361.4 ps. The latest clk_core register is again
  on a leaf net in bank 2's slots, and the latest clk_half register is the clk_half reset
  synchronizer; the clk_half root carries 45.7 ps of trim. Where the extra clk_half
  insertion comes from was not traced.

What r15 decided
----------------

* The test_mode gate closes signoff's constrained check; no other report of r15 calls for
  an RTL change, so the RTL is frozen again at c12ff30 (doc/rtl_freeze.rst).
* The slew margin took the slew misses from 76 pins to one, and the scan_in buffers and the
  port-wire repeater closed the hold miss in shift, the port buffer rule and the divider
  flops' clock slew.
* Setup is worse than r13's (-60.7 against -40.4 ps) and moved to bank 7's state macro,
  whose clock buffer's delay the tree hook does not balance against the registers it
  feeds. Neither the held-nets ECO (runs/r14) nor anything else was run on r15.
