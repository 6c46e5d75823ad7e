.. ===========================================================================
.. rtl-check.rst - the sign-off rtl check and the constant registers
.. ===========================================================================

=====================================
rtl check: registers made constant
=====================================

Runs
====

``signoff run --only rtl`` on the global-route database of run grt-02
(commit a505dfd, the frozen RTL), with a configuration that differs from
``signoff/elnath_tmu.toml`` only in the database and netlist paths.

First run, without ``[[retimed]]``: FAIL. 167 of 15,005 registers' next
states differed from the RTL (``u_cache.u_missq.last_done``,
``older_done``, ``u_cache.u_tag.g_pick[*].line_q``, ``pick_onehot``,
``u_coord.level_q``, ``u_footprint.placed`` and others), and 58 RTL
registers had no partner in the netlist:

=================================================== ======= ==========================
RTL register                                        Count   Value in the netlist
=================================================== ======= ==========================
``u_readout.g_lane[*].u_lane.g_channel[*].v_sum``   16      0 (low carry-save bits)
``u_cache.u_missq.g_entry[*].last_q[0]``            16      1
``u_cache.u_missq.g_entry[*].older_q[0]``           16      1
``u_cache.alloc_older[0]``, ``[8]``                 2       1
``u_cache.u_tag.skid[206]``, ``lookup[206]``,       3       constant field bits
``u_footprint.decoded[126]``
``u_coord.last_mask[15..19]``                       5       1
=================================================== ======= ==========================

The check's note said that every difference came through those 58
registers.

Cause
=====

Each of the 58 registers has a constant next state, and synthesis ties its
loads to that constant:

- Record numbers come in pairs that start on an even number
  (``second_record = compare_first_record + 1``), so bit 0 of a pair's last
  record and of the record before a pair is always 1.
- ``last_mask[k]`` is ``k >= last_level`` with a four-bit level, so bits
  15 to 19 are always 1.
- The vertical filter's carry-save rows have constant low bits.

A Yosys run on the RTL (read_slang, proc, flatten, opt, ``opt_dff -sat``;
script kept outside the repository) printed "Setting constant" for 606 register
bits, among them every ``last_q[0]``, ``last_mask[15..19]``, bit 0 of each
channel's ``v_sum[1]``, and fields of ``skid``, ``lookup_q`` and
``decoded``. The sign-off check removes most constant registers itself;
these 58 were the ones it did not.

Change
======

``signoff/elnath_tmu.toml`` lists the 58 RTL registers under
``[[retimed]]`` with that reason. The RTL and the netlist are unchanged.

Second run, with ``[[retimed]]``: PASS, 7 of 7 items, 439 s. Its notes:

- 173 of 45,317 compare points rest on 20,000 random cycles, not on a
  proof (``u_cache.u_missq.last_done[*]`` and others).
- 52 registers behind ``[[retimed]]`` never changed in the random cycles
  (``u_cache.u_missq.last_done[*]`` and others). For those the random runs
  show nothing. This is an open weakness; the directed bench runs do
  exercise the miss queue, but the check does not use them.

The check has not been run on a routed database yet.
