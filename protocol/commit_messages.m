-- each rule is one message or one step of the engine, the host or the map
-- manager. Rule "snoop closes" is the end of the cycle after a host update
-- was shown on snp_: the engine compares, the map manager applies.

const
  ENTRIES: 3;
  LBAS: 2;
  HOST: 2*ENTRIES;
  MAX_READS: 2;
  HOST_UPDATES: 3;
  SNOOPS_OPEN: 2;

  -- the map manager may answer a read with the entry as it was before
  -- the last host update that closed
  STALE_READS: false;

type
  entry_t: 0..ENTRIES-1;
  lba_t: 0..LBAS-1;
  -- e: source copy of entry e, ENTRIES + e: its migrated copy
  address_t: 0..2*ENTRIES;
  state_t: enum { Reading, Staged, Queued, ReadSent, WriteReady, WriteShown,
                  Committed, Superseded };

  request_t: record
    valid: boolean;
    write: boolean;
    entry: entry_t;
  end;

  read_t: record
    entry: entry_t;
    value: address_t;
  end;

var
  -- engine
  sector_lba: array [entry_t] of lba_t;
  owner: array [entry_t] of boolean;
  picked: 0..ENTRIES;
  state: array [entry_t] of state_t;
  lba_valid: array [entry_t] of boolean;
  hit: array [entry_t] of boolean;
  issued: array [0..MAX_READS-1] of entry_t;
  issued_count: 0..MAX_READS;
  map_req: request_t;

  -- host
  shown: array [0..SNOOPS_OPEN-1] of lba_t;
  shown_count: 0..SNOOPS_OPEN;
  updates_left: 0..HOST_UPDATES;

  -- map manager
  table: array [lba_t] of address_t;
  before_update: array [lba_t] of address_t;
  host_applied: array [lba_t] of boolean;
  reads: array [0..MAX_READS-1] of read_t;
  read_count: 0..MAX_READS;

function old_address(e: entry_t): address_t;
begin
  return e;
end;

function new_address(e: entry_t): address_t;
begin
  return ENTRIES + e;
end;

function all_done(): boolean;
begin
  for e: entry_t do
    if state[e] != Committed & state[e] != Superseded then return false; endif;
  endfor;
  return shown_count = 0;
end;

procedure finish(e: entry_t; result: state_t);
begin
  state[e] := result;
  lba_valid[e] := false;
  undefine hit[e];
end;

procedure clear_request();
begin
  map_req.valid := false;
  undefine map_req.write;
  undefine map_req.entry;
end;

startstate
begin
  undefine sector_lba;
  undefine owner;
  picked := 0;
  for e: entry_t do
    state[e] := Reading;
    lba_valid[e] := false;
    undefine hit[e];
  endfor;
  for l: lba_t do
    table[l] := HOST;
    host_applied[l] := false;
  endfor;
  undefine before_update;

  undefine issued;
  issued_count := 0;
  clear_request();
  undefine shown;
  shown_count := 0;
  updates_left := HOST_UPDATES;
  undefine reads;
  read_count := 0;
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

-- sector progress before commit

ruleset e: entry_t do
rule "crc match"
  picked = ENTRIES & state[e] = Reading
==>
begin
  state[e] := Staged;
  lba_valid[e] := true;
  hit[e] := false;
end;

rule "programmed"
  state[e] = Staged
==>
begin
  state[e] := Queued;
end;

-- engine requests

rule "read request"
  state[e] = Queued & !map_req.valid & issued_count < MAX_READS
==>
begin
  state[e] := ReadSent;
  issued[issued_count] := e;
  issued_count := issued_count + 1;
  map_req.valid := true;
  map_req.write := false;
  map_req.entry := e;
end;

rule "write request"
  state[e] = WriteReady & !map_req.valid
==>
begin
  state[e] := WriteShown;
  map_req.valid := true;
  map_req.write := true;
  map_req.entry := e;
end;
endruleset;

-- map manager takes the request

ruleset stale: boolean do
rule "map accepts"
  map_req.valid & (!stale | STALE_READS & !map_req.write)
==>
var
  e: entry_t;
  l: lba_t;
begin
  e := map_req.entry;
  l := sector_lba[e];
  if map_req.write then
    assert state[e] = WriteShown "write accepted that was not shown";
    table[l] := new_address(e);
    finish(e, Committed);
  else
    assert read_count < MAX_READS "more reads outstanding than allowed";
    reads[read_count].entry := e;
    if stale & host_applied[l] then
      reads[read_count].value := before_update[l];
    else
      reads[read_count].value := table[l];
    endif;
    read_count := read_count + 1;
  endif;
  clear_request();
end;
endruleset;

-- map manager answers its oldest read, engine checks it

rule "map answers"
  read_count > 0
==>
var
  e: entry_t;
  value: address_t;
begin
  e := reads[0].entry;
  value := reads[0].value;
  for i: 0..MAX_READS-1 do
    if i + 1 < read_count then reads[i] := reads[i+1]; else undefine reads[i]; endif;
  endfor;
  read_count := read_count - 1;

  assert issued_count > 0 "response with no read outstanding";
  assert issued[0] = e "response out of order";
  assert state[e] = ReadSent "response for an entry that is not reading";
  for i: 0..MAX_READS-1 do
    if i + 1 < issued_count then issued[i] := issued[i+1]; else undefine issued[i]; endif;
  endfor;
  issued_count := issued_count - 1;

  if value = old_address(e) & !hit[e] then
    state[e] := WriteReady;
  else
    finish(e, Superseded);
  endif;
end;

-- host updates

ruleset l: lba_t do
rule "host update shown"
  picked = ENTRIES & updates_left > 0 & shown_count < SNOOPS_OPEN
==>
begin
  shown[shown_count] := l;
  shown_count := shown_count + 1;
  updates_left := updates_left - 1;
end;
endruleset;

rule "snoop closes"
  shown_count > 0
==>
var
  l: lba_t;
begin
  l := shown[0];
  for i: 0..SNOOPS_OPEN-1 do
    if i + 1 < shown_count then shown[i] := shown[i+1]; else undefine shown[i]; endif;
  endfor;
  shown_count := shown_count - 1;

  -- engine: window hit flags, then withdrawal of prepared and shown writes
  for e: entry_t do
    if sector_lba[e] = l then
      if lba_valid[e] then hit[e] := true; endif;
      if state[e] = WriteShown then
        clear_request();
        finish(e, Superseded);
      elsif state[e] = WriteReady then
        finish(e, Superseded);
      endif;
    endif;
  endfor;

  -- map manager: the update takes effect after every write accepted so far
  before_update[l] := table[l];
  table[l] := HOST;
  host_applied[l] := true;
end;

rule "idle"
  all_done()
==>
begin
end;

invariant "no write presented after the cycle that follows its snoop"
  map_req.valid ->
    (!map_req.write | !host_applied[sector_lba[map_req.entry]]);

invariant "host mapping kept"
  forall l: lba_t do host_applied[l] -> table[l] = HOST end;

invariant "stale copy never committed"
  forall e: entry_t do state[e] = Committed -> owner[e] end;

invariant "current sector committed unless a host update came"
  all_done() ->
    forall e: entry_t do
      owner[e] & !host_applied[sector_lba[e]] -> table[sector_lba[e]] = new_address(e)
    end;

liveness "run ends" all_done();
