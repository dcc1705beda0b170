# rtc_collector

`rtc_collector` is the ray-termination and miss-shader collector of one ray-tracing core. It takes terminated rays from the traversal cluster on two 128-bit ports, numbers each ray within its originating wave, sorts the rays into bins by miss shader and payload layout, and sends each bin to the shader wave launcher as waves of up to 32 rays on a 256-bit port. Rays that need an environment lookup also leave, grouped by direction octant, on the texture port. Completions come back in any order, and scatter-back tokens leave in each wave's sequence order. It is built flat in ASAP7 at 1.06 GHz (943 ps) with 16 `fakeram_256x128` bank SRAMs, two `fakeram_256x64` octant SRAMs and two `fakeregfile_128x64` register files.

![Routed layout, run full-c](runs/full-c-routed.png)

The routed layout of run full-c (macros labelled, wiring drawn by its busiest layer, the clock tree on top): the 16 bank SRAMs stand in eight pairs along the north edge with the bank slices between them, the ingress and numbering logic below the north pins at the centre, dispatch and the wave builder west of the south pins, the tracker east of them with its two register files back to back, and the coalescer with its octant SRAMs at the east end. The placed layout by unit is `runs/full-c-place.png`, the global-route congestion `runs/full-c-congestion.png`.

## Release 1.0

Release 1.0 is commit `3b2fe76`, built and judged by run full-c: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty `build/` in a clean checkout (`runs/full-c.rst`). The run started at `cf76fc1`; its checkout moved to `748e5a8` before its clock-tree recheck ended, and, after its first ECO attempt stopped on GRT-0703, to `54f7b0b` and `3b2fe76`, where `make signoff` was run again and redid the ECO stage and everything after it. Between these commits only the ECO scripts, `signoff/pending` and records changed, and every stage is stamped with the content of its inputs, so the stages before the ECO are those that a clean run at `3b2fe76` makes. Commits after `3b2fe76` up to `c82d9fd` add records only; later ones change the floorplan, the thread counts, the ECO stage, synthesis, the tracker and bank-slice RTL, the shift constraints, the scan restitch and the clock-gate tree (below, "Changes after release 1.0"), and no full run has been made with all of them. The release note is `doc/release.rst`.

The design is **not signed off**: full-c's sign-off run ends `SIGNOFF OPEN rtc_collector (not signed off): 24 passed; open: routing, slack, clocks, electrical`; record wrote its 24 figures to `runs/signoff.csv` (not applicable in a recording run), and drc, lvs, ir, power, gatesim, rtl, equiv, crossings and the rest passed. `signoff run --release` was not run, since items stay in `signoff/pending`.

## Targets against results

Figures are from run full-c unless a row names another run.

| target | specification | measured | state |
|---|---|---|---|
| sustained ingress and dispatch rate | 2 rays per cycle | 2.000 and 2.000 in the bench and in the gate-level runs on the final netlist | met |
| completions and tokens | 2 per cycle (DR-1) | 2.000 and 2.000 | met |
| bank read, request to dispatch register | at most 6 cycles, equal for every bank | 6 for all 16 start banks, bench and final netlist | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 | bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (function-c: 99.5% lines, 98.3% branches, 29 of 30, 19 of 20) | met |
| gate-level bench | every run on both netlists | gatesim 24 of 24 | met |
| netlist equal to RTL and synthesis | proved | rtl 7 of 7 (8 of 96,636 compare points rest on 20,000 random cycles), equiv 6 of 6 | met |
| crossings | every crossing listed and proved | 7 of 7 | met |
| cell count | about 50,000 | 154,297 synthesized (140,006 without buffers), 150,975 placed | missed, in `signoff/pending` |
| outline, starting utilization | at most 103,032 um2, 48% | 636 x 162 um, 49% | met |
| placed setup slack (trial target) | no worse than -47 ps at SS | +1.0 ps in run sel-1 at `d4af580`, with the bank slices' registered selects (head-1 at `3a89b48`: -7.3 ps; full-c: -101.7 ps) | met at placement; no full run at that commit |
| port registers after the tree | within 47 ps of the mean at SS and FF | 37.6 / 32.7 ps at the tree; 99.0 ps at SS, 89.8 at TT, 84.1 at FF on the final database (244 of 784 over at SS) | missed on the final database |
| clock-pin slew at TT | at most 60 ps | 156.9 ps, 98 of 31,166 pins over | missed |
| SRAM clock lead at FF | 60 to 100 ps | 43.4 to 84.8 ps | missed, inputs covered by hold buffers |
| hold buffers | a few thousand | 5,681 functional and 1,445 shift | missed (7,126) |
| global-route overflow | none | 0 on every layer | met |
| setup on the final database | 0 ps at every corner | -89.8 ps at SS (867 of 64,768 endpoints, TNS -26.6 ns) | missed, in `signoff/pending` |
| hold on the final database | 0 ps in both modes | -22.4 ps at SS, -5.8 at TT, -17.5 at FF (84, 18 and 257 endpoints) | missed, in `signoff/pending` |
| slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at every port | 39 slew misses at SS (worst 370 ps), no capacitance miss, every port buffered | slew missed, port buffers met |
| LVS, IR drop, power | clean, at most 3% | LVS 7 of 7, IR 2 of 2, power 4 of 4 | met |
| ECO stage | fixes the last violations | setup -117.3 to -89.8 ps at SS; hold -20.2 / -36.7 to -22.4 / -17.5 ps; 1 router marker | run, not closed |
| detailed route, DRC | clean | routing 5 of 6: one M4 spacing marker beside coalescer SRAM 1 at (601.1, 117.9) um; drc 3 of 3 | routing missed, DRC met |

The sign-off run is `make signoff`'s `signoff run signoff/rtc_collector.toml -j 6 --record --out build/signoff/full` in run full-c; `make final_checks` then ran the project's own checks on the final layout.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/completion_protocol.rst`), the design review table (`doc/design_review.rst`), the Murphi models of the completion protocol, the RTL at `N_BINS` = 16 with its registered core reset copies, the testbench with its reference model, both mode SDCs, synthesis with every register named after the RTL, floorplan and power grid, scan insertion and relinking in tree order, placement with the synthesis buffers removed and a buffer at each port, the clock tree with gates at their registers, hold repair in both modes, the scan-enable tree repaired in every repair, global routing without overflow, detailed routing, the ECO stage that routes the block again, fill, GDS and the hand-off views, with the integration notes (`doc/integration.rst`).

Open, each in `signoff/pending` with its figure:

- Setup at SS (-89.8 ps in full-c, -124.7 ps in eco-f): eco-f's misses were the crossings lengthened by shift-mode hold buffers, the bank slices' entry and write-data selects and far scan links, each fixed since and judged up to global route in comb-1 (-67.8 ps at SS), and to -73.7 ps on 124 endpoints once routed and extracted, not taken through the ECO stage or sign-off. What comb-1 still misses is the ingress port register's fanout, the port 1 write valid into the entry clock-gate enables, the dispatch queue head and `tex_ready` into the coalescer's clock-gate enables. The resizer buffers the ingress fanout as a chain (a rebuffer of that net took its path from -101.7 to +45.9 ps at placement in a probe, `runs/full-c.rst`).
- Hold after the ECO's route of the whole block (-22.4 ps at SS, -17.5 ps at FF): the repair met hold on estimates, and the new route moved wires that it never saw; a second ECO round was not run.
- Port-register skew on full-c's final database (99 ps at SS; met at every corner in eco-f, after release 1.0) and clock-pin slew at TT (157 ps at 98 pins; eco-f 140.5 ps at 138); the SRAM clock lead at FF and the hold-buffer count.
- 39 slew misses at SS on data pins.
- The cell count, about three times the planned 50,000.
- Two mutants survive, and no port-level test from the specification can catch them: the write enable of coalescer SRAM 1 stuck at 1 (the stray write lands only in the row just read, which is consumed) and the reset guard of one BIN_TABLE write enable (a write in flight lands on the first reset edge and the next edge clears it).

## Changes after release 1.0

The tables above stay those of full-c. Figures in this section name their runs (`runs/route-d.rst`, `runs/route-e.rst`, `runs/tracker-1.rst`, `runs/shift-1.rst`, `runs/chainend-1.rst`, `runs/sel-1.rst`, `runs/tree-h.rst`, `runs/comb-1.rst`); no full `make signoff` has run at a commit after `3b2fe76`.

- Floorplan (`6736cfc`): the two coalescer SRAMs stand 0.96 um apart. Abutted, the upper one's lowest pin lay 48 nm from the lower one's M4 obstruction, where full-b, full-c and route-d each left the router's one marker. Run route-e routed fp-1's placement with the gap and left no marker (`route markers: 0`). Its ECO stage (eco-f), which routes the whole block again, left one M2 marker at bank 7's SRAM, where full-b had one.
- Thread counts (`2d867b6`): placement is pinned at 4 threads, since it took as long at 8 (route-d) as at 4 (fp-1); the clock tree, routing and the ECO stage stay at 8.
- ECO stage (`b3b991e`): the port registers are balanced again on the extracted clock wires before the repairs (five rounds of moves), and a clock buffer left without loads by the balance is removed. Eco-e's route had stopped on such a buffer (DRT-0222); a probe on route-d's database removed exactly that one. On route-e's database (run eco-f) the port registers were 84.8 ps from the mean at SS once extracted (186 of 789 over the 47.15 ps window); after the balance and the route of the whole block they were within 44.4 ps at SS and 30.6 ps at FF, none over, for the first time on a routed database. Setup went from -92.8 to -124.7 ps at SS, hold to -12.7 ps at SS and -21.9 ps at FF, and slew misses from 42 to 106. The worst setup paths are fabric-to-core crossings that the shift-mode hold repair filled with about fifty buffers each, because the shift constraints time the two clocks together, with hold on the crossings, and the core clock arrives about 640 ps after the fabric clock; the fix (no hold check between the clocks in shift mode, where the scan flip-flops capture SI and no chain crosses) was not run. The sign-off run of eco-f (`make signoff THREADS=8` in route-e's build at `b3b991e`) ended `SIGNOFF FAIL rtc_collector (not signed off): 24 passed; failed: record; open: routing, slack, clocks, electrical`: port skew passed at every corner, hold missed at 1, 8 and 175 endpoints at SS, TT and FF (full-c: 84, 18 and 257), setup -124.7 ps, clock slew 140.5 ps at TT, 96 slew misses at SS, and one M2 marker at bank 7's SRAM; `record` failed because its setup slack and wire length differ from full-c's recorded figures (`runs/route-e.rst`). A hold margin of 35 ps was tried in eco-d (67,854 hold buffers, SS setup -178.2 ps, DPL-0036), so the margin stays 10 ps.
- Synthesis (`9fe9650`) runs on one thread. Full-b, full-c and route-d gave 153,952, 154,297 and 153,997 cells from the same inputs: `splitnets` creates its nets in the order of their memory addresses, which the parser and worker threads changed from run to run. With one thread two runs in one checkout gave identical netlists, but a checkout at another path or environment can still give another netlist (154,127 against 154,247 cells in two folders).
- Tracker (`f92f225`, `3a89b48`): the issue of a queue entry reads a registered room test (`run_full_q`) and a one-hot copy of the queue head, so the entry clock-gate enables no longer wait on the run-queue sum. Behaviour is unchanged, which two assertions check in every cycle of the testbench. Placed setup at SS went to -16.0 ps (tracker-1) and -7.3 ps (head-1, `make place` at `3a89b48`), from -45.0 ps (fp-1) and -94.5 ps (route-d). After the tree the tracker's enables still missed by about 100 ps (tracker-1, head-1); after global route (head-1, -147.1 ps at SS) none is among the misses, which are led by scan links that the restitch draws across the die to the scan ports and by the texture port's `tex_ready` into the coalescer's clock-gate enables. Head-1 was not routed.
- Shift constraints (`cc36cad`): the clock crossings keep the functional mode's 943 ps bound and lose their hold check in shift mode too. The library's SDFH cells have a D-pin hold arc with no condition on SE, so the case analysis on SE left the crossings timed, and with the core tree about 580 ps later than the fabric tree the shift-mode hold repair filled them with buffers (eco-f's worst paths). No chain crosses the clocks. In run shift-1 the tree stage's shift-mode repair added 105 hold buffers instead of 1,486; shift-mode hold before it went from -553.1 to +8.9 ps at SS.
- Scan restitch (`2271b66`): each chain starts and ends on the free flip-flop nearest its own ports (about 73 um away on the core clock), which took the scan-port paths from -148.5 ps (`scan_out[8]`) and -141.3 ps (`scan_in[7]`) to +263.4 and +201.1 ps at the tree (chainend-1), with the chain check at 24 of 24.
- Bank slices (`d4af580`): register W carries the bank hits decoded, four copies of the port 0 hit for each bank, and each quarter of an entry, and of the SRAM write data, takes its select from a registered one-hot copy (instances of `rtc_select_copy`, 336, counted in synthesis). Placed setup at SS went from -7.3 to +1.0 ps (sel-1) for 2,984 more cells (157,294 synthesized). Bench, coverage, mutants (the same two survivors), the four-state check and the gate-level runs on the synthesized and placed netlists (comb-1) passed.
- Clock gates (`90acb05`, `6f16bd2`, `bfe5d1c`): a gate that drives more than 40 registers is cloned (513 gates instead of 147), the gate balance runs up to six passes, and the global-route stage balances the gates again on its routed estimates. On head-1's netlist (tree-h) setup after global route went from -147.1 to -70.4 ps at SS, for 3,116 hold buffers in the global-route repair instead of 215.
- Run comb-1 (`make route THREADS=8` at `215c1bd`, all of the above, from sel-1's placement): setup -48.4 ps at SS after the tree, -67.8 ps (TNS -1.6 ns) after global route with hold met at SS and FF, +111.0 ps at FF, no overflow, the SRAM clock lead at FF inside its window (60.2 to 89.2 ps), and 8,855 hold buffers in all. The misses left after global route are `tex_ready` into the coalescer's clock-gate enables and the ingress port register's fanout into the numbering's count lookup. Its detailed route left no marker, and timed on extracted wires before any ECO (as the ECO stage times its first extraction) it gives -73.7 ps at SS on 124 endpoints (TNS -3.3 ns) against route-e's -92.8 ps on 1,141 (TNS -29.5 ns), and hold -27.5 ps at SS and -15.0 ps at FF against -42.4 and -25.9 ps. The ECO stage and the sign-off run were not run on it.

## Running

Required tools: `signoff` (the sign-off command of this machine; only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and Rumur (Debian package `rumur`) for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci` (run by `.ci/run`). It runs the testbench, coverage and mutants through `signoff`, synthesis and the flow through global placement and scan stitching, `signoff run --early` on the placed database, the floorplan, scan and chain checks, the SLVT share, the four-state reset check, and each of the project's own checks on a bad input.

| target | what it does |
|---|---|
| `make synth` | Yosys synthesis into `build/rtc_collector/synth/` |
| `make floorplan`, `scan`, `global`, `stitch`, `place` | flow stages through placement, each writing its database under `build/rtc_collector/` |
| `make cts`, `groute`, `route`, `eco`, `finish`, `gds` | clock tree, global and detailed routing, the ECO stage on the routed database, fill and final database, GDS |
| `make views` | hand-off views under `build/rtc_collector/views/`: GDS, LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF, SDC by mode, pin order of each edge |
| `make pictures` | placed layout by unit, routed layout by layer with the clock tree, and the global-route congestion |
| `make check_abstract` | routes a small core to a pin on each edge of the abstract and across it (part of `make final_checks`) |
| `make check_floorplan` | floorplan, scan and chain targets on the placed database |
| `make scan_shift` | shift simulation through every chain (Verilator) |
| `make bench`, `make function` | `signoff` on the testbench, and with coverage and mutants |
| `make early` | `signoff run --early` on the globally placed database |
| `make xcheck` | four-state reset simulation in Icarus |
| `make model` | Murphi models of the completion protocol (outside CI) |
| `make signoff` | everything to GDS and the views, the full `signoff` run, and the own checks on the final layout (`make final_checks`) |
| `make ci` | all that CI runs |

`build/` may be a link to a folder elsewhere. Every stage is redone when the content of its inputs changes. A clean clone ran `.ci/run` with an empty `HOME` in 29 minutes (1,712 s) on this machine at commit `ffdd261` (with the bank slices' selects of `d4af580` and the select-copy bad input), while a global route of 8 threads and one of 4 shared the machine, and passed (`ci: all checks passed`; bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with the two listed survivors, every bad input failed as expected). The flow pins its thread counts: placement runs at 4 threads (`PLACE_THREADS`), the clock tree, routing and the ECO stage at 8 (`THREADS`); a run at other counts gives other results. Synthesis runs on one thread and repeats exactly in one checkout, but a checkout at another path can give another netlist (`9fe9650`). In run full-c at 8 threads, placement repair took 25 minutes, the clock-tree stages 49, global routing 70, detailed routing 63 (peak 26 GB) and the ECO stage 90 (peak 32 GB); the sign-off run about 75.
