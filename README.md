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

The picture shows the routed block of run 10 (3,498.72 x 997.92 um core): four
image banks along the south edge, the record banks and the warp table along the
north edge, and the logic between them.

Status
------

This is **release 1.1** of the block. Its layout is run 10
(runs/10-power.rst), built by the flow of commit `a4b3da9` from the RTL of
release 1.0 (commit `0557b63`, unchanged). It draws 45.6 mW on the workload
run against release 1.0's 58.4 mW, with release 1.0's function, outline and
pins, so that it can take release 1.0's place in the chip.
`signoff run signoff/saft.toml --record` on it, with the locked limits and
testbench, gave
`SIGNOFF PASS saft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`,
and runs/signoff.csv holds that run's figures. The project's own checks
passed on the same database: `make check` (with the pin check against release
1.0's pin table), `check-pins`, `timing`, `xcheck`, `scan-check`, `latency`,
`check-views`, `check-views-bad`, `macro-hold` at both corners and `drc-lu`.
Every figure below is from run 10 unless its row says otherwise.

Release 1.1 is commit `d4c92c9`. `make signoff` was run once in a fresh clone
of it (`git clone`, an empty build folder, 8 threads, with the locked limits
in place). It
rebuilt every stage from synthesis to GDS, wrote the views, passed every own
check and ended in `signoff run --release` with
`SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
the lock (3 of 3) and the record check within 2% of runs/signoff.csv (18 of
18 figures) among the 30, in 1 h 45 min. Its final database, DEF and netlist
are identical to run 10's. The commits after `d4c92c9` change only records
and documents.

Release 1.0 stays buildable: its layout is run 09 (runs/09-release.rst), and
`make signoff` in a clone of commit `c4695f0` rebuilds it (a fresh clone of
`5635faf`, which builds the same, gave a final database, DEF and netlist
identical to run 09's and `SIGNOFF PASS saft: 30 passed`). The limits file
at that commit does not hold release 1.1's power goal, so its lock check
would fail against today's locked limits (not run); the rest of the run is
release 1.0's.

What changed from release 1.0, all in the clock tree stage and the floorplan
settings (runs/10-power.rst gives the power breakdown before and after, and
the trials that chose the settings):

| Figure | Release 1.0 (run 09) | Release 1.1 (run 10) |
| --- | --- | --- |
| power at typ, workload run | 58.40 mW | 45.60 mW (-12.81 mW, -21.9%) |
| clock (sign-off's group) | 19.84 mW | 7.16 mW |
| SRAM macros | 21.82 mW | 21.82 mW |
| flops | 13.30 mW | 13.13 mW |
| logic | 3.45 mW | 3.49 mW |
| `clk` local tree, balance, split, dummy cells | 1,826, 189, 0, 201; all buffers `sg13g2_buf_16` | 1,645, 326, 18, 0; mostly `sg13g2_buf_4` and `sg13g2_buf_2` |
| placed cells, cell area | 39,106, 0.827 mm2 | 38,822, 0.755 mm2 |
| setup slack at slow | +0.460 ns, pixel loop | +0.785 ns, image bank read; pixel loop +1.195 ns |
| hold slack at fast | +0.097 ns | +0.071 ns |
| `clk` insertion delay at slow (sign-off), skew | 2.56 ns, 0.195 ns | 2.65 ns, 0.509 ns |
| budget reference in the models, slow and fast | 2.514 ns, 1.156 ns | 2.570 ns, 1.149 ns |
| registers on port paths from their mean | 0.079 ns | 0.238 ns (limit 0.300) |
| worst clock-pin slew at typ | 45 ps | 118 ps (limit 150) |
| outline | 3,534.045 x 1,034.725 um, sized from the synthesized area | the same, given to the flow |

The tree builder had used `sg13g2_buf_16` alone, which drew a quarter of the
block's power. It now builds from `sg13g2_buf_4` and `sg13g2_buf_2` with 200 um
between buffers and no dummy loads; the balance adds `sg13g2_buf_2` delays;
a new step sizes any tree buffer up whose loads see over 0.15 ns of slew at
slow. After the tree, data slews are held to 1.0 ns at slow, which buffered the
`sg13g2_nand3b_1` that limited release 1.0's pixel loop.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| throughput | at most 1,200 cycles a record | 1,189 cycles | bench, workload run, run 10 |
| pixel latency | at most 5 cycles from acceptance | 4 cycles, worst of 708,240 contributions over the 12 bench runs | `make latency`, run 10 |
| results | bit for bit with the reference model | 12 of 12 bench runs pass with the locked testbench, also on the synthesized and final netlists | bench, gatesim, run 10 |
| image framing | a receiver frames columns from the ports after a core reset | framing run passes | bench, run 10 |
| power | at most 48.0 mW at typ on the workload run, from release 1.1 | 45.6 mW (clock 7.2, macros 21.8, flops 13.1) | power, goals, run 10 |
| setup at slow, func | met at 10 ns with 5% OCV and 0.3 ns uncertainty | +0.785 ns, lane 1's image bank read | slack, run 10 |
| hold, func | met at slow and fast | +0.276 ns slow, +0.071 ns fast; SRAM inputs at least +0.243 ns slow and +0.103 ns fast (`make macro-hold`) | slack, run 10 |
| shift mode | both clocks at 40 ns | setup +6.81 ns, hold +0.071 ns | slack, run 10 |
| pixel loop at slow | met | +1.195 ns with the sign-off's parasitics and derates (own session); +1.441 ns with the flow's extraction | runs/10-power.rst; `make timing STAGE=6_final`, run 10 |
| clock | `clk` from the south centre on an east-west trunk | latency 2.65 ns, skew 0.509 ns, port-register skew 0.238 ns at slow; clock-pin slew 118 ps at typ | clocks, run 10 |
| slew, load, fanout | Liberty limits | 0 pins over | electrical, run 10 |
| antennas | no net over the kit's ratios; inputs protected for chip wiring | 0 nets over; a diode on each of the 51 inputs, gate and diffusion areas of every signal pin in the LEF | antenna, run 10 |
| static IR drop | at most 2% per rail | 0.089% VDD, 0.068% VSS | ir, run 10 |
| DRC and LVS | no marker, clean | 0 markers, LVS clean; LU.c and LU.c1 0 markers by `make drc-lu`; the kit's extra rules: see below | drc, lvs, run 10 |
| routing | signals Metal1 to Metal5 | 0 violations, nothing above Metal5, 2.390 m of wire | routing, run 10 |
| outline | fixed at RTL freeze; release 1.0's die from release 1.1 | die 3,534.045 x 1,034.725 um (3,656,765 um2), core 3,498.72 x 997.92 um, both release 1.0's to the database unit | placement, goals, `make check`, run 10 |
| pins | release 1.0's place, layer and size | 145 of 145; `make check-pins-bad` refuses a pin moved 0.48 um, a changed layer and a wider outline | `make check`, `check-pins`, run 10 |
| size | about 32,000 cells | 29,577 at synthesis, 38,822 placed, 0.755 mm2 | synthesis, placement, run 10 |
| scan | 8 chains, chain 7 on `ring_clk` | 8 chains of 6,210 flops shift cleanly | `make scan-check`, run 10 |
| four-state start | no control output unknown after reset | pass | `make xcheck`, run 10 |
| coverage | at least 90% | lines 99.5%, branches 99.3% | coverage, run 10 |
| mutants | at least 85% of all, 70% in control logic | 29 of 30 caught (96.7%), 19 of 20 in control logic (95%) | mutants, run 10 |
| hand-off views | LEF and models agree with the database and the port budgets | 29 of 29 checks pass; 5 of 5 edited copies refused by `make check-views-bad` | `make check-views`, run 10 |

The kit's extra DRC rules, which a release of this size leaves out, gave 0
markers from 862 rules on release 1.0's GDS (`make drc-extra`, 3 h 37 min).
`make drc-extra` was started on run 10's GDS after its sign-off (4 jobs,
patience 10). After about 1 h 50 min seven of its nine decks had finished with no
marker; the two longest, among them the one holding LU.c and LU.c1, were still
running when this release was recorded, so no result of it is claimed for
release 1.1. The own check `make drc-lu` gave 0 markers on LU.c and LU.c1.

The mutants check draws 30 mutants over all modules and 20 in control logic.
Its report names two survivors, and no test that keeps to the interface can
catch either. Neither was proved equivalent within the check's time.

- `u_lane[2].u_unit.u_loop.read_valid is never reset` (rtl/saft_pixel_loop.sv).
  The reset synchronizer holds the core in reset for two `clk` edges after
  `rst_n` rises, and at the first edge `read_valid` takes `accept_valid`, which
  the reset holds low. Its only loads, `data_valid` and the lane's busy flag,
  are held in reset too, so every reset ends in the same state as in the design
  and no stale write follows. Only `scan_mode` high, which bypasses the
  synchronizer, with an `rst_n` pulse between two edges could leave it set, and
  the interface allows neither in functional operation.
- `the case match for 'if (last_issue) begin' stuck at 1, in the logic of
  u_sequencer.drain_stride` (rtl/saft_sequencer.sv). The sequencer then reloads
  `drain_stride` in every focus cycle. The drain reads it only when it accepts
  a request, a focus starts only with no drain request pending or reading,
  nothing raises a request during a focus, and the dwell setting changes only
  at an apply, outside the focus. The value at the last issue is therefore the
  design's. A probe over every bench run found no cycle with a drain request
  during a focus.

Closed: the specification, interface and review table (20 rows); the
reference model and the testbench with its framing, pixel latency, mutant and
coverage checks in CI; the RTL, frozen with one change since (`img_first`);
the flow from synthesis to GDS with the floorplan on release 1.0's outline,
power grid, scan chains, east-west clock trunk with small-buffer local trees,
input antenna diodes and routed-design repair; the pin check against release
1.0's pins; the power breakdown; the hand-off views with antenna figures and
their check; the integration notes; the four-state and scan shift
simulations; the whole sign-off of release 1.1 with the power goal.

Open:

- The two mutant survivors above, which no test at the ports can catch.
- The RTL's share of the power, which release 1.1 leaves as it was: each
  lane's pipeline and the drain and sequencer are clocked in every cycle
  (their flops' clock pins take 1.41 mW a lane, 1.17 mW and 0.71 mW), a lane
  holds work in 47% of the workload's cycles, and 10.9% of the image bank
  reads are for first contributions whose bank word is not used (about
  1.0 mW). Clock gates and a read enable there would need RTL changes, review
  rows and their runs (runs/10-power.rst).
- The clock skew grew from 0.195 ns to 0.509 ns at slow with the small
  buffers; it is within the sign-off's limits, and the hold slack at fast
  fell from +0.097 ns to +0.071 ns.
- The placed design holds 38,822 cells against the planning figure of about
  32,000, mostly buffers for the Liberty fanout limit of 8 and hold repair
  (*Crimson-SAFT specification*, Floorplan).
- No chip-level placement, routing or timing has been run with the views.
- The kit's extra DRC rules have not finished on release 1.1's GDS (above).

Release 1.1 contains the RTL, the testbench with its cases and reference
model, the constraints of both modes, the flow scripts, the sign-off
configuration and the documents. `make views` builds the GDS, the LEF with
antenna figures, the slow and fast Liberty models, the netlist, the SPEF and
the SDC of both modes from them (*Crimson-SAFT integration*, Views).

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

It runs `signoff run signoff/saft.toml --only lock,design,bench,coverage,mutants`,
the pixel latency check of `make latency`, the flow through placement,
`signoff run --early` on the placed database, `make check`, which holds the
placed design and the flow settings to the floorplan and scan targets and its
pins to release 1.0's pin table, and `make check-pins-bad`. In a clean clone
of `36bdd6e` with `CI=true`, an empty HOME and the default 8 jobs, beside the
extra DRC run, `bash .ci/run` passed in 14 min 50 s (and at `a4b3da9` and
`15edb85` with 4 jobs).

Other targets:

| Target | What it does |
| --- | --- |
| `make place`, `cts`, `route`, `final` | the flow up to that stage; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views in build/flow/views: GDS, LEF with antenna figures, slow and fast Liberty, netlist, SPEF, SDC of `func` and `shift` |
| `make signoff` | everything from a clean checkout to GDS, the views, the project's own checks (`check`, `timing`, `xcheck`, `scan-check`, `latency`, `check-views`, `check-pins`, `macro-hold` at both corners) and the whole sign-off run with `--release` |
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
| `make power-breakdown` | the power breakdown of the final database from a whole sign-off run's power and activity: clock tree by part, macros by clock, read and write against their bank use, flops and logic by unit |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, which a release of this size leaves out (3 h 37 min on run 09's GDS, with a patience of 10 and 8 jobs) |
| `make drc-lu` | own check of the latch-up rules LU.c and LU.c1 from the kit's extra deck, in KLayout's deep mode over windows of the final GDS, in minutes |
| `make drc-lu-bad` | that check on a small layout breaking both rules, which it must refuse, and on the same layout within the rules, which it must pass |
| `make latency-mutant` | the latency check on copies of the RTL whose bank write is one and two cycles late (5 must pass, 6 must fail) |
| `python3 model/make_cases.py` | regenerates the testbench cases in tests/cases from the reference model |

Build results go to build/, which a checkout does not hold.
