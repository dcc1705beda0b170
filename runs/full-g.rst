Run full-g: the ECO stage's second round on run full-f's layout
==============================================================

Run full-f, the first layout of the current RTL, lost three figures that the layout before
it (full-e) had met or held: hold at SS (-6.4 ps on three endpoints), the port registers
of ``core_clk`` (5 of 788 up to 58.7 ps from the mean, against 47.15 ps) and setup at SS
(-52.1 ps against full-e's -40.7 ps). All three came from the ECO stage's single round:

- Its hold repair met bank 8's SRAM read registers (``r3_data``) on estimated wires
  (+10.1 ps), and its route, which routes every signal net again along the kept guides,
  took 16.5 ps back. Their capture clock passes bank 8's capture clock gate (ICGx1, 170 ps
  slew at its output) and then the round's own clock-pin buffer (``eco1_sink_buffer_9``).
- Its SLVT swap of the five late port registers' leaf clock buffers took them from 77.2 to
  58.9 ps from the mean at SS, and its port-register balance was off.
- Its route moved setup at SS from -35.1 ps on estimates to -52.1 ps. The worst paths end
  at clock-gate enables (bank 0's port 0 write valid into the entry gates of banks 1 and 3,
  ``tex_ready`` into the coalescer's gates), which are checked against the gate's own
  clock, about 190 ps ahead of its registers at SS.

Fix
---

The ECO stage now has a second round (``ECO_ROUNDS`` 2 by default), in a pass of its own
(``6_1_eco.odb``) on the first round's database (``6_eco.odb``). It repairs on the first
round's extraction and routes only the nets that it changed, so every other wire, and the
timing that it repaired against, stays as it was. Its hold margin is 5 ps, for its own
estimated wires only. Before the repairs it moves the port registers more than 40 ps from
the mean onto earlier taps of the tree (one pass of the tree stage's balance), and puts a
BUFx2 on the clock pin of each clock gate whose enable misses setup by more than 30 ps,
where the gate's registers launch with 45 ps to spare and no port register lies below it.
The first round is unchanged.

Three tool faults shaped it. They were found in a copy of the stage that started at the
second round in a session of its own on full-f's ECO database, stopped before its detailed
route:

- ``est::estimate_parasitic_net``, with which the stage times its changed nets, stops with
  a segmentation fault (``computeAverageCutResistance``) until a repair command has run in
  the session. The later pass therefore repairs slew and capacitance first. A whole-design
  ``estimate_parasitics`` at the start avoids the crash, but the estimator then holds the
  nets that the clock-pin buffers change, and ``repair_design`` stops with EST-0104.
- ``repair_design`` after the hold repair stops at its first iteration with ORD-2018 (``Pin
  is not ITerm or BTerm or modITerm``). The stage catches it in later rounds, leaves out
  that repair and the load split after it, and loads the timing afresh.
- In the session that had run the first round, the second round's first ``repair_design``
  stopped with ORD-2018 as well (the first attempt of this run, at ``3e6e58e``), so the
  later rounds run in a session of their own (``cb7b911``).

Run
---

A new checkout (``git worktree add``) with ``build/`` a link to a copy of full-f's build ran
``make views THREADS=8``. Synthesis, placement, the tree and both routes have the same
inputs as full-f's, so their stamps matched and they did not run. The first attempt, at
``3e6e58e`` from 11:08 UTC, ran the ECO stage's first round again; the database that it
wrote at the end of that round is byte for byte full-f's ``6_eco.odb`` (``cmp``), so the
round repeats exactly at 8 threads. Its second round then stopped on ORD-2018 (above). At
``cb7b911`` the first round is the pass ``6_eco.odb``, whose code is unchanged, and that
database was put in place as the pass's output instead of being made a third time; the
later pass, fill, GDS and the views ran from 13:13 UTC.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time, peak memory
   * - synthesis to detailed route
     - full-f's (``runs/full-f.rst``): 157,115 standard cells synthesized, placed setup
       -27.4 ps at SS, setup -49.3 ps at SS after global route with no overflow, 0 router
       markers
     -
   * - ECO first pass (first round)
     - full-f's ``6_eco.odb``: setup -52.1 ps at SS, hold -6.4 ps at SS and +1.3 ps at FF,
       port registers 58.0 ps from the mean at SS (5 over), 3 slew misses at SS
     - 5,418 s to the end of the round in the first attempt
   * - ECO later pass, repairs on estimates
     - 1 buffer for slew; 4 late groups (the 5 port registers) onto earlier taps, 35.5 ps
       from the mean at SS; 1 clock-pin buffer; 7 clock gates delayed; 11 loads of 10 nets
       onto buffers; setup repair from -35.6 to -20.4 ps (11 buffers, 44 cells resized, 3
       cloned); 16 hold cells; ORD-2018 caught; hold +11.1 ps at SS and +6.1 ps at FF; 53
       cells added, 7 resized, 34 swapped to another Vt; 494 nets routed again
     - 1,609 s
   * - ECO later pass, route of the changed nets
     - 0 markers after six passes (1,687, 54, 17, 2, 2, 0 violations)
     - 1,411 s at 8 threads
   * - ECO later pass, extraction after the route
     - setup -34.9 ps at SS (TNS -1.13 ns), +145.6 ps at FF; hold +11.1 ps at SS and +3.7 ps
       at FF in both modes; port registers of ``core_clk`` 35.2 ps from the mean at SS and
       30.7 ps at FF, none over; no slew or capacitance miss
     - 3,514 s in all, 32.6 GB
   * - fill, final database
     - 308,344 fill cells, wire length 1,623,265 um, 51% utilization (50,679 um2 of cells)
     - 40 s
   * - views
     - GDS, LEF, Liberty at SS, TT and FF (a session each), netlist, SPEF, SDC by mode,
       pin order
     - 871 s

Setup at SS after the later pass runs from bank 0's port 0 write valid into the entry
clock-gate enables of banks 0, 1, 3, 4 and 5 (``reports/eco_later_setup_ss.rpt``)::

  g_bank[0].u_slice.wr0_valid -> g_bank[1].u_slice.g_entry[3].u_gate.u_icg_part3/ENA  -34.9
  g_bank[0].u_slice.wr0_valid -> g_bank[1].u_slice.g_entry[2].u_gate.u_icg_part3/ENA  -33.6
  g_bank[0].u_slice.wr0_valid -> g_bank[3].u_slice.g_entry[1].u_gate.u_icg_part2/ENA  -32.7

The delayed gate of bank 1's entry 3 is still the worst: the route of the changed nets
took 14.5 ps from the estimates (-20.4 ps). Hold at SS is set by bank 4's SRAM read
registers (+11.1 ps) and at FF by a bank 1 entry register (+3.7 ps).

Sign-off
--------

The sign-off run (``signoff run signoff/rtc_collector.toml -j 6 --record --out
build/signoff/full``) ran from 14:13 to 15:29 UTC on the same build, with the checkout at
``e0445ad``, which changes only ``signoff/pending``: the rows for hold at SS, the port
registers of ``core_clk`` and slew at SS are gone, and the setup row has the ECO stage's last
figure. ``make final_checks``, ``make pictures``, ``make compare_views`` and a clean-clone CI
ran beside it. Its checkout is outside the project's usual parent folder, so the lock check
had nothing to compare (N/A); ``signoff lock`` in the project's checkout passed::

  PASS  electrical   13 of 13 items passed, 1694 s
  OPEN  slack        35 of 36 items passed, 1711 s
          fail setup/func/SS: -0.034927 ns (at least 0), g_bank[0].u_slice.wr0_valid$_SDFF_PP0_/QN to g_bank[1].u_slice.g_entry[3].u_gate.u_icg_part3/ENA; 88 of 65897 endpoints miss, by 1.14 ns in all [open: ...]
  PASS  clocks       16 of 16 items passed, 3235 s
  SIGNOFF OPEN rtc_collector (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

With no row for them, hold and the port registers passed at every corner in both modes
(``hold/func/SS``: +11.1 ps, bank 4's SRAM into its ``r3_data[28]``; ``hold/func/FF``:
+3.7 ps; ``port_skew/func/SS/core_clk``: 35.2 ps, 0 of 788 over). The same two checks had
failed on full-f's layout: clocks with no row (5 of 788 port registers over), and hold at
-6.4 ps, under a row then. Every other check passed: design, bench 16 of 16, coverage 3 of 3
(99.48% lines, 98.37% branches), mutants 2 of 2 (29 of 30, 19 of 20, the two listed
survivors), gatesim 24 of 24, size, equiv 6 of 6, rtl 7 of 7, structure, crossings 7 of 7,
placement, macros, grid, power (197.7 mW), IR (1.91%), DRC 3 of 3, LVS 7 of 7, routing 6 of
6, corners, parasitics, sdc, constrained, exceptions and goals.

.. list-table:: Sign-off figures, full-e, full-f and full-g
   :header-rows: 1

   * - figure
     - full-e (``6df434e``)
     - full-f (``75f52f4``)
     - full-g (``cb7b911``)
   * - setup at SS / TT / FF
     - -40.7 / +66.3 / +126.0 ps
     - -52.1 / +85.3 / +145.1 ps
     - -34.9 / +86.7 / +145.1 ps
   * - setup endpoints missed at SS, TNS
     - 44, -0.75 ns
     - 93, -1.35 ns
     - 88, -1.14 ns
   * - hold at SS / TT / FF, both modes
     - +3.1 / +7.9 / +6.1 ps
     - -6.4 / +9.6 / +1.3 ps
     - +11.1 / +10.4 / +3.7 ps
   * - port registers from the mean, SS / TT / FF
     - 33.0 / 33.1 / 35.6 ps
     - 58.0 / 58.0 / 58.7 ps (5 of 788 over)
     - 35.2 / 32.3 / 30.7 ps
   * - clock-pin slew at TT
     - 47.1 ps
     - 48.8 ps
     - 48.3 ps
   * - slew misses at SS / TT / FF
     - 30 / 4 / 1
     - 3 / 0 / 0
     - 0 / 0 / 0
   * - router markers, DRC, LVS
     - 0, 3 of 3, 7 of 7
     - 0, 3 of 3, 7 of 7
     - 0, 3 of 3, 7 of 7
   * - power at TT, IR drop
     - 197.8 mW, 1.92%
     - 197.7 mW, 1.91%
     - 197.7 mW, 1.91%

``make final_checks`` passed: SLVT 1.84% of 168,024 standard cells, the abstract check, the
floorplan check 22 of 22 and the chain check 24 of 24 on the final database, the shift
through all 16 chains on the final netlist (``SCAN SHIFT PASS: 16 chains``) and the
four-state check (``XCHECK PASS``, 458 samples). The clean clone at ``e0445ad`` passed
``.ci/run`` in 1,564 s (``ci: all checks passed``).

What is left
------------

Setup at SS, -34.9 ps on 88 endpoints, the bank slices' port 0 write valid into other
slices' entry clock-gate enables. The route of the changed nets took 14.5 ps of the second
round's repair back, and the delayed gate of bank 1's entry 3 is still the worst endpoint.
The SRAM clock lead at FF stays under 60 ps at one SRAM (49.1 ps, full-f's tree). The first
pass was not run again at ``cb7b911``: its database is the first attempt's, made by the
same round-1 code. ``repair_design`` after the second round's hold repair stops on ORD-2018
and is left out, so the slew of the hold cells' nets rests on the extraction after the
route, which found no miss.
