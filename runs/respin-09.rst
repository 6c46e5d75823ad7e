.. ===========================================================================
.. respin-09.rst - a trial of V1 caps in the respin's M1 hold (not kept)
.. ===========================================================================

==================================================================
Run respin-09: V1 caps in the M1 hold, issue-rule step (not kept)
==================================================================

1 Run
=====

On release-08's base (``build/pnr/6_final.odb`` and its GDS), the issue
rule's ECO step of ``make respin-gds`` ran with a changed M1 hold, on the
scripts of ``59b6c5e`` plus the trial's changes, which are not committed:

- ``scripts/m1_hold.py`` drew a 4 nm V1 band 15 to 19 nm above and below
  every M1 shape narrower than a rail (the "caps"), less whatever lies
  within 15 nm of other M1 and 20 nm of any cut, so that a new VIA12's
  enclosure must stay inside the base's M1; and it held V1 only on pins
  whose start cut stands out of the cell's M1 (8,411 of the 45,960 start
  cuts in reach), not on every pin with a cut.
- The route kept the caps where an attempt released the ring and hold
  round V1 markers, and released them only at markers that came again in
  a released place. M2 and M3 markers within 3 um of a V1 marker counted
  with it.

Why: the layer comparison of release-08's respin finds 22 differing M1
shapes, each an 18 x 11 nm piece of a VIA12 enclosure beyond a pin's end
or bar. Read against the release lists, 19 of them lie within 0.3 um of
the markers round which the hold was released, and 3 (spare outputs at
``spare_22_inv``, ``spare_203_nand2``, ``spare_21_nand2``) on pins with no
band. Three of the 22 are removals: the tie net's old via at a used spare
input's end, whose sliver went with it.

2 Result
========

.. table:: Attempts of the issue rule's step (8 threads, about 25 min each)

   ======= ============================================ ======================
   Attempt Blockages                                    Markers left
   ======= ============================================ ======================
   1       42,431 ring, 19,090 hold, 235,160 caps       23 (21 V1, 2 M3 to
                                                        the supply)
   2       183 ring and hold boxes out near 23 markers  14 (all where ring
                                                        and hold were out)
   3       185 out near 37; 379 caps out near 14        19 (1 where released)
   4       further releases                             18 (11 where released)
   ======= ============================================ ======================

The route did not converge: each attempt moved the V1 markers to other
pins of the same spare groups. Attempt 1 stopped the step by the rule then
committed (an M3 marker), so attempts 2 to 4 were run by hand with the
driver's steps. The trial also ran out of memory once (an earlier start,
killed by the kernel at 32 GB beside a ``make function`` run of 11 GB);
its peak alone was 40.0 GB.

The trial's changes were taken back; ``build/eco/respin`` was restored to
release-08's respin, whose figures the README gives.

3 Not run
=========

The status bit's step, the GDS and the layer comparison were not reached.
A full ``signoff run`` of the base and the respin on the bench of
``59b6c5e`` was started and stopped within a minute, to land the work;
``make function`` (lock, design, bench, coverage, mutants) passed on that
bench.
