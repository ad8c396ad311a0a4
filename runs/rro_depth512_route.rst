Depth 512: both levels through sign-off
=======================================

The depth-512 RTL (the replay check at release, the PN beside each descriptor) was taken through the whole flow of both levels by ``make final-rro_lane final-rro_top`` from the inputs of commit 9ad001a. Its RTL, constraints and flow scripts are unchanged through commit a22b519, whose bench, feed points and sign-off configuration the whole runs below read. The layouts are those of runs rro_lane_depth512_route and rro_top_depth512_route. A cold build of ``.ci/run`` in an empty build folder produced the same routed DEF files byte for byte (comments aside).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rro_lane
     - rro_top
   * - Die
     - 75.6 x 75.6 um
     - 413.424 x 297.0 um (122,787 um2)
   * - Cells, synthesized and placed
     - 27,402 and 29,995
     - 89,957 and 142,170
   * - Router markers after detailed routing
     - 0
     - 0
   * - Setup at SS, the flow's own timing
     - +23.0 ps
     - +55.1 ps
   * - Hold at FF, the flow's own timing
     - +10.6 ps
     - +11.1 ps

Across the whole block, the sign-off command counts 8 x 29,995 lane cells and the top's 142,170 in the routed layouts, 382,130 in all. The sign-off counts no taps, so this is the block's placed count, 19% over the specification's 320,000 and 9% over the corrected plan of about 350,000 (the sizing record, Depth 512, which also corrects an earlier figure of 361,700, from which taps had been subtracted that the count never held).

Ten worst paths
---------------

From ``make worst-paths`` on the routed netlists with their extracted parasitics, in ``func`` with ``scan_en`` at 0, flat across the lanes at the top. Hold to the SI pin of a scan flop is timed in ``func`` as the sign-off command times it.

Lane, setup at SS. Nine are the lane's saturating 32-bit counters (``rro_lane_counters``): the all-ones compare and the +1 and +2 sums of one counter into its own higher bits. The seventh is stage 3's record class into the next record's stage-3 input. ::

    23.0  u_counters.count[98]$_SDFFE_PP0P_/QN -> u_counters.count[119]$_SDFFE_PP0P_/D
    23.5  u_counters.count[98]$_SDFFE_PP0P_/QN -> u_counters.count[118]$_SDFFE_PP0P_/D
    23.8  u_counters.count[32]$_SDFFE_PP0P_/QN -> u_counters.count[32]$_SDFFE_PP0P_/D
    27.3  u_counters.count[98]$_SDFFE_PP0P_/QN -> u_counters.count[106]$_SDFFE_PP0P_/D
    28.9  u_counters.count[98]$_SDFFE_PP0P_/QN -> u_counters.count[116]$_SDFFE_PP0P_/D
    29.0  u_counters.count[32]$_SDFFE_PP0P_/QN -> u_counters.count[34]$_SDFFE_PP0P_/D
    29.2  s3_fresh$_SDFFE_PP0P_/QN -> s3_in[3]$_SDFFE_PP0P_/D
    29.3  u_counters.count[32]$_SDFFE_PP0P_/QN -> u_counters.count[48]$_SDFFE_PP0P_/D
    29.4  u_counters.count[98]$_SDFFE_PP0P_/QN -> u_counters.count[105]$_SDFFE_PP0P_/D
    29.8  u_counters.count[32]$_SDFFE_PP0P_/QN -> u_counters.count[52]$_SDFFE_PP0P_/D

Lane, hold at FF. Eight end on SI pins of scan flops whose chain predecessor sits beside them; two start at the scan input pins, whose budget in ``func`` has no minimum delay. ::

    11.0  s2_pn[8]$_SDFFE_PP0P_/QN -> s3_above_top$_SDFFE_PP0P_/SI
    11.6  scan_in[7] -> u_counters.count[244]$_SDFFE_PP0P_/SI
    12.3  g_key[1].u_key.id[0]$_SDFFE_PP0P_/QN -> g_key[1].u_key.pn_floor[2]$_SDFFE_PP0P_/SI
    12.4  g_key[0].u_key.seen[400]$_SDFF_PP0_/QN -> g_key[1].u_key.seen[720]$_SDFF_PP0_/SI
    12.7  u_input.entry[75]$_SDFFE_PP0P_/QN -> u_input.entry[72]$_SDFFE_PP0P_/SI
    13.0  g_key[0].u_key.seen[592]$_SDFF_PP0_/QN -> g_key[1].u_key.seen[592]$_SDFF_PP0_/SI
    13.3  cfg_ready_q$_SDFF_PP0_/QN -> u_input.entry[50]$_SDFFE_PP0P_/SI
    13.3  g_key[0].u_key.seen[147]$_SDFF_PP0_/QN -> g_key[0].u_key.seen[195]$_SDFF_PP0_/SI
    13.6  scan_in[6] -> u_counters.sts_data[23]$_SDFF_PP0_/SI
    13.6  g_key[1].u_key.seen[690]$_SDFF_PP0_/QN -> g_key[0].u_key.seen[754]$_SDFF_PP0_/SI

Top, setup at SS. All ten are the lanes' counter paths, the same in each lane, since the lane copies are identical. ::

    23.0  u_lane_6/u_counters.count[98]$_SDFFE_PP0P_/QN -> u_lane_6/u_counters.count[119]$_SDFFE_PP0P_/D
    23.0  u_lane_2/u_counters.count[98]$_SDFFE_PP0P_/QN -> u_lane_2/u_counters.count[119]$_SDFFE_PP0P_/D
    23.0  u_lane_7/u_counters.count[98]$_SDFFE_PP0P_/QN -> u_lane_7/u_counters.count[119]$_SDFFE_PP0P_/D
    23.0  u_lane_0/u_counters.count[98]$_SDFFE_PP0P_/QN -> u_lane_0/u_counters.count[119]$_SDFFE_PP0P_/D
    23.0  u_lane_1/u_counters.count[98]$_SDFFE_PP0P_/QN -> u_lane_1/u_counters.count[119]$_SDFFE_PP0P_/D
    23.0  u_lane_4/u_counters.count[98]$_SDFFE_PP0P_/QN -> u_lane_4/u_counters.count[119]$_SDFFE_PP0P_/D
    23.0  u_lane_5/u_counters.count[98]$_SDFFE_PP0P_/QN -> u_lane_5/u_counters.count[119]$_SDFFE_PP0P_/D
    23.0  u_lane_3/u_counters.count[98]$_SDFFE_PP0P_/QN -> u_lane_3/u_counters.count[119]$_SDFFE_PP0P_/D
    23.5  u_lane_6/u_counters.count[98]$_SDFFE_PP0P_/QN -> u_lane_6/u_counters.count[118]$_SDFFE_PP0P_/D
    23.5  u_lane_2/u_counters.count[98]$_SDFFE_PP0P_/QN -> u_lane_2/u_counters.count[118]$_SDFFE_PP0P_/D

Top, setup at SS, paths that do not lie inside one lane. Seven run from the crossbar's write-pair flag into the read address registers (the bank-conflict select of the address mux in front of 16 macros), two from the merger to scan outputs (the test port budget), and one from the register block's configuration select into lane 0. ::

    55.1  u_xbar.write_pair_q$_DFFE_PP_/QN -> u_xbar.read_addr_q[24]$_DFFE_PP_/D
    55.8  u_xbar.write_pair_q$_DFFE_PP_/QN -> u_xbar.read_addr_q[16]$_DFFE_PP_/D
    57.2  u_xbar.write_pair_q$_DFFE_PP_/QN -> u_xbar.read_addr_q[0]$_DFFE_PP_/D
    58.6  u_xbar.write_pair_q$_DFFE_PP_/QN -> u_xbar.read_addr_q[4]$_DFFE_PP_/D
    60.1  u_merge.last_pn[984]$_SDFFE_PP0P_/QN -> scan_out[9]
    61.0  u_merge.cfg_start[266]$_DFFE_PP_/QN -> scan_out[8]
    61.7  u_xbar.write_pair_q$_DFFE_PP_/QN -> u_xbar.read_addr_q[17]$_DFFE_PP_/D
    61.9  u_xbar.write_pair_q$_DFFE_PP_/QN -> u_xbar.read_addr_q[25]$_DFFE_PP_/D
    62.2  u_xbar.write_pair_q$_DFFE_PP_/QN -> u_xbar.read_addr_q[20]$_DFFE_PP_/D
    63.1  u_ctrl.cfg_sel[0]$_SDFFE_PP0P_/QN -> u_lane_0/cfg_kind[0]$_SDFFE_PP0P_/D

Top, hold at FF. All are the lanes' own SI paths. ::

    11.0  u_lane_6/s2_pn[8]$_SDFFE_PP0P_/QN -> u_lane_6/s3_above_top$_SDFFE_PP0P_/SI
    11.0  u_lane_2/s2_pn[8]$_SDFFE_PP0P_/QN -> u_lane_2/s3_above_top$_SDFFE_PP0P_/SI
    11.0  u_lane_7/s2_pn[8]$_SDFFE_PP0P_/QN -> u_lane_7/s3_above_top$_SDFFE_PP0P_/SI
    11.0  u_lane_1/s2_pn[8]$_SDFFE_PP0P_/QN -> u_lane_1/s3_above_top$_SDFFE_PP0P_/SI
    11.0  u_lane_0/s2_pn[8]$_SDFFE_PP0P_/QN -> u_lane_0/s3_above_top$_SDFFE_PP0P_/SI
    11.0  u_lane_5/s2_pn[8]$_SDFFE_PP0P_/QN -> u_lane_5/s3_above_top$_SDFFE_PP0P_/SI
    11.0  u_lane_4/s2_pn[8]$_SDFFE_PP0P_/QN -> u_lane_4/s3_above_top$_SDFFE_PP0P_/SI
    11.0  u_lane_3/s2_pn[8]$_SDFFE_PP0P_/QN -> u_lane_3/s3_above_top$_SDFFE_PP0P_/SI
    11.1  u_xbar.buffer_data[2932]$_DFFE_PP_/QN -> u_xbar.buffer_data[1210]$_DFFE_PP_/SI
    12.3  u_lane_2/g_key[1].u_key.id[0]$_SDFFE_PP0P_/QN -> u_lane_2/g_key[1].u_key.pn_floor[2]$_SDFFE_PP0P_/SI

Top, hold at FF, paths that do not lie inside one lane. Seven end on SI pins in the crossbar, egress and register block, and three are input ports (``axi_wdata``, ``in_data``) whose budget has a minimum delay of zero into the first register. ::

    11.1  u_xbar.buffer_data[2932]$_DFFE_PP_/QN -> u_xbar.buffer_data[1210]$_DFFE_PP_/SI
    13.1  u_egress.out_data[32]$_DFFE_PP_/QN -> u_egress.pack_data[838]$_DFFE_PP_/SI
    13.2  axi_wdata[27] -> u_ctrl.write_data[27]$_SDFFE_PP0P_/D
    13.3  u_egress.skid_data[252]$_DFFE_PP_/QN -> u_egress.pack_data[962]$_DFFE_PP_/SI
    13.4  u_egress.out_data[252]$_DFFE_PP_/QN -> u_egress.pack_data[974]$_DFFE_PP_/SI
    13.4  u_ctrl.pn_low_q[0][58]$_SDFFE_PP0P_/QN -> u_ctrl.command_data[7]$_SDFFE_PP0P_/SI
    13.5  in_data[151] -> u_ingress.entry_data[663]$_DFFE_PP_/D
    13.6  u_xbar.buffer_data[60]$_DFFE_PP_/QN -> u_xbar.buffer_data[1072]$_DFFE_PP_/SI
    13.6  in_data[151] -> u_ingress.entry_data[151]$_DFFE_PP_/D
    13.6  in_data[330] -> u_ingress.entry_data[202]$_DFFE_PP_/D

Whole runs
----------

The lane's first whole run on these layouts (commit bc2d897) passed every check but two: its mutants, 25 of the lane draw's 30 caught against 26, and ``record``, whose figures were still those of depth 1,024. The top's layout checks (``--only``, commit 801d365) passed, DRC included (0 violations in the sampled windows, 87 minutes on four cores beside other runs), with setup +64.0 ps at SS and hold +5.4 ps at FF (in ``shift``; +11.6 ps in ``func``).

The bench was then extended at commit a22b519 for the survivors of both draws. The top's draw rose from 25 to 26 of 30 (mutant 10, the OLD counter's bit 8, is now caught); the runs aimed at the top's mutants 23 and 26 miss them, for the reasons given in the specification (Verification). The lane's draw stayed at 25 of 30: its survivors are a counter's bit 21, an equivalent mutant, two that lose the second region pushed in one cycle, which the new agreement-move sweep did not make visible, and one that only delays a timeout. That item is listed as open in the sign-off's pending list.

The lane's second whole run (a22b519, recorded in ``runs/signoff.csv``) failed on the mutants alone, since the pending row was written while it ran; its third (f2ead48) is OPEN on the mutants alone::

    PASS  drc          3 of 3 items passed, 1592 s
    PASS  gatesim      24 of 24 items passed, 1798 s
    OPEN  mutants      1 of 2 items passed, 2128 s
    SIGNOFF OPEN rro_lane (not signed off): 25 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top's whole run (a22b519, recorded) passed 29 checks, with its mutants at 26 of 30 and 18 of 20, DRC on 252 of the die's 1,260 windows (118 minutes on four cores beside other runs) and its three planted faults caught. It failed ``levels`` alone: the lane's second whole run, started one second after it, had emptied the lane's report folder when the top read it. Run again alone (``--only levels``), the check reads the lane's third run and is OPEN, as it must be while the lane is open::

    PASS  mutants      2 of 2 items passed, 7084 s
    PASS  drc          3 of 3 items passed, 7089 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rro_lane: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  faults       3 of 3 items passed, 385 s
    SIGNOFF FAIL rro_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, record

    OPEN  levels       0 of 1 items passed, 16 s
            fail rro_lane: build/signoff/rro_lane/report.json says OPEN [open: listed at the block's level]

Neither level is signed off. The top's own checks all pass on this layout; its verdict follows the lane's, which is open on the lane draw's mutant score. A whole top run after the lane's third run was not made, for time.
