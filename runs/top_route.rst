Top: clock tree and routing
===========================

The top's first run past placement, ``make rob_top-droute`` on six threads,
with the bank's views written from the bank's clock-tree database of its
third routing attempt (``runs/bank_route.rst``), so every top figure here is
an estimate. The bank's views give its clock pin 10 fF and a clock-tree
insertion of about 240 ps at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - clock latency at SS (ps)
     - cell area (um2)
   * - detailed placement (ideal clock)
     - -4.3
     -
     -
     -
     - 3,747
   * - clock tree, before repair
     - -117.0
     - -125.5
     - -99.3
     - 425
     -
   * - clock tree, repaired
     - +1.6
     - +10.1
     - +9.2
     - 425
     - 4,392
   * - global route, before repair
     - -193.2
     - -81.1
     - -101.7
     - 477
     -
   * - global route, repaired
     - +9.0
     - +17.8
     - +9.7
     - 477
     - 4,568

Global routing of the top has room: no overflow, and M2, the busiest
layer, at 28%.

Hold is the top's problem. Repair inserted 4,598 hold buffers after the
tree and 1,764 more after global routing, and the cell area grew by 22%. The
tree builder gives every clock gate and the free registers trees of their
own, and the arrivals within each spread widely at SS:

.. code-block:: text

   domain u_dispatch.u_group_gate.u_icg    692 sinks  min 393.1  mean 476.6  max 516.4
   domain u_dispatch.u_pin_gate.u_icg      526 sinks  min 437.8  mean 499.8  max 514.4
   domain u_retire.u_gate_output.u_icg     693 sinks  min 423.0  mean 495.9  max 556.1
   free                                   1278 sinks  min 467.0  mean 507.4  max 569.2

With 100 to 130 ps between early and late registers, every scan link and
every short functional path from a late register to an early one needs
buffers. The dispatch pin registers, for example, sit 125 ps after the
register that the input budgets count from. The script ``flow/clock_gates.tcl``,
which moves a gate's clock pin up its own path when its registers are late
on average, moved three gates, but the spread lies within each tree, not
between them. Trying the tree builder with level balancing, with automatic
clustering and without clustering gave the same hold picture (total hold
slack at SS of -60 to -67 ns before repair), so the cure is a clock
structure of the project's own over the L (a trunk to each hub with
balanced branches), which has not been built yet.

Detailed routing converged quickly and stopped at its fifth iteration with
133 markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13274.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 2505.
   [INFO DRT-0199]   Number of violations = 269.
   [INFO DRT-0199]   Number of violations = 133.

The routing ECO stage then ran the router again on the routed database, and
the router stopped ten minutes in on a pin of the bank's abstract:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank3/cmp_exception[29] does not have access point

The database from detailed routing stands, with its 133 markers. Destroying
the wires of the nets that the router cannot reach and running it again is
the known cure, which has not been tried yet.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
   * - detailed route (estimated wires)
     - +8.8
     - +11.4
     - -4.9 (TNS -64)
   * - final, extracted
     - -66.7 (TNS -938)
     - -9.5 (TNS -36)
     - -23.7 (TNS -1,944)

Two faults of the flow showed only at sign-off and were fixed in the final
stage. The resizer buffers an output port and leaves the register side of it
with the port's name (``cmp_ready[0]`` on the register, ``cmp_ready[0]8901``
on the port), which a Verilog netlist reads as the port itself: two drivers
and a loop, and nine outputs that differed from the RTL. Clock buffers that
the clock-tree script adds for the list macros also shared their nets'
names. The final stage now renames such nets (nine at the top, two in the
bank). After that, structure and equivalence pass at the top.

The top's stages after global routing ran outside make, on the databases
that make had built, because the level's settings file changed (a
placement-only variable, ``place_layer_adjustments``) after the top's run
had started, and make would otherwise have rebuilt the level from its
floorplan. ``make rob_top-final`` rebuilds all of it.
