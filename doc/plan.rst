Kanjiroba-ROB plan
==================

Kanjiroba-ROB is the shared reorder buffer of a four-thread SMT core. It
holds up to ``4 * ENTRIES_PER_BANK`` in-flight ops in four identical bank
partitions and keeps, for each thread, an ordered list of the entries that the
thread owns. Rename dispatches up to eight ops a cycle into free entries, the
execution clusters mark entries done by index, and retire reads the oldest
eight positions of one thread a cycle and returns their payloads in order.
Per-thread caps follow the reactive two-level scheme of *Two-Level Reorder
Buffers* (section 5.2): a thread whose oldest op waits on a last-level miss
may grow to an extended cap while few of its entries are still incomplete.

The process is ASAP7. The clock is 850 MHz (1,176 ps) at SS, 0.63 V, 100 C,
with 5% OCV, and hold is also closed at FF. What is seen at the ports is
specified in the interface document, which this plan does not repeat.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - name
   * - top level
     - ``rob_top``
   * - bank partition, hardened, four copies ``u_bank0`` to ``u_bank3``
     - ``rob_bank``
   * - reduced-outline revision of the top
     - ``rob_top_strip``, a configuration of the top
   * - clock port and SDC clock
     - ``clk``
   * - modes
     - ``func`` (850 MHz, ``scan_en`` held 0), ``shift`` (100 MHz,
       ``scan_en`` held 1)
   * - reset
     - ``rst_n``, active low, synchronous
   * - sizing constant
     - ``ENTRIES_PER_BANK`` in ``rob_pkg``, 128 (the RTL takes 96 to 128)

.. list-table:: Units, one module a file
   :header-rows: 1
   :widths: 20 80

   * - level
     - units
   * - ``rob_bank``
     - ``rob_bank_freemap`` (free bitmap, offer queues),
       ``rob_bank_entries`` (entry flops, completion decode, flush compare),
       ``rob_bank_gather`` (done and exception selection), two
       ``rob_sram_64x64``
   * - ``rob_top``
     - ``rob_dispatch`` (pin registers, steering, list writes, tags),
       ``rob_index_list`` (eight ``rob_sram_32x46``), ``rob_retire`` (scan,
       gather control, payload reorder, output), ``rob_completion``,
       ``rob_flush``, ``rob_occupancy`` (free rows, caps, fetch gate),
       ``rob_config``
   * - both
     - ``rob_clock_gate``, ``rob_pkg``

Entries, lists and the allocation rule
--------------------------------------

An entry index is 9 bits. Bits ``[1:0]`` select the bank, bit 2 the even or
odd payload macro of the bank and bits ``[8:3]`` the macro row. We call
``m = index[2:0]`` the macro number: bank ``m[1:0]``, half ``m[2]``. Each
bank holds ``ENTRIES_PER_BANK`` entries, ``ENTRIES_PER_BANK / 2`` rows in each
of its two ``fakeregfile_64x64`` macros.

Each thread owns a circular list of 256 positions in its own pair of
``fakeregfile_32x46`` macros. List row ``r = position[7:2]`` holds four
9-bit indices (bits 35:0, slot ``position[1:0]`` at bits ``9s+8:9s``); even
rows sit in the thread's first macro and odd rows in its second, at macro row
``r[5:1]``. Bits 45:36 are written zero.

The key rule is that **the op at position p always goes to payload macro
p[2:0]**. Steering rotates the dispatch lanes by ``tail[2:0]`` onto the
eight macro offers, so a group of up to eight ops takes at most one row in
each macro, and any eight consecutive positions of a thread lie in eight
different macros. Retire can then read eight payloads a cycle with one read
port per macro, whatever the group boundaries were. Because positions rotate
over the macros, their occupancy stays within a few entries of each other.
Note that list row ``r`` holds the entries of macros ``{r[0], 0..3}``, so a
list row needs no rotation at all.

Bank partition
--------------

All bank outputs come from flops, except ``read_payload``, which comes
straight from the payload macro's read port. Inputs marked *direct* are used
by the bank's logic in the cycle they arrive, because they come from flops at
the top; inputs marked *registered* are taken into a flop at the bank's edge
first. Vectors with a ``[2]`` dimension are per half, bits of half ``h`` at
``[h]``. Edges are counted from edge ``e``, at which the top's flop that
drives the input is loaded.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 12 50

   * - port
     - dir
     - width
     - use
     - behaviour
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - registered
     - ``rst_n`` comes from a reset flop at the top and is registered once
       more
   * - ``bank_id``
     - in
     - 2
     - strap
     - the bank's number, tied at the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
     - ``scan_out`` is tied low in the RTL and stitched by the flow
   * - ``alloc_offer_valid``, ``alloc_offer_row``
     - out
     - 4, 24
     - flops
     - two offered free rows per half, bit ``2h + s`` for slot ``s``;
       slot 0 is the older
   * - ``alloc_valid``
     - in
     - 2
     - direct
     - per half: write the entry at edge ``e + 1`` and pop slot 0
   * - ``alloc_row``, ``alloc_position``, ``alloc_payload``
     - in
     - 12, 16, 128
     - direct
     - per half: the row, the op's position and its payload
   * - ``alloc_thread``
     - in
     - 2
     - direct
     - thread of the group (one thread for both halves)
   * - ``cmp_valid``, ``cmp_index``, ``cmp_exception``
     - in
     - 8, 72, 32
     - registered
     - the eight completion ports, decoded at ``e + 2``
   * - ``count_completed``
     - out
     - 16
     - flops
     - per thread (4 bits each): entries that became done at the decode
       edge ``e + 2``, given at ``e + 3``
   * - ``count_stray``
     - out
     - 4
     - flops
     - completions decoded at ``e + 2`` that named a free or done entry of
       this bank, given at ``e + 3``
   * - ``flush_valid``, ``flush_thread``
     - in
     - 1, 2
     - direct
     - free every matching entry at ``e + 1``
   * - ``flush_base``, ``flush_end``, ``flush_wrap``
     - in
     - 8, 8, 1
     - direct
     - the first freed position (``p + 1``, or ``front`` when the retire
       output register holds ``p + 1``), the thread's tail before the
       flush, and ``end < base``; an entry matches when it is valid, of the
       thread, and ``base <= position < end``, or with ``flush_wrap`` set
       ``position >= base`` or ``position < end``
   * - ``count_flushed``
     - out
     - 8
     - flops
     - at ``e + 2``: entries freed by the flush that were not done; 0
       otherwise
   * - ``gather_valid``, ``gather_row``, ``gather_position``
     - in
     - 2, 12, 16
     - registered
     - per half: the entry to check and the position it must hold
   * - ``gather_thread``
     - in
     - 2
     - registered
     - thread the entries must hold
   * - ``gather_done``, ``gather_exception``
     - out
     - 2, 8
     - flops
     - at ``e + 2``, per half: entry valid, of the thread and position,
       and done; its exception code
   * - ``read_valid``, ``read_row``
     - in
     - 2, 12
     - direct
     - per half: payload macro read at ``e + 1``
   * - ``read_payload``
     - out
     - 128
     - macro
     - per half: the row read at ``e + 1``, held until the next read
   * - ``free_valid``, ``free_row``
     - in
     - 2, 12
     - direct
     - per half: free the entry at ``e + 1`` (retire transfer)

Each entry holds ``valid``, ``thread`` (2 bits), ``position`` (8), ``done``
and ``exception`` (4) in flops, and its payload in a macro row. The free
bitmap has a bit per row that is free and not in an offer queue. Each half
keeps an offer queue of two rows. A pop removes slot 0 and moves slot 1 into
it, and one row a cycle refills the queue from the bitmap by priority
encoder, clearing its bitmap bit as it enters. A freed entry sets its bitmap
bit. With a grant every cycle and free rows in the bitmap, the queue stays
full.

Requests that meet on one entry at one edge: a flush and a completion, the
flush wins and the completion is neither applied nor counted; a free and a
completion, the completion counts as stray since the op is done; a free and
an allocation or a flush cannot meet, since an allocated row is free and
freed rows are live ops outside any flush range. Two completion ports naming
one entry apply the lower-numbered port and count the rest as stray.

Top units and their signals
---------------------------

The top's units talk over these signals. Per-macro vectors are in macro
order ``m = 0..7``; ``rob_top`` connects macro ``m`` to half ``m[2]`` of bank
``m[1:0]``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - from
     - to
     - signals
   * - ``rob_dispatch``
     - banks
     - ``alloc_*`` per macro, from flops
   * - banks
     - ``rob_dispatch``
     - ``alloc_offer_*`` per macro
   * - ``rob_dispatch``
     - ``rob_index_list``
     - list write port from flops: per list macro (``2T + r[0]``) enable,
       macro row, 36-bit data and 4-bit slot mask
   * - ``rob_dispatch``
     - ``rob_retire``
     - ``written_tail[T]`` (positions below it are in the list), and the
       list write port's enable and row, to avoid reading a row being
       written
   * - ``rob_dispatch``
     - ``rob_occupancy``, ``rob_flush``
     - ``tail[T]``; allocation event (thread, ops, macros granted); groups
       in flight per thread
   * - ``rob_retire``
     - ``rob_index_list``
     - list read port: per list macro enable and row, read data after the
       edge
   * - ``rob_retire``
     - banks
     - ``gather_*``, ``read_*``, ``free_*`` per macro, from flops
   * - ``rob_retire``
     - ``rob_occupancy``, ``rob_flush``
     - ``head[T]``; retire event at each transfer (thread, ops, macros
       freed)
   * - ``rob_completion``
     - banks, ``rob_retire``
     - the completion pin registers
   * - banks
     - ``rob_completion``, ``rob_occupancy``
     - ``count_completed``, ``count_stray``, ``count_flushed``
   * - ``rob_flush``
     - banks
     - ``flush_*``, from flops
   * - ``rob_flush``
     - ``rob_dispatch``, ``rob_retire``, ``rob_occupancy``, ``rob_config``
     - the flush pin register (thread, valid) for the discard rule; the
       applied flush (thread, position, ops freed, rows freed per macro);
       an ignored-flush event
   * - ``rob_occupancy``
     - ``rob_dispatch``
     - ``disp_ready``
   * - ``rob_config``
     - ``rob_occupancy``
     - caps, threshold, margins and shares
   * - ``rob_occupancy``
     - ``rob_config``
     - per thread count, incomplete, extended-cap holder, fetch gate

``count[T]`` is not a counter of its own: it is ``(tail[T] - head[T]) mod
256``, with ``tail`` kept by dispatch (and set by an applied flush) and
``head`` by retire.

Pipelines
---------

Allocation
~~~~~~~~~~

The group is taken into the pin register at the transfer edge ``t``. In the
next cycle the top rotates it onto the macro offers: lane ``k`` goes to macro
``(tail + k)[2:0]``, with the row from slot 1 of that macro's offer if the
top granted that macro in the previous cycle and slot 0 otherwise, since the
bank only sees a grant one edge later. At edge ``t + 1`` the top loads
``alloc_*``, the ``iq_tag_*`` outputs and ``tail``; at ``t + 2`` the bank
writes the payload macro and the entry flops (valid, thread, position,
done 0, exception 0), and pops its offer. The list rows are written from
flops at edge ``t + 2``. A group at a misaligned tail touches three list
rows, two of them in the same macro, so the third row's slots stay in a
per-thread row register and are written with the slot mask at the next
edge, merged with the thread's next group if there is one. The per-thread
``written_tail`` advances only when a row write has landed.

The top keeps a count of free rows per macro. It falls at each grant and
rises three edges after the bank has freed a row, by which time the bank's
offer queue has taken it. ``disp_ready[T]`` is loaded from this count, the
caps and ``count[T]``, so that a group taken at any edge finds a valid offer
in every macro it needs. Its next value is computed twice, for a transfer at
this edge and for none, and ``disp_valid`` and ``disp_thread`` pick between
the two at the end of the path. This is the one place where a dispatch input
acts before its pin register, and we accept it because a registered ready
cannot otherwise tell whether a group is being taken at the same edge: a
thread with room for exactly one more group would see its ready toggle. An
RTL assertion checks that every granted offer is valid.

Completion
~~~~~~~~~~

The eight ports are registered at the south pins (edge ``u``), broadcast to
all banks and registered there (``u + 1``). Each bank decodes the ports whose
index names it, sets done and the exception code (``u + 2``), and reports per
thread how many of its entries became done, so that the top keeps
``incomplete[T]``.

The bank counts by entry, not by port. Each entry that a completion marks done
keeps a bit for one cycle, and the bits are added up per thread behind that
register (``u + 3``), less any entry that the flush compare freed at the
decode edge. Counting by port would need each port to look its entry's thread
up among all 128 entries. Those eight selections met in the middle of the
core, and the first routing runs recorded in ``runs/`` could not wire them on
M1 to M5. Counting by entry cut the global router's wire length on the placed
bank from 333 to 237 mm, and its overflow at the placement's layer shares from
5,100 gcells to one.

Flush
~~~~~

The flush is registered at the pins (edge ``f``). In the next cycle the top
checks the range against ``head``, ``tail`` and any flush of the cycle before,
sets ``tail[T] = p + 1``, and loads ``flush_*`` to the banks (``f + 1``).
Retire keeps, per thread, ``front``: the first position that is neither
transferred nor in the output register. The freed window starts at ``p + 1``
or at ``front``, whichever is younger, so a group held on ``ret_*`` is never
freed. In the pin register cycle the flush also cancels the thread's
committed groups that have not reached the output register, and the scan
restarts at ``front``; those ops are rescanned if the flush keeps them. The
banks compare every entry and free the matches (``f + 2``), and report the
freed entries that were not done (``f + 3``). The top registers the four
banks' counts as they arrive and corrects ``incomplete[T]`` at ``f + 5``.
Completions, which the banks report at ``u + 3``, are counted at ``u + 5`` in
the same way. ``count[T]`` is right from ``f + 1``, within the five cycles
allowed.

Retire
~~~~~~

One thread is scanned each cycle, round robin among threads that have
visible work (positions below ``written_tail``, not at the retire stop, not
asleep). A scan reads the two list rows that hold the scan position and the
next row, which is eight positions when the position is a multiple of four
and fewer otherwise, so the next scan is aligned. It sends each bank the rows
of its lanes with the thread and positions they must hold. The banks return
done and exception bits, and the top commits the longest run of consecutive
done ops from the scan position, ending at and including the first op with a
nonzero exception code. The payload macros are read at the next edge and the
lanes are rotated back into order into the output register.

To retire eight a cycle from one thread the scan runs ahead: it scans the
next eight positions in the next cycle without waiting for the commit. If a
scan commits fewer than it covered, younger scans of that thread in flight are
cancelled and the scan restarts from the first position not committed. A
thread whose last scan committed nothing because its first op was not done
sleeps until a completion names that op's entry (the check also covers
completions taken while the scan was in flight) or a flush of it is applied.
When an op with an exception is committed, its position becomes the thread's
retire stop. An applied flush older than the exception op releases it, and so
does one at the exception op that transfers after that op was first shown on
``ret_*``. A younger (wrong-path) flush never does, because the core's own
flush for the exception is still to come.

``ret_ready`` acts in its own cycle: it drives the enable of the output
register's clock gate directly, and only a registered copy goes further. If
the output register cannot load, the group behind it is dropped, and the
thread's scan restarts from the first position not transferred. Entries are
freed, ``head`` advances and ``count`` falls when the group transfers.

Caps and fetch gate
~~~~~~~~~~~~~~~~~~~

``rob_occupancy`` keeps ``incomplete[T]``, the extended-cap holder and the
fetch gates, and loads ``disp_ready``. The rules are those of the interface
document.

The ready checks and the grant count the group in the pin register
differently. The pool and cap checks of ``disp_ready`` count it whenever it
is valid (``group_pending_valid``), even when the flush in the pin register
discards it. That holds ``disp_ready`` low for one extra edge at most, and it
keeps the flush pin registers, which sit at the south edge, out of a path
that ends at the notch. The grant's test of the normal cap (``over_normal``)
and the incomplete count that the holder compares with the threshold must
count exactly the ops taken. They leave out a group transferring at this
edge, whose size is not known yet, and count a group in the pin register
only when it goes ahead (``group_pending_kept``), with its real size. Both
feed registers, so the flush pin registers reach only ``held_by_normal_q``
and ``holder_q``. ``scripts/ready_path.tcl`` checks on the synthesized top
that no path leads from the flush pin registers to ``disp_ready``.

Reset
-----

``rst_n`` is taken into a reset flop at the top, which drives the top's units
and the banks' ``rst_n`` pins; each bank registers it once more. The port
readies and output valids are also cleared straight from ``rst_n``. The
readies rise only once the reset counter shows every unit behind them out of
reset, and every transfer is qualified by ``rst_n`` sampled high.

Floorplan
---------

Bank floorplan
~~~~~~~~~~~~~~

The bank is sized from its synthesized netlist. Its standard cells and its two
``fakeregfile_64x64`` payload macros (8.36 x 28.0 um each) are to fill 54% of
the core at the floorplan, which leaves room for the buffers and resizing that
placement adds. The core is drawn at an aspect of 0.75 (height over width),
its width in whole sites and its height in pairs of rows so that both rails
end alike. The die adds a margin of 1.08 um on every side.

.. code-block:: text

   A      = (A_cells + 2 * A_macro) / 0.54
   W_core = sqrt(A / 0.75), rounded up to 0.054 um
   H_core = A / W_core, rounded up to 0.54 um
   die    = (W_core + 2.16) x (H_core + 2.16)

With ``ENTRIES_PER_BANK`` at 128, the bank's floorplan run recorded in
``runs/`` starts from 2,895.4 um2 of cells and 468.2 um2 of macros. That gives
``A`` = 6,228.9 um2, a core of 91.152 x 68.580 um and a die of 93.312 x
70.740 um, which is also the size of the abstract that the top reads.

The payload macros stand in the two north corners of the core, half 0's in
the northwest corner in R180 and half 1's in the northeast corner in MX. In R0
a macro's signal pins are an M4 column on its west edge with the read data at
its south end, so both orientations turn the pin column toward the logic
between the macros and the read data toward the bank's pin edge. Each macro
is lowered from the core's top edge just far enough for its M4 pins to land
on M4 tracks (offset 0.012 um, pitch 0.048 um), which puts both at
y = 41.624 um.

Every signal pin is on the north edge, on M5, with a 0.024 x 0.24 um shape.
Pins use only the M5 tracks that the supply straps and their clearance leave
free, and each pin has at least two free tracks to itself. The payload bits
of each half take an 18 um segment that starts 0.5 um from their macro's pin
column. The other groups share the middle of the edge from west to east, one
pin slot apart. The bank's floorplan run placed all 559 pins.

.. list-table:: Bank pins, west to east
   :header-rows: 1
   :widths: 16 70 14

   * - segment
     - ports
     - pins
   * - west, 18 um
     - ``read_payload[63:0]``, ``alloc_payload[63:0]``
     - 128
   * - middle
     - ``alloc_offer_valid``, ``alloc_offer_row``, ``alloc_valid``,
       ``alloc_row``, ``alloc_position``, ``alloc_thread``
     - 60
   * - middle
     - ``flush_valid``, ``flush_thread``, ``flush_base``, ``flush_end``,
       ``flush_wrap``
     - 20
   * - middle
     - ``cmp_valid``, ``cmp_index``, ``cmp_exception``
     - 112
   * - middle
     - ``clk``
     - 1
   * - middle
     - ``rst_n``, ``bank_id``
     - 3
   * - middle
     - ``count_completed``, ``count_stray``, ``count_flushed``
     - 28
   * - middle
     - ``gather_valid``, ``gather_row``, ``gather_position``,
       ``gather_thread``, ``gather_done``, ``gather_exception``
     - 42
   * - middle
     - ``free_valid``, ``free_row``
     - 14
   * - middle
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 9
   * - middle
     - ``read_valid``, ``read_row``
     - 14
   * - east, 18 um
     - ``read_payload[127:64]``, ``alloc_payload[127:64]``
     - 128

Taps (``TAPCELL_ASAP7_75t_L``) are placed every 25 um along the rows, with the
same cell as the endcap at each row's ends, and the rows stop 2.16 um from the
macros. The macros touch the core's north and side edges, so no short rows
are left beside them.

Top floorplan
~~~~~~~~~~~~~

``rob_top`` is an L-shaped block. The four hardened banks stand in a 2x2
cluster in the southwest corner, hub A is a band above the cluster and hub B a
band east of it, and the rename block fills the notch in the northeast corner.
The dispatch pins leave the top on the notch's west edge and the retire pins
on its south edge, so rename sees both buses on the two sides of one corner.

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

Every size follows from two inputs, the bank's abstract and the pin table, and
the floorplan script derives them at every run. When the bank's size changes,
the outline, the notch and the pins move with it.

OpenROAD dies are rectangles, so the die is the bounding box of the L. The
notch is kept free of cells, wires and grid in four ways:

* A hard placement blockage covers the notch.
* A routing obstruction covers it on each of M1 to M7.
* The core is drawn as the L itself (``initialize_floorplan`` accepts a
  polygon core) and held off the notch by the same margins as off the die's
  edges, 1.296 um in x and 1.08 um in y, so no row and no rail along a row's
  edge reaches into it.
* pdngen trims its straps at the obstructions, so no strap or via of the grid
  crosses the notch.

Beside the notch, a strip of 0.144 um is obstructed on the layers that run
along each edge (M1, M3, M5 and M7 on the west edge, M2, M4 and M6 on the
south edge). The router otherwise put vias on the last track beside the
notch, and their enclosures on the crossing layer came within 72 nm of the
obstruction, which wide metal does not allow (``runs/top_route.rst``). The
pins cross the edge on the other layers and keep 0.156 um of their 0.3 um
outside the strip.

The margin at the notch is needed. A first try with the core's corner exactly
on the notch lost the rails of the row below the notch (its VSS rail straddles
the row's edge and was trimmed away), and the grid check then found that row's
taps cut off.

``u_bank0`` stands northwest, ``u_bank1`` northeast, ``u_bank2`` southwest
and ``u_bank3`` southeast. Every bank is
placed in R0, which turns its pin edge north toward hub A. The northern banks
face hub A directly. The southern banks face the horizontal channel, and their
nets reach hub A through the vertical channel and over the northern banks on
M6 and M7, which the abstract leaves free (its pins and obstructions stop at
M5). Their read payloads reach hub B along the horizontal channel. The
abstract declares no symmetry, so R0 is also the only orientation that asks
nothing of it. A bank's origin is snapped to 0.432 um in x, the least common
multiple of the 0.054 um site and the 0.048 um M5 pitch, which keeps the
abstract's M5 pins and straps on the top's tracks, and to a row in y. The
channels are asked for at 10 um, come out a little wider after the snap, and
must stay at or below 12 um.

Hub A holds the dispatch pin registers (along the notch's west edge), steering
and the alloc registers (along the northern banks' pin edges), the retire scan
and gather control, occupancy, caps and configuration, and the eight list
macros. Hub B holds the retire output register and payload rotation under the
notch's south edge, the completion and flush pin registers at the south edge,
and the issue-queue tag registers at the east edge. The hubs are sized by
their pin edges rather than by their logic.

The notch's inner corner stands 10 um beyond the cluster's northeast corner in
x and in y. The square between them, the junction, joins hub A to hub B on
every layer. Without it the hubs touch only at a point, and every net between
them has to cross ``u_bank1`` on M6 and M7. The junction was sized with an
earlier, flatter abstract of the bank (108.6 x 61.0 um), by global routing
after detailed placement with three congestion iterations. We have not
repeated the study with the current abstract.

.. list-table:: Junction study, earlier bank abstract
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

The eight ``fakeregfile_32x46`` list macros (6.08 x 16.8 um) stand in one row
under the north edge, in macro order, so that each thread's two macros are
neighbours. Each is in R0, with its pins (west edge, M4) toward the middle of
hub A, where the steering writes the lists and the retire scan reads them. The
row's pitch is 10.368 um, which leaves a 4.3 um channel west of each macro
for its 152 signal pins. The row ends 12.096 um west of the notch, which
leaves room for the dispatch pin registers. The macros' tops are on the
core's top edge, because a gap there left pdngen a sliver of M6 that no via
could reach.

The notch's two edges are set by the pins they carry. A pin on every third
track is 0.144 um from the next on M4 or M5 (pitch 0.048 um) and 0.192 um
from the next on M6 or M7 (pitch 0.064 um), which gives 1/0.144 + 1/0.192 =
12.15 pins per um on two layers. Each span keeps 1 um from the corners.

* Dispatch, 527 pins on M4 and M6, needs 43.4 um. The pins are placed from
  1.0 to 45.0 um above the notch's corner, so the notch is at least 46.0 um
  tall.
* Retire, 556 pins on M5 and M7, needs 45.8 um. The pins are placed from 1.0
  to 47.5 um east of the corner, so the notch's south edge runs at least
  48.5 um west of the strip.

With ``w`` x ``h`` the bank's abstract and ``ceil(v, g)`` the value ``v``
rounded up to a multiple of ``g``, the outline follows. The first column and
row of banks sit at the margins (1.296 um and 1.08 um), which are already on
their grids.

.. code-block:: text

   x1 = ceil(1.296 + w + 10, 0.432)     y1 = ceil(1.08 + h + 10, 0.27)
   xc = x1 + w                          yc = y1 + h
   xn = ceil(xc + 10, 0.432)            yn = ceil(yc + 10, 0.27)
   H  = ceil(yn + 45.0 + 1.0, 0.27)
   W  = ceil((xn + 47.5 + 1.0) / 0.9, 0.432)

Here ``(x1, y1)`` is the origin of the second column and row of banks,
``(xc, yc)`` the cluster's northeast corner, ``(xn, yn)`` the notch's inner
corner and ``W`` x ``H`` the die. The east strip takes ``0.1 W``. With the
current abstract the formulas give the figures below, and the top's
floorplan run recorded in ``runs/`` reports the same.

.. list-table:: Top outline from the current bank abstract, in um
   :header-rows: 1
   :widths: 44 28 28

   * - quantity
     - formula
     - value
   * - bank
     - ``w`` x ``h``
     - 93.312 x 70.740
   * - second column and row
     - ``x1``, ``y1``
     - 104.976, 82.080
   * - channels
     - ``x1 - 1.296 - w``, ``y1 - 1.08 - h``
     - 10.368, 10.260
   * - cluster's northeast corner
     - ``xc``, ``yc``
     - 198.288, 152.820
   * - notch's inner corner
     - ``xn``, ``yn``
     - 208.656, 163.080
   * - outline
     - ``W`` x ``H``
     - 285.984 x 209.250
   * - notch's west edge
     - ``H - yn``
     - 46.170
   * - notch's south edge, west of the strip
     - ``0.9 W - xn``
     - 48.730
   * - east strip
     - ``0.1 W``
     - 28.598
   * - hub A height, hub B width
     - ``H - yc``, ``W - xc``
     - 56.430, 87.696
   * - die area (um2)
     - ``W H``
     - 59,842
   * - top's own area, the L less the banks (um2)
     -
     - 29,868

The top's cells and list macros fill 12.8% of its own area at the floorplan
and 14.8% after detailed placement, which leaves ample room for buffering.

A tenth of the outline's width along the whole east edge is kept for the
reduced outline, ``rob_top_strip``, in which the issue queue takes it. No bank
or list macro may reach into it, and every south pin and the notch's south
span end west of it. Cells are not fenced out, so hub B logic and east pin
registers may be placed in the strip and move west when it goes.

The reduced outline is set in ``flow/rob_top/settings_strip.tcl``, which the
floorplan and grid scripts read after the top's settings when
``TOP_VARIANT=strip``. It keeps the base outline less its east tenth, 256.608
x 209.250 um (53,695 um2 of bounding box), with no strip of its own. The
derivation would give ``W = ceil(xn + 48.5, 0.432)``, the same 256.608 um with
the current abstract. ``make rob_top_strip-STAGE`` places and routes the base
top's netlist again in a build folder of its own. The banks and macros stay
where they were, the notch runs to the new east edge, and the ``iq_`` pins
move 28.512 um west with the same offsets and order. No notch pin lies in
the base's strip, so every other pin keeps its place and layer.
``scripts/compare_pins.py`` compares the two outlines' pin files
(``make compare-pins``) and fails on any other pin that moved, on a pin that
one side lacks and on a moved pin out of order.

Top pins
~~~~~~~~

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
touches the notch's obstruction and lies wholly in the L. The floorplan check
reads them back on their edges, and the global router connects them.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.tcl`` reads a placed database of either level and
the level's settings, and prints one line per check. It exits 1 on any miss
and on any input it cannot read, and a check whose own code stops on an error
fails too.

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
     - the strip is a tenth of the width (full outline) or the outline is the
       base's less its strip (reduced outline), and no south pin,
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
an edge table that puts the ``iq_`` pins on the west edge. Its script expects
the project's settings to pass the channel and pin checks, the bad settings to
fail both with a non-zero exit, a retire pin moved into the strip and the full
outline checked as the reduced one to fail the strip check, and a missing
database to fail the inputs. ``tests/cases/pin_compare_bad`` shifts ``clk``
by one track and swaps two ``iq_`` pins in the reduced outline's pin file, and
expects the pin comparison to name all three.

Power grid
----------

Bank grid
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 52

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12, pairs 0.072 apart
     - 5.4
     - straps over the whole core, the bank's supply pins
   * - M4, M5 at the macros
     - the macros' own
     -
     - the payload macros' M4 supply stripes, joined to the M5 straps that
       cross them

The rails reach M5 through stacked vias. The bank has no M4 straps over its
rows. Each one cuts the M2 to M5 via stacks of the rails beside it, and
pdngen cannot repair those channels (PDN-0179). The bank's supply pins are
its M5 straps, so the top reaches them from M6.

Top grid
~~~~~~~~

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
through stacked vias, as in the platform's grid. The banks' macro grid keeps
the core straps one rail pitch short of the rows' halo on the north and south
sides, so that the rail of the row beside each bank gets its vias. With the
full halo that rail was joined only in the channels at its ends. The M6 to M7 vias are cut at
a 0.08 um pitch, because pdngen's default array puts the V6 cuts 34 nm apart
and the rules want 45 nm.

The M7 straps under the notch's south edge end 0.372 um short of the retire
pins, which reach 0.3 um into the core. Ended closer, a strap's corner broke
the wide-metal spacing to the via of a pin beside it. The cut is made by the
ECO on the routed database, together with the supply pin shapes drawn on those
straps, because the same cut in the grid stage changed the base's global
routes and their setup repair crashed inside OpenSTA.

IR drop
~~~~~~~

The static drop on each rail may reach 3% of the supply. The top's grid takes
2% of it and the bank's grid 1%, so a cell inside a bank, fed through both
grids, sees at most the full 3%. The analysis counts each payload and
list macro as 2 mW. Sign-off's analysis of the release build gives the bank
0.89% on VDD and 0.77% on VSS, and the top 1.82% on VDD and 1.78% on VSS
(``runs/signoff.rst``, fourth pass). In the third pass the top's VSS drop
was 11.2%, on the rail just below the upper banks, which had no via between
the channels (see the halo above).

Clocking
--------

The block has one clock, ``clk``, at 850 MHz (1,176 ps) in functional mode and
100 MHz (10,000 ps) in scan shift. There are no asynchronous domains and no
generated clocks, and ``rst_n`` is synchronous.

Every clock gate is an ``ICGx1_ASAP7_75t_L`` behind ``rob_clock_gate``, with
its test enable on ``scan_en``, so every gate passes the clock during shift.
The synthesized bank holds 267 gates: two per entry (one for thread and
position, loaded at allocation, and one for done and exception), one for
each completion port's input register, and one each for the gather input
registers, the flush registers and the completion decode registers. The
synthesized top holds 10: the dispatch pin register, the list write
registers, the alloc and tag registers, and seven in the retire pipeline (the
gather, wait, commit, read and payload stages, the output register and the
retire event). ``ret_ready`` drives the enable of the output register's gate
in its own cycle (see Retire).

Each bank has its own tree, from its ``clk`` pin to its flops, clock gates and
payload macros. The payload macros' clock pins come off the net before the
tree builder runs, since it would give them a tree of their own clocked well
ahead of the registers, and each then gets a buffer beside the nearest leaf of
the register tree. After the tree, delay buffers come off the free registers'
chain while those are later than the gated ones, and each gate's clock pin
moves up its own path to the net that brings its registers nearest the free
ones. The abstract writes the bank's mean insertion delay beside each Liberty
view: 253.8 ps at SS, 189.0 ps at TT and 152.1 ps at FF on the routed bank
(``runs/bank_route.rst``, flush window as base, end and wrap).

The views are written one corner a session, from the routed bank and its
SPEF. ``write_timing_model`` gives each input check a single value taken at
sharp edges and without the derates, which hid a 1.3 ns edge at a bank pin
and the bank's own 5% from the top. So the flow reads each input's setup and
hold back with the SDC's derates, at clock edges of 10 to 40 ps and data
edges of 10 to 1,280 ps, writes them as tables, and gives every input pin the
cells' 320 ps transition limit (``runs/bank_views.rst``).

The top's tree drives its own registers, the eight list macros and the four
banks' ``clk`` pins, in these steps (``flow/cts.tcl`` and
``flow/rob_top/clock.tcl``):

#. The banks' and list macros' clock pins come off the net.
#. A clock gate whose registers spread over more than 60 um gets a copy for
   each 60 um group of them, with the same clock, enable and test enable. The
   retire gates reach registers beside all four banks, and the tree builder
   otherwise hangs such registers on leaf nets up to 180 um long.
#. The tree builder builds the tree, with leaf clusters of at most 16 sinks
   within 30 um.
#. A ``BUFx16f`` beside the ``clk`` pin drives the wire to the root, which the
   port's driving cell would otherwise see (68 fF and 290 ps of slew at SS).
#. Each list macro gets a buffer beside the nearest leaf, and each bank a
   ``BUFx24`` beside its clock pin.
#. Gated and free registers are balanced as in the bank, and leaf drivers are
   sized up or split while a register sees more than 80 ps of slew at SS (the
   limit is 60 ps at TT).
#. The input budgets count from a register at the mean arrival. A register at
   an input pin shares little of its clock path with that one, so the 5%
   derates cost it about a tenth of its latency in hold. The gates and leaf
   drivers whose registers are mostly port registers therefore hang from the
   ungated tree net that brings those registers nearest 93% of the mean
   arrival (input registers) or the mean (output registers), within 60 um.
   At a mean of 489 ps, 93% is 34 ps early, which keeps the input registers
   25 ps inside the port window of 5% of the period. The list macros' write
   pins need 50 ps of hold, so their buffers move up to 85%.
#. Each bank's driver stays on the root net and gets a chain of ``BUFx4``
   delay buffers after it, beside the bank's pin, until the bank's registers
   (the pin's arrival plus the bank's insertion delay) come within half a
   buffer of the top's mean. The size of the buffer at the pin does the rest.
   Each round is measured after the new cells are legalized and their wires
   estimated again.

Once global routing has laid the tree, its arrivals come within about 10 ps
of the routed ones, while the placement estimate is 40 to 45 ps short. So
the port registers and the banks' chains are aimed again on the first global
routes (``flow/rob_top/groute_steps.tcl``), before any repair.

The clock nets are estimated as M5 wires up to global routing. At the top
they are routed on M6 and M7 only. The upper tree buffers are placed on the
first rows above the upper banks, where the banks' pin connections fill M4
and M5, and with M4 allowed the root net of the register tree was routed
216 um long for a 70 um span, which added about 100 ps of latency unevenly
(``runs/top_route.rst``, fourth pass).

Scan
----

Both levels carry full scan. Synthesis maps every flop to
``DFFHQNx1_ASAP7_75t_L``, and after global placement the flow swaps each one
for its ``SDFH`` twin of the same drive and threshold, keeping its name and
nets, with ``SE`` on ``scan_en``. The macros' contents are not on a chain.

The scan flops are then stitched by location into balanced chains. A level's
own chains are the ``scan_out`` bits that its RTL ties low. The flops are
sorted from west to east into one stripe a chain, and each chain runs down the
west half of its stripe and up the east half, in bands of 1.08 um. After the
stitch ``scan_en`` and the other nets with more than 32 sinks get buffer trees
of fanout 16 by location.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - level
     - chains
     - flops
   * - ``rob_bank``
     - 4
     - 2,690, in chains of 673, 673, 672 and 672 (the bank's placement run
       recorded in ``runs/``)
   * - ``rob_top``, own
     - 4
     - 3,984, in four chains of 996 (the top's placement run recorded in
       ``runs/``)
   * - ``rob_top``, passed through
     - 16
     - the four banks' chains, wired straight from the top's ports

``rob_pkg`` sets ``SCAN_CHAINS_BANK`` and ``SCAN_CHAINS_TOP`` to 4, so the top
has 20 ``scan_in`` and 20 ``scan_out`` ports. Bits 3 to 0 are the top's own
chains, and bits ``4b + 7`` to ``4b + 4`` are the chains of ``u_bank<b>``.

Each link runs from a flop's ``QN`` to the next flop's ``SI``, so the shift
data is inverted at every flop. A bit shifted in at ``scan_in`` reaches
position ``p`` inverted ``p`` times, and the register at position ``p``
reaches ``scan_out`` inverted ``length - p`` times. At the top the chains are ordered
again once the clock tree is built (``flow/rob_top/scan_order.tcl``). Each
chain keeps its flops, but visits its leaf clock nets from late to early where
the distance allows, at 3 um of wire for each ps by which the next leaf net
comes later, so that few links run from an early register to a later one.
Every such link is a hold path in shift mode, and the order by location alone
made 515 of them more than 10 ps late on the fifth pass (``runs/``, top clock
record). The stitch, and at the top the new order, write
``reports/scan_chains.txt`` with one line per flop (chain, position,
instance, and these two inversion parities), which the test patterns must
follow. The floorplan check traces each chain through buffers but
not through inverters, so a repair that puts an inverter pair on a chain
would fail it.

Timing budgets
--------------

Both levels are timed with the one clock ``clk``. Each level has three
constraint files in ``constraints/rob_top`` and ``constraints/rob_bank``.
Sign-off times ``func.sdc`` and ``shift.sdc`` as its two modes, and the
placement, clock tree and repair steps read ``flow.sdc``. Times are in ps and
loads in fF, the units of the ASAP7 Liberty files.

Modes and exceptions
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 46

   * - file
     - period
     - ``scan_en``
     - used for
   * - ``func.sdc``
     - 1,176 (850 MHz)
     - held at 0
     - functional sign-off
   * - ``shift.sdc``
     - 10,000 (100 MHz)
     - free; the scan flops' enables held at 1
     - scan shift sign-off
   * - ``flow.sdc``
     - 1,176
     - free
     - placement, tree and repair

The only exception is case analysis for the mode. There is no false path,
multicycle path, disabled arc or clock group in any file, and ``flow.sdc``
has no exception at all. In ``func.sdc`` the core holds ``scan_en`` low, which
times every flop's functional input and every clock gate's own enable and
leaves the shift paths to the shift mode. In silicon ``scan_en`` stays high
for the whole shift, so every flop takes its scan input and every clock gate
passes the clock. ``shift.sdc`` holds the scan flops' own enables at 1 rather
than the port, because OpenSTA passes no clock through an ``ICGx*`` cell whose
test enable is held at 1, and the registers behind the gates would then
launch and capture nothing. The port keeps the scan ports' budget and still
reaches the gates' test enables and the macros' enables. Capture cycles run
through the functional paths at no more than 850 MHz, which ``func`` already
times.

``flow.sdc`` is ``func.sdc`` with ``scan_en`` left free. The repair steps then
see the shift paths (a flop's output to the next flop's scan input) and fix
their hold together with the functional paths, since hold does not depend on
the period.

Every file sets a setup uncertainty of 35 ps and a hold uncertainty of 8 ps.
Every input, the clock included, is driven by a ``BUFx4_ASAP7_75t_R``, and
every output drives 10 fF. Cells and nets are derated by 5% early and late
for OCV. The payload and list macros (``fakeregfile_64x64`` at the bank,
``fakeregfile_32x46`` at the top) have only a typical view, so they take the
kit's own corner spread in its place. The kit's ``DFFHQNx1_ASAP7_75t_L``
clock-to-output (rise, first table row) is 51.7 ps at SS, 37.0 ps at TT and
28.1 ps at FF, 1.40 and 0.76 times typical, and the block's own clock
insertion scales by less (1.27 and 0.85 at the top, 1.34 and 0.80 at the
bank). Its D-pin checks spread wider: setup 1.68 times typical at SS, and
hold 1.87 at SS and 1.07 at FF. With the 5% on top, and at least 10% off
typical on each side, the macros take these figures:

.. list-table:: Macro derates
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - arcs, late
     - arcs, early
     - setup check
     - hold check
   * - SS
     - 1.47
     - 0.90
     - 1.76
     - 1.96
   * - TT
     - 1.10
     - 0.90
     - 1.10
     - 1.10
   * - FF
     - 1.10
     - 0.72
     - 1.10
     - 1.12
   * - SS and FF together
     - 1.47
     - 0.72
     - 1.76
     - 1.12

A 218 ps read then counts as 320 ps late at SS and 157 ps early at FF. A
session of one corner names it in ``SIGNOFF_CORNER``, as sign-off does. The
flow's repair sessions time SS and FF together, repair setup at SS and hold
at FF, and take the last row. Every figure through a macro still rests on its typical view and is an
estimate.

The bank's own views at the top come for SS, TT and FF and take the common
5%. ``write_timing_model`` leaves derates out of the views, so that 5% is
applied once. It would also leave out the payload macros' derate on the read
path, so the abstract moves each clock-to-output arc by the difference
between the bank's derated late arrival and the undarated one, divided by the
top's 1.05. The early side of ``read_payload`` then stays later than the
macros' early derate gives, and flat timing holds hold across both levels.

Top budgets
~~~~~~~~~~~

A port's delay is the part of the cycle spent outside the level, counted from
the mean clock arrival at the registers. Each file takes this reference from
the sign-off's ``at_mean_arrival clk`` once the clock, drivers, loads, derates
and case analysis are set. Before the clock tree is built this is the ideal
clock. After it, the delay refers to the register nearest the mean latency,
so the budget follows the tree. The flow must therefore read ``flow.sdc``
again once the tree is built, with ``::clock_tree_built`` set to 1. Every
minimum delay is 0 at both levels.

The top's budgets are the specification's. In ``shift.sdc`` the functional
ports keep them in ps, because the logic around the block does not slow down
with the test clock. In ``func.sdc`` and ``flow.sdc`` the scan ports take the
same 30% share of the period that they have in shift. In ``flow.sdc``
``scan_en`` has no at-speed requirement, since it switches only at the test
clock, and gets the whole cycle (0 ps).

.. list-table:: Top maximum delays
   :header-rows: 1
   :widths: 18 34 30 9 9

   * - interface
     - inputs
     - outputs
     - in
     - out
   * - rename
     - ``disp_valid``, ``disp_thread``, ``disp_lane_valid``,
       ``disp_payload``, ``ret_ready``
     - ``disp_ready``, ``ret_*``
     - 420
     - 470
   * - issue queue
     - ``iq_occupancy``
     - ``iq_tag_*``
     - 470
     - 470
   * - execution clusters
     - ``cmp_*``, ``flush_valid``, ``flush_thread``, ``flush_position``
     - ``cmp_ready``, ``flush_ready``
     - 590
     - 590
   * - front end
     - ``fe_llc_wait``
     - ``fe_fetch_gate``
     - 640
     - 640
   * - configuration and reset
     - ``cfg_req_valid``, ``cfg_req_data``, ``cfg_rsp_ready``, ``rst_n``
     - ``cfg_req_ready``, ``cfg_rsp_valid``, ``cfg_rsp_data``
     - 530
     - 530
   * - scan, func and flow
     - ``scan_in``
     - ``scan_out``
     - 350
     - 350
   * - scan, shift
     - ``scan_in``
     - ``scan_out``
     - 3,000
     - 3,000

Note that ``ret_ready`` drives the enable of the retire output register's
clock gate in its own cycle. Its 420 ps is therefore checked against the
gate's clock pin, which the tree reaches before the registers.

Bank budgets
~~~~~~~~~~~~

A bank port's delay is the part of the cycle taken outside the bank: the
top's flop, the top's logic and the wire across the channel. No top port
reaches a bank pin within a cycle, since every top input is registered at the
pins and every top output comes from a flop. A trace of the synthesized top
finds only ``clk``, ``scan_en`` and ``scan_in`` reaching bank pins without a
flop. The bank's budgets therefore follow from the top's internal paths (see
Bank partition and Pipelines). Scan is the one case where the top's port
budgets carry over, because the bank's scan ports are wired straight to the
top's.

We estimated the top's side from a few measurements at SS. A flop and 250 um
of buffered M4 wire (the platform's RC values) take 224 ps, and a flop and
500 um take 389 ps. A logic level takes about 40 ps, since the XOR and
majority stages of the synthesized bank run at 35 to 46 ps. The 5% derate is
added to these. The bank's side is measured on its synthesized netlist with
ideal clocks and no wires, so it will grow by the bank's own wiring and
buffering. In each row the top's estimate, the bank's need, both margins and
the 35 ps of uncertainty add up to the 1,176 ps period.

.. list-table:: Bank budgets in functional mode
   :header-rows: 1
   :widths: 14 22 9 9 9 9 9 9

   * - class
     - ports
     - delay
     - top's estimate
     - top's margin
     - bank's budget
     - bank at synthesis
     - bank's margin
   * - direct inputs
     - ``alloc_valid``, ``alloc_row``, ``alloc_position``,
       ``alloc_payload``, ``alloc_thread``, ``flush_*``, ``read_valid``,
       ``read_row``, ``free_*``
     - 300
     - 235
     - 65
     - 841
     - 628
     - 213
   * - registered inputs
     - ``cmp_*``, ``gather_valid``, ``gather_row``, ``gather_position``,
       ``gather_thread``, ``rst_n``
     - 750
     - 450
     - 300
     - 391
     - 66
     - 325
   * - outputs from flops
     - ``alloc_offer_*``, ``count_*``, ``gather_done``,
       ``gather_exception``
     - 850
     - 600
     - 250
     - 291
     - 133
     - 158
   * - payload read
     - ``read_payload``
     - 600
     - 360
     - 240
     - 541
     - 240
     - 301

The rows are worked out as follows.

Direct inputs
   The bank uses them in the cycle they arrive. The top drives them from
   flops, but they cross up to 250 um of the top (235 ps with the derate).
   The bank's longest path is the flush compare, where every entry checks
   its position against ``flush_base`` and ``flush_end`` and clears its
   valid flop.

Registered inputs
   The top's completion pin registers broadcast to all four banks, and the
   gather registers of ``rob_retire`` feed them all too. We allow 500 um and
   a four-way branch (about 40 ps) for this. At the bank they meet only the
   input flops and the clock gates that those flops sit behind. ``rst_n``
   comes from the top's reset flop, which drives every bank, and is
   registered at the bank like these.

Outputs from flops
   The offers feed the top's steering and come back as grants within the
   same cycle, so the bank keeps only what a flop and an output buffer need.
   The top's longest consumer is the retire commit. It takes 250 um back
   (170 ps), about ten levels to put the done bits in position order, find
   the first lane that is not done or has an exception and pick the read
   rows (400 ps), and the flop's setup (30 ps). The offers need about five
   levels and the counts about eight, so both fit within the same budget.

Payload read
   ``read_payload`` comes straight from the payload macro, 240 ps after its
   clock with the 10% derate that the budgets were set with. The corner
   derates now in the constraints make it 320 ps at SS, which takes 80 ps of
   the row's bank margin. At the top it crosses 250 um (170 ps), is
   rotated into lane order (three levels, 120 ps) and buffered to the output
   register's 512 loads (40 ps), and meets that register's setup (30 ps).

The bank's scan ports get the top's scan budget plus up to 400 ps of the
top's wiring between its scan pins and the bank. That gives 750 ps in
``func.sdc`` and ``flow.sdc`` and 3,400 ps in ``shift.sdc``. In ``flow.sdc``,
``scan_en`` gets 400 ps at the bank, which leaves room for the top's own
``scan_en`` tree. The minimum delay of 0 is pessimistic for a bank input
driven by a top flop by that flop's clock-to-output, and the bank repairs the
few hold paths it leaves (the payload macros' address pins miss by about
50 ps before placement).

``bank_id`` is a strap tied at the top. It is timed like a flop output, with
an input delay of 50 ps, rather than excepted. A false path would leave the
strap without an input delay, which sign-off counts as an unconstrained input.
Case analysis would time all four copies with one value. ASAP7's XOR and XNOR
arcs depend on the value of the other input, and on the synthesized bank
holding ``bank_id`` at 1 hid 12 ps on the gates that it feeds. With a 50 ps
input delay every arc stays timed for every copy. On the synthesized bank the
strap's paths through those gates come out about 40 ps harder than the
completion registers' paths through them (the strap has an extra buffer),
with more than 500 ps of slack left.

Sizes and margins
-----------------

The cell estimates were 24,000 for a bank and 14,000 for the top's own logic.
``ENTRIES_PER_BANK`` is set to 128. The bank first synthesized to 22,268 cells
at 128 entries, and a trial synthesis at 96 entries gave 17,108, so 128 is the
size nearest the estimate. The figures below are those of the frozen RTL
(see RTL freeze) and come from the synthesis, floorplan and placement runs
recorded in ``runs/``.

The top synthesizes to 23,938 cells, well above its 14,000 estimate, and
much of it is wide registers. Of its 3,984 flops at the first synthesis (4,000
in the frozen RTL), 519 are the dispatch
pin register (512 payload bits and the lane valids), 603 the alloc registers
to the eight payload macros (512 payload bits with rows, positions and
valids), 555 the retire output register (512 payload bits, 32 exception bits,
valid, thread and lane valids) and 989 the retire pipeline (scan, gather,
commit, read and payload stages, and the registers that drive the banks'
gather, read and free ports). The rest are the list writes, tags,
completion, flush, occupancy and configuration. ASAP7's ``DFFHQN`` has only
an inverted output, so a register that passes data straight through needs an
inverter a bit, and the synthesized top holds 3,382 ``INVx1`` and 2,266
``BUFx2`` beside its flops.

The corrected size of the top's own logic is therefore about 24,000
synthesized cells, not 14,000: 24,342 after the flush port change, and
33,208 placed on the release build with its hold and repair buffers, taps and
ties (``runs/signoff.rst``, sixth pass). The estimate had counted the
functions but not the 1,677 bits of the dispatch pin, alloc and retire output
registers that the budgets and the banks require, nor the inverter that each
of them needs.

.. list-table:: Sizes and margins
   :header-rows: 1
   :widths: 46 30 24

   * - item
     - figure
     - estimate or limit
   * - bank, synthesized cells (128 entries)
     - 21,382, of them 2,794 flops
     - 24,000
   * - bank, trial synthesis at 96 entries
     - 17,108 cells
     - 24,000
   * - bank core
     - 90.828 x 68.580 um
     -
   * - bank die and abstract
     - 92.988 x 70.740 um
     -
   * - bank utilization at the floorplan
     - 54%
     -
   * - bank after detailed placement
     - 3,331.9 um2 of cells, 61.0% utilization, -5.3 ps worst setup slack,
       2.5% SLVT
     - SLVT at most 28%
   * - top, synthesized cells
     - 23,938, of them 4,000 flops
     - 14,000
   * - top outline (bounding box)
     - 285.120 x 209.250 um, 59,661 um2
     -
   * - top die, less the notch of 77.328 x 46.170 um
     - 56,091 um2
     -
   * - top's own area
     - 29,779 um2, 13.2% filled at the floorplan
     - at most 60%
   * - top after detailed placement
     - 3,742.9 um2 of cells, +3.1 ps worst setup slack, 0.1% SLVT (the
       cells, banks and list macros fill 52.8% of the core)
     - SLVT at most 28%

The sign-off configuration sets each level's ``cells`` to twice its estimate
(48,000 and 28,000). The placement figures rest on ideal clocks and estimated
parasitics.

RTL freeze
----------

The RTL is frozen at commit ``8f7d38a``. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, and its commit
gives that reason. These changes have been made since.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - commit
     - what the design does since
     - covered by
   * - ``ef351e1``
     - The bank's simulation checks arm only after reset has been seen at
       two edges in a row. They leave no cell in the netlist.
     - gate-level bench runs from random starts
   * - ``f1d34f6``
     - The top sends each bank the flush window as ``flush_base``,
       ``flush_end`` (the thread's tail) and ``flush_wrap`` (set when
       ``end < base``), so no adder sits ahead of the bank's compare. A
       window of no positions has ``end = base`` and the flag clear.
       ``rob_flush`` makes the freed rows per macro for every thread ahead
       of the thread mux.
     - the ``flush`` run, and its row in the review table
   * - ``f70df8a`` and ``424c67a``
     - The extended cap is granted only when the normal cap holds
       ``disp_ready`` low, with the group in the pin register counted as
       described under Caps and fetch gate, and the flush pin registers do
       not reach ``disp_ready``.
     - the ``caps`` run, which fails on the RTL before ``f70df8a``, and
       ``scripts/ready_path.tcl``

The bank maps to 21,436 cells. The base outline that the frozen bank gives
at 54% utilization is the bounding box of 285.120 x 209.250 um above, and
56,091 um2 of die once the notch is taken out.
