The closing run (pass-6)
========================

pass-6 is ``make signoff`` from a clean clone of commit ff13e57, with a build
folder that started empty, on 8 threads. It began at 04:16. Two changes
separate it from pass-5. After global placement the AHB block's ``hclk``
logic is shifted from the top of the west column into the band below it
(design review row 32, trials in ``place-w2.rst``), and ``hclk``'s root buffer
feeds that logic through a repeater and a feed buffer down the column (row 33).

Stages
------

Synthesis, floorplan and placement took 14 minutes, the tree stage 30 and the
global-route stage 19. The setup figures are those of the stage_margins
check's own timing of each database (func, SS). The hold figures and cell
counts are the stages' own reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - pass-5
     - pass-6
     - Margin
   * - Placement, func setup WNS
     - +125.7 ps (``u_sched`` pointer checks)
     - +127.3 ps
     - +120 ps, met
   * - Tree, before its repair (its own global route)
     - hold -64.3 ps at FF, TNS -43,648 ps
     - hold -64.9 ps at FF, TNS -41,357 ps
     - -
   * - Tree, hold buffers
     - 8,105
     - 7,635
     - -
   * - Tree, func setup WNS (placement estimates)
     - -14.3 ps (``score_in`` into ``u_score.stage_1_q``)
     - +55.7 ps (``g_port[7].u_port.u_port_gate.u_icg/ENA``)
     - +80 ps, missed
   * - Clock latency of ``core_clk``, mean at SS and FF
     - 628.4 and 408.1 ps
     - 572.5 and 377.9 ps
     - -
   * - Global route, hold buffers added
     - 313
     - 377
     - -
   * - Global route, func setup WNS
     - -38.3 ps (one endpoint)
     - +51.5 ps
     - +40 ps, met
   * - Global route, hold WNS at FF and SS
     - +5.0 and +1.8 ps
     - +5.0 and +5.1 ps
     - -
   * - Global route, overflow
     - 0
     - 0
     - -
   * - Cells and macros after the global route, area
     - 84,124, 22,492 um2
     - 83,302, 22,416 um2
     - -

The ``score_in`` stems no longer limit the tree stage. In pass-5 its worst
endpoints were the top 30 bits of ``u_score.stage_1_q``, whose hold buffers
DPL had to place away from the full corner. The tree stage now misses its
margin on one clock gate enable, and the next endpoint is at +75.3 ps. That
enable is ``select_valid_q | !rst_n`` of egress port 7, at the east end of the
band, and its path starts at the core reset synchronizer at the top of the
west column::

    618.7 ^ u_core_reset_sync.stage_2_q$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
    730.0 v _070480_/Y (AO21x2_ASAP7_75t_L)
   1279.3 v _115683_/Y (NAND2x1_ASAP7_75t_L), after seven buffers and an inverter
   1286.7 v g_port[7].u_port.u_port_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
   1396.5 ^ g_port[7].u_port.u_port_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
   1342.4   data required time (53.4 ps library setup)
     55.7   slack (MET)

The reset leaves the synchronizer about 270 um from that gate, and the gate's
clock arrives 222 ps before the synchronizer's, because the gate stands above
the band's leaves and the west column's branch hangs at the far end of the
trunk. Placing the core reset synchronizer at the middle of the
block, or giving each region a registered copy of the reset, are the
candidates. Neither is in this run.

One trial of the first (tree-r1) reran pass-6's placement and tree steps from
its ``3_2_place_iop.odb`` at 4 threads, with the two synchronizer flops fixed
at the foot of the centre gap, (154.4, 56.7) um, while global placement ran.
Port 7's gate enable rose to +72.5 ps, and the tree stage was then limited by
the tracker's presence gate enables (``u_tracker.g_slot[2].u_presence_gate.u_icg_band/ENA``,
+65.2 ps). Its hold after the stage was -33.5 ps at FF with 6,092 hold
buffers, against pass-6's -17.3 ps with 7,635. Every endpoint under +80 ps in
both is a clock gate enable or a register of the scheduler's ports, and a gate's clock
pin sits above its registers' leaves, so the gate enables are the common
limit. The trial is not in the flow.

The ``hclk`` tree came out as the specification plans::

   cts: hclk_feed at (20.8, 51.9) drives the 73 clock pins of band
   cts: hclk_repeater_1 at (21.3, 97.3) drives hclk_feed
   cts: hclk_root at (21.7, 142.7), 4.1 um from the hclk pin, drives hclk_repeater_1 over 91.7 um in 2 segments

The placement step moved the ``hclk`` logic down as one piece::

   ahb: 902 of the 902 hclk logic cells (131.1 um2) moved 85.32 um down, from the west column to the band below it

Detailed route
--------------

The detailed route started at 05:20 and ended clean after 8 passes and
1 h 44 min, with a peak of 34.9 GB::

   Number of violations: 30758, 6235, 5288, 232, 73, 1, 1, 0 (passes 0 to 7)

pass-5 had 1,158 violations left after its fourth pass, almost all at the top
of the west column, and 46 after its seventeenth. Here the one marker left
after the fifth pass was an M3 spacing to ``VDD`` at (88.9, 58.0) um, below
bank 1. The route has 1.047 m of wire (M6 277 mm, M3 247 mm, M4 225 mm,
M5 136 mm, M2 133 mm, M7 30 mm) and 989,451 vias.

The net-name stage's extraction of that route reads::

   5_2_route_drt: func setup WNS 51.9 ps, TNS 0.0 ps at the slow corner; hold WNS -6.0 ps at the fast corner, 3.8 ps at the slow, TNS -36.3 ps

ECO stage
---------

On that extraction the ECO stage found 18 pins over the slew limit on 6 nets
and hold under its 5 ps margin at 183 endpoints::

   eco: slew repair, 18 pins over the limit on 6 nets, 6 drivers made stronger, 6 buffers
   eco: hold repair, 183 hold buffers, 0 endpoints left for lack of setup slack
   route_eco: 195 new or resized cells
   route_eco: wires taken off 82944 signal nets

It therefore routes every signal net again in detail from its guide, which
began at about 07:10. Legalization moved no cell more than 12.6 um. This
route did not converge::

   Number of violations: 36796, 5111, 3866, 1285, 1187, 1187, 1177, 1177, 1177, 1177 (passes 0 to 9)

against the first route's 30,758, 6,235, 5,288, 232, 73, 1, 1 and 0. The
count stood at exactly 1,177 for four passes, so the router was no longer
changing the wires that those markers lie on. In this round the 2,072 clock
nets keep their wires and lose their guides, since no repair changes them,
and the router treats a wire without a guide as fixed. A marker between a kept
clock wire and a new cell's pin, or a pin that the kept wires leave without
access, is then beyond its reach. That is the likely cause, consistent with
the two incremental rounds on drt-6 that stopped on a pin without an access
point (DRT-1231), but the markers' places were not read: the router writes
its report only at its end. pass-6 was stopped at 10:07 in the eleventh pass,
so it has no final stage, sign-off record, stage-margin record at sign-off or
views. Its databases up to the net-name stage (``5_2_route.odb`` and its
extraction) are kept.

The next step is to route the clock nets again from their guides as well,
which the sign-off command's notes on closing (``signoff help closing``)
report took 20 minutes on a smaller ASAP7 block, and to read the ECO route's markers after a few passes before the whole round
runs.
