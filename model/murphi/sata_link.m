-- SATA link protocol

const
  HOST : 0;
  DEVICE : 1;
  FIS_COUNT : 2;
  SIGNATURE : 2;
  CHANNEL_DEPTH : 3;
  BACKOFF_LIMIT : 1;
  RETRY_LIMIT : 1;

  -- Report stray frame content and primitives outside a frame as errors.
  -- With 0 they are dropped as the standard's idle and receive-wait states do.
  STRICT_FRAMING : 1;

  -- broken variants for counterexamples, VARIANT = DESIGN is the design
  DESIGN : 0;
  DEVICE_BACKS_OFF : 1;
  KEEP_TX_FIFO_ON_RESET : 2;
  ESCAPE_IN_WAIT : 3;
  WAIT_IGNORES_SYNC : 4;
  REQUEUE_AT_TAIL : 5;
  RECEIVER_IGNORES_CRC : 6;
  SKIP_SOF : 7;
  ACCEPT_HELD : 8;
  ROK_READ_AS_RERR : 9;
  BADEND_SENDS_ROK : 10;
  RESEND_AFTER_HOLD : 11;
  VARIANT : DESIGN;

type
  side_t : 0..1;
  fis_t : 0..SIGNATURE;
  floor_t : 0..SIGNATURE + 1;
  word_t : 0..1;
  count_t : 0..2;

  prim_t : enum { NONE, SYNC, X_RDY, R_RDY, SOF, DATA, EOF, WTRM,
                  R_IP, R_OK, R_ERR, HOLD, HOLDA };

  state_t : enum { L_NoComm, L_IDLE, L_SyncEscape,
                   HL_SendChkRdy, DL_SendChkRdy, L_SendSOF, L_SendData,
                   L_RcvrHold, L_SendHold, L_SendEOF, L_Wait,
                   L_RcvWaitFifo, L_RcvChkRdy, L_RcvData, L_Hold,
                   L_RcvHold, L_GoodCRC, L_GoodEnd, L_BadEnd };

  status_t : enum { UNUSED, QUEUED, SENDING, SENT_OK, FAILED, ABORTED };

  message_t : record
    kind : prim_t;
    fis : fis_t;
    word : word_t;
    bad : boolean;
  end;

  channel_t : record
    count : 0..CHANNEL_DEPTH;
    item : array [0..CHANNEL_DEPTH - 1] of message_t;
  end;

  queue_t : record
    count : 0..SIGNATURE + 1;
    item : array [0..SIGNATURE] of fis_t;
  end;

  link_t : record
    state : state_t;
    rx_line : prim_t;
    sent : prim_t;
    tx_word : count_t;
    rx_fis : fis_t;
    rx_word : count_t;
    rx_bad : boolean;
  end;

var
  link : array [side_t] of link_t;
  channel : array [side_t] of channel_t;
  queue : array [side_t] of queue_t;
  status : array [side_t] of array [fis_t] of status_t;
  retries : array [side_t] of array [fis_t] of 0..RETRY_LIMIT;
  delivered : array [side_t] of array [fis_t] of boolean;
  floor : array [side_t] of floor_t;
  awaiting_signature : boolean;
  backoffs : 0..BACKOFF_LIMIT;
  resets_left : 0..1;
  escapes_left : 0..1;
  errors_left : 0..1;

function length(f : fis_t) : count_t;
begin
  if f = 1 then
    return 2;
  endif;
  return 1;
end;

function is_level(k : prim_t) : boolean;
begin
  return k != SOF & k != DATA & k != EOF;
end;

function transmitting(st : state_t) : boolean;
begin
  return st = L_SendSOF | st = L_SendData | st = L_RcvrHold
       | st = L_SendHold | st = L_SendEOF | st = L_Wait;
end;

function quiet() : boolean;
begin
  return forall s : side_t do
           link[s].state = L_IDLE & channel[s].count = 0 & queue[s].count = 0
         endforall
         & !awaiting_signature;
end;

-- Channel

procedure push_level(s : side_t; k : prim_t);
begin
  if link[s].sent != k then
    assert channel[s].count < CHANNEL_DEPTH "channel overflow";
    channel[s].item[channel[s].count].kind := k;
    channel[s].count := channel[s].count + 1;
    link[s].sent := k;
  endif;
end;

procedure push_frame(s : side_t; k : prim_t);
var n : 0..CHANNEL_DEPTH - 1;
begin
  assert channel[s].count < CHANNEL_DEPTH "channel overflow";
  n := channel[s].count;
  channel[s].item[n].kind := k;
  channel[s].item[n].fis := queue[s].item[0];
  if k = DATA then
    channel[s].item[n].word := link[s].tx_word;
    channel[s].item[n].bad := false;
  endif;
  channel[s].count := channel[s].count + 1;
  link[s].sent := NONE;
end;

procedure pop(s : side_t);
begin
  for i : 0..CHANNEL_DEPTH - 2 do
    channel[s].item[i] := channel[s].item[i + 1];
  endfor;
  undefine channel[s].item[CHANNEL_DEPTH - 1];
  channel[s].count := channel[s].count - 1;
end;

-- Transport

procedure dequeue(s : side_t);
begin
  for i : 1..SIGNATURE do
    if i < queue[s].count then
      queue[s].item[i - 1] := queue[s].item[i];
    endif;
  endfor;
  queue[s].count := queue[s].count - 1;
  undefine queue[s].item[queue[s].count];
end;

procedure finish_send(s : side_t; ok : boolean);
var f : fis_t;
begin
  f := queue[s].item[0];
  assert status[s][f] = SENDING "result for a FIS that is not being sent";
  if ok then
    assert delivered[s][f] "R_OK for a FIS that was not delivered";
    status[s][f] := SENT_OK;
    dequeue(s);
  else
    assert !delivered[s][f] "failure reported for a delivered FIS";
    if f = SIGNATURE | retries[s][f] < RETRY_LIMIT then
      -- retry it, the signature until it gets through
      if f != SIGNATURE then
        retries[s][f] := retries[s][f] + 1;
      endif;
      status[s][f] := QUEUED;
      if VARIANT = REQUEUE_AT_TAIL then
        dequeue(s);
        queue[s].item[queue[s].count] := f;
        queue[s].count := queue[s].count + 1;
      endif;
    else
      status[s][f] := FAILED;
      dequeue(s);
    endif;
  endif;
  backoffs := 0;
  undefine link[s].tx_word;
end;

procedure send_failed(s : side_t);
begin
  finish_send(s, false);
  link[s].state := L_IDLE;
end;

-- Receiver

procedure start_frame(s : side_t; m : message_t);
begin
  link[s].rx_fis := m.fis;
  link[s].rx_word := 0;
  link[s].rx_bad := false;
  link[s].state := L_RcvData;
end;

procedure drop_frame(s : side_t);
begin
  undefine link[s].rx_fis;
  undefine link[s].rx_word;
  undefine link[s].rx_bad;
end;

procedure take_word(s : side_t; m : message_t);
begin
  assert m.fis = link[s].rx_fis "data word of another FIS";
  assert m.word = link[s].rx_word "data word lost or repeated";
  link[s].rx_word := link[s].rx_word + 1;
  link[s].rx_bad := link[s].rx_bad | m.bad;
end;

procedure take_eof(s : side_t; m : message_t);
begin
  assert m.fis = link[s].rx_fis "EOF of another FIS";
  assert link[s].rx_word = length(link[s].rx_fis) "FIS cut short";
  if link[s].rx_bad & VARIANT != RECEIVER_IGNORES_CRC then
    link[s].state := L_BadEnd;
  else
    link[s].state := L_GoodCRC;
  endif;
end;

procedure deliver(s : side_t);
var p : side_t; f : fis_t;
begin
  p := 1 - s;
  f := link[s].rx_fis;
  assert status[p][f] = SENDING "FIS delivered after its sender gave up on it";
  assert !link[s].rx_bad "corrupt FIS delivered";
  assert !delivered[p][f] "FIS accepted twice";
  assert f >= floor[p] "FIS delivered out of order";
  if s = HOST & awaiting_signature then
    assert f = SIGNATURE "first FIS after COMRESET is not the signature";
    awaiting_signature := false;
  endif;
  delivered[p][f] := true;
  floor[p] := f + 1;
end;

-- State machine, one dword time

procedure emit(s : side_t);
begin
  switch link[s].state
  case L_IDLE, L_SyncEscape, L_RcvWaitFifo:
    push_level(s, SYNC);
  case HL_SendChkRdy, DL_SendChkRdy:
    push_level(s, X_RDY);
  case L_SendSOF:
    if VARIANT != SKIP_SOF then
      push_frame(s, SOF);
    endif;
  case L_SendData:
    push_frame(s, DATA);
    link[s].tx_word := link[s].tx_word + 1;
  case L_SendEOF:
    push_frame(s, EOF);
  case L_RcvrHold, L_RcvHold:
    push_level(s, HOLDA);
  case L_SendHold, L_Hold:
    push_level(s, HOLD);
  case L_Wait:
    push_level(s, WTRM);
  case L_RcvChkRdy:
    push_level(s, R_RDY);
  case L_RcvData, L_GoodCRC:
    push_level(s, R_IP);
  case L_GoodEnd:
    push_level(s, R_OK);
  case L_BadEnd:
    if VARIANT = BADEND_SENDS_ROK then
      push_level(s, R_OK);
    else
      push_level(s, R_ERR);
    endif;
  endswitch;
end;

procedure step(s : side_t; m : message_t);
var k : prim_t;
begin
  k := m.kind;

  -- transmitter sees only the receiver's primitives
  if transmitting(link[s].state)
     & !(k = NONE | k = SYNC | k = R_RDY | k = R_IP | k = HOLD | k = HOLDA
         | (link[s].state = L_Wait & (k = R_OK | k = R_ERR))) then
    error "unexpected primitive at the transmitter";
  endif;

  switch link[s].state
  case L_IDLE:
    if k = X_RDY then
      link[s].state := L_RcvWaitFifo;
    elsif !is_level(k) & STRICT_FRAMING = 1 then
      error "frame content while idle";
    endif;

  case L_SyncEscape:
    if k = SYNC | k = X_RDY then
      link[s].state := L_IDLE;
    endif;

  case HL_SendChkRdy, DL_SendChkRdy:
    if k = R_RDY then
      status[s][queue[s].item[0]] := SENDING;
      link[s].tx_word := 0;
      link[s].state := L_SendSOF;
    elsif k = X_RDY & (s = HOST | VARIANT = DEVICE_BACKS_OFF) then
      assert backoffs < BACKOFF_LIMIT "X_RDY collisions repeat without a frame";
      backoffs := backoffs + 1;
      link[s].state := L_RcvWaitFifo;
    elsif !is_level(k) & STRICT_FRAMING = 1 then
      error "frame content while sending X_RDY";
    endif;

  case L_SendSOF:
    if k = SYNC then
      send_failed(s);
    else
      link[s].state := L_SendData;
    endif;

  case L_SendData:
    if k = SYNC then
      send_failed(s);
    elsif link[s].tx_word = length(queue[s].item[0]) then
      link[s].state := L_SendEOF;
    elsif k = HOLD then
      link[s].state := L_RcvrHold;
    endif;

  case L_RcvrHold:
    if k = SYNC then
      send_failed(s);
    elsif k != HOLD & k != NONE then
      if VARIANT = RESEND_AFTER_HOLD & link[s].tx_word > 0 then
        link[s].tx_word := link[s].tx_word - 1;
      endif;
      link[s].state := L_SendData;
    endif;

  case L_SendHold:
    if k = SYNC then
      send_failed(s);
    elsif k = HOLD then
      link[s].state := L_RcvrHold;
    endif;

  case L_SendEOF:
    if k = SYNC then
      send_failed(s);
    else
      link[s].state := L_Wait;
    endif;

  case L_Wait:
    if k = R_OK & VARIANT = ROK_READ_AS_RERR then
      send_failed(s);
    elsif k = R_OK then
      finish_send(s, true);
      link[s].state := L_IDLE;
    elsif k = R_ERR then
      send_failed(s);
    elsif k = SYNC & VARIANT != WAIT_IGNORES_SYNC then
      send_failed(s);
    endif;

  case L_RcvWaitFifo:
    if k = X_RDY then
      link[s].state := L_RcvChkRdy;
    elsif k = SYNC | (k != NONE & STRICT_FRAMING = 0) then
      link[s].state := L_IDLE;
    elsif k != NONE then
      error "unexpected primitive before R_RDY";
    endif;

  case L_RcvChkRdy:
    if k = SOF then
      start_frame(s, m);
    elsif k = SYNC | (k != X_RDY & k != NONE & STRICT_FRAMING = 0) then
      link[s].state := L_IDLE;
    elsif k != X_RDY & k != NONE then
      error "unexpected primitive after R_RDY";
    endif;

  case L_RcvData, L_Hold, L_RcvHold:
    if k = DATA then
      take_word(s, m);
      if link[s].state = L_RcvHold then
        link[s].state := L_RcvData;
      endif;
    elsif k = EOF then
      take_eof(s, m);
    elsif k = SYNC then
      drop_frame(s);
      link[s].state := L_IDLE;
    elsif k = WTRM then
      drop_frame(s);
      link[s].state := L_BadEnd;
    elsif k = HOLD then
      if link[s].state = L_RcvData then
        link[s].state := L_RcvHold;
      endif;
    elsif k = HOLDA then
      if link[s].state = L_RcvHold then
        link[s].state := L_RcvData;
      endif;
    elsif k != NONE then
      error "unexpected primitive inside a frame";
    endif;

  case L_GoodCRC:
    if k = SYNC then
      drop_frame(s);
      link[s].state := L_IDLE;
    elsif k = WTRM | k = NONE then
      deliver(s);
      if VARIANT != ACCEPT_HELD then
        drop_frame(s);
        link[s].state := L_GoodEnd;
      endif;
    else
      error "unexpected primitive after EOF";
    endif;

  case L_GoodEnd, L_BadEnd:
    if k = SYNC then
      drop_frame(s);
      link[s].state := L_IDLE;
    elsif k != WTRM & k != NONE then
      error "unexpected primitive while ending a frame";
    endif;
  endswitch;
end;

-- Rules

ruleset s : side_t do

  rule "tick"
    link[s].state != L_NoComm & channel[s].count < CHANNEL_DEPTH
  ==>
  var m : message_t;
  begin
    -- take the next dword, or repeat the last primitive
    undefine m;
    if channel[1 - s].count > 0 then
      m := channel[1 - s].item[0];
      pop(1 - s);
      if is_level(m.kind) then
        link[s].rx_line := m.kind;
      else
        link[s].rx_line := NONE;
      endif;
    else
      m.kind := link[s].rx_line;
    endif;

    emit(s);
    step(s, m);
  end;

  rule "transport requests a frame"
    link[s].state = L_IDLE & link[s].sent = SYNC & queue[s].count > 0
  ==>
  begin
    if s = HOST then
      link[s].state := HL_SendChkRdy;
    else
      link[s].state := DL_SendChkRdy;
    endif;
  end;

  rule "transmit FIFO runs dry"
    link[s].state = L_SendData
    & link[s].tx_word < length(queue[s].item[0])
  ==>
  begin
    link[s].state := L_SendHold;
  end;

  rule "transmit FIFO refills"
    link[s].state = L_SendHold & link[s].rx_line != HOLD
  ==>
  begin
    link[s].state := L_SendData;
  end;

  rule "receive FIFO nearly full"
    link[s].state = L_RcvData
  ==>
  begin
    link[s].state := L_Hold;
  end;

  rule "receive FIFO drains"
    link[s].state = L_Hold
  ==>
  begin
    if link[s].rx_line = HOLD then
      link[s].state := L_RcvHold;
    else
      link[s].state := L_RcvData;
    endif;
  end;

  rule "transmitter escapes"
    escapes_left > 0
    & (link[s].state = L_SendSOF | link[s].state = L_SendData
       | link[s].state = L_SendHold | link[s].state = L_RcvrHold
       | link[s].state = L_SendEOF
       | (link[s].state = L_Wait & VARIANT = ESCAPE_IN_WAIT))
  ==>
  begin
    escapes_left := 0;
    finish_send(s, false);
    link[s].state := L_SyncEscape;
  end;

  rule "receiver escapes"
    escapes_left > 0
    & (link[s].state = L_RcvData | link[s].state = L_Hold
       | link[s].state = L_RcvHold | link[s].state = L_GoodCRC)
  ==>
  begin
    escapes_left := 0;
    drop_frame(s);
    link[s].state := L_SyncEscape;
  end;

  rule "PHY ready"
    link[s].state = L_NoComm
  ==>
  begin
    link[s].state := L_IDLE;
  end;

  ruleset i : 0..CHANNEL_DEPTH - 1 do
    rule "line error on a data word"
      errors_left > 0 & i < channel[s].count
      & channel[s].item[i].kind = DATA & !channel[s].item[i].bad
    ==>
    begin
      errors_left := 0;
      channel[s].item[i].bad := true;
    end;
  end;

end;

rule "COMRESET"
  resets_left > 0
==>
var cut : boolean;
begin
  resets_left := 0;
  backoffs := 0;
  undefine channel;
  for s : side_t do
    channel[s].count := 0;
    undefine link[s];
    link[s].state := L_NoComm;
    link[s].rx_line := NONE;
    link[s].sent := NONE;
  endfor;

  -- abort every queued FIS
  cut := VARIANT = KEEP_TX_FIFO_ON_RESET
         & exists f : fis_t do status[DEVICE][f] = SENDING endexists;
  for s : side_t do
    for f : fis_t do
      if status[s][f] = QUEUED | status[s][f] = SENDING then
        if s = DEVICE & cut then
          status[s][f] := QUEUED;
        else
          status[s][f] := ABORTED;
        endif;
      endif;
    endfor;
  endfor;
  undefine queue[HOST];
  queue[HOST].count := 0;
  if !cut then
    undefine queue[DEVICE];
    queue[DEVICE].count := 0;
  endif;

  -- queue the signature
  queue[DEVICE].item[queue[DEVICE].count] := SIGNATURE;
  queue[DEVICE].count := queue[DEVICE].count + 1;
  status[DEVICE][SIGNATURE] := QUEUED;
  awaiting_signature := true;
end;

-- Start, with and without a COMRESET to come

ruleset r : 0..1 do
  startstate "link up"
  begin
    undefine link;
    undefine channel;
    undefine queue;
    for s : side_t do
      link[s].state := L_IDLE;
      link[s].rx_line := NONE;
      link[s].sent := NONE;
      channel[s].count := 0;
      queue[s].count := FIS_COUNT;
      for f : 0..FIS_COUNT - 1 do
        queue[s].item[f] := f;
        status[s][f] := QUEUED;
        retries[s][f] := 0;
      endfor;
      status[s][SIGNATURE] := UNUSED;
      retries[s][SIGNATURE] := 0;
      for f : fis_t do
        delivered[s][f] := false;
      endfor;
      floor[s] := 0;
    endfor;
    awaiting_signature := false;
    backoffs := 0;
    resets_left := r;
    escapes_left := 1;
    errors_left := 1;
  end;
end;

-- Properties

liveness "the link always goes quiet" quiet();

invariant "a finished FIS has a true outcome"
  forall s : side_t do
    forall f : fis_t do
      (status[s][f] = SENT_OK -> delivered[s][f])
      & (status[s][f] = FAILED -> !delivered[s][f])
    endforall
  endforall;

-- Coverage

cover "both sides raise X_RDY at once"
  link[HOST].state = HL_SendChkRdy & link[DEVICE].state = DL_SendChkRdy;

cover "host backs off"
  backoffs = 1 & link[HOST].state = L_RcvChkRdy;

cover "receiver holds the transmitter"
  exists s : side_t do
    link[s].state = L_Hold & link[1 - s].state = L_RcvrHold
  endexists;

cover "transmitter holds the receiver"
  exists s : side_t do
    link[s].state = L_SendHold & link[1 - s].state = L_RcvHold
  endexists;

cover "both ends hold"
  exists s : side_t do
    link[s].state = L_SendHold & link[1 - s].state = L_Hold
  endexists;

cover "host receives a FIS"
  exists f : fis_t do delivered[DEVICE][f] endexists;

cover "device receives a FIS"
  exists f : fis_t do delivered[HOST][f] endexists;

cover "R_ERR on a line error"
  exists s : side_t do link[s].state = L_BadEnd endexists;

cover "transmitter escapes"
  exists s : side_t do
    link[s].state = L_SyncEscape & link[1 - s].state = L_RcvData
  endexists;

cover "receiver escapes"
  exists s : side_t do
    link[s].state = L_SyncEscape & link[1 - s].state = L_Wait
  endexists;

cover "retried FIS gets through"
  exists s : side_t do
    exists f : fis_t do retries[s][f] = 1 & status[s][f] = SENT_OK endexists
  endexists;

cover "FIS fails for good"
  exists s : side_t do
    exists f : fis_t do status[s][f] = FAILED endexists
  endexists;

cover "COMRESET cuts a FIS"
  exists s : side_t do
    exists f : fis_t do status[s][f] = ABORTED & delivered[s][f] endexists
  endexists;

cover "signature after COMRESET"
  status[DEVICE][SIGNATURE] = SENT_OK;
