Placement runs
==============

place-1: first placement
------------------------

The first placement of the full design used the planned floorplan with a 2:1
core and no scan. With repair to zero slack, detailed placement left
+48 ps. Setup repair after ``repair_design`` was then given a 130 ps margin,
so that the 120 ps target of the specification survives legalization.

::

   place: slow corner setup WNS 126.7 ps, TNS 0.0 ps
   place: utilization 47.6% (19920.3 of 41887.8 um2), 69149 cells, 0.3% SLVT

The worst endpoints were the scheduler's readiness and age registers
(``u_sched.g_port[1].u_port.ready_advance_q``, ``older[*]``) and the
tracker's ready bits, each about 825 ps of logic and wire.

cts-1: clock tree trial
-----------------------

One clock tree was built on place-1 with the stock tree settings, only to
try the repair hook. After the SDC was read again with the tree built, setup
repair reached +90.1 ps. Hold repair then stopped on the buffer limit::

   [ERROR RSZ-0060] Max buffer count reached.

after 15,471 buffers, still at -84 ps. The worst hold endpoints were the
score feedthrough's first stage (``u_score.stage_1_q[*]/D``, -162 ps). Their
inputs have a minimum delay of 0 against the mean clock arrival, and the stock
tree clocked these registers at the west edge about 190 ps after the mean.
The tree also put the SRAMs and the 83 clock gates on a separate macro tree.
The fix is in the tree build: port registers within 30 ps of the mean arrival,
and the SRAM clock pins on the register tree. No database of this run was
kept.

place-2: scan and a 2:1 die
---------------------------

The outline script was changed to make the die, not the core, a 2:1
rectangle (293.76 x 146.88 um, core 289.44 x 142.56 um, 46.3% starting
utilization from the synthesized netlist). Scan replacement and chain
stitching were hooked into the flow, and ``global_connect`` was added after
placement repair, because the CI flow check found the supply pins of the
repair buffers unconnected. 10,161 flops were swapped for scan flops and
stitched into 15 core_clk chains of 665 or 666 and one hclk chain of 184.

::

   place: slow corner setup WNS 124.7 ps, TNS 0.0 ps
   place: utilization 50.3% (20753.2 of 41262.6 um2), 69686 cells, 1.7% SLVT

Against place-1, the worst slack fell by 2 ps and the placed area rose by
833 um2, most of it the wider scan flops. The floorplan, flow and early sign-off checks all pass on this
database.
