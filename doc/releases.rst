Releases
========

Release 1.1, not made
---------------------

Release 1.1 is the power and area recovery after release 1.0: clock gates in the store, in the lanes and in the top's units, the chains of both levels stitched again after the clock tree, hold repaired with a margin for each endpoint class, and the hold and buffer recovery of the gated build. Its function, clocks, ports, outline and testbench are release 1.0's. The candidate is the build of commit 8c1af67 of ``main``, whose RTL, constraints and flow the later commits keep. Its layouts were run whole through the sign-off command at both levels with the figures recorded (runs rro_lane_recovery and rro_top_recovery). The top meets its goals of 110,000 placed cells and 220 mW, and the lane its goal of 6.0 mW but not its 30,000 placed cells. It was not released, because the release bars count the released testbench alone, and that catches 22 of the top draw's 30 mutants against 26 on the RTL with gates. With the gate comparison as an extra bench the draw reaches 26 of 30, which passes without the release bars. Release 1.0 stays the released block.

.. list-table:: Release 1.0 against the candidate
   :header-rows: 1

   * - Figure
     - Release 1.0 (10f9580)
     - Candidate (8c1af67)
   * - Placed cells, lane and top
     - 29,995 and 142,170
     - 31,494 and 109,543
   * - Placed cells, block
     - 382,130
     - 361,495
   * - Buffers at the top: hold, setup, slew and length, ports and clock tree
     - 16,323, 4,712, 29,016, 2,154
     - 4,408, 8,232, 12,704, 3,276
   * - Workload power, lane (sign-off)
     - 7.95 mW
     - 2.25 mW
   * - Workload power, top with lanes and memories (sign-off)
     - 302.85 mW
     - 146.26 mW
   * - Top power by class (own analysis): memories' Liberty, lanes, flip-flops, clock tree, buffers, logic
     - 94.7, 66.1, 29.5, 13.1, 11.2, 2.9 mW
     - 13.7, 19.4, 11.9, 7.0, 7.7, 3.4 mW
   * - Setup at SS and hold at FF, lane
     - +33.0 ps, +9.9 ps
     - +26.1 ps, +12.2 ps
   * - Setup at SS and hold at FF, top
     - +64.0 ps, +5.4 ps
     - +54.8 ps, +4.3 ps
   * - Skew within ``clk_core`` at SS, top
     - 71.8 ps
     - 116.9 ps
   * - Insertion at SS, core, half, quarter
     - 520.6, 510.6, 492.4 ps
     - 576.0, 551.5, 542.3 ps
   * - Static IR drop, lane and top
     - 0.16%, 1.41%
     - 0.15%, 1.08%
   * - SLVT share, lane and top
     - 4.0%, 11.5%
     - 8.2%, 5.6%
   * - Idle standard-cell power, share of full load
     - 3.4%
     - 3.7%

The run records "Clock gates and buffer recovery: both levels through sign-off" and "Hold and buffer recovery on the gated build" give the sources of these figures.

Open items of the candidate, each with its reason:

- The top's mutant draw with the released testbench, 22 of 30 against 26. The draw moved into the gating logic, and the testbench is locked as released. The survivors and the better test that catches four of them are in the specification (Verification).
- The lane places 31,494 cells against its share of 30,000. Its netlist synthesizes to 28,744 cells with its 114 gates and their enable registers, which leaves 1,256 for buffers, and its setup repair alone keeps 1,562 at a setup slack of +26.1 ps. The block places 361,495 cells against about 350,000.
- The lane's starting utilization in release 1.0's outline is 69.8%, against the plan's 68%.
- The top's skew within ``clk_core`` at SS is 116.9 ps against the limit of 120 ps, and its hold at FF +4.3 ps. Both pass with little in hand.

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
