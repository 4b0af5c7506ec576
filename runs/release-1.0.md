# Release 1.0

Release 1.0 is commit a483ef7. We ran it from a fresh clone of
that commit, with an empty build folder inside the clone and an empty HOME:

```
git clone <repository> release-1.0 && cd release-1.0
env -i HOME=<empty> PATH=<system> make release
```

`make release` runs `scripts/run_stages.sh` over the clean-checkout check, the
CI stages, `make full` on four seeds, `make full-length`, line coverage, the
netlist smoke test and the four-state run. It started at 16:48:57 UTC on the
15-core, 48 GiB machine at a load average of 4.4, and ended 4,752 s later.
Other work shared the machine during the run (the trigger's builds, at loads
of up to 37 while the routes ran), so the times below are not those of an
idle machine.

## Stages

| Stage | Result | Time (s) |
|---|---|---|
| clean-checkout | pass, nothing changed or added | 1 |
| flow-test | pass, the two hold probes listed | 14 |
| lint | pass | 10 |
| model-test | pass | 11 |
| unit-tests | pass, 8 suites | 278 |
| tb-test | pass, 101 passed and 3 listed misses | 110 |
| lockstep | pass, planted output difference caught | 103 |
| synth | pass | 241 |
| synth-behavioral | pass | 235 |
| pack | pass | 11 |
| faults | pass, 7 caught and 2 equivalent | 215 |
| full | pass on all four seeds, bitstream packed | 4,285 |
| full-length | pass, 12 top-level cases and 2 trace cases | 420 |
| coverage | pass, 96.3% of 3,308 lines | 86 |
| netlist-smoke | pass, 85 checks in lockstep, planted difference caught | 1,182 |
| four-state | pass, planted unknown caught | 12 |
| total | 16 passed, 0 failed | 4,752 |

## Place and route

The netlist is that of run 8 in `runs/pnr-full.md` (synthesis key
`e736cbced035a9cb`, route key `88c57ad02f9a1e6f`). Seeds 2, 3 and 4 gave
configurations identical to run 8's, byte for byte, and seed 1, which run 8
stopped, finished here.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clock` | 53.76 | 61.14 | 57.00 | 65.22 | 64.31 |
| `fabric_clock` | 122.88 | 131.41 | 132.24 | 126.34 | 132.10 |
| `observation_clock` | 122.88 | 138.97 | 156.72 | 143.62 | 146.07 |
| `memory_clock` | 100.00 | 116.04 | 114.72 | 122.65 | 117.87 |
| `host_clock` | 60.00 | 135.61 | 139.47 | 138.22 | 135.37 |
| `converter_reference` | 122.88 | 503.52 | 546.75 | 454.34 | 488.28 |
| Router1 time (s) | | 3,738 | 1,225 | 1,479 | 1,342 |

```
slack (ns)                      seed 1    seed 2    seed 3    seed 4
converter_reference               6.15      6.31      5.94      6.09
core_clock                        2.25      1.06      3.27      3.05
fabric_clock                      0.53      0.58      0.22      0.57
host_clock                        9.29      9.50      9.43      9.28
memory_clock                      1.38      1.28      1.85      1.52
observation_clock                 0.94      1.76      1.18      1.29
full met on the committed seed 3 and on seeds 1, 2, 4
ecppack --compress build/pnr/route-88c57ad02f9a1e6f/seed-3/top.config build/pnr/route-88c57ad02f9a1e6f/top.bit
```

Every seed passed every check of `scripts/check_route.sh`: the flow settings
(no `--timing-allow-fail`, no `--lpf-allow-unconstrained`), timing with no hold
violation line, every crossing row bounded (49 arcs from pins and PLL outputs
left to the I/O budgets), utilization, the three PLLs as specified, all 139
pin registers in I/O logic, and the host's falling-edge input routes at 4.76
to 5.63 ns against 6.80 ns. Each seed uses 51,384 of 83,640 logic cells,
36,536 flip-flops, 140 of 208 block RAMs, 97 of 156 multipliers, 108 I/O
cells, 3 PLLs and 8 global buffers. The bitstream from seed 3 is 1,500,140
bytes (SHA-256 `b15a2889...dcea7010`). It has not been loaded on a board.

## Full-length runs

| Figure | Value |
|---|---|
| `full-length-paths` | 2,629,632 samples in 321 bursts equal to the model, 18 solves and write-backs compared, latency 672 fabric cycles on every burst, peak occupancy 278 |
| `full-length-trace` | 63,201,280 samples compared, the whole memory captured: 986,895 blocks, 67,108,864 bytes in 15,790,320 core cycles, 0.2937 s, 215.04 MB/s of probe words and 228.48 MB/s written |
| Replays | `ordering-bank_generation_wrap` and `ordering-bank_age_limit_late` pass |
| Trace unit's bench | `full_capture` and its planted case pass |
| Top-level speed | 61,052 core cycles per second on `full-length-paths`, 55,479 on `full-length-trace` |

## Not checked or not met

- Hold is not checked on the full design, because nextpnr gives the global
  clock networks no insertion delay (`runs/hold-probe.md`). "No hold
  violation line" above is nextpnr's report, not an analysis of skew.
- nextpnr times neither the 245.76 MHz edge clocks nor any arc from or to a
  pin. Those rest on the budgets of "Clocks, resets and crossings", whose
  board and part figures are assumed.
- The fabric clock passes with 0.22 ns on the committed seed, and the core
  clock with 1.06 ns on seed 2.
- The three listed testbench misses and the two listed hold probes stay as
  given in `tests/known_misses.txt`.
- The event trigger (the requirements' later change) is not part of this
  release.
