.. ===========================================================================
.. cts-01-03.rst - setup repair at placement and the first clock trees
.. ===========================================================================

==================================================
Runs place-09 and cts-01 to cts-03: first trees
==================================================

1 Runs
======

All runs used the RTL of ``cb8f4c7`` (the netlist of place-08) and the SS and
FF Liberty of the platform, on 4 threads. Timing is at SS for setup and at
SS and FF for hold, with placement parasitics and the constraints read again
after the tree (``set ::clock_tree_built 1``). The clock-tree stage is
``flow/scripts/cts.tcl`` of the commit named in the table.

.. table:: Runs

   ======== ======== ========== ========== ======== ============ ===============================
   Run      Commit   Setup WNS  Setup TNS  Hold WNS Hold buffers Result
                     (ps)       (ns)       (ps)
   ======== ======== ========== ========== ======== ============ ===============================
   place-09 85967a8  -8.5       -0.03      --       --           placed and stitched, 56% of
                                                                 core
   cts-01   --       -112.9     --         --       9,567        legalization failed (DPL-0036)
   cts-02   --       -40.5      -12.4      --       3,889        legalization failed (DPL-0036)
   cts-03   85967a8  -65.4      -3.4       +3.7     7,881        legal, 61% of core
   ======== ======== ========== ========== ======== ============ ===============================

Cts-01 and cts-02 were working versions of the stage between the two
commits. Their setup figures are the repair's last line before hold repair.

2 Placement
===========

Run place-08 ended at -491 ps because the placement stage had no
``repair_timing``. With it after ``repair_design`` the worst slack at
placement was -6.0 ps (-22 ps TNS), and -8.5 ps with the chains of run
scan-01 stitched. The repair took 22 s::

   [INFO RSZ-0051] Resized 135 instances: 36 up, 0 up match, 0 down, 99 VT
   [INFO RSZ-0040] Inserted 46 buffers.
   worst slack max -8.5

The placement gate of 5% of the period (-47 ps) is met.

3 Clock trees
=============

Cts-01 took the SRAM clock pins off the net before the tree was built and
joined each to the leaf net of the nearest register afterwards. The SRAM pin
load then slowed those leaves by up to 230 ps, so the SRAMs were clocked
late, and the hold of the SRAM inputs (50 ps in their views) failed by up to
168 ps. Hold repair put 9,567 buffers into the channels beside the SRAM pins
and legalization failed.

Left on the net, the SRAMs and the 254 clock gates share a macro tree. The
registers were then clocked at about 700 ps, and 270 ps of that was a chain
of delay buffers at the root of the register tree that balances it with the
gated branches. A gate with a wide fan-out (up to 316 registers) sat three
or four buffer levels above its registers, so its clock pin arrived up to
410 ps before the registers that drive its enable::

   698.10 source latency u_cache.u_tag.pick_onehot[29]$_SDFFE_PN0P_/CLK ^
  -304.01 target latency u_cache.u_tag.u_assembly_gate.u_icg/CLK ^
   408.89 setup skew

The options ``-no_insertion_delay`` and ``-balance_levels`` did not change
this (setup skew 338 and 419 ps before repair).

Cts-02 splits every clock gate with more than 16 sinks into copies, one for
each compact group of sinks, placed at the group's centre
(``flow/scripts/clock_gates.tcl``). 88 gates got 783 copies. Setup after
repair went from -170 to -40 ps, and hold buffers from 7,468 to 3,889. The
enable nets now fan out to the copies, which the repair buffers. The tree
builder balances each SRAM with a chain of delay buffers after the macro
tree's leaf. Hold buffers on the SRAM inputs crowded the channels, and 64
instances found no legal site.

Cts-03 moves each SRAM clock pin two delay buffers up its chain, about 65 ps
earlier than the registers. That meets the hold of the SRAM inputs without
buffers and gives the tag read paths the same time. Legalization has a
wider window (1,000 sites, 200 rows). The chains of run scan-01 were in this
run, and their SI paths between registers on different branches took most
of the 7,881 hold buffers. The worst setup paths are the enables of the
pass and skid clock gates of the tag stage::

   worst slack max -65.4
   worst slack min 3.7
   tns max -3413.6

4 Open
======

The gating checks of the tag stage's pass and skid gates still miss by up
to 65 ps. The scan SI hold buffers could be reduced by reordering the chains
by clock leaf after the tree. The clock-pin slew and the port-register
skew have not been read yet; sign-off's ``clocks`` check measures them.
