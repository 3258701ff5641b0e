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

place-3: a wider score strip, a lower density and the corrected grid
--------------------------------------------------------------------

The global route of cts-2 overflowed after hold repair, most of it in the
score strip of the west column (see ``clock-tree.rst``). Three changes went
into this run, all from the floorplan stage on:

* The score registers of stages 1 and 2 are placed with a free group's width
  (2.16 um) beside each group, so the strip spans 3.2 to 18.4 um of the
  24 um column in place of 1.1 to 9.7 um. Every score input takes about five
  hold buffers after the tree, and they are placed between the pin and the
  first stage.
* ``PLACE_DENSITY`` is 0.55 in place of 0.62. The cells fill only about 30%
  of the free row area, so a lower target spreads the densest regions (the
  bank 1 channel and the band below it) without lengthening the long paths
  much.
* The power grid takes the changes found on the trial grid: M7 straps without
  ``-snap_to_grid`` and M5 straps 0.216 um wide.

::

   score: 576 stage 1 registers placed beside their pins, with 918 buffers and inverters
   place: slow corner setup WNS 115.5 ps, TNS 0.0 ps
   place: utilization 50.2% (20716.8 of 41262.6 um2), 69680 cells, 2.0% SLVT

The flow's own report leaves ``scan_enable`` free, and its worst endpoints
are now the scan enable pins of the score registers (``u_score.stage_1_q[120]/SE``
at +115.5 ps), whose 1 GHz setup figure belongs to no mode. In the func mode,
with ``scan_enable`` at 0 as sign-off holds it, the stage margin check gives::

   stage_margins: place    3_place.odb     +126.6    +307.5    +126.6    +120  met

The stage margin check now times the func mode as sign-off defines it, in
place of the flow's view. On the placed grid, with the bump sources and
4 mW a macro, the IR estimate (``trial_ir.py`` on ``3_place.odb``, written to
``trial/ir_place3.txt``) gives::

   VDD: worst 10.40 mV = 1.49% of 0.7 V against 2.5% (17.5 mV) (estimate)
   VSS: worst 10.90 mV = 1.56% of 0.7 V against 2.5% (17.5 mV) (estimate)

The grid has not been through DRC yet.
