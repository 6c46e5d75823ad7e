.. ===========================================================================
.. respin-05.rst - two-change respin on final-04
.. ===========================================================================

=========================================================
Run respin-05: two-change respin on final-04
=========================================================

1 Run
=====

Both changes of the respin (specification section 8) were applied to
final-04 in the main checkout with flow scripts equal to those of
``3e57a77``::

   make respin-signoff ECO_BASE_ODB=/work/main/build/pnr/6_final.odb

The absolute base path keeps make from checking the base's stage stamps.
Its sign-off run was killed by the kernel for memory while the base's
sign-off, the hand-off views and the layer comparison ran beside it, and
was started again alone with ``signoff run signoff/elnath_tmu_respin.toml
--out build/signoff/respin``. ``make gds-compare``'s script ran on the base
and respin GDS.

Release-01 had built the respin on final-03 with the scripts of
``e18e475``; its fill-error step left five nets open (``_001613_``,
``_043485_``, ``spare_23_low``, ``net6369``,
``clknet_leaf_135_clk_core_regs``): they were released for M2 over the
used spare inside the detailed route's hold, after their guides had gone.
They are now released ahead of the incremental global route
(``eco_common.tcl``). On final-04 that did not route them either: sign-off
finds 67 nets with no or partial parasitics, the 63 and 5 nets released
over the used spares less one (section 4). Two causes meet. The detailed
route of the route ECO holds every untouched net and clears its guides,
which are never given back, so final-04's database keeps guides only for
the nets that eco-04 routed. And the incremental global route writes
guides only for nets whose connections changed, so a net whose wires are
destroyed alone gets none (run eco-04, attempt 5). The router then leaves
such a net unrouted and reports no marker. The fix is to give each held
net its guides back after the route, or to take a released net's guides
from the detailed route's database (``5_2_route.odb``), which keeps them
all.

2 Spare cells
=============

.. table:: Spare cells and nets

   ============ ===================== ============ ============= ==================
   Change       Spare cells           Nets touched Wires removed Nets released over
                                                                 used spares
   ============ ===================== ============ ============= ==================
   Issue rule   29 (2 flops) in 17    66           39            63
                groups
   Status bit   6 (1 flop) in group   12           7             5
                194
   ============ ===================== ============ ============= ==================

Both are within 30 spare cells, and no cell was added, moved or resized.
The issue rule now takes one inverter per two masks, so each inverter
drives eight masks instead of sixteen. Each step's router ended with no
marker (issue rule: 1 then 0; status bit: 5 then 0), but it left the
released nets unrouted (section 1). Each step's own
extraction gives setup +3.8 ps and hold +6.8 ps at SS; respin-04 on
final-02 had -24.0 ps into ``event_held`` and release-01's respin -11.0 ps.

3 Layer comparison
==================

The comparison of the base and respin GDS fails on M1 alone below V1::

   19/0   M1   below V1   2121377   2120994   282  (153.864, 114.658)
   FAIL  below V1   M1 19/0: 282 differing shapes from (153.864, 114.658)

Placement and every other layer below V1 are equal; M2 to M6 and V1 to V5
differ, and V6 and above are equal. A probe (an XOR of merged M1 in KLayout,
not committed) found 210 pieces in the base alone, 104 of them 18 by 11 nm
and 54 of them 9 by 22 nm, and 72 in the respin alone, 68 of them 18 by 11
nm. A VIA12 has an M1 enclosure of 18 by 22 nm, so these pieces are the
halves of enclosures that stand beyond the cell's M1 pin: vias of rerouted
and released nets that went, and new vias that the router put at the end
of a pin. The 63 nets released over the used spares, each of which loses
and regains its vias, raised the count from respin-04's 78. The respin
therefore changes the M1 mask. The fix is in the ECO's router: keep the
base's VIA12 at every pin of a rerouted net that did not change, and allow
a new one only where its enclosure lies inside the pin.

4 Sign-off
==========

To be filled from the respin's sign-off run.
