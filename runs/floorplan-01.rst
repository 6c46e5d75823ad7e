.. ===========================================================================
.. floorplan-01.rst - global-routing overflow at the bank row
.. ===========================================================================

==============================================
Run floorplan-01: congestion at the bank row
==============================================

1 Runs
======

All trials used the netlist of ``bda235b`` (89,337 cells, 12,014 um2 of
cells and 12,781 um2 of macros, die 270.16 x 180.09 um) on 4 threads, each
from the floorplan into a folder of its own. Each database was judged by a
global route with the layers and adjustments of
``flow/scripts/global_route.tcl``, once with no congestion rounds
(``-congestion_iterations 0 -allow_congestion``), which shows the raw
demand, and once with the 20 rounds of the flow. Neither was followed by
repair. Timing is at SS, with ideal clocks at placement and propagated
clocks after the tree. Trial t3 is commit ``8fe38a1``.

.. table:: Trials

   ======== ====================================================== ============
   Trial    Floorplan                                              Databases
   ======== ====================================================== ============
   base     as in ``bda235b``: 10 um channels, FIFO files on the   ``3_3``,
            bank row, centred on the keep-out                      ``4_1``
   t1       soft blockages over the channels, the corridors and    ``3_3``
            the space below the keep-out; FIFO files under the
            north edge, east of the tag columns
   t2       t1 with 14 um channels                                 ``3_3``,
                                                                   ``4_1``
   t3       t2 with the FIFO files back on the keep-out's axis,    ``4_1``
            as high as the tag columns allow
   ======== ====================================================== ============

2 Cause
=======

The raw route of the base placement gave::

   M2              891019        370293           41.56%            19 /  1 / 4257
   M4             1040861        309971           29.78%            14 /  0 / 7707
   M6             1024157        266445           26.02%             9 /  0 / 3264
   Total          6388365       1547429           24.22%            44 / 28 / 16421

Summed over 20 um tiles, the overflow sat over banks B3 and B4 (x 100 to
140 um, y 0 to 80 um) and in the band between the bank row and the FIFO
files (x 120 to 180 um, y 80 to 100 um). The nets in those edges were
mostly the 1,024 ``read_data`` nets, the crossbar's multiplexer nets and
``fill_data`` repeaters.

Global placement had filled the bank channels, the corridors and the space
below the keep-out with crossbar multiplexers and fill repeaters. In the
base tree database one crossbar net has loads at x = 100 to 102 um (the
channel of B2 and B3), at x = 140 to 146 um (the corridor of B4) and at
y = 84 to 95 um above the row, and ``fill_data`` repeaters at x = 183 um
(the corridor of B5) drive repeaters at x = 100 um. Between those places
the wires crossed B3 and B4, where M1 to M4 are blocked and M6 is the only
horizontal layer. The FIFO files, 2 um above the
row, blocked M2 to M4 from y = 91 to 124 um over 35 um of width, so the
crossbar collected its inputs through a gap of 5.6 um at full layer count.

3 Fixes
=======

Soft placement blockages now cover the three facing channels, both
corridors and the space below the keep-out. Global placement treats them as
full, and detailed placement ignores them, so repair and clock buffers can
still land there. The crossbar moved into the band above the row, and the
bank nets leave the row upwards before they turn.

In t1 and t2 the FIFO files went under the north edge, east of the tag
columns. That opened the band, but the FIFO head and tag pass clock gates
then sat far from the registers that drive their enables::

   u_readout.u_banks.read_done$_SDFF_PN0_/QN (ICGx1_ASAP7_75t_R) u_cache.u_fifo.u_head_gate.u_icg_copy8/ENA (ICGx1_ASAP7_75t_R) -221.19
   u_cache.u_tag.pass_valid$_SDFF_PN0_/QN (ICGx1_ASAP7_75t_R) u_cache.u_tag.u_pass_gate.u_icg_copy3/ENA (ICGx1_ASAP7_75t_R) -184.09

In t3 the files are back on the keep-out's axis, as high as the tag columns
allow, which leaves a band of 25.4 um at full layer count above the row.
Section 14.2 of the specification derives the band (21 um for the
``rd_out`` nets alone) and the channel width.

The channels went from 10 to 14 um in t2. The raw route did not change with
it (11,223 and 12,323, within the spread between two placements), and the
width rests on the derivation.

4 Results
=========

The table gives the overflowing edges by layer, as the router reports them,
for each route.

.. table:: Overflow by layer

   ============== ====== ====== ====== ====== ====== ====== ========
   Route          M2     M3     M4     M5     M6     M7     Total
   ============== ====== ====== ====== ====== ====== ====== ========
   base 3_3, 0    4,257  640    7,707  325    3,264  228    16,421
   base 4_1, 0    6,580  585    10,064 382    4,207  207    22,025
   t1 3_3, 0      3,833  1,705  3,537  1,150  547    451    11,223
   t2 3_3, 0      4,080  2,222  3,537  1,411  692    381    12,323
   t2 3_3, 20     0      0      0      0      0      0      0
   t2 4_1, 0      5,928  2,268  5,480  1,317  1,209  436    16,638
   t2 4_1, 20     0      0      0      0      0      0      0
   t3 4_1, 0      8,228  1,789  6,339  1,022  1,526  96     19,000
   t3 4_1, 20     0      0      0      0      0      0      0
   ============== ====== ====== ====== ====== ====== ====== ========

The base route with rounds did not finish. It still overflowed after its 20
rounds, took the tree's non-default rule off one clock net and began 20
more::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_cache.u_fill.port_clk_copy2
   [INFO GRT-0102] Start extra iteration 4/20

It was stopped there after 22 minutes, so it has no final figure. The t3
route converged after 16 rounds.

After the tree the raw route has a new source. The root nets of the trees
below the per-set clock gates of one tag bank meet in a few gcells under
the north edge (x 200 to 220 um in t3, x 20 to 60 um in t2), which then
show a usage of about 400 tracks for a capacity of 15 to 25::

   comment: capacity:22 usage:420 overflow:398
   bbox = (212.0400, 174.9900) - (212.6100, 175.5600) on Layer -

That one tile holds 38% of the raw overflow of t3, and most of the rest is
in the crossbar band (x 100 to 200 um, y 80 to 140 um). The rounds clear
both: the t3 route with 20 rounds took 9 min 51 s and ended with no
overflowing edge on any layer::

   M6             1024157        311459           30.41%             0 /  0 /  0
   Total          6386713       2009071           31.46%             0 /  0 /  0

The timing of each trial is below. Placement figures are from
``reports/3_3_place_detail.rpt`` and tree figures from
``reports/4_1_cts.rpt``.

.. table:: Timing

   ======== ========== ========== ========== ========== ========== ============
   Trial    Setup WNS  Setup TNS  Setup WNS  Setup TNS  Hold WNS   Area after
            placed     placed     tree (ps)  tree (ns)  tree (ps)  tree
            (ps)       (ns)
   ======== ========== ========== ========== ========== ========== ============
   base     -2.5       -0.01      -54.2      -0.23      +3.4       29,702 um2
   t1       -56.4      -0.16      --         --         --         --
   t2       -8.0       -0.11      -221.2     -75.04     +3.5       29,992 um2
   t3       -5.8       -0.02      -21.2      -0.18      +6.1       29,947 um2
   ======== ========== ========== ========== ========== ========== ============

Setup after the tree improved from -54.2 ps in the base to -21.2 ps in t3.
The worst base path was the enable of a fill port gate copy, and the worst
t3 paths are inside the tag banks::

   l2_fill_valid (input)                u_cache.u_fill.u_port_gate.u_icg_copy2/ENA (ICGx1_ASAP7_75t_R)  -54.16
   u_cache.u_tag.g_bank[1].u_bank.read_line[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) u_cache.u_tag.g_bank[1].u_bank.alloc_older[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  -21.21

In t3 the setup repair ended at -6.5 ps, and hold repair (9,856 buffers,
against 8,369 in the base) and legalization took it to -21.2 ps. The
floorplan check passes on t3, and the spare groups still cover every cell
(2.16% of the instances, farthest cell 17.5 um from a group).

5 Open
======

The flow's own global route (``make groute``), with repair on its
parasitics, was not run, nor were detailed routing and sign-off, so the
routed result of this floorplan is not known. The raw overflow of the tag
gates' root nets shows that their tree is built as one cluster under the
north edge. It is cleared by the rounds, but it will crowd detailed routing
there and is a matter for the clock-tree stage. Hold repair in t3 added
1,487 more buffers than in the base, and their cause was not looked into.
