.. ===========================================================================
.. ir-01.rst - static drop over the tag ways
.. ===========================================================================

===============================================
Run ir-01: static drop over the tag ways
===============================================

1 Failure
=========

Clean-01's sign-off run failed its static IR check on both rails, at the
north tag ways::

   drop/VDD  fail  2.6367 % (at most 2), 18.5 mV at
             u_cache.u_tag.g_bank[1].u_bank.g_way[0].u_way.u_macro (147.391, 175.92)
   drop/VSS  fail  2.4741 % (at most 2), 17.3 mV at
             u_cache.u_tag.g_bank[1].u_bank.g_way[3].u_way.u_macro (147.391, 156.096)
   note: static, with ideal supplies: VDD over its 25 pin shapes on M9

Sign-off takes the power at TT (0.7 V, so 2% is 14.0 mV) and feeds each net
over its M9 pins, the full-height straps at a 10.8 um pitch. Its grid check
passed, so nothing was cut off.

2 Cause
=======

The tag ways draw far more than the grid was sized for. The power run gave
136.9 mW, 108.8 mW of it in the SRAMs, because sign-off adds the limits'
SRAM figure to each macro's Liberty power on the workload. A tag way then
takes 3.8 mW (0.8 mW plus 3.0 mW of Liberty power) on 14.63 x 6.0 um, or
62 uA/um2 at 0.7 V. A data bank takes 7.2 uA/um2 and the logic about
1.2 uA/um2. The grid comment had planned for 0.8 mW a way.

The current file of sign-off's solve shows the path into the worst way.
The solver puts a macro's current on each M4 supply pin at the macro's
centre, so it spreads along the M4 pins to the nearest M5 straps. Over a
6.0 um way the core grid leaves one M6 strap of each net (5.4 um pitch),
and the way's seven M5 straps of each net meet it once each. One or two M7
straps of each net cross a 14.63 um column, and the VDD M8 strap nearest
the top way runs below it, so that way's M6 strap is fed 3.5 um down one M7
strap. The largest currents in this path::

   M7,148.8800,171.2600,M7,148.8800,174.7770,2.983e-03
   M6,148.8800,174.7770,M7,148.8800,174.7770,2.983e-03
   M5,147.9360,174.7680,M6,147.9360,174.7770,1.579e-03
   M4,147.3910,174.7680,M4,147.9360,174.7680,7.631e-04

About 3 mA climbs 3.5 um of one 0.544 um M7 strap, 1.6 mA goes through one
two-cut V5 array, and each way's current crowds into the two M5 straps next
to its centre. The rails, the straps over the banks and the M8 to M9 mesh
are not the cause.

3 Stand-in for the check
========================

A full route takes about two hours, so each grid was judged on clean-01's
routed database with its power grid replaced:

1. ``6_final.odb`` with every VDD and VSS special wire and M9 pin deleted,
   written as a floorplan database;
2. the trial ``pdn.tcl`` on that database (cells and signal wires stay as
   routed);
3. ``analyze_power_grid`` on each net in a session of its own, with each
   instance's power from the sign-off run's ``power/instances.tsv`` plus
   the limits' SRAM figure, the supply at 0.7 V, layer resistances as
   sign-off sets them (M1 1.268, M2 0.832, M4 0.487, M5 0.463, M6 0.38, M7
   to M9 0.401 ohm a square, V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2,
   V8 6.3 ohm a cut), and the new M9 pins as the only sources.

On the unchanged grid this gave 2.64% and 2.47%, 18.5 and 17.3 mV at the
same two ways, equal to sign-off's figures. Each session took about
1.5 min and 2.9 GB on 4 threads. ``make pdn`` on clean-01's netlist with
the committed script builds the same number of shapes and vias on every
layer as the stand-in's grid.

4 Fix
=====

The committed grid (``3328ad1``) changes three rules in ``pdn.tcl``:

- The tag grid's M5 straps are 0.216 um wide at a 1.08 um pitch (were
  0.12 um at 2.16 um), 13 or 14 of each net over a way.
- The tag grid has M7 straps of 0.544 um at a 2.7 um pitch, joined to the
  core M6 below and the core M8 above. They take the place of the core M7
  over the ways.
- The core M8 pitch is 5.4 um (was 10.8 um), with 1.1 um between the
  straps. Every window of 6.0 um then holds a whole M8 strap of each net,
  so each way reaches M8 through its own M7 straps wherever the floorplan
  puts it. M8 carries no signals.

M9, the block's pins, keeps its 10.8 um pitch. The script stops when the M8
pitch exceeds the tag way's height from its LEF, since a way without M8 of
both nets above it is fed only sideways through M6. Set to 10.8 um, it
stopped with ``M8 pitch 10.80 um exceeds the tag way height of 6.00 um``.

5 Trials
========

The table gives the stand-in's figures for each grid. "Tag ways" is the
worst drop at a tag way's pin on each net.

.. table:: Static drop on clean-01's placement

   ============================================ ========= ========= ============
   Grid                                         VDD       VSS       Tag ways
                                                                    (VDD / VSS)
   ============================================ ========= ========= ============
   clean-01 (sign-off's own check)              2.64%     2.47%     18.5 / 17.3
   clean-01, stand-in                           2.64%     2.47%     18.5 / 17.3
   tag M6 at 1.5 um                             3.02%     1.80%     --
   tag M6 and M7, M8 at 10.8 um                 way 0 cut off       --
   tag M5 at 1.08 um                            2.19%     --        --
   M8 and M9 at 5.4 um                          2.01%     --        14.1 / --
   M8 and M9 at 5.4 um, tag M5 at 1.08 um       1.72%     2.05%     10.8 / 10.1
   as above, tag M7 at 2.7 um                   1.72%     1.80%     4.7 / 5.1
   tag M7 at 2.7 um, M8 at 10.8 um              10.17%    5.59%     --
   committed: M8 at 5.4 um, tag M5 and M7       1.71%     1.82%     5.4 / 5.6
   committed, with the old tag M5               1.71%     1.83%     9.4 / 8.9
   committed with M9 at 5.4 um, core M5 at 2.7  1.06%     0.79%     4.7 / 5.1
   ============================================ ========= ========= ============

Tag M6 straps take the core M6 off the tag columns and their halos, which
made VDD worse. The tag M7 straps take the core M7 off the ways, so without
an M8 strap of each net over every way they leave it fed through M6 alone.

6 Peaks that remain
===================

With the committed grid the tag ways drop 5.6 mV at most, and the worst
points are two rail stubs beside macro halos::

   VDD  clkbuf_leaf_277_clk_core  (183.654, 1.35)   0.688017 V  12.0 mV
   VSS  delaybuf_77_clk_core      (132.948, 172.80) 0.012713 V  12.7 mV

Rows end 2 um from a macro, and the last core M5 strap can stand up to
5.4 um before the row end. The M1 and M2 rails (about 28 ohm/um together)
then feed a strong clock buffer at the end from one side: a BUFx8 of
63 uW at the south edge beside bank 5, and two BUFx24 of 12 and 52 uW in
the tag channel. These stubs were already there (12.1 and 16.4 mV on
clean-01) and depend on where placement puts such cells. Core M5 at a
2.7 um pitch brought both below 5.5 mV (last row of the table), but it
doubles the M5 straps and their M2 to M5 via stacks, which block M3 and M4,
also in the bank channels whose vertical tracks the floorplan counts on.
It is not in the committed grid.

7 Not checked
=============

- The static drop after a route on the new grid. The one-lane netlist on
  the smaller die will place cells, and so the rail stubs of section 6,
  elsewhere, and its logic power will differ.
- DRC of the new straps and vias. The tag vias use the core's cut pitch
  of 0.078 um on V6 and V7, and M8 keeps 1.1 um between 1.6 um straps
  against the 1.0 um that the technology LEF asks of wide M8. The deck has
  not run on them.
- Routing over the tag columns. The M5 and M7 straps now cover about 40% of
  the width of those layers over the ways. In clean-01 only 140 um of M5 and 67 um of M7
  signal wire crossed the ways (4,470 um of M6), but no route has run on
  the new grid.
- The share of the limit for the grid above the block. The old comment kept
  half of the 2% for it. The block alone now reaches 1.82%.

8 Sign-off's check on the new grid
==================================

Sign-off's own ir check then ran on the stand-in's database with the
committed grid. Its configuration was ``signoff/elnath_tmu.toml`` with
``[files]`` pointing at that database and at clean-01's netlist, run with
``--only ir -j 4`` and an ``--out`` folder of its own. It ran the workload on
the final netlist (``BENCH PASS``, 15,168.3 ns as in clean-01), extracted
the parasitics, took the power (137 mW) and solved both nets in 716 s::

   drop/VDD   pass  1.7119 % (at most 2), 12 mV at clkbuf_leaf_277_clk_core (183.654, 1.35)
   drop/VSS   pass  1.8161 % (at most 2), 12.7 mV at delaybuf_77_clk_core (132.948, 172.8)
   pending/*  fail  nothing fails under the pending row elnath_tmu:ir: remove the row

These equal the stand-in's figures. The signal wires of that database were
routed around the old grid, and some of them now overlap the new straps.
The drop solve reads only the supply nets, and the power equals
clean-01's to the three figures that the solve prints.

The row ``elnath_tmu:ir`` in ``signoff/pending`` stays, since the routed
database of the flow still has the old grid. It goes once a route on the
new grid passes the check.
