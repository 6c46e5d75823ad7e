.. ===========================================================================
.. microarchitecture.rst - Elnath-TMU unit boundaries and internal signals
.. ===========================================================================

=================================
Elnath-TMU microarchitecture
=================================

1 Hierarchy
===========

The top level ``elnath_tmu`` holds the reset synchronizers and six unit
instances. The layouts of the internal bundles are the packed structures of
``tmu_pkg``.

.. table:: Instances

   ================ ================= ===============================================
   Instance         Module            Contents
   ================ ================= ===============================================
   ``u_coord``      ``tmu_coord``     input register, quad pairing, conversion, LOD
   ``u_footprint``  ``tmu_footprint`` level scaling, wrap, footprints, distinct lines
   ``u_cache``      ``tmu_cache``     ``tmu_tag``, ``tmu_missq``, ``tmu_fill``,
                                      ``tmu_fifo`` and their macros
   ``u_readout``    ``tmu_readout``   ``tmu_banks``, ``tmu_xbar``, ``tmu_lane``
                                      (``LANES``), ``tmu_output``
   ``u_regs``       ``tmu_regs``      core-domain registers, counters, handshake
   ``u_ring``       ``tmu_ring``      ring node on ``clk_ring``
   ================ ================= ===============================================

Every internal valid and ready pair transfers at a rising edge where both are
high. All units take the synchronized core reset ``rst_n`` as a synchronous,
active-low reset, except ``u_ring``, which takes the synchronized ring reset.

2 Internal signals
==================

2.1 Coordinate unit to footprint unit
-------------------------------------

One ``pass_t`` is transferred for each pass: one for a bilinear quad, two for
a trilinear quad (``kind`` 01, then 10). ``u`` and ``v`` are the converted
s8.20 coordinates of samples 0 to 3. ``level`` is the pass's level, and
``lod_frac`` the trilinear fraction ``f`` (0 for a bilinear quad).
``log2_width`` and ``log2_height`` are the level-0 values after the clamp to
12. The coordinate unit holds ``sc_frag_ready`` low while ``halt`` is high,
from the next quad boundary. ``halt`` is the OR of ``CONTROL.HALT``, the tag
sweep, and an invalidation that waits for the block to drain.

2.2 Footprint unit to cache
---------------------------

One ``lookup_t`` is transferred for each pass. ``line[j]`` is the line
address of slot ``j = 4s + k``. ``first[j]`` is 1 if no lower slot has the
same line, and ``rep[j]`` is the lowest slot with the same line (``j``
itself when ``first[j]`` is 1). ``word[j]`` is ``{qy, qx}`` of the texel's
word in its line. ``sel[s]`` is ``{y1[0], y0[0], x1[0], x0[0]}`` of sample
``s``. ``fx`` and ``fy`` are the bilinear fractions.

2.3 Cache to readout
--------------------

``head_valid`` is high when the FIFO's head record is present and every
entry in its wait mask is filled. ``head_record`` is stable while
``head_valid`` is high. The readout raises ``head_take`` for one cycle, with
``head_valid`` high, in the cycle in which it issues the record's last bank
read. The record has completed at the end of that cycle, and the read
pointer advances.

``head_load`` is high in each cycle at whose end the head register loads,
and ``head_next`` is the record that it loads. The readout registers the
bank plan of that record in the same cycle (section 5).

``fill_write`` is a one-cycle strobe with the line's bank parity
(``set[0]``), bank address ``{way, set[6:1]}`` and 512 bits of data. The
readout writes word ``w`` (bits ``128w + 127 : 128w``) into bank
``{fill_parity, w[1], w[0]}`` in that cycle. A fill write is never delayed,
and the readout issues no bank read and no ``head_take`` in a cycle with
``fill_write`` high.

2.4 Register handshake
----------------------

``tmu_ring`` drives ``request`` from a register, and holds ``addr``,
``write_data`` and ``write`` stable while ``request`` or the synchronized
acknowledge is high. ``tmu_regs`` synchronizes ``request``, performs the
access once on its rising edge, loads ``read_data``, and then raises ``ack``.
``ack`` falls after the synchronized request falls. ``core_active`` is a
core-domain register that is 0 during the core reset. ``tmu_ring``
synchronizes ``ack`` and ``core_active``.

2.5 Status and events
---------------------

.. table:: Status and event signals

   ===================== ========== ==================================================
   Signal                From       Meaning
   ===================== ========== ==================================================
   ``sweep``             cache      tag sweep in progress, after a core reset or
                                    for ``CONTROL.INVALIDATE``
   ``sweep_start``       regs       one-cycle strobe: start the sweep of an
                                    invalidation
   ``credits``           cache      current credit count, 0 to 8
   ``empty``             cache      no lookup, record, entry or fill in the cache
   ``empty``             readout    no record, beat or sample in the readout
   ``busy``              coord,     a beat or pass is held
                         footprint
   ``event_miss``        cache      entries allocated in this cycle, 0 to 2
   ``event_fill_error``  cache      registered strobe: a line with an error response
                                    was written
   ``event_dropped``     cache      a fill beat was dropped
   ``event_held``        cache      the head record waits on an unissued entry
   ``event_sample``      readout    a sample beat was taken at ``sc_samp_*``
   ===================== ========== ==================================================

3 Latency budget
================

The 22-cycle hit latency is divided between the units as below, counted from
the acceptance of a quad's first beat with its second beat in the next
cycle.

.. table:: Latency budget

   ========================================== ======================
   Interval                                   Cycles, at most
   ========================================== ======================
   first beat accepted to ``lookup_valid``    8 (9 for trilinear)
   ``lookup_valid`` to beat 1 ``head_valid``  6
   ``head_valid`` to ``sc_samp_valid``        8
   ========================================== ======================

The budget adds up to 22, the limit itself. As built, with one lane, the
units take 8, 6 and 7 cycles for beat 1. The lane takes one sample a cycle,
so the record of beat 2 is read two cycles after that of beat 1 and beat 2
takes 22 cycles from its acceptance. A copy of the testbench that offers
the quads of the ``workload`` case one every four cycles, the rate of one
lane, measured at most 22 cycles. The committed ``workload`` run offers a
beat in every cycle, so its figure includes the wait in the FIFO.

4 Tag stage
===========

4.1 Lookup pipeline
-------------------

Each tag bank (``tmu_tag_bank``) looks up one line a cycle in three stages.
The tag macros are read in the pick stage, and their output is compared in
the read stage, so that no path runs from a macro output to a compare
decision, an allocation or a miss-queue register in one cycle. The table
lists the registers that hold a lookup in each stage.

.. table:: Lookup stages

   ========= ====================================== ====================================
   Stage     Registers                              Work
   ========= ====================================== ====================================
   pick      ``pick_line``, ``pick_slot``,          tag read of set ``pick_line[6:1]``
             ``pick_onehot`` (``tmu_tag``)
   read      ``read_line``, ``read_texels``,        27-bit compare of each way, CAM,
             ``read_same_set``,                     entries holding a way of the set,
             ``read_first_record``, ``read_pass``,  ways used by the pass, ``older``
             ``read_way_hit``, ``read_way_valid``
   compare   ``compare_*``, ``match_live``,         merge, hit or allocate, victim,
             ``match_any``, ``alloc_block``,        claims, set update
             ``done_block``
   ========= ====================================== ====================================

A lookup moves from pick to read when it is accepted (``accept``), and from
read to compare when neither bank holds (``advance``). Both moves stop on
``freeze``, so the two compare stages always hold lookups of one pass. The
read registers load on a clock gate enabled by ``accept``.

``read_way_hit`` and ``read_way_valid`` are loaded in every cycle. In the
first cycle of a lookup in the read stage they take the compare of the macro
output. Later they keep their value. In both cases the tag write of the
cycle (``last_alloc``, ``write_index``, ``write_tag``, ``last_alloc_way``)
replaces the bits of the written way when it names the lookup's set, so that
a lookup held in the read stage needs no second tag read. The compare stage
adds the allocation of the cycle before it (``alloc_block``,
``forward_line_equal``), as in rule 5 of the block specification.

The compare registers load on ``shift``, which is ``read_valid`` without a
hold of the own bank, through a clock gate. A lookup shifted while the other
bank holds leaves the compare stage empty. ``match_any`` is the OR of the
next ``match_live``, so the merge decision and ``hold`` start from one flop.
The compare stage also gives the merged entry one-hot (``merge_mask``),
formed from ``match_live`` and the forwarded allocation alone. It is the
enable of the clock gates of the entries' ``last`` fields, so that the
encoded ``claim_entry`` stays off them.

4.2 Pick registers
------------------

``pick_line`` and ``pick_slot`` load on a clock gate enabled by
``pass_load`` or ``accept``. Their data select is ``behind == 0``, which
comes from registers, because a pass is loaded only when no slot of the old
pass is behind the picks, and the line of an empty pick is never used.
``hold`` therefore reaches the pick registers only through clock-gate
enables.

4.3 Pass hand-over
------------------

A pass leaves the pass register in the cycle after its last picks are
accepted, when the waiting register is empty. Its record fields go to the
assembly register, or to the waiting register while the assembly register
holds the pass before it. A pass is assembled into its two records once
none of its lookups is in a read or compare stage, and the waiting pass then
moves up. Without the waiting register a pass could not leave before the
pass ahead of it is assembled.

``pass_done`` and ``pass_free`` are registers, computed a cycle ahead from
the next accepted slots and the next valid bits. ``pass_free`` alone
enables the clock gate of the pass register, whose copies in the flow reach
64 gates. The register therefore loads in every free cycle, and a pass that
is not taken leaves ``pass_valid`` low. At best a pass of two lookups a
bank leaves every three cycles, which is faster than the one pass in four
cycles that one lane needs. With two lanes the stage would limit the rate
below two samples a clock.

``texel_way`` and the wait masks are kept for each of four pass numbers
(``pass_number``, the count of loaded passes modulo 4). The assembly pass,
the waiting pass and the pass in the pass register can all have lookups or
unwritten records at once, and a later pass's lookups can finish while an
earlier pass waits behind the second record of the one before it.

5 Readout
=========

5.1 Bank reads
--------------

``tmu_banks`` decodes the bank plan of a record from ``head_next`` when the
head register loads, and holds it in registers beside the head. The plan
gives, for each bank, whether it is read in the first and in the second
read cycle and its address in each. The bank address and enable pins start
from these registers, the read-cycle flag and the fill write, so the head
record's fan-out to the eight banks is taken in the cycle before the read.

With one lane a record is always read in two cycles: sample 0's words, then
sample 1's. With two lanes both samples are read in one cycle, and a record
with ``conflict`` set reads sample 1's clashing words in a second cycle.
``head_take`` is raised in the record's last read cycle. A fill write takes
the banks first, and the read waits for the next cycle.

5.2 Crossbar and lanes
----------------------

Each lane has four texel slots, loaded in the cycle after the read. The
select of a slot is one-hot over bank and texel position and is registered
at the read. Each slot first picks the texel of every bank apart, and these
eight per-bank results are nets that synthesis keeps (``keep``), so that no
gate combines the texels of two banks and every select flop drives gates
beside its own bank only. The slot then takes the OR of the eight results.

A lane has three register stages (horizontal blend, vertical blend,
rounding). The trilinear blend or pass-through after them is registered by
the sample buffer and the port register of ``tmu_output``, not by the lane.
With one lane the result of sample 0 waits in the buffer's pairing register
for that of sample 1, which follows one cycle later.

