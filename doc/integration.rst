Integration of the KV-page broadcast gather
===========================================

The KV-page broadcast gather (``kv_page_gather``) reads pages of FP8 keys or
values over AXI4 from one HBM3E pseudo-channel, stages them in eight 256x128
SRAMs and streams each page to up to eight query tiles. It runs at 1.0 GHz at
SS on ASAP7 and carries the softmax block's 576-bit score bus from west to
east through three flop stages. You place it as a hard block, once for each
attention cluster. Its ports are specified in *Interface of the KV-page
broadcast gather*, and its floorplan, clocks and power in *Specification of
the KV-page broadcast gather*.

Every figure and view in this guide comes from pass-8, the run that built
release 1.0 from an empty build folder. Its sign-off run gives SIGNOFF PASS,
and ``make views`` built the views from its final database (*The release run
(pass-8)*). Four of the project's own checks still fail: the setup margin
after the clock tree, RC correlation, the clock-path slew at seven pins inside
the tree, and the RC fit. None of them changes what you see at the block's
edge, and the block is not signed off until they pass.

Outline and orientation
-----------------------

The die is 293.76 x 146.88 um (43,147 um2), a 2:1 rectangle fixed at RTL
freeze, with the core inset 2.16 um on every side. Place the block as drawn,
long edges north and south. The memory controller abuts the north edge, the
query tiles are reached from the south edge, and the score bus enters on the
west and leaves on the east. The pins, grid offsets and bump points below
assume this orientation, and the LEF states no symmetry.

The eight SRAMs form one row flush with the north core edge. Each bank is a
pair of 16.72 x 84 um macros whose pin edges face a 10 um channel.

.. table:: Floorplan regions from the die origin (pass-8)

   =============  ================  ===============  ===========================================================
   Region         x (um)            y (um)           Contents
   =============  ================  ===============  ===========================================================
   west column    2.16 to 27.22     60.72 to 144.72  AHB block, ``hclk`` logic, score stages 1 and 2
   banks 0, 1     27.22 to 115.22   60.72 to 144.72  four SRAMs and two channels
   centre gap     115.22 to 193.54  60.72 to 144.72  ingress register, page fetch, tracker, scheduler
   banks 2, 3     193.54 to 281.54  60.72 to 144.72  four SRAMs and two channels
   east column    281.54 to 291.60  60.72 to 144.72  score stage 3
   band           2.16 to 291.60    2.16 to 60.72    bank read registers, crossbar, port registers
   band, west     2.16 to 27.22     42.84 to 59.14   the AHB block's ``hclk`` logic, moved down from the column
   =============  ================  ===============  ===========================================================

Pins and budgets
----------------

The pin script (``flow/pins.tcl``) gives each interface its stretch of edge,
and the pin placer chooses each pin's place in it, so a pin can move between
runs. In pass-8's LEF ``core_clk`` is on M5 at x = 156.20 um, over the middle
of the macro row's centre gap, and ``hclk`` on M5 at x = 21.71 um. Score bit i
is at y = 61.356 + 0.144 i um on both edges, all on M4, although the
specification allows M4 and M6.

.. table:: Pins by edge (pass-8 LEF)

   =====  ===========================  ======  ==========  ===============================================================
   Edge   Extent (um)                  Layers  Pins        Ports
   =====  ===========================  ======  ==========  ===============================================================
   north  x 115.22 to 193.54           M5, M7  384         ``m_axi_*``, ``desc_*``, ``core_clk``, ``core_rst_n``
   north  x 0 to 27.22                 M5, M7  122         AHB-Lite, ``hclk``, ``hresetn``, ``scan_*``, ``test_mode``
   south  x 36.72 p to 36.72 (p + 1)   M5, M7  275 a port  ``egress<p>_*``, port 0 at the west end
   west   y 61.356 to 144.156          M4      576         ``score_in``
   east   y 61.356 to 144.156          M4      576         ``score_out``
   =====  ===========================  ======  ==========  ===============================================================

Each budget is the time that the outside path may take, from your launching
clock to the input pin or from the output pin to your capturing register,
setup included, and every minimum is 0. As in sign-off's port timing, the
budgets count from the mean arrival of the clock at the block's registers,
not from the clock pin. Clock your registers across a port at the mean
arrival that the next section gives for each corner. Every input, clocks
included, was timed as driven by a ``BUFx2_ASAP7_75t_L``.

.. table:: Port budgets outside the block (the specification's)

   ==============================================  =========  =========  ======  ======  ====
   Ports                                           Mode       Clock      Input   Output  Load
   ==============================================  =========  =========  ======  ======  ====
   ``m_axi_*``, ``desc_*``                         ``func``   core_clk   400 ps  400 ps  4 fF
   AHB-Lite and ``hresetn``                        ``func``   hclk       1.0 ns  1.0 ns  4 fF
   ``egress<p>_*``                                 ``func``   core_clk   500 ps  550 ps  10 fF
   ``score_in``, ``score_out``                     ``func``   core_clk   500 ps  500 ps  4 fF
   chains 0 to 14, ``scan_enable``, ``test_mode``  ``func``   core_clk   300 ps  300 ps  4 fF
   chain 15                                        ``func``   hclk       750 ps  750 ps  4 fF
   every port                                      ``shift``  its clock  3.0 ns  3.0 ns  4 fF
   ==============================================  =========  =========  ======  ======  ====

``core_rst_n`` is asynchronous in ``func``, and the block bounds its path into
the reset synchronizer by one ``core_clk`` period.

Clocks
------

You provide ``core_clk`` at 1.0 GHz and ``hclk`` at 400 MHz with no fixed
phase between them, and both at 100 MHz in ``shift``. Your jitter must fit in
the block's uncertainty of 30 ps setup and 8 ps hold on ``core_clk`` and 75 ps
and 8 ps on ``hclk``. Each clock has its own tree, rooted at a buffer beside
its pin, and the block has no generated or divided clock.

.. table:: Mean clock arrival at the registers and port skew in ``func``, from sign-off's clocks check (pass-8)

   ========  ======  =========  =========  ======
   Clock     Corner  Mean       Skew       Limit
   ========  ======  =========  =========  ======
   core_clk  SS      541.8 ps   42.8 ps    50 ps
   core_clk  TT      419.6 ps   42.5 ps    50 ps
   core_clk  FF      348.7 ps   40.9 ps    50 ps
   hclk      SS      233.2 ps   15.6 ps    125 ps
   hclk      TT      178.6 ps   11.2 ps    125 ps
   hclk      FF      147.3 ps   9.0 ps     125 ps
   ========  ======  =========  =========  ======

The mean averages every register's clock latency, each taken midway between
its early and late arrival, and it is the same in ``shift``. Port skew is how
far the block's port registers lie from it, and sign-off's limit is 5% of the
period. On ``core_clk`` the farthest port register is egress port 5's ack
valid register, 42.8 ps after the mean at SS. Sign-off times each port path
with its own register's clock, so the block's slack already includes this
skew. The worst clock slew at TT is 50.6 ps, against the 60 ps limit.

Resets
------

.. table:: Resets (*Interface of the KV-page broadcast gather*, section Clocks and resets)

   ==============  ============  ====================================================  ============================================
   Reset           Assertion     Release                                               Minimum low
   ==============  ============  ====================================================  ============================================
   ``core_rst_n``  asynchronous  at any time, synchronized in the block                40 ns (40 ``core_clk`` or 16 ``hclk`` cycles)
   ``hresetn``     asynchronous  synchronous to ``hclk``, within the AHB input budget  8 ``hclk`` cycles (20 ns)
   ==============  ============  ====================================================  ============================================

``core_rst_n`` is also the reset of the block's core-side partners, so wire it
to the memory controller, the descriptor source and the eight tiles. A core
reset ends every AXI burst and returns every egress port to its full credit
count without a credit pulse, and the ``hclk`` registers keep their values.
After ``core_rst_n`` rises, ``m_axi_rready`` rises within 4 ``core_clk``
cycles and ``desc_ready`` only once the group maps are reloaded. The first
AHB transfer after ``hresetn`` rises can be sampled at the first ``hclk`` edge
with ``hresetn`` high, and wait states hold it until the internal reset ends.
The interface section cited gives what a reset of one domain alone does.
``score_out`` is unknown for the first three ``core_clk`` cycles after
power-up, because the feedthrough has no reset.

Scan
----

``scan_in[15:0]`` and ``scan_out[15:0]`` serve 16 chains, 0 to 14 on
``core_clk`` and 15 on ``hclk``. ``scan_enable`` is the shift enable and the
test enable of every clock gate. ``test_mode`` holds both reset synchronizers
open, so that the reset pins drive the internal resets directly in ``shift``,
and their four flops are on no chain. Tie ``scan_enable`` and ``test_mode``
low in functional use.

.. table:: Scan chains (pass-8)

   ==========================  ==========  =====  =======
   Chains                      Clock       Flops  Inverts
   ==========================  ==========  =====  =======
   0 to 6 and 8 to 13          core_clk    665    yes
   7 and 14                    core_clk    666    no
   15                          hclk        184    no
   ==========================  ==========  =====  =======

Each scan flop shifts to an inverted output, so a chain of odd length inverts
its data. The longest chain loads in 666 cycles, 6.66 us at 100 MHz, and the
scan shift check shifted all 16 on pass-8's netlist. The RTL ties ``scan_out``
low, so a scan simulation needs the netlist. ``flow/scan/scan_stitch.tcl``
writes the chain order beside the flow's results, outside the views.

Power pins and grid
-------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS, 0.7 V at
TT and 0.77 V at FF. M8 and M9 carry your grid over the block, drawn in the
block at the 8 um pitch a net that the specification takes for your grid,
with 1.6 um straps and VDD and VSS 4 um apart. The LEF gives ``VDD`` and
``VSS`` as pins on all of their M8 and M9 straps, so your grid continues
across.

.. table:: Supply straps from the die origin, for k = 0, 1, 2 and so on (pass-8 LEF)

   =====  ==========  =================  ==================  ===================
   Layer  Direction   VDD centres (um)   VSS centres (um)    Straps, VDD and VSS
   =====  ==========  =================  ==================  ===================
   M8     horizontal  y = 6.036 + 8 k    y = 10.036 + 8 k    18 and 17
   M9     vertical    x = 6.036 + 8 k    x = 10.036 + 8 k    36 and 36
   =====  ==========  =================  ==================  ===================

The block is fed from above by microbumps on a 40 um grid, VDD and VSS in a
checkerboard, at x = 20 + 40 i and y = 20 + 40 j um from the block's origin
for i from 0 to 6 and j from 0 to 3. VDD is where i + j is even, which gives
14 bumps of each net. The 16 um square pad of each bump covers two M9 straps
of its net, and the strap segments under the pads are the feed points of the
block's IR analysis (240 on VDD and 236 on VSS, from ``flow/bumps.tcl``).
Place the block so that your bumps and straps land on these, or the IR
figures below do not hold.

IR drop and current
-------------------

The specification gives the block 2.5% static drop per rail from the bump
feed points to the cells (17.5 mV at 0.7 V). The drop down to the bumps is
your level's and adds to the block's, so the chip's limit is split between
the two levels.

.. table:: Power and static IR at TT on the bench's sustained workload (pass-8)

   ==========  ================  ===============  ===============
   Power       Of it, the SRAMs  Drop on VDD      Drop on VSS
   ==========  ================  ===============  ===============
   110.6 mW    55.5 mW           1.72% (12 mV)    2.28% (16 mV)
   ==========  ================  ===============  ===============

The SRAMs count at their stated 4 mW each plus what their Liberty gives, so
every figure in the table is an estimate. Each rail carries about 158 mA,
which is 110.6 mW at TT divided by 0.7 V. The largest drop on ``VSS`` lies in
the west column at (25.4, 94.0) um, among the score stages and their hold
buffers. Power was not computed at SS or FF, so the current there is not
known.

Keep-outs and blockages
-----------------------

.. table:: Keep-outs (pass-8 LEF and the flow's settings)

   ===============  ===========================================  ==============================================================
   Keep-out         Extent                                       What it means for you
   ===============  ===========================================  ==============================================================
   obstruction      M1 to M7 and the implants, the whole block   nothing of yours below M8, each pin reached from outside its edge
   signal layers    M2 to M7, with M1 for cell pins only         the block's own wiring stays below M8
   M8 and M9        the whole block                              left to your grid, with only the block's supply straps on them
   SRAM halos       1.08 um round each SRAM                      inside the block, under the obstruction
   ===============  ===========================================  ==============================================================

What rests on the typical-only SRAM views
-----------------------------------------

The SRAM macro has timing at the typical corner only and no characterized
power. The block times it with that model at every corner and a 10% derate,
so these are estimates:

* the SRAM paths inside the block and their slack, with the 218 ps read and
  50 ps input hold (*Specification of the KV-page broadcast gather*, section
  SRAM paths)
* the 50 to 80 ps lead of the SRAM clocks, which the tree is built to
* power, the current derived from it and the IR drop (4 mW a macro)

A register stands between every SRAM and every port, so no arc of the
block's Liberty models runs through an SRAM. The kit's simulation model of
the SRAM ORs new data into the old word. A simulation at your level needs an
overwriting model with the same pins, like the one in ``sim/`` that the
block's own simulations use.

Views and how to rebuild them
-----------------------------

``make views`` writes the views into ``build/views`` from the flow's final
database, which ``make final`` builds. It stops if an input is missing or a
signal wire lies on M8 or M9. ``make check-views`` then times the routed
block at SS and FF and compares 20 figures on six ports with the Liberty
models at each corner, within 2 ps, with its logs in ``build/views_check``. ``make bad-check-views`` scales one arc of
each model by 5% and must see the check fail.

.. table:: Views (``make views``)

   ========  =============================================  ================================================================
   View      Written by                                     Content
   ========  =============================================  ================================================================
   GDS       a copy of the final GDS                        full layout, M1 to M9
   LEF       ``scripts/views/abstract_lef.tcl``             size, signal pins held to their edges and layers, ``VDD`` and
                                                            ``VSS`` on M8 and M9, obstructions on M1 to M7
   Liberty   ``flow/views.tcl``, one session a corner       port timing at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
                                                            (0.77 V, 0 C), with the supplies as pg pins
   SPEF      ``flow/views.tcl``                             the kit's extraction, whose single model makes the three equal
   netlist   a copy of the final netlist                    Verilog of the final layout, scan included
   SDC       ``scripts/views/write_sdc.tcl``                ``func`` and ``shift`` as read on the built tree, with
                                                            ``scan_enable`` at 0 in ``func``
   records   ``scripts/views/stage_record.tcl`` and copies  stage margins from the flow's logs, cell lists, fitted layer RC
   ========  =============================================  ================================================================

On pass-8's database ``make views`` took 299 s, and its three extractions
equal the flow's own. ``make check-views`` passed at FF and failed at SS on
one of its 20 figures: the model's rising clock-to-output of
``egress3_data[17]`` is 708.42 ps and the block's own 710.68 ps, 2.26 ps apart
against the check's 2 ps tolerance. Every other figure at SS is within
1.92 ps. ``make bad-check-views``, which scales that arc by 5%, failed at both
corners as it must. Add 3 ps to the model's
clock-to-output on the egress ports until this is resolved. The check also
showed what the views leave out:

* The Liberty models carry no on-chip variation. The specification's 5%
  derates move the block's own figures on the compared ports by up to 35.5 ps
  at SS (``egress3_data[17]`` clock-to-output), so apply your own derates.
* They have no minimum clock-to-output arcs, so hold at your level on the
  block's outputs is optimistic by up to 23.9 ps at SS (``egress3_data[17]``).
* Setup and hold do not depend on the input slew, and no pin has a
  ``max_capacitance`` or ``max_transition``. Keep to the drivers and loads of
  the budgets.
* The clock-tree arcs assume propagated clocks, so propagate yours.
* Never read a model in the same session as the block's netlist, because a
  Liberty cell named like the block changes the block's timing.
* There is no model of ``shift``. Time it flat from the netlist, the SPEF and
  the ``shift`` SDC.
* The SDCs are for flat timing. They name internal register clock pins and
  carry no ``set_units``, and their values are in ps.
* The netlist has no ``VDD`` or ``VSS`` port, so connect the supplies by the
  LEF's pins.
* The LEF's M1 to M7 obstructions cover the whole block, edge pins included.
  OpenROAD handles this, and other routers may not.
* There is no power, IR or bump-map view. The figures and bump points above
  are all that is given.
