Top-level floorplan
===================

``rob_top`` is an L-shaped block. The four hardened banks stand in a 2x2
cluster in the southwest corner, hub A is a band above the cluster and hub B a
band east of it, and the rename block fills the notch in the northeast corner.
The dispatch pins leave the top on the notch's west edge and the retire pins on
its south edge, so rename sees both buses on the two sides of one corner.

.. code-block:: text

   +------------------------------------------+---------------------------+
   | hub A               list macros     pin  |                           |
   | config, caps, steering, retire scan regs |<- dispatch   notch        |
   |                                          |              (rename)     |
   |                                          |   retire                  |
   |                                   +------+-----v-------------+-------+
   +---------------+  +----------------+ junction                 |       |
   | u_bank0       |  | u_bank1        |                 hub B    |   s   |
   | pins north    |  | pins north     |                          |   t   |
   +---------------+  +----------------+                          |   r   |
   |                 channel                                      |   i   |
   +---------------+  +----------------+                          |   p   |
   | u_bank2       |  | u_bank3        |                          |       |
   | pins north    |  | pins north     |        cmp, flush pins   |       |
   +---------------+--+----------------+--------------------------+-------+

All sizes follow from two inputs, the bank's abstract and the pin counts,
and the floorplan script derives them at every run. When the bank's size
changes, the outline, the notch and the pins move with it.

Outline and notch
-----------------

OpenROAD dies are rectangles, so the die is the bounding box of the L and the
notch is kept empty in four ways:

* A hard placement blockage covers the notch.
* A routing obstruction covers it on each of M1 to M7.
* The core is drawn as the L itself (``initialize_floorplan`` accepts a
  polygon core) and held off the notch by the same margins as off the die's
  edges, so no row and no rail along a row's edge reaches into it.
* pdngen trims its straps at the obstructions, so no strap or via of the grid
  crosses the notch.

The margins are 1.296 um in x and 1.08 um in y. A first try with the core's
corner exactly on the notch lost the rails of the row below the notch (its
VSS rail straddles the row's edge and was trimmed away), and the grid check
then found that row's taps cut off.

Sizes
-----

A bank's origin is snapped to 0.432 um in x (the least common multiple of the
0.054 um site and the 0.048 um M5 pitch), which keeps the abstract's M5 pins
and straps on the top's tracks, and to a row in y. The channels are asked for
at 10 um and come out a little wider after the snap.

The notch's inner corner stands 10 um beyond the cluster's northeast corner
in x and in y. The square between them, the junction, joins hub A to hub B on
every layer. Without it the hubs touch only at a point, and every net between
them has to cross ``u_bank1`` on M6 and M7. That layout routed badly, as the
table shows (global routing after detailed placement with an earlier abstract
of the bank, 108.756 x 61.020 um, and three congestion iterations).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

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

The notch's two edges are set by the pins they carry. A pin on every third
track is 0.144 um from the next on M4 or M5 (pitch 0.048 um) and 0.192 um on
M6 or M7 (pitch 0.064 um), which gives 6.94 + 5.21 = 12.15 pins per um on
two layers. Each span keeps 1 um from the corners.

* Dispatch, 527 pins on M4 and M6, needs 43.4 um. The pins are placed from
  1.0 to 45.0 um above the notch's corner, so the notch is at least 46.0 um
  tall.
* Retire, 556 pins on M5 and M7, needs 45.8 um. The pins are placed from 1.0
  to 47.5 um east of the corner, so the notch's south edge runs at least
  48.5 um west of the strip.

With the strip a tenth of the width ``W``, the outline is

* ``W = (x_notch + 48.5 um) / 0.9``, rounded up to 0.432 um,
* ``H = y_notch + 46.0 um``, rounded up to a row.

.. list-table:: Derived sizes, in um
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - planned bank
     - bank's abstract
   * - bank
     - 79.920 x 79.920
     - 108.594 x 61.020
   * - channels (x, y)
     - 10.368, 10.260
     - 10.206, 10.260
   * - cluster's northeast corner
     - 171.504, 171.180
     - 228.690, 133.380
   * - notch's inner corner
     - 181.872, 181.440
     - 238.896, 143.640
   * - notch's west edge
     - 46.170
     - 46.170
   * - notch's south edge, west of the strip
     - 48.686
     - 48.816
   * - east strip
     - 25.618
     - 31.968
   * - outline
     - 256.176 x 227.610
     - 319.680 x 189.810
   * - hub A height, hub B width
     - 56.430, 84.672
     - 56.430, 90.990
   * - die area (um2)
     - 58,308
     - 60,678

Without the junction, the planned bank (about 80 x 80 um at 54%) gives
almost exactly the plan's first outline of 245 x 215 um. The junction adds
about 10 um to each side. The bank's abstract is flatter (aspect 0.56), which
makes the top 320 x 190 um, 4% more die area than the planned bank for the
same hubs. A squarer bank would suit the top better.

The hubs are sized by their pin edges, not by their logic. The top's own
area (the L less the banks) is about 30,000 um2, and its cells and list
macros fill 12% of it at the floorplan and 14% after placement, which leaves
ample room for buffering.

Banks
-----

The banks are numbered as in the plan: ``u_bank0`` northwest, ``u_bank1``
northeast, ``u_bank2`` southwest and ``u_bank3`` southeast. The bank's pins
are on its north edge in R0, and hub A is north of the whole cluster, so every
bank is placed in R0. The northern banks face hub A directly. The southern
banks face the horizontal channel, and their nets reach hub A through the
vertical channel and over the northern banks on M6 and M7, which the bank's
abstract leaves free (its obstructions and pins stop at M5). Their read
payloads reach hub B along the horizontal channel. The abstract declares no
symmetry, so R0 is also the only orientation that asks nothing of it.

Hubs
----

Hub A holds the dispatch pin registers (along the notch's west edge),
steering and the alloc registers (along the northern banks' pin edges), the
retire scan and gather control, occupancy, caps and configuration, and the
eight list macros. Hub B holds the retire output register and payload rotation
under the notch's south edge, the completion and flush pin registers at the
south edge, and the issue-queue tag registers at the east edge. The junction
carries the nets between the two hubs.

The eight ``fakeregfile_32x46`` list macros stand in one row under the north
edge, in macro order, so that each thread's two macros are neighbours. Each
is in R0, with its pins (west edge, M4) toward the middle of hub A, where the
steering writes the lists and the retire scan reads them. The row's pitch is
10.368 um, which leaves a 4.3 um channel west of each macro for its 152
signal pins. The row ends 12.1 um west of the notch, which leaves a strip for
the dispatch pin registers. The macros' tops are on the core's top edge,
because a gap there left pdngen a sliver of M6 that no via could reach.

Pins
----

The pins come from one edge table, ``flow/rob_top/pins.csv``, one row per
interface. The pin script claims every signal port for exactly one row by its
name's prefix and stops on a port that no row or two rows claim.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 24 10 26

   * - prefix
     - edge
     - layers
     - span (um)
     - pins
     - order
   * - ``disp_``
     - notch west
     - M4, M6
     - 1.0 to 45.0
     - 527
     - lane
   * - ``ret_``
     - notch south
     - M5, M7
     - 1.0 to 47.5
     - 556
     - lane
   * - ``cmp_``
     - south
     - M5, M7
     - -46.0 to -12.0
     - 120
     - lane (port)
   * - ``flush_``
     - south
     - M5, M7
     - -10.0 to -2.0
     - 12
     - name
   * - ``iq_``
     - east
     - M4, M6
     - -45.0 to -2.0
     - 119
     - name
   * - ``cfg_``
     - west
     - M4, M6
     - -30.0 to -2.0
     - 68
     - name
   * - ``fe_``
     - west
     - M4, M6
     - -34.0 to -31.0
     - 8
     - name
   * - ``rst_n``, ``clk``
     - west
     - M4
     - -35.5 to -34.5, -37.0 to -36.0
     - 1, 1
     - name
   * - ``scan_``
     - west
     - M4, M6
     - -45.0 to -38.0
     - 41
     - name

A span is measured along its edge from the edge's west or south end, or back
from its other end when negative. The south edge and the notch's south edge
end at the strip, the east edge ends at the notch, and the notch's west edge
starts at the notch's corner. So the south pins end 2 um west of the strip,
the east and west pins sit beside the hubs, and no offset depends on the
bank's size.

In lane order, the bits that belong to no lane (``disp_valid``,
``disp_thread``, ``disp_ready``) come first, then lane 0 of every bus, lane 1
and so on, with lane 0 nearest the notch's corner. A bus of ``8n`` bits gives
``n`` bits to each lane, so lane ``k`` of ``disp_payload`` is bits
``64k + 63 : 64k`` and lane ``k`` of ``cmp_index`` is completion port ``k``.
The script spreads the pins evenly over every third track of the listed
layers in the span, so both layers are used in proportion to their tracks.

The notch's edges lie inside the die's bounding box. ``place_pin`` puts a pin
where it is told, on any layer and at any location, and moves it to the die's
boundary only with ``-force_to_die_boundary`` (OpenROAD documentation, Pin
Placer, ``place_pin``). The pin script gives each pin's centre on a track and
a 0.3 um deep shape on the block's side of the notch's edge, so the shape
touches the notch's obstruction and lies wholly in the L. The check reads them
back on their edges, and the global router connects them.

East strip
----------

A tenth of the outline's width along the whole east edge is kept for the
reduced outline, ``rob_top_strip``, in which the issue queue takes it. No bank
or list macro may reach into it, and every south pin and the notch's south
span end west of it. Cells are not fenced out, and after placement the strip
held 1,106 of them, all hub B logic or east pin registers (the issue-queue tag
and occupancy registers and part of the retire output register), which move
west when the strip goes. The reduced outline is the setting ``floorplan_strip_fraction 0.0`` in
``flow/rob_top/settings_strip.tcl``, read when ``TOP_VARIANT=strip``. The
derivation then gives ``W = x_notch + 48.5 um`` (287.712 um with the bank's
abstract, nine tenths of the full width), the banks and macros stay where they
were, and the east pins move to the new east edge with the same offsets. A
different pin table or an explicit outline (``floorplan_outline``) can be set
the same way.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - straps over the hubs, stopped at the macros
   * - M6
     - 0.288
     - 5.4
     - straps everywhere outside the notch, over the banks too
   * - M7
     - 0.544
     - 10.8
     - straps everywhere outside the notch, the top's supply pins
   * - M5 over list macros
     - 0.12
     - 1.536
     - macro grid, to the macros' M4 supply stripes

The banks' M5 supply pins meet the M6 straps that cross them. M2 reaches M5
through stacked vias, as in the platform's grid. The M6 to M7 vias are cut at
a 0.08 um pitch, because pdngen's default array puts the V6 cuts 34 nm apart
and the rules want 45 nm.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a placed database of either level and
the level's settings, and prints one line per check. It exits 1 on any miss
and on any input it cannot read, and a check whose own code stops on an error
fails too. It runs in a few seconds.

.. code-block:: text

   LEVEL=rob_top openroad -no_init -exit scripts/check_floorplan.tcl
   tests/cases/floorplan_bad/run.sh [database]

``CHECK_DB``, ``CHECK_SETTINGS`` and ``CHECK_SCAN_REPORT`` override the
defaults (``build/LEVEL/5_dplace.odb``, ``flow/LEVEL/settings.tcl`` and the
scan stitch's ``reports/scan_chains.txt``), and ``TOP_VARIANT`` reads the
variant's settings as the flow does.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - check
     - passes when
   * - utilization
     - the bank's floorplan is sized for 54% and its cells fill at least 52%
       of the free core, or the top's cells and list macros fill at most 60%
       of its own area
   * - channels
     - the four banks form a 2x2 cluster with channels of at most 12 um, and
       the settings ask for no more
   * - notch
     - no instance, row, strap, via or signal wire lies in the notch, and a
       placement blockage and an obstruction on each of M1 to M7 cover it
   * - pins
     - every signal port is claimed by one row of the edge table and lies on
       its edge, in its span and on its layers, with the lanes in order (at
       the bank, every signal pin is on the north edge)
   * - strip
     - the strip is a tenth of the width (full outline), and no south pin,
       bank or list macro reaches into it
   * - macros
     - every macro is placed inside the die and the core, on the
       manufacturing grid and apart from the others, the banks are in R0 or
       MY with their pins on the north edge, and the list macros are turned
       as set
   * - scan
     - the level has four chains of its own, balanced within one flop, every
       scan flop is on one, each chain is traced through the netlist from
       ``scan_in`` to ``scan_out`` (through buffers), and at the top each
       bank's ``scan_out`` reaches one ``scan_out`` port
   * - layers
     - pins and straps lie within M1 to M5 (bank) or M1 to M7 (top), and the
       bank's abstract within M1 to M5

``tests/cases/floorplan_bad`` holds settings that ask for 14 um channels and
an edge table that puts the ``iq_`` pins on the west edge. Its script runs the
check on one database three times. It expects the project's settings to pass
the channel and pin checks, the bad settings to fail both with a non-zero
exit, and a missing database to fail the inputs.

Results at full size
--------------------

The top was taken through floorplan, power grid, global placement (with the
scan swap and stitch) and detailed placement with the bank's abstract and the
flow's SDC, then globally routed as a trial. The slacks rest on the bank's
abstract, ideal clocks and estimated parasitics, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - result
   * - synthesized top
     - 22,766 cells, 3,508 um2 with the list macros (the plan estimated
       14,000 cells)
   * - outline
     - 319.680 x 189.810 um, 60,678 um2
   * - after detailed placement
     - 26,594 cells (no taps), 3,575 um2, 14.4% of the top's own area
   * - setup slack, SS
     - +2.0 ps after timing repair, -74.2 ps (TNS -424 ps, 48 endpoints)
       after detailed placement
   * - hold slack
     - +12.1 ps at SS with ideal clocks (hold is closed at FF, later)
   * - global route trial
     - 80 overflows in 75 gcells, none in the notch (M2 to M7, 25% layer
       adjustment, three congestion iterations)
   * - floorplan check
     - 9 passed, 0 failed, and the bad case 7 passed, 0 failed

The 48 setup misses after detailed placement are all in dispatch (21 alloc
payload registers, 26 list row spill and landing registers and the list
write clock gate). Legalization moved some cells by up to 32 um, about half
a bank's height, which is as far as a cell standing over a bank has to go to
reach a row. A second ``repair_timing -setup`` and ``detailed_placement`` on
the placed database brought the worst slack to +2.3 ps with no misses left.

Not yet done at the top: clock tree, detailed routing and the power and
drop analysis. The check's scan item traces the chains through buffers but
not through inverters, so a repair that puts an inverter pair on a chain
would fail it.
