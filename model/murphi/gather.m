-- reduced sizes, mapped to the real ones in the models' reference
const
  BANKS : 3;
  SLOTS : 6;
  HEIGHT : 6;
  WIDTH : 10;
  WORDS : 4;
  TAPS : 4;
  BELOW : 1;
  ABOVE : 2;
  DEPTH : 4;
  FORCE_AGE : 6;
  WRITE_BOUND : 8;
  WORD_CHOICES : 3;
  CHOICES : 3 * WORD_CHOICES;

  -- rejected reading, switched on by model.mk to replay its counterexample: every row
  -- ends with tlast on its sixth pixel and the writer emits the padded words at once
  padding_in_one_cycle : false;

type
  bank_t : 0..BANKS-1;
  slot_t : 0..SLOTS-1;
  half_t : 0..1;
  word_t : 0..WORDS-1;
  row_t : 0..HEIGHT-1;
  column_t : 0..WIDTH-1;
  tag_t : 0..2*SLOTS-1;
  age_t : 0..WRITE_BOUND;
  shift_t : -BELOW..BELOW;
  choice_t : 0..CHOICES;

  entry_t : record
    slot : slot_t;
    word : word_t;
    tag : tag_t;
    age : age_t;
  end;

  buffer_t : record
    entry : array [0..DEPTH] of entry_t;
    count : 0..DEPTH;
  end;

  held_t : record
    valid : boolean;
    half : half_t;
    word : word_t;
    tag : tag_t;
  end;

var
  in_row : row_t;
  in_column : column_t;
  in_parity : 0..1;
  out_row : row_t;
  out_column : column_t;
  out_parity : 0..1;
  stall : boolean;

  -- plane 0 in full
  buffer : buffer_t;
  held : array [bank_t] of held_t;
  memory : array [slot_t] of array [word_t] of tag_t;

  -- plane 1 by its write buffer alone
  other : buffer_t;

-- the running row count modulo 2 * SLOTS is parity * HEIGHT + row
function tag_of(parity : 0..1; row : row_t) : tag_t;
begin
  return (parity * HEIGHT + row) % (2 * SLOTS);
end;

-- rows of the output stripe below out_row - BELOW are released
function input_row_allowed() : boolean;
var
  released : 0..HEIGHT;
begin
  if out_row > BELOW then
    released := out_row - BELOW;
  else
    released := 0;
  end;
  if in_parity = out_parity then
    return in_row < released + SLOTS;
  else
    return HEIGHT + in_row < released + SLOTS;
  end;
end;

function output_row_allowed() : boolean;
var
  need : row_t;
begin
  if in_parity != out_parity then
    return true;
  end;
  if out_row + ABOVE + 1 < HEIGHT - 1 then
    need := out_row + ABOVE + 1;
  else
    need := HEIGHT - 1;
  end;
  return in_row > need;
end;

-- words that the first tap column c0 = x + dx - 1 can select, with dx from -3 to 3
function lowest_word(x : column_t) : word_t;
begin
  if x < 4 then
    return 0;
  elsif x - 4 > WIDTH - TAPS then
    return (WIDTH - TAPS) / 3;
  else
    return (x - 4) / 3;
  end;
end;

function highest_word(x : column_t) : word_t;
begin
  if x + 2 > WIDTH - TAPS then
    return (WIDTH - TAPS) / 3;
  else
    return (x + 2) / 3;
  end;
end;

function clamp_row(r : -BELOW..HEIGHT+1) : row_t;
begin
  if r < 0 then return 0; end;
  if r > HEIGHT - 1 then return HEIGHT - 1; end;
  return r;
end;

function emits(column : column_t; k : word_t) : boolean;
begin
  if padding_in_one_cycle & column = 5 then
    return true;
  end;
  if 3 * k + 5 = column then
    return true;
  end;
  return column = WIDTH - 1 & 3 * k + 5 > column;
end;

-- write buffers
function forced(b : buffer_t) : boolean;
begin
  if b.count = 0 then
    return false;
  end;
  return b.count = DEPTH | b.entry[0].age >= FORCE_AGE;
end;

procedure push_word(var b : buffer_t; slot : slot_t; k : word_t; tag : tag_t);
begin
  assert b.count < DEPTH "write buffer full, word lost";
  b.entry[b.count].slot := slot;
  b.entry[b.count].word := k;
  b.entry[b.count].tag := tag;
  b.entry[b.count].age := 0;
  b.count := b.count + 1;
end;

procedure pop_head(var b : buffer_t);
begin
  for i := 0 to DEPTH-1 do
    b.entry[i] := b.entry[i+1];
  end;
  undefine b.entry[DEPTH];
  b.count := b.count - 1;
end;

procedure age_words(var b : buffer_t);
begin
  for i := 0 to DEPTH-1 do
    if i < b.count then
      b.entry[i].age := b.entry[i].age + 1;
      assert b.entry[i].age < WRITE_BOUND "word not in its bank within the bound";
    end;
  end;
end;

-- the head of plane 0 goes to its bank, and a held word at that address goes stale
procedure write_head();
var
  slot : slot_t;
  k : word_t;
  tag : tag_t;
  bank : bank_t;
begin
  slot := buffer.entry[0].slot;
  k := buffer.entry[0].word;
  tag := buffer.entry[0].tag;
  bank := slot % BANKS;
  if isundefined(memory[slot][k]) then
    assert tag < SLOTS "first write to an address is not the first row of its slot";
  else
    assert tag = (memory[slot][k] + SLOTS) % (2 * SLOTS) "write lost or reordered at one address";
  end;
  memory[slot][k] := tag;
  if held[bank].valid & held[bank].half = slot / BANKS & held[bank].word = k then
    held[bank].valid := false;
    undefine held[bank].half;
    undefine held[bank].word;
    undefine held[bank].tag;
  end;
  pop_head(buffer);
end;

-- one cycle: choice 0 leaves the window idle, the others issue a pixel with a row
-- shift and a word for plane 0 (the seven columns that c0 can take span three words)
function cycle_allowed(accept : boolean; choice : choice_t) : boolean;
begin
  if accept & in_column = 0 & !input_row_allowed() then
    return false;
  end;
  if choice = 0 then
    return true;
  end;
  if stall | (out_column = 0 & !output_row_allowed()) then
    return false;
  end;
  return lowest_word(out_column) + (choice - 1) % WORD_CHOICES <= highest_word(out_column);
end;

procedure window_step(choice : choice_t);
var
  busy : array [bank_t] of boolean;
  used : array [bank_t] of boolean;
  used_half : array [bank_t] of half_t;
  used_word : array [bank_t] of word_t;
  dy : shift_t;
  k : word_t;
  row : row_t;
  tag : tag_t;
  slot : slot_t;
  bank : bank_t;
begin
  for b : bank_t do
    busy[b] := false;
    used[b] := false;
  end;
  undefine used_half;
  undefine used_word;

  -- reads, or the held word
  if choice > 0 then
    dy := (choice - 1) / WORD_CHOICES - BELOW;
    k := lowest_word(out_column) + (choice - 1) % WORD_CHOICES;
    for t := 0 to 1 do
      row := clamp_row(out_row + dy + t);
      tag := tag_of(out_parity, row);
      slot := tag % SLOTS;
      bank := slot % BANKS;
      assert !isundefined(memory[slot][k]) "window reads a word never written";
      assert memory[slot][k] = tag "window reads a word of another row";
      if held[bank].valid & held[bank].half = slot / BANKS & held[bank].word = k then
        assert held[bank].tag = tag "held word is stale";
      else
        busy[bank] := true;
        held[bank].valid := true;
        held[bank].half := slot / BANKS;
        held[bank].word := k;
        held[bank].tag := tag;
      end;
      used[bank] := true;
      used_half[bank] := slot / BANKS;
      used_word[bank] := k;
    end;
  end;

  -- plane 0 writes its head to a free bank
  if buffer.count > 0 then
    bank := buffer.entry[0].slot % BANKS;
    if stall | !busy[bank] then
      if used[bank] then
        assert used_half[bank] != buffer.entry[0].slot / BANKS |
               used_word[bank] != buffer.entry[0].word
          "write hits the word that the window uses";
      end;
      write_head();
    end;
  end;

  -- a stall frees every bank of both planes
  if stall & other.count > 0 then
    pop_head(other);
  end;
end;

procedure finish_cycle(accept : boolean; choice : choice_t);
var
  tag : tag_t;
begin
  age_words(buffer);
  age_words(other);

  -- input pixel and the words it completes
  if accept then
    tag := tag_of(in_parity, in_row);
    for i := 0 to WORDS-1 do
      if emits(in_column, i) then
        push_word(buffer, tag % SLOTS, i, tag);
        push_word(other, tag % SLOTS, i, tag);
      end;
    end;
    if in_column < WIDTH - 1 & !(padding_in_one_cycle & in_column = 5) then
      in_column := in_column + 1;
    else
      in_column := 0;
      if in_row < HEIGHT - 1 then
        in_row := in_row + 1;
      else
        in_row := 0;
        in_parity := 1 - in_parity;
      end;
    end;
  end;

  -- window counters
  if choice > 0 then
    if out_column < WIDTH - 1 then
      out_column := out_column + 1;
    else
      out_column := 0;
      if out_row < HEIGHT - 1 then
        out_row := out_row + 1;
      else
        out_row := 0;
        out_parity := 1 - out_parity;
      end;
    end;
  end;

  -- stall register for the next cycle, the OR over the planes
  stall := forced(buffer) | forced(other);
end;

-- outside a stall the window of plane 1 may take its head's bank in any cycle
ruleset accept : boolean; choice : choice_t do
  rule "cycle, plane 1 head waits"
    cycle_allowed(accept, choice)
  ==>
  begin
    window_step(choice);
    finish_cycle(accept, choice);
  end;

  rule "cycle, plane 1 writes its head"
    cycle_allowed(accept, choice) & !stall & other.count > 0
  ==>
  begin
    window_step(choice);
    pop_head(other);
    finish_cycle(accept, choice);
  end;
end;

-- a stall drains every buffer, so one of these always leads on
invariant "window or input can move"
  stall | out_column > 0 | output_row_allowed() | in_column > 0 | input_row_allowed();

startstate
begin
  in_row := 0;
  in_column := 0;
  in_parity := 0;
  out_row := 0;
  out_column := 0;
  out_parity := 0;
  stall := false;
  undefine buffer.entry;
  buffer.count := 0;
  for b : bank_t do
    held[b].valid := false;
    undefine held[b].half;
    undefine held[b].word;
    undefine held[b].tag;
  end;
  undefine memory;
  undefine other.entry;
  other.count := 0;
end;
