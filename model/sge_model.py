from dataclasses import dataclass, field

import numpy as np

# PACKET CODES
MARKER = 0x5C6E
KIND_B_POINTERS = 1
KIND_B_INDEXES = 2
KIND_B_VALUES = 3
KIND_A_POINTERS = 4
KIND_A_WINDOW = 5
KIND_C_ROW = 8

STRUCTURE_KINDS = (KIND_B_POINTERS, KIND_B_INDEXES, KIND_B_VALUES, KIND_A_POINTERS)
COUNT_RANGE = {
    KIND_B_POINTERS: (1, 256),
    KIND_B_INDEXES: (1, 1024),
    KIND_B_VALUES: (1, 1024),
    KIND_A_POINTERS: (1, 256),
    KIND_A_WINDOW: (0, 512),
}

# ERROR BITS
ERROR_MARKER = 1 << 0
ERROR_KIND = 1 << 1
ERROR_COUNT = 1 << 2
ERROR_LENGTH = 1 << 3
ERROR_INDEX = 1 << 4
ERROR_POINTER = 1 << 5
ERROR_WINDOW = 1 << 6
ERROR_REFUSED = 1 << 7

# WINDOW CLASSES
CLASS_NONE = 0
CLASS_BALANCED = 1
CLASS_SPARSE = 2

MACS_PER_PAIR = 64
COLUMNS = 128
TILES = 4

# APB REGISTERS
# Word offsets in the 4 KB window. Address bits 1:0 are ignored.
ID_VALUE = 0x5C6E0103
REGISTERS = {
    0x000: "ID", 0x004: "CTRL", 0x008: "STATUS", 0x00C: "ERROR", 0x010: "PAIRS",
    0x014: "COMPUTE_CYCLES", 0x018: "BUSY_CYCLES", 0x01C: "WINDOWS",
    0x020: "STALL0", 0x024: "STALL1", 0x028: "STALL2", 0x02C: "STALL3",
}
SNAPSHOT_REGISTERS = tuple(REGISTERS[offset] for offset in range(0x008, 0x030, 4))


def ceil_div(value, divisor):
    return -(-value // divisor)


def required_length(kind, count):
    if kind in (KIND_B_POINTERS, KIND_A_POINTERS):
        return ceil_div(count, 8)
    if kind == KIND_B_INDEXES:
        return ceil_div(count, 32)
    if kind == KIND_B_VALUES:
        return ceil_div(count, 2)
    return ceil_div(count, 32) + ceil_div(count, 2)


# BLOCK FORMATS
def block_to_int(block):
    return int.from_bytes(np.asarray(block, dtype=np.int8).reshape(16).tobytes(), "little")


def int_to_block(value):
    raw = (value & ((1 << 128) - 1)).to_bytes(16, "little")
    return np.frombuffer(raw, dtype=np.int8).reshape(4, 4).copy()


def sum_block_beats(block):
    raw = np.asarray(block, dtype=np.int64).astype(np.int32).reshape(16).tobytes()
    return int.from_bytes(raw[:32], "little"), int.from_bytes(raw[32:], "little")


def pack_fields(values, width, per_beat):
    beats = []
    mask = (1 << width) - 1
    for first in range(0, len(values), per_beat):
        word = 0
        for position, value in enumerate(values[first:first + per_beat]):
            word |= (value & mask) << (width * position)
        beats.append(word)
    return beats


# INPUT PACKETS
@dataclass
class Beat:
    data: int
    last: bool
    window_end: bool = False      # last beat of a window packet that computes
    window_class: int = CLASS_NONE
    gap: int = 0                  # idle cycles ahead of the beat


def header_word(kind, length, count, window=0, marker=MARKER, reserved=0):
    return (marker | (kind << 16) | (reserved << 20) | (length << 32) | (count << 48)
            | (window << 64))


def packet(header, payload):
    words = [header] + list(payload)
    return [Beat(word, index == len(words) - 1) for index, word in enumerate(words)]


def pointer_packet(kind, pointers):
    words = [(start & 0xFFFF) | ((count & 0xFFFF) << 16) for start, count in pointers]
    payload = pack_fields(words, 32, 8)
    return packet(header_word(kind, len(payload), len(pointers)), payload)


def b_index_packet(indexes):
    payload = pack_fields(indexes, 8, 32)
    return packet(header_word(KIND_B_INDEXES, len(payload), len(indexes)), payload)


def b_value_packet(blocks):
    payload = pack_fields([block_to_int(block) for block in blocks], 128, 2)
    return packet(header_word(KIND_B_VALUES, len(payload), len(blocks)), payload)


def window_packet(window, indexes, blocks):
    payload = pack_fields(indexes, 8, 32) + pack_fields([block_to_int(b) for b in blocks], 128, 2)
    return packet(header_word(KIND_A_WINDOW, len(payload), len(indexes), window), payload)


# MATRICES
@dataclass
class Job:
    """Block-CSR operands: each row is a list of (column, 4x4 INT8 block)."""

    a_rows: list
    b_rows: list
    a_base: int = 0

    def b_pointers(self):
        pointers = []
        start = 0
        for row in self.b_rows:
            pointers.append((start, len(row)))
            start += len(row)
        return pointers

    def a_pointers(self):
        pointers = []
        start = self.a_base
        for row in self.a_rows:
            pointers.append((start, len(row)))
            start += len(row)
        return pointers

    def b_packets(self):
        flat = [entry for row in self.b_rows for entry in row]
        return (pointer_packet(KIND_B_POINTERS, self.b_pointers())
                + b_index_packet([column for column, _ in flat])
                + b_value_packet([block for _, block in flat]))

    def a_pointer_packet(self):
        return pointer_packet(KIND_A_POINTERS, self.a_pointers())

    def window_packet(self, window):
        rows = self.a_rows[4 * window:4 * window + 4]
        flat = [entry for row in rows for entry in row]
        return window_packet(window, [k for k, _ in flat], [block for _, block in flat])

    def load_packets(self):
        return self.b_packets() + self.a_pointer_packet()

    def window_pairs(self, window):
        return sum(len(self.b_rows[k]) for row in self.a_rows[4 * window:4 * window + 4]
                   for k, _ in row)


# ENGINE
@dataclass
class OutputBeat:
    data: int
    last: bool
    window_first: bool = False
    window_last: bool = False
    window_class: int = CLASS_NONE


@dataclass
class WindowResult:
    window: int
    pairs: int
    window_class: int
    tile_pairs: list


@dataclass
class Engine:
    """Packet checks, resident structures and per-window compute."""

    error: int = 0
    valid: dict = field(default_factory=lambda: {kind: False for kind in STRUCTURE_KINDS})
    b_pointers: list = field(default_factory=list)
    b_row_count: int = 0
    b_indexes: list = field(default_factory=lambda: [0] * 1024)
    b_values: list = field(default_factory=lambda: [np.zeros((4, 4), np.int8)] * 1024)
    a_pointers: list = field(default_factory=list)
    a_row_count: int = 0
    output: list = field(default_factory=list)
    windows: list = field(default_factory=list)

    def status_flags(self):
        return sum(1 << bit for bit, kind in enumerate(STRUCTURE_KINDS) if self.valid[kind])

    def run(self, beats):
        chunk = []
        for beat in beats:
            chunk.append(beat)
            if beat.last:
                self.take_packet(chunk)
                chunk = []
        return chunk

    def take_packet(self, beats):
        header = beats[0].data
        payload = [beat.data for beat in beats[1:]]
        if header & 0xFFFF != MARKER:
            self.error |= ERROR_MARKER
            return
        kind = (header >> 16) & 0xF
        if kind not in COUNT_RANGE:
            self.error |= ERROR_KIND
            return
        if kind in self.valid:
            self.valid[kind] = False
        length = (header >> 32) & 0xFFFF
        count = (header >> 48) & 0xFFFF
        low, high = COUNT_RANGE[kind]
        if not low <= count <= high:
            self.error |= ERROR_COUNT
            return
        if length != required_length(kind, count) or len(payload) != length:
            self.error |= ERROR_LENGTH
            return
        if kind == KIND_A_WINDOW:
            self.take_window(header, payload, count, beats[-1])
        else:
            self.take_structure(kind, payload, count)

    def take_structure(self, kind, payload, count):
        if kind in (KIND_B_POINTERS, KIND_A_POINTERS):
            words = [(payload[n // 8] >> (32 * (n % 8))) & 0xFFFFFFFF for n in range(count)]
            pointers = [(word & 0xFFFF, word >> 16) for word in words]
            if kind == KIND_B_POINTERS:
                bad = any(c > 128 or s + c > 1024 for s, c in pointers)
            else:
                bad = any(c > 256 or s + c > 65535 for s, c in pointers)
            if bad:
                self.error |= ERROR_POINTER
                return
            if kind == KIND_B_POINTERS:
                self.b_pointers, self.b_row_count = pointers, count
            else:
                self.a_pointers, self.a_row_count = pointers, count
        elif kind == KIND_B_INDEXES:
            indexes = [(payload[n // 32] >> (8 * (n % 32))) & 0xFF for n in range(count)]
            if any(index >= COLUMNS for index in indexes):
                self.error |= ERROR_INDEX
                return
            self.b_indexes = indexes + self.b_indexes[count:]
        else:
            blocks = [int_to_block(payload[n // 2] >> (128 * (n % 2))) for n in range(count)]
            self.b_values = blocks + self.b_values[count:]
        self.valid[kind] = True

    def take_window(self, header, payload, count, last_beat):
        window = (header >> 64) & 0xFF
        index_beats = ceil_div(count, 32)
        indexes = [(payload[n // 32] >> (8 * (n % 32))) & 0xFF for n in range(count)]
        blocks = [int_to_block(payload[index_beats + n // 2] >> (128 * (n % 2)))
                  for n in range(count)]
        if any(k >= self.b_row_count for k in indexes):
            self.error |= ERROR_INDEX
            return
        if not all(self.valid.values()) or 4 * window >= self.a_row_count:
            self.error |= ERROR_WINDOW
            return

        # pointer check at compute start
        rows = [4 * window + r for r in range(4)]
        base = self.a_pointers[rows[0]][0]
        for row in rows:
            if row < self.a_row_count:
                start, length = self.a_pointers[row]
                if length and (start < base or start - base + length > count):
                    self.error |= ERROR_REFUSED
                    return
        self.compute(window, rows, base, indexes, blocks, last_beat.window_class)

    def compute(self, window, rows, base, indexes, blocks, window_class):
        pairs = 0
        tile_pairs = [0] * TILES
        first_beat = len(self.output)
        for row in rows:
            sums = {}
            if row < self.a_row_count and self.a_pointers[row][1]:
                start, length = self.a_pointers[row]
                for position in range(start - base, start - base + length):
                    k = indexes[position]
                    a_block = blocks[position].astype(np.int64)
                    b_start, b_count = self.b_pointers[k]
                    for b_address in range(b_start, b_start + b_count):
                        column = self.b_indexes[b_address]
                        product = a_block @ self.b_values[b_address].astype(np.int64)
                        sums[column] = sums.get(column, 0) + product
                        pairs += 1
                        tile_pairs[column % TILES] += 1
            self.emit_row(row, sums)
        self.output[first_beat].window_first = True
        self.output[first_beat].window_class = window_class
        self.output[-1].window_last = True
        self.windows.append(WindowResult(window, pairs, window_class, tile_pairs))

    def emit_row(self, row, sums):
        columns = sorted(sums)
        bitmap = sum(1 << column for column in columns)
        header = (MARKER | (KIND_C_ROW << 16) | ((2 * len(columns)) << 32)
                  | (len(columns) << 48) | ((row & 0xFF) << 64) | (bitmap << 128))
        words = [header]
        for column in columns:
            words.extend(sum_block_beats(sums[column]))
        for index, word in enumerate(words):
            self.output.append(OutputBeat(word, index == len(words) - 1))


# APB ACCESS
@dataclass
class ApbAnswer:
    error: bool                   # apb_pslverr
    data: int = None              # read data where the map fixes it, else the register's value
    effect: bool = False          # a CTRL write that reaches the core


def apb_answer(address, write, event_pending=False, copy_valid=True):
    """Answer to one access, decided in its setup phase. Unmapped and refused accesses have
    no effect, and only a CTRL write that completes without error has one."""
    name = REGISTERS.get(address & 0xFFC)
    if name is None:
        return ApbAnswer(True, None if write else 0)
    if name == "ID":
        return ApbAnswer(False, None if write else ID_VALUE)
    if not write and name in SNAPSHOT_REGISTERS and not copy_valid:
        return ApbAnswer(True, 0)
    if event_pending:
        return ApbAnswer(True)
    return ApbAnswer(False, effect=bool(write) and name == "CTRL")


# GENERATOR
def random_block(rng, low=-128, high=127):
    return rng.integers(low, high + 1, size=(4, 4)).astype(np.int8)


def pick_columns(rng, length, balance):
    """Block columns of one B row: tiles in turn, random, or piled on one tile."""
    if balance == "balanced":
        # whole groups of four columns, so ascending order visits the tiles in turn
        groups = rng.choice(COLUMNS // TILES, size=length // TILES, replace=False)
        return sorted(int(TILES * group + tile) for group in groups for tile in range(TILES))
    if balance == "uneven":
        favoured = int(rng.integers(TILES))
        weights = np.where(np.arange(COLUMNS) % TILES == favoured, 6.0, 1.0)
        weights /= weights.sum()
        return sorted(int(c) for c in rng.choice(COLUMNS, size=length, replace=False, p=weights))
    return sorted(int(c) for c in rng.choice(COLUMNS, size=length, replace=False))


def random_b(rng, rows, length_range, empty=0.0, balance="random", values=(-128, 127),
             total=1024):
    b_rows = []
    for _ in range(rows):
        length = int(rng.integers(length_range[0], length_range[1] + 1))
        if rng.random() < empty:
            length = 0
        if balance == "balanced":
            length -= length % TILES
        b_rows.append([(c, random_block(rng, *values)) for c in pick_columns(rng, length, balance)])
    while sum(len(row) for row in b_rows) > total:
        longest = max(range(rows), key=lambda n: len(b_rows[n]))
        b_rows[longest].pop()
    return b_rows


def random_a_rows(rng, rows, k_range, length_range, empty=0.0, share=0.0, shuffle=False,
                  values=(-128, 127)):
    """A block rows drawn window by window, with rows of a window sharing k at a given rate."""
    a_rows = []
    low, high = k_range
    for first in range(0, rows, 4):
        shared = sorted(int(k) for k in rng.choice(np.arange(low, high), replace=False,
                                                   size=int(rng.integers(*length_range, endpoint=True))))
        for _ in range(min(4, rows - first)):
            if rng.random() < empty:
                a_rows.append([])
                continue
            if rng.random() < share:
                ks = list(shared)
            else:
                size = int(rng.integers(*length_range, endpoint=True))
                ks = sorted(int(k) for k in rng.choice(np.arange(low, high), size=size,
                                                       replace=False))
            if shuffle:
                ks = [int(k) for k in rng.permutation(ks)]
            a_rows.append([(k, random_block(rng, *values)) for k in ks])
    return a_rows


def run_engine(beats):
    engine = Engine()
    leftover = engine.run(beats)
    if leftover:
        raise ValueError("stream ends inside a packet")
    return engine
