# Release 1.1

Release 1.1 is commit 997b36c. It adds the event trigger and
the hold check of `runs/hold-full.md` to release 1.0. We ran it from a fresh
clone of that commit, with an empty build folder inside the clone and an
empty HOME, as for release 1.0:

```
git clone <repository> release-1.1b && cd release-1.1b
env -i HOME=<empty> PATH=<system> make release
```

The run started at 21:33:34 UTC on the 15-core, 48 GiB machine and ended
13,464 s later. A second release run of commit 20cde89, the same RTL without
the hold check, routed beside it from 20:45 UTC, so the load average was
about 11 while both ran.

## Stages

| Stage | Result | Time (s) |
|---|---|---|
| clean-checkout | pass, nothing changed or added | 0 |
| flow-test | pass, 118 passed and the 2 listed hold probes | 19 |
| lint | pass | 12 |
| model-test | pass | 13 |
| unit-tests | pass, 8 suites | 301 |
| tb-test | pass, 127 passed and 3 listed misses | 143 |
| lockstep | pass, planted output difference caught | 130 |
| synth | pass | 267 |
| synth-behavioral | pass | 251 |
| pack | pass | 11 |
| full | pass on all four seeds, hold included, bitstream packed | 12,580 |
| full-length | pass, 12 top-level cases and 2 trace cases | 559 |
| coverage | pass, 97.0% of 3,420 lines | 115 |
| netlist-smoke | pass, 85 checks in lockstep, planted difference caught | 1,053 |
| four-state | pass, 2,457 fabric cycles with no unknown control output, planted unknown caught | 10 |
| faults | pass, 10 caught and 2 equivalent | 606 |
| total | 16 passed, 0 failed | 13,464 |

## Place and route

Synthesis key `625385213c161753`, route key `64246a115a5c917f`, the netlist
of the first release 1.1 run (commit fa74058). Every seed uses 51,747 of
83,640 logic cells, 36,688 flip-flops, 140 of 208 block RAMs, 97 of 156
multipliers, 108 I/O cells, 3 PLLs and 8 global buffers (release 1.0: 51,384
cells and 36,536 flip-flops).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clock` | 53.76 | 62.34 | 65.84 | 62.63 | 65.42 |
| `fabric_clock` | 122.88 | 140.55 | 124.58 | 128.87 | 123.96 |
| `observation_clock` | 122.88 | 155.47 | 147.17 | 145.88 | 147.71 |
| `memory_clock` | 100.00 | 120.21 | 113.82 | 118.60 | 115.79 |
| `host_clock` | 60.00 | 146.11 | 149.03 | 141.34 | 149.30 |
| `converter_reference` | 122.88 | 544.96 | 591.72 | 594.88 | 593.82 |
| Router1 time (s) | | 2,152 | 11,741 | 3,888 | 2,196 |

Every seed passed every check of `scripts/check_route.sh`: the flow settings
(no `--timing-allow-fail`, no `--lpf-allow-unconstrained`), setup timing,
hold from the routed SDF, every crossing row bounded, the trigger's two new
rows included, utilization, the three PLLs as specified, all 139 pin
registers in I/O logic, and the host's falling-edge input routes against
6.80 ns.

```
slack (ns)                      seed 1    seed 2    seed 3    seed 4
converter_reference               6.30      6.45      6.46      6.45
core_clock                        2.56      3.41      2.63      3.32
fabric_clock                      1.02      0.11      0.38      0.07
host_clock                        9.82      9.96      9.59      9.97
memory_clock                      1.68      1.21      1.57      1.36
observation_clock                 1.71      1.34      1.28      1.37

hold slack (ns)                 seed 1    seed 2    seed 3    seed 4
converter_reference              0.363     0.469     0.469     0.407
core_clock                       0.317     0.359     0.317     0.359
fabric_clock                     0.359     0.359     0.359     0.359
host_clock                       0.359     0.359     0.359     0.359
memory_clock                     0.359     0.359     0.359     0.359
observation_clock                0.359     0.359     0.359     0.359
full met on the committed seed 3 and on seeds 1, 2, 4
ecppack --compress build/pnr/route-64246a115a5c917f/seed-3/top.config build/pnr/route-64246a115a5c917f/top.bit
```

The trigger's two crossing rows, as `scripts/check_crossings.py` reports
them against their 37.20 ns bound:

| Row | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `bridge.collision_toggle`, spread (ns) | 0.65 | 0.58 | 0.26 | 0.95 |
| `trigger.collision_reset_n`, spread (ns) | 0.42 | 0.35 | 0.15 | 0.11 |

The host's falling-edge input routes were 4.86, 4.88, 5.26 and 4.64 ns on
seeds 1 to 4, against 6.80 ns. The crossing check left 49 arcs from pins and
PLL outputs to the I/O budgets, as in release 1.0.

The bitstream from seed 3 is 1,507,077 bytes (SHA-256 `3f47485c...bad7e410`).
It has not been loaded on a board. The placement of seed 3 is
`runs/release-1.1.png`, and `doc/floorplan.rst` reads it.

## Hold

`scripts/check_route.sh` wrote each seed's SDF from its routed netlist and
timed hold with `scripts/check_hold.py` (`runs/hold-full.md`). Every seed
met hold on every clock. The endpoints were the same on all four seeds
(core 82,980, fabric 4,639, observation 3,104, memory 2,573, host 813,
converter reference 10), and 1,001 endpoints reached from another clock were
counted, not timed. The worst slack, 0.317 ns on seeds 1 and 3, is a tap
index register of an actuator into a gain table's port B address. Every
other clock's worst is a flip-flop into the `M` input of its neighbour
(0.359 ns). These figures take the global networks' skew as zero, because
the device data give none.

## Reproducibility

The routes of this run equal, byte for byte in their configurations, those of
the run at 20cde89 on all four seeds and those of the first run (fa74058) on
seeds 1, 3 and 4. Router1 times differ with the machine's load:

| Run | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| First run | fa74058 | 2,210 | stopped at 6,496 | 4,227 | 2,311 |
| Second run | 20cde89 | 2,031 | 11,737 | 3,687 | 2,137 |
| Release | 997b36c | 2,152 | 11,741 | 3,888 | 2,196 |

## Full-length runs

The figures equal those of release 1.0: 2,629,632 samples of
`full-length-paths` in 321 bursts equal to the model, 18 write-backs
compared, latency 672 fabric cycles on every burst, peak occupancy 278, and
the whole memory captured (986,895 blocks, 67,108,864 bytes) in 0.2937 s at
215.04 MB/s of probe words and 228.48 MB/s written. The generation-wrap and
age-limit replays pass. The top level ran at 23,700 to 38,400 core cycles
per second beside the routes.

## Second run

The second run, a fresh clone of commit 20cde89 with an empty build folder,
was started at 20:45 UTC, before the hold check was merged. It
passed all 16 stages in 13,157 s, with every seed meeting every check of
that commit (the same checks without hold) and the same bitstream, byte for
byte. Seed 2's route alone took 11,737 s of it.

## First run

The first release 1.1 run (commit fa74058, 18:23 UTC) passed every stage but
`full`. Seeds 1, 3 and 4 met every check, and seed 2 was still routing, at
43,017 overused wires after 6,496 s, when the run was stopped. Its three
finished configurations equal those above.

## Not checked or not met

- The global networks have no skew in the device data, so the hold figures
  take it as zero, and their worst slack is the skew that the design
  tolerates. Paths between clocks are counted, not timed (`runs/hold-full.md`).
- nextpnr times neither the 245.76 MHz edge clocks nor any arc from or to a
  pin. Those rest on the budgets of "Clocks, resets and crossings", whose
  board and part figures are assumed.
- The fabric clock passes with 0.38 ns on the committed seed and 0.07 ns on
  seed 4 (README, Open).
- The three listed testbench misses and the two listed hold probes stay as
  given in `tests/known_misses.txt`.
