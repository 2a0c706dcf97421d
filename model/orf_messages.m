-- ============================================================================
-- orf_messages.m  Bank and result cache message protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  REGISTERS     : 2;
  BANKS         : 2;
  LANES         : 2;
  ENTRIES       : 1;
  COLLECTORS    : 1;
  SOURCES       : 2;
  OPERATIONS    : 2;
  RESULTS       : 2;
  RESULT_DEPTH  : 1;
  REPLAY_DEPTH  : 1;
  OUT_DEPTH     : 2;
  INTAKE_DEPTH  : 2;
  CHANNEL_DEPTH : 2;
  OP_KINDS      : 4;
  RESULT_KINDS  : 4;
  GARBAGE       : RESULTS + 1;
  FULL          : 3;

  -- final revision, release on last read
  FINAL_REVISION : false;

  -- rule variants, each false in the design
  FAULT_REPLAY_DEMAND : false;
  FAULT_WB_ALL_LANES  : false;
  FAULT_NO_LANE_MASK  : false;
  FAULT_EXIT_EARLY    : false;
  FAULT_FREE_EARLY    : false;
  FAULT_WB_WHILE_READ : false;
  FAULT_CREDIT_EARLY  : false;
  FAULT_DEAD_MARK     : false;
  FAULT_DEAD_FIRST    : false;
  FAULT_RELEASE_DEMAND : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  reg_t      : 0 .. REGISTERS - 1;
  bank_t     : 0 .. BANKS - 1;
  lane_t     : 0 .. LANES - 1;
  entry_t    : 0 .. ENTRIES - 1;
  coll_t     : 0 .. COLLECTORS - 1;
  src_t      : 0 .. SOURCES - 1;
  op_id      : 0 .. OPERATIONS - 1;
  op_count   : 0 .. OPERATIONS;
  res_id     : 1 .. RESULTS;
  res_count  : 0 .. RESULTS;
  value_t    : 0 .. GARBAGE;
  mask_t     : 0 .. FULL;
  out_t      : 0 .. OUT_DEPTH - 1;
  out_count  : 0 .. OUT_DEPTH;
  lanes_t    : array [lane_t] of value_t;

  power_t    : enum { ASLEEP, WAKING, AWAKE };
  op_state   : enum { UNBORN, QUEUED, REPLAYED, ALLOCATED, DELIVERED };
  cmd_kind   : enum { FILL, WB, BREAD, CREAD, WAKE, SLEEP, ALLOC };
  route_t    : enum { BLOCKED, CACHE, BANK };

  -- scheduler to slice, one ordered stream as the cmd_ copies are
  command_t : record
    kind   : cmd_kind;
    entry  : entry_t;
    reg    : reg_t;
    lanes  : mask_t;
    bank   : bank_t;
    coll   : coll_t;
    src    : src_t;
    id     : op_id;
    out    : out_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- operations and results offered, with reference values
  op : array [op_id] of record
    valid  : array [src_t] of boolean;
    reg    : array [src_t] of reg_t;
    last   : array [src_t] of boolean;
    exit   : boolean;
    seen   : res_count;
    order  : op_count;
    state  : op_state;
    undef  : array [src_t] of array [lane_t] of boolean;
    rel    : array [src_t] of boolean;
  end;
  res          : array [res_id] of record reg: reg_t; lanes: mask_t; end;
  arrived      : op_count;
  allocated    : op_count;
  delivered    : op_count;
  accepted     : res_count;
  processed    : res_count;
  credits      : 0 .. RESULT_DEPTH;

  -- released lanes read undefined until a result writes them
  released     : array [reg_t] of array [lane_t] of boolean;
  relflag      : array [reg_t] of boolean;

  -- scheduler: intake, results, directory, power, replay, collectors
  intake       : array [0 .. INTAKE_DEPTH - 1] of op_id;
  intake_n     : 0 .. INTAKE_DEPTH;
  pending      : array [0 .. RESULT_DEPTH - 1] of res_id;
  pending_n    : 0 .. RESULT_DEPTH;
  dir : array [entry_t] of record
    valid  : boolean;
    reg    : reg_t;
    lanes  : mask_t;
    dirty  : boolean;
    dead   : boolean;
  end;
  power        : array [bank_t] of power_t;
  replay       : array [0 .. REPLAY_DEPTH - 1] of op_id;
  replay_n     : 0 .. REPLAY_DEPTH;
  wakes        : 0 .. BANKS + 1;
  coll : array [coll_t] of record
    busy   : boolean;
    id     : op_id;
    want   : array [src_t] of boolean;
  end;
  count        : out_count;
  out_tail     : out_t;

  -- messages
  channel      : array [0 .. CHANNEL_DEPTH - 1] of command_t;
  channel_n    : 0 .. CHANNEL_DEPTH;
  data : array [coll_t] of array [src_t] of record
    valid  : boolean;
    id     : op_id;
    value  : lanes_t;
  end;
  woken        : array [bank_t] of boolean;
  freed        : array [coll_t] of boolean;

  -- slice: banks, cache, result buffer, collectors, output FIFO
  awake        : array [bank_t] of boolean;
  bank         : array [reg_t] of lanes_t;
  cache        : array [entry_t] of lanes_t;
  rbuf         : array [0 .. RESULT_DEPTH - 1] of res_id;
  rbuf_n       : 0 .. RESULT_DEPTH;
  slot : array [coll_t] of record
    active : boolean;
    id     : op_id;
    out    : out_t;
    full   : array [src_t] of boolean;
    value  : array [src_t] of lanes_t;
  end;
  fifo : array [out_t] of record
    valid    : boolean;
    complete : boolean;
    id       : op_id;
    value    : array [src_t] of lanes_t;
  end;
  out_head     : out_t;

-- ----------------------------------------------------------------------------
-- Maps and menus
-- ----------------------------------------------------------------------------

-- both registers belong to warp 0: r0 in bank 0, r1 in bank 1
function BankOf(x: reg_t): bank_t;
begin
  return x % BANKS;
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

procedure SetOperation(id: op_id; kind: 1 .. OP_KINDS);
begin
  for s: src_t do
    op[id].valid[s] := false;
    op[id].last[s] := false;
    undefine op[id].reg[s];
  end;
  op[id].exit := false;
  if FINAL_REVISION then
    switch kind
      case 1: op[id].valid[0] := true; op[id].reg[0] := 0; op[id].last[0] := true;
      case 2: op[id].valid[0] := true; op[id].reg[0] := 0; op[id].valid[1] := true; op[id].reg[1] := 0;
              op[id].last[0] := true;
      case 3: op[id].valid[0] := true; op[id].reg[0] := 0;
      case 4: op[id].valid[0] := true; op[id].reg[0] := 0; op[id].valid[1] := true; op[id].reg[1] := 1;
              op[id].last[1] := true;
      case 5: op[id].valid[0] := true; op[id].reg[0] := 1; op[id].exit := true;
    end;
    return;
  end;
  switch kind
    case 1: op[id].valid[0] := true; op[id].reg[0] := 0;
    case 2: op[id].valid[0] := true; op[id].reg[0] := 0; op[id].valid[1] := true; op[id].reg[1] := 1;
    case 3: op[id].valid[0] := true; op[id].reg[0] := 1; op[id].exit := true;
    case 4: op[id].exit := true;
  end;
end;

procedure SetResult(r: res_id; kind: 1 .. RESULT_KINDS);
begin
  switch kind
    case 1: res[r].reg := 0; res[r].lanes := 1;
    case 2: res[r].reg := 0; res[r].lanes := 2;
    case 3: res[r].reg := 0; res[r].lanes := 3;
    case 4: res[r].reg := 1; res[r].lanes := 3;
  end;
end;

function ResultReg(kind: 1 .. RESULT_KINDS): reg_t;
begin
  if kind = 4 then return 1; end;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- Scheduler views
-- ----------------------------------------------------------------------------

-- A last-use bit on any source naming the register releases it
function Releases(id: op_id; s: src_t): boolean;
begin
  if !FINAL_REVISION | !op[id].valid[s] then return false; end;
  for t: src_t do
    if op[id].valid[t] & op[id].last[t] & op[id].reg[t] = op[id].reg[s] then return true; end;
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
function ReleasePending(x: reg_t): boolean;
begin
  for i: op_id do
    if op[i].state = QUEUED | op[i].state = REPLAYED | op[i].state = ALLOCATED then
      for s: src_t do
        if Releases(i, s) & op[i].reg[s] = x then return true; end;
      end;
    end;
  end;
  return false;
end;

function Lookup(x: reg_t): 0 .. ENTRIES;
begin
  for e: entry_t do
    if dir[e].valid & dir[e].reg = x then return e; end;
  end;
  return ENTRIES;
end;

function Pending(x: reg_t): boolean;
begin
  for i: 0 .. RESULT_DEPTH - 1 do
    if i < pending_n & res[pending[i]].reg = x then return true; end;
  end;
  return false;
end;

function Uses(id: op_id; b: bank_t): boolean;
begin
  for s: src_t do
    if op[id].valid[s] & BankOf(op[id].reg[s]) = b then return true; end;
  end;
  return false;
end;

function AllAwake(id: op_id): boolean;
begin
  for s: src_t do
    if op[id].valid[s] & power[BankOf(op[id].reg[s])] != AWAKE then return false; end;
  end;
  return true;
end;

-- demand wakes a bank and keeps it awake
function Demand(b: bank_t; waking: boolean): boolean;
begin
  for i: 0 .. INTAKE_DEPTH - 1 do
    if i < intake_n & Uses(intake[i], b) then return true; end;
  end;
  for i: 0 .. REPLAY_DEPTH - 1 do
    if i < replay_n & Uses(replay[i], b) & (waking | !FAULT_REPLAY_DEMAND) then return true; end;
  end;
  for c: coll_t do
    if coll[c].busy then
      for s: src_t do
        if coll[c].want[s] & BankOf(op[coll[c].id].reg[s]) = b &
           !(FAULT_RELEASE_DEMAND & Mark(coll[c].id, s)) then return true; end;
      end;
    end;
  end;
  for e: entry_t do
    if dir[e].valid & dir[e].dirty & !dir[e].dead & BankOf(dir[e].reg) = b then return true; end;
  end;
  for i: 0 .. RESULT_DEPTH - 1 do
    if i < pending_n & BankOf(res[pending[i]].reg) = b then return true; end;
  end;
  return false;
end;

-- A read, a replay entry or a dirty entry that still needs the bank
function Waits(b: bank_t): boolean;
begin
  for c: coll_t do
    if coll[c].busy then
      for s: src_t do
        if coll[c].want[s] & BankOf(op[coll[c].id].reg[s]) = b then return true; end;
      end;
    end;
  end;
  for i: 0 .. REPLAY_DEPTH - 1 do
    if i < replay_n & Uses(replay[i], b) then return true; end;
  end;
  for e: entry_t do
    if dir[e].valid & dir[e].dirty & !dir[e].dead & BankOf(dir[e].reg) = b then return true; end;
  end;
  return false;
end;

-- A dirty entry may lose its write-back only while every lane it holds is
-- released, so that no later read needs it.
procedure CheckSkip(e: entry_t);
begin
  if dir[e].valid & dir[e].dirty then
    for l: lane_t do
      assert "dead entry's write-back skipped while a later read needs it"
        !HasLane(dir[e].lanes, l) | released[dir[e].reg][l];
    end;
  end;
end;

function Expected(x: reg_t; l: lane_t; seen: res_count): value_t;
var v: value_t;
begin
  v := 0;
  for r: res_id do
    if r <= seen & res[r].reg = x & HasLane(res[r].lanes, l) then v := r; end;
  end;
  return v;
end;

function Acceptable(x: reg_t; l: lane_t; seen: res_count; v: value_t): boolean;
var e: value_t;
begin
  e := Expected(x, l, seen);
  if v = 0 then return e = 0; end;
  if v = GARBAGE | v > accepted then return false; end;
  return res[v].reg = x & HasLane(res[v].lanes, l) & v >= e;
end;

function Complete(): boolean;
begin
  return delivered = arrived & processed = accepted & channel_n = 0;
end;

procedure Send(cmd: command_t);
begin
  assert "command channel overflow" channel_n < CHANNEL_DEPTH;
  channel[channel_n] := cmd;
  channel_n := channel_n + 1;
end;

procedure Blank(var cmd: command_t; kind: cmd_kind);
begin
  undefine cmd;
  cmd.kind := kind;
end;

-- ----------------------------------------------------------------------------
-- Start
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
  credits := RESULT_DEPTH;
  for x: reg_t do
    relflag[x] := false;
    for l: lane_t do released[x][l] := false; end;
  end;

  undefine intake;
  intake_n := 0;
  undefine pending;
  pending_n := 0;
  for e: entry_t do
    dir[e].valid := false;
    dir[e].dirty := false;
    dir[e].dead := false;
    undefine dir[e].reg;
    undefine dir[e].lanes;
  end;
  for b: bank_t do
    power[b] := ASLEEP;
    awake[b] := false;
    woken[b] := false;
  end;
  undefine replay;
  replay_n := 0;
  wakes := 0;
  for c: coll_t do
    coll[c].busy := false;
    undefine coll[c].id;
    undefine coll[c].want;
    freed[c] := false;
    slot[c].active := false;
    undefine slot[c].id;
    undefine slot[c].out;
    undefine slot[c].full;
    undefine slot[c].value;
    for s: src_t do
      data[c][s].valid := false;
      undefine data[c][s].id;
      undefine data[c][s].value;
    end;
  end;
  count := 0;
  out_tail := 0;

  undefine channel;
  channel_n := 0;

  for x: reg_t do
    for l: lane_t do bank[x][l] := 0; end;
  end;
  for e: entry_t do
    for l: lane_t do cache[e][l] := GARBAGE; end;
  end;
  undefine rbuf;
  rbuf_n := 0;
  for k: out_t do
    fifo[k].valid := false;
    undefine fifo[k].complete;
    undefine fifo[k].id;
    undefine fifo[k].value;
  end;
  out_head := 0;
end;

-- ----------------------------------------------------------------------------
-- Warp scheduler and result sender
-- ----------------------------------------------------------------------------

ruleset kind: 1 .. OP_KINDS do
  rule "operation arrives"
    arrived < OPERATIONS & intake_n < INTAKE_DEPTH
  ==>
  begin
    SetOperation(arrived, kind);
    op[arrived].seen := accepted;
    op[arrived].state := QUEUED;
    for s: src_t do
      if op[arrived].valid[s] then
        for l: lane_t do op[arrived].undef[s][l] := released[op[arrived].reg[s]][l]; end;
        op[arrived].rel[s] := relflag[op[arrived].reg[s]] | Releases(arrived, s);
      else
        undefine op[arrived].undef[s];
        undefine op[arrived].rel[s];
      end;
    end;
    for s: src_t do
      if Releases(arrived, s) then
        relflag[op[arrived].reg[s]] := true;
        for l: lane_t do released[op[arrived].reg[s]][l] := true; end;
      end;
    end;
    intake[intake_n] := arrived;
    intake_n := intake_n + 1;
    arrived := arrived + 1;
  end;
end;

ruleset kind: 1 .. RESULT_KINDS do
  rule "result arrives"
    accepted < RESULTS & credits > 0 & !ReleasePending(ResultReg(kind))
  ==>
  begin
    accepted := accepted + 1;
    SetResult(accepted, kind);
    for l: lane_t do
      if HasLane(res[accepted].lanes, l) then released[res[accepted].reg][l] := false; end;
    end;
    credits := credits - 1;
    assert "result buffer overflow" rbuf_n < RESULT_DEPTH & pending_n < RESULT_DEPTH;
    rbuf[rbuf_n] := accepted;
    rbuf_n := rbuf_n + 1;
    pending[pending_n] := accepted;
    pending_n := pending_n + 1;
  end;
end;

rule "operand set taken"
  fifo[out_head].valid & fifo[out_head].complete
==>
var id: op_id;
begin
  id := fifo[out_head].id;
  assert "operand set delivered twice" op[id].state = ALLOCATED;
  assert "delivery out of allocation order" op[id].order = delivered;
  assert "delivery out of warp order" id = delivered;
  for s: src_t do
    for l: lane_t do
      if op[id].valid[s] then
        if op[id].undef[s][l] then
          -- undefined until a result writes it
        elsif op[id].rel[s] then
          assert "operand reads stale data of a released register"
            Acceptable(op[id].reg[s], l, op[id].seen, fifo[out_head].value[s][l]);
        else
          assert "operand is not the visible result"
            Acceptable(op[id].reg[s], l, op[id].seen, fifo[out_head].value[s][l]);
        end;
      else
        assert "operand without source is not zero" fifo[out_head].value[s][l] = 0;
      end;
    end;
  end;
  op[id].state := DELIVERED;
  undefine op[id].valid;
  undefine op[id].reg;
  undefine op[id].last;
  undefine op[id].undef;
  undefine op[id].rel;
  undefine op[id].exit;
  undefine op[id].seen;
  undefine op[id].order;
  delivered := delivered + 1;
  fifo[out_head].valid := false;
  undefine fifo[out_head].complete;
  undefine fifo[out_head].id;
  undefine fifo[out_head].value;
  out_head := (out_head + 1) % OUT_DEPTH;
  assert "operand pop without an allocation" count > 0;
  count := count - 1;
end;

-- ----------------------------------------------------------------------------
-- Scheduler: results and write-back
-- ----------------------------------------------------------------------------

-- a hit merges, a miss takes an invalid entry, else a clean one
function Target(): 0 .. ENTRIES;
var e: 0 .. ENTRIES;
begin
  e := Lookup(res[pending[0]].reg);
  for k: entry_t do
    if e = ENTRIES & !dir[k].valid then e := k; end;
  end;
  for k: entry_t do
    if e = ENTRIES & (!dir[k].dirty | dir[k].dead) then e := k; end;
  end;
  return e;
end;

rule "result head enters the cache"
  pending_n > 0 & channel_n < CHANNEL_DEPTH & Target() < ENTRIES
==>
var
  r   : res_id;
  e   : entry_t;
  cmd : command_t;
begin
  r := pending[0];
  e := Target();
  if dir[e].valid & dir[e].reg = res[r].reg then
    cover "result merges into its cache entry" true;
    dir[e].lanes := Merge(dir[e].lanes, res[r].lanes);
  else
    dir[e].valid := true;
    dir[e].reg := res[r].reg;
    dir[e].lanes := res[r].lanes;
    dir[e].dead := false;
  end;
  dir[e].dirty := true;
  Blank(cmd, FILL);
  cmd.entry := e;
  cmd.lanes := res[r].lanes;
  Send(cmd);
  for i: 0 .. RESULT_DEPTH - 1 do
    if i + 1 < pending_n then pending[i] := pending[i + 1]; end;
  end;
  pending_n := pending_n - 1;
  undefine pending[pending_n];
  processed := processed + 1;
  if FAULT_CREDIT_EARLY then credits := credits + 1; end;
end;

ruleset e: entry_t do
  rule "write-back"
    dir[e].valid & dir[e].dirty & !dir[e].dead & power[BankOf(dir[e].reg)] = AWAKE &
    channel_n < CHANNEL_DEPTH
  ==>
  var cmd: command_t;
  begin
    Blank(cmd, WB);
    cmd.entry := e;
    cmd.reg := dir[e].reg;
    cmd.lanes := dir[e].lanes;
    if FAULT_WB_ALL_LANES then cmd.lanes := FULL; end;
    Send(cmd);
    dir[e].dirty := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Scheduler: operand reads
-- ----------------------------------------------------------------------------

-- a partly valid entry is read from the bank once its lanes are written back
function Route(c: coll_t; s: src_t): route_t;
var
  x : reg_t;
  e : 0 .. ENTRIES;
begin
  x := op[coll[c].id].reg[s];
  e := Lookup(x);
  if Pending(x) then return BLOCKED; end;
  if e < ENTRIES & (dir[e].lanes = FULL | FAULT_NO_LANE_MASK) then return CACHE; end;
  if e < ENTRIES & dir[e].dirty & !FAULT_WB_WHILE_READ then return BLOCKED; end;
  if power[BankOf(x)] = AWAKE then return BANK; end;
  return BLOCKED;
end;

ruleset c: coll_t; s: src_t do
  rule "operand read granted"
    coll[c].busy & coll[c].want[s] & channel_n < CHANNEL_DEPTH & Route(c, s) != BLOCKED
  ==>
  var
    x    : reg_t;
    cmd  : command_t;
    e    : 0 .. ENTRIES;
    kill : boolean;
    skip : boolean;
  begin
    x := op[coll[c].id].reg[s];
    if Route(c, s) = CACHE then
      cover "read served from the cache" true;
      Blank(cmd, CREAD);
      cmd.entry := Lookup(x);
    else
      cover "read of a partly valid entry goes to the bank" Lookup(x) < ENTRIES;
      cover "bank read behind a write-back of its row"
        exists i: 0 .. CHANNEL_DEPTH - 1 do
          i < channel_n & channel[i].kind = WB & channel[i].reg = x
        end;
      Blank(cmd, BREAD);
      cmd.reg := x;
    end;
    cmd.coll := c;
    cmd.src := s;
    cmd.id := coll[c].id;
    Send(cmd);
    coll[c].want[s] := false;

    -- the entry dies once no slot waits for the register
    e := Lookup(x);
    skip := false;
    if e < ENTRIES & Mark(coll[c].id, s) then
      kill := true;
      if !FAULT_DEAD_FIRST then
        for k: coll_t do
          if coll[k].busy then
            for t: src_t do
              if coll[k].want[t] & op[coll[k].id].reg[t] = x then kill := false; end;
            end;
          end;
        end;
      end;
      if kill then
        skip := dir[e].dirty;
        CheckSkip(e);
        if FAULT_DEAD_MARK then
          dir[e].dead := true;
        else
          dir[e].valid := false;
          dir[e].dirty := false;
          undefine dir[e].reg;
          undefine dir[e].lanes;
        end;
      end;
    end;
    cover "dead entry skips its write-back" !FINAL_REVISION | skip;
    if FAULT_FREE_EARLY & forall k: src_t do !coll[c].want[k] end then
      coll[c].busy := false;
      undefine coll[c].id;
      undefine coll[c].want;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Scheduler: allocation and replay
-- ----------------------------------------------------------------------------

procedure Allocate(id: op_id; c: coll_t);
var cmd: command_t;
begin
  if op[id].exit then
    for r: res_id do
      if r <= op[id].seen then
        assert "exit passes a result of its warp" r <= processed;
      end;
    end;
  end;
  coll[c].busy := true;
  coll[c].id := id;
  for s: src_t do coll[c].want[s] := op[id].valid[s]; end;
  Blank(cmd, ALLOC);
  cmd.coll := c;
  cmd.id := id;
  cmd.out := out_tail;
  Send(cmd);
  out_tail := (out_tail + 1) % OUT_DEPTH;
  count := count + 1;
  op[id].state := ALLOCATED;
  op[id].order := allocated;
  allocated := allocated + 1;
end;

function ExitWaits(id: op_id): boolean;
begin
  return op[id].exit & pending_n > 0 & !FAULT_EXIT_EARLY;
end;

ruleset c: coll_t do
  rule "replayed operation allocated"
    replay_n > 0 & !coll[c].busy & count < OUT_DEPTH & channel_n < CHANNEL_DEPTH &
    AllAwake(replay[0]) & !ExitWaits(replay[0])
  ==>
  begin
    cover "replayed operation allocated" true;
    Allocate(replay[0], c);
    for i: 0 .. REPLAY_DEPTH - 1 do
      if i + 1 < replay_n then replay[i] := replay[i + 1]; end;
    end;
    replay_n := replay_n - 1;
    undefine replay[replay_n];
    wakes := 0;
  end;

  rule "intake head allocated"
    intake_n > 0 & replay_n = 0 & !coll[c].busy & count < OUT_DEPTH &
    channel_n < CHANNEL_DEPTH & AllAwake(intake[0]) & !ExitWaits(intake[0])
  ==>
  begin
    Allocate(intake[0], c);
    for i: 0 .. INTAKE_DEPTH - 1 do
      if i + 1 < intake_n then intake[i] := intake[i + 1]; end;
    end;
    intake_n := intake_n - 1;
    undefine intake[intake_n];
  end;
end;

-- the replay queue holds operations of one warp, so any entry sends the head there
rule "intake head replayed"
  intake_n > 0 & replay_n < REPLAY_DEPTH & (replay_n > 0 | !AllAwake(intake[0]))
==>
begin
  op[intake[0]].state := REPLAYED;
  if replay_n = 0 then wakes := 0; end;
  replay[replay_n] := intake[0];
  replay_n := replay_n + 1;
  for i: 0 .. INTAKE_DEPTH - 1 do
    if i + 1 < intake_n then intake[i] := intake[i + 1]; end;
  end;
  intake_n := intake_n - 1;
  undefine intake[intake_n];
end;

-- ----------------------------------------------------------------------------
-- Scheduler: bank power and returns
-- ----------------------------------------------------------------------------

ruleset b: bank_t do
  rule "bank wake"
    power[b] = ASLEEP & Demand(b, true) & channel_n < CHANNEL_DEPTH
  ==>
  var cmd: command_t;
  begin
    Blank(cmd, WAKE);
    cmd.bank := b;
    Send(cmd);
    power[b] := WAKING;
    if replay_n > 0 & Uses(replay[0], b) then
      wakes := wakes + 1;
      assert "bank woken twice for one replayed operation" wakes <= BANKS;
    end;
  end;

  rule "bank sleep"
    power[b] = AWAKE & !Demand(b, false) & channel_n < CHANNEL_DEPTH
  ==>
  var cmd: command_t;
  begin
    Blank(cmd, SLEEP);
    cmd.bank := b;
    cover "bank sleeps with commands in flight" channel_n > 0;
    assert "bank sleeps while a read, replay or write-back waits for it" !FINAL_REVISION | !Waits(b);
    Send(cmd);
    power[b] := ASLEEP;
  end;

  rule "bank ready"
    woken[b]
  ==>
  begin
    assert "wake answer for a bank not waking" power[b] = WAKING;
    power[b] := AWAKE;
    woken[b] := false;
  end;
end;

ruleset c: coll_t do
  rule "collector free"
    freed[c]
  ==>
  begin
    if !FAULT_FREE_EARLY then
      assert "collector freed while not busy" coll[c].busy;
      coll[c].busy := false;
      undefine coll[c].id;
      undefine coll[c].want;
    end;
    freed[c] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice: the command stream in order
-- ----------------------------------------------------------------------------

rule "slice takes a command"
  channel_n > 0
==>
var
  cmd : command_t;
  b   : bank_t;
begin
  cmd := channel[0];
  for i: 0 .. CHANNEL_DEPTH - 1 do
    if i + 1 < channel_n then channel[i] := channel[i + 1]; end;
  end;
  channel_n := channel_n - 1;
  undefine channel[channel_n];

  switch cmd.kind
    case FILL:
      assert "cache write with an empty result buffer" rbuf_n > 0;
      for l: lane_t do
        if HasLane(cmd.lanes, l) then cache[cmd.entry][l] := rbuf[0]; end;
      end;
      for i: 0 .. RESULT_DEPTH - 1 do
        if i + 1 < rbuf_n then rbuf[i] := rbuf[i + 1]; end;
      end;
      rbuf_n := rbuf_n - 1;
      undefine rbuf[rbuf_n];
      if !FAULT_CREDIT_EARLY then
        assert "credit beyond the result buffer" credits < RESULT_DEPTH;
        credits := credits + 1;
      end;

    case WB:
      b := BankOf(cmd.reg);
      assert "write-back to a sleeping bank" awake[b];
      for l: lane_t do
        if HasLane(cmd.lanes, l) then bank[cmd.reg][l] := cache[cmd.entry][l]; end;
      end;

    case BREAD:
      b := BankOf(cmd.reg);
      assert "bank read while asleep" awake[b];
      assert "operand for a slot that holds one" !data[cmd.coll][cmd.src].valid;
      data[cmd.coll][cmd.src].valid := true;
      data[cmd.coll][cmd.src].id := cmd.id;
      data[cmd.coll][cmd.src].value := bank[cmd.reg];

    case CREAD:
      assert "operand for a slot that holds one" !data[cmd.coll][cmd.src].valid;
      data[cmd.coll][cmd.src].valid := true;
      data[cmd.coll][cmd.src].id := cmd.id;
      data[cmd.coll][cmd.src].value := cache[cmd.entry];

    case WAKE:
      assert "wake of an awake bank" !awake[cmd.bank];
      awake[cmd.bank] := true;
      woken[cmd.bank] := true;

    case SLEEP:
      assert "sleep of a sleeping bank" awake[cmd.bank];
      awake[cmd.bank] := false;

    case ALLOC:
      assert "allocation of an active collector" !slot[cmd.coll].active;
      assert "output FIFO overflow" !fifo[cmd.out].valid;
      slot[cmd.coll].active := true;
      slot[cmd.coll].id := cmd.id;
      slot[cmd.coll].out := cmd.out;
      for s: src_t do slot[cmd.coll].full[s] := !op[cmd.id].valid[s]; end;
      for s: src_t do
        for l: lane_t do slot[cmd.coll].value[s][l] := 0; end;
      end;
      fifo[cmd.out].valid := true;
      fifo[cmd.out].complete := false;
      fifo[cmd.out].id := cmd.id;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice: collectors
-- ----------------------------------------------------------------------------

ruleset c: coll_t; s: src_t do
  rule "operand reaches its collector"
    data[c][s].valid
  ==>
  begin
    assert "operand for a collector not allocated" slot[c].active;
    assert "operand for another operation" slot[c].id = data[c][s].id;
    assert "operand for a slot already full" !slot[c].full[s];
    slot[c].full[s] := true;
    slot[c].value[s] := data[c][s].value;
    data[c][s].valid := false;
    undefine data[c][s].id;
    undefine data[c][s].value;
  end;
end;

ruleset c: coll_t do
  rule "collector completes"
    slot[c].active & forall s: src_t do slot[c].full[s] end
  ==>
  begin
    assert "collector free message pending" !freed[c];
    fifo[slot[c].out].complete := true;
    fifo[slot[c].out].value := slot[c].value;
    slot[c].active := false;
    undefine slot[c].id;
    undefine slot[c].out;
    undefine slot[c].full;
    undefine slot[c].value;
    freed[c] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

rule "all done"
  Complete() & arrived = OPERATIONS & accepted = RESULTS
==>
begin
end;

cover "result waits for a clean victim"
  pending_n > 0 & Target() = ENTRIES;

cover "exit waits for a result of its warp"
  pending_n > 0 & ((intake_n > 0 & replay_n = 0 & op[intake[0]].exit & AllAwake(intake[0])) |
                   (replay_n > 0 & op[replay[0]].exit & AllAwake(replay[0])));

cover "read waits for a write-back"
  exists c: coll_t do exists s: src_t do
    coll[c].busy & coll[c].want[s] & !Pending(op[coll[c].id].reg[s]) &
    Lookup(op[coll[c].id].reg[s]) < ENTRIES & dir[Lookup(op[coll[c].id].reg[s])].dirty &
    dir[Lookup(op[coll[c].id].reg[s])].lanes != FULL
  end end;

cover "collector freed with an allocation behind it"
  exists c: coll_t do freed[c] end & intake_n > 0;

invariant "one cache entry per register"
  forall i: entry_t do forall j: entry_t do
    (i < j & dir[i].valid & dir[j].valid) -> dir[i].reg != dir[j].reg
  end end;

-- once the stream is empty the newest lanes are in the cache while dirty,
-- and in the bank otherwise
invariant "bank holds every clean lane"
  channel_n = 0 & pending_n = 0
  ->
  forall x: reg_t do forall l: lane_t do
    (Lookup(x) < ENTRIES & dir[Lookup(x)].dirty & HasLane(dir[Lookup(x)].lanes, l)) |
    released[x][l] | bank[x][l] = Expected(x, l, accepted)
  end end;

invariant "dead entry's write-back skipped while a later read needs it"
  forall e: entry_t do forall l: lane_t do
    (dir[e].valid & dir[e].dead & dir[e].dirty & HasLane(dir[e].lanes, l)) -> released[dir[e].reg][l]
  end end;

invariant "cache holds every valid lane"
  channel_n = 0
  ->
  forall e: entry_t do forall l: lane_t do
    (dir[e].valid & HasLane(dir[e].lanes, l)) -> cache[e][l] = Expected(dir[e].reg, l, processed)
  end end;

invariant "power state follows the stream"
  channel_n = 0
  ->
  forall b: bank_t do (power[b] = AWAKE -> awake[b]) & (power[b] = ASLEEP -> !awake[b]) end;

liveness "every operation and result completes"
  Complete();
