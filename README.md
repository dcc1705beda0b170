# rtc_collector

`rtc_collector` is the ray-termination and miss-shader collector of one ray-tracing core. It takes terminated rays from the traversal cluster on two 128-bit ports, numbers each ray within its originating wave, sorts the rays into bins by miss shader and payload layout, and sends each bin to the shader wave launcher as waves of up to 32 rays on a 256-bit port. Rays that need an environment lookup also leave, grouped by direction octant, on the texture port. Completions come back in any order, and scatter-back tokens leave in each wave's sequence order. It is built flat in ASAP7 at 1.06 GHz (943 ps) with 16 `fakeram_256x128` bank SRAMs, two `fakeram_256x64` octant SRAMs and two `fakeregfile_128x64` register files.

![Routed layout, run full-g](runs/full-g-routed.png)

The routed layout of run full-g (macros labelled, wiring drawn by its busiest layer, the clock tree on top): the 16 bank SRAMs stand in eight pairs along the north edge with the bank slices between them, the ingress and numbering logic below the north pins at the centre, dispatch and the wave builder west of the south pins, the tracker east of them with its two register files back to back, and the coalescer with its octant SRAMs at the east end. Its placement and global route are run full-f's: the placed layout by unit is `runs/full-f-place.png` and the global-route congestion `runs/full-f-congestion.png`.

## Status

The design is **not signed off**.

`make signoff` from a clean checkout of `7cb51a8`, on two machines outside this project's runs, failed functional hold at SS, TT and FF (-5.7 ps at SS on 17 endpoints, `u_numbering.s2_pair` into the numbering entries' `entry_pair` registers; -2.6 ps at TT, -1.8 ps at FF) and three more slack items, none of them on the pending list. That layout is not run full-g's: synthesis can give another netlist in a checkout at another path (below, under "Running"), and run full-g's build held run full-f's stages. The ECO stage's later pass repaired hold with a 5 ps margin on estimates of its own cells' wires, routed its changes, and ended on the extraction after that route without repairing hold again.

From `0e17859` the ECO stage has a third pass, the hold pass (`6_2_eco.odb`, described under "Running"), which repairs hold on the extracted wires while either mode misses hold at SS or FF, and routes only what it changed. Run full-h (`runs/full-h.rst`), a clean build in this project's checkout (stages up to the detailed route made at `7cb51a8`, whose stage inputs are the same, and the ECO stage at `0e17859`), is the first to run it. Its layout is another than full-g's (157,059 standard cells synthesized against 157,115). Its first pass ended on setup -39.2 ps at SS and hold -3.2 ps at FF in both modes on the extracted wires. Its later pass ended on hold -5.7 ps at SS (51.4 ps in all) and -1.8 ps at FF in both modes, the figures of the failed clean-checkout sign-off, and on setup -50.8 ps at SS. Its hold pass then ran one round (89 hold cells, 329 nets routed again, 0 router markers), and the extraction after it gave hold +9.7 ps at SS and +10.0 ps at FF in both modes, with setup at SS unchanged at -50.8 ps. The slack group of the sign-off on full-h's final database (`signoff run signoff/rtc_collector.toml --only slack -j 6 --out build/signoff/slack`) passed hold at every corner in both modes (+9.7 ps at SS, +12.2 at TT, +10.0 at FF) and left setup at SS open under its pending row, at -50.8 ps on 27 of 65,897 endpoints (TNS -0.42 ns); the full sign-off run of full-h was not made, so its other checks are not judged. The routed layout of run full-h is `runs/full-h-routed.png`.

Run full-g (`runs/full-g.rst`) is the last layout with a sign-off run: `SIGNOFF OPEN rtc_collector (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`, with setup at SS in functional mode (-34.9 ps on 88 of 65,897 endpoints, TNS -1.14 ns) the one open item, under its row in `signoff/pending`. It was made by the flow at `cb7b911`, before the hold pass, in a build folder that held run full-f's stages up to the detailed route and the first pass's database of an earlier attempt (`3e6e58e`), byte for byte full-f's; `make views THREADS=8` ran the second pass, fill, GDS and the views, and the sign-off run followed with the checkout at `e0445ad`. A clean checkout does not repeat that layout, so its figures below describe run full-g alone.

Release 1.0 is commit `3b2fe76`, built and judged by run full-c with `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty `build/` (`runs/full-c.rst`, `doc/release.rst`). Its sign-off run ended `SIGNOFF OPEN rtc_collector (not signed off): 24 passed; open: routing, slack, clocks, electrical`. Release 1.0's AHB slave shows a two-cycle ERROR response after every reset of both domains, power-up included, so a master that parks IDLE transfers on the slave gets ERROR for an IDLE. From `75f52f4` the slave's data-phase flag follows AHB-Lite in reset too, which mends it. `signoff run --release` has not been run, since items stay in `signoff/pending`.

## Targets against results

Figures come from each run's sign-off run unless a stage is named.

| target | specification | full-c (release 1.0, `3b2fe76`) | full-g (`cb7b911`) | state |
|---|---|---|---|---|
| sustained ingress and dispatch rate | 2 rays per cycle | 2.000 and 2.000 in the bench and in the gate-level runs on the final netlist | 2.0000 and 2.0000 in the bench; gatesim 24 of 24 on both netlists | met |
| completions and tokens | 2 per cycle (DR-1) | 2.000 and 2.000 | 2 and 2, bench | met |
| bank read, request to dispatch register | at most 6 cycles, equal for every bank | 6 for all 16 start banks, bench and final netlist | 6 (minimum and maximum 6) in the bench | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 | bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (99.5% lines, 98.3% branches, 29 of 30, 19 of 20) | bench 16 of 16, coverage 3 of 3 (99.48% lines, 98.37% branches), mutants 2 of 2 (29 of 30, 19 of 20, the two listed survivors) | met |
| gate-level bench | every run on both netlists | gatesim 24 of 24 | gatesim 24 of 24 | met |
| netlist equal to RTL and synthesis | proved | rtl 7 of 7 (8 of 96,636 compare points rest on 20,000 random cycles), equiv 6 of 6 | rtl 7 of 7 (8 of 31,542 register next states rest on 64 random runs of 20,000 cycles), equiv 6 of 6 | met |
| crossings | every crossing listed and proved | 7 of 7 | 7 of 7 | met |
| cell count | at most 310,000, twice the planned size (corrected at trial synthesis from 50,000 to about 155,000; `N_BINS` 16 gave 150,336) | 154,297 synthesized (140,006 without buffers), 150,975 placed | 157,115 standard cells synthesized (143,454 without buffers), 153,914 placed, 168,024 on the final database | met |
| outline, starting utilization | at most 103,032 um2, 48% | 636 x 162 um, 49% | 636 x 162 um, 49% placed, 51% final | met |
| placed setup slack (trial target) | no worse than -47 ps at SS | -101.7 ps | -27.4 ps | met |
| port registers | within 47 ps of the mean at SS and FF | 37.6 / 32.7 ps at the tree; 99.0 ps at SS, 89.8 at TT, 84.1 at FF on the final database | 37.7 / 21.1 ps at the tree; 35.2 ps at SS, 32.3 at TT, 30.7 at FF on the final database, none over | met |
| clock-pin slew at TT | at most 60 ps | 156.9 ps, 98 of 31,166 pins over | 48.3 ps, no pin over | met |
| SRAM clock lead at FF | 60 to 100 ps | 43.4 to 84.8 ps | 49.1 to 88.5 ps at the tree (one SRAM under 60 ps) | missed at one SRAM |
| hold buffers | a few thousand | 5,681 functional and 1,445 shift | 2,684 tree, 22 shift mode, 161 and 16 in the ECO stage's two rounds (the global route's repair not counted) | met |
| global-route overflow | none | 0 on every layer | 0 on every layer | met |
| setup on the final database | 0 ps at every corner | -89.8 ps at SS (867 of 64,768 endpoints, TNS -26.6 ns) | -34.9 ps at SS (88 of 65,897 endpoints, TNS -1.14 ns), +86.7 ps at TT, +145.1 ps at FF | missed at SS, in `signoff/pending` |
| hold on the final database | 0 ps in both modes | -22.4 ps at SS, -5.8 at TT, -17.5 at FF (84, 18 and 257 endpoints) | +11.1 ps at SS, +10.4 at TT, +3.7 at FF in both modes | met |
| slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at every port | 39 slew misses at SS (worst 370 ps), no capacitance miss, every port buffered | no slew or capacitance miss at any corner (worst 309 ps at SS), every port buffered | met |
| LVS, IR drop, power | clean, at most 3% | LVS 7 of 7, IR 2 of 2, power 4 of 4 | LVS 7 of 7, IR 2 of 2 (1.91%), power 4 of 4 (197.7 mW) | met |
| ECO stage | fixes the last violations | setup -117.3 to -89.8 ps at SS; hold -20.2 / -36.7 to -22.4 / -17.5 ps; 1 router marker | first round: setup -63.3 to -52.1 ps at SS, hold -3.7 ps at FF to -6.4 ps at SS, port registers 77.2 to 58.0 ps at SS; second round: setup -52.1 to -34.9 ps at SS, hold -6.4 to +11.1 ps at SS and +1.3 to +3.7 ps at FF, port registers 58.0 to 35.2 ps at SS; 0 router markers after each | run, setup not closed |
| detailed route, DRC | clean | routing 5 of 6: one M4 spacing marker; drc 3 of 3 | routing 6 of 6 (0 router markers), drc 3 of 3 | met |

The sign-off run is `make signoff`'s `signoff run signoff/rtc_collector.toml -j 6 --out build/signoff/full` (with `--record` in full-c and full-g); `make final_checks` then runs the project's own checks on the final layout. In full-g all passed: SLVT 1.84% of 168,024 standard cells, the abstract check, the floorplan check 22 of 22 and the chain check 24 of 24 on the final database, the shift through all 16 chains on the final netlist, and the four-state check (458 samples over its four power-ups). The figures of the runs between release 1.0 and full-g are in their records (`runs/runs.rst`).

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/completion_protocol.rst`), the design review table (`doc/design_review.rst`), the Murphi models of the completion protocol, the RTL at `N_BINS` = 16 with its registered core reset copies, the testbench with its reference model, both mode SDCs, synthesis with every register named after the RTL, floorplan and power grid, scan insertion and relinking in tree order, placement with the synthesis buffers removed and a buffer at each port, the clock tree with gates at their registers, hold repair in both modes, the scan-enable tree repaired in every repair, global routing without overflow, detailed routing, the ECO stage's two rounds, fill, GDS and the hand-off views, with the integration notes (`doc/integration.rst`).

Closed in run full-g, a layout that a clean checkout does not repeat: every sign-off check but setup at SS, among them hold at every corner in both modes, the port registers of both clocks, clock-pin slew, slew and capacitance, routing, DRC, LVS, IR drop and power; the placed setup trial target, the cell ceiling and the project's own checks on the final layout.

Open:

- Setup at SS: -34.9 ps on 88 endpoints (TNS -1.14 ns) in full-g, the best figure so far (full-e -40.7 ps, full-f -52.1 ps), with TT and FF met; in `signoff/pending`. The worst paths run from bank 0's port 0 write valid into the entry clock-gate enables of banks 0, 1, 3, 4 and 5, which are checked against the gate's own clock, one gate level ahead of its registers, and from `tex_ready` into the coalescer's clock-gate enables. The ECO stage's second round delayed the clocks of the seven worst gates, and its route of the changed nets took 14.5 ps of its repair back (-20.4 ps on estimates). The RTL branches for these causes (`setup-rtl`, `setup-rtl-2`, runs copies-1 and copies-2) are not merged, since their placements came out worse (`runs/copies-1.rst`).
- Hold from a clean checkout: `make signoff` of `7cb51a8` failed functional hold at SS, TT and FF (-5.7 ps at SS on 17 endpoints) and three more slack items on two machines outside this project's runs. The hold pass (`0e17859`) met hold in run full-h's slack group at every corner in both modes; the full `make signoff` of a layout with the hold pass has not been run, and no pending row stands for hold, so a miss fails the run. The pass's delay-cell step has not yet had an endpoint to mend.
- Setup at SS in run full-h is -50.8 ps (27 endpoints, TNS -0.42 ns), worse than full-g's -34.9 ps: the later pass's route took it from -5.3 ps on estimates; the hold pass left it unchanged.
- The layout can depend on the checkout's path through synthesis (see "Running"): run full-f's build, made in another checkout, synthesized 157,115 cells and run full-h's, in the project's checkout, 157,059. Run full-h repeats the hold figures of the clean-checkout sign-off made on two other machines; a build at another path can still give another layout.
- The SRAM clock lead at FF is under 60 ps at one SRAM (49.1 ps at the least, at the tree of full-f, whose tree full-g keeps). No sign-off check measures it, and no row stands for it.
- At power-up the AHB slave's data-phase flag becomes known at the first `fab_clk` edge at which `ahb_hready` is high (Interface specification, Resets). On a bus whose data-phase multiplexor starts with this slave's data phase open, and whose master then never sees HREADY high before the release, the first response after the release can be an ERROR. AHB-Lite asks every slave to hold HREADYOUT high during reset; this slave holds it low, as the interface specification states, so that an access accepted in reset ends with ERROR.
- Two mutants survive, and no port-level test from the specification can catch them: the write enable of coalescer SRAM 1 stuck at 1 (the stray write lands only in the row just read, which is consumed) and the reset guard of one BIN_TABLE write enable (a write in flight lands on the first reset edge and the next edge clears it).
- Three tool faults shape the ECO stage's second round (`runs/full-g.rst`): OpenROAD's single-net estimate crashes until a repair command has run in the session, `repair_design` after its hold repair stops with ORD-2018, so that repair and the load split after it are left out, and in the session of the first round its first `repair_design` stopped with ORD-2018 too, so the later rounds run in a session of their own. In full-g the first pass was not run again at `cb7b911`; its database is the one that the first attempt wrote at `3e6e58e`, byte for byte full-f's. Run full-h's first pass ran from its own routed database, and its later pass stopped on ORD-2018 at the same point.
- `signoff run --release` was not run, since an item stays in `signoff/pending`; release 1.0 stays full-c's.
- The integration notes (`doc/integration.rst`) describe full-g's views (`make compare_views` and `scripts/integration_tables.py` on full-g's build and sign-off output), which come from a layout that misses setup at SS as above.

No ECO script or patch became unneeded: every repair of the ECO stage did work in one of full-g's two rounds.

## Changes after release 1.0

Each change names its commit and the run record that measured it.

- Floorplan (`6736cfc`): the two coalescer SRAMs stand 0.96 um apart, which removed the router's marker between them (`runs/route-e.rst`).
- Synthesis (`9fe9650`) runs on one thread and repeats exactly in one checkout. A checkout at another path can still give another netlist.
- Thread counts (`2d867b6`, `da069aa`): placement, the clock tree and the global route run at 4 threads (`PLACE_THREADS`, `TREE_THREADS`), detailed routing and the ECO stage at `THREADS` (`runs/hb-1.rst`, `runs/grbal-2.rst`).
- Tracker (`f92f225`, `3a89b48`): the issue of a queue entry reads a registered room test (`run_full_q`) and a one-hot copy of the queue head, so the entry clock-gate enables no longer wait on the run-queue sum. Two assertions check in every cycle of the testbench that behaviour is unchanged (`runs/tracker-1.rst`).
- Shift constraints (`cc36cad`): the clock crossings keep the functional mode's 943 ps bound and have no hold check in shift mode either, since no chain crosses the clocks (`runs/shift-1.rst`).
- Scan restitch (`2271b66`): each chain starts and ends on the free flip-flop nearest its own ports (`runs/chainend-1.rst`).
- Bank slices (`d4af580`): register W carries the bank hits decoded, four copies of the port 0 hit for each bank, and each quarter of an entry, and of the SRAM write data, takes its select from a registered one-hot copy (`rtc_select_copy`, `runs/sel-1.rst`).
- Clock gates (`90acb05`, `6f16bd2`, `bfe5d1c`, `3c5d6ab`): a gate that drives more than 40 registers is cloned, the gate balance runs up to six passes, and the global-route stage balances the gates again on its routed estimates, except those whose registers capture SRAM read data alone (`runs/tree-h.rst`, `runs/grbal-2.rst`).
- Hold delay cells (`c66290a`): each hold repair may use HB1xp67 to HB4xp67 (`runs/hb-1.rst`).
- ECO stage (`b3b991e` to `cb7b911`): described under "Running" below (`runs/eco-k.rst`, `runs/eco-l.rst`, `runs/full-g.rst`).
- RTL comparison (`af2aa55`): `scripts/rtl_equiv.sh` proves modules equivalent between two RTL folders (below, under "Running").
- AHB slave (`6df434e`, `75f52f4`): the data-phase flag follows AHB-Lite. At every `fab_clk` edge at which `ahb_hready` is high, in reset as out of it, it takes the address phase accepted there, and otherwise it holds until the slave's own HREADYOUT ends the phase (Interface specification, Resets). The testbench gives `ahb_hready` from a data-phase multiplexor register (`70c0961`), and its reset_both run and the four-state check power up and reset both domains with the master parked on the slave (`runs/full-f.rst`).
- Interface specification (`3aaafe9`, `5734da4`): the texture-port latency for each `ENV_AGE_LIMIT`, which rays a partial wave takes, ties between rays accepted at one edge, the fields of invalid slots, the traffic of the rate (`runs/bins-random.rst`), and the AHB data phase in reset.
- Sign-off limits and pending list (`6df434e`): `signoff/rtc_collector.limits.toml` is the locked limits file, whose cell ceiling is 310,000 (the planned size, corrected at trial synthesis). Each pending row names single items, so that a miss of any other item fails the run.
- Integration notes (`bf9563e`, `3a3b101`): `scripts/integration_tables.py` prints the tables of insertion delay, abstract against block, scan chains and power from a build folder and a sign-off folder.

## Running


Required tools: `signoff` (the sign-off command of this machine; only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, SBY with Yices (for `scripts/rtl_equiv.sh` and its bad input in CI), and Rumur (Debian package `rumur`) for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci` (run by `.ci/run`). It runs the testbench, coverage and mutants through `signoff`, synthesis and the flow through global placement and scan stitching, `signoff run --early` on the placed database, the floorplan, scan and chain checks, the SLVT share, the four-state reset check, and each of the project's own checks on a bad input.

| target | what it does |
|---|---|
| `make synth` | Yosys synthesis into `build/rtc_collector/synth/` |
| `make floorplan`, `scan`, `global`, `stitch`, `place` | flow stages through placement, each writing its database under `build/rtc_collector/` |
| `make cts`, `groute`, `route`, `eco`, `finish`, `gds` | clock tree, global and detailed routing, the ECO stage's three passes on the routed database, fill and final database, GDS |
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

`build/` may be a link to a folder elsewhere. Every stage is redone when the content of its inputs changes. The flow pins its thread counts: placement, the clock tree and the global route run at 4 threads (`PLACE_THREADS`, `TREE_THREADS`), detailed routing and the ECO stage at `THREADS` (8 in `make signoff THREADS=8`), and a run at other counts gives other results. Synthesis runs on one thread and repeats exactly in one checkout, but a checkout at another path can give another netlist. From an empty `build/` (run full-f) synthesis and placement take about 45 minutes, the clock-tree stages 39 (4 threads), global routing 58 (4 threads, 5.7 GB) and detailed routing 53 (25.9 GB); the ECO stage's first pass took 90 minutes and its second pass 59 (32.6 GB) in run full-g, fill, GDS and the views about 12, and the sign-off run about 70 minutes at `-j 6`. A clean clone ran `.ci/run` with an empty `HOME` in 26 minutes (1,564 s) at `e0445ad`, beside full-g's sign-off run, and passed (`ci: all checks passed`).

The ECO stage works in rounds on the routed database. Each round extracts the block with the kit's rules (one SPEF serves every corner), times both modes at SS and FF, repairs, and routes its changes. The first round swaps the clock buffers above port registers more than 40 ps late at SS to SLVT, hangs every register clock pin over 55 ps at SS on a buffer of its own, repairs slew and capacitance, moves the loads over 288 ps of each data net onto a buffer at their centroid, repairs setup (sizing, SLVT and buffering) and hold in both modes with a 10 ps margin, and routes every signal net again in detail along the kept global routes. The second round works on the first round's extraction. It moves the port registers more than 40 ps from the mean onto earlier taps of the tree, puts a buffer on the clock pin of each clock gate whose enable misses setup by more than 30 ps where the gate's registers have 45 ps to spare, repeats the repairs with a 5 ps hold margin, and routes only the nets that it changed. The second round runs in a pass of its own (`6_1_eco.odb`) on the first round's database (`6_eco.odb`), in a new OpenROAD session. The hold pass (`6_2_eco.odb`, `flow/lib/eco_hold.tcl`) then reads the second pass's database in a session of its own and extracts it. While that extraction shows a hold miss in either mode at SS or FF, a round repairs hold alone on the extracted wires with a 10 ps margin, puts an HB1xp67 delay cell ahead of any endpoint that the repair leaves below zero where its setup slack is at least 60 ps, routes only the nets that it changed, and extracts again, at most two rounds (`ECO_HOLD_ROUNDS`, 0 to leave the database as it is); a database whose first extraction meets hold passes unchanged. The last extraction gives the stage's figures, and the finishing stage reads `6_2_eco.odb`. The passes share their procedures in `flow/lib/eco_procs.tcl`. `ECO_ROUNDS`, `ECO_ROUTE` (the first round's route: `full`, `changed` or `guides`), `ECO_HOLD_MARGIN` (the first round's hold margin), and `ECO_PORT_BALANCE=0`, `ECO_GATE_DELAY=0`, `ECO_PORT_SPEED=0`, `ECO_SINK_SLEW=0` or `ECO_LOAD_SPLIT=0` change it.
