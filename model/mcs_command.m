-- Command ordering model
--
-- At the size of two blocks of one extent-map set with two ways, one band,
-- three queue entries, a media cache of three blocks (two live plus the
-- wrap), seven commands of which at most four are writes, and one rst_n
-- followed by firmware recovery. Intake, issue and record delivery are atomic
-- steps, and every message that a state does not expect is an error.
--
-- Left out:
--   pricing, because any eligible entry may be issued
--   the intake pipeline, forwarding and the offer register, which the
--     pipeline model covers
--   MAP_FULL, and recovery with more live extents than ways, which two
--     blocks in two ways cannot reach
--   the wait of read and rejection records, which are delivered as they are
--     written because the firmware log takes nothing from them

const
  BLOCKS: 2;
  WAYS: 2;
  ENTRIES: 3;
  CACHE_START: 0;
  CACHE_END: 3;
  COMMANDS: 7;
  WRITES: 4;
  RECORDS: 7;

type
  Block: 0..BLOCKS-1;
  Length: 1..BLOCKS;
  Position: 0..BLOCKS;
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  CacheBlock: CACHE_START..CACHE_END-1;
  CacheCount: 0..CACHE_END-CACHE_START;
  Version: 0..WRITES;
  Slot: 0..RECORDS-1;
  Opcode: enum { READ, WRITE, MOVE };
  Status: enum { DONE, RANGE, PARTIAL, MAP_FULL, CACHE_FULL, ORDER, NO_EXTENT };
  Data: array [Block] of Version;

  Extent: record
    valid: boolean;
    lba: Block;
    length: Length;
    cache: CacheBlock;
  end;

  Candidate: record
    valid: boolean;
    opcode: Opcode;
    lba: Block;
    length: Length;
    age: Entry;
    in_cache: boolean;
    cache: CacheBlock;
    data: Data;
    depends: array [Entry] of boolean;
  end;

  Beat: record
    valid: boolean;
    lba: Block;
    length: Length;
    cache: CacheBlock;
  end;

  Completion: record
    opcode: Opcode;
    cache: CacheBlock;
    lba: Block;
    length: Length;
    version: Version;
  end;

  Formatter: record
    holding: boolean;
    lba: Block;
    length: Length;
    data: Data;
  end;

var
  -- scheduler
  extents: array [Way] of Extent;
  queue: array [Entry] of Candidate;
  second_beat: Beat;
  band_pointer: Position;
  append: CacheBlock;
  tail: CacheBlock;
  records: array [Slot] of Completion;
  record_count: 0..RECORDS;

  -- media and formatter
  cache_data: array [CacheBlock] of Version;
  home_data: Data;
  formatter: Formatter;
  zone_pointer: Position;

  -- host and firmware
  accepted: 0..COMMANDS;
  written: Version;
  logical: Data;
  durable: Data;
  known: array [Way] of Extent;
  known_pointer: Position;
  released: array [CacheBlock] of boolean;
  reset_done: boolean;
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

function inside(block: Block; lba: Block; length: Length): boolean;
begin
  return lba <= block & block < lba + length;
end;

function holds_block(extent: Extent; block: CacheBlock): boolean;
begin
  return extent.valid & extent.cache <= block & block < extent.cache + extent.length;
end;

function following(block: CacheBlock): CacheBlock;
begin
  if block = CACHE_END - 1 then
    return CACHE_START;
  end;
  return block + 1;
end;

function free_blocks(): CacheCount;
begin
  if append < tail then
    return tail - append;
  end;
  return (CACHE_END - append) + (tail - CACHE_START);
end;

function credits_in_use(): 0..RECORDS+ENTRIES+1;
var count: 0..RECORDS+ENTRIES+1;
begin
  count := record_count;
  for e: Entry do
    if queue[e].valid then
      count := count + 1;
    end;
  end;
  if second_beat.valid then
    count := count + 1;
  end;
  return count;
end;

function valid_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: Entry do
    if queue[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function move_outstanding(): boolean;
begin
  if second_beat.valid then
    return true;
  end;
  for e: Entry do
    if queue[e].valid & queue[e].opcode = MOVE then
      return true;
    end;
  end;
  for s: Slot do
    if s < record_count & records[s].opcode = MOVE then
      return true;
    end;
  end;
  return false;
end;

-- A block is in use while the map, the firmware log or a queued command
-- still refers to it.
function block_in_use(block: CacheBlock): boolean;
begin
  for w: Way do
    if holds_block(extents[w], block) | holds_block(known[w], block) then
      return true;
    end;
  end;
  for e: Entry do
    if queue[e].valid & queue[e].in_cache & queue[e].cache <= block & block < queue[e].cache + queue[e].length then
      return true;
    end;
  end;
  return false;
end;

function eligible(e: Entry): boolean;
begin
  if !queue[e].valid then
    return false;
  end;
  for f: Entry do
    if queue[e].depends[f] then
      return false;
    end;
  end;
  return queue[e].opcode != MOVE | queue[e].lba = band_pointer;
end;

-- Completion queue

procedure push_record(opcode: Opcode; cache: CacheBlock; lba: Block; length: Length; version: Version);
begin
  assert record_count < RECORDS "completion queue overflow";
  undefine records[record_count];
  records[record_count].opcode := opcode;
  records[record_count].cache := cache;
  records[record_count].lba := lba;
  records[record_count].length := length;
  if opcode = WRITE then
    records[record_count].version := version;
  end;
  record_count := record_count + 1;
end;

procedure free_entry(e: Entry);
begin
  for f: Entry do
    if queue[f].valid then
      queue[f].depends[e] := false;
      if queue[f].age > queue[e].age then
        queue[f].age := queue[f].age - 1;
      end;
    end;
  end;
  undefine queue[e];
  queue[e].valid := false;
end;

-- Intake

procedure intake(opcode: Opcode; lba: Block; length: Length);
var
  status: Status;
  hit: boolean;
  way: Way;
  overlap: boolean;
  chain_end: boolean;
  overlaps_move: boolean;
  start: CacheBlock;
  needed: 0..2*(CACHE_END-CACHE_START);
  entry: Entry;
  age: Entry;
  block: CacheBlock;
begin
  accepted := accepted + 1;
  status := DONE;
  hit := false;
  overlap := false;

  -- find the extent that the command hits
  for w: Way do
    if extents[w].valid & intersect(lba, length, extents[w].lba, extents[w].length) then
      overlap := true;
      if opcode = READ & extents[w].lba <= lba & lba + length <= extents[w].lba + extents[w].length then
        hit := true;
        way := w;
      end;
      if opcode != READ & extents[w].lba = lba & extents[w].length = length then
        hit := true;
        way := w;
      end;
    end;
  end;

  -- decide the status
  if lba + length > BLOCKS then
    status := RANGE;
  elsif opcode = READ then
    if overlap & !hit then
      status := PARTIAL;
    end;
  elsif opcode = WRITE then
    if overlap & !hit then
      status := PARTIAL;
    elsif !hit then
      if exists w: Way do !extents[w].valid end then
        way := WAYS - 1;
        for w := WAYS - 1 to 0 by -1 do
          if !extents[w].valid then
            way := w;
          end;
        end;
      else
        status := MAP_FULL;
      end;
    end;
    if status = DONE then
      if append + length <= CACHE_END then
        start := append;
        needed := length;
      else
        start := CACHE_START;
        needed := (CACHE_END - append) + length;
      end;
      if needed >= free_blocks() then
        status := CACHE_FULL;
      else
        block := start;
        for k := 1 to length do
          assert !block_in_use(block) "write allocated a cache block still in use";
          block := following(block);
        end;
      end;
    end;
  else
    if !hit then
      status := NO_EXTENT;
    else
      chain_end := false;
      overlaps_move := false;
      for f: Entry do
        if queue[f].valid & queue[f].opcode = MOVE then
          if queue[f].lba + queue[f].length = lba then
            chain_end := true;
          end;
          if intersect(queue[f].lba, queue[f].length, lba, length) then
            overlaps_move := true;
          end;
        end;
      end;
      if second_beat.valid & second_beat.lba + second_beat.length = lba then
        chain_end := true;
      end;
      if !(lba = band_pointer | chain_end) | overlaps_move then
        status := ORDER;
      end;
    end;
  end;

  -- reject
  if status != DONE then
    return;
  end;

  -- allocate an entry and write its dependency row
  entry := ENTRIES - 1;
  for e := ENTRIES - 1 to 0 by -1 do
    if !queue[e].valid then
      entry := e;
    end;
  end;
  age := valid_entries();
  undefine queue[entry];
  queue[entry].age := age;
  queue[entry].valid := true;
  queue[entry].opcode := opcode;
  queue[entry].lba := lba;
  queue[entry].length := length;
  for f: Entry do
    queue[entry].depends[f] := f != entry & queue[f].valid
      & conflict(opcode, lba, length, queue[f].opcode, queue[f].lba, queue[f].length);
  end;

  -- resolve and update the map
  if opcode = READ then
    queue[entry].in_cache := hit;
    if hit then
      queue[entry].cache := extents[way].cache + (lba - extents[way].lba);
    end;
    for b: Block do
      if inside(b, lba, length) then
        queue[entry].data[b] := logical[b];
      end;
    end;
  elsif opcode = WRITE then
    -- skipped blocks at the wrap hold nothing, so firmware may pass them at once
    if start != append then
      block := append;
      while block != CACHE_START do
        released[block] := true;
        block := following(block);
      end;
    end;
    written := written + 1;
    queue[entry].in_cache := true;
    queue[entry].cache := start;
    for b: Block do
      if inside(b, lba, length) then
        queue[entry].data[b] := written;
        logical[b] := written;
      end;
    end;
    extents[way].valid := true;
    extents[way].lba := lba;
    extents[way].length := length;
    extents[way].cache := start;
    append := start + length - 1;
    append := following(append);
  else
    queue[entry].in_cache := true;
    queue[entry].cache := extents[way].cache;
    for b: Block do
      if inside(b, lba, length) then
        queue[entry].data[b] := logical[b];
      end;
    end;
    undefine extents[way];
    extents[way].valid := false;
  end;
end;

-- Ownership invariants

invariant "an extent way holds one extent"
  forall v: Way do forall w: Way do
    (v != w & extents[v].valid & extents[w].valid)
      -> !intersect(extents[v].lba, extents[v].length, extents[w].lba, extents[w].length)
  end end;

invariant "a queue entry holds one command"
  forall e: Entry do forall f: Entry do
    (e != f & queue[e].valid & queue[f].valid) -> queue[e].age != queue[f].age
  end end;

invariant "a dependency points at an older valid entry"
  forall e: Entry do forall f: Entry do
    (queue[e].valid & queue[e].depends[f]) -> (queue[f].valid & queue[f].age < queue[e].age)
  end end;

invariant "the home band holds the latest data once moves complete"
  forall b: Block do
    ((forall w: Way do !(extents[w].valid & inside(b, extents[w].lba, extents[w].length)) end)
      & (forall e: Entry do !(queue[e].valid & queue[e].opcode = MOVE & inside(b, queue[e].lba, queue[e].length)) end)
      & !(second_beat.valid & inside(b, second_beat.lba, second_beat.length)))
    -> home_data[b] = logical[b]
  end;

liveness "the queue drains when the formatter takes every offer"
  !draining
  | ((forall e: Entry do !queue[e].valid end) & !second_beat.valid & record_count = 0);

-- Initial state

startstate
begin
  for w: Way do
    undefine extents[w];
    extents[w].valid := false;
    undefine known[w];
    known[w].valid := false;
  end;
  for e: Entry do
    undefine queue[e];
    queue[e].valid := false;
  end;
  undefine second_beat;
  second_beat.valid := false;
  band_pointer := 0;
  append := CACHE_START;
  tail := CACHE_START;
  undefine records;
  record_count := 0;
  undefine cache_data;
  for b: Block do
    home_data[b] := 0;
    logical[b] := 0;
    durable[b] := 0;
  end;
  undefine formatter;
  formatter.holding := false;
  zone_pointer := 0;
  accepted := 0;
  written := 0;
  known_pointer := 0;
  for c: CacheBlock do
    released[c] := false;
  end;
  reset_done := false;
  draining := false;
end;

-- Host commands

ruleset opcode: Opcode; lba: Block; length: Length do
  rule "accept command"
    !draining & accepted < COMMANDS & (opcode != WRITE | written < WRITES)
    & (exists e: Entry do !queue[e].valid end) & credits_in_use() < RECORDS
  ==>
  begin
    intake(opcode, lba, length);
  end;
end;

-- Issue

ruleset e: Entry do
  rule "issue"
    !second_beat.valid & eligible(e)
  ==>
  var
    block: CacheBlock;
  begin
    -- check order against the ghost ages
    for f: Entry do
      if f != e & queue[f].valid & queue[f].age < queue[e].age
         & conflict(queue[e].opcode, queue[e].lba, queue[e].length,
                    queue[f].opcode, queue[f].lba, queue[f].length) then
        error "command issued ahead of an earlier overlapping command";
      end;
    end;
    assert !formatter.holding "formatter expects a destination beat";

    -- perform the access
    if queue[e].opcode = READ then
      for b: Block do
        if inside(b, queue[e].lba, queue[e].length) then
          if queue[e].in_cache then
            assert cache_data[queue[e].cache + (b - queue[e].lba)] = queue[e].data[b] "read returns stale cache data";
          else
            assert home_data[b] = queue[e].data[b] "read returns stale home data";
          end;
        end;
      end;
    elsif queue[e].opcode = WRITE then
      block := queue[e].cache;
      for b: Block do
        if inside(b, queue[e].lba, queue[e].length) then
          cache_data[block] := queue[e].data[b];
          block := following(block);
        end;
      end;
      push_record(WRITE, queue[e].cache, queue[e].lba, queue[e].length, queue[e].data[queue[e].lba]);
    else
      undefine formatter;
      formatter.holding := true;
      formatter.lba := queue[e].lba;
      formatter.length := queue[e].length;
      for b: Block do
        if inside(b, queue[e].lba, queue[e].length) then
          formatter.data[b] := cache_data[queue[e].cache + (b - queue[e].lba)];
          assert formatter.data[b] = queue[e].data[b] "move reads stale cache data";
        end;
      end;
      band_pointer := queue[e].lba + queue[e].length;
      second_beat.valid := true;
      second_beat.lba := queue[e].lba;
      second_beat.length := queue[e].length;
      second_beat.cache := queue[e].cache;
    end;

    free_entry(e);
  end;
end;

rule "issue destination beat"
  second_beat.valid
==>
begin
  assert formatter.holding "destination beat without a source beat";
  assert formatter.lba = second_beat.lba "destination beat of another move";
  assert second_beat.lba = zone_pointer "move written off the band write pointer";
  for b: Block do
    if inside(b, second_beat.lba, second_beat.length) then
      home_data[b] := formatter.data[b];
    end;
  end;
  zone_pointer := second_beat.lba + second_beat.length;
  undefine formatter;
  formatter.holding := false;
  push_record(MOVE, second_beat.cache, second_beat.lba, second_beat.length, 0);
  undefine second_beat;
  second_beat.valid := false;
end;

-- Completion records

rule "deliver record"
  record_count > 0
==>
var
  head: Completion;
  placed: boolean;
begin
  head := records[0];
  for s: Slot do
    if s + 1 < record_count then
      records[s] := records[s + 1];
    end;
  end;
  record_count := record_count - 1;
  undefine records[record_count];

  -- update the firmware log
  if head.opcode = WRITE then
    placed := false;
    for w: Way do
      if !placed & known[w].valid & known[w].lba = head.lba & known[w].length = head.length then
        for c: CacheBlock do
          if holds_block(known[w], c) then
            released[c] := true;
          end;
        end;
        known[w].cache := head.cache;
        placed := true;
      end;
    end;
    for w: Way do
      if !placed & !known[w].valid then
        known[w].valid := true;
        known[w].lba := head.lba;
        known[w].length := head.length;
        known[w].cache := head.cache;
        placed := true;
      end;
    end;
    assert placed "firmware log holds more extents than the set";
    for b: Block do
      if inside(b, head.lba, head.length) then
        durable[b] := head.version;
      end;
    end;
  end;
  if head.opcode = MOVE then
    for w: Way do
      if known[w].valid & known[w].lba = head.lba & known[w].length = head.length then
        for c: CacheBlock do
          if holds_block(known[w], c) then
            released[c] := true;
          end;
        end;
        undefine known[w];
        known[w].valid := false;
      end;
    end;
    known_pointer := head.lba + head.length;
  end;
end;

-- Firmware

rule "advance tail"
  !draining & tail != append & released[tail]
==>
begin
  released[tail] := false;
  undefine cache_data[tail];
  tail := following(tail);
end;

-- Firmware rewrites a band pointer only while none of its moves is outstanding.
ruleset position: Position do
  rule "write band pointer"
    !draining & !move_outstanding()
  ==>
  begin
    band_pointer := position;
    zone_pointer := position;
    known_pointer := position;
  end;
end;

-- The formatter drops a held source beat when rst_n is asserted.
rule "reset and recover"
  !draining & !reset_done
==>
var
  content: Version;
  found: boolean;
  allowed: boolean;
  block: CacheBlock;
begin
  reset_done := true;

  -- check what the recovered map returns
  for b: Block do
    found := false;
    for w: Way do
      if known[w].valid & inside(b, known[w].lba, known[w].length) then
        assert !isundefined(cache_data[known[w].cache + (b - known[w].lba)]) "recovered extent lost its cache blocks";
        content := cache_data[known[w].cache + (b - known[w].lba)];
        found := true;
      end;
    end;
    if !found then
      content := home_data[b];
    end;
    allowed := content = durable[b];
    for s: Slot do
      if s < record_count & records[s].opcode = WRITE & inside(b, records[s].lba, records[s].length) then
        if records[s].version = content then
          allowed := true;
        end;
      end;
    end;
    assert allowed "recovery returns data that no write left";
    logical[b] := content;
    durable[b] := content;
  end;

  -- discard the queue and the records
  for e: Entry do
    undefine queue[e];
    queue[e].valid := false;
  end;
  undefine second_beat;
  second_beat.valid := false;
  undefine records;
  record_count := 0;
  undefine formatter;
  formatter.holding := false;

  -- rewrite the map and the band pointer from the firmware log
  extents := known;
  band_pointer := known_pointer;
  zone_pointer := known_pointer;

  -- release what the lost writes allocated
  block := tail;
  while block != append do
    released[block] := true;
    for w: Way do
      if holds_block(known[w], block) then
        released[block] := false;
      end;
    end;
    block := following(block);
  end;
end;

rule "start draining"
  !draining
==>
begin
  draining := true;
end;
