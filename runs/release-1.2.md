# Release 1.2

Release 1.2 is commit 2b6fef9. It adds the observation window identity, the
fabric margin copies with their netlist check, the trace staging collision
fix, the trace command sequence bit, the sensor bus clock-low timeout and the
registered burst bank compare to release 1.1. We ran it from a fresh clone of
that commit, with an empty build folder inside the clone and an empty HOME:

```
git clone <repository> release-1.2 && cd release-1.2
env -i HOME=<empty> PATH=<system> make release
```

The run started at 08:37:10 UTC on the 15-core, 48 GiB machine, at a load
average of 6.3, and ended 8,421 s later. Two four-seed routes of earlier
netlists were stopped at 08:48 to leave it the machine. From 10:04 a CI run
of a fresh clone (at the lowest priority) shared it for 18 minutes.

## Stages

| Stage | Result | Time (s) |
|---|---|---|
| clean-checkout | pass, nothing changed or added | 1 |
| flow-test | pass, 123 passed and the 2 listed hold probes | 68 |
| lint | pass | 11 |
| model-test | pass | 14 |
| unit-tests | pass, 8 suites | 347 |
| tb-test | pass, 149 passed and 2 listed misses | 203 |
| lockstep | pass, planted output difference caught | 136 |
| tb-planted | pass, 4 planted observation window faults caught | 120 |
| synth | pass | 297 |
| synth-behavioral | pass | 280 |
| pack | pass, copy check passed | 11 |
| faults | pass, 9 caught, 2 equivalent, 1 retired | 634 |
| full | pass on the committed seed 3 and seeds 2 and 4, seed 1 misses the fabric clock | 7,479 |
| full-length | pass, 12 top-level cases and 2 trace cases | 567 |
| coverage | pass, 96.9% of 3,521 lines | 149 |
| netlist-smoke | pass, 86 checks in lockstep, planted difference caught | 1,101 |
| four-state | pass, 2,457 fabric cycles with no unknown control output, planted unknown caught | 7 |
| total | 17 passed, 0 failed | 8,421 |

## Place and route

Synthesis key `340ca34186630f62`, route key `102986454d6fd4c3`. Synthesis
gives 39,680 LUT4s, 5,805 carry cells, 38,163 flip-flops, 140 block RAMs and
97 multipliers. Every seed uses 53,342 of 83,640 logic cells, 38,014
flip-flops, 140 of 208 block RAMs, 97 of 156 multipliers, 108 I/O cells, 3
PLLs and 8 of 56 global buffers (release 1.1: 51,747 cells, 36,688
flip-flops). The copy check found one transmit reset copy in each bridge (224
resets each), in the burst control (205) and in the transmit registers (4),
and one timestamp copy per bridge and in the port.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clock` | 53.76 | 60.09 | 67.00 | 64.04 | 63.47 |
| `fabric_clock` | 122.88 | 121.55 | 136.87 | 147.41 | 140.86 |
| `observation_clock` | 122.88 | 154.39 | 139.51 | 146.09 | 136.48 |
| `memory_clock` | 100.00 | 119.77 | 115.96 | 112.83 | 119.90 |
| `host_clock` | 60.00 | 139.78 | 129.00 | 126.77 | 140.88 |
| Router1 time (s) | | 1,359 | 5,524 | 4,540 | 6,596 |

```
 seed        flow      timing   crossings utilization         pll io_registers   host_pins        hold
    1        pass        FAIL        pass        pass        pass        pass        pass        pass
    2        pass        pass        pass        pass        pass        pass        pass        pass
    3        pass        pass        pass        pass        pass        pass        pass        pass
    4        pass        pass        pass        pass        pass        pass        pass        pass

slack (ns)                      seed 1    seed 2    seed 3    seed 4
converter_reference               6.27      6.49      6.42      6.04
core_clock                        1.96      3.68      2.99      2.85
fabric_clock                     -0.09      0.83      1.35      1.04
host_clock                        9.51      8.91      8.78      9.57
memory_clock                      1.65      1.38      1.14      1.66
observation_clock                 1.66      0.97      1.29      0.81

hold slack (ns)                 seed 1    seed 2    seed 3    seed 4
converter_reference              0.427     0.402     0.361     0.359
core_clock                       0.317     0.359     0.359     0.359
fabric_clock                     0.359     0.359     0.359     0.359
host_clock                       0.359     0.359     0.359     0.359
memory_clock                     0.359     0.359     0.359     0.359
observation_clock                0.359     0.359     0.359     0.359
full met on the committed seed 3 and on seeds 2, 4
```

Hold is met on every clock of every seed, with the global networks' skew
taken as zero (`runs/hold-full.md`). Every crossing row is bounded on every
seed, the new ones included. On seed 3:

```
start_crossing.request_toggle      handshake core>observation      1   1.05   1.11   0.07  18.60
start_crossing.acknowledge_toggle  handshake observation>core      1   1.10   1.17   0.07   8.14
start_crossing.held_data           level     core>observation     14   0.70   1.36   0.67  16.28
start_crossing.held_response       level     observation>core      3   1.05   1.53   0.48  37.20
window_crossing.storage            level     observation>core     35   1.68   8.11   6.43  37.20
transmit_both_reset_n              reset     core>fabric           1   3.81   4.10   0.29  16.28
```

The host's falling-edge input routes were 5.03, 5.60, 5.56 and 5.46 ns on
seeds 1 to 4, against 6.80 ns.

The bitstream from seed 3 is 1,540,182 bytes (SHA-256 `97ee8fa1...52baf626`).
It has not been loaded on a board. The placement of seed 3 is
`runs/release-1.2.png`, and `doc/floorplan.rst` reads it.

## Against the release bars

| Bar | Figure | Met |
|---|---|---|
| Every clock on all four seeds, hold too | seeds 2, 3 and 4 meet every check, seed 1 misses the fabric clock by 0.09 ns | no |
| Fabric clock at least 0.5 ns on each seed | -0.09, 0.83, 1.35, 1.04 ns | no, seed 1 |
| Every other clock at least 1 ns on each seed | observation 0.97 ns on seed 2 and 0.81 ns on seed 4, every other clock at least 1.14 ns | no, observation on seeds 2 and 4 |
| Boundary-to-output latency identical on every path and after every reset and relock | 672 fabric cycles on every burst of `full-length-paths` and `full-length-trace`, every output sample equal to the model | yes |

The fabric path that fails on seed 1 lies inside transmit bridge 3, from a
register through two LUT levels into the burst read decision (`buffer_read`)
and six more into the registered full flag, 1.84 ns of logic and 6.39 ns of
routing over rows 19 to 42. Commit 3f7e9bf computes every candidate compare
and selects last, but ABC maps for depth against the deepest cone of the
netlist and rebuilds the select deep. A trial that registers the candidates
one cycle ahead met two levels only with the select in a kept module read
with `--best-effort-hierarchy`, a flow change that was not made
(`runs/margin-1.2.md`). The copies removed both release 1.1 causes: on no
seed is the transmit side's reset or the shared timestamp the worst fabric
path, and seed 3's worst is the fabric domain's own reset into the transmit
port (1.35 ns).

The observation paths that keep 0.97 and 0.81 ns are the observation port's
frame history through its word match into the locked state, unchanged since
release 1.0 and the worst path of that clock on release 1.1 as well (1.28 ns).
The net from the frame history at row 59 runs 1.38 and 1.78 ns across the
port, 5.5 ns of routing in all. The observation bridge grew to 4,823 cells
with the window crossing and now fills the left edge beside the port. No
change was made to that path in this release.

## Routing time

Router1 took 1,359 to 6,596 s. In release 1.1 seed 2 took 11,741 s on every
run. No seed of this netlist went past 110 minutes, but seeds 2 to 4 went past
90. These are wall-clock times on a machine whose load was 3 to 12 through the
routes. Seed 1, which routed in 1,359 s, had no batch slower than 12.1 s per
thousand iterations. Seeds 2 to 4 had their first batch over 20 s at 151,000
to 197,000 iterations, with 117,000 to 140,000 arcs left, and their slowest
took 63 to 80 s. That is the
same pattern as release 1.1's seed 2, whose slow batches the margin record
places in columns 42 to 83 below row 32, where an actuator spreads between
the tracker, the bank and the multiplier and RAM rows. We found no flow
setting that removes it (`runs/margin-1.2.md`, `doc/floorplan.rst`).

## Event trigger size

We measured the trace unit alone at 2b6fef9 the same way as for release 1.1
(`runs/trigger-size.md`), with `make -C rtl/trace/tests ooc`, and the trigger
module alone with `make ooc UNIT=trace_trigger`:

```
Info:     Total LUT4s:      2678/83640     3%
Info:      Total DFFs:      2451/83640     2%
Info: 	              DP16KD:       2/    208     0%
```

| Part | Baseline e57227c | Release 1.1 (2662fa9) | Release 1.2 (2b6fef9) |
|---|---|---|---|
| Trace unit, LUTs / flip-flops | 2,437 / 2,308 | 2,660 / 2,434 | 2,678 / 2,451 |
| Trace unit above the baseline | | 223 / 126 | 241 / 143 |
| Trigger module alone | | 103 / 118 | 103 / 118 |
| Shares in the bridges, tracker, bank and subsystem | | 16 / 28 | 16 / 28 (not measured again) |
| Total by difference | | 239 / 154 | 257 / 171 |
| Limit | | 243 / 230 | 243 / 230 |

By difference the total is 257 LUTs, 14 over the limit of 243, and 171 of 230
flip-flops, so the LUT limit is not met by this measure. The trigger module is
unchanged since release 1.1 (103 LUTs and 118 flip-flops alone). The 18 LUTs
and 17 flip-flops that the trace unit gained since 545d091 are this release's
fixes, each measured by its own difference: the staging reads kept off the
written word (+20 LUTs, +13 flip-flops, `runs/trace-collision.md`), the
command sequence bit (-1, +3, `runs/trace-arm.md`) and the memory clock path
(-1, +1). The shares in the transmit bridges and the other units were not
measured again, because the bridges changed for the fabric margin and a
difference would count that change too, so the release 1.1 figures stand in.

## Full-length runs

The figures equal those of release 1.1: 2,629,632 samples of
`full-length-paths` in 321 bursts equal to the model, 18 write-backs
compared, latency 672 fabric cycles on every burst, peak occupancy 278, and
the whole memory captured (986,895 blocks, 67,108,864 bytes) in 0.2937 s at
215.04 MB/s of probe words and 228.48 MB/s written. The generation-wrap and
age-limit replays pass.

## Routes before the release

| Route | Netlist | Result |
|---|---|---|
| `bd260d3a873f1177` | copies only (87da679) | all four seeds meet every check, fabric 0.38 to 0.96 ns, memory 0.43 ns on seed 4 (`runs/margin-1.2.md`) |
| `18ef47b8903ecb8f` | copies and bridge flags (3f7e9bf) | seeds 1, 2 and 4 meet every check, fabric 0.77 to 1.18 ns, memory 0.73 and 0.83 ns; seed 3 stopped unrouted |
| `70d38829ace4ae51` | every change but the memory clock path | seed 1 routed in 1,277 s with the core clock at 0.58 ns (an actuator table read through a multiplier at (54,10)); the other seeds were stopped unrouted for the release |

## Failed or unchecked

- Seed 1 misses the fabric clock (-0.09 ns), and the observation clock keeps
  less than 1 ns on seeds 2 and 4. The release still meets the requirements'
  rule (committed seed and at least one other), but not this release's bars.
- The core clock's 1 ns bar holds on every seed here, but the route before
  the release gave 0.58 ns on an actuator's table read through a distant
  multiplier, so it rests on placement.
- The trigger's size by difference is over its LUT limit, as above.
- Coverage is 96.9%. `tracker_capture.sv` has 98 of 109 lines covered and
  the observation bridge 104 of 106; the lines of a full window crossing FIFO
  are reached by no top-level case.
