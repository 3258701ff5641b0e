Trial synthesis and the bank count
==================================

The size parameter ``BANKS`` may be 3, 4 or 5. It was set to the count that
comes nearest the planned 52,000 cells. Each count was mapped by Yosys and ABC
to the LVT cells of the slow corner, flat and before buffering.

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - Cells
     - Flip-flops
     - Clock gates
     - SRAMs
     - Area with macros (um2)
     - Deepest path (cells)
   * - 3
     - 37,540
     - 8,856
     - 71
     - 6
     - 13,659
     - 18
   * - 4
     - 50,159
     - 10,141
     - 83
     - 8
     - 17,670
     - 19
   * - 5
     - 58,200
     - 11,654
     - 91
     - 10
     - 21,635
     - 23

4 banks come nearest and keep the eight macros of the plan, so ``BANKS``
stays 4. At 5 banks the grant path is 23 cells deep, which 1 ns at the slow
corner does not hold, so 5 banks elaborate and simulate but are not timed.

The flow's own synthesis at 4 banks (ORFS, ABC mapped for delay with
``ABC_CLOCK_PERIOD_IN_PS`` 1000, empty adder map) reports 66,402 cells, of which
6,865 are ``BUFx2`` buffers from ABC and 2 are ties, so 59,535 logic cells. The
cell area is 7,876 um2 and the macros add 11,236 um2. That is 1.14 times the
planned 52,000 and within the specification's ceiling.
