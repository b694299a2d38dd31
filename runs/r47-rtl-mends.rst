r47: release 1.3's RTL on the frozen outline, timing open in the decide cycle
==============================================================================

Inputs: clean clones of the commits below under /var/cache, each run as ``make final
FLOW_DIR=build/flow_r47`` with the Makefile's defaults (``CLOCK_PLAN=2``, gate groups of
18, the ECO as in r46) on the frozen outline. The builds up to 824ba96 used
``NUM_CORES=14``, the last ``NUM_CORES=12``.

Why
---

Release 1.3 mends four faults of the record registers, the bank arbiter and the window
rules (commit a697555 and the design review's W-1 to W-14): a feed reset at the edge that
grants a waiting record exported a ring slot that was never written, a lookup granted
between the release steps of a run saw a stale E, a retry under rule 7 never parked, and a
late record below a new flow's first record was taken for a duplicate. The mends add the
span to the state word, a hold of the bank's feed requests during a run and a park test for
retries. The block must be laid out again with them, on the frozen outline.

Builds
------

The figures are the last line of the setup repair after the tree. Each build was stopped
once its tree stage showed a decide-cycle miss that the stage's
repair could not mend, and the cause was read from the paths before the next one.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Commit
     - Change
     - Result
     - Read from
   * - a697555
     - the four mends
     - synthesized 100,221 instances; stopped in placement
     - the first review's W-1 and W-2 changed the RTL
   * - f27def5
     - longer run hold and closure hold (W-1, W-2), span update on six bits
     - setup repair after the tree stuck at -133.8 ps on ``u_config.lost_pair_q``
     - the below-start test sat in front of the LOST increment and its wire to the counter
       adders
   * - 9a68e6b
     - counter events of a record below E one cycle later, from registers
     - repair after the tree stuck at -124.5 ps on ``g_bank[0].u_bank.res_flag_q``
     - a decide-cycle path from the state macro through the gap test
   * - 824ba96
     - a retry's close and jump written out for the cases in which it cannot park
     - tree stage ended at -95.4 ps, 558 endpoints short, all in the decide cycle (r46:
       -1.75 ps); stopped in global routing
     - synthesis already gave -65.0 ps (ideal clocks), against +49.7 ps for r46's RTL
   * - d8a236f
     - update code and result kind as plain ORs, stale test as a table
     - synthesis -76.8 ps; stopped after synthesis
     - the table alone gave -19.0 ps in a scratch synthesis
   * - 748fa6e
     - the stale table alone
     - synthesis -19.0 ps (ideal clocks); the repair after the tree held -117.4 ps on
       ``g_bank[5].u_bank.res_update_q[4]`` for 2,000 moves, then mended the decide cycle
       and ended at -54.4 ps with 13 endpoints short, the worst on the grant path into
       ``u_hash.state_b_q[3]`` (the SS session then read -57.6 ps setup and -21.3 ps hold
       before hold repair, against r46's -1.75 and -22.2); global routing's setup repair
       stood at -43.0 ps after 850 moves, worst on the same path, when the session ended
     - placement with ideal clocks gave -269.9 ps on the path from ``window_macro_q``
       through the window word's zero test, with three wire repeaters on one net

The synthesized decide cycle was read with OpenSTA on each ``1_2_yosys.v`` at SS with
ideal clocks and no wires, as the worst slack into the bank's decide-cycle registers. The
same function gave very different figures:

.. list-table:: Decide cycle after synthesis (worst slack, ps)
   :header-rows: 1
   :widths: 50 25 25

   * - RTL
     - Worst
     - res_changed_q
   * - dcee446 (r46's RTL)
     - +49.7
     - +176.3
   * - 824ba96
     - -65.0
     - +82.5
   * - d8a236f (update code and result kind as plain ORs)
     - -76.8
     - +189.2
   * - 748fa6e (stale table)
     - -19.0
     - +226.8

``res_changed_q`` depends on logic that none of the mends touched (the tag, seen and valid
fields) and still moved by 94 ps between dcee446 and 824ba96. Three more forms were
synthesized as scratch copies and not committed: the retry park taken out again (-21 ps),
r46's arbiter and record registers with the new bank (-27 ps), and the 32-bit distance
taken in the result cycle (-54 ps, and -74 ps together with the stale table). The forms of
d8a236f and 748fa6e are proven equal to 824ba96 by yosys ``equiv_simple`` and
``equiv_induct`` on ``merger_flow_bank`` (3,063 of 3,063 cells; the same proof leaves a
cell unproven when ``next_update[1]`` loses its park term). ABC maps the whole flattened
design at once, sees the macro outputs as arriving at time zero, and so treats the decide
cycle (240 ps of macro clock-to-output before any logic) as no more critical than any
other, which is why its mapping of that cycle follows changes elsewhere.
``ABC_CLOCK_PERIOD_IN_PS`` of 650 and 720 gave the same cell count and decide-cycle slack as
the default of 941.

What is open
------------

Release 1.3 has no layout that meets timing. r46 closed the decide cycle with 50 ps of
synthesis slack and ended its tree stage at -1.75 ps. No form of the new RTL came within
65 ps of that after synthesis, and the best tree stage, 748fa6e's, ended at -54.4 ps. That
build went on into global routing (1.50 m of wire and no overflow at its first route) and was
stopped with the session during its setup repair, at -43.0 ps; r46 ended that repair at
-6.81 ps. The candidates for
the next build are a decide cycle that does not depend on the mapping (the window word's
zero test and trailing-zero count taken from the write-back path a cycle early where the
bypass allows it, or the bank kept as its own module in synthesis so that its mapping no
longer follows the rest of the design), then a tree stage judged against r46's -1.75 ps
before the run goes on to routing.

Not run: detailed routing and everything after it for any form of the new RTL, the
sign-off command on a layout of it, ``make acceptance`` and ``make views``. Release 1.2
(commit a491dae, run r46) stays the last signed-off layout, of the RTL before the mends.
