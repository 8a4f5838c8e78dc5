Flush pin registers in the dispatch ready path
==============================================

The extended-cap mend at commit ``f70df8a`` set ``group_pending_valid`` to
``go`` in ``rob_dispatch``, where ``go`` is ``pin_valid`` without a discard
by the flush in the pin register. In ``rob_occupancy`` that signal fed the
pool check (``groups_ahead``) and the ``ahead`` sum of the cap check, and
both load ``disp_ready``. So the flush pin registers, behind the flush pins
on the south edge, reached ``disp_ready``, whose pins are on the notch,
within one cycle. Before the mend no path led from them to ``disp_ready``.

On the seventeenth pass the reduced outline's worst setup path at SS was
that path, -40.7 ps on 10 endpoints (``runs/strip_route.rst``)::

   rob_top_strip:slack  setup at SS -40.7 ps ... from the flush pin register
   flush_pin_thread[0] to disp_ready[3]

The eleventh to fifteenth passes, before the mend, missed there by -11.3 ps
on other paths (the flush pin registers into the flush's freed-count
registers).

Fix
---

Commit ``424c67a`` sets ``group_pending_valid`` back to ``pin_valid`` for
the pool and cap checks of ``disp_ready``, and adds ``group_pending_kept``
(``go``) for the grant alone: the test of the normal cap (``over_normal``,
now with an ``ahead`` sum of its own) and the incomplete count that the
holder compares with the threshold. Both of those load registers
(``held_by_normal_q``, ``holder_q``). A discarded group in the pin register
now holds ``disp_ready`` low one edge longer at most, which the interface
allows, since ``disp_ready[T]`` is high only when a full group of eight fits
(Kanjiroba-ROB interface, Dispatch).

Synthesized top
---------------

``scripts/ready_path.tcl`` reads the top as ``flow/synth.tcl`` maps it and
times it with OpenSTA at SS with an ideal clock, no wires and 5% late
derate. It fails when any path leads from the flush pin registers to the
``disp_ready`` registers. The netlists: at ``f70df8a``, the seventeenth
pass's synthesis; before it, a synthesis of the tree with ``rob_dispatch.sv``
and ``rob_occupancy.sv`` of ``f70df8a^``; after the fix, a synthesis at
``424c67a``.

.. list-table::
   :header-rows: 1

   * - RTL
     - worst arrival at ``disp_ready``
     - worst arrival from the flush pin registers
     - check
   * - before ``f70df8a``
     - 767 ps
     - no path
     - PASS
   * - at ``f70df8a``
     - 801 ps
     - 766 ps
     - FAIL
   * - at ``424c67a``
     - 738 ps
     - no path
     - PASS

The path at ``f70df8a``, from ``build/rob_top/reports/ready_path.txt``::

   worst arrival from all: 801 ps, u_dispatch.pin_lane_valid[2]$_DFF_P_/QN to disp_ready[0]$_DFF_P_/D
   worst arrival from flush: 766 ps, flush_pin_thread[1]$_DFFE_PP_/QN to disp_ready[0]$_DFF_P_/D
        2    55    55 v flush_pin_thread[1]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_L)
       10    41    95 v _20497_/Y (BUFx2_ASAP7_75t_L)
   ...
        2    36   386 v _22298_/Y (MAJx2_ASAP7_75t_L)
   ...
        1    24   766 v _22357_/Y (BUFx2_ASAP7_75t_L)
                  766   data arrival time
                  401   slack (MET)

The ripple of ``MAJx2`` cells is the ``ahead`` sum of the cap check, which the
discard fed at its input. The check is in ``make test`` (after the top's
synthesis) and in the own checks of ``make signoff``.
``tests/cases/ready_path_bad`` patches the tree back to the ``f70df8a`` form
of ``group_pending_valid`` and gets ``FAIL ready_path: disp_ready is reached
from the flush pin registers (788 ps)``, and a missing netlist fails too.

Bench
-----

``signoff run signoff/rob_top.toml --only lock,design,bench`` on the tree
with the RTL before ``f70df8a`` still fails the ``caps`` run::

   fail run/test=caps: BENCH FAIL (10 errors), after: ERROR cycle 3584 (4215000):
   request 82000000: reply 02010132, expected 02000132 (mask ffc1ffff)

At ``424c67a`` the bench passes, 15 of 15, and ``--only
lock,design,bench,coverage,mutants`` passes. One control mutant survives, as
on the seventeenth pass: mutant 105 sets ``take_second`` of thread 2 in
``rob_retire`` to ``~second_busy`` alone. It then enables the second list
row's read when the retire limit ends the scan in the first row, or at the
first slot of the second. The scan end is the limit in both forms, and
``second_busy`` still keeps the read off a row that dispatch writes at that
edge, and dispatch is the list macros' only writer. The extra read is
discarded, so the mutant is equivalent at the ports and no test can catch
it.

Layout
------

The change reaches the top only. The eighteenth pass, ``make signoff`` in a
clean clone at ``ba336f8``, built every level from synthesis, and the bank
came out as on the seventeenth pass (``runs/signoff.rst``). Sign-off at SS:

.. list-table::
   :header-rows: 1

   * - outline
     - seventeenth pass (at ``f70df8a``'s RTL)
     - eighteenth pass (at ``424c67a``)
   * - base, setup
     - -51.5 ps, 81 endpoints
     - -29.9 ps, 30 endpoints
   * - base, worst path
     - ``u_bank2/gather_exception[5]`` to ``u_retire.commit_next[7]``
     - ``u_bank2/gather_exception[5]`` to ``u_retire.g_thread[2].stop_limit[6]``
   * - reduced, setup
     - -40.7 ps, 10 endpoints
     - -23.6 ps, 34 endpoints
   * - reduced, worst path
     - ``flush_pin_thread[0]`` to ``disp_ready[3]``
     - ``u_bank3/gather_exception[5]`` to ``u_retire.commit_next[15]``

No path into ``disp_ready`` is among either outline's setup misses. The
``disp_ready`` registers meet setup at SS by +60.8 ps at the base and +58.0
ps at the reduced outline (``sta.tsv`` of sign-off's ``func`` SS session),
from the dispatch pin registers and ``rst_n``. Both
outlines still miss setup, on the bank's ``gather_exception`` output into the
retire commit logic, and the reduced outline misses hold at FF by 6.3 ps on 7
endpoints (``signoff/pending``).
