Top rebuilt with a denser mesh, memory clock buffers and a cell reset bypass
===========================================================================

The top's whole run on the layout of rro_top_eco_route left four items open beside DRC: static IR drop, clock-pin slew at the SRAM wrappers, four reset-tree pins over the slew limit, and the reset crossing into the lanes. Each had its own cause, and all four fixes went into one rebuild of the top from synthesis (``make final-rro_lane final-rro_top`` at commit 56b3c66). The lane's layout did not change.

IR drop
-------

In the sign-off's analysis the 32 macros draw 190 mW of the top's 298 mW, almost all of it in the band between the lane rows. The drop map of the old layout was flat across the band at 22 to 30 mV, with the lanes' own columns lower, which points at the M8 and M9 mesh between the bumps rather than at the rows. With straps of 1.6 um every 21.6 um each rail's mesh had about 5.4 ohm a square. M8 and M9 now carry a strap of each rail every 7.2 um at 1.92 um, just under the layers' largest width, which takes that to about 1.5 ohm a square. Each bump now feeds the three straps of its rail under its pad, at five points along each (``scripts/feed_points.py``)::

    pass drop/VDD: 1.053 % (at most 2.25), 7.37 mV at u_store.g_bank[5].g_macro[0].u_sram.u_macro (330.101, 120.144)
    pass drop/VSS: 1.1199 % (at most 2.25), 7.84 mV at clkbuf_leaf_150__020914_ (138.348, 153.36)

Clock slew at the SRAM wrappers
-------------------------------

The SRAM clock pins, held off the tree during its build, had been hung on the leaf nets of their wrappers' registers. A memory clock pin weighs 25 fF, about forty register pins, and two memories often shared one BUFx8 leaf. Each memory now gets a copy of its leaf buffer beside its clock pin, fed from the net above that leaf, so it is clocked at the level of its registers and the leaf keeps the load it was sized for. The worst clock-tree slew at TT fell from 111 ps to 36.3 ps.

Reset tree slew
---------------

Four pins ended 5 ps over the 320 ps limit at SS on extracted wires. The top's repairs now keep 10% of each slew limit in hand (``SLEW_MARGIN``, and the routed repair round's slew margin), and the electrical check passes.

Reset crossing
--------------

The crossings check found the raw ``core_rst_n`` reaching 540 registers and lane pins behind the core reset synchronizer. Synthesis had built the synchronizer's test bypass, ``test_mode ? rst_in_n : stages[1]``, as an OA222 that also holds the term ``(rst_in_n | stages[1])``, which ``test_mode`` does not block::

    OA222x2 _091125_ (.A1(_031926_), .A2(net28527), .B1(net63071), .B2(_034364_), .C1(net28527), .C2(_034364_))

The bypass is now the static-select cell mux that the clock wrappers use, a change after the RTL freeze with this report as its reason. The check passes with 8 crossings, one a lane.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rro_top_eco_route
     - rro_top_grid_route
   * - Setup at SS (sign-off)
     - +41.3 ps
     - +6.2 ps
   * - Hold at FF (sign-off)
     - +7.8 ps
     - +10.2 ps
   * - Static IR drop, VDD and VSS
     - 3.99% and 3.57%
     - 1.05% and 1.12%
   * - Worst clock-tree slew at TT
     - 111 ps
     - 36.3 ps
   * - Electrical slew misses
     - 4 pins, 0.325 ns
     - 0
   * - DRC
     - not run
     - 0 violations in 256 of 1,276 windows
   * - Skew within ``clk_core`` at SS (``make targets``)
     - 110.3 ps
     - 77.3 ps
   * - Flat setup at SS and hold at FF (``make flat-timing``)
     - +32.0 ps and +12.0 ps
     - +5.1 ps and +10.6 ps

Setup fell by 35 ps, with the whole top placed and routed anew. The worst path now runs from a lane's decision tag pin into the dispatcher (``u_lane_0/dec_tag[2]`` to ``u_dispatch.decision_tag[2]``). Its cause was not studied further, since it passes. The flow's own timing of the routed top reads -6.2 ps at SS on one path, ``scan_in[9]`` into a scan flop of ``u_lane_3``, which the func constraints time and sign-off holds at 0. The flat-timing script read the same path at -13.2 ps until it was taught to hold the lanes' scan inputs once it has shown that they reach only SI pins.

DRC ran on the deck's sample of 256 windows of the die's 1,276, in 32 minutes on six cores (40 minutes within the whole run).

Whole runs
----------

The lane's whole run on its unchanged layout (rro_lane_second_route, second whole run) passed every check but its mutants: the top's bench catches 14 of the lane's 30 drawn mutants against a bar of 26, and 15 of 20 in control logic against 14. Its verdict is OPEN, and its figures are the first in ``runs/signoff.csv``. The top's whole run with DRC then passed 29 checks and is OPEN on ``levels`` alone, which follows the lane's verdict::

    PASS  mutants      2 of 2 items passed, 2217 s
    PASS  drc          3 of 3 items passed, 2428 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 209 s
    SIGNOFF OPEN rro_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record

The top's draw of mutants changed with the reset synchronizer, and 27 of 30 are caught (17 of 20 in control logic). Both planted faults of the design fail their bench runs. The whole top run took 48 minutes on eleven cores.

The bench was then extended with cases that reach the lane's survivors, inside the twelve existing runs (commit 6ff9c7c). The lane's third whole run catches 26 of its 30 mutants and 17 of 20 in control logic, and says SIGNOFF PASS. The top's second whole run on the same layout then passes every check, ``levels`` included::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 223 s
    SIGNOFF PASS rro_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Coverage at the top rose to 99.7% of lines and 98.8% of branches, and its own draw stays at 27 of 30 and 17 of 20. The figures of both runs equal those already in ``runs/signoff.csv``.
