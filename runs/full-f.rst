Run full-f: make signoff from an empty build with the data-phase flag as AHB-Lite defines it
============================================================================================

The first layout of the RTL whose AHB slave tracks its data phase as AHB-Lite defines it
(``75f52f4``). Up to that commit, with both domains in reset, the slave's data-phase flag
cleared only at an edge with HREADY high and no address phase at that edge or the one
before. On a bus that gives the slave's own HREADYOUT as HREADY in its data phases, in
reset too, a master parked on the slave from before the power-up never gave such an edge,
so the flag kept its unknown start value and a parked IDLE could end with a two-cycle ERROR
after the release. The flag now takes the accepted address phase at every edge with HREADY
high and otherwise holds until the slave's HREADYOUT ends the phase, and the hold-off flop
is gone.

The testbench's bus now gives ``ahb_hready`` from a data-phase multiplexor register, so the
slave's HREADYOUT is HREADY in its data phases, in reset too (``70c0961``). With the slave
of ``6df434e`` and Verilator's random initial values (``--x-initial unique``,
``+verilator+rand+reset+2``, error limit raised past the RTL's own assertions at 1 ns), the
reset_both run failed at 17 of seeds 1 to 60::

  test mode: hreadyout 0, hresp 1 just after fab_rst_n rose, expected 1 and 0
  parked IDLE not answered with a zero-wait OKAY: hreadyout 0, hresp 1 ...

and the mended slave passed all 60. The four-state check failed on the old slave
(``unknown AHB slave state at the release at 12000: open x``) and passes on the mended one.
Without the raised error limit, 45 of the 60 seeds stop on an RTL assertion at 1 ns, before
reset has acted (``group_room`` and others), with either slave.

A new checkout at ``75f52f4`` (``git worktree add``) with ``build/`` a link to an empty
folder ran, from 01:47 UTC::

  make views THREADS=8

Placement, the tree and the global route ran at their pinned 4 threads, the detailed route
and the ECO stage at 8.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time, peak memory
   * - synthesis
     - 157,115 standard cells (143,454 without buffers), 31,540 flip-flops, 128 clock
       gates
     -
   * - placement
     - 153,914 cells, 49% utilization, 0.7% SLVT; setup -27.4 ps at SS (ideal clocks, TNS
       -0.74 ns)
     - floorplan 23 s, grid 193 s, scan 27 s, global placement 493 s, scan stitch 39 s,
       placement repair 1,924 s
   * - tree (functional mode)
     - setup -277.7 ps after the tree, -77.2 ps after its setup and hold repair; 2,684 hold
       cells; SRAM clock lead at FF 49.1 to 88.5 ps
     - 2,002 s, 4.2 GB
   * - tree (shift mode)
     - 22 hold cells
     - 131 s
   * - tree (recheck)
     - setup -42.7 ps at SS (TNS -0.70 ns), +123.5 ps at FF; hold +9.7 ps at SS, +10.0 ps
       at FF
     - 227 s
   * - global route
     - before its repair -68.2 ps at SS, hold -45.2 ps; after it -49.3 ps (TNS -1.5 ns),
       hold +10.0 ps at SS and +8.6 ps at FF; overflow 0
     - 3,459 s at 4 threads, 5.7 GB
   * - detailed route
     - 0 markers after six passes (58,062, 8,953, 6,146, 184, 3, 0 violations)
     - 3,155 s at 8 threads, 25.9 GB
   * - ECO stage, first extraction
     - setup -63.3 ps at SS (TNS -0.88 ns), +143.5 ps at FF; hold +8.1 ps at SS and -3.7 ps
       at FF; 5 slew misses
     -
   * - ECO stage, repairs on estimates
     - 5 clock buffers above late port registers swapped to SLVT, 10 clock-pin buffers, 43
       loads of 31 nets moved onto buffers, 161 hold cells; setup -35.1 ps at SS, hold
       +10.1 ps; 226 cells added, 16 resized, 18 swapped to another Vt; 1,928 nets routed
       again globally
     -
   * - ECO stage, detailed route along the kept guides
     - 0 markers after seven passes (58,307, 8,855, 6,058, 134, 1, 1, 0 violations)
     -
   * - ECO stage, extraction after the route
     - setup -52.1 ps at SS (TNS -1.33 ns), +145.6 ps at FF; hold -6.4 ps at SS (3
       endpoints, both modes) and +1.3 ps at FF; 3 slew misses, no capacitance miss
     - 5,158 s at 8 threads, 31.7 GB
   * - fill, final database
     - 308,347 fill cells, wire length 1,623,150 um, 51% utilization (50,673 um2 of cells)
     - 32 s
   * - views
     - GDS, LEF, Liberty at SS, TT and FF (a session each), netlist, SPEF, SDC by mode,
       pin order
     - about 12 minutes

``make views`` took 4 hours 58 minutes (31.7 GB peak, the ECO stage). Every repair of the
ECO stage did some work except the second load split, after the hold repair, which found
no net to split. The SRAM clock lead at FF after the tree is 49.1 to 88.5 ps, under the
window's 60 ps at one SRAM.

Setup at SS after the tree's recheck and after the ECO stage (``reports/cts_final_setup_ss.rpt``,
``reports/eco_setup_ss.rpt``) runs from ``tex_ready`` into the coalescer's clock-gate
enables, as in full-e, and the bank slices' port 0 write valid into other slices' entry
clock-gate enables. Hold at SS after the ECO stage's route misses at three endpoints, from
bank 8's SRAM into its ``r3_data`` registers (``reports/eco_hold_ss.rpt``)::

  g_bank[8].u_slice.u_gate_capture.u_icg/GCLK (ICGx1_ASAP7_75t_L)   slew 169.9 ps
  ...
  -6.4  g_bank[8].u_slice.u_sram.u_macro -> g_bank[8].u_slice.r3_data[45]

The ECO stage's hold repair had met these on estimated wires (+10.1 ps), and the route along
the kept guides took 16.5 ps back. A second ECO round was not run.

Sign-off
--------

Before the sign-off run the checkout moved to ``52afa8a``, which changes the testbench, the
four-state check, its bad inputs, documents and ``signoff/pending`` only, so no stage ran
again. The pending rows in force named ``setup/func/SS``, ``hold/*/SS`` and
``slew/*/SS`` with the ECO stage's figures. The sign-off run (``signoff run
signoff/rtc_collector.toml -j 6 --record --out build/signoff/full``) ran from 06:34 to 07:43
UTC, beside ``make views``'s last view sessions, ``make final_checks``, ``make pictures``
and ``make compare_views``. Its checkout is outside the project's usual parent folder, so
the lock check had nothing to compare (N/A); ``signoff lock`` in the project's checkout
passed (``LOCK PASS``)::

  OPEN  electrical   11 of 13 items passed, 1548 s
          fail slew/func/SS: 3 pins over; worst _163145_/B1 0.3431 ns (at most 0.32), g_bank[11].u_slice.r3_data[53]$_DFF_P_/SI 0.3368 ns (at most 0.32) [open: ...]
  OPEN  slack        33 of 36 items passed, 1559 s
          fail setup/func/SS: -0.052127 ns (at least 0), g_bank[0].u_slice.wr0_valid$_SDFF_PP0_/QN to g_bank[1].u_slice.g_entry[3].u_gate.u_icg_part3/ENA; 93 of 65897 endpoints miss, by 1.349 ns in all [open: ...]
          fail hold/func/SS: -0.006404 ns (at least 0), g_bank[8].u_slice.u_sram.u_macro/rd_out[45] to g_bank[8].u_slice.r3_data[45]$_DFF_P_/D; 3 of 65894 endpoints miss, by 0.01305 ns in all [open: ...]
  FAIL  clocks       13 of 16 items passed, 2948 s
          fail port_skew/func/SS/core_clk: 0.058044 ns (at most 0.04715), u_ingress0.input_data[91]$_DFF_P_/CLK at 0.7894, mean 0.7313; 5 of 788 port registers over
          fail port_skew/func/TT/core_clk: 0.057962 ns (at most 0.04715), ...; 5 of 788 port registers over
          fail port_skew/func/FF/core_clk: 0.058685 ns (at most 0.04715), ...; 5 of 788 port registers over
  PASS  routing      6 of 6 items passed, 4122 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rtc_collector (not signed off): 24 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(the shift-mode items repeat the functional ones and are left out here). The run failed on
the port registers of ``core_clk``: five of them lie 58 ps after the mean, against a window
of 47.15 ps, at every corner. The ECO stage had found them 77.2 ps late at its first
extraction and swapped their leaf clock buffers to SLVT, which took them to 58.9 ps, and
its port-register balance is off by default (since run eco-k). Every other check passed or
ended under its row: design, bench 16 of 16, coverage 3 of 3 (99.48% lines, 98.37%
branches), mutants 2 of 2 (29 of 30, 19 of 20, the two listed survivors), gatesim 24 of 24,
size (143,100 cells against the 310,000 of the limits), equiv 6 of 6, rtl 7 of 7 (8 of
97,758 compare points rest on 20,000 random cycles), structure, crossings 7 of 7,
placement, macros, grid, power (197.7 mW), IR (1.91%), DRC 3 of 3, LVS 7 of 7, corners,
parasitics, sdc, constrained, exceptions and goals.

.. list-table:: Sign-off figures, full-e and full-f
   :header-rows: 1

   * - figure
     - full-e (``6df434e``)
     - full-f (``75f52f4``)
   * - setup at SS / TT / FF
     - -40.7 / +66.3 / +126.0 ps
     - -52.1 / +85.3 / +145.1 ps
   * - setup endpoints missed at SS, TNS
     - 44, -0.75 ns
     - 93, -1.35 ns
   * - hold at SS / TT / FF, both modes
     - +3.1 / +7.9 / +6.1 ps
     - -6.4 / +9.6 / +1.3 ps (3 endpoints missed at SS)
   * - port registers from the mean, SS / TT / FF
     - 33.0 / 33.1 / 35.6 ps (none over)
     - 58.0 / 58.0 / 58.7 ps (5 of 788 over)
   * - clock-pin slew at TT
     - 47.1 ps (none over)
     - 48.8 ps (none over)
   * - slew misses at SS / TT / FF
     - 30 / 4 / 1
     - 3 / 0 / 0
   * - router markers, DRC, LVS
     - 0, 3 of 3, 7 of 7
     - 0, 3 of 3, 7 of 7
   * - power at TT, IR drop
     - 197.8 mW, 1.92%
     - 197.7 mW, 1.91%

``make final_checks`` passed: SLVT 1.82% of 167,971 standard cells, the abstract check (5
nets routed to the block's pins and across it), the floorplan check 22 of 22 and the chain
check 24 of 24 on the final database, the shift through all 16 chains on the final netlist
(``SCAN SHIFT PASS: 16 chains``) and the four-state check (``XCHECK PASS``, 458 samples).

After the run, ``signoff/pending`` took a row for the port registers of ``core_clk`` with
these figures (``af1dc7b``), and the setup and slew rows took the sign-off run's figures.
With that row, ``signoff run --only clocks,slack,electrical -j 3 --out build/signoff/rows``
on the same layout, from 07:23 to 08:21 UTC, gave::

  OPEN  electrical   11 of 13 items passed, 894 s
  OPEN  slack        33 of 36 items passed, 897 s
  OPEN  clocks       13 of 16 items passed, 3430 s
  SIGNOFF PARTIAL rtc_collector (not signed off): 0 passed; open: slack, clocks, electrical; ...

so the pending list covers exactly what full-f misses.

What is left
------------

The port registers of ``core_clk`` (5 of 788 at 58.0 to 58.7 ps from the mean), hold at SS
(-6.4 ps on three endpoints at bank 8's SRAM read registers), setup at SS (-52.1 ps, the
bank slices' port 0 write valid and ``tex_ready`` into clock-gate enables) and slew at SS (3
pins). The port-register and hold misses are left by the ECO stage's single round on this
layout: its SLVT swap left the five port registers over the window, and its route took back
the hold margin that its repair had made on estimated wires. A second ECO round, with the port-register balance on,
was not run. The SRAM clock lead at FF is under 60 ps at one SRAM (49.1 ps).
