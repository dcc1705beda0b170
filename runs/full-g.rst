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
build/signoff/full``) started at 14:13 UTC on the same build, with the checkout at
``e0445ad``, which changes only ``signoff/pending``: the rows for hold at SS, the port
registers of ``core_clk`` and slew at SS are gone, and the setup row has the ECO stage's
last figure. Its results follow in this record once it ends.

