.. ===========================================================================
.. eco-02.rst - timing repair on the routed database, second form
.. ===========================================================================

======================================================
Run eco-02: timing repair on the routed database
======================================================

1 Cause of eco-01's failure
===========================

Eco-01 (record *Runs cts-06 to final-01*, section 5) repaired route-03 and
then reported 1.9 million router violations at 30% of its first pass, on
M2 and M3 at pins of nets that the repair had not changed. Three faults of
its stage were found by reading the script against the final stage:

- It extracted parasitics in the repair session and then wrote the
  database. Extraction rewrites the wires that it reads and drops the
  router's patches; the final stage had already been written to save its
  database before extracting for that reason. Every routed net of eco-01's
  database then lacked its patches, which would explain markers on
  untouched nets all over the die. Eco-02 fixes this and the next fault
  together, so it does not tell them apart.
- detailed_placement ran with every cell free, so 10,229 nets changed and
  legalization moved routed cells under other nets' wires.
- A cell resized in place kept its name, pins and place, so its nets kept
  wires that ended on the old master's pin shapes.

2 Stage of this run
===================

``make route-eco`` now runs three sessions on ``5_2_route.odb``:

- ``extract_route.tcl`` extracts the detailed route and writes only
  ``5_2_route.spef``;
- ``route_eco.tcl`` reads that SPEF once for each corner (SS and FF), puts
  a repeater on every clock leaf whose register clock pins see more than
  60 ps at SS, then runs repair_design (scan_en case lifted), setup and
  hold repair; it locks every cell whose master did not change while
  detailed_placement legalizes the rest, and destroys the wires of each net
  whose pins, masters or places changed;
- ``route_eco_detail.tcl`` routes those nets, and on DRT-1231 (a pin
  without access point on a net that the ECO did not touch) destroys that
  net's wires too and starts again, at most three times.

3 Repair
========

The repair session on route-03 (the same database that clean-01 rebuilt)
gave::

   Before the repair
   worst slack max -237.9
   worst slack min -34.1
   tns max -42759.1
   clock leaf repeaters 23
   cells legalized 2652
   After the repair, before routing
   worst slack max -73.9
   worst slack min 10.0
   tns max -1667.2
   nets routed again 5620

The 23 repeaters (BUFx12f at the centre of their sinks) went on 19 leaves
of registers, among them the gated leaf of 114 ps at TT in signoff-02, and
on four leaves with SRAM clock pins: two of the data banks' (217 and 245
ps at SS, the second also clocking two clock-gate copies) and two of the
tag ways' delay buffers (81 and 66 ps). repair_design inserted
130 buffers in 96 nets, repair_timing resized 1,285 cells (975 of them to
another threshold voltage) and cloned 19, and hold repair inserted 1,410
buffers. The worst setup path left is the enable of a clock-gate copy of
the tag stage (``u_cache.u_tag.u_pass_gate.u_icg_copy4/ENA``). 2,652 cells
were free in legalization, which moved none more than 15.7 um. The figures
after the repair keep the old parasitics of the changed nets. The
incremental global route ended with congestion that it did not quantify.
The session took 14 min at 5.1 GB.

4 Detailed route of the changed nets
====================================

``route_eco_detail.tcl`` ran on 8 threads, alone on the machine (peak
39.5 GB, as the full route). Pin access took about 7 minutes. The route
no longer meets eco-01's fault: the second attempt ended its first pass
with 17,317 violations, fewer than half of the full route's first pass
(37,354), and its second pass with 1,578. Each of the four attempts
stopped on DRT-1231, on a pin of a net that the ECO had not changed,
beside cells that it had placed:

.. table:: Route attempts

   ======= ======================================================= =================================
   Attempt Stopped at                                              Passes done
   ======= ======================================================= =================================
   1       ``u_readout.u_banks.slot_select[138]`` SE, net net4033  part of the first
   2       ``u_cache.u_missq.g_entry[8].line_q[32]`` SI            two (17,317, then 1,578)
   3       ``u_coord.spread[34]`` SI, and                          two (18,726, then 2,985)
           ``u_cache.u_missq.g_entry[11].older_q[5]`` D
   4       ``u_cache.u_missq.g_entry[11].older_q[5]`` D            two (19,843, then 4,092)
   ======= ======================================================= =================================

Each restart destroys the wires of the first pin's net named in the log and
routes from the first pass again, so attempt 3's second pin stopped attempt
4, the last that the script allows, and the stage failed (``Error:
route_eco_detail.tcl, 17 DRT-1231``) after about 2 h 20 min. No
``5_3_eco.odb`` was written, so the final stage, GDS and sign-off of the
repaired database have not run.

5 Next
======

Each stop costs a restart from the first pass (15 to 25 minutes on 8
threads). A probe session ran the router's ``pin_access`` alone on
``5_3_eco_repair.odb`` (6.5 minutes on 8 threads, 1.9 GB) and then read
the access points that it stored: every signal pin of the design has at
least one preferred access point, and each of the four pins named by
DRT-1231 has exactly one. So the router loses these pins' single access
point during routing, and a check for pins without access points before
routing would not find them. Untried ways on: giving the router every net
with a pin of only one access point beside a cell that the repair placed,
destroying every net that a DRT-1231 run names in one restart, or keeping
new cells a site away from untouched cells in legalization. None has been
written or run yet.
