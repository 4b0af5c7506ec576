# Release 1.3

Release 1.3 is commit da73bed. It adds three closure changes to release 1.2
(`runs/closure-1.3.md`), each proved equal to its previous form
(`runs/equivalence-1.3.md`):

- the bridge flags are built from kept compares and selects;
- the observation port's word match and window check are registered;
- the trace unit's staging counts are selected after their adders.

It also adds the multiplier floorplan, which fixes each unit's multipliers to
a run of sites before placement (`runs/route-time-1.3.md`). Its RTL is that of
commit 1e57a99. We ran `make release` from a fresh clone of that commit, with
an empty build folder inside the clone and an empty HOME:

```
git clone <repository> release-1.3d && cd release-1.3d
env -i HOME=<empty> PATH=<system> make release
```

The run started at 20:28:34 UTC on the 15-core, 48 GiB machine, at a load
average of 2.8, and ended 3,359 s later. In its first six minutes it shared
the machine with the planted-fault stage of an earlier release run, which we
stopped. It ran beside one out-of-context route of the trace unit from 21:03.

## Stages

| Stage | Result | Time (s) |
|---|---|---|
| clean-checkout | pass | 0 |
| flow-test | pass, 135 passed and the 2 listed hold probes | 95 |
| lint | pass | 11 |
| model-test | pass | 13 |
| unit-tests | pass, 9 suites with the equivalence proofs | 405 |
| tb-test | pass, 149 passed and 2 listed misses | 260 |
| lockstep | pass, planted output difference caught | 138 |
| tb-planted | pass, 4 planted observation window faults caught | 105 |
| synth | pass | 362 |
| synth-behavioral | pass | 340 |
| pack | pass, copy check and kept select check (40 of 40) passed | 14 |
| faults | pass, 9 caught, 2 equivalent, 1 retired | 810 |
| full | pass on all four seeds, every check | 2,173 |
| full-length | pass, 12 top-level cases and 2 trace cases | 569 |
| coverage | pass, 96.9% of 3,531 lines | 133 |
| netlist-smoke | pass, 86 checks in lockstep, planted difference caught | 1,306 |
| four-state | pass, 2,457 fabric cycles with no unknown control output, planted unknown caught | 11 |
| total | 17 passed, 0 failed | 3,359 |

The full-length figures equal those of release 1.2:

- `full-length-paths`: 2,629,632 samples in 321 bursts equal to the model,
  18 write-backs compared, latency 672 fabric cycles on every burst, peak
  occupancy 278.
- Trace capture: the whole memory (986,895 blocks, 67,108,864 bytes) in
  0.2937 s at 215.04 MB/s of probe words.

## Place and route

Synthesis key `378b973bd43a3b2a`, the same netlist as 1e57a99; route key
`887bf042a418cf8a`. Synthesis gives 50,959 LUTs, with each carry cell counted
as two, and 38,164 flip-flops. Each seed uses 53,017 of 83,640 logic cells,
38,015 flip-flops, 140 of 208 block RAMs and 97 of 156 multipliers. The route
of each seed repeats, arc for arc, the trial routes of
`runs/route-time-1.3.md`.

Setup slack (ns) from `make full`:

```
slack (ns)                      seed 1    seed 2    seed 3    seed 4
converter_reference               6.67      6.02      6.44      6.16
core_clock                        4.39      4.64      3.84      4.04
fabric_clock                      1.28      1.55      0.95      1.87
host_clock                        9.72      9.17      9.17      9.52
memory_clock                      1.77      1.88      1.78      1.91
observation_clock                 1.73      1.87      1.10      1.01
```

Hold slack (ns) from the routed SDF:

```
hold slack (ns)                 seed 1    seed 2    seed 3    seed 4
converter_reference              0.469     0.469     0.469     0.469
core_clock                       0.359     0.359     0.359     0.359
fabric_clock                     0.359     0.359     0.359     0.359
host_clock                       0.359     0.359     0.359     0.359
memory_clock                     0.359     0.359     0.359     0.359
observation_clock                0.361     0.359     0.359     0.359
full met on the committed seed 3 and on seeds 1, 2, 4
```

Every check passes on every seed: flow (with the floorplan report, 97 of 97
multipliers fixed), timing, crossings, utilization, PLL, I/O registers, host
pins and hold. The bitstream packs from seed 3: 1,527,117 bytes. The
placement picture of seed 3 is `runs/route-time-1.3.png`.

| Bar | Figure | Met |
|---|---|---|
| All four seeds meet every clock with hold | all four | yes |
| Fabric clock at least 0.5 ns on each seed | 0.95 ns at worst (seed 3) | yes |
| Every other clock at least 1 ns on each seed | observation 1.01 ns (seed 4) and 1.10 ns (seed 3), memory 1.77 ns, core 3.84 ns, host 9.17 ns at worst | yes |

| Clock slack (ns), worst of four seeds | Release 1.2 (2b6fef9) | Release 1.3 (da73bed) |
|---|---|---|
| core | 1.96 | 3.84 |
| fabric | -0.09 | 0.95 |
| observation | 0.81 | 1.01 |
| memory | 1.14 | 1.77 |
| host | 8.78 | 9.17 |

## Routing time

| Seed | Router1, release 1.2 | Router1, 1e57a99 without floorplan | Router1, release 1.3 |
|---|---|---|---|
| 1 | 1,359 s | over 9,710 s | 899 s |
| 2 | 5,524 s | 1,180 s | 1,078 s |
| 3 | 4,540 s | over 9,892 s | 1,307 s |
| 4 | 6,596 s | over 9,855 s | 1,167 s |

The `full` stage took 2,173 s, and `make release` 3,359 s, where it took
8,421 s for release 1.2.

## Trigger size

We measured the trace unit alone again at da73bed, the same way as before
(`make -C rtl/trace/tests ooc`). It gives 2,712 LUTs and 2,451 flip-flops, as
at 1e57a99: 275 LUTs and 143 flip-flops above the e57227c baseline. With the
release 1.1 shares of the other units (16 LUTs, 28 flip-flops), the trigger
by difference is 291 of 243 LUTs and 171 of 230 flip-flops. The LUT limit is
missed. The trigger module itself is unchanged at 103 LUTs, and the 52 LUTs
added since release 1.1 are the trace fixes of release 1.2 (18) and the
staging count selects (34). The same route meets 144.05 MHz on the memory
clock, 154.80 MHz on the core clock and 333.33 MHz on the host clock.

## Failed or unchecked

- The trigger's LUT count by difference is over its limit, as above.
- The bitstream was not loaded on a board.

## The earlier run of 1e57a99

A first `make release` of 1e57a99, without the floorplan, started at 15:15:40
UTC on 2026-12-23 at a load average of 2.1. It passed every stage but `full`
and `faults`. Seed 2 met every check, with fabric 1.25 ns, observation
2.65 ns, memory 2.55 ns, core 2.63 ns, host 9.64 ns and hold 0.317 ns on the
core clock, and routed in 1,419 s. Seeds 1, 3 and 4 were still in router1
after about 9,700 s when that run was stopped. A second run of the same
commit at 18:37 repeated the routes arc for arc, and it was stopped once the
floorplan's trial routes had passed.
