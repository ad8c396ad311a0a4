Top buffer recovery on release 1.0
==================================

Release 1.0's routed top holds 142,170 cells besides the taps, 52,205 of them buffers. The buffers were traced to the flow steps that inserted them on the release layout, and three of the causes were fixed in the flow. Each idea was judged after placement or after the clock tree, with the release placement or a new placement from the release floorplan, before any detailed routing. Cell counts below leave out the 15,658 tap cells. Setup is the worst slack at SS and hold the worst slack at FF, both after the clock tree's repair and the detailed placement that follows it, on placement estimates with propagated clocks. No run failed an endpoint at either corner after the tree.

Buffers by cause
----------------

The release's buffers, counted by the name that each repair gives its cells:

.. list-table::
   :header-rows: 1

   * - Name
     - Buffers in the routed release top
     - Inserted by
   * - ``rebuffer``
     - 32,556
     - timing-driven global placement (33,801), then setup repair after placement and after the tree
   * - ``hold``
     - 16,323
     - hold repair after placement (1,096), after the tree (9,950) and at global route (5,277)
   * - ``max_length``, ``load_slew``
     - 1,172
     - slew and wire length repair after placement
   * - ``input``, ``output``
     - 1,084
     - port buffering
   * - ``clkbuf``
     - 1,070
     - clock tree and the memory clock hook

Timing-driven placement runs two repair passes while the cells are still spreading (overflow 0.3 and 0.18) and keeps what they insert, because ``-keep_resize_below_overflow`` defaults to 1. At the top that was 21% of the cell area::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 3252.025 um^2 (+21.34%)

Of the buffers that stayed after placement, 25,200 sit on 4,866 nets whose loads spread over more than 60 um, 2,557 form the tree of ``scan_en``, 700 serve nets of more than 16 loads in a small area, and 6,100 are single timing buffers on short nets. The largest trees hang from the load enables of wide register groups: ``u_egress`` (``skid_valid`` and ``room`` into ``out_data``, 519 loads over 193 um), ``u_ingress`` (``write_ptr``, ``in_valid`` and ``in_ready`` into ``entry_data``, 515 to 621 loads over 232 um), ``u_merge`` (``drop_push_ptr`` into ``drop_entry``, 136 loads over 440 um) and ``u_xbar`` (``buffer_valid`` and ``read_pair_q`` into ``buffer_data``, 347 loads over 275 um), and from the reset synchronizers.

The worst path at placement, before setup repair, runs from a lane's ``rec_ready`` across the band to the ingress registers at the west edge, through eight slew buffers and a six-level tree of the record take::

    u_lane_3/rec_ready (rro_lane)             367.8   202.0 ^
    ... load_slew43519 to load_slew43526, BUFx2, 8 stages ...
    rebuffer32075 to rebuffer32070 (BUFx12f, fanout 14 to 18)
    u_ingress.spare[26]$_DFFE_PP_/D                   1684.0 ^   required 879.9

The ``scan_en`` tree holds one buffer for every ten scan flops, with leaf nets of 6 um. ``scan_en`` is held at 0 in the functional constraints and at 1 in shift, so the net has no timing of its own and needs only the slew limit.

In R2's placement (below), every bank's write buffers (``u_xbar.buffer_data``) stand at the die center, 50 to 150 um from the macros that they write:

.. list-table::
   :header-rows: 1

   * - Bank
     - Macros (um)
     - Write buffers (um)
   * - 0
     - 58, 125
     - 196, 179
   * - 1
     - 150, 125
     - 197, 180
   * - 4
     - 263, 125
     - 211, 183
   * - 5
     - 356, 125
     - 208, 182

The signal wire estimate of the platform is 32 ohm/um and 0.173 fF/um. On the routed release top, nets whose loads spread over more than 25 um run mostly on M4 to M7 and average 21.4 ohm/um and 0.175 fF/um, by routed length on each layer at the layer values of the estimate. Shorter nets average 31.1 ohm/um.

Fixes
-----

Scan chains are stitched again after the clock tree, ahead of hold repair. The hook keeps each chain's lane segments and register count, groups the top's registers by their leaf clock net, orders the leaves along the die as the first stitch did, and ends each chain on the register nearest its ``scan_out`` port. Leaf crossings along the chains fell from 12,781 to 889, and the chains stay balanced::

    pass  rro_top_chain_balance: chains of 3640 to 3641 flops, 58253 scan flops (24541 at the top, 8 lanes of 4214) make 3641 a chain, rounded up

Timing-driven placement keeps none of its repair passes (``GPL_KEEP_OVERFLOW = 0``). The repairs after placement then buffer the settled wires, and setup after the tree rose from +19.9 to +41.4 ps.

Hold is repaired by endpoint class, with the margins below.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed cells
     - Buffers placed
     - Cells after tree
     - Hold buffers after tree (SI, memory, D, mixed)
     - Setup
     - Hold
   * - R0
     - release 1.0
     - 126,550
     - 36,754
     - 136,893
     - 11,046 (4,344, 2,847, 2,177, 1,678)
     - +18.7 ps
     - +14.5 ps
   * - R1
     - chains stitched again after the tree
     - 126,550
     - 36,754
     - 131,495
     - 6,914 (288, 2,945, 2,121, 1,560)
     - +19.9 ps
     - +13.5 ps
   * - R2
     - R1 and no placer repair kept
     - 119,746
     - 29,842
     - 124,126
     - 5,760 (215, 1,556, 1,765, 2,224)
     - +41.4 ps
     - +13.0 ps
   * - R3
     - R2 and a signal estimate of 21.5 ohm/um
     - 118,242
     - 28,263
     - 123,853
     - 7,349
     - +10.5 ps
     - +14.6 ps
   * - R4
     - R2 and hold margins by class
     - 119,746
     - 29,842
     - 123,923
     - 5,557 (220, 1,454, 1,694, 2,189)
     - +41.4 ps
     - +9.6 ps
   * - R5
     - R4 with the margins checked against shift mode
     - 119,746
     - 29,842
     - 124,209
     - 5,843 (218, 1,385, 1,978, 2,262)
     - +41.7 ps
     - +12.9 ps

R3 was not kept. The lower estimate took 3,700 buffers out of the slew repair after placement, but the clock tree's repair then added them back as setup and hold buffers, and setup after the tree fell by 31 ps. Two more ideas were tried and left out of the flow:

- Each bank's write buffers held in the strip between its macros and the lane row beside them. The slew repair after placement then inserted 34,717 buffers on 8,520 nets, against 17,364 on 4,539, and setup repair started from -2,087 ps on 16,097 endpoints, because ``write_data_q`` and the read bypass still reach every bank. The run was stopped before the tree.
- A tree of its own for ``scan_en``, built after global placement with a leaf buffer for at most 24 pins in tiles of 12 um and held against repair. Its 1,405 buffers replaced 2,899, but after the tree the top held 125,707 cells (1,784 more than R4), 7,090 hold buffers, setup +15.4 ps and hold +5.2 ps. Left free, setup repair split the leaf nets back to one buffer for every eleven pins.

R4 and then R5 were built by the flow from the floorplan to the final database (``make final-rro_top``), which also rebuilt the lane from its netlist. The table compares them with the release at global route and after the routed ECO, which added no cell. Detailed routing left no marker in either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - R4
     - R5
   * - Cells
     - 142,170
     - 124,017
     - 124,622
   * - Buffers
     - 52,205
     - 32,037
     - 33,081
   * - Hold buffers (SI, memory, D, mixed)
     - 16,323 (6,961, 3,403, 3,971, 1,988)
     - 8,662 (341, 2,006, 4,098, 2,217)
     - 8,947 (360, 1,797, 4,517, 2,273)
   * - Setup at SS and hold at FF, global route estimates
     - not recorded
     - +19.7 ps and +4.6 ps
     - not recorded
   * - Setup at SS and hold at FF after the routed ECO
     - +55.1 ps and +11.1 ps
     - +37.0 ps and +12.9 ps
     - +28.3 ps and +13.9 ps
   * - Sign-off, setup at SS and hold, worst of both modes
     - +64.0 ps and +5.4 ps
     - +66.6 ps and +4.2 ps
     - +49.4 ps and +11.6 ps

The sign-off's timing group (``signoff run signoff/rro_top.toml --only timing``) passed on both layouts, with 48 of 48 slack items and every electrical item. R4's worst hold lay in shift mode at SS on ``u_clocks.align_q`` (+4.2 ps), a data pin behind the input port ``div_align``, and R5 lifted it to +27.9 ps. R5's worst hold is a memory input at FF (+11.6 ps in both modes).

Hold margins by endpoint class
------------------------------

The flow's hold slack at FF was compared endpoint by endpoint with the sign-off's on release 1.0's routed top, for every endpoint within 80 ps of a miss. The sign-off's slack comes from a session of its own on the sign-off's extracted FF parasitics with the functional constraints. Its worst endpoint (``u_xbar.buffer_data[1210]`` SI, +11.6 ps) matches the sign-off's own report. The flow's slack was read on the final netlist three ways, as each repair sees it: with placement estimates (the repair after the tree), with global-route estimates (the repair at global route) and on the routed wires with the flow's extraction (the routed ECO). The table gives the flow's slack less the sign-off's for endpoints whose flow slack lies between 0 and 30 ps, where a repair stops. A positive value is optimism in the flow.

.. list-table::
   :header-rows: 1

   * - Class
     - Placement, median
     - Placement, largest
     - Global route, median
     - Global route, largest
     - Routed, median
     - Routed, largest
   * - Register D
     - -19.0
     - +2.0
     - -19.5
     - +3.4
     - -15.8
     - +11.1
   * - Register SI
     - +0.1
     - +9.7
     - +0.5
     - +13.9
     - -2.1
     - +12.9
   * - Memory inputs
     - +0.1
     - +7.9
     - +1.9
     - +8.1
     - -8.8
     - +5.7
   * - Lane inputs
     - none near
     - +4.4 (all)
     - none near
     - +19.5 (all)
     - -35.0
     - -28.4
   * - Output ports
     - -37.9
     - -4.8 (all)
     - none near
     - -2.4 (all)
     - -39.6
     - -37.9

Values are in ps. The sign-off's shift mode was compared in the same way, in a session of its own on the same parasitics (its worst endpoint, ``u_ctrl.address[14]`` D, read +3.0 ps there against +5.4 ps in the sign-off's report). Scan inputs and memory inputs differ from it as from the functional mode, but data pins behind input ports do not. The shift constraints time every input from the mean arrival of ``scan_clk`` at all registers, where the functional ones take the port registers' own clock, so these 963 pins read better in the flow than in shift:

.. list-table::
   :header-rows: 1

   * - Data pins, against shift mode
     - Placement, median
     - Placement, largest
     - Global route, median
     - Global route, largest
   * - Behind input ports
     - +3.2
     - +15.9
     - +2.5
     - +11.9
   * - Others
     - -6.7
     - +16.5 (one pin)
     - -5.1
     - +6.7

The repairs after the tree and at global route now keep these margins:

.. list-table::
   :header-rows: 1

   * - Class
     - Margin
   * - Register data pins, output ports, memory inputs
     - 10 ps (``HOLD_SLACK_MARGIN``)
   * - Data pins behind input ports
     - 20 ps
   * - Scan inputs, lane inputs
     - 15 ps

The routed ECO keeps its 10 ps for every class. R4 ran with 5 ps on all data pins and 10 ps on memory inputs, before the shift mode was compared, and R5 with the margins above.

What stays open
---------------

The routed top holds 124,622 cells against the target of 110,000. The largest remaining classes are the slew and wire length repair after placement (13,100 buffers on long nets and wide load enables), setup repair (9,100) and hold repair (8,900). The ``scan_en`` tree takes 2,900 of the first two. The causes below need changes to the RTL.

.. list-table::
   :header-rows: 1

   * - Module and signal
     - Fan-out as placed
     - Change
   * - ``rro_xbar``, ``write_data_q`` (112 bits), ``write_addr_q``, ``write_pair_q``
     - each bit into the write buffers and bank word of all eight banks, 40 loads over 171 x 137 um
     - one copy for each bank, beside it, as ``read_pair_q`` and ``read_addr_q`` have
   * - ``rro_xbar``, ``bypass_data`` into ``bypass_word``
     - an OR of 112 bits across the eight banks
     - the bypass word registered at each bank with the read data
   * - ``rro_dispatch``, ``record_take`` from the lanes' ``rec_ready``
     - loads of ``record``, ``record_lane``, ``spare`` and ``spare_lane`` in ``rro_ingress``, a six-level tree at the west edge
     - one copy of the take for each quarter of the record
   * - ``rro_egress``, ``skid_valid`` and ``room``
     - 519 loads of ``out_data`` and ``skid_data`` over 193 um
     - one copy for each record of the beat
   * - ``rro_ingress``, ``write_ptr``, ``in_ready``
     - 515 to 621 loads of ``entry_data`` over 232 um
     - one copy of ``write_ptr[0]`` and ``in_ready`` for each record of the beat

The scan re-stitch, the hold classes and the memory clock hooks were written for release 1.0's tree. Once clock gates stand in the store, the memory clock hooks would take each memory off its pair's gate and hang it on its input registers' free-running leaf, which changes the function, so they must leave gated memory clock pins alone. The hold margins were measured on the release tree and are measured again on the gated one. The scan shift simulation still runs on the placed netlist, whose chains are those of the first stitch.
