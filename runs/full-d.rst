Run full-d: make signoff from an empty build
============================================

The first run from an empty ``build/`` with every change after release 1.0. A new checkout
at ``da069aa`` (``git worktree add``) with ``build/`` a link to an empty folder ran, at
18:50 UTC::

  make groute THREADS=8        # synthesis, placement, tree and global route
  (wait for the ECO stage of run eco-k to end, for memory)
  make signoff THREADS=8 SIGNOFF_FLAGS=--record

Placement, the tree and the global route ran at their pinned 4 threads, the detailed route
and the ECO stage at 8. ``make groute`` ended after eco-k's ECO stage, so the second
``make`` followed at once. Before the ECO stage began, the checkout moved to ``641b2aa``,
which differs from ``da069aa`` only in the ECO stage's settings (the port-register balance
off by default, from eco-k); every stage is stamped with the content of its inputs, so the
stages before the ECO stage are those that a checkout of ``641b2aa`` makes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time, peak memory
   * - synthesis
     - 157,294 cells (157,274 standard cells), 31,540 flip-flops, as in sel-1
     -
   * - placement
     - 154,028 cells, 49% utilization, 0.5% SLVT; setup +0.4 ps at SS (ideal clocks)
     - floorplan 21 s, grid 139 s, scan 27 s, global placement 340 s, scan stitch 39 s,
       placement repair 912 s
   * - tree (functional mode)
     - setup -242.3 ps after the tree, -66.0 ps after its setup repair; 2,770 hold cells
     - 1,336 s, 4.4 GB
   * - tree (shift mode)
     - hold -25.4 ps at SS before its repair, 111 hold cells
     - 102 s
   * - tree (recheck)
     - setup -27.8 ps at SS (TNS -0.4 ns), +133.5 ps at FF; hold +0.6 ps at SS, +7.4 ps at FF
     - 272 s
   * - global route
     - before its repair -99.2 ps at SS, hold -29.3 ps; after it -65.4 ps (TNS -2.2 ns),
       hold +7.1 ps at SS and +4.1 ps at FF, 726 hold cells; overflow 0 on every layer
     - 2,928 s at 4 threads, 5.6 GB
   * - detailed route
     - 0 markers, 0 unrouted nets
     - 3,163 s at 8 threads, 26.0 GB
   * - ECO stage, first extraction
     - setup -64.3 ps at SS (TNS -1.9 ns), +126.0 ps at FF; hold -22.3 ps at SS and -19.5 ps
       at FF; 27 slew misses; port registers 58.3 ps from the mean at SS and 49.2 ps at FF
       (7 of 789 over 47.15 ps at each)
     -
   * - ECO stage, repairs on estimates
     - setup -44.7 ps at SS (93 endpoints before); 506 functional and 1 shift-mode hold
       cells, hold +10.2 ps; 539 cells added; 2,553 nets routed again globally
     -
   * - ECO stage, detailed route along the kept guides
     - 0 markers after six passes (58,531, 8,363, 5,702, 178, 1, 0 violations)
     -
   * - ECO stage, extraction after the route
     - setup -43.5 ps at SS (TNS -2.4 ns), +128.1 ps at FF; hold +9.6 ps at SS and +7.2 ps
       at FF in functional mode, +9.6 and +7.2 ps in shift mode; 28 slew misses, no
       capacitance miss; port registers 59.3 ps from the mean at SS and 50.2 ps at FF
       (7 of 789 over 47.15 ps at each)
     - 4,269 s at 8 threads, 31.2 GB
   * - fill, final database
     - 308,478 fill cells, wire length 1,632,380 um, 51% utilization (50,770 um2 of cells)
     - 29 s

The worst setup paths after the tree and after the global route are all ``tex_ready`` into
the coalescer's skid clock-gate enables (-27.8 ps and -65.4 ps); at placement the worst
endpoints sat at +0.4 ps (``sb_ready`` into the tracker's wave output, the wave builder's
eligibility, the tracker's run registers). ``tex_ready`` arrives 510 ps after its reference
register's clock, and its path of five gates ends on an ICG enable, which the tree clocks
one gate level ahead of the registers.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - full-d
   * - core insertion delay, SS (min to max)
     - 537.4 to 851.9 ps
   * - core insertion delay, FF
     - 351.0 to 544.6 ps
   * - port registers, farthest from the mean, SS / FF
     - 34.2 / 22.4 ps (789 registers)
   * - SRAM clock lead at FF
     - 48.2 to 81.9 ps (two SRAMs under the 60 ps of the window)
   * - hold cells, tree / shift mode / global route
     - 2,770 / 111 / 726 (3,607 up to global route)
   * - run time of the tree stages
     - 1,710 s at 4 threads

Worst paths on the final database
---------------------------------

Setup at SS after the ECO stage (``reports/eco_setup_ss.rpt``, extracted):

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``u_ingress0.input_data[121]``
     - ``u_numbering.fetched0[0]``
     - -43.5
   * - ``g_bank[0].u_slice.wr0_valid``
     - ``g_bank[15].u_slice.g_entry[2].u_gate.u_icg_part1``
     - -42.4
   * - ``tex_ready``
     - ``u_coalescer.g_skid[0].u_gate.u_icg_part2``
     - -42.3
   * - ``u_dispatch.queue_head[0]``
     - ``u_dispatch.r6_data[232]``
     - -39.7

Hold at FF after the ECO stage (``reports/eco_hold_ff.rpt``), all met:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``u_numbering.s2_pair[248]``
     - ``u_numbering.g_entry[1].entry_pair[248]``
     - +7.2
   * - ``u_numbering.w_record0[45]``
     - ``g_bank[8].u_slice.g_entry[2].data[45]``
     - +7.2
   * - ``u_ingress1.stage1_data[101]``
     - ``u_numbering.s2_pair[101]``
     - +8.1

These are the ECO stage's own figures, timed with the flow's extraction; the sign-off run's
are below.

Sign-off
--------

Before the sign-off run the checkout moved to ``fbc2bf4``, whose pending list no longer
holds the routing row (eco-k's layout had left nothing under it). The sign-off run
(``signoff run signoff/rtc_collector.toml -j 6 --record --out build/signoff/full``) took
59 minutes, from 22:53 to 23:52 UTC::

  OPEN  electrical   7 of 13 items passed, 1470 s
          fail slew/func/SS: 28 pins over; worst _180013_/A1 0.4262 ns (at most 0.32), _180306_/A1 0.4261 ns (at most 0.32)
          fail slew/func/TT: 14 pins over; worst _180013_/A1 0.4269 ns (at most 0.32), _180306_/A1 0.4267 ns (at most 0.32)
          fail slew/func/FF: 14 pins over; worst _180013_/A1 0.4347 ns (at most 0.32), _180306_/A1 0.4345 ns (at most 0.32)
  OPEN  slack        35 of 36 items passed, 1478 s
          fail setup/func/SS: -0.043474 ns (at least 0), u_ingress0.input_data[121]$_DFF_P_/QN to u_numbering.fetched0[0]$_SDFF_PN0_/D; 130 of 65897 endpoints miss, by 2.345 ns in all
  PASS  drc          3 of 3 items passed, 2453 s
  OPEN  clocks       11 of 16 items passed, 2834 s
          fail port_skew/func/SS/core_clk: 0.059298 ns (at most 0.04715), u_ingress0.input_data[108]$_DFF_P_/CLK at 0.8363, mean 0.777; 7 of 788 port registers over
          fail slew/func/TT: 91.29 ps (at most 60), g_bank[2].u_slice.g_pop_quarter[2].g_pop_entry[3].u_select.q$_DFF_P_/CLK; 9 of 31540 pins over
          fail port_skew/func/TT/core_clk: 0.054162 ns (at most 0.04715), u_ingress0.input_data[108]$_DFF_P_/CLK at 0.6517, mean 0.5975; 7 of 788 port registers over
          fail port_skew/func/FF/core_clk: 0.050155 ns (at most 0.04715), u_ingress0.input_data[108]$_DFF_P_/CLK at 0.5444, mean 0.4943; 7 of 788 port registers over
  PASS  routing      6 of 6 items passed, 3588 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rtc_collector (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(the shift-mode items of electrical and clocks repeat the functional ones and are left
out here). Every other check passed: lock, design, bench 16 of 16, coverage 3 of 3 (99.5%
lines, 98.4% branches), mutants 2 of 2 (29 of 30, 19 of 20), gatesim 24 of 24, size,
equiv 6 of 6, rtl 7 of 7 (8 of 97,758 compare points rest on 20,000 random cycles),
structure, crossings 7 of 7, placement, macros, grid, power (198.4 mW), IR (1.91%), LVS 7
of 7, corners, parasitics, sdc, constrained, exceptions and goals. Hold slack: +9.6 ps at
SS, +14.7 ps at TT, +7.2 ps at FF in both modes. Setup: -43.5 ps at SS, +67.3 ps at TT,
+127.8 ps at FF. The four gate-level workload runs on the final netlist gave 2.0000 rays
per cycle in and out, 2.0000 completions and tokens per cycle, and a bank read of 6 cycles
(minimum and maximum).

``make final_checks`` then passed: SLVT 1.67% of 168,679 standard cells, the abstract check
(5 nets routed to the block's pins and across it), the floorplan check 22 of 22 and the
chain check 24 of 24 on the final database, the shift through all 16 chains on the final
netlist (``SCAN SHIFT PASS: 16 chains``) and the four-state check (``XCHECK PASS``).
``make signoff`` ended at 23:57 UTC with exit status 0, 5 hours 7 minutes after it began;
its peak memory was the ECO stage's 31.2 GB.

Worst paths in the sign-off run's reports (``timing/func/CORNER/setup.rpt`` and
``hold.rpt``)::

  setup SS  u_ingress0.input_data[121] -> u_numbering.fetched0[0]                 -43.5 ps
  setup FF  tex_ready -> u_coalescer.g_skid[0].u_gate.u_icg_part2                 +127.8 ps
  hold  SS  g_bank[3].u_slice.u_sram.u_macro -> g_bank[3].u_slice.r3_data[48]      +9.6 ps
  hold  FF  u_numbering.s2_pair[248] -> u_numbering.g_entry[1].entry_pair[248]       +7.2 ps

What is left
------------

Setup at SS (-43.5 ps), the port registers on the final database (59.3 ps from the
mean against 47.15 ps), clock-pin slew at TT (91.3 ps against 60 ps) and 28 slew misses
on long data wires, each listed in ``signoff/pending``. The ECO stage ran one round;
a second round (``ECO_ROUNDS=2``) repairs on the extracted wires again and routes again,
about 70 minutes more, and was not run.
