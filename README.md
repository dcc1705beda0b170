# rtc_collector

`rtc_collector` is the ray-termination and miss-shader collector of one ray-tracing core. It takes terminated rays from the traversal cluster on two 128-bit ports, numbers each ray within its originating wave, sorts the rays into bins by miss shader and payload layout, and sends each bin to the shader wave launcher as waves of up to 32 rays on a 256-bit port. Rays that need an environment lookup also leave, grouped by direction octant, on the texture port. Completions come back in any order, and scatter-back tokens leave in each wave's sequence order. It is built flat in ASAP7 at 1.06 GHz (943 ps) with 16 `fakeram_256x128` bank SRAMs, two `fakeram_256x64` octant SRAMs and two `fakeregfile_128x64` register files.

![Placed layout, run place-1](runs/place-1.png)

The placed layout of run place-1: the 16 bank SRAMs stand in eight pairs along the north edge, each pair facing its slice channel, with a 40 um gap at the centre; the coalescer SRAMs sit at the east end and the tracker's register files in the south channel.

The design is **not signed off**. It has been taken through placement; clock tree, routing and the full `signoff` run are still to come.

## Targets against results

| target | specification | measured | run and commit | state |
|---|---|---|---|---|
| sustained ingress rate | 2 rays per cycle | 2.000 | bench `test=workload`, `830ffd6` | met |
| sustained dispatch rate | 2 rays per cycle | 2.000 | bench `test=workload`, `830ffd6` | met |
| completions and tokens | 2 per cycle (DR-1) | 2.000 and 2.000 | bench `test=workload`, `830ffd6` | met |
| bank read, request to dispatch register | at most 6 cycles, equal for every bank | 6 for all 16 start banks (min 6, max 6) | every bench run, `830ffd6` | met |
| bench runs | all pass | 11 of 11 | `signoff --only bench`, `830ffd6` | met |
| coverage | 90% of lines and branches | 99.2% lines, 97.7% branches | `signoff --only coverage`, `830ffd6` | met |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `signoff --only mutants`, `830ffd6` | met, survivors listed below |
| four-state reset check | no control output unknown | pass, 20 outputs | `scripts/xcheck.sh`, `0c24461` | met |
| cell count | about 50,000 | 146,500 synthesized, 151,861 placed | synth-16, place-1 | missed, in `signoff/pending` |
| starting utilization | 48% | 48.8% (global placement) | place-1 | met |
| outline | about 4:1 | 620 x 158 um (3.92:1) | place-1 | set for the trial; fixed at RTL freeze |
| placed setup slack (trial target) | no worse than -47 ps at SS | -271 ps | place-1 | missed, in `signoff/pending` |
| SLVT share | at most 32% of cells | 1.1% | place-1 | met |
| no global-route overflow hot spot | none | overflow in the first pass; map not read | place-1 | open, in `signoff/pending` |
| core clock 1.06 GHz after routing, hold at FF | 0 ps slack | not run | | open |
| static IR drop | at most 3% per rail | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

Figures from bench runs come from `signoff run signoff/rtc_collector.toml --only bench,mutants,coverage` at commit `830ffd6`; the RTL is unchanged since. Run place-1 placed the netlist synthesized at commit `be8cbdb` (before the tracker's run queues were deepened), with the flow of commit `0c24461`; its record is `runs/place-1.rst`.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/completion_protocol.rst`), the design review table (`doc/design_review.rst`), the Murphi models of the completion protocol, the full RTL at `N_BINS` = 16, the self-checking testbench with its reference model, both mode SDCs (early sign-off clean), synthesis, floorplan, power grid, scan flip-flop swap and placement.

Open:

- The cell count is about three times the planned 50,000 (see `runs/synthesis-bin-count.rst`).
- Placed setup slack is -271 ps. The worst paths are the reset gating of the port valids and readies, carried across the die from the reset synchronizers, and the unbuffered `scan_en` net (see `runs/place-1.rst`). A second attempt (`runs/place-2.rst`) did not improve it: synthesis merged the local reset copies, and it read -423.5 ps.
- Mutant survivors that still need a better test: the test-mode reset bypass in `rtc_reset_sync`, the write enable of coalescer SRAM 1 stuck at 1 (it only rewrites rows already read), two address-bit inversions in flop arrays of the wave builder and numbering, the reset of the bin-table valid bits, and one tie comparison of the oldest-bin tree.
- The Murphi pipeline model still has the tracker's earlier five-entry run queue.
- Clock tree, scan stitching, routing, GDS, hand-off views and the full `signoff` run.

## Running

Required tools: `signoff` (the sign-off command of this machine; only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and Rumur (Debian package `rumur`) for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci` (run by `.ci/run`). It runs the testbench, coverage and mutants through `signoff`, synthesis and the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, the SLVT share, the four-state reset check, and each of the project's own checks on a bad input.

| target | what it does |
|---|---|
| `make synth` | Yosys synthesis into `build/rtc_collector/synth/` |
| `make floorplan`, `scan`, `global`, `place` | flow stages, each writing its database under `build/rtc_collector/` |
| `make check_floorplan` | floorplan and scan targets on the placed database |
| `make bench`, `make function` | `signoff` on the testbench, and with coverage and mutants |
| `make early` | `signoff run --early` on the globally placed database |
| `make xcheck` | four-state reset simulation in Icarus |
| `make model` | Murphi models of the completion protocol (outside CI, about 7 minutes) |
| `make ci` | all of the above that CI runs |

`build/` may be a link to a folder elsewhere. Every stage is redone when the content of its inputs changes. A clean clone ran `make ci` in about 18 minutes on this machine at commit `0c24461`, with 4 flow threads while other runs shared the machine. That run stopped at the bad floorplan input, which could not turn a fixed macro; after the fix in the next commit the own checks and the four-state check passed in the same clone.
