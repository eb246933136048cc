-- Cycle model of one program's bank pipeline: write buses, staging, forwarding,
-- arbitration, the drain's read pipeline and the rewind read.
-- Each rule firing is one core_clk cycle, with the design's registers. One bank
-- slot is tracked, and each copy of its word is marked new or old.

const
  BANKS : 2;
  ROWS : 2;
  RING_WORDS : 4;
  WORD_BYTES : 2;
  OFFSETS : 32;
  WORDS : 16;
  HALF_OFFSETS : 16;
  HALF_WORDS : 8;
  MAX_UNIT : 9;
  STREAM_END : 10;
  REFUSAL_BOUND : 2;
  REWIND_BOUND : 7;

  -- 0 is the design; each other value breaks one rule (see model.mk)
  VARIANT : 0;

type
  offset_t : 0..OFFSETS-1;
  word_t : 0..WORDS-1;
  bank_t : 0..BANKS-1;
  row_t : 0..ROWS-1;
  byte_count_t : 0..WORD_BYTES;
  copy_t : enum { NEW, OLD };
  packer_state_t : enum { DROPPING, IN_UNIT };
  read_tag_t : enum { DRAIN_TAG, REWIND_TAG, OTHER_TAG };

  beat_t : record
    valid : boolean;
    discontinuity : boolean;
    boundary : boolean;
    bytes : byte_count_t;
    packet_end : boolean;
  end;

  write_t : record
    valid : boolean;
    row : row_t;
    word : word_t;
  end;

  entry_t : record
    valid : boolean;
    row : row_t;
    data : copy_t;
  end;

  -- full says that a drain read reaches the end of its word. stale marks a
  -- drain read issued before a rewind whose whole word lies at or past the
  -- rewind point, so that it carries only discarded bytes.
  read_t : record
    valid : boolean;
    tag : read_tag_t;
    word : word_t;
    full : boolean;
    stale : boolean;
  end;

var
  tracked_bank : bank_t;
  tracked_row : row_t;
  shadow_word : word_t;

  -- packer
  packer_state : packer_state_t;
  packed : offset_t;
  written : offset_t;
  unit_start : offset_t;
  open_word : word_t;
  released : word_t;
  rewound : boolean;
  rewound_word : word_t;
  arrival_allowed : boolean;
  skid : beat_t;
  stage : beat_t;
  scanner : beat_t;
  front_advance : boolean;
  write_bus : array [bank_t] of write_t;
  wo_update_valid : boolean;
  wo_update_value : offset_t;
  rewind_valid : boolean;
  rewind_value : offset_t;
  rewind_read : read_t;
  recent_writes : array [bank_t] of array [0..1] of boolean;
  rewind_wait : 0..REWIND_BOUND;

  -- read of the word holding S, out while repair is true. held says that a
  -- word filled before its data came back, and word_hold that the drain may
  -- read nothing of the program.
  repair : boolean;
  repair_word : word_t;
  held : boolean;
  held_word : word_t;
  word_hold : boolean;
  held_bus : array [bank_t] of boolean;
  held_recent : array [bank_t] of array [0..1] of boolean;

  -- banks
  staged : array [bank_t] of array [0..1] of entry_t;
  sram_copy : copy_t;

  -- drain engine
  drain_offset : offset_t;
  wo_seen : offset_t;
  rewind_seen : boolean;
  hold : boolean;
  release_valid : boolean;
  release_word : word_t;
  rewind_request : read_t;
  rewind_needed : boolean;
  request : read_t;
  refusals : 0..REFUSAL_BOUND+1;
  bank_stage : read_t;
  sram_stage : read_t;
  output_stage : read_t;

  -- outputs the packer builds during a cycle, undefined between cycles
  next_write_bus : array [bank_t] of write_t;
  next_rewind_read : read_t;
  next_wo_update : boolean;
  next_rewind : boolean;

-- Offsets and words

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

function word_of(a : offset_t) : word_t;
begin
  return (a / WORD_BYTES) % WORDS;
end;

function word_ahead(a : word_t; b : word_t) : boolean;
begin
  return (a + WORDS - b) % WORDS >= 1 & (a + WORDS - b) % WORDS < HALF_WORDS;
end;

function word_min(a : word_t; b : word_t) : word_t;
begin
  if word_ahead(a, b) then
    return b;
  end;
  return a;
end;

function bank_of(w : word_t) : bank_t;
begin
  return w % BANKS;
end;

function row_of(w : word_t) : row_t;
begin
  return (w / BANKS) % ROWS;
end;

function tracked_word(w : word_t) : boolean;
begin
  return bank_of(w) = tracked_bank & row_of(w) = tracked_row;
end;

-- Ring full counts from the released word. A released word ahead of the
-- word, as a stale one can be for a cycle after a rewind, reads as negative
-- and never as full.
function fits(w : word_t) : boolean;
begin
  return (w + WORDS - released) % WORDS < RING_WORDS
    | (w + WORDS - released) % WORDS >= HALF_WORDS;
end;

function drain_reads_in_flight() : boolean;
begin
  return request.valid & request.tag = DRAIN_TAG
    | bank_stage.valid & bank_stage.tag = DRAIN_TAG
    | sram_stage.valid & sram_stage.tag = DRAIN_TAG
    | output_stage.valid & output_stage.tag = DRAIN_TAG;
end;

procedure clear_beat(var beat : beat_t);
begin
  beat.valid := false;
  undefine beat.discontinuity;
  undefine beat.boundary;
  undefine beat.bytes;
  undefine beat.packet_end;
end;

procedure clear_read(var read : read_t);
begin
  read.valid := false;
  undefine read.tag;
  undefine read.word;
  undefine read.full;
  undefine read.stale;
end;

-- Only the grant looks at stale, so a read past its grant keeps no mark.
procedure mark_stale(var read : read_t; start : offset_t; granted : boolean);
begin
  if read.valid then
    if read.tag = DRAIN_TAG
       & !offset_ahead(start, (read.word * WORD_BYTES) % OFFSETS) then
      if !granted then
        read.stale := true;
      end;
      cover "stale read in flight at a rewind" true;
    end;
  end;
end;

procedure clear_write(var write : write_t);
begin
  write.valid := false;
  undefine write.row;
  undefine write.word;
end;

procedure clear_entry(var entry : entry_t);
begin
  entry.valid := false;
  undefine entry.row;
  undefine entry.data;
end;

procedure commit_oldest(b : bank_t);
begin
  if b = tracked_bank & staged[b][0].row = tracked_row then
    sram_copy := staged[b][0].data;
  end;
  staged[b][0] := staged[b][1];
  clear_entry(staged[b][1]);
end;

-- Bank port of one bank for one cycle. Returns true when the read is refused.
function bank_cycle(b : bank_t) : boolean;
var
  refused : boolean;
  forwarded : copy_t;
  slot : boolean;
begin
  refused := false;

  -- A write to the tracked slot makes every older copy old.
  if write_bus[b].valid & b = tracked_bank & write_bus[b].row = tracked_row then
    for i : 0..1 do
      if staged[b][i].valid then
        if staged[b][i].row = tracked_row then
          staged[b][i].data := OLD;
        end;
      end;
    end;
    if !isundefined(sram_copy) then
      sram_copy := OLD;
    end;
    if !isundefined(shadow_word) then
      if word_ahead(write_bus[b].word, shadow_word) then
        assert word_ahead(word_of(drain_offset), shadow_word)
          & !(request.valid & request.tag = DRAIN_TAG & request.word = shadow_word)
          "packer overwrites a word the drain has not read";
      end;
    end;
    shadow_word := write_bus[b].word;
  end;

  if request.valid & bank_of(request.word) = b then
    if staged[b][1].valid & write_bus[b].valid & VARIANT != 3 then
      -- Both entries full and a write arriving: commit, refuse the read
      refused := true;
      cover "read refused" true;
      commit_oldest(b);
    else
      slot := tracked_word(request.word);
      if slot then
        if write_bus[b].valid & write_bus[b].row = tracked_row & VARIANT != 2 then
          forwarded := NEW;
          cover "read takes the arriving write" true;
        elsif VARIANT = 1 & staged[b][0].valid & staged[b][0].row = tracked_row then
          forwarded := staged[b][0].data;
        elsif staged[b][1].valid & staged[b][1].row = tracked_row then
          forwarded := staged[b][1].data;
          if staged[b][0].valid & staged[b][0].row = tracked_row then
            cover "both entries hold the read's word" true;
          end;
        elsif staged[b][0].valid & staged[b][0].row = tracked_row then
          forwarded := staged[b][0].data;
        elsif isundefined(sram_copy) then
          forwarded := OLD;
        else
          forwarded := sram_copy;
        end;
        if request.tag = DRAIN_TAG & !request.stale | request.tag = REWIND_TAG & rewind_needed then
          assert !isundefined(shadow_word) & shadow_word = request.word
            "read finds another word in the slot";
          assert forwarded = NEW "read returns an older write";
          cover "tracked slot read" true;
          if request.tag = REWIND_TAG then
            cover "rewind read of the tracked slot" true;
          end;
        end;
      end;
    end;
  elsif staged[b][0].valid then
    commit_oldest(b);
  end;

  if write_bus[b].valid then
    if !staged[b][0].valid then
      staged[b][0].valid := true;
      if b = tracked_bank then
        staged[b][0].row := write_bus[b].row;
      end;
      if b = tracked_bank & write_bus[b].row = tracked_row then
        staged[b][0].data := NEW;
      end;
    else
      assert !staged[b][1].valid "staging overflows";
      staged[b][1].valid := true;
      if b = tracked_bank then
        staged[b][1].row := write_bus[b].row;
      end;
      if b = tracked_bank & write_bus[b].row = tracked_row then
        staged[b][1].data := NEW;
      end;
    end;
  end;

  return refused;
end;

-- Packer actions

procedure issue_write(w : word_t; limit : offset_t);
begin
  assert !next_write_bus[bank_of(w)].valid "two writes to one bank in a cycle";
  next_write_bus[bank_of(w)].valid := true;
  -- Only the tracked bank compares rows, so the other bank's stay undefined.
  if bank_of(w) = tracked_bank then
    next_write_bus[bank_of(w)].row := row_of(w);
  end;
  if tracked_word(w) then
    next_write_bus[bank_of(w)].word := w;
  end;
  written := limit;
  next_wo_update := true;
end;

procedure start_repair(start : offset_t);
begin
  next_rewind_read.valid := true;
  next_rewind_read.tag := REWIND_TAG;
  next_rewind_read.word := word_of(start);
  undefine next_rewind_read.full;
  next_rewind_read.stale := false;
  repair := true;
  repair_word := word_of(start);
  rewind_wait := 0;
end;

-- Discard the unit in progress. The word holding its start is read back only
-- when the open word has moved past it and the drain has not released it. A
-- discard while a read is out or a word is held waits in the merge stage
-- here, which the design does not (see beat_waits).
procedure rewind();
var
  start : offset_t;
begin
  start := unit_start;
  next_rewind := true;
  rewind_value := start;
  mark_stale(request, start, false);
  mark_stale(bank_stage, start, true);
  mark_stale(sram_stage, start, true);
  mark_stale(output_stage, start, true);
  if open_word = word_of(start) then
    packer_state := DROPPING;
  elsif start % WORD_BYTES = 0 then
    open_word := word_of(start);
    packer_state := DROPPING;
  elsif word_ahead(released, word_of(start)) then
    cover "read-back skipped after the drain released the word" true;
    open_word := word_of(start);
    packer_state := DROPPING;
  else
    assert !repair & !held "second read";
    open_word := word_of(start);
    start_repair(start);
    packer_state := DROPPING;
  end;
  written := offset_min(written, start);
  packed := start;
  rewound := true;
  rewound_word := word_of(start);
end;

procedure packer_beat(beat : beat_t);
var
  done : boolean;
  count : byte_count_t;
begin
  done := false;
  if beat.discontinuity & packer_state = IN_UNIT then
    if packed != unit_start then
      cover "discontinuity discards stored bytes" true;
    end;
    rewind();
    done := true;
  end;

  if !done & beat.boundary then
    unit_start := packed;
    packer_state := IN_UNIT;
  end;

  if !done & packer_state = IN_UNIT then
    count := beat.bytes;
    while count > 0 do
      packed := (packed + 1) % OFFSETS;
      count := count - 1;
      if offset_distance(packed, unit_start) > RING_WORDS * WORD_BYTES then
        cover "unit longer than the ring" true;
      end;
      if packed % WORD_BYTES = 0 then
        if fits(open_word) & repair & open_word = repair_word then
          -- The word holding S filled before its data came back and stays in
          -- the packer until it is whole. The update goes out as usual, and
          -- the drain reads nothing of the program until the word is written.
          cover "word holding S fills before its data is back" true;
          assert !held "second held word";
          held := true;
          held_word := open_word;
          written := packed;
          next_wo_update := true;
          open_word := (open_word + 1) % WORDS;
        elsif fits(open_word) then
          issue_write(open_word, packed);
          open_word := (open_word + 1) % WORDS;
        else
          cover "overflow" true;
          rewind();
          count := 0;
        end;
      end;
    end;
  end;

  if !done & beat.packet_end & repair & open_word = repair_word then
    cover "packet end while the word holding S is read back" true;
  end;
  if !done & beat.packet_end & !(repair & open_word = repair_word)
     & packed % WORD_BYTES != 0 & written != packed then
    if fits(open_word) then
      issue_write(open_word, packed);
      cover "packet end writes the open word" true;
    elsif packer_state = IN_UNIT then
      cover "overflow at packet end" true;
      rewind();
    end;
  end;
end;

-- A beat waits in the merge stage while a read is out or a word is held if it
-- could discard, which the model leaves out, or if it fills the word of an
-- open read while another word is held, as the design's stage waits.
function beat_waits(beat : beat_t) : boolean;
var
  in_unit : boolean;
  completes : boolean;
begin
  in_unit := (packer_state = IN_UNIT | beat.boundary) & !beat.discontinuity;
  completes := in_unit & (packed % WORD_BYTES) + beat.bytes >= WORD_BYTES;
  if !repair & !held then
    return false;
  end;
  return beat.discontinuity & packer_state = IN_UNIT
    | in_unit & (completes | beat.packet_end) & (!fits(open_word) | !fits((open_word + 1) % WORDS))
    | completes & held & repair & open_word = repair_word;
end;

-- One core_clk cycle. The environment offers the next scanner beat, taken only
-- while front_advance is high, and says whether the drain FIFO has room.
procedure cycle(offered : beat_t; drain_room : boolean; other : boolean);
var
  end_next : boolean;
  held_bank : bank_t;
  refused : boolean;
  rewind_data : boolean;
  old_release_valid : boolean;
  old_release_word : word_t;
  arrival : beat_t;
  beat : beat_t;
  last : offset_t;
begin
  -- Banks
  refused := false;
  for b : bank_t do
    if bank_cycle(b) then
      refused := true;
    end;
  end;
  if refused then
    refusals := refusals + 1;
    assert refusals <= REFUSAL_BOUND "read refused too often";
    if refusals = REFUSAL_BOUND then
      cover "read refused twice in a row" true;
    end;
  else
    refusals := 0;
  end;

  -- Drain engine: messages registered by the packer last cycle
  rewind_data := output_stage.valid & output_stage.tag = REWIND_TAG;
  -- A word leaving the gather register releases its slot, unless its program
  -- is held after a rewind or the rewind is just arriving.
  old_release_valid := release_valid;
  if release_valid then
    old_release_word := release_word;
  else
    undefine old_release_word;
  end;
  release_valid := output_stage.valid & output_stage.tag = DRAIN_TAG
    & (VARIANT = 4 | !hold & !rewind_valid & !rewind_seen);
  if release_valid then
    if output_stage.full then
      release_word := (output_stage.word + 1) % WORDS;
    else
      release_word := output_stage.word;
    end;
  else
    undefine release_word;
  end;
  rewind_seen := rewind_valid;
  if wo_update_valid & VARIANT = 6 then
    assert !offset_ahead(wo_seen, wo_update_value) "write offset update moves back";
    wo_seen := wo_update_value;
  end;
  if rewind_valid then
    wo_seen := offset_min(wo_seen, rewind_value);
    rewind_needed := offset_ahead(rewind_value, drain_offset);
    if offset_ahead(drain_offset, rewind_value) then
      drain_offset := rewind_value;
      if drain_reads_in_flight() then
        hold := true;
        cover "drain held behind reads in flight" true;
      end;
    end;
  end;
  if wo_update_valid & VARIANT != 6 then
    assert !offset_ahead(wo_seen, wo_update_value) "write offset update moves back";
    wo_seen := wo_update_value;
  end;
  if rewind_read.valid then
    assert !rewind_request.valid "second rewind read";
    rewind_request := rewind_read;
    -- A read that waited behind a held word follows its rewind by some cycles.
    -- The drain cannot have passed its word, since the offsets it was sent
    -- stopped at the held word's AU start.
    if isundefined(rewind_needed) then
      rewind_needed := true;
    end;
  end;

  -- Read pipeline: grant on the drain's request register, which also
  -- addresses the SRAM, then the SRAM output, the bank's output register and
  -- the gather register
  output_stage := sram_stage;
  sram_stage := bank_stage;
  -- Another program's read ends at its grant here, since nothing checks its data.
  if request.valid & !refused & request.tag != OTHER_TAG then
    -- Past the grant only a drain read's word and full are read.
    bank_stage := request;
    undefine bank_stage.stale;
    if request.tag = REWIND_TAG then
      undefine bank_stage.word;
    end;
  else
    clear_read(bank_stage);
  end;
  if hold & !drain_reads_in_flight() then
    hold := false;
  end;
  if !(request.valid & refused) then
    if rewind_request.valid & !(VARIANT = 8 & drain_room & offset_ahead(wo_seen, drain_offset)) then
      request := rewind_request;
      clear_read(rewind_request);
    elsif drain_room & !hold & !word_hold
          & (offset_ahead(wo_seen, drain_offset)
             | VARIANT = 9 & offset_ahead((wo_seen + WORD_BYTES) % OFFSETS, drain_offset)) then
      request.valid := true;
      request.tag := DRAIN_TAG;
      request.word := word_of(drain_offset);
      request.full := true;
      request.stale := false;
      last := (word_of(drain_offset) * WORD_BYTES + WORD_BYTES) % OFFSETS;
      if offset_ahead(last, wo_seen) then
        last := wo_seen;
        request.full := false;
        cover "drain reads part of a word" true;
      end;
      drain_offset := last;
    elsif drain_room & other then
      -- A read for another program, which the drain's round robin can put on
      -- any bank. It goes to the tracked bank, in a row of another program.
      request.valid := true;
      request.tag := OTHER_TAG;
      request.word := tracked_bank + BANKS * ((tracked_row + 1) % ROWS);
      undefine request.full;
      undefine request.stale;
    else
      clear_read(request);
    end;
  end;

  -- Packer: rewind data, release, then at most one beat
  for b : bank_t do
    recent_writes[b][1] := recent_writes[b][0];
    recent_writes[b][0] := write_bus[b].valid;
    held_recent[b][1] := held_recent[b][0];
    held_recent[b][0] := held_bus[b];
    clear_write(next_write_bus[b]);
  end;
  next_wo_update := false;
  next_rewind := false;
  clear_read(next_rewind_read);

  -- A rewind pulls the released word back to the AU start one cycle later,
  -- together with a release that crosses the rewind on its way.
  if old_release_valid then
    released := old_release_word;
  end;
  if rewound then
    if VARIANT != 10 then
      released := word_min(released, rewound_word);
    end;
    rewound := false;
    undefine rewound_word;
  end;

  -- A beat the packer did not take stays in the scanner register, which loads
  -- again only after a cycle with front_advance high.
  if scanner.valid then
    arrival := scanner;
    clear_beat(scanner);
  elsif arrival_allowed & offered.valid then
    arrival := offered;
  else
    clear_beat(arrival);
  end;

  -- The word read back is placed in the cycle after it arrives.
  if rewind_data then
    assert repair "rewind data while no rewind is waiting";
    repair := false;
    undefine repair_word;
    undefine rewind_wait;
  elsif repair then
    assert rewind_wait < REWIND_BOUND "rewind read takes too long";
    rewind_wait := rewind_wait + 1;
  end;

  -- The merge stage takes its waiting beat first, then the skid entry, then
  -- the new beat, and a beat it cannot take goes into the skid entry.
  clear_beat(beat);
  if stage.valid then
    beat := stage;
    clear_beat(stage);
  elsif skid.valid then
    beat := skid;
    clear_beat(skid);
  elsif arrival.valid then
    beat := arrival;
    clear_beat(arrival);
  end;
  if arrival.valid then
    if !skid.valid then
      skid := arrival;
    else
      assert !front_advance "skid entry overflows";
      cover "beat held in the scanner register" true;
      scanner := arrival;
    end;
  end;

  if beat.valid & beat.boundary & repair then
    cover "boundary while the word holding S is read back" true;
  end;
  if beat.valid & beat_waits(beat) then
    cover "beat waits in the merge stage" true;
    stage := beat;
    clear_beat(beat);
  end;
  if beat.valid then
    packer_beat(beat);
  end;

  -- A whole held word goes out in a cycle that neither ends a packet nor comes
  -- right before one, with no write to its bank now or arriving now, and when
  -- the next beat does not fill a word of that bank. Then the drain may read
  -- the program again.
  end_next := stage.valid & stage.packet_end | skid.valid & skid.packet_end
    | scanner.valid & scanner.packet_end | arrival_allowed & offered.valid & offered.packet_end;
  for b : bank_t do
    held_bus[b] := false;
  end;
  if held & !(repair & repair_word = held_word) & !rewind_data then
    held_bank := bank_of(held_word);
    if !(beat.valid & beat.packet_end) & !end_next
       & !next_write_bus[held_bank].valid & !recent_writes[held_bank][0]
       & !(bank_of(open_word) = held_bank & packer_state = IN_UNIT) then
      next_write_bus[held_bank].valid := true;
      if held_bank = tracked_bank then
        next_write_bus[held_bank].row := row_of(held_word);
      end;
      if tracked_word(held_word) then
        next_write_bus[held_bank].word := held_word;
      end;
      held_bus[held_bank] := true;
      held := false;
      undefine held_word;
      cover "held word written" true;
    end;
  end;

  for b : bank_t do
    if next_write_bus[b].valid & recent_writes[b][0] then
      cover "bank written in consecutive cycles" true;
    end;
  end;

  -- Registers the packer drives into the next cycle
  write_bus := next_write_bus;
  undefine next_write_bus;

  -- The write history matters only behind two writes in a row to a bank, where
  -- the write-rate checks read it, so it is cleared elsewhere to merge states.
  for b : bank_t do
    if !write_bus[b].valid then
      recent_writes[b][0] := false;
    end;
    if !(write_bus[b].valid & recent_writes[b][0]) then
      recent_writes[b][1] := false;
      held_recent[b][0] := false;
      held_recent[b][1] := false;
    end;
  end;
  -- The update carries the write offset at the end of the cycle, after any
  -- rewind, and the drain applies a rewind of the same cycle first.
  wo_update_valid := next_wo_update | next_rewind;
  if wo_update_valid then
    wo_update_value := written;
  else
    undefine wo_update_value;
  end;
  rewind_valid := next_rewind;
  if !rewind_valid then
    undefine rewind_value;
  end;
  rewind_read := next_rewind_read;
  undefine next_rewind_read;
  word_hold := held;
  undefine next_wo_update;
  undefine next_rewind;
  if !rewind_request.valid & !(request.valid & request.tag = REWIND_TAG)
     & !(bank_stage.valid & bank_stage.tag = REWIND_TAG)
     & !(sram_stage.valid & sram_stage.tag = REWIND_TAG) & !rewind_read.valid then
    undefine rewind_needed;
  end;

  -- The scanner register loads only while front_advance is high, so the
  -- next cycle brings a beat only if it is high now.
  arrival_allowed := front_advance;
  -- Hold the front while the skid entry is in use, so that the one beat in
  -- flight always finds it free.
  front_advance := !skid.valid | VARIANT = 5;
end;

-- Reset. The tracked slot is bank 0 row 0, which words 0 and 4 share, so it is
-- reused within the stream bound. The other slots differ only by a shift of
-- the stream and were left out to keep the run short.
ruleset bank : 0..0; row : 0..0 do
  startstate "reset"
  begin
    tracked_bank := bank;
    tracked_row := row;
    undefine shadow_word;
    packer_state := DROPPING;
    packed := 0;
    written := 0;
    repair := false;
    undefine repair_word;
    held := false;
    undefine held_word;
    word_hold := false;
    unit_start := 0;
    open_word := 0;
    released := 0;
    rewound := false;
    undefine rewound_word;
    arrival_allowed := false;
    clear_beat(skid);
    clear_beat(stage);
    clear_beat(scanner);
    front_advance := true;
    for b : bank_t do
      clear_write(write_bus[b]);
      recent_writes[b][0] := false;
      recent_writes[b][1] := false;
      held_bus[b] := false;
      held_recent[b][0] := false;
      held_recent[b][1] := false;
      clear_entry(staged[b][0]);
      clear_entry(staged[b][1]);
    end;
    wo_update_valid := false;
    undefine wo_update_value;
    rewind_valid := false;
    undefine rewind_value;
    clear_read(rewind_read);
    undefine sram_copy;
    undefine rewind_wait;
    drain_offset := 0;
    wo_seen := 0;
    rewind_seen := false;
    hold := false;
    release_valid := false;
    undefine release_word;
    clear_read(rewind_request);
    undefine rewind_needed;
    clear_read(request);
    refusals := 0;
    clear_read(bank_stage);
    clear_read(sram_stage);
    clear_read(output_stage);
    undefine next_write_bus;
    undefine next_rewind_read;
    undefine next_wo_update;
    undefine next_rewind;
  end;
end;

-- Bytes the packer has still to take, counted against the model's bounds
function pending_bytes() : 0..3*WORD_BYTES;
var
  count : 0..3*WORD_BYTES;
begin
  count := 0;
  if skid.valid then
    count := count + skid.bytes;
  end;
  if stage.valid then
    count := count + stage.bytes;
  end;
  if scanner.valid then
    count := count + scanner.bytes;
  end;
  return count;
end;

function bytes_allowed(bytes : byte_count_t) : boolean;
begin
  return bytes = 0
    | packed + pending_bytes() + bytes <= STREAM_END
      & offset_distance(packed, unit_start) + pending_bytes() + bytes <= MAX_UNIT;
end;

-- One rule firing is one cycle, for every beat the scanner may offer and for
-- a drain FIFO with and without room. The design writes a held word only when
-- the scanner's next beat ends no packet, and a beat offered here is taken in
-- the same cycle, so the scanner offers no packet end right after that write. A discontinuity comes on a beat of its
-- own, a beat without payload or flags counts as no beat, and choices that
-- cannot matter are left out. A read of another program is offered only where
-- it meets a staged or arriving write at the tracked bank, since elsewhere it is
-- granted and changes nothing. It is also left out while a read-back is out, a
-- word is held or the drain is held after a rewind, to keep the run short. A
-- rewind read still meets a refused read in the request register, one of this
-- program or one of another program issued just before the discard.
ruleset valid : boolean; event : 0..2; bytes : byte_count_t; packet_end : boolean; drain_room : boolean;
        other : boolean do
  rule "cycle"
    (valid & arrival_allowed & bytes_allowed(bytes)
       & (event != 1 | bytes = 0 & !packet_end)
       & (event != 0 | bytes > 0 | packet_end)
     | !valid & event = 0 & bytes = 0 & !packet_end)
    & (drain_room | offset_ahead(wo_seen, drain_offset) | wo_update_valid)
    & (!other | drain_room & !repair & !held & !hold
                & (staged[tracked_bank][0].valid | write_bus[tracked_bank].valid))
    & !(valid & packet_end & exists b : bank_t do held_bus[b] endexists)
  ==>
  var
    offered : beat_t;
  begin
    offered.valid := valid;
    if valid then
      offered.discontinuity := event = 1;
      offered.boundary := event = 2;
      offered.bytes := bytes;
      offered.packet_end := packet_end;
    else
      undefine offered.discontinuity;
      undefine offered.boundary;
      undefine offered.bytes;
      undefine offered.packet_end;
    end;
    cycle(offered, drain_room, other);
  end;
end;

-- Environment: the packer writes a bank at most twice in any three cycles. The
-- merge's own writes are assumed to keep this, and a held word must keep it.
assume "at most two writes to a bank in three cycles"
  VARIANT = 7
  | forall b : bank_t do
      !(write_bus[b].valid & recent_writes[b][0] & recent_writes[b][1])
      | held_bus[b] | held_recent[b][0] | held_recent[b][1]
    end;

invariant "held word makes three writes to a bank in three cycles"
  forall b : bank_t do
    !(write_bus[b].valid & recent_writes[b][0] & recent_writes[b][1]
      & (held_bus[b] | held_recent[b][0] | held_recent[b][1]))
  end;

