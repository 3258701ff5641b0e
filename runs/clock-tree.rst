Clock tree run cts-2
====================

cts-1 showed that the stock tree clocked the west-edge score registers about
190 ps after the mean arrival, so hold repair ran out of buffers. cts-2, on
the place-2 database, changed the tree build in three ways. Before the tree
is built, the SRAM clock pins are taken off the net, and each column beside
the macro row gets a clock buffer of its own (``flow/cts_prepare.tcl``). The
tree is built with small sink clusters (12, 25 um) and level balancing. After
it, each SRAM clock pin joins the leaf of its bank's write register
(``flow/cts_sram.tcl``), the leaves are balanced by delay buffers in front of
early tree pins (``flow/cts_balance.tcl``), and the SDC is read again with the
tree built before setup and then hold repair (``flow/cts_post.tcl``).

::

   cts: core_clk from the tree builder slow: 9979 registers, mean 444.9 ps, from -41.5 to +56.8 ps
   cts: core_clk after pass 4 slow: 9979 registers, mean 487.2 ps, from -29.5 to +18.9 ps
   cts: hclk from the tree builder slow: 186 registers, mean 167.2 ps, from -2.9 to +2.6 ps
   [INFO RSZ-0032] Inserted 11195 hold buffers.
   cts: slow corner setup WNS -26.0 ps, TNS -2260.9 ps
   cts: hold WNS 4.5 ps at the fast corner, 8.7 ps at the slow corner, TNS 0.0 ps at the fast corner

Every register now lies within 30 ps of the mean arrival at the slow corner,
and hold is met at both corners. The hold repair still needed 11,195 buffers,
mostly on the score inputs and the SRAM input pins, whose 50 ps hold time
comes from the typical-only view. Utilization rose to 52%.

Setup misses the specification's +80 ps after the tree. The worst endpoints
are the SE pins of the hclk registers (``u_regs.u_host.g_group[*].limit_q``
and ``mask_q``), reached from ``scan_enable`` under the 1 ns bound between the
clocks. That path exists only in the flow's own view, which leaves
``scan_enable`` free so that repair sees the shift paths. In the func mode of
sign-off, ``scan_enable`` is held at 0. The func-mode slack of this database
has not been timed yet. The next step is to give ``scan_enable`` its own
input delay on hclk in the flow's view, time the tree in func mode, and
repair the real func paths to +80 ps.

Global route of this database was running when the record was written, in
its extra iterations to remove overflow, and no figure of it is taken here.

cts-4 and the global route after hold repair
--------------------------------------------

Setup repair after the tree now holds ``scan_enable`` at 0, as the func mode
is signed off, and leaves it free for hold repair. SLVT cells are barred
while the tree is built, because the tree builder had chosen an SLVT inverter
as a dummy load. On the place-2 database:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Func setup WNS, slow (ps)
     - Hold WNS, fast / slow (ps)
     - Cells, utilization
   * - cts-2
     - 4_cts
     - +74.2
     - +4.5 / +9.7
     - about 81,600
   * - cts-3 (inputs clocked 15 ps early, reverted)
     - 4_cts
     - +67.9
     - +2.8 / +10.3
     - 83,587, 53.5%
   * - cts-4
     - 4_cts
     - +88.7
     - +4.5 / +9.7
     - 83,149, 53.4%

cts-4 meets the specification's +80 ps after the tree, with 11,193 hold
buffers from the hold list. The global route of place-2 had no overflow only
before those buffers. After hold repair it overflows::

   cts-2: 768 overflow, on M2, M4 and M6 (about 537 in the west column's score strip, 226 around bank 1)
   cts-3: 1,321 overflow

A global route of cts-2 was stopped after 67 minutes in its third round of
extra iterations. The score strip is 95% full, because the score placement
packs stages 1 and 2 into 8.6 um of the 24 um west column, and each
``score_in`` and ``m_axi_rdata`` bit carries about five hold buffers. Lower
per-layer adjustments still left 917 overflow, and padding the hold buffers
gave 14,535. The next changes are a wider score strip and a shorter tree
insertion delay (a root buffer beside the ``core_clk`` pin, and fewer delay
buffers on the clock-gate branches), which cuts the hold buffers that 5% OCV
on about 490 ps of latency calls for.
