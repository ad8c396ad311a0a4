Runs
====

Slack and area are those of the whole sign-off run. WNS and TNS are setup at SS, hold WNS is at FF, and overflow counts the global route's edges over their reserved capacity after the repairs at global route. Area is the standard-cell area without fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Area
   * - rro_lane_first_route, first run
     - 2026-12-23
     - 20c6349
     - rro_lane
     - GDS, sign-off
     - +40.8 ps
     - 0
     - +13.4 ps
     - 27
     - 0
     - 4,749.2 um2
   * - rro_lane_first_route, second run
     - 2026-12-23
     - 20c6349
     - rro_lane
     - GDS, sign-off
     - +29.2 ps
     - 0
     - +10.8 ps
     - 0
     - 0
     - 4,754.2 um2
   * - rro_top_first_route, first route
     - 2026-12-23
     - fbdc027
     - rro_top
     - detailed route
     - -59.7 ps
     - -542.7 ps
     - +7.6 ps
     - 2
     - 33
     - 15,503.3 um2
   * - rro_top_first_route, second route
     - 2026-12-23
     - fbdc027
     - rro_top
     - GDS, sign-off
     - -12.1 ps
     - -24.7 ps
     - +3.4 ps
     - 27
     - 0
     - 15,438.0 um2
   * - rro_lane_second_route
     - 2026-12-24
     - 63676ba
     - rro_lane
     - GDS, sign-off
     - +33.1 ps
     - 0
     - +12.3 ps
     - 0
     - 0
     - 4,740.1 um2
   * - rro_top_eco_route
     - 2026-12-24
     - 63676ba
     - rro_top
     - GDS after one ECO round, sign-off without DRC
     - +41.3 ps
     - 0
     - +7.8 ps
     - 30
     - 0
     - 15,568.9 um2
   * - rro_lane_second_route, second whole run
     - 2026-12-24
     - 8f53075
     - rro_lane
     - sign-off of the unchanged layout, recorded
     - +33.1 ps
     - 0
     - +12.3 ps
     - 0
     - 0
     - 4,740.1 um2
   * - rro_top_grid_route
     - 2026-12-24
     - 56b3c66
     - rro_top
     - GDS after one ECO round, whole sign-off, recorded
     - +6.2 ps
     - 0
     - +10.2 ps
     - 14
     - 0
     - 15,424.0 um2
   * - rro_lane_second_route, third whole run
     - 2026-12-24
     - 6ff9c7c
     - rro_lane
     - sign-off of the unchanged layout with the extended bench, SIGNOFF PASS, recorded
     - +33.1 ps
     - 0
     - +12.3 ps
     - 0
     - 0
     - 4,740.1 um2
   * - rro_top_grid_route, second whole run
     - 2026-12-24
     - 6ff9c7c
     - rro_top
     - whole sign-off with the extended bench, SIGNOFF PASS, recorded
     - +6.2 ps
     - 0
     - +10.2 ps
     - 14
     - 0
     - 15,424.0 um2
   * - rro_lane_depth512_route, first whole run
     - 2026-12-24
     - bc2d897
     - rro_lane
     - whole sign-off, SIGNOFF FAIL on mutants (25 of 30) and record (the depth-1,024 figures)
     - +33.0 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - 4,117.5 um2
   * - rro_top_depth512_route, layout checks
     - 2026-12-24
     - 801d365
     - rro_top
     - every layout, timing and DRC check of the sign-off command (--only), all passed
     - +64.0 ps
     - 0
     - +5.4 ps
     - 33, with free tracks
     - 0
     - 20,210.5 um2
   * - rro_lane_depth512_route, second whole run
     - 2026-12-24
     - a22b519
     - rro_lane
     - whole sign-off with the extended bench, SIGNOFF FAIL on mutants (25 of 30), recorded
     - +33.0 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - 4,117.5 um2
   * - rro_lane_depth512_route, third whole run
     - 2026-12-24
     - f2ead48
     - rro_lane
     - whole sign-off with the pending row, SIGNOFF OPEN on the lane draw's mutants (25 of 30) alone, recorded
     - +33.0 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - 4,117.5 um2
   * - rro_top_depth512_route, whole run
     - 2026-12-24
     - a22b519
     - rro_top
     - whole sign-off with the extended bench, 29 checks passed, SIGNOFF FAIL on levels alone (the lane's report folder emptied by a lane run started beside it; OPEN when run again alone), recorded
     - +64.0 ps
     - 0
     - +5.4 ps
     - 33, with free tracks
     - 0
     - 20,210.5 um2
   * - rro_lane_release_1_0
     - 2026-12-25
     - 10f9580
     - rro_lane
     - whole sign-off with the release bars in a clone built from an empty build folder, SIGNOFF PASS (mutants 27 of 30); the same verdict at afa0e94; second DRC draw with seed 2 clean
     - +33.0 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - 4,117.5 um2
   * - rro_top_release_1_0, at afa0e94
     - 2026-12-25
     - afa0e94
     - rro_top
     - whole sign-off with the release bars, 30 checks passed, SIGNOFF FAIL on record alone (the recorded workload power lacked the lanes' own power)
     - +64.0 ps
     - 0
     - +5.4 ps
     - 33, with free tracks
     - 0
     - 20,210.5 um2
   * - rro_top_release_1_0
     - 2026-12-25
     - 10f9580
     - rro_top
     - whole sign-off with the release bars after the power figure was recorded again, SIGNOFF PASS (mutants 26 of 30); second DRC draw with seed 2 clean
     - +64.0 ps
     - 0
     - +5.4 ps
     - 33, with free tracks
     - 0
     - 20,210.5 um2

   * - rro_lane_gates
     - 2026-12-25
     - 0fdd124
     - rro_lane
     - RTL with clock gates, whole sign-off with ``--record``, SIGNOFF OPEN on the placed-cell goal alone (mutants 27 of 30)
     - +12.3 ps
     - 0
     - +12.2 ps
     - 2, with free tracks
     - 0
     - 4,383.2 um2
   * - rro_top_gates_function
     - 2026-12-25
     - ad4b43a
     - rro_top
     - RTL with clock gates, design, bench, coverage and mutants only: mutants 22 of 30 with the released testbench
     -
     -
     -
     -
     -
     -
   * - rro_top_gates
     - 2026-12-25
     - 9d463e9
     - rro_top
     - RTL with clock gates and the buffer recovery, whole sign-off with ``--record``, SIGNOFF OPEN on mutants (25 of 30 with the two random runs of the gate comparison), the placed-cell goal and the lane's open run (levels); faults 3 of 3, DRC clean
     - +46.2 ps
     - 0
     - +13.4 ps
     - 22, with free tracks
     - 0
     - 18,394.0 um2
   * - rro_top_gates_mutants
     - 2026-12-25
     - 877c0c0
     - rro_top
     - design, bench, coverage and mutants with the gate comparison's PN sweep as a third extra bench run, all five passed: mutants 26 of 30, 18 of 20 in control logic
     -
     -
     -
     -
     -
     -
   * - rro_lane_recovery
     - 2026-12-25
     - 8c1af67
     - rro_lane
     - hold and buffer recovery of the gated build, whole sign-off with ``--record``, SIGNOFF OPEN on the placed-cell goal alone (31,494 cells; mutants 27 of 30)
     - +26.1 ps
     - 0
     - +12.2 ps
     - 1, with free tracks
     - 0
     - 4,280.8 um2
   * - rro_top_recovery
     - 2026-12-25
     - 8c1af67
     - rro_top
     - hold and buffer recovery of the gated build, whole sign-off with ``--record``, SIGNOFF OPEN on the lane's open run (levels) alone; goals passed with 109,543 placed cells and 146.26 mW, mutants 26 of 30, faults 3 of 3, DRC clean
     - +54.8 ps
     - 0
     - +4.3 ps
     - 86, with free tracks
     - 0
     - 17,411.6 um2
   * - rro_lane_release_1_1
     - 2026-12-25
     - 49600f4
     - rro_lane
     - release 1.1: lane outline 76.68 um, delay cells barred after placement, slew ECO; whole sign-off with ``--record`` in a clone built from an empty build folder, then with ``--release``, SIGNOFF PASS both (31,560 placed cells, 2.31 mW, mutants 28 of 30 and 16 of 20)
     - +17.5 ps
     - 0
     - +14.8 ps
     - 2, with free tracks
     - 0
     - 4,279.4 um2
   * - rro_top_release_1_1
     - 2026-12-25
     - 49600f4
     - rro_top
     - release 1.1 candidate on the same layouts as R3 with the lane's ECO; whole sign-off with ``--record`` in a clone built from an empty build folder, SIGNOFF PASS (109,296 placed cells, 146.63 mW, mutants 26 of 30 and 16 of 20 by the bench alone, faults 3 of 3, DRC clean), then with ``--release``: SIGNOFF PASS
     - +51.7 ps
     - 0
     - +5.9 ps
     - 92, with free tracks
     - 0
     - 17,377.5 um2
   * - rro_lane_release_1_1b
     - 2026-12-26
     - 15ce115
     - rro_lane
     - release 1.1: the candidate's lane, rebuilt at 15ce115 in the release clone with the same layout; whole sign-off with ``--record``, then with ``--release``, SIGNOFF PASS both (31,560 placed cells, 2.31 mW, mutants 28 of 30 and 16 of 20)
     - +17.5 ps
     - 0
     - +14.8 ps
     - 2, with free tracks
     - 0
     - 4,279.4 um2
   * - rro_top_release_1_1b
     - 2026-12-26
     - 15ce115
     - rro_top
     - release 1.1: R3 with the lane's ECO and the top's skew stage (R5, 123 clock cells in the fastest flavor, skew within ``clk_core`` at SS 107.8 ps); whole sign-off with ``--record``, then with ``--release``, SIGNOFF PASS both (109,295 placed cells, 146.68 mW, mutants 26 of 30, 16 of 20 by the bench alone, faults 3 of 3, DRC clean)
     - +51.5 ps
     - 0
     - +5.0 ps at FF (+3.5 ps, the least of all hold-type checks, on a reset removal in shift at SS)
     - 92, with free tracks
     - 0
     - 17,377.4 um2
   * - rro_lane_mends
     - 2026-12-26
     - 2a242a0
     - rro_lane
     - the mends of the throughput, key-write and reset-assertion defects, lane 84.24 um by 76.68 um; whole sign-off with ``--record``, SIGNOFF PASS (33,870 placed cells, 2.45 mW, mutants 27 of 30 and 15 of 20)
     - +16.4 ps
     - 0
     - +11.5 ps
     - 1, with free tracks
     - 0
     - 4,707.2 um2
   * - rro_top_mends
     - 2026-12-26
     - 2a242a0
     - rro_top
     - the mends around the wider lane, skew stage with 76 clock cells swapped (skew within ``clk_core`` at SS 107.6 ps), ECO of 12 hold buffers; whole sign-off with ``--record``, SIGNOFF OPEN (109,412 placed cells, 147.68 mW, mutants 25 of 30, 15 of 20 in control logic, the draw over all modules in signoff/pending, DRC clean)
     - +60.2 ps
     - 0
     - +5.3 ps
     - 37, with free tracks
     - 0
     - 17,515.0 um2
   * - rro_lane_dispatch_wait
     - 2026-12-26
     - 7637bd7
     - rro_lane
     - the layout of rro_lane_mends with the dispatcher wait case of ``test=slots``; whole sign-off with ``--record``, SIGNOFF PASS (mutants 27 of 30 and 15 of 20, bench 42 s)
     - +16.4 ps
     - 0
     - +11.5 ps
     - 1, with free tracks
     - 0
     - 4,707.2 um2
   * - rro_top_dispatch_wait, first run
     - 2026-12-26
     - 7637bd7
     - rro_top
     - the layout of rro_top_mends with the dispatcher wait case of ``test=slots``; whole sign-off with ``--record``, SIGNOFF FAIL only on the pending row of the mutant draw, under which nothing failed (mutants 26 of 30, 16 of 20)
     - +60.2 ps
     - 0
     - +5.3 ps
     - 37, with free tracks
     - 0
     - 17,515.0 um2
   * - rro_top_dispatch_wait
     - 2026-12-27
     - 7a7d611
     - rro_top
     - the same with the pending row removed; whole sign-off with ``--record``, SIGNOFF PASS (30 checks, mutants 26 of 30 and 16 of 20, bench 64 s, DRC clean)
     - +60.2 ps
     - 0
     - +5.3 ps
     - 37, with free tracks
     - 0
     - 17,515.0 um2
   * - rro_lane_clean
     - 2026-12-27
     - a1ca786
     - rro_lane
     - ``make signoff`` from a clean checkout, layout equal to rro_lane_mends byte for byte; whole sign-off with the record compared, SIGNOFF PASS (28 checks)
     - +16.4 ps
     - 0
     - +11.5 ps
     - 1, with free tracks
     - 0
     - 4,707.2 um2
   * - rro_top_clean
     - 2026-12-27
     - a1ca786
     - rro_top
     - ``make signoff`` from a clean checkout, layout equal to rro_top_mends byte for byte; whole sign-off with the record compared, SIGNOFF PASS (31 checks)
     - +60.2 ps
     - 0
     - +5.3 ps
     - 37, with free tracks
     - 0
     - 17,515.0 um2
   * - rro_lane_window_key
     - 2026-12-27
     - 45b0801
     - rro_lane
     - GDS with the pins of rro_lane_mends; whole sign-off with ``--record``, SIGNOFF PASS (27 checks)
     - +5.4 ps
     - 0
     - +14.5 ps
     - 1, with free tracks
     - 0
     - 4,684.0 um2
   * - rro_top_window_key
     - 2026-12-27
     - 45b0801
     - rro_top
     - GDS with the lane plan, ECO on the new lane's views; whole sign-off with ``--record``, SIGNOFF FAIL (28 passed; mutants at 25 of 30 and levels failed)
     - +39.8 ps
     - 0
     - +5.4 ps
     - 37, with free tracks
     - 0
     - 17,515.1 um2
   * - rro_lane_walk
     - 2026-12-27
     - 09e3262
     - rro_lane
     - GDS with the pins of rro_lane_mends in an outline 2.16 um wider, setup repair margin 15 ps; whole sign-off with ``--record``, SIGNOFF PASS (27 checks)
     - +20.4 ps
     - 0
     - +14.3 ps
     - 1, with free tracks
     - 0
     - 4,779.5 um2
   * - rro_top_walk
     - 2026-12-27
     - c14c736
     - rro_top
     - GDS with the lane plan, ECO on the new lane's views; whole sign-off with ``--record``, SIGNOFF FAIL (27 passed; mutants at 23 of 30 and levels failed, placed-cell goal open)
     - +35.5 ps
     - 0
     - +8.4 ps
     - 63, with free tracks
     - 0
     - 17,864.9 um2
   * - rro_lane_laps
     - 2026-12-27
     - ba2597d
     - rro_lane
     - GDS with the slots' laps, a queue of ten waiting writes and a core 96.12 um wide; whole sign-off with ``--record``, SIGNOFF PASS (27 checks)
     - +14.2 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 5,538.9 um2
   * - rro_top_laps
     - 2026-12-27
     - c3299f8
     - rro_top
     - GDS around the lane of 98.28 um with outer channels of 3.24 um, ECO on the new lane's views; whole sign-off with ``--record``, SIGNOFF FAIL (27 passed; mutants over all modules at 23 of 30 with a stale pending row, the slew of six test enables; placed-cell goal open)
     - +27.4 ps
     - 0
     - +5.4 ps
     - 105, with free tracks
     - 0
     - 17,694.9 um2
   * - rro_lane_held, superseded
     - 2026-12-28
     - 935e34e
     - rro_lane
     - GDS with the held range's end taken from the cleared slot; whole sign-off with ``--record``, SIGNOFF PASS (27 checks); superseded, since ``make check-floorplan`` failed at 68.8% starting utilization
     - +18.8 ps
     - 0
     - +14.2 ps
     - 3 tracks before the repairs at global route
     - 0
     - 5,522.7 um2
   * - rro_top_held, superseded
     - 2026-12-28
     - c7b8b5b
     - rro_top
     - GDS around the lane of run rro_lane_held; whole sign-off with ``--record``, SIGNOFF OPEN (28 passed; mutants over all modules at 22 of 30 and the placed-cell goal, both pending)
     - +16.8 ps
     - 0
     - +5.4 ps
     - 105, with free tracks
     - 0
     - 17,694.9 um2
   * - rro_lane_held_b
     - 2026-12-28
     - 26b3227
     - rro_lane
     - GDS with the held range's end at ``walk_ptr`` less one and the scan restitch through inverters; whole sign-off with ``--record``, SIGNOFF PASS (27 checks)
     - +4.5 ps
     - 0
     - +13.8 ps
     - not read
     - 0
     - 5,538.4 um2
   * - rro_top_held_b
     - 2026-12-28
     - 26b3227
     - rro_top
     - GDS around the lane of run rro_lane_held_b; whole sign-off with ``--record``, SIGNOFF FAIL (28 passed; the pending row of the draw over all modules stale at 26 of 30; placed-cell goal open)
     - +27.4 ps
     - 0
     - +5.4 ps
     - 105, with free tracks
     - 0
     - 17,694.9 um2
   * - rro_lane_held_c
     - 2026-12-28
     - e1ea865
     - rro_lane
     - the layout of run rro_lane_held_b, unchanged; whole sign-off with ``--record`` and ``-j 4`` at the commit of the CI changes, SIGNOFF PASS (27 checks), every figure as recorded
     - +4.5 ps
     - 0
     - +13.8 ps
     - not read
     - 0
     - 5,538.4 um2
   * - rro_top_held_c
     - 2026-12-28
     - e1ea865
     - rro_top
     - the layout of run rro_top_held_b, unchanged, around the lane of run rro_lane_held_c; whole sign-off with ``--record`` and ``-j 10`` from the same checkout, SIGNOFF OPEN (29 passed; the placed-cell goal open and pending; draws 26 of 30 and 14 of 20), every figure as recorded
     - +27.4 ps
     - 0
     - +5.4 ps
     - 105, with free tracks
     - 0
     - 17,694.9 um2

The runs at depth 512 are described in the record "Depth 512: both levels through sign-off", with the ten worst setup and hold paths of each level.

The runs of release 1.0 are described in the record "Release 1.0: both levels through sign-off with the release bars".

The runs after release 1.0 are described in the record "Clock gates and buffer recovery: both levels through sign-off", and the runs that found the causes of the top's buffers on release 1.0's RTL in the record "Top buffer recovery on release 1.0".

The runs of the hold and buffer recovery, from the rebuilt gated build to the candidate of release 1.1, are described in the record "Hold and buffer recovery on the gated build".

The runs of release 1.1 (R1 to R4, and the release runs) are described in the record "Release 1.1".

The runs of the throughput, key-write and reset-assertion mends are described in the record "Throughput, key-write and reset-assertion mends".

The runs of the window-move and key-write mends and of the lane plan are described in the record "Window-move and key-write mends, and the lane plan".

The runs of the release walk, slot rules and store spread are described in the record "Release walk, slot rules and store spread".

The runs of the slots' laps are described in the record "Slot laps", and runs rro_lane_held, rro_top_held, rro_lane_held_b and rro_top_held_b in the record "Held range of the timeout".
