Run copies-1: registered copies for the four routed setup causes
================================================================

Comb-1's routed database missed setup at SS on four causes (``runs/comb-1.rst``): the
ingress port register's fanout into the numbering's count read (-73.7 ps), the port 1 write
valid into the bank slices' entry clock-gate enables (-68.2 ps), the dispatch queue head
into the dispatch output register (-54.5 ps) and ``tex_ready`` into the coalescer's skid
clock-gate enables (-45.5 ps); eco-h added a bank slice's read valid into the dispatch
records (-98.3 ps). Branch ``setup-rtl`` changes the RTL for each, with the behaviour at
every port of the block unchanged:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - flip-flops
   * - ``4b1df7d``
     - each ingress keeps four copies of the wave bits, loaded from the pins with the input
       register; each copy reads one quarter of the numbering's 256 counts
     - +64
   * - ``8849169``
     - register W carries one issue-qualified push bit per bank and port, so each slice's
       entry gate enables start from a flip-flop of their own (port 0 had the same shape)
     - +16
   * - ``46124fb``
     - the dispatch output register selects its data from eight one-hot copies of the queue
       head, each with the empty flag, each driving 32 bits
     - +72
   * - ``52e70b5``
     - quarters 1 to 3 of each slice's read chain are masked by copies of the read valid
     - +48
   * - ``2e58071``
     - the coalescer's skid and output gates open without ``tex_ready``, which selects new
       or held data at the registers instead
     - 0

Synthesis gave 158,045 cells (144,683 without buffers) and 31,740 flip-flops, against
157,294, 143,570 and 31,540. The testbench passed (``make bench``, 16 of 16), as did the
four-state check (``make xcheck``) and ``make function`` (bench 16 of 16, coverage 3 of 3,
mutants 2 of 2 with the two listed survivors). ``scripts/rtl_equiv.sh`` against ``37d2c3c``
proved ``rtc_dispatch`` and ``rtc_env_coalescer`` equivalent by k-induction of depth 4;
``rtc_numbering`` and ``rtc_bank_slice`` failed it because their ports changed (new wave-copy
inputs and push bits). Checks of those two with the new ports tied to their old meaning
passed by k-induction but were run by hand and are not committed, and the top level, where
the new ports meet, was not compared.

The run is ``make place`` then ``make groute THREADS=4`` at ``7704ae9`` (the branch with
``grbal`` merged before the tree) in a build of its own, at 4 threads throughout.

.. list-table::
   :header-rows: 1

   * - figure
     - comb-1 (sel-1's placement)
     - copies-1
   * - placed setup, SS, ideal clocks
     - +1.0 ps (TNS 0)
     - -73.6 ps (TNS -30.4 ns)
   * - setup after the tree's setup repair, SS
     - -77.9 ps (TNS -2.5 ns)
     - -139.7 ps (TNS -47.9 ns)
   * - hold buffers, tree and shift mode
     - 6,431 and 168
     - 4,727 and 88
   * - core insertion SS / FF
     - 516 to 852 / 338 to 561 ps
     - 511 to 817 / 329 to 525 ps
   * - port registers, farthest from the mean SS / FF
     - 40.2 / 28.6 ps (789 registers)
     - 43.1 / 35.8 ps (1,195 registers)
   * - setup after the setup recheck, SS
     - -48.4 ps (TNS -1.3 ns)
     - -94.3 ps (TNS -31.9 ns)
   * - setup after global route, before its repair, SS
     - -146.9 ps
     - -183.6 ps (TNS -83.1 ns)
   * - setup after global route and its repair, SS
     - -67.8 ps (TNS -1.6 ns), 2,256 hold buffers
     - -118.9 ps (TNS -48.3 ns), 1,980 hold buffers

The four causes left the worst paths: the dispatch queue head, which led comb-1's global
placement report, is gone from it, and none of the other three appears among the placed or
tree misses. The run is still worse. The placement came out differently: the worst placed
paths are an ingress input register into its stage-1 bin (``u_ingress1.input_data[106]`` to
``stage1_bin[1]``, -73.6 ps through three 80 ps wire buffers), the tracker and the wave
builder's stamps from ``dispatch_space``, none of which the RTL touched, and the placement
repair, which works on the worst endpoint (``-repair_tns 0``), stopped on the first of them.
After the tree, the worst paths are the tracker's entry gate enables (-135.7 ps, about 28
logic levels from ``checked_wave_q`` and ``entry_valid_q``) and ``tex_ready`` into the skid
registers' data (-110.8 ps, -94.3 ps after the recheck): the last change moved ``tex_ready``
from one gate enable to the D inputs of about 400 registers, which the resizer drives
through a chain of buffers, and made those registers port registers (1,195 against 789).
That change is a regression. Branch ``setup-rtl-2`` (run copies-2) replaces it and shortens
the tracker's enables. The hold buffers of the tree fell by a quarter, from the RTL or from
the tree's dummy loads that ``grbal`` now passes over; this run does not separate the two.

The global-route stage (5,097 s at 4 threads) ended at -118.9 ps at SS (TNS -48.3 ns) after
its repair, with hold met (+8.8 ps at SS, +8.2 ps at FF) after 1,980 hold buffers and no
overflow, against comb-1's -67.8 ps (TNS -1.6 ns). Neither branch is merged.

Run copies-2
------------

Branch ``setup-rtl-2`` (``c32dc45``, with the main line of ``9b34b88`` merged) replaces the
coalescer change: each skid slot loads the arriving beat whenever one arrives at the tail,
under a gate enable without ``tex_ready`` and without a load condition (a slot is read only
while queued, and the assertion ``skid_room`` holds that no beat arrives at a full skid), so
``tex_ready`` keeps only the pointers, the valid and framing flops and the output register's
131 data muxes (``c505697``). The tracker's entry gates open under a wider condition known
early (a checked slot matching a valid entry's row, or the tail entries when slots go to the
memory), which the assertion that no load happens outside it checks; the D inputs already
hold an entry that does not load (``73c8f9c``). Bench (16 of 16, at one thread) and the
four-state check passed. ``scripts/rtl_equiv.sh`` proved the tracker equivalent to
``37d2c3c`` by k-induction of depth 4 (95 registers paired); for the coalescer it decided
only a bounded check of 40 cycles from reset, because an unread skid slot no longer pairs
with the old one; an unbounded proof with five invariants on the skid was run by hand and is
not committed. Synthesis: 157,119 cells, 143,729 without buffers, 31,740 flip-flops.

``make cts THREADS=4`` from an empty build (placement at its pinned 4 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - comb-1
     - copies-1
     - copies-2
   * - placed setup, SS
     - +1.0 ps
     - -73.6 ps (TNS -30.4 ns)
     - -105.2 ps (TNS -19.1 ns)
   * - hold buffers, tree and shift mode
     - 6,431 and 168
     - 4,727 and 88
     - 5,635 and 37
   * - port registers, farthest from the mean SS / FF
     - 40.2 / 28.6 ps (789)
     - 43.1 / 35.8 ps (1,195)
     - 24.0 / 19.4 ps (925)
   * - setup after the setup recheck, SS
     - -48.4 ps (TNS -1.3 ns)
     - -94.3 ps (TNS -31.9 ns)
     - -68.5 ps (TNS -9.4 ns)

The placement came out worse again, on paths that neither branch touched: a coalescer reset
copy into the top-level ``count_batch`` (-105.2 ps), the coalescer's write counts, the
tracker's head registers and again an ingress input register into ``stage1_bin``; the
placement repair stopped on the first. After the tree the tracker's gate enables and
``tex_ready`` into the skid are gone from the misses. The worst paths are now ready inputs
into registers that the branches made wider: ``disp_ready`` (450 ps of its budget used
outside) into the 72 one-hot head copies of the dispatch (-68.5 ps), which load the head's
next value, and ``tex_ready`` into the coalescer's output data (-66.3 ps). Neither branch is
merged: the next step is to take the ready inputs off those registers (the head copies
loaded from a registered early copy of the head, the output register under its gate), and
to find why placements of this netlist vary by some 100 ps at the ingress stage-1 bins.
