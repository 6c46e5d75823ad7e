.. ===========================================================================
.. README.rst - table of implementation runs
.. ===========================================================================

==========================
Elnath-TMU run table
==========================

Each run that decided something has a record in this folder, failed runs
too. Timing is setup at SS, 0.63 V, 100 C, with 5% derates and 28 ps of
uncertainty, before the clock tree (ideal clocks) up to place-10, and with
propagated clocks and placement parasitics from cts-01 on, where hold is the
worst of SS and FF. A dash marks a figure that the stage does not give.

.. table:: Runs

   ============ ======== ============== ========= ========== ====== ======== ====== ==========================
   Run          Commit   Stage reached  WNS (ps)  TNS (ns)   Hold   Overflow DRC    Area
   ============ ======== ============== ========= ========== ====== ======== ====== ==========================
   synth-01     fceb9d5  synthesis      --        --         --     --       --     83,358 cells, 23,754 um2
                                                                                    with macros
   place-01     fceb9d5  detailed       -361.4    -220.7     --     --       --     26,013 um2, 56% of core
                         placement
   place-02     --       detailed       -311.8    -91.4      --     --       --     84,420 cells
                         placement
   place-03     --       detailed       -321.3    -109.8     --     --       --     84,321 cells
                         placement
   place-04     --       detailed       -351.9    -148.0     --     --       --     85,748 cells
                         placement
   place-05     --       detailed       -354.0    -94.7      --     --       --     86,159 cells
                         placement
   place-06     --       detailed       -375.3    -48.8      --     --       --     85,761 cells
                         placement
   place-07     a4bf1b9  detailed       -366.2    -51.5      --     --       --     85,827 cells
                         placement
   place-08     a4bf1b9  detailed       -491.3    -62.1      --     --       --     85,825 cells
                         placement
   scan-01      cd0da59  detailed       -499.9    -66.5      --     --       --     26,267 um2, 56% of core
                         placement
   synth-02     da00f5f  synthesis      --        --         --     --       --     89,337 cells, 24,452 um2
                                                                                    with macros
   respin-trial b96fe1f  ECO at global  -979.2    -24.2      3.3    0        --     19 spare gates in 8 groups
                         route
   place-09     85967a8  detailed       -8.5      -0.03      --     --       --     26,273 um2, 56% of core
                         placement
   cts-01       --       clock tree     -112.9    --         --     --       --     legalization failed
   cts-02       --       clock tree     -40.5     -12.4      --     --       --     legalization failed
   cts-03       85967a8  clock tree     -65.4     -3.4       3.7    --       --     28,742 um2, 61% of core
   synth-03     bff5ff7  synthesis      --        --         --     --       --     89,011 cells, 24,449 um2
                                                                                    with macros
   place-10     bff5ff7  detailed       -2.5      -0.006     --     --       --     27,103 um2, 57% of core
                         placement
   cts-04       74a2601  clock tree     -54.2     -0.23      3.4    --       --     29,702 um2, 62% of core
   grt-01       aa0e124  global route   -374.6    -57.0      -322.0 745      --     29,788 um2, 62% of core
   route-01     8cdc647  detailed route --        --         --     745      49,349  first pass only; stopped
   place-11     a505dfd  detailed       -5.8      -0.02      --     --       --     27,240 um2, 57% of core,
                         placement                                                  2.16% spares
   cts-05       a505dfd  clock tree     -21.2     -0.18      6.1    --       --     29,947 um2, 63% of core
   grt-02       a505dfd  global route   -183.4    -39.0      -73.6  0        --     29,979 um2, 63% of core
   route-02     a505dfd  detailed route --        --         --     0        14,590 after two passes
                                                                                    (47,569 after one)
   fp01-base    bda235b  clock tree     -54.2     -0.23      3.4    >0       --     29,702 um2, 62% of core
   fp01-t2      --       clock tree     -221.2    -75.04     3.5    0        --     29,992 um2, 63% of core
   fp01-t3      8fe38a1  clock tree     -21.2     -0.18      6.1    0        --     29,947 um2, 63% of core
   cts-06       88ac58b  clock tree     -21.2     -0.18      6.1    --       --     29,946 um2, 63% of core
   grt-03       88ac58b  global route   -161.8    -27.9      -27.1  0        --     29,976 um2, 63% of core
   route-03     88ac58b  detailed route --        --         --     0        0      14 passes, 1 h 33 min
   final-01     5dff031  fill, GDS      -237.9    -42.8      -34.1  --       0      extracted; route-03 without
                                                                                    timing repair
   signoff-01   5dff031  sign-off       -237.9    -42.8      -34.1  --       0      23 checks pass; slack,
                                                                                    electrical, clocks, sdc, ir fail
   eco-01       5bb8907  route ECO      -71.7     -1.6       +10.0  --       1.9 M  repair estimate; route
                                                                                    stopped at 30% of pass 1
   signoff-02   2f636ab  sign-off       -237.9    -42.8      -34.1  --       0      make signoff on final-01:
                                                                                    24 pass; slack, electrical,
                                                                                    clocks, ir open
   respin-      597cd68  ECO on routed  -261.7    --         -72.5  --       0      19 spare gates in 10 groups;
   trial-2                                                                          equivalent; routed in two
                                                                                    passes
   clean-01     0d59bde  sign-off from  -237.9    -42.8      -34.1  0        0      make signoff in a fresh
                         a clean                                                    clone: bit-identical to
                         checkout                                                   final-01, 2 h 52 min
   eco-02       1e19027  route ECO      -73.9     -1.7       +10.0  --       2,985  repair estimate; route
                                                                                    stopped by DRT-1231 four
                                                                                    times, stage failed
   corr-01      1a6f44f  re-timing of   -265.9    -195.4     --     --       --     tree estimate at 0.285 fF/um;
                         clean-01                                                   placed -212.9, routed -237.9
   ir-01        1be1ddb  power grid on  --        --         --     --       --     static drop 1.71% VDD,
                         clean-01's                                                 1.82% VSS (2.64% and
                         routed                                                     2.47% before)
                         database
   respin-03    fa06cdd  ECO on routed  -237.9    -43.0      -24.0  --       0      21 gates and 2 flops, 5
                         base                                                       gates and 1 flop; equivalent
   tree-01      fc1e6f2  clock tree,    --        --         --     --       --     register arrivals 591-938
                         probes                                                     ps stock, 382-534 ps best
   synth-04     28e6005  synthesis      --        --         --     --       --     73,745 cells, one lane
   place-12     44cfecf  detailed       -81.4     -9.86      --     --       --     signal wires at 0.285 fF/um;
                         placement                                                  2.49% spares
   cts-07       44cfecf  clock tree     -110.2    -5.33      +9.6   --       --     5,449 hold buffers
   grt-04       44cfecf  global route   -31.1     -0.10      +1.8   0        --     repair on route parasitics
   route-04     44cfecf  detailed route --        --         --     0        0      5 passes, 66 min, 33.7 GB
   final-02     44cfecf  fill, GDS      -17.5     -0.05      +2.6   --       0      flow's extracted report
   signoff-03   a7d6911  sign-off       +3.1      0.0        -10.4  --       1      SIGNOFF FAIL; hold, port
                                                                                    skew, 2 slew pins, one V1
                                                                                    marker open
   eco-03       a7d6911  route ECO      -13.0     -0.02      +10.0  --       46     repair estimate; route
                                                                                    stopped at 46 violations
   respin-04    8d43f2c  ECO on routed  -24.0     --         -14.7  --       1      23 and 6 spare cells;
                         base final-02                                              equivalent; one M2 short
   cts-08       --       clock tree     -91.5     --         +6.7   --       --     port registers within 25.2
                                                                                    ps of the mean; 5,839 hold
                                                                                    buffers
   grt-05       --       global route   -15.1     -0.04      +3.1   0        --     cts-08 routed; 1,324 hold
                                                                                    buffers at this stage
   cts-09       --       clock tree     --        --         --     --       --     spare flops on gate leaves:
                                                                                    104 alone
   cts-10       --       clock tree     --        --         --     --       --     60 um, 4 per leaf: 57 alone
   synth-05     e18e475  synthesis      --        --         --     --       --     73,726 cells
   place-13     e18e475  detailed       -81.4     -9.86      --     --       --     as place-12
                         placement
   cts-11       e18e475  clock tree     -106.0    -4.63      +9.0   --       --     port registers within 26.8 ps
                                                                                    of the mean in the estimate
   grt-06       e18e475  global route   +3.5      0.0        +7.8   0        --     1,210 hold buffers at this
                                                                                    stage
   route-05     e18e475  detailed route --        --         --     0        0      6 passes, 75 min
   final-03     e18e475  fill, GDS      +5.7      0.0        +1.0   --       0      flow's extracted report
   signoff-04   e18e475  sign-off       +18.2     0.0        -2.5   --       1      SIGNOFF OPEN; port skew 59.9
                                                                                    ps, 3 slew pins, one V1
                                                                                    marker
   eco-04       3e57a77  route ECO      +5.7      0.0        +5.0   --       0      22 port registers moved, 38
                                                                                    hold and 2 slew buffers
   final-04     3e57a77  fill, GDS      +5.6      0.0        +1.5   --       0      port skew 32.7 ps in the
                                                                                    flow's reading
   signoff-05   3e57a77  sign-off       +18.2     0.0        -3.3   --       8      SIGNOFF FAIL; routing 43
                                                                                    markers at the ECO's nets
   respin-05    3e57a77  ECO on routed  +3.8      --         +6.8   --       0      29 and 6 spare cells; M1
                         base final-04                                              differs at VIA12 enclosures
   final-05     784e9d6  fill, GDS      +5.6      0.0        +1.5   --       0      eco-05 attempt 3, held
                                                                                    route
   signoff-06   784e9d6  sign-off       --        --         pass   --       --     stopped after routing: hold
                                                                                    passes, 43 routing markers
   eco-05       d921cfb  route ECO      +5.7      0.0        +5.0   --       0      41 hold and 2 slew buffers,
                                                                                    whole design routed again
   final-06     d921cfb  fill, GDS      +8.0      0.0        +1.8   --       0      port skew 34.7 ps in the
                                                                                    flow's reading
   signoff-07   d921cfb  sign-off       +16.5     0.0        +1.7   --       1      SIGNOFF FAIL on two stale
                                                                                    pending rows; routing 0, one
                                                                                    V1 marker
   respin-06    4d0a969  ECO on routed  --        --         --     --       45     issue rule only; stopped
                         base final-06                                              after round 3
   eco-06       fdebc3b  route ECO      +5.7      0.0        +5.0   --       0      eco-05's repair; whole
                                                                                    design routed again with
                                                                                    the cells' V1 cuts blocked
   final-07     fdebc3b  fill, GDS      +8.0      0.0        +1.7   --       0
   signoff-08   fdebc3b  sign-off       +16.3     0.0        +0.4   --       0      SIGNOFF PASS
   respin-07    7444509  ECO on routed  -1.2      0.0        +0.4   --       0      29 and 6 spare cells,
                         base final-07                                              incremental route; SIGNOFF
                                                                                    OPEN: 1.2 ps of setup, M1
   respin-08    bca2934  rewired only   --        --         --     --       --     few-credit drive of the issue
                                                                                    rule; quads +41 ps against
                                                                                    pairs at the placement
                                                                                    estimate, 25 spare cells
   release-02   57cd21e  sign-off of    +16.3     0.0        +0.4   0        0      base SIGNOFF PASS; respin
                         both revisions                                             +7.8 ps setup, SIGNOFF OPEN
                                                                                    on 112 M1 changes
   release-03   4d3b5ce  sign-off, via  +14.6     0.0        -0.6   0        0      base SIGNOFF FAIL on hold;
                         in pin on M1                                               53,570 VIA12 beyond cell
                                                                                    M1; stopped in the respin
   release-04   79da2ca  sign-off, hold +14.6     0.0        +0.8   0        0      base SIGNOFF PASS; respin
                         swap on                                                    +12.8 ps, SIGNOFF OPEN on
                         release-03                                                 118 M1 changes (73 shapes)
   release-05   c3de9cc  respin with    +11.7     0.0        -0.6   0        0      respin SIGNOFF FAIL on hold
                         M1 held on                                                 at TT (-0.555 ps); 72 M1
                         release-04                                                 changes (38 shapes)
   release-06   6cbfdb6  hold swap at   +14.6     0.0        +1.4   0        0      base SIGNOFF PASS; respin
                         input buffers,                                             +11.7 ps, hold met, SIGNOFF
                         base and                                                   OPEN on 72 M1 changes (38
                         respin                                                     shapes)
   rates-01     19cae3a  bench          --        --         --     --       --     LANES = 2: 1,000 samples
                                                                                    per 1,000 cycles
   release-07   41ff9ca  sign-off,      -13.6     -0.017     -2.9   0        0      base SIGNOFF FAIL on slack,
                         mended RTL,                                                slew and shift-mode reset
                         base only                                                  crossings; 44,897 um2 die
   release-08   d3cfec5  timing ECO,    +3.2      0.0        +3.8   0        0      base SIGNOFF PASS; respin
                         sign-off of                                                +3.0 ps, hold met, SIGNOFF
                         both revisions                                             OPEN on 63 M1 changes (22
                                                                                    shapes)
   respin-09    59b6c5e  ECO detailed   --        --         --     --       18     V1 caps in the M1 hold; not
                         route                                                      converged in 4 attempts
   clean-02     63d1083  hold swap      -13.6     --         -2.9   0        0      empty build folder; equal
                                                                                    to release-07 at every
                                                                                    stage; miss left to the
                                                                                    timing ECO
   ============ ======== ============== ========= ========== ====== ======== ====== ==========================

Runs place-02 to place-06 were made on working RTL between commits
``fceb9d5`` and ``a4bf1b9``; their record is *Runs place-02 to place-07: RTL
rounds*. Place-07's netlist differs from ``a4bf1b9`` only by comment and
declaration-order edits, as that record says. Place-08 is the committed
RTL of ``a4bf1b9`` itself, synthesized and placed again. Scan-01 stitches
the scan chains on place-08's spare-stage database and legalizes it again.
Respin-trial rewires spares on the clock-tree database of ``85967a8``
(``4_1_cts.odb``) and reads timing with propagated clocks on
a global route of infinite capacity, so its figures are not comparable with
the rows above. Its record is *Run respin-trial: issue-rule ECO on spares*.

Place-09 and cts-01 to cts-03 ran the flow of ``85967a8`` on the RTL of
``cb8f4c7``, cts-01 and cts-02 with working versions of the clock-tree
stage; their record is *Runs place-09 and cts-01 to cts-03: first trees*.
Synth-03, place-10 and cts-04 are the frozen RTL (``934faa1``) with the
same flow, and the scan_en buffer tree of ``bff5ff7`` added at placement.
Grt-01 routes the cts-04 database; its record is *Runs cts-04 and grt-01:
frozen RTL, first route*.

The fp01 rows are trials of one floorplan run on the netlist of ``bda235b``,
with propagated clocks after the tree. Their overflow is that of a global
route of the tree database with the flow's layers, adjustments and 20
rounds, without repair (fp01-base had not cleared it after those rounds and
was stopped). Fp01-t2 was a working version of the floorplan.
Their record is *Run floorplan-01: congestion at the bank row*.

Place-11, cts-05 and grt-02 are the frozen RTL on the floorplan of run
floorplan-01, with the flow of ``a505dfd``. Grt-02 routed with no overflow
after 14 rounds. Its worst setup paths are the enable of the tag stage's
skid gate, which now reaches 64 gate copies, and its worst hold paths are
scan SI paths. Route-02, its detailed route, had finished two passes when
it was stopped (record *Runs cts-04 and grt-01: frozen RTL, first route*,
section 6).

Cts-06 to route-03 ran the flow of ``88ac58b`` again from the scan stage,
and final-01 fills route-03 without timing repair and writes the GDS.
Signoff-01 is the full sign-off run on final-01; its DRC column counts the
routing check's markers. Eco-01, the repair on the routed database, was
stopped by the kernel for memory twice in one session; in two sessions its
repair reached the figures shown before routing, and its detailed route
was stopped at 1.9 million violations. Signoff-02 is
``make signoff`` on final-01. Their record is *Runs cts-06 to final-01:
first routed database and GDS*. Respin-trial-2 is the issue-rule ECO on
final-01 (record *Run respin-trial: issue-rule ECO on spares*, section 8).

Clean-01 is ``make signoff SIGNOFF_ARGS="--record -j 6"`` in a fresh clone
of ``0d59bde`` with an empty build folder: synthesis, the whole flow to GDS,
the full sign-off run and the own checks. Its routed database, DEF and
netlist equal those of route-03 and final-01, so its sign-off figures equal
signoff-02's (record *Run clean-01: make signoff from a clean checkout*).

Eco-02 is the route ECO stage of ``1e19027`` on route-03: parasitics from a session of their own, unchanged cells
locked in legalization, repeaters on slow clock leaves. Its WNS, TNS and
hold are the repair's estimate before routing; its DRC column is the
router's fewest after a second pass (third of four attempts) (record *Run
eco-02: timing repair on the routed database*).

Corr-01 times the placed, tree, global-route and final databases of
clean-01 again, compares their estimates with the extracted route and sets
the signal wire estimate of placement and the tree. Its WNS and TNS are
those of the tree database with the new estimate (record *Run corr-01:
estimates against the extracted route*).

Ir-01 puts the power grid of ``1be1ddb`` into clean-01's routed database in
place of its own and runs sign-off's ir check on it alone. The figures are
each rail's worst drop (record *Run ir-01: static drop over the tag ways*).
Respin-03 applies both respin changes to clean-01's database with the ECO
scripts of ``fa06cdd``. Its timing is read at SS alone, with each ECO
step's own extraction, so its hold figure is not the worst of SS and FF.
Its DRC column counts the router's markers. Its record is *Run respin-03:
two-change respin on the base*.

Runs tree-01 to signoff-03 are the one-lane design (records *Run tree-01:
clock tree structure, one-lane placement* and *Runs synth-04 to signoff-03:
the one-lane design routed*). Place-12 and cts-07 time their wires with the
0.285 fF/um of corr-01, so their setup is pessimistic; grt-04 and later use
the route's own parasitics. Signoff-03's WNS is setup at SS and its hold
column the worst hold, at FF.

Respin-04 is the two-change respin on final-02 (record *Run respin-04:
two-change respin on the one-lane base*); its WNS is the setup of the
changed issue logic at SS and its hold the worst hold at SS.

Cts-08 to cts-10 and grt-05 are trials of the tree stage on final-02's
placed database with working versions of the scripts that ``e18e475``
commits: the port-register balance, spare flops on gate leaves and the
global route of cts-08 (record *Runs cts-08 to cts-10 and grt-05: port
registers and spare leaves*).

Synth-05 to signoff-04 are release-01, ``make signoff SIGNOFF_ARGS="--record
-j 6"`` in a fresh clone of ``e18e475`` with an empty build folder; its
respin stage was stopped during the respin's sign-off (record *Run
release-01: make signoff from a clean checkout of e18e475*).

Eco-04 runs the route ECO stage on release-01's detailed route in the main
checkout (attempt 7 of its record). Eco-04, final-04, signoff-05 and
respin-05 ran in a working tree whose flow scripts equal those of
``3e57a77``, which was committed while signoff-05 ran; signoff-05 read the
pending rows of ``6b05e0f``. Eco-04's WNS
and hold are the repair's estimate before routing, its DRC column the
router's markers. Final-04 is the final stage on it, and signoff-05 its
full ``signoff run``, whose DRC column counts the deck's markers (record
*Run eco-04: route ECO on release-01's routed base*). Respin-05 is both
respin changes on final-04; its WNS and hold are each step's own reading
at SS (record *Run respin-05: two-change respin on final-04*).

Eco-05 is the route ECO on release-01's detailed route in the main
checkout with the scripts of ``784e9d6`` to ``d921cfb``; its WNS and hold
are the repair's estimate before routing, its DRC column the router's
markers. Final-05 is the final stage on its attempt 3 (the held route with
one round), and signoff-06 a ``signoff run`` on it that was stopped once
its routing check had failed, so it recorded nothing. Final-06 is the
final stage on attempt 9, which routed the whole design again with the
guides kept, and signoff-07 its full ``signoff run --record`` (record *Run eco-05: route ECO with checked rounds on
release-01's route*).

Respin-06 applies the issue-rule change to final-06 with the checked
rounds of ``4d0a969`` and was stopped after its third round; its DRC
column counts the check's markers with a rerouted net (record *Run
respin-06: issue-rule change on final-06, checked rounds*).

Eco-06 is the route ECO on eco-05's repair (the same ``5_3_eco_repair.odb``)
with the V1 cuts of the cells' layouts that their LEF does not list given
to the router as blockages; its WNS and hold are the repair's estimate, as
for eco-05. Final-07 is the final stage on it, and signoff-08 the full
``signoff run --record`` on final-07, the first SIGNOFF PASS (record *Run
eco-06: route ECO with the cells' unlisted V1 cuts as blockages*).

Respin-07 applies both respin changes to final-07 with the scripts of
``7444509``, routed in the router's incremental mode; its WNS and hold are
those of its sign-off run, and its DRC column is sign-off's (record *Run
respin-07: two-change respin on final-07, incremental route*).

Respin-08 rewires the issue rule on final-07 in each mode of the setting
``respin_few_credit_drive`` and compares them at the placement estimate,
without routing (record *Run respin-08: few-credit drive of the issue rule,
rewired only*).

Release-02 is ``make signoff`` from a clean checkout of ``57cd21e``; its
base equals final-07 and its respin uses the quads drive (record *Run
release-02: make signoff from a clean checkout of 57cd21e*).

Release-03 is ``make signoff`` from a clean checkout of ``4d3b5ce``, whose
route ECO and respin route keep VIA12 cuts in the cells' pins; it was
stopped in the respin's second step (record *Run release-03: make signoff
from a clean checkout of 4d3b5ce*).

Release-04 is ``make signoff`` of ``79da2ca`` in a clone that took
release-03's stages up to the route ECO, adding the hold swap stage (record
*Run release-04: make signoff of 79da2ca on release-03's stages*).

Release-05 is the respin alone, built again in release-04's build with the
base's M1 held in its route (``c3de9cc``); the base's stages and sign-off
are release-04's (record *Run release-05: the respin with the base's M1
held (c3de9cc)*). Its row gives the respin's figures.

Release-06 adds the input ports' own buffers and the TT corner to the hold
swap stage (``6cbfdb6``) and builds the base from the hold swap on, and the
respin, in release-04's build (record *Run release-06: input buffers in the
hold swap, base and respin again*).

Rates-01 runs the ``workload`` bench run on a scratch copy of the design
and bench with ``LANES`` = 2 (record *Run rates-01: hit rate of a build
with LANES = 2*).

Release-07 lays out the base of the mended RTL (``f7a5c8e``) with the flow
SDC that leaves ``scan_en`` free, from an empty build folder, and signs it
off; the respin was not built on it (record *Run release-07: base layout of
the mended RTL and shift constraints*).

Release-08 adds the timing ECO stage (``854a5a4``, ``d3cfec5``) and runs it
and the final stage in release-07's build, signs the base off, and builds
the respin on it (record *Run release-08: timing ECO on the base, respin on
the new base*).

Clean-02 runs the base flow from an empty build folder, to find how far
``make signoff`` gets with the hold swap change of ``29201f3`` (record
*Run clean-02: the base flow from an empty build folder, past the hold
swap*).
