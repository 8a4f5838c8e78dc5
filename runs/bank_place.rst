Bank placement
==============

``make rob_bank-place`` at ``ENTRIES_PER_BANK`` 128, four threads, with the
bank's flow constraints (``constraints/rob_bank/flow.sdc``), the scan swap
after the floorplan and the chains stitched after global placement.

The die is 93.312 x 70.740 um (core 91.15 x 68.58 um), sized for 54% at the
start. An earlier outline of 108.9 x 61.0 um (aspect 0.55) timed the same
but made the top flatter and larger, so the bank was made squarer (aspect
0.75). The two payload macros sit flush in the northwest and northeast
corners with their pin columns toward the logic, and the 558 signal pins are
on the north edge on M5.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - cell area (um2)
     - utilization
     - SLVT
   * - global placement, chains and trees
     - -315.1
     - -104,003
     - 3,184
     - 58.4%
     - 0%
   * - repair_design
     - -315.0
     - -89,608
     - 3,226
     - 59.1%
     - 0%
   * - repair_timing
     - +14.3
     - 0
     - 3,230
     - 59.2%
     - 0.7%
   * - detailed placement
     - +13.0
     - 0
     - 3,230
     - 59.2%
     - 0.7%

Scan: 2,690 flops swapped to ``SDFH``, four chains of 673, 673, 672 and 672
flops. The floorplan check passes all six items on this database.

The worst path is the flush range compare, from ``flush_base[1]`` (300 ps
into the cycle) through the broadcast tree and a six-stage ``MAJx2`` carry
chain to ``u_entries.flushed_open[10]``:

.. code-block:: text

     1   11.1   45.1   27.3  327.3 v flush_base[1] (in)
    25   41.9   36.4   31.1  358.4 v fanout_tree_137_2_0/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1    1.0   14.8   33.3  720.0 v _24899_/Y (MAJx2_ASAP7_75t_L)
     ...
     1    4.5   29.6   50.6 1102.6 v _24928_/Y (XNOR2x2_ASAP7_75t_L)
                              13.0   slack (MET)

Not done in this run: the clock tree, hold repair (the macro address and
data pins fed straight from ports have about 10 ps of hold with ideal
clocks), routing. There are no M4 straps over the rows, because each blocks
the M2 to M5 vias of the rails beside it and pdngen stops with PDN-0179.

.. image:: rob_bank_place.png
