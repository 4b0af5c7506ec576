# Observation window identity

Release 1.1 lost samples when a second window opened as the first closed,
because the crossing FIFO held one window (32 entries), and the core could not
tell two windows apart. After a start that the bridge ignored as an overlap,
the tracker also took the older window for its own symbol. Commit 1cbc333
gives every start a 2-bit window number, carried with `capture_delay` through
a new `request_handshake` whose acknowledgement returns the start's outcome.
Every window sample crosses with its number and a first-sample flag in a
64-entry FIFO, and the tracker takes a window only from its own start's flag.
Writing the bridge side showed one more fault (review row W3). An ignored
start that arrived with a sample held the window counters for that sample,
which moved a waiting window one sample late. The counters now step on every
locked sample.

## Runs

All runs are on commit 1cbc333 or on a working tree with the same RTL, in this
branch's build folder.

| Command | Result |
|---|---|
| `make lint` | Verilator `-Wall` on both cell sets and the board, slang elaboration, no warning |
| `make unit-tests` | 8 suites passed (tracker 50 s, board 355 s) |
| `make tb-test` | 126 passed, 4 failed, all 4 listed in `tests/known_misses.txt` |
| `make synth` | passes, key `2303d6b01e848025` |
| `make ooc UNIT=observation_bridge CLOCK_MAP="clock=observation"` | met, observation 201.25 MHz, core 169.49 MHz |
| `make -C rtl/tracker/tests ooc SEED=1` | met, 88.07 MHz against 71.7 MHz (router2, 51 iterations, 92 s) |
| `make test` (at a5cf5b0, which adds a probe) | 10 stages passed in 1,947 s, lockstep and behavioral synthesis included, planted faults 10 caught and 2 equivalent |

The two observation cases fail for reasons outside the RTL:

- `observation-back-to-back` now delivers 256 of 256 samples with none
  counted lost, and its own checks pass. The testbench's tracker monitor still
  takes the samples after each `capture_start` as that capture's window, so it
  reports a start during an open window and 20 samples outside a window.
- `observation-capture` expects 2 overlaps and 2 captures given up. The
  tracker now gives up a capture at once when its start is ignored and takes
  the next observed slot, so the long first window meets five ignored starts.

```
FAIL observation-capture   error: CAPTURE reads 1 windows, 5 overlaps and 0 overflows, expected 1, 2 and 0
FAIL observation-back-to-back   error: tracker: core cycle 198482: capture_start during an open window
tb: 126 passed, 4 failed, 4 of them listed
```

We also compared, in a temporary change of the tracker monitor that is not
kept, the 128 samples that the tracker writes into its capture memory with
the 128 that follow its own start's flag on the stream. Every window taken
was equal in `observation-back-to-back` (1), `observation-capture` (1),
`tracker-writeback` (3), `host-load-during-merge` (4),
`reset-fabric-during-capture` (4), `observation-core-reset` (1) and
`history-reset-clear` (5). In `observation-capture` the fourth start
during the long window wrapped to number 0, the open window's own number. It
was ignored, and the open window's flag reached the core 257 core cycles after
that outcome had given the capture up. The outcome came back five core cycles
after each start.

## Before and after

| Item | 545d091 | 1cbc333 |
|---|---|---|
| Observation bridge alone, LUT4 | 1,238 | 2,339 |
| Observation bridge alone, flip-flops | 1,526 | 2,778 |
| Observation bridge alone, observation clock | 193.76 MHz | 201.25 MHz |
| Observation bridge alone, core clock | 215.33 MHz | 169.49 MHz |
| Tracker alone, core clock | 85.03 MHz (run 7, 9ed465e) | 88.07 MHz |
| Whole design synthesized, LUT4 | 49,727 | 50,494 |
| Whole design synthesized, flip-flops | 36,837 | 38,089 |
| Board observation testbench, backlog peak | 19 | 19 |
| Board planted fault, 16 entries | 12 overflows, FAIL | 12 overflows, FAIL |

The bridge's figures before are those of `runs/ooc-ports.md`, and the 545d091
synthesis is the release 1.1 netlist (key `625385213c161753`), synthesized
again here from an archive of that commit. The bridge's worst observation path
is still the FIFO's write enable into the storage enables, now 64 deep:

```
Info:   clk-to-q  0.40  0.40 Source window_sample_valid_TRELLIS_FF_DI.Q
Info:                          Sink window_crossing.write_accept_LUT4_Z.B
Info:                          Sink window_crossing.storage_TRELLIS_FF_Q_1356.CE
Info: 0.94 ns logic, 4.03 ns routing
```

## Not run

- `make full`, so the routed crossing check has not seen the new row
  `start_crossing.held_response` nor the `observation_window.both_reset_n`
  row, which now reaches a core-clock synchronizer as well.
- Coverage, the netlist smoke test and the four-state run.
- A sample lost to a full FIFO cannot happen at the top level any more,
  because 44 of 64 entries is the worst case and the core reads every cycle,
  so the flag that marks a damaged window is exercised by no case.
