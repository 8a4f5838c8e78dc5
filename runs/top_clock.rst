Top: clock balance against the banks and the port window
========================================================

The fourth pass (the release build) left the top's clock with three misses
that sign-off and flat timing measured on the routed layout:

.. code-block:: text

   clock at top     4000 registers  insertion  405.3 to  639.3 ps, mean  488.6  skew  234.0 ps
   clock at banks  11176 registers  insertion  385.3 to  500.2 ps, mean  437.8  skew  114.9 ps
   port_skew/func/SS/clk 0.14234 ns (at most 0.0588), flush_pin_thread[0] at 0.6309, mean 0.4886;
     444 of 1446 port registers over

Causes
------

Banks early by 51 ps. Each bank's ``BUFx24`` driver sat beside the bank's pin
and was tapped from the tree net whose arrival, plus the driver and the
bank's insertion delay, came nearest the top's mean, with 0.2 ps a um of wire
to the net's driver. All four took the root net. That model left out the
root's own wire: on the fourth pass's tree the drivers' inputs were at 99 to
150 ps, against about 30 ps at the root's driver, so the banks came out early.
The top's mean then grew again in routing.

Port registers out of the window. 408 of the 444 were dispatch pin
registers, early. The pin registers' drivers moved up their own path to the
last net that did not pass 90% of the mean. With tree levels of 30 to 80 ps
this always lands early, by up to a level, and 90% (49 ps) already sat near
the window's edge of 58.8 ps.

Placement's estimate of the tree was short. The tree is estimated as M5
wire up to global routing. On this pass's tree the top's mean came out at
487.2 ps at the tree stage and 531.9 ps on the first global routes, and the
banks moved from balanced to 32 to 58 ps early. A balance made at the tree
stage alone cannot hold.

Fixes
-----

Commits ``ee876cc`` to ``4a3b7ad`` (``flow/rob_top/clock.tcl``,
``flow/rob_top/groute_steps.tcl``):

* The drivers and gates of the port registers (found by walking each port's
  logic to its first registers, 1,442 of them) hang from the ungated tree net
  that brings their registers nearest the wanted arrival, on either side:
  93% of the mean for input registers, the mean for output registers.
* Each bank's driver stays on the root, and a chain of ``BUFx4`` after it,
  beside the bank's pin, delays the bank in whole buffers (about 24 ps each),
  measured after each round is legalized and estimated again. The size of
  the buffer at the pin does the rest.
* Both are done again on the first global routes, before any repair. The
  edits there must stay inside the incremental routing window, and an
  estimate from placement must clear the estimator's invalid set afterwards,
  or ``repair_design`` stops with EST-0104. Both happened on this pass and
  were fixed before the run below.

Results
-------

Probe on the fourth pass's placement (4 threads, to the first global
routes), and this pass's own run:

.. list-table::
   :header-rows: 1

   * - figure, at SS
     - fourth pass, routed
     - probe, first routes, before
     - probe, after the second aim
     - fifth pass, first routes, before
     - fifth pass, after the second aim
   * - top's mean arrival
     - 488.6 ps
     - 511.4 ps
     - 513.0 ps
     - 531.9 ps
     - 531.0 ps
   * - banks against the top's mean
     - -50.8 ps (all four)
     - -84 to -67 ps
     - -10.5 to +1.1 ps
     - -58.1 to -32.2 ps
     - -2.1 to +1.8 ps
   * - port registers outside 58.8 ps
     - 444 of 1,446
     - 171 of 1,442
     - 15 of 1,442
     - 13 of 1,442
     - 8 of 1,442

The port window and the banks now hold on the first routes, but the tree got
deeper. Its mean at the tree stage was 487.2 ps on this pass against 447.2 ps
on the fourth (the placement estimate in both), and 531.9 ps on the first
routes. The free registers' root carries four delay buffers (three before),
which the tree builder adds to match the gated side, and the lower leaf slew
limit sized up or split more leaf drivers. Since the input budgets count from
the mean arrival, a later mean leaves less time to logic that the clock
reaches early. That showed at the first routes as the new worst setup path,
-167.1 ps at SS after the repairs of the global route stage:

.. code-block:: text

   Startpoint: ret_ready (input port clocked by clk)
   Endpoint: u_retire.u_gate_output.u_icg (rising clock gating-check end-point clocked by clk)
                         420.0  986.3 v input external delay        (reference register at 566.3 ps)
      5   57.1   31.9  143.8 1306.0 v rebuffer10447/Y (BUFx16f_ASAP7_75t_SL)
                758.8  252.2 1558.2 v u_retire.u_gate_output.u_icg/ENA (ICGx1_ASAP7_75t_L)
                        0.9 1564.4 ^ u_retire.u_gate_output.u_icg/CLK (ICGx1_ASAP7_75t_L)
                      -138.3 1391.1   library setup time
                             -167.1   slack (VIOLATED)

``ret_ready`` must act in its own cycle on the output register's gates, and
those gates were copied for each 60 um group of the output register, so its
enable net reaches 18 copies across hub B (759 ps of slew at the first gate),
while the gates' clock pins are at about 388 ps, 178 ps before the reference
register.

Probes on the fourth pass's placement (tree stage only, 4 threads), against
the register groups' spread of 416.0 to 516.1 ps after the tree builder:

.. list-table::
   :header-rows: 1

   * - change
     - register groups at SS after the balance
     - hold buffers at the tree stage
   * - this pass's scripts (the pass itself, on its own placement)
     - 385.5 to 547.0 ps (393.0 to 569.6 ps)
     - 4,805 (5,057)
   * - ``clock_tree_synthesis -balance_levels``
     - 375.8 to 541.6 ps (the tree itself unchanged)
     - 4,685
   * - ``-obstruction_aware``
     - 375.8 to 541.6 ps (the tree itself unchanged)
     - 4,685
   * - every leaf driver and gate hung nearest the mean, twice
     - 393.3 to 660.9 ps (156 of 206 drivers moved, each loading the net it
       joined)
     - not reached
   * - fourth pass, for comparison
     - 
     - 3,814

Neither option of the tree builder changed the tree, and retapping every
group by the same model made the spread worse, so that change was not kept.
Most of the hold buffers sit on scan paths between registers of different
groups (``QN`` to ``SI``, up to 200 ps apart), so the spread between the
tree's groups is what drives the placed count, and it stays open.

Scan chains by clock arrival
----------------------------

The hold buffers of the fifth pass were counted by what their chains end
at, on its tree database (``6_cts.odb``): 1,452 served scan inputs alone, 526
scan inputs and logic, and 3,079 logic alone. Placement stitches each chain
through its stripe by location, so a link often joins two registers on leaf
nets far apart in the tree, and in shift mode every link from an early
register to a late one is a hold path.

``flow/rob_top/scan_order.tcl`` (commit ``d9886c2``) now orders each chain
again once the tree is balanced, before the repairs. A chain keeps its
registers. Its leaf nets are visited by a greedy walk that counts 3 um of
wire against each ps by which the next leaf net comes later, and the
registers of one leaf net nearest first. The chain report is written again
for the scan shift simulation. Probe on the fifth pass's placement (tree
stage, 4 threads):

.. code-block:: text

   Scan order: chain 0, 1001 flops, links more than 10 ps late 128 (worst +116.7 ps) before, 8 (worst +36.0 ps) after
   Scan order: chain 1, 1000 flops, links more than 10 ps late 144 (worst +141.4 ps) before, 6 (worst +35.5 ps) after
   Scan order: chain 2, 1000 flops, links more than 10 ps late 147 (worst +76.5 ps) before, 9 (worst +27.7 ps) after
   Scan order: chain 3, 1000 flops, links more than 10 ps late 96 (worst +81.7 ps) before, 9 (worst +36.6 ps) after
   [INFO RSZ-0046] Found 1447 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3598 hold buffers.
   scan_shift_rob_top: failing_chains 0 PASS

.. list-table::
   :header-rows: 1

   * - figure, tree stage
     - fifth pass
     - chains by clock arrival
   * - scan links more than 10 ps late
     - 515 of 3,997
     - 32 of 3,997
   * - endpoints with hold violations before the repair
     - 2,140
     - 1,447
   * - hold buffers inserted
     - 5,057
     - 3,598
   * - setup and hold after the repairs (SS / FF)
     - +11.3 / +13.4 and +200.9 / +9.9 ps
     - +10.5 / +13.4 and +200.9 / +10.0 ps

The scan shift simulation passed on all 20 scan bits of the probe's
database. The bank keeps its chains by location, since it is signed off and
frozen. The logic hold paths are the tree's spread between its groups and
stay open.

A second probe hung every clock gate and leaf driver whose registers lay
more than 40 ps from the mean on the ungated net that brought them nearest
it (79 of 96 moved, strong drivers only, one move a net). The tree's mean
went from 487 to 660 ps and hold at SS to -480.7 ps before the repair,
because the model of 0.2 ps a um leaves out the load that each move adds to
the net it joins. It was not kept.

Eighth pass: the banks late after the repair
--------------------------------------------

On the eighth pass (``runs/signoff.rst``) the banks were tuned on the first
global routes to within -14.8 to -0.1 ps of the top's mean of 484.5 ps at SS,
but flat timing of the final database put the banks' registers at 488.2 ps
and the top's at 441.2 ps, 47 ps apart. The stage summary shows where the
top's mean fell, between the clock steps and the end of global routing::

   groute_clock  SS setup  -475.8  -62369.6 hold   -50.3   -2199.1 latency 484.9
   groute        SS setup  -156.9  -15800.7 hold   -44.8   -1690.6 latency 436.7

We ran the top's global routing stage again on the eighth pass's clock-tree
database (8 threads, a separate build folder), with the balance reported
after the repair and the banks' drivers tuned again there. It reproduced the
pass up to the repair, figure for figure, and then read::

   Clock repaired: top mean 436.3 ps at SS; banks u_bank0 +32.9, u_bank1 +50.7, u_bank2 +42.5, u_bank3 +39.6;
                   port registers -42.0 to +56.6 ps, 0 of 1442 outside 58.8
   Clock retuned: top mean 436.3 ps at SS; banks u_bank0 +0.1, u_bank1 -0.8, u_bank2 -7.4, u_bank3 +5.4;
                   port registers -42.0 to +56.6 ps, 0 of 1442 outside 58.8
   groute        SS setup  -122.5  -11753.4 hold   -44.8   -1690.0 latency 436.7

So the repair's incremental routes, not the tree, moved the top's mean, and
the later figure is the one that extraction confirms (441.2 ps at the final
stage). Why the first routes' estimate reads 48 ps high has not been traced.
The retune takes out six of the banks' nine delay buffers and gains 34.4 ps of
setup at global route (-156.9 to -122.5 ps) with the same hold.

.. list-table::
   :header-rows: 1

   * - figure at global route, after the repair
     - eighth pass
     - retuned after the repair (probe)
   * - banks against the top's mean at SS
     - +32.9 to +50.7 ps
     - -7.4 to +5.4 ps
   * - setup at SS
     - -156.9 ps, TNS -15,800.7 ps
     - -122.5 ps, TNS -11,753.4 ps
   * - hold at SS / FF
     - -44.8 / -50.2 ps
     - -44.8 / -50.2 ps

The retune is now a step of the top's global routing
(``flow/rob_top/groute_repaired.tcl``), through the same procedure as the
first tuning, whose command sequence a run with stub commands showed
unchanged. It is not yet in a release build.
The probe was stopped in detailed routing, so its routed and extracted
figures are not known. The change to ``flow/groute.tcl`` that calls the step
makes the bank's stages from global routing run again; the bank has no such
step, and its ECO database must come out byte-identical to the eighth
pass's (md5 ``3a23a5f9``), which the next release build will show.

Gate copies pushed off the banks: a probe
-----------------------------------------

On the reduced outline's eighth pass the two hold misses at the scan inputs
of ``u_retire.wait_rows[33]`` and ``[32]`` come through the gate copy
``u_retire.u_gate_wait.u_icg_copy_12``, an ``ICGx1`` that stood at (198.7,
132.6) um while the first buffer of its tree stood at (176.5, 153.9) um,
43.5 um away. From sign-off's hold report in ``shift`` at FF::

   1   18.4432    0.1103    0.0657    0.2709 ^ u_retire.u_gate_wait.u_icg_copy_12/GCLK (ICGx1_ASAP7_75t_L)
   2   19.6600    0.0202    0.0450    0.3158 ^ clkbuf_0_u_retire.u_gate_wait.u_icg_copy_12_net/Y (BUFx12_ASAP7_75t_L)
                  0.0721    0.0238    0.3682 ^ u_retire.wait_rows[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The copy's eleven registers lie in two places: seven in hub A at x = 153 to
163 um, y = 156 to 159 um, and four in the column east of ``u_bank1`` at
x = 199 um, y = 106 to 124 um. They are within the 60 um span of a group, so
they formed one. The tree builder moves every clock gate to the middle of
its output net's bounding box, here (176.5, 132.6) um on ``u_bank1``, and
the legalizer then pushes it to the nearest free rows east of the bank.

A first attempt placed a copy on the register nearest its group's centre
whenever the centre fell on a macro. It changed nothing, since the tree
builder moves the gates afterwards. The fix now in the flow splits a group
again whenever the middle of its bounding box lies on a bank or a macro
(``split_by_span`` in ``flow/rob_top/clock.tcl``), so that the tree builder
moves each copy to free rows among its registers. We ran the reduced
outline's clock-tree stage with it on the eighth pass's placed database, at
4 threads in a separate build folder.

.. list-table::
   :header-rows: 1

   * - clock-tree stage, reduced outline
     - eighth pass
     - probe, groups split off the macros
   * - gate copies
     - 122
     - 191
   * - gates more than 10 um from their tree's first buffer
     - 2 (23.8 and 43.5 um)
     - 0
   * - top's register mean at SS
     - 455.1 ps
     - 434.1 ps
   * - banks against the top's mean at SS
     - -5.1 to +8.3 ps
     - -5.8 to +29.8 ps
   * - port registers outside 58.8 ps
     - 4 of 1,442 (+77.6 ps)
     - 4 of 1,442 (+69.3 ps)
   * - setup at SS, hold at SS / FF
     - +10.8, +17.3 / +9.9 ps
     - +11.3, +24.0 / +9.3 ps

The shallower gated branches take the top's mean 21 ps earlier, and the
banks' drivers, which cannot come earlier than a ``BUFx12`` at the pin,
stay up to 30 ps late at this stage. Global routing tunes them again on the
routes, twice (``flow/rob_top/groute_steps.tcl``). The split is in the flow
but not yet in a release build, and the probe stopped after the clock tree,
so whether it mends the two hold misses is not known.

Gates of internal registers aimed at the mean: a probe and the twelfth pass
---------------------------------------------------------------------------

The top's setup miss on the tenth and eleventh passes runs from ``tail[26]``,
clocked at 512 ps at SS, into ``alloc_payload[182]``, clocked at 399 ps
(``runs/signoff.rst``). The capturing register hangs from a copy of the
dispatch group gate, ``u_dispatch.u_group_gate.u_icg``, whose 42 registers
are all allocation registers into the banks, none of them port registers.
After the tree stage two of its copies were clocked at 394.8 to 408.6 ps,
and the gate itself came early once routed. The tree builder hangs such a
branch shallow, and the gate balance can only move a gate up its own path,
so nothing brought them later. On the tenth
pass the tree stage's register groups spread from 347.1 to 525.2 ps.

The flow now hangs every clock gate whose registers are mostly not port
registers, and come more than 25 ps off the top's mean, from the inner tree
net (one that drives only buffers and gates) that brings them nearest the
mean, within 60 um (``aim_register_groups`` in
``flow/rob_top/clock.tcl``). It runs after the port registers are aimed, at
the tree, on the first global routes and again after the global route's
repair. A first version also moved leaf drivers, and could hang them below
other leaf nets; there the groups came out at up to 547.7 ps, 60 to 90 ps
later than the move had estimated, so only gates move, and only to inner
nets.

We ran the top's clock-tree stage with it on the tenth pass's placed
database, at 8 threads in a separate build folder:

.. list-table::
   :header-rows: 1

   * - clock-tree stage, base outline
     - tenth pass
     - probe, gates aimed
   * - register groups at SS
     - 347.1 to 525.2 ps
     - 378.5 to 515.8 ps (the list macros lowest, led on purpose)
   * - dispatch group gate's copies 21 and 31
     - 394.8 to 408.6 ps
     - 487.4 to 488.4 ps (copy 31), copy 21 within 30 ps of the mean
   * - top's register mean at SS
     - 453.1 ps
     - 454.3 ps
   * - port registers outside 58.8 ps
     - 29 of 1,442
     - 7 of 1,442
   * - setup at SS, hold at SS / FF
     - +10.4, +19.1 / +9.6 ps
     - +8.5, +16.5 / +3.1 ps

The twelfth pass (``runs/signoff.rst``) built both outlines with it, and
both came out worse. On the reduced outline the first global routes gave
the tree a mean of 534.6 ps at SS against 470.2 ps on the tenth pass, and
sign-off read setup -38.7 ps (-11.3 ps on the eleventh pass) and port skew
102.8 ps (85.8 ps). On the base the gates came later as aimed, but so did
the registers behind them that the port registers feed through short
paths, and global routing read setup -129.1 ps and hold -79.2 ps at FF with
4,506 ps in all (-25.7 ps, and -98.6 ps with 3,509 ps, on the tenth pass).
The run was stopped there. The step was taken out again (``424d563``).
Aiming a gate moves every path into and out of its registers, so a fix for
the one setup path needs the paths' slack as well as the arrivals, which
the step did not weigh.
