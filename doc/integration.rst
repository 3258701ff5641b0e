Integration of the KV-page broadcast gather
===========================================

The block is one flat level, ``kv_page_gather``, on ASAP7 with ``BANKS`` = 4.
It is placed with its long edges north and south, the memory controller
abutting the north edge and the query tiles reached from the south edge. Its
ports and registers are specified in *Interface of the KV-page broadcast
gather*, and its floorplan and clocking in *Specification of the KV-page
broadcast gather*. The die size, measured timing, power and IR drop come from
the sign-off run and are not given here.

Views
-----

The Makefile builds these views from the signed-off database.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - full layout, M1 to M9
   * - LEF
     - size, signal pins on M4 to M7, obstructions on M1 to M7, supply pins
       on the M9 straps
   * - Liberty, SS and FF
     - timing of every port against its clock pin, at 0.63 V, 100 C and at
       0.77 V, 0 C
   * - netlist
     - Verilog of the final layout, scan included
   * - SPEF
     - parasitics of the sign-off extraction
   * - SDC
     - constraints for ``func`` and for ``shift``

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Place
   * - AXI4 read manager, descriptors, ``core_clk``, ``core_rst_n``
     - north
     - M5, M7
     - over the centre gap (about 66 um)
   * - AHB-Lite, test ports, ``hclk``, ``hresetn``
     - north
     - M5, M7
     - the westmost 24 um
   * - ``egress<p>_*`` (275 pins a port)
     - south
     - M5, M7
     - port p in eighth p, counted from 0 at the west end
   * - ``score_in``
     - west
     - M4, M6
     - along the edge
   * - ``score_out``
     - east
     - M4, M6
     - along the edge

No signal or clock uses M8 or M9.

Power
-----

M8 and M9 carry the top's grid over the block, and the block draws them at
the top's pitch. The grid script takes that pitch as 8 um for each net, with
1.6 um straps 4 um apart, and connects them down to the block's straps. Each
bump pad must cover at least one M9 strap of its own net, which limits the
same-net M9 pitch to 16 um. The top must confirm its pitch and offset before
the grid is frozen.

The block expects microbumps on a 40 um grid, VDD and VSS in a checkerboard,
centred 20 um plus a multiple of 40 um from the die origin. For static IR
each bump is modelled as the M9 strap segments of its net under a 16 um
square pad, and these are the block's feed points. The block's limit is a
2.5% static drop per rail from bump to cell. The drop above the bumps belongs
to the top and adds to it.

Timing budgets
--------------

Each budget is the delay outside the block. Every minimum is 0 ns, and all
figures are against the mean clock arrival at the block's registers. Outside
drivers, clocks included, are taken as ``BUFx2_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
     - Load
   * - ``m_axi_*``, ``desc_*``
     - ``core_clk``
     - 400 ps
     - 400 ps
     - 4 fF
   * - AHB-Lite
     - ``hclk``
     - 1.0 ns
     - 1.0 ns
     - 4 fF
   * - ``egress<p>_*``
     - ``core_clk``
     - 500 ps
     - 550 ps
     - 10 fF
   * - ``score_in``, ``score_out``
     - ``core_clk``
     - 500 ps
     - 500 ps
     - 4 fF
   * - ``scan_*``, ``test_mode`` in ``func``
     -
     - 30% of the period
     - 30% of the period
     - 4 fF
   * - every port in ``shift``
     -
     - 3.0 ns
     - 3.0 ns
     - 4 fF

Clocks
------

The top provides ``core_clk`` at 1.0 GHz and ``hclk`` at 400 MHz, with no
fixed phase between them. In ``shift`` both run at 100 MHz. The block allows
30 ps setup and 8 ps hold uncertainty on ``core_clk`` and 75 ps and 8 ps on
``hclk``, and the top's jitter must fit in them. Each clock has its own tree
inside the block, rooted at its pin, and the Liberty includes its insertion
delay. The block has no generated or divided clocks.

Resets
------

``core_rst_n`` may be asserted and released at any time. It is also the reset
of every core-side partner (the memory controller, the descriptor source and
the tiles), and the top must wire it to them. ``hresetn`` is asserted at any
time and released synchronously to ``hclk`` within the 1.0 ns AHB input
budget. ``core_rst_n`` must stay low for at least 40 ns and ``hresetn`` for at
least 8 ``hclk`` cycles, as *Interface of the KV-page broadcast gather*,
section Clocks and resets, specifies.

Scan
----

``scan_in[14:0]`` and ``scan_out[14:0]`` serve 15 chains on ``core_clk``, and
``scan_in[15]`` and ``scan_out[15]`` one chain on ``hclk``. The chains hold
about 640 and 220 flops (estimate). The sign-off netlist gives the real
lengths. ``scan_enable`` is the shift enable and also the test enable of
every clock gate. ``test_mode`` holds both reset synchronizers open. The four
reset synchronizer flops are not on a chain. Both ``scan_enable`` and
``test_mode`` must be tied low in functional use.

Known limits
------------

* The SRAM Liberty is typical-only. The block times it with a 10% derate, and
  every figure that rests on it (paths through the SRAMs, the IR drop) is an
  estimate.
* The SRAMs have no characterized power and are counted at 4 mW each.
* The kit's simulation model of the SRAM ORs new data into the old word. A
  top-level simulation needs an overwriting model with the same pins, as the
  block's own simulations use.
* ``score_out`` is unknown for the first three ``core_clk`` cycles after
  power-up, because the feedthrough has no reset.
* ASAP7 has no antenna rules, so no antenna check applies. The sign-off DRC
  and LVS accept no class of error beyond what a stock ASAP7 block shows.
* The views are built for ``BANKS`` = 4 only.
