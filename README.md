Crimson-SAFT
============

Crimson-SAFT is the synthetic aperture focusing engine of the rail inspection
SoC. It takes Lamb-wave records of 512 samples, warps each record into 160 range
bins to undo the dispersion, and spreads every bin over a rolling image window of
32 columns by 128 rows, which it drains column by column to the fabric. This
repository holds the block as a hard macro in IHP SG13G2 at 100 MHz: the RTL and
its testbench, the reference model, the constraints by mode, the flow scripts
from synthesis to GDS, the sign-off configuration and the run records.

![Layout of the routed block](runs/layout.png)

The picture shows the routed block of run 14 (3,498.72 x 997.92 um core): four
image banks along the south edge, the record banks and the warp table along the
north edge, and the logic between them.

Status
------

This is **release 1.4** of the block, a new set of masks. Its layout is run
14 (runs/14-boundary-and-ring.rst), built by the flow of commit `2c5475c`
from the RTL of commit `f3deb48`, which has not changed since. Release 1.4
mends two faults of release 1.3's RTL, both seen at the ports (*Crimson-SAFT
design review*, rows 28 and 29): an apply written during the order flush of
a repeat or a step back is now taken at the next record's boundary, and a
read answered from the ring node's buffer keeps its data words when `rst_n`
falls after its header. It has new base layers with spares on release 1.0's
outline and pins. The figures below come from run 14's sign-off unless a row
says otherwise.

| Layout | RTL it implements | Where the RTL is committed |
| --- | --- | --- |
| release 1.4, run 14, `make final` | release 1.3's RTL with the two mends | rtl/ (commit `f3deb48`) |

No ECO is pending on release 1.4's base layers, so eco/ is empty and `make
signoff` builds the base layers alone. The spare plan, the spare stage and the
ECO stage stay in the flow for the chip's next change: with no change in eco/,
`make check-spares` checks the spares and `make eco` and `make eco-rtl` stop
for want of a change. The ECO stage was last shown to work on release 1.2
(run 12, commit `72ff148`), where `make eco-nets`, `eco-refuse`, `eco-paths`
and the frozen check passed. Release 1.2's change scripts, which the present
layout does not need, are kept outside the build and CI in
archive/eco-release-1.2; they run as eco/ at commit `45fa6cb`. The locked
limits and testbench are unchanged; the index of the testbench cases
(tests/cases/README.md) is no longer locked and lists the two new runs.

Sign-off in a checkout of commit `2c5475c` with run 14's database, with the
locked limits and testbench: `signoff run signoff/saft.toml --record` gave
`SIGNOFF PASS saft-base: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`, and `signoff run signoff/saft.toml --release` at commit
`da96521`, which holds those figures in runs/signoff.csv, gave `SIGNOFF PASS
saft-base: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with
the record check (18 of 18), in 25 min (4 jobs). Every own check of `make
signoff` passed on run 14 as well
(`check`, `xcheck`, `bench-runs`, `latency`, `gate-probe`, `eco-unit`,
`check-spares`, `timing`, `scan-check`, `check-views`, `check-pins`,
`macro-hold` at both corners), and so did `bench-runs-bad`,
`check-views-bad` and `drc-lu`. `make signoff` in a fresh clone of
`2c5475c`, with an empty build folder and an empty HOME, rebuilt the layout
from committed files (run 14f): its netlist, DEF and SDC are byte for byte
run 14's and its GDS equals run 14's but for header dates
(`scripts/gds_compare.py`), every own check passed, and its sign-off with
`--release` (at `da96521`, pulled before it ran) gave the same verdict and
figures (power 39.506 mW, setup +1.099 ns, hold +0.069 ns), all in 94 min 41 s
with 4 jobs. Later commits change documents, run records and the pin-table
target, not what `make signoff` builds. The kit's extra DRC rules, which the
sign-off leaves out at this size, ran on run 14's GDS by the recipe of `make
drc-extra` (3 jobs, patience 10), started beside the release runs: after
2 h 30 min the eight report databases of every deck but the one of LU.c and
LU.c1 held no marker, and that deck had not finished when this was written
(on run 13's GDS it took 4 h 20 min, and gave no marker). The own check of
those two rules, `make drc-lu`, gave 0 markers on run 14's GDS.

Release 1.3 stays buildable: `make signoff` in a clone of commit `d3b0d83`
rebuilds its layout (run 13), as a fresh clone did (run 13f, SIGNOFF PASS
saft-base: 30 passed with `--release`). The kit's extra DRC rules gave 0
markers on its GDS (runs/13-gating.rst). Release 1.2 is rebuilt by `make
signoff` at `45fa6cb` (base layers, run 11, and ECO, run 12), release 1.1
at `d4c92c9` and release 1.0 at `c4695f0`.

What changed from release 1.3:

| Figure | Release 1.3 (run 13) | Release 1.4 (run 14) |
| --- | --- | --- |
| power at typ, workload run | 39.53 mW | 39.51 mW |
| clock tree, flops, logic, SRAM macros | 5.70, 9.55, 3.49, 20.80 mW | 5.73, 9.47, 3.50, 20.80 mW |
| flops on the scan chains | 6,214 | 6,217 (`header_out` and the two stages of `u_core_state_ring`) |
| placed cells, cell area | 37,682, 0.742 mm2 | 37,512, 0.738 mm2 |
| hold cells | 1,700 | 1,218 |
| setup slack at slow | +0.977 ns, lane 1 image bank read (`A_DOUT[27]`) | +1.099 ns, lane 0's range bin into the store window |
| hold slack, slow and fast | +0.234, +0.061 ns | +0.261, +0.069 ns |
| shift mode, setup and hold | +6.93, +0.061 ns | +6.88, +0.078 ns |
| `clk` latency, skew at slow | 3.14, 0.799 ns | 3.00, 0.716 ns |
| port-register skew at slow, clock-pin slew at typ | 0.423 ns, 146 ps | 0.283 ns, 127 ps |
| IR drop, worst rail | 0.061% | 0.069% |
| wire, vias | 2.354 m, 271,937 | 2.317 m, 271,654 |
| spares free | 766 of 766 | 766 of 766 |
| mutants caught, at a release (the twelve runs of design.json) | 28 of 30, 19 of 20 in control logic | 27 of 30, 18 of 20 |
| mutants caught with the two new runs | | 28 of 30, 19 of 20 |

The routed repair now splits a slow clock leaf whose flops lie far apart and
buffers each distant group: the worst clock-pin slew fell from 146 to 127 ps
at typical, and the spares and their ties are fixed from the clock stage on
(runs/14-boundary-and-ring.rst, run 14a).

| Target | Specification | Measured on release 1.4 | Source |
| --- | --- | --- | --- |
| throughput | at most 1,200 cycles a record | 1,189 cycles | bench, workload run, run 14 |
| pixel latency | at most 5 cycles from acceptance | 4 cycles, worst over the 12 bench runs | `make latency`, run 14 |
| results | bit for bit with the reference model | 12 of 12 bench runs pass with the locked testbench, also on the synthesized and final netlists; `flush_apply` and `ring_answer` pass on the RTL | bench, gatesim, `make bench-runs`, run 14 |
| power | at most 48.0 mW at typ on the workload run | 39.51 mW | power, goals, run 14 |
| setup at slow, func | met at 10 ns with 5% OCV and 0.3 ns uncertainty; no worse than release 1.0's +0.460 ns | +1.099 ns | slack, run 14 |
| hold, func | met at slow and fast | +0.261 ns slow, +0.069 ns fast; SRAM inputs at least +0.252 ns slow and +0.097 ns fast | slack, `make macro-hold`, run 14 |
| shift mode | both clocks at 40 ns | setup +6.88 ns, hold +0.078 ns | slack, run 14 |
| clock gate enables | met | setup at least +2.911 ns at slow (the sequencer's column gate), hold at least +1.623 ns slow and +0.590 ns fast (lane 3's loop gate) | `make gate-paths`, run 14 |
| clock | `clk` from the south centre on an east-west trunk | latency 3.00 ns, skew 0.716 ns, port-register skew 0.283 ns at slow; clock-pin slew 127 ps at typ | clocks, run 14 |
| slew, load, fanout | Liberty limits | 0 pins over | electrical, run 14 |
| antennas | no net over the kit's ratios; inputs protected for chip wiring | 0 nets over; a diode on each of the 51 inputs | antenna, run 14 |
| static IR drop | at most 2% per rail | 0.069% | ir, run 14 |
| DRC and LVS | no marker, clean | 0 markers, LVS clean; LU.c and LU.c1 by `make drc-lu`: 0 markers | drc, lvs, `make drc-lu`, run 14 |
| outline and pins | release 1.0's, to the database unit | die 3,534.045 x 1,034.725 um, 145 of 145 pins | `make check`, `check-pins`, run 14 |
| spares | as planned, kept by every step | 51 of 51 clusters, 766 free | `make check-spares`, run 14 |
| scan | 8 chains, chain 7 on `ring_clk` | 8 chains of 6,217 flops shift cleanly; 84 spare flops off the chains | `make scan-check`, `make check`, run 14 |
| four-state start | no control output unknown after reset | pass | `make xcheck`, run 14 |
| coverage | at least 90% | lines 99.6%, branches 99.3% | coverage, run 14 |
| mutants | at least 85% of all, 70% in control logic | 27 of 30 (90%) and 18 of 20 (90%) with the twelve runs, as a release counts; 28 of 30 and 19 of 20 with the two new runs | mutants, run 14 |
| hand-off views | LEF and models agree with the database and the port budgets | all checks pass; edited copies refused by `make check-views-bad` | `make check-views`, run 14 |

The mutants check, with the two new runs, names three survivors, the same as
release 1.2's and 1.3's, and no test that keeps to the interface can catch
any of them. None was proved equivalent within the check's time. A release
counts the twelve runs of design.json alone, and these also miss two mutants
of the new RTL's draw that `flush_apply` and `ring_answer` catch:
`u_sequencer.history` stuck at 1, and `action_live == ACTION_READ` stuck at 0
in the ring node's read-buffer flag (runs/14-boundary-and-ring.rst). No mutant of the draw touched a clock
gate's enable; one that kept a gate open would change no port either, and the
gate probe counts each gate's open cycles instead.

- `u_lane[2].u_unit.u_loop.read_valid is never reset` (pixel loop). The reset
  synchronizer holds the core in reset for two `clk` edges after `rst_n`
  rises. If `read_valid` comes out of power-up at 1 it holds its loop's gate
  open, since it is a term of the loop's enable, and the first edge takes
  `accept_valid`, which the reset holds low. Its only loads are held in reset
  too, so every reset ends in the same state as in the design.
- `the case match for 'if (last_issue) begin' stuck at 1, in the logic of
  u_sequencer.drain_stride` (sequencer). The drain reads `drain_stride` only
  when it accepts a request, and no request meets a focus (a probe over every
  bench run found none), so the value at the last issue is the design's.
- `'!pick_first' stuck at 1 in 'pick_valid && !pick_first'` (pixel loop). It
  restores release 1.1's read enable, which reads the bank for a word that is
  never used, so nothing changes at the ports in any cycle; only power does.
  `make eco-unit-bad` shows the pixel loop's unit bench failing on that
  enable.

Closed: the specification, interface and review table (29 rows); the
reference model and the testbench with its framing, pixel latency, gate probe,
mutant and coverage checks in CI, and the runs `flush_apply` and
`ring_answer` with their faulty copies (`make bench-runs`, `bench-runs-bad`);
the RTL with release 1.3's clock gates and the two mends of release 1.4
(commit `f3deb48`); the flow from synthesis to GDS on release 1.0's outline,
with the pins placed from release 1.0's table, the spare plan and its stage,
spares fixed from the clock stage on, and the routed repair of long clock
leaves; the pin and spare checks; the hand-off views and the integration
notes; the four-state and scan shift simulations; the sign-off of release
1.4's layout (run 14) and its rebuild from a fresh clone (run 14f); the
releases before it, whose records stay in runs/.

Open:

- The three mutant survivors above, which no test at the ports can catch,
  and the two that only the new runs catch, which a release, counting the
  twelve runs of design.json, leaves standing (27 of 30 and 18 of 20, above
  the bars of 26 and 14).
- The ring node's header status still takes the core reset as its reset
  synchronizer asserts it, so an assertion within a flop's setup window of a
  `ring_clk` edge can leave those two status bits, which leave the block,
  metastable for that cycle; the rest of the node now follows the status that
  left or a two-flop synchronizer (design review row 29). The locked
  testbench requires status 3 at every `ring_clk` edge at which `rst_n` is
  low, which no form synchronous to `ring_clk` can give: a variant whose
  header status took the synchronized reset failed `resets_sweep` (32 errors)
  and `resets_core` (2 errors).
- `make reset-seeds` fails on the RTL: the locked testbench's `resets_ring`
  run fails with 5 of the seeds 1 to 40 (11, 14, 18, 23, 25) from random
  start values, since the register block's gated shadow and working
  registers miss their reset in two-state simulation when the synchronized
  reset starts low (design review row 27). The cells' reset is
  level-sensitive, so the layout is not affected, and the sign-off's bench,
  gatesim and mutants checks passed with their own seeds. The fix, a reset
  term in four gate enables (tests/reset_seeds), passes 40 of 40 seeds
  (`make reset-seeds-patched`); release 1.4's change was held to the two
  mends, so it is not in the RTL. The failure of design review row 26 had
  the same cause, so the third sequencer gate (about 0.13 mW) can return
  with it.
- The clock skew is 0.716 ns at slow and the latency 3.00 ns (release 1.2:
  0.530 and 2.65 ns): the gated branches of the lanes and the drain are
  deeper, and the balance step brings every other branch to them. Both are
  within the sign-off's limits, and the port budgets follow the tree.
- The placed design holds 37,512 cells against the planning figure of
  about 32,000, mostly buffers for the Liberty fanout limit of 8, hold cells
  and 974 spares and ties.
- The kit's extra DRC deck of LU.c and LU.c1 had not finished on run 14's GDS
  when this was written (every other extra deck: no marker; `make drc-lu`:
  0 markers on those two rules).
- No chip-level placement, routing or timing has been run with the views.

Release 1.4 contains the RTL, the testbench with its cases and reference
model, the gate probe and the other own checks, the constraints of both
modes, the flow scripts with the pin placements and the spare plan, the
sign-off configuration and the documents. `make views` builds the release's
GDS, LEF with antenna figures, slow and fast Liberty models, netlist, SPEF
and SDC of both modes into build/flow/views (*Crimson-SAFT integration*,
Views).

Documents
---------

| Document | Contents |
| --- | --- |
| doc/specification.rst | the design, floorplan, clocking, sizes and margins, verification plan |
| doc/interface.rst | ports, registers, stream and ring formats, resets, where requests meet |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/integration.rst | views, pins, supplies, clocks, port budgets, resets and scan for placing the block in the SoC |
| runs/runs.rst | table of runs and the records of those that decided something |

Tools
-----

The project needs the installed sign-off command `signoff`, whose SIGNOFF PASS
is the only sign-off, together with OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout
and the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 with NumPy runs the reference
model. Nothing from the kit is copied into the repository.

Test and build
--------------

The test command, which CI runs through `bash .ci/run`, is

    make ci

It runs `signoff run signoff/saft.toml --only lock,design,bench,coverage,mutants`
on the RTL, the two bench runs beyond design.json's twelve (`make
bench-runs`) and their faulty copies (`make bench-runs-bad`), the pixel
latency check of `make latency`, the gate probe (`make gate-probe`) and its
bad copies (`make gate-probe-bad`), the flow through
placement with the pins from release 1.0's table and the spare stage, `signoff
run --early` on the placed database, `make check`, which holds the placed
design and the flow settings to the floorplan and scan targets, its pins to
release 1.0's pin table and its spares to the plan, `make check-pins-bad`,
`make check-spares-bad`, and the pixel loop's unit bench on the first-read
enable (`make eco-unit`, `eco-unit-bad`). In clean clones of `da96521` and
`47b5324` with `CI=true`, an empty HOME and 4 jobs, beside the release runs of
release 1.4, `bash .ci/run` passed in 20 min 36 s and 16 min 42 s, its lock
check included.

Other targets:

| Target | What it does |
| --- | --- |
| `make place`, `cts`, `route`, `final` | the flow up to that stage; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views in build/flow/views: GDS, LEF with antenna figures, slow and fast Liberty, netlist, SPEF, SDC of `func` and `shift` |
| `make signoff` | everything from a clean checkout: the layout to GDS, its views, own checks (`check`, `xcheck`, `bench-runs`, `latency`, `gate-probe`, `eco-unit`, `check-spares`, `timing`, `scan-check`, `check-views`, `check-pins`, `macro-hold` at both corners) and `signoff run --release`; and, only while eco/ holds a change, the ECO on those layers with its own checks and `signoff run -D variant=eco --release` |
| `make bench-runs`, `bench-runs-bad` | the runs `flush_apply` and `ring_answer` (extra runs of the sign-off configuration, which its bench check does not run) on the RTL with the locked testbench; and each on a copy of the RTL with the fault it was written for (tests/bench_runs), where it must fail |
| `make gate-probe`, `gate-probe-bad` | every bench run with the 14 clock gates of the lanes, drain and sequencer watched: open, working and changing cycles of each, and a failure when a closed gate would have changed a register; and five copies with a narrowed enable, on each of which the probe must fail |
| `make reset-seeds`, `reset-seeds-patched` | the two bench runs that start from random values (`resets_core`, `resets_ring`) with each of the seeds 1 to 40, on the RTL and on a copy of it with the register block's gate enables patched (tests/reset_seeds); the first fails on the RTL (design review row 27), and neither is part of `make ci` or `make signoff` |
| `make gate-paths CORNER=slow` | setup and hold at each of those gates' enables on the sign-off's parasitics |
| `make hold-buffers` | hold cells by the step that inserted them, by the class of endpoint that needs them and by corner and mode, and the flow's hold slack after each repair against the sign-off's, on the sign-off's parasitics |
| `make eco` | the ECO on the final database (`flow/spare_eco.tcl` with the change scripts of eco/), its report and GDS steps and its views in build/flow/views-eco; with no change in eco/ it stops after the base's final database, at `make eco-rtl` |
| `make eco-rtl` | the ECO's RTL: a copy of rtl/ with eco/*.patch applied, and its design file, in build/eco; with no patch it stops |
| `make eco-refuse`, `eco-nets`, `eco-paths` | the ECO stage with a 20 um limit, which must refuse the change; the nets that the ECO rewired; setup and hold through the spares it used |
| `make check-spares` | the final database's spares against the plan: clusters, kinds, ties, supplies, free and used |
| `make check-spares-bad` | the spare check on a copy of the placed design without cluster `loop2`, which it must refuse |
| `make eco-unit`, `eco-unit-bad` | the pixel loop's unit bench on the design's loop, and on a loop that reads for every contribution and one without the drain read, which must fail |
| `make latency-eco`, `xcheck-eco`, `bank-use-eco` | the latency check, the four-state check and the bank probe on an ECO's RTL |
| `make timing STAGE=...` | setup and hold at both corners and the pixel loop's slack at slow, failing if the loop misses |
| `make macro-hold CORNER=slow` | hold slack at every SRAM input, failing on a miss |
| `make xcheck` | four-state simulation (Icarus) in which no control output may be unknown after reset |
| `make scan-check` | scan shift simulation through all eight chains of the final netlist |
| `make latency` | every bench run with each contribution followed from its lane's pixel loop to its bank write, at most 5 cycles |
| `make check-views` | the LEF against the final database, and each Liberty model's arcs against the port budgets at slow and fast |
| `make check-views-bad` | the view check and the pin table on edited copies of the views, each of which they must refuse |
| `make pin-table PIN_TABLE_RUN=14` | the pin tables of doc/integration.rst from the built LEF; with `PIN_BASE_LEF=` release 1.0's LEF, places, layers and sizes from that and antenna figures from the built LEF |
| `python3 scripts/pin_places.py doc/integration.rst flow/pins.place` | the flow's pin placements from that table |
| `make check-pins` | the hand-off LEF's outline and pins against release 1.0's pin table |
| `make check-pins-bad` | the pin check on edited copies of the placed design's LEF (a pin moved, a layer changed, a wider outline), each of which it must refuse |
| `make power-breakdown` | the power breakdown of the final database from a whole sign-off run's power and activity: clock tree by part, macros by clock, read and write against their bank use, flops and logic by unit |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, which a release of this size leaves out (3 h 37 min on run 09's GDS, with a patience of 10 and 8 jobs) |
| `make drc-lu` | own check of the latch-up rules LU.c and LU.c1 from the kit's extra deck, in KLayout's deep mode over windows of the final GDS, in minutes |
| `make drc-lu-bad` | that check on a small layout breaking both rules, which it must refuse, and on the same layout within the rules, which it must pass |
| `make latency-mutant` | the latency check on copies of the RTL whose bank write is one and two cycles late (5 must pass, 6 must fail) |
| `python3 model/make_cases.py` | regenerates the testbench cases in tests/cases from the reference model |

A target run on an ECO takes `VARIANT=eco DESIGN_JSON=build/eco/design.json`
after `make eco-rtl`. Build results go to build/, which a checkout does not hold.
