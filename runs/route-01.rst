.. ===========================================================================
.. route-01.rst - frozen RTL through the clock tree and global route
.. ===========================================================================

===============================================
Runs cts-04 and grt-01: frozen RTL, first route
===============================================

1 Runs
======

The frozen RTL (``934faa1``) was synthesized (synth-03, 89,011 cells) and
taken through the flow of ``74a2601`` on 4 threads: placement with the
scan_en buffer tree (place-10), the scan chains, and the clock-tree stage
(cts-04). Global routing (grt-01) then ran from the cts-04 database with
``flow/scripts/global_route.tcl`` of ``aa0e124`` and the legalization window
of the next commit. Detailed routing followed on 8 threads.

.. table:: Figures

   ======== ========== ========== ========== ============================
   Run      Setup WNS  Setup TNS  Hold WNS   Other
            (ps)       (ns)       (ps)
   ======== ========== ========== ========== ============================
   place-10 -2.5       -0.006     --         57% of core, 2.36% spares
   cts-04   -54.2      -0.23      +3.4       62% of core, 8,369 hold
                                             buffers, 832 gate copies
   grt-01   -374.6     -57.0      -322.0     745 overflowing edges
   ======== ========== ========== ========== ============================

The clock-tree and placement figures use placement parasitics, and grt-01
uses global-route parasitics, with propagated clocks at SS and FF.

2 Global route
==============

The first global route of the clock-tree database, with 0.25 of every layer
kept back, had 49,054 overflowing edges on M2, M4 and M6. Summed over 20 um
tiles they sat above and between the bank row, at the keep-out and the FIFO
files, and in one tile of the tag banks' per-set clock gates. Most of the
nets were the 1,024 bank read-data nets to the crossbar. With 0.25 on M2,
0.20 on M3, 0.15 on M4 and M5 and 0.10 on M6 and M7 the count fell to about
20,000.

The router then dropped the clock nets' double-spacing rule one net at a
time, restarting its rounds after each, and had not ended after 40 minutes.
With the rule taken off every net first, ten rounds left 745 edges::

   M2     889773   396977   44.62%   2 / 1 / 29
   M4    1040861   356545   34.25%   4 / 0 / 152
   M6    1024157   289550   28.27%   5 / 0 / 499
   Total 6387119  1906633   29.85%  12 / 11 / 745

``repair_timing`` on global-route parasitics made no move in 17 minutes on
1,192 failing endpoints and was stopped, so the stage repairs slew, load and
fan-out only. Legalization after that repair failed on 43 long-wire buffers
placed over the bank row, and passed with the wider window.

3 Timing at global route
========================

Setup reads -374.6 ps and hold -322.0 ps with global-route parasitics. The
worst hold paths run from ``l2_fill_data`` to the fill unit's beat
registers, whose clock arrives 470 ps after that of other registers of the
fill unit::

   969.68 source latency u_cache.u_fill.beat_data[97]$_DFF_P_/CLK ^
  -502.88 target latency u_cache.u_fill.fill_data[353]$_DFF_P_/CLK ^

The beat registers sit under the north edge, next to the congested tile of
the tag banks' clock gates, where the clock nets lost their spacing rule
and detour.

4 Open
======

Setup and hold are not met at global route. The overflow and the clock
detours point to the floorplan: the bank row leaves M6 as the only
horizontal layer over a third of the die, and the per-set clock gates of
the tag banks crowd one tile. The repair of setup and hold on the routed
database is the next stage of the flow and has not run yet.

5 Detailed route
================

Detailed routing of the grt-01 database (run route-01) ran on 8 threads.
The first pass took 26 minutes and ended with 49,349 violations, most of
them on M2 and M3 (end-of-line keep-out, shorts and spacing)::

   [INFO DRT-0199]   Number of violations = 49349.
   Viol/Layer          M1     M2     V2     M3     V3     M4 ...
   Short                0   4586    180   1450     36   1157 ...
   eolKeepOut           0  15024      0   2792      0   2394 ...

The second pass had reached 20% after 8 minutes when the run was stopped.
At that rate the 30 passes would not have ended within the day's runs, and
the floorplan of run floorplan-01 had by then removed the overflow behind
the violations. No routed database, GDS or sign-off run exists for this
floorplan. The flow was started again from the floorplan with the new one.

6 Detailed route of the new floorplan
=====================================

Run route-02 routes grt-02, the frozen RTL on the floorplan of run
floorplan-01, whose global route had no overflow. Its first pass took 25
minutes and ended with 47,569 violations, against 49,349 in route-01::

   [INFO DRT-0199]   Number of violations = 47569.
   Viol/Layer          M1     M2     V2     M3     V3     M4 ...
   Short                0   4688    183   1291     37   1043 ...
   eolKeepOut           0  15192      0   2368      0   2013 ...

The shorts on M6 fell from 693 to 237, but the count on M2 and M3 is the
same as before, so those violations do not come from the global-route
overflow. Most are end-of-line keep-out and shorts on M2 at cell pins. The
second pass took 28 minutes and brought the count down to 14,590, a third
of the first, as a route that converges does::

   [INFO DRT-0199]   Number of violations = 14590.
   eolKeepOut           0   4275      0   1117      0   1422 ...

The run was still in its third pass when this record was last written, so
its end count, the GDS and sign-off are open.
