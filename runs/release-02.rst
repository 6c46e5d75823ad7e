.. ===========================================================================
.. release-02.rst - make signoff from a clean checkout of 57cd21e
.. ===========================================================================

==================================================================
Run release-02: make signoff from a clean checkout of ``57cd21e``
==================================================================

1 Run
=====

``make signoff SIGNOFF_ARGS="--record -j 6"`` ran in a fresh clone of
``57cd21e`` under ``/var/cache`` with an empty ``build`` folder: synthesis,
the flow to GDS with the route ECO, ``signoff run`` of the base, the
project's own checks, and the respin (quads few-credit drive, run
respin-08) with its own ``signoff run``. It started at 07:29 UTC on
2026-12-22 and ended with exit status 2, since own checks fail (below).
``make gds-compare`` and ``make spare-map`` ran in the clone afterwards.
``make handoff`` was started and stopped unfinished, so the hand-off views
were not rebuilt from this run.

The clone had no locked limits beside it, so sign-off's lock check was
not applicable there. ``signoff lock`` in the main checkout passed
(0 of 1 locked files missing or changed).

2 Base
======

The final DEF equals final-07's byte for byte, and the router went to 0
violations in 6 passes (32,174, 6,727, 5,493, 266, 16, 0). ``signoff run``
ended **SIGNOFF PASS** for ``elnath_tmu`` with 27 checks passed: setup
+16.3 ps at SS, hold +0.4 ps at FF (``scan_in[7]``), port skew 30.4 ps,
clock slew 53.9 ps at TT, IR drop 1.04% and 1.15%, DRC, LVS and routing
clean, as signoff-08. The own checks give final-07's results: spare groups
(116 spare flops alone on their clock nets) and the clock tree (insertion
478.5 ps, skew 229.4 ps, 6,911 hold buffers) fail, the scan shift passes.

3 Respin
========

The issue rule took 25 spare cells (2 flops) in 17 groups, and its route
stopped once on DRT-1231 at the scan-enable pin of
``u_cache.u_missq.g_entry[14].way_q[1]`` and routed with 0 markers in the
second attempt. The status bit took 6 spare cells in group 194 and routed
with 0 markers in one attempt. ``signoff run`` of the respin ended
SIGNOFF OPEN with 27 checks passed and only ``frozen`` open:

.. table:: Respin sign-off against respin-07

   ====================== ================= =================
   Item                   respin-07         release-02
   ====================== ================= =================
   setup at SS            -1.2 ps           +7.8 ps
   hold at FF             +0.4 ps           +1.7 ps
   M1 changes (frozen)    125               112
   M1 shapes differing    156               133
   nets rerouted          142               130
   ====================== ================= =================

The worst setup path is still ``spare_210_flop0/QN`` into
``u_cache.u_missq.event_held``. The layer comparison finds every layer
below V1 equal but M1, and the placement of all 566,966 placed cells equal.
