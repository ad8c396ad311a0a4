Release 1.1
===========

Release 1.1 is the gated build of the power and area recovery (run record "Hold and buffer recovery on the gated build") with three changes: the lane's outline grows to hold the gated lane at 68% starting utilization, the timing repair after placement no longer uses the delay cells as buffers, and the testbench gains checks for the gated draws. The hold comparison's own sessions were also mended. Runs R1 to R5 below start from the netlists of commit 8c1af67 and run at six flow threads. R5, at commit 15ce115, adds a skew stage on the top's routed database, and is release 1.1.

Lane utilization
----------------

The gated lane synthesizes to 3,766 um2, which fills 69.8% of release 1.0's core of 73.44 um square. The specification allows two routes to 68%: gates whose enable logic costs more area than their saving is worth go back to their enable multiplexers, or the outline grows. The area route must remove 98.6 um2 (68% of the old core is 3,667.5 um2). ``make gate-area-rro_lane`` gives the area of each class of gate, with every cell whose outputs reach only gate enables (enable registers and their superset logic), on the lane's floorplan netlist, whose scan flip-flops are larger than the synthesized ones::

    class                   gates registers  logic  area um2
    PN window words            64        64    343      73.7
    counters                    8         8     24       7.3
    decision queue              4         1      6       1.9
    input queue                 1         0      1       0.3
    key slot registers          6         6     13       4.9
    read queue                  4         0      4       1.4
    received bitmap words      16        16     93      21.2
    region queue                8         1     16       4.0
    release queue               3         0      3       1.0
    shared by classes           0         0     35       4.5
    total: 120.2 um2 of 4121.1 um2 (2.9%), 114 gates

Every class except the PN window and received bitmap words adds up to 25.3 um2, a quarter of what the area route needs. The rest must come from the 80 word gates, which hold the 2,560 flip-flops of the two PN windows and the bitmap (59% of the lane's 4,312). Those registers hold for thousands of cycles and carry most of the saving from 7.95 mW to 2.25 mW. In release 1.0 the lane's flip-flops drew 5.3 mW and its clock tree 2.2 mW, so ungating 59% of them returns about 4.4 mW and brings the lane to about 6.7 mW, over its 6.0 mW budget. That figure is a share by register count and was not simulated. The outline grows instead.

The core grows to 74.52 um square, the next step of 1.08 um, and the lane to 76.68 um square at 67.8% starting utilization. The top's floorplan, grid and pins follow from the lane's size, and the die grows from 413.424 um by 293.76 um to 413.424 um by 295.92 um (122,340 um2, against the goal of 124,071.1 um2). The channels between lanes stay at 10.8 um and the bump plan is unchanged. ``make check-floorplan`` passes with the lane's utilization row (67.8%) and without its pending entry.

Placement of the top
--------------------

On the candidate the top's placement ended 174.0 ps short of setup on ``clk_core`` with ideal clocks. The four worst paths carried two release bits of lane 4 (``rel_sn[1]`` and ``rel_sn[10]``) up 101 um over banks 0 and 2 and then 175 um east to the merger's ``hold_sn`` and ``spare_sn`` registers, through chains of ``HB1xp67`` delay cells of about 120 ps each::

     394.1  186.0 ^ u_lane_4/rel_sn[1] (rro_lane)
      99.2  446.0 ^ load_slew201223/Y (HB1xp67_ASAP7_75t_R)
     121.6  567.6 ^ load_slew201224/Y (HB1xp67_ASAP7_75t_R)
     123.7  691.2 ^ load_slew201225/Y (HB1xp67_ASAP7_75t_R)
     121.8  813.0 ^ load_slew201226/Y (HB1xp67_ASAP7_75t_R)
     122.1  935.1 ^ load_slew201227/Y (HB1xp67_ASAP7_75t_R)
    -174.0         slack (VIOLATED)

The platform bars the delay cells, and the stages before it (global placement and the slew repair) set its list. The timing repair after placement loads the database in a new session and sets no list, so the delay cells were free to it. On the candidate it sized 668 buffers down to ``HB1xp67`` and inserted 600 more, 1,268 in all, while the stages before it had used none. The chain on the worst path was added in the repair's last pass, after the row before it had met timing. The repair's hook now bars the delay cells before it runs. The other cells on the platform's list stay free to it, as they were in every run so far: barring the whole list (R2) also took away the weak cells that both levels' repairs use, and cost the lane 395 cells and the top 3,900.

After the change the top places with +35.6 ps on ``clk_core`` (R3) and no clock has negative slack, so the pending row for the top's placed slack is removed. The ten worst placed paths of R3 are the crossbar's read return from its read address register to its return word (+35.6 ps, five of the ten), whose two registers stand on either side of the bank rows, the dispatcher's head pointer into lane 7 (+42.7 ps) and the merger's gather select into its rebuild and check registers (+51.9 ps), which fans out between the two bands. All of them meet with more than the 10 ps setup margin, so no floorplan or repair-order change was made for them.

Skew within ``clk_core``
------------------------

The top's skew within ``clk_core`` at SS was 116.9 ps on the candidate, against 120 ps and 95.2 ps before the hold and buffer recovery. Its earliest sinks are the clock pins of the memories of bank 0 pair 1 and bank 1 pair 0, at 459 to 462 ps, behind their pair macro gates, and its latest are the registers of the merger's drop buffer behind their own gates, at 576.0 ps. The tree builder put the clock pins of both kinds of gate at about the same arrival (358 and 354 ps), yet 79 ps lie behind a macro gate (two buffers for two memory pins) and 168 ps behind a drop-buffer gate (three levels across 125 um). Without the 32 memory pins the skew is 88.1 ps. The spread is the tree's own: 107.9 ps on placement estimates just after the tree was built, 109.8 ps after the chain re-stitch, the setup sizing and the hold repairs, which resized no tree buffer, and routing added 7.1 ps, mostly by clocking the memories earlier. Against the gated build the latest sink moved by 3.3 ps and the earliest by 18.3 ps.

Two fixes were tried on the tree stage of the candidate alone. A skew bound of 80 ps for the tree builder gave 85.9 ps, but the stage then took 5,085 hold buffers against 3,490, mostly on memory data inputs, and 4,230 more setup buffers. A buffer ahead of each pair's macro gate gave 81.9 ps with a similar hold cost, since 1,574 of the 2,368 memory inputs hold less than 27 ps at FF. Neither was carried to a routed layout. On the layouts of R3 with the lane's ECO the skew is 133.7 ps (see Skew stage below).

Skew stage (R5)
~~~~~~~~~~~~~~~

On R3 with the lane's ECO, ``make targets`` measured 133.7 ps, from the clock pin of a memory of bank 3 at 474.0 ps (early arrival) to the read registers of bank 5's second pair at 607.7 ps (late arrival). A walk up the tree from both sinks, in a timing session on the final DEF and SPEF at SS with the derates off, shows every stage's early delay shorter than its late one: the router's reading of the extracted wires gives each net a smaller load on the early side (the buffer behind bank 3's first macro gate drives a pi model of 3.29 fF early against 4.39 fF late), so the two arrivals of one pin part by about 6% of its insertion, 473.8 and 507.2 ps at that memory. The 32 memories are the earliest sinks (474 to 508 ps early), 14 ps or more before the first register (522.2 ps). On the late side 1,046 registers arrive after 590 ps, 224 after 595 ps and 16 after 600 ps, the last behind the read gates. The memories' inputs hold 8.5 to 31.6 ps at FF in the sign-off's constraints, so moving the memories later would cost hold buffers again, as both tree-stage trials above did; the late sinks are made earlier instead.

A stage between routing and the ECO (``flow/rro_top/clock_skew.tcl``) opens the routed database in a session with the slow corner alone, reads its own extraction back, and takes the derates off, as the clock-target script does. With a cap at the earliest sink's arrival plus 108 ps, each sink over the cap takes the highest buffer or clock gate above it whose whole fanout arrives no more than 6 ps under the cap, in the fastest flavor. The flavors share one footprint, so no cell moves and no wire changes, and no early sink moves. On R3 three rounds swapped 123 cells, 115 tree buffers and 8 clock gates (the read gates of four pairs, two tag gates of the dispatcher, one buffer gate of the crossbar and one output gate of the merger), and the stage's own measure fell from 133.7 ps to 107.8 ps. The ECO after it inserted 5 hold buffers against 6 before, and ended at +30.7 ps setup at SS and +6.8 ps hold at FF in the flow's timing (+35.4 ps and +8.4 ps before). The stage fails if a clock keeps over 120 ps; ``make skew-bad-rro_top`` runs it with a limit of 60 ps, which the swaps can't reach, and requires the failure.

``make targets`` on R5 passes every target, the top's skew within ``clk_core`` at SS at 107.8 ps (474.1 ps at the same memory, 581.9 ps at a register of the merger's last-lane rows), 81.7 ps at TT and 66.2 ps at FF. The skew at the crossing with ``clk_half`` grew from 95.9 ps to 109.3 ps: the trees above lanes 0, 3, 4, 5 and 7, whose late sides with their own trees were over the cap, were swapped, which moved each lane's early side about 20 ps earlier, and lane 7 now arrives at 483.3 ps against a ``clk_half`` register at 592.6 ps. The lanes stay later than the earliest memory.

Hold comparison
---------------

``make hold-compare-rro_top`` failed its own consistency check on the candidate: its session read the hold of ``scan_out[5]`` as +49.26 ps against the sign-off's +50.30 ps. The launch side of the two paths is identical. The scan ports' delays refer to the register nearest each clock's mean arrival, and the constraints' helper leaves hardened blocks out of that mean by the masters of a layout database. The comparison's sign-off session reads a netlist without one, so it counted the 8 lane and 32 memory clock pins in: 295.865 ps over 21,241 sinks, against 295.937 ps over 21,201 in the sign-off. The nearest register changed from ``u_merge.near_pn[162]`` to a memory read register whose clock arrives 1.05 ps later at FF, and all 16 scan outputs read 1.04 to 1.05 ps less hold. The session now names the top's blocks to the helper. A second fault lay behind the first. The class of register data pins holds the reset synchronizers' ``RESETN`` pins, whose removal slack the flow's session wrote with no sign-off pair, so the flow's session now keeps hold and output hold checks alone, as the sign-off's does. With both changes every endpoint of the candidate equals the sign-off's within 0.01 ps.

Runs
----

Cells are the flow's count of the routed layouts. Slack is the flow's own at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Lane cells
     - Top placed, ``clk_core``
     - Top cells
     - Top setup, hold
     - Kept
   * - candidate
     - 8c1af67
     - 31,492
     - -174.0 ps
     - 109,534
     - +28.1 ps, +7.0 ps
     -
   * - R1
     - lane core 74.52 um
     - 31,522
     - -110.2 ps
     - 111,629
     - +12.3 ps, +6.5 ps
     - yes
   * - R2
     - R1, the platform's whole list set before the repair after placement
     - 31,917
     - -7.7 ps
     - 113,530
     - +9.0 ps, +6.3 ps
     - no
   * - R3
     - R1, the delay cells barred before the repair after placement
     - 31,558
     - +35.6 ps
     - 109,286
     - +35.4 ps, +8.4 ps
     - yes
   * - R4
     - R3, the lane's slew repaired with a tenth in hand at global route
     - 31,554
     - +41.1 ps
     - 112,965
     - +46.7 ps, +6.3 ps
     - no
   * - R3 with ECO
     - R3, the lane's slew ECO on its routed database
     - 31,558
     - +35.6 ps
     - 109,286
     - +35.4 ps, +8.4 ps
     - yes, the candidate 49600f4
   * - R5
     - R3 with the lane's ECO, the top's skew stage
     - 31,558
     - +35.6 ps
     - 109,285
     - +30.7 ps, +6.8 ps
     - yes, release 1.1

In R2 the lane's ``rec_ready`` left the lane 30 ps later in its slow view (346 ps against 316 ps on the candidate), and the top's repair after the tree spent 3,005 buffers on the ingress's record enable behind it, with 1,133 setup buffers in the ``scan_en`` tree besides. The top's count moves by about 2,000 cells between runs that differ only in the lane's views (R1 against the candidate), so R3's margin of 714 cells under the goal rests on one run.

R3 was then completed by a slew ECO in the lane. A sign-off run of the lane's layout checks on R3, outside the release (``--only logic,layout,decks,timing,goals``), failed ``electrical`` on ten clock gate test enables of the ``scan_en`` tree::

    FAIL  electrical   11 of 13 items passed, 422 s
            fail slew/func/SS: 10 pins over; worst g_key[0].u_key.g_word[26].u_gate.u_cell/SE 0.334 ns (at most 0.32)

``scan_en`` is held at 0 in both modes, and the router's timing then gives its tree no slew, so no repair saw these pins (158 ps in the flow's session against 350 ps on the same extraction with the case analysis lifted). The top lifts the case analysis for one slew repair in its global route hook. In the lane, a slew margin at global route (R4: the lane's routes changed, its ``rec_ready`` view with them, and the top then routed at 112,965 cells) was dropped for an ECO on the routed database: with the case analysis lifted, each net with a pin over nine tenths of its slew limit gets its driver in the fastest flavor of the same footprint. Two buffers of the tree were swapped. No cell moved and no wire changed, and the lane's abstract and timing views stayed byte for byte those of R3, so the top's layout is R3's. The lane's electrical check then passed (``--only electrical,slack``, setup +17.5 ps and hold +14.8 ps).

Testbench
---------

``tb/rro_tb.sv`` gained three phases, each after the existing ones of its run, and the reference model is unchanged. ``test=workload`` is as released, and its figures are unchanged (1.000 records a cycle, latency 24 cycles).

- ``test=pn``: a key write sets ``last_pn`` of every lane, key slot and generation, checked with the starting PN, which must fail the check at release, and the next one, which must pass. Every PN-window bit of every lane and key slot is then set and replayed into the hole at ``win_start``, where it must be dropped as ``REPLAY``. This catches top mutants 3, 31 and 9.
- ``test=rules``: every slot of the held range is made the only held record of every lane, one slot above a hole at ``win_start``, and the hole's own SN, sent after the timeout, must be dropped as ``OLD``. This catches top mutant 24.
- ``test=stage3``: the queued window moves are repeated behind a timeout skip, so that the second region of one cycle reaches the even places of the region queue. This catches lane mutant 17.

``make bench-bad`` applies four planted faults from tests/cases to a copy of the RTL and requires the named run to fail; each was caught by its new phase. The twelve runs grew from 356,389 to 423,753 root cycles. The sign-off's bench check timed them at 39.8 s and 34.9 s together in the lane's record and release runs and at 38.5 s and 31.4 s in the top's, each beside the other checks of its run, against the specification's 40 s.

Survivors and their causes are in the specification (Verification, Known weaknesses of the testbench). Mutant 13 (a PN word's gate on the falling edge), 20 (the root reset synchronizer's bypass), 21 (the idle flag) and 27 of the top's draw survive, and 4 and 20 of the lane's. The weaknesses that release 1.0 listed for its own draw (a BAR in place of the new agreement, held records in place of in-order ones) belong to mutants that the gated draws no longer hold, and were not run.

Checks on the release layouts
-----------------------------

The layouts of the release clone equal those of the working build byte for byte (DEF, netlist and SPEF of both levels, and the lane's LEF and Liberty views), so the reports below, made in the working build on R5, hold for the release.

- ``make equiv-rro_top`` on the routed top, ``make reset-x-netlist``, the scan-shift run of the top through every chain with its bad-input run, and ``make skew-bad-rro_top`` passed on R5. The lane's layout is the candidate's, whose gate comparison, equivalence, four-state reset and scan-shift runs and floorplan check passed in the working build and in a cold run of ``.ci/run`` on a clean clone; the cold CI run at release 1.1 is listed under Not done.
- ``make hold-compare-rro_top`` passed its own check on R5. The flow's hold slack at FF on the routed view, less the sign-off's, has a median of -0.3 ps and a largest value of +10.6 ps on register data pins, +7.6 ps on scan inputs and +8.5 ps on memory inputs. The sign-off's worst hold is +4.96 ps at a register of the merger's output buffer (``u_merge.g_out[7].entry_q[2]``), the same endpoint and slack in both sessions; on the candidate it was +7.39 ps at a memory data input. The skew stage made the merger's drop-buffer and output registers launch earlier. The optimism on register data pins exceeds the 5 ps margin of the top's repairs and the 6 ps of its ECO, so those margins rest on the sign-off's positive hold and not on the comparison.
- ``make buffer-report-rro_top``: 28,416 buffer-type cells (hold 4,506, setup 6,384, slew 12,533, length 1,937, ports 1,116, clock 1,940), against 28,417 on the candidate's layouts. The lane holds 2,989 (hold 400, setup 1,519, slew 552, ports 232, clock 286).

Worst paths
-----------

``make worst-paths`` on the layouts of R5, in the flow's extraction with the lanes flat, at SS for setup and FF for hold (the lane's lists are those of the candidate's layouts, which R5 leaves unchanged)::

    rro_top ss setup, not inside one lane: the 10 worst endpoints (slack in ps, startpoint, endpoint)
         30.7  u_xbar.out_select_q[1]$_DFF_P_/QN -> u_xbar.rd_data[111]$_DFF_P_/D
         35.7  u_xbar.write_data_q[9]$_DFF_P_/QN -> u_store.g_bank[2].g_macro[0].u_sram.wdata_q[9]$_DFFE_PP_/D
         38.1  u_dispatch.head_ptr[3]$_SDFF_PP0_/QN -> u_dispatch.drop_tid[3]$_DFF_P_/D
         44.2  u_xbar.read_addr_q[42]$_DFFE_PP_/QN -> u_xbar.return_data_q[61]$_DFFE_PP_/D
         44.8  u_xbar.read_addr_q[57]$_DFFE_PP_/QN -> u_xbar.return_data_q[14]$_DFFE_PP_/D
         45.7  u_store.g_bank[0].g_macro[0].u_sram.rdata[13]$_DFF_P_/QN -> u_xbar.rd_data[13]$_DFF_P_/D
         49.5  u_xbar.read_addr_q[57]$_DFFE_PP_/QN -> u_xbar.return_data_q[12]$_DFFE_PP_/D
         50.8  u_xbar.read_addr_q[57]$_DFFE_PP_/QN -> u_xbar.return_data_q[19]$_DFFE_PP_/D
         53.3  u_xbar.read_addr_q[57]$_DFFE_PP_/QN -> u_xbar.return_data_q[66]$_DFFE_PP_/D
         53.5  u_xbar.read_addr_q[42]$_DFFE_PP_/QN -> u_xbar.return_data_q[85]$_DFFE_PP_/D
    rro_top ff hold: the 10 worst endpoints (slack in ps, startpoint, endpoint)
          6.8  u_merge.drop_head[103]$_DFF_P_/QN -> u_merge.rebuilt[52]$_DFF_P_/D
          7.5  u_merge.g_drop[3].entry_q[74]$_DFF_P_/QN -> u_merge.g_drop[12].entry_q[86]$_DFF_P_/SI
          8.1  u_merge.drop_head[121]$_DFF_P_/QN -> u_merge.rebuilt[70]$_DFF_P_/D
          8.4  u_merge.gather_q[7]$_SDFF_PP0_/QN -> u_merge.rebuilt[71]$_DFF_P_/D
          8.5  u_store.g_bank[7].g_macro[1].u_sram.wdata_q[46]$_DFFE_PP_/QN -> u_store.g_bank[7].g_macro[1].u_sram.u_macro/wd_in[46]
          8.7  u_merge.g_drop[4].entry_q[64]$_DFF_P_/QN -> u_merge.drop_head[64]$_DFF_P_/D
          8.8  u_merge.g_drop[13].entry_q[26]$_DFF_P_/QN -> u_xbar.out_data_q[66]$_DFF_P_/SI
          9.1  u_store.g_bank[7].g_macro[3].u_sram.wdata_q[38]$_DFFE_PP_/QN -> u_store.g_bank[7].g_macro[3].u_sram.u_macro/wd_in[38]
          9.3  u_store.g_bank[7].g_macro[3].u_sram.wdata_q[60]$_DFFE_PP_/QN -> u_store.g_bank[7].g_macro[3].u_sram.u_macro/wd_in[60]
          9.4  u_store.g_bank[2].g_macro[3].u_sram.wdata_q[32]$_DFFE_PP_/QN -> u_store.g_bank[2].g_macro[3].u_sram.u_macro/wd_in[32]
    rro_top ss setup into 1069 clock gate enables: the 1 worst endpoints (slack in ps, startpoint, endpoint)
         93.4  u_reset_core.stages[1]$_DFF_PN0_/QN -> u_lane_5/g_key[0].u_key.g_word[31].u_gate.u_cell/ENA
    rro_top ff hold into 1069 clock gate enables: the 1 worst endpoints (slack in ps, startpoint, endpoint)
         69.4  u_lane_4/u_release.u_releases.valid[5]$_SDFF_PP0_/QN -> u_lane_4/u_release.u_releases.g_group[3].g_next.u_gate.u_cell/ENA
    rro_lane ss setup: the 10 worst endpoints (slack in ps, startpoint, endpoint)
         14.2  rel_ready -> u_release.u_releases.g_group[1].group_entry[1]$_SDFFE_PP0P_/D
         14.8  sts_sel[3] -> u_counters.sample[31]$_SDFF_PP0_/D
         16.9  sts_sel[3] -> u_counters.sample[28]$_SDFF_PP0_/D
         17.3  rst_n -> g_key[0].u_key.g_word[31].u_gate.u_cell/ENA
         18.7  rst_n -> u_counters.sample[17]$_SDFF_PP0_/D
         18.8  sts_sel[3] -> u_counters.g_count[5].value[27]$_SDFFE_PP0P_/D
         19.2  sts_clear -> u_counters.g_count[5].value[25]$_SDFFE_PP0P_/D
         19.2  rst_n -> u_input.g_group[0].group_entry[37]$_SDFFE_PP0P_/D
         19.3  sts_sel[3] -> u_counters.sample[29]$_SDFF_PP0_/D
         19.4  rel_ready -> u_release.u_releases.valid[2]$_SDFF_PP0_/D
    rro_lane ff hold: the 10 worst endpoints (slack in ps, startpoint, endpoint)
         14.9  g_key[0].u_key.pn_top[9]$_SDFFE_PP0P_/QN -> g_key[0].u_key.pn_top[0]$_SDFFE_PP0P_/SI
         15.3  s2_sn[1]$_SDFFE_PP0P_/QN -> u_input.g_group[0].group_entry[49]$_SDFFE_PP0P_/SI
         16.2  rec_ready_q$_SDFF_PP0_/QN -> u_counters.g_count[2].value[30]$_SDFFE_PP0P_/SI
         16.3  scan_in[7] -> u_release.u_releases.g_group[0].group_entry[10]$_SDFFE_PP0P_/SI
         16.6  s2_key[1]$_SDFFE_PP0P_/QN -> s3_key[0]$_SDFFE_PP0P_/SI
         16.9  s3_sn[2]$_SDFFE_PP0P_/QN -> s3_zero[2]$_SDFFE_PP0P_/SI
         17.0  u_release.u_regions.g_group[5].group_entry[3]$_SDFFE_PP0P_/QN -> u_release.u_regions.g_group[5].group_entry[9]$_SDFFE_PP0P_/SI
         17.1  cfg_data[58] -> cfg_word[58]$_SDFFE_PP0P_/D
         17.4  cfg_word[2]$_SDFFE_PP0P_/QN -> s2_sn[8]$_SDFFE_PP0P_/SI
         17.5  rec_pn[45] -> u_input.g_group[0].group_entry[46]$_SDFFE_PP0P_/D
    rro_lane ss setup into 114 clock gate enables: the 1 worst endpoints
         17.3  rst_n -> g_key[0].u_key.g_word[31].u_gate.u_cell/ENA
    rro_lane ff hold into 114 clock gate enables: the 1 worst endpoints
         69.4  u_release.u_releases.valid[5]$_SDFF_PP0_/QN -> u_release.u_releases.g_group[3].g_next.u_gate.u_cell/ENA

At the top the worst setup paths outside the lanes are the crossbar's output select into its read data (+30.7 ps), whose capture registers the skew stage clocked earlier, the crossbar's write word into a bank's write register, the dispatcher's head pointer into its drop registers, which fans out across the tag buffer, and the crossbar's read return, whose address and return registers stand on either side of the bank rows. Inside the lanes the worst is stage 3's SN jump compare from the window size (+20.8 ps, the same in all eight). The worst hold paths at the top now start at the merger's drop buffer and gather registers, whose clocks the skew stage made earlier (+6.8 ps in this extraction), and then run from the write registers into the memories, mostly of bank 7, which stand beside their macros' pins (+8.5 ps). In the sign-off's extraction the worst hold is +4.96 ps at a register of the merger's output buffer (``make hold-compare-rro_top``). The lane's worst setup paths start at its input ports (``rel_ready``, ``sts_sel``, the synchronous reset), after the ports' input budget, and its worst hold paths are scan neighbours and input ports. The gate enables keep 93.4 ps of setup and 69.4 ps of hold at the top and 17.3 ps of setup in the lane, where the enables OR in the synchronous reset from the port. The full lists are in build/targets/LEVEL_CORNER_worst.log of the build.

Sign-off
--------

Commit 49600f4 was cloned into a checkout whose build folder started empty, and ``make handoff`` built both levels from synthesis to GDS and the hand-off views; the layouts equalled those of the working build byte for byte. Each level was then run whole through the sign-off command, first with ``--record`` and then with ``--release``, on the same layouts: runs rro_lane_release_1_1 and rro_top_release_1_1, all four SIGNOFF PASS. A run cannot record and apply the release bars at once (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so ``make signoff`` with both flags stopped at the lane, and the runs were started by hand. ``make targets`` then failed on the top's skew, and the candidate was not released.

For release 1.1 the same clone was moved to commit 15ce115 and ``make handoff`` ran again. The flow's make include had changed, so every flow stage of both levels ran again; the lane's layout and views came out as the candidate's and the top's as R5's in the working build. The runs were then repeated on these layouts: rro_lane_release_1_1b and rro_top_release_1_1b. Three attempts went wrong on the way and were run again:

- The top's record run was started while the lane's record run was still going. Its ``levels`` check failed (``fail rro_lane: no run of its own has judged this GDS``), since the lane's run had emptied its report folder when it started; the top's run was stopped and started again once the lane's run had passed.
- The lane's release run was first given the folder of the candidate's release runs and stopped at once (``holds files that signoff did not write; give another --out``); that folder was moved aside.
- The top's release run was stopped by the kernel for memory (exit 137) twice, each time beside a record run of the top and marked to go first. It ran a third time alone, after the top's record run had ended.

The last lines of the release runs::

    SIGNOFF PASS rro_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rro_top: 31 passed; not applicable: frozen, antenna, rebuilt

and of the record runs ``SIGNOFF PASS rro_lane: 27 passed`` and ``SIGNOFF PASS rro_top: 30 passed``. The lane's record run wrote the figures that the candidate had recorded, unchanged. The top's release run compared its figures with the record just written and passed (17 items), and the lane's passed its 16. The top's DRC ran on 252 of the die's 1,260 windows, as the sign-off draws them, with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, 8c1af67
     - Lane, 49600f4 and release 1.1
     - Top, 8c1af67
     - Top, 49600f4
     - Top, release 1.1
   * - Placed cells
     - 31,494
     - 31,560
     - 109,543
     - 109,296
     - 109,295
   * - Workload power
     - 2.25 mW
     - 2.31 mW
     - 146.26 mW
     - 146.63 mW
     - 146.68 mW
   * - Setup at SS
     - +26.1 ps
     - +17.5 ps
     - +54.8 ps
     - +51.7 ps
     - +51.5 ps
   * - Hold at FF
     - +12.2 ps
     - +14.8 ps
     - +4.3 ps
     - +5.9 ps
     - +5.0 ps at FF (+3.5 ps, the least of all hold-type checks, on a reset removal in shift at SS)
   * - Static IR drop
     - 0.15%
     - 0.12%
     - 1.08%
     - 1.22%
     - 1.22%
   * - Clock slew at TT
     - 40.4 ps
     - 36.0 ps
     - 32.2 ps
     - 52.5 ps
     - 52.3 ps
   * - Mutants by the bench alone, all and control logic
     - 27 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 22 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Bench runs together (sign-off's timing)
     - 38.4 s
     - 39.8 s and 34.9 s; 42 s and 41 s at release 1.1
     - 38.4 s
     - 38.5 s and 31.4 s
     - 47 s and 50 s

The block places 8 x 31,560 + 109,295 = 361,775 cells against the plan's 366,000.

From ``make targets`` on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - 8c1af67
     - 49600f4
     - Release 1.1
   * - Skew within ``clk_core`` at SS, top and lane
     - 116.9 ps, 54.9 ps
     - 133.7 ps (over 120 ps), 65.6 ps
     - 107.8 ps, 65.6 ps
   * - Insertion at SS, core, half, quarter
     - 576.0, 551.5, 542.3 ps
     - 607.7, 592.6, 570.1 ps
     - 581.9, 592.6, 570.1 ps
   * - Skew at crossings at SS, half and quarter
     - 64.2, 78.3 ps
     - 95.9, 75.2 ps
     - 109.3, 66.6 ps
   * - Flat setup at SS, hold at FF
     - +23.8 ps, +7.0 ps
     - +20.8 ps, +8.4 ps
     - +20.8 ps, +6.8 ps
   * - SLVT share, lane and top
     - 8.2%, 5.6%
     - 7.7%, 7.6%
     - 7.7%, 7.7%
   * - Idle standard-cell power, share of full load
     - 3.7% (1.5% vectorless)
     - 3.8% (1.5% vectorless)
     - 3.8% (1.5% vectorless)

On 49600f4 ``make targets`` failed on one target, the top's skew within ``clk_core`` at SS::

    FAIL  rro_top_ss_func_skew_clk_core: 133.7 ps skew within clk_core over 21241 registers
          (u_store.g_bank[3].g_macro[1].u_sram.u_macro 474.0, u_store.g_bank[5].g_macro[2].u_sram.rdata[54]$_DFF_P_ 607.7), limit 120 ps

It was first run after the release runs had started, so the miss was found too late for that session's layouts. On release 1.1 every target passes::

    pass  rro_top_ss_func_skew_clk_core: 107.8 ps skew within clk_core over 21241 registers
          (u_store.g_bank[3].g_macro[1].u_sram.u_macro 474.1, u_merge.g_last_lane[1].g_slot[1].g_gen[0].row_q[19]$_SDFFE_PP0P_ 581.9), limit 120 ps

Not done or unmet
-----------------

- The top's placed-cell goal is met by 705 cells in one run. Runs that differed only in the lane's views moved the top by about 2,000 cells (R1 against the candidate, R4 against R3), so a later change to either level may take it over 110,000. No change was judged over several placements.
- The twelve bench runs take over the specification's 40 s beside other runs: 38.5 s in a bench-only run on a lightly loaded machine, 31.4 s to 39.8 s in the four sign-off runs of the candidate, lane 42 s and 41 s, top 47 s and 50 s in the four runs of release 1.1, each beside another whole sign-off run, where the sign-off notes that over 40 s slows gatesim and mutants, and 41 s in a cold CI run beside two sign-off runs. The PN window sweep of ``test=pn`` is most of the added time.
- The routed optimism of the flow's hold on register data pins (+10.6 ps at most) exceeds the top's 5 ps repair margin and the ECO's 6 ps; the release's hold rests on the sign-off's own positive slack: +5.0 ps at FF, and +3.5 ps on a reset removal in shift at SS, the least of all hold-type checks.
- The skew stage moved the clock pins of five lanes about 20 ps earlier, and the skew at the crossing with ``clk_half`` rose from 95.9 ps to 109.3 ps against 120 ps. The stage does not look at crossings; the clock targets do.
- The skew stage counts each lane with its own insertion from the lane's slow view, as the clock targets do; it was not compared with a flat tree of the lanes.
- A whole cold run of ``.ci/run`` on release 1.1 was not made before the release runs; CI runs it on ``main``.
