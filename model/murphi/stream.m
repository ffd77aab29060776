-- =============================================================================
-- stream.m  Router to partition word stream and frame handshake
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  PARTITIONS : 4;
  DEPTH      : 2;    -- queue entries, also the router's initial credits
  WRITEBACK  : 1;    -- cycles from issue to the last write of an update
  CLEARING   : 1;    -- cycles a clear holds the banks

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  part_t   : scalarset(PARTITIONS);
  kind_t   : enum { EVENT, CONFIG, CLEAR_MAP, FRAME };
  mask_t   : array [part_t] of boolean;
  credit_t : 0..DEPTH;

  fifo_t : record
    valid  : boolean;
    kind   : kind_t;
    target : mask_t;
  end;

  link_t : record
    valid    : boolean;
    kind     : kind_t;
    event_to : mask_t;
    time_to  : mask_t;
  end;

  queue_t : record
    count : 0..DEPTH;
    entry : array [0..DEPTH-1] of kind_t;
  end;

  partition_t : record
    queue    : queue_t;
    flight   : 0..WRITEBACK;     -- cycles until the newest update's last write
    clearing : 0..CLEARING;
    ready    : boolean;
  end;

  -- DRAIN lasts until the frame's last word has left the feature port.
  sequencer_t : enum { IDLE, ARMED, READING, DRAIN, RELEASE };

  state_t : record
    fifo      : fifo_t;
    credit    : array [part_t] of credit_t;
    link      : array [0..1] of link_t;
    part      : array [part_t] of partition_t;
    dequeue   : array [0..1] of mask_t;
    ready_out : mask_t;
    ready_top : mask_t;
    done      : array [0..1] of boolean;
    sequencer : sequencer_t;
    frame_in  : boolean;
    expect    : array [part_t] of queue_t;    -- words sent, not yet issued
    marker    : mask_t;                       -- marker passed, frame not read
    takes     : boolean;
    stale_ok  : boolean;
  end;

var
  s : state_t;

-- -----------------------------------------------------------------------------
-- Router decisions
-- -----------------------------------------------------------------------------

function router_takes() : boolean;
begin
  if !s.fifo.valid then
    return false;
  end;
  if s.fifo.kind = FRAME & (s.sequencer != IDLE | s.frame_in) then
    return false;
  end;
  return forall p : part_t do !s.fifo.target[p] | s.credit[p] > 0 end;
end;

function time_word_possible() : boolean;
begin
  return router_takes() & s.fifo.kind = EVENT &
         exists p : part_t do !s.fifo.target[p] & s.credit[p] > 0 end;
end;

-- The guards read these copies so that they stay cheap. Both are functions of
-- the state and add no states.
procedure derive();
begin
  s.takes := router_takes();
  s.stale_ok := time_word_possible();
end;

function choice_useful(offered : boolean; finish : boolean;
                       stale : boolean) : boolean;
begin
  return (!offered | !s.fifo.valid | s.takes) &
         (!finish | s.sequencer = READING | s.sequencer = DRAIN) &
         (!stale | s.stale_ok);
end;

-- -----------------------------------------------------------------------------
-- Word lists
-- -----------------------------------------------------------------------------

procedure push(var list : queue_t; kind : kind_t);
begin
  assert list.count < DEPTH "queue overflow";
  list.entry[list.count] := kind;
  list.count := list.count + 1;
end;

procedure pop(var list : queue_t);
begin
  for i : 1..DEPTH-1 do
    if i < list.count then
      list.entry[i-1] := list.entry[i];
    end;
  end;
  list.count := list.count - 1;
  undefine list.entry[list.count];
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine s;
  s.fifo.valid := false;
  for i : 0..1 do
    s.link[i].valid := false;
    s.done[i] := false;
    for p : part_t do
      s.link[i].event_to[p] := false;
      s.link[i].time_to[p] := false;
      s.dequeue[i][p] := false;
    end;
  end;
  for p : part_t do
    s.credit[p] := DEPTH;
    s.part[p].queue.count := 0;
    s.part[p].flight := 0;
    s.part[p].clearing := 0;
    s.part[p].ready := false;
    s.ready_out[p] := false;
    s.ready_top[p] := false;
    s.expect[p].count := 0;
    s.marker[p] := false;
  end;
  s.sequencer := IDLE;
  s.frame_in := false;
  derive();
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

procedure clock(offered : boolean; kind : kind_t; target : mask_t;
                finish : boolean; stale : boolean);
var
  o       : state_t;
  sent    : link_t;
  issued  : boolean;
  drained : boolean;
begin
  o := s;

  -- router dispatch
  sent.valid := o.takes;
  if o.takes then
    sent.kind := o.fifo.kind;
  else
    undefine sent.kind;
  end;
  for p : part_t do
    sent.event_to[p] := false;
    sent.time_to[p] := false;
    if o.takes then
      if o.fifo.target[p] then
        sent.event_to[p] := true;
      else
        sent.time_to[p] := stale & o.credit[p] > 0;
      end;
    end;
    if sent.event_to[p] then
      push(s.expect[p], o.fifo.kind);
    elsif sent.time_to[p] then
      push(s.expect[p], EVENT);
    end;
  end;

  -- credits
  for p : part_t do
    if sent.event_to[p] | sent.time_to[p] then
      assert o.credit[p] > 0 "word sent without a credit";
      s.credit[p] := o.credit[p] - 1;
    end;
    if o.dequeue[1][p] then
      assert s.credit[p] < DEPTH "credit returned that was never spent";
      s.credit[p] := s.credit[p] + 1;
    end;
  end;

  -- links to the partitions
  s.link[1] := o.link[0];
  s.link[0] := sent;
  s.frame_in := o.takes & o.fifo.kind = FRAME;

  -- FIFO read side
  if o.takes | !o.fifo.valid then
    s.fifo.valid := offered;
    if offered then
      s.fifo.kind := kind;
      s.fifo.target := target;
    else
      undefine s.fifo.kind;
      undefine s.fifo.target;
    end;
  end;

  -- partitions
  for p : part_t do
    -- frame done
    if o.done[1] then
      assert o.part[p].ready "frame done reached a partition without a frame";
      s.part[p].ready := false;
    end;

    -- last writes land
    if o.part[p].flight > 0 then
      s.part[p].flight := o.part[p].flight - 1;
    end;

    -- issue from the queue head
    issued := false;
    drained := o.part[p].flight = 0;
    if o.part[p].clearing > 0 then
      s.part[p].clearing := o.part[p].clearing - 1;
    elsif o.part[p].queue.count > 0 then
      switch o.part[p].queue.entry[0]
      case EVENT:
        s.part[p].flight := WRITEBACK;
        issued := true;
      case CONFIG:
        issued := drained;
      case CLEAR_MAP:
        if drained & !o.part[p].ready then
          assert !o.marker[p] "clear issued before the frame's last read";
          s.part[p].clearing := CLEARING;
          issued := true;
        end;
      case FRAME:
        if drained then
          assert !o.part[p].ready "frame marker while the last frame is open";
          s.part[p].ready := true;
          s.marker[p] := true;
          issued := true;
        end;
      end;
    end;
    if issued then
      assert s.expect[p].count > 0 "partition issued a word nobody sent";
      assert s.expect[p].entry[0] = o.part[p].queue.entry[0]
        "partition issued a word out of order or after a loss";
      pop(s.expect[p]);
      pop(s.part[p].queue);
    end;

    -- link to queue
    if o.link[1].event_to[p] then
      assert !o.link[1].time_to[p] "event and time word in one cycle";
      push(s.part[p].queue, o.link[1].kind);
    elsif o.link[1].time_to[p] then
      push(s.part[p].queue, EVENT);
    end;

    -- registered outputs
    s.dequeue[0][p] := issued;
    s.ready_out[p] := o.part[p].ready;
  end;
  s.dequeue[1] := o.dequeue[0];
  s.ready_top := o.ready_out;

  -- sequencer
  s.done[1] := o.done[0];
  s.done[0] := false;
  if o.frame_in then
    assert o.sequencer = IDLE "frame request while the sequencer is busy";
    s.sequencer := ARMED;
  end;
  switch o.sequencer
  case ARMED:
    if forall p : part_t do o.ready_top[p] end then
      assert forall p : part_t do o.marker[p] end
        "frame started before every partition reached its marker";
      s.sequencer := READING;
    end;
  case READING:
    if finish then
      s.done[0] := true;
      for p : part_t do
        s.marker[p] := false;
      end;
      s.sequencer := DRAIN;
    end;
  case DRAIN:
    if finish then
      s.sequencer := RELEASE;
    end;
  -- The ready levels still show the last frame for five cycles after done,
  -- so the next FRAME is taken only once all four have been seen low.
  case RELEASE:
    if forall p : part_t do !o.ready_top[p] end then
      s.sequencer := IDLE;
    end;
  else
  end;

  derive();
end;

-- -----------------------------------------------------------------------------
-- Word sources
-- -----------------------------------------------------------------------------

ruleset finish : boolean; stale : boolean do

  rule "no word"
    choice_useful(false, finish, stale)
  ==>
  var
    target : mask_t;
  begin
    undefine target;
    clock(false, EVENT, target, finish, stale);
  end;

  -- A centre event stands for TIME packets and idle time words as well,
  -- which reach every partition and issue like an event.
  ruleset kind : kind_t do
    rule "word to every partition"
      choice_useful(true, finish, stale)
    ==>
    var
      target : mask_t;
    begin
      for r : part_t do
        target[r] := true;
      end;
      clock(true, kind, target, finish, stale);
    end;
  end;

  ruleset p : part_t do
    rule "event inside one quadrant"
      choice_useful(true, finish, stale)
    ==>
    var
      target : mask_t;
    begin
      for r : part_t do
        target[r] := r = p;
      end;
      clock(true, EVENT, target, finish, stale);
    end;
  end;

  ruleset p : part_t; q : part_t do
    rule "event on a quadrant edge"
      p != q & choice_useful(true, finish, stale)
    ==>
    var
      target : mask_t;
    begin
      for r : part_t do
        target[r] := r = p | r = q;
      end;
      clock(true, EVENT, target, finish, stale);
    end;
  end;

end;

-- -----------------------------------------------------------------------------
-- Coverage
-- -----------------------------------------------------------------------------

cover "a queue is full"
  exists p : part_t do s.part[p].queue.count = DEPTH end;

cover "a word waits for a credit"
  s.fifo.valid & s.fifo.kind != FRAME & !s.takes;

cover "a clear waits for an open frame"
  exists p : part_t do
    s.part[p].queue.count > 0 & s.part[p].queue.entry[0] = CLEAR_MAP &
    s.part[p].ready
  end;

cover "a frame waits in the router"
  s.fifo.valid & s.fifo.kind = FRAME & s.sequencer != IDLE;

cover "an update issues behind an open frame marker"
  exists p : part_t do s.part[p].ready & s.part[p].flight = WRITEBACK end;

cover "a time word goes out beside an event"
  s.link[0].valid & s.link[0].kind = EVENT &
  exists p : part_t do s.link[0].time_to[p] end;

cover "the sequencer waits for the ready levels to fall"
  s.sequencer = RELEASE & exists p : part_t do s.ready_top[p] end;
