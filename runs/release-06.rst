.. ===========================================================================
.. release-06.rst - hold swap at the input buffers, base and respin again
.. ===========================================================================

=====================================================================
Run release-06: input buffers in the hold swap, base and respin again
=====================================================================

1 Run
=====

``6cbfdb6`` changes only the hold swap stage (``flow/scripts/hold_swap.tcl``,
``flow/hold_swap_settings.tcl``, and its corners in ``flow/pnr.mk``):

- on a path from an input port below the stage's port margin (2 ps plus
  12 ps) with no hold buffer left to swap, the port's own input buffer
  (``input*``, ``BUFx2_ASAP7_75t_*``) takes ``HB2xp67`` of the same
  threshold voltage, under the same checks as a hold buffer: every VIA12
  that met a pin must still meet it, and the cell must keep 50 ps of setup
  slack;
- the stage times TT as well as SS and FF, since sign-off's worst hold in
  release-04 was at TT.

Cause, read in release-05's respin: its hold miss at TT (-0.555 ps on
``l2_fill_data[231]``) came from the port's reference register. Sign-off's
SDC helper refers each input delay to the clock pin of the register nearest
the mean arrival at every corner (``at_mean_arrival``); the respin's
rerouted clock leaves changed that register from
``u_cache.u_missq.g_entry[1].last_q[1]`` (303.4 ps at TT) to
``u_cache.u_tag.g_bank[0].u_bank.g_set[54].set_last_q[4]`` (302.0 ps). The
path itself, its capture clock and its nets were unchanged. In the base
that path had only its input buffer (``input147``) and +0.84 ps at TT, and
a respin may not resize a cell, so the margin had to come from the base.

The run continued release-04's build (the same machine, build folder and
content stamps): the stamps found every stage up to the route ECO
unchanged, so ``make build/pnr/6_final.gds`` at 02:53 UTC on 2026-12-23 ran
only the hold swap and final stages. ``make respin-gds`` then ran both
ECO steps from the new base (03:04 to 05:39 UTC), followed by
``signoff run signoff/elnath_tmu.toml --record -j 4`` for the base and
``make respin-signoff`` for the respin, the project's own checks, ``make
gds-compare``, ``make via-overhang``, ``make spare-map`` and ``make
handoff-revision`` for both revisions. This is not a ``make signoff`` from
an empty folder: the stages up to the route ECO are release-03's, built from
an empty folder at ``4d3b5ce``, whose files those stages read are the same
in ``6cbfdb6``.

A first base sign-off, started beside the respin's first route, was
stopped after 9 minutes: with the router at 37 GB the machine had 9 GB
left. It ran again once the respin's routes were done.

2 Base
======

The hold swap found the same 15 endpoints below its margins as in
release-04 and made 11 swaps: the five hold buffers of release-04 and six
input buffers (``BUFx2_ASAP7_75t_L`` to ``HB2xp67_ASAP7_75t_L``):

.. table:: Input buffers swapped by the hold swap (flow timing, no OCV)

   ============ ================================= =====================
   Buffer       Endpoint                          Hold at A (ps)
   ============ ================================= =====================
   ``input147`` ``u_cache.u_fill.beat_data[231]`` 13.3 to 24.6
   ``input278`` ``u_ring.frame_addr[7]``          11.2 to 32.1
   ``input272`` ``u_ring.frame_addr[1]``          11.4 to 33.1
   ``input273`` ``u_ring.frame_addr[2]``          12.6 to 35.2
   ``input276`` ``u_ring.frame_data[21]``         12.7 to 35.1
   ``input277`` ``u_ring.frame_addr[6]``          12.7 to 33.7
   ============ ================================= =====================

Two register-to-register endpoints (``u_cache.u_tag.pass[74]`` and
``forward_line_equal``) stay below the 2 ps margin with no hold buffer on
their paths, as in release-04. The flow's worst setup stayed at +12.6 ps
and its worst hold at +1.4 ps.

``signoff run`` ended **SIGNOFF PASS** for ``elnath_tmu``: 28 checks passed,
the lock check among them; frozen, antenna, rebuilt, levels, faults and
record not applicable.

.. table:: Base sign-off, release-06 against release-04

   ============================ ====================== ========================
   Item                         release-04             release-06
   ============================ ====================== ========================
   setup at SS                  +14.6 ps               +14.6 ps
   hold at SS, TT, FF           +5.6, +0.8, +1.0 ps    +17.0, +11.4, +1.4 ps
   ``l2_fill_data[231]`` at TT  +0.84 ps               +16.7 ps
   worst input-port hold at TT  +0.84 ps               +15.2 ps
   port skew                    30.2 ps                30.2 ps
   clock slew at TT             51.0 ps                51.0 ps
   IR drop, worst rail          1.15%                  1.15%
   DRC, LVS, routing            clean                  clean
   ============================ ====================== ========================

The worst hold is now a register-to-register path at FF
(``u_cache.u_tag.skid[74]`` to ``pass[74]``, +1.4 ps), which no port
reference moves. The project's own checks read as in release-04:
``check_floorplan.py`` 7 of 7; ``check_layout.py`` 4 of 5 (116 spare flops
on clock nets with no other register); ``check_clocks.py`` 4 of 9 (mean
insertion 481.3 ps, ``clk_core`` skew 222.8 ps, 3 SRAM clocks not earlier
than the mean, 1,157 and 6,911 hold buffers); ``scan_shift.sh`` SCAN SHIFT
PASS on all 9 chains of the routed netlist; the bad inputs of the layout,
clock, scan, floorplan and four-state checks each failed as they must, and
the reset check passed. The base's hand-off views were rebuilt; their mean
``clk_core`` arrival in functional mode is 424.5 ps at SS, 315.2 ps at TT
and 254.0 ps at FF, as in release-04.

3 Respin
========

Both steps took the same spare cells as before: the issue rule 25 (2
flops) in 17 groups, touching 62 nets and releasing 55; the status bit 6
(1 flop) in group 194, touching 12 nets and releasing 5. The route attempts
repeated release-05's: the issue rule 35 V1 markers, then 1, then 0
(03:04 to 04:25 UTC); the status bit DRT-1231 at
``u_ring.write_data[12]``'s SE pin, then 8 V1 markers, then 0 (04:25 to
05:39 UTC). The step reports read +11.7 ps of setup and +15.0 ps of hold
(flow timing, no OCV).

``make respin-signoff`` (``signoff run signoff/elnath_tmu_respin.toml
--record``) ended **SIGNOFF OPEN** for ``elnath_tmu-respin``: 28 checks
passed (equiv, LVS, DRC, routing, slack, clocks, IR 1.04% and 1.15%, port
skew 30.1 ps, clock slew 51.0 ps among them), and ``frozen`` is open on its
M1 layer alone, with the same 72 VIA12 changes as release-05 (ports, clock
tree, placement, base layers, pins, pin order and outline: 0 changes).
Setup is +11.7 ps at SS; hold is +17.0 ps at SS, +11.4 ps at TT and +1.4 ps
at FF (the base's register path). The port's reference register changed as
in release-05 (to ``...g_set[54].set_last_q[4]``), but
``l2_fill_data[231]`` keeps +15.3 ps at TT, and the worst input-port hold at
TT is +13.9 ps (``sc_frag_tag[9]``).

A first respin sign-off ran beside the base's with release-05's two hold
rows still in ``signoff/pending``, and ended SIGNOFF FAIL on them alone
("nothing fails under the pending row ...: remove the row"). The rows were
taken out, and the run above is the second, with the full configuration.

``make gds-compare`` gave the same table as release-05:

.. table:: Layer comparison, base against respin (release-06)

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
566,966 placed cells are equal; the comparison fails on M1 with 38 shapes.
``make via-overhang`` counts 53,570 of the base's 276,661 VIA12 enclosures
beyond the cells' M1 and 53,592 of the respin's 276,687. ``make
spare-map`` rewrote ``doc/spare_map.rst`` and its picture unchanged. The
respin's hand-off views were rebuilt (``make handoff-revision
REVISION=respin``).

4 Outcome
=========

The base passes sign-off again, with the hold swap now mending input-port
paths that have no hold buffer (+16.7 ps at TT where release-04 had
+0.84 ps). The respin passes every sign-off check but its frozen M1 layer:
its hold miss of release-05 is gone, and it is not signed off until M1 is
identical. Not yet tried there: keeping the M1 band where the V1 hold is
released, and V1 end caps on pins without a cut. A new VIA12 on each used
spare cell's output pin is a V1 cut that the requirements allow; sign-off
counts it on M1, so once the M1 mask is identical that remainder is a tool
item.

5 Excerpts
==========

Hold swap report (``build/pnr/reports/5_4_hold.rpt``), first and last
lines::

   before: worst hold slack -0.6 ps, worst setup slack 12.6 ps
   round 1: 15 endpoints below 2.0 ps of hold slack (from input ports: below 14.0 ps)
   round 1: input147 BUFx2_ASAP7_75t_L -> HB2xp67_ASAP7_75t_L on the path from an input port to u_cache.u_fill.beat_data[231]$_DFF_P_/D, hold at A 13.3 -> 24.6 ps, setup at Y 197.8 ps
   round 2: 2 endpoints below 2.0 ps of hold slack (from input ports: below 14.0 ps)
   after: 11 cells swapped, worst hold slack 1.4 ps, worst setup slack 12.6 ps

Sign-off verdicts::

   SIGNOFF PASS elnath_tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN elnath_tmu-respin (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Respin, frozen check::

   layer/M1 fail 72 changes: _000398_ (VIA12 new at 202.545 153.171), _000436_ (VIA12 new at 251.397 129.213), ...
   ports, clock_tree, placement, base_layers, pins, pin_order, outline: pass, 0 changes

CI (``.ci/run``) passed in a fresh clone of ``be81033`` with an empty HOME
and only the system's directories on PATH, in 12 min 22 s.
