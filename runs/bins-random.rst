Run bins-random: the workload with rays at random over the bins
===============================================================

The workload run of the testbench measures the ingress rate on originating waves of 16
rays that each go to one of 8 bins in turn. This run measures the same stream with each
ray sent to a random one of the same 8 bins, at commit ``3aaafe9``, with the bench binary
that ``signoff run signoff/rtc_collector.toml --only lock,design,bench`` builds::

  bench +verilator+seed+1 +test=workload +bins=random +seed=S +period_ns=0.943   (S = 1 to 16)

The window starts a quarter into the stream and ends at the edge that takes the last ray.
The rate bars of the workload run are not applied under ``+bins=random``, and every run
ended ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - seed
     - window (cycles)
     - ingress
     - dispatch
     - completions
     - tokens
   * - 1
     - 6,144
     - 2.0000
     - 2.0003
     - 1.8086
     - 1.8149
   * - 2
     - 6,144
     - 2.0000
     - 1.9971
     - 1.7975
     - 1.7983
   * - 3
     - 6,144
     - 2.0000
     - 1.9993
     - 1.8242
     - 1.8270
   * - 4
     - 6,144
     - 2.0000
     - 2.0003
     - 1.7861
     - 1.7904
   * - 5
     - 6,144
     - 2.0000
     - 1.9974
     - 1.8167
     - 1.8125
   * - 6
     - 6,145
     - 1.9997
     - 1.9977
     - 1.7826
     - 1.7810
   * - 7
     - 6,144
     - 2.0000
     - 2.0003
     - 1.7871
     - 1.7943
   * - 8
     - 6,144
     - 2.0000
     - 2.0003
     - 1.7881
     - 1.7889
   * - 9
     - 6,144
     - 2.0000
     - 2.0003
     - 1.8122
     - 1.8162
   * - 10
     - 6,144
     - 2.0000
     - 1.9971
     - 1.7933
     - 1.7926
   * - 11
     - 6,144
     - 2.0000
     - 1.9961
     - 1.8050
     - 1.8037
   * - 12
     - 6,144
     - 2.0000
     - 1.9971
     - 1.7884
     - 1.7904
   * - 13
     - 6,144
     - 2.0000
     - 2.0003
     - 1.8066
     - 1.8125
   * - 14
     - 6,144
     - 2.0000
     - 1.9993
     - 1.7907
     - 1.7909
   * - 15
     - 6,147
     - 1.9990
     - 1.9987
     - 1.8100
     - 1.8136
   * - 16
     - 6,144
     - 2.0000
     - 1.9984
     - 1.7972
     - 1.7965

Ingress took the 12,288 rays of the window at 2 per cycle in 14 of the 16 runs and lost
1 and 3 cycles in the other two. Dispatch counts the rays that leave inside the window,
so it can read slightly above 2. Completions and tokens fall to 1.78 to 1.83 per cycle
because a returned dispatch beat now holds completions of two waves, often of one parity,
which is outside the completion tracker's condition for two per cycle (Interface
specification, Completions and scatter-back tokens). The ingress stall counter of the
bench reads 0 in every run and does not see these cycles, so they are read from the
window length only.
