r06: clock tree structure on the r03 placement
==============================================

The tree step was brought up on the r03 placement (depth-3 RTL), since nothing after r05 had
run. The runs here build the tree and measure it before repair, in sessions that load
``3_place.odb`` and run the stage's hooks, at 6 threads. Arrivals are late arrivals at the
slow corner (SS, 0.63 V, 100 C, 5% derate) with placement parasitics, counted from time zero
at the clk_core port; the port's own drive (up to 88 ps with the SDC's BUFx4 into the port
wire) is included in the first table and excluded from the insertion figures of r07.

The builder's own tree
----------------------

With the stock settings plus ``set_wire_rc -clock -layer M5`` and BUFx12 buffers, the three
domains came out far apart::

    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 104 delay buffers

    count_q 0 clock arrival: 698.3
      delaybuf_80_clk_core ... delaybuf_103_clk_core   (24 buffers, 23.5 ps each)
    clk_half registers, mean   1233.6 ps
    clk_core crossing registers, mean   674.1 ps

Three causes were found in the paths:

1. The builder treats the divider flops (``u_clock_reset.count_q``) as sinks of clk_core and
   balances them against the core registers with a chain of 24 delay buffers. The divided
   trees then start where the core tree ends, 560 ps late.
2. It also builds a small tree on the port net in front of the core mux (two buffers,
   75 ps), and it moves each mux to the middle of its registers, so the divider and the
   muxes ended up 120 um apart.
3. Synthesis drives each divided mux from the counter through an inverter and a buffer that
   also serve the phase logic (fanout 5 and 10), so the divided clocks' source latency
   followed data loads: 161 ps clock-to-output with 28 fF on QN, 100 ps in the inverter.

Fixes (flow/pre_cts.tcl, flow/post_cts.tcl): each divided mux gets an inverter of its own
from QN, the phase logic a buffer beside the counter; the divider, muxes and clock gates
take SLVT; after the tree, the divider and the core mux are joined to the port again and
the port's tree (26 to 29 buffers) is removed; the divider, inverters and select inverters
join the muxes where the builder put them (159.5, 102.9 um), and a BUFx16f at the pin
drives the one wire to them. The three roots are then within 8 um of each other.

Root trim
---------

With the roots together, the divided registers are early, as the plan expected, but the
core tree (302 clock gates, three quarters of the registers behind them) is the deep one::

    before trim            after trim
      clk_half     312.0     clk_half     493.8
      core_clk_half 499.6    core_clk_half 499.6
      clk_qtr      369.4     clk_qtr      481.7
      core_clk_qtr 488.7     core_clk_qtr 488.7

(``cts_root_trim.txt``; core_clk_X is the mean over the core registers on the crossings
with X.) The trim therefore goes on the divided roots, not on the core root: 7 buffers on
clk_half, 5 on clk_qtr. With LVT buffers (BUFx4) matched at SS, the divided clocks were
80 ps late at FF, seen as a hold miss from ``scan_in[14]`` (clk_core) into the clk_half
chain head that repair could not move (-79.7 ps through 18,900 iterations). The trim now
uses the tree's own BUFx12 SLVT.

SRAM clocks
-----------

The SRAM clock pins are taken off before the tree and hung on the clk_core tree after it.
A buffer of its own beside each macro came out 70 ps late through its input wire; the
nearest ungated leaf net was up to 300 um away in the bank rows, because the registers
there are all behind clock gates (a fast-corner hold miss of -191 ps at
``g_bank[0].u_bank.u_window_ram.u_macro/wd_in[5]``, with 178 ps of wire on the clock).
Joining the nearest net of the ungated tree at any level, 43 to 113 um away, still left
the macros between 92 ps early and 146 ps late; r07 compares the ways tried and keeps a
buffer per macro fed from the nets that drive the clock gates.

Hold margin
-----------

The first complete repair (r06, HOLD_SLACK_MARGIN = 20) stopped::

    [INFO RSZ-0046] Found 21336 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 23332 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Before repair the hold slack was spread as follows (``cts_pre_repair_hold_spread.txt``)::

    hold slack below  0 ps:   8214 endpoints
    hold slack below  5 ps:  10681 endpoints
    hold slack below 10 ps:  13027 endpoints
    hold slack below 20 ps:  21231 endpoints

Most are scan shift paths, each short, so every picosecond of margin costs buffers by the
thousand. The margin is 5 ps now; the repair after global routing sees better parasitics
and repairs again.

Still open
----------

* Insertion delay. The core registers on the crossings sit near 500 ps from the port
  (about 480 ps after the entry buffer), against 350 ps. Most of it is the gated branches:
  four H-tree levels to the clock gate, the gate, and three or four levels under it for
  256 to 531 registers, with the builder's delay buffers bringing every other branch to the
  same depth. Larger leaf clusters (30 sinks, 60 um, BUFx24 root) gained nothing (536 ps).
  The divided clocks are trimmed to the core, so they miss 420 ps by as much.
* The reset ports. Their 470 ps input delay counts from the mean clock arrival (the port
  rule of the limits file), and ``set_max_delay 940 -ignore_clock_latency`` does not take
  that arrival out, so with a 500 ps tree the bound fails by design::

      rst_half_n -> u_clock_reset.u_half_sync.stage_q[0]/D   slack -207.2 ps

* ``u_clock_reset.count_q`` is clocked at the port, 460 ps ahead of the core registers that
  its phase enables feed, so those paths need about 230 ps of hold delay (-227 ps before
  repair at ``u_ingress_a.grant_q``).
