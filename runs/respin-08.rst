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
``flow/respin_settings.tcl``. The mode ``pairs`` is respin-07's wiring and
stays the default. In the mode ``quads`` each spare inverter drives one pin
of four neighbouring masks and sits nearest their centre, and the other
pin of each pair reads a constant one from a spare inverter whose input
stays on its tie net. Each flop then drives two inverters, and the change
takes 26 spare cells in place of 29.

A first variant, ``direct``, held few_credits inverted in the flops and
drove the masks from QN with no inverter. Its flop carried 9 pins and
40.2 fF with a 610 ps edge in the placement estimate, over the 320 ps slew
limit, and it was dropped from the script.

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
   event_held         -171.1 ps  -143.0 ps -116.2 ps
   issue_index        -49.2 ps   -21.0 ps  +5.8 ps
   issue_valid        +54.1 ps   +40.7 ps  +79.0 ps
   credits            -16.4 ps   -8.2 ps   -16.4 ps
   spare cells        29         22        26
   ================== ========== ========= ==========

The estimate reads every path pessimistically (final-07's clock arrives
530.9 ps late at the flop, against 439.7 ps at event_held), so only the
differences count: quads gains 55 ps on the failing path, whose routed
pairs reading was -1.2 ps. In quads the flop's QN carries 12.4 fF with a
196 ps edge and the inverter 18.8 fF with 229 ps, both under the slew
limit. Sign-off's equivalence check passed 6 of 6 items on the rewired
databases of each mode (``respin-rewired``), the direct mode's inverted
flops included.

The pairs mode gave the same spare cells and the same ``ECO`` lines as
respin-07's session. The quads mode has not been routed or signed off, so
the release run keeps pairs, and the respin's slack stays open until a
routed run of quads.
