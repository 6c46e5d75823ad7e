.. ===========================================================================
.. model_check.rst - Murphi models of the miss, fill and credit protocol
.. ===========================================================================

=======================================
Elnath-TMU miss protocol model checking
=======================================

1 Models
========

The miss, fill and credit protocol of the cache is checked with two Murphi
models in ``model/murphi``, at the smallest sizes at which requests collide.
Both are checked by Rumur, which generates a C verifier for each model.

``tmu_messages.m`` holds the messages of the L2 port: requests with ID and
line, credit pulses, the two fill beats of a line, the core reset and the
stale traffic that the port can still deliver after it. Every
step is one message, in any order that the port rules allow. A message that
the receiving state does not expect is an error.

``tmu_pipeline.m`` is the tag stage, the miss queue and the FIFO, cycle by
cycle. One rule firing is one clock cycle, every decision is taken from the
registers at the start of the cycle, and all registers are loaded at its end.
It holds every table that the rules of the block specification (section 6)
read or write: the tags, the entries with ``last`` and ``older``, ``set_last``,
the credit counter, the issue register, the records with their wait masks,
the fill buffer and the data of each way.

2 Running
=========

``model/murphi/run.sh`` builds and runs every configuration from the top of
the checkout, with its output in ``build/murphi``. It fails when ``rumur`` is
missing, when a model that must pass reports an error or runs past five
minutes, or when a variant that must fail passes or fails with another
message. Each model is built and run as follows (two threads)::

   rumur --quiet --threads 2 --colour off --deadlock-detection stuck \
     --output build/murphi/NAME.c MODEL.m
   gcc -std=c11 -O2 -mcx16 -o build/murphi/NAME build/murphi/NAME.c -lpthread
   timeout 300 build/murphi/NAME

Rumur 2025.02.02 (Debian package ``rumur``) and GCC 12.4 were used.

3 Results
=========

The table below lists every configuration that ``run.sh`` checks, with the
state count and run time of one run of the script, its two threads pinned to
one processor core.

.. table:: Configurations and results

   ====================== ======== ======= ====== ====================================
   Configuration          Expected States  Time   Result
   ====================== ======== ======= ====== ====================================
   ``messages``           pass     6128    0 s    no error
   ``pipeline``           pass     286246  72 s   no error
   ``two_sets``           pass     567738  163 s  no error
   ``respin``             pass     265251  60 s   no error
   ``literal_older``      pass     291229  69 s   no error
   ``stale_fill``         fail     1628    0 s    fill of another line written into
                                                  an entry
   ``stale_credit``       fail     151     0 s    credit returned above the maximum
   ``no_exclusion``       fail     43552   6 s    bank read returns another line
   ``no_forwarding``      fail     24353   3 s    one request per line in flight
   ``no_read_forwarding`` fail     73521   14 s   bank read returns another line
   ``no_head_literal``    fail     6       0 s    pending work did not finish
   ``two_sets_no_head``   fail     931     0 s    pending work did not finish
   ``distance_no_head``   fail     41      0 s    pending work did not finish
   ====================== ======== ======= ====== ====================================

The configurations differ from the model files only in the constants below.
A failing configuration shows that the rule it drops is needed and that the
check that catches it is not vacuous. Its state count varies from run to
run, because two threads search in parallel.

.. table:: Configuration constants

   ====================== ============== ===============================================
   Configuration          Model          Constants changed
   ====================== ============== ===============================================
   ``messages``           messages       none
   ``pipeline``           pipeline       none (one set, three lines, passes of up to
                                         two lines)
   ``two_sets``           pipeline       ``SETS`` 2, ``TAGS`` 2, ``PASS_LINES`` 1
   ``respin``             pipeline       ``RESPIN_THRESHOLD`` 1
   ``literal_older``      pipeline       ``OLDER_BEFORE_PASS`` false
   ``stale_fill``         messages       ``STALE_FILL_AFTER_SWEEP`` true
   ``stale_credit``       messages       ``STALE_CREDIT`` true
   ``no_exclusion``       pipeline       ``SAME_PASS_EXCLUSION`` false
   ``no_forwarding``      pipeline       ``FORWARD_ALLOCATION`` false
   ``no_read_forwarding`` pipeline       ``FORWARD_READ`` false
   ``no_head_literal``    pipeline       ``HEAD_EXCEPTION`` false, ``OLDER_BEFORE_PASS``
                                         false
   ``two_sets_no_head``   pipeline       as ``two_sets``, ``HEAD_EXCEPTION`` false
   ``distance_no_head``   pipeline       as ``two_sets_no_head``,
                                         ``WINDOW_COMPLETION`` false
   ====================== ============== ===============================================

The ``no_exclusion``, ``no_forwarding`` and ``no_read_forwarding``
configurations also turn off the drain rule (``DRAIN_CHECK`` false), so that
their counterexamples are traces of single cycles. The whole script took
8 minutes 25 seconds, including the generation and compilation of each
verifier. The state
counts of the pipeline model are after symmetry reduction over sets, tags
and ways.

4 Message model
===============

4.1 Contents
------------

The sizes below are the smallest at which two requests meet on one line, one
way, one ID and the last credit.

.. table:: Message model sizes

   ============ ===== ============
   Item         Model Design
   ============ ===== ============
   Entries      2     16
   Credits      2     8
   Lines        3     2^34
   Ways         2     4
   Sets         1     128
   ============ ===== ============

A lookup that hits or merges changes no port state, so only misses are
rules. A miss takes a free entry and any way that no unfilled entry holds.
Any allocated entry may issue when a credit is held, and a filled entry may
be freed at any time, so every order of the FIFO is covered. The L2 returns
credits and fills in any order. No other beat comes between the two beats
of a line, but other messages may, which covers everything that can happen
in the cycle between them. A line with an error response is written
and filled like any other, so the model does not tell the two apart. A core
reset may come in any state, also between the two beats of a line. After
it, the fills of requests issued before the reset are stale. The port may
still deliver a stale beat during the tag sweep, or discard it.

4.2 Checks
----------

The message model checks the following.

* Credits held plus credits owed by the L2 equal the maximum.
* No two issued entries hold one line, and the L2 never holds two requests
  for one line or a second request with an ID whose fill it still owes.
* Beats of two lines never interleave in the fill buffer.
* A fill is written only into an issued entry whose line it carries.
* A fill beat for an entry that is not issued, and a second beat without a
  first, are dropped and never written. Counting them is left to the
  testbench.
* Every valid tag without an unfilled entry has its own line's data.
* From every state, all pending work can finish without a further reset
  (Rumur liveness). Resets can stop for good in any state, so the property
  is proved for the traffic alone and never leans on a reset to drain it.

5 Pipeline model
================

5.1 Contents
------------

The sizes below keep two passes in the FIFO, lookups of two passes at the
tag read, in the read stage and at the compare, and more lines than ways in
a set. The ``pipeline``
configuration has one set with three lines and passes of one or two lines.
The ``two_sets`` configuration has two sets of two lines each and passes of
one line, so that a set can go unread while the read pointer wraps.

.. table:: Pipeline model sizes

   ================= ========================= ==========================
   Item              Model                     Design
   ================= ========================= ==========================
   Entries           2                         16
   Credits           2                         8
   Tag banks         1                         2
   Sets              1 or 2                    64 in each bank
   Ways              2                         4
   Lines             3 in one set, or 2 in     2^34
                     each of two sets
   FIFO records      4                         128
   Record numbers    3 bits (one wrap bit)     8 bits (one wrap bit)
   Records per pass  2                         2
   Lines per pass    1 or 2                    up to 16
   ================= ========================= ==========================

Each cycle takes these inputs: a new pass, an L2 credit pulse, the first
beat of a fill for any request that the L2 holds, a readout stall (bank
conflict or sample back-pressure) and the victim way. Any way that rule 3
allows may be the victim, which covers the specification's choice (an
invalid way first, then the pseudo-LRU way, then the lowest allowed way).

5.2 Cycle rules
---------------

The model fixes the timing below. Where the block specification leaves a
cycle open, the choice is listed in section 7.

.. table:: Pipeline timing in the model

   ================================ ==========================================
   Step                             Cycle
   ================================ ==========================================
   Tag read of a lookup             t, on the state at the start of t
   Read stage: CAM, tag write       t + 1, the CAM on the state at the start
   merged into the match            of t + 1, with the tag write of t + 1
   Compare, merge, hit or           t + 2, with the allocation of cycle t + 1
   allocate                         forwarded
   Tag write of an allocation       t + 3, no tag read in that cycle
   First tag read of a pass         cycle after the last tag read of the pass
                                    before it
   Issue select                     from the registers, with the issued flag
                                    and the credit count loaded at the end of
                                    the cycle
   ``l2_req_valid``                 cycle after the select
   Fill beats 0 and 1               t and t + 1
   Fill bank write, entry filled    t + 2, no head read in that cycle
   Head bank read, completion       any cycle in which the head is ready and
                                    no fill is written
   Entry free                       cycle after its ``last`` record completed
   ================================ ==========================================

5.3 Checks
----------

The pipeline model checks the following.

* DATA: at its bank read, every line of the head record is found in the way
  that its lookup gave, and that way holds the line's fill.
* ORDER: only the head record reads, so records complete in order by
  construction. The model checks that no FIFO slot is overwritten and that
  no record number in use is ``DEPTH`` or more ahead of the read pointer.
* Credit conservation: credits held, plus a request on the port, plus
  credits owed by the L2, equal the maximum.
* One unfilled entry per line, one valid tag per line in a set, one unfilled
  entry per way, no request for a line that the L2 already holds, and no
  merge into an entry that is being freed.
* Deadlock freedom: from every reachable state, with no new pass, a prompt
  L2 and no readout stall, all work finishes within 200 cycles. This drain
  runs inside one rule (``drain``), because Rumur's liveness prover did not
  finish within five minutes on this model.

6 Findings
==========

6.1 Stale fills after a core reset
----------------------------------

The drop rule for a beat whose ID names no issued entry protects only until
that ID is issued again. If a fill of a request from before a core reset
arrives after the first new request with the same ID, it is written as the
new line. The counterexample (``stale_fill``) is one miss of line A that
issues with ID i, a core reset before the fill, the end of the sweep, a
miss of line B that issues with ID i again, and then A's two-beat fill with
ID i. No request can leave before the 64-cycle tag sweep ends, so the port
must have discarded every stale beat by then. With that rule the model
passes.

6.2 Stale credits after a core reset
------------------------------------

The counter is set to 8 at a core reset. A credit pulse for a request that
was issued before the reset raises it above the maximum (``stale_credit``).
The port must return no credit for a request issued before a core reset.

6.3 Same-pass victim exclusion
------------------------------

Without the exclusion of ways used earlier in the same pass, a bank read
returns the wrong line (``no_exclusion``). A pass of line A misses and fills
way 1. A second pass reads A and then B. A merges into A's entry, whose fill
is written in the cycle of A's CAM, and B misses and takes way 1 as victim.
B's entry waits only for the record before its pass (section 6.5), so it
issues as soon as the first pass completes, and its fill overwrites A before
the second pass reads A. The records wait on B's entry, so the failure does
not depend on L2 latency. With the literal ``older`` rule the same failure
is reached through the head exception. With the exclusion the model
passes.

6.4 Allocation forwarding
-------------------------

Without the comparison with the previous cycle's allocation, the model
fails (``no_forwarding``). In the run recorded here, two passes in a row
look up one cold line. The second lookup is compared in the cycle after the
first allocates, so both allocate and two unfilled entries hold one line.
Other runs end in a stale hit. A pass of line A fills way 1, and a later
pass looks up B and then A. B takes way 1, and A's compare in the next
cycle sees A's old tag there, so A's records read B's fill. With forwarding
the model passes.

6.5 The ``older`` number of a second miss in one set
----------------------------------------------------

Rule 6 of the specification copies ``set_last`` at allocation and then lets
every lookup of the pass update it. When an earlier lookup of the same pass
has already updated ``set_last`` of that set, a later miss in that set
copies the pass's own second record number. Its request then waits until
the head record waits on it, so no L2 latency is hidden for it. Without the
head exception this deadlocks at once (``no_head_literal``): a pass of two
cold lines of one set allocates two entries, and the second waits for the
pass's own record.

The models therefore copy the number of the record just before the pass
(``first - 1``) into ``older`` when ``set_last`` already holds the pass's
own number. The same-pass exclusion guarantees that no record of the pass
reads the victim's old line, so this is safe. The model passes with it
(``pipeline``) and with the literal rule (``literal_older``).

6.6 Stale ``set_last`` numbers
------------------------------

A set's ``set_last`` keeps the number of its last reader after that record
has completed. The models first took a number as completed when it lay in
the ``DEPTH`` numbers below the read pointer (the distance rule). Once
``DEPTH`` records (128 in the design) have completed after the last reader
of a set, its ``set_last`` then reads as not completed again, the reset
value included. A miss in such a set copies the stale number and is held
until its own record is at the FIFO head. Without the head exception this
deadlocks (``distance_no_head``): after reset, passes of set 1 move the read
pointer four records on, and a miss in set 0 copies the reset value 7,
which then reads as not completed.

The RTL instead takes a number as completed when it lies outside the window
from the read pointer up to the allocation pointer, which holds exactly the
numbers of the records that have not completed. The entry applies the test
once, at allocation, and then waits for the read pointer to move past
``older``. The models now follow the RTL (``WINDOW_COMPLETION`` true). A stale
number that lies outside the window then reads as completed. The
specification (sections 6.1 and 6.3) states the window rule.

A stale number can still fall inside the window after the allocation
pointer has wrapped round to it, and it can then name a record of a later
pass. Without the head exception the two-set model deadlocks
(``two_sets_no_head``). After reset, two passes of set 1 complete and move
both pointers to 4. A pass of a cold line of set 0 takes records 4 and 5.
While its lookup is in the read stage, the next pass is accepted and takes
records 6 and 7, which wraps the allocation pointer to 0. The lookup then
misses at its compare and copies the reset value 7 of ``set_last`` into
``older``. Number 7 lies in the window and is the second record of the next
pass. It cannot complete before records 4 and 5, and these wait on the new
entry, so only the head exception can issue its request.

Before the read stage was added, the next pass could be accepted no earlier
than the cycle of the last compare of the pass ahead of it, so the two-set
model passed without the exception. In the RTL a pass takes its numbers in
the cycle of the last tag read of the pass ahead of it, two cycles before
that lookup's compare, so the case belongs to the design and not to the
model. Rule 6 already replaces the pass's own second number, and
``set_last`` only ever holds a second number. A stale number in the window
therefore names either an earlier pass, which only delays the request, or a
later one, which holds the request until its own record is at the head. The
head exception of rule 8 is required for progress with the window rule too,
and the design keeps it. The specification (section 6.3) states this. With
the exception the ``pipeline``, ``two_sets`` and ``respin`` configurations
pass.

6.7 Merge into an entry filled between CAM and compare
------------------------------------------------------

The CAM runs in the read stage and the merge in the next cycle, so an
entry can be filled in between (the ``no_exclusion`` trace contains such a
merge). The merge still names the filled entry and updates its ``last``.
This is safe, because an entry is freed no earlier than two cycles after its
fill (bank write, head read, then free), and the model asserts that a merge
never targets an entry that is being freed. The CAM result must not be kept
for more than one cycle, which is why a stalled compare replays its lookup
(section 7).

6.8 Respin issue rule
---------------------

With the respin rule (only the head record's entry issues when few credits
remain, here one of two), the model passes, including deadlock freedom.

6.9 Tag write during the read stage
-----------------------------------

The tags of a lookup are read two cycles before its compare. An allocation
made in the cycle of the read writes its tag in the next cycle, while the
lookup is in its read stage, and is no longer the previous cycle's when the
lookup is compared. Without the read stage's merge of that write, a bank
read returns the wrong line (``no_read_forwarding``). A pass of line A
misses and takes way 0, which holds line B, in the cycle in which the next
pass's lookup of B is read. The read returns B's old tag, B's compare finds
a hit on way 0, and B's records read A's fill. With the merge the model
passes.

7 Decisions taken in the models
===============================

The block specification leaves the points below open. The models take these
choices, and the RTL must take the same or show that its own is equivalent.

* A lookup reads the tags in one cycle, runs the CAM and merges the tag
  write of the next cycle in its read stage, and compares in the cycle after.
  The allocation's tag write takes the port in the cycle after the compare.
* A lookup that must wait (no allowed way or no free entry) is replayed: it
  is read again, and the lookups behind it in the read stage and at the tag
  read are discarded and read after it. A compare therefore always works on
  a read of two cycles before, with the write of the cycle between merged,
  and the only other forwarding needed is that of the previous cycle's
  allocation. The RTL holds a waiting lookup's successor in its read stage
  instead, and merges every tag write of its set there, which gives the
  match bits of a new read.
* The held-way mask and the free entry are taken from the entry registers
  in the compare cycle, so they include the previous cycle's allocation.
* The first lookup of a pass may be read in the cycle after the last tag
  read of the pass before it, so both forwardings also act across passes.
* ``set_last`` is updated at each lookup's compare. ``older`` follows
  section 6.5.
* ``set_last`` resets to the read pointer minus one (8'hFF), so it reads as
  completed.
* A number has completed when it lies outside the window from the read
  pointer to the allocation pointer. An entry tests ``older`` once, at
  allocation, and then waits for the read pointer to move past it.
* Every record of a pass carries the pass's whole wait mask and reads all of
  its lines. This is conservative against per-beat masks.
* The head's entry (rule 8) is the lowest-numbered entry of the head record's
  wait mask that is not filled.
* The second tag bank is not modelled. The two banks never share a line or
  a set, so they meet only at the free entries and at the issue select. When
  both allocate in one cycle they must take different entries (for example
  bank 0 the lowest free entry and bank 1 the highest), and both must
  forward their allocation only within their own bank.
* A merge does not update the pseudo-LRU bits (rule 7 names hits and
  allocations only). The models choose any allowed victim, so this choice
  does not affect their results.

8 Changes to the specification
==============================

The following rules should replace or extend those of the block
specification. Rules 3 and 6 of section 6.2 and the L2 port rules of
section 7 already carry the first three of them.

* Section 6.2, rule 6: at allocation the entry copies ``set_last``. If
  ``set_last`` already holds the number of the pass's second record, the
  entry copies the number of the record just before the pass instead.
* Section 6.2, rule 3: a lookup that waits is replayed from its tag read,
  together with every lookup behind it.
* Section 7, and interface section 1.2: after a core reset the L2 port
  returns no credit for a request issued before the reset, and delivers no
  beat of such a request after the tag sweep has ended.
* Sections 6.1 and 6.3: a record number has completed when it lies outside
  the window from the read pointer to the allocation pointer, so a stale
  ``set_last`` outside the window does not hold back a miss. The head
  exception of rule 8 stays required for progress, because a stale number
  inside the window can name a record of a later pass (section 6.6).
* Section 6.4, first item: without the exclusion the victim's fill can
  overwrite the pass's own line whether the request issues through the head
  exception or through ``older``.

9 Directed tests
================

Each counterexample becomes a directed test for the top-level testbench.
The reference model gives the expected samples. All tiles of a test lie in
one set, and so in one tag bank, unless stated. Descriptor 0 has
``LOG2_WIDTH`` = ``LOG2_HEIGHT`` = 11, ``LAST_LEVEL`` = 0, bilinear, clamp,
and a ``BASE`` that is a multiple of 32, so that tiles whose x differ by a
multiple of 16 and whose y differ by a multiple of 8 share a set. Tiles
A (0, 0), B (16, 0), C (0, 8), D (16, 8) and E (0, 16) are used. A sample
on tile (tx, ty) has u = (4 tx + 2) / 2048 and v = (4 ty + 2) / 2048, so
that its footprint lies in that tile. With ``LAST_LEVEL`` = 0 every quad
reads level 0. A victim is the lowest-numbered invalid way if there is one
(rule 3), so four quads on A, B, C and E after a reset place them in ways
0, 1, 2 and 3 and leave the pseudo-LRU bits of the set at 000 whatever
their value before.

9.1 Stale fill after a core reset
---------------------------------

1. Send a quad with all samples on A. Hold its fill. One request is
   issued, with ID i.
2. Assert ``rst_core_n`` for 4 cycles.
3. During the tag sweep, drive A's two-beat fill with ID i. Expected: both
   beats are dropped and ``STATUS.DROPPED`` reads 2.
4. After the sweep, send a quad on B and answer its request after 20
   cycles. If the lowest free entry is allocated, its ID is i again.
   Expected: the samples are B's, and ``STATUS.DROPPED`` stays 2.
5. Repeat with the reset asserted between beat 0 and beat 1 of a fill, and
   beat 1 driven after the reset ends. Expected: beat 1 is dropped and
   counted, and nothing is written.

The bench's L2 model must never deliver a pre-reset beat after the sweep,
and should assert this.

9.2 Credits across a core reset
-------------------------------

1. Send eight quads, each on its own cold tile of any set, with the credit
   returns held. Eight requests are issued and ``STATUS.CREDITS`` reads 0.
2. Assert ``rst_core_n``. The bench's L2 model drops the eight outstanding
   requests and their credits.
3. Expected: ``STATUS.CREDITS`` reads 8 after the sweep. Then send 16 quads
   on cold tiles with a fixed L2 latency of 100 cycles. At most 8 requests
   are ever outstanding, and every sample is correct.

9.3 Same-pass victim exclusion
------------------------------

1. After a reset, send four quads whose samples all lie on A, then on B,
   then on C, then on E, with an L2 latency of 20 cycles, and wait for
   their samples. A, B, C and E are placed in ways 0, 1, 2 and 3.
2. Send one quad with sample 0 on A, sample 1 on B, sample 2 on C and
   sample 3 on D. The lookups hit ways 0, 1 and 2 in that order, which
   leaves the pseudo-LRU pointing at way 0.
3. Expected: D takes way 3 (evicting E), exactly one request (for D) is
   issued, and all four samples match the reference. Without the
   exclusion, D would take way 0 and sample 0 would return D's texels.

9.4 Back-to-back lookups
------------------------

1. Place tile B in the cache with one quad and wait for its samples. Then
   send quad 1 with samples 0 and 1 on B and samples 2 and 3 on cold tile
   A, followed at once by quad 2 with all samples on A. Quad 1 looks up B
   and A in consecutive cycles, and quad 2's lookup of A is compared in the
   cycle after quad 1's compare of A. Expected: exactly one request for A,
   and both quads' samples are correct.
2. After a reset, fill the set with A, B, C and E as in section 9.3, step
   1. The pseudo-LRU then points at way 0 (A). Send a quad with samples 0
   and 1 on D and samples 2 and 3 on A. D takes way 0, and the lookup of A
   is compared in the cycle after D's compare, with A's old tag in its
   match bits. Expected: a request for D, then one for A (which takes way
   2), and correct samples.

9.5 Two misses of one pass in one set
-------------------------------------

1. Send a quad with samples 0 and 1 on cold tile A and samples 2 and 3 on
   cold tile B, with a fixed L2 latency of 100 cycles.
2. Expected: both requests are issued before the first fill returns, and
   the samples are correct. With the literal rule 6, B's request waits
   until the head record waits on it, and ``COUNT_HELD`` increases.

9.6 A set unread for 128 records
--------------------------------

1. After the reset and sweep, send 64 quads whose samples lie only in tiles
   of sets other than that of A, with an L2 latency of 20 cycles, and wait
   for their samples. This completes 128 records.
2. Send a quad with all samples on A, with an L2 latency of 100 cycles.
3. Expected: the samples are correct and the block does not hang. The
   reset value 255 of ``set_last`` lies outside the window, so the request
   for A is eligible at once.

9.7 Fill written between CAM and compare
----------------------------------------

1. Send a quad with all samples on cold tile A.
2. Send a second quad on A, and sweep the L2 latency of A's fill cycle by
   cycle over 30 runs so that its bank write falls before, in, and after the
   cycle of the second quad's CAM.
3. Expected: one request for A in every run, and correct samples.

9.8 Tag write during the read stage
-----------------------------------

1. After a reset, fill the set with A, B, C and E as in section 9.3, step
   1, so that the pseudo-LRU points at way 0 (A).
2. Send a quad with sample 0 on D, sample 1 on B and samples 2 and 3 on A.
   The lookups of D, B and A are read in consecutive cycles, so A is read in
   the cycle of D's compare, in which D takes way 0. D's tag write falls in
   A's read stage.
3. Expected: B hits way 1, a request for D, then one for A (which takes way
   2), and correct samples. Without the read stage's merge, A hits way 0
   and sample 2 and 3 return D's texels.

9.9 Stale ``set_last`` naming a later pass
------------------------------------------

1. After the reset and sweep, send 126 quads whose samples lie only in
   tiles of sets other than that of A, with an L2 latency of 20 cycles, and
   wait for their samples. This completes 252 records, and A's set still
   holds the reset value 255 in ``set_last``. Three of these tiles must lie
   in A's tag bank.
2. Send a quad with samples 0 to 2 on those three tiles and sample 3 on A,
   followed at once by a quad on one of those tiles, with an L2 latency of
   100 cycles. A is looked up last of four lines in its bank, so the second
   quad's pass takes records 254 and 255 before A's compare.
3. Expected: the samples are correct and the block does not hang. The
   request for A is held until record 252 is at the FIFO head, and
   ``COUNT_HELD`` increases. Without the head exception the request would
   never issue.

10 What the models leave out
============================

The message model leaves out the pipeline timing, the record numbers and
the order of requests (any allocated entry may issue), the pseudo-LRU (any
free way is a victim), the fill data, the ``STATUS.DROPPED`` saturation and
the register ring.

The pipeline model leaves out resets and stale traffic (covered by the
message model), error responses, the second tag bank, the pseudo-LRU (any
allowed way is a victim), trilinear quads (two passes in a row), passes of
more than two lines, per-beat wait masks, bank conflicts other than as readout
stalls, and the FIFO's record write stage (records enter the FIFO in the
cycle after their last compare, one cycle early). Passes of two lines and a
stale ``set_last`` are not checked together, because the model with two
sets and two-line passes ran past five minutes (over 1.6 million states).
The models give a pass its record numbers one cycle later than the RTL
(section 6.6).
Deadlock freedom is checked for one drain from each state, with a prompt
L2, no readout stall and one victim choice, and not as liveness over every
input. The proposed ``set_last`` valid bit (section 6.6) is not modelled.
The RTL's waiting register for a second pass and its four sets of pass
results are left out, because the model writes records in the cycle after
the last compare. The distance rule is kept only for ``distance_no_head``.
