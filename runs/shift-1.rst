Run shift-1: no hold check across the clocks in shift mode
==========================================================

Cause
-----

In eco-f the eight worst setup paths at SS were fabric-to-core crossings such as
``u_ahb.wdata_held[17]`` to ``u_config.command_wdata[17]`` (-124.7 ps against the 943 ps
bound), each holding about fifty hold buffers (record of route-e and eco-f). The shift-mode
constraints timed both clocks together with hold on every path between them, and the core
tree arrives about 580 ps after the fabric tree at SS, so the shift-mode hold repairs of the
tree stage and of the ECO filled these paths with delay.

The paths reach D pins of scan flip-flops, which in shift mode load SI. The case analysis
on SE does not remove them, because the library's SDFH cells carry a D-pin hold arc with no
``when`` condition beside the two conditioned on ``!SE``::

  pin (D) {
    timing () { related_pin : "CLK"; sdf_cond : "adacond0"; timing_type : hold_rising; when : "(!SE * SI)"; ...
    timing () { related_pin : "CLK"; sdf_cond : "adacond1"; timing_type : hold_rising; when : "(!SE * !SI)"; ...
    timing () { related_pin : "CLK"; timing_type : hold_rising; ...

Fix
---

The shift constraints (``cc36cad``) give the crossings the functional mode's treatment,
a 943 ps ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` in both
directions. No chain passes from one clock to the other (chains 0 to 13 on ``core_clk``,
14 and 15 on ``fab_clk``, held so by the chain check), so no shift path is left without a
hold check.

Run
---

Shift-1 is head-1's build at ``cc36cad`` with ``make groute THREADS=8``. The scan stitch
ran again, since it reads the shift constraints, and wrote a database identical to
head-1's byte for byte, so placement and the tree kept their stamps and the run began at
the shift-mode hold repair. It was stopped during the repair after global route, once the
tree stage had given its figures; it was not routed.

.. list-table::
   :header-rows: 1

   * - figure
     - head-1
     - shift-1
   * - shift-mode hold before its repair, SS
     - -553.1 ps (TNS -17,747.8 ps)
     - +8.9 ps
   * - shift-mode hold before its repair, FF
     - -376.0 ps (TNS -12,145.2 ps)
     - +5.6 ps
   * - hold buffers inserted in shift mode
     - 1,486
     - 105
   * - setup after both hold repairs, SS
     - -194.2 ps (TNS -7,517.9 ps)
     - -194.2 ps (TNS -4,203.7 ps)
   * - setup after the setup recheck, SS
     - -155.0 ps (TNS -4,270.0 ps)
     - -155.0 ps (TNS -4,245.6 ps)
   * - setup after global route, before its repair, SS
     - -151.2 ps
     - -155.0 ps

Every shift-mode hold miss of the tree stage lay on a crossing. The worst setup path at the
tree stage is not a crossing in either run, so the worst figures are unchanged; the gain is
in the 1,381 buffers and the 3.3 ns of setup TNS that the crossings no longer carry. The
ECO's shift-mode hold repair, which added 1,054 buffers in eco-f, was not run on this
database.
