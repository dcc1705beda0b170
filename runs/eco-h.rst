Run eco-h: the ECO stage and sign-off on comb-1's routed database
=================================================================

Eco-h is ``make signoff THREADS=8`` at ``d072530`` in a copy of comb-1's build, whose
stamps held up to the detailed route, so the run began at the ECO stage, in its default
mode: after the repairs every signal wire is destroyed and the whole block is routed again
from a new global route. It ran beside eco-g and eco-i, and its route waited 66 minutes for
memory while eco-g routed; the stage took 11,481 s in all, of which about 65 minutes were
its own detailed route. It is the first sign-off run of the design with every change after
release 1.0 (``runs/comb-1.rst``).

ECO stage
---------

From the stage's log (``eco.log``)::

  eco func ss: setup -73.7 ps (tns -3589.6), hold -27.5 ps (tns -1225.9)
  eco func ff: setup 110.4 ps (tns 0.0), hold -15.0 ps (tns -827.3)
  eco limits: 14 slew, 0 capacitance violations
  eco port registers, round 1, extracted, core_clk ss: 789, farthest 59.9 ps from the mean, 92 over 47.15 ps
  eco port registers, round 1, port registers balanced, changed nets estimated, core_clk ss: 789, farthest 35.4 ps from the mean, 0 over 47.15 ps
  [INFO RSZ-0051] Resized 54 instances: 20 up, 0 up match, 0 down, 34 VT
  [INFO RSZ-0032] Inserted 2184 hold buffers.
  [INFO RSZ-0032] Inserted 643 hold buffers.
  eco func ss: setup -69.6 ps (tns -1012.2), hold 10.0 ps (tns 0.0)
  eco func ff: setup 109.6 ps (tns 0.0), hold 10.0 ps (tns 0.0)
  eco limits: 15 slew, 0 capacitance violations
  eco cells: 2886 added, 18 resized, 20 swapped to another Vt
  eco route: wires of all 170265 signal nets destroyed, the block is routed again from a new global route
  eco route markers: 9
  eco func ss: setup -98.3 ps (tns -4841.8), hold -27.8 ps (tns -4094.3)
  eco func ff: setup 120.5 ps (tns 0.0), hold -50.7 ps (tns -3405.3)
  eco limits: 191 slew, 0 capacitance violations
  eco port registers, round 2, extracted, core_clk ss: 789, farthest 68.5 ps from the mean, 49 over 47.15 ps
  eco port registers, round 2, extracted, core_clk ff: 789, farthest 60.6 ps from the mean, 16 over 47.15 ps

On estimates the repairs met hold in both modes, brought the port registers within 35.4 ps
of the mean and setup to -69.6 ps (TNS -1.0 ns). The route of the whole block from a new
global route then undid most of it: once extracted, setup is -98.3 ps at SS, hold -27.8 ps
at SS and -50.7 ps at FF (the numbering queue's entries into its output records,
``u_numbering.g_entry[1].entry_pair[58]`` to ``u_numbering.w_record1[58]``, -15.0 ps before
the ECO), the port registers 68.5 ps from the mean at SS, and 191 slew misses. The clock
nets are signal nets to the stage, so their wires were destroyed and routed again along new
guides, and the tree's balance, which the port-register balance and the hold repair rest on,
moved with them. The router left 9 markers (6 M3 spacing, one short, two end-of-line), all
between 315 and 332 um in x and 149 and 154 um in y, at the ingress pins, where eco-g left
its 902.

Sign-off
--------

``signoff run signoff/rtc_collector.toml -j 6 --out build/signoff/full`` (``make signoff``,
without ``--record``), in 83 minutes (4,965 s)::

  PASS  size         2 of 2 items passed, 54 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  structure    7 of 7 items passed, 95 s
  PASS  equiv        6 of 6 items passed, 243 s
  PASS  bench        16 of 16 items passed, 387 s
  PASS  coverage     3 of 3 items passed, 514 s
  PASS  crossings    7 of 7 items passed, 542 s
  FAIL  lvs          6 of 7 items passed, 745 s
          fail shorts: 1 shorts: VDD to net13747
  PASS  placement    4 of 4 items passed, 897 s
  PASS  rtl          7 of 7 items passed, 1388 s
          note: not a full proof: 8 of 97758 compare points rest on 20000 random cycles
  PASS  power        4 of 4 items passed, 1484 s
  PASS  grid         7 of 7 items passed, 1495 s
  PASS  gatesim      24 of 24 items passed, 1626 s
  OPEN  electrical   7 of 13 items passed, 1877 s
          fail slew/func/SS: 185 pins over; worst _162060_/A 0.5543 ns (at most 0.32)
          fail slew/func/TT: 68 pins over; worst _161998_/A1 0.4072 ns (at most 0.32)
          fail slew/func/FF: 58 pins over; worst _162167_/B 0.3847 ns (at most 0.32)
  PASS  parasitics   3 of 3 items passed, 1880 s
  OPEN  slack        29 of 36 items passed, 1885 s
          fail setup/func/SS: -0.098309 ns (at least 0), g_bank[0].u_slice.r3_valid$_SDFF_PP0_/QN to u_dispatch.even_record[87]$_DFF_P_/D; 143 of 65897 endpoints miss, by 4.828 ns in all
          fail hold/func/SS: -0.027752 ns (at least 0), g_bank[10].u_slice.u_sram.u_macro/rd_out[28] to g_bank[10].u_slice.r3_data[28]$_DFF_P_/D; 257 of 65894 endpoints miss, by 4.094 ns in all
          fail hold/func/TT: -0.039544 ns (at least 0), u_numbering.g_entry[3].entry_pair[158]$_DFF_P_/QN to u_numbering.w_record0[30]$_DFF_P_/D; 109 of 65894 endpoints miss, by 1.456 ns in all
          fail hold/func/FF: -0.05072 ns (at least 0), u_numbering.g_entry[1].entry_pair[58]$_DFF_P_/QN to u_numbering.w_record1[58]$_DFF_P_/D; 354 of 65894 endpoints miss, by 3.424 ns in all
  PASS  corners      11 of 11 items passed, 1885 s
  PASS  mutants      2 of 2 items passed, 2774 s
  PASS  drc          3 of 3 items passed, 2987 s
  PASS  ir           2 of 2 items passed, 3268 s
  PASS  macros       15 of 15 items passed, 3274 s
  PASS  exceptions   3 of 3 items passed, 3307 s
  PASS  constrained  19 of 19 items passed, 3308 s
  OPEN  clocks       11 of 16 items passed, 3308 s
          fail port_skew/func/SS/core_clk: 0.068509 ns (at most 0.04715), u_ingress0.input_data[39]$_DFF_P_/CLK at 0.8244, mean 0.7559; 49 of 788 port registers over
          fail slew/func/TT: 72.597 ps (at most 60), u_numbering.g_hit[10].g_copy[0].u_hit0.q$_DFF_P_/CLK; 4 of 31540 pins over
          fail port_skew/func/TT/core_clk: 0.063853 ns (at most 0.04715), u_ingress0.input_data[113]$_DFF_P_/CLK at 0.6472, mean 0.5833; 47 of 788 port registers over
          fail port_skew/func/FF/core_clk: 0.060568 ns (at most 0.04715), u_ingress0.input_data[113]$_DFF_P_/CLK at 0.5457, mean 0.4851; 16 of 788 port registers over
  PASS  sdc          23 of 23 items passed, 3308 s
  OPEN  routing      4 of 9 items passed, 4965 s
          fail rules/Lef58EolKeepOut/M3: 1 ...: VSS and scan_en_buffer_680_net at 321.015 150.636 um
          fail rules/Lef58SpacingEndOfLine/M3: 1 ...: VSS and scan_en_buffer_680_net at 321.022 150.636 um
          fail rules/Metal_Spacing/M3: 6 ...: VDD and net24500 at 315.899 153.090 um, VDD and scan_en_buffer_582_net at 326.698 153.090 um, VSS and net16190 at 321.113 151.183 um and 3 more
          fail rules/Short/M3: 1 ...: VDD and net13747 at 326.609 151.470 um
          fail shorts: 1 shorts: VDD to net13747 on M3 at 326.608 151.470 um
  PASS  goals        5 of 5 items passed, 0 s
  FAIL  record       20 of 26 items passed, 0 s
          fail excepted_endpoints: 284, recorded as 144 (within 0.02)
          fail exceptions: 14, recorded as 10 (within 0.02)
          fail hold_slack_ns: -0.05072, recorded as -0.022371 (within 0.0189)
          fail power_mw: 202.1, recorded as 197.95 (within 3.96)
          fail timed_endpoints: 1.3328e+05, recorded as 1.3064e+05 (within 2.61e+03)
          fail wire_length_um: 1.7039e+06, recorded as 1.5959e+06 (within 3.19e+04)
  figures: ... bench_bank_read_cycles_max=6 bench_bank_read_cycles_min=6 synth_cells=1.5729e+05 ... cell_area_um2=26538 wire_length_um=1.7039e+06 power_mw=202.1 period_ns=0.943 setup_slack_ns=-0.098309 hold_slack_ns=-0.05072 ... bank_read_cycles_spread=0
  SIGNOFF FAIL rtc_collector (not signed off): 23 passed; failed: lvs, record; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The ``[open: ...]`` reasons that the command prints from ``signoff/pending`` are cut from the
lines above. The record check compares the run's figures with those recorded by release
1.0's run full-c (``--record``); eco-h did not record its own. The exceptions grew from 10
to 14 as the shift constraints gained four exception commands in ``cc36cad`` (the crossings'
max delays and their false hold paths in shift mode). The
routing markers and the LVS short are the nine markers of the ECO stage's route (above):
spacing, end-of-line and one short on M3 between the supply rails and scan-enable and
hold-buffer nets at the ingress pins.

Setup at SS, the worst paths (``timing/func/SS/setup.rpt``; the first group of the report
is the clock crossings' max-delay group, all met)::

  -0.0983 g_bank[0].u_slice.r3_valid$_SDFF_PP0_ -> u_dispatch.even_record[87]$_DFF_P_
  -0.0956 u_dispatch.queue_head[0]$_SDFF_PP0_ -> u_dispatch.r6_data[243]$_DFF_P_
  -0.0931 u_dispatch.queue_head[0]$_SDFF_PP0_ -> u_dispatch.r6_data[242]$_DFF_P_

Setup at FF is met; its worst path is ``tex_ready`` into the coalescer's skid clock-gate
enable (``u_coalescer.g_skid[0].u_gate.u_icg_part2``, +119.8 ps).

Hold (``timing/func/CORNER/hold.rpt``)::

  SS -0.0278 g_bank[10].u_slice.u_sram.u_macro -> g_bank[10].u_slice.r3_data[28]$_DFF_P_
  TT -0.0395 u_numbering.g_entry[3].entry_pair[158]$_DFF_P_ -> u_numbering.w_record0[30]$_DFF_P_
  FF -0.0507 u_numbering.g_entry[1].entry_pair[58]$_DFF_P_ -> u_numbering.w_record1[58]$_DFF_P_

Against eco-f (route-e's database at ``b3b991e``), the sign-off of the design before the
changes of this round: setup -98.3 against -124.7 ps at SS on 143 endpoints against 1,390,
the scan-port output miss gone, clock-pin slew at TT 72.6 ps at 4 pins against 140.5 ps at
138 (the cloned gates), but hold -50.7 against -21.9 ps at FF, port registers over their
window at every corner (eco-f had none), 185 slew misses against 96, and an LVS short.
Each loss comes from the ECO stage's route of the whole block from a new global route
(above); comb-1's routed database before the stage was better on each of them except the
port registers at SS (59.9 ps).

The own checks on the final layout (``make final_checks``) then passed::

  vt_share: SLVT 2.11% of 178117 standard cells, limit 32%: PASS
  check_abstract: PASS, 5 nets routed to the block's pins and across it without violations
  check_floorplan: 22 passed, 0 failed
  check_chains: 24 passed, 0 failed
  SCAN SHIFT PASS: 16 chains
  XCHECK PASS

.. image:: eco-h-routed.png

The routed picture of eco-h's final database (``scripts/layout_png.py`` in route mode on
``final.def``, run by hand as ``make pictures`` draws it).
