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

## Earlier misses, every event (release 1.5 sequences)

We traced every failing check of the fourteen rule results on 1fc7a7a, in
both simulators. The sequence's state was sampled after each memory edge and
the block after each domain edge. Verilator fails 20 checks in ten rules and
Icarus fails 13 in four. Icarus draws its stimulus in another order, so its
events fall at other times, and none of them is on a core-level or
configuration reset. The 33 checks come from 27 events, and each event has one
of four causes:

| Cause | Verilator | Icarus |
|---|---|---|
| Clock stopped before the block copy and the reset asserted on the stall count (e) | 9 | 11 |
| Clock stopped before the block copy and restarted before the stall count (a) | 2 | 2 |
| Stopped-clock path on a stale block (b) | 2 | 0 |
| Memory PLL relock resetting the sequences (c) | 1 | 0 |

No adoption or pin bypass event was found. The only `release_unblocked`
event is the one at 4,217.6 us. Its two Verilator checks on each core level
are the release and the first domain edge of that single event.

The bench prints a `block_to_clear_time` miss at its deadline. That is the
first memory edge after the block's rise plus one longest domain period and
four longest memory periods (59.2 ns in the core, 48.5 ns in the fabric and
observation clocks, 57.2 ns in the host clock). The tables give the time
printed, the block's rise, and the other times in ns after the rise. The
memory period is about 10.0 ns.

### Clock stopped before the block copy, reset asserted on the stall count

In all 20 events the sequence runs normally until the block rises. The
condition is sampled, the request rises two to three memory cycles later,
and the block rises at a domain edge 10 to 37 ns after the request. The domain
clock then stops 0.2 to 16.3 ns after that edge, before the next one. So
`block_late` never takes the block, and `block_seen` stays low. The sequence
waits in BLOCKING while the stall count runs. The count reaches 16 at 174 to
189 ns after the rise, and on the next memory edge BLOCKING ends on `stopped`
and drops `released`. The reset asserts while the clock is stopped, 19 to 20
memory cycles after the last heartbeat edge. The request drops four memory
cycles later, but with no clock the block stays high. When the clock
restarts (75 ns to 2.76 us after the clear), the block is high at the first
two domain edges and falls at the second. `block_late` follows one edge
later, and the release waits for it to be seen low.

A typical trace, Icarus observation reset at 3,854.1 us (domain values are
those after the edge):

```
   -35.9  condition 1
   -15.4  memory  BLOCKING  request 1  block_late 0  block_seen 0  stall  1  released 1
    +0.0  domain edge, block 1  block_late 0  reset_n 1
    +7.9  domain clock stops
   +14.7  memory  BLOCKING  request 1  block_late 0  block_seen 0  stall  1  released 1
  +175.2  memory  BLOCKING  request 1  block_late 0  block_seen 0  stall 15  released 1
  +185.1  memory  BLOCKING  request 1  block_late 0  block_seen 0  stall 16 stopped  released 1
  +195.1  reset_n 0
  +195.1  memory  ASSERTING request 1  block_late 0  block_seen 0  stall 16 stopped  released 0
  +235.0  memory  IDLE      request 0  block_late 0  block_seen 0  stall 16 stopped  released 0
  +276.9  domain clock restarts
  +280.2  domain edge, block 1  block_late 1  reset_n 0
  +288.3  domain edge, block 0  block_late 1  reset_n 0
  +294.8  memory  IDLE      request 0  block_late 1  block_seen 1  stall 16 stopped  released 0
  +296.4  domain edge, block 0  block_late 0  reset_n 0
```

| Simulator | Reset | Printed (us) | Block rise (us) | Clock stops | Stall count 16 | Reset asserted | After last heartbeat edge | Clock restarts | Block falls |
|---|---|---|---|---|---|---|---|---|---|
| Verilator | core | 1,285.2 | 1,285.1304 | 11.4 | 184.6 | 194.5 | 194.5 | 706 | 725 |
| Verilator | fabric | 1,651.2 | 1,651.1416 | 7.9 | 185.0 | 194.9 | 194.9 | 2,939 | 2,949 |
| Verilator | host | 1,673.3 | 1,673.2146 | 15.4 | 180.8 | 190.8 | 190.8 | 291 | 315 |
| Verilator | observation | 1,912.6 | 1,912.5316 | 3.1 | 177.3 | 187.3 | 195.3 | 2,951 | 2,967 |
| Verilator | observation | 2,533.5 | 2,533.4369 | 1.2 | 187.4 | 197.4 | 197.4 | 1,859 | 1,874 |
| Verilator | host | 4,329.4 | 4,329.3545 | 0.2 | 182.7 | 192.7 | 192.7 | 2,511 | 2,542 |
| Verilator | fabric | 4,736.9 | 4,736.8834 | 3.1 | 187.6 | 197.6 | 197.6 | 877 | 890 |
| Verilator | core | 5,284.3 | 5,284.2803 | 11.1 | 183.5 | 193.5 | 193.5 | 2,478 | 2,503 |
| Verilator | fabric | 5,478.0 | 5,477.9380 | 2.8 | 174.2 | 184.2 | 192.5 | 1,856 | 1,869 |
| Icarus | host | 1,958.8 | 1,958.7268 | 6.2 | 181.6 | 191.6 | 191.6 | 2,136 | 2,168 |
| Icarus | host | 2,062.0 | 2,061.8919 | 2.3 | 188.8 | 198.8 | 198.8 | 1,383 | 1,411 |
| Icarus | host | 2,771.8 | 2,771.7648 | 4.3 | 180.1 | 190.1 | 190.1 | 1,097 | 1,126 |
| Icarus | host | 2,907.8 | 2,907.7208 | 16.3 | 182.3 | 192.3 | 192.3 | 2,497 | 2,520 |
| Icarus | observation | 3,671.8 | 3,671.7569 | 6.5 | 180.2 | 190.2 | 190.2 | 2,422 | 2,433 |
| Icarus | observation | 3,854.1 | 3,854.0644 | 7.9 | 185.1 | 195.1 | 195.1 | 277 | 288 |
| Icarus | fabric | 4,044.1 | 4,044.0619 | 0.4 | 180.7 | 190.8 | 199.0 | 266 | 280 |
| Icarus | observation | 4,925.5 | 4,925.4251 | 1.0 | 184.3 | 194.3 | 194.3 | 562 | 575 |
| Icarus | observation | 5,078.9 | 5,078.8269 | 0.7 | 179.6 | 189.6 | 189.6 | 1,204 | 1,219 |
| Icarus | observation | 5,143.0 | 5,142.9838 | 3.7 | 183.3 | 193.3 | 193.3 | 2,897 | 2,911 |
| Icarus | host | 5,751.8 | 5,751.7187 | 5.3 | 181.6 | 191.6 | 191.6 | 412 | 438 |

On the core at 1,285.2 us all three levels asserted together, because a
board-level condition arrived during the wait. At 5,284.3 us the core and
configuration levels asserted and the board level stayed released. In the
fabric at 4,044.1 us and the observation clock at 5,078.9 us the condition
ended during or just after the wait, and the reset still asserted once, as
the sequence intends.

This cause is (e). It starts like (a), but the clock stays stopped past the
stall count, so the reset asserts before the restart and the figure does not
hold when counted from the restart. It breaks only a stated figure. The
block-to-clear row (one domain cycle, then 3 to 4 memory cycles) holds only
while the clock makes that cycle. When the clock stops first, the
stopped-clock row holds instead, at most 23 memory cycles after the last
heartbeat edge. We measured 184 to 199 ns after the block's rise and 190 to
199 ns (19 to 20 memory cycles) after the last heartbeat edge. The order is
kept:

- No domain edge falls between the clear and the restart, so no register can
  take a partly cleared word.
- The block is high at the first two domain edges after the restart, when the
  clear has settled for at least 75 ns.
- `block_late` is still low at the first edge after the restart. In these four
  domains, though, every unit takes the block directly. The only copy outside
  the sequences is on the trace unit's memory side, and its clock is the
  sequences' own and does not stop.

The bench failed these clears because its deadline does not look at the
domain clock, which was stopped at every deadline.

The 1,285.2 us core event belongs here. At 1fc7a7a its reset asserted on the
stall count, 194.5 ns after the block's rise and 511 ns before the core
clock restarted, so it did not wait for the restart as the entry above says.
The host event at 1,116.5 us is the one that waited for the restart (below).

### Clock stopped before the block copy, restarted before the stall count

In four events the clock stopped 1.0 to 11.6 ns after the block's rise and
restarted 25 to 142 ns after it, before the stall count reached 16. The copy
took the block at the first domain edge after the restart. That edge was
blocked, because the block had been high since before the stop. The reset
then asserted through the copy as usual, 23 to 26 ns after that edge.
Counted from the restart, every clear came 28 to 42 ns later, inside
the row's one domain cycle and 4 memory cycles (57.2 ns in the host clock,
59.2 ns in the core). This is cause (a), and the order is kept.

The event at 3,039.7 us is notable because its stop lasted only 21 ns,
shorter than one host cycle. It still moved the first edge after the block
to 41.4 ns after the rise, against a 17 ns period:

```
   -57.6  condition 1
   -33.0  memory  BLOCKING  request 1  block_late 0  block_seen 0  stall 1  released 1
    +0.0  domain edge, block 1  block_late 0  reset_n 1
    +3.9  domain clock stops
   +25.2  domain clock restarts
   +41.4  domain edge, block 1  block_late 1  reset_n 1
   +46.9  memory  BLOCKING  request 1  block_late 1  block_seen 0  stall 2  released 1
   +56.9  memory  BLOCKING  request 1  block_late 1  block_seen 1  stall 3  released 1
   +66.9  reset_n 0
   +66.9  memory  ASSERTING request 1  block_late 1  block_seen 1  stall 0  released 0
  +106.8  memory  IDLE      request 0  block_late 1  block_seen 1  stall 1  released 0
  +124.3  domain edge, block 0  block_late 1  reset_n 0
```

| Simulator | Reset | Printed (us) | Block rise (us) | Clock stops | Clock restarts | First edge, `block_late` 1 | `block_seen` 1 | Reset asserted | After restart | Block falls |
|---|---|---|---|---|---|---|---|---|---|---|
| Verilator | host | 1,116.5 | 1,116.4231 | 1.0 | 141.9 | 156.8 | 170.2 | 180.2 | 38.3 | 239.4 |
| Verilator | host | 3,039.7 | 3,039.5987 | 3.9 | 25.2 | 41.4 | 56.9 | 66.9 | 41.7 | 124.3 |
| Icarus | core | 4,246.1 | 4,246.0107 | 4.0 | 72.0 | 84.0 | 98.1 | 108.0 | 36.0 | 177.3 |
| Icarus | core | 5,543.5 | 5,543.4179 | 11.6 | 107.2 | 110.2 | 125.5 | 135.6 | 28.4 | 202.0 |

Both Icarus core events assert only the core level (`released` 011).

### Stopped-clock path on a stale block, 1,223.3 us

The `core_configuration` `block_held_four_cycles` miss at 1,223.3 us (26.9 ns)
has the same cause as the one at 849.2 us, which is (b). Times are in ns from
the configuration clear at 1,223.2316 us:

```
  -310.0  core condition 1
  -281.3  memory  BLOCKING  request 1  block_late 0  block_seen 0  released 111
  -257.3  domain edge, block 1  block_late 0
  -238.4  domain edge, block 1  block_late 1
  -221.1  memory  BLOCKING  request 1  block_late 1  block_seen 1  released 111
  -211.0  memory  ASSERTING request 1  released 011, core reset asserted
  -200.5  domain edge, block 1  (last edge before the stop)
  -191.8  domain clock stops
  -170.8  memory  IDLE      request 0  block_late 1  block_seen 1  released 011
  -100.5  memory  IDLE      configuration level seen low (host reset request)
   -10.0  memory  IDLE      request 0  block_late 1  block_seen 1  stall 16 stopped
    -3.4  domain clock restarts
    +0.0  memory  IDLE      request 0  block_seen 1  stopped  released 001, configuration reset asserted
    +8.0  domain edge, block 1  block_late 1
   +26.9  domain edge, block 0  block_late 1
   +45.9  domain edge, block 0  block_late 0
   +60.3  memory  IDLE      block_seen 0
```

A core-level reset ran normally, with the clear 46 ns after the block's rise.
The core clock stopped 9 ns after the last edge of that pulse and before the
request dropped, so the block stayed high. A host reset request then reached
the configuration level. The sequence could not raise a request, since
`block_seen` was still high from the finished pulse. When the stall count
ended, the stopped-clock path dropped the configuration release with no
request, 3.4 ns after the clock had restarted and before its first heartbeat
edge was seen. The stale block fell at the second core edge after the
restart, 26.9 ns after the clear.

In this event no kept word was at risk. The two edges after the clear (8.0 and
26.9 ns after it) were blocked by the stale block, and the first unblocked
edge came 45.9 ns after the clear. The figure of at least 4 memory cycles of
block after the assertion does not hold on this path. There the block after a
clear is whatever remains of a stale block, which ends at the second domain
edge after the restart, so it can be anything from none to two domain cycles.
With no stale block, the same path gives a clear without a block on a clock
that has just restarted, which is the restart window that the spec already
allows.

### Memory PLL relock, 4,217.6 us

The `core_board` and `core_configuration` `release_unblocked` checks at
4,217.6 us in Verilator are one event. A memory PLL relock reset the
sequences, and the reset set the settle count to two while a board-level
release sat in the stopped core clock's synchronizer, so the release and a
new block reached the core on one edge. It is the only one of its kind in
either simulator. The relock no longer resets the sequences, and the same
symptom through the settle count is the host miss above.

### What was run

We used local probes in the Verilator testbench and reproduced the same 20
failing checks. In Icarus, added processes change the order of its random
draws, so we dumped the sequences from a separate top-level module instead,
and that run reproduced the same 13 failing checks. The tracing was not
committed. Everything here is on 1fc7a7a. These events were not rerun on
the power-on sequences, where none of the fourteen rule results fails.

## Settle and quiet counts (46fcf34)

The host miss above is mended by waiting for four seen heartbeat edges
before a new request: at most two of them can have been made before the
release, so at least two domain edges follow it. The quiet count was
removed. A release also waits for the block copy to be seen low, three
domain edges after the request drops, which the quiet count never
outlasted, and the short-quiet plant could not be caught. A new plant that
releases without waiting for the block copy takes its place.

Run on 46fcf34:

```
reset_tb: 97 passed, 0 failed        (Verilator)
reset_tb: 97 passed, 0 failed        (Icarus)
planted: 9 passed, 0 failed
```

| Plant | File | Caught by |
|---|---|---|
| no-block-wait | sequence | `core.clear_blocked` |
| no-asserting-wait | sequence | `core.block_held_four_cycles` |
| request-over-block | sequence | `core_board.block_before_clear` |
| no-settle | sequence | `core.release_unblocked` |
| release-over-block | sequence | `core.release_time` |
| no-dropping | sequence | `core.block_then_reset` |
| released-at-power-on | sequence | `core.power_on_held` |
| lock-resets-sequences | controller | `host.memory_loss_keeps` |
| pin-bypass | controller | `core_board.clear_blocked` |

The resets suite has no listed miss. A settle count of two, the fault
itself, was seen only once in Verilator in the bench's random run, so no
plant of it is kept: it would not fail in both simulators.
