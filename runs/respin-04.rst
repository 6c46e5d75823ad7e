.. ===========================================================================
.. respin-04.rst - two-change respin on the one-lane routed base
.. ===========================================================================

=========================================================
Run respin-04: two-change respin on the one-lane base
=========================================================

1 Run
=====

Both changes of the respin (specification section 8) were applied to the
one-lane routed base, built from the RTL of ``28e6005`` with 256 spare
groups. Main's RTL is the same as that commit's, so the reference netlist
was synthesized from main with the patches applied. The base database and
GDS were linked into ``build/eco/respin/base`` so that make would not
rebuild the placement and route::

   make respin ECO_BASE_ODB=build/eco/respin/base/6_final.odb
   make gds-compare

``make respin`` ran both ECO steps with their detailed routes, wrote the
GDS and ran sign-off's ``equiv`` and ``frozen`` items, which is the
``respin-equiv`` target.

2 Failure of the issue rule's script
====================================

The first ``make respin`` on this base stopped in the issue rule, after
the masks of the first half of the eligibility gates had been wired::

   ECO few_credits flop spare_210_flop1, 1.1 um from its half, clock clknet_leaf_88_clk_core_regs
   ECO few_credits flop spare_210_flop0, 4.9 um from its half, clock clknet_leaf_89_clk_core_regs
   ...
   ECO older_done[15]: spare_230_mux as mask, 29.6 um from its gate
   Error: eco_issue_rule.tcl, 194 invalid command name "NULL"

The spare cells were not the cause. On the two-lane base the two
``few_credits`` flops came from groups 192 and 193, and each half's
inverter net was named by the group of its flop. Here both flops are in
group 210, so the second half asked for ``issue_rule_few_210`` again.
``odb::dbNet_create`` returns ``NULL`` for a name that exists, and the
next call on that handle failed. With a check in ``new_net`` the same run
stops with the name instead::

   Error: eco_issue_rule.tcl, 194 ECO: a net named issue_rule_few_210 exists already

The inverter nets are now named by the flop (``issue_rule_few_210_flop1``
and ``issue_rule_few_210_flop0``), and ``new_net`` keeps the check. Both
rewired steps then completed, and the full run followed.

3 Spare cells
=============

The table below is taken from ``spares_issue_rule.json`` and
``spares_status_error.json``. None of the sixteen ``older_done`` registers
has an inverter on this base, so every mask is an AO22 that reads the
register's QN net on both inputs of one pair.

.. table:: Spare cells used

   ============ ===== ===== ====== ==================================================
   Change       Gates Flops Groups Use
   ============ ===== ===== ====== ==================================================
   Issue rule   21    2     17     decode (NOR2, NAND2, AO22) in group 22, the two
                                   ``few_credits`` flops in group 210, one inverter
                                   for each half in groups 210 and 211, 16 AO22
                                   masks 3.1 um to 30.2 um from their gates
   Fill error   5     1     1      group 194, 10.6 um from the registers it joins:
                                   the flop, its next state (INV, AOI22) and the
                                   read term (NOR2, NAND2 as inverter, AO22 at the
                                   D pin of ``read_data[0]``)
   ============ ===== ===== ====== ==================================================

Both changes stay within 30 cells (23 and 6). No cell was added, moved or
resized.

4 Detailed route
================

Each step routed only the nets whose pins it changed, with every other
net held as fixed wiring, as in respin-03.

.. table:: Detailed route of each step

   ============ =========== ========= ============ ======== ============== ============
   Step         Nets held   Shapes    Nets routed  Wire     Violations     Peak memory
   ============ =========== ========= ============ ======== ============== ============
   Issue rule   91,891      1,884,966 60 (21 new)  1167 um  192, then 1    8.6 GB
   Fill error   91,944      1,887,456 12 (5 new)   137 um   61, then 0     6.0 GB
   ============ =========== ========= ============ ======== ============== ============

The issue rule's route did not clear its last violation. From the fifth
iteration to the last it kept one M2 short, so the step took 24 minutes::

   violation type: Short
           srcs: net:_000876_ net:_021752_
           bbox = (202.5270, 140.4720) - (202.6310, 140.4900) on Layer M2

``_000876_`` is the QN net of ``older_done[4]``, which now also reaches
both A inputs of the mask ``spare_209_mux`` (placed at 202.5, 140.4). The
short lies across that cell, from above A1 to above A2, and
``_021752_`` is a held base net (a buffer output that fans out to nine
AO21 gates). A held net is a fixed shape to the router, which found no
way round it.
The fill-error step held both nets and left the short as it was, so the
final database contains it. Taking a mask whose A pins are not crossed by
held M2 wiring, or releasing the crossing net for the route, would be the
next attempt. Neither was run.

5 Equivalence and the frozen layout
===================================

Sign-off's ``equiv`` compared the final database with the netlist of the
patched RTL and passed. ``frozen`` found no cell added, removed, resized
or moved, and no change of ports, pins, pin order, outline, clock tree or
base layers. Its M1 item fails for the reason given in respin-03, a new
or replaced VIA12 at each pin of a rerouted net::

   PASS  equiv        6 of 6 items passed, 95 s
   OPEN  frozen       7 of 8 items passed, 192 s
         fail layer/M1: 69 changes: _000398_ (VIA12 new at 202.545 153.171), ...

The 69 nets are among those that the two steps routed (60 and 12).

6 Layer comparison
==================

``make gds-compare`` compared the base GDS (``build/pnr/6_final.gds``)
with the respin's and failed, as in respin-03, on M1 alone below V1::

   19/0          M1          below V1       2120441     2120467          78  (190.620, 116.181)
   FAIL  below V1   M1 19/0: 78 differing shapes from (190.620, 116.181)

The table below gives every layer that differs, and the placement. Every
other layer below V1 is equal, and so are the pin and label layers, V7 and
above.

.. table:: Layer comparison, base against respin

   ========= ====== ========= ========= ========= =========
   Layer     Name   Stack     Base      Respin    Differing
   ========= ====== ========= ========= ========= =========
   19/0      M1     below V1  2,120,441 2,120,467 78
   20/0      M2     V1 and up 1,414,269 1,414,514 2,732
   21/0      V1     V1 and up 3,308,591 3,308,617 308
   25/0      V2     V1 and up 625,165   625,308   885
   30/0      M3     V1 and up 1,192,837 1,193,519 2,031
   35/0      V3     V1 and up 192,669   192,977   468
   40/0      M4     V1 and up 347,108   347,864   985
   45/0      V4     V1 and up 97,550    97,720    174
   50/0      M5     V1 and up 105,955   106,400   451
   55/0      V5     V1 and up 21,285    21,393    108
   60/0      M6     V1 and up 26,123    26,301    178
   65/0      V6     V1 and up 45,538    45,548    10
   70/0      M7     V1 and up 4,407     4,422     15
   placement cells  below V1  567,552   567,552   0
   ========= ====== ========= ========= ========= =========

The 78 M1 shapes are likely the M1 enclosures of the new and replaced
VIA12 that ``frozen`` counts. The comparison gives only the first place
that differs, so the two lists were not matched shape by shape.

7 Timing
========

Setup and hold at SS come from each step's own report, with the parasitics that
the step extracted. The base column is taken from the base's
``6_final.rpt``, whose session is not the ECO's. Its worst path there
(``l2_fill_valid`` into a clock gate, -17.5 ps) does not appear in the
ECO's session, so the two worst-slack rows are not directly comparable.

.. table:: Timing at SS (ps)

   ======================================== ======== =========== ============
   Figure                                   Base     Issue rule  Fill error
   ======================================== ======== =========== ============
   Worst setup slack of the design          -17.5    -24.0       -24.0
   Setup TNS                                -47.3    -24.0       -24.0
   Worst hold slack of the design           2.6      -14.7       -14.7
   ``event_held`` endpoint                  3.1      -24.0       --
   Into the ``few_credits`` flops           --       11.1        --
   Hold into the ``few_credits`` flops      --       244.7       --
   ``issue_valid`` endpoint                 --       144.8       --
   Fill-error next state                    --       --          616.9
   Status read term to ``read_data[0]``     --       --          604.0
   Hold into the fill-error flop            --       --          102.6
   ======================================== ======== =========== ============

The decode now sits in group 22, next to the credit register, and the
``few_credits`` flops meet setup by 11.1 ps and 12.3 ps, against -48.1 ps
in respin-03. Their worst path starts at the core reset synchronizer and
reaches the decode through the next-state logic of the credit register.

In the base, ``event_held`` has 3.1 ps from
``u_cache.u_tag.assembly_pass[0]``. In the respin its worst path runs
through the masks and misses by 24.0 ps. Each half's inverter drives the
B pair of eight AO22 masks, 16 pins and 26.8 fF, with a slew of 407.5 ps::

     2    3.1   57.7  106.3  568.3 v spare_210_flop0/QN (SDFHx1_ASAP7_75t_R)
    16   26.8  407.5  201.4  769.7 ^ spare_211_inv/Y (INVx1_ASAP7_75t_R)
     1    6.4  106.4  149.2  918.9 ^ spare_208_mux/Y (AO22x1_ASAP7_75t_R)

One inverter for every two masks would use 29 cells, within the limit,
and cut that load to four pins. It was not tried.

The worst hold path (-14.7 ps) runs from the input ``l2_fill_data[189]``
through its port buffer to ``u_cache.u_fill.beat_data[189]``, which the
respin does not touch. It was read in a separate session on the final
database and its SPEF, set up as the ECO's. The hold paths into the new
flops meet.

8 Sign-off
==========

After this record's runs, ``signoff run signoff/elnath_tmu_respin.toml
--out build/signoff/respin -j 6`` ran on the respin's final database (34
minutes, without ``--record``). It gave SIGNOFF FAIL with 22 checks
passing. The table gives the checks that did not pass.

.. table:: Respin sign-off, checks that did not pass

   ============ ====== ==========================================================
   Check        Result Figure
   ============ ====== ==========================================================
   lvs          fail   the M2 short of section 4
   routing      fail   the short and corner spacing on M2 (7) and M3 (12) at
                       rewired nets
   drc          fail   M2.S.6 (3) and M3.S.6 (3) at rewired nets, and the base's
                       V1.S.2 marker
   slack        fail   setup -24.0 ps into ``event_held`` (section 7); hold at
                       the L2 fill port as in the base
   clocks       fail   port skew as in the base (105.4 ps at SS)
   electrical   fail   19 slew pins at SS: the base's two and the masks behind
                       the two inverters
   frozen       open   M1, section 5
   record       error  no respin row in ``runs/signoff.csv``
   ============ ====== ==========================================================

A second run with ``--record`` (33 minutes) wrote the respin's rows to
``runs/signoff.csv`` and, with the pending rows above in place, gave the
same figures: 22 checks pass, the others are open, and ``record`` failed
only on its own pending row, which is now removed.

9 Not checked
=============

Not run: the equivalence of the rewired databases ahead of their routes. The M1 item of ``frozen`` and the GDS comparison
both fail on M1, so the respin does not yet meet the rule that its GDS
equals the base below V1.
