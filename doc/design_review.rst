Design review of the collector plan
===================================

The plan was reviewed against the requirements before design work. Each finding below
shows a failing case that was worked through the first plan, the fix that the plan now
carries, and the testbench run or flow result that shows the fix holds. Runs are named
as the top-level testbench names them (``+test=NAME``). A second reading of the plan
added the cases S-1 to S-6.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - All 32 completions of a dispatched wave go to one tracker memory, which does one
       read-modify-write per cycle, so completions and tokens fall to one per cycle.
     - Completion queues per memory merge completions of one wave into one mask; the token
       stage sends two tokens per cycle. The interface document states the condition for
       two completions per cycle.
     - ``workload`` (completions and tokens per cycle over several reuses of all 256 waves)
   * - DR-2
     - serious
     - A ray stalled in a skid buffer before numbering is overtaken by the ``last`` ray of
       its wave on the other port, so two rays get sequence 0.
     - Numbering in acceptance order. Nothing up to numbering stalls; the post-numbering
       queue holds what a stall further on leaves behind.
     - ``sequence``, ``backpressure`` (scoreboard checks every sequence number)
   * - DR-3
     - serious
     - A ray with ``env`` went to the coalescer only, so its wave never released.
     - Every ray is binned and dispatched; an ``env`` ray also sends a lookup entry.
     - ``workload``, ``octants`` (every ``env`` ray is dispatched, looked up and released)
   * - DR-4
     - moderate
     - Batch reads that always win block coalescer writes, and ingress falls below two rays
       per cycle at a 25% share.
     - Coalescer writes always win their SRAM; batch reads wait. The supported share is
       25%.
     - ``workload`` (25% share at two rays per cycle), ``octants``
   * - DR-5
     - moderate
     - At 24 bins a ring depth of 4096 / 24 makes bin 0 entry 162 and bin 1 entry 0 share
       bank 2, row 10.
     - R = floor(256 / N_BINS) rows per bin, ring depth 16R.
     - Plan, Sizes; the numbering and read-path unit benches at 16, 24 and 32 bins
   * - DR-6
     - serious
     - After a core reset alone the acknowledge toggle differs from the request toggle, so
       the last AHB write is performed again; a fab reset alone clears the held bus while
       the core samples it.
     - While in reset the core acknowledge follows the synchronized request and reports
       an error; the fab reset keeps the toggle and the held bus.
     - ``reset_core``, ``reset_fab``, ``reset_both`` (reset in every cycle of a transfer,
       then an access in the first cycle after release)
   * - DR-7
     - serious
     - Gate simulation starts with the tracker memories at all ones, so completions are
       dropped as duplicates and tokens never leave.
     - Open and fresh bits per wave in flip-flops; a fresh row reads as zero.
     - Sign-off gate simulation from random and all-ones starts; ``reset_core``
   * - DR-8
     - serious
     - A duplicate completion after the final token finds a zeroed row and releases a
       second token.
     - Completions for a wave that is not open are dropped and counted.
     - ``completions`` (duplicates and stale completions, ``DROPPED`` read over AHB)
   * - DR-9
     - moderate
     - An aged bin leaves with a ray still in a bank write queue, so an old record is
       dispatched; the stale pick chooses the same bin again.
     - Aged waves take only readable rays; the issued bin is masked out of the pick until
       its counts are updated; the slice asserts that no read meets a queued row.
     - ``aging`` (limits 0 and 1, one- and two-ray bins), assertions in the bank slice
   * - DR-10
     - serious
     - A read selection at the centre brings 1,024 read wires plus the write buses into
       the innermost pair, more than the M6 tracks over the bank row.
     - One AND-OR chain per slot and half along the row, 570 and 713 wires per half.
     - Plan, Floorplan; global-route congestion at placement (run record of the placement)
   * - DR-11
     - serious
     - Reset arrives during a cycle with ``ing0_valid`` and ``ing0_ready`` high; the
       registered ready stays high and the transfer completes into logic in reset.
     - Every ready and valid output is gated by the synchronized reset.
     - ``reset_core``, ``reset_both`` (reset at several points in the cycle during traffic)
   * - DR-12
     - moderate
     - One cycle of ``disp_ready`` low leaves a beat in the dispatch queue for good, so
       every later read takes seven cycles.
     - After a stall the wave builder issues only once the queue has drained.
     - ``backpressure`` (bank read cycles measured after back-pressure)
   * - DR-13
     - moderate
     - A synchronous reset on every one of about 17,000 registers adds gates outside the
       budget.
     - Only control state has a reset; payload registers have none.
     - Cell count at first synthesis (plan, Sizes); four-state reset check
       (``scripts/xcheck.sh``)
   * - S-1
     - serious
     - A ray still waiting after numbering is counted as readable, and another port's ray
       of the same bin completes the wave, so an unwritten row is dispatched.
     - The delay before a ray is readable starts when its record enters the bank write
       queue, and records of both ports enter the queues together in numbering order, so
       readable counts advance in ring order.
     - ``backpressure``, ``octants`` (octant-full stalls on one port), numbering unit bench
   * - S-2
     - serious
     - A ``last`` ray overtakes another ray of its wave on the other port and resets the
       counter, so sequence numbers repeat.
     - Interface rule: ``last`` is offered only after every other ray of its wave has been
       accepted, with an RTL assertion on the same-transfer case.
     - ``sequence`` (the bench holds the rule), assertion in ``rtc_numbering``
   * - S-3
     - serious
     - A duplicate completion arrives after the final run but before the final token,
       when the release pointer has wrapped to 0, and is accepted.
     - A closed bit per wave, set by the read-modify-write that pushes the final run;
       completions that find it set are dropped.
     - ``completions`` (duplicate of sequence 0 while ``sb_ready`` is low)
   * - S-4
     - serious
     - An AHB address phase issued while the fab domain is in reset is accepted on the bus
       but lost, and later answered OKAY.
     - The flag of an accepted address phase is kept outside the fab reset; such a
       transfer ends with ERROR after release.
     - ``reset_fab`` (HREADY high while HREADYOUT is low)
   * - S-5
     - serious
     - An asynchronously asserted reset changes valid and ready in the middle of a
       neighbour's cycle.
     - Reset assertion is synchronized too; internal resets and port gating change on one
       clock edge. The minimum reset length includes the synchronizer.
     - ``reset_core``, ``reset_fab``, ``reset_both``
   * - S-6
     - moderate
     - The texture port cannot mark the empty half of an odd batch.
     - ``tex_slot_valid`` per slot; slot 0 always holds the older entry.
     - ``octants`` (aged odd batches)
