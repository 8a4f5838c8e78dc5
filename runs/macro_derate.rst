Macro derates by corner, and the bank they gave
===============================================

The payload and list macros have a typical view only, and until commit
``620ce2e`` the constraints derated their arcs by 10% each way and left their
50 ps setup and hold checks alone. The kit's own ``DFFHQNx1_ASAP7_75t_L``
spreads much wider (CLK to QN 1.40 and 0.76 times typical at SS and FF), so a
218 ps macro read was timed 40 to 65 ps short at SS. These runs built the bank
from synthesis with wider derates, in a clone at each commit named, with
``make THREADS=8 rob_bank-final rob_bank-abstract``.

First form: 1.47 on everything
------------------------------

Commit ``620ce2e`` gave the macros 1.47 late and 0.72 early on their arcs at
every corner, and 1.47 on both checks, so the hold check at FF was 73.5 ps.
Setup held at global route (+10.1 ps at SS), but the detailed router stopped
after its ten iterations with 152 markers, all within x = 10 to 25 um and
y = 60 to 65 um, at the west end of the bank's pin row beside the west payload
macro::

   [INFO DRT-0199]   Number of violations = 152.
   Router DRC markers: 152
       72 violation type: Lef58EolKeepOut
       41 violation type: Short

That box held 575 ``BUFx2`` cells, the hold buffers between the
``alloc_payload`` pins and the macros' write pins. The ECO's own passes
brought the markers to 1, but its timing session, which routes again after
the repair, left two nets without wires and failed, so the ECO kept the
routed database at -38.8 ps of setup.

Fix: figures by corner
----------------------

The kit's checks spread differently from its arcs. The flop's D-pin hold
check is 1.07 times typical at FF and 1.87 at SS, and its setup check 1.68
at SS. Commit ``c91a1ec`` derates each corner by its own figures with the 5%
on top (``doc/plan.rst``, Modes and exceptions), so the hold check at FF is
56 ps, and gives the bank's router twenty iterations. A session of one
corner names it in ``SIGNOFF_CORNER``; the flow's SS and FF sessions take
SS's late figures with FF's early ones. The detailed router then reached 0
markers within its twenty iterations.

Two faults in the ECO that the new bank showed
----------------------------------------------

The bank's ECO had kept the first form of the timing session, in which the
incremental global route begins after the design repair. The repair's three
slew buffers then had no guides, and their nets (``net7393``, ``net7394``)
came out of the detailed router open, as the top's had on its seventh pass.
Commit ``2789e34`` begins the route before the repair at the bank too.

The repair's figures are then checked in a fresh session. The bank's SDC
sets its derates at global scope, and its ``lassign ... setup hold``
overwrote the check's own ``setup`` and ``hold``, so the check read 1.76 s of
setup slack and stopped ``make signoff``::

   ECO check: worst setup slack -45.1 ps in a fresh session, 1760000000000.0 ps in the repair session
   Error: eco.tcl, 812 eco: a fresh session does not confirm the timing repair's figures

Commit ``e79817d`` keeps the check's figures under names of its own and
names the derates ``macro_*`` in the SDCs that sign-off and the top read.

The bank's timing after the ECO
-------------------------------

With the route and the check mended, the bank's repair still leaves setup
worse once its nets are routed again, whether it times changed nets on bare
pins or on placement estimates:

.. list-table::
   :header-rows: 1

   * - ECO form
     - setup at SS, routed
     - after the repair, by its own estimate
     - after the repair, rerouted and extracted
     - hold at FF after
   * - ``2789e34``, bare pins
     - -24.5 ps
     - +10.1 ps
     - -45.1 ps
     - +9.7 ps
   * - ``e79817d``, placement estimates, swaps keep wires
     - -24.5 ps
     - +10.1 ps
     - -55.8 ps
     - +9.5 ps

In both the ECO kept the routed database. The worst path runs from the
completion pin register ``cmp_index_q[57]`` through the entry-row decode to
the clock gate of ``g_row[33]``. The launching flop is clocked 134 ps after
the gate (324.8 against 190.7 ps of insertion at SS), its ``SDFHx1`` drives
23.4 fF with a 303 ps edge, and the repair's slew buffer ``load_slew7394``
sits on that net. Sizing the launching flop and the gate's clock pin lie
outside what the bank's ECO does. This run record does not cover a fix: the
bank's setup miss stands in ``signoff/pending``.
