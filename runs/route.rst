First pass to routing
=====================

The first pass is ``make signoff`` in a clean clone of the frozen RTL. It
built synthesis, floorplan and placement from commit 5772854. Its clock tree
was built again from commit a3f751f, after the buffer relocation of
``clock-tree.rst`` had been taken out, and the route and later stages from
commit c991884, which differs from a3f751f only in the global-route repair.
Placement and tree are the same as place-5 and cts-8:

::

   4_cts: func setup WNS 63.2 ps, TNS 0.0 ps at the slow corner; hold WNS 4.7 ps at the fast corner, 7.9 ps at the slow, TNS 0.0 ps
   4_cts: 78653 cells and macros, 21683.7 um2, 52.6% of the core

Global route
------------

The global route ended with no overflow after 15 extra iterations in 437 s::

   Total          5208210       1820127           34.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1208243 um

With global-route parasitics the timing is far from the tree's. Setup repair
(``scan_enable`` at 0) ended at -39.8 ps on 76 endpoints of the scheduler's
port logic, against the stage's +40 ps target::

       final |       0 |     388 |       44 |      2 |    76 |    +0.0% |  -39.780 |   -56058.8 |    -1085.4 |     76 | u_sched.g_port\[3\].u_port.tail_q\[4\]...
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 2199 endpoints with hold violations.

Hold repair then ran for more than 1,700 iterations with the worst endpoint
fixed at -123.5 ps (``u_fetch.g_write[0].write_row_q[3]/SI``) and TNS going
from -38.5 ns to -20.3 ns, and was stopped. The cause is in
``clock-tree.rst``: clock nets that cross banks 0 and 1 find M6 full and are
routed round below the macro row, so the registers behind them are clocked
100 to 150 ps late at the fast corner. Removing the tree's non-default rules
(218 nets) left the worst hold at -136 ps on a probe, so spacing is not the
cause. The global-route stage now leaves hold unrepaired, and the pass goes
on to detailed routing with these misses.

What is left
------------

The clock nets need their M6 tracks over banks 0 and 1 before the signal nets
take them. Candidates, none of them tried yet: routing the clock nets first
and holding their routes while the rest is routed, keeping a band of M6 over
each macro for the tree, or building the tree so that only its upper levels
cross the macros, with strong drivers on both sides.

Detailed route
--------------

Detailed routing started at 21:00 on 8 threads, with 26 to 33 GB of memory.
Its first two passes took 25 and 37 minutes::

   [INFO DRT-0199]   Number of violations = 30579.
   [INFO DRT-0199]   Number of violations = 5819.

The third pass was running when this record was written. The route has not
finished, so there is no GDS and no sign-off run yet.
