Hold and buffer recovery on the gated build
===========================================

The gated build of commit 9d463e9 was rebuilt on a new machine from its committed files (``make final-rro_lane final-rro_top`` at six flow threads) and gave the same counts as runs rro_lane_gates and rro_top_gates within a few cells: 32,820 routed cells in the lane and 121,671 at the top, by the flow's own count. Hold was then the largest buffer class at the top, with 14,895 buffers, and the lane's hold buffers had grown from 478 to 1,837. Each fix below was judged on the routed top of a flow run that starts from the same netlists, by the buffer report (``make buffer-report-LEVEL``) and the flow's own timing. The flow's runs repeat exactly at a fixed thread count, but a change in the lane's flow also moves the top's placement through the lane's views, and one such change moved the top by 1,500 cells in one run and by 2,500 in the other direction in another (G6 and G8 below). Each change was therefore judged by the class and stage that it acts on, not by the total alone.

Causes
------

- Hold repair after placement ran with ideal clocks and put 2,005 buffers on 1,346 endpoints of the top before the tree had set the skew that decides which of them miss.
- The platform bars the delay cells ``HB1xp67`` to ``HB4xp67`` together with its weak cells, so hold was padded with chains of ``BUFx2`` and ``HB1xp67``, the one delay cell that the repair took all the same.
- The router's hold repair goes on padding endpoints that already meet the margin. At the top's global route it reached the 5 ps margin with 1,122 buffers and then added 3,922 more, while the worst endpoint stayed at +6.7 ps::

      Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
              6 |      21 |    1122 |            0 |    +0.1% |   6.684 |   0.000 | u_ctrl.cfg_data\[46\]$_SDFFE_PP0P_/SI
          final |     831 |    5044 |            0 |    +0.5% |   6.684 |   0.000 | u_ctrl.cfg_data\[46\]$_SDFFE_PP0P_/SI

  The routed ECO did the same: with one endpoint 2 ps under its margin it inserted 2,663 hold buffers.
- The global route stage sets its cell list again after its hook, so delay cells freed in the hook were barred again before its repair.
- The timing repair after placement split the leaves of the ``scan_en`` slew tree, from 1,037 buffers to 2,303 at the top, although the net is a constant in both modes.
- The top's cells fill 35% of the room between the macros and lanes, and at a target density of 0.62 the placer spread them along the band. The slew repair after placement then took about 13,000 buffers on the long nets.
- The lane's chains were still stitched after global placement, so neighbours on one chain stood behind different gates. The re-stitch after the tree, once enabled in the lane, stopped on a chain that ran through a pair of inverters that setup repair had put on a scan input.

Hold margins by endpoint class
------------------------------

``make hold-compare-LEVEL`` compares the flow's hold slack at FF with the sign-off's, endpoint by endpoint, on the final database. The flow's side is read with both corners loaded, as the repairs see it, on placement estimates, on a global route of the final netlist and on the flow's own extraction. The sign-off's side comes from a session on the sign-off's FF parasitics, whose worst endpoint matches the sign-off's own report. The table gives the rebuilt gated top (9d463e9). Near endpoints have a flow slack between 0 and 30 ps, and positive differences are optimism in the flow.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Largest at placement
     - Largest on global routes
     - Largest routed
     - Median routed
   * - Register D
     - 23,595
     - +3.0
     - +1.6
     - +1.9
     - -7.3
   * - Register D behind an input port
     - 1,046
     - -14.0
     - +5.1
     - +0.8
     - -25.2
   * - Register SI
     - 24,640
     - +5.0
     - +8.4
     - +3.8
     - +0.5
   * - Memory input
     - 2,368
     - +9.8
     - +10.2
     - +4.8
     - +1.8
   * - Lane input, no endpoint near
     - 1,176
     - +50.5
     - +73.8
     - +25.2
     - +4.8
   * - Output port, no endpoint near
     - 575
     - +41.1
     - +9.7
     - -1.8
     - -14.2

Values are in ps. The lane's table has the same form, with at most +10.0 ps behind its input ports and +8.5 ps on scan inputs, so its single margin of 15 ps stays. The 157 clock gate enables of the top belonged to no class, so each class pass repaired them to its own margin. They now join the register data pins.

Fixes
-----

- No hold repair before the clock tree, at either level.
- Hold repair after the tree and at global route may use the delay cells.
- The top's global route stage repairs in its hook, where the delay cells stay free.
- Hold repair stops at its margin after the tree, at global route and in the routed ECO (the router's option, kept with the tools).
- The top's hold margins follow the comparison: 5 ps on register data pins, clock gate enables and output ports, 12 ps on memory and scan inputs, 15 ps on lane inputs, and 20 ps behind input ports, which the shift mode times from the mean arrival of ``scan_clk``. The routed ECO keeps 6 ps, over the routed view's largest optimism of +4.8 ps.
- The top's slew is repaired to the limits after placement and with a tenth in hand from global route on.
- The ``scan_en`` tree is held through the timing repair after placement.
- The top is placed at a target density of 0.75.
- The lane's chains are stitched again after its tree, and the re-stitch follows inverter pairs. Leaf crossings along the lane's chains fell from 3,182 to 188.

Runs
----

Cells are the flow's count of the routed top, which leaves out taps like the sign-off's ``placed_cells`` and differs from it by a few cells. G0 is the rebuild of 9d463e9.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Lane cells
     - Top cells
     - Top hold buffers
     - Setup at SS, routed top, flow's timing
     - Kept
   * - G0
     - the gated build, rebuilt
     - 32,820
     - 121,671
     - 14,895
     - +23.4 ps
     - 
   * - G1
     - delay cells after the tree, the lane's chains stitched again
     - 31,449
     - 119,216
     - 11,475
     - +13.9 ps
     - yes
   * - G1a
     - G1 with no setup margin at the top
     - 31,449
     - 119,274
     - 
     - +24.5 ps
     - no, no change
   * - G1b
     - G1 with hold repair stopped at the old margins
     - 31,419
     - 118,208
     - 10,184
     - +22.5 ps
     - no, the ECO added 3,181 hold buffers at its 10 ps
   * - G2
     - G1 and no hold repair before the tree
     - 31,357
     - 116,580
     - 10,121
     - +44.8 ps
     - yes
   * - G3
     - G2 and slew to the limits after placement
     - 31,357
     - 116,040
     - 9,164
     - +42.1 ps
     - yes
   * - G4
     - G3 and setup repair at global route on failing paths alone
     - 31,357
     - 119,298
     - 
     - +11.7 ps
     - no, 5,523 hold buffers at global route all the same
   * - G5
     - G3 and hold margins by class
     - 31,357
     - 115,634
     - 8,958
     - +23.4 ps
     - yes
   * - G6
     - G5 and the ``scan_en`` tree held
     - 31,486
     - 117,147
     - 
     - +12.9 ps
     - yes, with G7
   * - G8
     - G5 and hold repair stopped at the margin, the global route repair in the hook
     - 31,441
     - 114,785
     - 7,866
     - +11.1 ps
     - yes, with G7
   * - G7
     - G6 and G8 together
     - 31,492
     - 112,258
     - 5,628
     - +26.4 ps
     - yes
   * - G9
     - G7 and a placement density of 0.75
     - 31,492
     - 109,534
     - 4,408
     - +28.1 ps
     - the build

G6 and G8 each moved the top by more than the spread, in opposite directions, so both were kept by what they did to their own class. In G7 the ``scan_en`` tree kept 1,075 buffers, against 2,090 in G8, and the routed ECO found no endpoint under its margin, where G8's inserted 2,663 buffers for one endpoint. G9 changed the top alone, from G7's lane, and took 2,171 buffers out of the slew repair. Its placement ends 174.0 ps short of setup on ``clk_core`` with ideal clocks, which the repairs after the tree and at global route close, so the pending list names it for CI's check of placed slack. Global routing left 86 edges one track over their reserve, each with free tracks beside it, against 22 in the gated build, and detailed routing ended with no marker.

Buffers of the final top by class, against the gated build (``make buffer-report-rro_top``):

.. list-table::
   :header-rows: 1

   * - Class
     - Gated build (rro_top_gates)
     - G9
   * - Hold
     - 14,895
     - 4,408
   * - Setup repair
     - 10,834
     - 8,232
   * - Slew
     - 10,161
     - 10,927
   * - Wire length
     - 1,370
     - 1,777
   * - Ports
     - 1,134
     - 1,138
   * - Clock tree
     - 2,317
     - 2,138
   * - All
     - 40,711
     - 28,620

Hold buffers on memory inputs fell from 4,059 to 111 and on scan inputs from 1,795 to 622. The slew repair after placement is now the largest class, with 10,927 buffers on long nets across the band and on the wide load enables of the ingress and egress registers. The ``scan_en`` tree holds 1,070. The picture runs/rro_top_recovery_buffers.png shows the final top's buffers by class.

In the lane the hold buffers fell from 1,837 to 293, 98 of them on scan inputs against 1,589, and the lane places 31,494 cells. Its setup repair keeps 1,562 buffers, for a lane whose setup slack at sign-off was +12.3 ps on the gated build, and its synthesized netlist holds 28,744 cells, so its share of 30,000 leaves 1,256 for every buffer of the lane.

Sign-off
--------

Both levels of commit 8c1af67 (the G9 build) were run whole through the sign-off command with ``--record`` by ``make signoff SIGNOFF_FLAGS="--record -j 8"``, which also built the hand-off views and ran ``make targets``, the equivalence checks, the four-state reset checks and the scan-shift runs on the routed netlists. All of these passed. The lane says SIGNOFF OPEN on its placed-cell goal alone (run rro_lane_recovery), and the top says SIGNOFF OPEN on the lane's open run alone (levels, run rro_top_recovery), with its goals of 110,000 placed cells and 220 mW passed::

    PASS  goals        5 of 5 items passed, 0 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail rro_lane: build/signoff/rro_lane/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN rro_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, record

The lock check was not applicable in that checkout, which has no lock beside it. The same commit's design, bench, coverage and mutant checks, with the lock, passed in a clean clone (the tools notes give the cold CI run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, gated build
     - Lane, G9
     - Top, gated build
     - Top, G9
   * - Placed cells
     - 32,822
     - 31,494
     - 121,679
     - 109,543
   * - Workload power
     - 2.19 mW
     - 2.25 mW
     - 146.20 mW
     - 146.26 mW
   * - Setup at SS
     - +12.3 ps
     - +26.1 ps
     - +46.2 ps
     - +54.8 ps
   * - Hold at FF
     - +12.2 ps
     - +12.2 ps
     - +13.4 ps
     - +4.3 ps
   * - Static IR drop
     - 0.14%
     - 0.15%
     - 1.09%
     - 1.08%
   * - Clock slew at TT
     - not recorded
     - 40.4 ps
     - not recorded
     - 32.2 ps
   * - Mutants, all and control logic
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 25 of 30 (two extra bench runs)
     - 26 of 30, 18 of 20

The power report of the project's own analysis (``make power-report-rro_top``, the testbench's activity at TT) gives the top 159.17 mW, against 159.48 mW on the gated build: 13.66 mW in the memories' Liberty, 96.00 mW fixed in the memories, 19.41 mW in the eight lanes, 11.91 mW in flip-flops, 7.01 mW in the clock tree, 7.68 mW in buffers, 3.41 mW in logic and 0.08 mW in clock gates. Buffers fell by 1.13 mW and the clock tree rose by 0.20 mW.

The top's worst hold is a register data pin in the ingress, ``u_ingress.g_entry[0].data_q[257]`` to ``u_ingress.rest_data[129]`` D, at +4.3 ps in both modes, where the repairs kept 5 ps in the flow's view. Before the routed ECO stopped at its margin, the sign-off's slack check on G7's layout had read +3.2 ps on a data pin of the egress. The released testbench alone catches 22 of the top draw's 30 mutants, which the release bars count.

From ``make targets`` on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Gated build
     - G9
   * - Skew within ``clk_core`` at SS, top and lane
     - 95.2 ps, 54.0 ps
     - 116.9 ps, 54.9 ps
   * - Insertion at SS, core, half, quarter
     - 572.7, 559.6, 538.5 ps
     - 576.0, 551.5, 542.3 ps
   * - Skew at crossings at SS, half and quarter
     - 64.6, 66.8 ps
     - 64.2, 78.3 ps
   * - Flat setup at SS, hold at FF
     - +13.8 ps, +12.8 ps
     - +23.8 ps, +7.0 ps
   * - SLVT share, lane and top
     - 7.2%, 5.1%
     - 8.2%, 5.6%
   * - Idle standard-cell power, share of full load
     - 3.7% (1.5% vectorless)
     - 3.7% (1.5% vectorless)

The top's skew within ``clk_core`` rose to 116.9 ps against the limit of 120 ps. Its extremes are a memory of bank 0, clocked behind its pair's gate at 459.2 ps, and a register of the merger's drop buffer at 576.0 ps. The cause of the rise was not examined.

The worst paths of ``make worst-paths``, in the flow's extraction with the lanes' own views, at SS for setup and FF for hold::

    rro_top ss setup, not inside one lane: the 10 worst endpoints (slack in ps, startpoint, endpoint)
         28.1  u_store.g_bank[2].g_macro[0].u_sram.rdata[50]$_DFF_P_/QN -> u_xbar.rd_data[50]$_DFF_P_/D
         53.4  u_merge.drop_head[3]$_DFF_P_/QN -> u_merge.rebuilt[64]$_DFF_P_/D
         54.8  u_merge.drop_head[3]$_DFF_P_/QN -> u_merge.rebuilt[66]$_DFF_P_/D
         56.0  u_merge.drop_head[3]$_DFF_P_/QN -> u_merge.rebuilt[65]$_DFF_P_/D
         57.5  u_store.g_bank[0].g_macro[0].u_sram.rdata[45]$_DFF_P_/QN -> u_xbar.rd_data[45]$_DFF_P_/D
         57.7  u_merge.drop_head[3]$_DFF_P_/QN -> u_merge.update_valid$_SDFF_PP0_/D
         62.0  u_xbar.out_select_q[10]$_DFF_P_/QN -> u_xbar.rd_data[21]$_DFF_P_/D
         62.2  u_xbar.out_select_q[4]$_DFF_P_/QN -> u_xbar.rd_data[0]$_DFF_P_/D
         62.5  u_xbar.out_select_q[5]$_DFF_P_/QN -> u_xbar.rd_data[60]$_DFF_P_/D
         63.6  u_merge.drop_head[3]$_DFF_P_/QN -> u_merge.rebuilt[67]$_DFF_P_/D
    rro_top ff hold: the 10 worst endpoints (slack in ps, startpoint, endpoint)
          7.0  u_ingress.g_entry[0].data_q[373]$_DFFE_PP_/QN -> u_ingress.rest_data[245]$_DFFE_PP_/D
          7.7  u_ingress.g_entry[0].data_q[306]$_DFFE_PP_/QN -> u_ingress.rest_data[178]$_DFFE_PP_/D
          7.7  u_merge.rebuilt[13]$_DFF_P_/QN -> u_merge.g_out[2].entry_q[13]$_DFFE_PP_/D
          7.8  u_ingress.g_entry[0].data_q[321]$_DFFE_PP_/QN -> u_ingress.rest_data[193]$_DFFE_PP_/D
          8.1  u_ingress.g_entry[0].data_q[330]$_DFFE_PP_/QN -> u_ingress.rest_data[202]$_DFFE_PP_/D
          8.2  u_ingress.write_ptr[1]$_DFF_P_/QN -> u_store.g_bank[2].g_macro[0].u_sram.rdata[17]$_DFF_P_/SI
          8.3  u_ingress.g_entry[0].data_q[308]$_DFFE_PP_/QN -> u_ingress.rest_data[180]$_DFFE_PP_/D
          8.4  u_ingress.g_entry[0].data_q[316]$_DFFE_PP_/QN -> u_ingress.rest_data[188]$_DFFE_PP_/D
          8.4  u_ingress.g_entry[0].data_q[175]$_DFFE_PP_/QN -> u_ingress.rest_data[47]$_DFFE_PP_/D
          8.5  u_ingress.g_entry[0].data_q[348]$_DFFE_PP_/QN -> u_ingress.rest_data[220]$_DFFE_PP_/D
    rro_top ss setup into 1069 clock gate enables: the 1 worst endpoints (slack in ps, startpoint, endpoint)
        116.8  u_reset_core.stages[1]$_DFF_PN0_/QN -> u_egress.u_pack_gate.u_cell/ENA
    rro_top ff hold into 1069 clock gate enables: the 1 worst endpoints (slack in ps, startpoint, endpoint)
         67.9  u_lane_7/g_key[0].u_key.checks_open$_SDFF_PP1_/QN -> u_lane_7/g_key[0].u_key.u_gate_checks.u_cell/ENA
    rro_lane ss setup: the 10 worst endpoints (slack in ps, startpoint, endpoint)
         21.7  u_release.region_room$_SDFF_PP1_/QN -> region_open$_SDFF_PP1_/D
         22.1  rst_n -> u_counters.sample[29]$_SDFF_PP0_/D
         22.8  rst_n -> g_key[1].u_key.seen_open[28]$_SDFF_PP1_/D
         23.0  rst_n -> u_counters.g_count[3].value[29]$_SDFFE_PP0P_/D
         23.5  rst_n -> u_counters.g_count[3].value[7]$_SDFFE_PP0P_/D
         23.6  rst_n -> u_release.u_releases.g_group[2].group_entry[20]$_SDFFE_PP0P_/D
         23.6  rst_n -> g_key[0].u_key.g_word[18].u_gate.u_cell/ENA
         23.6  rst_n -> u_counters.g_count[3].value[4]$_SDFFE_PP0P_/D
         23.7  rst_n -> u_counters.g_count[3].value[5]$_SDFFE_PP0P_/D
         23.7  s3_sn[0]$_SDFFE_PP0P_/QN -> s3_jump_in[1]$_SDFFE_PP0P_/D
    rro_lane ff hold: the 10 worst endpoints (slack in ps, startpoint, endpoint)
         13.2  cfg_data[63] -> cfg_word[63]$_SDFFE_PP0P_/D
         13.2  chk_gen -> chk_gen_q$_SDFF_PP0_/D
         14.4  rec_pn[19] -> u_input.g_group[1].group_entry[20]$_SDFFE_PP0P_/D
         15.4  chk_replay -> u_counters.count_open[3]$_SDFF_PP1_/D
         15.6  cfg_data[50] -> cfg_word[50]$_SDFFE_PP0P_/D
         15.6  rel_ready -> u_release.rel_valid_q$_SDFF_PP0_/D
         15.7  scan_in[6] -> u_seqmap.g_word[13].word_bits[10]$_SDFF_PP0_/SI
         15.8  rel_done -> u_release.u_reads.valid[7]$_SDFF_PP0_/D
         15.9  s2_pn[8]$_SDFFE_PP0P_/QN -> s3_pn[1]$_SDFFE_PP0P_/SI
         15.9  rel_ready -> u_release.u_releases.valid[0]$_SDFF_PP0_/D
    rro_lane ss setup into 114 clock gate enables: the 1 worst endpoints (slack in ps, startpoint, endpoint)
         23.6  rst_n -> g_key[0].u_key.g_word[18].u_gate.u_cell/ENA
    rro_lane ff hold into 114 clock gate enables: the 1 worst endpoints (slack in ps, startpoint, endpoint)
         65.6  sts_clear -> u_counters.g_count[2].u_gate.u_cell/ENA

The top's worst setup paths outside the lanes are the read return, from a memory's read register across the band to the crossbar's output word, and the merger's rebuild select from the drop buffer's head. Inside the lanes the worst is the lane's SN jump compare at +23.8 ps, the same in all eight. The worst hold paths at the top move each ingress entry word into the rest register, a register data pin at the 5 ps margin. The lane's worst setup paths start at its synchronous reset port, after the port's input budget, and its worst hold paths start at its input ports. The gate enables keep 116.8 ps of setup and 67.9 ps of hold at the top, and 23.6 ps and 65.6 ps in the lane. The full lists are in build/targets/LEVEL_CORNER_worst.log of the build.

Not done or unmet
-----------------

- The lane's placed cells stay over its share of 30,000.
- The comparison of hold slack was made on the gated build's layout, before these fixes. Run again on the final top (``make hold-compare-rro_top``), it failed its own check and gave no table: its session reads the worst output hold at ``scan_out[5]`` as +49.26 ps, against +50.30 ps in the sign-off's report, 1.04 ps apart where it allows 1 ps. The cause of that difference was not found, and the margins were not checked on the final layouts except through the sign-off's hold.
- Each change was tried in one flow run. No change was judged over several placements.
