#!/usr/bin/env python3
# ============================================================================
# gen_fault_classes.py   Expected fault classes of the testbench's fault runs
# ============================================================================
"""Run the fault sequences of the testbench runs 'faults', 'sweep' and 'mbist'
through the reference model and write the class of every classification, in
order, to tests/cases/fault_classes.hex, sweep_classes.hex and
mbist_classes.hex.

Each file starts with the number of classes. The timestamps below are the
nominal ticks at which the bench raises each fault; the bench keeps every
fault well away from a window or sweep boundary, so the classes do not depend
on the few ticks by which its timing differs.
"""

import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT))

from model.shehnai_model import (  # noqa: E402
    LQ_RECORD_BASE,
    SQ_RECORD_BASE,
    FaultLog,
    Record,
    word_pack,
)

# ============================================================================
# Run 'faults': default window and tick, threshold 2
# ============================================================================
# Every fault falls within a few ticks of 1,024 cycles, far inside the window.
# The entries exist at the smallest depth (30 LQ and 20 SQ entries).
# An intermittent fault disables its entry; a register write then re-enables
# it so that a third fault can reach it.


SATURATE_FAULTS = 32


def faults_run() -> list[int]:
    log = FaultLog()
    log.threshold = 2
    classes = []
    tick = 0

    def fault(record: int) -> None:
        nonlocal tick
        classes.append(int(log.classify(record, tick).fault_class))
        tick += 1

    # one-shot payload fault, ROB entry 43
    fault(43)

    # three classes in ROB entry 326, LQ entry 5 and SQ entry 7
    for record in (326, LQ_RECORD_BASE + 5, SQ_RECORD_BASE + 7):
        fault(record)
        fault(record)
        log.disable.set(record, False)
        fault(record)

    # ROB entry 133 shares LQ entry 5's word position one word lower in the
    # half of the log: its first fault is transient
    fault(133)

    # SQ entry 15 with bad data, found by a forwarding read before commit
    fault(SQ_RECORD_BASE + 15)

    # SQ entry 17 with a bad mask bit, read by a forwarding load before commit
    fault(SQ_RECORD_BASE + 17)

    # LQ entry 3 with a window of zero: 32 transient faults take its count
    # to 31 and hold it there, so that at threshold 31 the next is permanent
    log.window = 0
    for _ in range(SATURATE_FAULTS):
        fault(LQ_RECORD_BASE + 3)
    log.window = 0x0400
    log.threshold = 31
    fault(LQ_RECORD_BASE + 3)
    log.threshold = 2

    # LQ entry 6, its load completed one cycle after issue
    fault(LQ_RECORD_BASE + 6)

    # committed store with a data fault in SQ entry 12
    fault(SQ_RECORD_BASE + 12)
    return classes


# ============================================================================
# Run 'sweep': one tick a cycle, window 12,000, sweep period 4,000
# ============================================================================
# A walk of the 256 words takes thousands of ticks here, so the sweeps below
# stand at their nominal period; the bench places each fault so that its
# class is the same wherever the walk happens to be.
WINDOW = 12000
PERIOD = 4000


def sweep_run() -> list[int]:
    log = FaultLog()
    log.window = WINDOW
    log.sweep_period = PERIOD
    log.threshold = 2
    log.tick_divider = 0
    classes = []
    sweeps = iter(range(PERIOD, 40000, PERIOD))
    next_sweep = next(sweeps)

    def at(now: int) -> None:
        nonlocal next_sweep
        while next_sweep <= now:
            log.sweep(next_sweep % 16384)
            next_sweep = next(sweeps)

    def fault(record: int, now: int) -> None:
        at(now)
        classes.append(int(log.classify(record, now % 16384).fault_class))

    m, p, w = 16, 40, 96

    # intermittent in m, lifted by a sweep that clears its count, then again
    fault(m, 300)
    fault(m, 600)
    fault(m, 4200)

    # threshold one: the second fault in p is permanent
    log.threshold = 1
    fault(p, 4400)
    fault(p, 4550)
    log.threshold = 2

    # an LQ and an SQ entry, each intermittent and lifted by a later walk
    fault(LQ_RECORD_BASE + 9, 4700)
    fault(LQ_RECORD_BASE + 9, 4850)
    fault(SQ_RECORD_BASE + 11, 5000)
    fault(SQ_RECORD_BASE + 11, 5150)

    # w across the timestamp wrap
    fault(w, 15900)
    fault(w, 16384 + 216)
    return classes


# ============================================================================
# Run 'mbist': a BIST run overwrites the fault log
# ============================================================================
# A record with one fault would make a second fault inside the window
# intermittent; after a BIST run every record is zero, so it is transient.


def mbist_run() -> list[int]:
    log = FaultLog()
    classes = [int(log.classify(200, 0).fault_class)]
    for word in range(len(log.words)):
        log.words[word] = word_pack([Record()] * 3)
    classes.append(int(log.classify(200, 1).fault_class))
    return classes


def write(path: pathlib.Path, classes: list[int]) -> None:
    lines = [
        "// Generated by tests/cases/gen_fault_classes.py from model/shehnai_model.py; do not edit.",
        "// First word: number of classes; then one class a line (1 transient, 2 intermittent, 3 permanent).",
        "%02x" % len(classes),
    ]
    lines += ["%02x" % fault_class for fault_class in classes]
    path.write_text("\n".join(lines) + "\n")


def main() -> None:
    write(HERE / "fault_classes.hex", faults_run())
    write(HERE / "sweep_classes.hex", sweep_run())
    write(HERE / "mbist_classes.hex", mbist_run())


if __name__ == "__main__":
    main()
