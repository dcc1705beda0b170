Run grbal-2: the global-route gate balance without the SRAM capture gates
=========================================================================

Grbal-2 is ``make -o build/rtc_collector/3_cts.odb groute THREADS=4`` at ``3c5d6ab``
(branch ``grbal``) in a copy of comb-1's build. The ``-o`` keeps comb-1's tree, which was
built before the branch's second change (the tree's dummy loads are passed over when a
gate's register is looked up), so only the global-route stage ran with the branch. Its
balance of the clock gates after global route leaves alone the 64 gates whose registers
capture SRAM read data alone (the bank slices' ``r3_data``). The SRAM clock leads those
registers by design, and in comb-1 the balance delayed their gates, after which 1,074 of
the stage's 2,256 hold buffers went to them.

From the stage's log::

  clock gates: 64 gates of SRAM capture registers kept as they are
  clock gates: pass 6, registers -15.1 to 14.7 ps from the mean at ss, 2 early gates
  clock gates: 325 early gates delayed
  [INFO RSZ-0046] Found 1508 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1789 hold buffers.
  timing after global route repair ss: setup -68.1 ps (tns -2052.3), hold 4.5 ps (tns 0.0)
  timing after global route repair ff: setup 110.8 ps (tns 0.0), hold 9.4 ps (tns 0.0)
  global route overflow: 0
  global_route: 5133.69 s, 5682392 kB peak

.. list-table::
   :header-rows: 1

   * - global-route stage
     - comb-1 (8 threads)
     - grbal-2 (4 threads)
   * - gates delayed by the balance
     - 450
     - 325
   * - registers from the mean after the balance, SS
     - -16.0 to 40.5 ps
     - -15.1 to 14.7 ps
   * - hold endpoints before the repair, hold buffers inserted
     - 2,256, 2,256
     - 1,508, 1,789
   * - setup after the repair, SS
     - -67.8 ps (TNS -1.6 ns)
     - -68.1 ps (TNS -2.1 ns)
   * - hold after the repair, SS / FF
     - +2.6 / +9.0 ps
     - +4.5 / +9.4 ps
   * - stage time
     - 7,802 s
     - 5,134 s

The hold buffers fell by a fifth and the stage by a third, at half the threads, with setup
and hold as before. The worst setup endpoints after the repair are the ones comb-1 named
(``tex_ready`` into the coalescer's skid gate enables, -68.1 ps, and the ingress count read,
-57.9 ps) and the tracker's ``checked_wave_q`` into its entry gate enables (-67.1 ps). The
hold buffers are still near 1,800 at this stage alone, against the few thousand that the
clock-tree targets set for the whole flow; the tree's and the shift-mode repairs come on
top. The branch was merged, so the next build's tree also runs with the dummy-load change,
which this run did not exercise. No detailed route was run from this database.
