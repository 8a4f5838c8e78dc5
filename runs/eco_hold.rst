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

Hold repair with a setup margin
-------------------------------

On the fifth pass (``runs/top_route.rst``) the ECO's repair took hold at SS
from -80.5 to +23.7 ps but setup from -27.4 to -96.5 ps, so it was thrown
away. The fresh session's worst path on the repaired database shows why:

.. code-block:: text

   Startpoint: ret_ready (input port clocked by clk)
   Endpoint: u_retire.u_gate_output.u_icg (rising clock gating-check end-point clocked by clk)
      1    1.3   16.5    2.8  975.6 v ret_ready (in)
      3   26.4   52.3   24.6 1000.2 v hold11847/Y (BUFx4f_ASAP7_75t_SL)
               173.2   56.0 1056.2 v hold17812/A (BUFx2_ASAP7_75t_R)
      1    9.9   68.7   92.0 1148.2 v hold17812/Y (BUFx2_ASAP7_75t_R)
               ...
               436.6  145.3 1530.7 v u_retire.u_gate_output.u_icg/ENA (ICGx1_ASAP7_75t_L)
                             -96.5   slack (VIOLATED)

The hold repair had buffered ``ret_ready``'s net, which also feeds the
output register's gates in its own cycle, and legalization put the second
buffer far from the net, in the crowded hub by the notch: 56 ps of wire into
it and 173 ps of slew. The repair had estimated those wires short, and the
setup path lost about 100 ps once they were routed.

``repair_timing -hold`` now runs with ``-setup_margin 60`` in the ECO (commit
``cc22fa9``), so it buffers only where 60 ps of setup slack remain by its
estimate. The ECO stage again on a copy of the fifth pass's ``8_droute.odb``
(4 threads):

.. code-block:: text

   eco_routed    SS setup   -27.4    -149.6 hold   -80.5   -1899.5 latency 519.9  FF ... hold   -64.1
   [INFO RSZ-0032] Inserted 1033 hold buffers.
   eco_repaired  SS setup    -3.3      -6.5 hold     2.6       0.0 latency 519.9  FF ... hold    -4.3
   ECO check: the fresh session agrees with the repair session
   ECO: the timing repair stands, setup -3.3 ps and hold -4.3 ps, against -27.4 and -80.5 ps before

.. list-table::
   :header-rows: 1

   * - figure, fifth pass's routed top
     - repair without the margin
     - repair with 60 ps of setup margin
   * - hold buffers
     - 1,033
     - 1,033
   * - setup at SS
     - -96.5 ps
     - -3.3 ps
   * - hold at SS
     - +23.7 ps
     - +2.6 ps
   * - hold at FF
     - +7.1 ps
     - -4.3 ps
   * - the repair
     - thrown away
     - stands

The same number of buffers went in, at other places. The repair leaves 4.3
ps of hold at FF and 3.3 ps of setup at SS open on that database.

The margin is set by level in ``flow/eco.tcl`` (commit ``e28a3d9``): 60 ps at
the top and none, the tool's default, at the bank. The bank's routed database
does run the repair (setup -19.2 ps before it on this session's build), and
the bank is signed off and frozen, so its ECO keeps the repair it was signed
off with. Commit ``cc22fa9`` had set 60 ps for both levels.

The stage ended with one router marker, M4 spacing between a dispatch pin's
wire and the notch's obstruction at (207.73, 189.55) um, after one routing
pass (61 markers had been left by the detailed router on that pass), and no
antenna violation::

   eco           SS setup    -3.3      -6.5 hold     2.6       0.0 latency 519.9  FF setup   155.6       0.0 hold    -4.3     -10.0
   Router DRC markers: 1
   Antenna violations after the ECO: 0

That database was not signed off, and the sixth pass took the change into
its ECO stage (``runs/signoff.rst``).
