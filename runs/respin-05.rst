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
differ, and V6 and above are equal. The script's table::

   Layer         Name        Stack       Base        Respin      Differing   Differences from (um)
   1/0                       below V1        566974      566974           0
   1/251                     below V1        559931      559931           0
   2/0                       below V1       5669740     5669740           0
   3/251                     below V1        559931      559931           0
   7/0           GATE        below V1       1898296     1898296           0
   10/0                      below V1       1835262     1835262           0
   11/0                      below V1        356496      356496           0
   12/0                      below V1        566974      566974           0
   13/0                      below V1        566974      566974           0
   16/0                      below V1       1664526     1664526           0
   17/0                      below V1       1490527     1490527           0
   18/0          V0          below V1       4057488     4057488           0
   19/0          M1          below V1       2121377     2120994         282  (153.864, 114.658)
   19/251        M1.PIN      below V1       1417614     1417614           0
   20/0          M2          V1 and up      1417425     1415294        6215  (153.850, 112.770)
   20/251        M2.PIN      V1 and up        42088       42088           0
   21/0          V1          V1 and up      3309400     3309017         811  (153.864, 112.770)
   25/0          V2          V1 and up       626372      625387        2153  (153.864, 112.770)
   30/0          M3          V1 and up      1194631     1192854        6098  (153.864, 112.603)
   31/0                      below V1             5           5           0
   35/0          V3          V1 and up       192929      192804         903  (153.864, 112.608)
   40/0          M4          V1 and up       347435      347367        1722  (153.853, 112.608)
   40/2          M4.LABEL    V1 and up          276         276           0
   40/251        M4.PIN      V1 and up          276         276           0
   45/0          V4          V1 and up        97656       97741         245  (153.888, 116.352)
   50/0          M5          V1 and up       106160      106388         573  (153.888, 116.307)
   50/2          M5.LABEL    V1 and up          304         304           0
   50/251        M5.PIN      V1 and up          304         304           0
   55/0          V5          V1 and up        21358       21421         119  (153.888, 116.352)
   60/0          M6          V1 and up        26217       26313         180  (153.877, 116.352)
   65/0          V6          V1 and up        45523       45523           0
   70/0          M7          V1 and up         4387        4387           0
   75/0          V7          V1 and up       236040      236040           0
   80/0          M8          V1 and up         3201        3201           0
   85/0          V8          V1 and up       296352      296352           0
   88/0                      below V1       1542504     1542504           0
   90/0          M9          V1 and up         1560        1560           0
   90/2          M9.LABEL    V1 and up            2           2           0
   90/251        M9.PIN      V1 and up           48          48           0
   97/0                      below V1         71661       71661           0
   98/0                      below V1         22990       22990           0
   100/0         BOUNDARY    below V1        566974      566974           0
   235/0         DIEAREA     below V1             1           1           0
   placement     cells       below V1        566970      566970           0

A probe (an XOR of merged M1 in KLayout,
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

``signoff run signoff/elnath_tmu_respin.toml`` on respin-05 ended SIGNOFF
FAIL: 21 checks passed (equiv, rtl, bench, gatesim, coverage, mutants,
design, structure, crossings, grid, placement, corners, power, ir, macros,
sdc, constrained, exceptions, size, lock, goals).

.. table:: Checks that did not pass

   ============ ========================================================
   Check        Finding
   ============ ========================================================
   lvs          67 of 92,501 nets open, the released nets (section 1)
   parasitics   the same 67 nets have no or partial parasitics
   routing      the 67 opens and 55 markers of the sign-off's corner and
                end-of-line rules at the base's route-ECO nets and the
                rewired nets
   drc          M2.S.6 (2), M3.S.6 (6), M4.S.2 (2) and the base's
                V1.S.2 marker
   frozen       M1: 146 changes at VIA12 cuts (section 3); ports, clock
                tree, placement, base layers with fill, pins, pin order
                and outline pass
   slack        hold -1.1 ps at FF on ``l2_fill_data[182]``, as in the
                base; setup passes (+3.8 ps)
   electrical,  every figure passes; both failed on pending rows that
   clocks       were stale, now removed
   record       setup +3.8 ps against respin-04's recorded -24.0 ps; the
                run did not use ``--record``
   ============ ========================================================

5 Not run or not done
=====================

- The respin was not built again with the guide fix of section 1, so no
  respin revision is fit for hand-off.
- The patched bench on the revision's netlist ran inside sign-off's
  gatesim check (24 of 24); the directed respin tests ran in its bench
  check (16 of 16).
