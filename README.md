# willemite-dpd

Pre-silicon FPGA prototype of a radio-unit chip's four-path digital
predistortion subsystem on an LFE5U-85F (speed grade 8, CABGA381). Each path
runs a four-tap gain-table actuator at one sample per 53.76 MHz core clock. A
coefficient bank of 32 sets per path is blended and expanded into shadow
tables at every slot boundary, and a recursive least-squares tracker with
shared-exponent Gram histories writes corrections back into the bank. Speed
bridges connect the core to the 491.52 Mb/s converter links, a trace unit
records into SDRAM and a USB FIFO bridge gives the host the register map. An
event trigger ends a ring capture a set number of blocks after a chosen
tracker or collision event.

The subsystem in `rtl/` is written for the chip on generic cells.
`cells/behavioral/` holds the plain cell models that the chip flow uses and
`cells/ecp5/` the device wrappers. `fpga/` holds the board top level with the
PLLs, edge clocks, gearboxes and the symbol source.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interfaces and register map, design review |
| `rtl/` | subsystem RTL, with unit testbenches under each unit's `tests/` |
| `cells/` | generic cells, behavioral and device |
| `fpga/` | board top level, pin constraints, pin checker, board-level unit testbenches |
| `model/` | bit-exact C++ model, double-precision twin, amplifier, stimulus and receiver models |
| `formal/` | Murphi models of the bank protocol and the history merge pipeline |
| `tb/` | top-level testbench |
| `scripts/` | flow, checks and planted-fault runner |
| `tests/` | ordering counterexamples and the planted-fault table |
| `runs/` | records of the runs that decided something |

## Commands

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): lint, reset crossing check, model unit tests, unit testbenches, top-level testbench, planted observation window faults, cell lockstep, whole-design synthesis with the device cells and with the behavioral cells, packing, planted faults |
| `make model` | Murphi models (outside CI) |
| `make full` | place and route on four seeds side by side with the multiplier floorplan (outside CI), the release bars judged on every seed (each clock with hold, the fabric clock 0.5 ns and every other reported clock 1 ns of setup slack, `scripts/clock_targets.csv`), and the bitstream from the committed seed 3 when every seed meets them |
| `make full-length` | full-length top-level runs, the generation-wrap and age-limit replays at the subsystem ports and a whole-memory trace capture (outside CI, about 10 minutes on four cores) |
| `make release` | `test`, `full` and `full-length` from a clean checkout, with coverage, the netlist smoke test, the four-state run, `trigger-size` and `trace-ooc` |
| `make trigger-size` | the trace unit synthesized alone with and without the trigger, the trigger's size by difference against its limits (outside CI) |
| `make trace-ooc` | the trace unit alone placed and routed on three seeds against targets a third above its clocks (outside CI) |
| `make -C model figures` | convergence and residual figures from the model |

`scripts/install-deps.sh` installs what a clean machine lacks. Every stage
keeps its output under `build/` keyed by the content of its inputs.

## Status

The figures below name the run record that holds them, and each record names
the commit that made its figures. Targets are the requirements' and are not
eased. Release 1.3 is commit da73bed, recorded in `runs/release-1.3.md`;
release 1.2 is commit 2b6fef9 (`runs/release-1.2.md`), release 1.1 commit
997b36c (`runs/release-1.1.md`) and release 1.0 commit a483ef7
(`runs/release-1.0.md`). Release 1.4 is commit da6204c
(`runs/release-1.4.md`). Release 1.5 is commit 16308ca
(`runs/release-1.5.md`), whose RTL is that of 531d554. Release 1.6 is commit
98c9f03 (`runs/release-1.6.md`). Release 1.7 is commit b69a00f
(`runs/release-1.7.md`).

### Release 1.7

`make release` from a clean clone of b69a00f, with an empty build folder, on
the 15-core machine, in 5,717 s (`runs/release-1.7.md`). It adds these to
release 1.6:

- a history clear that the bank has sent stays in its two send registers,
  which the core reset keeps and the core block holds, until the tracker
  takes it, so a core reset among the clears of a host commit loses none of
  them (three top-level cases `reset-among-history-clears`);
- write-back stage C is kept and held the same way, so a word that the bank
  has marked written always lands (bank bench);
- the tracker releases a history's dirty flag on the edge that writes its
  last entry, and not while the set's clear is pending, so the recovery after
  a core reset clears every half-merged or half-cleared history (tracker
  bench);
- `make resets` checks that the registers of `scripts/kept_handoffs.csv` are
  kept by the core reset and held by its block.

Every new case fails on the release 1.6 RTL. No ECO script or netlist patch
was made for any layout of this project, so none is kept in the tree.

| Target (requirements and the release bars) | Figure | Met |
|---|---|---|
| Every clock on the committed seed and at least one other, hold too, all four reported, no allow-fail or allow-unconstrained option | all four seeds meet every check | yes |
| Every clock on all four seeds with hold (release bar) | all four | yes |
| Fabric clock at least 0.5 ns on each seed (release bar) | 1.32, 1.39, 1.44, 1.08 ns | yes |
| Every other clock at least 1 ns on each seed (release bar) | observation 1.34, 1.53, 2.14, 1.27 ns; memory 2.03 ns, core 3.60 ns, host 8.36 ns at worst | yes |
| Hold on every clock | worst 0.317 ns (core), global skew taken as zero | yes, on that assumption |
| Routed crossing bounds | every row on every seed | yes |
| Every committed host load clears its set's history, whatever core cycle a core reset lands in | the three `reset-among-history-clears` cases pass, with every offset 0 to 127 of the clear train met; they fail on the release 1.6 RTL (`counter_history_recovered` 126) | yes |
| No set commits with a word that the bank marked written but did not write, and every half-merged or half-cleared history is cleared after a core reset | bank bench and tracker bench cases pass; each fails on the release 1.6 RTL | yes |
| Reset crossings, kept state and kept hand-offs under a clock's own resets, sequenced resets asserted from the memory clock only, check seen failing | 0 findings and 9 kept hand-off registers; on the release 1.6 RTL one finding that names all 9, and 43 flow cases under `tests/cases/flow/resets/` | yes |
| No domain reset asserts on a running clock without its block | reset sequence bench 97 of 97 in Verilator and Icarus, 9 plants caught, no listed miss | yes |
| Boundary-to-output latency identical, every output sample equal to the model | 672 fabric cycles on every burst, 2,629,632 samples equal | yes |
| Event trigger under a tenth of the trace unit's logic | by difference 268 of 243 LUTs and 221 of 230 flip-flops (291 LUTs stated before release 1.5) | no, LUTs by difference |
| Trace unit alone, a third above its clocks | memory 148.26 MHz at worst against 133.0 MHz | yes |
| Line coverage of 90% | 97.0% of 3,766 lines | yes |
| Smoke test on the synthesized netlist, four-state run | 86 checks in lockstep, planted difference caught; no unknown control output, planted unknown caught | yes |
| Bitstream packs | 1,550,474 bytes from seed 3 | yes |
| CI stages, planted faults caught | all pass; 9 caught, 2 equivalent, 1 retired; testbench 160 passed, 2 listed misses; flow checks 198 passed, 2 listed | yes |
| Release time | 5,717 s for `make release` on an otherwise idle machine (3,344 s for release 1.6 on another machine) | |

### Release 1.6

`make release` from a clean clone of 98c9f03, with an empty build folder, on
the 15-core machine, in 3,344 s (`runs/release-1.6.md`). It adds these
to release 1.5:

- every domain reset but the clock monitor's asserts only after its write
  block, on every path: the sequences are reset at power-on only, a memory PLL
  loss is a condition like any other, the board reset pin acts only through
  the sequences, and a condition on a stopped clock waits for the restarted
  clock to take its block (`runs/reset-sequence-1.6.md`);
- the reset sequence bench checks that no domain reset asserts on a running
  clock without its block, memory PLL loss included, and passes with no
  listed miss; `make resets` checks that only the memory clock asserts a
  sequenced reset;
- the trace unit is smaller and meets its memory clock target alone again,
  and `make release` checks the trigger's size and the unit's out-of-context
  timing (`runs/trace-unit-1.6.md`);
- `make full` judges the release bars on every seed, and the observation side
  takes its block through a register copy beside it.

No ECO script or netlist patch was made for any layout of this project, so
none is kept in the tree.

| Target (requirements and the release bars) | Figure | Met |
|---|---|---|
| Every clock on the committed seed and at least one other, hold too, all four reported, no allow-fail or allow-unconstrained option | all four seeds meet every check | yes |
| Every clock on all four seeds with hold (release bar) | all four | yes |
| Fabric clock at least 0.5 ns on each seed (release bar) | 1.47, 1.52, 1.41, 1.40 ns | yes |
| Every other clock at least 1 ns on each seed (release bar) | memory 1.49, 2.33, 2.34, 2.29 ns; observation 1.54 ns, core 3.44 ns, host 7.88 ns at worst | yes |
| Hold on every clock | worst 0.317 ns (core), global skew taken as zero | yes, on that assumption |
| Routed crossing bounds | every row on every seed | yes |
| Reset crossings, kept state under a clock's own resets, sequenced resets asserted from the memory clock only, check seen failing | 0 findings; 7 findings on the release 1.5 RTL, and 39 flow cases under `tests/cases/flow/resets/` | yes |
| No domain reset asserts on a running clock without its block | reset sequence bench 97 of 97 in Verilator and Icarus, 9 plants caught, no listed miss; its rule `clear_blocked` fails on the release 1.5 RTL in all seven sequenced resets | yes |
| Boundary-to-output latency identical, every output sample equal to the model | 672 fabric cycles on every burst, 2,629,632 samples equal | yes |
| Event trigger under a tenth of the trace unit's logic | by difference 268 of 243 LUTs and 221 of 230 flip-flops (291 LUTs stated before release 1.5) | no, LUTs by difference |
| Trace unit alone, a third above its clocks | memory 148.26 MHz at worst against 133.0 MHz | yes |
| Line coverage of 90% | 96.8% of 3,757 lines | yes |
| Smoke test on the synthesized netlist, four-state run | 86 checks in lockstep, planted difference caught; no unknown control output, planted unknown caught | yes |
| Bitstream packs | 1,543,641 bytes from seed 3 | yes |
| CI stages, planted faults caught | all pass; 9 caught, 2 equivalent, 1 retired; testbench 155 passed, 2 listed misses; flow checks 194 passed, 2 listed | yes |
| Release time | 3,344 s for `make release` on an otherwise idle machine (4,360 s for release 1.5 beside a CI run) | |

### Release 1.5

`make release` from a clean clone of 16308ca, with an empty build folder, on
the 15-core machine, in 4,360 s (`runs/release-1.5.md`). It adds these to
release 1.4:

- every domain reset but the clock monitor's is asserted only after a write
  block in the domain's own clock has been seen, and every unit and crossing
  side holds its kept state under the block (`runs/reset-sequence.md`);
- `make resets` checks kept state against its own clock's resets, fails on
  release 1.4 with six findings and 514 receivers, and passes;
- the reset sequence has a unit testbench in Verilator and Icarus with six
  plants;
- the trace unit's three core and memory crossings share one reset exchange.

No ECO script or netlist patch was made for any layout of this project, so
none is kept in the tree.

| Target (requirements and the release bars) | Figure | Met |
|---|---|---|
| Every clock on the committed seed and at least one other, hold too, all four reported, no allow-fail or allow-unconstrained option | all four seeds meet every check | yes |
| Every clock on all four seeds with hold (release bar) | all four | yes |
| Fabric clock at least 0.5 ns on each seed (release bar) | 1.46, 1.41, 1.27, 1.80 ns | yes |
| Every other clock at least 1 ns on each seed (release bar) | memory 1.05, 0.64, 0.49, 1.01 ns; observation 1.58 ns, core 3.64 ns, host 8.00 ns at worst | no, memory on seeds 2 and 3 |
| Hold on every clock | worst 0.317 ns (core), global skew taken as zero | yes, on that assumption |
| Routed crossing bounds | every row on every seed | yes |
| Reset crossings and kept state under a clock's own resets, check seen failing | 0 findings; 6 findings and 514 receivers on df33f7e, and 35 flow cases under `tests/cases/flow/resets/` | yes |
| Boundary-to-output latency identical, every output sample equal to the model | 672 fabric cycles on all 321 bursts, 2,629,632 samples equal | yes |
| Event trigger under a tenth of the trace unit's logic | by difference 337 of 243 LUTs and 207 of 230 flip-flops; the trigger module 111 LUTs and 124 flip-flops | no, LUTs by difference |
| Line coverage of 90% | 96.8% of 3,768 lines | yes |
| Smoke test on the synthesized netlist, four-state run | 86 checks in lockstep, planted difference caught; no unknown control output, planted unknown caught | yes |
| Bitstream packs | 1,550,195 bytes from seed 3 | yes |
| CI stages, planted faults caught | all pass; 9 caught, 2 equivalent, 1 retired; testbench 155 passed, 2 listed misses; flow checks 174 passed, 2 listed; reset sequence suite with 15 listed misses | yes |
| Release time | 4,360 s for `make release`, beside a CI run (3,682 s for release 1.4) | |

### Release 1.4

`make release` from a clean clone of da6204c, with an empty build folder, on
the 15-core machine, in 3,682 s (`runs/release-1.4.md`). It adds these to
release 1.3:

- the sensor bus keeps two bus-free quarters after a stop through a core reset
  and after a recovery;
- a port status copy is never served from before a reset of its domain;
- trace frames leave at 12 host cycles per word;
- a restart after a stop waits 26 units, so the last slot's lagged changes are
  played;
- every crossing module resets each side in its own domain with a reset
  exchange, and the host bridge takes its target inputs through
  synchronizers, checked by the new CI stage `make resets`.

No ECO script or netlist patch was made for any layout of this project, so
none is kept in the tree.

| Target (requirements and the release bars) | Figure | Met |
|---|---|---|
| Every clock on the committed seed and at least one other, hold too, all four reported, no allow-fail or allow-unconstrained option | all four seeds meet every check | yes |
| Every clock on all four seeds with hold (release bar) | all four | yes |
| Fabric clock at least 0.5 ns on each seed (release bar) | 0.87, 1.01, 1.63, 1.53 ns | yes |
| Every other clock at least 1 ns on each seed (release bar) | observation 1.36, 1.82, 1.73, 1.32 ns; memory 1.50 ns, core 4.25 ns, host 8.91 ns at worst | yes |
| Hold on every clock | worst 0.317 ns (core), global skew taken as zero | yes, on that assumption |
| Routed crossing bounds | every row on every seed | yes |
| Reset crossings: another domain's reset reaches a register only through a synchronizer in its clock, check seen failing | 0 findings; 37 on 6f3ec81, and the 16 flow cases under `tests/cases/flow/resets/` | yes |
| Boundary-to-output latency identical, every output sample equal to the model | 672 fabric cycles on all 321 bursts, 2,629,632 samples equal | yes |
| Event trigger under a tenth of the trace unit's logic | by difference 332 of 243 LUTs and 238 of 230 flip-flops; the trigger module 109 LUTs and 124 flip-flops | no, by difference |
| Router1 time | 1,035 to 1,420 s on every seed, beside the other release stages | |
| Line coverage of 90% | 97.0% of 3,741 lines | yes |
| Smoke test on the synthesized netlist, four-state run | 86 checks in lockstep, planted difference caught; 2,457 fabric cycles with no unknown control output, planted unknown caught | yes |
| Bitstream packs | 1,542,313 bytes from seed 3 | yes |
| CI stages, planted faults caught | all pass; 9 caught, 2 equivalent, 1 retired; testbench 155 passed, 2 listed misses; flow checks 156 passed, 2 listed | yes |
| Release time | 3,682 s for `make release` (3,359 s for release 1.3) | |

### Release 1.3

`make release` from a clean checkout of da73bed, with an empty build folder,
on the 15-core machine, in 3,359 s (`runs/release-1.3.md`). It adds these to
release 1.2:

- the bridge flags built from kept compares and selects;
- the observation port's registered word match and window check;
- the trace unit's staging counts selected after their adders
  (`runs/closure-1.3.md`), each proved equal to its previous form
  (`runs/equivalence-1.3.md`);
- the multiplier floorplan, which fixes each unit's multipliers to a run of
  sites before placement (`runs/route-time-1.3.md`).

| Target (requirements and the release bars) | Figure | Met |
|---|---|---|
| Every clock on the committed seed and at least one other, hold too, all four reported, no allow-fail or allow-unconstrained option | all four seeds meet every check | yes |
| Every clock on all four seeds with hold (release bar) | all four | yes |
| Fabric clock at least 0.5 ns on each seed (release bar) | 1.28, 1.55, 0.95, 1.87 ns | yes |
| Every other clock at least 1 ns on each seed (release bar) | observation 1.73, 1.87, 1.10, 1.01 ns; memory 1.77 ns, core 3.84 ns, host 9.17 ns at worst | yes |
| Hold on every clock | worst 0.359 ns (core), global skew taken as zero | yes, on that assumption |
| Boundary-to-output latency identical, every output sample equal to the model | 672 fabric cycles on every burst, 2,629,632 samples equal | yes |
| Restructured blocks equal to their previous forms | observation port, transmit bridge and trace unit proved by k-induction, a planted fault in each caught | yes |
| Kept flag selects survive synthesis, check seen failing | 40 of 40 in the pack stage, fails on the one-read and edited netlists (`tests/cases/flow/kept/`) | yes |
| Multiplier floorplan applied, check seen failing | 97 of 97 multipliers fixed on every seed; the flow check fails without the script or its report (`tests/cases/flow/settings/floorplan_*`) | yes |
| Event trigger under a tenth of the trace unit's logic | by difference 291 of 243 LUTs and 171 of 230 flip-flops; the trigger module unchanged at 103 LUTs | no, by difference |
| Router1 time | 899 to 1,307 s on every seed; without the floorplan 1,180 s to more than 9,700 s on the same netlist | |
| Line coverage of 90% | 96.9% of 3,531 lines | yes |
| Smoke test on the synthesized netlist, four-state run | 86 checks in lockstep; 2,457 fabric cycles with no unknown control output | yes |
| Bitstream packs | 1,527,117 bytes from seed 3 | yes |
| CI stages, planted faults caught | all pass; 9 caught, 2 equivalent, 1 retired; testbench 149 passed, 2 listed misses; flow checks 135 passed, 2 listed | yes |
| Release time | 3,359 s for `make release` (8,421 s for release 1.2) | |

### Release 1.2

`make release` from a clean checkout of 2b6fef9, with an empty build folder,
on the 15-core machine (`runs/release-1.2.md`). It adds the observation
window identity, the fabric margin copies, the trace collision and command
sequence fixes and the sensor bus timeout to release 1.1.

| Target (requirements and this release's bars) | Figure | Met |
|---|---|---|
| Every clock on the committed seed and at least one other, hold too, all four reported, no allow-fail or allow-unconstrained option | seeds 2, 3 and 4 meet every check, seed 1 misses the fabric clock | yes |
| Every clock on all four seeds with hold (release bar) | seed 1 fabric -0.09 ns | no |
| Fabric clock at least 0.5 ns on each seed (release bar) | -0.09, 0.83, 1.35, 1.04 ns | no, seed 1 |
| Every other clock at least 1 ns on each seed (release bar) | core 1.96 ns, memory 1.14 ns, host 8.78 ns at worst; observation 0.97 ns on seed 2 and 0.81 ns on seed 4 | no, observation |
| Hold on every clock | worst 0.317 ns (core, seed 1), global skew taken as zero | yes, on that assumption |
| Boundary-to-output latency identical, every output sample equal to the model | 672 fabric cycles on every burst, 2,629,632 samples equal | yes |
| Window identity: `observation-back-to-back` passes, ignored start given up and counted, resets in mid-window with a start in flight | `observation-back-to-back`, `observation-overlap`, `observation-reset-in-flight`, `observation-core-reset-in-flight`, `observation-window-numbers` pass; 4 planted bridge faults and 5 planted tracker faults caught | yes |
| Copies kept through synthesis, check seen failing | `scripts/check_copies.py` passes on the release netlist, fails on netlists without the attribute (`tests/cases/flow/copies/`) | yes |
| 0x06 zero through a capture and a readback, a planted collision counted | `trace-collisions` and planted `staging-collision` | yes |
| Sensor clock held low: timeout, count, stale bit, recovery | `sensor-clock-timeout`, `sensor-clock-timeout-recovery` | yes |
| Event trigger under a tenth of the trace unit's logic | by difference 257 of 243 LUTs and 171 of 230 flip-flops; the trigger module unchanged at 103 LUTs, the 18 added LUTs being this release's trace fixes | no, by difference |
| Router1 time | 1,359 to 6,596 s (release 1.1: up to 11,741 s) | |
| Line coverage of 90% | 96.9% of 3,521 lines | yes |
| Smoke test on the synthesized netlist, four-state run | 86 checks in lockstep; 2,457 fabric cycles with no unknown control output | yes |
| Bitstream packs | 1,540,182 bytes from seed 3 | yes |
| CI stages, planted faults caught | all pass; 9 caught, 2 equivalent, 1 retired; testbench 149 passed, 2 listed misses; flow checks 123 passed, 2 listed | yes |
| Release time | 8,421 s for `make release` | |

### Release 1.1

`make release` from a clean checkout of 997b36c, with an empty build folder,
on the 15-core machine (`runs/release-1.1.md`). It adds the event trigger and
the hold check to release 1.0.

| Target (requirements and the trigger's change) | Figure | Met |
|---|---|---|
| Every clock on the committed seed and at least one other, hold too, all four reported, no allow-fail or allow-unconstrained option | all four seeds meet every check; worst setup slack core 2.56 ns, fabric 0.07 ns, observation 1.28 ns, memory 1.21 ns, host 9.59 ns | yes |
| Core clock 53.76 MHz | 62.34 to 65.84 MHz (62.63 on the committed seed 3) | yes |
| Fabric clock 122.88 MHz | 123.96 to 140.55 MHz (128.87 on seed 3) | yes |
| Observation clock 122.88 MHz | 145.88 to 155.47 MHz | yes |
| Memory clock 100 MHz | 113.82 to 120.21 MHz | yes |
| Host clock 60 MHz | 141.34 to 149.30 MHz | yes |
| Hold on every clock | timed from the routed SDF on all four seeds, worst 0.317 ns (core clock), with the global networks' skew taken as zero because the device data give none | yes, on that assumption |
| Crossing tables with the trigger's synchronizer, every crossing bounded in the routed delays | rows `bridge.collision_toggle` and `trigger.collision_reset_n` added, every row bounded on all four seeds | yes |
| Every port on its pin and I/O standard | 133 of 205 pins, 139 pin registers in I/O logic, host falling-edge input routes at most 5.26 ns against 6.80 ns | yes |
| Event trigger under a tenth of the trace unit's logic | 239 of 243 LUTs and 154 of 230 flip-flops (commit 2662fa9, `runs/trigger-size.md`) | yes, by 4 LUTs |
| Trigger review findings T1 to T7 tested from the specification | trace bench 29 tests with 46 planted faults caught, 15 top-level cases, every event source fired at the top level, 7 of the 18 provoked and 11 forced at their source signals (`runs/trigger-verification.md`) | yes |
| Full-length runs show the stated rates | 2,629,632 samples equal to the model, latency 672 fabric cycles, peak occupancy 278; whole 64 MB captured at 215.04 MB/s in 0.2937 s | yes |
| Line coverage of 90% | 97.0% of 3,420 lines | yes |
| Smoke test on the synthesized netlist | passes in lockstep, 85 checks | yes |
| Four-state run shows no unknown control output after reset | 2,457 fabric cycles, none | yes |
| Bitstream packs | 1,507,077 bytes from seed 3 | yes |
| CI stages, planted faults caught | all pass; 10 caught, 2 equivalent; testbench 127 passed, 3 listed misses; flow checks 118 passed, 2 listed | yes |
| Release time | 13,464 s for `make release`, 11,741 s of it seed 2's route | |

### Release 1.0

`make release` from a clean checkout of a483ef7, with an empty build
folder, on the 15-core machine (`runs/release-1.0.md`):

| Target (requirements) | Figure | Met |
|---|---|---|
| Every clock on the committed seed and at least one other, all four reported, no allow-fail or allow-unconstrained option | all four seeds meet every check; worst slack core 1.06 ns, fabric 0.22 ns, observation 0.94 ns, memory 1.28 ns, host 9.28 ns | yes |
| Core clock 53.76 MHz | 57.00 to 65.22 MHz (65.22 on the committed seed 3) | yes |
| Fabric clock 122.88 MHz | 126.34 to 132.24 MHz | yes |
| Observation clock 122.88 MHz | 138.97 to 156.72 MHz | yes |
| Memory clock 100 MHz | 114.72 to 122.65 MHz | yes |
| Host clock 60 MHz | 135.37 to 139.47 MHz | yes |
| Hold | no violation line from nextpnr on any seed; not an analysis of skew, see the known issues | not checked |
| Every port on its pin and I/O standard | 133 of 205 pins, banks by side and voltage, 139 pin registers in I/O logic | yes |
| Every clock crossing listed, synchronized and bounded in the routed delays | every row bounded on all four seeds | yes |
| A timing budget for each external interface, assumed figures marked | transmit lanes, observation lanes, SDRAM, host FIFO, sensor bus, slot-timed outputs, board reset, converter reference (`doc/spec/clocks.rst`) | yes |
| Full-length runs show the stated rates | four paths on back-to-back 2,048-sample symbols, 2,629,632 samples equal to the model; whole 64 MB captured at 215.04 MB/s in 0.2937 s | yes |
| Line coverage of 90% | 96.3% of 3,308 lines | yes |
| Smoke test on the synthesized netlist | passes in lockstep, 85 checks | yes |
| Four-state run shows no unknown control output after reset | 2,457 fabric cycles, none | yes |
| Bitstream packs | 1,500,140 bytes from seed 3 | yes |
| CI stages, planted faults caught | all pass; 7 caught, 2 equivalent; testbench 101 passed, 3 listed misses | yes |
| Release time | 4,752 s for `make release` on a shared machine | |

### Met

| Item | Figure | Record |
|---|---|---|
| Steady-state normalized error, fixed temperature | -63.7 dB against -40 dB (uncorrected -14.4 dB) | `runs/model-convergence.md` |
| Worst symbol while the amplifier drifts through 40 C | -40.0 dB against -35 dB | `runs/model-convergence.md` |
| Shared-exponent arithmetic against double precision | within 0.01 dB against 1 dB | `runs/model-convergence.md` |
| Same three at the tracker RTL's measured cadence | -63.7, -40.1 dB, 0.00 dB | `runs/model-convergence.md` |
| Adjacent-channel power | -40.5 dBc before, -68.5 dBc after | `runs/model-convergence.md` |
| Time to converge | 6 solves, 11.7 ms | `runs/model-convergence.md` |
| Bank protocol and merge pipeline model-checked | no error, every broken variant caught | `runs/murphi-*.md` |
| Same-address collision outcome of every SRAM wrapper | behavioral and device cells agree cycle for cycle | `runs/ooc-host.md`, `make lockstep` |
| Boundary-to-output latency | 672 fabric cycles on every burst and path, over 51 restarts at every release phase | `runs/testbench-first-full-run.md` |
| Outputs zero and enables dropped after a converter clock loss | 0.82 us worst against 2 us, resumed without host action | `runs/ooc-host.md`, testbench `clock-loss` |
| Bridge buffer occupancy | 278 of 512, derived bound 294 | `runs/testbench-first-full-run.md` |
| Expansion time | 327 core cycles against the 336 of the minimum slot | `runs/ooc-bank.md` |
| Timing budget of every external interface | transmit lanes 1,100 and 850 ps of the UI, SDRAM setup 1.95 ns and read capture 3.28 and 1.52 ns at latency 6, host outputs 0.24 ns and inputs 0.93 and 4.64 ns on the falling edge, sensor bus fast mode, slot-timed outputs within 0.30 sample of each other, board reset and converter reference, each assumed figure marked | `doc/spec/clocks.rst` |
| Registers in the I/O cells | all 139 memory and host pin registers in I/O logic on every routed seed of runs 6 to 8 and of every release, and the host's falling-edge input routes at most 5.20 ns against 6.80 ns in release 1.7 (5.63 ns at worst in earlier runs) | `runs/release-1.7.md`, `runs/pnr-full.md`, `runs/io-registers.md`, `runs/host-pins.md` |
| Whole design placed and routed, every clock and release bar met | all four seeds of release 1.7 (commit b69a00f): 54,641 of 83,640 logic cells, 38,383 flip-flops, 140 of 208 block RAMs, 97 of 156 multipliers, router1 1,699 to 1,808 s | `runs/release-1.7.md`, `runs/pnr-full.md` |
| Hold on every clock | timed from the routed SDF on all four seeds of release 1.7, worst 0.317 ns with zero skew on the global networks (0.359 ns in release 1.3) | `runs/hold-full.md`, `runs/release-1.7.md` |
| Bitstream | packs from the committed seed 3 (1,550,474 bytes, release 1.7); not loaded on a board | `runs/release-1.7.md` |
| Routed crossings and PLL settings | every crossing row bounded and the three PLLs as specified on every routed seed of release 1.7; the trigger's two rows added in release 1.1 | `runs/release-1.7.md`, `runs/release-1.1.md`, `runs/pnr-full.md` |
| Every port on its pin, bank and I/O standard | 133 of 205 pins, checked against the device database, with every registered top and bottom pin on configurable I/O logic | `fpga/check_pins.py`, `doc/interface/board.rst` |
| Top-level testbench | 160 passed, 2 listed misses (release 1.7) | `runs/release-1.7.md`, `runs/trigger-verification.md` |
| Full-length top-level runs | 320 back-to-back 2,048-sample symbols on four paths with 18 solves, 2,629,632 samples equal to the model, latency 672 fabric cycles on every burst, peak occupancy 278; generation wrap and age limit replayed at the ports (releases 1.0 and 1.1) | `runs/full-length.md`, `runs/release-1.1.md` |
| Whole trace memory | 986,895 blocks in 0.2937 s at 215.04 MB/s of probe words, no cycle lost, at the top level and on the trace unit's bench (releases 1.0 and 1.1) | `runs/full-length.md` |
| Trace capture rate | one probe word per core cycle sustained, 96.3% write efficiency when saturated | `runs/trace-verification.md` |
| Event trigger under a tenth of the trace unit's logic | 239 of 243 LUTs and 154 of 230 flip-flops with every cell it adds in the trace unit, tracker, bank, transmit bridges and subsystem, no block RAM (commit 2662fa9) | `runs/trigger-size.md` |
| Event trigger verified from its specification | review findings T1 to T7 each with its cases: trace bench 29 tests with 46 planted faults caught, 15 top-level cases with 11 planted faults caught, every event source fired once and its latch checked against the source pulse and its latency, records read back and placed on the core cycles (commit 8a0ef53) | `runs/trigger-verification.md` |
| Trace unit alone with the trigger, a third above its clocks | memory 148.26 MHz, core 154.25 MHz, host 293.51 MHz at worst over seeds 1 to 3 against 133.0, 71.7 and 80.0 MHz (commit 8ca3ac8, the same in the release 1.6 and 1.7 runs; 132.05 MHz on the memory clock at release 1.5), checked by `make trace-ooc` in the release | `runs/trace-unit-1.6.md`, `runs/release-1.6.md` |
| Sensor bus fast-mode timing through core resets | shortest clock low 72 core cycles (1.339 us) against 1.3 us over 156 resets at every cycle of a quarter, longest wind-down 2.03 us (commit 118a01a) | `runs/sensor-bus-reset.md` |
| Line coverage of `rtl/` by the top-level testbench | 97.0% of 3,766 lines against 90% (release 1.7); every line of the observation bridge (release 1.1) | `runs/release-1.7.md`, `runs/observation-coverage.md` |
| Four-state run in Icarus after reset | no unknown control output in 2,457 fabric cycles, planted unknown caught (release 1.7) | `runs/testbench-first-full-run.md`, `runs/release-1.7.md` |
| Smoke test on the synthesized netlist | 86 checks in lockstep with the RTL, planted difference caught (release 1.7) | `runs/testbench-first-full-run.md`, `runs/release-1.7.md` |
| Planted faults | 9 caught, 2 equivalent, 1 retired (release 1.7) | `runs/release-1.7.md`, `tests/faults/table.csv` |
| CI on a fresh clone | 2,385 s on an otherwise idle machine on which unchanged stages run 1.8 to 1.9 times as long (commit e44b666, release 1.7), over the 20-minute aim; 1,198 s on an otherwise idle machine (commit 3bb667f, release 1.6), inside the aim; 1,274 s at 6c2e413 (release 1.5); 1,640 s at 2e34102 beside the release run; 1,361 s on an otherwise idle machine (commit 2a98def, release 1.4); 453 s on a new machine at commit 41574ed, before the planted observation faults, the equivalence suite and the reset check | `runs/flow-ci.md` |
| Each unit alone, a third above its clock | see the table below | `runs/ooc-*.md` |

| Unit | Clock (target) | Achieved | Record |
|---|---|---|---|
| Coefficient bank, interpolator, expander (release 1.7) | core (71.7 MHz) | 81.75 MHz at worst over seeds 1 and 2 | `runs/ooc-bank.md` |
| Gain-table actuator | core (71.7 MHz) | 83.5 MHz | `runs/ooc-actuator.md` |
| Transmit path (bridge, port, burst control), kept flag cells (commit 6a4377d) | fabric (163.8 MHz), core | 179.2 MHz, 183.9 MHz | `runs/kept-selects.md` |
| Observation port (commit 1e57a99), bridge | observation (163.8 MHz) | 217.5 MHz, 194 MHz | `runs/closure-1.3.md`, `runs/ooc-ports.md` |
| Slot scheduler | core (71.7 MHz) | 126.3 MHz | `runs/ooc-ports.md` |
| Host bridge and register bus | host (80 MHz), core | 207.9 MHz, 212.4 MHz | `runs/ooc-host.md` |
| Clock monitor | memory (133.3 MHz) | 335.4 MHz | `runs/ooc-host.md` |
| Trace unit and memory controller, with the trigger (commit 8ca3ac8, seeds 1 to 3) | memory (133 MHz), core, host | 148.3, 154.3, 293.5 MHz at worst | `runs/trace-unit-1.6.md` |
| Tracker, whole (commit 9ed465e) | core (71.7 MHz) | 85.0 MHz | `runs/ooc-tracker.md`, run 7 |
| Tracker, each part alone | core (71.7 MHz) | block 110, solve 104, merge 99, capture 165 MHz | `runs/ooc-tracker.md` |

The other unit figures predate the changes that registered the collision
flags and the trace staging write, and every other unit figure predates the reset
exchange of release 1.4. Those changes were timed on the full design only.
The host bridge alone gives 188.2 MHz after the trace frame and target input
changes of release 1.4 (`runs/ooc-host.md`), and the trace unit is timed at
its release 1.6 RTL.

### Open

- **Trigger size by difference, LUTs.** The trace unit measured alone at
  8ca3ac8 is 2,689 LUTs and 2,501 flip-flops, so the trigger's total by
  difference from the unit of e57227c is 268 of 243 LUTs, a miss, and 221 of
  230 flip-flops, met (`make trigger-size`, listed in
  `tests/known_misses.txt`). It was 337 at release 1.5 and 291 at release
  1.3. The attempts that missed the LUT limit: twelve equivalent forms of the
  trigger's logic in release 1.1, one reset exchange shared by the trace
  unit's three core and memory crossings in release 1.5, 639 combinations of
  eleven equivalent rewrites of the trigger's own logic, and in release 1.6
  the controller's activate row copy, LUT compares against constants and one
  qualifier gate in the trigger, 337 to 268 LUTs with mapping moves. The figure charges all of
  the unit's growth since e57227c to the trigger, including the status
  copies' clear on a memory reset (about 23 LUTs) and the reset exchanges
  (about 11) that the specification requires. With the trigger stubbed out of
  the same sources it is 183 LUTs and 153 flip-flops
  (`runs/trace-unit-1.6.md`).

### Known issues

- CI misses its 20-minute aim: a fresh clone of e44b666 took 2,385 s on an
  idle machine at 2.0 GHz, on which the planted-fault stage takes 1,502 s and
  the unit suites 882 s. The same stages took 1,198 s at 3bb667f on the
  machine of release 1.6, 2 s inside the aim, and 1,274 s at 6c2e413
  (`runs/flow-ci.md`). The planted faults rerun the whole top-level list for
  each RTL fault.
- Two top-level cases fail and are listed with their reasons in
  `tests/known_misses.txt`, with two hold probes of the flow checks. They are
  model-checker counterexamples that no subsystem case can reach, and every
  top-level case asserts that their preconditions never occur.
- Hold is timed from the routed SDF by `scripts/check_hold.py`, because
  nextpnr's own analysis gives the global networks, which carry every
  sequential clock here, no insertion delay, relates no two PLL outputs and
  gets the sign of a clock taken through logic wrong (`runs/hold-probe.md`).
  The device data give no skew for a global network either, so the check
  takes it as zero, and its worst slack (0.317 ns on the core clock) is the
  skew that the design tolerates rather than a proven margin. On-chip
  variation is not modelled, each SDF column being one corner for the whole
  device. Paths between clocks are counted, not timed, because every one of
  them passes a synchronizer, and the falling-edge host input registers are
  timed as rising-edge ones, which is pessimistic (`runs/hold-full.md`).
- nextpnr times no path on the 245.76 MHz edge clocks, nor from or to the
  pins. The gearboxes and I/O registers rest on the device's fixed I/O
  structure, and the interface timing on the budgets in `doc/spec/clocks.rst`.
  The fabric paths into the gearboxes' data pins are timed endpoints of the
  fabric and observation clocks.
- The host outputs keep 0.24 ns at the USB FIFO, on an assumed global clock
  insertion of at most 3.0 ns that no tool of ours reports, and every board
  and part figure of the budgets is assumed.
- nextpnr takes the falling-edge host input registers for rising-edge ones, so
  it allows their routes to the retiming registers a whole cycle;
  `scripts/check_host_pins.py` holds them to the half cycle instead.
- The host bridge writes one byte per three host cycles (20 MB/s), because a
  write strobe's outcome reaches it three cycles later through the pin
  registers. Reads still run at one byte per cycle. A history readout takes
  about 417 us, so the testbench waits for a quiet tracker before reading one.
- The host write strobe sits on B20 at the top right, away from the other FIFO
  pins at the bottom, because T3, the last pin of bank 8, cannot hold an I/O
  register. The budget's 0.5 ns of board flight applies to it too.
- The routed crossing check needs the synthesized netlist beside the report,
  because synthesis drops or merges the names of many reset nets and nextpnr
  names only one launch clock per net. Rows whose names are dropped are found
  at the synchronizers named in their Meaning column, PLL lock rows in the
  netlist only, and arcs from pins and PLL outputs are not timed. A path
  through logic fed by several clocks is bounded by its slowest entry. It
  cannot see clock insertion delay, corners or metastability
  (`runs/pnr-first-full.md`).
- Router1 takes 28 to 30 minutes per seed of release 1.7 on this machine (18
  to 21 of release 1.6 and 17 to 24 of release 1.4 on others), because
  `fpga/multiplier_floorplan.py` fixes every multiplier to a site before
  placement (`runs/route-time-1.3.md`). The floorplan names its units by
  their multipliers' cell names, so a renamed unit or a new multiplier stops
  the route with an error until the table is brought up to date. Only the
  multipliers are fixed, and a later netlist can still find a slow
  placement of its logic. Router2 does not converge on the full design
  (`doc/floorplan.rst`).
- The closest margin of release 1.7 against its bar is the observation
  clock's 1.27 ns on seed 4 (1.34 ns on seed 1, 1 ns bar). On both seeds the
  path starts at the observation window's block copy, which the placer put
  26 to 29 rows from the window crossing that it holds, so the copy is not
  beside its users there. The fabric clock keeps 1.08 ns at worst against
  0.5 ns, from a transmit bridge's read pointer into its empty flag, and the
  memory clock 2.03 ns (`runs/release-1.7.md`). Release 1.6 had 1.49 ns on
  the memory clock and 1.54 ns on the observation clock, release 1.4 0.87 ns
  on the fabric clock and release 1.5 0.49 ns on the memory clock.
- nextpnr's estimate after placement was 10 to 33% below the routed figure on
  every clock of run 3, so post-placement figures do not predict this
  design's routed timing.
- The committed seed (3) was chosen during run 4 and kept for every
  release; a later netlist may need another seed. The core clock keeps at
  least 3.60 ns on release 1.7 (3.44 ns on release 1.6, 4.25 ns on release
  1.4, 1.96 ns on release 1.2), but a route of the
  release 1.2 netlist without the memory path change gave 0.58 ns on an
  actuator's table read through a distant multiplier, so its margin rests on
  placement.
- The trigger's size passed by 4 LUTs (239 of 243) in release 1.1 and is over
  the limit by difference in release 1.2 (257), release 1.3 (291) and release
  1.4 (332), and the first two margins are within the synthesis flow's own
  variation: one changed constant elsewhere in the trace unit moves
  it by 47 LUTs, and twelve equivalent forms of the trigger gave 223 to 247
  LUTs in the trace unit. The tracker's and bank's shares were counted from
  their netlists' new cones, because synthesizing them alone gave fewer LUTs
  after the change (`runs/trigger-size.md`).
- Of the trigger's 18 events, 7 are provoked at the top level. Events 1 to 5,
  8, 10 and 14 to 17 never pulse in a run we can afford or in normal
  operation, so their source signals are forced for the planted cycles, and
  each also fires at the trace bench. A forced bank event shows the mapping
  from the bank's counter events only for events 9, 11, 12 and 13, and a case
  keeps its forces to its end, which hides real pulses of those sources in it
  (`runs/trigger-verification.md`).
- Not exercised for the trigger: an overflow in the latch cycle, a
  post-trigger end and a stop ending the same block, and an arm held until a
  drain ends. A ring capture that an overflow ends is treated as lost, and
  the trace bench's planted faults are not part of CI.
- The memory controller's and the trigger's changes of release 1.6 (the
  activate row copy, the idle accept, the qualifier gate) are not covered by
  the trace unit's equivalence proof, whose two sides read the same
  controller and trigger files. They rest on the trace bench, its planted
  faults and the top-level testbench (`runs/trace-unit-1.6.md`).
- Two registers of the trigger path have no reset: the slot and post-trigger
  counter, cleared whenever no capture runs, and the tracker's event register,
  cleared in every low phase.
- The tracker monitor of the testbench takes the order of a solve copy and a
  clear of one set from the probes instead of predicting it. The
  specification gives that order (clear first), and the bank discards the
  write-back in either order (`runs/testbench-host-timing.md`).
- The load cases that aim a host load into a merge can only choose between
  the schedule's two slot types, and only the 60-unit slot puts an expansion
  inside the merge. They fail, rather than pass, if a change leaves no such
  slot.
- The trace staging write buffer predicts from its word count the cycle in
  which a word arrives at an empty buffer and skips its read then, so a fault
  that lands in exactly that cycle is not flagged in 0x06
  (`runs/trace-collision.md`).
- The SDRAM controller registers the bank compare of a continued write burst
  beside its row compare, which is exact because the burst bank and the
  request address hold still in the cycle before the decision. No bench
  continues a burst into another bank with the same row open, so that case
  rests on this reasoning (`runs/trace-collision.md`).
- After a trace command, 0x01 bits 0 to 4 and 0x02 still follow every status
  copy, including copies sent before the memory side took the command. Only
  the idle bit (0x01 bit 5) and the unit's own decisions wait for a current
  copy (`doc/spec/trace.rst`, section "Commands and status"). The stale
  trigger arm and readback variants are tested on the trace bench only, and no
  test resets one domain in the cycle that a command is taken
  (`runs/trace-arm.md`).
- The board reset releases the sensor bus lines once the core's write block
  has been taken, within 180 ns, and can shorten the bus phase it lands in. The core reset winds them down instead, counting core
  cycles, which can run off frequency while the core PLL is unlocked
  (`runs/sensor-bus-reset.md`).
- The sensor bus clock-low timeout (25.01 ms) rests on assumed bus figures. It
  measures one unbroken stretch rather than a total over the transfer, and its
  timer stays at zero while the core reset is held. A sensor that gives up in
  the 9.5 us between its own limit and ours is taken as ending a stretch, so
  the master reads on and can store a wrong code as valid. A sensor that lets
  go of the clock within about 100 ns of the timeout sees the data line change
  inside its setup time, which no bench tests. `dpd_subsystem` does not pass
  the timeout parameter through, so each top-level timeout case simulates
  26 ms and takes 89 to 172 s of the testbench stage on a loaded machine
  (`runs/defect-verification.md`).
- A fabric reset ends the running slot early at the restart's preparation
  slot, so the bank sees one slot below the minimum and abandons that
  expansion. The preparation slot has no symbol, so nothing is captured from
  it.
- The observation `CAPTURE` window count saturates at 65,535, which no
  testbench run reaches.
- The device wrapper of each of the 29 `sram_1r1w` cells spends LUTs and
  flip-flops on the same-address bypass, about 980 LUTs and 1,110 flip-flops
  in all by cell name in the synthesized netlist of commit b8966ae.
- The bank takes 16,480 LUTs against an estimate of 4,500, most of them in the
  exact forward-difference accumulators and the per-set state.
- The five observation lane delays move together, which assumes the data
  lanes match the frame lane on the board.
- The 25 MHz board oscillator and every SDRAM and board timing figure are
  assumptions, marked as such in the specification.
- Only the nearest set of a blend is written back, so the model's error peaks
  where the temperature axis crosses a grid step (the drift run's worst symbol).
- `late_expansion` also pulses for a disabled path whose tables fell behind.
- While the core clock stays stopped, every host access ends with the
  timed-out status after 17 us.
- The Murphi models are cut down: one set of two words in the bank model, two
  sets of three entries in the pipeline model, progress checked by an
  invariant at depth 18, and run times near the 300 s limit on a loaded
  machine (`runs/murphi-*.md`).
- Planted faults 4 and 8 change only parameter defaults that every instance
  overrides, so they elaborate to identical netlists and are recorded as
  equivalent (`tests/faults/table.csv`).
- The reset exchange of the crossing modules can take a stale `seen` as the
  answer to a second reset of one side when three reset pulses shorter than a
  cycle arrive at that side's reset input, and the far side then takes a word
  or pointer that was never sent (`doc/design_review.rst`, row X1). Every
  domain reset of the subsystem is a synchronizer output at least one cycle
  long, so no subsystem case reaches it. A four-phase exchange would remove
  it, and the exchange has no Murphi model.
- A far reset reaches the scheduler, the observation window's overflow count
  and the memory collision count through synchronizers of single bits, and
  each can see one cycle of a mixed value when two of them resolve in
  different cycles: one extra unit start in the scheduler before a fabric
  reset clears it, one overflow counted around a core reset, and one read of
  0x0006 giving a count that never occurred at a memory reset. No test
  provokes them.
- `make resets` holds a block net at its active value and propagates
  constants through multiplexers, comparisons and AND, OR and NOT logic, so a
  block hidden behind arithmetic or a register is taken as no block. It
  checks that only the sequence's clock asserts a sequenced reset. It does
  not check the order of block and clear, which only the sequence's unit
  testbench asserts, nor logic that reaches a pin without a register
  (`amplifier_enable`), pins sampled as data or the release of a reset, and
  it reads the device-cell netlist only (`doc/spec/clocks.rst`, section
  "Reset crossing check").
- `make resets` checks that the registers of `scripts/kept_handoffs.csv`
  (the bank's history clear send stages and write-back stage C) are kept by
  the core reset and held by its block. The list names the hand-offs found by
  reading the core units for a sender that lets its record go before the
  receiver has taken the transfer. No rule finds such a hand-off by itself: a
  structural search for registers that the core reset clears between two
  kept registers gave 460 groups, nearly all of them datapath stages whose
  loss a reset is meant to cause. The other domains' resets lose transfers in
  flight by their specifications (trace capture ended, bursts dropped,
  windows cut short).
- The `reset-among-history-clears` sweeps keep the tracker disabled, so only
  the reported case checks that a merge after the reset follows its set's
  clear. The reported case cannot put the block below offset 10 of the
  clear train, which the sweeps cover with trains of four sets, and only
  entries 0 and 151 of each history are read (`runs/reset-among-history-clears.md`).
  The tracker bench sweeps a merge's last write over edges -1 to +2 and a
  clear's over -3 to +3.
- The Murphi model of the merge pipeline queues a clear request before its
  pipeline moves on, so it never reaches a merge that ends while the request
  waits, which the RTL's 256-cycle scan does. The tracker bench covers that
  case, and the model keeps the release rule of release 1.6.
- A domain clock that stops with a reset condition up keeps its reset
  released, writing nothing, until it runs again and takes its block, so the
  domain's far sides see the reset only after the restart (design review S2).
  A host access in flight to a core whose clock stops ends with status 6 at
  the answer limit, 17 us later, whether or not the core PLL still shows lock.
- While the memory clock itself is stopped, the reset sequences stand still,
  and no domain reset asserts, from the board reset pin either, until it
  runs again. The monitor's reset, which the pin and the memory PLL's lock
  assert directly, still stops the amplifier enables at once.
- The sequences' power-on reset rests on the initial values that the device
  loads into the `power_on` cell's flip-flops at configuration. A chip build
  needs a power-on reset cell in its place, which the behavioral model only
  stands in for. Before the memory PLL first locks, every domain reset but
  the monitor's is held, so the host link answers only after that lock.
- A glitch of the memory PLL's lock shorter than two memory cycles can pass
  the memory reset's condition synchronizer unseen, so the memory reset may
  stay released through it. The monitor's reset takes every such glitch, and
  the core, fabric and observation resets then follow after their blocks
  (`runs/reset-sequence-1.6.md`).
- A far reset stops a crossing port two to three of its own cycles after the
  reset asserts, and a word taken in those cycles is dropped. A restart after
  a one-sided reset takes two round trips of the exchange, up to about 25
  cycles of the faster side.
- A restart after a stop waits until 26 units after the stop boundary, which
  assumes the shortest slot before the stop, so a restart after a longer slot
  waits more than it needs to. During that wait `RUN` reads 1 and `STATUS` bit
  0 reads 0.
- The case `observation-status` still accepts a status read from before an
  observation reset for up to 150 ns after its release. The case
  `observation-reset-release-read` covers that release instead.
- The 64-entry window crossing FIFO is built from flip-flops, and the
  observation bridge grew from 1,238 to 2,339 LUT4s and from 1,526 to 2,778
  flip-flops alone (`runs/observation-windows.md`). It holds 44 entries at
  worst, so no top-level case fills it, and the flag that a lost sample puts
  on the next one is exercised only by the tracker's unit bench and by
  reasoning. A window that loses its last samples with no window after it is
  given up only at the capture time-out, 32,767 core cycles later.
- `request_handshake` repeats `toggle_handshake`'s reset and toggle
  synchronizers, so that the existing crossings keep their netlist names, and
  no unit bench drives it alone.
- Some rules of the testbench's tracker monitor were never provoked: a start
  sent before the previous outcome, an outcome with no start waiting and a
  start that opens a window while an older one is still arriving. The start
  forced in the first cycle after a reset relies on Verilator's force of a
  register, and `observation-capture` expects exactly one ignored start to
  belong to the capture that the second host load discards, which holds for
  its timing (`runs/window-identity-tests.md`).
- The trace unit's planted staging collision and the testbench's planted
  window faults force or edit internal names and lines, so a rename makes
  them fail rather than pass. Row 3 of the planted-fault table is retired
  because the counter it changed was removed, and no row was drawn for it.
- The kept cells rest on read_slang's `--blackboxed-module` and on reading
  `cells/ecp5/kept_select.sv` and `rtl/ports/pointer_match.sv` once more on
  their own (`fpga/kept.mk`). `scripts/check_kept.py` checks the 40 bridge
  selects by name only, so a kept select added elsewhere is not checked, and
  nothing checks that `pointer_match` stays in its own cones. The flow cases
  of the check synthesize with a copy of the kept read in
  `scripts/test_checks.py`, not the Makefile's (`runs/kept-selects.md`).
- The equivalence proofs compare every shared internal signal as well as the
  outputs, because the outputs-only proof of the observation port was not
  decided in 600 s, so a rename of a shared signal drops it from the compare.
  The storage cells are cut out of the proofs, the device form of
  `kept_select` is covered by the cell lockstep only, and flip-flops without
  a reset are proved from a zero start (`runs/equivalence-1.3.md`).
- The observation port's alignment sequence still has cones of eight LUT
  levels from the delay tap count, local to the port, and these were the
  observation clock's worst path on seed 1 of 47a9078 (2.07 ns).

