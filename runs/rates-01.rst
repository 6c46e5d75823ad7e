.. ===========================================================================
.. rates-01.rst - hit rate of a two-lane build
.. ===========================================================================

=======================================================
Run rates-01: hit rate of a build with ``LANES`` = 2
=======================================================

1 Run
=====

The RTL and testbench of ``19cae3a`` were copied to a scratch folder with
the default of ``LANES`` set to 2 in ``elnath_tmu.sv`` and the bench's own
``LANES`` constant set to 2, built with the Verilator options that
``signoff run`` uses for the bench, and run once with ``+test=workload
+period_ns=0.9375``. Nothing of the copy is committed.

2 Result
========

The run printed these lines.

.. code-block:: text

   FIGURE hit_latency_cycles 20
   BENCH FAIL 1000 samples per 1000 cycles (halves 1000 and 1000), below 1900 (cycle 27628)
   workload: 8832 beats checked, 320 L2 requests, 20 ring frames, 28548 cycles

The bench asks 950 samples per 1,000 cycles of each lane, so with two lanes
it fails at 1,000. The pacing count of the lane input is set for one lane
(block specification, cycle table), so the second lane adds no rate. The
delivered build has one lane, whose ``workload`` run passes at 1,000.

The trilinear rate was not measured here. It follows from the same count,
which books 8 lane cycles for a trilinear quad and one for the fraction.
