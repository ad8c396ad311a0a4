Protocol models
===============

The reorder and replay rules of a lane are model-checked in Murphi with two models. The message model (``model/messages.m``) follows the records, block-ack requests, timeouts and agreement writes of one TID under one key, with the lane's rules applied one message at a time, and the egress merger's check at release against ``last_pn``. The pipeline model (``model/pipeline.m``) follows the same lane cycle by cycle: the record stages, the stage 3 order, the queue of waiting writes, the scanner, the release walk, the release queue, the merger's reads and the bank write buffers of the descriptor store. A message or an access that the state does not expect is an error in both.

Both models follow the slot and walk rules of the RTL at commit 6299d48. They count from the walk pointer ``walk_ptr`` (the next SN that the release walk will look at), and every slot keeps beside its bit the lap of the record that set it, which is SN bit 9 in the design and the SN bit above the slot index in the models:

- A slot's bit and lap are set when its record is written, and the bit is cleared in the cycle after the walk pushes the slot. A lap counts only while its bit is set.
- A set bit belongs to SN while ``(SN - walk_ptr) mod 4096`` is below 2 x ``WINDOW_DEPTH``, the slot's lap is that of SN and the slot's descriptor is not released and unread. The duplicate check uses this rule.
- An accepted record writes at once when its slot holds no released descriptor that is still unread and its SN lies less than ``WINDOW_DEPTH`` past ``walk_ptr``, or less than 2 x ``WINDOW_DEPTH`` past it with the slot's bit clear. Otherwise its write waits until its SN lies less than ``WINDOW_DEPTH`` past ``walk_ptr`` and its slot has been read, and a record of a waiting SN is a duplicate.
- A window move that would pass a waiting SN waits for that write. Otherwise it acts when ``win_start`` lies less than ``WINDOW_DEPTH`` past ``walk_ptr``, or when its new ``win_start`` lies less than 2,048 past it.
- The scanner steps onto a present record at ``win_start`` (bit set and lap that of ``win_start``) while ``(win_start - walk_ptr) mod 4096`` is below 2 x ``WINDOW_DEPTH``. A timeout skip acts only while it is below ``WINDOW_DEPTH``, and held records are the set bits from ``win_start`` up to ``walk_ptr + WINDOW_DEPTH``, of either lap.
- The walk pushes the first set slot less than a window past ``walk_ptr`` whose lap is that of the SN at its place, and never passes ``win_start``.

Both models check the same four properties:

- ownership: every buffer handle leaves exactly once, a write never meets an occupied slot and a read never meets an empty one
- data: a released record leaves with the descriptor written for its own SN
- order: records released from the window leave in increasing SN, counted without the 12-bit wrap
- deadlock: from every reachable state, a state can be reached in which every record has left (a liveness property)

The message model also checks the replay rules. A record that fails the check at release leaves as ``RELEASE_REPLAY`` and counts as dropped.

- a genuine record is never dropped as ``DUPLICATE`` while its SN is not held
- an honest record inside the window is never dropped as ``REPLAY`` when its PN was never accepted, until a replay with a forged SN has been accepted
- a PN is accepted a second time only by a replay with a forged SN
- no PN passes the check at release twice, so no PN reaches the host twice
- a genuine record accepted at its own SN never leaves as ``RELEASE_REPLAY`` unless a replay has passed the check at release before it

Sizes
-----

The models scale the lane down by 128 and keep the ratios of the design. The window depth of 4 is kept from the models at a depth of 1,024, so the SN space and the PN window are twice their former model sizes.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Models
   * - ``WINDOW_DEPTH``
     - 512
     - 4
   * - SN space, old records from
     - 4,096, 2,048
     - 32, 16
   * - Lap of a slot
     - SN bit 9
     - SN bit 2
   * - ``win_size``
     - 1 to 512
     - 1 to 4, each a start state
   * - PN window
     - 1,024
     - 8
   * - Release queue
     - 8
     - 2
   * - Waiting writes
     - 12
     - 2 (pipeline model), 1 (message model)
   * - Reach of a move past ``walk_ptr``
     - 2,048
     - 16
   * - Store
     - 8 banks of two pairs, a write buffer of 4 entries a bank
     - 2 pairs, a write buffer of 2 entries a pair (pipeline model)
   * - ``last_pn``
     - one for each TID, key slot and key generation
     - one (message model)
   * - Starting SN
     - any
     - 29 (message model) and 30 (pipeline model), so the SN wraps

The message model allows six events of the sender and the network (new MPDUs, delivered or lost, retries, the sender giving up, one BAR with any SN, one replay, one agreement disable and enable, one egress stall), with PNs up to 13 and one gap of seven PNs for the counter that other TIDs share. A final BAR past the window is then sent, because a peer with nothing left to send ends that way. The replay carries its own SN, or any SN when ``FORGE_SN`` is set. Records that arrive while the agreement is disabled take the key check and the check at release in arrival order, once every release has been read. The model has no key write, so ``last_pn`` belongs to one key generation.

In the message model a record that waits for its slot holds the next decision, so its one waiting write is never passed. The pipeline model offers three records and the final BAR. Each cycle it chooses the record offset (none, 0 to 5, or old), the BAR flag, the merger's ready and the timer tick. Its store abstraction is unchanged by the PN macros. A pair takes one access a cycle, a write or a read of both its macros at one address, so it behaves as one macro of twice the width, and the PN word travels in the same write, buffer entry and read as its descriptor. The model's two pairs therefore take the place of its former two macros, with the same rules, and the model carries no PN. A waiting write goes to a queue of two entries and stage 3 goes on, the oldest waiting write gives way for one cycle to a record's own write, and stage 3 holds while the queue is full. The scanner's and the timer's test of ``win_start`` against ``walk_ptr`` uses the previous cycle's ``walk_ptr``, as the lane registers it.

Results
-------

``make model`` builds both models with rumur and gcc (``-O2 -mcx16``, two threads) into ``build/model/``, runs them, and then runs each variant below, which must pass or fail with its own error as the table says. The figures are those of ``make model`` at commit 2e904f6. The target stops at the first variant that misses its outcome (``messages_no_scan_guard``).

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - message model
     - 3,082,082
     - 7,169,124
     - 76 s
     - pass
   * - pipeline model
     - 5,649,390
     - 26,073,374
     - 215 s
     - pass

Time is wall-clock time on two threads, including the liveness proof. The model files of 6299d48, with the rules of 0b7c339, were run again beside them: the message model had the same 3,082,082 states (82 s) and the pipeline model 5,733,691 (233 s). The message model's lane steps run to completion between messages and end in the same states under both rules. The pipeline model has 84,301 states fewer, most likely because records that waited for the walk now write at once.

The variants turn off one rule of the design each, or let a replay carry a forged SN, alone or with the check at release or one of the two excuses for genuine records turned off. The traces of the failing ones are written to ``build/model/`` as ``model_<variant>.txt``. A failing variant stops at its first error, and with two threads its state count changes a little from run to run. ``make model`` stops at ``messages_no_scan_guard``, which passes. The rows of ``messages_no_move_first``, ``messages_pn_below_set``, ``pipeline_no_walk_lap``, ``pipeline_no_scan_guard``, ``pipeline_no_own_bit``, ``pipeline_no_move_first`` and ``messages_no_own_bit`` therefore come from ``make model`` with ``MODEL_VARIANTS`` set to those seven in that order, which stops at ``messages_no_own_bit``, and the rows of ``pipeline_no_skid`` and ``pipeline_no_walk_guard`` from ``make model`` with each alone, all on the sources of 2e904f6. Time is the model checker's own figure. Four variants pass where they must fail and are listed misses. ``pipeline_no_skid`` and ``pipeline_no_walk_guard`` reach as many states as the pipeline model itself.

.. list-table::
   :header-rows: 1

   * - Variant
     - Switches inverted
     - Result
     - States
     - Time
   * - ``messages_residual``
     - ``FORGE_SN``
     - pass
     - 7,708,889
     - 213 s
   * - ``messages_no_release_check``
     - ``FORGE_SN``, ``RELEASE_CHECK``
     - PN delivered twice
     - 692,804
     - 5 s
   * - ``messages_forged_copy_first``
     - ``FORGE_SN``, ``EXCUSE_AT_RELEASE``
     - genuine record dropped at release with no higher PN before it
     - 682,155
     - 4 s
   * - ``messages_forged_floor``
     - ``FORGE_SN``, ``EXCUSE_AT_ACCEPT``
     - new PN dropped as replay behind a forged copy
     - 6,491,374
     - 70 s
   * - ``messages_no_walk_guard``
     - ``WALK_GUARD`` (the clear at the push)
     - read of an empty slot
     - 30,074
     - 0 s
   * - ``messages_no_walk_lap``
     - ``WALK_LAP``
     - record leaves with another descriptor
     - 2,175,692
     - 24 s
   * - ``messages_no_scan_guard``
     - ``SCAN_GUARD``
     - passes, a listed miss (must report lane steps do not settle)
     - 3,068,158
     - 71 s
   * - ``messages_no_own_bit``
     - ``OWN_BIT``
     - passes, a listed miss (must report replayed PN accepted)
     - 3,115,017
     - 72 s
   * - ``messages_no_move_first``
     - ``MOVE_FIRST``
     - liveness property violated
     - 3,071,871
     - 70 s
   * - ``messages_pn_below_set``
     - ``PN_BELOW_KEEP``
     - new PN dropped as replay
     - 842,376
     - 8 s
   * - ``pipeline_no_skid``
     - ``SKID``
     - passes, a listed miss (must report record offered while the lane cannot take it)
     - 5,649,390
     - 210 s
   * - ``pipeline_no_walk_guard``
     - ``WALK_GUARD`` (the mask of the slot pushed in the last cycle)
     - passes, a listed miss (must report read of an empty slot)
     - 5,649,390
     - 211 s
   * - ``pipeline_no_walk_lap``
     - ``WALK_LAP``
     - read of an empty slot
     - 56,935
     - 1 s
   * - ``pipeline_no_scan_guard``
     - ``SCAN_GUARD``
     - read of an empty slot
     - 763,185
     - 8 s
   * - ``pipeline_no_own_bit``
     - ``OWN_BIT``
     - new record dropped as duplicate
     - 96,431
     - 1 s
   * - ``pipeline_no_move_first``
     - ``MOVE_FIRST``
     - liveness property violated
     - 3,644,103
     - 158 s

With the rules of 0b7c339 (``make model`` at commit fc7ca2a) the target stopped at ``messages_no_own_bit``, and ``messages_no_scan_guard`` (1,563,607 states) and ``pipeline_no_walk_guard`` (211,835 states) failed with their listed errors.

Findings
--------

The cases up to the bank write buffers were found at the former size, with an SN space of 16, where an offset of 4 stood for 1,024 and 8 for 2,048. At the present size an offset of 4 stands for 512 and 16 for 2,048. The cases of the check at release are given at the present size.

Window move before the slot wait. An accepted record ahead of the window must make its move before it waits for its slot. With ``win_size`` 1 and a record five past an empty window, the record cannot be written because its SN lies a window past ``walk_ptr``, and ``walk_ptr`` can only move once ``win_start`` has moved. If the wait comes first, the lane hangs with the timeout off (``pipeline_no_move_first`` and ``messages_no_move_first``, under the rules of 0b7c339 and under the lap rules alike). The lane rules decide and move first, then wait.

Scanner guard. The scanner must advance only while ``(win_start - walk_ptr) mod 4096`` is below ``WINDOW_DEPTH``, known from the previous cycle. With ``win_size`` 1, SN 30 is accepted at the window start. Once the scanner has passed it, SN 14 lies 15 ahead, moves the window to SN 46 (counted without the wrap) and waits for its slot, while the walk pushes SN 30. In the next cycle slot 2 still shows SN 30's bit, which clears only then. SN 46 lies four windows past SN 30 and so has the same lap, and an unguarded scanner takes SN 46 as received and passes the waiting SN. The waiting write is then done behind ``win_start``, the walk pushes the slot in the same cycle, and its read reaches the pair before the write (``pipeline_no_scan_guard``). In the message model an unguarded scanner ran on over the bits of records that the walk had not reached yet. With the lap rules such a bit, met a window past the walk, carries the other lap and stops the scanner. The model checker finds no fault without the guard, so ``messages_no_scan_guard`` passes and is a listed miss. The guard stays in the lane, and the pipeline model still needs it.

Release walk guard. The walk must not take the bit of the slot that it pushed in the last cycle, which shows a window past the walk until it clears. With ``win_size`` 1, SN 30 is accepted and SN 35 lies five ahead, so it moves the window to SN 35 and waits. The walk pushes SN 30, and in the next cycle a walk without the guard and without the lap compare finds slot 2 still set at SN 34 and releases it, and its read meets an empty slot. With the lap rules the stale bit carries the lap of SN 30, not that of SN 34, so the walk's lap compare already passes it by. ``pipeline_no_walk_guard`` passes with as many states as the pipeline model and is a listed miss. The lane keeps the mask. The message model runs the walk as one step, so its ``WALK_GUARD`` stands for the clear at the push. With the switch off a bit clears when its read returns, and with SN 29 lost and SN 30 held, a BAR to SN 6 lets the walk push SN 30 and then, two windows on and at the same lap, SN 6 from the same set bit. The read of SN 6 meets an empty slot (``messages_no_walk_guard``). With the earlier rules a BAR to SN 34 did the same a window on.

Lap compare in the walk. The walk must take a set bit only where the slot's lap is that of the SN at its place. With ``win_size`` 1, SN 34 (SN 2 after the wrap) is offered four past the empty window at SN 30. It moves the window to SN 34 and, lying a window past ``walk_ptr`` with slot 2's bit clear, writes at once. A walk without the lap compare takes slot 2's bit at the hole of SN 30 and pushes SN 30, whose read reaches the pair before the write (``pipeline_no_walk_lap``, read of an empty slot). In the message model, with ``win_size`` 3 and the timeout on, SN 29 is lost and SN 30 is accepted and released by a timeout skip. A BAR to SN 14 moves the window, the retry of SN 29 lies 15 past it and moves the window to SN 27, and its write waits until the walk is within a window. SN 31 then lies four past the walk at SN 27 and writes at once into slot 3, whose bit is clear. Without the lap compare the walk takes that bit at SN 27, and SN 27 leaves with the descriptor of SN 31 (``messages_no_walk_lap``). Both models therefore need the walk's lap compare.

Own bit. A set bit belongs to SN only while ``(SN - walk_ptr) mod 4096`` is below 2 x ``WINDOW_DEPTH``, the slot's lap is that of SN and the slot's descriptor is not released and unread. Otherwise the bit is that of another record a window below or above, which the walk has not reached or has just pushed. The duplicate check must ignore such a bit, and the timeout's test for a held record keeps a bound of one window. With ``win_size`` 4, SN 30 is accepted and SN 34 (offset 3 once the scanner has passed SN 30) finds slot 2 set by SN 30, which the walk has not yet pushed, so it is dropped as a duplicate (``pipeline_no_own_bit``). The slot's lap is that of SN 30, so the rule takes the bit as SN 30's. The message model finds no fault without the rule (``messages_no_own_bit``), as with the earlier rules, and the variant is a listed miss. Its walk runs to ``win_start`` after every message, so an older record's bit can remain only behind a stalled egress.

PN bit of a PN below the key window. An accepted PN below the key window must leave the PN bitmap alone. With ``win_size`` 3, PN 1 (SN 13) and PN 5 (SN 14) are lost and PN 6 (SN 15) is accepted, so the key window is PN 3 to 6. The retry of SN 13 is accepted below the key window, and setting bit 1 marks PN 5 as seen, so the retry of SN 14 is dropped as a replay (``messages_pn_below_set``). The lane rules state this.

Registered ``rec_ready``. Because ``rec_ready`` comes from a register, it falls one cycle after stage 3 starts to hold, and the record offered in that cycle must have a place. The lane needs one skid entry in front of stage 1, and ``rec_ready`` is then high when stage 3 did not hold in the cycle and the skid entry is empty. With the earlier rules an ahead record that waited for its slot held stage 3, and without the entry the next record offered was lost. With the queue of waiting writes, stage 3 holds only behind a waiting write (a full queue, a write that gave way, or a move that would pass a waiting SN) or for a move out of reach, and each needs a fourth record ahead of the three that the hazard takes. The model offers three, so ``pipeline_no_skid`` passes and is a listed miss. The skid entry stays in the lane, and the testbench covers it.

Bank write buffers. The pipeline model finds no fault with the read priority, the full-buffer rule and the bypass, under two conditions that the specification must state. Writes of one macro leave its buffer in arrival order, and a write goes into the buffer whenever the buffer is not empty, so a younger write never passes an older one. A read that takes buffered data leaves the write in the buffer, which later writes the same descriptor into a slot that is free by then.

Check at release. With forged SNs allowed and the check at release in place, the message model passes, and no PN reaches the host twice. Without the check (``messages_no_release_check``) the former residual returns. With ``win_size`` 3, SN 29 is lost and SN 30 (PN 2) and SN 31 (PN 10, after the shared counter's gap) are accepted, so the key window is PN 3 to 10. A replay of SN 30's frame with its SN set to 29 is accepted into the hole below the key window and released at once with PN 2, and SN 30 then delivers PN 2 a second time. With the check, SN 30 leaves as ``RELEASE_REPLAY`` and PN 2 reaches the host once, at SN 29's place (see the next case).

Forged copy ahead of its own record. The check keeps one copy of each PN, but not always the genuine one. The rule that a genuine record accepted inside the window at its own SN never leaves as ``RELEASE_REPLAY`` while no higher PN has been released before it fails with forged SNs (``messages_forged_copy_first``). Its trace is that of the case above: the copy at SN 29 passes the check first, and SN 30 leaves as ``RELEASE_REPLAY`` with PN 2 equal to ``last_pn``. A retry that fills its hole fails the same way. With ``win_size`` 3, SN 29 (PN 1) and SN 30 (PN 2) are lost and SN 31 (PN 10) is accepted, the retry of SN 30 is accepted below the key window, and a copy of it with its SN set to 29 leaves first. The model therefore excuses a genuine record at release once a replay has passed the check (``EXCUSE_AT_RELEASE``).

Forged copy at the window start. A forged copy that is accepted at the window start raises ``pn_floor`` (``messages_forged_floor``). With ``win_size`` 4, SN 29 and SN 30 (PN 2) are lost and SN 31 (PN 3) and SN 0 (PN 11) are accepted. A copy of SN 31's frame with its SN set to 29 is accepted at the window start and raises ``pn_floor`` to 3, and the retry of SN 30 is then dropped as ``REPLAY`` at the accept check. The model therefore applies the honest-record rule of the accept check only until a forged copy has been accepted (``EXCUSE_AT_ACCEPT``).

BAR with any SN. A BAR may make an honest record leave as ``RELEASE_REPLAY``. With ``win_size`` 2 and the timeout on, SN 29 is lost and SN 30 (PN 2) is accepted and released by a timeout skip. A BAR to SN 14 then moves the window 15 ahead, and the retry of SN 29 (PN 1) is taken as a record 15 past SN 14 and accepted. It is released after PN 2 and fails the check. The rules on genuine records at release therefore cover only records accepted at their own SN, in line with the decision on BARs below.

Known residual
--------------

A replay with a forged SN no longer reaches the host twice, but it can still cost a genuine record, as the findings above show. A copy of a frame that is still held, or of a retry that fills a hole, can be placed into a hole below it and leave first, so the genuine record leaves as ``RELEASE_REPLAY`` and the frame reaches the host at the forged SN's place. A copy accepted at the window start raises ``pn_floor``, so a genuine retry behind it is dropped as ``REPLAY``. Both follow from the SN not being covered by the frame's integrity check.

Decisions
---------

The models rest on these rules, which the specification must state:

- The duplicate check takes a received bit only for SNs less than 2 x ``WINDOW_DEPTH`` past ``walk_ptr`` whose lap is the slot's, and only while the slot's descriptor is not released and unread. The timeout's held-record test takes a set bit of either lap for SNs less than ``WINDOW_DEPTH`` past ``walk_ptr``.
- A record up to two windows past ``walk_ptr`` writes only into a slot whose bit is clear. The SN a window below it then lies below ``win_start``, so no later record takes that slot.
- ``walk_ptr`` never passes ``win_start``. ``rd_ptr`` remains the oldest SN whose descriptor is in the store and is read through the ``WINDOW`` register, but no rule of the models counts from it.
- An agreement write with enable set waits until every released descriptor has been read, and then loads ``win_start``, ``walk_ptr`` and ``rd_ptr`` with the starting SN, because a starting SN behind ``walk_ptr`` would leave the SN arithmetic without a reference.
- An agreement write with enable clear moves ``win_start`` by ``win_size``, so that every held record leaves as ``MOVED``, and later records pass.
- With the timeout off, a hole waits for its retry or a BAR. The deadlock property holds because the peer ends with a BAR past the window.
- An honest record counts as inside the window only by its true SN. A BAR is not protected, so a BAR with any SN may move the window far enough that later honest records are taken as old or ahead and are dropped, or leave as ``RELEASE_REPLAY``, and the model accepts that.
- The check at release sees the window's records in SN order, and a record that arrives while the agreement is disabled only after every release has been read, as the Interface document states under Lane without an agreement.

What the models leave out
-------------------------

The message model has one key slot and no key writes, so key changes, key generations, the wait of a key write for its generation, the second slot and unknown keys are not checked. It does not check release status codes. The lane's own steps (scanner, slot write, release walk, reads) run to completion between messages, and their interleaving with records is left to the pipeline model. The check at release sits in the merger, adds no stage, and is modelled only in the message model. The pipeline model has no PN check (every PN passes), no check at release, no agreement or key writes, no dispatcher tags, no release status and no decision queue. It evaluates stage 3 against the state after the cycle's other writers, which stands for complete forwarding of the previous decision, and a fault in that forwarding is left to the testbench. It has one read in flight, ``rel_done`` one cycle after the read reaches its pair, and two pairs of one lane rather than eight lanes on eight banks of two pairs, so bank conflicts between lanes are not covered. At the model's depth the walk's groups of 32 slots and its tables of groups that may hold a set bit of each lap collapse to a search of the whole window, and the walk's regions and their status are not modelled. The wait queue's head is tested against the present state rather than a cycle late, and the walk sees a bit in the cycle it is set. A record in stage 3 tests its slot's bit in the present state, which stands for the lane's test of a bit set in the last cycle that stage 2 did not see. Neither model covers the store mapping of the crossbar.
