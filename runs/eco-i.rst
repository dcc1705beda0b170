Run eco-i: the ECO stage routing along the kept global routes, stopped for memory
=================================================================================

Eco-i is ``ECO_ROUTE=guides make eco THREADS=8`` at ``d2490d2`` (branch ``eco-guides``,
merged as ``e0e7375``) in a copy of comb-1's build, begun at the ECO stage. In this mode the
incremental global route opens before the port-register balance, the setup repair removes
no buffer, the changed nets are routed globally with every other net keeping the routed
stage's global route, and then every signal wire is destroyed and the block is routed in
detail again along those guides. A first start at ``613e1b0``, with the incremental route
opened after the balance as eco-g had it, was stopped by hand after three minutes, since
eco-g had just shown that the balance's new nets then get no global route.

From the stage's log (``eco.log``)::

  eco func ss: setup -73.7 ps (tns -3589.6), hold -27.5 ps (tns -1225.9)
  eco port registers, round 1, port registers balanced, changed nets estimated, core_clk ss: 789, farthest 35.4 ps from the mean, 0 over 47.15 ps
  [INFO RSZ-0094] Found 123 endpoints with setup violations.
  [INFO RSZ-0051] Resized 59 instances: 23 up, 0 up match, 0 down, 36 VT
  progress: round 1: setup repaired at 1899 s
  [INFO RSZ-0032] Inserted 2184 hold buffers.
  [INFO RSZ-0032] Inserted 641 hold buffers.
  eco func ss: setup -69.6 ps (tns -983.4), hold 10.0 ps (tns 0.0)
  eco func ff: setup 109.6 ps (tns 0.0), hold 10.0 ps (tns 0.0)
  eco limits: 15 slew, 0 capacitance violations
  eco cells: 2893 added, 21 resized, 20 swapped to another Vt
  eco nets: 7892 to reroute
  progress: round 1: changed nets routed globally at 3899 s
  eco route: wires of all 170075 signal nets destroyed, the block is routed again along the kept global routes
      Completing 40% with 15148 violations.
  make: *** [Makefile:178: build/rtc_collector/6_eco.odb] Error 137

The setup repair ran to its end with the incremental route open (eco-g and full-c had
stopped on GRT-0703 at the first move), and the incremental global route of the 7,892
changed nets took 24 minutes. Eleven minutes into the first pass of the detailed route, at
about 30 GB, the kernel stopped the session for lack of memory (``Out of memory: Killed
process 8077 (openroad.bin) ... oom_score_adj:1000``): eco-h's sign-off run had started
beside it after the route's memory check passed. The routed result of this mode, and so
whether it keeps the repairs' figures once extracted, is not known.
