Window-move and key-write mends, and the lane plan
==================================================

Three defects of the mended RTL (commit 92d4595) were found at the top-level ports: a window move passed a waiting write, records that move the window past long runs of lost SNs were still taken below one record a core cycle, and a further write of a key slot held the register port. The first and the third are mended, each with a testbench case that fails on commit 92d4595. The second is open, with a testbench run that fails as a listed miss. Both levels were laid out again and run through the sign-off (runs rro_lane_window_key and rro_top_window_key).

Window move past a waiting write
--------------------------------

A window move waits while it would pass a waiting write. The check compared the move with a bound one window above the oldest waiting write's ``rd_ptr`` through the sign bit of the 12-bit difference. After a move by a record or a BAR, ``win_start`` can lie up to about 2,047 + 511 SNs beyond that ``rd_ptr``, so a later move could end 2,048 or more beyond the bound, and the sign bit then read it as behind. The move passed the waiting SN, the write then set its slot after ``win_start`` had passed it, and the release walk took the slot a window later: the record left as ``MOVED`` with its SN plus 512.

The offsets are now counted from the oldest waiting write's ``rd_ptr`` (or from ``rd_ptr`` when no write waits). A record that can move the window lies less than 2,048 + 2 x ``WINDOW_DEPTH`` beyond it, so the offset does not wrap. Once ``rd_ptr`` itself has passed the bound, every move waits.

The new case of ``test=slots`` follows the issue's sequence on lane 0 (``win_size`` 8, 40 records with the egress stalled, record A 532 beyond ``rd_ptr``, then B 2,047 ahead of ``win_start``, and the egress ready on about 30% of the quarter edges), once with B a record and once with a BAR. On commit 92d4595 it fails on every seed tried (1 to 4)::

    record 5721 leaves with tid 0 sn 1903 ..., sent tid 0 sn 1391
    record 5764 leaves with tid 0 sn 399 ..., sent tid 0 sn 3983

On the mended RTL A leaves as ``MOVED`` with its own SN and before B. The case runs on tid 0 with a record and with a BAR, and on tid 3 with a record, and adds 1,940 root cycles to ``test=slots`` (21,585). The run on tid 3 came after the sign-off runs below. It catches survivor 103 of the top's draw, the move check inverted in ``u_lane_3``, in a rebuild of the sign-off's mutant bench at -O0 (not committed)::

    record 5806 leaves with tid 3 sn 1788 desc 000016aebdd5824b, sent tid 3 sn 1276 desc 000016aebdd5824b

Further key write
-----------------

The lane took a further write of a key slot only after the parked write of that slot had acted, and the register block holds its single request until a lane takes it. With a timeout of 0, a parked write whose generation is held by records behind a hole therefore held every register access until a record moved the window. The lane now takes a further write at once while the parked write's generation is in use. The further write replaces the parked one in the lane's park and in the merger's starting PN, and the replaced write never acts. Once the generation is free, the lane takes no further write of the slot until the parked one has acted, which needs only the records before it to leave the pipeline. Taking one in the cycle that the parked write acts would give the merger the new starting PN at the old write's ``cfg_done``, so the lane predicts a free generation a cycle ahead from the check counts (``reuse_next``). The Interface, Registers, states the behaviour.

The new case of ``test=pn`` (``key_replace_case``, lane 6, timeout 0) issues the third ``KEYn_CONTROL`` write 100 cycles after the second, with an ``ID`` read and a ``WINDOW`` read of lane 0 behind it, and requires each to be answered within 200 core cycles. Afterwards slot 0 must judge records by the third write's key and starting PN. On commit 92d4595 the case fails::

    third KEY0_CONTROL write of lane 6 answered 330 core cycles after it was issued, at most 200 due

The ``ID`` and ``WINDOW`` reads took 334 and 346 cycles there, since everything waited for the record that filled the hole. On the mended RTL the three were answered in 14, 18 and 30 cycles. The case adds 868 root cycles to ``test=pn``.

Throughput past long runs of lost SNs (open)
--------------------------------------------

``test=lostruns`` drives the issue's rows with a beat of four records of one TID every quarter edge and the egress always ready, and requires 1.000 records a core cycle. It is outside the twelve runs of the sign-off's bench and outside CI, and ``make bench-misses`` runs it. It fails on commit 92d4595 and on the mended RTL alike:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Records a core cycle
   * - ``win_size`` 1, 64 SNs lost between records
     - 0.500
   * - ``win_size`` 1, 199 lost
     - 0.250
   * - ``win_size`` 512, window full, 32 lost
     - 0.889
   * - ``win_size`` 512, window full, 33 lost
     - 0.727
   * - ``win_size`` 512, window full, 47 lost
     - 0.501
   * - ``win_size`` 512, window full, 64 lost
     - 0.333
   * - ``win_size`` 64, window full, 33 lost, from SN 33
     - 0.941

Three limits were traced with testbench builds that count the reasons for which stage 3 waits (not committed):

- The release walk reaches at most the rest of its group of 32 and the next group in a cycle. A prototype whose walk looks at its own group and at the first later group that may hold a set slot took the 64-window row to 1.000, ``win_size`` 1 with 64 lost to 0.800 and the 512 window with 64 lost to 0.439. Its lane synthesized to 33,045 cells against 30,708 and placed 36,455 with setup at -8.9 ps, over the lane's goal of 34,500 cells, so it was not kept.
- A record whose SN lies ``WINDOW_DEPTH`` or more beyond ``rd_ptr`` waits for its write however its slot is used, and a move may not pass it. With the 512 window full, about eleven writes wait at once, each until the record that its own move released has been read. The next records' moves then reach the oldest of them once eleven gaps span more than 511 SNs. With the prototype's walk and a bound from the oldest waiting SN in place of the window above its ``rd_ptr``, the rows with 32 and 33 lost reached 1.000, while 47 lost stayed at 0.499 and 64 lost reached 0.667. For 642 of 2,576 cycles of the 47-lost row, stage 3 held a move that would have passed the oldest waiting SN.
- A window moves only while ``win_start`` lies less than ``WINDOW_DEPTH`` beyond ``rd_ptr``. With ``win_size`` 1 and 199 lost, each record's move reaches that bound once about two and a half records await their reads, so 1,277 of 4,689 cycles of stage 3 waited on it and the row stays at 0.273 with the prototype's walk.

The last two follow from keeping a record's slot by its distance from ``rd_ptr`` rather than by what the slot holds, which the duplicate check and the held range also rely on. Mending them needs a wider change of the window and slot rules than this round.

The testbench also found two shortfalls outside the issue's rows, which no test covers yet: the 64-window row with 33 lost is 1.000 only from some starting SNs (0.941 from SN 33, 129, 225 or 321), and gaps that are multiples of 16 halve the rate even with ``win_size`` 1 (gap 32 gives 0.500 with ``win_size`` 1, and gap 16 or 32 gives 0.500 with windows of 64 and 512). The second is probably the store: every record then falls on one store pair, which needs both its write and a read.

Lane plan
---------

The lane was laid out again from its new netlist (30,708 synthesized cells, against 30,592). Its pins had moved within their groups, and its views had changed, so the top laid out around it held 112,744 placed cells, over its goal of 110,000 and against 109,412 in run rro_top_mends. The top's netlist had not changed. Its buffers grew in every class, 4,847 for hold against 3,907 and 14,968 for slew against 12,439 (``make buffer-report-rro_top``), and its setup repair at global route, which had removed 2,942 buffers in run rro_top_mends, removed none. The top's cell count follows the lane's abstract without a cause of its own:

.. list-table::
   :header-rows: 1

   * - Top laid out around
     - Cells after global route
   * - the lane of run rro_lane_mends (run rro_top_mends)
     - 109,440
   * - the new lane, its pins moved
     - 112,782
   * - the new lane's views with the pins of run rro_lane_mends (a trial, not a valid layout)
     - 108,589
   * - the new lane laid out with the pins of run rro_lane_mends
     - 112,453
   * - the lane plan of run rro_lane_mends, then the new lane's views from the skew stage on
     - 109,440

The lane's signal pins now keep the places that their groups gave them in run rro_lane_mends (``flow/rro_lane/pin_positions.tcl``), and the top is placed, clocked and routed against that run's slow and fast views (``flow/rro_top/lane_ss.lib`` and ``lane_ff.lib``). ``scripts/lane_plan.py`` writes all three from a routed lane, and ``make lane-plan LANE_PLAN_RUN=name`` renews them. The skew stage, the ECO and the final stage time the top against the lane's own views, and the sign-off does too. The lane's LEF is now the same byte for byte as that of run rro_lane_mends. The lane's pin check fails on a pin file without ``cfg_data[0]``::

    Error: floorplan.tcl, 158 lane pins without a position: {cfg_data[0]}

and ``make lane-plan-bad``, in CI, sees the generator refuse a DEF whose ``cfg_data[0]`` has no location.

Layout
------

The lane with the kept pins has 33,672 cells, setup +8.5 ps at SS and hold +12.1 ps at FF in the flow's routed database. The top reproduced run rro_top_mends up to its routed database. On the lane's new views the ECO then found 11 endpoints under its hold margin and added 13 hold buffers, and the final top has 109,413 cells (figures of the flow's final report), setup +29.4 ps at SS and hold +6.2 ps at FF, where run rro_top_mends had +42.5 ps and +6.0 ps. Neither level has a router marker.

Equivalence bad input
---------------------

``make equiv`` also checks a lane netlist with a planted fault, which must come out not equivalent. The case turned the first AND2 of the netlist into an OR2. On the lane of this round that gate feeds the stage 3 logic, and the check stopped undecided after its search::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

so ``make ci`` failed there. The case now turns the output buffer of ``idle`` into an inverter, which the check finds not equivalent in 1.5 minutes (``tests/cases/equiv_fault_output.sed``). The gate case stays in ``tests/cases/equiv_fault_gate.sed``, selectable with ``equiv_fault_script``, and is listed here as undecided on this netlist.

Sign-off
--------

Each level ran whole through the sign-off with ``--record`` at commit 45b0801, the lane first and to its end (runs rro_lane_window_key and rro_top_window_key). The last lines::

    SIGNOFF PASS rro_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rro_top (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, record

The top's failed items::

    FAIL  mutants      1 of 2 items passed, 5427 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    FAIL  levels       0 of 1 items passed, 0 s
            fail rro_lane: no run of its own has judged this GDS

The mutant draw is drawn anew for the changed RTL. Its survivors are 4 (the clock gate enable of entry 1 of ``u_lane_1``'s decision queue stuck at 1, so the entry is clocked in cycles where it loads its own value), 13 (a PN window word's gate clocked on the falling edge), 20 (the root reset synchronizer's bypass select inverted), 21 (the idle flag kept with only the egress term) and 26 (one comparator of the PN clear range with the start's low bit at 0). 4, 21 and 26 are equivalent by reasoning and not proved, and 13 and 20 change clock or test pins that no run observes, so no testbench case was written for them. The draw stands in signoff/pending, and the top has not been run whole again with the row. In control logic the draw caught 15 of 20 (bar 14). Its survivors there are 91, 97, 99 and 108, as in earlier draws, and 103 (the new move check inverted in ``u_lane_3``), which the window-move case on tid 3 now catches. Both runs used the testbench of commit 45b0801, before that case. With the case and the pending row, CI's step of the top (``signoff run signoff/rro_top.toml --only lock,design,bench,coverage,mutants``) ran at commit 9a8fa14 and said SIGNOFF PARTIAL with the mutant draw open: 25 of 30 over all modules and 16 of 20 in control logic, with 103 caught, and the twelve runs took 59 s.

The lane's report under build/signoff was written again between 09:12 and 09:52 by a second lane run, while the top ran from 09:05; where that run came from was not traced. The report says SIGNOFF PASS on the same GDS and RTL, and ``signoff run signoff/rro_top.toml --only levels`` afterwards passed (SIGNOFF PARTIAL, as with every ``--only`` run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, rro_lane_mends
     - Lane, rro_lane_window_key
     - Top, rro_top_mends
     - Top, rro_top_window_key
   * - Placed cells
     - 33,870
     - 33,674
     - 109,412
     - 109,413
   * - Workload power
     - 2.45 mW
     - 2.39 mW
     - 147.68 mW
     - 128.10 mW
   * - Setup at SS
     - +16.4 ps
     - +5.4 ps
     - +60.2 ps
     - +39.8 ps
   * - Hold at FF
     - +11.5 ps
     - +14.5 ps
     - +5.3 ps
     - +5.4 ps
   * - Static IR drop
     - 0.11%
     - 0.11%
     - 1.14%
     - 1.14%
   * - Clock slew at TT
     - 35.5 ps
     - 33.8 ps
     - 31.2 ps
     - 31.2 ps
   * - Mutants, all and control logic
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
     - 26 of 30, 16 of 20 (rro_top_dispatch_wait)
     - 25 of 30, 15 of 20
   * - Twelve testbench runs
     - 42 s (rro_lane_dispatch_wait)
     - 51 s
     - 64 s (rro_top_dispatch_wait)
     - 59 s

The top's workload power fell by 19.6 mW with a layout that is the same up to the ECO's 13 buffers. The cause was not traced. The top's power counts each lane from the lane's own run and the memories at their fixed figure, and the top-level standard cells of the two runs were not compared.

``make targets`` passed on the same layouts (46 items), with the figures in the README's table, and ``make targets-bad`` saw its bad inputs fail. ``make check-floorplan`` gives a starting utilization of 67.4% for the lane.

Not run or not met
------------------

- The throughput rows above, and the two shortfalls that the testbench found outside them, are open.
- The key-write case can't tell a further write that replaces the waiting one from the waiting one acting first and the further one after it, since both end in the same state; only the answer times catch the defect. It does not cover slot 1 or the further write after the generation is free. The window-move case covers the issue's sequence alone, not several waiting writes, an agreement write or a timeout skip against a waiting write, nor the random traffic in which a record left before a lower SN of its TID.
- The top is implemented against the lane plan of run rro_lane_mends. A lane change that moves the lane's boundary timing further than the ECO can repair needs a new plan and a new top layout.
- ``make signoff`` from a clean checkout was not run on these layouts, and no ``--release`` run was made. ``make ci`` ran in the working checkout at commit 45b0801: the twelve testbench runs passed in the optimized build, then the bench's bad inputs, the reset-assertion check, the floorplan check and ``make lane-plan-bad`` passed, and it stopped at the equivalence bad input above. With the output-buffer case, the equivalence of both levels, the bad input, the four-state reset checks and the scan-shift runs with their bad inputs passed, and the sign-off's early checks of both placed levels passed. The window-move case on tid 3 came after that run and was run alone in ``test=slots``.
