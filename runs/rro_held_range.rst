Held range of the timeout
=========================

A timeout skipped the hole at ``win_start`` while the lane held no record (issue 32, section 1). Commits 6397ec2 and 54c9fdb mend it in the lane, ``test=rules`` gains a case that fails on commit 31def71 and passes after it, and both levels were laid out again and run through the sign-off (runs rro_lane_held and rro_top_held). The rates of window moves past long runs of lost SNs (issue 32, section 2) are not mended. A sweep of every distance measured them for the specification (issue 33), and ``test=lostfalls`` holds eleven of them as a listed miss.

Cause and mend
--------------

The timeout's test for held records ORs the set bits from ``win_start`` up to ``walk_ptr + WINDOW_DEPTH``. The walk clears a released slot's bit in the cycle after the release, when ``walk_ptr`` already lies one past it, so the slot sits at the top of that span as the SN a window on. While a backlog drains at one record a cycle every cycle holds such a bit, the timer never clears, and once it runs out the skip passes the hole at ``win_start``. In the cycle of a clear the range now ends at ``walk_ptr`` less one, the cleared slot. A push always moves ``walk_ptr`` to the slot after the one pushed, and an agreement's load of ``walk_ptr`` comes only with the walk drained, so the end is exact. A first version masked the cleared slot with a decoded one-hot word. It took the lane to 37,142 cells in synthesis and 41,299 after routing, at -3.5 ps of setup, and was dropped. A second took the cleared slot itself as the range's end (commit 6397ec2). Synthesis then gave 36,859 cells and 4,928.5 um2, and ``make check-floorplan`` failed::

    FAIL  rro_lane_utilization: starting utilization 68.8%, target 68%

The decrement of ``walk_ptr`` (commit 54c9fdb) gives the same range, and synthesis 35,828 cells and 4,829.2 um2 (67.4%). Its estimate of the clock moved from 5 ps missed to 54 ps missed, on another path.

The scanner reads the same bit at ``win_start`` when ``win_start`` lies exactly 1,024 SNs past the released SN. A probe (not committed) put it there six times, by a BAR and by a record's move, and each time the scanner's flag for two windows, registered from the ``walk_ptr`` of the release cycle, held the step::

    PROBE cyc 477 win_start 1054 walk_ptr 31 clear_slot 30 head 1 lap_scan_ok 0 scan_step 0

So the scanner needs no change, and no case can show it at the ports. The duplicate check already leaves the slot out, since its descriptor is in the release queue, and the walk masks it.

The case ``backlog_drain_case`` of ``test=rules`` sets ``TICK`` to 0, gives lane 0 a 512 window with a timeout of one tick, and sends 500 records in order behind a stalled egress. After the drain and 200 cycles it checks ``WINDOW``, the timeout counter and the status of the next SN. On commit 31def71::

    ERROR ... backlog drain: WINDOW reads win_start 439 rd_ptr 439, 204 due for both
    ERROR ... backlog drain with nothing held: lane 0 counter 6 reads 235, expected 0
    ERROR ... backlog drain: record 6496 of sn 204 leaves with status 9, IN_ORDER due

It passes on commit 6397ec2, and ``test=rules`` grows from 99,005 to 101,113 root cycles. The same drain at the reset value of ``TICK`` is not run.

Rates past lost SNs
-------------------

A sweep of commit 6397ec2 on ``-O0`` testbench builds (not committed) ran ``move_rate`` one row at a time, 948 rows in all: ``win_size`` 1 past every run of 1 to 519 lost SNs and 1,000, and the 64 and 512 windows full past every run of 1 to 129 and 1 to 299. The rates are those of the specification (Release scanner and timeout), and a sweep of the first version of the mend gave the same 948 figures. The design and the reference model agreed on every record. Seven rows with full windows and odd distances stopped on the sweep's expectation that each record leaves as ``MOVED``, where both give ``IN_ORDER``.

.. list-table:: Records a core cycle, commit 6397ec2
   :header-rows: 1

   * - Window
     - SNs lost between records
     - Rate
   * - ``win_size`` 1
     - 1 to 254, except 63, 127 and 191
     - 1.000
   * - ``win_size`` 1
     - 63, 127, 191, 255
     - 0.818, 0.444, 0.800, 0.222
   * - ``win_size`` 1
     - 256 to 519, 1,000
     - 0.111 to 0.500
   * - 512, full
     - 1 to 145, except 63 and 127
     - 1.000
   * - 512, full
     - 63, 127, 146 to 299
     - 0.167 to 0.692

The earlier sweep sampled 23 distances and missed 63, 127 and 191, which is why the specification gave 1.000 up to 255. The specification now gives every range.

Three limits set these falls. A record whose slot still holds the unread descriptor of the record 512 SNs before it waits, and its move with it: records 64, 128 or 192 apart meet their slot again within the read's latency. A record 1,024 or more past ``walk_ptr`` waits for its write. And records 512 apart share one slot and so one store pair, which must take a write and a read for each record and serves one access a cycle. Any mapping of a window of 512 SNs onto 512 words a lane gives SN ``s`` and ``s + 512`` the same word, because the word freed as the window passes ``s`` must take ``s + 512``. Through the store such records cannot exceed 0.5 records a core cycle, whatever the lane does. One a core cycle there needs records that leave as they arrive to bypass the store, as passed records already do through the drop queue with the check at release, and a walk that catches up with ``win_start`` in one step when the lane holds nothing. With the 512 window full each record also takes the slot of the record that its own move releases, so its write waits for that read, and the move of the record a window later waits for this write. The lane, dispatcher and merger would all change. Issue 32, section 2 stays open.

``test=lostfalls`` (``make bench-misses``, outside ``make ci``) takes the issue's eleven rows and fails on each, at 0.111 to 0.818 records a core cycle.

Layout
------

With the select of commit 6397ec2 the lane synthesized to 36,859 cells (36,348 before) and routed at +10.4 ps. The top's netlist is unchanged. The top's skew stage stopped on that lane::

    FAIL  top_slew: u_lane_7/rec_tag[2] is over nine tenths of its slew limit behind rebuffer204117, already INVx4_ASAP7_75t_SL

The lane's hold repair placed a buffer at that port, whose capacitance in the lane's view rose from 0.74 to 3.54 fF, and the pin reached 288.6 ps against the stage's mark of 288 (its limit is 318.6 ps). The stage was meant for the ``scan_en`` tree, which the flow holds at 0 and so never times. A pin over the mark with ``scan_en`` held as well lies on a data net, which the ECO and the sign-off time against its own limit, so the stage now lists it (commit 935e34e). It swaps the same four buffers of the ``scan_en`` tree as before. On that layout ``--only electrical`` passed all 13 items, and both levels ran whole through the sign-off (runs rro_lane_held, SIGNOFF PASS, and rro_top_held, SIGNOFF OPEN with 22 of 30 in the draw over all modules and the placed-cell goal open). ``make check-floorplan`` then failed on the lane's starting utilization, as above, and those runs were superseded.

With the decrement of commit 54c9fdb the lane's clock tree stage stopped::

    Error: cts.tcl, 90 scan restitch: scan_out[2] is not driven from the last register of its chain

The placement repair drives that port from its chain's last register through two inverters, and the restitch passed only buffers on the way to a scan output, though it already passed inverters on the way to a scan input. It now passes both (commit 26b3227). The top's clock tree stage ran again for the same change and gave the same routed database.

.. list-table:: Layouts of commit 26b3227 (the flow's routed reports)
   :header-rows: 1

   * - Level
     - Cells
     - Setup at SS
     - Hold at FF
   * - Lane
     - 40,228
     - +1.0 ps
     - +14.3 ps
   * - Top
     - 112,370
     - +13.9 ps
     - +6.5 ps

Sign-off
--------

The lane ran whole through the sign-off with ``--record`` at commit 26b3227 (run rro_lane_held_b), and the top from the same checkout at the same commit (run rro_top_held_b). The last lines::

    SIGNOFF PASS rro_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rro_top (not signed off): 28 passed; failed: mutants; open: goals; not applicable: frozen, antenna, rebuilt, record

An earlier whole run of the lane, from a checkout without the lock beside it, passed with the lock not compared, and was run again. A whole run of the top was stopped by the machine's memory while the lane's run and other checks ran beside it, and was run again alone.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - rro_lane_held_b
     - rro_top_held_b
   * - Setup at SS
     - +4.5 ps
     - +27.4 ps
   * - Hold at FF
     - +13.8 ps
     - +5.4 ps
   * - Placed cells
     - 40,232
     - 112,370
   * - Workload power
     - 3.17 mW
     - 153.79 mW
   * - Static IR drop
     - 0.13%
     - 1.17%
   * - Clock-tree slew at TT
     - 28.6 ps
     - 41.0 ps
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
   * - Bench runs together
     - 117 s
     - 126 s

The top's failed and open items::

    FAIL  mutants      2 of 3 items passed, 3644 s
            fail pending/all: nothing fails under the pending row rro_top:mutants:all: remove the row
    OPEN  goals        4 of 5 items passed, 0 s
            fail placed_cells: 1.1237e+05 (at most 1.1e+05)

The draw over all modules now passes at 26 of 30 (25 caught and one hung), so its pending row was stale, and the landing commit removes it. The top is then open only on its placed-cell goal. No run was made after the removal.

The lane's draw has the survivors of run rro_lane_laps. Three cases added to ``test=stage3`` (commit 5115110) aim at the top's survivors 2, 30 and 31 of run rro_top_laps, the far-group terms of lanes 1, 2 and 3. In a rebuild of that run's mutant bench each fails ``test=stage3`` and passes without its mutant::

    2:  ERROR ... cycle 63196: record 26458 leaves with tid 1 sn 1247 ..., sent tid 1 sn 1759
    30: ERROR ... cycle 60176: record 23482 leaves with tid 2 sn 297 ..., sent tid 2 sn 3369
    31: ERROR ... cycle 42137: tid3_w1_lost199: records moving the window are taken at 0.810 records a core cycle, at least 1.000 due

``test=stage3`` grows from 62,465 to 68,537 root cycles. In run rro_top_held_b, which holds them, the top's draw loses survivors 2, 30 and 31, and 5 (a decision queue gate's enable, power only) is set aside. The survivors are 14, 20, 21 and 26, and in control logic 91, 95, 100, 101, 107 and 108.

``make targets`` on the same layouts: top ``clk_core`` skew 114.4 ps at SS, crossings 86.8 ps (``clk_half``) and 70.9 ps (``clk_qtr``), insertion 561.0 ps, lane skew 53.0 ps, flat timing +8.0 ps setup at SS and +6.5 ps hold at FF, SLVT 19.7% (lane) and 8.3% (top). The idle power was not run on these layouts. ``make check-floorplan`` (67.4% starting utilization), ``make equiv``, ``make reset-x-netlist``, the scan-shift runs of both levels with their bad inputs and ``make lane-plan-bad`` passed on them, and ``make bench-bad``, ``make store-spread``, ``make reset-x``, ``make reset-x-bad``, ``make reset-assert`` and ``make reset-assert-bad`` on the RTL of commit 6397ec2.

Not run: the release bars, the idle power, a clean-checkout ``make signoff`` and a clean-checkout ``.ci/run``.
