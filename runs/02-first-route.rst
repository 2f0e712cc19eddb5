Run 02: first route to GDS and the first whole sign-off run
===========================================================

Commit ``cc2aabd`` (the RTL of run 01), ``make final`` with 8 threads, then
``signoff run signoff/saft.toml`` with 7 jobs. The clock tree took 80 s,
global route 2 min 47 s and detailed route 547 s. Global route had no overflow
on any layer (Metal2 34%, Metal3 37%, Metal4 6%, Metal5 13% used), and detailed
route ended with 0 violations after four iterations (8,770, 1,381, 850, 11, 0).

After the clock tree, with placement parasitics (``make timing STAGE=4_cts``)::

    slow: setup WNS 1.048 ns, TNS 0.000 ns, hold WNS 0.139 ns
    fast: setup WNS 3.703 ns, TNS 0.000 ns, hold WNS 0.037 ns
    pixel loop: 128 sum registers, worst setup slack 1.260 ns

The sign-off run passed design, size, bench, structure, equiv, crossings,
coverage, placement, grid, parasitics, corners, antenna, constrained,
exceptions, clocks, sdc, gatesim, power, macros, routing, ir and lvs. It
failed two checks:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
     slew/func/slow_1p08V_125C: 2 pins over; worst u_capture/u_even/u_macro/B_REN 0.7075 ns (at most 0.5952),
       u_lane[1].u_unit/u_bank/u_macro/A_ADDR[7] 0.6795 ns (at most 0.5952)
     capacitance/func/slow_1p08V_125C: 1 pins over; worst u_capture/u_even/u_macro/B_DOUT[7] 77.53 fF (at most 64)
   FAIL  slack        38 of 39 items passed
     hold/func/fast_1p32V_m40C: -0.030828 ns (at least 0), u_capture/write_address[8]$_DFF_P_/Q to
       u_capture/u_odd/u_macro/A_ADDR[8]; 5 of 12904 endpoints miss, by 0.04949 ns in all

The drc check had not finished after 35 minutes when the run was stopped, since
run 03 had by then replaced this layout.

All three misses sit at SRAM pins, whose limits are tighter than the cells'
(0.595 ns slew and 64 fF). Sign-off reads the slow corner with 12% more wire
capacitance than the flow's extraction, so repairs that aim exactly at the
limits leave such pins just over them. The flow's repairs were given 20% slew
and load margins and a hold margin of 0.15 ns in place of 0.05 ns.

``make macro-hold CORNER=slow`` on this database gave positive hold slack at
slow on every one of the 331 timed SRAM inputs, the least +0.022 ns on lane 3's
image bank ``B_DIN``, which answers design-review finding 10.

``scripts/cell_count.tcl`` counted 41,905 placed cells, 6,778 of them tie cells,
one for each flop without a reset. ``flow/ties.tcl`` now shares a tie among up
to eight loads within 50 um, which leaves about 1,070. ``make scan-check`` on
the final netlist passed all eight chains (6,203 flops) in 30 s, and
``make views`` wrote all hand-off views in 46 s.
