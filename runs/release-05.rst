.. ===========================================================================
.. release-05.rst - the respin again with the base's M1 held, on release-04's base
.. ===========================================================================

==================================================================
Run release-05: the respin with the base's M1 held (``c3de9cc``)
==================================================================

1 Run
=====

``c3de9cc`` changes only the respin's route: ``scripts/m1_hold.py``,
``flow/scripts/m1_hold.tcl``, ``flow/scripts/eco_route_incr.tcl`` and
``.sh``, ``flow/respin_settings.tcl`` (``respin_m1_hold 1``,
``respin_m1_hold_passes 5``) and ``flow/eco.mk``. No file that a base stage
reads changed, so the base is release-04's: its stages were not run again
(the content stamps found them unchanged), and its sign-off of release-04
(SIGNOFF PASS, 28 checks with the lock) stands for the same database.

``make respin-gds`` ran in the release-04 build from 23:28 UTC on
2026-12-22 (both ECO steps from the base's ``6_final.odb``), then
``make respin-signoff SIGNOFF_ARGS="--record -j 6"``, ``make gds-compare``,
``make via-overhang`` and ``make handoff-revision REVISION=respin``. This
is not a ``make signoff`` from an empty folder.

2 What the M1 hold does
=======================

Read from release-04's layer comparison: all 73 differing M1 shapes were
VIA12 enclosures, 18 x 11 nm each, standing beyond the end of a cell's M1
pin: 25 where a base via was gone, 48 where a new one stood, on 118 nets
whose VIA12 set changed (71 with changed pins, 47 rerouted at markers).
The router lands a via with its centre on a pin's end, half of its 22 nm
enclosure beyond it, and a rerouted pin took another of its access points
than the base's route had.

For each step's route, ``scripts/m1_hold.py`` writes two sets of
blockages inside windows round the nets to be routed (their pins' box
grown by 2 um), from the frozen base's GDS and the step's start DEF:

- an M1 band 32 to 34 nm beyond the base's M1 (cells' M1 with the base's
  VIA12 enclosures), clear by 32 nm of all of it, so that an enclosure
  standing out by 2 nm or more meets M1's end-of-line keep-out (31 nm);
  a first try with the band at 20 nm lay inside the keep-out of 3,336
  base pin ends (router pass 0);
- V1 over every pin that carries a cut in the start database, less each
  such cut grown by 20 nm, so that a rerouted pin can keep its V1 spacing
  only on a cut that already stands there.

Where the router is left with V1 markers only, ``eco_route_incr.sh``
starts the route again with the hold left out within 0.3 um of them
(``6_access.hold_release``). In this run the release also took out the
M1 band there. ``make m1-hold-case`` runs the script on a drawn case
(``tests/cases/m1_hold``) and on a window file with a short line, which
must stop it; CI runs it.

3 Respin
========

Both steps took the same spare cells as release-04: the issue rule 25
(2 flops) in 17 groups, touching 62 nets and releasing 55 over the used
spares; the status bit 6 (1 flop) in group 194, touching 12 nets and
releasing 5 (``clknet_leaf_135_clk_core_regs`` among them).

.. table:: Route attempts (``eco_route_incr.sh``, 5 router passes each)

   ============ ======= =============================================== ==========
   Step         Attempt End                                             Hold left
                                                                        out near
   ============ ======= =============================================== ==========
   issue rule   1       35 markers, all V1 shorts under the hold        0
   issue rule   2       1 V1 marker                                     35 markers
   issue rule   3       0 markers (930, 114, 12, 2, 0 ... by pass)      36 markers
   status bit   1       DRT-1231 at ``u_ring.write_data[12]`` SE pin    0
   status bit   2       8 V1 markers                                    0
   status bit   3       0 markers                                       8 markers
   ============ ======= =============================================== ==========

The issue-rule step ran from 23:28 to 00:39 UTC (1 h 11 min with pin
access), and the status bit from 00:39 to 01:50 UTC. The step reports read +11.7 ps
of setup and +2.1 ps of hold.

``signoff run`` of the respin (``make respin-signoff SIGNOFF_ARGS="--record
-j 6"``) ended **SIGNOFF FAIL**: 27 checks passed (equiv, LVS, DRC,
routing, IR 1.04% / 1.15%, port skew 30.1 ps, clock slew 51.0 ps among
them), ``frozen`` open on its M1 layer with 72 VIA12 changes (118 in
release-04), and ``slack`` failed on hold at TT by 0.555 ps, in both modes,
on ``l2_fill_data[231]`` into ``u_cache.u_fill.beat_data[231]``. Setup
+11.7 ps at SS, hold +4.5 ps at SS and +1.3 ps at FF; no cell added,
removed, resized or moved; 150 nets rerouted.

The hold miss was read from the timing reports of both runs: the data path
(port, ``input147``, net ``net147``) and the capture clock path are the
same to the 0.1 ps, and neither ``net147`` nor the capture clock's nets
changed. The port's input delay is referred to the clock pin of the
register nearest the mean arrival at every corner (``at_mean_arrival`` of
sign-off's SDC helper). With the rerouted nets (five clock leaves among the
150) that register changed, from ``u_cache.u_missq.g_entry[1].last_q[1]``
at 303.4 ps at TT in the base to
``u_cache.u_tag.g_bank[0].u_bank.g_set[54].set_last_q[4]`` at 302.0 ps,
and the base keeps only +0.8 ps on that path, which has no hold buffer.
(This paragraph first said that the reference was the earliest register
clock; the two runs' effective SDCs show the change of register.) A respin may not add or resize a
cell, so the margin has to come from the base. Both items are in
``signoff/pending``; section 4 gives the verdict with them.

``make gds-compare``:

.. table:: Layer comparison, base against respin (release-05)

   ============== ========= ============ ============= =========
   Layer          Stack     Base shapes  Respin shapes Differing
   ============== ========= ============ ============= =========
   M1 19/0        below V1  2,121,133    2,121,159     38
   V1 21/0        V1 and up 3,309,155    3,309,181     190
   M2 20/0        V1 and up 1,410,100    1,410,253     5,402
   V2 to M7       V1 and up                            11,022
   V7 and above   V1 and up                            0
   ============== ========= ============ ============= =========

Every other layer below V1, the pin layers and the placement of all
566,966 placed cells are equal. The comparison fails on M1 with 38
shapes (73 in release-04). A reading of the two DEFs with the cells' M1
(not a project check) found the VIA12 set changed at 82 places gone and
108 new (263 and 291 in release-04), and every differing M1 piece a new
enclosure 11 nm beyond a pin's end: none where a base via had stood. 24
of the 30 merged pieces lie within 0.3 um of a marker where the hold, and
with it the M1 band, was left out; 6 are on spare output pins (no old
cut, so no V1 hold) whose end lies within 64 nm of other M1, where the
band does not fit.

The hand-off views of the respin were rebuilt (``make handoff-revision
REVISION=respin``); its mean ``clk_core`` arrival in functional mode is
424.5 ps at SS, 315.3 ps at TT and 254.0 ps at FF, as in release-04. The
spare map does not change (same spare cells).

4 Outcome
=========

The M1 hold took the M1 differences from 73 to 38 shapes and sign-off's
VIA12 count from 118 to 72, but the respin now misses hold at TT by
0.555 ps on a port path that the base leaves with 0.8 ps, so it is not
signed off. Next: keep the M1 band where the V1 hold is released, add V1
end caps on pins without a cut, and give the base's input-port paths
without hold buffers the hold swap's port margin. A new VIA12 on each used
spare cell's output pin is a V1 cut that the requirements allow; sign-off
counts it on M1, so once the M1 mask is identical that remainder is a tool
item.

With the two hold rows and the new M1 row in ``signoff/pending``,
``signoff run signoff/elnath_tmu_respin.toml --only slack,frozen`` (own
``--out``) read both checks as open (SIGNOFF PARTIAL, since it ran two
groups): every other check of the full run above passed, so the respin's
verdict with these rows is SIGNOFF OPEN, not a pass.
