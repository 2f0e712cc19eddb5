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

The picture shows the routed block of run 12 (3,498.72 x 997.92 um core): four
image banks along the south edge, the record banks and the warp table along the
north edge, and the logic between them.

Status
------

This is **release 1.2** of the block. Its layout is run 12
(runs/12-eco.rst): a metal-only ECO on the base layers of run 11
(runs/11-spares.rst), which hold 766 spare cells. The figures below come from
commit `00a8c6e` (flow, spare plan and ECO stage; later commits change
checks, records and documents only) unless a row says otherwise.

| Layout | RTL it implements | Where the RTL is committed |
| --- | --- | --- |
| base layers, run 11, `make final` | release 1.1's RTL (commit `0557b63`, unchanged) | rtl/ |
| release 1.2, run 12, `make eco` | the base's RTL with the first-contribution read removed | rtl/ with eco/first_read.patch, which `make eco-rtl` applies to a copy in build/eco |

The ECO makes the change with four spare `sg13g2_nor2b_1` only (no cell
added, removed, moved or resized) and routes only the 16 nets that it touches,
in a scratch design where every other wire is a blockage. Its own sign-off
configuration (`signoff/saft.toml -D variant=eco`) freezes ports, pins, pin
order, outline, clock tree, base layers, and Via4 to TopMetal2, with the
base's final database as the start. The locked limits and testbench are
unchanged from release 1.1.

Sign-off in the project checkout, with the locked limits and testbench:

- base layers, run 11: `signoff run signoff/saft.toml --record` gave
  `SIGNOFF PASS saft-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`.
- ECO, run 12: `signoff run signoff/saft.toml -D variant=eco --record` passed
  29 checks and failed `frozen`, whose table then listed the changed layers
  (Metal1 to Metal4) as frozen by mistake. With the table corrected,
  `--only frozen` passed 12 of 12 (0 cells added, removed, resized or moved,
  16 nets rerouted). A whole run of the corrected configuration was made in
  the fresh clone below, not in the project checkout.

`make signoff` from a fresh clone (`git clone`, an empty build folder, 8
threads, with the locked limits in place) was started at `00a8c6e`, which
built the base layers and the ECO from committed files: the final DEF and
netlist of both are byte-identical to runs 11 and 12. The clone was then
pulled to `72ff148` (the corrected frozen table, the spare check's 75 um
limit, the ECO's pin check on its own views and the records) and `make
signoff` run again: no stage rebuilt, every own check of both variants passed,
and it ended in `SIGNOFF PASS saft-base: 30 passed; not applicable: frozen,
rebuilt, levels, faults` and `SIGNOFF PASS saft-eco: 31 passed; not
applicable: rebuilt, levels, faults`, each with `--release`, the lock (3 of 3),
the record check within 2% of runs/signoff.csv (18 of 18) and, for the ECO,
the frozen check (12 of 12). That second pass took 1 h 13 min, and the build
2 h 28 min (up to the ECO's sign-off of the first pass, which was stopped).
The commits after `72ff148` change only records and documents.

Release 1.1 stays buildable: its layout is run 10 (runs/10-power.rst), and
`make signoff` in a clone of commit `d4c92c9` rebuilds it (done once, SIGNOFF
PASS saft: 30 passed, database identical to run 10's). Its limits file is the
one locked today, so its lock check should still pass (reasoned, not run). Release 1.0 is rebuilt by
`make signoff` at `c4695f0`, whose lock check would fail against today's power
goal (not run).

What changed from release 1.1:

| Figure | Release 1.1 (run 10) | Base layers (run 11) | Release 1.2 (run 12) |
| --- | --- | --- | --- |
| spare cells, free | none | 766 in 51 clusters, with 208 ties | 762 (4 `nor2b_1` used) |
| placed cells, cell area | 38,822, 0.755 mm2 | 39,863, 0.769 mm2 | the same |
| power at typ, workload run | 45.60 mW | 45.78 mW | 44.74 mW (-1.03 mW against the base) |
| SRAM macros, image bank reads each | 21.82 mW, 2.331 mW | 21.82 mW, 2.331 mW | 20.80 mW, 2.080 mW |
| image bank reads on the workload run, each bank | 12,672 | 12,672 | 11,296, all used |
| clock, flops, logic | 7.16, 13.13, 3.49 mW | 7.34, 13.13, 3.49 mW | 7.34, 13.12, 3.48 mW |
| setup slack at slow | +0.785 ns | +0.778 ns | +0.778 ns, lane 1 image bank read (`A_DOUT[3]`) |
| pixel loop at slow, flow's extraction | +1.441 ns | +1.554 ns | +1.552 ns |
| hold slack, slow and fast | +0.276, +0.071 ns | +0.253, +0.075 ns | +0.253, +0.075 ns |
| shift mode, setup and hold | +6.81, +0.071 ns | +6.74, +0.093 ns | +6.74, +0.092 ns |
| `clk` latency, skew at slow | 2.65, 0.509 ns | 2.65, 0.530 ns | 2.65, 0.530 ns |
| port-register skew, clock-pin slew | 0.238 ns, 118 ps | 0.217 ns, 112 ps | 0.216 ns, 112 ps |
| IR drop, VDD and VSS | 0.089%, 0.068% | 0.089%, 0.068% | 0.089%, 0.068% |
| mutants caught | 29 of 30 | 29 of 30 | 28 of 30 |

The spares cost 0.18 mW, which is the rebuilt clock tree's rather than their
own, and 1.8% of the cell area. The ECO's saving is the image banks' read
energy for first contributions, 0.25 mW a bank.

| Target | Specification | Measured on release 1.2 | Source |
| --- | --- | --- | --- |
| throughput | at most 1,200 cycles a record | 1,189 cycles | bench, workload run, run 12 |
| pixel latency | at most 5 cycles from acceptance | 4 cycles, worst of 708,240 contributions over the 12 bench runs | `make latency-eco`, run 12 |
| results | bit for bit with the reference model | 12 of 12 bench runs pass with the locked testbench, also on the synthesized and final netlists | bench, gatesim, run 12 |
| power | at most 48.0 mW at typ on the workload run | 44.7 mW | power, goals, run 12 |
| setup at slow, func | met at 10 ns with 5% OCV and 0.3 ns uncertainty | +0.778 ns | slack, run 12 |
| hold, func | met at slow and fast | +0.253 ns slow, +0.075 ns fast; SRAM inputs at least +0.208 ns slow and +0.092 ns fast | slack, `make macro-hold`, run 12 |
| shift mode | both clocks at 40 ns | setup +6.74 ns, hold +0.092 ns | slack, run 12 |
| changed read enable | met | setup at least +8.007 ns slow, hold at least +0.723 ns slow and +0.189 ns fast | `make eco-paths`, run 12 |
| clock | `clk` from the south centre on an east-west trunk | latency 2.65 ns, skew 0.530 ns, port-register skew 0.216 ns at slow; clock-pin slew 112 ps | clocks, run 12 |
| slew, load, fanout | Liberty limits | 0 pins over | electrical, run 12 |
| antennas | no net over the kit's ratios; inputs protected for chip wiring | 0 nets over; a diode on each of the 51 inputs | antenna, run 12 |
| static IR drop | at most 2% per rail | 0.089% VDD, 0.068% VSS | ir, run 12 |
| DRC and LVS | no marker, clean | 0 markers, LVS clean; the kit's extra rules: see below | drc, lvs, run 12 |
| outline and pins | release 1.0's, to the database unit | die 3,534.045 x 1,034.725 um, 145 of 145 pins | `make check`, `check-pins`, runs 11 and 12 |
| frozen base | only metal changes in the ECO | 0 cells added, removed, resized or moved; Via4 to TopMetal2 unchanged; 16 nets rerouted, all touched by the change | frozen (alone), `make eco-nets`, run 12 |
| equivalence | the ECO's netlist against the patched RTL's synthesis | 6,210 of 6,210 registers' next states proved | equiv, run 12 |
| spares | as planned, kept by every step | 51 of 51 clusters, 762 free and 4 used | `make check-spares`, run 12 |
| scan | 8 chains, chain 7 on `ring_clk` | 8 chains of 6,210 flops shift cleanly; 84 spare flops off the chains | `make scan-check`, `make check`, runs 11 and 12 |
| four-state start | no control output unknown after reset | pass | `make xcheck-eco`, run 12 |
| coverage | at least 90% | lines 99.5%, branches 99.3% | coverage, run 12 |
| mutants | at least 85% of all, 70% in control logic | 28 of 30 caught (93.3%), 19 of 20 in control logic (95%) | mutants, run 12 |
| hand-off views | LEF and models agree with the database and the port budgets | all checks pass; edited copies refused by `make check-views-bad` | `make check-views`, run 12 |

The kit's extra DRC rules, which a release of this size leaves out, were
started on run 12's GDS with `make drc-extra VARIANT=eco` (3 jobs, patience
10). When this release was recorded, after 2 h 5 min, seven of the nine decks
had finished with 0 markers (extra1, extra2, extra3, extra5, wells, front and
back); extra0 and extra4, the deck of LU.c and LU.c1, were still running, so
no verdict of the whole set is claimed. The own check `make drc-lu` gave 0
markers on LU.c and LU.c1 on run 12's GDS (14.3 min). On release 1.0's GDS
the whole set gave 0 markers in 3 h 37 min.

The mutants check of the ECO's configuration names three survivors, and no
test that keeps to the interface can catch any of them. None was proved
equivalent within the check's time.

- `u_lane[2].u_unit.u_loop.read_valid is never reset` (pixel loop). The reset
  synchronizer holds the core in reset for two `clk` edges after `rst_n`
  rises, and at the first edge `read_valid` takes `accept_valid`, which the
  reset holds low. Its only loads are held in reset too, so every reset ends
  in the same state as in the design.
- `the case match for 'if (last_issue) begin' stuck at 1, in the logic of
  u_sequencer.drain_stride` (sequencer). The drain reads `drain_stride` only
  when it accepts a request, and no request meets a focus (a probe over every
  bench run found none), so the value at the last issue is the design's.
- `'!pick_first' stuck at 1 in 'pick_valid && !pick_first'` (pixel loop,
  new in release 1.2). It restores release 1.1's read enable, which reads the
  bank for a word that is never used, so nothing changes at the ports in any
  cycle; only power does. `make eco-unit-bad` shows the pixel loop's unit bench
  failing on that enable, and the bank probe (`make bank-use-eco`) counts
  every read against its use.

Closed: the specification, interface and review table (21 rows); the
reference model and the testbench with its framing, pixel latency, mutant and
coverage checks in CI; the RTL, frozen with one change since (`img_first`)
and one ECO patch; the flow from synthesis to GDS on release 1.0's outline,
with the spare plan and its stage; the metal-only ECO stage with its own
sign-off configuration; the pin and spare checks; the power breakdown; the
hand-off views and the integration notes with the spares left; the four-state
and scan shift simulations; the sign-off of the base layers.

Open:

- The ECO's whole sign-off in the project checkout was made before its frozen
  table was corrected (above); the fresh clone's whole run passed with it.
- The kit's extra DRC rules have not finished on release 1.2's GDS (above).
- The three mutant survivors above, which no test at the ports can catch.
- The RTL's other power candidates: each lane's pipeline and the drain and
  sequencer are clocked in every cycle (their flops' clock pins take 1.41 mW
  a lane, 1.17 mW and 0.71 mW, runs/10-power.rst).
- The clock skew is 0.530 ns at slow with the small buffers; it is within the
  sign-off's limits.
- The placed design holds 39,863 cells against the planning figure of about
  32,000, mostly buffers for the Liberty fanout limit of 8 and hold repair,
  and 974 spares and ties.
- No chip-level placement, routing or timing has been run with the views.

Release 1.2 contains the RTL, the ECO patch and change script, the testbench
with its cases and reference model, the constraints of both modes, the flow
scripts with the spare plan, the sign-off configuration and the documents.
`make eco` builds the release's GDS, LEF with antenna figures, slow and fast
Liberty models, netlist, SPEF and SDC of both modes into build/flow/views-eco
(*Crimson-SAFT integration*, Views).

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
on the base layers' RTL, the pixel latency check of `make latency`, the flow
through placement with the spare stage, `signoff run --early` on the placed
database, `make check`, which holds the placed design and the flow settings to
the floorplan and scan targets, its pins to release 1.0's pin table and its
spares to the plan, `make check-pins-bad` and `make check-spares-bad`. It then
patches the ECO's RTL (`make eco-rtl`), runs `--only lock,design,bench` on it
with `-D variant=eco`, and runs the pixel loop's unit bench (`make eco-unit`)
and its bad cases (`make eco-unit-bad`). In a clean clone
of `692d827` with `CI=true`, an empty HOME and 4 jobs, beside the extra DRC
run and a `make signoff` of its own, `bash .ci/run` passed in 19 min 15 s.

Other targets:

| Target | What it does |
| --- | --- |
| `make place`, `cts`, `route`, `final` | the flow up to that stage; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views of the base layers in build/flow/views: GDS, LEF with antenna figures, slow and fast Liberty, netlist, SPEF, SDC of `func` and `shift` |
| `make eco` | the base's final database, then the ECO on it (`flow/spare_eco.tcl` with the change scripts of eco/), its report and GDS steps and its views in build/flow/views-eco |
| `make signoff` | everything from a clean checkout: the base layers to GDS, their views, own checks (`check`, `check-spares`, `timing`, `xcheck`, `scan-check`, `latency`, `check-views`, `check-pins`, `macro-hold` at both corners) and `signoff run --release`; then the ECO, its views, own checks (`xcheck-eco`, `latency-eco`, `eco-unit`, `eco-refuse` and the rest) and `signoff run -D variant=eco --release` |
| `make eco-rtl` | the ECO's RTL: a copy of rtl/ with eco/*.patch applied, and its design file, in build/eco |
| `make eco-refuse` | the ECO stage with a 20 um limit, which must refuse the change |
| `make eco-nets` | nets whose wiring differs between the base's and the ECO's final DEF, each marked touched or not |
| `make eco-paths CORNER=slow` | setup and hold through every spare that the ECO uses, on the sign-off's parasitics |
| `make check-spares` | the final database's spares against the plan: clusters, kinds, ties, supplies, free and used |
| `make check-spares-bad` | the spare check on a copy of the placed design without cluster `loop2`, which it must refuse |
| `make eco-unit`, `eco-unit-bad` | the pixel loop's unit bench on the ECO's loop, and on the frozen loop and a loop without the drain read, which must fail |
| `make latency-eco`, `xcheck-eco`, `bank-use-eco` | the latency check, the four-state check and the bank probe on the ECO's RTL |
| `make timing STAGE=...` | setup and hold at both corners and the pixel loop's slack at slow, failing if the loop misses |
| `make macro-hold CORNER=slow` | hold slack at every SRAM input, failing on a miss |
| `make xcheck` | four-state simulation (Icarus) in which no control output may be unknown after reset |
| `make scan-check` | scan shift simulation through all eight chains of the final netlist |
| `make latency` | every bench run with each contribution followed from its lane's pixel loop to its bank write, at most 5 cycles |
| `make check-views` | the LEF against the final database, and each Liberty model's arcs against the port budgets at slow and fast |
| `make check-views-bad` | the view check and the pin table on edited copies of the views, each of which they must refuse |
| `make pin-table PIN_BASE_LEF=...` | the pin tables of doc/integration.rst: places, layers and sizes from release 1.0's LEF, antenna figures from the built LEF |
| `make check-pins` | the hand-off LEF's outline and pins against release 1.0's pin table |
| `make check-pins-bad` | the pin check on edited copies of the placed design's LEF (a pin moved, a layer changed, a wider outline), each of which it must refuse |
| `make power-breakdown` (`VARIANT=eco` for the ECO) | the power breakdown of the final database from a whole sign-off run's power and activity: clock tree by part, macros by clock, read and write against their bank use, flops and logic by unit |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, which a release of this size leaves out (3 h 37 min on run 09's GDS, with a patience of 10 and 8 jobs) |
| `make drc-lu` | own check of the latch-up rules LU.c and LU.c1 from the kit's extra deck, in KLayout's deep mode over windows of the final GDS, in minutes |
| `make drc-lu-bad` | that check on a small layout breaking both rules, which it must refuse, and on the same layout within the rules, which it must pass |
| `make latency-mutant` | the latency check on copies of the RTL whose bank write is one and two cycles late (5 must pass, 6 must fail) |
| `python3 model/make_cases.py` | regenerates the testbench cases in tests/cases from the reference model |

A target run on the ECO takes `VARIANT=eco DESIGN_JSON=build/eco/design.json`
after `make eco-rtl`. Build results go to build/, which a checkout does not hold.
