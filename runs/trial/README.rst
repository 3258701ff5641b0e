Trial placement reports
=======================

These files come from the trial placement of run place-2 (placement with scan
on the 2:1 die), that is ``3_place.odb`` of the placed flow run. The scripts
in ``flow/reports/`` copy that database into ``build/trial/`` and never write
into the flow's own folder. Each text file names its script in its first line.
Run each command from the repository root.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Command
   * - ``route_layers.txt``, ``route_regions.txt``, ``congestion_horizontal.png``, ``congestion_all.png``
     - the global router's own tables, use by region and layer, wires across
       north-south lines, and GCell use over capacity of the horizontal layers
       (M2, M4, M6) and of all layers, macros outlined in white
     - ``openroad -python -threads 4 -exit flow/reports/trial_route.py``
   * - ``density.txt``, ``density.png``
     - cell area over row area in 5 um bins, macros outlined in white, the west
       column, the centre gap, the east column and the band in black
     - ``openroad -python -exit flow/reports/trial_density.py``
   * - ``ir.txt``, ``ir_vdd.png``, ``ir_vss.png``
     - power and static drop on the placed grid, supplies fed at the bumps, and
       the largest drop of each rail in 1 um bins
     - ``openroad -python -threads 1 -exit flow/reports/trial_ir.py``
   * - ``ir_m7_exact.txt``, ``ir_m7_exact_m5_0216.txt``, ``ir_vdd_m7_exact_m5_0216.png``, ``ir_vss_m7_exact_m5_0216.png``
     - the same on a grid rebuilt with the changes proposed below
     - ``flow/reports/trial_regrid.tcl``, then ``trial_ir.py DATABASE NAME``
   * - ``ir_place3.txt``, ``ir_vdd_place3.png``, ``ir_vss_place3.png``
     - the same on the flow's own grid and placement of run place-3
     - ``trial_ir.py build/flow/results/asap7/kv_page_gather/base/3_place.odb place3``
   * - ``placed.png``
     - the placed design: macros dark grey, cells by unit, pins black
     - ``openroad -python -exit flow/reports/trial_units.py``, then
       ``klayout -zz -r flow/reports/trial_picture.py``

``pictures.py`` writes the PNG maps. In ``placed.png`` the colours are fetch
blue, tracker green, scheduler red, bank registers orange, egress ports
purple, score feedthrough cyan and the AHB block brown. Taps and cells that no
register leads to are light grey. Synthesis flattened the design, so a gate
takes the unit of most of its neighbours on nets of up to 16 pins.

Global route
------------

``global_route`` ran as the flow runs it (``pin_access`` first, 30 congestion
iterations) with ``flow/fastroute.tcl`` and ``flow/rc.tcl``, on the slow
libraries and ``3_place.sdc``. It has no overflow on any layer.

.. list-table:: Router's usage by layer
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - all
   * - usage
     - 40.3%
     - 37.3%
     - 38.9%
     - 22.8%
     - 48.1%
     - 5.5%
     - 31.8%
   * - overflow
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The database's GCell usage counts blocked and reserved tracks as used, so
``trial_route.py`` counts the wires again from the route segments. Its sums
equal the router's demand on every layer. The table below gives the wires
that cross a north-south line, at the busiest GCell column of each region.

.. list-table:: Wires across the busiest column, against the tracks
   :header-rows: 1

   * - Region and layer
     - Wires
     - Raw tracks
     - Router's capacity
     - Free tracks in the specification
     - Use of free tracks
   * - macro row over bank 0, M6
     - 746
     - 1,312
     - 1,148
     - 1,249
     - 60%
   * - macro row over bank 1, M6
     - 924
     - 1,312
     - 1,162
     - 1,249
     - 74%
   * - macro row over bank 2, M6
     - 798
     - 1,312
     - 1,162
     - 1,249
     - 64%
   * - macro row over bank 3, M6
     - 801
     - 1,312
     - 1,148
     - 1,249
     - 64%
   * - band, M4
     - 779
     - 1,220
     - 817
     - 752
     - 104%
   * - band, M4 and M6 (x = 109 um)
     - 1,429
     - 2,135
     - 1,555
     - 1,555
     - 92%

The band here is the 58.6 um from the core's south edge to the macro row. The
macro row over bank 1 carries 924 wires, which is the specification's
estimate with the link from the west column (932, 75%). Its worst column is
80% of the router's capacity and its busiest 5 um window 85%. The band is much
above 70% between x = 100 and 180 um, under bank 1 and the centre gap, where
the crossbar runs to the eastern ports. Its busiest column is 90% of the
router's capacity and 53 windows of 5 um reach 90% on the horizontal layers,
the worst 92% at (110, 5) um. Over all layers no window passes 90%, and the
busiest, 83%, is at the mouth of channel 1 (97, 58). By the floorplan's rule
the band's figure calls for a change of the macro arrangement or the outline
before the outline is frozen.

Density
-------

.. list-table:: Cell area over row area (76,187 cells with taps, 9,517 um2)
   :header-rows: 1

   * - Region
     - Mean
     - Peak 5 um bin
   * - centre gap
     - 43%
     - 71% at (125, 140)
   * - band
     - 28%
     - 93% at (105, 60), below channel 1
   * - west column
     - 44%
     - 83%
   * - east column
     - 40%
     - 59%
   * - channel 1
     - 62%
     - 91%
   * - channels 0, 2, 3
     - 34%, 19%, 18%
     - 70%, 57%, 46%

Only bins that are at least a quarter rows count for a peak. The centre gap
fills from its west side, and its east third is nearly empty. The scheduler
spills out of the gap into the band below bank 1, where the routing peak is.

Static IR (estimate)
--------------------

The drop is computed by ``analyze_power_grid`` at the typical corner (0.7 V)
on the grid of the placed database, with M8 and M9 at 8.4e-3 and 8.9e-3 ohm
per square from ``flow/rc.tcl``. Each supply is fed only at the bump points of
``signoff/kv_page_gather.power.toml``, written as a source file of 2 um squares
on the M9 strap centre lines. The cells draw what ``report_power`` gives with
OpenSTA's default activity (inputs 0.1 per cycle, duty 0.5), ideal clocks and
placement parasitics: 74.7 mW. Each fakeram_256x128 draws 4 mW (estimate).
psm adds ``set_pdnsim_inst_power`` to an instance's Liberty power, so each
macro gets 4 mW less its typical-only Liberty figure of 2.83 mW, that is
1.17 mW. The psm line "Total power" counts only that added part. All drops
below are estimates.

.. list-table:: Worst drop per rail, limit 2.5% (17.5 mV)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - VDD over the macros
     - VSS over the macros
   * - placed grid
     - 23.3 mV, 3.33%, channel 1 (97, 79)
     - 288 mV, 41.2%, centre gap (119, 143)
     - 1.02%
     - 4.92%
   * - M7 without ``-snap_to_grid``
     - 23.3 mV, 3.33%, channel 1
     - 14.6 mV, 2.09%, centre gap
     - 1.02%
     - 1.07%
   * - and M5 straps 0.216 um wide
     - 13.7 mV, 1.96%, band below channel 1
     - 11.0 mV, 1.57%, band
     - 0.62%
     - 0.69%

The VSS drop has one cause. ``-snap_to_grid`` places the M7 straps 8.704 um
apart (136 tracks) in place of 8.64 um, so M7 slides across the 4.32 um M5
pairs. Between x = 90 and 200 um the M7 straps lie on the VSS M5 straps, and
pdngen drops the 250 M5 to M8 stacks of VSS there (``pdngen
-failed_via_report``). With no M6 in the macro row, the VSS rails of the centre
gap and of banks 1 and 2 are then fed only along M5 from the band. Without the
snap every M7 VDD strap lies 1.07 um right of an M5 VDD strap, as planned, and
no stack in the macro row fails.

Over the macros the drop is 1.0% to 1.1% on both rails once the stacks exist,
so the M5 and M7 straps over the macros need no widening. The rest of the VDD
drop is in channel 1 and the band below it, where the cells are densest. The
next legal M5 width, 0.216 um
(PDN-0114 lists 0.12, 0.216 and 0.312 um), brings both rails under the limit
with about 0.6% to spare. The what-if grids were built by
``trial_regrid.tcl`` from copies of ``flow/pdn.tcl`` with these lines, and
``flow/pdn.tcl`` itself is unchanged::

    add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 1.944 -pitch 4.32 -offset 0.48 -snap_to_grid
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 1.56

The wider M5 straps cover two more M5 tracks each, four in every 4.32 um.
Neither grid has been through DRC, and without the snap the M7 straps need not
lie on the M7 tracks. Sign-off's own ir check has not been run.
