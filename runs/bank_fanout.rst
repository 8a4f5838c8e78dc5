Bank placement: wide nets strung as buffer lines
================================================

The first placements of the bank missed by far at global placement. The
worst paths all started at ``scan_en`` and the other wide broadcasts
(``flush_base``, ``alloc_*``, the bank's reset), each reaching up to 2,957
pins:

.. code-block:: text

    2957 3352.1 13569.1 7271.0 7671.0 ^ scan_en (in)
                15476.2    0.0 7671.0 ^ u_entries.g_half[0].g_row[33].u_alloc_gate.u_icg/SE (ICGx1_ASAP7_75t_L)
                              -7803.8   slack (VIOLATED)

``repair_design`` then fixed the slew but strung the buffers in a line along
the net, 17 ``BUFx16f`` in a row on ``scan_en`` (about 1 ns) and about
400 ps on ``flush_base``:

.. code-block:: text

     26   33.3   38.2   49.7  419.9 v load_slew453/Y (BUFx16f_ASAP7_75t_R)
     23   33.6   37.1   65.6  485.5 v load_slew452/Y (BUFx16f_ASAP7_75t_R)
     ...
     22   24.6   27.8   54.6 1345.1 v load_slew418/Y (BUFx16f_ASAP7_75t_R)
                              -257.9   slack (VIOLATED)

A scratch constraint that timed the ``bank_id`` strap at 750 ps added a
second false failure of -304 ps through the completion decode.

Fix. The placement script builds its own buffer tree by location for every
signal net of more than 32 sinks, by halving the longer side of the sinks'
spread down to clusters of 16, before ``repair_design``. Each port gets one
buffer of its own. The constraints time ``bank_id`` as a strap tied at the
top, 50 ps into the cycle.

.. list-table::
   :header-rows: 1

   * - run
     - worst path
     - WNS
   * - no trees, scratch constraints
     - ``scan_en`` through 17 buffers in a line
     - -257.9 ps at global placement
   * - no trees, ``bank_id`` at 750 ps
     - ``bank_id`` into the completion decode
     - -304.5 ps at global placement, -5.8 ps after repair and detailed
       placement
   * - no trees, project constraints
     - the broadcasts
     - -104 to -166 ps after repair
   * - trees, project constraints
     - the flush compare
     - +13.0 ps after repair and detailed placement

The trees alone do not close the bank, but they leave ``repair_timing``
paths that it can fix. The final figures are in :doc:`bank_place`.
