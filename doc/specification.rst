==================================
Sequence-gap merger: specification
==================================

.. contents::
   :depth: 2
   :local:

The design
==========

The merger receives one telemetry stream on two redundant 100GbE feeds, A and B, and gives
the host one copy of it. Every record appears once on the export, in sequence order for its
flow, or is counted as lost. A late record below its flow's start is counted lost only
while it lies at most 63 sequences below what the flow expects next (see Window rules).
Records are 64 bytes. Each feed delivers a record as two
256-bit beats on clk_half, and the host takes one 512-bit record per clk_qtr cycle on the
export.

Both feeds carry the same records, so the rate of unique records equals the export rate
exactly. A feed at full rate offers one record every two clk_half cycles (four clk_core
cycles), and the export takes one record per clk_qtr cycle (also four clk_core cycles).
The export path therefore must never leave a clk_qtr cycle idle while a record is ready,
and every unit between the feeds and the export is sized for one record per four core
cycles from each feed.

.. list-table:: Rates
   :header-rows: 1
   :widths: 30 25 45

   * - Quantity
     - Value
     - Derivation
   * - clk_core
     - 1.0625 GHz
     - 941.176 ps
   * - Records per feed
     - 265.6 M/s
     - one record per four clk_core cycles
   * - Export records
     - 265.6 M/s
     - one record per clk_qtr cycle
   * - Lookups offered to the banks
     - 0.5 per core cycle
     - both feeds, one record each per four cycles
   * - Unique records
     - 0.25 per core cycle
     - half the offered records are second copies

The block is implemented flat as one level, ``merger``, in ASAP7 with OpenROAD-flow-scripts.
It holds 21 SRAM macros and about 50,000 placed instances. A flat build puts the three clock
trees into one clock tree run, which is where the skew at the clock crossings is decided.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 12 66

   * - Module (instance)
     - Clock
     - Function
   * - merger_clock_reset (u_clock_reset)
     - all
     - divider counter, clock muxes, reset synchronizers, phase enables and phase outputs
   * - merger_ingress (u_ingress_a, u_ingress_b)
     - half, core
     - feed input registers, capture into the core, beat assembly, framing check,
       record buffer of three records
   * - merger_hash (u_hash)
     - core
     - one record register per feed, which holds a record from its hash until its
       decision (waiting records included), the flow hash, and the diversion of
       configuration records
   * - merger_arbiter (u_arbiter)
     - core
     - grants each bank at most one operation every two cycles among the feeds, release
       steps, timeout closures and sweep visits, and runs the initialization and expiry sweeps
   * - merger_flow_bank (g_bank[0..7].u_bank)
     - core, gated
     - state and window macros, write-back register and bypass, window rules, ring slot
       flags, tags and ages
   * - merger_release (u_release)
     - core
     - ring data and descriptor macros, park writes and release reads
   * - merger_merge (u_merge)
     - core
     - four staging paths of MERGE_DEPTH entries, timestamp selection, per-flow order check
   * - merger_export (u_export)
     - core, qtr
     - core-side holding and keep registers, export register and handshake
   * - merger_config (u_config)
     - core
     - registers, counters, configuration requests and replies

SRAMs, clock gates, clock muxes and reset synchronizers sit behind the wrappers
``merger_sram_256x64``, ``merger_sram_256x32``, ``merger_sram_256x128``,
``merger_clock_gate``, ``merger_clock_mux`` and ``merger_sync``. Ports and registers, with
their timing and the outcome of every pair of requests that can meet, are specified in
``doc/interface.rst``.

Records
=======

A record is two beats on a feed: beat 0 with ``feed_x_last`` low, then beat 1 with
``feed_x_last`` high. Record bits 255:0 are beat 0 and bits 511:256 are beat 1. The header
lies in beat 0.

.. list-table:: Record header
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Use
   * - 15:0
     - flow ID
     - selects the flow entry (0xFFFF is reserved for configuration)
   * - 63:32
     - sequence
     - per-flow sequence number, compared modulo 2^32
   * - 127:64
     - MAC timestamp
     - merge order on the export

The export carries the 512-bit record unchanged. Bits 31:16 and the payload are not
interpreted, except in configuration requests.

Framing
-------

The ingress checks ``last`` on every beat. Expecting beat 0, a beat with ``last`` high is a
framing error and is discarded. Expecting beat 1, a beat with ``last`` low is a framing
error, the held beat 0 is discarded and the new beat is taken as beat 0. Each error counts
once in the feed's framing counter. A record goes on to the hash only after beat 1 has
passed the check, so a record that fails it never touches its flow's state.

Flow table
==========

Hash
----

The 16-bit flow ID selects one of 8 banks, an index within the bank and a 5-bit tag::

   bank  = id[2:0] ^ id[13:11]
   index = id[10:3] ^ {id[15:11], id[15:13]}
   tag   = id[15:11]

For a fixed tag the map from id[10:0] to (bank, index) is one-to-one, so two flow IDs that
differ only in bits 10:0 never share an entry. IDs that differ in the tag can share one,
and the tag tells them apart. With 2,048 active flows of random ID, about 540 of the 2,048
entries (1 - 2/e of them) are wanted by two or more flows, so the takeover rule below
matters in normal operation.

State and window words
----------------------

Each bank holds 256 entries in two single-port macros, a 256x64 state macro and a 256x32
window macro.

.. list-table:: State word (256x64 macro)
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - E
     - expected sequence, the next sequence to export
   * - 47:32
     - loss
     - sequences counted lost for this flow, saturating at 0xFFFF
   * - 51:48
     - seen
     - time code of the last record of the flow (15 means expired)
   * - 56:52
     - tag
     - flow ID bits 15:11
   * - 62:57
     - span
     - sequences decided since the entry was initialized, saturating at 63
   * - 63
     - valid
     - the entry holds a flow

Window bit k is set when sequence E+k is parked in the bank's ring. Bit 0 is set only while
a run waits for its release steps. The release engine finds a record's slot from the slot
tags, so the state word holds no ring pointer.

The span tells a late record of the flow from one that it has already decided. It is 1 when
the entry is initialized, rises by k whenever E moves by k, up to 63, and is set by rule 3
when a late record moves the start down. While it is below 63, E - span is the lowest
sequence of the flow that was released or counted lost, which we call the flow's start.
The state word has no bit left, so the span stops at 63. A late record more than 63 below E
is therefore taken for a duplicate even when it lies below the start. For the first records
of a new flow this needs the lagging feed to trail by 63 or more sequences of that flow.

Window rules
============

A data record is decided in the decide cycle of its lookup (see the flow-state pipeline).
Sequence numbers are compared in serial arithmetic modulo 2^32. For a record with sequence
s on an entry (E, w), d = s - E. The rules are applied in this order.

1. The entry is not valid. The entry is initialized (tag, E = s, loss 0, w = 0), the record
   is released directly, E becomes s+1 and the span 1.
2. The entry is valid with another tag. The record takes the entry over only when the entry
   is expired or idle for more than T ticks, its window is empty and none of its ring
   slots is occupied. It then initializes the entry as in rule 1. Otherwise the record is
   dropped and counted as a table conflict. Sequences of the previous flow are not counted
   lost.
3. d lies in [2^31, 2^32), so s is below E by u = E - s. When span < u <= 63, s lies below
   the flow's start and was never decided. The record is dropped, the u - span sequences
   from s up to the start are counted lost (loss += u - span), and the span becomes u, so s
   is the new start.
   Otherwise the record is a duplicate, dropped and counted.
4. d < 32 and w[d] = 1. The record is a duplicate, dropped and counted.
5. d = 0. The record is released directly, E becomes s+1 and the window shifts right by one.
   If the new w[0] is 1, the release engine continues with the run. A record at E is
   released directly also when the window is not empty. The decision order (see Merge)
   keeps its successors behind it, so it does not have to pass through the ring.
6. 0 < d < 32, w[d] = 0 and the bank's ring has a free slot. The record is parked: w[d] is
   set, a ring slot is tagged (index, s mod 32) with age 0, and the record is counted as
   parked.
7. d >= 32 (beyond the window), or 0 < d < 32 with the bank's ring full. The record waits in
   its record register and is looked up again at feed priority. A retry applies rules 3 to 6
   again, so it parks when the record now lies in the window and the ring has a free slot.
   Otherwise, when the window holds a parked
   sequence p = E + tz(w) below s, the gap below p is closed (loss += tz(w), E = p) and the
   release engine releases the run that starts at p, while the record keeps waiting. When no
   parked record lies below s, the gap below s is closed (loss += d, E = s), the record is
   released directly, E becomes s+1, the window shifts right by d+1 (it becomes 0 when
   d >= 32) and the release engine continues with any run that follows. E never moves
   backwards. The waiting record holds up only its own feed.
8. Every record whose tag matches a valid entry, duplicates and waiting records included,
   sets seen to the current time code.
9. A ring slot whose age reaches T closes its flow's gap. When w[0] = 0 and w is not zero,
   loss += tz(w), E += tz(w), the window shifts right by tz(w), and one timeout is counted.
   The release engine then releases the run. This repeats while any slot of the flow stays
   at age T or more. A slot whose record has already been released no longer counts.
10. Release step. While w[0] = 1, the record at E leaves its ring slot for the release path,
    E += 1, the window shifts right by one, the slot is freed and one release is counted.
    Each release step is one operation through the bank pipeline.
11. The global LOST counter adds every increment of a flow's loss count, before the per-flow
    16-bit saturation.

Here tz(w) is the number of trailing zeros of w. The first lookup of a record under rule 7
only waits, and gap closures and the jump come from its retries. No lookup finds w[0] set,
because the bank takes no lookup while a run is under way (see Rings and release). A run is the sequence of parked
records at E, E+1, and so on up to the first clear window bit.

Example: a gap filled by the other feed
---------------------------------------

Flow X has E = 100. Feed A loses 100, and 101, 102 and 103 arrive on A and are parked
(w = 0b1110). Sequence 100 then arrives on feed B, with d = 0. By rule 5 it is released
directly and E becomes 101. The new w[0] is 1, so the release engine moves 101, 102 and 103
to the release path in three release steps, and E ends at 104. The decision order keeps 100
ahead of 101 in the merge, even when 100 waits in the direct B path behind a record with a
smaller timestamp.

The ring being full makes no difference to 100, because a record at E is never parked.
It matters for a record above E. Take the same start (E = 100, 101 to 103 parked) with the
ring full, and let 105 arrive on feed A. It cannot park, so it waits in its record register
by rule 7. On its first retry the lowest parked sequence, 101, lies below it, so the gap at
100 is closed (one sequence lost, E = 101) and the release engine moves 101 to 103 out
(E = 104), which frees their slots. On a later retry 105 lies in the window with a free slot,
so it parks at d = 1. When 104 and then 100 arrive on feed B, 104 is released directly and
105 follows it from the ring, and 100 is a duplicate. Had the ring still been full at that
retry, no parked record would have lain below 105, so 104 would have been counted lost and
105 released directly.

A new flow's first record need not be its lowest. Let feed A lose 500 of a new flow and
deliver 501, which initializes the entry (E = 502, span 1). Feed B lags and delivers 500
and 501. For 500, u = 2 exceeds the span, so 500 is counted lost and the span becomes 2.
B's 501 (u = 1) is a duplicate.

Time, timeout and sweep
-----------------------

A global tick occurs every TICK_CYCLES core cycles (at least 1,024, 4,096 after reset). The
current time code ``now`` counts ticks modulo 15 (codes 0 to 14), and seen code 15 means
expired. The idle time of an entry is (now - seen) mod 15 for seen other than 15. Each ring
slot has a 3-bit age that is 0 when the record is parked and rises by one, saturating at 7,
on every tick. T is the TIMEOUT register (1 to 7 ticks, 4 after reset).

A background sweep visits the entries of each bank in turn, one visit owed per window of 16
core cycles (bank b at cycle b of the window, so the banks are not all busy together). A
visit waits below the feeds and builds a debt while the bank is busy. At a debt of 8 the
next visit goes ahead of every other request of the bank, so a bank kept fully busy by both
feeds delays its visits by at most 128 cycles without costing the feeds anything. Every
entry is visited at least once every 4,096 + 130 cycles. The sweep marks an entry expired
when the entry is valid, its idle time exceeds T, its window is empty and none of its ring
slots is occupied (a released record that still waits for its ring read counts as occupied).
An expired entry keeps its flow: a later record with the same tag is decided against the
stored E and window and sets seen again.

The 4-bit time code cannot wrap unseen, for this reason. All slots of a flow were parked
at or before its last record, so every one of them has reached age T when the idle time
reaches T, and rule 9 has emptied the window by then. From idle time T+1 on, the entry can
be expired. A sweep pass of at most 4,226 cycles spans at most 4 ticks (TICK_CYCLES is
at least 1,024), so the sweep marks the entry by an idle time of (T+1) + 4 = 12 for the
largest T of 7, below the wrap at 15. Any pass shorter than 7 ticks would do. The argument
assumes that timeout closures are granted, which a bank kept fully busy by both feeds can
delay (see Protocol models).

.. list-table:: Times that follow from the tick
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Core cycles after the cause
     - At reset values (T = 4, 4,096)
   * - Parked record times out (age reaches T)
     - (T-1) x TICK_CYCLES to T x TICK_CYCLES
     - 12,288 to 16,384 (11.6 to 15.4 us)
   * - Entry may be taken over (idle > T)
     - T x TICK_CYCLES to (T+1) x TICK_CYCLES
     - 16,384 to 20,480 (15.4 to 19.3 us)

A takeover sooner than the lag between the feeds would let the lagging feed's copies of two
flows take the entry back in turn, and both would leave twice. T x TICK_CYCLES core cycles
must therefore exceed the largest lag between feed A and feed B. At the reset values this
is 16,384 cycles (15.4 us).

Flow-state pipeline
===================

Each bank macro has one port. An operation granted in cycle G presents its address to both
macros at the end of G, and at the same edge the bank copies the record's sequence, tag and
retry flag from the record register. In the decide cycle D that follows, the read data, or
the bank's write-back register when the previous operation of the bank touched the same
entry (a select registered at G), is classified by the window rules, and the old words are
copied into the write-back register. In the result cycle W the field updates are applied to
the write-back register (E, loss, span, seen, tag, valid and the new window), a direct record is
written into its staging path and a parked record takes its ring slot (the ring write
follows one cycle later). The write-back goes to both macros in the first cycle after W
without a read, which is always before the next decision of the bank. A bank starts at
most one operation every two cycles, so at full load the port alternates read and write and
an updated word reaches the next lookup of the same entry through the bypass.

Cycle D is the longest path of the design: macro clock-to-output (218 ps in the typical
view, with a 10% derate because no slow view exists), the bypass multiplexer and the
classification. To keep D short, the window test compares E directly with s and with
s - 32, the test for s below E uses two magnitude compares, tz(w), idle time, tag compare
and slot occupancy are ready before the macro data arrives, and every field update waits
for the result cycle. The bank's own copy of the sequence keeps the wire from the record
registers out of D and W, and the state and window words have a bypass select each, to
halve its load. The result kind leaves the bank one-hot, so the record registers, the
release queue and the merge decode it with no more than an AND and the OR over the banks.

Bank port load
--------------

Every operation on a bank (a lookup, a flow read, a release step, a timeout closure or a
sweep visit) reads both macros in one cycle and may write them back in another, so a bank
starts at most one operation every two cycles. The capacity is 0.5 operations per cycle.

.. list-table:: Bank load (operations per core cycle, one bank, uniform flows)
   :header-rows: 1
   :widths: 30 15 55

   * - Source
     - Load
     - Derivation
   * - Feed lookups
     - 0.0625
     - both feeds, 0.5 lookups per cycle over 8 banks
   * - Release steps
     - 0.031 at most
     - at most the unique rate, 0.25 per cycle over 8 banks
   * - Sweep visits
     - 0.0625
     - one entry per 16 cycles
   * - Total
     - 0.156
     - 31% of the capacity of 0.5

Each bank chooses among its requests in this order:

1. a sweep visit with a debt of 8,
2. a release step (one per cycle over all banks, round robin, only with a release staging
   credit),
3. the feed record registers, alternating between A and B when both want the bank (the
   order is the interface's row "Both feeds want one bank in one cycle"), except while a
   run of the bank is under way (see Rings and release). A lookup needs a direct staging
   credit of its own feed, a flow read a reply credit,
4. a sweep visit with any debt,
5. a timeout closure.

A conflict between the feeds on one bank costs the losing feed two cycles, which its record
buffer absorbs, unless the granted lookup starts a run. The losing feed then waits for the
whole run, about four cycles a record once the release credits are taken. With every record in one bank the two feeds alone would offer one lookup
every two cycles, the full capacity, so the sweep and release steps would then slow the
feeds. The full rate is required for uniformly hashed flows only.

Rings and release
=================

Each bank owns a ring of 32 slots. All eight rings share five macros at address
{bank[2:0], slot[4:0]}: four 256x128 data macros (macro K holds record bits 128K+127:128K)
and one 256x64 descriptor macro, which holds the sequence, flow ID, bank and index of the
parked record. Each slot has flags in flops beside its bank (valid, ready, leaving), a tag
(flow index, sequence mod 32) and a 3-bit age. A park takes the lowest free slot of its bank
in the result cycle. Its record register keeps the ring address in a flop at the end of that
cycle and writes the record into the ring in the next one, so the ring port sees only
registered requests from across the die.

When a decision moves E and leaves bit 0 of the new window set, the slot whose tag is the
flow's index and the new E mod 32 is marked ready. Each bank offers one registered service
request per cycle: an express release request from the result cycle that has just set a
ready flag, otherwise a release step for the lowest ready slot, otherwise a timeout closure
for the slot under a scan pointer (one slot per cycle) when that slot is valid, not ready,
not leaving and at age T or more. The pointer stays on such a slot until its closure is
granted. A granted release step moves its slot from ready to leaving and pushes the slot
address into the release queue (MERGE_DEPTH entries, in decision order). At its own result
cycle it marks the next slot of the run ready, so a run moves one record every three cycles
while the release path has credit. Without credit the step waits, and a long run soon does,
because the export takes one record every four cycles.

While a run is under way its bank takes no lookup or flow read. The bank holds the feeds off
from the result cycle of a decision that moves E of a flow with a record in the ring, which
is the cycle that can set the run's first ready flag, for as long as it offers a release
request, which lasts until the last step of the run is granted, and until every slot that
it released has been freed by its ring read. Every later lookup of the bank therefore sees
the E and window that the run left, and a retry that waited for a full ring finds the slots
that the run gave back. While the bank holds a feed request back, it grants no timeout
closure either, because the held record may be the filler of the gap that the closure would
count lost. The hold needs the export to take the run's records, so a feed whose record
wants the bank waits as long as the release path waits for export slots. With both feeds
timestamped from one time base the release path gets its turn within a few export slots. While bit 0 of a flow is set only
release steps move its E, so the ready slot always holds the record at E.

Ring port load
--------------

Parking writes and release reads share the single port of the ring macros. Park writes go
first (feed A before feed B), then the oldest queued release read. The read data goes
straight into the release staging path in the next cycle, and the slot is freed in its bank
in that same cycle, from a register beside the ring. Every parked record is written once and
read once, and neither can exceed the unique rate of 0.25 records per cycle for long, so the
port carries at most 0.5 accesses per cycle.
A parked record holds its record register one cycle past the result cycle, and a park that
loses the port to the other feed holds it one more cycle.

Merge and export
================

The merge has four staging paths: direct A, direct B, release and reply. Direct and release
entries hold the 512-bit record, its flow index ({bank, index}, 11 bits) and an 8-bit
decision order number. Reply entries hold the 256 bits of the reply that can be nonzero.

A global order counter steps at the end of each cycle in which any bank's result is a
direct or released record, and every such record of that cycle takes the current value
(they are in different banks, so of different flows). Direct records take it when their
staging entry is written, released records when they enter the release queue. Per flow the
numbers therefore follow sequence order. They are compared modulo 256. To keep that
comparison exact, no lookup or release step is granted while a staged head or a queued
release is 64 or more numbers behind the counter.

In every cycle the merge registers which heads are eligible and how their timestamps
compare, and in the next it registers the pick. A direct head is eligible when no entry of
the other two record paths, and no entry of the release queue or its read stage, holds the
same flow with an earlier number. A release head is checked against the two direct paths
only, because queued releases are younger than it. Replies need no check. Among eligible
heads the smallest timestamp (unsigned 64 bits) wins, and equal timestamps go to the lower
path in the order direct A, direct B, release, reply. A path whose head has just left waits
two cycles until its new head has been checked, so one path can send a record every three
cycles and the export takes one every four. Each path is a FIFO, so the record with the
earliest number of all is always at a head and eligible, and the merge cannot deadlock.

Staging credits
---------------

Each path counts its entries in use, reserved or staged. A grant reserves one: a lookup on
feed A in direct A, on feed B in direct B, a flow read in reply, a release step in release.
At the result cycle the reservation becomes an entry, or returns when the record parks, is
dropped or waits. A register request reserves and writes its reply in the same cycle. The
release credit covers the release queue, its read stage and the release path together. A
path has credit while fewer than MERGE_DEPTH entries are in use, so a decision never finds
its destination full.

The loop from a grant to the record leaving for the holding register is 6 to 9 cycles, so
a direct path that receives one record per four cycles needs three entries (see
MERGE_DEPTH under Size). Every further entry lets a direct path wait one more export slot
(four cycles) behind the other paths, and lets the release path hold one more record of a
run.

Because the unique rate equals the export rate, every export slot that stays idle adds a
record to the backlog for good. A burst of losses on feed A within the lag of feed B, or a
bank conflict, builds a backlog that direct A must hold.

Export
------

The export side holds two core-side registers. The holding register offers the next record
to the export register, and the keep register retains the record that the export register
holds until its handshake has completed, so one register never has to keep the offered
record and supply the next one. The holding register takes a record from the merge only in
the core cycles with count_q at 3 or 0, the two cycles before each qtr_edge cycle, so it
never changes at a clk_qtr edge. With records waiting and ``export_ready`` high, the export
register loads at a clk_qtr edge, the holding register is free one core edge later and full
again one edge after that, and the export carries one record per clk_qtr cycle.
The export register loads at a clk_qtr edge when it is empty or ``export_ready`` is high.
``export_ready`` drives the load enable directly, because a registered ready would leave
one idle clk_qtr cycle after every transfer and halve the export rate.

Configuration and counters
==========================

Configuration requests are records on feed A with flow ID 0xFFFF. On feed B such a record
is dropped and counted in CONFIG_B. A request can read a register, write a register or read
a flow entry. Every request gets exactly one reply on the export stream, which the merge
orders by the request's timestamp, unless ``rst_half_n`` discards it before it is answered. A flow read is a bank operation granted like a
record's lookup, so it returns the state after every decision granted before it and none
after. A register request does not use the banks and is answered in the cycle it finds a
reply staging credit. Requests are handled one at a time in feed A order, and the records
of feed A behind a request wait for it.
Request and reply layouts and the register map are given in ``doc/interface.rst``.

The counters are 32 bits wide and saturate. A write to a counter clears it.

.. list-table:: Counters
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Counts
   * - DUPLICATES
     - records dropped as duplicates by rule 3 or 4 (a record that rule 3 counts lost is
       counted in LOST instead)
   * - PARKED
     - records parked by rule 6
   * - RELEASED
     - records released from the rings by rule 10 (direct releases are not counted)
   * - TIMEOUTS
     - gap closures by rule 9
   * - LOST
     - sequences counted lost by rules 3, 7 and 9, before the per-flow saturation
   * - CONFLICTS
     - records dropped by rule 2
   * - FRAMING_A, FRAMING_B
     - framing errors on feed A or B, one per discarded beat or held beat 0
   * - CONFIG_B
     - configuration records (flow ID 0xFFFF) dropped on feed B

A record that is dropped by a reset (see Resets) is not counted anywhere.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 25 20 40

   * - Clock
     - Source
     - Period
     - Contents
   * - clk_core
     - port ``clk_core``
     - 941.176 ps
     - flow state, rings, merge, core side of both crossings
   * - clk_half
     - count_q[0]
     - 1,882.353 ps
     - feed input registers and ready
   * - clk_qtr
     - count_q[1]
     - 3,764.706 ps
     - export register, valid
   * - scan_clk
     - port ``scan_clk``
     - 5,000 ps
     - every scanned register in mode shift

One 2-bit divider ``count_q`` in ``merger_clock_reset`` is clocked by the raw ``clk_core``
port, held at 0 while the synchronized core reset is active and otherwise incremented every
clk_core cycle. It is not scanned. Its bits pass through clock muxes (``u_half_mux``,
``u_qtr_mux``) to the roots of the clk_half and clk_qtr trees, and clk_core passes through a
matching mux (``u_core_mux``). ``test_mode`` selects scan_clk on all three. The generated
clocks are defined on the mux outputs.

The divider flops drive nothing but their own next state and the two clock muxes. They are
clocked from the pin, ahead of the core tree, so any core logic that they drove would see
them as registers clocked 300 ps early (runs/r15). A second 2-bit counter ``phase_q`` on the
core tree gives the phase enables and the phase outputs. It is released by the same
``core_rst_n`` at the same clk_core edge and counts in the same way, so from that edge on
``phase_q`` equals ``count_q`` in every cycle of mode func. While the core reset asserts, the
two may clear one edge apart, because the clear is asynchronous and the divider's clock is
about 250 ps ahead of the tree; the enables and phase outputs are held at 0 then. The
four-state reset simulation checks that the enables agree with the divided clocks in every
cycle after release.

In test mode ``phase_q`` runs on scan_clk while the divider keeps running on clk_core, so
``test_mode`` also clears the core reset synchronizer. ``test_mode`` changes only while
scan_clk is high. Leaving test mode is then a core reset: ``core_rst_n`` goes low at once and
is released three clk_core edges after ``test_mode`` falls, and both counters start together
as after a port reset. If ``test_mode`` falls while scan_clk is low and clk_core is high, the
core clock root sees a short rising edge at that moment. The synchronizer may take it as its
first edge, depending on whether its clear has released by then, so ``core_rst_n`` is
released after the next two or three clk_core edges. Either way the counters start
together, and the enables and phase outputs agree with the divided clocks from the release
on.

With c the value of either counter before a clk_core edge, clk_half rises at the edges where c is 0 or
2 and clk_qtr at the edge where c is 1. The two divided clocks never rise together and no
path joins them.

Crossings
---------

Both crossings are single-period synchronous paths, with no multicycle path. The core
captures a clk_half or clk_qtr register at the clk_core edge right after the divided edge,
under the enable ``half_capture`` or ``qtr_capture``. A divided-clock register samples
core registers at its own edge, and those core registers are kept stable in the core
cycle marked ``half_edge`` or ``qtr_edge``.

.. list-table:: Phase enables (combinational decodes of phase_q, low in core reset and while test_mode is 1)
   :header-rows: 1
   :widths: 25 15 60

   * - Enable
     - High when
     - Marks the core cycle that ends
   * - half_edge
     - c even
     - with a rising clk_half edge
   * - half_capture
     - c odd
     - one core edge after a clk_half edge
   * - qtr_edge
     - c = 1
     - with a rising clk_qtr edge
   * - qtr_capture
     - c = 2
     - one core edge after a clk_qtr edge

In test mode ``phase_q`` is a scanned register like any other, while the raw clk_core still
runs the divider. ``test_mode`` holds the four enables and the inputs of the two phase
registers at 0, so capture does not depend on the counter's scan state.

The outputs ``half_phase`` and ``qtr_phase`` are scanned clk_core flops with a synchronous
reset to 0, and their inputs are held at 0 while ``test_mode`` is 1. ``half_phase`` is high during exactly the core cycles that end with a rising
clk_half edge, and ``qtr_phase`` during those that end with a rising clk_qtr edge. The MACs
and the host DMA controller align their own clk_half and clk_qtr to them, because the
release of the core reset synchronizer depends on where the asynchronous reset falls.

Edges after the core reset
--------------------------

Edge 1 is the first clk_core rising edge after ``rst_core_n`` rises, assuming the release
meets setup at the synchronizer. If the release falls inside the setup window, every
number below moves by one edge.

.. list-table:: clk_core edges after rst_core_n rises
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 3
     - core synchronizer releases, ``core_rst_n`` high after this edge
   * - 4
     - count_q 0 to 1, first rising edge of clk_half, where half synchronizer stage 1 samples
   * - 5
     - count_q 1 to 2, first rising edge of clk_qtr, with ``qtr_phase`` high in the cycle
       ending here (first announced rise)
   * - 6
     - second clk_half rise, the first one announced by ``half_phase`` (the edge-4 rise is
       not announced because the flop was still in reset at edge 3)
   * - 8
     - third clk_half edge, ``half_rst_n`` high after it when ``rst_half_n`` is high
   * - 13
     - third clk_qtr edge, ``qtr_rst_n`` high after it when ``rst_qtr_n`` is high
   * - 4 + 2k
     - every clk_half rise
   * - 5 + 4k
     - every clk_qtr rise

The clk_half and clk_qtr synchronizers are cleared by ``core_rst_n`` until edge 3, one and
two clk_core periods before their clocks first rise, so the release edges 8 and 13 follow
from three edges of each divided clock. The four-state reset simulation checks this table.

Resets
======

Every reset port is asynchronous and has a three-stage synchronizer in its own domain. The
last stage is a register in that domain (``core_rst_n``, ``half_rst_n``, ``qtr_rst_n``,
active low). Logic uses synchronous resets behind these registers, because ASAP7 has no scan
flop with an asynchronous reset. Core logic that follows ``rst_half_n`` or ``rst_qtr_n``
reads ``half_rst_n`` or ``qtr_rst_n`` as an ordinary synchronous signal. ``test_mode``
bypasses all three synchronizers.

``rst_core_n`` asserts asynchronously and releases on clk_core. The core synchronizer output
``core_rst_n`` also clears the clk_half and clk_qtr synchronizers asynchronously, because
those clocks stop while the counter is held. We take the clear from ``core_rst_n`` and not
from the port because a port held low from time zero gives the clear no edge in a four-state
simulation, and ``half_rst_n`` and ``qtr_rst_n`` would stay unknown until their release. In
test mode ``core_rst_n`` is the port itself. ``rst_half_n`` and ``rst_qtr_n`` are
synchronized on assertion as well as release. Asynchronous assertion into running logic
would let the two sides of a transfer between clocks see the reset in different cycles and
disagree about whether the transfer happened, so port gating and handshake logic run from
the registered reset state.

No port accepts or offers a transfer while the logic behind it is in reset. The ready and
valid ports are gated after their registers, and these are the only logic between a port
and its flop::

   feed_a_ready = ready_q & half_rst_n     (likewise feed_b_ready)
   export_valid = valid_q & qtr_rst_n

What each reset does alone
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Keeps
   * - rst_core_n
     - everything, then the initialization sweep writes zero to all 256 addresses of the
       16 bank macros in parallel, one address per cycle per bank. The feeds stay not ready
       until the sweep has ended
     - nothing (ring contents are stale but no slot is valid)
   * - rst_half_n
     - feed input registers and handshakes, partial records, the ingress buffers, and the
       record registers that wait for a grant, wait under rule 7 or hold a register
       request
     - flow state, rings, staging, export, counters and registers. A lookup already
       granted completes, its park write included
   * - rst_qtr_n
     - the export register and its handshake
     - every record whose handshake has not completed. After the reset the oldest of them
       is offered first

A record dropped by ``rst_half_n`` has not been placed by a decision, so the copy on the
other feed is handled normally. A record that waits under rule 7 is dropped as well, and
the gap closures and seen updates of its earlier lookups stand.

A handshake on the export completes at a clk_qtr edge where ``export_valid`` and
``export_ready`` are both high just before the edge. The block records every such
completion, including one at the edge where the synchronized ``rst_qtr_n`` takes effect,
so no record is sent twice and none is skipped.

Timing of a single-domain reset
-------------------------------

A synchronizer samples its port at the rising edges of its own clock. Let R be the third
clk_half edge counted from the first one that samples ``rst_half_n`` low. ``half_rst_n``,
and with it ``feed_x_ready``, falls right after R. A beat that transfers at R itself is
discarded: at the core edge after R the ingress clears the held beat 0, all three buffered
records, the ready credit and the framing pulse, and the record registers drop every record
not yet granted. The record registers stop requesting as soon as ``half_rst_n`` is low, so
the last grant is made at edge R itself, and a record granted by then completes. At the
ports, a record whose beat 1 transfers at R - 2 or later is always discarded (for a
configuration record on feed B, see the interface's row rst_half_n under "Resets at the
ports"), and one whose beat 1 transfers at R - 4 completes only when it waits at most one
cycle for its grant.
A granted lookup whose result is a wait leaves its record register as every waiting record
does, and the last register request is answered in the cycle that ends at R.
``ready_q`` clears at the next clk_half edge. On release, let L be the
third clk_half edge from the first that samples ``rst_half_n`` high. ``half_rst_n`` rises
right after L, the core makes the first ready grant at the next core edge, and
``feed_x_ready`` rises right after the clk_half edge that follows L. The first beat can
transfer at the clk_half edge after that, four core edges after L.

``rst_qtr_n`` works alike on clk_qtr edges. ``export_valid`` falls right after the third
clk_qtr edge Q that samples the reset low, and a handshake at Q completes normally. In the
core cycle after Q the export retires a completed record as usual, or puts the oldest
record that was not acknowledged back into the holding register. The export register's
valid clears at the next clk_qtr edge. On release ``qtr_rst_n`` rises right after the third
clk_qtr edge that samples the port high, the export register loads the oldest waiting
record at the next clk_qtr edge, and ``export_valid`` rises right after it.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum low time
     - Reason
   * - rst_core_n
     - 4 clk_core periods (3.77 ns)
     - Assertion acts at once through the asynchronous clears, and ``core_rst_n`` stays low
       until edge 3 after release, so every core flop sees at least six edges in reset and
       the counter returns to 0. The clk_half and clk_qtr registers are cleared by their
       own edges after the restart (edges 4, 6 and 8, and edges 5, 9 and 13), while their
       synchronizers still hold reset. The 4 periods also cover the 0.94 ns allowed from
       the port to the synchronizers.
   * - rst_half_n
     - 2 clk_half periods (4 core)
     - Assertion is sampled by clk_half, so a low level across two periods is taken cleanly
       at one edge or more wherever it falls. ``half_rst_n`` is then low for at least one
       clk_half period, which clears the clk_half registers at one edge and the core logic
       behind them on two core edges, and holds ``feed_x_ready`` low for a full clk_half
       cycle.
   * - rst_qtr_n
     - 2 clk_qtr periods (8 core)
     - As for rst_half_n, on clk_qtr. ``qtr_rst_n`` is low for at least one clk_qtr period
       and ``export_valid`` for a full clk_qtr cycle.

After ``rst_core_n`` the block needs the synchronizer release and the initialization sweep
before a feed can be ready. The sweep writes address 0 at edge 4 and address 255 at edge
259, all 16 bank macros together. The first ready grant is made at the core edge 261 that
follows, ``feed_x_ready`` rises right after the clk_half edge 262, and the first beat can
transfer at edge 264. A new core reset during the sweep restarts it.

Latency
=======

An in-order record with no contention must reach the export register at most 20 core cycles
after the clk_half edge that accepts its beat 0. The figure ``inorder_latency_cycles`` is
the number of clk_core edges from that edge to the clk_qtr edge that loads the record into
the export register (the record is on ``export_data`` with ``export_valid`` high just after
that edge). The pipeline, with the beats back to back, is:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - Unit
     - Step
   * - 0, 2
     - ingress
     - beat 0 and beat 1 in the feed input register
   * - 1, 3
     - ingress
     - beat written into the record buffer, framing check and commit at edge 3
   * - 4
     - hash
     - record register loaded, bank, index and tag registered
   * - 5
     - arbiter, bank
     - grant (cycle G), both bank macros take the address
   * - 6
     - bank
     - decide cycle D, write-back and result registers
   * - 7
     - bank, merge
     - result cycle W, staging entry written
   * - 8
     - merge
     - eligibility and timestamp order of the four heads registered
   * - 9
     - merge
     - pick registered
   * - 10
     - export
     - holding register (taken only in cycles with count_q 3 or 0)
   * - 11 or 13
     - export
     - export register, at the next clk_qtr edge

A clk_qtr edge follows a clk_half edge after one or three core edges, so without any wait
the latency is 11 or 13 cycles depending on the phase of beat 0. A wait of a cycle or two on
the way, for example behind a sweep visit to the record's bank, can move the record to the
next clk_qtr edge, four cycles later. The latency run on the RTL measured 11 cycles for 39 of
its 96 records, 13 for 51 and 15 for 6, so the figure is 15. The cycles left below the limit
of 20 are for repeater stages on the 512-bit path across the die.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 8 44 15 15

   * - Macro
     - Count
     - Instances
     - Size (um)
     - Area (um2)
   * - fakeram_256x64
     - 8
     - ``g_bank[B].u_bank.u_state_ram.u_macro``
     - 16.72 x 42
     - 702.2 each
   * - fakeram7_256x32
     - 8
     - ``g_bank[B].u_bank.u_window_ram.u_macro``
     - 8.36 x 42
     - 351.1 each
   * - fakeram_256x128
     - 4
     - ``u_release.g_ring_data[K].u_data_ram.u_macro``
     - 16.72 x 84
     - 1,404.5 each
   * - fakeram_256x64
     - 1
     - ``u_release.u_desc_ram.u_macro``
     - 16.72 x 42
     - 702.2
   * - Total
     - 21
     -
     -
     - 14,747

The macros have one port. Read data is valid only in the cycle after a read, the model
drives X in the cycle after a cycle without ``ce``, and a write returns the old word, so
read data is consumed or registered in that one cycle. The kit has only typical Liberty
views for the macros, so every timing figure through a macro is an estimate. For IR drop
the macros take 2.0, 1.2 and 3.5 mW each, 41.6 mW in all.

Size
====

The requirements estimate about 50,000 placed instances, and the plan split that into 23,000
flops and 26,500 other cells at MERGE_DEPTH 4. The flops came out close to the plan, but the
logic is about three times larger, so the planned size is now the measured one. The design
is at its sizing parameter's accepted value (MERGE_DEPTH 3, the smallest that keeps the
rate, see below), and nothing is padded or cut to meet the first estimate.

.. list-table:: Planned size
   :header-rows: 1
   :widths: 45 20 35

   * - Item
     - Instances
     - Source
   * - Requirements' estimate
     - about 50,000
     - the requirements
   * - Synthesized, flat
     - 97,849
     - run r16 (flow synthesis)
   * - Synthesized, units kept
     - 101,546
     - ``scripts/size_by_unit.sh`` on the RTL of run r16

The flat figure is the planned size. Synthesis with each unit kept as a level of its own is
3.8% larger, because it cannot share or restructure logic across unit boundaries, and it
gives the split by unit:

.. list-table:: Synthesized cells by unit (``scripts/size_by_unit.sh``, RTL of run r16)
   :header-rows: 1
   :widths: 34 12 10 10 8 14 12

   * - Unit
     - Instances
     - Flops
     - Clock gates
     - Macros
     - Other cells
     - Share
   * - Ingress A and B
     - 20,762
     - 3,614
     - 0
     - 0
     - 17,148
     - 20.4%
   * - Hash and record registers
     - 2,372
     - 1,080
     - 2
     - 0
     - 1,290
     - 2.3%
   * - Arbiter
     - 1,416
     - 132
     - 0
     - 0
     - 1,284
     - 1.4%
   * - Flow banks, eight
     - 50,198
     - 7,336
     - 288
     - 16
     - 42,558
     - 49.4%
   * - Release
     - 1,792
     - 114
     - 0
     - 5
     - 1,673
     - 1.8%
   * - Merge, MERGE_DEPTH 3
     - 13,157
     - 5,626
     - 12
     - 0
     - 7,519
     - 13.0%
   * - Export
     - 6,144
     - 1,547
     - 0
     - 0
     - 4,597
     - 6.1%
   * - Configuration
     - 4,763
     - 518
     - 0
     - 0
     - 4,245
     - 4.7%
   * - Clocks and resets
     - 56
     - 15
     - 0
     - 0
     - 41
     - 0.1%
   * - Top level (bank result collection)
     - 886
     - 0
     - 0
     - 0
     - 886
     - 0.9%
   * - Total
     - 101,546
     - 19,982
     - 302
     - 21
     - 81,241
     - 100%

The logic is larger than the plan for three reasons. ASAP7 as the flow uses it has no
two-input multiplexer and no flop with an enable, so every register bit that loads under an
enable without a clock gate costs a feedback multiplexer of AO or OA gates, often with an
inverter. That is most of the ingress buffers (about 5,300 cells per feed), the export
registers (about 4,300) and the slot flags of the banks. Wide selects become AND-OR trees,
and every adder and comparator maps to a Kogge-Stone carry network. Each bank spends about
2,700 cells on holding and searching its 608 flops of slot state and about 2,200 on the
decision and window update, which the plan did not size. The speed-driven mapping adds
about 7,300 buffers and 10,600 inverters, 18% of the netlist.

Buffer allowance
----------------

Placed instances are counted as the sign-off counts them, without taps, fill and decap.
Buffers come on top of the synthesized count.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Buffers
     - Estimate
     - Basis
   * - Hold at macro inputs
     - 3,000 to 7,800
     - 1,554 macro inputs (74 on each 256x64, 42 on each 256x32, 138 on each 256x128) with
       up to 50 ps of hold to fix, two to five buffers each
   * - Hold on scan shift paths
     - 2,000 to 6,300
     - 0.09 to 0.28 per flop
   * - Port buffers
     - 1,070
     - one per switching port
   * - Clock tree
     - 1,000
     -
   * - Total
     - 7,070 to 16,170
     -

Hold at the macro inputs is met first by clock arrival (the SRAM clock pins hang on the
register tree) and only then by buffers.

MERGE_DEPTH
-----------

MERGE_DEPTH may be 2 to 6, and is chosen after the first synthesis so that the synthesized
count plus the buffer allowance comes nearest 50,000 placed instances, among the depths that
keep the full rate. Each step of depth changes the design by about 1,900 flops and 3,800
cells in all.

A direct path needs enough entries to cover its credit loop. A credit is held from the grant
(edge 5 of the latency table) until the record moves into the export holding register,
which takes a record only in the two core cycles before each qtr_edge cycle and only after
the merge's eligibility and pick registers. The loop is therefore 6 to 9 cycles. In the
workload all unique records arrive first on feed A, so direct A receives one record per
four cycles and needs ceil(9 / 4) = 3 entries. At depth 2 the feeds stall.

.. list-table:: Placed instances by depth (r02 and the allowance, estimate)
   :header-rows: 1
   :widths: 20 25 30 25

   * - MERGE_DEPTH
     - Synthesized
     - Placed
     - Full rate
   * - 2
     - about 96,000
     - 103,000 to 112,000
     - no
   * - 3
     - about 99,800
     - 106,900 to 116,000
     - yes
   * - 4
     - 103,647
     - 110,700 to 119,800
     - yes

MERGE_DEPTH is 3. The placed count is then about twice the estimate and, after the clock
tree and repair, above the limits file's ceiling of 100,000 cells. signoff's own size bar,
1.5 times that ceiling on the synthesized netlist, is met. The RTL is frozen at this size
(doc/rtl_freeze.rst), and the README gives the placed count of the latest run.

Floorplan
=========

Utilization counts standard cells, taps and macros over the L-shaped core. The flops are
counted as scan flops (SDFHx1, 0.3645 um2) and not as the synthesized DFFHQNx1 (0.2916 um2),
because the outline cannot change after freeze and the swap adds 0.073 um2 per flop (1,571
um2 on the 21,551 flops of r02, 2.6 points of utilization).

The L is a 1.6:1 bounding box W by H with a notch of 0.40 W by 0.45 H at the upper right, so
its area is (1 - 0.40 x 0.45) W H = 0.82 W H = 1.312 H^2. The core is the die inset by 1.08
um. ``flow/floorplan.py`` sizes it from the synthesized netlist, snaps W to 0.432 um and H
to 2.16 um so that rows, sites and the M4 and M5 tracks line up, and grows it until the core
holds the content at 52%.

.. list-table:: Outline arithmetic at 52% (r02 netlist, MERGE_DEPTH 4)
   :header-rows: 1
   :widths: 50 20

   * - Content
     - um2
   * - Standard cells, flops counted as SDFH
     - 15,827
   * - Macros, 21
     - 14,747
   * - Tap cells, estimate
     - about 380
   * - Total
     - 30,958
   * - L core at 52%
     - 59,534
   * - Die, W x H
     - 343.008 x 216.0 um
   * - Notch
     - 137.376 x 97.2 um

The plan expected a box of 314 by 196 um (an L of 50,500 um2) from its estimate of 49,500
cells. The outline is frozen at RTL freeze from the netlist of that time (flow/outline_frozen.json,
doc/rtl_freeze.rst), and ``flow/floorplan.py --frozen`` keeps it after that.

::

    216 +-----------------------------------+
        | bank 0   bank 1   bank 2   bank 3 |          notch
        |                                   |   (host DMA controller)
    119 | ingress A   hash        merge     +-----------------------------+
        | ingress B   arbiter     release      export register row        |
        | bank 4   bank 5   bank 6   bank 7    ring data x4, descriptor    |
      0 +------------------------ clock, reset, scan pins ----------------+
        0                                  206                           343

Macro placement
---------------

The eight banks sit in two rows of four, along the north edge and along the west part of
the south edge, with the ingress, hash and arbiter in the band between them. The bank's
decide logic sits at the mouth of a 10 um channel between its two macros, whose pins face
each other. The read data pins lie in the lower 18 um of each macro, so the south row is
mirrored top to bottom as well, to bring them to the mouth. The ring macros sit on the south
edge under the notch, also mirrored top to bottom so that their read data pins face the
merge at the notch corner. Back-to-back ring macros keep 2 um, so that the 1 um row halo
leaves no row between them. Fakeram pins are all on the left edge on M4, so the macros are
only mirrored, never rotated by 90 degrees. Their origins are snapped so that every pin is
on an M4 and an M5 track, and they sit within 0.048 um of the core edge.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Macros
     - Orientation
     - Place
   * - bank 0 to 3, 256x32 (window)
     - MY
     - north edge, west of its state macro
   * - bank 0 to 3, 256x64 (state)
     - R0
     - north edge, 10 um channel to its window macro
   * - bank 4 to 7, 256x32
     - R180
     - south edge, west part
   * - bank 4 to 7, 256x64
     - MX
     - south edge, west part
   * - ring descriptor, 256x64
     - MX
     - south edge under the notch, pins facing west
   * - ring data 0 and 2
     - R180
     - south edge under the notch, pins facing east into their channel
   * - ring data 1 and 3
     - MX
     - facing 0 and 2 across a 10 um channel, 3 flush with the east edge

Pins
----

The feeds enter on the west edge, A above B, and the ingress with its crossing registers
sits against that edge. The export leaves on the inner edges of the notch: bits 255:0 on
the horizontal edge, the rest with ``export_valid`` and ``export_ready`` on the vertical
edge, so neither edge takes all 512 bits. The export register and the core-side holding
registers run along both edges. Reset, test, scan and phase pins sit on the south edge in the
window between bank 7 and the descriptor macro. In release 1.1 (``CLOCK_PLAN=1``) clk_core
and scan_clk sit there too, with the clock generator just inside them.

With ``CLOCK_PLAN=2`` clk_core and scan_clk enter further west, in bank 6's channel at
x = 108.6 um, and the clock generator sits in that channel beside them. The floorplan script
(``flow/layout.tcl``) takes the column of standard-cell rows on the south edge from which the
farthest core clock sink is nearest, counting every SRAM clock pin and every point of the
free core area, since the insertion delay follows the longest path from the pin. From bank
6's channel the farthest point is 343.6 um away, the far corner of the band under the notch.
From the window it is 397.9 um, and the north-west macros' clock pins are 78 um farther.
The gap between banks 6 and 7 comes second at 346.3 um. scan_clk enters beside clk_core
because shift takes the same muxes and trees.
Pins on the west and the vertical notch edge are on M4, those on the horizontal notch edge
and the south edge on M5. They are spread evenly over their stretch of edge on the layer's
tracks and placed FIXED, because the flow would otherwise move placed pins during global
placement.

The 512-bit path from the ring macros through the merge turns the notch's corner. The
release path is registered once at the ring's channel and once at the merge for this
reason.

Clock tree, scan and power
==========================

The clock trees are built by the flow (``flow/clock_tree.tcl``) and not by the tree
builder, which made nine buffer levels above each clock gate and two below it (runs/r10,
runs/r15). The registers, the clock gates and the SRAM clock pins all sit one cell below the
same trunk level:

* Each clock gate is copied once per group of at most 18 registers (24 in release 1.1)
  within 36 um (width plus height), and the ICGx4 copy drives its group directly. With 24,
  a leaf of 23 registers in r43 read 69.0 ps at its farthest clock pin at TT, against 60
  ps.
* Ungated registers go in groups of at most 24 within 36 um under a BUFx12f tap buffer.
  Groups of 18 were first built in r29, with trunk groups bounded in span that split
  neighbouring registers over unequal branches; the equal levels of ``CLOCK_PLAN=2`` keep
  the trunk as it was.
* Each SRAM clock pin has a tap buffer of its own.
* ``CLOCK_PLAN=2`` builds the trunk from the root down. Every tap is the same number of
  levels below the root. Each level splits its taps by location into at most eight groups
  of equal count, and each BUFx16f goes from its parent toward its group's centroid by the
  share of the distance that its level takes (a third for level 3, a half for level 2, the
  whole for level 1). About 1,300 taps give the root and three levels, so a register is
  five cells after the core mux: the root, three trunk buffers and its gate copy or tap
  buffer. The SRAM taps hang on two branches of their own from the root, one for each macro
  row, with as many levels.
* Release 1.1 (``CLOCK_PLAN=1``) built the trunk from the taps up: groups of at most eight
  by location, with a BUFx16f at each group's centroid, level by level up to one root buffer
  beside the core clock mux. Its path to the south-west banks bent up through the middle
  band and back down, ten buffers after the core mux.

A BUFx16f at the clk_core pin drives the core mux and the clk_qtr divider beside it, and one
repeater per 65 um carries the wire to the clk_half divider. The divided clocks pass the
divider, its inverter and their mux (about 95 ps at SS) before their trees. The clk_half
divider sits beside its mux at the middle of its registers, nearer the feeds. With
``CLOCK_PLAN=2`` the clk_qtr mux sits beside its divider by the pin, and its tree, built
like the core tree, takes three levels to carry the 230 um to the export registers. In
release 1.1 the clk_qtr mux sat at the middle of the export registers behind repeaters. The
tree is built from SLVT cells only. The ECO may later take a leaf driver to LVT (below).

With ``CLOCK_PLAN=2`` clock nets route on M6 and M7, whose resistance per um is about 0.6
times M5's (11.9 and 12.5 against 19.3 ohm/um in the kit's RC table), and M7 takes the
verticals. Trunk nets longer than 20 um (width plus height) use a double-spacing rule on
those layers, and leaf nets the default rule. The tree stage estimates clock wires with the
mean of M6 and M7. Release 1.1 routed clock nets on M5 and M6. Wider trunk wires do not
count: the kit's extraction rules give each layer one width, so a wire five times as wide
extracts with the same resistance per um (runs/r31-trunk-width.rst).

Each level-2 buffer's subtree gets BUFx16f trim until its latest register comes within half
a buffer of the latest in the tree, because the branches near the pin are shorter. With
``CLOCK_PLAN=2`` each SRAM macro gets trim in front of its tap until its clock comes within
half a buffer of 10 ps ahead of the mean arrival of the core registers on its read and
write paths. The lead favours the read paths, whose clock-to-output through the macro is
the longest in a bank. In release 1.1 the macros shared the level-2 trim of their subtree,
each with its own count.

The trim leads each macro on the mean of all its registers, so a read path into a register
that is clocked earlier than that mean can stay short of setup after routing with every data
cell at SLVT. The ECO's setup session then takes the capture register's gate copy or tap
buffer one threshold slower, which delays its leaf by about 9 to 15 ps at SS. We keep such a
swap only when the endpoint gains, no other endpoint falls below the 0.5 ps margin, every
clock pin on the leaf stays within 70 ps of slew at SS (the TT limit is 60 ps), the leaf does
not become the latest register, no timed pair through it exceeds 70 ps of skew and hold at its
D pins stays above 5 ps at SS. Endpoints at a clock-gate enable are never handled this way,
because their driver is a trunk buffer.

The budget below is for ``CLOCK_PLAN=2``, at SS, along the path to the latest register. Its
figures come from the tree stage of r45 with the clock wires estimated on M6 and M7, where
that path, to a bank 0 register under a clock gate, reads 291.2 ps.

.. list-table:: clk_core insertion budget at SS, CLOCK_PLAN=2
   :header-rows: 1
   :widths: 45 25 15

   * - Stage
     - Cells
     - Budget
   * - Port, entry buffer and wire to the core mux
     - BUFx16f
     - 30 ps
   * - Core clock mux, with its wire to the root
     - AO22x2
     - 25 ps
   * - Root, level-3 and level-2 buffers, with about 225 um of M6 and M7
     - BUFx16f
     - 140 ps
   * - Level-1 buffer, with its wire to the taps
     - BUFx16f
     - 35 ps
   * - Clock gate copy or tap buffer, with the leaf wire
     - ICGx4 or BUFx12f
     - 45 ps
   * - Level-2 trim on the latest branch, at most one buffer
     - BUFx16f
     - 30 ps
   * - Total, latest register
     - six cells after the mux
     - 305 ps

The tree stage must read at most 330 ps, and the limit is 350 ps, which leaves 45 ps for
routing. The trim can land on the latest branch because it rounds each subtree to the
nearest buffer. Release 1.1's tree took ten buffers after the mux, and its latest register
read 384.3 ps routed (r41). Release 1.2's latest register read 298.0 ps routed (r46), on a
near branch 94 um from the pin with three trim buffers. The trim is counted on the placement
estimate, on which that branch was early, so the budget's single trim buffer holds for the
far branches only. Release 1.3's latest register read 291.3 ps routed (r48), 193 um from
the pin. The SRAM branches hang from the root but carry no registers: in
run r16 a macro tap moved up to a trunk net shared with about 2,000 registers hung a long
wire on it and made that branch 70 ps late at FF. The tree stage and the ECO stage report
each macro's clock against its registers' mean.

The divided trees have two trunk levels each (about 40 and 25 taps), and with
``CLOCK_PLAN=2`` the clk_qtr tree three, since it starts by the pin. Whichever root is
early gets trim buffers until the mean arrival of the divided registers matches that of the
core registers they exchange data with, so the trim lands on a divided root and the core
tree keeps its own insertion.

.. list-table:: Clock tree targets
   :header-rows: 1
   :widths: 50 25

   * - Target
     - Limit
   * - Insertion delay, clk_core (from the clk_core port)
     - 350 ps
   * - Insertion delay, clk_half and clk_qtr (from the clk_core port)
     - 420 ps
   * - Skew within each domain, between the launch and capture registers of timed paths
     - 80 ps
   * - Skew between clk_core and each divided clock at crossing registers, both corners
     - 80 ps

The two divider flops are part of the clock path, clocked from the pin ahead of the tree, so
they are not counted as tree sinks in the insertion and skew figures. Their one timed input,
the synchronous clear from ``core_rst_n``, is launched on the tree and captured about 250 ps
earlier. A miss there would release the divider one edge after ``phase_q`` until the next
reset, so its setup slack must be at least 50 ps at SS, besides the hold slack at both
corners. The clock report gives both.

Clock gates (ICGx1 behind ``merger_clock_gate``, SE on ``scan_en``) replace
load-enable multiplexers, because ASAP7 has no enable flop. They sit on each bank's
operation, decision, write-back and ring control registers and on each of its 32 slot tags,
on each staging entry of the merge and on the two record registers: 8 x 36 in the banks, 4 x
MERGE_DEPTH in the merge and 2 more, so 302 gates at MERGE_DEPTH 3.

Full scan uses 16 chains, each inside one clock domain so that no lockup latch is needed:
14 on clk_core, one on clk_half and one on clk_qtr. Synthesis maps every flop to a DFFHQN
cell, and after the floorplan the flow swaps each for the SDFH cell of the same drive and
threshold voltage, with SE on ``scan_en``. After global placement it stitches the chains by
location. It finds the domain of a flop by tracing its clock back through clock gates and
buffers to the three clock muxes, cuts the core flops into 14 vertical stripes of equal
count with one chain along each, and orders the clk_half and clk_qtr chains by nearest
neighbor. The divider counter, the clock muxes, the clock gates and the reset synchronizers
are not scanned, so no chain ends on a synchronizer's first stage. The phase output flops
are ordinary scanned core flops. SDFH has only an inverted output, so bit k of a chain
arrives inverted k times, and the shift simulation expects that.

The grid has M1 and M2 rails, M5 straps (0.12 um wide) and M6 straps (0.288 um) at a 5.4 um
pitch, M7 straps of 0.544 um, and an M8 and M9 mesh of 1.6 um straps at 21.6 um pitch. The
block's VDD and VSS pins are on M9. The core straps cross the SRAM macros and connect to
their M4 supply bars. Signals route on M2 to M7. Static IR drop must stay within 3% of the
supply on each rail.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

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
     - scan_clk through all three muxes. clk_core still clocks the divider counter, whose
       outputs are blocked at the muxes

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF. Setup uncertainty
is 3% of each period (28.24, 56.47, 112.94 and 150 ps), hold uncertainty 10 ps.

Verification
============

A self-checking testbench (``tb/merger_tb.sv``) is written from this specification and
``doc/interface.rst``. It sees only the ports and finds the clk_half and clk_qtr edges from
``half_phase`` and ``qtr_phase`` (a clk_core edge is a clk_half edge when ``half_phase`` was
high in the cycle before it). Every run checks every exported record against what was
sent, per-flow order, the handshake rules at the ports, and at the end the counters against
the records sent, exported and lost. Each run is selected by a plusarg and ends with
``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run (plusargs)
     - Traffic and checks
   * - ``+test=workload``
     - both feeds at full rate with the same records, B lagging A by 1 to 64 records, 128
       random flow IDs and ``export_ready`` always high. Prints ``FIGURE
       feed_rate_permille``, 1000 times the beats accepted per feed over the clk_half
       cycles of the measuring window (limit 1000), and the window's start and end for the
       power run.
   * - ``+test=latency``
     - 96 in-order records one at a time on alternating feeds, at varying phases. Prints
       ``FIGURE inorder_latency_cycles``, the largest latency as defined under Latency
       (limit 20).
   * - ``+test=cases +cases=tests/cases/window.hex``
     - window rules, ring, duplicates, the three examples above, review case R2-1, DR-12, d = 32,
       sequence wrap and the 2^31 boundary, two new flows of one bank in one cycle, both
       feeds waiting under rule 7 for one flow (either decision order accepted), records
       parked and duplicated in the next block of 32 above E, and, with the ring full, a
       waiting record below every parked one that must jump on its retry, each in all eight
       banks, a follower right behind a gap filler on feed B while a run of 31 records
       leaves (140 must park, 132 leave directly), a record beyond the window that must park
       on a retry once a closure has made room, a new flow's lower record on the lagging
       feed counted lost, decided after the first record, after waiting for a direct B
       credit, and after a takeover, review case W-1, a retry that must park in the
       last slot of a full ring once the run it started has freed that slot, and in every
       bank late records of a new flow 11, 64 and 63 below E, and a retry that must park
       below a parked record of its flow once another flow's run has freed the full ring
   * - ``+test=cases +cases=tests/cases/timeout.hex``
     - timeouts, DR-03, review case R2-4 with the lookup held behind a run of another flow
       of the bank and granted ahead of the gap's closure, review case R2-5, a record of
       another flow held behind the old flow's run that takes the entry once the run has
       freed its slots, TIMEOUT lowered below slot ages, flow
       reads that must not refresh seen, and in every bank a record parked just before a
       tick forced by a TICK_CYCLES write below the running count, after which TIMEOUT = 1
       must close its gap at once, in every bank, with the held slot below and above
       the waiting one, a closure held behind a ready slot that must follow that slot's
       release within the closure bound (see Closure time), and in every bank a waiting
       closure that must be granted in the result cycle of another flow's filler, so that
       the record behind the closed gap leaves within six export slots of the filler and
       not behind the filler's run of 14
   * - ``+test=cases +cases=tests/cases/config.hex``
     - register map, clamps, error replies, counter clear (each counter read twice, then
       cleared by its own write), flow reads, configuration on feed B, DR-09, framing
       errors
   * - ``+test=cases +cases=tests/cases/export.hex``
     - export back-pressure, DR-06, review cases R2-2 and R2-3, and ``rst_half_n`` placed
       by clk_half edges against a record of feed A, which is discarded with beat 1 at R-2
       and must leave no ring slot behind, and parks with beat 1 at R-4
   * - ``+test=random +seed=1``
     - 5,000 records over 48 flows with 12% losses per feed, loss bursts beyond the window,
       reordering, repeats, gaps between beats and ``export_ready`` at 75% with stalls, at
       TICK_CYCLES 1024 and T = 2
   * - ``+test=reset_half +seed=1``
     - 20 ``rst_half_n`` pulses in traffic, 16 at the minimum length at 8 positions in the
       clk_qtr period, and 8 pulses that cut a record after beat 0
   * - ``+test=reset_qtr +seed=1``
     - first, in test mode with no clock running, ``rst_qtr_n`` and ``rst_half_n`` low
       must drop ``export_valid`` and both feed readies at once, and test mode is left
       under ``rst_core_n``; then 24 ``rst_qtr_n`` pulses, 16 at the minimum length at 8
       positions, with the export ready at random or always
   * - ``+test=reset_core +seed=1``
     - power-up with every register at all ones (DR-01); 16 ``rst_core_n`` pulses amid
       duplicates of a flow with a parked record, two in each bank, each followed by a flow
       read that must show the entry empty; then 16 ``rst_core_n`` pulses at the minimum
       length at 8 positions in traffic, each followed by checks of the ready time, the
       first record and the register values
   * - ``+test=reset_all +seed=2``
     - random start state, all three resets together at their minimum lengths, 16 times at
       8 positions
   * - ``+test=takeover +seed=3``
     - random traffic with flows that share entries, with tenures and takeovers

The directed cases are generated with their expected export streams, counters and flow
entries by ``model/make_cases.py`` from the reference model. With ``--only window.hex:25``
(a file and a list of case numbers) the script writes just those cases, behind the
commands that precede the file's first case, into a file of their own (``window_25.hex``),
which runs alone in the same way. A case that builds on registers or entries left by an
earlier case (``timeout.hex`` shortens the tick in its case 1) needs that case in the list
as well. The bench prints the first 30 errors, or as many as ``+errors_shown`` asks for.

The bench has 12 runs, signoff's limit, so new checks go into existing runs. Signoff's
draw of mutants (that of r40) left one survivor at r42, bank 0's timeout scan pointer
with ``scan_q[2]`` stuck at 0 in ``slot_ready_q[scan_q]``. The pointer then tests
the ready flag of slot s - 4 on slots 4 to 7, 12 to 15 and so on. It passes a waiting
slot while that other slot is ready and stops on a ready slot while that other slot is
not, which delays a closure by up to about 32 cycles. The timeout itself is given only to
within a tick, so the bench catches this through the closure bound (see Closure time).
With the change applied by hand (``tests/cases/scan_pointer_bit2.patch``), the
``timeout.hex`` run fails in bank 0 with gaps of 32 cycles (X in slot 4, where the pointer
stays on X's ready slot) and 16 cycles (X in slot 0) against the bound of 8, and
``signoff run signoff/merger.toml --only mutants`` with this bench caught 30 of 30 drawn
mutants and 20 of 20 control mutants. The former survivor now fails the ``timeout.hex``
run there with the same two messages. On the RTL with the mends of release 1.3 the draw
first left four survivors: the below-start test and a span bit in bank 3, bank 2's
``close`` term, and feed A's request in bank 6 stuck in the closure hold. The late records
of ``window.hex`` case 26, the retry of case 27 and the closure of ``timeout.hex`` case 16
catch them, and the same command then catches 30 of 30 drawn and 20 of 20 control mutants.
Other known limits of the bench:

* The end-of-run accounting cannot tell a record dropped below its flow's start from a
  duplicate, because the ports do not show E at its decision. It only bounds the number of
  such records, so the rule 3 loss is checked by the directed cases alone.
* No run reaches the order-number guard of the staged heads, so its two lines
  (``rtl/merger_merge.sv``) are not covered.
* The second review's W-2 form, a timeout closure granted between two steps of another
  flow's run while the filler waits, has no directed case. Cases 21 and 22 of
  ``window.hex`` cover a follower held behind a run.
* ``export.hex`` case 7 places its feed reset at a fixed phase of the sweep's 16-cycle
  window, and its R - 2 and R - 4 records assume no other traffic.

* The bench cannot toggle ``scan_clk``, so the test-mode step in ``reset_qtr`` changes
  ``test_mode`` with ``scan_clk`` and ``clk_core`` both low, not with ``scan_clk`` high as
  the clocking section above asks. No clock root sees an edge in that order.
* The check in ``reset_core`` that a core reset empties the flow entries needs the bank's
  last operation before the reset to be on the test flow. A sweep visit can come last, so
  each bank is tried twice.
* The reference model has no rule for a TICK_CYCLES write below the running count, which
  ticks at once. ``model/make_cases.py`` adds that tick by hand (``tick_at_once``).
* Counters are read once in most cases, so a counter that a read clears would be seen only
  in the double reads of ``config.hex``.

A transaction-level reference model (``model/merger_model.py``) applies the window rules,
the rings, the tick, the counters and the registers to records in the order of their
decisions. It predicts per-flow export streams, flow entries and counters, not cycle timing
or the order between flows. ``model/make_cases.py`` writes the directed cases in
``tests/cases/`` from it.

Closure time
------------

The time from a slot reaching age T to its closure follows from the scan pointer and the
order of requests in the bank. The pointer moves one slot per cycle and stops only on a
waiting slot (valid, not ready, not leaving and at age T or more), which it leaves when the
closure of that slot is granted or the slot stops waiting (its gap filled first). A slot that reaches age T in cycle t, at a tick
or at a TIMEOUT write below its age, waits from cycle t + 1, so the pointer stands on it
by cycle t + 32 unless it stops on other waiting slots first. The service request is
registered, so the closure is offered one cycle after the pointer arrives. It is offered
only while the bank has no ready slot, because release steps come first, and it is
granted when the bank is free, nothing above it in the bank's order asks and the bank holds
no feed request back. A sweep visit
owed at that moment goes first and costs two cycles.

In a bank that gets no lookups and holds no other waiting slot, a slot that reaches age T
in cycle t is therefore closed by cycle::

   max(t + 33, r + 2) + 2

Here r is the cycle in which the last ready slot of the bank is granted its release step,
and the term r + 2 drops out when the bank has no ready slot. Each lookup or flow read
granted to the bank while the closure is offered adds two cycles. A lookup that a run holds
back keeps the closure back until the run's last slot has been read out of the ring, and
then adds its two cycles. A waiting slot that the
pointer meets first is closed first, and the release steps of its run then count in r.
Under full load from both feeds, or while records of the bank wait behind long runs, the
closure can wait without limit, as noted under Protocol models.

Take T = 2 and a tick in cycle 1,000 that brings slot 9 of a quiet bank to age 2, with the
pointer on slot 10 in cycle 1,001. The pointer takes 31 steps to slot 9 and stands on it
in cycle 1,032, and the closure is granted in cycle 1,033, or in cycle 1,035 behind a
sweep visit. If slot 0 of the same bank is ready at the tick and waits for a release
credit while the export is held, the pointer still stands on slot 9 from cycle 1,032 on.
When slot 0's release step is granted in cycle 1,400, the closure of slot 9 follows in
cycle 1,402, or 1,404 behind a sweep visit.

The bench sees neither the tick nor the grants, so ``timeout.hex`` checks the second form
at the ports. In each bank, flow X parks one tick before flow Y, once in slot 4 with Y in
slot 0 and once in slot 0 with Y in slot 4. The export is held while four records of a
flow in the opposite bank take every release credit, so after the next tick closes X's
gap, X's slot stays ready. TIMEOUT is then lowered to 1, which brings Y's slot to age T,
and the export is released. Y's closure is granted at most 4 cycles after X's release
step, and 3 cycles later its slot is ready and asks for its own release step. A credit is
free by then. The replies and the opposite bank's direct record, which have earlier
timestamps or come earlier in their flow, have left their paths before X's step is
granted, and from then on only the release path holds records and it frees one credit per
export slot. Y's
record therefore follows X's through the release path at most 7 cycles behind and leaves
the export at most two export slots (8 cycles) after it. A longer gap fails the run with
the message ``timeout closure of flow ... late``. In the ``timeout.hex`` run on the RTL
every one of the 16 gaps is 4 cycles.

Protocol models
---------------

The window and release rules are model-checked in Murphi, at the smallest size at which
requests collide. ``make model`` builds both models with rumur, compiles them with ``-O2
-mcx16`` and runs each with a limit of 300 s on 4 threads, outside CI. A message or a
pipeline step that the state does not expect is an error, and each model fails unless every
one of its cover conditions is reached.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Model
     - Contents and size
     - Left out
   * - ``flow_window.m``
     - the window rules of one bank at message level (each delivery or loss, retry,
       release step, timeout and tick is one atomic step), with two feeds and two flows on
       two entries or on one entry, sequences modulo 16, window 4, span limit 8, ring of 2
       slots, T of 2 ticks, and 6 and 2 records that both wrap
     - the 4-bit time code and its wrap (idle time saturates at T+1, which the sweep
       guarantees), counters other than the loss count, configuration, framing and the
       merge (records leave in decision order)
   * - ``bank_pipeline.m``
     - one flow bank cycle by cycle as built: record registers, arbiter with its hold
       during a run, grant, decide with the write-back bypass, result cycle, ring slot
       flags, ring port, release queue and read stage, and the merge with its credits,
       eligibility and pick registers, with MERGE_DEPTH 2 or 1, T of 1 tick, a ring of 2
       slots or 1, span limit 8, and 4 and 2 records on two entries of the bank
     - takeover and the expiry sweep (checked in ``flow_window.m``), a retry that parks
       (checked there at message level), the hold's last part, while released slots wait
       for their ring read, and the timeout closure held behind a held feed request (these
       three came with the second review and were not added to the model), the other seven
       banks and so ring port contention between
       banks, flow reads and replies, resets, the 8-bit order numbers and their guard (kept
       as ranks, which the guard preserves), timestamps (any eligible head may be picked,
       which covers every timestamp order) and livelock

The span limit of 8 is the largest distance below E that a compare modulo 16 can tell
apart, and it stands in for the design's 63. The streams never take the span that far, so
in the models every record below a flow's start falls under the first case of rule 3.
MERGE_DEPTH 1 lets a run of two records wait for release credit, as a run longer than
MERGE_DEPTH does in the design.

Both models check slot ownership (every busy slot backs exactly one set window bit of its
entry's owner), data (a release step reads the record parked for that flow and sequence),
per-flow order, that every sequence below E left once or was counted lost and never both,
that E never moves backwards, that E - span is the flow's start, that a record dropped as a
duplicate below E had already left or been counted lost, and deadlock (a state whose rules
change nothing must be quiet, with every sequence accounted for). The window model also
checks that a retry counts sequences lost only when it cannot park. The pipeline model also
checks that a decision never sees a stale state word, that the credits cover every reserved
and staged entry, that no lookup is granted while its bank has a ready slot or is in a
result cycle that sets a ready flag, and that no lookup is decided while a run of its flow
waits for its release steps.

.. list-table:: Results of ``make model`` (4 threads)
   :header-rows: 1
   :widths: 25 20 20 15 20

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - flow_window
     - 3,956,293
     - 18,063,782
     - 52 s
     - pass, 15 covers hit
   * - bank_pipeline
     - 966,333
     - 4,519,581
     - 95 s
     - pass, 11 covers hit

No counterexample was found against the rules above or the pipeline as built. With one
rule changed as listed below, the models fail. The traces of the first four rows are
written up as directed bench cases.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule changed
     - Failure
   * - takeover on idle time alone (review case R2-4)
     - a ring slot belongs to no owner, after 191,734 states
   * - a waiting record's retry jumps E to it without applying rules 3 to 6 again (R2-1)
     - a record is exported after being counted lost, or twice
   * - bypass taken on a valid write-back of any index
     - a decision sees a stale state word, after 5 cycles
   * - a direct head waits only while its flow is in the release path (DR-02)
     - a flow is exported out of sequence order, after 10 cycles
   * - every record below E is a duplicate (rule 3 without the span)
     - a record is dropped as a duplicate although it never left and was never counted
       lost, after 3 steps
   * - a retry never parks
     - a retry counts sequences lost although it could have parked, after 9 steps
   * - the feeds are not held off while a run is under way
     - a lookup is granted while its bank has a ready slot or sets one, after 8 cycles.
       Without that check, a lookup is decided while a run of its flow waits for its
       release steps, after 9 cycles

The models rest on these decisions: a retry that cannot park and finds tz(w) = 0 changes
nothing but seen, a bank keeps at most one pending run per entry, and per feed the records
of a flow arrive in sequence order with losses while the feeds interleave freely. The window
model bounds the lag between the feeds to less than T ticks, which is the condition for a
safe takeover stated under Time, timeout and sweep.

Some behavior is correct but deserves note. With the ring full, rule 7 closes the gap below
a waiting record at once, so sequences that the lagging feed is about to deliver are counted
lost and then dropped as duplicates. When records of one flow wait on both feeds, the
outcome depends on which retry the bank grants first (see ``doc/interface.rst``). A timeout
closure has the lowest priority in its bank, so while both feeds keep one bank fully busy a
timeout waits. Neither model checks fairness. Rule 3 tells a record below the flow's start
from a duplicate only within 63 of E. When the lagging feed delivers the first records of a
new flow after the leading feed has moved E more than 63 past them, they are dropped as
duplicates and neither leave nor count as lost. The models are too small to show this.
