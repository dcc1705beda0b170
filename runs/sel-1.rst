Run sel-1: registered selects for the bank write queues
=======================================================

Cause
-----

In eco-f's sign-off 1,056 of the 1,390 setup misses at SS ended in the data registers of
the bank slices' write queues, from ``u_numbering.w_bank0`` (783, to -96.5 ps) and
``wr0_valid`` (273), and 207 more in the SRAM write data from ``r1_entry`` (to -60.9 ps).
The slice decoded the 4-bit bank number of each write bus against its own, and the result
selected 136 entry bits; the popped entry's 2-bit number selected the 128-bit write data.
Each select net therefore spanned a whole entry, and the resizer buffered it as a chain::

  u_numbering.w_bank0[3]$_DFF_P_/QN ... _167751_/Y (AND2x6) ... _168878_/Y (AND3x4)
  load_slew2710 ... load_slew2689   (20 buffers, 1.187 to 1.554 ns)
  g_bank[15].u_slice.g_entry[2].data[123]$_DFF_P_/D           -96.5 ps

Fix
---

Register W now carries the bank match decoded (``d4af580``): a hit bit for each bank on
each bus, with four copies of the port 0 hit, loaded every cycle from the head's control
and qualified in the slice by the bus's valid bit. Each quarter of an entry takes its data
select from its own copy of the hit and from a one-hot copy of the queue tail, and the
popped entry reaches the SRAM write data through a one-hot register with a copy for each
quarter. The copies are instances of ``rtc_select_copy``, which synthesis keeps apart until
mapping and then counts (336). Assertions check the one-hot tail against the binary tail,
the pop selects against the queue head and the hits against the issued bank.

Checks on the RTL: bench 16 of 16, coverage 3 of 3 and mutants 2 of 2 with the two listed
survivors (``signoff run --only lock,design,bench,coverage,mutants``), the four-state check
passed. Two probes: a wrong rotation of the one-hot tail failed 9 of 16 bench runs on the
tail assertion, and the hit of port 0 without its vacancy term failed 11 of 16 on the
scoreboard. The same change to port 1's hit passed every run; it is redundant there, since
the slice qualifies that hit with ``wr1_valid``, and was removed.

Run
---

Sel-1 is ``make groute THREADS=4`` from an empty build at ``d4af580``; it was stopped in the
tree stage once its placement was judged, and its placement went on into run comb-1.

.. list-table::
   :header-rows: 1

   * - figure
     - head-1 (``3a89b48``)
     - sel-1 (``d4af580``)
   * - standard cells synthesized
     - 154,310
     - 157,294
   * - cells placed
     - 150,901
     - 154,061
   * - placed setup at SS (ideal clocks)
     - -7.3 ps (TNS -0.2 ns)
     - +1.0 ps (TNS 0)
   * - cell area placed
     - 48,438 um2
     - 48,549 um2

Placement meets setup at SS for the first time. The selects cost 2,984 cells, most of them
in the AND-OR form of the write data select.
