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
