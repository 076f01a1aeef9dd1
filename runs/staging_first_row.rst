Staging head first row
======================

Top 7 moved the staging rows to the spine's edges, 400 um apart, and its
placement missed the -0.37 ns goal at -0.787 ns (TNS -3.309 ns). Five of the
six failing endpoints were ``u_staging.head_first_row[7]`` to ``[11]``:

.. code-block:: text

   u_staging.head_record[0]$_DFF_P_/CLK            0.000
   ... buf_16 chain to the directory                1.498 to 2.276
   _098821_/Y (sg13g2_nand4_1), tag multiplexer    3.642
   _098823_/Y (sg13g2_o21ai_1)                     4.439
   ... row subtract (o21ai, nand2b, nor3, nand3, or2, or2, xor2)
   u_staging.head_first_row[10]$_DFF_P_/D          7.662
   slack                                          -0.787

The head record's slot goes to the window directory, which returns the slot's
tag row through a 64-way multiplexer, and the staging buffer subtracted one
from the row for a tile whose first row is the slot's upper row. The wire to
the directory and back takes about 2.3 ns and the multiplexer about 2.2 ns, so
the subtract had no time left.

Change
------

The tag's row is registered as it comes back (``head_row_high``), and the
first row is formed from that register and the head record. The old register
held the same value one cycle after the head record settled, and so does the
new one. The broadcast reads the fields at its start, when the head record has
held for at least eight cycles (a tile takes eight quads, and a record is
written long before its tile is complete), so the block's outputs are cycle
for cycle the same.

Checks run on the change: all 12 testbench runs pass with the same rates
(951.4, 500.2, 999.2, 223.6 and 497.4 pixels per 1000 cycles), and
``signoff run signoff/jerboa_tfu.toml --only lock,design,bench,coverage,mutants``
passes lock, design, bench and coverage (mutants: see below). The cross-kit
comparison and the whole sign-off run have not been run on it.

Result
------

Top 8 is ``make top-place THREADS=4`` with the change, against partition 7's
views, in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - run
     - WNS ns
     - TNS ns
     - logic cells
     - cells placed
     - spine utilization
   * - top 7
     - -0.787
     - -3.309
     - 47,842
     - 73,159
     - 55.46%
   * - top 8
     - 0.000
     - 0.000
     - 47,837
     - 73,298
     - 55.26%

The worst endpoints of top 8 are now directory and dealer registers at 0.00 ns,
and ``u_staging.head_row_high[6]`` at +0.01 ns. Top 8 was not taken past
placement in this run.
