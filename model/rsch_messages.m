-- SIZES

const
  QUEUES: 2;
  BANKS: 2;
  WINDOW: 4;            -- bundles per queue, request to release
  DEPTH: 2;             -- pending bundles per (bank, queue)
  INTAKE: 2;            -- requests held between rq_ and the intake head
  GRANT: 2;             -- largest cr_count
  BUDGET: 5;            -- credit queue 0 may hold, granted less released
  SIDE_BUDGET: 1;       -- the same for queue 1, which only adds collisions

type
  queue_t: 0..QUEUES-1;
  bank_t: scalarset(BANKS);
  seq_t: 0..WINDOW-1;
  window_t: 0..WINDOW;
  depth_t: 0..DEPTH;
  budget_t: 0..BUDGET;

  request_t: record
    queue: queue_t;
    bank: bank_t;
  end;

  reservation_t: record
    valid: boolean;
    queue: queue_t;
    seq: seq_t;
  end;

  tag_t: record
    queue: queue_t;
    seq: seq_t;
  end;

  -- The controller hands each bundle the pointer named after its tag. The
  -- block only stores and forwards pointers, so any mix-up shows.
  lane_t: record
    done: boolean;
    pointer: tag_t;
  end;

  hold_t: enum { NO_HOLD, BANK_HOLD, ACT_HOLD };

var
  -- BLOCK
  ready: boolean;                                            -- sweep over
  intake: array [0..INTAKE-1] of request_t;
  intake_count: 0..INTAKE;
  credit: array [queue_t] of budget_t;
  release_head: array [queue_t] of seq_t;
  window: array [queue_t] of window_t;
  pending: array [bank_t] of array [queue_t] of array [0..DEPTH-1] of seq_t;
  pending_count: array [bank_t] of array [queue_t] of depth_t;
  reservation: array [bank_t] of reservation_t;
  lane: array [queue_t] of array [seq_t] of lane_t;

  -- CONTROLLER
  hold: hold_t;                                              -- one hold at a time
  held_bank: bank_t;
  commanded: array [queue_t] of array [seq_t] of boolean;    -- reads sent, no completion yet

  -- QUEUE MANAGER
  budget: array [queue_t] of budget_t;                       -- granted less released
  outstanding: array [queue_t] of budget_t;                  -- requested less released
  expected: array [queue_t] of seq_t;                        -- next release in order
  held: array [queue_t] of array [seq_t] of boolean;         -- pointer given, not yet released

  reset_taken: boolean;

-- RESET

procedure ClearAll();
begin
  ready := false;
  undefine intake;
  intake_count := 0;
  for q: queue_t do
    credit[q] := 0;
    release_head[q] := 0;
    window[q] := 0;
    budget[q] := 0;
    outstanding[q] := 0;
    expected[q] := 0;
    for s: seq_t do
      lane[q][s].done := false;
      undefine lane[q][s].pointer;
      commanded[q][s] := false;
      held[q][s] := false;
    end;
  end;
  undefine pending;
  for b: bank_t do
    for q: queue_t do
      pending_count[b][q] := 0;
    end;
    undefine reservation[b];
    reservation[b].valid := false;
  end;
  hold := NO_HOLD;
  undefine held_bank;
end;

-- BLOCK STATE

function Occupancy(b: bank_t; q: queue_t): 0..DEPTH+1;
begin
  if reservation[b].valid & reservation[b].queue = q then
    return pending_count[b][q] + 1;
  end;
  return pending_count[b][q];
end;

function InWindow(q: queue_t; s: seq_t): boolean;
begin
  return (s + WINDOW - release_head[q]) % WINDOW < window[q];
end;

function Budget(q: queue_t): budget_t;
begin
  return (q = 0 ? BUDGET : SIDE_BUDGET);
end;

function BankHeld(b: bank_t): boolean;
begin
  return hold = BANK_HOLD & held_bank = b;
end;

-- MESSAGES INTO THE BLOCK

-- Credit is dropped during the sweep.
procedure TakeCredit(q: queue_t; n: 1..GRANT);
begin
  if ready then
    assert credit[q] + n <= Budget(q) "credit saturates";
    credit[q] := credit[q] + n;
  end;
end;

procedure Complete(q: queue_t; s: seq_t; pointer: tag_t; stray: boolean);
begin
  if !InWindow(q, s) then
    assert stray "completion from the controller for a tag that is not outstanding";
    return;
  end;
  assert !stray "stray completion taken";
  assert !lane[q][s].done "second completion for one bundle";
  lane[q][s].done := true;
  lane[q][s].pointer := pointer;
end;

-- MESSAGES INTO THE CONTROLLER

procedure Command(b: bank_t; q: queue_t; s: seq_t);
begin
  assert !BankHeld(b) & hold != ACT_HOLD "activate while held";
  assert !commanded[q][s] "command for a tag already at the controller";
  commanded[q][s] := true;
end;

-- MESSAGES INTO THE QUEUE MANAGER

procedure Release(q: queue_t; s: seq_t; carried: lane_t);
var
  p: tag_t;
begin
  assert outstanding[q] > 0 "release with no request outstanding";
  assert carried.done "ownership: release carries no buffer pointer";
  p := carried.pointer;
  assert p.queue = q & held[p.queue][p.seq] "ownership: pointer not held by the queue";
  assert p.seq = expected[q] "order: bundle released out of sequence";
  assert p.seq = s "data: pointer of another bundle";

  held[p.queue][p.seq] := false;
  expected[q] := (expected[q] + 1) % WINDOW;
  outstanding[q] := outstanding[q] - 1;
  budget[q] := budget[q] - 1;
end;

startstate
  ClearAll();
  reset_taken := false;
end;

-- QUEUE MANAGER

ruleset q: queue_t; n: 1..GRANT do
  rule "credit"
    ready & budget[q] + n <= Budget(q)
  ==>
  begin
    budget[q] := budget[q] + n;
    TakeCredit(q, n);
  end;
end;

ruleset q: queue_t; b: bank_t do
  rule "request"
    ready & intake_count < INTAKE & outstanding[q] < budget[q]
  ==>
  begin
    intake[intake_count].queue := q;
    intake[intake_count].bank := b;
    intake_count := intake_count + 1;
    outstanding[q] := outstanding[q] + 1;
  end;
end;

-- BLOCK

-- Only the head is examined, so a head that waits for room holds back
-- every request behind it.
rule "allocate"
  intake_count > 0
  & Occupancy(intake[0].bank, intake[0].queue) < DEPTH
  & window[intake[0].queue] < WINDOW
==>
var
  q: queue_t;
  b: bank_t;
begin
  q := intake[0].queue;
  b := intake[0].bank;
  pending[b][q][pending_count[b][q]] := (release_head[q] + window[q]) % WINDOW;
  pending_count[b][q] := pending_count[b][q] + 1;
  window[q] := window[q] + 1;

  intake_count := intake_count - 1;
  for i := 0 to INTAKE - 2 do
    if i < intake_count then
      intake[i] := intake[i + 1];
    end;
  end;
  undefine intake[intake_count];
end;

ruleset b: bank_t; q: queue_t do
  rule "match"
    ready & !reservation[b].valid & !BankHeld(b)
    & pending_count[b][q] > 0 & credit[q] > 0
  ==>
  begin
    reservation[b].valid := true;
    reservation[b].queue := q;
    reservation[b].seq := pending[b][q][0];
    pending_count[b][q] := pending_count[b][q] - 1;
    for i := 0 to DEPTH - 2 do
      if i < pending_count[b][q] then
        pending[b][q][i] := pending[b][q][i + 1];
      end;
    end;
    undefine pending[b][q][pending_count[b][q]];
    credit[q] := credit[q] - 1;
  end;
end;

-- One message stands for the activate and all reads of the bundle.
ruleset b: bank_t do
  rule "command"
    reservation[b].valid & !BankHeld(b) & hold != ACT_HOLD
  ==>
  begin
    Command(b, reservation[b].queue, reservation[b].seq);
    undefine reservation[b];
    reservation[b].valid := false;
  end;
end;

ruleset q: queue_t do
  rule "release"
    ready & window[q] > 0 & lane[q][release_head[q]].done
  ==>
  var
    s: seq_t;
  begin
    s := release_head[q];
    Release(q, s, lane[q][s]);
    lane[q][s].done := false;
    undefine lane[q][s].pointer;
    release_head[q] := (s + 1) % WINDOW;
    window[q] := window[q] - 1;
  end;
end;

-- CONTROLLER

-- Completions come back in any order.
ruleset q: queue_t; s: seq_t do
  rule "completion"
    commanded[q][s]
  ==>
  var
    pointer: tag_t;
  begin
    commanded[q][s] := false;
    pointer.queue := q;
    pointer.seq := s;
    held[q][s] := true;
    Complete(q, s, pointer, false);
  end;

  -- A stray names a tag the queue manager has not requested, and carries a
  -- pointer that no bundle holds.
  rule "stray completion"
    ready & (s + WINDOW - expected[q]) % WINDOW >= outstanding[q]
  ==>
  var
    pointer: tag_t;
  begin
    pointer.queue := q;
    pointer.seq := s;
    Complete(q, s, pointer, true);
  end;
end;

ruleset b: bank_t do
  rule "hold bank"
    hold = NO_HOLD
  ==>
  begin
    hold := BANK_HOLD;
    held_bank := b;
  end;
end;

rule "hold activates"
  hold = NO_HOLD
==>
begin
  hold := ACT_HOLD;
end;

rule "end hold"
  hold != NO_HOLD
==>
begin
  hold := NO_HOLD;
  undefine held_bank;
end;

-- CORE RESET

-- One reset a run, so the drain check below cannot be met by resetting.
rule "core reset"
  !reset_taken
==>
begin
  ClearAll();
  reset_taken := true;
end;

rule "sweep done"
  !ready
==>
begin
  ready := true;
end;

-- PROPERTIES

invariant "credit within the queue manager's grant"
  forall q: queue_t do
    credit[q] <= budget[q]
  end;

invariant "data: a completed bundle's lane holds its own pointer"
  forall q: queue_t do forall s: seq_t do
    held[q][s] ->
      (InWindow(q, s) & lane[q][s].done
       & lane[q][s].pointer.queue = q & lane[q][s].pointer.seq = s)
  end end;

invariant "occupancy within depth"
  forall b: bank_t do forall q: queue_t do
    Occupancy(b, q) <= DEPTH
  end end;

liveness "every request drains"
  intake_count = 0 & forall q: queue_t do window[q] = 0 end;
