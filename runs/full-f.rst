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
