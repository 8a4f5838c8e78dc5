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
