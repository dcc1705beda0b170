Release 1.0 of the ray-termination collector
============================================

Release 1.0 of ``rtc_collector`` is commit ``3b2fe76``. Run full-c built it with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty ``build/`` in a clean
checkout and judged it with the sign-off command; its record is ``runs/full-c.rst``, which
also says how the run's checkout moved from ``cf76fc1`` to ``3b2fe76`` through changes of
the ECO scripts, ``signoff/pending`` and records only.

The block is **not signed off**. Its sign-off run ends ``SIGNOFF OPEN rtc_collector (not signed off): 24 passed; open: routing, slack, clocks, electrical``, each open item with a row in ``signoff/pending``. The release bars of the sign-off command
(``signoff run --release``) were not applied, since items stay open in
``signoff/pending``. What follows is what the release holds, what it meets and what it
does not.

What the release holds
----------------------

- The RTL at ``N_BINS`` = 16 and its specification: the plan, the interface
  specification, the completion and release protocol and the design review.
- The self-checking testbench with its reference model, the Murphi models of the
  completion protocol and the four-state reset check.
- The constraints of the functional and shift modes, the flow from synthesis to GDS with
  its ECO stage, and the project's own checks on the final layout.
- The hand-off views that ``make views`` builds from the final database (GDS with fill,
  LEF, scan netlist, SPEF, SDC of each mode, Liberty timing abstract at SS, TT and FF, and
  the pin order of each edge). The integration notes say how each view was made and how
  the block goes into the ray-tracing core.

Targets
-------

.. list-table:: Targets, run full-c
   :header-rows: 1

   * - target
     - result
     - state
   * - 2 rays per cycle in and out, 2 completions and tokens per cycle
     - 2.000 each, bench and final netlist
     - met
   * - bank read in at most 6 cycles, equal for every bank
     - 6 for all 16 banks, bench and final netlist
     - met
   * - bench, coverage, mutants, gate level, RTL and netlist proofs, crossings
     - all pass
     - met
   * - outline at most 103,032 um2, starting utilization 48%
     - 636 x 162 um, 49%
     - met
   * - at most 310,000 cells (the planned size, corrected at trial synthesis to about
       155,000, twice over)
     - 154,297 synthesized, 150,975 placed
     - met
   * - setup at every corner
     - -89.8 ps at SS
     - missed
   * - hold in both modes
     - -22.4 ps at SS, -17.5 ps at FF
     - missed
   * - port-register skew 47 ps, clock-pin slew 60 ps at TT
     - 99 ps at SS, 157 ps at 98 pins
     - missed
   * - slew, capacitance, port buffers
     - 39 slew misses at SS; capacitance and port buffers met
     - missed
   * - detailed route clean, DRC, LVS, IR drop
     - one router marker at coalescer SRAM 1; DRC 3 of 3, LVS and IR drop met
     - routing missed


Open items
----------

The open items and their causes are those of the README's "What is closed and what is
open" and of ``signoff/pending``: setup at SS (a high-fanout port register buffered as a
chain and the tracker's clock-gate enables), hold after the ECO's route of the whole
block, port-register skew and clock slew after that route, 39 slew misses, one routing
marker beside coalescer SRAM 1 and the placed trial target.

Known limits of the views
-------------------------

- The timing abstract covers functional mode only, with ``scan_en`` and ``test_mode`` at
  0, and carries no derate; shift timing needs the netlist, the SPEF and the shift
  constraints.
- The abstract is optimistic at the inputs and gives one clock-to-output arc per output,
  taken from the latest path, so hold at a receiving neighbour must be timed with the
  netlist and the SPEF (integration notes, section "Abstract against block").
- One SPEF serves every corner, since the kit's extraction rules hold one model.
- The SRAM macros have a typical Liberty view only, used at every corner with a 10%
  derate, and a fixed active power, so the SRAM timing at SS and FF, the power and the
  supply drop are estimates.
- The views come from a layout that misses setup at SS and the items listed above; their
  figures are those of that layout.


After release 1.0
-----------------

Later commits change the floorplan, synthesis, the tracker and bank-slice RTL, the shift
constraints, the scan restitch, the clock-gate tree, the AHB slave and the ECO stage, which
from ``0e17859`` has a third pass that repairs hold on the extracted wires, as the README
lists under "Changes after release 1.0". The latest layout is run full-h
(``runs/full-h.rst``), a build from an empty ``build/`` in a clean checkout, judged by
``make signoff`` with the checkout at ``df1316b``. Its sign-off run ends ``SIGNOFF OPEN
rtc_collector (not signed off): 27 passed; open: slack``: setup at SS misses by 50.8 ps
on 27 endpoints, under its row in ``signoff/pending``, and every other item passes, hold at
SS, TT and FF in both modes among them; the project's own checks on the final layout pass.
The SRAM clock lead at FF, which no sign-off check measures, is under the plan's 60 ps at
five of its 22 macro clock pins (36.0 ps at the least). It is not a release, and
``signoff run --release`` was not run on it.

Release 1.0's AHB slave shows a two-cycle ERROR response after every reset of both
domains, power-up included, although no access asked for it. A master that parks IDLE
transfers on the slave therefore gets ERROR for an IDLE, and in test mode
``ahb_hreadyout`` does not follow ``fab_rst_n`` up. From commit ``75f52f4`` the slave's
data-phase flag follows AHB-Lite in reset too, which mends this on a bus that gives the
slave's ``ahb_hreadyout`` as HREADY in its data phases. The testbench's reset_both run and
the four-state check power up with the master parked on such a bus.
