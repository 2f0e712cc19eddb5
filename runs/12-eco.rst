Run 12: metal-only ECO on the spares, release 1.2
=================================================

Release 1.2's change is that a lane's first contribution to a pixel no longer
reads the image bank, since it adds to zero and never used the word (design
review table, row 21). The RTL change is ``eco/first_read.patch``, applied by
``make eco-rtl`` to a copy of the frozen RTL. Run 12 makes it in metal on run
11's routed database with ``flow/spare_eco.tcl`` and the change script
``eco/first_read.tcl``, at commit ``00a8c6e`` (the stage is unchanged since).

The change in gates
-------------------

In each lane, synthesis of the frozen RTL drives the read enable's register
(``u_loop/bank_read_enable``) through one ``sg13g2_or2_1`` of ``drain_read``
and the pick's valid bit. The ECO puts a spare ``sg13g2_nor2b_1`` (pick valid
AND NOT pick first) in front of that input. The stage picks the free spare of
the kind that adds the least wire among those within the plan's 200 um of the
pin that it drives:

.. code-block:: text

   spare_eco: spare_grid_2_2_nor2b_1_0 (sg13g2_nor2b_1) drives u_lane\[0\].u_unit/u_loop/_2756_/B from 108 um, 351 um of new wire at most
   spare_eco: spare_grid_4_2_nor2b_1_0 (sg13g2_nor2b_1) drives u_lane\[1\].u_unit/u_loop/_2756_/B from 199 um, 564 um of new wire at most
   spare_eco: spare_lane2_nor2b_1_0 (sg13g2_nor2b_1) drives u_lane\[2\].u_unit/u_loop/_2756_/B from 71 um, 224 um of new wire at most
   spare_eco: spare_grid_14_2_nor2b_1_0 (sg13g2_nor2b_1) drives u_lane\[3\].u_unit/u_loop/_2756_/B from 94 um, 381 um of new wire at most

Lane 1's pick-first register sits about 400 um west of its OR, so every spare
near the OR needs a long input wire, and the stage took the one that adds the
least in all, 199 um from the OR. ``make eco-refuse`` runs the stage with a
limit of 20 um, which it refuses:

.. code-block:: text

   spare_eco: refused: no free sg13g2_nor2b_1 within 20 um of u_lane\[0\].u_unit/u_loop/_2756_/B (nearest spare_grid_2_2_nor2b_1_0 at 108 um)

Routing only the touched nets
-----------------------------

A detailed route of the whole database moves wires of nets near the change
as well. So the stage writes the patched design as DEF and routes it in a
scratch session in which only the 16 touched nets are nets (the four new ones,
the pick valid and pick first nets of each lane and the four tie nets that
lost an input), and every other wire within 30 um of a touched net's pins is
a blockage (``scripts/held_def.py``). Its wires are then written into the
database (``scripts/held_wires.py``), which fails if any shape leaves those
windows. The scratch route took about two minutes and ended clean:

.. code-block:: text

   held_def: 16 touched nets, 39257 held, 146792 blockages in their windows
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   held_wires: 16 nets
   [INFO ANT-0002] Found 0 net violations.

``make eco-nets`` compares the final DEF files of runs 11 and 12: 4 nets
added, 12 changed, and every changed net is a touched one. The ECO's
frozen check passed with the base's final database as its start:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 128 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16

It keeps ports, pins, pin order, outline, clock tree and base layers, and
holds Via4 to TopMetal2 unchanged, since the new wires use Metal1 to Metal4.
The first whole run of the ECO's configuration had listed the changed layers
under ``layers`` by mistake, which that table freezes, and failed on Metal1
to Metal4. Every other check of that run passed, and the table was corrected
and the frozen check run again on its own (above).

Sign-off
--------

``signoff run signoff/saft.toml -D variant=eco --record`` on run 12, with the
locked limits and testbench:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
           6210 of 6210 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
           all: 93.333 % (at least 85), 28 of 30 caught
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   FAIL  frozen       12 of 19 items passed
   SIGNOFF FAIL saft-eco (not signed off): 29 passed; failed: frozen

``equiv`` compares the ECO's netlist with the synthesis of the patched RTL,
and ``rtl`` with the patched RTL. The third mutant survivor, ``'!pick_first'
stuck at 1``, restores release 1.1's enable, which changes no port in any
cycle. ``make eco-unit-bad`` catches that same change at the pixel loop.

.. list-table:: Base layers (run 11) and ECO (run 12)
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - power at typ, workload run
     - 45.78 mW
     - 44.74 mW (-1.03 mW)
   * - SRAM macros, of which image bank reads
     - 21.82 mW, 4 x 2.331 mW
     - 20.80 mW, 4 x 2.080 mW
   * - image bank reads on the workload run, each bank
     - 12,672 (1,376 of them first contributions)
     - 11,296, every one used
   * - setup slack at slow
     - +0.778 ns, lane 1 image bank read
     - +0.778 ns, the same path
   * - pixel loop at slow (flow's extraction)
     - +1.554 ns
     - +1.552 ns
   * - hold slack, slow and fast
     - +0.253 ns, +0.075 ns
     - +0.253 ns, +0.075 ns (lane 0 ``bank_write_data[0]`` to ``B_DIN[0]``)
   * - shift mode, setup and hold
     - +6.74 ns, +0.093 ns
     - +6.74 ns, +0.092 ns
   * - ``clk`` latency and skew at slow
     - 2.65 ns, 0.530 ns
     - 2.65 ns, 0.530 ns
   * - IR drop, VDD and VSS
     - 0.089%, 0.068%
     - 0.089%, 0.068%
   * - spares free
     - 766
     - 762
   * - wire, vias
     - 2.400 m, 283,561
     - 2.401 m, 283,583

The worst paths and their limiting cells are the base's: setup is bound by
the SRAM's clock-to-data into lane 1's read-data register (``A_DOUT[3]``),
and hold by the macro's hold time at lane 0's ``B_DIN[0]``. The changed
read enable's paths, from ``make eco-paths`` on the sign-off's parasitics:

.. list-table:: Through the four spares, worst of each
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - +8.007 ns (lane 1, ``front_valid[5]`` through ``spare_grid_4_2_nor2b_1_0`` and the OR)
     - +0.723 ns (lane 1, from ``front_first[5]``)
   * - fast
     - +9.078 ns (lane 1)
     - +0.189 ns (lane 1, from ``front_first[5]``)

The power falls by the first-contribution reads' share. The breakdown of the
two sign-offs (``make power-breakdown``) moves only in the image banks' read
column, from 2.331 to 2.080 mW a bank, and the bank probe counts 11,296 reads
a bank, all used, where the base made 12,672. Flops and logic differ by
0.02 mW.

The own checks on run 12 passed: ``check-spares`` (4 used, 762 free, 51 of
51 clusters), ``timing STAGE=6_final`` (slow setup +0.790 ns, fast hold
+0.083 ns, pixel loop +1.552 ns), ``scan-check``, ``check-views``,
``check-views-bad``, ``check-pins``, ``macro-hold`` (+0.208 ns slow,
+0.092 ns fast), ``xcheck-eco``, ``latency-eco`` (4 cycles),
``eco-unit``, ``eco-unit-bad``, ``eco-refuse`` and ``bank-use-eco``.

The fresh clone's ``make signoff`` (README) ran the corrected configuration
in whole on a byte-identical database: ``SIGNOFF PASS saft-eco: 31 passed``
with ``--release``, including ``frozen`` (12 of 12) and the record check.

``make drc-extra VARIANT=eco`` (the kit's extra rules, 3 jobs) was first
started on run 12's GDS in the session that made it, and seven of its nine
decks had ended with 0 markers when the session ended with extra0 and extra4
still running. It was run again in whole on the same GDS (3 jobs, patience
10) and ran to its end:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 15342 s
   extra0.log: Number of DRC errors for maximum rule set: 0 ... completed in 11731.91 seconds
   extra4.log: Rule LU.c1: 0 error(s)
   extra4.log: Number of DRC errors for maximum rule set: 0 ... completed in 14609.55 seconds

Every deck gave 0 markers (extra0 to extra5, wells, front and back), so
release 1.2's GDS is clean under the kit's extra rules too. The deck of LU.c
and LU.c1 took 4 h 3 min and the whole run 4 h 16 min. ``make drc-lu`` had
given 0 markers on LU.c and LU.c1 as well.
