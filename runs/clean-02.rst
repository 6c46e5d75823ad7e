.. ===========================================================================
.. clean-02.rst - make signoff's flow from an empty build folder, in part
.. ===========================================================================

==========================================================================
Run clean-02: the base flow from an empty build folder, past the hold swap
==========================================================================

1 What ran
==========

The build folder (``build/``, a link to a new folder under ``/var/cache``)
was empty. ``make build/pnr/5_3_eco.odb`` ran the stages of ``788013a``
from synthesis to the route ECO, on the committed thread counts (4 for the
stages, 8 for the detailed routes), from 23:46 UTC on 2026-12-25. Those
stages are the same in ``29201f3``, which changes the hold swap stage
only. ``make build/pnr/5_5_timing.odb`` on ``63d1083`` then ran the hold
swap stage from 05:47 and went on into the timing ECO stage. The machine has 15 cores of 2.0 GHz and 47 GB; its detailed routes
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
   route ECO full route 05:28   2 h 1 min   0 violations after 9 passes
                                            (35,466, 7,188, 5,359, 295, 28, 8,
                                            7, 7, 0)
   hold swap            06:02   15 min      20 swaps; hold -2.9 ps and setup
                                            -13.6 ps left (``left`` line)
   timing ECO repair    06:16   14 min      setup -0.6 ps, hold +4.2 ps
                                            unrouted; 53 cells legalized, 110
                                            nets to route
   ==================== ======= =========== ======================================

Every reading up to the hold swap equals release-07's for the same stage
(run record release-07), as do the cell count and the route ECO's pass
counts.

2 Hold swap
===========

The stage read -2.9 ps of hold and -13.6 ps of setup before its swaps,
made 20 swaps, and read the same after them, as in release-07. Its
report ends::

   after: 20 cells swapped, worst hold slack -2.9 ps, worst setup slack -13.6 ps
   left: hold missed by 2.9 ps, for the timing ECO stage

and make went on to the timing ECO stage, whose extraction ended at 06:03.
The same stage on the same database with ``FINAL_FROM=5_4_hold`` (run by
hand into a folder of its own, beside the flow) failed as it must::

   Error: hold_swap.tcl, 387 hold swap: hold still missed by 2.9 ps

and exited with status 1. Its ``5_4_hold.odb`` equals the flow's byte for
byte.

3 Not run
=========

The timing ECO's repair read as release-08's did (run record
release-08), and so did the first attempt of its incremental route, which
stopped on DRT-1231 at ``u_cache.u_tag.skid[692]$_DFF_P_/SE`` (06:31);
the second attempt's first pass left 917 violations, as release-08's did,
and its later passes were running when this record was committed. The route's result, the final stage, ``signoff run`` and the project's own checks on
this base, and the respin, were not run from this build: on this machine
the two detailed routes took 2 h 7 min and 2 h 1 min, and the respin's
route attempts take longer than the session had left. No ``make signoff``
has run to its end.

``.ci/run`` ran in a fresh clone of ``788013a`` with the hold swap change
of ``29201f3`` applied, with an empty HOME and only the system's
directories on PATH, beside this run's clock tree and global route: it
ended with status 0 in 23 min.
