# Window identity tests

The tests of the observation window identity were written from the bridge
and tracker specifications of commit 0e076d6 and run against the RTL of
commits 1cbc333 to 5305142. The testbench's tracker monitor numbers every
start itself and follows the stream of windows by their first-sample flags,
so it does not take the subsystem's numbers or flags on trust:

- the number that a start carries must be the monitor's own count since the
  last core or observation reset, raised only by a start that the handshake
  takes, and the outcome must carry the same number;
- a capture is taken from the first flag of its own number and given up, as
  the tracker gives it up, when its start is ignored or missed, a reset cuts
  it, or any other flag comes before its 128th sample;
- every window on the stream, taken or not, is placed on the link and must
  begin `capture_delay` samples after its start, within one sample, against
  the burst of the start's slot;
- the samples that the tracker writes into its capture (probe `observed_take`)
  must be the monitor's, cycle for cycle, except in the cycles in which a
  reset reaches the tracker late and for a capture that a host load has
  discarded.

## Cases

| Case | What happens | Result at ebf5c19 |
|---|---|---|
| `observation-back-to-back` | second window opens as the first closes | pass, 256 of 256 samples, no loss, no longer a listed miss |
| `observation-capture` | a start dropped by a reset, a window cut by a reset, starts against a 2,500-sample delay | pass, with the expectation of the new specification (below) |
| `observation-overlap` | a start sent when 51 samples of the discarded capture's window had arrived, and ignored | pass, given up once, next window taken, history equal to the model's |
| `observation-reset-in-flight` | observation reset 3 core cycles after a start, 53 samples into a window | pass |
| `observation-core-reset-in-flight` | the same with a core reset | pass |
| `observation-window-numbers` | numbers on every sample of two windows | fails, listed (below) |

In `observation-capture` every start that meets the long window is now
ignored and given up, and the tracker takes the next observed slot at once.
Five starts met it, and the second host load discarded one of those captures,
which counts as a discarded block. Captures given up therefore read
2 + 5 - 1 = 6, where release 1.1 gave 2, and `CAPTURE` counts 5 overlaps.

In both reset cases the reset is first released ten times against a `CAPTURE`
read that waits in the host bridge, 10 ns later or earlier on each step, and
a start is forced onto `capture_start` in the first core cycle after each
release (input `plant_capture_start` of `tb_top`). A served read 10 ns after a
refused one was found for both resets. Every forced start found the handshake
busy, set `MISSED` and had no outcome and no window. The reset with the start
in flight then gave up exactly that capture (observation reset) or cleared the
counters (core reset), and the next start carried number 0 and its window was
taken whole.

## Planted faults

| Fault | Where | Caught by |
|---|---|---|
| `untagged-window` | monitor takes the 128 samples after its start, as in release 1.1 | `observation-overlap`, 4 errors and a take mismatch |
| `window-number` | monitor expects the next number | `observation-overlap`, `observation-core-reset-in-flight` |
| `outcome-number` | monitor expects another outcome number | `observation-overlap` |
| `late-plant` | forced start 8 core cycles after the release | both reset cases, `MISSED` reads 0 |
| `late-reset` | reset 12 core cycles after the start, past the outcome | `observation-reset-in-flight` |
| no flag on a window's first sample | `observation_bridge.sv` copy | `observation-overlap` |
| window number raised by one | `observation_bridge.sv` copy | `observation-overlap` |
| every start answered as opened | `observation_bridge.sv` copy | `observation-overlap` |
| ignored start holds the window counters (review row W3) | `observation_bridge.sv` copy | `observation-capture`, the long window 4 samples late with 129 samples |
| flag number not compared | `tracker_capture.sv` copy | tracker bench, lost first sample |
| foreign flag not given up | `tracker_capture.sv` copy | tracker bench, window cut at sample 60 |
| ignored outcome not given up | `tracker_capture.sv` copy | tracker bench, re-arm later than 2,000 core cycles |
| wrong number latched at the start | `tracker_capture.sv` copy | tracker bench, lag and history |
| window taken without its flag | `tracker_capture.sv` copy | tracker bench, older window's tail taken |

The bridge mutants are built as their own testbenches by
`make -C tb planted-windows` (CI stage `tb-planted`), and the tracker mutants
by `make -C rtl/tracker/tests planted` in the tracker unit suite. A mutant
that changes only a comment fails either target.

## Runs

The runs are in this branch's build folder on the shared 15-core machine,
whose load average was 30 to 40 when we looked.

| Command | Commit | Result |
|---|---|---|
| `make tb-test` | 5865c14 | 138 passed, 3 failed, all 3 listed |
| `make unit-tests` | 100abe9 | 8 suites passed, tracker 272 s, board 483 s |
| `make test` | 5865c14 | all 11 stages passed in 1,810 s, `tb-planted` 114 s, `faults` 10 caught in 1,369 s |
| `make tb-test` | ebf5c19 | 138 passed, 3 failed, all 3 listed |
| `make unit-tests` | ebf5c19 | 8 suites passed, tracker 136 s, board 372 s |
| `make tb-planted` | ebf5c19 | 4 bridge mutants caught in 201 s, beside the unit suites |

`make test` reused the cached `unit-tests` stage and was not a fresh clone.
Its planted faults took 1,369 s against 165 to 395 s in `runs/flow-ci.md`.
Each fault that reaches the testbench runs the whole of `tb-test` again, now
with the new cases, and the machine was loaded, so the 20-minute aim was
missed on this run. We did not time the stage on an idle machine.

The new top-level cases take 20 to 22 s each in the parallel run, most of it
in the bring-up (every set loaded over the host) and in the merge and history
read that the model comparison waits for. The windows themselves take tens of
microseconds.

```
FAIL observation-window-numbers   error: 254 unflagged window samples carry a number other than their window's
tb: 138 passed, 3 failed, 3 of them listed
```

## Open

- The bridge writes every unflagged sample with the inverted window number,
  while the specification gives every sample the window's number. The tracker
  reads the number only with a flag, so no capture is paired wrongly, and
  `observation-window-numbers` stays listed until the RTL or the
  specification changes.
- The bridge's flag after a sample lost to a full FIFO is exercised only at the
  tracker bench, because no top-level case fills the 64-entry FIFO.
- Not every protocol check of the monitor has been seen to fail: a start sent
  before the previous outcome, an outcome with no start waiting and a start
  that opens a window while an older one arrives are never provoked.
