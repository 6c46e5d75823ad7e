.. ===========================================================================
.. eco-04.rst - route ECO on release-01's routed base
.. ===========================================================================

==============================================================
Run eco-04: route ECO on release-01's routed base
==============================================================

1 Run
=====

Release-01's sign-off (signoff-04) left three misses that the route ECO
stage is meant for: hold -2.5 ps on one FF endpoint at the L2 fill port,
three slew pins at 0.329 ns against 0.32 ns, and twelve port registers over
the 46.9 ps port-skew budget. Its build folder was copied into the main
checkout's, whose content stamps up to the detailed route equal
release-01's, and ``make final`` ran the extraction, the route ECO
(``route_eco.tcl``, ``route_eco_detail.tcl``, with the settings of
``flow/route_eco_settings.tcl``) and the final stage, which now reads the
ECO's database by default.

2 Attempts
==========

.. table:: Attempts

   ======= ================================================ ==========================================
   Attempt Change                                           Result
   ======= ================================================ ==========================================
   1       hold margin 5 ps, no leaf repeaters, no port     2 slew buffers, 14 hold buffers, 32 nets;
           balance                                          route stood at 3 M2 shorts from its third
                                                            pass to its twentieth; stopped
   2       port balance on extracted arrivals with a        crashed: ``estimate_parasitic_net`` after
           re-estimate of the moved nets between rounds     a SPEF read (signal 11 in
                                                            ``computeAverageCutResistance``)
   3       one round of port balance, no re-estimate;       22 registers moved, 29 clock nets, 38
           markers' nets within 1.0 um rerouted             hold buffers, 99 nets; first route at 5
                                                            M2 shorts; 380 nets at the markers stood
                                                            at 964 markers after two passes; stopped
   4       markers' own nets only (margin 0)                13 nets; the second round's first pass
                                                            stood at 1,464 markers: the nets had no
                                                            guides, since the incremental global
                                                            route takes only nets whose connections
                                                            changed; stopped
   5       one pin of each marker net connected again, so   stopped by its own check: the global
           that the global route gives it guides; a         route wrote no guide for ``_045051_``
           missing guide stops the stage
   6       guides of the marker nets copied from the        second round stopped by the router:
           stage's input database                           DRT-0218, a copied guide of
                                                            ``_038629_`` not connected to the design
   7       nets with M2 over the 40 cells that the repair   see section 3
           added, resized or moved lose their wires in the
           first round and keep their own guides, as the
           respin does at its used spares
   ======= ================================================ ==========================================

3 Result
========

Attempt 7 completed. The repair, in the figures of its own report::

   before   worst slack max 5.7   worst slack min 1.0   tns max 0.0
   port balance changed 29 clock nets (22 port registers and gate copies
   moved, each to a net whose extracted driver arrival put it nearest the
   mean, within 30 um)
   after    worst slack max 5.7   worst slack min 5.0   tns max 0.0
   2 slew buffers, 38 hold buffers (27 endpoints), 40 cells legalized,
   99 nets routed again

The route held 92,266 nets and released 73 whose M2 ran over the 40
changed cells; its markers went 560, 84, 31 and 0 in four passes, so no
second round ran. The final stage (final-04) read the ECO's database::

   worst slack max 5.6   worst slack min 1.5   tns max 0.0
   Port registers of clk_core: 562, worst +32.7 ps, 0 over 46.9 ps

4 Sign-off (signoff-05)
=======================

``signoff run signoff/elnath_tmu.toml --record -j 6`` on final-04 in the
main checkout:

- slack: setup passes; hold -3.3 ps at FF on one endpoint,
  ``l2_fill_data[182]`` into ``u_cache.u_fill.beat_data[182]``, which the
  flow reads about 5 ps higher, so the 5 ps margin did not reach it.
- electrical and clocks: every figure passes (slew, port skew at every
  corner); both failed only on their pending rows, which were stale and
  are now removed.
- routing fails 7 of 11 items: 43 markers of the sign-off's rules
  (corner spacing on M2, M3 and M4, end-of-line keep-out and spacing on M3
  and M4) between nets that the ECO routed and held nets, near (29 to 35,
  152 to 157) um and (171 to 213, 124 to 157) um. The router reported none:
  a held net is special wiring during the ECO route, and the router does
  not check these rules against it. Final-03 (signoff-04) passed routing.
- lvs, parasitics, corners, power, ir, macros, grid, equiv, rtl, gatesim
  and the rest pass.

The route ECO therefore closes hold by count (one endpoint left), slew and
port skew, and opens routing. The held-net route is the cause to fix next:
the sign-off's end-of-line and corner rules must be checked against the
held nets, or the nets within a few tracks of every rerouted net released.
