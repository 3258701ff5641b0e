Release 1.0
===========

Release 1.0 is commit 879fceb. Its database is pass-7's (``pass-7.rst``),
which signs off, and the release bars pass on it::

   SIGNOFF PASS kv_page_gather: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

That line is ``signoff run signoff/kv_page_gather.toml --release -j 8`` in
pass-7's clone checked out at 879fceb, on pass-7's build. The flow's files
(``flow/``, ``scripts/``, ``constraints/``, ``rtl/`` and the ``Makefile``) are
the same in 879fceb as in 61f9e6b, at which ``make signoff`` was resumed, and
differ from a52130c, at which the build folder started empty, only in the
final stage's DEF hook.

How the release was built
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Start
     - Time
   * - Clone, empty build folder, ``make signoff``: synthesis to placement
     - a52130c
     - 11:02
     - 16 min
   * - Tree stage
     - a52130c
     - 11:18
     - 34 min
   * - Global-route stage, congestion map
     - a52130c
     - 11:52
     - 22 min
   * - Detailed route, net-name stage and its extraction
     - a52130c
     - 12:14
     - 1 h 52 min
   * - ECO stage (2,515 cells, the block routed again, extraction)
     - a52130c
     - 14:06
     - 1 h 59 min
   * - Final stage, stopped in the DEF hook
     - a52130c
     - 16:05
     - 5 min
   * - ``make signoff`` again in the same build: final stage
     - 61f9e6b
     - 16:22
     - 6 min
   * - ``signoff run --record``
     - 61f9e6b
     - 16:28
     - 30 min
   * - Own checks
     - 61f9e6b
     - 16:59
     - 16 min
   * - ``signoff run --release``
     - 879fceb
     - 17:30
     - 25 min
   * - ``make views`` and ``make check-views``
     - 879fceb
     - 17:30
     - 4 min and 2 min

Earlier attempts at the release bars in the same build failed on their
inputs, not on the design. One ran beside the ``--record`` run at 61f9e6b and
read the committed ``runs/signoff.csv`` of pass-2n (record failed)
and found no GDS when its DRC and LVS started (both in error), since it began
as the GDS was being written. A second, at c5bf41e, which carries pass-7's
``runs/signoff.csv``, passed like the one above.

What is and is not signed off
-----------------------------

The block signs off: SIGNOFF PASS in both the ``--record`` and the
``--release`` run. The project's own checks pass the four-state simulation,
the SLVT share, utilization, the release loop and the scan shift, and fail
four, listed in ``signoff/pending`` with their figures and causes: the setup
margin after the tree (+55.7 ps against +80), RC correlation (174 of the 500
worst endpoints beyond 30 ps), the clock-path slew at seven tree pins (worst
85.0 ps against 60 ps) and the RC fit, made on an earlier route.
``make check-views`` fails at SS on one egress clock-to-output figure by
2.26 ps against its 2 ps tolerance. The database was not rebuilt end to end
from an empty build folder at a single commit.

Views
-----

``make views`` writes, into ``build/views``, the GDS, the LEF abstract, Liberty
models at SS, TT and FF, the final netlist, SPEF for each corner, the SDC of
each mode, the technology set-up's cell lists, the fitted RC and the stage
margin record. None of them is committed. The stage margin record of pass-7
reads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, func, SS
     - Hold WNS, FF and SS
     - Margin
   * - Placement
     - +127.3 ps (the stage_margins check's own timing)
     - -
     - +120 ps, met
   * - Tree
     - +55.7 ps
     - -17.3 and -2.9 ps
     - +80 ps, missed
   * - Global route
     - +51.5 ps
     - +5.0 and +5.1 ps
     - +40 ps, met
   * - Detailed route (extraction)
     - +51.9 ps
     - -6.0 and +3.8 ps
     - 0, met
   * - ECO stage (extraction)
     - +51.7 ps
     - +7.9 and +10.4 ps
     - 0, met
   * - Sign-off
     - +54.8 ps
     - +4.9 ps (FF), +11.2 ps (SS)
     - 0, met
