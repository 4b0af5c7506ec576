# Host bridge, register bus, resets and clock monitor out of context

We timed each of our modules alone with the repository's out-of-context flow,
which synthesizes with `synth_ecp5 -nowidelut`, constrains every clock port a
third above its clock and runs
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --placer static --seed 1`.
The host clock target is 80 MHz (60 MHz plus a third), the core 71.68 MHz, the
memory clock 133.33 MHz and the fabric, observation and reference 163.84 MHz.
Every module met its targets on the first run with wide margin, so no fix was
needed. The table holds the runs after the recovery and answer-limit changes
below, and all six modules were timed again then.

```
make ooc UNIT=host_bridge CLOCK_MAP=clock=host
make ooc UNIT=register_bus
make ooc UNIT=global_registers CLOCK_MAP=clock=core
make ooc UNIT=clock_monitor CLOCK_MAP=clock=sdram
make ooc UNIT=reset_control
make ooc UNIT=count_crossing CLOCK_MAP=source_clock=sdram,destination_clock=core
```

| Module | LUT4 | FF | Clock | Target MHz | Achieved MHz |
|---|---|---|---|---|---|
| host_bridge | 301 | 172 | host | 80.00 | 207.86 |
| register_bus | 304 | 290 | core | 71.68 | 212.40 |
| | | | host | 80.00 | 424.99 |
| global_registers (6 collision groups, 4 events) | 696 | 230 | core | 71.68 | 222.12 |
| clock_monitor | 56 | 48 | memory | 133.33 | 335.35 |
| | | | fabric | 163.84 | 574.05 |
| | | | reference | 163.84 | 585.48 |
| reset_control | 17 | 29 | all five | | 547 and up |
| count_crossing | 64 | 63 | memory | 133.33 | 311.24 |
| | | | core | 71.68 | 1282.05 |

From the route logs:

```
Info: Max frequency for clock 'clock': 207.86 MHz (PASS at 80.00 MHz)          host_bridge
Info: Max frequency for clock 'core_clock': 212.40 MHz (PASS at 71.68 MHz)     register_bus
Info: Max frequency for clock 'host_clock': 424.99 MHz (PASS at 80.00 MHz)     register_bus
Info: Max frequency for clock 'clock': 335.35 MHz (PASS at 133.33 MHz)         clock_monitor
Info: Max frequency for clock 'fabric_clock': 574.05 MHz (PASS at 163.85 MHz)  clock_monitor
Info: Max frequency for clock 'observation_clock': 539.37 MHz (PASS at 163.85 MHz)  reset_control
```

Hold showed no violation line in any run. The host side of the register bus
is a handful of flops behind the handshake, so the core-side decoder with its
read-data OR tree sets the register bus figure. The global window is the
largest of our modules because of its 16-bit saturating counters, which take
102 carry cells.

The out-of-context runs do not time the crossings themselves. The request and
answer words of the register bus are held stable for at least two destination
cycles before they are sampled, and the routed delay of those buses must be
checked against the destination period in the full design. That check was not
run here.

## Simulation runs

| Command | Result |
|---|---|
| `rtl/host/tests/run_host_tb.sh` | passed in Verilator and in four-state Icarus with no unknown control output after reset, read of the global window 0.22 us from the last request byte to the first answer byte, status 6 after 17.10 us with the core clock stopped under lock, the late answer dropped, of 40 accesses around a core relock 7 refused and 33 completed, fabric, observation and memory resets each alone |
| `rtl/monitor/tests/run_monitor_tb.sh` | passed in both simulators, worst shutdown 0.77 us after a loss (38 stops at random phases and two lock losses, Icarus 0.82 us), 0.57 us for a clock 25% off frequency, worst recovery 4.11 us with the receiver locked and without one, 43 gearbox reset releases each on a fabric edge |
| `cells/ecp5/test/run_lockstep.sh` | passed, 200,000 cycles, 9,529 read-write collisions on `sram_1r1w`, 10,591 on `sram_2p` (3,541 write-write) |
| `cells/ecp5/test/run_lockstep.sh --planted` | every one of five wrapper faults caught |
| `cells/ecp5/test/check_inference.sh` | passed, six SRAM shapes map to DP16KD |

Each check was also seen to fail on a bad input:

- The lockstep testbench caught all five planted wrapper faults (bypass
  removed, write priority removed, read on write, inverted divider enable,
  test enable ignored), the first mismatch at cycles 98, 297, 14, 1 and 103.
- The inference check failed on a copy of `sram_1p` with an asynchronous read,
  which mapped to 946 LUTs and no DP16KD.
- The host testbench failed on three planted faults in copies of the RTL. With
  the abort on the core reset removed, the write cut by the reset never
  answered. With the in-reset check removed from the decoder, the fabric
  window answered status 0 during its reset. With the original core reset
  count, the counter ran during the whole reset and read 0x1ad.
- The monitor testbench failed with the low-count trip removed, since a lost
  reference then never shut the outputs down within the limit.
- The four-state run of the host testbench failed on a copy of the bridge whose
  `host_oe_n` had no reset value, with an unknown host-side control output at
  133 ns. Verilator's two-state run passed that copy, which is why both run.

The review cases were also seen to fail on planted copies, in both
simulators:

- A monitor whose `tx_gearbox_reset` came straight from its memory-clock
  register failed all 43 release checks, each release 0.02 to 8.05 ns after the
  last fabric edge.
- A reset controller whose core release also waited for the observation lock
  failed 47 checks. Without a receiver, transmission had not resumed 50 us
  after the reference returned.
- A bridge without the late-answer guard gave the first read after the core
  clock returned the answer of the timed-out read (cafe0001 for 0badf00d).
- The bridge as it was before the answer limit never answered the read with
  the core clock stopped, and the testbench's own 20,000-cycle limit ended it.

The host testbench found two faults of our own before the first pass. The
core reset counter incremented on every cycle of the reset instead of once
per release, and the clock loss counter counted the power-on trip and then a
second time when the monitor left its tripped state during the first partial
window. Both were fixed in `global_registers` and `clock_monitor`.

## Clock-loss recovery, gearbox reset and host answer limit

The monitor held the core reset, the gearbox reset and the amplifier enables
until the observation port reported lock, for up to 1,024 windows (0.66 ms).
The trip also resets the observation domain, and the port then scans its delay
taps from 0 at 275 observation cycles (2.24 us) a tap, 22.4 us to 286.5 us for the
scan alone, or without end when no eye is found. Transmission does not need
the receiver, so the monitor now releases the core one window after the ports
and no longer reads the lock. The lock instead crosses into the core clock in
the reset controller (`observation_locked_at_core`), and the subsystem offers
the tracker a `slot_observe` only while it is high.

`tx_gearbox_reset` was a memory-clock register, so its release came at any
point of the fabric cycle. It is now the output of a synchronizer cell in the
fabric clock whose asynchronous reset is `amplifier_allow`. It is still set
without a fabric edge and is released on one.

The host bridge waited for an answer until the answer or a core reset came.
A core clock that stops while its PLL still reports lock gives neither, so the
bridge now ends the access after 1,024 host cycles with status 6 and issues
nothing new until the late answer has been dropped or a core reset has cleared
the crossings.

| Figure | Before | After |
|---|---|---|
| Clock return to transmission allowed, receiver locked | 4.06 us | 4.11 us |
| Clock return to transmission allowed, no receiver | 0.66 ms | 4.11 us |
| Gearbox reset release | memory clock edge | fabric clock edge |
| Host access with the core clock stopped under lock | no end | status 6 after 17.10 us |
| clock_monitor LUT4 / FF / memory MHz | 88 / 62 / 236.63 | 56 / 48 / 335.35 |
| host_bridge LUT4 / FF / MHz | 261 / 161 / 217.72 | 301 / 172 / 207.86 |
| reset_control LUT4 / FF | 17 / 26 | 17 / 29 |

The top-level testbench was built from the working tree and run on five of
its cases (`tb/behavioral/tb <case> --cases tests/cases`). `clock-loss` passed
with 0.775 us at worst to quiet outputs and bursts resuming after each of the
three stops without host action, and `smoke`, `reset-observation` and
`restart-release-phases` passed. `tracker-writeback` failed 3 of 1,984 checks
(write-back deltas of set 9 against the model), and failed the same 3 checks
when built with these four files as they were before the change, so the change
does not cause it.

The top-level receiver model locks, so a receiver that never locks was run
against the monitor and the reset controller only, not through the scheduler.
The routed crossings of the new rows (`monitor.amplifier_allow` into the
fabric clock, `resets.observation_lock_level` into the core clock) were not
checked, because the full route reads its crossing list from
`doc/spec/clocks.rst`, which does not have them yet.

`verilator --lint-only -Wall` on `dpd_subsystem` with both cell sets and on the
board top was clean (`make lint`). The read_slang step of `make lint` stopped
on a change to `rtl/bank/coefficient_bank.sv` in the working tree, outside these
units. The same read_slang elaboration with the committed bank files passed
for the subsystem with the behavioral cells and for the board top.

## Subsystem build

The subsystem top was synthesized whole with the device cells at commit
71d7c9b, every unit as committed then:

```
yosys -p "read_slang --top dpd_subsystem <rtl> cells/ecp5/*.sv; synth_ecp5 -nowidelut -top dpd_subsystem -json dpd_subsystem.json; stat"
```

| LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| 41,901 | 5,726 | 36,807 | 124 | 99 |

No memory named `memory`, the array inside every SRAM wrapper, fell back to
flip-flops, so every generic SRAM instance mapped to block RAM. The memories
that did fall back are small register arrays inside the tracker, written
without a cell. The same source also elaborates with the behavioral cells
(`hierarchy -check` in Yosys and `verilator --lint-only -Wall`, both clean).

## Cell wrappers

`cells/ecp5/test/check_inference.sh` synthesizes each SRAM wrapper in the
shapes the units use and requires the given number of DP16KD and no fallback
to flip-flops.

| Cell | Width x depth | DP16KD | LUT4 | FF |
|---|---|---|---|---|
| sram_1p | 36 x 512 | 1 | 2 | 0 |
| sram_1p | 32 x 2048 | 4 | 1 | 0 |
| sram_1r1w | 36 x 512 | 1 | 56 | 37 |
| sram_1r1w | 72 x 256 | 2 | 93 | 73 |
| sram_2p | 36 x 512 | 2 | 93 | 74 |
| sram_2p | 18 x 1024 | 1 | 55 | 38 |

The logic beside the read-write wrappers is the collision bypass. The block
RAM's data is undefined when one port reads the address the other writes, so
that read is not issued and the written word is registered beside the RAM and
selected instead. A first version left the read enabled, and Yosys then
emulated the old-data outcome itself with 120 flip-flops per `sram_1r1w` and
mapped `sram_2p` to flip-flops entirely, because it saw a priority between the
two write ports. Suppressing the colliding read and writing the two ports in
separate processes fixed both.

The bypass costs about one LUT and one flip-flop per data bit of each
`sram_1r1w` and twice that for `sram_2p`. The whole subsystem has 113
`sram_1r1w` instances, so the wrappers take roughly 6,000 LUTs against the
2,000 estimated for the memory and clock wrappers, which is a known weakness.
A RAM that can never be read at the address being written in the same
cycle would not need it, but the generic cell has no parameter to say so.

## Host bridge after the trace frame rate and target input changes

The bridge now takes the next trace word in the cycle in which the last byte
of a word is known to be sent (commit 42f3038), and it reads `target_ready`
and `target_reset_n` through synchronizer cells of its own (commit 4395460).
We timed the bridge alone again with
`make ooc UNIT=host_bridge CLOCK_MAP=clock=host` (seed 1) after each.

| Commit | LUT4 | Flip-flops | Host clock |
|---|---|---|---|
| 6f3ec81 | 312 | 178 | 202.43 MHz |
| 42f3038 | 320 | 180 | 174.28 MHz |
| 4395460 | 325 | 184 | 188.22 MHz |

The target is 80 MHz, so the bridge keeps more than twice its clock. The
register bus was not timed alone again.
