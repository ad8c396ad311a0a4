Interface
=========

Vinaros-RRO takes decrypted MPDU records from the decryption engine on a 512-bit ingress bus, drops retries and replays, holds out-of-order records of each TID in its block-ack window, and hands every record to the host DMA on a 512-bit egress bus. Agreements, keys and counters are reached over a 32-bit AXI4-Lite slave port.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_root``
     - in
     - 1
     -
     - Main clock, 1.05 GHz
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 200 MHz, used only with ``test_mode`` high
   * - ``div_align``
     - in
     - 1
     - ``clk_root``
     - Alignment pulse for the divided clocks (see Clocks)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``io_rst_n``
     - in
     - 1
     - async
     - Ingress and egress reset, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - ``clk_qtr``
     - Ingress handshake. A beat is taken on a ``clk_qtr`` edge with both high.
   * - ``in_keep``
     - in
     - 4
     - ``clk_qtr``
     - Bit k marks record k of the beat as present. A beat with ``in_keep`` 0 is taken and carries no record.
   * - ``in_data``
     - in
     - 512
     - ``clk_qtr``
     - Record k is ``in_data[128*k+127:128*k]``
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - ``clk_qtr``
     - Egress handshake
   * - ``out_keep``
     - out
     - 4
     - ``clk_qtr``
     - Bit k marks record k of the beat as present. Present records are packed from record 0 upward.
   * - ``out_data``
     - out
     - 512
     - ``clk_qtr``
     - Record k is ``out_data[128*k+127:128*k]``. Bits of absent records are zero.
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - in, out, in
     -
     - ``clk_half``
     - Write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_half``
     - Write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``clk_half``
     - Write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - in, out, in
     -
     - ``clk_half``
     - Read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_half``
     - Read data channel
   * - ``test_mode``
     - in
     - 1
     - static
     - High in scan modes. Selects ``scan_clk`` for every register and bypasses the dividers.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - ``scan_clk``
     - Scan chains. Tied low in the RTL and stitched in the layout.

Outputs are driven from registers, except ``axi_*`` ready signals, which are registered too. No output depends combinationally on an input.

Record formats
--------------

An ingress record is 128 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - TID
   * - 123:112
     - Sequence number (SN)
   * - 111:64
     - Packet number (PN)
   * - 63:32
     - Buffer handle
   * - 31:18
     - Length
   * - 17:2
     - Flags. Flag 0 (bit 2) marks a block-ack request (BAR).
   * - 1:0
     - Key ID

Bits 63:0 form the descriptor. An egress record has the same layout, except that bits 111:64 carry the status: bits 67:64 hold the status code and bits 111:68 are zero.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0x0
     - ``IN_ORDER``
     - Released from the window by the scanner in SN order
   * - 0x1
     - ``MOVED``
     - Held record whose SN fell below a window start that a window move, a BAR or an agreement write set
   * - 0x2
     - ``TIMEOUT``
     - Released by the scanner after a timeout skip, up to the next hole
   * - 0x3
     - ``BAR_DONE``
     - The BAR record itself, after its window move
   * - 0x4
     - ``PASSED``
     - Record of TID 8 to 15, or of a TID without an agreement, passed without reordering
   * - 0xC
     - ``RELEASE_REPLAY``
     - Accepted into the window, but at its release (in order, by a window move or after a timeout) its PN was not above ``last_pn`` of its TID, key slot and key generation: a replay found at release (see Replay check at release)
   * - 0x8
     - ``DUPLICATE``
     - Dropped: its SN is in the window and already received
   * - 0x9
     - ``OLD``
     - Dropped: its SN is behind the window
   * - 0xA
     - ``REPLAY``
     - Dropped: its PN failed the accept check, or, for a record of TID 0 to 7 without an agreement, the check at release
   * - 0xB
     - ``UNKNOWN_KEY``
     - Dropped: its key ID matches neither key slot of the TID

Every ingress record whose ``in_keep`` bit is set leaves the egress bus exactly once, unless a reset discards it (see Resets). Records of one TID with status ``IN_ORDER``, ``MOVED``, ``TIMEOUT`` or ``RELEASE_REPLAY`` leave in SN order (modulo 4096, from the window start): a replay found at release keeps its SN place among the window releases. Records with status ``BAR_DONE``, ``PASSED``, or a drop code (``DUPLICATE``, ``OLD``, ``REPLAY``, ``UNKNOWN_KEY``) leave in arrival order relative to each other within a TID. The order between these two groups, and between TIDs, is free. Record 0 of a beat arrives first, and the other records of the beat follow in order of k.

Lane rules
----------

``WINDOW_DEPTH`` is 512.

Each of TIDs 0 to 7 has one lane. A lane with an agreement keeps the window start ``win_start`` (12 bits), the window size ``win_size`` (1 to ``WINDOW_DEPTH``), the read pointer ``rd_ptr``, the walk pointer ``walk_ptr``, a received bitmap indexed by ``SN mod WINDOW_DEPTH``, and two key slots. Beside each bit the bitmap keeps the slot's lap, bit 9 of the SN of the record that set the bit. ``rd_ptr`` is the oldest SN whose descriptor is still in the store. ``walk_ptr`` is the next SN that the release walk looks at, and lies from ``rd_ptr`` up to ``win_start``. Each key slot holds a key ID, a valid bit, ``pn_top``, ``pn_floor``, a 1,024-bit PN bitmap indexed by ``PN mod 1024``, and a generation bit (0 at reset) that each write of the slot flips.

A record is classified by ``d = (SN - win_start) mod 4096``.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - BAR flag set, ``d`` below 2048
     - ``win_start`` moves to SN. Held records below it leave as ``MOVED``. The BAR leaves as ``BAR_DONE``.
   * - BAR flag set, ``d`` 2048 or more
     - No change. The BAR leaves as ``BAR_DONE``.
   * - Key ID matches neither valid key slot
     - Dropped, ``UNKNOWN_KEY``
   * - ``d`` 2048 or more
     - Dropped, ``OLD``
   * - ``d`` below ``win_size`` and its own bit set, or its SN waiting for its write
     - Dropped, ``DUPLICATE``
   * - PN check fails
     - Dropped, ``REPLAY``
   * - ``d`` below ``win_size``
     - Accepted
   * - ``win_size`` up to ``d`` below 2048
     - Accepted. ``win_start`` moves to ``SN - win_size + 1``. Held records below it leave as ``MOVED``.

The checks apply in the order of the table: the first that matches decides. A record ahead of the window whose own bit is set (possible after an agreement write has shrunk ``win_size``, or after a window move that takes ``win_start`` more than 2,048 SNs past a record that the walk has not yet released) is dropped as ``DUPLICATE``. A retry of a held record that meets the scanner's advance is dropped as ``DUPLICATE`` or ``OLD``, depending on whether ``win_start`` has passed it; which one is free. A dropped record changes no state. A BAR is not checked against the key slots and changes no PN state.

When both valid key slots hold the key ID, slot 0 checks the record.

PN check, for the key slot whose key ID matches:

- A PN above ``pn_top`` passes.
- A PN from ``pn_top - 1023`` to ``pn_top`` passes if its PN bit is clear.
- A PN below ``pn_top - 1023`` passes if ``d`` is below ``win_size`` (the record fills a hole of the window) and the PN is above ``pn_floor``.

An accepted record sets its sequence bit. If its PN is above ``pn_top``, ``pn_top`` takes its value, and the bits of the PNs that enter the key window (the old ``pn_top + 1`` to the new ``pn_top - 1``, or every bit for a rise of 1,024 or more) are cleared in the same cycle. The record's own PN bit is then set if its PN lies inside the key window after that move, and left alone otherwise. An accepted record whose ``d`` is 0 (it is released at once) raises ``pn_floor`` to its PN if that is higher.

A set bit is the record's own while ``(SN - walk_ptr) mod 4096`` is below ``2 * WINDOW_DEPTH`` (1,024), the slot's lap equals bit 9 of the SN, and the slot does not hold a released descriptor that has not yet been read. A lap counts only while its slot's bit is set. The release walk clears a slot's bit in the cycle after it releases the slot. The duplicate check, the scanner, the timeout's test for a held record and the walk count only a record's own bit.

A record is written to the descriptor store only into a free slot. An accepted record is written, and its bit and lap set, at once unless its slot holds a released descriptor that has not yet been read, its SN lies a window or more past ``walk_ptr`` and its slot's bit is set, or its SN lies 1,024 or more past ``walk_ptr``. A record less than two windows past ``walk_ptr`` is therefore written at once into a slot whose bit is clear, unless that slot is still unread. Otherwise the record is decided and makes its window move, and its descriptor write, bit and lap wait until ``(SN - walk_ptr) mod 4096`` is below ``WINDOW_DEPTH`` and its slot holds no released descriptor that is still unread. Up to ten such writes wait at once, and the records behind them are decided meanwhile. A record of a waiting SN is a duplicate. A window move that would pass a waiting SN waits until that write is done.

The scanner's step onto a received record at ``win_start`` acts while ``(win_start - walk_ptr) mod 4096`` is below ``2 * WINDOW_DEPTH``. A timeout skip acts only while it is below ``WINDOW_DEPTH``, and the held records that the timeout's test counts are the set bits from ``win_start`` up to ``walk_ptr + WINDOW_DEPTH``, without the bit of the slot that the walk released in the cycle before. A BAR's, a record's or an agreement's window move acts while ``(win_start - walk_ptr) mod 4096`` is below ``WINDOW_DEPTH``, or when its new ``win_start`` lies less than 2,048 past ``walk_ptr`` (2,044 for an agreement's move). Otherwise the move waits in stage 3 for the walk, and the lane's pipeline stalls behind it.

The scanner advances ``win_start`` over received records, one a cycle. A timeout skips the hole at ``win_start`` when the lane has held a record, with ``win_start`` unchanged, for ``timeout`` ticks of the timebase. A skip passes one missing SN, so a run of k missing SNs takes k timeouts. A timeout of 0 is off.

A timeout skip also waits while an accepted record waits for its write. The records after a skip leave as ``TIMEOUT`` up to the next hole that the scanner meets. A hole that lies a window or more past ``walk_ptr`` holds the climb until ``walk_ptr`` comes within a window of it, and ends it then. A record of that SN that is written at once before then goes on as ``TIMEOUT``, and one whose write waited leaves as ``IN_ORDER``.

Writers of the window state act in this order within one cycle: the walk's clear of the slot that it released in the cycle before, the scanner's advance and the timeout skip, a BAR, and the record's own decision. A record is classified against the state as the others leave it in that cycle.

Lane without an agreement
~~~~~~~~~~~~~~~~~~~~~~~~~

Every record of TIDs 0 to 7 goes to its lane, with or without an agreement. A lane without an agreement keeps no sequence state and checks each record against its key slots only, in arrival order:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - BAR flag set
     - ``PASSED``, unchecked; no state changes
   * - Key ID matches neither valid key slot
     - Dropped, ``UNKNOWN_KEY``
   * - PN not above ``pn_top``, and below ``pn_top - 1023`` or with its PN bit set
     - Dropped, ``REPLAY``
   * - Otherwise
     - ``PASSED``, and checked again at release (see Replay check at release)

A record that passes acts on its key slot as an accepted record released at once: ``pn_top`` rises to its PN if that is higher (clearing the bits that enter the key window), its PN bit is set, and ``pn_floor`` rises to its PN if that is higher.

After an ``AGREEMENT`` write that clears enable, the lane decides its next record only once every release has been read (``rd_ptr`` equals ``win_start`` and the release queue is empty), so that the records flushed as ``MOVED`` meet the check at release before the passed ones. An ``AGREEMENT`` write that sets enable on a disabled lane waits until every release has been read and every record of the lane that awaits the check at release has been checked.

Replay check at release
~~~~~~~~~~~~~~~~~~~~~~~

The accept check cannot tell a genuine late retry, which carries its first PN, from a replay whose SN was forged into a hole of the window: both may carry a PN far below ``pn_top``. As IEEE Std 802.11-2020 does for MPDUs received under a block-ack agreement (CCMP and GCMP decapsulation), the block checks the PN again after reordering.

- For each TID 0 to 7, key slot and key generation the egress merger keeps ``last_pn`` (48 bits, 0 at reset). A ``KEYn_CONTROL`` write, at its turn in the lane's stage 3 order, flips the slot's generation bit and sets ``last_pn`` of the new generation to the starting PN.
- Each record carries the key slot and generation of its decision. A record accepted before a key write is judged against the old generation, one accepted after it against the new one.
- A ``KEYn_CONTROL`` write waits in the lane until no record of the generation that it will reuse (that of the write before the last) is held in the window or awaits the check at release. Writes to the other slot and agreement writes do not wait for it. The lane takes records while the write waits, so later records, an agreement write or the timeout can release the held records that it waits for. Once the generation is free, the lane takes no record until the write has acted.
- Every record that leaves its TID's window, as ``IN_ORDER``, ``MOVED`` or ``TIMEOUT``, is checked in SN order as it leaves the merger: a PN above ``last_pn`` passes and becomes ``last_pn``; any other PN leaves with status ``RELEASE_REPLAY`` in the record's SN place, and ``last_pn`` keeps its value.
- A ``PASSED`` record of TID 0 to 7 that passed the key check is checked the same way in arrival order. One that fails leaves as ``REPLAY``.
- Records of TIDs 8 to 15, BARs, and dropped records are not checked and change no ``last_pn``.
- The check adds no pipeline stage and no latency.

The accept check is unchanged for records with an agreement. It still takes a genuine retry below the key window that fills a hole and lies above ``pn_floor``, and the check at release then judges its PN in SN order: a retry whose PN is above every PN released before it passes, and a released record replayed into a hole leaves as ``RELEASE_REPLAY``.

Descriptor store
----------------

The store holds 32 single-port SRAMs of 256 words of 64 bits, in eight banks of two pairs. A pair is a descriptor macro and a PN macro that share one address: a slot holds the record's 64-bit descriptor in the first and its PN word in the second. The PN word holds the PN in bits 47:0, the key slot in bit 48, the key generation in bit 49, and zero in bits 63:50. For lane ``L`` and sequence number ``SN``, the spread ``s`` is ``(SN[3:0] + 3 SN[5] + 4 SN[6] + 10 SN[7] + 10 SN[8]) mod 16``, the bank is ``(s[2:0] + L) mod 8``, the pair within the bank is ``s[3]``, and the word is ``{L, SN[8:4]}``. Each pair serves one access a cycle, a write or a read of both its macros. A write and a read of one slot never meet, because the slot rule above keeps a slot unwritten until its older descriptor has been read. A read that finds its address in a bank's write buffer takes the buffered data.

AXI4-Lite registers
-------------------

Addresses are byte addresses. Only 32-bit accesses with every strobe set are accepted; a write with any strobe clear is ignored and answered with ``SLVERR``. An access to an address not listed is answered with ``SLVERR``, and a read returns 0. Lane registers sit at ``0x1000 + 0x100 * TID`` for TIDs 0 to 7.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x52524F01
   * - 0x0004
     - ``CONTROL``
     - RW
     - bit 0 ``idle_enable``: the core clock may stop when idle (reset 1)
   * - 0x0008
     - ``STATUS``
     - RO
     - bit 0 core clock stopped; bit 1 core in reset
   * - 0x000C
     - ``TICK``
     - RW
     - bits 15:0 core cycles per timebase tick, minus one (reset 1049, one tick a microsecond)
   * - 0x0010
     - ``PASSED``
     - RC
     - Records that left with status ``PASSED``

.. list-table:: Lane registers, offset from the lane's base
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``AGREEMENT``
     - RW
     - bit 0 enable; bits 11:1 ``win_size`` (1 to ``WINDOW_DEPTH``); bits 27:16 starting SN. A write applies the agreement.
   * - 0x04
     - ``TIMEOUT``
     - RW
     - bits 15:0 timeout in ticks, 0 for none. Applied by the next ``AGREEMENT`` write.
   * - 0x10, 0x20
     - ``KEY0_PN_LOW``, ``KEY1_PN_LOW``
     - RW
     - Starting PN, bits 31:0. Applied by the next ``KEYn_CONTROL`` write.
   * - 0x14, 0x24
     - ``KEY0_PN_HIGH``, ``KEY1_PN_HIGH``
     - RW
     - Starting PN, bits 47:32 in bits 15:0
   * - 0x18, 0x28
     - ``KEY0_CONTROL``, ``KEY1_CONTROL``
     - RW
     - bit 0 valid; bits 2:1 key ID. A write applies the key slot: ``pn_top`` and ``pn_floor`` take the starting PN, the PN bitmap is cleared, the slot's generation bit flips and ``last_pn`` of the new generation takes the starting PN (see Replay check at release).
   * - 0x30
     - ``WINDOW``
     - RO
     - bits 11:0 ``win_start``; bits 27:16 ``rd_ptr``
   * - 0x40 to 0x5C
     - counters
     - RC
     - 32-bit counters: accepted, duplicate, old, replay, unknown key, BAR, timeout skips, moved records

The RW lane registers read 0 after power-up and after an AXI reset, and otherwise the value last written. ``AGREEMENT`` returns ``win_size`` as written. These registers do not show the agreement or keys in force.

The BAR counter counts every BAR record of the TID decided under an agreement. The moved counter counts every record that the lane releases by a window move, whatever moved the window. The accepted counter counts every record accepted into the window. A record accepted and then found to be a replay at release therefore counts as accepted (and as moved, if a move released it) and once more in the replay counter, which counts every record of the TID that leaves as ``REPLAY`` or ``RELEASE_REPLAY``. When a replay found at release and a replay dropped at the accept check fall in one cycle, the replay counter counts both. The unknown key counter counts every record that leaves as ``UNKNOWN_KEY``, with or without an agreement. When the lane holds no record and no read is pending, ``rd_ptr`` equals ``win_start``. A write to an RO or RC register is ignored and answered with ``SLVERR``. RC registers clear when read. A counter increment that meets the clearing read counts after the clear, so the counter then reads 1. Counters saturate at 0xFFFFFFFF.

An ``AGREEMENT`` write acts on the lane after the records before it have left its pipeline. With enable set, ``win_size`` (0 counts as 1, and values above ``WINDOW_DEPTH`` as ``WINDOW_DEPTH``) and the timeout are loaded, and ``win_start`` moves to the starting SN if that lies 1 to 2047 ahead of it, as a BAR does. An enable on a disabled lane waits until every release has been read, and then sets ``win_start`` to the starting SN. With enable clear, every held record leaves as ``MOVED`` and later records of the TID are checked as the section Lane without an agreement says. A ``KEYn_CONTROL`` write acts in the same order, and waits as the section Replay check at release says. Records that reach stage 3 before it are checked against the old key, and those after it against the new one. An ``AGREEMENT`` or ``KEYn_CONTROL`` write is answered once the lane has taken it, which can be before it acts and after the records that it releases have left. A ``KEYn_CONTROL`` write that waits for its generation is answered before it acts. A further write to the same slot while it waits replaces it and is answered at once, and the replaced write never acts. Once the generation is free, a further write to the slot is answered after the waiting one has acted, which takes only as long as the records before it need to leave the lane's pipeline.

Clocks
------

``clk_core`` is ``clk_root`` through the root clock gate. ``clk_half`` and ``clk_qtr`` are ``clk_root`` divided by 2 and 4. The three form one synchronous group and every path between them is timed. ``div_align`` is sampled on ``clk_root``. A pulse sampled at ``clk_root`` edge n that falls three edges after a ``clk_qtr`` rise is in phase and changes nothing. Any other pulse makes both divided clocks rise together next at edge n + 5. If n is a ``clk_qtr`` rising edge or the edge after one, ``clk_half`` also rises at edge n + 3. An out-of-phase pulse may stretch one divided cycle and never shortens one. When all three resets have been asserted together for 18 ``clk_root`` cycles, the divided clocks run at the root rate, and the dividers restart at phase zero when the first reset is released. Every divided register has been reset at its own rate before that.

The core clock gate closes after 64 idle core cycles, when ``CONTROL.idle_enable`` is set, no lane holds a record and no record is in flight. It opens for an ingress beat, an AXI access to a lane or to ``PASSED``, or a core reset. Clearing ``CONTROL.idle_enable`` also opens it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Effect on other domains
   * - ``core_rst_n``
     - Lanes, dispatcher, crossbar, store state, merger, clock gate control
     - Records inside the core are discarded, and so is a beat that the core has not yet copied from the ingress register. ``in_ready`` stays low. The egress sends the beats in its register and its skid entry, at most two, and then nothing. AXI accesses to lane registers and ``PASSED`` wait until the core leaves reset.
   * - ``axi_rst_n``
     - AXI4-Lite slave and its staged registers
     - Lane agreements, keys and counters are kept. ``CONTROL`` and ``TICK`` return to their reset values.
   * - ``io_rst_n``
     - Ingress and egress registers
     - ``in_ready`` and ``out_valid`` are low. A beat that the core has not yet copied is lost, and so are the records of the beat presented in the egress register and not yet taken. A beat waiting in the egress skid entry behind it is kept and presented first after the reset. The core keeps its other records, which wait for egress.

After ``core_rst_n`` falls, ``in_ready`` is low from the second or third ``clk_qtr`` edge after the fall, depending on its phase against ``clk_qtr`` (the third or fourth while the core clock is stopped), and a beat taken at an edge before it is discarded with the records inside the core. After ``io_rst_n`` falls, ``in_ready`` and ``out_valid`` are low from the fourth ``clk_qtr`` edge after the fall. A beat taken at one of the first three edges is lost unless the core copies it by the second edge, and beats taken from the egress at those edges are delivered.

At power-up the three resets must be asserted together. Each reset must stay asserted for at least 32 ``clk_root`` cycles. Its deassertion is synchronized in its own domain. A port starts to take transfers on the first edge of its clock after the synchronized deassertion.

Lane partition ports
--------------------

``rro_lane`` is hardened once and placed eight times, so its pins are part of the top's interface. Every pin is on ``clk`` (``clk_core`` in ``func``). Outputs come from registers. ``rst_n`` is the synchronized core reset and acts synchronously.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Lane clock and synchronous reset
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - Scan. ``scan_out`` is tied low in the RTL and stitched in the layout.
   * - ``rec_valid``, ``rec_ready``
     - in, out
     - 1
     - Record handshake. ``rec_ready`` comes from a register, so the lane keeps a skid entry and takes every record offered while ``rec_ready`` is high.
   * - ``rec_tag``, ``rec_sn``, ``rec_key``, ``rec_pn``, ``rec_bar``
     - in
     - 5, 12, 2, 48, 1
     - Record fields. The tag indexes the dispatcher's descriptor buffer and returns with the decision.
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 1
     - Decision handshake. At most one lane is granted a cycle.
   * - ``dec_tag``, ``dec_sn``, ``dec_status``, ``dec_accept``
     - out
     - 5, 12, 4, 1
     - ``dec_accept`` marks a record to be written to the store at its slot. Otherwise ``dec_status`` is ``BAR_DONE``, ``PASSED`` (a lane without an agreement) or a drop code, and the record goes to the drop queue.
   * - ``dec_key_slot``, ``dec_key_gen``, ``dec_check``
     - out
     - 1, 1, 1
     - Key slot and generation of the record's decision. ``dec_check`` marks a record that the merger checks at release: every accepted record, and every ``PASSED`` record that passed the key check.
   * - ``chk_valid``, ``chk_slot``, ``chk_gen``, ``chk_replay``
     - in
     - 1, 1, 1, 1
     - One pulse for each record of the lane with ``dec_check`` when the merger has checked it, with the key slot and generation that it carried. ``chk_replay`` marks one that failed; the lane counts it in its replay counter. The lane keeps a count of its records awaiting the check for each slot and generation, for the waits of key slot and agreement writes.
   * - ``rel_valid``, ``rel_ready``
     - out, in
     - 1
     - Release handshake with the egress merger
   * - ``rel_sn``, ``rel_status``
     - out
     - 12, 4
     - Slot to read and the record's status
   * - ``rel_done``
     - in
     - 1
     - One pulse for each granted release, in grant order, when its read has reached the macro. The lane may then move ``rd_ptr``, and the slot may take a new record.
   * - ``cfg_valid``, ``cfg_sel``, ``cfg_data``
     - in
     - 1, 3, 64
     - Configuration write, one cycle. ``cfg_sel`` 0 is the agreement (``cfg_data`` bit 0 enable, 11:1 ``win_size``, 27:16 starting SN, 47:32 timeout), 1 and 2 are key slots 0 and 1 (bit 0 valid, 2:1 key ID, 63:16 starting PN).
   * - ``cfg_ready``
     - out
     - 1
     - High when the lane can take the write that ``cfg_valid`` has offered since the cycle before: an agreement write while no agreement write waits, a key slot write while no write of that slot waits. A write waits in the lane for its place in the stage 3 order, and a key slot write also for its generation.
   * - ``cfg_done``
     - out
     - 2
     - One pulse on bit *n* when a write of key slot *n* that the lane took acts. The merger then flips its copy of the slot's generation and sets ``last_pn`` of the new generation to the starting PN of the write. An agreement write gives no pulse.
   * - ``sts_sel``, ``sts_clear``, ``sts_data``
     - in, in, out
     - 4, 1, 32
     - Status read. ``sts_data`` shows the counter that ``sts_sel`` selected two cycles before (0 to 7, in the order of the counter registers), or ``WINDOW`` for 8. ``sts_clear`` clears the counter selected in the same cycle.
   * - ``tick``
     - in
     - 1
     - Timebase pulse, one core cycle long
   * - ``idle``
     - out
     - 1
     - High when the lane holds no record, has nothing in its pipeline or queues, and no release is waiting for its read
