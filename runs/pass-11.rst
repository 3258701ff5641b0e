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

This record is written while the run goes on, one stage at a time.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Time
     - Figures
   * - Synthesis, floorplan, placement
     - -
     - -
     - -
