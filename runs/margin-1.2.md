# Fabric margin (release 1.2)

Release 1.1 passes the fabric clock (122.88 MHz) with 0.38 ns on seed 3 and
0.07 ns on seed 4 (`runs/release-1.1.md`, route key `64246a115a5c917f`).
This record covers the register copies that remove both causes, the netlist
check that keeps them, the bridge flags that limited the next route, and the
routing time. Every route below is `make full` in the branch's own build
folder, four seeds side by side on the 15-core machine, which other jobs
shared at a load average of 20 to 55 (about 11 in the release 1.1 run), so
the router times are wall-clock times under that load.

## Cause

- Seed 3. The bridges, the burst control and the transmit registers each
  had a reset synchronizer of the same inputs (fabric clock, the AND of the
  fabric and core resets, data 1), and so had the crossings inside them.
  Synthesis merged all of them into one flip-flop, whose inverter drove the
  asynchronous reset of 1,430 flip-flops across the right side on fabric
  routing (6.90 of 7.76 ns). The net stays below the 2,000 sinks at which
  `scripts/promote_globals.py` gives a net a global network.
- Seed 4. Every bridge and the transmit port took timestamp bit 0 straight
  from the timebase, so bridge 1's read pointer and buffer write enable
  hung on a register in bridge 0's area, seven LUT levels.

## Fix

- `transmit_reset_sync` in the subsystem is the one release of the transmit
  side. Each bridge, the burst control and the transmit registers load their
  own `register_copy` of it, so all of them leave reset on the same fabric
  edge. Their crossings take that copy as their fabric-side reset, so the
  crossings' own synchronizers differ per unit and are not merged.
- Each bridge and the transmit port hold a copy of timestamp bit 0, loaded
  from the timebase's next value and reset with the timebase, so each copy
  equals the timestamp in every cycle (design review W1). Bit 0 in the
  timebase is a kept register too, because the copies share its input.
- `register_copy` carries keep on its process and on its output. We tried
  the forms on small designs through `read_slang` and `synth_ecp5`. Keep on
  a wire alone leaves the flip-flops merged. Keep on the process keeps the
  cell, but the copy loses its name unless the output keeps it too
  (design review W2).
- Commit 87da679 also builds the timestamp from two signals. With bit 0 from
  the copy's port and bits 31 to 1 from a process on one variable, Icarus
  gave the next timestamp as unknown and the transmit chain testbench ran
  without end, while Verilator and yosys accepted it.

## Netlist check

`scripts/check_copies.py` reads the netlist after global promotion in the
pack stage. It fails unless each bridge and port group has its own reset
copy loaded from `transmit_reset_n`, no flip-flop is reset straight from
the synchronizer, every flip-flop reset from a copy comes from that unit's
sources, and timestamp bit 0 has one unmerged copy per bridge and in the
port. On the netlist of commit 3f7e9bf (synthesis key `403d2d7dcb3516af`):

```
reset copy of bridge 0             subsystem.path_bridge[0].bridge.side_reset_copy.data_out_TRELLIS_FF_Q  224 resets
reset copy of burst control        subsystem.bursts.side_reset_copy.data_out_TRELLIS_FF_Q  205 resets
reset copy of transmit registers   subsystem.transmit_window.side_reset_copy.data_out_TRELLIS_FF_Q  4 resets
copies ok: one transmit reset copy per bridge and port group, one timestamp copy per bridge
```

The flow cases in `tests/cases/flow/copies/` synthesize the out-of-context
transmit path (`fpga/ooc/transmit_path.sv`, which now has the subsystem's
instance names) from the repository's RTL. Without both attributes the
check fails with "timestamp bit 0 and its copies of the timebase, bridge 0,
..., transmit port merged into one flip-flop" and six missing reset copies.
With only the process attribute removed it fails the same way, and a
missing or truncated netlist gives UNCHECKED. The netlist of commit 13687f3
before its last edit (synthesis key `1783cbe38ff58cf8`) failed too. Synthesis
had dropped the names of the reset copies, and the bridges' FIFOs still
reset 61 flip-flops straight from the synchronizer.

## Routes

Route `bd260d3a873f1177` is commit 87da679 (the copies). All four seeds
pass every check of `scripts/check_route.sh`, hold from the routed SDF and
every crossing row included (`transmit_both_reset_n`: 1 bit, 2.63 to
4.18 ns against 16.28 ns on seed 3). It uses 36,732 flip-flops (36,688 in
release 1.1) and 8 of 56 global buffers. Seed 3's bitstream packs to
1,510,240 bytes.

```
slack (ns)                      seed 1    seed 2    seed 3    seed 4
converter_reference               6.14      6.30      6.47      6.48
core_clock                        3.04      3.91      3.05      2.76
fabric_clock                      0.38      0.96      0.44      0.82
host_clock                       10.19      9.38      9.65      9.06
memory_clock                      1.07      1.93      1.61      0.43
observation_clock                 2.19      1.73      1.33      1.89

hold slack (ns)                 seed 1    seed 2    seed 3    seed 4
converter_reference              0.361     0.361     0.359     0.361
core_clock                       0.317     0.359     0.359     0.317
fabric_clock                     0.359     0.359     0.359     0.359
host_clock                       0.359     0.359     0.359     0.359
memory_clock                     0.359     0.359     0.359     0.359
observation_clock                0.359     0.359     0.359     0.359
```

Neither release 1.1 path is left. On seeds 1, 2 and 3 the worst fabric path
now lies inside one bridge. Its own read-slot copy steers the next read
pointer, and the 10-bit compare behind it sets the registered empty or full
flag, eight LUT levels. Seed 1:

```
clk-to-q  0.40  0.40 Source subsystem.path_bridge[3].bridge.read_slot_copy.data_out_TRELLIS_FF_Q.Q
routing   1.58  1.98 Net subsystem.path_bridge[3].bridge.read_slot (111,23) -> (115,16)
routing   0.86  4.91 Net subsystem.path_bridge[3].bridge.read_pointer_next[2] (112,15) -> (113,17)
...
setup     0.00  7.76 Source subsystem.path_bridge[3].bridge.buffer.write_enable_..._TRELLIS_FF_DI.DI
1.84 ns logic, 5.93 ns routing
```

Commit 3f7e9bf compares each flag on the three read candidates (held,
advanced, restarted) against the two write candidates at once, and adds
each pointer successor to its candidate, so the burst start, the read slot
and the write only select a result. The first form of the change left the
successor adder behind the select, and the out-of-context transmit path
(`make -C fpga ooc`, seed 1) fell from 179.57 to 153.78 MHz on that carry
chain. The committed form gives 177.43 MHz, with the block RAM output into
the transmit sample as the worst path, as it was before (5.63 against
5.57 ns, 4.26 ns of it the RAM's clock-to-output). The short route
therefore shows no loss, and only the full route can show the gain.

Route `18ef47b8903ecb8f` is commit 3f7e9bf. Seeds 1, 2 and 4 pass every
check of `scripts/check_route.sh`, hold and crossings included. Seed 3 was
stopped unrouted after about 3,500 s, to leave the machine to the release
run, whose netlist holds these changes with the others of release 1.2
(`runs/release-1.2.md`).

```
slack (ns)                      seed 1    seed 2    seed 3    seed 4
converter_reference               6.37      5.99         -      6.21
core_clock                        3.73      2.80         -      3.75
fabric_clock                      1.18      0.77         -      0.78
host_clock                        9.34      8.59         -      8.98
memory_clock                      0.73      1.49         -      0.83
observation_clock                 1.21      1.71         -      1.72

hold slack (ns)                 seed 1    seed 2    seed 3    seed 4
converter_reference              0.469     0.359         -     0.361
core_clock                       0.317     0.359         -     0.359
fabric_clock                     0.359     0.359         -     0.359
host_clock                       0.359     0.361         -     0.359
memory_clock                     0.359     0.359         -     0.359
observation_clock                0.359     0.359         -     0.361
```

The bridge's flag path is gone from the top of all three seeds. On seeds 1
and 4 the worst fabric path is a burst control register into bridge 3's
buffer write enable, seven LUT levels (1.65 ns logic, 5.30 and 5.70 ns
routing). Seed 2's runs
from a timebase register into the burst control's fired state, eight LUT
levels (1.84 ns logic, 5.53 ns routing).

| Seed | Fabric slack (ns), 1.1 | `bd260d3a` | `18ef47b8` | Router1 (s), 1.1 | `bd260d3a` | `18ef47b8` |
|---|---|---|---|---|---|---|
| 1 | 1.02 | 0.38 | 1.18 | 2,152 | 1,733 | 948 |
| 2 | 0.11 | 0.96 | 0.77 | 11,741 | 3,020 | 1,065 |
| 3 | 0.38 | 0.44 | - | 3,888 | 2,671 | - |
| 4 | 0.07 | 0.82 | 0.78 | 2,196 | 3,351 | 2,810 |

## Routing time

Router1 prints the arcs it routes per thousand iterations and the time of
each batch, and no count of overused wires. In release 1.1 seed 2 needed
531,986 iterations against 399,224 to 505,007 on the others, but spent
3 to 6 times longer on each batch until the last 5,000 arcs. For example, it took
3,480 s to go from 100,000 to 50,000 arcs left, where seed 1 took 545 s.
The slow seed did about as much work as the others, but each arc cost more.
Counted over the routed wires, the densest 5% of tiles of that seed lie in
columns 42 to 83 below row 32. There its placement spreads actuator 3 over
columns 31 to 94, between the tracker, the bank, multiplier row 58 and RAM
rows 70 and 82. The new seed 2 has its densest tiles in the same region,
though, and routed in 3,020 s. The final density does not tell the slow
placement from a fast one, so we did not find a cause that a flow setting
would remove.

No seed of route `bd260d3a873f1177` routes for more than 90 minutes (seed 4
is the longest at 3,351 s). The netlist change moved every placement, so the
drop on seed 2 is no fix of the routing time. A lower promotion threshold is
no candidate, because all eight global networks that reach the fabric are
in use (six clocks, the core reset and the tracker's divide-by-two enable).

## Bridge flags after commit 3f7e9bf

The release route of commit 2b6fef9 misses the fabric clock by 0.09 ns on
seed 1. Its worst path lies inside transmit bridge 3. It starts at a
flip-flop of the read decision, reaches `buffer_read` after two LUTs and
ends at the `full` flip-flop after six more, eight LUT levels in all:

```
Info:   clk-to-q  0.40  0.40 Source subsystem.path_bridge[3].bridge.buffer_collision_flag.read_enable_LUT4_Z_C_LUT4_Z_C_TRELLIS_FF_Q.Q
Info:    routing  1.04  4.59 Net subsystem.path_bridge[3].bridge.buffer_read (117,42) -> (112,38)
Info:      setup  0.00  8.23 Source subsystem.path_bridge[3].bridge.buffer.write_enable_LUT4_Z_D_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 6.39 ns routing
```

Commit 3f7e9bf writes every candidate compare ahead of the selects, but
ABC does not see that the selects arrive late and rebuilds the cone, so the
compares end up behind `buffer_read` again. We counted the LUT levels on
`synth_ecp5 -nowidelut` netlists with a short script that walks the JSON
netlist backwards from the D input of the flag flip-flop. It takes the
longest chain of LUT4 and CCU2C cells back to the named net, or back to
any flip-flop or input. The flops were found through the LUT of
`buffer_write`. For the bridge alone the `full` and `empty` wires were
given keep first, so that their flops kept their names. That step alone
changes the bridge from 489 to 483 LUTs. The rows named main are commit 3d9ffbe, and the
trials are that commit with the changes described.

We tried keep on the twelve compare wires (`empty_held`, `empty_written`,
`full_held`, `full_written`). It leaves the logic unchanged, but it does
not hold ABC back in the transmit path, where the compares are still merged
behind the selects:

| Netlist of `full` | LUT4 | from `buffer_read` | from `buffer_write` | from any flop or input |
|---|---|---|---|---|
| bridge alone, main | 483 | 4 | 3 | 6 |
| bridge alone, kept compares | 500 | 2 | 2 | 5 |
| transmit path bridge 0, main | 2,535 | 3 | 3 | 5 |
| transmit path bridge 0, kept compares | 2,538 | 3 | 3 | 6 |
| transmit path bridge 3, main | 2,535 | 3 | 1 | 6 |
| transmit path bridge 3, kept compares | 2,538 | 2 | 3 | 6 |

The `empty` flop of the bridge alone gave the same counts as `full`. The
out-of-context route of the transmit path at commit 3d9ffbe (`make -C fpga ooc`,
seed 1) meets 163.84 MHz with 0.47 ns, and its worst fabric path starts at
the buffer's block RAM. That route cannot show the flag path, so we did not
route the kept compares.

We then tried the candidates in registers. The flags follow the pointer
differences (write minus read pointer, and write pointer minus
`first_pointer_plus_one`), which move by at most one per cycle except at a
burst start. Eighteen compares of those differences near 0 and 512 were
registered with the cycle's start, advance, write and first-sample
decisions, and each flag was selected from them by the current decisions.

| Transmit path | LUT4 | FF | `full` from `buffer_write` | `full` from its own flop | `full` from any flop or input |
|---|---|---|---|---|---|
| main | 2,535 | 3,504 | 1 to 3 | 2 to 4 | 5 to 6 |
| registered candidates | 2,513 | 3,588 | 3 | 4 | 5 |

The registered form removes the compares from the cone, but ABC still
builds the select five levels deep. ABC maps for the deepest cone of the
netlist (six LUT levels in the transmit path, counted on LUT4 cells only)
and then trades the slack of every other cone for area, in unit delay that
does not see the distance between rows. A cone of about twenty inputs, the
eight flops behind `start`, `advance` and `buffer_write` and the registered
candidates, leaves ABC room for that, so the RTL form alone does not bound
the path. A bound needs the final select in a boundary that ABC maps on
its own.

`read_slang` flattens the design as it reads it, so a module kept out of
flattening survives only with the `--best-effort-hierarchy` option. With
that option, the registered candidates and the last select of each flag in
a small module with `keep_hierarchy`, ABC maps each select alone in four
LUTs. It is two levels after `advance` and `buffer_write` and one after
`start`, and the transmit path has 2,512 LUT4 and 3,588 flip-flops. The
flows use neither the option nor the module, because the netlist checks
and the routes would all have to be run again on that netlist.

We ran the bridge of main and this trial side by side in a throwaway Icarus
testbench, on random core and fabric traffic with core, fabric and joint
resets in mid-traffic. Every output and both flags were compared on every
fabric and core cycle:

| Seed | Fabric cycles | Cycles with `full` | Burst starts | Starts with a write | Resets | Result |
|---|---|---|---|---|---|---|
| 1 | 400,000 | 24,019 | 220 | 41 | 17 | equal |
| 2 | 400,000 | 16,365 | 220 | 39 | 11 | equal |
| 3 | 400,000 | 10,704 | 219 | 41 | 13 | equal |
| 4 | 400,000 | 9,662 | 234 | 40 | 14 | equal |
| 5 | 400,000 | 17,709 | 234 | 50 | 11 | equal |

With one fault planted in the trial (an advance without a write took the
held candidate), the same testbench reported 28,448 differing cycles. With
the select in its own file, the trial passes `make lint`, the transmit
chain testbench (672 cycles at all nine core phases) and the top-level
testbench (149 passed, the 2 listed misses). The trial is not committed.
Its bound depends on the flow option, it has not been routed, and the
netlist check's file list (`scripts/check_copies.py`) and the flow test
were not updated or run for the new file.

## Failed or unchecked

- Seed 1 of the release route of commit 2b6fef9 misses the 0.5 ns fabric
  bar by 0.59 ns (slack -0.09 ns), on the flag path of transmit bridge 3.
  Kept compare wires and registered candidates were tried on the netlist
  only, and neither bounds the path. No fix is committed.
- Seed 1 (0.38 ns) and seed 3 (0.44 ns) of route `bd260d3a873f1177` miss the
  0.5 ns fabric bar. Commit 3f7e9bf removes their path, and seeds 1, 2 and
  4 of its route meet the bar. Seed 3 of that route is not reported here.
- The memory clock misses its 1 ns bar on seed 4 of route
  `bd260d3a873f1177` (0.43 ns) and on seeds 1 and 4 of route
  `18ef47b8903ecb8f` (0.73 and 0.83 ns). Each time the path lies in the
  trace unit's staging count and burst request logic. The
  controller's request handshake reaches `write_accept` and `stage_push`,
  which feed the 10-bit `stage_unreserved` carry chain and the registered
  request, with 6.62 to 6.97 ns of routing between columns 45 and 80. The floorplan note gives the
  same path on release 1.1 (1.21 ns worst). Nothing in this change touches
  the memory clock, and the path is not fixed here.
- `make full` of route `bd260d3a873f1177` stopped before its bitstream,
  because the tree changed while it ran and the bitstream step re-read the
  Makefile under the new route key. The bitstream was packed with the
  recipe's command (`ecppack --compress`) from seed 3.
- The boundary-to-output latency was checked in simulation, not on the
  routed netlist. The testbench (127 passed, 3 listed misses) compares every
  output sample with the model and the 672-cycle latency on every burst, and
  the transmit chain testbench measures 672 cycles at nine core phases, after
  a core reset and a fabric reset in mid-traffic.
