# Release 1.7

Release 1.7 mends the loss of history clears, of a write-back word and of a
history's dirty flag to a core reset. Release 1.7 is commit b69a00f.

## Cause

A host load that commits sets `clear_owed` for its set, and the bank sends one
`history_clear` per core cycle for the owed sets. The bank dropped
`clear_owed` at the edge that sent a clear. The clear then passed through
`clear_sending` and `history_clear`, two registers on the core reset that ran
on while `core_block` was high, and the tracker takes a clear only with the
block low. A clear sent in the last two core cycles before the block rose
was therefore lost twice over. The bank had let it go, and the tracker
ignored it under the block or the reset cleared it out of the two stages.
Those two sets kept the Gram histories they had before the load (undefined
after power-on), and the tracker merged, solved and wrote back into the sets
just loaded. Release 1.4 had no block, and the reset cleared the same two
stages there.

Reading the bank's other hand-offs for the same pattern found one more. Stage
B of the write-back port marks a word written in the set's state, which the
core reset keeps, and stage C writes the word into the spare copy a cycle
later. Stage C was on the core reset and ran on under the block, while the
RAM write is held off under it. A block that rose on the edge after the
decision of word 15 left the copy pending with word 15 from its earlier
owner, and the copy committed at the next boundary.

The tracker's `history_dirty` flag had the same fault in the other
direction. The capture let the flag go in the first core cycle of the tracker
cycle whose second cycle writes a merge's or clear's last entry. A block that
rose between the two cycles held off the write, the core reset cleared the
write stage, and the recovery skipped a history whose last entry was never
merged. A merge that ended while the set's clear request still waited for the
scan also let the flag go, and the clear queued after it then ran unflagged,
so a reset during that clear left a half-cleared history that nothing cleared
again.

The other hand-offs between kept state across the core reset are covered by
design. The tracker lets a clear request go when its clear enters the merge
queue, and `history_dirty`, set with the request and kept until the clear has
written its last entry, makes the recovery clear the set again. A host burst
runs on the configuration reset and writes the RAM and the set state on the
same edge. The tracker's bank write-back is lost whole with the tracker.

## Fix

- The bank's two send registers, `clear_sending` with `clear_sent_state` and
  `history_clear` with its path, set and generation, take the configuration
  reset and stand still under the block. A clear leaves the bank's records
  only when the tracker takes it, in a cycle with the block low.
- The clear takes its generation from the state port's own read of the set at
  the send, because the port registers are lost to a reset that lands before
  the second stage. Outside a reset it is the same value as before.
- Write-back stage C takes the configuration reset and stands still under the
  block, so a word marked written always lands.
- The capture releases `history_dirty` in the second core cycle, on the edge
  and under the block that write the last entry, and not while the set's clear
  is requested or being queued, or a merge of it is entering the queue.
- The trace probe and event bit show a clear when the tracker takes it.
- `make resets` checks the nine registers of `scripts/kept_handoffs.csv`: the
  core reset must not clear them and its block must hold them.

## Checks

| Check | Release 1.6 RTL | b69a00f |
|---|---|---|
| `reset-among-history-clears`, reported case at offsets 94 and 31 to 35 | FAIL, `counter_history_recovered` 126, 2 sets not cleared per reset | PASS, 128 |
| `reset-among-history-clears-paths-0-1` and `-paths-2-3`, every offset 0 to 127 | FAIL, 127 set-rounds without a clear in each | PASS |
| Bank bench, block and reset swept over edges -4 to +5 of words 7 and 15 of a write-back, both orders of release | FAIL at edge +2 of word 15: `set 74 word 15 is 000000000, want 8000087cd` (the copy commits with a stale word) | PASS |
| Tracker bench, block at edges -3 to +3 of a clear's last write and -1 to +2 of a merge's | FAIL at edge +1: `history_dirty clear at the reset and 1 entries differ from the finished operation from entry 151` | PASS, edge +1 flagged and recovered |
| Tracker bench, clear pending behind a merge, reset at the clear's entry 100 | FAIL: `71 entries not cleared from entry 81` | PASS, 0 entries left |
| `make resets`, kept hand-offs | `resets.core_reset_n clears 9 kept hand-off registers` | 0 findings |
| `make resets` on a copy whose send stage runs on under the block | | `has a block that does not hold 2 kept hand-off registers: bank.clear_sending, bank.clear_sent_state`, and the kept-state finding |

The top-level cases are described in `runs/reset-among-history-clears.md`.
The bench cases were run on the release 1.6 RTL in their own worktrees, and on
the mended RTL before the release run, which runs them all again.

The Murphi model of the merge pipeline queues a clear request before the
pipeline moves on, so it never reaches a merge that ends while the request
waits. A cover point added to a copy of the model at the flag's release, `released
with a clear request pending`, is not hit in 9,537,228 states. The
RTL's scan takes up to 256 tracker cycles for the 128 requests, longer than a
merge in flight, which is how the tracker bench reaches it. The model was not
changed.

## Release run (b69a00f)

`make release` ran from a fresh clone of b69a00f with an empty build folder
inside the clone and an empty HOME, from 02:34 UTC on the 15-core machine
(2.0 GHz) with nothing else running. Two earlier runs, of 929f075 and
0bd73ed, were stopped after 19 and 11 minutes to take in the later mends and
their bench cases. All 20 stages passed in 5,717 s.

```
PASS  clean-checkout         1 s
PASS  flow-test            200 s
PASS  lint                  29 s
PASS  resets                43 s
PASS  model-test            29 s
PASS  unit-tests          1072 s
PASS  tb-test              462 s
PASS  lockstep             355 s
PASS  tb-planted           230 s
PASS  synth                617 s
PASS  synth-behavioral     602 s
PASS  pack                  30 s
PASS  faults              1596 s
PASS  full                3474 s
PASS  full-length         1209 s
PASS  coverage             349 s
PASS  netlist-smoke       1935 s
PASS  four-state            22 s
PASS  trigger-size          33 s
PASS  trace-ooc             78 s
total 5717 s
20 passed, 0 failed
```

| Stage | Result |
|---|---|
| flow-test | 198 passed and the 2 listed hold probes, the four kept hand-off cases among them |
| resets | 0 findings; 9 kept hand-off registers checked |
| unit-tests | 10 suites; the reset sequence bench 97 of 97 rule results in Verilator and in Icarus, 9 plants caught; the bank and tracker benches with their new cases |
| tb-test | 160 passed and 2 listed misses |
| faults | 9 caught, 2 equivalent, 1 retired |
| full | every clock, hold, crossing row and release bar met on all four seeds; bitstream from seed 3 |
| full-length | 2,629,632 samples equal, latency 672 on every burst, peak occupancy 278 |
| coverage | 97.0% of 3,766 lines |
| netlist-smoke | 86 checks in lockstep, planted difference caught |
| four-state | 2,457 fabric cycles, no unknown control output, planted unknown caught |
| trigger-size | 268 of 243 LUTs by difference (the listed miss `baseline_luts_243`), within the 291 stated before; 221 of 230 flip-flops |
| trace-ooc | memory 148.59, 148.26, 154.87 MHz; core 159.18, 157.13, 154.25 MHz; host 293.51, 364.96, 364.43 MHz on seeds 1 to 3 against 133.0, 71.7 and 80.0 MHz |

## Place and route

Each seed uses 54,641 of 83,640 logic cells, 38,383 flip-flops, 140 of 208
block RAMs and 97 of 156 multipliers, against 54,479 logic cells and the same
other counts in release 1.6. Router1 took 1,808, 1,699, 1,709 and 1,725 s on
seeds 1 to 4 (1,098 to 1,260 s for release 1.6 on another machine).

```
slack (ns)                      seed 1    seed 2    seed 3    seed 4
converter_reference               6.48      6.25      6.55      6.48
core_clock                        3.60      4.38      4.01      3.87
fabric_clock                      1.32      1.39      1.44      1.08
host_clock                        8.67      8.96      8.36      8.99
memory_clock                      2.31      2.63      2.03      2.49
observation_clock                 1.34      1.53      2.14      1.27

hold slack (ns)                 seed 1    seed 2    seed 3    seed 4
converter_reference              0.407     0.361     0.361     0.361
core_clock                       0.359     0.359     0.317     0.359
fabric_clock                     0.359     0.359     0.359     0.359
host_clock                       0.359     0.361     0.359     0.359
memory_clock                     0.359     0.359     0.359     0.359
observation_clock                0.359     0.359     0.359     0.359
full met on the committed seed 3 and on seeds 1, 2, 4
release bars met on seeds 1, 2, 3, 4
```

Every seed keeps its 139 pin registers in I/O logic, its host falling-edge
input routes are at most 4.67, 5.20, 4.93 and 5.20 ns against 6.80 ns, its
three PLLs match the specification and every crossing row is bounded. The
bitstream packs from seed 3: 1,550,474 bytes. The placement of seed 3 is
`runs/release-1.7.png`.

The observation clock has the closest margin, 1.27 ns on seed 4 and 1.34 ns
on seed 1 against its 1 ns bar. On both seeds the path starts at the
observation window's block copy, which the placer put 26 to 29 rows away from
the window crossing that it holds (1.86 to 2.13 ns of routing on the first
net), so the copy is not beside its users on these seeds. The fabric clock's
worst, 1.08 ns on seed 4 against 0.5 ns, is a transmit bridge's read pointer
into its empty flag. None of these paths runs through the changed bank or
tracker logic.

| Bar | Figure | Met |
|---|---|---|
| All four seeds meet every clock with hold | all four | yes |
| Fabric clock at least 0.5 ns on each seed | 1.08 ns at worst (seed 4) | yes |
| Every other clock at least 1 ns on each seed | observation 1.27, memory 2.03, core 3.60, host 8.36, reference 6.25 ns at worst | yes |
| Routed crossing bounds | every row on every seed | yes |

## Failed or unchecked

- Nothing failed in the run of b69a00f. The runs of 929f075 and 0bd73ed were
  stopped by hand before their place and route, so they give no figures.
- The trigger misses its 243-LUT limit by difference (268 LUTs), a listed
  miss, as in release 1.6.
- The Murphi model of the merge pipeline was not changed for the stricter
  release of `history_dirty` (see Checks).
- The kept hand-off list names the hand-offs found by reading the core units;
  no rule finds such a hand-off by itself.
- No ECO script or netlist patch was made for this layout or an earlier one.
- The bitstream was not loaded on a board.
