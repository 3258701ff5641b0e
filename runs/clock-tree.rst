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

cts-5 and cts-6: the SRAM clock
-------------------------------

cts-5 is the tree of cts-4 built on place-3. Its global route (five
congestion iterations, congestion allowed, a probe outside the flow) still
overflowed, by 436 on M4, M5 and M6, but no longer in the west column: all of
it lay in channel 1 and over bank 1's east macro (x = 90 to 120 um). A count
of the 10,705 hold buffers by the endpoint that each chain ends on showed
about 2,300 of them on the SRAMs' ``wd_in`` pins, most in the channels.

The count also showed a fault of the tree hook. It joined each SRAM clock pin
to the leaf net of the nearest write register, which is the gated clock of
``u_fetch.g_write[b].u_write_gate``::

   cts: g_bank\[0\].u_bank.u_sram_high.u_macro clock on clknet_leaf_17_u_fetch.g_write\[0\].u_write_gate.gated_clk ...

The SRAM clock in the RTL is ``core_clk``, so that netlist would read the
SRAMs only in cycles in which a write register loads. The hook now walks up
from the register's leaf to the clock input of its gate, and drives each
bank's two clock pins from one clock buffer placed between them, because each
pin loads 25 fF (a BUFx4 on that net took 117 ps). The SRAMs are then clocked
well ahead of the registers, which their 50 ps hold needs::

   cts: sram_clock_0 drives 2 SRAM clock pins from (49.0, 144.3), fed from clknet_leaf_7_core_clk
   cts: g_bank\[1\].u_bank.u_sram_high.u_macro clock from clknet_leaf_8_core_clk at -77.6 ps from the mean, ...

On cts-6 (the same placement with this hook) hold repair inserted 6,440
buffers in place of 10,705, and the probe's overflow fell from 436 to 266.
Setup after the tree fell to +66.2 ps, on one path: ``m_axi_rresp[1]`` into
the enable of ``u_fetch.u_error_gate``, which had taken four hold buffers on
the port's stem ahead of its fanout to the ingress register. The rest of the overflow was on M6 over bank 1,
at 9 wires for 8 tracks in 0.57 um GCells between y = 90 and 140 um, where the
256 bank write data wires cross at the height of the ``wd_in`` pins (99.9 to
136.5 um) beside the score bus. Lower M6 adjustments changed nothing, because
the capacity of a GCell is rounded down to 8 tracks either way.

.. list-table:: Probe global route, five congestion iterations
   :header-rows: 1

   * - Tree
     - Hold buffers
     - Overflow M4 / M6 / all
     - Where
   * - cts-2 (place-2)
     - 11,195
     - 245 / 312 / 768
     - west column 537, bank 1 226
   * - cts-5 (place-3)
     - 10,705
     - 101 / 331 / 436
     - channel 1 and bank 1
   * - cts-6 (place-3, SRAM clock hook)
     - 6,440
     - 47 / 214 / 266
     - M6 over bank 1, y = 90 to 140 um

cts-7 and the first global route: late clocks behind the macro
-----------------------------------------------------------------

place-4 placed score stages 2 and 3 at their crossing heights (a density of
10.05 bits a um above and below the ``wd_in`` band and 3.05 inside it). Its
placement repair still timed ``scan_enable`` free and spent itself on scan
enable pins (func WNS +66.8 ps after placement); place-5 holds it at 0 and
gives +120.1 ps. On place-4 the tree (cts-7) gave func setup +90.0 ps, hold
+3.7 ps at the fast corner and 6,174 hold buffers, and the probe's overflow
fell to 108. The flow's own global route then ended with no overflow after
16 extra iterations (8 min 15 s)::

   Total          5208331       1795840           34.48%             0 /  0 /  0

With global-route parasitics, though, 1,516 endpoints missed hold, down to
-147 ps, and hold repair stopped improving at -131 ps after 1,100 iterations,
so the run was stopped. The capture clocks were late, not the data. On
``u_fetch.g_desc[1].page_q[24]`` the last tree buffer took 139 ps at the fast
corner, because its input net ran from ``clkbuf_2_2_0`` in channel 1 down
below the macro row and back up to the register in the centre gap::

   clkbuf_2_2_0_u_fetch.g_desc\[1\].entry_clock   at (95.7, 110.2)   channel 1
   u_fetch.g_desc\[1\].page_q\[24\]$_DFF_P_        at (116.5, 126.9)  centre gap
   guides: M4 76.4 to 100.3 um at y = 59.9, M3 down to y = 50.2, M4 and M5 to x = 111 um at y = 44 ...

The tree builder had placed such buffers over bank 1's east macro, where M6
is full, and legalization moved 23 of them more than 10 um from their loads,
most into channel 1. A hook that put each such buffer back at the centre of
its loads (21 to 23 buffers) only moved the crossing to the parent net: on a
probe global route of cts-7 with it, hold reached -182 ps, now on bank 0's
write registers and descriptor 0, and the tree built with it gave +46.6 ps of
setup. It was taken out again. The cause stands: clock nets that cross bank 0
or bank 1 find M6 full at the height of the write data and the score bus, and
the global route takes them round below the macro row. Until the clock nets
get their tracks there first, the global-route stage bounds hold repair at
400 iterations, and the misses go on to sign-off.

place-6 and cts-9: ingress registers at their pins' heights
-------------------------------------------------------------

Global placement had pulled the 256 ingress data registers to the top of the
centre gap (y = 123 to 143 um), near the R channel's pins, so their wires to
the banks' write registers crowded M6 at the gap's west edge before they
spread to the ``wd_in`` heights (99.9 to 136.5 um). ``ingress_place.tcl`` now
puts each of them at the height of the pin that its bit is written to, with
its place across the gap kept, right after the score registers. On the same
floorplan as place-5 (run in its own build folder, from the scripts of
commit c991884 and this hook):

.. list-table::
   :header-rows: 1

   * - Figure
     - place-5 / cts-8
     - place-6 / cts-9
   * - func setup after placement (stage margin check)
     - +120.1 ps
     - +127.5 ps
   * - func setup after the tree
     - +63.2 ps
     - +90.2 ps
   * - hold buffers after the tree
     - 6,782
     - 6,518
   * - worst hold with global-route parasitics (probe)
     - -123.5 ps (clean pass)
     - -70.2 ps

The probe routed cts-9 globally with 30 congestion iterations. The late
clocks of the descriptor and fetch registers are gone; what is left lies on
bank 0's write registers (``u_fetch.g_write[0].write_data_q[146]``, -70.2 ps
on SI and -68.0 ps on D), whose gated tree is the next to look at.
