Run route-e and its ECO stage
============================

Run route-e routes fp-1's placement, which has the 0.96 um gap between the two coalescer
SRAMs (``6736cfc``). It is ``make route THREADS=8`` in fp-1's build at ``2d867b6``, where
placement is pinned at 4 threads, so the stamps of fp-1's stages still held and the run
began at the clock tree. The netlist is route-d's (release 1.0's RTL and synthesis
script). The ECO stage and the rest of ``make signoff`` then ran in the same build at
``b3b991e``, which changes only the ECO scripts.

Tree, global and detailed route
-------------------------------

::

  insertion core_clk ss: min 468.8 ps, max 792.0 ps
  insertion core_clk ff: min 314.2 ps, max 530.7 ps
  hold buffers: 5647 inserted in functional mode
  hold buffers: 1446 inserted in shift mode
  timing after the setup recheck ss: setup -152.2 ps (tns -4302.5), hold 4.2 ps (tns 0.0)
  timing after the setup recheck ff: setup -19.3 ps (tns -19.3), hold 6.3 ps (tns 0.0)
  timing after global route ss: setup -85.2 ps (tns -22000.5), hold -1.2 ps (tns -1.2)
  timing after global route ff: setup 33.4 ps (tns 0.0), hold -5.7 ps (tns -34.0)
  global route overflow: 0
  route markers: 0
  unrouted nets: 0
  detail_route: 3647.72 s, 26052424 kB peak

The detailed route ended with no marker. Full-b, full-c and route-d each left one, the
M4 spacing between the upper coalescer SRAM's lowest pin and the lower SRAM's
obstruction, where the two macros abutted; with the gap it is gone. Stage times at
8 threads: tree 1,800 s, shift 133 s, recheck 428 s, global route 4,618 s, detailed route
3,648 s.

Setup after the tree stage is worse than route-d's (-152.2 against -126.9 ps), on the
same netlist. Its worst paths are a scan input into a far coalescer flip-flop through the
chain's link buffers (``scan_in[7]`` to ``u_coalescer.g_skid[1].beat[35]``, a link that
the restitch after the tree draws across the die) and the tracker's queue head into its
entry clock-gate enables (-137.4 ps; route-d -90.9 ps). Global route's repair brought
setup to -85.2 ps (route-d -95.3 ps).

.. image:: route-e-congestion.png

The congestion picture comes from a second global route of route-e's globally routed
database (``scripts/congestion_map.tcl`` at 4 threads and ``scripts/congestion_png.py``,
run by hand with the Makefile's arguments while the ECO stage ran): worst guide usage 1.74
of the mean layer capacity, 13,859 gcells above it, in the same places as full-c's. The
router's own count was no overflow on any layer.

ECO stage (run eco-f)
---------------------

``make signoff THREADS=8`` in route-e's build at ``b3b991e`` began with the ECO stage, the
stages before it being stamped with unchanged inputs. Its first extraction of the routed
database, and the balance of the port registers on the extracted clock wires::

  eco func ss: setup -92.8 ps (tns -29483.5), hold -42.4 ps (tns -2253.8)
  eco func ff: setup 77.4 ps (tns 0.0), hold -25.9 ps (tns -657.0)
  eco shift ss: setup 3720.0 ps (tns 0.0), hold -42.4 ps (tns -2271.4)
  eco shift ff: setup 3833.6 ps (tns 0.0), hold -36.7 ps (tns -1648.2)
  eco limits: 42 slew, 0 capacitance violations
  eco port registers, round 1, extracted, core_clk ss: 789, farthest 84.8 ps from the mean, 186 over 47.15 ps
  eco port registers, round 1, extracted, core_clk ff: 789, farthest 41.2 ps from the mean, 0 over 47.15 ps
  port registers: pass 1, -84.8 to 59.0 ps from the mean at ss, 20 early and 29 late groups
  port registers: pass 6, -28.9 to 31.0 ps from the mean at ss, 0 early and 3 late groups
  port registers: 35 early groups delayed, 31 late groups moved to earlier taps
  eco port registers: buffers left without loads removed: 10 (clkbuf_leaf_451_clock_trunk_4_regs, ...)
  eco port registers, round 1, port registers balanced, changed nets estimated, core_clk ss: 789, farthest 31.0 ps from the mean, 0 over 47.15 ps
  eco port registers, round 1, port registers balanced, changed nets estimated, core_clk ff: 789, farthest 29.5 ps from the mean, 0 over 47.15 ps
  eco func ss: setup -110.7 ps (tns -7137.1), hold 10.1 ps (tns 0.0)
  eco func ff: setup 8.9 ps (tns 0.0), hold 2.4 ps (tns 0.0)
  eco limits: 29 slew, 0 capacitance violations
  eco cells: 2906 added, 66 resized, 65 swapped to another Vt

Routed and extracted, route-e starts from -92.8 ps of setup at SS (route-d -138.4 ps)
and hold misses of -42.4 ps at SS and -25.9 ps at FF. The balance brought every port
register within 31.0 ps of the mean at SS and 29.5 ps at FF on estimates for the changed
nets, and ten buffers that it left without loads were removed (three clock leaves and
seven balancing buffers of the tree stage), so the route no longer meets eco-e's DRT-0222.
Setup on estimates went from -92.8 to -110.7 ps after the repairs.

The route of the whole block took 73 minutes at 8 threads (the stage's peak 34.2 GB) and
left one marker, an M2 spacing at bank 7's SRAM, the place of full-b's second marker::

  violation type: Metal Spacing
        srcs: net:net5514 inst:g_bank\[7\].u_slice.u_sram.u_macro
        bbox = (281.2190, 80.1000) - (281.2320, 80.1180) on Layer M2

The stage's last extraction::

  eco shift ss: setup 3720.2 ps (tns 0.0), hold -12.7 ps (tns -12.7)
  eco shift ff: setup 3833.7 ps (tns 0.0), hold -21.9 ps (tns -660.6)
  eco func ss: setup -124.7 ps (tns -49344.1), hold -12.7 ps (tns -12.7)
  eco func ff: setup 81.4 ps (tns 0.0), hold -21.9 ps (tns -660.6)
  eco limits: 106 slew, 0 capacitance violations
  eco port registers, round 2, extracted, core_clk ss: 789, farthest 44.4 ps from the mean, 0 over 47.15 ps
  eco port registers, round 2, extracted, core_clk ff: 789, farthest 30.6 ps from the mean, 0 over 47.15 ps
  eco: 8062.58 s, 34183860 kB peak

.. list-table::
   :header-rows: 1

   * - figure, extracted
     - full-c, after its ECO
     - route-e, routed
     - eco-f, after the ECO
   * - port registers from the mean, core clock, SS / FF
     - 99.0 / 84.1 ps (244 over at SS)
     - 84.8 / 41.2 ps (186 over at SS)
     - 44.4 / 30.6 ps (none over)
   * - setup, SS
     - -89.8 ps
     - -92.8 ps
     - -124.7 ps
   * - hold, SS / FF, worst mode
     - -22.4 / -17.5 ps
     - -42.4 / -36.7 ps
     - -12.7 / -21.9 ps
   * - slew misses, SS
     - 41
     - 42
     - 106
   * - router markers
     - 1 (coalescer SRAM 1, M4)
     - 0
     - 1 (bank 7 SRAM, M2)

The balance on the extracted clock held through the route of the whole block: every
port register is within the 47.15 ps window at SS and FF, for the first time on a routed
database. Setup is 32 ps worse than before the stage: -110.7 ps on estimates after the
repairs and -124.7 ps once routed again. The balance delayed 35 early groups and hung 31
late groups from earlier taps, which moves the launch and capture of every path through
those registers, and the setup repair on a routed database only resizes
(``-skip_buffering``). Which paths lost was not read from the stage's reports. Hold improved at SS and missed again by the amounts that the
route of the whole block moves unrepaired nets, as in full-c. The slew misses grew from 42
to 106; the repair after the balance met them on estimates (29 left) and the new route
did not.

The worst setup path after the stage is a crossing from the fabric clock into the core
clock, timed by its 943 ps ``set_max_delay`` (``eco_setup_ss.rpt``)::

  Startpoint: u_ahb.wdata_held[17]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by fab_clk)
  Endpoint: u_config.command_wdata[17]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: path delay
       1    0.9   12.2   28.0   90.0 ^ hold22911/Y (BUFx2_ASAP7_75t_L)
       1    1.0   11.2   21.0  111.0 ^ hold16902/Y (BUFx2_ASAP7_75t_L)
  ...
                              -124.7   slack (VIOLATED)

The path holds about fifty hold buffers of the global-route stage and of the ECO, and the
worst eight setup paths are all such crossings. The functional constraints drop hold on
the crossings, but the shift-mode constraints time both clocks together, with hold on
every crossing, and the core clock arrives about 580 ps after the fabric clock at SS
(insertion 469 to 792 ps against 123 to 157 ps), so the shift-mode hold repair built
these chains. A check of the path in shift mode at SS on the final database (OpenROAD,
the views' libraries and SPEF, the shift SDC, ``report_checks -path_delay min -through
hold16902/Y``) shows it as a hold check of the core clock::

  Startpoint: u_ahb.wdata_held[17]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by fab_clk)
  Endpoint: u_config.command_wdata[17]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
    95.0   95.0   clock network delay (propagated)
   739.2  739.2   clock network delay (propagated)
          256.1   slack (MET)

Under shift the scan flip-flops capture SI, and the chains stay within one clock, so a
crossing into a D pin needs no hold in that mode. The constraint change that this points
at (no hold check from one clock to the other in shift mode, with that reason) changes
every stage from the scan stitch on and was not run.

.. image:: eco-f-routed.png

The routed picture of eco-f's final database (``scripts/layout_png.py`` in route mode on
``final.def``, run by hand while the sign-off run ran): the wiring by its busiest layer,
the clock tree in magenta, macros outlined and labelled.

Sign-off of eco-f
-----------------

``make signoff THREADS=8`` in route-e's build at ``b3b991e`` (sign-off run
``signoff run signoff/rtc_collector.toml -j 6 --out build/signoff/full``, 83 minutes)::

  SIGNOFF FAIL rtc_collector (not signed off): 24 passed; failed: record; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
  OPEN  routing      5 of 6 items passed
          fail rules/Metal_Spacing/M2: 1 ... inst:g_bank[7].u_slice.u_sram.u_macro and net5514 at 281.226 80.109 um
  OPEN  slack        28 of 36 items passed
          fail setup/func/SS: -0.12469 ns, u_ahb.wdata_held[17]$_DFFE_PP_/QN to u_config.command_wdata[17]$_DFFE_PP_/D; 1390 of 64779 endpoints miss
          fail output_setup/func/SS: -0.037326 ns, u_coalescer.g_write[1].g_entry[2].entry[27]$_DFF_P_/QN to scan_out[5]; 3 of 486 endpoints miss
          fail hold/func/SS: -0.012713 ns, u_ingress0.input_data[90]$_DFF_P_/QN to u_ingress0.stage1_data[90]$_DFF_P_/D; 1 of 64776 endpoints miss
          fail hold/func/TT: -0.016265 ns; 8 endpoints
          fail hold/func/FF: -0.021942 ns; 175 endpoints (shift mode: the same)
  OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 140.47 ps (at most 60), g_bank[8].u_slice.g_entry[1].data[60]$_DFF_P_/CLK; 138 of 31166 pins over
  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 96 pins over; worst _147248_/A 0.4415 ns (at most 0.32)
  FAIL  record       24 of 26 items passed
          fail setup_slack_ns: -0.12469, recorded as -0.089778 (within 0.0189)
          fail wire_length_um: 1.6303e+06, recorded as 1.5959e+06 (within 3.19e+04)
  PASS  drc, lvs 7 of 7, ir 2 of 2, power 4 of 4, gatesim 24 of 24, rtl 7 of 7, equiv 6 of 6, crossings 7 of 7, mutants, coverage, bench 16 of 16

Against full-c, the port-register skew passes at every corner for the first time on a
routed database, and hold misses at SS fell from 84 endpoints to one. Setup, slew and
clock slew are worse, and the router's one marker moved from the coalescer SRAMs to
bank 7's. The record check compares the run's figures with those that full-c wrote to
``runs/signoff.csv`` (release 1.0); eco-f's setup slack and wire length differ from them,
and the file was left as full-c's.

Own checks (``make final_checks``, in the same invocation): SLVT 2.65% of 173,015 cells (limit 32%),
``check_abstract`` PASS, ``check_floorplan`` 22 of 22 and ``check_chains`` 24 of 24 on
the final database (utilization 51.2% of the core, reported only), scan shift through all
16 chains PASS, four-state check PASS. ``make signoff`` ended with exit status 1 from the
sign-off command's verdict, 4 h 17 min after it began at the ECO stage (peak 34.2 GB in
the ECO stage).
