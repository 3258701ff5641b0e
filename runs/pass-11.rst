The full run with the ECO round's global-route slew check (pass-11)
=================================================================

pass-11 is ``make signoff`` from a clean clone of commit b26fa94, with a build
folder that started empty, on 8 threads. It began at 09:25. Its flow is that
of f1e3965; the later commits change records only. Against pass-9 (34ed18c)
it has three changes:

* ``flow/rc_fit.tcl`` is the RC refitted on pass-9's route (6edb268);
* the global-route stage clones clock drivers whose nets are over the slew aim
  on the global-route estimate (``flow/clock_clone.tcl``, beb9e0e; trial
  clone-p9 in ``clock-slew.rst``);
* the ECO round checks the slew of every load pin of the nets it changed on
  its own global route, at the slow corner against 272 ps, and repairs them
  before its detailed route (f1e3965; probe eco-p9 in ``eco.rst``).

pass-10, the same flow from a clean clone of 6edb268 advanced to f1e3965
during its tree stage, was stopped about 75 minutes in when the machine was
shut down, and its build folder was lost with the machine; nothing of it is
recorded beyond its row in the runs table.

A CI run of a clean clone of b26fa94 with an empty HOME shared the machine
with this run's synthesis and placement.

The run stopped at 11:24 in the global-route stage, on the incremental
route after the first clock clone round::

   clock_clone: 12614 clock network load pins measured, 5 nets with a pin over 54.0 ps at the slow corner, worst 64.9 ps
   clock_clone: 5 drivers cloned or moved
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The full route of the same tree, 13 min 47 s earlier in the stage, had no
overflow on any layer (M2 44.7%, M4 44.2%, M6 48.6% used). The incremental
route of the five split clock nets and the cells that legalization moved
(4.3 um in all) left overflow that it did not clear, and the stage's
incremental routes were written without a fallback. Commit d9de1b6 routes the
whole block again, with 30 congestion iterations, wherever one of the stage's
incremental routes ends with overflow. At 11:39 the build was continued from
its own ``4_cts.odb`` with d9de1b6 checked out in the clone (``make signoff``
again, which starts at the global route). That continuation is not a clean
run, so it cannot sign the block off; its figures are recorded below as
pass-11 from the global route on.

The detailed route of the continued build started at 13:31. Its first pass
ended at about 15:10 with 30,248 violations, and its second pass had begun
when this record was last written, at 15:30; the route, the ECO stage, the
final stage, sign-off and the own checks of pass-11 had not run by then, so
this record has no figures for them. The run was stopped with the other runs
on the machine that day; the route's log ends at 10% of its second pass, 10 min
22 s in, at 31.6 GB.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Time
     - Figures
   * - Synthesis, floorplan, placement
     - 09:51
     - 26 min
     - placement +116.6 ps (func, SS): missed by 3.4 ps
   * - Tree
     - 10:51
     - 60 min
     - func setup -185.2 ps before repair, +37.5 ps after it on the global-route estimate, +71.8 ps on the placement estimate (the stage_margins figure); hold -42.1 ps FF, -59.9 ps SS before repair, -34.7 ps FF, -18.2 ps SS before the global-route stage
   * - Global route (first attempt)
     - 11:24
     - 33 min
     - 0 overflow on the full route; stopped by GRT-0116 on the incremental route after 5 clock clones
   * - Global route and congestion map (continued with d9de1b6)
     - 13:31
     - 1 h 52 min
     - two full routes (the fallback fired once, after the first clone round), 8 clock clones in two rounds, 257 slew buffers, 2,685 hold buffers from -32.0 ps FF (1,288 endpoints) to +4.8 ps FF, +5.0 ps SS; func setup +53.2 ps (the stage_margins timing); overflow 0; 83,835 cells and macros

Placement and tree margins
--------------------------

The placement and tree figures above come from the stage_margins script run
by hand on ``3_place.odb`` and ``4_cts.odb`` as each stage ended, with the
same wire estimates and constraints as the own check. The refit of
pass-9's route lowered placement from pass-9's +120.1 ps to +116.6 ps and
raised the tree stage from +56.8 ps to +71.8 ps.

At placement only three endpoints are under +120 ps, all of them the
scheduler's grant loop: port 2's slot pointer bit 1 drives about 130 loads
through three or four buffer levels (182 to 245 ps at SS) before the slot
comparisons of the arbiter or the readiness lookup::

   u_sched.g_port[1].u_port.slot[0]$_DFFE_PP_/D          116.6  from g_port[2] slot[1]
   u_sched.g_port[2].u_port.ready_stay_q$_SDFF_PN0_/D    118.8  from g_port[2] slot[1]
   u_sched.g_port[1].u_port.slot[2]$_DFFE_PP_/D          118.8  from g_port[2] slot[1]
   u_sched.g_port[2].u_port.slot[0]$_DFFE_PP_/D          120.1  from g_port[2] older[4]

After the tree, 12 endpoints are under +80 ps, in three groups:

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoints under +80 ps
     - Worst
   * - the tracker's busy register through the free slot and group room to the
       owner gate enables, the fetch ring tail and the scheduler ports' tail
     - 8
     - +71.8 ps (slot 4's owner gate enable)
   * - the scheduler's grant loop (slot pointer to slot pointer)
     - 3
     - +75.9 ps
   * - an accepted ack to the tracker's presence gate enable
     - 1
     - +76.5 ps

The one-hot slot copy (place-o1)
--------------------------------

The grant loop at placement is the scheduler path that the plan's known risks
name. Commit 2296830 gives each scheduler port a one-hot copy of its delivery
slot, loaded from the same choice in the same cycle, and the arbiter's slot
comparisons and older-slot lookup read that copy, so that the binary pointer
keeps only the readiness lookup, the row and the command fields. The trial
place-o1 ran that commit through placement (``make place``, 8 threads, beside
pass-11's global route) and read it with the same stage_margins timing:

.. list-table::
   :header-rows: 1

   * - Placement, func, SS
     - pass-11 (b26fa94)
     - place-o1 (2296830)
   * - worst endpoint
     - +116.6 ps, grant loop
     - +119.6 ps, tracker busy register to port 5's tail
   * - grant loop
     - +116.6 ps
     - +121.4 ps (from port 6's beat counter into its one-hot copy)
   * - cells after placement
     - 72,845
     - 73,017

The grant loop gained 4.8 ps and is no longer the worst path, but the
placement stage still misses +120 ps by 0.4 ps on the allocation path, which
the tree stage also has as its worst group. The CI run of the commit's clean
clone passed, with the same two mutant survivors as before. In the bench run
beside the flow one more mutant, the lost reset of bank 1's pending valid
register, was left undecided and counted as a survivor; the CI run proved it
equivalent. No tree, route or sign-off run has this commit yet.

Hold at the global-route stage
------------------------------

The stage's hold repair started from -32.0 ps at FF on 1,288 endpoints, where
pass-9's took 210 buffers, and it needed 2,685 buffers and about 1,200
iterations, most of them on the score pipe's first stage and the egress ack
slot registers, that is on input stems. The tree stage, after its own 5,546 hold buffers, had left hold at
-12.1 ps FF (TNS -0.19 ns) on its own global route but at -34.7 ps
(TNS -20.1 ns) on the placement estimate that ``4_cts.odb`` is measured
with. The stage's two full routes and eight clock clones lie between the tree
stage's route and the one that the hold repair saw, and which of them moved
the input stems' hold was not measured. The worst hold endpoint after the
stage is ``u_sched.g_port[0].u_port.ack_slot[2]`` at +4.3 ps (FF, func), with
11,437 endpoints under +30 ps.

Where the hold buffers go
-------------------------

The two stages' 8,231 hold buffers stand mostly on input stems. On the
global-route estimate of ``5_1_grt.odb`` at FF, an input's launch counts from
the clock pin that the port budgets take as the mean arrival (here
``u_regs.u_core.pages_done_q[9]``, reached at 345.1 ps on the early side), and
its register captures on the late side (392.5 ps for
``u_score.stage_1_q[565]`` in the west column), with 8 ps of uncertainty
and a 5 ps hold time. No clock reconvergence credit is given for a reference
pin, so the 5% derates act on the whole 176 ps of trunk that both clock
paths share. That input needs about 60 ps of stem delay, which six cells
give::

   345.1   input external delay (reference pin, early)
   409.9   data arrival after hold37744, hold33548, hold37745, wire11699, hold33549, place26847
   405.5   data required (392.5 capture clock, +8.0 uncertainty, +5.0 hold)
     4.4   slack

The egress ack slot inputs in the band have seven such cells each. A
shorter insertion delay, or registers of the input ports on a branch that
arrives near the reference pin, would cut this need at its cause; neither is
written.

What the next full run needs
----------------------------

* A clean ``make signoff`` of the present commit, with about eight hours in
  hand for it. The continued global-route stage took 1 h 52 min with its fallback
  route, and the first pass of the detailed route 1 h 40 min, so the whole
  run can exceed pass-9's 6 h 54 min.
* Less hold repair on input stems, by its cause (the early reference pin
  against the late capture and the shared trunk's derate), so that the ECO
  round adds tens to hundreds of cells and does not route the block again.
* The allocation path from the tracker's busy register, which limits both the
  placement (+119.6 ps with the one-hot slot copy) and the tree stage
  (+71.8 ps).
