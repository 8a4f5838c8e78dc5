Top placement
=============

``make rob_top-place``, four threads, the top's flow constraints, the four
banks as hardened blocks from the bank's abstract of its detailed placement
(93.312 x 70.740 um, ideal clocks). The top's timing rests on that abstract,
so its figures are estimates.

The outline derives from the bank and the pin counts: 285.984 x 209.250 um,
channels 10.368 um and 10.260 um, the notch from (208.656, 163.080) to the
northeast corner, its west edge 46.170 um for 527 dispatch pins and its south
edge 48.730 um west of the strip for 556 retire pins, and the east strip
28.598 um wide.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - cell area (um2)
     - SLVT
   * - global placement, chains and trees
     - -30.7
     - -124.5
     - 3,487
     - 0%
   * - repair_design
     - -60.3
     - -288.4
     - 3,611
     - 0%
   * - repair_timing
     - +4.7
     - 0
     - 3,610
     - 0%
   * - detailed placement
     - 0.0
     - 0
     - 3,610
     - 0%

Scan: 3,984 flops in four chains of 996, and the four banks' chains passed
through to their own ports.

The worst paths after detailed placement start at ``rst_n`` on the west edge
and end at the flush pin registers on the south edge, since a transfer
counts only where ``rst_n`` is sampled high. The net crosses the die through
long wire buffers:

.. code-block:: text

     1    1.4   16.8    3.0  533.0 v rst_n (in)
     ...
     2   29.4   31.5  135.5  718.9 v wire2175/Y (BUFx16f_ASAP7_75t_SL)
     1    5.1   21.0  100.5  819.5 v wire4961/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1    0.6   26.1  196.9 1107.6 v _33298_/Y (AO21x1_ASAP7_75t_SL)
                               0.0   slack (MET)

This leaves no margin for the clock tree. The next run should register the
raw reset near the south pins (one flop at the pin edge that feeds only the
qualification) or move the reset pin, and the placement should keep the
flush and completion pin registers by their pins.

.. image:: rob_top_place.png
