# Release 1.4

Release 1.4 mends four port-level defects and the reset crossings of release
1.3: the sensor bus keeps its bus free time after a stop through a core reset
and after a recovery, the port status copies are never served from before a
reset, trace frames leave at 12 host cycles per word, a restart after a stop
waits until the last slot's lagged changes are played, every crossing module
resets each side by its own domain with a reset exchange, and the host bridge
takes its target inputs through synchronizers. The new CI stage `make resets`
fails on 6f3ec81 with 37 findings and passes with none.

## Runs

We ran `make release` from a fresh clone of 63b2c3e, with an empty build
folder inside the clone and an empty HOME, from 10:32 UTC on the 15-core
machine. Every stage passed except `full`: all four seeds met every clock and
hold, and the routed crossing check failed on each seed on one row:

```
crossings FAILED: listed level crossing bridge.crossing_data, bridge.crossing.read_data has no routed cross-domain net
```

The fabric register that takes a transmit FIFO word now also clears
synchronously on a core reset, so synthesis merged the read multiplexer into
its input LUTs and the named net is gone. The `bridge.crossing.storage` row
bounds the same arcs (132 on seed 3, 1.02 to 4.87 ns against 16.28 ns).
Commit d8688d5 removes the row. In the same clone, pulled to d8688d5 with no
local change, `make full` kept the four routes (route key
`a3ea29660728378e`, which the documents do not enter), ran every check again
and packed the bitstream. The other release stages were not run again at
d8688d5, whose change after 63b2c3e is to documents only.

| Stage (63b2c3e unless noted) | Result | Time (s) |
|---|---|---|
| flow-test | pass, 156 passed and the 2 listed hold probes | 94 |
| lint, resets, model-test | pass; resets 0 findings | 15, 12, 12 |
| unit-tests | pass, 9 suites | 382 |
| tb-test | pass, 155 passed and 2 listed misses | 199 |
| lockstep, tb-planted | pass | 151, 111 |
| synth, synth-behavioral, pack | pass | 300, 295, 17 |
| faults | pass, 9 caught, 2 equivalent, 1 retired | 855 |
| full | fail on the crossing row above; pass at d8688d5 on the same routes | 2,218 |
| full-length | pass, 2,629,632 samples equal, latency 672 on every burst, 215.04 MB/s of probe words | 641 |
| coverage | pass, 97.0% of 3,741 lines | 157 |
| netlist-smoke | pass, 86 checks | 1,221 |
| four-state | pass | 11 |

## Place and route

Each seed uses 52,174 of 83,640 LUT4s, 38,427 flip-flops, 140 of 208 block
RAMs and 97 of 156 multipliers, with the floorplan's 97 of 97 multipliers
fixed. Router1 took 958, 1,139, 1,093 and 1,362 s on seeds 1 to 4.

```
slack (ns)                      seed 1    seed 2    seed 3    seed 4
converter_reference               6.31      6.29      6.25      6.20
core_clock                        4.27      4.45      4.56      4.25
fabric_clock                      0.87      1.01      1.63      1.53
host_clock                        9.72      9.02      8.91      9.08
memory_clock                      2.21      1.89      1.77      1.50
observation_clock                 1.36      1.82      1.73      1.32

hold slack (ns)                 seed 1    seed 2    seed 3    seed 4
converter_reference              0.469     0.469     0.407     0.361
core_clock                       0.359     0.359     0.317     0.359
fabric_clock                     0.359     0.359     0.359     0.359
host_clock                       0.359     0.359     0.359     0.359
memory_clock                     0.359     0.359     0.359     0.359
observation_clock                0.359     0.359     0.359     0.359
full met on the committed seed 3 and on seeds 1, 2, 4   (d8688d5)
```

The bitstream packs from seed 3: 1,542,313 bytes.

| Bar | Figure | Met |
|---|---|---|
| All four seeds meet every clock with hold | all four | yes |
| Fabric clock at least 0.5 ns on each seed | 0.87 ns at worst (seed 1) | yes |
| Every other clock at least 1 ns on each seed | observation 1.32 ns, memory 1.50 ns, core 4.25 ns, host 8.91 ns at worst | yes |
| Routed crossing bounds | every row on every seed at d8688d5 | yes |

## Trigger size

The trace unit alone at 63b2c3e (`make -C rtl/trace/tests ooc`) gives 2,753
LUTs and 2,518 flip-flops, 41 LUTs and 67 flip-flops above da73bed, most of
them the reset exchange of its FIFOs and handshakes. By difference, with the
release 1.1 shares of the other units, the trigger is 332 of 243 LUTs and 238
of 230 flip-flops, so both limits are missed. The trigger module alone gives
109 LUTs and 124 flip-flops (103 and 118 before). The route met 151.15 MHz on
the memory clock, 165.37 MHz on the core clock and 379.22 MHz on the host
clock.

## Failed or unchecked

- The first `full` failed on the crossing row above. The re-check at d8688d5
  reused the routes and the earlier stages rather than a second clean run.
- The placement picture of this release was not made.
