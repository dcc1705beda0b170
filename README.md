# rtc_collector

`rtc_collector` is the ray-termination and miss-shader collector of one ray-tracing core. It takes terminated rays from the traversal cluster on two 128-bit ports, numbers each ray within its originating wave, sorts the rays into bins by miss shader and payload layout, and sends each bin to the shader wave launcher as waves of up to 32 rays on a 256-bit port. Rays that need an environment lookup also leave, grouped by direction octant, on the texture port. Completions come back in any order, and scatter-back tokens leave in each wave's sequence order. It is built flat in ASAP7 at 1.06 GHz (943 ps) with 16 `fakeram_256x128` bank SRAMs, two `fakeram_256x64` octant SRAMs and two `fakeregfile_128x64` register files.

![Routed layout, run full-f](runs/full-f-routed.png)

The routed layout of run full-f, the first layout of the current RTL (macros labelled, wiring drawn by its busiest layer, the clock tree on top): the 16 bank SRAMs stand in eight pairs along the north edge with the bank slices between them, the ingress and numbering logic below the north pins at the centre, dispatch and the wave builder west of the south pins, the tracker east of them with its two register files back to back, and the coalescer with its octant SRAMs at the east end. Its placed layout by unit is `runs/full-f-place.png` and its global-route congestion `runs/full-f-congestion.png`.

## Release 1.0

Release 1.0 is commit `3b2fe76`, built and judged by run full-c: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty `build/` in a clean checkout (`runs/full-c.rst`). The run started at `cf76fc1`; its checkout moved to `748e5a8` before its clock-tree recheck ended, and, after its first ECO attempt stopped on GRT-0703, to `54f7b0b` and `3b2fe76`, where `make signoff` was run again and redid the ECO stage and everything after it. Between these commits only the ECO scripts, `signoff/pending` and records changed, and every stage is stamped with the content of its inputs, so the stages before the ECO are those that a clean run at `3b2fe76` makes. Commits after `3b2fe76` up to `c82d9fd` add records only; later ones change the floorplan, the thread counts, the ECO stage, synthesis, the tracker and bank-slice RTL, the shift constraints, the scan restitch and the clock-gate tree (below, "Changes after release 1.0"); runs full-d, full-e and full-f built and judged them from an empty `build/` (below). The release note is `doc/release.rst`. Release 1.0's AHB slave shows a two-cycle ERROR response after every reset of both domains, power-up included, although no access asked for it, so a master that parks IDLE transfers on the slave gets ERROR for an IDLE. From `75f52f4` the slave's data-phase flag follows AHB-Lite in reset too, which mends it.

The design is **not signed off**: full-c's sign-off run ends `SIGNOFF OPEN rtc_collector (not signed off): 24 passed; open: routing, slack, clocks, electrical`; record wrote its 24 figures to `runs/signoff.csv` (not applicable in a recording run), and drc, lvs, ir, power, gatesim, rtl, equiv, crossings and the rest passed. `signoff run --release` was not run, since items stay in `signoff/pending`.

## Latest sign-off: run full-f

Run full-f is `make views THREADS=8` from an empty `build/` in a new checkout of `75f52f4`, the first layout of the current RTL, whose AHB slave tracks its data phase as AHB-Lite defines it (`runs/full-f.rst`). It ran from 01:47 to 06:45 UTC (31.7 GB peak, the ECO stage). Its sign-off run, `signoff run signoff/rtc_collector.toml -j 6 --record --out build/signoff/full` as `make signoff` runs it, started from the same build at 06:34 UTC, while the last view sessions ran, with the checkout moved to `52afa8a`, which changes only the testbench, the four-state check, its bad inputs, documents and the pending rows; every stage is stamped with the content of its inputs and none ran again. `make final_checks` ran beside it. Every repair of the ECO stage ran in full-f's flow and did some work, except the second load split after the hold repair, which found no net over its threshold, so no ECO script or patch became unneeded.

The sign-off run ended `SIGNOFF FAIL rtc_collector (not signed off): 24 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`. The clocks check failed on the port registers of `core_clk`: 5 of 788 lie 58.0, 58.0 and 58.7 ps from the mean at SS, TT and FF, over the 47.15 ps window, which no pending row named. Slack ended OPEN under its rows (setup -52.1 ps at SS on 93 endpoints, hold -6.4 ps at SS on 3 endpoints in both modes), and so did electrical (3 slew misses at SS, none at TT and FF). Routing, DRC, LVS, IR (1.91%), power (197.7 mW), gatesim 24 of 24, rtl, equiv, crossings, bench, coverage and mutants passed. The lock check was not applicable in that checkout, which lies outside the project's usual parent folder; `signoff lock` in the project's checkout passed. `make final_checks` passed. The design is **not signed off**.

After the run the pending list took a row for the port registers of `core_clk` with full-f's figures (`af1dc7b`). The clocks, slack and electrical checks were run again with it on the same layout (`signoff run --only clocks,slack,electrical -j 3 --out build/signoff/rows`, 07:23 to 08:21 UTC), and all three ended OPEN: `OPEN  clocks  13 of 16 items passed` (the port registers of `core_clk` at SS, TT and FF, under the new row), `OPEN  slack  33 of 36 items passed` and `OPEN  electrical  11 of 13 items passed`. Every other check of full-f's sign-off run had passed, so the pending list now covers exactly what full-f misses.

## Earlier sign-offs: run full-e

Run full-e (`runs/full-e.rst`) was `make views THREADS=8` and `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty `build/` at `6df434e`, whose AHB slave cleared its data-phase flag only at an edge in both resets with HREADY high. Judged with its own pending rows it ended `SIGNOFF FAIL ... failed: slack, electrical`, on a hold row with nothing under it and on slew at TT and FF; with the rows corrected (`37db84d`) its slack and electrical checks ended OPEN. It met every clock item (port registers 33.0, 33.1 and 35.6 ps from the mean at SS, TT and FF) and hold at every corner (+3.1 ps at SS), with setup -40.7 ps at SS on 44 endpoints, the best figure so far, and 30, 4 and 1 slew misses at SS, TT and FF.

Run full-d (`runs/full-d.rst`) was `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty `build/` at `fbc2bf4`, before the AHB slave's repair. It ended `SIGNOFF OPEN ... open: slack, clocks, electrical`, with setup -43.5 ps at SS, hold met in both modes, port registers 59.3 ps from the mean at SS and 28, 14 and 14 slew misses at SS, TT and FF. Run eco-l (`runs/eco-l.rst`) took full-d's routed database through the ECO stage of `7579052` (the clock-buffer Vt swap, clock-pin buffers and load split) and ended `SIGNOFF FAIL ... failed: clocks; open: slack, electrical`, on a clocks row that its clock items had left empty; it met the clock items and slew at TT and FF (24 misses at SS), with setup -87.9 ps at SS and hold -10.4 ps at FF.

## Targets against results

The column full-c is release 1.0 (`3b2fe76`), the column full-e the run from an empty `build/` at `6df434e`, and the column full-f the latest run, from an empty `build/` at `75f52f4`. The figures of runs full-d and eco-l are in `runs/full-d.rst` and `runs/eco-l.rst`. Figures come from each run's sign-off run unless a stage is named.

| target | specification | full-c (release 1.0) | full-e (`6df434e`) | full-f (`75f52f4`) | state |
|---|---|---|---|---|---|
| sustained ingress and dispatch rate | 2 rays per cycle | 2.000 and 2.000 in the bench and in the gate-level runs on the final netlist | 2.0000 and 2.0000 in the bench and in each of the four gate-level workload runs on the final netlist | 2.0000 and 2.0000 in the bench; gatesim 24 of 24 on both netlists | met |
| completions and tokens | 2 per cycle (DR-1) | 2.000 and 2.000 | 2.0000 and 2.0000, bench | 2 and 2, bench | met |
| bank read, request to dispatch register | at most 6 cycles, equal for every bank | 6 for all 16 start banks, bench and final netlist | 6 (minimum and maximum 6) in the bench and in every gate-level run on the final netlist (44 runs with a bank read) | 6 (minimum and maximum 6) in the bench | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 | bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (99.5% lines, 98.3% branches, 29 of 30, 19 of 20) | bench 16 of 16, coverage 3 of 3 (99.5% lines, 98.4% branches), mutants 2 of 2 (29 of 30, 19 of 20, the two listed survivors) | bench 16 of 16, coverage 3 of 3 (99.48% lines, 98.37% branches), mutants 2 of 2 (29 of 30, 19 of 20, the two listed survivors) | met |
| gate-level bench | every run on both netlists | gatesim 24 of 24 | gatesim 24 of 24 | gatesim 24 of 24 | met |
| netlist equal to RTL and synthesis | proved | rtl 7 of 7 (8 of 96,636 compare points rest on 20,000 random cycles), equiv 6 of 6 | rtl 7 of 7 (8 of 97,761 compare points rest on 20,000 random cycles), equiv 6 of 6 | rtl 7 of 7 (8 of 97,758 compare points rest on 20,000 random cycles), equiv 6 of 6 | met |
| crossings | every crossing listed and proved | 7 of 7 | 7 of 7 | 7 of 7 | met |
| cell count | at most 310,000, twice the planned size (corrected at trial synthesis from 50,000 to about 155,000; `N_BINS` 16 gave 150,336) | 154,297 synthesized (140,006 without buffers), 150,975 placed | 156,722 standard cells synthesized (143,204 without buffers), 153,638 placed, 167,775 on the final database | 157,115 standard cells synthesized (143,454 without buffers), 153,914 placed, 167,971 on the final database | met |
| outline, starting utilization | at most 103,032 um2, 48% | 636 x 162 um, 49% | 636 x 162 um, 49% placed, 51% final | 636 x 162 um, 49% placed, 51% final | met |
| placed setup slack (trial target) | no worse than -47 ps at SS | -101.7 ps | -49.0 ps (a 32-bit counter's carry chain; -9.6 ps after the tree) | -27.4 ps | met in full-d and full-f, missed by 2 ps in full-e |
| port registers | within 47 ps of the mean at SS and FF | 37.6 / 32.7 ps at the tree; 99.0 ps at SS, 89.8 at TT, 84.1 at FF on the final database | 30.1 / 25.8 ps at the tree; 33.0 ps at SS, 33.1 at TT, 35.6 at FF on the final database, none over | 37.7 / 21.1 ps at the tree; 58.0 ps at SS, 58.0 at TT, 58.7 at FF on the final database (5 of 788 over) | met in full-e, missed in full-f (5 of 788), in `signoff/pending` |
| clock-pin slew at TT | at most 60 ps | 156.9 ps, 98 of 31,166 pins over | 47.1 ps, no pin over | 48.8 ps, no pin over | met in full-e and full-f |
| SRAM clock lead at FF | 60 to 100 ps | 43.4 to 84.8 ps | 42.6 to 89.3 ps at the tree (two SRAMs under 60 ps) | 49.1 to 88.5 ps at the tree (one SRAM under 60 ps) | missed at two SRAMs in full-e and one in full-f |
| hold buffers | a few thousand | 5,681 functional and 1,445 shift | 2,744 tree, 49 shift mode, 342 ECO stage (the global route's repair not counted) | 2,684 tree, 22 shift mode, 161 ECO stage (the global route's repair not counted) | met |
| global-route overflow | none | 0 on every layer | 0 on every layer | 0 on every layer | met |
| setup on the final database | 0 ps at every corner | -89.8 ps at SS (867 of 64,768 endpoints, TNS -26.6 ns) | -40.7 ps at SS (44 of 65,899 endpoints, TNS -0.75 ns), +66.3 ps at TT, +126.0 ps at FF | -52.1 ps at SS (93 of 65,897 endpoints, TNS -1.35 ns), +85.3 ps at TT, +145.1 ps at FF | missed at SS, in `signoff/pending` |
| hold on the final database | 0 ps in both modes | -22.4 ps at SS, -5.8 at TT, -17.5 at FF (84, 18 and 257 endpoints) | +3.1 ps at SS, +7.9 at TT, +6.1 at FF in both modes | -6.4 ps at SS (3 endpoints) in both modes, +9.6 at TT, +1.3 at FF | met in full-e, missed at SS in full-f, in `signoff/pending` |
| slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at every port | 39 slew misses at SS (worst 370 ps), no capacitance miss, every port buffered | 30 slew misses at SS (worst 519 ps), 4 at TT and 1 at FF; no capacitance miss | 3 slew misses at SS (worst 343 ps), none at TT and FF; no capacitance miss | slew missed at SS, in `signoff/pending` |
| LVS, IR drop, power | clean, at most 3% | LVS 7 of 7, IR 2 of 2, power 4 of 4 | LVS 7 of 7, IR 2 of 2 (1.92%), power 4 of 4 (197.8 mW) | LVS 7 of 7, IR 2 of 2 (1.91%), power 4 of 4 (197.7 mW) | met |
| ECO stage | fixes the last violations | setup -117.3 to -89.8 ps at SS; hold -20.2 / -36.7 to -22.4 / -17.5 ps; 1 router marker | setup -70.7 to -40.7 ps at SS; hold -8.7 to +6.1 ps at FF; port registers 47.2 to 33.0 ps at SS; 0 router markers | setup -63.3 to -52.1 ps at SS; hold -3.7 ps at FF to -6.4 ps at SS; port registers 77.2 to 58.9 ps at SS; 0 router markers | run, setup not closed |
| detailed route, DRC | clean | routing 5 of 6: one M4 spacing marker; drc 3 of 3 | routing 6 of 6, drc 3 of 3 | routing 6 of 6, drc 3 of 3 | met |

The sign-off run is `make signoff`'s `signoff run signoff/rtc_collector.toml -j 6 --out build/signoff/full` (with `--record` in full-c, full-d, full-e and full-f); `make final_checks` then runs the project's own checks on the final layout. In full-f all passed: SLVT 1.82% of 167,971 standard cells, the abstract check, the floorplan check 22 of 22 and the chain check 24 of 24 on the final database, the shift through all 16 chains on the final netlist, and the four-state check (458 samples over its four power-ups). `make views` took 4 hours 58 minutes, and the sign-off run 69 minutes.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/completion_protocol.rst`), the design review table (`doc/design_review.rst`), the Murphi models of the completion protocol, the RTL at `N_BINS` = 16 with its registered core reset copies, the testbench with its reference model, both mode SDCs, synthesis with every register named after the RTL, floorplan and power grid, scan insertion and relinking in tree order, placement with the synthesis buffers removed and a buffer at each port, the clock tree with gates at their registers, hold repair in both modes, the scan-enable tree repaired in every repair, global routing without overflow, detailed routing, the ECO stage that routes the block again, fill, GDS and the hand-off views, with the integration notes (`doc/integration.rst`).

Closed in run full-f, from an empty `build/` with the current RTL: detailed routing, DRC and LVS, global-route overflow, hold at TT and FF in both modes, clock-pin slew, slew at TT and FF, the placed setup trial target, the cell ceiling, IR drop and power. Run full-e, with the RTL before `75f52f4`, also met the port registers and hold at SS.

Open, each but the SRAM clock lead, the AHB power-up condition and the mutants with a row in `signoff/pending`:

- Setup at SS: -52.1 ps on 93 endpoints (TNS -1.35 ns) in full-f, with TT and FF met; the best figure is full-e's -40.7 ps (44 endpoints). The worst paths are the bank slices' port 0 write valid into another slice's entry clock-gate enables and `tex_ready` into the coalescer's clock-gate enables. Earlier: full-d -43.5 ps, eco-l -87.9 ps, eco-h -98.3 ps, full-c -89.8 ps. The ECO stage's route moves setup by up to 43 ps from its estimates (full-f -35.1 to -52.1 ps, full-e -29.3 to -40.7 ps, eco-l -44.7 to -87.9 ps). The RTL branches for these causes (`setup-rtl`, `setup-rtl-2`, runs copies-1 and copies-2) are not merged, since their placements came out worse (`runs/copies-1.rst`).
- Hold at SS: -6.4 ps on 3 endpoints in both modes in full-f, from bank 8's SRAM into its `r3_data` registers, whose clock passes bank 8's capture clock gate. The ECO stage's hold repair met them on estimated wires (+10.1 ps) and its route took 16.5 ps back. A second ECO round was not run. Full-e met hold at every corner.
- Port registers of `core_clk`: 5 of 788 at 58.0 to 58.7 ps from the mean in full-f, over the 47.15 ps window, with `u_ingress0.input_data[91]` the latest. The ECO stage swapped their leaf clock buffers to SLVT, which took them from 77.2 to 58.9 ps at SS; its port-register balance (`ECO_PORT_BALANCE=1`) is off by default since run eco-k, where it did not settle. Full-e met the window (33.0 ps).
- Slew: 3 data pins over 320 ps at SS in full-f (worst 343 ps at `_163145_/B1`), none at TT and FF; full-e had 30, 4 and 1 at the inputs of the ECO stage's load-split buffers. No capacitance miss.
- The SRAM clock lead at FF is under 60 ps at one SRAM (49.1 ps at the least, at full-f's tree).
- At power-up the AHB slave's data-phase flag becomes known at the first `fab_clk` edge at which `ahb_hready` is high (Interface specification, Resets). On a bus whose data-phase multiplexor starts with this slave's data phase open, and whose master then never sees HREADY high before the release, the first response after the release can be an ERROR. AHB-Lite asks every slave to hold HREADYOUT high during reset; this slave holds it low, as the interface specification states, so that an access accepted in reset ends with ERROR.
- Two mutants survive, and no port-level test from the specification can catch them: the write enable of coalescer SRAM 1 stuck at 1 (the stray write lands only in the row just read, which is consumed) and the reset guard of one BIN_TABLE write enable (a write in flight lands on the first reset edge and the next edge clears it).
- `signoff run --release` was not run, since items stay in `signoff/pending`; release 1.0 stays full-c's.
- The integration notes (`doc/integration.rst`) describe full-f's views (`make compare_views` and `scripts/integration_tables.py` on full-f's build and sign-off output), which come from a layout that misses the port registers, setup, hold and slew as above.

## Changes after release 1.0

Figures in this section name their runs (`runs/eco-l.rst`, `runs/full-d.rst`, `runs/eco-k.rst`, `runs/route-d.rst`, `runs/route-e.rst`, `runs/tracker-1.rst`, `runs/shift-1.rst`, `runs/chainend-1.rst`, `runs/sel-1.rst`, `runs/tree-h.rst`, `runs/comb-1.rst`, `runs/eco-g.rst`, `runs/eco-h.rst`, `runs/eco-i.rst`, `runs/eco-j.rst`, `runs/grbal-2.rst`, `runs/hb-1.rst`, `runs/copies-1.rst`); run full-d is the first `make signoff` from an empty `build/` after `3b2fe76`.

- Floorplan (`6736cfc`): the two coalescer SRAMs stand 0.96 um apart. Abutted, the upper one's lowest pin lay 48 nm from the lower one's M4 obstruction, where full-b, full-c and route-d each left the router's one marker. Run route-e routed fp-1's placement with the gap and left no marker (`route markers: 0`). Its ECO stage (eco-f), which routes the whole block again, left one M2 marker at bank 7's SRAM, where full-b had one.
- Thread counts (`2d867b6`): placement is pinned at 4 threads, since it took as long at 8 (route-d) as at 4 (fp-1); the clock tree, routing and the ECO stage stayed at 8 (until `da069aa`, below).
- ECO stage (`b3b991e`): the port registers are balanced again on the extracted clock wires before the repairs (five rounds of moves), and a clock buffer left without loads by the balance is removed. Eco-e's route had stopped on such a buffer (DRT-0222); a probe on route-d's database removed exactly that one. On route-e's database (run eco-f) the port registers were 84.8 ps from the mean at SS once extracted (186 of 789 over the 47.15 ps window); after the balance and the route of the whole block they were within 44.4 ps at SS and 30.6 ps at FF, none over, for the first time on a routed database. Setup went from -92.8 to -124.7 ps at SS, hold to -12.7 ps at SS and -21.9 ps at FF, and slew misses from 42 to 106. The worst setup paths are fabric-to-core crossings that the shift-mode hold repair filled with about fifty buffers each, because the shift constraints time the two clocks together, with hold on the crossings, and the core clock arrives about 640 ps after the fabric clock; the fix (no hold check between the clocks in shift mode, where the scan flip-flops capture SI and no chain crosses) was not run. The sign-off run of eco-f (`make signoff THREADS=8` in route-e's build at `b3b991e`) ended `SIGNOFF FAIL rtc_collector (not signed off): 24 passed; failed: record; open: routing, slack, clocks, electrical`: port skew passed at every corner, hold missed at 1, 8 and 175 endpoints at SS, TT and FF (full-c: 84, 18 and 257), setup -124.7 ps, clock slew 140.5 ps at TT, 96 slew misses at SS, and one M2 marker at bank 7's SRAM; `record` failed because its setup slack and wire length differ from full-c's recorded figures (`runs/route-e.rst`). A hold margin of 35 ps was tried in eco-d (67,854 hold buffers, SS setup -178.2 ps, DPL-0036), so the margin stays 10 ps.
- Synthesis (`9fe9650`) runs on one thread. Full-b, full-c and route-d gave 153,952, 154,297 and 153,997 cells from the same inputs: `splitnets` creates its nets in the order of their memory addresses, which the parser and worker threads changed from run to run. With one thread two runs in one checkout gave identical netlists, but a checkout at another path or environment can still give another netlist (154,127 against 154,247 cells in two folders).
- Tracker (`f92f225`, `3a89b48`): the issue of a queue entry reads a registered room test (`run_full_q`) and a one-hot copy of the queue head, so the entry clock-gate enables no longer wait on the run-queue sum. Behaviour is unchanged, which two assertions check in every cycle of the testbench. Placed setup at SS went to -16.0 ps (tracker-1) and -7.3 ps (head-1, `make place` at `3a89b48`), from -45.0 ps (fp-1) and -94.5 ps (route-d). After the tree the tracker's enables still missed by about 100 ps (tracker-1, head-1); after global route (head-1, -147.1 ps at SS) none is among the misses, which are led by scan links that the restitch draws across the die to the scan ports and by the texture port's `tex_ready` into the coalescer's clock-gate enables. Head-1 was not routed.
- Shift constraints (`cc36cad`): the clock crossings keep the functional mode's 943 ps bound and lose their hold check in shift mode too. The library's SDFH cells have a D-pin hold arc with no condition on SE, so the case analysis on SE left the crossings timed, and with the core tree about 580 ps later than the fabric tree the shift-mode hold repair filled them with buffers (eco-f's worst paths). No chain crosses the clocks. In run shift-1 the tree stage's shift-mode repair added 105 hold buffers instead of 1,486; shift-mode hold before it went from -553.1 to +8.9 ps at SS.
- Scan restitch (`2271b66`): each chain starts and ends on the free flip-flop nearest its own ports (about 73 um away on the core clock), which took the scan-port paths from -148.5 ps (`scan_out[8]`) and -141.3 ps (`scan_in[7]`) to +263.4 and +201.1 ps at the tree (chainend-1), with the chain check at 24 of 24.
- Bank slices (`d4af580`): register W carries the bank hits decoded, four copies of the port 0 hit for each bank, and each quarter of an entry, and of the SRAM write data, takes its select from a registered one-hot copy (instances of `rtc_select_copy`, 336, counted in synthesis). Placed setup at SS went from -7.3 to +1.0 ps (sel-1) for 2,984 more cells (157,294 synthesized). Bench, coverage, mutants (the same two survivors), the four-state check and the gate-level runs on the synthesized and placed netlists (comb-1) passed.
- Clock gates (`90acb05`, `6f16bd2`, `bfe5d1c`): a gate that drives more than 40 registers is cloned (513 gates instead of 147), the gate balance runs up to six passes, and the global-route stage balances the gates again on its routed estimates. On head-1's netlist (tree-h) setup after global route went from -147.1 to -70.4 ps at SS, for 3,116 hold buffers in the global-route repair instead of 215.
- Run comb-1 (`make route THREADS=8` at `215c1bd`, all of the above, from sel-1's placement): setup -48.4 ps at SS after the tree, -67.8 ps (TNS -1.6 ns) after global route with hold met at SS and FF, +111.0 ps at FF, no overflow, the SRAM clock lead at FF inside its window (60.2 to 89.2 ps), and 8,855 hold buffers in all. The misses left after global route are `tex_ready` into the coalescer's clock-gate enables and the ingress port register's fanout into the numbering's count lookup. Its detailed route left no marker, and timed on extracted wires before any ECO (as the ECO stage times its first extraction) it gives -73.7 ps at SS on 124 endpoints (TNS -3.3 ns) against route-e's -92.8 ps on 1,141 (TNS -29.5 ns), and hold -27.5 ps at SS and -15.0 ps at FF against -42.4 and -25.9 ps. The ECO stage and the sign-off run were not run on it.
- ECO stage route modes (`d2490d2`, `613e1b0`, `543090f`): `ECO_ROUTE` chooses how the repairs are routed. `full` (then the default) destroys every signal wire and routes the block again from a new global route; `changed` routes only the changed nets, globally and in detail; `guides` routes the changed nets globally, keeps every other net's global route of the routed stage, and routes the whole block in detail again along them. The incremental global route now opens before the port-register balance, and the setup repair removes no buffer while it is open. On comb-1's routed database: `changed` (eco-g, at `d072530` as `ECO_FULL_REROUTE=0`) ended its route with 902 markers at the ingress pins and 24 unrouted nets of the port-register balance, and its setup repair stopped on GRT-0703 at the first move; `full` (eco-h) went from -69.6 ps with hold met on estimates to -98.3 ps, hold -50.7 ps at FF and 9 markers once routed; `guides` (eco-i) ran its repairs to the end without GRT-0703 and routed the changed nets globally in 24 minutes, and was stopped for memory in its detailed route, so its routed result is not known.
- Run eco-h, the sign-off of the design at `d072530` from comb-1's routed database (`runs/eco-h.rst`).
- Run eco-j (`37d2c3c`, `ECO_ROUTE=guides`, alone on the machine, from comb-1's routed database): the repairs gave eco-h's figures on estimates, and the detailed route along the kept guides ended its twelve passes with 834 markers (178 shorts), every one under the ingress pins (x 300 to 360 um, y 140 to 160 um), so it was stopped before its sign-off run (`runs/eco-j.rst`). That window of 60 by 27 um held 2,938 hold buffers after comb-1's route, nearly all on the ingress inputs in strings of about eight BUFx2, and the ECO stage put 1,550 of its 2,825 hold buffers there. `full` stayed the default until `da069aa`.
- Hold delay cells (`c66290a`, merged as `a1a5c0a`): the flow bars every `*xp*` cell, which barred the kit's HB delay cells too, so the ingress inputs took strings of about eight BUFx2. Each hold repair now may use HB1xp67 to HB4xp67 (LVT). From comb-1's placement at 4 threads the tree stage put in 3,576 hold cells instead of 7,034 (hb-0, the same flow without them), shift mode 55 instead of 76, and the global-route stage 257 (grbal-2: 1,789) in 56 minutes, with setup after the recheck (-48.4 ps) and after global route (-69.6 ps) as before; its detailed route left no marker after six passes in 54 minutes (`runs/hb-1.rst`). It was not extracted then; run eco-k (below) took it through the ECO stage.
- RTL comparison (`af2aa55`): `scripts/rtl_equiv.sh` proves modules equivalent between two RTL folders in SBY miters (below, under "Running"), with a bad input in CI.
- Global-route gate balance (`3c5d6ab`, merged as `aecc0f1`): the balance after global route leaves alone the 64 gates whose registers capture SRAM read data alone, and a gate's register is looked up past the tree's dummy loads. From comb-1's tree (grbal-2, 4 threads) the stage put in 1,789 hold buffers instead of 2,256 and took 5,134 s instead of 7,802 s at 8 threads, with setup (-68.1 ps) and hold as before (`runs/grbal-2.rst`).
- Thread counts and ECO route (`da069aa`): the clock tree and the global route are pinned at 4 threads (`TREE_THREADS`) like placement, since the tree took as long at 8 (1,622 s in comb-1, 1,710 s at 4 in hb-1) and the global route longer (7,802 s at 8, 5,134 s at 4 in grbal-2); detailed routing and the ECO stage stay at `THREADS`. The ECO stage's default route is now `guides`, which keeps the routed stage's global route and clock wiring.
- Run eco-k (`da069aa`, hb-1's routed database, `runs/eco-k.rst`): extracted before any change, hb-1's route timed at -61.4 ps at SS (TNS -3.5 ns) with hold -17.7 ps at SS and -5.0 ps at FF, against comb-1's -73.7, -27.5 and -15.0 ps. The ECO stage's route along the kept guides converged without a marker in eight passes (41 minutes), with 1,512 hold cells in the ingress window. Its port-register balance did not settle (66.4 ps from the mean at SS before it, 100.3 ps after six passes) and left 672 hold endpoints down to -132.7 ps, whose hold cells took setup to -100.8 ps at SS once routed (the numbering's `queue_empty` into its output records, through two HB4xp67 of this stage); hold ended at +5.0 ps at SS and -4.7 ps at FF. The full sign-off run was stopped by the kernel for memory beside the detailed route of run full-d; the layout checks, run alone (`signoff run --only routing,drc,lvs,antenna`), passed LVS 7 of 7 and DRC 3 of 3, and routing failed only on its pending row, which had nothing left under it.
- ECO port-register balance off by default (`641b2aa`), from eco-k; `ECO_PORT_BALANCE=1` runs it.
- ECO clock and slew repairs (`7579052`, `ac9a4c6`), run eco-l (`runs/eco-l.rst`): after its first extraction the ECO stage swaps the leaf buffer of each port register more than 40 ps late at SS, and the buffer above it, to SLVT (same outline, nothing moves), hangs every register clock pin over 55 ps at SS on a BUFx4 beside it, and moves the loads over 288 ps of each data net onto a buffer at their centroid (`ECO_PORT_SPEED`, `ECO_SINK_SLEW`, `ECO_LOAD_SPLIT`, each on by default). On full-d's routed database the port registers went from 58.3 to 41.4 ps from the mean at SS (three clock buffers swapped), 14 clock pins got buffers, and 58 nets were split. Once routed and signed off, the clock check's items all passed and slew passed at TT and FF, while setup at SS went to -87.9 ps and hold at FF to -10.4 ps (above). `94d6ffa` had turned the load split off, since 13 of the 24 pins left over at SS are its buffers' inputs; `ac9a4c6` turned it on again once the sign-off run showed no miss left at TT and FF.
- Integration notes (`bf9563e`, `3a3b101`): the figures of `doc/integration.rst` come from run full-f's views, sign-off run and `make compare_views`, and `scripts/integration_tables.py` prints its tables of insertion delay, abstract against block, scan chains and power from a build folder and a sign-off folder.
- AHB slave (`6df434e`): with both domains in reset, an edge at which `ahb_hready` is high ends the slave's open data phase, unless an address phase was accepted at that edge or the one before. A master that parks IDLE transfers on the slave gets a zero-wait OKAY after a reset of both domains, and in test mode `ahb_hreadyout` follows `fab_rst_n` (Interface specification, Resets). The bench's reset_both run powers up with the master parked and resets both domains ten more times with it parked, four times in test mode (`3aaafe9`); with the slave of `78ef2d9` it fails with 26 errors. The four-state check parks the master too and checks the slave's flag and state directly (`512f572`), with a bad input whose flag never clears.
- AHB slave (`75f52f4`): the data-phase flag follows AHB-Lite. At every `fab_clk` edge at which `ahb_hready` is high, in reset as out of it, it takes the address phase accepted there, and otherwise it holds until the slave's own HREADYOUT ends the phase; the hold-off flop of `6df434e` is gone. The testbench gives `ahb_hready` from a data-phase multiplexor register, so HREADY is the slave's HREADYOUT in its data phases, in reset too (`70c0961`). Its reset_both run powers up from the unknown start in test mode with the master parked before the falls, and parks the master from before the falls and from the first fabric edge in both resets, in both modes; with the slave of `6df434e` and Verilator's random initial values it failed at 17 of 60 seeds, and the mended slave passed all 60. The four-state check powers up four times from an all-X start (both modes, both parking starts) and fails on the slave of `6df434e`.
- Sign-off limits and pending list (`6df434e`): `signoff/rtc_collector.limits.toml` is the locked limits file, whose cell ceiling is 310,000 (the planned size corrected at trial synthesis). The pending rows name single items (`setup/func/SS`, `hold/*/FF`, `slew/*/SS`), so that a miss of any other item fails the run.
- Interface specification (`3aaafe9`): the texture-port latency for each `ENV_AGE_LIMIT`, which rays a partial wave takes, ties between rays accepted at one edge, the fields of invalid slots, and the traffic of the rate with the figures for rays at random over the bins (`runs/bins-random.rst`).

## Running

Required tools: `signoff` (the sign-off command of this machine; only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, SBY with Yices (for `scripts/rtl_equiv.sh` and its bad input in CI), and Rumur (Debian package `rumur`) for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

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

`scripts/rtl_equiv.sh REFERENCE_RTL REVISED_RTL` compares `rtc_numbering` (at `N_BINS`, 16 by default), `rtc_bank_slice` (at every `BANK` from 0 to 15), `rtc_dispatch` and `rtc_env_coalescer` between two RTL folders. You can take either folder from a commit with `git archive`. Each module is proven in an SBY miter by k-induction, or where induction does not close, checked from reset to a bounded depth that the result line gives. The ports must match by name and width, and every output must be equal from the first reset edge on, with `scan_en` low. Registers of the same name are paired, clock gates become clock enables on both sides, and the memory wrappers are black boxes whose read data both versions share. Undefined bits read as 0 in both versions, as in synthesis. `EQUIV_MODULES` limits the run to some of the four modules. Anything not proven, including a missing tool or a time-out, fails the run.

`build/` may be a link to a folder elsewhere. Every stage is redone when the content of its inputs changes. A clean clone ran `.ci/run` with an empty `HOME` in 23 minutes (1,357 s) on this machine at commit `70c0961`, beside the clock-tree stage of run full-f, and passed (`ci: all checks passed`; bench, coverage and mutants, the four-state check's four power-ups, every bad input failed as expected). Earlier clean clones passed at `3f1ea77` in 1,546 s, at `b407cf7` in 1,485 s and at `94d6ffa` in 1,257 s. The flow pins its thread counts: placement, the clock tree and the global route run at 4 threads (`PLACE_THREADS`, `TREE_THREADS`), detailed routing and the ECO stage at `THREADS` (8 in `make signoff THREADS=8`); a run at other counts gives other results. Synthesis runs on one thread and repeats exactly in one checkout, but a checkout at another path can give another netlist (`9fe9650`); full-d's, in a new checkout, had sel-1's 157,294 cells. In run full-f (`make views THREADS=8` from an empty `build/`, then the sign-off run), synthesis and placement took about 45 minutes, the clock-tree stages 39 (4 threads), global routing 58 (4 threads, 5.7 GB), detailed routing 53 (25.9 GB), the ECO stage 86 (31.7 GB), fill, GDS and the views about 12, and its sign-off run 69 minutes (`-j 6`). `ECO_ROUTE` (`full`, `changed`, `guides`) sets the ECO stage's route; `guides` is the default. `ECO_PORT_BALANCE=1` balances the port registers again in the ECO stage; it is off by default. `ECO_PORT_SPEED=0`, `ECO_SINK_SLEW=0` and `ECO_LOAD_SPLIT=0` turn off the ECO stage's clock-buffer Vt swap, clock-pin buffers and load split. In run eco-l the ECO stage took 84 minutes (31.8 GB, its detailed route 46 minutes) and its sign-off run 64.
