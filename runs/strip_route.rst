Reduced outline: first pass
===========================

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
