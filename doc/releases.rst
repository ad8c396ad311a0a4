Releases
========

Since release 1.1
-----------------

The current design is not a release. It mends three defects of release 1.1's RTL and five of the RTL that mended them, each with a test or check that fails on the RTL before it (README, table of changes after the freeze, and the run records "Throughput, key-write and reset-assertion mends", "Window-move and key-write mends, and the lane plan", "Release walk, slot rules and store spread" and "Held range of the timeout"):

- Records that move the window past lost SNs, or release held records, are taken at one a core cycle (release 1.1: 0.10 to 0.83) up to 254 lost SNs between records with ``win_size`` 1 and up to 145 with the 512 window full, except for records 64, 128 or 192 SNs apart. Past those, and for those distances, the rate falls, which is open (the specification, Release scanner and timeout). Each lane has a queue of waiting writes and a release walk that reaches the first later group of 32 slots that may hold a set bit. A slot's bit is cleared when the walk releases it, and slots are owned from the walk pointer.
- Each slot of the received bitmap keeps bit 9 of its record's SN, the slot's lap, so a record can be written up to two windows past the walk into a slot whose bit is clear. The walk, its far-group table (one table for each lap), the duplicate check and the scanner's step onto a received record read the lap, and the queue of waiting writes is ten deep. Every row of ``test=lostruns`` now takes one record a core cycle (on commit bf72416 the row with ``win_size`` 1 and 199 lost SNs took 0.600), and ``make ci`` runs it as ``make bench-extra``.
- The store's bank and pair come from a spread of the SN (Interface, Descriptor store), so records of one TID that lie a multiple of 16 SNs apart no longer share one pair.
- The timeout's test for held records leaves out the slot that the walk released in the cycle before. Before, a backlog of released records draining at one a cycle with nothing held ran the timer out, and a skip moved ``win_start`` past the hole at its start, so the next record in order left as ``OLD``.
- A window move waits for a waiting write that it would pass. Before, a move could pass a waiting write, whose record then left as ``MOVED`` with its SN plus 512.
- A key write that waits for its generation is parked in the lane. Writes to the other slot, agreement writes and every other register access are answered meanwhile, and a further write to the same slot replaces the parked one. A configuration write takes one core cycle more, and ``cfg_done`` has a bit for each key slot.
- The reset synchronizers assert synchronously. ``in_ready`` and ``out_valid`` fall at later ``clk_qtr`` edges after a reset pin (Interface, Resets), and the dividers hold only after all three resets have been low for 16 root cycles.

For chip integration the lane is 98.28 um wide and 76.68 um high (release 1.1: 76.68 um square), with the same pin order and edges, and the die is 413.424 um by 297.0 um. The lane's pins are frozen at their distances from its west edge in run rro_lane_mends, and the top is laid out against that run's lane views (the lane plan). Every lane moved, since the outer channels of each lane row narrowed to 3.24 um, and lanes 2 and 6 keep their west edges. The placed-cell goals are now 41,000 for the lane and 110,000 for the top. The gate comparison with release 1.0 no longer runs in CI or the sign-off, because the ports' cycles differ by design. On the current layouts the lane says SIGNOFF PASS (run rro_lane_held_b, 40,232 placed cells) and the top SIGNOFF FAIL (run rro_top_held_b) only on the pending row of its draw over all modules, which passes at 26 of 30 (14 of 20 in control logic) and whose row is removed, with its placed cells (112,370, against 110,000) open in signoff/pending. The open items of release 1.1 below still stand, except the skew stage's crossing skew with ``clk_half``, which is 86.8 ps now.

Release 1.1
-----------

Release 1.1 is commit 0add2f7 of ``main``. Its RTL, bench, constraints, flow scripts and sign-off configuration are those of commit 15ce115; the later commits change documents, tools notes and run records only. It is the power and area recovery after release 1.0: clock gates in the store, in the lanes and in the top's units, the hold and buffer recovery of the gated build, a lane outline that holds the gated lane at 68% starting utilization, the delay cells barred in the timing repair after placement, a slew ECO on the lane's routed database, a skew stage on the top's routed database, and testbench additions that reach the gated mutant draws.

A clone of the candidate 49600f4, whose build folder had started empty, was moved to 15ce115. The flow's make include changed, so every flow stage of both levels ran again, and the lane's layout and views came out as the candidate's. Each level was then run whole through the sign-off command, first with ``--record`` and then with ``--release``, on the same layouts (runs rro_lane_release_1_1b and rro_top_release_1_1b). Both levels say SIGNOFF PASS in both runs, with the release bars in the second (lane: 27 and 28 checks passed; top: 30 and 31 passed, with levels, goals, faults and the record). ``make targets`` passes on the same layouts, with the top's skew within ``clk_core`` at SS at 107.8 ps.

The candidate 49600f4 (runs rro_lane_release_1_1 and rro_top_release_1_1) said SIGNOFF PASS at both levels but was not released, because ``make targets`` found the top's skew within ``clk_core`` at SS at 133.7 ps against 120 ps: the memories' clock pins arrive first, and the read registers behind their pairs' read gates last. The skew stage between routing and the ECO swaps the clock buffers and gates whose whole fanout is late into the fastest flavor of the same footprint (123 cells at the top; no cell moves and no wire changes), and the ECO after it added 5 hold buffers. The run record "Release 1.1" (Skew stage) gives the cause and the figures.

What it holds
~~~~~~~~~~~~~

- The RTL with clock gates (the specification, Clock gates and Store clock gates), unchanged since the gates. Function, clocks and ports are release 1.0's, the latency stays 24 core cycles and the throughput one record a cycle. The lane reached 68% starting utilization through its outline, not by taking gates out (the run record "Release 1.1", Lane utilization).
- A lane outline of 76.68 um square (a core of 74.52 um at 67.8% starting utilization, against 75.6 um at release 1.0) and a die of 413.424 um by 295.92 um (122,340 um2). Pin order, pin edges, the 10.8 um channels and the bump plan are unchanged. Chip integration places the new outline.
- The testbench of release 1.0 with additions only, each in the run whose subject it is, and ``test=workload`` unchanged:

  - ``test=pn``: a key write sets ``last_pn`` of every lane, key slot and generation, checked with the starting PN and the next one, and every PN-window bit of every lane and key slot is set and then replayed into the hole at ``win_start``.
  - ``test=rules``: every slot of the held range is tried as the only held record on every lane, and the hole's own SN, sent after the timeout, must come back ``OLD``.
  - ``test=stage3``: the queued window moves are repeated behind a timeout skip, so that the second region of one cycle reaches the even places of the region queue.
  - The other nine runs are unchanged. ``make bench-bad`` shows each new check failing on a planted fault of its kind.
  - By the bench alone the top's draw went from 22 of 30 to 26 of 30, and the lane's from 27 of 30 to 28 of 30; control logic stays at 16 of 20 at both levels.

- The gate comparison with release 1.0's RTL, kept as an extra bench and in CI.
- The skew stage on the routed top (``flow/rro_top/clock_skew.tcl``), which fails if a clock keeps over 120 ps, and ``make skew-bad-rro_top``, which sees it fail on a limit that it can't reach.

Release 1.0 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (10f9580)
     - Release 1.1 (0add2f7)
   * - Placed cells, lane and top
     - 29,995 and 142,170
     - 31,560 and 109,295
   * - Placed cells, block
     - 382,130
     - 361,775
   * - Lane outline and die
     - 75.6 um; 413.424 by 297.0 um
     - 76.68 um; 413.424 by 295.92 um
   * - Buffers at the top: hold, setup, slew and length, ports and clock tree
     - 16,323, 4,712, 29,016, 2,154
     - 4,506, 6,384, 14,470, 3,056
   * - Workload power, lane (sign-off)
     - 7.95 mW
     - 2.31 mW
   * - Workload power, top with lanes and memories (sign-off)
     - 302.85 mW
     - 146.68 mW
   * - Setup at SS and hold at FF, lane
     - +33.0 ps, +9.9 ps
     - +17.5 ps, +14.8 ps
   * - Setup at SS and hold at FF, top
     - +64.0 ps, +5.4 ps
     - +51.5 ps, +5.0 ps at FF (+3.5 ps, the least of all hold-type checks, on a reset removal in shift at SS)
   * - Skew within ``clk_core`` at SS, top and lane
     - 71.8 ps, 27.8 ps
     - 107.8 ps, 65.6 ps
   * - Insertion at SS, core, half, quarter
     - 520.6, 510.6, 492.4 ps
     - 581.9, 592.6, 570.1 ps
   * - Skew at crossings at SS, half and quarter
     - 51.6, 44.4 ps
     - 109.3, 66.6 ps
   * - Static IR drop, lane and top
     - 0.16%, 1.41%
     - 0.12%, 1.22%
   * - SLVT share, lane and top
     - 4.0%, 11.5%
     - 7.7%, 7.7%
   * - Idle standard-cell power, share of full load
     - 3.4%
     - 3.8% (1.5% vectorless)
   * - Mutants by the bench alone, top and lane
     - 26 of 30 and 27 of 30
     - 26 of 30 and 28 of 30

The run records "Release 1.1" and "Hold and buffer recovery on the gated build" give the sources of these figures.

Open items of release 1.1, each with its reason:

- The top's placed-cell goal is met by 705 cells, and runs that differed only in the lane's views moved the top by about 2,000 cells.
- The twelve bench runs take over the specification's 40 s beside the sign-off's other checks: 42 s and 41 s in the lane's runs and 47 s and 50 s in the top's runs of release 1.1, by the sign-off's timing (31.4 s to 39.8 s in the candidate's runs, 38.5 s in a bench-only run on a lightly loaded machine). The sign-off's bench check passes with a note. Nothing was taken out of the bench for time.
- The flow's hold on register data pins of the routed top is up to 10.6 ps more optimistic than the sign-off's, over the repairs' margins of 5 and 6 ps; the top's hold rests on the sign-off's own positive slack: +5.0 ps at FF, and +3.5 ps on a reset removal in shift at SS, the least of all hold-type checks.
- The skew stage leaves the skew at the crossing with ``clk_half`` at 109.3 ps against 120 ps, since it moved the lanes' clock pins earlier.
- The replay check at release leaves the two residuals of release 1.0 (the specification, Replay check at release), and the testbench's known weaknesses and surviving mutants stand in the specification (Verification).
- The budgets of ``div_align`` and of the test ports, the empty SRAM cell in the top's GDS, one extraction for all corners, the flow's ``make lvs`` and the test patterns stand as in release 1.0.

Release 1.0
-----------

Release 1.0 is commit 10f9580 of ``main``. Its RTL, bench, constraints, flow scripts and sign-off configuration are those of commit afa0e94, at which the release's build was made; 10f9580 records the top's workload power again (the run record gives the reason). The commits after 10f9580 change documents and run records only.

What it holds
~~~~~~~~~~~~~

- The receive replay-and-reorder engine at a window depth of 512, with each record's PN kept beside its descriptor and the replay check at release. The RTL was frozen at commit 24ff931; the changes after the freeze, each with its reason, are listed in the README.
- Both levels signed off with the release bars, in a clone that was built from an empty build folder at afa0e94 and signed off at 10f9580 (``make signoff SIGNOFF_FLAGS="--release -j 14"``): ``rro_lane`` (run rro_lane_release_1_0) and ``rro_top`` with its eight lanes and 32 SRAMs (run rro_top_release_1_0) each say SIGNOFF PASS. The run record "Release 1.0: both levels through sign-off with the release bars" gives the checks, their times and the figures, and the record "Depth 512: both levels through sign-off" the ten worst setup and hold paths of each level, which ``make worst-paths`` printed again unchanged in the clone.
- A second DRC draw of each level with ``--seed 2`` on the same layouts: no violation at either level (the run record gives the windows).
- The hand-off views, which ``make handoff`` builds from a clean checkout into ``build/handoff/`` (the integration notes, Hand-off): the routed databases and DEF of both levels, the top's GDS merged with the lane, the LEF abstract, Liberty at SS, TT and FF, the routed netlists, SPEF, the constraints of ``func`` and ``shift``, the list of timing exceptions and the idle-power report. None of them is committed.
- The integration notes (Integration): die, pins, port budgets, clocks with measured insertion delay and skew, scan chains, power grid and IR drop, resets, idle power, exceptions and the pictures of both routed levels.

Figures
~~~~~~~

The README's table of targets gives each figure with its run and commit. The clean build of the release reproduced the routed DEF files, netlists, SPEF files and Liberty views of runs rro_lane_depth512_route and rro_top_depth512_route byte for byte, so that the figures of those runs, of the release runs and of ``make targets`` in the clone agree; the run record lists where they were compared.

Open items
~~~~~~~~~~

Each stands with its reason. None is a sign-off check: both levels pass every check that applies to them.

- The block places 13% more cells than the plan's 320,000: 361,739 without taps (the sizing record, Depth 512). The lanes match their share, and the excess lies at the top, whose registers grew by 6,351 for the PN words in the tag buffer and the write buffers, the 128-bit read return and the merger's ``last_pn``, all of them parts of the replay check at release that design review row 2.2 asked for. The top die is within its goal.

  Correction: the sign-off's ``placed_cells`` never counted taps, so the taps were subtracted from a count that did not hold them. Release 1.0 places 382,130 cells (8 x 29,995 + 142,170), 19% over 320,000. The corrected planned size is about 350,000 placed cells (about 30,000 a lane and at most 110,000 at the top), so release 1.0 is 9% over it, all of it at the top (the sizing record, Depth 512).
- The replay check at release leaves two residuals, which the message model shows and the specification states (Replay check at release): a copy forged into a hole below a held genuine record, and a copy forged into the hole at ``win_start``. In each the PN reaches the host once, at a forged SN, and one genuine record is lost.
- Known weaknesses of the testbench (the specification, Verification): three mutants of the lane's draw survive (8, a counter's bit 21 that no short run reaches; 15, the loss of the second region of one cycle at place 9 of the region queue, which the queued-move sweep does not reach; 18, equivalent by reasoning) and three in its control logic; four of the top's draw survive (19, 21, 23 and 26, with their causes); and the other weaknesses listed there.
- The budgets of ``div_align`` and of the test ports are the block's own choice, since the block implementation specification sets none, and are still to be agreed with chip integration.
- The SRAM macro ``fakeram_256x64`` is an empty cell in the top's GDS, since the kit has no layout for it; chip integration merges the real memory's layout there.
- SPEF is handed off as one extraction of each level, since the kit has one set of RC rules; it serves SS, TT and FF alike.
- The flow's own ``make lvs`` fails as installed; LVS of both levels is the sign-off command's.
- Test patterns are not part of the hand-off; shift is the only constrained test mode.
