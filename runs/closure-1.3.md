# Closure margin after release 1.2

Release 1.2 (2b6fef9) missed two of its bars: the fabric clock failed by
0.09 ns on seed 1 in transmit bridge 3's flag cone, and the observation clock
kept 0.97 and 0.81 ns on seeds 2 and 4 on the port's frame history through its
word match. Commit 47a9078 changed both paths, and one route of that commit
showed a third path in the trace unit, which commit 1e57a99 changed. Each
change keeps the behavior of its previous form, proved in
`runs/equivalence-1.3.md`, and the release 1.3 run times all three
(`runs/release-1.3.md`).

## Bridge flags

The release 1.2 form already compared every read candidate with both write
pointers ahead of the selects, but ABC maps every cone for the depth of the
deepest cone in the design and then trades the slack of the others for area,
so it merged the compares behind the selects again (`runs/margin-1.2.md`). The
compares are now `pointer_match` (one read candidate against one write
pointer, both the empty and the full result) and the selects `kept_select`
cells. The full synthesis reads those two modules on their own, imports them
into the design with read_slang's `--blackboxed-module`, keeps their hierarchy
through `synth_ecp5` and flattens after mapping (`fpga/kept.mk`). Every other
module is elaborated in one read as before, so the option of release 1.2's
trial (`--best-effort-hierarchy`, which changes elaboration for the whole
design) is not used.

LUT levels into each flag flip-flop, counted on the synthesized board netlist:

| Netlist, bridge 3 `full` | From any flop | From `buffer_read` | From `buffer_write` | From `advance` | From `start` |
|---|---|---|---|---|---|
| release 1.2 (2b6fef9) | 8 | 6 | 1 | merged | merged |
| kept selects only (trial) | 8 | none | 3 | | |
| compares and selects kept (47a9078) | 6 | none | 3 | 2 | 1 |

The trial with the selects kept and the compares free shows the same cause
from the other side: ABC then built the `full_written` compare five levels
deep, sharing terms with the read pointer's next value, and the longest
chain ran from `write_pointer_plus_one` through it. In the kept form the
longest chains start at the pointer flops and pass three LUTs of a compare and
the three selects. `scripts/check_kept.py`
in the pack stage fails unless each of the 40 selects is one LUT4 of its own
three nets (`runs/kept-selects.md`). The synthesized design has 50,858 LUT4s
against 51,290 at 2b6fef9.

## Observation match

The word match and the window check were combinational on the frame history,
whose flip-flops sit by the observation pins, and both went into the alignment
sequence in the same cycle. They are now registered from the history's next
value, so they hold in the same cycle as before. The port alone meets 217.53
MHz against its 163.84 MHz out-of-context target (`make ooc
UNIT=observation_port CLOCK_MAP="clock=observation"`, 1.51 ns). The
sequence's own cones from the delay tap count stay at eight LUT levels, local
to the port.

## Route of 47a9078

The release run of 47a9078 (route key `c150efbb7cc345ce`) routed seeds 1 and
4, and seeds 2 and 3 were stopped after 6,900 and 7,650 s of router1 to free
the machine for the next release. The figures are nextpnr's; hold and the
crossings were not checked on this route.

| Clock | Seed 1 | Seed 4 | Release 1.2 worst of four |
|---|---|---|---|
| core | 2.71 | 3.77 | 1.96 |
| fabric | 2.03 | 1.63 | -0.09 |
| observation | 2.07 | 1.62 | 0.81 |
| memory | 0.70 | 1.72 | 1.14 |
| host | 9.29 | 9.31 | 8.78 |

On seed 1 the fabric clock's worst path is now the bridge buffer's block RAM
output into the transmit port's next bits (4.10 ns of RAM clock-to-output,
6.10 ns in all), the same path that bounds the transmit path alone. Seed 4's
is the fabric reset into the transmit port's output registers. The
observation clock's worst is the delay tap count into the sequence state on
seed 1 and the window counter enable on seed 4. Router1 took 4,130 and
2,749 s.

## Trace staging counts

Seed 1 gave the memory clock 0.70 ns on the path that kept 1.14 ns on seed 3
of release 1.2:

```
Info:   clk-to-q  0.40  0.40 Source subsystem.trace.entry_fifo.g_pointer_sync[3].write_to_read.first_stage_TRELLIS_FF_DI.Q
Info:      logic  0.18  4.90 Source subsystem.trace.stage_push_LUT4_Z.F
Info:    routing  1.14  6.04 Net subsystem.trace.memory_sequence_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_A_D_LUT4_Z_D_LUT4_Z_D[3] (52,13) -> (50,5)
Info:      logic  0.35  6.40 Source subsystem.trace.stage_unreserved_kept_CCU2C_S1$CCU2_COMB0.FCO
Info:      setup  0.00  9.30 Source subsystem.trace.write_wanted_LUT4_Z_B_TRELLIS_FF_Q_1.DI
Info: 3.15 ns logic, 6.15 ns routing
```

The staging push follows the entry FIFO's pointer crossing, and it went into
the adders of the unreserved count and the staging count, two carry chains in
series. The counts are now formed on the registers alone (plus one, minus
seven, minus eight, minus one) and the push, the burst accept and the pull
only select. On the trace unit synthesized alone the push is two LUT levels
from the count flip-flops, against eight before. The trace unit alone meets
144.05 MHz on the memory clock against 133 MHz, 154.80 MHz on the core clock
and 333.33 MHz on the host clock (`make -C rtl/trace/tests ooc`, 1e57a99), and
it grew from 2,678 to 2,712 LUTs and stays at 2,451 flip-flops.

## Not checked

- No route of the kept selects without the kept compares was made; that
  netlist was judged by its LUT levels only.
- The route of 47a9078 has no hold or crossing check, and two of its seeds
  were not routed.
