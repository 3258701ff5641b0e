The first full run with the lead change and the refit (pass-9)
==============================================================

pass-9 is ``make signoff`` from a clean clone of commit 34ed18c, with a build
folder that started empty, on 8 threads. It began at 00:35 and ran end to end
without a stop. Its flow differs from release 1.0's (6d6a4c1, pass-8) in two
places: the tree stage raises a short SRAM clock lead by delay buffers in
front of the channel's branch buffer instead of hanging the bank's repeater a
trunk level up, and ``flow/rc_fit.tcl`` is the RC fitted on pass-8's route.
Through the global route it repeats the trial fit-p8 figure for figure. The
clock driver clones of beb9e0e came after its start and are not in it.

The sign-off command fails it on data slew: **SIGNOFF FAIL**, electrical,
9 pins over 0.32 ns at SS (worst 0.469 ns). Release 1.0 (pass-8) stays the
last run that sign-off passes.

The trials clone-p8 and clone-p9 shared the machine with its tree stage and
with the first hour of its detailed route, so those stages took longer than in
pass-8.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Time
     - Figures
   * - Synthesis, floorplan, placement
     - 00:52
     - 17 min
     - placement +120.1 ps (the stage_margins check)
   * - Tree
     - 01:39
     - 47 min
     - func setup +56.8 ps; hold -21.0 ps FF, -14.6 ps SS before the global-route stage
   * - Global route and congestion map
     - 02:02
     - 22 min
     - func setup +57.5 ps; hold +0.7 ps FF, +4.1 ps SS after 210 hold buffers; overflow 0
   * - Detailed route, net names and extraction
     - 04:05
     - 2 h 3 min
     - 0 violations after 7 passes; setup +56.4 ps, hold -15.7 ps FF, -17.3 ps SS
   * - ECO stage
     - 06:18
     - 2 h 13 min
     - 3 slew buffers, 2 drivers made stronger, 4,175 hold buffers (4,180 cells); 0 violations after 7 passes, 1.054 m of wire; setup +35.2 ps, hold +4.1 ps FF, -3.7 ps SS
   * - Fill and final stage
     - 06:27
     - 9 min
     - GDS and final report
   * - ``signoff run --record``
     - 07:03
     - 36 min
     - SIGNOFF FAIL (electrical)
   * - Own checks
     - 07:29
     - 26 min
     - five pass, four fail

The detailed route left hold 11 to 16 ps below the global route's, against
11 ps in pass-8, so the ECO stage's 12 ps repair took 4,175 hold buffers
against pass-8's 2,503, and cost 16 ps of setup at SS.

Sign-off
--------

The sign-off command ran with ``--record`` from 06:27 to 07:03 on 8 threads::

   SIGNOFF FAIL kv_page_gather (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +37.5 ps at SS (the scheduler's ``g_port[1]`` slot
pointer into ``ready_stay_q``), +240.4 ps at TT and +281.2 ps at FF; hold
+7.4 ps at SS, +12.5 ps at TT and +4.6 ps at FF; clock slew 53.5 ps at TT;
port skew 48.5 ps at SS (limit 50 ps); static IR 1.96%; 111.0 mW at TT on the
workload; 11,430.7 um2 of cells; 1.054 m of wire. The clone's
``runs/signoff.csv`` took these figures; the committed file keeps release
1.0's, since this run does not pass.

Every other check passes. The electrical check fails at every corner and in
both modes on the same nets:

.. list-table::
   :header-rows: 1

   * - Pin at SS (func)
     - Slew
     - Net
   * - ``u_fetch.g_write[0].write_data_q[1]`` D
     - 0.471 ns
     - ``u_fetch.ingress_data_q[1]``: an INVx2 at x = 121 um driving 45.5 fF of wire to a register at x = 46 um, a BUFx3 beside it and an ECO hold buffer at x = 91 um
   * - ``eco_hold39902`` A
     - 0.431 ns
     - the same net
   * - ``eco_hold40656`` A
     - 0.424 ns
     - ``net22546``: a BUFx2 at x = 172 um driving 38.5 fF of wire to a register at x = 212 um and an ECO hold buffer at x = 257 um
   * - ``u_fetch.g_write[2].write_data_q[71]`` D
     - 0.393 ns
     - the same net
   * - ``u_fetch.g_write[0].write_data_q[3]`` D, ``eco_hold40298`` A
     - 0.371, 0.357 ns
     - write data nets of the same kind
   * - three gate inputs
     - 0.322 ns
     - -

(figures of the flow's own extraction of the ECO route, read at SS; sign-off's
worst are 0.4685 and 0.4288 ns on the first two pins). On the detailed route's
extraction the same register inputs were at 0.125, 0.133 and 0.109 ns, and
``u_fetch.ingress_data_q[1]`` had the same pins (a register stood where the
hold buffer now stands) on 16.2 fF of wire, and ``net22546`` 18.6 fF: the
ECO stage's route took both nets about 2.5 times as long. The ECO stage
repairs slew on the detailed route's extraction before it adds the hold
buffers, and checks the limits again only on placement estimates, which
showed no pin over. Its 4,175 hold buffers stand among the write data
registers below the macros, and its route of the whole block, 4,180 cells
fuller, took these write data nets round them. A slew repair with margin in
the ECO stage, after the hold buffers as well as before them, or fewer hold
buffers there, are the candidates; neither is written or run yet.

Clock-path slew
---------------

The flow's extraction of the detailed route and of the ECO route put two
nets' pins over 60 ps at SS, which the clone trial clone-p9 mended at the
global-route stage (``clock-slew.rst``):

* ``net29605``: ``clock_delay30171/A`` 104.9 ps and ``clock_slew29673/A``
  64.8 ps (71.9 ps on the global-route estimate);
* bank 1's read clock, ``clkbuf_leaf_20_g_bank[1].u_bank.read_clock/A``,
  63.4 ps (67.3 ps on the detailed route; 59.8 ps on the global-route
  estimate).

Own checks
----------

The own checks ran from 07:03 to 07:29, and ``make signoff`` ended with exit
status 2 at 07:29, 6 h 54 min after the clone::

   CHECK xstate PASS 22308 samples, none unknown
   CHECK slvt_share PASS 1.40% SLVT (1209 of 86593 cells, instances counted), limit 28.0%
   CHECK utilization PASS core 289.44 x 142.56 um (41262.6 um2), die 293.76 x 146.88 um, starting utilization 46.32%
   CHECK stage_margins FAIL cts WNS +56.8 ps is under its +80 ps margin (place +120.1 ps, cts +56.8 ps, grt +57.5 ps, signoff +37.5 ps)
   CHECK release_loop PASS 40 ack registers of 8 ports reach the slot-free registers in one cycle, worst slack 251.9 ps
   CHECK rc_correlation FAIL placement: 178 endpoints differ by more than 30 ps; placement estimate: 500 worst endpoints within 97.8 ps, wire capacitance -0.01%
   CHECK clock_slew FAIL ... func SS 3 of 14863 pins over, worst 104.0 ps at clock_delay30171/A (rise), limit 60.0 ps; func TT 2 of 14863 pins over ...; func FF 1 of 14863 pins over ... (the same in shift)
   CHECK rc_fit FAIL .../flow/rc_fit.tcl disagrees with this fit beyond 5%: clock h_resistance 5.2% off
   CHECK scan_shift PASS 16 chains shifted on 6_final.v

Against pass-8: the tree stage's worst endpoint is now the scheduler's port 1
slot pointer (+56.8 ps) with the tracker's slot 2 gate enable next (+57.1
ps), where pass-8's was the reset path (+55.7 ps); placement meets its +120 ps
margin by 0.1 ps. The clock-slew pins fall from 7 to 3, and the SRAM repeater
is no longer among them. The refit moved wire capacitance to -0.01% but not the
endpoints (178 against 174). The RC fit of this route differs from the
committed one only in the clock wire's horizontal resistance, by 5.2%, against
up to 14.9% in pass-8.

What the next full run needs
----------------------------

* A slew repair in the ECO stage that holds margin for the stage's own route,
  or an ECO round with far fewer hold buffers (hold closer to 12 ps after the
  detailed route), so that the write data nets keep their length.
* The clock driver clones of beb9e0e, which mend both clock nets of this run
  on the global-route estimate (clone-p9).
* The RC refitted on this route, if the next run is to pass rc_fit.
