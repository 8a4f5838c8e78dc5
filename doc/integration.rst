Kanjiroba-ROB integration notes
===============================

Kanjiroba-ROB is delivered as one hard block, ``rob_top``, with the four
``rob_bank`` partitions inside it. Chip integration places it once per core,
against the rename block in its northeast notch, the execution clusters to
the south, the issue queue to the east and the front end to the west. The
block comes in two outlines: the base, and a reduced outline that gives the
east tenth of the width to the issue queue. The reduced outline waits on the
issue queue owner's approval of the floorplan, so both are delivered, and
integration can take either without a change to the core's netlist.

Neither outline is signed off; the bank is (``runs/signoff.rst``). Every
figure below, and the views, their checks and the constraints described
under Scan and Views, are those of the eighteenth pass: ``make signoff`` in a
clean clone at commit ``ba336f8``, then ``make handoff`` on its build.
``signoff/pending`` lists what each level still misses. On this build the
final netlists of both outlines are equivalent to their synthesized netlists
and to the RTL, and both pass LVS.

Outlines
--------

Both outlines are an L: the bounding box less the notch that the rename block
fills. The banks, the list macros and every pin outside the east edge are in
the same place in both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base (``rob_top``)
     - reduced (``rob_top_strip``)
   * - bounding box
     - 285.120 x 209.250 um
     - 256.608 x 209.250 um
   * - area of the L
     - 56,091 um2
     - 51,441 um2
   * - notch
     - x 207.792 to 285.120, y 163.080 to 209.250 um
     - x 207.792 to 256.608, y 163.080 to 209.250 um
   * - east strip, kept for the issue queue
     - x 256.608 to 285.120 um, hub B logic and east pins only
     - none

Inside the block we route on M1 to M7, and the banks on M1 to M5. The
abstract obstructs M1 to M7 over the whole L, so the chip can route over the
block on M8 and M9 only. Nothing of the block, no cell, wire, via or strap,
lies in the notch on any layer, and the notch is the rename block's. Beside
the notch the block also keeps a strip of 0.144 um free of the layers that
run along each edge (M1, M3, M5 and M7 on its west edge, M2, M4 and M6 on its
south edge), so only the pins and the wires that cross an edge come up to it.
The supply pins, VDD and VSS, are the top's M7 straps.

Pins
----

``make handoff`` writes a pin file from the final database, one line a pin
with its name, direction, layer, centre, shape, edge and order along the
edge. The pins come from one edge table, in lane order where the interface
has lanes.

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 42

   * - interface
     - edge
     - layers
     - span
   * - dispatch (``disp_``)
     - notch, west edge
     - M4, M6
     - 1.0 to 45.0 um above the notch's corner
   * - retire (``ret_``)
     - notch, south edge
     - M5, M7
     - 1.0 to 47.5 um east of the notch's corner
   * - completion (``cmp_``)
     - south
     - M5, M7
     - 46.0 to 12.0 um west of the strip
   * - flush (``flush_``)
     - south
     - M5, M7
     - 10.0 to 2.0 um west of the strip
   * - issue queue (``iq_``)
     - east
     - M4, M6
     - 45.0 to 2.0 um below the notch
   * - configuration, front end, reset, clock, scan
     - west
     - M4, M6
     - the top 45 um of the west edge

In the reduced outline the 119 ``iq_`` pins move 28.512 um west with the east
edge and keep their order. No notch pin lies in the strip, so every other pin
keeps its place, layer and shape. ``make compare-pins`` compares the two
outlines' pin files and fails on any other move.

Clock
-----

The block has one clock pin, ``clk``, on the west edge (M4), at 850 MHz in
``func`` and up to 100 MHz in ``shift``. Inside, one tree drives the top's
registers, the eight list macros and the four banks' clock pins, and each
bank has its own tree behind its pin. The insertion delay below is the mean
clock arrival at the registers, from the pin, on the routed databases (flat
timing). The port budgets count from it, so chip integration should balance
``clk`` at the block's pin against the core's other blocks with these
figures.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - figure
     - SS
     - TT
     - FF
   * - insertion delay, top's registers, base
     - 447.0 ps
     - 350.1 ps
     - 296.0 ps
   * - insertion delay, banks' registers, base
     - 449.7 ps
     - 347.0 ps
     - 288.1 ps
   * - insertion delay, top's registers, reduced outline
     - 510.3 ps
     - 406.7 ps
     - 349.5 ps
   * - insertion delay, banks' registers, reduced outline
     - 561.6 ps
     - 450.4 ps
     - 387.0 ps
   * - the bank's own insertion behind its pin
     - 255.6 ps
     - 190.5 ps
     - 153.5 ps

The top's registers spread over 116.3 ps at SS on the base and 165.3 ps on
the reduced outline. On the base the banks' registers are clocked 2.7 ps
after the top's at SS, and on the reduced outline 51.3 ps after. The limit
on clock slew inside the block is 60 ps at TT, and the block has at most
33.2 ps (base) and 45.2 ps (reduced outline).

Port budgets
------------

Every budget is the specification's, counted from the mean clock arrival at
the port registers, with a minimum delay of 0. The table gives the worst
slack of any path through an interface's ports on the base's routed database,
in ``func`` (``make rob_top-port-margins``). A negative figure is a miss of
the block, not of the budget.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 8 14 10 12 12

   * - interface
     - ports
     - in
     - out
     - setup at SS, in / out
     - hold at SS, in / out
     - setup at FF, in / out
     - hold at FF, in / out
   * - rename
     - ``disp_*``, ``ret_*``
     - 420
     - 470
     - -16.6 / +240.9
     - +49.2 / +78.4
     - +264.4 / +424.4
     - +9.3 / +31.7
   * - issue queue
     - ``iq_*``
     - 470
     - 470
     - +229.5 / +128.6
     - +27.5 / +59.3
     - +361.3 / +341.0
     - +12.1 / +22.1
   * - execution clusters
     - ``cmp_*``, ``flush_*``
     - 590
     - 590
     - +180.3 / +211.8
     - +22.3 / +261.3
     - +355.2 / +357.0
     - +5.0 / +145.5
   * - front end
     - ``fe_*``
     - 640
     - 640
     - +147.6 / +233.5
     - +125.8 / +178.0
     - +327.3 / +357.5
     - +50.5 / +85.0
   * - configuration and reset
     - ``cfg_*``, ``rst_n``
     - 530
     - 530
     - +20.1 / +393.5
     - +34.8 / +112.8
     - +194.9 / +502.1
     - +15.8 / +55.3
   * - scan
     - ``scan_in``, ``scan_out``
     - 350
     - 350
     - +169.3 / +250.5
     - +52.3 / +137.6
     - +398.6 / +457.4
     - +32.0 / +84.1

Every figure at TT is positive. On the base the rename inputs miss setup at
SS by 16.6 ps, a miss of the block among its open setup misses in
``signoff/pending``. The reduced outline keeps the same budgets, and there
every interface meets them at SS, TT and FF, the rename inputs with the
least setup at SS (+38.0 ps) and the execution clusters' inputs with the
least hold at FF (+9.8 ps).

Power and IR drop
-----------------

Sign-off's power analysis runs the testbench's sustained four-thread workload
(5,358 ns) and gives the top 147.3 mW at TT on the base and 147.0 mW on the
reduced outline. Each bank counts with the 18.24 mW of its own run and each
list macro with 2 mW, since the macros' views carry no power. The block draws
it from VDD and VSS on its M7 straps. The static IR-drop limit of 3% a rail
is shared as 2% in the top's grid and 1% in the bank's.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - level
     - VDD
     - VSS
     - share of the 3%
   * - top, base
     - 1.82%
     - 1.78%
     - 2%
   * - top, reduced outline
     - 1.82%
     - 1.79%
     - 2%
   * - bank
     - 0.89%
     - 0.77%
     - 1%

The drops are static, with ideal supplies at the pins, and rest on the
macros' estimated power.

Scan
----

Every flop is on a scan chain, and every clock gate passes the clock while
``scan_en`` is high. The top has 20 ``scan_in`` and 20 ``scan_out`` bits.
Bits 3 to 0 are the top's own four chains. Bits ``4b + 7`` to ``4b + 4``
are the four chains of ``u_bank<b>``, wired straight from the top's ports.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - bits
     - length
   * - the top's own
     - 0 to 3
     - 1,001, 1,000, 1,000 and 1,000 flops
   * - each bank's
     - 4 to 19, four a bank
     - 699, 699, 698 and 698 flops

To shift, hold ``scan_en`` at 1 and clock ``clk`` at up to 100 MHz. The
shift mode's budgets on ``scan_in`` and ``scan_out`` are 3.0 ns each way.
Every link runs from a flop's ``QN`` to the next flop's ``SI``, so a bit
shifted in reaches position ``p`` inverted ``p`` times, and the flop at
position ``p`` reaches ``scan_out`` inverted ``length - p`` times. The flow
writes both parities with each flop's name in ``reports/scan_chains.txt`` of
each level, and the test patterns must follow it. The top orders its own
chains by clock arrival after the tree is built, so the order changes with
each build of the top. The macros' contents are not on a chain.

The delivered ``shift`` SDC holds the scan flops' own ``SE`` pins at 1, not
the ``scan_en`` port, which takes the scan ports' 3.0 ns budget. OpenSTA
passes no clock through an ``ICGx*`` cell whose test enable is held at 1, so
with the port held the registers behind the clock gates would not be timed.

Views
-----

``make handoff`` builds the views of both outlines from their final
databases, the base's into ``build/handoff`` and the reduced outline's into
``build/rob_top_strip/levels/handoff``. It never runs a flow stage, and it
stops when a final database is missing, so ``make signoff`` (which builds
every level) comes first. Each view is rebuilt when the content of its inputs
changes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - what it is, and how it is made and checked
   * - GDS
     - the top with the four banks, and the bank alone, as the final stage
       streams them
   * - LEF
     - the top's abstract, with every pin on its layer and shape and
       obstructions on M1 to M7 over the L, none in the notch
   * - Liberty
     - early and late timing models of the top at SS, TT and FF, each
       written in a session of its own from the flat netlist and SPEF of the
       top and the banks, fitted to flat timing of the same database and
       compared with it arc by arc
   * - Verilog
     - the top's and the bank's netlists
   * - SPEF
     - the top's parasitics under each corner's name
   * - SDC
     - ``func`` and ``shift`` for the top and the bank, with the reference
       register of the port budgets written out, read back in a session of
       its own and held to the flow's port figures
   * - pins
     - the pin file described above

What the views leave out or estimate:

* The kit's extraction rules have one set of RC figures, so the SPEF is the
  same at every corner. Only the cell libraries differ between corners.
* The payload and list macros have a typical view only. The constraints
  derate them by the kit's own corner spread (the plan, Modes and
  exceptions), so every figure through a macro is an estimate. The SDC
  takes its corner from ``SIGNOFF_CORNER`` (``SS``, ``TT`` or ``FF``), in
  the environment before it is read. Without it the SDC takes SS's late and
  FF's early figures at once, as the flow's two-corner sessions do.
* The Liberty models come in pairs at each corner, ``rob_top_<corner>_late.lib``
  and ``rob_top_<corner>_early.lib``, to be read as the corner's max and min
  libraries. Their input checks are scalar, at ideal edges and without
  derates, and they have no arcs of ``scan_en``, so they serve ``func`` only.
* The models must be timed with a propagated clock. With an ideal clock the
  timer takes the model's clock tree delay out of its arcs.
* The LEF's ``SIZE`` is the bounding box, since the kit's technology has no
  overlap layer. Only the obstructions show the L.
* The delivered SDC refers its budgets to the one register nearest the mean
  clock arrival with the three corners loaded together. A session with one
  corner picks its own register, so the budgets there differ by the latency
  between the two registers.

``write_timing_model`` keeps one clock-to-output table for both sides, whose
early delays were up to 58 ps too long and late delays up to 29 ps too short
at SS on the fifteenth pass. So ``make handoff`` times that raw model in a
bench as flat timing of the same routed top and banks was timed (``func``,
no derates, ideal input edges, 10 fF loads), and moves each arc by its
difference: the late model takes the late clock-to-output delays and the
early model the early ones. It then reads the pair back as max and min
libraries and compares every port arc with flat timing, and fails when any
kind of arc differs by more than 2 ps. The largest differences, model less
flat (``runs/handoff.rst``, eighteenth pass):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - model against flat timing, largest difference
     - SS
     - TT
     - FF
   * - base, every kind of arc
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - base, raw single-table model, clock to output late / early
     - -28.0 / +58.2 ps
     - -18.4 / +40.1 ps
     - -13.1 / +30.5 ps
   * - reduced, every kind of arc
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps

The fit moved the late clock-to-output arcs by up to 28.0 ps and the early
ones by up to 58.2 ps at SS on the base, and by up to 28.2 and 71.6 ps on
the reduced outline. ``tests/cases/handoff_model_bad``
shows the check failing on the raw model as both libraries, on one late
table 3 ps short and on a missing library, and passing on the delivered pair
(``runs/handoff.rst``, run on the sixteenth pass's views).

Each delivered SDC was read back in a session of its own with the netlist,
libraries and SPEF, every port figure matched the flow's, and the session's
``check_setup`` finds no unconstrained endpoint in either mode
(``runs/handoff.rst``, eighteenth pass).

