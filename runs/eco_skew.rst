Useful skew at the top (trial, not adopted)
===========================================

On the sixteenth pass the top missed setup by 82.7 ps at SS. Its worst path
runs from the dispatch pin register ``group_pending_thread[1]`` into
``alloc_position[20]``. The launching register sits at the mean arrival, as a
port register must, and the capturing one hangs behind a copy of
``u_dispatch.u_group_gate`` whose registers arrive 94 ps earlier. The paths
that ``alloc_position`` launches into the banks had 580 ps to spare. The data
path also detours: a leaf buffer of a 69-sink fanout tree stands at
x = 227 um while the source and the sink sit at x = 111 and 37 um.

A probe of the final database grouped 175 of the 196 failing endpoints (the
data and gate-enable pins) by their clock net. They fall on 37 clock nets. The two behind the group
gate and most of the retire and flush groups have launched paths with room
to spare, while the completion, flush and dispatch pin registers are port
registers, which must stay within the port window.

All trials ran on the sixteenth pass's databases with that pass's bank, in a
scratch build folder.

At global routing
-----------------

A step after the global route's repair moved the clock gate or leaf driver
of each failing group to a later ungated tree net within 60 um. On the
global routes the failing endpoints were different ones (``iq_tag_index``,
output port registers, -71.1 ps), and only two groups qualified. Together
they moved total negative slack from -1,886.1 to -1,880.6 ps. This was not
pursued.

In the ECO on extracted wires
-----------------------------

The same move in the ECO's timing session (before its repairs) needs the old
and the new upper tree nets routed again, and their placement estimates put
the estimate at -87.9 ps of setup and -126.1 ps of hold. It was stopped
there.

Commit ``c66edfb`` delays each group instead with ``BUFx4`` buffers at the
output of its clock gate or leaf driver, so only the group's own clock nets
change. A group qualifies when it misses setup, holds no port register, and
every path it launches keeps 10 ps after the shift. 14 groups took 22
buffers, among them the gate copy of ``alloc_position[20]`` (+96.5 ps through
four buffers). The left groups hold port registers (``front``,
``u_dispatch.pin_valid``) or had 18.5 ps on their launched paths. The next
repair then crashed inside OpenSTA's arrival search::

   sta::Path::minMax(sta::StaState const*) const
   sta::ArrivalVisitor::pruneCrprArrivals()

With delays and arrivals invalidated after the buffers, the session ran
through. Its last line then failed, because the top's clock script, which
the step reads, keeps a file handle of the same name as the ECO's result
file. The commit reads that script before the result file is opened, and the
figures below are the session's stage reports.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS
     - hold at FF
   * - routed database
     - -80.6 ps (-1,999.4 ps total)
     - -74.8 ps
     - -83.1 ps
   * - after the skew buffers (estimate)
     - -55.5 ps (-1,049.7 ps)
     - -74.8 ps
     - -83.1 ps
   * - after the repairs and their routing, with skew
     - -57.9 ps (-1,554.9 ps)
     - -7.4 ps
     - -15.3 ps
   * - the same, sixteenth pass without skew
     - -82.7 ps (-6,002.4 ps)
     - +7.2 ps
     - +7.5 ps

The hold miss is on one endpoint, ``flush_valid`` into its pin register
``flush_pin_valid``, whose clock the step did not move. Read alone at FF
it is -21.3 ps, against +53.9 ps on the sixteenth pass's final database,
where the hold repair had buffered that path. Both hold repairs ended with
RSZ-0064 (not every check mended within margin). Why this path was left this
time was not traced.

A setup gain of 25 ps that leaves a hold miss was not worth a new layout,
so commit ``141afbf`` takes the step out again, and the seventeenth pass
runs without it.
