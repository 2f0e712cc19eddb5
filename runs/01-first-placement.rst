Run 01: first placement of the full design
==========================================

Commit ``cc2aabd``, ``make place`` with 8 threads, slow corner, functional
constraints with the test ports left free. Synthesis took 27 s and gave 29,515
cells, of which 7 are SRAM macros and 1,646 are buffers that the floorplan
removes before it sizes the core. Placement took 4 min 10 s.

The floorplan step sized the core at 52% to 3,497.8 x 997.9 um (3.51:1). After
scan insertion, tie cells and placement repair the cells and macros fill 58%
of it.

Timing after detailed placement, ideal clocks, from ``make timing STAGE=3_place``::

    slow: setup WNS 1.394 ns, TNS 0.000 ns, hold WNS -0.489 ns
    fast: setup WNS 3.720 ns, TNS 0.000 ns, hold WNS -0.198 ns
    pixel loop: 128 sum registers, worst setup slack 1.394 ns

The worst setup path is the lane 3 pixel loop, from the forwarding select
flop through the 17-bit add and saturation into ``bank_write_data``. Hold is
repaired after the clock tree, so the placed hold figures only show what
repair has to do.

``signoff run signoff/saft.toml --early`` on ``3_place.odb`` passed lock, sdc,
constrained and exceptions (SIGNOFF PARTIAL, 24 s). ``make check`` passed all
floorplan and scan items, with eight chains of 870, 870, 870, 869, 870, 870,
869 and 115 flops.

Decision: placed timing is 1.39 ns inside the period, well within the 5% that
the trial netlist allows, so no RTL change was made for timing and the run
went on to the clock tree and routing (run 02).

The floorplan check was then seen to fail on a copy of this database with one
image bank moved, turned to R0 and unfixed and one buffer's VDD pin
disconnected: it reported 4 failures (image bank, keep-outs, macro legality,
supply pins) and exited 1.
