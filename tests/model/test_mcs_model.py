# Miyazaki-MCS reference model tests

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from mcs_model import (  # noqa: E402
    APPEND, ACCEPTED, BAND_TABLE, CACHE_CYLINDER, CACHE_END, CACHE_START, CACHE_TAIL, CONTROL, EXTENT_MAP,
    GEOMETRY, ISSUED, OKAY, QUEUE_DEPTH, QUEUED, REFUSED, REJECTED, SEEK_TABLE, SLVERR, STATUS,
    Beat, Command, Extent, Location, MediaCacheScheduler, Opcode, Record, Status, distance_class,
)

CACHE_FIRST = 0x100
CACHE_LIMIT = 0x200
CYLINDER = 5000
HOME = Location(512, 1, 100)
HEAD = Location(0, 0, 100)
WRITE_SEEK = 0x0FFF


def read(lba, length, tag, home=HOME):
    return Command(Opcode.READ, lba, length, tag, 0, home)


def write(lba, length, tag):
    return Command(Opcode.WRITE, lba, length, tag, 0, HOME)


def move(lba, length, tag, band=3, home=HOME):
    return Command(Opcode.MOVE, lba, length, tag, band, home)


def read_seek(switch, distance_class_value):
    return 10 + distance_class_value + 50 * switch


def load_registers(model, start=CACHE_FIRST, end=CACHE_LIMIT, tail=None, append=None):
    model.axi_write(GEOMETRY, 4 | 2 << 4)
    model.axi_write(CACHE_CYLINDER, CYLINDER)
    model.axi_write(CACHE_START, start)
    model.axi_write(CACHE_END, end)
    model.axi_write(CACHE_TAIL, start if tail is None else tail)
    model.axi_write(APPEND, start if append is None else append)
    model.axi_write(CONTROL, 1)


def configured(**cache_space):
    model = MediaCacheScheduler()

    # Load the seek profile
    for address in range(256):
        switch = address >> 7
        model.axi_write(SEEK_TABLE + 4 * address, WRITE_SEEK << 16 | read_seek(switch, address & 0x7F))

    load_registers(model, **cache_space)
    return model


def drain(model):
    beats = []
    while True:
        taken = model.issue()
        if not taken:
            return beats
        beats.extend(taken)


def issued_tags(beats):
    return [beat.tag for beat in beats if not beat.source]


def extent_words(model, set_index, way):
    low = model.axi_read(EXTENT_MAP + set_index * 16 + way * 8)[1]
    high = model.axi_read(EXTENT_MAP + set_index * 16 + way * 8 + 4)[1]
    return low, high


def load_extent(model, set_index, way, extent):
    model.axi_write(EXTENT_MAP + set_index * 16 + way * 8, extent.word & 0xFFFFFFFF)
    model.axi_write(EXTENT_MAP + set_index * 16 + way * 8 + 4, extent.word >> 32)


def rebuild_from_log(model, commands, records):
    live = {}

    # Replay the completed writes and moves
    for record in records:
        if record.status != Status.DONE:
            continue
        command = commands[record.tag]
        key = (command.lba, command.length)
        if record.opcode == Opcode.WRITE:
            live[key] = record.address
        elif record.opcode == Opcode.MOVE:
            live.pop(key, None)

    # Clear every touched set
    touched = {(command.lba >> 12) & 0x1FF for command in commands.values()}
    for set_index in touched:
        for way in range(2):
            load_extent(model, set_index, way, Extent(False, 0, 0, 0, 0))

    # Place two extents a set and return the rest
    placed = {}
    leftover = []
    for (lba, length), address in live.items():
        set_index = (lba >> 12) & 0x1FF
        way = placed.get(set_index, 0)
        if way == 2:
            leftover.append(Extent(True, lba >> 21, lba & 0xFFF, length, address))
            continue
        load_extent(model, set_index, way, Extent(True, lba >> 21, lba & 0xFFF, length, address))
        placed[set_index] = way + 1
    return leftover


class FormatTest(unittest.TestCase):

    def test_command_fields(self):
        command = Command(Opcode.MOVE, 0x12345678, 0xABC, 0x2A, 0x155, Location(0x2AA, 0x9, 0x54321))
        word = command.word
        self.assertEqual(word >> 86 & 0x3FF, 0x2AA)
        self.assertEqual(word >> 82 & 0xF, 0x9)
        self.assertEqual(word >> 62 & 0xFFFFF, 0x54321)
        self.assertEqual(word >> 52 & 0x3FF, 0x155)
        self.assertEqual(word >> 40 & 0xFFF, 0xABC)
        self.assertEqual(word >> 8 & 0xFFFFFFFF, 0x12345678)
        self.assertEqual(word >> 2 & 0x3F, 0x2A)
        self.assertEqual(word & 0x3, 2)
        self.assertEqual(Command.from_word(word), command)

    def test_issue_and_completion_fields(self):
        beat = Beat(Location(0x3FF, 0x5, 0xABCDE), 0x123, True, True, Opcode.MOVE, 0x15)
        expected = (0x3FF << 54 | 0x5 << 50 | 0xABCDE << 30 | 0x123 << 18 | 1 << 11 | 1 << 10 | 2 << 8 | 0x15)
        self.assertEqual(beat.word, expected)
        self.assertEqual(Beat.from_word(expected), beat)

        record = Record(True, 0x2ABCDEF, Status.CACHE_FULL, Opcode.WRITE, 0x3F)
        expected = 1 << 37 | 0x2ABCDEF << 11 | 4 << 8 | 1 << 6 | 0x3F
        self.assertEqual(record.word, expected)
        self.assertEqual(Record.from_word(expected), record)

    def test_extent_words_from_intake(self):
        model = configured()
        lba = 0x00A03005
        set_index = (lba >> 12) & 0x1FF
        self.assertEqual(model.submit(write(lba, 0x2F, 1)), QUEUED)
        low, high = extent_words(model, set_index, 0)

        self.assertEqual(high >> 31, 1)
        self.assertEqual(high >> 30 & 1, 0)
        self.assertEqual(high >> 19 & 0x7FF, lba >> 21)
        self.assertEqual(high >> 7 & 0xFFF, lba & 0xFFF)
        self.assertEqual((high & 0x7F) << 5 | low >> 27, 0x2F)
        self.assertEqual(low >> 26 & 1, 0)
        self.assertEqual(low & 0x3FFFFFF, CACHE_FIRST)


class RangeTest(unittest.TestCase):

    def test_region_edges(self):
        model = configured()
        cases = [
            (read(0x0FFF, 1, 1), QUEUED),
            (read(0x0FFF, 2, 2), Status.RANGE),
            (read(0x2000, 4095, 3), QUEUED),
            (read(0x3001, 4095, 4), QUEUED),
            (read(0x4002, 4095, 5), Status.RANGE),
            (read(0x5000, 0, 6), Status.RANGE),
            (Command(Opcode.RESERVED, 0x6000, 1, 7), Status.RANGE),
        ]
        for command, expected in cases:
            with self.subTest(lba=hex(command.lba), length=command.length, opcode=command.opcode):
                self.assertEqual(model.submit(command), expected)

    def test_range_precedes_lookup(self):
        model = configured()
        model.submit(write(0x0FF0, 8, 1))
        self.assertEqual(model.submit(write(0x0FF4, 16, 2)), Status.RANGE)
        self.assertEqual(model.submit(move(0x0FF8, 16, 3)), Status.RANGE)

    def test_append_point_before_end(self):
        model = configured(append=CACHE_LIMIT - 1, tail=CACHE_FIRST + 4)
        self.assertEqual(model.submit(write(0x100, 1, 1)), QUEUED)
        self.assertEqual(model.axi_read(APPEND), (OKAY, CACHE_FIRST))
        self.assertEqual(model.extent(0, 0).cache, CACHE_LIMIT - 1)

    def test_append_point_before_tail(self):
        model = configured(append=CACHE_FIRST + 9, tail=CACHE_FIRST + 10)
        self.assertEqual(model.submit(write(0x100, 1, 1)), Status.CACHE_FULL)
        model.axi_write(CACHE_TAIL, CACHE_FIRST + 11)
        self.assertEqual(model.submit(write(0x100, 1, 2)), QUEUED)


class ExtentMapTest(unittest.TestCase):

    def test_way_choice_and_map_full(self):
        model = configured()
        self.assertEqual(model.submit(write(0x000, 4, 1)), QUEUED)
        self.assertEqual(model.submit(write(0x010, 4, 2)), QUEUED)
        self.assertEqual(model.submit(write(0x020, 4, 3)), Status.MAP_FULL)
        self.assertEqual(model.submit(write(0x1000, 4, 4)), QUEUED)

        # Free way 0 with a move, and the next write takes it
        self.assertEqual(model.submit(move(0x000, 4, 5, band=3)), QUEUED)
        self.assertEqual(model.submit(write(0x020, 4, 6)), QUEUED)
        self.assertEqual(model.extent(0, 0).lba_low, 0x020)
        self.assertEqual(model.extent(0, 1).lba_low, 0x010)

    def test_lba_high_bits_must_match(self):
        model = configured()
        model.submit(write(0x000, 8, 1))
        alias = 1 << 21
        self.assertEqual(model.submit(read(alias, 8, 2)), QUEUED)
        self.assertFalse(model.queue[-1].cache)
        self.assertEqual(model.submit(write(alias, 8, 3)), QUEUED)
        self.assertEqual(model.extent(0, 1).lba_high, 1)

    def test_write_replaces_equal_extent(self):
        model = configured()
        model.submit(write(0x040, 8, 1))
        model.submit(write(0x080, 8, 2))
        self.assertEqual(model.submit(write(0x040, 8, 3)), QUEUED)
        self.assertEqual(model.extent(0, 0).cache, CACHE_FIRST + 16)
        self.assertEqual(model.extent(0, 1).cache, CACHE_FIRST + 8)
        self.assertEqual(model.submit(write(0x040, 4, 4)), Status.PARTIAL)
        self.assertEqual(model.submit(write(0x03C, 8, 5)), Status.PARTIAL)

    def test_other_overlap_beats_replacement(self):
        model = configured()
        load_extent(model, 0, 0, Extent(True, 0, 0x040, 8, CACHE_FIRST))
        load_extent(model, 0, 1, Extent(True, 0, 0x044, 8, CACHE_FIRST + 8))
        self.assertEqual(model.submit(write(0x040, 8, 1)), Status.PARTIAL)

    def test_read_resolution(self):
        model = configured()
        model.submit(write(0x040, 8, 1))
        cases = [
            (read(0x040, 8, 2), QUEUED, CACHE_FIRST),
            (read(0x043, 2, 3), QUEUED, CACHE_FIRST + 3),
            (read(0x048, 8, 4), QUEUED, None),
            (read(0x03C, 8, 5), Status.PARTIAL, None),
            (read(0x046, 4, 6), Status.PARTIAL, None),
        ]
        for command, expected, address in cases:
            with self.subTest(lba=hex(command.lba), length=command.length):
                self.assertEqual(model.submit(command), expected)
                if expected == QUEUED:
                    entry = model.queue[-1]
                    self.assertEqual(entry.cache, address is not None)
                    if address is None:
                        self.assertEqual(entry.target, HOME)
                    else:
                        self.assertEqual(entry.address, address)
                        self.assertEqual(entry.target, model.cache_location(address))

    def test_move_clears_valid_and_keeps_fields(self):
        model = configured()
        model.submit(write(0x040, 8, 1))
        load_extent(model, 0, 0, Extent(True, 0, 0x040, 8, CACHE_FIRST, reserved_high=1, reserved_low=1))
        before = extent_words(model, 0, 0)
        self.assertEqual(model.submit(move(0x040, 8, 2, band=7)), Status.ORDER)
        self.assertEqual(extent_words(model, 0, 0), before)

        model.axi_write(BAND_TABLE + 4 * 7, 0x040)
        self.assertEqual(model.submit(move(0x040, 8, 3, band=7)), QUEUED)
        low, high = extent_words(model, 0, 0)
        self.assertEqual(low, before[0])
        self.assertEqual(high, before[1] & 0x7FFFFFFF)

        # Resolve later commands to the home band behind the move
        self.assertEqual(model.submit(read(0x040, 8, 4)), QUEUED)
        self.assertFalse(model.queue[-1].cache)
        self.assertEqual(issued_tags(drain(model)), [1, 3, 4])

    def test_no_extent(self):
        model = configured()
        model.axi_write(BAND_TABLE + 4 * 3, 0x040)
        self.assertEqual(model.submit(move(0x040, 8, 1)), Status.NO_EXTENT)
        model.submit(write(0x040, 8, 2))
        self.assertEqual(model.submit(move(0x040, 4, 3)), Status.NO_EXTENT)
        self.assertEqual(model.submit(move(0x041, 7, 4)), Status.NO_EXTENT)
        self.assertEqual(model.submit(move(0x040, 8, 5)), QUEUED)

    def test_no_extent_precedes_order(self):
        model = configured()
        self.assertEqual(model.submit(move(0x900, 8, 1, band=3)), Status.NO_EXTENT)

    def test_rejection_changes_no_table(self):
        model = configured(tail=CACHE_FIRST + 0x44)
        model.submit(write(0x040, 8, 1))
        model.axi_write(APPEND, CACHE_FIRST + 0x40)
        tables = ([row[:] for row in model.extent_map], model.band_table[:])
        append = model.axi_read(APPEND)

        for command in (write(0x044, 8, 2), write(0x200, 8, 3), read(0x03C, 8, 4), move(0x040, 8, 5)):
            self.assertNotEqual(model.submit(command), QUEUED)
        self.assertEqual(([row[:] for row in model.extent_map], model.band_table[:]), tables)
        self.assertEqual(model.axi_read(APPEND), append)


class CacheSpaceTest(unittest.TestCase):

    def test_full_versus_empty(self):
        model = configured(start=0x100, end=0x110)

        # Fill to one block short of the tail
        self.assertEqual(model.submit(write(0x000, 15, 1)), QUEUED)
        self.assertEqual(model.axi_read(APPEND), (OKAY, 0x10F))
        self.assertEqual(model.submit(write(0x100, 1, 2)), Status.CACHE_FULL)

        # Drain by moving the tail to the append point
        drain(model)
        model.axi_write(CACHE_TAIL, 0x10F)
        self.assertEqual(model.submit(write(0x100, 15, 3)), Status.CACHE_FULL)
        self.assertEqual(model.submit(write(0x100, 14, 4)), QUEUED)
        self.assertEqual(model.extent(0, 1).cache, 0x100)
        self.assertEqual(model.axi_read(APPEND), (OKAY, 0x10E))

    def test_whole_cache_is_never_written(self):
        model = configured(start=0x100, end=0x110)
        self.assertEqual(model.submit(write(0x000, 16, 1)), Status.CACHE_FULL)
        self.assertEqual(model.axi_read(APPEND), (OKAY, 0x100))

    def test_wrap_counts_skipped_blocks(self):
        model = configured(start=0x100, end=0x110, append=0x10E, tail=0x104)

        # Skip 2 and use 4 against 6 free
        self.assertEqual(model.submit(write(0x000, 4, 1)), Status.CACHE_FULL)
        self.assertEqual(model.submit(write(0x000, 3, 2)), QUEUED)
        self.assertEqual(model.extent(0, 0).cache, 0x100)
        self.assertEqual(model.axi_read(APPEND), (OKAY, 0x103))

    def test_write_ending_at_cache_end(self):
        model = configured(start=0x100, end=0x110, append=0x10C, tail=0x108)
        self.assertEqual(model.submit(write(0x000, 4, 1)), QUEUED)
        self.assertEqual(model.axi_read(APPEND), (OKAY, 0x100))

        model = configured(start=0x100, end=0x110, append=0x10C, tail=0x100)
        self.assertEqual(model.submit(write(0x000, 4, 1)), Status.CACHE_FULL)

    def test_tail_rule_keeps_queued_read_data(self):
        model = configured(start=0x100, end=0x110)
        model.submit(write(0x000, 4, 1))
        drain(model)
        model.records()

        # Queue a reader of the old blocks, then replace them
        self.assertEqual(model.submit(read(0x000, 4, 2)), QUEUED)
        self.assertEqual(model.queue[-1].address, 0x100)
        self.assertEqual(model.submit(write(0x000, 4, 3)), QUEUED)
        self.assertEqual(model.extent(0, 0).cache, 0x104)

        # Keep the old blocks until the replacing write has its record
        self.assertEqual(model.submit(write(0x100, 8, 4)), Status.CACHE_FULL)
        model.head_update(model.queue[-1].target)
        self.assertEqual([candidate.tag for candidate in model.candidates() if candidate.eligible], [2])
        self.assertEqual(issued_tags(drain(model)), [2, 3])
        records = model.records()
        self.assertEqual([record.tag for record in records], [4, 2, 3])

        model.axi_write(CACHE_TAIL, 0x104)
        self.assertEqual(model.submit(write(0x100, 8, 5)), QUEUED)
        self.assertEqual(model.extent(0, 1).cache, 0x108)


class OrderTest(unittest.TestCase):

    def test_overlap_orders_issue(self):
        model = configured()
        model.submit(write(0x000, 8, 1))
        model.submit(read(0x004, 2, 2, home=Location(0, 0, 100)))
        model.submit(read(0x100, 2, 3, home=Location(0, 0, 100)))
        model.submit(write(0x000, 8, 4))
        model.head_update(HEAD)

        candidates = {candidate.tag: candidate for candidate in model.candidates()}
        self.assertTrue(candidates[1].eligible)
        self.assertFalse(candidates[2].eligible)
        self.assertTrue(candidates[3].eligible)
        self.assertFalse(candidates[4].eligible)
        order = issued_tags(drain(model))
        self.assertLess(order.index(1), order.index(2))
        self.assertLess(order.index(2), order.index(4))

    def test_reads_do_not_order_reads(self):
        model = configured()
        model.submit(read(0x000, 8, 1))
        model.submit(read(0x000, 8, 2))
        self.assertTrue(all(candidate.eligible for candidate in model.candidates()))

    def test_rejection_then_overlapping_commands_complete(self):
        model = configured()
        model.submit(write(0x000, 4, 1))
        model.submit(write(0x010, 4, 2))
        drain(model)
        model.records()

        # Reject, then overlap the rejected range
        model.axi_write(BAND_TABLE + 4 * 3, 0x800)
        self.assertEqual(model.submit(write(0x020, 4, 3)), Status.MAP_FULL)
        self.assertEqual(model.submit(read(0x020, 4, 4)), QUEUED)
        self.assertEqual(model.submit(read(0x002, 4, 5)), Status.PARTIAL)
        self.assertEqual(model.submit(read(0x002, 2, 6)), QUEUED)
        self.assertEqual(model.submit(move(0x000, 4, 7, band=3)), Status.ORDER)
        model.axi_write(BAND_TABLE + 4 * 3, 0x000)
        self.assertEqual(model.submit(move(0x000, 4, 8, band=3)), QUEUED)
        self.assertEqual(model.submit(write(0x020, 4, 9)), QUEUED)

        order = issued_tags(drain(model))
        self.assertEqual(sorted(order), [4, 6, 8, 9])
        self.assertLess(order.index(4), order.index(9))
        self.assertLess(order.index(6), order.index(8))
        self.assertEqual(model.queue, [])
        statuses = {record.tag: record.status for record in model.records()}
        self.assertEqual(statuses, {3: Status.MAP_FULL, 4: Status.DONE, 5: Status.PARTIAL, 6: Status.DONE,
                                    7: Status.ORDER, 8: Status.DONE, 9: Status.DONE})


class MoveTest(unittest.TestCase):

    def setUp(self):
        self.model = configured()
        for tag, lba in enumerate((0x000, 0x010, 0x1000, 0x1010), start=1):
            self.model.submit(write(lba, 16, tag))
        drain(self.model)
        self.model.records()
        self.model.axi_write(BAND_TABLE + 4 * 3, 0x000)

    def test_order_at_pointer_or_queued_end(self):
        model = self.model
        self.assertEqual(model.submit(move(0x010, 16, 10)), Status.ORDER)
        self.assertEqual(model.submit(move(0x000, 16, 11)), QUEUED)
        self.assertEqual(model.submit(move(0x010, 16, 12, band=4)), Status.ORDER)
        self.assertEqual(model.submit(move(0x010, 16, 13)), QUEUED)

        # Release the chained move by issuing its predecessor
        self.assertEqual([candidate.eligible for candidate in model.candidates()], [True, False])
        self.assertEqual(model.issue()[1].tag, 11)
        self.assertEqual(model.band_table[3], 0x010)
        self.assertEqual([candidate.eligible for candidate in model.candidates()], [True])
        model.issue()
        self.assertEqual(model.band_table[3], 0x020)

    def test_duplicate_moves_are_refused(self):
        model = self.model
        self.assertEqual(model.submit(move(0x000, 16, 10)), QUEUED)
        self.assertEqual(model.submit(move(0x000, 16, 11)), Status.NO_EXTENT)

        # A newer write gives the blocks a new extent, and the second move must still wait
        self.assertEqual(model.submit(write(0x000, 16, 12)), QUEUED)
        self.assertEqual(model.submit(move(0x000, 16, 13)), Status.ORDER)
        self.assertEqual(model.submit(move(0x000, 8, 14)), Status.NO_EXTENT)
        self.assertEqual(issued_tags(drain(model)), [10, 12])

        # Rewind the pointer after the first record, and the move is accepted
        model.axi_write(BAND_TABLE + 4 * 3, 0x000)
        self.assertEqual(model.submit(move(0x000, 16, 15)), QUEUED)
        self.assertEqual(issued_tags(drain(model)), [15])

    def test_overlap_with_queued_move_of_other_band(self):
        model = self.model
        self.assertEqual(model.submit(move(0x000, 16, 10, band=3)), QUEUED)
        self.assertEqual(model.submit(write(0x000, 16, 11)), QUEUED)
        self.assertEqual(model.submit(move(0x000, 16, 12, band=4)), QUEUED)
        self.assertEqual(issued_tags(drain(model)), [10, 11, 12])

    def test_firmware_pointer_write_releases_move(self):
        model = self.model
        self.assertEqual(model.submit(move(0x000, 16, 10)), QUEUED)
        model.axi_write(BAND_TABLE + 4 * 3, 0x12345000)
        self.assertIsNone(model.offer())

        # Write the low bytes only, so the merged pointer matches again
        model.axi_write(BAND_TABLE + 4 * 3, 0x00000000, strobe=0b0011)
        self.assertEqual(model.axi_read(BAND_TABLE + 4 * 3), (OKAY, 0x12340000))
        self.assertIsNone(model.offer())
        model.axi_write(BAND_TABLE + 4 * 3, 0x00000000, strobe=0b1100)
        self.assertEqual(model.offer().tag, 10)

    def test_two_beats_carry_source_from_lookup(self):
        model = self.model
        source = model.extent(0, 0).cache
        self.assertEqual(model.submit(move(0x000, 16, 10, home=Location(7, 2, 900))), QUEUED)
        self.assertEqual(model.submit(write(0x000, 16, 11)), QUEUED)
        newer = model.extent(0, 0).cache
        self.assertNotEqual(newer, source)
        self.assertEqual(model.submit(read(0x000, 16, 12)), QUEUED)
        self.assertEqual(model.queue[-1].address, newer)

        # Issue the move in two beats ahead of the write
        beats = drain(model)
        self.assertEqual(beats[0], Beat(model.cache_location(source), 16, True, True, Opcode.MOVE, 10))
        self.assertEqual(beats[1], Beat(Location(7, 2, 900), 16, False, False, Opcode.MOVE, 10))
        self.assertEqual([beat.tag for beat in beats[2:]], [11, 12])
        records = model.records()
        self.assertEqual(records[0], Record(True, source, Status.DONE, Opcode.MOVE, 10))
        self.assertEqual(records[2], Record(True, newer, Status.DONE, Opcode.READ, 12))

    def test_pointer_carries_into_next_region(self):
        model = self.model
        model.axi_write(BAND_TABLE + 4 * 3, 0x2FF0)
        self.assertEqual(model.submit(write(0x2FF0, 16, 10)), QUEUED)
        self.assertEqual(model.submit(move(0x2FF0, 16, 11)), QUEUED)
        drain(model)
        self.assertEqual(model.band_table[3], 0x3000)


class PricingTest(unittest.TestCase):

    def test_geometry_mapping(self):
        model = configured()
        address = 0b1011_10_0101
        self.assertEqual(model.cache_location(address), Location(0b0101 << 6, 0b10, CYLINDER + 0b1011))

        model.axi_write(GEOMETRY, 10 | 4 << 4)
        model.axi_write(CACHE_CYLINDER, 0xFFFFF)
        self.assertEqual(model.cache_location(0x3FFFFFF), Location(0x3FF, 0xF, (0xFFFFF + 0xFFF) & 0xFFFFF))

        model.axi_write(GEOMETRY, 0)
        self.assertEqual(model.cache_location(0x25), Location(0, 0, (0xFFFFF + 0x25) & 0xFFFFF))

    def test_distance_class(self):
        cases = [(0, 0), (63, 63), (64, 64), (80, 65), (96, 66), (127, 67), (128, 68), (255, 71),
                 (256, 72), ((1 << 20) - 1, 119)]
        for distance, expected in cases:
            with self.subTest(distance=distance):
                self.assertEqual(distance_class(distance), expected)

    def test_price_uses_read_half(self):
        model = configured()
        model.head_update(Location(100, 0, 100))

        # Aim the target angle at the seek time and one unit short of it
        cases = [(0, 100, 0), (1, 100, 0), (0, 300, 70), (1, 30, 64), (0, 100 + (1 << 19), 116)]
        for head, cyl, expected_class in cases:
            seek = read_seek(head, expected_class)
            with self.subTest(head=head, cyl=cyl):
                self.assertEqual(model.price(Location((100 + seek) % 1024, head, cyl)), seek)
                self.assertEqual(model.price(Location((100 + seek - 1) % 1024, head, cyl)), seek + 1023)

        model.axi_write(SEEK_TABLE + 4 * 5, 0xFFFF << 16 | 3000)
        self.assertEqual(model.price(Location(100, 0, 105)), 3072)

    def test_cheapest_then_reads_then_oldest(self):
        model = configured()
        model.submit(read(0x300, 1, 1, home=Location(400, 0, 100)))
        model.submit(read(0x310, 1, 2, home=Location(200, 0, 100)))
        model.submit(write(0x320, 1, 3))
        model.submit(read(0x330, 1, 4, home=model.queue[-1].target))
        model.submit(read(0x340, 1, 5, home=model.queue[-1].target))

        # Cheapest
        model.head_update(Location(150, 0, 100))
        self.assertEqual(model.offer().tag, 2)

        # Equal prices: the younger read beats the write, and the older read wins
        model.head_update(Location((model.queue[2].target.angle - 20) % 1024, 0, CYLINDER + 4))
        prices = {candidate.tag: candidate.price for candidate in model.candidates()}
        self.assertEqual(prices[3], prices[4])
        self.assertEqual(prices[3], min(prices.values()))
        self.assertEqual(model.offer().tag, 4)
        self.assertEqual(issued_tags(model.issue()), [4])
        self.assertEqual(model.offer().tag, 5)
        model.issue()
        self.assertEqual(model.offer().tag, 3)

    def test_oldest_first_while_head_unknown(self):
        model = configured()
        model.submit(write(0x000, 8, 1))
        model.submit(read(0x000, 8, 2))
        model.submit(read(0x100, 8, 3, home=Location(11, 0, 100)))
        model.submit(read(0x200, 8, 4, home=Location(10, 0, 100)))
        self.assertTrue(all(candidate.price is None for candidate in model.candidates()))
        self.assertEqual(issued_tags(drain(model)), [1, 2, 3, 4])

    def test_move_priced_at_source(self):
        model = configured()
        model.submit(write(0x000, 8, 1))
        drain(model)
        model.axi_write(BAND_TABLE + 4 * 3, 0x000)
        home = Location(500, 3, 900000)
        model.submit(move(0x000, 8, 2, home=home))
        model.head_update(HEAD)
        source = model.cache_location(model.queue[0].address)
        self.assertEqual(model.candidates()[0].price, model.price(source))
        self.assertNotEqual(model.price(source), model.price(home))

    def test_head_update_reranks(self):
        model = configured()
        model.submit(read(0x300, 1, 1, home=Location(400, 0, 100)))
        model.submit(read(0x310, 1, 2, home=Location(800, 0, 100)))
        model.head_update(Location(350, 0, 100))
        self.assertEqual(model.offer().tag, 1)
        model.head_update(Location(700, 0, 100))
        self.assertEqual(model.offer().tag, 2)
        model.head_update(Location(390, 0, 100))
        self.assertEqual(model.offer().tag, 1)

    def test_reused_entry_priced_from_its_occupant(self):
        model = configured()
        model.head_update(Location(0, 0, 100))
        for tag in range(QUEUE_DEPTH):
            model.submit(read(0x300 + 16 * tag, 1, tag, home=Location(500, 0, 100)))
        self.assertFalse(model.cmd_ready())
        self.assertEqual(model.submit(read(0x900, 1, 40)), REFUSED)
        model.issue()
        model.records()
        self.assertEqual(model.submit(read(0x900, 1, 40, home=Location(30, 0, 100))), QUEUED)
        prices = {candidate.tag: candidate.price for candidate in model.candidates()}
        self.assertEqual(prices[40], 30)
        self.assertEqual(model.offer().tag, 40)


class CompletionTest(unittest.TestCase):

    def test_cache_address_in_records(self):
        model = configured()
        model.submit(write(0x040, 8, 1))
        model.submit(read(0x042, 2, 2))
        model.submit(read(0x800, 2, 3))
        model.submit(read(0x03C, 8, 4))
        model.axi_write(BAND_TABLE + 4 * 3, 0x040)
        model.submit(move(0x040, 8, 5))
        drain(model)

        records = {record.tag: record for record in model.records()}
        self.assertEqual(records[1], Record(True, CACHE_FIRST, Status.DONE, Opcode.WRITE, 1))
        self.assertEqual(records[2], Record(True, CACHE_FIRST + 2, Status.DONE, Opcode.READ, 2))
        self.assertEqual(records[3], Record(False, 0, Status.DONE, Opcode.READ, 3))
        self.assertEqual(records[4], Record(False, 0, Status.PARTIAL, Opcode.READ, 4))
        self.assertEqual(records[5], Record(True, CACHE_FIRST, Status.DONE, Opcode.MOVE, 5))

    def test_credits_with_full_queue_and_partial_reads(self):
        model = configured()
        model.submit(write(0x000, 8, 63))
        drain(model)
        model.records()
        model.head_update(HEAD)

        accepted = 0
        records = []
        peak = 0
        fullest = 0
        for step in range(3000):

            # Hold the completion port for the first 2,000 steps
            if step >= 2000:
                records.extend(model.records(1))

            command = read(0x004, 8, step & 0x3F) if step % 3 else read(0x100 + 16 * (step % 200), 8, step & 0x3F)
            if model.submit(command) != REFUSED:
                accepted += 1
            if step % 5 == 0:
                model.issue()
            peak = max(peak, len(model.completions))
            fullest = max(fullest, len(model.queue))
            self.assertLessEqual(len(model.queue) + len(model.completions), QUEUE_DEPTH + 4)

        drain(model)
        records.extend(model.records())
        self.assertEqual(peak, QUEUE_DEPTH + 4)
        self.assertEqual(fullest, QUEUE_DEPTH)
        self.assertEqual(len(records), accepted)
        self.assertEqual(model.axi_read(ACCEPTED)[1], accepted + 1)
        self.assertGreater(sum(record.status == Status.PARTIAL for record in records), 100)

    def test_records_follow_event_order(self):
        model = configured()
        model.submit(read(0x000, 8, 1))
        model.submit(Command(Opcode.RESERVED, 0, 1, 2))
        model.issue()
        model.submit(read(0x000, 0, 3))
        self.assertEqual([record.tag for record in model.records()], [2, 1, 3])


class RegisterTest(unittest.TestCase):

    def test_map_and_responses(self):
        model = MediaCacheScheduler()
        cases = [(0x002C, SLVERR), (0x1FFC, SLVERR), (0x5400, SLVERR), (0xFFFC, SLVERR),
                 (0x2000, OKAY), (0x3FFC, OKAY), (0x4FFC, OKAY), (0x53FC, OKAY)]
        for offset, response in cases:
            with self.subTest(offset=hex(offset)):
                self.assertEqual(model.axi_write(offset, 0xFFFFFFFF), response)
                self.assertEqual(model.axi_read(offset)[0], response)
        self.assertEqual(model.axi_read(0x002C), (SLVERR, 0))

    def test_field_masks_and_strobes(self):
        model = MediaCacheScheduler()
        widths = {CONTROL: 0x1, GEOMETRY: 0x7F, CACHE_CYLINDER: 0xFFFFF, CACHE_START: 0x3FFFFFF,
                  CACHE_END: 0x3FFFFFF, CACHE_TAIL: 0x3FFFFFF, APPEND: 0x3FFFFFF}
        for offset, mask in widths.items():
            with self.subTest(offset=hex(offset)):
                self.assertEqual(model.axi_write(offset, 0xFFFFFFFF), OKAY)
                self.assertEqual(model.axi_read(offset), (OKAY, mask))

        model.axi_write(CACHE_START, 0x00ABCDEF)
        model.axi_write(CACHE_START, 0x00123456, strobe=0b0100)
        self.assertEqual(model.axi_read(CACHE_START), (OKAY, 0x0012CDEF))
        model.axi_write(SEEK_TABLE + 8, 0xAAAA5555)
        model.axi_write(SEEK_TABLE + 8, 0x0000FFFF, strobe=0b1100)
        self.assertEqual(model.axi_read(SEEK_TABLE + 8), (OKAY, 0x00005555))

    def test_read_only_registers_ignore_writes(self):
        model = configured()
        model.submit(read(0x000, 8, 1))
        model.submit(read(0x000, 0, 2))
        model.issue()
        model.submit(read(0x000, 8, 3))
        for offset in (STATUS, ACCEPTED, ISSUED, REJECTED):
            before = model.axi_read(offset)
            self.assertEqual(model.axi_write(offset, 0xFFFFFFFF), OKAY)
            self.assertEqual(model.axi_read(offset), before)
        self.assertEqual(model.axi_read(ACCEPTED), (OKAY, 3))
        self.assertEqual(model.axi_read(ISSUED), (OKAY, 1))
        self.assertEqual(model.axi_read(REJECTED), (OKAY, 1))

    def test_status_fields(self):
        model = configured()
        self.assertEqual(model.axi_read(STATUS), (OKAY, 0b10))
        model.submit(read(0x000, 8, 1))
        model.submit(read(0x100, 8, 2))
        model.submit(read(0x200, 0, 3))
        model.head_update(HEAD)
        self.assertEqual(model.axi_read(STATUS), (OKAY, 1 | 2 << 8 | 3 << 16))
        drain(model)
        self.assertEqual(model.axi_read(STATUS), (OKAY, 1 | 0b10 | 3 << 16))
        model.records()
        self.assertEqual(model.axi_read(STATUS), (OKAY, 0b11))


class CoreResetTest(unittest.TestCase):

    def test_intake_refused_after_reset(self):
        model = configured()
        model.submit(write(0x000, 8, 1))
        model.submit(read(0x100, 8, 2))
        model.head_update(HEAD)
        extent_map = [row[:] for row in model.extent_map]
        model.reset_core()

        self.assertFalse(model.cmd_ready())
        self.assertEqual(model.submit(read(0x200, 8, 3)), REFUSED)
        self.assertEqual(model.records(), [])
        self.assertEqual(model.queue, [])
        self.assertIsNone(model.offer())
        self.assertEqual(model.extent_map, extent_map)
        self.assertEqual(model.axi_read(STATUS), (OKAY, 0b10))
        for offset in (CONTROL, GEOMETRY, CACHE_CYLINDER, CACHE_START, CACHE_END, CACHE_TAIL, APPEND,
                       ACCEPTED, ISSUED, REJECTED):
            self.assertEqual(model.axi_read(offset), (OKAY, 0))
        self.assertEqual(model.axi_read(SEEK_TABLE + 4), (OKAY, WRITE_SEEK << 16 | read_seek(0, 1)))

        model.axi_write(CONTROL, 1)
        self.assertEqual(model.submit(read(0x200, 8, 4)), QUEUED)

    def test_rebuild_from_completed_writes(self):
        model = configured()
        commands = {1: write(0x000, 8, 1), 2: write(0x010, 8, 2), 3: write(0x000, 8, 3)}
        model.submit(commands[1])
        model.submit(commands[2])
        drain(model)
        log = model.records()
        model.submit(commands[3])
        self.assertEqual(model.extent(0, 0).cache, CACHE_FIRST + 16)
        model.reset_core()

        # Rebuild from the log, and the discarded write leaves no trace
        self.assertEqual(rebuild_from_log(model, commands, log), [])
        load_registers(model, append=CACHE_FIRST + 16)
        model.submit(read(0x000, 8, 4))
        model.submit(read(0x010, 8, 5))
        drain(model)
        addresses = {record.tag: record.address for record in model.records()}
        self.assertEqual(addresses, {4: CACHE_FIRST, 5: CACHE_FIRST + 8})

    def test_recovery_of_waiting_move(self):
        model = configured()
        commands = {1: write(0x000, 8, 1), 2: write(0x008, 8, 2)}
        model.submit(commands[1])
        model.submit(commands[2])
        drain(model)
        log = model.records()

        # Chain a second move behind a first, and reset before either issues
        model.axi_write(BAND_TABLE + 4 * 3, 0x000)
        commands[3] = move(0x000, 8, 3)
        commands[4] = move(0x008, 8, 4)
        self.assertEqual(model.submit(commands[3]), QUEUED)
        self.assertEqual(model.submit(commands[4]), QUEUED)
        self.assertEqual(model.submit(read(0x008, 8, 5)), QUEUED)
        self.assertFalse(model.queue[-1].cache)
        model.reset_core()

        self.assertEqual(rebuild_from_log(model, commands, log), [])
        load_registers(model, append=CACHE_FIRST + 16)
        model.submit(read(0x008, 8, 6))
        drain(model)
        self.assertEqual(model.records(), [Record(True, CACHE_FIRST + 8, Status.DONE, Opcode.READ, 6)])

    def test_recovery_with_three_extents_in_a_set(self):
        model = configured()
        commands = {1: write(0x000, 4, 1), 2: write(0x010, 4, 2)}
        for command in commands.values():
            model.submit(command)
        drain(model)
        log = model.records()

        # Take the moved way with a third write, and lose the move
        model.axi_write(BAND_TABLE + 4 * 3, 0x000)
        commands[3] = move(0x000, 4, 3)
        commands[4] = write(0x020, 4, 4)
        model.submit(commands[3])
        model.submit(commands[4])
        model.head_update(Location(0, 0, 0))
        beats = model.issue()
        self.assertEqual(issued_tags(beats), [4])
        log += model.records()
        model.reset_core()
        leftover = rebuild_from_log(model, commands, log)
        self.assertEqual([extent.lba_low for extent in leftover], [0x020])

        # Destage one of the two restored, then restore the third
        load_registers(model, append=CACHE_FIRST + 12)
        model.axi_write(BAND_TABLE + 4 * 3, 0x000)
        self.assertEqual(model.submit(move(0x000, 4, 7)), QUEUED)
        drain(model)
        self.assertFalse(model.extent(0, 0).valid)
        load_extent(model, 0, 0, leftover[0])

        model.submit(read(0x000, 4, 8))
        model.submit(read(0x010, 4, 9))
        model.submit(read(0x020, 4, 10))
        drain(model)
        records = {record.tag: record for record in model.records()}
        self.assertFalse(records[8].cache)
        self.assertEqual(records[9].address, CACHE_FIRST + 4)
        self.assertEqual(records[10].address, CACHE_FIRST + 8)


if __name__ == "__main__":
    unittest.main(verbosity=2)
