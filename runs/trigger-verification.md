# Trace trigger verification

We verified the trace unit's event trigger against the specification's ring capture, event trigger and trigger event sections, the trace registers 0x00 to 0x0c with their write rules and status table, and the interface's trigger outcomes. Expectations come from those documents only. The runs below are of commit 8a0ef53, which holds the trigger branch up to its commit e8b4d05.

```
make -C rtl/trace/tests test     # trace 29 passed, sensor 11 passed
make -C rtl/trace/tests faults   # 46 planted faults, every one caught
make tb-test                     # 114 passed, 13 failed, the 13 listed misses from before
make -C tb four-state lockstep   # both pass (commit 1fd37e1)
```

The three planted faults of `tests/faults/table.csv` in the trigger's lines (rows 10 to 12) were run through `scripts/run_faults.py` on their own, and `tb-test` catches each. Row 10, which drops the reset value of the post-trigger count's zero flag, was not caught until the core-reset cases armed without writing 0x09 and fired on the last word of a block. The runner then fails only because that subset has no fault in the constraints or flow settings.

## Unit bench

The trace bench gained a fabric clock (122.88 MHz with its own drift and reset), the trigger's event inputs driven per core cycle, the qualifier set bus, and the four collision toggles, which the bench changes at fabric edges at least three cycles apart as the transmit bridges do. Every probe word still carries the core edge that sampled it, so a latch cycle is checked exactly: a pulse at a core-clock input in cycle p must latch in p + 1, and a toggle change 3 to 4 cycles after the core cycle that holds its fabric edge.

The memory model now honours `sdram_mask` lane by lane. A fully masked beat writes nothing and is logged, and a hand-armed record fails on any masked beat. The ring check reads the memory in the order the specification gives the host (oldest slot from P / 17 after a wrap), and requires 16 consecutive probe words and a trailer per block, each block in slot i mod R of its capture, the pad after the last block written masked and no word past the ring.

| Test | Checked |
|---|---|
| trigger_registers | reset values (0x0a reads 0x4), 0x08 bits 12:0 and 0x09 bits 19:0 read back, no arm without bit 31 |
| trigger_arm_meeting | a pulse in every cycle across the arm fires first at w + 2, the ring's first word, in slot 0 |
| trigger_armed_refuses_readback | a readback while armed is ignored, the stream stays idle, and the event then fires |
| trigger_armed_refuses_arm | hand arm, second trigger arm and writes of 0x06, 0x08, 0x09 ignored, the second arm's event does not fire |
| trigger_stop_disarms | 0x0a reads 0 after a stop, the ring ends with the stop's block, later events do not fire; after a firing every request but the stop is ignored and the stop ends the ring early |
| trigger_stop_meeting | a stop taken in w with a latch in w fires, with a latch in w + 1 it does not |
| trigger_arm_while_busy | a trigger arm during a hand capture or a held readback is ignored whole |
| trigger_event_in_record | post-trigger counts 0, 1 and R - 1 in rings of 8 and 16 wrapped three times |
| trigger_post_count_last_word | latch on the last and the first word of its block with N = 0 |
| trigger_event_latency | all 27 inputs (14 event bits, 4 late expansions, 4 table collisions, bank collision, 4 toggles), the set and path qualifier, a set that matches only in the next cycle, several pulses in one cycle, pulses after the firing |
| trigger_no_event | numbers 18, 23 and 31 never fire, the ring runs to a stop |
| trigger_ring_wrap | limits 3 and 11 (R = 8) ended by the event at each slot, limit 16 ended by a stop at slots 0 to 7 |
| trigger_fabric_reset_armed | a toggle at 1 cut by a fabric reset, a collision cut by one, neither fires; one right after the release fires |
| trigger_core_reset_armed | 0x0a reads 0x4 in the first access, settings and latch cleared, no zero pad written into the ring, an arm that leaves 0x09 at its reset value ends with the event's block when the latch is its last word |
| trigger_memory_reset_armed | disarmed with bit 2, overflow bit and 0x03 + 1, arms ignored in the power-up wait, a reset just after the arm withdraws it, after a firing the latch is kept and the position cleared |
| trigger_host_reset_armed | the trigger stays armed and fires |
| trigger_overflow_armed | an overflow disarms with bit 2 |

## Top-level cases

The testbench reads the trace unit's probe group 6 input and its trigger inputs in every core cycle. A record is read back over the host's trace frames as the specification tells the host to, compared with the memory model, and placed on the board's core cycles by the one offset (searched over -8 to 8) at which every record word equals the probe input of its cycle. The offset must then hold until the next core reset. The latch cycle from 0x0b and 0x0c is checked against the cycle of the source pulse plus its latency.

A source that normal operation never pulses is planted. `tb_top` forces the named source signal (the tracker's counter terms, `bank_events`, `late_expansion`, the raw table and bank collision flags, each bridge's `buffer_collision`) for exactly the planted cycles, and only while the case enables that source. The host domain's reset is held alone the same way.

| Case | Checked |
|---|---|
| trigger-armed-refuses-readback | readback refused while armed, the event fires after it |
| trigger-armed-refuses-arm | hand arm, second arm, 0x06, 0x08, 0x09 ignored; another event and another path do not fire |
| trigger-stop-disarms | 0x0a reads 0, a later event does not fire, the ring's last word between the stop's issue and 16 cycles after its answer |
| trigger-event-in-record | planted table collision at N = 0, 1 and R - 1, R = 8 and 16, after three wraps |
| trigger-post-count-last-word | latch on words 15, 0 and 14 with N = 0 |
| trigger-event-latency | every source planted once (27), the set qualifier against the set bus, and seven events provoked (below) |
| trigger-transmit-saturated | 270 collisions leave the count at 255, one more fires at its latency |
| trigger-transmit-collision-burst | collisions one and two fabric cycles apart: first fires, two toggle changes at least 3 cycles apart, count + 2 |
| trigger-fabric-reset-armed | a CLEAR, a fabric hold and an observation hold while armed do not fire, window 0x0600 answers during each hold and at once after it, a collision after them fires |
| trigger-no-event | numbers 18, 25 and 31 with every source pulsed, stop ends the ring |
| trigger-reset-command-armed | 0x0a reads 0x4 at the first answered access, an event and an arm in the power-up wait do nothing |
| trigger-core-reset-armed | 0x0a reads 0x4 at the first answered access, reset values, an arm after the drain fires on a real history recovery, 0x09's reset value ends a capture latched on a block's last word |
| trigger-memory-reset-armed | window refuses while held, 0x0a reads 0x4 after, overflow bit, 0x0603 + 1, position cleared, arm ignored in the power-up wait |
| trigger-host-reset-armed | host domain alone held for 2 us, the first access reads armed, the event fires |
| trigger-ring-wrap | R = 8 ended by the event at each slot after 3 to 5 wraps, masked pad exactly the words after the last block |

Each case takes 5 to 11 s on a quiet machine. The 15 cases take 154 s together and their 11 planted faults about 65 s more, and the whole suite took 1 min 46 s on 14 jobs. The trace bench runs in 0.5 s.

## Event sources at the top level

| Event | At the top level | How, or why not |
|---|---|---|
| 0 write-back sent | provoked | the running tracker's write-back of path 1 set 9, with the set qualifier |
| 6 block discarded | provoked | a load of the observed set while its block is held |
| 7 history recovered | provoked | 24 host loads leave clears queued, a core reset, a trigger armed after the drain |
| 9 pending copy withdrawn | provoked | repeated loads of one set within a slot |
| 11 generation mismatch | provoked | a second write-back solved from tables that a committed one changed |
| 12 write-back deferred | provoked | a write-back completing during an expansion |
| 13 load deferred | provoked | a load completing during an expansion |
| 1, 2 solve dropped, pivot not positive | planted | every solve of the amplifier model's histories has positive pivots |
| 3, 4 history overflow, underflow | planted | the histories stay inside the exponent range in any run we can afford |
| 5 stale write-back | planted | needs a solve 254 boundaries late, which only the full-length age-limit case reaches |
| 8, 10 host pre-emption, write-back dropped | planted | needs a load aimed into one write-back, as `writeback-mid-load` does with up to 8 tries |
| 14 late expansion | planted | the 48-unit minimum slot leaves every expansion 9 cycles early |
| 15, 16 table and bank RAM collisions | planted | the ordering rules keep reads and writes apart |
| 17 transmit buffer collision | planted | the bridges never collide in normal operation |

Every source also fires at the unit bench. A planted bank event is forced where it leaves the bank, so at the top level the mapping of `counter_event` to `bank_events` is shown only for events 9, 11, 12 and 13.

## Not run, and limits

- `make full-length`, `coverage` and `netlist-smoke` were not run. The planted-fault stage was run for the three trigger rows of `tests/faults/table.csv` only.
- The planted faults of the trace bench (`make -C rtl/trace/tests faults`) are not part of CI.
- An overflow in the latch cycle, the post-trigger end and a stop ending the same block, and an arm held until a drain ends are not exercised.
- The testbench reads the trigger's inputs at the trace unit's ports, which carry the same values as the named nets of the interface table in `dpd_subsystem`.
- The latch bound of a collision just after a fabric reset, which the unit bench allows as up to 4 cycles after the later of the toggle's change and the core end's release, was added to the specification after this run.
- The stop meeting at the unit bench assumes the unit takes every write the same number of cycles into its access, which the arm's first word shows.
- Verilator keeps a released net at its forced value until its driver changes, so a case leaves its forces enabled to its end, which hides real pulses of the planted sources in that case.
