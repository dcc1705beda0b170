Completion tracker rate in the workload
=======================================

The workload run of the top-level testbench (``+test=workload``, commit ``5ee84f4``)
failed its rate checks::

  workload: in the window ingress was not ready in 0 cycles, no wave number was free in 492, cmpl_ready was low in 1822
  FIGURE ingress_rays_per_cycle 1.8462
  FIGURE dispatch_rays_per_cycle 1.8522
  FIGURE completions_per_cycle 1.4525
  ERROR ingress sustained 1.8462 rays per cycle, below 2

Ingress itself never stalled. The traversal model ran out of wave numbers because final
tokens came late, and they came late because ``cmpl_ready`` was low in a quarter of the
window.

In the workload each originating wave is spread over eight bins in turn. A returned beat
from each of the first seven bins frees one token, and a beat from the eighth frees nine,
so the 16 beats of that bin free 144 tokens in 16 cycles against a token port of two per
cycle. The tracker's run queue held five runs per memory. It filled, held the
read-modify-write pipeline, the completion queues filled behind it and ``cmpl_ready``
fell. Counters in a copy of the tracker showed the run queue at 4 or 5 entries in about
4,200 of 12,751 cycles, and a peak of 29 runs with a 40-entry queue.

The run queue now holds 32 runs per memory, with the oldest run in its own register so
that no 32-way selection sits in the token stage (commit ``830ffd6``).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ingress rays per cycle
     - 1.846
     - 2.000
   * - dispatch rays per cycle
     - 1.852
     - 2.000
   * - completions and tokens per cycle
     - 1.45
     - 2.000
   * - cycles with ``cmpl_ready`` low
     - 1,822 of 6,656
     - 0
   * - tracker cells (synthesis, no placement)
     - 23,335
     - 28,182

The Murphi pipeline model still has a five-entry run queue and was not run again after
this change. The workload peaks at 29 of 32 runs, so a pattern with longer bursts of freed
tokens would lower ``cmpl_ready`` again; the interface document states that limit.
