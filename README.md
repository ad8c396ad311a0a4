# Vinaros-RRO

Vinaros-RRO is the receive replay-and-reorder engine of a Wi-Fi 7 client chip. It takes decrypted MPDU records from the decryption engine four at a time on a 512-bit bus, drops retries and replays, holds the out-of-order records of each TID in its block-ack window, and hands every record to the host DMA in sequence order on a second 512-bit bus. It is built in ASAP7 at 1.05 GHz (SS, 0.63 V, 100 C) as a top level, `rro_top`, that holds eight hardened copies of the lane partition `rro_lane` and 32 SRAMs of 256 x 64 bits.

![Routed top level](doc/rro_top_layout.png)

The picture shows the routed top of the current design (the layout of run rro_top_held_b): the eight lanes in two rows, the SRAMs in facing pairs in the band between them, ingress on the west edge and egress on the east. The routed lane is pictured in the integration notes.

The design is built at a window depth of 512, with each record's PN kept beside its descriptor and a replay check at release (see the table of changes after the freeze). The top die is 413.424 um by 297.0 um (122,787 um2) and each lane 98.28 um wide and 76.68 um high, which holds the lane at 67.4% starting utilization.

**Sign-off status: on the layouts of commit 26b3227, run whole again at commit e1ea865, the lane says SIGNOFF PASS (run rro_lane_held_c) and the top SIGNOFF OPEN (run rro_top_held_c), open only on its placed-cell goal in signoff/pending; not released.** The CI of commit 63f8d79 ran past its 180 minutes, since `make test` used the locked bench build, whose optimization of the testbench's program had not ended after 100 minutes. `make test` now builds the same sources with its own options, `make ci` runs two chains side by side, the sign-off's checks of the sources run beside it, and a cold run of `.ci/run` on a clean clone of commit 8841767 passed in 55 minutes (tools/README.rst). The earlier runs rro_lane_held_b (SIGNOFF PASS) and rro_top_held_b (SIGNOFF FAIL only on the stale pending row of its draw over all modules) gave the same figures. A timeout skipped the hole at `win_start` while the lane held no record (issue 32, section 1): a backlog of released records draining at one a cycle kept the bit of the slot released in the cycle before inside the timeout's held range, so the timer ran out and the next record in order left as `OLD`. In the cycle of a clear the range now ends one slot short of `walk_ptr` (commits 6397ec2 and 54c9fdb), and a case of `test=rules` that fails on commit 31def71 passes. The rates of window moves past long runs of lost SNs (issue 32, section 2) are not mended: records 64, 128 or 192 SNs apart, and runs of about 256 lost SNs with `win_size` 1 or 146 with the 512 window full, stay below one record a core cycle. A sweep of every distance gives the specification's rates (Release scanner and timeout, issue 33), and `test=lostfalls` holds eleven of them as a listed miss (`make bench-misses`, outside CI). Records 512 SNs apart share one store pair, which serves one access a cycle, so through the store they cannot exceed 0.5 records a core cycle, and one a cycle there needs a path around the store. Both levels were laid out again and ran whole through the sign-off with `--record` at commit 26b3227: the lane passed 27 checks with 40,232 placed cells, and the top passed 28, the levels check among them. On the way the top's skew stage stopped on a data pin of the new lane (288.6 ps against its mark of 288), and now lists such a pin, which the ECO and the sign-off time against its own limit (commit 935e34e). The lane's clock tree stage stopped on a scan output that the placement repair drives through two inverters, which the scan restitch now passes (commit 26b3227). The three cases added to `test=stage3` catch the top's far-group survivors 2, 30 and 31, and the placed cells (112,370) stay over the goal of 110,000. The run record "Held range of the timeout" gives the cause, the sweep, the figures and what was not run. Release 1.1 (commit 0add2f7, the design of 15ce115) is the last release. Its notes and the changes since it are in [doc/releases.rst](doc/releases.rst).

## Targets and results

The rows give the figures of the current design, from the sign-off runs rro_lane_held_b and rro_top_held_b (both with `--record`), from the testbench and from `make targets` on the same layouts. The figures of earlier runs are in the run records and the release notes.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 952 ps, lane | slack at least 0 | +4.5 ps | sign-off, rro_lane_held_b |
| Hold at FF, lane | slack at least 0 | +13.8 ps | sign-off, rro_lane_held_b |
| Setup at SS, top | slack at least 0 | +27.4 ps | sign-off, rro_top_held_b |
| Hold at FF, top | slack at least 0 | +5.4 ps at FF | sign-off, rro_top_held_b |
| Flat timing across the lanes | slack at least 0 | setup +8.0 ps at SS, hold +6.5 ps at FF | `make flat-timing` in `make targets`, on the layout of run rro_top_held_b |
| Throughput | 1 record a core cycle for any mix in which each record can leave as it arrives (in order, window moves, BARs, drops and passed records). Records held behind holes leave at the egress rate of one a core cycle | 1.000 on the workload of in-order records, swapped pairs, drops and passed records; 1.000 in each of the twelve cases of `test=stage3` that move the window past lost SNs or release held records, and in each of the seven rows of `test=lostruns`. Not met for records 64, 128 or 192 SNs apart, from 255 lost SNs with `win_size` 1 and from 146 with the 512 window full (0.111 to 0.818, `test=lostfalls`, a listed miss) | testbench `test=workload`, `test=stage3`, `test=lostruns` (`make bench-extra`) and `test=lostfalls` (`make bench-misses`), sign-off bench figures, the sweep of the specification (Release scanner and timeout) |
| In-order latency | at most 24 core cycles | 24 | testbench `test=latency`, sign-off bench figures |
| Skew within each clock | 120 ps | top 114.4 ps on `clk_core` at SS; lane 53.0 ps | `make targets` |
| Skew between `clk_core` and a divided clock at crossing registers | 120 ps | 86.8 ps (`clk_half`), 70.9 ps (`clk_qtr`) at SS | `make targets` |
| Insertion delay | 650 ps core, 760 ps divided | 561.0 ps core, 569.4 ps half, 531.0 ps quarter at SS | `make targets` |
| Clock-tree slew at TT | 60 ps | lane 28.6 ps, top 41.0 ps | sign-off, rro_lane_held_b and rro_top_held_b |
| Static IR drop | 0.75% lane, 2.25% top | lane 0.13%, top 1.17% | sign-off, rro_lane_held_b and rro_top_held_b |
| DRC | no violation | lane 0, top 0 | sign-off, rro_lane_held_b and rro_top_held_b |
| SLVT share | at most 32% of cells | lane 19.7%, top 8.3% | `make targets` |
| Idle standard-cell power | at most 15% of full load | 4.5% of the workload's full load from testbench activity (2.73 of 60.50 mW; 1.5% vectorless), on the layouts of runs rro_lane_held_b and rro_top_held_b (`make idle-power-rro_top` at commit 63f8d79, with the activity bench built at `-O1` and its program unoptimized, a build that is not committed) | `make targets` (`idle-power-rro_top`) |
| Top die area | at most 124,071.1 um2 | 122,787 um2 | sign-off, rro_top_held_b |
| Lane starting utilization | 68% | 67.4% | floorplan, `make check-floorplan` |
| Channels between lanes | at most 12 um | 10.8 um in the center of each row, 3.24 um outside | floorplan, `make check-floorplan` |
| Mutants caught by the testbench, top draw | 26 of 30, 14 of 20 in control logic | 26 of 30, 14 of 20 | sign-off, rro_top_held_b |
| Mutants caught by the testbench, lane draw | 26 of 30, 14 of 20 in control logic | 26 of 30, 14 of 20 | sign-off, rro_lane_held_b |
| Twelve testbench runs | under 40 s together | lane 117 s, top 126 s (beside the sign-off's other checks) | sign-off bench check, rro_lane_held_b and rro_top_held_b |
| Workload power, top with lanes and memories | at most 220 mW (sign-off goal) | 153.79 mW | sign-off, rro_top_held_b |
| Workload power, lane | at most 6.0 mW (sign-off goal) | 3.17 mW | sign-off, rro_lane_held_b |
| Placed cells, top | at most 110,000 (sign-off goal) | 112,370, over the goal (pending) | sign-off, rro_top_held_b |
| Placed cells, lane | at most 41,000 (sign-off goal, 34,700 before the laps) | 40,232 | sign-off, rro_lane_held_b |
| Placed cells, block | at most about 438,000 (about 320,000 in the specification) | 434,226 (8 x 40,232 + 112,370) | sign-off, both runs |

Open, each with its reason in the release notes or the run records "Slot laps" and "Held range of the timeout": the rates of window moves below one record a core cycle for records 64, 128 or 192 SNs apart, from 255 lost SNs with `win_size` 1 and from 146 with the 512 window full (issue 32, section 2, with `test=lostfalls` as a listed miss), which for records 512 SNs apart need a path around the store; the top's placed cells over its goal (signoff/pending), with the cause in the top not traced; the block's 434,226 placed cells, against the specification's about 320,000, to which the slots' laps added about 50,000; the bench's run time of 117 s to 126 s beside the sign-off's other checks, over the specification's 40 s; the four protocol-model variants that pass where they must fail (`messages_no_own_bit` and `pipeline_no_skid`, also with the earlier rules, and `messages_no_scan_guard` and `pipeline_no_walk_guard`, whose faults the slot's lap now hides; Protocol models); the replay check's two residuals (the specification, Replay check at release); the testbench's known weaknesses and surviving mutants (the specification, Verification); and the budgets of `div_align` and the test ports, still to be agreed with chip integration.

## RTL freeze

The RTL was first frozen at commit 5ba0c5c, with a die of 433.512 um by 286.2 um (124,070 um2) and a lane outline of 80.784 um by 81.0 um. It is frozen again at commit 24ff931, the last RTL commit of the depth-512 change, with a die of 413.424 um by 297.0 um (122,787 um2) and a lane outline of 75.6 um by 75.6 um. A later RTL change needs a reason from a report, a review or a failing test, and coverage of 90% of lines and branches is checked in CI.

Changes after the freeze, each with its reason:

| change | reason |
|---|---|
| The reset synchronizer's test bypass is the cell mux of the clock wrappers (`rro_reset_sync`), not a mux built by synthesis | The crossings check of the top, run again on the layout of rro_top_eco_route, found the raw `core_rst_n` reaching 540 registers and lane pins behind the core reset synchronizer: synthesis had built `test_mode ? rst_in_n : stages[1]` as an OA222 with the term `(rst_in_n | stages[1])`, which `test_mode` does not block. With the cell mux the check passes on the rebuilt top (rro_top_grid_route). |
| `WINDOW_DEPTH` 512 in `rro_pkg`, the PN beside each descriptor in the store (eight banks of two pairs of a descriptor macro and a PN macro), and the replay check at release in the merger, with `RELEASE_REPLAY`, key generations and the key check of records without an agreement (see the interface document, Replay check at release) | Design review row 2.2: a replayed MPDU whose SN is forged into a hole of the window was accepted and reached the host twice, against the requirement that a replayed MPDU is dropped and counted. The trial synthesis record (runs, Trial synthesis and window depth): about 370,500 placed cells at 1,024 against about 325,000 at 512 before the PN path, and 512 is the one depth at which a store with PNs fills the 32 macros. |
| An io reset alone keeps the egress skid entry | The probe recorded in the interface document (Resets): the skid beat was lost with the presented one although the core had released it. |
| Clock gates through `rro_clock_gate`: one a store pair on the macros' clock pins, enabled by the registered request `enable_q`, and one on the pair's read-data registers, enabled by `read_done_q`; 114 in each lane on the received bitmap and PN windows by word, the key slots, counters and queues; 122 more at the top on the dispatcher's tag buffer, the crossbar's write buffers and read return, the merger's `last_pn` rows, queues and rebuild register, the register block, and the ingress and egress registers. Each enable is a register or a registered superset one stage early with the domain's reset and every write strobe, and `scan_en` opens every gate (specification, Clock gates) | The power report (`make power-report-rro_top` on the routed release 1.0 layouts, run record "Clock gates and buffer recovery"): 94.7 mW of the top's 313.4 mW in the macros' clock pins, clocked every cycle while each macro is accessed about one cycle in eight, 66.1 mW in the lanes (5.35 mW of each lane's 8.26 mW in flip-flops), and 29.5 mW in the top's flip-flops, with no clock gate below the three root gates. The design review's rows 4.1 to 4.3 give the gates' hazards. |
| The lane's release walk pushes the first set slot of the 64 slots ahead of its pointer and leaves up to two regions a cycle, and accepted records that wait for their slot's read queue up, twelve deep, behind stage 3 (specification, Release scanner and timeout; Window and slot rules) | The testbench's `test=stage3` rates of records that move the window past lost SNs, which fail on the released RTL: 0.250 records a core cycle with `win_size` 1 and one SN lost between records, 0.103 with seven lost, 0.554 with the 64 window full, 0.100 with the 512 window full and 0.831 for eight TIDs, against the specification's one record a core cycle |
| Key writes park by slot in the lane, which takes an agreement write or a write to the other slot while one waits for its generation; the merger keeps a starting PN for each slot, and `cfg_done` has a bit for each slot (Interface, Replay check at release) | The testbench's key-write case in `test=pn`, which fails on the released RTL: a `KEY1_CONTROL` write behind a waiting `KEY0_CONTROL` write, a `WINDOW` read of another lane and an `ID` read were answered after 3,888 to 3,906 core cycles, against the Interface's "Writes to the other slot and agreement writes do not wait for it" |
| A window move's check against the waiting writes counts its offsets from the oldest waiting write's `rd_ptr`, and a further key write replaces a parked one whose generation is still in use (`rro_lane`, `rro_lane_key`) | The testbench's cases in `test=slots` and `test=pn`, which fail on commit 92d4595: a record whose write waited while a later move passed it left as `MOVED` with its SN plus 512, and a third `KEY0_CONTROL` write, an `ID` read and a `WINDOW` read of another lane were answered after 330 to 346 core cycles, once a record had filled the hole that held the second write |
| Every reset synchronizer asserts and releases through two flip-flops of its own clock (`rro_reset_sync`), and the dividers' hold waits 14 root cycles (`rro_clocks`) | `make reset-assert`, which fails on the released RTL: the four reset synchronizers were asserted asynchronously, so a domain that reads another domain's reset (the egress and ingress core cones, the quarter registers) could see its fall on either side of a shared edge and lose an accepted record. With synchronous assertion the divided clocks reached the root rate before the quarter registers had been reset, which `test=resetlen` showed; the longer hold mends it |
| The release walk looks at the rest of its group and at the first later group that may hold a set bit, from a table registered a cycle ahead; a slot's bit clears when the walk releases it, a bit is its record's own within a window past `walk_ptr`, a record's write waits only when its SN lies a window or more past `walk_ptr` or its slot's released descriptor is unread, and a window move waits only for a waiting SN that it would pass (`rro_lane`, `rro_lane_release`, `rro_lane_seqmap`); the store's bank and pair come from a spread of the SN (`rro_xbar`) (specification, Window and slot rules; Release scanner and timeout; Descriptor store) | `test=lostruns`, a listed miss that fails on commit 9792338 at 0.250 to 0.941 records a core cycle in its seven rows past runs of 32 or more lost SNs (issue 27, section 2), and the testbench's shortfall at gaps that are multiples of 16 |
| Each slot of the received bitmap keeps bit 9 of its record's SN, a record writes up to two windows past `walk_ptr` into a slot that holds no record, the release walk, its far-group tables (one for each lap), the duplicate check and the scanner's step onto a present record read the lap, and the queue of waiting writes is ten deep (`rro_lane`, `rro_lane_release`, `rro_lane_seqmap`) (specification, Window and slot rules; Release scanner and timeout) | `test=lostruns`, which fails on commit bf72416 at 0.600 records a core cycle with `win_size` 1 and 199 lost SNs (issue 27, section 2) |
| The timeout's test for held records stops its range short of the slot that the walk released in the cycle before, whose bit clears in that cycle (`rro_lane`) (Interface, Lane rules) | `test=rules`, which fails on commit 31def71: with a tick every core cycle and a timeout of one tick, 500 records in order drained behind a stalled egress with nothing held, 235 timeout skips moved `win_start` to 439 against 204, and the next SN left as `OLD` (issue 32, section 1) |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the testbench, the extra bench runs outside the locked twelve (`make bench-extra`, which runs `test=lostruns`, the move rates past long runs of lost SNs), the store spread check (`make store-spread`, which also sees the bank of `SN[2:0]` alone fail), synthesis, placement and routing of both levels, the floorplan check, equivalence of each level's last netlist with the RTL (and of a lane netlist with one output buffer turned into an inverter, which must come out not equivalent), a four-state reset check on the RTL and on both routed netlists, the reset-assertion check (`make reset-assert`, which fails on a flip-flop with an asynchronous set or reset and on a reset pin that reaches anything but a synchronizer's first stage, and `make reset-assert-bad`, which sees it fail on the asynchronously asserted synchronizer) and a scan-shift run through every chain. `make ci` runs these in two chains side by side: the testbench's build and runs, and the rest. `make test` builds the testbench's sources with options of its own, the testbench's program (one coroutine of about 23 MB of C++) without optimization and the design at `-O1`, in about two minutes, and runs the twelve runs; the locked build of `tb/bench.mk` (`make bench`) optimizes the whole testbench, had not finished after 100 minutes, and ran the CI of commit 63f8d79 past its 180 minutes, so CI does not run it. The sign-off's bench check builds the same way as `make test`. `.ci/run` calls it, runs the sign-off command on the design, the bench, coverage and mutants beside it on six cores, since those need no layout, and then runs the sign-off's early checks on each placed level. `make signoff` builds both levels to GDS and their hand-off views (`make handoff`: GDS, LEF, Liberty, netlist, SPEF and the constraints of both modes), runs the sign-off command at the lane and then at the top, and runs the project's own checks (`make targets`). `make model` runs the protocol models, and `make bench-misses` the listed misses of the testbench (`test=lostfalls`, the move rates that fall short of one record a core cycle), both outside CI.

The lane's signal pins and its slow and fast views are frozen in the lane plan (flow/rro_lane/pin_positions.tcl, flow/rro_top/lane_ss.lib and lane_ff.lib, written by scripts/lane_plan.py from the lane of run rro_lane_mends). The lane's floorplan places its pins from the plan, and the top is placed, clocked and routed against the plan's views, so that a lane laid out again in the same outline moves neither its abstract nor the top's layout. A wider lane, as in run rro_lane_walk, keeps its pins at the same distances from its west edge, and the top is then laid out again around the new outline. The top's skew stage, ECO and final stage, and the sign-off, time it against the lane's own views. `make lane-plan LANE_PLAN_RUN=name` renews the plan from the routed lane in build/, and `make lane-plan-bad` sees the generator refuse a pin without a location.

The gate comparison (`make gate-compare`) simulates the RTL beside release 1.0's RTL, a generated copy in tests/fixtures/rtl_release_1_0 made by tests/gate_compare/make_reference.py from commit 10f9580, and compares every output of the top at every `clk_root` edge over eight random seeds and a PN sweep. `make gate-compare-bad` applies each tests/cases/gate_compare_*.patch and passes only if every patched copy stops on a mismatch. Both ran in CI, and the comparison ran as an extra bench in the top's sign-off, up to commit 5ea586d (the design of release 1.1). The throughput, key-write and reset-assertion mends after it change the cycles of the ports by design (a configuration write is answered a cycle later, window moves release records sooner, and each reset asserts through its synchronizer), so the comparison now stops at the first configuration write's answer. It stays in tests/gate_compare, outside CI and the sign-off, and runs at commit 5ea586d.

Three reports describe a routed level and run outside CI. `make buffer-report-LEVEL` counts every buffer of the final database by the stage that added it, by its class (hold, setup, slew, length, ports, clock) and by the pins at the end of its chain, and draws the buffers on the die. `make power-report-LEVEL` splits the workload's power at TT into flip-flops, clock tree, clock gates, buffers, logic and macros; the top adds the memories' fixed power and each lane from the lane's own analysis. Both read the folder `REPORT_DB` (default `build`, with one folder a level), the power report also the testbench's activity in `REPORT_BENCH`, and both write to `build/reports`. The third, the hold comparison, is described below. `make reports-bad` shows each of them failing on a broken input. The rules are in `scripts/reports.mk`.

`make hold-compare-LEVEL` measures how far the flow's hold slack at FF lies from the sign-off's, by the endpoint classes of the top's hold repair (register D pins, D pins behind input ports, SI pins, memory inputs, lane inputs and output ports). The final database of `REPORT_DB` is read in the flow's own session with both corners, on placement estimates, on global routes and on the flow's extraction. The sign-off command's slack check runs into a folder of its own, and the final netlist is then timed on its FF parasitics. For each class and view, `build/reports/LEVEL_hold_compare.txt` gives the endpoints, those whose flow slack lies between 0 and 30 ps, and the median and largest difference over these, or over the whole class where none lies there. The target fails unless every endpoint is found in both lists and the worst one matches the sign-off's report within 1 ps. The sign-off reads the level's files under `build/`, so `REPORT_DB` must hold the same DEF. `make hold-compare-bad` is part of `make reports-bad`.

The project needs the machine's sign-off command, `signoff`, which judges every level from its configuration in `signoff/`. Only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each one runs are listed in [tools/README.rst](tools/README.rst). `build/` is never committed. CI starts from an empty `build/` in a clean checkout, so a green CI shows that both levels rebuild from committed files; a working checkout may link `build/` to a folder under `/var/cache` by hand, since every stage is stamped by the content of its inputs. CI carries the testbench, both levels through detailed routing and GDS, the floorplan, equivalence, reset and scan checks, the sign-off command's design, bench, coverage and mutant checks of the top (beside `make ci`) and its early checks of both placed levels. `make signoff` adds the hand-off views, the whole sign-off runs of both levels (DRC alone takes over an hour at the top) and `make targets`. The time of a cold CI run is recorded in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with its floorplan, clocking, latency budget and sizes
- [doc/interface.rst](doc/interface.rst): ports, record formats, lane rules and registers, enough to verify from
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/models.rst](doc/models.rst): the protocol models and what they found
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/releases.rst](doc/releases.rst): the release notes, with every open item and its reason
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something
