The full run with the AHB reset fix, the synchronizer stitch and the incremental ECO (pass-14)
===============================================================================================

pass-14 is ``make signoff`` from a clean clone of commit 406d65a, with a build
folder that started empty, at 07:43. At 07:50 (synthesis) and again at 08:00
(tree stage) the clone was advanced to 16118cf and then 4cb5582, whose changes
against 406d65a are the bench and run records, which only the sign-off run
reads. Against pass-13 (cfb39dc) the flow has these changes:

* ``hreadyout`` and ``hresp`` are forced high and low by ``hresetn`` through
  one gate each (fbefa75);
* each synchronizer's stages are stitched consecutively in stage order
  (e5d57e9);
* the ECO stage routes a round of up to 3,000 nets alone, keeping every other
  net's wires, after repairing hold to 8 ps instead of 12, and routes the whole
  block again only if that leaves violations (cf50592, 406d65a).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - func setup WNS at SS
     - Hold WNS at FF
     - Cells and macros
   * - placement
     - 20 min
     - (stage_margins check, below)
     - -
     - -
   * - tree
     - 59 min 20 s
     - -0.4 ps
     - -16.5 ps
     - 85,517
   * - global route
     - 27 min 37 s
     - +19.5 ps at the first route, +27.7 ps at the end
     - -10.8 ps at the first route, +5.0 ps at the end
     - 86,758

The global route ended with overflow 0 (M6 at 49.7%, M2 to M4 at 43 to 46%).
Its clone rounds left the clock network's worst load pin at 51.5 ps at SS on
the estimate, under the 54 ps aim, where pass-13 ended at 65.5 ps.

The tree is 130 ps later than pass-13's
---------------------------------------

The scripts of the tree stage are those of pass-13, but the tree is not::

   pass-13 (eco-i1)  cts: core_clk from the tree builder slow: 10107 registers, mean 516.3 ps, from -172.7 to +99.4 ps
   pass-14           cts: core_clk from the tree builder slow: 10107 registers, mean 593.8 ps, from -164.6 to +152.7 ps
   pass-13 (eco-i1)  cts: core_clk after pass 4 slow: 10107 registers, mean 598.2 ps, from -18.8 to +16.6 ps
   pass-14           cts: core_clk after pass 4 slow: 10107 registers, mean 728.7 ps, from -17.7 to +15.1 ps

The balancing passes raise every branch to the latest one, so the tree
builder's latest register (+152.7 ps against +99.4) put 130 ps on the mean
arrival at SS. The first slew round also met a worse net (241.0 ps against
160.4). The placement is a different one: the changed netlist (two gates in
the register block) moved global placement, and the clock gate clones differ
region by region. Which branch came out late was not read. The later tree
costs in two ways that the reports show:

* hold before the tree stage's repair: TNS -58,908 ps at FF on 3,588
  endpoints against -43,013 ps on 2,852, led by the west column's
  ``score_in`` stems (97 of the 112 worst against 20), which count from the
  budgets' reference pin; the repair put in 10,029 hold buffers;
* setup after the tree: -0.4 ps at ``u_fetch.ring_tail_q[4]`` D, the
  allocation path that limited pass-13 at +68.6 ps.

The global-route stage's setup repair brought the allocation path back to
+27.7 ps, short of the +40 ps margin.

Detailed route
--------------

The route stage took 1 h 25 min 47 s on 14 threads (pass-13: 3 h 9 min on an
older machine), 0 violations after 8 passes (32,234, 6,942, 5,968, 195, 11,
3, 3, 0), with a peak of 38.8 GB by the process's own count. On its
extraction::

   5_2_route_drt: func setup WNS 34.2 ps, TNS 0.0 ps at the slow corner; hold WNS -7.1 ps at the fast corner, -1.8 ps at the slow, TNS -109.0 ps

The ECO stage's incremental route
---------------------------------

The ECO stage started at 11:00. Its repair found 27 slew pins on 7 nets (7
stronger drivers, 8 buffers), then::

   eco: hold repair, 814 hold buffers, 0 endpoints left for lack of setup slack
   route_eco: 829 new or resized cells
   route_eco: 1624 changed signal nets, incremental route
   route_eco: wires taken off 0 of 1624 changed nets, 87670 nets keep their wires
   route_eco: 1676 nets to route

The changed nets had no wires left when the stage came to take them off, so
the database's own edits had already removed them. Each of the three
detailed routes then stopped on a pin that the router found without an access
point, each time a different one beside the round's cells::

   [ERROR DRT-1231] Pin u_fetch.g_desc\[0\].page_q\[19\]$_DFF_P_/SE does not have access point
   route_eco: 1 pins without access points, their nets' wires taken off, routing again
   [INFO DRT-0199]   Number of violations = 4040.
   [ERROR DRT-1231] Pin u_score.stage_2_q\[213\]$_DFF_P_/D does not have access point
   route_eco: 2 pins without access points, their nets' wires taken off, routing again
   [INFO DRT-0199]   Number of violations = 7460.
   [ERROR DRT-1231] Pin u_score.stage_2_q\[243\]$_DFF_P_/D does not have access point
   Error: route_eco.tcl, 272 route_eco: detailed route failed: DRT-1231

After the third the stage stops by design, and ``make signoff`` ended at
12:12 with status 2, 4 h 28 min after it started (the ECO stage began 3 h 17 min after the start). The first pass of each try
also grew (4,040, then 7,460 violations), so more retries were not expected
to converge. The pins lie on nets that keep their wires and have no guides,
as on drt-6 (``eco.rst``); why the router loses their access points was not
found. config.mk returns to the full route after a 12 ps round (cf1a905).

What was not run
----------------

No ECO route finished, so pass-14 has no final database, no sign-off run and
no own check. Its placement margin was not measured (the stage_margins check
runs only at the end of a full run). The figures above are the flow's own.
