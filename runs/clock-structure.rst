Clock tree by region
====================

The first full pass (pass-2n) missed hold at every corner, clock slew on 29
pins and port skew on 25 registers, all behind clock nets that the global
route took round banks 0 and 1, because M6 over the macro row is full. Its
tree had six BUFx24 in series at the root of every register path
(``delaybuf_29_core_clk`` to ``delaybuf_34_core_clk``, about 170 ps at SS).
They were the tree builder's balance of the register tree at the root
against the macro tree, in which it counts the 72 clock gates and the two
column buffers as macros: the six buffers delayed the ungated registers to
match the clock gates' branches.

The tree is now built to the floorplan, as the specification's clock section
describes: a branch buffer for each region, fed from the region's south
mouth, a planned trunk down the centre gap and along the band's top edge,
clock gates cloned by region, and the tree builder given only the nets below
the branches and the clock gates (``-clk_nets``). The runs below were made on
one placement (``build/flow``'s ``3_place.odb`` of commit e1384c2, the
present RTL and placement scripts), each from the placed database with the
tree stage's scripts up to the balance and without timing repair, so that
each judged one change at the tree. Figures are on placement estimates
unless a line says otherwise.

Tree-only runs
--------------

tree-1 put 30 gate clones in place (for example ``u_fetch.g_write[0]``'s gate,
whose 264 registers lay in channel 0, channel 1 and the gap), the root buffer
6 um from the ``core_clk`` pin and a trunk of eight repeaters. It showed that
the tree builder moves the driver of each net it is given to the middle of
that net's loads (``core_clk_ch0_branch`` from its mouth at y = 62.7 um to
105.8 um), so the branch buffers are put back in their planned places after
the tree is built. The balance then stopped after one pass, because its
estimate of one delay buffer's delay came out at 166 ps, measured on
registers that also sat below other planned buffers::

   cts: core_clk from the tree builder slow: 9979 registers, mean 448.0 ps, from -220.0 to +119.3 ps
   cts: core_clk pass 1 put 320 delay buffers in front of 254 tree pins, 166.0 ps each at slow, 93.2 at fast
   tree: 0 delaybuf cells
   tree: slow worst clock slew 212.1003 at clock_delay22948/A, 174 pin edges over 60

tree-2 put the branch buffers back and clustered clock gate pins within 25 um
(``-macro_clustering_max_diameter``; the tree builder had joined them over up
to 172 um). With each SRAM repeater behind its channel's branch buffer, banks
2 and 3, whose channels hold only the write registers behind their clock
gates, led their registers by 0 to 2 ps at the fast corner. tree-3 fed the
repeater from the branch buffer's own input instead::

   cts: g_bank\[2\].u_bank.u_sram_high.u_macro clocked 42.0 ps ahead of its channel's 256 registers at fast
   cts: g_bank\[1\].u_bank.u_sram_high.u_macro clocked 93.5 ps ahead of its channel's 339 registers at fast
   tree: slow worst clock slew 195.8003 at clock_delay22937/A, 169 pin edges over 60

The clock slew left in tree-3 sits on the tree builder's own upper nets: a
level-1 net of ``g_bank[3].u_bank.read_clock`` drives 14 BUFx24 inputs over
37 x 50 um (178 ps at SS), and a level-3 net of the band's branch drives
loads 131 um apart (196 ps). tree-4 split every clock net over 54 ps at the
slow corner, one buffer for the half of its loads farther from its driver,
and measured the balance's delay buffers from input to output (29 to 33 ps
each at SS, 17 to 20 ps at FF). The balance then converged, but the splits
had put up to 307 ps between the earliest and the latest register, and the
balance paid for it in latency::

   cts: core_clk from the tree builder slow: 9979 registers, mean 578.6 ps, from -229.0 to +307.5 ps
   cts: core_clk after pass 4 slow: 9979 registers, mean 868.0 ps, from -14.2 to +14.2 ps
   cts: core_clk after pass 4 fast: 9979 registers, mean 556.5 ps, from -33.1 to +32.1 ps
   tree: 1191 clock_delay cells
   tree: slow worst clock slew 83.8314 at clock_slew22957/A, 18 pin edges over 60

The flow therefore splits such a net with one buffer for each half of its
loads, so that all of them gain one level. tree-4 also showed the SRAM lead
trim overshooting (bank 1 from 200.7 to 39.5 ps with 11 delay buffers at a
guessed 12 ps each), so the trim now counts 18 ps a buffer.

.. list-table:: The tree stage before and after, on placement estimates
   :header-rows: 1

   * - Figure
     - tree-0 (old tree, same placement)
     - tree-4
   * - Balancing buffers at the root
     - 6 BUFx24 (about 170 ps at SS)
     - none
   * - Registers' spread about the mean, SS
     - -31.5 to +22.1 ps
     - -14.2 to +14.2 ps
   * - Registers' spread about the mean, FF
     - -20.6 to +15.6 ps
     - -33.1 to +32.1 ps
   * - Mean latency at SS
     - 491.1 ps
     - 868.0 ps
   * - Worst clock slew at SS
     - not limited
     - 83.8 ps, 18 pin edges over 60 ps

tree-0 is the tree stage of commit e1384c2 on the same placement (its
``4_1_cts.log``). On placement estimates the old tree was balanced as well and
had less latency; its faults appeared only at the global route, where its
nets over the macros detoured. The new tree's latency is the price of the
slew splits and of a trunk whose far end (the west column) is six repeaters
from the root, and it costs setup and hold through the 5% derates on the
paths between regions.

What was not run: none of these runs repaired timing or routed the tree, so
none gives hold or setup. The closing run is the first to carry the tree
through repair, routing and sign-off.

The closing run's tree stage (pass-3)
-------------------------------------

pass-3 is ``make signoff`` from a clean clone of commit 7578ae7, resumed at
the tree stage from commit 71664cd (synthesis, floorplan and placement
scripts unchanged between them) after the first try stopped on a routing
layer variable that ORFS clears outside the routing stages. Its tree stage
builds the trunk with a repeater under each mouth, 32 gate clones and the
slew split on both halves::

   cts: cloned 32 clock gates
   cts: core_clk_root at (191.5, 142.7), 6.0 um from the core_clk pin
   cts: slew round 1, 20 clock nets over 54 ps at the slow corner (worst 125.5 ps), 40 buffers added
   cts: slew round 3, 5 clock nets over 54 ps at the slow corner (worst 89.7 ps), 9 buffers added
   cts: core_clk mean arrival at slow 733.1 ps
   cts: core_clk mean arrival at fast 463.9 ps
   cts: g_bank\[0\].u_bank.u_sram_low.u_macro clocked 70.6 ps ahead of its channel's 434 registers at fast
   cts: g_bank\[3\].u_bank.u_sram_low.u_macro clocked 67.4 ps ahead of its channel's 256 registers at fast

Every bank's SRAMs now lead their channel's registers by 67 to 72 ps at the
fast corner. Five clock nets stay over the slew aim after three rounds of
splitting, and the latency is 733 ps at SS, against 491 ps for the old tree.

The tree is then routed globally, with no overflow, and timed on that route
before repair::

   4_cts_routed_before_repair: func setup WNS -221.4 ps, TNS -5259.0 ps at the slow corner; hold WNS -66.6 ps at the fast corner, -88.9 ps at the slow, TNS -53703.1 ps

The worst setup endpoints are the enables of the tracker's presence gates and
of the ring gate, whose clocks arrive one gate and a tree level (about 180 ps
at SS) ahead of the registers that launch the enables; setup repair took them
to +35.9 ps. Hold repair then found 4,011 endpoints, the worst an egress ack
input (``u_sched.g_port[4].u_port.ack_slot[0]``, -51.9 ps). An input's hold
counts from the mean arrival, and the 5% early and late derates on 464 ps of
latency at FF take about 23 ps of it. Repairing inside an incremental global
route took 1.3 s an iteration, 2,090 iterations in 38 minutes, so the flow now
lets the changed nets take placement estimates while the rest keep the
route's.

pass-3 was stopped there, after 68 minutes of hold repair (4,110 iterations,
the worst endpoint still at -51.9 ps), and its placement was carried on in
tree-6 with the repair on the route's parasitics.

tree-6: repair on the route's parasitics
----------------------------------------

tree-6 starts from pass-3's placed database and runs the tree stage of commit
73d5fa2. Setup repair reached +70.7 ps on the route's parasitics and hold
repair +5.0 ps, with 10,134 hold buffers (3.4% of the area), in about 35
minutes. The block routed globally again afterwards tells a different story::

   4_cts_routed_after_repair: func setup WNS -22.1 ps, TNS -35.3 ps at the slow corner; hold WNS -14.7 ps at the fast corner, -18.3 ps at the slow, TNS -146.8 ps
   4_cts: func setup WNS -20.9 ps, TNS -22.7 ps at the slow corner; hold WNS -12.1 ps at the fast corner, -1.2 ps at the slow, TNS -2051.8 ps
   4_cts: 83795 cells and macros, 22223.5 um2, 53.9% of the core

The worst setup endpoints are the score bus's first stage at the top of the
west column (``score_in[568]`` to ``u_score.stage_1_q[568]``, -20.9 ps): the
input budget leaves 500 ps from the mean arrival, and the hold buffers that
the same input needed take much of it. Both the hold repair's size and these
setup misses come from the latency. Every input's hold counts from the mean
arrival, 464 ps at FF, and the 5% derates on that latency take about 23 ps of
each input's hold, against about 15 ps with the old tree's 300 ps, while at
SS the derates on 733 ps cost each path between regions about 35 ps of setup
more than the old tree did. The tree stage's margin (+80 ps) is missed by
about 100 ps.

Cause and next step: the trunk is too slow. The west column hangs nine
repeaters below the root, the root stands at the east end of the gap, and
the balance then delays every other region to the west column's arrival.
tree-7 puts ``core_clk`` at the middle of the row and spaces the repeaters up
to 65 um apart (about 50 ps of slew at SS on 60 um, within the limit).

grt-6: the global-route stage of tree-6
---------------------------------------

tree-6's database went through the flow's global-route stage of commit
73d5fa2: a full global route, slew repair with margin (494 buffers in 232
nets), setup repair and a small hold round (359 endpoints, 135 buffers)::

   Total          5208201       1820923           34.96%             0 /  0 /  0
   5_grt: func setup WNS 13.3 ps, TNS 0.0 ps at the slow corner; hold WNS 4.5 ps at the fast corner, 4.7 ps at the slow, TNS 0.0 ps
   5_grt: 84666 cells and macros, 22345.2 um2, 54.2% of the core
   5_grt: 2091 clock nets, 30767 um routed against 32674 um estimated (0.94), 17 routed over 1.25 times and 10 um past the estimate, 0 with a route over a macro

No clock net is routed over a macro, against 10 on pass-2n's global route
(the descriptor gates' trees first, up to 218 um routed for 131 um
estimated), and hold is met at both corners at the global route, where
pass-2n left 813 endpoints at FF to sign-off. The 17 clock nets routed well
past their estimate are the band branch's upper nets and nets of the slew
split, which detour in the crowded band, not over the row. Setup is met but
under the stage's +40 ps margin; the worst endpoints are again the score bus's
first stage. The detailed route of this database was started at this stop.

.. list-table:: The global-route stage, pass-2n's tree against the tree by region
   :header-rows: 1

   * - Figure
     - grt-2 (pass-2's route)
     - grt-6
   * - Setup WNS, func, SS
     - +30.2 ps
     - +13.3 ps
   * - Hold WNS, FF
     - -53.3 ps (not repaired at this stage)
     - +4.5 ps
   * - Clock nets routed over a macro
     - 10
     - 0
   * - Overflow
     - 0
     - 0
   * - Cells, utilization
     - not recorded
     - 84,666, 54.2%

tree-7: core_clk at the middle of the row
-----------------------------------------

tree-7 places the block again with ``core_clk`` held within 2 um of the middle
of the row (x = 154.38 um) and builds the tree with repeaters up to 65 um
apart, without repair. It differs from tree-6 in a third way: it uses the RC
fit of commit b520600, whose clock wire resistance is a third lower than the
old fit's, so its latency cannot be put down to the trunk alone::

   tree: core_clk slow 9979 regs mean 585.5 min -16.2 max +17.3
   tree: core_clk fast 9979 regs mean 383.5 min -18.8 max +16.7
   tree: 882 clock_delay cells
   tree: slow worst clock slew 58.1483 at clock_slew29139/A, 0 pin edges over 60

Latency fell from 733 to 586 ps at SS and from 464 to 384 ps at FF, with 882
delay buffers against about 1,100, and no clock pin is over 60 ps at SS on
placement estimates. Its placement, timed with the new fit, stands at
+51.1 ps (``u_fetch.ring_tail_q[3]``, func), against +118.1 ps for pass-3's
placement with the old fit: the fit's vertical signal resistance (0.061
kohm/um, vias folded in, against 0.036) is the larger part of that, so the
+120 ps placement margin now needs the RTL changes listed in the README.

tree-8: the tree stage on tree-7's placement
--------------------------------------------

tree-8 runs the whole tree stage of commit 3f15fc5 (repair included) on
tree-7's placement, so it has core_clk at the row's middle, the faster trunk
and the fit of commit b520600::

   4_cts_routed_before_repair: func setup WNS -239.5 ps, TNS -4472.4 ps at the slow corner; hold WNS -45.1 ps at the fast corner, -49.5 ps at the slow, TNS -19278.9 ps
   4_cts_routed_after_repair: func setup WNS 51.9 ps, TNS 0.0 ps at the slow corner; hold WNS -19.2 ps at the fast corner, -13.3 ps at the slow, TNS -5820.0 ps
   4_cts: func setup WNS 9.8 ps, TNS 0.0 ps at the slow corner; hold WNS -35.5 ps at the fast corner, -27.3 ps at the slow, TNS -21318.8 ps
   4_cts: 81068 cells and macros, 22228.7 um2, 53.9% of the core

Against tree-6, hold before repair is smaller (-45.1 against -66.6 ps at FF,
TNS -19.3 against -53.7 ns) and the route after repair gives +51.9 ps of
setup against -22.1 ps, with 2,727 fewer cells. Hold after repair is left at
-19.2 ps on the route and reads -35.5 ps on placement estimates, so the
placement estimate of the new fit and the route disagree on the clock by
more than the old fit did; the tree stage's +80 ps margin is still missed
(+9.8 ps on placement estimates, +51.9 ps on the route).

grt-8 carried tree-8 through the global-route stage::

   Total          5208141       1799487           34.55%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 1432 hold buffers.
   5_grt: func setup WNS -46.6 ps, TNS -700.9 ps at the slow corner; hold WNS 1.4 ps at the fast corner, 5.1 ps at the slow, TNS 0.0 ps
   5_grt: 2404 clock nets, 30774 um routed against 32827 um estimated (0.94), 11 routed over 1.25 times and 10 um past the estimate, 0 with a route over a macro

Hold is met and no clock net crosses a macro, but setup fails on the
descriptor ring's page bits (``u_fetch.ring_page_q[15][3]``, -46.6 ps) and one
descriptor entry gate's enable. Those registers take ``desc_data`` from the
north edge straight into 16 ring entries, so the same input stem must be slow
enough at FF for hold (the derates on 384 ps of latency ask about 32 ps) and
fast enough at SS for the 400 ps budget; the 1,432 hold buffers of this stage
landed on such stems. An input register ahead of the ring, or a shorter stem,
is the remedy; it is an RTL change that has not been made.

drt-6: the detailed route of grt-6
----------------------------------

grt-6's database was routed in detail by the flow's route step (commit
73d5fa2), on 8 threads beside other runs. It converged to no violations in
eight passes, in 1 h 59 min with 37.3 GB at its peak::

   Number of violations: 31989, 6719, 6278, 189, 7, 2, 2, 0 (passes 0 to 7)
   Total wire length = 1055210 um.
   Elapsed time: 1:58:45[h:]min:sec. CPU time: user 52553.73 sys 1250.25 (755%). Peak memory: 37261928KB.

pass-2's route of the old tree took 1 h 39 min and 7 passes for 1.008 m of
wire. The ECO stage then timed the route on the kit's extraction, before any
repair::

   5_2_route_drt: func setup WNS 19.6 ps, TNS 0.0 ps at the slow corner; hold WNS -7.4 ps at the fast corner, -3.7 ps at the slow, TNS -21.5 ps
   [INFO RSZ-0046] Found 163 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 34 hold buffers.
   route_eco: 161 new or resized cells
   route_eco: incremental route, wires taken off 0 nets

On the same extraction pass-2's route had 1,859 endpoints under 0 ps of hold
at FF (worst -50.7 ps at sign-off), so the tree by region starts the ECO with
hold nearly met and a round small enough for an incremental route. The
incremental detailed route that followed did not converge::

   Completing 20% with 0 violations.
   elapsed time = 00:06:46, memory = 37441.23 (MB).
   Completing 30% with 1660664 violations.
   elapsed time = 00:08:47, memory = 41605.35 (MB).

It was stopped at 43 GB, before it took the machine's memory. This is the
failure that the ECO met on pass-2's route after a round of 3,300 cells, so the
size of the round is not its cause: the route of only 161 changed cells in a
session that loaded the routed database and routed globally in increments
sees a route that the flow's own route step left clean. The ECO stage's
incremental route therefore does not work as built, and drt-6 has no ECO, no
filler, no final report and no sign-off run.

grt-8g: a second setup round at the global route
------------------------------------------------

grt-8g reruns grt-8 from tree-8's database with a setup round after the hold
round, inside its own incremental route, that keeps the hold buffers
(``-skip_buffer_removal``)::

   5_grt_after_hold: func setup WNS -46.6 ps, TNS -700.9 ps at the slow corner; hold WNS 1.4 ps at the fast corner, 5.1 ps at the slow, TNS 0.0 ps
   5_grt: func setup WNS 20.5 ps, TNS 0.0 ps at the slow corner; hold WNS 1.4 ps at the fast corner, 5.1 ps at the slow, TNS 0.0 ps

The descriptor ring's page bits, which grt-8 left at -46.6 ps, are met with
hold unchanged, so the flow now runs this round. The stage's +40 ps margin is
still missed. Giving the hold round a setup margin of 30 ps instead changed
nothing: it inserted the same 1,432 buffers. That points at the legalization
and route of the buffers, after the round had judged them, as the source of the
setup loss; it was not traced further.
