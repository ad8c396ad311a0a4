Trial synthesis and window depth
================================

The first synthesis of both levels at 952 ps against the slow corner counted the cells below. The lane was then synthesized again at window depths of 256 and 512 from a copy of the RTL with only ``WINDOW_DEPTH`` changed in ``rro_pkg``, with the same script and constraints. The top was synthesized at 1,024 alone, with the lanes as hardened blocks.

.. list-table:: Synthesized cells, buffers and ties included
   :header-rows: 1

   * - Level
     - Depth 256
     - Depth 512
     - Depth 1,024
   * - Lane
     - 24,159 (3,877 registers)
     - 26,218 (4,143 registers)
     - 31,668 (4,673 registers)
   * - Top, lanes as blocks
     - not synthesized
     - not synthesized
     - 66,441 (18,198 registers)

At depth 1,024 the placed lane holds 34,581 cells and the placed top 93,887, taps left out (runs rro_lane_first_route and rro_top_placement). The ratio of placed to synthesized cells is 1.09 in the lane and 1.41 at the top, where timing repair and the port buffers add most. Over eight lanes and the top this gives about 370,500 placed cells at depth 1,024. The same ratios give about 317,000 at depth 512, taking the top 4,000 cells smaller for its 16 fewer SRAM wrappers, and about 296,000 at depth 256. These two figures are estimates from the ratios, not placed runs.

The depth stays at 1,024. The block implementation specification fixes the descriptor store at 32 SRAMs of 256 words in eight banks of four (Function), which only a depth of 1,024 fills, and it gives the cell figure as an estimate until trial synthesis. Both levels lie well inside the sign-off capacity of about 110,000 synthesized cells, so nothing calls for a smaller window. The plan's rule of the depth that comes nearest 320,000 placed cells would pick 512. The excess over 320,000 lies in the top, which places 93,887 cells against the plan's 40,000, mostly around its 18,198 registers, while the lane matches its plan of about 35,000 placed cells.

Depth 512
---------

The RTL with a depth of 512, the PN macro beside each descriptor macro and the replay check at release was built from synthesis to GDS at both levels (``make final-rro_lane final-rro_top``). The lane's outline comes from the floorplan hook at a starting utilization of 68%.

.. list-table:: Cells at depth 512
   :header-rows: 1

   * - Level
     - Synthesized
     - Registers
     - Placed, taps included
     - Placed, taps left out
   * - Lane
     - 27,402
     - 4,214
     - 30,218
     - 29,400
   * - Top, lanes as blocks
     - 89,957
     - 24,549
     - 142,197
     - 126,539
   * - Block, eight lanes and the top
     - 309,173
     - 58,261
     - 383,941
     - 361,739

The block places 361,739 cells without taps against the plan's 320,000, so it is 13% over. The lanes match their share (8 x 29,400), and the excess lies at the top, whose registers grew by 6,351 for the PN words in the tag buffer and the write buffers, the 128-bit read return and the merger's ``last_pn``. The top's synthesized count stays below the sign-off capacity of about 110,000 cells, but its 142,197 placed cells are about 30,000 more than the last signed-off top.

Correction after release 1.0. The column "taps left out" above is wrong. The sign-off's ``placed_cells`` counts only the cells in rows that have signal pins, so its figures (29,995 a lane and 142,170 at the top in runs rro_lane_release_1_0 and rro_top_release_1_0) never held the taps, and the taps were subtracted from a count that did not contain them. Release 1.0 places 382,130 cells (8 x 29,995 + 142,170), which is 19% over the specification's estimate of 320,000, not 13%. The plan's budgets, corrected after trial synthesis and the PN path, are about 30,000 placed cells a lane, at most 110,000 at the top, and about 350,000 for the block with its 32 SRAMs. Against that planned size release 1.0 is 9% over, and all of the excess is at the top, where 52,205 of the 142,170 cells are buffers.

Correction after the clock gates. The gated lane synthesizes to about 28,700 cells (28,744 in run rro_lane_recovery), and its buffers have stayed near 10% of its placed cells, so a lane with its gates places up to about 32,000 cells and not 30,000. The plan's budgets are therefore at most 32,000 placed cells a lane, at most 110,000 at the top, and at most about 366,000 for the block (8 x 32,000 + 110,000) with its 32 SRAMs. The lane's sign-off goal follows the new budget. The gates also raised the lane's synthesized area from about 3,635 um2 (67.4% of release 1.0's core of 73.44 um square) to 3,766 um2 (69.8%), so the lane's core grows to 74.52 um square (67.8%) and its outline to 76.68 um square. The die grows by 1.08 um for each lane row, from 413.424 um by 293.76 um to 413.424 um by 295.92 um (122,340 um2), within the die goal of 124,071.1 um2, and the channels between lanes stay at 10.8 um (run record "Release 1.1").

The lane was 75.6 um by 75.6 um at release 1.0. The first die at depth 512 was 433.512 um by 290.52 um (125,944 um2), over the die-area goal of 124,071.1 um2, because the band grew for the top's logic while the width stayed set by the memory groups and three gaps of 20 um. With a center gap of 20 um and edge gaps of 10 um the die is 413.424 um by 297.0 um (122,787 um2).

.. list-table:: Flow figures of the routed levels
   :header-rows: 1

   * - Figure
     - Lane
     - Top, first die
     - Top
   * - Setup at SS
     - +23.0 ps
     - +23.5 ps
     - +37.0 ps
   * - Hold at FF
     - +10.6 ps
     - +13.7 ps
     - +13.2 ps
   * - Router markers
     - 0
     - 0
     - 0

The top's worst setup path is the read return from ``u_store.g_bank[2].g_macro[0].u_sram.rdata[15]`` to ``u_xbar.rd_data[15]``, and its worst hold path lies inside the merger (``u_merge.out_entry[615]`` to ``out_entry[327]``). These are the flow's figures. Sign-off, the clock targets and flat timing were not run on these layouts, and the supply feed points of the sign-off configuration still follow the old die.
