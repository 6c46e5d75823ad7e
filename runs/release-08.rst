.. ===========================================================================
.. release-08.rst - timing ECO on release-07's base, respin on the new base
.. ===========================================================================

==================================================================
Run release-08: timing ECO on the base, respin on the new base
==================================================================

1 Run
=====

Release-07 laid out the base of the mended RTL (``f7a5c8e``) and its
shift-mode constraints and ended SIGNOFF FAIL on setup (-13.6 ps at SS into
``u_cache.u_missq.event_held``), hold (-2.9 ps at FF on the scan link into
``spare_236_flop0/SI``) and the slew of the ``scan_en`` tree (100 pins over
0.32 ns, worst 0.377 ns). This run adds a stage between the hold swap and
the final stage, ``5_5_timing`` (``make timing-eco``), and runs it and the
final stage in release-07's build folder, whose stages up to the hold swap
(``5_4_hold.odb``) are release-07's and were not run again. The respin was
then built on the new base from its patched RTL.

The stage, in ``flow/scripts/timing_eco.tcl``, ``extract_hold.tcl`` and
``setup_swap.tcl`` (settings in ``flow/timing_eco_settings.tcl``):

1. extracts the hold swap's database in a session of its own;
2. reads it with that SPEF and the flow SDC (``scan_en`` free) at SS and
   FF, and in an incremental global route runs ``repair_design`` (10%
   slew and capacitance margins), ``repair_timing -setup`` (5 ps margin) and
   ``repair_timing -hold`` (4 ps margin, 10 ps more at the core-clock input
   ports), legalizes the new and resized cells with all others locked, and
   finds the router's pin access with every wire detached;
3. routes the changed nets with the respin's incremental route driver
   (``eco_route_incr.sh``), without the M1 hold (``ECO_M1_HOLD=0``);
4. swaps SLVT masters of the same outline onto the worst paths of the
   endpoints still under 3 ps of setup slack, without new wires.

2 Base
======

The first trial extracted and wrote its database in one session and met
3.6 million router violations in the first pass before the router stopped
(``checkConnectivity break, net l2_fill_data[101]``): extraction rewrites
the router's patches, as record eco-01 found for the route ECO. With the
extraction in a session of its own (``854a5a4``) the route ran normally.

.. table:: Timing ECO (flow readings, SS and FF, no OCV)

   ============================== ============ =========== ===========
   Step                           Setup (ps)   Hold (ps)   TNS (ps)
   ============================== ============ =========== ===========
   hold swap's database           -13.6        -2.9        -40.4
   after the repair, unrouted     -0.6         +4.2        -0.6
   after the route (SS only)      -13.0        +17.3       -57.6
   after the setup swap (final)   -1.9         +3.8        -2.4
   ============================== ============ =========== ===========

The repair found 24 nets over the slew limit and buffered each (24
buffers, one cell resized), resized 12 cells for setup (10 up, 2 Vt) and
added 20 hold buffers: 53 cells legalized and 110 nets routed again. The
router's pin access left one pin without an access point in the first
attempt (DRT-1231 at ``u_cache.u_tag.skid[692]$_DFF_P_/SE``, whose net
then lost its wires); the second attempt routed 111 nets to 0 violations
in six passes (917, 53, 8, 1, 1, 0), in 21 min at 34.6 GB at the peak on 8
threads.

After the route the flow read -7.3 ps into ``event_held`` at SS, whose path
has SLVT cells but for its two registers. The setup swap made three swaps:
``event_held`` itself (-7.3 to +4.4 ps), ``load_slew6198`` on the fill
port's enable (+2.4 to +20.6 ps) and the register ``texel_way[84]`` (+2.9
to +11.0 ps), each keeping at least 10 ps of hold at its output. The first
version of the swap found no instance whose name holds a bus bit and
skipped it silently; ``d3cfec5`` escapes the name and stops on an instance
that it cannot find, and the stage was run again. The -1.9 ps left in the
flow's reading are on two enables of the fill port's clock gate
(``l2_fill_valid`` to ``u_icg_copy21/ENA`` and ``u_icg_copy3/ENA``), which
sign-off read 13.4 ps better than the flow on all three such paths of
release-07; sign-off's reading is below.

3 Base sign-off
===============

``signoff run signoff/elnath_tmu.toml -j 8 --record`` on the stages of
``d3cfec5`` ended **SIGNOFF PASS** for ``elnath_tmu``: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record do not apply. A first
run was stopped after its slack and electrical checks had passed and
failed only on the three pending rows of release-07, which no longer had
anything under them; the rows were removed and the run started again.

.. table:: Base sign-off, release-08 against release-07

   ============================ ================ ================
   Item                         release-07       release-08
   ============================ ================ ================
   setup at SS (func)           -13.6 ps         +3.2 ps
   setup at SS (shift)          +538.8 ps        +538.9 ps
   setup at TT, FF (func)       --               +93.0, +138.2 ps
   hold at SS, TT, FF           +6.9, +8.6,      +6.4, +12.9,
                                -2.9 ps          +3.8 ps
   worst slew (SS)              0.377 ns, 100    0.3055 ns, 0
                                pins over        pins over
   timed endpoints              73,794           73,794
   port skew, ``clk_core``      32.3 ps          32.3 ps
   clock slew at TT             47.4 ps          47.4 ps
   IR drop, VDD and VSS         0.98%, 1.22%     0.98%, 1.22%
   DRC, LVS, routing            clean            clean
   placed cells                 --               90,345
   mutants (all, control)       28 of 30, 19     28 of 30, 19
                                of 20            of 20
   ============================ ================ ================

The worst setup path at SS is ``g_entry[5].way_q[0]`` to
``texel_way[40]``; the worst hold at FF is the same in both modes.

4 Own checks
============

``check_floorplan.py`` passed 7 of 7 and ``check_layout.py`` 4 of 5 (113
spare flops on clock nets with no other register, as before).
``check_clocks.py`` gave insertion 478.2 ps, ``clk_core`` skew 180.5 ps, 3
SRAM clocks not earlier than the register mean, SRAM setup 6.1 ps, 276 hold
buffers at SRAM inputs and 5,785 in the block (all failing, as in
release-07), with the root and ``clk_ring`` skew passing. ``scan_shift.sh``
passed on all 9 chains of the routed netlist. The bad inputs of the layout,
clock, scan and floorplan checks failed as they must, and the reset check
and the four-state run passed.

5 Respin
========

The respin was built with ``make respin`` on the base that passed ``signoff run``, from the
patched RTL and its netlist of release-07's build. The issue rule's step
ran its session on the base (21 spare cells, 2 flops, in 10 groups; 67
nets touched, 39 more released for M2 over the used spares) and routed in
the incremental mode under the M1 hold:

.. table:: Issue rule's route attempts (router violations by pass)

   ======= ==================================== =========================
   Attempt Passes                               End
   ======= ==================================== =========================
   --      stopped in its first pass            killed for memory: the
                                                base's sign-off ran beside
                                                it (13 GB and 35 GB)
   1       717, 205, 152, 111, 71, 51           50 V1 markers and one M2
                                                short on three of them
   2       637, 113, 60, 8, 4, 3                3 V1 markers
   3       626, 100, 55, 8, 0                   routed
   ======= ==================================== =========================

Each attempt took about 25 minutes at up to 37.7 GB on 8 threads. The
driver of ``d3cfec5`` released the M1 hold only round markers that were
all on V1, so it stopped after attempt 1; ``544ba22`` counts M2 markers that
overlap a V1 marker with them. Attempts 2 and 3 were run by hand with the
driver's steps (the markers of the attempt before added to
``6_access.hold_release``, ``eco_route_incr.tcl`` run again), in the
driver's order, since the driver empties the release lists when it starts.

That change to ``eco_route_incr.tcl`` is also an input of the base's timing
ECO stage, so the next ``make respin`` started to run the base's timing ECO
again and removed its database (``5_5_timing.odb``) before it was stopped.
The base's final views were kept, and the status bit's step ran with
``ECO_BASE_ODB`` and ``ECO_FROZEN_GDS`` given as absolute paths, which no
rule of the flow rebuilds. The changed part of ``eco_route_incr.tcl`` runs
only under the M1 hold, which the timing ECO turns off, but the base of this
record was made with ``d3cfec5``'s copy of it.

The status bit's step took 6 spare cells (1 flop) in one group, touched 12
nets and released 9 for M2 over its spares (the clock leaf
``clknet_leaf_120_clk_core_regs`` among them); its first attempt left 6 V1
markers under the hold (131, 25, 23, 8, 8, 6) and its second routed to 0
(115, 21, 9, 0), each in about 24 minutes at up to 36.0 GB. No cell was
added, moved or resized. ``make respin`` then wrote the GDS and ran
``signoff run signoff/elnath_tmu_respin.toml --only equiv,frozen``:
equivalence passed (13,221 registers' next states and 132 outputs proved
equal to the patched RTL's netlist), and frozen stood open on M1 alone
with 63 changes, each a VIA12 new or gone at a pin.

.. table:: Layer comparison of the base and the respin (``make gds-compare``)

   ============ ========== =========== =========== ==========
   Layer        Stack      Base        Respin      Differing
   ============ ========== =========== =========== ==========
   M1 19/0      below V1   2,131,929   2,131,954   22 (fails)
   V1 21/0      V1 and up  3,310,172   3,310,197   207
   M2 20/0      V1 and up  1,396,663   1,396,918   3,972
   V2 to M7     V1 and up                          8,769
   V7 and up    V1 and up                          0
   ============ ========== =========== =========== ==========

Every other layer below V1 and the placement of all 578,810 cells are
equal. The 22 M1 shapes were counted and not classified in this run.
``make via-overhang`` counts 53,237 of 272,620 VIA12 enclosures beyond the
cells' M1 in the base and 53,253 of 272,645 in the respin. ``make
spare-map`` wrote ``doc/spare_map.rst`` and its picture from this base and
respin (27 spare cells used of 1,968). The respin's hand-off views were
rebuilt; its mean ``clk_core`` arrival is the base's within 0.1 ps at each
corner.

6 Respin sign-off
=================

The first ``signoff run signoff/elnath_tmu_respin.toml -j 8 --record``
ended **SIGNOFF FAIL**: 27 checks passed, frozen stood open on M1, and
crossings failed, because the respin's configuration still listed the
reset pins for functional mode only, which the base's had been changed
from in release-07:

.. code-block:: text

   fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
        u_core_reset_sync.stage1 (clk_core), rst_ring_n (asynchronous) to u_ring_reset_sync.stage1 (clk_ring)

Its timing: setup +3.0 ps at SS (``texel_way[40]``, as in the base), hold
+6.5, +13.6 and +3.7 ps at SS, TT and FF (the FF path into
``u_cache.u_missq.g_entry[14].older_q[6]/SI``), shift-mode setup +539.3 ps;
IR, DRC, LVS, routing, gate-level runs and mutants passed. The entry now
names both modes, as the base's does, and the run was made again.

The second run (``-j 12 --record``, with the entry for both modes) ended
**SIGNOFF OPEN** for ``elnath_tmu-respin``: 28 checks passed, crossings
among them (7 of 7), and frozen stands open on M1 alone under its pending
row (63 changes). Its timing equals the first run's. The respin rows of
``runs/signoff.csv`` are this run's.

7 Not run
=========

No ``make signoff`` of the final commit has run: the base's stages up to
the hold swap are release-07's, the timing ECO's setup swap was run by
hand with the stage's command after a fix to its script (the stage's
content stamp renewed, so that its repair and route did not run a third
time), and two of the issue rule's route attempts were run by hand as the
driver makes them. The 22 differing M1 shapes were not classified. CI
(``.ci/run``) ran in a fresh clone of ``92e67ae`` with an empty HOME and
the system's PATH, to its last target with no error, in 14 min.
