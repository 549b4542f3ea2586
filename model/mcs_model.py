# Miyazaki-MCS reference model

from dataclasses import dataclass, field
from enum import IntEnum
from typing import NamedTuple

QUEUE_DEPTH = 24
SETS = 512
WAYS = 2
BANDS = 1024
SEEK_WORDS = 256
REGION_BLOCKS = 4096

MASK_CACHE = (1 << 26) - 1
MASK_WORD = (1 << 32) - 1

QUEUED = "queued"
REFUSED = "refused"

OKAY = 0
SLVERR = 2

# Register offsets
CONTROL = 0x0000
STATUS = 0x0004
GEOMETRY = 0x0008
CACHE_CYLINDER = 0x000C
CACHE_START = 0x0010
CACHE_END = 0x0014
CACHE_TAIL = 0x0018
APPEND = 0x001C
ACCEPTED = 0x0020
ISSUED = 0x0024
REJECTED = 0x0028
EXTENT_MAP = 0x2000
BAND_TABLE = 0x4000
SEEK_TABLE = 0x5000

WRITABLE_REGISTERS = {
    CONTROL: 0x1,
    GEOMETRY: 0x7F,
    CACHE_CYLINDER: 0xFFFFF,
    CACHE_START: MASK_CACHE,
    CACHE_END: MASK_CACHE,
    CACHE_TAIL: MASK_CACHE,
    APPEND: MASK_CACHE,
}


class Opcode(IntEnum):
    READ = 0
    WRITE = 1
    MOVE = 2
    RESERVED = 3


class Status(IntEnum):
    DONE = 0
    RANGE = 1
    PARTIAL = 2
    MAP_FULL = 3
    CACHE_FULL = 4
    ORDER = 5
    NO_EXTENT = 6


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def distance_class(distance):
    if distance < 64:
        return distance
    top = distance.bit_length() - 1
    return 64 + 4 * (top - 6) + bits(distance, top - 1, top - 2)


class Location(NamedTuple):
    angle: int
    head: int
    cyl: int

    @property
    def word(self):
        return (self.angle & 0x3FF) << 24 | (self.head & 0xF) << 20 | (self.cyl & 0xFFFFF)

    @classmethod
    def from_word(cls, word):
        return cls(bits(word, 33, 24), bits(word, 23, 20), bits(word, 19, 0))


@dataclass(frozen=True)
class Command:
    opcode: int
    lba: int
    length: int
    tag: int = 0
    band: int = 0
    home: Location = Location(0, 0, 0)

    @property
    def end(self):
        return (self.lba + self.length) & MASK_WORD

    @property
    def word(self):
        return (self.home.word << 62
                | (self.band & 0x3FF) << 52
                | (self.length & 0xFFF) << 40
                | (self.lba & MASK_WORD) << 8
                | (self.tag & 0x3F) << 2
                | (self.opcode & 0x3))

    @classmethod
    def from_word(cls, word):
        return cls(opcode=bits(word, 1, 0),
                   lba=bits(word, 39, 8),
                   length=bits(word, 51, 40),
                   tag=bits(word, 7, 2),
                   band=bits(word, 61, 52),
                   home=Location.from_word(bits(word, 95, 62)))


@dataclass(frozen=True)
class Extent:
    valid: bool
    lba_high: int
    lba_low: int
    length: int
    cache: int
    reserved_high: int = 0
    reserved_low: int = 0

    @property
    def word(self):
        return (int(self.valid) << 63
                | (self.reserved_high & 1) << 62
                | (self.lba_high & 0x7FF) << 51
                | (self.lba_low & 0xFFF) << 39
                | (self.length & 0xFFF) << 27
                | (self.reserved_low & 1) << 26
                | (self.cache & MASK_CACHE))

    @classmethod
    def from_word(cls, word):
        return cls(valid=bool(bits(word, 63, 63)),
                   reserved_high=bits(word, 62, 62),
                   lba_high=bits(word, 61, 51),
                   lba_low=bits(word, 50, 39),
                   length=bits(word, 38, 27),
                   reserved_low=bits(word, 26, 26),
                   cache=bits(word, 25, 0))

    @classmethod
    def for_command(cls, command, cache):
        return cls(True, command.lba >> 21, command.lba & 0xFFF, command.length, cache)

    @property
    def end_offset(self):
        return self.lba_low + self.length


@dataclass(frozen=True)
class Beat:
    location: Location
    length: int
    source: bool
    cache: bool
    opcode: int
    tag: int

    @property
    def word(self):
        return (self.location.word << 30
                | (self.length & 0xFFF) << 18
                | int(self.source) << 11
                | int(self.cache) << 10
                | (self.opcode & 0x3) << 8
                | (self.tag & 0x3F))

    @classmethod
    def from_word(cls, word):
        return cls(location=Location.from_word(bits(word, 63, 30)),
                   length=bits(word, 29, 18),
                   source=bool(bits(word, 11, 11)),
                   cache=bool(bits(word, 10, 10)),
                   opcode=bits(word, 9, 8),
                   tag=bits(word, 5, 0))


@dataclass(frozen=True)
class Record:
    cache: bool
    address: int
    status: int
    opcode: int
    tag: int

    @property
    def word(self):
        return (int(self.cache) << 37
                | (self.address & MASK_CACHE) << 11
                | (self.status & 0x7) << 8
                | (self.opcode & 0x3) << 6
                | (self.tag & 0x3F))

    @classmethod
    def from_word(cls, word):
        return cls(cache=bool(bits(word, 37, 37)),
                   address=bits(word, 36, 11),
                   status=bits(word, 10, 8),
                   opcode=bits(word, 7, 6),
                   tag=bits(word, 5, 0))


class Candidate(NamedTuple):
    tag: int
    opcode: int
    age: int
    eligible: bool
    price: int | None


@dataclass
class Entry:
    sequence: int
    command: Command
    beats: list
    cache: bool
    address: int
    blockers: set = field(default_factory=set)

    @property
    def target(self):
        return self.beats[0].location


def commands_overlap(first, second):
    if first.opcode == Opcode.READ and second.opcode == Opcode.READ:
        return False
    return first.lba < second.lba + second.length and second.lba < first.lba + first.length


class MediaCacheScheduler:

    def __init__(self, depth=QUEUE_DEPTH):
        self.depth = depth
        self.credits = depth + 4
        self.extent_map = [[0] * (2 * WAYS) for _ in range(SETS)]
        self.band_table = [0] * BANDS
        self.seek_table = [0] * SEEK_WORDS
        self.reset_core()

    # Core reset

    def reset_core(self):
        self.queue = []
        self.completions = []
        self.head = None
        self.registers = dict.fromkeys(WRITABLE_REGISTERS, 0)
        self.accepted = 0
        self.issued = 0
        self.rejected = 0
        self.sequence = 0

    # Command port

    def cmd_ready(self):
        in_use = len(self.queue) + len(self.completions)
        return bool(self.registers[CONTROL] & 1) and len(self.queue) < self.depth and in_use < self.credits

    def submit(self, command):
        if not self.cmd_ready():
            return REFUSED
        self.accepted = (self.accepted + 1) & MASK_WORD

        status = self._intake(command)
        if status is None:
            return QUEUED

        self.rejected = (self.rejected + 1) & MASK_WORD
        self.completions.append(Record(False, 0, status, command.opcode, command.tag))
        return status

    def _intake(self, command):
        offset = command.lba & 0xFFF
        offset_end = offset + command.length

        # Check the range
        if command.length == 0 or command.opcode == Opcode.RESERVED or offset_end > REGION_BLOCKS:
            return Status.RANGE

        # Look up the set
        set_index = bits(command.lba, 20, 12)
        ways = [self.extent(set_index, way) for way in range(WAYS)]
        matching = [way for way in range(WAYS) if ways[way].valid and ways[way].lba_high == command.lba >> 21]
        overlapping = [way for way in matching
                       if ways[way].lba_low < offset_end and offset < ways[way].end_offset]
        exact = [way for way in overlapping
                 if ways[way].lba_low == offset and ways[way].length == command.length]

        if command.opcode == Opcode.READ:
            return self._accept_read(command, ways, overlapping)
        if command.opcode == Opcode.WRITE:
            return self._accept_write(command, set_index, ways, overlapping, exact)
        return self._accept_move(command, set_index, ways, exact)

    def _accept_read(self, command, ways, overlapping):
        offset = command.lba & 0xFFF

        # Resolve to the cache or home
        covering = [way for way in overlapping
                    if ways[way].lba_low <= offset and offset + command.length <= ways[way].end_offset]
        if covering:
            extent = ways[covering[0]]
            address = (extent.cache + offset - extent.lba_low) & MASK_CACHE
            beat = Beat(self.cache_location(address), command.length, False, True, command.opcode, command.tag)
            self._enqueue(command, [beat], True, address)
            return None
        if overlapping:
            return Status.PARTIAL

        beat = Beat(command.home, command.length, False, False, command.opcode, command.tag)
        self._enqueue(command, [beat], False, 0)
        return None

    def _accept_write(self, command, set_index, ways, overlapping, exact):

        # Choose the way
        if any(way not in exact for way in overlapping):
            return Status.PARTIAL
        if exact:
            way = exact[0]
        else:
            free = [way for way in range(WAYS) if not ways[way].valid]
            if not free:
                return Status.MAP_FULL
            way = free[0]

        # Check the cache space
        placement = self.place(command.length)
        if placement is None:
            return Status.CACHE_FULL
        address, append = placement

        # Record the extent and advance
        self.set_extent(set_index, way, Extent.for_command(command, address))
        self.registers[APPEND] = append
        beat = Beat(self.cache_location(address), command.length, False, True, command.opcode, command.tag)
        self._enqueue(command, [beat], True, address)
        return None

    def _accept_move(self, command, set_index, ways, exact):
        if not exact:
            return Status.NO_EXTENT
        way = exact[0]
        source = ways[way]

        # Check the band order
        moves = [entry.command for entry in self.queue
                 if entry.command.opcode == Opcode.MOVE and entry.command.band == command.band]
        linked = command.lba == self.band_table[command.band] or any(command.lba == move.end for move in moves)
        if not linked or any(commands_overlap(command, move) for move in moves):
            return Status.ORDER

        # Invalidate the source
        self.extent_map[set_index][2 * way + 1] &= ~(1 << 31)
        beats = [Beat(self.cache_location(source.cache), command.length, True, True, command.opcode, command.tag),
                 Beat(command.home, command.length, False, False, command.opcode, command.tag)]
        self._enqueue(command, beats, True, source.cache)
        return None

    def _enqueue(self, command, beats, cache, address):
        blockers = {entry.sequence for entry in self.queue if commands_overlap(entry.command, command)}
        self.queue.append(Entry(self.sequence, command, beats, cache, address, blockers))
        self.sequence += 1

    # Media cache space

    def place(self, length):
        start = self.registers[CACHE_START]
        end = self.registers[CACHE_END]
        tail = self.registers[CACHE_TAIL]
        append = self.registers[APPEND]

        if append + length <= end:
            address = append
            consumed = length
        else:
            address = start
            consumed = (end - append) + length
        following = address + length
        if following == end:
            following = start

        if append < tail:
            free = tail - append
        else:
            free = (end - append) + (tail - start)
        if consumed < free:
            return address, following
        return None

    def cache_location(self, address):
        geometry = self.registers[GEOMETRY]
        angle_bits = bits(geometry, 3, 0)
        head_bits = bits(geometry, 6, 4)

        # Raise on a geometry outside the stated ranges because its mapping is undefined
        if angle_bits > 10 or head_bits > 4:
            raise ValueError(f"GEOMETRY holds {angle_bits} angle bits and {head_bits} head bits")

        angle = (address & ((1 << angle_bits) - 1)) << (10 - angle_bits)
        head = (address >> angle_bits) & ((1 << head_bits) - 1)
        cyl = (self.registers[CACHE_CYLINDER] + (address >> (angle_bits + head_bits))) & 0xFFFFF
        return Location(angle, head, cyl)

    # Extent map words

    def extent(self, set_index, way):
        low = self.extent_map[set_index][2 * way]
        high = self.extent_map[set_index][2 * way + 1]
        return Extent.from_word(high << 32 | low)

    def set_extent(self, set_index, way, extent):
        self.extent_map[set_index][2 * way] = extent.word & 0xFFFFFFFF
        self.extent_map[set_index][2 * way + 1] = extent.word >> 32

    # Head position and pricing

    def head_update(self, location):
        self.head = location

    def price(self, target):
        distance = abs(target.cyl - self.head.cyl)
        switch = int(target.head != self.head.head)
        seek = self.seek_table[switch << 7 | distance_class(distance)] & 0xFFFF
        wait = (target.angle - (self.head.angle + seek)) % 1024
        return seek + wait

    def eligible(self, entry):
        if entry.blockers:
            return False
        command = entry.command
        return command.opcode != Opcode.MOVE or command.lba == self.band_table[command.band]

    def candidates(self):
        result = []
        for entry in self.queue:
            price = None if self.head is None else self.price(entry.target)
            result.append(Candidate(entry.command.tag, entry.command.opcode, entry.sequence,
                                    self.eligible(entry), price))
        return result

    def _choose(self):
        eligible = [entry for entry in self.queue if self.eligible(entry)]
        if not eligible:
            return None
        if self.head is None:
            return eligible[0]
        return min(eligible, key=lambda entry: (self.price(entry.target),
                                                entry.command.opcode != Opcode.READ,
                                                entry.sequence))

    # Issue port

    def offer(self):
        entry = self._choose()
        return None if entry is None else entry.beats[0]

    def issue(self):
        entry = self._choose()
        if entry is None:
            return []

        # Free the entry and its dependents
        self.queue.remove(entry)
        for other in self.queue:
            other.blockers.discard(entry.sequence)

        # Advance the band pointer
        command = entry.command
        if command.opcode == Opcode.MOVE:
            self.band_table[command.band] = command.end

        self.issued = (self.issued + 1) & MASK_WORD
        self.completions.append(Record(entry.cache, entry.address, Status.DONE, command.opcode, command.tag))
        return list(entry.beats)

    # Completion port

    def records(self, count=None):
        taken = self.completions if count is None else self.completions[:count]
        self.completions = self.completions[len(taken):]
        return taken

    # AXI4-Lite registers and tables

    def axi_write(self, offset, data, strobe=0xF):
        offset &= 0xFFFC
        mask = strobe_mask(strobe)

        def merge(old):
            return (old & ~mask) | (data & mask)

        if offset in WRITABLE_REGISTERS:
            self.registers[offset] = merge(self.registers[offset]) & WRITABLE_REGISTERS[offset]
        elif offset in (STATUS, ACCEPTED, ISSUED, REJECTED):
            pass
        elif EXTENT_MAP <= offset < BAND_TABLE:
            word = (offset - EXTENT_MAP) >> 2
            row = self.extent_map[word >> 2]
            row[word & 3] = merge(row[word & 3])
        elif BAND_TABLE <= offset < SEEK_TABLE:
            band = (offset - BAND_TABLE) >> 2
            self.band_table[band] = merge(self.band_table[band])
        elif SEEK_TABLE <= offset < SEEK_TABLE + 4 * SEEK_WORDS:
            address = (offset - SEEK_TABLE) >> 2
            self.seek_table[address] = merge(self.seek_table[address])
        else:
            return SLVERR
        return OKAY

    def axi_read(self, offset):
        offset &= 0xFFFC
        if offset in WRITABLE_REGISTERS:
            return OKAY, self.registers[offset]
        if offset == STATUS:
            return OKAY, self._status_word()
        if offset == ACCEPTED:
            return OKAY, self.accepted
        if offset == ISSUED:
            return OKAY, self.issued
        if offset == REJECTED:
            return OKAY, self.rejected
        if EXTENT_MAP <= offset < BAND_TABLE:
            word = (offset - EXTENT_MAP) >> 2
            return OKAY, self.extent_map[word >> 2][word & 3]
        if BAND_TABLE <= offset < SEEK_TABLE:
            return OKAY, self.band_table[(offset - BAND_TABLE) >> 2]
        if SEEK_TABLE <= offset < SEEK_TABLE + 4 * SEEK_WORDS:
            return OKAY, self.seek_table[(offset - SEEK_TABLE) >> 2]
        return SLVERR, 0

    def _status_word(self):
        in_use = len(self.queue) + len(self.completions)
        return (int(self.head is not None)
                | int(not self.queue) << 1
                | len(self.queue) << 8
                | in_use << 16)
