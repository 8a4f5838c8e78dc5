ECO: the repair session lost the banks' arcs
============================================

On the fourth pass the top's ECO stage kept its repair because the repair
session read -4.4 ps of hold at FF, while a fresh session on the same
database and the same extraction read -30.6 ps, from the banks'
``alloc_offer_row`` to ``alloc_row``. After its repair the session found no
path through ``u_bank2/alloc_offer_row[7]``, which it had timed at -33.6 ps
before.

We bisected the session on the release build's ``9_eco_timing.odb`` and its
SPEF, 4 threads, one step at a time, with ``report_checks -through
u_bank2/alloc_offer_row[7] -path_delay min`` after each:

.. list-table::
   :header-rows: 1

   * - step
     - path through the pin
     - worst hold at FF
     - endpoints with a finite slack
   * - fresh session (SPEF, SDC, SPEF, as the ECO reads them)
     - -30.64 ps
     - -30.64 ps
     - 14,984
   * - the same reads again in that session
     - -30.64 ps
     - -30.64 ps
     - 14,984
   * - ``swapMaster u_bank2 INVx1_ASAP7_75t_L``, refused
     - no path found
     - -4.43 ps
     - 14,635
   * - then SPEF, SDC and SPEF again
     - no path found
     - -4.43 ps
     - 14,635

The step was the slew sizing ahead of the repair. Three nets over 320 ps are
driven by bank outputs. For a macro the name parsing failed and left the
previous net's cell function in place, so the script asked OpenDB to make
each bank an ``INVx1``::

   ECO: u_bank3 rob_bank to INVx1_ASAP7_75t_L, 331 ps of slew on its net
   [WARNING ODB-0045] Failed(termSize) to swap: rob_bank -> INVx1_ASAP7_75t_L u_bank3

OpenDB tells the timer of a swap before it compares the pins, so the timer
deleted the banks' arcs and the refused swap never restored them. The
database was unchanged, which is why a fresh session read it correctly.

Fix (commit ``0d7a7a4``): drivers that are not standard cells are left out of
the sizing, and a swap that fails stops the repair session. The ECO stage then
reads the repair's database in a fresh session, extracted again, and fails
when worst setup or hold differs by more than 0.5 ps from the repair
session's or the count of timed endpoints differs. The two sessions read one
database with one extraction and agreed to the last digit in every run, so
0.5 ps is five steps of the reports' resolution. ``tests/cases/eco_guard_bad``
feeds the check the release session's figures, a result file without a count,
no database and figures 0.4 and 0.6 ps off; on the release database it gave
23 passed, 0 failed, with the check failing as expected::

   ECO check: worst hold slack -30.6 ps in a fresh session, -4.4 ps in the repair session
   Error: eco.tcl, 225 ECO check: a fresh session disagrees with the repair session on 1 of 3 figures

The whole ECO stage with the fix, on a copy of the release build's
``8_droute.odb`` (4 threads, 61 minutes):

.. list-table::
   :header-rows: 1

   * - figure
     - release ECO
     - ECO with the fix
   * - hold WNS at FF (fresh session)
     - -30.6 ps
     - -4.8 ps
   * - hold at FF, ``u_bank2/alloc_offer_row[7]`` to ``alloc_row[13]``
     - -33.6 ps
     - +38.8 ps
   * - setup WNS at SS
     - -23.9 ps
     - -20.0 ps
   * - hold buffers inserted by the repair
     - 69
     - 95

Not checked there: the repeaters that the ECO now adds ahead of the sizing
(``repair_design``) were not in that run, and the error branch of the main
session was not reached, since that needs a repair session that disagrees.
