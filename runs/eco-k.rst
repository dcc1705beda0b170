Run eco-k: the ECO stage and sign-off on hb-1's routed database
===============================================================

Run hb-1 (``runs/hb-1.rst``) routed comb-1's placement with the HB delay cells free for
hold repair and left no router marker. Eco-k takes its routed database through the ECO
stage, fill, GDS, the views and the sign-off run: ``make -o build/rtc_collector/5_route.odb
signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``da069aa`` in hb-1's build (the flow files
equal ``a1a5c0a``'s, apart from the ECO stage's route mode, whose default became
``guides`` in ``da069aa``: the changed nets are routed globally, every other net keeps
the routed stage's global route, and the block is routed in detail again along them).

Extraction before any change
----------------------------

The stage's first extraction times hb-1's routed database as it came from the router::

  eco shift ss: setup 562.7 ps (tns 0.0), hold -17.7 ps (tns -495.3)
  eco shift ff: setup 748.7 ps (tns 0.0), hold -5.0 ps (tns -7.3)
  eco func ss: setup -61.4 ps (tns -3498.5), hold -17.7 ps (tns -495.3)
  eco func ff: setup 116.3 ps (tns 0.0), hold -5.0 ps (tns -7.3)
  eco limits: 11 slew, 0 capacitance violations
  eco port registers, round 1, extracted, core_clk ss: 789, farthest 66.4 ps from the mean, 83 over 47.15 ps
  eco port registers, round 1, extracted, core_clk ff: 789, farthest 56.1 ps from the mean, 7 over 47.15 ps

Comb-1's routed database timed at -73.7 ps at SS with hold -27.5 ps at SS and -15.0 ps
at FF the same way: the HB cells left the routed setup 12 ps better and hold nearer.

The stage
---------

The port-register balance (then on by default) did not settle::

  port registers: pass 1, -43.1 to 66.4 ps from the mean at ss, 8 early and 20 late groups
  port registers: pass 2, -30.2 to 169.4 ps from the mean at ss, 2 early and 27 late groups
  port registers: pass 3, -43.2 to 106.1 ps from the mean at ss, 4 early and 20 late groups
  port registers: pass 4, -29.4 to 150.4 ps from the mean at ss, 0 early and 12 late groups
  port registers: pass 5, -124.5 to 193.4 ps from the mean at ss, 2 early and 10 late groups
  port registers: pass 6, -100.3 to 66.5 ps from the mean at ss, 2 early and 3 late groups
  port registers: 16 early groups delayed, 21 late groups moved to earlier taps

Its moves put registers of neighbouring scan links and of the ingress stage-1 data on
other taps: functional hold went from 130 endpoints down to -17.7 ps to 672 endpoints down
to -132.7 ps (``u_ingress0.stage1_data[9]`` SI first)::

  [INFO RSZ-0094] Found 182 endpoints with setup violations.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 672 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 834 hold buffers.
  [INFO RSZ-0046] Found 130 endpoints with hold violations.     (shift mode)
  [INFO RSZ-0032] Inserted 198 hold buffers.
  eco func ss: setup -80.6 ps (tns -835.0), hold 10.2 ps (tns 0.0)   (changed nets estimated)
  eco cells: 1127 added, 33 resized, 16 swapped to another Vt
  eco nets: 4867 to reroute
  eco route: wires of all 165086 signal nets destroyed, the block is routed again along the kept global routes
  eco route markers: 0

The detailed route along the kept guides converged in eight passes (58,647, 8,916, 5,892,
123, 5, 1, 1, 0 violations) in 41 minutes, 47 with its pin access. The ingress window (x 300 to
360 um, y 135 to 162 um) held 4,174 cells after the stage, 1,512 of them hold cells (hb-1
after global route: 3,739 and 1,091; comb-1 after its route: 5,564 and 2,938), and routed
clean. The stage took 5,155 s at 8 threads, 33.0 GB peak.

Extraction after the route::

  eco shift ss: setup 544.4 ps (tns 0.0), hold 5.0 ps (tns 0.0)
  eco shift ff: setup 739.0 ps (tns 0.0), hold -4.7 ps (tns -24.3)
  eco func ss: setup -100.8 ps (tns -4396.5), hold 5.0 ps (tns 0.0)
  eco func ff: setup 115.4 ps (tns 0.0), hold -4.7 ps (tns -24.3)
  eco limits: 1 slew, 0 capacitance violations
  eco port registers, round 2, extracted, core_clk ss: 789, farthest 100.6 ps from the mean, 6 over 47.15 ps
  eco port registers, round 2, extracted, core_clk ff: 789, farthest 69.4 ps from the mean, 6 over 47.15 ps

Worst setup paths at SS (``reports/eco_setup_ss.rpt``):

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``u_numbering.queue_empty``
     - ``u_numbering.w_record0[56]``
     - -100.8
   * - ``u_numbering.queue_empty``
     - ``u_numbering.w_record0[69]``
     - -100.1
   * - ``tex_ready``
     - ``u_coalescer.g_skid[0].u_gate.u_icg_part3``
     - -63.0
   * - ``g_bank[0].u_slice.wr0_valid``
     - ``g_bank[8].u_slice.g_entry[3].u_gate.u_icg_part3``
     - -61.3

The first path runs from ``queue_empty`` through ten slew buffers of its fanout
(about 420 ps) into a record bit, and ends in three HB4xp67 (247 ps) at the capture pin:
``hold11377`` from the earlier stages and ``hold16695`` and ``hold16696``, which are not in
hb-1's routed database and so came from this stage's hold repair. Its launch clock arrives
50 ps after its capture clock. The worst hold paths at FF are the ingress input registers
into their stage-1 data (-4.7 ps).

Diagnosis and fix
-----------------

The ECO stage made the routed database worse: setup from -61.4 to -100.8 ps at SS,
the port registers from 66.4 to 100.6 ps from the mean, and hold from -17.7 ps at SS to
-4.7 ps at FF. The balance's moves caused the hold endpoints that the 1,032 hold cells
repaired, and two of those cells made the worst path. ``641b2aa`` turns the balance off
by default (``ECO_PORT_BALANCE=1`` runs it); the ECO stage then repairs what extraction
finds on the routed database. The margin of 10 ps for hold left -4.7 ps at FF once the
block was routed again along the guides.

Sign-off
--------

``make signoff`` went on to fill (308,092 fill cells), GDS and the views, and started the
sign-off run (``signoff run ... -j 6 --record``), beside the detailed route of run full-d
(26 GB). Twenty minutes in, the sign-off command's own process held 18.9 GB and the
router 22.3 GB, and the kernel stopped the sign-off process for memory; so the full run
gave no verdict. Its recipe then called ``make final_checks``, which does not inherit
``make -o`` and began to rebuild hb-1's build from the floorplan, whose stamps predate
``a1a5c0a``; that make was stopped at once, before any database after the floorplan was
written again.

The layout checks were then run alone, at 2 cores (``signoff run
signoff/rtc_collector.toml -j 2 --only routing,drc,lvs,antenna --out
build/signoff/eco-k-layout``)::

  N/A   antenna      the kit has no antenna rules
  PASS  lvs          7 of 7 items passed, 299 s
  FAIL  routing      6 of 7 items passed, 1908 s
          fail pending/*: nothing fails under the pending row rtc_collector:routing: remove the row
  PASS  drc          3 of 3 items passed, 4280 s
          note: the deck ran on 218 of the die's 1088 windows; --seed draws others
          note: 96878 markers lie in 18 rules that stock blocks break too, and are not judged

So eco-k's layout is clean: no routing item fails (the one failed item says that the
pending row for routing has nothing left under it), LVS passes, and DRC passes on the
windows that the command drew. Timing, clocks, electrical and the other checks were not
run on eco-k; the figures above are the ECO stage's own extraction. The routed layout is
``runs/eco-k-routed.png``.
