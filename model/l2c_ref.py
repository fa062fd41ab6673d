#!/usr/bin/env python3
"""Reference model of the L2 controller at its ports, one transaction at a time."""

import argparse
import os
import sys

MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1

UNCACHED = 0
PRIVATE = 1
COHERENT = 2
RESERVED = 3

STATUS = 0x00
FLUSH_CTRL = 0x04
FLUSH_BASE = 0x08
FLUSH_LIMIT = 0x0C
FLUSH_WINDOW = 0x10
MODE_INDEX = 0x14
MODE_DATA_LO = 0x18
MODE_DATA_HI = 0x1C
MODE_CMD = 0x20

BANKS = 4
SETS = 256
WAYS = 2


def memory_initial(row):
    """Contents of a 16-byte memory row never written, as the testbench's memory holds them."""
    low = ((row << 4) | 0x3) & MASK32
    hashed = (low * 0x9E3779B1) & MASK32
    return (hashed << 96) | ((~hashed & MASK32) << 64) | ((hashed ^ 0x5BD1E995) << 32) | (((row << 4) | 0xC) & MASK32)


def line_of(addr):
    return addr >> 5


def bank_of(addr):
    return (addr >> 5) & 0x3


def set_of(addr):
    return (addr >> 7) & 0xFF


def tag_of(addr):
    return addr >> 15


class Line:
    def __init__(self, tag, mode, rows):
        self.tag = tag
        self.mode = mode
        self.rows = list(rows)
        self.dirty = False
        self.presence = set()


class Controller:
    """Port behaviour: what each request returns, which snoops and memory writes it causes."""

    def __init__(self):
        self.memory = {}
        self.memory_writes = []
        self.memory_reads = []
        self.reset_core()

    # RESETS
    def reset_core(self):
        self.sets = [[[None, None] for _ in range(SETS)] for _ in range(BANKS)]
        self.replace = [[0] * SETS for _ in range(BANKS)]
        self.table = [0] * 512
        self.registers = {
            FLUSH_CTRL: 0,
            FLUSH_BASE: 0,
            FLUSH_LIMIT: 0xFFFFFFE0,
            FLUSH_WINDOW: 256,
            MODE_INDEX: 0,
            MODE_DATA_LO: 0,
            MODE_DATA_HI: 0,
        }
        self.flush_done = False

    def reset_reg(self):
        """The register side alone: nothing the core side holds changes."""

    # MEMORY
    def memory_row(self, row):
        return self.memory.get(row, memory_initial(row))

    def memory_write(self, addr, rows):
        for index, value in enumerate(rows):
            self.memory[(addr >> 4) + index] = value
        self.memory_writes.append((addr, len(rows)))

    def memory_line(self, addr):
        self.memory_reads.append(addr & ~0x1F)
        row = (addr & ~0x1F) >> 4
        return [self.memory_row(row), self.memory_row(row + 1)]

    # MODES
    def page_mode(self, addr):
        if addr >> 26:
            return UNCACHED
        page = (addr >> 12) & 0x3FFF
        return (self.table[page >> 5] >> (2 * (page & 0x1F))) & 0x3

    # CACHE
    def lookup(self, addr):
        bank, index, tag = bank_of(addr), set_of(addr), tag_of(addr)
        for way in range(WAYS):
            line = self.sets[bank][index][way]
            if line is not None and line.tag == tag:
                return way
        return None

    def touch(self, addr, way):
        self.replace[bank_of(addr)][set_of(addr)] = 1 - way

    def evict(self, addr, way, snoops):
        bank, index = bank_of(addr), set_of(addr)
        line = self.sets[bank][index][way]
        line_addr = (line.tag << 15) | (index << 7) | (bank << 5)
        if line.mode == COHERENT:
            snoops.extend((core, line_addr) for core in sorted(line.presence))
        if line.dirty:
            self.memory_write(line_addr, line.rows)
        self.sets[bank][index][way] = None

    def allocate(self, addr, mode, snoops):
        bank, index = bank_of(addr), set_of(addr)
        ways = self.sets[bank][index]
        if ways[0] is None:
            way = 0
        elif ways[1] is None:
            way = 1
        else:
            way = self.replace[bank][index]
            self.evict(addr, way, snoops)
        ways[way] = Line(tag_of(addr), mode, self.memory_line(addr))
        return way

    # CORE REQUESTS
    def read(self, core, addr):
        """Returns the two rows of the line and the snoops, as (core, line address)."""
        snoops = []
        way = self.lookup(addr)
        if way is None:
            mode = self.page_mode(addr)
            if mode in (UNCACHED, RESERVED):
                return self.memory_line(addr), snoops
            way = self.allocate(addr, mode, snoops)
        line = self.sets[bank_of(addr)][set_of(addr)][way]
        self.touch(addr, way)
        if line.mode == COHERENT:
            snoops.extend((other, addr & ~0x1F) for other in sorted(line.presence - {core}))
            line.presence = {core}
        return list(line.rows), snoops

    def write(self, core, addr, data):
        """Writes the 16 bytes of the row addr[4] selects. Returns the snoops."""
        snoops = []
        row = (addr >> 4) & 1
        way = self.lookup(addr)
        if way is None:
            mode = self.page_mode(addr)
            if mode in (UNCACHED, RESERVED):
                self.memory_write(addr & ~0xF, [data & MASK128])
                return snoops
            way = self.allocate(addr, mode, snoops)
        line = self.sets[bank_of(addr)][set_of(addr)][way]
        self.touch(addr, way)
        if line.mode == COHERENT:
            snoops.extend((other, addr & ~0x1F) for other in sorted(line.presence - {core}))
            line.presence &= {core}
        line.rows[row] = data & MASK128
        line.dirty = True
        return snoops

    # FLUSH
    def flush(self, base, limit, clean):
        """Writes back the region's dirty lines and invalidates them, and the clean ones with clean set."""
        snoops = []
        first, last = base >> 5, limit >> 5
        for bank in range(BANKS):
            for index in range(SETS):
                for way in range(WAYS):
                    line = self.sets[bank][index][way]
                    if line is None:
                        continue
                    line_addr = (line.tag << 15) | (index << 7) | (bank << 5)
                    if not first <= line_addr >> 5 <= last:
                        continue
                    if line.dirty or clean:
                        self.evict(line_addr, way, snoops)
        self.flush_done = True
        return snoops

    def cached(self, addr):
        return self.lookup(addr) is not None

    def presence(self, addr):
        way = self.lookup(addr)
        if way is None:
            return set()
        return set(self.sets[bank_of(addr)][set_of(addr)][way].presence)

    # REGISTERS
    def register_write(self, addr, value):
        value &= MASK32
        if addr == FLUSH_CTRL:
            self.registers[FLUSH_CTRL] = value & 0x2
            if value & 0x1:
                self.flush_done = False
                return self.flush(self.registers[FLUSH_BASE], self.registers[FLUSH_LIMIT], value & 0x2)
        elif addr in (FLUSH_BASE, FLUSH_LIMIT):
            self.registers[addr] = value & ~0x1F & MASK32
        elif addr in (FLUSH_WINDOW, MODE_INDEX):
            self.registers[addr] = value & 0x1FF
        elif addr in (MODE_DATA_LO, MODE_DATA_HI):
            self.registers[addr] = value
        elif addr == MODE_CMD:
            index = self.registers[MODE_INDEX]
            if value & 0x1:
                self.table[index] = (self.registers[MODE_DATA_HI] << 32) | self.registers[MODE_DATA_LO]
            elif value & 0x2:
                self.registers[MODE_DATA_LO] = self.table[index] & MASK32
                self.registers[MODE_DATA_HI] = self.table[index] >> 32
        return []

    def register_read(self, addr):
        if addr == STATUS:
            return 0x1 | (0x4 if self.flush_done else 0)
        if addr == FLUSH_CTRL:
            return self.registers[FLUSH_CTRL] & 0x2
        return self.registers.get(addr, 0)

    def window(self):
        """Sets per window as the walkers use it."""
        return min(max(self.registers[FLUSH_WINDOW], 1), 256)

    def set_page_mode(self, page, mode):
        row = self.table[page >> 5]
        shift = 2 * (page & 0x1F)
        self.register_write(MODE_INDEX, page >> 5)
        value = (row & ~(0x3 << shift)) | (mode << shift)
        self.register_write(MODE_DATA_LO, value & MASK32)
        self.register_write(MODE_DATA_HI, value >> 32)
        self.register_write(MODE_CMD, 0x1)


# DIRECTED CASES
def page_line(page, line):
    return page * 4096 + line * 32


def case_r1(model):
    """Two cores read one coherent line in consecutive slots, then a third writes it."""
    model.set_page_mode(0x60, COHERENT)
    line = page_line(0x60, 0)
    steps = []
    for core, op in ((2, "read"), (0, "read"), (1, "read"), (3, "write")):
        if op == "read":
            _, snoops = model.read(core, line)
        else:
            snoops = model.write(core, line, 0x1234)
        steps.append((core, op, line, snoops))
    return steps


def case_r10(model, clean):
    """Private page read by cores 0 and 1, made coherent and flushed, then core 1 writes."""
    page = 0x90
    line = page_line(page, 3)
    steps = []
    model.set_page_mode(page, PRIVATE)
    for core in (0, 1):
        _, snoops = model.read(core, line)
        steps.append((core, "read", line, snoops))
    model.set_page_mode(page, COHERENT)
    model.registers[FLUSH_BASE] = page_line(page, 0)
    model.registers[FLUSH_LIMIT] = page_line(page, 127)
    snoops = model.register_write(FLUSH_CTRL, 0x1 | (0x2 if clean else 0))
    steps.append((-1, "flush", line, snoops))
    _, snoops = model.read(0, line)
    steps.append((0, "read", line, snoops))
    snoops = model.write(1, line, 0xABCD)
    steps.append((1, "write", line, snoops))
    return steps


def snoop_counts(steps, line):
    counts = [0] * 4
    for _, _, _, snoops in steps:
        for core, addr in snoops:
            if addr == line:
                counts[core] += 1
    return counts


def write_cases(folder):
    """Writes the expected snoops of the R1 and R10 cases, as the testbench reads them."""
    r1 = case_r1(Controller())
    r10 = [case_r10(Controller(), clean) for clean in (False, True)]
    line_r1 = page_line(0x60, 0)
    line_r10 = page_line(0x90, 3)
    counts = [snoop_counts(r1[1:], line_r1)]
    counts += [snoop_counts(steps[-2:], line_r10) for steps in r10]

    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "review_snoops.hex")
    with open(path, "w") as handle:
        handle.write("// Generated by model/l2c_ref.py --cases tests/cases, do not edit.\n")
        handle.write("// Snoops of the case line seen by cores 0 to 3: R1, R10 without and with the clean bit.\n")
        for name, row in zip(("r1", "r10 without clean", "r10 with clean"), counts):
            handle.write("%s  // %s\n" % (" ".join("%02x" % count for count in row), name))
    return path


# SELF-TEST
class Checker:
    def __init__(self):
        self.count = 0
        self.failures = 0

    def equal(self, seen, expected, what):
        self.count += 1
        if seen != expected:
            self.failures += 1
            print("FAIL %s: %r, expected %r" % (what, seen, expected))


def selftest():
    check = Checker()

    # Miss, hit and the memory contents
    model = Controller()
    model.set_page_mode(0, PRIVATE)
    rows, snoops = model.read(0, 0x40)
    check.equal(rows, [memory_initial(4), memory_initial(5)], "read miss data")
    check.equal(len(model.memory_reads), 1, "read miss goes to memory")
    model.read(1, 0x40)
    check.equal(len(model.memory_reads), 1, "read hit stays in the cache")
    check.equal(snoops, [], "private read snoops")

    # Coherent presence
    model.set_page_mode(1, COHERENT)
    line = 0x1000
    model.read(0, line)
    _, snoops = model.read(1, line)
    check.equal(snoops, [(0, line)], "second reader snoops the first")
    check.equal(model.presence(line), {1}, "presence after two reads")
    snoops = model.write(2, line + 0x10, 7)
    check.equal(snoops, [(1, line)], "write snoops the holder")
    check.equal(model.presence(line), set(), "presence after another core's write")
    model.read(2, line)
    snoops = model.write(2, line, 9)
    check.equal(snoops, [], "own write keeps presence without a snoop")
    check.equal(model.presence(line), {2}, "writer keeps its presence")
    rows, _ = model.read(3, line)
    check.equal(rows, [9, 7], "merged rows")

    # Eviction writes the dirty victim back and snoops its holders.
    model = Controller()
    model.set_page_mode(0, COHERENT)
    model.set_page_mode(8, COHERENT)
    model.set_page_mode(16, COHERENT)
    first, second, third = page_line(0, 5), page_line(8, 5), page_line(16, 5)
    model.write(0, first, 0x11)
    model.read(1, first)
    model.read(0, second)
    _, snoops = model.read(0, third)
    check.equal(snoops, [(1, first)], "coherent victim snoops its holder")
    check.equal(model.memory_row(first >> 4), 0x11, "dirty victim written back")
    check.equal(model.cached(first), False, "victim gone")

    # Uncached and reserved
    model = Controller()
    model.set_page_mode(2, RESERVED)
    model.write(0, page_line(2, 1) + 0x10, 0x55)
    check.equal(model.memory_row((page_line(2, 1) >> 4) + 1), 0x55, "reserved write goes to memory")
    check.equal(model.cached(page_line(2, 1)), False, "reserved allocates nothing")
    model.write(0, 0x8000_0000, 0x66)
    check.equal(model.memory_row(0x8000_0000 >> 4), 0x66, "high address is uncached")

    # Flush of dirty lines, then of clean lines with the clean bit
    model = Controller()
    model.set_page_mode(0, PRIVATE)
    model.write(0, 0x20, 0xAA)
    model.read(1, 0x60)
    model.registers[FLUSH_BASE] = 0
    model.registers[FLUSH_LIMIT] = 0xFE0
    model.register_write(FLUSH_CTRL, 0x1)
    check.equal(model.memory_row(0x2), 0xAA, "flush writes back")
    check.equal(model.cached(0x20), False, "flushed line invalid")
    check.equal(model.cached(0x60), True, "clean line kept without the clean bit")
    model.register_write(FLUSH_CTRL, 0x3)
    check.equal(model.cached(0x60), False, "clean line dropped with the clean bit")
    check.equal(model.register_read(STATUS), 0x5, "STATUS after a flush")

    # Mode change without and with the clean bit
    for clean in (False, True):
        steps = case_r10(Controller(), clean)
        write_snoops = steps[-1][3]
        check.equal(write_snoops, [(0, page_line(0x90, 3))] if clean else [],
                    "R10 write snoops with clean bit %d" % clean)

    # Registers and the core reset
    model = Controller()
    check.equal(model.register_read(FLUSH_LIMIT), 0xFFFFFFE0, "FLUSH_LIMIT reset value")
    check.equal(model.register_read(FLUSH_WINDOW), 256, "FLUSH_WINDOW reset value")
    model.register_write(FLUSH_BASE, 0xFFFFFFFF)
    check.equal(model.register_read(FLUSH_BASE), 0xFFFFFFE0, "FLUSH_BASE low bits")
    check.equal(model.register_read(0x24), 0, "unlisted address")
    model.register_write(FLUSH_WINDOW, 0)
    check.equal(model.window(), 1, "window zero taken as 1")
    model.register_write(MODE_INDEX, 7)
    model.register_write(MODE_DATA_LO, 0x1234)
    model.register_write(MODE_CMD, 0x3)
    check.equal(model.table[7], 0x1234, "mode write with both bits")
    model.set_page_mode(0, PRIVATE)
    model.write(0, 0x20, 0xBB)
    model.reset_core()
    check.equal(model.table[0], 0, "table cleared by the core reset")
    check.equal(model.cached(0x20), False, "cache discarded by the core reset")
    rows, _ = model.read(0, 0x20)
    check.equal(rows[0], memory_initial(2), "dirty data lost by the core reset")

    if check.failures:
        print("l2c_ref selftest: FAIL (%d of %d checks)" % (check.failures, check.count))
        return 1
    print("l2c_ref selftest: PASS (%d checks)" % check.count)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--cases", metavar="FOLDER", help="write the directed cases' expected snoops")
    arguments = parser.parse_args()
    if arguments.cases:
        print(write_cases(arguments.cases))
    if arguments.selftest or not arguments.cases:
        return selftest()
    return 0


if __name__ == "__main__":
    sys.exit(main())
