Kanjiroba-ROB plan review
=========================

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it: ordinary operation, limits
and mode changes, and budgets. Each finding gives the failing case, its
severity, the fix that the plan now carries, and the testbench run or flow
check that covers it. Run names are those of the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The bank showed only the head of its two-row offer queue. A grant made
       in cycle ``c`` reaches the bank in ``c + 1``, so in ``c + 1`` the top
       still sees the granted row and either grants it twice or waits every
       other cycle (four allocations a cycle). ``disp_ready`` also admitted
       groups while a macro had only one to three free rows.
     - high
     - The bank offers both rows. The top takes slot 1 for a macro that it
       granted in the previous cycle. The top keeps a free-row count per
       macro, and ``disp_ready`` needs more free rows than groups in flight.
       An RTL assertion checks that every granted slot is valid.
     - ``workload``, ``single`` (no index twice among live ops, eight a
       cycle), ``pool`` (pool nearly full)
   * - R2
     - With a registered ``ret_ready``, ready 1 then 0 loads the next group
       though rename never took the first, whose entries are freed; 0 then 1
       transfers a group twice. ``cfg_rsp_ready`` has the same fault.
     - high
     - Both readies act in their own cycle on the output register's load
       enable. Only a registered copy goes further.
     - ``stalls`` (every group and reply checked once and in order)
   * - R3
     - ``disp_ready`` stops dispatch while ``count + in flight + 8`` would
       pass the cap, so the count stalls 1 to 7 below it (60 with groups of
       6 and a cap of 64) and "count has reached its normal cap" never holds.
       The extended cap is never granted.
     - high
     - A thread qualifies when its normal cap is what holds ``disp_ready``
       low.
     - ``caps`` (caps not a multiple of 8, groups of 6, extended cap granted
       and lost)
   * - R4
     - A thread refilled from empty, after a flush or on a new lap, is
       scanned in the cycle its list rows are written. The macro model gives
       X, silicon the previous lap's indices, and stale done entries retire.
     - high
     - A per-thread written tail bounds the scan, the scan never reads a row
       that is written in the same cycle, and each bank checks that the entry
       it reads is valid and holds the expected thread and position.
     - ``empty`` (every tail alignment, right after a flush, with the macro
       model's collision check armed)
   * - R5
     - Round robin over threads with work gives a running thread one scan in
       four while three threads wait on misses: two retirements a cycle.
     - high
     - A thread whose last scan committed nothing sleeps until a completion
       names its head entry or a flush of it is applied.
     - ``stalled`` (three threads stalled, the running one's retire rate
       printed and checked)
   * - R6
     - A second flush from the wrong path (head 20, tail 60, flush 30 then
       35) underflows the count and frees kept ops; a flush of an empty
       thread frees 255.
     - high
     - A flush outside ``[head - 1, tail - 1]`` is accepted, changes nothing
       and is counted. A list holds at most 255 live positions.
     - ``flush`` (back-to-back and wrong-path flushes, empty thread,
       ``head - 1`` and ``tail - 1``)
   * - R7
     - With ``ret_ready`` low, a rescan commits past the exception op before
       the stop is set; stopping at commit instead loses a dropped group for
       good.
     - high
     - Committing an exception op sets a per-thread retire stop at its
       position until an applied flush. Rescans may commit up to and
       including it.
     - ``exception`` (first, middle and last lane, under ``ret_ready``
       stalls, then the flush)
   * - R8
     - A registered ready is still 1 at the first edge with ``rst_n`` low,
       so a request is taken and never answered.
     - medium
     - A transfer counts only at an edge where ``rst_n`` is sampled high, and
       the ready flops clear straight from ``rst_n``.
     - ``reset`` (reset in mid-traffic on every interface, access in the
       first cycle after it)
   * - R9
     - The reference's sizes (32 per thread, 384 shared) give 416 positions,
       and the tail then laps the head of a 256-position list.
     - medium
     - ``disp_ready`` keeps ``count + in flight + 8`` within 255, and the cap
       registers clamp to 255.
     - ``caps`` (cap writes above 255 read back 255, a thread filled to 255)
   * - R10
     - Pins spread over hub B's south edge put about 43 of them in the east
       strip, and only east and notch pins may move in the reduced outline.
     - medium
     - Every south pin and its register sit west of the strip in the base
       outline.
     - the floorplan check (pin sides and the strip), and the pin
       comparison between the two outlines
   * - R11
     - The locked ``cells`` is twice each level's estimate, and the size
       check allows 1.5 times ``cells``, so a bank of 72,000 cells would
       pass.
     - not adopted
     - Kept as written. Synthesis settings alone move the count by about
       half, so a ceiling at the estimate would fail a sound netlist. The
       estimate is held by ``ENTRIES_PER_BANK`` and the cell report against
       24,000 and 14,000, and the floorplan is sized from the synthesized
       netlist.
     - the cell counts in the run records

Second review
-------------

A second reading of the plan against the requirements found six more
cases, listed here as S1 to S6. Each got a directed test, an assertion or a
floorplan check that shows it. Run names are those of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The op at position 20 commits with an exception. Before the core's
       flush (T, 20) arrives, a branch at 30 resolves as mispredicted and its
       flush (T, 30) is applied. If any applied flush cleared the retire
       stop, ops 21 to 30 would retire past the exception, and the core's
       flush would then be out of range and lost.
     - high
     - A flush younger than the exception op never releases the stop. One
       older than it releases it (the exception op is freed), and one at the
       exception op releases it only when it comes after that op was first
       shown on ``ret_*``. The interface gives the table.
     - ``exception`` (eight forms: wrong-path flush before and after the
       exception op is shown, under ``ret_ready`` stalls, and older flushes)
   * - S2
     - A divide completes with entry 37 after its op was flushed and the
       entry was handed to a load of another thread, which is then marked
       done. A late wrong-path flush after the thread has refilled frees ops
       of the correct path.
     - high
     - The interface states the rule for the execution clusters: no
       completion of an op after the edge of the flush that freed it, and no
       flush from a freed op from the second edge after that flush.
       ``cmp_ready`` stays high outside reset.
     - every run: the testbench checks the rule on its own completion and
       flush ports, and that ``cmp_ready`` is high
   * - S3
     - The completion of a thread's head op reaches the pins while a scan of
       that thread is in flight. The scan reads done as 0, commits nothing
       and puts the thread to sleep, and no later completion will name the
       head.
     - high
     - None needed. Every retire stage from the gather to the commit
       watches the completion pin registers for the first op's entry, so a
       completion taken while the scan was in flight counts as a wake-up, and
       a group dropped at the output register wakes its thread.
     - ``empty`` (head completed at 16 offsets around the scans, the held-off
       form across a ``ret_ready`` rise, and a 64-cycle retire bound checked
       in every run)
   * - S4
     - A misaligned head shares a list row with the written tail. A new group
       writes the row's other slots in the cycle that the retire scan reads
       it, and the macro returns undefined indices.
     - high
     - None needed. The scan compares its row addresses with the rows
       dispatch writes in that cycle, including the held third row, and
       waits without going to sleep.
     - ``empty`` (a group written at 16 offsets around the scans at every
       tail alignment, with the list macro model's collision check armed)
   * - S5
     - The retire pins spread over the notch's whole south edge put about
       180 of them in the east strip, so the reduced outline would have to
       move pins that must stay in place.
     - medium
     - None needed. The edge table already places every retire pin in lane
       order west of the strip (1.0 to 47.5 um along the 48.7 um the strip
       leaves).
     - the floorplan check (``strip``), with a failing case that moves one
       retire pin into the strip
   * - S6
     - Positions 10 to 17 are held on ``ret_*`` under ``ret_ready`` low when
       an interrupt's flush (T, 9) arrives. Freeing them either drops
       ``ret_valid`` without a transfer or retires flushed ops and frees
       their entries twice.
     - high
     - A group in the output register counts as retired. The flush frees
       only positions after the last op on ``ret_*``, and cancels the
       thread's committed groups behind the register, which are scanned again
       if kept.
     - ``flush`` (held groups at two alignments, interrupts at 16 offsets,
       committed groups behind the held one)

Review of the flush window change
---------------------------------

After RTL freeze the bank's flush ports changed, because the bank missed
setup on its flush compare: the top now sends the window's base, its end and
a wrap bit in place of a base and a span. The change was reviewed from the
plan and the RTL diff alone, by working the cases below cycle by cycle and
by comparing the old and the new match over every base, tail and position
(no difference, since the top's span is ``tail - base`` modulo 256, so the
old end is the tail and the old carry is ``tail < base``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - A flush frees its entries and corrects ``count[T]`` and
       ``incomplete[T]`` within 5 cycles. Head 250, tail 6, flush at 252:
       the banks get base 253, end 6 and the wrap bit, free 253 to 255 and
       0 to 5, and ``incomplete[T]`` is right at ``f + 5``.
     - none
     - None needed.
     - ``flush``, ``pool``, ``stalls``
   * - F2
     - Windows at the wrap: base exactly 0 after a wrap, end exactly 0, and
       the longest window of 255 positions (head 100, tail 99, flush at 99).
     - none
     - None needed. These were reached only at random in the ``stalls``
       runs, so directed cases were added.
     - ``flush``
   * - F3
     - Flushes at ``head - 1`` (frees every live op), at ``tail - 1`` (frees
       nothing, ``end = base``) and of an empty thread.
     - none
     - None needed.
     - ``flush``, ``empty``
   * - F4
     - A flush meets a held retire group (S6), also with a window that
       passes 255: group 244 to 251 held, tail 12, flush at 245 gives base
       252, end 12 and the wrap bit, and no held entry is freed.
     - none
     - None needed.
     - ``flush``, ``stalls``
   * - F5
     - The plan's bank port table gave ``flush_base`` as ``p + 1``, but when
       the retire output register holds ``p + 1`` the base is ``front``.
     - low
     - The table now says so, and gives ``flush_end`` as the tail before
       the flush.
     - the plan
