# Routing time: where router1 spends it, and the multiplier floorplan

The slow router1 seeds of every release since 1.1 have one cause. On those
seeds the static placer spreads a unit's multipliers over the whole width of a
multiplier row. The registers beside each multiplier then lie 40 to 110
columns from the adders that they feed, and router1 spends most of its time on
those arcs. `fpga/multiplier_floorplan.py` fixes every MULT18X18D to a site
before placement, with one run of sites for each unit. The four seeds of the
netlist of commit 1e57a99 then route in 930 to 1,300 s, where they took 1,180 s
to more than 9,700 s. Every check passes on all four seeds, including hold.

## Before: the netlist of 1e57a99 without a floorplan

Synthesis key `378b973bd43a3b2a`, route key `52220992b3f9b97a`. The route is
deterministic. Two `make release` runs of clean checkouts (`runs/release-1.3.md`,
and a second run on 2026-12-23 from 18:37) print the same arcs and remaining
counts at every thousand iterations: seed 2 finishes at 469,688 in both, and
seed 4 has 138,744 arcs left at 167,000 in both. Only the wall-clock time per
batch differs with the machine's load.

| Seed | Router1, first run | Router1, second run | Wire length after placement |
|---|---|---|---|
| 1 | 6,130 arcs left after 9,710 s | 27,938 arcs left after 4,648 s | 566,964 |
| 2 | 1,419 s | 1,180 s | 510,986 |
| 3 | 56,554 arcs left after 9,892 s | 99,326 arcs left after 4,842 s | 523,650 |
| 4 | 99,547 arcs left after 9,855 s | 138,744 arcs left after 4,736 s | 525,759 |

Each seed routes about the same number of arcs. Seed 2 needs 469,688
iterations, and the slow seeds are still working at 263,000 to 734,000. The
time for each thousand iterations is what differs: 1 to 5 s on seed 2, and 20
to 130 s on seeds 3 and 4.

### Where the time goes

Router1 has no count of overused wires. With `--debug-router` it prints, for
each arc, the number of wires that its A* search visited, and that number
gives the time. We routed seed 4 again with that option and kept only the
arcs through a filter. It reached 69,000 iterations before we stopped it.

- The router visited 372 million wires in those 69,000 iterations.
- 3,419 arcs visited at least 20,000 wires each. Together they took 84.4% of
  all visits.
- 2,574 of those arcs span at least 40 columns, and they took 69.8% of all
  visits.

The costly arcs, by the unit that owns the net:

| Nets | Arcs over 20,000 visits | Wires visited |
|---|---|---|
| Tracker multiplier partial products (`high_high_1` and the other three) | 1,257 | 149 M |
| Actuators (`stage5_sample` and the product sums) | 1,532 | 122 M |
| Rest of the tracker | 308 | 19 M |
| Tracker workspace copy | 203 | 19 M |
| Bank | 119 | 5 M |

A typical one is `path_tracker.multiplier.high_high_1[3][17]`. Its register
sits at X23/Y57 beside multiplier row 58, and the adder that reads it sits at
X100/Y59, 77 columns away. Each such arc has one sink and a slack of many
nanoseconds, so the placer gains little by moving it. The router must still
find a path across the filled middle of the device. Router1's A* search keeps
every wire whose delay estimate lies within twice the arc's best estimate.
When the direct paths are taken, it visits most of those wires before it
accepts a rip-up, and a long arc has many of them.

### Why those arcs are long

The device has 52 multiplier sites in each of rows 10, 34 and 58. These are
the multipliers in each row, with the columns that each unit spans, from
`--write` placements of the same netlist:

| Seed | Row 10 | Row 34 | Row 58 | Router1 |
|---|---|---|---|---|
| 1e57a99 seed 2 | 29: actuator 0 X50-110, actuator 1 X45-101 | 40: tracker 9 X73-110, actuators 0, 1, 2 and 3, interpolator X5-22 | 28: actuator 2 X83-118, actuator 3 X58-106, tracker 7 X79-119 | 1,180 s |
| 1e57a99 seed 1 | 32: all four actuators, X50-119 | 37: all four actuators, tracker 6 X70-119 | 28: four actuators, tracker 9 X58-97 | over 9,710 s |
| 1e57a99 seed 3 | 19 | 27 | 51: actuator 2 X9-115, actuator 3 X14-106, tracker 16 X5-119 | over 9,892 s |
| 1e57a99 seed 4 | 19 | 26 | 52 (full): actuator 2 X13-118, actuator 3 X9-119, tracker 16 X4-115 | over 9,855 s |
| 2b6fef9 seed 1 | 32 | 31 | 34 | 1,359 s |
| 2b6fef9 seed 2 | 22 | 39: actuator 1 X40-115, actuator 2 X44-119 | 36: actuator 3 X50-115, tracker X40-119 | 5,524 s |
| 2b6fef9 seed 3 | 19 | 38 | 40: actuator 2 X32-119, actuator 3 X31-100 | 4,540 s |
| 2b6fef9 seed 4 | 19 | 33 | 45: actuator 2 X32-109, actuator 3 X35-119, tracker X18-115 | 6,596 s |

On the two slowest seeds, row 58 is full or one site short of it, and
actuators 2 and 3 and the tracker interleave along it. Each of the three spans
more than 100 columns. The logic that the multipliers feed stays together, so
a unit's partial products cross most of the device. Seed 1 of 1e57a99 fills no
row, but each actuator there is split over all three rows and spans 56 to 64
columns. The count per row alone does not predict the time, because the fast
seeds also spread some units over 60 columns or more. The debug route is what
shows the cost: long partial-product arcs.

## The fix

`fpga/multiplier_floorplan.py` runs as nextpnr's `--pre-place` script. It
binds each unit's multipliers, in name order, to a run of sites of one row:

| Unit | Multipliers | Row | Columns |
|---|---|---|---|
| Actuator 0 | 17 | 10 | 82-118 |
| Actuator 1 | 18 | 34 | 82-119 |
| Actuator 2 | 18 | 58 | 82-119 |
| Actuator 3 | 18 | 58 | 40-79 |
| Tracker multiplier | 16 | 34 | 40-74 |
| Interpolator | 8 | 34 | 4-18 |
| Sensor bus | 1 | 10 | 35 |
| Probe group | 1 | 10 | 69 |

The actuators sit on the right beside the transmit bridges, as the placer
put them on its fast seeds. No unit spans more than 40 columns, and no row holds
more than 42 of its 52 sites (19, 42 and 36). The script stops the route with
an error when a multiplier belongs to no unit, when a unit has no multiplier or
more multipliers than its sites, when a site is given twice, and when the
device rejects a site. It prints how
many multipliers it fixed. `scripts/check_flow.py` fails a full route whose
command lacks the script or whose output does not report every multiplier
fixed. Four flow cases cover that check (`tests/cases/flow/settings/floorplan_*`);
three of them fail on purpose. The route key covers the script, and the
Makefile keeps nextpnr's standard output as `stdout.txt` beside each seed's
log. The flow tests also run the script against a stand-in for
nextpnr's context, with the device's sites and the design's multiplier
names: the whole set binds all 97 multipliers, one row per unit, and an
unassigned multiplier, a unit over its sites and a rejected site each stop
it with its own error. With the unassigned-multiplier check taken out of the
script, that case fails.

## After: the same netlist with the floorplan

The four seeds were routed with the same command as `make full` and the
script, beside the second release run above. Then `scripts/check_route.sh`
checked each one:

| Seed | Router1 | Wire length after placement | Core | Fabric | Observation | Memory | Host | Checks |
|---|---|---|---|---|---|---|---|---|
| 1 | 931 s | 417,921 | 4.39 | 1.28 | 1.73 | 1.77 | 9.72 | all pass, hold met |
| 2 | 1,078 s | 417,477 | 4.64 | 1.55 | 1.87 | 1.88 | 9.17 | all pass, hold met |
| 3 | 1,300 s | 446,266 | 3.84 | 0.95 | 1.10 | 1.78 | 9.17 | all pass, hold met |
| 4 | 1,221 s | 441,267 | 4.04 | 1.87 | 1.01 | 1.91 | 9.52 | all pass, hold met |

Slacks are in ns. The wire length after placement falls by 15% to 26%.
Router1 takes 931 to 1,300 s on every seed, where it took 1,180 s on the one
fast seed before. The core clock gains more than 1 ns on every seed: 3.84 to
4.64 ns, against 2.63 ns on seed 2 before. Every seed clears the release bars,
which are 0.5 ns on the fabric clock and 1 ns on the others. The closest
margins are the observation clock on seed 4, 1.01 ns, and on seed 3, 1.10 ns.
The placement of seed 3 is `runs/route-time-1.3.png`. The release run of commit da73bed
repeats these four routes arc for arc, in 899, 1,078, 1,307 and 1,167 s of
router1, with the same slacks (`runs/release-1.3.md`).

The partial products now run 12 to 14 tiles (columns plus rows) from register
to adder on average, and 26 at most, on seeds 1 and 3. Without the floorplan,
seed 3 had averages of 18 to 46 tiles and a longest arc of 114. The arcs that
stay long are the tracker's workspace copy, at 40 tiles on average with or
without the floorplan. It took 5% of the visits on the debug route, and it is
left as it is.
