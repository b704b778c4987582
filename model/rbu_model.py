"""Reference model of Thurso-RBU: hash, entries, lookup, copy and registers.

The model answers requests one at a time, in the order given, and finishes
each copy before the next request. Races between requests are the testbench's
business; the model gives the outcome of every serial order.
"""

MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
LINE = 64
PAGE_4K = 4096
MAX_BURST = 8
MAX_OBJECT_WORDS = 512
TRACKER_ENTRIES = 16
ID_VALUE = 0x52420001

# Entry states
EMPTY = 0
FREE = 1
COPYING = 2
FORWARDED = 3

# Response status
HEALED = 0
WON = 1
LOST = 2
SLOW = 3

# Request operations
CHECK = 0
CAS = 1

# AHB responses
OKAY = 0
ERROR = 1

# Register offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_HEAP_BASE = 0x00C
REG_BITMAP_DATA = (0x010, 0x014, 0x018, 0x01C)
REG_BITMAP_COMMIT = 0x020
REG_TABLE_DATA_LO = 0x030
REG_TABLE_DATA_HI = 0x034
REG_TABLE_CMD = 0x038
REG_TABLE_READ_LO = 0x040
REG_TABLE_READ_HI = 0x044
REG_WINDOW_BASE_LO = 0x050
REG_WINDOW_BASE_HI = 0x054
REG_WINDOW_LIMIT_LO = 0x058
REG_WINDOW_LIMIT_HI = 0x05C
REG_WINDOW_COMMIT = 0x060
REG_WINDOW_POINTER = (0x070, 0x078, 0x080, 0x088)
REG_ERROR_ADDR_LO = 0x090
REG_ERROR_INFO = 0x094
REG_COUNT = {
    "checks": 0x0A0,
    "healed": 0x0A4,
    "won": 0x0A8,
    "lost": 0x0AC,
    "slow": 0x0B0,
    "claims": 0x0B4,
    "copies": 0x0B8,
    "copy_errors": 0x0BC,
}
STATUS_COUNTER = {HEALED: "healed", WON: "won", LOST: "lost", SLOW: "slow"}


# Hash

def fold(tag):
    return (tag & 0x3FF) ^ ((tag >> 10) & 0x3FF) ^ ((tag >> 20) & 0x7)


def table_hash(key):
    """Tag and 10-bit index of a 33-bit key."""
    tag = (key >> 10) & ((1 << 23) - 1)
    return tag, (key & 0x3FF) ^ fold(tag)


def table_key(tag, index):
    """Inverse of the hash: the key that a tag stored at an index stands for."""
    return (tag << 10) | ((index ^ fold(tag)) & 0x3FF)


def bank_of(index):
    return index & 3


def row_of(index):
    return index >> 2


# Entries

def entry_pack(state, tag, payload):
    return (state << 62) | (tag << 39) | (payload & ((1 << 39) - 1))


def entry_unpack(value):
    return (value >> 62) & 3, (value >> 39) & ((1 << 23) - 1), value & ((1 << 39) - 1)


# References

def make_ref(heap_base, offset, color=0, high=0):
    return ((high & 0xFFF) << 52) | ((color & 0xF) << 48) | (heap_base << 36) | offset


def heal(ref, good_color, address):
    return (ref & (0xFFF << 52)) | ((good_color & 0xF) << 48) | (address & MASK48)


# LLC memory

def pattern_word(address):
    """Contents of an 8-byte word that no image sets, as the testbench's LLC has it."""
    return ((address * 0x9E3779B97F4A7C15) ^ 0x00C0FFEE00000000) & MASK64


class Memory:
    """Sparse LLC memory of 64-byte lines."""

    def __init__(self):
        self.lines = {}

    def line(self, line_address):
        if line_address not in self.lines:
            data = bytearray()
            for word in range(8):
                data += pattern_word(line_address + 8 * word).to_bytes(8, "little")
            self.lines[line_address] = data
        return self.lines[line_address]

    def read(self, address, length):
        data = bytearray()
        for byte in range(address, address + length):
            data.append(self.line(byte & ~(LINE - 1))[byte & (LINE - 1)])
        return bytes(data)

    def write(self, address, data):
        for index, value in enumerate(data):
            byte = address + index
            self.line(byte & ~(LINE - 1))[byte & (LINE - 1)] = value


def bursts(first_line, last_line):
    """INCR bursts of at most 8 lines that never cross 4 KiB: (address, beats)."""
    result = []
    line = first_line
    while line <= last_line:
        room = (PAGE_4K - (line & (PAGE_4K - 1))) // LINE
        beats = min(MAX_BURST, room, (last_line - line) // LINE + 1)
        result.append((line, beats))
        line += beats * LINE
    return result


def copy_plan(source, destination, words):
    """Read bursts, write bursts and the written lines of one copy.

    Each written line is (address, data, strobe): 64 bytes of data with the
    object's bytes in place and a 64-bit byte strobe.
    """
    length = 8 * words
    read = bursts(source & ~(LINE - 1), (source + length - 1) & ~(LINE - 1))
    first = destination & ~(LINE - 1)
    last = (destination + length - 1) & ~(LINE - 1)
    write = bursts(first, last)
    return read, write, first, last


def copy_lines(memory, source, destination, words):
    """The destination lines that a copy writes, from the source in memory."""
    _, _, first, last = copy_plan(source, destination, words)
    end = destination + 8 * words
    lines = []
    for line in range(first, last + LINE, LINE):
        data = bytearray(LINE)
        strobe = 0
        for byte in range(LINE):
            address = line + byte
            if destination <= address < end:
                strobe |= 1 << byte
                data[byte] = memory.read(source + address - destination, 1)[0]
        lines.append((line, bytes(data), strobe))
    return lines


class Window:
    def __init__(self, base=0, limit=0):
        self.base = base
        self.limit = limit
        self.pointer = base


class Unit:
    """Thurso-RBU as software and the cores see it, one request at a time."""

    def __init__(self):
        self.memory = Memory()
        self.bitmap = [0] * 256
        self.table = [[0, 0] for _ in range(1024)]
        self.windows = [Window() for _ in range(4)]
        self.copies = []
        self.reset_clk()

    def reset_clk(self):
        """rst_n: registers, counters and the enable clear; the macros keep
        their contents, which software must load again."""
        self.ctrl = 0
        self.heap_base = 0
        self.bitmap_stage = [0, 0, 0, 0]
        self.table_stage = [0, 0]
        self.table_cmd = 0
        self.table_refused = 0
        self.table_read = 0
        self.window_stage = [0, 0, 0, 0]
        self.error_address = 0
        self.error_info = 0
        self.counters = {name: 0 for name in REG_COUNT}
        self.fail_next_copy = None

    @property
    def enabled(self):
        return self.ctrl & 1

    @property
    def good_color(self):
        return (self.ctrl >> 4) & 0xF

    # Lookup

    def in_heap(self, address):
        return ((address >> 36) & 0xFFF) == self.heap_base

    def in_relocation_set(self, address):
        row = (address >> 28) & 0xFF
        bit = (address >> 21) & 0x7F
        return (self.bitmap[row] >> bit) & 1

    def find(self, key):
        """(index, entry number, state, payload) of the matching entry, or None."""
        tag, index = table_hash(key)
        for number in (0, 1):
            state, entry_tag, payload = entry_unpack(self.table[index][number])
            if state != EMPTY and entry_tag == tag:
                return index, number, state, payload
        return None

    def new_address(self, payload):
        return (self.heap_base << 36) | ((payload & ((1 << 33) - 1)) << 3)

    def request(self, op, ref, operand=0):
        """(status, response reference) of one request, answered in full."""
        self.counters["checks"] += 1
        status, result = self.lookup(op, ref, operand)
        self.counters[STATUS_COUNTER[status]] += 1
        return status, result

    def lookup(self, op, ref, operand):
        address = ref & MASK48
        slow = (SLOW, ref)
        if not self.enabled or op > CAS or address & 7:
            return slow
        if op == CHECK and not (self.in_heap(address) and self.in_relocation_set(address)):
            return HEALED, heal(ref, self.good_color, address)
        if op == CAS:
            if not (self.in_heap(address) and self.in_relocation_set(address)):
                return slow
            if not self.in_heap(operand & MASK48) or operand & 7:
                return slow
        key = (address >> 3) & ((1 << 33) - 1)
        found = self.find(key)
        if found is None:
            return slow
        index, number, state, payload = found
        tag = table_hash(key)[0]
        if state == FORWARDED:
            status = HEALED if op == CHECK else LOST
            return status, heal(ref, self.good_color, self.new_address(payload))
        if state == COPYING:
            raise ValueError("serial model never leaves an entry copying")
        if op == CAS:
            self.table[index][number] = entry_pack(FORWARDED, tag, (operand >> 3) & ((1 << 33) - 1))
            return WON, heal(ref, self.good_color, operand & MASK48)
        return self.claim(ref, index, number, tag, payload, address)

    def claim(self, ref, index, number, tag, size, source):
        window = self.windows[bank_of(index)]
        if size == 0 or size > MAX_OBJECT_WORDS or window.pointer + size > window.limit:
            return SLOW, ref
        destination_word = window.pointer
        window.pointer += size
        self.counters["claims"] += 1
        destination = (self.heap_base << 36) | (destination_word << 3)
        self.copies.append((source, destination, size))
        failure = self.fail_next_copy
        self.fail_next_copy = None
        if failure is None:
            for line, data, strobe in copy_lines(self.memory, source, destination, size):
                for byte in range(LINE):
                    if (strobe >> byte) & 1:
                        self.memory.write(line + byte, data[byte:byte + 1])
            self.table[index][number] = entry_pack(FORWARDED, tag, destination_word)
            self.counters["copies"] += 1
            return HEALED, heal(ref, self.good_color, destination)
        self.counters["copy_errors"] += 1
        if not (self.error_info >> 31) & 1:
            write, response, burst_address = failure(source, destination, size)
            self.error_address = burst_address & 0xFFFFFFFF
            self.error_info = (1 << 31) | (write << 18) | (response << 16) | (burst_address >> 32)
        return SLOW, ref

    def inject_copy_error(self, channel, beat, response):
        """Fail the next copy on its R beat or B response number beat."""
        def failure(source, destination, size):
            read, write, _, _ = copy_plan(source, destination, size)
            if channel == "R":
                count = 0
                for address, beats in read:
                    if count + beats > beat:
                        return 0, response, address
                    count += beats
                raise ValueError("the copy has fewer R beats")
            return 1, response, write[beat][0]
        self.fail_next_copy = failure

    # AHB table access

    def table_access(self, command):
        index = command & 0x3FF
        number = (command >> 10) & 1
        expected = (command >> 11) & 3
        self.table_cmd = command & 0x11FFF
        if (command >> 16) & 1:
            self.table_read = self.table[index][number]
            self.table_refused = 0
            return
        current = entry_unpack(self.table[index][number])[0]
        new = (self.table_stage[1] << 32) | self.table_stage[0]
        if current != expected or current == COPYING or entry_unpack(new)[0] == COPYING:
            self.table_refused = 1
            return
        self.table[index][number] = new
        self.table_refused = 0

    # Registers

    def status(self):
        return (self.ctrl & 1) | (self.table_refused << 2) | (((self.error_info >> 31) & 1) << 3)

    def ahb_read(self, offset):
        """(response, data) of a 32-bit read at a register offset."""
        if offset & 3:
            return ERROR, 0
        offset &= 0xFFF
        simple = {
            REG_ID: ID_VALUE,
            REG_CTRL: self.ctrl,
            REG_STATUS: self.status(),
            REG_HEAP_BASE: self.heap_base,
            REG_BITMAP_COMMIT: 0,
            REG_TABLE_DATA_LO: self.table_stage[0],
            REG_TABLE_DATA_HI: self.table_stage[1],
            REG_TABLE_CMD: self.table_cmd | (self.table_refused << 30),
            REG_TABLE_READ_LO: self.table_read & 0xFFFFFFFF,
            REG_TABLE_READ_HI: self.table_read >> 32,
            REG_WINDOW_BASE_LO: self.window_stage[0],
            REG_WINDOW_BASE_HI: self.window_stage[1],
            REG_WINDOW_LIMIT_LO: self.window_stage[2],
            REG_WINDOW_LIMIT_HI: self.window_stage[3],
            REG_WINDOW_COMMIT: 0,
            REG_ERROR_ADDR_LO: self.error_address,
            REG_ERROR_INFO: self.error_info,
        }
        for number, base in enumerate(REG_BITMAP_DATA):
            simple[base] = self.bitmap_stage[number]
        for bank, base in enumerate(REG_WINDOW_POINTER):
            simple[base] = self.windows[bank].pointer & 0xFFFFFFFF
            simple[base + 4] = self.windows[bank].pointer >> 32
        for name, base in REG_COUNT.items():
            simple[base] = self.counters[name] & 0xFFFFFFFF
        if offset not in simple:
            return ERROR, 0
        return OKAY, simple[offset]

    def ahb_write(self, offset, data):
        """Response of a 32-bit write at a register offset."""
        if offset & 3:
            return ERROR
        offset &= 0xFFF
        if self.ahb_read(offset)[0] == ERROR:
            return ERROR
        if offset == REG_CTRL:
            self.ctrl = data & 0xF1
        elif offset == REG_HEAP_BASE:
            self.heap_base = data & 0xFFF
        elif offset in REG_BITMAP_DATA:
            self.bitmap_stage[REG_BITMAP_DATA.index(offset)] = data
        elif offset == REG_BITMAP_COMMIT:
            row = data & 0xFF
            stage = self.bitmap_stage
            self.bitmap[row] = stage[0] | (stage[1] << 32) | (stage[2] << 64) | (stage[3] << 96)
        elif offset == REG_TABLE_DATA_LO:
            self.table_stage[0] = data
        elif offset == REG_TABLE_DATA_HI:
            self.table_stage[1] = data
        elif offset == REG_TABLE_CMD:
            self.table_access(data)
        elif offset in (REG_WINDOW_BASE_LO, REG_WINDOW_LIMIT_LO):
            self.window_stage[(offset - REG_WINDOW_BASE_LO) // 4] = data
        elif offset in (REG_WINDOW_BASE_HI, REG_WINDOW_LIMIT_HI):
            self.window_stage[(offset - REG_WINDOW_BASE_LO) // 4] = data & 1
        elif offset == REG_WINDOW_COMMIT:
            stage = self.window_stage
            window = self.windows[data & 3]
            window.base = stage[0] | (stage[1] << 32)
            window.limit = stage[2] | (stage[3] << 32)
            window.pointer = window.base
        elif offset == REG_ERROR_INFO:
            if (data >> 31) & 1:
                self.error_info = 0
                self.error_address = 0
        elif offset in REG_COUNT.values():
            for name, base in REG_COUNT.items():
                if base == offset:
                    self.counters[name] = 0
        return OKAY
