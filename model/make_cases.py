#!/usr/bin/env python3
"""Writes the testbench's command scripts and expected retire streams to tests/cases."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rob_model import (  # noqa: E402
    RobModel, ModelError, packet, THREADS, LANES, POSITIONS, OP_READ, OP_WRITE, MACROS,
    ROWS_PER_MACRO, REG_ID, REG_NORMAL_CAP, REG_EXTENDED_CAP, REG_INCOMPLETE_THRESHOLD,
    REG_GATE_ON_MARGIN, REG_GATE_OFF_MARGIN, REG_IQ_SHARE_ON, REG_IQ_SHARE_OFF,
    REG_THREAD0, REG_STRAY_COMPLETIONS, REG_IGNORED_FLUSHES, COUNTER_MAX)

COMMAND = "python3 model/make_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# Command codes, as tb/rob_tb.sv reads them
(END, DISP, CMP, FLUSH, QUIET, CFG, CHECK, SET, WAITRET, RESET, AUTO, DRAIN, IDLE, BURST,
 WAITSHOWN, REBASE) = range(16)
JOIN = 1
FROM_BENCH_STRAY = 2
FROM_BENCH_IGNORED = 4
FROM_BENCH_THREAD = 8

SET_LLC, SET_IQ, SET_RET_READY, SET_RSP_READY, SET_RET_HOLD = range(5)

# Position of a group that the bench judges from what it saw on ret_*, and stream ops that may be freed
POSITION_FROM_BENCH = 0xFFFFFFFE
OPTIONAL = 0x8000
BURST_STRAY, BURST_IGNORED = range(2)

# AUTO fields
AUTO_RANDOM_DISPATCH = 1 << 8
AUTO_RANDOM_COMPLETION = 1 << 13
AUTO_RANDOM_IQ = 1 << 14
AUTO_RANDOM_LLC = 1 << 15
AUTO_DOUBLE_COMPLETION = 1 << 16
AUTO_TWIN_PORTS = 1 << 17
AUTO_EMPTY_GROUPS = 1 << 28
AUTO_STALLED_FLUSHES = 1 << 29
AUTO_INTERRUPTS = 1 << 30
FIGURE_WORKLOAD, FIGURE_SINGLE, FIGURE_STALLED = 1, 2, 3

ALWAYS = 256


def state_free(op, register):
    """Requests whose reply cannot depend on the traffic or change it."""
    if op not in (OP_READ, OP_WRITE):
        return True
    if register == REG_ID or register >= 0x0E:
        return True
    return REG_NORMAL_CAP <= register <= REG_IQ_SHARE_OFF


class Script:
    def __init__(self, name, seed):
        self.name = name
        self.model = RobModel()
        self.random = random.Random(seed)
        self.ports = random.Random(seed * 7919 + 1)
        self.words = []
        self.quiet_since_traffic = True
        self.freed_last_edge = set()
        self.settle_cycles = 40

    def emit(self, op, a=0, b=0, c=0, d=0, flags=0, edge=False):
        for value, width in ((a, 16), (b, 32), (c, 32), (d, 32)):
            if not 0 <= value < (1 << width):
                raise ModelError("field out of range in %s" % self.name)
        if not edge:
            self.freed_last_edge = set()
        self.words.append((op << 120) | (flags << 112) | (a << 96) | (b << 64) | (c << 32) | d)

    def traffic(self):
        self.quiet_since_traffic = False

    # Ports

    def dispatch(self, thread, lanes):
        serials, first = self.model.dispatch(thread, lanes)
        if first is not None and self.model.threads[thread].uncertain:
            first = POSITION_FROM_BENCH
        self.emit(DISP, thread, lanes, first if first is not None else 0xFFFFFFFF)
        self.traffic()
        return serials

    def next_port(self):
        return self.ports.randrange(8)

    def complete(self, thread, serials, exceptions=None, shuffle=False):
        """Completes ops in edges of up to eight, on random ports."""
        exceptions = exceptions or {}
        serials = list(serials)
        if shuffle:
            self.random.shuffle(serials)
        while serials:
            size = min(len(serials), self.random.randint(1, 8) if shuffle else 8)
            batch, serials = serials[:size], serials[size:]
            self.edge(complete=[(thread, serial, exceptions.get(serial, 0), None)
                                for serial in batch])

    def edge(self, dispatch=None, complete=(), flush=None, rising=False):
        """Commands that must transfer at one edge."""
        ready_before = dispatch is not None and self.model.ready(dispatch[0])
        flushed = []
        flush_applied = None
        source = 0
        freed_before = self.freed_last_edge
        if flush is not None:
            flush = (flush[0], flush[1] % POSITIONS)
            thread, position = flush
            flush_applied, flushed, origin = self.model.flush(thread, position, rising=rising)
            # A flush from an op that an applied flush freed may follow it only at the next edge
            if origin is not None:
                if origin.state == "flushed" and origin not in flushed and origin not in freed_before:
                    raise ModelError("flush (%d, %d) from op %d, freed before the previous edge"
                                     % (thread, position, origin.serial))
                source = origin.serial + 1
        ports = []
        used = set()
        for thread, serial, exception, port in complete:
            if port is None:
                port = self.next_port()
                while port in used:
                    port = self.next_port()
            if port in used:
                raise ModelError("two completions on one port")
            used.add(port)
            ports.append((port, thread, serial, exception))
        ports.sort()
        if ports:
            self.model.complete([(t, s, e) for _, t, s, e in ports], flushed=flushed)
        dispatched = None
        first = None
        if dispatch is not None:
            thread, lanes = dispatch
            discarded = flush is not None and flush[0] == thread
            if discarded and not ready_before:
                raise ModelError("thread %d cannot take the group that its flush discards" % thread)
            dispatched, first = self.model.dispatch(thread, lanes, discarded=discarded)
        if first is not None and self.model.threads[dispatch[0]].uncertain:
            first = POSITION_FROM_BENCH
        words = []
        if flush is not None:
            words.append((FLUSH, flush[0], flush[1], int(flush_applied), source))
        for port, thread, serial, exception in ports:
            words.append((CMP, thread, serial, exception, port))
        if dispatch is not None:
            words.append((DISP, dispatch[0], dispatch[1],
                          first if first is not None else 0xFFFFFFFF, 0))
        for number, (op, a, b, c, d) in enumerate(words):
            self.emit(op, a, b, c, d, flags=JOIN if number else 0, edge=True)
        self.freed_last_edge = set(flushed)
        self.traffic()
        return dispatched, flush_applied

    def complete_mixed(self, ops, exceptions=None):
        """Completes ops of any threads, given as (thread, serial), in shuffled edges of up to eight."""
        exceptions = exceptions or {}
        ops = list(ops)
        self.random.shuffle(ops)
        while ops:
            size = min(len(ops), self.random.randint(1, 8))
            batch, ops = ops[:size], ops[size:]
            self.edge(complete=[(thread, serial, exceptions.get((thread, serial), 0), None)
                                for thread, serial in batch])

    def flush(self, thread, position, applied=None):
        _, result = self.edge(flush=(thread, position % POSITIONS))
        if applied is not None and result != applied:
            raise ModelError("flush (%d, %d) applied %s, expected %s"
                             % (thread, position, result, applied))
        return result

    def burst(self, kind, cycles):
        if self.model.live_ops() or not self.model.positions_known:
            raise ModelError("bursts need an empty block")
        if kind == BURST_STRAY:
            self.model.stray = min(COUNTER_MAX, self.model.stray + 8 * cycles)
        position = (self.model.threads[0].head + 4) % POSITIONS
        if kind == BURST_IGNORED:
            self.model.ignored = min(COUNTER_MAX, self.model.ignored + cycles)
        self.emit(BURST, kind, cycles, position)
        self.traffic()

    # Waits

    def quiet(self, cycles=None):
        """Waits until the block has settled, then checks disp_ready and the fetch gates."""
        if cycles is None:
            cycles = self.settle_cycles
        if any(state.shown for state in self.model.threads):
            raise ModelError("a group held on ret_* keeps the block from settling")
        if any(state.hold == "low" and self.model.committable(state) for state in self.model.threads):
            raise ModelError("a group loaded while ret_ready is low keeps the block from settling")
        self.emit(QUIET, cycles)
        self.model.settle()
        self.quiet_since_traffic = True
        self.check()

    def idle(self, cycles):
        self.emit(IDLE, cycles)

    def wait_retired(self, thread, serial):
        if not self.model.retired(thread, serial):
            raise ModelError("op %d of thread %d never retires" % (serial, thread))
        self.model.mark_shown(thread, serial)
        self.emit(WAITRET, thread, serial)

    def wait_shown(self, thread):
        """Waits until the thread's group is held on ret_*."""
        self.model.group_shown(thread)
        self.emit(WAITSHOWN, thread)

    def rebase(self, thread):
        """Once the thread is empty, its positions count from its head again."""
        self.model.rebase(thread)
        self.emit(REBASE, thread)

    # Inputs

    def set_llc(self, mask):
        self.model.set_inputs(llc_wait=mask)
        self.emit(SET, SET_LLC, mask)

    def set_iq(self, thread, value):
        self.model.set_inputs(iq=(thread, value))
        self.emit(SET, SET_IQ, value, thread)

    def set_ret_ready(self, chance):
        """ret_ready high with this chance in 256; 0 closes the output, which needs a settled block."""
        if chance == 0:
            if not self.quiet_since_traffic:
                raise ModelError("the output is closed before the block has settled")
            self.model.hold_retire()
        else:
            self.model.open_retire()
        self.emit(SET, SET_RET_READY, chance)

    def hold_thread(self, thread):
        """ret_ready low whenever the thread's group is shown, high otherwise."""
        self.model.hold_retire(thread)
        self.emit(SET, SET_RET_HOLD, thread)

    def open_with_flush(self, thread, position, applied=None):
        """A flush at the edge at which ret_ready rises after being held low."""
        self.emit(SET, SET_RET_READY, ALWAYS)
        _, result = self.edge(flush=(thread, position % POSITIONS), rising=True)
        if applied is not None and result != applied:
            raise ModelError("flush (%d, %d) applied %s, expected %s"
                             % (thread, position, result, applied))
        self.model.open_retire()
        return result

    def set_rsp_ready(self, chance):
        self.emit(SET, SET_RSP_READY, chance)

    # Configuration

    def request(self, op, register, data=0):
        lagging = list(range(REG_THREAD0, REG_THREAD0 + THREADS))
        lagging += [REG_STRAY_COMPLETIONS, REG_IGNORED_FLUSHES]
        if op in (OP_READ, OP_WRITE) and register in lagging and not self.quiet_since_traffic:
            raise ModelError("counter read before the block has settled")
        request = packet(op, register, data)
        reply, mask = self.model.config(request)
        flags = 0
        if op in (OP_READ, OP_WRITE) and not self.model.counters_known.get(register, True):
            flags = FROM_BENCH_STRAY if register == REG_STRAY_COMPLETIONS else FROM_BENCH_IGNORED
        self.emit(CFG, 0, request, reply, mask, flags=flags)
        return reply & 0x3FFFFF

    def read(self, register):
        return self.request(OP_READ, register)

    def write(self, register, data):
        return self.request(OP_WRITE, register, data)

    def check(self):
        """disp_ready and fe_fetch_gate once settled."""
        if not self.quiet_since_traffic:
            raise ModelError("ready check before the block has settled")
        ready = gate = gate_mask = 0
        for thread in range(THREADS):
            ready |= int(self.model.ready(thread)) << thread
            value = self.model.threads[thread].gate
            if value is not None:
                gate |= value << thread
                gate_mask |= 1 << thread
        self.emit(CHECK, ready | (gate << 4) | (gate_mask << 8))

    def read_threads(self):
        for thread in range(THREADS):
            self.read(REG_THREAD0 + thread)

    def read_thread_from_bench(self, thread):
        """THREADn with count and incomplete from the bench's scoreboard, while a group is held."""
        request = packet(OP_READ, REG_THREAD0 + thread, 0)
        reply = packet(0, REG_THREAD0 + thread, 0)
        self.emit(CFG, 0, request, reply, 0xFFC0FFFF, flags=FROM_BENCH_THREAD)

    # Traffic of the bench's own

    def auto(self, cycles, flags, exception_rate=0, flush_rate=0, idle_rate=0,
             reset_at=0, reset_length=0, background=()):
        """Random or full-rate traffic made up by the bench, checked by its scoreboard.

        background holds (op, register, data) requests that the bench sends
        during the traffic; their replies must not depend on the traffic.
        """
        if self.model.live_ops():
            raise ModelError("bench traffic must start from an empty block")
        self.emit(AUTO, cycles, flags, exception_rate | (flush_rate << 10) | (idle_rate << 20),
                  reset_at | (reset_length << 16) | (len(background) << 24))
        if reset_at:
            self.model.reset()
        self.model.forget_positions()
        for op, register, data in background:
            if not state_free(op, register):
                raise ModelError("background request depends on traffic")
            request = packet(op, register, data)
            reply, mask = self.model.config(request)
            self.emit(CFG, 0, request, reply, mask)
        self.traffic()

    def drain(self):
        self.emit(DRAIN)
        self.model.drained()
        self.model.settle()
        self.quiet_since_traffic = True

    def reset(self, cycles):
        if not self.quiet_since_traffic:
            raise ModelError("a scripted reset needs a settled block")
        self.emit(RESET, cycles)
        self.model.reset()
        self.model.settle()

    def reset_in_flight(self, thread, gap, cycles, flush=False):
        """A reset that lands while completions or a flush are still on their way.

        The head op is left waiting so that nothing can retire before the
        reset, which drops the completions and must leave every count at 0.
        """
        if not self.quiet_since_traffic:
            raise ModelError("a scripted reset needs a settled block")
        serials = self.dispatch(thread, 8)
        self.quiet()
        if flush:
            self.flush(thread, self.model.threads[thread].head - 1, applied=True)
        else:
            for number, serial in enumerate(serials[1:]):
                self.emit(CMP, thread, serial, 0, number, flags=JOIN if number else 0)
        if gap:
            self.idle(gap)
        self.emit(RESET, cycles)
        self.model.reset()
        self.quiet()
        self.read_threads()

    def finish(self):
        """Every run ends with the block drained and every thread read back empty."""
        if self.model.live_ops():
            raise ModelError("%s ends with live ops" % self.name)
        self.quiet()
        self.read_threads()
        self.emit(END)

    # Output

    def write_files(self, folder):
        header = "// Generated by %s; do not edit\n" % COMMAND
        with open(os.path.join(folder, self.name + ".hex"), "w") as handle:
            handle.write(header)
            handle.write("// %s: %d commands\n" % (self.name, len(self.words)))
            for word in self.words:
                handle.write("%032x\n" % word)
        with open(os.path.join(folder, self.name + "_retire.hex"), "w") as handle:
            handle.write(header)
            handle.write("// %s: %d retired ops, thread epoch serial exception (bit 15: may be freed)\n"
                         % (self.name, len(self.model.stream)))
            for op in self.model.stream:
                handle.write("%02x%02x%08x%04x\n" % (op.thread, op.epoch & 0xFF, op.serial,
                                                     op.exception | (OPTIONAL if op.optional else 0)))


# Common steps

def align(script, thread, alignment, modulus=8):
    """Retires ops until the thread's tail sits at the given position mod modulus."""
    state = script.model.threads[thread]
    lanes = (alignment - state.tail) % modulus
    while lanes:
        batch = script.dispatch(thread, min(lanes, 8))
        script.complete(thread, batch)
        lanes -= len(batch)


def bring_to(script, thread, alignment):
    """Empties a thread with its tail at the given position mod 8."""
    state = script.model.threads[thread]
    lanes = (alignment - state.tail) % 8
    if lanes:
        serials = script.dispatch(thread, lanes)
        script.complete(thread, serials)
    script.quiet()


def fill(script, thread, groups, lanes=8, complete=False):
    serials = []
    for _ in range(groups):
        batch = script.dispatch(thread, lanes)
        if complete:
            script.complete(thread, batch)
        serials += batch
    return serials


def fill_pool(script, starts, order, modulus=32):
    """Full groups of every thread, none completed, until every row of every payload macro is taken.

    Any eight consecutive positions lie in eight different macros, so the
    pool fills evenly whatever the tails. Each tail starts at its start
    position mod modulus.
    """
    for thread in range(THREADS):
        align(script, thread, starts[thread], modulus)
    ops = {thread: [] for thread in range(THREADS)}
    for _ in range(ROWS_PER_MACRO * MACROS // (8 * THREADS)):
        for thread in order:
            ops[thread] += script.dispatch(thread, 8)
    script.quiet()
    script.read_threads()
    return ops


def complete_by_macro(script, ops, offset, paired):
    """Completes each op on port (macro + offset) mod 8, where the op at position p is in macro p mod 8.

    Paired, port a + 1 names the op too at the same edge, with another code, and
    counts as stray (port 7 goes alone). Ops already done take a stray
    completion on port a. Over eight offsets every macro meets every port.
    """
    queues = [[] for _ in range(MACROS)]
    for thread, serial in ops:
        position = script.model.op(thread, serial).position
        queues[(position + offset) % MACROS].append((thread, serial))
    for queue in queues:
        script.random.shuffle(queue)
    groups = ((0, 2, 4, 6), (1, 3, 5, 7)) if paired else (tuple(range(MACROS)),)
    for ports in groups:
        while any(queues[port] for port in ports):
            completions = []
            for port in ports:
                if not queues[port]:
                    continue
                thread, serial = queues[port].pop()
                done = script.model.op(thread, serial).done
                completions.append((thread, serial, script.random.randint(1, 15) if done else 0, port))
                if paired and port < MACROS - 1:
                    completions.append((thread, serial, script.random.randint(1, 15), port + 1))
            script.edge(complete=completions)


def macro_batches(script, thread, serials):
    """The thread's ops by payload macro, in batches of up to eight, oldest first."""
    queues = [[] for _ in range(MACROS)]
    for serial in serials:
        queues[script.model.op(thread, serial).position % MACROS].append(serial)
    return [queue[start:start + LANES] for queue in queues for start in range(0, len(queue), LANES)]


def complete_rows(script, order, repeat=False):
    """After a reset, each thread in turn takes a quarter of every payload macro's rows, then
    eight ops of one thread in one macro complete at each edge, one on every port.

    Free rows are handed out from row 0 upwards, so the thread at place k of the order
    holds quarter k of each macro and every edge lands eight completions of one thread in
    sixteen neighbouring rows. Each thread's head op completes last, so that its counts are
    read with nothing retired. With repeat, one edge of each thread names an op on two
    ports, the higher one with an exception code that must not act, and its eighth op
    completes later.
    """
    script.reset(2)
    groups = ROWS_PER_MACRO // THREADS
    script.write(REG_NORMAL_CAP, LANES * groups)
    script.quiet()
    ops = {}
    for thread in order:
        ops[thread] = fill(script, thread, groups)
    script.quiet()
    script.read_threads()

    batches = []
    last = []
    for thread in order:
        for batch in macro_batches(script, thread, ops[thread]):
            (last if ops[thread][0] in batch else batches).append((thread, batch))
    script.random.shuffle(batches)
    repeated = set()
    left = []
    for thread, batch in batches:
        ports = script.random.sample(range(LANES), len(batch))
        named = dict(zip(ports, batch))
        codes = dict.fromkeys(ports, 0)
        if repeat and thread not in repeated:
            repeated.add(thread)
            low, high = sorted(script.random.sample(ports, 2))
            left.append((thread, named[high]))
            named[high] = named[low]
            codes[high] = script.random.randint(1, 15)
        script.edge(complete=[(thread, named[port], codes[port], port) for port in sorted(ports)])
    script.complete_mixed(left)
    script.quiet()
    script.read_threads()
    script.read(REG_STRAY_COMPLETIONS)

    for thread, batch in last:
        ports = script.random.sample(range(LANES), len(batch))
        script.edge(complete=[(thread, serial, 0, port) for serial, port in zip(batch, ports)])
    script.quiet()
    script.read_threads()
    script.read(REG_STRAY_COMPLETIONS)


def release_late(script, ops, parity, offset):
    """Completes the ops at the other parity first, then these one by one in program order.

    Each late op is left waiting long enough for the retire scan to reach it
    with every older op done. The early ops wait done behind them and take a
    stray completion each.
    """
    late = {thread: [] for thread in range(THREADS)}
    early = []
    for thread, serials in ops.items():
        for serial in serials:
            if script.model.op(thread, serial).position % 2 == parity:
                late[thread].append(serial)
            else:
                early.append((thread, serial))
    complete_by_macro(script, early, offset, paired=True)
    complete_by_macro(script, early, offset + 4, paired=False)
    script.quiet()
    script.read_threads()
    script.read(REG_STRAY_COMPLETIONS)
    for step in range(len(late[0])):
        script.edge(complete=[(thread, late[thread][step], 0, None) for thread in range(THREADS)])
        for thread in range(THREADS):
            script.wait_retired(thread, late[thread][step])
        script.idle(8)
    script.quiet()


def release_held(script, ops, offset):
    """Completes every op but each thread's oldest, in pairs, then once more as strays, then the oldest."""
    heads = [(thread, serials[0]) for thread, serials in ops.items()]
    rest = [(thread, serial) for thread, serials in ops.items() for serial in serials[1:]]
    complete_by_macro(script, rest, offset, paired=True)
    complete_by_macro(script, rest, offset + 4, paired=False)
    script.quiet()
    script.read_threads()
    script.read(REG_STRAY_COMPLETIONS)
    script.complete_mixed(heads)
    script.quiet()


def complete_all(script, thread, shuffle=True):
    state = script.model.threads[thread]
    serials = [op.serial for op in state.ops.values() if not op.done]
    script.complete(thread, sorted(serials), shuffle=shuffle)


SCAN_WINDOW = 16


def head_across_scan(script, thread, offset):
    """The head op completes offset edges after the op before it, which wakes the thread's scans.

    The ops after the head are done beforehand, so the scans that the older
    op's completion starts run over the head op as it completes. Each trial
    takes 24 positions, so the alignment holds from one to the next.
    """
    serials = fill(script, thread, 3)
    older, waiting = serials[7], serials[8]
    script.complete(thread, serials[:7])
    script.complete(thread, serials[9:], shuffle=True)
    script.quiet(16)
    if offset == 0:
        script.edge(complete=[(thread, older, 0, None), (thread, waiting, 0, None)])
    else:
        script.edge(complete=[(thread, older, 0, None)])
        if offset > 1:
            script.idle(offset - 1)
        script.edge(complete=[(thread, waiting, 0, None)])
    script.wait_retired(thread, serials[-1])
    script.idle(4)


def head_across_release(script, thread, offset):
    """A done group held off by ret_ready low; the next group's head completes around the release."""
    serials = fill(script, thread, 3)
    waiting = serials[8]
    script.quiet(16)
    script.set_ret_ready(0)
    script.complete(thread, serials[:8] + serials[9:16], shuffle=True)
    script.idle(10)
    if offset < SCAN_WINDOW // 2:
        script.edge(complete=[(thread, waiting, 0, None)])
        script.idle(SCAN_WINDOW // 2 - offset)
        script.set_ret_ready(ALWAYS)
    else:
        script.set_ret_ready(ALWAYS)
        if offset > SCAN_WINDOW // 2:
            script.idle(offset - SCAN_WINDOW // 2)
        script.edge(complete=[(thread, waiting, 0, None)])
    script.complete(thread, serials[16:], shuffle=True)
    script.wait_retired(thread, serials[-1])


def dispatch_across_scan(script, thread, alignment):
    """Done ops at a misaligned head end at the tail, and a group is dispatched there offset edges later.

    One to three ops end at the tail, which stands at the given position mod
    8, and complete at one edge. The group that fills the eight positions
    then goes to the tail. The done ops share a list row with the tail, or
    end the row before it when the tail is a multiple of four, so the scans
    that their completion wakes read the row that the group writes. Every
    trial leaves the thread empty at the same alignment.
    """
    sizes = [size for size in (1, 2, 3) if (alignment - size) % 4]
    size = sizes[thread % len(sizes)]
    bring_to(script, thread, (alignment - size) % 8)
    for offset in range(SCAN_WINDOW):
        done = script.dispatch(thread, size)
        script.idle(8)
        completions = [(thread, serial, 0, None) for serial in done]
        if offset == 0:
            group, _ = script.edge(dispatch=(thread, 8 - size), complete=completions)
        else:
            script.edge(complete=completions)
            if offset > 1:
                script.idle(offset - 1)
            group = script.dispatch(thread, 8 - size)
        script.wait_retired(thread, done[-1])
        script.complete(thread, group)
        script.wait_retired(thread, group[-1])
        script.idle(2)
    script.quiet(16)


def flush_across_commit(script, thread, offset):
    """A held group, eight ops behind it completed at one edge, and an interrupt offset edges later.

    The ops behind are freed whether their scans have committed them or not,
    and only the held group retires.
    """
    serials = fill(script, thread, 2)
    state = script.model.threads[thread]
    script.quiet(16)
    script.hold_thread(thread)
    script.complete(thread, serials[:8])
    script.wait_shown(thread)
    script.idle(4)
    behind = [(thread, serial, 0, None) for serial in serials[8:]]
    if offset == 0:
        script.edge(complete=behind, flush=(thread, state.head - 1))
    else:
        script.edge(complete=behind)
        if offset > 1:
            script.idle(offset - 1)
        script.flush(thread, state.head - 1, applied=True)
    script.set_ret_ready(ALWAYS)
    script.wait_retired(thread, serials[0])
    script.quiet(16)
    if state.uncertain:
        script.rebase(thread)


HELD_FORMS = ("interrupt", "interrupt_done", "inside", "inside_done", "last", "beyond")


def flush_held_group(script, thread, form, alignment):
    """A flush while the thread's first group is held on ret_* under ret_ready low.

    The held group is the run of done ops from the head, up to eight. How
    many the design puts in it is its own choice, so ops that may lie beyond
    it are optional in the retire stream and the bench judges positions from
    what it saw until the thread is empty again. With _done the next eight
    ops are done too and wait, committed or not, behind the held group; they
    are freed by a flush before them.
    """
    bring_to(script, thread, alignment)
    serials = fill(script, thread, 3)
    state = script.model.threads[thread]
    script.quiet()
    script.hold_thread(thread)
    if form == "beyond":
        done = serials[:9] + serials[10:16]
    elif form.endswith("_done"):
        done = serials[:16]
    else:
        done = serials[:8]
    script.complete(thread, done, shuffle=True)
    script.wait_shown(thread)
    script.idle(12)
    offset = {"interrupt": -1, "interrupt_done": -1, "inside": 3, "inside_done": 3, "last": 7,
              "beyond": 9}[form]
    script.flush(thread, state.head + offset, applied=True)
    after = script.dispatch(thread, 8)
    script.idle(12)
    script.read_thread_from_bench(thread)
    script.set_ret_ready(ALWAYS)
    complete_all(script, thread)
    script.wait_retired(thread, after[-1])
    script.quiet()
    script.read(REG_THREAD0 + thread)
    if state.uncertain:
        script.rebase(thread)


WRAP_FORMS = (("inside",), ("zero", "inside"), ("tail", "head"), ("head",))


def wrap_position(script, thread, kind):
    """Flush position of one form, for a thread whose live positions run from head across 255."""
    state = script.model.threads[thread]
    if kind == "head":
        return state.head - 1
    if kind == "tail":
        return state.tail - 1
    if kind == "zero":
        return POSITIONS - 1
    return script.random.randint(state.head, POSITIONS - 2)


def flush_pool_across_wrap(script, number):
    """The whole pool taken, every thread's 128 ops running across position 255, then flushes.

    With the pool full, every row of every payload macro holds an op that a
    window covers. Each thread's head op and about a third of the rest are
    left waiting, so that an entry that a bank frees by mistake, or fails to
    free, shows in the thread's incomplete count, and a row that is never
    freed is missed when the next fill takes every row again. The forms are
    a window from inside the upper part into the lower one, base 0 followed
    by a window that ends exactly at 0, tail - 1 followed by head - 1, and
    head - 1 alone. Over four fills every thread meets every form. The
    starts move toward 255 from fill to fill, so that the first groups,
    which take the lowest rows, also land past the wrap.
    """
    low = POSITIONS // 2 + 1 + 24 * number
    starts = [script.random.randint(low, POSITIONS - 2) for _ in range(THREADS)]
    order = [(number + place) % THREADS for place in range(THREADS)]
    if number % 2:
        order.reverse()
    ops = fill_pool(script, starts, order, POSITIONS)
    done = [(thread, serial) for thread in range(THREADS) for serial in ops[thread][1:]
            if script.random.randrange(3)]
    script.complete_mixed(done)
    script.quiet()
    script.read_threads()

    for thread in order:
        for kind in WRAP_FORMS[(thread + number) % len(WRAP_FORMS)]:
            script.flush(thread, wrap_position(script, thread, kind), applied=True)
    script.quiet()
    script.read_threads()
    for thread in range(THREADS):
        complete_all(script, thread)
    script.quiet()
    script.read_threads()


def flush_longest(script, thread, head):
    """255 live ops from the given head, a flush at tail - 1 that frees nothing, then one at head - 1."""
    align(script, thread, head, POSITIONS)
    script.quiet()
    serials = script.dispatch(thread, 7) + fill(script, thread, 31)
    script.complete(thread, [serial for place, serial in enumerate(serials) if place % 3 == 1],
                    shuffle=True)
    script.quiet()
    script.read(REG_THREAD0 + thread)
    state = script.model.threads[thread]
    script.flush(thread, state.tail - 1, applied=True)
    script.flush(thread, state.head - 1, applied=True)
    script.quiet()
    script.read(REG_THREAD0 + thread)


STOP_FORMS = ("retired", "held", "held_release", "closed", "blocked", "blocked_at_stop",
              "rising_at_stop", "older")


def take_output(script, thread):
    """Holds one op of another thread on ret_*, so that nothing else can be shown.

    This does not rest on how the output register treats ret_ready while it
    is empty: it is full and held.
    """
    blocker = (thread + 1) % THREADS
    serials = script.dispatch(blocker, 1)
    script.quiet()
    script.hold_thread(blocker)
    script.complete(blocker, serials)
    script.wait_shown(blocker)


def stop_and_flush(script, thread, form, lead):
    """Op X with an exception, met by a flush at, before or after it.

    Ops before X retire first, so that X heads the thread and a group shown
    while retire is held holds X alone. The wrong-path flush keeps position
    X + 8, which is not done, and some ops after it are done. Forms:
    retired, X shown and taken before the flush; held, X held on ret_*;
    held_release, as held, then the flush at X while it is still held;
    closed, ret_ready low from before X completes, which keeps the stop
    whether or not the register shows X meanwhile; blocked, another
    thread's group held on ret_* so that X cannot be shown;
    blocked_at_stop and rising_at_stop, the flush at X while blocked or at
    the edge at which ret_ready rises, which keep the stop; older, a flush
    before X while blocked, which frees X.
    """
    serials = fill(script, thread, 2)
    if lead:
        script.complete(thread, serials[:lead])
    script.quiet()
    stop = serials[lead + 2] if form == "older" else serials[lead]
    wrong = serials[lead + 8]
    done = serials[lead:lead + 8] + serials[lead + 9:lead + 11]
    code = script.random.randint(1, 15)
    state = script.model.threads[thread]

    if form == "retired":
        script.complete(thread, done, exceptions={stop: code}, shuffle=True)
        script.wait_retired(thread, stop)
    elif form in ("held", "held_release"):
        script.hold_thread(thread)
        script.complete(thread, done, exceptions={stop: code}, shuffle=True)
        script.wait_shown(thread)
    elif form == "closed":
        script.set_ret_ready(0)
        script.complete(thread, done, exceptions={stop: code}, shuffle=True)
        script.idle(20)
    else:
        take_output(script, thread)
        script.complete(thread, done, exceptions={stop: code}, shuffle=True)
        script.idle(20)

    position = script.model.op(thread, stop).position
    if form == "older":
        script.flush(thread, position - 2, applied=True)
        script.set_ret_ready(ALWAYS)
    elif form == "blocked_at_stop":
        script.flush(thread, position, applied=True)
        script.set_ret_ready(ALWAYS)
    elif form == "rising_at_stop":
        script.open_with_flush(thread, position, applied=True)
    else:
        script.flush(thread, script.model.op(thread, wrong).position, applied=True)
        if form == "held_release":
            script.flush(thread, position, applied=True)
        script.set_ret_ready(ALWAYS)
    script.idle(30)
    script.quiet()
    script.read_threads()

    # Ops left behind the stop may complete, and must still wait
    if form in ("blocked_at_stop", "rising_at_stop"):
        script.complete(thread, script.dispatch(thread, 8), shuffle=True)
    else:
        complete_all(script, thread)
    script.idle(30)
    script.quiet()
    script.read(REG_THREAD0 + thread)
    if state.stopped:
        script.flush(thread, state.head - 1, applied=True)
        script.quiet()
        script.read(REG_THREAD0 + thread)
    serials = script.dispatch(thread, 8)
    script.complete(thread, serials, shuffle=True)
    script.wait_retired(thread, serials[-1])
    script.quiet()
    script.read(REG_THREAD0 + thread)


def hold_at(script, thread, count):
    """Sets a thread whose head op waits to the given count, then raises its fe_llc_wait.

    fe_llc_wait stays low while the count moves, so that no grant is due on
    the way and a cap held from an earlier step is lost.
    """
    state = script.model.threads[thread]
    script.set_llc(0)
    if state.count > count:
        script.flush(thread, state.head + count - 1, applied=True)
    while state.count < count:
        script.complete(thread, script.dispatch(thread, min(LANES, count - state.count)))
    script.quiet()
    script.set_llc(1 << thread)
    script.quiet(20)
    script.read(REG_THREAD0 + thread)


# Runs

def case_workload():
    script = Script("workload", 1)
    script.read_threads()
    script.auto(4400, 0xF | FIGURE_WORKLOAD << 18)
    script.drain()
    script.read_threads()
    script.read(REG_STRAY_COMPLETIONS)
    script.read(REG_IGNORED_FLUSHES)
    script.finish()
    return script


def case_single():
    script = Script("single", 2)
    script.write(REG_NORMAL_CAP, 128)
    script.auto(2400, 0x1 | FIGURE_SINGLE << 18)
    script.drain()
    script.read_threads()
    script.finish()
    return script


def case_stalled():
    script = Script("stalled", 3)
    script.write(REG_NORMAL_CAP, 128)

    # Each thread runs in turn beside three that wait on their head ops, and whose flushes
    # beyond the tail must not slow it
    for running in range(THREADS):
        stalled = 0xF & ~(1 << running)
        script.set_llc(stalled)
        script.auto(1200, 0xF | stalled << 4 | FIGURE_STALLED << 18 | 48 << 20 | AUTO_STALLED_FLUSHES,
                    flush_rate=20)
        script.set_llc(0)
        script.drain()
        script.read_threads()
    script.read(REG_STRAY_COMPLETIONS)
    script.read(REG_IGNORED_FLUSHES)
    script.finish()
    return script


def case_empty():
    script = Script("empty", 4)
    script.settle_cycles = 20
    draw = script.random
    for thread in range(THREADS):
        other = (thread + 1) % THREADS
        parked = script.dispatch(other, 5)
        for alignment in range(8):
            bring_to(script, thread, alignment)
            serials = []
            sizes = [8, 8, draw.randint(1, 7), 8]
            draw.shuffle(sizes)
            for lanes in sizes:
                serials += script.dispatch(thread, lanes)
            script.complete(thread, serials, shuffle=True)
            script.wait_retired(thread, serials[-1])
            script.quiet()
            script.read(REG_THREAD0 + thread)

            # Flush that empties the thread, then dispatch at the next edge
            bring_to(script, thread, alignment)
            lost = script.dispatch(thread, draw.randint(1, 8))
            head = script.model.threads[thread].head
            script.flush(thread, head - 1, applied=True)
            serials = script.dispatch(thread, 8)
            serials += script.dispatch(thread, draw.randint(1, 8))
            script.complete(thread, serials, shuffle=True)
            script.quiet()
            script.read(REG_THREAD0 + thread)
            script.read(REG_STRAY_COMPLETIONS)

            # Exception at the last live op, flush at it, dispatch at once
            bring_to(script, thread, alignment)
            serials = script.dispatch(thread, draw.randint(1, 8))
            code = draw.randint(1, 15)
            script.complete(thread, serials, exceptions={serials[-1]: code}, shuffle=True)
            script.wait_retired(thread, serials[-1])
            state = script.model.threads[thread]
            script.flush(thread, state.head - 1, applied=True)
            serials = script.dispatch(thread, 8)
            script.complete(thread, serials, shuffle=True)
            script.quiet()
        script.complete(other, parked)
        script.quiet()
        script.read_threads()
    script.read(REG_IGNORED_FLUSHES)

    # A head op completed at every edge around the scans that its older op's completion wakes,
    # then a done group held off by ret_ready low while the next group's head waits
    for thread, alignment in ((1, 0), (2, 5)):
        bring_to(script, thread, alignment)
        for offset in range(SCAN_WINDOW):
            head_across_scan(script, thread, offset)
    bring_to(script, 3, 3)
    for offset in range(SCAN_WINDOW):
        head_across_release(script, 3, offset)
    script.quiet()
    script.read_threads()

    # Groups dispatched at every edge around the scans of the done group before them, which
    # shares a list row with the tail unless the tail is a multiple of four. Tails at a row's
    # start, where the scan decides whether to read the next row, go through every thread.
    for alignment in range(8):
        for thread in range(THREADS) if alignment % 4 == 0 else (alignment % THREADS,):
            dispatch_across_scan(script, thread, alignment)
    script.read_threads()
    script.finish()
    return script


def case_flush():
    script = Script("flush", 5)
    draw = script.random

    # Head 20, tail 60, flush 30 then 35 at the next edge
    serials = fill(script, 0, 2, complete=True) + script.dispatch(0, 4)
    script.complete(0, serials[-4:])
    script.quiet()
    serials = fill(script, 0, 5)
    assert script.model.threads[0].head == 20 and script.model.threads[0].tail == 60
    script.flush(0, 30, applied=True)
    script.flush(0, 35, applied=False)
    script.quiet()
    script.read(REG_THREAD0)
    script.read(REG_IGNORED_FLUSHES)
    script.check()
    script.complete(0, serials[:11], shuffle=True)
    script.quiet()
    again = script.dispatch(0, 8)
    script.complete(0, again)
    script.quiet()
    script.read(REG_THREAD0)

    # Empty thread: head - 1 is applied, anything else is ignored
    script.flush(1, 255, applied=True)
    script.flush(1, 3, applied=False)
    script.flush(1, 0, applied=False)
    script.quiet()
    script.read(REG_IGNORED_FLUSHES)

    # Head - 1 frees every live op, tail - 1 frees nothing
    serials = fill(script, 2, 2)
    head = script.model.threads[2].head
    script.flush(2, head - 1, applied=True)
    script.quiet()
    script.read(REG_THREAD0 + 2)
    serials = fill(script, 2, 2)
    tail = script.model.threads[2].tail
    script.flush(2, tail - 1, applied=True)
    script.quiet()
    script.read(REG_THREAD0 + 2)
    script.complete(2, serials, shuffle=True)
    script.quiet()

    # Flushes of two threads at consecutive edges
    first = fill(script, 0, 3)
    second = fill(script, 3, 3)
    script.flush(0, script.model.threads[0].head + 9, applied=True)
    script.flush(3, script.model.threads[3].head + 2, applied=True)
    script.quiet()
    script.read(REG_THREAD0)
    script.read(REG_THREAD0 + 3)
    script.complete(0, first[:10], shuffle=True)
    script.complete(3, second[:3], shuffle=True)
    script.quiet()
    script.read_threads()

    # Dispatch and flush of one thread at one edge: the group is discarded
    kept = script.dispatch(1, 6)
    head = script.model.threads[1].head
    script.edge(dispatch=(1, 8), flush=(1, head + 2))
    script.edge(dispatch=(1, 8), flush=(1, head + 40))
    script.edge(dispatch=(1, 8), flush=(1, head - 1))
    after = script.dispatch(1, 8)
    script.quiet()
    script.read(REG_THREAD0 + 1)
    script.complete(1, after, shuffle=True)
    script.quiet()

    # Dispatch of one thread and flush of another at one edge
    waiting = fill(script, 2, 2)
    script.edge(dispatch=(3, 8), flush=(2, script.model.threads[2].head + 7))
    script.quiet()
    script.read(REG_THREAD0 + 2)
    script.read(REG_THREAD0 + 3)
    script.complete(2, waiting[:8], shuffle=True)
    complete_all(script, 3)
    script.quiet()

    # Completion and flush of its op at one edge; strays
    serials = fill(script, 2, 2)
    head = script.model.threads[2].head
    script.edge(flush=(2, head + 5),
                complete=[(2, serials[9], 3, 0), (2, serials[2], 0, 4), (2, serials[5], 0, 6)])
    script.edge(complete=[(2, serials[2], 0, None)])
    script.edge(complete=[(2, serials[0], 0, 5), (2, serials[0], 7, 2)])
    script.quiet()
    # A second completion of an op that stays done; serials[12] was freed and must not be named
    script.edge(complete=[(2, serials[5], 0, 1)])
    script.quiet()
    script.read(REG_STRAY_COMPLETIONS)
    script.read(REG_THREAD0 + 2)
    script.complete(2, [serials[1], serials[3], serials[4]])
    script.quiet()
    script.edge(complete=[(2, serials[4], 0, 7)])
    script.quiet()
    script.read(REG_STRAY_COMPLETIONS)
    script.read(REG_THREAD0 + 2)
    script.flush(2, script.model.threads[2].head - 1, applied=True)
    script.quiet()

    # Ranges across the wrap of the positions
    while script.model.threads[3].tail < 240:
        serials = script.dispatch(3, 8)
        script.complete(3, serials)
    script.quiet()
    serials = fill(script, 3, 4)
    tail = script.model.threads[3].tail
    script.flush(3, tail + 5, applied=False)
    script.flush(3, 2, applied=True)
    script.flush(3, 250, applied=True)
    script.flush(3, 254, applied=False)
    script.quiet()
    script.read(REG_THREAD0 + 3)
    complete_all(script, 3)
    script.quiet()

    # Flushes while the thread's retire scans are in flight, its younger ops already done, and
    # another thread retiring beside it
    for alignment in range(8):
        for delay in (-1, 1, 3):
            thread = (alignment + delay + 1) % THREADS
            other = thread ^ 2
            align(script, thread, alignment)
            align(script, other, (alignment + 3) % 8)
            mine = fill(script, thread, 3)
            theirs = fill(script, other, 3)
            keep = 4 + (5 * alignment + delay + 1) % 16
            position = script.model.op(thread, mine[keep]).position
            script.complete(thread, mine[keep + 1:], shuffle=True)
            older = [(thread, serial) for serial in mine[:keep]] + [(other, serial) for serial in theirs]
            draw.shuffle(older)
            script.complete_mixed(older[:-4])
            last = [(owner, serial, 0, None) for owner, serial in older[-4:]]
            if delay < 0:
                script.edge(complete=last, flush=(thread, position))
            else:
                script.edge(complete=last)
                if delay:
                    script.idle(delay)
                script.flush(thread, position, applied=True)
            script.complete(thread, mine[keep:keep + 1])
            script.quiet()
            script.read(REG_THREAD0 + thread)
            script.read(REG_THREAD0 + other)

    # Flushes while a group is held on ret_*, before it, inside it, at its end and after it
    for number, form in enumerate(HELD_FORMS):
        for alignment in (0, 5):
            flush_held_group(script, (number + alignment) % THREADS, form, alignment)
    script.read_threads()

    # The group behind a held one completes, and an interrupt frees it at every edge around its scans
    bring_to(script, 0, 0)
    for offset in range(SCAN_WINDOW):
        flush_across_commit(script, 0, offset)
    script.read_threads()

    # Repeated flushes of one thread at consecutive edges
    serials = fill(script, 0, 4)
    head = script.model.threads[0].head
    for offset in (25, 20, 22, 12, 3):
        script.flush(0, head + offset)
    script.quiet()
    script.read(REG_THREAD0)
    complete_all(script, 0)
    script.quiet()
    script.read_threads()
    script.read(REG_IGNORED_FLUSHES)
    script.write(REG_IGNORED_FLUSHES, 5)
    script.read(REG_IGNORED_FLUSHES)

    # Windows across position 255 in a full pool, from positions 0 again
    script.reset(2)
    script.write(REG_NORMAL_CAP, 160)
    for number in range(6):
        flush_pool_across_wrap(script, number)

    # The longest windows: 255 ops from head 0, from head 1 (the window ends at 0), and across 255
    script.write(REG_NORMAL_CAP, 255)
    for thread, head in enumerate((0, 1, 129, 200)):
        flush_longest(script, thread, head)
    script.read_threads()

    # Held groups next to position 255, and groups held across it
    for heads, forms in (((244, 250, 236, 246), ("interrupt_done", "inside", "last", "beyond")),
                         ((252, 240, 254, 248), ("interrupt", "inside_done", "beyond", "last"))):
        script.reset(2)
        for thread in range(THREADS):
            align(script, thread, heads[thread], POSITIONS)
            flush_held_group(script, thread, forms[thread], heads[thread] % 8)
        script.read_threads()
    script.finish()
    return script


def case_exception():
    script = Script("exception", 6)
    draw = script.random
    script.set_ret_ready(128)
    for thread in range(THREADS):
        for lane in (0, 3, 7):
            bring_to(script, thread, draw.choice((0, lane, 5)))
            serials = fill(script, thread, 3)
            faulting = serials[8 + lane]
            code = draw.randint(1, 15)
            script.complete(thread, serials, exceptions={faulting: code}, shuffle=True)
            script.wait_retired(thread, faulting)
            script.idle(30)
            script.quiet()
            script.read(REG_THREAD0 + thread)
            state = script.model.threads[thread]
            script.flush(thread, state.head - 1, applied=True)
            script.quiet()
            script.read(REG_THREAD0 + thread)
            serials = script.dispatch(thread, 8)
            script.complete(thread, serials, shuffle=True)
            script.quiet()

    # Two exceptions in one group: only the first is retired
    serials = fill(script, 1, 2)
    script.complete(1, serials, exceptions={serials[2]: 4, serials[5]: 9}, shuffle=True)
    script.wait_retired(1, serials[2])
    script.idle(20)
    script.quiet()
    script.read(REG_THREAD0 + 1)
    script.flush(1, script.model.threads[1].head - 1, applied=True)
    script.quiet()

    # A flush past the exception, at an op not done, keeps the stop until the flush at the exception
    serials = fill(script, 2, 2)
    script.complete(2, serials[:4] + serials[5:12] + serials[13:], exceptions={serials[1]: 2},
                    shuffle=True)
    script.wait_retired(2, serials[1])
    script.idle(20)
    script.quiet()
    script.flush(2, script.model.threads[2].head + 2, applied=True)
    script.quiet()
    script.read(REG_THREAD0 + 2)
    script.complete(2, [serials[4]])
    script.idle(30)
    script.quiet()
    script.read(REG_THREAD0 + 2)
    script.flush(2, script.model.threads[2].head - 1, applied=True)
    script.quiet()
    script.read(REG_THREAD0 + 2)
    serials = script.dispatch(2, 8)
    script.complete(2, serials, shuffle=True)
    script.quiet()
    script.read(REG_THREAD0 + 2)

    # Wrong-path flushes after an exception, and flushes at or before it, in every way the
    # output register can stand at the flush's edge
    script.set_ret_ready(ALWAYS)
    for number, form in enumerate(STOP_FORMS):
        bring_to(script, number % THREADS, (3 * number) % 8)
        stop_and_flush(script, number % THREADS, form, (0, 2, 5)[number % 3])
    script.set_ret_ready(128)

    # Exceptions on every thread at once, under stalls
    groups = {}
    for thread in range(THREADS):
        groups[thread] = fill(script, thread, 2)
    for thread in range(THREADS):
        serials = groups[thread]
        script.complete(thread, serials, exceptions={serials[thread * 3 + 1]: 15 - thread},
                        shuffle=True)
    for thread in range(THREADS):
        script.wait_retired(thread, groups[thread][thread * 3 + 1])
    script.quiet()
    script.read_threads()
    for thread in range(THREADS):
        script.flush(thread, script.model.threads[thread].head - 1, applied=True)
    script.quiet()
    script.set_ret_ready(ALWAYS)
    script.read_threads()

    # Exceptions at every position mod 8 from every head alignment, four threads at once
    script.set_ret_ready(160)
    for alignment in range(8):
        for half in range(2):
            faulting = {}
            ops = []
            for thread in range(THREADS):
                align(script, thread, alignment)
            for thread in range(THREADS):
                serials = fill(script, thread, 2)
                offset = (thread + 4 * half + alignment) % 8 + 8 * ((thread + half) % 2)
                faulting[(thread, serials[offset])] = draw.randint(1, 15)
                ops += [(thread, serial) for serial in serials]
            script.complete_mixed(ops, exceptions=faulting)
            for thread, serial in faulting:
                script.wait_retired(thread, serial)
            script.idle(20)
            script.quiet()
            script.read_threads()
            for thread in range(THREADS):
                script.flush(thread, script.model.threads[thread].head - 1, applied=True)
    script.set_ret_ready(ALWAYS)
    script.quiet()
    script.read_threads()

    # Two or three ports name one op at one edge: the lowest port acts and the rest are stray
    script.write(REG_STRAY_COMPLETIONS, 0)
    pairs = [(low, high) for low in range(8) for high in range(low + 1, 8)]
    draw.shuffle(pairs)
    for number, (low, high) in enumerate(pairs):
        thread = number % THREADS
        serial = script.dispatch(thread, 1)[0]
        first = draw.randint(1, 14)
        codes = ((0, draw.randint(1, 15)), (first, first ^ 0xF), (first, 0))[number % 3]
        ports = [low, high]
        if number % 4 == 3:
            ports = sorted(ports + [draw.choice([port for port in range(8) if port not in ports])])
            codes += (codes[1] ^ 0x3,) if codes[1] ^ 0x3 != codes[0] else (codes[1] ^ 0x5,)
        script.edge(complete=[(thread, serial, code, port) for code, port in zip(codes, ports)])
        script.wait_retired(thread, serial)
        if script.model.op(thread, serial).exception:
            script.flush(thread, script.model.threads[thread].head - 1, applied=True)
        elif number % 5 == 0:
            script.edge(complete=[(thread, serial, 0, None)])
    script.quiet()
    script.read(REG_STRAY_COMPLETIONS)
    script.read_threads()
    script.finish()
    return script


def case_caps():
    script = Script("caps", 7)

    # Caps that are not a multiple of eight, groups of six
    script.write(REG_NORMAL_CAP, 30)
    script.quiet()
    serials = []
    while script.model.ready(0):
        serials += script.dispatch(0, 6)
    script.quiet()
    script.check()
    script.read(REG_THREAD0)
    script.write(REG_NORMAL_CAP, 37)
    script.quiet()
    script.check()
    serials += script.dispatch(0, 6)
    script.quiet()
    script.check()
    script.read(REG_THREAD0)

    # A lowered cap keeps the ops and holds dispatch
    script.write(REG_NORMAL_CAP, 16)
    script.quiet()
    script.check()
    script.complete(0, serials[:10])
    script.quiet()
    script.check()
    script.complete(0, serials[10:22])
    script.quiet()
    script.check()
    script.complete(0, serials[22:])
    script.quiet()

    # Writes above 255 read back as 255, and a thread filled to 255
    script.write(REG_NORMAL_CAP, 300)
    script.read(REG_NORMAL_CAP)
    script.quiet()
    serials = script.dispatch(1, 7)
    while script.model.threads[1].count < 247:
        serials += script.dispatch(1, 8)
    script.quiet()
    script.check()
    serials += script.dispatch(1, 8)
    script.quiet()
    script.check()
    script.read(REG_THREAD0 + 1)
    script.complete(1, serials[:1])
    script.quiet()
    script.check()
    script.complete(1, serials[1:], shuffle=True)
    script.quiet()
    script.read(REG_THREAD0 + 1)

    # Extended cap granted, then lost when incomplete ops reach the threshold
    script.write(REG_NORMAL_CAP, 64)
    script.quiet()
    held = []
    for _ in range(8):
        batch = script.dispatch(2, 8)
        script.complete(2, batch[1:] if not held else batch)
        held += batch
        script.quiet()
    script.check()
    script.read(REG_THREAD0 + 2)
    script.set_llc(0x4)
    script.quiet()
    script.check()
    script.read(REG_THREAD0 + 2)
    for _ in range(2):
        batch = script.dispatch(2, 8)
        script.complete(2, batch)
        held += batch
        script.quiet()
    script.read(REG_THREAD0 + 2)
    script.check()
    late = script.dispatch(2, 8)
    script.quiet()
    script.read(REG_THREAD0 + 2)
    late += script.dispatch(2, 8)
    script.quiet()
    script.read(REG_THREAD0 + 2)
    script.check()
    script.complete(2, late, shuffle=True)
    script.quiet()
    script.read(REG_THREAD0 + 2)
    script.check()

    # Lost when fe_llc_wait falls
    script.set_llc(0)
    script.quiet()
    script.read(REG_THREAD0 + 2)
    script.check()

    # Two threads qualify at once: the lower wins, the other takes over
    parked = {}
    for thread in (1, 3):
        parked[thread] = []
        for _ in range(8):
            batch = script.dispatch(thread, 8)
            script.complete(thread, batch[1:] if not parked[thread] else batch)
            parked[thread] += batch
        script.quiet()
    script.set_llc(0xA)
    script.quiet()
    script.read_threads()
    script.check()
    script.set_llc(0x8)
    script.quiet()
    script.read_threads()
    script.check()
    script.set_llc(0)
    script.quiet()
    script.complete(2, held[:1])
    script.complete(1, parked[1][:1])
    script.complete(3, parked[3][:1])
    script.quiet()
    script.read_threads()
    script.check()

    # Fetch gate: rises at cap - 8, falls under cap - 16
    serials = []
    for _ in range(8):
        serials += script.dispatch(0, 8)
        script.quiet()
        script.check()
    script.read(REG_THREAD0)
    for start, stop in ((0, 8), (8, 16), (16, 17), (17, 18)):
        script.complete(0, serials[start:stop])
        script.quiet()
        script.check()
        script.read(REG_THREAD0)
    serials = serials[18:]
    for _ in range(2):
        serials += script.dispatch(0, 8)
        script.quiet()
        script.check()
    script.write(REG_GATE_ON_MARGIN, 30)
    script.quiet()
    script.check()
    script.write(REG_GATE_OFF_MARGIN, 40)
    script.write(REG_GATE_ON_MARGIN, 8)
    script.quiet()
    script.check()
    script.complete(0, serials[:9])
    script.quiet()
    script.check()
    script.complete(0, serials[9:])
    script.quiet()
    script.check()
    script.write(REG_GATE_OFF_MARGIN, 16)

    # Issue-queue shares
    for value in (48, 44, 40, 39, 47, 127, 0):
        script.set_iq(1, value)
        script.quiet()
        script.check()
        script.read(REG_THREAD0 + 1)
    script.write(REG_IQ_SHARE_ON, 20)
    script.write(REG_IQ_SHARE_OFF, 10)
    for value in (19, 20, 15, 9, 0):
        script.set_iq(3, value)
        script.quiet()
        script.check()

    # Margins larger than the cap
    script.write(REG_NORMAL_CAP, 4)
    script.quiet()
    script.check()
    script.read_threads()
    script.write(REG_NORMAL_CAP, 64)
    script.quiet()
    script.check()
    script.read_threads()

    # The occupancy drops one cycle after the count has risen back to its fall level. The gate
    # judges the count three edges old, so it falls although the two were never low together.
    parked = fill(script, 2, 5)
    script.quiet()
    script.set_iq(2, 25)
    script.quiet()
    script.check()
    parked += script.dispatch(2, 8)
    script.set_iq(2, 5)
    script.quiet()
    script.read(REG_THREAD0 + 2)
    script.complete(2, parked, shuffle=True)
    script.set_iq(2, 0)
    script.quiet()
    script.read(REG_THREAD0 + 2)

    # Grants after small, empty and discarded groups, from the reset values
    script.reset(3)
    cap_grant(script)
    script.finish()
    return script


def cap_grant(script):
    """The extended cap is granted only where the normal cap holds disp_ready low."""

    # Positions 0 to 48 at consecutive edges, position 0 left waiting. The bench completes a
    # group once its tag has been seen, so the groups three back keep the dispatches back to back.
    groups = []
    for number, lanes in enumerate([LANES] * 6 + [1]):
        behind = groups[number - 3] if number >= 3 else []
        completions = [(0, serial, 0, None) for serial in behind if serial != groups[0][0]]
        groups.append(script.edge(dispatch=(0, lanes), complete=completions)[0])
    for batch in groups[-3:]:
        script.edge(complete=[(0, serial, 0, None) for serial in batch])
    script.set_llc(0x1)
    script.quiet(20)
    script.read(REG_THREAD0)

    # Group of one at count 49
    script.complete(0, script.dispatch(0, 1))
    script.quiet(20)
    script.read(REG_THREAD0)

    # Groups of one to seven up to count 56
    for count, lanes in ((49, 7), (50, 1), (50, 6), (51, 5), (51, 2), (52, 4), (52, 2), (53, 3),
                         (53, 2), (54, 2), (55, 1), (49, 3)):
        hold_at(script, 0, count)
        script.complete(0, script.dispatch(0, lanes))
        script.quiet(20)
        script.read(REG_THREAD0)

    # Transfers with no lane valid
    for count in (56, 49):
        hold_at(script, 0, count)
        script.dispatch(0, 0)
        script.quiet(20)
        script.read(REG_THREAD0)

    # Group discarded by an applied or ignored flush
    for applied in (True, False):
        hold_at(script, 0, 56)
        state = script.model.threads[0]
        position = state.tail - 1 if applied else state.head + 200
        _, result = script.edge(dispatch=(0, LANES), flush=(0, position))
        if result != applied:
            raise ModelError("flush (0, %d) applied %s, expected %s" % (position, result, applied))
        script.quiet(20)
        script.read(REG_THREAD0)
        script.read(REG_IGNORED_FLUSHES)

    # Grant due at count 57, lost at 65
    hold_at(script, 0, 56)
    script.complete(0, script.dispatch(0, 1))
    script.quiet(20)
    script.read(REG_THREAD0)
    script.complete(0, script.dispatch(0, LANES))
    script.quiet(20)
    script.read(REG_THREAD0)
    script.set_llc(0)
    script.quiet(20)
    script.read(REG_THREAD0)
    script.complete(0, groups[0][:1])
    script.quiet()
    script.read(REG_THREAD0)

    # Four discarded groups under a cap of 26
    script.write(REG_NORMAL_CAP, 26)
    serials = script.dispatch(0, LANES)
    script.complete(0, serials[1:])
    script.complete(0, script.dispatch(0, 1))
    script.quiet()
    script.set_llc(0x1)
    script.quiet(20)
    script.read(REG_THREAD0)
    state = script.model.threads[0]
    for number in range(4):
        position = state.tail - 1 if number % 2 == 0 else state.head + 128
        script.edge(dispatch=(0, LANES), flush=(0, position))
    script.quiet(20)
    script.read(REG_THREAD0)
    script.read(REG_IGNORED_FLUSHES)

    script.set_llc(0)
    script.complete(0, serials[:1])
    script.write(REG_NORMAL_CAP, 64)


def case_config():
    script = Script("config", 10)
    registers = list(range(0x0E))
    for register in registers:
        script.read(register)
    script.set_rsp_ready(90)

    values = {REG_NORMAL_CAP: 100, REG_EXTENDED_CAP: 200, REG_INCOMPLETE_THRESHOLD: 20,
              REG_GATE_ON_MARGIN: 4, REG_GATE_OFF_MARGIN: 12, REG_IQ_SHARE_ON: 60,
              REG_IQ_SHARE_OFF: 50}
    for register, value in values.items():
        script.write(register, value)
        script.read(register)
    for register in (REG_NORMAL_CAP, REG_EXTENDED_CAP, REG_INCOMPLETE_THRESHOLD,
                     REG_GATE_ON_MARGIN, REG_GATE_OFF_MARGIN):
        for value in (255, 256, 1000, 0x3FFFFF, 0, 0xAA, 0x55):
            script.write(register, value)
            script.read(register)
    for register in (REG_IQ_SHARE_ON, REG_IQ_SHARE_OFF):
        for value in (0, 127, 0x2A, 0x55):
            script.write(register, value)
            script.read(register)
    for register, value in values.items():
        script.write(register, value)

    # Read-only, unknown and bad requests
    for register in [REG_ID] + [REG_THREAD0 + thread for thread in range(THREADS)]:
        script.write(register, 0x155)
        script.read(register)
    for register in (0x0E, 0x0F, 0x10, 0x40, 0x80, 0xFF):
        script.read(register)
        script.write(register, 0x3FFFFF)
    for op in (0b00, 0b11):
        for register in (REG_ID, REG_NORMAL_CAP, REG_STRAY_COMPLETIONS, 0x0E, 0xFF):
            script.request(op, register, 0x2AAAAA)
    script.read(REG_NORMAL_CAP)

    # Counters, their clear and their saturation
    script.set_rsp_ready(ALWAYS)
    serials = fill(script, 0, 1)
    script.complete(0, serials)
    script.edge(complete=[(0, serials[0], 0, 3), (0, serials[1], 0, 6)])
    script.flush(0, 77, applied=False)
    script.quiet()
    script.read(REG_STRAY_COMPLETIONS)
    script.read(REG_IGNORED_FLUSHES)
    script.write(REG_STRAY_COMPLETIONS, 0x1234)
    script.write(REG_IGNORED_FLUSHES, 0)
    script.read(REG_STRAY_COMPLETIONS)
    script.read(REG_IGNORED_FLUSHES)
    script.burst(BURST_STRAY, 20)
    script.burst(BURST_IGNORED, 20)
    script.quiet()
    script.read(REG_STRAY_COMPLETIONS)
    script.read(REG_IGNORED_FLUSHES)
    script.write(REG_STRAY_COMPLETIONS, 0)
    script.write(REG_IGNORED_FLUSHES, 0)
    script.read(REG_STRAY_COMPLETIONS)
    script.read(REG_IGNORED_FLUSHES)

    # Completions counted to their own thread, heads waiting. Threads apart in bit 0 complete
    # 15 and 3 or 12 and 1 ops, so every bank sees more of one than of the other and a count
    # given to the wrong thread shows in both.
    waiting = {thread: fill(script, thread, 2) for thread in range(THREADS)}
    script.quiet()
    early = {0: 15, 1: 3, 2: 12, 3: 1}
    for thread in range(THREADS):
        script.complete(thread, waiting[thread][1:1 + early[thread]], shuffle=True)
    script.quiet()
    script.read_threads()
    script.complete_mixed([(thread, serials[0]) for thread, serials in waiting.items()])
    for thread in range(THREADS):
        script.complete(thread, waiting[thread][1 + early[thread]:])
    script.quiet()
    script.read_threads()

    # Registers at work: thread counts and the cap's effect
    serials = fill(script, 3, 3)
    script.quiet()
    script.read_threads()
    script.write(REG_NORMAL_CAP, 24)
    script.quiet()
    script.check()
    script.write(REG_NORMAL_CAP, 32)
    script.quiet()
    script.check()
    script.complete(3, serials, shuffle=True)
    script.quiet()
    script.read_threads()

    # Every port completes an op of one thread in one macro at one edge, from each quarter of
    # the rows in turn
    for turn in range(THREADS):
        complete_rows(script, [(turn + place) % THREADS for place in range(THREADS)],
                      repeat=turn == 0)
    script.finish()
    return script


STATE_FREE_REQUESTS = [(OP_READ, REG_ID, 0), (OP_READ, 0x0E, 0), (OP_WRITE, 0x33, 5),
                       (0b00, REG_NORMAL_CAP, 0), (0b11, 0x09, 1), (OP_WRITE, REG_ID, 7),
                       (OP_READ, 0xFE, 0)]


def case_stalls():
    script = Script("stalls", 8)
    draw = script.random
    script.write(REG_NORMAL_CAP, 72)
    background = []
    for _ in range(200):
        choice = draw.random()
        if choice < 0.5:
            register = draw.choice((REG_EXTENDED_CAP, REG_INCOMPLETE_THRESHOLD,
                                   REG_GATE_ON_MARGIN, REG_GATE_OFF_MARGIN, REG_NORMAL_CAP))
            value = draw.randint(40, 300) if register in (REG_NORMAL_CAP, REG_EXTENDED_CAP) \
                else draw.randint(0, 40)
            background.append((draw.choice((OP_READ, OP_WRITE)), register, value))
        elif choice < 0.6:
            background.append((OP_WRITE, draw.choice((REG_IQ_SHARE_ON, REG_IQ_SHARE_OFF)),
                               draw.randint(0, 127)))
        else:
            background.append(draw.choice(STATE_FREE_REQUESTS))
    script.set_ret_ready(160)
    script.set_rsp_ready(100)
    script.auto(3000, 0xF | AUTO_RANDOM_DISPATCH | AUTO_RANDOM_COMPLETION | AUTO_RANDOM_IQ
                | AUTO_RANDOM_LLC | AUTO_DOUBLE_COMPLETION | AUTO_TWIN_PORTS | AUTO_EMPTY_GROUPS
                | AUTO_INTERRUPTS, exception_rate=12, flush_rate=16, idle_rate=100, background=background)
    script.set_ret_ready(ALWAYS)
    script.drain()
    script.read_threads()
    script.read(REG_STRAY_COMPLETIONS)
    script.read(REG_IGNORED_FLUSHES)
    script.finish()
    return script


def case_pool():
    script = Script("pool", 9)
    script.write(REG_NORMAL_CAP, 128)
    script.write(REG_EXTENDED_CAP, 160)
    script.set_ret_ready(200)
    script.auto(3000, 0xF | AUTO_RANDOM_DISPATCH | AUTO_RANDOM_COMPLETION | AUTO_RANDOM_LLC,
                exception_rate=3, flush_rate=2, idle_rate=0)
    script.set_ret_ready(ALWAYS)
    script.drain()
    script.read_threads()
    script.read(REG_STRAY_COMPLETIONS)
    script.read(REG_IGNORED_FLUSHES)

    # Positions from 0 again, so that the macro of every op below is known
    script.reset(2)

    # The whole pool taken, with the caps above every count so that only free rows hold
    # dispatch. Late ops at every macro, then every macro completed on every port, as the
    # acting port, the stray one of a pair and a stray on a done op. The order of the threads
    # turns at each fill, so every row holds ops of odd and even threads.
    script.write(REG_STRAY_COMPLETIONS, 0)
    script.write(REG_NORMAL_CAP, 160)
    for number in range(2 + MACROS):
        order = [(number + thread) % THREADS for thread in range(THREADS)]
        starts = [(16 * number + 5 * thread + 3 * (number // 2)) % 32 for thread in range(THREADS)]
        ops = fill_pool(script, starts, order)
        if number < 2:
            release_late(script, ops, parity=1 - number, offset=number)
        else:
            release_held(script, ops, offset=number - 2)
        script.read_threads()
        script.read(REG_STRAY_COMPLETIONS)
    script.write(REG_NORMAL_CAP, 128)
    script.finish()
    return script


def case_reset():
    script = Script("reset", 11)
    written = {REG_NORMAL_CAP: 80, REG_EXTENDED_CAP: 100, REG_INCOMPLETE_THRESHOLD: 9,
               REG_GATE_ON_MARGIN: 3, REG_GATE_OFF_MARGIN: 30, REG_IQ_SHARE_ON: 99,
               REG_IQ_SHARE_OFF: 88}
    for length, at in ((1, 350), (6, 500)):
        for register, value in written.items():
            script.write(register, value)
        serials = fill(script, 1, 2)
        script.complete(1, serials[:3])
        script.complete(1, serials[:1])
        script.flush(1, 200, applied=False)
        script.quiet()
        script.read(REG_STRAY_COMPLETIONS)
        script.read(REG_IGNORED_FLUSHES)
        script.complete(1, serials[3:])
        script.quiet()
        script.set_ret_ready(200)
        script.set_rsp_ready(128)
        script.auto(at + 300, 0xF | AUTO_RANDOM_DISPATCH | AUTO_RANDOM_COMPLETION
                    | AUTO_RANDOM_IQ | AUTO_RANDOM_LLC, exception_rate=10, flush_rate=10,
                    reset_at=at, reset_length=length, background=STATE_FREE_REQUESTS * 8)
        script.set_ret_ready(ALWAYS)
        script.drain()
        for register in range(0x0E):
            script.read(register)

    # Resets that land on completions and flushes in flight
    for gap in range(4):
        for length in (1, 2):
            script.reset_in_flight(1 + gap % 3, gap, length, flush=length == 2 and gap == 3)

    # Scripted reset from a settled block, then traffic from position 0
    serials = fill(script, 2, 3)
    script.complete(2, serials[:5])
    script.write(REG_NORMAL_CAP, 40)
    script.quiet()
    script.reset(3)
    for register in range(0x0E):
        script.read(register)
    serials = fill(script, 2, 2)
    script.complete(2, serials, shuffle=True)
    script.quiet()
    script.read_threads()
    script.finish()
    return script


CASES_BY_NAME = {
    "workload": case_workload,
    "single": case_single,
    "stalled": case_stalled,
    "empty": case_empty,
    "flush": case_flush,
    "exception": case_exception,
    "caps": case_caps,
    "stalls": case_stalls,
    "pool": case_pool,
    "config": case_config,
    "reset": case_reset,
}


def build(folder):
    os.makedirs(folder, exist_ok=True)
    for name, maker in CASES_BY_NAME.items():
        script = maker()
        if script.name != name:
            raise ModelError("case %s is named %s" % (name, script.name))
        script.write_files(folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES, help="folder for the case files")
    args = parser.parse_args()
    build(args.out)


if __name__ == "__main__":
    main()
