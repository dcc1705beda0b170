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
counters, configuration, state machines) is reset synchronously by its domain's
``reset`` (active high, from ``rtc_reset_sync``); payload registers have no reset. No
flip-flop has an asynchronous reset, so every one has a scan twin.


Ingress and numbering
---------------------

Each ``rtc_ingress`` captures an accepted record in its input register (edge a) and
compares ``{shader, layout}`` with all 32 bin-table entries. The stage 1 register (edge
a + 1) holds the record, its bin and an unmatched flag. Ready is a register:
``ready <= !reset && enable && space``, where ``space`` comes from ``rtc_numbering``; the
port output is that register ANDed with the inverted synchronized reset.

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
4-entry write queue (two pushes per cycle at most). R1 is the SRAM's address and control
register. A read request always wins R1; otherwise the queue head is written, and the
slice pulses ``pop``. The SRAM samples R1 at the next edge, and the read data are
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
