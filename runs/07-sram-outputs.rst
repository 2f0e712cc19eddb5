Run 07: SRAM read data buffered, SIGNOFF PASS
=============================================

Commit ``c7fc938`` for the flow (the frozen RTL of ``a572dab``), restarted from
the global route of run 06, since only the routed-design repair changed. The
repair put a ``buf_2`` just outside the halo on each of the 27 SRAM outputs
whose farthest load lies over 150 um away, changed 63 cells in all and routed
them again to 0 violations. The stage and the final step took 32 min 54 s on
8 threads.

The sign-off run with ``--record`` was made from the project's own checkout,
so the lock check compared the locked limits this time:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   FAIL  electrical   19 of 20 items passed
     pending/capacitance/*: nothing fails under the pending row saft:electrical:capacitance/*: remove the row
   SIGNOFF FAIL saft (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt,
     levels, faults, record

The load miss of run 06 was gone, and the only failure was the pending row,
which was removed. The figures moved little against run 06:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - setup slack at slow
     - +0.795 ns
     - +0.795 ns
   * - hold slack (fast)
     - +0.067 ns
     - +0.067 ns
   * - power at typ
     - 58.33 mW
     - 58.34 mW
   * - cell area
     - 828,217 um2
     - 828,462 um2
   * - placed cells
     - 39,092
     - 39,119
   * - wire length
     - 2.368 m
     - 2.369 m

Own checks on this database: ``make timing STAGE=6_final`` gave setup WNS
+1.075 ns at slow and the pixel loop +1.718 ns, ``make scan-check`` passed all
eight chains in 34 s, and ``make macro-hold`` gave at least +0.248 ns at slow
and +0.099 ns at fast on every timed SRAM input.

The same layout was then signed off at commit ``d9a55a1`` with no pending row
and the recorded figures in place:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults

That run's IR drop was 0.121% on VDD and 0.145% on VSS, clock latency 2.43 ns
with 0.165 ns of skew at slow, and the worst SRAM pin slew 0.532 ns against
0.595 ns. It left out the kit's extra DRC rules, as the configuration allows
at this size. They were not run on this layout.
