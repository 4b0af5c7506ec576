# Release 1.1, first run (not completed)

Release 1.1 adds the event trigger. We started `make release` at 18:23 UTC
from a fresh clone of commit fa74058, with an empty build folder inside the
clone and an empty HOME, as for release 1.0 (`runs/release-1.0.md`). The
machine's load average was 44 at the start, from other builds that were
stopped a few minutes later, and about 4 after that.

Every stage but `full` passed. Of the four routes, seeds 1, 3 and 4 finished
and met every check, and seed 2 was still routing (60,768 overused wires
after about 4,700 s) when this record was written. `make full` waits for all
four seeds before it packs the bitstream, so the run had not ended, and
release 1.1 is not complete: it has no tag, and the rerun is left to a later
run of `make release`.

## Stages

| Stage | Result | Time (s) |
|---|---|---|
| clean-checkout | pass | 2 |
| flow-test | pass, the two hold probes listed | 32 |
| lint | pass | 20 |
| model-test | pass | 26 |
| unit-tests | pass, 8 suites | 343 |
| tb-test | pass, 127 passed and 3 listed misses | 176 |
| lockstep | pass | 112 |
| synth | pass | 298 |
| synth-behavioral | pass | 253 |
| pack | pass | 9 |
| full-length | pass, 12 top-level cases and 2 trace cases | 627 |
| coverage | pass, 97.0% of 3,420 lines | 117 |
| netlist-smoke | pass, 85 checks in lockstep | 1,201 |
| four-state | pass, no unknown control output in 2,457 fabric cycles | 7 |
| full | seeds 1, 3 and 4 done, seed 2 still routing | |
| faults | not yet run, since it follows `full` | |

The planted faults, rows 10 to 12 in the trigger's lines included, passed in
CI on a fresh clone of commit 8413d85, which has the same RTL and tests
(`runs/flow-ci.md`).

## Place and route

Synthesis key and routes under `build/pnr/route-64246a115a5c917f/`. Each
finished seed uses 51,747 of 83,640 logic cells, 36,688 flip-flops and 140
block RAMs (release 1.0: 51,384, 36,536 and 140).

| Clock | Target (MHz) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `core_clock` | 53.76 | 62.34 | 62.63 | 65.42 |
| `fabric_clock` | 122.88 | 140.55 | 128.87 | 123.96 |
| `observation_clock` | 122.88 | 155.47 | 145.88 | 147.71 |
| `memory_clock` | 100.00 | 120.21 | 118.60 | 115.79 |
| `host_clock` | 60.00 | 146.11 | 141.34 | 149.30 |
| `converter_reference` | 122.88 | 544.96 | 594.88 | 593.82 |
| Fabric slack (ns) | | 1.02 | 0.38 | 0.07 |
| Router1 time (s) | | 2,210 | 4,227 | 2,311 |

Each of the three seeds passed every check of `scripts/check_route.sh` when
it was run on its saved reports: timing with no hold violation line, every
crossing row bounded, the two new rows included (`bridge.collision_toggle`
with a routed spread of 0.26 to 0.95 ns and `trigger.collision_reset_n` of
0.11 to 0.42 ns against 37.20 ns), all 139 pin registers in I/O logic and the
host's falling-edge input routes at 4.64 to 5.26 ns against 6.80 ns. The
committed seed's configuration packs with `ecppack --compress` outside the
flow (1,507,077 bytes).

The fabric clock keeps only 0.07 ns on seed 4.

## Full-length runs

The figures equal those of release 1.0: 2,629,632 samples of
`full-length-paths` equal to the model, latency 672 fabric cycles, peak
occupancy 278, and the whole memory captured in 0.2937 s at 215.04 MB/s. The
top level ran at about 33,000 core cycles per second, against 55,000 to
61,000 for release 1.0, on the loaded machine.

## Not checked

- Seed 2, the summary of all four seeds, the bitstream that `make full`
  packs and the planted faults of this run.
- Hold, as for release 1.0 (`runs/hold-probe.md`).
