Design review of the collector plan
===================================

The plan was reviewed against the requirements before design work. Each finding below
shows a failing case that was worked through the first plan, the fix that the plan now
carries, and the testbench run or flow result that shows the fix holds. Runs are named
as the top-level testbench names them (``+test=NAME``). A second reading of the plan
added the cases S-1 to S-6, and the review of the registered core reset copies added R-1
to R-7. The testbench runs named below were last run in full, and passed, in the sign-off
run of full-c, release 1.0 (``bench`` 16 of 16 on the RTL; ``gatesim`` 24 of 24 on the
synthesized and final netlists). After the tracker change of ``3a89b48`` the testbench
passed again on the RTL (``bench`` 16 of 16, coverage and mutants, in ``make ci`` at
``ed7b88c``), and the gate-level runs passed on the synthesized and the placed netlists
of run head-1 (``gatesim`` 24 of 24, ``-D stage=2_place``), not yet on a final netlist.
After the bank slices' select change of ``d4af580`` the testbench passed again on the RTL
(``bench`` 16 of 16, coverage 3 of 3 and mutants 2 of 2 with the two listed survivors),
and the gate-level runs on the synthesized and placed netlists of run comb-1 (``gatesim``
24 of 24). The sign-off run of run eco-h, on the design at ``d072530``, ran them all again
and passed: ``bench`` 16 of 16 on the RTL, coverage 3 of 3, mutants 2 of 2 with the two
listed survivors, and ``gatesim`` 24 of 24 on the synthesized and the final netlists. So
did the sign-off run of run full-d, ``make signoff`` from an empty build at ``fbc2bf4``
(``bench`` 16 of 16, coverage 3 of 3, mutants 2 of 2 with the same two survivors,
``gatesim`` 24 of 24 on both netlists), and that of run eco-l, whose ECO stage changed
the final netlist (``gatesim`` 24 of 24 on both netlists). The flow results name their own
runs.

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
     - ``workload``, ``aging`` at 16 bins (every bench run); at 24 and 32 bins the RTL was
       only synthesized (run synth-16 and its bin-count record), not simulated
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
     - Global-route congestion at placement, run place-11 (overflow 0)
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
     - Cell count of run synth-16; four-state reset check (``scripts/xcheck.sh``)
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
   * - R-1
     - serious
     - In test mode the region reset was the pin itself. A ray offered while ``ing0_ready``
       was high at the first edge with ``core_rst_n`` low was transferred into ingress
       registers that took their reset values at that edge, and ``cmpl_ready`` with the
       tracker failed the same way, so a port accepted a transfer while its logic was in
       reset.
     - Test mode bypasses only the synchronizer and the port copies. The 14 region copies
       stay flip-flops, so the logic enters reset one edge after its ports drop, as in
       functional mode.
     - ``reset_core``, ``reset_both`` (core reset in mid-traffic in test mode, at the
       minimum length of 14 edges)
   * - R-2
     - moderate
     - Both resets at power-up, ``core_rst_n`` falling last, request toggle at 1. The core
       length did not cover the return of the toggle that the AHB side clears, and with
       one extra cycle per synchronizer that toggle reached the core 1.4 ns after a
       14-edge reset had ended, so the core would serve a read that was never sent.
     - Both lengths derived from the falling pin with one synchronizer bound (a change is
       taken at the first or second edge after it arrives), the return path included. That
       path is the longest and still leaves the core two edges in reset in the worst
       phase, so 14 core and 6 fabric edges stand.
     - ``reset_both`` (both resets at the minimum lengths of 14 core and 6 fabric edges,
       in each cycle of a register transfer)
   * - R-3
     - moderate
     - A fabric reset alone could leave the request toggle and the acknowledge unequal, so
       the first access after release might end OKAY with stale data, and a request taken
       in by a core in reset might be acknowledged as served.
     - None needed in the RTL. The toggle, the held request and the acknowledge synchronizer
       keep their state through a fabric reset, a new request waits for the old
       acknowledge, and a core in reset acknowledges with the error flag set. The plan now
       states these rules.
     - ``reset_fab``, ``reset_core`` (reset in each cycle of a register access, then an
       access in the first cycle after release)
   * - R-4
     - moderate
     - A core reset cut a wave after its ``disp_first`` beat and left it without a final
       token, and the interface said neither how such a wave ends nor when its number may
       be used again, so a stale completion could be taken for a ray of the next use.
     - The interface states what a core reset does to waves, batches, tokens and
       completions in flight, and requires the traversal cluster, wave launcher, texture
       unit and scatter-back receiver to take the same ``core_rst_n``.
     - ``reset_core`` (reset in mid-traffic at the minimum length of 14 edges, the bench
       judging every wave, token and completion across it)
   * - R-5
     - moderate
     - A fabric reset that rose after the first cycle of an ERROR response gated both
       outputs low, so the master saw a first ERROR cycle followed by wait states and then a
       second full ERROR response after release.
     - The second ERROR cycle is shown in the cycle after edge 2, and the reset gates the
       outputs from edge 3. The interface states the exception.
     - ``reset_fab`` (reset in each cycle of an access)
   * - R-6
     - minor
     - ``sb_slot_valid`` and ``sb_final`` had no stated reset value and could keep the
       flags of a beat cut by a core reset for two cycles.
     - Both are cleared with ``sb_valid`` by the tracker's port copy and listed among the
       outputs that drop.
     - Four-state reset check (``scripts/xcheck.sh``), ``reset_core``
   * - R-7
     - minor
     - The fabric figure counted five core cycles to the core logic while the core figure
       started at edge 4, and the plan read as if the pin fed the reset copies' inputs in
       test mode.
     - Both figures measured from the falling pin. The plan says that the pin replaces each
       port copy's output.
     - ``reset_core``, ``reset_fab`` (ports watched on both sides of the latency from the
       falling pin, in both modes)
