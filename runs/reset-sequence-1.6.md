# Reset sequence testbench, power-on sequences

Release 1.5 still asserted three resets on a running clock without their
block: a memory PLL loss or glitch reset the sequences, a condition just after
a stopped clock restarted found the sequence taking the clock as stopped, and
the board reset pin acted on the host reset directly while the memory PLL was
unlocked. The sequence testbench excused all three. We added a rule with no
excused window, showed it failing on the release 1.5 sequences, and then ran
the bench against the power-on sequences.

## The rule

`clear_blocked` judges every fall of the seven sequenced resets after their
first release. The block must be high as the domain clock's last rising edge
before the fall left it, and still high at the fall, so the first edge after
the clear holds the kept state. Memory PLL losses, stopped and restarted
clocks and the board pin are all judged. The bench drives the three cases on
purpose:

- forty memory PLL lock glitches of 1 to 5 ns with every domain released,
- eighty board reset pulses with the memory PLL unlocked and the host clock
  running,
- forty conditions per domain raised from 25 ns before to 15 ns after a 1 us
  clock stop ends.

On the release 1.5 sequences (1fc7a7a, bench at dffea51) the rule fails in
every reset. Each unblocked fall is counted by its cause.

| Reset | Verilator | Icarus | PLL loss (glitch) | Pin, PLL unlocked | Stopped clock | Restarted clock |
|---|---|---|---|---|---|---|
| core_board | 70 of 2,085 | 68 of 2,112 | 0 | 3, 2 | 65, 64 | 2, 2 |
| core_configuration | 78 of 3,604 | 76 of 3,683 | 0 | 3, 2 | 71, 71 | 4, 3 |
| core | 229 of 5,128 | 227 of 5,119 | 145 (40), 145 (40) | 0 | 37, 40 | 47, 42 |
| fabric | 247 of 5,292 | 241 of 5,521 | 146 (40), 151 (40) | 0 | 53, 49 | 48, 41 |
| observation | 234 of 5,317 | 242 of 5,494 | 143 (40), 146 (40) | 0 | 41, 52 | 50, 44 |
| sdram | 158 of 4,772 | 173 of 4,840 | 158 (40), 173 (40) | 0 | 0 | 0 |
| host | 254 of 2,115 | 243 of 2,109 | 0 | 133, 131 | 79, 71 | 42, 41 |

The stopped-clock column is the release 1.5 rule that a stopped clock's reset
asserts at once, which the new rule does not excuse either.

## Bench on the power-on sequences

The bench now follows the clocks chapter as it stands at 20873f3. The
stopped-clock, adoption and unlocked-pin rules are gone, with their excused
windows and the short-stall plant. New rules:

| Rule | Checks |
|---|---|
| `power_on_held` | no request and every reset asserted until the first release, at least three memory cycles after the first lock |
| `memory_loss_asserts` | the core, fabric, observation and memory resets assert at a loss, after their block |
| `memory_loss_keeps` | the board-level, configuration and host resets stay released through a loss without a condition of their own |
| `assert_after_restart` | a condition that arrives on a stopped clock asserts only after the restart, under the block |
| `memory_stop_still` | no reset falls and no request moves while the memory clock is stopped |

Block-to-clear and release deadlines count from a domain or memory clock
restart, and a release from the fall of the sequence's own block copy. The
bench models the clock monitor, whose reset clears the port and datapath
releases for 1 us and 2 us, ends the board reset 700 ns before the first
lock, raises conditions well inside 3 us clock stops and stops the memory
clock forty times.

```
rtl/reset/tests/run_reset_tb.sh build/resets
rtl/reset/tests/run_reset_tb.sh --planted build/resets
```

Run on 52bec20 (RTL of 20873f3):

```
reset_tb: 97 passed, 0 failed        (Icarus)
reset_tb: 96 passed, 1 failed        (Verilator)
FAIL verilator/host.release_unblocked  2 of 5955 checks
planted: 8 passed, 1 failed
```

`clear_blocked` finds no unblocked fall in 28,015 (Verilator) and 28,479
(Icarus) clears. All 40 lock glitches were too short for the memory reset's
condition synchronizer, so the memory reset stayed released through them. The
monitor's reset caught each one, and the core, fabric and observation resets
followed after their blocks.

| Plant | File | Caught by |
|---|---|---|
| no-block-wait | sequence | `core.clear_blocked` |
| no-asserting-wait | sequence | `core.block_held_four_cycles` |
| request-over-block | sequence | `core_board.block_before_clear` |
| no-settle | sequence | `core.release_unblocked` |
| short-quiet | sequence | not caught (listed) |
| no-dropping | sequence | `core.block_then_reset` |
| released-at-power-on | sequence | `core.power_on_held` |
| lock-resets-sequences | controller | `host.memory_loss_keeps` |
| pin-bypass | controller | `core_board.clear_blocked` |

## Release and block on one edge

The host miss is a fault of the sequence. At memory cycle 750,617
(7,506,075.7 ns) the host sequence decides a release, 1.6 ns after the host
clock stopped, so the release waits in `host_sync`. The settle count then
reaches two at cycles 750,618 and 750,619. Both heartbeat edges were made
before the stop and show through the heartbeat synchronizer two memory cycles
late. The board reset arrives at cycle 750,619 and the request rises at
750,620 while the clock is stopped.

```
7506075711 M750617 state 0 req 0 blk 0 seen 0 settle 0 good 1 rel 1 reset 0   host stopped at 7506074080
7506085721 M750618 state 0 req 0 blk 0 seen 0 settle 1 good 1 rel 1 reset 0
7506095731 M750619 state 0 req 0 blk 0 seen 0 settle 2 good 0 rel 1 reset 0
7506105741 M750620 state 1 req 1 blk 0 seen 0 settle 2 good 0 rel 1 reset 0
7508848773   host restarts
7508865008   host edge
7508881978   host edge, host_block 1, host_reset_n 1
7508926500   host_reset_n 0 (after block_seen)
```

The release and the block reach the host on the same edge, so the first cycle
out of reset is blocked. A heartbeat toggle shows up to two memory cycles
after it is made. The host and core toggle bit 0 every 16 to 19 ns, and the
fabric and observation clocks toggle bit 1 every 16 ns, so two toggles made
before the decision can be in flight. Two settle edges therefore do not show
that the domain has taken the release. Four seen edges would, or a copy of
the domain reset seen back in the memory clock, as the block is.

## Earlier misses

The fourteen rule results listed for release 1.5 do not fail on the
power-on sequences. We traced three of them on 1fc7a7a:

- `core.block_to_clear_time` at 1,285.2 us and `host.block_to_clear_time` at
  1,116.5 us. The domain clock stopped within one cycle of the block's rise
  (1 ns after it in the host), before the sequence's block copy, so the clear
  waited for the restart. The
  sequence was right and the bench measured from the block. The figure of one
  domain cycle and 3 to 4 memory cycles holds when counted from the restart,
  as the table now says, and the bench counts it so.
- `core_board` and `core_configuration` `block_after_clear` and
  `block_held_four_cycles` at 849.2 us. The core clock stopped with a block
  still high and the request already dropped. The stopped-clock path
  asserted the board-level reset 20 ns after the restart, on that stale block,
  which fell 9.5 ns later. This path no longer exists.
- `core_board` and `core_configuration` `release_unblocked` at 4,217.6 us. A
  memory PLL relock reset the sequences, and the reset set the settle count
  to two while a board-level release sat in the stopped core clock's
  synchronizer. The relock no longer resets the sequences. The same symptom
  remains through the settle count (above).

The other block-to-clear results and the configuration event at 1,223 us
were not traced.

The short-quiet plant is still not caught. The release also waits for the
block to be seen low, three or four domain edges and two or three memory
cycles after the request drops, and `sdram.release_time` passed in both
simulators with the plant. In Verilator the plant showed only as the settle
race on the fabric and observation resets (six checks), and Icarus failed no
rule.
