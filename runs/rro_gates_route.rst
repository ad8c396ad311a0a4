Clock gates and buffer recovery: both levels through sign-off
=============================================================

The RTL with clock gates (the specification, Clock gates and Store clock gates) was built from synthesis to GDS at both levels with the flow changes below, and each level was run whole through the sign-off command with ``--record``: run rro_lane_gates at commit 0fdd124 and run rro_top_gates at commit 9d463e9. The commits between them change the four-state reset check's make rules and documents only. The layouts of both runs are the same build (``make final-rro_lane final-rro_top``, six flow threads).

Flow changes
------------

- Timing-driven placement keeps none of its repair buffers (``GPL_KEEP_OVERFLOW = 0``) at both levels. At the top it had kept 33,801, inserted while the cells were still spreading (run record "Top buffer recovery on release 1.0").
- The top's sixteen chains are stitched again after the clock tree, leaf by leaf and gate by gate, before hold repair, and stay balanced at 3,696 flops a chain. Leaf crossings along the chains fell from 18,829 to 1,631.
- Hold is repaired to 10 ps on register data pins, memory inputs and ports, and to 20 ps behind input ports and 15 ps on scan and lane inputs, in passes of their own after the tree and at global route.
- The top's tree is bounded at 110 ps of skew in place of 60, at which the tree builder reported no room after its reserve for legalizing and routing.
- Each memory stays on its pair's clock gate, and the gate is a sink of the tree. The hook that hung the memories on a copy of a register's leaf buffer now takes only ungated memories.
- The lane keeps release 1.0's outline of 75.6 um square. Its starting utilization in that outline is 69.8%, against the plan's 68%, which the floorplan check lists as open.

Three faults of the first builds were found by the checks and fixed before these runs:

- The re-stitch moved a chain's last buffer to the new last register where that buffer also drove functional loads. ``make equiv`` (NOT-EQUIVALENT at a memory's ``wd_in[5]``) and the sign-off's ``--only equiv`` (seven registers whose next state differed from synthesis, ``u_xbar.write_data_q[20]`` among them) both found it. The chain end is now moved only below the last net that it shares with other loads.
- The router names its via cells by layer and size, so the lane's and the top's GDS both held a ``VIA_VIA56`` of different shapes, and the merge drew the lane with the top's. The sign-off's LVS failed (``rro_lane is not drawn as in its library``). The lane's GDS now enters the merge with its via cells renamed.
- ``scan_en`` is a constant in both modes, so the repairs left its tree to the slew limit of a quiet net, and its pins at the register block's clock gates ended at 0.397 ns against 0.32 ns at SS. It is repaired for slew at global route with its case analysis lifted (28 buffers).

Cells
-----

Counted by ``make buffer-report-LEVEL`` on the final databases, against the same report on release 1.0's databases. The sign-off's ``placed_cells`` of the same runs is 32,822 for the lane and 121,679 for the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, release 1.0
     - Lane, gated
     - Top, release 1.0
     - Top, gated
   * - Synthesized
     - 27,402
     - 28,744
     - 89,957
     - 80,879
   * - Placed
     - 29,995
     - 32,822
     - 142,170
     - 121,679
   * - Buffers, all
     - 2,842
     - 4,284
     - 52,205
     - 40,711
   * - Hold
     - 478
     - 1,837
     - 16,323
     - 14,895
   * - Setup repair
     - 549
     - 1,442
     - 4,712
     - 10,834
   * - Slew
     - 1,430
     - 529
     - 28,304
     - 10,161
   * - Wire length
     - 0
     - 0
     - 712
     - 1,370
   * - Ports
     - 230
     - 232
     - 1,084
     - 1,134
   * - Clock tree
     - 155
     - 244
     - 1,070
     - 2,317

The block places 8 x 32,822 + 121,679 = 384,255 cells against about 350,000, and the top 121,679 against 110,000. At the top the hold buffers on scan inputs fell from 7,261 to 1,795 and the slew buffers from 28,304 to 10,161, while setup repair, now working on settled wires, rose from 4,712 to 10,834. The store's gates moved each memory about one gate delay behind its input registers, and 4,059 hold buffers still stand on memory inputs. The lane's synthesized count rose by 1,342 for its 114 gates and 98 enable registers, and its hold buffers on scan inputs rose from 304 to 1,589, because the lane's chains are still stitched after global placement, when neighbours on one chain end up behind different gates. Stitching the lane again after its tree, as the top is, was not done.

The picture runs/rro_top_gates_buffers.png, drawn by ``make buffer-report-rro_top``, shows the top's buffers by class. Hold buffers gather at the west and east edges behind the ingress and egress ports, and setup buffers fill the band between the lane rows.

Three attempts were made at the top's count: the chains stitched again and the placer's buffers dropped (124,209 cells after the tree on release 1.0's RTL), hold margins by class (124,622 routed), and the clock tree's skew bound (121,672 routed on the gated RTL). A lower wire estimate for long nets, each bank's write buffers held beside the bank, and a tree of its own for ``scan_en`` were tried and each made the count or setup worse (run record "Top buffer recovery on release 1.0"). What limits the count now is setup repair on the nets that cross the band. The RTL copies that the buffer recovery record names (a copy of the crossbar's write word and address for each bank, the bypass word registered at each bank, and copies of the dispatcher's take and of the ingress and egress selects for each record of a beat) were not made.

Power
-----

Workload power at TT. The sign-off's figure is the run's own gate-level workload. The breakdown is ``make power-report-LEVEL`` on the routed netlists with the testbench's activity, in which each clock gate's output takes its simulated rate.

.. list-table::
   :header-rows: 1

   * - Class, mW
     - Top, release 1.0
     - Top, gated
     - Lane, release 1.0
     - Lane, gated
   * - Memories, Liberty
     - 94.70
     - 13.66
     -
     -
   * - Memories, fixed 3 mW each
     - 96.00
     - 96.00
     -
     -
   * - Lanes, eight
     - 66.05
     - 19.01
     -
     -
   * - Flip-flops
     - 29.45
     - 11.88
     - 5.35
     - 1.00
   * - Clock tree
     - 13.07
     - 6.81
     - 2.28
     - 0.73
   * - Clock gates
     - 0.00
     - 0.08
     - 0.00
     - 0.05
   * - Buffers
     - 11.22
     - 8.81
     - 0.19
     - 0.21
   * - Logic
     - 2.93
     - 3.23
     - 0.44
     - 0.39
   * - Total, own analysis
     - 313.43
     - 159.48
     - 8.26
     - 2.38
   * - Sign-off ``power_mw``
     - 302.85
     - 146.20 mW
     - 7.95
     - 2.19

Both goals are met, the top's 220 mW and the lane's 6.0 mW. The store's gates took the memories' clock power from 94.7 mW to 13.7 mW. The idle standard-cell power is 3.7% of the workload's (``make targets``, simulated activity; 1.5% vectorless), against 3.4% at release 1.0 and the limit of 15%. The power report gives 3.1% when each gate's output takes its simulated rate.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Gated
     - Source
   * - Lane setup at SS, hold at FF
     - +33.0 ps, +9.9 ps
     - +12.3 ps, +12.2 ps
     - sign-off
   * - Top setup at SS, hold at FF
     - +64.0 ps, +5.4 ps
     - +46.2 ps, +13.4 ps
     - sign-off
   * - Flat setup at SS, hold at FF
     - +23.0 ps, +11.0 ps
     - +13.8 ps, +12.8 ps
     - ``make flat-timing``
   * - Skew within ``clk_core`` at SS, top and lane
     - 71.8 ps, 27.8 ps
     - 95.2 ps, 54.0 ps
     - ``make targets``
   * - Insertion at SS, core, half, quarter
     - 520.6, 510.6, 492.4 ps
     - 572.7, 559.6, 538.5 ps
     - ``make targets``
   * - Skew at crossings, half and quarter
     - 51.6, 44.4 ps
     - 64.6, 66.8 ps
     - ``make targets``
   * - Static IR drop, lane and top
     - 0.16%, 1.41%
     - 0.14%, 1.09%
     - sign-off
   * - SLVT share, lane and top
     - 4.0%, 11.5%
     - 7.2%, 5.1%
     - ``make targets``

The gated registers sit one gate and its subtree behind the free-running ones, so the skew grew in both levels and stays inside 120 ps. The worst paths of ``make worst-paths`` at SS:

::

    rro_lane ss setup: the 10 worst endpoints (slack in ps, startpoint, endpoint)
         12.9  rst_n -> g_key[0].u_key.g_word[28].u_gate.u_cell/ENA
         13.4  rst_n -> g_key[0].u_key.g_word[24].u_gate.u_cell/ENA
         13.8  u_release.region_room$_SDFF_PP1_/QN -> g_key[1].u_key.seen_open[14]$_SDFF_PP1_/D
         18.7  s3_sn[0]$_SDFFE_PP0P_/QN -> s3_jump_in[1]$_SDFFE_PP0P_/D
    rro_lane ss hold into 114 clock gate enables: the 1 worst endpoints
         93.9  sts_clear -> u_counters.g_count[4].u_gate.u_cell/ENA
    rro_top ss setup, not inside one lane: the 10 worst endpoints
         23.4  u_xbar.buffer_addr[115]$_DFFE_PP_/QN -> u_xbar.return_data_q[11]$_DFFE_PP_/D
         26.7  u_xbar.out_select_q[7]$_DFF_P_/QN -> u_xbar.rd_data[10]$_DFF_P_/D
         27.3  u_xbar.write_pair_q$_DFFE_PP_/QN -> u_xbar.read_addr_q[18]$_DFFE_PP_/D
    rro_top ss setup into 1069 clock gate enables: the 1 worst endpoints
        116.0  u_reset_core.stages[1]$_DFF_PN0_/QN -> u_merge.g_drop[15].u_gate.u_cell/ENA
    rro_top ss hold into 1069 clock gate enables: the 1 worst endpoints
        144.1  u_lane_3/g_key[0].u_key.checks_open$_SDFF_PP1_/QN -> u_lane_3/g_key[0].u_key.u_gate_checks.u_cell/ENA

The lane's worst setup paths end at its gate enables, from the synchronous reset port (the enables OR in ``!rst_n``, whose input budget is 571 ps), and at the registered superset of the PN window's words (``seen_open``), whose inputs include the region queue's room. The top's worst paths outside the lanes are the crossbar's read return and the write pair select that fans out to every bank, the paths that the RTL copies named above would shorten. The worst hold paths are scan paths inside the lanes at 30.4 ps at SS and 12.8 ps at FF. The full lists are in build/targets/LEVEL_CORNER_worst.log of the build.

Checks
------

``make gate-compare`` and ``make gate-compare-bad`` (the three planted faults, each caught by seed 1), ``make equiv`` on both routed netlists, ``make reset-x`` and ``make reset-x-netlist`` (the four-state reset check on the RTL and on both routed netlists), the scan-shift runs of both levels through every chain with their bad inputs, ``make check-floorplan`` (chain balance 3,696 flops a chain, the lane's starting utilization open), ``make targets`` and ``make targets-bad`` all passed on these layouts.

Not done or unmet
-----------------

- The top's mutant draw: the released testbench catches 22 of 30 (run rro_top_gates_function), against 26. With the gate comparison as an extra bench, two random runs and the PN sweep, the draw reaches 26 of 30 and 18 of 20 (run rro_top_gates_mutants at commit 877c0c0, in which the design, bench, coverage and mutant checks passed), which passes without the release bars but which a release does not count. Run rro_top_gates was started before the sweep was added and judged 25 of 30 with the two random runs. The specification (Verification) gives each survivor.
- The placed-cell goals of both levels, listed in the pending file with their best figures.
- The hold margins by endpoint class were measured on release 1.0's tree (run record "Top buffer recovery on release 1.0") and not measured again on the gated tree.
- The lane's chains were not stitched again after its clock tree.
- No whole run with the release bars was made, since the mutant score above fails them.
