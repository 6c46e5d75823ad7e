.. ===========================================================================
.. tree-01.rst - clock tree structure on the one-lane placement
.. ===========================================================================

=====================================================
Run tree-01: clock tree structure, one-lane placement
=====================================================

1 Runs
======

Each probe built the clock trees on one placed database and timed the
result with placement parasitics at SS, before any timing repair. Arrivals
are the late rising arrivals at the ``clk_core`` register clock pins, as
``flow/scripts/clock_report.tcl`` writes them. Probes A to R ran on the
one-lane placement of ``5181553`` with the tag ways two high (``fc1e6f2``),
through scratch copies of the tree stage. Probes S1 to S3 ran the tree
stage's own script up to its repair, on the placement of the RTL of
``48ea9eb``. The probe scripts are not kept; the settings they tried are
listed here.

2 Cause
=======

The stock tree of run final-01 reached its registers after 715 ps on
average. The clock path of a FIFO head register shows why: three repair
buffers from the west pin to the root (112 ps), five delay buffers of 33 ps
in series on the branch of the clock gates and seven on the register
branch, and a two-level tree of BUFx24 behind every clock-gate copy, even
one with three registers::

      57.2  169.4 ^ clkbuf_0_clk_core/Y (BUFx24_ASAP7_75t_R)
      37.3  282.7 ^ delaybuf_62_clk_core/Y (BUFx24_ASAP7_75t_R)
      ...
      42.2  590.3 ^ u_cache.u_fifo.u_head_gate.u_icg_copy2/GCLK (ICGx1_ASAP7_75t_R)
      44.5  634.7 ^ clkbuf_0_u_cache.u_fifo.head_clk_copy2/Y (BUFx24_ASAP7_75t_R)

The builder puts the SRAMs and the clock gates on a tree of their own and
balances it to the register tree with delay buffers. With the SRAM clock
pins taken off, the tree builder still made the split, and each of the
1,016 gate copies got three buffers of its own (probe A). The BUFx2
driving cell of the constraints adds 62 ps at the pin.

3 Results
=========

The table gives the register arrivals of each probe.

.. table:: Probes

   ===== ============================================== ========== ====== =========== ===========
   Probe Tree                                           Range (ps) Mean   5% to 95%   Clock
                                                                   (ps)   (ps)        buffers
   ===== ============================================== ========== ====== =========== ===========
   A     stock, SRAM pins off, copies of at most 16,    591-938    659    --          3,494
         clusters of 20 within 40 um
   B     A with ``-balance_levels``                     591-938    659    --          3,494
   D     copies of 32 as ICGx2, clusters of 30 in 50 um 595-1,052  688    --          2,285
   F     trees on the clock-pin nets only               432-747    493    452-581     445
         (``-clk_nets``), copies of 16 as ICGx2
   E     F with each gate's clock pin one level up      414-747    518    --          445
   G     F with late leaves raised and early ones       416-1,004  645    --          --
         delayed, three passes
   M     F with ``-distance_between_buffers 30``        475-907    535    --          465
   P     F with the slow-net split (60 ps, 8 loads,     432-709    491    452-554     578
         30 um)
   Q     P with clusters of 10 within 25 um             386-564    453    422-493     746
   R     P with clusters of 30 within 60 um             399-576    456    417-515     669
   S1    stage script, SRAM pins on tree nets           382-788    440    --          --
   S2    S1 with a BUFx12f for each SRAM clock pin      378-497    433    402-474     --
   S3    S2 with spare flops moved ahead of the split   382-534    439    404-494     --
   ===== ============================================== ========== ====== =========== ===========

Probes H (``-obstruction_aware``), L (``-sink_clustering_levels 2``) and N
(``-branching_point_buffers_distance 30``) gave the same tree as F. In F
the gated registers averaged 488 ps and the ungated ones 484 ps, so the
builder balances a gate copy with a leaf buffer without delay buffers. Its
tail came from third-level nets of the register tree with up to 16 leaf
buffers and edges of 400 to 490 ps, which the split cures (P), and from
gate copies whose registers were up to 95 um apart, which the copy span
limit cures. In S1 an SRAM clock pin placed on an upper net loaded it with
the macro's pin and wire and made the leaves below it 300 ps late; in S2
each SRAM has a buffer of its own.

4 Fix
=====

The tree stage now builds trees on the clock-pin nets only, splits slow
nets, gives each SRAM clock a buffer, and sizes the gates by load
(specification section 14.6). A BUFx24 driving cell on the clock pins was
tried and taken out again: sign-off's ``sdc`` check holds every input to
the specification's BUFx2. It shifts every clock arrival by the same
amount, so the probes' spread stands.

5 Not met or not checked
========================

The best probe before repair still has 152 ps of register skew (S3) and a
mean insertion of 439 ps, against 60 ps and 350 ps in the specification.
Probe G shows that moving whole leaves up the tree loads the upper nets and
makes every arrival later. The spare flops moved onto functional leaves
lengthen those leaves (S3 against S2). Hold, the FF corner and the effect on
setup after repair were not compared between probes.
