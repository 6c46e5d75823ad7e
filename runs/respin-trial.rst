.. ===========================================================================
.. respin-trial.rst - issue-rule ECO trial from spare gates
.. ===========================================================================

==========================================
Run respin-trial: issue-rule ECO on spares
==========================================

1 Run
=====

The issue rule of the respin (specification section 8) was written as
``eco/issue_rule.patch`` and tried as a metal-only ECO before a routed base
existed. The patch was applied by ``make eco-issue-rule-rtl`` to copies of
``rtl/`` and ``tb/``. Its bench ran on the RTL of ``788a912``. The database
was the clock-tree stage of the routed flow then running on ``85967a8``
(``4_1_cts.odb``, 08:33), so the reference netlist for the equivalence
check was synthesized by the same ORFS script from ``85967a8`` with the
patch applied. ``tmu_missq.sv`` is the same in both commits.
``flow/scripts/eco_issue_rule.tcl`` then rewired spare gates on that
database and on a global route of it. Detailed routing of the ECO was tried
only on the ORFS ``gcd`` example, because no routed base was ready.

2 Change
========

The patch masks the ``older`` term of each entry's eligibility with
``few_credits``, which is ``credits_next <= 2``, so that with two credits or
fewer left at the request only the head record's entry (the head exception
of rule 8) can be picked. Rule 9 is unchanged, so the issue index, the
issued flags and the credit count still follow the pick.

Synthesis recodes ``head_wait_entry`` as a one-hot state register of 16
flops, so the netlist has no 4-bit head entry number to select a request
with, as the fix of review case R6 assumed. Each entry's eligibility gate
(an OA21 or OAI21) reads ``older_done`` inverted, and the ECO moves that pin
to ``older_done_n | few_credits``. The gates used are listed below.

.. table:: Spare gates of the ECO

   =================== ===== ======================================================
   Function            Count Spare cell and wiring
   =================== ===== ======================================================
   c1 & c0 | c2        1     AO22 of the decode group, on the D nets c0 to c3 of
                             ``credits``
   few_credits         1     NOR2 of the decode group, with c3
   few_credits_n       1     inverter of the decode group
   mask, NAND form     14    NAND2, or AOI22 with paired inputs, of older_done
                             and few_credits_n
   mask, AO22 form     2     AO22 with older_done_n on one pair and few_credits on
                             the other, for entries 1 and 8, whose older_done
                             has no inverter to take it from
   =================== ===== ======================================================

On ``4_1_cts.odb`` the script used 19 gates in 8 groups (20, 144, 164,
165, 166, 185, 186 and 187), with masks 2.3 um to 21.7 um from the gates
that they drive::

   ECO few-credit decode: group 186 (mux, nor2, inv)
   ECO older_done[5]: spare_20_nand2 as mask, 21.7 um from its gate
   ECO spare gates used: 19 in 8 groups (20, 144, 164, 165, 166, 185, 186, 187)

3 Bench
=======

All twelve runs pass on the patched RTL. Only ``reset_core`` needed a
change, which the patch holds. After a core reset sixteen cold lines are
requested with each credit returned after its fill, and the base uses all
eight credits. Under the rule the last two wait for the head record's
entry, which was the first requested, so the bench now expects six. That
check is the one in the bench that only the rule satisfies. The patched
bench was run once on the unpatched RTL and failed there::

   BENCH FAIL at most 8 requests in flight after the reset, expected 6 (cycle 39726)

The patch also applies to ``6fc4d7d``, whose bench has more tests, and
all twelve runs pass there too.

The ``credits`` run passes on both. Its figures, from the two runs of
``--only design,bench``, are compared below.

.. table:: Bench figures, base RTL against the patched RTL

   ========================================== ========== ==========
   Figure                                     Base       Issue rule
   ========================================== ========== ==========
   ``COUNT_HELD`` with one credit (cycles)    11,086     2,405
   Requests in flight with two credits, max   2          1
   ``credits`` run length (cycles)            27,621     32,631
   Cycles without a credit, whole run         19,721     14,610
   Requests in flight after a core reset      8          6
   Workload (samples per 1,000 cycles)        1,999      1,999
   ========================================== ========== ==========

With one credit the head record waits on an unissued entry for a fifth of
the cycles that it did, but the run is 18% longer, because misses of later
records no longer go out ahead of the head's.

4 Equivalence
=============

``scripts/eco_equiv.sh`` takes the registers that a used spare gate reaches
in one cycle (``issue_index[3:0]``, ``issue_valid`` and ``event_held``,
which synthesis keeps for ``head_wait_unissued``) and extracts their input
cones from both netlists, cut at registers, macros, clock gates and ports.
Both cones read the same 231 cut points. Yosys proves them equal by SAT.
On the ECO netlist of ``4_1_cts.odb``::

   cones: 6 registers, 652 cells, 231 inputs
   cones: 6 registers, 563 cells, 231 inputs
   cones equivalent: 6 registers
   PASS  equivalent, as expected

Against the base netlist the same cones differ. Run for equivalence there,
the check fails, and with ``--differ``, as the make target runs it, it
passes::

   cones differ: 6 registers, counterexample in .../proof.log
   FAIL  different, expected equivalent

   cones differ: 6 registers, counterexample in .../proof.log
   PASS  different, as expected

The cut points are matched by name, so both syntheses must give
``head_wait_entry`` the same one-hot coding. A different coding would make
the proof fail, never pass.

Sign-off's own ``equiv`` covers the whole netlist. It was run alone from a
copy of ``signoff/elnath_tmu_issue_rule.toml`` whose database was the ECO
database of ``4_1_cts.odb``, and passed in 46 s::

   PASS  equiv        6 of 6 items passed, 46 s
   13692 of 13692 registers' next states proved equal to the synthesised netlist
   1846 of 1846 macro inputs proved equal to the synthesised netlist

With the base netlist as ``files.synth`` it failed on exactly the six
registers above::

   fail registers: 6 of 13692 registers' next states differ from the synthesised netlist:
   u_cache.u_missq.event_held, u_cache.u_missq.issue_index[0], u_cache.u_missq.issue_index[1], ...

5 Timing
========

The cost of the change was read at SS in two ways before a routed base
existed. The first uses placement parasitics on ``4_1_cts.odb``. The second
uses a global route of the same database made for this trial only, with
infinite capacity (``-infinite_cap``, 1,117,490 um, 4 min 29 s), because
the flow's own global route was still removing overflow. The ECO lengthens
the paths from ``issue_valid`` through the credit adder and the priority
encoder to ``event_held`` and ``issue_index``, and adds the path from the
core reset synchronizer, whose output gates the credit register's D
inputs.

.. table:: Setup to ``issue_index``, ``issue_valid`` and ``event_held``, SS

   =================================== ========== ========== ============= =============
   Figure (ps)                         Placement  Placement  Global route  Global route
                                       base       ECO        base          ECO
   =================================== ========== ========== ============= =============
   Worst slack of the design           88.8       -144.6     -127.5        -979.2
   Worst slack to these registers      139.3      -144.6     -46.5         -979.2
   From ``issue_valid``                244.5      -144.6     114.7         -800.0
   From ``u_core_reset_sync``          550.7      -88.7      313.9         -979.2
   =================================== ========== ========== ============= =============

At placement the spare part of the worst path is the AO22 (39 ps), the
NOR2 (54 ps), the inverter with 20 loads and 7.2 fF (77 ps) and the mask
(62 ps). At global route the inverter's net spans 27 um by 36 um over eight
groups and carries 24.0 fF, and the NOR2, the inverter and the mask take
171, 244 and 207 ps::

   5    6.7  301.4  171.3 1493.6 ^ spare_186_nor2/Y (NOR2xp33_ASAP7_75t_R)
  20   24.0  296.5  243.8 1737.3 v spare_186_inv/Y (INVx1_ASAP7_75t_R)
   1    4.4  258.6  207.0 1944.3 ^ spare_187_nand2/Y (NAND2xp33_ASAP7_75t_R)

A first version that gave each group its own inverter used 25 gates and
reached -172.1 ps at placement. A third, not kept, put a buffer (an AO22 or
XOR2 of the group) ahead of each group's masks. It used 26 gates and gained
only 9 ps at global route (-791.1 ps from ``issue_valid``), because the
inverter still drives the wire to every group. The 150 ps that review case R17 keeps on
respin paths does not cover this change. The xp33 and x1 spares cannot
drive one signal to sixteen gates spread over the miss queue within the
period, so the base needs stronger cells in the two miss-queue groups,
placed at the centre of the sixteen eligibility gates, and more slack on
these three registers. Taking the credit count ahead of its reset gating
would also remove the reset path.

6 Routing
=========

Sign-off's ``frozen`` check, run alone with ``4_1_cts.odb`` as the start
and the ECO database of that stage as the result, found 0 cells added,
removed, resized or moved, and no change to ports, pins, the clock tree or
the outline. Neither database has wiring, so its M1 item says nothing yet.

The edits and the incremental global route ran on the trial's global route
in 1 min 12 s in all, with 61 nets touched and no error. That database
has no detailed wiring, so no wire was removed and nothing was
detailed-routed.

The sequence of the script was tried on the routed ORFS ``gcd`` example,
with two input pins of one NAND2 swapped. Detailed routing took 41 s on 3
threads and routed both nets, but it also rerouted six untouched nets,
among them ``clk``, ``clknet_0_clk`` and ``clknet_2_1__leaf_clk``. Both DEFs
were streamed to GDS and compared layer by layer in KLayout (an XOR of the
merged shapes)::

   M1 shapes before 2182 after 2182 xor polygons 10 xor area um2 0.001667
   V1 shapes before 7354 after 7354 xor polygons 16 xor area um2 0.005184
   M2 shapes before 1401 after 1404 xor polygons 20 xor area um2 0.062676

The ten M1 differences lie at moved VIA12 vias, whose M1 enclosure (18 nm
by 22 nm) reaches past an 18 nm pin. Four come from the two nets that were
changed and six from the clock nets. Holding every other net, as special
wiring in a scratch session from the DEF, would remove the second kind,
and its cost is not known. The first kind comes with every new V1 via on a
pin, so whether a VIA12 enclosure counts as M1 in the requirement that the
respin differs from the base only in V1 and above must be settled before
the real respin.

In this release of OpenROAD, ``detailed_route`` stops with DRT-0509 when it
is given ``-bottom_routing_layer`` or ``-top_routing_layer``. The ECO script
sets the layers with ``set_routing_layers`` only. The flow's
``detail_route.tcl`` still passes both options.

7 Not checked
=============

No routed base existed, so the ECO was not detailed-routed on this design,
and DRC, antennas, extracted timing, the GDS and the M1 comparison were
not run. The end of ``eco_issue_rule.tcl`` (detailed routing, extraction
and the views) has not run on this design, although the sign-off
configuration and the make targets for it are in place. Timing misses at
both estimates, and only the placement figures come from the flow's own
data. The bench has no check of the rule with one or two credits beyond
the ``reset_core`` count, because the entry that the head record waits on
is not visible at the ports.

8 Routed base
=============

Run respin-trial-2 applied ``eco_issue_rule.tcl`` of ``80e8572`` to
final-01, the routed and filled database of route-03, with the patched RTL
synthesized by ``make eco-issue-rule-synth``. It used 19 spare gates in 10
groups (173, 174, 191 to 195 and 213 to 215): the few-credit decode (AO22,
NOR2 and inverter) in group 213, and 16 masks 3.3 um to 24.2 um from the
gates they feed. It touched 57 nets and removed the wires of 38.

``make eco-issue-rule-rewired`` writes the rewired database ahead of
detailed routing and checks it::

   PASS  equiv        6 of 6 items passed, 64 s        (signoff, against the patched RTL)
   cones equivalent: 6 registers                       (eco_equiv.sh, patched RTL)
   cones differ: 6 registers                           (eco_equiv.sh, base RTL)

The detailed route of the rewired nets (``make eco-issue-rule``) stopped
after 7 minutes with DRT-1231 on a pin that the ECO did not touch::

   [ERROR DRT-1231] Pin u_readout.u_banks.slot_select\[138\]$_DFF_P_/SE does not have access point

The router had grown to 30 GB by then. ``flow/scripts/eco_route.tcl`` then
wrapped the route: on DRT-1231 it reads the pin from the router's log,
removes the wires of that pin's net (here the scan_en buffer net
``net4033``) and routes again, at most three times. With it the second
attempt passed that pin. Its first pass took 41 minutes at 38 GB and ended
with 204 violations, most of them shorts on M2 and M3::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing        2      0      9      0      2      0      1      0      0      0      0
   Short               26      2     32      1      9      1      7      0     12      0      4

The second pass ended with no violation, 34 minutes after the first. The
ECO database then reads, with extracted parasitics at SS::

   worst slack max -261.7
   worst slack min -72.5
   u_cache.u_missq.issue_valid$_SDFF_PN0_/QN  u_cache.u_missq.event_held$_SDFF_PN0_/D      -261.7
   u_cache.u_missq.issue_valid$_SDFF_PN0_/QN  u_cache.u_missq.issue_index[0]$_SDFF_PN0_/D  -141.8

The worst path of the routed respin is the changed issue logic, 24 ps worse
than the base's worst path and short of the 150 ps of margin that the plan
keeps on these paths. The hold figure is read with one reading of the SPEF
and is not comparable with the final stage's. The ECO's GDS, sign-off run,
DRC and [frozen] checks have not run.
