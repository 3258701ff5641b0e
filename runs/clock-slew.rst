Clock-path slew after the route (pass-7, tree-s1, tree-s2, fit-p8, clone-p9)
============================================================================

The constraints limit clock-path slew to 60 ps, and the own clock_slew check
reads every pin of the tree on the sign-off extraction. pass-7 passes
sign-off's clock check (50.6 ps at TT on the register clock pins) but has
seven tree pins over the limit at SS::

   clock_slew: over at SS: sram_clock_repeater_3/A rise 85.0 ps, limit 60.0 ps
   clock_slew: over at SS: clkbuf_leaf_17_g_bank[0].u_bank.read_clock/A rise 70.3 ps, limit 60.0 ps
   clock_slew: over at SS: core_clk_trunk_east2/A rise 67.2 ps, limit 60.0 ps
   clock_slew: over at SS: g_port[4].u_port.u_port_gate.u_icg/CLK rise 64.7 ps, limit 60.0 ps
   clock_slew: over at SS: clkbuf_leaf_39_core_clk_west_branch_net_regs/A rise 61.9 ps, limit 60.0 ps
   clock_slew: over at SS: clkbuf_leaf_40_core_clk_west_branch_net_regs/A rise 61.7 ps, limit 60.0 ps
   clock_slew: WORST SS 7 of 14863 pins over, worst 85.0 ps at sram_clock_repeater_3/A (rise), limit 60.0 ps

The flow's own extraction of the final route gives the same figures within
1 ps, so the pins are over in the flow as well. They fall on four nets, each
driven by a BUFx24, so no stronger driver is left:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins over
     - Loads and wire
     - Cause
   * - ``core_clk_trunk_east1_net``
     - ``sram_clock_repeater_3/A`` 85.0 ps, ``core_clk_trunk_east2/A`` 67.2 ps
     - 4 loads spread 44 um east and 45 um north of the driver, 24.8 fF of wire
     - The tree stage found bank 3's SRAMs 42.9 ps ahead of their channel at
       FF, under the 50 ps bound, and hung the bank's repeater on the net
       one level up. That net is 87 um long to the repeater, and the slew
       repair had already run.
   * - ``clock_slew_net29111`` (bank 0's read clock)
     - ``clkbuf_leaf_17`` 70.3 ps
     - 6 loads, the far one 42 um away; 110.0 um routed against 73.8 um
       estimated
     - Detour in the band
   * - ``clknet_leaf_13_core_clk_band_branch_net``
     - port 4's clock gate 64.7 ps
     - 4 loads over 77 um; 148.2 um routed against 79.6 um estimated
     - Detour in the band: the route climbs to M6 at y = 44.5 um to go west
       and comes back down on M7
   * - ``clknet_3_5_0_core_clk_west_branch_net_regs``
     - two leaf buffers at 61.9 and 61.7 ps
     - 14 loads within 20 um, 26.7 to 36.4 fF of pins (a tree builder's
       balancing inverter among them) and 5.6 fF of wire
     - Load on one BUFx24

The ECO stage did not repair any of them. Its slew repair takes the pins from
the timer's slew report, and that report leaves out the ``-clock_path``
limit. On pass-7's first detailed route the report listed 18 data pins and
none of the tree pins, which were at 58.0 to 88.1 ps on the same extraction.

The tree stage's slew repair aims at 54 ps on the placement estimate, which
reads these pins low: 81.1 ps at the SRAM repeater (after the repair had run),
50.6 ps at the west leaf buffers and 49.1 ps at bank 0's leaf buffer, and
under 40 ps at port 4's clock gate. The global-route estimate of pass-7 sees
every one of them (76.0, 69.3, 69.2 and 63.0 ps), so the global-route stage
is where the detours first show.

SRAM lead adjustment (tree-s1 and tree-s2)
------------------------------------------

The lead adjustment now delays the channel instead of moving the SRAM
repeater up: where a bank's SRAMs lead its channel by less than 50 ps at FF,
delay buffers go in front of the channel's branch buffer, which the SRAM
repeater does not pass through (``flow/cts_sram.tcl``). Both trials start
from pass-7's placement at 8 threads and stop after the global route. The
change landed after release 1.0, whose database still has the upward move,
and no full run has been made with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-7
     - tree-s1 (lead to 65 ps, 2 buffers)
     - tree-s2 (lead to 56 ps, 1 buffer)
   * - Bank 3's lead at FF after the tree
     - 60.4 to 62.2 ps (repeater moved up)
     - 71.0 to 72.8 ps
     - 56.9 to 58.7 ps
   * - Hold buffers at the tree stage
     - 7,635
     - 8,212
     - 8,184
   * - Tree stage, func setup WNS and hold WNS at FF and SS
     - +55.7 ps; -17.3 and -2.9 ps
     - +55.7 ps; -18.8 and -19.5 ps
     - +55.7 ps; -18.8 and -19.5 ps
   * - Global-route stage, func setup WNS and hold WNS
     - +51.5 ps; +5.0 ps, no hold buffers at the stage
     - +57.3 ps; +5.0 ps, no hold buffers at the stage
     - +52.3 ps; +4.4 ps, after 1,054 hold buffers
   * - Global-route overflow
     - 0
     - 0
     - 0
   * - Cells and macros after the global route
     - 83,302
     - 83,867
     - 84,572
   * - Clock-tree pins over 60 ps at SS on the global-route estimate
     - 8, worst 76.0 ps; the SRAM repeater 69.2 ps
     - 8, worst 78.2 ps; the SRAM repeater off the list, and a new band detour (``clock_delay29278/A``, 65.2 ps)
     - 7, worst 74.1 ps; the SRAM repeater at 31.0 ps and ``core_clk_trunk_east2/A`` at 34.5 ps

Either way the SRAM repeater stays on its channel's feed, and its pin drops
out of the list. The tree stage's setup limit is the reset path of
``stage_margins`` and does not move. Tree-stage hold repair takes about 560
more buffers in both trials, since the channel's registers are now clocked
later than the ingress registers that feed them. tree-s2's narrower lead left
hold at bank 3's SRAM inputs to the global-route stage, which added 1,054
hold buffers and lost 5 ps of setup, so the flow keeps tree-s1's aim of 65 ps,
the middle of the 50 to 80 ps window. Neither trial was routed in detail, so
the SRAM repeater's routed slew is not measured.

With the RC refitted on the release route (fit-p8)
--------------------------------------------------

The third trial adds the RC fit of pass-8's route to tree-s1's flow and starts
from the floorplan, since the fit moves placement too. Fitted to the routed
length, the clock wire resistance is higher than in the fit of eco-4's route,
so the tree stage's slew repair sees more nets over its 54 ps aim on the
placement estimate (22 nets and 44 buffers in its first round, against 26
nets and 51 buffers in pass-7, and three nets still over after the third
round, the worst at 128.3 ps there). On the global-route estimate one tree
pin is over 60 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-7
     - fit-p8
   * - Placement report, flow setup WNS at SS
     - -67.4 ps
     - -33.9 ps
   * - Tree stage, func setup WNS and hold WNS at FF and SS
     - +55.7 ps; -17.3 and -2.9 ps
     - +56.8 ps; -21.0 and -14.6 ps
   * - Hold buffers at the tree and global-route stages
     - 7,635 and 0
     - 6,663 and 210
   * - SRAM leads at FF after the tree
     - 60.4 to 79.9 ps
     - 67.4 to 77.3 ps
   * - Global-route stage, func setup WNS and hold WNS at FF and SS
     - +51.5 ps; +5.0 and +5.1 ps
     - +57.5 ps; +0.7 and +4.1 ps
   * - Global-route overflow
     - 0
     - 0
   * - Cells and macros after the global route
     - 83,302
     - 82,423
   * - Clock-tree pins over 60 ps at SS on the global-route estimate
     - 8, worst 76.0 ps
     - 1, 71.9 ps (a balance delay buffer's input)

The refit therefore goes into the flow as well, after release 1.0. The tree
stage still misses its +80 ps margin on the reset path, and hold at FF after
the global route (+0.7 ps) is under that stage's 5 ps margin, which the ECO
stage's 12 ps repair covers. No trial was routed in detail.

The band detours and the west net are not yet repaired anywhere. A repair
that adds a buffer level on those nets moves their registers, or for port 4's
net three ports' clock gates, about 25 ps later, which the port skew (42.8 ps
against 50 ps at sign-off) and the tree's balance would have to absorb.

Driver clones at the global-route stage (clone-p8, clone-p9)
------------------------------------------------------------

The global-route stage now measures every load pin of the clock network at
the slow corner on the global-route estimate, before its own repairs, and
splits each net with a pin over the 54 ps aim between its driver and a clone
of it (``flow/clock_clone.tcl``). The clone is the same cell on the same
inputs and takes over the loads over the aim, or the farther half where more
than half are over; it sits halfway between the driver and those loads, so a
long wire is shared between its input and its output as a repeater would
share it, and no load gains a buffer level. Up to three rounds run, each
routed incrementally, all ahead of the stage's hold repair. On the
global-route estimate of pass-9 (the same database as fit-p8's), the nets over
the aim are of two kinds:

* Load-bound nets: a BUFx24 with 10 to 15 leaf buffers and a dummy inverter
  of the tree builder (CKINVDCx20, 7.5 to 11.5 fF) on 10 to 17 fF of wire,
  35 to 49 fF in all, at 54 to 60 ps on the far loads (the west column's
  ``clknet_3_0_0`` and ``clknet_3_3_0`` nets, the descriptor ring's and the
  bank read clocks' upper nets).
* Wire-bound nets: ``net29605``, the output of a long-wire repeater of the
  tree stage (``wire29606``), runs 100 um east along the macro row's lower
  edge to one balance delay buffer, 22.8 fF of wire, 71.9 ps.

Both trials ran the global-route stage alone from a saved tree, at 8 threads
beside pass-9's detailed route.

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-9 (the flow before the clones)
     - clone-p8 (pass-8's tree)
     - clone-p9 (pass-9's tree)
   * - Clone rounds and clones
     - -
     - 5 before the hold repair and 2 after it, each clone taking the farther half at that half's centre
     - 10 and 1, then none over the aim
   * - Clock nets with a pin over 54 ps at SS at the stage's end
     - 10 before the stage's repairs (worst 71.9 ps), not measured after
     - 0
     - 0
   * - Hold buffers at the stage
     - 210
     - -
     - 504
   * - func setup WNS, hold WNS at FF and SS at the stage's end
     - +57.5 ps; +0.7 and +4.1 ps
     - +53.3 ps; -1.6 and -16.7 ps
     - +56.6 ps; +3.1 and +3.1 ps
   * - Overflow
     - 0
     - 0
     - 0
   * - Cells and macros at the stage's end
     - 82,423
     - 83,412
     - 82,727

clone-p8 made its last two clones after the hold repair, and hold at SS ended
at -16.7 ps, so every round now runs ahead of the hold repair. Two earlier
forms on pass-9's tree were stopped or set aside. In the first, a net's
clones chained over three rounds because each round read the slews that the
timer had found before the round (a vertex's slew is not brought up to date
when it is read), and the chains moved the slew to their parents: a BUFx4
delay buffer then drove five BUFx24 inputs at 56.9 ps, and one parent net
ended at 73.9 ps. The measurement now brings every delay up to date first.
In that form a net with 10 of 12 loads over the aim also gave 10 to the clone;
where more than half are over, the farther half now moves. The clones' input
nets were over the aim once, in the second round of clone-p9
(``clock_slew_net29623``, 70.6 ps, the parent of ``wire29606``), and that
round cloned its driver too.

Neither trial was routed in detail, and no full run has the clones yet. The
tree stage's own slew repair (``flow/cts_slew.tcl``) reads the slews in the
same way without bringing them up to date; whether its rounds read stale
values was not examined, since a change there moves the whole tree.
