Top: the junction between the hubs
==================================

The first top floorplans put the notch's inner corner exactly on the
cluster's northeast corner. Hub A (north of the banks) and hub B (east of
them) then met only at a point, and every net between them had to cross
``u_bank1`` on M6 and M7. Global routing after detailed placement, with an
earlier and flatter bank abstract (108.756 x 61.020 um) and three congestion
iterations, overflowed badly, much of it in the notch's obstruction.

The fix moves the notch's corner 10 um beyond the cluster's corner in x and
in y. The square between them, the junction, joins the hubs on every layer.

.. list-table::
   :header-rows: 1

   * - junction
     - die area (um2)
     - overflow
     - of it in the notch
   * - 0
     - 55,382
     - 7,006
     - 2,348
   * - 5 um
     - 58,002
     - 410
     - 29
   * - 10 um
     - 60,678
     - 124
     - 0

The 10 um junction costs about 10% of die area and was kept. These routes
were trials to judge the floorplan, not the flow's routing stage, which no
run has reached yet, and they were not repeated with the current bank
abstract.
