# Release 1.5

Release 1.5 asserts every domain reset but the clock monitor's only after a
write block in the domain's own clock has been seen, and every unit and
crossing side holds the state that its reset keeps while the block is up
(`runs/reset-sequence.md`). `make resets` now checks kept state against the
asynchronous clears of its own clock's resets; it fails on release 1.4 with
six findings and passes here. The trace unit's three core and memory
crossings share one reset exchange.

## Runs

`make release` ran from a fresh clone of 16308ca, the release commit, with an
empty build folder inside the clone and an empty HOME, from 23:00 UTC on the
15-core machine, beside a fresh-clone CI run. All 18 stages passed in 4,360 s.
The RTL is that of 531d554; the later commits change documents only.

```
PASS  clean-checkout         1 s
PASS  flow-test             88 s
PASS  lint                  15 s
PASS  resets                17 s
PASS  model-test            11 s
PASS  unit-tests           384 s
PASS  tb-test              211 s
PASS  lockstep             151 s
PASS  tb-planted           120 s
PASS  synth                327 s
PASS  synth-behavioral     311 s
PASS  pack                  14 s
PASS  faults               919 s
PASS  full                3100 s
PASS  full-length          685 s
PASS  coverage             175 s
PASS  netlist-smoke       1893 s
PASS  four-state            10 s
total 4360 s
18 passed, 0 failed
```

| Stage | Result |
|---|---|
| flow-test | 174 passed and the 2 listed hold probes |
| resets | 0 findings |
| unit-tests | 10 suites, the reset sequence suite with its 15 listed misses |
| tb-test | 155 passed and 2 listed misses |
| faults | 9 caught, 2 equivalent, 1 retired |
| full | every clock, hold and crossing row met on all four seeds; bitstream from seed 3 |
| full-length | 2,629,632 samples equal, latency 672 on every one of 321 bursts, peak occupancy 278 |
| coverage | 96.8% of 3,768 lines |
| netlist-smoke | 86 checks in lockstep, planted difference caught |
| four-state | no unknown control output, planted unknown caught |

## Trial routes

Two routes of intermediate commits decided the release's form. The route of
6540db7 met every clock but the memory clock, which missed on three seeds
(94.62 to 99.88 MHz against 100):

```
Info:   clk-to-q  0.40  0.40 Source subsystem.resets.sdram_sequence.request_sync.data_out_TRELLIS_FF_Q.Q
Info:    routing  4.16  4.56 Net subsystem.sdram_block (62,83) -> (66,4)
```

The memory block's one register drove the trace unit across the device. The
trace unit's memory side now takes the block through a kept register copy
beside it, and each sequence waits for a copy of its own. The route of
42e0148 then met every clock on all four seeds (memory 102.07 to 114.23 MHz),
and its crossing check gave seven findings on the rows of the reset
conditions, whose nets are now the conditions' logic rather than the request
registers. 16308ca names their landing synchronizers and launch clocks, and
the same check passed on all four seeds of that route before the release
started.

## Place and route

Each seed uses 54,973 of 83,640 logic cells, 38,411 flip-flops, 140 of 208
block RAMs and 97 of 156 multipliers. Router1 took 1,875, 1,833, 1,677 and
1,728 s on seeds 1 to 4, beside the other release stages and a CI run.

```
slack (ns)                      seed 1    seed 2    seed 3    seed 4
converter_reference               6.35      6.04      6.64      6.37
core_clock                        4.43      3.64      4.09      4.01
fabric_clock                      1.46      1.41      1.27      1.80
host_clock                        8.44      8.18      8.52      8.00
memory_clock                      1.05      0.64      0.49      1.01
observation_clock                 2.03      2.07      2.00      1.58

hold slack (ns)                 seed 1    seed 2    seed 3    seed 4
converter_reference              0.361     0.363     0.361     0.469
core_clock                       0.359     0.359     0.317     0.359
fabric_clock                     0.359     0.359     0.359     0.359
host_clock                       0.359     0.359     0.359     0.359
memory_clock                     0.359     0.359     0.359     0.359
observation_clock                0.359     0.359     0.359     0.359
full met on the committed seed 3 and on seeds 1, 2, 4
```

Every seed keeps its pin registers in I/O logic, its host falling-edge input
routes are at most 5.52, 5.08, 5.45 and 5.47 ns against 6.80 ns, and its
three PLLs match the specification. The bitstream packs from seed 3:
1,550,195 bytes. The placement of seed 3 is `runs/release-1.5.png`.

| Bar | Figure | Met |
|---|---|---|
| All four seeds meet every clock with hold | all four | yes |
| Fabric clock at least 0.5 ns on each seed | 1.27 ns at worst (seed 3) | yes |
| Every other clock at least 1 ns on each seed | memory 0.64 ns on seed 2 and 0.49 ns on seed 3; observation 1.58, core 3.64, host 8.00 ns at worst | no, memory clock on two seeds |
| Routed crossing bounds | every row on every seed | yes |

The memory clock's margin is the trace unit's memory side, whose staging,
FIFO and command logic now also takes the block copy; it was 1.50 ns at worst
in release 1.4.

## Trigger size

The trace unit alone at 531d554 (`make -C rtl/trace/tests ooc` with a new
build folder) gives 2,758 LUTs (2,418 LUT4 and 170 carry cells) and 2,487
flip-flops. By difference, with the release 1.1 shares of the other units,
the trigger is 337 of 243 LUTs, a miss, and 207 of 230 flip-flops, met. The
trigger module alone gives 111 LUTs and 124 flip-flops. The shared reset
exchange saved 32 flip-flops and cost 6 LUTs after mapping, and the write
blocks added LUTs to the unit's crossings and staging RAMs. The unit alone met
157.93 MHz on the core clock and 361.93 MHz on the host clock but 132.05 MHz
on the memory clock against its 133.01 MHz target, on its staging count path.

| Part | Release 1.4 (da6204c) | Release 1.5 (531d554) |
|---|---|---|
| Trace unit alone, LUTs / flip-flops | 2,753 / 2,518 | 2,758 / 2,487 |
| Trigger by difference, LUTs (limit 243) | 332 | 337 |
| Trigger by difference, flip-flops (limit 230) | 238 | 207 |
| Trigger module alone | 109 / 124 | 111 / 124 |

## Failed or unchecked

- Nothing failed in the run of 16308ca. The trial routes are recorded above.
- The memory clock keeps less than 1 ns on seeds 2 and 3.
- The trigger misses its LUT limit by difference.
- The reset sequence testbench has 15 listed misses, not traced.
- The trigger's shares in the other units (16 LUTs and 28 flip-flops) are the
  release 1.1 figures and were not measured again.
- The bitstream was not loaded on a board.
