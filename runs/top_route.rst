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

Second pass: the frozen RTL on the routed bank's views
-------------------------------------------------------

The top's second run, ``make rob_top-final`` on eight threads, takes the RTL
of the freeze (commit ``8f7d38a``) and the bank's views written from its
routed and extracted database (``runs/bank_route.rst``, attempt 4), one
corner a session. The views give the bank an insertion delay of 248.7 ps at
SS, 185.4 ps at TT and 149.4 ps at FF, which the abstract now writes beside
each view. The outline that the frozen bank gives is 285.120 x 209.250 um
with 10.260 um channels, and detailed placement met setup with +3.1 ps and
0.1% SLVT cells (3,743 um2 of cells).

The grid of this pass carries the fix for the first pass's VSS drop of 27%.
The rows just above each bank start on the bank grid's halo, and there the
first rail is VSS. The grid generator cut the M5 straps at the halo, found
no room for their vias on that rail, and left 35 straps a bank row without
them, so the rail west of the bank channel hung from one via stack at x =
98.7 um. The bank grid's north halo now stops one rail pitch short, which
restores the 70 via stacks. Two strap pairs now fall in the bank channel
(M5 offset 3.0 um) and the list macros' M5 straps are 0.216 um wide. We
checked it with OpenROAD's ``analyze_power_grid`` on the placed top, sources
on the M7 pins, the sign-off's layer resistances, 2 mW a macro and each
cell's power from a TT analysis at 0.2 input activity (scaled by 1.08, which
reproduces sign-off's 191 mV on the old grid):

.. list-table::
   :header-rows: 1

   * - net
     - old grid
     - new grid
   * - VSS
     - 184 mV (26.4% of 0.70 V), the row at y = 153.9 um
     - 11.8 mV (1.69%), at list macro 7
   * - VDD
     - 15.5 mV (2.21%), in the bank channel
     - 12.3 mV (1.76%), at list macro 6

Sign-off's own IR check has not run on the new grid yet.

The clock tree is the project's own on top of the tree builder's (commit
``6a3ad69``): the banks come off the tree builder's macro tree and each gets
a driver of its own, tapped from the ungated tree where its registers come
closest to the latest top registers; leaf drivers are sized up while a
register sees more than 160 ps of slew; and early branches get BUFx4 pads
toward the latest register group. A first run tapped the bank drivers from
gated nets (a clock that stops whenever that gate is closed) and left the
banks' insertion out of the target. The log showed it before routing and it
was stopped:

.. code-block:: text

   Clock balance: clkbuf_bank_0 from clknet_leaf_0_u_dispatch.group_clk, 68.8 ps through it
   Clock balance balanced: 251 register groups at SS, 306.8 to 662.4 ps

With the taps on the ungated tree:

.. code-block:: text

   Clock balance tree: 251 register groups at SS, 413.1 to 577.7 ps
   Clock balance: clkbuf_bank_0 from delaynet_7_clk, 68.8 ps through it
   Clock balance: 316 pads of BUFx4_ASAP7_75t_L in three rounds toward 577.7 ps
   Clock balance balanced: 251 register groups at SS, 496.7 to 588.7 ps

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - clock latency at SS (ps)
     - cell area (um2)
   * - detailed placement (ideal clock)
     - +3.1
     -
     -
     -
     - 3,743
   * - clock tree, before repair
     - -46.0
     - -77.8 (TNS -40.7 ns)
     - -56.3 (TNS -43.8 ns)
     - 577
     -
   * - clock tree, repaired (6,205 hold buffers)
     - +10.6
     - +10.9
     - +8.8
     - 577
     - 4,308
   * - global route, before repair
     - -479.3
     - -141.9
     - -152.7
     - 647
     -

The balance narrowed the spread of the register groups' mean arrivals from
165 to 92 ps, but it did not cut the hold repair. The worst hold paths run
from the dispatch inputs, whose budgets count from a register near the mean
arrival (541 ps at SS), into the dispatch pin registers, which the tree
clocks at 626 ps. Every one of the 512 payload inputs then needs about 80 ps
of buffers at SS, and the pads themselves lengthen the tree to 577 ps, so the
5% derate on the clock paths that the launch and capture do not share costs
more. The same tree without pads, tried in a separate build, left 295 to 489
ps between groups and needed 5,292 hold buffers.

Those buffers crowd the notch's inner corner, where the dispatch and retire
pins are, and global routing overflowed there (M2 263 and M4 424 gcells,
all within x 180 to 220 um and y 140 to 210 um) and took 15 minutes a pass.
After setup repair brought global-route setup to -2.1 ps, hold repair on
global-route parasitics ran for more than 40 minutes on 1,236 endpoints
without finishing its first iteration. The run was left running past this
record, so the top has no routed database of the frozen RTL yet.

Two more forms of the tree were tried in a separate build from the same
placed top, both without pads, up to the end of the clock-tree stage:

.. list-table::
   :header-rows: 1

   * - form
     - register groups at SS (ps)
     - hold before repair, SS / FF (ps)
     - hold buffers
     - after the stage, SS setup / FF hold (ps)
   * - banks tapped, no pads
     - 295.2 to 489.4
     - -155.7 / -111.5 (TNS -85.1 / -84.5 ns)
     - 5,292
     - +1.5 / -7.2
   * - as above, and the gates and free leaves of the 794 registers that
       input ports reach moved to earlier ungated nets, 22 ps before the mean
     - 295.2 to 503.7
     - -166.6 / -116.4 (TNS -64.7 / -69.8 ns)
     - 3,747
     - -1.1 / -9.8

Clocking the input registers early took about 1,500 hold buffers off, and
what is left runs mostly between registers behind the clock gates (about 317
to 343 ps at SS) and free registers (about 405 to 490 ps), such as
``bank_read_row`` into the scan input of ``bank_gather_position``. That gap
is what the pads closed, at the price of a longer tree.

What the top needs is a tree that clocks the input registers at or a little
before the reference register that the input hold budgets count from, and
brings the gated and free registers together without lengthening the tree.
The 2,606 endpoints that missed hold after the padded tree have not been
sorted by kind.

Third pass: gate copies and pin registers clocked early
--------------------------------------------------------

The tree of the second pass was judged at the clock-tree stage by sorting
every hold miss before repair by its endpoint and startpoint. Each form below
was built by a probe script in a separate build from the same placed top (the
second pass's, on the routed bank's views), up to the tree and the bank
drivers, without pads:

.. list-table:: hold misses at FF before repair (endpoints, total slack)
   :header-rows: 1

   * - form
     - input port to pin register
     - scan link
     - register to register
     - macro pins
     - all
   * - tree builder, banks tapped
     - 719, -36.0 ns
     - 486, -13.2 ns
     - 163, -3.5 ns
     - 525, -18.6 ns
     - 1,893, -71.3 ns
   * - gates copied within 60 um, port buffer, gates balanced
     - 583, -13.7 ns
     - 413, -6.0 ns
     - 82, -1.1 ns
     - 498, -28.8 ns
     - 1,576, -49.5 ns
   * - as above, pin registers at 90% and list macros at 85% of the mean
     - 177, -4.9 ns
     - 435, -7.3 ns
     - 93, -1.3 ns
     - 22, -0.03 ns
     - 727, -13.6 ns

The tree builder gave each retire gate one tree over registers beside all
four banks, with leaf nets up to 180 um long (65 leaf nets over 50 um), and
built no clusters for gates of fewer than about 200 registers. A copy of the
gate for each 60 um group of its registers (136 to 146 copies of the ten
gates) keeps every gated tree local. The clock port drove 68 fF of wire to
the root with 290 ps of slew at SS, so a ``BUFx16f`` now stands beside the
pin. The two largest kinds left were the input pins, whose budgets count from
a register at the mean arrival while the 5% derates on the unshared part of
the clock paths cost about a tenth of the latency, and the list macros'
write pins, which need 50 ps of hold. Moving the drivers of those registers
and the macros' buffers up their own path, to 90% and 85% of the mean arrival,
took the misses from -49.5 to -13.6 ns, and hold repair then needed 2,486
buffers in the probe. ``doc/plan.rst`` (Clocking) gives the steps as built.

A first form of the lead also counted the banks as pin registers, since an
input port reaches their pins through buffers, and moved the driver of
``u_bank3`` back onto the clock port's own net, 250 um long. The pin search
now leaves out macros.

The main run (``make rob_top-final`` on eight threads, the bank's views from
its ECO rerun in ``runs/bank_route.rst``) placed the top again, at +6.6 ps
after detailed placement with 3,743 um2 of cells and 0.2% SLVT, and built the
tree with 146 gate copies:

.. code-block:: text

   Clock gates: 146 copies within 60 um
   Clock gates: free registers at 470.6 ps, gated at 470.9 ps
   Clock balance tree: 530 register groups at SS, 406.5 to 514.2 ps
   Clock lead: 12 drivers of pin registers moved toward 90% of 462.8 ps
   Clock lead: 8 list macro buffers moved
   cts_tree   SS setup -150.3 -4696.9 hold -114.6 -14673.6 latency 440.0  FF ... hold -94.4 -23681.0
   cts        SS setup    4.9     0.0 hold   11.6      0.0 latency 440.0  FF ... hold   9.8      0.0

Hold repair at the tree inserted 4,054 buffers (6,205 in the second pass),
and the latency at SS fell from 577 to 440 ps.

Global routing of the new tree, first in separate builds from the same
clock-tree database, showed the crowding at the notch gone:

.. code-block:: text

   M2              668298        189113           28.30%             1 /  0 /  3
   M6              750867        135386           18.03%             1 /  0 /  3
   Total          5024698        994334           19.79%             2 /  0 /  6
   groute_raw    SS setup -251.4 -27110.0 hold -138.3 -7212.8 latency 609.5  FF ... hold -161.8 -38910.5

Six overflowing gcells against 1,356 in the second pass. The latency at SS
rose from 510 to 610 ps between the placement estimate and the global routes,
and unevenly, so hold at FF read -162 ps (TNS -38.9 ns) again. Hold repair on
those routes, with the global router called again after each buffer, stalled
as in the second pass: 1,364 endpoints and no pass finished after 10 minutes.
A second form wrote the routes' parasitics out and read them back, so that
only the changed nets were estimated again, and routed the changed nets once
at the end. Its repair took seconds, but the stage then read -1,438 ps of
setup at SS. Two of the worst nets, which span about 100 um, had 500 and 620
um of guides, mostly on M2 and M3. A fresh global route of that database, in
a session of its own, found 58,291 overflowing gcells and 24% usage against
20%, as if it counted the old guides too (not checked), so it told us
nothing. We did not trace the cause. The global-route
stage now repairs setup only, and hold is left to the ECO stage on extracted
wires, whose repair stands only if neither worst slack gets worse.

The top was then taken from the main run's clock-tree database through the
later stages in a separate build (``BUILD_DIR`` under ``/var/cache``, eight
threads), with the stage scripts of commit ``867551d`` and the bank's views
of the ECO with slew sizing, because the bank's own rebuild with the changed
global-route stage would not have left time for the top in this session. So
``make`` would build the top again on a rebuilt bank, and the figures below
belong to this run only.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - clock latency at SS (ps)
     - overflow or markers
   * - global route, before repair
     - -343.2 (TNS -53.8 ns)
     - -111.5
     - -159.0 (TNS -54.6 ns)
     - 565
     - 8 gcells
   * - global route, setup repaired
     - +2.7
     - -85.9
     - -112.8 (TNS -41.4 ns)
     - 562
     -
   * - detailed route (estimated wires)
     - +2.6
     - -85.9
     - -112.8 (TNS -41.6 ns)
     - 562
     - 2 markers

The router went from 15,009 markers to 2 in iterations 0 to 10, in 27 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15009.
   [INFO DRT-0199]   Number of violations = 2625.
   [INFO DRT-0199]   Number of violations = 2152.
   [INFO DRT-0199]   Number of violations = 232.
   ...
   [INFO DRT-0199]   Number of violations = 2.

The ECO stage then sized 121 drivers for slew, repaired setup and hold on
the extracted wires and began to route 6,425 nets again. Its router stopped
twice on pins without access (DRT-1231), which the stage now cures by taking
off the wires of the pin's net, and after 47 minutes the stage was stopped
so that sign-off could run in this session. The final stage therefore ran on
the detailed-route database in place of the ECO's, in the main build, and
streamed the GDS with the bank's (197 cells, no error):

.. list-table::
   :header-rows: 1

   * - final, extracted
     - SS
     - TT
     - FF
   * - setup WNS (ps)
     - -41.0 (TNS -314)
     -
     - +172.7
   * - hold WNS (ps)
     - -95.3 (TNS -5.7 ns)
     -
     - -116.0 (TNS -24.6 ns)
   * - clock latency (ps)
     - 543.5
     -
     - 384.4

The routed tree is slower than its estimate and unevenly so (440 ps at SS
after the tree, 544 ps on extracted wires), and with no hold repair after
the tree the top misses hold by up to 116 ps at FF on 863 endpoints. The
worst are a scan link (``head[5]`` to ``head[7]``) and short paths in the
retire pipeline (``first_row`` to ``list_lead_index``). Setup misses by 41 ps at SS on the
dispatch pin gates' enables, whose gates are now copied and clocked early.
Sign-off and the project's own checks of this top are in
``runs/signoff.rst``. The next run of the top needs the ECO stage to finish
(it reroutes about 6,400 nets, so it wants a shorter router pass for the
changed nets), and a tree balanced on routed wires, or with the bank drivers
tapped to allow for the 100 ps that the top's latency gained.

Fourth pass: the clock tree on M6 and M7
-----------------------------------------

The third pass's routed tree was about 100 ps slower than its estimate, and
unevenly so. We compared the clock arrival at every register and tree cell
between the tree stage (placement estimate) and the final stage (extracted
wires) of that pass, at SS:

.. list-table::
   :header-rows: 1

   * - tree depth
     - cells
     - arrival gained at the input (ps)
   * - 1 and 2 (port buffer, bank drivers)
     - 7
     - +3 to +4
   * - 3
     - 3
     - +45
   * - 4
     - 5
     - +70
   * - 5 to 10
     - 922
     - +94 to +107 (spread 22 to 28)

The 4,000 registers gained 103 ps on average (spread 32 ps, -9 to +213),
the bank clock pins 5 ps and the list macros 71 ps. Almost all of it comes
from the nets between depths 2 and 4. The root net of the register tree,
``clknet_0_clk``, joins three cells 70 um apart in one row, and was routed
216 um long (104 um of M5, 44 um of M4, 68 um of M6 and M7), at 19.7 ohm a
um as the estimate assumes. The upper tree buffers all stand on the first
row above the upper banks (y 153.9 um), where the banks' pin connections fill
M4 and M5, so the router took these nets up into the hub and back.

We then ran global routing alone on the third pass's tree database with the
clock on M6 and M7 against M4 to M7 (three threads each):

.. list-table::
   :header-rows: 1

   * - global route, before repair
     - clock on M4 to M7
     - clock on M6 and M7
   * - overflow (gcells)
     - 8
     - 0
   * - register clock arrival at SS, mean and spread (ps)
     - 564.5, 53.9
     - 478.8, 40.1
   * - SS setup WNS, TNS
     - -343.2 ps, -53.8 ns
     - -215.7 ps, -23.5 ns
   * - FF hold WNS, TNS
     - -159.0 ps, -54.6 ns
     - -150.0 ps, -15.0 ns

The top now routes its clock on M6 and M7 (``flow/rob_top/settings.tcl``).
The bank clock pins arrive at 139 to 195 ps, so the banks' registers, 248.7
ps further in, are still 35 to 90 ps ahead of the top's.

In the same pass, sign-off's VSS drop of 11.2% at (28.9, 81.0) um was traced
to the rail at y 81.0 um, the top rail of the last row below the upper banks.
The banks' macro grid kept the core's M5 straps out of its full halo on the
south side, so that rail had via stacks only in the channels at its ends (2
in the west half against 19 on the rail below it). The halo is now one rail
pitch short on the south side as it already was on the north, and the rail
gets its 19 vias (``flow/rob_top/pdn.tcl``).

To see the effect through detailed routing, the third pass's tree database
(the bank of the ECO with slew sizing, the grid before the fix above) was
taken through the global-route, detailed-route and ECO stages with the clock
on M6 and M7, in a separate build on six threads:

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - FF hold WNS, TNS
     - clock latency at SS (ps)
     - overflow or markers
   * - global route, setup repaired
     - +10.0 (third pass +2.7)
     - -150.0 ps, -15.1 ns (third pass -112.8 ps, -41.4 ns)
     - 456
     - 0
   * - detailed route (36 minutes)
     - +10.0
     - -149.9 ps, -15.2 ns
     - 456
     - 1 marker
   * - ECO, extracted, before repair
     - -18.5
     - -143.6 ps, -15.7 ns (674 endpoints)
     - 460
     -
   * - ECO, repaired and rerouted
     - -31.2
     - +5.5 ps
     - 459
     - 1 marker

The ECO inserted 1,066 hold buffers and rerouted 4,075 nets in 29 minutes
(6,425 nets in the third pass, stopped after 47). Its rule then kept the
routed database, because setup had got worse, and threw away a repair that
closed hold. The rule now keeps a repair when the worse of the two slacks
improves (``flow/eco.tcl``). The worst setup path after the repair starts at
``u_bank0/gather_exception[5]``, through a ``BUFx3`` that drives 36 fF at 101 ps
of slew and a 200 ps ``OR4x2``, and passes a hold buffer that the repair put
on a shared stretch of the retire commit logic.

The worst hold path before the repair, -143.6 ps at FF, is a scan link
between two retire registers behind different gate copies. The capture
gate's clock pin hangs on a leaf net whose driver stands in the channel
below ``u_bank1`` and whose other loads are gate copies on both sides of that
bank, 57 to 83 um away, so that net crosses the bank on M6 and M7. Eighteen
of the 156 gates stand more than 40 um from their clock driver. The tree
builder's clustering does not see the banks, and we have not changed it in
this pass.

Against the tree stage's estimate, the registers' clock arrival at FF after
the ECO's repair gained 8.3 ps on average (spread 24.6 ps), where the third
pass gained 86 ps. 289 registers gained more than 40 ps: 70 behind the gate
copies on that leaf net (up to 150 ps), and the others on leaves of the free
registers' tree that reach down the channel between ``u_bank0`` and
``u_bank1`` (68 ps at the leaf buffers' inputs) and beside the upper banks.
These are the nets to give trees of their own in the next pass.

Fourth pass: the release build
------------------------------

``make signoff`` then built the top from synthesis, with both changes above,
on the bank it had just rebuilt (``runs/signoff.rst``, fourth pass; eight
threads):

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - FF hold WNS, TNS
     - clock latency at SS (ps)
     - overflow or markers
   * - detailed placement (ideal clock)
     - -0.7
     -
     -
     -
   * - clock tree, before repair
     - -161.7
     - -105.9 ps, -19.7 ns
     - 447
     -
   * - clock tree, repaired (3,814 hold buffers)
     - +5.1
     - +9.6 ps
     - 447
     -
   * - global route, before repair
     - -509.5
     - -83.8 ps, -6.1 ns
     - 488
     - 213 gcells (M6 78, M7 130)
   * - global route, setup repaired
     - -7.1
     - -58.0 ps, -6.4 ns
     - 487
     -
   * - detailed route
     - -7.2 (estimated wires)
     - -57.9 ps
     - 487
     - 3 markers
   * - ECO, extracted, before repair
     - -27.8
     - -61.7 ps, -6.1 ns
     - 491
     -
   * - ECO, repaired and rerouted, in the repair's session
     - -23.9
     - -4.4 ps, -4.4 ps
     - 489
     - 2 markers
   * - ECO, after the router passes; final
     - -23.9 (TNS -278)
     - -30.6 ps, -267 ps
     - 489
     - 2 markers

The grid change gave a placement with 213 overflowing gcells at global route
against 0 in the probe on the third pass's placement, most on M6 and M7 in
small counts, and setup before repair read -509.5 ps; the repair brought it
to -7.1 ps, and detailed routing ended with 3 markers. The routed tree's
latency is 41 ps over its estimate (488.6 against 447.2 ps), against 104 ps
in the third pass. The ECO sized 131 drivers for slew, met hold at SS and
read -4.4 ps at FF with 69 hold buffers and cell sizing, and rerouted 3,071
nets without a pin-access stop; the stage took 45 minutes. The final stage
and sign-off read -30.6 ps at FF on the banks' offer rows into
``alloc_row``. We first took that for the work of the two router passes that
follow the repair, but a fresh session on the repair's own database,
extracted again, reads the same -30.6 ps on the same path, with the same
clock and data arrivals as the final database. We then ran the repair
session again on a copy of the detailed-route database, with two reports
added. Before the repair it times the path from ``u_bank2/alloc_offer_row[7]``
to ``alloc_row[13]`` at -33.6 ps; after the repair and the reading of the
extracted wires, ``report_checks -through u_bank2/alloc_offer_row[7]`` finds
no path at all, and the worst hold path into ``alloc_row[13]`` is the top's
own, at +21.4 ps. So after its repair the session no longer times the paths
that the banks launch, and its figures leave them out. Which step of the
session drops them is not yet known. The final stage streamed 203 cells
into the GDS with no error.

Fifth pass: the new bank, views and clock
-----------------------------------------

The top was built again on the bank of the flush change and its new views
(input checks by edge rate, ``runs/bank_views.rst``), with the clock aimed at
the port window and balanced against the banks (``runs/top_clock.rst``), the
ECO's fixed repair session (``runs/eco_hold.rst``) and global route repairs
with a slew margin and a 120 um wire limit. ``make THREADS=8 rob_top-final``
ran synthesis to the tree stage at commit ``0d7a7a4``. Global routing then
stopped twice in ``repair_design`` with EST-0104, and the later stages were
run by hand with the Makefile's commands from the tree database, at commit
``8c7f2f4`` (global route) and with the scripts of that commit through the
ECO. A ``make`` now reruns the top from the floorplan, since the top's clock
script changed after the tree stage.

.. code-block:: text

   dplace     wns     -1.4 ps  tns       -3.0 ps  cells    3840.7 um2
   cts           SS setup    11.3       0.0 hold    13.4       0.0 latency 487.2  FF ... hold     9.9
   groute_raw    SS setup  -372.2  -37849.3 hold   -69.3   -1389.7 latency 532.8  FF ... hold   -99.3
   groute_clock  SS setup  -409.5  -58863.4 hold   -75.5   -2314.9 latency 531.7  FF ... hold   -96.1
   groute        SS setup  -167.1    -777.3 hold   -71.5   -1955.3 latency 525.9  FF ... hold   -74.6
   droute        SS setup  -167.4    -779.5 hold   -71.5   -1950.3 latency 525.8  FF ... hold   -74.8
   eco_routed    SS setup   -27.4    -149.6 hold   -80.5   -1899.5 latency 519.9  FF ... hold   -64.1

With the new views the global routes showed the slow edges at the banks'
pins: ``repair_design`` found 432 slew violations and inserted 1,455 buffers
(349 and 501 on the fourth pass), and took about 50 minutes. The worst setup
path at global route runs from ``ret_ready`` to the output register's gates
(``runs/top_clock.rst``). On extracted wires the same database reads -27.4
ps, so the global routes' estimate of that path's slow net is pessimistic by
about 140 ps.

Synthesis gave 24,354 cells. The detailed router left 61 markers, against 3 on
the fourth pass: 33 on M7 between the retire pins on the notch's south edge
and the power straps, and 11 on M4 to M6 at the notch's inner corner. They
came from keeping M1 to M3 out of the margins by the notch, which left the
router only the upper layers to reach those pins; that keep-out was taken
back (commit ``83ac858``).

The ECO's repair session fixed hold (+23.7 ps at SS, +7.1 ps at FF, with 1,033
hold buffers) but lost setup, from -27.4 to -96.5 ps at SS, and a fresh session
confirmed its figures (the new check, 14,959 timed endpoints on both sides)::

   eco_repaired  SS setup   -96.5    -456.6 hold    23.7       0.0 latency 519.9  FF ... hold     7.1
   ECO check: the fresh session agrees with the repair session
   ECO: the timing repair left setup -96.5 ps and hold 7.1 ps, against -27.4 and -80.5 ps
        before; the routed database stands

By the ECO's rule neither slack may get worse unless the worse of the two
improves, and -96.5 ps is worse than -80.5 ps, so the routed database stood
with hold -80.5 ps at SS and -64.1 ps at FF. The hold misses are those of the
tree's spread between its groups (``runs/top_clock.rst``), and the hold
buffers that mend them cost setup where they share paths; this pass is no
better than the fourth, and the top was not signed off on it.

The ECO's routing passes took the markers from 61 to 4 and then to 7; the
loop stops when a pass mends nothing, and it keeps that last pass's result
rather than the best one, which is a weakness of the stage. The ECO stage
ended with::

   eco           SS setup   -27.4    -157.1 hold   -80.5   -1899.6 latency 519.9  FF setup   145.9 ... hold   -64.1
   Router DRC markers: 7
   Antenna violations after the ECO: 0

The final stage streamed 206 cells into the GDS with no error. Placed cells by
kind (``make rob_top-sizes``): logic 18,119, registers 4,001, clock tree 941,
hold buffers 5,056, repair buffers 7,116, taps and ties 5,714, in all 40,947
without fill and decaps, and 152,111 with the four banks (27,791 each). The
hold buffers are the tree's spread (``runs/top_clock.rst``), the repair
buffers mostly the slow edges at the banks' pins that the new views expose.
SLVT is 2.19% of 35,556 logic cells.

Sixth pass: chains by clock arrival, the release build
------------------------------------------------------

The top was built again by ``make signoff`` in a clean clone beside the lock
(``runs/signoff.rst``, sixth pass), from synthesis, with the scan chains
ordered by clock arrival after the tree (``runs/top_clock.rst``) and the ECO's
hold repair keeping 60 ps of setup slack (``runs/eco_hold.rst``).

.. code-block:: text

   dplace     wns     -0.6 ps  tns       -0.6 ps  cells    3836.3 um2
   cts           SS setup    10.1       0.0 hold    21.6       0.0 latency 438.5  FF ... hold     9.9
   groute_raw    SS setup  -428.0  -58944.7 hold   -20.2     -93.6 latency 483.7  FF ... hold   -72.4
   groute_clock  SS setup  -428.0  -68021.5 hold   -10.8     -34.3 latency 484.9  FF ... hold   -44.7
   groute        SS setup   -85.7   -3699.6 hold   -32.9    -764.9 latency 473.8  FF ... hold   -48.4
   droute        SS setup   -85.7   -3702.0 hold   -21.5    -213.0 latency 473.8  FF ... hold   -48.5
   eco_routed    SS setup   -88.1   -3779.2 hold   -26.0    -407.2 latency 467.4  FF ... hold   -57.2
   eco_repaired  SS setup  -304.9  -27431.4 hold    20.1       0.0 latency 467.6  FF ... hold     5.8

The new placement gave a shallower tree than the fifth pass's (438.5 ps at
the tree stage against 487.2 ps, 125 gate copies against 135), and the tree
stage inserted 2,761 hold buffers (5,057 on the fifth pass). On the first
global routes the clock was aimed again: the banks came within -12.3 to +1.4
ps of the top's mean of 484.7 ps, and 1 of 1,442 port registers lay outside
the window (``iq_tag_valid`` at +69.3 ps).

Setup did not recover at global route. The worst path runs from the
northwest bank's ``gather_exception`` outputs into the retire commit
(``commit_next``, ``stop_limit``), the gather results of a bank at the far
end of the L from hub B::

   Startpoint: u_bank0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_retire.commit_next[7]$_SDFFE_PP0P_
                         230.3 ^ u_bank0/clk (rob_bank)
     1   17.9   80.7  565.3  795.6 v u_bank0/gather_exception[5] (rob_bank)
     2   34.3   20.5   71.2  917.7 v wire14094/Y (BUFx16f_ASAP7_75t_SL)
     2    5.1   46.2  182.2 1099.9 v _27605_/Y (OR4x2_ASAP7_75t_SL)
     ...
                             -85.7   slack (VIOLATED)

The ECO's repair fixed hold (+20.1 ps at SS, +5.8 ps at FF, 773 hold
buffers) and its sizing had estimated setup at +10.2 ps, but after the
repaired nets were routed again the same path read -304.9 ps: the net from
``wire14092`` into ``_27605_/C`` came back from the incremental route with
51.7 fF, 651 ps of slew and 217 ps of wire. Both cells stayed where they
were, 98 um apart, so the route must have detoured; we have not looked at the
route itself. By the ECO's rule the repair was
thrown away and the routed database stood, with setup -88.1 ps and hold
-57.2 ps at FF on extracted wires.

Worst paths of the sign-off run at each corner (``func``, extracted wires,
the banks' views):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - -88.1 ps, ``u_bank0/gather_exception[5]`` to ``u_retire.commit_next[7]``
     - -26.0 ps, ``u_retire.commit_ahead[15]`` to ``bank_read_valid[2]``
   * - TT
     - +134.8 ps, ``rst_n`` to ``flush_pin_position[3]``
     - -42.7 ps, ``flush_apply_macro_freed[34]`` to ``u_occupancy.flush_delay[34]``
   * - FF
     - +203.4 ps, ``rst_n`` to ``flush_pin_position[6]``
     - -57.2 ps, ``flush_apply_macro_freed[34]`` to ``u_occupancy.flush_delay[34]``

The hold misses at TT and FF are the tree's spread between the free
registers' branches, here 143 ps at FF between two leaves of the same tree::

   launch   clkbuf_leaf_2_clk_regs/Y  (BUFx8)   0.2628   flush_apply_macro_freed[34]/CLK at 0.2650
   capture  clkbuf_2_3_0_clk_regs/Y   (BUFx12)  0.2870   (0.0660 of it on this buffer's wire)
            clkbuf_leaf_86_clk_regs/Y (BUFx8)   0.4072   (0.0810 on this leaf)
                                                         u_occupancy.flush_delay[34]/CLK at 0.4079
                                                -0.0572  slack (VIOLATED)

The same far leaves of the free registers' tree (``clkbuf_leaf_75`` to
``_86_clk_regs``) were the latest groups on the fifth pass too, 580 to 627 ps
at SS against a mean of 520 ps (``runs/top_clock.rst``).

The top's final database holds 33,208 placed cells (sign-off's count, without
the banks), 594,690 um of wire and one router marker, and streams 200 cells
into the GDS with no error.

Resistance-aware layer assignment: a probe
------------------------------------------

The worst setup path of the sixth and seventh passes spends about 226 ps in
wire between ``u_bank0``'s gather outputs and the retire commit in hub B,
most of it on one net of about 100 um from ``wire14092`` into ``_27605_``
(an ``OR4``). The global router can assign layers by wire resistance and
give the most critical nets the upper layers, so we ran the top's global
routing stage once more with ``global_route -resistance_aware
-critical_nets_percentage 10`` on the sixth pass's clock-tree database, at 4
threads in a separate build folder.

.. list-table::
   :header-rows: 1

   * - global route, after the repair
     - setup at SS
     - TNS at SS
     - hold at SS / FF
   * - sixth pass, stock layer assignment (8 threads)
     - -85.7 ps
     - -3,699.6 ps
     - -32.9 / -48.4 ps
   * - probe, resistance-aware (4 threads)
     - -133.8 ps
     - -6,096.7 ps
     - -13.7 / -32.9 ps

Before the repair the probe read -395.6 ps against -428.0 ps, and the demand
on M6 and M7 rose only a little (about 138,000 and 137,000 against 135,000
and 129,000 units). After the repair it was 48 ps worse on the same path,
so the option was not taken into the flow. The comparison is weak in two
ways: the thread counts differ, and the eighth pass's stock global route,
whose only changed input since the sixth pass is the clock-tree stage's
scan ordering (it now moves the ``scan_out`` port, not a buffer), read
-156.9 ps after its repair (``runs/signoff.rst``). A spread of 70 ps from one
such change is larger than the difference measured here, so the probe shows
no gain, and no loss either.

Strips beside the notch: a probe
--------------------------------

Every release build since the fourth pass has left one or two router markers
on the notch's west edge (x = 207.792 um), each between a signal wire and
the notch's obstruction. The eighth pass left these::

   violation type: Metal Spacing
     srcs: obstruction: ... net:net7093
     bbox = (207.7790, 177.6960) - (207.7920, 177.7140) on Layer M2
   violation type: Metal Spacing
     srcs: obstruction: ... net:net14273
     bbox = (207.7310, 172.4160) - (207.7920, 172.4400) on Layer M4

Both nets run from hub A to hub B down the notch's edge, on the last
vertical track beside the obstruction (M3 at x = 207.765 um and M5 at
x = 207.708 um in the final DEF). The wires themselves keep their spacing,
but their vias to the horizontal layers do not: the M2 enclosure of the
``VIA23`` ends 13 nm from the obstruction and the M4 enclosure of the
``VIA45`` 61 nm from it. The obstruction counts as wide metal, which needs
72 nm on M4 and M5, and M2 needs at least 18 nm. The router did not move
these vias in its repair iterations.

The fix keeps the layers that run along each of the notch's edges out of a
strip of 0.144 um beside it: M1, M3, M5 and M7 along the west edge, M2, M4
and M6 along the south edge. The last parallel track then stands off, and
its vias' enclosures lie more than 72 nm from the obstruction. The crossing
layers still reach the edge, so the dispatch pins (M4 and M6, 0.3 um deep)
and the retire pins (M5 and M7) keep 0.156 um of their length outside the
strip for their vias. The strips lie in the 1.296 um and 1.08 um margins
between the rows and the notch, where no cell stands.

The fifth pass had tried the opposite, keeping M1 to M3 out of the whole
margins by the notch, and the router then reached those pins on the upper
layers only and left 61 markers. The probe here added the strips to the
eighth pass's global-route database, so that the global routes were the
same, and ran the flow's detailed routing stage on it at 4 threads in a
separate build folder.

.. list-table::
   :header-rows: 1

   * - detailed routing on the eighth pass's global route
     - violations after iterations 0 / 1 / 3 / last
     - router markers
   * - eighth pass, release build (8 threads)
     - 15,288 / 2,790 / 237 / 2
     - 2 (M2 and M4 at the notch's west edge)
   * - probe, with the strips (4 threads)
     - 16,020 / 2,813 / 188 / 0
     - 0

Setup and hold at the end of the probe's stage were those of the eighth
pass's (setup -156.9 ps at SS, hold -29.2 ps at SS and -45.7 ps at FF
before the ECO). The strips went into the floorplan
(``flow/rob_top/floorplan.tcl``), and the ninth pass builds both outlines
with them (``runs/signoff.rst``).

Hold buffers by the dispatch pins: a probe
------------------------------------------

The ninth pass's detailed routing of the base outline (``runs/signoff.rst``)
left 3,318 markers, all but 23 of them in x = 200 to 210 um, y = 180 to
210 um, beside the dispatch pins on the notch's west edge::

   Router DRC markers: 3318
   Lef58EolKeepOut M4 630, M3 331, M5 249, M2 210; Short M3 286, M2 226, M4 212, M5 108

Its global route already overflowed there (331 in all against 252 on the
eighth pass, M2 30 and M4 32 against 5 and 9), in horizontal congestion
regions that list the ``disp_payload`` nets. The placement there was the
eighth pass's within a few cells. What grew was the clock-tree stage's hold
repair: each dispatch input needs about 35 ps at FF between its pin buffer
and its pin register, because its budget counts from the port registers'
mean clock arrival, and the repair built that from BUFx2 cells of about 11
ps each. The reduced outline routed clean with the same strips and the same
pins, so the strips are not the cause.

The fix frees the delay cells HB1xp67 to HB4xp67 for hold repair at the
top, in the clock-tree stage and in the ECO, and bars them again after it
(``repair_hold_cells`` in ``flow/rob_top/settings.tcl``). The platform bars
every ``*xp*`` cell, and the bank's flow is unchanged. HB4xp67 gives 29 ps
at FF in 0.378 um, against 11 ps in 0.27 um for BUFx2. The probe ran the
clock-tree and global-routing stages of the top at 7 threads on the ninth
pass's placed database, in a separate build folder at 4721e66 with the fix,
so it also has the gate-copy split of 19eb5e5, which the ninth pass lacked.
Cells by the pins are counted in x = 195 to 207.7 um, y = 175 to 209 um,
taps left out.

.. list-table::
   :header-rows: 1

   * - clock-tree stage
     - hold endpoints
     - hold buffers added
     - hold buffers by the pins
     - cells by the pins
     - top mean at SS
   * - eighth pass (78bebd0)
     - 1,128
     - 2,761 BUFx2
     - 1,154
     - 2,238
     - 438.5 ps
   * - ninth pass (3a03a49)
     - 1,398
     - 3,643 BUFx2
     - 1,673
     - 2,759
     - 461.8 ps
   * - probe (4721e66 and the fix)
     - 1,247
     - 1,269 HB4xp67
     - 426
     - 1,497
     - 453.7 ps

The repair chose HB4xp67 for every buffer, one for each endpoint. After the
repair the probe read hold +19.1 ps at SS and +9.6 ps at FF, setup +10.4 ps,
against +16.6, +9.9 and +10.0 ps on the ninth pass.

At global route the probe's overflow fell to 221 (M2 3, M4 6), and the
congestion regions by the dispatch pins (x = 195 to 210 um, y = 175 to
210 um) summed 0 overflow against 1,518 on the ninth pass. After the repair
and the banks' retune the probe read -25.7 ps setup at SS (-56.4 ps on the
ninth pass), hold -124.2 ps at SS and -98.6 ps at FF before the ECO.

.. list-table::
   :header-rows: 1

   * - global route
     - overflow (M2 / M4)
     - overflow by the dispatch pins
     - setup at SS after repair
   * - eighth pass
     - 252 (5 / 9)
     - 0
     - -156.9 ps
   * - ninth pass
     - 331 (30 / 32)
     - 1,518
     - -56.4 ps
   * - probe
     - 221 (3 / 6)
     - 0
     - -25.7 ps

Not run: detailed routing, the ECO and sign-off on the probe, so whether the
router reaches HB4xp67's pins as cleanly as BUFx2's is not yet seen. The
bank, whose flow reads the changed scripts, was built again from its
floorplan in the same folder: its ECO database is byte-identical to the
ninth pass's (md5 3a23a5f9).

The reduced outline's ECO on the ninth pass lost its hold repair to a port
net in the same crowd: its repair put a second hold buffer on
``disp_payload[59]`` at (200.6, 173.1) um, 7 um from the pin, and the
router, finding no room by the pins, took that net down the bank channel
(782 wire opcodes against 23 before). The fix applies to that outline too.

The release build of the tenth pass (``make signoff`` at ``4beeca7``,
``runs/signoff.rst``) confirmed the probe through detailed routing. Its
clock-tree and global-routing figures were the probe's to the tenth of a
picosecond, and detailed routing converged as on the eighth pass:

.. list-table::
   :header-rows: 1

   * - detailed routing, violations after iteration
     - 1
     - 2
     - 3
     - 4
     - end
   * - eighth pass
     - 15,288
     -
     - 237
     -
     - 2
   * - ninth pass
     - 22,393
     -
     - 4,740
     -
     - 3,318
   * - tenth pass
     - 15,118
     - 2,113
     - 1,686
     - 141
     - 1

The one marker left is an M7 spacing between a VDD strap and
``ret_payload[243]`` at (231.09, 162.71) um, just south of the notch, where
the retire pins leave on M5 and M7; none lies by the dispatch pins. The ECO
kept it, since its router pass mended nothing.
