# Observation bridge line coverage

At b7cd740 the top-level testbench reached 37 of the 56 lines that `tb/line_coverage.py` counted in `rtl/ports/observation_bridge.sv` (66.1%, with 91.0% for the whole of `rtl/`). No case wrote the control register, read any of the four status registers, made a frame error or a lock loss, or brought a start to an open window or a busy handshake. We added four directed cases in `tb/cases/observation.cpp`. They drive the bridge only through the subsystem's ports and the board models, and they check it against the specification (sections Capture window, Observation alignment and Resets, and the table of crossings and their latencies) and the observation register table. Every one of the 19 missing lines is now reached, so no line of the bridge is listed as unreachable. The RTL was not changed.

## Missing lines and the cases that reach them

Line numbers are those of `observation_bridge.sv` at b7cd740, which is unchanged at 366d5f7.

| Lines | Statement | Behaviour the specification gives | Case |
|---|---|---|---|
| 97, 179 | overlap flagged and counted | a start that arrives while a window is open is ignored and counted in `CAPTURE` 23:16 | `observation-capture` |
| 168-172 | counters cleared | `CONTROL` bit 1 clears the counters | `observation-status`, `observation-capture` |
| 175 | frame error counted | `ERRORS` 15:0 counts frame words with a wrong pattern while locked | `observation-status` |
| 177 | lock loss counted | four bad frame words in a row drop the lock and count a loss | `observation-status` |
| 181 | window sample lost | `CAPTURE` 31:24 counts samples lost to a full crossing FIFO | `observation-back-to-back`, `observation-core-reset` |
| 221, 222, 224 | control command held, merged and handed over | a write to 0x00 is answered at once and its command waits for the control crossing | `observation-status` |
| 260 | missed-start flag set | a start that finds the handshake busy is dropped and sets `MISSED` | `observation-capture` |
| 265 | missed-start flag cleared | `CONTROL` bit 1 clears the flag | `observation-capture` |
| 267-270 | reads of `STATUS`, `ERRORS`, `CAPTURE` and `MISSED` | field layout of the register table | all four |

Line 181 is reached only by the two listed misses below. Without them the bridge would stand at 90 of 91 lines.

## Cases

| Case | Stimulus | Result at 366d5f7 |
|---|---|---|
| `observation-status` | `STATUS` against the link model's taps, 5 isolated frame bit errors, 16 cycles of a blank frame lane, a realign and a clear write, three control writes while the observation clock is stopped, ten observation resets released in 10 ns steps against a read already in flight, six core reset commands with reads streamed across each release | passes, 83 checks |
| `observation-capture` | an observation reset on the cycle after `capture_start`, an observation reset after 41 samples of a window, two more starts while a window with a 2,500-sample delay waits, a clear | passes, 625 checks |
| `observation-back-to-back` | the host lowers `capture_delay` from 734 to 0 between two starts, so the second window opens as the first closes | fails, listed |
| `observation-core-reset` | a core reset command after 44 samples of a window | fails, listed |

Figures from `make -C tb test` at 366d5f7 (seed 1), unless a line says otherwise:

- Five flipped frame bits read as 5 frame errors and no lock loss. The blank lane then read 9 frame errors and 1 loss, with one reload of the lane delays, and the port locked again.
- A realign write reloaded the delays once and counted no loss. A clear write cleared `ERRORS` and kept the lock.
- With the observation clock stopped, each control write was answered within 401 ns. No command acted until the clock returned, and then the clear and the realign both acted, the second and third write having waited merged.
- In the observation reset sweep, the read whose release came 10 ns before that of a refused read was served, so it met the first core cycle after the window opened. All 5 served reads returned the count from before the reset, and every read 150 ns later returned the cleared count and no lock.
- After the core reset commands, the closest read was taken 29 ns after the release and read the kept count of 4. No read showed the zero copy, and the port stayed locked with no command sent.
- The start that met the observation reset set `MISSED` and delivered no sample. The cut window delivered 41 samples. Both captures were given up (`CAPTURES_GIVEN_UP` 2).
- The two extra starts came 14.06 us and 28.12 us after the first. Exactly 128 samples reached the core, and `CAPTURE` read 1 window and 2 overlaps. After the clear, `CAPTURE` and `MISSED` read zero.

The testbench's tracker monitor used to give up an open window only on a fabric reset. It now also gives one up on an observation reset, which the specification's tracker section requires, so the window cut by that reset is no longer taken for an open one.

## Misses

Both are listed in `tests/known_misses.txt`.

**Core reset during a window.** The core reset command landed 44 samples into a window and held the core for 303 ns. The observation side finished the window on its own. The 20 samples that met the crossing FIFO in reset were counted in `CAPTURE` 31:24 as lost to a full FIFO, and the remaining 54 reached the core after the release with no `capture_start` (the tracker monitor reports each one as outside a window). The specification clears both ends of every core crossing on a core reset, and its register table counts only samples lost to a full FIFO, while the transmit `DROPS` register says "full or in reset". The same case fails alike on seeds 1 to 4 (47 to 54 late samples, 20 or 21 counted).

**Two windows back to back.** The specification sizes the crossing FIFO for one window. A window leaves 128 x (1 - 53.76/61.44) = 16 samples, the pointer round trip adds 5, and 21 fit in 32. When the host lowers `capture_delay` between two starts, the second window can open as the first closes. Then 256 x (1 - 53.76/61.44) = 32 samples are left plus the round trip, and 3 samples were lost on seed 1 (2 or 3 on seeds 1 to 8). The overflow count matched the lost samples exactly (253 delivered, 3 counted), which is what this case checks first. The core also sees no boundary between the two windows, so the second capture begins with the tail of the first (the tracker monitor reports a start during an open window).

## Unreachable lines

None. Note that the full crossing FIFO can only be reached with two windows back to back, because one window needs 21 of the 32 entries and the core side reads every cycle. Before the back-to-back case, line 181 was reached only through the core reset, which the specification does not count as an overflow.

## Further weaknesses

- After an overlap the tracker keeps the capture of the ignored start and takes the older window as its own, 14 or 28 us out of place against its own symbol. The specification says only that the start is ignored.
- A read served in the first core cycles after an observation reset returns the counters and the lock from before it. This stays within the snapshot refresh that the crossing table allows, but software can read a lock that the port no longer has.
- A core PLL lock loss trips the clock monitor and resets the fabric and observation domains as well, so the host's core reset command is the only way to reset the core alone at the ports.

## Coverage counting

`tb/line_coverage.py` took exactly six digits of count, so every line reached a million times or more was skipped. `verilator_coverage` also left out every fully covered file, which then read as having no counted line. Both lowered the figure. The coverage target now passes `--annotate-all` and clears the old annotation first, the script takes counts of any width, and a line of any other form fails the count. With one mark replaced by `#`, the corrected script stopped with "line not understood" and exit 1, where the old script reported 92.9% on the same input.

| Commit | Counting | `rtl/` | `observation_bridge.sv` | `observation_port.sv` |
|---|---|---|---|---|
| b7cd740 | six-digit counts, partial files | 91.0% of 1,838 lines | 37 of 56 (66.1%) | 73 of 92 (79.3%) |
| b7cd740 | every line | 94.8% of 3,215 lines | 72 of 91 (79.1%) | 108 of 127 (85.0%) |
| 366d5f7 | six-digit counts, partial files | 92.5% of 1,829 lines | 56 of 56 (100%) | 79 of 89 (88.8%) |
| 366d5f7 | every line | 95.7% of 3,215 lines | 91 of 91 (100%) | 117 of 127 (92.1%) |

The first row is `make -C tb coverage` at b7cd740. The second ran the same target on a clean export of b7cd740 with the corrected script and target. The third applied the old script to the partial annotation of the fourth row's run, `make -C tb coverage` at 366d5f7. Under the old counting the number of counted lines falls as the cases run longer, because more lines pass a million counts.

## Planted faults

Two rows in `tb/tests.list` plant a fault in the new checks, and both were caught in the run at 366d5f7: `observation-status frame-error-count` and `observation-capture second-window`. We also ran the four cases against one-line changes to a copy of the bridge outside the repository. Every change failed at least one passing case or a check of a listed case that holds on the unchanged RTL.

| Change to the bridge | First failing check |
|---|---|
| frame errors not counted | `observation-status`, 5 flipped frame bits read 0 frame errors |
| lock losses not counted | `observation-status`, a blank frame lane reads 0 lock losses |
| a start during an open window restarts it | `observation-capture`, 0 overlaps where 2 are expected |
| clear command ignored | `observation-status`, `ERRORS` reads 0x10009 after the clear |
| missed-start flag never set | `observation-capture`, `MISSED` reads 0 |
| missed-start flag not cleared | `observation-capture`, `MISSED` reads 1 after the clear |
| a waiting command overwritten by the next write | `observation-status`, no reload when the clock returns |
| delay tap and eye width fields swapped | `observation-status`, `STATUS` delay tap 50, the link holds 103 |
| window and overlap fields of `CAPTURE` swapped | `observation-capture`, 2 windows and 1 overlap |
| realign command lost | `observation-status`, a realign write reloads no delay |
| overflows not counted | `observation-back-to-back`, 253 delivered and 0 counted |

## Run time

`tb/run_tests.py` over the whole list, with 14 workers on 4 cores, took 49.2 s at b7cd740 and 49.4 s at 366d5f7 (an earlier pair gave 53.5 s and 57.0 s). Under that load the four cases took 8 to 12 s each, and alone 3 to 6 s.

## What was run

- `make -C tb test BUILD=$PWD/build/tb` at 366d5f7: 77 passed, 6 failed. All 6 are listed misses, and `scripts/known_misses.py` accepts the log.
- `make -C tb coverage BUILD=$PWD/build/tb` at 366d5f7: 95.7% of 3,215 lines, target 90%.
- Both ran with `VERILATOR_FLAGS` set to build on 4 jobs, on 4 cores.
- The new cases by hand on seeds 1 to 4, and the back-to-back case on seeds 1 to 8.

The lockstep, netlist smoke and four-state runs and the top-level `make test` were not run. The new cases ran on the behavioral cell build only.
