-- Messages of one program among the packer, the bank, the drain engine and a rewind.
-- Units act in any order on ordered links. The bank is an atomic memory here,
-- which bank_pipeline.m shows its staging and forwarding to give. One byte
-- offset is tracked, and every copy of it is marked good or stale.

const
  WORD_BYTES : 2;
  RING_WORDS : 4;
  OFFSETS : 32;
  WORDS : 16;
  HALF_OFFSETS : 16;
  HALF_WORDS : 8;
  MAX_UNIT : 9;
  STREAM_END : 11;
  LINK_DEPTH : 3;
  CHECK_WINDOW : 8;

  -- 0 is the design; each other value breaks one rule (see model.mk)
  VARIANT : 0;

type
  offset_t : 0..OFFSETS-1;
  word_t : 0..WORDS-1;
  copy_t : enum { GOOD, STALE };
  packer_state_t : enum { DROPPING, IN_UNIT };
  message_kind_t : enum { WO_UPDATE, REWIND, REWIND_READ, WORD_HOLD, WORD_FREE };
  message_t : record
    kind : message_kind_t;
    value : offset_t;
  end;
  read_t : record
    valid : boolean;
    word : word_t;
    first : offset_t;
    last : offset_t;
  end;
  send_t : record
    first : offset_t;
    last : offset_t;
    data : copy_t;
  end;

var
  tracked : offset_t;
  tracked_packed : boolean;
  tracked_done : boolean;

  -- packer
  packer_state : packer_state_t;
  packed : offset_t;
  written : offset_t;
  committed : offset_t;
  unit_start : offset_t;
  open_word : word_t;
  open_byte : copy_t;
  released : word_t;

  -- read of the word holding S, out while repair is true. held says that the
  -- word filled before its data came back, and held_back that its data is in.
  repair : boolean;
  repair_word : word_t;
  repair_start : offset_t;
  held : boolean;
  held_word : word_t;
  held_start : offset_t;
  held_back : boolean;
  held_byte : copy_t;

  -- bank slot of the tracked byte's word
  slot_word : word_t;
  slot_byte : copy_t;

  -- packer to drain
  to_drain : array [0..LINK_DEPTH-1] of message_t;
  to_drain_count : 0..LINK_DEPTH;

  -- drain engine
  drain_offset : offset_t;
  wo_seen : offset_t;
  rewind_pending : boolean;
  rewind_limit : offset_t;
  rewind_data_valid : boolean;
  rewind_data : copy_t;
  read : read_t;
  captured_word : word_t;
  hold : boolean;
  word_hold : boolean;
  queued : send_t;
  queued_valid : boolean;
  acked : offset_t;

  -- memory writer
  writer_byte : copy_t;

-- Offsets and words

function next_offset(a : offset_t) : offset_t;
begin
  return (a + 1) % OFFSETS;
end;

function previous_offset(a : offset_t) : offset_t;
begin
  return (a + OFFSETS - 1) % OFFSETS;
end;

function offset_distance(a : offset_t; b : offset_t) : offset_t;
begin
  return (a + OFFSETS - b) % OFFSETS;
end;

function offset_ahead(a : offset_t; b : offset_t) : boolean;
begin
  return offset_distance(a, b) >= 1 & offset_distance(a, b) < HALF_OFFSETS;
end;

function offset_min(a : offset_t; b : offset_t) : offset_t;
begin
  if offset_ahead(a, b) then
    return b;
  end;
  return a;
end;

function in_range(x : offset_t; first : offset_t; last : offset_t) : boolean;
begin
  return offset_distance(x, first) <= offset_distance(last, first);
end;

function word_of(a : offset_t) : word_t;
begin
  return (a / WORD_BYTES) % WORDS;
end;

function word_start(w : word_t) : offset_t;
begin
  return (w * WORD_BYTES) % OFFSETS;
end;

function word_distance(a : word_t; b : word_t) : word_t;
begin
  return (a + WORDS - b) % WORDS;
end;

function word_ahead(a : word_t; b : word_t) : boolean;
begin
  return word_distance(a, b) >= 1 & word_distance(a, b) < HALF_WORDS;
end;

function word_min(a : word_t; b : word_t) : word_t;
begin
  if word_ahead(a, b) then
    return b;
  end;
  return a;
end;

function same_slot(a : word_t; b : word_t) : boolean;
begin
  return a % RING_WORDS = b % RING_WORDS;
end;

-- Ring full counts from the released word.
function fits(w : word_t) : boolean;
begin
  if VARIANT = 8 then
    return word_distance(w, released) <= RING_WORDS;
  end;
  return word_distance(w, released) < RING_WORDS;
end;

-- Every word below the release has been read out of the banks: the drain
-- word, lowered to a read still outstanding.
function true_release() : word_t;
begin
  if read.valid then
    return word_min(word_of(drain_offset), read.word);
  end;
  return word_of(drain_offset);
end;

function release_value() : word_t;
begin
  if VARIANT = 2 then
    return captured_word;
  end;
  return true_release();
end;

function in_flight() : 0..2;
begin
  if read.valid & queued_valid then
    return 2;
  elsif read.valid | queued_valid then
    return 1;
  end;
  return 0;
end;

function acked_covers_tracked() : boolean;
begin
  return tracked_done
    & offset_distance(acked, tracked) >= 1
    & offset_distance(acked, tracked) <= CHECK_WINDOW;
end;

-- The drain takes a rewind in the cycle after it is made, so the packer
-- never has two rewinds of one program in the link.
function rewind_in_link() : boolean;
begin
  for i : 0..LINK_DEPTH-1 do
    if i < to_drain_count then
      if to_drain[i].kind = REWIND then
        return true;
      end;
    end;
  end;
  return false;
end;

function link_free() : boolean;
begin
  return to_drain_count + 2 <= LINK_DEPTH & !rewind_in_link();
end;

procedure send_to_drain(kind : message_kind_t; value : offset_t);
begin
  assert to_drain_count < LINK_DEPTH "link to the drain overflows";
  to_drain[to_drain_count].kind := kind;
  to_drain[to_drain_count].value := value;
  to_drain_count := to_drain_count + 1;
end;

-- A new value of the tracked byte makes every older copy stale.
procedure mark_copies_stale();
begin
  if !isundefined(slot_byte) then
    slot_byte := STALE;
  end;
  if !isundefined(rewind_data) then
    rewind_data := STALE;
  end;
  if !isundefined(queued.data) then
    queued.data := STALE;
  end;
  if !isundefined(writer_byte) then
    writer_byte := STALE;
  end;
  if !isundefined(held_byte) then
    held_byte := STALE;
  end;
end;

-- Packer

procedure write_word(w : word_t; limit : offset_t);
begin
  if same_slot(w, word_of(tracked)) then
    if !isundefined(slot_word) then
      if word_ahead(w, slot_word) then
        assert word_ahead(true_release(), slot_word) "packer overwrites a word the drain has not read";
      end;
    end;
    slot_word := w;
    if w = word_of(tracked) & offset_ahead(limit, tracked) & !isundefined(open_byte) then
      slot_byte := open_byte;
    else
      slot_byte := STALE;
    end;
  end;
  committed := limit;
  if written != limit then
    written := limit;
    send_to_drain(WO_UPDATE, limit);
  end;
end;

-- A read is open for word w
function read_open(w : word_t) : boolean;
begin
  return repair & repair_word = w;
end;

procedure start_repair(start : offset_t);
begin
  send_to_drain(REWIND_READ, start);
  repair := true;
  repair_word := word_of(start);
  repair_start := start;
end;


-- Discard the unit in progress: the write offset goes back to its start.
procedure rewind();
var
  start : offset_t;
begin
  start := unit_start;
  if tracked_packed & !offset_ahead(start, tracked) & offset_ahead(packed, tracked) then
    tracked_packed := false;
  end;
  send_to_drain(REWIND, start);
  if VARIANT != 3 & open_word = word_of(start) then
    -- The bytes below the start are still in the open word and may not be in
    -- the bank yet, so the word is not read back.
    if word_of(tracked) = open_word & !offset_ahead(start, tracked) then
      undefine open_byte;
    end;
    packer_state := DROPPING;
  elsif start % WORD_BYTES = 0 then
    open_word := word_of(start);
    undefine open_byte;
    packer_state := DROPPING;
  elsif VARIANT = 9 | word_ahead(released, word_of(start)) then
    -- The drain has released the word holding the start, so its bytes below
    -- the start are never sent again and the open word keeps whatever it holds.
    cover "read-back skipped after the drain released the word" true;
    open_word := word_of(start);
    if word_of(tracked) = open_word & offset_ahead(start, tracked) then
      open_byte := STALE;
    else
      undefine open_byte;
    end;
    packer_state := DROPPING;
  elsif held & held_start = start then
    -- A rewind to the start of the held word makes it the open word again.
    -- Its bytes at and past the start are discarded, and the bytes below it,
    -- which are back, go to the open word.
    cover "rewind to the start of the held word" true;
    open_word := word_of(start);
    if held_back & word_of(tracked) = open_word & offset_ahead(start, tracked) & !isundefined(held_byte) then
      open_byte := held_byte;
    else
      undefine open_byte;
    end;
    assert held_back "rewind to a held word before its data";
    held := false;
    held_back := false;
    undefine held_word;
    undefine held_start;
    undefine held_byte;
    send_to_drain(WORD_FREE, start);
    packer_state := DROPPING;
  else
    open_word := word_of(start);
    undefine open_byte;
    assert !repair "second read";
    start_repair(start);
    packer_state := DROPPING;
  end;
  written := offset_min(written, start);
  committed := offset_min(committed, start);
  packed := start;
  if VARIANT != 4 then
    released := word_min(released, word_of(start));
  end;
end;

procedure overflow();
begin
  cover "overflow" true;
  if open_word = word_of(unit_start) then
    cover "overflow with the unit start in the open word" true;
  end;
  rewind();
end;

-- Drain

procedure check_acked_move(old : offset_t; new : offset_t);
begin
  if tracked_done & offset_ahead(new, old) & in_range(tracked, old, previous_offset(new)) then
    assert !isundefined(writer_byte) "acked passes a byte the memory writer never got";
    assert writer_byte = GOOD "acked passes a byte that is stale at the memory writer";
    cover "acked passes the tracked byte" true;
  end;
end;

-- The tracked byte lies on the ring's second lap, in either lane, so its slot
-- has held an older word.
ruleset choice : 8..9 do
  startstate "reset"
  begin
    tracked := choice;
    tracked_packed := false;
    tracked_done := false;
    packer_state := DROPPING;
    packed := 0;
    written := 0;
    committed := 0;
    unit_start := 0;
    open_word := 0;
    undefine open_byte;
    released := 0;
    repair := false;
    undefine repair_word;
    undefine repair_start;
    held := false;
    undefine held_word;
    undefine held_start;
    held_back := false;
    undefine held_byte;
    undefine slot_word;
    undefine slot_byte;
    undefine to_drain;
    to_drain_count := 0;
    drain_offset := 0;
    wo_seen := 0;
    rewind_pending := false;
    undefine rewind_limit;
    rewind_data_valid := false;
    undefine rewind_data;
    read.valid := false;
    undefine read.word;
    undefine read.first;
    undefine read.last;
    if VARIANT = 2 then
      captured_word := 0;
    else
      undefine captured_word;
    end;
    hold := false;
    word_hold := false;
    undefine queued;
    queued_valid := false;
    acked := 0;
    undefine writer_byte;
  end;
end;

-- Stream into the packer

rule "byte"
  packer_state = IN_UNIT & packed < STREAM_END
  & offset_distance(packed, unit_start) < MAX_UNIT & link_free()
  & (!repair | (packed + 1) % WORD_BYTES != 0 | fits(open_word))
  & (!held | !read_open(open_word) | (packed + 1) % WORD_BYTES != 0)
==>
begin
  if packed = tracked then
    mark_copies_stale();
    tracked_packed := true;
    tracked_done := false;
    open_byte := GOOD;
  end;
  packed := next_offset(packed);
  if offset_distance(packed, unit_start) > RING_WORDS * WORD_BYTES then
    cover "unit longer than the ring" true;
  end;
  if offset_distance(packed, unit_start) = MAX_UNIT then
    cover "unit at the model's length bound" true;
  end;
  if packed % WORD_BYTES = 0 then
    if fits(open_word) then
      if read_open(open_word) & VARIANT != 11 then
        -- The word holding S filled before its data came back, so it stays in
        -- the packer until it is whole, and the drain reads nothing of the
        -- program until then. The hold reaches the drain with the first update
        -- beyond the word.
        cover "word holding S fills before its data is back" true;
        held := true;
        held_word := open_word;
        held_start := repair_start;
        held_back := false;
        if word_of(tracked) = open_word & !isundefined(open_byte) then
          held_byte := open_byte;
        else
          undefine held_byte;
        end;
        committed := packed;
        written := packed;
        send_to_drain(WORD_HOLD, packed);
      else
        write_word(open_word, packed);
      end;
      open_word := (open_word + 1) % WORDS;
      undefine open_byte;
    else
      overflow();
    end;
  end;
end;

rule "packet end"
  packed % WORD_BYTES != 0 & committed != packed & !read_open(open_word)
  & link_free() & (fits(open_word) | packer_state = IN_UNIT & !repair)
==>
begin
  if fits(open_word) then
    write_word(open_word, packed);
  else
    overflow();
  end;
end;

-- Outside a unit a full ring skips the flush, and the bytes stay in the open word.
rule "packet end, flush skipped"
  packer_state = DROPPING & packed % WORD_BYTES != 0 & committed != packed
  & !fits(open_word)
==>
begin
  cover "flush skipped on a full ring" true;
end;

-- While the word holding the start is read back, a boundary goes ahead and the
-- packet end skips the write of that word.
rule "unit boundary"
  packer_state = DROPPING | unit_start != packed
==>
begin
  if repair then
    cover "boundary before the rewind data" true;
    if VARIANT = 6 then
      repair := false;
    end;
  end;
  if packer_state = IN_UNIT & tracked_packed then
    if in_range(tracked, unit_start, previous_offset(packed)) then
      tracked_done := true;
    end;
  end;
  unit_start := packed;
  packer_state := IN_UNIT;
end;

rule "discontinuity"
  packer_state = IN_UNIT & link_free() & !repair
==>
begin
  rewind();
end;

-- A release made before the drain took the packer's last rewind is stale.
-- Such a rewind is still in the link, since only the drain removes it, so the
-- link itself stands in for a rewind count on each side.
rule "packer takes the release"
  released != release_value() & (VARIANT = 5 | !rewind_in_link())
==>
begin
  released := release_value();
end;

-- The returned lanes below S go to the held word if it is the word read,
-- else to the open word, wherever the packer keeps it.
rule "packer takes the rewind data"
  rewind_data_valid
==>
begin
  assert repair "rewind data while no rewind is waiting";
  if held & held_word = repair_word & !held_back then
    held_back := true;
  end;
  if word_of(tracked) = repair_word & offset_ahead(repair_start, tracked) & tracked_packed then
    assert !isundefined(rewind_data) "rewind read misses the tracked byte";
    if held & held_word = repair_word then
      held_byte := rewind_data;
      cover "rewind data patches a held word" true;
    elsif open_word = repair_word then
      open_byte := rewind_data;
    end;
    if rewind_data = GOOD then
      cover "rewind read returns the tracked byte" true;
    else
      cover "rewind read returns a stale byte" true;
    end;
  end;
  rewind_data_valid := false;
  undefine rewind_data;
  repair := false;
  undefine repair_word;
  undefine repair_start;
end;

-- The held word goes to the bank once whole, and then the drain may read the
-- program again. A read that waited for the word goes out.
rule "held word written"
  held & held_back & link_free()
==>
begin
  if same_slot(held_word, word_of(tracked)) then
    slot_word := held_word;
    if held_word = word_of(tracked) & !isundefined(held_byte) then
      slot_byte := held_byte;
    else
      slot_byte := STALE;
    end;
  end;
  cover "held word written" true;
  held := false;
  held_back := false;
  undefine held_word;
  undefine held_start;
  undefine held_byte;
  send_to_drain(WORD_FREE, committed);
end;

-- Drain engine

rule "drain takes a message"
  to_drain_count > 0
==>
var
  message : message_t;
begin
  message := to_drain[0];
  for i : 0..LINK_DEPTH-2 do
    to_drain[i] := to_drain[i + 1];
  end;
  undefine to_drain[LINK_DEPTH-1];
  to_drain_count := to_drain_count - 1;
  switch message.kind
  case WO_UPDATE:
    assert !offset_ahead(wo_seen, message.value) "write offset update moves back";
    wo_seen := message.value;
  case REWIND:
    wo_seen := offset_min(wo_seen, message.value);
    acked := offset_min(acked, message.value);
    if offset_ahead(drain_offset, message.value) then
      drain_offset := message.value;
      if in_flight() > 0 then
        cover "rewind behind reads in flight" true;
        if VARIANT != 1 then
          hold := true;
        end;
      elsif VARIANT = 7 then
        hold := true;
      end;
    end;
  case REWIND_READ:
    assert !rewind_pending & !rewind_data_valid "second rewind read";
    rewind_pending := true;
    rewind_limit := message.value;
  case WORD_HOLD:
    -- an update that also says that the program's word is held
    assert !offset_ahead(wo_seen, message.value) "write offset update moves back";
    wo_seen := message.value;
    word_hold := VARIANT != 10;
  case WORD_FREE:
    word_hold := false;
  end;
end;

-- The rewind read goes first and is served in one step, since nothing else
-- reads the word while the packer waits.
rule "rewind read"
  rewind_pending
==>
var
  last : offset_t;
begin
  last := previous_offset(rewind_limit);
  if word_of(tracked) = word_of(rewind_limit) & in_range(tracked, word_start(word_of(rewind_limit)), last) then
    if isundefined(slot_word) then
      rewind_data := STALE;
    elsif slot_word = word_of(rewind_limit) & !isundefined(slot_byte) then
      rewind_data := slot_byte;
    else
      rewind_data := STALE;
    end;
  end;
  rewind_pending := false;
  undefine rewind_limit;
  rewind_data_valid := true;
end;

rule "drain issues a read"
  !rewind_pending & !hold & !word_hold & !read.valid & offset_ahead(wo_seen, drain_offset)
==>
var
  last : offset_t;
begin
  last := (word_start(word_of(drain_offset)) + WORD_BYTES - 1) % OFFSETS;
  if offset_ahead(last, previous_offset(wo_seen)) then
    last := previous_offset(wo_seen);
  end;
  if drain_offset % WORD_BYTES != 0 then
    cover "read starts inside a word" true;
  end;
  read.valid := true;
  read.word := word_of(drain_offset);
  read.first := drain_offset;
  read.last := last;
  drain_offset := next_offset(last);
end;

-- The bank serves the read and the drain captures its data.
rule "bank serves the drain read"
  read.valid & !queued_valid
==>
begin
  queued.first := read.first;
  queued.last := read.last;
  if read.word = word_of(tracked) & in_range(tracked, read.first, read.last) then
    if isundefined(slot_word) then
      queued.data := STALE;
    elsif slot_word = read.word & !isundefined(slot_byte) then
      queued.data := slot_byte;
    else
      queued.data := STALE;
    end;
  end;
  queued_valid := true;
  if VARIANT = 2 then
    captured_word := word_of(next_offset(read.last));
  end;
  read.valid := false;
  undefine read.word;
  undefine read.first;
  undefine read.last;
end;

-- The memory writer takes a word whenever it likes.
rule "drain port transfer"
  queued_valid
==>
var
  entry : send_t;
  old_acked : offset_t;
begin
  entry := queued;
  undefine queued;
  queued_valid := false;
  assert in_range(entry.last, entry.first, (word_start(word_of(entry.first)) + WORD_BYTES - 1) % OFFSETS)
    "byte range leaves its word";
  if in_range(tracked, entry.first, entry.last) then
    if isundefined(entry.data) then
      writer_byte := STALE;
    else
      writer_byte := entry.data;
    end;
  end;
  old_acked := acked;
  if hold then
    cover "stale word sent after a rewind" true;
    if in_flight() = 0 then
      acked := drain_offset;
      hold := false;
    end;
  elsif offset_ahead(next_offset(entry.last), acked) then
    acked := next_offset(entry.last);
  end;
  check_acked_move(old_acked, acked);
end;

-- Checks on every state

invariant "acked bytes of complete units are good at the memory writer"
  !acked_covers_tracked() | (!isundefined(writer_byte) & writer_byte = GOOD);

invariant "release copy never ahead of the open word"
  !word_ahead(released, open_word);

invariant "drain never ahead of the written bytes"
  to_drain_count > 0
  | (!offset_ahead(drain_offset, wo_seen) & !offset_ahead(wo_seen, written));

liveness "rewind completes"
  !repair & !held;

liveness "drain catches up"
  acked = written & in_flight() = 0;
