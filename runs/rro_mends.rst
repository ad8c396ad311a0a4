Throughput, key-write and reset-assertion mends: both levels through sign-off
=============================================================================

Three defects of release 1.1's RTL were found at the top-level ports: records that move the window past lost SNs were taken far below one record a core cycle, a key write that waits for its generation held the register port, and the reset synchronizers asserted their outputs asynchronously into registers that read them as synchronous terms. The RTL was mended, each mend with a test or check that fails on release 1.1's RTL, and both levels were laid out again and run through the sign-off (runs rro_lane_mends and rro_top_mends). With a testbench case for the top's last missing mutant, both levels say SIGNOFF PASS on the same layouts (runs rro_lane_dispatch_wait and rro_top_dispatch_wait).

Throughput with window moves
----------------------------

Stage 3 was held by the region queue. A record that moves the window pushes two regions (its own move as ``MOVED`` and the scanner's next step as ``IN_ORDER``), and the release walk advanced one SN a cycle while a later slot of its group of 32 was set and spent a cycle at each region's end, so it needed two to ten cycles a record and the 16 regions filled. With the 512 window full, each record's slot still held the record that its own move releases, so the record waited in stage 3 as the lane's single waiting write and held the pipeline for the whole release and read.

The walk now looks at the 64 slots of its pointer's group and the next, pushes the first set slot among them, passes every hole before it and leaves up to two regions a cycle. An accepted record that waits for its slot's read joins a queue of twelve waiting writes and stage 3 goes on. A record of a waiting SN is a duplicate, and a window move that would pass a waiting SN waits. Twelve entries are the fewest that keep the 512 case at one record a core cycle with the top's read latency: with ten the same testbench case measured 1.000, with eight 0.800 and with six 0.600 (testbench builds with ``WAIT_DEPTH`` changed, not committed).

The testbench's ``test=stage3`` drives the issue's traffic at the ports and fails below 0.98 records a core cycle:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Release 1.1
     - Mended
   * - ``win_size`` 1, one SN lost between records
     - 0.250
     - 1.000
   * - ``win_size`` 1, seven SNs lost
     - 0.103
     - 1.000
   * - ``win_size`` 64, window full, one SN lost
     - 0.554
     - 1.000
   * - ``win_size`` 512, window full, one SN lost
     - 0.100
     - 1.000
   * - eight TIDs, ``win_size`` 1, SNs stepping by eight
     - 0.831
     - 1.000

The in-order latency stays at 24 core cycles (``test=latency``). The issue's sixth case (``win_size`` 64 with 5% of SNs lost) is not in the testbench. A lane-level probe outside the project (one lane, a read latency of six cycles) measured 1.000 on it, against no figure for release 1.1. Gaps of more than about 32 lost SNs between two records still cost a cycle (0.80 with 39 lost in the same probe).

Key write waiting for its generation
------------------------------------

The lane took one configuration write at a time and the register block held its single request until a lane took it, so a ``KEYn_CONTROL`` write that waited for its generation held the other slot's write and every other register access. Each key slot now has a park in the lane. A key write is taken into its slot's park and answered, and acts when its generation is free and the lane is drained. An agreement write or a write to the other slot is taken meanwhile, and a further write to the same slot is refused until the park has acted. The merger keeps the starting PN of each slot, and ``cfg_done`` has a bit for each slot. The lane's ready is computed from the request on the bus, so every configuration write takes one core cycle more.

In ``test=pn`` the issue's sequence on lane 6 fails unless the ``KEY1_CONTROL`` write, a ``WINDOW`` read of lane 0 and an ``ID`` read are each answered within 200 core cycles. Release 1.1 answered them after 3,888, 3,902 and 3,906 core cycles; the mended RTL after 14, 28 and 32.

Reset assertion
---------------

Each synchronizer is now two flip-flops on its own clock that carry both edges, so every reset term changes just after an edge of its domain. ``make reset-assert`` fails on any flip-flop with an asynchronous set or reset and on a reset pin that reaches anything but a synchronizer's first stage or a test bypass. On release 1.1's RTL it reports 8 problems (the four synchronizers' asynchronous loads, and the pins reaching them); on the mended RTL it passes with 4,288 storage cells. With the synchronous assertion, the dividers' hold switched the divided clocks to the root rate before the quarter registers had taken their reset, which ``test=resetlen`` showed as quarter outputs changing off the quarter edge. The hold now waits 14 root cycles after the free-clock synchronizers, and four-state simulation shows known outputs from root cycle 19 of a 32-cycle power-up reset (``make reset-x``).

``in_ready`` and ``out_valid`` now fall later after a pin: from the second or third ``clk_qtr`` edge after ``core_rst_n`` (the third or fourth with the core clock stopped) and from the fourth after ``io_rst_n``. ``test=resets`` checks these edges and the beats taken before them at every phase; with release 1.1's synchronizers and divider it fails with 28 errors.

Layout
------

The flow's scripts and settings are unchanged, apart from the lane's outline. The first lane run kept release 1.1's core of 74.52 um square, and the floorplan check failed on it::

    FAIL  rro_lane_utilization: starting utilization 74.1%, target 68%

The mended lane's synthesized area is 4,114 um2 against 3,766 um2 at release 1.1. A square core at 68% (77.76 um, or 78.84 um on the 1.08 um grid) would raise the two lane rows and the die to 126,359 um2, over the die goal of 124,071.1 um2, since the die height is two lane rows and the band. The die width is set by the memory groups, and the lane rows spanned only 339.12 of its 411.26 um. The lane therefore grows in width only: its core is 82.08 um by 74.52 um (67.3% starting utilization), its die 84.24 um by 76.68 um, and the top's die stays 413.424 um by 297.0 um with the band unchanged. That first lane layout (routed setup +11.0 ps, 33,884 cells) and the top laid out around it were discarded.

In the flow's routed databases the lane has 33,868 cells at 75.0% placed utilization with setup +12.8 ps at SS and hold +12.3 ps at FF, and the top 109,412 cells at 75.7% with setup +42.5 ps and hold +6.0 ps. Neither has a router marker.

The top's skew stage swapped 76 clock cells to the fastest flavor and brought the skew within ``clk_core`` at SS from 130.9 ps to 107.6 ps, and the ECO after it added 12 hold buffers. ``make check-floorplan``, equivalence of both levels' final netlists with the RTL, the four-state reset check on both routed netlists, and the scan-shift runs with their bad-input runs all passed on these layouts.

Sign-off
--------

Each level ran whole through the sign-off with ``--record``, the lane first and to its end, on the layouts above and at the design of commit 2a242a0 (runs rro_lane_mends and rro_top_mends). The lane's run was repeated once the testbench had its last case, on the same layout. The last lines::

    SIGNOFF PASS rro_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rro_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, release 1.1
     - Lane, rro_lane_mends
     - Top, release 1.1
     - Top, rro_top_mends
   * - Placed cells
     - 31,560
     - 33,870
     - 109,295
     - 109,412
   * - Workload power
     - 2.31 mW
     - 2.45 mW
     - 146.68 mW
     - 147.68 mW
   * - Setup at SS
     - +17.5 ps
     - +16.4 ps
     - +51.5 ps
     - +60.2 ps
   * - Hold at FF
     - +14.8 ps
     - +11.5 ps
     - +5.0 ps
     - +5.3 ps
   * - Static IR drop
     - 0.12%
     - 0.11%
     - 1.22%
     - 1.14%
   * - Clock slew at TT
     - 36.0 ps
     - 35.5 ps
     - 52.3 ps
     - 31.2 ps
   * - Mutants, all and control logic
     - 28 of 30, 16 of 20
     - 27 of 30, 15 of 20
     - 26 of 30, 16 of 20
     - 25 of 30, 15 of 20

``make targets`` passed on the same layouts (51 items), with the figures in the README's table.

Dispatcher wait case
--------------------

Survivor 15 of the top's draw moves the release walk's check of a waiting write four slots up, in ``u_lane_4``. The check keeps the walk from reading a slot whose write still waits at the dispatcher, which grants one lane a cycle. In ``test=stage3``, ``test=lanes`` and ``test=workload``, where a probe measured it, such a write waited at most two cycles, and the write path's margin covers that.

``test=slots`` now has a case in which seven lanes hold every other SN of a full window of 512, and each of their records moves the window onto a slot whose record the move releases. Each of those writes waits for that read and reaches the dispatcher late, while tid 4 sends records in order. A probe of this case, in a testbench build that was not committed, saw a write of tid 4 wait up to 7 cycles at the dispatcher and the walk held by the check for up to 8. The case catches mutant 15 with 27 errors (records of tid 4 leaving with a descriptor that no record carried in), and ``make bench-bad`` has a new case, ``bench_slots_pending_write_offset``, with the same fault in every lane, which ``test=slots`` catches. ``test=slots`` grows from 14,229 to 19,645 root cycles.

Both levels then ran whole through the sign-off with ``--record`` on the layouts above, the lane at commit 7637bd7 and the top at commit 7a7d611 (runs rro_lane_dispatch_wait and rro_top_dispatch_wait). A first top run at 7637bd7 caught 26 of 30 and 16 of 20 in control logic, and failed only on the pending row of its draw, since nothing failed under it any more. The row was removed. The last lines::

    SIGNOFF PASS rro_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rro_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's mutant items in that run::

    all      pass  86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
    control  pass  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The layouts are those of runs rro_lane_mends and rro_top_mends, and every figure of the timing, power, IR drop, DRC and size checks is unchanged. The lane's draw stays at 27 of 30 and 15 of 20. The top's draw now also catches 15 and, in control logic, 105 (a set bit of the record's slot taken as its own while an older SN still owns the slot), so it catches 26 of 30, against 26, and 16 of 20. The twelve testbench runs took 42 s beside the lane's other checks and 64 s beside the top's.

Clean checkout
--------------

Commit a1ca786 was cloned into a checkout whose build folder started empty, and ``make signoff`` ran with no flags (runs rro_lane_clean and rro_top_clean). Synthesis and the flow rebuilt both levels, and the final DEF, netlist and SPEF of each level equal those of the working build byte for byte. Both runs compared their figures with the committed record, and the record check passed at both levels. The last lines::

    SIGNOFF PASS rro_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rro_top: 31 passed; not applicable: frozen, antenna, rebuilt

The draws gave the same verdicts (lane 27 of 30 and 15 of 20, top 26 of 30 and 16 of 20), and the twelve testbench runs took 58 s and 62 s. The project's scripts that ``make signoff`` runs after the command then passed: ``make targets`` and its bad-input runs, equivalence of both levels, the four-state reset check on the RTL and on the routed netlists with its bad-input run, and the scan-shift runs of both levels with their bad-input runs. The whole ``make signoff`` took 160 minutes.

Not run or not met
------------------

- Survivors 21 and 26 of the top's draw are equivalent by reasoning and not proved, and 13 and 20 change clock or test pins that no run observes. The draw's bar of 26 of 30 is met with no margin.
- The gate comparison with release 1.0's RTL is out of CI and out of the sign-off, because the mends change the ports' cycles. In release 1.1's record run of the top it raised the control-logic draw from 16 to 18 of 20.
- The twelve testbench runs took 52 s to 56 s beside the sign-off's other checks in runs rro_lane_mends and rro_top_mends, and 42 s and 64 s in runs rro_lane_dispatch_wait and rro_top_dispatch_wait, over the specification's 40 s. The new cases add about 8,000 root cycles to ``test=resets``, 2,364 to ``test=pn`` and 5,416 to ``test=slots``, and ``test=stage3`` runs 36,057 root cycles. ``test=lanes`` alone took 38.0 s in the top's mutant testbench of run rro_top_mends.
- The issue's sixth case (``win_size`` 64 with 5% of SNs lost) was measured only by the lane-level probe. A try of it in ``test=stage3``, in a build that was not committed, measured 1.000 records a core cycle, but the statuses of its records depend on the scanner's progress, which the reference model does not decide (1,260 stimulus errors), so it was not added. The phase of a reset pin's fall against ``clk_qtr`` is exercised only at half a root cycle before an edge.
- No release runs (``--release``) were made.
