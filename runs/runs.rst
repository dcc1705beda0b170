Runs
====

Each row is one run of the flow. Slack is setup slack at the SS corner with ideal clocks
(no clock tree yet) and 5% derates; hold and DRC are not judged before the clock tree and
routing. Area is the standard-cell area placed, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - SLVT
     - utilization
   * - synth-16
     - ``be8cbdb``
     - synthesis
     - not timed
     -
     -
     -
     -
     - 146,500
     - 18,449
     - 0%
     -
   * - place-1
     - ``be8cbdb`` netlist, ``0c24461`` flow
     - placement (global, repair, legalized)
     - -271.0
     - -163.8
     - not judged
     - see record
     - not judged
     - 151,861
     - 22,496
     - 1.1%
     - 48.8% at global placement
   * - place-2
     - working copy (reset copies, scan enable repair)
     - placement (global, repair, legalized)
     - -423.5
     - -158.3
     - not judged
     - not read
     - not judged
     - 156,421
     - not read
     - 1.2%
     - not read
