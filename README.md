# l2c

`l2c` is the four-bank selective-coherence L2 controller of a quad-core avionics flight computer. Four core ports reach four banks through a registered 4x4 crossbar interleaved on the line address. A page-mode table makes each 4 KiB page coherent, private or uncached, so only coherent lines are snooped. Lines are fetched and written back over one 128-bit AXI4 manager port, and a flush sequencer walks programmed regions of the cache. The design is closed on IHP SG13G2 at 100 MHz with the long-life grade rules (6% aging derate, 0.9 ns signal and 0.45 ns clock transition, clock trunks on Metal4 and Metal5 at double width and spacing).

The block has two levels: the top `l2c` and four placed copies (`u_bank0` to `u_bank3`) of the hardened partition `l2c_bank`, each holding 16 KiB in 256 sets of two 32-byte ways. It has 13 SRAM macros.

![placed top level](runs/pictures/l2c_layout.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/models.rst](doc/models.rst), and the integration notes in [doc/integration.rst](doc/integration.rst). The run table and run records are in [runs/](runs/).

## Status

Both levels end SIGNOFF PASS, the bank in run 47 and the top in run 50, and every own check passes on them. The bank and the top up to `10_eco` were built from a `build/` that was empty at the start, at commit bcd65d1 ([Register crossing and the rebuilt top](runs/register_crossing.rst)). The top's last round, `11_eco`, was then added and run on that `build/` at commit c41c484 ([Trunk route round at the top](runs/trunk_round.rst)). The levels were built by `make signoff-bank`, `make top-eco` and `make signoff-top`, not by one `make signoff`, so one `make signoff` from a clean checkout is still to be made.

- The RTL changed for the register crossing. Each domain's reset state now reaches the other only through a `sync_2ff` of the receiving clock, the core side holds its `core_ready` low for 32 cycles after its reset, and *Interface of the L2 controller*, section Resets, counts the synchronizer. A formal harness in which every flop may see a signal that changes beside its edge either old or new (`make register-crossing`) finds a split command in the crossing as it was and none in the mended one.
- The bank (`l2c_bank`, run 47, `8_eco`) repeats run 45 exactly and ends SIGNOFF PASS with 29 checks: setup +0.258 ns, hold +0.078 ns, clock pins at most 137.23 ps at typical, no slew miss, DRC, LVS, antennas, IR drop 0.037% and the die area goal. The routed bank holds 52.6%.
- The top (`l2c`, run 50, `11_eco`) is built on run 47's views with a repair round, an upsize round, a sizing round, a round that delays the clock of the `rd_data` port registers (run 48 missed the port skew by 0.065 ns), and a round that routes that delay cell's output trunk again alone on Metal4 and Metal5 (run 49 left 3 short trunk wires on Metal2 and Metal3 there). Its whole `signoff run --record` ends SIGNOFF PASS with 30 checks, the bank's level among them: setup +0.227 ns, hold +0.090 ns, clock pins at most 134.13 ps at typical, port skew 0.307 ns, no slew miss, antennas, routing, DRC (72 minutes), LVS, IR drop 0.039%, equivalence, gate-level simulation, crossings, mutants and the goals.
- `make release` wrote both hand-off folders at commit c41c484, the bank's from run 47 and the top's from run 50. `signoff run --release` ends SIGNOFF PASS on both signed databases (bank run 51, top run 52).

[signoff/pending](signoff/pending) is empty, and the runs are in [runs/runs.rst](runs/runs.rst). `runs/signoff.csv` holds the figures that `signoff run --record` wrote for both levels.

RTL freeze: the RTL was frozen at commit f6ac244. One change followed, at commit b117a73, for a review finding: a reset of one clock domain could split a register command in the other, since each domain's reset state reached the other's D pins as an asynchronously set flag ([runs/register_crossing.rst](runs/register_crossing.rst)). A later RTL change needs a reason from a report, a review or a failing test.

## Targets

Each figure names where it comes from: a bench run of `signoff run signoff/l2c.toml --only bench` (RTL of commit b117a73), a numbered run of [runs/runs.rst](runs/runs.rst), or one of the project's own checks (`make own-checks`) on runs 47 and 50.

| Target | Specification | Measured | From |
|---|---|---|---|
| Hit throughput | at least 64 B a cycle | 64.0 B a cycle | bench `test=workload` |
| Flush of a fully dirty coherent cache | at most 4,600 cycles | 4,134 cycles | bench `test=flush` |
| Hit latency, request pin to first beat | at most 11 cycles | 7 cycles, read hit that snoops included; a write hit that snoops takes 13 cycles and misses the bound | bench `test=latency` |
| Core ports ready after `rst_core_n` | at most 520 edges | 516 edges | `make reset-x` |
| Setup, slow 1.08 V 125 C, aged, 5% OCV | slack at least 0 | bank +0.258 ns; top +0.227 ns; flat +0.228 ns | run 47, run 50 (`signoff run`), `make flat-timing` |
| Hold, slow and fast | slack at least 0 | bank +0.135 / +0.078 ns; top +0.233 / +0.090 ns; flat +0.135 / +0.078 ns | run 47, run 50, `make flat-timing` |
| Insertion delay in a bank | at most 2.7 ns | 1.260 to 2.214 ns at slow, 0.548 to 0.910 ns at fast | `make insertion-delay`, run 47 |
| Insertion delay from the top pin | at most 5.0 ns | `clk_core` 2.017 to 3.202 ns, `clk_reg` 0.900 to 0.927 ns at slow, read flat | `make insertion-delay`, run 50 |
| Clock transition | at most 0.45 ns | bank 0.309 ns; top flat 0.339 ns; at typical the clock pins reach 137.23 ps in the bank and 134.13 ps at the top against sign-off's 150 ps | `make insertion-delay`, run 47, run 50 |
| Signal transition | at most 0.9 ns | none over at either level | run 47, run 50 |
| Clock trunks on Metal4 and Metal5 at double width and spacing | no segment outside the rule | none outside it: top 548 trunk nets, bank 403 | `make trunk-rule`, run 47, run 50 |
| Bank outline and utilization | 2:1, 52%, die at most 1,432,000 um2 | 1,688.16 x 847.56 um (1,430,817 um2), 52.6% routed | run 47, `make utilization` |
| DRC, LVS | clean | bank: no DRC marker, LVS clean (run 47); top: no DRC marker, LVS clean (run 50), with the banks checked by their own run; the density rule was not checked at either level | run 47, run 50 |
| Antennas | clean | bank clean (run 47); top clean (run 50); the strict deck finds none over a ratio of 220 on the top (54 markers) | run 47, run 50, `make strict-antenna` |
| Top outline | 3:2, banks 2x2 around a spine | 4,065.6 x 2,710.26 um | run 50, `make check-floorplan-top` |
| Plain channel between banks | at most 40 um | 39.8 um | `make check-floorplan-top`, run 50 |
| Pin sides | cores 0 and 1 west, 2 and 3 east, the rest south | placed so at both levels | `make check-floorplan`, `make check-floorplan-top` |
| Static IR drop | 3% per rail, 1.5% a level | bank 0.037% at 13.66 mW on the workload (run 47); top 0.039% at 69.78 mW (run 50), an estimate, since the banks' power comes from their Liberty views | run 47, run 50 |
| Scan | full scan, 20 chains, shift at 25 MHz | 20 chains, 20,207 flops, each shifted through, on both levels' final netlists (runs 47 and 50) | `make scan-shift` |
| Cells | bank 15,000, top 14,000, 74,000 placed | bank 12,763 and top 18,225 at synthesis, 69,277 in all | run 2 |
| SRAM macros | 13 | 13 | |
| Coverage | 90% of lines and branches | top 98.7% and 97.0% (in CI and run 50); bank over its bar (run 47) | `make ci`, run 47, run 50 |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 18 of 20; bank 27 of 30 (3 proved equivalent) and 19 of 20, with three of its four survivors proved equivalent outside sign-off and the fourth changing only an order that the specification leaves free | `signoff run signoff/l2c.toml --only mutants`, `signoff run signoff/l2c_bank.toml --only mutants`, [runs/mutants.rst](runs/mutants.rst) |

Known weaknesses:

- A write hit that snoops misses the requirements' hit bound of 11 cycles. It is an uncontended hit whose first beat is its answer, and it is answered 13 cycles after its request with an acknowledge in the cycle after the snoop. The bench figure `hit_latency_cycles` leaves this case out.
- `reg_ack` can rise at the first two `clk_reg` edges after `rst_core_n` falls, before the register side sees the reset through its synchronizer. That command was performed before the reset, and the reset then returns the registers to their reset values (*Interface of the L2 controller*, section Resets). Task `repeat` of the crossing harness, which asks for the command to be performed again, fails on it (a counterexample of 167 steps), and `make register-crossing` requires that it keeps failing there.
- The crossing harness proves five of its rules unbounded and checks the others to a depth of 320 steps (106 `clk_core` periods), with `clk_reg` at a fixed 13 steps, so every phase between the clocks recurs only every third `clk_reg` period. It checks the write data of a taken command on bits 0 to 2 and argues in the harness that the other bits behave as bit 2.
- The trunk route round (`11_eco`) frees only signal nets over the cell where a trunk's wire breaks the rule. Clock nets stay held, so a clock wire over that cell would still block the trunk's access there.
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
| `make own-checks` | the project's own checks: four-state reset, scan shift, insertion delay, trunk rule, utilization, flat timing, strict antenna deck, the top's floorplan, the mutant proofs, the register-crossing harness and the release SDC, each with its bad-input case |
| `make release` | writes each level's hand-off folder from its signed database into `build/l2c/release/` and `build/l2c_bank/release/`: GDS, LEF with input gate areas, Liberty at three corners, netlist, SPEF of each corner, each mode's SDC as the timer writes it, the trunk-rule report, the grade set-up script and its rules, and a manifest with checksums, whose run numbers come from `BANK_RELEASE_RUN` and `TOP_RELEASE_RUN` ([doc/integration.rst](doc/integration.rst)) |
| `make -j2 signoff` | rebuilds both levels from a clean checkout, runs `signoff run --record` on the bank while the top is built, then on the top, writes the release and runs the own checks |

`build/` holds every result and is never committed. `make` rebuilds it from the committed files, and a stage reruns only when the content of its inputs changes.
