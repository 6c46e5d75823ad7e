.. ===========================================================================
.. interface.rst - Elnath-TMU ports, registers and ordering rules
.. ===========================================================================

==============================
Elnath-TMU interface
==============================

1 Ports
=======

Ports are grouped by edge and each group has its own prefix. Every port is
synchronous to ``clk_core`` except the ring (``clk_ring``) and the two reset
pins. A reset pin may change at any time. It is sampled by a two-flop
synchronizer in its own domain, and takes effect at the third rising edge of
that domain's clock after it falls (block specification, section 2.2). Every
output is driven from a register, and every input goes to registers before
any logic that loops back to an output.

.. table:: Ports

   ====== ================== ==== ===== ===========================================
   Edge   Port               Dir  Width Function
   ====== ================== ==== ===== ===========================================
   West   ``clk_core``       in   1     core clock, 0.9375 ns
   West   ``rst_core_n``     in   1     core reset, active low
   West   ``sc_frag_valid``  in   1     fragment beat valid
   West   ``sc_frag_ready``  out  1     fragment beat accepted when both are high
   West   ``sc_frag_coord``  in   128   sample 0 u [31:0], v [63:32], sample 1 u
                                        [95:64], v [127:96], FP32
   West   ``sc_frag_desc``   in   3     descriptor select (first beat of a quad)
   West   ``sc_frag_tag``    in   10    fragment tag, returned with the sample
   West   ``sc_samp_valid``  out  1     sample beat valid
   West   ``sc_samp_ready``  in   1     sample beat taken when both are high
   West   ``sc_samp_data``   out  64    sample 0 RGBA8 [31:0], sample 1 [63:32]
   West   ``sc_samp_tag``    out  10    tag of the beat
   North  ``l2_req_valid``   out  1     line request, one cycle each
   North  ``l2_req_addr``    out  34    line address
   North  ``l2_req_id``      out  4     miss-queue entry number
   North  ``l2_req_credit``  in   1     one credit returned in each cycle it is high
   North  ``l2_fill_valid``  in   1     fill beat valid
   North  ``l2_fill_id``     in   4     entry number of the fill
   North  ``l2_fill_last``   in   1     second beat of the line
   North  ``l2_fill_data``   in   256   beat data (beat 0 line bits 255:0)
   North  ``l2_fill_resp``   in   2     response, 2'b00 OK
   East   ``clk_ring``       in   1     ring clock, 10 ns
   East   ``rst_ring_n``     in   1     ring reset, active low
   East   ``ring_in_valid``  in   1     upstream flit valid
   East   ``ring_in_data``   in   16    upstream flit
   East   ``ring_out_valid`` out  1     downstream flit valid
   East   ``ring_out_data``  out  16    downstream flit
   East   ``scan_en``        in   1     scan shift enable
   East   ``scan_in``        in   9     chains 0 to 7 on ``clk_core``, 8 on
                                        ``clk_ring``
   East   ``scan_out``       out  9     chain outputs (0 until scan insertion)
   ====== ================== ==== ===== ===========================================

The south edge has no signal pins. A quad is two consecutive accepted beats,
upper pixel pair first. The sample computation, the texture layout and the
cache rules are given in the block specification, sections 3 to 6.

1.1 Fragment and sample handshakes
----------------------------------

A beat is transferred at a rising edge of ``clk_core`` where valid and ready
are both high. ``sc_frag_ready`` does not depend on ``sc_frag_valid`` in the
same cycle. ``sc_samp_valid`` stays high, with the data and tag stable,
until the beat is taken. One sample beat is returned for each accepted
fragment beat, in acceptance order, and carries the tag of that fragment
beat.

The block paces the first beat of each quad to the rate of its filter
lane. A count ``B`` of booked lane cycles is 0 after a core reset. In a cycle
in which the second beat of a quad is accepted, ``B`` grows by 3 for a
bilinear quad and by 8 for a trilinear quad, and in every other cycle it
falls by one, down to 0. ``sc_frag_ready`` is low for the first beat of a
quad in every cycle that begins with ``B`` above 1. The second beat is not
held by the count. Other reasons for a low ``sc_frag_ready`` are a halt, an
invalidation, the tag sweep after a reset and a full pipeline.

On sustained cache hits the block therefore accepts one bilinear quad every
four cycles (one bilinear sample a cycle) and one trilinear quad every nine.
On hits without bank conflicts, with at most two lookups in each tag bank
and the sample port ready, the sample of a beat accepted in cycle ``a`` is
valid from cycle ``a + 22`` at the latest, at any offered rate. For the
first beat of a quad this assumes that the second beat is accepted in the
next cycle, and each cycle of delay of the second beat adds one cycle
(block specification, section 9.3).

1.2 L2 port
-----------

The credit counter starts at 8 after a core reset. ``l2_req_valid`` is high
for one cycle for each request and only when a credit is held. The L2
returns each credit with one cycle of ``l2_req_credit``. The two beats of a
line come in consecutive cycles. Any beat is accepted, in any cycle, and
fills may return in any order. The L2 port is reset with ``rst_core_n``:
it returns no credit for a request issued before a core reset, and delivers
no beat of such a request after the 64-cycle tag sweep that follows it.

In the respin, a request for any entry other than the one that the head
record waits on is sent only while the credit counter (``STATUS.CREDITS``)
holds at least three credits. The counter lags the credit check by one
cycle. A request sent in cycle ``r`` reads the two counts below, from the
release of the last core reset. Every request needs ``count(r)`` of at
least 1, as in the base, and a request for another entry than the head
record's also needs ``held(r)`` of at least 3. Section 8.1 of the block
specification gives the rule and its cases::

   held(r)  = 8 - (requests sent in cycles before r - 1)
                + (credits returned with l2_req_credit in cycles before r - 3)
   count(r) = 8 - (requests sent in cycles before r)
                + (credits returned with l2_req_credit in cycles before r - 2)

2 Registers
===========

The register map is in the block specification, section 10.4. Registers are
reached over the ring (section 10.1 of the block specification). A write of
1 to ``CONTROL.INVALIDATE`` invalidates the cache, and ``STATUS.INVALIDATING``
reads 1 until it is done (section 6.5 of the block specification).

In the respin, ``STATUS`` bit 0 is ``FILL_ERROR``. It is set by each line
written with an error response and cleared by any write to ``STATUS``,
whatever the data (section 8.2 of the block specification). The base reads
the bit as 0. Section 10.4 of the block specification gives the
``clk_core`` edge at which each counter and status field follows its event.

3 Requests that meet
====================

The following table gives the outcome wherever two requests meet on one
address or resource.

.. table:: Ordering and outcomes

   ================================ ==============================================
   Case                             Outcome
   ================================ ==============================================
   Two samples of one beat need     Each sample's read cycle reads the word. No
   the same word                    extra cycle.
   Two samples need different       Read like any record, sample 0's words in the
   words in one bank                first cycle and sample 1's in the second. No
                                    extra cycle.
   Two lookups of one pass need     One slot is looked up. Both texels use its
   the same line                    way and, on a miss, wait on its one entry.
   A lookup of a line that has an   Merged into the entry; no second request. The
   allocated or issued entry        record waits for that fill.
   A lookup in the cycle after an   Same line: merged. A hit on the way just taken
   allocation in its bank           as victim: treated as a miss.
   A tag write and a lookup in one  The write takes the port; the lookup waits one
   tag bank                         cycle.
   A miss in a set whose four ways  The lookup waits until a way is allowed.
   are held by unfilled entries
   A miss with no free entry        The lookup waits until an entry is freed.
   A fill write and a head read     The fill writes first; the head read waits one
   in one cycle                     cycle.
   A fill for a line that a record  The request of the new entry waits until the
   older than the allocation reads  older record's bank read (rule 8 of the block
                                    specification).
   Fills of two lines               Accepted in arrival order. Each line's beats
                                    are consecutive.
   A fill beat with an ID that is   Dropped; ``STATUS.DROPPED`` is incremented.
   not issued                       Section 7 of the block specification gives
                                    the edge from which an entry counts as
                                    issued.
   A fill with an error response    Data written as returned; the tag stays valid;
                                    ``COUNT_ERRORS`` is incremented, and in the
                                    respin ``STATUS.FILL_ERROR`` is set. Later
                                    hits return the data with no further report,
                                    until an invalidation or a core reset.
   A fill with an error response    Respin: ``STATUS.FILL_ERROR`` is set and
   and a ``STATUS`` write in one    stays 1. ``DROPPED`` is cleared as before.
   cycle                            ``COUNT_ERRORS`` counts the line.
   A dropped fill beat with an      ``FILL_ERROR`` is not set.
   error response
   ``FILL_ERROR`` set, then a core  It reads 0 after the reset, and stays 0 until
   reset                            the next line with an error response.
   ``FILL_ERROR`` set, then a ring  It keeps its value. A ``STATUS`` write whose
   reset alone                      request reached the core domain clears it.
   ``FILL_ERROR`` set, then an      It keeps its value.
   invalidation
   ``held(r)`` of 2 or less         Respin: only the head record's entry can be
   (section 1.2)                    sent. If it is already issued, or the head
                                    record waits on no unissued entry, no
                                    request is sent until ``held`` is three.
   A request in cycle ``r`` and a   Both count from ``held(r + 2)`` on, so a
   credit in cycle ``r - 2``        count of three stays three and the next
                                    request may be for any eligible entry.
   Two requests for other entries   Both are allowed while ``held`` is 3, so
   in consecutive cycles            such requests can hold seven credits. One
                                    credit is always left for the head record's
                                    entry.
   A miss allocated while ``held``  Respin: its request waits until ``held`` is
   is 2 or less                     three or its record reaches the FIFO head.
   A ring write and a ring read of  Served in frame order. The read returns the
   one register                     written value.
   A ring write and a core update   ``COUNT_*`` and ``STATUS.DROPPED``: the write
   of a counter in one cycle        (clear) wins, and the event of that cycle is
                                    not counted.
   A descriptor write while         Not allowed while quads that use the
   fragments use the descriptor     descriptor are in the block (integration
                                    notes, section 7). The wrap modes and the
                                    trilinear bit are read when the first beat
                                    is accepted and the other fields with the
                                    derivatives, so a quad in flight across the
                                    write can take fields of both values. Such
                                    quads get undefined samples and requests.
   Core reset with traffic in       Accepted beats without a delivered sample are
   flight                           lost; credits return to 8; entries are freed.
   A stale fill after a core reset  Dropped and counted (no entry is issued).
   Ring access during a core reset  Completes with read data 0 and no write.
                                    Section 10.3 of the block specification
                                    gives when this is decided, and section
                                    2.2 the outcome of a write whose handshake
                                    the reset cuts.
   Ring reset during a handshake    The core side finishes it; a write that
                                    reached the core domain is performed; the
                                    frame is dropped.
   A transfer at edges 1 to 3 after Completed at the port as usual. The work it
   a reset pin falls                starts is lost with the rest of the work in
                                    flight; a request must be discarded by the
                                    L2 port.
   ``CONTROL.INVALIDATE`` and       Beats accepted before ``sc_frag_ready`` falls
   fragment beats                   are served from the old cache contents.
                                    Beats offered later wait, and are accepted
                                    after the sweep and looked up in an empty
                                    cache.
   ``CONTROL.INVALIDATE`` with      The sweep waits until every issued request
   requests in flight               has been filled and its records have read
                                    the banks. A fill beat during the sweep names
                                    no issued entry and is dropped and counted.
   ``CONTROL.INVALIDATE`` while     The write sets ``HALT`` from bit 0 and has
   ``STATUS.INVALIDATING`` is 1     no other effect.
   ``CONTROL.HALT`` or an           The second beat is still accepted, and
   invalidation after the first     ``sc_frag_ready`` is low from the cycle after
   beat of a quad                   it. A quad is never left half in the block.
   An invalidation while the        The drain waits until the shader core takes
   sample port is held              every sample.
   ``CONTROL.INVALIDATE`` and       The invalidation goes on and ``sc_frag_ready``
   ``CONTROL.HALT``                 stays low after it. Both stop the input at a
                                    quad boundary.
   A ring access during an          Served as usual. During the drain the
   invalidation                     descriptor rule above applies; during the
                                    sweep no beat is in the block, so a
                                    descriptor write is safe.
   Core reset during an             The reset wins: ``INVALIDATING`` reads 0 and
   invalidation                     the sweep after the reset clears the tags.
   Ring reset during an             No effect on the invalidation.
   invalidation
   An access in the first cycle     Core: ``sc_frag_ready`` rises after the
   after a reset ends               64-cycle tag sweep, at the edge given in
                                    section 2.2 of the block specification, and
                                    the first accepted beat is served normally.
                                    Ring: the first frame whose header follows
                                    an idle cycle is served. The same holds
                                    after an invalidation (block specification,
                                    section 6.5).
   ================================ ==============================================
