Runs
====

One row per run that decided something. Timing is setup at the slow corner (SS, 0.63 V,
100 C) with placement parasitics and ideal clocks, before repair; figures through the SRAM
macros rest on typical-only views and are estimates. Area is standard-cell area after scan
insertion; utilization counts cells, taps and macros over the L.

====  ===============================  ===========  =========  ==========  ======  ========  =====  =====================
Run   Input                            Stage        WNS (ps)   TNS (ns)    Hold    Overflow  DRC    Area
====  ===============================  ===========  =========  ==========  ======  ========  =====  =====================
r01   placeholder netlist, 24k cells   placement    n/a        n/a         n/a     n/a       n/a    flow bring-up only
r02   RTL, MERGE_DEPTH 4               synthesis    n/a        n/a         n/a     n/a       n/a    103,647 cells
r02   RTL, MERGE_DEPTH 4               placement    -395.9     -440.4      n/a     n/a       n/a    52.8% (placed)
r03   RTL, MERGE_DEPTH 3               placement    -572.2     -659.2      n/a     n/a       n/a    15,451 um2, 52.4%
r03b  RTL, long bank paths registered  placement    -575.9     -236.7      n/a     n/a       n/a    101,417 placed cells
r03c  r03b, arbiter, merge, bypass     placement    -568.9     -174.4      n/a     n/a       n/a    0.0 ps after repair
r04   r03 with planted faults          own check    n/a        n/a         n/a     n/a       n/a    check fails, exit 1
r05   r03 placement                    tree (stop)  -870.7     -1152.5     22,643  n/a       n/a    stopped in repair
====  ===============================  ===========  =========  ==========  ======  ========  =====  =====================

r05's figures are after the tree with propagated clocks and are dominated by the scan enable
(see its record); its hold figure is a count of failing endpoints. Global-route overflow and
DRC have no figure yet: no run has reached global routing or the deck.

Records:

* r01-flow-bringup.rst: grid, pin, placer and supply faults found before the RTL landed
* r02-first-synthesis.rst: first cell count and the outline it gives
* r03-placement.rst: first placement of the RTL and the worst paths by unit
* r03b-rtl-timing.rst: the long bank paths registered in the RTL (r03b, r03c)
* r04-floorplan-check-faults.rst: the own floorplan check failing on a planted bad database
* r05-first-tree.rst: the first tree, stopped; the scan enable was timed against one core period

Pictures: img/place.png (r03, placed; macros brown, cells blue, feed pins green, export pins
magenta, clock, reset and test pins yellow), drawn by ``make picture``.
