.. ===========================================================================
.. specification.rst - Elnath-TMU block specification
.. ===========================================================================

=====================================
Elnath-TMU texture mapping unit
=====================================

1 Design
========

Elnath-TMU is the texture mapping unit of one shader core of a phone GPU.
It accepts quads of fragment coordinates from the shader core, looks them up
in a 32 KB texture cache that is refilled from the L2, and returns filtered
RGBA8 samples in fragment order. On cache hits it delivers one bilinear
sample per clock, or one trilinear quad every nine clocks.

The cache is decoupled in the manner of the access/execute texture cache
described in *High Performance, Ultra-Low Power Streaming Systems*, section
4.1.2 (Decoupled prefetcher). Tag lookups run up to 128 records ahead of the
data banks, so L2 latency is hidden behind the pending-fragment FIFO. The
texel requests of the two samples of a beat are merged per cache word, in the
manner of the address alignment logic of *Low-Power 3D Graphics Processors
for Mobile Terminals*, section "RAMP architectures".

The block is one level, ``elnath_tmu``, implemented flat on ASAP7 with 19
SRAM macros. Its sizing parameter is ``LANES``, the number of filter lanes
(1 or 2). The block is built with one lane (section 13), and a build with
two lanes is paced at the one-lane rate (section 9.3).

1.1 Performance figures
-----------------------

The figures below are the block's targets. Section 15 gives the measured
values and the runs that produced them.

.. table:: Targets

   ========================== ============================== ==================
   Item                       Condition                      Target
   ========================== ============================== ==================
   Core clock ``clk_core``    SS, 0.63 V, 100 C              1,066.7 MHz
                                                             (0.9375 ns)
   Ring clock ``clk_ring``    asynchronous to the core       100 MHz
   Hit throughput             bilinear, sustained hits       1 sample a cycle
                                                             (at least 950
                                                             per 1,000 cycles)
   Hit latency                bilinear, no bank conflict     at most 22 cycles
   Hold                       FF corner                      met
   ========================== ============================== ==================

2 Clocks and resets
===================

2.1 Clocks
----------

The core clock ``clk_core`` is the LPDDR5X-8533 rate divided by eight,
1,066.7 MHz. It clocks the whole datapath, the L2 port and the core side of
the register handshake. The ring clock ``clk_ring`` runs at 100 MHz, is
asynchronous to the core clock, and clocks only the ring node. Every signal
that crosses between the two domains passes through a two-flop synchronizer
or is held stable by a synchronized handshake (section 10.3). ``clk_ring``
may stop between frames while no access is in its handshake.

In scan shift mode both clocks run at 100 MHz and ``scan_en`` is 1.

2.2 Resets
----------

Each domain has its own active-low reset pin, ``rst_core_n`` and
``rst_ring_n``. The pin is sampled as data by a two-flop synchronizer in its
own domain, and the synchronizer output is the synchronous reset of every
other register of that domain. Assertion and release both pass through the
synchronizer, so every register enters and leaves reset at the same clock
edge over a path that is timed like any other. The block contains no flop
with an asynchronous set or reset.

The clock of a domain must run while its reset pin is low, and a reset pin
must be held low for at least four cycles of ``clk_ring`` and of
``clk_core``. The rising edges of the domain's clock are counted from the
first one after the pin changes. The registers take their reset values at
edge 3 after the pin falls, and they leave them at edge 3 after the pin
rises, which is the first edge with the synchronized reset released. When
the pin changes within the setup and hold window of the first flop, each of
these edges can come one cycle later.

Until edge 3 after the pin falls, the domain works as if no reset were
coming. The outputs take their reset values at edge 3 and hold them in the
cycle after it, so a fragment beat, a sample beat or an L2 request can still
be transferred at edges 1 to 3, while fill beats, credits and flits sampled
at edge 3 are already ignored. Work started at those edges is lost with the
rest of the work in flight. At power-up the outputs are undefined until edge
3 of the first reset.

A core reset alone does the following.

* The input pairing, the pipeline, the pending-fragment FIFO, the miss queue
  and the fill buffer are emptied. Samples of accepted fragments that have
  not been delivered are lost.
* The credit counter is set to 8.
* All descriptors and the control register are cleared. The counters and
  the status fields are cleared, and an invalidation in progress
  (section 6.5) ends.
* The tags are invalidated by a sweep that takes 64 cycles after the
  synchronized reset is released. ``STATUS.SWEEP`` reads 1 during the sweep.
* ``sc_frag_ready`` is low from the cycle after edge 3 until the sweep has
  ended, and is first high in the cycle that begins at edge 67 after
  ``rst_core_n`` rises. ``sc_samp_valid`` and ``l2_req_valid`` are low from
  the cycle after edge 3 until the release.
* Fill beats are ignored until the release. The L2 port is reset together
  with the block and discards this core's requests and fills that are in
  flight, including requests sent at edges 1 to 3. A fill beat that arrives
  after the reset and names an entry that is not issued is dropped and
  counted (``STATUS.DROPPED``).
* A ring access served while the core is in reset completes with read data
  of zero and performs no write (section 10.3). A write whose handshake the
  reset cuts, with its request raised before the reset, is lost, and it is
  never performed after the release.

A ring reset alone returns the ring node to idle. Flits sampled at edges 1
and 2 are passed on, and ``ring_out_valid`` is low from the cycle after edge
3 until the release. A frame in progress is dropped. The core-domain
registers keep their values. A register handshake that was already started
is finished by the core side, so a write is performed only if its request
reached the core domain, and its result is dropped.

No port accepts a transfer while the logic behind it is in reset. Inputs
sampled from edge 3 after the pin falls to edge 2 after it rises are
ignored, and ``sc_frag_ready`` is low in the cycle after edge 3, so no
fragment beat can be transferred at edge 4 or later until the sweep has
ended.

3 Texture model
===============

3.1 Descriptors
---------------

Eight texture descriptors are held in registers (section 10.4). Each has a
base line address and a format word.

.. table:: Descriptor fields

   =============== ======= ===================================================
   Field           Bits    Meaning
   =============== ======= ===================================================
   ``BASE``        32      line address bits 33:2 of level 0 (the level chain
                           starts on a multiple of four lines)
   ``LOG2_WIDTH``  4       log2 of the level-0 width in texels, 0 to 12
                           (13 to 15 are read as 12)
   ``LOG2_HEIGHT`` 4       log2 of the level-0 height in texels, 0 to 12
                           (13 to 15 are read as 12)
   ``LAST_LEVEL``  4       index of the last mip level, 0 to 15
   ``WRAP_U``      2       0 repeat, 1 mirrored repeat, 2 and 3 clamp to edge
   ``WRAP_V``      2       as ``WRAP_U``, for v
   ``TRILINEAR``   1       0 bilinear from the nearest level, 1 trilinear
   =============== ======= ===================================================

3.2 Levels and lines
--------------------

Level ``l`` has log2 sizes ``lw(l) = max(LOG2_WIDTH - l, 0)`` and
``lh(l) = max(LOG2_HEIGHT - l, 0)``. A line is a 4x4 tile of RGBA8 texels
(64 bytes). A level has ``2^a`` tiles across and ``2^b`` tiles down, with
``a = max(lw - 2, 0)`` and ``b = max(lh - 2, 0)``.

Within a level the tiles are numbered in Morton order. With
``k = max(min(a, b), 1)`` and ``m = max(a, b)``, the tile offset of tile
``(tx, ty)`` has ``tx[i]`` in bit ``2i`` and ``ty[i]`` in bit ``2i + 1`` for
``i < k``, and for ``k <= i < m`` the bit ``i`` of the wider dimension
(``tx`` when ``a > b``, else ``ty``) in bit ``k + i``. The level occupies
``size(l) = 2^(2k + max(m - k, 0))`` lines, always a multiple of four.

Levels follow one another from the base::

   offset(l) = size(0) + size(1) + ... + size(l - 1)
   line      = ({BASE, 2'b00} + offset(l) + morton(tx, ty)) mod 2^34

Line bit 0 is therefore ``tx[0]`` and line bit 1 is ``ty[0]``.

3.3 Texel layout
----------------

A line holds four 128-bit words, each a 2x2 quad of texels. Texel ``(x, y)``
of a level lies in tile ``(x >> 2, y >> 2)``, in word
``w = 2 * ((y >> 1) & 1) + ((x >> 1) & 1)`` of that line, at texel select
``t = 2 * (y & 1) + (x & 1)`` of that word. Word ``w`` is bits
``128w + 127 : 128w`` of the 512-bit line and texel ``t`` is bits
``32t + 31 : 32t`` of the word. A texel is RGBA8 with R in bits 7:0, G in
15:8, B in 23:16 and A in 31:24.

4 Sample computation
====================

This section defines every result bit for bit. The reference model
(``model/``) implements it and the testbench compares against it.

4.1 Quads
---------

A quad is two consecutive accepted beats. The first beat carries pixels
(0, 0) and (1, 0) as samples 0 and 1, the second beat pixels (0, 1) and
(1, 1). The descriptor and its fields are those named by the first beat; the
second beat's ``sc_frag_desc`` is ignored. The LOD is one value for the
whole quad.

4.2 Coordinate conversion
-------------------------

Each FP32 coordinate is converted to a 28-bit signed fixed-point value ``U``
with 20 fraction bits (s8.20), using the wrap mode of its own axis.

* A value with exponent field 0 (zero or denormal) or 255 (infinity or NaN)
  converts to 0.
* Otherwise let ``T = floor(value * 2^20)``, computed exactly.
* Repeat and mirrored repeat: ``U = T mod 2^28``, read as two's complement.
* Clamp: ``U = min(max(T, -2^27), 2^27 - 1)``.

The repeat and mirror periods divide 256, so the wrapped value gives exact
results for any magnitude.

4.3 LOD
-------

With ``U(p)`` and ``V(p)`` the converted coordinates of pixel ``p``, the
differences are taken modulo 2^28 and read as signed 28-bit values::

   dux = U(1,0) - U(0,0)      dvx = V(1,0) - V(0,0)
   duy = U(0,1) - U(0,0)      dvy = V(0,1) - V(0,0)

   M = max(|dux| << LOG2_WIDTH, |duy| << LOG2_WIDTH,
           |dvx| << LOG2_HEIGHT, |dvy| << LOG2_HEIGHT)     (40 bits)

``LOG2_WIDTH`` and ``LOG2_HEIGHT`` are the level-0 values after the clamp to
12. If ``M`` is 0 the LOD is below zero. Otherwise, with ``p`` the index of
the leading one of ``M`` and ``r`` the eight bits of ``M`` just below it
(zeros are shifted in below bit 0), the LOD in units of 1/256 is::

   lod = (p - 20) * 256 + r

4.4 Level selection
-------------------

With ``L = LAST_LEVEL``:

* Bilinear descriptor: one pass at level
  ``d = min(max(floor((lod + 128) / 256), 0), L)``, or ``d = 0`` when the
  LOD is below zero.
* Trilinear descriptor: two passes. If the LOD is below zero, ``d = 0`` and
  ``f = 0``. Otherwise ``d = lod >> 8`` and ``f = lod & 255``, and if
  ``d >= L`` then ``d = L`` and ``f = 0``. The passes are at levels ``d`` and
  ``d2 = min(d + 1, L)``.

4.5 Level scaling, wrap and footprint
-------------------------------------

For a pass at level ``d`` with ``lw = lw(d)`` and ``W = 2^lw`` (likewise
``lh`` and ``H`` for v)::

   X  = (U >>> (12 - lw)) - 128        (arithmetic shift; 1/256 texel units)
   i0 = X >>> 8        fx = X & 255     i1 = i0 + 1

and ``Y``, ``j0``, ``fy``, ``j1`` alike from ``V`` and ``lh``. Each of ``i0``
and ``i1`` is wrapped on its own:

* repeat: ``i mod W``
* mirrored repeat: ``c = i mod 2W``, then ``c`` if ``c < W``, else
  ``2W - 1 - c``
* clamp: ``min(max(i, 0), W - 1)``

giving ``x0``, ``x1`` and, from ``j0`` and ``j1``, ``y0`` and ``y1``. The
footprint of a sample is texel 0 ``(x0, y0)``, texel 1 ``(x1, y0)``, texel 2
``(x0, y1)`` and texel 3 ``(x1, y1)``.

4.6 Filtering
-------------

For each channel, with ``t0`` to ``t3`` the channel values of the footprint
texels::

   top = t0 * (256 - fx) + t1 * fx
   bot = t2 * (256 - fx) + t3 * fx
   r   = (top * (256 - fy) + bot * fy + 32768) >> 16

For a trilinear descriptor, with ``r_d`` the result at level ``d`` and
``r_d2`` at level ``d2``::

   out = (r_d * (256 - f) + r_d2 * f + 128) >> 8

For a bilinear descriptor ``out = r``. Every result lies in 0 to 255.

5 Cache organization
====================

The cache holds 512 lines of 64 bytes: 4 ways of 128 sets. For line address
``line``::

   set = {line[6:1], line[1] ^ line[0]}       tag = line[33:7]

Set bit 0 selects the tag bank. Tiles side by side or stacked differ in set
bit 0, so any 2x2 block of tiles has two tiles in each bank.

Each tag bank is four 64x28 macros, one per way, each word a 27-bit tag
(bits 26:0) and a valid bit (bit 27), addressed by ``set[6:1]``. The eight
data banks are 256x128 macros. The bank of word ``w = {qy, qx}`` of a line
is ``{set[0], qy, qx}`` and its bank address is ``{way, set[6:1]}``. The four
words of one footprint always lie in four different banks or are the same
word. Replacement is tree pseudo-LRU per set, three bits each: bit 0 points
to the less recently used half (0 ways 0 and 1, 1 ways 2 and 3), bit 1 to
the less recently used way of ways 0 and 1, bit 2 of ways 2 and 3. A hit or
an allocation points the bits away from the way used.

6 Miss handling and ordering
============================

6.1 Records and entries
-----------------------

A record is one beat's work for one pass (section 9.2). Records are numbered
modulo 256, one wrap bit above the 128 FIFO places. The tag stage gives each
pass the next two numbers of its allocation pointer when the pass starts. A
record has completed when its bank read has been issued, and the number of
completed records is the read pointer. The records that have not completed
therefore hold the numbers from the read pointer up to, but not including,
the allocation pointer. A number ``n`` is taken as not completed when it
lies in this window::

   (n - read_pointer) mod 256 < (allocation_pointer - read_pointer) mod 256

Every other number has completed. An entry applies this test to ``older``
when it is allocated. After that, ``older`` and ``last`` complete in the
cycle in which the read pointer moves past them, and they stay completed.

The miss queue has 16 entries. An entry is free, allocated (waiting to
issue), issued, or filled. Each entry holds its line address, set, way, the
number of the last record that names it (``last``), and the number of the
older record it must wait for (``older``).

Each set keeps ``set_last``, the number of the last record that reads it.

6.2 Lookup rules
----------------

The tag stage handles one pass of a quad at a time. Its distinct lines are
looked up one per tag bank per cycle, in increasing slot order (section
9.2). A lookup takes three cycles in its bank. The four ways of its set are
read in the first. In the second (the read stage) the read data is compared
with the line, only a match bit and a valid bit per way are kept, and the
CAM runs. The third (the compare) takes the decision below from registers.
For every lookup:

1. The line is compared with the entries in the allocated or issued state
   (the CAM). A match merges the lookup into that entry: the texels use the
   entry's way and their records wait on the entry. The CAM never matches a
   filled entry.
2. Otherwise a valid tag match in the set is a hit.
3. Otherwise the lookup misses and allocates a free entry and a victim way
   in the cycle of its compare, and the new tag (valid) is written. The
   victim is chosen among the ways that are neither held by an allocated or
   issued entry of that set nor used by an earlier lookup of the same pass:
   the lowest-numbered invalid way if there is one, else the pseudo-LRU way
   if it is allowed, else the lowest-numbered allowed way. If no way is
   allowed or no entry is free, the lookup waits: it is replayed from its
   tag read, together with every lookup of its bank behind it. At most one
   entry is allocated in each cycle in each tag bank.
4. The tag write takes its bank's single port in the cycle after the
   compare, and the next tag read in that bank waits for one cycle.
5. Each lookup in the compare is compared with the allocation of the cycle
   before it in its bank. The same line merges into that entry, and a hit on
   the way just taken as victim is a miss. A tag write made while a lookup
   is in its read stage is applied to that lookup's match and valid bits:
   the written way becomes valid, and it matches only if the new tag is the
   lookup's own. A lookup that stays in the read stage while a lookup ahead
   of it waits takes every such write, which gives the bits of a new tag
   read.
6. At allocation the entry copies ``set_last`` into ``older``, except
   that when ``set_last`` already holds the number of the pass's own second
   record it copies the number of the record just before the pass. Then
   every lookup of the pass sets ``set_last`` of its set, and ``last`` of
   the entry it merges into or allocates, to the number of the pass's
   second record. After a reset ``set_last`` reads 255, which has
   completed.
7. Hits and allocations update the set's pseudo-LRU bits.

6.3 Requests and fills
----------------------

8. An allocated entry is eligible for an L2 request when record ``older``
   has completed, or when the entry is the one the head record waits on
   (the lowest-numbered entry in the head record's wait mask that is not
   filled). The respin narrows the first condition (section 8.1).
9. A request takes a credit, and a cycle with ``l2_req_credit`` high
   returns one. The credit counter is 8 after a core reset. The base design
   issues the lowest-numbered eligible entry when a credit is available. A
   registered 4-bit issue index and its valid bit are the only select for
   ``l2_req_id``, ``l2_req_addr`` and the entry's issued flag, and the issued
   flags are loaded from their next-state values.
10. The fill buffer assembles a line from its two beats and writes its four
    words into the four banks of its parity in one cycle, ahead of reads. A
    line returned with an error response is written as returned and its tag
    stays valid. The entry is then filled.
11. The head record may read the banks only when every entry in its wait
    mask is filled.
12. An entry is freed when it is filled and record ``last`` has completed.
13. Samples leave in fragment order.

The ``set_last`` of a set whose last reader has completed lies outside the
window, however long ago that was, so a miss in that set is eligible at
once. The reset value 255 is such a number. A stale number falls inside the
window again only after the allocation pointer has wrapped round to it. It
is always the second number of some pass, and rule 6 replaces the pass's
own. If it names a record of an earlier pass, the request waits until that
record completes or the entry's record is at the head. It can also name a
record of a later pass, because the next pass takes its numbers before the
last compare of the pass ahead of it. That record cannot complete before the
entry's own records, so the request issues only when the entry's record is
at the head. A stale number therefore only delays a request, and the head
exception of rule 8 is required for progress (*Elnath-TMU miss protocol
model checking*, section 6.6). ``COUNT_HELD`` counts the cycles in which the
head record waits on an entry that has not been issued.

6.4 Decisions taken in this specification
-----------------------------------------

* A victim is never a way used earlier in the same pass. Without this, a
  pass that hits a way of a set and then misses another line there can
  evict its own line, and the victim's fill then overwrites data that the
  pass's records still need, whether the request issues through the head
  exception or through ``older``.
* ``set_last`` and ``last`` take the number of the pass's second record
  rather than that of the beat that reads the line. This is conservative and
  only delays requests or frees.
* A pass is started only when the FIFO has room for its two records, so no
  record number in use is ever 128 or more ahead of the read pointer.
* Completion is decided by the window of numbers in use, and not by the
  distance from the read pointer. With the distance rule, a set left unread
  for 128 records would read its ``set_last`` as not completed, and its next
  miss would wait for the FIFO head.
* A second miss of one pass in one set would copy the pass's own number
  into ``older`` under the plain rule 6, and its request would then wait
  until the head record waits on it. The exception in rule 6 is safe
  because no record of the pass reads the victim's old line, and the
  pipeline model passes with it (*Elnath-TMU miss protocol model checking*, section 6.5).

6.5 Invalidation
----------------

Software invalidates the whole cache by writing 1 to ``CONTROL.INVALIDATE``,
for example after it has written new texels to memory that the cache may
hold, or after a line has returned with an error response. An invalidation
runs in three steps.

1. Stop. From the cycle after the write is performed, ``STATUS.INVALIDATING``
   reads 1 and the fragment input stops at the next quad boundary, as for
   ``HALT`` (section 10.4). Beats offered after that wait at the port.
2. Drain. The block serves every beat that it has accepted, from the cache
   contents before the invalidation. The step ends when ``sc_frag_ready`` is
   low and the block is empty in the sense of ``STATUS.IDLE``: the input
   pairing, the pipeline, the FIFO and the fill buffer are empty, every
   miss-queue entry is free (so every issued request has been filled), and
   every sample has been taken at the sample port.
3. Sweep. The tag sweep of the core reset starts at most two cycles after
   the drain ends. It clears the valid bit of every way in 64 cycles, during
   which ``STATUS.SWEEP`` reads 1. ``INVALIDATING`` falls together with
   ``SWEEP``. With ``HALT`` clear, ``sc_frag_ready`` is first high in the
   cycle that begins 68 edges after the edge that performs the write, or 67
   edges after the edge at which the last sample beat is taken, whichever is
   later.

The descriptors, ``CONTROL.HALT``, the counters, ``STATUS.DROPPED``,
``STATUS.FILL_ERROR``, the credit count, the pseudo-LRU bits and
``set_last`` are kept. When the sweep has ended, ``sc_frag_ready`` rises
in the next cycle unless ``HALT`` is set, and every line that later beats
read is requested from the L2 again. The
drain needs the L2 to return every fill and the shader core to take every
sample. The interface specification gives the outcome where an invalidation
meets fragments, fills, ring accesses and resets.

7 L2 port
=========

``l2_req_id`` is the miss-queue entry number. A request is one cycle of
``l2_req_valid`` and is sent only with a credit. The L2 returns one credit
for each request it has accepted, by one cycle of ``l2_req_credit``, and
sends no other credit pulses. A fill is two beats in consecutive cycles,
never interleaved with another line. Beat 0 carries line bits 255:0 and has
``l2_fill_last`` low, beat 1 carries bits 511:256 with ``l2_fill_last``
high. Both beats carry the entry number in ``l2_fill_id``. A line has an
error response if either beat's ``l2_fill_resp`` is not 2'b00. The fill
return has no ready, so every beat is accepted. Fills return in any order.
A beat whose ID names an entry that is not issued is dropped and counted.
An entry counts as issued for beats sampled from the edge at which its
``l2_req_valid`` rises. After a core reset the L2 returns no credit for a
request issued before the reset, and delivers no beat of such a request
after the 64-cycle tag sweep has ended. Without these two rules a stale
credit would raise the counter above 8 and a stale fill could be written as
the line of a new request with the same ID (*Elnath-TMU miss protocol model
checking*, sections 6.1 and 6.2).

8 Respin
========

The respin is a metal-only revision of the routed base that adds two
changes. Both are built from the base's spare gates and spare flops, which
are rewired in V1 and above, so the respin's layout differs from the base's
only in those layers. Each change uses at most 30 spare cells, and no cell
is added, moved or resized. The base keeps the registers below for the two
changes, so that the new logic of each starts from flops.

.. table:: Base registers read by the respin

   ======================== ============= ========================================
   Register                 Module        Content
   ======================== ============= ========================================
   ``credits``              ``tmu_missq`` credit count, 0 to 8
   ``issue_valid``,         ``tmu_missq`` the entry picked for a request in the
   ``issue_index``                        cycle before
   ``head_wait_entry``,     ``tmu_missq`` the entry that the head record waits
   ``head_wait_unissued``                 on, and whether it is still unissued
   ``event_fill_error``     ``tmu_fill``  one-cycle strobe: a line with an error
                                          response was written
   ``write_status``         ``tmu_regs``  one-cycle strobe: a write to
                                          ``STATUS`` is performed, held high in a
                                          core reset
   ======================== ============= ========================================

The paths into and out of these registers must keep at least 150 ps of
setup slack at SS in the routed base, so that the spare gates that the
respin places on them, up to 30 um away, still meet timing. Each stage of
the flow reports these slacks. The flop that holds ``head_wait_unissued``
is named ``event_held`` in the netlist.

The respin's RTL is the base RTL with the issue rule applied first and the
fill-error bit second, and the layout change of the fill-error bit starts
from the routed database of the issue rule. Both revisions are delivered.

8.1 Issue rule
--------------

Rule 8 changes in the respin. An allocated entry is eligible through
``older`` only while the credit counter holds more than two credits, and
the entry that the head record waits on stays eligible whatever the count.
Rule 9 is unchanged, so a request still needs one credit after the request
and the credit of the cycle before are counted, and the lowest-numbered
eligible entry is picked.

The rule reads the counter as it stands in the cycle of the pick, which is
the value that ``STATUS.CREDITS`` shows. It does not yet include the
request picked in the cycle before or the credit returned in the cycle
before, so it lags the credit check of rule 9 by one cycle. The rule's
decode is registered together with the counter, so that the sixteen
eligibility masks start from a flop. At the ports, a request that is sent
with ``l2_req_valid`` high in cycle ``r`` is allowed by the two counts
below, both taken from the release of the last core reset::

   held(r)  = 8 - (requests sent in cycles before r - 1)
                + (credits returned with l2_req_credit in cycles before r - 3)
   count(r) = 8 - (requests sent in cycles before r)
                + (credits returned with l2_req_credit in cycles before r - 2)

Every request needs ``count(r)`` of at least 1, as in the base. A request
for any entry other than the head record's also needs ``held(r)`` of at
least 3. The head record's entry is the one of rule 8. It is taken from a
register, so a pick sees the head record and the fills of the cycle before
it.

Because the counter lags by one cycle, two requests for other entries can
be sent in consecutive cycles while ``held`` is 3. Such requests can
therefore hold up to seven credits, and up to six when no two of them are
sent in consecutive cycles, so at least one credit is always left for the
head record's entry.

This falls short of the required rule, under which only the head record's
entry is issued while two or fewer credits remain, so that other entries
hold at most six credits. Requests for other entries are sent with
``count(r)`` of 2, that is with two credits remaining, whenever ``held(r)``
is 3. Meeting the requirement needs the request and the credit
of the cycle before in the rule's decode, within the 30 spare gates of the
change. The respin's decode does not include them.

The rule meets the other users of the credits and of the head record's
entry as follows.

* A request and a credit returned in the same cycle of the counter are
  added together. At the ports, a request in cycle ``r`` and a credit in
  cycle ``r - 2`` both count from ``held(r + 2)`` on, so a count of three
  stays three and any eligible entry can still be picked.
* When the head record's entry has already been picked or issued and the
  counter holds two credits or fewer, no entry is eligible. No request is
  sent until a returned credit raises the counter to three or the head
  record waits on an entry that is not yet issued. Every request in flight
  returns its credit, so the queue always resumes.
* The entries that a record waits on are allocated by the compares of its
  lookups, before the record is written to the FIFO, so the head record
  never waits on an entry that is not yet allocated. When the FIFO is
  empty, or the head record waits on no entry (every slot hit, or every
  entry is filled), no entry is eligible through the head while the
  counter holds two credits or fewer. A miss allocated then waits until
  the counter holds three or until its record reaches the head.
* The head record's entry is sent whenever ``count(r)`` is at least 1, as
  in the base.
* A core reset sets the counter to 8 and empties the queue, as in the base,
  and the rule's register reads as for 8 credits.

``STATUS.CREDITS`` and ``COUNT_HELD`` keep their meaning.

8.2 Fill-error bit
------------------

``STATUS`` bit 0 is ``FILL_ERROR`` in the respin. It is set by every line
that is written with an error response (section 7), which is the event
that increments ``COUNT_ERRORS``, and it is cleared by every write to
``STATUS``, whatever the data. The base reads the bit as 0. Its next state
is::

   FILL_ERROR' = event_fill_error | (FILL_ERROR & !write_status)

The bit is set at the edge at which ``COUNT_ERRORS`` counts the line, and
a write clears it at the same edge as ``DROPPED`` (section 10.4). The bit
meets the other events as follows.

* An error line and a clearing write in the same cycle leave the bit set,
  unlike ``DROPPED``, which the write clears. An error that arrives between
  a read of ``STATUS`` and the write that clears it is therefore never
  lost. ``COUNT_ERRORS`` counts the line in either case.
* A beat that is dropped because its ID names no issued entry does not set
  the bit, whatever its response.
* An invalidation keeps the bit.
* A core reset clears the bit, because the reset holds the status write
  strobe high and the fill-error strobe low. The bit reads 0 from edge 4
  after ``rst_core_n`` falls, and a ring read during the reset returns 0
  for every register. After the release it stays 0 until a line with an
  error response is written.
* A ring reset alone keeps the bit, as it keeps every core-domain register.
  A write to ``STATUS`` whose request reached the core domain before the
  ring reset is performed and clears the bit. A write whose request did not
  reach it is lost, and the bit keeps its value.

9 Pipeline
==========

9.1 Units
---------

.. table:: Units

   ========================== =============================================
   Unit (module)              Work
   ========================== =============================================
   ``tmu_coord``              input register, quad pairing, FP32 to fixed
                              point, derivatives, LOD, level and passes
   ``tmu_footprint``          level scaling, wrap, footprints, fractions,
                              line addresses, the pass's distinct lines
   ``tmu_tag``                two tag banks, pseudo-LRU, lookups, records
   ``tmu_missq``              16 entries, CAM, credits, request issue
   ``tmu_fill``               two-line fill buffer, bank writes
   ``tmu_fifo``               128 records in three 128x64 register files,
                              head readiness
   ``tmu_banks``              eight data banks, fill and read arbitration,
                              bank plan of the head record, bank conflicts
   ``tmu_xbar``               bank words to four texel slots for each lane
   ``tmu_lane``               bilinear blend and trilinear blend
   ``tmu_output``             sample buffer and the sample port
   ``tmu_ring``, ``tmu_regs`` ring node, handshake, registers and counters
   ========================== =============================================

9.2 Passes and records
----------------------

A bilinear quad is one pass of two records. A trilinear quad is two passes,
at levels ``d`` and ``d2``, and four records, written to the FIFO in the
order beat 1 level ``d``, beat 2 level ``d``, beat 1 level ``d2``, beat 2
level ``d2``. With one lane, the lane holds the four level-``d`` results
(samples 0 and 1 of both beats) until the ``d2`` pass blends them. With two
lanes, lane ``i`` holds the level-``d`` results of sample ``i`` of both beats.

The texels of a pass are numbered ``4s + k`` for sample ``s`` (0 to 3, beat
1 samples 0 and 1, then beat 2) and footprint texel ``k``. Each texel's line
is a slot. A slot is looked up only if no lower-numbered slot has the same
line.

9.3 Cycle table
---------------

The table gives the cycle in which each step's register is loaded, counted
from the acceptance of the first beat of a bilinear quad in cycle 0 with its
second beat in cycle 1, for hits with one lane and two lookups in each tag
bank. A beat accepted in cycle ``a`` must have its sample valid at
``sc_samp_data`` from cycle ``a + 22`` at the latest.

.. table:: Cycles with one lane

   ====== ===============================================================
   Cycle  Step
   ====== ===============================================================
   0, 1   input register, beats 1 and 2
   1, 2   FP32 to fixed point
   3, 4   derivatives, leading one, level and passes
   5-7    level scaling, wrap, footprints, line addresses, distinct lines
   8      pass register of the tag stage
   9, 10  tag reads, one line a bank a cycle
   10, 11 way match bits and CAM (read stage)
   11, 12 hit, merge or allocate, pseudo-LRU (compare)
   13, 14 records of beats 1 and 2 written to the FIFO
   13     head record of beat 1 and its bank plan
   14, 15 bank reads of beat 1, sample 0 and then sample 1
   15, 16 texel slots of beat 1, sample 0 and then sample 1
   16, 17 bank reads of beat 2
   16-18  horizontal blend, vertical blend and round, sample 0 of beat 1
   17-19  horizontal blend, vertical blend and round, sample 1 of beat 1
   19     trilinear blend or pass-through of sample 0, pairing register
   20     output register, beat 1, with sample 1 from its blend (valid
          from cycle 21)
   22     output register, beat 2 (valid from cycle 23)
   ====== ===============================================================

Sample 1 of a beat is read one cycle after sample 0 and follows it through
the slots and the three lane registers. The blend of sample 0 waits in the
pairing register of the sample buffer, and the output register takes both
samples in the cycle after sample 1 loads its round register. Beat 2 is read
two cycles after beat 1, so beat 1 takes 21 cycles and beat 2 takes 22, the
limit. A pass with at most one lookup in each tag bank writes its records
one cycle earlier, so its beats take 20 and 21 cycles when the lane is free.

The lane reads one record in two cycles, which is one bilinear quad in four
cycles, so the coordinate unit paces the input to the lane. It keeps a count
``B`` of booked lane cycles, 0 after a core reset. In the cycle in which the
second beat of a quad is accepted, ``B`` grows by 3 for a bilinear quad and
by 8 for a trilinear quad, which is the quad's lane cycles less the cycle
that passes. The trilinear figure holds one cycle for the fraction. In every
other cycle ``B`` falls by one, down to 0. A first beat is accepted only in a
cycle that begins with ``B`` at most 1, and the second beat is never held by
the count. The lane is then free for the quad's first read by cycle 14, as in
the table, whatever rate the shader core offers. Back-to-back bilinear quads
are accepted one every four cycles and trilinear quads one every nine.
Trilinear hits therefore give 4 samples in 9 cycles (0.44 a clock), short
of the one trilinear sample every two clocks that a lane owes at one
bilinear sample a clock.

The count is set for one lane, so a build with two lanes is paced at the
same rate. With ``LANES`` = 2 in the design and the testbench, the
``workload`` run measured 1,000 samples in 1,000 cycles on sustained
bilinear hits with the sample port ready, against about 2,000 at one bilinear sample per lane per clock, so the value does not give
the two-lane rate. The delivered build has one lane and meets its own
figure (section 15).

``B`` falls in every cycle, not with the bank reads, because records that
wait for a fill must not stop the input, which would keep lookups from
running ahead of the data banks. A miss, a bank conflict, a pass of more
than two lookups in a tag bank and a held sample port leave the lane behind
the count, and the beats behind them can take longer than 22 cycles. The
limit of the first beat also assumes that the second beat is accepted in the
next cycle. Each cycle by which the second beat is later adds one cycle to
the first beat.

Lookups of consecutive passes can meet on one line. When pass ``k``
allocates line ``L`` in its compare and a lookup of pass ``k + 1`` reads the
CAM for ``L`` in the same cycle, the CAM does not yet hold the entry. The
lookup merges in its own compare one cycle later, through the comparison
with the allocation of the cycle before (rule 5 of section 6.2), and no cycle
is added.

A pass whose distinct lines need more than two lookups in one tag bank takes
one more cycle for each. With one lane every record is read in two cycles,
one for each sample, so two samples that need different words of one bank
cost no extra cycle. With two lanes both samples are read in one cycle, and
such a beat takes a second bank-read cycle.

10 Registers and ring
=====================

10.1 Ring
---------

The ring carries 16-bit flits on ``clk_ring``. A node passes every flit on
with one cycle of delay. A frame is 16 consecutive valid flits, and frames
are separated by at least one cycle without a valid flit, so a header is a
valid flit that follows a cycle without one. After its 16th flit a node
passes further valid flits unchanged until the next idle cycle. The node
keeps sampling ``ring_in_valid`` during its reset, so a valid flit in the
first cycle after the reset is a header if the cycle before it had none,
and the rest of a frame that was cut by the reset is not taken as one.

.. table:: Frame

   ====== =============================================================
   Flit   Content
   ====== =============================================================
   0      header: bits 15:14 operation (01 read, 10 write, 00 and 11
          none), bits 13:8 hop count, bits 7:0 register word address
   1-13   padding, passed unchanged
   14     data bits 15:0
   15     data bits 31:16
   ====== =============================================================

A node that receives a read or write header with hop count 0 serves the
frame and passes the header on with operation 11 (served). A read or write
header with a non-zero hop count is passed on with the count decreased by
one. Other headers pass unchanged. A served write takes its data from flits
14 and 15, which pass unchanged. A served read replaces flits 14 and 15 with
the read data, provided the access has completed by then; otherwise they
pass unchanged. An access that arrives while an earlier one is still in its
handshake waits for it.

10.2 Timing of an access
------------------------

A write takes effect at the fourth ``clk_core`` edge after the ``clk_ring``
edge that follows the one sampling its flit 15, which is the edge that
performs it. A read returns the registers
as they stand just before the fourth ``clk_core`` edge after the
``clk_ring`` edge that follows the one sampling its header. Each is one edge
later when the request meets the synchronizer's setup window. An access
that waits for an earlier one (section 10.1) counts instead from the
``clk_ring`` edge that raises its request. The data slots at flits 14 and 15
leave room for a read that waits for a write still in its handshake.

10.3 Handshake
--------------

The ring node starts a core-domain access with a level request (four-phase)
through a two-flop synchronizer, with address, data and the write flag held
stable until the acknowledge returns through a two-flop synchronizer. The
core side performs the access once, on the rising request. Read data is
held stable in a core register until the next request. While the core
domain is in reset, an access completes at once with read data of zero and
no write. The choice is made when the access starts its handshake, after
flit 15 for a write and after the header for a read, from the core's state
as seen through the ring domain's synchronizer, which follows
``rst_core_n`` within three ``clk_ring`` cycles.

10.4 Register map
-----------------

Registers are 32 bits, addressed by word. Unmapped addresses read 0 and
ignore writes.

.. table:: Registers

   =========== ================== ==== ==========================================
   Address     Name               Type Fields
   =========== ================== ==== ==========================================
   0x00 + 2n   ``DESC_BASE``\ n   RW   31:0 ``BASE`` of descriptor n (0 to 7)
   0x01 + 2n   ``DESC_FORMAT``\ n RW   3:0 ``LOG2_WIDTH``, 7:4 ``LOG2_HEIGHT``,
                                       11:8 ``LAST_LEVEL``, 13:12 ``WRAP_U``,
                                       15:14 ``WRAP_V``, 16 ``TRILINEAR``
   0x10        ``CONTROL``        RW   0 ``HALT``: ``sc_frag_ready`` is held low
                                       from the next quad boundary,
                                       1 ``INVALIDATE``: a write of 1 starts an
                                       invalidation (section 6.5), reads 0
   0x11        ``STATUS``         RW   0 ``FILL_ERROR`` (respin, section 8.2;
                                       reserved and 0 in the base), 1 ``SWEEP``,
                                       2 ``IDLE``, 3 ``INVALIDATING``,
                                       7:4 ``CREDITS``, 15:8 ``DROPPED``
                                       (saturating); a write clears ``DROPPED``
                                       and ``FILL_ERROR``
   0x12        ``COUNT_SAMPLES``  RW   beats delivered; a write clears it
   0x13        ``COUNT_MISSES``   RW   entries allocated; a write clears it
   0x14        ``COUNT_ERRORS``   RW   lines filled with an error response;
                                       a write clears it
   0x15        ``COUNT_HELD``     RW   cycles in which the head record waits
                                       on an entry that is not yet issued; a
                                       write clears it
   =========== ================== ==== ==========================================

Reserved bits read 0. ``IDLE`` is 1 when the input pairing, the pipeline,
the FIFO, the miss queue and the fill buffer are empty and every sample has
been taken at the sample port. ``SWEEP`` is 1 while the tag sweep runs,
after a core reset or in an invalidation. ``INVALIDATING`` is 1 while an
invalidation runs. A write of 1 to ``INVALIDATE`` while ``INVALIDATING`` is
1 has no further effect, because no beat is accepted in between. Counters
wrap at 2^32.

``HALT`` and an invalidation stop the fragment input at a quad boundary.
When the first beat of a quad has been accepted, ``sc_frag_ready`` behaves
as without the stop until the second beat has been accepted, and is low
from the next cycle. Otherwise it is low from the second cycle after the
write is performed. A quad is therefore never left half in the block, and
``IDLE`` can be reached while the input is stopped.

The table below gives the ``clk_core`` edge at which each counter and
status field follows its event. A write clears a counter, or ``DROPPED``
and ``FILL_ERROR``, at the edge that performs it (section 10.2).

.. table:: Update edges of counters and status fields

   ================== ============================ ==============================================
   Field              Event                        Edge
   ================== ============================ ==============================================
   ``COUNT_SAMPLES``  sample beat taken            the edge after the one that transfers the beat
   ``COUNT_MISSES``   entry allocated              the edge after the one that allocates the
                                                   entry, which ends the lookup's compare (cycle
                                                   11 or 12 of the cycle table), so at least one
                                                   edge before the entry's ``l2_req_valid`` rises
   ``COUNT_ERRORS``   line with an error response  the second edge after the edge that samples
                                                   the line's second beat
   ``COUNT_HELD``     cycle in which the head      the edge that ends the cycle
                      record waits
   ``FILL_ERROR``     line with an error response  set at the edge at which ``COUNT_ERRORS``
                      (respin)                     counts the line
   ``DROPPED``        fill beat dropped            the second edge after the edge that samples
                                                   the beat
   ``CREDITS``        request                      falls at the edge at which the request's
                                                   ``l2_req_valid`` rises
   ``CREDITS``        credit returned              rises at the edge after the edge that samples
                                                   ``l2_req_credit`` high
   ``IDLE``           last sample beat taken       rises at the edge that transfers the beat
   ``IDLE``           fragment beat accepted, or   falls at the edge that accepts the fragment
                      fill beat sampled            beat, or at the edge after the one that
                                                   samples the fill beat
   ``SWEEP``          release of a core reset      falls at edge 66 after ``rst_core_n`` rises
   ``SWEEP``          end of the drain of an       rises at the second edge after the edge at
                      invalidation                 which the last sample beat is taken, or at
                                                   the third edge after the edge that performs
                                                   the write, whichever is later, and falls 64
                                                   edges after it rises
   ``INVALIDATING``   write of 1 to ``INVALIDATE`` rises at the edge that performs the write,
                                                   and falls with ``SWEEP`` at the end of that
                                                   invalidation's sweep
   ================== ============================ ==============================================

A record waits from the cycle after it is loaded as head record (cycle 14 of
the cycle table) to the cycle in which its entry is picked for a request,
which is two cycles before the entry's ``l2_req_valid``.

11 Memories
===========

.. table:: Macros

   ======================= ===== ================== ============ ==========
   Use                     Count Macro              Size (um)    Power (mW)
   ======================= ===== ================== ============ ==========
   Texel data, 32 KB       8     fakeram_256x128    16.72 x 84.0 4.0 each
   Tags, two banks         8     fakeram7_64x28     14.63 x 6.0  0.8 each
   Pending-fragment FIFO   3     fakeregfile_128x64 8.36 x 33.6  1.5 each
   ======================= ===== ================== ============ ==========

The SRAM Liberty files are single typical tables (218 ps clock to output,
50 ps setup and hold), so every SRAM path figure is an estimate. The kit
ships no usable simulation model for ``fakeram7_64x28`` and
``fakeregfile_128x64``, and the shipped ``fakeram_256x128`` model ORs
writes into the old word, so the project has its own models with the LEF's
pins (``tb/macros``).

12 Clock gating and test
========================

Pipeline and FIFO staging registers are clock-gated by ``ICGx1_ASAP7_75t_R``
cells behind the wrapper ``tmu_clock_gate``, with ``SE`` driven by
``scan_en``. Full scan is inserted after synthesis by the project's own
scripts, in nine chains: chains 0 to 7 on ``clk_core`` and chain 8 on
``clk_ring``. No chain ends on the first stage of a synchronizer.

13 Size
=======

The plan estimated 52,000 cells including about 1,500 spare cells, with
``LANES`` to be set after the first synthesis to the value whose count with
spares is nearest 52,000. The first synthesis gave the counts below (run
record *Run synth-01: first synthesis, LANES*).

.. table:: First synthesis

   ============== ============== ================
   ``LANES``      Cells (flat)   With spares
   ============== ============== ================
   1              72,027         about 73,500
   2              83,358         about 84,900
   ============== ============== ================

The rule gives ``LANES`` = 1, and the block is built with one lane. The
throughput goal of section 1.1 is set for one bilinear sample per clock
accordingly. The one-lane RTL of commit ``9d4d359`` synthesizes to the
counts below, so the planned size is now about 75,500 cells with the 1,500
spare cells. It stays well above the first estimate because every unit
came out over its own.

.. table:: One-lane synthesis

   ======================== ==============
   Item                     Count (flat)
   ======================== ==============
   Cells, with 19 macros    73,993
   Flip-flops               12,952
   Clock gates              240
   With spares              about 75,500
   ======================== ==============

14 Floorplan and power
======================

14.1 Outline
------------

The core holds the synthesized cell area and the macros at 52% utilization,
with a die of 1.5 : 1, wider than tall. The floorplan script derives the
size from the netlist it reads. For the frozen one-lane netlist (10,057 um2
of cells and 12,781 um2 of macros) the die is 259.36 x 172.80 um (44,818
um2, against a limit of 47,000 um2) and the core 257.20 x 170.64 um, rounded to
the 0.054 um site and the 0.27 um row.

The keep-out for the thermal sensor and process monitor is 24 x 24 um,
centred at 60% of the die width from the west edge and 35% of its height
from the south edge. It is a hard placement blockage with routing
obstructions on M1 to M4, and the rows are cut around it with a 2 um halo.

14.2 Macros
-----------

The table below gives the macro placement. Every macro is on the placement
grid with a 2 um halo.

.. table:: Macro placement

   ==================== ============================================================
   Macros               Placement
   ==================== ============================================================
   Data banks B0 to B7  one row on the south core edge: B0 to B4 west of the
                        keep-out and B5 to B7 east of it, facing in pairs across
                        14 um channels, with 12 um corridors beside the keep-out;
                        all flipped (MX or R180) so that ``rd_out`` is at the top
   Tag ways             two pairs of columns, two ways high, in the north
                        centre, one pair a tag bank, each pair's pins facing
                        a 10 um channel between its columns
   FIFO register files  side by side on the keep-out's axis, as high as the
                        tag columns allow, the first two facing across a
                        10 um channel
   ==================== ============================================================

Over a macro only M5 to M7 are free for signals, so M6 is the one
horizontal layer across the bank row. The bank nets must therefore leave the
row upwards and turn towards the crossbar above it. Soft placement
blockages cover the bank channels, both corridors and the space below the
keep-out, which keeps the crossbar and the fill logic out of them during
global placement. Repair and clock buffers can still be legalized there.

A facing pair of banks brings 534 nets into its channel (each bank has 128
``rd_out``, 128 ``wd_in``, eight address pins, ``ce_in``, ``we_in`` and the
clock). With the global-routing adjustments, M3, M5 and M7 give about 51
vertical tracks per micron after the power straps (22, 17 and 12), so
10.5 um would just hold them. The channels are 14 um wide, which leaves a
quarter of the tracks for buffers placed there.

The FIFO register files leave a band at full layer count between the bank
row and themselves (29.7 um for the one-lane netlist), in which the crossbar
collects the 1,024 ``rd_out`` nets. M2, M4 and M6 give about 48 horizontal
tracks per micron there after the adjustments, the rails and the straps
(18, 18 and 12), so those nets alone need 21 um. The floorplan script stops
when the band is below 22 um. With the tag ways four high, as for the
two-lane die, the one-lane die left 18.9 um, so the ways stand two high.
Placed directly on the bank row, the files
left a gap of 5.6 um and the band overflowed in global routing. Placed under
the north edge, they lengthened the enables of the FIFO head and tag pass
clock gates so far that setup after the tree was -221 ps (run record *Run
floorplan-01: congestion at the bank row*).

14.3 Pins
---------

The shader-core port and ``clk_core`` are on the west edge, the L2 port on
the north edge between 20% and 80% of the width, and the ring, ``clk_ring``
and scan on the east edge. The south edge has none.

14.4 Power grid
---------------

The grid runs from the M1 and M2 rails to a mesh on M8 and M9, whose M9
straps are the block's supply pins. Each net has its own strap on every
layer, and the pitch below is that of one net. The core grid is given in
the table below.

.. table:: Core grid

   ===== ========== ========== ========== ======================================
   Layer Direction  Width (um) Pitch (um) Vias to the layer above
   ===== ========== ========== ========== ======================================
   M1    across     0.018      row        M2, at every rail
   M2    across     0.018      row        stacked up to M5, at every M5 strap
   M5    up         0.12       5.4        M6
   M6    across     0.288      5.4        M7, 0.078 um cut pitch
   M7    up         0.544      10.8       M8, 0.078 um cut pitch
   M8    across     1.6        5.4        M9, 0.114 um cut pitch
   M9    up         1.6        10.8       supply pins
   ===== ========== ========== ========== ======================================

Every macro's supply pins are M4 stripes across its width, which M5 straps
over the macro pick up. Over the data banks and the FIFO files these are
0.12 um wide at a 2.16 um pitch and join the core M6. Over each tag way they
are 0.12 um wide at a 1.08 um pitch, and M7 straps of 0.544 um at a 2.7 um
pitch join the core M6 below them to the core M8 above. Wider M5 straps
there would get V4 vias whose M4 pads break rule M4.W.3. These grids take
the place of the core straps on their layers over the macro and its 2 um
halo. The tag grids have no halo above and below, since the ways are
stacked 0.48 um apart.

The static drop is at most 2% of the supply on each rail. Sign-off takes the
workload's power at TT and counts the drop from the M9 pins against 0.7 V,
so the limit is 14.0 mV. Each SRAM counts with its Liberty power on the
workload plus 4.0 mW for a data bank, 1.5 mW for a FIFO file and 0.8 mW for
a tag way. The loads of run clean-01 (136.9 mW with two filter lanes) are
given below. They rest on the SRAMs' typical Liberty views, so they and the
drops that follow are estimates.

.. table:: Load densities at TT

   ============= ========== ============ ==================
   Load          Power (mW) Area (um2)   Current (uA/um2)
   ============= ========== ============ ==================
   Tag way       3.8        87.8         62
   FIFO file     7.4        280.9        37
   Data bank     7.0        1,404        7.2
   Logic         28.1       34,900       1.2
   ============= ========== ============ ==================

The tag ways therefore set the grid in the north. A way is 6.0 um tall, so
the core M6 crosses it once for each net, and with the core grid alone the
ways dropped 18.5 mV. The tag grid brings each way's 5.4 mA to that M6
crossing over 13 or 14 M5 straps of each net, and its M7 straps carry it to
M8 within the height of the way. Every way must therefore lie under a whole
M8 strap of each net. With 1.6 um straps this holds wherever a way is
placed as long as the M8 pitch is at most the way's height (5.4 against
6.0 um), and the grid script stops otherwise. M8 carries no signals, so its
finer pitch costs no tracks.

The table below gives sign-off's static drop on the routed database of run
clean-01, first with the grid it was routed with and then with the present
grid put in its place (run record *Run ir-01: static drop over the tag
ways*). No route has yet been made on the present grid.

.. table:: Static drop

   ===================== =========== =========== ===========================
   Grid                  VDD         VSS         Worst point
   ===================== =========== =========== ===========================
   clean-01 grid         18.5 mV     17.3 mV     tag ways
                         (2.64%)     (2.47%)
   present grid          12.0 mV     12.7 mV     row ends beside macro
                         (1.71%)     (1.82%)     halos
   ===================== =========== =========== ===========================

With the present grid the tag ways drop 6.9 mV, the FIFO files 7.2 mV and
the banks 1.7 mV. The peak is now at a row end beside a macro halo, where
the last M5 strap can stand up to 5.4 um short of the end. A cell there is
fed along the M1 and M2 rails (about 28 ohm/um together) from one side
only, and for a clock buffer of 50 to 60 uW the rails add 8 to 10 mV.

14.5 Spares
-----------

Spare groups hold a NAND2, a NOR2, an INV, an AO22 (ASAP7 has no 2:1 mux
cell, so the AO22 with the group's inverter on the select serves as one),
an AOI22, an XOR2 and two scan flops on ``clk_core``. They are placed after
global placement on a 13.2 um grid, with extra groups in the keep-out
corridors and beside the miss queue and the status register. The first
placement has 247 groups (2.2% of the instances) and no cell farther than
16.9 um from a group. The groups must make up at least 2% of the routed
instances, counted without fill, tap and decap cells, and each spare flop
must share its clock leaf with functional registers.

14.6 Clock tree
---------------

Each clock has its own tree, built after placement on the net of its pin
and on no other net. The clock-gate copies and the leaf buffers are the
leaves of the tree. Each copy drives its registers directly, so a gated
register is one gate delay after its gate's clock pin, as an ungated one is
one buffer delay after its leaf buffer's input, and the builder balances
the two kinds without delay buffers.

The sizes follow from the die (259 x 173 um for the one-lane netlist) and
the cells. A leaf holds at most 10 sinks within 25 um, which a BUFx8 drives
with an edge of about 30 ps at SS. A gate with more than 16 registers, or
with registers more than 24 um apart, is copied, and each copy is placed at
the centre of its group. A copy is an ICGx1 for up to 6 registers, an ICGx2
for up to 12 and an ICGx3 above that. The trunk uses BUFx24 at the root and
BUFx12f below it on M4 to M7, and its wires are estimated on M5. A net of
the tree whose loads see an edge slower than 60 ps at SS is split into
groups of at most 8 loads within 30 um, each behind a BUFx12f at its
centre. The first one-lane tree had such nets at the third level, with up
to 16 leaf buffers on one net and edges of 400 to 490 ps.

The SRAM clock pins are taken off the net before the tree is built, so that
the builder does not give the SRAMs a tree of their own. Each pin is then
placed on the input net of its nearest leaf buffer or on one of the three
nets above it, whichever gives the best of the worst input setup slack, the
worst read-path slack and the worst input hold slack plus 30 ps. A step up
clocks the SRAM one buffer earlier, which the read path and the input hold
gain and the input setup loses. A spare flop whose leaf holds no functional
register or clock-gate copy is moved to the nearest leaf that does, within
60 um and at most four to a leaf.

The port budgets count from the mean register arrival, and every register
on a port path must lie within 5% of the period of it (46.9 ps). The
builder's branches spread by more than 130 ps, so after the split of slow
nets each port register more than 25 ps off the mean is moved to another
net of its tree within 30 um, a leaf or a trunk net, whichever puts it
nearest the mean; a register behind a clock-gate copy moves with its copy.
A copy whose enable comes from a port is held to the late side of the same
window at its own clock pin, since its enable's hold counts from there. At
most four pins join one net, in three rounds of moves, each timed with the
tree stage's estimate, whose relative arrivals were within 6.3 ps (standard
deviation) of the extracted ones on final-02. On release-01 the tree stage
left every port register within 26.8 ps of the mean in its estimate, and
the extracted route put twelve over the budget (59.9 ps at SS), most on
leaves of the core-clock register subtree, so the route ECO repeats the
moves once on the extracted arrivals with a 30 ps window (run eco-04). The specification's driving cell of every input, the
clock pins included, is a BUFx2, which puts about 60 ps of edge delay at
``clk_core`` ahead of the tree.

The trees must meet the limits below at SS with propagated clocks. Skew is
the latest minus the earliest late rising arrival over the register clock
pins of one clock. SRAM hold buffers are counted in the fan-in of the SRAM
data, address and enable pins, back to the first register, macro or port.
``make check-clocks`` measures them on the final database with its
extracted parasitics.

.. table:: Clock tree limits

   ============================= ====================== ===========================
   Item                          Limit                  Reason
   ============================= ====================== ===========================
   ``clk_core`` root position    within 20% of the die  no branch spans the die
                                 width and height of
                                 its centre
   Mean register insertion,      at most 350 ps         a root near the centre and
   ``clk_core``                                         a balanced trunk
   Register skew, ``clk_core``   at most 60 ps          what the setup uncertainty
                                                        and the port-register skew
                                                        budget leave
   Register skew, ``clk_ring``   at most 60 ps          the core's limit
   SRAM clock arrival            before the mean        any lead adds to the SRAM
                                 ``clk_core`` register  input hold
                                 arrival
   SRAM input setup slack        at least 50 ps         the early SRAM clocks take
                                                        the input hold from setup
   Hold buffers, SRAM inputs     at most 200            that hold is met by skew
   Hold buffers, whole block     at most 2,000          that hold is met by skew
   ============================= ====================== ===========================

15 Measured results
===================

The table gives the figures measured so far, with the run that produced
each (runs/README.rst). Timing is at SS for setup and at the worst corner
for hold, with propagated clocks and, from final-01 on, parasitics
extracted from the routed layout. The design is flat, so the sign-off
timing is the flat timing. Every SRAM path rests on the typical-only SRAM
views and is an estimate.

.. table:: Measured results

   ============================= ===================== =========================
   Item                          Measured              Run
   ============================= ===================== =========================
   Hit throughput, bilinear      1,000 samples per     bench ``workload``,
                                 1,000 cycles          signoff-08
   Hit latency, bilinear         22 cycles             bench ``workload``,
                                                       signoff-08
   Cells, synthesized            73,726                synth-05
   Setup WNS at placement        -81.4 ps              place-13
   Setup WNS after the tree      -106.0 ps             cts-11
   Hold WNS after the tree       +9.0 ps               cts-11
   Setup WNS at global route     +3.5 ps               grt-06
   Global-route overflow         0 edges               grt-06
   Detailed-route violations     0                     route-05, eco-06,
                                                       signoff-08
   Setup WNS, routed             +16.3 ps              final-07, signoff-08
   Hold WNS, routed              +0.4 ps (FF)          final-07, signoff-08
   Port skew, ``clk_core``       30.4 ps               final-07, signoff-08
   Static IR drop                1.15% (worst rail)    signoff-08
   DRC markers                   0                     signoff-08
   Spare cells, routed           2,048 (2.21%)         final-07
   ============================= ===================== =========================

Placement and the tree time their wires at 0.285 fF/um (run corr-01), so
their setup figures are pessimistic, and the routed design meets setup.
Final-07, which sign-off passes (signoff-08), is release-01's detailed
route (route-05) after the route ECO of runs eco-05 and eco-06: the repair moved 22 port registers to other clock nets on
their extracted arrivals and added 41 hold and 2 slew buffers, with 10 ps
more hold margin at the core-clock input ports, whose hold sign-off reads
about 5 ps below the flow; the whole design was then routed again with its
guides. Routing only the changed nets and holding the rest as fixed wiring
left markers of sign-off's end-of-line and corner rules against the held
nets, which the router does not check at a fixed shape's edge (runs eco-04
and eco-05). The cells' LEF lists only some of the V1 cuts of their
layouts as obstructions, and a VIA12 beside an unlisted cut of a clock
gate broke the deck's V1 corner spacing in every route from final-02 to
final-06; the route ECO's router now takes each unlisted cut, grown by
9 nm, as a blockage (run eco-06).

15.1 RTL freeze
---------------

The RTL was frozen at commit ``28e6005``. Later RTL changes need a reason
from a report, a review or a failing test. Commit ``f7a5c8e`` mends two
faults that failing bench runs showed: a ring read whose handshake starts
while the core is in reset now returns 0 (section 10.3), and the tag banks
clear their live matches in reset. The frozen design, with those mends, has
the figures below.

.. table:: Frozen design

   ============================= ====================================
   Item                          Value
   ============================= ====================================
   ``LANES``                     1
   Cells, synthesized            73,886 (run release-07)
   Die                           259.416 um x 173.070 um (44,897 um2)
   Core utilization at start     52%
   ============================= ====================================
