# Reset sequence and the kept-state check

Every domain reset was asserted asynchronously, at a time unrelated to its
clock. A register that the reset clears could then hand a partly cleared
enable, address or data word to a register or RAM that the same reset keeps:
the bank copies and their copy state, the schedule table, the configuration
registers, the tracker's histories and pipelines, and the toggles, held words
and pointers of every crossing. No timing check bounds a path through a clear
pin, and `make resets` allowed any reset of the receiver's own clock.

## The check

`make resets` now checks each register that can hold its contents (a memory
write port, a flop with an enable or one that feeds its own data) against
every reset of its own clock that does not clear it. The fan-in is followed
through logic and through flops that neither hold nor take a clear. A reset
may reach such a receiver only if its row in `scripts/domain_resets.csv`
names a block that holds the receiver when held at its active value
(constant propagation through multiplexers, comparisons and AND, OR and NOT
logic). The rule is in `doc/spec/clocks.rst`, section "Reset crossing check".

Run on the elaborated netlist of df33f7e (release 1.4) with that commit's
domain table, the final check fails with six findings and 514 receivers:

| Reset | Kept receivers reached | Examples |
|---|---|---|
| core | 451 | bank RAMs, `current`, `pending`, `committed`, staging words, schedule table, tracker pipelines and histories, crossing toggles |
| configuration | 19 | bank RAM wrappers, `observation_window.start_crossing.held_data` |
| fabric | 12 | bridge buffers and read pointers, descriptor and window toggles |
| observation | 8 | window crossing pointers and toggles |
| memory | 19 | trace staging RAMs, entry and readback FIFO pointers |
| host | 5 | register bus toggles and held word, readback FIFO read pointers |

```
resets FAILED: resets.core_reset_n clears bank.blend_capture, bank.bus_ready, bank.clear_found,
  bank.clear_state and 204 more asynchronously and reaches 451 kept registers or memories of its
  own clock that it does not clear and no block holds: bank.burst_active, ...
resets failed (6 findings)
```

Taking `resets.core_reset_n` out of the core's domain resets with the check
of df33f7e gives the 448 core receivers that the same release reported as a
limit. Of the 35 flow cases under `tests/cases/flow/resets/`, 19 were added
or renamed for this rule: blocked counters, data and memory enables, an active-low block,
a pipeline flop, nested conditions and a case statement pass; a block on one
of two write paths, a second write port, an address-only block, a block
through a register, a synchronous clear around the block and an unblocked
pipeline flop fail; a missing, combinational, asynchronously reset or
foreign-clock block stops the check.

## The mend

`rtl/reset/reset_sequence.sv` asserts each domain reset from the memory
clock after the domain's write block has been seen (clocks chapter, section
"Reset sequence"). Every unit holds its kept state on its domain's block:
one gate at the root of the tracker's divide-by-two enable, the RAM wrappers'
read and write enables, the set, schedule, sensor and global registers, and
each side of every crossing, including the shared reset exchange of the trace
unit's core and memory crossings. At 531d554 the check holds 1,473 receivers
under the core reset, 35 under the configuration reset, 36 fabric, 8
observation, 20 memory and 5 host, and reports no finding.

## Sequence testbench

`rtl/reset/tests` drives `reset_control` in Verilator and four-state Icarus
with drifting clocks, about 300 stops per domain clock, more than 2,000
condition onsets per domain and 40 memory PLL losses. At 531d554 the clean
run fails 14 of its 157 rule results in the two simulators, and the suite
with its plants counts 147 passed and 15 failed, all 15 listed in
`tests/known_misses.txt` with their counts. Six plants are run
beside the design: five are caught on the rule each names, and the shortened
heartbeat wait before a release is not (listed).

| Commit | Failing rules (Verilator, Icarus) | What the failures showed |
|---|---|---|
| 41cccfb | 12, 14 | a restarted clock taken as stopped; a release and a new block on one edge of a slow clock; the stopped-clock time |
| f253b9e | 11, 10 | a memory PLL lock under a held board reset released the kept levels; a paused clock took the settle time |
| 3fcf374 | 9, 7 | edges counted before the dropped request; a stopped-clock request taken late after a restart |
| 531d554 | 10, 4 | see `tests/known_misses.txt`, not traced |

## Testbench changes

- `sensor-board-reset` takes the board reset's release of the sensor lines
  within 180 ns, through the core's block, where it was one core period.
- `observation-status` and `observation-reset-in-flight` move the release
  from 90 ns after a read is taken to 50 ns before it, and aim the
  observation reset by its measured latency, as the core reset case did.
- The host and monitor testbenches start with the memory PLL unlocked.

## Failed or unchecked

- The order of block and clear is asserted by the sequence testbench only;
  the subsystem testbench does not check it.
- A memory PLL loss asserts the core, fabric, observation and memory resets
  without a block, and a condition in the restart window of a stopped clock
  asserts without one (design review S1 and S2).
- The board reset pin falling within the last cycles of the adoption after a
  memory PLL lock was seen once to release the host reset again; no rule
  checks it.
