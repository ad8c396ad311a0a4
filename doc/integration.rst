Integration
===========

``rro_top`` is a hard block that is placed once on the chip, with the decryption engine on its west side and the host DMA on its east side. It is a rectangle that uses every metal layer up to M9 (signals on M1 to M7, its power grid on M8 and M9), so no chip wiring crosses it. Its function, ports, registers and resets are defined in the Interface document and its design in the Specification. This document lists what chip integration must provide and what the block delivers.

Ports and budgets
-----------------

Port delays count from the mean arrival of the block's clock at its port registers.

.. list-table::
   :header-rows: 1
   :widths: 12 8 38 12 30

   * - Interface
     - Edge
     - Ports
     - Clock
     - Budget outside the block
   * - Ingress
     - west
     - ``in_valid``, ``in_keep[3:0]``, ``in_data[511:0]``
     - ``clk_qtr``
     - input delay 1.71 ns
   * - Ingress
     - west
     - ``in_ready``
     - ``clk_qtr``
     - output delay 1.90 ns
   * - Egress
     - east
     - ``out_valid``, ``out_keep[3:0]``, ``out_data[511:0]``
     - ``clk_qtr``
     - output delay 1.90 ns
   * - Egress
     - east
     - ``out_ready``
     - ``clk_qtr``
     - input delay 1.71 ns
   * - AXI4-Lite
     - south
     - ``axi_*`` inputs and outputs
     - ``clk_half``
     - input and output delay 1.05 ns
   * - Clocks
     - south
     - ``clk_root``, ``scan_clk``
     -
     -
   * - Alignment
     - south
     - ``div_align``
     - ``clk_root``
     - input delay 0.381 ns
   * - Resets
     - south
     - ``core_rst_n``, ``axi_rst_n``, ``io_rst_n``
     - asynchronous
     - none
   * - Test
     - south
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``scan_clk``
     - input and output delay 2.0 ns (``test_mode`` is static)

The budgets of ``div_align`` (40% of the root period) and of the test ports are the block's own choice, because the block implementation specification sets none. They are still to be agreed with chip integration. In ``shift`` mode the functional pins are timed on ``scan_clk`` with the same 2.0 ns as the test ports.

Clocks and the alignment pulse
------------------------------

``clk_root`` comes from the chip PLL at 1.05 GHz and ``scan_clk`` from a pin at 200 MHz. The block makes ``clk_core``, ``clk_half`` and ``clk_qtr`` inside. No divided clock leaves the block. A neighbour on the ingress, egress or AXI4-Lite interface runs its own divider from the same PLL, and its phase is matched to the block's by ``div_align``.

The chip must send the same ``div_align`` pulse to the block and to those neighbours' dividers. The pulse is sampled on ``clk_root``, and the edges at which the block's divided clocks rise after it are given under Clocks in the Interface document. Until the first pulse after power-up the phase of the block's dividers against those of its neighbours is unknown, so the pulse must come before the first transfer on a divided interface. The pulse may be repeated at any time.

The block's insertion delay targets are 650 ps to the core registers and 760 ps to the divided-clock registers, with the divided clocks within 120 ps of ``clk_core`` at the crossing registers. On the routed depth-512 top (run rro_top_depth512_route, ``make targets``) the insertion delay at SS is 520.6 ps on ``clk_core`` (its latest sink is an SRAM clock pin), 510.6 ps on ``clk_half`` and 492.4 ps on ``clk_qtr``; the skew within ``clk_core`` is 71.8 ps, and the divided clocks lie within 51.6 ps (``clk_half``) and 44.4 ps (``clk_qtr``) of ``clk_core`` at the crossing registers. On the routed top of release 1.1 (run rro_top_release_1_1b, ``make targets``) they are 581.9 ps, 592.6 ps and 570.1 ps at SS; the skew within ``clk_core`` is 107.8 ps after the skew stage (its earliest sinks are SRAM clock pins), and the divided clocks lie within 109.3 ps and 66.6 ps of ``clk_core`` at the crossing registers. On the top of run rro_top_mends (``make targets``) they are 561.2 ps, 566.7 ps and 544.6 ps at SS, the skew within ``clk_core`` is 107.6 ps after the skew stage, and the divided clocks lie within 90.0 ps and 69.2 ps of ``clk_core`` at the crossing registers. The block stops its core clock when idle, and ``clk_root`` must keep running for the dividers and the idle control.

Resets
------

The three resets are active low and asynchronous. Each reset pin enters only its synchronizers, which release it on the clock of their domain. The resets may be asserted in any order, alone or together, and the effect of each reset alone is defined under Resets in the Interface document, together with each reset's minimum length. ``clk_root`` must run while a reset is asserted, because the block's registers reset synchronously. ``STATUS`` shows whether the core is in reset, and a port takes its first transfer on the first edge of its clock after its reset is released.

Scan
----

Scan is full scan with sixteen chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted by ``scan_clk`` with ``test_mode`` and ``scan_en`` high. In this mode the dividers are bypassed and every clock gate is open. ``test_mode`` is a static pin and is low in functional operation. The chains are stitched by location in the layout. Each takes four lane chains first and ends on the top's own registers, which fill it up to its share of all scan flops, so the sixteen chains differ by one flop at most (the build writes the order to ``build/rro_top/scan_chains.txt``). In the layouts of runs rro_lane_mends and rro_top_mends the top has 25,022 scan flops and the lanes 8 x 4,768, so each chain holds 3,947 or 3,948, and the project's floorplan check holds the longest chain to one sixteenth of all scan flops, rounded up. The reset synchronizers are scanned like every other register. Shift is the only constrained test mode, and test patterns are not part of the hand-off.

Power
-----

The block has one supply domain, with the pins ``VDD`` and ``VSS``. It has no power switch, retention or level shifter. The chip connects to the block's grid on M9, through flip-chip bumps of 16 um in rows 35.775 um apart that take VDD and VSS in turn, 43.2 um apart in a row, each over the M9 straps of its own rail (the feed points of the sign-off configuration). The static IR drop inside the block is at most 3% a rail, measured from those bumps, and the chip's drop to them comes on top of it. The block's IR analysis adds 3 mW to each of its 32 SRAM macros. Each rail's bumps lie in four rows, ten VDD bumps and nine VSS bumps a row on the 413.424 um die, each feeding the three M9 straps under its pad at five points (``scripts/feed_points.py`` writes the list). On the depth-512 top the sign-off's static analysis reads 1.36% on VDD and 1.41% on VSS against the limit of 2.25%, and a lane 0.16% against 0.75% (runs rro_top_depth512_route and rro_lane_depth512_route).

The idle standard-cell power, with clocks running and no traffic, must be at most 15% of the full-load power, for the chip's power-save budget. Both figures come from the testbench at TT on the routed top with its extracted parasitics. The activity of the workload's steady window (3,845 root cycles, 3,660 ns) and of an idle window of 2,000 root cycles with the core clock stopped is carried onto every register, input port and SRAM output of the routed netlist, and the analysis propagates it through the logic.

.. list-table::
   :header-rows: 1

   * - Activity
     - Idle
     - Full load
     - Idle share
   * - Testbench, workload and idle windows
     - 4.17 mW
     - 124.3 mW
     - 3.4%
   * - Vectorless, 0.1 transitions a cycle at every data pin
     - 2.60 mW
     - 154.1 mW
     - 1.7%

These are the figures of ``make targets`` on the routed depth-512 top (run rro_top_depth512_route), with every one of its 58,253 registers annotated from the testbench's activity. In the idle window the core clock gate is closed.

Hand-off
--------

The block is handed off as the views below, which ``make handoff`` builds from a checkout into ``build/handoff/``. None of them is committed. For release 1.0 they were built in a clone that started with an empty build folder (the release notes, Release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - Routed databases
     - ``rro_lane`` and ``rro_top``, as the router's database and as DEF
   * - GDS
     - ``rro_top`` merged with the lane layout. The SRAM macro ``fakeram_256x64`` stands in it as an empty cell, since the kit has no layout for it: chip integration merges the real memory's layout there
   * - LEF
     - Abstract of ``rro_top``
   * - Liberty
     - Timing models of ``rro_top`` and ``rro_lane`` at SS, TT and FF
   * - Netlist
     - Routed Verilog netlists of ``rro_top`` and ``rro_lane``
   * - SPEF
     - Extracted parasitics of both levels; the kit has one set of RC rules, so one extraction serves SS, TT and FF
   * - SDC
     - Constraints of both levels in ``func`` and ``shift`` mode
   * - Timing exceptions
     - Every exception of both levels and modes, with its clocks and its reason, and whether any lies between the functional clocks (none does)
   * - Idle power
     - Idle standard-cell power against full-load power, the report of ``scripts/idle_power.tcl`` (``idle_power.txt``)

The timing exception list of ``make handoff`` (``build/handoff/timing_exceptions.rst``, written by ``scripts/exceptions.py`` from the constraints of both levels and modes) holds 11 exceptions, each with its reason, and none lies between ``clk_core``, ``clk_half`` and ``clk_qtr``.

Layout
------

.. figure:: rro_top_layout.png

   The routed top: eight lanes in two rows, the 32 SRAMs in facing pairs in the band between them, ingress on the west edge, egress on the east and the AXI4-Lite, clock, reset and test pins on the south edge.

.. figure:: rro_lane_layout.png

   The routed lane, with its pins on the south edge.

Both pictures are drawn by ``make picture-rro_top`` and ``make picture-rro_lane`` from the layouts of runs rro_top_held_b and rro_lane_held_b.

For release 1.0 the die is 413.424 um by 297.0 um (122,787 um2), and each lane 75.6 um by 75.6 um (run rro_top_depth512_route). Release 1.1 (the design of commit 15ce115) has a lane of 76.68 um by 76.68 um and a die of 413.424 um by 295.92 um (122,340 um2). The runs rro_lane_mends and rro_top_mends had a lane 84.24 um wide and 76.68 um high, and the runs rro_lane_walk and rro_top_walk a lane 86.40 um wide. The current design has a lane 98.28 um wide and 76.68 um high (a core of 96.12 um by 74.52 um at 67.7% starting utilization), since the slot laps raised the lane's synthesized area from 4,240 um2 (commit bf72416) to 4,852 um2, and the die stays 413.424 um by 297.0 um (122,787 um2). The pin order and edges are unchanged, with the lane's pins spread along its south edge. The pin positions are in the hand-off DEF and LEF. Counted from the lane's west edge they are frozen at those of run rro_lane_mends, and the added width lies east of the last pin. The center channel of each row keeps its 10.8 um for the south pins, and the outer channels narrow to 3.24 um. Lanes 2 and 6 keep their west edges beside the center channel, and the other six lanes lie further from the center than in run rro_top_walk. The store's mapping of SNs to banks changed (Interface, Descriptor store), which changes no pin and no macro place. The budgets of ``div_align`` and the test ports are the constraints' own choices and are still to be agreed with chip integration.
