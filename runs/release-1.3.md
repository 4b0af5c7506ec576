# Release 1.3 run of commit 1e57a99

Commit 1e57a99 adds the three closure changes of `runs/closure-1.3.md` to
release 1.2: the bridge flags built from kept compares and selects, the
observation port's registered word match and window check, and the trace
unit's staging counts selected after their adders, each proved equal to its
previous form (`runs/equivalence-1.3.md`). We ran `make release` from a fresh
clone of that commit, with an empty build folder inside the clone and an
empty HOME:

```
git clone <repository> release-1.3b && cd release-1.3b
env -i HOME=<empty> PATH=<system> make release
```

The run started at 15:15:40 UTC on the 15-core, 48 GiB machine at a load
average of 2.1. The route of commit 47a9078 shared the machine until 15:30,
and a CI run of a fresh clone shared it from 17:05 for 19 minutes. The run had
not finished when these records were committed: seed 2 was routed and
checked, and seeds 1, 3 and 4 were still in router1 after 6,900 to 7,100 s.
This is therefore not a complete release, and release 1.2 (2b6fef9) stays the
last one.

## Stages

Every stage except `full` and `faults` (which runs after `full`) finished:

| Stage | Result | Time (s) |
|---|---|---|
| clean-checkout | pass | 0 |
| flow-test | pass, 131 passed and the 2 listed hold probes | 83 |
| lint | pass | 15 |
| model-test | pass | 11 |
| unit-tests | pass, 9 suites with the equivalence proofs | 306 |
| tb-test | pass, 149 passed and 2 listed misses | 170 |
| lockstep | pass, planted output difference caught | 131 |
| tb-planted | pass, 4 planted observation window faults caught | 99 |
| synth | pass | 276 |
| synth-behavioral | pass | 261 |
| pack | pass, copy check and kept select check (40 of 40) passed | 14 |
| full | not finished, seed 2 passes every check (below) | |
| faults | not run, it follows `full` | |
| full-length | pass, 12 top-level cases and 2 trace cases | 543 |
| coverage | pass, 96.9% of 3,531 lines | 133 |
| netlist-smoke | pass, 86 checks in lockstep, planted difference caught | 1,507 |
| four-state | pass, planted unknown caught | 7 |

The full-length figures equal those of release 1.2: 2,629,632 samples of
`full-length-paths` in 321 bursts equal to the model, 18 write-backs compared,
latency 672 fabric cycles on every burst, peak occupancy 278, and the whole
memory captured (986,895 blocks, 67,108,864 bytes) in 0.2937 s at 215.04 MB/s
of probe words.

## Seed 2

Synthesis key `378b973bd43a3b2a`, route key `52220992b3f9b97a`. Synthesis
gives 50,959 LUTs with each carry cell counted as two (51,290 at 2b6fef9) and
38,164 flip-flops. Seed 2 uses 53,017 of 83,640 logic cells, 38,015
flip-flops, 140 of 208 block RAMs and 97 of 156 multipliers. Router1 took
1,419 s. We ran `scripts/check_route.sh` on a copy of the seed's folder,
because the `full` stage checks the seeds only when all four have routed.
Every check passed (flow, timing, crossings, utilization, PLL, I/O registers,
host pins, hold):

```
clock                                           target  constraint  achieved   slack  verdict
$glbnet$converter_reference$TRELLIS_IO_IN       122.88      122.88    585.48    6.43  met
$glbnet$core_clock                               53.76       53.76     62.61    2.63  met
$glbnet$fabric_clock                            122.88      122.88    145.22    1.25  met
$glbnet$host_clock$TRELLIS_IO_IN                 60.00       60.00    142.35    9.64  met
$glbnet$memory_clock                            100.00      100.00    134.23    2.55  met
$glbnet$observation_clock                       122.88      122.88    182.25    2.65  met
hold met on every clock
```

Hold keeps 0.317 ns on the core clock and 0.359 ns on every other clock, with
zero skew on the global networks as before. Its placement picture is
`runs/release-1.3-seed2.png`.

| Clock slack (ns) | Release 1.2 seed 2 | 47a9078 seed 1 | 47a9078 seed 4 | 1e57a99 seed 2 |
|---|---|---|---|---|
| core | 3.68 | 2.71 | 3.77 | 2.63 |
| fabric | 0.83 | 2.03 | 1.63 | 1.25 |
| observation | 0.97 | 2.07 | 1.62 | 2.65 |
| memory | 1.38 | 0.70 | 1.72 | 2.55 |
| host | 8.91 | 9.29 | 9.31 | 9.64 |

## Routing time

Seed 2 routed in 1,419 s, where it took 5,524 s in release 1.2. Seeds 1, 3
and 4 were at 16,551, 80,072 and 120,738 arcs left after 6,937, 7,085 and
7,039 s, at 12 to 34 s per thousand iterations, on a machine at a load of 3
to 17. Seeds 3 and 4 show the slow pattern that release 1.1's seed 2 and
release 1.2's seeds 2 to 4 showed, and the closure changes did not remove it.

## Failed or unchecked

- Seeds 1, 3 and 4 were not finished, so the bars of all four seeds and the
  committed seed's bitstream are unchecked for this commit. The committed
  seed is 3.
- The planted-fault stage did not run in this release run. A CI run of a
  fresh clone of 7612b27, which has the same RTL, caught 9, with 2 equivalent
  and 1 retired (`runs/flow-ci.md`).
- The trigger's size by difference was measured again with the trace unit
  alone: 2,712 LUTs and 2,451 flip-flops, 275 LUTs and 143 flip-flops above
  the e57227c baseline, which with the release 1.1 shares of the other units
  (16 LUTs, 28 flip-flops) gives 291 of 243 LUTs and 171 of 230 flip-flops.
  The 34 LUTs added since 2b6fef9 are the staging count selects; the trigger
  module is unchanged.
