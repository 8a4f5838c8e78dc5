Hand-off views, both outlines
=============================

Eighteenth pass
---------------

The views come from the eighteenth pass's databases (``runs/signoff.rst``),
in its clone. ``make THREADS=4 BUILD_DIR=build/rob_top_strip/levels
handoff-outline`` wrote the reduced outline's from 07:36 to 07:50, while the
base was being routed, and ``make THREADS=8 handoff`` the base's from 08:27
to 08:35, after ``make signoff`` had ended and its flat-timing check had
already written and checked the base's delivered SDC. Every check passes:
the early and late models lie within 0.0 ps of flat timing on every kind of
arc at SS, TT and FF (5,788 arcs a corner), the delivered SDC checks are
clean in both modes (17,364 and 17,376 port figures at the top, 6,684 and
6,696 at the bank), and each abstract carries 1,455 pins with the notch
kept free. The fit moved the raw model's clock-to-output arcs by up to 28.0
ps (late) and 58.2 ps (early) at SS on the base, and 28.2 and 71.6 ps on the
reduced outline::

   Handoff model: build/handoff/rob_top_SS_early.lib, 4362 arcs moved, by up to 58.2 ps
   PASS handoff_model_SS: 5788 port arcs compared, each within 2.0 ps of flat timing

The failing cases of the model check (``tests/cases/handoff_model_bad``)
were not run again on these views.

Seventeenth pass
----------------

``make THREADS=4 handoff`` ran after the seventeenth pass's outlines were
final (``runs/signoff.rst``), in its clone, from 03:03 to 03:37, while the
own scripts ran. The views of both outlines come from that pass's databases
and the bank with the delay cells. Every check passes: the early and late
models lie within 0.0 ps of flat timing on every kind of arc at SS, TT and
FF (5,788 arcs a corner), the delivered SDC checks are clean in both modes
(17,364 and 17,376 port figures at the top, 6,684 and 6,696 at the bank),
and each abstract carries 1,455 pins with the notch kept free. The fit moved
the raw model's clock-to-output arcs by up to 28.2 ps (late) and 65.6 ps
(early) at SS on the base, and 28.6 and 59.2 ps on the reduced outline::

   Handoff model: build/handoff/rob_top_SS_early.lib, 4362 arcs moved, by up to 65.6 ps
   PASS handoff_model_SS: 5788 port arcs compared, each within 2.0 ps of flat timing

The failing cases of the model check (``tests/cases/handoff_model_bad``)
were not run again on these views.

Sixteenth pass: early and late models
-------------------------------------

``make THREADS=4 -j3 handoff-outline`` ran for each outline after the
sixteenth pass (``runs/signoff.rst``), in its clone at commit ``e79817d``, from
22:50 to 23:05. ``write_timing_model``'s raw model keeps
one clock-to-output table for both sides, so each corner's model is now
fitted to flat timing of the same database as a late and an early library,
and the check reads them as the corner's max and min libraries and fails
beyond 2 ps on any kind of arc::

   Handoff model: build/handoff/rob_top_SS_late.lib, 4362 arcs moved, by up to 28.2 ps
   Handoff model: build/handoff/rob_top_SS_early.lib, 4362 arcs moved, by up to 63.3 ps
   PASS handoff_model_SS: 5788 port arcs compared, each within 2.0 ps of flat timing

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - largest difference, model less flat
     - SS
     - TT
     - FF
   * - base, late and early models, every kind of arc
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - base, raw model, clock to output late / early
     - -28.2 / +63.3 ps
     - 
     - 
   * - reduced, late and early models, every kind of arc
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps

``tests/cases/handoff_model_bad/run.sh`` ran on the base's views at SS:
the delivered pair passes, and the check fails on the raw model read as
both libraries, on a late library whose ``ret_valid`` rise table is 3 ps
short, and on a missing early library (8 passed, 0 failed)::

   FAIL handoff_model_SS: beyond the 2.0 ps bound: clk to output, late -28.2 ps at iq_tag_thread[0] rise; clk to output, early 63.3 ps at iq_tag_lane_valid[5] rise
   FAIL handoff_model_SS: beyond the 2.0 ps bound: clk to output, late 3.0 ps at ret_valid rise
   FAIL handoff_model_SS: cannot read build/own_checks_work/handoff_model_bad/none.lib

The delivered SDC checks pass with a clean ``check_setup`` in both modes, at
the top of each outline (17,364 port figures in ``func``, 17,376 in
``shift``) and at the bank (6,684 and 6,696). On the fifteenth pass the
top's ``shift`` SDC gave 9,612 figures and left 5,311 endpoints
unconstrained. The abstracts carry 1,455 pins each with the notch kept free.

Fifteenth pass
--------------

``make THREADS=8 handoff`` ran after the fifteenth pass (``runs/signoff.rst``)
in its clone at commit ``c61350c``, from 05:48 to 05:58, and wrote the views
of both outlines from that pass's databases; the delivered SDC views had
been written and checked by the flat-timing step of ``make signoff`` before.
These views come from a build that is not a release. Every check of the
views passed: the SDC checks (17,364 port figures in ``func`` at both
outlines, 9,636 and 9,624 in ``shift``), the abstract (1,455 pins, the notch
kept free) and the Liberty models against flat timing, 5,788 port arcs at
each corner.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - model against flat timing, largest difference
     - SS
     - TT
     - FF
   * - base, clock to output, late / early
     - -29.1 / +57.7 ps
     - -18.9 / +40.1 ps
     - -13.4 / +29.6 ps
   * - reduced, clock to output, late / early
     - -27.7 / +58.5 ps
     - -18.2 / +40.6 ps
     - -12.9 / +30.2 ps

Setup and hold to the clock agree within 0.1 ps at both outlines. In bytes,
``rob_top.gds`` is 114,243,432 (base) and 108,425,828 (reduced) and
``rob_top.v`` 4,203,435 and 4,169,805; the bank's GDS and netlist are the
same files as before (47,521,640 and 3,596,064).

Eleventh pass
-------------

``make handoff`` ran after the eleventh pass (``runs/signoff.rst``) in its
clone at commit ``ec43aab``, from 19:19 to 19:53, and wrote the views of
both outlines from that pass's databases. These views come from a build that
is not a release, and release 1.0's views are those in the section below.
Every check of the views passed: the SDC checks (17,364 port figures in
``func`` at both outlines, 9,636 and 9,624 in ``shift``) and the Liberty
models against flat timing, 5,788 port arcs at each corner.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - model against flat timing, largest difference
     - SS
     - TT
     - FF
   * - base, clock to output, late / early
     - -29.1 / +57.6 ps
     - -18.9 / +40.1 ps
     - -13.4 / +29.6 ps
   * - reduced, clock to output, late / early
     - -27.7 / +58.6 ps
     - -18.2 / +40.6 ps
     - -12.9 / +30.2 ps

Setup and hold to the clock agree within 0.1 ps at both outlines. In bytes
the views are close to release 1.0's, for example ``rob_top.gds`` 114,264,568
(base) and 108,416,818 (reduced), ``rob_top.v`` 4,199,813 and 4,169,175, and
the bank's GDS and netlist are the same files as before (47,521,640 and
3,596,064).

Release 1.0
-----------

``make handoff`` wrote the views of both outlines of release 1.0 from the
databases of ``runs/signoff.rst``, eighth pass (``make THREADS=4
handoff-outline`` in the release clone for the base, and the same with
``BUILD_DIR`` set to the reduced outline's folder of links, at commit
``78bebd0``, from 23:28 to 23:53 beside the sign-off runs). Nothing of them
is committed. The listing, in bytes:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - view
     - base (``build/handoff``)
     - reduced (``build/rob_top_strip/levels/handoff``)
   * - ``rob_top.gds``
     - 116,052,834
     - 113,650,524
   * - ``rob_bank.gds``
     - 47,521,640
     - 47,521,640
   * - ``rob_top.lef``
     - 242,362
     - 242,417
   * - ``rob_top.v``
     - 4,312,218
     - 4,263,946
   * - ``rob_bank.v``
     - 3,596,064
     - 3,596,064
   * - ``rob_top_SS.lib``, ``_TT``, ``_FF``
     - 1,203,918, 1,202,016, 1,201,197
     - 1,203,944, 1,202,048, 1,201,229
   * - ``rob_top_SS.spef``, ``_TT``, ``_FF`` (one extraction)
     - 79,707,459 each
     - 78,481,077 each
   * - ``rob_top_func.sdc``, ``rob_top_shift.sdc``
     - 4,754, 4,719
     - 4,850, 4,695
   * - ``rob_bank_func.sdc``, ``rob_bank_shift.sdc``
     - 5,060, 5,365
     - 5,060, 5,365
   * - ``rob_top_pins.txt``
     - 140,970 (1,453 signal pins)
     - 140,991 (1,453 signal pins)

The bank's GDS and netlist are the same files in both, since the bank is
frozen.

.. code-block:: text

   Handoff LEF: 1455 pins, obstructions on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7,
                notch 207.792 163.080 to 285.120 209.250 um kept free
   PASS handoff_model_SS: 5788 port arcs compared
   PASS handoff_model_TT: 5788 port arcs compared
   PASS handoff_model_FF: 5788 port arcs compared
   PASS handoff_sdc_rob_top_func: 17364 port figures match the flow's constraints, check_setup clean
   PASS handoff_sdc_rob_top_shift: 9612 port figures match the flow's constraints, check_setup as the flow's:
        Warning: There are 5311 unconstrained endpoints.
   PASS handoff_sdc_rob_bank_func: 6684 port figures match the flow's constraints, check_setup clean
   PASS handoff_sdc_rob_bank_shift: 6672 port figures match the flow's constraints, check_setup as the flow's:
        Warning: There are 2508 unconstrained endpoints.

The Liberty models' largest differences from flat timing are in the
integration notes (``doc/integration.rst``, views). The unconstrained
endpoints in ``shift`` (5,311 at the top, 2,508 at the bank) come with the
committed constraints, as the flow's own session on them shows. A later
reading of the seventh pass's delivered netlists (the same counts) traced
every endpoint's startpoints and found each one fed only by registers
clocked through a clock gate, whose test enable ``shift`` holds at 1 and
through which OpenSTA then passes no clock edge (top: 4,686 scan inputs,
outputs and macro and bank pins and 625 data inputs; bank: 2,452 and 56).
The reduced outline's views passed the same checks (9,624 port figures in
its top's ``shift`` SDC). The views of the sixth pass (base) and
of the reduced outline's first pass, written before, are replaced by these;
the reduced outline's earlier views carried a netlist that was not
equivalent to its synthesized netlist (``runs/signoff.rst``, seventh pass).

Ninth pass, reduced outline
---------------------------

``make THREADS=4 BUILD_DIR=build/rob_top_strip/levels handoff-outline`` wrote
the reduced outline's views again from the ninth pass's databases
(``runs/strip_route.rst``, fourth pass), at commit ``3a03a49``, from 05:32
to 05:48 while the base outline was still routing. Every view's check
passed: the LEF with 1,455 pins and the notch kept free, the Liberty model
at each corner against flat timing (5,788 arcs each), and the four SDC files
read back with every port figure matching the flow's. The bank's netlist,
LEF and Liberty views are those of the eighth pass, byte for byte (md5
``8223ca0e``, ``99cfb63b``, ``70c95f5c``, ``b5a1f04c`` and ``cdfafa27``). Its
GDS was streamed again by the bank's final stage (md5 ``6ae88c73``, against
``2416bab5``), and the 1,088 bytes that differ all lie in the date fields of
the library and structure headers. Both outlines deliver the same file. Sizes in bytes: ``rob_top.gds`` 113,007,810, ``rob_top.lef``
242,417, ``rob_top.v`` 4,250,764, ``rob_top_SS.lib`` 1,203,925,
``rob_top_SS.spef`` 77,498,121, ``rob_top_pins.txt`` 140,991.
