-- Intake and issue pipeline model
--
-- Cycle by cycle, at the size of two blocks of one extent-map set with two
-- ways, one band, three queue entries priced as one lane group, a media cache
-- of three blocks with the tail held at the cache start, and four events. An
-- event is a command or a firmware extent write through the intake gap.
-- Every intake decision is compared with reference tables that take each
-- command whole at acceptance, as the command model does.
--
-- Left out:
--   rst_n and completion credits, because four commands cannot fill the
--     completion queue
--   firmware band-pointer writes, which take the broadcast path of the issue
--     update and are made only while no move of the band is outstanding
--   seek prices, because any acceptable lane may win at L4
--   the running minimum across lane groups, and the head-valid bit
--   commands that cross their region, because RANGE takes the cycle-2 path
--     of the other rejections
--   data contents, which the command model checks
--
-- The lane registers are reduced to how long each entry has been located and
-- how many cycles have passed since the last transfer or head update. For one
-- lane group that is exact.
-- The head_valid input stands for the registered head update. A lone eligible
-- entry is offered from the next cycle, a source beat's pointer update is
-- written and broadcast in the cycle after the transfer, and a pass that finds
-- no winner leaves the offer as it is.

const
  BLOCKS: 2;
  WAYS: 2;
  ENTRIES: 3;
  CACHE_START: 0;
  CACHE_END: 3;
  COMMANDS: 4;
  PASS_CYCLES: 3;
  DRAIN_CYCLES: 40;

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

  Scheduler: record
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
    events: 0..COMMANDS;
  end;

var
  mcs: Scheduler;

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
                 chain_end: boolean; overlaps_move: boolean;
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
    elsif !(lba = pointer | chain_end) | overlaps_move then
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

function rejected_entry(var m: Scheduler; e: Entry): boolean;
begin
  return (m.stage2.kind = COMMAND & m.stage2.entry = e & m.stage2.reference.status != DONE)
       | (m.stage3.kind = COMMAND & m.stage3.entry = e & m.stage3.reject);
end;

function eligible(var m: Scheduler; e: Entry): boolean;
begin
  if !m.entries[e].valid | !m.entries[e].located then
    return false;
  end;
  for f: Entry do
    if m.entries[e].depends[f] then
      return false;
    end;
  end;
  return m.entries[e].opcode != MOVE | m.entries[e].at_pointer;
end;

-- A lane result reaches L4 three cycles after its L1 snapshot. It counts
-- when the entry was located at the snapshot, and an entry reallocated since
-- then cannot be located again so soon.
function acceptable(var m: Scheduler; e: Entry): boolean;
begin
  return eligible(m, e) & m.entries[e].located_for = PASS_CYCLES;
end;

function in_flight(var m: Scheduler): 0..COMMANDS+ENTRIES;
var count: 0..COMMANDS+ENTRIES;
begin
  count := 0;
  if m.stage1.kind = COMMAND then
    count := count + 1;
  end;
  for e: Entry do
    if m.entries[e].valid then
      count := count + 1;
    end;
  end;
  if m.offer.valid & m.offer.beat = DESTINATION then
    count := count + 1;
  end;
  if m.transfer.valid & m.transfer.beat != SOURCE then
    count := count + 1;
  end;
  return count;
end;

function idle(var m: Scheduler): boolean;
begin
  return m.stage1.kind = EMPTY & m.stage2.kind = EMPTY & m.stage3.kind = EMPTY
       & !m.firmware_pending.valid & !m.extent_request.valid & !m.offer.valid & !m.transfer.valid
       & (forall e: Entry do !m.entries[e].valid end);
end;

-- One clock cycle. Every decision reads the state at the start of the
-- cycle, and the registers are written after all of them.

procedure clock(var m: Scheduler; offered: boolean; opcode: Opcode; lba: Block; length: Length;
                iss_ready: boolean; head_valid: boolean; pick: Pick);
var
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
  overlaps_move: boolean;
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
  accepting := offered & m.cmd_ready;

  -- take the offer
  moving := false;
  undefine next_transfer;
  next_transfer.valid := false;
  if m.offer.valid & iss_ready then
    next_transfer.valid := true;
    next_transfer.beat := m.offer.beat;
    if m.offer.beat = DESTINATION then
      next_transfer.lba := m.offer.lba;
      next_transfer.length := m.offer.length;
    else
      moved := m.offer.entry;
      moving := true;
      assert m.entries[moved].valid & m.entries[moved].located "offer holds a freed or reallocated entry";
      assert eligible(m, moved) "offered entry is not eligible";
      for f: Entry do
        if f != moved & m.entries[f].valid & !rejected_entry(m, f) & m.entries[f].age < m.entries[moved].age
           & conflict(m.entries[moved].opcode, m.entries[moved].lba, m.entries[moved].length,
                      m.entries[f].opcode, m.entries[f].lba, m.entries[f].length) then
          error "command issued ahead of an earlier overlapping command";
        end;
      end;
      if m.offer.beat = SOURCE then
        assert m.entries[moved].lba = m.reference_pointer "move issued off the band write pointer";
        next_transfer.lba := m.entries[moved].lba;
        next_transfer.length := m.entries[moved].length;
      end;
    end;
  end;

  -- write the band pointer of last cycle's source beat
  broadcast := false;
  if m.transfer.valid & m.transfer.beat = SOURCE then
    broadcast := true;
    broadcast_value := m.transfer.lba + m.transfer.length;
  end;

  -- present the cycle-3 extent write
  undefine presented;
  presented.valid := false;
  if m.stage3.kind = FIRMWARE | (m.stage3.kind = COMMAND & m.stage3.write.valid) then
    presented := m.stage3.write;
  end;

  -- decide cycle 2 with forwarding from the writes of cycles 3 and 4
  next_append_point := m.append;
  undefine next3;
  next3.kind := EMPTY;
  if m.stage2.kind = FIRMWARE then
    next3 := m.stage2;
  elsif m.stage2.kind = COMMAND then
    view := m.extent_array;
    if m.extent_landing.valid then
      view[m.extent_landing.way] := m.extent_landing.value;
    end;
    if presented.valid then
      view[presented.way] := presented.value;
    end;
    pointer := m.band_array;
    if m.stage2.opcode = MOVE & m.stage2.captured then
      pointer := m.stage2.pointer;
    end;
    if broadcast then
      pointer := broadcast_value;
    end;
    chain_end := false;
    overlaps_move := false;
    for f: Entry do
      if f != m.stage2.entry & m.entries[f].valid & m.entries[f].opcode = MOVE
         & !(m.stage3.kind = COMMAND & m.stage3.entry = f & m.stage3.reject) then
        if m.entries[f].lba + m.entries[f].length = m.stage2.lba then
          chain_end := true;
        end;
        if intersect(m.entries[f].lba, m.entries[f].length, m.stage2.lba, m.stage2.length) then
          overlaps_move := true;
        end;
      end;
    end;
    outcome := resolve(view, m.append, pointer, chain_end, overlaps_move, m.stage2.opcode, m.stage2.lba, m.stage2.length);

    assert outcome.status = m.stage2.reference.status "intake status differs from the command order";
    if outcome.status = DONE then
      assert outcome.in_cache = m.stage2.reference.in_cache "intake location differs from the command order";
      if outcome.in_cache then
        assert outcome.cache = m.stage2.reference.cache "intake cache address differs from the command order";
      end;
      if m.stage2.opcode != READ then
        assert outcome.way = m.stage2.reference.way "intake chose another way than the command order";
      end;
    end;

    next3 := m.stage2;
    undefine next3.captured;
    undefine next3.pointer;
    undefine next3.reference;
    next3.reject := outcome.status != DONE;
    undefine next3.write;
    next3.write.valid := false;
    if outcome.status = DONE & m.stage2.opcode = WRITE then
      next3.write.valid := true;
      next3.write.way := outcome.way;
      next3.write.value.valid := true;
      next3.write.value.lba := m.stage2.lba;
      next3.write.value.length := m.stage2.length;
      next3.write.value.cache := outcome.cache;
      next_append_point := next_append(outcome, m.stage2.length);
    end;
    if outcome.status = DONE & m.stage2.opcode = MOVE then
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
  if m.stage3.kind = COMMAND then
    if m.stage3.reject then
      rejecting := true;
      rejected := m.stage3.entry;
    else
      locating := true;
      located := m.stage3.entry;
      if m.stage3.opcode = MOVE then
        pointer := m.stage3.pointer;
        if broadcast then
          pointer := broadcast_value;
        end;
        at_pointer := m.stage3.lba = pointer;
      end;
    end;
  end;

  -- allocate the cycle-1 entry and build its row
  allocating := m.stage1.kind = COMMAND;
  undefine next2;
  next2.kind := EMPTY;
  if m.stage1.kind = FIRMWARE then
    next2 := m.stage1;
  elsif allocating then
    assert exists e: Entry do !m.entries[e].valid end "no free entry for an accepted command";
    allocated := ENTRIES - 1;
    for e := ENTRIES - 1 to 0 by -1 do
      if !m.entries[e].valid then
        allocated := e;
      end;
    end;
    for f: Entry do
      row[f] := m.entries[f].valid & !(moving & f = moved) & !(rejecting & f = rejected)
        & conflict(m.stage1.opcode, m.stage1.lba, m.stage1.length,
                   m.entries[f].opcode, m.entries[f].lba, m.entries[f].length);
    end;
    next2 := m.stage1;
    next2.entry := allocated;
    if m.stage1.opcode = MOVE then
      next2.captured := broadcast;
      if broadcast then
        next2.pointer := broadcast_value;
      end;
    end;
  end;

  -- a pass is stale when a transfer or head update fell between its L1 and L4
  stale := m.quiet_for < PASS_CYCLES | next_transfer.valid | head_valid;

  -- load, hold or withdraw the offer
  count := 0;
  bypass_entry := 0;
  for e: Entry do
    if eligible(m, e) then
      count := count + 1;
      bypass_entry := e;
    end;
  end;
  next_offer := m.offer;
  if next_transfer.valid then
    undefine next_offer;
    next_offer.valid := false;
    if m.offer.beat = SOURCE then
      next_offer.valid := true;
      next_offer.beat := DESTINATION;
      next_offer.lba := next_transfer.lba;
      next_offer.length := next_transfer.length;
    end;
  elsif m.offer.valid & m.offer.beat = DESTINATION then
    next_offer := m.offer;
  elsif head_valid then
    undefine next_offer;
    next_offer.valid := false;
  elsif count = 1 then
    undefine next_offer;
    next_offer.valid := true;
    next_offer.entry := bypass_entry;
    next_offer.beat := (m.entries[bypass_entry].opcode = MOVE ? SOURCE : SINGLE);
  elsif m.winner_valid then
    assert m.entries[m.winner].valid & m.entries[m.winner].located "pass offers a freed entry";
    undefine next_offer;
    next_offer.valid := true;
    next_offer.entry := m.winner;
    next_offer.beat := (m.entries[m.winner].opcode = MOVE ? SOURCE : SINGLE);
  end;

  -- resolve the arriving command against the reference tables, after this cycle's issue
  undefine next1;
  next1.kind := EMPTY;
  if m.firmware_pending.valid then
    next1.kind := FIRMWARE;
    next1.write := m.firmware_pending;
  elsif accepting then
    chain_end := false;
    overlaps_move := false;
    for f: Entry do
      if m.entries[f].valid & m.entries[f].opcode = MOVE & !(moving & f = moved) & !rejected_entry(m, f) then
        if m.entries[f].lba + m.entries[f].length = lba then
          chain_end := true;
        end;
        if intersect(m.entries[f].lba, m.entries[f].length, lba, length) then
          overlaps_move := true;
        end;
      end;
    end;
    if m.stage1.kind = COMMAND & m.stage1.opcode = MOVE & m.stage1.reference.status = DONE then
      if m.stage1.lba + m.stage1.length = lba then
        chain_end := true;
      end;
      if intersect(m.stage1.lba, m.stage1.length, lba, length) then
        overlaps_move := true;
      end;
    end;
    if moving & m.offer.beat = SOURCE then
      pointer := m.entries[moved].lba + m.entries[moved].length;
    else
      pointer := m.reference_pointer;
    end;
    reference := resolve(m.reference_map, m.reference_append, pointer, chain_end, overlaps_move, opcode, lba, length);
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
        if m.entries[f].valid & f != e then
          m.entries[f].depends[e] := false;
          if m.entries[f].age > m.entries[e].age then
            m.entries[f].age := m.entries[f].age - 1;
          end;
        end;
      end;
      undefine m.entries[e];
      m.entries[e].valid := false;
    end;
  end;
  for e: Entry do
    if m.entries[e].valid & m.entries[e].located & m.entries[e].located_for < PASS_CYCLES then
      m.entries[e].located_for := m.entries[e].located_for + 1;
    end;
  end;
  if broadcast then
    for e: Entry do
      if m.entries[e].valid & m.entries[e].located & m.entries[e].opcode = MOVE then
        m.entries[e].at_pointer := m.entries[e].lba = broadcast_value;
      end;
    end;
  end;
  if locating then
    m.entries[located].located := true;
    m.entries[located].located_for := 0;
    if m.entries[located].opcode = MOVE then
      m.entries[located].at_pointer := at_pointer;
    end;
  end;
  if allocating then
    m.entries[allocated].valid := true;
    m.entries[allocated].located := false;
    undefine m.entries[allocated].located_for;
    m.entries[allocated].opcode := m.stage1.opcode;
    m.entries[allocated].lba := m.stage1.lba;
    m.entries[allocated].length := m.stage1.length;
    m.entries[allocated].depends := row;
    m.entries[allocated].age := 0;
    for f: Entry do
      if f != allocated & m.entries[f].valid then
        m.entries[allocated].age := m.entries[allocated].age + 1;
      end;
    end;
  end;

  -- commit the pass state, the winner and the offer
  if next_transfer.valid | head_valid then
    m.quiet_for := 0;
  elsif m.quiet_for < PASS_CYCLES then
    m.quiet_for := m.quiet_for + 1;
  end;
  m.winner_valid := pick != ENTRIES & !stale;
  undefine m.winner;
  if m.winner_valid then
    m.winner := pick;
  end;
  m.offer := next_offer;

  -- commit the records
  if (m.transfer.valid & m.transfer.beat != SOURCE) | rejecting then
    assert m.recorded < m.accepted "more records than accepted commands";
    m.recorded := m.recorded + 1;
  end;
  if m.transfer.valid & m.transfer.beat != SOURCE & rejecting then
    assert m.recorded < m.accepted "more records than accepted commands";
    m.recorded := m.recorded + 1;
  end;
  m.transfer := next_transfer;

  -- commit the tables: land last cycle's writes and register this cycle's
  if m.extent_landing.valid then
    m.extent_array[m.extent_landing.way] := m.extent_landing.value;
  end;
  m.extent_landing := presented;
  if m.band_landing_valid then
    m.band_array := m.band_landing;
  end;
  m.band_landing_valid := broadcast;
  undefine m.band_landing;
  if broadcast then
    m.band_landing := broadcast_value;
  end;
  m.append := next_append_point;

  -- commit the reference tables in the order issue, firmware, acceptance
  if next_transfer.valid & next_transfer.beat = SOURCE then
    m.reference_pointer := next_transfer.lba + next_transfer.length;
  end;
  if next1.kind = FIRMWARE then
    m.reference_map[next1.write.way] := next1.write.value;
    undefine m.firmware_pending;
    m.firmware_pending.valid := false;
  elsif next1.kind = COMMAND then
    m.accepted := m.accepted + 1;
    m.events := m.events + 1;
    if reference.status = DONE & opcode = WRITE then
      m.reference_map[reference.way].valid := true;
      m.reference_map[reference.way].lba := lba;
      m.reference_map[reference.way].length := length;
      m.reference_map[reference.way].cache := reference.cache;
      m.reference_append := next_append(reference, length);
    end;
    if reference.status = DONE & opcode = MOVE then
      undefine m.reference_map[reference.way];
      m.reference_map[reference.way].valid := false;
    end;
  end;

  -- queue a firmware extent write, which takes the next intake cycle as its gap
  if m.extent_request.valid then
    m.firmware_pending := m.extent_request;
    undefine m.extent_request;
    m.extent_request.valid := false;
  end;

  -- register cmd_ready, counting the commands in cycles 0 and 1 but no entry freed now
  count := 0;
  for e: Entry do
    if m.entries[e].valid | (moving & e = moved) | (rejecting & e = rejected) then
      count := count + 1;
    end;
  end;
  if allocating then
    count := count - 1;
  end;
  if m.stage1.kind = COMMAND then
    count := count + 1;
  end;
  if accepting then
    count := count + 1;
  end;
  m.cmd_ready := count < ENTRIES & !m.firmware_pending.valid;

  m.stage1 := next1;
  m.stage2 := next2;
  m.stage3 := next3;
end;

-- Invariants

invariant "an extent way holds one extent"
  forall v: Way do forall w: Way do
    (v != w & mcs.extent_array[v].valid & mcs.extent_array[w].valid)
      -> !intersect(mcs.extent_array[v].lba, mcs.extent_array[v].length, mcs.extent_array[w].lba, mcs.extent_array[w].length)
  end end;

invariant "a queue entry holds one command"
  forall e: Entry do forall f: Entry do
    (e != f & mcs.entries[e].valid & mcs.entries[f].valid) -> mcs.entries[e].age != mcs.entries[f].age
  end end;

invariant "a dependency points at an older valid entry"
  forall e: Entry do forall f: Entry do
    (mcs.entries[e].valid & mcs.entries[e].depends[f]) -> (mcs.entries[f].valid & mcs.entries[f].age < mcs.entries[e].age)
  end end;

invariant "every accepted command gets one record"
  mcs.accepted = mcs.recorded + in_flight(mcs);

invariant "the extent map settles to the command order"
  (mcs.stage1.kind = EMPTY & mcs.stage2.kind = EMPTY & mcs.stage3.kind = EMPTY & !mcs.extent_landing.valid & !mcs.firmware_pending.valid)
  -> forall w: Way do
       mcs.extent_array[w].valid = mcs.reference_map[w].valid
       & (mcs.extent_array[w].valid ->
           (mcs.extent_array[w].lba = mcs.reference_map[w].lba & mcs.extent_array[w].length = mcs.reference_map[w].length
            & mcs.extent_array[w].cache = mcs.reference_map[w].cache))
     end;

invariant "the band pointer settles to the command order"
  (!mcs.transfer.valid & !mcs.band_landing_valid) -> mcs.band_array = mcs.reference_pointer;

invariant "the append point settles to the command order"
  (mcs.stage1.kind = EMPTY & mcs.stage2.kind = EMPTY) -> mcs.append = mcs.reference_append;

-- Run the block with no arrivals and iss_ready held high, the lowest lane
-- winning at L4, until everything has left.
function drains(var m: Scheduler): boolean;
var
  copy: Scheduler;
  pick: Pick;
begin
  copy := m;
  for cycle := 1 to DRAIN_CYCLES do
    if idle(copy) then
      return true;
    end;
    pick := ENTRIES;
    for e := ENTRIES - 1 to 0 by -1 do
      if acceptable(copy, e) then
        pick := e;
      end;
    end;
    clock(copy, false, READ, 0, 1, true, false, pick);
  end;
  return idle(copy);
end;

-- A drain that hangs ends in states with intake empty and no transfer for
-- three cycles, so checking only those states misses no hang.
invariant "the queue drains when the formatter takes every offer"
  (mcs.stage1.kind = EMPTY & mcs.stage2.kind = EMPTY & mcs.stage3.kind = EMPTY
   & !mcs.firmware_pending.valid & !mcs.extent_request.valid
   & !mcs.transfer.valid & mcs.quiet_for = PASS_CYCLES)
  -> drains(mcs);

-- Initial state

startstate
begin
  for w: Way do
    undefine mcs.extent_array[w];
    mcs.extent_array[w].valid := false;
    undefine mcs.reference_map[w];
    mcs.reference_map[w].valid := false;
  end;
  undefine mcs.extent_landing;
  mcs.extent_landing.valid := false;
  mcs.band_array := 0;
  mcs.band_landing_valid := false;
  undefine mcs.band_landing;
  mcs.append := CACHE_START;
  mcs.cmd_ready := true;
  undefine mcs.firmware_pending;
  mcs.firmware_pending.valid := false;
  undefine mcs.stage1;
  mcs.stage1.kind := EMPTY;
  undefine mcs.stage2;
  mcs.stage2.kind := EMPTY;
  undefine mcs.stage3;
  mcs.stage3.kind := EMPTY;
  for e: Entry do
    undefine mcs.entries[e];
    mcs.entries[e].valid := false;
  end;
  mcs.quiet_for := PASS_CYCLES;
  mcs.winner_valid := false;
  undefine mcs.winner;
  undefine mcs.offer;
  mcs.offer.valid := false;
  undefine mcs.transfer;
  mcs.transfer.valid := false;
  mcs.reference_append := CACHE_START;
  mcs.reference_pointer := 0;
  mcs.accepted := 0;
  mcs.recorded := 0;
  undefine mcs.extent_request;
  mcs.extent_request.valid := false;
  mcs.events := 0;
end;

-- Clock with every input choice. Unused inputs are pinned to one value.

ruleset offered: boolean; opcode: Opcode; lba: Block; length: Length;
        iss_ready: boolean; head_valid: boolean; pick: Pick do
  rule "clock"
    (offered -> (mcs.cmd_ready & mcs.events < COMMANDS
                 & !(mcs.extent_request.valid & mcs.extent_request.value.valid)))
    & (!offered -> (opcode = READ & lba = 0 & length = 1))
    & lba + length <= BLOCKS
    & (pick = ENTRIES -> !exists e: Entry do acceptable(mcs, e) end)
    & (pick != ENTRIES -> acceptable(mcs, pick))
  ==>
  begin
    clock(mcs, offered, opcode, lba, length, iss_ready, head_valid, pick);
  end;
end;

-- Firmware requests reach the clock domain before the next edge. Firmware
-- writes a valid extent only with intake held off, and may invalidate one at
-- any time.

ruleset way: Way; shape: Shape do
  rule "request firmware extent write"
    mcs.events < COMMANDS & !mcs.extent_request.valid & !mcs.firmware_pending.valid
    & (shape = 0 | (shape = 1 & way = 1))
    & forall w: Way do w = way | !shape_overlaps(shape, mcs.reference_map[w]) end
  ==>
  begin
    mcs.events := mcs.events + 1;
    mcs.extent_request.valid := true;
    mcs.extent_request.way := way;
    mcs.extent_request.value := shape_extent(shape);
  end;
end;
