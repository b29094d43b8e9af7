from collections import deque
from dataclasses import dataclass

EMPTY = 0
ROUTE = 1
POINTER = 2
UNUSED = 3

INSERT = 0
DELETE = 1
DELETE_LAST = 2
REPAIR = 3

OK = 0
BAD_COMMAND = 1
BAD_REPLACEMENT = 2
NOT_FOUND = 3
TABLE_FULL = 4
UNCORRECTABLE = 5
PARTIAL = 6

STATUS_NAMES = ["OK", "BAD_COMMAND", "BAD_REPLACEMENT", "NOT_FOUND", "TABLE_FULL", "UNCORRECTABLE", "PARTIAL"]

FIRST_ENTRIES = 16384
BLOCK_ENTRIES = 256
BLOCKS = 64
COPIES = 2

# core register addresses
REG_STATUS = 0x00
REG_FREE_BLOCKS = 0x01
REG_SBE_COUNT = 0x02
REG_DBE_COUNT = 0x03
REG_DBE_INDEX = 0x04
REG_LANE_WAIT = 0x05
REG_CMD_COUNT = 0x06
REG_INJECT = 0x07


@dataclass
class Command:
    opcode: int
    prefix: int
    length: int
    next_hop: int = 0
    replacement_length: int = 0
    replacement_present: int = 0
    tag: int = 0
    reserved: int = 0

    def encode(self):
        word = (self.opcode & 7) << 61
        word |= (self.tag & 0xFF) << 53
        word |= (self.prefix & 0x3FFFFF) << 31
        word |= (self.length & 0x1F) << 26
        word |= (self.next_hop & 0xFFFF) << 10
        word |= (self.replacement_length & 0x1F) << 5
        word |= (self.replacement_present & 1) << 4
        word |= self.reserved & 0xF
        return word

    @staticmethod
    def decode(word):
        return Command(opcode=(word >> 61) & 7,
                       tag=(word >> 53) & 0xFF,
                       prefix=(word >> 31) & 0x3FFFFF,
                       length=(word >> 26) & 0x1F,
                       next_hop=(word >> 10) & 0xFFFF,
                       replacement_length=(word >> 5) & 0x1F,
                       replacement_present=(word >> 4) & 1,
                       reserved=word & 0xF)

    def replacement(self):
        if self.replacement_present:
            return (ROUTE, self.replacement_length, self.next_hop)
        return (EMPTY, 0, 0)


def first_range(prefix, length):
    if length <= 2:
        return range(0, FIRST_ENTRIES)
    span = 1 << (16 - length)
    low = ((prefix >> 8) >> (16 - length)) << (16 - length)
    return range(low, low + span)


def second_range(prefix, length):
    span = 1 << (24 - length)
    low = ((prefix & 0xFF) >> (24 - length)) << (24 - length)
    return range(low, low + span)


def decode_status(command):
    op = command.opcode
    p = command.length
    if op > REPAIR or p > 24:
        return BAD_COMMAND
    if op == REPAIR and p not in (16, 24):
        return BAD_COMMAND
    if op == DELETE_LAST and p <= 16:
        return BAD_COMMAND
    if op == DELETE_LAST and command.replacement_present and command.replacement_length > 16:
        return BAD_COMMAND
    if op in (DELETE, DELETE_LAST) and command.replacement_present and command.replacement_length >= p:
        return BAD_REPLACEMENT
    return OK


class Table:
    """Entries are (kind, length, value). Blocks come from a queue loaded with 0 to 63, so a pointer holds the
    hardware's block number until the first block is given back; after that (exact_blocks false) the order in
    which write-backs finish decides, and block numbers are taken as abstract. Error flags mark stored words
    with one (1) or two (2) flipped bits. The bank ports' last-read copies are modelled for lookups issued one
    at a time. The uncorrectable entries that a command meets are gathered with the round in which a lane reads
    them (its first, second, ... entry of the range, all lanes in step), and the entries of one round count as one:
    the sequencer's own read first, then the highest bank. Entries behind a pointer of a first-level range are
    ordered as met, since no round is modelled for them."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.first = [(EMPTY, 0, 0)] * FIRST_ENTRIES
        self.blocks = {}
        self.owner = {}
        self.free = deque(range(BLOCKS))
        self.exact_blocks = True
        self.errors = {}
        self.copies = [[] for _ in range(16)]
        self.armed = None
        self.sbe_count = 0
        self.dbe_count = 0
        self.dbe_index = 0
        self.met = None
        self.completions = 0

    def free_blocks(self):
        return len(self.free)

    # storage with bank mapping
    def _place(self, level, index):
        if level == 0:
            return index & 7, index >> 3
        block, offset = index
        return 8 + (offset & 7), (block << 5) | (offset >> 3)

    def _stored(self, level, index):
        if level == 0:
            return self.first[index]
        block, offset = index
        return self.blocks[block][offset]

    def _write(self, level, index, entry):
        if level == 0:
            self.first[index] = entry
        else:
            block, offset = index
            self.blocks[block][offset] = entry
        bank, address = self._place(level, index)
        self.errors.pop((level, index), None)
        if self.armed is not None and self.armed[0] == bank:
            self.errors[(level, index)] = self.armed[1]
            self.armed = None
        for copy in self.copies[bank]:
            if copy[0] == address:
                copy[1] = entry

    def _lane_read(self, level, index, round_number=None, sequencer=False):
        error = self.errors.get((level, index), 0)
        if error == 1:
            self.sbe_count = min(self.sbe_count + 1, 0xFFFF)
        if error == 2:
            self.dbe_count = min(self.dbe_count + 1, 0xFFFF)
            if level == 0:
                code = 0x8000 | index
            else:
                block, offset = index
                code = 0x8000 | 0x4000 | ((block & 0x3F) << 8) | offset
            if round_number is None:
                round_number = len(self.met) + 1000 if self.met is not None else 0
            bank = self._place(level, index)[0]
            if self.met is None:
                self._take_index([(round_number, sequencer, bank, code)])
            else:
                self.met.append((round_number, sequencer, bank, code))
            return None
        return self._stored(level, index)

    # first entry since the reset or the clearing write; one round gives one entry
    def _take_index(self, met):
        if not met or self.dbe_index & 0x8000:
            return
        first = min(entry[0] for entry in met)
        chosen = max(entry for entry in met if entry[0] == first)
        self.dbe_index = chosen[3]

    def arm(self, bank, two_bits):
        self.armed = (bank, 2 if two_bits else 1)

    # entry rule
    def _rule(self, command, level, index, partial, round_number=None):
        entry = self._lane_read(level, index, round_number)
        if entry is None:
            partial[0] = True
            return
        kind, length, _ = entry
        p = command.length
        if command.opcode == INSERT:
            if kind in (EMPTY, UNUSED) or (kind == ROUTE and length <= p):
                self._write(level, index, (ROUTE, p, command.next_hop))
        elif kind == ROUTE and length == p:
            self._write(level, index, command.replacement())

    def apply(self, command):
        self.met = []
        status = self._apply(command)
        met, self.met = self.met, None
        self._take_index(met)
        self.completions = (self.completions + 1) & 0xFFFF
        return status

    def _apply(self, command):
        status = decode_status(command)
        if status != OK:
            return status
        op = command.opcode
        p = command.length
        prefix = command.prefix
        if op == REPAIR and p == 16:
            index = prefix >> 8
            if index in self.owner:
                self._write(0, index, (POINTER, 0, self.owner[index]))
            else:
                self._write(0, index, command.replacement())
            return OK
        if p <= 16:
            partial = [False]
            indices = first_range(prefix, p)
            for index in indices:
                entry = self._lane_read(0, index, (index - indices.start) >> 3)
                if entry is None:
                    partial[0] = True
                    continue
                if entry[0] == POINTER:
                    for offset in range(BLOCK_ENTRIES):
                        self._rule(command, 1, (entry[2], offset), partial)
                else:
                    self._rule_known(command, index, entry)
            return PARTIAL if partial[0] else OK
        index = prefix >> 8
        entry = self._lane_read(0, index, 0, sequencer=True)
        if entry is None:
            return UNCORRECTABLE
        if entry[0] != POINTER:
            if op != INSERT:
                return NOT_FOUND
            if self.free_blocks() == 0:
                return TABLE_FULL
            block = self.free.popleft()
            self.owner[index] = block
            self.blocks[block] = [(EMPTY, 0, 0)] * BLOCK_ENTRIES
            covered = set(second_range(prefix, p))
            for offset in range(BLOCK_ENTRIES):
                if offset in covered:
                    fill = (ROUTE, p, command.next_hop)
                elif entry[0] == ROUTE:
                    fill = entry
                else:
                    fill = (EMPTY, 0, 0)
                self._write(1, (block, offset), fill)
            flip = self._lane_read(0, index)
            if flip is None:
                raise ValueError("a double-bit error at the flip is outside the model")
            self._write(0, index, (POINTER, 0, block))
            return OK
        block = entry[2]
        if op == REPAIR:
            self._write(1, (block, prefix & 0xFF), command.replacement())
            return OK
        partial = [False]
        offsets = second_range(prefix, p)
        for offset in offsets:
            self._rule(command, 1, (block, offset), partial, (offset - offsets.start) >> 3)
        if op == DELETE_LAST:
            self._write(0, index, command.replacement())
            del self.owner[index]
            for offset in range(BLOCK_ENTRIES):
                self.errors.pop((1, (block, offset)), None)
            del self.blocks[block]
            self.free.append(block)
            self.exact_blocks = False
        return PARTIAL if partial[0] else OK

    def _rule_known(self, command, index, entry):
        kind, length, _ = entry
        p = command.length
        if command.opcode == INSERT:
            if kind in (EMPTY, UNUSED) or (kind == ROUTE and length <= p):
                self._write(0, index, (ROUTE, p, command.next_hop))
        elif kind == ROUTE and length == p:
            self._write(0, index, command.replacement())

    # lookups
    def result(self, key):
        """Result from the stored words alone, as a lookup that reads both banks sees it."""
        index = key >> 8
        if self.errors.get((0, index)) == 2:
            return (0, 0, 0)
        kind, length, value = self.first[index]
        if kind == ROUTE:
            return (1, length, value)
        if kind != POINTER:
            return (0, 0, 0)
        if self.errors.get((1, (value, key & 0xFF))) == 2:
            return (0, 0, 0)
        kind, length, value = self.blocks[value][key & 0xFF]
        if kind == ROUTE:
            return (1, length, value)
        return (0, 0, 0)

    def _insert_copy(self, bank, address, entry):
        for copy in self.copies[bank]:
            if copy[0] == address:
                copy[1] = entry
                return
        self.copies[bank].append([address, entry])
        if len(self.copies[bank]) > COPIES:
            self.copies[bank].pop(0)

    def _lookup_read(self, level, index, inserts=None):
        bank, address = self._place(level, index)
        for copy in self.copies[bank]:
            if copy[0] == address:
                return copy[1]
        error = self.errors.get((level, index), 0)
        if error == 1:
            self.sbe_count = min(self.sbe_count + 1, 0xFFFF)
        if error == 2:
            self.dbe_count = min(self.dbe_count + 1, 0xFFFF)
            return None
        entry = self._stored(level, index)
        if inserts is None:
            self._insert_copy(bank, address, entry)
        else:
            inserts.append((bank, address, entry))
        return entry

    def lookup(self, key, inserts=None):
        """One lookup with no other lookup in flight: counts corrected and uncorrectable reads and
        updates the copies. A scenario must not depend on a copy that differs from the stored word."""
        index = key >> 8
        entry = self._lookup_read(0, index, inserts)
        answer = (0, 0, 0)
        if entry is not None and entry[0] == ROUTE:
            answer = (1, entry[1], entry[2])
        elif entry is not None and entry[0] == POINTER:
            second = self._lookup_read(1, (entry[2], key & 0xFF), inserts)
            if second is not None and second[0] == ROUTE:
                answer = (1, second[1], second[2])
        if answer != self.result(key):
            raise ValueError("lookup of %06x is answered from a copy that differs from the stored word" % key)
        return answer

    def lookup_stream(self, keys, count):
        """Lookups in every cycle, taking the keys in turn, while no lane writes. A lookup sees the copies
        inserted by the lookups two and more before it, not by the one just before."""
        pending = deque()
        for step in range(count):
            if len(pending) == 2:
                for bank, address, entry in pending.popleft():
                    self._insert_copy(bank, address, entry)
            inserts = []
            self.lookup(keys[step % len(keys)], inserts)
            pending.append(inserts)
        for inserts in pending:
            for bank, address, entry in inserts:
                self._insert_copy(bank, address, entry)

    def register(self, address):
        if address == REG_STATUS:
            return 1
        if address == REG_FREE_BLOCKS:
            return self.free_blocks()
        if address == REG_SBE_COUNT:
            return self.sbe_count
        if address == REG_DBE_COUNT:
            return self.dbe_count
        if address == REG_DBE_INDEX:
            return self.dbe_index
        if address == REG_CMD_COUNT:
            return self.completions
        raise ValueError("register %02x is not modelled" % address)

    def write_register(self, address):
        if address == REG_SBE_COUNT:
            self.sbe_count = 0
        elif address == REG_DBE_COUNT:
            self.dbe_count = 0
        elif address == REG_DBE_INDEX:
            self.dbe_index = 0
        elif address == REG_CMD_COUNT:
            self.completions = 0
