======================================
Sequence-gap merger: integration notes
======================================

The merger is one flat ASAP7 block, ``merger``. It takes two redundant 100GbE feeds from
the MACs on its west edge and gives the host DMA controller one 512-bit record stream on
the inner edges of a notch at its upper right, where that controller sits. Ports,
handshakes and what is seen at each of them are specified in the interface document
(Sequence-gap merger: interface), and the design behind them in the specification.

The outline is an L. Its bounding box is 339.12 by 213.84 um, and the notch takes 135.648
by 97.2 um (40% of the width, 45% of the height) out of the upper right corner. As a polygon
in um, the outline is (0, 0), (0, 213.84), (203.472, 213.84), (203.472, 116.64), (339.12,
116.64), (339.12, 0). It is frozen in ``flow/outline_frozen.json``. The block holds 21 SRAM
macros and 116,716 placed cells after the clock tree, repair and ECO (run r48).

Integration takes release 1.3 (run r48, RTL of commit d7d5ced), which is signed off. r48 is
``make signoff FLOW_DIR=build/flow_r48 NUM_CORES=12`` in a clean clone of commit d7d5ced
(runs/r48-release.rst), where the RTL is frozen. It built the flow from synthesis to the
final database and then ran the full sign-off, ``make acceptance`` and ``make views`` side
by side. Every layout and timing figure below comes from r48 unless another run is named.
Release 1.3 mends four RTL faults and keeps the pins, outline, clocking and flow of release
1.2. As there, clk_core and scan_clk come in through bank 6's channel, the clock trunks are
built from the root down and at most 18 registers hang under one clock-gate copy
(``CLOCK_PLAN=2`` with ``GATE_GROUP=18``, the flow's default). The ECO at the end of the flow changes only
threshold flavors.

The previous release, 1.2 (commit a491dae, run r46), was signed off on the RTL before the
mends, and its views and port figures no longer apply. Release 1.1 (run r41) was signed off
by the command but missed the specification's clk_core insertion limit at SS, with 387.8 ps
against 350 ps.

Clocks and phase outputs
========================

The chip supplies ``clk_core`` and, for scan shift, ``scan_clk``. The block divides
``clk_core`` by 2 and by 4 itself, and every feed and export port is timed on a divided
clock.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Clock
     - Source
     - Period
     - Ports timed on it
   * - clk_core
     - port ``clk_core``, 1.0625 GHz
     - 941.176 ps
     - ``half_phase``, ``qtr_phase``, and in mode func ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - clk_half
     - divide by 2, rising at every second clk_core edge
     - 1,882.353 ps
     - feeds A and B
   * - clk_qtr
     - divide by 4, rising at every fourth clk_core edge
     - 3,764.706 ps
     - export
   * - scan_clk
     - port ``scan_clk``, 200 MHz
     - 5,000 ps
     - every data port in mode shift

The divided clocks are edge-aligned with clk_core and never rise at the same clk_core edge.
They are defined as generated clocks on the outputs of the clock muxes
(``u_clock_reset.u_half_mux.u_cell/Y`` and ``u_clock_reset.u_qtr_mux.u_cell/Y``), which a
chip-level SDC that times through the block must do the same way. Both stop while
``rst_core_n`` holds the divider.

Which clk_core edge is a divided edge depends on where the release of ``rst_core_n`` falls,
so the block gives it at the boundary. ``half_phase`` is high in exactly the clk_core cycles
that end with a rising clk_half edge, and ``qtr_phase`` in those that end with a rising
clk_qtr edge. The MACs and the host DMA controller run their own clk_half and clk_qtr from
the same clk_core and align them to these outputs. For example, the host samples
``qtr_phase`` with a clk_core flop. A 1 sampled at edge E means that E was a rising clk_qtr
edge, so the host loads its divide-by-4 counter to rise again at E + 4 and checks every
later sample against it. ``half_phase`` works the same way with a period of two edges. The
outputs are clk_core outputs with a 470 ps output delay budget.

Numbered from the first clk_core edge after ``rst_core_n`` rises (with setup met at the
synchronizer, otherwise every number moves by one), clk_half first rises at edge 4 and
clk_qtr at edge 5. ``qtr_phase`` first announces edge 5 and ``half_phase`` edge 6, and the
edge-4 rise of clk_half is not announced. The feeds become ready only after edge 262 (see
Resets), so the neighbors have about 250 clk_core cycles to lock before the first transfer.
The interface document (Clock phase at the ports) and the specification (Edges after the
core reset) give the full sequence.

The four-state reset simulation (``tests/reset_sim/run.sh``, run by ``make acceptance``)
shows this for 41 positions of the ``rst_core_n`` release over a clk_qtr period and for 56
exits from test mode: the levels of clk_half and clk_qtr after clk_core edges 1 to 8 and the
phase outputs in the cycles ending at them, with every position giving the sequence above.
It ran on the RTL and, with the kit's cell models in Icarus, on r48's synthesized and final
netlists. The release table is the same in all three. In the synthesized netlist the 16
test-mode exits outside the rule release at clk_core edge 3 rather than edge 2, and every
exit still passes. The final netlist's output is ``acceptance/reset_sim_final.txt`` in r48's
flow folder, which is not among the committed excerpts.

Insertion delay
---------------

Port budgets count from the clock arrival at the block's port registers, so the chip sees
the block's insertion delay on every feed and export path. The figures are from the clock
report (``scripts/clock_report.tcl``, run by ``make acceptance``) on r48's final database
with its SPEF. Insertion is the latest clock pin of each clock, of a register or of an SRAM
macro, counted from the clk_core pin.

.. list-table:: Insertion delay from the clk_core pin, r48 (ps)
   :header-rows: 1
   :widths: 20 15 15 15

   * - Clock
     - SS
     - FF
     - Limit
   * - clk_core
     - 291.3
     - 213.8
     - 350
   * - clk_half
     - 271.9
     - 179.5
     - 420
   * - clk_qtr
     - 275.1
     - 188.0
     - 420

Every clock meets its limit at both corners. At SS the latest clk_core pin is the register
``g_bank[0].u_bank.g_slot[23].sequence_q[4]``, 193.0 um from the pin with 275.1 um of routed
clock path, behind one level-2 trim buffer and its slot's clock gate. The latest SRAM clock
at SS is bank 4's state macro (``g_bank[4].u_bank.u_state_ram``) at 259.1 ps. At FF the
latest pins are the register ``g_bank[1].u_bank.slot_age_q[4][2]`` and bank 0's state macro
at 184.3 ps. The clk_core skew is 42.6 ps at SS and 47.4 ps at FF, against 80 ps.

The ECO of r48 swapped no clock driver, and every buffer and clock-gate copy of the tree is
SLVT.

Sign-off's mean clock arrivals at the registers, from which every port budget counts, are
248.0, 242.8 and 248.9 ps at SS and 174.4, 158.8 and 170.4 ps at FF for clk_core, clk_half
and clk_qtr.

Skew at the crossings
---------------------

Both crossings are single-period paths timed at their synchronous relation
(specification, Crossings). The table below was generated by ``scripts/crossing_table.py``
from r48's clock reports (``make acceptance``), and gives both directions of each
crossing, the number of launch and capture pairs with a timed path, and the worst pair. All
eight figures meet the 80 ps limit. The clk_core to clk_half pairs are the three paths from the
core reset synchronizer to the clk_half one and the path from ``grant_q`` to ``ready_q``
in each ingress.

.. list-table:: Skew at crossing registers, r48, mode func (limit 80 ps)
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Crossing, launch to capture
     - Corner
     - Skew (ps)
     - Pairs
     - Worst pair
   * - clk_core to clk_half
     - SS
     - 13.9
     - 5
     - ``u_ingress_b.grant_q`` to ``u_ingress_b.ready_q``
   * - clk_core to clk_half
     - FF
     - 11.9
     - 5
     - ``u_clock_reset.u_core_sync.stage_q[2]`` to ``u_clock_reset.u_half_sync.stage_q[1]``
   * - clk_half to clk_core
     - SS
     - 26.3
     - 4,233
     - ``u_clock_reset.u_half_sync.stage_q[2]`` to ``g_bank[5].u_bank.u_state_ram.u_macro/clk``
   * - clk_half to clk_core
     - FF
     - 33.2
     - 4,233
     - ``u_clock_reset.u_half_sync.stage_q[2]`` to ``g_bank[0].u_bank.op_index_q[4]``
   * - clk_core to clk_qtr
     - SS
     - 17.7
     - 516
     - ``u_export.hold_q[231]`` to ``u_export.export_data[231]``
   * - clk_core to clk_qtr
     - FF
     - 16.1
     - 516
     - ``u_export.hold_q[354]`` to ``u_export.export_data[354]``
   * - clk_qtr to clk_core
     - SS
     - 11.1
     - 6
     - ``u_clock_reset.u_qtr_sync.stage_q[2]`` to ``u_export.qtr_on_q``
   * - clk_qtr to clk_core
     - FF
     - 3.3
     - 6
     - ``u_export.ready_seen_q`` to ``u_export.took_q``

Release 1.1's table counted a seventh clk_qtr to clk_core pair, the path from the last flop
of chain 15 to the port ``scan_out[15]``. The clock report no longer counts port paths as
pairs.

Resets
======

The three reset ports are asynchronous and active low. Each has a three-stage synchronizer
in its own domain. The constraints give each reset port an input delay of 470 ps on clk_core
and bound its path to the synchronizer at 940 ps, with no hold requirement (interface
document, Ports). ``clk_core`` must run while ``rst_core_n`` is low, because the logic
behind the synchronizers resets synchronously. The resets may be asserted and released in
any order, alone or together. No port accepts or offers a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Reset
     - Minimum low time
     - At the ports
     - After release
   * - rst_core_n
     - 4 clk_core periods (3.77 ns)
     - ``feed_a_ready``, ``feed_b_ready`` and ``export_valid`` fall at once. ``half_phase``
       and ``qtr_phase`` are low from the next clk_core edge, and the divided clocks stop.
     - Registers and counters at their reset values and every flow entry empty. The feeds
       become ready right after edge 262, once the initialization sweep has ended, and the
       first beat can transfer at edge 264.
   * - rst_half_n
     - 2 clk_half periods (4 clk_core)
     - Both ``feed_x_ready`` fall right after R, the third clk_half edge counted from the
       first that samples the reset low. A beat that transfers at R is discarded, as are
       partial records and records not yet granted a lookup.
     - ``feed_x_ready`` rises right after the clk_half edge that follows L, the third that
       samples the reset high, and the ingress expects beat 0. Flow state, rings, staged
       records, export, registers and counters are kept.
   * - rst_qtr_n
     - 2 clk_qtr periods (8 clk_core)
     - ``export_valid`` falls right after Q, the third clk_qtr edge counted from the first
       that samples the reset low. A handshake at Q completes.
     - The oldest record whose handshake had not completed is offered first. No record is
       lost or repeated.

A feed reset serves, for example, a MAC restart, and an export reset a restart of the host
DMA controller. A record dropped by ``rst_half_n`` was never placed by a decision, so its
copy on the other feed is handled normally. The specification (Resets, What each reset does
alone, Minimum lengths) gives the reasons for each length and the cycle-level timing.

Port timing
===========

Every budget counts from the clock arrival at the block's port registers of the port's
clock, and the minimum input and output delay is 0 ps everywhere.

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 30

   * - Ports
     - Clock
     - Input and output delay
     - Driver and load
   * - feeds A and B (data, valid, last in, ready out)
     - clk_half
     - 940 ps (50%)
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``export_data``, ``export_valid`` out, ``export_ready`` in
     - clk_qtr
     - 1,500 ps (40%)
     - BUFx4_ASAP7_75t_R, 5 fF
   * - ``half_phase``, ``qtr_phase``
     - clk_core
     - 470 ps
     - 10 fF
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - clk_core (func), scan_clk (shift)
     - 470 ps (func), 1,500 ps (shift)
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``rst_core_n``, ``rst_half_n``, ``rst_qtr_n``
     - none
     - 470 ps input delay, 940 ps bound to the synchronizer
     - BUFx4_ASAP7_75t_R

Feed and export data go straight into or out of a flop. The only logic between a port and
its flop is the reset gating on ``feed_x_ready`` and ``export_valid`` and the load enable
that ``export_ready`` drives (interface document, Ports).

Figures at the clk_core pin
---------------------------

For chip timing we give each interface at the clk_core pin, so that the chip can time the
MAC and host paths against its own clk_core without the block's divided clocks. Each figure
counts from the clk_core edge at the pin that coincides with a rising edge of the port's
clock (the edge that ``half_phase`` or ``qtr_phase`` marks), and it already contains the
block's clock insertion. It is the worst port of each group, with the 5% derates and
without the clock uncertainty. The figures are those of ``merger_notes.rst`` from the views
of r48, and the phase outputs come from the same records
(``work/merger_func_<corner>_clock_pin.csv``). A negative setup means the data may arrive
after the edge. They replace release 1.2's figures, and chip timing done with the views of
r46 or of an earlier run must be redone.

.. list-table:: Port figures at the clk_core pin, r48 (ps, estimates)
   :header-rows: 1
   :widths: 28 10 26 12 12 12

   * - Ports
     - Clock
     - Figure
     - SS
     - TT
     - FF
   * - feed A inputs
     - clk_half
     - setup before the edge
     - 57.2
     - 47.6
     - 38.8
   * - feed A inputs
     - clk_half
     - hold after the edge
     - 212.3
     - 168.6
     - 145.8
   * - feed B inputs
     - clk_half
     - setup before the edge
     - -38.1
     - -36.0
     - -34.4
   * - feed B inputs
     - clk_half
     - hold after the edge
     - 210.2
     - 166.4
     - 147.4
   * - ``feed_a_ready``, ``feed_b_ready``
     - clk_half
     - clock to output, max
     - 610.5
     - 458.2
     - 376.3
   * - ``feed_a_ready``, ``feed_b_ready``
     - clk_half
     - clock to output, min
     - 382.0
     - 285.4
     - 232.4
   * - ``export_ready``
     - clk_qtr
     - setup before the edge
     - 269.3
     - 174.6
     - 118.0
   * - ``export_ready``
     - clk_qtr
     - hold after the edge
     - 177.2
     - 155.7
     - 144.4
   * - ``export_data``, ``export_valid``
     - clk_qtr
     - clock to output, max
     - 530.7
     - 391.4
     - 314.6
   * - ``export_data``, ``export_valid``
     - clk_qtr
     - clock to output, min
     - 327.6
     - 249.7
     - 207.0
   * - ``half_phase``, ``qtr_phase``
     - clk_core
     - clock to output, max
     - 579.5
     - 434.4
     - 354.1
   * - ``half_phase``, ``qtr_phase``
     - clk_core
     - clock to output, min
     - 363.9
     - 270.2
     - 220.2

As an example, at SS a feed A input must be stable from 57.2 ps before to 212.3 ps after
the clk_core edge at the pin that starts a clk_half cycle. The two phase outputs differ by
133 to 149 ps at SS. The ``half_phase`` flop drives its pin through three wire buffers, and
at SS its clock to output is 497.3 to 579.5 ps, against 363.9 to 430.8 ps for
``qtr_phase``.

The budgets of the port table were signed off against one port register per clock, and
the standalone SDC writes each delay as the budget plus that register's clock arrival,
counted from the ideal edge at the clock pin. These are the arrivals (``merger_notes.rst``,
Constraints):

.. list-table:: Clock arrival at the reference port register, r48, mode func (ps)
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Clock
     - Corner
     - Input min
     - Input max
     - Output min
     - Output max
   * - clk_half
     - SS
     - 222.9
     - 262.6
     - 246.8
     - 238.8
   * - clk_qtr
     - SS
     - 228.4
     - 269.4
     - 246.3
     - 251.5
   * - clk_core
     - SS
     - 225.5
     - 270.5
     - 225.5
     - 270.5
   * - clk_half
     - TT
     - 172.9
     - 202.2
     - 190.7
     - 184.5
   * - clk_qtr
     - TT
     - 181.2
     - 212.4
     - 193.9
     - 199.7
   * - clk_core
     - TT
     - 180.7
     - 216.1
     - 180.7
     - 216.1
   * - clk_half
     - FF
     - 146.6
     - 171.0
     - 161.2
     - 156.4
   * - clk_qtr
     - FF
     - 157.1
     - 183.7
     - 167.1
     - 173.7
   * - clk_core
     - FF
     - 159.4
     - 189.4
     - 159.4
     - 189.4

The reference registers are a feed input register (a bit of ``u_ingress_a.beat_data_q`` at
SS, of ``u_ingress_b.beat_data_q`` at TT and FF), an export register on clk_qtr (a bit of
``u_export.export_data``) and a core register, and each SDC names its own in a comment above
the group of delays.

Liberty models
--------------

``make views`` writes two Liberty models of mode func for each corner, a late one
(``merger_<corner>.lib``) and an early one (``merger_<corner>_early.lib``). They are read
together as the maximum and minimum library of the corner, in OpenSTA with
``read_liberty -max`` and ``read_liberty -min``. Every port of the feed, export, phase and
scan interfaces has arcs on the rising edge of ``clk_core``: setup and hold at the inputs
and clock-to-output at the outputs. The two models differ only in the clock-to-output
tables, which give the latest and the earliest delay. Read alone, the late model makes hold
at the outputs optimistic by the spread between the two. At SS in r48 that is 66 and 74 ps
at the sampled bits ``export_data[511]`` and ``[0]``, 149 ps at ``export_valid`` and 201 ps
at ``feed_a_ready``, whose latest path runs from the clk_half reset synchronizer.

The arcs are the block's own timing. ``write_timing_model`` gives no arc to a port whose
clock the block divides, and its one table per output serves hold with the late delay, so
``scripts/handoff_views.tcl`` times each of these ports for each data edge, with the
constraints' drivers and loads, the way the figures above are taken. ``scripts/liberty_arcs.py``
then takes out the delay that the BUFx4_ASAP7_75t_R driver adds at the clock and data pins,
since the chip puts its own drivers there, and writes the arcs into the tool's model. Each
clock-to-output table holds the measured delay at the constraints' load and follows the
table of the port's output buffer along the load axis. The clock pin's insertion arcs and the
``rst_core_n`` check still come from ``write_timing_model``. ``rst_half_n``, ``rst_qtr_n``,
and ``test_mode`` and ``scan_en``, which func holds at 0, have no arcs. Like the figures above,
the arcs contain the block's 5% derates and none of its clock uncertainty. The models are
meant for propagated clocks. With ideal clocks, OpenSTA took the clock pin's insertion
delay off the clock-to-output of ``export_valid`` in our trial below, which ran on release
1.1's SS models (369 ps there). r48's SS model gives that arc as 277.4 ps on the rising
edge.

A feed arc counts from the clk_core edge that is also a rising clk_half edge, and an export
arc from the one that is a rising clk_qtr edge. The chip clocks the MACs and the host on its
own clk_half and clk_qtr, so it must give these paths the multicycles below, in clk_core
periods at the block's pins. Without them a transfer gets one clk_core period.

.. list-table:: Multicycle paths through the model's pins
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup
     - Hold
   * - feed inputs (data, valid, last)
     - 2, ``-end``
     - 1, ``-end``
   * - ``feed_a_ready``, ``feed_b_ready``
     - 2, ``-start``
     - 1, ``-start``
   * - ``export_ready``
     - 4, ``-end``
     - 3, ``-end``
   * - ``export_data``, ``export_valid``
     - 4, ``-start``
     - 3, ``-start``

For example, with the block as ``u_merger``::

    set_multicycle_path 4 -setup -start -through [get_pins {u_merger/export_data[*] u_merger/export_valid}]
    set_multicycle_path 3 -hold -start -through [get_pins {u_merger/export_data[*] u_merger/export_valid}]

We tried them in OpenSTA on release 1.1's SS models (r41), with a clk_half register driving
``feed_a_data[0]`` and a clk_qtr register capturing ``export_valid``, both on generated clocks
of the chip's clk_core. The feed input's setup was then checked two clk_core periods after
the launch and its hold at the launch edge, and ``export_valid`` had four periods for setup
and none for hold. The trial was not repeated on the models of r46 or r48.

In func the scan ports carry no data. Chains 14 and 15 are clocked by clk_half and clk_qtr,
and their scan ports keep the block's timing of those crossings (``scan_in[15]`` has a setup
of 2,751 ps at SS), so the chip can set false paths on the scan ports in func.

``make views`` checks the models in OpenSTA (``scripts/check_views.py``). Both are read
into a wrapper with the constraints' drivers and loads, and each sample port is timed at
the clk_core pin as the block was: ``feed_a_data[0]`` and ``[255]``, ``feed_b_data[0]``,
``feed_b_valid``, ``feed_b_last``, both ready outputs, ``export_ready``, ``export_data[0]``
and ``[511]``, ``export_valid``, both phase outputs, and ``scan_in`` and ``scan_out`` 0 and 15.
The check fails where the model shows a port more than 5 ps better than the block, and where
a port that the block times has no arc. It fails on ``tests/cases/views_liberty_optimistic``,
a small model whose late clock-to-output of ``export_data[0]`` was made 20 ps early::

    FAIL liberty_ss: export_data[0] delay_max: the model is 18.7 ps optimistic (block 568.9, model 550.2)

and passes ``tests/cases/views_liberty``, the same model without that change. On r48's views
all 34 sample arcs of each corner agree with the block within 0.01 ps
(``work/check/check_liberty_<corner>_figures.txt``):

.. list-table:: Largest difference of the models from the block at the sample ports, r48
   :header-rows: 1
   :widths: 26 20 8 16 16 16

   * - Ports
     - Arc
     - Samples
     - SS
     - TT
     - FF
   * - feed A inputs
     - setup
     - 2
     - exact
     - exact
     - exact
   * - feed A inputs
     - hold
     - 2
     - exact
     - exact
     - exact
   * - feed B inputs
     - setup
     - 3
     - exact
     - exact
     - 0.01 ps pessimistic
   * - feed B inputs
     - hold
     - 3
     - exact
     - exact
     - exact
   * - ``feed_a_ready``, ``feed_b_ready``
     - clock to output, max
     - 2
     - exact
     - exact
     - exact
   * - ``feed_a_ready``, ``feed_b_ready``
     - clock to output, min
     - 2
     - exact
     - 0.01 ps pessimistic
     - exact
   * - ``export_ready``
     - setup
     - 1
     - exact
     - exact
     - exact
   * - ``export_ready``
     - hold
     - 1
     - exact
     - exact
     - exact
   * - ``export_data``, ``export_valid``
     - clock to output, max
     - 3
     - exact
     - exact
     - exact
   * - ``export_data``, ``export_valid``
     - clock to output, min
     - 3
     - exact
     - 0.01 ps pessimistic
     - 0.01 ps pessimistic
   * - ``half_phase``, ``qtr_phase``
     - clock to output, max
     - 2
     - exact
     - 0.01 ps optimistic
     - exact
   * - ``half_phase``, ``qtr_phase``
     - clock to output, min
     - 2
     - exact
     - exact
     - exact
   * - ``scan_in`` 0 and 15
     - setup
     - 2
     - exact
     - exact
     - exact
   * - ``scan_in`` 0 and 15
     - hold
     - 2
     - exact
     - exact
     - exact
   * - ``scan_out`` 0 and 15
     - clock to output, max
     - 2
     - exact
     - exact
     - exact
   * - ``scan_out`` 0 and 15
     - clock to output, min
     - 2
     - exact
     - exact
     - exact

The match is close to exact because the wrapper adds back the same driver delays that were
taken out. What the check shows is that both models are read, paired and carry each arc the
right way round. It does not cover other drivers or loads. A scalar setup or hold does not
follow the slew at the pin, and a clock-to-output table follows only the port's output
buffer, not the wire to the pin.

Pin map
=======

Every signal pin sits on the outline on its layer's tracks and is placed FIXED. The block
has 1,073 signal pins. Order counts from the west end of a horizontal edge and from the
south end of a vertical one.

.. list-table:: Signal pins by edge, r48 (``merger_pins.csv``)
   :header-rows: 1
   :widths: 18 8 8 18 48

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Pins in order
   * - west (x = 0)
     - M4
     - 518
     - y 45.084 to 144.348
     - ``feed_b_data[0]`` to ``[255]``, ``feed_b_last``, ``feed_b_valid``,
       ``feed_b_ready``, then feed A in the same order above it
   * - notch, horizontal inner edge (y = 116.64)
     - M5
     - 256
     - x 206.508 to 328.908
     - ``export_data[255]`` at the notch corner to ``export_data[0]``
   * - notch, vertical inner edge (x = 203.472)
     - M4
     - 258
     - y 119.676 to 206.028
     - ``export_valid``, ``export_ready``, then ``export_data[511]`` to
       ``export_data[256]``
   * - south (y = 0), bank 6's channel
     - M5
     - 2
     - x 108.300 and 108.588
     - ``clk_core``, ``scan_clk``
   * - south (y = 0), window between bank 7 and the descriptor macro
     - M5
     - 39
     - x 179.436 to 195.852
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``rst_core_n``, ``rst_half_n``, ``rst_qtr_n``,
       ``test_mode``, ``scan_en``, ``half_phase``, ``qtr_phase``, ``scan_in[15:8]``,
       ``scan_out[15:8]``

The pitch is 0.192 um on the west edge, 0.48 um on the horizontal notch edge, 0.336 um on
the vertical notch edge and 0.432 um in the south window. The full table, with every pin's
edge, order, layer and position, is ``merger_pins.csv``, which ``make views`` writes from
the final database.

Release 1.3 keeps the pins of release 1.2. Against release 1.1 the pins moved on the south
edge only, so the LEF changed there. In release 1.1 all 41 south pins sat in the window at a
pitch of 0.384 um, from x = 179.436 to 194.796 um, with ``clk_core`` and ``scan_clk`` between
``rst_qtr_n`` and ``test_mode`` at x = 186.732 and 187.116 um. Release 1.2 moves these two
about 78.4 um west, to x = 108.300 and 108.588 um in front of bank 6's channel, and the
chip's clock must reach x = 108.3 um. The other 39 south pins keep their order and spread
over the window at the wider pitch. ``scan_in[7]`` stays at x = 179.436 um, and every other
window pin moves east by 0.048 um (``scan_in[6]``) up to 1.056 um (``scan_out[8]``, now at
x = 195.852 um). The feed pins on the west edge and the export pins on the notch edges are
where release 1.1 had them, on the same layers, in the same order, over the same spans at
the same pitches.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide at a 21.6 um
pitch per rail and running north to south. The LEF also gives the M8 straps of the mesh,
which run east to west, as pin shapes. Signals route on M2 to M7 inside the block, and the
LEF obstructs M1 to M7 over the whole L.

The static IR drop of r48 is 2.09% on VDD (14.6 mV) and 2.16% on VSS (15.1 mV) against the
specification's 3% per rail, with the supplies ideal at the M9 pins. The chip grid's drop up
to those pins adds to it. The analysis takes the macro powers that the specification gives
(2.0, 1.2 and 3.5 mW per 256x64, 256x32 and 256x128 macro). Power at TT on the full-rate
workload is 140.6 mW, 3.0 mW of it leakage and 104.5 mW in the SRAM macros, an estimate
(r48).

Test mode and scan
==================

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_core, clk_half, clk_qtr
   * - shift
     - 1
     - 1
     - scan_clk on all three clock muxes, the divider bypassed

``test_mode`` selects ``scan_clk`` at the three clock muxes, bypasses the reset
synchronizers and holds the phase enables and the inputs of the ``half_phase`` and
``qtr_phase`` flops at 0. ``clk_core`` still runs the divider in test mode, but its outputs
are blocked at the muxes. Only the modes func and shift are constrained.

After global routing, the flow moves the select inverters of ``test_mode`` next to their
clock muxes and adds a buffer that drives the net's far pins. With the BUFx4 driver that
the constraints assume at the port, every pin of the net meets the 320 ps slew limit at
every corner (r48).

``test_mode`` must change only while ``scan_clk`` is high. Leaving test mode is a core
reset, because ``test_mode`` also clears the core reset synchronizer. The synchronizer
releases three clk_core edges after ``test_mode`` falls, so ``clk_core`` must run then, and
the block restarts as after a release of ``rst_core_n``. The neighbors then realign to the
phase outputs. This rule came with commit bace557, and r20 is the first routed run with it.
The four-state reset simulation checks it on r48's final netlist (56 test-mode exits).

Full scan uses 16 chains, each inside one clock domain, so no lockup latch is needed.

.. list-table:: Scan chains, r48
   :header-rows: 1
   :widths: 30 20 20

   * - Chains (scan_in, scan_out bit)
     - Clock in func
     - Flops per chain
   * - 0 to 13
     - clk_core
     - 1,359 (chains 0 and 7: 1,358)
   * - 14
     - clk_half
     - 520
   * - 15
     - clk_qtr
     - 515

That makes 20,059 scanned flops. Each ``scan_in`` pin drives a buffer beside it and then
the chain. The flops are SDFH cells, which have only an inverted output, so every flop
inverts the bit that it passes on, and patterns must allow for it. The
scan shift simulation (``scripts/scan_shift/scan_shift.py``) passes through all 16 chains
of r48's final netlist. In shift, every data port is timed on scan_clk with 1,500 ps each
way, counted from the clock arrival at the register nearest the mean scan_clk arrival of
all registers. The export registers, on the clk_qtr tree, are clocked earlier than that
mean. A threshold swap changes a register's clock-pin load, so it moves the mean and can
change the reference register. The ECO therefore repairs hold in rounds and reads the SDC
again before each round. In release 1.1 (r41) 70 of the 533 outputs missed their 0 ps hold
in shift at FF before the ECO, which repaired them in two rounds. In r48 the rounds found
nothing to repair in shift, and the closest output hold in shift is ``export_data[356]`` at
+14.1 ps at FF.

Hand-off views
==============

``make views`` writes the views from the final database of the flow into ``views/`` under
the flow folder (``build/flow/views/`` by default), one OpenROAD session per mode and corner
(``scripts/handoff_views.tcl``). It then writes ``merger_notes.rst``
(``scripts/views_notes.py``) and reads every view back with a tool
(``scripts/check_views.py``), and ``make check-views`` repeats that read-back alone. The
target depends on ``make final``, so it runs any flow stage whose inputs have changed first.

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - File
     - Contents
     - Read back by
   * - ``merger.gds``
     - layout, SRAM macros as the kit's abstracts, the L on the die area layer (235/0)
     - KLayout: top cell, die area the L, notch empty
   * - ``merger.lef``
     - abstract: SIZE of the bounding box, pins, M1 to M7 obstructions over the L, VDD and
       VSS on M8 and M9
     - size against the frozen outline, pins, supply layers, obstructions
   * - ``merger.v``, ``merger_pg.v``
     - netlist without, and with, supply pins and physical-only cells
     - Yosys, and OpenROAD for the supply connections
   * - ``merger_<corner>.lib``, ``merger_<corner>_early.lib`` (SS, TT, FF)
     - late and early timing models of mode func per corner
     - Yosys and OpenSTA, and timed together against the block at sample ports, at most 5 ps
       optimistic
   * - ``merger_func_<corner>.sdc`` (SS, TT, FF), ``merger_shift_<corner>.sdc`` (SS, FF)
     - standalone constraints per mode and corner, sourcing nothing
     - OpenSTA with the netlist and SPEF, which must give the port slacks of the views'
       timing session within 0.5 ps
   * - ``merger.spef``
     - parasitics, one RC corner
     - OpenSTA, in the timing read-back
   * - ``merger_pins.csv``
     - every signal pin with edge, order, layer and position
     - on the outline, in order along each edge, against the netlist's ports and the LEF
   * - ``merger_notes.rst``
     - port figures at the clk_core pin and the clock arrivals behind the SDC
     - header check

The current set was written from r48's final database by these scripts, in the ``make
views`` step of ``make signoff FLOW_DIR=build/flow_r48``. It holds 18 views and passed all 15
checks of the read-back (logs in the views' ``work/check``). With the netlist and SPEF, the
standalone SDC gives every port slack of the views' own timing session
(``work/merger_<mode>_<corner>_ports.csv``) within 0.0 ps in each mode and corner. These
slacks agree with sign-off's timing of r48 (``timing/<mode>/<corner>/sta.tsv``) within
0.001 ps on all 1,066 timed port sides of each mode and corner, in shift with the libraries
below. The timing runs in OpenSTA, which also removes the common-path pessimism on the port
paths, and a timer that does not will see those paths worse by that amount. The read-back
fails on a Liberty file cut short.

The views have these limits:

* The kit's extraction rules hold one process model, and OpenRCX skips extraction when
  asked for a second corner (RCX-0222). There is one RC corner, so one SPEF serves every
  timing corner.
* The kit's technology LEF has no OVERLAP layer, so the LEF cannot carry the L as an
  overlap shape. It gives the bounding box as SIZE and shows the L through its
  obstructions, which leave the notch free on every layer. A tool that takes SIZE as the
  footprint will see the notch as occupied, and the placement of the host DMA controller in
  the notch must be checked against the obstructions or the GDS outline.
* Every timing view (Liberty, SDC arrivals, port figures) rests on the typical-only SRAM
  models and is an estimate.
* In shift, ``scan_en`` holds every clock gate's SE at 1, and OpenSTA passes no edge
  through the kit's ICG cells, whose arc to GCLK carries ``when : "(ENA) + (!ENA * SE)"``.
  The shift SDCs were written, and are read back, with run-time copies of the kit's
  sequential libraries without that line. A chip-level shift run in OpenSTA needs the same
  copies, or every gated register loses its clock.

Known limits
============

The full ``signoff run`` on r48 gives SIGNOFF PASS, with 28 checks passing, the lock
included. Frozen, antenna, rebuilt, levels and faults do not apply. Neither does record,
because the run wrote its figures into runs/signoff.csv with ``--record`` instead of
comparing them. ``make acceptance`` passes: the clock report in func and shift at SS and FF,
scan shift through all 16 chains, and the reset simulation on the RTL, the synthesized and
the final netlist. These limits remain:

* Setup and hold meet in every mode and corner, but with little to spare. The worst setup
  slack is +0.577 ps at SS in func, from ``g_bank[3].u_bank.result_kind[1]`` to
  ``g_bank[3].u_bank.express_valid_q``. The worst hold slack is +0.741 ps at FF, in func and
  in shift alike, from ``u_ingress_b.entry_q[0][203]`` to the scan input of
  ``u_ingress_b.entry_q[1][452]``. The closest input hold is +3.7 ps at FF in func, at
  ``feed_b_data[71]``. Flat timing at the chip, with its own parasitics around the block,
  can take more than that, and the input holds depend on the chip's driver and wire at each
  feed pin.
* The block has 99,982 synthesized cells and 116,716 placed cells after routing and ECO,
  against the requirements' estimate of about 50,000 and the limits file's 100,000. The
  specification's planned size is the 97,849 cells of run r16's synthesis, which release
  1.3's RTL exceeds by 2.2%.
* The Liberty models relate the feed and export ports to clk_core, so the chip must add the
  multicycle paths of Port timing (Liberty models). Their setup and hold are scalars that do
  not follow the slew at the pins.

The routed clk_core paths are still long against their distance from the pin. Of the 16,632
sinks at least 100 um from the pin, 1,900 have a path ratio above 1.3, and the worst is 1.67
(``u_hash.record_b[82]``, 169.3 um of clock wire over 101.5 um). The 1.3 is a target of the
tree's construction and not a limit, and the insertion and skew limits are met.

Estimates
=========

The kit has only typical Liberty views for the SRAM macros, and the constraints give them a
10% derate each way at every corner. These figures rest on those views and are estimates:

* every timing figure through a macro (r48's worst setup path, +0.577 ps from
  ``g_bank[3].u_bank.result_kind[1]`` to ``g_bank[3].u_bank.express_valid_q``, does not pass
  through one, but r20's setup miss of 1.9 ps did),
* every timing view (Liberty models, the arrivals in the standalone SDC, the port figures at
  the clk_core pin),
* the power of 140.6 mW at TT, as far as the macros contribute to it (104.5 mW).

The static IR drop takes the macro powers that the specification assumes (see Power), so it
is an estimate as well.
