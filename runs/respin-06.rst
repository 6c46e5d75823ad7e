.. ===========================================================================
.. respin-06.rst - issue-rule change on final-06 with checked rounds
.. ===========================================================================

=============================================================
Run respin-06: issue-rule change on final-06, checked rounds
=============================================================

1 Run
=====

The respin's first change (the issue rule) was applied to final-06 in the
main checkout with the scripts of ``4d0a969``::

   make respin ECO_BASE_ODB=/work/main/build/pnr/6_final.odb

The absolute base path keeps make from checking the base's stage stamps.
Against respin-05 the step differs in three ways (run eco-05):

- final-06's database keeps the guides of every net, so a net released for
  M2 over a rewired spare is routed with its own guides; in respin-05, 67
  such nets were left open.
- Only nets with M2 over the rewired pins themselves, grown by one M2
  pitch, are released, not those over the used cells' outlines.
- The route is checked in a session of its own with the router's checker,
  and the nets at each marker between a routed net and another net are
  routed again in rounds (``eco_rounds.sh``), up to 8.

A first trial kept every new VIA12 cut inside the cells' M1 pins
(``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``), so that M1
would keep the base's shapes; on final-05 its route stood at 8 M2 markers
(a short, an end-of-line and six end-of-line keep-outs) from its third
pass to its 38th, when it was stopped, and the option was taken out. A
second trial's first check was stopped by the kernel at 39 GB, with one
box of about 30 x 45 um; the checker now reads boxes in tiles of at most
15 um.

2 Result
========

The issue rule took the same 29 spare cells (2 flops) in 17 groups as in
respin-05, touched 66 nets and released 55 nets for M2 over the rewired
pins (62 on final-05's route). The first route routed 121 nets with no
router marker. The checks and rounds:

.. table:: Rounds

   ===== ============ ================================ ============================
   Round Nets routed  Markers with a routed net        Markers between other nets
   ===== ============ ================================ ============================
   0     121          42                               21
   1     87           38                               41
   2     68           35                               40
   3     62           45                               37
   ===== ============ ================================ ============================

Each round took about 8 minutes of routing and each check about 10 (the
tiles are read one after another, each with the design loaded again). The
markers fell by a tenth a round, as in the base's held rounds at the L2
fill port (run eco-05, attempt 8), for the same cause: the router does not
check end-of-line and corner rules at a held net's edge, so each rerouted
net meets the rules of other held nets.

3 State
=======

The run was stopped after the third round's check, which found more
markers (45) than the second's (35): the held rounds do not converge here
either. The status-bit change, the respin's GDS and its sign-off did not
run on final-06, so the respin's last sign-off is still respin-05's on
final-04, and its pending rows describe that run.

The base's route ECO escapes this by routing the whole design again
(eco-05, attempt 9), which the respin cannot: a full route moves VIA12
cuts at every pin, and sign-off's frozen-layer check counts each as an M1
change. A way on, not yet tried: route the respin's nets with the
router's incremental mode, on a database whose other nets keep their
wires as normal nets (the router skips nets with wires in its first three
passes and repairs markers near them after; run eco-02 saw 17,317 markers
in such a first pass on an older database). Holding the other nets as
normal nets with fixed wiring would not help: the router's end-of-line
check takes any fixed edge as no route, as for special wiring.
