==============================
Sequence-gap merger: interface
==============================

.. contents::
   :depth: 2
   :local:

This document gives what is seen at the ports and registers of ``merger``, fully enough
to verify the block from its ports. The design behind it, the window rules and the counter
events are described in ``doc/specification.rst``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 20 36

   * - Port
     - Dir
     - Width
     - Clock
     - Timing budget
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - 941.176 ps period
     - core clock, divided inside the block into clk_half and clk_qtr
   * - scan_clk
     - in
     - 1
     -
     - 5,000 ps period
     - scan shift clock, mode shift only
   * - rst_core_n
     - in
     - 1
     - async
     - 940 ps to synchronizer
     - block reset, active low
   * - rst_half_n
     - in
     - 1
     - async
     - 940 ps to synchronizer
     - feed-side reset, active low
   * - rst_qtr_n
     - in
     - 1
     - async
     - 940 ps to synchronizer
     - export-side reset, active low
   * - feed_a_data
     - in
     - 256
     - clk_half
     - input delay 940 ps
     - beat of a record
   * - feed_a_valid
     - in
     - 1
     - clk_half
     - input delay 940 ps
     - beat offered
   * - feed_a_last
     - in
     - 1
     - clk_half
     - input delay 940 ps
     - high on beat 1, low on beat 0
   * - feed_a_ready
     - out
     - 1
     - clk_half
     - output delay 940 ps
     - beat accepted at the next clk_half edge if valid is high
   * - feed_b_data, feed_b_valid, feed_b_last, feed_b_ready
     - as feed A
     - as feed A
     - clk_half
     - as feed A
     - feed B
   * - export_data
     - out
     - 512
     - clk_qtr
     - output delay 1,500 ps
     - record, or configuration reply
   * - export_valid
     - out
     - 1
     - clk_qtr
     - output delay 1,500 ps
     - record offered
   * - export_ready
     - in
     - 1
     - clk_qtr
     - input delay 1,500 ps
     - host takes the record at the next clk_qtr edge
   * - half_phase
     - out
     - 1
     - clk_core
     - output delay 470 ps
     - high in the clk_core cycles that end with a rising clk_half edge
   * - qtr_phase
     - out
     - 1
     - clk_core
     - output delay 470 ps
     - high in the clk_core cycles that end with a rising clk_qtr edge
   * - test_mode
     - in
     - 1
     - clk_core, scan_clk
     - 470 ps func, 1,500 ps shift
     - 0 in func, 1 in shift (selects scan_clk, bypasses the reset synchronizers, and holds
       the phase enables and the inputs of the half_phase and qtr_phase registers at 0)
   * - scan_en
     - in
     - 1
     - clk_core, scan_clk
     - 470 ps func, 1,500 ps shift
     - 0 in func, 1 in shift
   * - scan_in
     - in
     - 16
     - scan_clk, clk_core
     - 1,500 ps shift, 470 ps func
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk, clk_core
     - 1,500 ps shift, 470 ps func
     - scan chain outputs, low in the RTL and stitched by the flow

Budgets count from the mean clock arrival at the port registers of the port's clock. The
minimum input and output delay is 0 ps everywhere. In mode shift every data port is timed at
scan_clk with 1,500 ps each way. The reset ports are asynchronous, bounded at 940 ps from
the port to their synchronizers, with no hold requirement. The feeds are driven by
BUFx4_ASAP7_75t_R and loaded with 10 fF, the export with 5 fF (the neighbor abuts), the
other ports with 10 fF. Feed and export data go straight into or out of a flop. The only
logic between a port and its flop is on these deliberate exceptions:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Port
     - Logic
     - Path left for it
   * - feed_a_ready, feed_b_ready
     - ``ready_q & half_rst_n``
     - 1,882 - 940 - 56 = 886 ps
   * - export_valid
     - ``valid_q & qtr_rst_n``
     - 3,765 - 1,500 - 113 = 2,152 ps
   * - export_ready
     - load enable of the 512-bit export register and its valid
     - 3,765 - 1,500 - 113 = 2,152 ps

Clock phase at the ports
------------------------

clk_half rises at every second clk_core edge and clk_qtr at every fourth, edge-aligned to
clk_core, and the two never rise at the same edge. A clk_core edge is a clk_half edge
exactly when ``half_phase`` was high in the clk_core cycle before it, and a clk_qtr edge
exactly when ``qtr_phase`` was. After ``rst_core_n`` rises, clk_half first rises at clk_core
edge 4 and clk_qtr at edge 5 (edge 1 is the first clk_core edge after the release, with
setup met). ``qtr_phase`` is first high in the cycle ending at edge 5, ``half_phase`` in the
cycle ending at edge 6. The edge-4 rise of clk_half is not announced. If the release falls
inside the setup window of the synchronizer, every edge number moves by one.

Feed handshake
==============

A beat transfers at a clk_half edge where ``feed_x_valid`` and ``feed_x_ready`` are both
high just before the edge. The source keeps valid, data and last stable until the beat is
accepted. ``feed_x_ready`` changes only just after a clk_half edge, except that it falls at
once when ``rst_core_n`` is asserted.

At full rate a feed delivers one beat per clk_half cycle, so a record every two clk_half
cycles. With both feeds at full rate carrying the same records (B lagging A), uniformly
hashed flows and ``export_ready`` always high, neither ready falls in steady state.

A record is two beats: beat 0 with ``last`` low, beat 1 with ``last`` high. Record bits
255:0 are beat 0 and bits 511:256 beat 1. Expecting beat 0, a beat with ``last`` high is
discarded and counted in the feed's framing counter. Expecting beat 1, a beat with ``last``
low is counted, the held beat 0 is discarded, and the new beat becomes beat 0. After a feed
reset the ingress expects beat 0.

.. list-table:: Data record header (beat 0)
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Notes
   * - 15:0
     - flow ID
     - 0xFFFF is a configuration request on feed A and is dropped on feed B
   * - 63:32
     - sequence
     - modulo 2^32 per flow
   * - 127:64
     - timestamp
     - receive time from the feed's MAC, on one time base for both feeds; orders the
       export across flows

Export handshake
================

A record transfers at a clk_qtr edge where ``export_valid`` and ``export_ready`` are both
high just before the edge. The block keeps ``export_data`` stable while ``export_valid`` is
high and ``export_ready`` is low. The export register loads at a clk_qtr edge when it is
empty or ``export_ready`` is high, so with ``export_ready`` held high and records waiting
the block offers a new record in every clk_qtr cycle. ``export_data`` carries a data record
unchanged, or a configuration reply. Its value is not defined while ``export_valid`` is low.

Every copy of a data record that was accepted on a feed and passed the framing check is
exported once, dropped as a duplicate or a table conflict (both counted), dropped as a late
record below its flow's start (counted lost), or discarded by a feed or core reset before
its decision placed it (not counted). Per flow, data records leave in sequence order. While
a flow keeps its entry, every sequence between two of its exported records that was not
exported is counted once in its loss count and in LOST. A flow's start is its lowest
sequence that was exported or counted lost. A record that arrives below the start, by at
most 63 below the flow's next expected sequence E and while fewer than 63 sequences have
been decided since the entry was taken, moves the start down to itself, and it and every
sequence up to the old start are counted lost once. Any other record below E is a
duplicate.
Records of different flows leave in timestamp order among the heads of the
four staging paths (direct A, direct B, release, reply), with equal timestamps going to the
path listed first. This is not a global sort: a record may leave before one with a smaller
timestamp that is still in the pipeline or held back by its own flow's order.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Reset
     - Ports in reset
     - After the reset
   * - rst_core_n
     - ``feed_x_ready`` and ``export_valid`` fall at once on assertion. ``half_phase`` and
       ``qtr_phase`` low from the next clk_core edge
     - Registers at reset values, counters zero, every flow entry empty.
       ``feed_x_ready`` rises right after clk_core edge 262 after the release, and the first
       beat can transfer at edge 264.
   * - rst_half_n
     - both ``feed_x_ready`` fall right after R, the third clk_half edge counted from the
       first that samples the reset low. A beat that transfers at R is discarded. A record
       whose beat 1 transfers at R - 2 or later is discarded (a configuration record on
       feed B whose beat 1 transfers at R - 2 may still be counted in CONFIG_B), and one
       whose beat 1 transfers at R - 4 is decided only when it waits at most one cycle for
       its lookup. A record
       that waits under rule 7, or whose lookup ends in a wait, is discarded, and the last
       register request is answered in the cycle that ends at R.
     - ``feed_x_ready`` rises right after the clk_half edge that follows L, the third
       clk_half edge that samples the reset high. Flow state, rings, staged records,
       export, registers and counters are unchanged, and the ingress expects beat 0.
   * - rst_qtr_n
     - ``export_valid`` falls right after Q, the third clk_qtr edge counted from the first
       that samples the reset low. A handshake at Q completes.
     - ``export_valid`` rises right after the clk_qtr edge that follows the release of
       ``qtr_rst_n``, with the oldest record whose handshake had not completed. Nothing is
       lost or repeated

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 40

   * - Reset
     - Minimum low time
   * - rst_core_n
     - 4 clk_core periods
   * - rst_half_n
     - 2 clk_half periods (4 clk_core)
   * - rst_qtr_n
     - 2 clk_qtr periods (8 clk_core)

The resets may be asserted in any order and at any time, alone or together, and released
in any order.

Configuration
=============

Configuration requests are data records on feed A with flow ID 0xFFFF. Every request gets
exactly one reply on the export, ordered among the records by the request's timestamp,
unless a feed reset discards it while it waits for a reply credit or a grant.
Requests are handled in the order they arrive on feed A.

.. list-table:: Request (record bits)
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Value
   * - 15:0
     - flow ID
     - 0xFFFF
   * - 31:16
     - opcode
     - 0x0001 read register, 0x0002 write register, 0x0003 read flow
   * - 63:32
     - sequence
     - any, returned in the reply
   * - 127:64
     - timestamp
     - receive time from feed A's MAC, as for a data record; orders the reply on the export
   * - 143:128
     - address
     - register address, or flow ID for a flow read
   * - 191:160
     - write data
     - for a register write
   * - other
     -
     - ignored

.. list-table:: Reply (record bits)
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Value
   * - 15:0
     - flow ID
     - 0xFFFF
   * - 30:16
     - opcode
     - request bits 30:16
   * - 31
     - error
     - 1 for an unknown opcode or an unknown register address
   * - 63:32
     - sequence
     - request sequence
   * - 127:64
     - timestamp
     - request timestamp
   * - 143:128
     - address
     - request address
   * - 191:160
     - register value
     - the register for a read, the register after the write for a write, 0 for a flow
       read or an error
   * - 255:192
     - state word
     - the entry's state word for a flow read (layout in the specification), else 0
   * - 287:256
     - window word
     - the entry's window word for a flow read, else 0
   * - other
     -
     - 0

A flow read returns the entry that the flow ID hashes to, as stored, whether or not its
tag matches. It returns the state after every decision granted before it and none after. It
does not update the entry's seen time.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - RO
     - 0x4D524731
     - block identifier (a write is ignored and the reply carries the ID)
   * - 0x0001
     - TICK_CYCLES
     - RW, bits 15:0
     - 4096
     - core cycles per time tick (a write below 1024 stores 1024)
   * - 0x0002
     - TIMEOUT
     - RW, bits 2:0
     - 4
     - timeout T in ticks (a write of 0 stores 1)
   * - 0x0010
     - DUPLICATES
     - RO, write clears
     - 0
     - records dropped as duplicates (a record that rule 3 counts lost is counted in LOST
       instead)
   * - 0x0011
     - PARKED
     - RO, write clears
     - 0
     - records parked
   * - 0x0012
     - RELEASED
     - RO, write clears
     - 0
     - records released from the rings
   * - 0x0013
     - TIMEOUTS
     - RO, write clears
     - 0
     - gap closures by timeout
   * - 0x0014
     - LOST
     - RO, write clears
     - 0
     - sequences counted lost
   * - 0x0015
     - CONFLICTS
     - RO, write clears
     - 0
     - records dropped as table conflicts
   * - 0x0016
     - FRAMING_A
     - RO, write clears
     - 0
     - framing errors on feed A
   * - 0x0017
     - FRAMING_B
     - RO, write clears
     - 0
     - framing errors on feed B
   * - 0x0018
     - CONFIG_B
     - RO, write clears
     - 0
     - configuration records dropped on feed B

Counters are 32 bits and saturate at 0xFFFFFFFF. A write to a counter clears it, whatever
the write data, and the reply value is 0. Bits of the write data above a register's width
are ignored and read back as 0. Every other address is unknown: the reply has the error bit
set, and a write changes nothing.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is given below, or the
order is stated to be free. Where it is free, the testbench must accept every allowed
outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both feeds want one bank in one cycle
     - The bank grants one lookup and the other waits for the bank's next free slot, two
       cycles later, unless a release step or an overdue sweep visit takes that slot, or
       the granted lookup moves E of a flow with a record in the ring, which holds the
       bank's feed requests for that cycle and, when it starts a run, until the run ends.
       No record is dropped. Per bank the feeds alternate: the feed that was not granted
       last on that bank goes first, counting every lookup, retry and flow read granted
       since the core reset (feed A when neither has been granted). When both carry the
       same record, the copy granted first is exported with its own timestamp and payload,
       and the other is a duplicate. Of two copies whose beats 1 transfer at different
       clk_half edges, the earlier is granted first unless it waits behind an earlier
       record of its feed or another operation of its bank; otherwise either copy may be
       exported.
   * - Park write and release read on the ring port in one cycle
     - The write goes first and the read follows one cycle later. Nothing is visible at
       the ports except timing.
   * - Park writes from both feeds in one cycle
     - Feed A writes first. Feed B's record register holds its record one cycle more,
       which delays feed B only.
   * - Release steps of several banks in one cycle
     - One release step is granted per cycle over all banks, round robin from the bank
       served last.
   * - A release step and a lookup of the same flow
     - The release step that continues a run is granted before any later lookup of its
       bank, and the lookup sees the updated E and window. The bank takes no lookup or
       flow read from the result cycle of a decision that moves E of a flow with a record
       in the ring until the run's last step is granted and every slot that the run
       released has been read out of the ring, also while a step waits for a release
       credit. A retry that waited for a full ring is therefore decided only after those
       slots are free.
   * - A gap filler against the timeout of its gap
     - Whichever the bank grants first decides. A timeout closure has the lowest priority
       in its bank and is not granted while the bank holds a feed request back, so a filler
       that the bank could grant, or holds back, goes first and leaves directly. A filler
       that waits for a direct staging credit or for the order-number guard can be passed
       by the closure, and is then a duplicate with its sequence counted lost. A record
       waiting under rule 7 above the gap closes it on its retry when it goes first (LOST
       counts the gap, TIMEOUTS does not), and the closure counts it otherwise. A filler that arrives after the closure is a duplicate and its
       sequence stays counted lost.
   * - A sweep visit and a lookup of the same entry
     - The bank serializes them, and the order has no visible effect: a lookup with a
       matching tag sets seen again whether or not the entry was just marked expired, and
       a lookup with another tag may take over either way, since the sweep expires an
       entry only when it has been idle for more than T (with T unchanged since).
   * - Configuration flow read and a lookup of the same flow
     - The bank serializes them. A flow read comes from the feed A record register, so
       against a lookup from feed B in the same cycle the alternation above decides. The
       reply shows the state after every decision granted before the read and none
       after.
   * - A takeover against parked records
     - A record whose tag differs from a valid entry that still has a parked record, a set
       window bit, or an idle time of T or less is dropped and counted in CONFLICTS. The
       parked records leave or time out as usual.
   * - A record of the same flow after its entry was marked expired
     - The entry keeps its flow. A record with a matching tag is decided against the stored
       E and window, and sets seen again.
   * - export_ready against rst_qtr_n
     - A handshake at the clk_qtr edge where ``qtr_rst_n`` falls (the third edge that
       samples the reset low) completes and is not repeated. A record offered and not
       taken before that edge is offered again first after the reset.
   * - A beat in the cycle a feed's ready falls
     - Ready is low for the whole clk_half cycle before the edge, so the beat does not
       transfer and the source keeps offering it. It transfers at the first edge with
       ready high. After a feed reset that beat is taken as beat 0 (a beat with ``last``
       high is then a framing error). A ready that falls by ``rst_core_n`` accepts no beat,
       because clk_half stops.
   * - A configuration write of TICK_CYCLES against the running tick
     - The tick counter keeps counting. From the cycle after the write, the next tick comes
       when the count reaches the new value, or at once when the count has already passed
       it. Every later interval is the new value.
   * - A configuration write of TIMEOUT against ticking ages
     - From the cycle after the write, every slot age and idle time is compared with the
       new T. A slot already at the new T or above asks for a gap closure without waiting
       for a tick.
   * - A counter clear against an increment in the same cycle
     - The clear wins. Events reach a counter two core cycles after the result cycle of
       the decision that causes them (three for LOST), or one cycle later for a record
       below E (rule 3), and those that reach it in the cycle of the clear are not
       counted.
   * - Records of one flow waiting under rule 7 on both feeds
     - Each retry is a lookup at feed priority, so the bank alternates them and the order
       is free. Example with the bank's ring full: E = 101, 101 lost on both feeds, 103 to
       132 parked, 102 waiting on A and 133 on B. If B's retry comes first, 101 and 102 are
       counted lost, 103 to 133 leave, and A's 102 is then a duplicate. If A's comes first,
       101 is counted lost and 102 leaves before 103 to 133. Either way no sequence leaves
       twice or both leaves and counts as lost.
   * - Two configuration requests
     - They are handled in feed A order, and each reply shows the registers after every
       earlier request.
   * - A register read against a counter increment in the same cycle
     - Free: the reply shows the value before or after that increment.
