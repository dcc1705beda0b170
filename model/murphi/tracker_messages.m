-- Completion and release protocol, message level

const
  WAVES: 2;
  RAYS: 3;
  ENTRIES: 2;
  RUNS: 2;

  -- Fault switches, all false in the checked model. Each one reopens a hole that the
  -- model has found, so that run.sh can show that the hole is still caught.
  LATE_STALE: false;
  EARLY_LAST_RAY: false;
  LATE_INTAKE: false;

type
  wave_t: scalarset(WAVES);
  seq_t: 0..RAYS-1;
  count_t: 0..RAYS;
  slot_t: 0..1;
  entry_index_t: 0..ENTRIES-1;
  run_index_t: 0..RUNS-1;
  balance_t: 0..15;
  ray_t: enum { ray_free, ray_numbered, ray_dispatched, ray_completed };
  mask_t: array [seq_t] of boolean;

  completion_t: record
    valid: boolean;
    wave: wave_t;
    seq: seq_t;
  end;

  entry_t: record
    valid: boolean;
    wave: wave_t;
    mask: mask_t;
  end;

  run_t: record
    valid: boolean;
    wave: wave_t;
    next: seq_t;
    last: seq_t;
    final: boolean;
  end;

var
  -- ingress and wave launcher
  numbered: array [wave_t] of count_t;
  ended: array [wave_t] of boolean;
  last_number: array [wave_t] of seq_t;
  ray: array [wave_t] of array [seq_t] of ray_t;
  stale: array [wave_t] of count_t;
  open_event: array [wave_t] of boolean;
  last_event: array [wave_t] of boolean;

  -- token receiver
  expected: array [wave_t] of count_t;

  -- tracker
  beat: array [slot_t] of completion_t;
  queue: array [entry_index_t] of entry_t;
  runs: array [run_index_t] of run_t;
  open: array [wave_t] of boolean;
  closed: array [wave_t] of boolean;
  fresh: array [wave_t] of boolean;
  last_seen: array [wave_t] of boolean;
  last_seq: array [wave_t] of seq_t;
  row: array [wave_t] of mask_t;

  -- completions accepted and not yet turned into a token or a drop
  balance: array [wave_t] of balance_t;

-- Helpers

function trailing(m: mask_t): count_t;
var n: count_t;
var run: boolean;
begin
  n := 0;
  run := true;
  for s: seq_t do
    if run & m[s] then
      n := n + 1;
    else
      run := false;
    end;
  end;
  return n;
end;

function in_beat(w: wave_t): boolean;
begin
  return exists k: slot_t do beat[k].valid & beat[k].wave = w end;
end;

function in_queue(w: wave_t): boolean;
begin
  return exists e: entry_index_t do queue[e].valid & queue[e].wave = w end;
end;

function in_runs(w: wave_t): boolean;
begin
  return exists r: run_index_t do runs[r].valid & runs[r].wave = w end;
end;

function sendable(w: wave_t; s: seq_t): boolean;
begin
  return ray[w][s] = ray_dispatched
       | ray[w][s] = ray_completed
       | s < stale[w]
       | (ended[w] & s > last_number[w]);
end;

function intake_can_take(k: slot_t): boolean;
var w: wave_t;
begin
  w := beat[k].wave;
  if !(open[w] & !closed[w]) | in_queue(w) then
    return true;
  end;
  return !queue[ENTRIES-1].valid;
end;

procedure clear_entry(e: entry_index_t);
begin
  queue[e].valid := false;
  undefine queue[e].wave;
  undefine queue[e].mask;
end;

procedure clear_run(r: run_index_t);
begin
  runs[r].valid := false;
  undefine runs[r].wave;
  undefine runs[r].next;
  undefine runs[r].last;
  undefine runs[r].final;
end;

procedure push_run(w: wave_t; first: seq_t; last: seq_t; final: boolean);
var placed: boolean;
begin
  placed := false;
  for r: run_index_t do
    if !placed & !runs[r].valid then
      runs[r].valid := true;
      runs[r].wave := w;
      runs[r].next := first;
      runs[r].last := last;
      runs[r].final := final;
      placed := true;
    end;
  end;
  assert placed "run queue overflow";
end;

procedure end_use(w: wave_t);
begin
  open[w] := false;
  closed[w] := false;
  last_seen[w] := false;
  fresh[w] := true;
  undefine last_seq[w];
  undefine row[w];
  stale[w] := last_number[w] + 1;
  numbered[w] := 0;
  ended[w] := false;
  undefine last_number[w];
  for s: seq_t do
    ray[w][s] := ray_free;
  end;
  expected[w] := 0;
end;

startstate "reset"
begin
  for w: wave_t do
    numbered[w] := 0;
    ended[w] := false;
    undefine last_number[w];
    for s: seq_t do
      ray[w][s] := ray_free;
    end;
    stale[w] := 0;
    open_event[w] := false;
    last_event[w] := false;
    expected[w] := 0;
    open[w] := false;
    closed[w] := false;
    fresh[w] := true;
    last_seen[w] := false;
    undefine last_seq[w];
    undefine row[w];
    balance[w] := 0;
  end;
  for k: slot_t do
    beat[k].valid := false;
    undefine beat[k].wave;
    undefine beat[k].seq;
  end;
  for e: entry_index_t do
    clear_entry(e);
  end;
  for r: run_index_t do
    clear_run(r);
  end;
end;

-- Ingress numbers a ray, sending open with seq 0 and last with the final ray

ruleset w: wave_t; last: boolean do
  rule "number a ray"
    !ended[w] & numbered[w] < RAYS & (last | numbered[w] < RAYS - 1)
  ==>
  var s: seq_t;
  begin
    s := numbered[w];
    ray[w][s] := ray_numbered;
    numbered[w] := numbered[w] + 1;
    if s = 0 then
      open_event[w] := true;
      if !LATE_STALE then
        stale[w] := 0;
      end;
    end;
    if last then
      ended[w] := true;
      last_number[w] := s;
      last_event[w] := true;
    end;
  end;
end;

-- Events reach the tracker flip-flops

ruleset w: wave_t do
  rule "open event"
    open_event[w] & (LATE_INTAKE | !in_beat(w))
  ==>
  begin
    assert !open[w] "open event for a wave that is open";
    open[w] := true;
    open_event[w] := false;
  end;

  rule "last event"
    last_event[w] & !open_event[w]
  ==>
  begin
    assert open[w] & !last_seen[w] "last event for a wave that is not open";
    last_seen[w] := true;
    last_seq[w] := last_number[w];
    last_event[w] := false;
  end;
end;

-- A ray is dispatched well after its events have reached the tracker

ruleset w: wave_t; s: seq_t do
  rule "dispatch"
    ray[w][s] = ray_numbered & (EARLY_LAST_RAY | (!open_event[w] & !last_event[w]))
  ==>
  begin
    ray[w][s] := ray_dispatched;
  end;
end;

-- The launcher returns a beat of up to two completions, slot 0 first. A slot holds a
-- real completion, a duplicate, a completion of the previous use or a sequence number
-- beyond the last ray.

procedure send(k: slot_t; w: wave_t; s: seq_t);
begin
  if ray[w][s] = ray_dispatched then
    ray[w][s] := ray_completed;
  end;
  beat[k].valid := true;
  beat[k].wave := w;
  beat[k].seq := s;
  balance[w] := balance[w] + 1;
end;

ruleset w: wave_t; s: seq_t do
  rule "completion in slot 0"
    !beat[0].valid & !beat[1].valid & sendable(w, s)
  ==>
  begin
    send(0, w, s);
  end;

  rule "completion in slot 1"
    !beat[0].valid & !beat[1].valid & sendable(w, s)
  ==>
  begin
    send(1, w, s);
  end;
end;

ruleset w0: wave_t; s0: seq_t; w1: wave_t; s1: seq_t do
  rule "completions in both slots"
    !beat[0].valid & !beat[1].valid & sendable(w0, s0) & sendable(w1, s1)
  ==>
  begin
    send(0, w0, s0);
    send(1, w1, s1);
  end;
end;

-- Intake drops a slot of a wave that is not open or is closed, and merges the rest

rule "intake"
  (beat[0].valid & intake_can_take(0)) | (!beat[0].valid & beat[1].valid & intake_can_take(1))
==>
var k: slot_t;
var w: wave_t;
var s: seq_t;
var merged: boolean;
begin
  k := beat[0].valid ? 0 : 1;
  w := beat[k].wave;
  s := beat[k].seq;
  beat[k].valid := false;
  undefine beat[k].wave;
  undefine beat[k].seq;

  if !(open[w] & !closed[w]) then
    balance[w] := balance[w] - 1;
  else
    merged := false;
    for e: entry_index_t do
      if queue[e].valid & queue[e].wave = w then
        if queue[e].mask[s] then
          balance[w] := balance[w] - 1;
        else
          queue[e].mask[s] := true;
        end;
        merged := true;
      end;
    end;
    for e: entry_index_t do
      if !merged & !queue[e].valid then
        queue[e].valid := true;
        queue[e].wave := w;
        for t: seq_t do
          queue[e].mask[t] := (t = s);
        end;
        merged := true;
      end;
    end;
    assert merged "completion queue overflow";
  end;
end;

-- One read-modify-write of the queue head

rule "read-modify-write"
  queue[0].valid & !runs[RUNS-1].valid
==>
var w: wave_t;
var mask: mask_t;
var old: mask_t;
var accepted: mask_t;
var new: mask_t;
var any: boolean;
var final: boolean;
var drops: balance_t;
var from: count_t;
var upto: count_t;
begin
  w := queue[0].wave;
  mask := queue[0].mask;
  for e: entry_index_t do
    if e < ENTRIES - 1 then
      queue[e] := queue[e + 1];
    end;
  end;
  clear_entry(ENTRIES - 1);

  assert open[w] "a completion of a wave that is not open reached the memory";

  any := false;
  drops := 0;
  for s: seq_t do
    old[s] := fresh[w] ? false : row[w][s];
    accepted[s] := mask[s] & !old[s] & (!last_seen[w] | s <= last_seq[w]);
    new[s] := old[s] | accepted[s];
    if accepted[s] then
      any := true;
    end;
    if mask[s] & !accepted[s] then
      drops := drops + 1;
    end;
  end;

  if any then
    row[w] := new;
    fresh[w] := false;
  end;

  final := any & last_seen[w] & (forall s: seq_t do s > last_seq[w] | new[s] end);
  from := trailing(old);
  upto := trailing(new);
  if final then
    for s: seq_t do
      if s > last_seq[w] & new[s] then
        drops := drops + 1;
      end;
    end;
    push_run(w, from, last_seq[w], true);
    closed[w] := true;
  elsif upto > from then
    push_run(w, from, upto - 1, false);
  end;
  balance[w] := balance[w] - drops;
end;

-- One token leaves; the receiver checks it against the rays it knows

rule "token"
  runs[0].valid
==>
var w: wave_t;
var s: seq_t;
var final: boolean;
begin
  w := runs[0].wave;
  s := runs[0].next;
  final := runs[0].final & s = runs[0].last;

  assert s = expected[w] "token out of order";
  assert ray[w][s] = ray_completed "token for a ray that has not completed";
  assert final = (ended[w] & s = last_number[w]) "final flag on the wrong token";
  expected[w] := expected[w] + 1;
  balance[w] := balance[w] - 1;

  if s = runs[0].last then
    for r: run_index_t do
      if r < RUNS - 1 then
        runs[r] := runs[r + 1];
      end;
    end;
    clear_run(RUNS - 1);
  else
    runs[0].next := s + 1;
  end;

  if final then
    end_use(w);
  end;
end;

-- Properties

invariant "every completion is either released or dropped"
  forall w: wave_t do
    (!open[w] & !open_event[w] & !in_beat(w) & !in_queue(w) & !in_runs(w)) -> balance[w] = 0
  end;

invariant "a closed wave has its final run queued"
  forall w: wave_t do
    closed[w] -> in_runs(w)
  end;

liveness "every completed wave releases"
  forall w: wave_t do
    !(ended[w] & (forall s: seq_t do s > last_number[w] | ray[w][s] = ray_completed end))
  end;
