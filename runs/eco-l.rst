Run eco-l: clock and slew repairs in the ECO stage, on full-d's routed database
================================================================================

Full-d's sign-off left three open checks besides setup: the port registers (7 of 788 up
to 59.3 ps from the mean at SS against 47.15 ps), clock-pin slew at TT (91.3 ps at 9 of
31,540 pins against 60 ps) and slew on 28 data pins at SS (up to 426 ps against 320 ps).
Eco-l adds three repairs to the ECO stage for them (``7579052``) and runs ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` at ``7579052`` in a copy of full-d's build. Every stage
is stamped with the content of its inputs, so only the ECO stage and what follows it ran
again; the routed database is full-d's.

Causes in full-d
----------------

The causes were read on full-d's final database with the sign-off run's SPEF of each
corner, in OpenSTA sessions of their own:

- The late port registers are ingress input registers. The worst,
  ``u_ingress0.input_data[108]`` (836.3 ps at SS against a mean of 777.0 ps), hangs on
  ``clknet_leaf_410``, one of the two leaves that the ECO stage found late (below). The
  launch register of full-d's worst setup path, ``u_ingress0.input_data[121]`` (-43.5 ps),
  hangs on a neighbouring branch, ``clkbuf_7_106__f``, whose leaves reach 833.1 to 833.8 ps.
- Each clock pin over 60 ps at TT is a register that hangs far from its driver. The bank 2
  pop-select register (91.3 ps) sits on the branch net ``clknet_7_15`` among 14 leaf
  buffers, 38 um from its driver. ``u_numbering.w_record0[118]`` (80.6 ps) lies 30 um from
  the cluster of its leaf, and six coalescer ``entry1`` registers (60.6 to 72.1 ps) lie
  at the far end of their gated subtree. On the same wires the slew reads 5 to 10% higher at
  SS than at TT.
- The data pins over the limit sit at the end of long wires. ``net6969``, a BUFx16f
  wire buffer at (335, 94) um driving 13 loads at x = 361 to 433 um, is routed on M2 and
  M3 down to y = 61 um and back (39 fF of wire, 426 ps at the far loads, more at FF than
  at SS). ``hold15073``, an HB4xp67 hold cell, drives 17.5 fF of wire to three NOR2
  gates 25 um apart (388 ps).

Repairs
-------

After its first extraction the stage now:

1. swaps the leaf buffer of each port register later than 40 ps from the mean at SS, and
   the buffer above that leaf, to SLVT (same outline and pins, so nothing moves),
2. hangs every register clock pin over 55 ps at SS on a BUFx4 of its own beside it (port
   registers left out),
3. with ``ECO_LOAD_SPLIT=1``, moves the loads over 288 ps of each data net onto a buffer
   at their centroid, before the setup repair and again after the hold repair.

All three were on in eco-l, and are on by default at ``ac9a4c6`` (below)::

  eco port registers: 7 later than 40.0 ps from the mean at ss, 3 clock buffers swapped to SLVT
    (clkbuf_7_57__f_clock_trunk_4_regs, clkbuf_leaf_410_clock_trunk_4_regs, clkbuf_leaf_411_clock_trunk_4_regs)
  eco port registers, round 1, late port clocks swapped to SLVT, core_clk ss: 789, farthest 41.4 ps from the mean, 0 over 47.15 ps
  eco port registers, round 1, late port clocks swapped to SLVT, core_clk ff: 789, farthest 42.8 ps from the mean, 0 over 47.15 ps
  eco clock pins: 14 buffers for pins over 55.0 ps at ss
  eco load split, r1a: 108 loads of 58 nets over 288.0 ps moved onto 58 buffers

The setup and hold repairs then ran as in full-d (-64.3 ps extracted, -44.7 ps on
estimates after the repair, 523 functional and 2 shift-mode hold cells), and the stage
added 629 cells in all. Its route along the kept guides converged without a marker in
eight passes (58,878, 8,789, 5,850, 238, 5, 4, 4, 0 violations) in 46 minutes. The stage
took 84 minutes with a peak of 31.8 GB.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - full-d
     - eco-l
   * - setup at SS after the stage's route (flow extraction)
     - -43.5 ps (TNS -2.4 ns)
     - -87.9 ps (TNS -7.0 ns)
   * - hold at SS and FF after the route (flow extraction)
     - +9.6 / +7.2 ps
     - +9.3 / -10.4 ps (TNS -16.5 ps at FF)
   * - slew misses after the route (flow extraction)
     - 28
     - 24
   * - port registers after the route, SS / FF (flow extraction)
     - 59.3 / 50.2 ps, 7 over
     - 43.9 / 44.8 ps, none over

Sign-off
--------

The sign-off run (``signoff run signoff/rtc_collector.toml -j 6 --record --out
build/signoff/full``, from ``make signoff``) took 64 minutes, from 02:54 to 03:58 UTC,
and ended::

  FAIL  clocks       16 of 17 items passed, 2965 s
          fail pending/*: nothing fails under the pending row rtc_collector:clocks: remove the row
  OPEN  slack        33 of 36 items passed, 1560 s
          fail setup/func/SS: -0.087946 ns (at least 0), g_bank[0].u_slice.wr0_valid$_SDFF_PP0_/QN to
               g_bank[11].u_slice.g_entry[2].u_gate.u_icg_part3/ENA; 148 of 65897 endpoints miss, by 7.039 ns in all
          fail hold/func/FF: -0.010363 ns (at least 0), u_numbering.g_entry[6].entry_pair[250]$_DFF_P_/QN to
               u_numbering.w_record0[122]$_DFF_P_/D; 3 of 65894 endpoints miss, by 0.01648 ns in all
  OPEN  electrical   11 of 13 items passed, 1549 s
          fail slew/func/SS: 24 pins over; worst eco_r1a_load_buffer_43/A 0.4357 ns (at most 0.32)
  PASS  routing      6 of 6 items passed, 3816 s
  SIGNOFF FAIL rtc_collector (not signed off): 25 passed; failed: clocks; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

(the shift-mode items repeat the functional ones). Every item of the clock check passed,
and the check failed only on its pending row, which ``ac9a4c6`` removes:

.. list-table::
   :header-rows: 1

   * - item
     - full-d
     - eco-l
   * - port registers, farthest from the mean, SS / TT / FF
     - 59.3 / 54.2 / 50.2 ps, 7 of 788 over at each
     - 43.9 / 44.5 / 44.8 ps, none over
   * - clock-pin slew at TT
     - 91.3 ps, 9 of 31,540 pins over
     - 50.7 ps, none over
   * - data slew over 320 ps, SS / TT / FF
     - 28 / 14 / 14 pins (worst 426 ps)
     - 24 / 0 / 0 pins (worst 436 ps at SS, 318.5 ps at TT, 302.6 ps at FF)
   * - setup at SS
     - -43.5 ps, 130 endpoints, TNS -2.3 ns
     - -87.9 ps, 148 endpoints, TNS -7.0 ns
   * - hold at SS / TT / FF, both modes
     - +9.6 / +14.7 / +7.2 ps
     - +9.3 / +0.9 / -10.4 ps (3 endpoints at FF)

Routing (no marker), DRC 3 of 3, LVS 7 of 7, IR, power (198.4 mW), gatesim 24 of 24 (2.0
rays per cycle in and out and a bank read of 6 cycles on the final netlist), rtl, equiv,
crossings, bench, coverage and mutants passed as in full-d, and ``record`` wrote the run's
figures to ``runs/signoff.csv``. ``make final_checks`` passed: SLVT 1.67% of 168,769
standard cells, the floorplan check 22 of 22, the chain check 24 of 24, the shift through all
16 chains on the final netlist and the four-state check. ``make signoff`` ended at 04:03 UTC
with exit status 1, from the sign-off command's verdict, 2 hours 45 minutes after it began.

``make compare_views`` on eco-l's views, run by hand after its ``make signoff``, gave
every range of the abstract-against-block table within 1 ps of full-d's, and the
abstracts' latest ``core_clk`` insertion is 876.3 ps at SS (full-d 846.2 ps).

Worst paths in the sign-off run's reports (``timing/func/CORNER/setup.rpt`` and
``hold.rpt``)::

  setup SS  g_bank[0].u_slice.wr0_valid -> g_bank[11].u_slice.g_entry[2].u_gate.u_icg_part3   -87.9 ps
  setup FF  tex_ready -> u_coalescer.g_skid[0].u_gate.u_icg_part2                           +125.1 ps
  hold  SS  g_bank[3].u_slice.u_sram.u_macro -> g_bank[3].u_slice.r3_data[48]                 +9.3 ps
  hold  FF  u_numbering.g_entry[6].entry_pair[250] -> u_numbering.w_record0[122]             -10.4 ps

With the clocks row removed at ``ac9a4c6``, the clock check alone was run again on the same
layout (``signoff run signoff/rtc_collector.toml --only clocks -j 6 --out
build/signoff/clocks``, 34 minutes)::

  PASS  clocks       16 of 16 items passed, 2034 s
  SIGNOFF PARTIAL rtc_collector (not signed off): 1 passed; not run: ...

What the run shows
------------------

The port-register repair and the clock-pin buffers did what they were meant to do, on
estimates and once routed, and the clock check passed in every item. The load split did
half of it. No pin is over the limit at TT and FF any more (14 at each in full-d), but
13 of the 24 pins left over at SS are inputs of its own buffers, at the end of the same
long wires: a buffer at the loads' centroid leaves the detoured wire from the driver in
place. ``94d6ffa`` turned the split off for that reason, and ``ac9a4c6`` turned it on again
once the sign-off run showed TT and FF clean, so that ``make signoff`` runs eco-l's flow.
A repeater on the detoured wire itself, or a route of these nets on M4 and above, is the
fix left to try.

Setup got worse once routed, from -44.7 ps on estimates to -87.9 ps, where full-d's route
kept it at -43.5 ps. The worst path (``g_bank[0].u_slice.wr0_valid`` into bank 11's entry 2
clock gate) holds none of the new cells: it runs through buffers of the setup repair whose
routed wires came out far slower than estimated (``rebuffer14844``, a BUFx5, 129 ps with
15.4 fF). The cause was not isolated further. A second round of the stage on eco-l's
database (what ``ECO_ROUNDS=2`` runs, run eco-l2) was started in a copy of the build and stopped
after its first extraction, before any repair, since its sign-off run could not have ended within the session, so whether a
second extraction and repair bring setup and hold back is not known. Hold at FF missed at
3 endpoints by up to 10.4 ps (``u_numbering.g_entry[6].entry_pair[250]`` into
``u_numbering.w_record0[122]``), which the stage's repair had met with its 10 ps margin on
estimates.
