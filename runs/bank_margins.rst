Bank repair margins and delay cells
===================================

On the sixteenth pass the bank missed setup by 24.5 ps at SS on five clock
gate enables, and one pin of the same path passed the 320 ps slew limit. Its
flow had repaired with margins of 10 ps, and every estimate before extraction
read the bank as met::

   droute     wns      9.7 ps  tns        0.0 ps
   eco        wns    -24.5 ps  tns      -48.3 ps

The routed and extracted bank therefore read 34 ps worse on setup than the
estimate from global routing, and its hold at FF read +1.5 ps for a 10 ps
margin. Flat timing of the reduced outline read hold 7 ps worse again inside
``u_bank0`` (-5.9 ps on ``entry_valid[38]`` to ``entry_valid[47]``). The
worst setup path starts at an ``SDFHx1`` completion register that drives
14 fF with a 184 ps edge, through a ``BUFx2`` and a ``NAND2x1`` that drive
17 to 18 fF. The repairs had left these weak cells in place because the
estimate showed 10 ps to spare.

These runs built the bank from the floorplan in a clone at each commit, with
``make THREADS=8 rob_bank-final rob_bank-abstract``, on a copy of the
sixteenth pass's build folder (synthesis unchanged).

First form: wider margins, buffers for hold
-------------------------------------------

Commit ``523984d`` set the setup margin to 45 ps, the hold margin to 20 ps,
and slew and capacitance margins of 15% for the repair at global routing.
Setup held at +45.8 ps after the tree and +24.5 ps at global routing, but
the hold repair after the tree needed twice the buffers::

   [INFO RSZ-0046] Found 2672 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3764 hold buffers.

against 1,909 buffers for 1,335 endpoints at 10 ps. The detailed router was
still at 479 markers after ten of its twenty iterations, falling by a fifth
an iteration, where the sixteenth pass's bank had reached 2. The run was
stopped there.

Fix: delay cells for hold
-------------------------

The top already frees the ``HB1xp67`` to ``HB4xp67`` delay cells for hold
repair alone, since one of them gives the delay of several buffers in less
area. Commit ``08dd0c2`` does the same at the bank and keeps both margins.
The same 2,672 endpoints took 2,340 delay cells, and the detailed router
reached 0 markers in eight iterations.

.. list-table::
   :header-rows: 1

   * - run
     - hold cells after the tree
     - setup at SS, global route
     - router markers
     - setup at SS, extracted
     - hold at FF, extracted
   * - sixteenth pass (margins 10 ps)
     - 1,909 buffers
     - +10.0 ps
     - 0 (iteration 13)
     - -24.5 ps
     - +1.5 ps
   * - first form (``523984d``)
     - 3,764 buffers
     - +24.5 ps
     - 479 at iteration 10, stopped
     - not reached
     - not reached
   * - delay cells (``08dd0c2``)
     - 2,340 delay cells
     - +34.2 ps
     - 0 (iteration 8)
     - +15.8 ps
     - +13.2 ps

Since the routed bank met both, the ECO stage kept it as it stood. In the
seventeenth pass (``runs/signoff.rst``) the bank's sign-off passed its slack
and electrical checks and failed only because their two pending rows no
longer matched a miss::

   FAIL  slack        36 of 37 items passed, 65 s
           fail pending/*: nothing fails under the pending row rob_bank:slack: remove the row

With the rows removed (commit ``f0328fc``), a second run on the same
database gave ``SIGNOFF PASS rob_bank: 28 passed``.

.. image:: rob_bank_margins.png

The routed bank with the delay cells (``reports/final.png`` of its final
stage, scaled down with ImageMagick), payload macros in the north corners
and the pin edge along the north side.
