.. ===========================================================================
.. release-04.rst - make signoff of 79da2ca, continuing release-03's build
.. ===========================================================================

====================================================================
Run release-04: make signoff of ``79da2ca`` on release-03's stages
====================================================================

1 Run
=====

``79da2ca`` adds the hold swap stage (``5_4_hold``,
``flow/scripts/hold_swap.tcl`` and ``flow/hold_swap_settings.tcl``) between
the route ECO and the final stage, and takes it as ``FINAL_FROM``. It
changes no file that an earlier stage reads.

A fresh clone of ``79da2ca`` beside the locked limits took a copy of
release-03's ``build/synth`` and ``build/pnr`` up to the route ECO
(``5_3_eco.odb``) with their content stamps, so that make ran only the
stages from the hold swap on. ``make signoff SIGNOFF_ARGS="--record -j 6"``
ran at 19:03 UTC on 2026-12-22. This is therefore not a build from an empty
folder: the stages up to the route ECO are release-03's, built from an
empty folder at ``4d3b5ce``, whose files those stages read are the same in
``79da2ca``.

A first attempt, on ``94d94a4``, wrote the hold swap's database after
extraction, which rewrote the router's patches: its GDS missed 18 M2
shapes of the database, and sign-off's LVS failed on ``gds/wires``
(setup and hold passed). It was stopped, and ``79da2ca`` makes the swaps on
a fresh copy of the route ECO's database.

2 Base
======

The hold swap stage found 15 endpoints below its margins (2 ps, and 14 ps on
paths from input ports) and swapped five hold buffers from
``BUFx2_ASAP7_75t_R`` to ``HB2xp67_ASAP7_75t_R``: ``hold10356``,
``hold12406``, ``hold13828`` (on the ``scan_in[7]`` path), ``hold13859``
and ``hold14194``. The other endpoints have no hold buffer on their path
and were left as they are. The flow's worst hold went from -0.6 to +1.4 ps,
and its worst setup stayed at +12.6 ps.

``signoff run`` ended **SIGNOFF PASS** for ``elnath_tmu``: 28 checks
passed, the lock check among them, and frozen, antenna, rebuilt, levels,
faults and record not applicable.

.. table:: Base sign-off, release-04 against release-02

   ===================== ============= ==============
   Item                  release-02    release-04
   ===================== ============= ==============
   setup at SS           +16.3 ps      +14.6 ps
   hold, worst corner    +0.4 ps (FF)  +0.8 ps (TT)
   hold at FF            +0.4 ps       +1.0 ps
   port skew             30.4 ps       30.2 ps
   clock slew at TT      53.9 ps       51.0 ps
   IR drop, worst rail   1.15%         1.15%
   DRC, LVS, routing     clean         clean
   ===================== ============= ==============

The worst hold paths are ``l2_fill_data[231]`` into
``u_cache.u_fill.beat_data[231]`` at TT and FF, whose path has only the
port's input buffer.

Own checks (``make signoff`` goes on after sign-off): the scan shift passes
on all nine chains; the spare groups fail as before (116 spare flops alone
on their clock nets); the clock tree fails its insertion (481.3 ps against
350), register skew (222.8 ps against 60), SRAM clock order (3 of 22 SRAM
clocks not before the mean) and hold-buffer limits (1,157 at SRAM inputs,
6,911 in all), with root, ``clk_ring`` skew and SRAM setup (+64.4 ps)
passing. The respin's registers keep 45.1 ps of setup at SS at the least
(``event_held``), against 150.

The hand-off views of the base were rebuilt from this run (``make
handoff-revision REVISION=base``); their mean ``clk_core`` arrival in
functional mode is 424.5 ps at SS, 315.2 ps at TT and 254.0 ps at FF.

3 Respin
========

Both steps ran with via in pin on M1 in the router's incremental mode. The
issue rule took the same 25 spare cells (2 flops) in 17 groups as
release-02, touched 62 nets and released 55 over the used spares; its
route went to 0 markers in one attempt (528, 15, 8, 0), and its own report
read +12.8 ps of setup and +2.1 ps of hold. The status bit took 6 spare
cells (1 flop) in group 194 and routed with 0 markers in one attempt.

``signoff run`` of the respin ended **SIGNOFF OPEN** with 28 checks passed
and only ``frozen`` open, on its M1 layer: 118 VIA12 changes at pins of
rewired or rerouted nets (112 in release-02). Setup +12.8 ps at SS, hold
+1.0 ps at the worst corner and +1.3 ps at FF, port skew 30.1 ps, clock
slew 51.0 ps, IR drop 1.15%; DRC, LVS and routing clean; no cell added,
removed, resized or moved; 136 nets rerouted.

``make gds-compare`` in the clone:

.. table:: Layer comparison, base against respin (release-04)

   ============== ========= ============ ============= =========
   Layer          Stack     Base shapes  Respin shapes Differing
   ============== ========= ============ ============= =========
   M1 19/0        below V1  2,121,133    2,121,161     73
   V1 21/0        V1 and up 3,309,155    3,309,183     554
   M2 20/0        V1 and up 1,410,100    1,410,378     5,496
   V2 to M7       V1 and up                            11,887
   V7 and above   V1 and up                            0
   ============== ========= ============ ============= =========

Every other layer below V1, the pin layers and the placement of all
566,966 placed cells are equal. The comparison fails on M1, as in
release-02 (133 shapes), now with 73. ``scripts/via_overhang.py`` counts
53,593 of the respin's 276,689 VIA12 enclosures beyond the cells' M1
(53,570 of 276,661 in the base).

``make spare-map`` rewrote ``doc/spare_map.rst`` and its picture with no
change from release-02's. ``make handoff-revision`` built the views of
both revisions (section 2 for the base); the respin's mean ``clk_core``
arrival in functional mode is 424.5 ps at SS, 315.3 ps at TT and 254.0 ps
at FF.

4 Outcome
=========

The base passes sign-off. The respin passes every check but its frozen M1
layer, which stays open in ``signoff/pending``. Via in pin halved the M1
changes but does not remove them; the ways not yet tried are listed there.
