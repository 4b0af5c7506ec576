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

`make release` ran from a fresh clone of da6204c, the release commit, with an
empty build folder inside the clone and an empty HOME, from 15:29 UTC on the
15-core machine. All 18 stages passed in 3,682 s of wall time.

```
PASS  clean-checkout         1 s
PASS  flow-test             91 s
PASS  lint                  12 s
PASS  resets                11 s
PASS  model-test            13 s
PASS  unit-tests           369 s
PASS  tb-test              196 s
PASS  lockstep             141 s
PASS  tb-planted           118 s
PASS  synth                278 s
PASS  synth-behavioral     273 s
PASS  pack                  13 s
PASS  faults               975 s
PASS  full                2416 s
PASS  full-length          761 s
PASS  coverage             169 s
PASS  netlist-smoke       1307 s
PASS  four-state            11 s
total 3682 s
18 passed, 0 failed
```

| Stage | Result |
|---|---|
| flow-test | 156 passed and the 2 listed hold probes |
| resets | 0 findings |
| unit-tests | 9 suites |
| tb-test | 155 passed and 2 listed misses |
| faults | 9 caught, 2 equivalent, 1 retired |
| full | every clock, hold and crossing row met on all four seeds; bitstream from seed 3 |
| full-length | 2,629,632 samples equal, latency 672 on every one of 321 bursts, peak occupancy 278, 986,895 trace blocks at 215.04 MB/s of probe words |
| coverage | 97.0% of 3,741 lines |
| netlist-smoke | 86 checks in lockstep, planted difference caught |
| four-state | no unknown control output |

An earlier clean-clone run of 63b2c3e, which has the same RTL and
constraints, failed in `full` on one crossing row:

```
crossings FAILED: listed level crossing bridge.crossing_data, bridge.crossing.read_data has no routed cross-domain net
```

The fabric register that takes a transmit FIFO word also clears synchronously
on a core reset, so synthesis merged the read multiplexer into its input LUTs
and the named net is gone. The `bridge.crossing.storage` row bounds the same
arcs (132 on seed 3, 1.02 to 4.87 ns against 16.28 ns), and d8688d5 removes
the row. The run of da6204c above routed the same netlist (route key
`a3ea29660728378e` in both runs, which the documents do not enter) and gave
the same slacks on every seed.

## Place and route

Synthesis gives 52,174 LUTs, with each carry cell counted as two, and 38,427
flip-flops. Each seed uses 54,228 of 83,640 logic cells, 38,278 flip-flops,
140 of 208 block RAMs and 97 of 156 multipliers, with the floorplan's 97 of
97 multipliers fixed. Router1 took 1,035, 1,276, 1,219 and 1,420 s on seeds 1 to 4, with
the other release stages running beside the four seeds.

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
full met on the committed seed 3 and on seeds 1, 2, 4
```

Every seed keeps all 139 memory and host pin registers in I/O logic, its
host falling-edge input routes are at most 4.72, 5.21, 5.05 and 5.15 ns
against 6.80 ns on seeds 1 to 4, and its three PLLs match the specification.

The bitstream packs from seed 3: 1,542,313 bytes. The placement of seed 3 is
`runs/release-1.4.png`, each tile coloured by the unit with the most cells in
it (`scripts/placement_png.py`).

| Bar | Figure | Met |
|---|---|---|
| All four seeds meet every clock with hold | all four | yes |
| Fabric clock at least 0.5 ns on each seed | 0.87 ns at worst (seed 1) | yes |
| Every other clock at least 1 ns on each seed | observation 1.32 ns, memory 1.50 ns, core 4.25 ns, host 8.91 ns at worst | yes |
| Routed crossing bounds | every row on every seed | yes |

## Trigger size

The trace unit alone at da6204c (`make -C rtl/trace/tests ooc` with a new
build folder) gives 2,753 LUTs and 2,518 flip-flops, as at 63b2c3e, 41 LUTs and 67 flip-flops above da73bed, most of
them the reset exchange of its FIFOs and handshakes. By difference, with the
release 1.1 shares of the other units, the trigger is 332 of 243 LUTs and 238
of 230 flip-flops, so both limits are missed. The trigger module alone gives
109 LUTs and 124 flip-flops at 63b2c3e (103 and 118 before), whose RTL is that
of da6204c. The route met 151.15 MHz on
the memory clock, 165.37 MHz on the core clock and 379.22 MHz on the host
clock.

## Failed or unchecked

- Nothing failed in the run of da6204c. The earlier run of 63b2c3e failed in
  `full` on the crossing row above.
- The trigger's shares in the transmit bridges, tracker, bank and subsystem
  (16 LUTs and 28 flip-flops) are those measured for release 1.1
  (`runs/trigger-size.md`) and were not measured again.
- Every unit alone except the host bridge and the trace unit predates the
  reset exchange of this release; those changes were timed on the full design
  only.
- The bitstream was not loaded on a board.
