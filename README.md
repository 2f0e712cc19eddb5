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

The picture shows the routed block of run 09 (3,498 x 998 um core): four image
banks along the south edge, the record banks and the warp table along the north
edge, and the logic between them.

Status
------

This is **release 1.0** of the block. Its layout is run 09
(runs/09-release.rst), built by the flow of commit `f7f6f08` from the RTL of
commit `0557b63`, which adds `img_first` to the RTL frozen at `a572dab`.
`signoff run signoff/saft.toml --record` gave
`SIGNOFF PASS saft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`
on it, and runs/signoff.csv holds that run's figures. The project's own checks
passed on the same database: `make check`, `timing`, `xcheck`, `scan-check`,
`latency`, `check-views` and `macro-hold` at both corners. Every figure below
is from run 09 unless its row says otherwise.

`make signoff` was run once in a fresh clone of commit `5635faf`
(`git clone`, an empty build folder, 8 threads). It rebuilt every stage from
synthesis to GDS, wrote the views, passed every own check and ended in
`signoff run --release` with
`SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
the lock (2 of 2) and the record check within 2% of runs/signoff.csv (18 of
18 figures) among the 30. It took 1 h 58 min. Its final database, DEF and
netlist are identical to run 09's, and its GDS and SPEF differ from run 09's
only in their time stamps. The commits after `5635faf` change only records,
documents, a comment in the sign-off configuration, the time-out of
`make drc-extra` and the own check `make drc-lu`; `make signoff` runs
neither `make drc-extra` nor `make drc-lu`.

The kit's extra DRC rules, which a release of this size leaves out, were run
on run 09's GDS with `make drc-extra`, twice. In the first run the deck
holding the latch-up rules LU.c and LU.c1 ran past the sign-off's 3-hour
time-out. The second run, with a patience of 10, finished in 3 h 37 min with
`PASS drc 3 of 3 items passed`: 862 rules, the main and the extra ones, and 0
markers, LU.c and LU.c1 among them (that deck alone took 3 h 26 min on one
thread). Density, which the configuration does not check, and the inside of
the kit's SRAMs, which the check treats as black boxes, were not checked.
An own check, `make drc-lu`, runs those two rules in minutes by KLayout's
deep mode over windows of the layout; it also gave 0 markers, and
`make drc-lu-bad` shows it refusing a layout that breaks both
(runs/09-release.rst). `signoff run --release` on run 09's database at commit
`49d84ae` again gave `SIGNOFF PASS saft: 30 passed`, lock and record included.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| throughput | at most 1,200 cycles a record | 1,189 cycles | bench, workload run, run 09 |
| pixel latency | at most 5 cycles from acceptance | 4 cycles, worst of 708,240 contributions over the 12 bench runs | `make latency`, run 09 |
| results | bit for bit with the reference model | 12 of 12 bench runs pass, also on the synthesized and final netlists | bench, gatesim, run 09 |
| image framing | a receiver frames columns from the ports after a core reset | framing run passes with 5 cut columns discarded | bench, run 09 |
| setup at slow, func | met at 10 ns with 5% OCV and 0.3 ns uncertainty | +0.460 ns, lane 1's pixel loop | slack, run 09 |
| hold, func | met at slow and fast | +0.311 ns slow, +0.097 ns fast; SRAM inputs at least +0.265 ns slow and +0.111 ns fast (`make macro-hold`) | slack, run 09 |
| shift mode | both clocks at 40 ns | setup +6.78 ns, hold +0.104 ns | slack, run 09 |
| pixel loop at slow | met | +0.460 ns at sign-off; +0.844 ns with the flow's extraction | `make timing STAGE=6_final`, run 09 |
| clock | `clk` from the south centre on an east-west trunk | latency 2.56 ns, skew 0.195 ns, port-register skew 0.079 ns at slow | clocks, run 09 |
| slew, load, fanout | Liberty limits | 0 pins over; worst slew 0.560 ns against 0.595 ns at an SRAM address pin | electrical, run 09 |
| antennas | no net over the kit's ratios; inputs protected for chip wiring | 0 nets over; a diode on each of the 51 inputs, gate and diffusion areas of every signal pin in the LEF | antenna, run 09 |
| static IR drop | at most 2% per rail | 0.147% VDD, 0.113% VSS | ir, run 09 |
| power | reported | 58.4 mW at typ on the workload run (clock 19.8, macros 21.8) | power, run 09 |
| DRC and LVS | no marker, clean | 0 markers from 590 rules, LVS clean (369,481 instances, 147 ports); with the extra rules: 0 markers from 862 rules | drc, lvs, run 09; `make drc-extra` on run 09's GDS |
| routing | signals Metal1 to Metal5 | 0 violations, nothing above Metal5, 2.434 m of wire | routing, run 09 |
| outline | fixed at RTL freeze, die at most 3,657,000 um2 | core 3,498.72 x 997.92 um (3.51:1), die 3,534.05 x 1,034.73 um (3,656,765 um2), one 0.48 um site wider than at the freeze | placement, goals, `make check`, run 09 |
| pin edges | `rec_*` north, the rest south | 145 of 145 in place | `make check`, run 09 |
| size | about 32,000 cells | 29,577 at synthesis, 39,106 placed, 0.827 mm2 | synthesis, placement, run 09 |
| scan | 8 chains, chain 7 on `ring_clk` | 8 chains of 6,210 flops shift cleanly | `make scan-check`, run 09 |
| four-state start | no control output unknown after reset | pass, 3,750 cycles | `make xcheck` |
| coverage | at least 90% | lines 99.5%, branches 99.3% | coverage, run 09 |
| mutants | at least 85% of all, 70% in control logic | 29 of 30 caught (96.7%; 2 others proved equivalent, 1 set aside), 19 of 20 in control logic (95%) | mutants, run 09 |
| hand-off views | LEF and models agree with the database and the port budgets | 29 of 29 checks pass; 5 of 5 edited copies refused by `make check-views-bad` | `make check-views`, run 09 |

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
the flow from synthesis to GDS with the floorplan, power grid, scan chains,
east-west clock trunk, input antenna diodes and routed-design repair; the
hand-off views with antenna figures and their check; the integration notes;
the four-state and scan shift simulations; the whole sign-off; the kit's extra
DRC rules on the released GDS.

Open:

- The two mutant survivors above, which no test at the ports can catch.
- The outline came out one 0.48 um placement site wider than at the RTL
  freeze, because the floorplan sizes the core from the synthesized area and
  `img_first` added a flop and a port. The die, 3,656,765 um2, is within the
  locked bound of 3,657,000 um2. Giving the flow the frozen core area
  explicitly would hold it exactly.
- The placed design holds 39,106 cells against the planning figure of about
  32,000, mostly buffers for the Liberty fanout limit of 8 and hold repair
  (*Crimson-SAFT specification*, Floorplan).
- No chip-level placement, routing or timing has been run with the views.

Release 1.0 contains the RTL, the testbench with its cases and reference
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
`signoff run --early` on the placed database and `make check`, which holds the
placed design and the flow settings to the floorplan and scan targets. In a
clean clone of `49d84ae` with `CI=true`, an empty HOME and the default 8 jobs,
beside the extra DRC run, `bash .ci/run` passed in 13 min 38 s.

Other targets:

| Target | What it does |
| --- | --- |
| `make place`, `cts`, `route`, `final` | the flow up to that stage; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views in build/flow/views: GDS, LEF with antenna figures, slow and fast Liberty, netlist, SPEF, SDC of `func` and `shift` |
| `make signoff` | everything from a clean checkout to GDS, the views, the project's own checks (`check`, `timing`, `xcheck`, `scan-check`, `latency`, `check-views`, `macro-hold` at both corners) and the whole sign-off run with `--release` |
| `make timing STAGE=...` | setup and hold at both corners and the pixel loop's slack at slow, failing if the loop misses |
| `make macro-hold CORNER=slow` | hold slack at every SRAM input, failing on a miss |
| `make xcheck` | four-state simulation (Icarus) in which no control output may be unknown after reset |
| `make scan-check` | scan shift simulation through all eight chains of the final netlist |
| `make latency` | every bench run with each contribution followed from its lane's pixel loop to its bank write, at most 5 cycles |
| `make check-views` | the LEF against the final database, and each Liberty model's arcs against the port budgets at slow and fast |
| `make check-views-bad` | the view check and the pin table on edited copies of the views, each of which they must refuse |
| `make pin-table` | the pin tables of doc/integration.rst from the built LEF |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, which a release of this size leaves out (3 h 37 min on run 09's GDS, with a patience of 10) |
| `make drc-lu` | own check of the latch-up rules LU.c and LU.c1 from the kit's extra deck, in KLayout's deep mode over windows of the final GDS, in minutes |
| `make drc-lu-bad` | that check on a small layout breaking both rules, which it must refuse, and on the same layout within the rules, which it must pass |
| `make latency-mutant` | the latency check on copies of the RTL whose bank write is one and two cycles late (5 must pass, 6 must fail) |
| `python3 model/make_cases.py` | regenerates the testbench cases in tests/cases from the reference model |

Build results go to build/, which a checkout does not hold.
