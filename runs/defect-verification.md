# Trace collision count and sensor timeout verification

We tested the two defect fixes from the global register 0x06 description, the
Staging buffers section of the trace specification, the Clock-low timeout and
Stale temperature sections of the sensor registers, the sensor figures of the
clock specification and the Sensor timeout outcomes of the interfaces
document. Expectations come from those documents only. The fixes are those
of commit 05e5373. `make tb-test` ran on commit 84b18cb, `make unit-tests` and
the bench faults on ea2890a and `make lockstep` on 2f3085b. The RTL and the
unit benches are the same in all three, and the testbench differs only in
`sensor-clock-timeout-recovery`, which 84b18cb extends. Commit 3aeaab6 takes a
capture's end from the idle bit in the three trace cases, which we ran again
with their planted runs, with the same results.

```
make tb-test                        # 136 passed, 4 failed, the 4 listed misses
make unit-tests                     # 8 suites pass, trace suite 43 passed
make -C rtl/trace/tests faults      # 48 planted faults, every one caught
make lockstep                       # passes
```

## Trace collision count

Global 0x06 counted the read of the word being written that both staging
buffers made by design, so it could not show a real collision. The new
top-level case `trace-collisions` reads 0x06 after the memory initialization,
after a capture that the host stops and one that ends at the block limit, and
after readbacks from word 0, from word 43 (inside a burst) and of the last
burst alone. Each readback is compared with the memory model.

| Run | 0x06 after capture, then after each readback |
|---|---|
| commit 545d091 (before the fix) | 1, 10, 19, 27, then 28 and 37 for the second capture |
| 84b18cb | 0 throughout |
| 84b18cb with `staging-collision` planted | 1, 10, 19, 27, 28, 37 |

The planted fault is forced from `tb_top`. It holds the write buffer's read
enable high and the readback buffer's steering low, so both reads land on the
written word again. The readback data stay right, so only the count can show
it.

On the trace bench every memory cycle with `memory_collision` high is counted
over the whole run, and a final test requires none. `make -C rtl/trace/tests
test` also builds a copy of `trace_unit.sv` with the same two changes, made by
`plant_collision.sed`, and fails unless the bench run on that copy fails its
collision test. The copy gives 308 collision cycles, the figure of the design
before the fix in `runs/trace-collision.md`. With the clean bench put in the
copy's place the target failed, as it must.

## Capture armed after a limit

While writing `trace-collisions` we found that a capture armed after one that
reached its block limit can end at once. The memory side then never gets a
stop and stays busy in its capture state. A stop write is ignored, because the
core side has ended the capture, so by the RTL only a core or memory reset
frees it. `trace-arm-after-limit` moves the arm of 3-block captures in
steps of 2 ns after a readback of 560 words. On 84b18cb the third capture
writes nothing and does not end:

```
error: capture 3 after a limit, armed 4 ns later in the sweep, wrote 0 words and did not end, expected 56 words
```

The core side ends a capture on a status copy with the full bit once two
copies have arrived since the arm command left it, which is not the same as
two copies sent after the memory side took the command. A copy still carrying
the full bit of the last capture can then end the new one. The specification
says the copies must be sent after the command. A copy of `trace_unit.sv` that
also requires the busy bit in the same copy, so that a copy sent while the
memory side was still idle is ignored, passes `trace-arm-after-limit` (49
captures), `trace-capture` and `trace-collisions`, which supports the cause.
We did not change the RTL. The case is a listed miss, and `trace-collisions`
puts its capture at the limit last so that it does not meet this fault.

## Sensor clock-low timeout

The testbench sensor model can hold the clock low and let it go, and carries
on from the bit it was in. Its self-test holds the clock across twenty
quarters of a read and still reads the code.

| Case | Checked |
|---|---|
| `sensor-clock-timeout` | clock held in the master's acknowledge (bit 17). The data is released exactly 1,344,513 core cycles after the master released the clock, with no start or stop. 0x08 reads 0 halfway and 0x10001 after the timeout, 0x05 and 0x06 keep the first code. The next poll makes no change at the pins until the sensor lets go 600 us into it, then reads, and 0x08 reads 1 |
| `sensor-clock-timeout-recovery` | the same with the clock held in code bit 15, a zero that the sensor drives. The host clears the poll enable halfway through the stall, which clears the valid bit only, and sets it after the timeout. The timeout is placed by reads of 0x08 a thousand cycles either side, and the poll after the release recovers and then reads (0x07 reads 1) |
| both | idle slots of 1,000 units with the bank's override cleared. 193 expansions before the timeout and 6 while the temperature is stale take the first code's axis value (78), and 2 after the last read take the new one (60) |
| `sensor-temperature` | 0x08 reads 0x10000 after a NACK |

The sensor bench uses the real timeout as well, because the unit alone runs it
in about 0.2 s. The clock is held from each of the 28 falls of a read, from
pulse 3 and from the stop of a recovery, from before a poll with and without
the data held, and in a wind-down after a core reset. Each of the 33 timeouts
acts 1,344,513 cycles after the stall began, or after the engine left the
reset. A read of 0x08 in the timeout cycle returns the old value and one two
cycles later the new. The lines are released by the timeout alone, the code,
counts and axis are kept, a recovery is counted only once its entry has ended,
and the read after the release clears the stale bit. The bench's fast-mode
figures are those of commit 118a01a (`runs/sensor-bus-reset.md`).

Each check was seen to fail on a copy of the ea2890a tree whose `sensor_bus.sv`
has one change (the recovery case there does not yet clear the poll enable):

| Change | `sensor-clock-timeout` | Sensor bench, failed checks |
|---|---|---|
| timeout does not set the stale bit | 2 errors | 33 |
| timeout leaves the data low | 4 errors | 9 |
| timeout ends the read as a completed one | 8 errors | 105 |
| a read does not clear the stale bit | 1 error | 62 |
| axis value 0 while stale | 3 errors, 6 of 6 stale expansions | 28 |
| a NACK does not set the stale bit | `sensor-temperature` 1 error | 1 (`sensor_nack`) |

The planted expectations `timeout-cycles`, `stale-kept` and `recovery-pulses`
of the top-level list and `expect_timeout_cycle` and `expect_stale_nack` of
the sensor bench are caught as well.

## Cost

The two top-level timeout cases simulate about 26 ms each. Alone the first
took 36 s. In three runs of `make tb-test` on a machine shared with other
builds they took 72 to 172 s, and at 84b18cb 89 and 90 s, with their three
planted runs at 116 to 117 s. They are the five longest runs of the suite,
where the longest other run took 43 s at 84b18cb. The stage took 7 to 10
minutes in these runs, build included, because the runs go side by side.

## Not checked

- A timeout counter at 0xFFFF, and a sensor that never lets go over several
  polls (one timeout every poll interval plus timeout).
- At the top level, a core reset or a write of 0x01 during a stall. The bench
  covers the core reset in a wind-down only.
- A sensor that lets the clock go within a few cycles of the timeout. Its
  data then changes just before its clock rises. Both benches let go at least
  a quarter later.
- A real staging pointer fault. The planted collisions put the reads back on
  the written word, which is the only collision that the fix removes.
