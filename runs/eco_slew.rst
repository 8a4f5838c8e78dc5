ECO: repeaters on the routed wires, and the straps by the notch
===============================================================

On the eleventh pass (``make signoff`` at ``ec43aab``) the top had 18 pins
over the 320 ps slew limit at SS, up to 714 ps, and one router marker on M7
by the notch. Both were left by the ECO, whose slew repair works on
estimates: ``repair_design`` buffers a net from a Steiner tree of its pins,
and sizing a driver does nothing for a slew that the wire itself makes.

Cause of the slew misses
------------------------

Every one of the 18 pins sat on a net that the router had sent far around a
bank. ``net12524`` runs from the repeater ``wire12545`` in the channel between
``u_bank0`` and ``u_bank1`` (95.5, 95.9 um) to ``u_bank2/alloc_payload[41]``
(26.3, 71.8 um), 94 um apart, but its route goes north into hub A, west along
y = 160 um, down the west edge at x = 1.1 um and east again above the bank,
295 um in all, on M2 to M5::

   Net net12524
    Wire capacitance: 50.378
   wire12545/Y (BUFx16f_ASAP7_75t_R)   53.1 fF   slew  16.6
   u_bank2/alloc_payload[41]                     slew 707.4   wire 235.4 ps

Its extracted resistance is 9.9 kOhm. The scan enable net of the retire
payload's clock gates (``net13241``) is routed 335 um for a span of 74 um in
the same way. A Steiner estimate sees a short net on such pins and asks for
nothing.

Fix
---

At the top the ECO's timing session now reads the routed wire of every
signal net whose extracted slew passes 304 ps (the limit less 5%) at a load,
walks the wire from the driver to the farthest such load, and puts a
``BUFx16f`` repeater at half the routed length, driving the loads over the
limit. Legalization then moves it to the nearest free site, and the two nets
are routed again with the rest of the repair's nets. Clock nets and port nets
are left out: the first belong to the tree and its retune, the second keep
their routed wires at the top (``runs/eco_repair.rst``). The bank's ECO does
not take this step, and its database came out the same as before (md5 of
``9_eco.odb`` ``3a23a5f9280737b0f8d33038d7bc0163``).

The fourteenth pass (commit ``f646f53``) put 21 repeaters on the base and 8
on the reduced outline::

   ECO: repeater at (34.8, 160.5) um on net12524, 295 um of route, 713 ps of slew at 1 loads
   ECO: repeater at (12.8, 156.6) um on net13241, 335 um of route, 725 ps of slew at 2 loads
   ECO: 21 repeaters on routed wires over the slew limit

.. list-table::
   :header-rows: 1

   * - slew at SS
     - eleventh pass (``ec43aab``)
     - fourteenth pass (``f646f53``)
   * - ``rob_top``, pins over 320 ps
     - 18, worst 713.7 ps (``u_bank2/alloc_payload[41]``)
     - 2, worst 328.1 ps (``clkbuf_bank_3/A``), then 323.0 ps (``_24807_/A``)
   * - ``rob_top_strip``, pins over 320 ps
     - 2, worst 365 ps (``clkbuf_bank_3/A``)
     - 2, worst 364.6 ps (``clkbuf_bank_3/A``), then 323.9 ps (``clkbuf_bank_1/A``)

What is left is on clock nets, which this step leaves alone, and one logic
input (``_24807_/A``) whose net passed the limit only after the repair's
nets were routed again. The tree net that feeds ``clkbuf_bank_3`` spans up
to 253 um from its driver (``clkbuf_port10486``).

Timing moved with the repair's other work. The base's setup at SS went from
-41.7 to -47.9 ps on 11 endpoints, and the worst path now runs from
``u_bank0/gather_exception[5]`` into ``u_retire.commit_next[13]`` through a
hold buffer of the ECO (``hold13695``, HB4xp67, 133 ps), which the hold
repair placed on a path it estimated with 60 ps of setup to spare. Hold
stays met (+11.2, +16.9 and +1.9 ps at SS, TT and FF). The reduced outline
read -11.3 ps of setup, as on the eleventh pass.

The straps by the notch
-----------------------

The marker lay between the end of the VDD strap at x = 230.528 to 231.072
um, which stopped at y = 162.708 um, and the M7 retire pin
``ret_payload[243]`` (231.104 to 231.136 um, from y = 162.780 um), 0.032 um
east of the strap's edge. The pin's wire drops to M6 at y = 162.768 um, and
its via pad came within the wide-metal spacing of the strap's corner::

   violation type: Metal Spacing
   	srcs: net:VDD net:ret_payload[243]
   	bbox = (231.0720, 162.7070) - (231.1040, 162.7080) on Layer M7

Cutting the straps back in the grid stage (thirteenth pass) changed the
base's global routes, and their setup repair then crashed inside OpenSTA
(``runs/signoff.rst``). So the ECO now cuts them on the routed database: each
M7 strap that ends within 0.672 um of the notch's south edge is cut back to
y = 162.408 um, 0.372 um short of the pins, as the reduced outline had it on
the thirteenth pass with clean routing. A via under the part cut away would
stop the stage; there is none. On the fourteenth pass 14 straps were cut at
the base and 10 on the reduced outline, but the marker stayed::

   ECO: 14 straps cut back by the notch
   ECO: 1 router markers before the routing passes
   ECO: pass 1, 1 router markers

The top's supply pins are drawn on its M7 straps, and the VDD pin shape
still ended at y = 162.708 um over the cut strap. Commit ``c61350c`` cuts
the pin shapes with their straps.

On the fifteenth pass (commit ``c61350c``) the ECO cut the 14 straps and
their 14 pin shapes at the base, and the router's pass then mended the
marker::

   ECO: VDD pin shape on M7 at x = 230.528 um cut back with its strap
   ECO: 14 straps cut back by the notch
   ECO: 1 router markers before the routing passes
   ECO: pass 1, 0 router markers

Sign-off's own routing check found nothing at either outline, and its DRC
and LVS passed. Everything else came out as on the fourteenth pass to the
last digit, since the timing session had the same inputs and thread count.

.. list-table::
   :header-rows: 1

   * - ``rob_top``
     - eleventh pass (``ec43aab``)
     - fifteenth pass (``c61350c``)
   * - router markers, sign-off's routing check
     - 1 (M7, ``ret_payload[243]``)
     - 0
   * - pins over the slew limit at SS
     - 18 (713.7 ps)
     - 2 (328.1 ps)
   * - setup at SS
     - -41.7 ps, 9 endpoints
     - -47.9 ps, 11 endpoints
   * - hold at SS, TT and FF
     - +10.9, +16.9 and +2.3 ps
     - +11.2, +16.9 and +1.9 ps
   * - port-register skew at SS
     - 117.7 ps (37 over)
     - 118.0 ps (37 over)

Not done: the clock nets over the limit were not given repeaters, and no
second round of repeaters runs after the repair's nets are routed again, so
``_24807_/A`` stays 3 ps over.
