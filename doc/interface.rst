Kanjiroba-ROB interface
=======================

Kanjiroba-ROB holds the in-flight ops of four hardware threads. Rename
dispatches groups of up to eight ops of one thread, the execution clusters
mark ops done by entry index, and the retire port returns each thread's ops
in program order with their 64-bit payloads. This document states what is
seen at the ports of ``rob_top`` and in its configuration registers, in
enough detail to verify the design from. The plan describes how it is built.

Everything is synchronous to ``clk``. A transfer on a valid/ready interface
happens at a rising edge where valid and ready are both high and ``rst_n`` is
sampled high. The source must hold valid and its data stable until the
transfer. Every output comes from a flop.

Terms
-----

Entry
   One of the ``4 * ENTRIES_PER_BANK`` slots of the shared pool, named by a
   9-bit index. Bits ``[1:0]`` give the bank, bit 2 the payload macro in the
   bank and bits ``[8:3]`` the row. With ``ENTRIES_PER_BANK`` below 128 some
   rows are never used, so some indices are never handed out.

Position
   The place of an op in its thread's program order, an 8-bit number that
   wraps at 256. Each thread has a head (its oldest live position) and a tail
   (the next position to be allocated). ``count[T]`` is the number of live
   positions, ``(tail - head) mod 256``, and never exceeds 255.

Live op
   An op that has been dispatched and is neither retired nor flushed. Its
   entry is allocated to it.

Done
   A live op whose completion has been accepted. ``incomplete[T]`` counts the
   live ops of thread ``T`` that are not done.

Ports
-----

Lane ``k`` of a bus occupies bits ``[64k+63:64k]`` of a payload,
``[9k+8:9k]`` of an index and ``[4k+3:4k]`` of an exception code. An
exception code of 0 means no exception.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized by the core
   * - ``disp_valid``
     - in
     - 1
     - a dispatch group is offered
   * - ``disp_thread``
     - in
     - 2
     - thread of the group
   * - ``disp_lane_valid``
     - in
     - 8
     - ops in the group, a run of ones from lane 0
   * - ``disp_payload``
     - in
     - 512
     - the ops' retire payloads, lane ``k`` for the op at position ``tail + k``
   * - ``disp_ready``
     - out
     - 4
     - one per thread: a group of that thread may transfer
   * - ``iq_tag_valid``
     - out
     - 1
     - a group has been allocated
   * - ``iq_tag_thread``
     - out
     - 2
     - its thread
   * - ``iq_tag_position``
     - out
     - 8
     - position of its lane 0
   * - ``iq_tag_lane_valid``
     - out
     - 8
     - copy of the group's ``disp_lane_valid``
   * - ``iq_tag_index``
     - out
     - 72
     - entry index given to the op of each lane
   * - ``iq_occupancy``
     - in
     - 28
     - issue-queue occupancy of each thread, 7 bits a thread
   * - ``cmp_valid``
     - in
     - 8
     - one per completion port
   * - ``cmp_index``
     - in
     - 72
     - entry index of the completed op, per port
   * - ``cmp_exception``
     - in
     - 32
     - exception code of the completed op, per port
   * - ``cmp_ready``
     - out
     - 8
     - one per completion port
   * - ``flush_valid``
     - in
     - 1
     - a flush is offered
   * - ``flush_thread``
     - in
     - 2
     - thread to flush
   * - ``flush_position``
     - in
     - 8
     - position to keep; every younger op of the thread is freed
   * - ``flush_ready``
     - out
     - 1
     - a flush may transfer
   * - ``ret_valid``
     - out
     - 1
     - a retire group is offered
   * - ``ret_thread``
     - out
     - 2
     - thread of the group
   * - ``ret_lane_valid``
     - out
     - 8
     - ops in the group, a run of ones from lane 0
   * - ``ret_payload``
     - out
     - 512
     - payloads, lane ``k`` for the op at position ``head + k``
   * - ``ret_exception``
     - out
     - 32
     - exception codes; only the last valid lane can be nonzero, and lanes
       that are not valid carry 0 here and in ``ret_payload``
   * - ``ret_ready``
     - in
     - 1
     - rename takes the group
   * - ``fe_llc_wait``
     - in
     - 4
     - per thread: its oldest op waits on a last-level cache miss
   * - ``fe_fetch_gate``
     - out
     - 4
     - per thread: stop fetching
   * - ``cfg_req_valid``
     - in
     - 1
     - a configuration request is offered
   * - ``cfg_req_data``
     - in
     - 32
     - the request packet
   * - ``cfg_req_ready``
     - out
     - 1
     - a request may transfer
   * - ``cfg_rsp_valid``
     - out
     - 1
     - a reply is offered
   * - ``cfg_rsp_data``
     - out
     - 32
     - the reply packet
   * - ``cfg_rsp_ready``
     - in
     - 1
     - the front end takes the reply
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - scan chain inputs (the top's chains, then each bank's)
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - scan chain outputs, in the same order

``SCAN_CHAINS`` and ``ENTRIES_PER_BANK`` are constants of ``rob_pkg``.

Dispatch
--------

A group of thread ``T`` transfers at an edge where ``disp_valid`` and
``disp_ready[disp_thread]`` are high. Its ops take the positions ``tail[T]``
onwards in lane order, and ``tail[T]`` advances by the number of ops. A
transfer with no lane valid changes nothing and produces no tag. A
``disp_lane_valid`` that is not a run of ones from lane 0 is a protocol error
and its result is undefined.

``disp_ready[T]`` is high only when a full group of eight fits. It is held
low while ``count[T]``, plus the ops of groups already taken and not yet
counted, plus eight would exceed the thread's current cap (see Caps) or 255,
and while any payload macro has no more free rows than groups in flight. A
group that a flush at its own edge discards still counts as taken here for
one edge, so ``disp_ready`` may stay low one edge longer after it. So a
thread whose count stops 1 to 7 below its cap, with groups smaller than
eight, is held by its cap. When, for eight cycles, every thread's count has
been at least 48 below its cap and every payload macro has had at least 16
free rows, ``disp_ready`` stays high, so that a full group can transfer at
every edge.

The group's tag leaves on the ``iq_tag_*`` outputs for exactly one cycle,
from the first edge after the transfer: ``iq_tag_valid`` rises at edge
``t + 1`` for a transfer at edge ``t``. ``iq_tag_index`` gives the entry of
each valid lane and ``iq_tag_position`` the position of lane 0. No entry
index is handed out twice while its op is live. The issue queue has no ready
signal and must take every tag.

Completion
----------

Each of the eight completion ports transfers independently at an edge where
its ``cmp_valid[k]`` and ``cmp_ready[k]`` are high. ``cmp_ready`` is high in
every cycle from the edge at which it rises after a reset (see Reset) until
the next reset. A completion marks the op in the named entry done
and stores its exception code.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - entry live and not done
     - op becomes done with the port's exception code; ``incomplete[T]``
       falls by one
   * - entry free, or its op already done
     - ignored; ``STRAY_COMPLETIONS`` counts it
   * - two ports name one entry at one edge
     - the lower-numbered port's completion acts; the others count as stray
   * - completion and flush of its op at the same edge
     - the flush wins; every completion of the op at that edge, a repeated
       one or a second port's too, is dropped and not counted
   * - completion at the edge of a flush that keeps its op
     - acts as usual

The execution clusters complete each op once, after its tag has been seen on
``iq_tag_*`` (from edge ``t + 2`` on, for a group taken at edge ``t``), and never at an edge after the one at which a flush that freed
it transferred. A freed entry can be handed to a new op four cycles after the
flush, and the completion would then mark the new op done. A completion that
breaks this rule is counted as stray, and changes nothing, only while its
entry stays free or its op stays done until the completion has reached the
bank (three edges). Otherwise its result is undefined. The testbench checks
the rule on its own completion ports.

Flush
-----

``flush_ready`` is high in every cycle from the edge at which it rises after a
reset until the next reset, so a flush can transfer at every edge. A flush ``(T, p)`` keeps position ``p`` and frees every
younger op of thread ``T`` that has not been retired. It is applied only when
``p`` lies in ``[head - 1, tail - 1]``, that is when ``(p - head + 1) mod 256
<= count[T]``, judged against the tail left by every earlier flush and
dispatch and against the head before any retire transfer at the flush's own
edge. A flush outside the range changes nothing except
``IGNORED_FLUSHES``, which counts it. A flush at ``p = head - 1`` frees every
live op of the thread that has not been retired, and on an empty thread frees
nothing and is applied.

For a flush, an op counts as retired once its group is in the retire output
register: ops of ``T`` that ``ret_*`` shows in the cycle after the flush's
edge stay there, transfer as usual and are not freed, even while
``ret_ready`` is low. A group that transfers at the flush's own edge is
retired too, and ``q`` is at least its last op. So an applied flush with ``p`` older than the last of
those ops acts as a flush at that last op, ``q``. The flush sets
``tail[T] = q + 1`` (``q = p`` in the usual case), lowers ``count[T]`` by the
number of ops freed and ``incomplete[T]`` by those of them that were not
done, and wakes the thread's retire scan. After a flush at edge ``f`` the
thread's own ``disp_ready`` follows its new count from edge ``f + 3``, and in
a full pool the rows freed in the banks at ``f + 2`` bring ``disp_ready``
high by edge ``f + 6``. Done ops of ``T`` that were
committed inside the block but are not yet shown on ``ret_*`` are freed like
any other younger op. For example, with positions 10 to 17 held on ``ret_*``
under ``ret_ready`` low, head 10 and tail 30, an interrupt's flush ``(T, 9)``
frees positions 18 to 29, sets the tail to 18, and the group 10 to 17 still
transfers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - dispatch of ``T`` and flush of ``T`` at the same edge
     - the group is discarded, whether or not the flush is applied; it gets
       no tag and no entries
   * - dispatch of ``T`` at the edge after a flush of ``T``
     - the group takes positions from the flushed tail ``p + 1`` onwards
   * - flush ``(T, 35)`` after an applied flush ``(T, 30)``, head 20
     - ignored and counted: 35 is beyond the new tail of 31
   * - flush of an empty thread at ``p != head - 1``
     - ignored and counted
   * - flushes of two different threads at consecutive edges
     - both applied independently

From the second edge after an applied flush, the core presents no flush
from an op that the flush freed: once the thread has dispatched again, its positions
are reused and such a flush would free ops of the correct path. At the first
edge after it, such a flush (say ``(T, 35)`` after ``(T, 30)``) is still
ignored and counted, as the table shows, because a dispatch of ``T`` at that
edge is discarded with it. The testbench checks this rule on its own flush
port.

Retire
------

Each thread retires its ops in program order in groups of up to eight
consecutive positions starting at its head. A group is offered on
``ret_*`` and transfers at an edge where ``ret_valid`` and ``ret_ready`` are
high. At the transfer the head advances, ``count[T]`` falls by the number of
ops, and their entries are freed. Once ``ret_valid`` is high, it and the
offered group hold unchanged until the transfer. ``ret_valid`` may rise
whatever ``ret_ready`` shows, as usual for a valid and ready pair. Groups of
different threads may interleave in any order.

An op is retired only once it is done. A group holds done ops only, and
ends at the first op with a nonzero exception code, which is then the
group's last lane. How the done ops of a thread are split into groups is
left to the design (see the end of this section).

After an op ``X`` with an exception, the thread retires nothing until an
applied flush releases the stop:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - applied flush ``(T, q)``, ``q`` after clamping as above
     - effect on the stop at ``X``
   * - ``q`` older than ``X``
     - released; ``X`` itself is freed and never offered
   * - ``q = X``, at an edge after ``X`` was first shown on ``ret_*``
     - released; this is the core's flush for the exception
   * - ``q = X``, at or before the edge at which ``X`` was first shown
     - kept, because the core had not seen the exception
   * - ``q`` younger than ``X`` (a wrong-path flush)
     - kept; only ops after ``q`` are freed, and ``X + 1`` to ``q`` wait

No op is retired twice, none is skipped, and no flushed op is retired.
Whatever the timing of completions, list writes and ``ret_ready``, a thread
whose head op is done and not held by a stop is offered within 64 cycles,
counted from the latest of the edge at which its head op's completion
transferred, the edge at which that op became the head or its thread's stop
was released, and the edge from which ``ret_ready`` stays high.

With four threads dispatching full groups and ops completed promptly, the
block retires eight ops a cycle. A single thread alone also retires eight a
cycle once its cap allows enough ops in flight (about 128). A thread whose
head op waits does not take retire bandwidth from the other threads.

A group may hold fewer than eight ops while the head is not a multiple of
four, because the retire scan reads whole list rows. The group sizes are not
otherwise specified: a testbench must accept any split of the done ops into
groups that follows the rules above.

Caps and fetch gate
-------------------

Each thread has a current cap, which is the normal cap, or the extended cap
while the thread holds it. At most one thread holds the extended cap.

Thread ``T`` is granted the extended cap at an edge where all of these hold:
``fe_llc_wait[T]`` is high, its normal cap is what holds ``disp_ready[T]``
low (``count[T]`` plus ops in flight plus eight exceeds the normal cap),
``incomplete[T]`` is below ``INCOMPLETE_THRESHOLD``, and no other thread
holds the extended cap. Among threads that qualify at the same edge the
lowest-numbered wins. The thread keeps the extended cap while
``fe_llc_wait[T]`` is high and ``incomplete[T]`` stays below the threshold,
and then dispatches nothing until its count falls back under the normal cap
rule. The holder follows its conditions late, as the counts reach the cap
logic. It sees ``fe_llc_wait[T]`` after one edge and a dispatch after up to
two. It sees a retire or flush in ``count[T]`` after up to five edges, and a
completion or flush in ``incomplete[T]`` after up to six.

``fe_fetch_gate[T]`` rises when ``count[T] >= cap - GATE_ON_MARGIN`` or
``iq_occupancy[T] >= IQ_SHARE_ON``. It falls only when both
``count[T] < cap - GATE_OFF_MARGIN`` and ``iq_occupancy[T] < IQ_SHARE_OFF``.
Otherwise it holds, and where both hold (an off margin below the on margin)
it rises. ``cap`` is the current cap, and a level ``cap - margin`` below 0
is taken as 0. After the last edge ``r`` at which ``rst_n`` is sampled low,
``fe_fetch_gate`` stays low up to edge ``r + 2`` and follows its rule from
edge ``r + 3``.

The output follows its inputs within three cycles, and the two inputs are
not sampled together: the gate loaded at edge ``e`` judges ``count[T]`` as
the ports left it after edge ``e - 3`` and ``iq_occupancy[T]`` as sampled at
edge ``e - 1``. So the gate can fall, for example, when the occupancy drops
below its level one cycle after the count has risen back above its own.

Changing a cap while threads are running takes effect within three cycles.
A thread whose count is above a lowered cap keeps its ops and dispatches
nothing until the count falls below the new cap. Ops are never evicted.

Configuration
-------------

A request packet is ``{op[31:30], register[29:22], data[21:0]}``, with op
``01`` for a write and ``10`` for a read. Every request that transfers gets
exactly one reply, ``{status[31:30], register[29:22], data[21:0]}``, in
request order. Only one request is in progress at a time, so
``cfg_req_ready`` stays low from the request's transfer until its reply has
transferred. A write takes effect before its reply is offered, and the reply
carries the value that the register now holds (a clamped cap, for example).
A read's reply carries the value at the time of the read. While
``cfg_rsp_ready`` is low the reply holds.

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - status
     - meaning
   * - ``00``
     - done
   * - ``01``
     - write to a read-only register; nothing changed, data is the register's value
   * - ``10``
     - unknown register; nothing changed, data is 0
   * - ``11``
     - op ``00`` or ``11``, whatever the register; nothing changed, data is 0

Registers. A write of a value above a register's largest value stores the
largest value: 255 for the 8-bit registers and 127 for the issue-queue
shares. A write to a counter clears it. After a clearing write whose request
transferred at edge ``a``, the counter holds the stray completions from edge
``a - 3`` on and the ignored flushes from edge ``a`` on. Bits of ``data`` above a register's fields read 0, so
bits 21 to 18 of every reply are 0.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 10 52

   * - reg
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - see text
     - ``[7:0]`` revision 1, ``[15:8]`` ``ENTRIES_PER_BANK``
   * - 0x01
     - ``NORMAL_CAP``
     - RW
     - 64
     - ``[7:0]`` normal cap of every thread
   * - 0x02
     - ``EXTENDED_CAP``
     - RW
     - 192
     - ``[7:0]`` extended cap
   * - 0x03
     - ``INCOMPLETE_THRESHOLD``
     - RW
     - 16
     - ``[7:0]`` incomplete ops below which the extended cap is held
   * - 0x04
     - ``GATE_ON_MARGIN``
     - RW
     - 8
     - ``[7:0]``
   * - 0x05
     - ``GATE_OFF_MARGIN``
     - RW
     - 16
     - ``[7:0]``
   * - 0x06
     - ``IQ_SHARE_ON``
     - RW
     - 48
     - ``[6:0]`` issue-queue occupancy that raises the fetch gate
   * - 0x07
     - ``IQ_SHARE_OFF``
     - RW
     - 40
     - ``[6:0]`` occupancy under which the gate may fall
   * - 0x08 to 0x0B
     - ``THREAD0`` to ``THREAD3``
     - RO
     - 0
     - ``[7:0]`` count, ``[15:8]`` incomplete, ``[16]`` holds the extended
       cap, ``[17]`` fetch gate
   * - 0x0C
     - ``STRAY_COMPLETIONS``
     - RW
     - 0
     - ``[15:0]`` stray completions, saturating; a write clears it
   * - 0x0D
     - ``IGNORED_FLUSHES``
     - RW
     - 0
     - ``[15:0]`` ignored flushes, saturating; a write clears it

Any other register number is unknown. The counters in ``THREAD0`` to
``THREAD3`` lag the ports by a few cycles, so a testbench should compare
them only after the traffic has settled.

Two requests cannot meet on one register, since only one is in progress at
a time. A write of a cap and a dispatch at the same edge see the old cap.

Reset
-----

``rst_n`` resets the whole block, which has one clock domain. A reset may
last a single cycle. At the first edge where ``rst_n`` is sampled low:

- ``disp_ready``, ``cmp_ready``, ``flush_ready``, ``cfg_req_ready``,
  ``ret_valid``, ``iq_tag_valid``, ``cfg_rsp_valid`` and ``fe_fetch_gate``
  go low, and stay low at every edge where ``rst_n`` is sampled low;
- no transfer happens on any port, whatever valid and ready show.

Within three edges every thread is empty (head and tail 0), every entry is
free, every op in flight is dropped, the registers hold their reset values
and the counters are 0. A request taken before the reset gets no reply, a
group offered on ``ret_*`` before the reset is withdrawn, and offers between
the block and its banks are discarded.

The readies rise again some edges after ``rst_n`` is sampled high, once every
part of the block behind the port is out of reset; no port accepts a
transfer before then. The number of edges is not specified, so a source that
offers a transfer in the first cycle after reset must wait for ready.

Scan
----

With ``scan_en`` high every flop of both levels sits on a scan chain from a
``scan_in`` bit to the ``scan_out`` bit of the same number. The shift clock
is 100 MHz. The chains' lengths are given by the implementation. The
macros' contents are not on a chain.
