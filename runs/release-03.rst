.. ===========================================================================
.. release-03.rst - make signoff from a clean checkout of 4d3b5ce (via in pin)
.. ===========================================================================

=====================================================================
Run release-03: make signoff from a clean checkout of ``4d3b5ce``
=====================================================================

1 Purpose and run
=================

Release-02's respin changed 133 merged M1 shapes, the parts of VIA12
enclosures that stand beyond the cells' M1 on rerouted nets. ``4d3b5ce``
gives the router ``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``
in the route ECO's full route of the base (``eco_via_in_pin``,
``flow/route_eco_settings.tcl``) and in the respin's pin access and route
(``respin_via_in_pin``, ``flow/respin_settings.tcl``), so that VIA12 cuts
on cell pins would keep their enclosures inside the pins.

``make signoff SIGNOFF_ARGS="--record -j 6"`` ran in a fresh clone of
``4d3b5ce`` with an empty ``build`` folder, started at 15:05 UTC on
2026-12-22. The clone sat beside the locked limits, so sign-off's lock check
ran. The run was stopped at 18:49 during the respin's second step (below).

2 Base
======

Synthesis to the route ECO's repair equal release-02's stages: the detailed
route went to 0 violations in 6 passes (32,174, 6,727, 5,493, 266, 16, 0;
48 min, 33.8 GB at the peak on 8 threads), and the repair read +5.7 ps of
setup and +5.0 ps of hold at SS and FF on its extracted route.

The route ECO's full route with via in pin on M1 went to 0 violations in 8
passes (34,809, 7,069, 5,516, 254, 26, 9, 9, 0) in 51 min, 34.6 GB at the
peak on 8 threads. The final stage read +12.6 ps of setup and -0.6 ps of
hold.

``signoff run`` ended **SIGNOFF FAIL** with 27 checks passed and ``slack``
failed: hold at FF in both modes, -0.6 ps from
``u_readout.u_banks.slot_select[31]`` through the hold buffer
``hold10356`` into ``slot_select[60]/SI``, and -0.15 ps from
``scan_in[7]`` into ``u_cache.u_missq.g_entry[3].line_q[19]/SI``. Setup
+14.6 ps at SS, port skew 30.2 ps, clock slew 51.0 ps, IR drop 1.15%; DRC,
LVS and routing clean. The flow read the ``scan_in[7]`` path at +12.2 ps;
sign-off's 5% OCV on the two clock paths explains the gap.

3 VIA12 enclosures
==================

``scripts/via_overhang.py`` (committed after the run; ``make
via-overhang``) counts the VIA12 enclosures that stand beyond the merged
M1 of the placed cells:

.. table:: VIA12 enclosures beyond the cells' M1

   ========================= ========= ====================
   Base                      VIA12     beyond the cells' M1
   ========================= ========= ====================
   final-07 (no via in pin)  276,906   112,134 (40.5%)
   release-03 (via in pin)   276,661   53,570 (19.4%)
   ========================= ========= ====================

The final-07 figure was read by an earlier form of the same count. Via in
pin halves the overhangs but does not remove them. At ``hold10356/A``, for
example, the VIA12 sits at (196.821, 94.041) um, 9 nm right of the pin's
vertical M1 strip, on the top edge of its lower stub, so that 11 nm of its
enclosure stands above the stub. The router's via-in-pin rule evidently binds
the pin access points, not every via by which the detailed route reaches
a pin; this was read from the layout, not from the router's source.

4 Respin
========

The issue rule took the same 25 spare cells (2 flops) in 17 groups as
release-02, touched 62 nets and released 55 nets over the used spares; its
incremental route with via in pin routed 117 nets without wires and went to
0 violations in four passes (528, 15, 8, 0). The run was then stopped in the
status bit's step, to free memory for release-04, so this respin has no
sign-off and no layer comparison.

5 Outcome
=========

The base misses hold by 0.6 ps, so it is not signed off. The hold swap stage
(``5_4_hold``, ``flow/scripts/hold_swap.tcl``) was written against this
run's route ECO database and is run in release-04.
