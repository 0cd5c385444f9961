# ============================================================================
# shehnai_model.py   Reference model of the ROB, LSQ and fault log
# ============================================================================
"""Transaction-level reference model of Shehnai-ROB.

The model follows the specification's rules, not its cycle timing: a call
is one transaction (a group accepted, a set port, one cycle of the commit
loop, a store search, a drain, a classification). A testbench drives the
same transactions and compares the block's ports against the results.
"""

from __future__ import annotations

from dataclasses import dataclass, field
from enum import IntEnum

# ============================================================================
# Sizes and codes
# ============================================================================

ROB_ROWS = 64
ROB_SLOTS = 8
ROB_ENTRIES = ROB_ROWS * ROB_SLOTS
LOWER_ROWS = 32
LQ_DEPTH_DEFAULT = 51
LQ_DEPTH_MAX = 96
SQ_DEPTH_MAX = 64
LQ_RECORD_BASE = 512
SQ_RECORD_BASE = 608
PC_MASK = (1 << 48) - 1
DATA_MASK = (1 << 64) - 1

EXC_NONE = 0
EXC_ORDERING = 30
EXC_FAULT = 31

STAMP_BITS = 14
STAMP_RANGE = 1 << STAMP_BITS
COUNT_MAX = 31
FAULT_WORDS = 256


class FaultClass(IntEnum):
    NONE = 0
    TRANSIENT = 1
    INTERMITTENT = 2
    PERMANENT = 3


def sq_depth(lq_depth: int) -> int:
    return 2 * lq_depth // 3


def rob_index(row: int, slot: int) -> int:
    return row * ROB_SLOTS + slot


def parity(value: int) -> int:
    return bin(value).count("1") & 1


# ============================================================================
# Payload word
# ============================================================================

PAYLOAD_PARITY_FIELDS = ((0, 8), (8, 8), (16, 8), (24, 8), (32, 9))


@dataclass
class Uop:
    is_load: bool = False
    is_store: bool = False
    exc_code: int = EXC_NONE
    next_offset: int = 0
    dst_tag: int = 0
    prev_tag: int = 0
    arch_dst: int = 0
    has_dst: bool = False
    last_of_group: bool = False


def payload_pack(uop: Uop) -> int:
    word = (uop.dst_tag & 0xFF)
    word |= (uop.prev_tag & 0xFF) << 8
    word |= (uop.arch_dst & 0x3F) << 16
    word |= (uop.next_offset & 0xFFF) << 22
    word |= (uop.exc_code & 0x1F) << 34
    word |= int(uop.last_of_group) << 39
    word |= int(uop.has_dst) << 40
    for bit, (low, width) in enumerate(PAYLOAD_PARITY_FIELDS):
        word |= parity((word >> low) & ((1 << width) - 1)) << (41 + bit)
    return word


def payload_unpack(word: int) -> Uop:
    return Uop(
        dst_tag=word & 0xFF,
        prev_tag=(word >> 8) & 0xFF,
        arch_dst=(word >> 16) & 0x3F,
        next_offset=(word >> 22) & 0xFFF,
        exc_code=(word >> 34) & 0x1F,
        last_of_group=bool((word >> 39) & 1),
        has_dst=bool((word >> 40) & 1),
    )


def payload_parity_ok(word: int) -> bool:
    for bit, (low, width) in enumerate(PAYLOAD_PARITY_FIELDS):
        if parity((word >> low) & ((1 << width) - 1)) != (word >> (41 + bit)) & 1:
            return False
    return True


# ============================================================================
# Fault records
# ============================================================================


@dataclass
class Record:
    count: int = 0
    stamp: int = 0
    state: int = FaultClass.NONE

    def pack(self) -> int:
        return (self.count & 0x1F) | ((self.stamp & 0x3FFF) << 5) | ((self.state & 0x3) << 19)

    @staticmethod
    def unpack(value: int) -> Record:
        return Record(value & 0x1F, (value >> 5) & 0x3FFF, (value >> 19) & 0x3)


def record_location(record: int) -> tuple[int, int, int]:
    """Macro, word address within it, and position of a record."""
    word = record // 3
    return word // 128, word % 128, record % 3


def word_pack(records: list[Record]) -> int:
    word = 0
    for position, record in enumerate(records):
        word |= record.pack() << (21 * position)
    return word | (parity(word) << 63)


def word_unpack(word: int) -> list[Record]:
    """A word with bad parity reads as three empty records."""
    if parity(word & ((1 << 63) - 1)) != (word >> 63) & 1:
        return [Record(), Record(), Record()]
    return [Record.unpack((word >> (21 * position)) & 0x1FFFFF) for position in range(3)]


def classify(record: Record, now: int, window: int, threshold: int) -> tuple[FaultClass, Record]:
    """Class of a fault at timestamp now, and the record written back."""
    age = (now - record.stamp) % STAMP_RANGE
    if record.state == FaultClass.NONE or age >= window:
        fault_class = FaultClass.TRANSIENT
    elif record.count < threshold:
        fault_class = FaultClass.INTERMITTENT
    else:
        fault_class = FaultClass.PERMANENT
    written = Record(min(record.count + 1, COUNT_MAX), now % STAMP_RANGE, fault_class)
    return fault_class, written


# ============================================================================
# Disable bits
# ============================================================================


class DisableBits:
    """Disable bits of every ROB, LQ and SQ entry, addressed by record index."""

    def __init__(self) -> None:
        self.rob = [False] * ROB_ENTRIES
        self.lq = [False] * LQ_DEPTH_MAX
        self.sq = [False] * SQ_DEPTH_MAX

    def _array(self, record: int) -> tuple[list[bool], int]:
        if record < LQ_RECORD_BASE:
            return self.rob, record
        if record < SQ_RECORD_BASE:
            return self.lq, record - LQ_RECORD_BASE
        return self.sq, record - SQ_RECORD_BASE

    def get(self, record: int) -> bool:
        array, index = self._array(record)
        return array[index]

    def set(self, record: int, value: bool) -> None:
        array, index = self._array(record)
        array[index] = value

    # Register words: ROB_DISABLE 0..15, LQ_DISABLE 0..2, SQ_DISABLE 0..1
    def read_word(self, array: str, word: int) -> int:
        bits = getattr(self, array)
        value = 0
        for bit in range(32):
            if 32 * word + bit < len(bits) and bits[32 * word + bit]:
                value |= 1 << bit
        return value

    def write_word(self, array: str, word: int, value: int, classified: frozenset[int] = frozenset()) -> None:
        """Register write; records classified in the same cycle keep their bit set."""
        bits = getattr(self, array)
        base = {"rob": 0, "lq": LQ_RECORD_BASE, "sq": SQ_RECORD_BASE}[array]
        for bit in range(32):
            index = 32 * word + bit
            if index < len(bits):
                bits[index] = bool((value >> bit) & 1) or (base + index) in classified


# ============================================================================
# Fault log
# ============================================================================


@dataclass
class Classification:
    record: int
    fault_class: FaultClass
    disabled: bool


class FaultLog:
    """Fault records in 256 words, classification, and the periodic sweep."""

    def __init__(self, disable: DisableBits | None = None) -> None:
        self.disable = disable if disable is not None else DisableBits()
        self.window = 0x0400
        self.threshold = 15
        self.sweep_period = 0x1000
        self.tick_divider = 0x03FF
        self.reset()

    def reset(self) -> None:
        self.words = [word_pack([Record()] * 3)] * FAULT_WORDS
        self.timestamp = 0
        self.cycles = 0
        self.last_fault: Classification | None = None
        self.fault_count = 0

    def tick_cycles(self, cycles: int) -> None:
        """Advance the timestamp by whole core cycles."""
        total = self.cycles + cycles
        ticks, self.cycles = divmod(total, self.tick_divider + 1)
        self.timestamp = (self.timestamp + ticks) % STAMP_RANGE

    def read(self, record: int) -> Record:
        return word_unpack(self.words[record // 3])[record % 3]

    def write(self, record: int, value: Record) -> None:
        records = word_unpack(self.words[record // 3])
        records[record % 3] = value
        self.words[record // 3] = word_pack(records)

    def classify(self, record: int, now: int | None = None) -> Classification:
        now = self.timestamp if now is None else now
        fault_class, written = classify(self.read(record), now, self.window, self.threshold)
        self.write(record, written)
        disabled = fault_class in (FaultClass.INTERMITTENT, FaultClass.PERMANENT)
        if disabled:
            self.disable.set(record, True)
        self.last_fault = Classification(record, fault_class, disabled)
        self.fault_count += 1
        return self.last_fault

    def sweep(self, now: int | None = None) -> list[int]:
        """Walk every record; return the records whose disable bit was lifted."""
        now = self.timestamp if now is None else now
        lifted = []
        for word in range(FAULT_WORDS):
            records = word_unpack(self.words[word])
            for position, record in enumerate(records):
                index = 3 * word + position
                was_intermittent = record.state == FaultClass.INTERMITTENT
                age = (now - record.stamp) % STAMP_RANGE
                if record.state != FaultClass.PERMANENT and age >= self.window:
                    records[position] = Record()
                else:
                    record.count = 0
                    if was_intermittent:
                        record.state = FaultClass.TRANSIENT
                if was_intermittent:
                    self.disable.set(index, False)
                    lifted.append(index)
            self.words[word] = word_pack(records)
        return lifted


# ============================================================================
# Reorder buffer
# ============================================================================


@dataclass
class Entry:
    valid: bool = False
    complete: bool = False
    exc: bool = False
    uop: Uop | None = None
    starts_group: bool = False
    set_code: int = EXC_NONE          # last code from a set port, 0 for none
    set_record: int = 0
    payload_fault: bool = False


@dataclass
class Row:
    allocated: bool = False
    group_pc: int = 0
    done: int = 0                     # slots retired or passed over
    entries: list[Entry] = field(default_factory=lambda: [Entry() for _ in range(ROB_SLOTS)])


@dataclass
class CommitResult:
    row: int
    retired: int = 0                  # cmt_valid mask
    stop: int | None = None           # ROB index where commit stopped on an exception
    row_freed: bool = False


@dataclass
class CommitException:
    code: int
    rob_idx: int
    record: int
    fault_class: FaultClass
    restart_pc: int


# Same-cycle exception priority on one entry, lowest first
PORT_RANK = {**{f"wb{p}": p for p in range(6)}, "ord0": 6, "ord1": 7, "lsq_fault": 8}


@dataclass
class Set:
    rob_idx: int
    port: str = "wb0"
    exc_code: int = EXC_NONE          # nonzero sets the exception bit
    record: int = 0
    complete: bool = True


class Rob:
    """Allocation, set ports, commit loop, exceptions and flush of the ROB."""

    def __init__(self, disable: DisableBits | None = None, full_window: bool = False) -> None:
        self.disable = disable if disable is not None else DisableBits()
        self.upper_allowed = full_window
        self.reset()

    def reset(self) -> None:
        self.rows = [Row() for _ in range(ROB_ROWS)]
        self.head = 0
        self.tail = 0
        self.wrap_half = False
        self.last_retired_offset = 0

    # ------------------------------------------------------------------------
    # Row order
    # ------------------------------------------------------------------------
    def _alloc_next(self, row: int) -> int:
        if row == ROB_ROWS - 1 or (row == LOWER_ROWS - 1 and not self.upper_allowed):
            return 0
        return row + 1

    def _head_next(self, row: int) -> int:
        if row == ROB_ROWS - 1 or (row == LOWER_ROWS - 1 and self.wrap_half):
            return 0
        return row + 1

    def _advance_tail(self, row: int) -> int:
        following = self._alloc_next(row)
        if following == 0:
            self.wrap_half = row == LOWER_ROWS - 1
        return following

    def _open(self, row: int) -> bool:
        return self.upper_allowed or row < LOWER_ROWS

    def _enabled(self, row: int) -> list[int]:
        return [slot for slot in range(ROB_SLOTS) if not self.disable.rob[rob_index(row, slot)]]

    def empty(self) -> bool:
        return not any(row.allocated for row in self.rows)

    def upper_idle(self) -> bool:
        return not any(self.rows[row].allocated for row in range(LOWER_ROWS, ROB_ROWS))

    # ------------------------------------------------------------------------
    # Allocation
    # ------------------------------------------------------------------------
    def offer(self) -> list[int] | None:
        """ROB indices the next group takes, allocating too-small rows empty."""
        for _ in range(ROB_ROWS):
            first = self.tail
            second = self._alloc_next(first)
            if not (self._open(first) and self._open(second)):
                return None
            if self.rows[first].allocated or self.rows[second].allocated:
                return None
            slots = [rob_index(first, s) for s in self._enabled(first)]
            slots += [rob_index(second, s) for s in self._enabled(second)]
            if len(slots) >= ROB_SLOTS:
                return slots[:ROB_SLOTS]
            self.rows[first] = Row(allocated=True)
            self.tail = self._advance_tail(first)
        return None

    def dispatch(self, pc: int, uops: list[Uop]) -> list[int]:
        """Accept a group; return the ROB index of each micro-op."""
        assert 1 <= len(uops) <= ROB_SLOTS
        indices = self.offer()
        assert indices is not None, "dispatch while no offer is valid"
        indices = indices[: len(uops)]
        first = self.tail
        rows = sorted({index // ROB_SLOTS for index in indices}, key=lambda r: r != first)
        for row in rows:
            self.rows[row] = Row(allocated=True, group_pc=pc & PC_MASK)
        for position, (index, uop) in enumerate(zip(indices, uops)):
            entry = self.rows[index // ROB_SLOTS].entries[index % ROB_SLOTS]
            entry.valid = True
            entry.uop = uop
            entry.starts_group = position == 0
            entry.complete = uop.exc_code != EXC_NONE
            entry.exc = uop.exc_code != EXC_NONE
        self.tail = self._advance_tail(first)
        if len(rows) == 2:
            self.tail = self._advance_tail(self.tail)
        return indices

    def set_window(self, full: bool) -> None:
        self.upper_allowed = full

    def move_pointers_to_zero(self) -> bool:
        """Power-down step: an empty ROB with its pointers in rows 32 to 63 moves to row 0."""
        if self.empty() and self.tail >= LOWER_ROWS and not self.upper_allowed:
            self.head = self.tail = 0
            return True
        return False

    # ------------------------------------------------------------------------
    # Set ports
    # ------------------------------------------------------------------------
    def entry(self, rob_idx: int) -> Entry:
        return self.rows[rob_idx // ROB_SLOTS].entries[rob_idx % ROB_SLOTS]

    def apply_sets(self, sets: list[Set]) -> None:
        """Sets presented in one cycle; a set to an entry that is not valid is dropped."""
        for item in sorted(sets, key=lambda s: -PORT_RANK[s.port]):
            entry = self.entry(item.rob_idx)
            if not entry.valid:
                continue
            if item.complete:
                entry.complete = True
            if item.exc_code != EXC_NONE:
                entry.exc = True
                entry.set_code = item.exc_code
                entry.set_record = item.record

    def set(self, rob_idx: int, exc_code: int = EXC_NONE, record: int = 0, complete: bool = True) -> None:
        self.apply_sets([Set(rob_idx, "wb0", exc_code, record, complete)])

    def payload_fault(self, rob_idx: int) -> None:
        """The payload word of this entry failed its parity check."""
        if self.entry(rob_idx).valid:
            self.entry(rob_idx).payload_fault = True

    def _age(self, rob_idx: int) -> int:
        """Program-order distance from the head's first slot."""
        row, slot = divmod(rob_idx, ROB_SLOTS)
        distance, current = 0, self.head
        while current != row:
            current = self._head_next(current)
            distance += 1
            if distance > ROB_ROWS:
                return ROB_ENTRIES + 1
        return distance * ROB_SLOTS + slot

    def exception_location(self) -> tuple[int, int, int] | None:
        """ROB index, code and record of the oldest exception set by a port."""
        best = None
        for row_index, row in enumerate(self.rows):
            if not row.allocated:
                continue
            for slot, entry in enumerate(row.entries):
                if entry.valid and entry.set_code != EXC_NONE and not (row.done >> slot) & 1:
                    index = rob_index(row_index, slot)
                    if best is None or self._age(index) < self._age(best):
                        best = index
        if best is None:
            return None
        return best, self.entry(best).set_code, self.entry(best).set_record

    # ------------------------------------------------------------------------
    # Commit loop
    # ------------------------------------------------------------------------
    def commit(self) -> CommitResult:
        """One cycle of the commit loop."""
        head = self.head
        row = self.rows[head]
        result = CommitResult(row=head)
        if not row.allocated:
            return result
        for slot in range(ROB_SLOTS):
            if (row.done >> slot) & 1:
                continue
            entry = row.entries[slot]
            if not entry.valid:
                row.done |= 1 << slot
                continue
            if entry.payload_fault or entry.exc:
                result.stop = rob_index(head, slot)
                break
            if not entry.complete:
                break
            row.done |= 1 << slot
            result.retired |= 1 << slot
            self.last_retired_offset = entry.uop.next_offset if entry.uop else 0
        if row.done == (1 << ROB_SLOTS) - 1:
            self.rows[head] = Row()
            self.head = self._head_next(head)
            result.row_freed = True
        return result

    def restart_pc(self, rob_idx: int) -> int:
        row = self.rows[rob_idx // ROB_SLOTS]
        if self.entry(rob_idx).starts_group:
            return row.group_pc
        return (row.group_pc + self.last_retired_offset) & PC_MASK

    def take_exception(self, rob_idx: int, fault_log: FaultLog | None = None) -> CommitException:
        """Exception at the entry where commit stopped, followed by the flush."""
        entry = self.entry(rob_idx)
        record = 0
        if entry.payload_fault:
            code, record = EXC_FAULT, rob_idx
        elif entry.set_code != EXC_NONE:
            code = entry.set_code
            record = entry.set_record if code == EXC_FAULT else 0
        else:
            code = entry.uop.exc_code if entry.uop else EXC_NONE
        fault_class = FaultClass.NONE
        if code == EXC_FAULT:
            log = fault_log if fault_log is not None else FaultLog(self.disable)
            fault_class = log.classify(record).fault_class
        else:
            record = 0
        raised = CommitException(code, rob_idx, record, fault_class, self.restart_pc(rob_idx))
        self.flush()
        return raised

    def flush(self) -> None:
        """Clear every row; the head moves to the row at which allocation resumes."""
        self.rows = [Row() for _ in range(ROB_ROWS)]
        self.head = self.tail


# ============================================================================
# Load and store queues
# ============================================================================


class Outcome(IntEnum):
    MISS = 0
    HIT = 1
    REPLAY = 2


@dataclass
class Forward:
    outcome: Outcome
    data: int = 0
    source: int | None = None         # SQ index of the selected store


@dataclass
class LoadEntry:
    valid: bool = False
    rob_idx: int = 0
    age: int = 0
    executed: bool = False
    addr: int = 0
    mask: int = 0


@dataclass
class StoreEntry:
    valid: bool = False
    rob_idx: int = 0
    age: int = 0
    written: bool = False
    committed: bool = False
    addr: int = 0
    mask: int = 0
    data: int = 0


def byte_mask(mask: int) -> int:
    value = 0
    for byte in range(8):
        if (mask >> byte) & 1:
            value |= 0xFF << (8 * byte)
    return value


class Lsq:
    """LQ and SQ allocation, forwarding, ordering search, commit, drain and flush."""

    def __init__(self, lq_depth: int = LQ_DEPTH_DEFAULT, disable: DisableBits | None = None) -> None:
        assert 30 <= lq_depth <= LQ_DEPTH_MAX
        self.lq_depth = lq_depth
        self.sq_depth = sq_depth(lq_depth)
        self.disable = disable if disable is not None else DisableBits()
        self.reset()

    def reset(self) -> None:
        self.lq = [LoadEntry() for _ in range(self.lq_depth)]
        self.sq = [StoreEntry() for _ in range(self.sq_depth)]
        self.lq_tail = 0
        self.sq_tail = 0
        self.sq_head = 0
        self.age = 0

    # ------------------------------------------------------------------------
    # Allocation
    # ------------------------------------------------------------------------
    @staticmethod
    def _walk(entries: list, disabled: list[bool], start: int, count: int) -> list[int] | None:
        taken, index = [], start
        for _ in range(len(entries)):
            if len(taken) == count:
                break
            if not disabled[index]:
                if entries[index].valid:
                    return None
                taken.append(index)
            index = (index + 1) % len(entries)
        return taken if len(taken) == count else None

    def offer(self, loads: int, stores: int) -> tuple[list[int], list[int]] | None:
        """LQ and SQ indices the next loads and stores take, in index order."""
        lq = self._walk(self.lq, self.disable.lq, self.lq_tail, loads)
        sq = self._walk(self.sq, self.disable.sq, self.sq_tail, stores)
        if lq is None or sq is None:
            return None
        return lq, sq

    def free_enabled(self) -> tuple[int, int]:
        lq = sum(1 for j, e in enumerate(self.lq) if not e.valid and not self.disable.lq[j])
        sq = sum(1 for k, e in enumerate(self.sq) if not e.valid and not self.disable.sq[k])
        return lq, sq

    def room(self) -> bool:
        lq, sq = self.free_enabled()
        return lq >= ROB_SLOTS and sq >= ROB_SLOTS

    def allocate(self, uops: list[Uop], rob_indices: list[int]) -> tuple[list[int], list[int]]:
        """Allocate the group's loads and stores in program order."""
        loads = sum(1 for u in uops if u.is_load)
        stores = sum(1 for u in uops if u.is_store)
        offer = self.offer(loads, stores)
        assert offer is not None, "allocation without room"
        lq_indices, sq_indices = offer
        next_load, next_store = iter(lq_indices), iter(sq_indices)
        for uop, rob_idx in zip(uops, rob_indices):
            self.age += 1
            if uop.is_load:
                j = next(next_load)
                stale = self.lq[j]
                self.lq[j] = LoadEntry(True, rob_idx, self.age, False, stale.addr, stale.mask)
                self.lq_tail = (j + 1) % self.lq_depth
            elif uop.is_store:
                k = next(next_store)
                self.sq[k] = StoreEntry(valid=True, rob_idx=rob_idx, age=self.age)
                self.sq_tail = (k + 1) % self.sq_depth
        return lq_indices, sq_indices

    # ------------------------------------------------------------------------
    # Forwarding and ordering
    # ------------------------------------------------------------------------
    def forward(self, lq_idx: int, addr: int, mask: int) -> Forward:
        """Forwarding outcome of a load against the older stores in the SQ."""
        load = self.lq[lq_idx]
        if not load.valid:
            return Forward(Outcome.MISS)
        youngest = None
        for k, store in enumerate(self.sq):
            if store.valid and store.written and store.age < load.age:
                if store.addr == addr and store.mask & mask:
                    if youngest is None or store.age > self.sq[youngest].age:
                        youngest = k
        if youngest is None:
            return Forward(Outcome.MISS)
        store = self.sq[youngest]
        if mask & ~store.mask:
            return Forward(Outcome.REPLAY, source=youngest)
        return Forward(Outcome.HIT, store.data & byte_mask(mask), youngest)

    def load_execute(self, lq_idx: int, addr: int, mask: int) -> Forward:
        """Forwarding search, then the LQ write; a load at an invalid entry is not written."""
        result = self.forward(lq_idx, addr, mask)
        load = self.lq[lq_idx]
        if load.valid:
            load.addr, load.mask, load.executed = addr, mask, True
        return result

    def store_execute(self, sq_idx: int, addr: int, mask: int, data: int) -> int | None:
        """SQ write and ordering search; return the LQ index of the load to mark."""
        store = self.sq[sq_idx]
        if not store.valid:
            return None
        store.addr, store.mask, store.data, store.written = addr, mask, data & DATA_MASK, True
        oldest = None
        for j, load in enumerate(self.lq):
            if load.valid and load.executed and load.age > store.age:
                if load.addr == addr and load.mask & mask:
                    if oldest is None or load.age < self.lq[oldest].age:
                        oldest = j
        return oldest

    # ------------------------------------------------------------------------
    # Commit, drain, flush
    # ------------------------------------------------------------------------
    def commit(self, rob_indices: list[int]) -> None:
        retired = set(rob_indices)
        for load in self.lq:
            if load.valid and load.rob_idx in retired:
                load.valid = False
                load.executed = False
        for store in self.sq:
            if store.valid and store.rob_idx in retired:
                store.committed = True

    def drain_order(self) -> list[int]:
        """Committed stores not yet drained, oldest first."""
        committed = [k for k, s in enumerate(self.sq) if s.valid and s.committed]
        return sorted(committed, key=lambda k: self.sq[k].age)

    def drain_pair(self) -> list[tuple[int, int, int, int]]:
        """Stores for ports 0 and 1: (SQ index, address, mask, data)."""
        return [(k, self.sq[k].addr, self.sq[k].mask, self.sq[k].data) for k in self.drain_order()[:2]]

    def drain(self, sq_idx: int) -> None:
        """The cache took this store; it must be the oldest committed one."""
        assert self.drain_order() and self.drain_order()[0] == sq_idx, "drain out of order"
        self.sq[sq_idx] = StoreEntry()
        self.sq_head = (sq_idx + 1) % self.sq_depth

    def flush(self) -> None:
        """Free every LQ entry and every uncommitted SQ entry."""
        for load in self.lq:
            load.valid = False
            load.executed = False
        for k, store in enumerate(self.sq):
            if store.valid and not store.committed:
                self.sq[k] = StoreEntry()
        remaining = self.drain_order()
        self.sq_tail = (remaining[-1] + 1) % self.sq_depth if remaining else self.sq_head


# ============================================================================
# Power sequence
# ============================================================================


class PowerState(IntEnum):
    ISOLATED = 0
    UP_CLOCK = 1
    UP_RELEASE = 2
    UP_OPEN = 3
    UP_ALLOW = 4
    FULL = 5
    DOWN_STOP = 6
    DOWN_SETTLE = 7
    DOWN_CLAMP = 8
    DOWN_RESET = 9
    DOWN_CLOCK = 10


@dataclass(frozen=True)
class PowerOutputs:
    alloc_upper: bool
    iso_open: bool
    upper_rst: bool
    upper_clk_en: bool
    ack: bool


# alloc_upper, iso_open, upper_rst, upper_clk_en, ack
POWER_OUTPUTS = {
    PowerState.ISOLATED: PowerOutputs(False, False, True, False, True),
    PowerState.UP_CLOCK: PowerOutputs(False, False, True, True, True),
    PowerState.UP_RELEASE: PowerOutputs(False, False, False, True, True),
    PowerState.UP_OPEN: PowerOutputs(False, True, False, True, True),
    PowerState.UP_ALLOW: PowerOutputs(True, True, False, True, True),
    PowerState.FULL: PowerOutputs(True, True, False, True, False),
    PowerState.DOWN_STOP: PowerOutputs(False, True, False, True, False),
    PowerState.DOWN_SETTLE: PowerOutputs(False, True, False, True, False),
    PowerState.DOWN_CLAMP: PowerOutputs(False, False, False, True, False),
    PowerState.DOWN_RESET: PowerOutputs(False, False, True, True, False),
    PowerState.DOWN_CLOCK: PowerOutputs(False, False, True, False, False),
}


class PowerControl:
    """Power handshake by core cycle, on the synchronized request level.

    The order of the output changes is the specification's. The step lengths
    are its approximate figures (about 23 cycles up, about 10 down after the
    last upper entry retires), so a bench should hold the RTL to the order
    and to those counts within a few cycles.
    """

    UP_CLOCK_CYCLES = 18
    UP_RELEASE_CYCLES = 3
    DOWN_SETTLE_CYCLES = 3
    DOWN_STEP_CYCLES = 3

    def __init__(self) -> None:
        self.reset()

    def reset(self) -> None:
        self.state = PowerState.ISOLATED
        self.count = 0

    @property
    def outputs(self) -> PowerOutputs:
        return POWER_OUTPUTS[self.state]

    @property
    def busy(self) -> bool:
        return self.state not in (PowerState.ISOLATED, PowerState.FULL)

    def _go(self, state: PowerState) -> None:
        self.state, self.count = state, 0

    def step(self, request: bool, upper_idle: bool, hold: bool = False) -> PowerOutputs:
        """One core cycle; request is the synchronized pwr_sw_req, hold a BIST run."""
        self.count += 1
        state = self.state
        if state == PowerState.ISOLATED and not request and not hold:
            self._go(PowerState.UP_CLOCK)
        elif state == PowerState.UP_CLOCK and self.count >= self.UP_CLOCK_CYCLES:
            self._go(PowerState.UP_RELEASE)
        elif state == PowerState.UP_RELEASE and self.count >= self.UP_RELEASE_CYCLES:
            self._go(PowerState.UP_OPEN)
        elif state == PowerState.UP_OPEN:
            self._go(PowerState.UP_ALLOW)
        elif state == PowerState.UP_ALLOW:
            self._go(PowerState.FULL)
        elif state == PowerState.FULL and request and not hold:
            self._go(PowerState.DOWN_STOP)
        elif state == PowerState.DOWN_STOP and upper_idle:
            self._go(PowerState.DOWN_SETTLE)
        elif state == PowerState.DOWN_SETTLE and self.count >= self.DOWN_SETTLE_CYCLES:
            self._go(PowerState.DOWN_CLAMP)
        elif state == PowerState.DOWN_CLAMP and self.count >= self.DOWN_STEP_CYCLES:
            self._go(PowerState.DOWN_RESET)
        elif state == PowerState.DOWN_RESET and self.count >= self.DOWN_STEP_CYCLES:
            self._go(PowerState.DOWN_CLOCK)
        elif state == PowerState.DOWN_CLOCK:
            self._go(PowerState.ISOLATED)
        return self.outputs


POWER_DOWN_ORDER = ("alloc_upper", "iso_open", "upper_rst", "upper_clk_en", "ack")
POWER_UP_ORDER = ("upper_clk_en", "upper_rst", "iso_open", "alloc_upper", "ack")


def power_changes(trace: list[PowerOutputs]) -> list[str]:
    """Names of the outputs in the order in which they change over a trace."""
    changes = []
    for before, after in zip(trace, trace[1:]):
        for name in POWER_DOWN_ORDER:
            if getattr(before, name) != getattr(after, name):
                changes.append(name)
    return changes


# ============================================================================
# Block
# ============================================================================


class Block:
    """ROB, LSQ, fault log and power control sharing one set of disable bits."""

    def __init__(self, lq_depth: int = LQ_DEPTH_DEFAULT, full_window: bool = True) -> None:
        self.disable = DisableBits()
        self.rob = Rob(self.disable, full_window)
        self.lsq = Lsq(lq_depth, self.disable)
        self.fault_log = FaultLog(self.disable)
        self.power = PowerControl()

    def dispatch(self, pc: int, uops: list[Uop]) -> tuple[list[int], list[int], list[int]] | None:
        """Accept a group if the ROB offers rows and the LSQ has room."""
        if self.rob.offer() is None or not self.lsq.room():
            return None
        rob_indices = self.rob.dispatch(pc, uops)
        lq_indices, sq_indices = self.lsq.allocate(uops, rob_indices)
        return rob_indices, lq_indices, sq_indices

    def store_execute(self, sq_idx: int, addr: int, mask: int, data: int, pipe: int = 0) -> None:
        """Store search; the store's completion and the mark land together."""
        marked = self.lsq.store_execute(sq_idx, addr, mask, data)
        sets = []
        if self.lsq.sq[sq_idx].valid:
            sets.append(Set(self.lsq.sq[sq_idx].rob_idx, f"ord{pipe}"))
        if marked is not None:
            sets.append(Set(self.lsq.lq[marked].rob_idx, f"ord{pipe}", EXC_ORDERING, complete=False))
        self.rob.apply_sets(sets)

    def commit(self) -> tuple[CommitResult, CommitException | None]:
        """One commit cycle, with the exception and flush where commit stops."""
        result = self.rob.commit()
        if result.retired:
            self.lsq.commit([rob_index(result.row, s) for s in range(ROB_SLOTS) if (result.retired >> s) & 1])
        raised = None
        if result.stop is not None:
            raised = self.rob.take_exception(result.stop, self.fault_log)
            self.lsq.flush()
        return result, raised


if __name__ == "__main__":
    import pathlib
    import sys
    import unittest

    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
    suite = unittest.defaultTestLoader.loadTestsFromName("model.test_model")
    outcome = unittest.TextTestRunner(verbosity=1).run(suite)
    sys.exit(0 if outcome.wasSuccessful() else 1)
