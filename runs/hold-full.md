# Hold on the full design

Every flip-flop, block RAM and I/O register of the full design is clocked from
one of six global networks, and nextpnr 0.11.1 gives those networks no
insertion delay. Its own hold analysis therefore cannot fail on this design
(`runs/hold-probe.md`). We now time hold ourselves from the SDF that nextpnr
writes for a routed netlist. The three saved routes of release 1.1, first run
(`runs/release-1.1.md`, fresh clone of fa74058, route key `64246a115a5c917f`)
meet hold on every clock with at least 0.317 ns.

## Method

`scripts/check_route.sh` has nextpnr time the seed's `routed.json` again and
write the SDF, with the device options and constraint file of the seed's own
route command, and then runs `scripts/check_hold.py` into `hold.txt`:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json SEED/routed.json --lpf fpga/top.lpf \
  --no-pack --no-place --no-route --sdf SEED/routed.sdf --log SEED/sdf.log
python3 scripts/check_hold.py --sdf SEED/routed.sdf --routed SEED/routed.json --clocks scripts/clock_targets.csv
```

The check reads every line of the SDF and stops on any line it cannot place.
Clock-to-output arcs of flip-flops, block RAM ports and I/O logic launch
data. The earliest arrival of each launching clock is carried through the
cell arcs and wires to every pin with a hold check. The hold slack of a pin
is that arrival in the min column less the largest hold value of the three
columns. Launch and capture clocks on one global network are taken to arrive
together, because the device data give the network no delay. Package pins
launch nothing, as in nextpnr. The check fails on a negative slack, on a
clock pin that is not fed by a global buffer with zero delay, on a clock
network that reaches a data pin, on a clock with no endpoint of its own, on a
combinational loop, on a cell output that no arc leads to (other than a
constant, a pin, a clock cell or the I/O logic's pad side) and on a reported
clock target that matches no network.

The hold values that decide the result are those of the SDF:

| Cell | Pin | Hold (ps) | Clock to output (ps) |
|---|---|---|---|
| `TRELLIS_FF` | `DI` | 213 to 232 | 329 to 395 |
| `TRELLIS_FF` | `M` | 196 to 231 | |
| `TRELLIS_FF` | `CE` | 113 to 116 | |
| `TRELLIS_FF` | `LSR` | 0 | |
| `DP16KD` | `DIB`, `WEA`, `ADB`, `CEA`, `CEB`, `DIA`, `ADA` | 197, 88, 86, 74, 71, 30, 5 | 4,074 to 4,263 |
| `IOLOGIC`, `SIOLOGIC` | every pin | 0 | 500 |

## Results

We ran `scripts/check_route.sh` of commit 19dea1f on seeds 1, 3 and 4, each
with its saved route files, and every check passed on every seed. The SDF of
seed 3 is byte for byte the one written before with the same command. On the
probes the SDF written this way holds the same lines as the one written
during the route, in another order. Each seed took 74 to 80 s in
`scripts/check_route.sh`, of which the SDF took 44 s and the hold check 14 s
(seed 3, measured alone, 3.0 GB and 1.1 GB of memory).

Worst hold slack per clock (ns). An endpoint is a pin with a hold check that
a launch of its own clock reaches (data, enable, reset and block RAM pins).

| Clock | Endpoints | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `core_clock` | 82,980 | 0.317 | 0.317 | 0.359 |
| `fabric_clock` | 4,639 | 0.359 | 0.359 | 0.359 |
| `observation_clock` | 3,104 | 0.359 | 0.359 | 0.359 |
| `memory_clock` | 2,573 | 0.359 | 0.359 | 0.359 |
| `host_clock` | 813 | 0.359 | 0.359 | 0.359 |
| `converter_reference` | 10 | 0.363 | 0.469 | 0.407 |

The same endpoints in single SDF columns (min / typ / max, ns):

| Clock | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|
| `core_clock` | 0.317 / 0.355 / 0.393 | 0.317 / 0.355 / 0.393 | 0.394 / 0.434 / 0.474 |
| `converter_reference` | 0.398 / 0.439 / 0.480 | 0.488 / 0.561 / 0.634 | 0.442 / 0.499 / 0.556 |
| every other clock | 0.394 / 0.434 / 0.474 | 0.394 / 0.434 / 0.474 | 0.394 / 0.434 / 0.474 |

Two path shapes set every figure. A flip-flop that drives the `M` input of
another over the shortest such route (261 ps in the min column) keeps
329 + 261 - 231 = 359 ps. On seeds 1 and 3 a tap index register reaches the
port B address of a gain table RAM over 74 ps, and the address hold of 86 ps
leaves 317 ps:

```
$glbnet$core_clock: worst 0.317 ns, launch subsystem.path_actuator[3].actuator.tap_index_TRELLIS_FF_Q_21, capture subsystem.path_actuator[3].actuator.gen_table[0].table_ram.memory.0.0/ADB6
    subsystem.path_actuator[3].actuator.tap_index_TRELLIS_FF_Q_21/Q 0.329
    subsystem.path_actuator[3].actuator.gen_table[0].table_ram.memory.0.0/ADB6 0.403
```

| Seed | Clock | Launch | Capture pin |
|---|---|---|---|
| 1 | core | `path_actuator[0].actuator.tap_index_TRELLIS_FF_Q_13` | `path_actuator[0].actuator.gen_table[2].table_ram.memory.0.0/ADB6` |
| 1 | fabric | `bursts.event_time_TRELLIS_FF_Q_41` | `bursts.fired_LUT4_Z_D_LUT4_D_Z_LUT4_Z_C_LUT4_Z_B_TRELLIS_FF_Q/M` |
| 1 | observation | `observation.data_history_TRELLIS_FF_Q_18` | `observation.sample_TRELLIS_FF_Q_17_DI_LUT4_Z_1_B_TRELLIS_FF_Q/M` |
| 1 | memory | `trace.controller.read_pipe_TRELLIS_FF_Q_7` | `trace.controller.read_pipe_TRELLIS_FF_Q_11/M` |
| 1 | host | `bridge.parameters_TRELLIS_FF_Q_11` | `bridge.parameters_TRELLIS_FF_Q_14/M` |
| 1 | reference | `monitor.reference_divider.reset_sync.first_stage_TRELLIS_FF_Q` | `monitor.reference_divider.reset_sync.first_stage_TRELLIS_FF_DI/M` |
| 3 | core | `path_actuator[3].actuator.tap_index_TRELLIS_FF_Q_21` | `path_actuator[3].actuator.gen_table[0].table_ram.memory.0.0/ADB6` |
| 3 | fabric | `path_bridge[0].bridge.crossing.g_pointer_sync[2].write_to_read.first_stage_TRELLIS_FF_Q` | `path_bridge[0].bridge.crossing.g_pointer_sync[2].write_to_read.first_stage_TRELLIS_FF_DI/M` |
| 3 | observation | `observation.data_history_TRELLIS_FF_Q_4` | `observation.sample_TRELLIS_FF_Q_DI_LUT4_Z_3_B_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_Q/M` |
| 3 | memory | `monitor.converter_lock_sync.first_stage_TRELLIS_FF_Q` | `monitor.core_lock_sync.first_stage_TRELLIS_FF_DI_Q_TRELLIS_FF_Q/M` |
| 3 | host | `bridge.parameters_TRELLIS_FF_Q_6` | `bridge.parameters_TRELLIS_FF_Q_8/M` |
| 3 | reference | `monitor.reference_divider.toggle_TRELLIS_FF_Q` | `monitor.reference_divider.toggle_TRELLIS_FF_Q/DI` |
| 4 | core | `bank.clear_sending_TRELLIS_FF_Q` | `bank.history_clear_TRELLIS_FF_Q/M` |
| 4 | fabric | `path_bridge[1].bridge.crossing.g_pointer_sync[1].write_to_read.first_stage_TRELLIS_FF_Q` | `path_bridge[1].bridge.crossing.g_pointer_sync[2].write_to_read.first_stage_TRELLIS_FF_DI_Q_TRELLIS_FF_Q/M` |
| 4 | observation | `observation.frame_history_TRELLIS_FF_Q_7` | `observation.word_offset_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_A_LUT4_C_Z_TRELLIS_FF_Q/M` |
| 4 | memory | `resets.core_delay.first_stage_TRELLIS_FF_Q` | `resets.core_delay.first_stage_TRELLIS_FF_DI/M` |
| 4 | host | `bridge.parameters_TRELLIS_FF_Q_13` | `bridge.parameters_TRELLIS_FF_Q_30/M` |
| 4 | reference | `monitor.reference_divider.reset_sync.first_stage_TRELLIS_FF_Q` | `monitor.reference_divider.reset_sync.first_stage_TRELLIS_FF_DI/M` |

Every name above lies under `subsystem.`. Some flip-flops carry the name of a
neighbouring net, because synthesis names a cell after the net it drives, so
a capture pin in a synchronizer's first stage can belong to its second stage.

## Paths between clocks

The same 1,001 endpoints are reached from another clock on all three seeds.
No two clocks of the design are timed as synchronous. The core and fabric
clocks are locked 7:16 by the core PLL, but the specification lets the lock
phase differ between relocks and passes every crossing through the
synchronizer cell, so `scripts/check_route.sh` names no pair with
`--synchronous` and the pairs are only counted. `scripts/check_crossings.py`
bounds these routes.

| Launch clock | Capture clock | Endpoints |
|---|---|---|
| `core_clock` | `fabric_clock` | 204 |
| `core_clock` | `memory_clock` | 168 |
| `core_clock` | `host_clock` | 43 |
| `core_clock` | `observation_clock` | 27 |
| `fabric_clock` | `core_clock` | 256 |
| `fabric_clock` | `memory_clock` | 1 |
| `observation_clock` | `core_clock` | 122 |
| `observation_clock` | `memory_clock` | 1 |
| `memory_clock` | `core_clock` | 58 |
| `memory_clock` | `host_clock` | 40 |
| `memory_clock` | `fabric_clock` | 6 |
| `memory_clock` | `observation_clock` | 2 |
| `memory_clock` | `converter_reference` | 2 |
| `host_clock` | `core_clock` | 55 |
| `host_clock` | `memory_clock` | 11 |
| `host_clock` | `fabric_clock` | 2 |
| `host_clock` | `observation_clock` | 2 |
| `converter_reference` | `memory_clock` | 1 |

## Counted aside

- 58 wires leave package pins and launch nothing, and neither do the 11
  wires from the PLL lock outputs.
- 77 block RAMs have no clock on their unused port B. The check fails if
  such a port launches into logic or captures a launched path, and none does.
- The 10 input registers of the host bus sample on the falling edge. They
  are timed as if on the rising edge, which can only lower their slack.
- Launch arcs on global clocks: 36,688 flip-flops, 3,654 block RAM outputs,
  25 `IOLOGIC` and 42 `SIOLOGIC` outputs. The multipliers are not registered,
  so they only pass data through their 2.33 to 3.07 ns arcs.

## Probes and written cases

`make flow-test` runs the check on the seven hold probes as nextpnr routes
them, and on 18 SDF files written by hand in `tests/cases/flow/hold_sdf/`.
At commit 19dea1f it gave 118 passed and 2 failed, the two listed misses of
`scripts/check_timing.py`.

| Probe | Check | Reason |
|---|---|---|
| `far_stage`, `far_stage_allow_fail` | fails | capture clock from the far lookup table (4.62 ns), launch clock straight from the pin |
| `far_stage_shared` | fails | both clocks from the far lookup table |
| `chain_late_capture`, `chain_late_launch` | fails | one clock behind four lookup tables, the other from the pin |
| `pll_outputs` | fails | each PLL output reaches its flip-flop over 1.78 to 1.85 ns of fabric, with no global buffer |
| `global_spread` | passes | 4 endpoints, 0.469 ns |

The check does not add clock routes, so each probe whose clock reaches a
flip-flop over fabric fails as not checked, including `far_stage_shared` and
`chain_late_launch`, whose summed slacks are positive.

The written cases cover a clean design, a crossing, a same-clock violation
on a zero-delay global clock (-0.121 ns), a path that meets hold in every
single column but not with the earliest arrival against the largest hold
(-0.040 ns), a global clock with 5 ps of delay, a clock network into a lookup
table, a loop, a cell without arcs, a missing, unparsed, cut-short or
nanosecond SDF, a pin with two drivers, a clock with no endpoint of its own, a
missing clock target, unclocked RAM ports and a crossing between clocks named
synchronous. Each failing case names the finding that it must fail on.

The check was seen to fail on bad input:

- With the slack taken against the hold of the min column instead of the
  largest,
  `hold_sdf/mixed_columns` and `hold_sdf/same_clock_violation` failed.
- With any delay accepted on a global network, `hold_sdf/clock_delayed`
  failed.
- With lookup tables taken as untimed sources, `hold_sdf/cell_without_arcs`
  failed.
- With `--85k` removed from a seed's route command, nextpnr wrote no SDF and
  the seed's hold verdict was 2 (not checked).

## Not covered

- The global networks have no skew in the device data, so the worst
  same-clock slack above (0.317 ns) is the skew between a launch and a
  capture flip-flop on one network that the design tolerates. No figure of
  ours bounds the real skew.
- On-chip variation is not modelled. Each column is one corner for the whole
  chip, and the mixed figure only sets the earliest column against the
  largest hold.
- The edge clocks and the gearboxes (`ODDRX2F`, `IDDRX2F`), the pins and the
  I/O registers' pin side are not timed here. nextpnr gives the I/O logic
  fixed figures of its own (500 ps out, 0 ps hold), and the lane and
  interface budgets in `doc/spec/clocks.rst` cover the pins.
- Paths between clocks are counted, not timed.
- Seed 2 of the first run had not finished, so it has no hold figure here.
  Release 1.1 (`runs/release-1.1.md`, commit 997b36c) ran this check on all
  four seeds of the same routes: seeds 1, 3 and 4 gave the figures above, and
  seed 2 gave 0.359 ns on every clock but the converter reference (0.469 ns).
