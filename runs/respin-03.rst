.. ===========================================================================
.. respin-03.rst - two-change respin on the routed base
.. ===========================================================================

==============================================
Run respin-03: two-change respin on the base
==============================================

1 Run
=====

Both changes of the respin (specification section 8) were applied to the
routed base of clean-01, the two-lane database that ``make signoff`` built
from ``0d59bde``. The patches were applied to the RTL of ``5181553``,
which differs from ``0d59bde`` only in the default of ``LANES``, and the
reference netlist was synthesized from that copy with ``LANES=2`` so that
it matches the base. The same patches apply to the one-lane RTL of main.
The base database was linked outside the flow's folder so that make would
not rebuild it::

   make respin-synth LANES=2
   make respin-eco ECO_BASE_ODB=build/base/6_final.odb
   make respin-gds
   signoff run signoff/elnath_tmu_respin.toml --only equiv,frozen

Timing was read afterwards in a session of its own on each database, with
the SPEF that its ECO step extracted, at SS.

2 Issue rule with a registered decode
=====================================

In the trial the rule read the count after the cycle's request and
returned credit, so the decode of the credit adder drove the sixteen
eligibility masks through one inverter, and setup missed by 261.7 ps. On
this base the tightest eligibility pin has 201.7 ps of slack with
``older_done`` arriving 0.81 ns after the clock edge, which leaves no room
for the adder, the decode and a net across the miss queue. The rule now
reads the credit counter (``STATUS.CREDITS``), and the patch holds its
decode in a register, ``few_credits``, that is loaded together with the
counter. The masks then start from a flop, and the decode ends the cycle
before at that flop's D pin. Two spare flops hold clones of the register,
one for each half of the eligibility gates, and equivalence accepts the
clones. The specification gives the rule in this form, where the count
lags the credit check by one cycle.

The bench's ``reset_core`` run still measures six requests in flight after
the reset, and the patch's bench hunk expects six.

3 Spare cells
=============

Each ECO script writes ``spares_CHANGE.json`` beside its database, with
every spare cell used, its group, place and pin nets:
``build/eco/respin/issue_rule/spares_issue_rule.json`` for the first
change, and ``build/eco/respin/spares_status_error.json`` beside the
respin's own views for the second. The table is taken from those records.

.. table:: Spare cells used

   ============ ===== ===== ====== ==================================================
   Change       Gates Flops Groups Use
   ============ ===== ===== ====== ==================================================
   Issue rule   21    2     10     decode (NOR2, NAND2, AO22) in group 153, the two
                                   ``few_credits`` flops in groups 192 and 193, 16
                                   masks 3.7 um to 22.4 um from their gates (8 AO22
                                   for entries whose ``older_done`` has no
                                   inverter), two inverters
   Fill error   5     1     1      group 216, 9.9 um from the registers it joins:
                                   the flop, its next state (INV, AOI22) and the
                                   read term (NOR2, NAND2 as inverter, AO22 at the
                                   D pin of ``read_data[0]``)
   ============ ===== ===== ====== ==================================================

No cell was added, moved or resized, and the fill was not touched.

4 Detailed route
================

The first two attempts used the trial's sequence, in which the router gets
the whole routed database. In its first pass it grew to 35 GB at 20% of
the die, and to 27 GB at 10% in the second attempt, whose fill had been
taken out for the route. The machine has 47 GB and is shared, so both were
stopped, the second by a watchdog at 27 GB. The growth with the share of
the die suggests that the first pass routes every net again, which would
also explain the untouched nets that the trial's route changed.

``eco_route.tcl`` now holds every net that keeps its wires: their shapes
are copied into special wiring, the nets are marked special, and their
wires and pins are detached for the route. The router then sees them as
fixed shapes and routes only the nets whose wires the ECO removed.
Afterwards the copies go, and the wires and pins are attached again. Three
faults were cleared on the way:

* The router rejects a global-route guide on a special net (DRT-0218), so
  the held nets' guides are dropped.
* With the held nets' pins still connected, the route finished but the
  router crashed while storing access points (signal 11 in
  ``updateDbAccessPoints``). Reading the base's stored access points
  instead (``-no_pin_access``) left the spare outputs without any
  (DRT-0215), and pin access as a command of its own followed by that
  route took the router back to a full first pass (27 GB at 10%).
* The router's write-back deleted the wires of every net that it had not
  routed, which the first database that finished showed with 61 routed
  nets. The held wires are now detached during the route and checked
  after it.

.. table:: Detailed route of each step

   ============ =========== ========= ============== ======== =========== ============
   Step         Nets held   Shapes    Nets routed    Wire     Violations  Peak memory
   ============ =========== ========= ============== ======== =========== ============
   Issue rule   111,145     2,524,411 61 (21 new)    915 um   194, then 0 12.4 GB
   Fill error   111,199     2,526,624 12 (5 new)     147 um   2, then 0   7.1 GB
   ============ =========== ========= ============== ======== =========== ============

The steps took ten and five minutes, against 75 minutes and 38 GB for the
trial's route alone. The final database has 111,211 routed nets, the base's
111,185 and the 26 new ones.

5 Equivalence and the frozen layout
===================================

Sign-off's ``equiv`` compared the final database with the netlist of the
patched RTL and passed, as it did on the rewired database before the
routes::

   PASS  equiv        6 of 6 items passed, 95 s
   14256 of 14256 registers' next states proved equal to the synthesised netlist

The three spare flops keep their spare names, and the check matches them
with ``few_credits`` and ``fill_error`` on its own.

``frozen`` against the base's ``6_final.odb`` finds no cell added,
removed, resized or moved, and no change of ports, pins, pin order,
outline, clock tree or base layers (fill included). Its M1 item fails::

   FAIL  frozen       7 of 8 items passed, 172 s
         fail layer/M1: 72 changes: _000379_ (VIA12 new at 229.743 144.027), ...

The 72 nets are all but one of the 73 rerouted nets. Each new connection to a spare pin
needs a VIA12, whose M1 enclosure the check counts, and every pin of a net
whose wires were removed gets its VIA12 again, not always at the old
place. Holding the untouched pins' old vias would remove the second kind.
The first kind comes with any rewiring of these spares, whose outputs
were left open on M1 in the base.

The GDS comparison (``make gds-compare``, base GDS against the respin's)
confirms it in the merged layers. Placement and every layer below V1 are
equal except M1::

   19/0          M1          below V1       2400228     2400254          60  (192.708, 106.965)
   placement     cells       below V1        619460      619460           0
   FAIL  below V1   M1 19/0: 60 differing shapes from (192.708, 106.965)

6 Timing
========

Setup at SS, with each database's own extracted parasitics, is compared
below. The base figures come from the same session script on the base's
``6_final.spef``, and the eligibility row is the worst of the sixteen
gates' ``older_done`` pins, which the masks now drive.

.. table:: Setup at SS on the changed paths (ps)

   ======================================= ======== ============ ===========
   Figure                                  Base     Trial        Respin-03
   ======================================= ======== ============ ===========
   Worst slack of the design               -237.9   -261.7       -237.9
   TNS (ns)                                -42.8    --           -43.0
   Worst hold slack at SS                  -24.0    --           -24.0
   Through the eligibility gates           201.7    -261.7       -24.9
   Into the ``few_credits`` flops          --       --           -48.1
   ``issue_valid`` endpoint                207.1    --           171.3
   ``event_held`` endpoint                 -149.7   -261.7       -149.6
   Fill-error next state                   --       --           621.0
   Status read term to ``read_data[0]``    --       --           597.8
   ======================================= ======== ============ ===========

The ``event_held`` endpoint already misses by 149.7 ps in the base,
through the base's own logic, and the respin leaves that path as it was.
The changed logic misses in two places.

* Into the ``few_credits`` flops (-48.1 ps and -31.5 ps). The credit
  register's D nets have 128.0 ps of slack in the base, and the decode in
  group 153 (NOR2 and NAND2, then the AO22) and its wires to the two flops
  take about 175 ps.
* Through the masks (-24.9 ps). The flop of group 193 drives eight loads
  (10.6 fF, 154.7 ps), and its inverter drives the four AO22 masks of its
  half with both inputs of each (12.9 fF, 143.8 ps)::

     8   10.6  135.1  154.7  836.1 v spare_193_flop1/QN (SDFHx1_ASAP7_75t_R)
     8   12.9  209.2  143.8  979.9 ^ spare_193_inv/Y (INVx1_ASAP7_75t_R)
     1    4.0   70.0   99.9 1079.8 ^ spare_174_mux/Y (AO22x1_ASAP7_75t_R)

A decode group next to the credit register, a second inverter for each
half, or a flop clone for each group of four masks would each shorten
one of these. Hold at SS has at least 100.3 ps on the new flops' D pins.

7 Bench
=======

After the rebase on ``395e13d``, ``make respin-bench`` on the patched
one-lane RTL passes 14 of 16 items. ``errors`` and ``ring`` read
``STATUS`` with bit 0 set after error fills (``00000485`` against
``00000484``), which the respin's ``FILL_ERROR`` does by design. They need
the bench's respin update and stand in the pending list. On that RTL
``reset_core`` measures seven requests in flight after the reset, where
the RTL of ``5181553`` gave six, because two requests for other entries
now leave in consecutive cycles. Section 8.1 of the specification allows
both, so the patch's bench hunk accepts six or seven, which still fails
the base's eight.

8 Not checked
=============

Not run on the respin: the full sign-off (timing at FF and in shift mode,
electrical, routing, antenna, DRC, LVS, IR) and the bench on the
netlists. The setup figures above come from OpenROAD's extraction at SS
only. The patches apply to main's RTL of ``395e13d``, but no reference
netlist was synthesized from it, since the only routed base is two-lane.

A second form of the issue rule's ECO (an AO22 beside each flop for the
decode, and one inverter for every two AO22 masks, 24 gates and 2 flops)
was stopped in its detailed route, when another job's router had taken
28 GB of the machine. It was not measured, and the scripts keep the form
above.
