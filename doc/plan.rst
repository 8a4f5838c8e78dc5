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
     - ``ENTRIES_PER_BANK`` in ``rob_pkg``, 96 to 128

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
   * - ``flush_base``, ``flush_span``
     - in
     - 8, 8
     - direct
     - ``p + 1`` and ``(tail - p - 1) mod 256``; an entry matches when it
       is valid, of the thread, and ``(position - base) mod 256 < span``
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
thread with room for exactly one more group would see its ready toggle. An RTL assertion checks that every granted offer is
valid.

Completion
~~~~~~~~~~

The eight ports are registered at the south pins (edge ``u``), broadcast to
all banks and registered there (``u + 1``). Each bank decodes the ports whose
index names it, sets done and the exception code (``u + 2``), and reports per
thread how many of its entries became done, so that the top keeps
``incomplete[T]``.

Flush
~~~~~

The flush is registered at the pins (edge ``f``). In the next cycle the top
checks the range against ``head``, ``tail`` and any flush of the cycle before,
sets ``tail[T] = p + 1``, and loads ``flush_*`` to the banks (``f + 1``). The
banks compare every entry and free the matches (``f + 2``), and report the
freed entries that were not done (``f + 3``). The top registers the four
banks' counts as they arrive and corrects ``incomplete[T]`` at ``f + 5``;
completions, which the banks report at ``u + 3``, are counted at ``u + 5`` in the same way. ``count[T]`` is right from ``f + 1``, within
the five cycles allowed.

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
retire stop until an applied flush.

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

Reset
-----

``rst_n`` is taken into a reset flop at the top, which drives the top's units
and the banks' ``rst_n`` pins; each bank registers it once more. The port
readies and output valids are also cleared straight from ``rst_n``. The
readies rise only once the reset counter shows every unit behind them out of
reset, and every transfer is qualified by ``rst_n`` sampled high.

Clock gating and scan
---------------------

Every clock gate is an ``ICGx1`` behind ``rob_clock_gate``, with its test
enable on ``scan_en``. Gates sit on the per-entry flop groups of the banks
and on the wide pipeline registers of the top (dispatch pin register, alloc
and tag registers, retire output register). Both levels carry full scan.
