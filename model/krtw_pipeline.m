-- ----------------------------------------------------------------------------
-- krtw_pipeline.m
-- Invalidation and fill ordering, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and fault switch
-- ============================================================================

const
  REQUESTS      : 2;
  WALKERS       : 2;
  INVALIDATIONS : 2;
  SLOTS         : 2;
  MAX_RESTARTS  : 1;

  -- 0 is the specified protocol, every other value breaks one rule:
  --   1  fills are granted between an invalidation's grant and its entry
  --   2  an explicit invalidation leaves the cached root in place
  --   3  the next invalidation waits for completion only, not for poisoned walks
  --   4  a poisoned walker restarts without draining its outstanding read
  --   5  completion does not wait for responses reserved before entry
  --   6  the walk cache is not cleared at entry
  --   7  a root or walk-cache write in the entry edge wins over the flush
  --   8  no empty slot after an invalidation
  --   9  req_ready offers the last free slot while an operation waits
  --      (binds with SLOTS = 1 only)
  FAULT         : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  request_id  : 1..REQUESTS;
  request_ref : 0..REQUESTS;
  walker_id   : 1..WALKERS;
  walker_ref  : 0..WALKERS;
  version     : 0..INVALIDATIONS;
  restarts    : 0..MAX_RESTARTS + 1;
  grant_stage : 1..3;
  rank        : 2..6;
  queue_index : 0..SLOTS - 1;
  queue_count : 0..SLOTS;
  pend_index  : 0..REQUESTS - 1;
  pend_count  : 0..REQUESTS;

  op_kind     : enum { LOOKUP, REPLAY, FILL, RESPONSE, INVAL };
  inval_kind  : enum { EXPLICIT, BASE_WRITE };
  table_level : enum { ROOT_LEVEL, MIDDLE_LEVEL, LEAF_LEVEL };
  read_stage  : enum { NO_READ, IN_REGISTER, AT_MEMORY, RETURNED };
  inval_state : enum { INV_IDLE, INV_WAITING, INV_GRANTED, INV_RUNNING, INV_DONE };

  walker_state : enum {
    IDLE, TAKE, REPLAY_REQ, REPLAY_WAIT, ROOT_CHECK, PROBE_REQ, PROBE_WAIT,
    READ_REQ, READ_WAIT, DRAIN, FILL_REQ, RESP_REQ
  };

  -- One grant stage or pipeline rank. ver is the table version of the data
  -- (range flops from R3 on for a hit), data_ver the payload word read at R4,
  -- rsv the epoch in which the response slot was reserved.
  operation : record
    valid    : boolean;
    kind     : op_kind;
    req      : request_id;
    walker   : walker_id;
    hit      : boolean;
    ver      : version;
    data_ver : version;
    rsv      : version;
  end;

  response : record
    req : request_id;
    ver : version;
    rsv : version;
  end;

  walker : record
    state    : walker_state;
    req      : request_id;
    want     : table_level;
    wver     : version;
    poisoned : boolean;
    stage    : read_stage;
    rd_level : table_level;
    rd_ver   : version;
  end;

  cache_entry : record
    valid : boolean;
    ver   : version;
  end;

  table_response : record
    valid  : boolean;
    walker : walker_id;
    failed : boolean;
  end;

  chip : record
    -- Request side and pipeline
    req_ready    : boolean;
    r1           : operation;
    grant        : array [grant_stage] of operation;
    ranks        : array [rank] of operation;
    queue        : array [queue_index] of response;
    queue_used   : queue_count;

    -- Range cache, one entry
    entry        : cache_entry;
    payload_ver  : version;

    -- Miss path
    pending      : array [pend_index] of request_id;
    pending_used : pend_count;
    walkers      : array [walker_id] of walker;
    op_select    : walker_ref;
    op_last      : walker_id;
    table_owner  : walker_ref;
    table_last   : walker_id;
    pin          : table_response;
    walk_cache   : cache_entry;
    root_cache   : cache_entry;

    -- Invalidation control
    inv_state    : inval_state;
    inv_kind     : inval_kind;
    inv_r4_seen  : boolean;

    -- Reference state, not in the design
    epoch        : version;
    started      : version;
    r4_fence     : version;
    done_fence   : version;
    sent         : request_ref;
    answered     : array [request_id] of boolean;
    restart_count : array [request_id] of restarts;
  end;

var
  s : chip;

-- ============================================================================
-- Helpers
-- ============================================================================

function holds_slot(op : operation) : boolean;
begin
  return op.valid & op.kind != INVAL;
end;

function reservations(c : chip) : 0..3 * SLOTS + 12;
var n : 0..3 * SLOTS + 12;
begin
  n := c.queue_used;
  if holds_slot(c.r1) then n := n + 1; endif;
  for g : grant_stage do
    if holds_slot(c.grant[g]) then n := n + 1; endif;
  endfor;
  for k : rank do
    if holds_slot(c.ranks[k]) then n := n + 1; endif;
  endfor;
  return n;
end;

function free_slots(c : chip) : 0..SLOTS;
begin
  assert reservations(c) <= SLOTS "more response slots reserved than exist";
  return SLOTS - reservations(c);
end;

function old_responses_pending(c : chip) : boolean;
begin
  if holds_slot(c.r1) & c.r1.rsv < c.epoch then return true; endif;
  for g : grant_stage do
    if holds_slot(c.grant[g]) & c.grant[g].rsv < c.epoch then return true; endif;
  endfor;
  for k : rank do
    if holds_slot(c.ranks[k]) & c.ranks[k].rsv < c.epoch then return true; endif;
  endfor;
  for i : queue_index do
    if i < c.queue_used & c.queue[i].rsv < c.epoch then return true; endif;
  endfor;
  return false;
end;

function old_reads_pending(c : chip) : boolean;
begin
  return exists w : walker_id do
    (c.walkers[w].stage = IN_REGISTER | c.walkers[w].stage = AT_MEMORY)
    & c.walkers[w].rd_ver < c.epoch
  endexists;
end;

function poisoned_busy(c : chip) : boolean;
begin
  return exists w : walker_id do c.walkers[w].poisoned endexists;
end;

function inval_busy(c : chip) : boolean;
begin
  if c.inv_state != INV_IDLE & c.inv_state != INV_DONE then return true; endif;
  return FAULT != 3 & poisoned_busy(c);
end;

function inval_in_grant_stages(c : chip) : boolean;
begin
  return exists g : grant_stage do c.grant[g].valid & c.grant[g].kind = INVAL endexists;
end;

function claims_empty_slot(op : operation) : boolean;
begin
  if !op.valid then return false; endif;
  if op.kind = FILL then return true; endif;
  return op.kind = INVAL & FAULT != 8;
end;

function requesting(st : walker_state) : boolean;
begin
  return st = REPLAY_REQ | st = FILL_REQ | st = RESP_REQ;
end;

function read_outstanding(st : read_stage) : boolean;
begin
  return st != NO_READ;
end;

procedure clear_op(var op : operation);
begin
  undefine op;
  op.valid := false;
end;

procedure set_idle(var wk : walker);
begin
  assert wk.stage = NO_READ "walker left with a table read outstanding";
  undefine wk;
  wk.state := IDLE;
  wk.poisoned := false;
  wk.stage := NO_READ;
end;

procedure restart_walk(var wk : walker);
begin
  wk.state := ROOT_CHECK;
  undefine wk.want;
  undefine wk.wver;
end;

procedure use_version(var wk : walker; v : version);
begin
  if isundefined(wk.wver) then
    wk.wver := v;
  else
    assert wk.wver = v "walk mixes two versions of the table";
  endif;
end;

procedure push_response(var c : chip; r : request_id; v : version; rsv : version);
begin
  assert c.queue_used < SLOTS "response written without a reserved slot";
  c.queue[c.queue_used].req := r;
  c.queue[c.queue_used].ver := v;
  c.queue[c.queue_used].rsv := rsv;
  c.queue_used := c.queue_used + 1;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- Inputs for the edge: a request at the west pins, resp_ready, tbl_req_ready,
-- the table port answering one walker (with or without a read error) and
-- the fabric manager starting an invalidation.
ruleset send : boolean; take : boolean; port_ready : boolean;
        answer : walker_ref; read_error : boolean; start : 0..2 do
rule "clock edge"
  (send -> (s.req_ready & s.sent < REQUESTS))
  & (take -> s.queue_used > 0)
  & (port_ready -> s.table_owner != 0)
  & (answer != 0 -> s.walkers[answer].stage = AT_MEMORY)
  & (read_error -> answer != 0)
  & (start != 0 -> (s.started < INVALIDATIONS & !inval_busy(s)))
==>
var n : chip;
var op : operation;
var head : response;
var w : walker_ref;
var inv_enter : boolean;
var inv_grant : boolean;
var complete : boolean;
var fence : version;
var slot_claimed : boolean;
var root_write : boolean;
var walk_write : boolean;
var write_ver : version;
begin
  n := s;
  inv_enter := s.grant[3].valid & s.grant[3].kind = INVAL;
  root_write := false;
  walk_write := false;

  -- Completion
  complete := s.inv_state = INV_RUNNING & s.inv_r4_seen & !old_reads_pending(s)
              & (FAULT = 5 | !old_responses_pending(s));
  fence := s.done_fence;
  if complete then
    fence := s.epoch;
    n.inv_state := INV_DONE;
    n.done_fence := s.epoch;
  endif;

  -- Response port
  if take then
    head := s.queue[0];
    assert !s.answered[head.req] "request answered twice";
    assert head.ver >= fence "response after completion uses a table read from before the invalidation";
    n.answered[head.req] := true;
    for i : queue_index do
      if i + 1 < s.queue_used then n.queue[i] := s.queue[i + 1]; endif;
    endfor;
    n.queue_used := s.queue_used - 1;
    undefine n.queue[n.queue_used];
  endif;

  -- R7, response queue write
  op := s.ranks[6];
  if op.valid then
    push_response(n, op.req, op.ver, op.rsv);
  endif;

  -- R6, miss to pending buffer, replay result to its walker
  op := s.ranks[5];
  clear_op(n.ranks[6]);
  if op.valid then
    switch op.kind
    case LOOKUP:
      if op.hit then
        n.ranks[6] := op;
      else
        assert n.pending_used < REQUESTS "pending buffer overflow";
        n.pending[n.pending_used] := op.req;
        n.pending_used := n.pending_used + 1;
      endif;

    case REPLAY:
      w := op.walker;
      assert s.walkers[w].state = REPLAY_WAIT & s.walkers[w].req = op.req "replay result for a walker that is not waiting";
      if op.hit then
        set_idle(n.walkers[w]);
        n.ranks[6] := op;
      else
        restart_walk(n.walkers[w]);
      endif;

    case FILL, RESPONSE:
      n.ranks[6] := op;

    else
    endswitch;
  endif;

  -- R5, hit or miss
  op := s.ranks[4];
  if op.valid then
    if op.kind = LOOKUP | op.kind = REPLAY then
      if op.hit then
        assert op.ver = op.data_ver "range and payload from different fills";
        undefine op.data_ver;
      endif;
    endif;
  endif;
  n.ranks[5] := op;

  -- R4, payload read, fill and invalidation write the entry
  op := s.ranks[3];
  if op.valid then
    switch op.kind
    case LOOKUP, REPLAY:
      if op.hit then op.data_ver := s.payload_ver; endif;

    case FILL:
      assert op.ver >= s.r4_fence "fill from an old table written after an invalidation cleared the range";
      n.entry.valid := true;
      n.entry.ver := op.ver;
      n.payload_ver := op.ver;

    case INVAL:
      assert s.inv_state = INV_RUNNING & !s.inv_r4_seen "invalidation at R4 that is not running";
      n.entry.valid := false;
      undefine n.entry.ver;
      n.inv_r4_seen := true;
      n.r4_fence := s.epoch;

    else
    endswitch;
  endif;
  n.ranks[4] := op;

  -- R3, entry compare
  op := s.ranks[2];
  if op.valid & (op.kind = LOOKUP | op.kind = REPLAY) then
    op.hit := s.entry.valid;
    if op.hit then op.ver := s.entry.ver; endif;
  endif;
  n.ranks[3] := op;

  -- R2, operation select
  assert !(s.grant[3].valid & s.r1.valid) "two operations for one R2 slot";
  if s.grant[3].valid then
    n.ranks[2] := s.grant[3];
  else
    n.ranks[2] := s.r1;
    if FAULT != 8 then
      assert !(s.r1.valid & s.ranks[2].valid & (s.ranks[2].kind = FILL | s.ranks[2].kind = INVAL))
        "lookup directly behind a fill or invalidation";
    endif;
  endif;

  -- R1, request accepted
  clear_op(n.r1);
  if send then
    n.sent := s.sent + 1;
    n.r1.valid := true;
    n.r1.kind := LOOKUP;
    n.r1.req := n.sent;
  endif;

  -- Grants
  slot_claimed := claims_empty_slot(s.grant[1]);
  inv_grant := s.inv_state = INV_WAITING & !slot_claimed;
  n.grant[3] := s.grant[2];
  n.grant[2] := s.grant[1];
  clear_op(n.grant[1]);

  if inv_grant then
    n.grant[1].valid := true;
    n.grant[1].kind := INVAL;
    n.inv_state := INV_GRANTED;
  elsif s.op_select != 0 & !slot_claimed & free_slots(s) >= 1 then
    w := s.op_select;
    if !(inval_in_grant_stages(s)
         & !(FAULT = 1 & s.walkers[w].state = FILL_REQ
             & !(s.grant[3].valid & s.grant[3].kind = INVAL))) then
      n.grant[1].valid := true;
      n.grant[1].req := s.walkers[w].req;
      n.grant[1].walker := w;
      switch s.walkers[w].state
      case REPLAY_REQ:
        n.grant[1].kind := REPLAY;
        n.walkers[w].state := REPLAY_WAIT;
      case FILL_REQ:
        n.grant[1].kind := FILL;
        n.grant[1].ver := s.walkers[w].wver;
        set_idle(n.walkers[w]);
      case RESP_REQ:
        n.grant[1].kind := RESPONSE;
        n.grant[1].ver := s.walkers[w].wver;
        set_idle(n.walkers[w]);
      else
        error "operation presented by a walker that is not requesting";
      endswitch;
      n.op_select := 0;
      n.op_last := w;
    endif;
  endif;

  -- Pending buffer read, lowest idle walker takes the oldest miss
  if s.pending_used > 0 then
    w := 0;
    for v : walker_id do
      if w = 0 & s.walkers[v].state = IDLE then w := v; endif;
    endfor;
    if w != 0 then
      n.walkers[w].state := TAKE;
      n.walkers[w].req := s.pending[0];
      for i : pend_index do
        if i + 1 < n.pending_used then n.pending[i] := n.pending[i + 1]; endif;
      endfor;
      n.pending_used := n.pending_used - 1;
      undefine n.pending[n.pending_used];
    endif;
  endif;

  -- Walker steps without the table port
  for v : walker_id do
    switch s.walkers[v].state
    case TAKE:
      n.walkers[v].state := REPLAY_REQ;

    case ROOT_CHECK:
      if s.root_cache.valid then
        use_version(n.walkers[v], s.root_cache.ver);
        n.walkers[v].state := PROBE_REQ;
      else
        n.walkers[v].want := ROOT_LEVEL;
        n.walkers[v].state := READ_REQ;
      endif;

    case PROBE_WAIT:
      if s.walk_cache.valid then
        use_version(n.walkers[v], s.walk_cache.ver);
        n.walkers[v].want := LEAF_LEVEL;
      else
        n.walkers[v].want := MIDDLE_LEVEL;
      endif;
      n.walkers[v].state := READ_REQ;

    else
    endswitch;
  endfor;

  -- Table response, one edge after the pin register
  if s.pin.valid then
    w := s.pin.walker;
    if !(s.walkers[w].stage = RETURNED
         & (s.walkers[w].state = READ_WAIT | s.walkers[w].state = DRAIN)) then
      error "table response to a walker that is not waiting";
    endif;
    n.walkers[w].stage := NO_READ;
    undefine n.walkers[w].rd_level;
    undefine n.walkers[w].rd_ver;

    if s.walkers[w].state = DRAIN then
      restart_walk(n.walkers[w]);
    else
      assert s.walkers[w].want = s.walkers[w].rd_level "table response for another level";
      write_ver := s.walkers[w].rd_ver;
      use_version(n.walkers[w], write_ver);
      if s.pin.failed then
        n.walkers[w].state := RESP_REQ;
      else
        switch s.walkers[w].rd_level
        case ROOT_LEVEL:
          root_write := true;
          n.walkers[w].state := PROBE_REQ;
        case MIDDLE_LEVEL:
          walk_write := true;
          n.walkers[w].want := LEAF_LEVEL;
          n.walkers[w].state := READ_REQ;
        case LEAF_LEVEL:
          n.walkers[w].state := FILL_REQ;
        endswitch;
      endif;
    endif;
  endif;

  -- Walk-cache port, a write wins over a probe
  if !walk_write then
    w := 0;
    for v : walker_id do
      if w = 0 & s.walkers[v].state = PROBE_REQ then w := v; endif;
    endfor;
    if w != 0 then n.walkers[w].state := PROBE_WAIT; endif;
  endif;

  -- Table request register
  if s.table_owner != 0 & port_ready then
    n.walkers[s.table_owner].stage := AT_MEMORY;
    n.table_owner := 0;
  endif;
  if n.table_owner = 0 then
    w := 0;
    for i : walker_id do
      if w = 0 & s.walkers[(s.table_last + i - 1) % WALKERS + 1].state = READ_REQ then
        w := (s.table_last + i - 1) % WALKERS + 1;
      endif;
    endfor;
    if w != 0 then
      assert s.walkers[w].stage = NO_READ "second table read outstanding on one walker ID";
      n.walkers[w].state := READ_WAIT;
      n.walkers[w].stage := IN_REGISTER;
      n.walkers[w].rd_level := s.walkers[w].want;
      n.walkers[w].rd_ver := s.epoch;
      n.table_owner := w;
      n.table_last := w;
    endif;
  endif;

  -- Table port answer into the pin register
  undefine n.pin;
  n.pin.valid := false;
  if answer != 0 then
    n.walkers[answer].stage := RETURNED;
    n.pin.valid := true;
    n.pin.walker := answer;
    n.pin.failed := read_error;
  endif;

  -- Cache writes
  if root_write then
    n.root_cache.valid := true;
    n.root_cache.ver := write_ver;
  endif;
  if walk_write then
    n.walk_cache.valid := true;
    n.walk_cache.ver := write_ver;
  endif;

  -- Invalidation entry
  if inv_enter then
    n.epoch := s.epoch + 1;
    n.inv_state := INV_RUNNING;
    n.inv_r4_seen := false;

    if FAULT != 6 then
      undefine n.walk_cache;
      n.walk_cache.valid := false;
    endif;
    if !(FAULT = 2 & s.inv_kind = EXPLICIT) then
      undefine n.root_cache;
      n.root_cache.valid := false;
    endif;
    if FAULT = 7 then
      if root_write then n.root_cache.valid := true; n.root_cache.ver := write_ver; endif;
      if walk_write then n.walk_cache.valid := true; n.walk_cache.ver := write_ver; endif;
    endif;
  endif;

  if n.root_cache.valid & !(s.root_cache.valid & s.root_cache.ver = n.root_cache.ver) then
    assert n.root_cache.ver = n.epoch "root from an old table installed after a flush";
  endif;
  if n.walk_cache.valid & !(s.walk_cache.valid & s.walk_cache.ver = n.walk_cache.ver) then
    assert n.walk_cache.ver = n.epoch "walk-cache entry from an old table written after a clear";
  endif;

  -- Poisoning
  if inv_enter then
    for v : walker_id do
      if s.walkers[v].state != IDLE & n.walkers[v].state != IDLE then
        n.walkers[v].poisoned := true;
        if !(s.walkers[v].state = TAKE | s.walkers[v].state = REPLAY_REQ
             | s.walkers[v].state = REPLAY_WAIT) then
          assert n.restart_count[n.walkers[v].req] < MAX_RESTARTS + 1 "restart count overflow";
          n.restart_count[n.walkers[v].req] := n.restart_count[n.walkers[v].req] + 1;
          assert n.restart_count[n.walkers[v].req] <= MAX_RESTARTS "walk restarted more often than the hold allows";
          restart_walk(n.walkers[v]);
          if read_outstanding(n.walkers[v].stage) & FAULT != 4 then
            n.walkers[v].state := DRAIN;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- Operation presented to the grant, held until granted
  if n.op_select != 0 & !requesting(n.walkers[n.op_select].state) then
    n.op_select := 0;
  endif;
  if n.op_select = 0 then
    w := 0;
    for i : walker_id do
      if w = 0
         & requesting(s.walkers[(n.op_last + i - 1) % WALKERS + 1].state)
         & requesting(n.walkers[(n.op_last + i - 1) % WALKERS + 1].state) then
        w := (n.op_last + i - 1) % WALKERS + 1;
      endif;
    endfor;
    n.op_select := w;
  endif;

  -- Fabric manager
  if start != 0 then
    n.started := s.started + 1;
    n.inv_state := INV_WAITING;
    if start = 1 then n.inv_kind := EXPLICIT; else n.inv_kind := BASE_WRITE; endif;
  endif;

  -- req_ready for the next edge, a waiting operation keeps the last free slot
  n.req_ready := !n.grant[2].valid & !claims_empty_slot(n.grant[3])
                 & free_slots(n) >= 1 + ((n.op_select != 0 & FAULT != 9) ? 1 : 0);

  -- Reservation epoch of this edge
  if n.r1.valid then n.r1.rsv := n.epoch; endif;
  if n.grant[1].valid & n.grant[1].kind != INVAL then n.grant[1].rsv := n.epoch; endif;

  for v : walker_id do
    if n.walkers[v].state = IDLE then n.walkers[v].poisoned := false; endif;
  endfor;

  s := n;
end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  undefine s;
  s.req_ready := false;
  clear_op(s.r1);
  for g : grant_stage do clear_op(s.grant[g]); endfor;
  for k : rank do clear_op(s.ranks[k]); endfor;
  s.queue_used := 0;
  s.entry.valid := false;
  s.pending_used := 0;
  for w : walker_id do
    s.walkers[w].state := IDLE;
    s.walkers[w].poisoned := false;
    s.walkers[w].stage := NO_READ;
  endfor;
  s.op_select := 0;
  s.op_last := WALKERS;
  s.table_owner := 0;
  s.table_last := WALKERS;
  s.pin.valid := false;
  s.walk_cache.valid := false;
  s.root_cache.valid := false;
  s.inv_state := INV_IDLE;
  s.inv_r4_seen := false;
  s.epoch := 0;
  s.started := 0;
  s.r4_fence := 0;
  s.done_fence := 0;
  s.sent := 0;
  for r : request_id do
    s.answered[r] := false;
    s.restart_count[r] := 0;
  endfor;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one walker per request"
  forall a : walker_id do forall b : walker_id do
    (a != b & s.walkers[a].state != IDLE & s.walkers[b].state != IDLE)
    -> s.walkers[a].req != s.walkers[b].req
  endforall endforall;

invariant "parked request not also held by a walker"
  forall w : walker_id do forall i : pend_index do
    (s.walkers[w].state != IDLE & i < s.pending_used) -> s.pending[i] != s.walkers[w].req
  endforall endforall;

invariant "at most one table read in the request register"
  forall w : walker_id do
    s.walkers[w].stage = IN_REGISTER -> s.table_owner = w
  endforall;

invariant "no stale range-cache entry after completion"
  s.entry.valid -> s.entry.ver >= s.done_fence;

invariant "no stale root after completion"
  s.root_cache.valid -> s.root_cache.ver >= s.done_fence;

invariant "no stale walk-cache entry after completion"
  s.walk_cache.valid -> s.walk_cache.ver >= s.done_fence;

invariant "reservations within the response queue"
  reservations(s) <= SLOTS;

liveness "every request answered"
  forall r : request_id do s.answered[r] endforall;
