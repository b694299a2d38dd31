r03: first placement and setup triage
=====================================

``make place`` at 8 threads on the RTL with MERGE_DEPTH = 3 (the RTL default from this run
on): synthesis 4 min, floorplan and grid 1.5 min, placement 10 min (global placement 6 min).
Slack is read at the slow corner with ideal clocks and placement parasitics, before any
timing repair (the flow repairs after the tree), by scripts/timing_triage.tcl. An earlier
run on the depth-4 RTL (103,647 cells, r02) placed the same way and gave WNS -395.9 ps,
TNS -440 ns over 3,056 endpoints, with the same units on top.

Size and outline
----------------

::

    floorplan: die 339.12 x 213.84 um, notch 135.648 x 97.2 um
    utilization at floorplan: 51.41% over the L
    utilization placed: 52.42% over the L
    placed instances without taps: 102083, standard-cell area 15451 um2
    scan chains stitched: 16 chains, lengths 1331 1330 ... 520 515

Synthesis gave 98,830 cells (19,664 flops, 302 clock gates). The placed count is already
above the limits file's ceiling of 100,000 before the tree and hold buffers.

Worst paths by unit
-------------------

::

    WNS -572.2 ps, TNS -659245 ps, 2833 failing endpoints

    start unit -> end unit                       endpoints   worst ps     total ps
    g_bank[4].u_bank -> u_release                      635     -572.2      -223046
    g_bank[4].u_bank -> g_bank[3].u_bank                65     -561.9       -30876
    g_bank[4].u_bank -> g_bank[0..7].u_bank        65 each   -496 to -550
    u_merge -> u_merge                                  16     -408.6        -4786
    u_hash -> g_bank[0].u_bank                          88     -356.1       -13890
    u_hash -> g_bank[4].u_bank                          68     -345.5        -9707
    u_arbiter -> g_bank[4].u_bank                       75     -344.9       -13091
    g_bank[4].u_bank -> u_hash                          12     -330.8        -1650
    u_arbiter -> g_bank[3].u_bank                      167     -318.0       -24512
    u_hash -> u_merge                                   96     -240.8       -11804

The groups, in the order they cost:

1. merger_flow_bank to merger_release (635 endpoints, -572 ps). From the decide result
   ``g_bank[4].u_bank.result_kind[3]`` through the release slot choice straight to
   ``u_release.g_ring_data[3].u_data_ram.u_macro/addr_in[3]``: 10 logic levels (720 ps at
   the slow corner) and then 250 um from the south-west bank row to the ring under the notch,
   eight repeaters (310 ps). The ring address, write enable and write data need a register
   next to the ring macros, as the plan intends ("registered once at the ring's channel").
2. merger_flow_bank to every bank's ``slot_leaving_q`` (65 endpoints a bank, -496 to -562 ps):
   the same decide result fans out to the release selection of all eight banks. It should be
   registered once before it is broadcast.
3. merger_merge inside itself (-409 ps): ``u_merge.read_q`` to ``u_merge.beats_q``.
4. merger_hash and merger_arbiter to the banks (-260 to -356 ps): ``u_hash.record_a`` to a
   bank's ``res_parked_q``, 26 cells on the path. The lookup path from the hash registers to
   the decide registers of the bank runs across the die in one cycle.

These figures are before sizing, buffering for timing and the tree, and rest on the SRAMs'
typical-only views, so they are estimates. Repair will recover part of them; the first two
groups will not close without a register stage.

Checks on this database
-----------------------

* scripts/check_floorplan.tcl: pass (outline, notch, pins, macros, 16 chains, 19,662 scan
  flops all on a chain, routing layers).
* scripts/check_flow.tcl with constraints/func.sdc: pass (no SDC query empty, no
  unconstrained endpoint, 21 macros legal, no open supply pin, both grids connected).
* ``signoff run signoff/merger.toml --early``: SIGNOFF PARTIAL, lock, placement (taps),
  exceptions, constrained and sdc all pass in both modes::

      PASS  sdc          23 of 23 items passed, 184 s
      figures: timed_endpoints=83446 exceptions=7 excepted_endpoints=16 max_delays_ns=0.94

* The same gate on the shift file finds 23,682 unconstrained endpoints (every SI behind a
  clock gate and the scan outputs): OpenSTA passes no clock edge through an ICG whose SE is
  held at 1. signoff's own timer does, so CI checks the flow's file (func) with the gate and
  both files with ``signoff --early``.

Not run here: the tree, routing, hold, and anything at the fast corner.
