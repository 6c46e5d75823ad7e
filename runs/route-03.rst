.. ===========================================================================
.. route-03.rst - first routed database, GDS and sign-off run
.. ===========================================================================

=========================================================
Runs cts-06 to final-01: first routed database and GDS
=========================================================

1 Runs
======

The flow of ``88ac58b`` (floorplan of run floorplan-01, frozen RTL) ran
again from the scan stage, whose chain ordering had changed, on 4 threads
up to global route and 8 threads in detailed route. The final stage of
``5dff031`` then filled the detailed route without timing repair
(``FINAL_FROM=5_2_route``) and wrote the GDS (run final-01), and the full
``signoff run`` judged it (run signoff-01, a configuration that differs
from ``signoff/elnath_tmu.toml`` only in the database and GDS paths).

.. table:: Figures

   ========== ========== ========== ========== ===============================
   Run        Setup WNS  Setup TNS  Hold WNS   Other
              (ps)       (ns)       (ps)
   ========== ========== ========== ========== ===============================
   cts-06     -21.2      -0.18      +6.1       9,851 hold buffers, 832 gate
                                               copies, 29,946 um2, 63% of core
   grt-03     -161.8     -27.9      -27.1      0 overflowing edges after 9
                                               extra rounds
   route-03   --         --         --         0 violations after 14 passes,
                                               1 h 33 min, 39.4 GB peak
   final-01   -237.9     -42.8      -34.1      500,342 fill cells; signoff's
                                               slack check gives the same
   ========== ========== ========== ========== ===============================

Timing is at SS for setup and the worst of SS and FF for hold, with
propagated clocks; cts-06 uses placement parasitics, grt-03 global-route
parasitics and final-01 extracted parasitics read once for each corner.
cts-06 gives the same figures as cts-05, since only the scan order changed.

2 Detailed route
================

The router converged. The second and third passes left about 13,000
violations, most of them M2 end-of-line keep-out and shorts at cell pins,
as in route-02, and the fourth pass cut them to 1,363::

   pass       1       2       3      4    5   6   7   8   9  10  11  12  13  14
   violations 46,657  14,122  13,187 1,363 349 98  50  36  31  31  10  8   8   0

The first two passes took 22 and 27 minutes, the rest 1 to 18 minutes.
The wire length is 1.11 m, 0.31 m of it on M3, with 1.39 million vias.
Nothing is routed on M1, M8 or M9.

3 Sign-off of the unrepaired route
==================================

Run signoff-01 judged final-01 with every check, in both modes at SS, TT
and FF, in 53 minutes on 4 cores. 23 checks pass: lock, design, bench (16
of 16), coverage, mutants, gatesim (24 of 24), size, structure, equiv, rtl
(with the registers of runs/rtl-check.rst), crossings (chain 8 now ends on
the second stage of the ring reset synchronizer), placement, macros, grid,
routing (no marker, open or short), lvs (metal and vias traced to the cell
pins, SRAMs as their LEF pins), drc (107 of 532 windows, 78,556 markers in
17 rules that stock blocks break too, which are not judged), power
(136.9 mW), parasitics, corners, constrained, exceptions and goals. The
misses::

   FAIL  slack        setup/func/SS -0.23785 ns, 929 of 31225 endpoints miss;
                      hold/func/FF -0.034149 ns, 220 endpoints (scan SI)
   FAIL  electrical   slew/func/SS: 834 pins over; worst
                      u_cache.u_fill.u_line_gate.u_icg_copy7/SE 2.439 ns (at most 0.32);
                      capacitance: 1 pin over, _089466_/Y 24.31 fF (at most 23.04)
   FAIL  clocks       slew/func/TT 114.39 ps (at most 60),
                      u_cache.u_fill.low_data[154]$_DFF_P_/CLK; 19 of 14520 pins over
   FAIL  sdc          input_delay/func, output_delay/func: scan_in and scan_out:
                      no [[timing.port]] gives input_ns
   FAIL  ir           drop/VDD 2.6367 % (at most 2), 18.5 mV at a tag way
                      (147.391, 175.92); drop/VSS 2.4741 %
   ERROR record       runs/signoff.csv has no row for this configuration

Port skew passes: 45.6 ps at SS against 46.9 ps for ``clk_core``. The
worst setup paths run from the bank-select registers to the crossbar slot
registers and from the FIFO head to the bank addresses. The slew misses are
the scan_en pins of the clock-gate copies: each copy shares its original
gate's scan_en net, and the placement stage's buffer tree for scan_en is
built before the copies exist. The route ECO of ``fb5ca91`` repairs those
nets. The clock-slew misses are the ten registers of one gated leaf
(``clknet_1_1__leaf_u_cache.u_fill.low_clk_copy8``, driven by a BUFx24).
The specification's port budgets name the scan ports only in shift mode;
the configuration now gives them the functional budgets that the SDC
already uses. The IR-drop peak is at the north tag ways.

4 The project's own checks
==========================

On final-01 the floorplan checks pass 7 of 7, the scan shift simulation
passes on every chain (244 s), and the layout and clock checks fail::

   FAIL  spare share    2072 spare gates and flops of 111839 instances (1.85%) ... target 2%
   FAIL  spare groups   faults 87, first spare_0_flop0: clock net clocks no other register
   FAIL  skew clk_core  195.8 ps over 14370 registers (limit 100), insertion mean 715.2 ps
   FAIL  sram setup     worst -226.2 ps at u_readout.u_banks.g_bank[1].u_sram.u_macro/addr_in[0]
   FAIL  hold buffers   869 in the fan-in of SRAM inputs (limit 200)

The spare share was 2.16% after placement. The 9,851 hold buffers of the
tree stage raised the instance count to 111,839, so the same 2,072 spare
cells fall below 2%. The clock-tree builder put 87 of the 518 spare flops
in clusters of their own, so their leaf nets clock no functional register.
Both need the flow to run again from the spare stage and the tree stage.

5 Timing repair on the routed database
======================================

Run eco-01 is the stage ``make route-eco`` on route-03. Its first two tries
(``5dff031`` and ``fb5ca91``, one session each) repaired the database and
were then stopped by the kernel for memory while routing the changed nets:
34 GB beside a sign-off run, and 49 GB with nothing else running. The
router ran with the extracted parasitics of both corners still loaded. The
stage of ``5bb8907`` repairs and writes the new guides in one session
(``5_3_eco_repair.odb``) and routes in another.

Its repair session, with the route's extracted parasitics read once for
each corner, gave::

   Before the repair
   worst slack max -237.9
   worst slack min -34.1
   tns max -42759.1
   After the repair, before routing
   worst slack max -71.7
   worst slack min 10.0
   tns max -1630.7
   nets routed again 10229

repair_design lifted the case analysis on scan_en and inserted 130 buffers
in 96 nets, repair_timing resized 1,176 cells, cloned 18 and inserted 1,405
hold buffers. The figures after the repair keep the old parasitics of the
changed nets, so they are an estimate until the nets are routed again. The
incremental global route ended with congestion that it did not quantify.

The routing session (``route_eco_detail.tcl`` on 8 threads) spent 15
minutes on pin access, then reported no violation at 10% and 20% of its
first pass and 1,918,973 violations at 30%, at 44 GB of the machine's 47.
It was stopped. The markers are on M2 and M3 at pins of nets that the
repair did not change (``u_readout.g_lane[0].u_lane.h_lod_frac[2]``, for
one), and their cause has not been found. The one-session form ran out of
memory at the same point of its first pass, so it may have met the same
fault. The final stage therefore reads the detailed route itself by
default, and the timing repair after routing stays open. Run eco-02 found
the likely cause in the stage itself (record *Run eco-02: timing repair on
the routed database*).

6 make signoff
==============

Run signoff-02 is ``make signoff FINAL_FROM=5_2_route SIGNOFF_ARGS="--record
-j 6"`` in the checkout of ``2f636ab``, whose stamps found every stage up
to the detailed route unchanged, so it rebuilt only the final stage
(final-01 again) and the GDS. The sign-off run took 40 minutes::

   SIGNOFF OPEN elnath_tmu (not signed off): 24 passed; open: ir, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sdc check passes with the functional budgets of the scan ports, and
the run wrote ``runs/signoff.csv``. The figures equal those of signoff-01.
Of the own checks, check-layout failed as on final-01 and stopped make
before check-layout-bad and the clock checks; they ran afterwards with the
same inputs (check-layout-bad passes, check-clocks fails as in section 4,
check-clocks-bad passes), and ``make signoff`` now runs them with ``-k``.
The scan shift simulation of the final netlist, scan-shift-bad,
check-floorplan-bad, check-resets and the four-state runs pass. No
``make signoff`` has run from a clean checkout yet.
