The ECO stage on a routed block
===============================

drt-6 is the first detailed route of the tree by region with no router
violations (``clock-structure.rst``). It is the database on which the ECO
stage was taken apart, because its first round ran to 1.66 million
violations and its sign-off run failed routing and DRC that the router had
counted clean. Three faults lay behind this, one in the flow's own order of
steps and two in how the ECO drove the tools. This record gives the lines
that showed each one, the fix, and the runs that checked it.

The sign-off run of drt-6
-------------------------

drt-6's route went through the filler and final stages of commit 73d5fa2 (the
net-name stage of the time, no ECO) and one full ``signoff run`` from a clone
of commit 66d7e84, with the flow's databases linked in (run so6, about 40 minutes).
Its verdict::

   SIGNOFF FAIL kv_page_gather (not signed off): 21 passed; failed: routing, drc, lvs, clocks, record; open: slack, electrical

Clock slew and port skew passed (the one failing clocks item was the open
row for them, which nothing failed under any more). IR drop was 1.77% of
2.5%. Setup was +35.6 ps. What failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing
     - about 12,200 markers in 12 rules, Corner_Spacing on M2 to M7 the most
     - router patches lost, below
   * - drc
     - 25,974 V1.M2.EN.2, 2,497 M3.S.6, 487 M2.S.6 and 24 others
     - router patches lost, below
   * - lvs, drc
     - 15 M2 pieces of the database missing from the GDS
     - short route ends joined by the GDS stream, below
   * - slack
     - hold -7.4 ps at FF (13 endpoints), -6.7 ps at SS, -7.0 ps at TT
     - no ECO
   * - electrical
     - 56 pins over the 0.32 ns slew limit at SS, 46 at TT and FF
     - no ECO

The patches
-----------

The routing check noted that no wire had a patch, and that
``extract_parasitics`` drops them. The net-name stage (``route_names.tcl``)
extracted the route to time it and then wrote the database, so every wire
lost the small patches that the detailed router adds for minimum area and
corner spacing. eco-4's 45,687 routing markers, which its router had also
counted as 0, have the same cause: that ECO extracted before it wrote. Both
stages now write the database first and extract after.

The route over the route
------------------------

The ECO's first round on drt-6 (161 cells) took the wires off only the
changed nets, yet track assignment worked on every net::

   [INFO DRT-0157] Number of guides:     933611
   [INFO DRT-0184] Done with 408140 vertical wires in 11 frboxes and 302409 horizontal wires in 6 frboxes.
       Completing 30% with 1660664 violations.
       elapsed time = 00:08:47, memory = 41605.35 (MB).

The detailed router reads the wires already in the database and, in its
first three passes, leaves alone every net that has them. Track assignment
does not: it lays tracks on every guide it reads, over the wires that are
already there. The ECO stage now takes the guides off every net that keeps
its wires, after the incremental global route, so that only the changed nets
have guides. On the same round track assignment then took 2,316 wires for
380 nets, and the first pass ended at 1,702 violations instead of running
away.

The repair's view of the route
------------------------------

``repair_design`` and ``repair_timing`` estimate the parasitics of every net
again before they start, so the ECO repaired on placement estimates, not on
the extraction it had read. On drt-6's route::

   slew_exp: spef view 56 slew violations
   [INFO RSZ-0034] Found 8 slew violations.

The source ``detailed_routing``, which would keep the extraction, stopped the
session with a segmentation fault in ``repair_design``. The ECO stage now
repairs with its own procedures in ``flow/eco_repair.tcl``, which read the
misses from the extracted view and change only those nets: a stronger
driver for each net with a load over the slew limit, a buffer for each half
of a net's loads where 8 or more are over, a repeater halfway where they lie
over 30 um from the driver, and a hold buffer in front of each endpoint under
the 5 ps margin at either corner where its setup slack leaves 40 ps. On
drt-6's route::

   eco: slew repair, 56 pins over the limit on 8 nets, 7 drivers made stronger, 9 buffers
   eco: 0 pins over the slew limit after the repair, new nets on placement estimates
   eco: hold repair, 163 hold buffers, 0 endpoints left for lack of setup slack
   eco_test_after_repair: func setup WNS 19.6 ps, TNS 0.0 ps at the slow corner; hold WNS 5.0 ps at the fast corner, 6.5 ps at the slow, TNS 0.0 ps

Pins without access points
--------------------------

The round of 380 nets (eco-6e, the guide fix with the old repair) reached its
third pass, then stopped::

   [ERROR DRT-1231] Pin u_tracker.g_slot\[2\].mask_q\[2\]$_DFF_P_/SE does not have access point

The pin belongs to a register beside a new hold buffer, on a scan enable net
that the round did not route. The ECO stage now routes again the signal nets
of the cells beside each changed cell as well, and repeats the detailed route
up to twice with the nets of any pin that the router reports without an
access point taken off.

How many neighbours
-------------------

The first try took every cell within 1 um of a changed cell in both
directions (eco-6f, the present repair on drt-6's route). That gave 3,665
cells beside 179 changed ones and 6,165 nets to route, and the first pass
ended far worse than eco-6e's round of 380 nets::

   route_eco: 80454 nets keep their wires, 6165 nets to route
   [INFO DRT-0199]   Number of violations = 36566.

eco-6f was stopped there. Each new net is routed against wires that the first
three passes may not move, so the count grows with the nets handed over. The
stage now takes only the cells in the changed cell's row within 1 um, and
those in the next rows that touch it: 1,472 cells and 2,941 nets on the same
round (eco-6h). Its first pass ended at 18,893 violations in 23 minutes and
its second at 2,289; the third then reported the same pin as eco-6e::

   [ERROR DRT-1231] Pin u_tracker.g_slot\[2\].mask_q\[2\]$_DFF_P_/SE does not have access point

So the neighbours' nets did not prevent the stop, and they cost far more
router work than the changed nets alone (eco-6e: 1,702 after the first pass).
Whether that register lies beside a changed cell was not checked. eco-6h was
stopped there, before the stage's retry. The next
step is to route only the changed nets and to take a net off only for the pins
that the router reports, and to find why that one pin loses its access.

Time
----

Each of the router's first three passes visits the whole block, whatever the
number of nets it routes: the first pass took 25 to 27 minutes for 380 nets
and for 6,165 nets alike, at 33 to 37 GB, on 8 threads. An ECO round therefore
costs about 70 minutes before the passes that repair violations, against about
two hours for the whole detailed route.

What was not run
----------------

No round of the present ECO stage has finished its detailed route, so the
repair's figures above are the repair's own view (changed nets on placement
estimates), not a new extraction, and no sign-off run has seen an ECO of this
stage.

The 15 M2 shapes
----------------

so6's GDS lacks 15 M2 pieces of its database, from y = 5.9 to 140.0 um (the
report prints five). All 15 are the same case. A route ends on M2 in a
straight segment and then a 3 nm stub whose end has no extension, while the
point between them has the default half-width extension of 9 nm::

   - net31495 ( g_port\[0\].u_port.egress_data\[155\]$_DFF_P_ SI ) ( hold31496 Y ) + USE SIGNAL
     + ROUTED M1 ( 57933 16425 ) VIA12 ( 57249 * ) VIA23 ( * 16317 ) VIA23 ( 57000 * )
    ( 56997 * 0 ) ;

The database and the DEF agree: OpenROAD reads ``6_final.def`` back to the
same list of wire boxes as ``6_final.odb``. KLayout's DEF reader, which the
GDS stream uses, joins an end segment shorter than half the width into the
segment before it, and the joined path loses the extension at the joint,
6 x 18 nm at each end. ``6_1_merge.log`` has one warning for each::

   Joining path (or parts of it) because of short-edged begin or end segments (layer M2 ...)

No reader option changed it (``joined_paths`` either way, KLayout 0.30.8 and
0.30.12). Every piece lies over the M2 pin of a scan flop, so the flattened
M2 was unchanged, and only the comparison of wires saw the loss. The final
stage now rewrites each such end segment in ``6_final.def`` as a path of its
own (``flow/final_def_stubs.tcl``, after ``write_def``). On so6's DEF it split
15 segments of 15 nets, the stream gave no joining warning, and a comparison
of the database's wire boxes with the new GDS found none missing on any layer,
with the flattened geometry unchanged on every layer. The sign-off check
itself has not yet been run on a GDS written this way.

The changed nets' slew on the round's global route (eco-p9)
------------------------------------------------------------

pass-9 failed sign-off on data slew after its ECO round (``pass-9.rst``). A
reading of its databases showed where the length came from: in the detailed
route's database the global-route guides of ``u_fetch.ingress_data_q[1]`` and
``net22546`` summed to 91.2 and 94.1 um; in the ECO round's database, after
its incremental global route, to 324.9 and 299.8 um (the sum of each guide
box's longer side, all layers). Both nets had gained a hold buffer in the
round, so the incremental route chose their new paths among the round's other
4,175 buffers, and the detailed route followed the guides. The round's slew
check had run before that route, on the extraction, and after its repair only
on placement estimates.

From commit f1e3965 the stage estimates every net from the new global route
before its detailed route and measures each load pin of a net that a new or
resized cell touches at the slow corner. A pin over 272 ps (the global-route
stage's 15% margin under 0.32 ns) gets the stage's slew repair (a stronger
driver; a repeater halfway to the loads over the aim), and the nets are routed
globally again, in up to two rounds.

eco-p9 ran the stage of f1e3965, up to the detailed route, on a copy of
pass-9's build: the net-name stage again on pass-9's detailed route, then the
ECO round. It repeated pass-9's round (28 slew pins on 2 nets, 3 buffers and
2 stronger drivers; 4,176 hold buffers in three rounds, against 4,175 in
pass-9, since the copy was built with the RC refitted on pass-9's route). On
the new global route::

   eco: 14 of 10494 load pins on 7657 changed nets over 272.0 ps at the slow corner, 0 without a slew

The 14 pins lie on 6 write data nets below the macros, and include the pins
that sign-off failed (448.6 ps at ``u_fetch.g_write[0].write_data_q[1]`` D
and 468.8 ps at ``u_fetch.g_write[2].write_data_q[71]`` D on the estimate,
against 0.471 and 0.393 ns on the flow's extraction of pass-9's ECO route).
The repair put one repeater on each net and made its 6 drivers stronger; the
second global route left none over 272 ps, and the two nets' guides summed to
72.4 and 84.9 um::

   eco: slew repair, 14 pins over the limit on 6 nets, 6 drivers made stronger, 6 buffers
   route_eco: slew round 1 on the global route, 12 new or resized cells
   eco: 0 of 10512 load pins on 7669 changed nets over 272.0 ps at the slow corner, 0 without a slew

Two earlier copies of the probe stopped in the repair with EST-0104
(inconsistent parasitics state): once every net has an estimate, a master
swap leaves its net pending in the estimator and the next ``insert_buffer``
refuses to start. The repair now inserts its buffers first and swaps the
masters last, and the round estimates every net from placement before and
after its edits.

Not run: the probe stopped before the detailed route, so what that route and
a new extraction make of the repaired nets is not known from it; the next
full run is the first to route them.

The incremental mode on a probe of gcd (eco-g1)
-----------------------------------------------

The stage's incremental mode keeps every unchanged net's wires, takes the
guides off those nets, and routes only the round's nets in detail. Before its
first use on the block, its mechanics were tried on the platform's own gcd
design (ORFS ``designs/asap7/gcd``, routed with the stock flow on 2 threads):
19 hold buffers from ``repair_timing -hold -hold_margin 40`` inside an
incremental global route, a legalization of every cell (not the stage's, which
locks all but the new ones), and a detailed route in three forms.

.. list-table::
   :header-rows: 1

   * - Form
     - Router passes
     - Violations at the end
   * - every net keeps its guide, unchanged nets keep their wires
     - 4
     - 0 (35 s)
   * - only the changed nets have guides (the stage's incremental mode)
     - 12 of a limit of 12
     - 5, unchanged from the fourth pass
   * - the same, then every wire off and every kept guide back (the fallback)
     - 6
     - 5

The 5 violations are M1 spacing of the clock root net ``clknet_0_clk`` to two
moved clock buffers and one M2 short, and they stayed through the fallback's
full route too, so the probe's unlocked legalization, not the missing guides,
is their likely cause; the stage's own legalization moves only new cells, which
the probe did not copy. An earlier try of the second form, with the router's
default limit of 64 passes, held 5 violations to the sixteenth pass, then rose
to 32 and was stopped by its 15-minute time-out in the 39th pass. The probe showed two facts that the stage now uses.
Putting a net's kept guides back with ``odb::dbGuide_create`` works (336 nets,
which the route then read: 3,078 guides against 834). The router keeps the
pass limit of its last call: the fallback's route, given no limit, stopped
after 6 passes because the call before it had a limit of 8. The stage now
gives every call its limit and falls back to the full route when the
incremental one ends with violations after 20 passes.

What the probe does not show: the first form ran to 1.66 million violations in
track assignment on drt-6, a block of 86,000 nets, against gcd's 460, so the
probe says nothing about which form suits the block. The next full run is the
first to use the incremental mode on it.
