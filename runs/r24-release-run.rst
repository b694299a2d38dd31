r24: the first clean-clone run of the whole flow, with test_mode buffered before global routing
================================================================================================

Inputs: a clean clone of commit 00b2ac2 under /var/cache, with an empty HOME, run as
``make final FLOW_DIR=build/flow_r24 NUM_CORES=14``. It was meant as the release run, with
``make signoff`` to follow once the pending list had been set to its results. It stopped in
the ECO stage, and its results were worse than r25's, so no release was made from it.

An earlier start of the same run at 8668a9d (before flow/eco_timing.tcl) was stopped by hand
in global routing, to start again with the ECO sessions in the flow.

What it showed
--------------

* Reproducible from a clean clone: 1_synth.odb, 2_floorplan.odb, 3_place.odb and 4_cts.odb
  have the same SHA-1 as r20's (build/flow_r20), which was built stage by stage in the
  working checkout over several sessions. Synthesis took 2.5 minutes, placement 6.5, the
  tree 8.3 with its hold sessions, global routing 46.4 and detailed routing 56.6 (14
  threads, 24.0 GB at its peak; other runs shared the machine, and r20's route had taken
  32 minutes alone).
* test_mode's buffer (flow/pre_global_route.tcl at 00b2ac2) took the six test_mode pins
  under 320 ps, but one new pin went over: ``u_clock_reset.u_qtr_mux.u_cell/A2`` at 332.2 ps
  at SS after the ECO's SLVT swap of its driver. That pin is driven by the clk_qtr mux's
  select inverter, which the placer had put by the test_mode port, 140 um from the mux
  cell; the buffer split test_mode's net by the pins' places and left the inverter on the
  port's side.
* The global-route stage's repair, working on a design with one more cell, buffered the
  scan_clk port wire differently (``input552`` became a BUFx2 where r20 had a BUFx3, and the
  repeaters after it changed). The register that ``at_mean_arrival`` takes as the reference of the
  shift-mode port delays moved from ``u_merge.g_path[1].g_entry[1].data_q[126]`` at 186.6 ps
  (r20, FF) to ``u_ingress_a.entry_q[1][305]`` at 200.0 ps, and the export registers' clock
  came 7 ps earlier (121.1 against 128.6 ps). Output hold in shift at FF read -25.6 ps, with
  471 endpoints below 0 before the hold session, against r20's -4.86 ps and 58.
* Setup after detailed routing read -86.1 ps at SS (r20: -74.8). flow/eco.tcl's 198 swaps
  took it to -10.9 ps; the setup session of flow/eco_timing.tcl to -7.73 ps on three merge
  endpoints (``u_merge.head_ok_q[1]``, ``u_merge.beats_q[1]`` and ``[7]``), each with its
  capture register already swapped to SLVT. Hold in func at FF went from -12.2 to -5.13 ps;
  five scan-input SI endpoints were left with no swap inside the setup guard (their path is
  the port's BUFx2 at RVT and the capture register).
* The hold session in shift stopped after 914 swaps had been logged: an export port that no swap could
  mend was recorded with a property that OpenSTA's port objects do not have (fixed in
  4c4ce89). Its last figures: the export registers to RVT took the worst outputs from
  -25.6 to about -15 ps; each further swap of an output buffer gave 4 to 5 ps.

Decided
-------

* No release from r24: every item that r25 closed (slack in both modes at every corner) was
  open again, and electrical was open with one pin in place of six.
* test_mode's buffer before global routing is taken out again (4c4ce89), so that the
  committed flow is r20's through routing, which r25 finishes; flow/eco_cells.tcl keeps the
  buffer for an ECO with new cells (``ECO_EDIT=3``), whose route does not finish (r26).
  A buffer that fixes the net needs the select inverters moved to their mux cells first.
* A release run needs the whole flow alone on the machine: about 2.5 h to GDS, then the
  sign-off, the acceptance scripts and the views side by side (``make signoff`` now runs
  them so, 72705c5).
