r01: flow bring-up before the RTL
=================================

The flow was brought up before the RTL landed, on a placeholder netlist with the block's
exact ports, the 21 macros under their final instance names and about 24,000 cells. It ran
synthesis to detailed placement (``make place``, 8 threads). Each fault below changed the
flow; the figures are from that netlist and say nothing about the design's timing.

Power grid
----------

The first grid used the platform's macro grid (``-default``, M4 to M5 connect only)::

    [WARNING PDN-0178] Remaining channel (178.5240, 1.0710) - (180.4680, 44.5590) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Rows survived in the 4 um gap between two back-to-back ring macros. The gap is now 2 um, so
the 1 um row halo leaves no row there. With the channel gone, the macro grid still had no
shapes, and every M4 supply bar of the SRAMs was reported as an unconnected shape::

    [WARNING PDN-0232] The grid "sram - g_bank\[0\].u_bank.u_window_ram.u_macro" (Instance) does not contain any shapes or vias.
    [WARNING PSM-0038] Unconnected shape on net VDD at (1.168um, 1.128um) - (9.432um, 1.224um), layer: M4.

The core straps stop at a macro that has its own grid unless that grid is declared with
``-grid_over_boundary``. With it, the core's M5 straps cross the macros and drop vias onto
the M4 bars, and the grid checks clean apart from unplaced cells.

The step then ran for 30 minutes at 24 GB and was stopped: ORFS's pdn.tcl calls ``pdngen``
after sourcing PDN_TCL, and flow/pdn.tcl called it as well. Without the second call the
grid, M1 to M9, takes 17 s.

Pins
----

Pins were placed with ``place_pin -placed_status``. After placement the check found them
scattered over the L::

    FAIL: pin clk_core on side notch_south, expected south
    FAIL: pin feed_a_data[0] on side notch_south, expected west

ORFS erases FOOTPRINT_TCL at the place stage, so io_placement ran ``place_pins`` and moved
every PLACED pin. The pins are now FIXED, and the same step reports ``Number of I/O 0``.

Timing-driven global placement
------------------------------

With the pins fixed, global placement aborted in the timer, three times out of three::

    stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
     6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    Command terminated by signal 6

Removing the reset input delays from the SDC did not change it. GPL_TIMING_DRIVEN is now 0;
timing is repaired after placement and after the tree. Global placement then took 2 min 23 s.

Supplies and constraints
------------------------

The CI gate (scripts/check_flow.tcl) found 6,272 supply pins open on cells added after the
grid (scan flops are connected by the grid step, repair buffers are not)::

    FAIL: unconnected supply pin place4692/VDD

flow/global_connect.tcl now runs after detailed placement, after global routing and in the
post-CTS hook. ``signoff run --early`` then failed only the derates::

    fail derate/func: the design -early -cell_check: the derate helps, by 5%

An early derate below 1 on timing checks shrinks the hold requirement. The SDCs keep a late
check derate (5%, 10% on the SRAMs) and none early. ``check_setup`` also listed the two
synchronizer inputs of rst_half_n and rst_qtr_n as unconstrained endpoints, because
``set_max_delay`` alone does not give the port an arrival. The resets now have an input
delay of 470 ps on clk_core, which OpenSTA counts inside the 940 ps bound.

After these changes
-------------------

=======================================  ==========  =========
Item                                     Before      After
=======================================  ==========  =========
Grid step                                killed      17 s
Pins on their side                       0 of 1,073  1,073
Global placement                         abort       2 min 23 s
Open supply pins after placement         6,272       0
``signoff --early`` (sdc)                21 of 23    23 of 23 (r03)
scripts/check_floorplan.tcl              fail        pass
=======================================  ==========  =========

Not checked here: the M6-M7 and M8-M9 cut pitches against the DRC deck, and any timing.
