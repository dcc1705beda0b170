First synthesis and the bin count
=================================

The full RTL was synthesized with ``flow/synth/synth.sh`` (Yosys, ASAP7 LVT at the SS
corner) at three values of ``N_BINS``, at commit ``ace3365``.

.. list-table::
   :header-rows: 1

   * - ``N_BINS``
     - standard cells
     - flip-flops
     - clock gates
     - buffers
     - area with macros (um2)
     - run time
   * - 16
     - 150,336
     - 31,563
     - 144
     - 13,472
     - 43,556
     - 2:11
   * - 24
     - 156,164
     - 32,118
     - 144
     - 13,817
     - 44,192
     - 2:16
   * - 32
     - 161,019
     - 32,826
     - 144
     - 14,202
     - 44,798
     - 2:42

The count is about three times the planned 50,000 cells at every bin count, and the bin
count moves it by 7%. The flip-flops explain most of it: 32,800 against the planned 17,000,
with the bank write queues (16 banks of four 136-bit entries), the numbering queue
(8 pairs of records), the dispatch queue and its pipeline (2,950), the coalescer
(2,285) and the tracker's run queues taking the largest shares. ``N_BINS`` = 16 comes
nearest to the planned count, and the rate does not depend on it, so the design is built
with 16 bins.

Two changes followed before placement. The bank slices now drive the SRAM write data
straight from the popped write-queue entry (commit ``1efe915``), which removed 2,048
flip-flops and 16 clock gates. The tracker's run queues grew to 32 runs per memory
(commit ``830ffd6``, see the tracker rate record), which added about 1,000 flip-flops.

The netlist placed in the first placement run came from commit ``be8cbdb`` at
``N_BINS`` = 16: 146,500 cells, 29,552 flip-flops, 128 clock gates, 42,887 um2 with the
macros (18,449 um2 of standard cells). The sign-off size check allows 150,000 logic cells
(1.5 times the limit file's 100,000, buffers and ties aside). The miss against the planned
50,000 stands in ``signoff/pending``.
