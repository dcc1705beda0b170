Placement run place-1
=====================

The netlist of commit ``be8cbdb`` (146,500 cells, ``N_BINS`` = 16) was placed with the
flow of commit ``0c24461`` on the 620 x 158 um strip, 8 threads: floorplan 18 s, power grid
146 s, scan flip-flop swap 26 s, routability-driven global placement with legalization
about 6 minutes, then ``repair_design`` and ``repair_timing -setup`` (SLVT allowed) 9
minutes.

A first attempt with timing-driven global placement was stopped after more than an hour
in its first timing iteration, whose internal buffering pass walked the 135,000 pins of
the unbuffered netlist. Global placement is now driven by routability only, and timing is
repaired after it.

Results
-------

::

  [INFO GPL-1005] Routability final weighted congestion: 1.2098
  worst slack max -271.0
  tns max -163770.0
  Design area 46934 um^2 50% utilization.
  cells: 151861 placed, 1.1% SLVT

The floorplan and scan check passed 22 of 22 items on the legalized database
(utilization 48.8% of 94,583 um2, eight bank pairs with facing pins and 20 um channels,
central gap 40 um, coalescer SRAMs east, register files in the south channel, 850 pins on
their edges, 29,552 scan flip-flops, every cell within 30 um of a tap).

Diagnosis
---------

The worst path leaves the core reset synchronizer, which stands with the clock entry at
the west end, and gates ``tex_valid`` at the east edge::

  u_core_reset.second_stage/QN   39.3   39.3
  ... 13 buffers across the die ...
  _251114_/Y (AND2x6)            40.2  553.4
  tex_valid (out)               122.6  676.0
  output external delay        -510.0  405.0 required
  slack                                 -271.0

Every ready and valid output is gated by its domain's synchronized reset. The texture
port has the largest output budget (510 ps of 943), so 405 ps remain for a path that
crosses about 600 um. The other port gates and the synchronous resets of about 10,000
control flip-flops share the same net.

The ``scan_en`` net is not buffered: it reaches 29,552 scan flip-flops and 128 clock gates,
and its slew reads 12 ns. Case analysis holds it at 0 in the functional SDC, and the repair
left it alone.

Fixes for the next run
----------------------

- Drive the port gating from copies of the synchronizer's second stage placed beside
  each port group, loaded from the same first stage, so that they change on the same edge
  as the internal reset.
- Place the core reset synchronizer at the centre of the south channel, where the reset
  tree has its shortest reach to the ports and the control logic.
- Repair with a flow SDC that leaves ``scan_en`` and ``test_mode`` free, so the scan enable
  gets a buffer tree and shift paths get repair.

The global route that estimates congestion found overflow in its first pass and was still
in its extra iterations (11 of 50, after 15 minutes) when this record was written::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [INFO GRT-0102] Start extra iteration 11/50

So the congestion map was not read, and whether a hot spot remains is open. The placer's
own estimate (weighted congestion 1.21) points the same way.

Not checked in this run: hold (no clock tree), routing, the congestion map, and the netlist of the
tracker with its deepened run queues (commit ``830ffd6``), which adds about 1,000
flip-flops.
