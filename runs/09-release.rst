Run 09: strength-1 drivers sized up, SIGNOFF PASS, release 1.0
================================================================

Commit ``f7f6f08`` for the flow, restarted from the clock tree database of
run 08r, since only the routed-design repair changed. The repair sized nine
strength-1 drivers with extracted loads of 241 to 272 fF to strength 2, among
them the two that run 08r's sign-off read at 303.9 and 303.6 fF, and one
round of antenna repair after its routing left 0 violations. The route and
final stages took 1 h 32 min on 8 threads, with another flow and the extra
DRC rules running beside them.

The sign-off run with ``--record`` from the project's own checkout:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS saft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at slow in ``func`` is lane 1's pixel loop, from
``data_forward`` to ``bank_write_data[0]``, at +0.460 ns. The saturation
select drives the lane's result bits through one weak cell:

.. code-block:: text

     7  155.2235    2.1017    1.7112   10.4731 v u_lane[1].u_unit/u_loop/_2576_/Y (sg13g2_nand3b_1)
     8   74.9644    0.2332    0.7233   11.1964 v u_lane[1].u_unit/u_loop/place15597/X (sg13g2_buf_2)
                                        0.4600   slack (MET)

That ``nand3b_1`` takes 1.71 ns of the path at a 2.10 ns slew, so the loop
is limited by its drive, not by the depth of its adder and compare (about
5.7 ns of cells). In run 07 the worst path ran from lane 0's range bin to the
store's window select at +0.795 ns, and the loop had +1.718 ns with the
flow's extraction. Here the flow's extraction gives the loop +0.844 ns
(``make timing STAGE=6_final``), so sign-off's extraction and 5% variation
take 0.38 ns off it.

The worst hold path at fast runs from lane 0's ``bank_write_data[0]`` to its
image bank's ``B_DIN[0]`` at +0.097 ns. It is limited by the macro's hold
time of 0.363 ns against a clock that reaches the macro 0.11 ns after the
flop. One ``dlygate4sd3_1`` from hold repair carries it:

.. code-block:: text

     5   37.6142    0.1023    0.1777    1.2428 ^ u_lane[0].u_unit/u_loop/bank_write_data[0]$_DFF_P_/Q (sg13g2_sdfrbp_1)
     1   13.2297    0.0471    0.2908    1.5336 ^ u_lane[0].u_unit/u_bank/hold20308/X (sg13g2_dlygate4sd3_1)
                              0.3626    1.4984   library hold time
                                        0.0975   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - setup slack at slow
     - +0.795 ns
     - +0.460 ns
   * - hold slack (fast)
     - +0.067 ns
     - +0.097 ns
   * - clock latency and skew at slow
     - 2.43 ns, 0.165 ns
     - 2.56 ns, 0.195 ns
   * - IR drop, VDD and VSS
     - 0.121%, 0.145%
     - 0.147%, 0.113%
   * - power at typ
     - 58.3 mW
     - 58.4 mW
   * - placed cells and cell area
     - 39,119, 828,462 um2
     - 39,106, 827,038 um2
   * - wire length
     - 2.369 m
     - 2.434 m
   * - die
     - 3,533.96 x 1,034.70 um
     - 3,534.05 x 1,034.73 um

Own checks on this database, all passed: ``make check`` (145 of 145 pins in
place, core 3,498.7 x 997.9 um, 56.8% of the core in cells and macros),
``make timing STAGE=6_final`` (loop +0.844 ns), ``make macro-hold`` (at least
+0.265 ns at slow and +0.111 ns at fast on all 331 timed SRAM inputs),
``make scan-check`` (8 chains, 6,210 flops, 0 errors), ``make xcheck``,
``make latency`` (worst 4 cycles over the 12 runs) and ``make check-views``
(29 of 29).

The die came out one 0.48 um site wider than at the RTL freeze, because the
floorplan sizes the core from the synthesized area and ``img_first`` added a
flop and a port. It stays within the locked bound of 3,657,000 um2.

Extra DRC rules
---------------

``make drc-extra`` ran the sign-off's ``drc`` check alone, with the kit's
extra rules turned on, on run 09's GDS (commit ``5635faf``, 8 jobs, with the
fresh clone below running beside it). The GDS matched the database (0 shapes
missing, 0 cells differing), and the main decks gave no marker, as at
sign-off. Each extra deck runs flat on one thread:

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Markers
     - Time
   * - extra0 (front-end rules: wells, implants, contacts, gates, resistors, devices, seal ring, pads)
     - 179
     - 0
     - 2 h 32 min
   * - extra1, extra2, extra3
     - LU.a, LU.d, LU.d1
     - 0, 0, 0
     - 20, 25 and 17 min
   * - extra4
     - LU.c, LU.c1
     - no result (0 in the second run)
     - stopped at 3 h (3 h 26 min in the second run)
   * - extra5 (metal, via, fill and slot rules on Metal1 to TopMetal2)
     - 88
     - 0
     - 11 min

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11505 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log
   SIGNOFF FAIL saft (not signed off): 0 passed; failed: drc; not run: lock, design, ...

So 270 extra rules gave no marker, and LU.c and LU.c1 (the largest extension
of an abutted well or substrate tie beyond its contacts) have no result. The
deck had run over 2 h 40 min without finishing on run 08r's GDS as well.

A second run of ``make drc-extra`` on the same GDS (commit ``794893b``,
patience 10, 8 jobs, started at 14:01) finished. The main decks and the extra
decks extra0 (2 h 37 min), extra1 to extra3 and extra5 again gave no marker,
and extra4 ran flat on one thread for 3 h 26 min and gave none for LU.c and
LU.c1:

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   ... KLayout DRC run for maximum ruleSet completed in 12376.61 seconds

   PASS  drc          3 of 3 items passed, 13020 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL saft (not signed off): 1 passed; not run: lock, design, ...

The check's ``deck`` item reads "ran 862 KLayout rules", the main and the
extra rules together, with 0 markers on the release GDS; as the notes say,
density was not checked and the kit's SRAMs were not checked inside. The whole run took 3 h 37 min.
``signoff run signoff/saft.toml --release`` on run 09's database at commit
``49d84ae`` gave
``SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
with the lock (2 of 2) and the record (18 of 18) among the 30.

LU.c and LU.c1 by an own check
------------------------------

Before that run finished, the two rules were run by an own check, which stays
in the repository as a faster way to them. ``make drc-lu``
(scripts/kit_rules.py) writes a run-time deck
from the kit's extra deck, where the kit installs it, keeping only the
LU.c and LU.c1 rule blocks and the 29 of the deck's 573 layer derivations that
they need, and runs it with KLayout in deep (hierarchical) mode. On the whole
layout in deep mode it had not finished after 1 h 35 min. In a 100 um square
clipped from the logic, the abutted ties are the cells' supply-rail ties,
merged along each row into strips as long as the clip. A 400 um square took
2 min, and a band of 3,534 x 140 um had not finished after 7 min, which points
to those strips, once they run the die's width, as the cause. So the script
cuts the layout into 27 windows (a 9 x 3 grid of 393 x 345 um, each widened by
30 um on every side) and runs the deck on each. The rules measure a tie from
the contacts of the transistor that it abuts, and no further than 6 um, so
that transistor, its contacts and the 6 um of tie around them lie whole in
the widened area of the window that holds them. Cutting a tie strip at a
window's edge can only take contacts away from the cut piece, which adds
markers and hides none.

.. code-block:: text

   kit_rules: 2 of 252 rules and 29 of 573 layer derivations of .../sg13g2_maximal.drc, deep mode, 1 threads a run
   kit_rules: 27 windows of at most 400 um, each with 30 um around it, 5 side by side
         w0_0 ((0,0;422.671666667,374.908333333)): 0.2 min
         ...
         w2_8 ((3111.37333333,659.816666667;3534.045,1034.725)): 1.2 min
   PASS  LU.c: 0 markers
   PASS  LU.c1: 0 markers
   kit_rules: PASS in 9.1 min

That is ``make drc-lu`` with ``CI_JOBS=5``, beside other runs; the same
script with 10 windows side by side gave the same result in 4.9 min.

Each of the three SRAM masters, run alone and whole, also gave no marker for
either rule. ``make drc-lu-bad`` builds a small layout with a PMOS and an NMOS
whose abutted ties reach 25 um beyond the nearest contact, and a copy of it
with ties 3 um long: the check refused the first on both rules, whole and in
windows, and passed the second, whole. This is an own check and not the
sign-off: the kit's two rules run in deep mode, not flat as the sign-off runs
them, and over windows, not on the whole layout at once. It agreed with the
sign-off's run: no marker.

``make signoff`` from a fresh clone
-----------------------------------

A fresh clone of ``5635faf`` (``git clone`` into an empty folder, an empty
build folder, ``make signoff`` on 8 threads with the default settings) rebuilt
every stage from synthesis to GDS and wrote the views in 1 h 30 min, with the
extra DRC rules running beside it. Its ``6_final.odb``, ``6_final.def`` and
``6_final.v`` are identical to run 09's. Its ``6_final.spef`` differs only in
the date of its header, and its GDS only in the dates of its library and cell
records (compared with those dates set to zero). It then passed ``make check``
(145 of 145 pins), ``timing`` (loop +0.844 ns), ``xcheck`` (3,750 cycles),
``scan-check`` (8 chains, 6,210 flops), ``latency`` (worst 4 cycles over the
12 runs), ``check-views`` and ``macro-hold`` (at least +0.265 ns at slow and
+0.111 ns at fast), and ended in the release run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1382 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole ``make signoff`` took 1 h 58 min. Its figures equal run 09's
(setup +0.460 ns, hold +0.097 ns, 58.40 mW, 2.434 m of wire, 1,189 cycles a
record). The commits after ``5635faf`` change only records, documents, a
comment in the sign-off configuration and the time-out of
``make drc-extra``, which ``make signoff`` does not run.

An earlier clone, built at ``f7f6f08`` and pulled to ``fdde792`` before
running ``make signoff`` again, gave the same figures without rebuilding a
stage; the lock was not compared there.
