Run full-h: a clean build with the ECO stage's hold pass
========================================================

Why
---

``make signoff`` from a clean checkout of ``7cb51a8``, on two machines outside this
project's runs, failed functional hold at SS, TT and FF, on items that ``signoff/pending``
does not name::

  hold/func/SS: -0.00569 ns, u_numbering.s2_pair[194]$_DFF_P_/QN to
                u_numbering.g_entry[7].entry_pair[194]$_DFF_P_/D; 17 of 65894 endpoints
  hold/func/TT: -0.002565 ns, u_numbering.s2_pair[195] to g_entry[5].entry_pair[195]; 9 endpoints
  hold/func/FF: -0.001767 ns, the same path; 5 endpoints
  slack: 3 more items fail

That layout is not run full-g's. Run full-g's build held run full-f's stages, made in
another checkout, and synthesis can give another netlist in a checkout at another path: this
run's synthesis, in the project's checkout, gave 157,059 standard cells where full-f's gave
157,115. The ECO stage's later pass repairs hold with a 5 ps margin on estimates of its own
cells' wires and routes its changes; the extraction after that route is where such misses
show, and the pass ended there.

Fix
---

``0e17859`` adds a third pass to the ECO stage, the hold pass (``6_2_eco.odb``,
``flow/lib/eco_hold.tcl``, settings in ``flow/rtc_collector/eco_hold.tcl``). It reads the
later pass's database in a session of its own and extracts it. While the extraction shows a
hold miss in either mode at SS or FF, a round repairs hold alone on the extracted wires with a
10 ps margin, puts an HB1xp67 delay cell ahead of any endpoint that the repair leaves below
zero where setup has 60 ps to spare, routes only the nets that it changed, and extracts
again, at most two rounds. A database whose first extraction meets hold passes unchanged.
The finishing stage reads ``6_2_eco.odb``. The passes' procedures moved unchanged into
``flow/lib/eco_procs.tcl``; the first and later passes do what they did.

Run
---

``make views THREADS=8`` from an empty ``build/`` (a link to a folder under /var/cache) in
the project's checkout, at ``7cb51a8`` from 14:23 UTC through the detailed route; that make
was stopped as the ECO stage began, and ``make views THREADS=8`` ran again at ``0e17859``
from 17:46 UTC. The stages up to the detailed route have the same inputs at both commits, so
their stamps matched and they did not run again.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time, peak memory
   * - synthesis
     - 157,059 standard cells, 143,355 without buffers, 31,540 flip-flops, 128 clock gates
     - 399 s, 6.5 GB
   * - floorplan to placement
     - 153,866 cells placed, 49% utilization, 0.7% SLVT; setup -11.7 ps at SS
     - 1,859 s
   * - clock tree
     - after the tree -186.1 ps at SS, hold -113.4 ps; 2,561 functional hold buffers; 54
       shift-mode hold buffers; after the recheck setup -26.4 ps at SS (TNS -0.27 ns), hold
       +10.1 ps at SS and +8.2 ps at FF
     - 2,688 s at 4 threads
   * - global route
     - before its repair -118.0 ps at SS, hold -58.4 ps; after it -27.2 ps (TNS -1.32 ns),
       hold +9.5 ps at SS and +8.1 ps at FF; overflow 0; no antenna violation
     - 2,764 s at 4 threads, 5.7 GB
   * - detailed route
     - 0 markers
     - 3,756 s at 8 threads, 25.9 GB
   * - ECO first pass, first extraction
     - setup -43.2 ps at SS (TNS -0.85 ns), +155.3 ps at FF; hold -11.0 ps at SS and -5.2 ps
       at FF in both modes; 15 slew misses; core_clk port registers 64.0 ps from the mean at
       SS (58 over the window) and 51.1 ps at FF (11 over)
     -
   * - ECO first pass, repairs on estimates
     - 16 clock buffers above 61 late port registers swapped to SLVT (42.0 ps from the mean
       at SS, none over); setup -3.0 ps at SS; hold +10.1 ps; 375 cells added, 11 resized,
       22 swapped to another Vt; 2,332 nets routed again globally
     -
   * - ECO first pass, route along the kept guides and extraction
     - 0 markers; setup -39.2 ps at SS (TNS -0.32 ns), +156.8 ps at FF; hold +3.5 ps at SS
       and -3.2 ps at FF (TNS -9.1 ps) in both modes; 4 slew misses; port registers 43.7 ps
       (SS) and 45.9 ps (FF) from the mean, none over
     - 5,934 s at 8 threads, 31.9 GB
   * - ECO later pass
     - one late group of port registers onto an earlier tap (43.7 to 39.1 ps from the mean
       at SS), no clock-pin buffer, no clock gate delayed; setup -5.3 ps at SS on estimates,
       hold +5.2 ps; ``repair_design`` after the hold repair stopped on ORD-2018 and was
       caught, as in full-g; 221 cells added, 5 resized, 7 swapped to another Vt; 1,258 nets
       routed again; 0 router markers
     -
   * - ECO later pass, extraction after the route
     - setup -50.8 ps at SS (TNS -0.42 ns), +156.9 ps at FF; hold -5.7 ps at SS (TNS -51.4
       ps) and -1.8 ps at FF (TNS -4.2 ps) in both modes; no slew or capacitance miss. These
       are the hold figures of the failed clean-checkout sign-off above (-5.7 ps at SS,
       51.4 ps in all; -1.8 ps at FF), so this build repeats that layout
     - 3,920 s at 8 threads, 32.7 GB
   * - ECO hold pass
     - first extraction as the later pass's (hold -5.7 ps at SS, -1.8 ps at FF, both modes);
       ``repair_design`` on the extracted wires; hold repair in both modes (RSZ-0046: 185
       endpoints, 88 buffers; then 2 endpoints, 1 buffer); no endpoint left for a delay cell;
       hold +10.4 ps at SS and +10.0 ps at FF on estimates, setup unchanged; 89 cells added;
       329 nets routed again; 0 router markers
     - 3,777 s at 8 threads, 32.4 GB
   * - ECO hold pass, extraction after the route
     - hold +9.7 ps at SS and +10.0 ps at FF in both modes, so the pass ended after one
       round; setup -50.8 ps at SS (TNS -0.41 ns), +157.0 ps at FF; no slew or capacitance
       miss; core_clk port registers 38.2 ps (SS) and 37.8 ps (FF) from the mean, none over
     -
   * - fill, final database
     - 308,080 fill cells, wire length 1,629,698 um, 51% utilization (50,645 um2 of cells)
     - 32 s
   * - GDS and views
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, pin order; ``make views``
       ended with status 0 at 21:35 UTC. ``make compare_views`` and ``make final_checks`` ran
       on them later (below)
     -

Trial of the hold pass
----------------------

Beside the later pass, the hold pass ran on a copy of the first pass's database (given it as
``6_1_eco.odb`` in a folder of its own, 4 threads) and was stopped before its detailed
route, to try its code on a database with a hold miss. Its extraction gave the figures of the
first pass above (hold -3.2 ps at FF in both modes); ``repair_design``, the hold repair in
both modes (66 cells added) and the delay-cell step (no endpoint left below zero) took hold
to +10.1 ps at SS and +10.0 ps at FF on estimates, with setup unchanged (-39.2 ps at SS) and
no slew or capacitance miss; legalization and the global route of its 253 changed nets
followed. Its detailed route and second extraction did not run there.

Sign-off
--------

Slack group
~~~~~~~~~~~

``signoff run signoff/rtc_collector.toml --only slack -j 6 --out build/signoff/slack`` ran
first, from 21:23 UTC on the final database, in 843 s. It gave the figures of the full run
below: 35 of 36 items, setup/func/SS open under its pending row.

Full sign-off
~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from 22:16 UTC on the same build, with
the checkout at ``df1316b`` (whose flow, constraints and RTL are those of ``0e17859``). Every
stage's stamp matched, so make rebuilt nothing and went straight to the sign-off command
(``signoff run signoff/rtc_collector.toml -j 6 --record --out build/signoff/full``) and then
``make final_checks``. It took 71 minutes and ended with status 0::

  OPEN  slack        35 of 36 items passed, 1564 s
        fail setup/func/SS: -0.050751 ns (at least 0), u_numbering.queue_empty$_SDFF_PP1_/QN to
             u_numbering.w_record0[42]$_DFF_P_/D; 27 of 65897 endpoints miss, by 0.4175 ns in all [open: ...]
  SIGNOFF OPEN rtc_collector (not signed off): 27 passed; open: slack; not applicable: frozen,
          antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off of run full-h, by check
   :header-rows: 1

   * - check
     - result
   * - slack
     - 35 of 36. Setup at SS -50.8 ps (27 of 65,897 endpoints, TNS -0.42 ns), open under
       its row; the worst paths run from ``u_numbering.queue_empty`` into
       ``u_numbering.w_record0`` and from ``u_ingress0.input_data[120]`` into
       ``u_numbering.fetched0``. Setup +100.0 ps at TT and +156.8 ps at FF. Hold +9.7 ps at
       SS (bank 7's SRAM read data into its ``r3_data``), +12.2 ps at TT
       (``u_numbering.s2_pair[207]`` into an entry's ``entry_pair``) and +10.0 ps at FF (a
       wave-builder scan input), the same in both modes
   * - clocks
     - 16 of 16: core_clk port registers 38.2 ps (SS), 38.0 ps (TT) and 37.8 ps (FF) from the
       mean, none of 788 over 47.15 ps; fab_clk 1.2 ps; clock-pin slew at TT 49.5 ps, no
       pin over 60 ps
   * - electrical
     - 13 of 13: no slew or capacitance miss at any corner (worst slew 315.9 ps at SS
       against 320 ps), every port buffered
   * - routing, drc, lvs
     - 6 of 6 (0 router markers, no open or short), 3 of 3, 7 of 7
   * - ir, power
     - 2 of 2 (13.4 mV, 1.92% on VSS; 12.7 mV, 1.81% on VDD), 4 of 4 (197.6 mW)
   * - bench, coverage, mutants
     - 16 of 16; 3 of 3 (99.48% lines, 98.37% branches); 2 of 2 (29 of 30, 19 of 20, the
       two listed survivors)
   * - gatesim, rtl, equiv
     - 24 of 24; 7 of 7 (8 of 97,758 compare points rest on 20,000 random cycles); 6 of 6
   * - crossings, exceptions, constrained, sdc, corners, macros, parasitics, placement,
       goals, lock
     - all items passed

``runs/signoff.csv`` holds the figures that ``--record`` wrote (setup -0.050751 ns, hold
+0.009675 ns, 197.6 mW, 1,630,006 um of wire, 25,871 um2 of cells).

``make final_checks`` then passed: SLVT 1.50% of 167,761 standard cells (limit 32%), the
abstract check (5 nets routed to the block's pins and across it), the floorplan check 22 of
22 and the chain check 24 of 24 on the final database, the shift through all 16 chains on the
final netlist, and the four-state check (458 samples over its four power-ups).

Every check that run full-g passed passes here too; setup at SS is the one open item, at
-50.8 ps against full-g's -34.9 ps.

Views
~~~~~

``make compare_views`` (10 minutes at 4 threads) and ``scripts/integration_tables.py
build/rtc_collector build/signoff/full --run full-h`` made the tables of the integration
notes. The abstract is optimistic at the core inputs by 40.5 to 57.2 ps at SS, 31.4 to 42.9
ps at TT and 25.7 to 34.7 ps at FF, and its earliest clock-to-output is later than the
block's by up to 93.0 ps at SS (texture outputs). The pins, the supply pins, the 852 pins
and 1,162 arcs of each Liberty view and the scan chains are those of run full-g. ``make
pictures`` drew ``runs/full-h-place.png`` and ``runs/full-h-congestion.png``.

SRAM clock lead
~~~~~~~~~~~~~~~

The tree stage's report (``reports/cts_macro_clocks.rpt``) gives the SRAM clock lead at FF
as 36.0 to 81.5 ps over the 22 macro clock pins, five of them under the plan's 60 ps: bank
0 (36.0), bank 1 (50.8), coalescer SRAM 0 (57.3), bank 3 (58.5) and bank 11 (59.7). Run
full-f's tree, which full-g kept, had one (49.1 ps). No sign-off check measures the lead;
hold at the SRAMs' inputs and outputs passes at every corner.

Trial of the delay-cell step
----------------------------

The hold pass's delay-cell step had never had an endpoint to mend. A trial script outside
the flow (in a scratch folder, 4 threads, 20 minutes) read ``6_1_eco.odb`` and its SPEF,
sourced the flow's settings and ``flow/lib/eco_procs.tcl``, ran the pass's
``repair_design`` (which changed nothing) and then, with no hold repair, called
``insert_hold_delays`` in shift mode and in functional mode, as the pass does. It put 17
HB1xp67 cells ahead of the shift-mode endpoints and 6 more ahead of functional ones, and on
estimates of the changed nets hold went from -5.7 to -0.8 ps at SS (TNS -51.4 to -2.8 ps) and
from -1.8 to +0.4 ps at FF, with setup unchanged and no slew or capacitance miss. So the step
runs and mends most of a small miss, but one HB1xp67 does not always lift an endpoint by
10 ps; in the pass it follows the hold repair, and a second round repairs what the route
leaves. The trial did not route or extract.
