Runs 08a, 08 and 08r: img_first, input diodes and antenna repair after the ECO
==============================================================================

These runs take the RTL with ``img_first`` (design review table, row 20)
through the flow. Run 08a has the RTL change alone (commit ``0557b63``, 4
threads), run 08 adds an antenna diode on each of the 51 inputs and the
antenna figures in the LEF (``d6c3a87``, 8 threads), and run 08r repeats run
08's route stage with antenna repair after the routed-design repair
(``de264af``).

Run 08a's sign-off (without the lock, from a worktree) failed on one antenna
and on the record:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
     fail nets: 1 nets break an antenna rule: u_drain/net23392 on Metal3 at
     u_drain/place16577/A (ratio 246.50, at most 200.00)
   FAIL  record       16 of 18 items passed
     fail wire_length_um: 2.4351e+06, recorded as 2.3688e+06 (within 4.74e+04)

The flow repairs antennas after detailed routing, but the routed-design
repair (``flow/eco.tcl``) routes its nets again afterwards, and one of them
broke the rule. Run 08 ended the same way (one net at a ratio of 227 in the
flow's own check). The repair stage now runs ``repair_antennas`` and
``detailed_route`` again while ``check_antennas`` finds a violation. In run
08r one round put in one diode and left 0 violations.

The input diodes went in as planned. The hook placed 51 of them, each beside
the input buffer or, for ``clk`` and ``ring_clk``, at the pin, and check_placement
was clean. Each input buffer has 0.18 um2 of gate, which allows only 181 um
of Metal2 to Metal5 wire from the chip at the ratio of 200, so every input
got one.

Run 08r's sign-off, with ``--record`` from the project's own checkout:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst output6875/X 303.9 fF (at most 300),
     u_drain/entry_data[1][123]$_DFFE_PP_/Q 303.6 fF (at most 300)
   SIGNOFF FAIL saft (not signed off): 28 passed; failed: electrical

Both pins are strength-1 drivers in the drain about 900 to 1,300 um from
their far load (the ``img_data[46]`` pin at x = 1,971 um). The flow's own
extraction read 272 fF on each, and sign-off reads about 12% more wire
capacitance. repair_design reported eleven nets over its 20% margin on run
08r's database before repair and left them unrepaired. The routed-design repair now sizes
every strength-1 driver whose extracted load is over 240 fF to strength 2
(600 fF limit). On run 08r's database before that repair this picked ten cells (241
to 272 fF), which run 09 takes through the route stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08a
     - Run 08r
   * - setup slack at slow
     - +0.795 ns
     - +0.970 ns
     - +0.460 ns
   * - hold slack (fast)
     - +0.067 ns
     - +0.094 ns
     - +0.097 ns
   * - antenna nets over the ratio
     - 0
     - 1
     - 0
   * - pins over their load limit
     - 0
     - 0
     - 2
   * - power at typ
     - 58.3 mW
     - 58.7 mW
     - 58.4 mW
   * - wire length
     - 2.369 m
     - 2.435 m
     - 2.434 m
   * - placed cells
     - 39,119
     - 39,098
     - 39,106

Run 08r's worst setup path at slow is the pixel loop of lane 1, from
``data_forward`` to ``bank_write_data[0]``. The saturation select
(``_2576_``, a ``nand3b_1``) drives 155 fF across the lane's result bits with
a 2.10 ns slew and takes 1.71 ns of the path, which repair left in place
because the slew is under its Liberty limit.
