.. ===========================================================================
.. scan-01.rst - scan chains stitched on the placed database
.. ===========================================================================

==================================
Run scan-01: scan chain stitching
==================================

1 Run
=====

The spare-stage database of run place-08 (``3_2_spares.odb``, RTL of
``a4bf1b9``) went through ``flow/scripts/scan.tcl`` of commit ``cd0da59`` on
4 threads in 9 s. The stitched database was then legalized by
``place_detail.tcl`` with its ``read_db`` pointed at ``3_3_scan.odb``
(1 min 8 s). For the comparison below, ``place_detail.tcl`` was also run
unchanged on the same spare-stage database. ``scripts/scan_shift.sh`` ran
on the stitched database, on the legalized one, and once with the faults
of ``tests/cases/scan_bad``.

2 Chains
========

The stage found 13,791 scan flops on ``clk_core`` and 148 on ``clk_ring``,
and removed 837 of the 1,118 SI tie nets of the flop swap (the other 281
are the spare groups' own tie nets). It found the three data synchronizers
and kept each first stage directly ahead of its second. Its report::

   Chain  Clock      Length Band y (um)    Passes  Wire (um)
   0      clk_core     1724 5.3-64.8           12     5326.5
   1      clk_core     1724 64.8-105.7         10     4402.2
   2      clk_core     1724 105.7-117.6         6     2627.7
   3      clk_core     1724 117.6-127.5         4     2469.9
   4      clk_core     1723 127.5-138.3         4     2666.8
   5      clk_core     1724 138.3-151.4         6     2887.1
   6      clk_core     1724 151.4-162.5         4     2705.2
   7      clk_core     1724 162.5-176.9         6     2995.7
   8      clk_ring      148 162.2-176.1         6      381.8
   Scan flops 13939, spare flops among them 562
   Synchronizer pairs kept in order 3

The wire figure is the Manhattan distance between cell centres along the
chain, pins included. Chains 0 and 1 are the longest because their bands
hold the bank row and the FIFO files, where the flops are spread thinly
between macros. Every scan pin is on the east edge between y = 87 um and
116 um, so a chain far from that span has up to 110 um of wire between a
pin and its nearest end.

3 Shift simulation
==================

The netlist was written from each database and simulated in Icarus 13 with
zero-delay cell models from the SS Liberty files, at 100 MHz on both clocks,
with ``scan_en`` at 1 and both resets inactive. Each chain shifted 1,788
bits. Compile took 15 to 19 s and simulation 210 s. On ``3_3_scan.odb``::

   chain 0 clk_core length 1724 inversions even: PASS, 65 scan_out bits and 112060 flop states checked
   chain 4 clk_core length 1723 inversions odd: PASS, 66 scan_out bits and 113718 flop states checked
   chain 8 clk_ring length 148 inversions even: PASS, 1641 scan_out bits and 242868 flop states checked
   SCAN SHIFT PASS

All nine chains passed on both databases. After legalization 6 SI pins sit
behind buffers from ``repair_design``. The run with faults failed on
exactly the two chains that they touch::

   chain 3 clk_core length 1724 inversions even: FAIL, 58 errors, first QN at position 700 1, expected 0 at shift 1723
   chain 6 clk_core length 1724 inversions even: FAIL, 26635 errors, first scan_out 0, expected 1 at shift 1723
   SCAN SHIFT BAD RUN failed as expected, on chains 3 6

4 Placement
===========

Each SI pin adds a load to the QN net of the flop ahead of it. The worst
path keeps its start and end, and its first stage slows down::

   before  6   15.6  244.0  181.4  181.4 ^ u_cache.u_tag.g_bank[0].u_bank.compare_valid$_SDFF_PN0_/QN
   after   7   16.4  255.5  186.8  186.8 ^ u_cache.u_tag.g_bank[0].u_bank.compare_valid$_SDFF_PN0_/QN

The table compares detailed placement of the same spare-stage database
without and with the chains.

.. table:: Before and after

   ============================= =============== ===============
   Figure                        Without chains  scan-01
   ============================= =============== ===============
   WNS (ps)                      -491.3          -499.9
   TNS (ns)                      -62.1           -66.5
   Buffers from repair_design    2,020           2,039
   Instances without taps        91,748          90,930
   Spare cells                   2,248 (2.45%)   2,248 (2.47%)
   Farthest cell from a group    13.7 um         13.7 um
   Design area                   26,301 um2      26,267 um2
   ============================= =============== ===============

5 Not checked
=============

Shift-mode timing was not run. The chains hop between gated and ungated
branches of the clock, so they will need hold repair in shift mode once
the tree exists. The crossings check waits for the final netlist. The
stage's own stops (a flop behind an inverted clock, a clock from another
port, a chain ending on a first stage) were not tried on a bad database.
The simulation has no delays, so it proves the order and polarity of the
chains, not their timing.
