# Event trigger: size and out-of-context timing

The trigger must stay under a tenth of the trace unit's logic, which gives the
specification's limits of 243 LUTs and 230 flip-flops with no block RAM. We
measured the trace unit alone at commit e57227c (before) and at commit 2662fa9
(after), each unit that gained cells at the event sources the same way, and
the trigger module on its own. Commit e57227c has the same RTL as 12bdd66, where
the specification took its baseline. All figures are LUT4s with each CCU2C counted as
two, as nextpnr reports them.

```
make -C rtl/trace/tests ooc BUILD=...        # trace unit, both commits
make ooc UNIT=trace_unit BUILD=...           # trace unit timing, both commits
make ooc UNIT=trace_trigger BUILD=...
make ooc UNIT=transmit_bridge CLOCK_MAP=clock=fabric BUILD=...
yosys -p 'read_slang --top <unit> $(RTL) $(ECP5_CELLS); synth_ecp5 -nowidelut -top <unit>; stat'
                                             # tracker and coefficient_bank, the synthesis step of make ooc
```

## Result

| Part | Before | After | Added LUTs | Added FFs |
|---|---|---|---|---|
| Trace unit with the trigger module | 2,437 / 2,308 | 2,660 / 2,434 | 223 | 126 |
| Transmit bridge, each of four | 541 / 542 | 544 / 546 | 12 | 16 |
| Tracker, `tracker_events` | 19,320 / 10,880 | 19,175 / 10,888 | 2 | 8 |
| Coefficient bank, `bank_events` | 16,008 / 9,522 | 15,961 / 9,522 | 2 | 0 |
| Subsystem, registered collision ORs | | | 0 | 4 |
| Total | | | 239 | 154 |
| Limit | | | 243 | 230 |

No block RAM was added (two DP16KD in the trace unit before and after). The
trace trigger alone is 103 LUTs (83 LUT4s and 10 CCU2C) and 118 flip-flops, so
the other 120 LUTs in the trace unit are the five read registers, the ring wrap
and masked pad on the memory side, and the arming rules.

```
Info:     Total LUT4s:      2660/83640     3%
Info:      Total DFFs:      2434/83640     2%
Info: 	              DP16KD:       2/    208     0%
```

The tracker and the bank are too large to measure by difference. Synthesized
alone they came out 145 and 47 LUTs smaller after the change, which adds only
registers and ORs to them, so for those two units we counted the LUTs that feed
only the new outputs in the synthesized netlist (the two ORs of the overflow and
underflow terms in the tracker, the two ORs of two-term counter events in the
bank). The subsystem's per-path collision ORs were synthesized in a small module
with and without the new registers: the trace event bit already formed the same
four ORs, so the change added four flip-flops and no LUT.

## Synthesis variation

The flow maps for depth before area, so the LUT count of a unit moves when any
cone changes shape. Changing one constant in the unaltered trace unit at
e57227c (`back_reserved <= 10'd496` to `10'd488`) gave 47 more LUTs. Twelve
equivalent forms of the trigger's compares, memory-side wrap and selection gave
the trace unit between 223 and 247 LUTs above the baseline, and the committed
form is the lowest of them. The margin of 4 LUTs is therefore smaller than the
flow's own variation, and a later change anywhere in the trace unit can move the
total over the limit without adding logic to the trigger.

## What took the LUTs, and the choices that saved them

- The read multiplexer for 0x08 to 0x0c takes about 40 LUTs, the event selection
  with its qualifiers about 40, and the slot and post-trigger count with its two
  compares about 55.
- One 20-bit counter gives the slot until the firing and then counts the blocks
  after it, and it has no reset so that its clear maps to the flip-flops' own
  synchronous reset. Both of its compares test that every one bit of the limit is
  set, which is cheaper than equality and exact for a count that rises by one.
- The path mask and the set qualifier enable are decoded when 0x08 is written.
- The memory side compares the next burst against 17 times the ring's groups in a
  register a cycle ahead, and the block limit's short flag (a limit below eight)
  travels with the arm, so neither side tests 17 bits for zero.
- The pad mask is a 33rd bit of the write staging buffer, which stays one DP16KD.
  A pad counter compared with the staging count was 20 LUTs larger in context.
- The tracker's event register clears on the low phase without a reset, which
  removed eight LUTs.

An attempt that counted the ring's groups in the idle read burst counter
instead of the multiply and compare was 38 LUTs larger in context, and it also
relied on the command crossing's data register keeping the arm's payload.

## Timing

The trace unit alone met every clock a third above its rate, before and after,
on seed 1.

| Clock | Target | Before (e57227c) | After (2662fa9) |
|---|---|---|---|
| Core | 71.68 MHz | 195.08 MHz | 158.23 MHz |
| Memory | 133.33 MHz | 144.03 MHz | 148.70 MHz |
| Host | 80.00 MHz | 354.74 MHz | 347.95 MHz |

The core clock's critical path now starts at `trigger.block_count` and runs
through the post-trigger compare to a flip-flop's clock enable (6.32 ns, 1.65 ns
logic). The trigger alone reaches 177.97 MHz on the core clock. The
memory path is the burst request into the controller, as before.

```
core_clock                                       71.68       71.68    158.23    7.63  met
host_clock                                       80.00       80.00    347.95    9.63  met
sdram_clock                                     133.33      133.33    148.70    0.78  met
```

## Not checked

- The whole design was synthesized and packed (`make synth pack`) but not placed
  and routed again on the four seeds.
- The subsystem's collision registers were counted in a small module, not in the
  whole design.
- Other seeds of the out-of-context runs were not tried.
