Plan of the ray-termination collector
=====================================

``rtc_collector`` takes terminated rays from the traversal cluster on two 128-bit ports,
numbers each ray within its originating wave, sorts the rays into bins by miss shader and
payload layout, and sends each bin to the shader wave launcher in waves of up to 32 rays
at two rays per cycle. Rays that need an environment lookup are binned like the others,
and a lookup entry for each also waits by direction octant for the texture unit.
Completions come back in any order, and scatter-back tokens leave in each wave's
sequence order. One copy sits in each ray-tracing core. It is built flat in ASAP7 with
20 SRAM macros and runs at 1.06 GHz (943 ps).

The ports, formats, registers and reset behaviour are given in the interface document.
This document gives the structure behind them.


Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - function
   * - ``rtc_collector``
     - 1
     - top level; ties the units together, drives ``scan_out`` low until scan insertion
   * - ``rtc_reset_sync``
     - 2
     - two-flop reset synchronizer per domain, bypassed in test mode
   * - ``rtc_reset_copy``
     - 28
     - one registered copy of the core reset, bypassed in test mode for the port copies
   * - ``rtc_ingress``
     - 2
     - input register, registered ready, stage 1 bin-table match
   * - ``rtc_numbering``
     - 1
     - stage 2 sequence numbering and ring slots, post-numbering queue, stage 3 issue
   * - ``rtc_bank_slice``
     - 16
     - bank write queue, address register R1, SRAM, capture register R3, read chain
   * - ``rtc_wave_builder``
     - 1
     - readable counts, ages, oldest-bin pick, request register R0
   * - ``rtc_dispatch``
     - 1
     - R4 chain join, R5 slot swap, 8-beat queue, R6 output register
   * - ``rtc_env_coalescer``
     - 1
     - octant store in two SRAMs, batch reads, texture port
   * - ``rtc_completion_tracker``
     - 1
     - done masks in two register files, release runs, token port
   * - ``rtc_ahb_slave``
     - 1
     - AHB-Lite slave on ``fab_clk``, request side of the register crossing
   * - ``rtc_config``
     - 1
     - acknowledge side of the crossing, register decode, configuration registers
   * - ``rtc_counters``
     - 1
     - nine 32-bit event counters
   * - ``rtc_sync``
     - several
     - two-flop synchronizer
   * - ``rtc_clock_gate``
     - several
     - integrated clock gate (ICGx1) with its test enable on ``scan_en``
   * - ``rtc_sram_256x128``
     - 16
     - wrapper of ``fakeram_256x128``
   * - ``rtc_sram_256x64``
     - 2
     - wrapper of ``fakeram_256x64``
   * - ``rtc_regfile_128x64``
     - 2
     - wrapper of ``fakeregfile_128x64``

Every flip-flop is clocked on the rising edge. Control state (valid bits, pointers,
counters, configuration, state machines) is reset synchronously, in the core domain by
the reset copy of its region and in the fabric domain by the output of its synchronizer
(both active high). Payload registers have no reset. No flip-flop has an asynchronous
reset, so every one has a scan twin.


Ingress and numbering
---------------------

Each ``rtc_ingress`` captures an accepted record in its input register (edge a) and
compares ``{shader, layout}`` with all 32 bin-table entries. The stage 1 register (edge
a + 1) holds the record, its bin and an unmatched flag. Ready is a register,
``ready <= !port_reset && enable && space``, where ``space`` comes from ``rtc_numbering``
and ``port_reset`` is the port copy of the core reset. The register drives the port
directly.

``rtc_numbering`` takes both stage 1 outputs in the same cycle. Stage 2 (edge a + 2)
reads and increments the per-wave sequence counter (256 x 5 bits with a valid bit per
wave, in flip-flops) and the bin's tail slot. When both records carry the same wave or
bin, port 0 takes n and port 1 n + 1. A record with ``last`` clears the wave's valid bit,
so the next use starts at 0. The numbered pair enters the post-numbering queue (8
pairs). Nothing up to and including stage 2 ever stalls; ``space`` is computed so that
every record in flight fits in the queue.

The queue head issues as a pair (stage 3, register W at edge a + 3) when every record
in it has room:

- its bank write queue has a free entry (a credit counter of 4 per bank, returned by the
  slice's ``pop``; two credits when both records go to one bank);
- its bin's ring holds fewer than its depth after the issue (an occupancy counter per
  bin, decreased by the wave builder's ``read`` events);
- for a record with ``env``, its octant holds fewer than 64 entries after the issue (a
  credit counter per octant, returned by the coalescer's ``env_free`` events), and the
  coalescer reports ``env_space``.

Because pairs issue in numbering order, the rays of each bin enter the bank queues in
ring order, and both ports stall together. Register W drives the two write buses
(``wr0_*``, ``wr1_*``) along the bank row and, at the same edge, the readable events
``issue0/1`` to the wave builder and the lookup entries ``env0/1`` to the coalescer.
Stage 2 sends ``open`` (a ray numbered 0) and ``last`` (a ray with ``last``, with its
number) events to the completion tracker.

Ring slot s of bin b (0 <= s < 16R, R = floor(256 / N_BINS)) lives in bank
(s + 2b) mod 16 at row bR + floor(s / 16).


Bank slices and the read pipeline
---------------------------------

Each ``rtc_bank_slice`` takes a record from either write bus whose bank matches into a
4-entry write queue (two pushes per cycle at most). Register W carries the bank match
already decoded, as one hit bit for each bank on each bus, and the slice qualifies its own
hit with the bus's valid bit. The port 0 hit comes in four copies, one for the data select
of each quarter of an entry, so that no select net spans a whole entry. R1 is the SRAM's
address and control register. A read request always wins R1; otherwise the queue head is
written, and the slice pulses ``pop``. The write data are driven straight from the popped
entry, selected by a one-hot register of the entry with a copy for each quarter of the
data. The entry cannot be loaded again before the SRAM has sampled it, because its credit
returns only after the pop. The SRAM samples R1 at the next edge, and the read data are
captured in R3 at the edge after. Each slice ANDs R3 with its valid bit and ORs it into
the read chain of its slot and half of the row (``chain_in`` to ``chain_out``). An
assertion in the slice checks that no read meets a row that is still in its write queue.

.. list-table:: Read pipeline
   :header-rows: 1

   * - stage
     - edge
     - place
     - content
   * - R0
     - r
     - wave builder, centre
     - bank pair and row for the even and the odd bank, slot valids, swap, first, last, bin
   * - R1
     - r + 1
     - bank slice
     - SRAM address, ``ce``, ``we``
   * - SRAM
     - r + 2
     - macro
     - samples R1; data 218 ps after the edge
   * - R3
     - r + 3
     - bank slice
     - read data, valid
   * - R4
     - r + 4
     - centre
     - even and odd records from the four chains
   * - R5
     - r + 5
     - centre
     - slot swap (slot 0 holds the older ray), beat header
   * - R6
     - r + 6
     - south edge
     - ``disp_*`` output register

The dispatch queue (8 beats) sits between R5 and R6 and is bypassed while empty. The wave
builder issues a beat only while the queue is empty, so at most six beats are in flight
when ``disp_ready`` falls, and the 6-cycle latency holds whenever the queue is empty.


Wave builder
------------

A ray becomes readable D = 8 cycles after its record entered a bank write queue (stage 3).
The readable events pass through a delay line of that length, in ring order. The longest
write-queue wait is bounded because waves start at least four cycles apart and a wave reads
each bank at most once in eight beats. So a bank sees at most two reads in any four
cycles, and a queued write reaches the SRAM within five cycles of stage 3.

Per bin the wave builder keeps the head slot, the readable count, and the readable time
of the first ray of each group of 32 (a queue of 16R / 32 timestamps and the fill of the
youngest group). A bin is eligible when it has 32 readable rays, or when it has readable
rays and its oldest group's age is at least its age limit, or while flush is set. A
three-stage comparison tree picks the eligible bin with the oldest group, lower bin number
first on a tie. The bin just issued is masked out of the tree until its counts have
been updated and have passed through the tree. A wave takes min(32, readable) rays,
computed at its first beat, and leaves as consecutive beats of two rays.

On an idle collector a ray accepted at edge a is readable at a + 11, is eligible at a + 12
with an age limit of 0, is picked at a + 15 and is requested (R0) at a + 16.


Sizes
-----

.. list-table:: Ring depth by bin count
   :header-rows: 1

   * - ``N_BINS``
     - rows per bin R = floor(256 / N_BINS)
     - ring depth 16R
     - rows used of 256
   * - 16
     - 16
     - 256
     - 256
   * - 24
     - 10
     - 160
     - 240
   * - 32
     - 8
     - 128
     - 256

The collector is built with ``N_BINS`` = 16. The first synthesis of the full RTL (Yosys,
ASAP7 LVT at the SS corner) gave 150,336 cells at 16 bins, 156,164 at 24 and 161,019 at
32, so 16 bins give the smallest block. The planned size was corrected at this trial
synthesis from the first estimate of 50,000 cells to about 155,000, and the sign-off
ceiling is twice that (310,000 cells). The first estimate was too low because the design
holds about 30,000 flip-flops against the 17,000 estimated (the run record of the first
synthesis gives the split). The rate does not depend on the bin count.

At 24 bins, 16 rows of every bank stay unused. Taking R as the integer quotient keeps
the rings of two bins apart: with a ring depth of 4096 / 24 (170 entries), bin 0's entry
162 and bin 1's entry 0 would both fall on bank 2, row 10.

The macros take 24,438 um2:

.. list-table:: Macro area
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 16
     - 22,471.7
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
     - 1,404.5
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2
     - 561.8

With an estimated 9,500 um2 of standard cells and the starting utilization of 48%
((macros + cells) / core), the core needs (24,438 + 9,500) / 0.48 = 70,700 um2. A strip
of 4:1 gives about 532 x 133 um. The outline is fixed at RTL freeze from the measured
cell area.

The RTL was frozen at commit ``81bf659``. Its placement (run place-9) measured 47,932 um2
of macros and placed cells, scan flip-flops and repair buffers included, so the core at 48%
needs 47,932 / 0.48 = 99,860 um2, or 632 x 158 um at 4:1. With the 2.16 um margin on each
side the die is 636 x 162 um, a die area of 103,032 um2 (3.93:1). The core is then 631.7 x
157.7 um (584 rows) and the same placement fills 48.1% of it. The trial outline of
620 x 158 um, which the first full pass was built on, held the same cells at 50.7%.


Floorplan
---------

The banks stand in a row along the north edge as eight pairs. Pair p holds the even bank
2p and the odd bank 2p + 1, back to back and mirrored so that both pin edges (the macros'
pins are all on one edge, on M4) face a shared 18 um channel in which the two bank slices
are placed. Pairs 0 to 3 lie west of a 40 um central gap and pairs 4 to 7 east of it, so
a pair is 2 x 16.72 + 18 = 51.4 um wide and each half 206 um. The ingress pins and input
registers sit in the central gap, so no bus crosses a macro before its first register.

A channel of about 45 um runs along the south edge under the bank row. Ingress, numbering,
the wave builder and the read join (R4) sit at its centre, the dispatch queue and output
registers under the south pins, and the completion tracker beside the completion and token
pins. The tracker's two register files stand back to back on the south edge just east of
the south pin span (x from 428 um), one with its pins facing west toward the tracker and
one facing east, with 4 um of rows kept clear in front of each pin edge. A macro blocks M2
and M4, the channel's horizontal layers, so a file in the pin row at the centre would stand
where the port wires, the central logic and its own pins meet (the first full pass left its
global-route overflow and every routing error there). The coalescer's two SRAMs stand at the east end of the row near the texture
pins, and the AHB slave, the synchronizers, the reset logic and the clock entry at the west
end.

Macros block M1 to M4. Buses run east and west on M6 over the bank row, pins escape on M4
and M5, and M7 takes the vertical hops. Signal routing stops at M7; M8 and M9 carry the
supply mesh.

.. list-table:: Bus wires along the bank row
   :header-rows: 1

   * - bus
     - west half
     - east half
   * - two write buses (valid, bank, row, 128-bit record)
     - 282
     - 282
   * - read request, even and odd (valid, pair, row)
     - 24
     - 24
   * - write-queue pops
     - 8
     - 8
   * - read chains, even and odd (128 bits each)
     - 256
     - 256
   * - lookup entries and octant credits to the coalescer
     - 0
     - 143
   * - total
     - 570
     - 713

The bank row is 84 um tall, which gives 1,312 M6 tracks at the 64 nm pitch, or about 1,090
after the supply straps. The east half then uses 65% of its M6 tracks. Sending all eight
reads of a half to a selection at the centre would instead bring 1,024 read wires plus the
write buses into the innermost pair, more than the row has, which is why each slice ORs its
record into a chain.

The farthest bank pair lies about 225 um from the centre. Each of R0 to R1 and R3 to R4
carries that distance alone in its own cycle, with no logic beyond a 3-bit compare and the
chain's OR gates.


Clocks
------

``core_clk`` (943 ps) enters at the west edge and runs as a trunk east along the south
channel to the centre, and from there fans out by bank pair. ``fab_clk`` (2.0 ns) stays in
the west end. The two clocks are asynchronous. Every crossing goes through ``rtc_sync``
(the register-access toggles and the core reset seen by the fabric side) or is held stable
while a synchronized toggle qualifies it (the register address, data and read data). The
crossings are bounded by ``set_max_delay -ignore_clock_latency`` of 943 ps with
``set_false_path -hold``, and there are no clock groups.

The SRAMs sample their address and data 50 ps after the edge (input hold of the Liberty
view, at every corner). Their clock pins are therefore fed ahead of the slice registers
that drive them, so the hold is met by skew and not by delay cells. The capture path from
the SRAM has several hundred picoseconds to spare (218 ps access, 240 ps with the 10% derate
of a typical-only view), so it can take the early launch. A 60 ps early clock at the slow
corner shrinks to about 15 ps of margin at the fast corner, so the skew is set from the
fast corner.

Clock gates are ``rtc_clock_gate`` instances (ICGx1 with the test enable on ``scan_en``)
on the wide payload registers that load under an enable.

The tree is built in these steps:

#. Each clock gate is placed at the middle of the registers that it drives. A gate whose
   registers spread over more than 60 um is cloned, and each clone takes the registers
   nearest to it, so that gated and free branches start from the same area of the die.
#. A trunk of BUFx12 buffers about 100 um apart carries ``core_clk`` from its pin down the
   empty west end and east along the middle of the south channel to the centre
   (310, 36 um), and the tree builder branches out from its end. Clock wires are estimated
   on M5.
#. The tree builder hangs the clock gates on a tree of their own, builds a subtree below
   each gate and balances the average arrival of every subtree against the registers. A
   gate's clock pin therefore comes ahead of its registers by the gate's delay and its
   subtree, and some gates' registers still come well ahead of the others. A gate whose
   registers arrive more than 15 ps ahead of the mean register arrival at SS gets a BUFx2
   on its clock pin, in up to three passes, which also gives its enable that much more
   time.
#. The SRAM clock pins are taken off the net before the tree is built and hung on it
   afterwards, each from a tree net whose arrival lies 60 to 100 ps (fast corner) ahead of
   the earliest slice register that drives the macro.
#. The port registers are balanced against the mean register arrival, which the port
   budgets count from. An early group gets a buffer on its clock pins, and a late group
   is hung from an earlier tap.
#. The scan chains are linked again in tree order (see Resets and scan).
#. The constraints are read again with the clock propagated, slew and capacitance are
   repaired at the slow corner, and setup and then hold are repaired at both corners in
   functional mode. Hold is then repaired in shift mode, and setup is checked again in
   functional mode, each in a session of its own.

.. list-table:: Clock tree of run tree-f (clock-tree stage on the placement of run place-11, placement parasitics)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``core_clk`` insertion delay, min to max (clock gates' clock pins included)
     - 491 to 840 ps
     - 309 to 539 ps
   * - core port registers, farthest from the mean arrival (limit 47 ps)
     - 34.3 ps
     - 21.1 ps
   * - SRAM clock ahead of its earliest driving register
     - not read
     - 25.8 to 87.2 ps
   * - hold buffers, functional and shift mode
     - 8,135 and 1,490
     -

The spread of the core insertion delay comes mostly from the clock gates, whose clock pins
the tree reaches well ahead of the registers. The port budgets count from the mean register
arrival, and the 5% derates on an insertion of about 730 ps (mean at SS) open about 70 ps
between early launch and late capture, so most hold buffers stand at the inputs. Some SRAM
clock pins were hung less than 60 ps ahead of their registers at the fast corner, and the
hold repair covers those inputs with buffers.


Resets and scan
---------------

Each domain samples its reset pin with two flip-flops of its own clock in
``rtc_reset_sync``. Assertion and release are both synchronous, so the internal resets
and the gating of every ready and valid output change on a clock edge, and a neighbour
never sees a port change in the middle of its cycle. The fabric logic (86 flip-flops)
sits beside its synchronizer at the west end and takes its output directly, and that
output still gates ``ahb_hreadyout`` and ``ahb_hresp``, since the paths are short and the
fabric cycle is 2 ns.

The register crossing holds its state through a reset of either side. A fabric reset
clears neither the request toggle nor the held request, and the acknowledge synchronizer
has no reset, so a request still in flight at the release stays pending. The AHB side
launches a new request only when its synchronized acknowledge equals its toggle, and then
waits for the acknowledge of that request. The first access after a fabric reset can
therefore take extra wait states, but it never ends with the acknowledge or read data of an
older request. A core in reset copies each request toggle it receives into its acknowledge
and sets the error flag at the same edge, and the AHB side reads that flag only once it
sees the new acknowledge. A request taken in during a core reset thus ends with ERROR,
whichever of the core reset and the acknowledge the AHB side sees first. The AHB side
launches no request while it sees the core in reset, and only a power-up, with both domains
in reset, clears the toggle.

The core logic spans the whole strip, and a single synchronizer that gated every port
and reset every control register through gates of a thousand loads started each of the
ten worst setup paths at placement (run place-9). The core reset is therefore distributed
as registered copies (``rtc_reset_copy``, one flip-flop each). The synchronizer's second
stage feeds one port copy in each region, and each port copy feeds that region's region
copy, which resets the region's control state. The first stage still feeds only the
second. Each copy drives the loads of one region, which placement keeps together, and
each long wire from the west end gets a cycle of its own.

.. list-table:: Core reset regions
   :header-rows: 1

   * - region
     - logic
     - ports gated by the port copy
     - copies (port, region)
   * - bank pair p, p = 0 to 7
     - ``rtc_bank_slice`` 2p and 2p + 1
     - none
     - ``g_pair[p].u_reset_port_slices``, ``g_pair[p].u_reset_slices``
   * - ingress
     - both ``rtc_ingress``, ``rtc_numbering``
     - ``ing0_ready``, ``ing1_ready``
     - ``u_reset_port_ingress``, ``u_reset_ingress``
   * - wave builder
     - ``rtc_wave_builder``
     - none
     - ``u_reset_port_builder``, ``u_reset_builder``
   * - dispatch
     - ``rtc_dispatch``
     - ``disp_valid``, ``disp_slot_valid``, ``disp_first``, ``disp_last``
     - ``u_reset_port_dispatch``, ``u_reset_dispatch``
   * - coalescer
     - ``rtc_env_coalescer``
     - ``tex_valid``, ``tex_slot_valid``, ``tex_first``, ``tex_last``
     - ``u_reset_port_coalescer``, ``u_reset_coalescer``
   * - completion tracker
     - ``rtc_completion_tracker``
     - ``cmpl_ready``, ``sb_valid``
     - ``u_reset_port_tracker``, ``u_reset_tracker``
   * - register side
     - ``rtc_config``, ``rtc_counters``, the core reset seen by ``rtc_ahb_slave``
     - none
     - ``u_reset_port_registers``, ``u_reset_registers``

That makes 14 regions and 28 copies. Ingress and numbering form one region because they
are one pipeline with one flow-control loop. Nothing between them stalls, the ``space``
credit of ``rtc_numbering`` counts every record held in the ingress input and stage 1
registers, and stage 2 reads the sequence counters for the record in the ingress input
register one cycle early. Ingress alone holds only four control flip-flops besides its two
ready registers. Every region's copies are at the same depth, so all regions enter and
leave reset at the same edge, and the credits and events that pass between regions (bank
pops, readable and read events, octant credits, open and last events) stay consistent.
The fabric side sees the core reset through its ``rtc_sync`` from the register side's
region copy, the same signal that resets the configuration.

Every core port valid and ready is a flip-flop with no logic after it, cleared by the
port copy of its region. The port copy is one stage ahead of the region copy, so a port
drops at the edge at which the region's reset rises and rises at the edge at which it
falls. A transfer at that edge is still taken by the logic, which is reset at the next
edge, and no transfer happens while the logic is in reset. The dispatch and texture
framing outputs have flip-flops of their own, loaded with the output register and cleared
with its valid. A change of ``core_rst_n`` thus reaches the ports and the logic four edges
after it is sampled (two synchronizer stages, the port copy and the region copy) in both
directions, and the interface document derives the minimum reset lengths from it.

In ``test_mode`` the synchronizer and the 14 port copies are bypassed, so each port copy's
output is replaced by the pin. The region copies (``TEST_BYPASS`` = 0) stay flip-flops fed
by the port copies, so the logic still enters reset one edge after its ports drop, as in
functional mode, and no port accepts a transfer while its logic is in reset. The pin then
loads only the port registers and the 14 region copies.

Full scan uses sixteen chains, 14 on ``core_clk`` and 2 on ``fab_clk``. Chains never mix
domains and never end on a synchronizer's first stage. ASAP7 scan flip-flops have only an
inverted output (``QN``), so a chain inverts at every flip-flop; the shift simulation
accounts for the parity of each chain.

The chains are stitched after global placement, by location. The core flip-flops are
sorted into 14 strips along the channel and each strip is walked as a serpentine, so a
chain holds 2,175 or 2,176 flip-flops and about 4.5 mm of scan wiring. The fabric
flip-flops make two chains of 43 at the west end. A chain with an even number of
flip-flops returns its input at ``scan_out`` and one with an odd number returns its
complement. The chain list with length and parity is written with the layout and read by
the shift simulation.

The order by location does not survive the clock tree, because neighbours on a chain often
hang on branches that part near the root, and such a shift link misses hold when the
clocks at its two ends differ by more than a clock-to-output delay. Once the tree is built
and legalized, the clock tree stage therefore links the chains again. Each domain's tree
is walked depth first from its port, the branches below each net and the flip-flops on
each leaf in a short path from the last flip-flop, and the order is cut into the domain's
chains (2,180 or 2,181 core flip-flops, 43 fabric). Every leaf is visited once, and a link
leaves a branch only when the branch is done. A synchronizer first stage keeps its second
stage as its successor and never starts or ends a chain. A link longer than 30 um, or one
driven by a QN pin that is already slower than 200 ps, gets a buffer beside its driver and
another every 150 um or less, and every ``scan_out`` buffer stands at its port. Only the
first chain of each domain starts beside the scan ports, so the other port links are long
and buffered. The chain list is written again with the new order.
