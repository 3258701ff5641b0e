The closing run (pass-5)
========================

pass-5 is ``make signoff`` from a clean clone of commit b532616, with a build
folder that started empty, on 8 threads. It began at 21:48. Two changes
separate it from pass-4: the R channel's 256 data pins are spread over the
whole centre gap (design review row 30), and the ECO stage routes every signal
net again from its guide when it changes a cell (row 28).

Stages
------

Synthesis, floorplan and placement took 12 minutes, the tree stage 34 and the
global-route stage 23. The func figures of the first two stages are those of
the stage_margins check's own timing of each database (SS, placement
estimates); the global-route figures are the stage's own report.

.. list-table::
   :header-rows: 1

   * - Stage
     - pass-4
     - pass-5
     - Margin
   * - Placement, func setup WNS
     - +51.1 ps (``u_fetch.ring_tail_q``)
     - +125.7 ps (``u_sched`` pointer checks)
     - +120 ps, met in pass-5
   * - Tree, before its repair (its own global route)
     - hold -45.1 ps at FF, TNS -19,279 ps
     - hold -64.3 ps at FF, TNS -43,648 ps
     - -
   * - Tree, hold buffers
     - 5,687
     - 8,105
     - -
   * - Tree, func setup WNS (placement estimates)
     - +9.8 ps
     - -14.8 ps (``score_in`` into ``u_score.stage_1_q``)
     - +80 ps, missed
   * - Clock latency, mean at SS and FF
     - 585.0 and 383.2 ps
     - 628.4 and 408.1 ps
     - -
   * - Global route, hold buffers added
     - 1,432
     - 313
     - -
   * - Global route, func setup WNS
     - +20.5 ps
     - -38.3 ps (one endpoint)
     - +40 ps, missed
   * - Global route, hold WNS at FF and SS
     - +1.4 and +5.1 ps
     - +5.0 and +1.8 ps
     - -
   * - Global route, overflow
     - 0
     - 0
     - -

The spread pins moved the fetch logic off the gap's west corner, and the ring
pointer path that limited pass-4's placement (+51.1 ps) no longer shows: the
placement margin is met for the first time. The R window thinned as intended.
In 20 x 15 um tiles of the tree stage's database, the densest tile at the R
pins held 606 hold buffers in pass-4 and 363 in pass-5, now spread over three
tiles. The west column took the place of the R window as the block's densest
hold region: its five tiles hold 3,240 hold buffers (about 1,100 in pass-4).
Of the 3,412 hold buffers west of x = 27.2 um, 3,229 lie on ``score_in``
stems into ``u_score.stage_1_q``, about 5.6 a bit. An input's hold counts
from the mean clock arrival with no common clock path, so its stem takes the
whole 5% late derate of the capturing register's clock latency (about 20 ps at
FF) and the 8 ps uncertainty, and the latency grew by 25 ps at FF over
pass-4. The same buffers cost setup at SS on the same stems, which limits the
tree stage.

The global-route stage's one failing endpoint is the enable of
``u_fetch.g_desc[1].u_entry_gate.u_icg``. Its second setup round reported
+50.6 ps, but legalization afterwards moved a cell up to 37.3 um, and the
enable net from ``rebuffer30088`` ended up 51.3 fF long with a 347.6 ps slew
at SS (a probe of the database on its global route: -23.6 ps, with 115.8 ps
in that one wire). That slew is over the 320 ps limit, so the ECO stage's slew
repair is the step that must take it.

Detailed route
--------------

The detailed route started at 22:57. Its first passes went as pass-4's did,
and its repair passes then slowed in the same way::

   Number of violations: 34624, 7911, 7155, 1158, 596, 451, 373, 365, 351, 247, 132, 68, 58, 57, 57, 47, 46 (passes 0 to 16)

The router's report after its fifth pass (``5_route_drc.rpt-5.rpt``) puts 423
of the 451 markers in one 8 x 7 um window at the top of the west column
(x = 10.0 to 18.1 um, y = 131.4 to 138.0 um), on the AHB block's nets, the
``hclk`` tree's gated branches (``u_regs.u_host.g_group[6].group_clock`` and
``transfer_clock``), ``score_in`` stems into ``u_score.stage_1_q`` and hold
buffers. The reports after the tenth and fifteenth passes put 127 of 132 and 42 of 47
markers in the same 10 um square. The R pins, where all of pass-4's late markers lay, have none.

The cells of the 12 x 12 um square round that window (x = 8 to 20 um,
y = 128 to 140 um) cover this much of it:

.. list-table::
   :header-rows: 1

   * - Database
     - pass-4
     - pass-5
   * - After placement (``3_place.odb``)
     - -
     - 91% (806 cells, 485 of them synthesized logic)
   * - After the tree (``4_cts.odb``)
     - -
     - 99% (792 cells, 72 of them clock cells)
   * - After the global route (``5_1_grt.odb``)
     - 98% (782 cells)
     - 99% (789 cells)

The square is full before the tree is built. Global placement spreads the
cells to a target density of 0.55 before ``score_place.tcl`` moves the 1,152
registers of score stages 1 and 2, with the 2,359 buffers and inverters on
their stems, to their rows in the west column (``3_3_place_gp.log``), and
detailed placement then packs the AHB logic that the placer had put there
round them, next to the AHB pins. The tree and its repair fill the rest. The
next step is to place the score registers before global placement, so that it
spreads the AHB and ``hclk`` logic round them, or to cap the density of that
corner, and to judge the change by the square's density after placement and
the route's markers there.

One quick try at that corner was made on pass-5's pin placement (place-w1).
After ``score_place.tcl`` and ``ingress_place.tcl``, the 5,495 cells that they
had moved were fixed, the 1,658 other cells of the west column were taken out
of the placement, and an incremental global placement was to place them again
round the fixed ones. Incremental placement first skipped, because every cell
was placed (GPL-0156), and with those cells taken out it diverged::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The try is not in the flow.

pass-5 was stopped at 02:58, after 17 passes and 4 h 1 min of
detailed routing (46 violations after the last), since an ECO round that
routes the block again takes about as long as this route, and the final stage
and sign-off run another hour, which the time left could not hold. It has no
route, ECO, final stage, sign-off record, stage-margin record or views.
