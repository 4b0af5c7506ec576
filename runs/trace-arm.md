# Trace arm after a limit capture

## Cause

Testbench case `trace-arm-after-limit` failed at commit 434407a on the third
capture of its sweep, with 0 words written and the memory side busy for good.
The core side took the status copy as current once two words had arrived
after a command left it. The command reaches the memory side's mode on the
fourth memory edge after the core edge that hands it over. A status word that
reached the core in that same cycle is acknowledged in time for the next word
to be sampled on the third memory edge, so the second counted word could still
carry the state from before the command.

After a capture that ended at the block limit, such a word carries the full
bit. It ended the new capture at once without a stop, the core side stopped
sending entries, and the memory side waited in its capture state for blocks
that never came. The same rule let a hand or trigger arm written a few cycles
after a readback command see the memory side idle while it was reading. The
arm then reached the memory side in its read state, which ignores it, and the
capture overflowed its entry FIFO. A stop is not misled in this way, because
every word sent before the memory side takes a stop shows it busy, unless the
memory side has already ended the capture itself, in which case it is idle
and ignores the stop.

## Fix

Commit f841843 gives every command a sequence bit, as the specification's
"Commands and status" section now describes.

- The core side flips its bit when the command handshake takes a command.
- The memory side flips its own bit in the cycle in which it acts on a
  command, also one that its mode ignores, and sends it in the unused status
  bit 25.
- A flag set from the first word whose bit matches, and cleared when a command
  is taken, replaces the two-bit count. The full bit ends a capture only from a
  matching word with no command waiting, because an arm stays a cycle in the
  command register before the handshake takes it.
- A reset of either domain clears both bits, and the core side waits for a
  word sent after the release, as the count did.

Fault row 3 of `tests/faults/table.csv` inverted the count's condition. Its
logic is deleted, so the row is marked retired.

## Results

The unit alone, with `make -C rtl/trace/tests ooc` (synth_ecp5 and nextpnr
seed 1 out of context, LUT4s with carry halves as nextpnr counts them):

| Commit | LUT4s | Flip-flops | DP16KD | Core | Memory | Host |
|---|---|---|---|---|---|---|
| 434407a | 2,680 | 2,447 | 2 | 148.32 MHz | 142.71 MHz | 380.81 MHz |
| f841843 | 2,679 | 2,450 | 2 | 139.72 MHz | 136.22 MHz | 360.36 MHz |

```
Info:     Total LUT4s:      2679/83640     3%
Info:      Total DFFs:      2450/83640     2%
Info: Max frequency for clock 'sdram_clock': 136.22 MHz (PASS at 133.01 MHz)
```

The two sequence bits, the flag and bit 25 on both sides of the status
handshake are five flip-flops, and the count's two are gone. Equivalent forms
gave between 2,679 and 2,696 LUT4s in yosys (a copy of the returned bit with a
compare gave 2,696, the flag 2,685 to 2,687, and the committed operand order
2,679), so the LUT figure is inside the flow's own variation. Every clock still
meets a third above its rate. The drop in the core and memory figures is
placement, because neither critical path passes the changed logic. The core
path starts at `trigger.block_count` and ends at its synchronous reset (7.16
ns, 2.80 ns logic), and the memory path runs from the controller's address
state into its own next-state logic.

| Run | 434407a | f841843, with the trace suite of 5025286 |
|---|---|---|
| `trace-arm-after-limit` | fails, third capture writes 0 words (listed miss) | passes, 49 captures of 56 words, 419 checks |
| `make tb-test` | | 137 passed, 3 failed, all 3 listed |
| `make -C rtl/trace/tests test` | | 44 passed (31 trace with `stale_copy`, 12 sensor, 1 planted collision) |
| `make -C rtl/trace/tests faults` | | 48 of 48 caught, `expect_stale_words` among them |
| `make unit-tests` | | 8 suites passed |
| `make lint`, `make synth`, `make pack` | | pass |
| `make faults` | | 9 caught, 2 equivalent, row 3 retired, 1,101 s |
| `make lockstep`, `make synth-behavioral` | | pass |

The trace suite's new `stale_copy` test places a hand arm and a trigger arm
after a limit capture, and a hand arm and a trigger arm after a readback
command, each 0 to 23 core cycles after the command before it, 96 arms in
all. It was seen to fail on the trace unit of 434407a, where a trigger arm 5
cycles after a limit capture ended its ring capture and hung the memory side.
A copy of the test kept outside the repository, with stopped captures in
place of the limit captures so that the readback cases were reached, failed
on 434407a in 5 of 24 delays: hand arms at 3, 4, 7 and 8 cycles ended in an
overflow (0x01 read 0x34), and a trigger arm at 6 cycles was taken. The same
copy passed on f841843.

Whole-design synthesis (`make synth`) of f841843 gave 49,786 LUT4s and 36,866
flip-flops, against 49,616 and 36,863 for the same synthesis command run on a
copy of 434407a, with 140 DP16KD and 97 multipliers in both. The flip-flops
are the unit's three. We take the 170 LUT4s for the mapper's own variation,
because the unit alone is 1 LUT4 smaller and the whole-design figure also
moved against the unit's with the staging fix (`runs/trace-collision.md`), but
we did not trace them to their cones.

## Not checked

- The whole design was not placed and routed again.
- `make test` was not run as one command. Each of its stages was run alone
  on this tree, `make flow-test` and `make model-test` too, and each passed
  (the flow checks with their two listed hold probes).
- The trigger's own figures are unchanged, since no cell of the trigger
  changed. Its margin of 4 LUTs under the limit is smaller than the flow's
  variation, as `runs/trigger-size.md` notes.
- The memory-reset and core-reset cases of the sequence bits are covered only
  by the existing reset tests of the trace suite and the testbench, which
  pass. No test resets one domain in the cycle in which a command is taken.
