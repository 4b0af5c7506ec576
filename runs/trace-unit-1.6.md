# Trace unit after release 1.5: trigger size and memory clock margin

Release 1.5 left two faults in the trace unit. The trigger measured by
difference had grown from 291 to 337 LUTs, and the unit alone missed its
memory clock target out of context (132.05 against 133.0 MHz). Both come
from the reset work between releases 1.3 and 1.5. The RTL of 1fc7a7a is that
of release 1.5.

## How the trigger is measured

The 2,437 LUTs and 2,308 flip-flops that every release has subtracted are the
trace unit at e57227c, before the trigger was written. They are not a stubbed
unit of the current sources. We synthesized e57227c again and got the same
figures (`scripts/check_trigger_size.py --measure-commit e57227c`), so the
series is reproducible, but it charges every change of the unit since
e57227c to the trigger. The 16 LUTs and 28 flip-flops added to it are the
trigger's cells in the bridges, tracker, bank and subsystem
(`runs/trigger-size.md`).

We therefore also stub the trigger out of the same sources. The trigger
module keeps its ports and drives its outputs low, and the unit never takes a
trigger arm, so the ring capture, its pad mask and the read registers 0x08
to 0x0c fall away too. The stub has no cells of its own.

| Commit | LUT4 | CCU2C | LUTs | FFs | Stubbed LUTs / FFs | Trigger against e57227c | Trigger against the stub |
|---|---|---|---|---|---|---|---|
| 6f3ec81 (release 1.3 RTL) | 2,372 | 170 | 2,712 | 2,451 | 2,537 / 2,332 | 291 / 171 | 191 / 147 |
| df33f7e (release 1.4 RTL) | 2,413 | 170 | 2,753 | 2,518 | 2,589 / 2,393 | 332 / 238 | 180 / 153 |
| 1fc7a7a (release 1.5 RTL) | 2,418 | 170 | 2,758 | 2,487 | 2,580 / 2,362 | 337 / 207 | 194 / 153 |
| 83098be | 2,421 | 170 | 2,761 | 2,487 | | 340 / 207 | |
| 5f47e1d | 2,383 | 170 | 2,723 | 2,500 | 2,547 / 2,375 | 302 / 220 | 192 / 153 |
| 27db445 | 2,377 | 170 | 2,717 | 2,501 | 2,558 / 2,376 | 296 / 221 | 175 / 153 |
| b747280 | 2,400 | 153 | 2,706 | 2,501 | 2,522 / 2,376 | 285 / 221 | 200 / 153 |
| 0fe30c5 | 2,385 | 154 | 2,693 | 2,501 | 2,522 / 2,376 | 272 / 221 | 187 / 153 |
| 8ca3ac8 | 2,381 | 154 | 2,689 | 2,501 | 2,522 / 2,376 | 268 / 221 | 183 / 153 |

Between 6f3ec81 and 1fc7a7a the stubbed unit grew by 43 LUTs and the trigger
against the stub by 3. The 46 LUTs are the unit's own.

## Where the 46 LUTs went

We attributed every LUT of the flattened netlists to the always blocks whose
registers it feeds and compared the three commits. Single changes were then
undone at 1fc7a7a to confirm the larger shares.

| Change | LUTs | Evidence |
|---|---|---|
| Status copies cleared when the memory reset is seen (a9d79e3) | about 23 | core register block 320 to 342; undone, 22 fewer |
| Reset exchanges, shared one and the readback FIFO's own | about 11 | 10.7 in the exchange blocks |
| Collision toggles' core end (0480a52) | 4 to 10 | 0.5 to 4.1 in its block; undone, 10 fewer |
| Staging RAM and bypass word gated by the block copy | about 4 | block RAM and bypass enables |
| Entry FIFO write side and toggle handshakes | about 5 | |
| Every write block tied low | 3 | the blocks cost little |

The status copies have an asynchronous core reset, so the clear on a memory
reset takes a LUT on each of their 25 data inputs. That clear and the
exchanges are required, and the equivalence check compares every register
that the reference names, so neither could be taken out or moved to the read
path. No change of the write blocks recovers more than a few LUTs.

The LUTs were won back elsewhere in the unit instead. The controller's
activate read its row through a second multiplexer over the open-row table,
although the row had been written there at the accept; a 13-bit copy loaded
at the accept gives the same address for 38 fewer LUTs and 13 more
flip-flops (5f47e1d). With the timing changes below the unit is 2,717 LUTs.

## Memory clock

At 1fc7a7a the critical paths on all three seeds ran from the entry FIFO's
read side into the capture bookkeeping, or from the controller's state
through its acceptance into the burst counters:

```
Info: Max frequency for clock 'sdram_clock': 132.05 MHz (FAIL at 133.01 MHz)
Info: 1.65 ns logic, 5.92 ns routing
```

The seed-1 path started at a staging register, went through stage_push and
the FIFO's gray compare (which now takes the block copy and the shared
exchange's running flag) and ended at a capture register enable, seven LUTs
deep. Three changes remove depth without changing any named signal:

- the controller's idle branch accepts on request_valid, initialized and no
  refresh due, which is what request_ready is in that state, so the
  continued-burst compares leave the enables of about seventy registers
  (83098be);
- the take's register terms are formed first and the FIFO's valid and
  trailer bit join them in the last LUT of entry_take, trailer_take and the
  counted trailer (27db445);
- a reading flag, set and cleared with MODE_READ, selects the request
  address instead of a three-bit mode compare (27db445).

| Commit | Seed | Memory (133.0) | Core (71.7) | Host (80.0) |
|---|---|---|---|---|
| df33f7e | 1, 2, 3 | 151.15, 143.78, 145.58 | 165.37, 161.89, 149.61 | 379.22, 365.23, 311.53 |
| 1fc7a7a | 1, 2, 3 | 132.05, 142.90, 141.70 | 157.93, 159.97, 148.63 | 361.93, 344.83, 340.02 |
| 83098be | 1, 2, 3 | 150.58, 147.65, 141.98 | 164.85, 166.67, 156.96 | 395.10, 386.10, 330.69 |
| 5f47e1d | 1, 2, 3 | 139.49, 144.65, 140.02 | 158.25, 154.37, 163.99 | 329.06, 355.37, 335.91 |
| 27db445 | 1, 2, 3 | 146.89, 145.69, 150.76 | 148.43, 160.80, 155.57 | 328.52, 357.02, 335.57 |
| b747280 | 1, 2, 3 | 148.99, 150.60, 156.62 | 157.78, 153.61, 158.76 | 308.83, 333.11, 329.27 |
| 0fe30c5 | 1, 2, 3 | 154.13, 152.51, 154.75 | 148.43, 142.98, 157.58 | 336.81, 326.26, 316.56 |
| 8ca3ac8 | 1, 2, 3 | 148.59, 148.26, 154.87 | 159.18, 157.13, 154.25 | 293.51, 364.96, 364.43 |

At 27db445 the worst seed is the controller's acceptance into the readback
reservation count (1.65 ns logic, 5.21 ns routing on seed 1), and the FIFO
path to the capture bookkeeping is 6.63 ns on seed 2.

## Trigger back under 291

At 27db445 the trigger by difference was still 5 LUTs over 291. We looked for
logic that maps badly rather than logic that could go, because every
register that the equivalence reference names must keep its value in every
cycle. Three changes were kept:

- Three compares against constants ran on the carry chain: the block limit
  write against 986,895 (ten CCU2C), the staging room against 508 and the
  readback reservation against 496. A compare with a constant is one AND or
  OR per bit, so a small function builds it as a gate chain and the mapper
  packs it into LUT4s. The block limit test alone maps to 10 LUT4 against
  10 CCU2C and 8 LUT4 with its zero test (b747280).
- The dropped-block count saturated through a 16-input compare with all ones.
  The carry out of a one bit wider increment now holds it (0fe30c5).
- The trigger ANDed the set qualifier into each of the fourteen tracker and
  bank events ahead of the 32-way select. The qualifier is only enabled with
  an event that takes it, and both are written and reset together, so it now
  gates the selected pulse once (8ca3ac8).

The flattened figure moves with ABC's mapping of the entry FIFO's read side,
which holds about 900 of the unit's LUTs. We therefore also synthesized the
unit with its hierarchy kept, where each module is mapped on its own.

| Commit | Flattened unit (LUTs) | Kept hierarchy, unit's own logic | Kept hierarchy, trigger |
|---|---|---|---|
| 27db445 | 2,717 | 1,224 | 114 |
| b747280 | 2,706 | 1,194 | 114 |
| 0fe30c5 | 2,693 | 1,194 | 114 |
| 8ca3ac8 | 2,689 | 1,194 | 110 |

The compares account for 30 LUTs, of which the flattened unit showed 11 at
b747280, and the trigger change for 4. The saturation
is worth about 3 LUTs in a counter synthesized alone and nothing measurable
in the unit, so most of its 13 flattened LUTs are mapping. The stubbed unit
fell by 36 LUTs at b747280, since the compares lie outside the trigger, and
so the difference against the stub rose from 175 to 200 while the trigger
itself was unchanged.

## Checks

`make trigger-size` and `make trace-ooc` run in `make release` only. The
size check prints both differences and fails on a figure over its limit,
on a stub that no longer matches the sources, and when yosys or a count is
missing. The timing check runs seeds 1 to 3 side by side and reads each
`report.json`; a missing report, fmax section or clock, or a clock under its
target fails it.

| Input | trigger-size | trace-ooc |
|---|---|---|
| 1fc7a7a | FAIL, 337 LUTs against 291 and 243 | FAIL, seed 1 memory 132.05 MHz |
| 27db445 | FAIL, 296 LUTs against 291 and 243 (listed); stub 175 passes | PASS, 3 of 3 |
| 8ca3ac8 | FAIL, 268 LUTs against 243 (listed); 291 and stub 183 pass | PASS, 3 of 3 |
| report without fmax, without sdram_clock, absent | | FAIL each |
| stub pattern edited away, yosys not on the path | FAIL, not checked | |

## Tests at 27db445

Trace bench 45 passed, planted faults all caught, trace equivalence proved at
depth 4 with its planted form caught, `make lint`, `make resets` and
`make flow-test` pass, and the top-level testbench gives 155 passed and its
2 listed misses, as at release 1.5, with all 32 trace and trigger cases.

## Tests at b747280, 0fe30c5 and 8ca3ac8

At each commit the trace bench gave 45 passed, the planted faults were all
caught (50 of 50) and the trace equivalence was proved at depth 4 with its
planted form caught. The top-level testbench gave 155 passed and its 2 listed
misses, with all 32 trace and trigger cases. `make lint` is clean at
8ca3ac8, where `make trigger-size` and `make trace-ooc` pass. `make resets`
and `make flow-test` were not run again.

## Failed or unchecked

- The trigger against e57227c is 268 LUTs at 8ca3ac8, under the 291 of
  release 1.3, which has left `tests/known_misses.txt`, but over the
  requirement's 243, which stays listed. Against a stub of the same sources
  it is 183 LUTs and 153 flip-flops.
- An arm that left the upper 20 bits of the command payload unwritten saved
  20 LUTs with the hierarchy kept. The memory side never reads those bits in
  an arm, but the equivalence check compares `command_payload` by name and
  its induction failed, so the change was dropped.
- A zero test of the controller's wait count on the borrow of its decrement,
  and one adder for the readback count, gave nothing in the unit and were
  not kept.
- The stubbed unit's own mapping moves by about 15 LUTs between commits that
  do not touch the trigger, so the stub difference carries that error.
- The whole design was not placed and routed, so the memory clock's margin on
  the four release seeds is not known.
- Seeds 2 and 3 of 6f3ec81 were not run.
