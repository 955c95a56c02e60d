-- Cache pipeline

const
  FRAMES : 3;
  LBAS : 2;
  HOST_LBA : 0;
  WRITE_LIMIT : 2;
  PIN_LIMIT : 2;
  CLEANERS : 1;
  ABORTS : 1;

  -- With 0 the table invariants are off and only the reads check the data.
  TABLE_INVARIANTS : 1;

  -- broken variants for counterexamples, VARIANT = DESIGN is the design
  DESIGN : 0;
  NO_SUPERSEDE_CHECK : 1;
  FREE_PINNED_OLD : 2;
  NO_FORWARDING : 3;
  SLOW_SKIPS_DRAIN : 4;
  ABORT_SKIPS_COMMIT_WAIT : 5;
  EVICT_IGNORES_PINS : 6;
  WB_DONE_REMAPS : 7;
  DISCARD_LOSES_FRAME : 8;
  EVICT_KEEPS_MAP : 9;
  FILL_WAITS_FOR_PINS : 10;
  ERROR_RETIRED : 11;
  EVICT_TRUSTS_COMMAND_LBA : 12;
  WB_START_IGNORES_HELD : 13;
  VARIANT : DESIGN;

type
  frame_t : scalarset(FRAMES);
  lba_t : 0..LBAS - 1;
  version_t : 0..WRITE_LIMIT;
  pins_t : 0..PIN_LIMIT;

  fstate_t : enum { FRAME_FREE, FRAME_FILL_HOST, FRAME_FILL_MEDIA, FRAME_VALID,
                    FRAME_DIRTY, FRAME_WRITING, FRAME_ERROR, FRAME_RETIRED };

  op_t : enum { CACHE_PROBE, CACHE_ALLOC_MEDIA, CACHE_ALLOC_HOST, CACHE_COMMIT,
                CACHE_FILL_DONE, CACHE_WB_START, CACHE_WB_DONE, CACHE_EVICT,
                CACHE_DISCARD, CACHE_UNPIN };

  client_t : enum { WRITER, READER, FILLER, CLEANER, CLEANER_2, EVICTOR,
                    ABORTER };

  phase_t : enum { IDLE, WAIT, FILLING, PINNED, READING, WRITING_MEDIA };

  entry_t : record
    state : fstate_t;
    lba : lba_t;
    pins : pins_t;
  end;

  map_entry_t : record
    valid : boolean;
    frame : frame_t;
    held : boolean;
  end;

  data_t : record
    lba : lba_t;
    version : version_t;
  end;

  command_t : record
    op : op_t;
    lba : lba_t;
    frame : frame_t;
    flag : boolean;
  end;

  stage_t : record
    valid : boolean;
    client : client_t;
    command : command_t;
    read : entry_t;
    change : entry_t;
    ok : boolean;
  end;

  request_t : record
    pending : boolean;
    accepted : boolean;
    command : command_t;
  end;

  client_state_t : record
    phase : phase_t;
    lba : lba_t;
    frame : frame_t;
    aborted : boolean;
  end;

var
  frame : array [frame_t] of entry_t;
  map : array [lba_t] of map_entry_t;
  free_list : array [frame_t] of boolean;
  stage : array [1..4] of stage_t;
  request : array [client_t] of request_t;
  client : array [client_t] of client_state_t;

  -- abort sequencer work
  abort_discard : boolean;
  discard_lba : lba_t;
  discard_frame : frame_t;
  abort_unpin : boolean;
  unpin_lba : lba_t;
  unpin_frame : frame_t;
  aborts_left : 0..1;

  -- superseded frames still being written to media
  writers : 0..FRAMES;

  -- data, for checking only
  data : array [frame_t] of data_t;
  current : array [lba_t] of version_t;
  media : array [lba_t] of version_t;
  writes_left : 0..WRITE_LIMIT;
  seen : array [version_t] of boolean;

-- Helpers

-- With no superseded frame writing, WB_START is a table command. Otherwise it
-- looks its frame's map entry up, so it runs as a map command. The choice is
-- made when the command issues.
function fast(o : op_t) : boolean;
begin
  return o = CACHE_WB_START & (writers = 0 | VARIANT = WB_START_IGNORES_HELD)
         | o = CACHE_DISCARD | o = CACHE_UNPIN;
end;

function map_command(o : op_t) : boolean;
begin
  return o != CACHE_DISCARD & o != CACHE_UNPIN;
end;

function fast_path_empty() : boolean;
begin
  return forall i : 1..4 do !stage[i].valid endforall;
end;

function waiting(c : client_t) : boolean;
begin
  return request[c].pending & !request[c].accepted;
end;

function quiet() : boolean;
begin
  return fast_path_empty()
         & (forall c : client_t do
              client[c].phase = IDLE & !request[c].pending
            endforall)
         & !abort_discard & !abort_unpin;
end;

function mapped_to(f : frame_t) : boolean;
begin
  return frame[f].state != FRAME_FREE & map[frame[f].lba].valid
         & map[frame[f].lba].frame = f;
end;

-- A map command is queued at once, and a table command waits to issue.
procedure post(c : client_t; o : op_t; l : lba_t; f : frame_t; flag : boolean);
begin
  assert !request[c].pending "second request from one client";
  request[c].pending := true;
  request[c].accepted := map_command(o) & o != CACHE_WB_START;
  request[c].command.op := o;
  request[c].command.lba := l;
  request[c].command.frame := f;
  request[c].command.flag := flag;
  client[c].phase := WAIT;
end;

procedure post_lba(c : client_t; o : op_t; l : lba_t; flag : boolean);
begin
  assert !request[c].pending "second request from one client";
  request[c].pending := true;
  request[c].accepted := map_command(o) & o != CACHE_WB_START;
  request[c].command.op := o;
  request[c].command.lba := l;
  undefine request[c].command.frame;
  request[c].command.flag := flag;
  client[c].phase := WAIT;
end;

procedure go_idle(c : client_t);
begin
  client[c].phase := IDLE;
  client[c].aborted := false;
  undefine client[c].lba;
  undefine client[c].frame;
end;

procedure give_discard(l : lba_t; f : frame_t);
begin
  assert !abort_discard "second abort discard";
  abort_discard := true;
  discard_lba := l;
  discard_frame := f;
end;

procedure give_unpin(l : lba_t; f : frame_t);
begin
  assert !abort_unpin "second abort unpin";
  abort_unpin := true;
  unpin_lba := l;
  unpin_frame := f;
end;

procedure free_entry(var e : entry_t);
begin
  undefine e;
  e.state := FRAME_FREE;
  e.pins := 0;
end;

procedure release(var e : entry_t);
begin
  if e.pins = 0 then
    free_entry(e);
  elsif e.state != FRAME_ERROR | VARIANT = ERROR_RETIRED then
    e.state := FRAME_RETIRED;
  endif;
end;

procedure store_frame(f : frame_t; e : entry_t; o : op_t);
begin
  frame[f] := e;
  if e.state = FRAME_FREE then
    if !(VARIANT = DISCARD_LOSES_FRAME & o = CACHE_DISCARD) then
      free_list[f] := true;
    endif;
    undefine data[f];
  endif;
end;

-- Responses

procedure respond(c : client_t; command : command_t; ok : boolean;
                  answer : entry_t);
var f : frame_t;
begin
  request[c].pending := false;
  request[c].accepted := false;
  undefine request[c].command;

  switch c
  case WRITER:
    if command.op = CACHE_ALLOC_HOST & ok then
      f := command.frame;
      data[f].lba := command.lba;
      data[f].version := WRITE_LIMIT - writes_left;
      if client[c].aborted then
        -- the tag is gone, so the new frame goes straight back
        go_idle(c);
        give_discard(command.lba, f);
      else
        client[c].phase := FILLING;
        client[c].frame := f;
      endif;
    else
      assert ok | command.op = CACHE_ALLOC_HOST "COMMIT or DISCARD refused";
      go_idle(c);
    endif;

  case READER:
    if command.op = CACHE_PROBE & ok & client[c].aborted then
      go_idle(c);
      undefine seen;
      give_unpin(command.lba, command.frame);
    elsif command.op = CACHE_PROBE & ok & answer.state = FRAME_ERROR then
      -- the read fails without staging, and the pin goes back
      client[c].frame := command.frame;
      post(c, CACHE_UNPIN, command.lba, command.frame, false);
    elsif command.op = CACHE_PROBE & ok then
      client[c].phase := PINNED;
      client[c].frame := command.frame;
    else
      assert ok | command.op = CACHE_PROBE "UNPIN refused";
      go_idle(c);
      undefine seen;
    endif;

  case FILLER:
    if command.op = CACHE_ALLOC_MEDIA & ok
       | command.op = CACHE_FILL_DONE & !ok then
      -- a refused completion is sent again
      client[c].phase := READING;
      client[c].frame := command.frame;
    else
      go_idle(c);
    endif;

  case CLEANER, CLEANER_2:
    if command.op = CACHE_WB_START & ok then
      client[c].phase := WRITING_MEDIA;
    else
      assert ok | command.op = CACHE_WB_START "WB_DONE refused";
      go_idle(c);
    endif;

  case EVICTOR:
    go_idle(c);

  case ABORTER:
    assert ok "abort command refused";
    go_idle(c);
  endswitch;
end;

-- Map commands, each run alone

procedure run_map_command(c : client_t; g : frame_t);
var command : command_t; l : lba_t; f : frame_t; e : entry_t; old : entry_t;
    same : boolean; ok : boolean; own : lba_t;
begin
  command := request[c].command;
  l := command.lba;
  same := map[l].valid & !isundefined(command.frame)
          & map[l].frame = command.frame;
  if !isundefined(command.frame) then
    f := command.frame;
    e := frame[f];
  endif;
  ok := true;

  switch command.op
  case CACHE_PROBE:
    if !map[l].valid then
      ok := false;
    else
      f := map[l].frame;
      command.frame := f;
      e := frame[f];
      if command.flag then
        if e.pins < PIN_LIMIT then
          e.pins := e.pins + 1;
          frame[f] := e;
        else
          ok := false;
        endif;
      endif;
    endif;

  case CACHE_ALLOC_MEDIA, CACHE_ALLOC_HOST:
    if (command.op = CACHE_ALLOC_MEDIA & map[l].valid) | !free_list[g] then
      ok := false;
    else
      free_list[g] := false;
      command.frame := g;
      e.lba := l;
      e.pins := 0;
      if command.op = CACHE_ALLOC_MEDIA then
        e.state := FRAME_FILL_MEDIA;
        map[l].valid := true;
        map[l].frame := g;
        map[l].held := false;
      else
        e.state := FRAME_FILL_HOST;
      endif;
      frame[g] := e;
    endif;

  case CACHE_COMMIT:
    assert e.state = FRAME_FILL_HOST "commit of a frame that is not filling from host";

    -- release the superseded frame; one still writing holds the new one
    -- back from its own write-back
    if map[l].valid then
      old := frame[map[l].frame];
      if old.state = FRAME_VALID | old.state = FRAME_DIRTY
         | old.state = FRAME_ERROR then
        if VARIANT = FREE_PINNED_OLD then
          free_entry(old);
        else
          release(old);
        endif;
        store_frame(map[l].frame, old, command.op);
      elsif old.state = FRAME_WRITING then
        map[l].held := true;
        writers := writers + 1;
      endif;
    else
      map[l].held := false;
    endif;

    -- the pipeline keeps the frame's LBA in its side record
    e.lba := l;
    e.state := FRAME_DIRTY;
    frame[f] := e;
    map[l].valid := true;
    map[l].frame := f;
    current[l] := data[f].version;
    if client[READER].phase != IDLE & client[READER].lba = l then
      seen[data[f].version] := true;
    endif;

  case CACHE_FILL_DONE:
    assert e.state = FRAME_FILL_MEDIA "fill completion of a frame that is not filling";
    if VARIANT = FILL_WAITS_FOR_PINS & e.pins > 0 then
      ok := false;
    elsif same | VARIANT = NO_SUPERSEDE_CHECK then
      if command.flag then
        e.state := FRAME_VALID;
      else
        e.state := FRAME_ERROR;
      endif;
      map[l].valid := true;
      map[l].frame := f;
    else
      -- a pinned reader must see a failure, not stage the frame
      if !command.flag then
        e.state := FRAME_ERROR;
      endif;
      release(e);
    endif;
    if ok then
      store_frame(f, e, command.op);
    endif;

  case CACHE_WB_START:
    -- refused while a superseded frame of its LBA is still writing
    if e.state = FRAME_DIRTY & mapped_to(f) & !map[e.lba].held then
      e.state := FRAME_WRITING;
      frame[f] := e;
    else
      ok := false;
    endif;

  case CACHE_WB_DONE:
    assert e.state = FRAME_WRITING "write-back completion of a frame not writing";
    if same then
      if command.flag then
        e.state := FRAME_VALID;
      else
        e.state := FRAME_DIRTY;
      endif;
    elsif VARIANT = WB_DONE_REMAPS & command.flag then
      e.state := FRAME_VALID;
    else
      -- the superseded write has ended, so the newer frame may start its own
      release(e);
      writers := writers - 1;
      if map[l].valid then
        map[l].held := false;
      endif;
    endif;
    store_frame(f, e, command.op);

  case CACHE_EVICT:
    -- The frame is looked up by its own LBA, which the pipeline keeps in the
    -- side record whenever it maps the frame. The command's LBA can be stale.
    if (e.state = FRAME_VALID | e.state = FRAME_ERROR)
       & (e.pins = 0 | VARIANT = EVICT_IGNORES_PINS) then
      if VARIANT = EVICT_TRUSTS_COMMAND_LBA then
        own := l;
      else
        own := e.lba;
      endif;
      same := map[own].valid & map[own].frame = f;
      free_entry(e);
      store_frame(f, e, command.op);
      if same & VARIANT != EVICT_KEEPS_MAP then
        map[own].valid := false;
        undefine map[own].frame;
        undefine map[own].held;
      endif;
    else
      ok := false;
    endif;
  endswitch;

  if !isundefined(command.frame) then
    e := frame[command.frame];
  endif;
  respond(c, command, ok, e);
end;

-- Fast path: issue, read, execute, write

procedure execute(var s : stage_t);
var e : entry_t;
begin
  -- take the newest value, forwarded from the writes still in flight
  if VARIANT = NO_FORWARDING then
    e := s.read;
  else
    e := frame[s.command.frame];
  endif;
  s.ok := true;

  switch s.command.op
  case CACHE_WB_START:
    if e.state = FRAME_DIRTY then
      e.state := FRAME_WRITING;
    else
      s.ok := false;
    endif;

  case CACHE_DISCARD:
    assert e.state = FRAME_FILL_HOST "discard of a frame that is not filling from host";
    free_entry(e);

  case CACHE_UNPIN:
    assert e.pins > 0 "unpin of a frame that is not pinned";
    e.pins := e.pins - 1;
    if e.pins = 0 & e.state = FRAME_RETIRED then
      free_entry(e);
    endif;
  endswitch;

  s.change := e;
end;

procedure clock(accept : boolean; c : client_t);
var issued : stage_t;
begin
  -- issue, addressing the table before this cycle's write
  undefine issued;
  issued.valid := accept;
  if accept then
    issued.client := c;
    issued.command := request[c].command;
    issued.read := frame[request[c].command.frame];
    request[c].accepted := true;
  endif;

  -- write stage
  if stage[4].valid then
    if stage[4].ok then
      store_frame(stage[4].command.frame, stage[4].change, stage[4].command.op);
    endif;
    respond(stage[4].client, stage[4].command, stage[4].ok, stage[4].change);
  endif;

  -- execute stage
  if stage[3].valid then
    execute(stage[3]);
  endif;

  -- advance
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := issued;
end;

ruleset c : client_t do
  rule "clock, issuing a table command"
    waiting(c) & fast(request[c].command.op)
  ==>
  begin
    clock(true, c);
  end;
end;

rule "clock"
  !fast_path_empty()
==>
begin
  clock(false, WRITER);
end;

-- A map command waits for the fast path to drain. Any free frame may be the
-- one allocated, which keeps frames symmetric.
ruleset c : client_t do
  ruleset g : frame_t do
    rule "run a map command"
      request[c].pending & !fast(request[c].command.op)
      & (request[c].accepted != (request[c].command.op = CACHE_WB_START))
      & (fast_path_empty() | VARIANT = SLOW_SKIPS_DRAIN)
      & (free_list[g]
         | !exists f : frame_t do free_list[f] endexists
         | !(request[c].command.op = CACHE_ALLOC_MEDIA
             | request[c].command.op = CACHE_ALLOC_HOST))
    ==>
    begin
      run_map_command(c, g);
    end;
  end;
end;

-- Host write tag

rule "writer allocates a frame"
  client[WRITER].phase = IDLE & !request[WRITER].pending & writes_left > 0
==>
begin
  writes_left := writes_left - 1;
  client[WRITER].lba := HOST_LBA;
  post_lba(WRITER, CACHE_ALLOC_HOST, HOST_LBA, false);
end;

rule "writer commits"
  client[WRITER].phase = FILLING
==>
begin
  post(WRITER, CACHE_COMMIT, client[WRITER].lba, client[WRITER].frame, false);
end;

rule "writer discards on a CRC error"
  client[WRITER].phase = FILLING
==>
begin
  post(WRITER, CACHE_DISCARD, client[WRITER].lba, client[WRITER].frame, false);
end;

-- Host read tag

rule "reader probes and pins"
  client[READER].phase = IDLE & !request[READER].pending
==>
begin
  client[READER].lba := HOST_LBA;
  undefine seen;
  for v : version_t do
    seen[v] := false;
  endfor;
  seen[current[HOST_LBA]] := true;
  post_lba(READER, CACHE_PROBE, HOST_LBA, true);
end;

rule "reader stages the frame"
  client[READER].phase = PINNED
  & frame[client[READER].frame].state != FRAME_FILL_MEDIA
==>
var f : frame_t;
begin
  f := client[READER].frame;
  assert frame[f].state != FRAME_FREE "pinned frame was freed";
  if frame[f].state != FRAME_ERROR then
    assert !isundefined(data[f].version) "read returns a failed fill";
    assert data[f].lba = client[READER].lba "read returns another LBA's data";
    assert seen[data[f].version] "read returns data that was never current";
  endif;
  post(READER, CACHE_UNPIN, client[READER].lba, f, false);
end;

-- Media filler

ruleset l : lba_t do
  rule "filler allocates a frame"
    client[FILLER].phase = IDLE & !request[FILLER].pending
  ==>
  begin
    client[FILLER].lba := l;
    post_lba(FILLER, CACHE_ALLOC_MEDIA, l, false);
  end;
end;

rule "filler reads the media"
  client[FILLER].phase = READING
==>
var f : frame_t;
begin
  f := client[FILLER].frame;
  data[f].lba := client[FILLER].lba;
  data[f].version := media[client[FILLER].lba];
  post(FILLER, CACHE_FILL_DONE, client[FILLER].lba, f, true);
end;

rule "filler hits a media error"
  client[FILLER].phase = READING
==>
begin
  post(FILLER, CACHE_FILL_DONE, client[FILLER].lba, client[FILLER].frame,
       false);
end;

-- Write-back agents

ruleset c : client_t do

  ruleset f : frame_t do
    rule "cleaner starts a write-back"
      (c = CLEANER | c = CLEANER_2 & CLEANERS = 2)
      & client[c].phase = IDLE & !request[c].pending
      & frame[f].state = FRAME_DIRTY
    ==>
    begin
      client[c].lba := frame[f].lba;
      client[c].frame := f;
      post(c, CACHE_WB_START, frame[f].lba, f, false);
    end;
  end;

  rule "cleaner writes the media"
    client[c].phase = WRITING_MEDIA
  ==>
  begin
    media[client[c].lba] := data[client[c].frame].version;
    post(c, CACHE_WB_DONE, client[c].lba, client[c].frame, true);
  end;

  rule "cleaner hits a media error"
    client[c].phase = WRITING_MEDIA
  ==>
  begin
    post(c, CACHE_WB_DONE, client[c].lba, client[c].frame, false);
  end;

end;

-- Evictor

ruleset f : frame_t do
  rule "evictor evicts a frame"
    client[EVICTOR].phase = IDLE & !request[EVICTOR].pending
    & (frame[f].state = FRAME_VALID | frame[f].state = FRAME_ERROR)
  ==>
  begin
    client[EVICTOR].frame := f;
    post(EVICTOR, CACHE_EVICT, frame[f].lba, f, false);
  end;
end;

-- COMRESET abort

rule "COMRESET aborts the host tags"
  aborts_left > 0
==>
begin
  aborts_left := 0;

  -- write tag, whose commands already sent run to their end
  if client[WRITER].phase = WAIT
     & request[WRITER].command.op = CACHE_ALLOC_HOST then
    client[WRITER].aborted := true;
  elsif client[WRITER].phase = WAIT
        & request[WRITER].command.op = CACHE_COMMIT
        & VARIANT = ABORT_SKIPS_COMMIT_WAIT then
    give_discard(client[WRITER].lba, client[WRITER].frame);
  elsif client[WRITER].phase = FILLING then
    give_discard(client[WRITER].lba, client[WRITER].frame);
    go_idle(WRITER);
  endif;

  -- read tag
  if client[READER].phase = WAIT & request[READER].command.op = CACHE_PROBE then
    client[READER].aborted := true;
  elsif client[READER].phase = PINNED then
    give_unpin(client[READER].lba, client[READER].frame);
    go_idle(READER);
    undefine seen;
  endif;
end;

rule "abort sequencer discards"
  client[ABORTER].phase = IDLE & !request[ABORTER].pending & abort_discard
==>
begin
  abort_discard := false;
  post(ABORTER, CACHE_DISCARD, discard_lba, discard_frame, false);
  undefine discard_lba;
  undefine discard_frame;
end;

rule "abort sequencer unpins"
  client[ABORTER].phase = IDLE & !request[ABORTER].pending & abort_unpin
  & !abort_discard
==>
begin
  abort_unpin := false;
  post(ABORTER, CACHE_UNPIN, unpin_lba, unpin_frame, false);
  undefine unpin_lba;
  undefine unpin_frame;
end;

-- Start, with and without a COMRESET to come, so that the liveness check
-- also covers runs that an abort cannot rescue

ruleset r : 0..ABORTS do
startstate "empty cache"
begin
  undefine frame;
  undefine map;
  undefine stage;
  undefine request;
  undefine client;
  undefine data;
  undefine seen;
  undefine discard_lba;
  undefine discard_frame;
  undefine unpin_lba;
  undefine unpin_frame;
  for f : frame_t do
    free_entry(frame[f]);
    free_list[f] := true;
  endfor;
  for l : lba_t do
    map[l].valid := false;
    current[l] := 0;
    media[l] := 0;
  endfor;
  for i : 1..4 do
    stage[i].valid := false;
  endfor;
  for c : client_t do
    request[c].pending := false;
    request[c].accepted := false;
    client[c].phase := IDLE;
    client[c].aborted := false;
  endfor;
  abort_discard := false;
  abort_unpin := false;
  aborts_left := r;
  writes_left := WRITE_LIMIT;
  writers := 0;
end;
end;

-- Ownership

function holds_frame(c : client_t; f : frame_t) : boolean;
begin
  return (client[c].phase = FILLING | client[c].phase = READING
          | client[c].phase = WRITING_MEDIA)
         & client[c].frame = f
       | client[c].phase = WAIT
         & (request[c].command.op = CACHE_COMMIT
            | request[c].command.op = CACHE_DISCARD
            | request[c].command.op = CACHE_FILL_DONE
            | request[c].command.op = CACHE_WB_DONE)
         & request[c].command.frame = f;
end;

function owners(f : frame_t) : 0..4;
var n : 0..4;
begin
  n := 0;
  for c : client_t do
    if holds_frame(c, f) then
      n := n + 1;
    endif;
  endfor;
  if abort_discard & discard_frame = f then
    n := n + 1;
  endif;
  return n;
end;

function holds_pin(c : client_t; f : frame_t) : boolean;
begin
  return client[c].phase = PINNED & client[c].frame = f
       | client[c].phase = WAIT & request[c].command.op = CACHE_UNPIN
         & request[c].command.frame = f;
end;

function pin_holders(f : frame_t) : 0..3;
var n : 0..3;
begin
  n := 0;
  for c : client_t do
    if holds_pin(c, f) then
      n := n + 1;
    endif;
  endfor;
  if abort_unpin & unpin_frame = f then
    n := n + 1;
  endif;
  return n;
end;

-- Data and order

invariant "a mapped frame holds the current data"
  TABLE_INVARIANTS = 0 |
  (forall l : lba_t do
    map[l].valid
    & (frame[map[l].frame].state = FRAME_VALID
       | frame[map[l].frame].state = FRAME_DIRTY
       | frame[map[l].frame].state = FRAME_WRITING)
    -> data[map[l].frame].lba = l
       & data[map[l].frame].version = current[l]
  endforall);

invariant "a clean or unmapped LBA has its current data on media"
  TABLE_INVARIANTS = 0 |
  (forall l : lba_t do
    (!map[l].valid | frame[map[l].frame].state = FRAME_VALID
     | frame[map[l].frame].state = FRAME_FILL_MEDIA
     | frame[map[l].frame].state = FRAME_ERROR)
    -> media[l] = current[l]
  endforall);

-- Tables

invariant "free list matches the frame table"
  TABLE_INVARIANTS = 0 |
  (forall f : frame_t do
    free_list[f] = (frame[f].state = FRAME_FREE)
  endforall);

invariant "the map names no free frame"
  TABLE_INVARIANTS = 0 |
  (forall l : lba_t do
    map[l].valid -> frame[map[l].frame].state != FRAME_FREE
                    & frame[map[l].frame].lba = l
  endforall);

invariant "a frame has at most one owner"
  TABLE_INVARIANTS = 0 |
  (forall f : frame_t do owners(f) <= 1 endforall);

invariant "pin count matches the open readers"
  TABLE_INVARIANTS = 0 |
  (forall f : frame_t do frame[f].pins = pin_holders(f) endforall);

-- A frame in error may be unmapped and unpinned, because the evictor's sweep
-- of the whole table frees it.
invariant "every frame is accounted for"
  TABLE_INVARIANTS = 0 |
  (forall f : frame_t do
    (frame[f].state = FRAME_FREE -> owners(f) = 0)
    & (frame[f].state = FRAME_FILL_HOST -> owners(f) = 1 & !mapped_to(f))
    & (frame[f].state = FRAME_FILL_MEDIA | frame[f].state = FRAME_WRITING
       -> owners(f) = 1)
    & (frame[f].state = FRAME_VALID | frame[f].state = FRAME_DIRTY
       -> mapped_to(f))
    & (frame[f].state = FRAME_RETIRED -> !mapped_to(f) & frame[f].pins > 0)
  endforall);

liveness "the pipeline always drains and every client goes idle" quiet();

-- Coverage, where a cover of a feature that the configuration leaves out
-- counts as hit

cover "table command waits on a forwarded write"
  stage[3].valid & stage[4].valid
  & stage[3].command.frame = stage[4].command.frame;

cover "map command waits for the fast path"
  !fast_path_empty()
  & exists c : client_t do
      request[c].pending & !fast(request[c].command.op)
    endexists;

cover "fill superseded by a commit while it runs"
  exists f : frame_t do
    frame[f].state = FRAME_FILL_MEDIA & !mapped_to(f)
  endexists;

cover "reader pinned on a fill under way"
  client[READER].phase = PINNED
  & frame[client[READER].frame].state = FRAME_FILL_MEDIA;

cover "superseded frame kept for its reader"
  exists f : frame_t do frame[f].state = FRAME_RETIRED endexists;

cover "failed fill kept in error for its reader"
  exists f : frame_t do
    frame[f].state = FRAME_ERROR & !mapped_to(f) & frame[f].pins > 0
  endexists;

cover "superseded frame still writing"
  exists f : frame_t do
    frame[f].state = FRAME_WRITING & !mapped_to(f)
  endexists;

cover "COMRESET during a commit"
  ABORTS = 0
  | aborts_left = 0 & client[WRITER].phase = WAIT
  & request[WRITER].command.op = CACHE_COMMIT & abort_unpin;

cover "abort discards a filling frame"
  ABORTS = 0
  | client[ABORTER].phase = WAIT & request[ABORTER].command.op = CACHE_DISCARD;

cover "abort unpins a read"
  ABORTS = 0
  | client[ABORTER].phase = WAIT & request[ABORTER].command.op = CACHE_UNPIN;

cover "write-back held behind a superseded one"
  exists l : lba_t do map[l].valid & map[l].held endexists;

cover "two LBAs cached"
  LBAS = 1
  | forall l : lba_t do map[l].valid endforall;
