.. ===========================================================================
.. cts-08-10.rst - port-register balance and spare-flop leaves, tree trials
.. ===========================================================================

==================================================================
Runs cts-08 to cts-10 and grt-05: port registers and spare leaves
==================================================================

1 Runs
======

Signoff-03 left three classes open that share the clock tree: hold at the
L2 fill port, port-register skew (20 registers over 46.9 ps) and spare
flops on leaves of their own. These runs tried the tree stage's answer on
final-02's placed database (``3_3_place_detail.odb`` of the one-lane
design) with working versions of the scripts that ``e18e475`` commits. They
were run in scratch folders, so their databases are not kept; their
figures are copied here from the trials' logs and reports.

.. table:: Trials

   ====== ============ ================================================ ==============================
   Run    Stage        Scripts against ``e18e475``                      Decided
   ====== ============ ================================================ ==============================
   cts-08 clock tree   spare reach 40 um, 3 per leaf, register leaves   port balance kept
                       only
   grt-05 global route cts-08's database, flow of the commit            route gate met
   cts-09 clock tree   spare flops may join clock-gate leaves, 40 um, 3 gate leaves kept
   cts-10 clock tree   gate leaves, 60 um, 4 per leaf                   settings of the commit
   ====== ============ ================================================ ==============================

2 The cause of the port misses
==============================

Sign-off measures port skew against the mean register arrival and takes
input and output delays at the mean arrival (sign-off help, *timing*). A
list of the port registers made with the flow's own timer (paths from
non-clock inputs and to outputs, filtered by start and end clock) on
final-02 with its SPEF matched sign-off's: 561 registers, 20 over the
limit. The late ones are the readout's ``next_pointer``, ``samp_valid`` and
``stored`` registers on the ``clk_core_regs`` subtree (+93 to +105 ps) and
the fill beats (+47 to +56 ps, ``fill_data[232]`` +63 ps). The hold misses
at the L2 fill port are the same registers seen from the other side: a
register clocked late behind a port whose delay is taken at the mean.

Before balancing at the tree stage, its estimate had to track the
extracted arrivals. With ``set_wire_rc -clock -layer M5`` and placement
wire estimates, the relative arrivals of the port registers on final-02's
tree differed from sign-off's by 6.3 ps standard deviation (worst -31.6
and +17.4 ps), so the stage can balance them.

3 Port balance (cts-08)
=======================

``port_balance.tcl`` moves each port register whose arrival is outside the
window (25 ps of the mean) to a buffered net of the same tree within 30 um
whose driver arrival, plus the register's offset and 0.25 ps per um of
wire, lands nearest the mean; a register behind a clock-gate copy moves the
copy. A move must gain 5 ps, a net takes at most four new pins, and three
rounds run with the parasitics estimated again between them.

=========================== ============
Figure                      cts-08
=========================== ============
port registers and gates    631
spread before               87 to 133 ps
worst after three rounds    25.2 ps
over 25 ps after            1
setup at SS (ps)            -91.5
hold (ps)                   +6.7
hold buffers                5,839
spare flops moved / alone   118 / 233
=========================== ============

Cts-07, the tree of final-02, had setup -110.2 ps and 5,449 hold buffers.

4 Global route (grt-05)
=======================

Grt-05 ran the global-route stage on cts-08's database.

=============================== ===========
Figure                          grt-05
=============================== ===========
overflow                        0
setup before repair (ps)        -6.8
setup after setup repair (ps)   +13.1
setup after hold repair (ps)    -15.1
TNS (ps)                        -38
hold buffers of the stage       1,324
hold (ps)                       +3.1
=============================== ===========

This meets the gate for detailed routing (no overflow, setup no worse than
-20 ps, hold met); grt-04 had -31.1 ps and +1.8 ps. The paths of the two
respin changes at this stage:

============================== ==========
Path                           Slack (ps)
============================== ==========
credits                        132.8
issue_valid                    192.7
issue_index                    109.6
head_wait_entry                113.3
event_held                     28.1
event_fill_error               44.1
write_status                   188.4
============================== ==========

Four are under the 150 ps that the specification asks of them, so the
pending row for the respin paths stays.

5 Spare-flop leaves (cts-09, cts-10)
====================================

Five in six registers sit behind a clock gate, so most free-running leaves
clock gate copies alone, and a spare flop looking only for register leaves
within 40 um found none in 233 cases. Counting gate leaves as functional
(cts-09) left 104 alone with 247 moved; 60 um and four per leaf (cts-10)
left 57 alone with 294 moved. Hold into the moved flops' SI pins reached
-166 ps before repair in cts-10; the repair of the global-route stage is
left to fix it. The sign-off's spare-flop check still fails with 57 alone,
so its pending row stays; cts-10's settings are those of ``e18e475``.

6 A trap of the tool
====================

OpenROAD reads its top-level script while it runs. A CTS trial whose
``cts.tcl`` was edited during the run stopped in its report section with
``invalid command name "up_path_count"``; its database had been written
before. Scripts are not edited while a run uses them.

7 Not done
==========

- The scan chains are not yet reordered by clock leaf.
- A rewire-only test of the changed respin scripts was started on
  final-02 and stopped before it finished; the scripts run next in the
  release run.
