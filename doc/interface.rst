Interface of the ray-termination collector
==========================================

The collector ``rtc_collector`` sits in each ray-tracing core between the traversal
cluster (north), the shader wave launcher (south) and the texture unit (east). You send
it terminated rays on two ingress ports. It numbers each ray within its originating wave,
sorts it into a bin, and sends each bin to the wave launcher as waves of up to 32 rays.
Rays that need an environment lookup also leave, grouped by direction octant, on the
texture port. The wave launcher returns one completion for each ray, in any order, and
the collector sends scatter-back tokens back in each wave's sequence order.

This document gives what you see at the ports and registers. It is the reference for the
testbench and the reference model. Every cycle number counts rising edges of ``core_clk``
unless it names ``fab_clk``.


Ports
-----

Every port except the clocks, the resets and the scan pins belongs to one clock domain.
A transfer on a valid/ready port happens at a rising edge at which both valid and ready
are high. The collector's valid outputs never wait for ready, and once one is high its
data holds until the transfer. The collector places no such rule on its inputs.

.. list-table:: Clocks, resets and test (west edge)
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 943 ps
   * - ``fab_clk``
     - in
     - 1
     - fabric clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core-domain reset, active low
   * - ``fab_rst_n``
     - in
     - 1
     - fabric-domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

.. list-table:: Ingress ports 0 and 1 (north edge, ``core_clk``)
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``ing0_valid``, ``ing1_valid``
     - in
     - 1
     - a record is offered
   * - ``ing0_ready``, ``ing1_ready``
     - out
     - 1
     - the port accepts; driven from a register
   * - ``ing0_data``, ``ing1_data``
     - in
     - 128
     - terminated-ray record

.. list-table:: Wave dispatch, completions and scatter-back (south edge, ``core_clk``)
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``disp_valid``
     - out
     - 1
     - a dispatch beat is offered
   * - ``disp_ready``
     - in
     - 1
     - the wave launcher accepts the beat
   * - ``disp_data``
     - out
     - 256
     - slot 0 in bits 127:0, slot 1 in bits 255:128, each a record
   * - ``disp_slot_valid``
     - out
     - 2
     - bit i marks slot i as holding a ray
   * - ``disp_first``
     - out
     - 1
     - first beat of a wave
   * - ``disp_last``
     - out
     - 1
     - last beat of a wave
   * - ``disp_bin``
     - out
     - 5
     - bin of the wave
   * - ``cmpl_valid``
     - in
     - 1
     - a completion beat is offered
   * - ``cmpl_ready``
     - out
     - 1
     - the collector accepts; driven from a register
   * - ``cmpl_slot_valid``
     - in
     - 2
     - bit i marks slot i as holding a completion
   * - ``cmpl_wave``
     - in
     - 16
     - originating wave of slot i in bits 8i+7:8i
   * - ``cmpl_seq``
     - in
     - 10
     - sequence number of slot i in bits 5i+4:5i
   * - ``sb_valid``
     - out
     - 1
     - a token beat is offered
   * - ``sb_ready``
     - in
     - 1
     - the receiver accepts the beat
   * - ``sb_slot_valid``
     - out
     - 2
     - bit i marks slot i as holding a token
   * - ``sb_wave``
     - out
     - 16
     - originating wave of slot i in bits 8i+7:8i
   * - ``sb_seq``
     - out
     - 10
     - sequence number of slot i in bits 5i+4:5i
   * - ``sb_final``
     - out
     - 2
     - bit i marks slot i as the final token of its wave

.. list-table:: Texture requests (east edge, ``core_clk``)
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``tex_valid``
     - out
     - 1
     - a texture beat is offered
   * - ``tex_ready``
     - in
     - 1
     - the texture unit accepts the beat
   * - ``tex_data``
     - out
     - 128
     - slot 0 in bits 63:0, slot 1 in bits 127:64, each a lookup entry
   * - ``tex_slot_valid``
     - out
     - 2
     - bit i marks slot i as holding an entry
   * - ``tex_first``
     - out
     - 1
     - first beat of a batch
   * - ``tex_last``
     - out
     - 1
     - last beat of a batch
   * - ``tex_octant``
     - out
     - 3
     - direction octant of the batch

On the ``disp_``, ``sb_`` and ``tex_`` ports the fields of a slot whose valid bit is 0 are
undefined, and its ``sb_final`` bit is 0.

.. list-table:: AHB-Lite slave (west edge, ``fab_clk``)
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size; only 3'b010 (word) is served
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - bus ready, the previous data phase has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - the slave ends its data phase
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - read data


Formats
-------

.. list-table:: Terminated-ray record, 128 bits
   :header-rows: 1

   * - bits
     - field
     - description
   * - 127:120
     - ``wave``
     - originating wave, 0 to 255
   * - 119:115
     - ``seq``
     - sequence number within the wave; ignored at ingress, written by the collector
   * - 114:110
     - ``lane``
     - lane of the ray in its originating wave
   * - 109
     - ``last``
     - final terminated ray of its originating wave
   * - 108
     - ``env``
     - the ray needs an environment lookup
   * - 107:98
     - ``shader``
     - miss-shader index
   * - 97:95
     - ``layout``
     - payload layout
   * - 94:92
     - ``sign``
     - direction sign bits z, y, x; the octant is this field
   * - 91:0
     - ``payload``
     - carried unchanged; bits 45:0 hold the ray direction

A dispatched record equals the accepted one with ``seq`` filled in.

.. list-table:: Lookup entry, 64 bits
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - ``wave``
   * - 55:51
     - ``seq``
   * - 50:46
     - ``lane``
   * - 45:0
     - ``payload[45:0]`` of the record (direction)

The octant is not in the entry. It is sent once per beat on ``tex_octant``.


Sequence numbers
----------------

The collector numbers rays in the order in which it accepts them. The first ray of an
originating wave takes 0, the next 1, and so on. A ray with ``last`` takes the next number
and ends that use of the wave, so the following ray of the same wave number takes 0
again. When both ports are accepted at the same edge, port 0 is older: if both carry the
same wave, port 0 takes n and port 1 takes n + 1.

The traversal cluster must keep these rules. The testbench checks them at the ports.

- A use of a wave has at most 32 rays, ``last`` included.
- A record with ``last`` is offered only after every other record of its wave has been
  accepted. When both ports are accepted at one edge, port 1 may carry ``last`` while port 0
  carries another ray of the same wave. Port 0 must never carry ``last`` while port 1 carries
  a ray of the same wave in the same transfer.
- A wave number is used again only after the final token of its previous use has left on
  the ``sb_`` port, or after a core reset (see `Resets`_).


Bins and waves
--------------

Each record is looked up in the 32-entry bin table by ``{shader, layout}``. It takes the
bin of the lowest-numbered valid entry that matches. A record that matches none takes the
default bin (register ``DEFAULT_BIN``) and is counted as unmatched. Bin numbers are taken
modulo ``N_BINS``. Every record is binned and dispatched, with or without ``env``.

Each bin holds its rays in a ring of ``16 x floor(256 / N_BINS)`` entries (128 at 32 bins,
160 at 24, 256 at 16). The collector is built with ``N_BINS`` = 16, so it has 16 bins of
256 entries, and bin table entries name bins modulo 16. Rays of a bin leave in the order
in which they were accepted.

A ray becomes readable a fixed time after it was accepted (see `Latency`_). A bin is
eligible to leave when it holds 32 readable rays, when the oldest of its readable rays
has waited at least the bin's ``AGE_LIMIT`` cycles since it became readable, or while
``CONTROL.flush`` is 1. The age of a bin is measured from the first ray of its oldest group
of 32; after a full wave leaves, the next group starts with the next readable ray.
Eligible bins leave oldest first; of two equally old bins the lower bin number leaves first.
Rays accepted at the same edge are equally old, whichever port took them.

A wave holds the 32 oldest rays of its bin, or, when it leaves by age or flush with fewer
than 32 readable rays, all of its readable rays. A ray that is still inside its fixed delay
never leaves early. A wave that leaves by age or flush takes the rays that are readable
when its first beat is requested. With the collector idle, these are the rays of its bin
accepted at least 18 cycles before the edge at which the first beat is registered on the
``disp_`` port, so a ray that joins a waiting wave late can reach the port 18 cycles
after its acceptance. Waves start at least four cycles apart.

A wave of n rays leaves as ceil(n / 2) beats on consecutive accepted transfers of the
``disp_`` port, with ``disp_first`` on the first beat, ``disp_last`` on the last (both on a
one-beat wave) and ``disp_bin`` on all. Slot 0 always holds the older ray. Every beat has
``disp_slot_valid`` = 2'b11 except the last beat of a wave of odd length, which has 2'b01.
Beats of different waves never interleave.

The dispatch port can be stalled at any cycle. When ``disp_ready`` returns after a stall,
the beats already read drain first, so the fixed read latency holds again once the queue
of read beats is empty.


Environment lookups
-------------------

A record with ``env`` also sends a lookup entry to the octant given by its ``sign`` field.
Each octant holds up to 64 entries. An octant is eligible to leave when it holds 32
entries, when its oldest entry has waited at least ``ENV_AGE_LIMIT`` cycles, or while
``CONTROL.flush`` is 1. An entry has waited one cycle when it can first be picked, so
``ENV_AGE_LIMIT`` 0 and 1 act alike. With the collector idle, the entry of a ray accepted
at edge a is registered on the ``tex_`` port at edge a + 18 + max(``ENV_AGE_LIMIT``, 1).
Eligible octants leave oldest first; ties go to the lower octant. Rays accepted at the same
edge are equally old, whichever port took them.
A batch holds the 32 oldest entries of the octant, or all of them when it has fewer.

A batch of n entries leaves as ceil(n / 2) beats, with ``tex_first``, ``tex_last`` and
``tex_octant`` as on the dispatch port. Slot 0 holds the older entry. Every beat has
``tex_slot_valid`` = 2'b11 except the last beat of an odd batch, which has 2'b01. Batches
never interleave.

An octant that holds 64 entries stalls ingress when an accepted record needs it. The
collector sustains 2 rays per cycle on ingress with up to 25% of the rays carrying ``env``
while ``tex_ready`` stays high. With a larger share, or with ``tex_ready`` low, ingress
slows down. No ray or entry is ever lost.

The rate is measured with every output ready, on originating waves of 16 rays that each go
to one of 8 bins, the bins taken in turn, and with completions returned as dispatch beats.
Ingress and dispatch then run at exactly 2.0000 rays per cycle over 6,144 cycles (the
testbench's workload run). With each ray sent to a random one of the same 8 bins, ingress
refuses an offer now and then: 16 runs (run bins-random) gave 1.9990 to 2.0000 rays per
cycle in and 1.9961 to 2.0003 out. A returned beat then holds completions of two waves,
which is outside the completion tracker's condition below, and completions and tokens ran
at 1.78 to 1.83 per cycle.


Completions and scatter-back tokens
-----------------------------------

The wave launcher returns one completion ``{wave, seq}`` for each dispatched ray, in any
order, up to two in a beat. Within a beat slot 0 is taken before slot 1.

A completion is dropped and counted in ``DROPPED`` when:

- its wave is not open (no ray of it has been numbered since its last final token);
- the final token of its wave has already been scheduled;
- its ray is already complete (a duplicate, also within one beat);
- its sequence number is behind the wave's release point (the token has left);
- the wave's ``last`` ray has been numbered and ``seq`` is greater than its number.

The collector sends a token ``{wave, seq}`` for each completed ray. Tokens of one wave
leave strictly in sequence order, 0 first: token s leaves only after the completions of
rays 0 to s have been accepted. The token of the ray that carried ``last`` has ``sb_final``
set, and it ends the use of the wave. Tokens of different waves have no order with respect
to each other. A beat has ``sb_slot_valid`` 2'b01 or 2'b11, and slot 0 is older than slot 1
when both belong to one wave.

The completion tracker has two memories, for even and for odd wave numbers, and each
takes the waiting completions of one wave per cycle. Two completions per cycle are
sustained when, for each parity, the completions that arrive in a cycle belong on average
to at most one wave. Completions that come back as pairs of one wave (as a returned
dispatch beat does), or that alternate between even and odd waves, meet this condition.
Tokens leave at two per cycle at most. The completions that free tokens which cannot leave
yet wait as runs (groups of consecutive tokens), up to 32 per memory. When completions of
a wave return out of order, one completion can free a long run at once, so bursts that
free many tokens must be spread out enough for the runs to drain. ``cmpl_ready`` falls
while the completion queues are full.

A completion of one use of a wave must be accepted before the first ray of the next use
of that wave number. A stale completion that arrives later cannot be told apart from one
of the new use.


Latency
-------

With the collector idle, every output ready and the bin's ``AGE_LIMIT`` at 0, a ray
accepted at edge a is requested from its bank at edge a + 16 and registered at the
dispatch port (``disp_valid`` high) at edge a + 22. The bank read, from the request to the
record registered at the dispatch port, takes exactly 6 cycles for every bank; the
difference, 16 cycles, is the ingress pipeline, the fixed delay before a ray becomes
readable and the oldest-bin pick.


Registers
---------

Registers are 32 bits wide and accessed by word only. Any other ``ahb_hsize``, an address
that is not a multiple of 4, or an unmapped address ends with a two-cycle ERROR response.
A write to a read-only register is ignored and ends with OKAY. Unused bits read as 0.

Configuration and counters are kept in the core domain. Each access crosses to it and
back, so it takes several wait states. A write has taken effect when its data phase ends:
records accepted after that use the new value, and records accepted up to four cycles
before may use either value.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5254_4301
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - bit 0 ``enable``: ingress accepts rays; bit 1 ``flush``: every non-empty bin and
       octant is eligible; bit 2 ``clear``: write 1 to clear every counter, reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0007
     - bit 0: no ray held; bit 1: no lookup entry held; bit 2: no wave open (see
       `STATUS timing`_)
   * - 0x00C
     - ``DEFAULT_BIN``
     - RW
     - 0
     - bits 4:0 bin for unmatched records
   * - 0x010
     - ``ENV_AGE_LIMIT``
     - RW
     - 1024
     - bits 14:0, cycles
   * - 0x020
     - ``RAYS_IN``
     - RO
     - 0
     - accepted records
   * - 0x024
     - ``ENV_RAYS``
     - RO
     - 0
     - accepted records with ``env``
   * - 0x028
     - ``UNMATCHED``
     - RO
     - 0
     - records that took the default bin
   * - 0x02C
     - ``FULL_WAVES``
     - RO
     - 0
     - waves of 32 rays
   * - 0x030
     - ``AGED_WAVES``
     - RO
     - 0
     - waves of fewer than 32 rays
   * - 0x034
     - ``TEX_BATCHES``
     - RO
     - 0
     - texture batches
   * - 0x038
     - ``COMPLETIONS``
     - RO
     - 0
     - accepted completion slots, dropped ones included
   * - 0x03C
     - ``TOKENS``
     - RO
     - 0
     - tokens sent
   * - 0x040
     - ``DROPPED``
     - RO
     - 0
     - dropped completion slots
   * - 0x100 + 4i
     - ``BIN_TABLE[i]``, i = 0 to 31
     - RW
     - 0
     - bit 31 ``valid``; bits 20:16 ``bin``; bits 14:12 ``layout``; bits 9:0 ``shader``
   * - 0x200 + 4b
     - ``AGE_LIMIT[b]``, b = 0 to ``N_BINS`` - 1
     - RW
     - 1024
     - bits 14:0, cycles

Counters are 32 bits and wrap. A counter read during traffic returns its value at some
cycle during the access.

STATUS timing
~~~~~~~~~~~~~

A ``STATUS`` read returns the three bits as they stand at one rising edge of ``core_clk``,
the sample edge. Count the core edges from the ``fab_clk`` edge that accepts the address
phase, so that edge 1 is the first ``core_clk`` edge after it. The sample edge is edge 5.
When the request reaches the core synchronizer close to edge 1, it is taken one edge later
and the sample edge is edge 6. The sample edge always comes more than three ``fab_clk``
cycles before the edge that ends the data phase.

A bit reads 0 at sample edge s when at least one item that it reports is busy at s, and 1
otherwise. An item that starts with an event at edge e and ends with an event at edge c is
busy at every sample edge s with e + set lag <= s < c + clear lag. The lags are given in the
table below.

.. list-table:: STATUS bit timing, in ``core_clk`` edges
   :header-rows: 1

   * - bit
     - item
     - starts at
     - set lag
     - ends at
     - clear lag
   * - 0
     - a ray
     - its acceptance at an ingress port
     - 2
     - the transfer of the ``disp_`` beat that carries it
     - 1
   * - 1
     - a lookup entry
     - the issue of its ray to its bank (acceptance + 3, see below)
     - 2
     - the transfer of the ``tex_`` beat that carries it
     - 2
   * - 2
     - an open wave
     - the acceptance of the ray that takes sequence number 0
     - 5
     - the transfer of the token with ``sb_final`` set
     - 2

For example, take a lone ray without ``env`` that opens and ends its wave. It is accepted at
edge a, dispatched at edge d, and its token leaves at edge f. ``STATUS`` then reads 0x6 at
sample edges a + 2 to a + 4, 0x2 from a + 5 to d, 0x3 from d + 1 to f + 1 and 0x7 from
f + 2 on. The bits do not describe one instant, so a read can show a ray in bit 0 before its
entry or its wave.

A ray is issued to its bank at edge a + 3 when it is accepted at edge a, unless it has to
wait in the numbering queue. It waits there while its bin ring, its bank write queue (four
records) or its octant (64 entries) has no room for it. It also waits behind an earlier ray
that waits, and together with the other ray accepted at the same edge. Its entry then starts
later, and bit 1 does not report it while the ray waits, although bit 0 does. You cannot see
the issue edge at the ports. A testbench can therefore judge bit 1 exactly only for entries
whose rays did not wait, or with a model of the numbering queue.


Resets
------

Each clock domain has its own reset pin, active low, and the clocks must run while a reset
is asserted. The collector samples each pin with a two-flop synchronizer of its own clock.
In the core domain the synchronized reset then passes through two more registers on its
way to each part of the logic: a copy that gates the ports of that part, and a copy one
stage later that resets its logic. The reset changes the ports and the logic on a clock
edge in both directions, so a neighbour never sees a port change in the middle of its
cycle.

In the table, edge 1 is the first rising edge of the domain's clock at which the pin is
sampled at its new value. A pin change that comes close to an edge can be sampled one
edge later. A port that changes at edge n shows its new value in the cycle after edge n,
so edge n + 1 is the first edge at which a transfer sees it.

.. list-table:: Reset latency
   :header-rows: 1

   * - event
     - ``core_rst_n``
     - ``fab_rst_n``
   * - assertion, the ports drop
     - edge 4
     - edge 2
   * - assertion, the logic enters reset
     - edge 4
     - edge 2
   * - release, the logic leaves reset
     - edge 4
     - edge 2
   * - release, the ports may rise
     - edge 4
     - edge 2

When the logic enters reset at edge n, it still works normally at that edge, and its
registers take their reset values from edge n + 1 on. A transfer at edge n is therefore
the last one before the reset. Whatever the logic took in at that edge is discarded with
the rest of its state, and a beat that leaves at that edge has left. When the logic leaves
reset at edge n, it works normally from edge n + 1, which is also the first edge at which
a transfer can happen.

The core ports that drop are ``ing0_ready``, ``ing1_ready``, ``cmpl_ready``,
``disp_valid``, ``tex_valid`` and ``sb_valid``, and with them ``disp_slot_valid``,
``disp_first``, ``disp_last``, ``tex_slot_valid``, ``tex_first``, ``tex_last``,
``sb_slot_valid`` and ``sb_final``. They are 0 from the edge at which they drop until the
core logic has left reset. Every valid and ready output is driven straight from a
register. After a core reset, ``ing0_ready``, ``ing1_ready`` and ``cmpl_ready`` rise at
exactly edge 4 of the release. The valid outputs stay low until the collector has something
to send.

In the fabric domain ``ahb_hreadyout`` and ``ahb_hresp`` are low while the fabric logic is
in reset, with one exception. When the first cycle of an ERROR response is shown in the
cycle before edge 2, the second cycle (both outputs high) is shown in the cycle after edge
2, and the outputs drop at edge 3. AHB-Lite requires the second cycle to follow the first
directly, and the access has then ended.

The slave tracks its data phase as AHB-Lite defines it. At every ``fab_clk`` edge at which
``ahb_hready`` is high, in reset as out of it, the data phase belongs to the slave exactly
when a transfer (NONSEQ or SEQ) is accepted at that edge. An open data phase then lasts until
the slave itself raises ``ahb_hreadyout``. At power-up, when the fabric logic starts from an
unknown state, both outputs are therefore known from the cycle after release edge 2,
provided that ``ahb_hready`` is high at one ``fab_clk`` edge or more while the fabric logic
is in reset, or at an earlier edge after which the master presents only IDLE transfers
until the fabric logic is in reset. A bus gives this when its data-phase multiplexor starts
with no data phase open, and a master that is held in reset with the block parks IDLE
transfers. Otherwise the first response after the release can be an ERROR.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``core_rst_n``
     - 14 rising edges of ``core_clk``
   * - ``fab_rst_n``
     - 6 rising edges of ``fab_clk``

When you assert both resets, as at power-up, count both lengths from the later of the two
falling edges.

The logic of either domain needs only one edge in reset. The lengths come from the register
crossing, and every time below is measured from the same point, the falling edge of the
pin (the later one when both are asserted). The derivation uses three bounds:

- A synchronizer, the reset synchronizers included, takes a change at the first edge of its
  clock after the change reaches its input, or at the next edge when the change comes close
  to the first. The logic behind it therefore acts on the change no later than three cycles
  of its clock after the change arrives.
- A signal that crosses between the domains reaches the synchronizer within 0.943 ns of the
  edge that launched it.
- The core logic enters reset (edge 4) no later than four core cycles (3.77 ns) after the
  fall. It is still in reset at release edge 4, which for a pin that is low across N rising
  edges comes at least N + 3 core cycles after the fall. The fabric logic is likewise in
  reset up to release edge 2, at least M + 1 fabric cycles after the fall for a pin that is
  low across M edges.

Three paths must finish while a domain is still in reset:

- Launch. The AHB side can launch a request up to the edge at which its synchronizer takes
  the core reset. The core must take that request in while in reset, so that it answers
  with an error.
- Clear. At power-up the AHB side clears its request toggle at a ``fab_clk`` edge at which
  it sees both domains in reset, so the fabric logic must still be in reset then.
- Return. The cleared toggle must reach the core while the core is in reset. Otherwise the
  core would serve one read that the AHB side never sent.

.. list-table:: Reset length budget, from the falling edge of the pin
   :header-rows: 1

   * - path
     - latest edge
     - domain in reset until at least
     - spare
   * - launch
     - 3.77 + 0.943 + 4.0 + 0.943 + 2.83 = 12.49 ns
     - 17 x 0.943 = 16.03 ns (core, 14 edges)
     - 3.54 ns
   * - clear
     - 3.77 + 0.943 + 6.0 = 10.72 ns
     - 7 x 2.0 = 14.0 ns (fabric, 6 edges)
     - 3.28 ns
   * - return
     - 10.72 + 0.943 + 2.83 = 14.49 ns
     - 16.03 ns (core, 14 edges)
     - 1.54 ns

The return path sets the core figure. Because the core takes the toggle in at one of its own
edges, the core logic stays in reset for at least two more edges after that, in the worst
phase of the two clocks. When the fabric pin falls last, the clear comes within three
fabric cycles (6 ns) of its fall, which is inside the same budget.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A reset of the core domain alone:

- drops the core ports as given above, so no transfer happens while the core logic is in
  reset;
- discards every held ray, entry, completion and open wave, and returns every register to
  its reset value;
- leaves the fabric domain running. The AHB side answers accesses as in the table below.

.. list-table:: AHB accesses around a core reset
   :header-rows: 1

   * - access
     - response
   * - not yet ended when the core logic enters reset
     - OKAY or ERROR
   * - address phase accepted while the core logic is in reset
     - ERROR
   * - address phase accepted within four ``fab_clk`` cycles after the core logic leaves
       reset
     - OKAY or ERROR
   * - address phase accepted later
     - as without a reset

An access that ends with ERROR has no effect. An access that ends with OKAY was served
either before the core reset, in which case a register it wrote returns to its reset
value with the others, or after it.

A core reset ends every use of every wave. Work that has not crossed a port by edge 4 of
the assertion is lost, and at the ports you see the following:

- A wave whose first beat has left on ``disp_`` ends with the last beat that left at or
  before edge 4, without ``disp_last``. The first beat after the release carries
  ``disp_first``. A batch on ``tex_`` ends the same way, without ``tex_last``.
- Tokens that have not left by edge 4 never leave, so a wave that was open at the reset
  gets no final token.
- After the release no wave is open. The next ray of any wave number takes sequence number
  0, and a completion whose wave has not been opened again is dropped and counted in
  ``DROPPED``.

The traversal cluster, the wave launcher, the texture unit and the scatter-back receiver
must be reset by the same ``core_rst_n``, so that each of them discards its own share of
the work in flight. After the reset every wave number is free, and the wave launcher
returns no completion for a ray that was dispatched before it. Each neighbour has its own
reset latency, so it can see a wave or batch end without its last beat shortly before it
enters reset itself. It must treat that wave or batch as discarded and not as an error.

A reset of the fabric domain alone:

- holds ``ahb_hreadyout`` low while the fabric logic is in reset;
- leaves the core domain running with its configuration and counters;
- ends with ERROR, after release, an access whose address phase was accepted during the
  reset or that the reset interrupted before its ERROR response began. Such an access may
  or may not have taken effect.

A reset of both domains, as at power-up, ends an open data phase of the slave as a reset
of the fabric domain alone does. An access whose address phase was accepted while the
fabric logic was in reset, or that the reset interrupted, ends with ERROR after the
release. A master that parks IDLE transfers on the slave gets a zero-wait OKAY from the
cycle after release edge 2.

After either reset ends, the first access or transfer may come in the first cycle in which
the port is ready.

Test mode
~~~~~~~~~

With ``test_mode`` at 1 the synchronizers and the copies that gate the core ports are
bypassed, so the tester owns the reset. The copies that reset the core logic stay
registers, so the ports and the logic behave as in the reset latency table with edge 1 in
place of edge 4. The core ports drop at the first ``core_clk`` edge at which ``core_rst_n``
is low, and a transfer at that edge is the last one, taken by logic that enters reset at
the same edge. The ports rise at the first edge at which the pin is high, and the first
transfer comes at the edge after it.

The fabric logic is in reset at every ``fab_clk`` edge at which ``fab_rst_n`` is low, and
``ahb_hreadyout`` follows the pin without waiting for an edge.
