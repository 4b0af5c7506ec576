# Sensor bus through a core reset

The sensor unit bench runs in the trace suite:

    make -C rtl/trace/tests test BUILD=$PWD/build/trace

## Cause

At commit b7cd740 the bit engine, its line drivers and its quarter timer all
took the core reset as an asynchronous clear. `sensor_core_reset` resets the
unit while the sensor sends bit 2 of the first byte, 20 cycles into a clock-low
quarter, and the clear released the clock at once. The sensor saw a clock low
of 21 core cycles against the 70 that the fast-mode 1.3 us needs, and
`sensor_bus_timing` failed:

    shortest tLOW       21 cycles,    391 ns
    FAIL sensor_bus_timing [timing] tLOW below the fast-mode limit 1 times

Any reset that lands in a low phase, or in a high phase while the master holds
the data low, does the same, so the core reset of a clock loss, the core reset
command and the host reset command could all give the sensor a short phase or
a stop inside its byte.

## Fix

Commit 118a01a follows the Sensor bus section of the subsystem interfaces
document, which was written first (commit 78f0236).

- The line drivers, the line synchronizers and the quarter timer are cleared
  only by the board reset, which the reset controller now synchronizes to the
  core clock for this unit alone.
- The engine takes the core reset through a two-flop synchronizer and then
  finishes the cut bit with the data released, one line per quarter end, so no
  phase is shortened and no start or stop is made.
- A poll that finds the data line low sends nine clock pulses with the data
  released and a stop, and starts the read two quarters later if the line is
  then high. Register 0x07 counts recoveries and those that left the line low,
  and bit 8 of 0x06 shows the latter until the next start.

## Results

The new `sensor_reset_sweep` case resets the unit at 156 points of a read and
of a recovery, one quarter and one cycle apart so that every cycle of a quarter
is hit, half of them for one cycle and half for 200. `sensor_reset_hold` holds
a core reset for 5,000 cycles and asserts a configuration reset in mid-read,
and `sensor_recovery` checks the recovery's line changes cycle by cycle with a
sensor that never lets go, one that lets go within the pulses, and a poll
enable cleared during a recovery. At commit 118a01a:

    156 core resets, longest wind-down 109 cycles (2028 ns), 44 recoveries after them
    shortest tLOW       72 cycles,   1339 ns
    shortest tHIGH      38 cycles,    707 ns
    11 passed, 0 failed

| Figure (core cycles) | Fast-mode minimum | b7cd740 | 118a01a |
|---|---|---|---|
| tLOW | 70 | 21 | 72 |
| tHIGH | 33 | 72 | 38 |
| tHD;STA | 33 | 36 | 36 |
| tSU;DAT | 6 | 36 | 36 |
| tSU;STO | 33 | 36 | 38 |
| tBUF | 70 | 2,122 | 72 |
| Sensor bench | | 6 passed, 1 failed | 11 passed, 0 failed |

The 38-cycle high is the single quarter of the wind-down's last pulse and the
72-cycle bus free time is the gap between a recovery's stop and its start,
both as specified. The bench's lines rise in the cycle they are released, so on
the board each released quarter is longer by the rise time.

At the same commit `make lint` passes, `scripts/unit_tests.sh build/units`
passes all eight suites, `make -C tb test` gives 73 passed and the 4 listed
misses, and the four-state run (`make -C tb four-state`) checks 2,457 fabric
cycles with no unknown control output. `make synth` passes with 49,112 LUT4 and
35,802 flip-flops for the whole board design.

## Checks seen failing

Each change below was made to a copy of `sensor_bus.sv` and run against the
unit bench. The bench-side faults of `rtl/trace/tests/faults.txt` cover the new
tags as well (`make -C rtl/trace/tests faults`).

| Change to the RTL | Checks that failed |
|---|---|
| Core reset as the engine's asynchronous clear, as before | `timing`, `protocol` (stop inside a byte), `reset_hold` |
| Clock released after one low quarter in the wind-down | `timing` (tLOW, 32 times) |
| Data released under a high clock in the wind-down | `wind_down`, `protocol` |
| Eight recovery pulses | `recovery_pins`, `timing` (tBUF) |
| No start after a recovery that frees the line | `read_after_reset`, `recovery_pins`, `code` |
| Stuck count not kept, status bit never cleared | `recovery_status` |
| Clock pulled by the board reset | `board_reset`, `reset_lines` |
| No poll | `no_poll`, `read_after_reset` |

## Not run

- The top-level testbench's sensor model checks no bus timing, so the
  subsystem cases show only that reads still complete.
- `make full` was not rerun, so the new board reset synchronizer and the core
  reset sampled by the engine are not in a routed crossing check.
- The wind-down counts core cycles. While the core PLL is unlocked its clock
  can run off frequency, and the bench does not model that.
