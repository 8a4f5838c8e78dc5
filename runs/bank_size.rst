Bank size and ENTRIES_PER_BANK
==============================

The bank was synthesized with the project's synthesis script at both ends of
the accepted range of ``ENTRIES_PER_BANK``, the 96-entry netlist from a copy
of ``rob_pkg`` with the constant changed.

.. list-table::
   :header-rows: 1

   * - ENTRIES_PER_BANK
     - cells
     - flops
     - clock gates
     - area with macros (um2)
   * - 128
     - 22,268
     - 2,690
     - 267
     - 3,354
   * - 96
     - 17,108
     - 2,091
     - 203
     - 2,700

The estimate is 24,000 cells a bank. Both settings are below it and 128 is
nearest, so ``ENTRIES_PER_BANK`` stays at 128 (512 entries in all). The
remaining 1,732 cells (7%) are not made up: nothing is added to reach a size.
The per-entry flops (valid, thread, position, done, exception) and their
completion decode and flush compare make up most of the bank.

The top's own logic synthesized to 22,917 cells against its estimate of
14,000. Its flops (3,984) are mostly the dispatch pin register (512 payload
bits and the lane fields), the alloc registers to the banks (512 payload
bits with rows, positions and thread), the retire pipeline and its 512-bit
output register, and the list write registers. The estimate left out these
wide registers, and the ceiling of the specification's limits (28,000
cells, 1.5 times that in the size check) holds it.

From ``build/rob_bank/reports/synth_stat.txt`` of the placement run:

.. code-block:: text

       22268 3.35E+03 cells
      Chip area for module '\rob_bank': 3354.046460
