# Release 1.6

Release 1.6 asserts every domain reset but the clock monitor's only after its
write block, on every path: the reset sequences are reset at power-on only,
a memory PLL loss is a condition like any other, the board reset pin acts only
through the sequences, and a condition on a stopped clock waits for the
restarted clock to take its block (`runs/reset-sequence-1.6.md`). The trace
unit is smaller and meets its memory clock target alone again
(`runs/trace-unit-1.6.md`). `make full` now judges the release bars on every
seed, and `make release` adds the trigger's size and the trace unit's
out-of-context timing.

Release 1.6 is commit 98c9f03. Its release run is the second run below; the
first, of d96c2d4, missed the observation clock's bar and decided the
observation block's register copy.

## First release run (d96c2d4)

`make release` ran from a fresh clone of d96c2d4 with an empty build folder
and an empty HOME from 03:59 UTC. Every stage before the route passed, and so
did `full-length`, `coverage`, `netlist-smoke`, `four-state`, `trigger-size`
and `trace-ooc`. The `full` stage failed on the release bars, the first run
in which the flow checks them, and the run was stopped during `faults`.

```
slack (ns)                      seed 1    seed 2    seed 3    seed 4
converter_reference               6.22      6.27      6.34      6.64
core_clock                        4.25      4.19      3.60      3.39
fabric_clock                      1.24      1.18      1.43      1.30
host_clock                        8.83      8.34      8.60      9.32
memory_clock                      2.73      2.48      2.42      1.63
observation_clock                 1.29      1.20      0.04      0.77
full met on the committed seed 3 and on seeds 1, 2, 4
full FAILED: seed 3 misses the release bars (margins)
full FAILED: seed 4 misses the release bars (margins)
```

The memory clock kept 1.63 ns or more on every seed, against 0.49 ns at worst
in release 1.5. The observation clock missed its 1 ns bar on seeds 3 and 4.
On seeds 2 to 4 its critical path starts at the observation block register in
the reset controller:

```
Info:   clk-to-q  0.40  0.40 Source subsystem.resets.observation_sequence.request_sync.data_out_TRELLIS_FF_Q.Q
Info:    routing  2.74  3.14 Net subsystem.observation_block (44,45) -> (33,83)
Info:                          Sink subsystem.observation_window.window_crossing.write_accept_LUT4_Z.D
...
Info: 2.02 ns logic, 6.08 ns routing
```

The block crosses the device into nine LUT levels of the window crossing's
pointer logic. 98c9f03 gives the observation side a kept register copy of the
block beside it, as the trace unit's memory side has (design review S8).
Router1 took 973, 1,103, 1,054 and 1,093 s on seeds 1 to 4, and each seed used
54,492 logic cells and 38,382 flip-flops.

An earlier trial route of 41394d4, with the new reset sequences and the
release 1.5 trace unit, met every clock with hold and every crossing row on
all four seeds. Its route logs give the memory clock 1.61 ns or more, the
fabric clock 0.85 ns or more and the observation clock 2.28 ns or more; the
margin check was not yet part of the flow then.

## Release run (98c9f03)

`make release` ran from a fresh clone of 98c9f03 with an empty build folder
inside the clone and an empty HOME, from 05:18 UTC on the 15-core machine
with nothing else running. All 20 stages passed in 3,344 s.

```
PASS  clean-checkout         0 s
PASS  flow-test             95 s
PASS  lint                  16 s
PASS  resets                15 s
PASS  model-test            13 s
PASS  unit-tests           401 s
PASS  tb-test              196 s
PASS  lockstep             177 s
PASS  tb-planted           120 s
PASS  synth                328 s
PASS  synth-behavioral     313 s
PASS  pack                  17 s
PASS  faults               819 s
PASS  full                2180 s
PASS  full-length          680 s
PASS  coverage             185 s
PASS  netlist-smoke       1181 s
PASS  four-state            10 s
PASS  trigger-size          17 s
PASS  trace-ooc             47 s
total 3344 s
20 passed, 0 failed
```

| Stage | Result |
|---|---|
| flow-test | 194 passed and the 2 listed hold probes |
| resets | 0 findings; the sequenced resets asserted only from the memory clock |
| unit-tests | 10 suites; the reset sequence bench 97 of 97 rule results in Verilator and in Icarus, every one of its 9 plants caught, no listed miss |
| tb-test | 155 passed and 2 listed misses |
| faults | 9 caught, 2 equivalent, 1 retired |
| full | every clock, hold, crossing row and release bar met on all four seeds; bitstream from seed 3 |
| full-length | 2,629,632 samples equal, latency 672 on every burst, peak occupancy 278 |
| coverage | 96.8% of 3,757 lines |
| netlist-smoke | 86 checks in lockstep, planted difference caught |
| four-state | 2,457 fabric cycles, no unknown control output, planted unknown caught |
| trigger-size | 268 of 243 LUTs by difference (the listed miss `baseline_luts_243`), within the 291 stated before; 221 of 230 flip-flops |
| trace-ooc | memory 148.59, 148.26, 154.87 MHz; core 159.18, 157.13, 154.25 MHz; host 293.51, 364.96, 364.43 MHz on seeds 1 to 3 against 133.0, 71.7 and 80.0 MHz |

## Place and route

Each seed uses 54,479 of 83,640 logic cells (52,441 LUT4s), 38,383
flip-flops, 140 of 208 block RAMs and 97 of 156 multipliers. Router1 took
1,260, 1,238, 1,152 and 1,098 s on seeds 1 to 4.

```
slack (ns)                      seed 1    seed 2    seed 3    seed 4
converter_reference               6.24      6.62      6.41      6.21
core_clock                        4.39      4.74      3.96      3.44
fabric_clock                      1.47      1.52      1.41      1.40
host_clock                        9.28      7.88      8.93      7.98
memory_clock                      1.49      2.33      2.34      2.29
observation_clock                 1.54      1.94      2.23      2.00

hold slack (ns)                 seed 1    seed 2    seed 3    seed 4
converter_reference              0.469     0.363     0.469     0.469
core_clock                       0.359     0.317     0.359     0.359
fabric_clock                     0.359     0.359     0.361     0.359
host_clock                       0.359     0.359     0.359     0.359
memory_clock                     0.359     0.359     0.359     0.359
observation_clock                0.359     0.359     0.359     0.361
full met on the committed seed 3 and on seeds 1, 2, 4
release bars met on seeds 1, 2, 3, 4
```

Every seed keeps its pin registers in I/O logic, its host falling-edge input
routes are at most 4.97, 4.92, 4.95 and 5.35 ns against 6.80 ns, its three
PLLs match the specification and every crossing row is bounded. The
bitstream packs from seed 3: 1,543,641 bytes. The placement of seed 3 is
`runs/release-1.6.png`.

The observation block no longer limits its clock: seed 1's observation path
(1.54 ns) is the port's delay tap count logic, which the README lists, and
its memory path (1.49 ns) runs from the entry FIFO's pointer synchronizer
into the staging count.

| Bar | Figure | Met |
|---|---|---|
| All four seeds meet every clock with hold | all four | yes |
| Fabric clock at least 0.5 ns on each seed | 1.40 ns at worst (seed 4) | yes |
| Every other clock at least 1 ns on each seed | memory 1.49, observation 1.54, core 3.44, host 7.88, reference 6.21 ns at worst | yes |
| Routed crossing bounds | every row on every seed | yes |

## Failed or unchecked

- Nothing failed in the run of 98c9f03. The first run, of d96c2d4, is
  recorded above.
- The trigger misses its 243-LUT limit by difference (268 LUTs), a listed
  miss; it is within the 291 LUTs stated before release 1.5.
- The memory controller's and trigger's changes are not covered by the trace
  unit's equivalence proof (`runs/trace-unit-1.6.md`).
- No ECO script or netlist patch was made for this layout or an earlier one.
- The bitstream was not loaded on a board.
