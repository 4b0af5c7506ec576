# Top-level cases that moved with host access time

With the host pin registers (merged in a2b2023) the bridge answers at a third
of its old byte rate, and ten top-level cases and two full-length replays
failed (`runs/host-pins.md`). We found the cause of each from the probes and
the tracker status, changed the testbench only, and ran the suites at commit
5a82205 with

    make -C tb test BUILD=<build>/flow/tb
    make -C tb full-length BUILD=<build>/flow/tb
    tb <test> --seed <n>, n = 2 to 5

Each log was judged with `scripts/known_misses.py`, as `make tb-test` and
`make full-length` do.

## Causes

A history readout is 152 entries of four accesses each. At 0.69 us per read
it now takes about 417 us (22,400 core cycles), which is longer than the gap
between the stop and the merge of a block captured just before it. The
tracker status at the moment each old readout began shows where the tracker
was.

- `ordering-counters` and its replay `bank_commit_during_expansion` ended
  while the tracker solved a block (status 0x49). Its write-back came 158 us
  after the point where the model's write-backs were tallied, so one was
  reported missing.
- `reset-fabric-during-capture` and the starved replays `bank_generation_wrap`
  and `bank_age_limit_late` read the history while a block captured before the
  stop was still accumulating (status 0x34). Its merge fell into the last
  entries of the readout, so 7 of 152 entries differed, and its write-back
  came after the end.
- `ordering-merge_copy_keeps_set` did reach its window (clear 25,268 core
  cycles after the window, copy queued at 25,187 and ended at 25,566). Only its
  write-back tally ended too early.
- `history-reset-clear` and its two replays cut the merge as intended (reset
  at 25,090, merge 24,878 to 25,222). The readout right after the reset then
  overlapped the merge of the next block, and the run ended before a
  write-back.
- `host-load-during-merge` and its two replays never reached their window.
  The merge end was found by polling and came out 50 core cycles late, and the
  load committed at the expansion 30 cycles before the merge was queued, so
  the block was discarded and no clear met a merge. The failure itself was the
  final readout overlapping the next merge. A better aim alone could not have
  fixed it, because the tracker always captured the 48-unit slot and the
  expansions then fall 37 cycles before the merge is queued and 39 cycles
  after it ends. A load commits only at an expansion.

## Fixes

- Before every end-of-run readout the cases poll the tracker status until no
  block, solve or recovery runs and the sequencer rests, twice in a row, and
  fail if that takes over 3 ms.
- The merge, its end and the solve copy's end are taken from the merge queue
  probes. A probe for the end of a copy was added to `tb/rtl/tb_top.sv`. The
  tracker monitor now merges each block in the cycle in which the subsystem
  queues it.
- The load cases arm the tracker for the one observed slot whose merge (or
  copy) an expansion falls inside, and issue the load in the slot before that
  expansion. The reset case aims at the middle of the measured merge and
  pauses the tracker for its readout after the reset.
- Each of these cases now fails unless its collision happened. The clear must
  arrive while a merge or copy of the set is queued or in flight, and the core
  reset while its merge is. Three planted mis-aims in `tb/tests.list`
  (`mis-aimed-load` twice, `mis-aimed-reset`) move the aim by 1,500 core
  cycles and must be caught.

Aimed this way, the clear met the merge for the first time, and the
write-back of that block differed from the monitor's in all 16 deltas. The
subsystem queues the solve copy only when the merge releases the block, so a
clear taken during the merge goes ahead of the copy and the solve sees the
cleared history. The monitor assumed the copy came first. It now follows the
copy and clear pushes and solves from the history in queue order, which
matches bit for bit. The write-back is stale either way and the bank
discards it. The specification orders a clear against merges that are not yet
queued and does not say where it goes against a copy that is not yet queued.

```
note: attempt 0: expansion 25358 and clear 25365 core cycles after capture_start, inside the merge
note: attempt 0: expansion 25694 and clear 25701 core cycles after capture_start, inside the solve copy
note: core reset 25484 cycles after capture_start, its merge queued at 25312 and ended at 25656
```

## Results

| Case (replays) | Before, at 41574ed | After, at 5a82205 |
|---|---|---|
| ordering-counters (bank_commit_during_expansion) | 1 write-back never appeared | passes |
| host-load-during-merge (merge_clear_bypass, merge_clear_behind_block) | 1 of 152 entries differs, no clear inside a merge | passes, clear inside the merge |
| history-reset-clear (merge_reset_no_recovery, merge_dirty_flag_early) | 1 of 152 entries differs, 1 write-back never appeared | passes, reset inside the merge |
| ordering-merge_copy_keeps_set | 1 write-back never appeared | passes, clear inside the copy |
| reset-fabric-during-capture | 7 of 152 entries differ, 1 write-back never appeared | passes |
| bank_generation_wrap, bank_age_limit_late (full length) | 7 of 152 entries differ, 1 write-back never appeared | passes |

| Suite | Result | Wall time |
|---|---|---|
| `make -C tb test` | 101 passed, 3 failed, all 3 listed | 1 min 25 s |
| `make -C tb full-length` | 12 passed, 0 failed | 5 min 56 s |
| five scenarios on seeds 2 to 5 | 20 passed, each window reached at the first attempt | |
| `make lockstep`, `make -C tb four-state` | passed, planted differences caught | 1 min 37 s, 7 s |

The ten listed misses left `tests/known_misses.txt`, and the full-length
replays needed no entry.

## Not run

- The trace unit's whole-memory capture and the figures script of
  `make full-length`, and the synthesis stages, which read no changed file.
- Line coverage. The changed cases reach other tracker states than before,
  so the coverage figure keeps the commit of its own record.
- The netlist smoke test. `make -C tb netlist-smoke` stopped at once in the
  netlist synthesis with `ERROR: No such command: \`, because the
  backslash-newlines inside the single-quoted yosys script of `tb/Makefile`
  reach yosys. That rule is older than this work. The new probe is tied to
  zero in the netlist build like the other probes.

## Limits

- The load cases can choose only among the slot types of the schedule. With
  its two entries only the 60-unit slot puts an expansion inside the merge
  (46 core cycles after it is queued). A longer block pipeline could leave no
  slot that does, and the case would then fail on its precondition.
- `ordering-merge_clear_behind_block` replays `host-load-during-merge`, whose
  clear arrives during the merge. Its trace has a newer block finish before
  the clear request is queued, which no top-level case brings about.
- The quiet wait takes a sequencer that waits for an observed slot as quiet,
  so it holds only after the schedule has stopped or with the tracker's enable
  clear. Every caller does one of the two.
