-- ===========================================================================
-- frame_buffer.m : frame buffer ownership across writer, lanes and parser
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  ROWS      : 2;
  COLUMNS   : 2;
  LANES     : 2;
  DEPTH     : 2;
  TAGS      : 4;
  PARSER_OUTSTANDING : 2;
  FRAME_IDS : 3;

type
  row_t       : 0..ROWS-1;
  column_t    : 0..COLUMNS-1;
  bank_t      : 0..ROWS-1;
  lane_t      : 0..LANES-1;
  tag_t       : 0..TAGS-1;
  frame_t     : 0..FRAME_IDS;
  position_t  : 0..ROWS*COLUMNS;
  requester_t : 0..2*LANES+1;
  reader_t    : 0..2*LANES;

  descriptor_t : record
    rows         : ROWS..ROWS;
    data_columns : 1..COLUMNS;
  end;

  status_t : enum { Received, Corrected };

  byte_t : record
    frame  : frame_t;
    status : status_t;
  end;

  request_t : record
    write  : boolean;
    column : column_t;
    value  : byte_t;
    tag    : tag_t;
  end;

  queue_t : record
    count : 0..DEPTH;
    entry : array [0..DEPTH-1] of request_t;
  end;

  slot_t : record
    busy     : boolean;
    returned : boolean;
    row      : row_t;
    column   : column_t;
    value    : byte_t;
  end;

  stream_t : record
    credits     : array [bank_t] of 0..DEPTH;
    issue_tag   : tag_t;
    outstanding : 0..TAGS;
    slot        : array [tag_t] of slot_t;
  end;

  writer_state_t    : enum { Unaligned, Ready, Filling, Held };
  scheduler_state_t : enum { Idle, Erasure, Dispatch, Collect, Finish };
  lane_state_t      : enum { LaneIdle, LaneReading, LaneCorrecting };
  fix_state_t       : enum { FixChoose, FixReading, FixWriting };

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

const
  NO_FRAME  : FRAME_IDS;
  PARSER    : 0;
  WRITER    : 2*LANES+1;

var
  memory  : array [row_t] of array [column_t] of byte_t;
  queue   : array [requester_t] of array [bank_t] of queue_t;
  stream  : array [reader_t] of stream_t;

  writer : record
    state        : writer_state_t;
    frame        : frame_t;
    descriptor   : descriptor_t;
    position     : position_t;
    credits      : array [bank_t] of 0..DEPTH;
  end;

  decode_start : record
    valid : boolean;
    frame : frame_t;
  end;

  scheduler : record
    state     : scheduler_state_t;
    frame     : frame_t;
    column    : 0..COLUMNS;
    next_row  : 0..ROWS;
    rows_done : 0..ROWS;
  end;

  row_offer : array [lane_t] of record
    valid : boolean;
    row   : row_t;
  end;

  row_done : array [lane_t] of boolean;

  lane : array [lane_t] of record
    state       : lane_state_t;
    row         : row_t;
    read_column : 0..COLUMNS;
    consumed    : 0..COLUMNS;
    fix_column  : 0..COLUMNS;
    fix_state   : fix_state_t;
  end;

  decode_done : record
    valid : boolean;
    frame : frame_t;
  end;

  parser : record
    busy       : boolean;
    frame      : frame_t;
    descriptor : descriptor_t;
    issue      : position_t;
  end;

  -- ghost state for the checks
  corrected_frame : array [row_t] of array [column_t] of frame_t;
  parse_toggle    : boolean;
  decode_toggle   : boolean;

-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------

function next_frame(frame : frame_t) : frame_t;
begin
  if frame = NO_FRAME then
    return 0;
  endif;
  return (frame + 1) % FRAME_IDS;
end;

function oldest_tag(id : reader_t) : tag_t;
begin
  return (stream[id].issue_tag + TAGS - stream[id].outstanding) % TAGS;
end;

function frame_size() : position_t;
begin
  return writer.descriptor.rows * COLUMNS;
end;

-- Lowest payload column of the parser's frame that still has a read to come back.
function parse_column() : 0..COLUMNS;
begin
  if stream[PARSER].outstanding > 0 then
    return stream[PARSER].slot[oldest_tag(PARSER)].column;
  endif;
  return parser.issue / parser.descriptor.rows;
end;

function fence_open(column : column_t) : boolean;
begin
  return !parser.busy | column < parse_column();
end;

procedure send(id : requester_t; bank : bank_t; request : request_t);
begin
  alias q : queue[id][bank] do
    if q.count = DEPTH then
      error "request queue overflow";
    endif;
    q.entry[q.count] := request;
    q.count := q.count + 1;
  endalias;
end;

procedure send_read(id : reader_t; row : row_t; column : column_t);
var request : request_t;
begin
  alias s : stream[id] do
    if s.slot[s.issue_tag].busy then
      error "tag reused before its read returned";
    endif;
    undefine request;
    request.write := false;
    request.column := column;
    request.tag := s.issue_tag;
    send(id, row, request);
    s.credits[row] := s.credits[row] - 1;
    s.slot[s.issue_tag].busy := true;
    s.slot[s.issue_tag].returned := false;
    s.slot[s.issue_tag].row := row;
    s.slot[s.issue_tag].column := column;
    s.issue_tag := (s.issue_tag + 1) % TAGS;
    s.outstanding := s.outstanding + 1;
  endalias;
end;

procedure retire_read(id : reader_t);
begin
  alias s : stream[id] do
    undefine s.slot[oldest_tag(id)];
    s.slot[oldest_tag(id)].busy := false;
    s.outstanding := s.outstanding - 1;
  endalias;
end;

function head_ready(id : reader_t) : boolean;
begin
  return stream[id].outstanding > 0 & stream[id].slot[oldest_tag(id)].returned;
end;

function all_credits(id : reader_t) : boolean;
begin
  return forall b : bank_t do stream[id].credits[b] = DEPTH endforall;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for r : row_t do
    for c : column_t do
      memory[r][c].frame := NO_FRAME;
      memory[r][c].status := Received;
      corrected_frame[r][c] := NO_FRAME;
    endfor;
  endfor;

  for id : requester_t do
    for b : bank_t do
      undefine queue[id][b];
      queue[id][b].count := 0;
    endfor;
  endfor;

  for id : reader_t do
    undefine stream[id];
    for b : bank_t do
      stream[id].credits[b] := DEPTH;
    endfor;
    stream[id].issue_tag := 0;
    stream[id].outstanding := 0;
    for t : tag_t do
      stream[id].slot[t].busy := false;
    endfor;
  endfor;

  undefine writer;
  writer.state := Unaligned;
  writer.frame := 0;
  writer.position := 0;
  for b : bank_t do
    writer.credits[b] := DEPTH;
  endfor;

  undefine decode_start;
  decode_start.valid := false;

  undefine scheduler;
  scheduler.state := Idle;

  for l : lane_t do
    undefine row_offer[l];
    row_offer[l].valid := false;
    row_done[l] := false;
    undefine lane[l];
    lane[l].state := LaneIdle;
  endfor;

  undefine decode_done;
  decode_done.valid := false;

  undefine parser;
  parser.busy := false;

  parse_toggle := false;
  decode_toggle := false;
end;

-- ---------------------------------------------------------------------------
-- Configuration and alignment
-- ---------------------------------------------------------------------------

-- The writer takes no byte while it is held, so a frame start packet waits
-- in the LDPC port until decode_done. An abandoned frame keeps its frame id
-- because its late writes still reach each bank ahead of the new frame's.
rule "frame start packet"
  writer.state != Held & !(writer.state = Ready & writer.position = 0)
==>
begin
  writer.state := Ready;
  writer.position := 0;
end;

-- ---------------------------------------------------------------------------
-- Writer
-- ---------------------------------------------------------------------------

-- A frame setup packet may arrive at any time, so the descriptor that the
-- first byte latches is any legal one.
ruleset rows : ROWS..ROWS; data_columns : 1..COLUMNS do
  rule "data byte"
    writer.state = Ready |
    (writer.state = Filling & writer.position < frame_size() &
     fence_open(writer.position / writer.descriptor.rows) &
     writer.credits[writer.position % writer.descriptor.rows] > 0)
  ==>
  var request : request_t;
  var row : row_t;
  var column : column_t;
  begin
    if writer.state = Ready then
      writer.descriptor.rows := rows;
      writer.descriptor.data_columns := data_columns;
      writer.state := Filling;
    endif;

    row := writer.position % writer.descriptor.rows;
    column := writer.position / writer.descriptor.rows;

    -- the byte waits in the writer until both hold
    if fence_open(column) & writer.credits[row] > 0 then
      undefine request;
      request.write := true;
      request.column := column;
      request.value.frame := writer.frame;
      request.value.status := Received;
      send(WRITER, row, request);
      writer.credits[row] := writer.credits[row] - 1;
      corrected_frame[row][column] := NO_FRAME;
      writer.position := writer.position + 1;
    endif;
  end;
end;

rule "decode start"
  writer.state = Filling & writer.position = frame_size() &
  (forall b : bank_t do writer.credits[b] = DEPTH endforall)
==>
begin
  if decode_start.valid then
    error "decode_start sent twice";
  endif;
  writer.state := Held;
  decode_start.valid := true;
  decode_start.frame := writer.frame;
end;

-- ---------------------------------------------------------------------------
-- Banks: any order between requesters, credit back with the grant
-- ---------------------------------------------------------------------------

ruleset id : requester_t; bank : bank_t do
  rule "bank grant"
    queue[id][bank].count > 0
  ==>
  var head : request_t;
  begin
    alias q : queue[id][bank] do
      head := q.entry[0];
      for i := 0 to DEPTH-2 do
        q.entry[i] := q.entry[i+1];
      endfor;
      undefine q.entry[DEPTH-1];
      q.count := q.count - 1;
    endalias;

    if head.write then
      memory[bank][head.column] := head.value;
    else
      if id = WRITER then
        error "read on the write class";
      endif;
      alias slot : stream[id].slot[head.tag] do
        if !slot.busy | slot.returned | slot.row != bank | slot.column != head.column then
          error "unexpected read return";
        endif;
        slot.returned := true;
        slot.value := memory[bank][head.column];
      endalias;
    endif;

    if id = WRITER then
      if writer.credits[bank] = DEPTH then
        error "unexpected writer credit";
      endif;
      writer.credits[bank] := writer.credits[bank] + 1;
    else
      if stream[id].credits[bank] = DEPTH then
        error "unexpected credit";
      endif;
      stream[id].credits[bank] := stream[id].credits[bank] + 1;
    endif;
  end;
end;

-- ---------------------------------------------------------------------------
-- Erasure locator and row scheduler
-- ---------------------------------------------------------------------------

rule "scheduler takes decode_start"
  decode_start.valid
==>
begin
  if scheduler.state != Idle then
    error "decode_start while decoding";
  endif;
  scheduler.state := Erasure;
  scheduler.frame := decode_start.frame;
  scheduler.column := 0;
  undefine decode_start;
  decode_start.valid := false;
end;

-- One column flag per step, as the locator reads them over about 240 cycles.
rule "erasure column"
  scheduler.state = Erasure & scheduler.column < COLUMNS
==>
begin
  if writer.frame != scheduler.frame | writer.state != Held then
    error "erasure flags read after the writer left the frame";
  endif;
  scheduler.column := scheduler.column + 1;
end;

rule "erasure done"
  scheduler.state = Erasure & scheduler.column = COLUMNS
==>
begin
  undefine scheduler.column;
  if writer.descriptor.data_columns = COLUMNS then
    scheduler.state := Finish;
  else
    scheduler.state := Dispatch;
    scheduler.next_row := 0;
    scheduler.rows_done := 0;
  endif;
end;

rule "dispatch row"
  scheduler.state = Dispatch & scheduler.next_row < writer.descriptor.rows &
  !row_offer[scheduler.next_row % LANES].valid &
  lane[scheduler.next_row % LANES].state = LaneIdle
==>
begin
  alias offer : row_offer[scheduler.next_row % LANES] do
    offer.valid := true;
    offer.row := scheduler.next_row;
  endalias;
  scheduler.next_row := scheduler.next_row + 1;
  if scheduler.next_row = writer.descriptor.rows then
    scheduler.state := Collect;
    undefine scheduler.next_row;
  endif;
end;

ruleset l : lane_t do
  rule "scheduler takes row_done"
    row_done[l]
  ==>
  begin
    if scheduler.state != Collect & scheduler.state != Dispatch then
      error "row_done while no rows dispatched";
    endif;
    row_done[l] := false;
    scheduler.rows_done := scheduler.rows_done + 1;
    if scheduler.state = Collect & scheduler.rows_done = writer.descriptor.rows then
      scheduler.state := Finish;
      undefine scheduler.rows_done;
    endif;
  end;
end;

-- The parser of the previous frame may still be writing its status unit
-- (k = 240 lets the writer finish under it), so decode_done waits for it.
rule "decode done"
  scheduler.state = Finish & !parser.busy
==>
begin
  decode_done.valid := true;
  decode_done.frame := scheduler.frame;
  undefine scheduler;
  scheduler.state := Idle;
  decode_toggle := !decode_toggle;
end;

-- Writer and parser see the same pulse, and parse_busy is high before the
-- writer can issue its first write of the next frame.
rule "writer and parser take decode_done"
  decode_done.valid
==>
begin
  if writer.state != Held then
    error "decode_done while the writer is not held";
  endif;
  if parser.busy then
    error "decode_done while the parser is busy";
  endif;

  parser.busy := true;
  parser.frame := decode_done.frame;
  parser.descriptor := writer.descriptor;
  parser.issue := 0;

  writer.state := Ready;
  writer.position := 0;
  writer.frame := next_frame(writer.frame);

  undefine decode_done;
  decode_done.valid := false;
end;

-- ---------------------------------------------------------------------------
-- RS lanes
-- ---------------------------------------------------------------------------

ruleset l : lane_t do
  rule "lane takes row"
    row_offer[l].valid
  ==>
  begin
    if lane[l].state != LaneIdle then
      error "row offered to a busy lane";
    endif;
    lane[l].state := LaneReading;
    lane[l].row := row_offer[l].row;
    lane[l].read_column := 0;
    lane[l].consumed := 0;
    undefine row_offer[l];
    row_offer[l].valid := false;
  end;

  rule "lane row read"
    lane[l].state = LaneReading & lane[l].read_column < COLUMNS &
    stream[1+2*l].outstanding < TAGS & stream[1+2*l].credits[lane[l].row] > 0
  ==>
  begin
    send_read(1+2*l, lane[l].row, lane[l].read_column);
    lane[l].read_column := lane[l].read_column + 1;
  end;

  rule "lane consumes row byte"
    lane[l].state = LaneReading & head_ready(1+2*l)
  ==>
  begin
    alias slot : stream[1+2*l].slot[oldest_tag(1+2*l)] do
      if slot.row != lane[l].row | slot.column != lane[l].consumed then
        error "lane read data out of order";
      endif;
      if slot.value.frame != scheduler.frame | slot.value.status != Received then
        error "lane read a byte that is not its frame as received";
      endif;
    endalias;
    retire_read(1+2*l);
    lane[l].consumed := lane[l].consumed + 1;
    if lane[l].consumed = COLUMNS then
      lane[l].state := LaneCorrecting;
      undefine lane[l].read_column;
      undefine lane[l].consumed;
      lane[l].fix_column := 0;
      lane[l].fix_state := FixChoose;
    endif;
  end;

  -- Chien search decides, byte by byte, whether a data column is corrected.
  rule "lane leaves byte"
    lane[l].state = LaneCorrecting & lane[l].fix_state = FixChoose &
    lane[l].fix_column < writer.descriptor.data_columns
  ==>
  begin
    lane[l].fix_column := lane[l].fix_column + 1;
  end;

  rule "lane write-back read"
    lane[l].state = LaneCorrecting & lane[l].fix_state = FixChoose &
    lane[l].fix_column < writer.descriptor.data_columns &
    stream[2+2*l].outstanding < TAGS & stream[2+2*l].credits[lane[l].row] > 0
  ==>
  begin
    send_read(2+2*l, lane[l].row, lane[l].fix_column);
    lane[l].fix_state := FixReading;
  end;

  rule "lane write-back data"
    lane[l].state = LaneCorrecting & lane[l].fix_state = FixReading & head_ready(2+2*l)
  ==>
  begin
    alias slot : stream[2+2*l].slot[oldest_tag(2+2*l)] do
      if slot.row != lane[l].row | slot.column != lane[l].fix_column then
        error "write-back read out of order";
      endif;
      if slot.value.frame != scheduler.frame | slot.value.status != Received then
        error "write-back read a byte that is not its frame as received";
      endif;
    endalias;
    retire_read(2+2*l);
    lane[l].fix_state := FixWriting;
  end;

  rule "lane write-back write"
    lane[l].state = LaneCorrecting & lane[l].fix_state = FixWriting &
    stream[2+2*l].credits[lane[l].row] > 0
  ==>
  var request : request_t;
  begin
    undefine request;
    request.write := true;
    request.column := lane[l].fix_column;
    request.value.frame := scheduler.frame;
    request.value.status := Corrected;
    send(2+2*l, lane[l].row, request);
    stream[2+2*l].credits[lane[l].row] := stream[2+2*l].credits[lane[l].row] - 1;
    corrected_frame[lane[l].row][lane[l].fix_column] := scheduler.frame;
    lane[l].fix_column := lane[l].fix_column + 1;
    lane[l].fix_state := FixChoose;
  end;

  -- row_done only once every write-back has been granted
  rule "lane row done"
    lane[l].state = LaneCorrecting & lane[l].fix_state = FixChoose &
    lane[l].fix_column = writer.descriptor.data_columns &
    all_credits(2+2*l)
  ==>
  begin
    if row_done[l] then
      error "row_done sent twice";
    endif;
    row_done[l] := true;
    undefine lane[l];
    lane[l].state := LaneIdle;
  end;
end;

-- ---------------------------------------------------------------------------
-- Parser
-- ---------------------------------------------------------------------------

rule "parser reads byte"
  parser.busy & parser.issue < parser.descriptor.rows * parser.descriptor.data_columns &
  stream[PARSER].outstanding < PARSER_OUTSTANDING &
  stream[PARSER].credits[parser.issue % parser.descriptor.rows] > 0
==>
begin
  send_read(PARSER, parser.issue % parser.descriptor.rows, parser.issue / parser.descriptor.rows);
  parser.issue := parser.issue + 1;
end;

-- bytes of unselected sub-frames and padding are passed without a read
rule "parser skips byte"
  parser.busy & parser.issue < parser.descriptor.rows * parser.descriptor.data_columns
==>
begin
  parser.issue := parser.issue + 1;
end;

rule "parser consumes byte"
  parser.busy & head_ready(PARSER)
==>
begin
  alias slot : stream[PARSER].slot[oldest_tag(PARSER)] do
    if slot.value.frame != parser.frame then
      error "parser read a byte of another frame";
    endif;
    if corrected_frame[slot.row][slot.column] = parser.frame & slot.value.status != Corrected then
      error "parser read a byte before its correction";
    endif;
    if corrected_frame[slot.row][slot.column] != parser.frame & slot.value.status != Received then
      error "parser read a byte corrected by another frame";
    endif;
  endalias;
  retire_read(PARSER);
end;

rule "parser ends frame"
  parser.busy & parser.issue = parser.descriptor.rows * parser.descriptor.data_columns &
  stream[PARSER].outstanding = 0
==>
begin
  undefine parser;
  parser.busy := false;
  parse_toggle := !parse_toggle;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "writer held while the frame decodes"
  scheduler.state != Idle -> (writer.state = Held & writer.frame = scheduler.frame);

invariant "lanes idle outside decode"
  scheduler.state = Idle ->
    forall l : lane_t do lane[l].state = LaneIdle & !row_offer[l].valid endforall;

invariant "credits conserved"
  forall id : requester_t do
    forall b : bank_t do
      queue[id][b].count +
      (id = WRITER ? writer.credits[b] : stream[id].credits[b]) = DEPTH
    endforall
  endforall;

invariant "reads outstanding match the tags in use"
  forall id : reader_t do
    stream[id].outstanding =
      (stream[id].slot[0].busy ? 1 : 0) + (stream[id].slot[1].busy ? 1 : 0) +
      (stream[id].slot[2].busy ? 1 : 0) + (stream[id].slot[3].busy ? 1 : 0)
  endforall;

liveness "frames keep being parsed (1)" parse_toggle;
liveness "frames keep being parsed (0)" !parse_toggle;
liveness "frames keep being decoded (1)" decode_toggle;
liveness "frames keep being decoded (0)" !decode_toggle;
