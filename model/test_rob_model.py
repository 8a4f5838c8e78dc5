"""Self-test of the reference model and of the committed case files."""

import filecmp
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
from rob_model import (  # noqa: E402
    RobModel, ModelError, packet, OP_READ, OP_WRITE, STATUS_DONE, STATUS_READ_ONLY,
    STATUS_UNKNOWN, STATUS_BAD_OP, REG_ID, REG_NORMAL_CAP, REG_EXTENDED_CAP,
    REG_IQ_SHARE_ON, REG_THREAD0, REG_STRAY_COMPLETIONS, REG_IGNORED_FLUSHES,
    ENTRIES_PER_BANK, POOL_ENTRIES)


def dispatch(model, thread, lanes):
    serials, _ = model.dispatch(thread, lanes)
    return serials


def complete(model, thread, serials, exception=0):
    return model.complete([(thread, serial, exception) for serial in serials])


class CasesTest(unittest.TestCase):
    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            make_cases.build(folder)
            made = sorted(os.listdir(folder))
            committed = sorted(name for name in os.listdir(make_cases.CASES) if name.endswith(".hex"))
            self.assertEqual(made, committed, "case files differ from the generator's list")
            for name in made:
                self.assertTrue(filecmp.cmp(os.path.join(folder, name),
                                            os.path.join(make_cases.CASES, name), shallow=False),
                                "%s differs from what %s writes" % (name, make_cases.COMMAND))

    def test_header_names_the_generator(self):
        for name in os.listdir(make_cases.CASES):
            if name.endswith(".hex"):
                with open(os.path.join(make_cases.CASES, name)) as handle:
                    self.assertIn(make_cases.COMMAND, handle.readline())


class FlushTest(unittest.TestCase):
    def setUp(self):
        self.model = RobModel()

    def retire_to(self, thread, position):
        while self.model.threads[thread].tail != position:
            lanes = min(8, (position - self.model.threads[thread].tail) % 256)
            complete(self.model, thread, dispatch(self.model, thread, lanes))
        self.model.settle()

    def test_second_flush_beyond_new_tail_is_ignored(self):
        self.retire_to(0, 20)
        for _ in range(5):
            dispatch(self.model, 0, 8)
        self.assertEqual(self.model.threads[0].tail, 60)
        self.assertTrue(self.model.flush(0, 30)[0])
        self.assertEqual(self.model.threads[0].tail, 31)
        self.assertFalse(self.model.flush(0, 35)[0])
        self.assertEqual(self.model.ignored, 1)
        self.assertEqual(self.model.threads[0].count, 11)

    def test_empty_thread(self):
        self.assertTrue(self.model.flush(1, 255)[0])
        self.assertFalse(self.model.flush(1, 0)[0])
        self.assertEqual(self.model.ignored, 1)

    def test_head_minus_one_frees_everything(self):
        serials = dispatch(self.model, 2, 8)
        applied, freed, _ = self.model.flush(2, 255)
        self.assertTrue(applied)
        self.assertEqual([op.serial for op in freed], serials)
        self.assertEqual(self.model.threads[2].count, 0)

    def test_tail_minus_one_frees_nothing(self):
        dispatch(self.model, 2, 8)
        applied, freed, _ = self.model.flush(2, 7)
        self.assertTrue(applied)
        self.assertEqual(freed, [])
        self.assertEqual(self.model.threads[2].count, 8)

    def test_range_across_the_wrap(self):
        self.retire_to(3, 250)
        dispatch(self.model, 3, 8)
        dispatch(self.model, 3, 8)
        self.assertFalse(self.model.flush(3, 20)[0])
        self.assertTrue(self.model.flush(3, 3)[0])
        self.assertEqual(self.model.threads[3].tail, 4)

    def test_windows_that_start_or_end_at_zero(self):
        self.retire_to(1, 200)
        for _ in range(8):
            dispatch(self.model, 1, 8)
        applied, freed, _ = self.model.flush(1, 255)
        self.assertTrue(applied)
        self.assertEqual([op.position for op in freed], list(range(8)))
        self.assertEqual(self.model.threads[1].tail, 0)
        applied, freed, _ = self.model.flush(1, 239)
        self.assertTrue(applied)
        self.assertEqual([op.position for op in freed], list(range(240, 256)))
        self.assertEqual(self.model.threads[1].count, 40)

    def test_longest_window_across_the_wrap(self):
        self.model.config(packet(OP_WRITE, REG_NORMAL_CAP, 255))
        self.retire_to(2, 129)
        serials = dispatch(self.model, 2, 7)
        while self.model.ready(2):
            serials += dispatch(self.model, 2, 8)
        self.assertEqual(self.model.threads[2].count, 255)
        applied, freed, _ = self.model.flush(2, 127)
        self.assertTrue(applied)
        self.assertEqual(freed, [])
        applied, freed, _ = self.model.flush(2, 128)
        self.assertTrue(applied)
        self.assertEqual([op.serial for op in freed], serials)
        self.assertEqual(self.model.threads[2].tail, 129)
        self.assertEqual(self.model.threads[2].count, 0)

    def test_flush_judged_before_retire_has_settled_is_refused(self):
        for _ in range(4):
            complete(self.model, 3, dispatch(self.model, 3, 8))
        with self.assertRaises(ModelError):
            self.model.flush(3, 20)

    def test_flush_of_a_done_op_behind_a_waiting_one_frees_only_younger_ops(self):
        serials = dispatch(self.model, 0, 8)
        complete(self.model, 0, serials[3:5])
        applied, freed, _ = self.model.flush(0, 3)
        self.assertTrue(applied)
        self.assertEqual([op.serial for op in freed], serials[4:])
        self.assertTrue(self.model.op(0, serials[3]).done)

    def test_completion_after_the_flush_that_freed_it_is_refused(self):
        serials = dispatch(self.model, 0, 8)
        self.model.flush(0, 2)
        with self.assertRaises(ModelError):
            complete(self.model, 0, serials[5:6])

    def test_completion_at_the_flush_edge_is_dropped(self):
        serials = dispatch(self.model, 0, 8)
        _, freed, _ = self.model.flush(0, 2)
        outcomes = self.model.complete([(0, serials[5], 0), (0, serials[1], 0)], flushed=freed)
        self.assertEqual(outcomes, ["dropped", "done"])
        self.assertEqual(self.model.stray, 0)


class RetireTest(unittest.TestCase):
    def test_retire_stops_at_exception_until_flush(self):
        model = RobModel()
        serials = dispatch(model, 1, 8)
        model.complete([(1, serial, 5 if serial == 3 else 0) for serial in serials])
        self.assertEqual([op.serial for op in model.stream], [0, 1, 2, 3])
        self.assertTrue(model.threads[1].stopped)
        model.settle()
        applied, freed, _ = model.flush(1, 3)
        self.assertTrue(applied)
        self.assertEqual(len(freed), 4)
        later = dispatch(model, 1, 2)
        complete(model, 1, later)
        self.assertEqual([op.serial for op in model.stream], [0, 1, 2, 3, 8, 9])

    def test_lower_port_wins(self):
        model = RobModel()
        serials = dispatch(model, 0, 2)
        outcomes = model.complete([(0, serials[1], 7), (0, serials[1], 2)])
        self.assertEqual(outcomes, ["done", "stray"])
        self.assertEqual(model.op(0, serials[1]).exception, 7)

    def test_no_retire_beyond_a_waiting_head(self):
        model = RobModel()
        serials = dispatch(model, 0, 8)
        complete(model, 0, serials[1:])
        self.assertEqual(model.stream, [])
        complete(model, 0, serials[:1])
        self.assertEqual(len(model.stream), 8)


class StopTest(unittest.TestCase):
    """The table in Retire: what an applied flush does to the stop at exception op X."""

    def setUp(self):
        self.model = RobModel()
        self.serials = dispatch(self.model, 0, 8) + dispatch(self.model, 0, 8)
        self.model.settle()

    def fault(self):
        self.model.complete([(0, serial, 9 if serial == 2 else 0) for serial in self.serials[:8]])

    def take_output(self):
        blocker = dispatch(self.model, 1, 1)
        self.model.settle()
        self.model.hold_retire(1)
        complete(self.model, 1, blocker)
        self.model.group_shown(1)

    def test_wrong_path_flush_after_the_stop_keeps_it(self):
        self.fault()
        self.model.mark_shown(0, 2)
        applied, freed, _ = self.model.flush(0, 10)
        self.assertTrue(applied)
        self.assertEqual([op.serial for op in freed], self.serials[11:])
        self.assertTrue(self.model.threads[0].stopped)
        complete(self.model, 0, self.serials[8:11])
        self.assertEqual([op.serial for op in self.model.stream], [0, 1, 2])
        self.model.flush(0, 2)
        self.assertFalse(self.model.threads[0].stopped)
        self.assertEqual(self.model.threads[0].count, 0)

    def test_flush_at_the_stop_before_it_is_certainly_shown_is_refused(self):
        self.fault()
        with self.assertRaises(ModelError):
            self.model.flush(0, 2)

    def test_flush_at_the_stop_while_it_cannot_be_shown_keeps_it(self):
        self.take_output()
        self.fault()
        self.model.flush(0, 2)
        self.model.open_retire()
        self.assertTrue(self.model.threads[0].stopped)
        later = dispatch(self.model, 0, 4)
        complete(self.model, 0, later)
        self.assertEqual([op.serial for op in self.model.stream if op.thread == 0], [0, 1, 2])
        self.model.settle()
        self.model.flush(0, 2)
        self.assertFalse(self.model.threads[0].stopped)

    def test_flush_at_the_edge_ret_ready_rises_keeps_the_stop(self):
        self.take_output()
        self.fault()
        self.model.flush(0, 2, rising=True)
        self.model.open_retire()
        self.assertTrue(self.model.threads[0].stopped)

    def test_flush_before_the_stop_frees_it(self):
        self.take_output()
        self.fault()
        _, freed, _ = self.model.flush(0, 0)
        self.assertIn(2, [op.serial for op in freed])
        self.model.open_retire()
        self.assertFalse(self.model.threads[0].stopped)
        self.assertEqual([op.serial for op in self.model.stream if op.thread == 0], [0])

    def test_flush_at_a_held_stop_releases_it(self):
        complete(self.model, 0, self.serials[:2])
        self.model.settle()
        self.model.hold_retire(0)
        self.fault()
        self.model.group_shown(0)
        self.assertEqual([op.serial for op in self.model.threads[0].shown], [2])
        self.model.flush(0, 10)
        self.model.flush(0, 2)
        self.model.open_retire()
        self.assertFalse(self.model.threads[0].stopped)
        later = dispatch(self.model, 0, 2)
        complete(self.model, 0, later)
        self.assertEqual([op.serial for op in self.model.stream], [0, 1, 2] + later)


class LowReadyTest(unittest.TestCase):
    """ret_ready low for every thread: the register may still load one group."""

    def setUp(self):
        self.model = RobModel()
        self.serials = dispatch(self.model, 0, 8) + dispatch(self.model, 0, 8)
        self.model.settle()
        self.model.hold_retire()

    def test_flush_before_a_group_that_may_load_is_refused(self):
        complete(self.model, 0, self.serials[:8])
        with self.assertRaises(ModelError):
            self.model.flush(0, 3)

    def test_flush_beyond_every_op_that_may_load_is_applied(self):
        complete(self.model, 0, self.serials[:8])
        applied, freed, _ = self.model.flush(0, 10)
        self.assertTrue(applied)
        self.assertEqual([op.serial for op in freed], self.serials[11:])

    def test_flush_at_the_stop_is_refused(self):
        self.model.complete([(0, serial, 6 if serial == 2 else 0) for serial in self.serials[:8]])
        with self.assertRaises(ModelError):
            self.model.flush(0, 2)

    def test_flush_as_ret_ready_rises_is_refused(self):
        complete(self.model, 0, self.serials[:8])
        with self.assertRaises(ModelError):
            self.model.flush(0, 10, rising=True)


class HeldGroupTest(unittest.TestCase):
    """A flush while the thread's first group is held on ret_*."""

    def setUp(self):
        self.model = RobModel()
        self.serials = dispatch(self.model, 0, 8) + dispatch(self.model, 0, 8)
        self.model.settle()
        self.model.hold_retire(0)
        complete(self.model, 0, self.serials)
        self.model.group_shown(0)

    def test_interrupt_keeps_the_held_group_and_frees_the_one_behind(self):
        _, freed, _ = self.model.flush(0, 255)
        self.assertEqual([op.serial for op in freed], self.serials[8:])
        state = self.model.threads[0]
        self.assertTrue(state.uncertain)
        self.assertEqual(state.tail, 8)
        self.model.open_retire()
        stream = self.model.stream
        self.assertEqual([op.serial for op in stream], self.serials[:8])
        self.assertEqual([op.optional for op in stream], [False] + [True] * 7)

    def test_flush_inside_the_group_keeps_the_ops_up_to_it(self):
        self.model.flush(0, 3)
        self.model.open_retire()
        self.assertEqual([op.optional for op in self.model.stream], [False] * 4 + [True] * 4)

    def test_positions_stay_unknown_until_the_thread_is_rebased(self):
        self.model.flush(0, 255)
        with self.assertRaises(ModelError):
            self.model.flush(0, 7)
        later = dispatch(self.model, 0, 8)
        with self.assertRaises(ModelError):
            self.model.rebase(0)
        self.model.open_retire()
        complete(self.model, 0, later)
        self.model.rebase(0)
        self.assertFalse(self.model.threads[0].uncertain)
        self.assertEqual(self.model.threads[0].tail, 0)


class ScriptRuleTest(unittest.TestCase):
    """The generator keeps the rule in Completion and Flush on its own ports."""

    def test_flush_from_a_freed_op_only_at_the_next_edge(self):
        script = make_cases.Script("rule", 1)
        make_cases.fill(script, 0, 4)
        script.flush(0, 20, applied=True)
        script.flush(0, 25, applied=False)
        script.idle(1)
        with self.assertRaises(ModelError):
            script.flush(0, 25)

    def test_output_closed_only_once_settled(self):
        script = make_cases.Script("rule", 1)
        make_cases.fill(script, 0, 1)
        with self.assertRaises(ModelError):
            script.set_ret_ready(0)


class CapTest(unittest.TestCase):
    def test_count_stops_below_a_cap_that_is_not_a_multiple_of_eight(self):
        model = RobModel()
        model.config(packet(OP_WRITE, REG_NORMAL_CAP, 30))
        while model.ready(0):
            dispatch(model, 0, 6)
        self.assertEqual(model.threads[0].count, 24)

    def test_extended_cap_grant_and_loss(self):
        model = RobModel()
        first = dispatch(model, 2, 8)
        complete(model, 2, first[1:])
        for _ in range(7):
            complete(model, 2, dispatch(model, 2, 8))
        self.assertFalse(model.ready(2))
        model.set_inputs(llc_wait=0x4)
        self.assertEqual(model.holder, 2)
        self.assertTrue(model.ready(2))
        dispatch(model, 2, 8)
        self.assertEqual(model.holder, 2)
        dispatch(model, 2, 8)
        self.assertIsNone(model.holder)
        self.assertFalse(model.ready(2))

    def waiting_at(self, model, count):
        """Thread 0 at the given count with its head op waiting and fe_llc_wait high."""
        first = dispatch(model, 0, 1)
        while model.threads[0].count < count:
            complete(model, 0, dispatch(model, 0, min(8, count - model.threads[0].count)))
        model.set_inputs(llc_wait=0x1)
        self.assertIsNone(model.holder)
        return first

    def test_no_grant_while_a_full_group_still_fits(self):
        for count, lanes in ((49, 1), (49, 7), (53, 3), (55, 1)):
            model = RobModel()
            self.waiting_at(model, count)
            dispatch(model, 0, lanes)
            self.assertIsNone(model.holder)
            self.assertTrue(model.ready(0))
        dispatch(model, 0, 1)
        self.assertEqual(model.holder, 0)

    def test_empty_or_discarded_group_changes_nothing(self):
        model = RobModel()
        self.waiting_at(model, 56)
        serials, first = model.dispatch(0, 0)
        self.assertEqual((serials, first), ([], None))
        _, first = model.dispatch(0, 8, discarded=True)
        self.assertIsNone(first)
        self.assertEqual(model.threads[0].count, 56)
        self.assertIsNone(model.holder)

    def test_empty_group_the_thread_cannot_take_is_refused(self):
        model = RobModel()
        for _ in range(8):
            dispatch(model, 1, 8)
        with self.assertRaises(ModelError):
            model.dispatch(1, 0)

    def test_lowest_thread_wins_the_extended_cap(self):
        model = RobModel()
        for thread in (1, 3):
            first = dispatch(model, thread, 8)
            complete(model, thread, first[1:])
            for _ in range(7):
                complete(model, thread, dispatch(model, thread, 8))
        model.set_inputs(llc_wait=0xA)
        self.assertEqual(model.holder, 1)
        model.set_inputs(llc_wait=0x8)
        self.assertEqual(model.holder, 3)

    def test_gate_hysteresis(self):
        model = RobModel()
        serials = []
        levels = []
        for _ in range(8):
            serials += dispatch(model, 0, 8)
            model.settle()
            levels.append(model.threads[0].gate)
        self.assertEqual(levels, [0, 0, 0, 0, 0, 0, 1, 1])
        complete(model, 0, serials[:16])
        model.settle()
        self.assertEqual(model.threads[0].gate, 1)
        complete(model, 0, serials[16:17])
        model.settle()
        self.assertEqual(model.threads[0].gate, 0)

    def test_gate_unknown_after_mixed_phase(self):
        model = RobModel()
        serials = []
        for _ in range(7):
            serials += dispatch(model, 0, 8)
        complete(model, 0, serials[:6])
        model.settle()
        self.assertIsNone(model.threads[0].gate)


class PoolTest(unittest.TestCase):
    def fill(self, model, tails):
        model.config(packet(OP_WRITE, REG_NORMAL_CAP, 255))
        for thread, tail in enumerate(tails):
            while model.threads[thread].tail != tail:
                complete(model, thread, dispatch(model, thread, 1))
        for _ in range(POOL_ENTRIES // 32):
            for thread in range(4):
                dispatch(model, thread, 8)

    def test_full_groups_fill_every_macro(self):
        model = RobModel()
        self.fill(model, (0, 5, 17, 30))
        self.assertEqual(model.live_ops(), POOL_ENTRIES)
        self.assertEqual(model.macro_load(), [ENTRIES_PER_BANK // 2] * 8)
        with self.assertRaises(ModelError):
            dispatch(model, 0, 1)

    def test_one_free_row_is_not_enough_while_another_macro_is_full(self):
        model = RobModel()
        self.fill(model, (0, 0, 0, 0))
        head = model.threads[1].ops[0]
        complete(model, 1, [head.serial])
        self.assertEqual(model.live_ops(), POOL_ENTRIES - 1)
        with self.assertRaises(ModelError):
            dispatch(model, 1, 1)


class ConfigTest(unittest.TestCase):
    def reply(self, model, op, register, data=0):
        return model.config(packet(op, register, data))[0]

    def test_replies(self):
        model = RobModel()
        self.assertEqual(self.reply(model, OP_READ, REG_ID),
                         packet(STATUS_DONE, REG_ID, 1 | ENTRIES_PER_BANK << 8))
        self.assertEqual(self.reply(model, OP_WRITE, REG_EXTENDED_CAP, 1000),
                         packet(STATUS_DONE, REG_EXTENDED_CAP, 255))
        self.assertEqual(self.reply(model, OP_WRITE, REG_ID, 3),
                         packet(STATUS_READ_ONLY, REG_ID, 1 | ENTRIES_PER_BANK << 8))
        self.assertEqual(self.reply(model, OP_WRITE, REG_THREAD0, 3),
                         packet(STATUS_READ_ONLY, REG_THREAD0, 0))
        self.assertEqual(self.reply(model, OP_READ, 0x0E), packet(STATUS_UNKNOWN, 0x0E, 0))
        self.assertEqual(self.reply(model, 0b11, REG_NORMAL_CAP, 9),
                         packet(STATUS_BAD_OP, REG_NORMAL_CAP, 0))

    def test_counters_saturate_and_clear(self):
        model = RobModel()
        model.stray = 0xFFFF
        serials = dispatch(model, 0, 1)
        complete(model, 0, serials)
        complete(model, 0, serials)
        self.assertEqual(model.stray, 0xFFFF)
        self.assertEqual(self.reply(model, OP_WRITE, REG_STRAY_COMPLETIONS, 77),
                         packet(STATUS_DONE, REG_STRAY_COMPLETIONS, 0))
        model.flush(0, 100)
        self.assertEqual(self.reply(model, OP_READ, REG_IGNORED_FLUSHES),
                         packet(STATUS_DONE, REG_IGNORED_FLUSHES, 1))

    def test_counter_known_again_once_cleared(self):
        model = RobModel()
        model.forget_positions()
        self.assertEqual(model.config(packet(OP_READ, REG_STRAY_COMPLETIONS, 0))[1] & 0x3FFFFF, 0)
        model.drained()
        model.config(packet(OP_WRITE, REG_STRAY_COMPLETIONS, 0))
        self.assertEqual(model.config(packet(OP_READ, REG_STRAY_COMPLETIONS, 0))[1] & 0x3FFFFF, 0x3FFFFF)
        self.assertEqual(model.config(packet(OP_READ, REG_IGNORED_FLUSHES, 0))[1] & 0x3FFFFF, 0)

    def test_share_above_127_is_refused(self):
        with self.assertRaises(ModelError):
            RobModel().config(packet(OP_WRITE, REG_IQ_SHARE_ON, 200))


if __name__ == "__main__":
    unittest.main()
