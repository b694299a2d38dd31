==================================
Sequence-gap merger: design review
==================================

The plan was reviewed against the requirements before design work began, by working
concrete cases through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards. Every fault
below was shown with a failing case, and the specification carries the fix. A second review
covered the changes that the first one caused (rows R2-1 to R2-5).

Bench runs are named by their plusarg (``+test=NAME``). Directed cases are generated into
``tests/cases/`` by ``model/make_cases.py`` and run by ``+test=cases``. They are named here
by file and case number (``window`` case 4 is the fourth case of
``tests/cases/window.hex``). Flow runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - After a core reset the bank macros keep their old words. Gate simulation starts
       them at all ones, so every entry reads valid with tag 31 and a full window, the
       first record waits for a window that never empties, and both feeds stall.
     - serious
     - An initialization sweep writes zero to all 256 addresses of the 16 bank macros
       after the core reset releases. The feeds stay not ready until it has ended.
     - ``+test=reset_core`` (power-up with every register at all ones, then core resets
       in mid-traffic after which the first record must export), and the bench on the
       netlist at sign-off
   * - DR-02
     - The export is stalled and 100 waits in direct A. 101 is lost on A, 102 and 103
       park, and B's 101 fills the gap, so the run enters the release path. Holding 100
       back only while its flow was in the release path let 101 to 103 leave first.
     - serious
     - Every record carries its flow index and a decision order number. A path head is
       eligible only when no earlier record of its flow is in another path or in the
       release read pipeline.
     - ``window`` case 2 (gap filled by feed B) and ``export`` case 1 (export stalled),
       per-flow order checked in every run, bank pipeline model
   * - DR-03
     - Flows f and g share an entry. A's g:40 updates it, A's f:7 takes it over at once,
       then B's lagging g:40 and f:7 take it back in turn and both leave twice.
     - serious
     - A takeover needs the entry idle for more than T, and T x TICK_CYCLES must exceed
       the largest lag between the feeds. Earlier the record is dropped as a table
       conflict. Flow ID bits 10:0 map one-to-one onto bank and index.
     - ``timeout`` case 4 (two flows on one entry, B lagging), random flow IDs in
       ``+test=workload``
   * - DR-04
     - With ``export_ready`` only registered, the export register cannot know at a
       clk_qtr edge whether its record was taken, so it idles a cycle after each offer
       and the export runs at half rate.
     - serious
     - ``export_ready`` drives the export register's load enable directly, with about
       2,150 ps left after the 1,500 ps input delay.
     - ``+test=workload`` (feed_rate_permille 1000), port timing at sign-off
   * - DR-05
     - The divided clocks exist only inside the block, and the core synchronizer can
       release one edge earlier or later, so the MACs and the host cannot know the
       phase of clk_half and clk_qtr.
     - serious
     - Scanned core flops give ``half_phase`` and ``qtr_phase`` at the boundary.
     - ``tests/reset_sim`` (four-state, after each core reset), and every bench run finds
       the divided edges from these outputs
   * - DR-06
     - ``rst_qtr_n`` cleared the export register and the core-side holding register while
       ``export_ready`` was low. Both records had advanced E, so two sequences went
       missing without a count.
     - serious
     - ``rst_qtr_n`` clears only the export register and its handshake. The core side
       keeps the record until a completed handshake and offers it again.
     - ``export`` case 2 (``rst_qtr_n`` while a record is offered and not taken),
       ``+test=reset_qtr``
   * - DR-07
     - The outline was to be sized from the synthesized area, before the swap to scan
       flops. On 23,000 flops that adds 3.3 points, so placement would start near 55.5%
       on an outline that cannot move after freeze.
     - serious
     - Utilization and the outline are computed with the flops already swapped.
     - ``make ci-flow`` (``scripts/check_floorplan.tcl`` reports utilization of the
       placed, scan-swapped design against 52%)
   * - DR-08
     - The plan allowed 5,000 buffers, but the kit predicts 7,070 to 16,170 (hold at
       1,554 macro inputs, scan shift hold, ports, clock tree), so at depth 4 placed
       instances would be 56,000 to 65,000.
     - serious
     - The buffer allowance is budgeted by line, MERGE_DEPTH is chosen from the
       synthesized count plus the allowance, and macro input hold is met first by clock
       arrival.
     - first synthesis count and placed_cells of the first full pass in ``runs/``
   * - DR-09
     - The lookup started from beat 0. With idle cycles between beats, beat 1 could fail
       the framing check after E had advanced, so B's good copy dropped as a duplicate
       and the record was neither exported nor counted.
     - minor
     - A record goes to the hash only after beat 1 has passed the framing check.
     - ``config`` case 5 (bad ``last`` on A, good copy on B)
   * - DR-10
     - The plan gave the divided clocks' first edges after release as 2k and 4k, which a
       counter held at zero behind a three-stage synchronizer does not produce.
     - minor
     - The specification gives the exact edges (clk_half at 4, clk_qtr at 5).
     - ``tests/reset_sim``
   * - DR-11
     - Port flops were to have no logic after them, yet ready and valid are gated by the
       reset state, so a check written from the first rule would flag three ports.
     - minor
     - The reset gates on ``feed_a_ready``, ``feed_b_ready`` and ``export_valid``, and
       ``export_ready`` into the load enable, are named as the only exceptions.
     - ``make ci-flow`` (the port check allows exactly these four)
   * - DR-12
     - E = 100 with 101 parked and 102 to 140 lost on both feeds. 141 arrives beyond the
       window, and one gap closure leaves it still beyond, with no legal action.
     - minor
     - The record waits in the arbiter while its flow's gaps close and its parked
       records leave. E then jumps to it and the skipped sequences count as lost.
     - ``window`` cases 7 and 8, window rule model
   * - DR-13
     - The read data pins lie in the lower 18 um of each bank macro. In the south row at
       R0 or MY they face the closed end of the channel, adding 24 to 42 um of wire to
       the decide cycle.
     - minor
     - The south row is mirrored top to bottom (MX or R180) as well.
     - ``make ci-flow`` (macro orientation), placed timing of the decide cycle in
       ``runs/``
   * - R2-1
     - Flow X has E = 100 with 101 to 103 parked and the ring full. 100 arrives on feed
       B, finds no slot, is counted lost, and E moves back.
     - serious
     - A waiting record closes gaps and releases parked records only below its own
       sequence, then is released directly and E passes it. A record at E is always
       released directly. E never moves backwards.
     - ``window`` case 4 (ring filled by another flow of the bank), window rule model
   * - R2-2
     - One holding register cannot keep the offered record for a possible repeat and
       also supply the next record, so the export either idles or loses the record on
       ``rst_qtr_n``.
     - serious
     - A second core-side register retains the offered record until its handshake
       completes. After ``rst_qtr_n`` the retained record is offered first.
     - ``+test=workload`` (rate), ``export`` case 3 (one record per clk_qtr cycle across
       ``rst_qtr_n``), ``+test=reset_qtr``
   * - R2-3
     - A single-domain reset asserted asynchronously into running logic reaches the two
       sides of a transfer between clocks in different cycles, and they disagree about
       whether it happened.
     - serious
     - ``rst_half_n`` and ``rst_qtr_n`` are synchronized on assertion as well as release,
       and port gating and handshakes run from that registered state. ``rst_core_n``
       keeps asynchronous assertion.
     - ``export`` case 4, ``+test=reset_half``, ``reset_qtr``, ``reset_core`` and
       ``reset_all`` (each reset alone and together at minimum length, from a random state
       and in each cycle of a transfer between clocks)
   * - R2-4
     - An entry could be taken over while its old flow still had parked records, which
       then left under the new flow or corrupted its window.
     - serious
     - Takeover only when the window is empty and none of the entry's ring slots is
       occupied.
     - ``timeout`` case 5 (takeover blocked while the old flow has parked records)
   * - R2-5
     - The 4-bit last-seen time wraps, so a long-dead flow looks recent and blocks a new
       flow on its entry for good.
     - serious
     - Code 15 of 16 means expired, ticks count modulo 15, and a background sweep marks
       idle entries expired before the time can wrap.
     - ``timeout`` cases 6 and 7 (a flow idle past the wrap gives way, and is then the
       conflict)


Points that held on recomputation: the flow-state pipeline alternating reads and writes
with the two-cycle bypass at full bank load, sequence wrap with slot tags modulo 32, the
ring port at half an access per cycle, the four setup uncertainties, scan shift with chains
inside one domain, the outline's fit for the 21 macros and the pins, about 620 ps of logic
time in the decide cycle after derates, about 670 ps on the single-period crossings after
80 ps of skew, and 41.6 mW of macro power.

Clock structure after r15
-------------------------

r15's clock report led to two changes: the divider flops became clock-only, with a phase
counter on the core tree for the enables (``rtl/merger_clock_reset.sv``), and the flow
builds the clk_core tree itself (``flow/clock_tree.tcl``), with hold repaired in a session
of each corner alone (``flow/hold_repair.tcl``). The plan of both was reviewed apart
from its writing. Each finding below gives the fix taken, or says that none
was taken.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Leaving test mode without a core reset leaves ``phase_q`` and the divider out of
       step, because ``phase_q`` runs on scan_clk in test mode while the divider keeps
       running. Every crossing then captures on the wrong edge until the next reset.
     - fault
     - ``test_mode`` also clears the core reset synchronizer, so leaving test mode is a
       core reset. ``test_mode`` may change only while scan_clk is high.
     - reset simulation (test-mode exits at every position of a clk_qtr period), and the
       phase property of ``scripts/rtl_test_mode_equiv.sh`` with test_mode free
   * - R3-2
     - With scan_clk low and clk_core high when test_mode falls, the core clock root rises
       at that moment and the synchronizer releases one edge early.
     - risk
     - The rule above. The specification gives the behavior outside it, and the counters
       still start together.
     - reset simulation, exits outside the rule
   * - R3-3
     - The core reset's clear of the divider is launched on the tree and captured about
       250 ps earlier, with 8.6 ps of setup slack in r15. A miss would leave the divider
       one edge behind for good.
     - fault
     - The synchronizer moves into the clock generator, and the divider's clear gates take
       the reset from the root of its buffer tree. The clock report requires 50 ps.
     - clock report, clock generator slack at SS and FF (run r16)
   * - R3-4
     - The divider flops were counted as tree sinks, so the skew figure stood for the clock
       generator's own offset.
     - remark
     - The clock report counts them apart and gives their input's slack instead.
     - clock report (r15 database: 69.8 ps at SS without them, 329.4 ps with)
   * - R3-5
     - The estimate for the new tree (339 ps mean, 385 ps latest at SS before routing) does
       not meet the budget with routing added, and a late divided tree would put trim on
       the core root.
     - fault
     - The divider bits sit where their trees come out in time (clk_qtr at the pin,
       clk_half at the core root), and the divided trees are built like the core tree,
       so any trim goes on a divided root (runs r16 to r18).
     - ``cts_root_trim.txt`` (runs r16 to r18), clock report after routing
   * - R3-6
     - The tree is level by construction but not balanced by measurement.
     - risk
     - None taken for balance itself. The one imbalance r16 showed came from the SRAM
       rule (R3-8) and is gone with it.
     - hold repair counts per corner and stage (runs r16 to r18), clock report skew
   * - R3-7
     - The divided roots are trimmed at SS only.
     - risk
     - None taken.
     - clock report crossing skew at FF (run r16)
   * - R3-8
     - The SRAM clock lead of 25 ps is not derived from each macro's read and write slack,
       and an early macro is left alone.
     - risk
     - Run r16 showed the rule's worse side: moving a tap up hung long wires on trunk nets
       shared with about 2,000 registers. Taps stay one cell below the registers' trunk
       level, and the tree and ECO stages only report each macro against its registers.
     - FLW-0429 lines, ``5_4_eco_sram_clocks.txt``, sign-off slack on the SRAM paths
   * - R3-9
     - Legalization may move tree buffers away from their centroids unseen.
     - risk
     - None taken.
     - clock report slew and skew (run r16)
   * - R3-10
     - The last port-wire segment counted as a leaf for the trunk rule.
     - remark
     - The divider flops no longer make a net a leaf.
     - FLW-0424 count (run r16)
   * - R3-11
     - Hold at SS was no longer repaired in the flow.
     - risk
     - A slow-corner hold session runs before the fast one, at both stages.
     - ``4_2_hold_slow`` and ``5_1_hold_slow`` logs (runs r16 to r18)
   * - R3-12
     - A fast-corner hold repair can cost setup at SS unseen.
     - fault
     - The hold sessions report worst setup slack before and after. No guard stops the
       stage.
     - hold session logs, sign-off setup (run r16)
   * - R3-13
     - The hold session estimated clock wires with the platform's clock RC, not the M5
       figure that the tree was built with.
     - fault
     - The tree stage's hold session sets the same clock wire RC.
     - ``flow/hold_repair.tcl``
   * - R3-14
     - The hold session's buffers were not joined to the supply nets.
     - remark
     - The session runs ``global_connect``.
     - sign-off grid check (run r16)
   * - R3-15
     - ``half_capture`` and ``qtr_capture`` now launch from one core-tree flop into
       thousands of registers.
     - remark
     - None taken.
     - sign-off setup (run r16)
   * - R3-16
     - Documents and the pending list carried the old figures.
     - remark
     - Updated with run r16.
     - this commit and runs/r16
   * - R3-17
     - The 71 ps clock slew of the estimate is at SS with placement parasitics only.
     - risk
     - None taken.
     - sign-off clocks check (run r16)

Clock entry and top-down trunk (CLOCK_PLAN=2)
---------------------------------------------

Release 1.1 missed the clk_core insertion limit at SS (387.8 ps against 350), so
``CLOCK_PLAN=2`` moves clk_core and scan_clk into bank 6's channel, builds the trunks from
the root down on M6 and M7 and, from r44 on, hangs the SRAM taps on branches of their own.
This change to the clocking was reviewed apart from its writing, against the
requirements, the change and its code, and the tree-stage results of r43 and r44.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The level-2 trim walks up from each SRAM clock pin to a buffer named
       ``clktree_2_*``. On the SRAM branch it passes the root and reaches the core mux,
       whose input is not ``A``, and the tree stage of r44 stopped on a NULL pin.
     - fault
     - The walk ends where the clock leaves the buffers, and a macro on the SRAM branch is
       trimmed by its own arrival instead.
     - tree stage of r44 and r45 (FLW-0563)
   * - C-2
     - One SRAM branch for both rows split its taps by x first, so bank 3's state macro on
       the north edge shared a level-1 buffer with ring data 2 and 3 on the south edge. Its
       clock came 63.6 ps after its registers' mean at SS (330.1 ps), and the write path
       from ``u_arbiter.busy_q[0]`` saw 87.8 ps of skew. Trim can only delay a macro.
     - fault
     - One SRAM branch per macro row (r45). Every macro then comes 2 to 18 ps ahead of
       its registers' mean at the tree stage.
     - FLW-0429 lines of r45's tree stage, the clock report's skew after routing
   * - C-3
     - In r43 the global router cleared overflow only after dropping the double-spacing
       rule on three level-1 trunk nets whose pins lie within 6 um, in three extra rounds
       (26 minutes against 4 for release 1.1). Every overflowing edge was on a trunk net.
     - risk
     - Trunk nets shorter than 20 um (width plus height) lose the rule before global
       routing. r44 then routed in 4 min 52 s without overflow.
     - FLW-0564 and the global-route log of r44
   * - C-4
     - With the faster core tree both divided clocks come late at their crossings (r44:
       clk_qtr 20.4 ps, clk_half 12.4 ps). A divided root can only be delayed, and the core
       root is trimmed only above 40 ps.
     - risk
     - None taken. The crossing skew stays within the 80 ps limit.
     - clock report crossing skew at SS and FF
   * - C-5
     - The Makefile kept ``CLOCK_PLAN=1``, so CI and ``make signoff`` built release 1.1's
       clocking, which misses the insertion limit.
     - remark
     - The default is ``CLOCK_PLAN=2`` from commit d32c777, with gate groups of 18.
     - README, CI
   * - C-6
     - The clk_qtr tree's level count keeps each level within 120 um of the root's reach,
       but its hops follow group centroids: 137.3 um from ``clktree_qtr_2_2`` to
       ``clktree_qtr_1_8``, with 83 to 88 ps of slew at SS.
     - remark
     - None taken.
     - sign-off slew and clocks checks
   * - C-7
     - Comments and the specification still described release 1.1's clocking, and the
       latest register of r43 is nine cells after the core mux, four of them level-2 trim.
     - remark
     - Comments fixed, and the specification describes both plans.
     - this commit
   * - C-8
     - ``TRUNK_WIDTH`` still widened M5 and M6 under ``CLOCK_PLAN=2``.
     - remark
     - It now widens the trunk layers of the plan.
     - ``flow/post_cts.tcl``

The review also worked through the column choice (the macro slots of ``flow/layout.tcl``
match the placed macros to within 0.02 um), the pin check and its fault case, the crossing
and core skew of r43 at SS and FF, the divider clear (252.8 ps of setup slack at SS), the
reset and test slews at the muxes, the cell density in bank 6's channel (42% against 40% in
release 1.1) and the tree stage's hold buffers, and found them sound.

Gate groups of 18 and the ECO's clock swap
------------------------------------------

r43 missed sign-off's clock-pin slew at TT on a leaf of 23 registers, and r46's first
build kept one setup miss of -0.17 ps after the ECO on an SRAM read path. Commit d32c777
limits the gate copies of ``CLOCK_PLAN=2`` to 18 registers (``GATE_GROUP``) and makes that
plan the default, and the ECO's setup session may delay a capture leaf by taking its clock
driver one threshold slower. Both changes were reviewed apart from their writing,
against the requirements, the specification, both commits and the C-1 to C-8 rows.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C-9
     - The first form kept a clock swap only while the design's worst setup stayed at or
       above the lower of the margin and the endpoint's new slack. Any untouched endpoint
       below that figure refused it, so two short endpoints under different leaves blocked
       each other.
     - fault
     - A swap is judged on the endpoints other than the short one, whose worst setup must
       stay at or above the lower of the margin and its value before the swap.
     - ``capture clock driver`` lines of 5_6_eco_setup_func.log (r46)
   * - C-10
     - At a clock-gate enable the capture cell is the gate copy itself, so the driver found
       from its CLK pin is a level-1 trunk buffer, and the swap would delay up to eight taps.
     - fault
     - Endpoints at a clock-gate enable are skipped, and a driver is taken only when every
       load is a register clock pin.
     - ``capture clock driver`` lines of 5_6_eco_setup_func.log (r46)
   * - C-11
     - One threshold step on an ICGx4 copy adds about 9 to 15 ps at SS and 3.5 to 5.5 ps at
       FF, in both modes, and the first form read none of the clock report's figures. In
       r43 the skew at SS was 77.8 ps against 80.
     - risk
     - The leaf may not become the latest register, and no timed pair through it may exceed
       70 ps of skew at SS (a pair already over may not grow). FF and shift are not read in
       the session.
     - the clock report at SS and FF in func and shift on r46's final database
   * - C-12
     - The swap costs hold on every path into the leaf about what it gains in setup, and no
       ECO session repairs hold at SS, where r39's worst was 14.7 ps into an SI pin.
     - risk
     - Hold at SS on the leaf's D pins in func must stay above 5 ps, or above its value
       before the swap. The SI pins in shift are not read in the session.
     - sign-off's hold at SS and FF in func and shift (r46)
   * - C-13
     - Gate groups of 18 were built once before, in r29, with span-bounded trunk groups that
       split neighbouring merge registers over branches about 100 ps apart (setup -114 ps at
       global routing).
     - risk
     - The specification cites r29. r46's tree stage and global route are compared with r43
       and r45 in its record.
     - runs/r46-release.rst
   * - C-14
     - Ungated registers still go in groups of 24 under a BUFx12f tap, while the
       specification said that they are grouped as the gate copies are.
     - remark
     - The specification gives 24 for the taps.
     - sign-off's clocks check at TT (r46)
   * - C-15
     - The clock loop takes its endpoint list once, after the data-path loop, so an endpoint
       that a taken swap pushes below the margin gets no further pass.
     - remark
     - None taken. The session's ``after`` line and sign-off show what is left.
     - sign-off's setup at SS (r46)
   * - C-16
     - The session reads the SDC once. A delayed clk_half or clk_qtr leaf moves the mean
       arrival that the port delays are taken from by about 0.35 ps.
     - remark
     - None taken. The check session at SS reads the SDC on the swapped design.
     - check session at SS, sign-off's port setup (r46)
   * - C-17
     - The slew guard was read from the environment only, so it was no Makefile setting and
       not part of the ECO stage's stamp.
     - remark
     - The guards are constants of flow/eco_timing.tcl, whose content the stamp holds.
     - ``flow/eco_timing.tcl``
   * - C-18
     - The specification said that every clock cell is SLVT and did not mention the ECO's
       clock swap. The script header, the Makefile's ECO comment and the comment on the
       frozen set described faster swaps only, and C-5 still gave ``CLOCK_PLAN=1``.
     - remark
     - The specification states the swap and its limits, the comments and C-5 follow the
       code, and the frozen test that could never hold in the setup session is gone.
     - this commit
   * - C-19
     - The endpoint behind the swap is an SRAM read path into a bank's result register.
       The SRAM trim leads each macro on the mean of all its registers, while the capture
       registers of its read paths come earlier.
     - remark
     - None taken. The trim could take its lead from the capture registers of the read
       paths.
     - ``FLW-0429`` lines of the tree stage, sign-off's setup at SS

The review also worked through the following and found them sound: GATE_GROUP's plumbing
(set by plan, exported, in the tree stage's stamp, range-checked by ``FLW-0565``),
``CLOCK_PLAN=1`` building release 1.1's tree unchanged, the register counts, scan chains and
equivalence check (every copy keeps SE on scan_en), the SLVT share, the twins' footprints,
the swap file that later sessions and flow/eco_apply.tcl apply, the units of slew and slack,
and that neither change adds a timing exception.

In r46's ECO the session took one clock swap (``g_bank[7].u_bank.u_window_gate.u_cell_copy5``
to LVT, a leaf of four registers: -0.17 to +4.77 ps, hold at its D pins 77.05 to 70.62 ps at
SS, no other endpoint below +0.52 ps), and r46's sign-off and clock report then passed in
every mode and corner.

Window rules, run hold and feed reset
-------------------------------------

Release 1.3 mends four faults that lost delivered records or exported a ring slot that was
never written: a feed reset at the edge that grants a waiting record, a lookup granted
between the release steps of a run, a retry under rule 7 that never parked, and a late
record below a new flow's first one taken for a duplicate. The mends change rules 1, 3 and
7, add the span to the state word and hold a bank's feed requests during a run. They were
reviewed against the requirements and the specification apart from their writing, and the
fixes below went into the specification before the layout. The faults
themselves are covered by ``export`` case 7 (the feed reset), ``window`` cases 21 and 22 (the
lookup between release steps), 23 (the retry) and 24 (the late record), each of which fails
on the RTL before the mends.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - W-1
     - With 31 slots of the bank held by other flows and 101 parked in the last one, 103
       waits for the full ring. Its first retry closes the gap at 100 and starts the run of
       101. The hold ended when the step was granted, so the second retry was decided
       before 101's slot was freed, found the ring full and jumped: 102 was counted lost
       although feed B delivered it.
     - serious
     - The hold lasts until every slot that the run released has been freed by its ring
       read.
     - ``window`` case 25
   * - W-2
     - While a run of flow Y holds the feeds, the gap of flow X in the same bank times out.
       In the cycle between two of Y's steps the closure was granted, ahead of X's filler
       that the hold kept waiting, and the filler became a duplicate.
     - minor
     - A timeout closure is not granted while the bank holds a feed request back.
     - reasoning; ``timeout.hex`` keeps the closure bound
   * - W-3
     - The counter table still gave DUPLICATES for every rule 3 drop and LOST for rules 7
       and 9 only, and rule 3 did not state the loss increment.
     - minor
     - Both rows and rule 3 name the below-start case and loss += u - span.
     - ``window.hex`` counters
   * - W-4
     - The specification did not say that the record registers stop requesting while the
       feed reset is low, nor which records complete.
     - minor
     - The last grant is made at edge R. A record whose beat 1 transfers at R - 2 or later
       is discarded, one at R - 4 completes when it waits at most one cycle.
     - directed case of the feed reset
   * - W-5
     - A register request that the feed reset clears gets no reply, while both documents
       promised exactly one reply to every request.
     - minor
     - Both documents state the exception.
     - ``+test=reset_half``
   * - W-6
     - The protocol models still said that a retry never parks and had neither the span
       nor the hold.
     - minor
     - Both models follow the rules and fail with each old rule put back.
     - ``make model``
   * - W-7
     - The span stops at 63, so a lagging feed that trails a new flow by more than 63
       records still has its first records taken for duplicates. The state word has no
       bit left.
     - minor
     - None taken. The limit is stated under The design and the state word.
     - none
   * - W-8
     - A bank conflict whose granted lookup starts a run costs the other feed the whole run,
       not two cycles.
     - minor
     - The conflict cost and the interface row say so. The loss-free workload never parks,
       so its feed rate is unchanged.
     - ``+test=workload``

The review also worked through the bank load, the feed rate at full load, the latency, the
merge's deadlock argument, the closure-time bound, the sweep and takeover arguments with the
span, the three examples under Window rules and the interface's example of records waiting
on both feeds, and found them sound. It noted that no lookup can now find bit 0 of the
window set, and the specification says so.

A second review, also apart from the change's writing, checked the fixes of W-1
to W-8 against the documents as committed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - W-9
     - The interface still ended the hold at the run's last step grant, which gives W-1's
       failing outcome.
     - minor
     - The interface row states the whole hold and that a retry that waited for a full
       ring is decided only after the run's slots are free.
     - as W-1
   * - W-10
     - A gap filler that waits for a direct staging credit, or for the order-number guard,
       is still passed by the timeout closure.
     - minor
     - None taken in the design. The interface row states which fillers go first, and the
       outcome of a rule 7 retry against the closure of the same gap.
     - none
   * - W-11
     - The closure hold was worded three ways, and two of them let a closure pass a filler
       held in the result cycle of an E move that starts no run.
     - minor
     - One wording everywhere: no closure while the bank holds a feed request back.
     - reasoning
   * - W-12
     - The interface's feed reset row did not give the boundary, and neither document said
       what happens to a register request in the cycle after R or to a lookup granted at R
       whose result is a wait.
     - minor
     - Both documents state the boundary, that such a lookup's record is discarded and
       that the last register request is answered in the cycle that ends at R.
     - ``export`` case 7 (beat 1 at R - 2 and R - 4)
   * - W-13
     - W-1 and W-2 had no directed case, and ``bank_pipeline.m`` leaves out the retry park,
       the hold's last part and the closure hold, which a ring of one slot would reach.
     - minor
     - A directed case for W-1 in ``window.hex``. The model's table says what it leaves
       out. W-2 has no directed case.
     - ``window`` case 25
   * - W-14
     - The closure-time text assumed that a lookup adds two cycles, the pointer left a slot
       only at its closure, and the span was missing from the result cycle's updates.
     - note
     - The specification states each.
     - none

It also found that a feed held behind a run waits as long as the release path waits for
export slots, which is bounded only when both feeds take their timestamps from one time
base. The specification states this.

