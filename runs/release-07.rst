.. ===========================================================================
.. release-07.rst - new base layout of the mended RTL and constraints
.. ===========================================================================

===================================================================
Run release-07: base layout of the mended RTL and shift constraints
===================================================================

1 Run
=====

The RTL of ``f7a5c8e`` mends two faults that failing bench runs showed (a
ring read whose handshake starts during a core reset, and the tag banks'
live matches, which kept their value through a reset). The shift-mode SDC
no longer holds ``scan_en`` at 1, which had dropped the rising arc of every
clock gate and left the registers behind the gates untimed in that mode.
Both change the netlist or its timing, so the base was laid out again.

The build folder was empty. ``make build/pnr/6_final.gds`` ran from 18:38
UTC on 2026-12-23 and was stopped and started again three times, each time
on a committed change, before the run that this record gives:

.. table:: Starts of the base flow

   ======== ========= ============================================================
   Start    Commit    Outcome
   ======== ========= ============================================================
   18:38    f7a5c8e   stopped at the global route, since shift mode now times
                      ``scan_en`` and no stage repaired its hold (-72 ps at FF
                      on the tree database, placement parasitics)
   19:22    69d2aa7   tree stage on the new flow SDC (``scan_en`` free) ended at
                      -4,197 ps of setup: a ``clk_core`` launch of ``scan_en``
                      into ``clk_ring`` registers at the functional periods, and
                      the 4.5 ns slew-buffer chain of ``scan_en`` at 937.5 ps
   20:06    deac988   both left to shift mode in the flow SDC; tree stage
                      -145.1 ps setup, +4.3 ps hold, global route -16.1 ps and
                      +6.7 ps, detailed route 0 violations in 54 min; the route
                      ECO's full route stopped at once on DRT-0218
   22:11    41ff9ca   completed to GDS (below)
   ======== ========= ============================================================

The route ECO's full route kept the guides that the first detailed route had
saved, and the router rejected one of them on a net that the repair had not
touched::

   [ERROR DRT-0218] Guide is not connected to design for net clknet_leaf_119_clk_core

Since ``41ff9ca`` every net takes new guides from a global route with the
global route stage's adjustments before the full route, and the route ECO
no longer holds ``scan_en`` at 0 for its hold repair. The global route and
placement stages of this run still hold ``scan_en`` for their own repair,
as their scripts do; only the tree stage (after it reads the constraints
again) and the route ECO repaired its hold.

2 Base
======

Synthesis gave 73,886 cells and the floorplan a die of 259.416 x 173.070 um
(44,897 um2). The route ECO's repair read +1.4 ps of setup and +5.0 ps of
hold on the extracted route, with 39 hold buffers and 39 clock nets changed
by the port balance. Its full route went to 0 violations in 9 passes
(35,466, 7,188, 5,359, 295, 28, 8, 7, 7, 0; 55 min, 35.7 GB at the peak on
8 threads). The new guides took the route away from the repair's estimate:

.. table:: Flow timing of the base (SS and FF, no OCV)

   ================== ============== ============== ==============
   Stage              Setup (ps)     Hold (ps)      TNS (ps)
   ================== ============== ============== ==============
   route ECO repair   +1.4           +5.0           0.0
   hold swap, before  -13.6          -2.9           --
   final              -13.6          -2.9           -40.4
   ================== ============== ============== ==============

The hold swap stage made 20 swaps (16 hold buffers and 4 input buffers).
Four scan links (``spare_236_flop0/SI``, ``u_readout.u_output.g_entry[7].
tag_word[4]/SI`` and two tag-bank registers) have no hold buffer on their
paths, so the stage ended with its error ("hold still missed by 2.9 ps").
Its database was written before the check, and the final stage was run on
it by hand, so that the layout could be judged.

3 Sign-off
==========

``signoff run signoff/elnath_tmu.toml --record -j 4`` on that base ended
**SIGNOFF FAIL** for ``elnath_tmu``: 25 checks passed, the lock check
among them, and crossings, slack and electrical failed. The items that
failed:

.. code-block:: text

   fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
        u_core_reset_sync.stage1 (clk_core), rst_ring_n (asynchronous) to u_ring_reset_sync.stage1 (clk_ring)
   fail slew/func/SS: 100 pins over; worst u_cache.u_tag.g_bank[0].u_bank.write_tag[2]$_DFF_P_/SE 0.3773 ns (at most 0.32)
   fail setup/func/SS: -0.013583 ns (at least 0), u_readout.u_banks.read_kind[0]$_DFF_P_/QN to
        u_cache.u_missq.event_held$_SDFF_PN0_/D; 3 of 29360 endpoints miss, by 0.01679 ns in all
   fail hold/func/FF: -0.002946 ns (at least 0), u_cache.u_tag.g_bank[0].u_bank.alloc_line[2]$_DFF_P_/QN
        to spare_236_flop0/SI; 1 of 29355 endpoints miss
   fail hold/shift/FF: the same path; 1 of 44147 endpoints miss

Shift mode now times 44,147 hold endpoints against 29,355 in functional
mode, since every register is timed through both inputs of its scan mux
and ``scan_en`` into every SE pin. Its mean register arrival counts 13,307
``clk_core`` registers, as functional mode does (1,987 in release-06).

The reset crossings were listed for functional mode only. With ``scan_en``
free, shift mode searches the reset pins into the synchronizers' first
stages as well, so the entry now names both modes; ``signoff run --only
crossings`` then passed (7 of 7). The slew misses are on ``net13024``, a
net of the ``scan_en`` tree with 108 pins on one ``BUFx16f_ASAP7_75t_R``,
which the route ECO's slew repair built once ``scan_en`` was free. The
setup and hold misses are listed in ``signoff/pending`` with the slew.
None of them is mended by ECO yet. With those rows and the new crossing
entry, ``signoff run --only lock,crossings,slack,electrical`` on the same
base gave crossings PASS and slack and electrical OPEN; the full run was
not repeated.

The other figures, against release-06's base on the previous RTL:

.. table:: Base sign-off, release-07 against release-06

   ============================ ================ ================
   Item                         release-06       release-07
   ============================ ================ ================
   setup at SS (func)           +14.6 ps         -13.6 ps
   setup at SS (shift)          --               +538.8 ps
   hold at SS, TT, FF           +17.0, +11.4,    +6.9, +8.6,
                                +1.4 ps          -2.9 ps
   timed endpoints              59,104           73,794
   port skew, ``clk_core``      30.2 ps          32.3 ps
   clock slew at TT             51.0 ps          47.4 ps
   IR drop, VDD and VSS         1.04%, 1.15%     0.98%, 1.22%
   DRC, LVS, routing            clean            clean
   die                          44,818 um2       44,897 um2
   mutants (all, control)       --               28 of 30, 19 of 20
   ============================ ================ ================

4 Own checks
============

``check_floorplan.py`` passed 7 of 7. ``check_layout.py`` passed 4 of 5 (113
spare flops on clock nets with no other register). ``check_clocks.py``
passed 2 of 8: root and ``clk_ring`` skew pass, and insertion (478.2 ps),
``clk_core`` skew (180.5 ps), SRAM clocks (3 late), SRAM setup (4.2 ps),
hold buffers at SRAM inputs (276) and in the block (5,765) fail.
``scan_shift.sh`` passed on all 9 chains of the routed netlist. The reset
check, the four-state run and the bad inputs of the floorplan, layout,
clock and scan checks behaved as they must. The base's hand-off views were
rebuilt from this layout.

5 Not run
=========

The respin was not built on this base, so its figures in the README are
still release-06's, on the previous base and RTL. ``make gds-compare``,
``make via-overhang`` and the spare map need the respin and were not run.
This is not a ``make signoff``: the stages ran by their own targets, and
the final stage by hand on the hold swap's database.
