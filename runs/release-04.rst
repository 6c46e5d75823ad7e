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

To be added when the respin's steps and sign-off have run.
