Run eco-j: the ECO stage routing along the kept global routes, alone
====================================================================

Eco-j is ``ECO_ROUTE=guides make signoff THREADS=8`` at ``37d2c3c`` in a copy of comb-1's
build (the one eco-i began in), whose stamps held up to the detailed route, so the run
began at the ECO stage. It repeats eco-i, which the kernel had stopped for memory, with no
other route beside it: the repairs, the incremental global route of the changed nets, then
every signal wire destroyed and the block routed in detail again along the kept guides.

From the stage's log (``eco.log``)::

  eco func ss: setup -73.7 ps (tns -3589.6), hold -27.5 ps (tns -1225.9)
  eco port registers, round 1, port registers balanced, changed nets estimated, core_clk ss: 789, farthest 35.4 ps from the mean, 0 over 47.15 ps
  [INFO RSZ-0032] Inserted 2184 hold buffers.
  [INFO RSZ-0032] Inserted 641 hold buffers.
  eco func ss: setup -69.6 ps (tns -983.4), hold 10.0 ps (tns 0.0)
  eco nets: 7892 to reroute
  progress: round 1: changed nets routed globally at 4364 s
  eco route: 8 threads, at most 12 passes, 26.8 GB free
  eco route markers: 834
  eco func ss: setup -2735.9 ps (tns -45968.9), hold -123.9 ps (tns -4539.8)
  eco func ff: setup -1528.7 ps (tns -14947.9), hold -141.1 ps (tns -8618.0)
  eco limits: 309 slew, 26 capacitance violations
  eco: 11998.76 s, 34527816 kB peak

The repairs gave the figures of eco-i and eco-h on estimates. The detailed route fell from
65,395 violations after its first pass to 13,052, 9,932 and 2,718, and then only slowly, to
834 after its twelfth: 243 on M3, 240 on M4, 178 of them shorts. Every one lies between 300
and 360 um in x and 140 and 160 um in y, under the ingress pins, the window where eco-g left
its 902 markers and eco-h its 9. Extracted with those shorts, the timing means nothing
(-2.7 ns). The run was stopped by hand while it wrote the views, ahead of the sign-off run,
which would have judged a database with 178 shorts.

The window holds the ingress port registers and their input paths. Counted in the
databases (instances whose centre lies within x 300 to 360 um and y 135 to 162 um, fill
and taps aside):

.. list-table::
   :header-rows: 1

   * - database
     - cells
     - hold buffers
     - cell area
   * - comb-1, routed (``5_route.odb``)
     - 5,564
     - 2,938
     - 706 of 1,620 um2
   * - eco-j, after the ECO stage
     - 7,126
     - 4,488
     - 820 of 1,620 um2

Before the ECO stage, 600 of the window's hold buffers already end at the ingress input
registers (``u_ingress0.input_data``, ``u_ingress1.input_data``), 233 at
``u_ingress1.stage1_data`` and nearly all of the rest in front of the ingress port buffers
(``port_buffer_ing1_data_*``), in strings of about eight BUFx2 per input. The ECO stage put
1,550 of its 2,825 hold buffers into the same 60 by 27 um. Detailed routing had closed the
window with 2,938 of them (comb-1, no marker) and could not with 4,488, in either ECO mode
that keeps the global route (eco-g, eco-j); from a new global route (eco-h) it left 9.

The cause is the number of hold buffers on the ingress inputs, not the ECO route mode. The
flow bars every ``*xp*`` cell, which also bars the HB delay cells, so each input's hold
delay is made of BUFx2 of about 12 ps at FF. Branch ``holdcells`` lets hold repair use the
HB cells (run hb-1). Guides mode stays available and ``full`` stays the default.
