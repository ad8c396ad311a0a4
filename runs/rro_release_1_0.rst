Release 1.0: both levels through sign-off with the release bars
===============================================================

These runs decide release 1.0 (commit 10f9580). They were made in a clone of ``main`` that started clean, with an empty build folder, in four steps:

1. At commit afa0e94, ``make signoff SIGNOFF_FLAGS="--release --record -j 12"`` built both levels from synthesis to GDS, the hand-off views, the timing exception list and the idle-power figure (18 minutes from the clone, with the activity bench built beside the flows), and then stopped at the first sign-off run: ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``.
2. At the same commit, ``make signoff SIGNOFF_FLAGS="--release -j 12"``: the lane said SIGNOFF PASS. The top passed 30 checks and failed ``record`` alone: ``fail power_mw: 302.85, recorded as 239.23 (within 4.78)``. The two runs agree on every standard-cell figure of the power check; the macro share differs by 63.6 mW, which is 8 x 7.952 mW, each lane's power from its own run. The figure recorded from the top's whole run at a22b519 lacked the lanes, since a lane run beside it had emptied the lane's report folder (the run record "Depth 512: both levels through sign-off").
3. ``signoff run signoff/rro_top.toml --only power --record`` in the clone wrote 302.85 mW to ``runs/signoff.csv``, committed as 10f9580, which changes that file alone.
4. At commit 10f9580, ``make signoff SIGNOFF_FLAGS="--release -j 14"``. Every stage of the build is stamped by the content of its inputs, and none had changed, so nothing was built again; both levels said SIGNOFF PASS, and ``make targets`` and the project's own checks followed.

What changed since the depth-512 runs
-------------------------------------

The RTL, constraints, flow scripts and sign-off configuration are those of commits 9ad001a and a22b519. Commit afa0e94 changes the bench alone (and removes the pending row of the lane draw's mutants, and lets ``make signoff`` pass options to the sign-off command):

- ``test=rules`` adds a timeout skip with ``rd_ptr`` in the first sixteen slots of the window and one held record at the window's last SN, whose slot lies below ``rd_ptr``. The lane draw's mutant 28, which dropped that slot from the held range, now stops the skip, and the run fails.
- ``test=stage3`` adds a move onto a held record followed in the next cycle by a BAR, while the release pointer waits behind unread records, with 0 to 13 regions queued in front. Both regions of that cycle then enter the region queue behind the others; mutant 25, which lost the second one at place 12, now fails the run. Mutant 15, the same loss at place 9, still survives (the specification, Verification, gives the reason).

The clean build gave the same routed DEF files, netlists, SPEF files and Liberty views as the layouts of runs rro_lane_depth512_route and rro_top_depth512_route, byte for byte; the GDS files differ only in their time stamps (klayout's layout comparison finds the same geometry in both). ``make worst-paths`` in the clone printed the same ten worst paths of each level as the record "Depth 512: both levels through sign-off", which therefore stand for these runs.

Lane
----

Run rro_lane_release_1_0 (step 4): SIGNOFF PASS with the release bars, 27 checks passed in 655 s on 14 cores. The mutants of the lane's draw are 27 of 30 caught (17 of 20 in control logic); the run of step 2 gave the same verdict and mutant score in 857 s on 12 cores::

    PASS  slack        30 of 30 items passed, 125 s
    PASS  bench        15 of 15 items passed, 255 s
    PASS  coverage     3 of 3 items passed, 311 s
    PASS  drc          3 of 3 items passed, 366 s
    PASS  gatesim      24 of 24 items passed, 519 s
    PASS  mutants      2 of 2 items passed, 620 s
    PASS  ir           2 of 2 items passed, 655 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rro_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Figures: setup +33.0 ps at SS, hold +9.9 ps at FF, clock-tree slew 27.0 ps at TT, IR drop 0.16% on each rail, coverage 99.6% of lines and 98.5% of branches, 0 DRC violations in 36 of the 64 windows, workload power 7.95 mW.

A second DRC draw (``signoff run signoff/rro_lane.toml --only drc --seed 2``, in the working checkout on the same layout) ran the deck on another 36 of the 64 windows and found no violation, in 518 s on three cores.

Top
---

Run rro_top_release_1_0 (step 4): SIGNOFF PASS with the release bars, 31 checks passed in 2,818 s on 14 cores (``faults`` took 210 s after the other checks). ``levels`` reads the lane's release run, and ``record`` compares every figure with ``runs/signoff.csv``, the workload power as recorded in step 3::

    PASS  power        3 of 3 items passed, 1065 s
    PASS  ir           2 of 2 items passed, 1300 s
    PASS  mutants      2 of 2 items passed, 1727 s
    PASS  drc          3 of 3 items passed, 2050 s
            note: the deck ran on 252 of the die's 1260 windows; --seed draws others
    PASS  sdc          21 of 21 items passed, 2608 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 210 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rro_top: 31 passed; not applicable: frozen, antenna, rebuilt

Figures: setup +64.0 ps at SS, hold +5.4 ps at FF (in ``shift``), clock-tree slew 34.9 ps at TT, IR drop 1.36% on VDD and 1.41% on VSS, workload power 302.85 mW (254.2 mW of it in the SRAMs and the eight lanes), die 122,787 um2 against the goal of 124,071.1 um2, 0 DRC violations. The top's draw of mutants is 26 of 30 caught, with one set aside by the sign-off command (an SRAM address bit inverted at every access), and 18 of 20 in control logic; the planted faults ``release_not_above``, ``replay_accepted`` and ``idle_ignores_lanes`` each fail their bench run.

A second DRC draw of the top (``signoff run signoff/rro_top.toml --only drc --seed 2``, in the working checkout on the same layout, whose GDS has the same geometry as the release clone's) ran the deck on another 252 of the 1,260 windows and found no violation, in 5,333 s on three cores beside the release runs. The two draws differ: the release run's windows hold 240,811 markers of the rules that stock blocks break too, the second draw's 244,366.

The project's checks
--------------------

``make targets`` and the checks after it in ``make signoff`` passed in the clone at 10f9580. Each of their figures equals the one in the README, which came from ``make targets`` at bc2d897 on the same layouts:

- flat timing: setup +23.0 ps at SS, hold +11.0 ps at FF;
- clocks at SS: skew 71.8 ps within ``clk_core``, insertion delay 520.6, 510.6 and 492.4 ps, skew to the crossing registers 51.6 ps (``clk_half``) and 44.4 ps (``clk_qtr``); lane skew 27.8 ps;
- SLVT share: 4.0% in the lane, 11.5% at the top;
- idle standard-cell power: 3.4% of the workload's full load (4.17 of 124.30 mW), 1.7% vectorless;
- 11 timing exceptions, each with its reason, none between ``clk_core``, ``clk_half`` and ``clk_qtr``;
- equivalence of each level's routed netlist with its RTL, the four-state reset check and the scan shift through all 8 lane chains and 16 top chains; each of the project's checks failed again on its bad input (a changed gate, a reset left unknown, a broken chain, a bad exception list and idle activity that misses the lanes).

No figure of the release differs from the README, so there is nothing to explain.
