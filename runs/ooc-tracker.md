# Out-of-context timing of the tracker

We timed `tracker` alone at the core clock target of 71.7 MHz, a third above
53.76 MHz. The tracker runs on the core clock divided by two, but the device
wrapper turns the divider into an enable, so every tracker path is timed at
the full core period of 13.95 ns. The runs use the device wrappers of the
generic cells (`cells/ecp5/`).

```
make -C rtl/tracker/tests ooc SEED=1 BUILD=build/tracker/run7
  yosys: read_slang <rtl/tracker, cells/ecp5> --top tracker; synth_ecp5 -nowidelut -top tracker
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --router router2 --freq 71.7 --seed 1
```

## Result

Run 7 (the tracker of commit 9ed465e) routes and passes:

| Item | Value |
|---|---|
| LUT4 | 15,506 |
| CCU2C (carry pairs) | 1,799 |
| TRELLIS_FF | 10,839 |
| DP16KD | 92 (76 history, 3 block sums, 4 basis, 6 solve workspace, 3 capture and blend) |
| MULT18X18D | 16 |
| Placement estimate | 81.86 MHz |
| Achieved after routing | 85.03 MHz against 71.7 MHz (router2, 45 iterations, 192 s) |

```
Info:     iter=45 wires=351080 overused=0 overuse=0 archfail=0
Info: Router2 time 191.51s
Info: Max frequency for clock 'core_clock': 85.03 MHz (PASS at 71.70 MHz)
Info:   clk-to-q  0.40  0.40 Source block.inner_TRELLIS_FF_Q_5.Q
Info:      setup  0.00  11.76 Source capture.blend_collision_..._TRELLIS_FF_Q.DI
Info: 3.41 ns logic, 8.35 ns routing
```

The utilization is the `stat` of `build/tracker/run7/ooc-1/utilization.txt`,
the log `build/tracker/run7/ooc-1/pnr.log`. The 16 multipliers form one
complex product of 31-bit magnitudes per tracker cycle, four 16 x 16 products
for each of the four real products.

## History memory cells

Runs 1 to 5 built the history from 512 x 36 cells, 38 banks of two. A
512 x 36 block uses both ports of the DP16KD, so every block had 36 data
inputs, 36 data outputs and two 9-bit address buses to route, and the output
select took 38 banks. Router2 stopped at 2,875 overused wires in run 5, all
in the rows of history blocks. Run 6 builds the history from 1,024 x 18 cells
on one port (19 banks of four). The block count stays 76, but each block has
18 inputs, 18 outputs and one address bus, and the select has half the banks.
Run 6 routed in 69 router2 iterations (234 s) with no overuse.

Run 6 then missed by 0.5 ns:

```
Info:   clk-to-q  0.40  0.40 Source block_set_TRELLIS_FF_Q_6.Q
Info:    routing  3.16  3.56 Net block_set[0] (32,25) -> (25,25)
...      (eight LUT levels)
Info: 2.19 ns logic, 12.25 ns routing
ERROR: Max frequency for clock 'core_clock': 69.22 MHz (FAIL at 71.70 MHz)
```

The path was the merge hand-off's count of blocks since the last solve, a
128-way select of 4-bit counters by the block's set, an increment and a
compare in one cycle. Run 7 registers the selected count a cycle ahead
(with a clear taken in that cycle applied to the copy), which the state
machine allows because a block spends at least 17 tracker cycles between
taking its set and queueing its merge. Both tracker unit runs
(`make -C rtl/tracker/tests test`) stayed bit-exact against the model after
each change.

## Causes and fixes

The first full netlist placed at 50.7 MHz and router1 had not converged after
95,000 iterations, so we timed the suspect blocks alone to find the causes
(`synth_ecp5` and the same `nextpnr-ecp5` line on one module as top).

- The history memory alone reached 88 MHz. Its path ran from the block RAM
  output (clock to output 4.26 ns) through the cell's collision bypass and a
  seven-level bank multiplexer. The 64-bit normalize (132 MHz) and the
  multiplier (151 MHz) were not the limit.
- The `sram_1r1w` device wrapper adds a 36-bit bypass register and a 2:1
  multiplexer to every cell, and the tracker had 89 cells. We rebuilt every
  tracker memory from `sram_1p` cells on the core clock, read in the first core
  cycle of a tracker cycle and written in the second. A read never meets a
  write, so no bypass is needed. That removed about 3,000 LUTs and 2,400 FFs and
  roughly halved the router's overuse at equal iteration counts.
- The solve alone ran at 52 MHz. `to_coefficient` did the exponent
  difference, the rounding add, a variable shift, the clamp and the negation in
  one cycle (19 ns). It now takes five stages.
- The merge alone ran at 83.6 MHz, limited by the bank select. The read
  address fanned out to 360 bits of group multiplexers across the spread block
  RAMs (9.95 ns of routing). The history and block memories now register their
  read address and a one-hot hit per bank, and select with AND-OR trees, so
  each select register drives only its own bank's 72 bits. The merge rose to
  99 MHz, at one more tracker cycle of read latency.
- The basis terms went from the multiplier through a 64-bit rounding add and a
  64-bit negation to the basis memory in one cycle. The rounded term is now
  registered first.
- A constant-index part select (`blend[index*36 +: 36]`) was mapped onto a
  seventeenth multiplier. It is written as a loop over constant indices.

Every change was checked bit for bit against the model with
`make -C rtl/tracker/tests test`.

## Units alone

| Unit | LUT4 | FF | DP16KD | Achieved | Critical path |
|---|---|---|---|---|---|
| `tracker_block` | 2,158 | 1,339 | 4 | 110.00 MHz | normalize stage 1 to 2, 6.72 ns routing |
| `tracker_solve` | 4,990 | 2,877 | 6 | 104.03 MHz | pivot valid to the delta enable, 7.24 ns routing |
| `tracker_merge` | 6,051 | 3,344 | 79 | 99.04 MHz | issue flag to the queue, 7.90 ns routing |
| `tracker_capture` | 1,092 | 524 | 3 | 165.07 MHz | capture control enable, 4.94 ns routing |

## Runs of the whole tracker

| Run | Commit | Change | LUT4 | FF | DP16KD | MULT18X18D | Placed | Routed |
|---|---|---|---|---|---|---|---|---|
| 1 | 93ec8f4 | first whole tracker | 19,275 | 12,290 | 91 | 18 | 50.70 MHz | router1 stopped after 95,000 iterations with 63,000 arcs left |
| 2 | aa24d2b | specification followed, bit-exact | 20,684 | 12,747 | 92 | 17 | 55.08 MHz | router1 and router2 stopped, 3,200 wires still overused |
| 3 | e7ed80c | single-port memories | 17,679 | 10,396 | 92 | 16 | 55.75 MHz | 47.21 MHz, `to_coefficient` in one cycle |
| 4 | 2bf9fc2 | conversion in four stages, registered history address | 17,346 | 10,774 | 92 | 16 | 66.63 MHz | router2 stopped after 233 iterations at 41 overused wires |
| 5 | 411cf41 | one-hot bank hits, conversion in five stages | 16,592 | 10,979 | 92 | 16 | 77.73 MHz | router2 stopped at 2,875 overused wires |
| 6 | 9ed465e without the count register | history from 1,024 x 18 cells | 15,509 | 10,835 | 92 | 16 | 74.97 MHz | 69.22 MHz |
| 7 | 9ed465e | since-solve count read a cycle ahead | 15,506 | 10,839 | 92 | 16 | 81.86 MHz | 85.03 MHz |

The placed figure is nextpnr's estimate after placement, and the routed figure
is its timing analysis after routing. Runs 1 to 4 are in `build/tracker/`
(`ooc`, `run2` to `run4`), runs 5 to 7 in `build/tracker/run5/ooc-1` to
`build/tracker/run7/ooc-1`.

## Not checked

- Only seed 1 of runs 6 and 7 was placed and routed. Run 5 and earlier were
  stopped unfinished on a shared machine (load about 25 on 15 cores), with
  their logs in `build/tracker/run5/ooc-1/pnr.log`,
  `build/tracker/run5s2/pnr.log` and `build/tracker/run5r1/pnr.log`.
- nextpnr reports hold only as violations, and run 7's log has none.
- Out of context the tracker has the device to itself. In the whole design
  its blocks share the block RAM rows with the bank, the bridges and the
  symbol source, so the full route is the real test of the history rows.
- The tracker is 15,506 LUT4 against the plan's 12,000. The eight
  renormalizations (three of 64 bits) and the history bank select take most of
  it.
- The solve takes 4,896 tracker cycles, about twice the model's estimate,
  because every running sum waits for the full product and sum latency (19
  tracker cycles issue to write) rather than the model's 7.
