-- reduced sizes, mapped to the real ones in the models' reference
const
  SLOTS : 6;
  BELOW : 1;
  ABOVE : 2;
  FRAMES : 3;
  STRIPES : 2;
  HEIGHT_MAX : 7;
  ROWS_MAX : 42;
  CHANNEL : 3;

  -- rejected readings, each switched on alone by model.mk to replay its counterexample
  start_rule_uses_input_entry : false;
  tuser_ignores_full_queue : false;
  stripe_ignores_two_records : false;

type
  count_t : 0..ROWS_MAX;
  height_t : 0..HEIGHT_MAX;
  frame_t : 0..FRAMES;
  stripe_t : 0..STRIPES;
  slot_t : 0..SLOTS-1;
  credit_t : 0..FRAMES*STRIPES;

  input_kind : enum { IN_FRAME, IN_ROW, IN_STRIPE_END, IN_CLOSED, IN_FRAME_END };
  input_msg : record
    kind : input_kind;
    height : height_t;
    stripes : stripe_t;
  end;

  return_kind : enum { RET_RELEASE, RET_STRIPE_FREE, RET_ENTRY_FREE };
  return_msg : record
    kind : return_kind;
    release : count_t;
  end;

  start_msg : record
    frame : frame_t;
    stripe : stripe_t;
    row : height_t;
    base : count_t;
    last : boolean;
  end;

  entry_t : record
    height : height_t;
    stripes : stripe_t;
    limit : stripe_t;
    closed : boolean;
    input_done : boolean;
  end;

  record_t : record
    base : count_t;
    arrived : height_t;
    ended : boolean;
    closed : boolean;
    rows : height_t;
    frame : frame_t;
    stripe : stripe_t;
  end;

var
  -- channels
  input_item : array [0..CHANNEL-1] of input_msg;
  input_count : 0..CHANNEL;
  return_item : array [0..CHANNEL-1] of return_msg;
  return_count : 0..CHANNEL;
  start_pending : boolean;
  start : start_msg;
  left_pending : boolean;

  -- writer and input stage
  w_waiting : boolean;
  w_frame : frame_t;
  w_height : height_t;
  w_stripes : stripe_t;
  w_stripe : stripe_t;
  w_row : height_t;
  w_in_row : boolean;
  w_next : count_t;
  w_release : count_t;
  w_entries : credit_t;
  w_records : credit_t;

  -- cache control
  c_entry : array [0..2] of entry_t;
  c_entries : 0..3;
  c_record : array [0..2] of record_t;
  c_records : 0..3;
  c_frames_in : frame_t;
  c_stripe_in : stripe_t;
  c_arrival : count_t;
  c_release : count_t;
  c_out_active : boolean;
  c_out_frame : frame_t;
  c_out_stripe : stripe_t;
  c_out_row : height_t;
  c_out_height : height_t;
  c_busy : boolean;
  c_last : boolean;

  -- reader
  r_busy : boolean;
  r_started : boolean;
  r_frame : frame_t;
  r_stripe : stripe_t;
  r_row : height_t;
  r_base : count_t;
  r_last : boolean;

  -- reference state for the checks
  slot_row : array [slot_t] of count_t;
  slot_full : array [slot_t] of boolean;
  sent_rows : array [0..FRAMES-1] of array [0..STRIPES-1] of height_t;
  sent_done : array [0..FRAMES-1] of array [0..STRIPES-1] of boolean;
  sent_base : array [0..FRAMES-1] of array [0..STRIPES-1] of count_t;
  reader_low : count_t;

function min(a : count_t; b : count_t) : count_t;
begin
  if a < b then return a; else return b; end;
end;

function max(a : count_t; b : count_t) : count_t;
begin
  if a > b then return a; else return b; end;
end;

function height_allowed(h : height_t) : boolean;
begin
  return h = 1 | h = 4 | h = 7;
end;

-- channel helpers
procedure send_input(kind : input_kind; h : height_t; st : stripe_t);
begin
  assert input_count < CHANNEL "input channel overflow";
  input_item[input_count].kind := kind;
  if kind = IN_FRAME then
    input_item[input_count].height := h;
    input_item[input_count].stripes := st;
  end;
  input_count := input_count + 1;
end;

procedure send_return(kind : return_kind; release : count_t);
begin
  assert return_count < CHANNEL "return channel overflow";
  return_item[return_count].kind := kind;
  if kind = RET_RELEASE then
    return_item[return_count].release := release;
  end;
  return_count := return_count + 1;
end;

procedure pop_input();
begin
  for i := 0 to CHANNEL-2 do
    input_item[i] := input_item[i+1];
  end;
  undefine input_item[CHANNEL-1];
  input_count := input_count - 1;
end;

procedure pop_return();
begin
  for i := 0 to CHANNEL-2 do
    return_item[i] := return_item[i+1];
  end;
  undefine return_item[CHANNEL-1];
  return_count := return_count - 1;
end;

-- writer
procedure end_input_frame();
begin
  for s := 0 to STRIPES-1 do
    sent_done[w_frame][s] := true;
  end;
  w_waiting := true;
  w_frame := w_frame + 1;
  undefine w_height;
  undefine w_stripes;
  undefine w_stripe;
  undefine w_row;
  undefine w_in_row;
end;

function slot_free() : boolean;
begin
  return w_next - w_release < SLOTS;
end;

procedure begin_row();
begin
  if w_next >= SLOTS then
    assert w_next - SLOTS < reader_low "writer overwrites a row that the reader can still read";
  end;
  if w_row = 0 then
    w_records := w_records + 1;
    sent_base[w_frame][w_stripe] := w_next;
  end;
  slot_row[w_next % SLOTS] := w_next;
  slot_full[w_next % SLOTS] := false;
  w_in_row := true;
end;

procedure finish_row();
begin
  slot_full[w_next % SLOTS] := true;
  send_input(IN_ROW, 0, 0);
  w_in_row := false;
  w_row := w_row + 1;
  w_next := w_next + 1;
  sent_rows[w_frame][w_stripe] := w_row;
end;

ruleset h : height_t; st : 1..STRIPES do
  rule "frame starts with tuser"
    w_waiting & w_frame < FRAMES & height_allowed(h) & input_count < CHANNEL &
    (w_entries < 2 | tuser_ignores_full_queue) &
    (w_records < 2 | stripe_ignores_two_records) & slot_free()
  ==>
  begin
    send_input(IN_FRAME, h, st);
    w_entries := w_entries + 1;
    w_waiting := false;
    w_height := h;
    w_stripes := st;
    w_stripe := 0;
    w_row := 0;
    for s := 0 to STRIPES-1 do
      sent_rows[w_frame][s] := 0;
      sent_done[w_frame][s] := s >= st;
    end;
    begin_row();
  end;
end;

rule "row begins"
  !w_waiting & !w_in_row & w_row < w_height & slot_free() &
  (w_row > 0 | w_records < 2 | stripe_ignores_two_records)
==>
begin
  begin_row();
end;

function row_end_messages() : 1..3;
begin
  if w_row + 1 < w_height then
    return 1;
  elsif w_stripe + 1 < w_stripes then
    return 2;
  else
    return 3;
  end;
end;

rule "row ends"
  !w_waiting & w_in_row & input_count + row_end_messages() <= CHANNEL
==>
begin
  finish_row();
  if w_row = w_height then
    send_input(IN_STRIPE_END, 0, 0);
    sent_done[w_frame][w_stripe] := true;
    w_stripe := w_stripe + 1;
    w_row := 0;
    if w_stripe = w_stripes then
      send_input(IN_FRAME_END, 0, 0);
      end_input_frame();
    end;
  end;
end;

-- tlast early, or missing on the last column
rule "row ends and closes the stripe"
  !w_waiting & w_in_row & w_row + 1 < w_height & input_count = 0
==>
begin
  finish_row();
  send_input(IN_CLOSED, 0, 0);
  send_input(IN_FRAME_END, 0, 0);
  end_input_frame();
end;

-- tuser on a later pixel: the partial row is dropped and its count reused
rule "tuser closes the stripe at the last complete row"
  !w_waiting & (w_in_row | w_row > 0 | w_stripe > 0) & input_count < 2
==>
begin
  if w_in_row & w_row = 0 then
    w_records := w_records - 1;
  end;
  send_input(IN_CLOSED, 0, 0);
  send_input(IN_FRAME_END, 0, 0);
  end_input_frame();
end;

rule "writer takes a return message"
  return_count > 0
==>
begin
  switch return_item[0].kind
  case RET_RELEASE:
    if return_item[0].release < w_release then
      error "release count moves back";
    end;
    w_release := return_item[0].release;
  case RET_STRIPE_FREE:
    if w_records = 0 then error "stripe freed with no stripe held"; end;
    w_records := w_records - 1;
  case RET_ENTRY_FREE:
    if w_entries = 0 then error "entry freed with no entry held"; end;
    w_entries := w_entries - 1;
  end;
  pop_return();
end;

-- cache control, input side
function tail_entry() : 0..2;
begin
  return c_entries - 1;
end;

function tail_record() : 0..2;
begin
  return c_records - 1;
end;

function record_open() : boolean;
begin
  return c_records > 0 & !c_record[tail_record()].ended;
end;

rule "cache control takes an input message"
  input_count > 0
==>
var
  e : 0..2;
  r : 0..2;
begin
  switch input_item[0].kind
  case IN_FRAME:
    if c_entries = 2 then error "configuration queue full at tuser"; end;
    if c_entries > 0 then
      if !c_entry[tail_entry()].input_done then error "tuser inside a frame"; end;
    end;
    e := c_entries;
    c_entry[e].height := input_item[0].height;
    c_entry[e].stripes := input_item[0].stripes;
    c_entry[e].limit := input_item[0].stripes;
    c_entry[e].closed := false;
    c_entry[e].input_done := false;
    c_entries := c_entries + 1;
    c_frames_in := c_frames_in + 1;
    c_stripe_in := 0;

  case IN_ROW:
    if c_entries = 0 then error "row outside a frame"; end;
    e := tail_entry();
    if c_entry[e].input_done then error "row after the frame end"; end;
    if !record_open() then
      if c_records = 2 then error "third stripe in the cache"; end;
      r := c_records;
      c_record[r].base := c_arrival;
      c_record[r].arrived := 0;
      c_record[r].ended := false;
      c_record[r].closed := false;
      c_record[r].frame := c_frames_in - 1;
      c_record[r].stripe := c_stripe_in;
      c_records := c_records + 1;
    end;
    r := tail_record();
    if c_record[r].arrived = c_entry[e].height then error "row beyond the stripe height"; end;
    c_record[r].arrived := c_record[r].arrived + 1;
    c_arrival := c_arrival + 1;

  case IN_STRIPE_END:
    if !record_open() then error "stripe end without a stripe"; end;
    r := tail_record();
    e := tail_entry();
    if c_record[r].arrived != c_entry[e].height then error "stripe end before its last row"; end;
    c_record[r].ended := true;
    c_stripe_in := c_stripe_in + 1;

  case IN_CLOSED:
    if c_entries = 0 then error "closed stripe outside a frame"; end;
    e := tail_entry();
    if c_entry[e].input_done then error "closed stripe after the frame end"; end;
    if record_open() then
      r := tail_record();
      c_record[r].ended := true;
      c_record[r].closed := true;
      c_record[r].rows := c_record[r].arrived;
      c_entry[e].limit := c_stripe_in + 1;
    else
      c_entry[e].limit := c_stripe_in;
    end;
    c_entry[e].closed := true;

  case IN_FRAME_END:
    if c_entries = 0 then error "frame end outside a frame"; end;
    e := tail_entry();
    if c_entry[e].input_done then error "second frame end"; end;
    if !c_entry[e].closed & c_stripe_in != c_entry[e].stripes then
      error "frame end before its last stripe";
    end;
    c_entry[e].input_done := true;
    undefine c_stripe_in;
  end;
  pop_input();
end;

-- cache control, output side
function stripe_rows() : height_t;
begin
  if c_record[0].closed then
    return c_record[0].rows;
  elsif start_rule_uses_input_entry then
    return c_entry[tail_entry()].height;
  else
    return c_out_height;
  end;
end;

rule "output frame starts"
  !c_out_active & c_entries > 0
==>
begin
  c_out_active := true;
  c_out_stripe := 0;
  c_out_row := 0;
  c_out_height := c_entry[0].height;
end;

rule "output frame ends"
  c_out_active & !c_busy & c_out_stripe = c_entry[0].limit & c_entry[0].input_done &
  return_count < CHANNEL
==>
begin
  for e := 0 to 1 do
    c_entry[e] := c_entry[e+1];
  end;
  undefine c_entry[2];
  c_entries := c_entries - 1;
  send_return(RET_ENTRY_FREE, 0);
  c_out_active := false;
  c_out_frame := c_out_frame + 1;
  undefine c_out_stripe;
  undefine c_out_row;
  undefine c_out_height;
end;

function row_start_allowed() : boolean;
begin
  if !c_out_active | c_busy | start_pending | c_records = 0 then
    return false;
  end;
  if c_out_stripe >= c_entry[0].limit then
    return false;
  end;
  return c_record[0].arrived > min(c_out_row + ABOVE + 1, stripe_rows() - 1);
end;

rule "output row starts"
  row_start_allowed()
==>
begin
  if c_record[0].frame != c_out_frame | c_record[0].stripe != c_out_stripe then
    error "output stripe and cached stripe differ";
  end;
  c_busy := true;
  c_last := c_out_row = stripe_rows() - 1;
  start_pending := true;
  start.frame := c_out_frame;
  start.stripe := c_out_stripe;
  start.row := c_out_row;
  start.base := c_record[0].base;
  start.last := c_last;
end;

-- the last row waits until the input side has ended the stripe, so no record is freed twice
function left_can_be_taken() : boolean;
begin
  if !left_pending | return_count >= CHANNEL - 1 then
    return false;
  end;
  if c_busy then
    if c_last then
      return c_record[0].ended;
    end;
  end;
  return true;
end;

rule "cache control takes left"
  left_can_be_taken()
==>
var
  release : count_t;
begin
  if !c_busy then error "left with no row in the window"; end;
  left_pending := false;
  c_busy := false;
  if c_last then
    release := c_record[0].base + stripe_rows();
    for r := 0 to 1 do
      c_record[r] := c_record[r+1];
    end;
    undefine c_record[2];
    c_records := c_records - 1;
    c_out_stripe := c_out_stripe + 1;
    c_out_row := 0;
  else
    release := c_record[0].base + max(c_out_row + 1, BELOW) - BELOW;
    c_out_row := c_out_row + 1;
  end;
  if release > c_release then
    c_release := release;
    send_return(RET_RELEASE, release);
  end;
  if c_last then
    send_return(RET_STRIPE_FREE, 0);
  end;
  undefine c_last;
end;

-- reader
function stripe_index(f : frame_t; s : stripe_t) : 0..FRAMES*STRIPES;
begin
  return f * STRIPES + s;
end;

function skipped_stripes_empty(from : 0..FRAMES*STRIPES; upto : 0..FRAMES*STRIPES) : boolean;
begin
  for i := 0 to FRAMES*STRIPES-1 do
    if i >= from & i < upto then
      if !sent_done[i / STRIPES][i % STRIPES] | sent_rows[i / STRIPES][i % STRIPES] != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure check_rows_cached(base : count_t; row : height_t; rows_sent : height_t; done : boolean);
var
  low : height_t;
  high : 0..HEIGHT_MAX+ABOVE;
  n : count_t;
begin
  low := max(row, BELOW) - BELOW;
  high := row + ABOVE;
  if done & high > rows_sent - 1 then
    high := rows_sent - 1;
  end;
  for r := 0 to HEIGHT_MAX-1 do
    if r >= low & r <= high then
      assert r < rows_sent "reader reads a row that has not arrived";
      n := base + r;
      assert slot_row[n % SLOTS] = n "reader reads a slot that holds another row";
      assert slot_full[n % SLOTS] "reader reads a slot that is not fully written";
    end;
  end;
end;

rule "reader takes start"
  start_pending
==>
var
  f : frame_t;
  s : stripe_t;
  from : 0..FRAMES*STRIPES;
begin
  if r_busy then error "start with a row in the window"; end;
  f := start.frame;
  s := start.stripe;
  if start.row > 0 then
    assert r_started & f = r_frame & s = r_stripe & start.row = r_row + 1 & !r_last
      "output row out of order";
  else
    if r_started then
      assert r_last "output stripe ends early";
      from := stripe_index(r_frame, r_stripe) + 1;
    else
      from := 0;
    end;
    assert skipped_stripes_empty(from, stripe_index(f, s)) "output stripe skipped";
  end;
  assert start.base = sent_base[f][s] "output stripe at the wrong base";
  assert start.last = (sent_done[f][s] & start.row + 1 = sent_rows[f][s])
    "last row flag wrong";
  check_rows_cached(start.base, start.row, sent_rows[f][s], sent_done[f][s]);

  r_busy := true;
  r_started := true;
  r_frame := f;
  r_stripe := s;
  r_row := start.row;
  r_base := start.base;
  r_last := start.last;
  reader_low := start.base + max(start.row, BELOW) - BELOW;
  start_pending := false;
  undefine start;
end;

rule "output row leaves the window"
  r_busy & !left_pending
==>
begin
  left_pending := true;
  r_busy := false;
  if r_last then
    reader_low := r_base + sent_rows[r_frame][r_stripe];
  else
    reader_low := r_base + max(r_row + 1, BELOW) - BELOW;
  end;
end;

-- end of the stream
function stream_complete() : boolean;
begin
  return w_waiting & w_frame = FRAMES & input_count = 0 & return_count = 0 &
    !start_pending & !left_pending & c_entries = 0 & c_records = 0 &
    !c_out_active & !r_busy;
end;

rule "stream complete"
  stream_complete()
==>
var
  from : 0..FRAMES*STRIPES;
begin
  if r_started then
    assert r_last "stream ends inside an output stripe";
    from := stripe_index(r_frame, r_stripe) + 1;
  else
    from := 0;
  end;
  assert skipped_stripes_empty(from, FRAMES*STRIPES) "stripe never output";
end;

liveness "stream can complete" stream_complete();

startstate
begin
  undefine input_item;
  input_count := 0;
  undefine return_item;
  return_count := 0;
  start_pending := false;
  undefine start;
  left_pending := false;

  w_waiting := true;
  w_frame := 0;
  undefine w_height;
  undefine w_stripes;
  undefine w_stripe;
  undefine w_row;
  undefine w_in_row;
  w_next := 0;
  w_release := 0;
  w_entries := 0;
  w_records := 0;

  undefine c_entry;
  c_entries := 0;
  undefine c_record;
  c_records := 0;
  c_frames_in := 0;
  undefine c_stripe_in;
  c_arrival := 0;
  c_release := 0;
  c_out_active := false;
  c_out_frame := 0;
  undefine c_out_stripe;
  undefine c_out_row;
  undefine c_out_height;
  c_busy := false;
  undefine c_last;

  r_busy := false;
  r_started := false;
  undefine r_frame;
  undefine r_stripe;
  undefine r_row;
  undefine r_base;
  undefine r_last;

  undefine slot_row;
  for s : slot_t do
    slot_full[s] := false;
  end;
  undefine sent_rows;
  undefine sent_done;
  undefine sent_base;
  reader_low := 0;
end;
