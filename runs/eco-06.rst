.. ===========================================================================
.. eco-06.rst - route ECO with the cells' unlisted V1 cuts as blockages
.. ===========================================================================

=====================================================================
Run eco-06: route ECO with the cells' unlisted V1 cuts as blockages
=====================================================================

1 Cause of the V1.S.2 marker
============================

Signoff-07's only DRC marker, V1.S.2 (corner-to-corner spacing of two V1
cuts with M2 end-caps, 23 nm), has the edge pair (197.694, 159.480) to
(197.704, 159.462) um. Read from final-06's database and the kit's GDS
library:

- the router's VIA12 of ``clknet_leaf_255_clk_core`` stands at (197.685,
  159.489) um, its cut from (197.676, 159.480) to (197.694, 159.498);
- the clock gate ``u_cache.u_tag.g_bank[0].u_bank.g_set[51].u_set_gate.u_icg``
  (ICGx6p67DC_ASAP7_75t_R, R0, origin (195.372, 159.300) um) has 19 V1
  cuts in its layout, of which its LEF lists 7 as obstructions. The cut at
  (2.332, 0.144) to (2.350, 0.162) um in the cell, (197.704, 159.444) to
  (197.722, 159.462) um on the die, is not among them;
- the two cuts stand 10 nm apart in x and 18 nm in y, 20.6 nm corner to
  corner. The router keeps its V1 spacing only from shapes that it sees,
  so every route since final-02 put the cut there.

The LEF obstruction nearest the VIA12, (197.604, 159.408) um, stands 54 nm
away in each direction, which is why the check of run eco-05 that read
the LEF's V1 obstructions found nothing there.

2 Change
========

``scripts/cell_cuts.py`` (KLayout) reads every cell's V1 cuts (layer
21/0) from the kit's three GDS libraries into
``build/pnr/cell_v1_cuts.tcl`` (212 cells and 389 cuts a library). Before
each detailed route of the route ECO and the respin's ECO steps,
``add_cell_cut_blockages`` (``flow/scripts/eco_route.tcl``) puts a V1
blockage over each cut of a placed cell that its LEF does not list, grown
by 9 nm on each side, so that the router's 18 nm from the blockage leaves
27 nm to the cut: the deck's 23 nm for two cuts with M2 end-caps and 27 nm
for one with and one without. On final-06's database this gave 58,881
blockages for 12 masters. The blockages are removed after the route, so
no database that the flow writes holds them.

A check on final-06 before the run: with the blockages added,
``drt::check_drc`` in a 15 um box around the marker reports a cut-spacing
marker between the obstruction and ``clknet_leaf_255_clk_core`` at
(197.694, 159.471) um, and one more, with ``clknet_leaf_254_clk_core`` at
(197.209, 158.040) um, where the grown blockage is nearer than the deck's
rules need (the deck passed it).

The detailed route stage (``5_2_route.odb``) does not add them; the route
ECO, which routes the whole design again with its guides, does.

3 Run
=====

``make route-eco`` and then ``make final`` in the main checkout on
release-01's detailed route and eco-05's repair (``5_3_eco_repair.odb``
unchanged), with the scripts of ``fdebc3b``. The route ECO ran twice:

- the first run started with ``eco_route.tcl`` setting ``cell_cut_bloat``
  without the global qualifier, which is the same variable when the file
  is sourced at the top level, as here; its result was lost when the
  stage stamp was rewritten by hand for that edit, which gave the stamp a
  later date than the database, so make ran the stage again;
- the second run, with the file of ``fdebc3b``, is eco-06.

Both routed the whole design on 8 threads with the guides of the input
database. The first run's router markers in its nine passes were 32,393,
6,797, 5,352, 254, 31, 11, 6, 6 and 0, in 45 min 45 s, at 35.1 GB at
the peak (eco-05, without the blockages: 25,035, 6,081, 4,634, 206, 11
and 0 in six passes, 45 minutes, 33.6 GB).
The second run gave the same markers pass by pass (32,393 to 0 in nine
passes, 42 min 37 s, 34.5 GB at the peak), as a route on a fixed thread
count should.

4 Final stage (final-07)
========================

``make final`` read eco-06's database::

   worst slack max 8.0   worst slack min 1.7   tns max 0.0

The project's layout checks on final-07 (``check_floorplan.py``,
``check_layout.py``) give the same results as on final-06: every check
passes but the spare groups (116 spare flops on clock nets with no other
register). The layout picture (``runs/routed.png``) made from final-07's
DEF is the same file, byte for byte, as final-06's at its resolution.

5 Sign-off (signoff-08)
=======================

``signoff run signoff/elnath_tmu.toml --out build/signoff/full --record
-j 6`` on final-07, with the pending row for DRC removed beforehand, ended::

   SIGNOFF PASS elnath_tmu: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

It took 24 minutes and recorded its figures in ``runs/signoff.csv``.

.. table:: Signoff-08 against signoff-07

   ============================= ====================== ======================
   Item                          signoff-07, final-06   signoff-08, final-07
   ============================= ====================== ======================
   setup, func, SS               +16.5 ps               +16.3 ps
   hold, func, SS / TT / FF      +11.8 / +7.8 / +1.7 ps +10.9 / +7.9 / +0.4 ps
   worst hold endpoint, FF       --                     ``scan_in[7]`` into an
                                                        SI pin of the miss
                                                        queue
   port skew, clk_core, SS       30.5 ps                30.4 ps
   clock slew, TT                53.9 ps                53.9 ps
   static IR drop, VDD / VSS     1.15% worst rail       1.04% / 1.15%
   routing                       0 markers              0 markers, 0 opens
   DRC                           1 (V1.S.2)             0, 258 rules run
   LVS                           pass                   pass, 0 of 92,472
                                                        nets open
   ============================= ====================== ======================

The hold margin at FF is 0.4 ps on a scan input, inside the flow's own
reading (+1.7 ps at the final stage); it is a pass with no margin to
spare, and the route ECO's hold margin (5 ps, 10 ps at the core-clock
inputs) did not hold it to more in sign-off's reading.

Open after signoff-08, as the project's own rows in ``signoff/pending``:
the clock tree's insertion, skew and hold-buffer limits, the 116 spare
flops on clock nets with no other register, and the respin registers'
150 ps of setup slack in the base. None of them is a sign-off check.
