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

To be filled from the run.
