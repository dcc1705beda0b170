Run comb-1: the session's fixes together
========================================

Comb-1 carries every fix judged in runs shift-1, chainend-1, sel-1 and tree-h: the shift
constraints without hold across the clocks, the scan chains that end at their ports, the
bank slices' registered selects, and the clock gates cloned at 40 registers and balanced
again at global route. It is ``make route THREADS=8`` at ``215c1bd`` (branch ``comb``,
merged into the main line as ``ffdd261``) in a build that holds sel-1's synthesis and
placement, whose stamps held, so the run began at the tree.

Tree and global route
---------------------

::

  clock gates: 513 placed at their registers, 385 of them clones
  clock gates: pass 6, registers -15.7 to 59.7 ps from the mean at ss, 2 early gates
  hold buffers: 6431 inserted in functional mode
  insertion core_clk ss: min 516.1 ps, max 852.4 ps
  port registers core_clk ss: 789, arrival 696.9 to 776.5 ps, skew 79.7 ps, mean of all registers 737.1 ps, farthest 40.2 ps from it
  port registers core_clk ff: 789, arrival 459.5 to 499.0 ps, skew 39.5 ps, mean of all registers 470.4 ps, farthest 28.6 ps from it
  macro clock lead ff: 60.2 to 89.2 ps ahead of the earliest driving register
  hold buffers: 168 inserted in shift mode
  timing after the setup recheck ss: setup -48.4 ps (tns -1311.9), hold 8.9 ps (tns 0.0)
  timing after global route ss: setup -146.9 ps (tns -16323.4), hold -34.3 ps (tns -4085.0)
  clock gates: pass 6, registers -16.0 to 40.5 ps from the mean at ss, 11 early gates
  clock gates: 450 early gates delayed
  [INFO RSZ-0032] Inserted 2256 hold buffers.
  timing after global route repair ss: setup -67.8 ps (tns -1588.5), hold 2.6 ps (tns 0.0)
  timing after global route repair ff: setup 111.0 ps (tns 0.0), hold 9.0 ps (tns 0.0)
  global route overflow: 0

.. list-table::
   :header-rows: 1

   * - figure
     - head-1 (``3a89b48``)
     - comb-1
   * - setup after the tree's hold repair, SS
     - -185.2 ps (TNS -3.6 ns)
     - -75.9 ps (TNS -2.1 ns)
   * - setup after the setup recheck, SS / FF
     - -155.0 / -24.3 ps
     - -48.4 / +131.6 ps
   * - hold buffers: tree, shift mode, global route
     - 5,224, 1,486, 215 (6,925)
     - 6,431, 168, 2,256 (8,855)
   * - SRAM clock lead at FF (target 60 to 100 ps)
     - 35.4 to 93.6 ps
     - 60.2 to 89.2 ps
   * - port registers from the mean after the tree, SS / FF
     - 40.9 / 20.6 ps
     - 40.2 / 28.6 ps
   * - setup after global route and its repair, SS
     - -147.1 ps (TNS -21.8 ns)
     - -67.8 ps (TNS -1.6 ns)
   * - setup after global route and its repair, FF
     - -60.7 ps
     - +111.0 ps
   * - hold after global route and its repair, SS / FF
     - -5.8 / -14.4 ps
     - +2.6 / +9.0 ps
   * - global-route overflow
     - 0
     - 0
   * - stage times at 8 threads: tree, global route
     - 1,336 s, 3,886 s
     - 1,622 s, 7,802 s

Every remaining setup miss after global route lies on two causes. The texture port's
``tex_ready`` (input budget 510 ps) reaches the clock-gate enables of the coalescer's skid
registers and their clones (-67.8 ps); an enable must arrive by the gate's clock, which
stands ahead of its registers. The ingress port register ``u_ingress0.input_data[120]``
reaches the numbering's count lookup (``fetched0``, -57.9 ps) through a fanout of about
300 that the resizer strings as a chain (full-c's record). Hold is met at both corners.

The global-route stage took twice as long as head-1's: its hold repair, which runs on one
thread, put in 2,256 buffers. Its worst endpoint was an SRAM capture register
(``g_bank[13].u_slice.r3_data[119]``), whose gate the global-route balance delays
(tree-h). Counted afterwards from the databases (the instances of ``4_groute.odb`` that
``3_cts.odb`` lacks, each buffer classed by the first register or cell on its output net),
1,074 of the buffers that the stage added drive a bank slice's capture register
(``g_bank[*].u_slice.r3_data``) and 87 an entry's data register; the rest drive logic or
other buffers. Branch ``grbal`` (``3c5d6ab``) keeps the 64 gates whose registers take only
SRAM read data out of the global-route balance; its global route (grbal-1) was stopped by
hand in its setup repair to free memory for eco-g's route, so its effect is not known. The hold buffers total 8,855 against the few thousand that
the clock-tree targets set.

Detailed route
--------------

::

  route markers: 0
  unrouted nets: 0
  detail_route: 3980.90 s, 26649172 kB peak

The routed database was then timed as the ECO stage times its first extraction, by hand:
nets that share an instance's name renamed, the kit's rules extracted in a session of
their own (``flow/lib/eco_extract.tcl``), and each mode's constraints read over the SPEF
in OpenROAD. The same steps on route-e's routed database gave exactly the figures of
eco-f's first extraction. The ECO stage and the sign-off run were not run on comb-1.

.. list-table::
   :header-rows: 1

   * - routed, extracted, before the ECO stage
     - route-e
     - comb-1
   * - setup, SS
     - -92.8 ps (TNS -29.5 ns, 1,141 endpoints)
     - -73.7 ps (TNS -3.3 ns, 124 endpoints)
   * - setup, FF
     - +63.8 ps
     - +124.9 ps
   * - hold, SS (both modes)
     - -42.4 ps (TNS -2.3 ns)
     - -27.5 ps (TNS -1.2 ns)
   * - hold, FF (functional)
     - -25.9 ps (TNS -0.7 ns)
     - -15.0 ps (TNS -0.8 ns, 192 endpoints)
   * - router markers
     - 0
     - 0

The setup misses at SS, by start and end:

.. list-table::
   :header-rows: 1

   * - path
     - worst (ps)
     - endpoints
   * - ``u_ingress0.input_data`` to ``u_numbering.fetched0``
     - -73.7
     - 5
   * - ``wr1_valid`` to the entry clock-gate enables of the bank slices (gate and clones)
     - -68.2
     - 36
   * - ``u_dispatch.queue_head`` to ``u_dispatch.r6_data``
     - -54.5
     - 27
   * - ``tex_ready`` to the coalescer's skid clock-gate enables
     - -45.5
     - 4

The hold misses at FF are almost all the numbering queue's entry loads
(``u_numbering.s2_pair`` to ``g_entry.entry_pair``, 182 endpoints, -15.0 ps), which the
ECO stage's repair would see on extracted wires. The clone of each entry gate brings the
port 1 write valid, broadcast to the 16 slices, to four enables where there was one; its
enables are the new miss of this run.

.. image:: comb-1-routed.png

The routed picture of comb-1's detailed route (``scripts/layout_png.py`` in route mode on a
DEF written from ``5_route.odb``, run by hand): the wiring by its busiest layer, the clock
tree in magenta, macros outlined and labelled. No congestion picture was drawn for this
run; its global route reported no overflow on any layer.
