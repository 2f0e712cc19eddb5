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

The picture shows the routed block of run 07 (3,498 x 998 um core): four image
banks along the south edge, the record banks and the warp table along the north
edge, and the logic between them.

Status
------

The design is **signed off**: `signoff run signoff/saft.toml` gave
`SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults`
on the layout of run 07 (runs/07-sram-outputs.rst). The RTL is frozen at commit
`a572dab`, the layout was built by the flow of commit `c7fc938`, and the
sign-off run was made at commit `d9a55a1`, whose runs/signoff.csv it matched.
As the configuration allows for a design of this size, the run left out the
kit's extra DRC rules, which took two hours on run 03's layout and found no
marker there. They were not run on the signed-off layout.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| throughput | at most 1,200 cycles a record | 1,189 cycles | bench, workload run |
| pixel latency | at most 5 cycles from acceptance | 4 cycles, worst of 650,896 contributions over the 11 bench runs at c93976c | `make latency` |
| results | bit for bit with the reference model | 15 of 15 bench runs pass, also on the synthesized and final netlists | bench, gatesim |
| setup at slow, func | met at 10 ns with 5% OCV and 0.3 ns uncertainty | +0.795 ns | slack |
| hold, func | met at slow and fast | +0.293 ns slow, +0.067 ns fast | slack |
| shift mode | both clocks at 40 ns | setup +6.33 ns, hold +0.067 ns | slack |
| pixel loop at slow | met | +1.718 ns | `make timing STAGE=6_final` |
| clock | `clk` from the south centre on an east-west trunk | latency 2.43 ns, skew 0.165 ns, port-register skew 0.068 ns at slow | clocks |
| slew, load, fanout | Liberty limits | 0 pins over | electrical |
| static IR drop | at most 2% per rail | 0.121% VDD, 0.145% VSS | ir |
| power | reported | 58.3 mW at typ on the workload run (clock 19.8, macros 21.8) | power |
| DRC and LVS | no marker, clean | 0 markers from 590 rules, LVS clean | drc, lvs |
| routing | signals Metal1 to Metal5 | 0 violations, nothing above Metal5, 2.369 m of wire | routing |
| outline | about 3.5:1 at 52% starting utilization | core 3,498.24 x 997.92 um (3.51:1), die 3,533.96 x 1,034.70 um | placement, `make check` |
| pin edges | `rec_*` north, the rest south | 144 of 144 in place | `make check` |
| size | about 32,000 cells | 29,635 at synthesis, 39,119 placed, 0.828 mm2 | synthesis, placement |
| scan | 8 chains, chain 7 on `ring_clk` | 8 chains of 6,209 flops shift cleanly | `make scan-check` |
| four-state start | no control output unknown after reset | pass, 3,750 cycles | `make xcheck` |
| coverage | at least 90% | lines 99.5%, branches 99.3% | coverage |
| mutants | caught | 29 of 30 caught, 2 proved equivalent | mutants |

Closed: the specification, interface and review table; the reference model
and the testbench with its mutant and coverage checks in CI; the full-size RTL,
frozen; the flow from synthesis to GDS with the floorplan, power grid, scan
chains, east-west clock trunk and routed-design repair; the hand-off views;
the four-state, scan shift and pixel latency simulations; the whole sign-off.

Open:

- Two mutants survive, and no test that keeps to the interface can catch
  either. Neither was proved equivalent within the check's time.
  - `read_valid` never reset in the pixel loop. The reset synchronizer holds
    the core in reset for two `clk` edges after `rst_n` rises, and at the
    first edge `read_valid` takes `accept_valid`, which the reset holds low.
    Its only loads, `data_valid` and the lane's busy flag, are held in reset
    too, so every reset ends in the same state as in the design and no stale
    write follows. Only `scan_mode` high, which bypasses the synchronizer,
    with an `rst_n` pulse between two edges could leave it set, and the
    interface allows neither in functional operation.
  - The `last_issue` condition stuck at 1 for `drain_stride` in the
    sequencer, which then reloads it in every focus cycle. The drain reads
    `drain_stride` only when it accepts a request, a focus starts only with no
    drain request pending or reading, nothing raises a request during a focus,
    and the dwell setting changes only at an apply, outside the focus. The
    value at the last issue is therefore the design's.
- The kit's extra DRC rules were not run on the signed-off layout.
- The placed design holds 39,119 cells against the planning figure of about
  32,000, mostly buffers for the Liberty fanout limit of 8 and hold repair
  (doc/specification.rst, Floorplan).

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
clean clone with 4 threads it took 9 min 12 s before the latency check was
added, which takes about 16 s with 3 threads.

Other targets:

| Target | What it does |
| --- | --- |
| `make place`, `cts`, `route`, `final` | the flow up to that stage; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views in build/flow/views: GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC of `func` and `shift` |
| `make signoff` | everything from a clean checkout to GDS, the views, the project's own checks and the whole sign-off run |
| `make timing STAGE=...` | setup and hold at both corners and the pixel loop's slack at slow |
| `make macro-hold CORNER=slow` | hold slack at every SRAM input |
| `make xcheck` | four-state simulation (Icarus) in which no control output may be unknown after reset |
| `make scan-check` | scan shift simulation through all eight chains of the final netlist |
| `make latency` | every bench run with each contribution followed from its lane's pixel loop to its bank write, at most 5 cycles |
| `make latency-mutant` | the latency check on copies of the RTL whose bank write is one and two cycles late (5 must pass, 6 must fail) |
| `python3 model/make_cases.py` | regenerates the testbench cases in tests/cases from the reference model |

Build results go to build/, which a checkout does not hold.
