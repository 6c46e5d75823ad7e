.. ===========================================================================
.. integration.rst - notes for integrating Elnath-TMU into the shader core
.. ===========================================================================

==============================
Elnath-TMU integration notes
==============================

1 Block
=======

``elnath_tmu`` is a hard block with 19 SRAM macros, placed once in each of
the eight shader cores. It has two clocks, two resets, a shader-core port on
the west edge, an L2 port on the north edge, and the register ring and scan
on the east edge. The south edge has no signal pins. The ports and their
rules are in the interface specification.

The figures in this document were measured on the routed base of run
final-02, which has one filter lane (die 259.362 x 172.800 um), on its
hand-off views and on its sign-off run signoff-03. A figure marked
*clean-01* comes from the earlier two-lane base and was not measured again.

2 Pins
======

Signal pins are on M4 on the west and east edges and on M5 on the north
edge. The table gives each edge's pins and the span of their centres on
final-02, measured from the die's lower left corner.

.. table:: Pins by edge (final-02)

   ====== ===== ========================================== ===== ==================
   Edge   Layer Ports                                      Pins  Span (um)
   ====== ===== ========================================== ===== ==================
   West   M4    ``clk_core``, ``rst_core_n``, ``sc_*``     221   y 95.0 to 171.0
   North  M5    ``l2_*``                                   304   x 51.9 to 207.4
   East   M4    ``clk_ring``, ``rst_ring_n``, ``ring_*``,  55    y 87.1 to 157.5
                ``scan_en``, ``scan_in``, ``scan_out``
   South  none  none                                       0     none
   ====== ===== ========================================== ===== ==================

The L2 pins lie between 20% and 80% of the width. The supply pins ``VDD``
and ``VSS`` are the M9 straps of the block's mesh, 1.6 um wide at a
10.8 um pitch.

3 Clocks
========

``clk_core`` is the LPDDR5X-8533 rate divided by eight (0.9375 ns) and must
be the same clock that runs the L2 and fill path of the core, because the L2
port is synchronous. ``clk_ring`` is the 100 MHz ring clock and has no phase
relation to ``clk_core``. In scan shift mode both run at 100 MHz.
``clk_ring`` may be stopped between frames under the condition given in the
block specification, section 2.1. The block contains its own clock trees,
which start at the clock pins, so the integrator drives each pin from a leaf
of the core's tree and balances that leaf against the block's insertion
delay.

The insertion delay is the mean arrival of the rising edge at the block's
registers, SRAM macros aside, from an ideal edge at the clock pin. It is
given below with the mean early and late arrivals, which carry the 5%
derates, for each corner. The figures are those of the hand-off views of
the base of run release-08, which ``make handoff-revision REVISION=base``
measures with no driving cell on the clock pins. Other sections still
give final-02's figures where they name it; they were not measured again.

.. table:: Mean register arrival from the clock pin, both modes (release-08)

   ============ ====== ========= ========== ========= ==========
   Clock        Corner Mean (ps) Early (ps) Late (ps) Registers
   ============ ====== ========= ========== ========= ==========
   ``clk_core`` SS     420.7     387.9      453.4     13,307
   ``clk_core`` TT     312.7     288.9      336.6     13,307
   ``clk_core`` FF     252.2     233.3      271.0     13,307
   ``clk_ring`` SS     77.0      69.4       84.7      150
   ``clk_ring`` TT     56.6      51.1       62.0      150
   ``clk_ring`` FF     45.2      41.1       49.3      150
   ============ ====== ========= ========== ========= ==========

The shift-mode constraints leave ``scan_en`` free, so the mean in that mode
counts the same registers as in functional mode, and gives the same figures. Holding
``scan_en`` at 1 would drop the rising arc of every clock gate from the
timing graph, because the kit's ICG masters condition their CLK to GCLK
fall arcs on SE and have an unconditioned rise arc.
The shift-mode figures of each corner are in its hand-off SDC. The SRAM
clock pins are clocked ahead of the registers on purpose (block
specification, section 14.6), and the Liberty view's clock-tree paths
include them, so its earliest arrival lies below the early mean above. The
minimum clock-tree path of the Liberty view was read on final-02 only
(250.0 ps at SS).

4 Port budgets
==============

Every port budget counts from the mean register arrival of the port's clock
(section 3), so a budget is the time that the logic outside the block may
take between that arrival and the port. The table gives the budgets of both
modes. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF.

.. table:: Port budgets

   ==================================== ============ ===== ============= =============
   Ports                                Clock        Mode  Input delay   Output delay
                                                           min / max     min / max
                                                           (ps)          (ps)
   ==================================== ============ ===== ============= =============
   ``sc_*``                             ``clk_core`` func  0 / 375       0 / 375
   ``l2_*``                             ``clk_core`` func  0 / 470       0 / 470
   ``scan_in[7:0]``, ``scan_out[7:0]``  ``clk_core`` func  0 / 375       0 / 375
   ``ring_*``                           ``clk_ring`` func  0 / 4,000     0 / 4,000
   ``scan_in[8]``, ``scan_out[8]``      ``clk_ring`` func  0 / 4,000     0 / 4,000
   every signal port                    its clock    shift 0 / 4,000     0 / 4,000
   ==================================== ============ ===== ============= =============

``scan_en`` is held at 0 in functional mode. In shift mode it takes the
shift budget against ``clk_core`` and is timed as data to the SE pin of every
scan flop and clock gate. ``rst_core_n`` and ``rst_ring_n`` are asynchronous. Each reaches
only the first flop of its synchronizer, over a path bounded to 937.5 ps.

The hand-off SDC states these budgets against the clock pin. A ``-max``
delay there is the budget plus the mean late arrival for inputs, or the
budget less it for outputs, and a ``-min`` delay does the same with the mean
early arrival. The timer applies the reference register of the sign-off
constraints in the same way. At SS on final-02, for example, the ``sc_*``
inputs take a ``-max`` delay of 810.5 ps (375 ps after the late mean of
435.5 ps) and a ``-min`` delay of 372.1 ps.

The worst port slacks were compared with both SDCs on clean-01 only, in
functional mode at SS and FF and in shift mode at SS, on the input and
output groups of the shader-core, L2 and ring ports. They agreed within
0.9 ps, the difference between the sign-off reference register and the
mean, and the worst setup and hold slacks of the block were the same with
either. The comparison has not been made on final-02. Note that the
reference register of signoff-03 arrives at 464.5 ps at SS for
``clk_core``. That figure includes the ``BUFx2_ASAP7_75t_R`` with which the
sign-off constraints drive the clock pin, while the hand-off figures above
have no driving cell there.

5 Resets
========

``rst_core_n`` and ``rst_ring_n`` may be driven asynchronously. Inside the
block each passes through a two-flop synchronizer, for assertion as well as
release, so a reset takes effect at the third rising edge of its clock after
the pin falls. The clock must therefore run while the pin is low. Each pin
must be held low for at least four cycles of both clocks. The shader core
and the L2 must ignore the block's outputs at power-up until the first reset
has taken effect.

The L2 port of this core must be reset together with ``rst_core_n`` and must
discard this core's requests and fills in flight, including a request sent in
the three cycles before the reset takes effect, because the block restores
its 8 credits and frees its miss queue on reset. After ``rst_core_n`` rises,
``sc_frag_ready`` stays low for the 64-cycle tag sweep.

6 Scan
======

The block has nine scan chains, stitched by placement after global
placement. Chains 0 to 7 hold the flops on ``clk_core``, the 512 spare
flops included, and chain 8 holds the flops on ``clk_ring``. The SRAM
macros are not in any chain. The reset synchronizers sample their pins as
data and have no asynchronous reset, so their flops are scan flops and are
chained like every other flop.

In shift mode ``scan_en`` is 1, both clocks run at 100 MHz and both resets
are held inactive. Every clock gate is open while ``scan_en`` is 1, so each
chain moves one bit on every rising edge of its own clock. A bit applied at
``scan_in`` appears at ``scan_out`` after as many rising edges as the chain
has flops.

The ASAP7 scan flops have only an inverted output, and each flop takes its
scan input from the inverted output of the flop before it, so every flop in
a chain inverts the data once. A chain of odd length therefore returns its
input inverted at ``scan_out``, and one of even length returns it unchanged.
The flop at position k, counted from ``scan_in`` starting at 0, holds the
bit applied k edges earlier, inverted when k is odd.

The order of the flops in each chain, from ``scan_in`` to ``scan_out``, is
written by the scan stage of the flow and delivered with the hand-off views
(``elnath_tmu_scan_chains.json``). The chains of final-02 are listed below.
With the longest chain, a full load takes 16.66 us at 100 MHz.

.. table:: Scan chains (final-02)

   ===== ============ ================ ================= ======= ================
   Chain Clock        Input            Output            Flops   Output polarity
   ===== ============ ================ ================= ======= ================
   0     ``clk_core`` ``scan_in[0]``   ``scan_out[0]``   1,666   as applied
   1     ``clk_core`` ``scan_in[1]``   ``scan_out[1]``   1,666   as applied
   2     ``clk_core`` ``scan_in[2]``   ``scan_out[2]``   1,666   as applied
   3     ``clk_core`` ``scan_in[3]``   ``scan_out[3]``   1,666   as applied
   4     ``clk_core`` ``scan_in[4]``   ``scan_out[4]``   1,665   inverted
   5     ``clk_core`` ``scan_in[5]``   ``scan_out[5]``   1,666   as applied
   6     ``clk_core`` ``scan_in[6]``   ``scan_out[6]``   1,666   as applied
   7     ``clk_core`` ``scan_in[7]``   ``scan_out[7]``   1,666   as applied
   8     ``clk_ring`` ``scan_in[8]``   ``scan_out[8]``   150     as applied
   ===== ============ ================ ================= ======= ================

No chain ends on the first stage of a synchronizer. Each of the five
two-flop synchronizers is stitched with its first stage directly ahead of
its second, so the first stage drives nothing else. On ``clk_core`` these
are the core reset synchronizer (chain 6) and the ring request synchronizer
(chain 5). On ``clk_ring`` they are the ring reset synchronizer and the
acknowledge and core-active synchronizers (all in chain 8). A metal-only
respin keeps the chains of the base.

7 Software
==========

Descriptors are written over the ring after each core reset, because a core
reset clears them. A descriptor must not be changed while fragments that use
it are in the block: software waits for ``STATUS.IDLE`` or sets
``CONTROL.HALT`` and then waits for ``STATUS.IDLE``.

The cache is not coherent with memory. When software has written new texels
to memory that a draw has already read, it writes 1 to
``CONTROL.INVALIDATE`` and waits until ``STATUS.INVALIDATING`` reads 0
before the next draw starts. The ring write is performed in the core domain
some cycles after its frame, and the read of ``STATUS`` makes sure that the
draw's fragments cannot overtake it. A line that the L2 returned with an
error response stays in the cache until such an invalidation or a core
reset; ``COUNT_ERRORS`` counts such lines.

8 Physical
==========

The keep-out for the GPU's thermal sensor and process monitor is 24 x 24 um,
centred at 60% of the block width from the west edge and 35% of its height
from the south edge. On final-02 it spans x 143.617 to 167.617 um and
y 48.480 to 72.480 um. It holds no cells and no M1 to M4 metal, and M5 to M7
may cross it. Signals use M1 to M7, and M8 and M9 carry only the supply
mesh.

The block takes 2% of the supply of static drop on each rail, from its M9
supply pins to the cells. Sign-off counts it at TT on the workload's power,
against 0.7 V (14.0 mV), with each SRAM at its Liberty power plus 4.0 mW for
a data bank, 1.5 mW for a FIFO register file and 0.8 mW for a tag way. The
drops of the shader core's grid and of the levels above it add to this
share and must fit in what remains of the chip's budget. On final-02,
signoff-03 measured the block's own drop as given below, at 131 mW in all.
The SRAM loads rest on their typical Liberty views, so the drops are
estimates.

.. table:: Static drop of the block (final-02, signoff-03)

   ======= ========= ======== ==============================================
   Rail    Drop (mV) Share    Worst point
   ======= ========= ======== ==============================================
   ``VDD`` 7.12      1.02%    clock buffer between FIFO register files 0
                              and 1, at (148.8, 126.6) um
   ``VSS`` 8.04      1.15%    supply pin of FIFO register file 1, at
                              (160.6, 135.4) um
   ======= ========= ======== ==============================================

Both rails are within the block's 2% share, by 0.98% of the supply on
``VDD`` and 0.85% on ``VSS``.

9 Respin
========

Two changes are delivered as a metal-only respin of the routed base (block
specification, section 8): the miss-issue rule, and the sticky error bit
in ``STATUS``. Each uses at most 30 gates, all of them spare cells of the
base, and no cell is added, moved or resized. The respin must therefore be
identical to the base below V1, which ``make gds-compare`` checks on the two
GDS files: every layer from M1 down, and the position and orientation of
every placed cell. The spare groups, and the cells that each change uses,
are in the spare map, which ``make spare-map`` writes from the routed base
and the respin databases under ``build/eco``.

A new V1 via on a spare cell's M1 pin can bring an M1 enclosure that
reaches past the pin, which the comparison counts as a change of M1. It
was seen on a trial route of the ORFS ``gcd`` example (run record *Run
respin-trial: issue-rule ECO on spares*). On the routed base of run
final-01 the issue rule was built from 19 spare gates in 10 groups and
routed with no violation, but it missed setup by 261.7 ps at SS, and its
GDS has not been compared. Both changes were then built on clean-01 (run
record *Run respin-03: two-change respin on the base*), with 21 gates and
2 flops for the issue rule and 5 gates and 1 flop for the sticky error bit.
They proved equivalent to the patched RTL and routed with no violation, but
72 nets changed on M1 at their V1 vias and the changed logic missed setup
by 48.1 ps at SS. On final-04 (run record *Run respin-05: two-change
respin on final-04*) the issue rule took 29 spare cells and the status bit
6; the respin is equivalent and its changed logic meets setup in each
step's own reading (+3.8 ps), but 67 nets released over the used spares
were left unrouted and 282 merged M1 shapes differ from the base, the parts
of VIA12 enclosures that stand beyond cell pins. On final-07 (run record
*Run respin-07: two-change respin on final-07, incremental route*) the same
35 spare cells were rewired and routed with no marker in the router's
incremental mode; the respin is equivalent to the patched RTL and passes
LVS, routing and IR, but misses setup at SS by 1.2 ps on one endpoint
(``u_cache.u_missq.event_held``), and 156 merged M1 shapes differ from the
base at VIA12 enclosures. In run release-02 the issue rule drove the masks
from one spare inverter for every four (25 spare cells, 2 flops), and the
respin met setup (+7.8 ps), with 133 M1 shapes different. In runs
release-03 and release-04 the base's route ECO and the respin's route keep
VIA12 cuts in the cells' pins where the router can (via in pin on M1), and
the base gained a hold swap stage. In release-04 the base passes sign-off,
and the respin uses 25 spare cells (2 flops) for the issue rule and 6
(1 flop) for the status bit, is equivalent to the patched RTL, meets setup
(+12.8 ps at SS) and hold (+1.0 ps), passes DRC, LVS, routing and IR, and
differs from the base below V1 only in 73 merged M1 shapes at VIA12
enclosures (118 VIA12 changes in sign-off's count); the placement and every
other layer below V1 are equal. The respin is therefore not signed off.
In run release-05 the respin's route holds the base's M1 (blockages from
``scripts/m1_hold.py``): the same spare cells, equivalent again, setup
+11.7 ps at SS, 38 M1 shapes different (72 VIA12 changes in sign-off's
count), but hold at TT missed by 0.555 ps on ``l2_fill_data[231]``, whose
input delay is referred to the register nearest the mean clock arrival,
which the rerouted clock leaves changed. In run release-06 the base's hold
swap also swaps an input port's own buffer where a port path has no hold
buffer, which gives that path +16.7 ps at TT; the respin, built again from
that base with the same spare cells and route, meets setup (+11.7 ps in
the flow's report) and hold, and passes every sign-off check but its frozen
M1 layer (the same 38 shapes), so it is not signed off. Its hand-off views
were rebuilt from release-06. In run release-08 both changes were built
again on the base of the mended RTL, which a timing ECO had brought to
sign-off: 21 spare cells (2 flops) for the issue rule and 6 (1 flop) for
the status bit, equivalent to the patched RTL, with 22 M1 shapes different
from the base (63 VIA12 changes in sign-off's count) and every other layer
below V1 and the placement equal. Its hand-off views were rebuilt from
release-08; its mean ``clk_core`` arrival is that of the base within 0.1 ps
at every corner, and it keeps the base's scan chains.

10 Hand-off views
=================

``make handoff`` writes the views of both revisions, the base into
``build/handoff/base`` from the routed base in ``build/pnr`` and the respin
into ``build/handoff/respin`` from ``build/eco/respin``.
``make handoff-revision REVISION=NAME`` writes one revision; a name other
than ``base`` reads the folder that its ECO writes, such as
``REVISION=issue_rule`` for ``build/eco/issue_rule``. The target reads each
folder as it stands and does not rebuild it. The views are listed
below.

.. table:: Hand-off views

   ================================ ================ =======================================
   File                             View             Source
   ================================ ================ =======================================
   ``elnath_tmu.odb``               database         the final OpenROAD database, copied
   ``elnath_tmu.gds``               layout           the final GDS, copied
   ``elnath_tmu.lef``               abstract         ``write_abstract_lef``, every used layer
                                                     blocked over the whole block
   ``elnath_tmu.v``                 netlist          ``write_verilog``, without fill and tap
                                                     cells
   ``elnath_tmu_CORNER.lib``        timing model     ``write_timing_model``, functional
                                                     mode, one session for each corner
   ``elnath_tmu_CORNER.spef``       parasitics       the final stage's extraction
   ``elnath_tmu_MODE_CORNER.sdc``   constraints      the mode's constraints, flattened
   ``elnath_tmu_scan_chains.json``  scan order       the scan stage of the base
   ================================ ================ =======================================

CORNER is ``ss``, ``tt`` or ``ff``, and MODE is ``func`` or ``shift``.

Each Liberty view is written in an OpenROAD session with only its corner
loaded, because with several corners loaded every view gets the slow
corner's clock-to-output. The SDC it is written from has no driving cell on
the clock pins, since ``write_timing_model`` would add the driver's delay to
every arc. The model holds the functional mode, with
``scan_en`` held at 0, so ``scan_en`` has no arcs in it. Shift-mode timing
at the core is taken from the netlist, the SPEF and the shift SDC.

ASAP7 ships one set of extraction rules, so the three SPEF files are the
same extraction, made by the final stage (or the ECO) with the platform's
``rcx_patterns.rules``. The corners differ only in their Liberty files.

The block is implemented flat, with no hardened partition inside it, so
its sign-off timing is the flat timing of the whole layout.

Each SDC stands alone. It sources no file and uses no variable. It is the
mode's constraints with the port delays written against the clock pin as
section 4 describes, so the numbers differ by corner. The sign-off
constraints drive every input, the clock pins included, with a
``BUFx2_ASAP7_75t_R``, and the hand-off SDC gives the clock pins no driving
cell, because the core's tree drives them.
