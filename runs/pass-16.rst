The core reset gates, placement trials t1 to t2d, and pass-16
===========================================================

pass-16 is the first full run of the RTL that holds ``desc_ready``,
``m_axi_arvalid``, ``m_axi_rready`` and every egress valid low while
``core_rst_n`` is low (77e552a), with three placement changes (ac25e57) that
came out of the trials below. It was built in the build folder of trial t2c,
whose synthesis, floorplan and placement were made from the same RTL and
scripts. The clone was then advanced to ed5576a, which changes only how the
SDC states the same bound on ``core_rst_n`` (below), and ``make signoff`` went
on from the tree stage.

The fault
---------

The bench's new core reset trials (99d5b9a) assert ``core_rst_n`` 0.5 to
0.95 ns before the edge at which a descriptor is offered, an AR waits with
``m_axi_arready`` low, or pages stream. On the RTL before the mend the sweep
run failed at the first edge with ``core_rst_n`` low in every trial, and at no
later edge::

   MISMATCH at 26725.500 ns, core cycle 26725: core_reset: descriptor offered, core_rst_n falling 0.500 ns before an edge: desc_ready is 1 at core_clk edge 1 with core_rst_n low
   MISMATCH at 26725.500 ns, ...: a descriptor was taken at core_clk edge 1 with core_rst_n low

.. list-table:: Trials with an output high at the first edge, of 10 for each case
   :header-rows: 1

   * - Case
     - ``desc_ready``
     - ``m_axi_arvalid``
     - ``m_axi_rready``
     - egress valids
     - Transfer at that edge
   * - descriptor offered
     - 10
     - 0
     - 10
     - 0
     - descriptor taken in 10
   * - read address waiting
     - 10
     - 10
     - 10
     - 0
     - none
   * - pages streaming
     - 10
     - 0
     - 10
     - 10 for each port
     - read beat taken in 10

Each of the four outputs now passes one gate with ``core_rst_n``. With the
mend, ``signoff run --only design,bench`` passes all 12 runs, and the sweep
run checks 40 edges with ``core_rst_n`` low in each of the 30 trials.

A gate with the synchronizer's internal reset does the same in simulation, and
trial t1 was built that way. Its gates hung on the reset tree of every
register, 370.4 ps from the synchronizer's clock to ``egress2_valid`` against
420 ps, so it was replaced by ``core_rst_n`` itself, which feeds only the
synchronizer, its test bypass and the gates. The first CI of that RTL failed
signoff's sdc check on ``core_rst_n``, whose budget of 0 ns only gave it a
clock. The SDC now bounds those paths by one ``core_clk`` period with
``set_max_delay`` (ed5576a), which gives them the same required time (420 ps
to ``egress0_valid`` on t2c's placement, slack +121.0 ps either way).

Why pass-14's placement lost the allocation path
------------------------------------------------

pass-14's placement gave +75.2 ps on the allocation path, from
``u_tracker.slot_busy[0]`` through the group room logic to
``u_fetch.ring_tail_q[4]``, where pass-13's gave +119.6 ps. Its cells on that
path lay at x = 95, then 44 to 69, then 146 um, with 75 ps of wire delay. Two
causes were read off pass-14's databases:

* Timing-driven global placement weighted nets in the flow view, where
  ``scan_enable`` is free. At the end of pass-14's global placement its worst
  endpoints were scan enable pins at -761.2 ps, against -210.6 ps for the
  allocation path in ``func``, so the weights went to the scan enable tree.
* The core copies of the group maps and limits sat in bank 0's channel
  (mean x = 45.1 and 47.3 um), drawn towards the register block's command
  registers at x = 20 um. The 128 group registers of the tracker (x = 48.9 um),
  the group room logic and the descriptor group registers (x = 50.9 um)
  followed them, while the fetch ring tail sat at x = 145 um.

The trials
----------

Each trial is ``make place`` (8 threads) from a floorplan of its RTL, read
with the stage_margins check's timing (``func``, SS, placement estimates).
t1 to t1c share one floorplan of the first mend (gates with the internal
reset), t2 to t2d one of 77e552a.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement scripts
     - Worst endpoint
     - Worst register endpoint
     - Allocation path (ring tail)
   * - t1
     - as pass-14
     - +49.6 ps, ``egress2_valid``
     - +93.3 ps, a tracker ready bit
     - +132.4 ps
   * - t1b
     - ``scan_enable`` held at 0 in global placement
     - +37.9 ps, ``egress7_valid``
     - +126.2 ps, a scheduler slot copy
     - +130.4 ps
   * - t1c
     - as t1b, net weights up to 4 in place of 1.9
     - +49.1 ps, ``egress7_valid``
     - +87.8 ps, port 7's tail
     - +90.4 ps
   * - t2
     - ``scan_enable`` held at 0
     - +107.3 ps, ``egress7_valid``
     - +123.9 ps, a tracker ready bit
     - +137.7 ps
   * - t2a
     - as pass-14
     - +123.4 ps, a tracker group register
     - +123.4 ps
     - +125.4 ps
   * - t2b
     - as t2, reset gates moved to their port buffers
     - +86.4 ps, ``egress7_valid``
     - +122.0 ps, port 1's next slot
     - +133.2 ps
   * - t2c
     - as t2b, map and limit copies fixed in the centre gap
     - +121.0 ps, ``egress0_valid``
     - +124.8 ps, port 1's slot pointer
     - +134.4 ps
   * - t2d
     - as t2c, the gates on a net of their own from the root of the reset tree
     - +84.1 ps, ``egress7_valid``
     - +119.4 ps
     - -

The register paths move by 30 ps or more between trials whose only difference
is a small change in the netlist or the weights (t1 against t2a, t1c against
t1b), which is what pass-14 met. Holding ``scan_enable`` lifted t1's register
paths by 33 ps and left t2's where they were, and the stronger weights of t1c
lost 38 ps, so no more was made of the weights. Fixing the copies in the gap
brought the tracker's group registers to x = 157 um, the descriptor group
registers to x = 150 um and the copies to x = 154 um (t2c), beside the fetch
ring at x = 143 um.

The egress valid gates decide the rest. Left beside their registers, which sit
near the scheduler, up to 100 um from their pins (t2), or moved to the pins on
a reset tree whose branch point lies west of the centre (t2b), they gave
+86.4 to +107.3 ps. In t2c, with the copies moved, the buffering of
``core_rst_n`` came out differently, and the worst of them is +121.0 ps. t2d's net of their own was buffered with one
110.9 ps wire stage by the placement repair, and it was not taken. t2c is
``ac25e57``, and pass-16 is built from it.

t1b's placement also went through the tree stage (t1b-cts), to read the tree
builder's latest registers. The flow gave +31.0 ps after the stage's repair,
and the stage_margins timing +28.8 ps at ``egress7_valid``, on the gate path
from the synchronizer's register, whose clock sat 5.5 ps after the mean.

The run
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit in the clone
     - Started
     - Time
     - Result
   * - synthesis, floorplan, placement (trial t2c)
     - ac25e57's RTL and scripts
     - 21:24 (synthesis), 21:56 (placement)
     - 1 min 23 s, 1 min 2 s, about 20 min
     - func +121.0 ps (below)
   * - tree
     - ac25e57
     - 22:10
     - 43 min 37 s
     - func +53.4 ps, hold -25.7 ps at FF, 85,333 cells
   * - global route
     - ed5576a
     - 22:54
     - 22 min 18 s
     - overflow 0, func +53.1 ps, hold +5.0 ps, 86,352 cells
   * - detailed route
     - ed5576a
     - 23:17
     - 1 h 2 min 18 s
     - 0 violations after 8 passes, peak 39.0 GB
   * - ECO stage
     - ed5576a, then 7f9f205 in the clone
     - 00:22
     - 1 h 7 min (its route 1 h 0 min 30 s, peak 39.8 GB)
     - 3,610 hold buffers, 12 stronger drivers and 11 buffers for slew; full route of 91,745 nets, 0 violations after 6 passes, 1.0652 m of wire; hold +8.0 ps at FF, +9.8 ps at SS; 89,973 cells
   * - slew step
     - 7f9f205
     - 01:29
     - 12 s
     - 0 pins over the slew limit on the ECO stage's extraction, nothing changed
   * - final stage, sign-off, own checks
     - 7f9f205
     - 01:30
     - about 50 min
     - SIGNOFF FAIL on electrical and clocks; own checks 6 pass, 4 fail
   * - ECO stage again, from the saved detailed route (``make route-eco``, then ``make signoff``)
     - 8e52850, in a copy of the build folder
     - 01:46
     - stopped at 02:22
     - 5 output port buffers, 3,638 new or resized cells; the kernel ended the router for memory (39.3 GB) in its first pass
   * - ECO stage a third time (``make route-eco``), in the same copy
     - c613094
     - 02:54
     - ended at the end of a working session, in its extraction
     - nothing written
   * - ECO stage a fourth time (``make route-eco``), in the same copy (pass-16e)
     - 0509a1b
     - 03:11
     - 1 h 25 min (its route 1 h 17 min 35 s on 14 threads, peak 39.7 GB)
     - 2 clock drivers cloned, 5 output port buffers, 12 stronger drivers and 11 buffers for slew, 3,610 hold buffers; full route of 91,752 nets, 0 violations after 8 passes, 1.0677 m of wire; hold +4.2 ps at FF, +7.3 ps at SS; worst clock pin 48.7 ps at SS; 2 data pins over 320 ps; 89,980 cells
   * - slew step (pass-16e)
     - 0509a1b
     - 04:40
     - 1 h 23 min (its route 1 h 15 min 9 s on 14 threads, peak 40.0 GB)
     - 1 stronger driver and 1 buffer on the net of the 2 pins (329.8 and 322.2 ps); full route of 91,701 nets, 0 violations; the new extraction puts 9 other pins over 320 ps (worst 327.9 ps), so the step stopped with an error and wrote no filler cells; hold +5.2 ps at FF, +9.0 ps at SS
   * - slew step again, on its own route (``make route-slew FLOW_SLEW_SPEF=5_2_route_slew.spef``, pass-16e)
     - 0f56dae
     - 14:44
     - 1 h 19 min (its route 1 h 10 min 49 s on 14 threads, peak 40.5 GB)
     - 24 stronger drivers and 25 buffers for the 59 pins over the 300 ps aim; full route of 91,726 nets, 0 violations after 8 passes, 1.0649 m of wire; 0 pins over 320 ps on the new extraction; hold +4.9 ps at FF, +7.2 ps at SS; 90,006 cells
   * - final stage and sign-off (``make signoff``)
     - 0f56dae
     - 16:04
     - stopped at 16:35
     - structure, rtl and equiv failed on the loops through ``scan_out[4]`` and ``scan_out[15]``, and the workload on the final netlist (below)
   * - slew step (two port nets renamed, nothing else changed), final stage, sign-off and own checks
     - 9f60392
     - 16:33
     - 58 min
     - SIGNOFF FAIL only on two pending rows under which nothing failed; own checks 6 pass, 3 fail
   * - ``make views``, ``make check-views``, ``make bad-check-views``
     - b995c04
     - 17:32
     - 9 min
     - views written; the Liberty check passes at SS and FF and fails on the scaled arc
   * - sign-off again (``make signoff-run``)
     - b995c04
     - 17:32
     - 36 min
     - SIGNOFF PASS, 27 checks

The stage figures in the table are the flow's own. The stage_margins timing of
the databases, read with the SDC of 7f9f205 (``func``, SS):

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - pass-8 (release)
     - pass-15
     - pass-16
   * - placement
     - +120 ps
     - +127.3 ps
     - +75.2 ps
     - +121.0 ps, ``egress0_valid`` from ``core_rst_n``; registers from +124.8 ps
   * - tree
     - +80 ps
     - +55.7 ps
     - -0.4 ps
     - +53.4 ps, ``u_fetch.ring_tail_q[0]``
   * - global route
     - +40 ps
     - +51.5 ps
     - +27.7 ps
     - +58.4 ps, ``u_sched.g_port[6].u_port.deliver_q[1]``

The tree
--------

The tree builder's registers spread from -156.9 to +158.9 ps about a mean of
517.7 ps at SS, and the balancing passes took the mean to 659.7 ps, between
pass-13's 598.2 ps and pass-14's 728.7 ps. The new report of the latest
registers names the bank 0 read register's sideband (``error``, ``slot`` and
``beat``) at 676.5 ps, 18 cells below the root through the band's branch, at
x = 130 to 151 um in the band while bank 0 lies at x = 27 to 88 um::

   cts: core_clk latest: g_bank\[0\].u_bank.error$_DFF_P_/CLK at 676.5 ps slow, band at (130.1, 17.7), 18 cells from the root through core_clk_root core_clk_trunk_stem1 core_clk_trunk_stem2 core_clk_trunk_centre core_clk_band_branch

Those registers share bank 0's read clock gate with its 256 data registers,
so one gated subtree spans the band from bank 0 to the centre. Cloning that
gate for its distant registers, as the tree already does between regions, is
the candidate; it was not tried.

The tree stage's worst path is the allocation path again, at +53.4 ps, 2.3 ps
under pass-8's +55.7 ps and 26.6 ps under the +80 ps margin. Its launch
register ``u_tracker.slot_busy[0]`` is clocked at 699.0 ps and its capture
register ``u_fetch.ring_tail_q[0]`` at 615.3 ps on the placement estimate, and
three hold buffers (70 ps) stand after the launch register. The 83.7 ps
between the two is mostly the SDC's 5% on-chip variation, not imbalance. The
two clock paths part at the trunk's centre buffer. Below it the launch path
has 520.4 ps of late-derated delay (495.6 ps underated) and the capture path
460.3 ps of early-derated delay (484.5 ps underated), so the registers lie
11.1 ps apart, inside the balance's window. Of the rest, 23.6 ps is the
derate on the shared path, which the reconvergence credit returns, and 49.0 ps
is the derate on the 480 to 500 ps of tree that the two paths do not share.
Every path between two regions pays about 10% of the latency below the centre
buffer, and the balance sets that latency at the latest register: the
balancing passes took the mean from 517.7 to 659.7 ps to meet bank 0's read
sideband at +158.9 ps. Bringing those registers to the mean, as cloning their
gate would, could lower the balanced mean by up to about 140 ps, worth about
14 ps on such paths. This is reasoning from the figures above; no run tried
it. The figures come from ``report_checks -format full_clock_expanded`` on the
tree stage's database, on placement estimates at SS. The global-route stage
repairs the path to +58.4 ps.

The SDC during the run
----------------------

The synthesis, floorplan, placement and tree stages ran with ``core_rst_n``
as a ``core_clk`` input with a budget of 0 (ac25e57). The clone was advanced
to ed5576a before the global-route stage and to 7f9f205 during the ECO
stage's route. The ECO stage's scripts load the database with the SDC that
the tree stage wrote, which ``5_1_grt.sdc`` carries on, and then read the
project's SDC on top of it. ``read_sdc`` adds to the constraints that are
loaded, so in the ECO stage's timing ``core_rst_n`` keeps the input delay
that ac25e57's SDC gave it, against the mean-arrival reference pin. Its
reports of the detailed route (``5_2_route_drt: func setup WNS -466.3 ps``)
and after its route (``5_2_route_eco: func setup WNS -474.2 ps``) are that
input delay on the egress valid bounds, not the route's timing. A probe read
pass-16's global-route database the same way. It times ``core_rst_n`` to
``egress5_valid`` from the reference pin's clock arrival of 706.8 ps at SS,
with 281.1 ps of data, against 420 ps. Sign-off reads the SDC alone and times
the same path in the ECO stage's route at 244.5 ps of data against 420 ps
(+175.5 ps). The ECO stage repairs slew and hold only. Hold from ``core_rst_n``
is false into the synchronizer and has the whole data delay as margin into the
outputs, so this reading should not change its repair. A run made at one
commit writes ``5_1_grt.sdc`` from the same SDC, and does not meet this.

The ECO stage's clock check of its extraction found one net with a pin at
68.6 ps at SS, over the 60 ps clock-path aim::

   clock_clone: 13078 clock network load pins measured, 1 nets with a pin over 60.0 ps at the slow corner, worst pin 68.6 ps

Sign-off of the first ECO route
-------------------------------

``signoff run --record`` from ``make signoff`` at 7f9f205 gave **SIGNOFF
FAIL**: 25 checks pass and two fail::

   FAIL  electrical   12 of 13 items passed, 313 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]
   FAIL  clocks       14 of 16 items passed, 1801 s
           fail slew/func/TT: 64.213 ps (at most 60), g_port[2].u_port.valid_q$_SDFF_PN0_/CLK; 1 of 10293 pins over

Everything else passes: setup +48.0 ps at SS in func, hold +9.4 ps at FF,
+10.1 ps at SS and +12.9 ps at TT, port skew 33.7 ps, IR drop 1.91%, power
112.4 mW, 1.0652 m of wire, and the bench, gate-level simulation, equivalence,
RTL match, mutants (the same two survivors), crossings, DRC and routing.

The scan ports are a fault of ac25e57. The scan stitch buffers the scan ports
with the master of ``scan_enable``'s port buffer, and with ``scan_enable`` held
at 0 during global placement the flow left it unbuffered (10,372 pins on the
port's net after t2c's global placement, one BUFx8 after t2a's), so each
chain's last flop drove its ``scan_out`` port on its functional net. The stitch
now takes the master of any data input's port buffer, and the ECO stage gives
a buffer to every output port that shares its net with logic (8e52850). On
the saved detailed route it finds ``scan_out[0]``, ``[1]``, ``[2]``, ``[4]``
and ``[15]``, and the ECO stage was started again from there, in a copy of
the build folder. Its router was ended by the kernel for memory at 02:22, in
its first pass, while the first sign-off's own checks ran side by side on the
same machine::

   Out of memory: Killed process 31350 (openroad.bin) total-vm:40508100kB, anon-rss:39340672kB

A detailed route needs about 40 GB of the machine's 47 GB and must run alone,
as the flow's settings say.

The clock pin over the limit is port 2's valid register, at 68.6 ps at SS on
the ECO stage's own measure and 64.2 ps at TT in sign-off. The ECO stage
reports such pins but does not repair them, and neither does the slew step,
which repairs data pins only, so a second run of the ECO stage will meet it
again. The repair that followed is pass-16e, below.

The own checks of the same database: scan shift (16 chains), four-state
simulation, SLVT share (1.43%), utilization (46.47%) and release loop
(+232.7 ps) pass. Stage margins fail on the tree (+53.4 ps, with placement
+121.0 ps, global route +58.4 ps and sign-off +48.0 ps), RC correlation on 100
of the 500 worst endpoints beyond 30 ps (worst 79.1 ps, wire capacitance
-1.08%), clock slew on the same pin (68.1 ps at SS) and the RC fit on the
clock's vertical resistance (8.5% off).

The ECO stage with the clock clone (pass-16e)
---------------------------------------------

The ECO stage now splits each tree net with a load pin over 54 ps at SS on
the detailed route's extraction between its driver and a clone, ahead of its
hold repair (0509a1b). On pass-16's route it split two nets: port 2's valid
register, 35 um from its leaf buffer (a BUFx24 with 12 loads), at 63.8 ps, and
one load of a slew buffer's net at 58.3 ps::

   clock_clone: clknet_leaf_62_core_clk_band_branch_net_regs split, 1 of 12 loads to clkbuf_leaf_62_core_clk_band_branch_net_regs_clone0 at (115.5, 25.5) um
   clock_clone: clock_slew_net29944 split, 1 of 7 loads to clock_slew29957_clone0 at (118.6, 31.7) um

After its route, the worst tree pin is 48.7 ps at SS on the stage's own
measure (``clock_clone: 13080 clock network load pins measured, 0 nets with a
pin over 60.0 ps``), and the five output ports that shared their net with
logic have port buffers. The stage's route left two data pins over 320 ps on
one unchanged net (329.8 and 322.2 ps), which the slew step repaired. The
slew step's full route then left nine other pins over the limit, on nets that
neither step changed, from 320.1 to 327.9 ps::

   _094752_/A1                           320.00  327.92   -7.92 (VIOLATED)
   _090450_/A1                           320.00  327.90   -7.90 (VIOLATED)
   place25164/A                          320.00  327.45   -7.45 (VIOLATED)

Each full route of the block moves some unchanged nets by up to about 10 ps
of slew, and both steps repaired only the pins already over the limit.

The slew aim
------------

Both steps now repair every pin over ``ECO_SLEW_AIM`` (300 ps at either
corner), not only those over the 320 ps limit (0f56dae); the slew step still
runs only when a pin is over the limit. On the slew step's first route, 32
pins on 8 nets were over 310 ps, 59 pins on 24 nets over 300 ps, 119 pins on
45 nets over 290 ps and 212 pins on 77 nets over 280 ps (a probe of that
route's extraction). The slew step was run again on its own route (``make
route-slew FLOW_SLEW_SPEF=5_2_route_slew.spef``): it made 24 drivers stronger
and added 25 buffers for the 59 pins, and its full route of 91,726 nets ended
with 0 violations after 8 passes (1 h 10 min 49 s on 14 threads, peak
40.5 GB), 1.0649 m of wire. On the new extraction no pin is over 320 ps::

   route_slew: 59 pins over the aim of 300 ps
   route_slew: 0 pins over the slew limit on the new extraction

The port nets
-------------

The first sign-off of that route (0f56dae) was stopped after 18 minutes. Its
checks had found the final netlist driving ``scan_out[4]`` and
``scan_out[15]`` from two cells::

   FAIL  structure    5 of 7 items passed, 42 s
           fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (scan_out_15_port_buffer), (scan_out_4_port_buffer)
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[15], scan_out[4]
   FAIL  rtl          5 of 7 items passed, 674 s
           fail registers: 58 of 10354 registers' next states differ from the RTL: ...

and the workload failed on the final netlist, so power and IR drop could not
be judged. On those two ports the old net, which kept the logic and the
buffer's input, still carried the port's name. The Verilog writer names a
port's net by the port, so ``6_final.v`` wrote that net as the port itself,
driven by the chain's last flop and by the buffer. The other three port
buffers sat on nets with names of their own. The ECO stage's port buffering
now renames such a net, and the slew step renames any net that carries the
name of a port that it does not reach (9f60392). On pass-16e's route it
renamed those two nets (``scan_out_4_inner``, ``scan_out_15_inner``); on the
detailed route before the ECO stage it renamed none. Renaming moves no wire,
so ``make route-slew`` then found no pin over the limit, changed nothing else,
and wrote the filler cells.

Sign-off of pass-16e
--------------------

``make signoff`` at 9f60392 gave **SIGNOFF FAIL** only on the two pending
rows that it no longer needed (``electrical:port_buffers`` and
``clocks:slew/*``): nothing failed under either. Every check passed: setup
+54.1 ps at SS in func (+191.5 ps at TT, +245.6 ps at FF), hold +7.0 ps at SS,
+4.8 ps at TT and +5.1 ps at FF, clock slew 39.9 ps, port skew 34.4 ps, IR
drop 1.90%, power 112.5 mW, 1.0649 m of wire, 89,998 placed cells, the bench,
gate-level simulation, equivalence, RTL match, mutants (the same two
survivors), crossings, DRC and routing. The two rows were removed (b995c04)
and sign-off was run again on the same database (``make signoff-run``):
**SIGNOFF PASS**, 27 checks passed, with the same figures::

   SIGNOFF PASS kv_page_gather: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv`` and its worst paths in
``runs/worst-paths.txt``. The worst setup path at SS runs from port 3's
``ack_slot[0]`` to the enable of slot 2's presence gate; the worst data slew is
0.306 ns at SS, and the worst capacitance 15.1 fF of 23.04 fF.

The own checks that ``make signoff`` ran: clock slew (0 of 15,861 tree pins
over 60 ps, worst 48.6 ps at SS), scan shift (16 chains), four-state
simulation, SLVT share (1.43%), utilization (46.47%) and release loop
(+238.5 ps) pass. Stage margins fail on the tree (placement +121.0 ps, tree
+53.4 ps, global route +58.4 ps, sign-off +54.1 ps), RC correlation on 59 of
the 500 worst endpoints beyond 30 ps (worst 78.6 ps, wire capacitance
-0.96%), and the RC fit on the clock's vertical resistance (8.3% off).

``make views`` wrote the GDS, LEF, netlist, Liberty, SPEF at SS, TT and FF
(each corner in a session of its own) and the SDC of both modes, and
``make check-views`` passed at SS and FF: 20 figures of 6 ports within 2 ps
at each, the worst ``egress3_data[17]``'s rising clock-to-output, 0.87 ps
under the block's own timing at SS. ``make bad-check-views``, which scales
that arc by 5%, failed as it should (+40.0 ps at SS, +24.4 ps at FF).

Trial t3: the bank 0 read gate cloned
-------------------------------------

The tree stage was run once more on pass-16's placement (t2c's, the same
``3_place.odb``), with the clock gates also cloned within a region for each
group of their registers more than 30 um from the rest (``CTS_GATE_REACH``,
ba96401, 8 threads, 47 min). That split two gates: bank 0's read gate (11
sideband registers at x = 130 to 151 um from its 258 data registers at x = 42
to 79 um) and the ingress gate in the centre gap (128 of 277 registers). The
tree's mean arrival at SS fell from 659.7 to 596.1 ps, and the latest
registers are now bank 1's data registers at 611.6 ps. On the allocation path
the launch register's clock came 77.5 ps earlier and the capture register's
51.1 ps earlier, so the skew on that path fell by 26.4 ps, more than the
14 ps reasoned above. But the stage's repair left the path's data 46.9 ps
longer: one more hold buffer (21 ps) and one more rebuffer (26 ps) on the
launch register's stem, with small changes of drive. The stage_margins timing
of t3's database is +33.1 ps on ``u_fetch.ring_tail_q[0]``, against pass-16's
+53.4 ps. The stage ended with 82,117 cells against pass-16's 85,333. The flow's
own report of the stage gives hold -313.6 ps at FF on ``m_axi_rready``,
``desc_ready``, ``m_axi_arvalid`` and the egress valids, which pass-16's tree
stage did not show; the project's timing of the same database gives
``m_axi_rready`` +68.6 ps of hold at FF; the cause is under trial t4. The
setting is left unset, and no run carries it. The repair's hold buffers on the
stem of a setup-critical path, which the tree stage puts there for other
endpoints of the same register, are the subject of trial t4.

Trial t4: the tree stage's hold repair at a setup margin
--------------------------------------------------------

The tree stage's hold repair put three hold buffers (70 ps) on the launch
register's stem of the allocation path in pass-16, and one more in t3. Those
buffers serve other endpoints of ``u_tracker.slot_busy[0]``, and the repair
may take a path's setup slack down to 0. Trial t4 ran the tree stage again on
pass-16's placement, without the gate split, with the hold repair kept from
taking any path's setup slack under 80 ps, the stage's target
(``CTS_HOLD_SETUP_MARGIN``, eebb2f3; 8 threads, 47 min). The tree is pass-16's
(mean arrival 659.7 ps at SS). The repair put in 646 hold buffers against
pass-16's 642 and found 11 endpoints still short in its second pass, and the
allocation path now carries two hold buffers on that stem. The stage_margins
timing gives +61.2 ps at ``u_fetch.ring_tail_q[0]`` against pass-16's +53.4
ps: above the release's +55.7 ps, still under +80 ps. t4's global-route stage
(``make flow-orfs ORFS_TARGET=do-5_1_grt``, 8 threads, 45 min) put in 457
buffers for setup and 652 hold buffers in its first pass against pass-16's
583, found overflow after its incremental route and routed the whole block
again, and ended at +64.3 ps (stage_margins timing, against pass-16's +58.4
ps) at the enable of slot 6's presence gate, with 86,435 cells. Hold on the
project's timing of that database is -4.6 ps at FF at worst
(``u_fetch.ingress_data_q[120]``), left for the ECO stage; the stage's own
report carries the old ``core_rst_n`` delay (below). The setting is unset in
the flow until a full run carries it.

t3 and t4 ran on t2c's build, whose placement stage wrote its SDC at ac25e57,
and the tree stage's scripts read the present SDC on top of it, so their
flow reports keep ``core_rst_n``'s old input delay (the same effect as in the
ECO stage above). The flow's report of both stages shows hold misses of
-313.6 ps (t3) and -347.9 ps (t4) at FF on ``desc_ready``, ``m_axi_arvalid``,
``m_axi_rready`` and the eight egress valids, from ``core_rst_n``, which
pass-16's tree stage, made at one commit, did not have; the project's timing
of t3's database gives ``m_axi_rready`` +68.6 ps. In t4's report those eleven
outputs head the hold misses after the stage, on placement estimates, before
scan and register endpoints from -25.7 ps, as in pass-16. t3's repair put in
4,831 hold buffers against 642, which was not read further. Both trials are
therefore read against pass-16 with this difference between them. A run made
at one commit does not have it.

What was not run
----------------

pass-16e carries pass-16's tree (+53.4 ps against +80 ps, and 2.3 ps under
the release's +55.7 ps). Trial t4's setting raises the tree stage to
+61.2 ps, but no detailed route, ECO stage or sign-off has run with it. The stage scripts still load ``5_1_grt.sdc``
before they read the SDC again, so a run continued across commits keeps
constraints that a later commit removes; the slew step's report of func setup
(-501.2 ps on the egress valids) carries that, and sign-off's +54.1 ps does
not.
