-- =============================================================================
-- pipeline.m  Partition issue stage, scoreboard, lanes and banks
-- =============================================================================

-- Each rule is one even cycle followed by one odd cycle, so the state holds
-- the registers at an even cycle boundary. Reads happen in the even cycle and
-- writes in the odd one.

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  WIDTH       : 4;
  HEIGHT      : 4;
  ADDRESSES   : 4;      -- words per bank
  FLIGHT      : 3;      -- updates between issue and last write, new one included
  REQUESTS    : 2;      -- read requests outstanding
  THRESHOLD   : 4;      -- cycles a read request waits before it takes a slot
  WAIT_LIMIT  : 10;     -- cycles from a request's arrival to its bank read
  ISSUE_LIMIT : 5;      -- rules a word may wait at issue, frame waits aside
  READ_LAG    : 2;      -- rules from a bank read until its credit can be spent
  SITE_MASK   : 65535;  -- one bit per site, y * WIDTH + x

-- Masks use anonymous ranges, because this version of rumur reads | and &
-- between named range types as logical operators.

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  column_t  : 0..WIDTH-1;
  row_t     : 0..HEIGHT-1;
  address_t : 0..ADDRESSES-1;
  bank_t    : 0..3;
  age_t     : 0..6;                  -- cycles since issue, halved

  -- An update covers a rectangle of sites, a clipped event window or the
  -- 2x2 block that a refresh rewrites. Its masks are functions of the
  -- rectangle and add no states.
  item_t : record
    window  : 0..SITE_MASK;
    slots   : 1..4;
    sites   : array [0..3] of 0..SITE_MASK;  -- read in each slot
    banks   : array [0..3] of 0..15;
    age     : age_t;
    version : boolean;
  end;

  word_kind_t : enum { EVENT_WORD, TIME_WORD, CONFIG_WORD, CLEAR_WORD, FRAME_WORD };

  head_t : record
    valid     : boolean;
    kind      : word_kind_t;
    refreshes : 0..2;
    next      : item_t;              -- the event, or the refresh due first
    waited    : 0..ISSUE_LIMIT;
  end;

  request_t : record
    bank : bank_t;
    wait : 0..WAIT_LIMIT;
  end;

  state_t : record
    head      : head_t;
    gap       : 0..3;                -- rules before the next issue
    count     : 0..FLIGHT;
    item      : array [0..FLIGHT-1] of item_t;
    clearing  : 0..ADDRESSES;        -- address cleared in this rule, or idle
    pointer   : address_t;           -- refresh sweep pointer
    version   : boolean;             -- weight and half-life registers
    ready     : boolean;             -- FRAME marker reached
    requests  : 0..REQUESTS;
    request   : array [0..REQUESTS-1] of request_t;
    returning : array [1..READ_LAG] of boolean;
  end;

var
  s : state_t;

-- -----------------------------------------------------------------------------
-- Site geometry
-- -----------------------------------------------------------------------------

function first(low : 0..WIDTH+HEIGHT; parity : 0..1) : 0..WIDTH+HEIGHT+1;
begin
  return low % 2 = parity ? low : low + 1;
end;

function number(low : 0..WIDTH+HEIGHT; high : 0..WIDTH+HEIGHT; parity : 0..1) : 0..2;
begin
  if first(low, parity) > high then
    return 0;
  end;
  return (high - first(low, parity)) / 2 + 1;
end;

-- A bank holds the sites of one column parity and one row parity. Slot k of
-- an update reads the k-th site of each bank, in raster order.
procedure shape(var it : item_t; left : column_t; right : column_t;
                top : row_t; bottom : row_t);
var
  columns : 0..2;
  sites   : 0..4;
begin
  it.window := 0;
  for y := top to bottom do
    it.window := it.window | (((1 << (right - left + 1)) - 1) << (y * WIDTH + left));
  end;
  it.slots := 1;
  for k : 0..3 do
    it.sites[k] := 0;
    it.banks[k] := 0;
  end;
  for b : bank_t do
    columns := number(left, right, b % 2);
    sites := columns * number(top, bottom, b / 2);
    if sites > it.slots then
      it.slots := sites;
    end;
    for k : 0..3 do
      if k < sites then
        it.sites[k] := it.sites[k] |
          (1 << ((first(top, b / 2) + 2 * (k / columns)) * WIDTH +
                 first(left, b % 2) + 2 * (k % columns)));
        it.banks[k] := it.banks[k] | (1 << b);
      end;
    end;
  end;
  for k : 0..3 do
    if k >= it.slots then
      undefine it.sites[k];
      undefine it.banks[k];
    end;
  end;
  it.age := 0;
  it.version := s.version;
end;

procedure refresh_shape(var it : item_t; a : address_t);
begin
  shape(it, 2 * (a % (WIDTH / 2)), 2 * (a % (WIDTH / 2)) + 1,
        2 * (a / (WIDTH / 2)), 2 * (a / (WIDTH / 2)) + 1);
end;

function sites_at(i : 0..FLIGHT-1; k : -2..6) : 0..SITE_MASK;
begin
  return k >= 0 & k < s.item[i].slots ? s.item[i].sites[k] : 0;
end;

function banks_at(i : 0..FLIGHT-1; k : -2..6) : 0..15;
begin
  return k >= 0 & k < s.item[i].slots ? s.item[i].banks[k] : 0;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine s;
  s.head.valid := false;
  s.gap := 0;
  s.count := 0;
  s.clearing := ADDRESSES;
  s.pointer := 0;
  s.version := false;
  s.ready := false;
  s.requests := 0;
  for i : 1..READ_LAG do
    s.returning[i] := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Word and request sources
-- -----------------------------------------------------------------------------

-- Word choices: 0 none, 1 to CENTRES an event centred anywhere from -1 to the
-- grid size in local coordinates, then TIME with one or two refreshes due,
-- CONFIG, CLEAR and FRAME.
const
  CENTRES : (WIDTH + 2) * (HEIGHT + 2);
  WORDS   : CENTRES + 5;

function outstanding() : 0..REQUESTS + READ_LAG;
var
  n : 0..REQUESTS + READ_LAG;
begin
  n := s.requests;
  for i : 1..READ_LAG do
    if s.returning[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure load(word : 1..WORDS);
var
  x : -1..WIDTH;
  y : -1..HEIGHT;
begin
  s.head.valid := true;
  s.head.waited := 0;
  s.head.refreshes := 0;
  if word <= CENTRES then
    s.head.kind := EVENT_WORD;
    x := (word - 1) % (WIDTH + 2) - 1;
    y := (word - 1) / (WIDTH + 2) - 1;
    shape(s.head.next, x > 0 ? x - 1 : 0, x < WIDTH - 1 ? x + 1 : WIDTH - 1,
          y > 0 ? y - 1 : 0, y < HEIGHT - 1 ? y + 1 : HEIGHT - 1);
  elsif word <= CENTRES + 2 then
    s.head.kind := TIME_WORD;
    s.head.refreshes := word - CENTRES;
    refresh_shape(s.head.next, s.pointer);
  elsif word = CENTRES + 3 then
    s.head.kind := CONFIG_WORD;
  elsif word = CENTRES + 4 then
    s.head.kind := CLEAR_WORD;
  else
    s.head.kind := FRAME_WORD;
  end;
end;

-- -----------------------------------------------------------------------------
-- Two clock cycles
-- -----------------------------------------------------------------------------

-- Frame choices: 0 to 3 a read request to that bank, 4 nothing, 5 frame done.
ruleset word : 0..WORDS; frame : 0..5 do
rule "even and odd cycle"
  (word = 0 | !s.head.valid) & (word != WORDS | !s.ready) &
  (frame = 4 | (s.ready & (frame = 5 ? outstanding() = 0 : outstanding() < REQUESTS)))
==>
var
  pending   : array [0..FLIGHT-1] of 0..SITE_MASK;
  reads     : 0..15;                 -- banks read in the even cycle
  writes    : 0..15;                 -- banks written in the odd cycle
  update    : boolean;
  can_issue : boolean;
  issue     : boolean;
  serve     : boolean;
  kept      : 0..FLIGHT;
begin
  -- inputs at the boundary
  if word != 0 then
    load(word);
  end;
  if frame < 4 then
    s.request[s.requests].bank := frame;
    s.request[s.requests].wait := 0;
    s.requests := s.requests + 1;
  elsif frame = 5 then
    s.ready := false;
  end;

  -- updates in flight
  for i : 0..FLIGHT-1 do
    if i < s.count then
      pending[i] := sites_at(i, s.item[i].age - 1) | sites_at(i, s.item[i].age - 2);
      if banks_at(i, s.item[i].age - 2) != 0 then
        assert s.item[i].version = s.version
          "configuration changed under an update in flight";
      end;
    end;
  end;

  -- even cycle: lane reads
  reads := 0;
  for i : 0..FLIGHT-1 do
    if i < s.count then
      for j : 0..FLIGHT-1 do
        if j < s.count & j != i then
          assert (sites_at(i, s.item[i].age) & pending[j]) = 0
            "update read a site before the earlier update wrote it";
        end;
      end;
      assert (banks_at(i, s.item[i].age) & reads) = 0 "two reads of one bank";
      reads := reads | banks_at(i, s.item[i].age);
    end;
  end;

  -- next word at issue
  update := s.head.valid & (s.head.refreshes > 0 | s.head.kind = EVENT_WORD);
  can_issue := false;
  if s.head.valid & s.gap = 0 & s.clearing = ADDRESSES then
    if update then
      -- Clipped windows share a site exactly when their centres lie within
      -- two columns and two rows, so one intersection test covers events and
      -- refresh blocks alike.
      can_issue := forall j : 0..FLIGHT-1 do
        j >= s.count | (s.head.next.window & s.item[j].window) = 0
      end;
    else
      switch s.head.kind
      case CONFIG_WORD, FRAME_WORD:
        can_issue := s.count = 0;
      case CLEAR_WORD:
        can_issue := s.count = 0 & !s.ready;
      else
        can_issue := true;
      end;
    end;
  end;

  -- read request, in a free slot or in a slot of its own
  issue := can_issue;
  serve := s.requests > 0 & (reads & (1 << s.request[0].bank)) = 0;
  if serve & issue & update then
    if s.request[0].wait >= THRESHOLD then
      issue := false;
    elsif (s.head.next.banks[0] & (1 << s.request[0].bank)) != 0 then
      serve := false;
    end;
  end;

  -- issue
  if issue & update then
    for j : 0..FLIGHT-1 do
      if j < s.count then
        assert (s.head.next.sites[0] & pending[j]) = 0
          "update read a site before the earlier update wrote it";
        assert (s.head.next.window & s.item[j].window) = 0
          "two updates in flight on one site";
      end;
    end;
    assert (s.head.next.banks[0] & reads) = 0 "two reads of one bank";
    reads := reads | s.head.next.banks[0];
    assert s.count < FLIGHT "scoreboard full";
    s.item[s.count] := s.head.next;
    s.item[s.count].version := s.version;
    s.count := s.count + 1;
    cover "three updates in flight" s.count = FLIGHT;
    s.gap := s.head.next.slots - 1;
    if s.head.refreshes > 0 then
      s.head.refreshes := s.head.refreshes - 1;
      s.pointer := (s.pointer + 1) % ADDRESSES;
      s.head.waited := 0;
      if s.head.refreshes > 0 then
        refresh_shape(s.head.next, s.pointer);
      elsif s.head.kind = TIME_WORD then
        s.head.valid := false;
      end;
    else
      s.head.valid := false;
    end;
  elsif issue then
    switch s.head.kind
    case CONFIG_WORD:
      s.version := !s.version;
    case CLEAR_WORD:
      assert !s.ready & outstanding() = 0 "clear issued while a frame is read";
      s.clearing := 0;
    case FRAME_WORD:
      assert s.count = 0 "frame marker before the earlier updates wrote back";
      assert !s.ready "frame marker while the last frame is open";
      s.ready := true;
    else
    end;
    s.head.valid := false;
  elsif s.gap > 0 then
    s.gap := s.gap - 1;
  end;
  if !s.head.valid then
    undefine s.head;
    s.head.valid := false;
  end;

  -- bank read for the oldest request
  for i := READ_LAG to 2 by -1 do
    s.returning[i] := s.returning[i-1];
  end;
  s.returning[1] := serve;
  if serve then
    assert (reads & (1 << s.request[0].bank)) = 0 "two reads of one bank";
    for i : 1..REQUESTS-1 do
      if i < s.requests then
        s.request[i-1] := s.request[i];
      end;
    end;
    s.requests := s.requests - 1;
    undefine s.request[s.requests];
  end;

  -- odd cycle: lane and clear writes
  writes := 0;
  for i : 0..FLIGHT-1 do
    if i < s.count then
      assert (banks_at(i, s.item[i].age - 2) & writes) = 0 "two writes to one bank";
      writes := writes | banks_at(i, s.item[i].age - 2);
    end;
  end;
  if s.clearing < ADDRESSES then
    assert s.count = 0 & writes = 0 "clear write beside an update";
    s.clearing := s.clearing + 1;
  end;

  -- last writes land
  kept := 0;
  for i : 0..FLIGHT-1 do
    if i < s.count then
      if s.item[i].age < s.item[i].slots + 1 then
        if kept != i then
          s.item[kept] := s.item[i];
        end;
        s.item[kept].age := s.item[i].age + 1;
        kept := kept + 1;
      end;
    end;
  end;
  for i : 0..FLIGHT-1 do
    if i >= kept then
      undefine s.item[i];
    end;
  end;
  s.count := kept;

  -- waiting times
  for i : 0..REQUESTS-1 do
    if i < s.requests then
      assert s.request[i].wait + 2 <= WAIT_LIMIT "read request waited too long";
      s.request[i].wait := s.request[i].wait + 2;
    end;
  end;
  if s.head.valid & !issue & !(s.head.kind = CLEAR_WORD & s.ready) then
    assert s.head.waited < ISSUE_LIMIT "word waits at issue without end";
    s.head.waited := s.head.waited + 1;
  end;
end;
end;

-- -----------------------------------------------------------------------------
-- Coverage
-- -----------------------------------------------------------------------------

cover "a read request takes a slot of its own"
  s.requests > 0 & s.request[0].wait >= THRESHOLD & s.head.valid & s.gap = 0;

cover "a refresh waits for an overlapping event"
  s.head.valid & s.head.refreshes > 0 & s.count > 0;

cover "a clear waits for the frame"
  s.head.valid & s.head.kind = CLEAR_WORD & s.ready;

cover "a configuration write drains the lanes"
  s.head.valid & s.head.kind = CONFIG_WORD & s.count > 0;
