.. ===========================================================================
.. clean-02.rst - make signoff's flow from an empty build folder, in part
.. ===========================================================================

=====================================================================
Run clean-02: the base flow from an empty build folder, to the hold swap
=====================================================================

1 What ran
==========

The build folder (``build/``, a link to a new folder under ``/var/cache``)
was empty. ``make build/pnr/5_3_eco.odb`` ran the stages of ``788013a``
from synthesis to the route ECO, on the committed thread counts (4 for the
stages, 8 for the detailed routes), from 23:46 UTC on 2026-12-25. Those
stages are the same in ``29201f3``, which changes the hold swap stage
only. The machine has 15 cores of 2.0 GHz and 47 GB; its detailed routes
took about twice as long as release-07's.

.. table:: Stages, their times and the flow's readings (SS and FF)

   ==================== ======= =========== ======================================
   Stage                Ended   Took        Reading
   ==================== ======= =========== ======================================
   synthesis            23:52   6 min       73,886 cells
   floorplan to scan    23:55   3 min       --
   detailed placement   00:06   11 min      --
   clock tree           00:57   51 min      setup -145.1 ps, hold +4.3 ps
   global route         01:14   17 min      setup -16.1 ps, hold +6.7 ps
   detailed route       03:21   2 h 7 min   0 violations
   route ECO repair     03:27   6 min       setup +1.4 ps, hold +5.0 ps; 39
                                            hold buffers, 39 clock nets changed
                                            by the port balance
   route ECO full route running  --          passes 1 to 3: 35,466, 7,188 and
                                            5,359 violations (03:40 to 05:17)
   ==================== ======= =========== ======================================

Every reading above equals release-07's for the same stage (run record
release-07), as do the cell count and the route ECO's first-pass count
(35,466 violations).

2 Hold swap
===========

The hold swap stage had not started when this record was committed; the
route ECO's full route was in its fourth pass. Release-07's route ECO gave
this stage a database on which 20 swaps left -2.9 ps of hold at FF on
scan links with no hold buffer (record release-07), where ``788013a``'s
stage stopped the flow. Since ``29201f3`` the stage reports such a miss on
its ``left`` line and the timing ECO stage repairs it; that path of the
stage has not yet been seen to run.

3 Not run
=========

The timing ECO stage, the final stage, ``signoff run`` and the project's
own checks on this base, and the respin, were not run from this build in
this run: on this machine the route ECO's full route alone took more
than 1 h 40 min, and the timing ECO's route and the respin's six route
attempts take longer than the time that was left. No ``make signoff`` has
run to its end.

``.ci/run`` ran in a fresh clone of ``788013a`` with the hold swap change
of ``29201f3`` applied, with an empty HOME and only the system's
directories on PATH, beside this run's clock tree and global route: it
ended with status 0 in 23 min.
