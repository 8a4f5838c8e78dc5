Kanjiroba-ROB timing constraints
================================

Both levels of Kanjiroba-ROB run from the single clock ``clk``. Each level has
three constraint files under ``constraints/rob_top`` and
``constraints/rob_bank``. Sign-off times ``func.sdc`` and ``shift.sdc`` as its
two modes, and the placement, clock tree and repair steps read ``flow.sdc``.
Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

Clock and modes
---------------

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
     - held at 1
     - scan shift sign-off
   * - ``flow.sdc``
     - 1,176
     - free
     - placement, tree and repair

Every file sets a setup uncertainty of 35 ps and a hold uncertainty of 8 ps.
Every input, the clock included, is driven by a ``BUFx4_ASAP7_75t_R``, and
every output drives 10 fF. Cells and nets are derated by 5% early and late.
The payload and list macros (``fakeregfile_64x64`` at the bank,
``fakeregfile_32x46`` at the top) have only a typical view, so their lib cells
take 10% in its place. The bank's own views at the top come for SS, TT and FF
and take the common 5%. ``write_timing_model`` leaves derates out of the
views, so that 5% is applied once.

``flow.sdc`` is ``func.sdc`` with ``scan_en`` left free. The repair steps then
see the shift paths (a flop's output to the next flop's scan input) and fix
their hold together with the functional paths. Capture cycles in test run
through the functional paths at no more than 850 MHz, which ``func`` already
times, and hold does not depend on the period.

Port budgets
------------

A port's delay is the part of the cycle spent outside the level, counted
from the mean clock arrival at the registers. Each file sources
``/opt/signoff/sdc.tcl`` and takes ``at_mean_arrival clk`` once the clock,
drivers, loads, derates and case analysis are set. Before the clock tree is
built this is the ideal clock. After it, the delay refers to the register
nearest the mean latency, so the budget follows the tree. The flow must
therefore read ``flow.sdc`` again once the tree is built, with
``::clock_tree_built`` set to 1.

Every minimum delay is 0 at both levels. For a bank input driven by a top
flop this is pessimistic by that flop's clock-to-output, and the bank repairs
the few hold paths it leaves (the payload macros' address pins miss by about
50 ps before placement).

The top's budgets are the specification's. In ``shift.sdc`` the functional
ports keep them in ps, because the logic around the block does not slow down
with the test clock. In ``func.sdc`` and ``flow.sdc`` the scan ports take the
same 30% share of the period that they have in shift.

.. list-table:: Top-level maximum delays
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
------------

A bank port's delay is the part of the cycle taken outside the bank: the top's
flop, the top's logic and the wire across the channel. No top port reaches a
bank pin within a cycle, since every top input is registered at the pins and
every top output comes from a flop. A trace of the synthesized top finds only
``clk``, ``scan_en`` and ``scan_in`` reaching bank pins without a flop. The
bank's budgets therefore follow from the top's internal paths, as described in
*Kanjiroba-ROB plan*, sections Bank partition and Pipelines. Scan is the one
case where the top's port budgets carry over, because the bank's scan ports
are wired straight to the top's.

We estimated the top's side from a few measurements at SS. A flop and 250 um
of buffered M4 wire (the platform's RC values) take 224 ps, and a flop and
500 um take 389 ps. A logic level takes about 40 ps, since the XOR and
majority stages of the synthesized bank run at 35 to 46 ps. The 5% derate is
added to these. The bank's side is measured on its synthesized netlist with
ideal clocks and no wires, so it will grow by the bank's own wiring and
buffering. In each row below the top's estimate, the bank's need, both
margins and the 35 ps of uncertainty add up to the 1,176 ps period.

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
   its position against ``flush_base`` and ``flush_span`` and clears its
   valid flop.

Registered inputs
   The top's completion pin registers broadcast to all four banks, and the
   gather registers of ``rob_retire`` feed them all too. We allow 500 um and a
   four-way branch (about 40 ps) for this. At the bank they meet only the
   input flops and the clock gates that those flops sit behind. ``rst_n``
   comes from the top's reset flop, which drives every bank, and is
   registered at the bank like these.

Outputs from flops
   The offers feed the top's steering and come back as grants within the
   same cycle, so the bank keeps only what a flop and an output buffer need.
   The top's longest consumer is the retire commit. It takes 250 um back
   (170 ps), about ten levels to put the done bits in position order, find
   the first lane that is not done or has an exception and pick the read rows
   (400 ps), and the flop's setup (30 ps). The offers need about five levels
   and the counts about eight, so both fit within the same budget.

Payload read
   ``read_payload`` comes straight from the payload macro, 240 ps after its
   clock with the 10% derate. At the top it crosses 250 um (170 ps), is
   rotated into lane order (three levels, 120 ps) and buffered to the output
   register's 512 loads (40 ps), and meets that register's setup (30 ps).

The bank's scan ports get the top's scan budget plus up to 400 ps of the
top's wiring between its scan pins and the bank. That gives 750 ps in
``func.sdc`` and ``flow.sdc`` and 3,400 ps in ``shift.sdc``. In ``flow.sdc``,
``scan_en`` has no at-speed requirement, since it switches only at the test
clock. It gets the whole cycle at the top (0 ps), and its 400 ps at the bank
leave room for the top's own ``scan_en`` tree.

``bank_id`` is a strap tied at the top. It is timed like a flop output, with
50 ps, rather than held at one value, as explained below.

Exceptions
----------

The only exceptions are the two settings of ``scan_en``. There is no false
path, multicycle path, disabled arc or clock group in any file, and
``flow.sdc`` has no exception at all.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - file
     - command
     - reason
   * - ``func.sdc``, both levels
     - ``set_case_analysis 0 scan_en``
     - The core holds ``scan_en`` low outside test. Holding it at 0 times
       every flop's functional input and every clock gate's own enable, and
       leaves the shift paths to the shift mode.
   * - ``shift.sdc``, both levels
     - ``set_case_analysis 1 scan_en``
     - ``scan_en`` stays high for the whole shift, so every flop takes its
       scan input and every clock gate passes the clock. Capture cycles are
       covered by ``func``.

We considered two exceptions for ``bank_id`` and used neither. A false path
leaves the strap without an input delay, which sign-off counts as an
unconstrained input. Case analysis would time all four copies with one value.
ASAP7's XOR and XNOR arcs depend on the value of the other input, and on the
synthesized bank holding ``bank_id`` at 1 hid 12 ps on the gates that it
feeds. With a 50 ps input delay every arc stays timed for every copy. On the
synthesized bank the strap's paths through those gates come out about 40 ps
harder than the completion registers' paths through them (the strap has an
extra buffer), with more than 500 ps of slack left.
