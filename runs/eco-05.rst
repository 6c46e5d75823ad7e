.. ===========================================================================
.. eco-05.rst - route ECO with checked rounds on release-01's routed base
.. ===========================================================================

==================================================================
Run eco-05: route ECO with checked rounds on release-01's route
==================================================================

1 Run
=====

Signoff-05 left three items of final-04 open that come from the route
ECO stage (run eco-04, section 4): hold -3.3 ps at FF on the input
``l2_fill_data[182]``, 43 routing markers of corner-spacing and
end-of-line rules between nets that the ECO routed and nets that it held,
and 7 DRC markers at the same nets. The stage was changed at each cause
and run again on release-01's detailed route (``5_2_route.odb``, route-05)
in the main checkout, whose stage stamps up to the detailed route are
release-01's::

   make build/pnr/5_3_eco_repair.odb
   make build/pnr/5_3_eco.odb      (attempts 1 to 3)
   make final

The changes, committed in ``784e9d6`` (the first four) and ``738268d``
to ``d921cfb`` (the check's session and the full route, section 2):

- Hold at the core-clock input ports. The repair's hold pass lowers the
  minimum input delay of the ``sc_`` and ``l2_`` inputs by
  ``eco_port_hold_margin`` (10 ps) on top of the 5 ps margin, and sets it
  back afterwards (``route_eco.tcl``), since sign-off read that input 5 ps
  below the flow.
- The router's own checker after each route. With every net released,
  ``drt::check_drc`` reads boxes around the wires of every net that the
  round routed (1 um around each, overlapping boxes merged). Markers that
  name two or more nets are the ECO's; the nets that they name, with the
  router's own markers, are routed again in the next round
  (``eco_route.tcl``, ``route_round``). Before this, the router treated the
  held nets as fixed special wiring and skipped rules whose subject is a
  fixed shape.
- Held nets keep their guides. ``hold_routed_nets`` took them off for the
  route (the router rejects a special net's guide) and never gave them
  back, so every later route of such a net had none. They are now saved
  by value and created again when the nets are released.
- One session a round. The first trial of the rounds (two attempts, both
  with the guides kept) stopped in the second ``detailed_route`` of its
  session on DRT-0218 (guide not connected to the design), with "pin not
  covered by guide" for pins that the guides cover, on the two nets that
  the first route had held: the router keeps what it read of the first
  route, whose held pins were disconnected. Each later round now runs in
  an OpenROAD session of its own (``eco_route_round.tcl``), driven by
  ``eco_rounds.sh``, which stops with an error if markers remain after
  ``eco_drc_rounds`` rounds (3 then, 8 now).
- The check in a session of its own (``eco_route_check.tcl``), counting
  markers with a net that the round routed, and, since the held rounds did
  not converge, the whole design routed again with the guides kept
  (``eco_full_route``); section 2.

2 Attempts
==========

.. table:: Attempts

   ======= ================================================ ==========================================
   Attempt Change                                           Result
   ======= ================================================ ==========================================
   1       rounds in the stage's session; guides of held    second round stopped on DRT-0218 for the
           nets saved with the box that ``getBox`` returns  two held nets at the first round's markers
   2       guides saved by value (coordinates)              the same stop: "pin not covered by guide"
                                                            for pins that the guides cover; the router
                                                            keeps the first route's design, whose held
                                                            pins were disconnected
   3       each later round in a session of its own; the    completed (final-05): the check found 2
           check in the route's session                     markers between nets and a second round
                                                            routed their 4 nets with none left; but
                                                            sign-off (signoff-06, section 4) read the
                                                            same 43 markers as on final-04: in the
                                                            route's session the checker too sees the
                                                            held nets as fixed wiring
   4       the check in a session of its own                first check killed by the kernel at 45 GB:
           (``eco_route_check.tcl``)                        the checker reads every guide of the
                                                            design; 2.1 GB with the guides cleared
   5       guides cleared in the check's session            177 markers between nets in the two boxes,
                                                            129 of them between nets that the ECO did
                                                            not touch, which sign-off passed before
                                                            the ECO (signoff-04)
   6       only markers with a net that the round routed    48 markers (sign-off: 43) at 61 nets;
                                                            rounds 1 to 3: 21, 22 and 10 markers
   7       from round 3, nets with a wire within 0.2 um of  118 nets for 10 markers, 72 markers in
           a marker routed again too                        the next round at 508 nets; stopped
   8       from round 3, markers' own nets only, up to 6    10, 8, 11 and 14 markers in rounds 4 to 7,
           more rounds                                      all near (29 to 37, 151 to 157) um, the
                                                            L2 fill port's hold buffers; stopped
   9       every net's wires removed, guides kept, the      section 3
           whole design routed (``eco_full_route``)
   ======= ================================================ ==========================================

The first round's route is the same in attempts 3 to 8 and in eco-04's
attempt 7 (552, 87, 33 and 0 router markers in its four passes, and the
same sign-off markers), since the repair and the held route are
unchanged and the router runs on a fixed count of 4 threads. Attempts 5 to
8 ran ``eco_rounds.sh`` by hand on the first round's database, and attempt
9 ran ``route_eco_detail.tcl`` by hand with make's environment on the
repair's database, since the repair's inputs other than
``route_eco_settings.tcl`` had not changed and its edits touch only the
route's settings; the stage stamps were then written from the files'
content as make writes them.

The held route cannot clear these markers: the router's end-of-line and
corner checks skip the edge of a fixed shape (it takes a fixed shape's
end as no route), so a rerouted net can break the rule of a held net
beside it without a marker, and each round meets new held neighbours.
Where the ECO's cells are dense, the rounds did not converge.

3 Result
========

The repair (``reports/5_3_eco.rpt``, the same in every attempt)::

   before   worst slack max 5.7   worst slack min 1.0   tns max 0.0
   port balance changed 29 clock nets
   2 slew buffers, 41 hold buffers (30 endpoints), 43 cells legalized
   after    worst slack max 5.7   worst slack min 5.0   tns max 0.0
   nets routed again 105

Attempt 9 removed the wires of 92,336 nets and routed the whole design
on 8 threads with the guides of the input database: 25,035, 6,081, 4,634,
206, 11 and 0 router markers in six passes, 45 minutes, 33.6 GB at the
peak (route-05, from the global route: 6 passes, 75 minutes). The final
stage (final-06) read its database::

   worst slack max 8.0   worst slack min 1.8   tns max 0.0
   Port registers of clk_core: 562, mean register arrival 478.8 ps,
   worst -34.7 ps (u_core_reset_sync.stage1), 0 over 46.9 ps

No input port is among the 15 worst hold endpoints of the final report;
the least of them, +1.8 ps, is a scan input (``u_coord.converted[9]``).
The worst setup endpoint, +8.0 ps, is ``sc_samp_ready`` into a clock
gate's enable.

4 Sign-off
==========

Signoff-06 ran ``signoff run signoff/elnath_tmu.toml --out
build/signoff/full --record -j 6`` on final-05 (attempt 3) and was stopped
once its routing check had failed, so it recorded nothing. Hold passed at
every corner and mode (its slack check failed only on the stale pending
row for hold); the routing check found the same 43 markers as on final-04,
such as ``_009929_`` and ``_045012_`` at (33.552, 152.656) um.

Signoff-07 ran the same command on final-06 and recorded its figures in
``runs/signoff.csv``. It ends SIGNOFF FAIL with 25 checks passed:

- slack: every item passes (setup +16.5 ps at SS, hold +1.7 ps at FF,
  +7.8 ps at TT, +11.8 ps at SS); the check failed only on the pending row
  for hold, which was stale, and the row is removed.
- routing: every item passes, 0 markers; it failed only on its stale
  pending row, which is removed.
- drc: one V1.S.2 marker at (197.70, 159.47) um, the same as on final-02
  to final-05 (pending row elnath_tmu:drc).
- electrical and clocks pass (port skew 30.5 ps, clock slew 53.9 ps), as do
  LVS, parasitics, corners, power, IR (1.15%), grid, macros, equivalence,
  RTL match, bench, coverage, mutants and the rest.

The project's checks on final-06 (``make check-layout check-clocks``):
the floorplan and layout checks pass but for the spare groups (116 spare
flops on clock nets with no other register), and the clock check fails on
insertion (478.8 ps), register skew (229.4 ps), 7 SRAM clocks after the
mean and the hold-buffer counts (1,157 and 6,911), as in the pending rows.
