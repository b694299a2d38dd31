r10: clock gate groups
======================

The tree stage (``make cts NUM_CORES=8``) on the r09 placement, with one change in
flow/pre_cts.tcl: each clock gate's registers are split by location into groups of at most
32, and every group gets its own copy of the gate (ICGx2, SLVT), with the gate's clock,
enable and test enable. Before the change, the 302 gates of the synthesized netlist drove
up to 531 registers each, and the builder put three or four buffer levels under the big
gates and then delayed every other branch to the same depth (r07). The stage took 14
minutes.

Measured first without repair (the stage with its repair and the trunk rule left out, on
the same placement, scripts under /var/cache, not committed): the core registers' mean clock
arrival at SS went from 469 ps to 401 ps, and the worst clk_core sink from 578 to 463 ps.

Results
-------

302 gates, 285 copies (587 in all). Setup and hold after the tree with propagated clocks
and placement parasitics, worst over SS and FF, from the stage log, against r09:

=======================  ==============  ==============
Figure                   r09             r10
=======================  ==============  ==============
Setup WNS before repair  -503.7 ps       -496.5 ps
Setup WNS after repair   -91.3 ps        -23.7 ps
Setup TNS after repair   -0.45 ns        -0.08 ns
Hold endpoints < 0       6,415           2,979
Hold buffers inserted    12,348          8,065
Worst hold after repair  -49.0 ps        +5.0 ps
Cells after the stage    118,758         115,090
=======================  ==============  ==============

Hold now meets at both corners with the 5 ps margin: registers behind one gate are closer
together, and the tree is shallower, so the spread of arrivals between neighbouring
registers is smaller. Setup repair stopped with 23.7 ps left (RSZ-0062).

Tree figures from scripts/clock_report.tcl on 4_cts.odb, placement parasitics, one corner
a session:

================================  ======  ======  =======
Figure                            SS      FF      Limit
================================  ======  ======  =======
clk_core insertion (worst sink)   462.6   332.8   350
clk_half insertion                438.8   299.7   420
clk_qtr insertion                 476.3   350.7   420
clk_core skew (with the divider)  379.6   262.3   80
clk_half skew                     23.3    22.3    80
clk_qtr skew                      63.2    64.1    80
clk_half crossing skew            25.5    34.1    80
clk_qtr crossing skew             59.8    59.4    80
scan_clk skew (shift)             62.8    55.4    80
SLVT share                        13.4%           28%
================================  ======  ======  =======

Insertion delay meets at FF on clk_core and on both divided clocks, and misses at SS by 113,
19 and 56 ps. The scan clock's skew now meets (63 ps at SS, from 99).

Where the core insertion goes
-----------------------------

The launching clock path of the worst setup path at SS on the run without repair
(``u_hash.kind_a[0]``, behind the hash's clock gate), late arrivals with the SDC's derate:

=================================================  =========
Step                                               Arrival
=================================================  =========
clk_core port and the entry buffer beside the pin  29 ps
wire to the clock generator at (163, 101) um, mux  101 ps
four tree levels and one delay buffer              263 ps
two more levels to the leaf buffer                 337 ps
clock gate                                         358 ps
two levels under the gate, register clock pin      411 ps
=================================================  =========

The ungated registers' tree starts with three delay buffers behind the mux (76 ps at SS),
which the builder added to match the gated branches. The port sits on the south edge and
the generator in the middle of the die, so the first 100 ps are the port wire and the mux;
each BUFx12 level costs about 30 ps at SS. Reaching 350 ps at SS needs about four levels
fewer, or the generator beside the port with a tree that starts there. That is the next
clock tree change; it was not made in this session.

Fault found
-----------

``signoff run --only equiv`` on this database stopped in Yosys: flow/post_cts.tcl gave
the clock entry buffer and its net the same name (``u_clock_reset.clk_core_entry``), and a
Verilog netlist cannot hold both. The net is now ``u_clock_reset.clk_core_entry_net``.
With that net renamed in a copy of the database, ``signoff run --only equiv`` passes (6 of
6 items, 52 s, compared with scan_en = 0 and test_mode = 0): the gate copies are proved
equal to the synthesized netlist's gates. The stage was then run again with the fixed
script (42d31dd): the same figures to the last digit (WNS -23.68 ps, TNS -82.43 ps, hold
+5.00 ps, 8,065 hold buffers), and ``equiv`` and ``structure`` pass on that database as it
stands (67 and 48 s).

Other checks on the tree database
---------------------------------

On the same copy (``-D final=4_cts``): ``structure`` (6 of 6), ``crossings`` (4 of 4),
``placement`` (4 of 4), ``grid`` (7 of 7) and ``macros`` (15 of 15) pass. ``clocks`` cannot
run before routing (no routed net to extract) and failed for that reason; the other checks
were not run on this database.
