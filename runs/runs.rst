Runs
====

One row per run that decided something. Slacks are worst setup slack (WNS)
and total negative slack (TNS) at SS with the flow's constraints, 5% OCV and
35 ps uncertainty: with ideal clocks for placement runs, with the clock tree
after it, and with extracted parasitics at the final stage. Hold is the
worst hold slack at FF. Figures of the top rest on the bank's views and are
estimates. Overflow is that of the global router, DRC the detailed router's
markers.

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
   * - :doc:`bank_route` attempt 1
     - rob_bank
     - detailed route, stopped
     - +2.0 (global route)
     - 0
     - +10.0 ps
     - 0
     - 63,354 (iteration 1)
     - 3,609 um2 cells, 65.2%
   * - :doc:`bank_route` attempt 2
     - rob_bank
     - global route, stopped
     - -429.7 (before repair)
     - -81,032
     - -151.2 ps
     - 33,048
     -
     - 3,644 um2 cells, 65.7%
   * - :doc:`bank_route` attempt 3
     - rob_bank
     - final and GDS
     - -190.6
     - -16,010
     - -13.1 ps
     - 64
     - 32,207
     - 3,672 um2 cells, 66.2%
   * - :doc:`top_route`
     - rob_top
     - final and GDS
     - -66.7 (estimate)
     - -938
     - -23.7 ps
     - 0
     - 133
     - 4,568 um2 cells
   * - :doc:`bank_route` attempt 4
     - rob_bank
     - ECO, final and GDS
     - -20.8 (sign-off -23.0)
     - -230 (sign-off -322)
     - +10.1 ps (sign-off +10.0)
     - 0
     - 0
     - 3,737 um2 cells, 67.5%
   * - :doc:`bank_route` ECO with slew sizing
     - rob_bank
     - ECO, final and GDS
     - -24.2 (sign-off -26.4)
     - -337 (sign-off -454)
     - +10.1 ps (sign-off +9.9)
     - 0
     - 0
     - 3,737 um2 cells, 67.5%
   * - :doc:`top_route` third pass
     - rob_top
     - final and GDS, without the ECO
     - -41.0 (sign-off -41.4)
     - -314
     - -116.0 ps (sign-off -116.1)
     - 8
     - 2
     - 4,387 um2 cells
   * - :doc:`top_route` fourth pass, clock on M6 and M7 (separate build)
     - rob_top
     - ECO
     - -18.5 before the repair, -31.2 after
     - -155 before, -165 after
     - -143.6 ps before, +5.5 ps after
     - 0
     - 1
     - third pass's placement and tree
   * - :doc:`signoff` fourth pass, ``make signoff``
     - rob_bank
     - final and GDS
     - -8.6 (sign-off -8.6)
     - -21 (sign-off -21)
     - +9.7 ps (sign-off +9.7)
     - 0
     - 0
     - 3,713 um2 cells
   * - :doc:`signoff` fourth pass, ``make signoff``
     - rob_top
     - ECO, final and GDS
     - -23.9 (sign-off -23.9)
     - -278 (sign-off -274)
     - -30.6 ps (sign-off -30.6)
     - 213
     - 2 (sign-off 1)
     - 4,554 um2 cells
   * - :doc:`bank_views` on the fourth pass's databases
     - rob_top
     - own timing on the bank's views, against flat timing
     - -23.9 with the old views, -80.0 with the new (flat -80.9)
     - 
     - 
     - 
     - 
     - 
   * - :doc:`eco_hold`, ECO stage with the fix, on the fourth pass's routed top
     - rob_top
     - ECO
     - -20.0 (was -23.9)
     - -168
     - -4.8 ps (was -30.6)
     - 
     - 
     - 
   * - :doc:`bank_route`, flush window as base, end and wrap (:doc:`signoff` fifth pass)
     - rob_bank
     - final and GDS, SIGNOFF PASS
     - +17.4 (sign-off +17.4)
     - 0
     - +10.0 ps (sign-off +10.0)
     - 0
     - 0
     - 3,772 um2 cells
   * - :doc:`top_clock` probe on the fourth pass's placement
     - rob_top
     - first global routes
     - 
     - 
     - 
     - 
     - 
     - banks -10.5 to +1.1 ps from the top's mean, 15 port registers out
   * - :doc:`top_route` fifth pass
     - rob_top
     - ECO (repair not kept)
     - -27.4 (extracted)
     - -150
     - -64.1 ps (-80.5 at SS)
     - 
     - 7 after the ECO's routing passes (61 before)
     - 4,904 um2 cells at global route
   * - :doc:`top_clock` scan chains by clock arrival, probe on the fifth pass's placement
     - rob_top
     - tree
     - +10.5
     - 0
     - +10.0 ps
     - 
     - 
     - 3,598 hold buffers (5,057 before)
   * - :doc:`eco_hold` hold repair with a setup margin, on the fifth pass's routed top
     - rob_top
     - ECO
     - -3.3
     - -6.5
     - -4.3 ps (+2.6 at SS)
     - 
     - 1
     - 1,033 hold buffers
   * - :doc:`signoff` sixth pass, ``make signoff`` in a clean clone
     - rob_bank
     - final and GDS, SIGNOFF PASS
     - +17.4 (sign-off +17.4)
     - 0
     - +10.0 ps (sign-off +10.0)
     - 0
     - 0
     - 3,772 um2 cells
   * - :doc:`top_route` sixth pass, ``make signoff`` in a clean clone
     - rob_top
     - final and GDS, sign-off open
     - -88.1 (extracted)
     - -3,779
     - -57.2 ps (-26.0 at SS)
     - 
     - 1 (sign-off's routing check)
     - 4,727 um2 cells, 2,761 hold buffers
   * - :doc:`strip_route` first pass
     - rob_top_strip
     - final and GDS
     - -8.0 (extracted)
     - -104
     - -61.0 ps (-56.5 at SS)
     - 
     - 4 after the ECO's routing passes (14 before)
     - 4,615 um2 cells at global route
   * - :doc:`eco_repair` ECO with placement estimates and no setup sizing, on the sixth pass's routed top
     - rob_top
     - ECO
     - -86.9 (extracted)
     - -3,681
     - +7.0 ps (+19.9 at SS)
     - 
     - 1
     - 733 hold buffers
   * - :doc:`signoff` seventh pass, ``make signoff`` at ``1e35b82``
     - rob_bank
     - final and GDS, SIGNOFF PASS
     - +17.4 (sign-off +17.4)
     - 0
     - +10.0 ps (sign-off +10.0)
     - 0
     - 0
     - 3,772 um2 cells
   * - :doc:`signoff` seventh pass, ``make signoff`` at ``1e35b82``
     - rob_top
     - final and GDS, sign-off failed (LVS)
     - -86.9 (extracted)
     - -3,679
     - +7.0 ps (+19.9 at SS)
     - 
     - 1, and 4 nets without wires
     - 4,783 um2 cells, 3,494 hold buffers
   * - :doc:`eco_repair` the ECO with the unrouted-net fix, on a copy of the seventh pass
     - rob_top
     - final, sign-off in part
     - -87.6 (sign-off)
     - -3,728
     - +6.9 ps (+19.9 at SS)
     - 
     - 1 (no net without wires; LVS passes)
     - 
   * - :doc:`strip_route` second pass, ``make signoff`` at ``1e35b82``
     - rob_top_strip
     - final and GDS, sign-off failed (equivalence)
     - -8.0 (extracted)
     - -104
     - -61.0 ps (-56.5 at SS)
     - 
     - 2 after the ECO's routing passes (14 before)
     - 4,615 um2 cells, die 53,695 um2
   * - :doc:`handoff` views of both outlines
     - rob_top, rob_top_strip
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - every view's check passes
   * - :doc:`top_route` probe, resistance-aware layer assignment, on the sixth pass's tree
     - rob_top
     - global route (4 threads)
     - -133.8 (after the repair)
     - -6,097
     - -32.9 ps
     - 
     - 
     - not taken into the flow
   * - :doc:`signoff` eighth pass, ``make signoff`` at ``78bebd0``, clean clone
     - rob_bank
     - final and GDS, SIGNOFF PASS
     - +17.4 (sign-off +17.4)
     - 0
     - +10.0 ps (sign-off +10.0)
     - 0
     - 0
     - 3,772 um2 cells
   * - :doc:`signoff` eighth pass, ``make signoff`` at ``78bebd0``, clean clone
     - rob_top
     - final and GDS, sign-off open (LVS and parasitics pass)
     - -122.3 (extracted)
     - -9,094
     - -1.1 ps (+21.4 at SS)
     - 
     - 2
     - 4,774 um2 cells, 3,529 hold buffers
   * - :doc:`strip_route` third pass, ``make signoff`` at ``78bebd0``, clean clone
     - rob_top_strip
     - final and GDS, sign-off open (equivalence passes)
     - -76.6 (extracted)
     - -2,651
     - -27.0 ps (-35.4 at SS)
     - 
     - 2 after the ECO's routing passes (935 before)
     - 4,684 um2 cells, die 53,695 um2
   * - :doc:`handoff` views of both outlines, eighth pass
     - rob_top, rob_top_strip
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - every view's check passes
   * - :doc:`top_route` probe, strips beside the notch, on the eighth pass's global route
     - rob_top
     - detailed route (4 threads)
     - -156.9 (global routing estimate)
     - -16,676
     - -45.7 ps
     - 
     - 0 (eighth pass 2)
     - taken into the floorplan
   * - :doc:`top_clock` probe, gate groups split off the macros, on the reduced outline's eighth pass
     - rob_top_strip
     - clock tree (4 threads)
     - +11.3
     - 0
     - +9.3 ps
     - 
     - 
     - 191 gate copies (122), none over 10 um from its tree
   * - :doc:`signoff` ninth pass, ``make signoff`` at ``3a03a49``, clean clone
     - rob_bank
     - final and GDS, SIGNOFF PASS
     - +17.4 (sign-off +17.4)
     - 0
     - +10.0 ps (sign-off +10.0)
     - 0
     - 0
     - 3,772 um2 cells, ``9_eco.odb`` unchanged
   * - :doc:`strip_route` fourth pass, ``make signoff`` at ``3a03a49``, clean clone
     - rob_top_strip
     - final and GDS, sign-off open (routing clean)
     - -2.4 (extracted)
     - -2.4
     - -35.2 ps (-24.7 at SS)
     - 
     - 0
     - 4,664 um2 cells, die 53,695 um2, ECO repair thrown away
   * - :doc:`top_route` hold delay cells, probe at ``4721e66`` with the fix, on the ninth pass's placement (7 threads)
     - rob_top
     - global route
     - -25.7
     - -52.5
     - -98.6 ps at FF (before the ECO)
     - 221
     - 
     - 4,705 um2 cells, 1,269 HB4xp67 hold cells (3,643 BUFx2 on the ninth pass)
   * - :doc:`signoff` tenth pass, ``make signoff`` at ``4beeca7``, clean clone on a new machine
     - rob_bank
     - final and GDS, SIGNOFF PASS
     - +17.4 (sign-off +17.4)
     - 0
     - +10.0 ps (sign-off +10.0)
     - 0
     - 0
     - 3,772 um2 cells, ``9_eco.odb`` unchanged
   * - :doc:`signoff` tenth pass, ``make signoff`` at ``4beeca7``, clean clone
     - rob_top
     - final and GDS, sign-off open
     - -41.4 (extracted)
     - -59.9
     - +7.7 ps (sign-off)
     - 221
     - 1
     - 4,729 um2 cells, 32,171 placed
   * - :doc:`strip_route` fifth pass, ``make signoff`` at ``4beeca7``, clean clone
     - rob_top_strip
     - final and GDS, sign-off failed (routing)
     - -11.8 (extracted)
     - -89.1
     - +7.6 ps (sign-off)
     - 0
     - 2
     - 4,616 um2 cells, die 53,695 um2
   * - :doc:`strip_route` port nets kept in the ECO, on the fifth pass's routed database (7 threads)
     - rob_top_strip
     - ECO, final and sign-off's physical checks
     - -11.3 (extracted)
     - -81.5
     - +3.2 ps (sign-off)
     - 0
     - 0
     - taken into the ECO (``ec43aab``)
   * - :doc:`signoff` eleventh pass, ``make signoff`` at ``ec43aab``, clean clone on the tenth pass's build folders
     - rob_bank
     - ECO again, SIGNOFF PASS
     - +17.4 (sign-off +17.4)
     - 0
     - +10.0 ps (sign-off +10.0)
     - 0
     - 0
     - 3,772 um2 cells, ``9_eco.odb`` unchanged
   * - :doc:`signoff` eleventh pass, ``make signoff`` at ``ec43aab``
     - rob_top
     - ECO to GDS, sign-off open
     - -41.7 (extracted)
     - -60.1
     - +2.3 ps (sign-off)
     - 221
     - 1
     - 4,729 um2 cells, 32,170 placed
   * - :doc:`strip_route` sixth pass, ``make signoff`` at ``ec43aab``
     - rob_top_strip
     - ECO to GDS, sign-off open (routing clean)
     - -11.3 (extracted)
     - -81.5
     - +3.2 ps (sign-off)
     - 0
     - 0
     - 4,616 um2 cells, die 53,695 um2
   * - :doc:`handoff` views of both outlines, eleventh pass
     - rob_top, rob_top_strip
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - every view's check passes
   * - :doc:`top_clock` probe, gates aimed at the mean, tenth pass's placement
     - rob_top
     - clock tree
     - +8.5
     - 0
     - +3.1
     - 
     - 
     - register groups 378.5 to 515.8 ps, 7 port registers outside the window
   * - :doc:`signoff` twelfth pass, ``make signoff`` at ``b7756d5``
     - rob_top
     - global routing, stopped
     - -129.1
     - -6,133.4
     - -79.2
     - 
     - 
     - 4,715 um2 cells
   * - :doc:`signoff` twelfth pass, ``make signoff`` at ``b7756d5``
     - rob_top_strip
     - ECO to GDS, sign-off open (routing clean)
     - -38.7 (extracted)
     - -249.8
     - -0.85 ps (sign-off)
     - 
     - 0
     - 4,538 um2 cells at global routing
   * - :doc:`strip_route` eighth pass, thirteenth pass at ``424d563``
     - rob_top_strip
     - ECO to GDS, sign-off open (routing clean)
     - -18.5 (extracted)
     - -123.6
     - +1.7 ps (sign-off)
     - 
     - 0
     - 4,616 um2 cells, 148,129 placed with the banks
   * - :doc:`signoff` thirteenth pass at ``424d563``, twice
     - rob_top
     - global routing, crashed in the setup repair
     - -480.2 (first routes)
     - -95,494.0
     - -92.3
     - 
     - 
     - placement and tree as on the tenth pass
   * - :doc:`eco_slew` fourteenth pass, ``make signoff`` at ``f646f53``
     - rob_top
     - ECO to GDS, sign-off open (2 slew pins)
     - -47.9 (extracted)
     - -173.5
     - +1.9 ps (sign-off)
     - 
     - 1
     - 4,735 um2 cells, 32,195 placed, 21 route repeaters
   * - :doc:`eco_slew` fourteenth pass, ``make signoff`` at ``f646f53``
     - rob_top_strip
     - ECO to GDS, sign-off open (routing clean, 2 slew pins)
     - -11.3 (extracted)
     - -83.6
     - +4.8 ps (sign-off)
     - 
     - 0
     - 4,617 um2 cells, 31,872 placed, 8 route repeaters
   * - :doc:`signoff` fourteenth and fifteenth passes, ``make signoff`` at ``f646f53`` and ``c61350c``
     - rob_bank
     - ECO again, SIGNOFF PASS
     - +17.4 (sign-off +17.4)
     - 0
     - +10.0 ps (sign-off +10.0)
     - 
     - 0
     - 3,772 um2 cells, ``9_eco.odb`` unchanged
   * - :doc:`eco_slew` fifteenth pass, ``make signoff`` at ``c61350c``
     - rob_top
     - ECO to GDS, sign-off open (routing clean, 2 slew pins)
     - -47.9 (extracted)
     - -173.5
     - +1.9 ps (sign-off)
     - 
     - 0
     - 4,735 um2 cells, 32,195 placed, 14 straps cut
   * - :doc:`eco_slew` fifteenth pass, ``make signoff`` at ``c61350c``
     - rob_top_strip
     - ECO to GDS, sign-off open (routing clean, 2 slew pins)
     - -11.3 (extracted)
     - -83.6
     - +4.8 ps (sign-off)
     - 
     - 0
     - 4,617 um2 cells, 31,872 placed, 10 straps cut
   * - :doc:`handoff` views of both outlines, fifteenth pass
     - rob_top, rob_top_strip
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - every view's check passes
   * - :doc:`macro_derate` bank built under the macros' corner derates, commits ``620ce2e`` and ``c91a1ec``
     - rob_bank
     - detailed route (``620ce2e``); ECO to GDS (``c91a1ec``, two ECO forms)
     - -38.8 (``620ce2e``, extracted); -24.5 (extracted)
     - -187.4; -48.3
     - +0.3; +1.5 ps
     - 0
     - 152 (``620ce2e``); 0
     - 3,787 and 3,748 um2 cells
   * - :doc:`signoff` sixteenth pass, ``make signoff`` at ``e79817d``
     - rob_bank
     - ECO to GDS, SIGNOFF FAIL, then OPEN with its pending rows
     - -24.5 (sign-off -24.5)
     - -48.3
     - +1.5 ps (sign-off)
     - 0
     - 0
     - 3,748 um2 cells, 26,653 placed
   * - :doc:`signoff` sixteenth pass, ``make signoff`` at ``e79817d``
     - rob_top
     - ECO to GDS, SIGNOFF OPEN
     - -82.7 (extracted)
     - -6,002.4
     - +7.9 ps (sign-off)
     - 
     - 0
     - 4,749 um2 cells, 32,456 placed, 17 route repeaters
   * - :doc:`strip_route` sixteenth pass, ``make signoff`` at ``e79817d``
     - rob_top_strip
     - ECO to GDS, SIGNOFF FAIL (2 router markers, levels)
     - -55.2 (extracted)
     - -159.7
     - +7.7 ps (sign-off)
     - 
     - 2
     - 4,570 um2 cells, 31,418 placed, 4 route repeaters
   * - :doc:`handoff` views of both outlines, sixteenth pass
     - rob_top, rob_top_strip
     - hand-off views, early and late models
     - 
     - 
     - 
     - 
     - 
     - every view's check passes; models within 0.0 ps of flat timing
   * - :doc:`bank_margins` bank with wider repair margins, buffers for hold (``523984d``)
     - rob_bank
     - detailed route, stopped at iteration 10
     - +24.5 (global route)
     - 0
     - +10.9 ps (global route)
     - 0
     - 479
     - 3,894 um2 cells at global route, 3,764 hold buffers
   * - :doc:`bank_margins` the same margins with delay cells for hold (``08dd0c2``)
     - rob_bank
     - ECO to GDS (routed database met)
     - +15.8 (extracted)
     - 0
     - +13.2 ps (extracted)
     - 0
     - 0
     - 3,855 um2 cells, 2,340 hold delay cells
   * - :doc:`eco_skew` useful skew in the ECO on the sixteenth pass's routed top (``c66edfb``)
     - rob_top
     - ECO's timing session, not adopted
     - -57.9 (extracted)
     - -1,554.9
     - -15.3 ps (extracted)
     - 
     - 0
     - 22 skew buffers, 381 hold buffers
   * - :doc:`signoff` seventeenth pass, ``make signoff`` at ``08dd0c2`` (inputs as at ``141afbf``)
     - rob_bank
     - ECO to GDS (routed database met), SIGNOFF FAIL on two stale pending rows, then PASS
     - +15.8 (sign-off)
     - 0
     - +13.2 ps (sign-off)
     - 0
     - 0
     - 3,855 um2 cells, 27,974 placed with taps and ties
   * - :doc:`signoff` seventeenth pass, ``make signoff`` at ``08dd0c2``
     - rob_top
     - ECO to GDS, SIGNOFF OPEN
     - -51.5 (sign-off)
     - -1,369
     - +5.7 ps (sign-off)
     - 
     - 0
     - 4,761 um2 cells, 37,878 placed with taps and ties, 27 route repeaters
   * - :doc:`strip_route` seventeenth pass, ``make signoff`` at ``08dd0c2``
     - rob_top_strip
     - ECO to GDS, SIGNOFF FAIL on a stale pending row, then OPEN
     - -40.7 (sign-off)
     - -183.2
     - -2.9 ps (sign-off)
     - 
     - 0
     - 4,594 um2 cells, 36,785 placed with taps and ties, 2 route repeaters
   * - :doc:`handoff` views of both outlines, seventeenth pass
     - rob_top, rob_top_strip
     - hand-off views, early and late models
     - 
     - 
     - 
     - 
     - 
     - every view's check passes; models within 0.0 ps of flat timing
   * - :doc:`ready_path` synthesized top before ``f70df8a``, at it and at ``424c67a``
     - rob_top
     - synthesis, timed at SS with an ideal clock
     - 
     - 
     - 
     - 
     - 
     - flush pin registers to ``disp_ready``: no path, 766 ps, no path
   * - :doc:`signoff` eighteenth pass, ``make signoff`` in a clean clone at ``ba336f8``
     - rob_bank
     - synthesis to GDS, SIGNOFF PASS
     - +15.8 (sign-off)
     - 0
     - +13.2 ps (sign-off)
     - 0
     - 0
     - 3,855 um2 cells, 27,974 placed with taps and ties
   * - :doc:`signoff` eighteenth pass, ``make signoff`` in a clean clone at ``ba336f8``
     - rob_top
     - synthesis to GDS, SIGNOFF OPEN
     - -29.9 (sign-off)
     - -497.4
     - +5.0 ps (sign-off)
     - 
     - 0
     - 4,720 um2 cells, 37,514 placed with taps and ties, 22 route repeaters
   * - :doc:`strip_route` eighteenth pass, ``make signoff`` in a clean clone at ``ba336f8``
     - rob_top_strip
     - synthesis to GDS, SIGNOFF OPEN
     - -23.6 (sign-off)
     - -292.1
     - -6.3 ps (sign-off)
     - 
     - 0
     - 4,638 um2 cells, 37,043 placed with taps and ties, 7 route repeaters
   * - :doc:`handoff` views of both outlines, eighteenth pass
     - rob_top, rob_top_strip
     - hand-off views, early and late models
     - 
     - 
     - 
     - 
     - 
     - every view's check passes; models within 0.0 ps of flat timing
