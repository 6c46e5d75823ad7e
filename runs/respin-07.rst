.. ===========================================================================
.. respin-07.rst - two-change respin on final-07, incremental route
.. ===========================================================================

=================================================================
Run respin-07: two-change respin on final-07, incremental route
=================================================================

1 Cause of respin-06's stop
===========================

Respin-06 held every untouched net as fixed wiring and routed the changed
nets in rounds, which did not converge (42, 38, 35 and 45 markers): the
router does not check its end-of-line and corner rules at a fixed shape's
edge, so each rerouted net met the rules of other held nets anew. A full
route of the design, as the base's route ECO does, converges, but on
final-06 such a route moved 72,229 of release-01's 276,815 VIA12 cuts
(read from the two DEFs), each an M1 change.

2 Change
========

The respin steps now route in the router's incremental mode
(``flow/respin_settings.tcl``, ``respin_route_mode incremental``): every
untouched net keeps its wires as ordinary routing, not held; the router
routes only the nets without wires in its first three passes, and from the
fourth it repairs markers by rerouting whichever nets meet at them, with
every rule checked both ways. The step fails if a marker or an unrouted
net is left.

Two faults of the first trial (issue rule on final-07, 04:00 UTC):

- The route stopped in its first pass on DRT-1231, ``Pin
  u_cache.u_missq.g_entry[14].way_q[1]$_DFF_P_/SE does not have access
  point``, a scan-enable pin of an untouched flop (net ``net6211``, 14
  pins). The router takes a routed net's pins from the wires that reach
  them, and stops when none of the pin's access points lies in the routing
  window of those wires (``FlexDRWorker::initNet_term_helper``, read in the
  router's source).
- Finding the access points with every wire detached (``pin_access`` in
  the step's session, with the cells' V1 cuts blocked as in the base's
  route) and routing in a session of its own with ``-no_pin_access`` gave
  the same stop at the same pin, so the access points were not the cause.

The route therefore runs through ``eco_route_incr.sh``: on DRT-1231 the
named pin's net loses its wires, keeps its guides and is routed with the
touched nets in the next attempt, at most 8 attempts, each a session of
its own. The pin-access step stays, since it keeps the access points
those of a route without wires, as in the base. A test with a stand-in for
OpenROAD (``scripts/test_eco_route_incr.sh``, in ``make check-eco-drc``)
covers a clean route, one restart, the same pin twice, a stop on the last
attempt, an unreadable line and a failure of another kind; it was seen
failing with a driver that does not release the pin.

3 Run
=====

In the main checkout on final-07, with the scripts of ``7444509``: the
issue rule's session and its route attempts by hand with make's
environment (the recipe's commands), then ``make respin-eco
ECO_BASE_ODB=/work/main/build/pnr/6_final.odb``, which ran the status-bit
step on the issue rule's database.

4 Result
========

.. table:: Steps

   ============= ======= ===== ========= =========== ======================== ==============
   Step          Spares  Flops Touched   Released    Route                    Flow's slack
                                         for M2                               (max / min)
   ============= ======= ===== ========= =========== ======================== ==============
   issue rule    29 in   2     66 nets   56 nets     attempt 1 stopped on     -1.2 / +9.5 ps
                 17                                  DRT-1231; attempt 2: 123
                 groups                              nets, 492, 23, 11 and 0
                                                     markers in 4 passes
   status bit    6 in 1  1     12 nets   4 nets      attempt 1: 16 nets, 57   -1.2 / +9.5 ps
                 group                               and 0 markers in 2
                                                     passes
   ============= ======= ===== ========= =========== ======================== ==============

The spare cells are the same as in respin-05 and respin-06. Each pass of
the issue rule's route took about 9 minutes (the router reads the whole
die in each pass), and the route about 35 minutes at 34.8 GB at the peak
on 8 threads; the pin-access session about 8 minutes at under 5 GB. No
cell was added, moved or resized. Among the nets released for M2 over the
status bit's spare cells is the clock leaf
``clknet_leaf_135_clk_core_regs``, whose wires were routed again.

The flow's reading of setup at SS on each step's database is -1.2 ps on
one endpoint, against +8.0 ps on final-07 in the same reading (the final
stage's report); sign-off's reading is in section 5.

Against final-07's DEF, the respin's VIA12 cuts differ at 278 removed
and 309 new places (a script reading the two DEFs), where a full route
would move about 72,000.

.. table:: Layer comparison of final-07 and the respin (``make gds-compare``)

   ============ ========== =========== =========== ==========
   Layer        Stack      Base        Respin      Differing
   ============ ========== =========== =========== ==========
   M1 19/0      below V1   2,121,378   2,121,409   156 (fails)
   V1 21/0      V1 and up  3,309,400   3,309,431   515
   M2 20/0      V1 and up  1,416,677   1,417,020   6,465
   V2 25/0      V1 and up  625,873     626,087     2,032
   M3 30/0      V1 and up  1,194,503   1,195,318   5,908
   V3 35/0      V1 and up  193,187     193,503     874
   M4 40/0      V1 and up  347,620     348,336     1,521
   V4 45/0      V1 and up  97,514      97,649      187
   M5 50/0      V1 and up  105,796     106,135     437
   V5 55/0      V1 and up  21,300      21,375      89
   M6 60/0      V1 and up  26,100      26,216      136
   V6 65/0      V1 and up  45,508      45,510      2
   M7 70/0      V1 and up  4,363       4,366       3
   ============ ========== =========== =========== ==========

Every other layer below V1, V7 and above, and the placement of all
566,966 placed cells are equal. The M1 differences are the parts of new
or removed VIA12 enclosures that stand beyond the cells' M1 pins
(respin-05: 282 shapes).

5 Sign-off of the respin
========================

``make respin-signoff ECO_BASE_ODB=/work/main/build/pnr/6_final.odb
SIGNOFF_ARGS="--record -j 6"`` wrote the respin's GDS and ran ``signoff
run signoff/elnath_tmu_respin.toml``, with the pending rows of respin-05
for LVS, slack, routing, DRC, parasitics and the record removed
beforehand. It ended SIGNOFF FAIL with 27 checks passed, slack failed and
frozen open, and recorded its figures in ``runs/signoff.csv``
(``respin-signoff`` now passes ``SIGNOFF_ARGS`` on, as ``make signoff``
does for the base):

- slack: setup at SS in the functional mode misses by 1.2 ps on one
  endpoint, ``spare_210_flop0/QN`` (the issue rule's few-credit flop, an
  SDFHx1 with 5 loads, 15.3 fF and 240 ps of slew) through
  ``spare_208_inv`` and the mask ``spare_190_mux`` into
  ``u_cache.u_missq.event_held``. In the base that register keeps 51.1 ps
  of setup (flow report of final-07), not the 150 ps that specification
  section 8 asks, and the rewired path takes it. Every other slack item
  passes: hold +0.4 ps at FF, +8.4 ps at TT, +12.0 ps at SS. A pending row
  is added for it.
- frozen: placement, base layers, pins, pin order, ports, clock tree and
  outline pass; M1 has 125 changes, each a VIA12 new or gone (such as
  ``_000398_``, new at (202.545, 153.315) um). The row is kept with the new
  figure.
- LVS (0 of 92,472 nets open), routing (0 markers), DRC (0 markers, 258
  rules), parasitics, IR (1.04% and 1.15%), clocks (port skew 30.5 ps,
  clock slew 53.9 ps), equivalence, RTL match, the bench on the patched RTL
  and on the revision's netlist, coverage and mutants pass.

With the slack row added, the same command ran again (``signoff run
signoff/elnath_tmu_respin.toml --out build/signoff/respin --record -j 6``)
and ended::

   SIGNOFF OPEN elnath_tmu-respin (not signed off): 27 passed; open:
   frozen, slack; not applicable: antenna, rebuilt, levels, faults, record

The hand-off views of the respin were built with ``make handoff-revision
REVISION=respin`` (mean register arrival at SS 421.8 ps, as the base), the
spare map with ``make spare-map`` (35 spare cells used, the same as
respin-05) and the layer comparison with ``make gds-compare`` (section 4).

6 Next
======

The setup miss sits on a path that the base leaves 51.1 ps: either the
base keeps 150 ps there (the respin_paths row), or the issue rule's ECO
splits the few-credit flop's five loads over a second spare inverter of a
nearby group. Neither was tried in this run.
