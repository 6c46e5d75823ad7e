.. ===========================================================================
.. corr-01.rst - stage estimates against the extracted route
.. ===========================================================================

=====================================================
Run corr-01: estimates against the extracted route
=====================================================

1 What ran
==========

The stage databases of run clean-01 (``0d59bde``, two filter lanes) were
timed again at SS in OpenROAD 26Q2, one session at a time on 4 threads,
with the functional constraints and nothing changed in them:

- ``6_final.odb`` with ``6_final.spef``, propagated clocks, as the final
  stage reads them;
- ``4_1_cts.odb`` with placement parasitics as the tree stage sets them
  (the platform's values, the clock on M5), propagated clocks;
- ``5_1_grt.odb`` with global-route parasitics from the guides stored in
  the database;
- ``3_3_place_detail.odb`` with placement parasitics and ideal clocks, as
  its own stage report.

The 50 worst paths of the extracted route (one for each endpoint) were
reported again in each session from the same start pin to the same end pin,
with the clock paths expanded, and compared stage by stage. The length of
every routed net by layer and its vias were read from ``6_final.def``, its
resistance and capacitance from the SPEF. These comparisons, the layer fit
of section 4 and the trial settings of section 6 were made with scratch
scripts that are not kept. The figures of section 6.2 and 6.3 come from
``flow/scripts/correlate.tcl``, which is kept::

   PNR_DIR=/var/cache/elnath-clean/pnr CORRELATE_DIR=build/correlate \
   SDC_FILE=constraints/elnath_tmu_func.sdc CORRELATE_STAGE=6_final \
   openroad -no_init -exit flow/scripts/correlate.tcl

then the same with ``CORRELATE_STAGE=4_1_cts`` and ``3_3_place_detail``,
each once with ``CORRELATE_WIRE=platform`` (before) and once without
(after, the settings of ``1a6f44f``), and with ``5_1_grt``.

2 Cause
=======

The whole difference is wire parasitics, and most of it is signal wire
capacitance. The tree database was timed with its placement estimate, and
then again with the extracted SPEF read over the estimate for the clock
nets, for the signal nets, or for both. Only nets whose pins are the same
in both databases were read (5,012 clock and 105,937 signal nets). The 184
nets that global-route repair added do not exist in the tree database, and
the 52 whose pins it changed kept their estimate.

.. table:: Tree database with extracted nets read over the estimate (SS, ps and ns)

   ================================= ========= ========== =========
   Parasitics                        WNS       TNS        Failing
                                                          endpoints
   ================================= ========= ========== =========
   placement estimate                -21.2     -0.2       34
   extracted clock nets              -62.6     -4.4       267
   extracted signal nets             -200.5    -35.1      951
   extracted clock and signal nets   -237.9    -43.5      923
   extracted route (``6_final``)     -237.9    -42.8      920
   ================================= ========= ========== =========

With both sets read, the tree database gives the routed design's worst
slack to 0.1 ps, and its slack at each of the 50 worst endpoints differs
from the extracted by less than 0.1 ps. The buffers that global-route repair
added, the moves of legalization after it and the hold buffers therefore
account for nothing on these paths. The signal nets alone move the worst
slack by 179 ps and the clock nets alone by 41 ps.

3 Worst paths
=============

The 50 worst paths start at eight registers with large fan-out: the tag
stage's ``assembly_valid`` (14 paths) and ``second_valid`` (4),
``slot_select[56]`` and ``[80]`` of the crossbar (11), the bank read
``read_done`` (10), the FIFO head record bits 6 and 7 that address the
data banks (9) and ``assembly_pass[0]`` (2). They end at crossbar slots, bank address and enable pins,
the miss queue, the FIFO head record and the tag clock-gate enables. The
table below compares the first 20 and the mean of all 50, in ps, with the
slack of the same path in the global-route estimate beside them. Cell is
the data path's cell delay from the launch clock pin, net its wire delay,
and launch and capture are how much later the clock arrives at the launch
and capture registers after routing than in the tree estimate.

.. table:: Worst paths, tree estimate against the extracted route (ps)

   ===================================================== ======== ======== ======== ====== ====== ====== ====== ======= =======
   Endpoint                                              Slack    Slack    Slack    Cell   Cell   Net    Net    Launch  Capture
                                                         extr.    tree     global   tree   extr.  tree   extr.  later   later
   ===================================================== ======== ======== ======== ====== ====== ====== ====== ======= =======
   u_readout.u_xbar.g_slot[1].slot[4]$_DFF_P_/D            -237.8     56.6    -96.3    624    846     76    107    74.4    36.5
   u_readout.u_banks.g_bank[1].u_sram.u_macro/addr_in[0]   -226.2     25.3   -161.8    596    715     61    147    76.5    28.5
   u_readout.u_xbar.g_slot[1].slot[25]$_DFF_P_/D           -216.8     46.7   -109.1    652    857     56     77    74.4    36.3
   u_readout.u_xbar.g_slot[1].slot[29]$_DFF_P_/D           -196.8     80.2    -72.7    657    866     55     87    74.4    37.0
   u_readout.u_banks.g_bank[0].u_sram.u_macro/ce_in        -190.7      4.6   -121.8    561    622    126    212    78.6    29.6
   u_readout.u_xbar.g_slot[1].slot[0]$_DFF_P_/D            -186.1     81.8    -76.7    635    844     47     69    74.4    36.5
   u_readout.u_xbar.g_slot[2].slot[30]$_DFF_P_/D           -174.7     27.7    -59.8    620    786     75     78    63.0    29.0
   u_readout.u_banks.g_bank[1].u_sram.u_macro/addr_in[6]   -170.1     24.5   -128.1    598    701     59    106    76.5    28.5
   u_readout.u_xbar.g_slot[1].slot[11]$_DFF_P_/D           -169.5    156.9    -31.4    593    836     34     81    74.4    51.8
   u_readout.u_xbar.g_slot[1].slot[2]$_DFF_P_/D            -159.6     84.0    -70.3    637    834     44     57    74.4    36.5
   u_cache.u_fifo.head_record[110]$_DFF_P_/D               -157.9     -2.5   -126.0    718    780     83    161    33.2    45.1
   u_cache.u_missq.head_wait_entry[15]$_DFF_P_/D           -153.8     10.4    -94.7    767    827     54    108    78.6    32.0
   u_cache.u_fifo.head_record[124]$_DFF_P_/D               -150.3     18.2   -106.2    692    812     78    136    33.2    45.3
   u_cache.u_missq.event_held$_SDFF_PN0_/D                 -149.7      0.7   -101.7    797    851     56    106    78.6    31.8
   u_readout.u_xbar.g_slot[2].slot[4]$_DFF_P_/D            -149.3     68.2    -22.1    606    768     56     73    63.0    28.0
   u_readout.u_banks.g_bank[2].u_sram.u_macro/addr_in[1]   -142.9     33.0    -91.1    633    704     52     87    76.5     0.8
   u_cache.u_fifo.g_file[2].u_file.u_macro/wdata_in[36]    -142.8      0.0   -113.4    679    736     88    169    57.6    46.5
   u_readout.u_xbar.g_slot[2].slot[24]$_DFF_P_/D           -142.0     60.6    -24.7    586    748     76     81    63.0    28.9
   u_cache.u_missq.head_wait_entry[1]$_DFF_P_/D            -141.8      6.7    -91.8    766    817     54    104    78.6    31.9
   u_cache.u_missq.head_wait_entry[3]$_DFF_P_/D            -141.7     11.4    -91.4    779    834     54    107    78.6    32.0
   mean of the 50 paths                                    -147.8     41.7    -85.5    630    721     72    133    69.8    34.5
   ===================================================== ======== ======== ======== ====== ====== ====== ====== ======= =======

On the mean path the slack falls by 189.5 ps: 90.6 ps of cell delay, 61.0
ps of wire delay and 35.3 ps of clock skew (launch 69.8 ps later, capture
34.5 ps later), with 2.6 ps more setup time and CRPR. The cell delay grows
because the cells drive more capacitance, at a worse input slew. On the
worst path ``slot_select[56]/QN`` drives 16.1 fF instead of 6.6 fF, so its
clock-to-output delay is 165.8 ps instead of 125.1 ps and its slew 202 ps
instead of 93 ps, and the ``INVx1`` after it takes 191.1 ps instead of
109.1 ps. Its first net is routed over 68.5 um against a Steiner estimate of
31.8 um. The same number of cells is on 46 of the 50 paths in both
databases, and no path holds a hold buffer (the only one in the 180 paths of
the final report, ``hold8571``, is on the ring clock).

4 Signal wires
==============

The estimate takes every signal net at 0.0323 kohm/um and 0.1733 fF/um of
its Steiner length (``set_wire_rc -signal`` in the platform's
``setRC.tcl``). The table below compares the routed nets with it, by class.
Steiner length is the estimated wire capacitance divided by 0.1733 fF/um.
Capacitance includes coupling, which the timer grounds, and resistance is
the sum over each net's SPEF resistors, vias included.

.. table:: Routed signal nets against the placement estimate

   ============================== ======= ======= ======== ======== ======== ======== ========
   Nets                           Count   Routed  Extr. C  C per    Coupling R per    Vias per
                                          length  over     routed   share    routed   routed
                                          over    estim.   um (fF)           um (ohm) um
                                          Steiner C
   ============================== ======= ======= ======== ======== ======== ======== ========
   on the 50 worst paths          211     1.22    1.36     0.192    61%      31.0     0.61
   crossbar and bank read nets    1,778   1.19    1.44     0.210    64%      27.5     0.53
   reaching the bank row          17,940  1.13    1.27     0.194    64%      30.9     0.66
   box over the keep-out          830     1.17    1.41     0.208    64%      27.0     0.51
   above the bank row             88,049  1.06    1.17     0.190    58%      53.4     1.64
   all signal nets                105,989 1.09    1.20     0.191    60%      44.3     1.24
   ============================== ======= ======= ======== ======== ======== ======== ========

Two effects multiply. The nets are routed longer than their Steiner tree,
by 9% over the design, 13% to 19% at the bank row, the keep-out and the
crossbar and 22% on the worst paths, where single nets run 1.5 to 2.2 times
their Steiner length (``_149133_``, ``_149135_``, ``wire863``,
``_087403_``). Each routed micron also carries 10% to 21% more capacitance
than the estimate, 60% of it coupling. The crossbar nets, the class the
floorplan expects to be congested, have the highest figure (0.210 fF/um).
Resistance per routed micron on the long nets (27 to 31 ohm/um) is close to
the estimate's 32.3. Vias make 28% to 35% of it there and about half of it
on the nets above the bank row, which have 1.6 vias per micron.

A least-squares fit of each net's capacitance and resistance to its length
on each layer and its vias (29,467 signal nets longer than 5 um) gives the
values below, against ``setRC.tcl``. The fitted resistance is 11% to 14%
lower on M3 and M4 and equal on M5 to M7. On M2, whose segments are short,
the fit cannot separate it from the V1 and V2 vias. The capacitance is 6%
to 46% higher on every layer.

.. table:: Per-layer values fitted to the extracted route

   ====== ========== ========== ========== ========== ===============
   Layer  R setRC    R fitted   C setRC    C fitted   Share of signal
          (ohm/um)   (ohm/um)   (fF/um)    (fF/um)    length
   ====== ========== ========== ========== ========== ===============
   M2     46.2       29.7       0.185      0.213      18.8%
   M3     36.3       31.3       0.154      0.163      28.3%
   M4     20.3       18.0       0.189      0.227      21.8%
   M5     19.3       19.0       0.172      0.188      11.1%
   M6     11.9       11.9       0.176      0.205      18.2%
   M7     12.5       12.5       0.147      0.214      1.9%
   ====== ========== ========== ========== ========== ===============

The fitted via resistances are 17.6 to 17.7 ohm for V1 to V3, 12.2 to 12.3
ohm for V4 and V5 and 8.7 ohm for V6, against 17.2, 11.8 and 8.2 ohm in
``setRC.tcl``.

The global-route estimate sees the detours, since it follows the guides, but
takes the platform's layer capacitance, so it reports -161.8 ps. With the
fitted capacitance of the table (resistance unchanged) it gives -226.4 ps
and TNS -71.4 ns on 1,499 failing endpoints, and 39 of the 50 worst
endpoints lie within 30 ps of the extracted slack (mean error 8.1 ps, rms
29.0 ps). This is not part of the proposed change, because the tree stage
takes its clock estimate from the M5 layer value.

5 Clock
=======

The tree stage estimates clock nets at M5's values (0.0193 kohm/um and
0.1716 fF/um), on the premise that the trunks are routed on M5 and above.
The routed clock nets have the estimated length and capacitance but 2 to
2.7 times the resistance, as the table below shows.

.. table:: Routed clock nets against the M5 estimate

   ================== ======= ======= ======== ======== ======== ==================
   Nets               Count   Routed  Extr. C  C per    R per    Routed on
                              length  over     routed   routed
                              over    estim.   um (fF)  um (ohm)
                              Steiner C
   ================== ======= ======= ======== ======== ======== ==================
   trunks             1,174   1.00    1.06     0.182    40.2     M4 45%, M5 34%,
                                                                 M6 11%
   leaves             2,599   0.99    1.02     0.175    52.5     M2 and M3 66%
   all clock nets     5,012   0.99    1.02     0.177    50.0     M2 to M5 95%
   ================== ======= ======= ======== ======== ======== ==================

The latency grows by 40.5 ps at the latest register, which matters to the
skew only where the branches differ. On the worst path the clock reaches
the launch register through the bank-side branch (``clkbuf_1_1_0`` down to
the ``read_clk_copy13`` gate), 38.6 ps later than estimated from that
buffer's input, and the capture register through the other branch, 5.6 ps
later. A clock estimate at the routed resistance moves both arrivals. With
0.050 kohm/um and 0.177 fF/um, the launch came out 24 ps early and the
capture 53 ps early on the mean path, and the worst slack with the signal
estimate of 0.2253 fF/um went from -121.3 ps to -146.8 ps. With 0.035
kohm/um it went to -135.5 ps. The clock estimate is therefore left as it
is, and the signal value of section 6 carries the clock's share of the
miss, about 35 ps on the worst paths.

6 Proposed setting
==================

6.1 Choice
----------

The proposal raises the signal capacitance of the placement and tree
estimates to 0.285 fF/um, 1.64 times the platform's, and keeps its
resistance (0.0323 kohm/um). The settings hold both values, and the
placement and tree stages apply them after the platform's ``setRC.tcl``.
The global-route estimate and the clock estimate are unchanged.

The capacitance measured on the worst paths' nets (section 4) is 1.36 to
1.44 times the estimate, and the clock adds about 35 ps of skew that no
clock setting removed (section 5). Capacitance alone must therefore go
beyond the measured figure. The table below lists the settings tried on the
tree database, in kohm/um and fF/um. The error columns compare the
estimate with the extracted slack at the 50 worst endpoints of the route
(positive when the estimate is optimistic). The last column counts how many
of the estimate's own 50 worst endpoints are among the 100 worst after
routing. A dash marks a figure that was not recorded for that trial.

.. table:: Signal wire settings on the tree database (SS)

   ================ ======= ======= ======== ====== ===== ======== ========
   Resistance,      WNS     TNS     Failing  Mean   Rms   Within   Own 50
   capacitance      (ps)    (ns)    ends     error  error 30 ps    in the
                                             (ps)   (ps)  of 50    worst 100
   ================ ======= ======= ======== ====== ===== ======== ========
   0.0323, 0.1733   -21.2   -0.2    34       181.0  187.2 0        21
   0.0323, 0.191    -39.3   -4.5    413      155.7  162.0 0        19
   0.0323, 0.2253   -121.3  -39.4   1,282    105.1  113.7 0        11
   0.0365, 0.239    -208.7  -79.1   1,844    74.4   87.2  9        10
   0.0450, 0.2253   -290.0  -78.4   --       74.5   --    8        --
   0.0323, 0.265    -217.7  -131.6  --       46.0   66.1  22       12
   0.0323, 0.275    -241.7  -162.4  2,576    31.4   58.2  20       12
   0.0323, 0.285    -265.9  -195.4  2,797    16.7   53.6  26       12
   extracted route  -237.9  -42.8   920      --     --    --       --
   ================ ======= ======= ======== ====== ===== ======== ========

Raising the resistance does not help. From 0.045 kohm/um the worst
estimated slack lies on the clock-gate enables of lane 1
(``g_lane[1].u_lane.g_channel[2].u_vertical_gate``), long nets that are
routed on the upper layers and are not among the 300 worst endpoints after
routing. At 0.0365 kohm/um and 0.239 fF/um, about the worst paths' own
values, the worst slack is 29 ps short and lies on those enables too.

The placed database needs more capacitance than the tree database for the
same worst slack, because its clocks are ideal and it has no skew. The
table below gives the values tried there. Twelve of the 50 worst routed
endpoints are clock-gate copies that the tree stage makes, so 38 are
compared.

.. table:: Signal wire settings on the placed database (SS, ideal clocks)

   ================ ======= ======= ======== ====== ===== ========
   Resistance,      WNS     TNS     Failing  Mean   Rms   Within
   capacitance      (ps)    (ns)    ends     error  error 30 ps
                                             (ps)   (ps)  of 38
   ================ ======= ======= ======== ====== ===== ========
   0.0323, 0.1733   -5.8    -0.02   12       230.7  244.8 0
   0.0323, 0.2253   -89.6   -27.8   861      141.2  158.8 0
   0.0323, 0.275    -189.3  -114.3  1,582    56.9   88.9  18
   0.0323, 0.285    -212.9  -138.5  1,746    39.9   78.8  22
   0.0323, 0.30     -248.3  -178.4  1,992    14.5   69.4  15
   ================ ======= ======= ======== ====== ===== ========

0.275 fF/um meets the routed worst slack on the tree database within 4 ps,
and 0.30 fF/um on the placed database within 11 ps. One value serves both
stages: 0.285 fF/um is 28 ps pessimistic after the tree and 25 ps
optimistic at placement.

6.2 Before and after
--------------------

The table below is the output of ``correlate.tcl`` with the platform's
values (before) and with the settings of ``1a6f44f`` (after).

.. table:: Estimates before and after the change, against the extracted route (SS)

   ==================== ======= ======= ======== ====== ===== ========
   Database, wires      WNS     TNS     Failing  Mean   Rms   Within
                        (ps)    (ns)    ends     error  error 30 ps
                                                 (ps)   (ps)
   ==================== ======= ======= ======== ====== ===== ========
   route, extracted     -237.9  -42.8   920      --     --    --
   tree, before         -21.2   -0.2    34       181.0  187.2 0 of 50
   tree, after          -265.9  -195.4  2,797    16.7   53.6  26 of 50
   placed, before       -5.8    -0.02   12       230.7  244.8 0 of 38
   placed, after        -212.9  -138.5  1,746    39.9   78.8  22 of 38
   global route         -161.8  -27.9   803      62.2   70.2  7 of 50
   ==================== ======= ======= ======== ====== ===== ========

The worst slack is now predicted within 30 ps at both stages, but endpoint
by endpoint the estimate is still coarse. After the tree its error at the
50 worst routed endpoints ranges from 95 ps pessimistic
(``g_slot[2].slot[4]``) to 125 ps optimistic (``g_slot[1].slot[11]``), and
its own worst endpoint (``g_slot[2].slot[3]``, -265.9 ps) is not among the
300 worst after routing. The estimate also fails three times as many
endpoints as the route, with 4.6 times the TNS. Repair at placement and
after the tree will therefore work on many paths that the route does not
need, at a cost in area and run time that this run did not measure.

6.3 Worst endpoints
-------------------

The table below gives the slack in ps at each of the 50 worst endpoints of
the extracted route, in the four estimates of section 6.2. An endpoint
marked absent does not exist in the placed database.

.. table:: The 50 worst endpoints before and after the change (ps)

   ===================================================== ========= ======== ======== ======== ========
   Endpoint                                              Extracted Tree     Tree     Placed   Placed
                                                                   before   after    before   after
   ===================================================== ========= ======== ======== ======== ========
   u_readout.u_xbar.g_slot[1].slot[4]$_DFF_P_/D             -237.9     56.6   -211.6    132.8   -146.0
   u_readout.u_banks.g_bank[1].u_sram.u_macro/addr_in[0]    -226.2      2.9   -120.4     66.4   -113.3
   u_readout.u_xbar.g_slot[1].slot[25]$_DFF_P_/D            -216.8     46.7   -208.5    127.4   -135.9
   u_readout.u_xbar.g_slot[1].slot[29]$_DFF_P_/D            -196.8     80.2   -137.1    159.5    -67.3
   u_readout.u_banks.g_bank[0].u_sram.u_macro/ce_in         -190.7      4.6   -160.0     36.8   -177.2
   u_readout.u_xbar.g_slot[1].slot[0]$_DFF_P_/D             -186.1     81.8   -157.9    157.9    -92.1
   u_readout.u_xbar.g_slot[2].slot[30]$_DFF_P_/D            -174.7     27.7   -234.8    133.7   -135.6
   u_readout.u_banks.g_bank[1].u_sram.u_macro/addr_in[6]    -170.1      0.3   -114.5     65.4   -117.2
   u_readout.u_xbar.g_slot[1].slot[11]$_DFF_P_/D            -169.5    156.9    -44.8    230.4     26.6
   u_readout.u_xbar.g_slot[1].slot[2]$_DFF_P_/D             -159.6     84.0   -147.9    160.9    -80.8
   u_cache.u_fifo.head_record[110]$_DFF_P_/D                -157.9     -2.4   -221.1     62.3   -162.3
   u_cache.u_missq.head_wait_entry[15]$_DFF_P_/D            -153.8     10.4   -136.0      4.7   -144.0
   u_cache.u_fifo.head_record[124]$_DFF_P_/D                -150.3     18.2   -194.4     81.5   -138.0
   u_cache.u_missq.event_held$_SDFF_PN0_/D                  -149.7      0.7   -127.0      4.1   -123.4
   u_readout.u_xbar.g_slot[2].slot[4]$_DFF_P_/D             -149.3     13.7   -244.5    115.9   -149.7
   u_readout.u_banks.g_bank[2].u_sram.u_macro/addr_in[1]    -142.9     22.3    -89.5    137.6     -7.6
   u_cache.u_fifo.g_file[2].u_file.u_macro/wdata_in[36]     -142.8      0.0   -111.7     38.2   -103.4
   u_readout.u_xbar.g_slot[2].slot[24]$_DFF_P_/D            -142.0     55.9   -193.3    166.7    -93.9
   u_cache.u_missq.head_wait_entry[1]$_DFF_P_/D             -141.8      6.6   -148.4      1.3   -152.5
   u_cache.u_missq.head_wait_entry[3]$_DFF_P_/D             -141.7     11.4   -120.9     10.0   -126.7
   u_cache.u_missq.head_wait_entry[14]$_DFF_P_/D            -141.7     11.4   -140.8      5.2   -145.8
   u_cache.u_tag.u_assembly_gate.u_icg_copy2/ENA            -140.3     57.3    -57.8   absent   absent
   u_cache.u_missq.head_wait_entry[13]$_DFF_P_/D            -139.5      7.2   -147.6      1.8   -151.6
   u_cache.u_tag.u_assembly_gate.u_icg_copy3/ENA            -139.0     58.4    -56.4   absent   absent
   u_cache.u_tag.u_assembly_gate.u_icg_copy7/ENA            -138.6     58.3    -59.5   absent   absent
   u_cache.u_fifo.head_record[144]$_DFF_P_/D                -137.9     20.0   -191.3     23.8   -207.0
   u_cache.u_missq.head_wait_entry[7]$_DFF_P_/D             -137.8      8.2   -139.5      1.2   -147.5
   u_cache.u_fifo.head_record[125]$_DFF_P_/D                -136.5     14.6   -201.0     80.8   -142.8
   u_cache.u_tag.u_assembly_gate.u_icg_copy8/ENA            -136.2     60.8    -56.8   absent   absent
   u_cache.u_tag.u_assembly_gate.u_icg_copy1/ENA            -136.1     61.8    -53.8   absent   absent
   u_readout.u_banks.g_bank[4].u_sram.u_macro/addr_in[5]    -136.1     15.1   -146.5     40.7   -145.7
   u_cache.u_tag.u_assembly_gate.u_icg/ENA                  -135.5     62.6    -53.1    208.7    115.0
   u_cache.u_fifo.head_record[164]$_DFF_P_/D                -135.2     14.3   -106.7     -4.5   -154.8
   u_readout.u_xbar.g_slot[1].slot[24]$_DFF_P_/D            -135.2    146.5    -19.3    218.0     40.4
   u_readout.u_xbar.g_slot[2].slot[2]$_DFF_P_/D             -134.7     79.0   -138.6    186.8    -36.4
   u_cache.u_missq.head_wait_entry[11]$_DFF_P_/D            -134.4     12.0   -133.4      6.8   -141.5
   u_cache.u_tag.u_assembly_gate.u_icg_copy9/ENA            -134.2     62.1    -55.3   absent   absent
   u_readout.u_banks.g_bank[4].u_sram.u_macro/addr_in[0]    -130.0     20.7   -137.1     48.2   -133.8
   u_readout.u_banks.g_bank[4].u_sram.u_macro/addr_in[7]    -130.0     16.0   -144.1     42.6   -142.9
   u_cache.u_tag.u_pass_gate.u_icg_copy4/ENA                -129.4     -4.6   -149.8   absent   absent
   u_readout.u_banks.g_bank[4].u_sram.u_macro/addr_in[3]    -128.9     17.9   -142.4     44.1   -140.5
   u_cache.u_tag.u_pass_gate.u_icg/ENA                      -128.1     -2.5   -149.7     54.9   -107.3
   u_cache.u_tag.u_pass_gate.u_icg_copy5/ENA                -128.1     -3.0   -147.3   absent   absent
   u_cache.u_tag.u_pass_gate.u_icg_copy1/ENA                -127.7     -2.3   -149.3   absent   absent
   u_cache.u_missq.head_wait_entry[5]$_DFF_P_/D             -127.4     30.7   -114.0     24.0   -121.4
   u_readout.u_banks.g_bank[4].u_sram.u_macro/addr_in[1]    -126.7     16.2   -144.5     42.6   -142.9
   u_cache.u_tag.u_pass_gate.u_icg_copy2/ENA                -126.5     -1.3   -147.9   absent   absent
   u_cache.u_tag.u_assembly_gate.u_icg_copy10/ENA           -126.4     63.6    -53.2   absent   absent
   u_cache.u_tag.u_assembly_gate.u_icg_copy11/ENA           -126.3     63.1    -53.8   absent   absent
   u_readout.u_banks.g_bank[4].u_sram.u_macro/addr_in[6]    -125.7     18.0   -141.9     44.5   -140.0
   ===================================================== ========= ======== ======== ======== ========

7 Report lines
==============

The stage reports of clean-01 give::

   4_1_cts.rpt       worst slack max -21.2      tns max -176.4
   5_1_grt.rpt       worst slack max -161.8     tns max -27872.3
   6_final.rpt       worst slack max -237.9     tns max -42759.1

and ``correlate.tcl`` on the tree database, after the change::

   stage        4_1_cts
   wires        settings
   wns          -265.9 ps
   tns          -195.4 ns
   violating    2797

The tree stage's own TNS (-176.4 ps) is 8 ps worse than this run's
(-168.2 ps), because that session loads SS and FF and this one SS alone.
The worst slack is the same. Sign-off's slack check counts 929 failing endpoints of 31,225 on
this route and the sessions of this run count 920. The difference was not
traced.

8 Not checked
=============

- No stage was run with the new setting. The figures re-time existing
  databases, so the effect on repair (buffers, area, run time and the routed
  slack that follows) is unknown until the next placement run.
- Every figure comes from one database of two filter lanes. The present
  netlist has one lane by default, and the calibration has not been checked
  on it.
- Hold, the FF corner, the shift mode and the ring clock were not examined.
- The timer grounds coupling capacitance in the estimates and in sign-off
  alike. Crosstalk was not examined.
- The fitted per-layer capacitance for the global-route estimate (section
  4) is not in the change. It would also raise the M5 value that the clock
  estimate of the tree stage takes.
- The comment in the tree stage that places the clock trunks on M5 and
  above does not hold for this route (section 5). The clock estimate was not
  changed.
- The SRAM views are typical-only, so every figure on an SRAM path is an
  estimate.
