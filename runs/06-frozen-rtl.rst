Run 06: the frozen RTL through the whole sign-off
=================================================

Commit ``a572dab``, the frozen RTL, with the trunk nets renamed and clock nets
over the fanout limit split (run 05, the same flow on the RTL of ``7ea5e8e``,
was stopped in the clock stage when the ring change was taken back). ``make
final`` took 42 min 1 s on 8 threads, and the repair after detailed routing
changed 4 cells. ``signoff run signoff/saft.toml --record`` (commit
``4489d9e``, extra DRC rules left out) took about 14 minutes with 8 jobs and
wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL saft (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen,
     rebuilt, levels, faults, record
   FAIL  electrical   17 of 19 items passed
     capacitance/func/slow_1p08V_125C: 1 pins over; worst u_capture/u_odd/u_macro/B_DOUT[15] 65.47 fF (at most 64)

The lock check was not applicable because the run was made in a scratch
checkout outside the project's usual place.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typ / fast
     - +0.795 / +3.121 / +4.034 ns
   * - hold slack, func, slow / typ / fast
     - +0.293 / +0.158 / +0.067 ns
   * - setup slack, shift, slow
     - +6.328 ns
   * - clock latency and skew (clk, slow)
     - 2.43 ns, 0.165 ns, port-register skew 0.068 ns
   * - power at typ, workload run
     - 58.3 mW (clock 19.8, macros 21.8)
   * - static IR drop, VDD / VSS
     - 0.121% / 0.145%
   * - routing
     - 0 violations, 2.368 m of wire, 0 opens and 0 shorts
   * - drc, lvs
     - 0 markers (590 rules), clean
   * - coverage
     - lines 99.5%, branches 99.3%
   * - mutants
     - 29 of 30 caught (2 proved equivalent, 1 set aside)
   * - placed cells, cell area, utilization
     - 39,092, 0.828 mm2, 61.3%

The worst setup path at slow runs from lane 0's range bin to the store's window
select, and the pixel loop has +1.718 ns (``make timing STAGE=6_final``, flow
extraction). ``make scan-check`` shifted all eight chains (871, 871, 870, 871,
870, 871, 870 and 115 flops) in 34 s, and ``make macro-hold`` gave at least
+0.248 ns at slow and +0.100 ns at fast on every timed SRAM input.

The capacitance miss is a read-data net of the odd record bank: its capture
flop sits 248 um from the pin, past the 20 um halo, and repair_design left the
net alone. Eighteen other SRAM outputs have loads more than 150 um away. The
routed-design repair now puts a buffer just outside the halo on each of those
(run 07).
