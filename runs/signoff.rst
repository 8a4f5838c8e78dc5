Sign-off: the first full pass
=============================

``signoff run`` on each level's final database and GDS, every check, both
modes (``func`` and ``shift``), at the slow, typical and fast corners, with
``--record``: the bank from ``runs/bank_route.rst`` attempt 3, then the top
from ``runs/top_route.rst``. ``runs/signoff.csv`` holds the recorded figures.
Every miss stands in ``signoff/pending``. The project's own scripts ran on
the same databases.

Bank
----

``SIGNOFF FAIL rob_bank``: 21 checks pass, and gatesim, routing, drc, lvs,
slack and electrical fail.

.. code-block:: text

   FAIL  routing      4 of 30 items passed
   FAIL  drc          3 of 11 items passed
           fail rule/M4.S.2: 982 of 'Min. horizontal spacing between M4 : 40nm' ...
   FAIL  lvs          6 of 7 items passed
           fail shorts: 332 shorts ...
   FAIL  slack        29 of 36 items passed
           fail setup/func/SS: -0.19039 ns (at least 0), flush_base[0] to u_entries.flushed_open[72]$_DFF_P_/D; 330 of 5803 endpoints miss
           fail hold/func/FF: -0.013067 ns (at least 0), entry_exception[211]$_SDFF_PP0_/QN to entry_thread[23]$_DFF_P_/SI; 2 of 5803 endpoints miss
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed3, ones: %Error: rob_dispatch.sv:230: Assertion failed ...
   PASS  ir           2 of 2 items passed
   figures: power_mw=18.671 setup_slack_ns=-0.19039 hold_slack_ns=-0.013067 wire_length_um=3.0338e+05

Routing, DRC, LVS, the setup misses and the slew misses all come from the
unfinished route: the bank needs less horizontal wiring than it has now.
Equivalence, the RTL proof, structure, crossings, clocks, the SDC checks,
the bench, coverage and mutants pass on this netlist, and static IR drop is
within the bank's 1% share.

The gate-level simulation fails in the first cycle, at 1 ns. The sign-off
simulation starts every register at random or at ones, and an RTL assertion
of the other level (here the top's dispatch, which stays RTL while the bank
is a netlist) checks grants before reset has reached the register that arms
it. The assertions must wait for a first reset, which is an RTL change for
the next batch.

Top
---

The top's figures rest on the bank's views, written from the bank's
clock-tree database, so they are estimates. The results of the full run are
in ``signoff/pending`` and below.

TOP_RESULTS

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift through every chain, final databases (``make
       rob_bank-final-scan-shift rob_top-final-scan-shift``)
     - bank: four chains of 672 to 673 flops pass. SCAN_TOP
   * - four-state reset simulation (``make reset-x``)
     - RESET_X
   * - flat timing across both levels (``make flat-timing``)
     - func: setup -154 ps at SS (227 endpoints), hold -13 ps at SS, -21 ps
       at TT and -23 ps at FF. shift: FLAT_SHIFT
   * - sizes (``make rob_bank-sizes rob_top-sizes``)
     - SLVT 2.70% of the bank's cells and 0.95% of the top's; the bank at
       53.82% at the floorplan and 66.19% at the end; channels 10.260 and
       10.314 um; no wire or cell in the notch
