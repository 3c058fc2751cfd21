const
  -- two ids and two lines are the smallest size at which two misses
  -- interleave their fills and a reset can hand an id to another line
  IDS: 2;
  LINES: 2;
  MAX_BEATS: 2;
  REQUEST_CREDITS: 2;   -- L2 request queue, and so the credits it can grant
  FILL_BUFFER: 2;       -- beats, one fill credit each
  CHANNEL: 8;
  RESETS: 3;
  STRAYS: 1;

  -- the rules that the model found necessary; false brings back the fault
  COUNT_CREDITS_ONLY_WHILE_ACTIVE: true;
  WAIT_FOR_ROUND_TRIP: true;
  STRAY_ONLY_ON_IDLE_ID: true;
  LOWER_BEFORE_RAISE: true;

type
  Id: 0..IDS-1;
  Line: 0..LINES-1;
  Beat: 0..MAX_BEATS-1;
  BeatCount: 1..MAX_BEATS;
  Fill: 0..FILL_BUFFER;

  Kind: enum { REQUEST, FILL_CREDIT, ACTIVE_LEVEL, BEAT, REQUEST_CREDIT, CLEAR_LEVEL };

  Message: record
    kind: Kind;
    id: Id;
    line: Line;           -- carried for the check only, never read by the block
    beats: BeatCount;
    index: Beat;
    last: boolean;
    level: boolean;
    stale: boolean;       -- L2 sent it before it saw the active level fall
    stray: boolean;
  end;

  Channel: record
    count: 0..CHANNEL;
    slot: array [0..CHANNEL-1] of Message;
  end;

  LinkState: enum { IN_RESET, WAITING, UP };
  EntryState: enum { IDLE, QUEUED, OPEN };

  Entry: record
    state: EntryState;
    line: Line;
    beats: BeatCount;
    received: 0..MAX_BEATS;
  end;

  BufferBeat: record
    id: Id;
    line: Line;
    index: Beat;
    last: boolean;
  end;

  L2State: enum { SERVING, DISCARDING, CLEARED };

  Pending: record
    valid: boolean;
    id: Id;
    line: Line;
    beats: BeatCount;
    sent: 0..MAX_BEATS;
  end;

var
  to_l2: Channel;
  to_block: Channel;

  -- block
  link: LinkState;
  clear_seen: boolean;
  request_credits: 0..REQUEST_CREDITS;
  entry: array [Id] of Entry;
  open: array [Id] of boolean;
  buffer: array [0..FILL_BUFFER-1] of BufferBeat;
  buffer_count: Fill;
  credits_owed: Fill;
  resets_left: 0..RESETS;

  -- L2
  l2: L2State;
  l2_queue: array [0..REQUEST_CREDITS-1] of Pending;
  l2_granted: 0..REQUEST_CREDITS;
  l2_fill_credits: Fill;
  l2_lower_due: boolean;    -- L2 has seen active high and not yet lowered clear
  strays_left: 0..STRAYS;
  stray_id: Id;             -- id of the stray beat in flight, for the bench rule

procedure Send(var channel: Channel; message: Message);
begin
  if channel.count = CHANNEL then
    error "channel bound of the model too small";
  endif;
  channel.slot[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure Drop(var channel: Channel);
begin
  for i: 0..CHANNEL-2 do
    if i + 1 < channel.count then
      channel.slot[i] := channel.slot[i + 1];
    endif;
  endfor;
  channel.count := channel.count - 1;
  undefine channel.slot[channel.count];
end;

procedure SendLevel(var channel: Channel; kind: Kind; level: boolean);
var message: Message;
begin
  undefine message;
  message.kind := kind;
  message.level := level;
  message.stale := false;
  Send(channel, message);
end;

function Queued(): 0..REQUEST_CREDITS;
var count: 0..REQUEST_CREDITS;
begin
  count := 0;
  for s: 0..REQUEST_CREDITS-1 do
    if l2_queue[s].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- The block waits at least 32 cycles after its reset before it samples
-- l2_link_clear, and the link round trip is at most 16 cycles with L2 lowering
-- clear within 16 cycles of seeing active high.  Untimed, that is: the fall of
-- l2_link_active has reached L2, L2 has lowered clear for the last rise it
-- saw, and everything L2 sent before it saw the fall, or in answer to a rise
-- from before it, has reached the block.
function RoundTripDone(): boolean;
begin
  if !WAIT_FOR_ROUND_TRIP then
    return true;
  endif;
  if l2_lower_due then
    return false;
  endif;
  for i: 0..CHANNEL-1 do
    if i < to_l2.count then
      if to_l2.slot[i].kind = ACTIVE_LEVEL then
        return false;
      endif;
    endif;
    if i < to_block.count then
      if to_block.slot[i].stale then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure ResetBlock();
begin
  if link = UP then
    SendLevel(to_l2, ACTIVE_LEVEL, false);
  endif;
  link := IN_RESET;
  request_credits := 0;
  for i: Id do
    entry[i].state := IDLE;
    undefine entry[i].line;
    undefine entry[i].beats;
    undefine entry[i].received;
    open[i] := false;
  endfor;
  undefine buffer;
  buffer_count := 0;
  credits_owed := 0;
end;

startstate
begin
  undefine to_l2;
  undefine to_block;
  to_l2.count := 0;
  to_block.count := 0;
  link := IN_RESET;
  ResetBlock();
  clear_seen := false;
  resets_left := RESETS;

  l2 := DISCARDING;
  for s: 0..REQUEST_CREDITS-1 do
    undefine l2_queue[s];
    l2_queue[s].valid := false;
  endfor;
  l2_granted := 0;
  l2_fill_credits := 0;
  l2_lower_due := false;
  strays_left := STRAYS;
  undefine stray_id;
end;

-- block: reset

rule "core reset"
  resets_left > 0 & link != IN_RESET
==>
begin
  resets_left := resets_left - 1;
  ResetBlock();
end;

rule "core reset ends"
  link = IN_RESET
==>
begin
  link := WAITING;
end;

rule "link comes up"
  link = WAITING & clear_seen & RoundTripDone()
==>
begin
  link := UP;
  credits_owed := FILL_BUFFER;
  SendLevel(to_l2, ACTIVE_LEVEL, true);
end;

-- block: misses

ruleset i: Id; l: Line; n: BeatCount do
  rule "slice enters a miss"
    link = UP & entry[i].state = IDLE
    & !(STRAY_ONLY_ON_IDLE_ID & !isundefined(stray_id) & stray_id = i)
  ==>
  begin
    entry[i].state := QUEUED;
    entry[i].line := l;
    entry[i].beats := n;
    entry[i].received := 0;
  end;
endruleset;

ruleset i: Id do
  rule "miss request leaves"
    link = UP & entry[i].state = QUEUED & request_credits > 0
  ==>
  var message: Message;
  begin
    assert !open[i] "id sent while open";
    request_credits := request_credits - 1;
    open[i] := true;
    entry[i].state := OPEN;
    undefine message;
    message.kind := REQUEST;
    message.id := i;
    message.line := entry[i].line;
    message.beats := entry[i].beats;
    message.stale := false;
    Send(to_l2, message);
  end;
endruleset;

-- block: link input

rule "block takes a link message"
  to_block.count > 0
==>
var message: Message;
begin
  message := to_block.slot[0];
  Drop(to_block);
  switch message.kind
  case CLEAR_LEVEL:
    clear_seen := message.level;

  case REQUEST_CREDIT:
    if link = UP | (link = WAITING & !COUNT_CREDITS_ONLY_WHILE_ACTIVE) then
      if request_credits = REQUEST_CREDITS then
        error "request credit beyond the L2 request queue";
      endif;
      request_credits := request_credits + 1;
    endif;

  case BEAT:
    if message.stray then
      undefine stray_id;
    endif;
    if link = UP then
      if open[message.id] then
        assert !message.stray "stray beat taken as a fill";
        if buffer_count = FILL_BUFFER then
          error "fill beat with no room in the fill buffer";
        endif;
        buffer[buffer_count].id := message.id;
        buffer[buffer_count].line := message.line;
        buffer[buffer_count].index := message.index;
        buffer[buffer_count].last := message.last;
        buffer_count := buffer_count + 1;
        if message.last then
          open[message.id] := false;
        endif;
      else
        -- stray: dropped, counted, its credit returned
        if credits_owed = FILL_BUFFER then
          error "stray beat beyond the fill credits";
        endif;
        credits_owed := credits_owed + 1;
      endif;
    endif;

  else
    error "message of L2 that the block does not expect";
  endswitch;
end;

-- block: fill buffer to the slice, and fill credits

rule "fill buffer hands a beat to its slice"
  link = UP & buffer_count > 0
==>
begin
  alias beat: buffer[0]; e: entry[buffer[0].id] do
    if e.state != OPEN then
      error "fill beat for a miss entry that is not waiting for it";
    endif;
    if e.line != beat.line then
      error "fill beat completes a miss for another line";
    endif;
    if e.received != beat.index then
      error "fill beats out of order";
    endif;
    e.received := e.received + 1;
    if beat.last != (e.received = e.beats) then
      error "last beat flag disagrees with the line's beat count";
    endif;
    if beat.last then
      e.state := IDLE;
      undefine e.line;
      undefine e.beats;
      undefine e.received;
    endif;
  endalias;

  for k: 0..FILL_BUFFER-2 do
    if k + 1 < buffer_count then
      buffer[k] := buffer[k + 1];
    endif;
  endfor;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
  credits_owed := credits_owed + 1;
end;

rule "block returns a fill credit"
  link = UP & credits_owed > 0
==>
begin
  credits_owed := credits_owed - 1;
  SendLevel(to_l2, FILL_CREDIT, false);
end;

-- L2: input

rule "L2 takes a block message"
  to_l2.count > 0
==>
var
  message: Message;
  room: boolean;
begin
  message := to_l2.slot[0];
  Drop(to_l2);
  switch message.kind
  case ACTIVE_LEVEL:
    if message.level then
      if l2 != CLEARED then
        error "l2_link_active rose while L2 had not cleared";
      endif;
      l2 := SERVING;
      l2_lower_due := true;
    else
      if l2 != SERVING then
        error "l2_link_active fell while L2 was not serving";
      endif;
      l2 := DISCARDING;
      for i: 0..CHANNEL-1 do
        if i < to_block.count then
          to_block.slot[i].stale := true;
        endif;
      endfor;
    endif;

  case REQUEST:
    if l2 != SERVING then
      error "miss request while the link is down";
    endif;
    if l2_granted = 0 then
      error "miss request without a request credit";
    endif;
    l2_granted := l2_granted - 1;
    room := false;
    for s: 0..REQUEST_CREDITS-1 do
      if l2_queue[s].valid & l2_queue[s].id = message.id then
        error "id used by two open requests";
      endif;
    endfor;
    for s: 0..REQUEST_CREDITS-1 do
      if !room & !l2_queue[s].valid then
        room := true;
        l2_queue[s].valid := true;
        l2_queue[s].id := message.id;
        l2_queue[s].line := message.line;
        l2_queue[s].beats := message.beats;
        l2_queue[s].sent := 0;
      endif;
    endfor;
    if !room then
      error "miss request beyond the L2 request queue";
    endif;

  case FILL_CREDIT:
    if l2 != SERVING then
      error "fill credit while the link is down";
    endif;
    if l2_fill_credits = FILL_BUFFER then
      error "fill credit beyond the fill buffer";
    endif;
    l2_fill_credits := l2_fill_credits + 1;

  else
    error "message of the block that L2 does not expect";
  endswitch;
end;

-- L2: output

rule "L2 grants a request credit"
  l2 = SERVING & l2_granted + Queued() < REQUEST_CREDITS
==>
begin
  l2_granted := l2_granted + 1;
  SendLevel(to_block, REQUEST_CREDIT, false);
end;

ruleset s: 0..REQUEST_CREDITS-1 do
  rule "L2 sends a fill beat"
    l2 = SERVING & l2_queue[s].valid & l2_fill_credits > 0
  ==>
  var message: Message;
  begin
    alias p: l2_queue[s] do
      undefine message;
      message.kind := BEAT;
      message.id := p.id;
      message.line := p.line;
      message.index := p.sent;
      message.last := p.sent + 1 = p.beats;
      message.stale := false;
      message.stray := false;
      Send(to_block, message);
      l2_fill_credits := l2_fill_credits - 1;
      p.sent := p.sent + 1;
      if message.last then
        undefine p;
        p.valid := false;
      endif;
    endalias;
  end;
endruleset;

-- the testbench's L2 model sends one beat for an id that it was never asked
-- for; it picks an id that is not open and whose slice gets no miss until the
-- beat has passed
ruleset i: Id; l: Line do
  rule "L2 sends a stray beat"
    l2 = SERVING & strays_left > 0 & l2_fill_credits > 0
    & (!STRAY_ONLY_ON_IDLE_ID | (entry[i].state = IDLE & !open[i]))
  ==>
  var message: Message;
  begin
    strays_left := strays_left - 1;
    stray_id := i;
    undefine message;
    message.kind := BEAT;
    message.id := i;
    message.line := l;
    message.index := 0;
    message.last := true;
    message.stale := false;
    message.stray := true;
    Send(to_block, message);
    l2_fill_credits := l2_fill_credits - 1;
  end;
endruleset;

rule "L2 lowers clear"
  l2_lower_due
==>
var message: Message;
begin
  l2_lower_due := false;
  undefine message;
  message.kind := CLEAR_LEVEL;
  message.level := false;
  message.stale := l2 != SERVING;
  Send(to_block, message);
end;

rule "L2 has discarded and zeroed its credits"
  l2 = DISCARDING & !(LOWER_BEFORE_RAISE & l2_lower_due)
==>
begin
  for s: 0..REQUEST_CREDITS-1 do
    undefine l2_queue[s];
    l2_queue[s].valid := false;
  endfor;
  l2_granted := 0;
  l2_fill_credits := 0;
  l2 := CLEARED;
  SendLevel(to_block, CLEAR_LEVEL, true);
end;

-- properties

invariant "an open id belongs to exactly one waiting entry"
  forall i: Id do
    open[i] -> entry[i].state = OPEN
  endforall;

invariant "fill credits are conserved while both sides are up"
  (link = UP & l2 = SERVING & RoundTripDone() & to_l2.count = 0 & to_block.count = 0)
  -> credits_owed + buffer_count + l2_fill_credits = FILL_BUFFER;

liveness "the link comes back up with every miss answered"
  link = UP & l2 = SERVING & buffer_count = 0
  & forall i: Id do entry[i].state = IDLE endforall;
