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

4 Software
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

5 Physical
==========

The keep-out for the GPU's thermal sensor and process monitor is 24 x 24 um,
centred at 60% of the block width from the west edge and 35% of its height
from the south edge. It holds no cells and no M1 to M4 metal; M5 to M7 may
cross it. Signals use M1 to M7. The supply pins are on M9, on the M8 and M9 mesh.
