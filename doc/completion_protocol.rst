Completion and release protocol
===============================

The completion tracker (``rtc_completion_tracker``) records which rays of each originating
wave have completed and sends their scatter-back tokens in sequence order. Wave w is kept
in register file w mod 2 (``u_regfile0`` for even waves, ``u_regfile1`` for odd ones) at
row w / 2. A row holds the wave's 32-bit done mask. Flip-flops beside the register files
hold five fields for each of the 256 waves: open, closed, fresh, last seen and the last
sequence number.

This document gives the rules that the tracker keeps, the decisions behind them, and what
the two Murphi models of the protocol check. The port behaviour is specified in the
interface specification (section Completions and scatter-back tokens).


Normal operation
----------------

A wave is opened when ingress numbers its ray 0 and closed for good when its final token
is scheduled. In between, completions of its rays set bits in the done mask, and every
read-modify-write of the row releases the run of done bits that follows the tokens
already sent.

.. list-table:: Per-wave state
   :header-rows: 1

   * - field
     - held in
     - set by
     - cleared by
   * - done mask (32 bits)
     - register file row
     - the read-modify-write of an accepted completion
     - never; a fresh row reads as zero
   * - open
     - flip-flop
     - open event (ray 0 numbered)
     - final token, reset
   * - closed
     - flip-flop
     - the read-modify-write that pushes the final run
     - final token, reset
   * - fresh
     - flip-flop
     - final token, reset
     - the first write of the row
   * - last seen, last sequence number
     - flip-flops
     - last event
     - final token, reset

Done bits stay set until the final token. The release pointer is therefore the number of
trailing done bits, and it is not stored. A run is released when a read-modify-write
raises that number. It covers the sequence numbers from the old count to the new count
minus one, or to the last sequence number when the run is final. The final run is the one
that completes every bit from 0 to the last sequence number.

A completion accepted at edge c passes the following stages. With the tracker idle, its
token is on the ``sb_`` port after edge c + 7.

.. list-table:: Completion pipeline, one copy per register file
   :header-rows: 1

   * - stage
     - edge
     - work
   * - input register
     - c
     - both slots of the beat
   * - live check
     - c + 1
     - drops a slot whose wave is not open or is closed
   * - completion queue
     - c + 2
     - six entries of {row, mask}; completions of one wave merge into one entry
   * - A
     - c + 3
     - register file read address, flag read (fresh, last seen, last sequence number)
   * - B
     - c + 4
     - read data 218 ps after the edge; forwarding, merge, drop mask, final test
   * - C
     - c + 5
     - write back, trailing-ones count, run push, drop count
   * - D
     - c + 6
     - row kept for forwarding; run in the run queue (32 entries)
   * - output
     - c + 7
     - token beat in the ``sb_`` register, one more beat queued behind it

The token stage takes one token from each register file, or two tokens of one run when
only one register file has a run. When the token beat enters the output queue, the
final token clears open, closed and last seen and sets fresh. A wave is reused only after
its final token has left the port, which is at least one cycle later.

Open and last events come from the stage 2 register of ``rtc_numbering`` at edge a + 2 for
a ray accepted at ingress at edge a. The tracker registers them at a + 3 and sets the
flip-flops at a + 4.


Drop rules
----------

Each drop rule of the interface is applied at one place. Every dropped slot is added to a
pending count, which ``count_dropped`` reports at up to two per cycle. Once the tracker is
idle, ``COMPLETIONS`` equals ``TOKENS`` plus ``DROPPED``.

.. list-table:: Where completions are dropped
   :header-rows: 1

   * - interface rule
     - applied in
     - note
   * - wave not open
     - live check
     - reads the open flip-flop one cycle after acceptance
   * - final token already scheduled
     - live check
     - reads closed; a completion that passed the check earlier finds its bit done in stage B
   * - ray already complete
     - queue merge, stage B
     - two slots of one beat, a queued entry, or the row
   * - behind the release point
     - stage B
     - the bit is still set in the row, so this is a duplicate
   * - beyond the last sequence number
     - stage B
     - when last seen is set at the flag read in stage A

A completion with a sequence number beyond the last ray that is accepted at edge a + 1 or
later is dropped in stage B. A real ray beyond the last ray cannot exist, so the only
earlier case is a completion for a ray that was never dispatched, which breaks the
interface rules. Its bit is then held in the row and counted as dropped when the final
run is pushed, so the counters still add up.


Decisions
---------

**Last sequence numbers in flip-flops.** Last events can reach one register file at two
per cycle, because a use of a wave may have a single ray and both ingress ports can end
such waves of one parity in every cycle. A register file takes one write per cycle, so
last events sent through the read-modify-write would need a queue of 64 entries to be
safe. The tracker keeps last seen and the last sequence number in 256 x 6 flip-flops
instead and reads them in stage A. The row holds only the done mask. In a synthesis
without placement the tracker maps to about 28,200 cells, of which 4,644 are flip-flops
and 1,536 of those hold the last fields (estimate).

**Final token hold.** The final token of a wave waits while a completion of the same wave
is in the live check stage or in its completion queue. Such a completion passed the live
check before the wave was closed. It must reach stage B while the row still holds the
wave's bits, so that it is dropped as a duplicate.

**Closed at the live check.** The closed bit is set at the edge at which the final run is
pushed, one cycle before the final token can leave. A completion in the input register at
that edge is therefore dropped by its live check, and the hold only has to cover the live
check stage and the queue. Stage B does not read closed, because every bit up to the last
ray is done by then.

**Forwarding.** Stage B takes the row from stage C when stage C holds the same row, from
stage D when stage D does, and otherwise from the register file, or zero when the row is
fresh. When stage C writes the row that stage A reads, the read is not issued at all
(``rd_en`` low), because the macro gives no defined result when a read and a write meet
on one address. Stage D then supplies the row.

**Issue and ready.** The queue head is issued to stage A only while the run queue has room
for every run in flight, that is while the run count plus the valid stages A, B and C is
less than 32. The tracker computes this test a cycle ahead from the next run count and the
next stage valids and keeps it in a flip-flop, so the issue does not wait on the sum.
``cmpl_ready`` is a register. It is set for the next cycle when, for both
register files, the queue count, plus the new entries of the live check stage and of the
input register, minus the entry issued at this edge, plus two for a beat at this edge when
ready is high, plus two for a beat at the next edge, is at most six.

**Rate.** With completions returned as pairs of one wave in sequence order, or as one
even and one odd completion per beat, each register file does at most one
read-modify-write per cycle and the tracker sustains two completions and two tokens per
cycle.

**Run queue depth.** When completions of a wave return out of sequence order, most
read-modify-writes release a single token, and the rest of the wave is released later in
one long run. The token stage then runs at its limit of two tokens per cycle, and the
released runs wait in the run queue. A full run queue stops the issue, the completion
queues fill and ``cmpl_ready`` falls, so the run queue must hold the whole backlog.

The queue is sized on the top-level ``workload`` test. Waves of 16 rays are
spread over eight bins, so a returned beat from each of the first seven bins releases one
token of its wave and a beat from the eighth releases nine. The 16 beats of the eighth
bin push 144 tokens in 16 cycles, and 112 of them are still waiting when the single-token
runs of the next bins start to queue behind them. With a deeper queue in simulation, the
run count of each register file peaks at 29. Three more entries are reserved for stages
A to C, which gives 32 entries per register file. The oldest run is kept in a head
register and the other 31 in a store behind it, so the token stage reads flip-flops and
not a 31-way multiplexer.


Requirements on the neighbours
------------------------------

The models found two rules that the interface implies but does not state. Your testbench
must keep them.

1. A completion of a use of a wave must be accepted before the first ray of the next use
   of that wave number is accepted at ingress. A later one cannot be told apart from a
   completion of the new use.
2. The completion of the ray that carried ``last`` must reach the tracker after its last
   event. The last event is in the tracker flip-flops at a + 4, and the ray cannot be
   dispatched before a + 22, so this holds by construction.


Models
------

Both models are in ``model/murphi``. You run them with ``make model``, which calls
``model/murphi/run.sh``. The script builds each model with rumur and compiles the C with
``-O2 -mcx16``. It uses two threads unless ``MODEL_THREADS`` is set and writes to
``build/murphi`` unless ``MODEL_BUILD`` is set. Each model also has fault switches, all
off in the checked model. The script turns each one on in a copy and expects its
counterexample, so a model that has lost its power to find a fault fails the run. The
copies run on one thread. With more threads the search order changes from run to run, and
``NO_FORWARD_C`` was reported in repeated runs as any of four errors (token out of order,
token for a ray that has not completed, the released-or-dropped invariant and deadlock).

The message model (``tracker_messages.m``) treats the tracker at transaction level. Two
waves share one register file, and each use has up to three rays. The queue has two
entries, the run queue two, and the input register two slots. Ingress numbers rays and
reuses wave numbers without bound. The launcher returns real completions, duplicates,
completions of the previous use and completions beyond the last ray, in any order and
without bound. The receiver checks each token.

The pipeline model (``tracker_pipeline.m``) follows the tracker cycle by cycle for one
register file. It has two rows and up to two rays per use, the event register, the
per-wave flip-flops, the input register, the live check stage, a six-entry merging queue,
stages A to D, the register file (which returns an unknown value when a read meets a write
of the same row), a run queue of 32 entries, the token stage and the two-beat output
queue. The queue head is issued as in the RTL, only while the run count plus the valid
stages A to C is less than 32. ``sb_ready`` is free in every cycle. To keep the run to a
few minutes, the launcher may send at most two completions that are not the first of a
dispatched ray.

With two rows of two rays the model never holds more than three runs, or five runs
together with the valid stages A to C. Two invariants of the model check these bounds.
The 32-entry queue therefore never stops the issue in the model, and the state count is
the same as with the earlier five-entry queue. The 32-entry run covers token order,
forwarding from stages C and D, the skipped read and the final token hold, but not the
stall.

The script checks the stall in a copy of the pipeline model with ``RUNS`` set to 4 and
nothing else changed, so the issue compares the same sum with a smaller depth. In that
copy the issue stops whenever the run count plus the valid stages A to C reaches four, and
the copy reaches 110 fewer states than the 32-entry run. With ``RUNS`` set to 3 the copy deadlocks. The final token at the head
of the run queue waits for a completion of its wave in the completion queue, and that
completion cannot issue because the run queue is full. The script expects this
counterexample (``final token held too long``) to show that the small copy does reach the
stall.

The tracker cannot reach this deadlock, because its 32 entries are never full while a
final token is held. The completion that holds the final token passed the live check
before the final run was pushed. After that edge, only the entries in stages A to C
(three) and the entries ahead of it in its completion queue (at most five, because the
queue keeps room for the checked slots) can push runs behind the final run, one run each.
While the final token is held, the run queue therefore holds at most nine runs, and the
issue rule needs at most twelve of the 32 entries. This bound is argued here and is not
checked by a model.

.. list-table:: Properties
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - a token only for a ray whose completion was accepted, in sequence order, with the final flag on the last ray only
     - checked
     - checked
   * - open and last events only in the states that expect them
     - checked
     - checked
   * - every accepted completion is either released or dropped, once
     - checked
     - checked
   * - from every state, a state in which every completed wave has released is reachable
     - checked
     - checked
   * - the register file value is never used when a read meets a write
     - not modelled
     - checked
   * - no queue overflows
     - checked
     - checked
   * - the final token is held for at most six cycles in which it could leave
     - not modelled
     - checked
   * - at most three runs queued, and at most five with the valid stages A to C
     - not modelled
     - checked

.. list-table:: Results (rumur 2025.02.02, four threads, fault copies on one thread)
   :header-rows: 1

   * - model
     - run queue
     - states
     - rules fired
     - time
     - result
   * - message
     - 2
     - 6,629,508
     - 28,297,732
     - 109 s
     - no error
   * - pipeline
     - 32
     - 1,496,961
     - 5,594,484
     - 254 s
     - no error
   * - pipeline, 4-entry copy
     - 4
     - 1,496,851
     - 5,594,074
     - 207 s
     - no error
   * - pipeline, 3-entry copy (one thread)
     - 3
     - 1,468,049
     - 5,530,558
     - 107 s
     - ``final token held too long`` after 16 cycles, as expected

Most of the time goes into the liveness proof. With two threads and the earlier five-entry
run queue, the message and pipeline runs reached the same state counts in 139 s and
236 s. On one thread the fault copies of the pipeline model take 82 s to 178 s each, and a
full run of the script takes about 21 minutes.

The models leave the following to the unit and top-level testbenches:

- the second register file and the token stage's choice between the two (the pipeline
  model takes up to two tokens of one run in every cycle);
- waves of more than three rays (message) or two rays (pipeline), and more than two
  misbehaving completions in one pipeline run;
- completion queue depth under load, because with two rows that queue never holds more
  than three entries (an RTL assertion checks it in simulation);
- a full 32-entry run queue, including the backlog of 29 runs of the ``workload`` test,
  which rests on the 4-entry copy, the bound above and simulation;
- the counters' limit of two drops per cycle, reset in mid-traffic and the rate.


Counterexamples and directed cases
----------------------------------

Each fault switch gives the counterexample below. Every one is a directed case in the
unit testbench, and you should carry the same sequences at the ports of the top-level
testbench. In
each case the checks are the token order, the final flag and the counters
(``COMPLETIONS`` = ``TOKENS`` + ``DROPPED``, with the expected number of drops).

.. list-table::
   :header-rows: 1

   * - fault switch
     - failing case
     - fix or rule
     - directed case
   * - ``LATE_STALE``
     - A one-ray wave releases and is reused. A completion of the old use arrives after the
       new use's ray 0 is numbered, is taken as the new ray 0, and its token leaves before
       that ray completes.
     - Requirement 1.
     - After the final token of a one-ray wave, return its completion again 0 to 5 cycles
       later, then start the next use at once and complete it. The late copy is dropped.
   * - ``EARLY_LAST_RAY``
     - The last ray completes before its last event reaches the tracker. Its token goes out
       without the final flag and the wave never releases.
     - Requirement 2.
     - A one-ray wave whose completion arrives 1 to 5 cycles after its last event.
   * - ``LATE_INTAKE``
     - One completion arrives twice in one beat. The first copy releases the wave and the
       wave is reopened before the second copy is checked, which then completes the new
       ray 0.
     - The live check reads open one cycle after acceptance. A reopened wave is open
       twelve cycles later at the earliest.
     - Send one completion in both slots of a beat, then reuse the wave at once.
   * - ``NO_FORWARD_C``
     - Two completions of one wave are issued in consecutive cycles. The second reads the
       row before the first has written it, and a token leaves twice.
     - Forward from stage C.
     - Completions of one wave in consecutive cycles, with duplicates among them.
   * - ``NO_FORWARD_D``
     - Two completions of one wave are issued two cycles apart. The second read meets the
       first write at one edge.
     - Skip the read and forward from stage D.
     - As above, with a completion of another wave of the same parity between them.
   * - ``NO_HOLD``
     - A duplicate of the last ray passes the live check before the final run closes the
       wave. The final token leaves while the duplicate is queued, so it finds a fresh row
       and sets a bit that belongs to no use.
     - Final token hold.
     - A duplicate 0 to 11 cycles after the completion of a one-ray wave, then reuse at
       once. A second version holds ``sb_ready`` low so that a full run queue stalls the
       issue while the duplicate is queued.
   * - ``NO_CLOSED``
     - A completion beyond the last ray is in the input register when the final run is
       pushed. Its live check passes in the cycle in which the final token leaves, and it
       reaches a fresh row.
     - Closed at the live check.
     - A completion beyond the last ray 0 to 11 cycles after the final completion of a
       one-ray wave, then reuse with three rays completed in the order 2, 1, 0.

Two more directed cases come from the interface rules. In the first, all 32 rays of a
wave complete while ``sb_ready`` is low, so the final token cannot leave, and a duplicate
of sequence number 0 then arrives. It must be dropped. In the second, which is outside
the interface rules, a completion for sequence number 5 or 31 arrives before the wave's
last ray (number 2) is numbered. It must be counted as dropped when the wave releases.
