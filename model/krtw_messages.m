-- ----------------------------------------------------------------------------
-- krtw_messages.m
-- Invalidation and fill ordering, message level
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and fault switch
-- ============================================================================

const
  REQUESTS      : 2;
  WALKERS       : 2;
  INVALIDATIONS : 3;
  SLOTS         : 2;
  MAX_RESTARTS  : 1;
  OPS_DEPTH     : SLOTS + 1;

  -- 0 is the specified protocol, every other value breaks one rule:
  --   1  fills are granted between an invalidation's grant and its entry
  --   2  an explicit invalidation leaves the cached root in place
  --   3  the next invalidation waits for completion only, not for poisoned walks
  --   4  a poisoned walker restarts without draining its outstanding read
  --   5  completion does not wait for responses reserved before entry
  --   6  the walk cache is not cleared at entry
  FAULT         : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  request_id  : 1..REQUESTS;
  walker_id   : 1..WALKERS;
  version     : 0..INVALIDATIONS;
  restarts    : 0..MAX_RESTARTS + 1;
  ops_index   : 0..OPS_DEPTH - 1;
  ops_count   : 0..OPS_DEPTH;
  queue_index : 0..SLOTS - 1;
  queue_count : 0..SLOTS;
  pend_index  : 0..REQUESTS - 1;
  pend_count  : 0..REQUESTS;

  op_kind     : enum { LOOKUP, REPLAY, FILL, RESPONSE, INVAL };
  inval_kind  : enum { EXPLICIT, BASE_WRITE, WINDOW_WRITE };
  table_level : enum { ROOT_LEVEL, MIDDLE_LEVEL, LEAF_LEVEL };
  read_stage  : enum { NO_READ, IN_REGISTER, AT_MEMORY };
  host_state  : enum { UNSENT, SENT, ANSWERED };
  inval_state : enum { INV_IDLE, INV_WAITING, INV_GRANTED, INV_RUNNING, INV_DONE };

  walker_state : enum {
    IDLE, REPLAY_REQ, REPLAY_WAIT, ROOT_CHECK, MIDDLE_CHECK,
    READ_REQ, READ_WAIT, DRAIN, FILL_REQ, RESP_REQ
  };

  -- ver is the table version the operation's data came from, rsv the epoch
  -- in which its response slot was reserved
  operation : record
    kind   : op_kind;
    req    : request_id;
    walker : walker_id;
    ver    : version;
    rsv    : version;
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

-- ============================================================================
-- State
-- ============================================================================

var
  host          : array [request_id] of host_state;
  restart_count : array [request_id] of restarts;

  pending       : array [pend_index] of request_id;
  pending_used  : pend_count;

  walkers       : array [walker_id] of walker;
  table_owner   : 0..WALKERS;

  granted       : array [ops_index] of operation;
  granted_used  : ops_count;
  pipe          : array [ops_index] of operation;
  pipe_used     : ops_count;
  queue         : array [queue_index] of response;
  queue_used    : queue_count;

  range_cache   : cache_entry;
  walk_cache    : cache_entry;
  root_cache    : cache_entry;

  epoch         : version;
  started       : version;
  inv_state     : inval_state;
  inv_kind      : inval_kind;
  inv_r4_seen   : boolean;
  r4_fence      : version;
  done_fence    : version;

-- ============================================================================
-- Helpers
-- ============================================================================

function reservations() : 0..3 * OPS_DEPTH;
var n : 0..3 * OPS_DEPTH;
begin
  n := queue_used;
  for i : ops_index do
    if i < granted_used & granted[i].kind != INVAL then n := n + 1; endif;
    if i < pipe_used & pipe[i].kind != INVAL then n := n + 1; endif;
  endfor;
  return n;
end;

function slot_free() : boolean;
begin
  return reservations() < SLOTS;
end;

function inval_between_grant_and_entry() : boolean;
begin
  return inv_state = INV_GRANTED;
end;

function old_responses_pending() : boolean;
begin
  for i : ops_index do
    if i < granted_used & granted[i].kind != INVAL & granted[i].rsv < epoch then return true; endif;
    if i < pipe_used & pipe[i].kind != INVAL & pipe[i].rsv < epoch then return true; endif;
  endfor;
  for i : queue_index do
    if i < queue_used & queue[i].rsv < epoch then return true; endif;
  endfor;
  return false;
end;

function old_reads_pending() : boolean;
begin
  return exists w : walker_id do
    walkers[w].stage != NO_READ & walkers[w].rd_ver < epoch
  endexists;
end;

function poisoned_busy() : boolean;
begin
  return exists w : walker_id do walkers[w].poisoned endexists;
end;

function inval_busy() : boolean;
begin
  if inv_state != INV_IDLE & inv_state != INV_DONE then return true; endif;
  return FAULT != 3 & poisoned_busy();
end;

procedure set_idle(w : walker_id);
begin
  assert walkers[w].stage = NO_READ "walker left with a table read outstanding";
  walkers[w].state := IDLE;
  walkers[w].poisoned := false;
  undefine walkers[w].req;
  undefine walkers[w].want;
  undefine walkers[w].wver;
end;

procedure restart_walk(w : walker_id);
begin
  walkers[w].state := ROOT_CHECK;
  undefine walkers[w].want;
  undefine walkers[w].wver;
end;

procedure use_version(w : walker_id; v : version);
begin
  if isundefined(walkers[w].wver) then
    walkers[w].wver := v;
  else
    assert walkers[w].wver = v "walk mixes two versions of the table";
  endif;
end;

procedure push_granted(op : operation);
begin
  assert granted_used < OPS_DEPTH "grant stages overflow";
  granted[granted_used] := op;
  granted_used := granted_used + 1;
end;

procedure push_pipe(op : operation);
begin
  assert pipe_used < OPS_DEPTH "pipeline overflow";
  pipe[pipe_used] := op;
  pipe_used := pipe_used + 1;
end;

procedure push_response(r : request_id; v : version; rsv : version);
begin
  assert queue_used < SLOTS "response written without a reserved slot";
  queue[queue_used].req := r;
  queue[queue_used].ver := v;
  queue[queue_used].rsv := rsv;
  queue_used := queue_used + 1;
end;

procedure push_pending(r : request_id);
begin
  assert pending_used < REQUESTS "pending buffer overflow";
  pending[pending_used] := r;
  pending_used := pending_used + 1;
end;

-- ============================================================================
-- Invalidation entry
-- ============================================================================

procedure poison(w : walker_id);
var r : request_id;
begin
  walkers[w].poisoned := true;
  r := walkers[w].req;

  -- Replays keep going, a miss starts the walk after entry anyway
  if walkers[w].state = REPLAY_REQ | walkers[w].state = REPLAY_WAIT then return; endif;

  assert restart_count[r] < MAX_RESTARTS + 1 "restart count overflow";
  restart_count[r] := restart_count[r] + 1;
  assert restart_count[r] <= MAX_RESTARTS "walk restarted more often than the hold allows";

  if walkers[w].state = READ_WAIT | walkers[w].state = DRAIN then
    if FAULT = 4 then
      restart_walk(w);
    else
      walkers[w].state := DRAIN;
      undefine walkers[w].want;
      undefine walkers[w].wver;
    endif;
  else
    restart_walk(w);
  endif;
end;

procedure enter_invalidation();
begin
  epoch := epoch + 1;

  if FAULT != 6 then
    walk_cache.valid := false;
    undefine walk_cache.ver;
  endif;

  -- One window is modelled, so every kind flushes the same root
  if !(FAULT = 2 & inv_kind = EXPLICIT) then
    root_cache.valid := false;
    undefine root_cache.ver;
  endif;

  for w : walker_id do
    if walkers[w].state != IDLE then poison(w); endif;
  endfor;

  inv_state := INV_RUNNING;
  inv_r4_seen := false;
end;

-- ============================================================================
-- Host
-- ============================================================================

ruleset r : request_id do
  rule "request accepted"
    host[r] = UNSENT & slot_free()
  ==>
  var op : operation;
  begin
    op.kind := LOOKUP;
    op.req := r;
    op.rsv := epoch;
    push_pipe(op);
    host[r] := SENT;
  end;
end;

rule "response transferred"
  queue_used > 0
==>
var head : response;
begin
  head := queue[0];
  assert host[head.req] = SENT "request answered twice";
  assert head.ver >= done_fence "response after completion uses a table read from before the invalidation";
  host[head.req] := ANSWERED;

  for i : queue_index do
    if i + 1 < queue_used then queue[i] := queue[i + 1]; endif;
  endfor;
  queue_used := queue_used - 1;
  undefine queue[queue_used];
end;

-- ============================================================================
-- Fabric manager and completion
-- ============================================================================

ruleset k : inval_kind do
  rule "invalidation started"
    started < INVALIDATIONS & !inval_busy()
  ==>
  begin
    started := started + 1;
    inv_state := INV_WAITING;
    inv_kind := k;
  end;
end;

rule "invalidation completed"
  inv_state = INV_RUNNING & inv_r4_seen & !old_reads_pending()
  & (FAULT = 5 | !old_responses_pending())
==>
begin
  inv_state := INV_DONE;
  done_fence := epoch;
end;

-- ============================================================================
-- Grants and pipeline entry
-- ============================================================================

rule "invalidation granted"
  inv_state = INV_WAITING
==>
var op : operation;
begin
  op.kind := INVAL;
  op.rsv := epoch;
  push_granted(op);
  inv_state := INV_GRANTED;
end;

ruleset w : walker_id do
  rule "walker operation granted"
    (walkers[w].state = REPLAY_REQ | walkers[w].state = FILL_REQ | walkers[w].state = RESP_REQ)
    & inv_state != INV_WAITING
    & slot_free()
    & !(walkers[w].state = FILL_REQ & FAULT != 1 & inval_between_grant_and_entry())
  ==>
  var op : operation;
  begin
    op.req := walkers[w].req;
    op.walker := w;
    op.rsv := epoch;
    if walkers[w].state = REPLAY_REQ then
      op.kind := REPLAY;
      walkers[w].state := REPLAY_WAIT;
    else
      if walkers[w].state = FILL_REQ then op.kind := FILL; else op.kind := RESPONSE; endif;
      op.ver := walkers[w].wver;
      set_idle(w);
    endif;
    push_granted(op);
  end;
end;

rule "operation enters R2"
  granted_used > 0
==>
var op : operation;
begin
  op := granted[0];
  for i : ops_index do
    if i + 1 < granted_used then granted[i] := granted[i + 1]; endif;
  endfor;
  granted_used := granted_used - 1;
  undefine granted[granted_used];

  push_pipe(op);
  if op.kind = INVAL then
    assert inv_state = INV_GRANTED "invalidation entry without a grant";
    enter_invalidation();
  endif;
end;

-- ============================================================================
-- Range cache (R3 to R6 as one step)
-- ============================================================================

rule "operation passes R4"
  pipe_used > 0
==>
var op : operation;
var w : walker_id;
begin
  op := pipe[0];
  for i : ops_index do
    if i + 1 < pipe_used then pipe[i] := pipe[i + 1]; endif;
  endfor;
  pipe_used := pipe_used - 1;
  undefine pipe[pipe_used];

  switch op.kind
  case LOOKUP:
    if range_cache.valid then
      push_response(op.req, range_cache.ver, op.rsv);
    else
      push_pending(op.req);
    endif;

  case REPLAY:
    w := op.walker;
    assert walkers[w].state = REPLAY_WAIT & walkers[w].req = op.req "replay result for a walker that is not waiting";
    if range_cache.valid then
      push_response(op.req, range_cache.ver, op.rsv);
      set_idle(w);
    else
      restart_walk(w);
    endif;

  case FILL:
    assert op.ver >= r4_fence "fill from an old table written after an invalidation cleared the range";
    range_cache.valid := true;
    range_cache.ver := op.ver;
    push_response(op.req, op.ver, op.rsv);

  case RESPONSE:
    push_response(op.req, op.ver, op.rsv);

  case INVAL:
    assert inv_state = INV_RUNNING & !inv_r4_seen "invalidation at R4 that is not running";
    range_cache.valid := false;
    undefine range_cache.ver;
    inv_r4_seen := true;
    r4_fence := epoch;
  endswitch;
end;

-- ============================================================================
-- Walkers
-- ============================================================================

ruleset w : walker_id do
  rule "walker takes oldest miss"
    walkers[w].state = IDLE & pending_used > 0
  ==>
  begin
    walkers[w].state := REPLAY_REQ;
    walkers[w].req := pending[0];
    walkers[w].poisoned := false;
    for i : pend_index do
      if i + 1 < pending_used then pending[i] := pending[i + 1]; endif;
    endfor;
    pending_used := pending_used - 1;
    undefine pending[pending_used];
  end;

  rule "root cache probe"
    walkers[w].state = ROOT_CHECK
  ==>
  begin
    if root_cache.valid then
      use_version(w, root_cache.ver);
      walkers[w].state := MIDDLE_CHECK;
    else
      walkers[w].want := ROOT_LEVEL;
      walkers[w].state := READ_REQ;
    endif;
  end;

  rule "walk cache probe"
    walkers[w].state = MIDDLE_CHECK
  ==>
  begin
    if walk_cache.valid then
      use_version(w, walk_cache.ver);
      walkers[w].want := LEAF_LEVEL;
    else
      walkers[w].want := MIDDLE_LEVEL;
    endif;
    walkers[w].state := READ_REQ;
  end;

  rule "table request register loaded"
    walkers[w].state = READ_REQ & table_owner = 0
  ==>
  begin
    assert walkers[w].stage = NO_READ "second table read outstanding on one walker ID";
    walkers[w].stage := IN_REGISTER;
    walkers[w].rd_level := walkers[w].want;
    walkers[w].rd_ver := epoch;
    walkers[w].state := READ_WAIT;
    table_owner := w;
  end;

  rule "table request transferred"
    table_owner = w
  ==>
  begin
    walkers[w].stage := AT_MEMORY;
    table_owner := 0;
  end;
end;

-- Responses return in any order, each with or without a read error
ruleset w : walker_id; error_bit : boolean do
  rule "table response"
    walkers[w].stage = AT_MEMORY
  ==>
  var lvl : table_level;
  var v : version;
  begin
    lvl := walkers[w].rd_level;
    v := walkers[w].rd_ver;
    walkers[w].stage := NO_READ;
    undefine walkers[w].rd_level;
    undefine walkers[w].rd_ver;

    if walkers[w].state = DRAIN then
      restart_walk(w);
      return;
    endif;

    if walkers[w].state != READ_WAIT then
      error "table response to a walker that is not waiting";
    endif;
    assert walkers[w].want = lvl "table response for another level";
    use_version(w, v);

    if error_bit then
      walkers[w].state := RESP_REQ;
      return;
    endif;

    switch lvl
    case ROOT_LEVEL:
      assert v = epoch "root from an old table installed after a flush";
      root_cache.valid := true;
      root_cache.ver := v;
      walkers[w].state := MIDDLE_CHECK;

    case MIDDLE_LEVEL:
      assert v = epoch "walk-cache entry from an old table written after a clear";
      walk_cache.valid := true;
      walk_cache.ver := v;
      walkers[w].want := LEAF_LEVEL;
      walkers[w].state := READ_REQ;

    case LEAF_LEVEL:
      walkers[w].state := FILL_REQ;
    endswitch;
  end;
end;

-- ============================================================================
-- End of run
-- ============================================================================

rule "all requests answered"
  (forall r : request_id do host[r] = ANSWERED endforall)
  & started = INVALIDATIONS & inv_state = INV_DONE & !poisoned_busy()
==>
begin
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for r : request_id do
    host[r] := UNSENT;
    restart_count[r] := 0;
  endfor;
  pending_used := 0;
  for w : walker_id do
    walkers[w].state := IDLE;
    walkers[w].poisoned := false;
    walkers[w].stage := NO_READ;
  endfor;
  table_owner := 0;
  granted_used := 0;
  pipe_used := 0;
  queue_used := 0;
  range_cache.valid := false;
  walk_cache.valid := false;
  root_cache.valid := false;
  epoch := 0;
  started := 0;
  inv_state := INV_IDLE;
  inv_r4_seen := false;
  r4_fence := 0;
  done_fence := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one walker per request"
  forall a : walker_id do forall b : walker_id do
    (a != b & walkers[a].state != IDLE & walkers[b].state != IDLE)
    -> walkers[a].req != walkers[b].req
  endforall endforall;

invariant "parked request not also held by a walker"
  forall w : walker_id do forall i : pend_index do
    (walkers[w].state != IDLE & i < pending_used) -> pending[i] != walkers[w].req
  endforall endforall;

invariant "no stale range-cache entry after completion"
  range_cache.valid -> range_cache.ver >= done_fence;

invariant "no stale root after completion"
  root_cache.valid -> root_cache.ver >= done_fence;

invariant "no stale walk-cache entry after completion"
  walk_cache.valid -> walk_cache.ver >= done_fence;

invariant "reservations within the response queue"
  reservations() <= SLOTS;

liveness "every request answered"
  forall r : request_id do host[r] = ANSWERED endforall;
