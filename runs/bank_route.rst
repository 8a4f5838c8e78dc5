Bank: clock tree and routing
============================

The bank's first runs past placement, ``make rob_bank-final`` with the bank's
flow constraints. Each attempt below changed what the one before showed to
be wrong. The RTL is that of commit ``4453263`` (payload macros held off in
shift).

Attempt 1: the router does not converge
---------------------------------------

Placement at a target density of 0.68, then the clock tree with the payload
macros on the register tree's leaves, setup and hold repair at SS and FF in
one session, global routing with 5% of each layer kept back, and detailed
routing on four threads.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - cell area (um2)
     - utilization
   * - detailed placement (ideal clock)
     - +3.1
     -
     -
     - 3,228
     - 59.1%
   * - clock tree, before repair
     - -53.8
     - -42.0
     - -31.6
     -
     -
   * - clock tree, repaired
     - +9.5
     - +28.0
     - +10.0
     - 3,601
     - 65.1%
   * - global route, repaired
     - +2.0
     - +28.7
     - +10.0
     - 3,609
     - 65.2%

Global routing reported no overflow, but the detailed router did not
converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 70486.     (iteration 0, 18 min)
   [INFO DRT-0199]   Number of violations = 63354.     (iteration 1, 17 min)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0  10110    669   4132    143   4430    115    260
   eolKeepOut           0  11874      0   6525      0   8192      0   1017

The run was stopped there. Three causes were read from the run. Global
routing kept back only 5% of each layer, so it saw room that the detailed
router, which reaches every cell pin through M2, does not have. Placement at
a density of 0.68 packed the cells into the middle and north of the core
and left the southern corners empty (``runs/rob_bank_place.png`` shows the
same packing). Hold repair inserted 1,671 buffers for 1,346 endpoints, most
of them input ports whose registers sit behind clock gates, which the tree
builder clocks up to 50 ps off the mean.

Attempt 2: realistic capacity, spread placement
-----------------------------------------------

The target density went to 0.62, just above the cells' share of the core,
and placement and global routing both kept back 35% of M2, 25% of M3 and M4
and 20% of M5. The cells now cover the whole core. Global routing then
showed the real shortage, almost all of it on the horizontal layers and in
the middle 40 um of the bank's width, at every height:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Total Overflow
   M2              127215        118098           92.83%    11266
   M3              210773        188062           89.22%     3579
   M4              161985        140569           86.78%    15644
   M5              156851        108284           69.04%     2559
   Total           656824        555013           84.50%    33048

The detours that followed lengthened the clock tree from 292 to 392 ps of
insertion delay and took setup at SS to -430 ps before repair, so the run
was stopped after the first global route.

The shortage is the bank's own: the completion decode, the flush compare, the
per-thread counts and the two 64-entry gathers each reach every entry, so
the wires of every entry cross the middle of the core. With routing held to
M1 to M5 and the core held to 54% at the start, the netlist needs fewer or
shorter horizontal wires. That is work for the RTL and the floorplan, which
has not been done.

Attempt 3: the first full pass
------------------------------

Placement keeps the shares of attempt 2, and global routing keeps back only
15% of M2 and 10% of the other layers, so that its guides stay direct and
the detailed router spreads the wires. The detailed router stops after its
fifth iteration whatever is left, so that the first full pass reaches a
database, a GDS and sign-off. Eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - cell area (um2)
     - utilization
   * - detailed placement (ideal clock)
     - -2.5
     -
     -
     - 3,247
     - 59.4%
   * - clock tree, repaired
     - +6.7
     - +26.5
     - +9.6
     - 3,644
     - 65.7%
   * - global route, repaired (64 gcells over)
     - -119.4
     - +4.5
     - -21.7
     - 3,672
     - 66.2%
   * - final, extracted
     - -190.6 (TNS -16,010)
     - +18.6
     - -13.1 (TNS -15.3)
     -
     -

The detailed router left 32,207 markers after five iterations (96 minutes):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 76769.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 58705.
   [INFO DRT-0199]   Number of violations = 61437.
   [INFO DRT-0199]   Number of violations = 50680.
   [INFO DRT-0199]   Number of violations = 46192.    (iteration 4, then 32,207 markers)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   7405    543   3209    105   3241     92    235
   eolKeepOut           0   7650      0   4848      0   6593      0    804

Spreading the cells did not cure it, so attempts 1 and 3 agree with the
global router of attempt 2: the bank needs less horizontal wiring in the
middle of its core. The routing ECO stage was skipped, since no pass of the
router mends tens of thousands of markers. Setup after extraction is worse
than after global routing because the detours of an unfinished route are
extracted as wires. The final database, netlist, SPEF and GDS of this pass
stand as the bank's first full pass, and sign-off was run on them
(``runs/signoff.rst``).

Next, in the RTL and the floorplan: the per-port lookups of each completed
entry's thread and state (eight 128-way selections that meet in the middle)
can become per-entry counts, and the entries of each half can be kept on
their own side of the core.

Attempt 4: completions counted by entry
---------------------------------------

The RTL of commit ``8f7d38a`` counts completions by entry. Each entry that a
completion marks done keeps a bit for one cycle, and the bits are added up
per thread behind that register, so no port looks its entry's thread up
across the bank. We judged the change at global routing of the placed bank,
with the placement's layer shares (35% of M2, 25% of M3 and M4, 20% of M5
kept back) and five rip-up iterations:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - placed WNS (ps)
     - M2 / M3 / M4 / M5 usage
     - overflow (gcells)
     - wire length (um)
   * - per-port lookups (attempt 3)
     - 22,294
     - -2.5
     - 84.6 / 74.6 / 81.0 / 42.7%
     - 5,121
     - 333,487
   * - per-entry bits, summed in groups of 16 before the register
     - 21,575
     - -62.6
     - 65.7 / 55.4 / 57.5 / 18.6%
     - 0
     - 228,890
   * - per-entry bits registered, summed after (commit ``8f7d38a``)
     - 21,382
     - -5.3
     - 65.1 / 57.8 / 56.3 / 18.7%
     - 1
     - 237,134

The middle variant put the late flush compare in front of the adders and
missed placement timing on the path from ``flush_base`` through the compare
and a 16-bit count, so the bits are registered first. The flow then kept the
placement's shares at global routing too, and the detailed router ran up to
ten iterations on eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - cell area (um2)
     - utilization
   * - detailed placement (ideal clock)
     - -5.3 (TNS -39.5)
     -
     -
     - 3,332
     - 61.0%
   * - clock tree, repaired (1,658 hold buffers)
     - +9.8
     - +28.2
     - +10.0
     - 3,715
     - 67.2%
   * - global route, repaired (no overflow, 157 hold buffers)
     - -43.0 (TNS -209)
     - +28.0
     - +7.5
     - 3,733
     - 67.4%
   * - detailed route, extracted
     - -35.3 (TNS -1,430, 126 endpoints)
     - +28.6
     - +8.8
     -
     -
   * - ECO, extracted
     - -20.8 (TNS -230)
     - +28.6
     - +10.1
     -
     -

The router converged in 20 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15103.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 4423.
   [INFO DRT-0199]   Number of violations = 4373.
   [INFO DRT-0199]   Number of violations = 449.
   ...
   [INFO DRT-0199]   Number of violations = 36.       (iteration 10)
   Antenna violations after detailed routing: 0

The ECO stage, new in this attempt, repairs setup by sizing and threshold
swaps and hold by buffers on the extracted routed database, routes again the
nets of the cells that changed, and keeps the result only if neither worst
slack got worse. It resized 265 cells (197 of them threshold swaps), added 13
hold buffers and routed 542 nets again, after which the router left no
marker. Two faults were found on the way. New buffers from the setup repair
were timed from global routes that the detailed router had left behind, and
the repair stopped (RSZ-0074), so the setup repair only sizes. Extraction in
the same session dropped the router's patches, and the router then crashed
on the degenerate wires, so extraction runs in a session of its own. A first
form of the repair that let every cell move in legalization routed 1,035 nets
again and met -3.4 ps, but it ran beside a second make of the same stage and
its figures were overwritten, so that result is not counted.

The bank now routes on M1 to M5 with no router marker. Setup at SS misses by
20.8 ps on the flow's constraints. Sign-off's own figures are in
``runs/signoff.rst``.

ECO with slew sizing
--------------------

Sign-off of attempt 4 found six input pins over the libraries' 320 ps slew
limit at SS, all on two nets. The ECO stage sized cells for timing but never
for slew, so it now first takes each net whose slew at a load passes 320 ps
and gives its driver the next drive strength of the same cell, in up to three
rounds. Sizing keeps the routed wires, where a new buffer would be timed from
a stale global route. Only the ECO stage reran (``make rob_bank-final`` on
eight threads), on the same routed database:

.. code-block:: text

   ECO: _38305_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L, 480 ps of slew on its net
   ECO: input5306 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, 340 ps of slew on its net
   ECO: 2 drivers sized up for slew
   ECO: 0 drivers sized up for slew
   ECO: 546 nets routed again after the timing repair
   ECO: the timing repair stands, setup -24.2 ps and hold 10.1 ps, against -35.3 and 8.8 ps before
   ECO: 0 router markers before the routing passes

The two drivers are the input buffer of ``alloc_valid[1]`` and an inverter
ahead of the payload macros' read enables. The timing repair that follows the
sizing ended 3.4 ps short of its earlier result (-24.2 against -20.8 ps on
the flow's constraints). The worst path, from ``flush_base`` through the
entries' compare, passes through neither cell, and we have not traced why the
repair's choices changed. The bank's views changed by less than 0.1 ps an arc
and its insertion delay not at all.

Global route without hold repair
--------------------------------

The global-route stage now repairs setup only and leaves hold to the ECO
stage on extracted wires (``runs/top_route.rst``, third pass, gives the
top's reasons). The bank was taken through the changed stages from its
clock-tree database in a separate build, on six threads where make uses
eight, so its figures are a check of the scripts rather than the bank that
sign-off judged (that one is the ECO with slew sizing above):

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - router markers
   * - global route, setup repaired
     - +4.9
     - -17.6 (TNS -416)
     -
   * - detailed route
     - +4.9 (estimated wires)
     - -17.6
     - 0
   * - ECO, extracted
     - -13.7 before, -7.6 after (TNS -26.5)
     - -16.6 before, +9.0 after
     - 0

The ECO rerouted 670 nets and found no net over the slew limit. Setup at SS
ends 17 ps better than in the signed-off bank; we have not compared the
paths of the two runs.

Release build
-------------

``make signoff`` rebuilt the bank from a clean checkout on eight threads
(``runs/signoff.rst``, fourth pass).

The stages gave:

.. code-block:: text

   cts           SS setup     9.9       0.0 hold    25.1       0.0 latency 268.7  FF ... hold     9.7
   groute        SS setup    -0.3      -0.3 hold    23.1       0.0 latency 278.3  FF ... hold    -3.8
   droute        SS setup    -0.4      -0.4 hold    23.1       0.0 latency 278.3  FF ... hold    -3.8
   eco_routed    SS setup   -13.0    -125.6 hold    23.0       0.0 latency 270.0  FF ... hold    -3.5
   eco_repaired  SS setup    -8.6     -21.1 hold    28.0       0.0 latency 269.9  FF ... hold     9.7

Four endpoints still miss, all on the path from ``flush_base`` through the
entries' compare to the open-entry counts. The compare is mapped as a chain
of six ``MAJx2`` cells, and ``flush_base`` fans out to every entry through
three levels of buffers. The capture registers sit behind the flush gate and
are clocked 53 ps before the register at the mean arrival that the input
budget counts from (237 against 290 ps at SS).

We probed useful skew on the final database by hand, with buffers ahead of
the flush gate's clock pin (``BUFx2``, about 18 ps each):

.. list-table::
   :header-rows: 1

   * - buffers
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
   * - none
     - -8.6
     - +28.0
     - +9.7
   * - one
     - +0.1
     - +5.7
     - -1.8
   * - two
     - -9.4
     - -12.7
     - -12.0

With two, the paths that the flushed registers launch into the completion
and stray counts become the worst. Skew alone buys about 9 ps, so the fix
belongs in the flush path itself: the top already holds the old tail, and
could send the compare's end and wrap bit in place of ``flush_span``. That is
an RTL change of the bank's ports, not made in this pass. Synthesis with a
tighter ABC target (900 ps) left this path as it was, since ABC does not see
the 300 ps of input delay.

Flush window as base, end and wrap
----------------------------------

The RTL change of commit ``f1d34f6`` takes the adder out of the flush
compare: the top sends the window's end (the thread's tail) and a wrap bit in
place of ``flush_span``. The outline is now fixed at 92.988 x 70.740 um, so
the bank was built again from synthesis at that size with ``make
rob_bank-final`` (8 threads), and signed off with ``signoff run
signoff/rob_bank.toml``. Synthesis gave 21,436 cells, which fill 53.89% of the
core at the floorplan.

Sign-off's worst paths after the change::

   SS setup  u_entries.flush_seen -> count_completed[1]          0.0174 slack (MET)
   SS hold   entry_valid[105] -> ...                             0.0255 slack (MET)
   FF hold   u_entries.counted[61] -> ...                        0.0100 slack (MET)

The flush compare no longer appears among the worst setup paths at SS.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release build
     - this build
   * - setup WNS at SS
     - -8.6 ps (4 endpoints)
     - +17.4 ps
   * - hold WNS at FF
     - +9.7 ps
     - +10.0 ps
   * - hold WNS at SS, TT
     - +28.0, +16.5 ps
     - +25.5, +16.5 ps
   * - cells at the end
     - 26,355
     - 26,954
   * - power
     - 18.18 mW
     - 18.41 mW
   * - verdict
     - OPEN (slack)
     - FAIL on the stale pending row and the recorded figures only

The run then failed only because ``signoff/pending`` still held the row for
the flush compare and ``runs/signoff.csv`` the old slack and wire length. The
row was removed, and ``--only slack,routing,record --record`` renewed the
recorded figures. Note that the ECO's repair session here ran with the new
guard, and a fresh session agreed with it (setup 17.4 ps, hold 10.0 ps, 9,270
timed endpoints).

.. image:: rob_bank_route.png

The routed bank after the flush change, with the payload macros in the north
corners and the pin edge along the north side.

Placed cells by kind (``make rob_bank-sizes``): logic 16,824, registers
2,794, clock tree 1,230 (with the clock gates), hold buffers 2,235, repair
buffers 3,870, taps and ties 838, in all 27,791 without fill and decaps.
