-- History ordering between the scheduler, two aligners and the SDRAM controller

const
  RING: 8;
  OCCASIONS: 16;   -- occasion numbers are kept modulo this
  CMD_DEPTH: 3;
  READ_DEPTH: 2;   -- read bursts the read-data FIFO holds
  WRITE_DEPTH: 2;  -- windows the write-data FIFO holds
  GENS: 2;
  MAX_RESETS: 1;
  MAX_DROPS: 2;

type
  -- aligner 0 serves the UE whose data is checked, aligner 1 a UE that only
  -- loads the shared FIFOs with the same command pattern
  aligner_id: 0..1;
  entry_t: 0..RING-1;
  occ_t: 0..OCCASIONS-1;
  gen_t: 0..GENS-1;
  reads_t: 0..3;
  kind_t: enum {READ, WRITE};

  command_t: record
    kind: kind_t;
    aligner: aligner_id;
    entry: entry_t;
    lap: boolean;
    seq: reads_t;
    gen: gen_t;
  end;

  response_t: record
    aligner: aligner_id;
    entry: entry_t;
    written: boolean;
    lap: boolean;
    seq: reads_t;
    gen: gen_t;
  end;

  aligner_t: record
    busy: boolean;
    got_new: boolean;
    expected: reads_t;
    received: reads_t;
    entry: array[reads_t] of entry_t;
    lap: array[reads_t] of boolean;
  end;

  -- a cell keeps only the lap of its occasion (occasion div RING, modulo 2),
  -- so a window one lap stale reads back with the wrong lap
  cell_t: record
    written: boolean;
    lap: boolean;
  end;

var
  k: occ_t;
  count: 0..4;
  valid: array[entry_t] of boolean;
  in_sum: array[entry_t] of boolean;
  sdram: array[entry_t] of cell_t;

  aligner: array[aligner_id] of aligner_t;

  issuing: boolean;
  issue_aligner: aligner_id;
  issue_pushed: reads_t;
  issue_moved: boolean;

  commands: array[0..CMD_DEPTH-1] of command_t;
  command_count: 0..CMD_DEPTH;
  write_windows: 0..WRITE_DEPTH;
  responses: array[0..READ_DEPTH-1] of response_t;
  response_count: 0..READ_DEPTH;

  gen_track: gen_t;
  gen_mem: gen_t;
  resets: 0..MAX_RESETS;
  drops: 0..MAX_DROPS;

-- queues
procedure push_command(c: command_t);
begin
  assert command_count < CMD_DEPTH "command FIFO overflow";
  commands[command_count] := c;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: 0..CMD_DEPTH-2 do
    commands[i] := commands[i+1];
  end;
  undefine commands[CMD_DEPTH-1];
  command_count := command_count - 1;
end;

procedure push_response(r: response_t);
begin
  assert response_count < READ_DEPTH "read-data FIFO overflow";
  responses[response_count] := r;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i: 0..READ_DEPTH-2 do
    responses[i] := responses[i+1];
  end;
  undefine responses[READ_DEPTH-1];
  response_count := response_count - 1;
end;

procedure idle_aligner(a: aligner_id);
begin
  aligner[a].busy := false;
  aligner[a].got_new := false;
  aligner[a].expected := 0;
  aligner[a].received := 0;
  undefine aligner[a].entry;
  undefine aligner[a].lap;
end;

procedure stop_issue();
begin
  issuing := false;
  undefine issue_aligner;
  issue_pushed := 0;
  issue_moved := false;
end;

procedure forget_history();
begin
  count := 0;
  for e: entry_t do
    valid[e] := false;
    in_sum[e] := false;
  end;
  for a: aligner_id do
    idle_aligner(a);
  end;
  stop_issue();
end;

-- the crossing FIFOs are cleared by request and acknowledge with both sides held
procedure clear_crossing();
begin
  undefine commands;
  command_count := 0;
  write_windows := 0;
  undefine responses;
  response_count := 0;
end;

procedure start_job(a: aligner_id; n: reads_t);
begin
  aligner[a].busy := true;
  aligner[a].got_new := false;
  aligner[a].expected := n;
  aligner[a].received := 0;
  issuing := true;
  issue_aligner := a;
  issue_pushed := 0;
  issue_moved := false;
end;

startstate
begin
  k := 0;
  for e: entry_t do
    sdram[e].written := false;
    undefine sdram[e].lap;
  end;
  forget_history();
  clear_crossing();
  gen_track := 0;
  gen_mem := 0;
  resets := 0;
  drops := 0;
end;

-- checked UE: dropped, slide or rebuild
ruleset dropped: boolean; moved: boolean do
  rule "descriptor"
    !issuing & !aligner[0].busy & gen_track = gen_mem & (!dropped | drops < MAX_DROPS)
  ==>
  var
    leaving: entry_t;
    n: reads_t;
  begin
    if dropped then
      drops := drops + 1;
      valid[k % RING] := false;
      in_sum[k % RING] := false;
      k := (k + 1) % OCCASIONS;
    else
      leaving := (k + RING - 4) % RING;
      n := 0;
      undefine aligner[0].entry;
      undefine aligner[0].lap;
      if !moved & count = 4 & valid[leaving] & in_sum[leaving] then
        aligner[0].entry[0] := leaving;
        aligner[0].lap[0] := ((k + OCCASIONS - 4) % OCCASIONS) / RING = 1;
        n := 1;
        in_sum[leaving] := false;
      else
        for e: entry_t do
          in_sum[e] := false;
        end;
        count := 0;
        for back: 1..3 do
          if valid[(k + RING - back) % RING] then
            aligner[0].entry[n] := (k + RING - back) % RING;
            aligner[0].lap[n] := ((k + OCCASIONS - back) % OCCASIONS) / RING = 1;
            in_sum[(k + RING - back) % RING] := true;
            count := count + 1;
            n := n + 1;
          end;
        end;
      end;
      in_sum[k % RING] := true;
      if count < 4 then
        count := count + 1;
      end;
      start_job(0, n);
    end;
  end;
end;

-- the other aligner's UE: any number of reads
ruleset n: reads_t do
  rule "other descriptor"
    !issuing & !aligner[1].busy & gen_track = gen_mem
  ==>
  begin
    undefine aligner[1].entry;
    undefine aligner[1].lap;
    start_job(1, n);
  end;
end;

-- read commands first, then the new window, then its write command
rule "push read"
  issuing & issue_pushed < aligner[issue_aligner].expected & command_count < CMD_DEPTH
==>
var c: command_t;
begin
  c.kind := READ;
  c.aligner := issue_aligner;
  if issue_aligner = 0 then
    c.entry := aligner[0].entry[issue_pushed];
  else
    c.entry := 0;
  end;
  undefine c.lap;
  c.seq := issue_pushed;
  c.gen := gen_track;
  push_command(c);
  issue_pushed := issue_pushed + 1;
end;

rule "move window"
  issuing & issue_pushed = aligner[issue_aligner].expected & !issue_moved & write_windows < WRITE_DEPTH
==>
begin
  write_windows := write_windows + 1;
  aligner[issue_aligner].got_new := true;
  issue_moved := true;
end;

rule "push write"
  issuing & issue_moved & command_count < CMD_DEPTH
==>
var c: command_t;
begin
  c.kind := WRITE;
  c.aligner := issue_aligner;
  c.seq := 0;
  c.gen := gen_track;
  if issue_aligner = 0 then
    c.entry := k % RING;
    c.lap := k / RING = 1;
    valid[k % RING] := true;
    k := (k + 1) % OCCASIONS;
  else
    c.entry := 0;
    undefine c.lap;
  end;
  push_command(c);
  stop_issue();
end;

-- the controller executes commands strictly in order
rule "controller write"
  command_count > 0 & commands[0].kind = WRITE
==>
begin
  assert write_windows > 0 "write command without its data";
  if commands[0].gen = gen_mem & commands[0].aligner = 0 then
    sdram[commands[0].entry].written := true;
    sdram[commands[0].entry].lap := commands[0].lap;
  end;
  write_windows := write_windows - 1;
  pop_command();
end;

rule "controller read"
  command_count > 0 & commands[0].kind = READ & (response_count < READ_DEPTH | commands[0].gen != gen_mem)
==>
var r: response_t;
begin
  if commands[0].gen = gen_mem then
    r.aligner := commands[0].aligner;
    r.entry := commands[0].entry;
    if r.aligner = 0 then
      r.written := sdram[r.entry].written;
      if r.written then
        r.lap := sdram[r.entry].lap;
      else
        undefine r.lap;
      end;
    else
      r.written := true;
      undefine r.lap;
    end;
    r.seq := commands[0].seq;
    r.gen := commands[0].gen;
    push_response(r);
  end;
  pop_command();
end;

-- read data is routed by its header; an aligner takes it after its new window
rule "deliver response"
  response_count > 0 & (responses[0].gen != gen_track | aligner[responses[0].aligner].got_new)
==>
var a: aligner_id;
begin
  a := responses[0].aligner;
  if responses[0].gen = gen_track then
    assert aligner[a].busy & aligner[a].received < aligner[a].expected "read data that no aligner expects";
    assert responses[0].seq = aligner[a].received "read data out of order";
    if a = 0 then
      assert responses[0].entry = aligner[0].entry[aligner[0].received] "read data from the wrong entry";
      assert responses[0].written "read of an entry that was never written";
      assert responses[0].lap = aligner[0].lap[aligner[0].received] "read data of the wrong occasion";
    end;
    aligner[a].received := aligner[a].received + 1;
  end;
  pop_response();
end;

ruleset a: aligner_id do
  rule "aligner finishes"
    aligner[a].busy & aligner[a].got_new & aligner[a].received = aligner[a].expected
  ==>
  begin
    idle_aligner(a);
  end;
end;

-- track reset: history and sums restart, the crossing is cleared
rule "track reset"
  resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  forget_history();
  clear_crossing();
  gen_track := (gen_track + 1) % GENS;
end;

-- mem reset: SDRAM contents are lost and track learns it from the generation
rule "mem reset"
  resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  for e: entry_t do
    sdram[e].written := false;
    undefine sdram[e].lap;
  end;
  clear_crossing();
  -- the clear handshake holds the track side too, which drops a write whose
  -- data was in the cleared FIFO
  if issuing then
    stop_issue();
  end;
  gen_mem := (gen_mem + 1) % GENS;
end;

rule "track sees mem generation"
  gen_track != gen_mem
==>
begin
  forget_history();
  gen_track := gen_mem;
end;

invariant "a window being stored is never one that a pending read needs"
  aligner[0].busy ->
    forall i: reads_t do
      i < aligner[0].expected -> aligner[0].entry[i] != k % RING
    end;

liveness "aligner 0 returns to idle" !aligner[0].busy;
liveness "aligner 1 returns to idle" !aligner[1].busy;
