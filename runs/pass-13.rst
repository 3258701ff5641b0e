The full run with the detailed routes on 14 threads (pass-13)
=============================================================

pass-13 is ``make signoff`` from a clean clone of commit 3850e36, with a build
folder that started empty. It began at 16:15. At 17:14, during the tree stage,
the clone was advanced to cfb39dc, whose changes against 3850e36 are the
global-route stage's script, which is read when that stage starts, and run
records. Every stage of pass-13 therefore runs from the files of cfb39dc.
Against pass-11 (b26fa94) it has these changes:

* the scheduler ports keep a one-hot copy of their delivery slot for the
  arbiter (2296830; trial place-o1 in ``pass-11.rst``);
* every incremental route of the global-route stage falls back to a full
  route where it ends with overflow (d9de1b6);
* the two detailed routes, the route stage's and the ECO stage's, run on a
  fixed 14 threads, and every other step on 8 as before (3850e36);
* the tree stage no longer routes the repaired block a second time only to
  measure it; the global-route stage reports the same figures on its first
  route (``5_grt_routed_before_repair``);
* the own checks run side by side, and one that leaves no log fails the
  target;
* the global-route stage repairs hold on placement estimates for the nets
  that it changes, then once more on the route (cfb39dc; trial grt-fast
  below).

Why the run was restarted
-------------------------

pass-12, a clean clone of d5bc9b0, started at 15:55. On pass-11's stage times
(tree 59 min, global route 1 h 51 min with one fallback route, first pass of
the detailed route 1 h 20 min) and pass-9's ECO stage (2 h 13 min), the whole
run would have taken about 8.5 hours. It was stopped at 16:15 in global
placement.

The detailed router's time scales with threads and its memory does not. On
pass-11's continued global route (``5_1_grt.odb`` and its guides), run drt-t12
routed in detail on 12 threads beside pass-12's placement, and was stopped at
20% of its first pass:

.. list-table::
   :header-rows: 1

   * - Step
     - 8 threads (pass-11)
     - 12 threads (drt-t12)
   * - Pin access
     - 8 min 52 s
     - 5 min 6 s
   * - First pass at 10%
     - 4 min 11 s, 10.8 GB
     - 2 min 26 s, 11.4 GB
   * - First pass at 20%
     - 9 min 42 s, 20.6 GB
     - 5 min 39 s, 21.3 GB

pass-11's first pass peaked at 31.3 GB and pass-9's ECO route at about
36 GB on 8 threads; with 14 threads the run is expected to stay under 40 GB
of the machine's 47 GB, and nothing else heavy runs beside the routes.

The budgets' reference pin does not drift
-----------------------------------------

pass-11's global-route stage started its hold repair from -32.0 ps at FF on
1,288 endpoints, although the tree stage had left -12.1 ps on its own route.
The written SDC of each stage keeps the reference pin that the tree stage
chose (``g_bank[1].u_bank.slot[2]``), so a drift of that one pin would move
every port path's hold. A probe on pass-11's databases measured the pin
against the mean arrival of every register:

.. list-table::
   :header-rows: 1

   * - Database, estimate
     - Mean SS / FF (ps)
     - Reference pin from the mean, SS / FF (ps)
   * - ``4_cts.odb``, placement
     - 590.7 / 391.0
     - -0.6 / +0.2
   * - ``5_1_grt.odb``, global route
     - 575.2 / 369.6
     - -0.1 / +2.2

The pin stays within 2.2 ps of the mean, so the drift of hold between the two
stages comes from elsewhere: the clock clones, the stage's slew repair, or
the difference between the two routes. The new report at the start of the
global-route stage (``5_grt_routed_before_repair``) separates the route from
the clones and repairs in this run.

Hold repair of the global-route stage on placement estimates (trial grt-fast)
-----------------------------------------------------------------------------

pass-11's global-route stage took 1 h 51 min, most of it in its hold repair,
which ran inside the incremental route, so that each of its 1,200 iterations
routed the changed nets again. Trial grt-fast ran the stage of 3850e36 on a
copy of pass-11's ``4_cts.odb`` with one change: the hold repair's changed
nets take placement estimates while every other net keeps the route's, as in
the tree stage, and a residual hold round on the route follows the setup
round. It ran beside pass-13's synthesis and placement and a CI run:

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-11, continued
     - grt-fast
   * - Stage time
     - 1 h 51 min 18 s
     - 54 min 32 s
   * - Pin access, first route
     - 554 s, 802 s
     - 474 s, 665 s
   * - Hold at the first route (FF)
     - not reported
     - -12.1 ps, TNS -4.0 ns
   * - Hold repair
     - 1,288 endpoints from -32.0 ps, 2,685 buffers
     - 1,288 endpoints, 2,719 buffers, then 4 in the residual round
   * - After the hold round's route
     - func setup +35.7 ps, hold +4.8 ps FF
     - func setup +7.5 ps, hold -1.1 ps FF (1 endpoint)
   * - End of the stage
     - func setup +53.2 ps, hold +4.8 ps FF, +5.0 ps SS
     - func setup +50.3 ps, hold +5.0 ps FF, +5.0 ps SS
   * - Cells and macros
     - 83,835
     - 83,873

Both used the same clone rounds (5 and 3 clones, with the fallback full
route after the first). The stage's first route gives the tree stage's own
measurement again (hold -12.1 ps at FF), so the drift to -32.0 ps at the start
of the hold repair comes after it: from the clock clones, the slew repair
(257 buffers) or the setup repair (13 buffers). The setup round mends the dip
that the placement estimates leave after the hold round. The change is in
``flow/grt_repair.tcl``, in the commit that follows 1aed2c9.

Placement and tree
------------------

Synthesis, floorplan and placement repeat place-o1 (``pass-11.rst``), the
same RTL through the same scripts: 73,017 cells after placement, and the
placement stage at +119.6 ps (func, SS), 0.4 ps short of its +120 ps margin,
on the allocation path.

The tree stage ended at 18:08, after 1 h 14 min 49 s, 15 minutes longer than
pass-11's, although the measure-only route is gone, because its hold repair
was larger::

   4_cts_routed_before_repair: func setup WNS -188.4 ps ... hold WNS -83.0 ps at the fast corner, -103.9 ps at the slow, TNS -43015.6 ps
   [INFO RSZ-0046] Found 2852 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0046] Found 68 endpoints with hold violations.
   4_cts: func setup WNS 68.6 ps, TNS 0.0 ps at the slow corner; hold WNS -15.0 ps at the fast corner, -5.5 ps at the slow, TNS -1269.3 ps
   4_cts: 82559 cells and macros, 22413.9 um2, 54.3% of the core

pass-11's tree stage started its hold repair from -42.1 ps at FF on 3,171
endpoints and added 5,656 cells; pass-13's started from -83.0 ps at FF
(-103.9 ps at SS, on ``u_sched.g_port[4].u_port.ack_slot[1]``, whose clock
arrives about 20 ps after its neighbours') on 2,852 endpoints and added 7,277
cells. The resizer's own count (``Inserted 179 hold buffers``) does not match
the cell count, which is taken here from the stage's two reports.

The tree stage misses its +80 ps margin at +68.6 ps (pass-11: +71.8 ps). The
endpoints under +80 ps are the scheduler ports' tail registers
(``u_sched.g_port[*].u_port.tail_q``), the fetch ring's tail and a tracker
busy register: the allocation path from the tracker's busy register, as in
pass-11.

Global route
------------

The global-route stage ended at 19:12, after 1 h 3 min 55 s (pass-11's
continued stage: 1 h 51 min), with overflow 0 (35.0% of the capacity used)::

   Took 423 seconds: pin_access
   Took 1113 seconds: global_route ... -congestion_iterations 30
   5_grt_routed_before_repair: func setup WNS 28.5 ps, TNS 0.0 ps at the slow corner; hold WNS -15.7 ps at the fast corner, -17.1 ps at the slow, TNS -366.4 ps
   [INFO RSZ-0046] Found 813 endpoints with hold violations.
   5_grt_after_hold: func setup WNS 64.6 ps, TNS 0.0 ps at the slow corner; hold WNS 3.0 ps at the fast corner, -1.7 ps at the slow, TNS 0.0 ps
   [INFO RSZ-0046] Found 15 endpoints with hold violations.
   5_grt: func setup WNS 64.6 ps, TNS 0.0 ps at the slow corner; hold WNS 4.7 ps at the fast corner, 5.1 ps at the slow, TNS 0.0 ps
   5_grt: 83789 cells and macros, 22550.5 um2, 54.7% of the core

The first route took 18.5 minutes, against 11 on grt-fast, with the tree
stage's 7,277 added cells. The stage repaired hold from 813 endpoints and
added 1,230 cells in all, with the slew and setup repairs; func setup
ends at +64.6 ps, over the +40 ps margin. With ``scan_enable`` free, as the
flow times, one shift path is left at -4.2 ps at FF
(``u_fetch.g_write[0].write_data_q[12]`` SE), for the ECO stage.

Three clone rounds split nine clock nets. The third split the trunk net
``core_clk_trunk_centre_net`` and so put a second BUFx24 input on
``core_clk_trunk_stem2_net``, whose two load pins then read 65.5 and 61.2 ps
at SS on the global-route estimate, over the 54 ps aim and the 60 ps
clock-path limit; the stage has no fourth round, and nothing later in the
flow repairs clock pins. Sign-off reads clock slew at TT.

Detailed route
--------------

The detailed route started at 19:13 on 14 threads. Its pin access took
7 minutes; a 16 GB swap file on the build disk was added at 20:10, outside the
repository, when the router held 37 GB of the machine's 47 GB, as a guard
against the kernel's memory killer; none of it had been used by 21:45. The
passes so far::

   first pass:   34 min 2 s,  32,272 violations, peak 32.8 GB (pass-11 on 8 threads: 1 h 20 min, 30,248)
   second pass:  1 h 1 min,   7,170 violations, peak 37.0 GB
   third pass:   49 min 16 s, 6,101 violations

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    152      0    126      0     15      0      7      0
   EOL                  0    353      0    101      0    186      0     21      0      5      0      0
   Metal Spacing       17     79      0   1443      0    107      0     21      0      4      0     20
   Recheck             10    125      0     97      0     18      0      1      0      0      0      0
   Short                0    204      7     61      2     85      2     16      0      7      1      8
   eolKeepOut           0   1554      0    354      0    780      0     84      0     27      0      0

   fourth pass:  26 min 49 s, 186 violations
   fifth pass:   3 min 54 s,  12 violations
   later passes: 1, then 0 after the eighth

The route ended at 22:22 with 0 violations, after 3 h 8 min 33 s in all
(pass-9, on 8 threads: 7 passes, about 1 h 53 min without the net-name stage).
The first pass gained what the thread test promised, but the second and third
passes took 1 h 51 min together. Where their violations lay was not read (the
router writes its report at the end), and whether the thread count, the tree
stage's 7,277 added cells or the placement of the one-hot RTL slowed them is
not known. The net-name stage's extraction of the route::

   5_2_route_drt: func setup WNS 63.6 ps, TNS 0.0 ps at the slow corner; hold WNS -8.0 ps at the fast corner, -15.5 ps at the slow, TNS -46.4 ps
   5_2_route_drt: 83789 cells and macros, 22550.5 um2, 54.7% of the core

against the global-route stage's func setup +64.6 ps and hold +4.7 ps at FF,
+5.1 ps at SS.

Hold from the global route to the detailed route
------------------------------------------------

A probe timed hold at FF for every endpoint under +30 ps, once on
``5_1_grt.odb`` with the global-route estimate and once on the net-name
stage's ``5_2_route.odb`` with its extraction ``5_2_route_drt.spef``, both
with the SDC read again (func mode, the reference pin at the mean arrival),
and compared them endpoint by endpoint:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints under +30 ps after the route
     - 11,801 (11,466 of them also under +30 ps at the global route)
   * - Drop from the estimate to the extraction, median / 90% / 99% / 99.9%
     - 0.5 / 2.1 / 4.9 / 9.1 ps
   * - Largest drop
     - 22.6 ps, on ``g_bank[3].u_bank.data[171]`` SI (+15.6 to -7.0 ps)
   * - After the route, under 0 / 3 / 5 / 12 ps
     - 7 / 26 / 109 / 2,583

The largest drops are on scan-in pins fed straight from the previous
register of the chain, whose short nets the estimate gives almost no wire.
The ECO stage's 12 ps margin, which allows for its own route of the whole
block, thus takes about 2,600 endpoints where a margin of 5 ps would take
about 110. With each endpoint's drop as measured, a repair of the
global-route stage to a margin M would leave, after the route:

.. list-table::
   :header-rows: 1

   * - M (ps)
     - Under 0 ps
     - Under 5 ps
     - Under 12 ps
   * - 10
     - 6
     - 21
     - 2,485
   * - 15
     - 3
     - 7
     - 211
   * - 20
     - 1
     - 3
     - 13

These are estimates from pass-13's route, which a repair to a larger margin
would change; no route has been run with them.

Hold repair to a 20 ps margin at the global-route stage (trial grt-m20)
-----------------------------------------------------------------------

Trial grt-m20 ran the global-route stage on a copy of pass-13's
``4_cts.odb`` with the hold repair's margin at 20 ps in place of 5, on 2
threads beside pass-13's detailed route. Its first route repeated pass-13's
(hold -15.7 ps at FF), and then::

   hold_repair: margin 20 ps
   [INFO RSZ-0046] Found 9260 endpoints with hold violations.
        8130 |       0 |    9484 |            0 |    +3.0% | -15.554 | -36.582 | g_port[3].u_port.egress_data[17]$_DFF_P_/SI

It was stopped by hand at 22:48, 8,130 iterations and about 9,500 buffers
into the repair (3.0% more cell area), where pass-13's repair to 5 ps had
started from 813 endpoints and added 1,230 cells in the whole stage. A margin
that covers the detailed route's drop at the global-route stage therefore
costs some 9,000 more cells; the drop table above says that a repair after the
route, at a small margin and with only the changed nets routed again, needs
about a hundred.

ECO stage
---------

The ECO stage started at about 22:28 on the route above. Its slew repair
mended 16 pins on 5 nets (5 buffers, 5 stronger drivers). Its hold round, to
the 12 ps margin at either corner, then stopped the stage at 22:32, and
``make signoff`` with it (exit status 2)::

   [WARNING STA-0363] pin 'score_out[466]' not found.
   [ERROR STA-2200] get_property object is null.
   Error: route_eco.tcl, 50 STA-2200

The round takes its endpoints from the timer and looked each one up as a cell
pin; ``score_out[466]`` is an output port, the first port under the margin in
any run so far. The round now buffers an output port's hold between the
port's net and the port (commit after 618d8ea); tried on this database on
placement estimates for that port only (hold +28.7 to +38.5 ps), not in the
stage. So pass-13 ends in its ECO stage: ``make signoff`` stopped there, and
no sign-off, final-stage or own-check figure exists for it.
