# rtc_collector

`rtc_collector` is the ray-termination and miss-shader collector of one ray-tracing core. It takes terminated rays from the traversal cluster on two 128-bit ports, numbers each ray within its originating wave, sorts the rays into bins by miss shader and payload layout, and sends each bin to the shader wave launcher as waves of up to 32 rays on a 256-bit port. Rays that need an environment lookup also leave, grouped by direction octant, on the texture port. Completions come back in any order, and scatter-back tokens leave in each wave's sequence order. It is built flat in ASAP7 at 1.06 GHz (943 ps) with 16 `fakeram_256x128` bank SRAMs, two `fakeram_256x64` octant SRAMs and two `fakeregfile_128x64` register files.

![Routed layout, run full-h](runs/full-h-routed.png)

The routed layout of run full-h (macros labelled, wiring drawn by its busiest layer, the clock tree on top): the 16 bank SRAMs stand in eight pairs along the north edge with the bank slices between them, the ingress and numbering logic below the north pins at the centre, the wave builder and configuration at the west end, dispatch under the numbering logic at the south pins, the tracker east of them with its two register files back to back, and the coalescer with its octant SRAMs at the east end. The placed layout by unit is `runs/full-h-place.png` and the global-route congestion `runs/full-h-congestion.png`.

## Status

The design is **not signed off**. The latest layout is run full-h (`runs/full-h.rst`), a build from an empty `build/` in a clean checkout: the stages up to the detailed route were made at `7cb51a8` and the ECO stage, fill, GDS and views at `0e17859`, whose stage inputs up to the detailed route are the same. `make signoff THREADS=8 SIGNOFF_FLAGS=--record` then ran on that build with the checkout at `df1316b`; every stage's stamp matched, so it ran the sign-off command and `make final_checks`, and ended with status 0 on

`SIGNOFF OPEN rtc_collector (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record`

The one open item is setup at SS in functional mode, -50.8 ps on 27 of 65,897 endpoints (TNS -0.42 ns), under its row in `signoff/pending`. Every other item passes, hold at SS, TT and FF in both modes among them, and so do the project's own checks on the final layout. The SRAM clock lead at FF, which no sign-off check measures, is under the plan's 60 ps at five of the 22 macro clock pins (36.0 ps at the least). The hand-off views and the integration notes (`doc/integration.rst`) are run full-h's.

Not run on run full-h: `signoff run --release` (an item stays in `signoff/pending`) and the DRC deck outside the 218 of 1,088 windows that the sign-off command drew. The Murphi models, which `make signoff` and CI do not run, passed with `make model` at `01b7f1d` (22 minutes; the three models pass and each bad variant gives its counterexample).

Release 1.0 is commit `3b2fe76`, built and judged by run full-c with `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty `build/` (`runs/full-c.rst`, `doc/release.rst`). Its sign-off run ended `SIGNOFF OPEN rtc_collector (not signed off): 24 passed; open: routing, slack, clocks, electrical`. Release 1.0's AHB slave shows a two-cycle ERROR response after every reset of both domains, power-up included, so a master that parks IDLE transfers on the slave gets ERROR for an IDLE. From `75f52f4` the slave's data-phase flag follows AHB-Lite in reset too, which mends it.

## Targets against results

Figures come from each run's sign-off run unless a stage is named.

| target | specification | full-c (release 1.0, `3b2fe76`) | full-h (`0e17859`) | state |
|---|---|---|---|---|
| sustained ingress and dispatch rate | 2 rays per cycle | 2.000 and 2.000 in the bench and in the gate-level runs on the final netlist | 2.0000 and 2.0000 in the bench; gatesim 24 of 24 on both netlists | met |
| completions and tokens | 2 per cycle (DR-1) | 2.000 and 2.000 | 2 and 2, bench | met |
| bank read, request to dispatch register | at most 6 cycles, equal for every bank | 6 for all 16 start banks, bench and final netlist | 6 (minimum and maximum 6) in the bench | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 | bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (99.5% lines, 98.3% branches, 29 of 30, 19 of 20) | bench 16 of 16, coverage 3 of 3 (99.48% lines, 98.37% branches), mutants 2 of 2 (29 of 30, 19 of 20, the two listed survivors) | met |
| gate-level bench | every run on both netlists | gatesim 24 of 24 | gatesim 24 of 24 | met |
| netlist equal to RTL and synthesis | proved | rtl 7 of 7 (8 of 96,636 compare points rest on 20,000 random cycles), equiv 6 of 6 | rtl 7 of 7 (8 of 97,758 compare points rest on 20,000 random cycles, in 64 random runs), equiv 6 of 6 | met |
| crossings | every crossing listed and proved | 7 of 7 | 7 of 7 | met |
| cell count | at most 310,000, twice the planned size (corrected at trial synthesis from 50,000 to about 155,000; `N_BINS` 16 gave 150,336) | 154,297 synthesized (140,006 without buffers), 150,975 placed | 157,059 standard cells synthesized (143,355 without buffers), 153,866 placed, 167,761 on the final database | met |
| outline, starting utilization | at most 103,032 um2, 48% | 636 x 162 um, 49% | 636 x 162 um, 49% placed, 51% final | met |
| placed setup slack (trial target) | no worse than -47 ps at SS | -101.7 ps | -11.7 ps | met |
| port registers | within 47 ps of the mean at SS and FF | 37.6 / 32.7 ps at the tree; 99.0 ps at SS, 89.8 at TT, 84.1 at FF on the final database | 55.6 / 40.1 ps at the tree; 38.2 ps at SS, 38.0 at TT, 37.8 at FF on the final database, none over | met |
| clock-pin slew at TT | at most 60 ps | 156.9 ps, 98 of 31,166 pins over | 49.5 ps, no pin over | met |
| SRAM clock lead at FF | 60 to 100 ps | 43.4 to 84.8 ps | 36.0 to 81.5 ps at the tree, five of the 22 macro clock pins under 60 ps | missed at five pins |
| hold buffers | a few thousand | 5,681 functional and 1,445 shift | 2,561 functional and 54 shift-mode at the tree, 89 cells in the ECO stage's hold pass (the global route's repair and the ECO stage's other passes not counted) | met |
| global-route overflow | none | 0 on every layer | 0 on every layer | met |
| setup on the final database | 0 ps at every corner | -89.8 ps at SS (867 of 64,768 endpoints, TNS -26.6 ns) | -50.8 ps at SS (27 of 65,897 endpoints, TNS -0.42 ns), +100.0 ps at TT, +156.8 ps at FF | missed at SS, in `signoff/pending` |
| hold on the final database | 0 ps in both modes | -22.4 ps at SS, -5.8 at TT, -17.5 at FF (84, 18 and 257 endpoints) | +9.7 ps at SS, +12.2 at TT, +10.0 at FF in both modes | met |
| slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at every port | 39 slew misses at SS (worst 370 ps), no capacitance miss, every port buffered | no slew or capacitance miss at any corner (worst 315.9 ps at SS), every port buffered | met |
| LVS, IR drop, power | clean, at most 3% | LVS 7 of 7, IR 2 of 2, power 4 of 4 | LVS 7 of 7, IR 2 of 2 (1.92%), power 4 of 4 (197.6 mW) | met |
| ECO stage | fixes the last violations | setup -117.3 to -89.8 ps at SS; hold -20.2 / -36.7 to -22.4 / -17.5 ps; 1 router marker | first pass: setup -43.2 to -39.2 ps at SS, hold -11.0 ps at SS and -5.2 ps at FF to +3.5 and -3.2 ps, port registers 64.0 to 43.7 ps at SS; second pass: setup to -50.8 ps at SS, hold to -5.7 ps at SS and -1.8 ps at FF, port registers to 38.2 ps; hold pass: hold to +9.7 ps at SS and +10.0 ps at FF, setup unchanged; each figure on the extraction after the pass's route, 0 router markers after each | run, setup not closed |
| detailed route, DRC | clean | routing 5 of 6: one M4 spacing marker; drc 3 of 3 | routing 6 of 6 (0 router markers), drc 3 of 3 | met |

The sign-off run is `make signoff`'s `signoff run signoff/rtc_collector.toml -j 6 --out build/signoff/full` (with `--record` in full-c and full-h; `runs/signoff.csv` holds full-h's figures); `make final_checks` then runs the project's own checks on the final layout. In full-h all passed: SLVT 1.50% of 167,761 standard cells, the abstract check, the floorplan check 22 of 22 and the chain check 24 of 24 on the final database, the shift through all 16 chains on the final netlist, and the four-state check (458 samples over its four power-ups). The figures of the runs between release 1.0 and full-h are in their records (`runs/runs.rst`); among them run full-g (`runs/full-g.rst`), whose build held run full-f's stages made in another checkout, had the best setup figure at SS so far, -34.9 ps.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/completion_protocol.rst`), the design review table (`doc/design_review.rst`), the Murphi models of the completion protocol, the RTL at `N_BINS` = 16 with its registered core reset copies, the testbench with its reference model, both mode SDCs, synthesis with every register named after the RTL, floorplan and power grid, scan insertion and relinking in tree order, placement with the synthesis buffers removed and a buffer at each port, the clock tree with gates at their registers, hold repair in both modes, the scan-enable tree repaired in every repair, global routing without overflow, detailed routing, the ECO stage's three passes, fill, GDS and the hand-off views, with the integration notes (`doc/integration.rst`, on run full-h's views).

Closed in run full-h, a clean build judged by `make signoff`: every sign-off check but setup at SS, among them hold at every corner in both modes, the port registers of both clocks, clock-pin slew, slew and capacitance, routing, DRC, LVS, IR drop and power; the placed setup trial target, the cell ceiling and the project's own checks on the final layout.

Open:

- Setup at SS, in `signoff/pending` (TT and FF met). In run full-h its worst paths run from the numbering unit's `queue_empty` into its `w_record0` registers and from ingress 0's `input_data[120]` into the numbering unit's `fetched0` registers. After the ECO stage's second pass's repairs the estimate was -5.3 ps; the route of its changes took it to -50.8 ps, and the hold pass left it there. The best figure so far is run full-g's -34.9 ps (full-e -40.7 ps, full-f -52.1 ps), where the worst paths ended at clock-gate enables. The RTL branches for those causes (`setup-rtl`, `setup-rtl-2`, runs copies-1 and copies-2) are not merged, since their placements came out worse (`runs/copies-1.rst`).
- The SRAM clock lead at FF, at run full-h's tree: 36.0 ps at bank 0's SRAM, then 50.8 to 59.7 ps at bank 1's, coalescer SRAM 0's, bank 3's and bank 11's, under the plan's 60 to 100 ps. No row stands for it, since no sign-off check measures it; hold at the SRAMs passes at every corner.
- The layout can depend on the checkout's path through synthesis (see "Running"): run full-f's build, made in another checkout, synthesized 157,115 cells and run full-h's, in the project's checkout, 157,059. A build at another path can give another layout, whose figures can differ from run full-h's.
- The hold pass's delay-cell step has had no endpoint to mend in a flow run. A trial outside the flow on run full-h's second-pass database, with the hold repair left out (`runs/full-h.rst`), ran it: 23 HB1xp67 cells took hold on estimates from -5.7 to -0.8 ps at SS and from -1.8 to +0.4 ps at FF, so one delay cell does not always lift an endpoint by the 10 ps margin. The trial did not route.
- At power-up the AHB slave's data-phase flag becomes known at the first `fab_clk` edge at which `ahb_hready` is high (Interface specification, Resets). On a bus whose data-phase multiplexor starts with this slave's data phase open, and whose master then never sees HREADY high before the release, the first response after the release can be an ERROR. AHB-Lite asks every slave to hold HREADYOUT high during reset; this slave holds it low, as the interface specification states, so that an access accepted in reset ends with ERROR.
- Two mutants survive, and no port-level test from the specification can catch them: the write enable of coalescer SRAM 1 stuck at 1 (the stray write lands only in the row just read, which is consumed) and the reset guard of one BIN_TABLE write enable (a write in flight lands on the first reset edge and the next edge clears it).
- Tool faults shape the ECO stage: OpenROAD's single-net estimate crashes until a repair command has run in the session, and `repair_design` after the second pass's hold repair stops with ORD-2018 (root cause unknown), so that repair and the load split after it are left out; in the session of the first pass its first `repair_design` stopped with ORD-2018 too, so the later passes run in sessions of their own. Run full-h's second pass stopped on ORD-2018 at the same point.

The ECO stage holds no patch of one layout: each of its steps acts on what the extraction of the layout at hand shows. In run full-h the second pass's port-clock SLVT swap, clock-pin buffers and clock-gate delays, and the hold pass's delay cells, found nothing to do. The same swap and clock-pin buffers did work in its first pass (16 clock buffers, 8 pin buffers), and the clock-gate delays in run full-g's second round (seven gates). They stay in the flow, since a build at another path can give another layout.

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
- ECO hold pass (`0e17859`): a third pass repairs on the extracted wires the hold misses that the second pass's route leaves, and routes only what it changed (`runs/full-h.rst`).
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

`build/` may be a link to a folder elsewhere. Every stage is redone when the content of its inputs changes. The flow pins its thread counts: placement, the clock tree and the global route run at 4 threads (`PLACE_THREADS`, `TREE_THREADS`), detailed routing and the ECO stage at `THREADS` (8 in `make signoff THREADS=8`), and a run at other counts gives other results. Synthesis runs on one thread and repeats exactly in one checkout, but a checkout at another path can give another netlist. From an empty `build/` (run full-h, 8 threads where not pinned) synthesis took 7 minutes, floorplan to placement 31, the clock-tree stages 45 (4 threads), global routing 46 (4 threads, 5.7 GB) and detailed routing 63 (25.9 GB); the ECO stage's three passes took 99, 65 and 63 minutes (up to 32.7 GB), fill, GDS and the views about 15, and the sign-off run with the final checks 71 minutes at `-j 6`. A clean clone of `3e503bd` ran `.ci/run` with an empty `HOME` in 23 minutes (1,404 s) and passed (`ci: all checks passed`).

The ECO stage works in rounds on the routed database. Each round extracts the block with the kit's rules (one SPEF serves every corner), times both modes at SS and FF, repairs, and routes its changes. The first round swaps the clock buffers above port registers more than 40 ps late at SS to SLVT, hangs every register clock pin over 55 ps at SS on a buffer of its own, repairs slew and capacitance, moves the loads over 288 ps of each data net onto a buffer at their centroid, repairs setup (sizing, SLVT and buffering) and hold in both modes with a 10 ps margin, and routes every signal net again in detail along the kept global routes. The second round works on the first round's extraction. It moves the port registers more than 40 ps from the mean onto earlier taps of the tree, puts a buffer on the clock pin of each clock gate whose enable misses setup by more than 30 ps where the gate's registers have 45 ps to spare, repeats the repairs with a 5 ps hold margin, and routes only the nets that it changed. The second round runs in a pass of its own (`6_1_eco.odb`) on the first round's database (`6_eco.odb`), in a new OpenROAD session. The hold pass (`6_2_eco.odb`, `flow/lib/eco_hold.tcl`) then reads the second pass's database in a session of its own and extracts it. While that extraction shows a hold miss in either mode at SS or FF, a round repairs hold alone on the extracted wires with a 10 ps margin, puts an HB1xp67 delay cell ahead of any endpoint that the repair leaves below zero where its setup slack is at least 60 ps, routes only the nets that it changed, and extracts again, at most two rounds (`ECO_HOLD_ROUNDS`, 0 to leave the database as it is); a database whose first extraction meets hold passes unchanged. The last extraction gives the stage's figures, and the finishing stage reads `6_2_eco.odb`. The passes share their procedures in `flow/lib/eco_procs.tcl`. `ECO_ROUNDS`, `ECO_ROUTE` (the first round's route: `full`, `changed` or `guides`), `ECO_HOLD_MARGIN` (the first round's hold margin), and `ECO_PORT_BALANCE=0`, `ECO_GATE_DELAY=0`, `ECO_PORT_SPEED=0`, `ECO_SINK_SLEW=0` or `ECO_LOAD_SPLIT=0` change it.
