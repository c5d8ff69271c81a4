-- Sector link join and rejoin

const
  NMARK: 3;
  QMAX: 2;
  MAXFAULT: 2;

type
  lane_t: 0..1;
  mark_t: 0..NMARK-1;
  kind_t: enum { IDLE, FRAME, MARK, GARBAGE };
  message_t: record
    kind: kind_t;
    mark: mark_t;
    on_time: boolean;
    fresh: boolean;
    this_run: boolean;
  end;
  rx_state_t: enum { TRAIN, ALIGN, WAIT_MARK, READY };
  rx_t: record
    state: rx_state_t;
    passed: mark_t;
    calibrated: boolean;
    may_calibrate: boolean;
    latency_right: boolean;
  end;
  channel_t: record
    count: 0..QMAX;
    items: array [0..QMAX-1] of message_t;
  end;

var
  fe_on_time: boolean;
  fe_next_mark: mark_t;
  fe_mark_pending: array [lane_t] of boolean;
  fe_last_mark: array [lane_t] of mark_t;
  channel: array [lane_t] of channel_t;
  rx: array [lane_t] of rx_t;
  joined: boolean;
  join_mark: mark_t;
  sync_requested: boolean;
  faults: 0..MAXFAULT;

procedure push(l: lane_t; kind: kind_t);
begin
  assert channel[l].count < QMAX "push on a full lane";
  channel[l].items[channel[l].count].kind := kind;
  if kind = FRAME | kind = MARK then
    channel[l].items[channel[l].count].on_time := fe_on_time;
    channel[l].items[channel[l].count].fresh := true;
    channel[l].items[channel[l].count].this_run := true;
    if kind = MARK then
      channel[l].items[channel[l].count].mark := fe_next_mark;
    else
      channel[l].items[channel[l].count].mark := fe_last_mark[l];
    endif;
  endif;
  channel[l].count := channel[l].count + 1;
end;

procedure pop(l: lane_t);
begin
  for i: 0..QMAX-2 do
    channel[l].items[i] := channel[l].items[i+1];
  endfor;
  undefine channel[l].items[QMAX-1];
  channel[l].count := channel[l].count - 1;
end;

-- mask the sector and ask for a sync when the lane cannot check time
procedure lane_fails(l: lane_t; retrain: boolean);
begin
  joined := false;
  undefine join_mark;
  undefine rx[l].passed;
  if retrain then
    rx[l].state := TRAIN;
  else
    rx[l].state := WAIT_MARK;
  endif;
end;

-- a sync makes every message in flight older than it
procedure age_messages(new_run: boolean);
begin
  for l: lane_t do
    for i: 0..QMAX-1 do
      if i < channel[l].count & (channel[l].items[i].kind = FRAME | channel[l].items[i].kind = MARK) then
        channel[l].items[i].fresh := false;
        if new_run then
          channel[l].items[i].this_run := false;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure try_join();
begin
  if rx[0].state = READY & rx[1].state = READY & rx[0].passed = rx[1].passed & !joined then
    joined := true;
    join_mark := rx[0].passed;
  endif;
end;

procedure check_mark(l: lane_t; m: message_t);
begin
  if !rx[l].calibrated then
    -- calibrate only on a mark sent after the latest sync, with no error since
    if m.fresh & rx[l].may_calibrate then
      rx[l].calibrated := true;
      rx[l].latency_right := m.on_time;
      rx[l].state := READY;
      rx[l].passed := m.mark;
      try_join();
    else
      lane_fails(l, false);
    endif;
  elsif m.on_time = rx[l].latency_right & m.this_run then
    if rx[l].state = READY & joined & m.mark != (rx[l].passed + 1) % NMARK then
      error "mark number skipped without a failed check";
    endif;
    rx[l].state := READY;
    rx[l].passed := m.mark;
    try_join();
  else
    lane_fails(l, false);
    sync_requested := true;
  endif;
end;

startstate
begin
  fe_on_time := true;
  fe_next_mark := 0;
  for l: lane_t do
    fe_mark_pending[l] := false;
    fe_last_mark[l] := 0;
    channel[l].count := 0;
    undefine channel[l].items;
    rx[l].state := TRAIN;
    undefine rx[l].passed;
    rx[l].calibrated := false;
    rx[l].may_calibrate := false;
    undefine rx[l].latency_right;
  endfor;
  joined := false;
  undefine join_mark;
  sync_requested := false;
  faults := 0;
end;

-- front end
ruleset l: lane_t do
  rule "front end sends idle"
    channel[l].count < QMAX & !fe_mark_pending[l]
  ==>
    push(l, IDLE);
  end;

  rule "front end sends frame"
    channel[l].count < QMAX & !fe_mark_pending[l]
  ==>
    push(l, FRAME);
  end;

  rule "front end sends mark"
    channel[l].count < QMAX & fe_mark_pending[l]
  ==>
    push(l, MARK);
    fe_last_mark[l] := fe_next_mark;
    fe_mark_pending[l] := false;
  end;
end;

rule "mark falls due"
  !fe_mark_pending[0] & !fe_mark_pending[1]
==>
  fe_next_mark := (fe_next_mark + 1) % NMARK;
  fe_mark_pending[0] := true;
  fe_mark_pending[1] := true;
end;

-- a front end that loses its time restarts its serializer, which the lanes see
rule "front end restarts with the wrong time"
  faults < MAXFAULT & channel[0].count < QMAX & channel[1].count < QMAX
==>
  faults := faults + 1;
  fe_on_time := false;
  push(0, GARBAGE);
  push(1, GARBAGE);
end;

ruleset l: lane_t do
  rule "lane symbol corrupted"
    faults < MAXFAULT & channel[l].count > 0
  ==>
    faults := faults + 1;
    channel[l].items[0].kind := GARBAGE;
    undefine channel[l].items[0].mark;
    undefine channel[l].items[0].on_time;
    undefine channel[l].items[0].fresh;
    undefine channel[l].items[0].this_run;
  end;
end;

-- board commands
rule "global sync"
  true
==>
  age_messages(true);
  fe_on_time := true;
  joined := false;
  undefine join_mark;
  sync_requested := false;
  for l: lane_t do
    rx[l].calibrated := false;
    rx[l].may_calibrate := true;
    undefine rx[l].latency_right;
    if rx[l].state = READY then
      rx[l].state := WAIT_MARK;
      undefine rx[l].passed;
    endif;
  endfor;
end;

rule "addressed sync executes"
  sync_requested
==>
  sync_requested := false;
  age_messages(false);
  fe_on_time := true;
  for l: lane_t do
    if !rx[l].calibrated then
      rx[l].may_calibrate := true;
    endif;
  endfor;
end;

-- receiver
ruleset l: lane_t do
  rule "lane receives"
    channel[l].count > 0
  ==>
  var m: message_t;
  begin
    m := channel[l].items[0];
    pop(l);
    if m.kind = GARBAGE & !rx[l].calibrated then
      rx[l].may_calibrate := false;
      sync_requested := true;
    endif;
    switch rx[l].state
    case TRAIN:
      if m.kind != GARBAGE then
        rx[l].state := ALIGN;
      endif;
    case ALIGN:
      switch m.kind
      case IDLE:
        rx[l].state := WAIT_MARK;
      case GARBAGE:
        rx[l].state := TRAIN;
      case FRAME, MARK:
      endswitch;
    case WAIT_MARK:
      switch m.kind
      case IDLE, FRAME:
      case GARBAGE:
        lane_fails(l, true);
      case MARK:
        check_mark(l, m);
      endswitch;
    case READY:
      switch m.kind
      case IDLE:
      case FRAME:
        if joined then
          if !m.on_time | !m.this_run then
            error "misaligned frame forwarded";
          endif;
          if m.mark != rx[l].passed then
            error "frame from an unexpected mark interval";
          endif;
        endif;
      case GARBAGE:
        lane_fails(l, true);
      case MARK:
        check_mark(l, m);
      endswitch;
    endswitch;
  end;
end;

invariant "joined sector has both lanes ready"
  joined -> (rx[0].state = READY & rx[1].state = READY);

invariant "joined sector trusts only a right latency"
  joined -> (rx[0].latency_right & rx[1].latency_right);

liveness "sector can always rejoin"
  joined;
