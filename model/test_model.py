# ============================================================================
# test_model.py   Self-test of the reference model
# ============================================================================

import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model.shehnai_model import (  # noqa: E402
    EXC_FAULT,
    EXC_ORDERING,
    LQ_RECORD_BASE,
    SQ_RECORD_BASE,
    Block,
    DisableBits,
    FaultClass,
    FaultLog,
    Lsq,
    Outcome,
    PowerControl,
    PowerState,
    Record,
    Rob,
    Set,
    Uop,
    classify,
    payload_pack,
    payload_parity_ok,
    payload_unpack,
    power_changes,
    record_location,
    rob_index,
    sq_depth,
    word_pack,
    word_unpack,
)


def group(count, loads=(), stores=(), offset_step=4):
    return [
        Uop(is_load=k in loads, is_store=k in stores, next_offset=offset_step * (k + 1), dst_tag=k)
        for k in range(count)
    ]


def complete_all(rob, indices):
    rob.apply_sets([Set(index) for index in indices])


# ============================================================================
# Payload and records
# ============================================================================


class PayloadTest(unittest.TestCase):
    def test_layout_and_parity(self):
        uop = Uop(dst_tag=0x03, prev_tag=0x01, last_of_group=True, has_dst=True)
        # bits 15:8 hold one 1, bits 40:32 hold two
        self.assertEqual(payload_pack(uop), 0x0103 | (1 << 39) | (1 << 40) | (1 << 42))

    def test_round_trip(self):
        uop = Uop(dst_tag=0xA5, prev_tag=0x5A, arch_dst=0x2B, next_offset=0xFED, exc_code=12, has_dst=True)
        word = payload_pack(uop)
        self.assertTrue(payload_parity_ok(word))
        self.assertEqual(payload_unpack(word), uop)

    def test_single_flip_detected(self):
        word = payload_pack(Uop(dst_tag=0x77, next_offset=0x123))
        for bit in range(46):
            self.assertFalse(payload_parity_ok(word ^ (1 << bit)), bit)


class RecordTest(unittest.TestCase):
    def test_locations(self):
        self.assertEqual(record_location(0), (0, 0, 0))
        self.assertEqual(record_location(LQ_RECORD_BASE), (1, 42, 2))
        self.assertEqual(record_location(SQ_RECORD_BASE), (1, 74, 2))
        self.assertEqual(record_location(767), (1, 127, 2))

    def test_word_round_trip_and_bad_parity(self):
        records = [Record(3, 100, 1), Record(31, 0x3FFF, 3), Record(0, 7, 2)]
        word = word_pack(records)
        self.assertEqual(word_unpack(word), records)
        self.assertEqual(word >> 63, bin(word & ((1 << 63) - 1)).count("1") & 1)
        self.assertEqual(word_unpack(word ^ (1 << 10)), [Record(), Record(), Record()])


# ============================================================================
# Fault classification and sweep
# ============================================================================


class ClassifyTest(unittest.TestCase):
    WINDOW = 0x400
    THRESHOLD = 15

    def check(self, record, now, expected_class, expected_record):
        fault_class, written = classify(record, now, self.WINDOW, self.THRESHOLD)
        self.assertEqual(fault_class, expected_class)
        self.assertEqual(written, expected_record)

    def test_first_fault_transient(self):
        self.check(Record(), 500, FaultClass.TRANSIENT, Record(1, 500, 1))

    def test_repeat_inside_window_intermittent(self):
        self.check(Record(1, 500, 1), 500 + self.WINDOW - 1, FaultClass.INTERMITTENT, Record(2, 1523, 2))

    def test_window_edge_transient(self):
        self.check(Record(5, 500, 2), 500 + self.WINDOW, FaultClass.TRANSIENT, Record(6, 1524, 1))

    def test_threshold_permanent(self):
        self.check(Record(14, 10, 2), 20, FaultClass.INTERMITTENT, Record(15, 20, 2))
        self.check(Record(15, 10, 2), 20, FaultClass.PERMANENT, Record(16, 20, 3))

    def test_count_saturates(self):
        self.check(Record(31, 10, 3), 11, FaultClass.PERMANENT, Record(31, 11, 3))

    def test_timestamp_wrap_keeps_age(self):
        # 16380 to 10 is 14 ticks, not a new transient
        self.check(Record(1, 16380, 1), 10, FaultClass.INTERMITTENT, Record(2, 10, 2))


class FaultLogTest(unittest.TestCase):
    def test_disable_and_sweep(self):
        log = FaultLog()
        rob_record, lq_record, sq_record = 77, LQ_RECORD_BASE + 5, SQ_RECORD_BASE + 3
        self.assertEqual(log.classify(rob_record, now=100).fault_class, FaultClass.TRANSIENT)
        self.assertFalse(log.disable.rob[77])
        self.assertEqual(log.classify(rob_record, now=110).fault_class, FaultClass.INTERMITTENT)
        self.assertTrue(log.disable.rob[77])
        log.classify(lq_record, now=100)
        log.write(sq_record, Record(15, 100, 2))
        self.assertEqual(log.classify(sq_record, now=120).fault_class, FaultClass.PERMANENT)
        self.assertTrue(log.disable.sq[3])
        self.assertEqual(log.fault_count, 4)

        lifted = log.sweep(now=100 + log.window)
        self.assertEqual(lifted, [rob_record])
        self.assertFalse(log.disable.rob[77])
        self.assertTrue(log.disable.sq[3])
        self.assertEqual(log.read(rob_record), Record(0, 110, FaultClass.TRANSIENT))
        self.assertEqual(log.read(lq_record), Record())
        self.assertEqual(log.read(sq_record), Record(0, 120, FaultClass.PERMANENT))

    def test_tick_divider(self):
        log = FaultLog()
        log.tick_cycles(1024 * 3 + 1023)
        self.assertEqual(log.timestamp, 3)
        log.tick_cycles(1)
        self.assertEqual(log.timestamp, 4)

    def test_register_write_loses_to_classification(self):
        disable = DisableBits()
        disable.write_word("rob", 2, 0, classified=frozenset({70}))
        self.assertTrue(disable.rob[70])
        disable.write_word("rob", 2, 1 << 5)
        self.assertEqual(disable.read_word("rob", 2), 1 << 5)
        self.assertTrue(disable.rob[69])


# ============================================================================
# ROB
# ============================================================================


class AllocationTest(unittest.TestCase):
    def test_spill_over_disabled_slots(self):
        rob = Rob(full_window=True)
        rob.disable.rob[rob_index(0, 2)] = True
        rob.disable.rob[rob_index(0, 5)] = True
        indices = rob.dispatch(0x1000, group(8))
        self.assertEqual(indices, [0, 1, 3, 4, 6, 7, 8, 9])
        self.assertEqual(rob.tail, 2)
        self.assertFalse(rob.entry(2).valid)
        self.assertEqual(rob.rows[1].group_pc, 0x1000)

    def test_group_starts_new_row(self):
        rob = Rob(full_window=True)
        self.assertEqual(rob.dispatch(0x40, group(3)), [0, 1, 2])
        self.assertEqual(rob.dispatch(0x80, group(2)), [8, 9])
        self.assertEqual(rob.tail, 2)

    def test_row_pair_below_eight_allocated_empty(self):
        rob = Rob(full_window=True)
        for slot in range(5):
            rob.disable.rob[rob_index(0, slot)] = True
        for slot in range(4):
            rob.disable.rob[rob_index(1, slot)] = True
        offer = rob.offer()
        self.assertEqual(offer, [12, 13, 14, 15, 16, 17, 18, 19])
        self.assertTrue(rob.rows[0].allocated)
        self.assertEqual(rob.tail, 1)
        result = rob.commit()
        self.assertTrue(result.row_freed)
        self.assertEqual(result.retired, 0)

    def test_half_window_wrap(self):
        rob = Rob(full_window=False)
        rob.tail = rob.head = 30
        indices = rob.dispatch(0x10, group(8))
        self.assertEqual(indices[0] // 8, 30)
        self.assertIsNone(rob.offer() if rob.tail != 31 else None)
        rob.dispatch(0x20, group(8))
        self.assertEqual(rob.tail, 0)
        self.assertTrue(rob.wrap_half)
        complete_all(rob, range(30 * 8, 32 * 8))
        rob.commit()
        rob.commit()
        self.assertEqual(rob.head, 0)

    def test_pointers_move_to_zero(self):
        rob = Rob(full_window=True)
        rob.tail = rob.head = 40
        rob.dispatch(0x10, group(2))
        rob.set_window(False)
        self.assertIsNone(rob.offer())
        self.assertFalse(rob.move_pointers_to_zero())
        complete_all(rob, [320, 321])
        rob.commit()
        self.assertTrue(rob.upper_idle())
        self.assertTrue(rob.move_pointers_to_zero())
        self.assertEqual((rob.head, rob.tail), (0, 0))


class CommitTest(unittest.TestCase):
    def test_in_order_count_and_row_advance(self):
        rob = Rob(full_window=True)
        rob.dispatch(0x100, group(5))
        rob.apply_sets([Set(0), Set(1), Set(3)])
        result = rob.commit()
        self.assertEqual(result.retired, 0b011)
        self.assertFalse(result.row_freed)
        rob.apply_sets([Set(2), Set(4)])
        result = rob.commit()
        self.assertEqual(result.retired, 0b11100)
        self.assertTrue(result.row_freed)
        self.assertEqual(rob.head, 1)

    def test_head_never_passes_tail(self):
        rob = Rob(full_window=True)
        for _ in range(3):
            self.assertEqual(rob.commit().retired, 0)
        self.assertEqual(rob.head, 0)

    def test_set_to_invalid_entry_dropped(self):
        rob = Rob(full_window=True)
        rob.dispatch(0x100, group(2))
        rob.set(5, exc_code=12)
        self.assertFalse(rob.entry(5).exc)
        self.assertIsNone(rob.exception_location())

    def test_writeback_exception_and_restart_pc(self):
        rob = Rob(full_window=True)
        rob.dispatch(0x2000, group(6, offset_step=4))
        complete_all(rob, [0, 1, 2, 4])
        rob.set(3, exc_code=12)
        result = rob.commit()
        self.assertEqual((result.retired, result.stop), (0b111, 3))
        raised = rob.take_exception(3)
        self.assertEqual((raised.code, raised.rob_idx, raised.record), (12, 3, 0))
        self.assertEqual(raised.fault_class, FaultClass.NONE)
        self.assertEqual(raised.restart_pc, 0x2000 + 12)
        self.assertTrue(rob.empty())
        self.assertEqual(rob.head, rob.tail)

    def test_restart_pc_at_group_start(self):
        rob = Rob(full_window=True)
        rob.dispatch(0x3000, group(2))
        rob.dispatch(0x5000, group(2))
        complete_all(rob, [0, 1])
        rob.set(8, exc_code=7)
        rob.commit()
        result = rob.commit()
        self.assertEqual(result.stop, 8)
        self.assertEqual(rob.take_exception(8).restart_pc, 0x5000)

    def test_exception_location_oldest_and_priority(self):
        rob = Rob(full_window=True)
        rob.dispatch(0x100, group(8))
        rob.set(6, exc_code=9)
        rob.set(2, exc_code=12)
        rob.set(4, exc_code=13)
        self.assertEqual(rob.exception_location(), (2, 12, 0))
        rob.apply_sets([Set(2, "lsq_fault", EXC_FAULT, 512), Set(2, "wb3", 14), Set(2, "ord0", EXC_ORDERING)])
        self.assertEqual(rob.exception_location(), (2, 14, 0))

    def test_dispatch_exception_code(self):
        rob = Rob(full_window=True)
        uops = group(2)
        uops[1].exc_code = 5
        rob.dispatch(0x100, uops)
        rob.set(0)
        result = rob.commit()
        self.assertEqual(result.stop, 1)
        self.assertIsNone(rob.exception_location())
        self.assertEqual(rob.take_exception(1).code, 5)

    def test_payload_fault_classified(self):
        rob = Rob(full_window=True)
        log = FaultLog(rob.disable)
        rob.dispatch(0x100, group(2))
        rob.payload_fault(1)
        rob.set(0)
        self.assertEqual(rob.commit().stop, 1)
        raised = rob.take_exception(1, log)
        self.assertEqual((raised.code, raised.record, raised.fault_class), (EXC_FAULT, 1, FaultClass.TRANSIENT))
        self.assertFalse(rob.disable.rob[1])


# ============================================================================
# LSQ
# ============================================================================


class LsqTest(unittest.TestCase):
    def setUp(self):
        self.lsq = Lsq(lq_depth=30)
        self.next_rob = 0

    def add(self, uops):
        indices = list(range(self.next_rob, self.next_rob + len(uops)))
        self.next_rob += len(uops)
        return self.lsq.allocate(uops, indices)

    def test_sizes(self):
        self.assertEqual(sq_depth(72), 48)
        self.assertEqual(self.lsq.sq_depth, 20)

    def test_allocation_skips_disabled_and_wraps(self):
        self.lsq.disable.lq[1] = True
        self.lsq.disable.sq[0] = True
        lq, sq = self.add([Uop(is_load=True), Uop(is_store=True), Uop(is_load=True)])
        self.assertEqual((lq, sq), ([0, 2], [1]))
        self.lsq.lq_tail = 29
        self.lsq.lq[0].valid = False
        self.assertEqual(self.lsq.offer(2, 0), ([29, 0], []))

    def test_forwarding_outcomes(self):
        _, (older, younger) = self.add([Uop(is_store=True), Uop(is_store=True)])
        (load,), (after,) = self.add([Uop(is_load=True), Uop(is_store=True)])
        self.lsq.store_execute(older, 0x40, 0xFF, 0x1111_2222_3333_4444)
        self.lsq.store_execute(younger, 0x40, 0x0F, 0xAAAA_BBBB_CCCC_DDDD)
        self.lsq.store_execute(after, 0x40, 0xFF, 0x9999_9999_9999_9999)

        hit = self.lsq.forward(load, 0x40, 0x06)
        self.assertEqual((hit.outcome, hit.data, hit.source), (Outcome.HIT, 0x0000_0000_00CC_DD00, younger))
        replay = self.lsq.forward(load, 0x40, 0x18)
        self.assertEqual((replay.outcome, replay.data), (Outcome.REPLAY, 0))
        miss = self.lsq.forward(load, 0x41, 0xFF)
        self.assertEqual((miss.outcome, miss.data), (Outcome.MISS, 0))
        older_only = self.lsq.forward(load, 0x40, 0xC0)
        self.assertEqual((older_only.outcome, older_only.data), (Outcome.HIT, 0x1111_0000_0000_0000))

    def test_unwritten_store_is_not_a_candidate(self):
        _, (store,) = self.add([Uop(is_store=True)])
        (load,), _ = self.add([Uop(is_load=True)])
        self.assertEqual(self.lsq.load_execute(load, 0x8, 0xFF).outcome, Outcome.MISS)
        self.assertEqual(self.lsq.store_execute(store, 0x8, 0x01, 5), load)

    def test_mark_oldest_executed_overlapping_younger(self):
        (old_load,), (store,) = self.add([Uop(is_load=True), Uop(is_store=True)])
        (first, second, third, other), _ = self.add([Uop(is_load=True)] * 4)
        for load, addr, mask in ((old_load, 0x8, 0xFF), (second, 0x8, 0x0F), (third, 0x8, 0x01), (other, 0x8, 0xF0)):
            self.lsq.load_execute(load, addr, mask)
        self.assertEqual(self.lsq.store_execute(store, 0x8, 0x03, 1), second)
        self.assertFalse(self.lsq.lq[first].executed)

    def test_reused_entry_not_marked_before_execution(self):
        (first,), _ = self.add([Uop(is_load=True)])
        self.lsq.load_execute(first, 0x30, 0xFF)
        self.lsq.commit([self.lsq.lq[first].rob_idx])
        self.lsq.lq_tail = first
        _, (store,) = self.add([Uop(is_store=True)])
        (again,), _ = self.add([Uop(is_load=True)])
        self.assertEqual(again, first)
        self.assertIsNone(self.lsq.store_execute(store, 0x30, 0xFF, 1))

    def test_commit_drain_and_flush(self):
        _, (s0, s1) = self.add([Uop(is_store=True), Uop(is_store=True)])
        (load,), (s2,) = self.add([Uop(is_load=True), Uop(is_store=True)])
        self.lsq.store_execute(s0, 0x10, 0xFF, 1)
        self.lsq.store_execute(s1, 0x10, 0xFF, 2)
        self.lsq.store_execute(s2, 0x10, 0xFF, 3)
        self.lsq.commit([self.lsq.sq[s0].rob_idx, self.lsq.sq[s1].rob_idx])
        self.assertEqual([k for k, *_ in self.lsq.drain_pair()], [s0, s1])
        self.assertEqual(self.lsq.forward(load, 0x10, 0xFF).data, 2)
        with self.assertRaises(AssertionError):
            self.lsq.drain(s1)
        self.lsq.drain(s0)
        self.lsq.flush()
        self.assertFalse(self.lsq.lq[load].valid)
        self.assertFalse(self.lsq.sq[s2].valid)
        self.assertTrue(self.lsq.sq[s1].valid)
        self.assertEqual(self.lsq.sq_tail, s1 + 1)


# ============================================================================
# Block: ordering through commit
# ============================================================================


class BlockTest(unittest.TestCase):
    def test_late_store_address_flushes_load(self):
        block = Block(lq_depth=36)
        rob_indices, lq, sq = block.dispatch(0x4000, group(3, loads=(1,), stores=(0,)))
        result = block.lsq.load_execute(lq[0], 0x20, 0xFF)
        self.assertEqual(result.outcome, Outcome.MISS)
        block.rob.apply_sets([Set(rob_indices[1], "wb0"), Set(rob_indices[2], "wb1")])
        block.store_execute(sq[0], 0x20, 0x01, 0xAB)
        self.assertTrue(block.rob.entry(rob_indices[0]).complete)
        self.assertTrue(block.rob.entry(rob_indices[1]).exc)
        result, raised = block.commit()
        self.assertEqual((result.retired, result.stop), (0b1, rob_indices[1]))
        self.assertEqual((raised.code, raised.restart_pc), (EXC_ORDERING, 0x4000 + 4))
        self.assertFalse(block.lsq.lq[lq[0]].valid)
        self.assertTrue(block.lsq.sq[sq[0]].committed)

    def test_lsq_fault_classified_and_disables(self):
        block = Block(lq_depth=36)
        rob_indices, lq, _ = block.dispatch(0x100, group(1, loads=(0,)))
        record = LQ_RECORD_BASE + lq[0]
        block.fault_log.write(record, Record(3, 0, FaultClass.TRANSIENT))
        block.rob.apply_sets([Set(rob_indices[0], "lsq_fault", EXC_FAULT, record)])
        _, raised = block.commit()
        self.assertEqual((raised.code, raised.record, raised.fault_class), (EXC_FAULT, record, FaultClass.INTERMITTENT))
        self.assertTrue(block.disable.lq[lq[0]])
        _, lq_next, _ = block.dispatch(0x200, group(1, loads=(0,)))
        self.assertNotEqual(lq_next[0], lq[0])


# ============================================================================
# Power sequence
# ============================================================================


class PowerTest(unittest.TestCase):
    def run_until(self, power, request, idle, state, limit=100):
        trace = [power.outputs]
        for cycle in range(1, limit):
            trace.append(power.step(request, idle))
            if power.state == state:
                return cycle, trace
        self.fail(f"{state.name} not reached")

    def test_power_up_then_down(self):
        power = PowerControl()
        self.assertEqual(power.outputs.ack, True)
        cycles, trace = self.run_until(power, False, True, PowerState.FULL)
        self.assertEqual(cycles, 24)
        self.assertEqual(power_changes(trace), ["upper_clk_en", "upper_rst", "iso_open", "alloc_upper", "ack"])
        self.assertFalse(power.busy)

        power.step(True, False)
        self.assertFalse(power.outputs.alloc_upper)
        for _ in range(20):
            power.step(True, False)
        self.assertEqual(power.state, PowerState.DOWN_STOP)
        cycles, trace = self.run_until(power, True, True, PowerState.ISOLATED)
        self.assertEqual(cycles, 11)
        self.assertEqual(power_changes(trace), ["iso_open", "upper_rst", "upper_clk_en", "ack"])

    def test_request_change_waits_for_sequence(self):
        power = PowerControl()
        power.step(False, True)
        for _ in range(5):
            power.step(True, True)
        self.assertEqual(power.state, PowerState.UP_CLOCK)
        self.run_until(power, True, True, PowerState.FULL)
        power.step(True, True)
        self.assertEqual(power.state, PowerState.DOWN_STOP)

    def test_bist_holds_sequence(self):
        power = PowerControl()
        for _ in range(4):
            power.step(False, True, hold=True)
        self.assertEqual(power.state, PowerState.ISOLATED)


if __name__ == "__main__":
    unittest.main()
