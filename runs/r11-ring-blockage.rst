r11: partial placement blockage over the ring area (failed)
============================================================

A trial of the change that r09 called for, in a scratch checkout of eec599d with one addition
to flow/macros.tcl (not committed): a placement blockage with a maximum density of 40% over
the ring area, from 2 um west of the descriptor macro to the east core edge and from the
south core edge to the notch's south edge (y = 116.6 um). Floorplan and placement, 8
threads, 33 minutes to the failure.

* Global placement honoured it: the placer's own routing estimate fell from 700 to 304
  (GPL-0041, the last iteration's total overflow), with 17.8% of its tiles over (17.2% in
  r09).
* The demand across the ring's west edge barely moved: scripts/cut_nets.tcl on the global
  placement (3_3_place_gp.odb, before repair buffers) counts 2,132 signal nets across
  x = 216 um, against 2,261 on r09's global placement. The merge's path entries still have
  pins on both sides of the line, now more of them east of it (1,579 east, 5,136 west).
* Detailed placement failed (DPL-0036): it could not place over 1,000 cells, merge and
  export registers among them (the report stops at 1,000), since it takes the blockage as a
  full one.

Decided: a partial blockage at this density is not the fix; the merge's registers sit east of
the ring's west edge because they connect to the ring and the export registers there, not
only because there is space. The next trial is the ring's place itself (the merge, the ring
and the export on one side of the macros), judged at global routing.
