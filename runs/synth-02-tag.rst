.. ===========================================================================
.. synth-02-tag.rst - synthesis check of the tag read stage
.. ===========================================================================

=========================================
Run synth-02: tag read stage at synthesis
=========================================

1 Run
=====

Placement runs place-01 to place-08 left two groups of failing paths in the
tag stage. The first ran from the tag macros (240 ps clock to output in the
typical-only view) through the 27-bit compare to the allocate, wait-mask
and miss-queue registers, at -69 to -141 ps. The second ran from
``compare_valid`` of a tag bank through ``hold`` and the pass hand-over to
the pick registers and the pass and skid clock gates, at -366 to -491 ps.

Commit ``da00f5f`` adds a read stage between the tag read and the compare
(block specification, section 6.2), so that the compare starts from
registered way match bits. It also moves the pick-register data select off
``hold`` and puts the compare registers on a clock gate (microarchitecture,
section 4). The RTL of ``cb8f4c7`` and of ``da00f5f`` was synthesized with
``make synth`` (the flow of synth-01), and both netlists were timed in
OpenSTA with the SS libraries of ``flow/scripts/libraries.tcl`` and the
functional constraints, with ideal clocks and no wire load. The netlist of
``cb8f4c7`` was synthesized in a separate checkout of that commit.

2 Figures
=========

The table compares the two netlists. Slacks are setup slacks at SS, and
every path that starts at a tag macro rests on its typical-only view, so
those figures are estimates.

.. table:: Before and after

   ====================================== ==================== ====================
   Item                                   ``cb8f4c7``          ``da00f5f``
   ====================================== ==================== ====================
   Cells                                  85,825               89,337
   Area with macros                       24,008.9 um2         24,452.0 um2
   Worst path from a tag macro output     +163.6 ps, 14 cells, +312.6 ps, 7 cells,
                                          to a record register to a way match bit
   Tag macro to a ``tmu_missq`` register  +189.6 ps            no path
   Worst ``tmu_tag``, ``tmu_tag_bank``    +112.8 ps            +161.8 ps
   register
   Worst ``tmu_missq`` register           +164.3 ps            +202.7 ps
   ``compare_valid`` to the pass clock    +243.7 ps, 18 cells  +296.5 ps, 16 cells
   gate
   Worst tag clock-gate enable            +243.7 ps            +270.8 ps
   ====================================== ==================== ====================

The tool's lines for the worst path from a tag macro after the change::

   239.8  239.8 ^ u_cache.u_tag.g_bank[0].u_bank.g_way[3].u_way.u_macro/rd_out[25]
    51.5  291.3 v _144368_/Y (XNOR2x2_ASAP7_75t_R)
   ...
    33.9  567.8 ^ _144388_/Y (OA21x2_ASAP7_75t_R)
          567.8   data arrival time
          312.6   slack (MET)

Neither netlist has a failing path at synthesis. Both groups failed only
after placement, so the gain in slack and depth is what this run shows, and
placed timing is still to be measured.

3 Cost
======

The design grows by 3,512 cells (4.1%). The waiting register for a second
pass, four sets of texel ways and wait masks, and the read stage registers
make up most of it. The hit latency grows by one cycle to 21 cycles, and
the throughput stays at 1,999 samples per 1,000 cycles (bench ``workload``).

The worst register outside the tag stage went from +160.0 ps (a lane sum)
to +122.0 ps (``u_readout.u_output.stored``, from ``sc_samp_ready`` with
its 375 ps input delay), in logic that the change does not touch. The
four-state check (``make fourstate``) passes on the new netlist, and its bad
run fails as it must.
