Integration notes for the ray-termination collector
===================================================

``rtc_collector`` is one flat ASAP7 block in each ray-tracing core. You place it as a strip
between the traversal cluster (north) and the shader wave launcher (south), with the texture
unit to the east and the fabric to the west. It runs on the core clock ``core_clk`` (943 ps)
and the fabric clock ``fab_clk`` (2.0 ns), and scan shifts at 100 MHz. The interface
specification gives what the block does at its ports and registers. These notes give what
you need to place, connect and time it.

Release 1.0 is run full-c (commit ``3b2fe76``). These notes describe the views of the later
run full-h, a build from an empty ``build/`` in a clean checkout: the stages up to the
detailed route were made at commit ``7cb51a8`` and the ECO stage, fill and every view at
``0e17859``, whose stage inputs up to the detailed route are the same. ``make signoff`` then
ran the sign-off command and the final checks on that build with the checkout at
``df1316b``. That layout does **not** sign off: setup at SS misses by 50.8 ps on 27
endpoints, while hold at SS, TT and FF in both modes, the port registers, slew and every
other check pass. Inside the block the SRAM clock lead at FF, which no sign-off check
measures, is under the plan's 60 ps at five of the 22 macro clock pins (36.0 ps at the
least). Every figure below names the run that made it. Run views-a is the placed
database of an earlier netlist with fill added, on which the view scripts were first tried,
and run route-c is the routed database of run full-b without its ECO stage. The tables of
insertion delay, abstract against block, scan chains and power are printed by
``scripts/integration_tables.py`` from the build folder and the sign-off output of run
full-h.

Against the views of the earlier run full-g, the pins, the supply pins, the number of arcs
and the scan chains are the same; the latest insertion delay of ``core_clk`` is 49.7 ps
shorter at SS, 34.3 ps at TT and 24.9 ps at FF, and the earliest 2 to 4 ps shorter.


Views
-----

``make views`` writes every view from the final database into ``build/rtc_collector/views``,
one OpenROAD session a view, and each session checks what it wrote. ``make check_abstract``
then places the abstract in a small core and routes to it.

.. list-table:: Hand-off views
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``rtc_collector.gds``
     - layout with fill
     - ``scripts/views_gds.py``, a copy of the streamed ``final.gds`` once it places every
       component of ``final.def``, fillers included, on the die outline
   * - ``rtc_collector.lef``
     - abstract: outline, pins, obstructions
     - ``flow/lib/views_layout.tcl``, written from the database and read back
   * - ``rtc_collector.v``
     - scan netlist, physical-only cells left out
     - ``flow/lib/views_layout.tcl``, which checks every instance and that every flip-flop has
       scan and every ``scan_out`` is driven by its chain
   * - ``rtc_collector.spef``
     - extracted parasitics, one extraction for every corner
     - ``flow/lib/views_parasitics.tcl``, which stops on an unrouted net
   * - ``rtc_collector.func.sdc``, ``rtc_collector.shift.sdc``
     - constraints of each mode after the clock tree
     - ``flow/lib/views_sdc.tcl``, one session a mode
   * - ``rtc_collector_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing abstract
     - ``flow/lib/views_liberty.tcl``, one session a corner
   * - ``rtc_collector.pins.north.csv``, ``.south.csv``, ``.east.csv``, ``.west.csv``
     - pin order of each edge
     - ``scripts/pin_order.tcl``

The timing abstract of each corner is written in a session that loads that corner alone,
because with several corners loaded every model takes the slow corner's clock-to-output. It
is written from the functional constraints without ``set_driving_cell`` (the session sets
``timing_model_view``), because ``write_timing_model`` adds the driving cell to every arc.
The session stops if a driver is still set. Run full-h wrote 852 pins and 1,162 arcs at
each corner.


Outline and pins
----------------

The die is 636 x 162 um. The signal pins are 24 nm wide and 192 nm deep and touch the die
edge, on M5 at the north and south edges and on M4 at the east and west edges. Place the
block with its origin on the 48 nm grid of the M4 and M5 tracks in both directions, so that
every pin lies on a track of the core. ``make check_abstract`` places it at (30.24, 30.24) um.

.. list-table:: Pin sides, run full-h
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports, in order
     - span (um)
   * - north
     - M5
     - 260
     - ``ing0_data``, ``ing0_ready``, ``ing0_valid``, then the same of ``ing1``
     - x 299.1 to 336.9
   * - south
     - M5
     - 267
     - ``disp_*``, ``disp_ready``
     - x 212.3 to 347.7
   * - south
     - M5
     - 62
     - ``cmpl_*``, ``sb_*``
     - x 348.6 to 423.4
   * - east
     - M4
     - 137
     - ``tex_data``, ``tex_first``, ``tex_last``, ``tex_octant``, ``tex_ready``,
       ``tex_slot_valid``, ``tex_valid``
     - y 1.6 to 160.4
   * - west
     - M4
     - 124
     - ``ahb_*``, ``core_clk``, ``core_rst_n``, ``fab_clk``, ``fab_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``test_mode``
     - y 1.6 to 160.3

Take the final positions from the pin order files. Each is a CSV file with one header line,
``index,pin,direction,layer,x,y``, and one line a pin. The north and south files run from
west to east and the east and west files from south to north. ``x`` and ``y`` are the pin
centre in um from the block's lower-left corner, and a bus bit is named as in the netlist
(``ing0_data[5]``). ``scripts/pin_order.tcl`` stops if a port has no pin, lies on another
edge than its group or on another layer than its edge. ``make check_abstract`` reads the
files as your floorplan script would.


Layers and power grid
---------------------

The block routes signals on M2 to M7 and clocks on M4 to M7, and M1 holds the cell pins and
rails. M8 and M9 carry only the supply mesh. The abstract therefore blocks M1 to M7 over the
whole outline, less a slot at each signal pin that leaves the pin and 72 nm around it open
(the wide-metal spacing of M4 and M5, which the router applies to an obstruction). It blocks
the block's own M8 straps shape by shape and gives the M9 straps as the VDD and VSS pins, so
the core can route over the block on M8 between the straps and on M9 between the pins.

.. list-table:: Supply grid of the block
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - row
     - rails along the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, 1.08 um pitch over the register files
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 21.6
     - joins M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - mesh, 0.8 um between VDD and VSS
   * - M9
     - vertical
     - 1.6
     - 21.6
     - mesh and supply pins

In run full-h the VSS pins are 30 M9 straps whose left edges lie at x = 5.36 um plus
multiples of 21.6 um, and the VDD pins 29 straps at x = 7.76 um plus multiples of 21.6 um,
each from y = 2.151 to 159.849 um. The block's M8 straps lie at y = 5.36 um (VSS) and
7.76 um (VDD) plus multiples of 21.6 um.

Connect the core's mesh as follows:

- Run the core's M9 straps at 1.6 um width and 21.6 um pitch, and place the block so that
  its VDD and VSS pins lie on them. Carry the straps over the block onto the pins from the
  north and south edges.
- Stop the core's M8 straps at the block's east and west edges. Inside the block its own M8
  straps, at the same width and pitch, carry the mesh under its M9.


Clocks
------

The core's tree must drive both clock pins. ``core_clk`` enters at the west edge and runs as
a trunk along the south channel to the centre of the block, where its own tree branches
out. The insertion delay from the pin to the registers is part of every arc of the timing
abstract, so setup, hold and clock-to-output count from the edge at the block's clock pin,
and you must not add the insertion delay again with ``set_clock_latency``. The abstract also
gives the insertion delay as its ``min_clock_tree_path`` and ``max_clock_tree_path``, which
you can use to balance the core's tree.

.. list-table:: Insertion delay in the abstract, run full-h (ps)
   :header-rows: 1

   * - corner
     - ``core_clk``
     - ``fab_clk``
   * - SS
     - 518.3 to 806.1
     - 66.7 to 73.4
   * - TT
     - 403.8 to 616.7
     - 53.0 to 58.5
   * - FF
     - 338.6 to 507.8
     - 44.7 to 49.6

The values are the ``cell_rise`` of the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin in ``rtc_collector_ss.lib``, ``_tt.lib`` and
``_ff.lib`` of run full-h. They give the rising edge at the earliest and the latest register,
from a clock pin without a driver, on the final layout. The range includes the clock gates'
own clock pins, which the tree reaches ahead of their registers.

The two clocks are asynchronous. Every crossing inside the block passes a two-flop
synchronizer or is held stable under a synchronized toggle, and each port belongs to one of
the two clocks, so the block needs no clock groups at the core level.


Port budgets
------------

Every port budget counts from the mean clock arrival of the block's registers, which the
clock tree balances the port registers against. A neighbour meets its budget when the core's
tree delivers its clock later than the block's clock pin by the block's mean insertion
delay, and any difference comes off the budgets below. The functional constraints drive
every input with a ``BUFx2_ASAP7_75t_L`` and load every output with 5 fF, the texture ports
with 10 fF. The clock uncertainty is 28 ps for setup and 8 ps for hold on both clocks.

An input budget is the time the neighbour may take from its clock edge to the pin, and the
minimum is how long after the edge the data must hold. An output budget is the time the
neighbour needs after the pin, its wire and its own setup included.

.. list-table:: Port budgets in functional mode (ps)
   :header-rows: 1

   * - ports
     - clock
     - input, max and min
     - output, max and min
   * - ``ing0_valid``, ``ing0_data``, ``ing1_valid``, ``ing1_data``
     - ``core_clk``
     - 400 and 0
     -
   * - ``ing0_ready``, ``ing1_ready``
     - ``core_clk``
     -
     - 470 and 0
   * - ``disp_ready``, ``cmpl_valid``, ``cmpl_slot_valid``, ``cmpl_wave``, ``cmpl_seq``,
       ``sb_ready``
     - ``core_clk``
     - 450 and 0
     -
   * - ``disp_*``, ``cmpl_ready``, ``sb_*`` outputs
     - ``core_clk``
     -
     - 470 and 0
   * - ``tex_ready``
     - ``core_clk``
     - 510 and 0
     -
   * - ``tex_*`` outputs
     - ``core_clk``
     -
     - 510 and 0
   * - ``ahb_*`` inputs
     - ``fab_clk``
     - 1000 and 0
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``fab_clk``
     -
     - 1000 and 0
   * - ``scan_en``, ``test_mode``, ``scan_in[13:0]``
     - ``core_clk``
     - 400 and 0
     -
   * - ``scan_out[13:0]``
     - ``core_clk``
     -
     - 470 and 0
   * - ``scan_in[15:14]``
     - ``fab_clk``
     - 400 and 0
     -
   * - ``scan_out[15:14]``
     - ``fab_clk``
     -
     - 470 and 0

The reset pins are asynchronous. In functional mode each reaches only the first flip-flop of
its synchronizer, and that path is not timed. Every crossing between the two clocks inside
the block is bounded at 943 ps without a hold check. In shift mode every port has a budget
of 3.0 ns for input and output at the 10 ns shift clock.


Resets
------

Each domain has its own active-low reset pin, ``core_rst_n`` for ``core_clk`` and
``fab_rst_n`` for ``fab_clk``. The block synchronizes each pin with two flip-flops of its
own clock, so the pins need not be synchronous to either clock. Keep both clocks running
while a reset is low. The resets need no order. When you assert both, as at power-up, count
both minimum lengths from the later of the two falling edges.

.. list-table:: Resets, from the interface specification
   :header-rows: 1

   * - reset
     - minimum low time
     - on assertion, ports drop and logic enters reset
     - on release, logic leaves reset and ports may rise
   * - ``core_rst_n``
     - 14 rising edges of ``core_clk``
     - edge 4
     - edge 4
   * - ``fab_rst_n``
     - 6 rising edges of ``fab_clk``
     - edge 2
     - edge 2

Edge 1 is the first edge of the domain's clock that samples the new value of the pin, and a
transfer at the edge at which the logic enters reset is the last one before the reset.

A reset of the core domain alone drops ``ing0_ready``, ``ing1_ready``, ``cmpl_ready`` and
the valid outputs of the dispatch, texture and scatter-back ports with their framing bits,
and discards every held ray, lookup entry, completion and open wave. The fabric domain runs
on, and the AHB slave answers an access that starts while the core is in reset with ERROR.
Reset the traversal cluster, the wave launcher, the texture unit and the scatter-back
receiver with the same ``core_rst_n``, so that each discards its own share of the work in
flight. A wave or batch can end without its last beat at the reset, and the neighbour must
treat it as discarded.

A reset of the fabric domain alone holds ``ahb_hreadyout`` low and leaves the core domain
running with its configuration and counters. An access that the reset interrupted ends with
ERROR after the release.

In ``test_mode`` the synchronizers and the port gating copies are bypassed, and the ports
drop at the first ``core_clk`` edge at which ``core_rst_n`` is low.


Scan
----

The block has full scan in 16 chains, 14 on ``core_clk`` and 2 on ``fab_clk``, and no chain
mixes the two domains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. ASAP7 scan
flip-flops have only an inverted output, so a chain of odd length returns the complement of
what entered it.

.. list-table:: Scan chains, run full-h
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
     - parity
   * - 0 to 9
     - ``core_clk``
     - 2,247
     - odd
   * - 10 to 13
     - ``core_clk``
     - 2,246
     - even
   * - 14 and 15
     - ``fab_clk``
     - 43
     - odd

The clock tree stage links the chains again in tree order and rewrites the chain list
(``reports/scan_chains.txt``), which gives each chain's length, parity and end flip-flops.
The table comes from that list in run full-h, which holds 31,540 scan flip-flops. The shift
simulation on the final netlist of run full-h passed on all 16 chains.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and both resets at 1, and pulse
``core_clk`` and ``fab_clk`` together at 100 MHz. ``scan_en`` is also the test enable of
every clock gate, so the gated registers shift with the others. In functional mode tie
``test_mode`` and ``scan_en`` to 0.


Power and supply drop
---------------------

The sign-off run of full-h took the power on the final netlist with its parasitics on the
testbench's ``workload`` run at the functional periods at TT, and the static drop
of each rail with ideal supplies at the M9 pins.

.. list-table:: Power and static drop, run full-h
   :header-rows: 1

   * - figure
     - value
   * - total power
     - 197.6 mW
   * - SRAM macros
     - 118.7 mW
   * - sequential cells
     - 27.3 mW
   * - combinational cells
     - 26.2 mW
   * - clock tree
     - 25.4 mW
   * - leakage, included above
     - 2.9 mW
   * - static drop on VDD
     - 12.7 mV (1.81%)
   * - static drop on VSS
     - 13.4 mV (1.92%)

The drops of the block and of the core's grid add, and the limit of 3% per rail is shared
between them. With the figures above, the core's grid has 1.19% on VDD and 1.08% on VSS left
at the block's pins.


Abstract against block
----------------------

``make compare_views`` times the routed block (netlist and SPEF) and the timing abstract of
the same corner in a one-instance wrapper, with the functional constraints of the views and
each reference pin replaced by its clock arrival, so both sides see the same arrival times
at the ports. It gives setup and hold at the inputs and clock-to-output at the outputs, in
ps from the clock edge at the block's clock pin. The table comes from ``make compare_views``
on the views of run full-h, with the exceptions that end at internal pins (the reset pins'
paths to their synchronizers) left out of the wrapper's constraints.

.. list-table:: Abstract minus block over every timed port of a group, run full-h (ps)
   :header-rows: 1

   * - group
     - SS setup or latest
     - SS hold or earliest
     - TT setup or latest
     - TT hold or earliest
     - FF setup or latest
     - FF hold or earliest
   * - ingress in
     - -57.2 to -40.5
     - -56.0 to -43.3
     - -42.9 to -31.4
     - -42.2 to -33.1
     - -34.7 to -25.7
     - -34.5 to -27.2
   * - completions in
     - -47.6 to -42.7
     - -49.8 to -45.3
     - -35.8 to -32.4
     - -37.4 to -34.1
     - -29.0 to -26.5
     - -30.9 to -27.8
   * - AHB in
     - -20.8 to -1.8
     - -18.2 to -14.5
     - -17.2 to -4.1
     - -10.3 to -7.6
     - -14.7 to -4.9
     - -7.5 to -4.3
   * - dispatch out
     - +9.1 to +52.2
     - +27.2 to +70.3
     - +6.2 to +37.1
     - +20.2 to +48.8
     - +4.5 to +26.0
     - +15.7 to +35.9
   * - scatter-back out
     - -2.4 to +22.2
     - +20.3 to +39.5
     - -1.4 to +14.4
     - +14.8 to +28.8
     - -0.8 to +10.3
     - +11.7 to +22.7
   * - texture out
     - -0.6 to +81.6
     - +23.1 to +93.0
     - 0.0 to +54.9
     - +17.1 to +64.3
     - +0.3 to +39.0
     - +13.4 to +47.1
   * - AHB out
     - -1.8 to +28.3
     - +18.0 to +63.4
     - +1.5 to +21.2
     - +15.2 to +45.6
     - +2.7 to +16.5
     - +12.9 to +35.6

At an input a negative difference means that the abstract asks for less than the block, so
it is optimistic. At an output a positive difference means that the abstract's data leaves
later than the block's. On the views of run full-h the abstract is optimistic at the core
inputs by 41 to 57 ps at SS, 31 to 43 ps at TT and 26 to 35 ps at FF, 5 to 7% of the latest
insertion delay of ``core_clk`` at each corner, because it carries no derate. Its earliest
clock-to-output is later than the block's by 18 to 93 ps at SS, 15 to 64 ps at TT and 12 to
47 ps at FF, because it has one arc per output, taken from the latest path. The largest
differences are at the texture outputs (up to 93 ps at SS), followed by the dispatch outputs
(70 ps) and ``ahb_hreadyout`` and ``ahb_hresp`` (62.5 and 63.4 ps), which are launched by the
second stage of the fabric reset synchronizer (``u_fab_reset``). Hold at a receiving neighbour must
therefore be timed with the netlist and the SPEF.


Limits of the views
-------------------

- The timing abstract covers functional mode only, with ``scan_en`` and ``test_mode`` at 0.
  Shift timing needs the netlist, the SPEF and the shift constraints.
- The timing abstract carries no derate, and a setup or hold value of it cannot be derated
  at the core level. If you time the core with it, add the input differences of the table
  above as margin, and time hold at the receiving neighbours with the netlist and the SPEF.
- The views' constraints give the port budgets against reference pins inside the block. They
  apply to the netlist. For the abstract, replace each reference pin by its clock arrival at
  the corner, as ``make compare_views`` does in
  ``build/rtc_collector/compare/rtc_collector_wrapper.func.<corner>.sdc``.
- One SPEF serves every corner, because the kit's extraction rules hold one model.
- The SRAM macros have only a typical Liberty view, used at every corner with a 10% derate,
  and a fixed active power per macro (3.0 mW for each 256x128, 1.5 mW for each 256x64 and
  1.0 mW for each register file). The SRAM timing at SS and FF, the power and the supply drop
  rest on them and are estimates.
- The view scripts were first tried on the unrouted stand-in of run views-a. Runs route-c,
  full-c, full-d, full-e, full-f, full-g and full-h built every view, the SPEF among them, on the routed layout.
