r17 to r20: the tree hook's faults fixed, the divided trees built like the core tree, the root at the pin
=========================================================================================================

Inputs: RTL bace557 and r16's placement (build/flow_r16, copied; the place stage's inputs did
not change), with the tree and global-route stages of the flow of each commit below,
``make grt FLOW_DIR=build/flow_r1N NUM_CORES=14``. r17 and r18 were stopped after their tree
stage, once its report showed the next fault; r19 and r20 ran through global routing.

=====  =======  ==========================================================================
Run    Flow     Change against the run before
=====  =======  ==========================================================================
r17    3658157  repeaters from each divider bit to its mux; SRAM taps no longer moved up
                the trunk; the core reset synchronizer left beside its pin
r18    57d5d20  the divided trees built by the flow like the core tree (da1e616), each mux
                at the root of its own tree; TritonCTS then finds nothing to build
r19    1b0824f  no repeater on a clock wire shorter than 65 um (493aa6b); the repair after
                global routing puts repeaters on wires over 80 um (1b0824f)
r20    366faf0  the core root at the pin with equal repeater chains to the top trunk level
                (04b256d); the core root trimmed only beyond 40 ps (366faf0)
=====  =======  ==========================================================================

Root trim
---------

The tree hook trims whichever side is early until the crossing registers' mean arrivals
agree. Mean arrivals at SS with placement parasitics, before trim (ps):

=====  ========  =============  ========  ============  ===============================
Run    clk_half  core at half   clk_qtr   core at qtr   Trim
=====  ========  =============  ========  ============  ===============================
r16    337.4     330.8          333.1     327.6         none (mux wires unbuffered)
r17    358.5     316.1          324.1     313.4         core root 42.4 ps, clk_qtr 31.7
r18    332.6     316.1          300.2     315.8         core root 16.5 ps, clk_qtr 32.1
r19    311.8     316.1          300.2     315.8         clk_qtr 15.6 ps
=====  ========  =============  ========  ============  ===============================

In r17 the divided trees were still TritonCTS's (six levels for clk_half's 523 registers),
and clk_half came 42 ps after its crossing registers, so every core register paid 42 ps of
trim. Built by ``flow/clock_tree.tcl`` (r18), clk_half has 37 tap buffers under five trunk
buffers and a root, and clk_qtr 27 under four. In r18 the repeater between the clk_half
divider and its mux, 8 um apart, still cost 16.5 ps; r19 puts none on wires under 65 um.
In r19 no trim lands on the core root.

SRAM clocks
-----------

Without the moves up the trunk (r17 on), each macro's tap sits one cell below the same trunk
level as the registers. At the tree stage of r19 (SS, placement parasitics) the bank macros
are clocked 0 to 21 ps after the mean of their core registers and the five ring macros 18 to
44 ps after it; the ring macros' clock pins face the die's south edge, away from the logic.

Hold repair at the tree stage
-----------------------------

=====  ============  ============  ==============================================
Run    SS buffers    FF buffers    Worst hold before repair (SS / FF)
=====  ============  ============  ==============================================
r15    8,524         n/a           two-corner session; -52.7 ps read at FF
r16    953           6,406         -96.3 / -78.0 ps
r17    383           3,170         -46.7 / -20.3 ps
r19    384           3,124         -42.2 / -20.1 ps
=====  ============  ============  ==============================================

r19's tree stage took 6 minutes at 14 threads (r15's 15). Setup met after the two-corner
setup repair with placement parasitics; the slow session read -1.6 ps.

Global route (r19)
------------------

``make grt`` took 40 minutes, 29 of them in the repair that now puts repeaters on wires over
80 um: it found 2,467 long wires and 310 slew violations and inserted 3,776 buffers in 2,483
nets. OpenROAD warns that wires under 151 um between repeaters add delay (RSZ-0065).

=============================================  ==========  ===========  ============
Figure (global-route parasitics)               r19         r16          r15
=============================================  ==========  ===========  ============
overflow                                       0           0            0
wire                                           1.48 m      1.51 m       1.60 m
setup at SS after the two-corner repair        -2.3 ps     -56.6 ps     -49.2 ps
setup at SS after the hold sessions            -10.3 ps,   n/a          n/a
                                               6 ends,
                                               -17.4 ps
hold at SS / FF after the hold sessions        +16.0 /     stopped      -23.3 (two-corner
                                               +4.0 ps                  session)
hold buffers, tree and global route            4,991       over 16,000  9,786
instances without taps and fill                122,527     n/a          119,443
=============================================  ==========  ===========  ============

The fast-corner hold session at global route found 1,620 endpoints (worst -38.4 ps) and
added 1,479 buffers, which cost up to 8 ps of setup at SS: before it the worst was -2.3 ps,
after it -10.3 ps, from bank 6's result_valid to the merge's order_now[7]. Nothing in the
flow checks setup at SS after that session; the ECO after routing is where it is repaired.
The other setup ends under 0 are the merge's read pointer to its beat count (-2.3 ps),
bank 7's state macro to its result registers (-1.5 ps) and three more over -2 ps.

Clock arrival (ps, registers and SRAM clock pins, without the divider flops):

============  =======================================  ======================================
Clock         SS mean / latest register / latest pin    FF mean / latest register / latest pin
============  =======================================  ======================================
clk_core      353.9 / 405.5 / 426.5 (ring SRAM)         251.3 / 301.9 / 319.7 (ring SRAM)
clk_half      325.1 / 337.6                             218.5 / 229.6
clk_qtr       321.4 / 332.5                             203.8 / 214.0
============  =======================================  ======================================

With global-route parasitics the core tree is 27 ps later on average than the tree stage's
estimate with M5 clock wires (327.2 ps), and its latest register is 50 ps over the 350 ps
limit; r15 had 443.5 ps after routing. The divided clocks reach their registers about 30 ps
before the core mean at SS. The insertion budget of the specification (300 ps) is not met:
the trunk's long wires cost more than budgeted, and the ring SRAMs, whose clock pins face
the south edge, are the latest pins.

Where the core tree's time goes
-------------------------------

The latest clk_core register at global route is ``u_export.hold_q[107]`` at (249, 80) um,
under the notch. Its clock (SS, global-route parasitics, arrival at each output):

====================================  ==============  ==========  =====================
Cell                                  Location (um)   Arrival     Input slew
====================================  ==============  ==========  =====================
clk_core pin and entry buffer         (187, 3)        27.7 ps
two port repeaters                    (187, 62),      96.7 ps     42.0, 31.0 ps
                                      (166, 99)
core mux                              (108, 99)       142.4 ps    52.4 ps
root                                  (108, 99)       170.1 ps
trunk level 3                         (171, 89)       225.0 ps    70.9 ps
trunk level 2                         (213, 63)       286.7 ps    89.8 ps
trunk level 1                         (258, 51)       362.1 ps    120.1 ps
tap buffer                            (249, 80)       402.5 ps    61.7 ps
====================================  ==============  ==========  =====================

The clock runs from the pin about 190 um west to the root at the centroid of all taps, and
back east about 200 um to the export registers beside the pin. The port wire alone costs
114 ps before the core mux. The trunk buffers each drive eight loads spread over their
group, so the far load's wire is long (input slews of 90 to 120 ps). Two changes follow for
the next tree run: the root at the pin, with the top trunk level's wires buffered from
there, and groups bounded in span at every trunk level, as they are at the taps.

r20: the core root at the pin
-----------------------------

Flow 366faf0 (r19's placement again): the core root and mux sit at the clk_core pin, each of
the three wires from the root to the top trunk level gets three repeaters (the most any of
them needs, so every branch has as many stages), the clk_half divider sits beside its own
mux, and the core root takes trim only when a divided clock is more than 40 ps late (in a
first start, 10.3 ps of clk_qtr lateness had put 17.3 ps of trim on every core register).
No root took trim: clk_half 307.8 against 310.8 ps at its crossing registers, clk_qtr 300.4
against 292.7 ps (SS, placement parasitics).

=============================================  ===================  ===================
Figure (global-route parasitics)               r20                  r19
=============================================  ===================  ===================
setup at SS after the hold sessions            -21.0 ps, -82 ps     -10.3 ps, -17 ps
                                               total                total
hold at SS / FF after the hold sessions        +14.3 / +4.3 ps      +16.0 / +4.0 ps
hold buffers, tree and global route            5,524                4,991
instances without taps and fill                123,104              122,527
clk_core mean / latest register / latest pin   338.3 / 402.8 /      353.9 / 405.5 /
at SS                                          402.8 ps             426.5 ps
clk_core latest register at FF                 289.2 ps             301.9 ps
clk_half / clk_qtr latest at SS                344.7 / 314.3 ps     337.6 / 332.5 ps
=============================================  ===================  ===================

The mean came down by 15 ps and the SRAMs are no longer the latest pins, but the latest
register moved west and stayed near 400 ps: ``g_bank[5].u_bank.wb_expected_q[1]`` at
(58, 41) um takes 189 ps to reach its top trunk buffer through the three repeaters of its
branch (180 um), and that buffer's wire to the next level shows 142 ps of input slew.
Setup got worse, mostly at the clock-gate enables of the merge's staging entries from bank
6's result_valid (-21.0 ps). This is the third attempt at the insertion delay (after
r15's builder tree and r16 to r19's tree with its root at the centroid); none meets 350 ps
at global route. The next fix is the span of the trunk groups, which this tree leaves
unbounded above the taps.

Not done
--------

No detailed routing, ECO or sign-off ran on r17 to r20; detailed routing takes about three
hours at 14 threads. The committed flow is r20's, so ``make route FLOW_DIR=build/flow_r20``
continues from r20's global routing; r19's database would be rebuilt by the tree stage. The clock
report was not run on these databases; the arrivals above are from a session of each corner
alone on the global-route database.
