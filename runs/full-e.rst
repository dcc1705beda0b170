Run full-e: make signoff from an empty build with the AHB slave's repair
========================================================================

The first layout of the RTL with the AHB slave's repair (``6df434e``). A new checkout at
``6df434e`` (``git worktree add``) with ``build/`` a link to an empty folder ran, from
18:26 UTC::

  make views THREADS=8
  make signoff THREADS=8 SIGNOFF_FLAGS=--record

Placement, the tree and the global route ran at their pinned 4 threads, the detailed route
and the ECO stage at 8. Before the second ``make`` the checkout moved to ``f2d8837``,
which changes the testbench, the four-state check, its bad inputs and documents only.
Every stage is stamped with the content of its inputs, and no stage ran again, so the
layout is the one that a checkout of ``f2d8837`` makes. The synthesized netlist differs
from full-d's (156,722 standard cells against 157,274) through the one flip-flop that the
repair adds and through synthesis giving another netlist in a checkout at another path.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time, peak memory
   * - synthesis
     - 156,722 standard cells (143,204 without buffers), 31,541 flip-flops, 128 clock
       gates
     -
   * - placement
     - 153,638 cells, 49% utilization, 0.9% SLVT; setup -49.0 ps at SS (ideal clocks, TNS
       -0.3 ns), on the carry chain of one 32-bit counter (``u_counters.count[8]``)
     - floorplan 23 s, grid 185 s, scan 24 s, global placement 444 s, scan stitch 38 s,
       placement repair 1,055 s
   * - tree (functional mode)
     - setup -200.5 ps after the tree, -21.8 ps after its setup repair; 2,744 hold cells
     - 1,632 s, 4.4 GB
   * - tree (shift mode)
     - 49 hold cells
     - 110 s
   * - tree (recheck)
     - setup -9.6 ps at SS (TNS -0.05 ns), +156.3 ps at FF; hold +10.2 ps at SS, +9.9 ps
       at FF
     - 159 s
   * - global route
     - before its repair -134.2 ps at SS, hold -68.4 ps; after it -22.4 ps (TNS -0.4 ns),
       hold +0.6 ps at SS and -4.4 ps at FF (one endpoint); overflow 0
     - 3,335 s at 4 threads, 5.6 GB
   * - detailed route
     - 0 markers after eight passes (57,927, 8,451, 5,735, 206, 7, 1, 1, 0 violations)
     - 3,604 s at 8 threads, 25.9 GB
   * - ECO stage, first extraction
     - setup -70.7 ps at SS (TNS -2.6 ns), +136.1 ps at FF; hold +0.3 ps at SS and -8.7 ps
       at FF; 21 slew misses; port registers 47.2 ps from the mean at SS (2 of 789 over
       47.15 ps) and 41.6 ps at FF
     -
   * - ECO stage, repairs on estimates
     - 17 clock buffers above late port registers swapped to SLVT (port registers 31.6 /
       35.6 ps at SS / FF), 11 clock-pin buffers, 102 loads of 55 nets moved onto
       buffers, 342 hold cells; setup -29.3 ps at SS, hold +10.2 ps; 437 cells added, 8
       resized, 28 swapped to another Vt; 2,288 nets routed again globally
     -
   * - ECO stage, detailed route along the kept guides
     - 0 markers after five passes (58,256, 8,606, 5,764, 147, 0 violations)
     -
   * - ECO stage, extraction after the route
     - setup -40.8 ps at SS (TNS -0.7 ns), +126.4 ps at FF; hold +3.1 ps at SS and +6.1 ps
       at FF in both modes; 30 slew misses, no capacitance miss; port registers 33.0 ps
       from the mean at SS and 35.6 ps at FF, none over
     - 5,431 s at 8 threads, 31.9 GB
   * - fill, final database
     - 307,981 fill cells, wire length 1,638,045 um, 51% utilization (50,685 um2 of cells)
     - 33 s
   * - views
     - GDS, LEF, Liberty at SS, TT and FF (a session each), netlist, SPEF, SDC by mode,
       pin order
     - about 11 minutes

``make views`` took 4 hours 46 minutes (31.9 GB peak, the ECO stage). The SRAM clock lead
at FF after the tree is 42.6 to 89.3 ps, under the window's 60 ps at two SRAMs, as in
full-d.

Setup at SS after the ECO stage (``reports/eco_setup_ss.rpt``, extracted)::

  -40.8  tex_ready -> u_coalescer.g_skid[1].u_gate.u_icg_part3
  -35.5  tex_ready -> u_coalescer.g_skid[0].u_gate.u_icg_part1
  -26.4  g_bank[0].u_slice.wr0_valid -> g_bank[13].u_slice.g_entry[3].u_gate.u_icg_part3

These are the ECO stage's own figures, timed with the flow's extraction; the sign-off run's
are below.

Sign-off
--------

Before the sign-off run the checkout moved to ``f2d8837`` (above). The pending list in
force held the rows narrowed to single items: ``slack:setup/func/SS``, ``slack:hold/*/FF``
and ``electrical:slew/*/SS``. The sign-off run (``signoff run signoff/rtc_collector.toml -j 6
--record --out build/signoff/full``) took 71 minutes, from 23:13 to 00:24 UTC, at 25.7 GB
peak::

  FAIL  electrical   7 of 13 items passed, 1530 s
          fail slew/func/TT: 4 pins over; worst eco_r1a_load_buffer_11/A 0.3919 ns (at most 0.32), eco_r1a_load_buffer_41/A 0.3502 ns (at most 0.32)
          fail slew/func/FF: 1 pins over; worst eco_r1a_load_buffer_11/A 0.3323 ns (at most 0.32)
          fail slew/func/SS: 30 pins over; worst eco_r1a_load_buffer_11/A 0.5194 ns (at most 0.32), eco_r1a_load_buffer_41/A 0.4817 ns (at most 0.32) [open: ...]
  FAIL  slack        35 of 37 items passed, 1541 s
          fail pending/hold/*/FF: nothing fails under the pending row rtc_collector:slack:hold/*/FF: remove the row
          fail setup/func/SS: -0.040703 ns (at least 0), tex_ready to u_coalescer.g_skid[1].u_gate.u_icg_part3/ENA; 44 of 65899 endpoints miss, by 0.7478 ns in all [open: ...]
  PASS  clocks       16 of 16 items passed, 2727 s
  PASS  routing      6 of 6 items passed, 3864 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rtc_collector (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(the shift-mode items of electrical repeat the functional ones and are left out here).
The run failed on what the narrowed rows no longer cover: slew at TT and FF, which no row
named, and the hold row, under which nothing failed. Every other check passed: lock,
design, bench 16 of 16, coverage 3 of 3 (99.5% lines, 98.4% branches), mutants 2 of 2 (29
of 30, 19 of 20, the two listed survivors), gatesim 24 of 24, size (142,850 cells against
the 310,000 of the limits), equiv 6 of 6, rtl 7 of 7 (8 of 97,761 compare points rest on
20,000 random cycles), structure, crossings 7 of 7, placement, macros, grid, power (197.8
mW), IR (1.92%), DRC 3 of 3, LVS 7 of 7, corners, parasitics, sdc, constrained, exceptions
and goals.

.. list-table:: Sign-off figures, full-d and full-e
   :header-rows: 1

   * - figure
     - full-d (``fbc2bf4``)
     - full-e (``6df434e``)
   * - setup at SS / TT / FF
     - -43.5 / +67.3 / +127.8 ps
     - -40.7 / +66.3 / +126.0 ps
   * - setup endpoints missed at SS, TNS
     - 130, -2.3 ns
     - 44, -0.75 ns
   * - hold at SS / TT / FF, both modes
     - +9.6 / +14.7 / +7.2 ps
     - +3.1 / +7.9 / +6.1 ps
   * - port registers from the mean, SS / TT / FF
     - 59.3 / 54.2 / 50.2 ps (7 of 788 over)
     - 33.0 / 33.1 / 35.6 ps (none over)
   * - clock-pin slew at TT
     - 91.3 ps (9 pins over 60 ps)
     - 47.1 ps (none over)
   * - slew misses at SS / TT / FF
     - 28 / 14 / 14
     - 30 / 4 / 1
   * - router markers, DRC, LVS
     - 0, 3 of 3, 7 of 7
     - 0, 3 of 3, 7 of 7
   * - power at TT, IR drop
     - 198.4 mW, 1.91%
     - 197.8 mW, 1.92%

``make final_checks`` then passed: SLVT 1.54% of 167,775 standard cells, the abstract check
(5 nets routed to the block's pins and across it), the floorplan check 22 of 22 and the
chain check 24 of 24 on the final database, the shift through all 16 chains on the final
netlist (``SCAN SHIFT PASS: 16 chains``) and the four-state check (``XCHECK PASS``, 94
samples of the control outputs and the AHB slave's state). ``make signoff`` ended with exit
status 2 (make's, from the sign-off verdict).

After the run, ``signoff/pending`` took rows for slew at TT and FF with these figures, the
hold row was removed, and the setup and SS slew rows took full-e's figures. With these rows
at ``37db84d``, ``signoff run --only slack,electrical -j 2 --out build/signoff/rows`` on the
same layout (12 minutes) gave::

  OPEN  electrical   7 of 13 items passed, 727 s
  OPEN  slack        35 of 36 items passed, 729 s
  SIGNOFF PARTIAL rtc_collector (not signed off): 0 passed; open: slack, electrical; ...

What is left
------------

Setup at SS (-40.7 ps, ``tex_ready`` into the coalescer's skid clock-gate enables and the
bank slices' port 0 write valid into the entry clock-gate enables) and slew at the inputs of
the buffers that the ECO stage puts at the centroids of long nets' slow loads (30, 4 and 1
pins at SS, TT and FF; worst 519 ps at ``eco_r1a_load_buffer_11/A``). The placed setup at SS
was -49.0 ps with ideal clocks, 2 ps beyond the trial target of -47 ps, on one counter's
carry chain, which the tree stage's repair took to -9.6 ps. The SRAM clock lead at FF is
under 60 ps at two SRAMs (42.6 ps at the least), with hold at their inputs met.
