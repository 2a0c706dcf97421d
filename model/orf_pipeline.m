-- ============================================================================
-- orf_pipeline.m  Scheduler pipeline of the operand register file
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  COLLECTORS    : 2;
  OUT_DEPTH     : 2;
  INTAKE_DEPTH  : 4;
  REPLAY_DEPTH  : 2;
  RESULT_DEPTH  : 2;
  ENTRIES       : 1;
  BANKS         : 3;
  LANES         : 2;
  ADDRESSES     : 4;
  WARPS         : 2;
  SOURCES       : 3;
  OPERATIONS    : 2;
  RESULTS       : 2;
  WAKE_CYCLES   : 4;
  FREE_CYCLES   : 3;
  CREDIT_DELAY  : 2;
  SENDER_SKEW   : 2;
  DRAIN_CYCLES  : 64;
  OP_KINDS      : 6;
  RESULT_KINDS  : 5;
  GARBAGE       : RESULTS + 1;
  FULL          : 3;

  -- final revision, release on last read, and a write-back port that an
  -- entry outside the model may take in any cycle
  FINAL_REVISION : false;
  WB_HOLD        : false;

  -- rule variants, each false in the design
  FAULT_REPLAY_DEMAND  : false;
  FAULT_SAME_CYCLE_WB  : false;
  FAULT_CREDIT_EARLY   : false;
  FAULT_MERGE_CLEAN    : false;
  FAULT_EXIT_EARLY     : false;
  FAULT_PENDING_READ   : false;
  FAULT_PARTIAL_HIT    : false;
  FAULT_TOP_HEAD       : false;
  FAULT_WAKE_SPACING   : false;
  FAULT_WAKE_EARLY     : false;
  FAULT_DONE_EARLY     : false;
  FAULT_DEAD_MARK      : false;
  FAULT_DEAD_FIRST     : false;
  FAULT_KILL_REFILL    : false;
  FAULT_RELEASE_DEMAND : false;
  FAULT_KILL_ALLOC     : false;

  -- property variants
  CHECK_ARRIVAL_ORDER  : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  op_id      : 0 .. OPERATIONS - 1;
  op_count   : 0 .. OPERATIONS;
  res_id     : 1 .. RESULTS;
  res_count  : 0 .. RESULTS;
  value_t    : 0 .. GARBAGE;
  addr_t     : 0 .. ADDRESSES - 1;
  bank_t     : 0 .. BANKS - 1;
  lane_t     : 0 .. LANES - 1;
  warp_t     : 0 .. WARPS - 1;
  src_t      : 0 .. SOURCES - 1;
  coll_t     : 0 .. COLLECTORS - 1;
  entry_t    : 0 .. ENTRIES - 1;
  mask_t     : 0 .. FULL;
  out_t      : 0 .. OUT_DEPTH - 1;
  out_count  : 0 .. OUT_DEPTH;
  slot_t     : 0 .. INTAKE_DEPTH - 1;
  replay_t   : 0 .. REPLAY_DEPTH - 1;
  replay_n   : 0 .. REPLAY_DEPTH;
  result_t   : 0 .. RESULT_DEPTH - 1;
  result_n   : 0 .. RESULT_DEPTH;
  countdown  : 0 .. WAKE_CYCLES + 2 * BANKS;
  op_kind    : 0 .. OP_KINDS;
  res_kind   : 0 .. RESULT_KINDS;
  lanes_t    : array [lane_t] of value_t;
  bank_flags : array [bank_t] of boolean;
  sources_t  : array [src_t] of lanes_t;

  op_state   : enum { UNBORN, QUEUED, REPLAYED, ALLOCATED, DELIVERED };
  power_t    : enum { ASLEEP, WAKING, AWAKE };
  coll_state : enum { IDLE, COLLECT, COOL };
  route_t    : enum { BLOCKED, CACHE, BANK };

  read_t : record
    valid  : boolean;
    addr   : addr_t;
    entry  : entry_t;
    coll   : coll_t;
    src    : src_t;
    id     : op_id;
  end;

  command_t : record
    rd     : array [bank_t] of read_t;
    crd    : read_t;
    wb     : record valid: boolean; entry: entry_t; addr: addr_t; lanes: mask_t; end;
    fill   : record valid: boolean; entry: entry_t; lanes: mask_t; end;
    done   : array [coll_t] of boolean;
    alloc  : record valid: boolean; coll: coll_t; out: out_t; id: op_id; end;
    wake   : array [bank_t] of array [lane_t] of boolean;
    sleep  : array [bank_t] of boolean;
  end;

  landing_t : record
    valid  : boolean;
    coll   : coll_t;
    src    : src_t;
    id     : op_id;
    data   : lanes_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- operations and results offered, with reference values
  op : array [op_id] of record
    warp   : warp_t;
    valid  : array [src_t] of boolean;
    addr   : array [src_t] of addr_t;
    last   : array [src_t] of boolean;
    exit   : boolean;
    seen   : res_count;
    order  : op_count;
    state  : op_state;
    undef  : array [src_t] of array [lane_t] of boolean;
    rel    : array [src_t] of boolean;
  end;
  res : array [res_id] of record
    addr   : addr_t;
    lanes  : mask_t;
  end;
  arrived      : op_count;
  allocated    : op_count;
  delivered    : op_count;
  accepted     : res_count;
  processed    : res_count;
  last_id      : array [warp_t] of op_count;
  quiet        : boolean;
  drained      : 0 .. DRAIN_CYCLES;

  -- released lanes read undefined until a result writes them
  released     : array [addr_t] of array [lane_t] of boolean;
  relflag      : array [addr_t] of boolean;

  -- result credits
  sender_reset : boolean;
  sender_wait  : 0 .. SENDER_SKEW;
  credits      : result_n;
  credit_timer : 0 .. CREDIT_DELAY;
  credit_init  : result_n;
  owed         : 0 .. RESULT_DEPTH + 1;
  res_credit   : boolean;
  cred_return  : boolean;

  -- top: intake queue and result tag
  op_in        : record valid: boolean; id: op_id; end;
  ring         : array [slot_t] of record valid: boolean; id: op_id; end;
  ring_head    : slot_t;
  ring_tail    : slot_t;
  iq           : array [slot_t] of record valid: boolean; id: op_id; end;
  iq_head      : slot_t;
  iq_pop       : boolean;
  iq_pop_top   : boolean;
  rtag_top     : record valid: boolean; id: res_id; end;
  rtag         : record valid: boolean; id: res_id; end;
  live         : array [addr_t] of boolean;
  live_any     : array [bank_t] of boolean;
  exit_out     : record valid: boolean; warp: warp_t; end;
  exit_top     : record valid: boolean; warp: warp_t; end;
  rel_out      : array [addr_t] of boolean;
  rel_top      : array [addr_t] of boolean;
  pop_top      : boolean;
  pop_in       : boolean;

  -- scheduler
  head         : slot_t;
  pending      : array [result_t] of res_id;
  pending_n    : result_n;
  dir : array [entry_t] of record
    valid  : boolean;
    addr   : addr_t;
    lanes  : mask_t;
    dirty  : boolean;
    dead   : boolean;
  end;
  kill         : array [entry_t] of boolean;
  lru          : entry_t;
  replay       : array [replay_t] of record id: op_id; hint: countdown; end;
  replay_count : replay_n;
  coll : array [coll_t] of record
    state  : coll_state;
    id     : op_id;
    want   : array [src_t] of boolean;
    order  : op_count;
    cool   : 0 .. FREE_CYCLES;
  end;
  power        : array [bank_t] of power_t;
  cd           : array [bank_t] of countdown;
  seq_wait     : 0 .. 2 * BANKS;
  idle         : array [bank_t] of boolean;
  since_wake   : array [bank_t] of 0 .. WAKE_CYCLES;
  count        : out_count;
  out_tail     : out_t;
  cmd1         : command_t;
  cmd2         : command_t;

  -- slice
  flag         : array [bank_t] of array [lane_t] of boolean;
  bank         : array [addr_t] of lanes_t;
  cache        : array [entry_t] of lanes_t;
  rdata        : record valid: boolean; id: res_id; end;
  rbuf         : array [result_t] of res_id;
  rbuf_n       : result_n;
  land_rd      : array [bank_t] of landing_t;
  land_crd     : landing_t;
  land_done    : array [coll_t] of boolean;
  cslot : array [coll_t] of record
    valid  : boolean;
    id     : op_id;
    out    : out_t;
    used   : array [src_t] of boolean;
    full   : array [src_t] of boolean;
    data   : sources_t;
  end;
  fifo : array [out_t] of record
    valid    : boolean;
    complete : boolean;
    id       : op_id;
    data     : sources_t;
  end;
  out_head     : out_t;
  outreg       : record valid: boolean; id: op_id; data: sources_t; end;

-- ----------------------------------------------------------------------------
-- Address map and menus
-- ----------------------------------------------------------------------------

-- a0..a2 are warp 0 r0..r2 in banks 0..2, a3 is warp 1 r4 (bank 0, row 6)
function BankOf(a: addr_t): bank_t;
begin
  if a = 3 then return 0; end;
  return a;
end;

function WarpOf(a: addr_t): warp_t;
begin
  if a = 3 then return 1; end;
  return 0;
end;

function HasLane(m: mask_t; l: lane_t): boolean;
begin
  if l = 0 then return m % 2 = 1; end;
  return m / 2 = 1;
end;

function Merge(x: mask_t; y: mask_t): mask_t;
var m: mask_t;
begin
  m := 0;
  if HasLane(x, 0) | HasLane(y, 0) then m := m + 1; end;
  if HasLane(x, 1) | HasLane(y, 1) then m := m + 2; end;
  return m;
end;

procedure Source(id: op_id; s: src_t; a: addr_t);
begin
  op[id].valid[s] := true;
  op[id].addr[s] := a;
end;

procedure SetOperation(id: op_id; kind: op_kind);
begin
  for s: src_t do
    op[id].valid[s] := false;
    op[id].last[s] := false;
    undefine op[id].addr[s];
  end;
  op[id].warp := 0;
  op[id].exit := false;
  if FINAL_REVISION then
    switch kind
      case 1:
        Source(id, 0, 0); op[id].last[0] := true;
      case 2:
        Source(id, 0, 0); Source(id, 1, 0); Source(id, 2, 0); op[id].last[0] := true;
      case 3:
        Source(id, 0, 0);
      case 4:
        op[id].warp := 1; Source(id, 0, 3); op[id].last[0] := true;
      case 5:
        op[id].warp := 1; Source(id, 0, 3); op[id].exit := true;
      case 6:
        Source(id, 0, 1); Source(id, 1, 2); op[id].last[1] := true;
    end;
    return;
  end;
  switch kind
    case 1:
      Source(id, 0, 0); Source(id, 1, 1); Source(id, 2, 2);
    case 2:
      op[id].warp := 1; Source(id, 0, 3);
    case 3:
      Source(id, 0, 0);
    case 4:
      op[id].warp := 1; Source(id, 0, 3); op[id].exit := true;
    case 5:
      Source(id, 0, 0); Source(id, 1, 0);
    case 6:
  end;
end;

procedure SetResult(r: res_id; kind: res_kind);
begin
  switch kind
    case 1: res[r].addr := 0; res[r].lanes := 1;
    case 2: res[r].addr := 3; res[r].lanes := 3;
    case 3: res[r].addr := 0; res[r].lanes := 2;
    case 4: res[r].addr := 0; res[r].lanes := 3;
    case 5: res[r].addr := 1; res[r].lanes := 3;
  end;
end;

function ResultAddr(kind: res_kind): addr_t;
begin
  switch kind
    case 2: return 3;
    case 5: return 1;
  else
    return 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Scheduler views
-- ----------------------------------------------------------------------------

-- A last-use bit on any source naming the register releases it
function Releases(id: op_id; s: src_t): boolean;
begin
  if !FINAL_REVISION | !op[id].valid[s] then return false; end;
  for t: src_t do
    if op[id].valid[t] & op[id].last[t] & op[id].addr[t] = op[id].addr[s] then return true; end;
  end;
  return false;
end;

-- The scheduler's release mark of a collector slot
function Mark(id: op_id; s: src_t): boolean;
begin
  if FAULT_DEAD_FIRST then return FINAL_REVISION & op[id].valid[s] & op[id].last[s]; end;
  return Releases(id, s);
end;

-- The warp scheduler sends no result to a register whose releasing
-- operation has not yet been delivered.
function ReleasePending(a: addr_t): boolean;
begin
  for i: op_id do
    if op[i].state = QUEUED | op[i].state = REPLAYED | op[i].state = ALLOCATED then
      for s: src_t do
        if Releases(i, s) & op[i].addr[s] = a then return true; end;
      end;
    end;
  end;
  return false;
end;

function Lookup(a: addr_t): 0 .. ENTRIES;
begin
  for e: entry_t do
    if dir[e].valid & dir[e].addr = a then return e; end;
  end;
  return ENTRIES;
end;

function PendingAddr(a: addr_t): boolean;
begin
  for i: result_t do
    if i < pending_n & res[pending[i]].addr = a then return true; end;
  end;
  return false;
end;

function PendingWarp(w: warp_t): boolean;
begin
  for i: result_t do
    if i < pending_n & WarpOf(res[pending[i]].addr) = w then return true; end;
  end;
  return false;
end;

function ReplayWarp(w: warp_t): boolean;
begin
  for i: replay_t do
    if i < replay_count & op[replay[i].id].warp = w then return true; end;
  end;
  return false;
end;

function OpUsesBank(id: op_id; b: bank_t): boolean;
begin
  for s: src_t do
    if op[id].valid[s] & BankOf(op[id].addr[s]) = b then return true; end;
  end;
  return false;
end;

procedure MarkOperation(var dem: bank_flags; id: op_id);
begin
  for s: src_t do
    if op[id].valid[s] then dem[BankOf(op[id].addr[s])] := true; end;
  end;
end;

-- A replay entry wakes its banks and holds them awake.
procedure Demand(var dem: bank_flags; var wake: bank_flags);
begin
  for b: bank_t do dem[b] := false; wake[b] := false; end;
  for i: replay_t do
    if i < replay_count then MarkOperation(wake, replay[i].id); end;
  end;
  if !FAULT_REPLAY_DEMAND then
    for b: bank_t do dem[b] := wake[b]; end;
  end;
  for s: slot_t do
    if iq[s].valid then MarkOperation(dem, iq[s].id); end;
  end;
  for c: coll_t do
    if coll[c].state = COLLECT then
      for s: src_t do
        if coll[c].want[s] & !(FAULT_RELEASE_DEMAND & Mark(coll[c].id, s)) then
          dem[BankOf(op[coll[c].id].addr[s])] := true;
        end;
      end;
    end;
  end;
  for e: entry_t do
    if dir[e].valid & dir[e].dirty & !dir[e].dead then dem[BankOf(dir[e].addr)] := true; end;
  end;
  for i: result_t do
    if i < pending_n then dem[BankOf(res[pending[i]].addr)] := true; end;
  end;
  for b: bank_t do wake[b] := wake[b] | dem[b]; end;
end;



-- A read, a replay entry or a dirty entry that still needs the bank
function Waits(k: bank_t): boolean;
begin
  for c: coll_t do
    if coll[c].state = COLLECT then
      for s: src_t do
        if coll[c].want[s] & BankOf(op[coll[c].id].addr[s]) = k then return true; end;
      end;
    end;
  end;
  for i: replay_t do
    if i < replay_count & OpUsesBank(replay[i].id, k) then return true; end;
  end;
  for e: entry_t do
    if dir[e].valid & dir[e].dirty & !dir[e].dead & BankOf(dir[e].addr) = k then return true; end;
  end;
  return false;
end;

-- A dirty entry may lose its write-back only while every lane it holds is
-- released, so that no later read needs it.
procedure CheckSkip(k: entry_t);
begin
  if dir[k].valid & dir[k].dirty then
    for l: lane_t do
      assert "dead entry's write-back skipped while a later read needs it"
        !HasLane(dir[k].lanes, l) | released[dir[k].addr][l];
    end;
  end;
end;

-- The result accepted last at or before the operation, for one lane
function Expected(a: addr_t; l: lane_t; seen: res_count): value_t;
var v: value_t;
begin
  v := 0;
  for r: res_id do
    if r <= seen & res[r].addr = a & HasLane(res[r].lanes, l) then v := r; end;
  end;
  return v;
end;

function Acceptable(a: addr_t; l: lane_t; seen: res_count; v: value_t): boolean;
var e: value_t;
begin
  e := Expected(a, l, seen);
  if v = 0 then return e = 0; end;
  if v = GARBAGE | v > accepted then return false; end;
  return res[v].addr = a & HasLane(res[v].lanes, l) & v >= e;
end;

procedure ClearCommand(var c: command_t);
begin
  for b: bank_t do
    c.rd[b].valid := false;
    undefine c.rd[b].addr; undefine c.rd[b].entry; undefine c.rd[b].coll;
    undefine c.rd[b].src; undefine c.rd[b].id;
    c.sleep[b] := false;
    for l: lane_t do c.wake[b][l] := false; end;
  end;
  c.crd.valid := false;
  undefine c.crd.addr; undefine c.crd.entry; undefine c.crd.coll;
  undefine c.crd.src; undefine c.crd.id;
  c.wb.valid := false;
  undefine c.wb.entry; undefine c.wb.addr; undefine c.wb.lanes;
  c.fill.valid := false;
  undefine c.fill.entry; undefine c.fill.lanes;
  for k: coll_t do c.done[k] := false; end;
  c.alloc.valid := false;
  undefine c.alloc.coll; undefine c.alloc.out; undefine c.alloc.id;
end;

procedure ClearLanding(var x: landing_t);
begin
  x.valid := false;
  undefine x.coll; undefine x.src; undefine x.id; undefine x.data;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure Cycle(kind: op_kind; rkind: res_kind; ready: boolean; hold: boolean);
var
  c           : command_t;
  pw          : array [bank_t] of power_t;
  cdv         : array [bank_t] of countdown;
  dem         : bank_flags;
  wake        : bank_flags;
  granted     : array [bank_t] of boolean;
  wrote       : array [bank_t] of boolean;
  route       : route_t;
  hit         : 0 .. ENTRIES;
  e           : 0 .. ENTRIES;
  r           : res_id;
  a           : addr_t;
  b           : bank_t;
  res_go      : boolean;
  res_entry   : entry_t;
  wb_go       : boolean;
  wb_entry    : entry_t;
  cand        : 0 .. 2;
  id          : op_id;
  new_coll    : 0 .. COLLECTORS;
  free        : 0 .. COLLECTORS;
  push        : boolean;
  wait_coll   : boolean;
  wait_count  : boolean;
  popped      : boolean;
  ok          : boolean;
  cache_busy  : boolean;
  oldest      : 0 .. COLLECTORS;
  order_min   : op_count;
  taken       : array [coll_t] of boolean;
  starts      : 0 .. 2 * BANKS;
  hint        : countdown;
  seq         : 0 .. 4 * BANKS;
  transfer    : boolean;
  new_land    : array [bank_t] of landing_t;
  new_crd     : landing_t;
  snap_ring   : array [slot_t] of record valid: boolean; id: op_id; end;
  pulse       : boolean;
  due         : boolean;
  any         : boolean;
  new_exit    : record valid: boolean; warp: warp_t; end;
  new_pop     : boolean;
  new_rel     : array [addr_t] of boolean;
  killing     : array [entry_t] of boolean;
  kept_new    : boolean;
begin
  ClearCommand(c);
  new_exit.valid := false;
  undefine new_exit.warp;
  new_pop := false;
  for x: addr_t do new_rel[x] := false; end;
  for k: entry_t do killing[k] := false; end;
  kept_new := false;

  -- bank state seen this cycle
  Demand(dem, wake);
  for k: bank_t do
    pw[k] := power[k];
    cdv[k] := 0;
    if power[k] = WAKING then
      cdv[k] := cd[k] - 1;
      if cdv[k] = 0 | (FAULT_WAKE_EARLY & cdv[k] = 1) then pw[k] := AWAKE; end;
    end;
    granted[k] := false;
    wrote[k] := false;
  end;

  -- result head into the cache
  res_go := false;
  undefine res_entry;
  if pending_n > 0 then
    r := pending[0];
    a := res[r].addr;
    hit := Lookup(a);
    if hit < ENTRIES then
      cover "result merges into its cache entry" true;
      res_go := true;
      res_entry := hit;
    else
      e := ENTRIES;
      for k: entry_t do
        if e = ENTRIES & !dir[k].valid then e := k; end;
      end;
      if e = ENTRIES & (!dir[lru].dirty | dir[lru].dead) then e := lru; end;
      if e = ENTRIES then
        for k: entry_t do
          if e = ENTRIES & (!dir[k].dirty | dir[k].dead) then e := k; end;
        end;
      end;
      if e < ENTRIES then
        res_go := true;
        res_entry := e;
      else
        cover "result waits for a clean victim" true;
      end;
    end;
    if res_go then
      c.fill.valid := true;
      c.fill.entry := res_entry;
      c.fill.lanes := res[r].lanes;
    end;
  end;

  -- write-back, lowest dirty entry with its bank awake, passing over a
  -- dead entry and one whose kill is pending
  wb_go := false;
  undefine wb_entry;
  for k: entry_t do
    if dir[k].dead then CheckSkip(k); end;
  end;
  for k: entry_t do
    if !wb_go & !hold & dir[k].valid & dir[k].dirty & !dir[k].dead & !kill[k] &
       pw[BankOf(dir[k].addr)] = AWAKE then
      wb_go := true;
      wb_entry := k;
    end;
  end;
  if wb_go then
    c.wb.valid := true;
    c.wb.entry := wb_entry;
    c.wb.addr := dir[wb_entry].addr;
    c.wb.lanes := dir[wb_entry].lanes;
    wrote[BankOf(dir[wb_entry].addr)] := true;
  end;

  -- wake requests from demand, two cycles apart
  seq := seq_wait;
  for k: bank_t do
    if wake[k] & pw[k] = ASLEEP then
      pw[k] := WAKING;
      cdv[k] := seq + WAKE_CYCLES;
      if FAULT_WAKE_SPACING then seq := seq + 1; else seq := seq + 2; end;
    end;
  end;

  -- allocation candidate
  cand := 0;
  wait_coll := false;
  wait_count := false;
  popped := false;
  push := false;
  new_coll := COLLECTORS;
  free := COLLECTORS;
  for k: coll_t do
    if free = COLLECTORS & coll[k].state = IDLE then free := k; end;
  end;
  undefine id;
  if replay_count > 0 then
    id := replay[0].id;
    ok := true;
    for s: src_t do
      if op[id].valid[s] & pw[BankOf(op[id].addr[s])] != AWAKE then ok := false; end;
    end;
    if ok then cand := 1; end;
  end;
  if cand = 0 then
    if FAULT_TOP_HEAD then head := iq_head; end;
    if iq[head].valid then
      id := iq[head].id;
      cand := 2;
    end;
  end;

  if cand = 2 then
    ok := !ReplayWarp(op[id].warp);
    for s: src_t do
      if op[id].valid[s] & pw[BankOf(op[id].addr[s])] != AWAKE then ok := false; end;
    end;
    if !ok then
      cover "operation meets a bank that is not awake" true;
      if ReplayWarp(op[id].warp) then
        cover "operation queued behind its warp in the replay queue" true;
      end;
      if replay_count < REPLAY_DEPTH then
        push := true;
        popped := true;
      end;
      cand := 0;
    end;
  end;

  if cand != 0 then
    if op[id].exit & PendingWarp(op[id].warp) & !FAULT_EXIT_EARLY then
      cover "exit waits for a result of its warp" true;
      cand := 0;
    elsif free < COLLECTORS & count - (pop_in ? 1 : 0) < OUT_DEPTH then
      new_coll := free;
      if cand = 2 then popped := true; end;
    else
      wait_coll := free = COLLECTORS;
      wait_count := !wait_coll;
      cand := 0;
    end;
  end;

  -- only a configuration with more operations than resources can wait
  cover "allocation waits for a collector" OPERATIONS <= COLLECTORS | wait_coll;
  cover "allocation waits for the output count" OPERATIONS <= OUT_DEPTH | wait_count;

  -- push to the replay queue with its hint
  if push then
    assert "operation dispatched twice" op[id].state = QUEUED;
    hint := 0;
    for s: src_t do
      if op[id].valid[s] & pw[BankOf(op[id].addr[s])] != AWAKE & cdv[BankOf(op[id].addr[s])] > hint then
        hint := cdv[BankOf(op[id].addr[s])];
      end;
    end;
    if FAULT_WAKE_EARLY & hint > 0 then hint := hint - 1; end;
    replay[replay_count].id := id;
    replay[replay_count].hint := hint;
    replay_count := replay_count + 1;
    op[id].state := REPLAYED;
  end;

  -- allocation
  if new_coll < COLLECTORS then
    if cand = 1 then
      assert "replayed operation dispatched twice" op[id].state = REPLAYED;
      cover "replayed operation allocated" true;
      assert "replay hint does not match the bank wake" replay[0].hint <= 1;
      for i: replay_t do
        if i + 1 < replay_count then replay[i] := replay[i + 1]; end;
      end;
      replay_count := replay_count - 1;
      undefine replay[replay_count];
    else
      assert "operation dispatched twice" op[id].state = QUEUED;
    end;
    op[id].state := ALLOCATED;
    op[id].order := allocated;
    for s: src_t do
      if Releases(id, s) then new_rel[op[id].addr[s]] := true; end;
    end;
    coll[new_coll].state := COLLECT;
    coll[new_coll].id := id;
    coll[new_coll].order := allocated;
    for s: src_t do coll[new_coll].want[s] := op[id].valid[s]; end;
    c.alloc.valid := true;
    c.alloc.coll := new_coll;
    c.alloc.out := out_tail;
    c.alloc.id := id;
    out_tail := (out_tail + 1) % OUT_DEPTH;
    allocated := allocated + 1;
    if op[id].exit then
      for i: res_id do
        if i <= op[id].seen & WarpOf(res[i].addr) = op[id].warp then
          assert "exit passes a result of its warp" i <= processed;
        end;
      end;
      cover "exit allocated" true;
      new_exit.valid := true;
      new_exit.warp := op[id].warp;
    end;
  end;
  if popped then
    new_pop := true;
    head := (head + 1) % INTAKE_DEPTH;
  end;
  count := count + (new_coll < COLLECTORS ? 1 : 0) - (pop_in ? 1 : 0);

  -- arbiter, oldest collector first
  cache_busy := false;
  for k: coll_t do taken[k] := false; end;
  for pass: coll_t do
    oldest := COLLECTORS;
    order_min := OPERATIONS;
    for k: coll_t do
      if coll[k].state = COLLECT & !taken[k] & coll[k].order < order_min then
        oldest := k;
        order_min := coll[k].order;
      end;
    end;
    if oldest < COLLECTORS then
      taken[oldest] := true;
      for s: src_t do
        if coll[oldest].want[s] then
          a := op[coll[oldest].id].addr[s];
          b := BankOf(a);
          hit := Lookup(a);
          if PendingAddr(a) & !FAULT_PENDING_READ then
            cover "read waits for a pending result" true;
            route := BLOCKED;
          elsif hit < ENTRIES & (dir[hit].lanes = FULL | FAULT_PARTIAL_HIT) then
            route := CACHE;
          elsif hit < ENTRIES & dir[hit].dirty & !(FAULT_SAME_CYCLE_WB & wb_go & wb_entry = hit) then
            cover "read of a partial dirty entry waits for its write-back" true;
            route := BLOCKED;
          else
            cover "read of a partial clean entry goes to the bank" hit < ENTRIES;
            route := BANK;
          end;
          cover "two requests meet in one bank" route = BANK & granted[b];
          assert "collector request meets a bank that is not awake" route != BANK | pw[b] = AWAKE;
          if route = CACHE & !cache_busy then
            cache_busy := true;
            cover "read served from the cache" true;
            if Mark(coll[oldest].id, s) then killing[hit] := true; end;
            c.crd.valid := true;
            c.crd.entry := hit;
            c.crd.addr := a;
            c.crd.coll := oldest;
            c.crd.src := s;
            c.crd.id := coll[oldest].id;
            coll[oldest].want[s] := false;
          elsif route = BANK & pw[b] = AWAKE & !granted[b] then
            assert "grant before the wake completes" since_wake[b] >= WAKE_CYCLES;
            granted[b] := true;
            if hit < ENTRIES & Mark(coll[oldest].id, s) then killing[hit] := true; end;
            c.rd[b].valid := true;
            c.rd[b].addr := a;
            c.rd[b].coll := oldest;
            c.rd[b].src := s;
            c.rd[b].id := coll[oldest].id;
            coll[oldest].want[s] := false;
          end;
        end;
      end;
      any := false;
      for s: src_t do
        if coll[oldest].want[s] then any := true; end;
      end;
      if !any then
        c.done[oldest] := true;
        undefine coll[oldest].want;
        undefine coll[oldest].order;
        if FREE_CYCLES = 1 then
          coll[oldest].state := IDLE;
          undefine coll[oldest].id;
        else
          coll[oldest].state := COOL;
          coll[oldest].cool := FREE_CYCLES - 1;
        end;
      end;
    end;
  end;

  assert "bank read and write-back of one row in one cycle"
    !(c.wb.valid & c.rd[BankOf(c.wb.addr)].valid & c.rd[BankOf(c.wb.addr)].addr = c.wb.addr);

  -- an entry dies only when no slot still waits for its register
  for k: entry_t do
    if killing[k] & !FAULT_DEAD_FIRST then
      for j: coll_t do
        if coll[j].state = COLLECT & !(FAULT_KILL_ALLOC & j = new_coll) then
          for s: src_t do
            if coll[j].want[s] & op[coll[j].id].addr[s] = dir[k].addr then
              killing[k] := false;
              if j = new_coll then kept_new := true; end;
            end;
          end;
        end;
      end;
    end;
  end;
  cover "entry kept for a source left in its allocation cycle" !FINAL_REVISION | kept_new;

  -- directory updates from the result and the write-back
  if wb_go then
    cover "write-back and result merge in one cycle" res_go & wb_entry = res_entry;
    dir[wb_entry].dirty := false;
  end;

  -- kills of the last cycle, dropped for an entry that a result takes
  for k: entry_t do
    cover "dead entry skips its write-back" !FINAL_REVISION | (kill[k] & dir[k].valid & dir[k].dirty);
    cover "dead entry drops a clean entry" !FINAL_REVISION | (kill[k] & dir[k].valid & !dir[k].dirty);
    cover "kill dropped for a refilled entry" !FINAL_REVISION | (kill[k] & res_go & res_entry = k);
    if kill[k] & (FAULT_KILL_REFILL | !(res_go & res_entry = k)) then
      CheckSkip(k);
      if FAULT_DEAD_MARK then
        dir[k].dead := true;
      else
        dir[k].valid := false;
        dir[k].dirty := false;
        undefine dir[k].addr;
        undefine dir[k].lanes;
      end;
    end;
    kill[k] := killing[k] & (FAULT_KILL_REFILL | !(res_go & res_entry = k));
  end;
  if res_go then
    r := pending[0];
    if dir[res_entry].valid & dir[res_entry].addr = res[r].addr then
      dir[res_entry].lanes := Merge(dir[res_entry].lanes, res[r].lanes);
    else
      dir[res_entry].valid := true;
      dir[res_entry].addr := res[r].addr;
      dir[res_entry].lanes := res[r].lanes;
      dir[res_entry].dead := false;
    end;
    if !(FAULT_MERGE_CLEAN & wb_go & wb_entry = res_entry) then
      dir[res_entry].dirty := true;
    end;
    if ENTRIES = 2 then lru := 1 - res_entry; else lru := 0; end;
    for i: result_t do
      if i + 1 < pending_n then pending[i] := pending[i + 1]; end;
    end;
    pending_n := pending_n - 1;
    undefine pending[pending_n];
    processed := processed + 1;
  end;
  if rtag.valid then
    assert "result queue overflow" pending_n < RESULT_DEPTH;
    pending[pending_n] := rtag.id;
    pending_n := pending_n + 1;
  end;

  -- sleep when idle and without demand
  for k: bank_t do
    if pw[k] = AWAKE & !dem[k] & !granted[k] & !wrote[k] & (!live_any[k] | idle[k]) then
      assert "bank sleeps while a read, replay or write-back waits for it" !FINAL_REVISION | !Waits(k);
      cover "bank sleeps with live registers" live_any[k];
      cover "bank sleeps with no live register" !live_any[k];
      cover "bank sleeps after a release" !FINAL_REVISION |
        (!live_any[k] & exists x: addr_t do relflag[x] & BankOf(x) = k end);
      pw[k] := ASLEEP;
      c.sleep[k] := true;
    end;
  end;

  -- wake staging by slice pair
  starts := 0;
  for k: bank_t do
    if pw[k] = WAKING & cdv[k] = WAKE_CYCLES then
      c.wake[k][0] := true;
      starts := starts + 1;
    end;
    if pw[k] = WAKING & cdv[k] = WAKE_CYCLES - 1 then
      c.wake[k][1] := true;
      starts := starts + 1;
    end;
  end;
  assert "more than two physical banks start in one cycle" starts <= 1;

  -- hint against the banks actually ready
  for i: replay_t do
    if i < replay_count & !(push & i + 1 = replay_count) then
      ok := true;
      for s: src_t do
        if op[replay[i].id].valid[s] & power[BankOf(op[replay[i].id].addr[s])] != AWAKE then
          if !(power[BankOf(op[replay[i].id].addr[s])] = WAKING & cd[BankOf(op[replay[i].id].addr[s])] = 1) then
            ok := false;
          end;
        end;
      end;
      assert "replay hint does not match the bank wake" ok = (replay[i].hint <= 1);
      if replay[i].hint > 0 then replay[i].hint := replay[i].hint - 1; end;
    end;
  end;

  -- scheduler registers
  for k: bank_t do
    power[k] := pw[k];
    if pw[k] = WAKING then cd[k] := cdv[k]; else cd[k] := 0; end;
    if c.wake[k][0] then
      since_wake[k] := 1;
    elsif since_wake[k] < WAKE_CYCLES then
      since_wake[k] := since_wake[k] + 1;
    end;
    idle[k] := !granted[k] & !wrote[k];
  end;
  if seq > 0 then seq_wait := seq - 1; else seq_wait := 0; end;
  for k: coll_t do
    if coll[k].state = COOL & !c.done[k] then
      if coll[k].cool <= 1 then
        coll[k].state := IDLE;
        undefine coll[k].id;
        undefine coll[k].cool;
      else
        coll[k].cool := coll[k].cool - 1;
      end;
    end;
  end;

  -- ------------------------------------------------------------------
  -- slice, edge of this cycle
  -- ------------------------------------------------------------------

  -- operand output stage
  transfer := outreg.valid & ready;
  cover "operand output stalls" outreg.valid & !ready;
  if transfer then
    id := outreg.id;
    assert "operand set delivered twice" op[id].state = ALLOCATED;
    assert "delivery out of allocation order" op[id].order = delivered;
    assert "delivery out of warp order" id + 1 > last_id[op[id].warp];
    if CHECK_ARRIVAL_ORDER then
      assert "delivery out of arrival order" id = delivered;
    end;
    for s: src_t do
      for l: lane_t do
        if op[id].valid[s] then
          cover "released lane read before a result" !FINAL_REVISION | op[id].undef[s][l];
          if op[id].undef[s][l] then
            -- undefined until a result writes it
          elsif op[id].rel[s] then
            assert "operand reads stale data of a released register"
              Acceptable(op[id].addr[s], l, op[id].seen, outreg.data[s][l]);
          else
            assert "operand is not the visible result"
              Acceptable(op[id].addr[s], l, op[id].seen, outreg.data[s][l]);
          end;
        else
          assert "operand without source is not zero" outreg.data[s][l] = 0;
        end;
      end;
    end;
    last_id[op[id].warp] := id + 1;
    delivered := delivered + 1;
    op[id].state := DELIVERED;
    undefine op[id].valid;
    undefine op[id].addr;
    undefine op[id].seen;
    undefine op[id].order;
    undefine op[id].exit;
    undefine op[id].warp;
    undefine op[id].last;
    undefine op[id].undef;
    undefine op[id].rel;
  end;
  if (!outreg.valid | transfer) & fifo[out_head].valid & fifo[out_head].complete then
    outreg.valid := true;
    outreg.id := fifo[out_head].id;
    outreg.data := fifo[out_head].data;
    fifo[out_head].valid := false;
    undefine fifo[out_head].complete;
    undefine fifo[out_head].id;
    undefine fifo[out_head].data;
    out_head := (out_head + 1) % OUT_DEPTH;
  elsif transfer then
    outreg.valid := false;
    undefine outreg.id;
    undefine outreg.data;
  end;

  -- operands land three edges after the grant
  for k: bank_t do
    if land_rd[k].valid then
      assert "bank data lands in a reallocated collector" cslot[land_rd[k].coll].id = land_rd[k].id;
      cslot[land_rd[k].coll].data[land_rd[k].src] := land_rd[k].data;
      cslot[land_rd[k].coll].full[land_rd[k].src] := true;
    end;
  end;
  if land_crd.valid then
    assert "cache data lands in a reallocated collector" cslot[land_crd.coll].id = land_crd.id;
    cslot[land_crd.coll].data[land_crd.src] := land_crd.data;
    cslot[land_crd.coll].full[land_crd.src] := true;
  end;
  for k: coll_t do
    if (land_done[k] & !FAULT_DONE_EARLY) | (FAULT_DONE_EARLY & cmd2.done[k]) then
      assert "collector done before allocation" cslot[k].valid;
      for s: src_t do
        if cslot[k].used[s] then
          assert "operand set written before its last operand" cslot[k].full[s];
          fifo[cslot[k].out].data[s] := cslot[k].data[s];
        else
          for l: lane_t do fifo[cslot[k].out].data[s][l] := 0; end;
        end;
      end;
      fifo[cslot[k].out].complete := true;
      for s: src_t do
        cslot[k].full[s] := false;
        undefine cslot[k].data[s];
      end;
    end;
  end;

  -- macros and cache sampled two edges after the command
  for k: bank_t do
    ClearLanding(new_land[k]);
    if cmd2.rd[k].valid then
      a := cmd2.rd[k].addr;
      for l: lane_t do
        assert "bank read while asleep" flag[k][l];
      end;
      new_land[k].valid := true;
      new_land[k].coll := cmd2.rd[k].coll;
      new_land[k].src := cmd2.rd[k].src;
      new_land[k].id := cmd2.rd[k].id;
      new_land[k].data := bank[a];
    end;
  end;
  ClearLanding(new_crd);
  if cmd2.crd.valid then
    new_crd.valid := true;
    new_crd.coll := cmd2.crd.coll;
    new_crd.src := cmd2.crd.src;
    new_crd.id := cmd2.crd.id;
    new_crd.data := cache[cmd2.crd.entry];
  end;
  if cmd2.wb.valid then
    a := cmd2.wb.addr;
    b := BankOf(a);
    assert "bank read and write of one row at one edge" !(cmd2.rd[b].valid & cmd2.rd[b].addr = a);
    for l: lane_t do
      assert "write-back while asleep" flag[b][l];
      if HasLane(cmd2.wb.lanes, l) then
        bank[a][l] := cache[cmd2.wb.entry][l];
      end;
    end;
  end;
  if cmd2.fill.valid then
    assert "result buffer empty at the cache write" rbuf_n > 0;
    for l: lane_t do
      if HasLane(cmd2.fill.lanes, l) then
        cache[cmd2.fill.entry][l] := rbuf[0];
      end;
    end;
    for i: result_t do
      if i + 1 < rbuf_n then rbuf[i] := rbuf[i + 1]; end;
    end;
    rbuf_n := rbuf_n - 1;
    undefine rbuf[rbuf_n];
  end;
  if rdata.valid then
    assert "result buffer overflow" rbuf_n < RESULT_DEPTH;
    rbuf[rbuf_n] := rdata.id;
    rbuf_n := rbuf_n + 1;
  end;
  if cmd2.alloc.valid then
    assert "output FIFO overflow" !fifo[cmd2.alloc.out].valid;
    fifo[cmd2.alloc.out].valid := true;
    fifo[cmd2.alloc.out].complete := false;
    fifo[cmd2.alloc.out].id := cmd2.alloc.id;
    cslot[cmd2.alloc.coll].valid := true;
    cslot[cmd2.alloc.coll].id := cmd2.alloc.id;
    cslot[cmd2.alloc.coll].out := cmd2.alloc.out;
    for s: src_t do
      cslot[cmd2.alloc.coll].used[s] := op[cmd2.alloc.id].valid[s];
      cslot[cmd2.alloc.coll].full[s] := false;
    end;
  end;
  for k: bank_t do
    if cmd2.sleep[k] then
      for l: lane_t do flag[k][l] := false; end;
    end;
    for l: lane_t do
      if cmd2.wake[k][l] then flag[k][l] := true; end;
    end;
  end;
  for k: bank_t do land_rd[k] := new_land[k]; end;
  land_crd := new_crd;
  for k: coll_t do land_done[k] := cmd2.done[k]; end;
  cmd2 := cmd1;
  cmd1 := c;

  -- ------------------------------------------------------------------
  -- top, edge of this cycle
  -- ------------------------------------------------------------------

  -- result credits, lost while the sender is in reset
  pulse := res_credit;
  if pulse then
    assert "result credit returned while the sender is in reset" !sender_reset;
    credits := credits + 1;
    cover "returned credit reaches the sender" credit_init = 0 & owed = 0;
  end;
  due := credit_init > 0 & (credit_timer = CREDIT_DELAY | FAULT_CREDIT_EARLY);
  if due then credit_init := credit_init - 1; end;
  owed := owed + (cred_return ? 1 : 0) + (due ? 1 : 0);
  res_credit := owed > 0;
  if res_credit then owed := owed - 1; end;
  cred_return := res_go;
  if credit_timer < CREDIT_DELAY then credit_timer := credit_timer + 1; end;
  if sender_reset then
    if sender_wait = SENDER_SKEW then
      sender_reset := false;
      undefine sender_wait;
    else
      sender_wait := sender_wait + 1;
    end;
  end;

  -- live table and release
  for k: bank_t do
    live_any[k] := false;
    for x: addr_t do
      if live[x] & BankOf(x) = k then live_any[k] := true; end;
    end;
  end;
  for x: addr_t do
    if rel_top[x] then live[x] := false; end;
  end;
  if rtag_top.valid then live[res[rtag_top.id].addr] := true; end;
  if exit_top.valid then
    for x: addr_t do
      if WarpOf(x) = exit_top.warp then live[x] := false; end;
    end;
  end;
  exit_top := exit_out;
  exit_out := new_exit;
  rel_top := rel_out;
  rel_out := new_rel;

  -- result tag and data
  rtag := rtag_top;
  rdata.valid := false;
  undefine rdata.id;
  rtag_top.valid := false;
  undefine rtag_top.id;
  if rkind > 0 then
    accepted := accepted + 1;
    SetResult(accepted, rkind);
    for l: lane_t do
      if HasLane(res[accepted].lanes, l) then released[res[accepted].addr][l] := false; end;
    end;
    credits := credits - 1;
    rtag_top.valid := true;
    rtag_top.id := accepted;
    rdata.valid := true;
    rdata.id := accepted;
  end;

  -- intake queue and its registered copy
  for s: slot_t do snap_ring[s] := ring[s]; end;
  for s: slot_t do iq[s] := snap_ring[s]; end;
  iq_head := ring_head;
  if iq_pop_top then
    assert "intake pop of an empty slot" ring[ring_head].valid;
    ring[ring_head].valid := false;
    undefine ring[ring_head].id;
    ring_head := (ring_head + 1) % INTAKE_DEPTH;
  end;
  iq_pop_top := iq_pop;
  iq_pop := new_pop;
  if op_in.valid then
    assert "intake queue overflow" !ring[ring_tail].valid;
    ring[ring_tail].valid := true;
    ring[ring_tail].id := op_in.id;
    ring_tail := (ring_tail + 1) % INTAKE_DEPTH;
  end;
  op_in.valid := false;
  undefine op_in.id;
  if kind > 0 then
    SetOperation(arrived, kind);
    op[arrived].seen := accepted;
    for s: src_t do
      if op[arrived].valid[s] then
        a := op[arrived].addr[s];
        for l: lane_t do op[arrived].undef[s][l] := released[a][l]; end;
        op[arrived].rel[s] := relflag[a] | Releases(arrived, s);
      else
        undefine op[arrived].undef[s];
        undefine op[arrived].rel[s];
      end;
    end;
    for s: src_t do
      if Releases(arrived, s) then
        a := op[arrived].addr[s];
        relflag[a] := true;
        for l: lane_t do released[a][l] := true; end;
      end;
    end;
    op[arrived].state := QUEUED;
    op_in.valid := true;
    op_in.id := arrived;
    arrived := arrived + 1;
  end;

  -- operand pop seen by the scheduler two edges later
  pop_in := pop_top;
  pop_top := transfer;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "core reset released"
begin
  for i: op_id do
    undefine op[i];
    op[i].state := UNBORN;
  end;
  undefine res;
  arrived := 0;
  allocated := 0;
  delivered := 0;
  accepted := 0;
  processed := 0;
  for w: warp_t do last_id[w] := 0; end;
  quiet := false;
  drained := 0;
  for x: addr_t do
    relflag[x] := false;
    for l: lane_t do released[x][l] := false; end;
  end;

  sender_reset := true;
  sender_wait := 0;
  credits := 0;
  credit_timer := 0;
  credit_init := RESULT_DEPTH;
  owed := 0;
  res_credit := false;
  cred_return := false;

  op_in.valid := false;
  undefine op_in.id;
  for s: slot_t do
    ring[s].valid := false;
    undefine ring[s].id;
    iq[s].valid := false;
    undefine iq[s].id;
  end;
  ring_head := 0;
  ring_tail := 0;
  iq_head := 0;
  iq_pop := false;
  iq_pop_top := false;
  rtag_top.valid := false;
  undefine rtag_top.id;
  rtag.valid := false;
  undefine rtag.id;
  for x: addr_t do live[x] := false; end;
  for k: bank_t do live_any[k] := false; end;
  exit_out.valid := false;
  undefine exit_out.warp;
  exit_top.valid := false;
  undefine exit_top.warp;
  for x: addr_t do
    rel_out[x] := false;
    rel_top[x] := false;
  end;
  pop_top := false;
  pop_in := false;

  head := 0;
  undefine pending;
  pending_n := 0;
  for k: entry_t do
    dir[k].valid := false;
    dir[k].dirty := false;
    dir[k].dead := false;
    undefine dir[k].addr;
    undefine dir[k].lanes;
    kill[k] := false;
  end;
  lru := 0;
  undefine replay;
  replay_count := 0;
  for k: coll_t do
    coll[k].state := IDLE;
    undefine coll[k].id;
    undefine coll[k].want;
    undefine coll[k].order;
    undefine coll[k].cool;
  end;
  for k: bank_t do
    power[k] := ASLEEP;
    cd[k] := 0;
    idle[k] := true;
    since_wake[k] := WAKE_CYCLES;
    for l: lane_t do flag[k][l] := false; end;
  end;
  seq_wait := 0;
  count := 0;
  out_tail := 0;
  ClearCommand(cmd1);
  ClearCommand(cmd2);

  for x: addr_t do
    for l: lane_t do bank[x][l] := 0; end;
  end;
  for k: entry_t do
    for l: lane_t do cache[k][l] := GARBAGE; end;
  end;
  rdata.valid := false;
  undefine rdata.id;
  undefine rbuf;
  rbuf_n := 0;
  for k: bank_t do ClearLanding(land_rd[k]); end;
  ClearLanding(land_crd);
  for k: coll_t do
    land_done[k] := false;
    cslot[k].valid := false;
    undefine cslot[k].id;
    undefine cslot[k].out;
    undefine cslot[k].used;
    for s: src_t do cslot[k].full[s] := false; end;
    undefine cslot[k].data;
  end;
  for k: out_t do
    fifo[k].valid := false;
    undefine fifo[k].complete;
    undefine fifo[k].id;
    undefine fifo[k].data;
  end;
  out_head := 0;
  outreg.valid := false;
  undefine outreg.id;
  undefine outreg.data;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset kind: op_kind; rkind: res_kind; ready: boolean; hold: boolean do
  rule "cycle"
    (kind = 0 | arrived < OPERATIONS) &
    (rkind = 0 | (accepted < RESULTS & credits > 0 & !sender_reset & !ReleasePending(ResultAddr(rkind)))) &
    (ready | outreg.valid) &
    (!hold | WB_HOLD)
  ==>
  begin
    Cycle(kind, rkind, ready, hold);
    quiet := kind = 0 & rkind = 0 & ready;
    drained := 0;
  end;
end;

-- Inputs stop and opd_ready stays high: every operation and result must
-- complete within DRAIN_CYCLES, which also rules out a livelock. A quiet
-- state lies on the drain of the state before it, so it is skipped.
rule "drain"
  !quiet & (delivered < arrived | processed < accepted)
==>
var
  cycles : 0 .. DRAIN_CYCLES;
begin
  cycles := 0;
  while (delivered < arrived | processed < accepted) & cycles < DRAIN_CYCLES do
    Cycle(0, 0, true, false);
    cycles := cycles + 1;
  end;
  assert "operation or result stuck once input stops" delivered = arrived & processed = accepted;
  quiet := true;
  drained := cycles;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one cache entry per register"
  forall i: entry_t do forall j: entry_t do
    (i < j & dir[i].valid & dir[j].valid) -> dir[i].addr != dir[j].addr
  end end;

invariant "output count covers the FIFO"
  count <= OUT_DEPTH;

-- the newest lanes live in the cache while dirty, else in the bank
invariant "bank holds every clean lane"
  pending_n = 0 & rbuf_n = 0 & !rtag.valid & !rtag_top.valid & !cmd1.fill.valid & !cmd2.fill.valid &
  !cmd1.wb.valid & !cmd2.wb.valid
  ->
  forall x: addr_t do forall l: lane_t do
    (Lookup(x) < ENTRIES & dir[Lookup(x)].dirty & HasLane(dir[Lookup(x)].lanes, l)) |
    released[x][l] | bank[x][l] = Expected(x, l, accepted)
  end end;


invariant "cache holds every valid lane"
  !cmd1.fill.valid & !cmd2.fill.valid
  ->
  forall k: entry_t do forall l: lane_t do
    (dir[k].valid & HasLane(dir[k].lanes, l)) -> cache[k][l] = Expected(dir[k].addr, l, processed)
  end end;

