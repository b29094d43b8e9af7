#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from lpm_table import (Command, Table, INSERT, DELETE, DELETE_LAST, REPAIR, OK, BAD_COMMAND, BAD_REPLACEMENT,
                       NOT_FOUND, TABLE_FULL, UNCORRECTABLE, PARTIAL, STATUS_NAMES, REG_STATUS, REG_FREE_BLOCKS,
                       REG_SBE_COUNT, REG_DBE_COUNT, REG_DBE_INDEX, REG_LANE_WAIT, REG_CMD_COUNT, REG_INJECT)

CASE_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

OP_END = 0x00
OP_COMMAND = 0x01
OP_LOOKUP = 0x02
OP_QUIET = 0x03
OP_CORE_WRITE = 0x04
OP_CORE_READ = 0x05
OP_INJECT = 0x06
OP_BURST = 0x07
OP_BACKGROUND = 0x08
OP_GAP = 0x09
OP_WAIT = 0x0A
OP_RACE = 0x0B
OP_ROTATE = 0x0C
OP_REPEAT = 0x0D
OP_SPAN = 0x0E
OP_CORE_RESET = 0x0F
OP_SWEEP_PAIR = 0x10
OP_CLEAR_SWEEP = 0x11
OP_READ_SWEEP = 0x12


def key(index, offset=0):
    return ((index & 0x3FFF) << 8) | (offset & 0xFF)


class Case:
    def __init__(self, name):
        self.name = name
        self.table = Table()
        self.lines = []
        self.commands = 0
        self.recent = []

    def _line(self, op, payload, note=None):
        self.lines.append(((op << 120) | payload, note))

    def command(self, opcode, prefix, length, next_hop=0, replacement=None, expect=OK, reserved=0, note=None):
        command = Command(opcode=opcode, prefix=prefix, length=length, next_hop=next_hop, reserved=reserved)
        if replacement is not None:
            command.replacement_length, command.replacement_present = replacement, 1
        command.tag = self.commands & 0xFF
        status = self.table.apply(command)
        if expect is not None and status != expect:
            raise ValueError("%s: command %d gives %s, the scenario expects %s" %
                             (self.name, self.commands, STATUS_NAMES[status], STATUS_NAMES[expect]))
        self.commands += 1
        self._line(OP_COMMAND, (status << 64) | command.encode(), note)
        self.recent.append((command, status))
        return status

    def raw_command(self, word, expect, note=None):
        command = Command.decode(word)
        status = self.table.apply(command)
        if status != expect:
            raise ValueError("%s: raw command %016x gives %s" % (self.name, word, STATUS_NAMES[status]))
        self.commands += 1
        self._line(OP_COMMAND, (status << 64) | word, note)
        self.recent.append((command, status))

    def insert(self, prefix, length, next_hop, expect=OK, note=None):
        return self.command(INSERT, prefix, length, next_hop, expect=expect, note=note)

    def delete(self, prefix, length, replacement=None, next_hop=0, expect=OK, note=None):
        return self.command(DELETE, prefix, length, next_hop, replacement, expect=expect, note=note)

    def delete_last(self, prefix, length, replacement=None, next_hop=0, expect=OK, note=None):
        return self.command(DELETE_LAST, prefix, length, next_hop, replacement, expect=expect, note=note)

    def repair(self, prefix, length, replacement=None, next_hop=0, expect=OK, note=None):
        return self.command(REPAIR, prefix, length, next_hop, replacement, expect=expect, note=note)

    def lookup(self, lookup_key, note=None):
        hit, length, next_hop = self.table.lookup(lookup_key)
        self._line(OP_LOOKUP, (next_hop << 48) | (length << 40) | (hit << 32) | lookup_key, note)
        return hit, length, next_hop

    def quiet(self, cycles=40, note=None):
        self._line(OP_QUIET, cycles, note)

    def core_write(self, address, data, note=None):
        self.table.write_register(address)
        self._line(OP_CORE_WRITE, (data << 16) | address, note)

    def core_read(self, address, expect=None, mask=0xFFFF, note=None):
        if expect is None:
            expect = self.table.register(address)
            if address == REG_DBE_INDEX and expect & 0x4000 and not self.table.exact_blocks:
                mask &= 0xC0FF
        self._line(OP_CORE_READ, (mask << 32) | ((expect & mask) << 16) | address, note)

    def inject(self, bank, two_bits, note=None):
        self.table.arm(bank, two_bits)
        self._line(OP_INJECT, (int(two_bits) << 4) | bank, note)

    def burst(self, first_key, count, second_key=None, note=None):
        payload = (count << 64) | first_key
        if second_key is not None:
            payload |= (1 << 54) | (second_key << 32)
        self._line(OP_BURST, payload, note)

    def background(self, enable, note=None):
        self._line(OP_BACKGROUND, int(enable), note)

    def gap(self, cycles, note=None):
        self._line(OP_GAP, cycles, note)

    def wait(self, cycles, note=None):
        self._line(OP_WAIT, cycles, note)

    def span(self, further_entries, note=None):
        self._line(OP_SPAN, further_entries, note)

    def rotate(self, keys, count, note=None):
        self.table.lookup_stream(keys, count)
        payload = (len(keys) << 116) | (count << 96)
        for position, lookup_key in enumerate(keys):
            payload |= lookup_key << (24 * position)
        self._line(OP_ROTATE, payload, note)

    def repeat(self, group, count, note=None):
        for _ in range(count):
            for command, status in self.recent[-group:]:
                if self.table.apply(command) != status:
                    raise ValueError("%s: a repeated command changes its status" % self.name)
        self.commands += group * count
        self._line(OP_REPEAT, (count << 16) | group, note)

    def race(self, target, blockers, note=None):
        payload = target
        for position, blocker in enumerate(blockers):
            payload |= blocker << (24 * (position + 1))
        self._line(OP_RACE, payload, note)

    def core_reset(self, cycles=4, note=None):
        self.table.clear()
        self._line(OP_CORE_RESET, cycles, note)

    # one command refused at classification, and the entry that it leaves in an empty DBE_INDEX
    def _refused(self, lookup_key):
        saved = self.table.dbe_index
        self.table.dbe_index = 0
        status = self.table.apply(Command(opcode=INSERT, prefix=lookup_key, length=24))
        entry = self.table.dbe_index
        self.table.dbe_index = saved
        if status != UNCORRECTABLE:
            raise ValueError("%s: a sweep command under %06x gives %s" % (self.name, lookup_key, STATUS_NAMES[status]))
        self.commands += 1
        return entry

    def _pair(self, first_key, second_key):
        counts = (self.table.dbe_count, self.table.completions, self.commands)
        pair = (first_key, second_key, self._refused(first_key), self._refused(second_key))
        self.table.dbe_count, self.table.completions, self.commands = counts
        return pair

    def _sweep_step(self, pair):
        first = self._refused(pair[0])
        self._refused(pair[1])
        return first

    def _pair_payload(self, pair):
        first_key, second_key, first, second = pair
        return (second << 64) | (first << 48) | (second_key << 24) | first_key

    # the bench takes the two pairs in turn, so the register never holds an entry of the pair being swept
    def sweep_pair(self, first_key, second_key, note=None):
        self.pair = self._pair(first_key, second_key)
        self._line(OP_SWEEP_PAIR, self._pair_payload(self.pair), note)

    def clear_sweep(self, first_key, second_key, offsets, gap, late, note=None):
        pairs = [self.pair, self._pair(first_key, second_key)]
        for step in range(offsets + 1):
            first = self._sweep_step(pairs[step % 2])
        self.table.dbe_index = first
        payload = self._pair_payload(pairs[1]) | (offsets << 80) | (gap << 88) | (late << 96)
        self._line(OP_CLEAR_SWEEP, payload, note)

    def read_sweep(self, lookup_key, offsets, note=None):
        for _ in range(offsets):
            entry = self._refused(lookup_key)
        self.table.dbe_index = entry
        self._line(OP_READ_SWEEP, (offsets << 80) | (entry << 48) | lookup_key, note)

    def text(self):
        out = ["// generated by model/make_cases.py from the reference model in model/lpm_table.py; do not edit",
               "// case %s: %d lines, %d commands" % (self.name, len(self.lines) + 1, self.commands)]
        for word, note in self.lines:
            out.append("%032x" % word + ("  // " + note if note else ""))
        out.append("%032x" % (OP_END << 120))
        return "\n".join(out) + "\n"


def prefix_of(index, offset=0):
    return key(index, offset)


def first_level():
    case = Case("first_level")
    base = 0x2A5B
    case.background(False)

    # time of a range alone against one entry in each bank, inserted and then deleted
    case.insert(prefix_of(0x0100), 13, 0x0D0D, note="one entry in each first-level bank")
    case.quiet()
    case.insert(prefix_of(0x0800), 8, 0x0808, note="32 entries in each first-level bank")
    case.span(31, note="at most two cycles more for each further entry")
    case.delete(prefix_of(0x0100), 13)
    case.quiet()
    case.delete(prefix_of(0x0800), 8)
    case.span(31)
    case.background(True)

    # blocks that the short prefixes must reach through their pointers, one in each bank under the /13
    case.insert(prefix_of(base ^ 0x0001, 0x35), 24, 0x0A01, note="block under the /15")
    case.insert(prefix_of(base ^ 0x0100, 0x80), 20, 0x0A02, note="block under the /7")
    case.insert(prefix_of(base ^ 0x2000, 0x00), 17, 0x0A03, note="block under the /2")
    case.insert(prefix_of(base ^ 0x2000, 0xC4), 22, 0x0A04)
    for mask in (0x2, 0x3, 0x4, 0x5, 0x6, 0x7):
        case.insert(prefix_of(base ^ mask, 0x10 * mask), 16 + mask, 0x0A00 | (mask << 4))
    case.quiet()

    probes = [key(base, 0x11), key(base ^ 0x0001, 0x35), key(base ^ 0x0001, 0x36), key(base ^ 0x0002, 0x01),
              key(base ^ 0x0004, 0x02), key(base ^ 0x0003, 0x30), key(base ^ 0x0005, 0x50), key(base ^ 0x0006, 0x61),
              key(base ^ 0x0007, 0x70), key(base ^ 0x0010, 0x03), key(base ^ 0x0040, 0x04),
              key(base ^ 0x0100, 0x85), key(base ^ 0x0100, 0x05), key(base ^ 0x0400, 0x06),
              key(base ^ 0x1000, 0x07), key(base ^ 0x2000, 0x10), key(base ^ 0x2000, 0xC5),
              key(base ^ 0x2000, 0xFE), key(base ^ 0x3FFF, 0x08), key(0x0000, 0x00), key(0x3FFF, 0xFF)]

    def check(note):
        case.quiet(note=note)
        for probe in probes:
            case.lookup(probe)

    check("empty table with nine blocks")

    # nested first-level routes, longest first, so the shorter ones fill only what the longer ones leave
    for length in range(16, 2, -1):
        case.insert(prefix_of(base), length, 0x1000 + length, note="/%d" % length)
    check("/16 down to /3")
    case.insert(prefix_of(base), 2, 0x1002, note="/2 covers every first-level entry")
    case.insert(prefix_of(base), 1, 0x1001)
    case.insert(prefix_of(base), 0, 0x1000)
    check("/2, /1 and /0 change nothing that is longer")

    # a shorter insert over entries of its own length or less
    case.insert(prefix_of(base), 4, 0x2004, note="same length overwrites")
    case.insert(prefix_of(base), 10, 0x200A)
    check("/4 and /10 again")

    # deletes with replacement, a pointer's block included
    case.delete(prefix_of(base), 16, replacement=15, next_hop=0x100F, note="/16 to its /15")
    case.delete(prefix_of(base), 10, replacement=9, next_hop=0x1009)
    case.delete(prefix_of(base), 7, replacement=6, next_hop=0x1006, note="reaches the /20 block")
    case.delete(prefix_of(base ^ 0x0100), 7, replacement=5, next_hop=0x1005, note="nothing of length 7 is left")
    check("deletes of /16, /10 and /7")
    case.delete(prefix_of(base), 2, replacement=1, next_hop=0x1001, note="every entry of length 2")
    case.delete(prefix_of(base), 3, note="no replacement")
    check("delete /2 and /3")
    case.insert(prefix_of(base), 0, 0x3000, note="/0 fills what /3 left empty")
    case.delete(prefix_of(base), 1, replacement=0, next_hop=0x3000)
    check("/1 gives way to /0")
    case.insert(prefix_of(base ^ 0x2000), 16, 0x3016, note="a /16 over a pointer leaves the pointer")
    case.insert(prefix_of(base ^ 0x2000), 8, 0x3008)
    case.delete(prefix_of(base ^ 0x2000, 0xC4), 22, replacement=8, next_hop=0x3008)
    check("/16 and /8 over the /17 block")
    return case


def blocks():
    case = Case("blocks")
    case.background(True)
    rng = random.Random(2)

    # allocation with an empty first-level entry
    first = 0x0123
    case.core_read(REG_FREE_BLOCKS, note="64 after the clear")
    case.insert(prefix_of(first, 0x42), 24, 0x0101, note="allocation")
    case.quiet()
    case.core_read(REG_FREE_BLOCKS)
    for offset in (0x42, 0x43, 0x00):
        case.lookup(key(first, offset))

    # fill from a covering route, then the flip
    covered = 0x0456
    case.insert(prefix_of(covered), 12, 0x0C0C)
    case.insert(prefix_of(covered, 0x70), 20, 0x1414, note="fill from the /12")
    case.quiet()
    for offset in (0x70, 0x7F, 0x80, 0x00):
        case.lookup(key(covered, offset))
    case.lookup(key(covered ^ 0x1))

    # back-to-back inserts under one /16 that needs a new block
    pair = 0x0789
    case.insert(prefix_of(pair), 16, 0x1616)
    case.insert(prefix_of(pair, 0x10), 24, 0x2401, note="takes a block")
    case.insert(prefix_of(pair, 0x20), 24, 0x2402, note="same /16 in the next cycle, must not take another")
    case.insert(prefix_of(pair, 0x30), 23, 0x2303)
    case.quiet()
    case.core_read(REG_FREE_BLOCKS)
    for offset in (0x10, 0x20, 0x30, 0x31, 0x40):
        case.lookup(key(pair, offset))

    # last delete returns the block after its quarantine
    case.delete_last(prefix_of(covered, 0x70), 20, replacement=12, next_hop=0x0C0C, note="last delete")
    case.quiet()
    case.core_read(REG_FREE_BLOCKS)
    for offset in (0x70, 0x00):
        case.lookup(key(covered, offset))

    # last delete followed at once by an insert under the same /16
    case.delete_last(prefix_of(first, 0x42), 24, note="last delete, no replacement")
    case.insert(prefix_of(first, 0x40), 22, 0x2222, note="next cycle, same /16")
    case.quiet()
    case.core_read(REG_FREE_BLOCKS)
    for offset in (0x40, 0x42, 0x43, 0x44, 0x00):
        case.lookup(key(first, offset))

    # last delete followed at once by a change of the covering route
    covering = 0x0A10
    case.insert(prefix_of(covering), 8, 0x0808)
    case.insert(prefix_of(covering, 0x99), 24, 0x2499)
    case.quiet()
    case.delete_last(prefix_of(covering, 0x99), 24, replacement=8, next_hop=0x0808)
    case.insert(prefix_of(covering), 8, 0x0809, note="covering route changes in the next cycle")
    case.quiet()
    for offset in (0x99, 0x00):
        case.lookup(key(covering, offset))
    case.lookup(key(covering ^ 0x3))

    # fill to 64 blocks in use
    used = {first, pair}
    fillers = []
    while case.table.free_blocks() > 0:
        index = rng.randrange(0x1000, 0x3FFF)
        if index in used or (index >> 6) == (covering >> 6):
            continue
        used.add(index)
        fillers.append(index)
        case.insert(prefix_of(index, rng.randrange(256)), rng.randrange(17, 25), rng.randrange(1 << 16))
    case.quiet()
    case.core_read(REG_FREE_BLOCKS, note="no block left")
    owners = sorted(case.table.owner)
    for index in owners:
        case.repair(prefix_of(index), 16, replacement=16, next_hop=0xDEAD, note="an owner keeps its pointer")
    case.quiet()
    for index in owners:
        case.lookup(key(index, index & 0xFF))
    case.insert(prefix_of(covering, 0x01), 24, 0x2401, expect=TABLE_FULL, note="table full")
    case.insert(prefix_of(pair, 0x90), 20, 0x2090, note="an existing block needs none")
    case.delete(prefix_of(covering, 0x01), 24, expect=NOT_FOUND)
    case.quiet()
    case.core_read(REG_FREE_BLOCKS)
    for offset in (0x01, 0x00):
        case.lookup(key(covering, offset))
    case.lookup(key(pair, 0x95))

    # no block left, and a last delete under the same /16 held behind the insert adds none
    case.insert(prefix_of(covering ^ 0x3, 0x10), 24, 0x2410, expect=TABLE_FULL, note="table full")
    case.delete_last(prefix_of(covering ^ 0x3, 0x10), 24, replacement=8, next_hop=0x0809, expect=NOT_FOUND,
                     note="held behind the insert, finds a route")
    case.quiet()
    case.core_read(REG_FREE_BLOCKS)
    for offset in (0x10, 0x11):
        case.lookup(key(covering ^ 0x3, offset))

    # last delete then insert with every block in use: the insert waits for the quarantined block
    victim = fillers[0]
    case.delete_last(prefix_of(victim), 24, replacement=16, next_hop=0x1600)
    case.insert(prefix_of(covering, 0x02), 24, 0x2402, note="given the block of the last delete")
    case.gap(44, note="quarantine and a fill of 32 entries a bank, less a few cycles of completion")
    case.quiet()
    case.core_read(REG_FREE_BLOCKS)
    for offset in (0x02, 0x03):
        case.lookup(key(covering, offset))
    case.lookup(key(victim, 0x00))

    # the same pair in the other order
    second = fillers[1]
    case.insert(prefix_of(0x3ABC, 0x02), 24, 0x2403, expect=TABLE_FULL, note="insert first: table full")
    case.delete_last(prefix_of(second), 24)
    case.quiet()
    case.core_read(REG_FREE_BLOCKS, note="one block back on the free list")
    case.lookup(key(0x3ABC, 0x02))

    # reuse of a block that held other routes
    case.insert(prefix_of(0x3ABC), 16, 0x3ABC)
    case.insert(prefix_of(0x3ABC, 0x77), 24, 0x2477, note="reuse")
    case.insert(prefix_of(covering ^ 0x5, 0x10), 24, 0x2510, expect=TABLE_FULL,
                note="classified while the last block fills")
    case.quiet()
    case.core_read(REG_FREE_BLOCKS)
    for offset in range(0, 256, 17):
        case.lookup(key(0x3ABC, offset))
    case.lookup(key(covering ^ 0x5, 0x10))
    # classification in command order behind a hold: the held last delete's block is due back
    case.insert(prefix_of(fillers[7]), 8, 0x0888, note="long first-level command over a pointer")
    case.delete_last(prefix_of(fillers[7]), 24, replacement=8, next_hop=0x0888, note="held behind it")
    case.insert(prefix_of(0x3BCD, 0x11), 24, 0x3B11, note="gets the block that is due back")
    case.insert(prefix_of(0x3BCF), 16, 0x3BCF)
    case.insert(prefix_of(0x3BCF), 8, 0x0810, note="long first-level command over a route")
    case.delete_last(prefix_of(0x3BCF, 0x99), 24, expect=NOT_FOUND, note="held, finds no pointer")
    case.insert(prefix_of(0x3BCE, 0x11), 24, 0x3B12, expect=TABLE_FULL, note="nothing is due back")
    case.quiet()
    case.core_read(REG_FREE_BLOCKS)
    for index, offset in ((fillers[7], 0x00), (0x3BCD, 0x11), (0x3BCD, 0x12), (0x3BCE, 0x11), (0x3BCF, 0x99)):
        case.lookup(key(index, offset))

    for index in fillers[2:6]:
        case.delete_last(prefix_of(index), 24)
    case.quiet()
    case.core_read(REG_FREE_BLOCKS, note="four back")
    case.delete_last(prefix_of(fillers[6]), 24, replacement=10, next_hop=0x1010)
    case.repair(prefix_of(fillers[6]), 16, replacement=16, next_hop=0x1616, note="no longer an owner")
    case.quiet()
    for offset in (0x00, 0x80):
        case.lookup(key(fillers[6], offset))
    return case


def errors():
    case = Case("errors")
    case.background(True)
    base = 0x1357
    case.insert(prefix_of(base), 16, 0x1616)
    case.insert(prefix_of(base ^ 0x10), 8, 0x0808)
    case.insert(prefix_of(base ^ 0x20, 0x60), 20, 0x2020)
    case.quiet()

    # opcodes 4 to 7
    for opcode in range(4, 8):
        case.command(opcode, prefix_of(base), 16, 0x4444, expect=BAD_COMMAND, note="opcode %d" % opcode)
    # lengths over 24
    for opcode in (INSERT, DELETE, DELETE_LAST, REPAIR):
        for length in (25, 31):
            case.command(opcode, prefix_of(base), length, 0x4545, expect=BAD_COMMAND)
    # repair other than /16 and /24
    for length in (0, 8, 15, 17, 23):
        case.repair(prefix_of(base), length, replacement=0, next_hop=1, expect=BAD_COMMAND)
    # delete-last of a first-level length, and with a replacement longer than 16
    for length in (0, 8, 16):
        case.delete_last(prefix_of(base), length, expect=BAD_COMMAND)
    case.delete_last(prefix_of(base ^ 0x20, 0x60), 20, replacement=17, next_hop=9, expect=BAD_COMMAND)
    case.delete_last(prefix_of(base ^ 0x20, 0x60), 24, replacement=19, next_hop=9, expect=BAD_COMMAND)
    # replacement not shorter than the deleted prefix
    case.delete(prefix_of(base), 16, replacement=16, next_hop=7, expect=BAD_REPLACEMENT)
    case.delete(prefix_of(base), 16, replacement=20, next_hop=7, expect=BAD_REPLACEMENT)
    case.delete(prefix_of(base ^ 0x20, 0x60), 20, replacement=20, next_hop=7, expect=BAD_REPLACEMENT)
    case.delete(prefix_of(base ^ 0x20, 0x60), 20, replacement=31, next_hop=7, expect=BAD_REPLACEMENT)
    case.delete(prefix_of(base ^ 0x10), 0, replacement=0, next_hop=7, expect=BAD_REPLACEMENT)
    case.quiet()
    case.core_read(REG_FREE_BLOCKS, note="nothing changed")
    for offset in (0x00, 0x60):
        case.lookup(key(base, offset))
        case.lookup(key(base ^ 0x10, offset))
        case.lookup(key(base ^ 0x20, offset))

    # deletes of absent routes
    case.delete(prefix_of(base), 12, replacement=8, next_hop=3, note="no /12 stored: OK, nothing changed")
    case.delete(prefix_of(base ^ 0x20, 0x40), 24, note="absent /24 in a block: OK")
    case.delete(prefix_of(base, 0x40), 24, expect=NOT_FOUND, note="under a route")
    case.delete(prefix_of(base ^ 0x40, 0x40), 20, expect=NOT_FOUND, note="under an empty entry")
    case.delete_last(prefix_of(base, 0x40), 24, replacement=16, next_hop=1, expect=NOT_FOUND)
    case.repair(prefix_of(base, 0x40), 24, replacement=16, next_hop=1, expect=NOT_FOUND)
    for _ in range(70):
        case.delete(prefix_of(base ^ 0x80, 0x33), 24, expect=NOT_FOUND)
    case.quiet()
    case.core_read(REG_FREE_BLOCKS, note="no block used by deletes that found nothing")
    for offset in (0x00, 0x40, 0x60):
        case.lookup(key(base, offset))
        case.lookup(key(base ^ 0x20, offset))
        case.lookup(key(base ^ 0x40, offset))

    # ignored fields: bits below the length, reserved bits, a replacement that is not present
    case.command(INSERT, prefix_of(base ^ 0x100, 0xFF) | 0xFF, 16, 0x1601, reserved=0xF)
    word = Command(opcode=DELETE, prefix=prefix_of(base ^ 0x100, 0x5A), length=16, next_hop=0x7777,
                   replacement_length=9, replacement_present=0, reserved=0xA, tag=case.commands & 0xFF).encode()
    case.raw_command(word, OK, note="replacement not present: empty")
    case.insert(prefix_of(base ^ 0x20, 0x6F), 20, 0x2021, note="low bits ignored")
    case.quiet()
    for offset in (0x00, 0x5A, 0x60):
        case.lookup(key(base ^ 0x100, offset))
        case.lookup(key(base ^ 0x20, offset))

    # repairs of clean entries
    case.repair(prefix_of(base ^ 0x10, 0x77), 16, replacement=12, next_hop=0x1212, note="route over a route")
    case.repair(prefix_of(base ^ 0x400), 16, note="empty over empty")
    case.repair(prefix_of(base), 16, note="no replacement: empty")
    case.repair(prefix_of(base ^ 0x20, 0x61), 24, replacement=24, next_hop=0x2424)
    case.repair(prefix_of(base ^ 0x20, 0x62), 24, note="second level, no replacement")
    case.repair(prefix_of(base ^ 0x20), 16, replacement=16, next_hop=0x9999, note="owner keeps its pointer")
    case.quiet()
    case.core_read(REG_FREE_BLOCKS)
    for index, offset in ((base ^ 0x10, 0x00), (base ^ 0x400, 0x00), (base, 0x00), (base ^ 0x20, 0x60),
                          (base ^ 0x20, 0x61), (base ^ 0x20, 0x62), (base ^ 0x20, 0x00)):
        case.lookup(key(index, offset))

    # errors mixed with good commands back to back
    for step in range(24):
        case.insert(prefix_of(base ^ 0x20, 0x60 + step), 24, 0x5000 + step)
        case.command(5 + (step & 1), prefix_of(base), 16, expect=BAD_COMMAND)
        case.delete(prefix_of(base ^ 0x200, step), 24, expect=NOT_FOUND)
    case.quiet()
    case.core_read(REG_FREE_BLOCKS)
    case.core_read(REG_CMD_COUNT)
    for offset in range(0x60, 0x78, 3):
        case.lookup(key(base ^ 0x20, offset))
    return case


def ecc():
    case = Case("ecc")
    case.background(False)
    route_a, single, double, second, flip = 0x0100, 0x0211, 0x0322, 0x0433, 0x0544

    case.insert(prefix_of(route_a), 16, 0xA000)
    case.quiet()

    # one flipped bit in a first-level route
    case.inject(single & 7, False)
    case.core_read(REG_INJECT, expect=0x8000 | (single & 7), mask=0x801F, note="armed")
    case.insert(prefix_of(single), 16, 0xB000, note="its write takes the flip")
    case.quiet()
    case.core_read(REG_INJECT, expect=0, mask=0x8000, note="disarmed")
    case.core_write(REG_SBE_COUNT, 0)
    case.core_read(REG_SBE_COUNT)
    case.lookup(key(single, 0x01))
    case.core_read(REG_SBE_COUNT, note="one corrected read")
    case.lookup(key(single, 0x02), note="from the copy")
    case.core_read(REG_SBE_COUNT)
    case.lookup(key(single ^ 0x08))
    case.lookup(key(single ^ 0x10), note="the second address pushes the word out of the copies")
    case.lookup(key(single, 0x03))
    case.core_read(REG_SBE_COUNT)
    case.insert(prefix_of(single), 16, 0xB001, note="lane read corrects and counts, then rewrites")
    case.quiet()
    case.core_read(REG_SBE_COUNT)
    case.lookup(key(single, 0x04))

    # two flipped bits in a first-level route
    case.inject(double & 7, True)
    case.insert(prefix_of(double), 16, 0xC000)
    case.quiet()
    case.core_write(REG_DBE_COUNT, 0)
    case.lookup(key(double, 0x01), note="miss")
    case.core_read(REG_DBE_COUNT)
    case.lookup(key(double, 0x01), note="never from a copy")
    case.core_read(REG_DBE_COUNT)
    case.core_read(REG_DBE_INDEX, note="lookups do not record")
    case.insert(prefix_of(double), 13, 0xD000, expect=PARTIAL, note="range with one bad entry")
    case.quiet()
    case.core_read(REG_DBE_INDEX)
    case.core_read(REG_DBE_COUNT)
    for index in range(double & ~7, (double & ~7) + 8):
        case.lookup(key(index, 0x05))
    case.insert(prefix_of(double, 0x10), 24, 0xC024, expect=UNCORRECTABLE, note="second level under a bad entry")
    case.delete(prefix_of(double, 0x10), 20, expect=UNCORRECTABLE)
    case.repair(prefix_of(double, 0x10), 24, replacement=24, next_hop=1, expect=UNCORRECTABLE)
    case.delete_last(prefix_of(double, 0x10), 20, expect=UNCORRECTABLE)
    case.quiet()
    case.core_read(REG_FREE_BLOCKS, note="no block taken")
    case.core_read(REG_DBE_COUNT)
    case.core_read(REG_DBE_INDEX)
    case.core_write(REG_DBE_INDEX, 0)
    case.core_read(REG_DBE_INDEX, expect=0)
    case.repair(prefix_of(double), 16, replacement=13, next_hop=0xD000, note="repair writes without a read")
    case.quiet()
    case.lookup(key(double, 0x06))
    case.insert(prefix_of(double, 0x10), 24, 0xC024, note="now fills from the repaired /13")
    case.quiet()
    case.lookup(key(double, 0x10))
    case.lookup(key(double, 0x11))
    case.core_read(REG_DBE_COUNT)

    # two flipped bits in a second-level entry
    offset = 0x5B
    case.insert(prefix_of(second, 0x50), 20, 0xE020)
    case.quiet()
    case.inject(8 + (offset & 7), True)
    case.insert(prefix_of(second, offset), 24, 0xE024, note="one write in that bank")
    case.quiet()
    case.lookup(key(second, offset), note="miss")
    case.lookup(key(second, 0x50))
    case.core_read(REG_DBE_COUNT)
    case.delete(prefix_of(second, 0x50), 20, expect=PARTIAL, note="range of 16 with the bad entry")
    case.quiet()
    case.core_read(REG_DBE_INDEX, note="block number from the free-list order")
    case.lookup(key(second, 0x51))
    case.lookup(key(second, offset))
    case.repair(prefix_of(second, offset), 24, replacement=24, next_hop=0xE0E0)
    case.quiet()
    case.lookup(key(second, offset), note="repaired")
    case.core_read(REG_DBE_COUNT)

    # one flipped bit in a second-level entry
    offset = 0x66
    case.core_write(REG_SBE_COUNT, 0)
    case.inject(8 + (offset & 7), False)
    case.insert(prefix_of(second, offset), 24, 0xE066)
    case.quiet()
    case.lookup(key(second, offset))
    case.core_read(REG_SBE_COUNT)
    case.insert(prefix_of(second, 0x60), 21, 0xE021, note="lane read of the corrected word")
    case.quiet()
    case.core_read(REG_SBE_COUNT)
    case.lookup(key(second, offset))
    case.lookup(key(second, 0x61))

    # a bad pointer, mended from the owner table
    case.insert(prefix_of(flip), 16, 0xF016)
    case.quiet()
    case.inject(flip & 7, True)
    case.insert(prefix_of(flip, 0x22), 24, 0xF024, note="the flip is the only first-level write")
    case.quiet()
    case.lookup(key(flip, 0x22), note="miss")
    case.delete(prefix_of(flip, 0x22), 24, expect=UNCORRECTABLE)
    case.quiet()
    case.core_read(REG_FREE_BLOCKS)
    case.repair(prefix_of(flip), 16, replacement=9, next_hop=0x0909, note="owner table gives the pointer back")
    case.quiet()
    case.lookup(key(flip, 0x22))
    case.lookup(key(flip, 0x23))
    case.core_read(REG_DBE_COUNT)
    case.core_read(REG_SBE_COUNT)
    case.core_read(REG_CMD_COUNT)
    case.core_write(REG_CMD_COUNT, 0)
    case.core_read(REG_CMD_COUNT, expect=0)

    # one and two flipped bits in every bank, read twice: a corrected word is answered from a copy the second
    # time, an uncorrectable one never
    case.core_write(REG_SBE_COUNT, 0)
    case.core_write(REG_DBE_COUNT, 0)
    for bank in range(8):
        clean, spoiled = 0x1000 + 0x40 * bank + bank, 0x2000 + 0x40 * bank + bank
        case.insert(prefix_of(clean), 16, 0x1100 + bank)
        case.quiet()
        case.inject(bank, False)
        case.insert(prefix_of(clean), 16, 0x1200 + bank)
        case.quiet()
        case.inject(bank, True)
        case.insert(prefix_of(spoiled), 16, 0x1300 + bank)
        case.quiet()
        for _ in range(2):
            case.lookup(key(clean, 0x40 + bank))
            case.lookup(key(spoiled, 0x40 + bank))
        case.core_read(REG_SBE_COUNT, note="bank %d" % bank)
        case.core_read(REG_DBE_COUNT)
    owner = 0x3E00
    case.insert(prefix_of(owner), 16, 0x3E3E)
    case.insert(prefix_of(owner, 0xF0), 20, 0x3E20)
    case.quiet()
    for bank in range(8, 16):
        clean, spoiled = 0x10 + (bank - 8), 0x28 + (bank - 8)
        case.inject(bank, False)
        case.insert(prefix_of(owner, clean), 24, 0x2400 + bank)
        case.quiet()
        case.inject(bank, True)
        case.insert(prefix_of(owner, spoiled), 24, 0x2500 + bank)
        case.quiet()
        for _ in range(2):
            case.lookup(key(owner, clean))
            case.lookup(key(owner, spoiled))
        case.core_read(REG_SBE_COUNT, note="bank %d" % bank)
        case.core_read(REG_DBE_COUNT)

    # one write only takes the error
    # a range writes more entries of the armed bank within two cycles of the spoiled one, before the cleared
    # arm has reached the bank port
    case.core_write(REG_SBE_COUNT, 0)
    case.core_write(REG_DBE_COUNT, 0)
    for bank in range(8):
        base = 0x3000 + 0x20 * bank
        case.inject(bank, True)
        case.insert(prefix_of(base), 11, 0x3100 + bank, note="four entries in bank %d, the first spoiled" % bank)
        case.quiet()
        case.core_read(REG_INJECT, expect=0, mask=0x8000)
        for entry in range(bank, 0x20, 8):
            case.lookup(key(base + entry, 0x60 + bank))
        case.core_read(REG_DBE_COUNT, note="one uncorrectable read")
        case.core_read(REG_SBE_COUNT)
    for bank in range(8, 16):
        cover = 0x3200 + 0x10 * (bank - 8)
        case.insert(prefix_of(cover), 16, 0x3300 + bank)
        case.quiet()
        case.inject(bank, True)
        case.insert(prefix_of(cover, 0xF0), 24, 0x3400 + bank, note="new block, 32 writes in bank %d" % bank)
        case.quiet()
        case.core_read(REG_INJECT, expect=0, mask=0x8000)
        for offset in range(bank - 8, 0x20, 8):
            case.lookup(key(cover, offset))
        case.lookup(key(cover, 0xF0))
        case.core_read(REG_DBE_COUNT, note="one uncorrectable read")
        case.core_read(REG_SBE_COUNT)
    case.core_read(REG_FREE_BLOCKS)
    first_index(case)
    return case


def first_index(case):
    # uncorrectable first-level entries, one bank armed at a time
    spoiled = [0x3FFF, 0x3FFE, 0x3FFD, 0x3FFB]
    for index in spoiled:
        case.inject(index & 7, True)
        case.insert(prefix_of(index), 16, 0x7000 | (index & 0xFF))
        case.quiet()
    case.core_write(REG_DBE_INDEX, 0)
    case.core_write(REG_DBE_COUNT, 0)

    # a burst keeps its first entry and counts all of them
    for index in spoiled[:3]:
        case.insert(prefix_of(index, 0x10), 24, 0x7110, expect=UNCORRECTABLE)
    case.insert(prefix_of(spoiled[3]), 14, 0x7114, expect=PARTIAL, note="range after the burst")
    case.quiet()
    case.core_read(REG_DBE_INDEX, note="first of the burst")
    case.core_read(REG_DBE_COUNT, note="every entry counted")

    # after a clearing write the next entry is taken and later ones are not
    case.core_write(REG_DBE_INDEX, 0)
    case.core_read(REG_DBE_INDEX)
    for index in (spoiled[2], spoiled[0], spoiled[1]):
        case.insert(prefix_of(index, 0x20), 24, 0x7220, expect=UNCORRECTABLE)
    case.quiet()
    case.core_read(REG_DBE_INDEX, note="first after the clear")
    case.insert(prefix_of(spoiled[3], 0x20), 24, 0x7221, expect=UNCORRECTABLE)
    case.quiet()
    case.core_read(REG_DBE_INDEX, note="a later command leaves it")
    case.core_read(REG_DBE_COUNT)

    # lanes of one range in one cycle: the highest bank, and only the first round counts
    row, pair, owner = 0x3810, 0x3820, 0x3900
    for index in (row + 2, row + 5, pair + 1, pair + 8 + 6):
        case.inject(index & 7, True)
        case.insert(prefix_of(index), 16, 0x7300 | (index & 0xFF))
        case.quiet()
    case.insert(prefix_of(owner, 0x40), 20, 0x7420)
    case.quiet()
    for offset in (0x41, 0x46):
        case.inject(8 + (offset & 7), True)
        case.insert(prefix_of(owner, offset), 24, 0x7400 | offset)
        case.quiet()
    case.core_write(REG_DBE_INDEX, 0)
    case.insert(prefix_of(row), 13, 0x7313, expect=PARTIAL, note="banks 2 and 5 in the first round")
    case.quiet()
    case.core_read(REG_DBE_INDEX)
    case.core_write(REG_DBE_INDEX, 0)
    case.insert(prefix_of(pair), 12, 0x7312, expect=PARTIAL, note="bank 1 in the first round, bank 6 in the second")
    case.quiet()
    case.core_read(REG_DBE_INDEX)
    case.core_write(REG_DBE_INDEX, 0)
    case.insert(prefix_of(owner, 0x40), 21, 0x7421, expect=PARTIAL, note="banks 9 and 14 in one cycle")
    case.quiet()
    case.core_read(REG_DBE_INDEX)
    for offset in (0x40, 0x41, 0x46, 0x47):
        case.lookup(key(owner, offset))
    for index in range(row, row + 8):
        case.lookup(key(index, 0x01))

    # entries around the clearing write and reads across the arrival of an entry, swept over core cycles
    case.core_write(REG_DBE_COUNT, 0)
    case.sweep_pair(key(spoiled[0], 0x30), key(spoiled[1], 0x30))
    case.clear_sweep(key(spoiled[2], 0x30), key(spoiled[3], 0x30), 32, 16, 240)
    case.core_read(REG_DBE_INDEX, note="the late pair")
    case.core_read(REG_DBE_COUNT, note="entries lost at the clear are counted")
    case.read_sweep(key(spoiled[0], 0x40), 28)
    case.core_read(REG_DBE_INDEX)

    # a core reset clears the register, and the first entry after it is taken
    case.core_reset(note="the register holds an entry")
    case.core_read(REG_DBE_INDEX, note="reset value")
    case.core_read(REG_DBE_COUNT)
    case.core_read(REG_FREE_BLOCKS)
    for index in (0x0777, 0x0666):
        case.inject(index & 7, True)
        case.insert(prefix_of(index), 16, 0x7500 | (index & 0xFF))
        case.quiet()
    for index in (0x0666, 0x0777):
        case.insert(prefix_of(index, 0x50), 24, 0x7550, expect=UNCORRECTABLE)
    case.quiet()
    case.core_read(REG_DBE_INDEX, note="first after the reset")
    case.core_read(REG_DBE_COUNT)
    case.core_read(REG_CMD_COUNT)


def epoch():
    case = Case("epoch")
    case.background(True)
    rng = random.Random(5)
    block, route, others = 0x1A2B, 0x0C0D, [0x2001, 0x2102, 0x2203]
    case.insert(prefix_of(block, 0x40), 20, 0x2020)
    for index in others:
        case.insert(prefix_of(index, 0x80), 18, 0x1818)
    case.quiet()
    for step in range(700):
        case.insert(prefix_of(block, 0x4C), 24, step, note="same /24, next hop %d" % step if step % 100 == 0 else None)
        if step % 5 == 4:
            case.delete(prefix_of(block, 0x4C), 24, replacement=20, next_hop=0x2020)
        if step < 600:
            case.insert(prefix_of(route), 16, 0x8000 + step)
        if step % 3 == 0:
            index = rng.choice(others)
            length = rng.randrange(18, 25)
            offset = 0x80 + rng.randrange(64)
            if rng.random() < 0.6:
                case.insert(prefix_of(index, offset), length, rng.randrange(1 << 16), expect=None)
            else:
                case.delete(prefix_of(index, offset), length, replacement=17, next_hop=0x1717, expect=None)
        if step % 100 == 99:
            case.quiet()
            case.lookup(key(block, 0x4C))
            case.lookup(key(block, 0x4D))
            case.lookup(key(route, 0x00))
            for index in others:
                case.lookup(key(index, 0x80 + rng.randrange(64)))
    case.quiet()
    case.core_read(REG_CMD_COUNT)
    return case


def copies():
    case = Case("copies")
    case.background(False)
    rng = random.Random(7)
    first, second, reused_from, reused_to = 0x0F0F, 0x1E1E, 0x2D2D, 0x3C3C

    # first-level entry written right after lookups read it
    case.insert(prefix_of(first), 16, 0x0001)
    case.quiet()
    case.burst(key(first, 0x12), 500)
    for step in range(24):
        case.insert(prefix_of(first), 16, 0x0100 + step)
    case.quiet()
    case.lookup(key(first, 0x12))
    case.burst(key(first, 0x12), 300, second_key=key(first ^ 0x8, 0x12))
    for step in range(12):
        case.insert(prefix_of(first ^ 0x8), 16, 0x0200 + step)
        case.insert(prefix_of(first), 16, 0x0300 + step)
    case.quiet()
    case.lookup(key(first, 0x12))
    case.lookup(key(first ^ 0x8, 0x12))

    # second-level entry written right after lookups read it
    case.insert(prefix_of(second, 0x30), 20, 0x2020)
    case.quiet()
    case.burst(key(second, 0x34), 400)
    for step in range(16):
        case.insert(prefix_of(second, 0x34), 24, 0x2400 + step)
        if step % 4 == 3:
            case.delete(prefix_of(second, 0x34), 24, replacement=20, next_hop=0x2020)
    case.quiet()
    case.lookup(key(second, 0x34))

    # a lane write in the edge after a lookup read the entry from its bank, at both levels
    raced = 0x0B3A
    case.insert(prefix_of(raced), 16, 0x0B01)
    case.quiet()
    case.race(key(raced, 0x21), [key(raced ^ mask, 0x21) for mask in (0x0100, 0x0200, 0x0400, 0x0800)])
    case.insert(prefix_of(raced), 16, 0x0B02)
    case.quiet()
    case.lookup(key(raced, 0x21))
    case.race(key(second, 0x3C), [key(second, offset) for offset in (0x04, 0x8C, 0xF4, 0x64)])
    case.insert(prefix_of(second, 0x3C), 24, 0x243C)
    case.quiet()
    case.lookup(key(second, 0x3C))
    case.lookup(key(second, 0x3D))

    # four entries of the last second-level bank in turn keep its lane from the bank, so the command stays in
    # flight until the lookups stop, and the lookups of its entry that follow its completion see its write. Two
    # commands in a row give the lane's two job places one job each.
    waited = 0x1C71
    rotated = [key(waited, offset) for offset in (0x07, 0x0F, 0x17, 0x1F)]
    case.insert(prefix_of(waited), 16, 0x1C00)
    case.insert(prefix_of(waited, 0x00), 20, 0x1C20)
    case.quiet()
    for step in range(2):
        case.rotate(rotated, 800)
        case.wait(24)
        case.insert(rotated[step], 24, 0x1C24 + step, note="waits for bank 15")
        case.quiet()
    for lookup_key in rotated:
        case.lookup(lookup_key)

    # repeated keys across a last delete and the reuse of its block
    case.insert(prefix_of(reused_from), 16, 0x1600)
    case.insert(prefix_of(reused_from, 0x5A), 24, 0x245A)
    case.insert(prefix_of(reused_to), 16, 0x3C00)
    used = {first, second, reused_from, reused_to, raced, waited}
    while case.table.free_blocks() > 0:
        index = rng.randrange(0x0400, 0x3FFF)
        if index in used:
            continue
        used.add(index)
        case.insert(prefix_of(index, rng.randrange(256)), 24, rng.randrange(1 << 16))
    case.quiet()
    case.burst(key(reused_from, 0x5A), 1200, second_key=key(reused_to, 0x5A))
    case.wait(20)
    case.delete_last(prefix_of(reused_from, 0x5A), 24, replacement=16, next_hop=0x1601)
    case.insert(prefix_of(reused_to, 0x5A), 24, 0x3C5A, note="only the quarantined block is left")
    case.insert(prefix_of(reused_to, 0x58), 22, 0x3C58)
    case.delete(prefix_of(reused_to, 0x5A), 24, replacement=22, next_hop=0x3C58)
    case.insert(prefix_of(reused_to, 0x5A), 24, 0x3C5B)
    case.quiet()
    case.lookup(key(reused_from, 0x5A))
    case.lookup(key(reused_to, 0x5A))
    case.lookup(key(reused_to, 0x59))
    case.core_read(REG_FREE_BLOCKS)
    return case


def counters():
    case = Case("counters")
    case.background(False)
    hot, offset, clean = 5, 0x2B, 0x2C
    rotated = [0x0105 | (step << 10) for step in range(4)]
    keys = [key(index, offset) for index in rotated]
    spoiled = 0x1105
    spoiled_key = key(spoiled, 0x00)

    # four pointers in one first-level bank, each to a block with one corrected entry in one second-level bank
    for step, index in enumerate(rotated):
        case.inject(hot, False)
        case.insert(prefix_of(index, offset), 24, 0x5100 + step, note="the flip takes the flipped bit")
        case.quiet()
        case.inject(8 + (offset & 7), False)
        case.insert(prefix_of(index, offset), 24, 0x5200 + step, note="the route takes the flipped bit")
        case.quiet()

    # an uncorrectable route in the same first-level bank, which no copy ever holds
    case.inject(hot, True)
    case.insert(prefix_of(spoiled), 16, 0x1616, note="the route takes two flipped bits")
    case.quiet()

    # four entries of a bank in turn overflow the two copies, so every lookup reads and corrects two words
    case.core_write(REG_SBE_COUNT, 0)
    case.core_read(REG_SBE_COUNT)
    case.rotate(keys, 1000)
    case.quiet()
    case.core_read(REG_SBE_COUNT, note="two a lookup")
    case.lookup(key(rotated[0], clean), note="one corrected word")
    case.core_read(REG_SBE_COUNT)
    case.core_write(REG_CMD_COUNT, 0)
    case.core_write(REG_LANE_WAIT, 0)
    case.core_write(REG_DBE_COUNT, 0)
    case.core_read(REG_CMD_COUNT)
    case.core_read(REG_LANE_WAIT, expect=0)
    case.core_read(REG_DBE_COUNT, expect=0)

    # the two reads of a lookup are three edges apart, so after three single steps from an odd count the steps
    # of two land on 0xFFFE and the next one carries past 16 bits
    case.rotate(keys, 34000)
    case.quiet()
    case.core_read(REG_SBE_COUNT, note="saturated")

    # every lookup of the uncorrectable route reads the bank, one word a cycle. A command waits for that bank for
    # as long as the lookups hold it, and refused commands, one completion in each cycle, bring the count of
    # completions since the clear to 0xFFFF.
    case.rotate([spoiled_key], 66000)
    case.wait(24)
    case.delete(prefix_of(rotated[0], offset - 1), 23, note="waits for the first-level bank")
    case.command(4, prefix_of(rotated[1]), 16, expect=BAD_COMMAND)
    case.command(5, prefix_of(rotated[1]), 16, expect=BAD_COMMAND)
    case.command(6, prefix_of(rotated[1]), 16, expect=BAD_COMMAND)
    case.command(7, prefix_of(rotated[1]), 16, expect=BAD_COMMAND)
    case.insert(prefix_of(rotated[1]), 25, 0x2525, expect=BAD_COMMAND)
    case.repair(prefix_of(rotated[1]), 20, replacement=16, next_hop=1, expect=BAD_COMMAND)
    case.delete(prefix_of(rotated[1], offset), 24, replacement=24, next_hop=1, expect=BAD_REPLACEMENT)
    case.repeat(7, (0xFFFF - 8) // 7)
    case.quiet()
    case.core_read(REG_DBE_COUNT, note="saturated, 66,000 uncorrectable words")
    case.core_read(REG_CMD_COUNT, note="65,535 completions")
    case.core_read(REG_LANE_WAIT, expect=0xFFFF, note="saturated, about 66,000 cycles refused")
    case.core_read(REG_SBE_COUNT, note="still saturated")

    # one more completion wraps, and more events leave the saturated counts where they are
    case.insert(prefix_of(0x3000), 16, 0x1600)
    case.quiet()
    case.core_read(REG_CMD_COUNT, note="wrapped")
    case.rotate(keys, 400)
    case.quiet()
    case.core_read(REG_SBE_COUNT, note="still saturated")
    case.rotate([spoiled_key], 400)
    case.quiet()
    case.core_read(REG_DBE_COUNT, note="still saturated")

    # a write of any value clears, and counting starts again from zero
    case.core_write(REG_SBE_COUNT, 0xFFFF)
    case.core_read(REG_SBE_COUNT)
    case.rotate(keys, 100)
    case.quiet()
    case.core_read(REG_SBE_COUNT)
    case.core_write(REG_DBE_COUNT, 0x7FFF)
    case.core_read(REG_DBE_COUNT)
    case.rotate([spoiled_key], 100)
    case.quiet()
    case.core_read(REG_DBE_COUNT)
    case.core_write(REG_LANE_WAIT, 0x8000)
    case.core_read(REG_LANE_WAIT, expect=0)
    case.core_write(REG_CMD_COUNT, 0x0001)
    case.core_read(REG_CMD_COUNT)
    return case


SCENARIOS = [first_level, blocks, errors, ecc, epoch, copies, counters]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed case files")
    arguments = parser.parse_args()
    stale = []
    for scenario in SCENARIOS:
        case = scenario()
        path = CASE_DIR / (case.name + ".hex")
        text = case.text()
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
            continue
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print("%s: %d lines, %d commands" % (path.name, len(case.lines) + 1, case.commands))
    if stale:
        print("case files differ from the model: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
