"""Transaction-level reference model of the Kanjiroba-ROB ports and registers."""

import os
import re

THREADS = 4
LANES = 8
POSITIONS = 256
MAX_LIVE = 255

OP_WRITE = 0b01
OP_READ = 0b10
STATUS_DONE = 0b00
STATUS_READ_ONLY = 0b01
STATUS_UNKNOWN = 0b10
STATUS_BAD_OP = 0b11

REG_ID = 0x00
REG_NORMAL_CAP = 0x01
REG_EXTENDED_CAP = 0x02
REG_INCOMPLETE_THRESHOLD = 0x03
REG_GATE_ON_MARGIN = 0x04
REG_GATE_OFF_MARGIN = 0x05
REG_IQ_SHARE_ON = 0x06
REG_IQ_SHARE_OFF = 0x07
REG_THREAD0 = 0x08
REG_STRAY_COMPLETIONS = 0x0C
REG_IGNORED_FLUSHES = 0x0D

ID_REVISION = 1
COUNTER_MAX = 0xFFFF

RESET_VALUES = {
    REG_NORMAL_CAP: 64,
    REG_EXTENDED_CAP: 192,
    REG_INCOMPLETE_THRESHOLD: 16,
    REG_GATE_ON_MARGIN: 8,
    REG_GATE_OFF_MARGIN: 16,
    REG_IQ_SHARE_ON: 48,
    REG_IQ_SHARE_OFF: 40,
}
CAP_LIKE = (REG_NORMAL_CAP, REG_EXTENDED_CAP, REG_INCOMPLETE_THRESHOLD,
            REG_GATE_ON_MARGIN, REG_GATE_OFF_MARGIN)
SHARE_REGS = (REG_IQ_SHARE_ON, REG_IQ_SHARE_OFF)


def read_package_constant(name, path=None):
    """Integer localparam of rob_pkg, which sizes the pool."""
    if path is None:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        path = os.path.join(root, "rtl", "rob_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if not match:
        raise ValueError("%s not found in %s" % (name, path))
    return int(match.group(1))


ENTRIES_PER_BANK = read_package_constant("ENTRIES_PER_BANK")
POOL_ENTRIES = 4 * ENTRIES_PER_BANK
MACROS = 8
ROWS_PER_MACRO = ENTRIES_PER_BANK // 2


class ModelError(Exception):
    """A request that the specification leaves undefined, or that would hang the bench."""


def packet(op, register, data):
    return ((op & 3) << 30) | ((register & 0xFF) << 22) | (data & 0x3FFFFF)


class Op:
    def __init__(self, thread, serial, position, epoch):
        self.thread = thread
        self.serial = serial
        self.position = position
        self.epoch = epoch
        self.done = False
        self.exception = 0
        self.state = "live"       # live, retired, flushed
        self.freed_at = None      # dispatch count when the entry was freed
        self.shown = False        # certainly seen on ret_* before now
        self.optional = False     # may be freed instead, depending on the group split
        self.released = False     # its stop was released before it retired


class Thread:
    def __init__(self):
        self.head = 0
        self.tail = 0
        self.settled_head = 0
        self.ops = {}
        self.last_at = {}
        self.stop = None
        self.hold = None          # None, "low" (ret_ready low), "closed" (output taken) or "thread"
        self.shown = []           # ops that may form the held group, oldest first
        self.uncertain = False    # positions depend on the split of a held group
        self.rebased = False
        self.serial = 0
        self.gate = 0
        self.rose = False
        self.fell = False
        self.moved = False

    @property
    def stopped(self):
        return self.stop is not None

    def offset(self, position):
        """Place of a position from the head, with head - 1 as -1."""
        return (position - self.head + 1) % POSITIONS - 1

    @property
    def count(self):
        return (self.tail - self.head) % POSITIONS

    @property
    def incomplete(self):
        return sum(1 for op in self.ops.values() if not op.done)


class RobModel:
    """Ops are followed by thread and position, not by cycle.

    Retire is eager: every op that may retire is taken as retired at once. The
    bench only compares states that do not depend on retire timing, so the
    generator asks the model whether a result is certain before writing it.
    """

    def __init__(self):
        self.epoch = 0
        self.dispatches = 0
        self.stream = []
        self.settled_stream = 0
        self.reset()

    # Reset and registers

    def reset(self):
        self.threads = [Thread() for _ in range(THREADS)]
        self.registers = dict(RESET_VALUES)
        self.stray = 0
        self.ignored = 0
        self.holder = None
        self.iq_occupancy = [0] * THREADS
        self.llc_wait = 0
        self.by_serial = [dict() for _ in range(THREADS)]
        self.positions_known = True
        self.counters_known = {REG_STRAY_COMPLETIONS: True, REG_IGNORED_FLUSHES: True}
        self.epoch += 1

    def current_cap(self, thread):
        if self.holder == thread:
            return self.registers[REG_EXTENDED_CAP]
        return self.registers[REG_NORMAL_CAP]

    def thread_register(self, thread):
        """Value of THREADn and the mask of its bits that are certain."""
        state = self.threads[thread]
        value = state.count | (state.incomplete << 8)
        value |= (1 if self.holder == thread else 0) << 16
        mask = 0x1FFFF
        if state.gate is not None:
            value |= state.gate << 17
            mask |= 1 << 17
        return value, mask

    def register_value(self, register):
        if register == REG_ID:
            return ID_REVISION | (ENTRIES_PER_BANK << 8), 0x3FFFFF
        if register in RESET_VALUES:
            return self.registers[register], 0x3FFFFF
        if REG_THREAD0 <= register < REG_THREAD0 + THREADS:
            state = self.threads[register - REG_THREAD0]
            if (not self.positions_known or state.uncertain) and state.count:
                raise ModelError("thread register read while its count is unknown")
            return self.thread_register(register - REG_THREAD0)
        if register == REG_STRAY_COMPLETIONS:
            return self.stray, 0x3FFFFF if self.counters_known[register] else 0
        if register == REG_IGNORED_FLUSHES:
            return self.ignored, 0x3FFFFF if self.counters_known[register] else 0
        return None, 0

    def config(self, request):
        """Reply packet and the mask of its bits that are certain."""
        op = (request >> 30) & 3
        register = (request >> 22) & 0xFF
        data = request & 0x3FFFFF
        if op not in (OP_WRITE, OP_READ):
            return packet(STATUS_BAD_OP, register, 0), 0xFFFFFFFF
        value, mask = self.register_value(register)
        if value is None:
            return packet(STATUS_UNKNOWN, register, 0), 0xFFFFFFFF
        if op == OP_READ:
            return packet(STATUS_DONE, register, value), 0xFFC00000 | mask
        if register == REG_ID or REG_THREAD0 <= register < REG_THREAD0 + THREADS:
            return packet(STATUS_READ_ONLY, register, value), 0xFFC00000 | mask
        if register in CAP_LIKE:
            self.registers[register] = min(data, 255)
        elif register in SHARE_REGS:
            if data > 127:
                raise ModelError("a share above 127 has no specified result")
            self.registers[register] = data
        elif register == REG_STRAY_COMPLETIONS:
            self.stray = 0
        elif register == REG_IGNORED_FLUSHES:
            self.ignored = 0
        if register in self.counters_known and self.positions_known:
            self.counters_known[register] = True
        self.after_event(moved=range(THREADS))
        value, mask = self.register_value(register)
        return packet(STATUS_DONE, register, value), 0xFFC00000 | mask

    # Caps and gate

    def ready(self, thread):
        """disp_ready of a thread once the block has settled, caps only."""
        state = self.threads[thread]
        return state.count + 8 <= self.current_cap(thread) and state.count + 8 <= MAX_LIVE

    def gate_rule(self, thread, gate):
        state = self.threads[thread]
        cap = self.current_cap(thread)
        on_level = max(0, cap - self.registers[REG_GATE_ON_MARGIN])
        off_level = max(0, cap - self.registers[REG_GATE_OFF_MARGIN])
        iq = self.iq_occupancy[thread]
        rise = state.count >= on_level or iq >= self.registers[REG_IQ_SHARE_ON]
        fall = state.count < off_level and iq < self.registers[REG_IQ_SHARE_OFF]
        if rise and fall:
            return None
        if rise:
            return 1
        if fall:
            return 0
        return gate

    def update_holder(self):
        normal = self.registers[REG_NORMAL_CAP]
        threshold = self.registers[REG_INCOMPLETE_THRESHOLD]
        if self.holder is not None:
            state = self.threads[self.holder]
            if not ((self.llc_wait >> self.holder) & 1 and state.incomplete < threshold):
                self.holder = None
        if self.holder is None:
            for thread, state in enumerate(self.threads):
                if ((self.llc_wait >> thread) & 1 and state.count + 8 > normal
                        and state.incomplete < threshold):
                    self.holder = thread
                    break

    def after_event(self, moved=()):
        holder = self.holder
        self.update_holder()
        if holder != self.holder:
            moved = range(THREADS)
        for thread, state in enumerate(self.threads):
            if thread in moved:
                state.moved = True
            state.gate = self.gate_rule(thread, state.gate)

    def settle(self):
        """The block has gone quiet: every retire has happened and every lag has passed.

        Between two quiet points the gate is followed event by event. That is
        exact while the count only rose or only fell and no other input of the
        gate moved; otherwise only a decided final state is certain.
        """
        for op in self.stream[self.settled_stream:]:
            op.shown = True
        self.settled_stream = len(self.stream)
        for thread, state in enumerate(self.threads):
            if state.hold is None:
                state.settled_head = state.head
            moves = int(state.rose) + int(state.fell) + int(state.moved)
            if moves > 1:
                state.gate = self.gate_rule(thread, None)
            state.rose = state.fell = state.moved = False

    def set_inputs(self, llc_wait=None, iq=None):
        if llc_wait is not None:
            self.llc_wait = llc_wait
        moved = range(THREADS)
        if iq is not None:
            thread, value = iq
            self.iq_occupancy[thread] = value
            moved = (thread,)
        self.after_event(moved=moved)

    # Traffic

    def live_ops(self):
        return sum(len(state.ops) for state in self.threads)

    def macro_load(self):
        """Live ops in each payload macro: the op at position p sits in macro p mod 8."""
        load = [0] * MACROS
        for state in self.threads:
            for position in state.ops:
                # A rebased thread's positions are relative, so its ops may sit in any macro
                if state.rebased:
                    load = [value + 1 for value in load]
                else:
                    load[position % MACROS] += 1
        return load

    def dispatch(self, thread, lanes, discarded=False):
        """Serials of the group and the position of lane 0, or None if discarded."""
        if not self.positions_known:
            raise ModelError("dispatch while positions are unknown")
        state = self.threads[thread]
        serials = list(range(state.serial, state.serial + lanes))
        state.serial += lanes
        if discarded:
            return serials, None
        # An empty group still waits for disp_ready, so the bench would hang on one the thread cannot take
        if not self.ready(thread):
            raise ModelError("thread %d cannot take a group: count %d, cap %d"
                             % (thread, state.count, self.current_cap(thread)))
        if lanes == 0:
            return serials, None
        # A group takes at most one row of each macro, so one free row in every macro is enough
        if max(self.macro_load()) >= ROWS_PER_MACRO:
            raise ModelError("a payload macro is full, so no thread can take a group")
        first = state.tail
        for lane, serial in enumerate(serials):
            position = (first + lane) % POSITIONS
            op = Op(thread, serial, position, self.epoch)
            state.ops[position] = op
            state.last_at[position] = op
            self.by_serial[thread][serial] = op
        state.tail = (state.tail + lanes) % POSITIONS
        state.rose = True
        self.dispatches += 1
        self.after_event()
        return serials, first

    def op(self, thread, serial):
        try:
            return self.by_serial[thread][serial]
        except KeyError:
            raise ModelError("thread %d has no op %d" % (thread, serial))

    def complete(self, completions, flushed=()):
        """Completions of one edge, in port order. Returns the outcome of each."""
        outcomes = []
        for thread, serial, exception in completions:
            op = self.op(thread, serial)
            if op in flushed:
                outcomes.append("dropped")
                continue
            if op.state == "live" and not op.done:
                op.done = True
                op.exception = exception
                outcomes.append("done")
                continue
            if op.state == "flushed":
                raise ModelError("completion of thread %d op %d after the flush that freed it"
                                 % (thread, serial))
            if op.state == "retired" and op.freed_at != self.dispatches:
                raise ModelError("completion of a freed entry that may be handed out again")
            self.stray = min(COUNTER_MAX, self.stray + 1)
            outcomes.append("stray")
        self.retire()
        self.after_event()
        return outcomes

    def in_range(self, position, head, tail):
        count = (tail - head) % POSITIONS
        return (position - head + 1) % POSITIONS <= count

    def flush(self, thread, position, rising=False):
        """Applies a flush and returns whether it was applied, the ops it freed and its source.

        The source is the op that the flush comes from, when that op is live or
        was freed by a flush. With rising set, ret_ready rises at the flush's
        edge, so nothing held by the closed output can have been shown before it.
        """
        if not self.positions_known:
            raise ModelError("flush while positions are unknown")
        state = self.threads[thread]
        if state.uncertain:
            raise ModelError("flush of thread %d while its positions depend on a group split" % thread)
        source = state.last_at.get(position)
        if source is not None and source.state == "retired":
            source = None
        outcomes = set()
        head = state.settled_head
        while True:
            outcomes.add(self.in_range(position, head, state.tail))
            if head == state.head:
                break
            head = (head + 1) % POSITIONS
        if len(outcomes) != 1:
            raise ModelError("flush outcome depends on retire timing")
        applied = outcomes.pop()
        freed = []
        if not applied:
            self.ignored = min(COUNTER_MAX, self.ignored + 1)
            self.retire()
            self.after_event()
            return applied, freed, source

        # Ops in the output register count as retired: the flush acts at the held group's end
        kept = state.offset(position)
        if state.hold == "thread" and not state.shown and self.committable(state):
            raise ModelError("flush while the held group of thread %d may be on ret_* or not" % thread)
        # ret_valid may rise while ret_ready is low, so a group of the thread may be in the register
        if state.hold == "low":
            loadable = self.committable(state)
            if rising or (loadable and kept < state.offset(loadable[-1].position)):
                raise ModelError("flush of thread %d may meet a group loaded while ret_ready is low" % thread)
        if state.shown:
            end = state.offset(state.shown[-1].position)
            first_uncertain = max(kept + 1, 1)
            for op in state.shown[first_uncertain:]:
                op.optional = True
                state.uncertain = True
            kept = max(kept, end)

        # The retire stop, by the table in Retire
        stop = state.stop
        if stop is None:
            for op in self.committable(state):
                if op.exception and not op.released:
                    stop = op
        if stop is not None and kept == state.offset(stop.position):
            if stop.shown and not rising:
                stop.released = True
                state.stop = None
            elif state.hold == "closed" or rising or (state.shown and stop not in state.shown):
                pass
            else:
                raise ModelError("whether the flush at thread %d op %d releases the stop depends on "
                                 "when the op was shown" % (thread, stop.serial))

        first = (state.head + kept + 1) % POSITIONS
        while first != state.tail:
            op = state.ops.pop(first)
            op.state = "flushed"
            op.freed_at = self.dispatches
            freed.append(op)
            first = (first + 1) % POSITIONS
        if freed:
            state.fell = True
        state.tail = (state.head + kept + 1) % POSITIONS
        self.retire()
        self.after_event()
        return applied, freed, source

    def committable(self, state):
        """Done ops from the head that retire could take now, up to the first exception."""
        ops = []
        position = state.head
        while state.stop is None and position != state.tail and len(ops) < 8:
            op = state.ops[position]
            if not op.done:
                break
            ops.append(op)
            if op.exception:
                break
            position = (position + 1) % POSITIONS
        return ops

    def retire(self):
        for thread, state in enumerate(self.threads):
            if state.hold is not None:
                continue
            while state.stop is None and state.head != state.tail:
                op = state.ops[state.head]
                if not op.done:
                    break
                del state.ops[state.head]
                op.state = "retired"
                op.freed_at = self.dispatches
                self.stream.append(op)
                state.head = (state.head + 1) % POSITIONS
                state.fell = True
                if op.exception and not op.released:
                    state.stop = op

    # Output register held by ret_ready

    def hold_retire(self, thread=None):
        """ret_ready low: for every thread from a settled block, or only while this thread's group is shown.

        With ret_ready low for every thread the register may still load one group.
        """
        if thread is None:
            for state in self.threads:
                if state.head != state.settled_head:
                    raise ModelError("the output is closed before retire has settled")
                state.hold = "low"
        else:
            self.threads[thread].hold = "thread"

    def group_shown(self, thread):
        """The bench has seen the thread's first group since the hold on ret_*, held there."""
        state = self.threads[thread]
        if state.hold != "thread":
            raise ModelError("thread %d is not held" % thread)
        state.shown = self.committable(state)
        if not state.shown:
            raise ModelError("thread %d has no group to show" % thread)
        state.shown[0].shown = True
        # The register is taken, so no other thread can show anything until it opens
        for other in self.threads:
            if other.hold in (None, "low"):
                if other.head != other.settled_head:
                    raise ModelError("the output is taken before retire has settled")
                other.hold = "closed"

    def open_retire(self):
        for state in self.threads:
            state.hold = None
            state.shown = []
        self.retire()
        self.after_event()

    def mark_shown(self, thread, serial):
        self.op(thread, serial).shown = True

    def rebase(self, thread):
        """Positions of an emptied thread count again from 0, as the bench does from its head."""
        state = self.threads[thread]
        if state.ops or state.stop is not None or state.hold is not None:
            raise ModelError("thread %d cannot be rebased before it is empty and open" % thread)
        fresh = Thread()
        fresh.serial = state.serial
        fresh.gate = state.gate
        fresh.rebased = True
        self.threads[thread] = fresh
        self.after_event()

    def retired(self, thread, serial):
        return self.op(thread, serial).state == "retired"

    def forget_positions(self):
        """Traffic that the bench made up itself: only the totals stay known."""
        self.positions_known = False
        self.counters_known = {REG_STRAY_COMPLETIONS: False, REG_IGNORED_FLUSHES: False}
        for state in self.threads:
            state.gate = None

    def drained(self):
        """The bench has emptied every thread after traffic of its own.

        Positions count again from 0 at each thread's head, and the bench
        adds the head it has seen to every position of later commands.
        """
        self.positions_known = True
        self.threads = [Thread() for _ in range(THREADS)]
        for state in self.threads:
            state.gate = None
        self.by_serial = [dict() for _ in range(THREADS)]
        self.holder = None
        self.llc_wait = 0
        self.iq_occupancy = [0] * THREADS
        self.epoch += 1
        self.after_event()
