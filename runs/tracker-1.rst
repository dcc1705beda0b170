Run tracker-1: the tracker's issue from registers
================================================

The worst setup paths at placement in route-d (-94.5 ps) and fp-1 (-45.0 ps), and after
the tree in fp-1's route (run route-e, -192.9 ps), run from the tracker's stage valids and
queue head through the issue (``pop``), the entry match that leaves out the entry being
issued, the allocation and ``entry_load`` into the enables of the entry clock gates. From
route-e's tree report (``cts_setup_ss.rpt``)::

  Startpoint: u_tracker.b_valid_q[0]$_SDFF_PP0_
  Endpoint: u_tracker.g_memory[0].g_entry[4].u_gate.u_icg
                22.6    1.0  726.5 ^ u_tracker.b_valid_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    13   14.8   72.2   50.6 1048.4 v _150981_/Y (NOR2x2_ASAP7_75t_SL)
                21.6    0.5 1653.7 v u_tracker.g_memory[0].g_entry[4].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                17.2    0.6 1501.2 ^ u_tracker.g_memory[0].g_entry[4].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
                            -192.9   slack (VIOLATED)

Of the 927 ps from the source clock to the enable, about 320 ps are the issue's room
test, the sum of the run count and the valids of stages A to C compared with the run
queue depth, and the head select and head compare add three levels more. The clock gate
is clocked 168 ps ahead of the source register, which the path pays on top.

Change (``f92f225``, ``3a89b48``): the room test is computed a cycle ahead from the next
run count and the next valids and kept as ``run_full_q``, and the queue head has a
one-hot copy, ``head_select_q``, that the issue and the match read. The behaviour is
unchanged: two assertions compare both registers with the binary forms in every cycle,
and the testbench's twelve runs gave logs identical line for line, apart from run times,
to those of the previous RTL. With the one-hot copy reset to 2 in place of 1, every test
failed on its assertion (a probe, not committed).

Run tracker-1 is ``make build/rtc_collector/3_cts.odb THREADS=4`` from an empty
``build/`` in a checkout of ``2815b9e`` (the RTL of ``3a89b48``, with the synthesis script
as it was before ``9fe9650``), through placement and the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - route-d (8 threads)
     - fp-1 and route-e (4 threads)
     - tracker-1 (4 threads)
   * - cells synthesized
     - 153,997
     - 153,997
     - 154,238 (31,180 flip-flops, 14 more)
   * - placed setup, SS
     - -94.5 ps, tracker
     - -45.0 ps, tracker
     - -16.0 ps, bank 11 read valid into bank 13's queue count
   * - setup at the end of the tree stage, SS
     - -126.9 ps, a coalescer flip-flop into ``scan_out[4]``
     - -152.2 ps, ``scan_in[7]`` into a coalescer flip-flop
     - -113.9 ps, a coalescer flip-flop into ``scan_out[4]``
   * - worst tracker clock-gate enable there
     - -90.9 ps, from ``queue_head_q``
     - -137.4 ps, from ``queue_head_q``
     - -105.1 ps, from ``checked_wave_q``
   * - hold buffers, functional and shift mode
     - 5,593 and 1,541
     - 5,647 and 1,446
     - 8,295 and 1,539

At placement no tracker path is left among the ten worst of the core clock. After the
tree the tracker's enables still stand among the worst paths, now from the checked slots
(``checked_wave_q``) through the row compare of the match, at -105.1 ps: better than on
route-e's placement (-137.4 ps) and worse than on route-d's (-90.9 ps), so the gain after
the tree is within what the placement of the tracker's logic moves. Two other kinds of
path lead: the scan chains' links to the scan ports, which the restitch after the tree
draws across the die (``scan_in[6]`` to ``u_coalescer.g_skid[1].beat[93]``, -160.7 ps
before the recheck), and the texture port's ``tex_ready`` into the coalescer's skid
clock-gate enables (-103.7 ps). The flow times the scan links in functional mode because
it leaves ``scan_en`` free, and sign-off holds ``scan_en`` at 0 there. ``tex_ready`` is
an input port into a clock-gate enable, which pays the gate's early clock as well.

Port registers after the tree were 55.7 ps from the mean at SS (fp-1: 57.7 ps), over the
47.15 ps window on estimates, and the hold repair needed 8,295 buffers. The run was not
routed. Stage times at 4 threads: placement repair 1,471 s, tree 1,882 s, recheck 310 s.

Placement at the head commit (run head-1)
-----------------------------------------

Run head-1 is ``make place check_floorplan`` from an empty ``build/`` in a checkout of
``3a89b48``, with the tracker change and synthesis on one thread (``9fe9650``)::

  standard cells     154310
  without buffers    139954
  timing: worst slack max -7.3, tns max -206.7
  cells: 150901 placed, 0.7% SLVT
  check_floorplan: 23 passed, 0 failed

Placed setup at SS is -7.3 ps, within the trial target of -47 ps, on a second netlist of
the same RTL (tracker-1's gave -16.0 ps). The worst path is again a tracker clock-gate
enable, from ``checked_wave_q``, beside the bank 0 write valid into bank 1's entries. The
run was not taken further; synthesis took 5 min 38 s, placement repair 1,469 s.

The gate-level runs passed on head-1's synthesized and placed netlists (``signoff run
--only lock,design,gatesim -D stage=2_place -j 4``: ``PASS gatesim 24 of 24 items
passed, 680 s``).

Head-1 was then taken through the tree and global route at 8 threads
(``make build/rtc_collector/4_groute.odb THREADS=8``, tree 1,336 s, global route
3,886 s)::

  timing after the setup recheck ss: setup -155.0 ps (tns -4270.0), hold 3.7 ps (tns 0.0)
  timing after global route repair ss: setup -147.1 ps (tns -21814.3), hold -5.8 ps (tns -14.4)
  timing after global route repair ff: setup -60.7 ps (tns -60.7), hold -14.4 ps (tns -336.0)
  global route overflow: 0

After the tree the worst tracker enable was -99.2 ps (from ``head_select_q``); after
global route no tracker enable is among the failing paths that the reports list. The
worst paths there are a scan link into a port (``u_tracker.run_final_q[1][17]`` to
``scan_out[8]``, -147.1 ps at SS and the only miss at FF, -60.7 ps) and ``tex_ready``
into the coalescer's clock-gate enables (-124.6 ps), then the ingress input registers
into the numbering unit (-96.8 ps). The scan links run across the die because the
restitch after the tree cuts one walk of the clock tree into chains, so a chain can start
and end far from its ports; the functional constraints time ``scan_in`` and ``scan_out``
with 400 and 470 ps outside the block. Route-e, on the older netlist and placement,
reached -85.2 ps at the same point, led by other paths, so the gain of the tracker change
after global route is not shown by these two runs. Head-1 was not routed.
