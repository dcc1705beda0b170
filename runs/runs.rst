Runs
====

Each row is one run of the flow. Slack is setup slack at the SS corner with 5% derates,
with ideal clocks up to placement and propagated clocks from the clock tree on; hold and
DRC are not judged before the clock tree and routing. Area is the standard-cell area
placed, macros aside.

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
   * - synth-naming
     - ``0405da5``, RTL with reset copies
     - synthesis and floorplan, ``rtl`` and ``logic`` checks
     - not timed
     -
     -
     -
     -
     - 154,189 synthesized, 139,734 after buffer removal
     - not read
     -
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
   * - place-3
     - ``c09a75f``
     - placement
     - -271.2
     - -101.5
     - not judged
     - 7,001 after 10 passes
     - not judged
     - 155,784
     - not read
     - 1.6%
     - 49.3%
   * - place-4
     - ``ac5acda`` flow, trial netlist
     - placement
     - -480.0
     - -399.1
     - not judged
     - 121
     - not judged
     - 156,455
     - 23,203
     - 1.1%
     - 50%
   * - place-5
     - working copy of ``ac5acda`` (stitch stage)
     - placement
     - -481.0
     - -445.2
     - not judged
     - not read
     - not judged
     - 155,556
     - 23,171
     - 1.1%
     - 50%
   * - place-6
     - ``a17d149``
     - placement
     - -481.0
     - -445.9
     - not judged
     - 140
     - not judged
     - 155,556
     - 23,171
     - 1.1%
     - 50%
   * - place-7
     - RTL ``6bcb006``, ABC buffers removed
     - placement
     - -1270.8
     - -1953.2
     - not judged
     - 0
     - not judged
     - 149,128
     - not read
     - 0.5%
     - not read
   * - place-8
     - as place-7, nets split by region
     - placement
     - -857.0
     - -765.5
     - not judged
     - 0
     - not judged
     - 146,717
     - not read
     - 0.7%
     - not read
   * - place-9
     - RTL ``6bcb006`` (frozen as ``81bf659``), flow of ``ac5acda``
     - placement
     - -565.6
     - -169.2
     - not judged
     - 137
     - not judged
     - 158,100
     - 23,494
     - 0.5%
     - 50.7%
   * - place-10
     - ``8cd1526`` (frozen RTL, derived outline)
     - placement
     - -535.5
     - -167.2
     - not judged
     - 80
     - not judged
     - 157,974
     - 23,470
     - 0.5%
     - 48.1%
   * - first-pass clock tree
     - place-6 with ``7a77d38``
     - clock tree, setup and hold repair
     - -493.1 (propagated clocks)
     - -286.7
     - -125.9 SS, -95.8 FF
     - not run
     - not judged
     - 177,817 with taps
     - not read
     - not read
     - 53%
   * - first-pass global route
     - as above with ``13eb79a``
     - global route
     - -664.9 (global-route parasitics)
     - -1868.9
     - -210.5 SS, -157.4 FF
     - 371
     - not judged
     - 177,817 with taps
     - not read
     - not read
     - 53%
   * - first-pass final (sign-off run full-a)
     - as above with ``215e338``, RTL of ``11a9c49``
     - detailed route (12 passes), fill, GDS, full sign-off
     - -934.2 (extracted, SS)
     - -2751
     - -252 SS, -162 FF (functional); -817 SS (shift)
     - routed, 204 markers
     - 13 (KLayout deck), 38 LVS shorts
     - 177,817 with taps
     - 25,224
     - 1.7%
     - 52.9%
   * - tree-a
     - place-10 with ``caca493`` (stage as it was)
     - clock tree only, no repair, 4 threads
     - not repaired (insertion 542 to 946 SS)
     - not read
     - see ``runs/clock-tree-1.rst``
     - not run
     - not judged
     - not read
     - not read
     - not read
     - not read
   * - tree-b
     - place-10 with ``caca493`` (``-balance_levels``)
     - clock tree only, no repair, 4 threads
     - not repaired (insertion 542 to 946 SS)
     - not read
     - see ``runs/clock-tree-1.rst``
     - not run
     - not judged
     - not read
     - not read
     - not read
     - not read
   * - tree-c
     - place-10 with ``caca493`` (gates at their registers, 33 clones)
     - clock tree only, no repair, 4 threads
     - not repaired (insertion 528 to 893 SS)
     - not read
     - see ``runs/clock-tree-1.rst``
     - not run
     - not judged
     - not read
     - not read
     - not read
     - not read
   * - tree-d
     - place-10 with ``caca493`` (tree-c, buffers every 80 um)
     - clock tree only, no repair, 4 threads
     - not repaired (insertion 561 to 958 SS)
     - not read
     - see ``runs/clock-tree-1.rst``
     - not run
     - not judged
     - not read
     - not read
     - not read
     - not read
   * - tree-e
     - place-10 with ``caca493`` (tree-c, clusters of 24 in 60 um)
     - clock tree only, no repair, 4 threads
     - not repaired (insertion 528 to 892 SS)
     - not read
     - see ``runs/clock-tree-1.rst``
     - not run
     - not judged
     - not read
     - not read
     - not read
     - not read
   * - restitch-1
     - frozen RTL ``81bf659`` placed, flow of ``611259c``, 4 threads
     - clock tree and repair, with and without relinking
     - -535.8
     - -212.3
     - +9.7 SS, +8.3 FF functional; -626.4 SS shift
     - not run
     - not judged
     - not read
     - 50,005 (design area)
     - not read
     - not read
   * - fp
     - frozen netlist of place-10, floorplan of ``696e146``
     - placement
     - -541.7
     - not read
     - not judged
     - 59 (place-10: 80), none at the register files
     - not judged
     - not read
     - not read
     - not read
     - not read
   * - place-11
     - ``d4dda12`` (reset copies, numbering fixes, buffer removal)
     - placement
     - -63.5
     - -2.7
     - not judged
     - 0
     - not judged
     - 148,870
     - not read
     - 0.9%
     - 48.3%
   * - tree-f
     - place-11 with the stage scripts of ``2a7591c``, 8 threads
     - clock tree, hold repair in both modes, setup recheck
     - -119.4 (propagated clocks, placement parasitics)
     - -13.7
     - +8.3 SS, +0.8 FF functional; +10.0 SS shift
     - global route stopped before it finished
     - not judged
     - not read
     - 50,282 (design area)
     - not read
     - 50%
   * - full-b
     - ``e5c8b50``, ``make signoff THREADS=8`` from an empty build
     - placement, clock tree, global and detailed route; the ECO stage stopped on DRT-1231
     - -108.7 placed; -113.1 after the tree; -142.1 after global route
     - -58.0; -13.1; -90.5
     - +2.5 SS, -3.0 FF after the tree; -0.1 SS, -5.0 FF after global route
     - 0
     - not yet judged
     - 150,384 placed
     - 48,373 placed; 50,633 after the tree
     - 0.9% placed
     - 49% placed; 51% after the tree
   * - tree-g2
     - full-b placement, gates cloned to 40 registers, 4 threads
     - clock tree, hold repair in both modes, setup recheck
     - -171.8 after the recheck (placement parasitics)
     - -21.6
     - +2.4 SS, -2.6 FF
     - not routed
     - not judged
     - not read
     - 50,478 (design area, functional repair)
     - not read
     - 51%
   * - tree-g3
     - full-b placement with ``9e75c85`` (early clock gates delayed), 4 threads
     - clock tree, hold repair in both modes, setup recheck
     - -117.0 after the recheck (placement parasitics)
     - -9.0
     - +9.8 SS, +0.2 FF
     - not routed
     - not judged
     - not read
     - 50,417 (design area)
     - not read
     - 51%
   * - logic-b
     - clock-tree database of full-b (nets renamed as at finish)
     - ``signoff --only size,equiv,rtl,structure,crossings,gatesim``
     - not timed
     -
     -
     -
     -
     - 139,378 logic cells, 31,166 registers
     -
     -
     -
   * - crossings-b
     - as logic-b, configuration of ``b4ab2c3``
     - ``signoff --only crossings``: 7 of 7
     - not timed
     -
     -
     -
     -
     -
     -
     -
     -
   * - function-b
     - ``e5c8b50``
     - ``signoff --only bench,coverage,mutants``: bench 16 of 16, 99.5% lines, 98.3% branches, mutants 28 of 30 and 19 of 20
     - not timed
     -
     -
     -
     -
     -
     -
     -
     -
   * - function-c
     - ``9440e89`` (same-bank pairs in the back-pressure runs)
     - as function-b: bench 16 of 16, 99.5% lines, 98.3% branches, mutants 29 of 30 and 19 of 20
     - not timed
     -
     -
     -
     -
     -
     -
     -
     -
   * - views-a
     - ``d4b9854``, 4 threads
     - placement, then the views on a filled stand-in of it
     - -11.0
     - -0.04
     - not judged
     - 0
     - not judged
     - 150,540
     - 48,375 (design area)
     - 0.8%
     - 49%
   * - route-b
     - routed database of full-b (copy with nets renamed)
     - ``signoff --only routing,parasitics,corners,slack,clocks,electrical``, stopped in its routing check
     - -170.9 (SS, extracted)
     -
     - -33.6 SS, -13.1 TT, -18.6 FF
     -
     - not judged
     -
     -
     -
     -
   * - route-c
     - ``803167d``, ``6_eco.odb`` replaced by ``5_route.odb``
     - finish, GDS, views, full ``signoff`` run, own checks
     - -171.0 (SS, extracted)
     - -58.5
     - -34 SS, -19 FF functional; -38 FF shift
     - routed, 2 router violations
     - DRC and LVS clean (sampled deck)
     - 173,056 instances
     - 50,930
     - not read
     - 51%
   * - eco-t1
     - ``cf76fc1``, ECO stage on the routed database of full-b
     - ECO repairs and changed-nets route, stopped on DRT-1231 in the route's third pass
     - -88.3 (SS, estimated after repair)
     -
     - met on estimates
     -
     - not routed
     -
     -
     -
     -
   * - eco-t2
     - ``748e5a8``, ECO stage on the routed database of full-b
     - ECO repairs, all wires destroyed, route begun; stopped by hand in its first pass
     - -88.3 (SS, estimated after repair)
     -
     - met on estimates
     -
     - not routed
     -
     -
     -
     -
   * - gain-1
     - ``748e5a8`` with ``repair_design -buffer_gain 4`` (branch ``h-gain``), full-c's stitched database
     - placement repair, stopped at once (RSZ-0149, EST-0104)
     - not timed
     -
     -
     -
     -
     -
     -
     -
     -
   * - rebuffer-1
     - full-c's placed database, ``rsz::fully_rebuffer`` on one port register
     - probe in a ``/tmp`` session
     - -92.8 (path of that register -101.7 to +45.9)
     -
     - not judged
     -
     -
     -
     -
     -
     -
   * - full-c
     - ``cf76fc1`` to ``3b2fe76`` (release 1.0), ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build
     - every stage to GDS, the ECO stage (whole block routed again), views, full ``signoff`` run, own checks
     - -101.7 placed; -136.8 after the tree; -100.7 after global route; -89.8 final (SS, extracted)
     - -14.1; -28.4 after global route; -26.6 final
     - -22.4 SS, -5.8 TT, -17.5 FF final, both modes
     - 0
     - 1 router marker (M4 beside coalescer SRAM 1); DRC and LVS clean
     - 171,312 final
     - 50,879 (design area, final)
     - 3.63% final
     - 51% final
   * - route-d
     - ``c82d9fd`` (design and flow of release 1.0), ``make route THREADS=8`` from an empty build
     - placement, tree, global and detailed route
     - -94.5 placed; -126.9 after the tree; -95.3 after global route; -138.4 routed (SS, extracted)
     - -8.7; -3.4; -18.3; -29.6
     - -18.0 SS, -5.7 FF functional, -59.3 FF shift (extracted)
     - 0
     - 1 router marker (M4 between the coalescer SRAMs)
     - 150,725 placed
     - 48,414 placed; 50,448 after the tree
     - 0.9% placed
     - 49% placed; 51% after the tree
   * - eco-d
     - ``7bc543e``, ECO stage on route-d's routed database
     - port registers balanced on extracted wires, repairs with 35 ps hold margin; stopped on DPL-0036 before its route
     - -178.2 (SS, estimated after repair)
     - -7.8
     - +8.6 SS, +3.4 FF, estimated
     - not routed
     - not routed
     - 67,854 added
     -
     -
     -
   * - fp-1
     - ``c82d9fd`` with the coalescer stack gap of ``6736cfc``, route-d's netlist, 4 threads
     - placement and the floorplan check
     - -45.0
     - -2.4
     - not judged
     - not routed
     - not judged
     - 150,713
     - 48,415
     - 1.0%
     - 49%
   * - eco-e
     - ``0e6cbbb``, ``ECO_PORT_BALANCE=1``, 10 ps hold margin, ECO stage on route-d's routed database
     - port registers balanced on extracted wires (the same four passes as eco-d), repairs, global route; stopped at the start of its detailed route on DRT-0222
     - -121.6 (SS, estimated after repair)
     - -3.2
     - +9.3 SS, +10.0 FF, estimated
     -
     -
     -
     -
     -
     -
   * - tracker-1
     - ``2815b9e`` (the tracker RTL of ``3a89b48``, synthesis script before ``9fe9650``), 4 threads, from an empty build
     - placement and the clock tree
     - -16.0 placed; -113.9 after the tree
     - -0.1; -12.5
     - +2.5 SS, -3.0 FF after the tree (estimates)
     - not routed
     - not routed
     - 150,902 placed
     - 48,422 placed
     - 0.6% placed
     - 49% placed
   * - route-e
     - ``2d867b6`` in fp-1's build (fp-1's placement, route-d's netlist), ``make route THREADS=8``
     - tree, global and detailed route
     - -152.2 after the tree; -85.2 after global route
     - -4.3; -22.0
     - -1.2 SS, -5.7 FF after global route
     - 0
     - 0 router markers
     - 
     - 50,322 after the tree
     - 
     - 51% after the tree
   * - head-1
     - ``3a89b48``, ``make place check_floorplan`` from an empty build
     - synthesis, placement and the floorplan check (23 of 23)
     - -7.3
     - -0.2
     - not judged
     - not routed
     - not judged
     - 154,310 synthesized, 150,901 placed
     - 48,438
     - 0.7%
     - 49%
   * - head-1 (tree, global route)
     - ``3a89b48``, ``make build/rtc_collector/4_groute.odb THREADS=8`` on head-1's placement
     - tree and global route
     - -155.0 after the tree; -147.1 after global route
     - -4.3; -21.8
     - -5.8 SS, -14.4 FF after global route
     - 0
     - not routed
     -
     -
     -
     -
   * - eco-f
     - ``b3b991e`` in route-e's build, ``make signoff THREADS=8`` from the ECO stage on
     - ECO stage (port balance on the extracted clock, repairs, the whole block routed again), finish, GDS, views, full ``signoff`` run
     - -92.8 routed; -124.7 final (SS, extracted)
     - -29.5; -49.3
     - -12.7 SS, -16.3 TT, -21.9 FF final, both modes
     - 0
     - 1 router marker (M2 at bank 7's SRAM); DRC and LVS clean
     - 173,015 final (2,906 added by the ECO)
     -
     - 2.65% final
     - 51% final
   * - shift-1
     - ``cc36cad``, ``make groute THREADS=8`` in a copy of head-1's build
     - shift-mode hold repair, setup recheck, global route (stopped during its repair)
     - -155.0 after the tree; -155.0 after global route, before its repair
     - -4.2 after the tree
     - +8.9 SS before the shift-mode repair (head-1 -553.1); 105 shift-mode hold buffers (head-1 1,486)
     - not judged
     - not routed
     -
     -
     -
     -
   * - sel-1
     - ``d4af580``, ``make groute THREADS=4`` from an empty build, stopped in the tree stage
     - synthesis and placement
     - +1.0
     - 0
     - not judged
     - not routed
     - not judged
     - 157,294 synthesized, 154,061 placed
     - 48,549
     - 0.8%
     - 49%
   * - chainend-1
     - ``2271b66``, ``make cts THREADS=4`` in a copy of head-1's build
     - tree, shift-mode hold repair, setup recheck
     - -58.8 after the tree's hold repair (head-1 -185.2)
     - -1.6
     - +8.9 SS; 95 shift-mode hold buffers
     - not routed
     - not judged
     -
     -
     -
     -
   * - tree-h
     - ``90acb05`` (tree) and ``bfe5d1c`` (global route, at 4 threads) in a copy of head-1's build
     - tree and global route
     - -103.6 after the tree; -70.4 after global route
     - -2.2; -10.6
     - -5.3 SS, -3.0 FF after global route
     - 0
     - not routed
     -
     -
     -
     -
   * - comb-1
     - ``215c1bd`` (merged as ``ffdd261``), ``make route THREADS=8`` on sel-1's placement
     - tree, global route, detailed route
     - -48.4 after the tree; -67.8 after global route
     - -1.3; -1.6
     - +2.6 SS, +9.0 FF after global route; -27.5 SS, -15.0 FF routed and extracted; 8,855 hold buffers
     - 0
     - 0 router markers; -73.7 ps setup at SS routed and extracted (124 endpoints)
     - 162,019 after the tree
     -
     -
     -
   * - eco-g
     - ``d072530``, ``ECO_FULL_REROUTE=0 make signoff THREADS=8`` in comb-1's build
     - ECO stage, stopped after its route
     - -73.7 extracted before the repairs; -69.6 on estimates after them
     - -3.6; -3.4
     - -27.5 SS, -15.0 FF extracted; +10.0 SS and FF on estimates after 2,822 hold buffers
     - not read
     - 902 router markers in one window at the ingress pins; 24 nets unrouted
     -
     -
     -
     -
   * - eco-h
     - ``d072530``, ``make signoff THREADS=8`` in a copy of comb-1's build
     - ECO stage (route of the whole block from a new global route), views, sign-off
     - -69.6 on estimates after the repairs; -98.3 extracted and in sign-off (143 endpoints)
     - -1.0; -4.8
     - sign-off: -27.8 SS, -39.5 TT, -50.7 FF (257, 109 and 354 endpoints)
     - not read
     - 9 router markers at the ingress pins; LVS one short (VDD)
     - see record
     -
     -
     -
   * - eco-i
     - ``d2490d2``, ``ECO_ROUTE=guides make eco THREADS=8`` in a copy of comb-1's build
     - ECO stage, stopped for memory in its detailed route
     - -69.6 on estimates after the repairs
     - -1.0
     - +10.0 SS and FF on estimates
     - not read
     - not routed
     -
     -
     -
     -
   * - grbal-1
     - ``3c5d6ab`` (branch ``grbal``), ``make groute THREADS=8`` from comb-1's tree
     - global route, stopped by hand in its setup repair to free memory for eco-g's route
     - not reached
     -
     -
     -
     -
     -
     -
     -
     -
   * - grbal-2
     - ``3c5d6ab`` (branch ``grbal``), ``make -o build/rtc_collector/3_cts.odb groute THREADS=4`` from comb-1's tree
     - global route
     - -68.1
     - -2.1
     - +4.5 SS, +9.4 FF after 1,789 hold buffers (comb-1 2,256)
     - 0
     - not routed
     -
     -
     -
     -
   * - copies-1
     - ``7704ae9`` (branch ``setup-rtl`` with ``grbal``), ``make place``, ``make groute THREADS=4``
     - global route
     - placed -73.6; after the tree's repair -139.7; after the recheck -94.3; after global route -118.9
     - -30.4; -47.9; -31.9; -48.3
     - +8.8 SS, +8.2 FF after 4,727, 88 and 1,980 hold buffers
     - 0
     - not routed
     - 158,045 synthesized, 155,137 placed
     - 48,653 placed
     - 0.7% placed
     - 49% placed
   * - eco-j
     - ``37d2c3c``, ``ECO_ROUTE=guides make signoff THREADS=8`` in a copy of comb-1's build
     - ECO stage; stopped by hand in the views, before the sign-off run
     - -69.6 on estimates after the repairs; -2,735.9 extracted with the route's shorts
     - -1.0; -46.0
     - +10.0 on estimates after 2,825 hold buffers; -141.1 FF extracted
     - not read
     - 834 router markers (178 shorts), all under the ingress pins
     -
     -
     -
     -
   * - hb-0
     - ``aecc0f1`` flow (branch ``grbal``), ``make -o build/rtc_collector/2_place.odb cts THREADS=4`` from comb-1's placement
     - clock tree
     - -48.4 after the setup recheck
     - -1.3
     - +8.9 SS, +8.4 FF after 7,034 and 76 hold buffers
     - not routed
     - not routed
     -
     -
     -
     -
   * - hb-1
     - ``c66290a`` (branch ``holdcells``, merged as ``a1a5c0a``), ``make -o build/rtc_collector/2_place.odb cts``, then ``groute``, ``THREADS=4``, from comb-1's placement
     - clock tree, global route, then ``make -o build/rtc_collector/4_groute.odb route THREADS=8``
     - -48.4 after the setup recheck; -69.6 after global route
     - -1.3; -1.5
     - +3.8 SS, +9.2 FF after 3,576, 55 and 257 HB4xp67 hold cells
     - 0
     - 0 router markers, 0 unrouted nets; not extracted
     -
     -
     -
     -
   * - copies-2
     - ``c32dc45`` (branch ``setup-rtl-2``), ``make cts THREADS=4`` from an empty build
     - clock tree
     - placed -105.2; after the setup recheck -68.5
     - -19.1; -9.4
     - +10.0 SS, +3.6 FF after 5,635 and 37 hold buffers
     - not routed
     - not routed
     - 157,119 synthesized, 154,286 placed
     -
     - 0.6% placed
     -
   * - eco-k
     - ``da069aa`` (ECO route along the kept guides), ``make -o build/rtc_collector/5_route.odb signoff THREADS=8`` in hb-1's build; layout checks ``signoff run --only routing,drc,lvs,antenna``
     - ECO stage, fill, GDS, views; sign-off run stopped for memory
     - -61.4 extracted before the stage; -100.8 after it
     - -3.5; -4.4
     - -17.7 SS, -5.0 FF before; +5.0 SS, -4.7 FF after (1,032 hold cells of the stage)
     - 0
     - 0 router markers; LVS 7 of 7, DRC 3 of 3
     -
     -
     -
     - 51% (finish)
   * - full-d
     - ``da069aa`` to ``fbc2bf4`` (ECO settings and pending list only), ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build
     - sign-off: SIGNOFF OPEN (slack, clocks, electrical)
     - placed +0.4; after the setup recheck -27.8; after global route -65.4; routed -64.3; final -43.5
     - 0; -0.4; -2.2; -1.9; -2.3
     - final +9.6 SS, +14.7 TT, +7.2 FF in both modes, after 4,114 hold cells
     - 0
     - 0 router markers; routing 6 of 6, DRC 3 of 3, LVS 7 of 7
     - 157,274 synthesized, 154,028 placed, 168,679 final
     - 25,996 final
     - 1.67% final
     - 49% placed, 51.0% final

   * - eco-l
     - ``7579052`` (ECO stage with the clock-buffer Vt swap, clock-pin buffers and load split), ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a copy of full-d's build
     - sign-off: SIGNOFF FAIL (clocks on its stale pending row only; open: slack, electrical)
     - routed -64.3 (full-d's route); -44.7 on estimates after the repairs; final -87.9
     - -1.9; -1.0; -7.0
     - final +9.3 SS, +0.9 TT, -10.4 FF (3 endpoints) in both modes, after 525 hold cells of the stage
     - 0
     - 0 router markers; routing 6 of 6, DRC 3 of 3, LVS 7 of 7
     - 168,769 final
     - 26,005 final
     - 1.67% final
     - 51% final
   * - eco-l2
     - ``7579052``, ``make eco THREADS=8`` in a copy of eco-l's build with eco-l's ECO database as the routed one (a second round of the stage)
     - stopped after its first extraction, before any repair, since its sign-off run could not have ended within the session
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - full-e
     - ``6df434e`` to ``f2d8837`` (testbench, checks and documents only), ``make views THREADS=8`` and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build
     - sign-off: SIGNOFF FAIL (slack on its empty hold row, electrical on slew at TT and FF, which no row named)
     - placed -49.0; after the setup recheck -9.6; after global route -22.4; routed -70.7; -29.3 on estimates after the ECO repairs; final -40.7
     - -0.3; -0.05; -0.4; -2.6; -0.55; -0.75
     - final +3.1 SS, +7.9 TT, +6.1 FF in both modes
     - 0
     - 0 router markers; routing 6 of 6, DRC 3 of 3, LVS 7 of 7
     - 156,722 synthesized, 153,638 placed, 167,775 final
     - 25,911 final
     - 1.54% final
     - 49% placed, 51% final
   * - full-f
     - ``75f52f4`` to ``52afa8a`` (testbench, checks, documents and pending rows only), ``make views THREADS=8`` from an empty build, then the sign-off run of ``make signoff``
     - sign-off: SIGNOFF FAIL (clocks on the port registers of ``core_clk``, which no row named)
     - placed -27.4; after the setup recheck -42.7; after global route -49.3; routed -63.3; -35.1 on estimates after the ECO repairs; final -52.1
     - -0.74; -0.70; -1.48; -0.88; -0.47; -1.35
     - final -6.4 SS (3 endpoints), +9.6 TT, +1.3 FF in both modes
     - 0
     - 0 router markers; routing 6 of 6, DRC 3 of 3, LVS 7 of 7
     - 157,115 synthesized, 153,914 placed, 167,971 final
     - 25,899 final
     - 1.82% final
     - 49% placed, 51% final
   * - full-g
     - ``cb7b911``, sign-off at ``e0445ad`` (pending rows only); full-f's stages to the detailed route and its ECO first pass, then ``make views THREADS=8`` (the ECO stage's second pass, fill, views) and the sign-off run
     - sign-off: SIGNOFF OPEN (slack: setup at SS only)
     - full-f's first extraction -52.1; -20.4 on estimates after the second round's repairs; final -34.9
     - -1.33; -0.21; -1.14
     - final +11.1 SS, +10.4 TT, +3.7 FF in both modes
     - 0
     - 0 router markers; routing 6 of 6, DRC 3 of 3, LVS 7 of 7
     - 157,115 synthesized, 153,914 placed, 168,024 final
     - 25,905 final
     - 1.84% final
     - 49% placed, 51% final
   * - full-h
     - ``7cb51a8`` to the detailed route, ``0e17859`` from the ECO stage; ``make views THREADS=8`` from an empty ``build/`` in the project's checkout
     - sign-off by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on that build (checkout at ``df1316b``): SIGNOFF OPEN (slack: setup at SS only); ``make final_checks`` passed
     - placed -11.7; tree -26.4; global route -27.2; ECO first extraction -43.2, -3.0 on estimates after the first round's repairs, -39.2 after its route; -5.3 on estimates after the later pass's repairs, -50.8 after its route and after the hold pass; sign-off -50.8
     - -0.27; -1.32; -0.85; -0.32; -0.42; -0.41; sign-off -0.42
     - tree +10.1 SS, +8.2 FF; global route +9.5 SS, +8.1 FF; ECO first pass +3.5 SS, -3.2 FF in both modes; +5.2 SS on estimates after the later pass's repairs, -5.7 SS and -1.8 FF in both modes after its route; hold pass +9.7 SS, +10.0 FF in both modes; sign-off +9.7 SS, +12.2 TT, +10.0 FF in both modes
     - 0
     - 0 router markers after the detailed route and each ECO pass; routing 6 of 6, DRC 3 of 3, LVS 7 of 7
     - 157,059 synthesized, 153,866 placed, 167,761 final
     - 25,871 final
     - 0.7% placed, 1.50% final
     - 49% placed, 51% final
