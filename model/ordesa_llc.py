#!/usr/bin/env python3
# Ordesa-LLC reference model

import math
import random
import sys
from fractions import Fraction

REQUESTERS = 8
BANKS = 4
SETS = 32
WAYS = 8
WORDS = 8
ENTRIES = 16
WORD_MASK = (1 << 64) - 1

SLOT_SHADOW = 0x0000
SLOT_COMMIT = 0x0080
WAY_MASK = 0x0100
BUDGET = 0x0200
BUDGET_PERIOD = 0x0280
ECC_INJECT = 0x0300

INJECT_SINGLE = 1
INJECT_DOUBLE = 2
INJECT_PARITY = 4

WORK_SPACING = 4


def decode(address):
    word = (address >> 3) & 7
    bank = (address >> 6) & 3
    index = (address >> 8) & 31
    tag = (address >> 13) & 0x7FFFF
    return word, bank, index, tag


def line_address(bank, index, tag):
    return (tag << 13) | (index << 8) | (bank << 6)


def is_config(port, write, address):
    return port == 0 and write and (address >> 16) == 0xFFFF


# Slot table

class SlotTable:

    def __init__(self, entries):
        self.entries = [list(entry) for entry in entries]

    @classmethod
    def default(cls):
        return cls([[(e + 2 * b) % 8 for b in range(BANKS)] for e in range(ENTRIES)])

    @staticmethod
    def entry_ok(entry):
        named = [r for r in entry if r is not None]
        return len(named) == len(set(named))

    def covers_all(self):
        return all(self.slots(r, b) for r in range(REQUESTERS) for b in range(BANKS))

    def owner(self, cycle, bank):
        return self.entries[cycle % ENTRIES][bank]

    def slots(self, requester, bank):
        return [e for e in range(ENTRIES) if self.entries[e][bank] == requester]

    # A slot carries work only if the requester's previous work on the bank
    # started at least WORK_SPACING cycles earlier, so closer slots are skipped.
    def gap(self, requester, bank):
        slots = self.slots(requester, bank)
        if not slots:
            return None
        usable = slots + [s + ENTRIES for s in slots] + [s + 2 * ENTRIES for s in slots]
        return max(min(b for b in usable if b >= a + WORK_SPACING) - a for a in slots)

    def largest_gap(self):
        return max(self.gap(r, b) for r in range(REQUESTERS) for b in range(BANKS))


def encode_entry(entry):
    data = 0
    for bank, requester in enumerate(entry):
        if requester is not None:
            data |= (8 | requester) << (4 * bank)
    return data


def decode_entry(data):
    entry = []
    for bank in range(BANKS):
        field = (data >> (4 * bank)) & 0xF
        entry.append(field & 7 if field & 8 else None)
    return entry


def slot_schedule(table, start, cycles):
    return [(c, [table.owner(c, b) for b in range(BANKS)]) for c in range(start, start + cycles)]


# Configuration registers

class Config:

    def __init__(self):
        self.active = SlotTable.default()
        self.shadow = SlotTable.default()
        self.commit_pending = False
        self.way_mask = [1 << r for r in range(REQUESTERS)]
        self.budget = [8] * REQUESTERS
        self.period = 256
        self.inject_mode = 0
        self.inject_banks = 0

    def write(self, offset, data):
        if offset < 0x80 and offset % 8 == 0:
            entry = decode_entry(data)
            if self.commit_pending or not SlotTable.entry_ok(entry):
                return False
            self.shadow.entries[offset // 8] = entry
            return True
        if offset == SLOT_COMMIT:
            if not self.shadow.covers_all():
                return False
            self.commit_pending = True
            return True
        for base, registers in ((WAY_MASK, self.way_mask), (BUDGET, self.budget)):
            if base <= offset < base + 64 and offset % 8 == 0:
                if data & 0xFF == 0:
                    return False
                registers[(offset - base) // 8] = data & 0xFF
                return True
        if offset == BUDGET_PERIOD:
            if data & 0xFFFF == 0:
                return False
            self.period = data & 0xFFFF
            return True
        if offset == ECC_INJECT:
            self.inject_mode = data & 7
            self.inject_banks = (data >> 4) & 0xF
            return True
        return False

    def wrap(self):
        if self.commit_pending:
            self.active = SlotTable(self.shadow.entries)
            self.commit_pending = False

    def injection(self, bank):
        return self.inject_mode if (self.inject_banks >> bank) & 1 else 0


# Cache array

class Word:

    def __init__(self, value, flips=0):
        self.value = value & WORD_MASK
        self.flips = flips

    def read(self):
        if self.flips >= 2:
            return True, 0
        return False, self.value


class Line:

    def __init__(self):
        self.valid = False
        self.dirty = False
        self.tag = 0
        self.parity_bad = False
        self.words = [Word(0) for _ in range(WORDS)]


def merge(old, data, strobes):
    for byte in range(8):
        if (strobes >> byte) & 1:
            mask = 0xFF << (8 * byte)
            old = (old & ~mask) | (data & mask)
    return old & WORD_MASK


def stored(value, mode):
    flips = 2 if mode & INJECT_DOUBLE else 1 if mode & INJECT_SINGLE else 0
    return Word(value, flips)


class Memory:

    def __init__(self):
        self.lines = {}

    def read_line(self, address):
        if address not in self.lines:
            return [(address + 8 * w) * 0x9E3779B1 & WORD_MASK for w in range(WORDS)]
        return list(self.lines[address])

    def write_line(self, address, words):
        self.lines[address] = list(words)


class Bank:

    def __init__(self, number, memory):
        self.number = number
        self.memory = memory
        self.sets = [[Line() for _ in range(WAYS)] for _ in range(SETS)]
        self.pointer = [[0] * REQUESTERS for _ in range(SETS)]
        self.writebacks = 0

    def choose_victim(self, index, requester, mask):
        start = self.pointer[index][requester]
        for step in range(WAYS):
            way = (start + step) % WAYS
            if (mask >> way) & 1:
                self.pointer[index][requester] = (way + 1) % WAYS
                return way
        raise ValueError("empty way mask")

    def evict(self, index, way):
        line = self.sets[index][way]
        if line.valid and line.dirty:
            address = line_address(self.number, index, line.tag)
            self.memory.write_line(address, [w.value for w in line.words])
            self.writebacks += 1
        line.valid = False
        line.dirty = False

    # A clean way with a bad tag is dropped, since memory holds its line. A
    # dirty one stays, never hits, and refuses every miss in its set, because
    # its line's address is lost.
    def lookup(self, index, tag):
        ways = self.sets[index]
        for line in ways:
            if line.valid and line.parity_bad and not line.dirty:
                line.valid = False
        for way in range(WAYS):
            if ways[way].valid and not ways[way].parity_bad and ways[way].tag == tag:
                return "hit", way
        if any(line.valid and line.parity_bad for line in ways):
            return "parity", None
        return "miss", None

    # A dirty victim with a double error in any word stays in its way, and the
    # miss fails without a refill.
    def refill(self, index, tag, requester, mask, mode, merged=None):
        way = self.choose_victim(index, requester, mask)
        victim = self.sets[index][way]
        if victim.valid and victim.dirty and any(w.flips >= 2 for w in victim.words):
            return None
        self.evict(index, way)
        line = self.sets[index][way]
        fresh = self.memory.read_line(line_address(self.number, index, tag))
        if merged:
            word, data, strobes = merged
            fresh[word] = merge(fresh[word], data, strobes)
        line.words = [stored(v, mode) for v in fresh]
        line.tag = tag
        line.valid = True
        line.dirty = merged is not None
        line.parity_bad = bool(mode & INJECT_PARITY)
        return way

    def access(self, requester, write, address, wdata, wstrb, mask, mode):
        word, _, index, tag = decode(address)
        outcome, way = self.lookup(index, tag)
        if outcome == "parity":
            return True, 0, "tag_parity"
        if outcome == "miss" and write:
            way = self.refill(index, tag, requester, mask, mode, (word, wdata, wstrb))
            if way is None:
                return True, 0, "victim_error"
            return False, 0, "miss"
        if outcome == "miss":
            way = self.refill(index, tag, requester, mask, mode)
            if way is None:
                return True, 0, "victim_error"
        line = self.sets[index][way]
        target = line.words[word]
        if not write:
            error, data = target.read()
            return error, data, outcome
        if target.flips >= 2:
            return True, 0, "refused"
        line.words[word] = stored(merge(target.value, wdata, wstrb), mode)
        line.dirty = True
        return False, 0, outcome


# Whole design

class OrdesaLlc:

    def __init__(self):
        self.memory = Memory()
        self.config = Config()
        self.banks = [Bank(b, self.memory) for b in range(BANKS)]

    def request(self, port, write, address, wdata=0, wstrb=0xFF):
        if is_config(port, write, address):
            return not self.config.write(address & 0xFFFF, wdata), 0, "config"
        _, bank, _, _ = decode(address)
        mode = self.config.injection(bank)
        mask = self.config.way_mask[port]
        return self.banks[bank].access(port, write, address & ~7, wdata, wstrb, mask, mode)


# Budgets and scheduler

class Budgets:

    def __init__(self, config):
        self.config = config
        self.left = list(config.budget)
        self.until_reload = config.period

    def tick(self, cycles=1):
        for _ in range(cycles):
            self.until_reload -= 1
            if self.until_reload == 0:
                self.left = list(self.config.budget)
                self.until_reload = self.config.period

    def eligible(self, requester, kind):
        return kind == "writeback" or self.left[requester] > 0

    def charge(self, requester):
        if self.left[requester] > 0:
            self.left[requester] -= 1


class Scheduler:

    def __init__(self, budgets):
        self.budgets = budgets
        self.bank_pointer = 0
        self.miss_pointer = [0] * BANKS
        self.writeback_pointer = [0] * BANKS

    @staticmethod
    def first_from(pointer, candidates):
        for step in range(REQUESTERS):
            requester = (pointer + step) % REQUESTERS
            if requester in candidates:
                return requester
        return None

    def pick(self, miss_offer, writeback_offer):
        for step in range(BANKS):
            bank = (self.bank_pointer + step) % BANKS
            writebacks = set(writeback_offer[bank])
            misses = {r for r in miss_offer[bank] if self.budgets.eligible(r, "miss")}
            if writebacks:
                requester = self.first_from(self.writeback_pointer[bank], writebacks)
                self.writeback_pointer[bank] = (requester + 1) % REQUESTERS
                kind = "writeback"
            elif misses:
                requester = self.first_from(self.miss_pointer[bank], misses)
                self.miss_pointer[bank] = (requester + 1) % REQUESTERS
                kind = "miss"
            else:
                continue
            self.bank_pointer = (bank + 1) % BANKS
            self.budgets.charge(requester)
            return bank, requester, kind
        return None


# Miss bound

PIPELINE = {
    "offer": 6, "grant_to_fifo": 5, "to_mem_crossing": 4, "to_core_crossing": 4,
    "beat_before_slot": 1, "refill_to_free": 8, "victim_to_offer": 7,
    "writeback_busy": 5, "response": 8,
}


def miss_bound(table, fill_lines=2, period=256, core_mhz=900, mem_mhz=800,
               ready_wait=1, read_latency=0, write_latency=0):
    p = PIPELINE
    ratio = Fraction(core_mhz, mem_mhz)
    ahead = 24 * fill_lines - 1
    turn = BANKS * p["writeback_busy"]
    read_trip = (p["grant_to_fifo"] + p["to_core_crossing"] + 1
                 + math.ceil(ratio * (p["to_mem_crossing"] + (ahead + 1) * ready_wait + read_latency)))
    write_trip = (p["grant_to_fifo"] + 4 + p["to_core_crossing"] + 1
                  + math.ceil(ratio * (p["to_mem_crossing"] + (ahead + 5) * ready_wait + write_latency)))
    others_gap = table.largest_gap()
    fill_hold = read_trip + others_gap + p["beat_before_slot"] + others_gap + p["refill_to_free"]
    victim_hold = (read_trip + others_gap + p["beat_before_slot"] + p["victim_to_offer"]
                   + fill_lines * turn + write_trip + 2)
    hold = max(fill_hold, victim_hold)
    round_time = hold + 2 * fill_lines * turn
    rounds = math.ceil(REQUESTERS / fill_lines)
    bounds = {}
    for r in range(REQUESTERS):
        for b in range(BANKS):
            gap = table.gap(r, b)
            bounds[(r, b)] = (p["offer"] + rounds * round_time + read_trip
                              + gap + p["beat_before_slot"] + gap + p["response"])
    return {
        "flits_ahead": ahead, "bank_turn": turn, "read_trip": read_trip,
        "write_trip": write_trip, "fill_hold": fill_hold, "victim_hold": victim_hold,
        "round": round_time, "rounds": rounds, "bounds": bounds,
        "worst": max(bounds.values()), "worst_budget_spent": max(bounds.values()) + period,
    }


# Self-test

def check_decode(llc):
    assert decode(0x0001_23C8) == (1, 3, 3, 9)
    assert line_address(3, 3, 9) == 0x0001_23C0
    assert is_config(0, True, 0xFFFF_0080)
    assert not is_config(1, True, 0xFFFF_0080)
    assert not is_config(0, False, 0xFFFF_0080)


def check_default_table(llc):
    table = llc.config.active
    assert table.entries[1] == [1, 3, 5, 7] and table.entries[14] == [6, 0, 2, 4]
    assert all(SlotTable.entry_ok(e) for e in table.entries)
    assert table.covers_all()
    for r in range(REQUESTERS):
        for b in range(BANKS):
            assert len(table.slots(r, b)) == 2 and table.gap(r, b) == 8
    owners = slot_schedule(table, 0, 1000)
    assert sum(1 for _, row in owners for r in row if r is not None) == 4000
    assert [row[0] for _, row in owners[:8]] == list(range(8))


def check_table_refusals(llc):
    config = llc.config
    twice = encode_entry([3, 3, None, None])
    error, _, _ = llc.request(0, True, 0xFFFF_0000 + 8 * 5, twice)
    assert error and config.shadow.entries[5] == [5, 7, 1, 3]
    error, _, _ = llc.request(0, True, 0xFFFF_0000 + 8 * 5, encode_entry([5, 7, 1, None]))
    assert not error
    error, _, _ = llc.request(0, True, 0xFFFF_0000 + 8 * 13, encode_entry([5, 7, 1, None]))
    assert not error
    error, _, _ = llc.request(0, True, 0xFFFF_0080, 0)
    assert error, "requester 3 has no slot on bank 3"
    assert config.active.entries[5] == [5, 7, 1, 3] and not config.commit_pending


def check_commit(llc):
    config = llc.config
    entry = encode_entry([6, 0, 2, 4])
    assert not llc.request(0, True, 0xFFFF_0000 + 8 * 4, entry)[0]
    assert not llc.request(0, True, 0xFFFF_0080, 0)[0]
    assert llc.request(0, True, 0xFFFF_0000 + 8 * 6, entry)[0], "shadow write after commit"
    assert config.active.entries[4] == [4, 6, 0, 2]
    config.wrap()
    assert config.active.entries[4] == [6, 0, 2, 4] and config.active.covers_all()
    assert config.active.gap(4, 0) == 16 and config.active.gap(6, 0) == 10
    assert not llc.request(0, True, 0xFFFF_0000 + 8 * 6, entry)[0]


def check_register_refusals(llc):
    config = llc.config
    assert config.way_mask == [1, 2, 4, 8, 16, 32, 64, 128]
    assert config.budget == [8] * 8 and config.period == 256
    for offset in (WAY_MASK + 8, BUDGET + 16, BUDGET_PERIOD):
        assert llc.request(0, True, 0xFFFF_0000 + offset, 0)[0]
    assert llc.request(0, True, 0xFFFF_0400, 1)[0], "unmapped"
    assert config.way_mask[1] == 2 and config.budget[2] == 8 and config.period == 256
    assert not llc.request(0, True, 0xFFFF_0000 + WAY_MASK + 8, 0x0F)[0]
    assert config.way_mask[1] == 0x0F


def check_config_space_is_memory(llc):
    error, data, outcome = llc.request(3, True, 0xFFFF_0100, 0x1234)
    assert not error and outcome == "miss" and llc.config.way_mask[3] == 8
    assert llc.request(3, False, 0xFFFF_0100)[1] == 0x1234
    assert llc.request(0, False, 0xFFFF_0100)[1] == 0x1234


def check_read_after_write(llc):
    address = 0x0040_1248
    first = llc.request(2, False, address)[1]
    assert first == llc.memory.read_line(address & ~63)[1]
    llc.request(2, True, address, 0xAABBCCDD_11223344, 0x0F)
    expected = (first & ~0xFFFFFFFF) | 0x11223344
    assert llc.request(2, False, address)[1] == expected
    assert llc.request(5, False, address) == (False, expected, "hit")
    llc.request(5, True, address + 8, 7)
    assert llc.request(2, False, address + 8)[1] == 7


def check_way_partition(llc):
    bank = llc.banks[1]
    index = 7
    for step in range(3):
        llc.request(4, False, line_address(1, index, 0x100 + step))
    ways = [w for w in range(WAYS) if bank.sets[index][w].valid]
    assert ways == [4], "a one-way requester keeps one line"
    llc.config.write(WAY_MASK + 8 * 6, 0b1100_0000)
    for step in range(3):
        llc.request(6, False, line_address(1, index, 0x200 + step))
    tags = {w: bank.sets[index][w].tag for w in range(WAYS) if bank.sets[index][w].valid}
    assert tags == {4: 0x102, 6: 0x202, 7: 0x201}
    assert bank.pointer[index][6] == 7


def check_writeback(llc):
    address = line_address(2, 9, 0x55) + 16
    llc.request(1, True, address, 0xCAFE)
    llc.request(1, False, line_address(2, 9, 0x56))
    assert llc.banks[2].writebacks == 1
    assert llc.memory.read_line(address & ~63)[2] == 0xCAFE
    assert llc.request(1, False, address) == (False, 0xCAFE, "miss")


def check_ecc(llc):
    config = llc.config
    config.write(ECC_INJECT, INJECT_SINGLE | (1 << 4))
    llc.request(0, True, 0x0000_0108, 0x55)
    config.write(ECC_INJECT, INJECT_DOUBLE | (1 << 4))
    llc.request(0, True, 0x0000_0110, 0x66)
    config.write(ECC_INJECT, 0)
    assert llc.request(0, False, 0x0000_0108) == (False, 0x55, "hit")
    assert llc.request(0, False, 0x0000_0110) == (True, 0, "hit")
    assert llc.request(0, True, 0x0000_0110, 0x77, 0x01) == (True, 0, "refused")
    assert llc.request(0, False, 0x0000_0110) == (True, 0, "hit")
    assert llc.request(0, True, 0x0000_0118, 0x88)[0] is False
    assert llc.request(0, False, 0x0000_0118) == (False, 0x88, "hit")
    assert llc.request(0, False, 0x0000_0108)[1] == 0x55
    config.write(ECC_INJECT, INJECT_DOUBLE | (1 << 4))
    assert llc.request(0, True, 0x0040_0010, 0x99) == (False, 0, "miss")
    config.write(ECC_INJECT, 0)
    assert llc.request(0, False, 0x0040_0010) == (True, 0, "hit")
    assert llc.request(0, False, 0x0040_0018)[0], "a refill injects every word"


def check_tag_parity_clean(llc):
    bank = llc.banks[2]
    address = line_address(2, 3, 0x76)
    llc.config.write(ECC_INJECT, INJECT_PARITY | (1 << 6))
    first = llc.request(1, False, address)[1]
    llc.config.write(ECC_INJECT, 0)
    assert llc.request(1, False, address) == (False, first, "miss"), "a clean way with a bad tag is fetched again"
    assert bank.sets[3][1].valid and not bank.sets[3][1].parity_bad


def check_tag_parity_dirty(llc):
    bank = llc.banks[2]
    address = line_address(2, 3, 0x77)
    llc.request(4, False, line_address(2, 3, 0x10))
    llc.config.write(ECC_INJECT, INJECT_PARITY | (1 << 6))
    llc.request(0, True, address, 0x99)
    llc.config.write(ECC_INJECT, 0)
    assert llc.request(0, False, address) == (True, 0, "tag_parity")
    assert llc.request(0, False, line_address(2, 3, 0x78)) == (True, 0, "tag_parity")
    assert llc.request(4, True, line_address(2, 3, 0x10), 5) == (False, 0, "hit"), "another way still hits"
    assert llc.request(4, False, line_address(2, 3, 0x11))[2] == "tag_parity"
    assert bank.sets[3][0].valid and bank.sets[3][0].dirty and bank.writebacks == 0
    assert llc.request(0, False, line_address(2, 4, 0x77))[2] == "miss", "other sets are not touched"


def check_victim_double_error(llc):
    bank = llc.banks[1]
    address = line_address(1, 9, 0x31)
    llc.config.write(ECC_INJECT, INJECT_DOUBLE | (1 << 5))
    llc.request(3, True, address + 8, 0x44)
    llc.config.write(ECC_INJECT, 0)
    before = llc.memory.read_line(address)
    assert llc.request(3, False, line_address(1, 9, 0x32)) == (True, 0, "victim_error")
    assert bank.sets[9][3].valid and bank.sets[9][3].dirty and bank.sets[9][3].tag == 0x31
    assert bank.writebacks == 0 and llc.memory.read_line(address) == before
    assert llc.request(3, False, address + 8) == (True, 0, "hit"), "the bad word still reports"
    llc.config.write(ECC_INJECT, INJECT_SINGLE | (1 << 5))
    llc.request(3, True, line_address(1, 10, 0x31), 0x55)
    llc.config.write(ECC_INJECT, 0)
    assert llc.request(3, False, line_address(1, 10, 0x32))[0] is False
    assert llc.memory.read_line(line_address(1, 10, 0x31))[0] == 0x55, "single errors are corrected"


def check_budgets(llc):
    budgets = Budgets(llc.config)
    for _ in range(8):
        assert budgets.eligible(3, "miss")
        budgets.charge(3)
    assert not budgets.eligible(3, "miss") and budgets.eligible(3, "writeback")
    budgets.charge(3)
    assert budgets.left[3] == 0
    budgets.tick(255)
    assert budgets.left[3] == 0
    budgets.tick(1)
    assert budgets.left[3] == 8
    llc.config.write(BUDGET + 8 * 3, 2)
    llc.config.write(BUDGET_PERIOD, 16)
    budgets.charge(3)
    budgets.tick(255)
    assert budgets.left[3] == 7, "the running period keeps its length"
    budgets.tick(1)
    budgets.charge(3)
    budgets.tick(16)
    assert budgets.left[3] == 2


def check_scheduler_fairness(llc):
    generator = random.Random(7)
    for trial in range(200):
        budgets = Budgets(llc.config)
        budgets.left = [255] * REQUESTERS
        scheduler = Scheduler(budgets)
        scheduler.miss_pointer = [generator.randrange(8) for _ in range(BANKS)]
        scheduler.bank_pointer = generator.randrange(4)
        waiting = {0}
        passed = 0
        for _ in range(100):
            others = {r for r in range(1, 8) if generator.random() < 0.7}
            offers = [waiting | others if b == 0 else {generator.randrange(8)} for b in range(BANKS)]
            grant = scheduler.pick(offers, [set()] * BANKS)
            if grant[0] == 0 and grant[1] == 0:
                break
            if grant[0] == 0:
                passed += 1
        assert passed <= REQUESTERS - 1, f"trial {trial}: {passed} passed"


def check_miss_bound(llc):
    table = SlotTable.default()
    base = miss_bound(table, fill_lines=2)
    assert base["flits_ahead"] == 47 and base["rounds"] == 4
    assert base["worst"] == 1236, base["worst"]
    assert all(v == 1236 for v in base["bounds"].values())
    slow = miss_bound(table, fill_lines=2, read_latency=40, write_latency=40)
    assert slow["worst"] - base["worst"] == 5 * 45 + 4 * 45
    widths = [miss_bound(table, fill_lines=f)["worst"] for f in (1, 2, 3, 4)]
    assert widths == [1433, 1236, 1321, 1178], widths
    uneven = Config()
    uneven.write(8 * 4, encode_entry([6, 0, 2, 4]))
    uneven.write(SLOT_COMMIT, 0)
    uneven.wrap()
    other = miss_bound(uneven.active, fill_lines=2)
    assert other["bounds"][(4, 0)] - other["bounds"][(5, 0)] == 16
    close = Config()
    close.write(8 * 3, encode_entry([0, 5, 7, 1]))
    close.write(8 * 8, encode_entry([1, 2, 4, 6]))
    close.write(SLOT_COMMIT, 0)
    close.wrap()
    assert close.active.slots(0, 0) == [0, 3]
    assert close.active.gap(0, 0) == 16, "a slot 3 cycles after work is idle"


TESTS = [
    ("address map", check_decode),
    ("default slot table", check_default_table),
    ("slot table refusals", check_table_refusals),
    ("slot table commit", check_commit),
    ("register refusals", check_register_refusals),
    ("configuration space from other ports", check_config_space_is_memory),
    ("read after write", check_read_after_write),
    ("way partition and replacement", check_way_partition),
    ("write-back of a dirty victim", check_writeback),
    ("SEC-DED injection", check_ecc),
    ("tag parity in a clean way", check_tag_parity_clean),
    ("tag parity in a dirty way", check_tag_parity_dirty),
    ("victim read with a double error", check_victim_double_error),
    ("budgets", check_budgets),
    ("scheduler fairness per bank", check_scheduler_fairness),
    ("miss bound", check_miss_bound),
]


def self_test():
    passed = 0
    failed = 0
    for name, test in TESTS:
        try:
            test(OrdesaLlc())
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def print_bound(fill_lines, read_latency, write_latency):
    result = miss_bound(SlotTable.default(), fill_lines=fill_lines,
                        read_latency=read_latency, write_latency=write_latency)
    for key, value in result.items():
        if key != "bounds":
            print(f"{key} {value}")


def main(arguments):
    if arguments[:1] == ["--self-test"]:
        return 0 if self_test() else 1
    if arguments[:1] == ["--bound"] and len(arguments) == 4:
        print_bound(*(int(a) for a in arguments[1:]))
        return 0
    print("usage: ordesa_llc.py --self-test | --bound FILL_LINES D_R D_B", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
