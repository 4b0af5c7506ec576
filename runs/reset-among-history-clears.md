# Core reset among the history clears

When a host load commits, the bank sends one `history_clear` per core cycle
for the owed sets, 128 cycles (2.4 us) for the whole bank. A core reset can
land anywhere in that train. The specification requires that the bank's
`clear_owed` bits survive the reset and that every flagged history is cleared
before it is used, so every committed set must still have its history
cleared. On the release 1.6 RTL two sets lose their clear. The bank drops
`clear_owed` two core cycles before the clear reaches the tracker, and the
tracker takes no clear while `core_block` is high. The clear on the port when
the block rises and the one behind it are never sent again, and those two
histories keep their power-on content.

## Cases

We added three top-level cases in `tb/cases/clear_reset.cpp` and a probe of
`core_block` in the testbench top.

| Case | What it does |
|---|---|
| `reset-among-history-clears` | reads entries 0 and 151 of all 128 histories at power-on, loads all 128 sets with the schedule stopped, sets RUN with one entry of the shortest symbol (N = 1) and aims the core reset command into the clears of the preparation slot's expansion (aimed at offset 95). After the recovery it reads entries 0 and 151 of every history, runs observed slots on the set that was on the port when the block rose and checks that its first merge follows a clear, then repeats the reported case aimed at offset 31 |
| `reset-among-history-clears-paths-0-1` | loads four consecutive sets per round while the schedule runs, commits them at a known expansion and aims the reset at one offset of their train. The group and the offset move until every offset from 0 to 63 is met |
| `reset-among-history-clears-paths-2-3` | the same over offsets 64 to 127 |

The offset is the core cycle in which `core_block` rises, less the cycle of
the first `history_clear` of the round's train, both from the probes. A
sweep offset counts as covered only when a round's block rose on it, and an
offset that no round met after eight attempts fails the case. Every round
then checks two things for each committed set:

- a clear of the set is queued by the tracker after the block and before any
  merge or solve copy of it (a clear queued before the block was cut by it,
  since one clear runs for 306 core cycles and every block rises within a few
  cycles of the train),
- entries 0 and 151 of its history read back empty once the recovery has
  ended (tracker status bit 7) and no operation has been queued for 1,600
  core cycles.

Verilator gives every history RAM cell undefined content at power-on (one
random word per cell here, so neighbouring sets share it). The power-on read
requires every entry read to be non-empty, so a lost clear can show in the
content. After a set has been cleared once its content shows nothing, which
is why the queue order from the probes is checked in every round.

Two planted variants prove that the new checks can fail.
`empty-power-on` reads the power-on entries as empty, and `mis-aimed-reset`
aims the last group's resets 1,500 core cycles early, so they are never
sent and four offsets stay uncovered.

## Runs

All runs are on the release 1.6 RTL (98c9f03) with the testbench of this
change, built with `make -C tb` and run by `tb/run_tests.py` with four jobs.
The simulation runs at 320 to 340 us of simulated time per second of wall
time (17,000 to 18,400 core cycles per second).

| Case | Simulated | Rounds | Wall time | Result |
|---|---|---|---|---|
| `reset-among-history-clears` | 5.5 ms | 2 reported | 21 s | FAIL, 4 errors |
| `reset-among-history-clears-paths-0-1` | 7.2 ms | 82, 56 on the aimed cycle | 28 s | FAIL, 2 errors |
| `reset-among-history-clears-paths-2-3` | 7.2 ms | 82, 56 on the aimed cycle | 28 s | FAIL, 2 errors |
| `reset-among-history-clears/empty-power-on` | | | 19 s | fault caught |
| `reset-among-history-clears-paths-0-1/mis-aimed-reset` | | 105 | 31 s | fault caught |

The whole list gave 157 passed and 5 failed, all five listed in
`tests/known_misses.txt`, so the stage passes with its listed misses.

```
note: reported case: block 94 core cycles after the first of 128 clears, counter_history_recovered 126
error: first merge of path 2 set 30 queued 115157 core cycles after the reset, no clear of it queued since
error: 142 of 152 history entries of path 2 set 30 differ from the model, first 0
note: reported case: block 35 core cycles after the first of 128 clears, counter_history_recovered 126
error: 4 committed sets without a clear queued after the reset and before any other operation: path 2 set 30 (offset 94), path 2 set 31 (offset 94), path 1 set 3 (offset 35), path 1 set 4 (offset 35)
error: 2 histories not empty after the recovery: path 2 set 30 (offset 94) entry 0 exponent 175, path 2 set 31 (offset 94) entry 0 exponent 7
FAIL reset-among-history-clears (2476 checks, 4 failed)
```

In the sweeps every offset of both halves was met, and every round lost the
set on the port and the one behind it (127 set-rounds in each half). In 47 of
them the lost set still held its power-on words, which the read-back shows.

## Model change

The bank model cleared a set's owed clear whenever `history_clear` was on the
probe. A bank that sends a clear again after the reset, because the tracker
did not take it while the block was high, then counted as sending a clear
that was not owed. The bank model and the tracker monitor now ignore a
`history_clear` while `core_block` is high. We checked the cases, in a local
copy of the bank that is not kept, against a bank that drops `clear_owed`
only when the clear leaves its port with the block low.

| | Release 1.6 bank | Local copy |
|---|---|---|
| `counter_history_recovered` after the reported case | 126 | 128 |
| Sets without a clear after the reset, reported case | 2 per reset | 0 |
| `reset-among-history-clears` | FAIL | PASS, 3,850 checks |
| Both sweeps | FAIL | PASS, 2,936 checks each |
| The same copy with the old bank model | | FAIL, 4 errors `history_clear for a set that owes none` |

## Not checked

- The sweeps keep the tracker's enable clear, so no merge or solve copy is
  queued there and only the reported case exercises a merge after the reset.
- The reported case cannot put the block below about offset 10, because the
  reset command can only follow the answer to the RUN write. The sweeps cover
  those offsets with trains of four sets.
- Only entries 0 and 151 of each history are read, except for the tracked
  set, whose 152 entries are compared with the model.
