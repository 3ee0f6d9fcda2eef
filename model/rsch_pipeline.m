-- SIZES

const
  QUEUES: 2;
  BANKS: 2;
  WINDOW: 4;            -- sequence numbers, and bundles per queue, request to release
  LAP: 8;               -- positions; a completion's done bit is their top bit inverted
  DEPTH: 2;             -- slots per (bank, queue)
  FIFO: 2;
  READY_LIMIT: 0;       -- input register and FIFO together, FIFO less two as in the block
  FLIGHT: 2;            -- bundles between selection and last read
  AGE_LIMIT: 1;
  SWEEP: 2;             -- one scoreboard word a cycle
  MOST_REQUESTS: 5;     -- requests on one queue in a run
  BUDGET: 5;            -- credit queue 0 may hold, granted less released
  SIDE_BUDGET: 1;       -- the same for queue 1

type
  queue_t: 0..QUEUES-1;
  bank_t: 0..BANKS-1;
  seq_t: 0..WINDOW-1;
  position_t: 0..LAP-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  window_t: 0..WINDOW;
  credit_t: 0..BUDGET;
  total_t: 0..MOST_REQUESTS;

  request_t: record
    queue: queue_t;
    bank: bank_t;
  end;

  -- The controller hands each bundle the pointer named after its queue and
  -- position, so a stale lane and a mixed-up lane both show.
  pointer_t: record
    valid: boolean;
    queue: queue_t;
    position: position_t;
  end;

  lane_t: record
    done: boolean;
    pointer: pointer_t;
  end;

  entry_t: record
    valid: boolean;
    queue: queue_t;
    slot: slot_t;
    seq: seq_t;
  end;

  port_op_t: enum { IDLE, READ, WRITE };

  port_t: record
    op: port_op_t;
    queue: queue_t;
    slot: slot_t;
    seq: seq_t;
  end;

  pick_t: record
    valid: boolean;
    queue: queue_t;
  end;

  request_pin_t: record
    valid: boolean;
    queue: queue_t;
    bank: bank_t;
  end;

  -- seq is the entry seen at match time, kept to check the read (R2)
  reservation_t: record
    valid: boolean;
    queue: queue_t;
    slot: slot_t;
    seq: seq_t;
  end;

  selected_t: record
    valid: boolean;
    stage: 1..3;
    bank: bank_t;
    queue: queue_t;
    slot: slot_t;
    seq: seq_t;                                  -- expected, then as read
  end;

  bundle_t: record
    bank: bank_t;
    queue: queue_t;
    seq: seq_t;
  end;

  completion_t: record
    valid: boolean;
    queue: queue_t;
    seq: seq_t;
    pointer: pointer_t;
    stray: boolean;
  end;

  lane_write_t: record
    valid: boolean;
    queue: queue_t;
    seq: seq_t;
    lane: lane_t;
  end;

  scan_t: record
    valid: boolean;
    queue: queue_t;
    lane: lane_t;
  end;

  -- Only bank 0 is ever held alone, which keeps the hold run short.
  hold_t: enum { NO_HOLD, HOLD_BANK_0, HOLD_ACT };

var
  -- TIMEBASE
  sweep: 0..SWEEP;
  phase: 0..3;
  slot_parity: 0..1;                             -- slot mod 2, the queue and bank pointer
  rq_ready: boolean;

  -- INTAKE
  input: request_pin_t;
  fifo: array [0..FIFO-1] of request_t;
  fifo_count: 0..FIFO;
  seq_next: array [queue_t] of seq_t;
  window: array [queue_t] of window_t;

  -- BANK SLICES
  write_buffer: array [bank_t] of entry_t;
  sram_port: array [bank_t] of port_t;
  sram: array [bank_t] of array [queue_t] of array [slot_t] of seq_t;   -- undefined once read
  match_head: array [bank_t] of array [queue_t] of slot_t;
  match_count: array [bank_t] of array [queue_t] of count_t;
  occupancy: array [bank_t] of array [queue_t] of count_t;

  -- WEIGHTS
  credit_in: pick_t;
  credit: array [queue_t] of credit_t;
  age: array [queue_t] of 0..AGE_LIMIT;
  first_queue: queue_t;                          -- registered precedence of the slot

  -- MATCHER
  grant: array [bank_t] of pick_t;
  paired: array [bank_t] of pick_t;

  -- COMMAND BUILDER
  reservation: array [bank_t] of reservation_t;
  older: bank_t;                                 -- defined while both banks hold one
  since_select: 0..3;
  selected: selected_t;
  flight: array [0..FLIGHT-1] of bundle_t;
  flight_count: 0..FLIGHT;

  -- SCOREBOARD
  lane: array [queue_t] of array [seq_t] of lane_t;
  completion_in: completion_t;
  lane_write: lane_write_t;
  mark: array [queue_t] of boolean;
  scan_pointer: queue_t;
  scan: array [1..3] of scan_t;
  release_count: array [queue_t] of position_t;

  -- CONTROLLER
  hold: hold_t;                                  -- hold register, the pins a cycle late
  may_hold: boolean;
  stray_left: boolean;                           -- one stray completion a run
  commanded: array [queue_t] of array [seq_t] of boolean;

  -- QUEUE MANAGER
  requests: array [queue_t] of total_t;          -- to send in this run
  granted: array [queue_t] of total_t;
  sent: array [queue_t] of total_t;
  released: array [queue_t] of total_t;
  completed: array [queue_t] of array [seq_t] of boolean;   -- completion sent, not released
  progressed: boolean;                           -- a bundle moved on in the last cycle

-- ENCODING OF A CYCLE'S INPUT EVENT

const
  EVENT_NONE: 0;
  EVENT_REQUEST: 1;                              -- 1 + 2 * queue + bank
  EVENT_CREDIT: 5;                               -- 5 + queue
  EVENT_COMPLETION: 7;                           -- 7 + WINDOW * queue + seq
  EVENT_HOLD: 15;                                -- 15 + hold_t, the new hold pins
  EVENT_STRAY: 18;                               -- 18 + WINDOW * queue + seq
  EVENTS: 26;

-- HELPERS

function Budget(q: queue_t): credit_t;
begin
  return (q = 0 ? BUDGET : SIDE_BUDGET);
end;

function HoldPins(n: 0..2): hold_t;
begin
  switch n
    case 0: return NO_HOLD;
    case 1: return HOLD_BANK_0;
    else return HOLD_ACT;
  end;
end;

function LapValue(p: position_t): boolean;
begin
  return p < WINDOW;
end;

function LaneDone(l: lane_t; p: position_t): boolean;
begin
  return l.done = LapValue(p);
end;

function Distance(q: queue_t; s: seq_t): seq_t;
begin
  return (s + LAP - release_count[q]) % WINDOW;
end;

function Position(q: queue_t; s: seq_t): position_t;
begin
  return (release_count[q] + Distance(q, s)) % LAP;
end;

function BankHeld(b: bank_t): boolean;
begin
  return hold = HOLD_BANK_0 & b = 0;
end;

function Busy(b: bank_t): boolean;
begin
  if selected.valid & selected.bank = b then
    return true;
  end;
  for i := 0 to FLIGHT - 1 do
    if i < flight_count then
      if flight[i].bank = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function Free(b: bank_t): boolean;
begin
  return !reservation[b].valid & !Busy(b) & !BankHeld(b);
end;

function QueuePaired(q: queue_t): boolean;
begin
  return exists b: bank_t do paired[b].valid & paired[b].queue = q end;
end;

function InScan(q: queue_t): boolean;
begin
  return exists k: 1..3 do scan[k].valid & scan[k].queue = q end;
end;

-- QUEUE MANAGER CHECKS

procedure Release(q: queue_t; p: pointer_t);
var
  own: position_t;
begin
  own := released[q] % LAP;
  assert p.valid & p.queue = q "ownership: release carries no pointer of the queue";
  assert (p.position + LAP - own) % LAP < sent[q] - released[q]
         & completed[q][p.position % WINDOW]
         "ownership: pointer not held by an outstanding bundle";
  assert p.position = own "order: bundle released out of sequence";
  assert p.position = release_count[q] "data: pointer of another bundle";

  completed[q][p.position % WINDOW] := false;
  released[q] := released[q] + 1;
end;

-- ONE CYCLE

procedure Clock(event: 0..EVENTS-1; issue: boolean);
var
  request: request_pin_t;
  credit_pin: pick_t;
  completion_pin: completion_t;
  hold_pin: hold_t;

  select: record valid: boolean; bank: bank_t; end;
  legal0: boolean;
  legal1: boolean;
  allocate: boolean;
  head: request_t;
  new_entry: entry_t;
  new_grant: array [bank_t] of pick_t;
  accepted: array [bank_t] of pick_t;
  picked: pick_t;
  release: boolean;
  releasing: queue_t;
  checked: lane_write_t;
  read_lane: lane_t;
  entering: boolean;
  q: queue_t;
  b: bank_t;
  s: seq_t;
  p: position_t;
  rise: array [bank_t] of array [queue_t] of 0..1;
  rank: array [0..1] of queue_t;
  both_new: boolean;
  rank_age: array [queue_t] of 0..AGE_LIMIT;
  occupied: 0..FIFO+1;
  progress: boolean;
begin
  progress := false;

  -- INPUT PINS
  undefine request;
  request.valid := false;
  undefine credit_pin;
  credit_pin.valid := false;
  undefine completion_pin;
  completion_pin.valid := false;
  hold_pin := hold;
  if event >= EVENT_REQUEST & event < EVENT_CREDIT then
    request.valid := true;
    request.queue := (event - EVENT_REQUEST) / 2;
    request.bank := (event - EVENT_REQUEST) % 2;
    sent[request.queue] := sent[request.queue] + 1;
  elsif event >= EVENT_CREDIT & event < EVENT_COMPLETION then
    credit_pin.valid := true;
    credit_pin.queue := event - EVENT_CREDIT;
    granted[credit_pin.queue] := granted[credit_pin.queue] + 1;
  elsif event >= EVENT_STRAY then
    completion_pin.valid := true;
    completion_pin.queue := (event - EVENT_STRAY) / WINDOW;
    completion_pin.seq := (event - EVENT_STRAY) % WINDOW;
    undefine completion_pin.pointer;
    completion_pin.pointer.valid := false;
    completion_pin.stray := true;
    stray_left := false;
  elsif event >= EVENT_COMPLETION & event < EVENT_HOLD then
    q := (event - EVENT_COMPLETION) / WINDOW;
    s := (event - EVENT_COMPLETION) % WINDOW;
    completion_pin.valid := true;
    completion_pin.queue := q;
    completion_pin.seq := s;
    completion_pin.pointer.valid := true;
    completion_pin.pointer.queue := q;
    completion_pin.pointer.position :=
      (released[q] + (s + LAP - released[q] % WINDOW) % WINDOW) % LAP;
    completion_pin.stray := false;
    commanded[q][s] := false;
    completed[q][s] := true;
  elsif event >= EVENT_HOLD & event < EVENT_STRAY then
    hold_pin := HoldPins(event - EVENT_HOLD);
  end;

  -- SWEEP
  -- cr_ and cp_ are ignored and nothing is sent until the sweep ends.
  if sweep > 0 then
    for i: seq_t do
      lane[SWEEP - sweep][i].done := false;
      undefine lane[SWEEP - sweep][i].pointer;
      lane[SWEEP - sweep][i].pointer.valid := false;
    end;
    sweep := sweep - 1;
    if sweep = 0 then
      phase := 0;
      slot_parity := 0;
      rq_ready := true;
    end;
    hold := hold_pin;
    progressed := false;
    return;
  end;

  -- SELECTION
  undefine select;
  select.valid := false;
  if since_select = 3 & hold != HOLD_ACT & !selected.valid
     & flight_count < FLIGHT then
    legal0 := reservation[0].valid & !BankHeld(0);
    legal1 := reservation[1].valid & !BankHeld(1);
    select.valid := legal0 | legal1;
    if legal0 & legal1 then
      select.bank := older;
    elsif legal0 then
      select.bank := 0;
    elsif legal1 then
      select.bank := 1;
    end;
  end;

  -- INTAKE HEAD
  allocate := false;
  undefine new_entry;
  new_entry.valid := false;
  if fifo_count > 0 then
    head := fifo[0];
    q := head.queue;
    b := head.bank;
    if occupancy[b][q] < DEPTH & window[q] < WINDOW
       & !write_buffer[b].valid & sram_port[b].op != WRITE then
      allocate := true;
      new_entry.valid := true;
      new_entry.queue := q;
      new_entry.slot := (match_head[b][q] + match_count[b][q]) % DEPTH;
      new_entry.seq := seq_next[q];
    end;
  end;

  -- MATCHER
  for k: bank_t do
    undefine new_grant[k];
    new_grant[k].valid := false;
    undefine accepted[k];
    accepted[k].valid := false;
  end;
  rank[0] := first_queue;
  rank[1] := 1 - first_queue;
  if phase = 0 | phase = 2 then
    for k: bank_t do
      if Free(k) & (phase = 0 | !paired[k].valid) then
        for r := 0 to 1 do
          q := rank[r];
          if !new_grant[k].valid & (phase = 0 | !QueuePaired(q))
             & match_count[k][q] > 0 & credit[q] > 0 then
            new_grant[k].valid := true;
            new_grant[k].queue := q;
          end;
        end;
      end;
    end;
  else
    for j: queue_t do
      for r := 0 to BANKS - 1 do
        b := (slot_parity + r) % BANKS;
        if grant[b].valid & grant[b].queue = j
           & !(exists k: bank_t do accepted[k].valid & accepted[k].queue = j end) then
          accepted[b].valid := true;
          accepted[b].queue := j;
        end;
      end;
    end;
  end;

  -- RELEASE SCAN
  undefine picked;
  picked.valid := false;
  for r := 0 to QUEUES - 1 do
    q := (scan_pointer + r) % QUEUES;
    if !picked.valid & mark[q] & !InScan(q)
       & !(completion_in.valid & completion_in.queue = q) then
      picked.valid := true;
      picked.queue := q;
    end;
  end;
  release := false;
  if scan[3].valid then
    releasing := scan[3].queue;
    release := LaneDone(scan[3].lane, release_count[releasing]);
  end;

  -- COMPLETION WINDOW CHECK
  undefine checked;
  checked.valid := false;
  if completion_in.valid then
    q := completion_in.queue;
    s := completion_in.seq;
    if Distance(q, s) < window[q] then
      assert !completion_in.stray "stray completion taken";
      p := Position(q, s);
      checked.valid := true;
      checked.queue := q;
      checked.seq := s;
      checked.lane.done := LapValue(p);
      checked.lane.pointer := completion_in.pointer;
    else
      assert completion_in.stray
             "completion from the controller for a tag that is not outstanding";
    end;
  end;

  -- SCOREBOARD MACRO
  undefine read_lane;
  if scan[1].valid then
    assert !(lane_write.valid & lane_write.queue = scan[1].queue)
           "scoreboard word read in the cycle it is written";
    read_lane := lane[scan[1].queue][release_count[scan[1].queue] % WINDOW];
  end;
  if lane_write.valid then
    lane[lane_write.queue][lane_write.seq] := lane_write.lane;
    progress := true;
  end;

  -- RELEASE
  if release then
    progress := true;
    Release(releasing, scan[3].lane.pointer);
    release_count[releasing] := (release_count[releasing] + 1) % LAP;
    window[releasing] := window[releasing] - 1;
  end;

  -- SCAN PIPELINE AND MARKS
  scan[3] := scan[2];
  scan[2] := scan[1];
  if scan[2].valid then
    scan[2].lane := read_lane;
  end;
  undefine scan[1];
  scan[1].valid := false;
  if picked.valid then
    scan[1].valid := true;
    scan[1].queue := picked.queue;
    mark[picked.queue] := false;
    scan_pointer := (picked.queue + 1) % QUEUES;
  end;
  if release then
    mark[releasing] := true;
  end;
  if checked.valid then
    mark[checked.queue] := true;
  end;
  lane_write := checked;
  progress := progress | checked.valid;
  completion_in := completion_pin;

  -- REQUEST SRAM PORTS
  for k: bank_t do
    for j: queue_t do
      rise[k][j] := 0;
    end;
    switch sram_port[k].op
      case WRITE:
        assert isundefined(sram[k][sram_port[k].queue][sram_port[k].slot])
               "R14: write over an entry not yet read";
        sram[k][sram_port[k].queue][sram_port[k].slot] := sram_port[k].seq;
        rise[k][sram_port[k].queue] := 1;
        progress := true;
      case READ:
        assert selected.valid & selected.stage = 1 & selected.bank = k
               "read without a selection";
        assert !isundefined(sram[k][sram_port[k].queue][sram_port[k].slot])
               "R2: read of a slot with no entry";
        assert sram[k][sram_port[k].queue][sram_port[k].slot] = selected.seq
               "R2: read of another entry than the reservation's";
        undefine sram[k][sram_port[k].queue][sram_port[k].slot];
      else
    end;
    undefine sram_port[k];
    sram_port[k].op := IDLE;
    if select.valid & select.bank = k then
      sram_port[k].op := READ;
      sram_port[k].queue := reservation[k].queue;
      sram_port[k].slot := reservation[k].slot;
    elsif write_buffer[k].valid then
      sram_port[k].op := WRITE;
      sram_port[k].queue := write_buffer[k].queue;
      sram_port[k].slot := write_buffer[k].slot;
      sram_port[k].seq := write_buffer[k].seq;
      undefine write_buffer[k];
      write_buffer[k].valid := false;
    end;
  end;

  -- COLUMN ISSUE
  -- The read may wait any number of cycles, which stands for tRCD and tCCD_L.
  if issue & flight_count > 0 then
    assert !commanded[flight[0].queue][flight[0].seq]
           "read for a tag already at the controller";
    commanded[flight[0].queue][flight[0].seq] := true;
    progress := true;
    for i := 0 to FLIGHT - 2 do
      if i + 1 < flight_count then
        flight[i] := flight[i + 1];
      end;
    end;
    flight_count := flight_count - 1;
    undefine flight[flight_count];
  end;

  hold := hold_pin;

  -- SELECTION PIPELINE
  entering := selected.valid & selected.stage = 3;
  if entering then
    assert flight_count < FLIGHT "flight table overflow";
    flight[flight_count].bank := selected.bank;
    flight[flight_count].queue := selected.queue;
    flight[flight_count].seq := selected.seq;
    flight_count := flight_count + 1;
    undefine selected;
    selected.valid := false;
  elsif selected.valid then
    selected.stage := selected.stage + 1;
  end;
  if since_select < 3 then
    since_select := since_select + 1;
  end;
  if select.valid then
    b := select.bank;
    selected.valid := true;
    selected.stage := 1;
    selected.bank := b;
    selected.queue := reservation[b].queue;
    selected.slot := reservation[b].slot;
    selected.seq := reservation[b].seq;
    occupancy[b][reservation[b].queue] := occupancy[b][reservation[b].queue] - 1;
    undefine reservation[b];
    reservation[b].valid := false;
    undefine older;
    since_select := 0;
    progress := true;
  end;

  -- MATCH UPDATES
  if phase = 1 then
    paired := accepted;
  end;
  if phase = 3 then
    for j: queue_t do
      rank_age[j] := age[j];
    end;
    both_new := true;
    for k: bank_t do
      if paired[k].valid | accepted[k].valid then
        q := (paired[k].valid ? paired[k].queue : accepted[k].queue);
        assert !reservation[k].valid "match on a reserved bank";
        assert !isundefined(sram[k][q][match_head[k][q]]) "R2: match of a slot with no entry";
        reservation[k].valid := true;
        reservation[k].queue := q;
        reservation[k].slot := match_head[k][q];
        reservation[k].seq := sram[k][q][match_head[k][q]];
        match_head[k][q] := (match_head[k][q] + 1) % DEPTH;
        match_count[k][q] := match_count[k][q] - 1;
        credit[q] := credit[q] - 1;
        age[q] := 0;
        rank_age[q] := 0;
        progress := true;
      elsif reservation[k].valid then
        both_new := false;
        older := k;
      end;
    end;
    if reservation[0].valid & reservation[1].valid & both_new then
      older := 0;
    end;
    for j: queue_t do
      if !(exists k: bank_t do
             (paired[k].valid & paired[k].queue = j)
             | (accepted[k].valid & accepted[k].queue = j) end)
         & credit[j] > 0 & age[j] < AGE_LIMIT
         & (exists k: bank_t do match_count[k][j] > 0 end) then
        age[j] := age[j] + 1;
      end;
    end;
    if rank_age[0] > rank_age[1] then
      first_queue := 0;
    elsif rank_age[1] > rank_age[0] then
      first_queue := 1;
    else
      first_queue := (slot_parity + 1) % QUEUES;
    end;
    undefine paired;
    for k: bank_t do
      paired[k].valid := false;
    end;
    slot_parity := (slot_parity + 1) % 2;
  end;
  grant := new_grant;

  -- COUNT RISES AFTER THE WRITE
  for k: bank_t do
    for j: queue_t do
      match_count[k][j] := match_count[k][j] + rise[k][j];
    end;
  end;

  -- CREDIT
  if credit_in.valid then
    assert credit[credit_in.queue] < BUDGET "credit saturates";
    credit[credit_in.queue] := credit[credit_in.queue] + 1;
  end;
  credit_in := credit_pin;

  -- INTAKE
  occupied := fifo_count + (input.valid ? 1 : 0);
  if allocate then
    progress := true;
    q := head.queue;
    b := head.bank;
    write_buffer[b] := new_entry;
    seq_next[q] := (seq_next[q] + 1) % WINDOW;
    occupancy[b][q] := occupancy[b][q] + 1;
    window[q] := window[q] + 1;
    fifo_count := fifo_count - 1;
    for i := 0 to FIFO - 2 do
      if i < fifo_count then
        fifo[i] := fifo[i + 1];
      end;
    end;
    undefine fifo[fifo_count];
  end;
  if input.valid then
    assert fifo_count < FIFO "intake FIFO overflow";
    fifo[fifo_count].queue := input.queue;
    fifo[fifo_count].bank := input.bank;
    fifo_count := fifo_count + 1;
  end;
  input := request;
  rq_ready := occupied <= READY_LIMIT;

  phase := (phase + 1) % 4;
  progressed := progress;
end;

-- START

function Bit(value: 0..255; n: 0..7): boolean;
var
  v: 0..255;
begin
  v := value;
  for i := 1 to n do
    v := v / 2;
  end;
  return v % 2 = 1;
end;

-- RUNS
-- The runs stay apart, so the checker explores their sum rather than their
-- product. One drives two queues against each other, one takes a queue past
-- a full window into its second lap, one lets the controller hold banks and
-- activates, and one sends a stray completion.

const
  RUN_COLLIDE: 0;
  RUN_WRAP: 1;
  RUN_HOLD: 2;
  RUN_STRAY: 3;

-- Scoreboard contents are random at power-up; the sweep must clear them.
ruleset run: RUN_COLLIDE..RUN_STRAY; noise: 0..255 do
  startstate
    switch run
      case RUN_COLLIDE:
        requests[0] := 3;
        requests[1] := 1;
      case RUN_WRAP:
        requests[0] := 5;
        requests[1] := 0;
      case RUN_STRAY:
        requests[0] := 3;
        requests[1] := 0;
      else
        requests[0] := 2;
        requests[1] := 1;
    end;
    may_hold := run = RUN_HOLD;
    stray_left := run = RUN_STRAY;

    sweep := SWEEP;
    undefine phase;
    undefine slot_parity;
    rq_ready := false;

    undefine input;
    input.valid := false;
    undefine fifo;
    fifo_count := 0;
    undefine sram;
    for b: bank_t do
      undefine write_buffer[b];
      write_buffer[b].valid := false;
      undefine sram_port[b];
      sram_port[b].op := IDLE;
      for q: queue_t do
        match_head[b][q] := 0;
        match_count[b][q] := 0;
        occupancy[b][q] := 0;
      end;
      undefine grant[b];
      grant[b].valid := false;
      undefine paired[b];
      paired[b].valid := false;
      undefine reservation[b];
      reservation[b].valid := false;
    end;

    undefine credit_in;
    credit_in.valid := false;
    first_queue := 0;
    undefine older;
    since_select := 3;
    undefine selected;
    selected.valid := false;
    undefine flight;
    flight_count := 0;

    undefine completion_in;
    completion_in.valid := false;
    undefine lane_write;
    lane_write.valid := false;
    scan_pointer := 0;
    undefine scan;
    for k: 1..3 do
      scan[k].valid := false;
    end;

    hold := NO_HOLD;
    progressed := false;

    for q: queue_t do
      seq_next[q] := 0;
      window[q] := 0;
      credit[q] := 0;
      age[q] := 0;
      mark[q] := false;
      release_count[q] := 0;
      granted[q] := 0;
      sent[q] := 0;
      released[q] := 0;
      for s: seq_t do
        lane[q][s].done := Bit(noise, q * WINDOW + s);
        undefine lane[q][s].pointer;
        lane[q][s].pointer.valid := false;
        commanded[q][s] := false;
        completed[q][s] := false;
      end;
    end;
  end;
end;

-- CYCLE

function EventAllowed(event: 0..EVENTS-1): boolean;
var
  q: queue_t;
begin
  if event = EVENT_NONE then
    return true;
  elsif event < EVENT_CREDIT then
    q := (event - EVENT_REQUEST) / 2;
    return rq_ready & sent[q] < granted[q];
  elsif event < EVENT_COMPLETION then
    q := event - EVENT_CREDIT;
    return sweep = 0 & granted[q] < requests[q]
           & granted[q] - released[q] < Budget(q);
  elsif event < EVENT_HOLD then
    return commanded[(event - EVENT_COMPLETION) / WINDOW][(event - EVENT_COMPLETION) % WINDOW];
  elsif event < EVENT_STRAY then
    return may_hold & HoldPins(event - EVENT_HOLD) != hold;
  else
    -- A stray names a tag never requested, so it cannot become outstanding
    -- before its window check.
    q := (event - EVENT_STRAY) / WINDOW;
    return stray_left & sweep = 0 & q = 0
           & ((event - EVENT_STRAY) % WINDOW + LAP - released[q] % WINDOW) % WINDOW
             >= sent[q] - released[q];
  end;
end;

ruleset event: 0..EVENTS-1; issue: boolean do
  rule "cycle"
    EventAllowed(event) & (!issue | flight_count > 0)
  ==>
  begin
    Clock(event, issue);
  end;
end;

-- PROPERTIES

invariant "a lane that looks done holds its own bundle's completion"
  sweep = 0 ->
  forall q: queue_t do forall s: seq_t do
    (Distance(q, s) < window[q] & LaneDone(lane[q][s], Position(q, s)))
    -> (lane[q][s].pointer.valid & lane[q][s].pointer.queue = q
        & lane[q][s].pointer.position = Position(q, s))
  end end;

invariant "occupancy counts every entry of the (bank, queue)"
  forall b: bank_t do forall q: queue_t do
    occupancy[b][q] <= DEPTH & match_count[b][q] <= occupancy[b][q]
  end end;

-- Requests are finite, so progress from every state means every request drains.
liveness "no state without progress while work is pending"
  progressed
  | (!input.valid & fifo_count = 0 & forall q: queue_t do window[q] = 0 end);
