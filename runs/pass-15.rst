The ECO stage and sign-off again on pass-14's detailed route (pass-15)
=====================================================================

pass-15 continues pass-14 (``pass-14.rst``) in the same build folder. The
netlist, placement, tree, global route and detailed route are pass-14's, made
by ``make signoff`` from a clean clone of 406d65a: the RTL with ``hreadyout``
and ``hresp`` forced by ``hresetn`` and the synchronizers stitched in stage
order. Only the ECO stage's settings changed after that detailed route
(cf1a905: the full route again, hold repaired to 12 ps), so the run starts
again from the saved ``5_2_route_drt.odb``. The clone was advanced to each
commit named below before the step that reads it.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Started
     - Time
     - Result
   * - ``make route-eco``: net names, ECO stage, filler
     - 0f8c0db
     - 14:47
     - 1 h 31 min 40 s
     - 2,491 hold buffers, full route 0 violations after 6 passes
   * - ``make signoff``: final stage, sign-off (the own checks did not run, below)
     - 0f8c0db
     - 16:19
     - 54 min 44 s
     - SIGNOFF FAIL on one slew pin
   * - ``make route-slew``, first try (other nets' guides set aside)
     - ff4ce32
     - 17:15
     - stopped at 17:46
     - 1,381 violations after the first pass
   * - ``make route-slew``, second try (guides kept)
     - 2414f9d
     - 17:48
     - stopped at 18:00
     - 477 violations at 40% of the first pass
   * - ``make route-slew``, full route
     - 4340f7f
     - 18:01
     - 1 h 21 min 44 s
     - 0 violations after 9 passes, 0 pins over the slew limit
   * - ``make signoff``: final stage, sign-off, own checks
     - 4340f7f
     - 19:23
     - 1 h 1 min 30 s
     - SIGNOFF PASS; own checks: 6 pass, 3 fail (status 2)

The ECO stage
-------------

On the detailed route's extraction (the same as pass-14's)::

   5_2_route_eco_before: func setup WNS 34.2 ps, TNS 0.0 ps at the slow corner; hold WNS -7.1 ps at the fast corner, -1.8 ps at the slow, TNS -109.0 ps

The round found 27 slew pins on 7 nets (7 stronger drivers, one of them a scan
flop made SDFHx2, and 8 buffers), then repaired hold to 12 ps at either
corner::

   eco: hold round 1, 2404 endpoints under 12 ps at either corner, 2404 hold buffers
   eco: hold round 2, 87 endpoints under 12 ps at either corner, 87 hold buffers
   eco: hold repair, 2491 hold buffers, 0 endpoints left for lack of setup slack
   route_eco: 4915 changed signal nets, full route

Its slew check on the new global route found 2 pins over 272 ps on one
changed net and mended them with a stronger driver. The full route of 91,023
nets then took 1 h 17 min 37 s on 14 threads (peak 39.4 GB), 0 violations
after 6 passes (32,661, 6,841, 5,879, 191, 5, 0) and 1.0547 m of wire. On its
extraction::

   5_2_route_eco: func setup WNS 33.8 ps, TNS 0.0 ps at the slow corner; hold WNS 5.8 ps at the fast corner, 7.3 ps at the slow, TNS 0.0 ps
   5_2_route_eco: 89257 cells and macros, 22952.8 um2, 55.6% of the core
   clock_clone: 12704 clock network load pins measured, 0 nets with a pin over 60.0 ps at the slow corner, worst pin 57.8 ps
   route_eco: 1 pins over the slew limit on the new extraction (report only)

The pin over the limit is ``_076965_/A`` at 322.95 ps at SS, on an unchanged
net: a scan flop's QN (``u_regs.u_core.read_hold[16]``, SDFHx1) at the top of
the west column drives the next flop's SI beside it and a NAND2 input 86 um
further south. The stage checks slew only on the nets that its round changes,
and its full route moved this one.

First sign-off
--------------

``signoff run --record`` on that database: **SIGNOFF FAIL**, 26 checks
passed, electrical failed on that one pin (``slew/func/SS`` and
``slew/shift/SS``: 0.3229 ns against 0.32). Its other figures:

* setup +35.1 ps func at SS (``u_tracker.slot_busy[15]`` to
  ``u_fetch.ring_tail_q[0]``); hold +6.1 ps at FF (a shift path into
  ``u_score.stage_2_q[3]`` SI), +14.5 ps at TT, +7.7 ps at SS;
* clock slew 53.1 ps at TT; port skew 41.9 ps (core_clk, SS);
* worst other slew 0.289 ns at TT, 0.283 ns at FF; worst capacitance 16.6 fF
  of 23.04;
* IR 1.82% VDD, 1.95% VSS; power 112.5 mW at TT on the workload;
* routing, drc, lvs, crossings (11 of 11), structure, equiv, gatesim, bench,
  coverage and mutants pass; the mutants' survivors are the two listed in the
  README.

The make target's own checks did not run: the shell that ran ``make signoff``
ended while the sign-off command finished, and the own checks would have read
a database that the slew repair below replaces.

The slew repair
---------------

``flow/route_slew.tcl`` repairs the ECO stage's route. On this database it
made the flop SDFHx2 (the next stronger LVT scan flop) and put a BUFx6f
repeater halfway to the NAND2, so six nets changed (the flop's pins and the
repeater's). Its first try set every other net's guides aside, as the ECO
stage's incremental mode does. The router's first pass over the block then
found 1,381 violations, far from the changed nets, 782 of them metal spacing
on M1 and 541 on M2; the second pass was at 1,351 halfway, and the try was
stopped. The second try kept every net's guides, as the ECO recipe of the
sign-off command's closing notes does, and met the same: 477 violations at 40%
of the first pass, where the first try had 483. Where these violations lie
and why the router sees them on a route that it left clean was not read; the
deck and sign-off's routing check passed that route.

The step then routed every net again from its guide (4340f7f,
``SLEW_INCREMENTAL = 0``), as the ECO stage does. Its first two passes ended at 32,891 and 7,328
violations; all nine were 32,891, 7,328, 6,119, 193, 5, 3, 1, 1 and 0, in
1 h 14 min on 14 threads (peak 40.7 GB), 1.0549 m of wire. On the new
extraction::

   5_2_route_slew: func setup WNS 33.0 ps, TNS 0.0 ps at the slow corner; hold WNS 7.5 ps at the fast corner, 9.8 ps at the slow, TNS 0.0 ps
   5_2_route_slew: 89258 cells and macros, 22953.0 um2, 55.6% of the core
   route_slew: 0 pins over the slew limit on the new extraction

The route of the whole block moved hold at FF from +5.8 ps to +7.5 ps without
a new hold buffer.

Final sign-off
--------------

``signoff run --record``, called by ``make signoff`` on the slew step's
route: **SIGNOFF PASS**, 27 checks passed; lock, frozen, antenna, rebuilt,
levels, faults and record are not applicable to this run. Its figures
(``signoff.csv``, ``worst-paths.txt``):

* setup +33.2 ps func at SS (``u_tracker.slot_busy[0]`` to
  ``u_sched.g_port[0].u_port.tail_q[2]``, the allocation path), +193.3 ps at
  TT, +259.7 ps at FF;
* hold +10.2 ps at SS, +14.2 ps at TT, +7.7 ps at FF (the same shift path into
  ``u_score.stage_2_q[3]`` SI as before the slew step);
* clock slew 53.6 ps at TT; port skew 40.8 ps on core_clk at SS;
* data slew: 0 pins over, worst 0.314 ns at SS at ``place23780/A``, 6 ps under
  the limit; capacitance worst 16.3 fF of 23.04 fF;
* IR 1.82% VDD, 1.95% VSS; power 112.5 mW at TT on the workload;
* routing 0 opens and 0 shorts on 91,024 nets, the deck on 90 of 450 windows
  0 judged markers, lvs, equiv, gatesim, crossings 11 of 11, bench (ingress
  and egress 1, drift egress 0.9991 against its bar of 0.99, latency 7),
  coverage and mutants (the two survivors listed in the README) pass.

Own checks
----------

``make signoff`` ran the own checks beside the sign-off command and ended with
status 2, because three of them fail:

* stage_margins FAIL: placement +75.2 ps, tree -0.4 ps, global route
  +27.7 ps, all at ``u_fetch.ring_tail_q[4]`` D (the allocation path),
  against +120, +80 and +40 ps; pass-13's placement gave +119.6 ps on the
  same path, and why pass-14's placement lost 44 ps there was not read;
* rc_correlation FAIL: 60 of the 500 worst endpoints differ by more than
  30 ps between the placement estimate and the extraction (worst 52.9 ps);
  wire capacitance +0.43%;
* rc_fit FAIL: a refit on this route differs from ``flow/rc_fit.tcl`` in
  clock h_resistance by 5.6% and clock v_resistance by 6.8%;
* clock_slew PASS: 0 of 15,109 clock pins over 60 ps in both modes, worst
  58.3 ps at SS at ``g_bank[1].u_bank.u_read_gate.u_icg/CLK``;
* release_loop PASS (+234.7 ps), scan_shift PASS (16 chains on
  ``6_final.v``), slvt_share PASS (1.91%), utilization PASS (46.45% at the
  start, 56.09% final), xstate PASS (22,308 samples, none unknown).

``make views`` and ``make check-views`` were not run on pass-15.

Global-route congestion
-----------------------

``congestion-pass14.png`` is the congestion map of the global route that
pass-15 carries (pass-14's, drawn by ``flow/grt_map.tcl``): overflow 0, the
SRAMs drawn as blocked, and no hot spot between them or in the band below.
