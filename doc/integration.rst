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

2 Clocks
========

``clk_core`` is the LPDDR5X-8533 rate divided by eight (0.9375 ns) and must
be the same clock that runs the L2 and fill path of the core, because the L2
port is synchronous. ``clk_ring`` is the 100 MHz ring clock and has no phase
relation to ``clk_core``. The block contains its own clock trees. Port
timing is specified from the mean clock arrival at the block's registers,
so the integrator balances the core clock to the block's clock pin with the
insertion delay reported in the hand-off timing views.

3 Resets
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

4 Scan
======

The block has nine scan chains, stitched by placement after global
placement. Chains 0 to 7 hold the flops on ``clk_core``, spare flops
included, and chain 8 holds the flops on ``clk_ring``. The SRAM macros and
the flops of the two reset synchronizers, which have an asynchronous reset
and no scan input, are not in any chain.

In shift mode ``scan_en`` is 1, both clocks run at 100 MHz and both resets
are held inactive. Every clock gate is open while ``scan_en`` is 1, so each
chain moves one bit on every rising edge of its own clock. A bit applied at
``scan_in`` appears at ``scan_out`` after as many rising edges as the chain
has flops, and a full load of the longest chain takes 17.24 us.

The ASAP7 scan flops have only an inverted output, and each flop takes its
scan input from the inverted output of the flop before it, so every flop in
a chain inverts the data once. A chain of odd length therefore returns its
input inverted at ``scan_out``, and one of even length returns it unchanged.
The flop at position k, counted from ``scan_in`` starting at 0, holds the
bit applied k edges earlier, inverted when k is odd. The order of the flops
in each chain is written by the scan stage of the flow with the placed
database.

The lengths in the table below are from run scan-01, made on the placement
of run place-08.

.. table:: Scan chains

   ===== ============ ================ ================= ======= ================
   Chain Clock        Input            Output            Flops   Output polarity
   ===== ============ ================ ================= ======= ================
   0     ``clk_core`` ``scan_in[0]``   ``scan_out[0]``   1,724   as applied
   1     ``clk_core`` ``scan_in[1]``   ``scan_out[1]``   1,724   as applied
   2     ``clk_core`` ``scan_in[2]``   ``scan_out[2]``   1,724   as applied
   3     ``clk_core`` ``scan_in[3]``   ``scan_out[3]``   1,724   as applied
   4     ``clk_core`` ``scan_in[4]``   ``scan_out[4]``   1,723   inverted
   5     ``clk_core`` ``scan_in[5]``   ``scan_out[5]``   1,724   as applied
   6     ``clk_core`` ``scan_in[6]``   ``scan_out[6]``   1,724   as applied
   7     ``clk_core`` ``scan_in[7]``   ``scan_out[7]``   1,724   as applied
   8     ``clk_ring`` ``scan_in[8]``   ``scan_out[8]``   148     as applied
   ===== ============ ================ ================= ======= ================

No chain ends on the first stage of a synchronizer. Each of the three
two-flop synchronizers, one on ``clk_core`` and two on ``clk_ring``, is
stitched with its first stage directly ahead of its second, so the first
stage drives nothing else.

5 Software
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
draw's fragments cannot overtake it. A line that the L2 returned with an error response stays
in the cache until such an invalidation or a core reset; ``COUNT_ERRORS``
counts such lines.

6 Physical
==========

The keep-out for the GPU's thermal sensor and process monitor is 24 x 24 um,
centred at 60% of the block width from the west edge and 35% of its height
from the south edge. It holds no cells and no M1 to M4 metal; M5 to M7 may
cross it. Signals use M1 to M7. The supply pins are on M9, on the M8 and M9 mesh.

7 Sign-off views
================

The block is implemented flat, with no hardened partition inside it, so
its sign-off timing is the flat timing of the whole layout with extracted
parasitics. No separate flat analysis across levels is needed within the
block. The shader core that instantiates it times the block from its
timing views, and the static IR drop limit of 2% per rail applies to the
block's own grid. The drop of the levels above adds to it.
