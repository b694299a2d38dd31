======================================
Sequence-gap merger: integration notes
======================================

The merger is a flat ASAP7 block, ``merger``, with an L-shaped outline. It takes the two
redundant feeds from the MACs on its west edge and gives the host DMA controller one
record stream on the inner edges of the notch, where that controller sits. Port meanings
and handshakes are specified in ``doc/interface.rst``.

Clocks and phase outputs
========================

The chip supplies ``clk_core`` at 1.0625 GHz (941.176 ps) and, for scan shift only,
``scan_clk`` at 200 MHz. The block divides ``clk_core`` by 2 and by 4 internally. The feeds
are timed on clk_half and the export on clk_qtr, so the MACs and the host DMA controller
must run their own clk_half and clk_qtr edge-aligned with the block's, in the same phase.

The phase after a core reset depends on where the asynchronous release falls against
``clk_core``, so it is given at the boundary. ``half_phase`` is high in exactly the clk_core
cycles that end with a rising clk_half edge, and ``qtr_phase`` in those that end with a
rising clk_qtr edge. The neighbors align their dividers to these outputs after every core
reset. Both are clk_core outputs with 470 ps of output delay.

.. list-table:: Block clock targets
   :header-rows: 1
   :widths: 55 20

   * - Target
     - Limit
   * - Insertion delay from the clk_core port, clk_core
     - 350 ps
   * - Insertion delay from the clk_core port, clk_half and clk_qtr
     - 420 ps
   * - Skew within a domain, and clk_core to each divided clock at crossing registers
     - 80 ps

Port budgets count from the mean clock arrival at the block's port registers, so the chip
must add the block's insertion delay (reported at sign-off) when it times the feed and
export paths against its own clock tree.

Reset sequencing
================

All three reset ports are asynchronous, active low, with at most 940 ps from the port to
their synchronizers inside the block.

1. Assert ``rst_core_n`` for at least 4 clk_core periods with ``clk_core`` running. The
   feed and export resets may be asserted with it or left high.
2. Release ``rst_core_n``. clk_half first rises at clk_core edge 4 after the release and
   clk_qtr at edge 5. Realign the MAC and host dividers to ``half_phase`` and
   ``qtr_phase``.
3. The block clears its flow table for 256 cycles. ``feed_a_ready`` and ``feed_b_ready``
   stay low until it has ended and rise right after clk_core edge 262, so the MACs may
   start offering beats at once.

``rst_half_n`` (at least 2 clk_half periods) resets the feed side alone, for example when a
MAC restarts. It discards partial records and records not yet looked up, and keeps the flow
table, the rings and the export. ``rst_qtr_n`` (at least 2 clk_qtr periods) resets the
export handshake alone, for example when the host DMA controller restarts. A record that
was offered and not taken is offered again afterwards, so none is lost or repeated.

Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Interface
     - Clock
     - External delay
     - Drive and load
   * - Feeds A and B, in and out
     - clk_half
     - 940 ps (50%)
     - BUFx4_ASAP7_75t_R, 10 fF
   * - Export, in and out
     - clk_qtr
     - 1,500 ps (40%)
     - BUFx4_ASAP7_75t_R, 5 fF
   * - half_phase, qtr_phase
     - clk_core
     - 470 ps
     - 10 fF
   * - test_mode, scan_en, scan_in, scan_out in shift
     - scan_clk
     - 1,500 ps
     - BUFx4_ASAP7_75t_R, 10 fF

Feed and export data go straight into or out of a flop. ``feed_x_ready`` and
``export_valid`` pass an AND gate with the reset state after their flops, and
``export_ready`` drives the export register's load enable, with about 2,150 ps left inside
the block. ``test_mode`` and ``scan_en`` are static at 0 in functional mode.

Floorplan and pins
==================

The outline is an L, a bounding box with a notch of 40% of the width and 45% of the height
at the upper right, which holds the host DMA controller. On the first synthesis (run r02)
the box is 343.008 by 216.0 um and the notch 137.376 by 97.2 um. The core is inset by 1.08
um from the die edge. The outline is fixed at RTL freeze from the synthesized, scan-swapped
area, and the floorplan step writes it to ``build/flow/floorplan/outline.json``. The block
routes signals on M2 to M7, and its supply pins are the M8 and M9 mesh.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - feed A above feed B, ready, valid and last with the data bits
   * - Notch, horizontal inner edge
     - M5
     - ``export_data[255:0]``
   * - Notch, vertical inner edge
     - M4
     - ``export_valid``, ``export_ready``, ``export_data[511:256]``
   * - South, between the bank row and the ring macros
     - M5
     - ``clk_core``, ``scan_clk``, the three resets, ``test_mode``, ``scan_en``,
       ``half_phase``, ``qtr_phase``, ``scan_in[15:0]``, ``scan_out[15:0]``

Pins are spread evenly over their stretch of edge on the layer's tracks. The pin order
within each edge is listed by ``flow/pins.tcl``.

Hand-off views
==============

``make final`` runs the flow from synthesis to GDS, each stage again only when its inputs
have changed. The views are written to ``build/flow/results/asap7/merger/base/``.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File
     - Notes
   * - GDS
     - ``6_final.gds``
     - final layout, SRAM macros as the kit's abstracts
   * - Netlist
     - ``6_final.v``
     - final Verilog netlist with scan stitched
   * - SPEF
     - ``6_final.spef``
     - extracted parasitics of the final layout
   * - SDC
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - one file per mode, as signed off
   * - LEF
     - ``merger.lef``
     - outline, pins and routing blockages, from the abstract step of the flow
   * - Liberty
     - ``merger_<corner>.lib``
     - timing model of the block per sign-off corner, from the same step. Figures through
       the SRAM macros rest on typical-only views and are estimates.

LEF and Liberty come from the abstract step of OpenROAD-flow-scripts on the final database,
which the Makefile does not run yet. Both SDC files source the sign-off installation's
helper for mean clock arrival, so the chip team needs that helper or a copy of the
constraints with the delays written out. The pin order within each edge is the order in
``flow/pins.tcl``.
