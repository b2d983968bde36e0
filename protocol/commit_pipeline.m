-- one rule firing is one core_clk cycle, and every register is computed from
-- its value at the start of the cycle and loaded at the end of it.

const
  ENTRIES: 3;
  LBAS: 2;
  HOST: 2*ENTRIES;
  QUEUE_DEPTH: 2;
  WRITE_DEPTH: 2;
  READ_LIMIT: 2;

  -- an entry holds its read credit until its write is accepted or dropped,
  -- not only until the response, because responses cannot be stalled
  CREDIT_UNTIL_WRITE: true;
  HOST_UPDATES: 3;

  -- stages compared with the registered snoop besides the window
  COMPARE_CHECK: true;
  COMPARE_QUEUE: true;
  COMPARE_REQUEST: true;

type
  entry_t: 0..ENTRIES-1;
  lba_t: 0..LBAS-1;
  -- e: source copy of entry e, ENTRIES + e: its migrated copy
  address_t: 0..2*ENTRIES;
  phase_t: enum { Reading, Staged, Queued, Committing, Committed, Superseded };

  stage_t: record
    valid: boolean;
    entry: entry_t;
    value: address_t;
  end;

  request_t: record
    valid: boolean;
    write: boolean;
    entry: entry_t;
  end;

  snoop_t: record
    valid: boolean;
    lba: lba_t;
  end;

var
  -- sectors and window table
  sector_lba: array [entry_t] of lba_t;
  owner: array [entry_t] of boolean;
  picked: 0..ENTRIES;
  phase: array [entry_t] of phase_t;
  lba_valid: array [entry_t] of boolean;
  hit: array [entry_t] of boolean;

  -- commit pipeline
  update_queue: array [0..QUEUE_DEPTH-1] of entry_t;
  update_count: 0..QUEUE_DEPTH;
  map_req: request_t;
  map_rsp: stage_t;
  check: stage_t;
  write_queue: array [0..WRITE_DEPTH-1] of entry_t;
  write_count: 0..WRITE_DEPTH;
  snoop: snoop_t;

  -- map manager
  table: array [lba_t] of address_t;
  host_applied: array [lba_t] of boolean;
  reads: array [0..READ_LIMIT-1] of stage_t;
  read_count: 0..READ_LIMIT;
  updates_left: 0..HOST_UPDATES;

function old_address(e: entry_t): address_t;
begin
  return e;
end;

function new_address(e: entry_t): address_t;
begin
  return ENTRIES + e;
end;

function snoop_hits(l: lba_t): boolean;
begin
  return snoop.valid & snoop.lba = l;
end;

function credits_used(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  if CREDIT_UNTIL_WRITE then
    for e: entry_t do
      if phase[e] = Committing then n := n + 1; endif;
    endfor;
  else
    n := read_count;
    if map_req.valid then
      if !map_req.write then n := n + 1; endif;
    endif;
    if map_rsp.valid then n := n + 1; endif;
    if check.valid then n := n + 1; endif;
  endif;
  return n;
end;

function all_done(): boolean;
begin
  for e: entry_t do
    if phase[e] != Committed & phase[e] != Superseded then return false; endif;
  endfor;
  return !snoop.valid;
end;

procedure finish(e: entry_t; result: phase_t);
begin
  phase[e] := result;
  lba_valid[e] := false;
  undefine hit[e];
end;

startstate
begin
  undefine sector_lba;
  undefine owner;
  picked := 0;
  for e: entry_t do
    phase[e] := Reading;
    lba_valid[e] := false;
    undefine hit[e];
  endfor;
  for l: lba_t do
    table[l] := HOST;
    host_applied[l] := false;
  endfor;

  undefine update_queue;
  update_count := 0;
  map_req.valid := false;
  undefine map_req.write;
  undefine map_req.entry;
  map_rsp.valid := false;
  undefine map_rsp.entry;
  undefine map_rsp.value;
  check.valid := false;
  undefine check.entry;
  undefine check.value;
  undefine write_queue;
  write_count := 0;
  snoop.valid := false;
  undefine snoop.lba;
  undefine reads;
  read_count := 0;
  updates_left := HOST_UPDATES;
end;

-- entries take their LBAs in order before the run. The first entry with an
-- LBA holds its current copy, a later entry with the same LBA a stale copy.
ruleset l: lba_t do
rule "sector lba"
  picked < ENTRIES
==>
var
  e: entry_t;
begin
  e := picked;
  sector_lba[e] := l;
  owner[e] := table[l] = HOST;
  if owner[e] then table[l] := old_address(e); endif;
  picked := picked + 1;
end;
endruleset;

-- shown: host update on snp_ this cycle (LBAS = none)
-- ready: map_req_ready
-- answer: map manager answers its oldest read this cycle
-- event: sector progress of one entry before commit (ENTRIES = none)
ruleset shown: 0..LBAS; ready: boolean; answer: boolean; event: 0..ENTRIES do
rule "cycle"
  picked = ENTRIES &
  (shown = LBAS | updates_left > 0) &
  (!ready | map_req.valid) &
  (!answer | read_count > 0) &
  (event = ENTRIES | phase[event] = Reading |
   (phase[event] = Staged & update_count < QUEUE_DEPTH))
==>
var
  accepted: boolean;
  cancel_check: boolean;
  cancel_request: boolean;
  cancel_write: array [0..WRITE_DEPTH-1] of boolean;
  next_hit: array [entry_t] of boolean;
  writes_kept: array [0..WRITE_DEPTH-1] of entry_t;
  kept: 0..WRITE_DEPTH;
  decided: boolean;
  answer_stage: stage_t;
  l: lba_t;
  e: entry_t;
begin
  -- registered snoop against window and commit stages
  for i: entry_t do
    if lba_valid[i] then
      next_hit[i] := hit[i] | snoop_hits(sector_lba[i]);
    else
      undefine next_hit[i];
    endif;
  endfor;
  cancel_check := COMPARE_CHECK & check.valid & snoop_hits(sector_lba[check.entry]);
  for i: 0..WRITE_DEPTH-1 do
    cancel_write[i] := COMPARE_QUEUE & i < write_count;
    if cancel_write[i] then
      cancel_write[i] := snoop_hits(sector_lba[write_queue[i]]);
    endif;
  endfor;
  cancel_request := COMPARE_REQUEST & map_req.valid;
  if cancel_request then
    cancel_request := map_req.write & snoop_hits(sector_lba[map_req.entry]);
  endif;

  -- hit-flag check stage
  decided := false;
  if check.valid then
    e := check.entry;
    assert phase[e] = Committing "check for an entry that is not committing";
    if check.value = old_address(e) & !hit[e] & !cancel_check then
      decided := true;
    else
      finish(e, Superseded);
      next_hit[e] := false;
    endif;
  endif;

  -- map manager: request in this cycle, then the update shown last cycle
  accepted := map_req.valid & ready;
  if accepted then
    e := map_req.entry;
    assert phase[e] = Committing "request for an entry that is not committing";
    l := sector_lba[e];
    if map_req.write then
      table[l] := new_address(e);
      finish(e, Committed);
      next_hit[e] := false;
    else
      assert read_count < READ_LIMIT "more reads outstanding than allowed";
      reads[read_count].valid := true;
      reads[read_count].entry := e;
      reads[read_count].value := table[l];
      read_count := read_count + 1;
    endif;
  endif;
  if snoop.valid then
    table[snoop.lba] := HOST;
    host_applied[snoop.lba] := true;
  endif;

  -- read answer, in order
  answer_stage.valid := false;
  undefine answer_stage.entry;
  undefine answer_stage.value;
  if answer then
    answer_stage := reads[0];
    for i: 0..READ_LIMIT-1 do
      if i + 1 < read_count then
        reads[i] := reads[i+1];
      else
        undefine reads[i];
      endif;
    endfor;
    read_count := read_count - 1;
  endif;

  -- cancelled writes leave the write queue
  kept := 0;
  undefine writes_kept;
  for i: 0..WRITE_DEPTH-1 do
    if i < write_count then
      if cancel_write[i] then
        finish(write_queue[i], Superseded);
        next_hit[write_queue[i]] := false;
      else
        writes_kept[kept] := write_queue[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  if cancel_request & !accepted then
    finish(map_req.entry, Superseded);
    next_hit[map_req.entry] := false;
  endif;

  -- map_req register: writes first, then the next read
  if !map_req.valid | accepted | cancel_request then
    if kept > 0 then
      map_req.valid := true;
      map_req.write := true;
      map_req.entry := writes_kept[0];
      for i: 0..WRITE_DEPTH-1 do
        if i + 1 < kept then
          writes_kept[i] := writes_kept[i+1];
        else
          undefine writes_kept[i];
        endif;
      endfor;
      kept := kept - 1;
    elsif update_count > 0 & credits_used() < READ_LIMIT then
      e := update_queue[0];
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < update_count then
          update_queue[i] := update_queue[i+1];
        else
          undefine update_queue[i];
        endif;
      endfor;
      update_count := update_count - 1;
      phase[e] := Committing;
      map_req.valid := true;
      map_req.write := false;
      map_req.entry := e;
    else
      map_req.valid := false;
      undefine map_req.write;
      undefine map_req.entry;
    endif;
  endif;

  -- write queue takes the checked write
  if decided then
    assert kept < WRITE_DEPTH "write queue overflow";
    writes_kept[kept] := check.entry;
    kept := kept + 1;
  endif;
  for i: 0..WRITE_DEPTH-1 do
    if i < kept then
      write_queue[i] := writes_kept[i];
    else
      undefine write_queue[i];
    endif;
  endfor;
  write_count := kept;

  -- response path: map_rsp port register, then the check stage
  if map_rsp.valid then
    check := map_rsp;
  else
    check.valid := false;
    undefine check.entry;
    undefine check.value;
  endif;
  if answer_stage.valid then
    map_rsp := answer_stage;
  else
    map_rsp.valid := false;
    undefine map_rsp.entry;
    undefine map_rsp.value;
  endif;

  -- sector progress before commit
  if event != ENTRIES then
    e := event;
    if phase[e] = Reading then
      phase[e] := Staged;
      lba_valid[e] := true;
      next_hit[e] := false;
    else
      phase[e] := Queued;
      update_queue[update_count] := e;
      update_count := update_count + 1;
    endif;
  endif;

  for i: entry_t do
    if lba_valid[i] then hit[i] := next_hit[i]; else undefine hit[i]; endif;
  endfor;

  -- snoop port register
  if shown = LBAS then
    snoop.valid := false;
    undefine snoop.lba;
  else
    snoop.valid := true;
    snoop.lba := shown;
    updates_left := updates_left - 1;
  endif;
end;
endruleset;

-- the update shown in T is applied at the end of T+1, so from T+2 on its
-- LBA must not appear in a write on map_req
invariant "no write presented after the cycle that follows its snoop"
  map_req.valid ->
    (!map_req.write | !host_applied[sector_lba[map_req.entry]]);

invariant "host mapping kept"
  forall l: lba_t do host_applied[l] -> table[l] = HOST end;

invariant "migrated copy only where no host update came"
  forall e: entry_t do
    phase[e] = Committed -> table[sector_lba[e]] = new_address(e) |
                            host_applied[sector_lba[e]]
  end;

invariant "stale copy never committed"
  forall e: entry_t do phase[e] = Committed -> owner[e] end;

invariant "current sector committed unless a host update came"
  all_done() ->
    forall e: entry_t do
      owner[e] & !host_applied[sector_lba[e]] -> table[sector_lba[e]] = new_address(e)
    end;

liveness "run ends" all_done();
