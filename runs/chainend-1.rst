Run chainend-1: scan chains that end at their ports
===================================================

Cause
-----

The restitch after the tree walks each clock domain's tree into one order and cuts it into
chains, so a chain's first and last flip-flops lay wherever the walk put them, often
hundreds of microns from the scan ports on the west edge. In functional mode every scan
port has the budget of the other ports (400 ps in, 470 ps out, from the mean clock
arrival), and these links led the misses: ``u_tracker.run_final_q[1][17]`` to
``scan_out[8]`` at -173.9 ps after head-1's global route, ``scan_in[7]`` to a far
coalescer flip-flop at about -150 ps in route-e, and ``scan_out[5]`` at -37.3 ps in eco-f's
sign-off.

Fix
---

``flow/lib/scan_restitch.tcl`` (``2271b66``) takes, for every chain, the free flip-flop
nearest its own ``scan_in`` and the one nearest its own ``scan_out`` (never a synchronizer
stage), cuts the rest of the tree order into chain middles as before, and puts each chain's
two flip-flops at its ends. Chain lengths within a domain still differ by at most one, and
a synchronizer pair is still never split.

Run
---

Chainend-1 is ``make cts THREADS=4`` in a copy of head-1's build at ``2271b66`` (so with
shift-1's constraints too). The tree stage ran at 4 threads where head-1's ran at 8. The
scan-port paths were read on both tree databases with the placement estimates, the
functional constraints read after them::

  scan_restitch: core_clk: chain ends from their ports: scan_in largest 73.7 um, mean 73.4 um; scan_out largest 75.5 um, mean 73.4 um
  scan_restitch: fab_clk: chain ends from their ports: scan_in largest 91.1 um, mean 89.8 um; scan_out largest 111.9 um, mean 110.7 um

.. list-table::
   :header-rows: 1

   * - figure
     - head-1 (8 threads)
     - chainend-1 (4 threads)
   * - worst ``scan_out`` slack, SS
     - -148.5 ps (``scan_out[8]``), 9 ports missing
     - +263.4 ps
   * - worst ``scan_in`` slack, SS
     - -141.3 ps (``scan_in[7]``)
     - +201.1 ps
   * - setup after the tree's setup repair, SS
     - -185.5 ps
     - -60.0 ps
   * - setup after the functional hold repair, SS
     - -185.2 ps (TNS -3,606 ps)
     - -58.8 ps (TNS -1,645 ps)
   * - functional hold buffers
     - 5,224
     - 5,390
   * - link buffers, total core link length
     - 549, 110,438 um
     - 568, 110,312 um

The chain check passed 24 of 24 on the new tree database. The nearest free flip-flops are
about 73 um from the core ports, in bank 0's slice, since nothing else stands nearer the
west edge. The worst functional paths after the change are clock-gate enables fed from
ports and ``tex_first``. The run was not routed.
