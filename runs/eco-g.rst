Run eco-g: the ECO stage on comb-1's routed database, changed nets routed alone
==============================================================================

Eco-g is ``ECO_FULL_REROUTE=0 make signoff THREADS=8`` at ``d072530`` in comb-1's build,
whose stamps held up to the detailed route, so the run began at the ECO stage. In this mode
the stage opens the incremental global route before its repairs, routes the changed nets
globally at the end, destroys only their wires and routes them in detail, keeping every
other wire. It was run to see whether the changes can be routed without the route of the
whole block that cost eco-f 14 ps of setup. The stage stopped; nothing after it ran.

From the stage's log (``eco.log``)::

  eco func ss: setup -73.7 ps (tns -3589.6), hold -27.5 ps (tns -1225.9)
  eco func ff: setup 110.4 ps (tns 0.0), hold -15.0 ps (tns -827.3)
  eco limits: 14 slew, 0 capacitance violations
  eco port registers, round 1, extracted, core_clk ss: 789, farthest 59.9 ps from the mean, 92 over 47.15 ps
  eco port registers, round 1, extracted, core_clk ff: 789, farthest 46.1 ps from the mean, 0 over 47.15 ps
  port registers: pass 6, -29.7 to 35.4 ps from the mean at ss, 0 early and 1 late groups
  [INFO RSZ-0094] Found 123 endpoints with setup violations.
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
  FLOW WARNING: setup repair stopped on GRT-0703; the stage goes on with what it repaired
  [INFO RSZ-0032] Inserted 2182 hold buffers.
  [INFO RSZ-0032] Inserted 640 hold buffers.
  eco func ss: setup -69.6 ps (tns -3447.6), hold 10.0 ps (tns 0.0)
  eco func ff: setup 109.6 ps (tns 0.0), hold 10.0 ps (tns 0.0)
  eco limits: 15 slew, 0 capacitance violations
  eco cells: 2856 added, 5 resized, 0 swapped to another Vt
  eco nets: 7223 to reroute
  progress: round 1: changed nets routed globally at 3413 s
  [INFO DRT-0199]   Number of violations = 18979.
  [INFO DRT-0199]   Number of violations = 1132.
  eco route markers: 902
  FLOW CHECK FAILED: 24 nets have no wire after the ECO route, such as eco1_port_delay_021879 eco1_port_delay_121880 eco1_port_delay_221881
  eco: 8593.63 s, 35347344 kB peak

The first extraction repeats comb-1's figures (-73.7 ps at SS, hold -27.5 ps at SS and
-15.0 ps at FF), so the routed database is the one that comb-1 timed by hand. On estimates
for the changed nets, the repairs met hold in both modes with 2,822 buffers and brought the
port registers within 35.4 ps of the mean at SS; setup stayed at -69.6 ps, since the setup
repair stopped at its first move.

Diagnosis:

- GRT-0703: the setup repair's first move takes a buffer out and merges the global routes of
  its two nets, and the routes read back from the routed database do not meet at the
  buffer's pin. Full-c stopped on the same message when its incremental route was open.
- The 24 unrouted nets are the new nets of the port-register balance, which ran before the
  incremental global route was opened, so the global router never saw them and the detailed
  router had no guide for them.
- The detailed route of the changed nets went through its 12 passes from 18,979 to 1,132
  violations and ended with 902 markers (409 end-of-line keep-out, 214 shorts, 96 spacing,
  84 end-of-line spacing, 74 cut spacing), every one of them between 300 and 350 um in x and
  120 and 160 um in y: the north pins of the ingress ports, where the hold buffers of the
  port registers crowd the fixed wires of their neighbours. Comb-1's detailed route of the
  whole block left none. The route took 86 minutes against comb-1's 66 for the whole block.

Fixes, in ``flow/lib/eco.tcl`` (``d2490d2``, ``613e1b0``): the incremental route opens
before the port-register balance, the setup repair removes no buffer while it is open, and
``ECO_ROUTE`` (``full``, ``changed`` or ``guides``) replaces ``ECO_FULL_REROUTE``; eco-g's
mode is ``changed``. The third mode, ``guides``, routes the changed nets globally, keeps
every other net's global route and then routes the whole block in detail again along them
(run eco-i). The route of the whole block from a new global route (``full``) stays the
default.
