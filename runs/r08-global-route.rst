r08: first global route (stopped)
=================================

``do-5_1_grt`` on the r07 tree database t4 (r03 placement, 120,732 instances), 6 threads,
with the routing settings that the floorplan stage had stored (the platform's: signals M2
to M7, clock M4 to M7, 25% adjustment). Pin access took 9.7 minutes, then the router
could not remove its overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/30 ... 30/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_qtr_root
    [INFO GRT-0102] Start extra iteration 1/30 ... 10/30    (second round, stopped)

After 25 iterations the congestion report still listed 6,448 gcells over capacity, with a
total overflow of 36,453 tracks, almost all horizontal (6,289 of 6,448). The run was stopped
after 45 minutes in the second round of iterations, since the overflow was not falling
(the reports at iterations 5, 10, 15, 20 and 25 were all 2.4 to 2.7 MB).

Where
-----

``runs/img/grt_congestion.png`` (scripts/congestion_image.py, report at iteration 25;
macros brown, overflowing gcells red by their overflow). The overflow per 20 um square::

    x 240-260, y 120-140:  8680      x 240-260, y  60- 80: 3154
    x 240-260, y 100-120:  5734      x 240-260, y 0-60:    4908
    x 260-280, y 120-140:  4277      x 260-280, y 0-120:   7606

It is one column about 20 um wide, x 247 to 265 um, from the south edge to the notch's
inner corner, between the ring descriptor macro and the first ring data pair, and a ring
of markers inside the notch itself. Two thirds of the nets named in the markers are the ring
macros' data (``u_release.g_ring_data[K].u_data_ram.rdata`` and ``wdata``) and the merge
around them. This is the record path that the specification names as the main risk: 512
bits from the ring macros through the merge, turning the notch's corner. The macros block
M1 to M4, so each of the ring macros' 1,200 or so signal pins leaves sideways into the few logic
columns between the macros on the horizontal layers, and all of it then climbs that one
column to the merge and the export pins.

The markers inside the notch are a second fault: the router's grid covers the bounding box
of the die, and it used the notch (outside the L) as free space around the export pins.

Fixes for the next run
----------------------

* flow/fastroute.tcl blocks the notch on M1 to M7. ORFS sources this file at the
  floorplan, not at global routing, so it is now a floorplan input (config.mk, Makefile).
  Checked on the t4 database (36 obstructions, the notch's exact box); not yet routed.
* The ring under the notch needs wider logic columns at its pin faces. The 10 um channels
  of flow/macros.tcl between the mirrored pairs and the single column beside the
  descriptor carry two macros' pins each; the RTL fix that registers the ring's address
  and write data beside the macros adds flops to the same columns. Spreading the pairs
  apart (channels of 25 to 30 um, taken from the space between the south bank row and the
  ring) is the next floorplan change; it was not made here, since it reruns the floorplan
  and placement (about 30 minutes) and the RTL under it is being replaced.
* The 120,732 instances (limit 100,000) make every column fuller; 9,545 to 16,350 of them
  are hold buffers (r07).

Not done: detailed routing, fill, GDS and the hand-off views, which wait for a global route
without overflow.
