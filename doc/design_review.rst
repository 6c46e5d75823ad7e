.. ===========================================================================
.. design_review.rst - review findings against the plan, with fixes
.. ===========================================================================

==========================
Elnath-TMU design review
==========================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. The table below
keeps each finding in the project's terms, with its severity, the fix now in
the specification, and the test or run that covers it. Rows marked
*specification* were found while the plan was made precise, and had the same
treatment.

2 Findings
==========

The findings are listed in the order of the review, serious ones first.

.. table:: Findings

   ==== ======== ================================= ================================= ==================================
   Item Severity Failing case                      Fix or reason for none            Covered by
   ==== ======== ================================= ================================= ==================================
   R1   serious  Both beats of a cold quad need    Lookups compare with the previous Pipeline model; L2-model check
                 tile T. Beat 2 searches while     cycle's allocation, and the tag   of one request per line in every
                 beat 1 allocates, so T gets two   write has its own port cycle      run; RTL assertions: no tag read
                 entries, two ways and two L2      (specification 6.2, rules 4 and   and write in one cycle, no tag
                 requests; an evicted line can be  5).                               held twice in a set.
                 hit stale.
   R2   serious  The allocating record became its  The entry copies the set's last   ``missstream`` run at a fixed L2
                 set's last reader, so every miss  reader before the record updates  latency near 100 cycles, reporting
                 waited to reach the FIFO head.    it (rule 6).                      requests in flight.
   R3   serious  A way with a live entry was       No allocated or issued way is a   ``thrash`` run (five lines, one
                 chosen as victim; a later merge   victim; the CAM merges only into  set, long latency) against the
                 then read another line's texels.  unfilled entries (rules 1, 3).    model; RTL assertion on victims.
   R4   serious  Per-beat lookups needed two sets  The tag stage works on whole      ``workload`` figure
                 of one bank at tile corners, so   quads; a quad's lines at its      ``samples_per_kcycle``; ``corner``
                 a 1:1 hit stream gave about 1.78  level lie in 2x2 tiles, two per   run around texel (3.5, 3.5).
                 samples a clock.                  bank (specification 9.2).
   R5   serious  A core reset with requests out    The L2 port is reset with the     ``reset_core`` run: reset in
                 restored 8 credits and freed all  block and discards in-flight      mid-traffic, a stale fill after
                 entries, then saw extra credits   traffic; a fill for an unissued   it, and a beat in the first cycle
                 and stale fills.                  entry is dropped and counted.     of ``sc_frag_ready``.
   R6   serious  The issue-rule respin needed a    A registered 4-bit issue index    Trial ECO script on the first
                 4-to-16 decode and 16 masks,      is the only select for the        routed database, with its gate
                 about 47 gates.                   request (rule 9).                 count and an equivalence check.
   R7   serious  Unsigned 16.8 coordinates broke   Coordinates stay signed s8.20,    ``random`` and ``corner`` runs
                 clamp and LOD outside [0, 1).     wrapped or saturated by mode      against the model, u and v from
                                                   (specification 4.2).              -2 to 3 and huge magnitudes.
   R8   serious  The spare count fell under 2% of  About 190 groups, counted         Spare-map script on the routed
                 the routed instance count.        against the routed design.        database.
   R9   answered The L2 output budget was taken    Budgets count from the mean       Sign-off port-budget and clock
                 from the clock pin.               clock arrival; port registers     checks.
                                                   within 30 ps of it.
   R10  answered An error-response line stays      Stated behaviour; the respin's    ``errors`` run.
                 valid and later hits report no    sticky status bit reports it.
                 error.
   R11  minor    0.938 ns is 1,066.1 MHz.          Period 0.9375 ns.                 Sign-off ``sdc`` check.
   R12  minor    Unflipped banks put ``rd_out``    Banks flipped (MX or R180).       Floorplan check script.
                 far from the logic.
   R13  minor    A spare flop on a gated leaf      Spare flops on free-running       Spare-map script.
                 can miss a strobe.                leaves.
   R14  minor    A ring read right after a write   Data slots at flits 14 and 15.    ``ring`` run, read after write.
                 must wait for the handshake.
   R15  minor    The ``LANES`` rule left out the   Spares added before comparing.    First synthesis record.
                 spares.
   R16  minor    One last-reader number per set    Accepted: it only delays.         ``missstream`` run reports held
                 holds back requests.                                                requests (``COUNT_HELD``).
   R17  minor    Respin paths need slack for       150 ps kept in the base.          Placed timing report.
                 spare gates 25 um away.
   R18  minor    Keep-out position ambiguous.      Its centre is at 60% and 35%.     Floorplan check script.
   R19  minor    Eight addresses, eight entries    Records carry fractions and a     Record layout in ``tmu_pkg``.
                 and weights overflow 192 bits.    16-bit wait mask.
   S1   serious  A pass that hits three ways of a  A victim is never a way used      Pipeline model, run without and
        (spec.)  set and misses a fourth line      earlier in the same pass          with the rule.
                 there evicts its own line; the    (rule 3, section 6.4).
                 head exception then overwrites
                 data that the head still needs.
   S2   serious  With the tag read one cycle ahead The read stage applies the tag    Pipeline model with and without
        (spec.)  of the compare, a lookup of line  write of each of its cycles to    the read-stage merge
                 B is read in the cycle in which   the lookup's match and valid      (``no_read_forwarding``);
                 the compare two lookups ahead     bits, and the compare still takes ``thrash`` and ``reset_core``
                 allocates way 0, which held B.    the previous cycle's allocation   runs, which fail on RTL without
                 The allocation is not the         (rule 5). A lookup held in the    it.
                 previous cycle's when B is        read stage takes every write, so
                 compared, so B hits the stale way its tags are never read again.
                 0 and its records read the new
                 line's fill.
   S3   serious  ``rst_ring_n`` falls near the     Both pins are sampled as data by  ``check-resets`` on the synthesized
                 ``clk_ring`` edge that launches a their two-flop synchronizers, so  netlist: no asynchronous set or
                 register write. The request flop  assertion reaches every register  reset pin in use, and each reset
                 captures 1 while some address or  as a timed one-cycle path; the    pin reaches only its synchronizer.
                 data flops take their reset       reset takes effect at the third   Seen to fail on the netlist of the
                 value, and the core writes a      edge (specification 2.2).         earlier synchronizer and on a
                 wrong value or register. The                                        small bad case.
                 asynchronous assertion was not
                 simulated or timed.
   S4   serious  A draw loads line L, software     ``CONTROL.INVALIDATE`` stops the  RTL assertions: the sweep starts
                 writes new texels to L's memory,  input at a quad boundary, drains  only with the tag stage empty, and
                 and the next draw hits the old    the block, and runs the 64-cycle  no lookup meets a sweep write; the
                 texels. An error line keeps       tag sweep with the descriptors    ``errors`` run (draws before and
                 hitting. Only a core reset        kept; ``STATUS.INVALIDATING``     after an invalidation).
                 cleared the tags.                 reports it (specification 6.5).
   ==== ======== ================================= ================================= ==================================

3 Second review
===============

A second review of the plan worked six more cases through it. Each case
held against the plan as written. The table gives the outcome on this
design, where rows S3 and S4 above hold the two that needed a change.

.. table:: Cases of the second review

   ==== ======== ================================= ================================= ==================================
   Item Severity Failing case                      Outcome on this design            Covered by
   ==== ======== ================================= ================================= ==================================
   T1   serious  A quad hits line A in way 0 of a  Already handled. A victim is      ``directed`` steps in the
                 set whose other ways wait for     never a way used earlier in the   ``corner`` run: the miss waits
                 fills, then misses line B there.  same pass (row S1), so B waits    with every fill held, then is
                 The only victim is way 0, and B's for a free way.                   allocated once a fill returns.
                 fill overwrites A before sample
                 0 reads it.
   T2   serious  Trilinear records written beat 1  Already handled. Both beats of    ``directed`` steps in the
                 level d, beat 1 level d2, then    level d come before level d2      ``corner`` run, with the two
                 beat 2. A line read only by beat  (specification 9.2), and a        levels in one set.
                 2 at level d is evicted by a      level-d2 miss waits on the
                 level-d2 miss issued through the  level-d records through
                 head exception.                   ``older``.
   T3   serious  A ring reset during a passing     Already handled. A header is a    ``reset_ring`` run, with data
                 frame makes the node take a data  valid flit after an idle cycle,   flits shaped as hop-0 writes.
                 flit as a header and write a      and the node samples
                 descriptor.                       ``ring_in_valid`` during its
                                                   reset (specification 10.1).
   T4   serious  Non-square textures have two      Already handled. Specification    ``directed`` steps (64x16 and
                 Morton readings, so the driver    3.2 gives the address formula     16x64, every level) and unit
                 and the block can disagree.       and each level's start.           checks in the model tests.
   T5   serious  An asynchronous reset assertion   Fixed, row S3.                    ``check-resets`` and the
                 reaches registers untimed and                                       ``reset_ring`` trials.
                 splits a register write.
   T6   serious  Software cannot invalidate the    Fixed, row S4.                    ``errors`` run.
                 cache without a core reset.
   ==== ======== ================================= ================================= ==================================

4 Review of the one-lane readout and the clock tree
===================================================

The change to one filter lane and the new clock tree were reviewed in the
same way, by a reviewer given only the requirements and the changed
sections of the specification (1, 9, 13, 14.1, 14.2 and 14.6). The table
gives each case with the fix or the reason for none. Rows marked *open*
have no covering run yet.

.. table:: Findings on the one-lane readout and the clock tree

   ==== ======== ================================= ================================= ==================================
   Item Severity Failing case                      Fix or reason for none            Covered by
   ==== ======== ================================= ================================= ==================================
   U1   serious  Back-to-back bilinear quads. The  Fixed. ``sc_frag_ready`` admits   ``workload`` run: back-to-back
                 block accepted a beat a cycle     a quad's first beat only while    quads at most 22 cycles, one quad
                 but reads one record in two, so   at most one booked lane cycle     every four cycles 22, 1,000
                 quad n's second beat took 22 + 2n cycles remain (interface 1.1,     samples per 1,000 cycles.
                 cycles and, with the FIFO full,   specification 9.3). Pacing first
                 about 280.                        exposed a deadlock of tag bank 1
                                                   on the last free miss entry,
                                                   fixed in the same change.
   U2   serious  One lane: sample 1 seemed to load Reason for none. Sample 1 loads   Simulation trace of a pass with
                 the trilinear register in the     its last lane register in cycle   two lookups in each tag bank;
                 cycle that beat 1's output        19; the table now shows both      ``workload`` latency figure.
                 register is loaded, giving 23     samples (specification 9.3).
                 cycles for beat 2.
   U3   serious  A clock-gate copy drives up to 16 Fixed. A gate whose registers see Sign-off's ``clocks`` check:
                 registers with no edge limit, so  an edge slower than 60 ps at SS   clock slew at TT passes on
                 gated registers can see slow      is made larger, up to ICGx8DC     signoff-03. The register skew
                 edges and lag ungated ones.       (specification 14.6).             still misses (180.2 ps).
   U4   serious  With 350 ps of insertion the L2   Reason for none. The port budgets Sign-off's ``slack`` check in
                 outputs would keep 89.5 ps of     count from the mean register      both modes.
                 their 937.5 ps after the 470 ps   arrival (constraints, ``at_mean_
                 output delay.                     arrival``), so insertion does not
                                                   come out of them.
   U5   minor    A fixed 1,500 spares is 1.987%    Reason for none. The spare count  ``make check-layout`` (spare
                 of the one-lane instances.        is derived from the placed count  share of the routed instances).
                                                   with a growth factor (1.30), not
                                                   fixed, and placement reached
                                                   2.39%.
   U6   minor    One lane must hold four level-d   Text fixed (specification 9.2).   ``trilinear`` run.
                 results for trilinear, not two.   The RTL already holds four.
   U7   minor    An SRAM clock placed by slack can Fixed in part. Only nets that     ``make check-clocks`` on final-02:
                 arrive after the mean register    reach the SRAM before the mean    SRAM setup passes (+60.3 ps),
                 arrival, and the macro's pin load register arrival are candidates,  but 5 of 22 SRAM clocks still
                 slows the tree net it joins.      each SRAM clock pin has a         arrive after the mean. *Open*.
                                                   BUFx12f of its own, and each
                                                   candidate is timed with its
                                                   wires.
   U8   minor    Moving a spare flop to the        Fixed. Only ungated leaf buffers  ``make check-layout`` on final-02:
                 nearest functional leaf can       of ``clk_core`` are targets, at   79 spare flops stay on leaves of
                 overfill that leaf or put the     most three spare flops a leaf and their own, having no functional
                 flop behind a clock gate.         within 40 um.                     leaf with room in reach. *Open*.
   U9   minor    The 22 um stop of the crossbar    Reason for none on this die. The  Floorplan script stop; global
                 band counts only the ``rd_out``   one-lane band is 29.7 um, above   route overflow.
                 nets; with ``wd_in`` and the      the 25.8 um that every net needs.
                 address nets it needs 25.8 um.
   U10  minor    Consecutive passes missing one    Reason for none. Rule 5 of        ``directed`` and ``corner`` runs.
                 line could allocate it twice      specification 6.2 compares each
                 without a bypass.                 lookup with the previous cycle's
                                                   allocation; 9.3 now says so.
   U11  minor    A 128-bit write mask would bring  Reason for none. The data bank    Floorplan check of macro pins.
                 790 nets into a bank channel of   has no write mask (``addr_in``,
                 14 um.                            ``ce_in``, ``clk``, ``rd_out``,
                                                   ``wd_in``, ``we_in``).
   ==== ======== ================================= ================================= ==================================
