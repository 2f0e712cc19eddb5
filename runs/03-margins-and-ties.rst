Run 03: repair margins, shared tie cells and the new flush order
================================================================

Commit ``bd73099``: the RTL of ``fa0b82a`` (a flush now waits for the records
already captured), tie cells shared among up to eight loads, and repairs with
20% slew and load margins and 0.15 ns of hold margin. ``make final`` took
28 min 42 s on 8 threads, then ``signoff run signoff/saft.toml`` ran with
6 jobs.

Tie sharing, from the placement log::

    ties: sg13g2_tiehi 5682 loads, 5682 ties replaced by 937
    ties: sg13g2_tielo 1096 loads, 1096 ties replaced by 142

Cells by kind in ``6_final.odb`` (``scripts/cell_count.tcl``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Run 02
     - Run 03
   * - logic
     - 21,430
     - 21,553
   * - flops (scan)
     - 6,203
     - 6,209
   * - clock gates
     - 172
     - 172
   * - tie cells
     - 6,778
     - 1,079
   * - repair buffers
     - 4,849
     - 4,891
   * - clock buffers
     - 1,934
     - 1,920
   * - hold buffers
     - 503
     - 3,265
   * - antenna diodes
     - 36
     - 33
   * - placed cells
     - 41,905
     - 39,122
   * - cell area
     - 0.816 mm2
     - 0.822 mm2

The hold margin cost 2,760 more hold buffers, most of them on fast-corner
paths between 0.05 and 0.15 ns. Timing of the final database with its SPEF
(``make timing STAGE=6_final``)::

    slow: setup WNS 0.990 ns, TNS 0.000 ns, hold WNS 0.366 ns
    fast: setup WNS 3.683 ns, TNS 0.000 ns, hold WNS 0.138 ns
    pixel loop: 128 sum registers, worst setup slack 0.990 ns

The sign-off run ended SIGNOFF FAIL with 26 checks passed, drc among them: the
kit's main and extra rules found no marker in 7,213 s. The SRAM slew and load
misses and the hold miss of run 02 were gone, and slack passed all 39 items.
One check failed and two could not run:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     slew/func/slow_1p08V_125C: 2 pins over; worst u_drain/_1597_/A1 2.661 ns (at most 2.507),
       u_drain/_1588_/Y 2.659 ns (at most 2.507)

``mutants`` stopped because its baseline, the RTL as Yosys reads it, failed the
``resets_ring`` run (run 04 gives the cause), and ``record`` found no
``runs/signoff.csv`` yet.

The slew miss is a single 700 um wire from an ``o21ai_1`` at x = 2,052 um to one
load at x = 1,344 um. OpenROAD's own extraction gives it 2.38 ns, and sign-off
reads the slow corner with 12% more wire capacitance, so the global-route
repair with its 20% margin did not see it. The fix is ``flow/eco.tcl`` after
detailed routing: it extracts the routed wires in a session of its own
(``extract_parasitics`` patches the router's wires, and a detailed route in
the same session then stopped with DRT-1010 on non-orthogonal wires), runs
``repair_design`` with the flow's margins, and routes the changed nets again.
Tried on this run's routed database with 4 threads, it added, resized or moved
6 cells, put a ``buf_1`` halfway along the drain net, and detailed routing
ended with 0 violations after 13 min 49 s.
