# CI on a fresh clone

CI runs `bash .ci/run` in a fresh clone with an empty home folder. It checks
the installed tools with `scripts/install-deps.sh`, installs rumur with apt-get
where it is missing, and then runs `make test`. The stages of `make test` run
in three groups side by side, and the planted faults run last because they
reuse every stage that the groups have cached:

| Group | Stages, in order |
|---|---|
| a | `flow-test`, `lint`, `synth-behavioral` |
| b | `model-test`, `tb-test`, `lockstep` |
| c | `synth`, `pack` |
| last | `faults` |

Every stage is keyed by a hash of the names and contents of its inputs and
its settings, so a stage is redone when its input content changes and never
because of a file date. Its output lands in `build/flow/stages/<stage>-<key>/`.

We ran it twice with

```
git clone -q /work/main /tmp/ci-clone && cd /tmp/ci-clone
env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run
```

The second run shared the machine with four place-and-route runs and the other
engineers' builds (load average about 40 on 15 cores), which roughly doubled
both synthesis times.

## Results

| Stage | First run (aa24d2b) | Second run (b4132d3) |
|---|---|---|
| install-deps | pass | pass |
| flow-test | pass, 4 s | pass, 9 s |
| lint | FAIL, 4 s | pass, 44 s |
| model-test | pass, 16 s | pass, 41 s |
| tb-test | FAIL, 17 s | FAIL, 337 s |
| lockstep | FAIL, 1 s | FAIL, 214 s |
| synth | pass, 619 s | pass, 1,194 s |
| synth-behavioral | FAIL, stopped at 921 s | pass, 1,130 s |
| pack | pass, 23 s | pass, 27 s |
| faults | FAIL, 131 s | FAIL, 383 s |
| total | 1,061 s, 5 passed, 5 failed | 1,607 s, 7 passed, 3 failed |

A third run, of commit 3c6298d, gave these stage results before the faults
stage, which was still in its equivalence runs when this was recorded:

| Stage | Third run (3c6298d) |
|---|---|
| flow-test | pass, 5 s |
| lint | pass, 17 s |
| model-test | pass, 17 s |
| tb-test | FAIL, 189 s (65 passed, 10 failed) |
| lockstep | pass, 158 s |
| synth | pass, 474 s |
| synth-behavioral | pass, 535 s |
| pack | pass, 25 s |

## Causes and fixes

- Lint failed on fifteen `UNUSEDPARAM` warnings for constants of `dpd_pkg`
  that a design leaves unused. The project keeps that waiver in
  `fpga/lint.vlt`, which the lint stage did not read. It now passes the
  waiver file to all three Verilator runs.
- The generic synthesis of the behavioral build mapped every SRAM model to
  flops and was still in `memory_map` after 15 minutes. It now keeps the SRAM
  models as memory cells, as the SRAM macros of the chip flow would, and maps
  the rest to generic gates (311,704 cells and 138 memories in 8.5 minutes on
  a quiet machine).
- The testbench did not build in the first run (`No rule to make target
  .../Vtb_behavioral__ALL.a`). In the second run it built, and 39 of its 46
  tests passed. The seven
  failures belong to the testbench and the units, and stay listed.
- The lockstep bench failed to link in the second run because its output
  folder was never created (`ld: cannot open output file .../lockstep/tb`).
  It passes in the third.
- The planted faults were undecided because the unmodified tree failed the
  checks that should catch them. Only the flow-setting fault was decided, and
  `pack` caught it. The runner now counts a fault as caught by the testbench
  when a test that passes on the unmodified tree fails with the fault.

## Open

- The CI target of 20 minutes is missed on a loaded machine. The whole-design
  synthesis alone takes 10 to 20 minutes and sets the critical path, so CI will
  stay near 20 minutes on a quiet machine and well inside the 180-minute limit.
- `coverage`, `netlist-smoke` and `four-state` belong to the release run and
  are not yet built by the testbench.

## Run with the unit suites and listed misses

Two changes followed the third run. A `unit-tests` stage runs the bank,
actuator, tracker, trace, host, monitor, cell and board suites side by side
(`scripts/unit_tests.sh`), and `tests/known_misses.txt` lists every test that
fails on the current design with its reason. A suite that fails only on its
listed misses passes, and a listed test that passes fails its suite
(`scripts/known_misses.py`, seen to fail on an unlisted failure, on a listed
test that passes, on a listed test that did not run and on a log without a
tally). Planted faults 4 and 8 change parameter defaults that every instance
overrides; both builds elaborate to netlists identical to the unmodified
design's, so they are recorded as equivalent, and row 9 was drawn.

We ran CI on a fresh clone of commit 862ecfb with an empty home folder:

```
git clone -q /work/main /tmp/ci2 && cd /tmp/ci2
env -i HOME=$(mktemp -d) PATH=$PATH CI=true bash .ci/run
```

| Stage | Result | Seconds |
|---|---|---|
| install-deps | pass | 2 |
| flow-test | pass | 15 |
| lint | pass | 26 |
| model-test | pass | 34 |
| unit-tests | pass (trace with its one listed miss) | 822 |
| tb-test | pass, 71 passed and 4 listed misses | 215 |
| lockstep | pass | 205 |
| synth | pass | 579 |
| synth-behavioral | pass | 588 |
| pack | pass | 26 |
| faults | pass, 7 caught, 2 equivalent | 395 |
| total | 11 passed, 0 failed | 1,219 |

The 20-minute aim is missed by 19 seconds. The board suite's planted faults
(819 s) and the two syntheses set the pace, and the machine carried no other
work during this run.

A second fresh clone, of commit 65f4dbe (documents only changed since 862ecfb),
passed the same way in 1,153 s: every stage passed, with the testbench at 71
passed and 4 listed misses and the planted faults at 7 caught and 2
equivalent. Synthesis took 615 s and the unit suites 750 s.

A fresh clone of commit dd982d0 passed on a newly laid machine in 421 s, with
`make full` synthesizing and starting its four routes beside it:

| Stage | Result | Seconds |
|---|---|---|
| install-deps | pass, every tool present | 3 |
| flow-test | pass | 7 |
| lint | pass | 8 |
| model-test | pass | 11 |
| unit-tests | pass (trace with its one listed miss) | 253 |
| tb-test | pass, 73 passed and 4 listed misses | 75 |
| lockstep | pass | 77 |
| synth | pass | 210 |
| synth-behavioral | pass | 228 |
| pack | pass | 11 |
| faults | pass, 7 caught, 2 equivalent | 165 |
| total | 11 passed, 0 failed | 418 (421 with the wrapper) |

The run is about three times faster than at 862ecfb (synthesis alone went
from 579 s to 210 s) on a machine of the same kind and size (15 cores). This
record does not separate the causes: the design changed between the two
commits and the load on the machine was not measured.

A fresh clone of commit c6f6796 (the collision flags registered, seed 3
committed for the bitstream) passed in 548 s, with two routes of `make full`
running beside it: every stage passed, the testbench at 73 passed and 4
listed misses, the planted faults at 7 caught and 2 equivalent, and the
trace suite with its one listed miss. Synthesis took 274 s and the unit
suites 347 s.

A fresh clone of commit c2ecf3d, the state that `runs/pnr-full.md` closes
on, passed in 396 s on an otherwise idle machine: every stage passed, the
testbench at 73 passed and 4 listed misses, the planted faults at 7 caught
and 2 equivalent, and the trace suite with its one listed miss. Synthesis
took 218 s and the unit suites 254 s.

A fresh clone of commit 41574ed on a newly provisioned machine (the build
cache empty, every tool already in the image) passed in 453 s, with nothing
else running: every stage passed, the testbench at 88 passed and 13 listed
misses, the planted faults at 7 caught and 2 equivalent. The stage times were
unit suites 257 s, testbench 88 s, lockstep 98 s, synthesis 201 s and
behavioral synthesis 218 s.

A fresh clone of commit 8fc4a58 (release 1.0 recorded) passed in 517 s while
a full route ran beside it: every stage passed, the testbench at 101 passed
and 3 listed misses, the planted faults at 7 caught and 2 equivalent.

A fresh clone of commit 8413d85, the first with the event trigger, passed in
929 s while the release 1.1 run's routes and tests ran beside it: every stage
passed, the testbench at 127 passed and 3 listed misses, and the planted
faults at 10 caught and 2 equivalent, the three rows in the trigger's lines
among those caught.

A fresh clone of commit f76bd86, with the hold check and the release 1.1
floorplan, passed in 973 s while two release runs routed beside it: every
stage passed, the flow checks at 118 passed and the 2 listed hold probes, the
testbench at 127 passed and 3 listed misses, and the planted faults at 10
caught and 2 equivalent. The planted faults took 660 s of it.

A fresh clone of commit 7c11092, with release 1.1 recorded, passed in 862 s
on an otherwise idle machine: every stage passed, the testbench at 127 passed
and 3 listed misses, and the planted faults at 10 caught and 2 equivalent in
584 s.

A fresh clone of commit b4ae912, release 1.2's RTL with its first documents,
passed in 1,092 s at the lowest priority while the release 1.2 run routed
its last two seeds beside it: every stage passed, the new `tb-planted` stage
(four planted observation window faults, each caught) included, the
testbench at 149 passed and 2 listed misses, and the planted faults at 9
caught, 2 equivalent and 1 retired in 714 s. The 20-minute aim was missed
by 92 s on the shared machine.

A fresh clone of commit 7612b27, which has the RTL of 1e57a99 and its first
records, passed in 1,125 s while the release 1.3 run of 1e57a99 routed three
seeds beside it: every stage passed, the testbench at 149 passed and 2 listed
misses, the flow checks at 131 passed and 2 listed, the unit tests with the
new equivalence suite, and the planted faults at 9 caught, 2 equivalent and
1 retired in 731 s. The 20-minute aim was missed by 6 s on the shared
machine.

A fresh clone of commit 54950cb, release 1.3 (da73bed) with its records,
passed in 1,281 s on an otherwise idle machine: every stage passed, the flow
checks at 135 passed and 2 listed with the four floorplan cases, the
testbench at 149 passed and 2 listed misses, and the planted faults at 9
caught, 2 equivalent and 1 retired in 845 s. The 20-minute aim was missed by
81 s, of which the planted faults take two thirds.

A fresh clone of commit 2a98def, release 1.4 (da6204c) with its records,
passed in 1,361 s on an otherwise idle machine: every stage passed, the flow
checks at 156 passed and 2 listed, the new `resets` stage with no finding,
the testbench at 155 passed and 2 listed misses, and the planted faults at 9
caught, 2 equivalent and 1 retired in 917 s. The 20-minute aim was missed by
161 s, of which the planted faults take two thirds.

## Release 1.5

A fresh clone of 2e34102 (`.ci/run`, empty HOME) passed all 13 stages in
1,640 s while `make release` ran beside it: flow-test 128 s, unit-tests 531 s,
tb-test 280 s, synth 464 s, faults 1,021 s. That is 440 s over the 20-minute
aim on a loaded machine; no idle-machine run was made for this release.

A fresh clone of 6c2e413, the release record on top of 2e34102 with documents
only, then passed all 13 stages in 1,274 s on an otherwise idle machine
(faults 827 s, unit-tests 370 s), 74 s over the aim.

## Release 1.6

A fresh clone of 3bb667f, release 1.6 (98c9f03) with its first run record,
passed all 13 stages in 1,198 s on an otherwise idle machine (`.ci/run`,
empty HOME, `CI=true`), 2 s inside the 20-minute aim: flow-test 94 s with
194 passed and 2 listed, resets 16 s, unit-tests 380 s with the reset
sequence bench passing in both simulators and no listed miss, tb-test 184 s
with 155 passed and 2 listed misses, synth 308 s, synth-behavioral 265 s and
the planted faults 762 s with 9 caught, 2 equivalent and 1 retired. The
commits after 3bb667f change documents only.

## Release 1.7

A fresh clone of e44b666, release 1.7 (b69a00f) with its run record, passed
all 13 stages in 2,385 s on an otherwise idle machine (`.ci/run`, empty HOME,
`CI=true`): flow-test 176 s with 198 passed and 2 listed, resets 44 s,
unit-tests 882 s, tb-test 401 s with 160 passed and 2 listed misses, synth
554 s, synth-behavioral 488 s and the planted faults 1,502 s with 9 caught, 2
equivalent and 1 retired. That is 1,185 s over the 20-minute aim. This
machine is a 15-core host at 2.0 GHz. Stages that release 1.7 hardly changed
run 1.8 to 1.9 times as long as on the machine of release 1.6 (synth 554 s
against 308 s, synth-behavioral 488 s against 265 s, flow-test 176 s against
94 s), where all 13 stages took 1,198 s. The planted faults rerun the top-level list once
per RTL fault, so the three `reset-among-history-clears` cases (about 80 s
of testbench time on four jobs) add to that stage as well.
