Specification
=============

Vinaros-RRO is the receive replay-and-reorder engine of a Wi-Fi 7 client chip. It takes decrypted MPDU records from the decryption engine, drops retries and replays, holds the out-of-order records of each TID in that TID's block-ack window, and returns every record to the host DMA. The chip has one instance. It is built in ASAP7 for 1.05 GHz (952 ps at SS, 0.63 V, 100 C). The top level ``rro_top`` contains eight placed copies of one hardened lane partition, ``rro_lane``, and 32 ``fakeram_256x64`` SRAMs.

The requirements are those of the block implementation specification. The ports, record formats, status codes, lane rules, registers and resets seen from outside are defined in the Interface document. This document describes how the design meets them, and derives its sizes, margins and floorplan.

Units and data flow
-------------------

Records flow from west to east, through the units below.

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 52

   * - Unit
     - Module
     - Clock
     - Contents
   * - Ingress
     - ``rro_ingress``
     - qtr, core
     - 512-bit ingress register, core copy, unpacker
   * - Dispatcher
     - ``rro_dispatch``
     - core
     - TID steering, 32 tags and their descriptor buffer
   * - Lane (eight)
     - ``rro_lane``
     - core
     - Accept pipeline, bitmaps, release scanner, release queue, decision queue, timer, counters
   * - Crossbar
     - ``rro_xbar``
     - core
     - Lanes to banks, write buffers, read return tree
   * - Descriptor store
     - ``rro_desc_store``
     - core
     - 32 ``rro_sram`` wrappers in eight banks of two pairs, a descriptor macro and a PN macro a pair
   * - Egress merger
     - ``rro_merge``
     - core
     - Arbitration, drop queue, record rebuild, replay check at release
   * - Egress
     - ``rro_egress``
     - core, qtr
     - Four-record pack register, 512-bit egress register
   * - Control
     - ``rro_ctrl``
     - half, core
     - AXI4-Lite slave, global registers, lane register access, timebase
   * - Clocks
     - ``rro_clocks``
     - root
     - Scan clock mux, dividers, core clock gate, divider bypass
   * - Idle control
     - ``rro_idle``
     - root
     - Core clock gate enable
   * - Reset synchronizers
     - ``rro_reset_sync``
     - each
     - One for each reset in each domain that it clears

Clock gates, clock muxes, synchronizers and SRAMs are instantiated through wrappers. Registers use synchronous resets, because ASAP7 has no scan flop with an asynchronous reset. The reset synchronizers have no reset of their own, and a reset pin reaches the registers only through them.

The ingress register takes a beat on a ``clk_qtr`` edge. The core copies it on the first core edge after that quarter edge, and the unpacker hands one record a core cycle to the dispatcher. The ingress register has two beat entries, and each beat stays in its entry until the core has copied it. ``in_ready`` is low while no entry is free.

The dispatcher gives each record a free tag and keeps the record's descriptor, PN and TID in the descriptor buffer under that tag. It writes the lane fields (tag, SN, key ID, PN and BAR flag) directly into the input register of the TID's lane. It holds the stream while no tag is free or while the lane's ``rec_ready`` is low. Every record of TIDs 0 to 7 goes to its lane, with or without an agreement. Records of TIDs 8 to 15 are not written to the store. They join the drop queue with status ``PASSED``.

Each lane returns one decision a record, carrying the record's tag, in the order of the lane's records. Decisions of different lanes may return in any order. A granted accept decision makes the crossbar write the descriptor and the PN word (the PN with the key slot and generation of the decision) from the descriptor buffer to the lane's slot in the store. Any other decision moves the descriptor to the drop queue with its status, and a ``PASSED`` record of a lane without an agreement takes its PN word along. Tags are retired in arrival order once their descriptors have left the buffer.

The scanner of each lane pushes the slots to release into the lane's release queue of eight entries. The egress merger grants one release or one drop a core cycle, round robin over the eight release queues and the drop queue. A release reads its descriptor and PN word from the store, and the lane receives ``rel_done`` when that read has reached the macro. The merger rebuilds the egress record from the TID, SN, status and descriptor, checks the PN at release in the same cycle, and the egress packs four records into each quarter beat.

Lane
----

A lane holds the agreement state of one TID: ``win_start``, ``win_size``, ``rd_ptr`` and ``walk_ptr`` (12 bits each), the received bitmap of ``WINDOW_DEPTH`` flops at slot ``SN mod WINDOW_DEPTH`` with a lap flop beside each, and two key slots. A key slot holds its key ID, a valid bit, ``pn_top``, ``pn_floor`` and a PN bitmap of 1,024 flops at ``PN mod 1024``. The outcome of each record is given by the table in Lane rules of the Interface document.

A bit of the received bitmap is set when its record is written, and the slot's lap flop then takes bit 9 of the record's SN. The bit is cleared in the cycle after the release walk releases the slot. The lap counts only while the bit is set, so its flops have no reset. ``win_start`` advances over received records as soon as they are in order, whatever egress does. ``rd_ptr`` is the oldest SN whose descriptor is still in the store, and ``walk_ptr`` the next SN that the release walk looks at. The SNs from ``walk_ptr`` up to ``win_start`` belong to records that the walk has still to release and to holes, and those from ``rd_ptr`` up to ``walk_ptr`` to released records on their way out. A record sets its bit only while ``(SN - walk_ptr) mod 4096`` is below ``2 * WINDOW_DEPTH``. Each slot stands for two SNs of that span, a window apart, and its lap tells which of them set the bit, so every set bit belongs to one SN of the span, except the bit of the slot released in the cycle before. The walk and the timeout's test leave that bit out. The scanner's flag for two windows comes from the ``walk_ptr`` of the cycle of the release, so it never counts that bit at ``win_start``. The duplicate check counts the slot's bit as the record's own only while ``(SN - walk_ptr) mod 4096`` is below ``2 * WINDOW_DEPTH``, the lap equals bit 9 of the SN and the slot holds no released descriptor that is still unread.

Accept pipeline
~~~~~~~~~~~~~~~

The accept pipeline has three stages and takes one record a cycle, including back-to-back records of one TID.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 1
     - The lane input register, written by the dispatcher
   * - 2
     - Reads the record's sequence bit and PN bit, compares the PN with ``pn_top`` and ``pn_floor``, and computes the offset ``d`` against ``win_start``
   * - 3
     - Classifies the record against the state as the other writers leave it in this cycle, writes the window state and loads the decision register

Every writer of the window state acts in stage 3, in this order within one cycle:

#. The walk's clear of the slot that it released in the cycle before.
#. The scanner's advance of ``win_start`` or a timeout skip.
#. A BAR.
#. The record's own decision, with its window move.

Steps 3 and 4 come from the record in stage 3, which is either a BAR or an ordinary record. A configuration write waits until the records ahead of it have left the pipeline, and then acts at step 4 in place of a record. The decision made in the previous cycle is forwarded into stage 3, together with the results of steps 1 to 3. This is the one-cycle loop at core rate.

Window and slot rules
~~~~~~~~~~~~~~~~~~~~~

Two rules keep a slot from holding two descriptors and keep every set bit readable as one SN. Both are stated in Lane rules of the Interface document.

The window-start rule lets the scanner step onto a received record while ``(win_start - walk_ptr) mod 4096`` is below ``2 * WINDOW_DEPTH``, where the bit at ``win_start`` counts only with the lap of ``win_start``. A timeout skip acts only while that offset is below ``WINDOW_DEPTH``. Its test for held records takes the set bits from ``win_start`` up to ``walk_ptr + WINDOW_DEPTH``, without the bit of the slot released in the cycle before, and reads no lap, because a record a window or more past ``walk_ptr`` sets the slot of the SN a window below it, which lies below ``win_start`` and so outside that span. A BAR's, a record's or an agreement's window move acts while the offset is below ``WINDOW_DEPTH``, or when its new ``win_start`` lies less than 2,048 past ``walk_ptr``, so that no SN within reach of the window wraps against ``walk_ptr``. Otherwise the move waits in stage 3 for the walk and the pipeline stalls behind it. Stage 2 compares the move's new ``win_start`` with ``walk_ptr``, and the scanner's flags for one window and for two are registered a cycle ahead, both from the previous cycle's ``walk_ptr``. An agreement's move takes its flag from a register of the cycle before, against 2,044, which leaves room for the scanner's advance in between.

The slot rule lets an accepted record write only a free slot whose bit it can own. A record less than ``WINDOW_DEPTH`` past ``walk_ptr`` can write at once. One from ``WINDOW_DEPTH`` up to ``2 * WINDOW_DEPTH`` past it can write at once only into a slot whose bit is clear. The SN a window below it lies below ``win_start``, so a clear bit means that no record of that SN holds the slot or can still take it. A bit set in the cycle before, which stage 2 did not see, is taken from a register of the last set. Neither writes while its slot holds a released descriptor that is not yet read. Such a record, one a window or more past ``walk_ptr`` whose slot's bit is set, and one ``2 * WINDOW_DEPTH`` or more past ``walk_ptr`` are decided and make their window moves at once. Only the sequence bit, the lap and the descriptor write then wait, in a queue of ten waiting writes, and the records behind go on. The move must not wait, because it may be the move that lets the walk pass the older SN of the slot. A waiting SN counts as received for the duplicate check. A window move waits in stage 3 while its new ``win_start`` would pass a waiting SN. Stage 2 compares the move's new ``win_start`` with each waiting SN and with the record in stage 3, which may wait from this cycle. Both lie less than 2,048 past the ``win_start`` that the move leaves, and a waiting SN less than ``WINDOW_DEPTH``, so the sign of the 12-bit difference decides. The released descriptors that are not yet read are those of the release queue and the read queue, whose 16 entries are compared with the slot of the record in stage 2 and with that of the next waiting write. The oldest waiting write is written once its SN lies less than ``WINDOW_DEPTH`` past ``walk_ptr`` and its slot has been read, known a cycle late. It shares the bitmap's set port with stage 3 and gives way to a record that can set a bit, for one cycle at most. The queue is ten deep because with eight the full 512 window with every other SN held (``w512_moved`` of ``test=stage3``) measured 0.889 records a core cycle.

Every wait in stage 3 is for the release walk or for the read of a slot below ``win_start``. The walk and the reads are completed by the release queue and the merger without the accept pipeline, so the lane cannot deadlock. Only a stalled egress delays them.

Decisions
~~~~~~~~~

The store takes one write a cycle, so the dispatcher grants ``dec_ready`` to at most one lane a cycle. The grant is a register chosen a cycle ahead from the lanes still waiting, and it stays on its lane while no other lane waits, so one TID still decides a record every cycle. The merger holds two releases a lane in its own buffer, and ``rel_ready`` is that buffer's register. Decisions wait in a queue of four entries in the lane, and the lane lowers ``rec_ready`` before the queue can overflow. The scanner does not release a slot while its decision is still in the lane. After the grant, the write path brings the descriptor to its bank (the macro or its write buffer) at least two cycles before the earliest read that the release can start.

The lane stalls only for the window and slot rules, for a full decision queue, a full queue of waiting writes or a region queue without room for two regions, and for a configuration write that waits for the pipeline to empty. Its one bypass is the forwarding into stage 3.

Release scanner and timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scanner reads the whole received bitmap every cycle. It advances ``win_start`` over a set bit whose lap is that of ``win_start``, one a cycle. Each change of the status at ``win_start`` (a window move, a timeout, the return to in order) pushes a region into the region queue: the SN at which the status changed, and the status of the SNs before it. Up to two regions a cycle are pushed.

The release walk follows ``win_start`` and pushes the set slots behind it into the release queue in SN order, each with the status of its region. It takes a set bit only where the slot's lap is that of the SN at the walk's place. In the walk's own group that is the lap of ``walk_ptr``, in a later group above it the same lap, and in a group past the wrap of the slot index the other lap. In one cycle the walk looks at the rest of the group of 32 slots at ``walk_ptr`` and at the first later group that may hold a set bit of the lap that it meets there, pushes the first such slot, passes every hole before it, and leaves every region that it has passed, up to two. The far-group table has one table for each lap of the walk. For each group and lap a register holds the first later group whose word held a set bit of the lap that the walk would meet there, or could be set with it in the cycle before, so finding the far group costs the walk one register read. The walk looks no further than one window past the base of its group. The bit that it released in the cycle before is still set for one cycle, and the walk masks it where it would read it as the SN a window on.

A record decided while the walk lies a window or more behind it is written at once into a slot whose bit is clear, so the next record's move need not wait for it. A lane releases one record a cycle whether its records arrive in order, move the window past lost SNs or release held records, within three limits:

- A record 1,024 or more SNs past ``walk_ptr`` waits for its write, and the next record's move may not pass it. With ``win_size`` 1 a record is decided about four records after the one that the walk releases, so this binds from about 256 SNs lost between records. With the 512 window full, where each record lies 511 SNs past ``win_start``, the rate falls from 146 lost SNs on, which fits the same limit.
- A record whose slot still holds the unread descriptor of the record 512 SNs before it waits for that read, and so does a move that would pass it. Records 64, 128 or 192 SNs apart meet their slot again 8, 4 or 8 records later, within the read's latency.
- Records 512 SNs apart share one slot and therefore one store pair, which takes a write and a read for each record and serves one access a cycle. Through the store they cannot exceed 0.5 records a core cycle, whatever the lane does.

A sweep of the RTL of commit 6397ec2, on ``-O0`` builds of the testbench that are not committed, ran ``move_rate`` of ``test=lostruns`` one row at a time: ``win_size`` 1 past every run of 1 to 519 lost SNs and past 1,000, and the full windows of 64 and 512 past every run of 1 to 129 and of 1 to 299. The design and the reference model agreed on every record, SN, order and status. Seven rows of the full windows (64 with 2, 6, 8, 20 and 62 lost, 512 with 6 and 72) stopped on the sweep's own expectation that every record leaves as ``MOVED``, since there a move ends on a held record and both give ``IN_ORDER``. The rates are below.

.. list-table::
   :header-rows: 1

   * - Window
     - SNs lost between records
     - Records a core cycle
   * - ``win_size`` 1
     - 1 to 254, except 63, 127 and 191
     - 1.000
   * - ``win_size`` 1
     - 63, 127, 191
     - 0.818, 0.444, 0.800
   * - ``win_size`` 1
     - 255
     - 0.222
   * - ``win_size`` 1
     - 256 to 340
     - 0.500
   * - ``win_size`` 1
     - 341 to 510
     - 0.343 to 0.429
   * - ``win_size`` 1
     - 511
     - 0.111
   * - ``win_size`` 1
     - 512 to 519, 1,000
     - 0.250
   * - 64, full
     - 1 to 129, except 63 and 127
     - 1.000
   * - 64, full
     - 63, 127
     - 0.800, 0.400
   * - 512, full
     - 1 to 145, except 63 and 127
     - 1.000
   * - 512, full
     - 63, 127
     - 0.667, 0.333
   * - 512, full
     - 146 to 169
     - 0.692
   * - 512, full
     - 170 to 254
     - 0.500 to 0.555
   * - 512, full
     - 255
     - 0.167
   * - 512, full
     - 256 to 299
     - 0.333 to 0.334

``test=lostfalls`` takes eleven of these rows, from 63 lost SNs on, and fails on each of them.

A timeout skips the hole at ``win_start`` when the lane has held a record, with ``win_start`` unchanged, for the agreement's timeout. The timeout counts ticks of the timebase that ``TICK`` sets.

PN windows
~~~~~~~~~~

Each key slot covers the PNs from ``pn_top - 1023`` to ``pn_top``. When an accepted record raises ``pn_top``, the bits of the PNs that enter the window are cleared in the same cycle, and a rise of 1,024 or more clears the whole bitmap. The record's PN bit is set only if its PN lies inside the window after that move. A PN below the window shares its bit with a PN inside it, which would then be dropped as a replay when it arrives.

A PN below the window passes only when the record fills a hole of the sequence window and its PN is above ``pn_floor``. This keeps a genuine retry, which carries its first PN, however far records of other TIDs under the same key have raised ``pn_top``. ``pn_floor`` rises with records accepted at ``d`` of 0, because those are released at once.

The accept check alone cannot tell such a retry from a replay. A record that was accepted out of order and released, and whose copy arrives with its SN changed to a hole of the current window and its PN more than 1,023 below ``pn_top`` but above ``pn_floor``, passes it again. The replay check at release catches it.

Replay check at release
~~~~~~~~~~~~~~~~~~~~~~~

The merger keeps ``last_pn`` for each TID, key slot and key generation, 32 registers of 48 bits. Every record that leaves a window passes the check in SN order, because the lane releases it in SN order and the merger keeps the grant order. A PN above ``last_pn`` passes and becomes ``last_pn``. Any other PN leaves as ``RELEASE_REPLAY`` in the record's SN place, and the lane counts it when the merger's ``chk_replay`` pulse returns. A replayed copy of a released record carries a PN at or below the one that left before it, so it always fails, wherever its SN was forged. No PN reaches the host twice.

Two residuals remain, both shown by the message model (Protocol models). A copy of a record that is still held, forged into a hole below it, is released first and passes, and the genuine record then leaves as ``RELEASE_REPLAY``. A copy forged into the hole at ``win_start`` is released at once and raises ``pn_floor``, so a genuine retry with a lower PN that fills another hole is dropped as ``REPLAY``. In both cases the PN reaches the host once, at a forged SN, and one genuine record is lost.

The PN travels with the descriptor. The dispatcher's descriptor buffer keeps it, and the store keeps it in the PN macro of the slot's pair with the key slot and generation in the word's spare bits. The merger preselects the ``last_pn`` registers of the granted lane as the read passes through the store and compares them with the registered PN word in the rebuild cycle, so the check adds no stage. The update of the previous rebuild is forwarded, so that releases of one TID back to back compare against each other.

A key slot write starts a new generation, so records accepted under the old key are judged against the old ``last_pn`` and those under the new key against the starting PN. Each lane counts its records that await the check, for each slot and generation, from its decision to the merger's ``chk_valid`` pulse. A second key write waits until the generation that it reuses has no such record, and an agreement enable on a disabled lane waits until none is left at all.

Records of a lane without an agreement go through the key slots' accept check in the lane and through the ``last_pn`` check in the merger, in arrival order. The PN state of a key therefore stays continuous when an agreement is disabled and enabled again, and a frame that passed without an agreement cannot be replayed into the new window. After a flush, the lane decides its next record only when every release has been read, so the flushed records meet the check before the passed ones.

Clock gates
~~~~~~~~~~~

The lane's register groups of 16 flops or more that load under one condition take a clock gate each (``rro_clock_gate``). A gate's enable is a register loaded one cycle ahead with a superset of what the next cycle can write, or a register of the group, ORed with the synchronous reset and with every write strobe of the group, so a reset, a key write or a counter clear reaches a group that traffic leaves closed. The record that stage 3 decides in a cycle is always the one that stage 2 reads in the cycle before, so the enables of the bitmaps, key slots and counters come from stage 2's SN, PN and key slot, checked against ``pn_top`` and ``pn_floor`` as stage 2 reads them. Each group keeps its enable multiplexer, which the late decision still selects, so the lane's function, ports, latency and throughput are unchanged. In ``shift`` (``scan_en = 1``) every gate is open; ``test_mode`` is not read.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - Group
     - Flops
     - Gates
     - Enable
   * - Received bitmap and its laps, by word of 32
     - 2 x 512
     - 16
     - Words of stage 2's SN, of the first two waiting writes' SNs and of the stage 3 record that may wait, and of the reads at the head of the read queue, behind it and granted now
   * - PN window of each key slot, by word of 32
     - 2 x 1,024
     - 2 x 32
     - For stage 2's slot: the words from that of ``pn_top`` to that of the PN when it lies above ``pn_top``, every word for a rise of 992 or more, otherwise the PN's word; every word while a write of the slot's key waits
   * - ``pn_top`` with the key ID, valid bit and generation
     - 2 x 52
     - 2
     - Stage 2's PN above ``pn_top`` for the slot, or a write of the slot's key waits
   * - ``pn_floor``
     - 2 x 48
     - 2
     - Stage 2's PN above ``pn_floor`` for the slot, or a write of the slot's key waits
   * - Waiting key write of each slot (valid bit, key ID, starting PN)
     - 2 x 51
     - 2
     - A write of the slot taken
   * - Check counts of each key slot
     - 2 x 24
     - 2
     - A record of the slot in stage 2, or ``chk_valid`` for the slot
   * - Counters
     - 8 x 32
     - 8
     - The outcomes that stage 2's record can have (accepted, duplicate, old, replay, unknown key, BAR), ``chk_replay``, a timer at or one below the timeout, a moved status ahead of the scanner; any ``sts_clear``
   * - Input register, second entry
     - 68
     - 1
     - The first entry is valid
   * - Decision queue, each entry
     - 4 x 25
     - 4
     - Entries 0 and 1: a record in stage 2, a waiting write or a record in stage 3 that may wait, or entry 0 valid; entry *i*: entry *i* - 2 valid
   * - Waiting writes, entries in pairs
     - 10 x 19
     - 5
     - Pair 0: a record in stage 2 or stage 3 that may wait, or entry 0 valid; pair *p*: entry 2 *p* - 1 valid
   * - Region queue, entries in pairs
     - 224
     - 8
     - Pair 0: a configuration write, a status other than in order, a timeout or a window move that may push, or entry 0 valid; pair *p*: entry 2 *p* - 2 valid
   * - Release queue, entries 2 to 7 in pairs
     - 84
     - 3
     - Entry 2 *p* - 1 valid
   * - Read queue, entries in pairs
     - 96
     - 4
     - Pair 0: a granted release or entry 0 valid; pair *p*: entry 2 *p* - 1 valid

The queues' gates rely on the entries past the last valid one holding zeros, as only a pop moves an entry down and the top takes zeros. A flush of the region queue leaves them as they were, and no one reads them. The first entries of the input register and of the release queue load under ``rec_valid`` and the scanner's push of the same cycle, which no register covers a cycle ahead, so they keep their multiplexers without a gate.

Descriptor store
----------------

The store contains 32 ``fakeram_256x64`` macros, behind the ``rro_sram`` wrapper, in eight banks of two pairs. A pair is a descriptor macro and a PN macro at one address, so a slot holds its 64-bit descriptor and its 48-bit PN with the key slot and generation. For lane ``L`` the bank is ``(s[2:0] + L) mod 8``, where the spread ``s`` is ``(SN[3:0] + 3 SN[5] + 4 SN[6] + 10 SN[7] + 10 SN[8]) mod 16``. Adding the lane keeps lanes that run at one SN on different banks. The weights of the row bits spread the records of one TID that lie a multiple of 16 or 64 SNs apart over the banks and pairs, and were chosen by a search so that, for every distance from 1 to 511 between the records of one TID and four starting SNs, no bank and no pair takes more than 8 of 16 consecutive records (``make store-spread``). Since the row bits are part of the word address, each slot still has one place. The pair and the word within the bank follow from ``WINDOW_DEPTH``. Depth 512 is the one depth at which the store with PNs fills the 32 macros.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - Pairs a bank
     - Macros
     - Pair select
     - Word address
   * - 256
     - 1
     - 16
     - none
     - ``{L, SN[7:3]}``
   * - 512
     - 2
     - 32
     - ``s[3]``
     - ``{L, SN[8:4]}``

Each lane takes 32 words in every macro, and the eight lanes fill its 256 words. The design is built at 512.

A pair serves one access a cycle, a write or a read of both its macros. A cycle brings at most one write, from the granted decision, and one read, from the merger. A read has priority while its bank's write buffer has room. A write that meets a read at the same macro waits in the buffer, which has four entries, and is written at the macro's next free cycle. When the buffer is full the write takes the macro and the read waits one cycle, because a release can wait in its queue and a decided write cannot. No descriptor is lost at any buffer depth. The depth of four is meant to keep such read stalls out of a workload of eight TIDs in step at one SN. A read whose address matches a buffered write takes the buffered data. Each macro has its address and data registers beside it, and its read data is registered beside it before the return tree to the merger.

Store clock gates
~~~~~~~~~~~~~~~~~

Each pair has two clock gates in ``rro_desc_store``, 16 of each kind. The macro gate drives the clock pins of both macros of the pair and is enabled by ``enable_q``, the registered request that drives their ``ce_in``. A macro therefore sees an edge only in the cycle in which it performs an access. The gate must not take the unregistered request, because the edge that it passes also loads the input registers, and the macros would sample the previous request at it. The input registers (``enable_q``, ``write_q``, ``addr_q`` and ``wdata_q``) stay on ``clk_core`` and keep their enable multiplexers. The read gate clocks the pair's read-data registers and is enabled by ``read_done_q``, which is exactly their load condition, so these registers have no multiplexer. Both gates take the flags of the descriptor macro's wrapper. The PN macro's copies are equal, because the two macros share one request.

.. list-table::
   :header-rows: 1
   :widths: 16 30 20 14 20

   * - Gate
     - Clocks
     - Enable
     - Flops
     - In reset
   * - ``g_bank[b].g_pair[p].u_macro_gate``
     - Clock pins of macros ``2p`` and ``2p + 1`` of bank ``b``
     - ``enable_q``
     - none
     - Closed after the first reset edge, which clears ``enable_q``
   * - ``g_bank[b].g_pair[p].u_read_gate``
     - ``rdata`` of both wrappers of the pair
     - ``read_done_q``
     - 114
     - Closed after the first reset edge, which clears ``read_done_q``. ``rdata`` has no reset and holds

Neither group has reset state, so neither enable has a reset term. Synthesis removes the 14 unused read-data bits of each PN macro. In ``shift`` mode ``scan_en`` opens both gates, and the macros' clock pins and the chains see every ``scan_clk`` edge. The clock tree must keep each macro's clock pin behind its pair's macro gate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_root``
     - Pin ``clk_root``
     - 952 ps
     - Dividers, idle control, divider phase register
   * - ``clk_core``
     - ``clk_root`` through the core clock gate
     - 952 ps
     - Lanes, dispatcher, crossbar, SRAMs, merger
   * - ``clk_half``
     - ``clk_root`` divided by 2
     - 1,904 ps
     - AXI4-Lite slave
   * - ``clk_qtr``
     - ``clk_root`` divided by 4
     - 3,808 ps
     - Ingress and egress registers
   * - ``scan_clk``
     - Pin ``scan_clk``
     - 5,000 ps
     - Every register, in ``shift`` mode only

Setup uncertainty is 3% of each period, and hold uncertainty is 8 ps. The three functional clocks form one synchronous group, and every path between them is timed. Transfers between the core and the divided clocks are ordinary single-cycle paths that may launch on any core edge. No multicycle path or false path between these clocks is planned. An exception added later must carry its protocol reason in the constraints and be backed by a testbench assertion.

The core needs the phase of the divided clocks to know which core edge comes last before a quarter or half edge. The dividers sit near the root, about 550 ps ahead of the core leaves, so their state is sampled once into the divider phase register and fans out from there. That register is clocked by the ungated ``clk_root`` at the insertion delay of the core leaves. It must not be on ``clk_core``, because it would keep a stale phase while the core clock is stopped and the core would then lose the first beat after a wake. The lanes' idle flags are likewise combined in a core register beside ``rro_idle``, so the long wires from the lanes end at a core register and only a short path crosses from the core leaves to the root.

The pin ``div_align`` resets both dividers to phase zero and is timed on ``clk_root``. An aligned pulse changes nothing. An out-of-phase pulse may stretch one divided cycle and never shortens one, so the timed paths between the clocks stay valid through it. The dividers are held only when all three resets have been asserted together for 16 ``clk_root`` cycles, so a reset alone does not disturb the divided clocks. The delay lets every divided register take a reset edge at its own rate first.

The modes are ``func`` and ``shift``. In ``shift`` mode (``test_mode`` and ``scan_en`` high), ``scan_clk`` drives every register through the scan mux at the root, the dividers are bypassed, and every clock gate's test enable is on. Scan flops (``SDFH``) are swapped in by script after the floorplan and stitched by location after global placement. A lane has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. The top has sixteen chains through its own flops and the lanes' chains, and each top chain strings four lane chains. In ``shift`` mode each reset comes straight from its pin, past its synchronizer, whose flops are scanned like every other register.

Clock gates
~~~~~~~~~~~

Below the three root gates, the top gates every register group of at least 16 flops that loads under one enable, through ``rro_clock_gate``. A gate takes the clock of its group's domain. Its enable is a register output or one gate after registers, because the gate's clock pin is one tree level ahead of its flops. Every enable includes the synchronous reset of the domain and every write strobe that loads the group, so that a reset or a register write reaches a group that traffic leaves closed. Where the load is decided late in the cycle (by a pin, the bank arbitration or the PN compare), the enable is a registered superset of it and the decision stays the select of the group's multiplexer. Where the enable is exactly the load, the multiplexer is removed, and such a group also loads in reset, which is harmless because every use of it is qualified by a valid flag that the reset clears. The test enable of every gate is ``scan_en``, so in ``shift`` mode every gate is open. Smaller groups keep their enable multiplexers. The store's gates are described under Descriptor store.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 8 30 18

   * - Unit
     - Group
     - Flops
     - Gates
     - Enable, besides the domain's reset
     - Select kept
   * - Dispatcher
     - Tag buffer entry (TID, SN, descriptor, PN)
     - 32 x 128
     - 32
     - ``alloc_hot``, a one-hot copy of the allocation pointer
     - ``tag_free``
   * - Crossbar
     - Write request data word
     - 114
     - 1
     - ``wr_valid``
     - none
   * - Crossbar
     - Bank write buffer data words
     - 8 x 456
     - 8
     - A write at the bank (``write_bank_q``) or a buffered write (``buffer_valid[0]``)
     - Push and pop
   * - Crossbar
     - Read return, first stage
     - 119
     - 1
     - ``read_valid_q``
     - ``rd_hold``
   * - Crossbar
     - Read return, later stages and ``rd_data``
     - 364
     - 3
     - ``return_valid_q``, ``fetch_valid_q``, ``out_valid_q``
     - none
   * - Merger
     - ``last_pn`` row
     - 32 x 48
     - 32
     - ``row_checked`` (the row's lane, slot and generation checked in the previous cycle) or ``key_open`` (a key write to the slot pending)
     - Key write, then a passing check
   * - Merger
     - Drop queue entry
     - 16 x 135
     - 16
     - ``drop_valid`` at the one-hot push pointer
     - none
   * - Merger
     - Output queue entry
     - 8 x 84
     - 8
     - ``rebuilt_valid`` at the one-hot tail pointer
     - ``out_push``
   * - Merger
     - Rebuild register
     - 84
     - 1
     - ``gather_q.valid``
     - none
   * - Merger
     - Key write start of each slot (``cfg_start``)
     - 16 x 48
     - 16
     - ``cfg_valid`` and ``cfg_ready`` of the lane with ``cfg_sel`` of the slot
     - none
   * - Control
     - Staged lane registers (half clock)
     - 8 x 142
     - 8
     - ``lane_write``, a write to the lane's registers, decoded as the slave takes the address
     - Write strobe and register decode
   * - Ingress
     - Beat entry (quarter clock)
     - 2 x 515
     - 2
     - ``entry_open``, a copy of ``in_ready`` with the write pointer on the entry
     - ``beat_taken``
   * - Egress
     - Pack buffers
     - 1,024
     - 1
     - ``record_valid``
     - ``accept`` at the write side and slot
   * - Egress
     - Skid entry (quarter clock)
     - 516
     - 1
     - ``out_valid`` with ``room``
     - ``out_ready`` and ``take``

With the store, the top has 162 gates, in front of 19,091 flops and the 32 macros' clock pins (synthesis netlist of the top). The slot and address registers of the write request, the bank buffers and the read request stay on the free-running clock with their multiplexers, because they launch the bank arbitration. A ``last_pn`` row loads under the PN compare of the rebuild cycle, so its gate opens in the cycle after any check of its row, whether the check passes or not. Releases of one TID back to back still compare against each other through the forwarding of the previous update. ``key_open`` covers every key write, because a lane raises ``cfg_done`` for a slot one cycle after it applies the slot's write, while the write is still open. The egress pack takes one gate, because the slot that a record goes to depends on the quarter phase, which the core side reads from a single register. To keep ``record_valid`` one gate after registers, the merger's ``out_queued`` is a register.

.. list-table::
   :header-rows: 1

   * - Condition
     - Store gates
     - Other gates
   * - ``func`` mode
     - Open in a cycle with an access (macro gate) or a completed read (read gate)
     - Open under their enable
   * - Synchronous reset of the domain
     - Closed after the first reset edge
     - Open
   * - ``shift`` mode (``scan_en`` high)
     - Open
     - Open

Idle control
------------

``rro_idle`` closes the core clock gate after 64 idle core cycles, when ``CONTROL.idle_enable`` is set, no lane holds a record and no record is in flight. It opens the gate for an ingress beat, for an AXI access to a lane register or to ``PASSED``, and for a core reset. Clearing ``CONTROL.idle_enable`` also opens the gate. While the gate is closed, ``clk_root``, the dividers, the divided clocks and the divider phase register keep running.

The wake for an ingress beat starts from the ingress handshake in the quarter domain, so the gate passes the first or second core edge after the beat is taken. The latency budget holds one cycle for it. The timebase stops with the core clock. This is harmless, because a timeout runs only while a lane holds a record, and the gate stays open while any lane does.

Resets
------

Each reset pin has its own synchronizer in each domain that it clears. The synchronizer is two flops on the clock of its domain and passes both edges of the pin, so its output changes just after an edge of that clock and every register that reads it, in any domain, sees the change at one edge.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Clears
     - Seen by the other domains
   * - ``core_rst_n``
     - Lanes, dispatcher, crossbar, store state, merger, ``rro_idle``
     - Opens the core clock gate. The ingress holds ``in_ready`` low and the control unit holds accesses to lane registers and ``PASSED``. The egress sends the beats in its register and its skid entry, at most two, and then nothing. Records inside the core are lost, and their buffers do not return on the egress bus.
   * - ``axi_rst_n``
     - AXI4-Lite slave, ``CONTROL``, ``TICK``
     - The core keeps agreements, keys and counters. It sees the reset values of ``idle_enable`` and ``TICK``.
   * - ``io_rst_n``
     - Ingress and egress registers
     - The core keeps its records, which wait for egress. A beat that the core has not copied and the beat in the egress register are lost. A beat in the skid entry is kept and presented first.

A reset must be asserted for at least 32 ``clk_root`` cycles, as Resets in the Interface document requires. The length is set by the slowest clock that a reset must clear and by the crossing of its effect into the other domains. The longest case is the io reset. Its quarter synchronizer asserts at the second ``clk_qtr`` edge after the pin, and the quarter registers are cleared at the third, up to 12 cycles after the pin, or 15 with one quarter cycle stretched by ``div_align``. A core reset takes the steps below, counted for a stopped core clock.

.. list-table::
   :header-rows: 1

   * - Step of a core reset
     - ``clk_root`` cycles
   * - Synchronizer on ``clk_root`` asserts
     - 2
   * - ``rro_idle`` opens the core clock gate, and the first core edge passes
     - 2
   * - Core synchronizer asserts at the second core edge
     - 1
   * - Next core edge clears the core registers
     - 1
   * - The quarter domain sees the core in reset, with one quarter cycle stretched by ``div_align``
     - up to 6
   * - Total
     - up to 12

With the core clock running, the core synchronizer asserts at the second edge after the pin and the total is up to 9. Synchronous resets clear a whole domain on one edge, so pipeline depth does not add to this. The minimum of 32 cycles is more than twice the need. A port takes its first transfer on the first edge of its clock after the synchronized deassertion.

Latency and throughput
----------------------

The in-order latency is counted from the quarter edge that takes a record into the ingress register to the quarter edge that launches it from the egress register. The worst record is record 3 of a beat.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Ingress register to core copy, unpack
     - 4
   * - Dispatcher into the lane input register
     - 1
   * - Accept pipeline and decision register
     - 3
   * - Decision grant, chosen a cycle ahead
     - 1
   * - Scanner release and release queue
     - 2
   * - Merger's release buffer
     - 1
   * - Merger grant, SRAM read, read register and return
     - 5
   * - Return register across the band
     - 1
   * - Rebuild with the replay check at release, and pack register
     - 1
   * - Wait for the next quarter edge
     - up to 3
   * - Idle wake
     - up to 1
   * - Total
     - up to 23

The requirement is 24 core cycles without contention. The plan held 20, with four cycles for stages that the floorplan might need across the top. Placement of the top used three of them, for the decision grant, the merger's release buffer and the return register, because the handshakes and the read return crossed the band in one cycle. Records enter and leave on quarter edges, so the measured figure moves in steps of four core cycles: the testbench measures 24, and one more stage on the in-order path would give 28. The throughput of one record a core cycle is required for any mix in which each record can leave as it arrives (in order, window moves, BARs, drops and passed records). It holds in every row of ``test=lostruns``. It is not met for records 64, 128 or 192 SNs apart, nor from about 256 SNs lost between records with ``win_size`` 1 and from 146 with the 512 window full (see Release scanner and timeout). Back-to-back records of one TID keep it because of the forwarding in stage 3, and eight TIDs in step because of the bank mapping and the write buffers. Records held behind holes leave at the egress rate of one a core cycle. The testbench measures both figures as ``records_per_cycle`` and ``latency_cycles``.

Sizes and margins
-----------------

Cells and window depth
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Level
     - Estimate
     - Basis
   * - Lane
     - about 35,000 placed cells
     - Three bitmaps of 1,024 flops with their set and clear decoders, the scanner's find-first-set, the PN compares and the PN window clear
   * - Top
     - about 40,000 placed cells
     - Ingress and egress registers of 512 bits, descriptor buffer (32 entries of 68 bits), write buffers (eight of four entries), the registers beside the 32 macros, control
   * - Block
     - about 320,000 placed cells
     - Eight lanes and the top, plus 32 SRAMs

These are estimates until trial synthesis. The lane's sequence bitmap and scanner scale with ``WINDOW_DEPTH``, while its two PN bitmaps do not. After the first synthesis, ``WINDOW_DEPTH`` is set within its range of 256 to 1,024 (a power of two) to come nearest 320,000 placed cells, and the SRAM count follows the table under Descriptor store. Each level is signed off alone, with the lanes as abstracts in the top, so each must stay below the sign-off capacity of about 110,000 synthesized cells.

Floorplan
~~~~~~~~~

::

   north row   [ L0 ][ L1 ][ L2 ][ L3 ]             pins face south
   band        ingress, dispatcher | banks 0-3 | control, clocks | banks 4-7 | merger, egress
   south row   [ L4 ][ L5 ][ L6 ][ L7 ]             mirrored, pins face north
               clocks, AXI4-Lite, resets and test on the south edge, up the center channel

The band between the two lane rows holds the top's logic in the order of the data flow. The ingress pins are on the west edge beside the ingress register and dispatcher, and the egress pins on the east edge beside the merger and egress register. The clock root, the dividers and the core clock gate sit at the die center, so every clock spreads from one point. The channels between lanes are at most 12 um wide and hold only wires and buffers. The macros (16.72 um by 42.0 um, with their signal and supply pins on M4 along one edge) stand in facing pairs, with their pin edges toward a shared channel that holds their address, data and read registers. Each facing pair is one pair of the store, with its descriptor macro on the west side of the channel and its PN macro on the east, so the pair's address and its 128-bit read word stay in one channel. Banks 0 to 3 stand west of the center and banks 4 to 7 east of it, with the two pairs of a bank side by side. Every lane uses every bank alike, because the bank is ``(s[2:0] + L) mod 8``, so the groups are not placed by lane.

The lane pins stand on the south edge in groups that follow the band from west to east: records, configuration, decisions, status, then releases with their checks, and the scan pins at both ends. The decision pins are at the middle of the edge, so that over the eight lanes they center on the die center. The dispatcher's grant registers, decision mux and decision registers are held there, between the clock root and the north lane row. Left to the placer, the mux spread over the middle of the die while the decision registers stayed with the tag buffer in the west, and the nearest lane's decision was the top's worst path.

At a ``WINDOW_DEPTH`` of 512, each lane is 98.28 um wide and 76.68 um high (a core of 96.12 um by 74.52 um, at 67.4% starting utilization from 4,829 um2 of synthesized cells) and the die is 413.424 um by 297.0 um (122,787 um2). The die width is set by the memory groups, with a center gap of 20 um and edge gaps of 10 um, and not by the lane rows, which span 410.4 um with a center channel of 10.8 um and outer channels of 3.24 um. The center channel keeps its width for the south pins, and the outer channels take what the lane rows leave beside the memory groups. The die height is two lane rows and the band, so the lane's extra area goes into its width, and a square lane at 68% would take the die over its goal.

The sizes are derived as follows. The figures follow from the synthesis recorded in the run record Trial synthesis and window depth.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Size
     - Derivation
   * - Lane area
     - ``A_lane = S_lane / 0.68``, where ``S_lane`` is the lane's standard-cell area from trial synthesis
   * - Lane width
     - ``W_lane = A_lane / H_core``, rounded up to 1.08 um so that the eight copies sit on rows and tracks in either orientation. The core height ``H_core`` stays at 74.52 um, because the die height follows the lane rows. The width gives the 249 signal pins of the lane room on its south edge
   * - Die width
     - ``W_die = max(4 * W_lane + c + 2 * c_o, 2 * W_group + g_c + 2 * g_e) + 2 * e``, with the center channel ``c`` and the outer channels ``c_o`` at most 12 um, ``W_group`` the width of four facing pairs, the center gap ``g_c`` of 20 um, the edge gaps ``g_e`` of 10 um and ``e`` the edge margin
   * - Band height
     - ``H_band`` holds the two groups of sixteen macros in facing pairs, and ``S_top / u_top`` of standard cells in ``W_die - 2 * e``, where ``u_top`` is the top's utilization
   * - Die height
     - ``H_die = 2 * H_lane + H_band + 2 * g + 2 * e``, where ``g`` is the gap between a lane row and the band, and at least the span of the 518 ingress pins on the west edge and of the 518 egress pins on the east edge

Clock tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Skew within each clock
     - 120 ps
   * - Skew between ``clk_core`` and a divided clock at crossing registers
     - 120 ps
   * - Insertion delay, ``clk_core``
     - 650 ps
   * - Insertion delay, ``clk_half`` and ``clk_qtr``
     - 760 ps

The lane's clock pin is a sink with the lane's insertion delay, and the top's ``clk_core`` tree is balanced to the lanes' registers. The divider flops and the core clock gate sit side by side on one ``clk_root`` net. The divided clocks leave the divider flops later than ``clk_core`` leaves the gate, so the divided trees are balanced at their roots to arrive at the crossing registers within 120 ps of ``clk_core``. The two insertion targets differ by 110 ps, inside that limit. The divider phase register takes a ``clk_root`` branch built to the core leaf latency. Crossings from the core into a divided clock are hold risks at FF, and crossings into the core are setup risks at SS.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static IR drop limit of 3% a rail is shared between the levels, because a lane's drop adds to the drop of the top's grid at the lane's pins. The lane gets 0.75% and the top 2.25%. The top grid carries the current of eight lanes and 32 macros across the die, while a lane grid spans one lane. The analysis takes 3 mW a macro, 96 mW for the store.

The lane routes on M1 to M6 and has its supply pins on M6. The top routes signals on M1 to M7 and carries its grid on M8 and M9, with straps on M7 and on M5 and M6 to reach the lanes' pins, the macros' M4 supply pins and the top's rows.

Most of the top's current flows into the band between the lane rows, where the 32 macros draw about two thirds of the power in the drop analysis. The drop there is set by the M8 and M9 mesh between the bumps, so both layers carry a strap of each rail every 7.2 um, 1.92 um wide (the layers allow 2 um at most). The chip's flip-chip bumps are 16 um pads in rows 35.775 um apart, the rows taking VDD and VSS in turn, with the bumps of a row 43.2 um apart. A pad lies over three M9 straps of its own rail and connects to each of them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each rail
     - Reaches
   * - M9
     - vertical
     - 1.92 um
     - 7.2 um
     - bumps
   * - M8
     - horizontal
     - 1.92 um
     - 7.2 um
     - M9
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - lanes' M6 pins
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - M5 straps of the band
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um (2.7 um over the macros)
     - rows through M2 and M1, macros' M4 pins

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells are limited to 32% of the cells of each level. When each level keeps to the limit the block as a whole does too.

Verification
------------

The reorder and replay rules are model-checked in two Murphi models. The message model covers the messages (records, retries, replays, BARs, timeouts and agreement changes) for one TID and one key, at the smallest window at which they collide. The pipeline model follows the accept pipeline and the scanner cycle by cycle, with the bitmap, ``rd_ptr``, the stage 3 order and the write buffers. Both check that every record leaves once, in SN order within its TID and with its own descriptor, and that nothing deadlocks. A reference model in SystemVerilog serves the self-checking testbench, which is written from the specification and not from the RTL.

Known weaknesses of the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These were found by mutants and planted faults, and stand until a better test catches each.

- Mutants of the top's draw at depth 512 that survive (26 of 30 caught, the bar; 18 of 20 in control logic against 14): 19 (the select of the root reset synchronizer's bypass mux inverted, so the reset pin reaches the root registers without its two synchronizing stages, which no run observes at the ports), 21 (the idle flag kept with only the egress term: whenever ingress, dispatcher, crossbar or merger hold work for 64 cycles, a lane or the egress holds some too), 23 (the held range of lane 6 misses slot group 30 when the window start lies in it) and 26 (lane 1 clears the PN bitmap bit of the key's top on a jump from an even top). The runs aimed at 23 and 26 in ``test=lanes`` miss them, for two reasons found after the draw: a new agreement leaves ``rd_ptr`` where the old window left it, so the held range is not the one the test meant, and an in-order record at the window start raises ``pn_floor`` to its PN, so the top's PN sent again is dropped by the floor before the bitmap is read. A BAR in place of the new agreement, and held records in place of in-order ones, would reach them; they were not run. The release run rro_top_release_1_0 gives the same score; in control logic its survivors are 96 (lane 7's decision queue keeping its entries in place on a pop) and 101 (lane 3 taking a slot's bitmap bit as the SN's even when the SN lies a window depth or more past ``rd_ptr``).
- Mutants of the lane's draw at depth 512 that survive (27 of 30 caught, the bar being 26; 17 of 20 in control logic against 14; run rro_lane_release_1_0): 8 (a counter's bit 21, which no short run reaches), 15 (the second region pushed into the release regions in one cycle is lost at place 9 of the region queue, counted from 0) and 18 (equivalent by reasoning, since the region queue fills from entry 0 upward). The queued-move sweep of ``test=stage3`` pushes both regions of one cycle behind a queue of 0 to 13 regions, but every region that it queues turns the open status between ``IN_ORDER`` and ``MOVED``, so both regions always meet an odd number of queued regions and the second never lands at place 9; a ``TIMEOUT`` region in front of them would reach the even places, and was not run. The same sweep catches mutant 25 (the loss at place 12), and a timeout skip with ``rd_ptr`` in the first sixteen slots in ``test=rules`` catches mutant 28 (the held range missing the first slot group below ``rd_ptr``, which stopped the skip). In control logic 92 (stage 3's stall class taken without the scanner's advance), 96 (the lane's drained flag ignoring its input queue) and 107 (an agreement start always taken as ahead of ``win_start``) survive.
- The draws of the RTL with clock gates moved into the gating logic. In the lane's draw (run rro_lane_gates) the released testbench catches 27 of 30 and 16 of 20 in control logic. The current testbench adds 17 (the second region of one cycle lost at place 9 of the region queue): ``test=stage3`` repeats its queued moves behind a timeout skip, whose ``TIMEOUT`` region moves both regions of one cycle by one place, so that the second reaches the even places. The sign-off gives the lane's draw 28 of 30 and 16 of 20 in control logic with this testbench alone (run rro_lane_release_1_1). The survivors are 4 (a queue gate's test enable stuck at 1, which shows only in shift), 20 (a free place of the region queue, equivalent as mutant 18 of release 1.0's draw), and in control logic 91 (stage 3's stall class taken without the scanner's advance), 97 (the drained flag ignoring the input queue), 106 (an agreement start always taken as ahead) and 111 (a PN window word's gate enable stuck at 1, which changes only power).
- In the top's draw the released testbench catches 22 of 30, against 26 (run rro_top_gates_function, at ad4b43a), and 16 of 20 in control logic. The gate comparison, declared as an extra bench of the top with two random runs and a sweep of every PN window bit of every lane and key slot (``+sweep=pn``), adds 3, 9, 24, 31, 98 and 104 (run rro_top_gates_mutants). The extra bench does not count at a release, and the current testbench catches 3, 9, 24 and 31 itself. The sign-off gives the top's draw 26 of 30 and 16 of 20 in control logic with this testbench alone (run rro_top_release_1_1). The phases that add them are these:

  - ``test=pn`` writes both key slots of every lane twice, so that a key write sets ``last_pn`` of each generation, and sends the starting PN, which must fail the check at release, and the next PN, which must pass. This catches 3 (the ``last_pn`` row of lane 5, key slot 1, generation 0 loaded with bit 0 inverted) and 31 (no row loaded by a key write).
  - ``test=pn`` then sets every PN of the window of every lane and key slot and sends each again into the hole at ``win_start``, where it must be dropped as ``REPLAY``. This catches 9 (one bit of a window word stuck at 0).
  - ``test=rules`` makes every slot of the held range the only held record of every lane, one slot above a hole at ``win_start``, and sends the hole's own SN after the timeout, which must be dropped as ``OLD``. A range that misses the slot holds back the timeout skip, and the late record fills the hole. This catches 24 (the held range of lane 6 missing slot 484 while ``win_start`` lies in slots 480 to 483).

  Four survive, and none changes an output in function mode. 13 clocks one PN window word's gate on the falling edge, which loads the same values half a cycle early. Only stage 2 reads the word in that half cycle, for the record that stage 3 decides next, and stage 3 takes the bit from the record ahead wherever that record wrote or cleared it. 20 inverts the root reset synchronizer's bypass select, which releases ``u_idle`` at the pin's edge in place of two root cycles later. The idle count stays cleared until the core's own synchronized reset is released, so the gate closes in the same cycle. With ``test_mode`` high the mutant holds ``u_idle`` in reset, and the testbench never raises ``test_mode``. 21 keeps only the egress term of the idle flag. No stimulus was found that holds work in the ingress, dispatcher, crossbar or merger for 64 core cycles while every lane and the egress are idle. 27 is equivalent by reasoning: only the comparator of start 19 changes, and it differs from the original only for a start of 20, which the stuck bit cannot produce. In control logic 91 and 107 (the gate of a key slot's check counts held open or inverted, which changes power, or the counts only when a key write meets checks of the generation that it reuses), 98 (lane 7's decision queue keeping its entries in place on a pop) and 104 (lane 3 taking a slot's bitmap bit as the SN's even when the SN lies a window depth or more past ``rd_ptr``) survive. Only the long random runs of the gate comparison reach 98 and 104.
- The phases added for these draws lengthen the twelve runs from 356,389 to 423,753 root cycles together. The PN window sweep of ``test=pn`` takes most of it, since every bit needs a record that sets it and one that replays it, and the ingress takes one record a root cycle.
- Mutant 104 of the lane makes an ``AGREEMENT`` write whose starting SN equals ``win_start`` act as a window move. The Interface document now states the status of a record after a timeout climb that the window-start rule stops, and ``test=rules`` judges that case with and without such a write, but the mutant changes no status or order seen at the ports there, and it survives.
- The draws of the mended RTL (runs rro_lane_mends and rro_top_mends). The lane's draw catches 27 of 30 and 15 of 20 in control logic; its survivors are 5 (a queue gate's test enable stuck at 1), 27 (a free place of the region queue, bit 10, taken as free), 30 (a reset value of the waiting-write queue's group 3), and in control logic 91 (stage 3's stall class taken without the scanner's advance), 92 (records taken while a parked key write's generation is free), 99 (the drained flag ignoring the input queue), 106 (an agreement's timeout loaded by every configuration write) and 108 (an agreement start always taken as ahead). The top's draw catches 26 of 30, against 26, and 16 of 20 in control logic (runs rro_lane_dispatch_wait and rro_top_dispatch_wait, on the same layouts). ``test=pn`` catches 30 (a key write taken behind a waiting agreement write acting before it). The dispatcher wait case of ``test=slots`` catches 15 (the release walk's check of a write that the dispatcher has not yet granted, four slots off) and 105 in control logic (a set bit of the record's slot taken as its own while an older SN still owns the slot). Its writes wait up to 7 cycles at the dispatcher. In ``test=stage3``, ``test=lanes`` and ``test=workload``, where a probe measured it, no write waited more than 2 cycles, which the write path's margin covers. The survivors are 13 (a PN window word's gate clocked on the falling edge, as in the earlier draw), 20 (the root reset synchronizer's bypass select inverted, so the root domain leaves reset two cycles early), 21 (the idle flag kept with only the egress term) and 26 (one comparator of the PN clear range with the start's low bit at 0), and in control logic 91, 97, 99 and 107. 21 and 26 are equivalent by reasoning and not proved.
- The cases for a window move past a waiting write (``test=slots``) and for a further key write (``test=pn``) follow the sequences that found the defects, and no more. The first covers neither several waiting writes, an ``AGREEMENT`` write or a timeout skip against a waiting write, nor the random traffic in which a record left before a lower SN of its TID. The second can't tell a further write that replaces the waiting one from the waiting one acting first, since both end in the same state, and covers neither slot 1 nor a further write after the generation is free.
- ``test=lostruns`` runs outside the twelve runs, in ``make ci`` as ``make bench-extra``, and passes. Each of its seven rows reaches one record a core cycle: ``win_size`` 1 with 64 and with 199 lost SNs, the 512 window full with 32, 33, 47 and 64 lost, and the 64 window with 33 lost from SN 33. It fails on commit bf72416, where the row with ``win_size`` 1 and 199 lost SNs measures 0.600. ``test=stage3`` repeats three rows mended before that (the 512 window full with 47 and 64 lost, and ``win_size`` 1 with 15 lost, where records 16 SNs apart fell on one store pair), and each fails on commit 9792338. Two more rows take all eight TIDs past runs of 99 lost SNs with ``win_size`` 1 and of 64 with full windows of 512. ``test=lostfalls``, outside ``make ci`` as ``make bench-misses``, holds eleven rows of the falls that the sweep under Release scanner and timeout measured, and fails. It is a listed miss until they are mended. ``test=stage3`` takes the laps through every lane: a row with ``win_size`` 1 and 599 lost SNs on all eight TIDs, where every record lands a window or more past its walk in the slot of a lost SN that the walk has not passed, pairs of records one cycle apart whose first lies 512, 513, 700 or 1,023 past the walk and must leave ``IN_ORDER`` when the second moves the window, and a 512 window whose walk stops behind 48 unread records while four records and a copy of one of them are held a window past it. Each of nine faults planted in copies of the RTL (not committed) fails it, among them the walk's look, the far-group tables, the duplicate check and the scanner's step each without the lap, and the bit set in the cycle before left out; the duplicate check kept to one window passed all twelve earlier runs. No case aims at a timeout climb that goes on past ``walk_ptr + WINDOW_DEPTH``.
- ``test=rules`` drains 500 in-order records at one a cycle, with nothing held, under a timeout of one tick and ``TICK`` 0, and checks that no skip counts, that ``WINDOW`` stays past the backlog and that the next SN leaves ``IN_ORDER``. It fails on commit 31def71, where the bit of the slot released in the cycle before counted as held. The same drain at the reset value of ``TICK``, where a single tick falls inside it, is not run. The scanner reads that bit at ``win_start`` as well, but a probe (not committed) that put ``win_start`` exactly 1,024 SNs past the released SN by a BAR or a record's move saw the scanner's flag for two windows block the step each time, so no case for it is possible at the ports.
- The draws of the current design (runs rro_lane_held_b and rro_top_held_b). The lane's draw catches 26 of 30 and 14 of 20 in control logic. Its survivors are 5 (a queue gate's test enable stuck at 1, power only), 17 (bit 3 of the slot compared with the read queue stuck at 1), 19 (``s3_wait`` stuck at 1, which with the laps changes a write only for a record whose slot was set in the cycle before, a duplicate, and otherwise makes the move check count the record in stage 3 as waiting) and 20 (one term of a far-group search stuck at 0), and in control logic 90 (the walk leaves its first region whenever it finds no set slot), 92 (stage 3's stall class taken without the scanner's advance), 93 (records not stopped for a parked key write whose generation is free), 98 (one term of the move check against the waiting writes stuck at 0), 100 (the drained flag ignoring the input queue) and 102 (the scanner's flag not held for the cycle after a configuration move). The top's draw catches 26 of 30 (25 caught and one hung) and 14 of 20 in control logic. Its survivors are 14 (a key PN word gate clocked on the falling edge), 20 (the root reset synchronizer's bypass select inverted), 21 (the idle flag kept with only the egress term) and 26 (one comparator of the PN clear range, equivalent by reasoning), and in control logic 91 and 108 (a key slot's check-count gate), 95 and 107 (the walk's check against decisions stuck at blocked, which only delays releases), 100 (the agreement move's own flag inverted, so agreement moves wait for the scanner's bound) and 101 (one term of the move check against the waiting writes inverted). Three cases of ``test=stage3`` catch the far-group survivors 2, 30 and 31 of the earlier draw: the far-group walk from group 0 at each lap, a walk parked below a group's last slot while a record a window on moves the window past it, and TID 3 alone past 199 lost SNs at one record a core cycle.
- The draws of this round (runs rro_lane_walk and rro_top_walk). The lane's draw is drawn anew for the changed RTL and catches 27 of 30 and 14 of 20 in control logic, at the bar of 14. Its survivors are 5 (a queue gate's test enable stuck at 1, which changes power only), 15 (bit 3 of the slot compared with the read queue stuck at 1, so a released slot whose read is granted and not yet at the macro is missed when that bit is clear), 29 (a free place of the region queue, bit 10, taken as free), and in control logic 90 (the walk leaves its first region whenever it finds no set slot), 92 (stage 3's stall class taken without the scanner's advance), 93 (records not stopped for a parked key write whose generation is free), 98 (the lane's drained flag ignoring its input queue), 101 (the scanner's flag not held for the cycle after a configuration move) and 106 (the move check against the waiting writes stuck at 0, planted in the synthesized netlist, where the check is one term for each of the twelve waiting writes of that RTL and one for the record in stage 3). The case ``walk_past_waiting_write`` of ``test=slots``, added after run rro_lane_walk, fails when the whole check is taken out of the RTL, but in a rebuild of the sign-off's mutant bench at -O0 (not committed) it does not catch 106, so the mutant most likely takes out one term alone. No case makes the waiting write that a move would pass sit at a chosen place of the queue. The top's draw is drawn anew and catches 23 of 30, against 26, and 11 of 20 in control logic, against 14, both listed in signoff/pending. Its survivors are 4 (the walk's jump to a window past its group's base made 8 slots too long, in lane 5), 5 (a decision queue gate's enable stuck at 1, power only), 14 (a PN word gate clocked on the falling edge, as 13 of the earlier draw), 20 (the root reset synchronizer's bypass select inverted), 21 (the idle flag kept with only the egress term), 26 (one comparator of the PN clear range, equivalent by reasoning) and 29 (one entry of the far-group table with bit 1 inverted, in lane 1), and in control logic 91 and 109 (the gate of a key slot's check counts, power only), 95 and 108 (the walk's check against decisions in the lane stuck at blocked, which only delays releases), 98 (lane 7's decision queue keeping its entries in place on a pop), 100 (the agreement move's own flag cleared, so agreement moves wait for the scanner's bound), 101 and 106 (far-group table entries of lanes 2 and 5) and 107 (one term of the move check against the waiting writes holding only a move onto the waiting SN, in lane 3). 4, 29, 101 and 106 need the walk to jump to a far group in a lane other than lane 0, which none of the draw's runs made. Two rows added to ``test=stage3`` after the run take all eight TIDs past runs of 99 lost SNs with ``win_size`` 1 and of 64 with full windows of 512 (test=stage3 grows from 41,957 to 53,065 root cycles). In a rebuild of the sign-off's mutant bench at -O0 (not committed) they catch 101 (``record 16977 leaves with tid 2 sn 2503 ..., sent tid 2 sn 1991``). The case ``far_group_walk`` of ``test=stage3``, added then too, holds records 32 x d SNs apart on every TID for every d from 1 to 15 and releases them by BARs, and catches 106 there (``record 19220 leaves with tid 5 sn 2962 ..., sent tid 5 sn 2450``); ``test=stage3`` grows to 60,093 root cycles. 29 and 4 still survive: 29 misleads the walk only from group 4 towards a far group 12 or 13 groups on with every group between empty, which a later record's open gate word seems to prevent in the case, and 4 changes the walk's step of a window, which the case ``window_step_case`` meant to reach and does not.
- The slot case of ``test=slots`` (``unread_slot_case``) sends the record of S + 512 while S is released and unread, behind a stalled egress and then 0 to 11 records after S with the egress ready, and sends a copy of it while it waits. It fails on a lane that ignores the unread check in its write rule (the record overwrote S's descriptor) or in its duplicate check (the record was dropped as a duplicate). The record 3 places after S is the one that meets the cycle in which the walk has just released S, so the sweep gives a margin of eight places and no more. No case is known to fill the queue of ten waiting writes, and no case holds the timeout while ``win_start`` lies a window or more past a stalled walk, holds the scanner while it lies two windows or more past, or moves the window by an agreement to 2,044 to 2,047 past ``walk_ptr``, where a record's or BAR's move would act and the agreement's waits. The bank-diagonal case of ``test=slots`` keeps each round of eight TIDs on one bank by its own copy of the store mapping, which no check at the ports confirms.
- The draws of this round (runs rro_lane_window_key and rro_top_window_key). The lane's draw catches 27 of 30 and 15 of 20 with the same survivors as before. The top's draw is drawn anew and catches 25 of 30, against 26, with survivors 4 (a queue group's clock gate enable stuck at 1, whose entries then load their own value), 13, 20, 21 and 26; 4, 21 and 26 are equivalent by reasoning and not proved. In control logic it catches 15 of 20, with survivors 91, 97, 99, 108 and 103 (the move check against the waiting writes inverted in ``u_lane_3``), which the window-move case on tid 3 now catches.
- The ``PASSED`` register is not compared after an io reset, because the records of the lost beat may have been counted.
- The reference model applies a key write at once. A write that must wait for held records of the generation that it reuses is rejected as stimulus, and the wait for records that await the check at release is judged only by the statuses of the records that follow.
- A replay found at release and one dropped at the accept check in the same cycle are made likely by a burst in ``test=pn``, not forced.
