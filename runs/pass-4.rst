The closing run (pass-4)
========================

pass-4 is ``make signoff`` from a clean clone of commit 1a57429, with a build
folder that started empty, on 8 threads. It began at 16:17. Before its route
stage began, its ECO script was replaced in the clone by one that does
nothing: the ECO stage of commit 1a57429 repairs on placement estimates, and
its incremental route stopped on DRT-1231 on drt-6 (``eco.rst``), while the
later ECO stage needs about 70 minutes of the router's whole-block passes,
which the time left for the run could not hold. Every other script is the commit's own.

Stages
------

The run rebuilt tree-7, tree-8 and grt-8g exactly, so those records give its
placement, tree and global-route stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Margin
   * - Placement
     - +51.1 ps (func, tree-7's figure); -71.3 ps with ``scan_enable`` free
     - +120 ps, missed
   * - Tree, on placement estimates
     - +9.8 ps setup (func), hold -35.5 ps at FF; 585.0 ps latency at SS, 383.2 at FF
     - +80 ps, missed
   * - Tree, on its own global route after repair
     - +51.9 ps setup, hold -19.2 ps at FF, 5,687 hold buffers
     - -
   * - Global route, after the hold round
     - -46.6 ps setup, hold +1.4 ps at FF
     - -
   * - Global route, after the second setup round
     - +20.5 ps setup, hold +1.4 ps at FF, +5.1 ps at SS; no overflow
     - +40 ps, missed

Synthesis, floorplan and placement took 19 minutes, the tree stage 41 and the global-route stage 32 (the second setup round included).

Detailed route
--------------

The detailed route started at 17:50. Its first passes went as drt-6's did,
but the repair passes then slowed::

   Number of violations: 32516, 8068, 7210, 1053, 723, 637, 570, 463, 404, 326, 246, 166, 150, 150, 87, 85, 72, 921 (passes 0 to 17)

drt-6 was clean by its eighth pass. pass-4 was stopped at 20:27, after 2 h 37
min of detailed routing and the seventeenth pass's rise to 921, since a
route, filler, final stage and sign-off run could no longer finish in the time
left. It has no route, sign-off record, stage-margin record or views.

Every marker left after the tenth pass lies in one 10 x 15 um window at the north edge, x = 120 to 130 um and
y = 130 to 145 um, where the R channel's data pins come in: of the nets that
the tenth pass's markers name, ``m_axi_rdata`` appears 54 times, the ingress
data registers 17 times, and the rest are mostly buffers on those stems. In the
global-route database, 761 of the window's 1,236 cells are hold buffers (of
7,119 in the block: 5,687 from the tree stage and 1,432 from the global-route
stage), on the input stems from those pins to the ingress registers. drt-6's
global route had added 135 hold buffers to its tree stage's.

Cause and fix: the input hold of the R channel, in too small a window. Every
``m_axi_rdata`` bit enters at a budget whose minimum is 0 ps from the mean
clock arrival, so with the 5% derates on 383 ps of latency at FF each stem
needs about 20 to 30 ps of delay, which the flow builds from BUFx2 to BUFx4f
cells next to the pins. The pin placer had put all 256 bits into 17 um at the
west end of the centre gap (x = 116.7 to 133.7 um), so four to six buffers a
bit landed in that one window. Delay cells would give more delay a cell, but
the specification keeps them out of use. The pin script now spreads the bits
over the whole gap, 0.298 um apart (design review row 30), which gives the
stems' buffers about four and a half times the width.
