Run hb-1: HB delay cells for hold repair
========================================

Eco-j's route failed under the ingress pins, where comb-1 had already put 2,938 hold buffers
into 60 by 27 um (``runs/eco-j.rst``). Nearly all of them delay the ingress inputs, in
strings of about eight BUFx2, because the flow's bar on every ``*xp*`` cell also bars the
kit's HB delay cells. Branch ``holdcells`` (``c66290a``) frees ``HB1xp67`` to ``HB4xp67``
(LVT) during each hold repair (tree, shift mode, global route and ECO stage) and bars them
again afterwards.

Both runs below start from comb-1's placement (sel-1's, ``2_place.odb`` kept with ``make -o``)
at 4 threads, with the main line's tree, which since ``grbal`` passes over the tree's dummy
loads: hb-0 is ``make -o build/rtc_collector/2_place.odb cts THREADS=4`` on the main line
without the change (in the ``grbal`` worktree, whose flow files equal the main line's), and
hb-1 the same at ``c66290a``, followed by ``make groute``. Up to the tree's hold repair the
two runs are identical (setup -71.4 ps at SS after the setup repair, hold -139.3 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - comb-1 (8 threads)
     - hb-0
     - hb-1
   * - hold buffers in the tree stage, functional mode
     - 6,431
     - 7,034
     - 3,576 (all HB4xp67)
   * - hold buffers in shift mode
     - 168
     - 76
     - 55
   * - setup after the tree's hold repair, SS
     - -75.9 ps
     - -68.5 ps
     - -68.5 ps
   * - setup after the setup recheck, SS
     - -48.4 ps (TNS -1.3 ns)
     - -48.4 ps (TNS -1.3 ns)
     - -48.4 ps (TNS -1.3 ns)
   * - port registers from the mean, SS / FF
     - 40.2 / 28.6 ps
     - 39.9 / 28.8 ps
     - 41.3 / 30.2 ps
   * - SRAM clock lead at FF
     - 60.2 to 89.2 ps
     - 60.2 to 87.5 ps
     - 60.2 to 87.9 ps
   * - cells in the ingress window after the tree (x 300 to 360, y 135 to 162 um)
     - 5,311, of them 2,689 hold buffers, 687 um2
     -
     - 3,624, of them 1,004 hold buffers, 593 um2

The resizer took HB4xp67 for every hold buffer once it was free. The tree's hold buffers
halved with setup, hold, port-register balance and SRAM clock lead unchanged, and the
ingress window lost a third of its cells.

Global route
------------

Hb-1 then ran ``make -o build/rtc_collector/2_place.odb groute THREADS=4``::

  timing after global route ss: setup -146.8 ps (tns -16820.8), hold -47.8 ps (tns -713.7)
  timing after global route ff: setup 81.1 ps (tns 0.0), hold -19.4 ps (tns -208.5)
  clock gates: 64 gates of SRAM capture registers kept as they are
  clock gates: 371 early gates delayed
  [INFO RSZ-0046] Found 810 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 257 hold buffers.
  timing after global route ss: setup -69.6 ps (tns -1513.2), hold 3.8 ps (tns 0.0)
  timing after global route ff: setup 109.5 ps (tns 0.0), hold 9.2 ps (tns 0.0)
  global route overflow: 0
  global_route: 3367.84 s, 5638980 kB peak

.. list-table::
   :header-rows: 1

   * - global-route stage
     - comb-1 (8 threads)
     - grbal-2 (comb-1's tree, 4 threads)
     - hb-1 (4 threads)
   * - hold endpoints before the repair, hold buffers inserted
     - 2,256, 2,256
     - 1,508, 1,789
     - 810, 257
   * - setup after the repair, SS
     - -67.8 ps (TNS -1.6 ns)
     - -68.1 ps (TNS -2.1 ns)
     - -69.6 ps (TNS -1.5 ns)
   * - hold after the repair, SS / FF
     - +2.6 / +9.0 ps
     - +4.5 / +9.4 ps
     - +3.8 / +9.2 ps
   * - hold buffers up to global route
     - 8,855
     - 8,388 (with comb-1's tree)
     - 3,888
   * - stage time
     - 7,802 s
     - 5,134 s
     - 3,368 s
   * - cells in the ingress window after global route
     - 5,564 after the detailed route, 2,938 of them hold buffers
     -
     - 3,717, 1,091 of them hold cells

The hold cells up to global route fell from 8,855 to 3,888, inside the few thousand that the
clock-tree targets set, and the global-route stage took 56 minutes at 4 threads. Setup after
global route stayed within 2 ps of comb-1's; the worst paths are still ``tex_ready`` into
the coalescer's skid gate enables (-69.6 ps) and the ingress count read. 
Detailed route
--------------

``make -o build/rtc_collector/4_groute.odb route THREADS=8`` then routed the database::

  [INFO DRT-0199]   Number of violations = 57705.
  [INFO DRT-0199]   Number of violations = 9197.
  [INFO DRT-0199]   Number of violations = 5701.
  [INFO DRT-0199]   Number of violations = 113.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  route markers: 0
  unrouted nets: 0
  detail_route: 3231.23 s, 25988384 kB peak

It converged in six passes and 54 minutes (comb-1: nine passes, 66 minutes, 27 GB). The
routed database was not extracted or timed, and the ECO stage and sign-off were not run on
it; whether the ECO stage's own hold repair now stays out of the ingress window is not
known.
