# First full place and route

This is the first place and route of the whole design, started as soon as the
subsystem top synthesized with every unit wired (commit 6caaa56). It ran the
release flow on four seeds side by side, without `--timing-allow-fail` or
`--lpf-allow-unconstrained`:

```
make full
```

The stage outputs are under `build/flow/stages/synth-6a0b72f9e8700eee/` and
`build/pnr/route-85bda5d9e3f9c213/seed-{1,2,3,4}/`.

## Utilization

Synthesis (`synth_ecp5 -nowidelut`, 10 minutes) and the packer report:

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 (logic and carry) | 53,897 | 83,640 | 64% |
| Flip-flops | 37,058 | 83,640 | 44% |
| Block RAMs (DP16KD) | 140 | 208 | 67% |
| Multipliers (MULT18X18D) | 98 | 156 | 62% |
| I/O | 108 | 205 | 53% |
| PLLs | 3 | 4 | 75% |

The LUT count is above the plan's 47,100 but leaves room. Of the LUT4s,
11,518 are carry halves. Block RAMs are 140 against the plan's 147 and
multipliers 98 against 96.

An earlier synthesis of commit aa24d2b (CI run of `runs/flow-ci.md`) had
78,651 LUT4s (94%). Most of them were in the bank's forward-difference
engines (about 40,900 by cell name under `subsystem.bank`), which the bank
has since reduced.

## Timing after placement

The static placer finished on every seed. nextpnr's estimate after placement
already misses four of the six clocks that it times:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clock` | 53.76 | 23.92 | 20.78 | 23.75 | 22.15 |
| `fabric_clock` | 122.88 | 69.94 | 109.79 | 93.91 | 77.69 |
| `observation_clock` | 122.88 | 120.45 | 104.26 | 105.50 | 96.70 |
| `memory_clock` | 100.00 | 76.17 | 70.23 | 77.23 | 74.69 |
| `host_clock` | 60.00 | 126.12 | 132.64 | 137.16 | 131.56 |
| `converter_reference` | 122.88 | 674.76 | 260.55 | 505.56 | 404.20 |

```
Info: Max frequency for clock                        '$glbnet$core_clock': 23.92 MHz (FAIL at 53.76 MHz)
Info: Max frequency for clock                      '$glbnet$fabric_clock': 69.94 MHz (FAIL at 122.88 MHz)
Info: Max frequency for clock                      '$glbnet$memory_clock': 76.17 MHz (FAIL at 100.00 MHz)
```

The edge clocks (245.76 MHz) drive only the gearboxes and are derived by
nextpnr (`Derived frequency constraint of 245.8 MHz for net
converter_edge_right_upper$eclk2_0`). They appear in no timing line, and
`scripts/clock_targets.csv` lists them as not reported.

## Cause

The core clock's figure matches the bank's own out-of-context result at the
same sources. Commit 6caaa56 carries the bank of run 2 in
`runs/ooc-bank.md` (42fd0ec), which reached 24.31 MHz alone against 23.92 MHz
here, so the bank's expander and commit paths set the core clock. The bank
has since been pipelined to 84.08 MHz alone (run 6 of the same record).

The fabric, observation and memory clocks miss by less and vary strongly
between seeds (fabric 69.94 to 109.79 MHz), which points at placement rather
than logic depth. nextpnr prints no critical path before routing, so this
run cannot name their paths.

## Placement

![Placement of seed 1](pnr-first-full.png)

Seed 1 after the static placer, one pixel block per tile, coloured by the unit
with the most cells in the tile (`scripts/placement_png.py` on the design
written by `nextpnr-ecp5 ... --seed 1 --no-route --write`). The tracker
(red, 35,236 cells) and the bank (green, 24,943 cells) fill most of the
device. The four actuators (orange, purple, cyan and magenta) sit on the
right, next to the transmit pins, and the trace unit (yellow) along the top
beside the memory pins.

| Unit | Cells | Colour |
|---|---|---|
| `subsystem.path_tracker` | 35,236 | red |
| `subsystem.bank` | 24,943 | green |
| `subsystem.trace` | 3,950 | yellow |
| board top level | 3,460 | blue |
| `subsystem.path_actuator[0..3]` | 2,921 to 2,979 each | orange, purple, cyan, magenta |
| `subsystem.observation_window` | 2,537 | lime |

## Routing

Router1 then ran for 70 minutes on each seed with the machine fully loaded
(load average above 40 on 15 cores, with the other engineers' runs). At that
point seed 1 still had 135,135 of its 251,473 arcs to route, and the rate
had fallen below 1,000 arcs a minute:

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:     201000 |    43040     157699 |  427   573 |    135135|     307.21    4195.14|
```

We stopped all four routes, because none could finish in time to be
recorded and the placement already decides the result. `make full` then
checked the four seeds, found no routed timing on any of them and failed:

```
 seed        flow      timing   crossings utilization
    1        FAIL        FAIL        FAIL        FAIL
full FAILED: the committed seed 1 does not meet every check
```

The crossing check also failed on every seed because the crossing table
(`doc/spec/clocks.rst`) had not been committed at 6caaa56. No bitstream was
packed.

## What the routed checks cannot show

`scripts/check_crossings.py` reads nextpnr's `--detailed-timing-report`,
which gives every routed net's delay from its driver to each sink with a
minimum and a maximum. For each row of the crossing table it takes the bits
whose driver and sink sit in different clocks, bounds the spread of a gray
code or toggle below one source period and the longest delay of held data
below two destination periods, and fails on any crossing net that the table
does not list. The report cannot show these, so they stay unchecked:

- The clock insertion delay of either domain. nextpnr times the net from the
  source flop to the synchronizer only, and the two domains are unrelated,
  so no skew figure exists for the pair.
- A crossing that passes through logic. Its sink net is driven by a LUT whose
  clock event is `<async>`, so the check sees no source clock on it. The gray
  rows at least must leave straight from a flip-flop, which the check
  enforces.
- On-chip variation and corners. The delays are nextpnr's single timing
  model.
- The synchronizers' settling time (MTBF). nextpnr has no metastability
  model. That every listed bit lands on a synchronizer is left to the RTL
  and the lint, not to the routed check.
- Hold. nextpnr reports hold only as violations (`Hold/min time violation`),
  and `scripts/check_timing.py` fails on any such line. A clean log is read
  as hold met, because nextpnr prints no hold slack.

## Second run

We started `make full` again at commit 637677f, with every unit in and the
bank pipelined. Synthesis gave 49,954 LUT4s, 35,653 flip-flops, 140 block
RAMs and 97 multipliers. The placement estimates on the four seeds compare
with the first run as follows:

| Clock | Target (MHz) | First run, best seed | Second run, seeds 1 to 4 |
|---|---|---|---|
| `core_clock` | 53.76 | 23.92 | 48.89, 50.20, 44.07, 50.83 |
| `fabric_clock` | 122.88 | 109.79 | 98.41, 72.79, 95.49, 88.67 |
| `observation_clock` | 122.88 | 120.45 | 109.79, 90.67, 123.21, 105.50 |
| `memory_clock` | 100.00 | 77.23 | 74.78, 80.01, 64.34, 77.69 |
| `host_clock` | 60.00 | 137.16 | 140.39, 133.53, 135.89, 129.15 |

The core clock moved from 24 to about 50 MHz and is now within 10% of its
target on three seeds. The second run was still routing when this record was
written (`build/pnr/route-852ca0aef12b1223/`), so it has no routed figures
yet.

## Unchecked

- No seed of either run was routed to the end, so no routed timing, hold,
  crossing bound or bitstream exists yet.
- Router1 needs well over an hour per seed on this design on a loaded
  machine. A trial of router2 on the placed seed 1 was stopped unfinished
  because its clock constraints had not been carried into the placed design,
  so it decides nothing.

The first runs whose routes finished are recorded in `runs/pnr-full.md`.
