"""Colfax-L2C reference model"""

from dataclasses import dataclass, field
from typing import NamedTuple, Optional

SETS = 256
WAYS = 4
WORDS = 4
ENTRIES = 8
ROWS = SETS * WORDS
LOG_DEPTH = 4
PLACES = 4
COUNTER_MAX = 0xFFFF
WORD_MASK = (1 << 64) - 1

# Opcodes and response types
READ = 0x1
WRITE = 0x2
FILL = 0x3
INVALIDATE = 0x4
MESSAGE_FLITS = {READ: 1, WRITE: 4, FILL: 9, INVALIDATE: 1}

HIT = 0x1
MISS_FILL = 0x2
MISS_NO_FILL = 0x3

TABLE_FULL = 0
LINE_PENDING = 1
NO_USABLE_WAY = 2
UNCORRECTABLE_WORD = 3

# Error log kinds
LOG_CORRECTED = 1
LOG_UNCORRECTABLE = 2
LOG_TAG_COPY = 3

# Register map
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
MBIST_RESULT = 0x03
SCRUB_GAP = 0x04
RETIRE_THRESHOLD = 0x05
INJECT_CONTROL = 0x06
INJECT_DATA_LO = 0x07
INJECT_DATA_HI = 0x08
INJECT_CHECK = 0x09
INJECT_TAG = 0x0A
ERROR_LOG0 = 0x20
RETIRE_LOG = 0x24

COUNTERS = {
    0x10: "READS",
    0x11: "READ_HITS",
    0x12: "WRITES",
    0x13: "WRITE_HITS",
    0x14: "FILLS",
    0x15: "FILLS_DROPPED",
    0x16: "INVALIDATES",
    0x17: "CORRECTED",
    0x18: "UNCORRECTABLE",
    0x19: "TAG_REPAIRS",
    0x1A: "SCRUB_PASSES",
    0x1B: "WAYS_RETIRED",
    0x1C: "VOTER_UPSETS",
    0x1D: "PROTOCOL_ERRORS",
    0x1E: "FLITS_DISCARDED",
}
COUNTER_ADDRESS = {name: address for address, name in COUNTERS.items()}

CORE_RESET = 1 << 0
LINK_RESET = 1 << 1
MBIST_START = 1 << 2
SCRUB_ENABLE = 1 << 3
RETIRE_ENABLE = 1 << 4
CONTROL_RESET_VALUE = SCRUB_ENABLE | RETIRE_ENABLE

DATA_ARM = 1 << 0
TAG_ARM = 1 << 1

# Bits of a way's tag field
RETIRED_BIT = 1 << 15
VALID_BIT = 1 << 14
FIELD_BITS = 0xFFFF

# Register widths on write
WIDTHS = {
    SCRUB_GAP: 0xFFFF,
    RETIRE_THRESHOLD: 0xF,
    INJECT_CONTROL: 0xF,
    INJECT_DATA_LO: 0xFFFFFFFF,
    INJECT_DATA_HI: 0xFFFFFFFF,
    INJECT_CHECK: 0x7FFF,
    INJECT_TAG: 0xFFFF,
}


class Unpredictable(Exception):
    """The chip's answer depends on more than the specification states."""


class Response(NamedTuple):
    kind: int
    address: int
    data: Optional[int] = None
    corrected: bool = False
    way: Optional[int] = None
    reason: Optional[int] = None

    def flits(self):
        if self.kind == HIT:
            header = HIT << 28 | int(self.corrected) << 24 | self.address
            return [header, self.data & 0xFFFFFFFF, self.data >> 32]
        if self.kind == MISS_FILL:
            return [MISS_FILL << 28 | self.way << 24 | self.address]
        return [MISS_NO_FILL << 28 | self.reason << 24 | self.address]


@dataclass
class Tag:
    tag: int = 0
    valid: bool = False
    retired: bool = False


@dataclass
class Word:
    value: int = 0
    pattern_weight: int = 0


@dataclass
class Entry:
    line: int
    way: int
    stale: bool = False


@dataclass
class Place:
    set: int
    way: int
    failures: int = 0
    failed: set = field(default_factory=set)


def split_word_address(address):
    return address >> 10 & 0x3FFF, address >> 2 & 0xFF, address & 0x3


def split_line_address(line):
    return line >> 8 & 0x3FFF, line & 0xFF


def weight(value):
    return bin(value).count("1")


class ReferenceModel:
    def __init__(self, scrub_lanes=1):
        if scrub_lanes not in (1, 2):
            raise ValueError("scrub lanes must be 1 or 2")
        self.scrub_lanes = scrub_lanes
        self.reset()

    # Chip reset: every domain and register to its reset value
    def reset(self):
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.registers = {
            CONTROL: CONTROL_RESET_VALUE,
            SCRUB_GAP: 0,
            RETIRE_THRESHOLD: 4,
            INJECT_CONTROL: 0,
            INJECT_DATA_LO: 0,
            INJECT_DATA_HI: 0,
            INJECT_CHECK: 0,
            INJECT_TAG: 0,
        }
        self.error_log = []
        self.retire_log = 0
        self._reset_core()
        self._clear_cache()

    def _reset_core(self):
        self.entries = []
        self.places = []
        self.scrub_row = 0
        self.scrub_way = 0
        self.pointer = 0
        self.mbist_result = 0
        self.mbist_done = False

    def _clear_cache(self):
        self.tags = [[Tag() for _ in range(WAYS)] for _ in range(SETS)]
        self.data = [[Word() for _ in range(WAYS)] for _ in range(ROWS)]
        self.tag_copies = {}

    @property
    def in_reset(self):
        return bool(self.registers[CONTROL] & (CORE_RESET | LINK_RESET))

    # Counters saturate
    def _count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def _log(self, kind, way, row, scrubber):
        entry = 1 << 31 | int(scrubber) << 30 | kind << 28 | way << 24 | row
        self.error_log = [entry] + self.error_log[: LOG_DEPTH - 1]

    # Requests

    def message(self, flits):
        opcode = flits[0] >> 28
        if opcode == READ:
            return self.read(flits[0] & 0xFFFFFF)
        if opcode == WRITE:
            return self.write(flits[0] & 0xFFFFFF, flits[2] | flits[3] << 32, flits[1] & 0xFF)
        if opcode == FILL:
            words = [flits[1 + 2 * i] | flits[2 + 2 * i] << 32 for i in range(WORDS)]
            return self.fill(flits[0] & 0x3FFFFF, words)
        if opcode == INVALIDATE:
            return self.invalidate(flits[0] & 0x3FFFFF)
        if self.in_reset:
            self._count_discarded(1)
        else:
            self._count("PROTOCOL_ERRORS")
        return None

    def read(self, address):
        if self._discard(READ):
            return None
        self._count("READS")
        tag, set_index, word = split_word_address(address)
        outvoted_way = self._vote(set_index)
        response = self._read_lookup(address, tag, set_index, word)
        self._tag_repair(set_index, outvoted_way, scrubber=False)
        self._retire_due()
        return response

    def _read_lookup(self, address, tag, set_index, word):
        way = self._hit_way(tag, set_index)

        # Hit, corrected hit, or an uncorrectable word
        if way is not None:
            row = set_index * WORDS + word
            stored = self.data[row][way]
            if stored.pattern_weight >= 4:
                raise Unpredictable(f"word {address:#x} holds {stored.pattern_weight} bad bits")
            if stored.pattern_weight == 3:
                self._uncorrectable(set_index, way, row, scrubber=False)
                return Response(MISS_NO_FILL, address, reason=UNCORRECTABLE_WORD)
            corrected = stored.pattern_weight > 0
            if corrected:
                self._corrected(set_index, way, row, scrubber=False)
            self._count("READ_HITS")
            return Response(HIT, address, data=stored.value, corrected=corrected)

        # Miss: a pending line before a full table, and a full table before no usable way
        line = address >> 2
        if self._entry(line) is not None:
            return Response(MISS_NO_FILL, address, reason=LINE_PENDING)
        if len(self.entries) == ENTRIES:
            return Response(MISS_NO_FILL, address, reason=TABLE_FULL)
        victim = self._victim(set_index)
        if victim is None:
            return Response(MISS_NO_FILL, address, reason=NO_USABLE_WAY)
        self.entries.append(Entry(line, victim))
        return Response(MISS_FILL, address, way=victim)

    def write(self, address, value, mask=0xFF):
        if self._discard(WRITE):
            return None
        self._count("WRITES")
        tag, set_index, word = split_word_address(address)
        outvoted_way = self._vote(set_index)
        self._write_lookup(address, value, mask, tag, set_index, word)
        self._tag_repair(set_index, outvoted_way, scrubber=False)
        self._retire_due()
        return None

    def _write_lookup(self, address, value, mask, tag, set_index, word):
        way = self._hit_way(tag, set_index)
        if way is None:
            self._mark_stale(address >> 2)
            return

        # Decode the old word before the merge
        row = set_index * WORDS + word
        stored = self.data[row][way]
        if stored.pattern_weight >= 4:
            raise Unpredictable(f"word {address:#x} holds {stored.pattern_weight} bad bits")
        if stored.pattern_weight == 3:
            self._uncorrectable(set_index, way, row, scrubber=False)
            return

        # Place the old word's failure before the write-back rewrites the word
        if stored.pattern_weight > 0:
            self._corrected(set_index, way, row, scrubber=False)

        # Merge into a corrected old word too, before any retirement it causes
        merged = stored.value
        for byte in range(8):
            if mask >> byte & 1:
                byte_mask = 0xFF << 8 * byte
                merged = merged & ~byte_mask | value & byte_mask
        self.data[row][way] = Word(merged & WORD_MASK, self._take_data_injection())
        self._rewritten(set_index, way, row)
        self._count("WRITE_HITS")

    def fill(self, line, words):
        if self._discard(FILL):
            return None
        if len(words) != WORDS:
            raise ValueError("a fill carries four words")
        tag, set_index = split_line_address(line)
        entry = self._entry(line)
        if entry is None or entry.stale:
            if entry is not None:
                self.entries.remove(entry)
            self._count("FILLS_DROPPED")
            return None

        # Data rows first, then the tag row
        way = entry.way
        for word in range(WORDS):
            pattern = self._take_data_injection() if word == 0 else 0
            self.data[set_index * WORDS + word][way] = Word(words[word] & WORD_MASK, pattern)
            self._rewritten(set_index, way, set_index * WORDS + word)
        self.tags[set_index][way] = Tag(tag, valid=True)
        self._write_tag_bits(set_index, way, FIELD_BITS)
        self._take_tag_injection(set_index, way)
        self.entries.remove(entry)
        self._count("FILLS")
        return None

    def invalidate(self, line):
        if self._discard(INVALIDATE):
            return None
        self._count("INVALIDATES")
        tag, set_index = split_line_address(line)
        self._tag_repair(set_index, self._vote(set_index), scrubber=False)
        way = self._hit_way(tag, set_index)
        if way is not None:
            self._invalidate_way(set_index, way)
        self._mark_stale(line)
        return None

    def _discard(self, opcode):
        if not self.in_reset:
            return False
        self._count_discarded(MESSAGE_FLITS[opcode])
        return True

    # Flits that reach a link held in reset are not counted
    def _count_discarded(self, flits):
        if not self.registers[CONTROL] & LINK_RESET:
            self._count("FLITS_DISCARDED", flits)

    # Tags, entries and victims

    def _hit_way(self, tag, set_index):
        for way, entry in enumerate(self.tags[set_index]):
            if entry.valid and not entry.retired and entry.tag == tag:
                return way
        return None

    def _entry(self, line):
        for entry in self.entries:
            if entry.line == line:
                return entry
        return None

    def _mark_stale(self, line):
        entry = self._entry(line)
        if entry is not None:
            entry.stale = True

    def _reserved(self, set_index, way):
        return any(entry.line & 0xFF == set_index and entry.way == way for entry in self.entries)

    def _victim(self, set_index):
        row = self.tags[set_index]
        usable = [not row[way].retired and not self._reserved(set_index, way) for way in range(WAYS)]
        for way in range(WAYS):
            if usable[way] and not row[way].valid:
                return way

        # Every usable way is valid: round robin, one pointer for all sets
        for step in range(WAYS):
            way = (self.pointer + step) % WAYS
            if usable[way]:
                self.pointer = (way + 1) % WAYS
                return way
        return None

    # Write the valid bit alone, so an outvoted copy of the other bits stays
    def _invalidate_way(self, set_index, way):
        self.tags[set_index][way].valid = False
        self._write_tag_bits(set_index, way, VALID_BIT)

    # Write some bits of a way's field in all three copies
    def _write_tag_bits(self, set_index, way, bits):
        for copy in range(3):
            key = (set_index, way, copy)
            pattern = self.tag_copies.pop(key, 0) & ~bits
            if pattern:
                self.tag_copies[key] = pattern

    # Error handling

    # Vote the set's tag row and return the lowest way with an outvoted copy
    def _vote(self, set_index):
        outvoted = [key for key in self.tag_copies if key[0] == set_index]
        if not outvoted:
            return None
        for way in range(WAYS):
            patterns = [self.tag_copies.get((set_index, way, copy), 0) for copy in range(3)]
            if patterns[0] & patterns[1] or patterns[0] & patterns[2] or patterns[1] & patterns[2]:
                raise Unpredictable(f"set {set_index} way {way} has two bad tag copies in one bit")
        return min(key[1] for key in outvoted)

    # Count and log an outvoted copy after the lookup's words
    def _tag_repair(self, set_index, way, scrubber):
        if way is None:
            return
        self._count("TAG_REPAIRS")
        self._log(LOG_TAG_COPY, way, set_index * WORDS, scrubber)

    def _corrected(self, set_index, way, row, scrubber):
        self._count("CORRECTED")
        self._log(LOG_CORRECTED, way, row, scrubber)
        self._failure(set_index, way, row)

    def _uncorrectable(self, set_index, way, row, scrubber):
        self._count("UNCORRECTABLE")
        self._log(LOG_UNCORRECTABLE, way, row, scrubber)
        if self.tags[set_index][way].valid:
            self._invalidate_way(set_index, way)
        self._failure(set_index, way, row)

    # Error manager: follow the last four failing places, newest first in the list.
    # A retired place leaves the list, which matches the chip's first free entry.
    def _failure(self, set_index, way, row):
        place = next((p for p in self.places if p.set == set_index and p.way == way), None)
        if place is None:
            place = Place(set_index, way)
            self.places = [place] + self.places[: PLACES - 1]
        else:
            self.places.remove(place)
            self.places.insert(0, place)
            if row in place.failed:
                return
        place.failures += 1
        place.failed.add(row)

    # Let a rewritten word of a place count again
    def _rewritten(self, set_index, way, row):
        for place in self.places:
            if (place.set, place.way) == (set_index, way):
                place.failed.discard(row)

    # Retire every place at the threshold, newest first, after a lookup or a setting change
    def _retire_due(self):
        threshold = self.registers[RETIRE_THRESHOLD]
        if not self.registers[CONTROL] & RETIRE_ENABLE or not threshold:
            return
        for place in list(self.places):
            if place.failures >= threshold:
                self.places.remove(place)
                self._retire(place.set, place.way)

    def _retire(self, set_index, way):
        self.tags[set_index][way] = Tag(retired=True)
        self._write_tag_bits(set_index, way, VALID_BIT | RETIRED_BIT)
        for entry in self.entries:
            if entry.line & 0xFF == set_index and entry.way == way:
                entry.stale = True
        self._count("WAYS_RETIRED")
        self.retire_log = 1 << 31 | way << 24 | set_index

    def _take_data_injection(self):
        control = self.registers[INJECT_CONTROL]
        if not control & DATA_ARM:
            return 0
        self.registers[INJECT_CONTROL] = control & ~DATA_ARM
        pattern = self.registers[INJECT_DATA_HI] << 32 | self.registers[INJECT_DATA_LO]
        return weight(pattern) + weight(self.registers[INJECT_CHECK])

    # TAG_COPY 3 names no copy, so the arm clears and nothing is stored
    def _take_tag_injection(self, set_index, way):
        control = self.registers[INJECT_CONTROL]
        if not control & TAG_ARM:
            return
        self.registers[INJECT_CONTROL] = control & ~TAG_ARM
        copy = control >> 2 & 0x3
        pattern = self.registers[INJECT_TAG]
        if copy < 3 and pattern:
            self.tag_copies[(set_index, way, copy)] = pattern

    # Scrubber

    def scrub(self, lookups=1):
        """Run scrub lookups and return the number made."""
        if self.in_reset or not self.registers[CONTROL] & SCRUB_ENABLE:
            return 0
        made = 0
        positions = ROWS * WAYS // self.scrub_lanes
        while made < lookups and positions:
            positions -= 1
            row = self.scrub_row
            set_index = row // WORDS
            lanes = range(self.scrub_way, self.scrub_way + self.scrub_lanes)
            self._advance_scrub()
            if any(entry.line & 0xFF == set_index for entry in self.entries):
                continue
            made += 1
            positions = ROWS * WAYS // self.scrub_lanes
            outvoted_way = self._vote(set_index)

            # Decode the words of valid ways only
            for way in lanes:
                if not self.tags[set_index][way].valid:
                    continue
                stored = self.data[row][way]
                if stored.pattern_weight >= 4:
                    raise Unpredictable(f"row {row} way {way} holds {stored.pattern_weight} bad bits")
                if stored.pattern_weight == 3:
                    self._uncorrectable(set_index, way, row, scrubber=True)
                elif stored.pattern_weight:
                    self._corrected(set_index, way, row, scrubber=True)
                    self.data[row][way] = Word(stored.value, 0)
                    self._rewritten(set_index, way, row)

            # Rewrite every field of the tag row from the vote
            self._tag_repair(set_index, outvoted_way, scrubber=True)
            for key in [key for key in self.tag_copies if key[0] == set_index]:
                del self.tag_copies[key]
            self._retire_due()
        return made

    def _advance_scrub(self):
        self.scrub_way += self.scrub_lanes
        if self.scrub_way == WAYS:
            self.scrub_way = 0
            self.scrub_row += 1
            if self.scrub_row == ROWS:
                self.scrub_row = 0
                self._count("SCRUB_PASSES")

    # MBIST: accepted requests have completed, then the table and the cache are cleared
    def mbist(self, failing_macros=0):
        if self.in_reset:
            return
        self.entries = []
        self.places = []
        self.mbist_result = failing_macros & 0x7FF
        self.mbist_done = True
        self._clear_cache()

    def voter_upset(self, cycles=1):
        self._count("VOTER_UPSETS", cycles)

    # Registers

    def register_write(self, address, value):
        value &= 0xFFFFFFFF
        if address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
        elif address == CONTROL:
            self._write_control(value & 0x1F)
        elif address in WIDTHS:
            self.registers[address] = value & WIDTHS[address]
        if address in (CONTROL, RETIRE_THRESHOLD):
            self._retire_due()

    def _write_control(self, value):
        before = self.registers[CONTROL]
        was_reset = before & (CORE_RESET | LINK_RESET)
        now_reset = value & (CORE_RESET | LINK_RESET)
        self.registers[CONTROL] = value & ~MBIST_START
        if now_reset and not was_reset:
            self._reset_core()
        if was_reset and not now_reset:
            self._reset_core()
            self._clear_cache()
        if value & MBIST_START and not now_reset:
            self.mbist()

    def register_read(self, address):
        if address == ID:
            return 0xC0FA00 << 8 | self.scrub_lanes << 4 | 1
        if address == CONTROL:
            return self.registers[CONTROL]
        if address == STATUS:
            return (
                int(bool(self.registers[CONTROL] & (CORE_RESET | LINK_RESET)))
                | int(bool(self.registers[CONTROL] & LINK_RESET)) << 1
                | int(self.mbist_done) << 3
                | int(self.mbist_done and self.mbist_result != 0) << 4
                | len(self.entries) << 8
            )
        if address == MBIST_RESULT:
            return self.mbist_result
        if address in WIDTHS:
            return self.registers[address]
        if address in COUNTERS:
            return self.counters[COUNTERS[address]]
        if ERROR_LOG0 <= address < ERROR_LOG0 + LOG_DEPTH:
            index = address - ERROR_LOG0
            return self.error_log[index] if index < len(self.error_log) else 0
        if address == RETIRE_LOG:
            return self.retire_log
        return 0

    def counter(self, name):
        return self.counters[name]

    # State as the scenario tests read it

    def way_of(self, line):
        tag, set_index = split_line_address(line)
        return self._hit_way(tag, set_index)

    def pending(self, line):
        entry = self._entry(line)
        return None if entry is None else (entry.way, entry.stale)
