Bank views: input checks against the edge rate
==============================================

Flat timing of the release build (the top's netlist and SPEF with each bank's
own netlist and SPEF) read -80.9 ps of setup at SS in func, where the top's own
timing on the bank's views read -23.9 ps. The worst flat path runs from
``cmp_pin_valid[3]`` through the completion broadcast ``net6927`` into
``u_bank1/cmp_valid[3]`` and ends at the enable of
``u_bank1/g_cmp[3].u_gate.u_icg``. Of its 632 ps between ``place6931/Y`` and
``u_bank1/hold7200/Y``, 431.6 ps is wire and 200.7 ps is the hold buffer itself,
driven by a 1,289 ps edge.

The wire is real. ``place6931`` (BUFx8) sits in the channel between the bank
rows and drives all four ``cmp_valid[3]`` pins. The upper banks have their pin
edge on the north side, away from the channel, so the net is routed around
``u_bank1``: 478 um in all, 12.57 kohm from the driver to that pin, 87.9 fF of
wire. The Elmore delay from the SPEF is 511 ps. The bank's own pin net adds
228 ohm and 1.34 fF, under 1 ps. The joined network in the flat session holds
exactly the sum of the two files (93.2 fF of wire), and the top's own session
gives the same wire delay and edge at the pin (431.4 ps, 1,289 ps).

The views were at fault. ``write_timing_model`` gives each input check a single
value, taken at a sharp input edge and with the derates set aside. For
``cmp_valid[3]`` (fall) that was -25.3 ps, while the flat path from the pin to
the gate gives 306.2 - 168.8 + 39.6 = 177.0 ps. Of the 202 ps gap, 182 ps is the
edge rate (``hold7200`` takes 23.5 ps behind a sharp edge and 200.7 ps behind
the real one) and 23 ps is the bank's 5% OCV on its data path and clock tree.
The ``flush_base`` and ``flush_span`` paths, with 280 to 300 ps edges and
750 ps of logic in the bank, lost 25 ps to the edge rate and 48 ps to the
derates. The views also carried
no transition limit on their inputs, so neither the top's repair nor its
sign-off saw the 1.3 ns edges.

``flow/abstract.tcl`` now reads every input check back from the input's slack
against a launch at 0 ps, with the SDC's derates, at three clock edges
(10 to 40 ps) and seven data edges (10 to 1,280 ps), and writes them as tables.
At zero edges without derates the method gives all 1,436 of
``write_timing_model``'s figures to 0.001 ps. Every input pin now has
``max_transition : 320``, the cells' own limit.

.. list-table::
   :header-rows: 1

   * - comparison with flat timing
     - release views
     - new views
   * - worst setup at SS (flat -80.9 ps)
     - -23.9 ps
     - -80.0 ps
   * - setup at SS, 55 bank pins within 100 ps of failing
     - +52 to +225 ps
     - -2.6 to +1.6 ps
   * - hold at FF, 21 bank pins within 50 ps of failing
     - +0.8 to +9.5 ps
     - -0.1 to +0.3 ps
   * - bank inputs over 320 ps in the top's own check
     - 0
     - 285

The -80.9 ps violation and the slow edges are real and stay with the top. With
the new views the top's own check on the routed SPEF lists the bank pins over
the limit, and ``repair_design`` after global routing should see them too. The
placement estimate runs straight across the bank and gives only 197 ps at
``u_bank1/cmp_valid[3]`` (401 ps at ``u_bank0/cmp_valid[3]``). The likely repair
is to split the broadcast by row, with a driver north of the upper banks.

Not checked: the top's flow was not rerun with the new views, so the repair
itself is untried. The clock-to-output arcs are still those of
``write_timing_model`` and were not compared. Away from the failing pins the
views still differ from flat timing by more than 10 ps on some inputs, all with
at least 78 ps of slack: 36 pins are 11 to 37 ps pessimistic in setup
(``scan_in``, ``free_row``, ``alloc_row``), and at FF the ``scan_in`` pins are
up to 26 ps optimistic in hold, as they were with the release views. The views
are made with ``scan_en`` free and flat timing holds it at 0, which may explain
this but was not traced. The flat hold failures at SS (``rst_n`` at -31.8 ps)
come from a port budget taken against a bank register and were left alone.
Only func was compared, at SS for setup and at FF for hold.
