# Ports, bridges and scheduler: out-of-context timing and testbench figures

We timed the transmit and observation units alone with nextpnr-ecp5
`--out-of-context --85k --package CABGA381 --speed 8 --placer static --seed 1`,
a third above their clocks (fabric and observation 163.85 MHz, core 71.68 MHz).
Single units go through the repository flow,
`make ooc UNIT=<unit> CLOCK_MAP="clock=<fabric|observation|core>"`, and the
whole transmit path (timebase, burst control, four bridges and the port) through
`make -C fpga ooc`, because the transmit port has no register-to-register path
of its own.

## First pass

The first pass met every target, but three paths were close.

```
observation_bridge  clock  163.84  163.85  169.89  0.22  met
transmit_path  fabric_clock  163.84  163.85  170.65  0.24  met
Info: Critical path report for clock 'clock' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source sample_valid_..._TRELLIS_FF_Q.Q
Info:    routing  1.00  3.60 Net sample_valid_LUT4_C_1_Z[1] (81,49) -> (71,48)
Info:                          Sink window_crossing.write_accept_LUT4_Z.B
```

The observation window's counters decided the FIFO's write enable in the same
cycle as the 32-way storage decode. In the bridge the buffer occupancy, a
10-bit subtraction, fed both the full flag and the statistics enables.

A later change broke the transmit path. We moved the descriptor's tick
assignment four cycles back, which put a subtraction in front of the three
event adders:

```
ERROR: Max frequency for clock 'fabric_clock': 157.31 MHz (FAIL at 163.85 MHz)
Info:   clk-to-q  0.40  0.40 Source timebase.timestamp_TRELLIS_FF_Q_1.Q
Info:                          Sink bursts.arrived_times_CCU2C_S1_A1_...
```

## Fixes

- Burst control registers the tick's unit on arrival and works out the event
  times in the next cycle, from registers. It compares events with a registered
  next-cycle timestamp, so the constant -1 drops out of every adder.
- The bridge takes its full flag from the pointers' wrap bit and low bits, with
  no subtraction, and counts underruns, overflows and the peak from events
  registered one cycle earlier.
- The observation bridge registers each window sample and its write enable
  once more before the crossing FIFO.
- The scheduler's check of N against 7 L uses a shift and a subtraction, so it
  no longer takes a multiplier.

## Results

| Unit | Clock | Target (MHz) | Before | After | Slack (ns) | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| transmit path (fpga/ooc) | fabric | 163.85 | 170.65, then 157.31 | 178.51 | 0.50 | 2342 | 2246 | 4 |
| transmit path (fpga/ooc) | core | 71.68 | 176.52 | 184.95 | 8.54 | | | |
| transmit_bridge | fabric | 163.85 | 185.98 | 185.53 | 0.71 | 513 | 466 | 1 |
| transmit_bridge | core | 71.68 | 196.97 | 211.86 | 9.23 | | | |
| burst_control | fabric | 163.85 | 226.45 | 201.57 | 1.14 | 267 | 327 | 0 |
| transmit_registers | fabric | 163.85 | 308.74 | 308.74 | 2.86 | 399 | 785 | 0 |
| observation_port | observation | 163.85 | 204.21 | 204.21 | 1.21 | 315 | 158 | 0 |
| observation_bridge | observation | 163.85 | 169.89 | 193.76 | 0.94 | 1238 | 1526 | 0 |
| observation_bridge | core | 71.68 | 198.81 | 215.33 | 9.31 | | | |
| slot_scheduler | core | 71.68 | 108.87 | 162.31, then 126.31 with the clamps | 6.03 | 576 | 430 | 2 |

Seeds 2 to 4, run by hand with the same command and `--seed N` on the same
netlists, also meet every target:

| Unit | Clock | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| transmit path | fabric | 174.61 | 172.47 | 179.08 |
| transmit path | core | 200.52 | 209.73 | 211.01 |
| observation_bridge | observation | 202.55 | 204.71 | 197.51 |
| observation_bridge | core | 208.46 | 205.51 | 194.59 |
| observation_port | observation | 200.28 | 208.90 | 189.11 |

Every run reports no hold violation. The OOC netlists keep their I/O buffers, so
the utilization lines also list TRELLIS_IO cells, which we ignore.
`transmit_port` alone reports "no interior timing paths found", and the flow's
checker marks it UNCHECKED, so it counts only through the transmit path row.
The observation bridge's register FIFO (32 x 32 flops and its read
multiplexer) is most of its LUTs.

## Crossings in the transmit path

Routed again with `--detailed-timing-report`, the transmit path gives the
crossing check its first real input:
`python3 scripts/check_crossings.py --crossings doc/spec/clocks.rst --clocks
scripts/clock_targets.csv --report build/ports/ooc-transmit_path/report-detailed.json`.
The first attempt found 615 unlisted arcs. The FIFO's read data fed the
bridge's buffer and control logic directly, so every net behind the read
multiplexer was a core-to-fabric arc with a generated name, and the top
pointer bit was routed under its binary name. The bridge now registers the read
data at once, and the table lists the second names.

```
crossing                                                 kind      bits    min    max spread  bound
descriptor_crossing.held_data                            level       53   0.70   1.18   0.48  16.28
bridge.crossing.write_gray                               gray        16   0.84   1.38   0.53  18.60
bridge.crossing.read_gray                                gray        16   0.70   1.10   0.41   8.14
bridge.crossing_data                                     level      132   0.96   3.67   2.72  16.28
crossings FAILED: unlisted crossing: net 'descriptor_ready_LUT4_Z_C[2]' from core_clock to fabric_clock
```

Every listed spread is well inside its bound. One arc is still unlisted: the
descriptor's request toggle reaches nextpnr under a generated bus name that
synthesis gave the same bit, so the check cannot match it by name. The other
findings of that run are rows of units outside the transmit path.

## Clamps, stop and actuator latency

The scheduler now reads a stored power level above 224 as 224 and limits the
sensor temperature to 96 where it is taken. Re-timed with
`make ooc UNIT=slot_scheduler CLOCK_MAP="clock=core"`, the critical path now
runs from the schedule table's unregistered read port through the power
compare into the entry registers:

```
Info:   clk-to-q  4.26  4.26 Source schedule_table.memory.0.0.DOB7
Info:                          Sink fetched_entry_LUT4_Z_4.D
Info: Max frequency for clock 'clock': 126.31 MHz (PASS at 71.68 MHz)
```

It stays 6.03 ns inside the 71.68 MHz target, so we left the compare where it
is. `make -C fpga ooc` on the unchanged transmit path gives the same 178.51 MHz
(fabric) and 184.95 MHz (core) as before.

The transmit testbench used an actuator stand-in of 12 core cycles, while
`gain_actuator` takes 8. The stand-in is now 8 cycles, and a real
`gain_actuator` on path 0 is checked on every cycle against the stand-in and
the bridge's write gate. Its `tables_ready` follows each `expand_request`
after 300 core cycles, so the preparation slots run with no ready tables and
no symbol, and the actuator reports no late expansion. The testbench also
stops the schedule once per phase, in the slot of entry 0 so that the slot
that would follow transmits, and restarts it.

## Routed crossing names of the resets

`make -C fpga crossings-route` routes the scheduler, burst control, the
timebase and one transmit bridge with resets registered in their own clocks
(`fpga/ooc/reset_crossings.sv`) and runs the crossing check against
`doc/spec/clocks.rst`. Every named row of these units matches its routed nets
and meets its bound:

```
crossing                                                 kind      bits    min    max spread  bound
unit_toggle                                              level        1   0.87   0.94   0.07  37.20
descriptor_crossing.request_toggle                       handshake    1   0.90   0.97   0.07  18.60
descriptor_crossing.acknowledge_toggle                   handshake    1   0.87   0.94   0.07   8.14
descriptor_crossing.held_data                            level       49   0.71   1.40   0.69  16.28
bridge.crossing.write_gray                               gray         4   0.71   1.14   0.43  18.60
bridge.crossing.read_gray                                gray         4   0.71   0.96   0.25   8.14
bridge.crossing_data                                     level       33   0.96   3.59   2.63  16.28
crossings FAILED: unlisted crossing: net 'core_reset_sync.first_stage_TRELLIS_FF_DI_Q_LUT4_C_Z' from core_clock to fabric_clock (cell bridge.crossing.read_reset_sync.first_stage_TRELLIS_FF_Q)
```

The check still fails. The AND of two domain resets in front of each reset
synchronizer is routed under a name that synthesis derives from the source
reset flop, so the new `reset` rows (`bridge.crossing.both_reset_n` and the
others) find no routed net under their RTL name, and the one reset arc that
nextpnr reports as cross-domain is unlisted. nextpnr gives each of these nets
one clock, so the other reset ANDs show up as same-domain nets and are not
checked at all. Matching reset rows by their destination synchronizer cell
would fix both. The other rows without a routed net belong to units outside
this wrapper. In this wrapper the fabric clock also misses its target (153.66
MHz, a burst control compare into the frame counter with 4.85 ns of routing),
while the same RTL meets 178.51 MHz in the transmit path run, so the margin of
that path depends on placement.

## Restart hold after a stop

A restart soon after a stop lost the last slot's lagged changes. The stop sends
the idle descriptor at its boundary, and the restart's preparation slot sent
its own descriptor at the first unit start after the entry fetch, 11 units
later when the host wrote `RUN` right after `STATUS` bit 0 fell. That third
descriptor pushed the last slot's descriptor out of `burst_control`, which
holds two, while its events at `E + delta` (delta 300 to 511) were still
pending. With two entries of 48 to 56 units, the second transmitting, a
testbench run that stopped in the second entry and restarted at once saw
`TIMING` bits 15:8 count overruns on every round. At a delta of 511 the
amplifiers and switch never entered transmit for that slot. At 300 the stop's
idle descriptor was dropped instead, by the descriptor after the preparation
slot, and the outputs went idle 11 units late.

The scheduler now holds the restart's first unit start until 26 units after
the stop boundary. The slot before the stop lasted at least 48 units, so its
last event comes at most 672 + 511 - 768 = 415 cycles after that boundary.
Any two descriptors that are not adjacent are then at least 768 + 416 = 1,184
cycles apart, and two entries suffice. The count runs in `units_left`, which
is idle between a stop and the next start, so `burst_control` and its fabric
paths are unchanged. The same run then passed with no overrun, also with the
preparation slot stopped and restarted at once twice per round.

Out of context (`make ooc UNIT=slot_scheduler CLOCK_MAP="clock=core"` and
`make -C fpga ooc`, seed 1):

```
Info: Max frequency for clock 'clock': 135.74 MHz (PASS at 71.68 MHz)
Info: Max frequency for clock 'fabric_clock': 179.18 MHz (PASS at 163.85 MHz)
```

| Unit | Clock | Target (MHz) | Before | After | Slack after (ns) | LUT4 before, after |
|---|---|---|---|---|---|---|
| slot_scheduler | core | 71.68 | 138.91 | 135.74 | 6.58 | 579, 613 |
| transmit path (fpga/ooc) | fabric | 163.85 | 179.18 | 179.18 | 0.52 | 3012, 3012 |
| transmit path (fpga/ooc) | core | 71.68 | 183.86 | 183.86 | 8.51 | |

The transmit path's netlist is identical before and after. The scheduler's
critical path is still the table read into the power clamp. The full design
was not routed again for this change. The transmit chain testbench restarts
long after its stop, so it passes either way and does not reach the hold.

## Testbench figures

Command: `make -C fpga all`, which lints the units, runs `fpga/check_pins.py
--self-test`, the transmit chain testbench at nine core clock phases, the
observation testbench at five lane phases, the crossing testbench at three
clock pairs, the symbol source testbench, and the planted faults. Logs are in
`build/ports/`.

| Figure | Value | Source |
|---|---|---|
| Tick to first frame nibble | 672 cycles on every burst, 30 bursts per phase, 9 phases | `transmit_<phase>.log` |
| Descriptor arrival after its tick | 11 to 13 cycles | `transmit_<phase>.log` |
| First buffer write after the tick | 34 to 35 cycles (actuator stand-in of 8 core cycles, checked against `gain_actuator`) | `transmit_<phase>.log` |
| Stop | 1 per phase, outputs idle at `T_b + 672 + delta`, no burst playing at the amplifier edge | `transmit_<phase>.log` |
| Operating point | powers 10, 200, 100, 224 (255 programmed) and 30, temperature 120 taken as 96 on 10 expansions | `transmit_<phase>.log` |
| Late expansions of `gain_actuator` on path 0 | 0, preparation slots included | `transmit_<phase>.log` |
| Bridge buffer peak | 281 of 512 | `transmit_<phase>.log` |
| Amplifier enable edges at `E - 16` | 43 checked per phase, the stop included | `transmit_<phase>.log` |
| Observation lock | tap 41 to 99, eye 57 to 66 taps, word offsets 0, 2 and 3 | `observation_<phase>.log` |
| Observation crossing backlog | 19 samples of 32 | `observation_<phase>.log` |
| FIFO and handshake words, 8 one-sided resets | 6,944 to 14,932 and 2,182 to 4,231 delivered in order, no gap away from a reset | `crossings_<period>.log` |

Each phase of the transmit testbench includes a core reset and a fabric reset
in mid-traffic, with the first access in the first cycle after release. The
observation testbench includes an observation reset in mid-window and a
`capture_start` in the first cycle after a core reset, which is dropped and
flagged as specified.

## Checks seen to fail

| Planted input | Result |
|---|---|
| Burst start compared one cycle late (`first_bit_time - 12'd2`) | transmit testbench FAIL with 116 errors |
| Expected offset 674 instead of 672 | transmit testbench FAIL with 33 errors |
| Observation crossing FIFO of 16 instead of 32 | observation testbench FAIL with 28 errors |
| FIFO full flag without the inverted top bits | crossing testbench FAIL, no word ever written |
| Symbol source sample expected three cycles after the read | symbol source testbench FAIL with 22 errors |
| Actuator stand-in of 12 core cycles against the real 8 | transmit testbench FAIL with 177 errors |
| Scheduler without the power and temperature clamps | transmit testbench FAIL with 11 errors |
| Stop boundary sending the next entry's descriptor | transmit testbench FAIL with 2,053 errors (amplifiers on, bursts without a boundary) |
| Pin on a wrong bank, side, pair or function | `check_pins.py --self-test` catches all four |
| `tx_frame` moved onto the clock's A pin | `check_pins.py` FAIL with 3 problems |
| Board document row differing from the LPF | `check_pins.py` FAIL with 1 problem |
| Missing database file | `check_pins.py` FAIL, exit 1 |

## Not checked

- The lane timing budgets in `doc/spec/clocks.rst` rest on assumed board and
  device figures. No run of ours measures them.
- The reset rows of the crossing table matched no routed net by name when
  this record was written (see "Routed crossing names of the resets"). The
  check has since learned to follow the synthesized netlist to the
  destination synchronizers (commit 6f67796), and a later route of this area
  (`build/crossings/ooc-transmit_path`, `build/ports/ooc-reset_crossings`)
  matched every row of its units within bound. That later route is not
  recorded here.
- `make -C fpga crossings-route` was run once, on seed 1.
- The transmit port alone has no internal path to time, see above.
- The other units ran on seed 1 only.
- The full design's routed crossings against `doc/spec/clocks.rst` are not
  checked. One route of the whole board (`make synth pack`, then nextpnr-ecp5
  with the LPF, `--placer static --seed 1 --detailed-timing-report`) was
  stopped after 78 minutes with 99,271 arcs still to route, on a netlist from
  before the last bridge change. The same netlist synthesized and packed with
  this LPF and every constraint check passing: 108 port bits located, all with
  an I/O standard, on 7 banks.
- The testbenches model the core PLL as an exact 7:16 clock pair with a fixed
  phase. A drifting pair, which the first version of the testbench had by
  mistake, shortens a slot by one core cycle when the synchronizer phase
  slips, and a symbol of exactly 7 L samples then loses its last sample.
