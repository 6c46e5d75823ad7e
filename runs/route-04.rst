.. ===========================================================================
.. route-04.rst - the one-lane design from synthesis to sign-off
.. ===========================================================================

=======================================================
Runs synth-04 to signoff-03: the one-lane design routed
=======================================================

1 Runs
======

The RTL of ``28e6005`` (one filter lane, the three long-path fixes, the
paced input) was synthesized and taken through every stage of the flow with
8 routing threads and 4 for the other stages, with the stage scripts of
``44cfecf``; later commits change none of them. The placement and tree
stages ran with a BUFx24 driving cell on the clock pins, which ``395e13d``
took back out (record *Run tree-01: clock tree structure, one-lane
placement*). That cell moves every clock arrival by the same amount, and
global routing, the later stages and sign-off read the constraints without
it.

2 Synthesis to global route
===========================

The netlist has 73,745 cells (12,965 flops, 240 clock gates and the 19
macros), 22,492 um2 with the macros. The floorplan derived a die of
259.36 x 172.80 um (44,818 um2) from it, and the tag ways stand two high so
that the crossbar band keeps 29.7 um.

Placement, the tree and the tree's repair used the signal wire estimate of
run corr-01 (0.285 fF/um), which matched the routed worst slack of the
two-lane design, so their setup figures are pessimistic by design. Global
routing used the platform's layer values and repaired setup and hold on its
own parasitics for the first time::

    place   worst slack max -81.4    tns max -9857.2
    cts     worst slack max -110.2   worst slack min 9.6   tns max -5327.9
    grt     worst slack max -31.1    worst slack min 1.8   tns max -100.5

The table gives the figures of each stage.

.. table:: Stages

   ======== ============ ========= ========= ======== ======== =================================
   Run      Stage        WNS (ps)  TNS (ns)  Hold     Overflow Notes
   ======== ============ ========= ========= ======== ======== =================================
   synth-04 synthesis    --        --        --       --       73,745 cells
   place-12 placement    -81.4     -9.86     --       --       256 spare groups, 2,048 cells
                                                               (2.49%), 13.0 um farthest
   cts-07   clock tree   -110.2    -5.33     +9.6     --       5,449 hold buffers, 1,126 gate
                                                               copies
   grt-04   global route -31.1     -0.10     +1.8     0        1,172 hold buffers more;
                                                               987,079 um of wire
   ======== ============ ========= ========= ======== ======== =================================

The worst paths of placement and the tree run from the vertical sums of the
filter lane (``v_sum``) through the 24-bit carry-propagate add of the
bilinear result into the trilinear carry-save rows (``t_rows``). At global
route the worst path is the L2 fill-valid port into the enable of the fill
port's clock gate, whose clock pin is a leaf of the tree and so arrives
about 45 ps before the mean register arrival that the port budget counts
from::

    l2_fill_valid (input)   u_cache.u_fill.u_port_gate.u_icg/ENA (ICGx5_ASAP7_75t_R)   -31.13

The tree of this run, measured by ``flow/scripts/clock_report.tcl`` on the
tree database with placement parasitics at SS: register arrivals 460 to
655 ps (mean 515 ps, skew 195.1 ps), SRAM clocks 343 to 560 ps with five
later than the register mean, SRAM input setup +80.5 ps, 646 hold buffers
in the fan-in of the SRAM inputs and 5,449 in the block. Of the 351 spare
flops on leaves without a functional register, 118 were moved and 233 stay,
since no functional leaf with room was within 40 um.

Every register that the respin rewires kept at least 6.8 ps of setup slack
at global route, against the 150 ps that the respin needs:

.. table:: Respin registers at global route

   ================================ ======== ========
   Registers                        Into     Out of
   ================================ ======== ========
   ``u_missq.credits``              151.2    383.7
   ``u_missq.issue_valid``          175.2    175.2
   ``u_missq.issue_index``          90.6     90.6
   ``u_missq.head_wait_entry``      111.0    178.1
   ``u_missq.event_held``           6.8      23.5
   ``u_fill.event_fill_error``      39.3     39.3
   ``u_regs.write_status``          165.2    644.4
   ================================ ======== ========

3 Detailed route and final stage
================================

The detailed route (route-04) ended with no violation after five passes
(31,517 after the first, 6,709 after the second, then 245, 33 and 0) in
66 minutes, with a peak of 33.7 GB at 8 threads. The final stage (final-02)
extracted the route, filled it and wrote the GDS in under three minutes. Its
own report, with the constraints' port budgets counted from the mean
arrival::

    worst slack max -17.5
    worst slack min 2.6
    tns max -47.3

4 Sign-off
==========

Signoff-03 is ``signoff run signoff/elnath_tmu.toml --record -j 6`` on
final-02, 33 minutes. It gave SIGNOFF FAIL with 23 checks passing. The
table gives each check that did not pass.

.. table:: Checks that did not pass

   ============ ====== ============================================================
   Check        Result Figure
   ============ ====== ============================================================
   slack        open   setup passes at SS (+3.1 ps); hold -10.4 ps at FF on 9
                       endpoints (L2 fill valid into the fill port's gate
                       enables) and -8.5 ps at SS on 4 (L2 fill data)
   clocks       open   port skew 105.4 ps at SS against 46.9 ps, 20 of 561 port
                       registers; clock slew passes
   electrical   open   2 pins over the slew limit, u_footprint.decoded[125] D at
                       0.704 ns and u_footprint.lookup_out[150] D at 0.688 ns
   drc          fail   one V1.S.2 marker at (197.70, 159.47) um
   ir           fail   only on its pending row, which sign-off asked to remove:
                       1.02% on VDD and 1.15% on VSS
   ============ ====== ============================================================

The own checks on final-02: ``check_layout.py`` passes the floorplan, keep-out,
SLVT (14.8%), spare share (2.23%) and spare reach (14.3 um) items and fails
on 79 spare flops that sit on leaves of their own; ``check_clocks.py``
fails insertion (499.7 ps), skew (180.2 ps), five late SRAM clocks and the
hold-buffer counts (885 and 6,620), and passes the root and the SRAM input
setup (+60.3 ps); the scan shift passes all nine chains. The first scan shift
stopped because the netlist now holds clock gates of six sizes, which had no
simulation model; ``tb/cells`` now has one for each.

5 Estimates against the route
=============================

The table compares each stage's worst setup estimate with the extracted
route of final-02, as the flow's final stage reports it (-17.5 ps).

.. table:: Estimates and the route

   ============ ================================ ========== ==============
   Stage        Wire estimate                    WNS (ps)   Off by (ps)
   ============ ================================ ========== ==============
   place-12     signal 0.285 fF/um (corr-01)     -81.4      63.9
   cts-07       signal 0.285 fF/um, clock M5     -110.2     92.7
   grt-04       global-route parasitics          -31.1      13.6
   final-02     extracted                        -17.5      --
   ============ ================================ ========== ==============

The capacitance that matched the two-lane route at the tree stage makes the
one-lane tree stage 93 ps pessimistic, so the 30 ps correlation that
corr-01 aimed at does not carry over to the smaller die, whose nets are
shorter. Global route predicts the route within 14 ps.

6 Cause and next step
=====================

Setup met once the route replaced the pessimistic estimate. The hold misses
sit at the L2 fill port, where an input meets a clock-gate enable or a
register clocked after the mean arrival; the route ECO's repair removes them
in its estimate. The port skew comes from the tree's register skew. The
spread of the builder's branches is the next step: leaf balancing that
loads no upper net, or a trunk of its own (record *Run tree-01*).
