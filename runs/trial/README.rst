Trial placement reports
=======================

These files come from the placed database of run place-2
(``3_place.odb``, with scan), made by the scripts in ``flow/reports/``. Each
text file names its script in its first line.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Script
   * - ``placed.png``
     - the placed design, macros in grey, cells coloured by unit
     - ``pictures.py``
   * - ``route_layers.txt``, ``route_regions.txt``
     - the global router's tables, and use by region and layer
     - ``trial_route.py``
   * - ``congestion_horizontal.png``, ``congestion_all.png``
     - GCell use over capacity, horizontal layers and all layers
     - ``trial_route.py``
   * - ``density.txt``, ``density.png``
     - cell area over row area in 5 um bins
     - ``trial_density.py``
   * - ``ir.txt``, ``ir_vdd.png``, ``ir_vss.png``
     - static drop with the supplies fed at the bumps
     - ``trial_ir.py``

Global route
------------

The global route has no overflow on any layer, and the whole design uses 32%
of the routing resources. Over the macro row, M6 is 53% to 71% used, the most
over bank 1. In the band below the macros the mean use of M4 and M6 is 46%
and 44%, but the busiest column, at x = 109 um below bank 1 and the centre
gap, reaches 90% of the router's capacity (92% in single 5 um windows on M4).
That column carries the crossbar wires from banks 0 and 1 to the eastern
ports, where the scheduler and tracker sit west of the centre gap.

Density
-------

The centre gap is 43% full on average and 71% at its peak. The band is 28%
full on average, with a peak of 93% below bank 1, the same place as the
routing peak. Channel 1 peaks at 91%, channels 2 and 3 stay under 60%.

Static IR (estimate)
--------------------

The drop rests on two estimates: 4 mW for each SRAM, and the standard cells
at OpenSTA's default activity at the typical corner (74.7 mW for the cells,
106.7 mW in all).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
     - Where
   * - VDD
     - 23.3 mV, 3.3%
     - 2.5%
     - the channel of bank 0
   * - VSS
     - 288 mV, 41%
     - 2.5%
     - the top of the centre gap

Both rails miss the specification's 2.5%. A 41% drop on VSS at one spot means
that part of the VSS grid there is fed through a weak path, not that the
straps are a little narrow. The VSS connection at the top of the centre gap
must be found and repaired in ``flow/pdn.tcl`` first. The VDD drop over the
bank channels then calls for wider M5 and M7 straps over the macro row. These
figures are estimates, and sign-off's own ir check has not been run.
