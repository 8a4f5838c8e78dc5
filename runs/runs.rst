Runs
====

One row per run that decided something. Slacks are worst setup slack (WNS)
and total negative slack (TNS) at SS with the flow's constraints, 5% OCV and
35 ps uncertainty, with ideal clocks, since no clock tree is built yet. Hold
is judged after the clock tree, so it is not given for placement runs. The
top's figures rest on the bank's abstract and are estimates. Overflow and
DRC counts need global and detailed routing, which no run has reached.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 9 10 8 9 8 18

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - :doc:`bank_size`
     - rob_bank
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 22,268 cells, 3,354 um2
   * - :doc:`bank_fanout`
     - rob_bank
     - global placement
     - -7,803.8
     - -18,569,928
     - 
     - 
     - 
     - 3,041 um2 cells
   * - :doc:`bank_place`
     - rob_bank
     - detailed placement
     - +13.0
     - 0
     - 
     - 
     - 
     - die 93.312 x 70.740 um, 3,230 um2 cells, 59.2%
   * - :doc:`top_junction`
     - rob_top
     - global route (trial)
     - 
     - 
     - 
     - 124
     - 
     - die 319.680 x 189.810 um
   * - :doc:`top_place`
     - rob_top
     - detailed placement
     - 0.0 (estimate)
     - 0
     - 
     - 
     - 
     - die 285.984 x 209.250 um, 3,610 um2 cells
