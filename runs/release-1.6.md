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
