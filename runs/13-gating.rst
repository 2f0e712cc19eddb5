Run 13: clock gating on new base layers, release 1.3
====================================================

Release 1.3 takes release 1.2's first-contribution read into the RTL and
gates the clocks of the lanes, the drain and the sequencer (*Crimson-SAFT
specification*, Clock gating, and design review rows 22 to 26). Its base
layers are new, on release 1.0's outline and pins, with spares placed by a
plan made again from the new placement. The RTL is that of commit
``1e115e5``. Run 13 was built with the flow of commit ``63de2c8``; runs 13a,
13b and 13c below were the builds that led to its last three flow changes.

RTL and bench
-------------

The locked testbench passes all 12 runs on the gated RTL at 1,189 cycles a
record. ``make latency`` gives 4 cycles at worst over all runs, ``make
xcheck`` passes, and the sign-off's coverage and mutants checks give:

.. code-block:: text

   PASS  coverage     lines 99.548 % (660 of 663), branches 99.315 % (290 of 292)
   PASS  mutants      all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
                      control: 95 % (at least 70), 19 of 20 caught

No mutant of the draw touches a gate's enable, so none that keeps a gate
open is among the survivors. The gate probe (``make gate-probe``) passes every
run, and ``make gate-probe-bad`` sees it fail on five copies with a narrowed
enable. On the workload run (26,203 cycles checked):

.. list-table:: Gate probe, workload run
   :header-rows: 1

   * - Gate
     - Flops
     - Open
     - Holding work
     - A register changes
   * - each lane's front end
     - 200
     - 12,360 (47%)
     - 12,360
     - 12,360
   * - each lane's loop
     - 262
     - 13,356 (51%)
     - 13,284
     - 13,352
   * - each drain entry
     - 130
     - 198
     - 198
     - 198
   * - drain output data
     - 64
     - 780
     - 780
     - 754
   * - drain read fields
     - 32
     - 1,308
     - 396
     - 396
   * - sequencer column fields
     - 24
     - 384
     - 384
     - 384
   * - sequencer store column
     - 15
     - 12
     - 12
     - 12

Two faults were found on the way and are in the review table. With the
issue position, the slot flags and ``history`` behind gates, seven of the
twelve runs failed at the first image beat, because those flops saw no edge
while the core reset was low from the start of the simulation (row 24). With
the drain fields behind a third sequencer gate, the mutants check's
simulation of the Yosys-read RTL sent a tag with fields that were never
loaded (row 26). Both groups stay on the free clock.

Run 13a: pins placed by the IO placer
-------------------------------------

The first placement of the gated RTL (flow of commit ``1e115e5``, spare plan
of run 10) passed every floorplan and scan item of ``make check`` but the
pins:

.. code-block:: text

   FAIL  2 of 145 pins of the table at their place, layer and size
   FAIL  pin clk: x 1620.000 um, table 1596.960 um
   FAIL  pin img_data[0]: x 1617.120 um, table 1595.040 um

The IO placer had kept release 1.0's order only while the logic behind the
pins was release 1.0's. The flow now places every signal pin from release
1.0's pin table (``flow/pins.place``, written by ``scripts/pin_places.py``
from the integration notes), and the IO placer finds no pin left to place.
Run 13a's placement also gave the new spare plan (``scripts/spare_plan.tcl``,
its own spares left out): 51 clusters, 766 spares and 208 ties, as before,
with 90% of logic cells within 131 um of a cluster.

Run 13b: clock pins at the end of long wires
--------------------------------------------

The first whole layout (flow of commit ``8bafb70``) passed every check of
``signoff run --record`` that had run when it was stopped but one:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 168.73 ps (at most 150), u_drain/u_entry[0].data[118]$_DFF_P_/CLK; 20 of 6214 pins over

Six leaf nets of the two drain entries' trees had their buffer up to 740 um
from their flops, which placement spreads between the lanes' banks and the
output register. The clock stage had sized those buffers up to
``sg13g2_buf_16`` on placement estimates, but the routed wire itself set the
slew, which barely follows the corner: 0.17 to 0.19 ns at slow on the flow's
extraction, against at most 0.166 ns on any other leaf. The routed repair
(``flow/eco.tcl``) now puts an ``sg13g2_buf_4`` in the middle of the flops of
any leaf net over 0.16 ns at slow, which on run 13b's extraction picked the
six entry nets and two of lane 0's front-end leaves. Run 13b's checks up to
that point all passed (setup +0.977 ns at slow, hold +0.226 ns and +0.059 ns),
its instance power summed to 39.53 mW, and its own checks all passed. It was
stopped before mutants, power, IR, DRC and LVS.

Run 13c: a buffer in the middle of spread flops
-----------------------------------------------

The routed repair of commit ``fbc1a7b`` buffered every leaf net of flops over
0.16 ns at slow. Its whole sign-off (``signoff run --record``) passed 27
checks, the entry flops among them, and failed two:

.. code-block:: text

   FAIL  slack        37 of 39 items passed
           fail hold/func/slow_1p08V_125C: -0.013132 ns (at least 0), u_lane[0].u_unit/front_address[6]$_DFF_P_/Q to u_lane[0].u_unit/front_address[26]$_DFF_P_/SCD; 2 of 12940 endpoints miss, by 0.02128 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 263.92 ps (at most 150), u_lane[0].u_unit/u_range/radicand_q[5]$_DFF_P_/CLK; 6 of 6214 pins over
   SIGNOFF FAIL saft-base (not signed off): 27 passed; failed: slack, clocks

Besides the six entry leaves the rule had taken two of lane 0's front-end
leaves at 0.160 and 0.166 ns, which had passed in run 13b. Their flops lie
287 and 1,283 um apart, so a single ``sg13g2_buf_4`` in the middle drove long
wires both ways: six flops came out at 264 ps, and their later clock left two
scan paths into them short of hold. The rule now takes only a leaf whose
flops lie within 100 um of each other and 200 um or more from their buffer,
which on the same extraction are the six entry leaves alone. Everything else
of run 13c passed, with 39.53 mW at typical, setup +0.976 ns at slow, IR drop
0.061%, DRC and LVS clean and mutants 28 of 30.

Run 13
------

The flow of commit ``63de2c8`` rebuilt routing to GDS. The routed repair
buffered the six drain entry leaves and left lane 0's two spread leaves
alone:

.. code-block:: text

   eco: clock net clknet_5_20_0_u_lane\[0\].u_unit\/front_clock reaches 0.166 ns, flops within 287 um, 692 um from its buffer, left
   eco: clock net clknet_5_17_0_u_lane\[0\].u_unit\/front_clock reaches 0.160 ns, flops within 1283 um, 93 um from its buffer, left
   eco: clock net clknet_5_29_0_u_drain\/u_entry\[0\].entry_clock reaches 0.192 ns at a load, buffered at (2764.0, 302.4)
   eco: 6 clock leaf nets buffered at their flops
   [INFO RSZ-0046] Found 245 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 221 hold buffers.

Its sign-off, with the locked limits and testbench:

.. code-block:: text

   signoff run signoff/saft.toml --record
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   SIGNOFF PASS saft-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Release 1.2 (run 12) and release 1.3 (run 13)
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - power at typ, workload run
     - 44.74 mW
     - 39.53 mW
   * - clock tree, flops, logic, SRAM macros
     - 7.34, 13.12, 3.48, 20.80 mW
     - 5.70, 9.55, 3.49, 20.80 mW
   * - placed cells, cell area
     - 39,863, 0.769 mm2
     - 37,682, 0.742 mm2
   * - hold cells
     - 3,137 (run 11)
     - 1,700
   * - setup slack at slow
     - +0.778 ns, lane 1 image bank read
     - +0.977 ns, lane 1 image bank read (`A_DOUT[27]`)
   * - pixel loop at slow (flow's extraction)
     - +1.552 ns
     - +1.731 ns
   * - hold slack, slow and fast
     - +0.253 ns, +0.075 ns
     - +0.234 ns, +0.061 ns (fast: ``rec_valid`` to the capture's ``malformed_event``)
   * - shift mode, setup and hold
     - +6.74 ns, +0.092 ns
     - +6.93 ns, +0.061 ns
   * - ``clk`` latency and skew at slow
     - 2.65 ns, 0.530 ns
     - 3.14 ns, 0.799 ns
   * - port-register skew, clock-pin slew at typ
     - 0.216 ns, 112 ps
     - 0.423 ns, 146 ps
   * - IR drop
     - 0.089% (VDD)
     - 0.061%
   * - wire, vias
     - 2.401 m, 283,583
     - 2.354 m, 271,937

The clock-pin slew is now 145.8 ps at typical against the 150 ps allowed,
with the six entry leaves buffered. Setup is limited, as in every release, by
the image bank's clock-to-data into lane 1's read data register, and hold at
fast by the record stream's ``rec_valid`` port into the capture unit, whose
port budget sets the delay in front of it. The pixel loop's slack at slow on
the flow's extraction is +1.731 ns (``make timing STAGE=6_final``), on lane
1's path into ``bank_write_data[8]``.

Power by group
--------------

``make power-breakdown`` on run 13, beside run 12's (run records, Run 12):

.. list-table:: Power by group, mW at typical on the workload run
   :header-rows: 1

   * - Group
     - Run 12
     - Run 13
     - Change
   * - SRAM macros
     - 20.80
     - 20.80
     - 0.00
   * - flops, all pins
     - 13.12
     - 9.55
     - -3.57
   * - of them clock pins
     - 8.55
     - 4.52
     - -4.03
   * - local and balance trees and splits
     - 6.20
     - 4.51
     - -1.69
   * - clock gates
     - 0.26
     - 0.29
     - +0.03
   * - trunk and ``ring_clk`` tree
     - 0.82
     - 0.82
     - 0.00
   * - logic, port and repair cells
     - 3.55
     - 3.58
     - +0.03
   * - total
     - 44.74
     - 39.53
     - -5.21

.. list-table:: Each gated unit's flops, clock pins and logic, mW
   :header-rows: 1

   * - Unit
     - Flops, run 12
     - Flops, run 13
     - Clock pins, run 12
     - Clock pins, run 13
     - Estimate from the gate probe
   * - each lane (mean)
     - 2.27
     - 1.61
     - 1.39
     - 0.68
     - clock pins 47 to 51% open, about 0.7 mW saved a lane before the tree
   * - drain
     - 1.23
     - 0.36
     - 1.17
     - 0.10
     - 356 of 371 flops open in under 5% of cycles, about 1.0 mW
   * - sequencer
     - 0.76
     - 0.64
     - 0.71
     - 0.59
     - 39 flops open in 396 cycles, about 0.13 mW

Each lane's clock pins fell by 0.71 mW, just over half of their 1.39 mW,
as the probe's 47% and 51% open cycles give. The drain's fell by 1.07 mW and
the sequencer's by 0.12 mW. The trees behind the gates stop with them, which
is the 1.69 mW fall of the local trees. In all the saving is 5.21 mW against
the plan's estimate of 5.2 mW (*Crimson-SAFT specification*, Clock gating).
The 14 new gates cost about 0.02 mW. Their enables and ``read_landing`` were
not measured apart; the logic as a whole rose by 0.03 mW. The hold cells fell from
3,137 in run 11 to 1,700 (1,308 after the tree, 171 after global routing and
221 on the routed wires), and their power from 0.363 to 0.329 mW. Run 11's breakdown put most of the
hold cells' power in those needed at SRAM inputs, which stay, and most of the
count in those that only kept the old margin on scan-in pins.

Hold cells
----------

``make hold-buffers`` on run 13, on the sign-off's parasitics (excerpt of
build/flow/hold_buffers/summary.md; its check of the final layout against the
sign-off agreed on every endpoint at both corners in both modes):

.. code-block:: text

   | step                | master               | cells | power mW |
   | post_cts_repair     | sg13g2_dlygate4sd3_1 | 1308  | 0.270    |
   | global_route_repair | sg13g2_dlygate4sd3_1 | 171   | 0.043    |
   | routed_eco          | sg13g2_dlygate4sd3_1 | 221   | 0.017    |
   | total               |                      | 1700  | 0.329    |

   | class        | chains | cells | needed chains | needed cells | power mW | of it needed mW |
   | scan_in      | 1004   | 1027  | 211           | 233          | 0.061    | 0.021           |
   | sram_input   | 302    | 503   | 281           | 482          | 0.230    | 0.228           |
   | functional_d | 165    | 166   | 14            | 14           | 0.038    | 0.014           |
   | output_port  | 2      | 2     | 0             | 0            | 0.000    | 0.000           |

   | corner | mode  | chains needed | cells in them |
   | slow   | func  | 393           | 614           |
   | slow   | shift | 141           | 165           |
   | fast   | func  | 505           | 728           |
   | fast   | shift | 228           | 254           |

Against run 11 (0.15 ns after the tree and after global routing, no routed
repair), the cells that no corner or mode needs fell from 2,440 (0.13 mW) to
969 (0.066 mW), and those needed at SRAM inputs stayed near 500 (540 in run
11, 482 now). The gap between the flow's hold slack and the sign-off's, over
the endpoints that each repair buffered, was at most 0.159 ns after the tree
(99%: 0.119 ns), 0.135 ns after global routing (0.100 ns) and 0.097 ns on the
routed extraction (0.046 ns), all at fast. The margin of 0.10 ns lies below
the 99th percentile after the tree and at it after global routing; what the
earlier repairs leave, the later ones take, and hold is met at sign-off
(+0.061 ns at fast).

Gate enables
------------

``make gate-paths`` on the sign-off's parasitics, worst of the 14 gates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - +3.614 ns (``u_sequencer/u_column_gate``, ``advance`` through the column-order compare)
     - +1.659 ns (lane 3's loop gate)
   * - fast
     - +7.337 ns (``u_sequencer/u_column_gate``)
     - +0.604 ns (lane 3's loop gate)

Every lane gate has at least +3.8 ns of setup at slow, against the plan's
estimate of about 8.7 ns left before the enable logic and wire.

Own checks
----------

All passed on run 13: ``make check`` (outline, pins 145 of 145, 8 chains of
6,214 flops, 51 of 51 spare clusters), ``check-spares`` (766 free),
``timing STAGE=6_final``, ``scan-check`` (8 chains, 6,214 flops),
``check-views``, ``check-views-bad``, ``check-pins``, ``macro-hold`` (SRAM
inputs at least +0.274 ns at slow and +0.103 ns at fast), ``xcheck``,
``latency`` (4 cycles), ``gate-probe`` and ``eco-unit``. ``make drc-lu``:
0 markers on LU.c and LU.c1 (24.4 min).

Release runs
------------

``signoff run signoff/saft.toml --release`` on run 13's database, in the
project checkout at commit ``d3b0d83`` (4 jobs, 35 min 41 s):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS saft-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff CI_JOBS=4`` in a fresh clone of ``d3b0d83`` with an empty
build folder and an empty HOME (run 13f) rebuilt the layout from committed
files in 147 min 59 s, beside the extra DRC run below. Its final netlist,
DEF and SDC are byte for byte those of run 13, and its GDS equals run 13's
record by record but for the dates in 439 library and structure headers
(``scripts/gds_compare.py``, which fails on run 12's GDS and on a copy of
run 13's with one coordinate bit changed). Every own check passed
(``check``, ``xcheck``, ``latency``, ``gate-probe``, ``eco-unit``,
``check-spares``, ``timing`` with the pixel loop at +1.731 ns, ``scan-check``
with 8 chains of 6,214 flops, ``check-views``, ``check-pins``, ``macro-hold``
at both corners), and its sign-off ended in the same verdict with the same
figures:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=39.534 period_ns=10 setup_slack_ns=0.97665 hold_slack_ns=0.061356 ...
   SIGNOFF PASS saft-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make drc-extra`` (the kit's extra rules) ran on run 13's GDS at the same
time, with 3 jobs and a patience of 10, and every deck gave 0 markers (9
report databases, none with an item):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 16254 s
           note: density was not checked
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 15579.78 seconds

The LU.c and LU.c1 deck took 4 h 20 min of the whole run's 4 h 31 min (run
12's GDS: 4 h 3 min and 4 h 16 min).
