-- Intake and issue pipeline model
--
-- Scope: cycle by cycle, two blocks of one extent-map set with two ways, one
-- band, three queue entries priced as one lane group, a media cache of three
-- blocks with the tail held at the cache start, and four events, each a
-- command, a firmware extent write through the intake gap or a firmware
-- band-pointer write.
-- Every intake decision is compared with a reference copy of the tables that
-- takes each command whole at acceptance, as the command model does.
-- The lane registers are reduced to how long each entry has been located and
-- how long since the last transfer or head update, which is exact for one
-- lane group.
-- Left out: rst_n, completion credits and cpl_ready (four commands never fill
-- the completion queue), seek prices (any lane may win at L4, which covers
-- every price), the running minimum across lane groups, the head-valid bit,
-- and data contents, which the command model checks.

const
  BLOCKS: 2;
  WAYS: 2;
  ENTRIES: 3;
  CACHE_START: 0;
  CACHE_END: 3;
  COMMANDS: 4;
  PASS_CYCLES: 3;

type
  Block: 0..BLOCKS-1;
  Length: 1..BLOCKS;
  Position: 0..BLOCKS;
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Pick: 0..ENTRIES;
  CacheBlock: CACHE_START..CACHE_END-1;
  CacheCount: 0..CACHE_END-CACHE_START;
  Opcode: enum { READ, WRITE, MOVE };
  Status: enum { DONE, RANGE, PARTIAL, MAP_FULL, CACHE_FULL, ORDER, NO_EXTENT };
  SlotKind: enum { EMPTY, COMMAND, FIRMWARE };
  Beat: enum { SINGLE, SOURCE, DESTINATION };
  Shape: 0..3;
  Age: 0..PASS_CYCLES;

  Extent: record
    valid: boolean;
    lba: Block;
    length: Length;
    cache: CacheBlock;
  end;
  ExtentSet: array [Way] of Extent;

  ExtentWrite: record
    valid: boolean;
    way: Way;
    value: Extent;
  end;

  PointerWrite: record
    valid: boolean;
    pointer: Position;
  end;

  Outcome: record
    status: Status;
    in_cache: boolean;
    cache: CacheBlock;
    way: Way;
  end;

  Slot: record
    kind: SlotKind;
    opcode: Opcode;
    lba: Block;
    length: Length;
    entry: Entry;
    captured: boolean;
    pointer: Position;
    reject: boolean;
    write: ExtentWrite;
    reference: Outcome;
  end;

  Candidate: record
    valid: boolean;
    located: boolean;
    opcode: Opcode;
    lba: Block;
    length: Length;
    at_pointer: boolean;
    located_for: Age;
    age: Entry;
    depends: array [Entry] of boolean;
  end;

  Offer: record
    valid: boolean;
    beat: Beat;
    entry: Entry;
    lba: Block;
    length: Length;
  end;

  Transfer: record
    valid: boolean;
    beat: Beat;
    lba: Block;
    length: Length;
  end;

var
  -- tables
  extent_array: ExtentSet;
  extent_landing: ExtentWrite;
  band_array: Position;
  band_landing_valid: boolean;
  band_landing: Position;
  append: CacheBlock;

  -- intake
  cmd_ready: boolean;
  firmware_pending: ExtentWrite;
  stage1: Slot;
  stage2: Slot;
  stage3: Slot;

  -- queue, pricing and issue
  entries: array [Entry] of Candidate;
  quiet_for: Age;
  winner_valid: boolean;
  winner: Entry;
  offer: Offer;
  transfer: Transfer;

  -- reference tables and counts
  reference_map: ExtentSet;
  reference_append: CacheBlock;
  reference_pointer: Position;
  accepted: 0..COMMANDS;
  recorded: 0..COMMANDS;
  extent_request: ExtentWrite;
  pointer_request: PointerWrite;
  events: 0..COMMANDS;
  draining: boolean;

-- Range helpers

function intersect(a_lba: Block; a_length: Length; b_lba: Block; b_length: Length): boolean;
begin
  return a_lba < b_lba + b_length & b_lba < a_lba + a_length;
end;

function conflict(a_opcode: Opcode; a_lba: Block; a_length: Length;
                  b_opcode: Opcode; b_lba: Block; b_length: Length): boolean;
begin
  return intersect(a_lba, a_length, b_lba, b_length) & (a_opcode != READ | b_opcode != READ);
end;

-- The tail is held at the cache start, so the free blocks run to the end.
function free_blocks(point: CacheBlock): CacheCount;
begin
  return CACHE_END - point;
end;

function following(block: CacheBlock): CacheBlock;
begin
  if block = CACHE_END - 1 then
    return CACHE_START;
  end;
  return block + 1;
end;

-- Firmware extent values: none, block 0, block 1, both blocks
function shape_extent(shape: Shape): Extent;
var extent: Extent;
begin
  undefine extent;
  extent.valid := shape != 0;
  if shape != 0 then
    extent.lba := (shape = 2 ? 1 : 0);
    extent.length := (shape = 3 ? 2 : 1);
    extent.cache := CACHE_START;
  end;
  return extent;
end;

function shape_overlaps(shape: Shape; extent: Extent): boolean;
var value: Extent;
begin
  value := shape_extent(shape);
  return value.valid & extent.valid & intersect(value.lba, value.length, extent.lba, extent.length);
end;

-- Lookup shared by intake and the reference

function resolve(map: ExtentSet; point: CacheBlock; pointer: Position;
                 chain_end: boolean; duplicate: boolean;
                 opcode: Opcode; lba: Block; length: Length): Outcome;
var
  outcome: Outcome;
  hit: boolean;
  overlap: boolean;
  start: CacheBlock;
  needed: 0..2*(CACHE_END-CACHE_START);
begin
  undefine outcome;
  outcome.status := DONE;
  hit := false;
  overlap := false;
  for w: Way do
    if map[w].valid & intersect(lba, length, map[w].lba, map[w].length) then
      overlap := true;
      if opcode = READ & map[w].lba <= lba & lba + length <= map[w].lba + map[w].length then
        hit := true;
        outcome.way := w;
      end;
      if opcode != READ & map[w].lba = lba & map[w].length = length then
        hit := true;
        outcome.way := w;
      end;
    end;
  end;

  if lba + length > BLOCKS then
    outcome.status := RANGE;
  elsif opcode = READ then
    if overlap & !hit then
      outcome.status := PARTIAL;
    else
      outcome.in_cache := hit;
      if hit then
        outcome.cache := map[outcome.way].cache + (lba - map[outcome.way].lba);
      end;
    end;
  elsif opcode = WRITE then
    if overlap & !hit then
      outcome.status := PARTIAL;
    elsif !hit then
      if map[0].valid & map[1].valid then
        outcome.status := MAP_FULL;
      elsif map[0].valid then
        outcome.way := 1;
      else
        outcome.way := 0;
      end;
    end;
    if outcome.status = DONE then
      if point + length <= CACHE_END then
        start := point;
        needed := length;
      else
        start := CACHE_START;
        needed := (CACHE_END - point) + length;
      end;
      if needed >= free_blocks(point) then
        outcome.status := CACHE_FULL;
        undefine outcome.way;
      else
        outcome.in_cache := true;
        outcome.cache := start;
      end;
    end;
  else
    if !hit then
      outcome.status := NO_EXTENT;
    elsif !(lba = pointer | chain_end) | duplicate then
      outcome.status := ORDER;
      undefine outcome.way;
    else
      outcome.in_cache := true;
      outcome.cache := map[outcome.way].cache;
    end;
  end;
  if outcome.status != DONE then
    undefine outcome.in_cache;
    undefine outcome.cache;
    undefine outcome.way;
  end;
  return outcome;
end;

function next_append(outcome: Outcome; length: Length): CacheBlock;
var last: CacheBlock;
begin
  last := outcome.cache + length - 1;
  return following(last);
end;

-- Queue state helpers

function rejected_entry(e: Entry): boolean;
begin
  return (stage2.kind = COMMAND & stage2.entry = e & stage2.reference.status != DONE)
       | (stage3.kind = COMMAND & stage3.entry = e & stage3.reject);
end;

function eligible(e: Entry): boolean;
begin
  if !entries[e].valid | !entries[e].located then
    return false;
  end;
  for f: Entry do
    if entries[e].depends[f] then
      return false;
    end;
  end;
  return entries[e].opcode != MOVE | entries[e].at_pointer;
end;

-- A lane result reaches L4 three cycles after its L1 snapshot. It counts
-- when the entry was located at the snapshot, and an entry reallocated since
-- then cannot be located again so soon.
function acceptable(e: Entry): boolean;
begin
  return eligible(e) & entries[e].located_for = PASS_CYCLES;
end;

function move_in_flight(): boolean;
begin
  if stage1.kind = COMMAND & stage1.opcode = MOVE then
    return true;
  end;
  if offer.valid & offer.beat = DESTINATION then
    return true;
  end;
  if transfer.valid & transfer.beat = SOURCE then
    return true;
  end;
  for e: Entry do
    if entries[e].valid & entries[e].opcode = MOVE then
      return true;
    end;
  end;
  return false;
end;

function in_flight(): 0..COMMANDS+ENTRIES;
var count: 0..COMMANDS+ENTRIES;
begin
  count := 0;
  if stage1.kind = COMMAND then
    count := count + 1;
  end;
  for e: Entry do
    if entries[e].valid then
      count := count + 1;
    end;
  end;
  if offer.valid & offer.beat = DESTINATION then
    count := count + 1;
  end;
  if transfer.valid & transfer.beat != SOURCE then
    count := count + 1;
  end;
  return count;
end;

function idle(): boolean;
begin
  return stage1.kind = EMPTY & stage2.kind = EMPTY & stage3.kind = EMPTY
       & !firmware_pending.valid & !offer.valid & !transfer.valid
       & (forall e: Entry do !entries[e].valid end);
end;

-- One clock cycle. Every decision reads the state at the start of the
-- cycle, and the registers are written after all of them.

procedure clock(offered: boolean; opcode: Opcode; lba: Block; length: Length;
                iss_ready: boolean; head_valid: boolean; pick: Pick);
var
  firmware_pointer: boolean;
  pointer_value: Position;
  accepting: boolean;
  moving: boolean;
  moved: Entry;
  rejecting: boolean;
  rejected: Entry;
  locating: boolean;
  located: Entry;
  at_pointer: boolean;
  allocating: boolean;
  allocated: Entry;
  row: array [Entry] of boolean;
  broadcast: boolean;
  broadcast_value: Position;
  presented: ExtentWrite;
  view: ExtentSet;
  pointer: Position;
  chain_end: boolean;
  duplicate: boolean;
  outcome: Outcome;
  reference: Outcome;
  next_append_point: CacheBlock;
  next1: Slot;
  next2: Slot;
  next3: Slot;
  bypass_entry: Entry;
  count: 0..ENTRIES+2;
  stale: boolean;
  next_offer: Offer;
  next_transfer: Transfer;
begin
  accepting := offered & cmd_ready;
  firmware_pointer := pointer_request.valid;
  if firmware_pointer then
    pointer_value := pointer_request.pointer;
  end;

  -- take the offer
  moving := false;
  undefine next_transfer;
  next_transfer.valid := false;
  if offer.valid & iss_ready then
    next_transfer.valid := true;
    next_transfer.beat := offer.beat;
    if offer.beat = DESTINATION then
      next_transfer.lba := offer.lba;
      next_transfer.length := offer.length;
    else
      moved := offer.entry;
      moving := true;
      assert entries[moved].valid & entries[moved].located "offer holds a freed or reallocated entry";
      assert eligible(moved) "offered entry is not eligible";
      for f: Entry do
        if f != moved & entries[f].valid & !rejected_entry(f) & entries[f].age < entries[moved].age
           & conflict(entries[moved].opcode, entries[moved].lba, entries[moved].length,
                      entries[f].opcode, entries[f].lba, entries[f].length) then
          error "command issued ahead of an earlier overlapping command";
        end;
      end;
      if offer.beat = SOURCE then
        assert entries[moved].lba = reference_pointer "move issued off the band write pointer";
        next_transfer.lba := entries[moved].lba;
        next_transfer.length := entries[moved].length;
      end;
    end;
  end;

  -- write the band pointer of last cycle's source beat, or a firmware pointer
  broadcast := false;
  if transfer.valid & transfer.beat = SOURCE then
    broadcast := true;
    broadcast_value := transfer.lba + transfer.length;
  end;
  if firmware_pointer then
    assert !broadcast "firmware pointer write meets an issue update";
    broadcast := true;
    broadcast_value := pointer_value;
  end;

  -- present the cycle-3 extent write
  undefine presented;
  presented.valid := false;
  if stage3.kind = FIRMWARE | (stage3.kind = COMMAND & stage3.write.valid) then
    presented := stage3.write;
  end;

  -- decide cycle 2 with forwarding from the writes of cycles 3 and 4
  next_append_point := append;
  undefine next3;
  next3.kind := EMPTY;
  if stage2.kind = FIRMWARE then
    next3 := stage2;
  elsif stage2.kind = COMMAND then
    view := extent_array;
    if extent_landing.valid then
      view[extent_landing.way] := extent_landing.value;
    end;
    if presented.valid then
      view[presented.way] := presented.value;
    end;
    pointer := band_array;
    if stage2.opcode = MOVE & stage2.captured then
      pointer := stage2.pointer;
    end;
    if broadcast then
      pointer := broadcast_value;
    end;
    chain_end := false;
    duplicate := false;
    for f: Entry do
      if f != stage2.entry & entries[f].valid & entries[f].opcode = MOVE
         & !(stage3.kind = COMMAND & stage3.entry = f & stage3.reject) then
        if entries[f].lba + entries[f].length = stage2.lba then
          chain_end := true;
        end;
        if entries[f].lba = stage2.lba then
          duplicate := true;
        end;
      end;
    end;
    outcome := resolve(view, append, pointer, chain_end, duplicate, stage2.opcode, stage2.lba, stage2.length);

    assert outcome.status = stage2.reference.status "intake status differs from the command order";
    if outcome.status = DONE then
      assert outcome.in_cache = stage2.reference.in_cache "intake location differs from the command order";
      if outcome.in_cache then
        assert outcome.cache = stage2.reference.cache "intake cache address differs from the command order";
      end;
      if stage2.opcode != READ then
        assert outcome.way = stage2.reference.way "intake chose another way than the command order";
      end;
    end;

    next3 := stage2;
    undefine next3.captured;
    undefine next3.pointer;
    undefine next3.reference;
    next3.reject := outcome.status != DONE;
    undefine next3.write;
    next3.write.valid := false;
    if outcome.status = DONE & stage2.opcode = WRITE then
      next3.write.valid := true;
      next3.write.way := outcome.way;
      next3.write.value.valid := true;
      next3.write.value.lba := stage2.lba;
      next3.write.value.length := stage2.length;
      next3.write.value.cache := outcome.cache;
      next_append_point := next_append(outcome, stage2.length);
    end;
    if outcome.status = DONE & stage2.opcode = MOVE then
      next3.write.valid := true;
      next3.write.way := outcome.way;
      undefine next3.write.value;
      next3.write.value.valid := false;
      next3.pointer := pointer;
    end;
  end;

  -- finish cycle 3: reject, or locate and compare the band pointer
  rejecting := false;
  locating := false;
  if stage3.kind = COMMAND then
    if stage3.reject then
      rejecting := true;
      rejected := stage3.entry;
    else
      locating := true;
      located := stage3.entry;
      if stage3.opcode = MOVE then
        pointer := stage3.pointer;
        if broadcast then
          pointer := broadcast_value;
        end;
        at_pointer := stage3.lba = pointer;
      end;
    end;
  end;

  -- allocate the cycle-1 entry and build its row
  allocating := stage1.kind = COMMAND;
  undefine next2;
  next2.kind := EMPTY;
  if stage1.kind = FIRMWARE then
    next2 := stage1;
  elsif allocating then
    assert exists e: Entry do !entries[e].valid end "no free entry for an accepted command";
    allocated := ENTRIES - 1;
    for e := ENTRIES - 1 to 0 by -1 do
      if !entries[e].valid then
        allocated := e;
      end;
    end;
    for f: Entry do
      row[f] := entries[f].valid & !(moving & f = moved) & !(rejecting & f = rejected)
        & conflict(stage1.opcode, stage1.lba, stage1.length,
                   entries[f].opcode, entries[f].lba, entries[f].length);
    end;
    next2 := stage1;
    next2.entry := allocated;
    if stage1.opcode = MOVE then
      next2.captured := broadcast;
      if broadcast then
        next2.pointer := broadcast_value;
      end;
    end;
  end;

  -- a pass is stale when a transfer or head update fell between its L1 and L4
  stale := quiet_for < PASS_CYCLES | next_transfer.valid | head_valid;

  -- load, hold or withdraw the offer
  count := 0;
  bypass_entry := 0;
  for e: Entry do
    if eligible(e) then
      count := count + 1;
      bypass_entry := e;
    end;
  end;
  next_offer := offer;
  if next_transfer.valid then
    undefine next_offer;
    next_offer.valid := false;
    if offer.beat = SOURCE then
      next_offer.valid := true;
      next_offer.beat := DESTINATION;
      next_offer.lba := next_transfer.lba;
      next_offer.length := next_transfer.length;
    end;
  elsif offer.valid & offer.beat = DESTINATION then
    next_offer := offer;
  elsif head_valid then
    undefine next_offer;
    next_offer.valid := false;
  elsif count = 1 then
    undefine next_offer;
    next_offer.valid := true;
    next_offer.entry := bypass_entry;
    next_offer.beat := (entries[bypass_entry].opcode = MOVE ? SOURCE : SINGLE);
  elsif winner_valid then
    undefine next_offer;
    next_offer.valid := true;
    next_offer.entry := winner;
    next_offer.beat := (entries[winner].opcode = MOVE ? SOURCE : SINGLE);
  end;

  -- resolve the arriving command against the reference tables, after this cycle's issue
  undefine next1;
  next1.kind := EMPTY;
  if firmware_pending.valid then
    next1.kind := FIRMWARE;
    next1.write := firmware_pending;
  elsif accepting then
    chain_end := false;
    duplicate := false;
    for f: Entry do
      if entries[f].valid & entries[f].opcode = MOVE & !(moving & f = moved) & !rejected_entry(f) then
        if entries[f].lba + entries[f].length = lba then
          chain_end := true;
        end;
        if entries[f].lba = lba then
          duplicate := true;
        end;
      end;
    end;
    if stage1.kind = COMMAND & stage1.opcode = MOVE & stage1.reference.status = DONE then
      if stage1.lba + stage1.length = lba then
        chain_end := true;
      end;
      if stage1.lba = lba then
        duplicate := true;
      end;
    end;
    if moving & offer.beat = SOURCE then
      pointer := entries[moved].lba + entries[moved].length;
    else
      pointer := reference_pointer;
    end;
    if firmware_pointer then
      pointer := pointer_value;
    end;
    reference := resolve(reference_map, reference_append, pointer, chain_end, duplicate, opcode, lba, length);
    next1.kind := COMMAND;
    next1.opcode := opcode;
    next1.lba := lba;
    next1.length := length;
    next1.reference := reference;
  end;

  -- commit the queue: free, locate, broadcast, allocate
  for e: Entry do
    if (moving & e = moved) | (rejecting & e = rejected) then
      for f: Entry do
        if entries[f].valid & f != e then
          entries[f].depends[e] := false;
          if entries[f].age > entries[e].age then
            entries[f].age := entries[f].age - 1;
          end;
        end;
      end;
      undefine entries[e];
      entries[e].valid := false;
    end;
  end;
  for e: Entry do
    if entries[e].valid & entries[e].located & entries[e].located_for < PASS_CYCLES then
      entries[e].located_for := entries[e].located_for + 1;
    end;
  end;
  if broadcast then
    for e: Entry do
      if entries[e].valid & entries[e].located & entries[e].opcode = MOVE then
        entries[e].at_pointer := entries[e].lba = broadcast_value;
      end;
    end;
  end;
  if locating then
    entries[located].located := true;
    entries[located].located_for := 0;
    if entries[located].opcode = MOVE then
      entries[located].at_pointer := at_pointer;
    end;
  end;
  if allocating then
    entries[allocated].valid := true;
    entries[allocated].located := false;
    undefine entries[allocated].located_for;
    entries[allocated].opcode := stage1.opcode;
    entries[allocated].lba := stage1.lba;
    entries[allocated].length := stage1.length;
    entries[allocated].depends := row;
    entries[allocated].age := 0;
    for f: Entry do
      if f != allocated & entries[f].valid then
        entries[allocated].age := entries[allocated].age + 1;
      end;
    end;
  end;

  -- commit the pass state, the winner and the offer
  if next_transfer.valid | head_valid then
    quiet_for := 0;
  elsif quiet_for < PASS_CYCLES then
    quiet_for := quiet_for + 1;
  end;
  winner_valid := pick != ENTRIES & !stale;
  undefine winner;
  if winner_valid then
    winner := pick;
  end;
  offer := next_offer;

  -- commit the records
  if (transfer.valid & transfer.beat != SOURCE) | rejecting then
    assert recorded < accepted "more records than accepted commands";
    recorded := recorded + 1;
  end;
  if transfer.valid & transfer.beat != SOURCE & rejecting then
    assert recorded < accepted "more records than accepted commands";
    recorded := recorded + 1;
  end;
  transfer := next_transfer;

  -- commit the tables: land last cycle's writes and register this cycle's
  if extent_landing.valid then
    extent_array[extent_landing.way] := extent_landing.value;
  end;
  extent_landing := presented;
  if band_landing_valid then
    band_array := band_landing;
  end;
  band_landing_valid := broadcast;
  undefine band_landing;
  if broadcast then
    band_landing := broadcast_value;
  end;
  append := next_append_point;

  -- commit the reference tables in the order issue, firmware, acceptance
  if next_transfer.valid & next_transfer.beat = SOURCE then
    reference_pointer := next_transfer.lba + next_transfer.length;
  end;
  if firmware_pointer then
    reference_pointer := pointer_value;
  end;
  if next1.kind = FIRMWARE then
    reference_map[next1.write.way] := next1.write.value;
    undefine firmware_pending;
    firmware_pending.valid := false;
  elsif next1.kind = COMMAND then
    accepted := accepted + 1;
    events := events + 1;
    if reference.status = DONE & opcode = WRITE then
      reference_map[reference.way].valid := true;
      reference_map[reference.way].lba := lba;
      reference_map[reference.way].length := length;
      reference_map[reference.way].cache := reference.cache;
      reference_append := next_append(reference, length);
    end;
    if reference.status = DONE & opcode = MOVE then
      undefine reference_map[reference.way];
      reference_map[reference.way].valid := false;
    end;
  end;

  -- queue a firmware extent write, which takes the next intake cycle as its gap
  if extent_request.valid then
    firmware_pending := extent_request;
    undefine extent_request;
    extent_request.valid := false;
  end;
  undefine pointer_request;
  pointer_request.valid := false;

  -- register cmd_ready, counting the commands in cycles 0 and 1 but no entry freed now
  count := 0;
  for e: Entry do
    if entries[e].valid | (moving & e = moved) | (rejecting & e = rejected) then
      count := count + 1;
    end;
  end;
  if allocating then
    count := count - 1;
  end;
  if stage1.kind = COMMAND then
    count := count + 1;
  end;
  if accepting then
    count := count + 1;
  end;
  cmd_ready := count < ENTRIES & !firmware_pending.valid;

  stage1 := next1;
  stage2 := next2;
  stage3 := next3;
end;

-- Invariants

invariant "an extent way holds one extent"
  forall v: Way do forall w: Way do
    (v != w & extent_array[v].valid & extent_array[w].valid)
      -> !intersect(extent_array[v].lba, extent_array[v].length, extent_array[w].lba, extent_array[w].length)
  end end;

invariant "a queue entry holds one command"
  forall e: Entry do forall f: Entry do
    (e != f & entries[e].valid & entries[f].valid) -> entries[e].age != entries[f].age
  end end;

invariant "a dependency points at an older valid entry"
  forall e: Entry do forall f: Entry do
    (entries[e].valid & entries[e].depends[f]) -> (entries[f].valid & entries[f].age < entries[e].age)
  end end;

invariant "every accepted command gets one record"
  accepted = recorded + in_flight();

invariant "the extent map settles to the command order"
  (stage1.kind = EMPTY & stage2.kind = EMPTY & stage3.kind = EMPTY & !extent_landing.valid & !firmware_pending.valid)
  -> forall w: Way do
       extent_array[w].valid = reference_map[w].valid
       & (extent_array[w].valid ->
           (extent_array[w].lba = reference_map[w].lba & extent_array[w].length = reference_map[w].length
            & extent_array[w].cache = reference_map[w].cache))
     end;

invariant "the band pointer settles to the command order"
  (!transfer.valid & !band_landing_valid) -> band_array = reference_pointer;

invariant "the append point settles to the command order"
  (stage1.kind = EMPTY & stage2.kind = EMPTY) -> append = reference_append;

-- While draining, no command or head update arrives and iss_ready is held high.
liveness "the queue drains when the formatter takes every offer"
  !draining | idle();

-- Initial state

startstate
begin
  for w: Way do
    undefine extent_array[w];
    extent_array[w].valid := false;
    undefine reference_map[w];
    reference_map[w].valid := false;
  end;
  undefine extent_landing;
  extent_landing.valid := false;
  band_array := 0;
  band_landing_valid := false;
  undefine band_landing;
  append := CACHE_START;
  cmd_ready := true;
  undefine firmware_pending;
  firmware_pending.valid := false;
  undefine stage1;
  stage1.kind := EMPTY;
  undefine stage2;
  stage2.kind := EMPTY;
  undefine stage3;
  stage3.kind := EMPTY;
  for e: Entry do
    undefine entries[e];
    entries[e].valid := false;
  end;
  quiet_for := PASS_CYCLES;
  winner_valid := false;
  undefine winner;
  undefine offer;
  offer.valid := false;
  undefine transfer;
  transfer.valid := false;
  reference_append := CACHE_START;
  reference_pointer := 0;
  accepted := 0;
  recorded := 0;
  undefine extent_request;
  extent_request.valid := false;
  undefine pointer_request;
  pointer_request.valid := false;
  events := 0;
  draining := false;
end;

-- Clock with every input choice. Unused inputs are pinned to one value.

ruleset offered: boolean; opcode: Opcode; lba: Block; length: Length;
        iss_ready: boolean; head_valid: boolean; pick: Pick do
  rule "clock"
    (offered -> (cmd_ready & !draining & events < COMMANDS
                 & !(extent_request.valid & extent_request.value.valid)))
    & (!offered -> (opcode = READ & lba = 0 & length = 1))
    & (draining -> (iss_ready & !head_valid))
    & (pick = ENTRIES -> !exists e: Entry do acceptable(e) end)
    & (pick != ENTRIES -> acceptable(pick))
  ==>
  begin
    clock(offered, opcode, lba, length, iss_ready, head_valid, pick);
  end;
end;

-- Firmware requests reach the clock domain before the next edge. Firmware
-- writes a valid extent only with intake held off, and may invalidate one at
-- any time.

ruleset way: Way; shape: Shape do
  rule "request firmware extent write"
    !draining & events < COMMANDS & !extent_request.valid & !firmware_pending.valid
    & (shape = 0 | (shape = 1 & way = 1))
    & forall w: Way do w = way | !shape_overlaps(shape, reference_map[w]) end
  ==>
  begin
    events := events + 1;
    extent_request.valid := true;
    extent_request.way := way;
    extent_request.value := shape_extent(shape);
  end;
end;

-- Firmware rewrites a band pointer only while none of its moves is outstanding.
ruleset pointer: Position do
  rule "request firmware band-pointer write"
    !draining & events < COMMANDS & !pointer_request.valid & !move_in_flight()
  ==>
  begin
    events := events + 1;
    pointer_request.valid := true;
    pointer_request.pointer := pointer;
  end;
end;

rule "start draining"
  !draining
==>
begin
  draining := true;
end;
