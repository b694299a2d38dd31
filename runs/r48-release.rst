r48: release 1.3, make signoff from a clean clone of d7d5ced
==============================================================

Inputs: a clean clone of commit d7d5ced under /var/cache, with the locked limits beside it
and an empty HOME, run as ``make signoff FLOW_DIR=build/flow_r48 NUM_CORES=12``. The
Makefile's defaults are those of r46 (``CLOCK_PLAN=2``, ``GATE_GROUP=18``, the level-2 and
SRAM trim, ``TEST_MODE_BUFFER=1``, ``GRT_SETUP_MARGIN=10`` and three hold rounds in the
ECO), on the frozen outline.

Why
---

Release 1.3's RTL (748fa6e, the four mends) did not meet timing in r47: its best tree stage
ended at -54.4 ps, and its global routing's setup repair stuck at -42.98 ps for over 500
iterations on one endpoint, ``u_hash.state_b_q[3]``. On 748fa6e's tree-stage database that
path ran from ``u_arbiter.busy_q[1]`` through the release round robin (the free banks, the
candidate mask, the lowest pick above the last bank served) and the pick's override of the
record registers' grants into ``grant_b`` and feed B's record register, 25 cells deep. The
override was needed before the run hold, but a bank that the pick can take offers a release
step and so already holds both feeds (``run_active``): the record registers' grants never
meet a pick on their bank. The grant also waited on ``run_starting``, whose part
``|slot_leaving_q`` is an OR of 32 flags.

Commit d7d5ced changes two things, neither of them a change of behavior:

* merger_arbiter: the release pick no longer clears ``take_a`` and ``take_b`` (nor
  ``grant_feed``); an assertion checks that a pick never meets one.
* merger_flow_bank: ``run_starting`` reads ``leaving_any_q``, a register of the OR of
  ``slot_leaving_q`` formed from the flags' next values (the release grant, or a leaving flag
  whose slot is not being freed); an assertion checks it against the OR.

``scripts/rtl_grant_path_proof.sh`` (commit a722f21, in ``make test``) proves both against
748fa6e: yosys ``equiv_simple`` proves the arbiter's 453 cells equal and every cell of the
bank but ``run_starting`` (3,078), and ``sat -tempinduct`` proves ``leaving_any_q`` equal to
the OR of ``slot_leaving_q`` with an induction of length 2. Each proof fails on a planted
fault: the arbiter with the hold taken off feed B in both forms, and the bank with the freed
slot left out of ``leaving_any_q``'s next value.

After synthesis (OpenSTA on ``1_2_yosys.v`` at SS with ideal clocks, scratch syntheses of
the two changes alone and together, /var/cache/merger/triage), the grant path into
``u_hash.state_b_q`` went from +135.1 ps (748fa6e) to +195.8 ps with the arbiter change
alone and +340.2 ps with both; the decide cycle's worst read -19.0, -32.4 and -5.1 ps. The
synthesized decide cycle still moves with edits elsewhere in the design (r47), and both
forms were taken.

Stage times
-----------

Wall time, with ``.ci/run`` beside it at the lowest priority during global routing, and
``signoff run --only bench`` and ``--only coverage,mutants`` beside the synthesis.

=========================  ==========  ============================================
Stage                      Wall time   Note
=========================  ==========  ============================================
synthesis                  4 min       99,982 cells (sign-off's synth_cells)
floorplan and placement    9 min       utilization 51.93% over the L
tree and hold sessions     10 min      post_cts.tcl 514 s
global routing             68 min      global route 20 min, then repair_design
                                       and repair_timing
detailed routing           52 min      0 violations
ECO                        15 min      81 swaps, then the timing sessions
final report and GDS       7 min
sign-off and views         32 min      side by side: acceptance, sign-off 32 min,
                                       views
=========================  ==========  ============================================

From an empty build folder to the end of ``make signoff``: 3 h 17 min.

Stage figures
-------------

.. list-table:: Setup and hold by stage against r46 (release 1.2) and r47 (748fa6e)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ps)
     - r46
     - r47
     - r48
   * - Tree stage, setup repair's last line
     - -1.75
     - -54.4
     - -6.58 (1 endpoint, ``g_bank[0].u_bank.res_update_q[4]``)
   * - Tree stage, SS session: setup / hold before hold repair
     - -1.75 / -22.2
     - -57.6 / -21.3
     - -10.23 / -30.37
   * - Global routing: setup repair's last line
     - n/a
     - -42.98 (stopped)
     - -12.64 (18 endpoints under the 10 ps margin)
   * - Global routing: SS / FF session after the hold repairs
     - -6.81 / +4.90
     - n/a
     - -14.28 / +4.74
   * - ECO setup session at SS, before / after
     - -8.13 / +0.52
     - n/a
     - +0.08 / +0.58

The tree stage put 335 hold buffers in at SS and 4,695 at FF, and global routing's hold
sessions brought the count to 5,599. The global router ended without overflow at 1.49 m; the detailed router
ended without violations (60,601, 11,176, 9,199, 464, 38, 4 and 4 after its passes) at
1.26 m of wire, 18,782 um of it on M7. The ECO's first swaps took 81 cells to SLVT (54 from
RVT, 27 from LVT); the setup session then found no endpoint below 0 at SS and took four
cells on paths within 0.5 ps of 0 to a faster threshold, and the first hold round at FF in func took
one launch register to RVT (-0.01 to +7.96 ps). The other hold rounds found nothing
(excerpts/r48/eco_timing.txt). No clock driver was swapped.

Sign-off
--------

``SIGNOFF PASS merger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` (excerpts/r48/signoff.txt). The lock compared the project's limits with the locked
ones and passed. ``make acceptance`` passes (excerpts/r48/own_scripts.txt, clock_report.txt,
crossing_skew.rst, clock_path_table.rst), and ``make views`` wrote its views and passed all
15 read-back checks. The worst paths are in excerpts/r48/worst_paths.txt.

.. list-table:: Routed, with the SPEF: release 1.2 (r46) and release 1.3 (r48)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - r46
     - r48
   * - Setup / hold, worst of modes and corners (ps)
     - +0.52 / +0.71
     - +0.58 / +0.74
   * - Worst setup path
     - ``wb_expected_q[8]`` to ``result_kind[4]``, bank 5
     - ``result_kind[1]`` to ``express_valid_q``, bank 3
   * - Worst hold path (func and shift, FF)
     - input hold from ``feed_b_data[2]``
     - ``u_ingress_b.entry_q[0][203]`` to the scan input of ``entry_q[1][452]``
   * - clk_core insertion at SS, latest register / SRAM (ps)
     - 298.0 / 265.2
     - 291.3 / 259.1
   * - clk_core insertion at FF, latest register / SRAM (ps)
     - 214.5 / 191.5
     - 213.8 / 184.3
   * - clk_core skew, SS / FF (ps)
     - 50.0 / 49.0
     - 42.6 / 47.4
   * - clk_half / clk_qtr insertion at SS (ps)
     - 275.1 / 277.8
     - 271.9 / 275.1
   * - Crossing skew clk_half, SS / FF (ps)
     - 28.3 / 34.9
     - 26.3 / 33.2
   * - Crossing skew clk_qtr, SS / FF (ps)
     - 17.8 / 14.5
     - 17.7 / 16.1
   * - scan_clk skew, SS / FF (ps)
     - 34.8 / 24.9
     - 38.6 / 26.1
   * - Divider clear input, setup slack at SS (ps)
     - 281.6
     - 265.2
   * - Path ratio, worst; far sinks above 1.3
     - 2.11; 5,267 of 16,462
     - 1.67; 1,900 of 16,632
   * - Register clock-pin slew at TT (ps)
     - 46.5
     - 45.3
   * - Port skew at the clk_core port registers, SS (ps)
     - 18.9
     - 19.1
   * - SLVT share
     - 11.9%
     - 12.9% (15,037 of 116,716 cells)
   * - Static IR drop, worst rail
     - 2.16% (VSS, 15.1 mV)
     - 2.16% (VSS, 15.1 mV)
   * - Power, workload at TT (mW, SRAM part estimated)
     - 139.9
     - 140.6
   * - Coverage, lines / branches
     - 100% / 100%
     - 863 of 865 / 397 of 398
   * - Mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - Scan chains, flops (shift simulation)
     - 16, 19,979
     - 16, 20,059

Figures through the SRAM macros rest on their typical-only views and are estimates.

Pictures: img/r48_route.png (the flow's final picture, shrunk by scripts/png_shrink.py).

.. image:: img/r48_route.png

Release run
-----------

Commit c4f5a77 writes r48's sign-off figures into runs/signoff.csv. The clone was moved to
that commit, whose flow files are those of d7d5ced, and ``signoff run signoff/merger.toml
-D flow=build/flow_r48 --release --out build/signoff/release`` ran on r48's databases with
the locked limits beside it (excerpts/r48/release.txt). It ends ``SIGNOFF PASS merger: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and its report marks the
run as a release. The record check compared the 19 figures with runs/signoff.csv and passed.
The run took 27 minutes beside ``.ci/run`` at the lowest priority, which passed on commit
6ac0df1 in 22 minutes.

What failed or went unchecked
-----------------------------

* Setup and hold meet with under 1 ps to spare (+0.58 ps at SS in func, +0.74 ps at FF).
* The synthesized decide cycle still depends on how ABC maps the whole flattened design
  (r47); r48's synthesis gave -5.1 ps there with ideal clocks, and the tree stage's repair
  closed it. An unrelated RTL edit can move it again.
* Coverage misses ``rtl/merger_merge.sv`` lines 365 and 366 (the order-number guard), as in
  release 1.3's function runs.
* The path ratio stays above its 1.3 target (1.67 routed), the tree's construction goal and
  no limit of the specification.
* r48 was built once; it was not repeated on another machine or thread count.
