The west column's top corner (place-b1, place-w2a, place-w2)
==============================================================

pass-5's detailed route stalled at the top of the west column, where one
12 x 12 um square (x 8 to 20 um, y 128 to 140 um) held cells over 91% of its
area after placement and 99% after the tree. Global placement had put the AHB
block's ``hclk`` logic there, beside the AHB pins, and ``score_place.tcl`` then
moved the score stages 1 and 2 and their stems' buffers into the same rows.
Three placement trials were run on pass-5's floorplan (its ``3_2_place_iop.odb``)
with the flow's placement steps and 8 threads, each judged after detailed
placement. None was taken further than placement.

Trials
------

place-b1 put a hard placement blockage over the whole column during global
placement and removed it before the score stages were placed. Global placement
then sent the ``hclk`` logic into bank 0's channel (every one of the 73
``hclk`` clock pins at x = 46 to 51 um) and part of the register block into the
centre gap. ``hclk``'s root net would then cross bank 0's west macro, so the
blockage is not used.

place-w2a moved, after global placement, every register of the register block
and the logic in the fan-in of all their inputs, 1,629 cells (247 um2), from
the column down into the band below it. The core side's 32-bit counters then
limited the placed stage's repair (``u_regs.u_core.ack_errors_q[31]`` at
-75.7 ps before it), and the scan enable buffers, which lie in the fan-in of
every scan flop's SE pin, went down with them, so the flow's own placement
report (scan enable free) read -197.0 ps on ``u_score.stage_2_q`` SE pins. Not
used.

place-w2 moves only the ``hclk`` logic: the cells on ``hclk`` and behind its
clock gates, and the logic in the fan-in of their D and ENA pins and of the
AHB outputs. 918 of its 922 cells lay in the column and were moved 85.09 um
down as one piece::

    ahb: 918 of the 922 hclk logic cells (132.2 um2) moved 85.09 um down, from the west column to the band below it

The committed ``ahb_place.tcl`` also rounds that shift to whole row pairs,
which place-w2 did not.

Results
-------

.. list-table::
   :header-rows: 1

   * - After detailed placement
     - pass-5
     - place-w2
   * - Square x 8 to 20, y 128 to 140 um
     - 91%
     - 46%
   * - Square x 8 to 20, y 122 to 134 um
     - 71%
     - 52%
   * - Square x 8 to 20, y 116 to 128 um
     - 61%
     - 61%
   * - ``hclk`` clock pins
     - west column
     - band, x = 15.9 to 25.5 um, y = 44.1 to 59.1 um
   * - Placement, func setup WNS (stage_margins' own timing)
     - +125.7 ps
     - +123.4 ps
   * - Flow's placement report, scan enable free
     - -66.8 ps
     - -68.2 ps
   * - Utilization, cells, SLVT
     - 51.5%, 72,620, 1.4%
     - 51.5%, 72,649, 1.2%

The square below the corner keeps 61%, since the core side of the register
block stays there. The tree, the global route and the detailed route of this
placement are those of the next closing run, which is built from the commit
that carries ``ahb_place.tcl``.
