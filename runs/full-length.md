# Full-length runs

`make full-length` runs the top-level testbench at full length outside CI. Its stage runs the long kinds of
`tb/tests.list` four at a time on the behavioral cells, then the trace unit's whole-memory capture on the unit's
own bench. Each is judged against `tests/known_misses.txt` (suites `full-length` and `trace-full`), and
`scripts/full_length_figures.py` collects the figures below and fails if one is missing.

The run recorded here is commit 7828d27, `taskset -c 0-3 make full-length`, on a 15-core machine shared with other
work. The stage took 560 s from its start to the figures, 9 min 21 s with the testbench build, and passed with one
listed miss in each suite. `make -C tb test BUILD=$PWD/build/tb` on the same commit gave 75 passed and the 2 listed
misses in 130 s.

## Cases

| Case | What runs |
|---|---|
| `full-length-paths` | all four paths on 320 back-to-back 2,048-sample symbols (293-unit slots), each path observed in turn at its own power, the tracker solving after every block and its write-backs committed to the bank |
| `full-length-trace` | 2,048-sample symbols on all four paths while path 0's actuator output is captured at one probe word per core cycle until the block limit fills the 2^24-word memory |
| `ordering-bank_generation_wrap` | shortest slots observed at one operating point, one block's solve copy held back while its set is loaded in 256 consecutive slots |
| `ordering-bank_age_limit_late` | the same with a single load of the set after each copy, and the hold changed from round to round until solves are decided exactly 253 and 254 boundaries after their slots |
| trace unit `full_capture` | the trace unit alone, armed without a stop until the block limit |

Every top-level case compares every burst sample with the model and checks each burst's boundary-to-output latency,
the buffer peaks and error flags, the blends, the ordering counters and the tracker's write-backs bit for bit, as the
short cases do. Every case, short ones included, also asserts the preconditions of the two counterexamples that the
subsystem cannot reach: a slot below the minimum reaches the bank only as the slot that a restart cuts before its
preparation slot, no observed slot opens on tables that are not ready, and no merge of a set is queued while another
merge of it is queued or in flight.

## Holding a solve back from the ports

A block normally goes from `capture_start` to its age decision in about 106 shortest slots (25,311 core cycles to
its merge, about 10,500 more to the decision), and nothing in the register map holds the tracker back. We use the
clear scanner's priority over the sequencer at the 4-deep merge queue. Host loads of filler sets on the unobserved
paths commit at every boundary and keep their clear requests set, so the scanner takes every place that frees and
the sequencer's solve copy waits until the loads stop. A load of the observed set would discard a block that is not
yet queued, so the fillers first hold the merge back until two slots past its measured time, and the set's own loads
start once its merge is in the queue.

The testbench counts the boundaries from the captured slot's boundary to the decision and compares them with the
tracker's own count, which saturates at 255. Three filler layouts were tried:

| Fillers | Outcome |
|---|---|
| path 3 sets 0 to 7, three loaded per slot | the scanner crossed 120 unflagged sets after the last filler, longer than the 306 core cycles between queue places, so the copy got in 2,754 core cycles after the merge; decisions 116 to 123 boundaries after the slot |
| twelve sets at most 40 apart in scan order, three per slot | copy held, but the requests left when the loads stopped varied and the decision moved by up to 8 boundaries between rounds (250 to 276); 254 not reached in five rounds |
| path 0, 2 and 3 set 12, at most 64 apart, all three loaded in every slot | 253 and 254 both reached in five rounds (below) |

## Results

| Figure | Value |
|---|---|
| Core cycles simulated, all 12 runs of the list, planted ones included | 55,713,466 |
| Samples compared with the model | 2,629,632 in 321 bursts (`full-length-paths`), 63,127,552 in 7,706 bursts (`full-length-trace`) |
| Boundary-to-output latency | 672 fabric cycles on every burst of both cases |
| Peak transmit buffer occupancy | 278 of 512, against the derived bound of 294 |
| Solves in `full-length-paths` | 18 started, 18 write-backs compared bit for bit, all four paths observed |
| Generation wrap | decided 376 boundaries after its slot, after 256 loads of the set; the set's generation at the decision equals the block's (2); write-back dropped, the tracker's `counter_stale_generation` +1 |
| Age limit rounds | 260 dropped, 252 sent, 253 sent and discarded by the bank on its generation, 253 sent, 254 dropped; holds of 134 and 135 slots gave 253 and 254 |
| Whole memory at the top level | 986,895 blocks, 67,108,864 bytes, 15,790,320 core cycles, 0.2937 s of capture, 215.04 MB/s of probe words, 228.48 MB/s written, no cycle lost |
| Whole memory on the trace unit's bench | 986,895 blocks, 0.293719 s, 215.04 MB/s and 228.48 MB/s, write data on 57.1% of memory cycles |

The rate and depth match the specification's 215 MB/s, 228.5 MB/s and 0.29 s, and the requirements' "about 0.3 s of
capture in 64 MB". Each comes from the simulated core clock, and the contiguous record shows that every core cycle
between the first and the last word was written.

Simulation speed with four cases running side by side:

| Case | Core cycles | Wall time | Core cycles per second |
|---|---|---|---|
| `full-length-paths` | 1,002,627 | 36.4 s | 27,572 |
| `full-length-trace` | 16,097,517 | 398.5 s | 40,400 |
| `ordering-bank_generation_wrap` | 377,798 | 20.2 s | 18,707 |
| `ordering-bank_age_limit_late` | 826,767 | 42.7 s | 19,364 |

The top level is fast enough for the whole 0.29 s capture, so it runs there as well as on the unit's bench. Each
figure includes bring-up, and the speed depends on the other work on the machine.

## What failed and what was fixed

**Words written wraps at the full memory (RTL, listed).** After a capture that fills the memory, the words-written
register reads 0 instead of 16,777,216, although the specification gives it bits 25:0. The memory side counts its
bursts in the 21-bit write burst counter, which is also the write address, and 2^21 bursts wrap it to 0. The record
itself is whole. We changed no RTL in this work, so both suites list it; a fix needs a count one bit wider than the
address.

```
FAIL full_capture [words_written] 0 words written of 16777216
     full capture: 986895 blocks, 16777216 words, 67108864 bytes, 15790320 core cycles in 0.293719 s
     probe words at 215.04 MB/s, 228.48 MB/s written, write data on 57.1% of memory cycles
```

**Bank model burst timing (testbench, fixed in bc293a2).** An early age run failed with
`counter_load_deferred reads 3203, the ordering model counts 3202` and
`expansion 847 path 1: blend generation 4, the set's is 5`. The load after a copy was taken 16 core cycles before
`expand_request`. The model moved the burst from the cycle of the command, but the bank starts it at least one cycle
later, once the state port and the write-back stages allow, so the bank deferred a load that the model committed.
The model now takes each burst word from the bank's own burst.

**A restart cuts one slot short (assertion scoped).** The first slot assertion failed `reset-fabric-during-capture`
with `a slot of 228 core cycles reached the bank, below the minimum of 336`. A fabric reset restarts the scheduler,
whose first boundary opens the preparation slot at once, as the specification's start and stop rules say, and the
running expansion is abandoned. The preparation slot has no symbol, so nothing is captured and no late expansion is
counted. The assertion now allows a short slot only before a preparation slot and checks the counterexample's own
precondition, an observed slot on tables that are not ready.

| | Before | After |
|---|---|---|
| Short list (`make -C tb test`) | 73 passed, 4 listed misses | 75 passed, 2 listed misses |
| `ordering-bank_generation_wrap`, `ordering-bank_age_limit_late` | listed, no replay | full-length replays, pass |
| Full-length list | none | 11 passed, 1 listed miss |

## Checks seen to fail on a bad input

| Check | Planted input | Seen |
|---|---|---|
| sample comparison | `model-sample`, one expected bit | 1 sample of one burst |
| latency | `latency-constant`, 674 for 672 | every burst |
| buffer peak | `occupancy-bound`, a bound of 10 | all four paths |
| write-back words | `writeback-bit` | 1 of 16 deltas |
| whole-memory record | `trace-word`, one expected probe word | 1 of 986,895 blocks |
| rate and depth, top level | `capture-rate`, an expected clock 1% high | both |
| rate, depth and block count, trace unit | `expect_full_rate`, `expect_full_blocks` | each more often than clean |
| words written | the clean run | the wrap above |
| generation alias | `generation-alias` | the set's generation off by one |
| age count and rule | `age-count`, one boundary more | the count against the tracker's, a sent solve of 254, the stale counter |
| slot and merge preconditions | `short-slot`, `merge-back-to-back` in the short list | both |
| figure collection | the `incomplete` flow case | missing figures and logs |

A planted run of a test that already fails passes only if it adds errors of its own, so the two planted
`full-length-trace` runs count although the clean run fails on the wrap.

Not seen to fail: the status, lost-cycle, padding and readback comparisons of the top-level whole capture, the
"copy held" and "256 loads" checks of the wrap, and the bank's discard count in the age rounds. The trace unit's
record checks have planted faults in `make -C rtl/trace/tests faults` on shorter captures only.

## Not run

- `make full`, the coverage run and the netlist smoke test were not run. The lockstep and four-state runs passed after
  the probe changes.
- The full-length cases run on the behavioral cells only.
- `ordering-bank_capture_after_late` and `ordering-merge_no_scoreboard` stay listed misses of the short list, since
  the subsystem cannot reach them; their unit-bench replays are unchanged.
