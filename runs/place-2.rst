Placement run place-2
=====================

This run tried two of the fixes named in the record of place-1. It was made from a
working copy, not from a commit, and neither change was kept.

- Local reset copies. A module loaded nine copies of the core reset synchronizer's second
  stage, one for each unit, so that each unit and its port gating would take its reset
  from a flip-flop placed beside it. The testbench passed all 11 runs with it and the
  four-state check passed. Yosys merged the nine equal flip-flops into one (the netlist
  held a single ``g_reset[0].u_copy.copy_stage``), with a ``keep`` attribute on the
  register and with ``setattr -set keep 1`` on its cells alike, so the change bought
  nothing and was taken out of the RTL. The copies must be made after synthesis, in the
  flow, where no merge follows.
- Scan enable buffering. ``repair_design`` ran with the case analysis on ``scan_en`` and
  ``test_mode`` lifted, so that the scan enable would be buffered.

::

  timing: worst slack max -423.5, tns max -158302.5
  cells: 156421 placed, 1.2% SLVT

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - worst setup slack (ps)
     - -271.0
     - -423.5
   * - total negative slack (ns)
     - -163.8
     - -158.3
   * - placed cells
     - 151,861
     - 156,421

The worst slack got worse while the total improved slightly. The netlist (one reset copy
more), the floorplan settings in the working copy and the scan-enable repair all changed
at once, so the run does not tell which of them moved the worst path, and its worst path
was not read. The flow in the repository is the one of place-1. The next attempt changes
one thing at a time, starting with the reset copies made in the flow.
