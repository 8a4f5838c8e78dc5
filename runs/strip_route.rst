Reduced outline
===============

Thirteenth pass: the flush pin registers out of the ready path
---------------------------------------------------------------

This is the reduced outline's part of the eighteenth pass
(``runs/signoff.rst``, ``make signoff`` in a clean clone at commit
``ba336f8``). The top's RTL no longer lets the flush pin registers reach
``disp_ready`` (``runs/ready_path.rst``), and the bank and the flow are those
of the seventeenth pass. Setup read +12.8 ps at SS at global route and
+13.8 ps at detailed route on estimated wires. The ECO's timing session, on
extracted wires, took setup from -26.1 to -23.6 ps and hold from -78.1 to
-6.3 ps, put 7 repeaters on routed wires and cut the straps by the notch,
and routed without a marker::

   ECO: the timing repair stands, setup -23.6 ps and hold -6.3 ps, against -26.1 and -78.1 ps before
   ECO: 7 repeaters on routed wires over the slew limit
   Router DRC markers: 0

``SIGNOFF OPEN rob_top_strip (not signed off): 26 passed; open: frozen,
slack, clocks, electrical``. Setup is -23.6 ps at SS on 34 endpoints (292.1
ps in all), from ``u_bank3/gather_exception[5]`` into
``u_retire.commit_next[15]``, the path that also limits the base. No path
from the flush pin registers is among the misses. Hold is +26.5 and +17.0 ps
at SS and TT, and -6.3 ps at FF in both modes on 7 endpoints (21.1 ps in
all), ``u_dispatch.pin_payload[11]`` into ``alloc_payload[459]``.
Port-register skew is 103.3 ps at SS (4 of 1,443 over, ``bank_rst_n`` the
worst at 613.7 ps against a mean of 510.3 ps), 91.0 ps at TT and 83.7 ps at
FF. Clock slew is 45.2 ps at TT. Five pins are over the slew limit at SS::

   clkbuf_bank_3/A                         0.320000    0.737617   -0.417617 (VIOLATED)
   clkbuf_bank_1/A                         0.320000    0.670481   -0.350481 (VIOLATED)
   u_retire.list_end[0]$_DFF_P_/D          0.320000    0.461001   -0.141001 (VIOLATED)
   hold12986/Y                             0.320000    0.456458   -0.136458 (VIOLATED)
   wire10193/A                             0.320000    0.353044   -0.033044 (VIOLATED)

The two clock-driver pins hang from clock tree nets that the ECO's
repeaters leave to the tree. The pin-order item stays a ``tool:`` row with
the same 362 changes. Routing, DRC, LVS, equivalence, IR drop (1.82%), the
bench on the final netlist and the mutants pass, and power on the workload
is 147.0 mW.

.. image:: rob_top_strip_route.png

The routed reduced outline of the thirteenth pass (``reports/final.png`` of
its final stage, scaled down with ImageMagick).

Twelfth pass: the bank with wider repair margins
------------------------------------------------

This is the reduced outline's part of the seventeenth pass
(``runs/signoff.rst``, commit ``141afbf``). The top's netlist and flow are
those of the sixteenth pass, and the bank is the one built with the wider
repair margins and delay cells for hold (``runs/bank_margins.rst``), whose
views changed every stage of the top. Setup read +1.4 ps at SS at global and
detailed routing on estimated wires and -28.0 ps once extracted. The ECO put
2 repeaters on routed wires and cut the straps by the notch, and its last
routing pass left no marker::

   ECO: the timing repair stands, setup -40.7 ps and hold -2.9 ps, against -28.0 and -96.2 ps before
   ECO: 827 router markers before the routing passes
   ECO: pass 1, 0 router markers

``SIGNOFF FAIL rob_top_strip``: 25 passed, failed routing, open frozen (the
``tool:`` row, again 362 changes), slack, clocks and electrical. The routing
check failed only on the pending row of the sixteenth pass's two markers,
which no longer matched a miss. With that row removed (commit
``040135e``), a second run on the same database gave ``SIGNOFF OPEN``
(figures below from the first run, which the second repeats).

Setup is -40.7 ps at SS on 10 endpoints, from the flush pin register
``flush_pin_thread[0]`` into ``disp_ready[3]``. Hold is +19.7 and +15.0 ps at
SS and TT, and -2.9 ps at FF in both modes on 3 endpoints
(``u_dispatch.written_tail[1]`` into ``u_retire.list_end[1]``), which the
ECO's hold repair left with RSZ-0064. Port-register skew grew to 143.0 ps at
SS (22 of 1,443 over, ``u_occupancy.iq_occupancy_q[20]`` at 603 ps against a
mean of 460 ps). Clock slew is 52.9 ps at TT, and one pin is over the slew
limit, 322 ps at ``clkbuf_bank_3/A``. DRC, LVS, equivalence, IR drop
(1.82%) and the bench on the final netlist pass, and power on the workload
is 146.7 mW.

Eleventh pass: the macros' corner derates
-----------------------------------------

This is the reduced outline's part of the sixteenth pass (``runs/signoff.rst``,
commit ``e79817d``), which built it from the top's new netlist, with the
corrected extended-cap grant, the macros' corner derates and the bank built
under them (``runs/macro_derate.rst``). The detailed router finished with 0
markers, and setup read +3.4 ps at SS on estimated wires and -58.2 ps once
extracted. The ECO put 4 repeaters on routed wires, cut 10 straps by the
notch and repaired hold::

   ECO: 4 repeaters on routed wires over the slew limit
   ECO: the timing repair stands, setup -55.2 ps and hold 7.3 ps, against -58.2 and -45.0 ps before
   ECO: 2 router markers before the routing passes
   ECO: pass 1, 2 router markers

``SIGNOFF FAIL rob_top_strip``: 24 passed, failed routing and levels, open
frozen (the ``tool:`` row, again 362 changes), slack, clocks and electrical.
The routing check finds the ECO's 2 markers (``Lef58EolKeepOut`` on M4
between read pins of the list macro ``u_index_list.g_macro[1]``), and levels
fails because the bank's own report said ``FAIL``. Setup is -55.2 ps at SS
on 15 endpoints, from ``group_pending_thread[1]`` to ``alloc_position[21]``.
Hold is +24.9, +15.4 and +7.7 ps at SS, TT and FF in both modes, now with
every gated register timed in ``shift``. Port-register skew is 84.7 ps at
SS (1 register over, met at FF), clock slew 49.3 ps at TT, and 2 pins are
over the slew limit, both on the banks' clock drivers (437.2 ps at
``clkbuf_bank_3/A``). DRC, LVS, equivalence, IR drop (1.82%) and the bench
on the final netlist pass.


Ninth and tenth passes: repeaters on the routed wires, the straps cut in the ECO
--------------------------------------------------------------------------------

These are the reduced outline's parts of the fourteenth and fifteenth passes
(``runs/signoff.rst``, commits ``f646f53`` and ``c61350c``), which change only
the ECO (``runs/eco_slew.rst``). The grid and routes before the ECO are the
eleventh pass's. The ECO put 8 repeaters on routed wires and cut 10 straps
by the notch::

   ECO: repeater at (135.5, 65.0) um on cmp_pin_index\[66\], 171 um of route, 333 ps of slew at 1 loads
   ECO: 8 repeaters on routed wires over the slew limit
   ECO: the timing repair stands, setup -11.3 ps and hold 7.0 ps, against -10.8 and -32.7 ps before

``SIGNOFF OPEN rob_top_strip``: 26 passed, open frozen (the ``tool:`` row,
again 362 changes), slack, clocks and electrical, on both passes. Setup
-11.3 ps at SS on 18 flush paths (``flush_pin_position[2]`` into
``flush_apply_macro_freed[22]``), hold +21.0, +16.3 and +4.8 ps at SS, TT
and FF, port-register skew 85.9 ps at SS, 73.4 ps at TT and 66.4 ps at FF
(7 registers over at each), clock slew 53.0 ps at TT, and 2 slew pins, both
on the banks' clock drivers (364.6 ps at ``clkbuf_bank_3/A`` and 323.9 ps at
``clkbuf_bank_1/A``), which the repeaters leave alone. Routing, DRC and LVS
pass. The pin comparison finds the 119 ``iq_`` pins moved 28.512 um west in
order and no other pin moved.

Eighth pass: the straps held back by the notch
----------------------------------------------

The eighth pass is the reduced outline's part of the thirteenth pass
(``runs/signoff.rst``), at commit ``424d563``, whose only change against the
eleventh pass is the grid's straps held back from the notch's pin edges. The
placement and the clock tree came out the same as on the fifth pass to the
last digit, but the global routes differ with the straps, and the
repair after them ended at -18.1 ps where it had reached its +10 ps margin:

.. code-block:: text

   cts              SS setup    10.2       0.0 hold    14.6       0.0 latency 450.7  FF ... hold     9.5
   groute           SS setup   -18.1    -215.0 hold   -22.0     -57.1 latency 460.4  FF ... hold   -33.2
   eco_routed       SS setup   -21.2    -323.3 hold   -37.2    -389.4 latency 471.6  FF ... hold   -48.8
   eco_repaired     SS setup   -18.5    -123.6 hold    19.8       0.0 latency 471.6  FF ... hold     2.4
   ECO: 1126 nets routed again after the timing repair
   Router DRC markers: 0

``SIGNOFF OPEN rob_top_strip``: 26 passed, open frozen (the ``tool:`` row,
again 362 changes), slack, clocks and electrical. Routing, DRC and LVS
pass, and hold is met at every corner (+20.2, +16.6 and +1.7 ps at SS, TT
and FF). Against the sixth pass, setup is 7.2 ps worse (-18.5 ps on 16
endpoints, the same flush paths from ``flush_pin_position[3]`` into
``flush_apply_macro_freed[29]``), port-register skew is better (71.7 ps at
SS with 9 registers over, 59.8 ps at TT with 1, and met at FF with 53.3
ps), clock slew is 52.7 ps at TT, and 8 pins are over the slew limit with
a lower worst (356.3 ps at ``clkbuf_bank_3/A``, then the enables of the
retire read gates' copies).

Seventh pass: gates aimed at the mean
-------------------------------------

The seventh pass is the reduced outline's part of the twelfth pass
(``runs/signoff.rst``), at commit ``b7756d5``, which aimed the clock gates
of internal registers at the top's mean (``runs/top_clock.rst``). The tree
stage came out close to the fifth pass's (latency 456.1 against 450.7 ps),
but the first global routes gave the tree 534.6 ps against 470.2 ps, and
sign-off read setup -38.7 ps on 30 endpoints (from ``bank_flush_base[1]``
into ``u_bank3``), hold -0.85 ps at FF on one completion input, port skew
102.8 ps (8 over) and 2 slew pins at 450.7 ps. The change was taken out.

Sixth pass: the port nets kept in the ECO
-----------------------------------------

The sixth pass is the reduced outline's part of the eleventh pass of ``make
signoff`` at commit ``ec43aab`` (``runs/signoff.rst``), whose ECO keeps the
top's port nets out of the hold repair. It ran the ECO again on the fifth
pass's routed database and gave the probe's figures to the last digit:
setup -11.3 ps at SS on 19 endpoints, hold +21.1, +16.3 and +3.2 ps at SS,
TT and FF, no router marker, port-register skew 85.8 ps (7 of 1,447 over),
clock slew 53.0 ps at TT and 2 slew pins. ``SIGNOFF OPEN
rob_top_strip``: 26 passed, and only the pending rows for frozen (the
``tool:`` row, again 362 changes), slack, clocks and electrical are open.

Fifth pass: delay cells for the top's hold repair, and the port nets kept in the ECO
------------------------------------------------------------------------------------

The fifth pass is the reduced outline's part of the tenth pass of ``make
signoff`` (``runs/signoff.rst``), at commit ``4beeca7``, the first release
build in which the top's hold repair uses the delay cells HB1xp67 to
HB4xp67 (``runs/top_route.rst``). Detailed routing left no marker, and the
ECO's hold repair met hold at every corner, but one of its buffers cost the
routing row.

.. code-block:: text

   cts              SS setup    10.2       0.0 hold    14.6       0.0 latency 450.7  FF ... hold     9.5
   groute           SS setup    10.0       0.0 hold    -4.0      -6.1 latency 465.9  FF ... hold   -18.7
   eco_routed       SS setup   -10.8     -71.6 hold   -15.4    -119.3 latency 475.4  FF ... hold   -32.7
   eco_repaired     SS setup   -11.8     -89.1 hold    23.4       0.0 latency 475.9  FF ... hold     8.3
   ECO: pass 1, 2 router markers

Both markers are shorts between ``disp_lane_valid[1]`` and the notch's
obstruction, on M2 at (209.4, 164.7) um and on M3 at (210.9, 163.9) um.
Before the ECO that input met hold at FF by 1.1 ps, through the delay cell
``hold10673`` and the pin buffer ``input8829``, which is inside the repair's
10 ps margin, so the repair put a second delay cell, ``hold12978``, on the
port net itself, 5.6 um west of the pin. The router then could not reach the
pin among the fixed wires by the dispatch pins: the port net's new wire runs
south along the notch's west edge, across the notch's corner, down to y =
158 um, west to x = 194 um and back up to the cell. It is the same failure as
the 966-point wire of ``disp_payload[59]`` on the fourth pass, and it also
gave the 6 slew pins of this pass (539 ps at ``_24529_/A2``).

.. code-block:: text

   FAIL  routing      5 of 7 items passed
           fail rules/Short/M2: 1 ...: disp_lane_valid[1] and obstruction: ... at 209.370 164.745 um
           fail rules/Short/M3: 1 ...: disp_lane_valid[1] and obstruction: ... at 210.933 163.919 um
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.01183 ns, flush_pin_position[2]$_DFFE_PP_/QN to flush_apply_macro_freed[22]$_DFF_P_/D; 19 of 10143 endpoints miss
   OPEN  clocks       7 of 10 items passed
           fail port_skew/func/SS/clk: 0.085979 ns (at most 0.0588), bank_free_valid[6]$_SDFF_PP0_/CLK at 0.5619, mean 0.4759; 7 of 1447 port registers over
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 6 pins over; worst _24529_/A2 0.539 ns (at most 0.32)
   SIGNOFF FAIL rob_top_strip (not signed off): 25 passed; failed: routing; open: frozen, slack, clocks, electrical

Hold is met at SS, TT and FF (+22.5, +16.3 and +7.6 ps) for the first time
on this outline, and clock slew is 53.0 ps at TT, under its 60 ps limit
(93.4 ps on the fourth pass).

The fix keeps the top's port nets out of the ECO's hold repair
(``set_dont_touch`` on every port net but the clock's while the repair runs,
``ec43aab``), so that it buffers behind the pin's first cell, where the
router is not tied to a pin on a crowded edge. We ran the changed ECO on
this pass's routed database (``8_droute.odb``, 7 threads), then the final
stage, and ``signoff run --only routing,slack,clocks,electrical,lvs,drc,parasitics``
on the result:

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass
     - the same routed database, port nets kept
   * - router markers after the ECO
     - 2 (shorts into the notch)
     - 0; sign-off's routing, DRC and LVS pass
   * - setup at SS
     - -11.8 ps, 19 endpoints
     - -11.3 ps, 19 endpoints
   * - hold at SS / TT / FF
     - +22.5 / +16.3 / +7.6 ps
     - +21.1 / +16.3 / +3.2 ps
   * - port-register skew at SS
     - 86.0 ps, 7 over
     - 85.8 ps, 7 over
   * - slew pins over 320 ps at SS
     - 6 (539 ps)
     - 2 (365 ps at ``clkbuf_bank_3/A``, 324 ps at ``clkbuf_bank_1/A``)

The bank's ECO, which reads the same script with the option off, was run
again and wrote a byte-identical database (md5 of ``9_eco.odb``
``3a23a5f9280737b0f8d33038d7bc0163``). The setup miss runs from the flush
pin registers to the flush's freed-count registers; on the base outline the
flush pin registers are clocked up to 110 ps after the port registers' mean
after global routing, which the port-register skew row also shows. Not run
on the probe: the bench, coverage, mutants and the own scripts, which the
ECO does not change.

Fourth pass: the strips beside the notch and the banks tuned after the repair
-----------------------------------------------------------------------------

The fourth pass is the reduced outline's part of the ninth pass of ``make
signoff`` (``runs/signoff.rst``), at commit ``3a03a49``, the first release
build with the strips beside the notch (``runs/top_route.rst``) and with the
banks' clock drivers tuned again after the global route's repair
(``runs/top_clock.rst``).

.. code-block:: text

   cts              SS setup    11.3       0.0 hold    17.3       0.0 latency 455.6  FF ... hold     9.9
   groute_raw       SS setup  -303.8  -30575.2 hold    -7.0     -32.9 latency 489.2  FF ... hold   -40.6
   groute_repaired  SS setup    10.0       0.0 hold   -19.4    -123.6 latency 460.2  FF ... hold   -30.5
   groute           SS setup    10.0       0.0 hold   -19.4    -124.3 latency 461.4  FF ... hold   -30.6
   droute           SS setup     6.3       0.0 hold   -19.9    -124.7 latency 461.4  FF ... hold   -30.5
   eco_routed       SS setup    -2.4      -2.4 hold   -24.7    -115.4 latency 464.3  FF ... hold   -35.2
   eco_repaired     SS setup  -432.4   -1433.5 hold    19.7       0.0 latency 464.6  FF ... hold     7.7
   ECO: the timing repair left setup -432.4 ps and hold 7.7 ps, against -2.4 and -35.2 ps before; the routed database stands
   Router DRC markers: 0

The retune did what the probe had shown: after the repair the banks were
+17.5 to +26.9 ps late against the top's mean at SS, and the retune brought
them to -6.8 to +18.3 ps::

   Clock repaired: top mean 460.1 ps at SS; banks u_bank0 +17.5, u_bank1 +17.9, u_bank2 +25.0, u_bank3 +26.9; ...
   Clock retuned: top mean 461.3 ps at SS; banks u_bank0 -6.8, u_bank1 +8.8, u_bank2 +0.2, u_bank3 +18.3; ...

Global routing met setup after its repair for the first time on this
outline (+10.0 ps, against -70.5 ps on the third pass), and detailed routing
left no marker, so the routing row is closed. The ECO's hold repair then
fixed every hold miss in its own session (+19.7 ps at SS, +7.7 ps at FF with
410 hold buffers), but setup fell to -432.4 ps, and the ECO's rule kept the
routed database. A session on the repair's database with its extracted
parasitics shows why. The worst path enters at ``disp_payload[59]``, whose
new hold buffer ``hold15178`` stands 10 um from the pin, yet the port's net
carries 91.6 fF and 654 ps::

   1   91.6111  187.2937  654.3525 1575.7482 ^ disp_payload[59] (in)
   1    2.6385   82.9360  283.4442 1859.1924 ^ hold15178/Y (BUFx2_ASAP7_75t_R)
                                              -438.3417   slack (VIOLATED)

The net's wire in that database has 966 path points, spread from x = 103
to 137 um and y = 72 to 184 um, down the channel between the bank columns.
So the repair's incremental routing gave a 10 um net a wire that belongs
nowhere near it. We have not found yet whether the router made that route
or the net kept wire of another net. It is the ECO's weakness on this pass,
and the reason the hold misses stand.

.. code-block:: text

   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.002362 ns, flush_pin_thread[0]$_DFFE_PP_/QN to u_retire.g_thread[3].asleep$_SDFFE_PP0P_/D; 1 of 10086 endpoints
           fail hold/func/SS: -0.024673 ns, iq_tag_index[23]$_DFF_P_/QN to iq_tag_index[32]$_DFF_P_/SI; 11 of 10086 endpoints
           fail hold/func/FF: -0.035181 ns, iq_tag_index[23]$_DFF_P_/QN to iq_tag_index[32]$_DFF_P_/SI; 101 of 10086 endpoints
   OPEN  clocks       5 of 10 items passed
           fail port_skew/func/SS/clk: 0.090315 ns (at most 0.0588), bank_free_valid[6]$_SDFF_PP0_/CLK at 0.5546, mean 0.4643; 7 of 1447 port registers over
           fail slew/func/TT: 93.442 ps (at most 60), u_retire.out_rows[19]$_DFF_P_/CLK; 27 of 4001 pins over
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 8 pins over; worst clkbuf_bank_3/A 0.4437 ns (at most 0.32), clkbuf_bank_1/A 0.4052 ns (at most 0.32)
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row rob_top_strip:routing: remove the row
   SIGNOFF FAIL rob_top_strip (not signed off): 25 passed; failed: routing; open: frozen, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
     - fourth pass (this run)
   * - setup at SS
     - -76.6 ps, 68 endpoints
     - -2.4 ps, 1 endpoint
   * - hold at SS / TT / FF
     - -35.4 / -29.7 / -27.0 ps
     - -24.7 / -32.0 / -35.2 ps
   * - router markers
     - 2 (notch's west edge)
     - 0
   * - port registers over 58.8 ps at SS
     - 17 of 1,447 (77.0 ps)
     - 7 of 1,447 (90.3 ps)
   * - clock slew at TT
     - 129.5 ps on 32 pins
     - 93.4 ps on 27 pins
   * - slew pins over 320 ps at SS
     - 8 (575 ps)
     - 8 (444 ps, the banks' clock drivers)

The hold misses are now scan inputs of the issue-queue tag registers
(``iq_tag_index[32]`` behind ``iq_tag_index[23]``), not the ``wait_rows``
registers of the third pass. The pin-order item, a ``tool:`` row, was tried
again and gave the same 362 changes.

Third pass: make signoff from a clean clone
-------------------------------------------

The third pass is the reduced outline's part of ``make signoff`` at commit
``78bebd0`` (``runs/signoff.rst``, eighth pass), built from synthesis in a
clean clone, with the scan ordering that moves the ``scan_out`` port. The
final netlist is now equivalent to the synthesized netlist and to the RTL,
and the bench passes on it.

.. code-block:: text

   cts           SS setup    10.8       0.0 hold    17.3       0.0 latency 455.3  FF ... hold     9.9
   groute_raw    SS setup  -202.9  -19017.8 hold   -40.2    -140.1 latency 482.4  FF ... hold   -44.4
   groute        SS setup   -70.5   -2588.3 hold   -38.5     -42.5 latency 467.7  FF ... hold   -30.0
   droute        SS setup   -70.0   -2564.2 hold   -38.5     -45.3 latency 467.7  FF ... hold   -30.0
   eco_routed    SS setup   -75.7   -2584.7 hold   -73.2    -162.9 latency 468.2  FF ... hold   -45.6
   eco_repaired  SS setup   -76.6   -2645.7 hold   -35.4     -40.9 latency 468.2  FF ... hold   -27.0
   ECO: the timing repair stands, setup -76.6 ps and hold -35.4 ps, against -75.7 and -73.2 ps before
   ECO: 935 router markers before the routing passes
   ECO: pass 1, 2 router markers
   ECO: pass 2, 4 router markers
   ECO: the database with 2 router markers stands

The tree came out as on the second pass (setup +10.8 ps against +10.9 ps),
but global routing after its repair read -70.5 ps where the second pass had
+10.9 ps, so the new scan connection changed the routed result here as it
did at the base. The ECO's repair stood for the first time on this outline.
The two hold misses left are scan inputs behind a weak clock-gate copy
(``runs/signoff.rst``, eighth pass). Detailed routing ended with 29 markers
and the ECO's passes with 2, both by the notch's west edge.

Both outlines read the bank's views from the same build folder (the reduced
outline's ``levels/rob_bank`` is a link to it), and the bank that the
hand-off delivers with each outline is the same file. Checksums (md5) of this
pass, read through both outlines' folders, agree:

.. code-block:: text

   2416bab59437ff7f8d969be36b6ac01f  rob_bank/6_final.gds, handoff/rob_bank.gds (both outlines)
   8223ca0efe39cbe1dfb5901e3d860785  rob_bank/6_final.v, handoff/rob_bank.v (both outlines)
   99cfb63bd4bbc1600f572c8fd142e3f0  rob_bank/abstract/rob_bank.lef
   70c95f5cfa35c49a6afb6ea578b7d3f1  rob_bank/abstract/rob_bank_SS.lib
   b5a1f04cebbd3485b856f70a2515d7df  rob_bank/abstract/rob_bank_TT.lib
   cdfafa2770bcf89508dd5fc7eabb0378  rob_bank/abstract/rob_bank_FF.lib
   3a23a5f9280737b0f8d33038d7bc0163  rob_bank/9_eco.odb (as on the fifth to seventh passes)

Second pass: make signoff
-------------------------

The second pass is the reduced outline's part of ``make signoff`` at commit
``1e35b82`` (``runs/signoff.rst``, seventh pass), with its stages up to
detailed routing from ``make THREADS=8 rob_top_strip-droute`` at ``db8df5d``.
Those stages gave the first pass's figures again, figure for figure, at 8
threads where the first pass ran 4. The new ECO's repair mended hold but read
-632.5 ps of setup once routed and was thrown away; its routing passes went
14, 2, 4 markers and kept the database with 2.

.. code-block:: text

   eco_routed    SS setup    -8.0    -104.1 hold   -56.5    -478.5 latency 502.4  FF ... hold   -61.0
   eco_repaired  SS setup  -632.5   -2889.4 hold    12.1       0.0 latency 503.0  FF ... hold    -0.7
   ECO: the timing repair left setup -632.5 ps and hold -0.7 ps, against -8.0 and -61.0 ps before; the routed database stands
   ECO: pass 1, 2 router markers
   ECO: pass 2, 4 router markers
   ECO: the database with 2 router markers stands

The repair's setup loss is on ``list_write_data[31]``'s output net, which the
router laid again at 75.9 fF with 743 ps of wire into the list macros' write
data. Sign-off found the outline's final netlist not equivalent to its
synthesized netlist, which the first pass had not checked. The cause, traced
after the run, is the clock-tree stage's scan ordering, which moved a buffer
that also fed functional logic; the details, the fix and every other figure
are in the sign-off record.

First pass
----------

The reduced outline, ``rob_top_strip``, gives the east tenth of the base
outline's width (28.512 um) to the issue queue: 256.608 x 209.250 um of
bounding box, 53,695 um2, with the notch's east side on the new east edge.
``make THREADS=4 rob_top_strip-final`` placed and routed the base's
synthesized netlist again in its own folder, at commit ``8d2666c``, with the
bank of the release build (``runs/signoff.rst``, sixth pass) copied in with
its stamps, so make found the bank up to date and did not rebuild it. That
commit's ECO stage is the one before the hold repair's setup margin
(``runs/eco_hold.rst``).

.. code-block:: text

   dplace     wns     -4.0 ps  tns       -7.5 ps  cells    3820.8 um2  util  58.8%
   cts           SS setup    10.9       0.0 hold    17.3       0.0 latency 455.3  FF ... hold     9.9
   groute_raw    SS setup  -385.8  -45431.1 hold   -12.8     -88.6 latency 509.1  FF ... hold   -47.3
   groute        SS setup    10.9       0.0 hold   -65.2    -618.4 latency 500.8  FF ... hold   -56.4
   droute        SS setup    10.9       0.0 hold   -65.2    -917.4 latency 500.8  FF ... hold   -61.2
   eco_routed    SS setup    -8.0    -104.1 hold   -56.5    -478.5 latency 502.4  FF ... hold   -61.0
   eco_repaired  SS setup  -589.2  -31872.7 hold    19.9       0.0 latency 503.8  FF ... hold   -17.2
   ECO: the timing repair left setup -589.2 ps and hold -17.2 ps, against -8.0 and -61.0 ps before; the routed database stands
   ECO: 14 router markers before the routing passes
   ECO: pass 1, 2 router markers
   ECO: pass 2, 4 router markers

The strip's top is smaller than the base's (hub B 59.076 um wide against
87.588 um), so its own area is 25,130 um2 against 29,779 um2, and the flow's
utilization after detailed placement is 58.8% against the base's 52.9%. Setup closed on the global
routes (+10.9 ps at SS) and reads -8.0 ps on extracted wires. Hold was left
to the ECO, and the ECO's repair went the way of the base's on this session's
release build: after its incremental route the repaired database read -589.2
ps of setup, so it was thrown away, and the routed database stands with hold
-61.0 ps at FF. The routing passes took the markers from 14 to 2 and then to
4, and the stage kept the last pass, not the best, the weakness noted on the
fifth pass (``runs/top_route.rst``).

The pins of the two final databases compare as planned: 1,453 signal pins,
the 119 ``iq_`` pins 28.512 um west in their order, no other pin moved
(``scripts/compare_pins.py`` on the pin files of ``6_final.odb`` of both
outlines)::

   compare_pins: 1453 pins in the base, 1453 in the reduced outline, 119 moved, 0 failures (strip from x = 256.6080 um)

Not done on this pass: a full ``make signoff`` of the strip, and its ECO with
the hold repair's setup margin.

Sign-off, physical checks only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rob_top_strip.toml --only lock,placement,macros,grid,
frozen,goals,routing,parasitics,corners,slack,clocks,electrical,ir,lvs,size
-j 6`` in the strip's clone, which sits beside the lock folder. The function
checks (bench, coverage, mutants, gate-level runs, equivalence) were left
out: the netlist is the base's, which passes them on the release build.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  grid         7 of 7 items passed, 89 s
   FAIL  frozen       2 of 3 items passed, 170 s
           fail pin_order: 362 changes: ret_exception[10] (was top edge after ret_exception[9], is right edge after iq_tag_valid), ...
           note: pins: frozen.except allows 119 changes
   FAIL  electrical   7 of 13 items passed, 283 s
           fail slew/func/SS: 7 pins over; worst clkbuf_bank_3/A 0.6298 ns (at most 0.32), wire14272/A 0.5661 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed, 284 s
           fail setup/func/SS: -0.007995 ns (at least 0), u_bank1/gather_exception[5] to u_retire.g_thread[1].stop_limit[6]$_DFFE_PP_/D
           fail hold/func/FF: -0.060965 ns (at least 0), alloc_payload[192]$_DFF_P_/QN to u_bank3/alloc_payload[0]; 629 of 10083 endpoints miss
   PASS  lvs          7 of 7 items passed, 329 s
   FAIL  routing      5 of 6 items passed, 420 s
           fail rules/Metal_Spacing/M4: 2 ... disp_payload[294] and obstruction ...
   FAIL  clocks       5 of 10 items passed, 473 s
           fail port_skew/func/SS/clk: 0.11159 ns (at most 0.0588), bank_free_valid[6]$_SDFF_PP0_/CLK at 0.614, mean 0.5024; 7 of 1447 port registers over
           fail slew/func/TT: 139.09 ps (at most 60), bank_free_row[20]$_DFF_P_/CLK; 33 of 4001 pins over
   PASS  ir           2 of 2 items passed, 499 s
   ERROR goals        2 of 4 items passed, 0 s
   figures: synth_cells=24342 die_area_um2=53695 core_area_um2=52604 cell_area_um2=4615.3 wire_length_um=5.5711e+05
            period_ns=1.176 setup_slack_ns=-0.007995 hold_slack_ns=-0.060965
   SIGNOFF FAIL rob_top_strip (not signed off): 9 passed; failed: frozen, routing, slack, clocks, electrical, goals

The die-area goal (at most 53,696 um2) passes at 53,695 um2. The goals check
errs only on the bench's throughput goals, which need the bench that this
run left out. IR drop, LVS, the grid and placement pass.

The pin-order item of ``frozen`` is a fault of the command for this outline,
not of the pins. It orders the pins along the edges of the bounding box, and
a retire pin on the notch's south edge belongs to whichever box edge is
nearer: the top edge in the base, the right edge once the east edge has moved
28.512 um west. None of those pins moved (the pin comparison above). The row
``rob_top_strip:frozen`` in ``signoff/pending`` says so with ``tool:``, and
the project's pin comparison stands in. The other misses are the base's
kinds, and each has its row. The hand-off views of this pass are in the
strip's folder (``make handoff``).
