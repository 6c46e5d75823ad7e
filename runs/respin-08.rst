.. ===========================================================================
.. respin-08.rst - few-credit drive of the issue rule, rewired only
.. ===========================================================================

===============================================================
Run respin-08: few-credit drive of the issue rule, rewired only
===============================================================

1 Cause
=======

Respin-07 missed setup at SS by 1.2 ps into ``u_cache.u_missq.event_held``
through ``spare_210_flop0/QN``, ``spare_208_inv`` and the mask
``spare_190_mux``. Each few_credits flop drives four spare inverters, and
each inverter both pins of two masks' second pairs. The flop (SDFHx1)
carried 15.3 fF with a 240 ps edge in sign-off's reading, so most of the
path's delay sits in the flop and its inverter, not in the mask.

2 Change
========

The issue rule's script takes a setting, ``respin_few_credit_drive`` in
``flow/respin_settings.tcl``. The mode ``pairs`` is respin-07's wiring. In the mode ``quads`` each spare inverter drives both
pins of four neighbouring masks and sits nearest their centre, so each
flop drives two inverters, and the change takes 25 spare cells in place of
29.

Two other variants were read and dropped from the script:

- ``direct`` held few_credits inverted in the flops and drove the masks
  from QN with no inverter. Its flop carried 9 pins and 40.2 fF with a
  610 ps edge, over the 320 ps slew limit.
- Quads with one pin of each pair on few_credits and the other on a
  constant one, from a single spare inverter whose input stays on its tie
  net, read best on event_held (-116.2 ps) but put 53.8 fF and an 811 ps
  edge on the constant net, which the slew limit counts as well.

3 Run
=====

In the main checkout on final-07: ``make respin-rewired
ECO_BASE_ODB=/work/main/build/pnr/6_final.odb`` for each mode, then one
OpenROAD session on each issue-rule ``6_rewired.odb`` at SS with
placement parasitics for every net (the platform's layer values and the
settings' signal wire values). Neither database was routed, so the
figures compare the modes with each other and are not a sign-off reading.

4 Result
========

The table gives the worst setup slack into each register in that session.

.. table:: Placement estimate of the rewired issue rule on final-07

   ================== ========== ========= ==========
   Register           pairs      direct    quads
   ================== ========== ========= ==========
   event_held         -171.1 ps  -143.0 ps -130.5 ps
   issue_index        -49.2 ps   -21.0 ps  -8.5 ps
   issue_valid        +54.1 ps   +40.7 ps  +56.9 ps
   credits            -16.4 ps   -8.2 ps   -16.4 ps
   spare cells        29         22        25
   ================== ========== ========= ==========

The estimate reads every path pessimistically (final-07's clock arrives
530.9 ps late at the flop, against 439.7 ps at event_held, and 56 base
pins read over the slew limit), so only the differences count: quads gains
41 ps on the failing path, whose routed pairs reading was -1.2 ps. In
quads the flop's QN carries 12.4 fF with a 150 ps edge and each inverter
about 20.5 fF with a 319 ps edge, just under the limit in this estimate,
which for pairs read 23.9 fF at the flop against 15.3 fF once routed.
Sign-off's equivalence check passed 6 of 6 items on the rewired databases
of each mode (``respin-rewired``), the direct mode's inverted flops
included.

The pairs mode gave the same spare cells and the same ``ECO`` lines as
respin-07's session. The quads mode had not been routed or signed off
when it became the default for the next release run, whose record gives
its routed figures.
