.. ===========================================================================
.. release-01.rst - make signoff from a clean checkout of e18e475
.. ===========================================================================

==================================================================
Run release-01: make signoff from a clean checkout of ``e18e475``
==================================================================

1 Run
=====

``make signoff SIGNOFF_ARGS="--record -j 6"`` ran in a fresh clone of
``e18e475`` whose ``build`` folder was a new, empty folder under
``/var/cache``: synthesis, the whole flow to GDS, ``signoff run`` of
``signoff/elnath_tmu.toml``, the project's own checks and the respin with
its own sign-off. The stages are named in the run table as below.

.. table:: Stages

   ========== ==================== ============ =============================
   Row        Stage                Finished     Figures
   ========== ==================== ============ =============================
   synth-05   synthesis            11:26        73,726 cells
   place-13   detailed placement   11:37        setup -81.4 ps
   cts-11     clock tree           12:03        setup -106.0 ps, hold +9.0 ps
   grt-06     global route         12:18        setup +3.5 ps, hold +7.8 ps,
                                                TNS 0, no overflow
   route-05   detailed route       13:33        0 violations after 6 passes,
                                                75 minutes
   final-03   fill, GDS            13:37        setup +5.7 ps, hold +1.0 ps
                                                (the flow's own report)
   signoff-04 sign-off             14:20        SIGNOFF OPEN
   ========== ==================== ============ =============================

The run started at 11:22 UTC on 2026-12-21. The flow used the tree stage
of run cts-10 (port balance, spare flops on gate leaves within 60 um).

2 Sign-off of the base (signoff-04)
===================================

``signoff run`` ended SIGNOFF OPEN: 23 checks passed, and drc, slack,
clocks and electrical failed on items that ``signoff/pending`` listed.

.. table:: Sign-off figures of final-03

   ============================= ==================================
   Item                          signoff-04
   ============================= ==================================
   setup at SS                   +18.2 ps
   hold                          -2.5 ps at FF, one endpoint
                                 (``l2_fill_data[182]`` into
                                 ``u_cache.u_fill.beat_data[182]``)
   slew                          3 pins over at SS, 2 at TT and FF,
                                 worst ``_118308_/B`` 0.329 ns
                                 against 0.32 ns
   port skew of ``clk_core``     59.9 ps at SS against 46.9 ps,
                                 12 of 561 port registers over,
                                 worst ``u_readout.u_output.samp_valid``
   clock slew at TT              54.0 ps (met)
   static IR drop                1.15% (met)
   DRC                           one V1.S.2 marker at (197.70, 159.47)
                                 um, the place of final-02's
   ============================= ==================================

Against signoff-03 (final-02) the hold miss fell from -10.4 ps on 9
endpoints to -2.5 ps on one, the port skew from 105.4 ps with 20 over to
59.9 ps with 12 over, and setup rose from +3.1 to +18.2 ps.

3 The V1 marker
===============

The marker is at the same place as final-02's. Read from ``5_2_route.odb``,
the router's VIA12 of ``clknet_leaf_255_clk_core`` stands at (197.685,
159.489) um at the right edge of the clock gate
``u_cache.u_tag.g_bank[0].u_bank.g_set[51].u_set_gate.u_icg``
(ICGx6p67DC), whose cell layout holds 19 V1 cuts and six M2 shapes of its
own. The corner-to-corner rule with M2 end-caps (V1.S.2) is not in the
router's rules, so the router does not see it, and a reroute of the net
takes the same access point. It stays in the pending row.

4 Own checks
============

- Layout (``check_layout.py``): spare groups fail with 116 faults, flops
  whose clock net clocks no other register. The tree stage counted 57
  flops alone because it takes a leaf of clock-gate copies as functional,
  which the check does not (run cts-10); final-02 had 79 faults. The other
  four items pass (spare share 2.21%, reach 14.3 um, SLVT 14.7%, keep-out).
- Clock tree (``check_clocks.py``): insertion 479.2 ps against 350, skew
  227.2 ps against 60, 3 SRAM clocks not earlier than the mean, 1,157 hold
  buffers at SRAM inputs against 200 and 6,870 in the block against 2,000;
  root, clk_ring skew and SRAM setup (+75.7 ps) pass.
- The bad-input cases of the layout and clock checks fail as they should.

5 Respin in this run
====================

The respin stage applied both changes to final-03. The issue rule used 29
spare cells (2 flops) in 17 groups, with 66 nets touched and 64 held nets
released for M2 over the used spares; the fill-error status used 6 (1 flop)
in group 194. Its sign-off figures are in the respin's record.

6 What followed
===============

The route ECO (run eco-04) took final-03's route for the hold, slew and
port-skew misses. Release-01's base is therefore not the final base.
