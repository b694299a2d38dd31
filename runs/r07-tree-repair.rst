r07: clock tree with repair, SRAM clocking
==========================================

``do-4_1_cts`` on the r03 placement with the fixes of r06, 6 threads, run through the
stage's own hooks (flow/pre_cts.tcl, flow/post_cts.tcl). The placement is the depth-3 RTL,
whose worst paths miss by 570 ps before any repair (r03), so setup repair was held to the
worst 10% of violating endpoints (``TNS_END_PERCENT=10`` on the command line) and hold was
repaired in full at SS and FF with a 5 ps margin. Tree figures are from
scripts/clock_report.tcl on ``4_cts.odb`` with placement parasitics, one corner a session.

Runs
----

The four runs differ only in how the SRAM clock pins join the tree after it is built.

====  =====================================  ============  =========  ==========  ==========
Run   SRAM clock                             SRAM vs mean  Hold bufs  Worst hold  Setup WNS
====  =====================================  ============  =========  ==========  ==========
t4    nearest ungated leaf net, direct       up to +180    9,545      -156.2      -158.8
t6    nearest tree net, any level, direct    -90 to +150   16,350     -103.3      -161.7
t7    t6, then up one level while late       -92 to +146   11,812     -103.2      -176.5
t8    own BUFx12 fed from a clock-gate net   -54 to +9     12,149     -45.7       -160.6
====  =====================================  ============  =========  ==========  ==========

"SRAM vs mean" is each macro's clock arrival less the mean over the core registers (ps,
SS). The macros' clock pins face the 10 um channels, where there are no registers, and in
the bank rows the registers nearby are all behind clock gates, so the nearest ungated leaf
was up to 300 um away. A macro clocked late needs hold buffers on every address, data and
enable input (50 ps of hold in the model); t6 spent 6,800 more buffers than t4 mostly on
the ring data inputs (``u_release.g_ring_data[3].u_data_ram.u_macro/wd_in[50]``, -122 ps).
t8 feeds each macro from the nearest net that drives clock gates, through a buffer of its
own beside the pin. Those nets end about 100 ps before the registers, so the macros now run
up to 54 ps ahead, which is what the plan asks of the macro inputs' hold, and t8 leaves the
smallest hold miss (-45.7 ps) with the fewest endpoints below zero before repair (6,542,
against 7,381 to 8,592). t8 is the stage as committed.

Tree figures (t8)
-----------------

================================  ======  ======  =======
Figure                            SS      FF      Limit
================================  ======  ======  =======
clk_core insertion (worst sink)   577.3   433.6   350
clk_half insertion                510.1   347.4   420
clk_qtr insertion                 610.0   458.5   420
clk_core skew (with the divider)  446.9   302.2   80
clk_half skew                     15.2    12.5    80
clk_qtr skew                      98.5    103.6   80
clk_half crossing skew            34.4    33.6    80
clk_qtr crossing skew             105.2   110.3   80
SLVT share                        13.5%           28%
================================  ======  ======  =======

The other figures are the same as in t6 (680.6 and 517.6 ps at the worst clk_core sink,
an SRAM, in t6). Over the registers the core tree ends near 500 ps. The clk_core skew pairs the divider flops
(``u_clock_reset.count_q``, clocked at the port by the contract) with the core registers;
it is the core insertion less the port's wire and is not a property of the tree. The clk_qtr
tree spreads 100 ps over the export registers on both inner edges of the notch, and that
spread is the crossing skew too, since the trim matches only the means.

Not met
-------

* Insertion delay on all three clocks (core about 480 ps from the port over the registers).
  The gated branches set it: four H-tree levels to the gate, the gate, and three or four
  levels under gates that drive 256 to 531 registers; the builder then delays every other
  branch to the same depth. A flatter tree needs the merge's and the hash's gated groups
  split into smaller gates (RTL) or a hand-built trunk.
* clk_qtr skew and crossing skew, about 100 ps against 80.
* Setup: -158.8 ps after the limited repair; the paths are those of r03 and are being fixed
  in the RTL.
* Cell count: 119,073 instances in t8 (120,732 to 123,289 in the others) after the tree and
  hold repair, against the
  limits file's 100,000 (102,083 before the tree).
