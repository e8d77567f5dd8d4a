-- ===========================================================================
-- bank_slice.m : bank request pipeline, cycle by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  LANES      : 2;
  BANKS      : 2;
  DEPTH      : 2;
  TAGS       : 4;
  BYTES      : 2;
  WAIT_LIMIT : 24;
  FILL_PARSE : false;

  PARSER     : 0;
  WRITER     : 2*LANES+1;
  LAST_QUEUE : 2*LANES;

type
  bank_t      : 0..BANKS-1;
  requester_t : 0..2*LANES+1;
  reader_t    : 0..2*LANES;
  rs_queue_t  : 1..2*LANES;
  tag_t       : 0..TAGS-1;
  byte_lane_t : 0..BYTES-1;
  word_t      : array [byte_lane_t] of boolean;
  class_t     : enum { WriteClass, ParseClass, RsClass };
  phase_t     : enum { Decode, FillParse };
  slot_state_t : enum { Free, Issued, Granted, Returned };

  request_t : record
    write   : boolean;
    lane    : byte_lane_t;
    data    : boolean;
    tag     : tag_t;
    watched : boolean;
  end;

  queue_t : record
    count : 0..DEPTH;
    entry : array [0..DEPTH-1] of request_t;
  end;

  port_t : record
    valid : boolean;
    bank  : bank_t;
    body  : request_t;
  end;

  return_t : record
    valid    : boolean;
    id       : reader_t;
    tag      : tag_t;
    data     : word_t;
    expected : word_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- requesters
  request   : array [requester_t] of port_t;
  credits   : array [requester_t] of array [bank_t] of 0..DEPTH;
  next_bank : array [requester_t] of bank_t;
  issue_tag : array [reader_t] of tag_t;
  head_tag  : array [reader_t] of tag_t;
  reorder   : array [reader_t] of array [tag_t] of slot_state_t;

  -- slices
  queue        : array [bank_t] of array [requester_t] of queue_t;
  merge_last   : array [bank_t] of rs_queue_t;
  class_last   : array [bank_t] of class_t;
  credit_pulse : array [bank_t] of array [requester_t] of boolean;
  read_stage   : array [bank_t] of return_t;
  ret          : array [bank_t] of return_t;
  memory       : array [bank_t] of word_t;

  phase    : phase_t;

  -- ghost state for the checks
  shadow   : array [bank_t] of word_t;
  watching : boolean;
  wait     : 0..WAIT_LIMIT;

-- ---------------------------------------------------------------------------
-- Arbitration
-- ---------------------------------------------------------------------------

-- Lane queue that the merge offers to the arbiter, 0 for none.
function rs_candidate(bank : bank_t) : 0..2*LANES;
var queue_index : 0..2*LANES;
begin
  for step := 1 to 2*LANES do
    queue_index := (merge_last[bank] - 1 + step) % (2*LANES) + 1;
    if queue[bank][queue_index].count > 0 then
      return queue_index;
    endif;
  endfor;
  return 0;
end;

function class_requesting(bank : bank_t; class : class_t) : boolean;
begin
  switch class
  case WriteClass: return queue[bank][WRITER].count > 0;
  case ParseClass: return queue[bank][PARSER].count > 0;
  else             return rs_candidate(bank) != 0;
  endswitch;
end;

function class_after(class : class_t; step : 1..3) : class_t;
var index : 0..2;
begin
  switch class
  case WriteClass: index := 0;
  case ParseClass: index := 1;
  else             index := 2;
  endswitch;
  switch (index + step) % 3
  case 0: return WriteClass;
  case 1: return ParseClass;
  else    return RsClass;
  endswitch;
end;

-- Granted requester, or -1 when the bank is idle this cycle.
function grant(bank : bank_t) : -1..2*LANES+1;
var class : class_t;
begin
  for step := 1 to 3 do
    class := class_after(class_last[bank], step);
    if class_requesting(bank, class) then
      switch class
      case WriteClass: return WRITER;
      case ParseClass: return PARSER;
      else             return rs_candidate(bank);
      endswitch;
    endif;
  endfor;
  return -1;
end;

function class_of(id : requester_t) : class_t;
begin
  if id = WRITER then
    return WriteClass;
  elsif id = PARSER then
    return ParseClass;
  endif;
  return RsClass;
end;

-- ---------------------------------------------------------------------------
-- Requesters
-- ---------------------------------------------------------------------------

-- Column writes, row reads and column reads visit the banks in turn, so a
-- requester only chooses whether to issue in a cycle. The write-back streams
-- are driven with byte writes only, because their reads take the same tagged
-- path as row reads.
function reads(id : requester_t) : boolean;
begin
  return id = PARSER | id = 1 | id = 3;
end;

-- Decode runs the four lane streams. Fill with Parse runs the writer and the
-- parser against both write-back streams, so two lane queues meet in the
-- merge while the other classes take bank cycles.
function active(id : requester_t) : boolean;
begin
  if phase = Decode then
    return id != PARSER & id != WRITER;
  endif;
  return id = WRITER | id = PARSER | id = 2 | id = 4;
end;

function watched() : requester_t;
begin
  return 4;
end;

-- The parser may stall on a full unit FIFO. A stall matters only once the
-- tag ring is full, where the next issue waits on the stalled head. Stalls
-- are off in the full runs, because they multiply the state space by more
-- than twenty, and the fault run turns them on.
const STALLS : false;

function may_stall() : boolean;
begin
  return STALLS & phase = FillParse &
         reorder[PARSER][head_tag[PARSER]] = Returned &
         issue_tag[PARSER] = head_tag[PARSER];
end;

function may_issue(id : requester_t) : boolean;
begin
  if !active(id) then
    return false;
  endif;
  if credits[id][next_bank[id]] = 0 then
    return false;
  endif;
  if reads(id) then
    -- a tag is reused only once its data has been consumed
    return reorder[id][issue_tag[id]] = Free;
  endif;
  return true;
end;

procedure issue(id : requester_t; go : boolean);
var bank : bank_t;
var lane : byte_lane_t;
begin
  undefine request[id];
  request[id].valid := false;
  if !go then
    return;
  endif;

  bank := next_bank[id];
  next_bank[id] := (bank + 1) % BANKS;
  request[id].valid := true;
  request[id].bank := bank;
  request[id].body.watched := false;
  credits[id][bank] := credits[id][bank] - 1;

  if !reads(id) then
    -- Writer sets byte lane 0 and write-back clears byte lane 1, the opposite
    -- of their reset values, so a full-word write or a late read shows.
    lane := (id = WRITER ? 0 : 1);
    request[id].body.write := true;
    request[id].body.lane := lane;
    request[id].body.data := (id = WRITER);
  else
    if reorder[id][issue_tag[id]] != Free then
      error "tag reused before its data was consumed";
    endif;
    request[id].body.write := false;
    request[id].body.tag := issue_tag[id];
    reorder[id][issue_tag[id]] := Issued;
    issue_tag[id] := (issue_tag[id] + 1) % TAGS;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  phase := (FILL_PARSE ? FillParse : Decode);

  for id : requester_t do
    undefine request[id];
    request[id].valid := false;
    for b : bank_t do
      credits[id][b] := DEPTH;
    endfor;
    next_bank[id] := 0;
  endfor;

  for id : reader_t do
    issue_tag[id] := 0;
    head_tag[id] := 0;
    for t : tag_t do
      reorder[id][t] := Free;
    endfor;
  endfor;

  for b : bank_t do
    for id : requester_t do
      undefine queue[b][id];
      queue[b][id].count := 0;
      credit_pulse[b][id] := false;
    endfor;
    merge_last[b] := LAST_QUEUE;
    class_last[b] := RsClass;
    undefine read_stage[b];
    read_stage[b].valid := false;
    undefine ret[b];
    ret[b].valid := false;
    for x : byte_lane_t do
      memory[b][x] := (x = 1);
      shadow[b][x] := (x = 1);
    endfor;
  endfor;

  watching := false;
  wait := 0;
end;

-- ---------------------------------------------------------------------------
-- One clk_core edge
-- ---------------------------------------------------------------------------

-- Every requester issues whenever its credits and tags allow, and one of them
-- may hold off in any cycle to shift the streams against each other.
ruleset hold : 0..2*LANES+2; stall : boolean; watch : boolean do
rule "clock"
  (hold = 2*LANES+2 | may_issue(hold)) &
  (!watch | (!watching & request[watched()].valid)) &
  (!stall | may_stall())
==>
var granted : -1..2*LANES+1;
var head    : request_t;
begin
  -- read data consumed in order
  for id : reader_t do
    if reorder[id][head_tag[id]] = Returned & !(id = PARSER & stall) then
      reorder[id][head_tag[id]] := Free;
      head_tag[id] := (head_tag[id] + 1) % TAGS;
    endif;
  endfor;

  -- read returns into the reorder buffers
  for b : bank_t do
    if ret[b].valid then
      alias slot : reorder[ret[b].id][ret[b].tag] do
        if slot != Granted then
          error "read return to a tag with no read outstanding";
        endif;
        if ret[b].expected != ret[b].data then
          error "read returned the wrong data";
        endif;
        slot := Returned;
      endalias;
    endif;
  endfor;

  -- registered credit returns
  for b : bank_t do
    for id : requester_t do
      if credit_pulse[b][id] then
        if credits[id][b] = DEPTH then
          error "credit returned above the limit";
        endif;
        credits[id][b] := credits[id][b] + 1;
      endif;
    endfor;
  endfor;

  -- bounded wait of the watched request
  if watching then
    if wait = WAIT_LIMIT then
      error "request waited past the limit";
    endif;
    wait := wait + 1;
  endif;

  for b : bank_t do
    -- read return register takes last cycle's SRAM read
    ret[b] := read_stage[b];
    undefine read_stage[b];
    read_stage[b].valid := false;

    -- arbiter and port 0
    granted := grant(b);
    if granted != -1 then
      alias q : queue[b][granted] do
        head := q.entry[0];
        for i := 0 to DEPTH-2 do
          q.entry[i] := q.entry[i+1];
        endfor;
        undefine q.entry[DEPTH-1];
        q.count := q.count - 1;
      endalias;

      if head.watched then
        watching := false;
        wait := 0;
      endif;

      if head.write then
        for x : byte_lane_t do
          if x = head.lane then
            memory[b][x] := head.data;
          endif;
        endfor;
        shadow[b][head.lane] := head.data;
      else
        if granted = WRITER then
          error "read on the write class";
        endif;
        if reorder[granted][head.tag] != Issued then
          error "read granted twice";
        endif;
        reorder[granted][head.tag] := Granted;
        read_stage[b].expected := memory[b];
        read_stage[b].valid := true;
        read_stage[b].id := granted;
        read_stage[b].tag := head.tag;
        read_stage[b].data := memory[b];
      endif;

      class_last[b] := class_of(granted);
      if class_of(granted) = RsClass then
        merge_last[b] := granted;
      endif;
    endif;

    for id : requester_t do
      credit_pulse[b][id] := (granted = id);
    endfor;
  endfor;

  -- request registers into the queues
  for id : requester_t do
    if request[id].valid then
      alias q : queue[request[id].bank][id] do
        if q.count = DEPTH then
          error "request queue overflow";
        endif;
        q.entry[q.count] := request[id].body;
        if watch & id = watched() then
          q.entry[q.count].watched := true;
          watching := true;
          wait := 0;
        endif;
        q.count := q.count + 1;
      endalias;
    endif;
  endfor;
  -- new requests
  for id : requester_t do
    issue(id, may_issue(id) & hold != id);
  endfor;
end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "byte writes leave the other byte lanes alone"
  forall b : bank_t do memory[b] = shadow[b] endforall;

invariant "credits conserved"
  forall id : requester_t do
    forall b : bank_t do
      credits[id][b] + queue[b][id].count + (credit_pulse[b][id] ? 1 : 0) +
      ((request[id].valid & request[id].bank = b) ? 1 : 0) = DEPTH
    endforall
  endforall;
