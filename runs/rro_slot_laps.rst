Slot laps
=========

With ``win_size`` 1 and 199 SNs lost between records, records were taken at 0.600 records a core cycle (``test=lostruns``, issue 27, section 2), the last row of that run below one. The RTL of commit 6299d48 keeps a lap for every slot of the received bitmap, so a record may write a window past the release walk, and commit 1450929 shortens the queue of waiting writes to ten to keep the lane's height. Every row of ``test=lostruns`` now reaches 1.000, and the run joins ``make ci`` as ``make bench-extra``. Both levels were laid out again and run through the sign-off (runs rro_lane_laps and rro_top_laps).

Cause and mend
--------------

A record is decided about four records after the one that the walk releases. With ``win_size`` 1 and 199 lost SNs that puts it about 800 SNs past ``walk_ptr``. A bit was its record's own only within one window of ``walk_ptr``, so the record waited, and the next record's move, which passes it, waited for that write. Three records then took five cycles.

Each slot now keeps SN bit 9 of the record that set it. A bit is its record's own within two windows of ``walk_ptr`` when the lap matches, so a record writes at once into a slot whose bit is clear. The SN a window below it lies below ``win_start``, and no later record can take it. The walk takes a bit only where the slot's lap is that of the SN at its place, and its far-group table keeps one table for each lap of the walk. The words that the next cycle can set are flagged by the lap that they write, since flags for both laps sent the walk to a group that held only the other lap, and the row stayed at 0.600. The scanner's step onto a present record reads the lap and acts within two windows, since with ``win_size`` 1 the record is ``win_start`` itself and the next move would otherwise pass it as ``MOVED``. The timeout skip, the held records and the move check keep one window. A bit set in the cycle before, which stage 2 did not see, holds the slot of a record a window or more past the walk.

A first version that let only a record at ``win_start`` write past one window still took the row at 0.600, because with ``win_size`` 1 the record lies at the new ``win_start`` only after its own move. Laps kept by bytes of eight slots synthesized to 4,415 um2, but a byte can hold SNs of both laps while the walk lies inside it: in ``test=slots`` the record of SN 512 set the lap of the byte that still held SNs 3 to 7, and the lane stopped with 510 records that never left. Laps per slot were kept.

.. list-table:: Records a core cycle in ``test=lostruns``
   :header-rows: 1

   * - Traffic
     - Commit bf72416
     - Commit 1450929
   * - ``win_size`` 1, 64 SNs lost between records
     - 1.000
     - 1.000
   * - ``win_size`` 1, 199 lost
     - 0.600
     - 1.000
   * - ``win_size`` 512, window full, 32, 33, 47 or 64 lost
     - 1.000
     - 1.000
   * - ``win_size`` 64, window full, 33 lost, from SN 33
     - 1.000
     - 1.000

Sweeps of one row at a time, with windows of 1, 64 and 512 and 3 to 2,047 lost SNs (23 distances each, on -O0 testbench builds of commit 1450929 that are not committed), found no wrong record, SN, order or status. The rate stays 1.000 with ``win_size`` 1 up to 255 lost SNs (126 before) and with the 512 window full up to 129 (83 before). Past those it falls, for example to 0.222 with ``win_size`` 1 and 256 lost, where every record's slot holds the unread descriptor of the record 512 SNs before it, and to 0.692 with the 512 window full and 150 lost.

The testbench's ``test=stage3`` takes every lane past 599 lost SNs with ``win_size`` 1, steps records 512 to 1,023 past the walk onto ``win_start``, and holds records and a duplicate a window past a stalled walk. Nine faults planted in copies of the RTL (not committed), among them the walk's look, the far-group tables, the duplicate check and the scanner each without the lap, fail ``test=stage3``; the duplicate check kept to one window passed all twelve earlier runs. ``test=stage3`` grows from 60,101 to 62,469 root cycles.

The protocol models follow the laps (the document Protocol models). Two variants that failed with the earlier rules now pass where they must fail, because the lap hides their faults, and stand as listed misses.

Layout
------

The laps, the second far-group table and their reads took the lane from 31,443 cells and 4,240.0 um2 to 37,784 cells and 4,989.3 um2 in synthesis. At 68% the lane's core would have been 99.4 um wide, and four such lanes with their channels do not fit the die's width. A first layout grew the lane to a core of 95.04 um by 77.76 um and started the top's band at 60% in place of 55%, within the die goal. The lane routed at +1.7 ps (+4.1 ps in the sign-off's timing alone), but the top placed at 84.0% with 118,334 cells, and its ``clk_core`` tree kept 183.4 ps before the skew stage and 123.6 ps after it, over the stage's limit::

    FAIL  clock_skew: clk_core keeps 123.6 ps (u_store.g_bank[4].g_macro[1].u_sram.u_macro/clk 480.7, u_merge.g_last_lane[5].g_slot[1].g_gen[0].row_q[5]$_SDFFE_PP0P_/CLK 604.3) over 120.0 ps

A queue of eight waiting writes took ``w512_moved`` of ``test=stage3`` to 0.889 records a core cycle, as before the laps, and a queue of ten keeps it at 1.000. With ten the lane synthesizes to 36,348 cells and 4,852.1 um2, and keeps its height of 74.52 um with a core 96.12 um wide (67.7%). The top's outer lane channels narrow from 8.64 um to 3.24 um, the band keeps its 55% start, and the die stays 413.424 um by 297.0 um. A version that found the far group's lap by comparing groups, in place of a flag in the table, missed the clock by 116 ps in synthesis's estimate (4,921.2 um2), and was not kept.

.. list-table:: Layouts of commit 1450929 (the flow's routed reports)
   :header-rows: 1

   * - Level
     - Cells
     - Setup at SS
     - Hold at FF
     - ``clk_core`` skew
   * - Lane
     - 40,946
     - +7.5 ps
     - +11.1 ps
     - 60.4 ps
   * - Top
     - 112,369
     - +13.9 ps
     - +6.5 ps
     - 151.1 ps before the skew stage, 110.3 ps after

Sign-off
--------

The lane ran whole through the sign-off with ``--record`` at commit ba2597d (run rro_lane_laps), and the top from the same checkout at commit c3299f8 (run rro_top_laps), on the layouts above. The last lines::

    SIGNOFF PASS rro_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rro_top (not signed off): 27 passed; failed: mutants, electrical; open: goals; not applicable: frozen, antenna, rebuilt, record

The lane's slack is +14.2 ps at SS and +8.6 ps hold at FF, with 40,950 placed cells and 2.96 mW. Its draw catches 26 of 30 and 14 of 20 in control logic. The top's slack is +27.4 ps at SS and +5.4 ps hold at FF, at 152.08 mW and 1.17% IR drop, and its levels check passes. Its failed and open items::

    FAIL  mutants      1 of 3 items passed, 5188 s
            fail pending/control: nothing fails under the pending row rro_top:mutants:control: remove the row
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 2 set aside)
    FAIL  electrical   11 of 13 items passed, 773 s
            fail slew/func/SS: 6 pins over; worst u_merge.g_cfg[3].g_slot[1].u_gate.u_cell/SE 0.3373 ns (at most 0.32), u_merge.g_last_lane[7].g_slot[1].g_gen[1].u_gate.u_cell/SE 0.3363 ns (at most 0.32)
    OPEN  goals        4 of 5 items passed, 0 s
            fail placed_cells: 1.1237e+05 (at most 1.1e+05)

The draw in control logic now passes, so its pending row is removed; the draw over all modules stays pending with its survivors (the specification, Verification). ``scan_en`` is held at 0 in the flow, whose timing then gives the test enables' buffer tree no slew, and the lane's ECO already mends the same on its own gates. The top's skew stage now swaps to the fastest flavor the driver of each net with a pin over nine tenths of its limit with ``scan_en`` free (commit 4fccf9a). It swapped four buffers of the ``scan_en`` tree, and the routed report, the cells and every slack stayed as before. ``signoff run signoff/rro_top.toml --only electrical,slack,clocks`` on that layout passes (SIGNOFF PARTIAL, 13 of 13 electrical items); the top's other checks were not run again on it.

Not run: a whole top sign-off of the layout with the swaps, the release bars, and a clean-checkout ``make signoff``. ``make targets`` and ``make targets-bad`` ran on the layouts of the runs and passed, as did ``make check-floorplan``, ``make equiv``, the reset and scan checks with their bad inputs, ``make bench-bad``, ``make lane-plan-bad`` and ``make reset-assert`` in the working checkout.
