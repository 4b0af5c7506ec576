# Full place and route, routed

This record holds the first runs of `make full` whose routes finished on the
whole design. The earlier runs, whose routes were stopped unfinished, are in
`runs/pnr-first-full.md`. Every run here is the release flow on four seeds
side by side, without `--timing-allow-fail` or `--lpf-allow-unconstrained`:

```
make full
  synth_ecp5 -nowidelut, then scripts/promote_globals.py --min-sinks 2000 --count 2
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --router router1 --seed N
    --json build/flow/stages/synth-<key>/top.json --lpf fpga/top.lpf --report ... --detailed-timing-report
  scripts/check_route.sh on each seed: flow, timing, crossings, utilization, pll
```

The flow uses router1 since commit b8966ae. Earlier trials of router2 on
the full design stopped with thousands of wires still overused after each
placement tried; their logs were not kept, so this record gives no figures
for them.

## Run 3: commit dd982d0

The netlist is the one of commit b8966ae (the RTL did not change up to
dd982d0): synthesis key `e12f64e737aac466`, routes under
`build/pnr/route-5acb8da273321875/seed-{1,2,3,4}/`.

### Utilization

From nextpnr's device utilisation after routing (identical on every seed):

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 51,242 | 83,640 | 61.3% |
| TRELLIS_FF (flip-flops) | 35,758 | 83,640 | 42.8% |
| DP16KD (block RAMs) | 140 | 208 | 67.3% |
| MULT18X18D (multipliers) | 97 | 156 | 62.2% |
| TRELLIS_IO (I/O cells; a differential pair is one cell) | 108 | 365 sites | 29.6% |
| EHXPLLL (PLLs) | 3 | 4 | 75.0% |
| DCCA (global clock buffers) | 8 | 56 | 14.3% |

Synthesis gave 37,678 LUT4, 5,752 CCU2C carry pairs, 35,758 flip-flops,
140 DP16KD and 97 MULT18X18D (`stat.txt` of the synthesis stage). The 108
I/O cells are the 133 package pins of `fpga/top.lpf` with each LVDS pair
counted once. The block RAMs are 140 against about 147 in the plan.

### Routed timing

Router1 finished on all four seeds. Routed figures in MHz, with the placer's
estimate for the same seed in brackets:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clock` | 53.76 | 61.42 (49.92) | 64.17 (49.89) | 62.85 (50.87) | 61.01 (45.83) |
| `fabric_clock` | 122.88 | **106.18** (91.17) | **113.82** (94.38) | **112.73** (100.24) | **109.00** (91.69) |
| `observation_clock` | 122.88 | 132.38 | 133.74 | 130.19 | 142.63 |
| `memory_clock` | 100.00 | **83.52** (63.60) | 111.73 (99.20) | 103.49 (80.41) | 115.10 (104.33) |
| `host_clock` | 60.00 | 139.80 | 143.10 | 146.03 | 157.65 |
| `converter_reference` | 122.88 | 429.18 | 626.57 | 568.18 | 473.71 |
| Router1 time (s) | | 10,577 | 2,947 | 2,446 | 4,590 |

```
Info: Routing complete.
Info: Router1 time 2445.91s
Info: Max frequency for clock                 '$glbnet$observation_clock': 130.19 MHz (PASS at 122.88 MHz)
ERROR: Max frequency for clock                      '$glbnet$fabric_clock': 112.73 MHz (FAIL at 122.88 MHz)
Info: Max frequency for clock                      '$glbnet$memory_clock': 103.49 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock                        '$glbnet$core_clock': 62.85 MHz (PASS at 53.76 MHz)
```

The routed figures are 10 to 33% above the placer's estimates, so the
post-placement misses of `runs/pnr-first-full.md` did not predict the routed
result. The 245.76 MHz edge clocks drive only the gearboxes; nextpnr derives
their constraint and reports no path on them.

The fabric clock misses on every seed, and by the same path. The memory
clock misses on seed 1 only, by the trace memory's version of the same
fault (below). The critical path of seed 3 (the other seeds differ only in
placement):

```
Info:   clk-to-q  0.40  0.40 Source subsystem.path_bridge[0].bridge.buffer.read_enable_..._TRELLIS_FF_Q_2.Q
Info:    routing  1.52  1.92 Net ...read_enable_LUT4_Z_D_LUT4_Z_1_C[2] (118,17) -> (106,29)
Info:    routing  1.02  4.05 Net subsystem.path_bridge[3].bridge.read_address[7] (106,32) -> (106,42)
Info:    routing  0.88  5.61 Net ...read_address_..._Z[1] (106,42) -> (109,41)
Info:                          Sink subsystem.path_bridge[3].bridge.buffer.collision_LUT4_Z_D_LUT4_Z.B
Info:    routing  1.30  7.61 Net subsystem.buffer_collision[3] (109,41) -> (110,25)
Info:    routing  0.59  8.87 Net ...collision_LUT4_D_Z_LUT4_D_Z (110,25) -> (110,24)
Info:                          Sink subsystem.transmit_window.collisions_TRELLIS_FF_Q_6.CE
Info: 1.84 ns logic, 7.04 ns routing
```

The path starts at a read-control flip-flop that synthesis named after
bridge 0 and shares with bridge 3's read address logic, runs through bridge
3's read address into its SRAM wrapper's same-address compare, and ends at
the collision counter of `transmit_registers`, whose enable ORed the four
bridges' flags in the same cycle. The four bridges spread over about 25 rows
beside the transmit pins, so the path crosses that span twice. Commit 9d8aae4
registers each bridge's flag before it leaves the bridge (run 4).

The passing clocks' worst paths:

- Core (seed 3, 15.91 ns of 18.60 ns): the scheduler's `expand_request`
  through the bank's load arbitration, carry cells that synthesis named
  after actuator 1's `tables_ready`, and back into the bank's staging write
  counter, 3.47 ns logic and 12.44 ns routing across the bank and actuator
  regions. Seed 2's worst path starts at an
  actuator table block RAM (4.26 ns clock to output) and ends in the
  actuator's output sum.
- Memory (seed 3, 9.66 ns of 10.00 ns): the SDRAM command state through the
  trace unit's write pull and the stage buffer's collision compare into the
  enable of the collision count's gray counter, with 2.11 ns across the chip.
  On seed 1 the same path misses at 11.97 ns: the placer put the stage
  buffer's compare at (105,25), 46 columns from the trace unit's FIFO
  pointers at (59,8) and about 55 columns from the counter, so 9.96 ns of
  it is routing. Commit 9d8aae4 registers this flag too.
- Observation (seed 3, 7.68 ns of 8.14 ns): the window crossing's
  synchronized read pointer through its full test into the enables of its
  flip-flop storage, spread over 21 columns.
- Host (seed 3, 6.85 ns of 16.67 ns): from a flip-flop that synthesis named
  after the host output enable to one named after the host target
  synchronizer, through the host bridge's state logic.

### Hold

`scripts/check_timing.py` found no `Hold/min time violation` line in any
seed's log. nextpnr prints hold only as violations, so this is read as hold
met and no hold slack is known.

### Crossings

`scripts/check_crossings.py` bounded every row of the crossing tables of
`doc/spec/clocks.rst` and `doc/spec/host.rst` on all four seeds, and found
no crossing net that the tables do not list. From seed 3 (columns
shortened):

```
crossing                                 kind      clocks          bits    min    max spread  bound
bridge.crossing.write_gray               gray      core>fabric       16   0.72   1.61   0.89  18.60
bridge.crossing.read_gray                gray      fabric>core       16   0.70   1.49   0.79   8.14
bridge.crossing.storage                  level     core>fabric      132   1.15   4.41   3.26  16.28
transmit_window.status_crossing.held_data level    fabric>core      228   0.70   1.63   0.94  37.20
memory_collision_count.gray              gray      sdram>core        16   0.71   1.43   0.72  10.00
resets.fabric_reset_n                    reset     fabric>core        1   5.97   6.07   0.09  37.20
300 arcs from pins and PLL outputs are left to the I/O budgets
crossings bounded
```

The limits of this check (no clock insertion delay, corners or settling
time, and untimed arcs from pins and PLL outputs) are listed in
`runs/pnr-first-full.md`.

### PLLs

`scripts/check_pll.py` read the routed netlist of every seed and found the
settings of `doc/spec/clocks.rst`:

```
Converter (lower right): X124/Y94/EHXPLL_LR, PFD 122.88 MHz, VCO 491.52 MHz
Core: X125/Y4/EHXPLL_UR, PFD 61.44 MHz, VCO 430.08 MHz
Memory (upper left): X1/Y4/EHXPLL_UL, PFD 25.00 MHz, VCO 600.00 MHz
PLL settings match the specification
```

### Result

Seed 1 routed last. Its placement has 569,247 units of wire against
474,693 to 492,651 on the other seeds, and router1 spent its last 1,250 s
moving between about 260 and 860 unrouted arcs before it finished.
`make full` then checked all four seeds:

```
 seed        flow      timing   crossings utilization         pll
    1        pass        FAIL        pass        pass        pass
    2        pass        FAIL        pass        pass        pass
    3        pass        FAIL        pass        pass        pass
    4        pass        FAIL        pass        pass        pass
full FAILED: the committed seed 1 does not meet every check
```

No bitstream was packed, because the committed seed missed timing.

## Run 4: commit 9d8aae4

Commit 9d8aae4 registers the collision flag of each transmit buffer inside
its bridge and the trace memory's collision flag inside the trace unit, so
the counters take them one cycle later. Nothing else changed. Synthesis key
`eb9a7a8a03fcf11c`, routes under `build/pnr/route-ba24695d341b7981/`. After
routing it uses 51,035 logic cells and 35,763 flip-flops (run 3: 51,242 and
35,758); the block RAM, multiplier, I/O, PLL and global buffer counts are
those of run 3.

### Routed timing

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clock` | 53.76 | 61.62 | 59.98 | 63.67 | 64.23 |
| `fabric_clock` | 122.88 | 132.21 | 132.10 | 129.42 | 123.56 |
| `observation_clock` | 122.88 | 137.21 | 139.12 | 129.87 | 137.74 |
| `memory_clock` | 100.00 | 106.77 | 111.52 | 107.63 | 108.05 |
| `host_clock` | 60.00 | 141.64 | 149.34 | 146.80 | 156.91 |
| `converter_reference` | 122.88 | 471.70 | 560.22 | 478.01 | 516.26 |
| Router1 time (s) | | 12,627 | 5,795 | 2,034 | 11,093 |

All four seeds meet every check: timing with no hold violation line, every
crossing row bounded, utilization and the PLL settings. Run 4 was started at
commit 9d8aae4, whose Makefile still named seed 1 as the committed seed, so
`make full` ended by packing seed 1:

```
 seed        flow      timing   crossings utilization         pll
    1        pass        pass        pass        pass        pass
    2        pass        pass        pass        pass        pass
    3        pass        pass        pass        pass        pass
    4        pass        pass        pass        pass        pass
full met on the committed seed 1 and on seeds 2, 3, 4
ecppack --compress build/pnr/route-ba24695d341b7981/seed-1/top.config build/pnr/route-ba24695d341b7981/top.bit
```

The fabric clock now passes, but with 0.57 ns (seeds 1 and 2), 0.41 ns
(seed 3) and 0.04 ns (seed 4) to spare. Its worst path on seed 3 ends at
the new collision register, after the shared read control, bridge 2's read address and its same-address
compare (7.73 ns of 8.14 ns, 6.25 ns of it routing along the transmit
pins); on seed 2 it ends at a bridge's block RAM clock enable, which the
wrapper drives from the same compare (7.57 ns). On seed 4 the whole path
lies inside bridge 2 (8.09 ns): its write pointer through the full test and
the write enable into the same-address compare and the new register. That
is eight LUT levels, and the next step for this clock is to derive the
collision from registered addresses and enables. The memory clock's worst
path on seed 3 ends at the new trace collision register (9.29 ns of
10.00 ns), which the placer put at (40,23), 29 columns from the compare at
(11,19). The core clock's worst path on seeds 2 and 3 runs from the
scheduler or the interpolator's read state through the bank's load
arbitration and carry cells that synthesis named after actuator 1's
`tables_ready` into the interpolator's temperature step (15.70 ns of
18.60 ns on seed 3, 12.06 ns of it routing).

### Seed choice and bitstream

The Makefile packs the release bitstream from `COMMITTED_SEED`, which was
the first seed until run 4. Seed 1 was the slowest to route in both runs
(10,577 s and 12,627 s); in run 3 it placed with 569,247 units of wire
against 474,693 to 492,651 on the other seeds. Commit 28191f0, made while
seeds 1 and 4 of run 4 were still routing, makes seed 3 the committed seed,
because it had met every check with seed 2 beside it and routed fastest
(2,034 s). The out-of-context runs keep seed 1 under `OOC_SEED`. With that,

```
make build/pnr/route-ba24695d341b7981/top.bit
ecppack --compress build/pnr/route-ba24695d341b7981/seed-3/top.config build/pnr/route-ba24695d341b7981/top.bit
```

packs a 1,490,760-byte bitstream (SHA-256 `fa7e46bb...36c12d45`, the same
on a second packing). The bitstream that run 4's own `make full` packed from
seed 1 is 1,504,015 bytes (SHA-256 `4f24ac59...1f26a20f`). Neither has been
loaded on a board.

`make full` at commit cb105cc, with run 4's routes in place (their key is
unchanged, since only documents and the committed seed changed), re-ran
every check on the saved reports, routed nothing and ended without error:

```
full met on the committed seed 3 and on seeds 1, 2, 4
ecppack --compress build/pnr/route-ba24695d341b7981/seed-3/top.config build/pnr/route-ba24695d341b7981/top.bit
```

## Run 5: commit 720c70b

Commits 6b38331 and 720c70b take the SRAM wrappers' bypass select, the
buffer collision flags, the crossing FIFOs' full flags and the bank's counter
events from registers. Routes under `build/pnr/route-d9fd3ea39db670c0/`.
These routes were lost with the machine that ran them, so only the figures
below, taken from the reports while they existed, are kept. Seed 2 was still
routing after 12,443 s and was stopped, so run 5 has no result for it.

| Clock | Target | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `core_clock` | 53.76 | 64.95 | 64.11 | 63.23 |
| `fabric_clock` | 122.88 | 131.18 | 126.26 | 134.64 |
| `observation_clock` | 122.88 | 149.19 | 135.41 | 153.75 |
| `memory_clock` | 100.00 | 120.83 | 118.16 | 112.20 |
| `host_clock` | 60.00 | 141.50 | 143.49 | 133.78 |
| Router1 time (s) | | 2,169 | 6,238 | 5,224 |

The memory clock gained 5 to 11 MHz over run 4. The fabric clock's worst path
on seed 3 (0.22 ns) now starts at bridge 3's read address and ends at the
enable of its SRAM wrapper's bypass registers, 28 columns away, through the
buffer's empty test. Commit 41574ed later registers each buffer's full and
empty flags from its next pointers for that reason. The core clock's worst
path runs from the tracker's clock divider phase through the bank's state
port arbitration into the registered counter events (3.0 ns of slack).
Router2 was also tried on seed 3's placement, for its congestion map; it is
described in "Congestion and routing time" of the floorplan note.

## Run 6: commit a2b2023

Run 6 adds the memory and host pin registers in the I/O cells (commits
1fed65d and a2b2023) and the read latency of 6 that the memory budget gives.
Routes under `build/pnr/route-e0dd3a8f93221c63/`, lost with the machine
like those of run 5.

| Worst slack (ns) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `core_clock` | 1.79 | 2.77 | 3.44 | 3.48 |
| `fabric_clock` | 1.12 | 0.96 | 0.95 | 1.34 |
| `observation_clock` | 1.03 | 1.32 | 1.79 | 1.20 |
| `memory_clock` | 1.08 | **-0.71** | 1.12 | 1.87 |
| `host_clock` | 8.97 | 9.61 | 10.07 | 9.46 |
| Router1 time (s) | 2,191 | 2,759 | 1,750 | 3,311 |

Seeds 1, 3 and 4 met every check, including the I/O register check (139 of
139 pin registers in I/O cells) and the host pin check (worst falling-edge
input route 4.94 ns against 6.80 ns). Seed 2 missed the memory clock by
0.71 ns on a path from the trace entry FIFO's output through the staging
buffer's push logic into its block RAM, which the placer put at (87,46), with
3.23 ns on the last net. `make full` ended with

```
full met on the committed seed 3 and on seeds 1, 4
```

but the bitstream did not pack:

```
ecppack --compress build/pnr/route-e0dd3a8f93221c63/seed-3/top.config ...
no word named 'IOLOGICA.DELAY.DEL_VALUE'
```

The host write strobe sat on pin T3, whose tile (`SPICB0`, the configuration
write enable) has no I/O logic configuration in the device database, and its
new output register had been placed in that I/O logic. Runs 3 and 4 packed
because the strobe was then driven from the fabric. Commit 096445d moves the
strobe to B20, the last free pin of bank 1, and `fpga/check_pins.py` now fails
any registered top or bottom pin without configurable I/O logic (it names T3
on the old pin plan). Commit e57227c writes the trace staging buffer one cycle
behind the push, which takes the entry FIFO off the block RAM's input pins.

## Run 7: commit e57227c

Run 7 adds the registered transmit buffer flags (41574ed), the host write
strobe on B20 (096445d) and the trace staging buffer written a cycle behind
the push (e57227c). Synthesis key `672af8333a74b73f`, routes under
`build/pnr/route-5733d5eb05e1b076/`. Seed 3 finished in 1,755 s and met
every check:

| Clock | Target (MHz) | Achieved (MHz) | Slack (ns) |
|---|---|---|---|
| `core_clock` | 53.76 | 66.07 | 3.47 |
| `fabric_clock` | 122.88 | 123.29 | 0.03 |
| `observation_clock` | 122.88 | 155.33 | 1.70 |
| `memory_clock` | 100.00 | 107.00 | 0.65 |
| `host_clock` | 60.00 | 139.16 | 9.48 |

It uses 51,338 logic cells, 36,420 flip-flops, 140 block RAMs and 97
multipliers. All 139 pin registers sit in I/O logic, the ten falling-edge host
input routes are at most 4.58 ns against 6.80 ns, and its configuration packs
(`ecppack --compress`, 1,516,595 bytes), so the bitstream fault of run 6 is
gone.

The fabric clock's worst path (8.11 ns of 8.14 ns) runs from bridge 3's
burst control at (119,17) through the read pointer's increment and
multiplexer at (123,55) into the compare of the registered empty flag, eight
LUT levels and 6.28 ns of routing. Registering the flags (41574ed) had put
the pointer adders ahead of the compares. Commit f9da311 keeps each
pointer's successor in a register, so the next pointers are multiplexers of
registers. Seeds 1, 2 and 4 still had 54,000 to 99,000 overused wires after
about 3,650 s and were stopped, since run 8 replaces this netlist.

## Run 8: commit f9da311

Run 8 adds the pointer successor registers of the transmit buffers (f9da311)
to run 7's netlist. Synthesis key `e736cbced035a9cb`, routes under
`build/pnr/route-88c57ad02f9a1e6f/`. It ran beside run 7's last seeds for its
first minutes and then beside other builds, at a load of 6 to 12 on 15
cores.

| Worst slack (ns) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `core_clock` | 2.25 | 1.06 | 3.27 | 3.05 |
| `fabric_clock` | 0.53 | 0.58 | 0.22 | 0.57 |
| `observation_clock` | 0.94 | 1.76 | 1.18 | 1.29 |
| `memory_clock` | 1.38 | 1.28 | 1.85 | 1.52 |
| `host_clock` | 9.29 | 9.50 | 9.43 | 9.28 |
| Router1 time (s) | 3,738 | 1,259 | 1,554 | 1,301 |

Seeds 2, 3 and 4 met every check: timing with no hold violation line, all
crossing rows bounded, utilization, the PLL settings, all 139 pin registers in
I/O logic and the falling-edge host input routes at 4.76 to 5.63 ns against
6.80 ns. Seed 3 uses 51,384 logic cells, 36,536 flip-flops, 140 block RAMs
and 97 multipliers.

Run 8's own seed 1 still had 34,144 overused wires after about 2,600 s and
was stopped to free its core. The release run (`runs/release-1.0.md`) routed
the same netlist with the same settings, gave configurations identical to
run 8's on seeds 2 to 4, and finished seed 1 in 3,738 s, meeting every check;
the seed 1 column comes from that run.

The fabric clock gained 0.19 ns on seed 3 and now passes with 0.22 to
0.58 ns. Its worst path has left the transmit buffers: on seeds 2 and 3 it
lies inside the burst control at the top right (from its arrival times to
its fired state, nine LUT levels, 7.92 ns on seed 3), and on seed 4 it runs
from bridge 0's read slot to bridge 3's write enable, 40 rows up the right
edge. The core clock's worst path on seed 2 (1.06 ns) starts at the tracker's
clock divider phase, placed at (115,9), and crosses the device through the
tracker's write-back and bus answer terms into the bank's counters at (8,69),
15.35 ns of its 17.54 ns in routing. On seed 3 it starts at the scheduler's
slot boundary instead. The memory clock's worst path stays in the trace unit
beside the SDRAM pins, from the controller's state to the staging buffer's
burst request.

## Placement

![Placement of run 8, seed 3](pnr-full.png)

Seed 3 of run 8 after routing, one pixel block per tile, coloured by the
unit with the most cells in the tile (`scripts/placement_png.py`, written by
`scripts/check_route.sh`). The tracker (red) fills the lower half, the bank
(green) the middle and the top left, the trace unit (yellow) sits along the
top beside the memory pins and the four actuators (orange, purple, cyan and
magenta) on the right beside the transmit pins.
