Run 04: the east-west clock trunk and the routed-design repair
==============================================================

Commit ``7ea5e8e``: the trunk (``flow/trunk.tcl``) and leaf balancing
(``flow/balance.tcl``) in the clock tree stage, and the slew and load repair on
the routed wires (``flow/eco.tcl``). ``make final`` took 38 min 35 s on 8
threads, of which the repair after detailed routing changed 17 cells and
routed them again to 0 violations. The sign-off run left out the kit's extra
DRC rules.

Timing of the final database (``make timing STAGE=6_final``)::

    slow: setup WNS 0.787 ns, TNS 0.000 ns, hold WNS 0.243 ns
    fast: setup WNS 3.957 ns, TNS 0.000 ns, hold WNS 0.089 ns
    pixel loop: 128 sum registers, worst setup slack 0.787 ns

Sign-off gave setup slack +0.411 ns and hold slack +0.088 ns and passed slack,
clocks (port-register skew 0.066 ns on ``clk``), routing, antenna, drc, lvs,
macros and grid. The SRAM slew and load misses of run 02 and the drain net of
run 03 were gone (worst SRAM pin slew 0.532 ns against 0.595). It failed as
follows:

.. code-block:: text

   ERROR gatesim, equiv, rtl, structure, crossings, power, ir
     yosys exited with 1: final.v:39275: ERROR: Cannot add cell `\clk_stem' because a signal with
     the same name was already created
   FAIL  parasitics  35 of 39167 loaded nets have no or partial parasitics (unrouted or open?):
     clk_trunk, clk_stem_1, clk_stem, clk_tap_8, clk_tap_3 and 30 more
   FAIL  electrical  fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clk_tap_15/X 16 (at most 8)
   ERROR mutants     with no mutant on, run test=resets_ring,verilator+rand+reset+2 of saft_tb does not
     pass on the RTL as Yosys reads it: BENCH FAIL resets_ring: 87 errors
   ERROR record      runs/signoff.csv has no row for saft

The trunk script gave each buffer's output net the buffer's own name, which a
Verilog netlist forbids. The netlist then could not be read, and the 35 trunk
nets lost their parasitics. The nets now take a ``_net`` suffix. The tree
builder gave the first buffer below tap 15 sixteen loads, and the clock stage
now splits any clock net over eight loads into groups of eight, each behind a
buffer of its own.

The mutant check's baseline failure came from the RTL change of ``fa0b82a``
that gated ``ring_out_first`` with ``ring_in_valid``. With that line reverted in
a scratch copy the check passed, with the cast in the sequencer kept, and with
the cast reverted it failed as before. The gating was taken out again and the
interface asks that ``ring_in_first`` be driven in every cycle. Why the bench
passes on the RTL but not on the RTL as Yosys reads it was not found.

The scan shift simulation failed to build on this netlist for the same naming
reason. The hand-off views were written (``make views``), and every SRAM input
met hold at slow and fast (``make macro-hold``).
