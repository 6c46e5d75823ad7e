.. ===========================================================================
.. eco-03.rst - timing repair on the one-lane routed database
.. ===========================================================================

==============================================================
Run eco-03: timing repair on the one-lane routed database
==============================================================

1 Run
=====

The route ECO stage ran on the detailed route of route-04 in a copy of its
build folder, with the stage scripts of ``a7d6911``: ``extract_route.tcl``
(37 s), ``route_eco.tcl`` at SS and FF (3 minutes) and
``route_eco_detail.tcl`` with 8 threads. Its detailed route now holds every
untouched net as fixed special wiring and routes only the nets that the
repair changed (``flow/scripts/eco_route.tcl``).

2 Repair
========

The repair started from the extracted route, where the flow's own report
equals final-02's, and ended as below::

    before   worst slack max -17.5   worst slack min 2.6    tns max -47.3
    after    worst slack max -13.0   worst slack min 10.0   tns max -19.4

It put a repeater on two clock leaves over 60 ps at SS, inserted 438 hold
buffers (419 endpoints), resized two cells, legalized 443 cells with the
other 91,979 locked, and left 876 nets to route again.

3 Detailed route
================

The first attempt stopped when the machine ran out of memory beside a
sign-off run (the router was killed at 25.8 GB). The second held 91,495
nets with 1.88 million shapes and converged as below, with no DRT-1231
stop::

    pass 0   704 violations
    pass 1   160
    pass 2   111
    pass 3    47
    pass 4    46
    pass 5    46

It was stopped at the sixth pass to free the machine for the respin's
sign-off, since the count no longer fell. The stage has no result: its
database has no GDS and no sign-off.

4 Not met or not checked
========================

The 46 violations were not read. The held nets keep their wires, so a
violation between a changed net and a held one can only be cleared by the
changed net; the next attempt should release the held nets within a few
tracks of the remaining markers. Setup in the repair's estimate still
misses by 13.0 ps on the fill port's clock-gate enable, which needs the
RTL to register the L2 fill-valid input or the gate's clock to come later.
