Run tree-h: smaller clock-gate clusters, balanced again at global route
======================================================================

Cause
-----

Head-1's tree left each clock gate driving up to 136 registers through a subtree of
three levels, so the gate's clock pin stood about 130 ps ahead of its registers and its
enable had that much less time; enables of the tracker's entries and of the coalescer missed
by up to 92.5 ps after head-1's global route. The gate balance ran three passes, the last
of which only measures, and left 21 gates 15 to 47 ps ahead of the mean. Measured on
route-e's databases, the gated registers also drift after the tree: from -46.6 to +37.7 ps
of the mean at the tree to -77.7 to +51.4 ps at global route and -96.4 to +59.2 ps on the
final database (one register of each gate, SS), so that free-running registers launch late
into early gated ones (``u_numbering.w_bank0[3]`` at 789 ps into
``g_bank[15].u_slice.g_entry[2].data[123]`` at 578 ps in eco-f).

Fix
---

- A gate that drives more than 40 registers is cloned, one clone to each part of its
  registers along x (``90acb05``); the span rule of 60 um stays.
- The gate balance runs up to six passes (``90acb05``).
- The global-route stage balances the gates again on its routed estimates, inside its
  incremental route and before its repairs, with buffers of its own prefix
  (``6f16bd2``). Its first try stopped on a floating-point exception in the detailed
  placer (``dpl::Opendp::pointOffMacro`` under ``insert_buffer``), whose grid is set up
  only by a ``detailed_placement``; one now runs first (``bfe5d1c``).

Run
---

Tree-h is ``make groute THREADS=8`` in a copy of head-1's build at ``90acb05``; the stamps
of placement held and the run began at the tree. Its global route stopped on the exception
above; the global-route stage was then run again at ``bfe5d1c`` directly in OpenROAD at
4 threads (``flow/lib/global_route.tcl`` with the Makefile's environment), since a
``make`` would have rebuilt the tree for the changed ``clock.tcl``, whose new defaults leave
the tree stage as it ran.

::

  clock gates: 513 placed at their registers, 385 of them clones
  clock gates: pass 6, registers -15.0 to 38.9 ps from the mean at ss, 1 early gates
  clock gates: 203 early gates delayed

.. list-table::
   :header-rows: 1

   * - figure
     - head-1
     - tree-h
   * - clock gates (clones)
     - 147 (19)
     - 513 (385)
   * - gated registers from the mean after the tree's balance, SS
     - -46.6 to +37.7 ps
     - -15.0 to +38.9 ps
   * - setup after the tree, SS
     - -313.4 ps (TNS -57.1 ns), hold -91.3 ps (TNS -30.3 ns)
     - -336.0 ps (TNS -57.3 ns), hold -82.9 ps (TNS -22.0 ns)
   * - functional hold buffers
     - 5,224
     - 4,607
   * - setup after the setup recheck, SS
     - -155.0 ps (TNS -4.3 ns)
     - -103.6 ps (TNS -2.2 ns)
   * - ``core_clk`` insertion, SS
     - 501.0 to 809.8 ps
     - 494.1 to 789.8 ps
   * - SRAM clock lead at FF
     - 35.4 to 93.6 ps
     - 37.3 to 85.3 ps
   * - gated registers from the mean at global route, before its balance
     - not measured
     - -63.4 to +94.7 ps
   * - after the global-route balance (six passes, 526 buffers)
     -
     - -18.4 to +80.6 ps
   * - setup after global route and its repair, SS
     - -147.1 ps (TNS -21.8 ns)
     - -70.4 ps (TNS -10.6 ns)
   * - setup after global route and its repair, FF
     - -60.7 ps
     - +52.0 ps
   * - hold after global route and its repair, SS and FF
     - -5.8 and -14.4 ps
     - -5.3 and -3.0 ps
   * - hold endpoints and hold buffers of the global-route repair
     - 1,153 and 215
     - 2,172 and 3,116
   * - global-route overflow, wire length
     - 0
     - 0, 1,581,350 um
   * - global-route stage time
     - 3,886 s at 8 threads
     - 6,893 s at 4 threads

The worst paths after global route are the texture port's ``tex_ready`` into
``tex_first`` and the clock-gate enables of the coalescer's skid registers (-70.4 ps,
the gate clones among them), and the ingress port register into the numbering's count
lookup (``u_ingress0.input_data[122]`` to ``u_numbering.fetched0[1]``, -68.7 ps), the
fanout that the resizer buffers as a chain (full-c's record). The registers of the late
gates stay up to 80 ps after the mean: the balance only delays early gates. The balance
at global route costs hold buffers: it delays gated registers, among them the SRAM
capture registers, whose macro clocks were hung at the tree to lead their drivers, and the
repair after it put in 3,116 hold buffers against head-1's 215 (comb-1's first miss in
that repair was ``g_bank[13].u_slice.r3_data[119]``). Leaving the SRAM capture gates out
of that balance, or hanging the macro clocks again after it, was not tried. Tree-h
carries neither the scan-chain ends of chainend-1 nor the selects of sel-1; run comb-1
has all three. It was not routed.
