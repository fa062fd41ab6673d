# l2c

`l2c` is the four-bank selective-coherence L2 controller of a quad-core avionics flight computer. Four core ports reach four banks through a registered 4x4 crossbar interleaved on the line address. A page-mode table makes each 4 KiB page coherent, private or uncached, so only coherent lines are snooped. Lines are fetched and written back over one 128-bit AXI4 manager port, and a flush sequencer walks programmed regions of the cache. The design is closed on IHP SG13G2 at 100 MHz with the long-life grade rules (6% aging derate, 0.9 ns signal and 0.45 ns clock transition, clock trunks on Metal4 and Metal5 at double width and spacing).

The block has two levels: the top `l2c` and four placed copies (`u_bank0` to `u_bank3`) of the hardened partition `l2c_bank`, each holding 16 KiB in 256 sets of two 32-byte ways. It has 13 SRAM macros.

![placed top level](runs/pictures/l2c_layout.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/models.rst](doc/models.rst), and the integration notes in [doc/integration.rst](doc/integration.rst). The run table and run records are in [runs/](runs/).

## Status

Both levels were rebuilt by `make` from an empty `build/` with the flow as of commit b8c5346, where it last changed: the bank at its area goal, the clock trunks routed first at both levels, a diode beside each gate behind a bank input, and ECO rounds that estimate the nets they add ([runs/closure_rebuild.rst](runs/closure_rebuild.rst)). The trunk rule now passes at both levels. Neither level is signed off. The bank fails two items of `signoff` and the strict antenna deck finds one gate over its limit, so the design does not yet meet all its targets.

- The bank (`l2c_bank`, run 41, `7_eco`) passes 27 checks of its whole `signoff run --record`, the die area goal among them: setup +0.191 ns, hold +0.079 ns, DRC, LVS, antennas, routing, equivalence, gate-level simulation, crossings, mutants, the grid and IR drop (0.03%). It fails on one net's 9 slew pins at 0.922 ns and on 11 flop clock pins at 257.83 ps at typical against 150 ps. The routed bank holds 52.4%.
- The top (`l2c`, run 44, `8_eco`) is built on run 41's views with a repair round and an upsize round. Its whole `signoff run --record` passes 29 checks: setup +0.168 ns, hold +0.058 ns, no slew miss, the clock checks, antennas, routing, DRC (71 minutes), LVS, IR drop (0.03%), equivalence, gate-level simulation, crossings, mutants and the goals. It fails only `levels`, because the bank's own run is not signed off.
- The strict antenna deck finds 12 markers over its ratio of 220 on the top, all at one gate behind a bank pin whose diode the router joined through Metal3 (worst 362.1, was 66 markers at 12 gates).
- Flat timing of runs 41 and 44 reads setup +0.185 ns in functional mode and hold +0.183 / +0.058 ns in both modes, on the netlists, parasitics, constraints and Liberty that sign-off read. Every own check passes except the strict antenna deck.
- The RTL is frozen at commit f6ac244 (below).

Every open item stands in [signoff/pending](signoff/pending), and the runs are in [runs/runs.rst](runs/runs.rst). `runs/signoff.csv` holds the figures that `signoff run --record` wrote for both levels.

RTL freeze: the first full pass called for no RTL change. Its misses are in layout, clock tree and constraints, and none traces to the RTL. The RTL is frozen as of commit f6ac244, the last commit that touched `rtl/`. A later RTL change needs a reason from a report, a review or a failing test.

## Targets

Each figure names where it comes from: a bench run of `signoff run signoff/l2c.toml --only bench` (RTL of commit 5119b54), a numbered run of [runs/runs.rst](runs/runs.rst), or one of the project's own checks (`make own-checks`) on runs 41 and 44.

| Target | Specification | Measured | From |
|---|---|---|---|
| Hit throughput | at least 64 B a cycle | 64.0 B a cycle | bench `test=workload` |
| Flush of a fully dirty coherent cache | at most 4,600 cycles | 4,134 cycles | bench `test=flush` |
| Hit latency, request pin to first beat | at most 11 cycles | 7 cycles, read hit that snoops included | bench `test=latency` |
| Core ports ready after `rst_core_n` | at most 520 edges | 516 edges | `make reset-x` |
| Setup, slow 1.08 V 125 C, aged, 5% OCV | slack at least 0 | bank +0.191 ns; top +0.168 ns; flat +0.185 ns | run 41, run 44 (`signoff run`), `make flat-timing` |
| Hold, slow and fast | slack at least 0 | bank +0.183 / +0.079 ns; top +0.241 / +0.058 ns; flat +0.183 / +0.058 ns | run 41, run 44, `make flat-timing` |
| Insertion delay in a bank | at most 2.7 ns | at most 2.172 ns | `make insertion-delay`, run 41 |
| Insertion delay from the top pin | at most 5.0 ns | 0.836 to 3.173 ns, read flat | `make insertion-delay`, run 44 |
| Clock transition | at most 0.45 ns | bank 0.373 ns; top flat 0.410 ns, at the same bank leaf; at typical the bank has 11 flop clock pins at 257.83 ps against sign-off's 150 ps (open), top pins within it | `make insertion-delay`, run 41, run 44 |
| Signal transition | at most 0.9 ns | bank 9 pins of one net at up to 0.922 ns (open); top none over | run 41, run 44 |
| Clock trunks on Metal4 and Metal5 at double width and spacing | no segment outside the rule | none outside it at either level (bank 403, top 464 trunk nets) | `make trunk-rule`, run 41, run 44 |
| Bank outline and utilization | 2:1, 52%, die at most 1,432,000 um2 | 1,688.16 x 847.56 um (1,430,817 um2), 52.4% routed | run 41, `make utilization` |
| DRC, LVS | clean | bank: no DRC marker, LVS clean (run 41); top: no DRC marker, LVS clean (run 44), with the banks checked by their own run; the density rule was not checked at either level | run 41, run 44 |
| Antennas | clean | bank clean (run 41); top clean (run 44); the strict deck finds 12 markers over a ratio of 220 at one gate behind a bank pin (open) | run 41, run 44, `make strict-antenna` |
| Top outline | 3:2, banks 2x2 around a spine | 4,065.6 x 2,710.26 um | run 42, `make check-floorplan-top` |
| Plain channel between banks | at most 40 um | 39.8 um | `make check-floorplan-top`, run 42 |
| Pin sides | cores 0 and 1 west, 2 and 3 east, the rest south | placed so at both levels | `make check-floorplan`, `make check-floorplan-top` |
| Static IR drop | 3% per rail, 1.5% a level | bank 0.03% at 13.65 mW on the workload (run 41); top 0.03% (run 44), an estimate, since the banks' power comes from their Liberty views | run 41, run 44 |
| Scan | full scan, 20 chains, shift at 25 MHz | 20 chains, 20,203 flops, each shifted through, on both levels' final netlists (runs 41 and 44) | `make scan-shift` |
| Cells | bank 15,000, top 14,000, 74,000 placed | bank 12,763 and top 18,225 at synthesis, 69,277 in all | run 2 |
| SRAM macros | 13 | 13 | |
| Coverage | 90% of lines and branches | top 98.7% and 97.0% (in CI); bank over its bar (run 41) | `make ci`, run 41 |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 18 of 20; bank 27 of 30 (3 proved equivalent) and 19 of 20, with three of its four survivors proved equivalent outside sign-off and the fourth changing only an order that the specification leaves free | `signoff run signoff/l2c.toml --only mutants`, `signoff run signoff/l2c_bank.toml --only mutants`, [runs/mutants.rst](runs/mutants.rst) |

Known weaknesses, besides the open rows above:

- A write hit that snoops is answered 13 cycles after its request with an acknowledge in the cycle after the snoop, 2 cycles more than the plan allowed. The requirements set no bound on it.
- The top is 30% above its cell estimate and the bank 15% below it at the largest accepted `WB_ENTRIES` ([runs/synthesis_first.rst](runs/synthesis_first.rst)).
- The four-state reset check runs Icarus on the RTL as Yosys's read_slang elaborates it, because Icarus 13 rejects the RTL's indexed packed struct arrays.
- The protocol models give each core its own lane credits, where the RTL shares the bank's response FIFO ([doc/models.rst](doc/models.rst), What the models leave out).

## Tools

The project needs the installed tools below. Nothing else is fetched.

| tool | use |
|---|---|
| `signoff` | the project's sign-off command; only its SIGNOFF PASS counts as signed off |
| Yosys (with read_slang), OpenROAD, OpenSTA | synthesis, floorplan, placement, clock tree, routing, views |
| Verilator | the testbench, as run by `signoff` |
| Icarus Verilog | the four-state reset check |
| KLayout (Python module) | GDS streaming and layout pictures |
| rumur (Debian package, installed by `make model` when missing) | the protocol models |
| IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` | cells, SRAM macros, rule decks |

## Use

The test command, run by CI on every landing, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of `signoff`, proves the three bank mutants that the draw leaves equivalent (`make mutant-proofs`), takes the bank through global placement with its constraint, macro and supply checks, runs `signoff run --early` on both levels, holds the placed bank to the floorplan and scan targets, and sees the top's floorplan check reject a pin on the wrong side. `.ci/run` installs Verilator and its build tools with apt where they are missing.

Other targets:

| target | what it does |
|---|---|
| `make model` | builds and runs both Murphi models (outside CI) |
| `make bank-place`, `make top-place` | each level through placement |
| `make bank-final`, `make top-final` | each level to GDS |
| `make own-checks` | the project's own checks: four-state reset, scan shift, insertion delay, trunk rule, utilization, flat timing, strict antenna deck, the top's floorplan, the mutant proofs, each with its bad-input case |
| `make release` | writes each level's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, and the top's trunk-rule report) from its signed database into `build/l2c/release/` and `build/l2c_bank/release/` ([doc/integration.rst](doc/integration.rst)) |
| `make -j2 signoff` | rebuilds both levels from a clean checkout, runs `signoff run --record` on the bank while the top is built, then on the top, writes the release and runs the own checks |

`build/` holds every result and is never committed. `make` rebuilds it from the committed files, and a stage reruns only when the content of its inputs changes.
