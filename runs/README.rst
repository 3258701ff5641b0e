Runs
====

Each row is one run of the flow on the full design, in the order they were
made. Setup figures are at the slow corner with 5% OCV and the clock
uncertainty, in the func mode. A dash means the stage was not reached or the
figure was not taken. The record named in the last column says what the run
decided.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-banks
     - synthesis at 3, 4, 5 banks
     - -
     - -
     - -
     - -
     - -
     - 6,430 at 4 banks (before buffering)
     - `trial-synthesis.rst`_
   * - place-1
     - placement, no scan, 2:1 core
     - +126.7
     - 0
     - -
     - -
     - -
     - 19,920 with macros, 47.6%
     - `placement.rst`_
   * - cts-1
     - clock tree trial on place-1
     - +90.1
     - -
     - -84 (hold repair stopped)
     - -
     - -
     - -
     - `placement.rst`_
   * - place-2
     - placement with scan, 2:1 die
     - +124.7
     - 0
     - -
     - 0 (hand global route of place-1)
     - -
     - 20,753 with macros, 50.3%
     - `placement.rst`_

   * - trial-grt
     - global route of place-2, trial only
     - -
     - -
     - -
     - 0 on every layer
     - -
     - -
     - `trial/README.rst`_
   * - cts-2
     - clock tree on place-2, own tree hooks
     - -26.0 (flow view, scan_enable free)
     - -2,260.9
     - +4.5 fast, +8.7 slow
     - -
     - -
     - 21,354 with macros, 52%
     - `clock-tree.rst`_
   * - place-3
     - placement, wider score strip, density 0.55, corrected grid
     - +126.6 (func)
     - 0
     - -
     - -
     - -
     - 20,717 with macros, 50.2%
     - `placement.rst`_
   * - cts-4
     - clock tree on place-2, setup repaired with scan_enable at 0
     - +88.7 (func)
     - -
     - +4.5 fast, +9.7 slow
     - 768 after hold repair (global route of cts-2, stopped)
     - -
     - 83,149 cells, 53.4%
     - `clock-tree.rst`_
   * - cts-5
     - clock tree on place-3
     - +87.7 (func)
     - 0
     - +3.1 fast, +5.1 slow
     - 436 (probe, 5 iterations)
     - -
     - 82,552 cells, 53.3%
     - `clock-tree.rst`_
   * - cts-6
     - clock tree on place-3, SRAMs clocked ahead of their write gates
     - +66.2 (func)
     - 0
     - +2.2 fast, +6.0 slow
     - 266 (probe)
     - -
     - 77,844 cells, 52.4%
     - `clock-tree.rst`_
   * - place-4
     - placement, score crossing spread by height
     - +66.8 (flow view)
     - 0
     - -
     - -
     - -
     - 20,707 with macros, 50.2%
     - `clock-tree.rst`_
   * - cts-7
     - clock tree on place-4
     - +90.0 (func)
     - 0
     - +3.7 fast, +7.7 slow
     - 108 (probe)
     - -
     - 77,646 cells, 52.4%
     - `clock-tree.rst`_
   * - grt-1
     - global route of cts-7, stopped in hold repair
     - -
     - -
     - -147 fast at global route
     - 0
     - -
     - -
     - `clock-tree.rst`_
   * - place-5
     - placement with scan_enable held at 0 in repair
     - +120.1 (func)
     - 0
     - -
     - -
     - -
     - 20,707 with macros, 50.2%
     - `clock-tree.rst`_
   * - cts-8
     - clock tree on place-5
     - +63.2 (func, error gate enable)
     - 0
     - +4.7 fast, +7.9 slow
     - -
     - -
     - 78,651 cells, 52.5%
     - `clock-tree.rst`_
   * - place-6
     - placement, ingress registers at their SRAM pins' heights
     - +127.5 (func)
     - 0
     - -
     - -
     - -
     - 20,706 with macros, 50.2%
     - `clock-tree.rst`_
   * - cts-9
     - clock tree on place-6
     - +90.2 (func)
     - 0
     - +2.7 fast, +5.6 slow; -70.2 fast with global-route parasitics (probe)
     - -
     - -
     - 77,936 cells, 52.4%
     - `clock-tree.rst`_
   * - grt-2
     - global route of cts-9 (second pass, clean clone of 2a2ff27)
     - +30.2 (func)
     - 0
     - -53.3 fast, -45.5 slow (not repaired at this stage)
     - 0 after 9 extra iterations
     - -
     - 78,136 cells, 52.5%
     - `route.rst`_
   * - pass-2
     - detailed route of grt-2, filler, GDS, signoff (make signoff, clean clone of 2a2ff27)
     - +8.5 (sign-off, SS)
     - 0
     - -50.3 FF, -48.6 TT, -43.9 SS (sign-off); netlist unreadable by Yosys
     - -
     - 0 router violations after 7 passes; deck passes
     - 10,418 (sign-off's cell area)
     - `signoff.rst`_
   * - pass-2n
     - pass-2's route with net names fixed, filler, GDS, signoff
     - +8.6 (sign-off, SS)
     - 0
     - -50.7 FF (813 endpoints), -49.2 TT, -44.6 SS
     - -
     - deck passes
     - 10,418 (sign-off's cell area)
     - `signoff.rst`_
   * - eco-3
     - ECO on pass-2's route: slew, hold and setup repair, block routed again in detail (database lost)
     - +16.5 (kit's extraction)
     - 0
     - -4.2 fast (2 endpoints), +10.8 slow (kit's extraction)
     - -
     - 0 router violations after 10 passes
     - 81,497 cells, 53.1%
     - `route.rst`_
   * - eco-4
     - ECO of eco-3 rerun from a copy of its script, filler, GDS, full sign-off run
     - -3.3 (sign-off, SS, one clock-gate enable)
     - -0.003 ns
     - -3.3 FF (7 endpoints)
     - -
     - 45,687 routing-rule markers, DRC and LVS fail, although the router counted 0
     - 81,425 cells, 53.1%
     - `route.rst`_
   * - tree-1 to tree-4
     - tree stage without repair on one placement, four tree-by-region variants
     - -
     - -
     - -
     - -
     - -
     - tree-4: 1,191 delay buffers, 868 ps latency at SS
     - `clock-structure.rst`_
   * - pass-3
     - make signoff, clean clone of 7578ae7, resumed at the tree from 71664cd; stopped in the tree stage's hold repair (4,110 iterations in 68 minutes)
     - +118.1 after placement (func); -221.4 on the tree's route before repair
     - -
     - -66.6 FF on the tree's route before repair
     - 0 (tree stage's route)
     - -
     - 21,457 um2 before repair, 52.0%
     - `clock-structure.rst`_
   * - tree-6
     - pass-3's placement, tree stage of commit 73d5fa2 with repair on the route's parasitics
     - -20.9 (func, placement estimate); -22.1 on the route after repair
     - -22.7
     - -12.1 FF (-14.7 on the route)
     - 0
     - -
     - 22,224 um2, 83,795 cells, 53.9%; 10,134 hold buffers
     - `clock-structure.rst`_
   * - grt-6
     - tree-6 through the global-route stage (commit 73d5fa2)
     - +13.3
     - 0
     - +4.5 FF, +4.7 SS
     - 0
     - -
     - 22,345 um2, 84,666 cells, 54.2%
     - `clock-structure.rst`_
   * - tree-7
     - placement with core_clk at the row's middle and the fit of b520600, tree stage without repair
     - +51.1 after placement (func)
     - -
     - -
     - -
     - -
     - 586 ps latency at SS, 882 delay buffers
     - `clock-structure.rst`_
   * - tree-8
     - tree-7's placement, tree stage of commit 3f15fc5 with repair
     - +9.8 (placement estimate); +51.9 on the route after repair
     - 0
     - -35.5 FF (-19.2 on the route)
     - 0
     - -
     - 22,229 um2, 81,068 cells, 53.9%
     - `clock-structure.rst`_
   * - grt-8
     - tree-8 through the global-route stage (commit 3f15fc5)
     - -46.6
     - -700.9
     - +1.4 FF, +5.1 SS
     - 0
     - -
     - 22,386 um2, 82,781 cells, 54.3%
     - `clock-structure.rst`_
   * - drt-6
     - detailed route of grt-6 (commit 73d5fa2); the ECO stage's incremental route of 161 cells stopped at 1.66 million violations and 43 GB
     - +19.6 (kit's extraction, before the ECO)
     - 0
     - -7.4 FF (163 endpoints), -3.7 SS
     - -
     - 0 router violations after 8 passes, 1.055 m of wire
     - -
     - `clock-structure.rst`_
   * - so6
     - drt-6's route through the filler and final stages (no ECO), full sign-off run
     - +35.6 (sign-off, SS)
     - 0
     - -7.4 FF (13 endpoints), -6.7 SS, -7.0 TT
     - -
     - about 12,200 routing markers and 28,974 deck markers, router patches lost in the net-name stage
     - 11,109 (sign-off's cell area)
     - `eco.rst`_
   * - grt-8g
     - tree-8 through the global-route stage with a second setup round after the hold round
     - +20.5
     - 0
     - +1.4 FF, +5.1 SS
     - 0
     - -
     - 22,387 um2, 82,784 cells, 54.3%
     - `clock-structure.rst`_
   * - eco-6e
     - ECO stage on drt-6 with the guides taken off routed nets; repair on placement estimates
     - -
     - -
     - -
     - -
     - 1,702 after the first pass, 1,452 in the third, stopped by DRT-1231
     - 161 changed cells, 380 nets routed
     - `eco.rst`_
   * - eco-6f
     - ECO stage on drt-6, repair on the extraction, nets of every cell within 1 um routed again; stopped
     - +19.6 (repair's view)
     - 0
     - +5.0 FF, +6.5 SS (repair's view)
     - -
     - 36,566 after the first pass
     - 179 changed cells, 6,165 nets routed
     - `eco.rst`_
   * - eco-6h
     - ECO stage on drt-6 with the neighbours in the changed cell's row (commit f9ce468); stopped at DRT-1231 in the third pass
     - +19.6 (repair's view)
     - 0
     - +5.0 FF, +6.5 SS (repair's view)
     - -
     - 18,893 after the first pass, 2,289 after the second
     - 179 changed cells, 2,941 nets routed
     - `eco.rst`_
   * - pass-4
     - make signoff, clean clone of 1a57429, ECO script emptied; stopped in the detailed route
     - +51.1 placement, +9.8 tree, +20.5 global route (func)
     - 0 at the global route
     - +1.4 FF, +5.1 SS at the global route
     - 0
     - 72 after 16 passes, 921 after the seventeenth; all in the R channel's pin window
     - 22,387 um2, 82,784 cells at the global route
     - `pass-4.rst`_
   * - pass-5
     - make signoff, clean clone of b532616 (R pins spread, ECO routes again from the guides); stopped in the detailed route
     - +125.7 placement, -14.8 tree, -38.3 global route (func)
     - -38.3 at the global route
     - +5.0 FF, +1.8 SS at the global route
     - 0
     - 46 after 17 passes, 42 of the 47 after the fifteenth at the top of the west column
     - 22,492 um2, 84,124 cells at the global route
     - `pass-5.rst`_
   * - place-w1
     - pass-5's pins, the west column's other cells placed again round the moved score and ingress registers; stopped in global placement
     - -
     - -
     - -
     - -
     - -
     - -
     - `pass-5.rst`_
   * - place-b1
     - pass-5's floorplan, a placement blockage over the west column during global placement; placement only
     - -
     - -
     - -
     - -
     - -
     - -
     - `place-w2.rst`_
   * - place-w2a
     - pass-5's floorplan, the whole register block moved to the band below the west column; placement only
     - -197.0 (flow's report, scan enable free)
     - -
     - -
     - -
     - -
     - -
     - `place-w2.rst`_
   * - place-w2
     - pass-5's floorplan, the ``hclk`` logic moved to the band below the west column; placement only
     - +123.4 placement (func)
     - -
     - -
     - -
     - -
     - 21,239 um2 placed, 72,649 cells
     - `place-w2.rst`_
   * - pass-6
     - make signoff, clean clone of ff13e57 (the ``hclk`` logic below the west column, ``hclk`` fed down the column); detailed route clean, stopped in the ECO stage's route (1,177 violations for four passes)
     - +127.3 placement, +55.7 tree, +51.5 global route, +51.9 detailed route (func)
     - 0 at the detailed route
     - -6.0 FF, +3.8 SS on the detailed route's extraction, before the ECO
     - 0
     - 0 after 8 passes
     - 22,416 um2, 83,302 cells at the detailed route
     - `pass-6.rst`_
   * - tree-r1
     - pass-6's placement inputs at 4 threads, the core reset synchronizer fixed at the foot of the centre gap during global placement; tree stage only
     - +65.2 tree (func, the stage's own report)
     - 0 at the tree
     - -33.5 FF after the tree
     - -
     - -
     - 22,208 um2, 81,110 cells after the tree
     - `pass-6.rst`_
   * - eco-p7
     - the ECO round of commit a52130c on a copy of pass-6's net-name database, stopped before its detailed route
     - +51.9 (the route's extraction, before the round)
     - 0
     - -6.0 FF before; 2,503 hold buffers to 12 ps
     - -
     - -
     - 2,515 new or resized cells, at most 12.6 um moved
     - `pass-7.rst`_
   * - pass-7
     - make signoff, clean clone of a52130c (the ECO round routes the clock nets again too, hold to 12 ps); stopped in the final stage's DEF hook, resumed there at 61f9e6b in the same build; SIGNOFF PASS
     - +127.3 placement, +55.7 tree, +51.5 global route, +51.9 detailed route, +51.7 after the ECO round; +54.8 at sign-off (func, SS)
     - 0
     - +4.9 FF, +7.5 TT, +11.2 SS at sign-off
     - 0
     - 0 after 8 passes, and 0 after 8 passes of the ECO round's route
     - 22,600 um2 with the macros (11,364 um2 of cells), 85,811 cells and macros after the ECO round
     - `pass-7.rst`_
   * - pass-8
     - make signoff, clean clone of 6d6a4c1 with an empty build folder, end to end without a stop; the same databases as pass-7 from the tree to the final stage; SIGNOFF PASS; own checks: 5 pass, 4 fail
     - +127.3 placement, +55.7 tree, +51.5 global route, +51.9 detailed route, +51.7 after the ECO round; +54.8 at sign-off (func, SS)
     - 0
     - +4.9 FF, +7.5 TT, +11.2 SS at sign-off
     - 0
     - 0 after 8 passes, and 0 after 8 passes of the ECO round's route
     - 22,600 um2 with the macros (11,364 um2 of cells), 85,811 cells and macros after the ECO round
     - `pass-8.rst`_
   * - release-1.0
     - signoff run --release, make views, make check-views and make bad-check-views at 6d6a4c1 in pass-8's clone and build; SIGNOFF PASS (28)
     - +54.8 (sign-off, SS)
     - 0
     - +4.9 FF, +7.5 TT, +11.2 SS
     - -
     - 0 deck violations, 0 opens, 0 shorts
     - 11,364 (sign-off's cell area)
     - `release-1.0.rst`_
   * - tree-s1
     - pass-7's placement at 8 threads, a short SRAM lead mended by delay buffers in front of the channel's branch buffer (aim 65 ps) in place of moving the repeater up; tree and global route only
     - +55.7 tree, +57.3 global route (func)
     - 0
     - +5.0 FF and SS after the global route
     - 0
     - -
     - 22,459 um2, 83,867 cells and macros after the global route
     - `clock-slew.rst`_
   * - tree-s2
     - as tree-s1, with the lead aimed at 56 ps (one delay buffer); tree and global route only
     - +55.7 tree, +52.3 global route (func)
     - 0
     - +4.4 FF, +4.2 SS after 1,054 hold buffers at the global route
     - 0
     - -
     - 22,517 um2, 84,572 cells and macros after the global route
     - `clock-slew.rst`_
   * - fit-p8
     - tree-s1's flow with the RC refitted on pass-8's route, from pass-7's floorplan; placement, tree and global route only
     - +56.8 tree, +57.5 global route (func)
     - 0
     - +0.7 FF, +4.1 SS after the global route
     - 0
     - -
     - 22,362 um2, 82,423 cells and macros after the global route
     - `clock-slew.rst`_
   * - clone-p8
     - the global-route stage alone from pass-8's tree, with clock driver clones (the farther half of a net's loads), 5 before and 2 after the hold repair
     - +53.3 global route (func)
     - 0
     - -1.6 FF, -16.7 SS after the global route
     - 0
     - -
     - 22,426 um2, 83,412 cells and macros after the global route
     - `clock-slew.rst`_
   * - clone-p9
     - the global-route stage alone from pass-9's tree, with the clock driver clones of beb9e0e (11 clones in two rounds ahead of the hold repair); no clock pin over 54 ps at SS on the global-route estimate
     - +56.6 global route (func)
     - 0
     - +3.1 FF, +3.1 SS after the global route (504 hold buffers)
     - 0
     - -
     - 22,388 um2, 82,727 cells and macros after the global route
     - `clock-slew.rst`_
   * - pass-9
     - make signoff, clean clone of 34ed18c (the SRAM lead raised on the channel side, the RC refitted on pass-8's route) with an empty build folder, end to end without a stop; SIGNOFF FAIL on data slew (9 pins over 0.32 ns at SS after the ECO stage's route)
     - +56.8 tree, +57.5 global route, +56.4 detailed route, +35.2 after the ECO round; +37.5 at sign-off (func, SS)
     - 0
     - +4.6 FF, +12.5 TT, +7.4 SS at sign-off
     - 0
     - 0 after 7 passes, and 0 after 7 passes of the ECO round's route (4,180 cells)
     - 11,431 (sign-off's cell area), 86,601 cells and macros after the ECO round
     - `pass-9.rst`_

   * - eco-p9
     - the ECO stage of f1e3965 on a copy of pass-9's build (net-name stage and the ECO round, with the RC refitted on pass-9's route), stopped before its detailed route
     - +56.4 (the route's extraction, before the round)
     - 0
     - -15.7 FF, -17.3 SS before; 4,176 hold buffers to 12 ps
     - -
     - -
     - 14 load pins of changed nets over 272 ps at SS on the round's global route, 0 after 6 repeaters and 6 stronger drivers
     - `eco.rst`_

   * - pass-10
     - make signoff, clean clone of 6edb268 (the RC refitted on pass-9's route), advanced during its tree stage to f1e3965, whose change touches only the ECO stage's scripts; stopped about 75 minutes in, in the tree or global-route stage, when the machine was shut down, and its build folder was lost with it
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - pass-11
     - make signoff, clean clone of b26fa94 (the flow of f1e3965: the RC refitted on pass-9's route, the clock driver clones and the ECO round's slew check on its global route) with an empty build folder; started at 09:25, stopped at 11:24 by GRT-0116 on the incremental route after the global-route stage's first clock clone round, and continued at 11:39 from its own tree database with d9de1b6 (a full route where an incremental one leaves overflow); the continued build ended in the second pass of its detailed route, when the machine's runs were stopped
     - +71.8 tree (placement estimates), +53.2 global route (func, SS)
     - 0
     - +4.8 FF, +5.0 SS after the global-route stage
     - 0
     - 30,248 after the first pass of the detailed route
     - 83,835 cells and macros after the global-route stage
     - `pass-11.rst`_

   * - place-o1
     - make place of 2296830 (the scheduler's one-hot slot copy), beside pass-11's global route
     - +119.6 placement (func, the stage_margins timing)
     - 0
     - -
     - -
     - -
     - 73,017 cells after placement
     - `pass-11.rst`_

   * - pass-12
     - make signoff, clean clone of d5bc9b0 (the one-hot slot copy and the full-route fallback of the global-route stage); stopped by hand at 16:15 in global placement, 20 minutes in, to start pass-13 with the detailed routes on 14 threads, since its stage times pointed to about 8.5 hours in all
     - -
     - -
     - -
     - -
     - -
     - -
     - `pass-13.rst`_
   * - drt-t12
     - pass-11's continued global route (``5_1_grt.odb`` and its guides) routed in detail on 12 threads beside pass-12, stopped at 20% of the first pass: the thread test for pass-13
     - -
     - -
     - -
     - -
     - 0 at 20% of the first pass, in 5 min 39 s (9 min 42 s on 8 threads), 21.3 GB (20.6 GB)
     - -
     - `pass-13.rst`_
   * - grt-fast
     - the global-route stage of 3850e36 on a copy of pass-11's tree database, with the hold repair on placement estimates for the nets it changes and a residual hold round on the route; 54 min 32 s against pass-11's 1 h 51 min
     - +41.1 at the first route, +50.3 at the end of the stage (func, SS)
     - 0
     - -12.1 FF at the first route; +5.0 FF, +5.0 SS after 2,723 hold buffers
     - 0
     - -
     - 83,873 cells and macros
     - `pass-13.rst`_
   * - pass-13
     - make signoff, clean clone of 3850e36 (the detailed routes on 14 threads, no measure-only route in the tree stage, the own checks side by side) with an empty build folder, started at 16:15; advanced at 17:14, in the tree stage, to cfb39dc (the global-route stage's hold repair of grt-fast), whose other changes are run records; detailed route done at 22:22; stopped at 22:32 in its ECO stage's hold round on STA-2200 at an output port endpoint (score_out[466]), which the round looked up as a cell pin
     - +119.6 placement, +68.6 tree, +64.6 global route, +63.6 detailed route (func, SS)
     - 0
     - +4.7 FF, +5.1 SS after the global-route stage; -8.0 FF, -15.5 SS on the detailed route's extraction (flow view, TNS -46.4 ps)
     - 0
     - 0 after 8 passes (3 h 9 min on 14 threads)
     - 83,789 cells and macros, 22,550.5 um2, 54.7% of the core after the global-route stage
     - `pass-13.rst`_
   * - grt-m20
     - the global-route stage of pass-13's tree database with its hold repair to a 20 ps margin in place of 5, beside pass-13's detailed route and ECO stage on 2 threads; stopped by hand during its hold repair
     - +28.5 at the first route
     - 0
     - 9,260 endpoints under the 20 ps margin at the start of the repair (813 under 5 ps in pass-13); about 9,400 buffers after 8,080 iterations, not finished
     - -
     - -
     - -
     - `pass-13.rst`_
   * - eco-i1
     - make signoff from a clean clone of 859f4c3 with ECO_INCREMENTAL_NETS=3000 and ECO_HOLD_MARGIN=5 on the command line, to reach the ECO stage's incremental mode; started at 06:19, stopped by hand at 07:41 in the global-route stage's first route, to give the machine to pass-14. It repeated pass-13 to that point: hold -83.0 ps at FF before the tree stage's repair, tree +68.6 ps, first global route +28.5 ps, 82,559 cells. Placement took 21 min and the tree stage 40 min 44 s (pass-13: 38 and 75 min)
     - +68.6 tree, +28.5 at the first global route (func, SS)
     - 0
     - -15.0 FF after the tree stage
     - -
     - -
     - 82,559 cells and macros, 22,413.9 um2, 54.3% of the core after the tree stage
     - `eco.rst`_
   * - eco-g1
     - the ECO stage's incremental mode tried on the platform's gcd design (19 hold buffers, 2 threads), not on this block
     - -
     - -
     - -
     - -
     - 0 with every guide kept; 5 with guides on the changed nets only, and 5 after the fallback to the full route
     - -
     - `eco.rst`_
   * - pass-14
     - make signoff, clean clone of 406d65a (hreadyout and hresp forced by hresetn, the synchronizer stitch in stage order, the ECO stage's incremental mode at an 8 ps hold margin) with an empty build folder, started at 07:43; advanced to 4cb5582 (bench and records only) during synthesis and the tree stage; placement 20 min, tree 59 min, global route 28 min, detailed route 1 h 26 min; stopped at 12:12 in its ECO stage's incremental route on DRT-1231 after two retries
     - -0.4 tree, +27.7 global route, +34.2 detailed route (func, SS)
     - 0
     - +5.0 FF after the global-route stage; -7.1 FF, -1.8 SS on the detailed route's extraction (flow view, TNS -109.0 ps)
     - 0
     - 0 after 8 passes (1 h 26 min on 14 threads); the ECO round's route did not finish
     - 86,758 cells and macros, 22,769.9 um2, 55.2% of the core after the global-route stage
     - `pass-14.rst`_
   * - pass-15
     - pass-14's build from its detailed route on: the ECO stage again with the settings of cf1a905 (``make route-eco`` at 0f8c0db, 2,491 hold buffers, full route), sign-off (SIGNOFF FAIL on one slew pin at SS, 0.3229 ns), then the slew step (``make route-slew``: two incremental tries stopped, then the full route at 4340f7f) and ``make signoff``: SIGNOFF PASS
     - +33.8 on the ECO route's extraction; +35.1 at sign-off of the ECO route; +33.0 on the slew step's extraction; +33.2 at the final sign-off (func, SS)
     - 0
     - +5.8 FF on the ECO route's extraction, +6.1 FF at its sign-off; +7.7 FF, +14.2 TT, +10.2 SS at the final sign-off
     - 0
     - the ECO route 0 after 6 passes (1 h 18 min on 14 threads); the slew step's route 0 after 9 passes (1 h 14 min); the deck passes
     - 89,257 cells and macros, 22,952.8 um2, 55.6% of the core after the ECO stage
     - `pass-15.rst`_
   * - t1
     - placement of the first mend (reset gates on the synchronizer's internal reset), pass-14's placement scripts
     - +49.6 at egress2_valid; registers from +93.3
     - -
     - -
     - -
     - -
     - -
     - `pass-16.rst`_
   * - t1b
     - as t1, scan_enable held at 0 for the global placement's net weights
     - +37.9 at egress7_valid; registers from +126.2
     - -
     - -
     - -
     - -
     - -
     - `pass-16.rst`_
   * - t1c
     - as t1b, net weights up to 4
     - +49.1 at egress7_valid; registers from +87.8
     - -
     - -
     - -
     - -
     - -
     - `pass-16.rst`_
   * - t1b-cts
     - the tree stage on t1b's placement, to read the tree builder's latest registers
     - +31.0 (the flow's own figure), +28.8 at egress7_valid on the stage_margins timing
     - 0
     - -30.1 FF
     - -
     - -
     - 83,543 cells and macros, 54.7% of the core
     - `pass-16.rst`_
   * - t2
     - placement of 77e552a (reset gates on core_rst_n), scan_enable held at 0
     - +107.3 at egress7_valid; registers from +123.9
     - -
     - -
     - -
     - -
     - -
     - `pass-16.rst`_
   * - t2a
     - as t2, pass-14's placement scripts
     - +123.4
     - -
     - -
     - -
     - -
     - -
     - `pass-16.rst`_
   * - t2b
     - as t2, reset gates moved to their port buffers
     - +86.4 at egress7_valid; registers from +122.0
     - -
     - -
     - -
     - -
     - -
     - `pass-16.rst`_
   * - t2c
     - as t2b, map and limit copies fixed in the centre gap during global placement (ac25e57); became pass-16
     - +121.0 at egress0_valid; registers from +124.8
     - -
     - -
     - -
     - -
     - -
     - `pass-16.rst`_
   * - t2d
     - as t2c, the reset gates on a net of their own
     - +84.1 at egress7_valid; registers from +119.4
     - -
     - -
     - -
     - -
     - -
     - `pass-16.rst`_
   * - pass-16
     - t2c's build continued with make signoff from the tree stage (clone at ac25e57, advanced to ed5576a before the global route and to 7f9f205 during the ECO stage); tree 44 min, global route 22 min, detailed route 1 h 2 min, ECO stage 1 h 7 min (3,610 hold buffers, full route 0 violations after 6 passes); SIGNOFF FAIL on electrical (three scan_out ports without a port buffer) and clocks (64.2 ps at TT at port 2's valid register); the ECO stage run again at 8e52850 from the saved detailed route, ended by the kernel for memory in its route's first pass (run beside the own checks)
     - +121.0 placement, +53.4 tree, +58.4 global route (func, SS, stage_margins timing with the SDC of 7f9f205); +48.0 at sign-off
     - 0
     - -25.7 FF after the tree stage; +5.0 FF, +5.0 SS after the global-route stage; +9.4 FF, +10.1 SS, +12.9 TT at sign-off
     - 0
     - 0 after 8 passes (1 h 2 min on 14 threads)
     - 86,352 cells and macros, 22,817.5 um2, 55.3% of the core after the global-route stage
     - `pass-16.rst`_
   * - pass-16e
     - pass-16's saved detailed route through the ECO stage again at 0509a1b (make route-eco, in a copy of the build folder): 2 clock drivers cloned, 5 output port buffers, 3,610 hold buffers, full route 0 violations after 8 passes (1 h 17 min); the slew step twice: at 0509a1b it repaired 2 pins and its route left 9 others over 320 ps; at 0f56dae, on its own route, it repaired the 59 pins over a 300 ps aim (24 stronger drivers, 25 buffers) and its route left none (0 violations after 8 passes, 1 h 11 min); at 9f60392 it renamed the two port nets that carried a port's name, and make signoff ran from there; make views, check-views (pass at SS and FF) at b995c04
     - sign-off +54.1 (func, SS); the tree stage is pass-16's (+53.4)
     - 0
     - +7.0 SS, +4.8 TT, +5.1 FF at sign-off
     - 0
     - 0 after 8 passes (ECO stage), 0 after 8 passes (the second slew step), 1.0649 m of wire
     - 89,998 placed cells, 23,088.0 um2, 56.0% of the core after the slew step
     - `pass-16.rst`_
   * - t3
     - the tree stage on pass-16's placement with CTS_GATE_REACH = 30 (ba96401): bank 0's read gate and the ingress gate cloned within their regions
     - +33.1 tree at u_fetch.ring_tail_q[0] (stage_margins timing), against pass-16's +53.4; mean arrival at SS 596.1 ps against 659.7
     - 0
     - -313.6 FF after the stage in the flow's own report (pass-16.rst)
     - -
     - -
     - 82,117 cells and macros, 54.4% of the core, against pass-16's 85,333
     - `pass-16.rst`_
   * - t4
     - the tree stage on pass-16's placement with CTS_HOLD_SETUP_MARGIN = 80 (eebb2f3): the hold repair keeps each path's setup slack at 80 ps or above; then its global-route stage
     - +61.2 tree at u_fetch.ring_tail_q[0] (stage_margins timing), against pass-16's +53.4; +64.3 global route (func, SS) at u_tracker.g_slot[6].u_presence_gate enable, against pass-16's +58.4
     - 0 (the incremental route after repair overflowed, and the stage routed the whole block again)
     - 646 hold buffers at the tree stage (pass-16: 642); -4.6 FF after the global-route stage on the project's timing (u_fetch.ingress_data_q[120])
     - -
     - -
     - 85,311 cells and macros after the tree stage, 86,435 after the global-route stage
     - `pass-16.rst`_

.. _trial-synthesis.rst: trial-synthesis.rst
.. _clock-tree.rst: clock-tree.rst
.. _trial/README.rst: trial/README.rst
.. _placement.rst: placement.rst
.. _route.rst: route.rst
.. _signoff.rst: signoff.rst
.. _clock-structure.rst: clock-structure.rst
.. _eco.rst: eco.rst
.. _pass-4.rst: pass-4.rst
.. _pass-5.rst: pass-5.rst
.. _place-w2.rst: place-w2.rst
.. _pass-6.rst: pass-6.rst
.. _pass-7.rst: pass-7.rst
.. _release-1.0.rst: release-1.0.rst
.. _clock-slew.rst: clock-slew.rst
.. _pass-8.rst: pass-8.rst
.. _pass-9.rst: pass-9.rst
.. _pass-11.rst: pass-11.rst
.. _pass-13.rst: pass-13.rst
.. _pass-14.rst: pass-14.rst
.. _pass-15.rst: pass-15.rst
.. _pass-16.rst: pass-16.rst
