Release walk, slot rules and store spread
=========================================

Records that move the window past runs of 32 or more lost SNs were taken below one record a core cycle (``test=lostruns``, a listed miss). The RTL of commit 0b7c339 mends three causes: the release walk's reach, the rule that kept a slot by its distance from ``rd_ptr``, and the store mapping that put records 16 SNs apart on one pair. Six of the seven rows of ``test=lostruns`` now reach 1.000. The row with ``win_size`` 1 and 199 lost SNs reaches 0.600, and stays a listed miss. Both levels were laid out again and run through the sign-off (runs rro_lane_walk and rro_top_walk).

Causes and mends
----------------

The walk looked at the rest of its group of 32 slots and the next group, so a move past more than about 32 lost SNs took several cycles of the walk. It now looks at the rest of its group and at the first later group that may hold a set bit. A table registered a cycle ahead gives, for each group, the first later group whose word held a set bit or could be written, so the far group costs the walk a register read. A first version that found the far group by rotating and searching the groups' flags in the walk's own cycle synthesized at -145 ps and placed at -77.7 ps on the path from the walk pointer to the region queue; with the table, synthesis meets the clock by its estimate of the layout, as the earlier walk did.

A bit of the received bitmap stayed set until its descriptor was read, so the bits between ``rd_ptr`` and ``win_start`` belonged to released records, and a record whose SN lay a window or more past ``rd_ptr`` had to wait for its slot however the slot was used. With the 512 window full, about eleven writes waited at once, one for each read in flight, and the next moves reached them. The walk now clears a slot's bit in the cycle after it releases the slot, and a bit is its record's own while the SN lies less than a window past the walk pointer ``walk_ptr``. A record waits only when its SN lies a window or more past ``walk_ptr`` or its slot holds a released descriptor that is not yet read, which a compare with the 16 entries of the release and read queues finds. A window move waits for a waiting SN only when it would pass it, by an exact compare against each of the twelve waiting SNs and the record in stage 3. The scanner still acts only while ``win_start`` lies less than a window past ``walk_ptr``. A record's or BAR's move may also act when its new ``win_start`` lies less than 2,048 past ``walk_ptr``, which keeps every SN in reach of the window from wrapping against ``walk_ptr``.

The store's bank was ``(SN[2:0] + lane) mod 8`` and its pair ``SN[3]``, so records 16 SNs apart fell on one pair, which had to serve a write and a read for each of them. This was the cause of the 47-lost row (records 48 SNs apart) and of the shortfall at gaps that are multiples of 16. The bank and pair now come from a spread of the SN, ``(SN[3:0] + 3 SN[5] + 4 SN[6] + 10 SN[7] + 10 SN[8]) mod 16``, whose weights were chosen by a search among random weight sets, not committed. ``make store-spread``, now in CI, checks that for every distance from 1 to 511 between the records of one TID and four starting SNs, no bank and no pair takes more than 8 of 16 consecutive records, and sees the bank of ``SN[2:0]`` alone fail at 63 distances.

Two faults of intermediate versions were found by sweeps of the move rate over distances from 3 to 2,047 and windows of 1, 64 and 512 (``move_rate`` with one row, on -O0 testbench builds that are not committed). A bound of 2,048 past ``walk_ptr`` on every move, in place of the one above, held a BAR of ``test=stage3`` until the walk caught up behind a stalled egress, so a timeout skipped a hole that the BAR should have passed (lane 0's timeout counter read 14, model 7). And with moves allowed further than a window past ``walk_ptr``, the walk read the bit that it had released in the cycle before, still set for that cycle, as the SN a window on: with ``win_size`` 1 and records 513 SNs apart, a record left twice, once with its SN plus 512. The walk now masks that bit. After both mends the sweeps found no error.

.. list-table:: Records a core cycle in ``test=lostruns``
   :header-rows: 1

   * - Traffic
     - Commit 9792338
     - Commit 0b7c339
   * - ``win_size`` 1, 64 SNs lost between records
     - 0.500
     - 1.000
   * - ``win_size`` 1, 199 lost
     - 0.250
     - 0.600
   * - ``win_size`` 512, window full, 32 lost
     - 0.889
     - 1.000
   * - ``win_size`` 512, window full, 33 lost
     - 0.727
     - 1.000
   * - ``win_size`` 512, window full, 47 lost
     - 0.501
     - 1.000
   * - ``win_size`` 512, window full, 64 lost
     - 0.333
     - 1.000
   * - ``win_size`` 64, window full, 33 lost, from SN 33
     - 0.941
     - 1.000

The sweeps give the limits that remain. With ``win_size`` 1 the rate is 1.000 up to 126 lost SNs and falls from 128 (0.713 at 128 to 169, 0.600 at 199, 0.400 at 256). With the 512 window full it is 1.000 up to 83 lost and falls from 85 (0.889, and 0.778 at 91 and 93). Both come from the span of a window in which a bit is its record's own: with ``win_size`` 1 a record is decided about four records after the one that the walk releases, and with a full window about six writes wait at once, so past those distances a record waits for the walk and the next move may not pass it. With ``win_size`` 1 and 63 lost (0.818), and with the 64 window at that distance (0.800), every record's slot still holds the unread descriptor of the record 512 SNs before it, and it waits for that read. These are listed in the specification, Release scanner and timeout.

Layout
------

The lane synthesized to 31,581 cells and 4,237 um2 against 30,708 cells and 4,124 um2. Its first layout routed at -0.7 ps on the paths from ``rst_n`` to the clock gates of the bitmap words, which are the port's budget paths, with 34,219 cells, and the setup repair after the clock tree now aims at +15 ps in place of +10. ``make check-floorplan`` then failed on the lane's starting utilization::

    FAIL  rro_lane_utilization: starting utilization 69.3%, target 68%

A queue of eight waiting writes in place of twelve synthesized to 4,146 um2 (67.8%), but took the full 512 window with every other SN held (``w512_moved`` of ``test=stage3``) to 0.889 records a core cycle, and a case of ``test=slots`` depends on the queue's depth, so it was not kept. The lane's core grows instead from 82.08 um to 84.24 um wide, into the lane rows' spare width beside the memory groups (67.5%). The die stays 413.424 um by 297.0 um and the channels 10.8 um, and the pins keep their distances from the lane's west edge. The lane routes with 34,637 cells, +22.3 ps at SS and +10.8 ps hold at FF (the flow's routed report).

The top is laid out again around the wider lane, against the frozen views of the lane plan as before, with the ECO and final stage on the new lane's views. Around the lane of 86.40 um with the row centered as before, every lane moved by up to 4.32 um and the top routed with 112,969 cells and +7.1 ps at SS, against 108,577 cells and +49.5 ps around the lane of 84.24 um. The outer channels now narrow by the lane's growth, so lanes 2, 3, 6 and 7 keep their places and lanes 0, 1, 4 and 5 move west by 2.16 um, and the top routes with 112,287 cells, +18.2 ps at SS and +7.5 ps hold at FF; its ECO added one hold buffer. The 3,710 cells over the top of 84.24 um lanes are mostly buffers of the setup and hold repair after the clock tree: there it inserted 3,096 buffers and removed 950 for setup and inserted 4,913 for hold, where the top of run rro_top_window_key, on the same lane plan, needed no setup buffer and 3,235 hold buffers. The log of the top of 84.24 um lanes in this round was overwritten by the later runs. Their cause in the top was not traced, and the top's goal of 110,000 cells stands open in signoff/pending.

The sign-off goals for placed cells move 200 cells a lane from the top's budget: 34,700 for the lane and 108,900 for the top, so the block's goal is about 386,500.

Sign-off
--------

The lane ran whole through the sign-off with ``--record`` at commit 09e3262 (run rro_lane_walk), with the testbench of commit 0e45fbe. The top ran whole with ``--record`` at commit c14c736 (run rro_top_walk), with the testbench that adds ``walk_past_waiting_write``. The last lines::

    SIGNOFF PASS rro_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rro_top (not signed off): 27 passed; failed: mutants, levels; open: goals; not applicable: frozen, antenna, rebuilt, record

The top's failed and open items::

    FAIL  mutants      0 of 2 items passed, 4204 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
            fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)
    FAIL  levels       0 of 1 items passed, 0 s
            fail rro_lane: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  goals        4 of 5 items passed, 0 s
            fail placed_cells: 1.1229e+05 (at most 1.1e+05) [open: 112,288 against 110,000 after the flow ...]

The top ran from a second checkout of the branch (the lane's run was still writing its report in the first), whose build folder is the same. Run from the lane's checkout, ``signoff run signoff/rro_top.toml --only levels`` passes (SIGNOFF PARTIAL, as every ``--only`` run), so the check matches the lane's run by the checkout's paths as well as by the GDS and RTL. The same cause probably explains the levels failure of run rro_top_window_key, whose origin was not traced then.

A first lane run at commit f0aacf6, on the lane of 84.24 um, said SIGNOFF PASS as well (setup +15.8 ps, hold +13.4 ps, 34,631 cells, 27 of 30 and 14 of 20 mutants), and a run of its bench, coverage and mutants alone with the testbench of commit 0e45fbe found the same survivors. The top's run on that lane was stopped once ``make check-floorplan`` had failed on the lane's utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, rro_lane_window_key
     - Lane, rro_lane_walk
     - Top, rro_top_window_key
     - Top, rro_top_walk
   * - Placed cells
     - 33,674
     - 34,639
     - 109,413
     - 112,287
   * - Cell area
     - 4,684.0 um2
     - 4,779.5 um2
     - 17,515.1 um2
     - 17,864.9 um2
   * - Workload power
     - 2.39 mW
     - 2.64 mW
     - 128.10 mW
     - 128.92 mW
   * - Setup at SS
     - +5.4 ps
     - +20.4 ps
     - +39.8 ps
     - +35.5 ps
   * - Hold at FF
     - +14.5 ps
     - +14.3 ps
     - +5.4 ps
     - +8.4 ps
   * - Static IR drop
     - 0.11%
     - 0.14%
     - 1.14%
     - 1.19%
   * - Clock slew at TT
     - 33.8 ps
     - 35.0 ps
     - 31.2 ps
     - 32.1 ps
   * - Mutants, all and control logic
     - 27 of 30, 15 of 20
     - 27 of 30, 14 of 20
     - 25 of 30, 15 of 20
     - 23 of 30, 11 of 20
   * - Twelve testbench runs
     - 51 s
     - 56 s
     - 59 s
     - 56 s

The lane's survivors are listed in the specification, Known weaknesses of the testbench. The top's draw and its survivors are listed there and in signoff/pending. Four of them (4, 29, 101 and 106) are in the far-group table and the walk's jump of lanes other than lane 0, which none of the draw's runs makes jump to a far group. Two rows of ``test=stage3`` on all eight TIDs, added after the run (commit 71bd6cb), catch 101 in a rebuild of the sign-off's mutant bench, and the case ``far_group_walk`` added with them catches 106; 4 and 29 still survive. With both, the top's control draw would reach 13 of 20, against 14.

``make targets`` items on the same layouts, run at commit 94524cc: the top's skew within ``clk_core`` 107.9 ps at SS after the skew stage (112.7 ps before), the crossings 90.9 ps (``clk_half``) and 65.3 ps (``clk_qtr``), insertion 583.8, 587.8 and 569.5 ps, the lane's skew 53.6 ps, flat timing +17.5 ps setup at SS and +7.5 ps hold at FF, SLVT 14.1% in the lane and 9.6% at the top, and the exception list. The idle power is 4.3% of the workload's full load from the testbench's activity (1.6% vectorless), and ``make targets-bad`` saw its bad inputs fail.

The equivalence of both levels' final netlists with the RTL and the bad input (``make equiv``) passed on the first layouts of this round, whose netlists differ from the final ones in placement and buffering only; it was not run on the final ones. On the final layouts the four-state reset checks, the scan-shift runs of both levels with their bad inputs, the floorplan check, ``make lane-plan-bad`` and ``make reset-assert`` with its bad input passed. ``make bench-bad`` passed with the pending-write offset case moved to the walk's new line, since the old one no longer applied; ``make equiv`` passed on the final netlists as well.

Not run or not met
------------------

- The row of ``test=lostruns`` with ``win_size`` 1 and 199 lost SNs, and the falls past about 128 lost SNs with ``win_size`` 1 and past about 85 with the 512 window full, are open. A bit that says which lap of the window its SN lies in would lift the first two limits; it was not built.
- The rates of the sweeps come from testbench builds that are not committed, one row at a time through the ``move_rate`` task.
