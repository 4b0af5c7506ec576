# Trace staging collisions

## Cause

At commit 545d091 both staging buffers of the trace unit addressed the word
being written whenever a word arrived while no other was unread. The write
buffer did so at the first word of every capture and the readback buffer at
most words of a readback's start, while the crossing FIFO to the host clock
filled. The SRAM returned the new word, so the data were right, but each of
those cycles was a collision, and the global count 0x06 rose in every normal
capture and readback. It could never show a real fault.

## Fix

Commit 0900a73 keeps both read ports off the word being written, as the
Staging buffers section of the trace specification now describes.

- The write buffer flags a cycle ahead, from its word count, that the SRAM
  write will land on the head or on the word after it while that word is the
  next to be read, and skips the read in that cycle. Its next burst is at
  least ten cycles away, so the head is read again in time.
- The readback buffer passes the new word on in the next cycle, so its read
  port takes the other of its two addresses and a register copy of the word
  stands in for the SRAM data for that one cycle.

The SRAM cells and their wrappers are unchanged, and every other collision
still reaches 0x06.

## Results

We built a comparison top level outside the repository that runs the trace
unit of 545d091 and that of 0900a73 side by side on the same inputs, compared
every output port on every edge of the three clocks, and counted the memory
collision pulses of each. It ran the trace bench of the trace suite (29 tests)
and its whole-memory capture.

| Run | Ports that differ | Collision cycles, 545d091 | Collision cycles, 0900a73 |
|---|---|---|---|
| trace bench, 29 tests | none except `memory_collision` | 308 | 0 |
| `full_capture`, whole memory | none except `memory_collision` | 45 | 0 |

The comparison was seen to fail. With the copy's multiplexer removed,
`readback_data` differed in 43,516 memory cycles and the bench's capture and
refusal tests failed. With the write buffer's read left enabled, the outputs
agreed but the new unit flagged 94 collision cycles, the write buffer's share
of the 308.

The unit alone, with `make -C rtl/trace/tests ooc` (synth_ecp5 and nextpnr
seed 1 out of context, LUT4s with carry halves as nextpnr counts them):

| Commit | LUT4s | Flip-flops | DP16KD | Core | Memory | Host |
|---|---|---|---|---|---|---|
| 545d091 | 2,660 | 2,434 | 2 | 158.23 MHz | 148.70 MHz | 347.95 MHz |
| 0900a73 | 2,680 | 2,447 | 2 | 148.32 MHz | 142.71 MHz | 380.81 MHz |

```
Info:     Total LUT4s:      2680/83640     3%
Info:      Total DFFs:      2447/83640     2%
Info: Max frequency for clock 'sdram_clock': 142.71 MHz (PASS at 133.01 MHz)
```

Two other forms were synthesized first. Steering both read ports by address,
with a reset on the word copy, gave 2,723 LUT4s and 2,487 flip-flops. Without
the reset the copy merges with the identical register in the device wrapper
of the SRAM, which gave 2,680 and 2,455. Skipping the write buffer's read
instead of steering its address saved 8 more flip-flops, because the
collision flag's registered read address then stays equal to the read pointer
and synthesis merges the two. The core clock's logic is unchanged, so its
drop from 158.23 to 148.32 MHz is placement.

## Not checked

- The trigger's own figures (239 LUTs and 154 flip-flops against 243 and 230)
  are not affected, because no cell of the trigger changed. A trigger measured
  again by difference against the trace unit of 12bdd66 would take these 20
  LUTs and 13 flip-flops as its own.
- The whole design was synthesized (`make synth`, which also takes the sensor
  bus timeout of commit f887d84) but not placed and routed again. It gave
  49,616 LUT4s and 36,863 flip-flops against 49,727 and 36,837 at 545d091,
  with 140 DP16KD and 97 multipliers in both, so the flow's own variation
  hides the 20 LUT4s of the fix there.
- No top-level case reads 0x06, so its zero in normal operation is shown only
  by the comparison above.

## Memory clock path

On the full design the memory clock's worst path ran from the memory side's
mode register through the burst address multiplexer into the controller's
bank compare for `burst_continues`, then through `request_ready` and
`write_accept` into the carry chain of `stage_unreserved`. Two changes take
the accept off that chain and the address off the ready decode, with the
same behaviour at every port in every cycle.

- The trace unit forms both next values of `stage_unreserved` (with and
  without a burst accept) from registers and `stage_push`, and
  `write_accept` only selects between them. The OOC netlist keeps two carry
  chains (`stage_unreserved_kept` and the one after it), so synthesis did not
  fold them back into one adder with a multiplexed operand.
- The controller registers the bank compare (`bank_hit`) beside `row_hit`.
  It is exact for the same reason as the row compare. A continuation is
  decided at the eighth word of a write burst, and in the cycle before it the
  controller is in the burst, where no request is accepted and `burst_bank`
  is not loaded. The memory side cannot be idle or change its mode into or
  out of readback in that cycle either, because the running burst still has
  a reserved word in the staging buffer.

We ran `make -C rtl/trace/tests ooc` (sdram clock at 133 MHz) on a3a8ac5 and
on the change.

| Run | LUT4 | DFF | DP16KD | core_clock | sdram_clock | host_clock |
|---|---|---|---|---|---|---|
| a3a8ac5 | 2,679 | 2,450 | 2 | 139.72 MHz | 136.22 MHz | 360.36 MHz |
| change | 2,678 | 2,451 | 2 | 151.86 MHz | 135.81 MHz | 360.49 MHz |

At a3a8ac5 the OOC worst memory path is the accept path itself (7.34 ns,
through `controller.initialized` and `request_write` into the command and
burst registers). After the change the worst path (7.36 ns) runs from the
capture state through `stage_push` and the two staging adders into
`stage_unreserved`, and no longer passes through the accept. The OOC figure
therefore does not show the gain on the accept path, and the full design was
not routed again on four seeds, so the figure on seed 4 is not yet known.

A comparison top level outside the repository ran the trace unit of a3a8ac5
and the changed one side by side on the trace bench (31 tests), comparing
every output port on every edge of the three clocks and, on every memory
edge, the controller state and burst count, `request_ready`, `write_accept`,
`stage_unreserved`, `write_burst`, the mode, the staging count, the burst
column and bank, the open rows and the status word.

| Run | Memory edges | Write accepts | Continued bursts | Port misses | Internal misses |
|---|---|---|---|---|---|
| change | 454,549 | 20,098 | 8,840 | 0 | 0 |
| accept subtracts 7 (planted) | stopped | | | first at edge 20,141 | first at edge 20,116 |
| `bank_hit` inverted (planted) | 386,953 | 13,201 | 954 | 135,712 | 62,388 |

Both planted copies were seen to fail. The first one failed the bench's
host reset capture test and then hung the bench, so it was stopped. With the bank compare removed instead
of registered, the comparison showed no difference, so the trace bench never
reaches a continuation into another bank with the same row open. That case
rests on the argument above and was not simulated. The whole-memory capture
was not run through the comparison.

`make -C rtl/trace/tests test` (44 passed, 0 failed) and `make lint` passed
on the change.
`make tb-test` gave 149 passed and 2 failed, both of them listed misses of the
ordering suite. All 31 trace and trigger runs passed, planted ones included.
