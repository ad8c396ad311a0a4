Design review
=============

The architecture plan was reviewed against the block implementation specification before design work began, and the plan as fixed after that review was reviewed again. Rows 1.1 to 1.8 are the findings of the design review of the architecture plan, and rows 2.1 to 2.6 are the cases of the second review. Rows 3.1 to 3.5 are the findings of the review of the change after the first full pass (window depth 512, the PN beside each descriptor and the replay check at release). Rows 4.1 to 4.4 are the findings of the review of the power and area recovery after release 1.0 (clock gates in the store and on register groups, the top's chains stitched again after the clock tree, hold margins by endpoint class). Each row gives the case that failed, its severity, the fix now in the specification or the reason for none, and the test or run that covers it. Testbench runs are named by their plusargs (``test=workload`` and so on). The models are those of the Protocol models document, run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1.1
     - TIDs 0 to 7 start their agreements at SN 0 and their records arrive in turn at each SN. With the bank taken from ``SN[2:0]`` alone, the eight writes of one SN go to one macro, where the reads of the same SN follow three cycles behind and take priority. The two-entry write buffer fills and three descriptors a round are lost.
     - serious
     - The bank is ``(s[2:0] + lane) mod 8``, with ``s`` the spread of ``SN`` that the specification's Descriptor store gives, the write buffer has four entries, and a write takes the macro when its buffer is full while the read waits a cycle.
     - ``test=workload``, whose first segment runs eight TIDs in step from SN 128 and which gives 1.000 records a cycle, and ``test=slots`` with eight TIDs on a bank diagonal. Pipeline model with its write buffers.
   * - 1.2
     - With ``win_size`` 1,024, SN 0 missing and SN 1 to 1,023 held, SN 1,025 moves the window and its descriptor overwrites that of SN 1 in slot 1. A long egress stall and a younger record already in stage 2 at a move fail in the same way.
     - serious
     - Each lane keeps ``rd_ptr`` and ``walk_ptr``, and each slot the lap of its record's SN. A bit is cleared when the walk releases its slot. A record whose slot holds a released descriptor that is not yet read, or that lies a window or more past ``walk_ptr`` while its slot's bit is set, keeps its write waiting until the slot is free and it lies within a window. Decisions are paired with descriptors by tag.
     - ``test=slots``: moves with ``d`` from 1,024 to 2,047 with records held at SN - 1,024, records back to back into slots that a move skips, and a long egress stall with a full window. The message model.
   * - 1.3
     - A timeout moves ``win_start`` from 100 to 101 while the retry of SN 100 is in stage 2. Stage 3 accepts the retry, now old, and sets the slot of SN 1,124.
     - serious
     - Every writer of the window state acts in stage 3 in a fixed order, and the record is classified against the state as the others leave it in that cycle.
     - Pipeline model. ``test=stage3`` sweeps records over the cycles of a scanner advance, a timeout skip, a BAR and a returning read.
   * - 1.4
     - PNs 0 to 1,023 are accepted, PN 1,024 is lost and PN 1,025 raises ``pn_top``. Bit 0 still holds PN 0, so the retry of PN 1,024 is dropped as a replay and its SN stays a hole until the timeout.
     - serious
     - A rise of ``pn_top`` clears the bits of the PNs that enter the key window in the same cycle, and a rise of 1,024 or more clears all of them.
     - ``test=pn``, a lost PN and its retry after ``pn_top`` rises. The message model.
   * - 1.5
     - One PN counter serves every TID under a key. TID 0 loses SN 100 (PN 200) and retries it after records of another TID have raised ``pn_top`` to 1,400, so the genuine retry falls below the key window and is dropped.
     - serious
     - A PN below the key window passes when its record fills a hole of the sequence window and the PN is above ``pn_floor``. The replay that this lets through is row 2.2.
     - ``test=pn``, late retries of eight TIDs under one key and one PN counter. The message model, whose sender shares its PN counter with other TIDs.
   * - 1.6
     - After an idle wake of one to three cycles, with core-to-quarter transfers allowed only on the core edge after a quarter edge, record 3 of a beat reaches the egress register at cycle 24. The first budget of 23 cycles had also miscounted the wait for the quarter edge.
     - serious
     - Transfers between the core and the divided clocks are single-cycle paths that launch on any core edge, the dispatcher writes the lane input register directly, and the wake starts from the ingress handshake. The budget is 20 cycles, one of them for the wake.
     - ``test=latency`` gives ``latency_cycles`` 24 from idle and in traffic, held to 24 by the sign-off goal. The placed top needed three of the four spare cycles (Specification, Latency and throughput).
   * - 1.7
     - With ``win_size`` 64 and ``out_ready`` low, the stalled scanner keeps ``win_start`` at s, so SN s + 64 moves the window and SN s leaves as ``MOVED`` although nothing was missing.
     - minor
     - ``win_start`` advances over received in-order records whatever egress does. An egress stall reaches the input only through the slot rule.
     - ``test=slots``, a long egress stall on in-order traffic, with every record's status checked.
   * - 1.8
     - The dividers and ``rro_idle`` sit near the root at about 100 ps of insertion delay, against about 650 ps at the core leaves. A hold check from divider state into the core needs about 555 ps of padding at SS, and the setup path from a corner lane's idle flag to ``rro_idle`` leaves about 260 ps for 200 um of wire.
     - minor
     - The divider phase is sampled once into one register at the core leaf latency and fanned out from there. The lanes' idle flags are combined in a core register beside ``rro_idle``.
     - Sign-off timing of the routed top at SS and FF in both modes (run rro_top_first_route): none of these paths is among its failing endpoints.
   * - 2.1
     - In the case of row 1.2, SN 1,025 waits before its window move for the read of slot 1. SN 1 is released only by that move, so the lane hangs.
     - serious
     - The record is decided and moves ``win_start`` at once. Only its sequence bit and its descriptor write wait for the read.
     - The message and pipeline models, whose variant that waits before deciding deadlocks. ``test=slots``: SN 0 lost, SN 1 to 1,023 held, then SN 1,024.
   * - 2.2
     - A record accepted out of order is released. A copy of it, with its SN changed to a hole of the current window and a PN more than 1,023 below ``pn_top`` but above ``pn_floor``, is accepted again.
     - serious
     - Closed after the first full pass. ``WINDOW_DEPTH`` is 512 and each slot keeps its PN beside its descriptor, and the merger checks every record that leaves a window against ``last_pn`` of its TID, key slot and generation (Specification, Replay check at release). The copy is still accepted into the window and leaves as ``RELEASE_REPLAY`` in its SN place.
     - The message model with forged SNs allowed, which passes with the check and fails without it. ``test=pn`` replays the PN 1,001 frame with its SN forged to 102 and sees it leave as ``RELEASE_REPLAY`` and counted, while the genuine retry of row 1.5 still leaves in order.
   * - 2.3
     - With ``out_ready`` low, SN 0 to 1,023 are received in order. ``win_start`` reaches 1,024 while ``rd_ptr`` stays at 0, and the scanner finds slot 0 still set by the unread SN 0 and advances over it as if SN 1,024 had arrived.
     - serious
     - The scanner advances onto a set bit only where the slot's lap is that of ``win_start`` and ``(win_start - walk_ptr) mod 4096`` is below ``2 * WINDOW_DEPTH``, and a bit is the record's own only within two windows past ``walk_ptr`` and with the SN's lap.
     - The message and pipeline models, whose variants without the rule fail. ``test=slots``: SN 0 to 1,023 accepted under an egress stall, then SN 1,024 accepted after it.
   * - 2.4
     - Lane 0 holds a record in stage 3 for its slot's read while lane 1 goes on deciding. When the read returns, both lanes present a write in one cycle and the store takes only one.
     - serious
     - ``dec_ready`` is granted to one lane a cycle and decisions wait in a queue in the lane. A slot is not released while its decision is still in the lane.
     - ``test=slots``: lane 0 waits for reads under egress backpressure while TID 1 traffic goes on, with every descriptor checked.
   * - 2.5
     - With ``pn_top`` at 2,000, a retry with PN 900 fills a hole and is accepted. It sets bit 900, which belongs to PN 1,924, so PN 1,924 is later dropped as a replay.
     - serious
     - A PN bit is set only when the PN lies inside the key window after the record's own move of ``pn_top``.
     - The message model. ``test=pn``: with ``pn_top`` at 5,000 a retry at PN 2,000 is accepted, and then the lost PN 4,048.
   * - 2.6
     - A divider phase register on ``clk_core`` stops with the gate and holds a stale phase. After the wake the core copies the ingress register on the wrong edge and the first beat is lost.
     - serious
     - The phase register is clocked by the ungated ``clk_root`` at the core leaf latency, and the ingress register keeps each beat until the core has copied it.
     - ``test=idle``: beats arrive while the core clock is stopped, with the gate closed at each of the four quarter phases, and every record is checked.
   * - 3.1
     - TID 0 receives SN 100 to 115 with PN 5,000 to 5,015 under key slot 0. The slot is written again with starting PN 0 while SN 108 to 115 are still held or being read. Resetting ``last_pn`` at the write lets them pass and raise it to 5,015 again, so every record of the new key leaves as a replay.
     - serious
     - A key slot write flips the slot's generation bit. Each record carries its slot and generation through the store, ``last_pn`` is kept for each generation, and a second write to a slot waits until no record of the generation that it reuses is held or awaits the check.
     - ``test=pn``: a key slot rewritten with records of the old key held in the window and in flight, with every record's status checked against the reference model.
   * - 3.2
     - TID 4 has ``last_pn`` at 1,000. Its agreement is disabled, and SN 100 to 199 with PN 1,001 to 1,100 leave as passed. A new agreement starts at SN 200, and a captured frame (SN 150, PN 1,050) replayed with SN 200 passes both checks and is delivered.
     - serious
     - Records of TIDs 0 to 7 without an agreement go through the key slots' accept check and the ``last_pn`` check in arrival order. One that fails leaves as ``REPLAY``.
     - ``test=pn``: an agreement disabled and enabled around passed traffic, with a passed frame replayed into the new window.
   * - 3.3
     - The routed top measured 24 cycles of latency, with seven registers from the merger's grant to the rebuilt record. A register stage for the check makes record 3 of a beat that arrives with the core clock stopped leave at cycle 25.
     - serious
     - No stage is added. The merger preselects the granted lane's ``last_pn`` registers and compares them with the registered PN word in the rebuild cycle.
     - ``test=latency`` gives ``latency_cycles``, held to 24 by the sign-off goal, after the change.
   * - 3.4
     - A forged record of TID 0 is accepted behind a hole and a duplicate of TID 1 is dropped later. The forged record found at release would leave after the duplicate although drops leave in arrival order. The accepted and moved counters also count it, and the replay counter can need two increments in one cycle.
     - minor
     - A replay found at release has its own status, ``RELEASE_REPLAY``, and leaves in its SN place among the window releases. The Interface document defines the counters for it, and the replay counter adds both increments of one cycle.
     - The reference model's order and counter checks in ``test=pn`` and on the cases of rows 3.1 and 3.2.
   * - 3.5
     - Eight lanes of about 29,000 and a top of about 95,000 placed cells give about 327,000 before the PN path, which adds about 12,000 at the top (the PN in the descriptor buffer and write buffers, a wider return, ``last_pn``).
     - minor
     - The size is stated with the PN path. Depth 512 is the only depth whose store with PNs fills the 32 macros, and it lies far nearer 320,000 than 1,024.
     - The trial synthesis of both levels at depth 512 with the PN path, in the run record Trial synthesis and window depth.
   * - 4.1
     - One gate, enabled by the request, passes edge n+1 to a pair's input registers and macros together. The macros then sample the old ``ce_in`` and address, and no later edge performs the new access, so a read in the cycle after a write to the pair returns another slot's descriptor and PN.
     - serious
     - Each pair's two macros take their own gate, enabled by the registered request ``enable_q`` that drives ``ce_in``. The input registers stay on the free-running clock with their enable multiplexers, and the read-data registers have a second gate enabled by ``read_done_q``.
     - On release 1.1's RTL (commit 15ce115), ``make gate-compare``, whose runs see a write and a read of one pair in consecutive core cycles at least 68 times a seed, against release 1.0's RTL at every output. ``make gate-compare-bad`` with tests/cases/gate_compare_macro_gate_request.patch stops on a mismatch at root cycle 619 of seed 1. The released testbench on the gated RTL.
   * - 4.2
     - A gate that opens only on its load enable stays closed in reset. After ``core_rst_n`` in mid-traffic the received bitmap, PN windows, key slots, counters and queues keep their contents, and key and agreement writes are lost where only records open a group's gate.
     - serious
     - Every gate's enable includes its domain's synchronous reset and every write strobe of the group (a key write opens every word of its slot's PN window, a counter clear every counter gate).
     - On release 1.1's RTL (commit 15ce115), ``make gate-compare`` with each reset asserted while lanes hold records and key and agreement writes between records. tests/cases/gate_compare_bitmap_gate_reset.patch stops on a mismatch at root cycle 20,571 of seed 1, after the first mid-traffic core reset. ``make reset-x`` on the routed netlists.
   * - 4.3
     - Bitmap and PN-window words, key slots and ``last_pn`` rows load under a decision of the same cycle. Driving a gate from it ends the path at a clock pin one tree level ahead of the flip-flops. Registering the decision instead opens the gate a cycle late, so a retry two cycles behind its original is accepted again and back-to-back records of one TID meet a stale ``last_pn``.
     - serious
     - Each such enable is a registered superset computed one stage earlier (the words that the stage-2 record can touch, the ``last_pn`` row of the returning read), and the decision stays the multiplexer's select. No stage is added.
     - On release 1.1's RTL (commit 15ce115), ``make gate-compare`` with retries two core cycles behind their originals and back-to-back records of one TID. tests/cases/gate_compare_bitmap_enable_late.patch stops on a mismatch at root cycle 619 of seed 1. The gate enables' worst setup and hold paths in the run record "Clock gates and buffer recovery: both levels through sign-off" (lane +12.9 ps at SS from the reset port, top +116.0 ps).
   * - 4.4
     - The chains were stitched after global placement, and the clock tree later grouped leaves by location alone. Chain neighbours met other leaves, and about 8,000 hold buffers stood on SI pins.
     - serious
     - The chains of both levels are stitched again after the clock tree and before hold repair, leaf by leaf, and stay balanced. Hold is repaired with a margin for each endpoint class, from the measured difference between the flow's and the sign-off's hold slack at FF on the gated tree.
     - The buffer report's hold buffers by endpoint class before and after (run record "Clock gates and buffer recovery: both levels through sign-off": 7,261 on scan inputs at release 1.0, 1,795 after; run record "Hold and buffer recovery on the gated build": 1,795 to 652 on the top's scan inputs and 1,589 to 98 on the lane's), ``make hold-compare-rro_top`` for the margins, ``make check-floorplan`` (chain balance) and ``make scan-shift-rro_lane`` and ``make scan-shift-rro_top`` on the routed netlists.
