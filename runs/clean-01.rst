.. ===========================================================================
.. clean-01.rst - make signoff from a clean checkout
.. ===========================================================================

=================================================
Run clean-01: make signoff from a clean checkout
=================================================

1 What ran
==========

A fresh ``git clone`` of ``0d59bde``, with an empty ``build/`` (a link to
a new folder under ``/var/cache``), ran::

   make signoff SIGNOFF_ARGS="--record -j 6"

with nothing cached: synthesis, floorplan, power grid, placement, spares,
scan, detailed placement, clock tree, global route, detailed route (8
threads), final stage and GDS, then ``signoff run signoff/elnath_tmu.toml``
with every check in both modes at SS, TT and FF, then the project's own
checks. The flow stages ran on 4 threads, as in every run of the table.

.. table:: Times

   ===================================== ========== =========================
   Step                                  Ended      Took
   ===================================== ========== =========================
   start                                 22:27      --
   synthesis                             22:31      4 min
   floorplan to detailed placement       22:36      5 min
   clock tree                            22:54      18 min
   global route                          23:01      7 min
   detailed route                        00:28      1 h 27 min, 14 passes,
                                                    0 violations, 39.7 GB peak
   final stage and GDS                   00:32      4 min
   signoff run                           01:06      34 min
   own checks                            01:19      13 min
   ===================================== ========== =========================

In all, 2 h 52 min (UTC times of the run's logs).

2 Result
========

The detailed route, the final database's DEF and netlist are bit for bit
those of route-03 and final-01 (equal MD5 sums of ``5_2_route.odb``,
``6_final.def`` and ``6_final.v``), so every figure of final-01,
signoff-02 and the own checks on final-01 stands for the clean checkout.
The sign-off run ended::

   SIGNOFF OPEN elnath_tmu (not signed off): 24 passed; open: ir, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same items and figures as signoff-02, and ``--record`` wrote a
``runs/signoff.csv`` equal to the committed one. ``make signoff`` exited
with status 2, since the sign-off is open and own checks fail:

- pass: floorplan 7/7, keep-out wiring, SLVT share 11.7%, spare reach
  16.3 um, scan shift through all 9 chains, resets, four-state; each bad
  case (layout, clocks, scan shift, floorplan, resets, four-state) failed
  as expected.
- fail: spare share 1.85%, spare groups (87 spare flops on leaves of their
  own), clock skew of clk_core 195.8 ps, SRAM setup -226.2 ps, 869 hold
  buffers at SRAM inputs.

Each miss stands in ``signoff/pending`` with its figure.
